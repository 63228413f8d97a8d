# Spare cells for metal-only ECOs, sourced by the place stage after the scan stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# DAC register clock net and scan flop
# The net is the one that the DAC-domain scan flops hang on behind the clock
# controller, and the flop master is theirs, so the spare flops join the DAC
# tree and can take over any DAC register.
set clock_nets [dict create]
set flop_counts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[regexp {^u_occ_dac[./]} [[[$net getFirstOutput] getInst] getName]]} {
    dict set clock_nets [$net getName] $net
    dict incr flop_counts [[$inst getMaster] getName]
  }
}
if {[dict size $clock_nets] != 1} {
  error "spares: [dict size $clock_nets] DAC register clock nets behind u_occ_dac, expected one"
}
set spare_clock_net [lindex [dict values $clock_nets] 0]
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]

# Cluster: every input but the flop's clock is held low by the cluster's own
# TIELO. ASAP7 has no 2:1 mux, so the AO22 with one of the inverters on its
# select serves as one.
set cluster_cells [list \
  flop_0 $flop_master flop_1 $flop_master \
  nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L \
  nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L \
  inverter_0 INVx1_ASAP7_75t_L inverter_1 INVx1_ASAP7_75t_L \
  buffer BUFx2_ASAP7_75t_L mux AO22x1_ASAP7_75t_L \
  tie_low TIELOx1_ASAP7_75t_L tie_high TIEHIx1_ASAP7_75t_L]
set cluster_width 0
foreach {kind name} $cluster_cells {
  incr cluster_width [[spare_master $name] getWidth]
}

# Regions, from the core and the macro columns
proc spare_macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    error "spares: no macro matches $pattern"
  }
  return $boxes
}

set halo [expr {round(1.08 * $dbu)}]
set north_band [expr {round(22.0 * $dbu)}]
set core [$block getCoreArea]
set column_west [$core xMax]
foreach box [concat [spare_macro_boxes *u_capture?u_dac_mem?*u_macro] [spare_macro_boxes *u_corr?u_twiddle?u_macro]] {
  set column_west [expr {min($column_west, [$box xMin])}]
}
set strip_west [$core xMin]
foreach box [spare_macro_boxes *u_capture?u_obs_mem?*u_macro] {
  set strip_west [expr {max($strip_west, [$box xMax])}]
}
set fir_east [expr {$column_west - $halo}]
set strip_west [expr {$strip_west + $halo}]
set band_south [expr {[$core yMax] - $north_band}]

set regions [list \
  fir     [list [$core xMin] [$core yMin] $fir_east $band_south] \
  north   [list [$core xMin] $band_south $fir_east [$core yMax]] \
  channel [list $fir_east [$core yMin] $strip_west [$core yMax]] \
  east    [list $strip_west [$core yMin] [$core xMax] [$core yMax]]]

# Clusters per region, in proportion to the placed cells of each region on
# route-3
set region_clusters {fir 26 north 4 channel 10 east 3}

# Macros with their halos, which no cluster may touch
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_free {lx ly ux uy} {
  foreach keepout $::keepouts {
    lassign $keepout klx kly kux kuy
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} {
      return 0
    }
  }
  return 1
}

# Cluster sites per region
# A grid of the region's shape is made finer until enough of its points
# leave the cluster clear of every macro, and the clusters take points
# spread evenly over those.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_sites [dict create]
foreach {region box} $regions {
  lassign $box lx ly ux uy
  set count [dict get $region_clusters $region]
  set width [expr {double($ux - $lx)}]
  set height [expr {double($uy - $ly)}]
  set points {}
  for {set grid_size $count} {[llength $points] < $count && $grid_size <= 50 * $count} {incr grid_size} {
    set columns [expr {max(1, round(sqrt($grid_size * $width / $height)))}]
    set rows [expr {int(ceil(double($grid_size) / $columns))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$lx + ($column + 0.5) * $width / $columns - $cluster_width / 2}]
        set y [expr {$ly + ($row + 0.5) * $height / $rows}]
        set x [expr {$lx + int(($x - $lx) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
        if {$x >= $lx && $x + $cluster_width <= $ux && $y + $row_height <= $uy
            && [spare_free $x $y [expr {$x + $cluster_width}] [expr {$y + $row_height}]]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  if {[llength $points] < $count} {
    error "spares: no room for $count clusters in the $region region"
  }
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
  }
  dict set cluster_sites $region $sites
}

# Spare cells
# Every cell carries the spare property and its region. Gates and ties are
# dont_touch, so that repair leaves them alone. The flops stay free because
# the tree builder must move their clock pins onto the leaves, which it
# refuses on a dont_touch cell (ODB-0370).
# Supplies are connected here, because global_connect skips a dont_touch cell
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set spare_cells 0
set spare_area 0.0
set region_summary {}
foreach {region box} $regions {
  set region_cells 0
  set region_area 0.0
  set cluster 0
  foreach site [dict get $cluster_sites $region] {
    lassign $site x y
    set prefix spare_${region}_$cluster
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    foreach {kind name} $cluster_cells {
      set master [spare_master $name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      odb::dbBoolProperty_create $inst spare 1
      odb::dbStringProperty_create $inst spare_region $region
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {[$pin getSigType] eq "POWER"} {
          $pin connect $power_net
          continue
        }
        if {[$pin getSigType] eq "GROUND"} {
          $pin connect $ground_net
          continue
        }
        if {$kind eq "tie_low"} {
          $pin connect $tie_net
        } elseif {[string match flop_* $kind] && $pin_name eq "CLK"} {
          $pin connect $spare_clock_net
        } elseif {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr region_cells
      set region_area [expr {$region_area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  incr spare_cells $region_cells
  set spare_area [expr {$spare_area + $region_area}]
  lappend region_summary [format "%s %d cells %.1f um2" $region $region_cells $region_area]
}

puts [format "place: %d spare cells, %.1f um2, by region %s" $spare_cells $spare_area [join $region_summary {, }]]
puts "place: spare flops are $flop_master on [$spare_clock_net getName]"

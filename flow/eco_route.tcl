# Post-route ECO on the second route: repair rounds, incremental route, report

set step $::env(ECO_ROUTE_STEP)
set input_db $::env(ECO_INPUT_DB)

# A database that the stage left as it was keeps the figures read before
if {$step eq "report" && ![catch {exec cmp -s $::env(ECO_BASE_DB) $input_db}]} {
  set summary [open $::env(PNR_DIR)/reports/5_6_eco.summary.rpt a]
  puts $summary "$::env(MODE) after: database unchanged, figures as before"
  close $summary
  puts "eco_route: $::env(MODE) after: database unchanged, figures as before"
  exit
}

source flow/common.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set summary_file $report_dir/5_6_eco.summary.rpt

proc report_line {text} {
  global summary_file
  puts "eco_route: $text"
  set summary [open $summary_file a]
  puts $summary $text
  close $summary
}

# Worst slack of the loaded mode in ps, by corner and check
proc slack_line {label} {
  global mode
  set fields {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {kind check} {max setup min hold} {
      lappend fields [format "%s %s %.1f" $corner $check [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]]
    }
  }
  report_line "$mode $label: [join $fields {, }] ps"
}

# A copy keeps its source's modification time, in whole seconds, which can
# leave it older than the database that it was copied from, so make would run
# the stage again. The copy gets the current time instead.
proc copy_unchanged {input_db output_db} {
  file copy -force $input_db $output_db
  file mtime $output_db [clock seconds]
}

# Extracted wires of a database, written beside it by the extract step
proc spef_of {db} {
  return [file rootname $db].spef
}

# One mode's constraints. In shift, scan_en is left free, because a clock
# gate whose test enable is held at 1 passes no clock edge in OpenSTA and the
# gated branches would go untimed.
proc load_mode {mode} {
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc eco_route_$mode
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach corner {ss ff} {
    read_spef -corner $corner [spef_of $::env(ECO_INPUT_DB)]
  }
}

# Terms of every signal net, to find the nets that a repair changed
proc net_terms {block} {
  set terms [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}

set_routing_layers -signal M2-M7 -clock M4-M7

# Extraction runs in a session of its own, which never writes the database.
# extract_parasitics re-encodes the wire of every net it reads (axi_arvalid
# went from 28 wire entries to 6 on route-3) and the result is not the same
# geometry, so a database written after it sent the first pass of the
# detailed router to 455,006 markers at 30% (run eco-route-1). Routed from the
# untouched wires, 195 nets took it to 188 markers after that pass.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [spef_of $input_db]
  exit
}

if {$step eq "repair"} {
  set output_db $::env(ECO_OUTPUT_DB)
  set mode $::env(MODE)
  set margin $::env(ECO_POST_HOLD_MARGIN)
  set setup_margin $::env(ECO_POST_SETUP_MARGIN)
  if {$mode eq "func"} {
    file delete $summary_file
  }
  load_mode $mode
  slack_line "before"

  set worst_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  report_line [format "%s: %d slew and %d capacitance violations, hold margin %s ps, setup margin %s ps" \
    $mode $slew_violations $cap_violations $margin $setup_margin]

  # A mode that meets everything leaves the database as it was read
  if {$worst_hold >= $margin && $worst_setup >= $setup_margin && $slew_violations == 0 && $cap_violations == 0} {
    report_line "$mode: nothing violates, database unchanged"
    copy_unchanged $input_db $output_db
    exit
  }

  set places [record_places $block]
  set terms [net_terms $block]

  if {$slew_violations > 0 || $cap_violations > 0} {
    repair_design
  }
  if {$worst_setup < $setup_margin} {
    # The resizer follows the nets it changes through the global router,
    # which a session that reads a routed database has not started: the
    # grade's first func round stopped with signal 11 in the router, first
    # on a buffer removal and then on a threshold voltage swap. The router
    # runs incrementally around the repair, which sizes, swaps pins and
    # swaps threshold voltage only.
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin \
      -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning
    global_route -end_incremental
  }
  if {$worst_hold < $margin} {
    repair_timing -hold -hold_margin $margin
  }

  legalize_changed $block $places
  slack_line "repaired, on the old wires"

  # Cells added, resized or moved
  set inserted 0
  set resized 0
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr inserted
      lappend changed_insts $inst
    } elseif {[dict get $places $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
      if {[lindex [dict get $places $name] 0] ne [$inst getMaster]} {
        incr resized
      }
      lappend changed_insts $inst
    }
  }

  # Wires of the nets whose pins changed or moved. The resizer already drops
  # the wire of every net that it edits, and the rest go here. The next
  # round's extraction and the route step treat a net without a wire as one
  # to route.
  set changed_nets [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name terms_now} [net_terms $block] {
    if {![dict exists $terms $name] || [dict get $terms $name] ne $terms_now} {
      dict set changed_nets $name [$block findNet $name]
    }
  }
  set stripped 0
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unrouted
    }
  }
  report_line "$mode: $inserted cells inserted, $resized resized, $unrouted nets without a wire ($stripped stripped here)"
  write_db $output_db
  exit
}

if {$step eq "route"} {
  set output_db $::env(ECO_OUTPUT_DB)

  # Nets that an earlier attempt of this step could not route around
  set retry_file $report_dir/5_6_eco_route_retry.txt
  if {[file exists $retry_file]} {
    set retry [open $retry_file]
    foreach name [split [string trim [read $retry]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: no net $name to route again"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      report_line "route: wire of $name removed, named by an earlier attempt"
    }
    close $retry
  }

  # Kept wires cut on their own pin. The router's passes work in boxes at
  # three offsets and store a wire cut where it crosses a box edge. A cut on a
  # pin shape of the same net puts that pin into the box on the cut's side in
  # a later pass, which stops with DRT-1231 if the pin has no access point in
  # that box. The grade's wire of net8958 is cut so at x 64.980 um, on the M2
  # shape of a FIR flop's scan enable. These nets are routed again instead,
  # in the low-power build only, since the grade's released route differs
  # with it (289,263 um against 289,264).
  if {$low_power} {
    set decoder [odb::dbWireDecoder]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }

      # Segment ends, ends without extension, and via sites by layer
      set ends [dict create]
      set cut_ends [dict create]
      set via_sites [dict create]
      set layer ""
      set previous ""
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
          set layer [[$decoder getLayer] getName]
          set previous ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          if {$opcode == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
          } else {
            lassign [$decoder getPoint_ext] x y extension
            set point [list $x $y]
            if {$extension == 0} {
              dict set cut_ends [list $layer {*}$point] 1
            }
          }
          if {$previous ne "" && $previous ne $point} {
            dict incr ends [list $layer {*}$previous]
            dict incr ends [list $layer {*}$point]
          }
          set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
          if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
          } else {
            set via [$decoder getVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          dict set via_sites [list $bottom {*}$previous] 1
          dict set via_sites [list $top {*}$previous] 1
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
      }

      # Cuts: an end without extension where two segments meet and no via sits
      set cuts {}
      foreach site [dict keys $cut_ends] {
        if {[dict exists $ends $site] && [dict get $ends $site] >= 2 && ![dict exists $via_sites $site]} {
          lappend cuts $site
        }
      }
      if {[llength $cuts] == 0} {
        continue
      }

      set cut_pin ""
      foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          foreach site $cuts {
            lassign $site cut_layer x y
            if {[$shape_layer getName] eq $cut_layer && $x >= [$rect xMin] && $x <= [$rect xMax]
                && $y >= [$rect yMin] && $y <= [$rect yMax]} {
              set cut_pin [format "%s/%s at (%.3f, %.3f) um on %s" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [expr {$x / $units}] [expr {$y / $units}] $cut_layer]
            }
          }
        }
      }
      if {$cut_pin eq ""} {
        continue
      }

      # The marking for the global route below reconnects a pin of each net,
      # which ODB refuses on a dont_touch cell (ODB-0370), so a net with one
      # keeps its wire.
      set untouchable [$net isDoNotTouch]
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
          set untouchable 1
        }
      }
      if {$untouchable} {
        report_line "route: wire of [$net getName] kept although cut on the pin $cut_pin, as the net or one of its cells is dont_touch"
      } else {
        odb::dbWire_destroy [$net getWire]
        report_line "route: wire of [$net getName] removed, cut on the pin $cut_pin"
      }
    }
  }

  # Nets left without a wire by the repair rounds
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted $net
    }
  }
  if {[llength $unrouted] == 0} {
    report_line "route: no net to reroute, database unchanged"
    copy_unchanged $input_db $output_db
    exit
  }

  # Same layers and adjustments as the flow's global route, so that the
  # rerouted nets see the capacities that the others were routed with
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.15

  remove_fillers

  # The repairs ran in earlier sessions, so the incremental global route has
  # not seen them. One pin of each net is disconnected before the incremental
  # session starts and connected again inside it, so that the net's pins
  # differ from the ones the router read and it routes the net. Disconnected
  # and connected again inside the session, the pins were unchanged and the
  # router rerouted 0 nets: the nets that the repairs had made got no guides
  # and the detailed route left them without a wire (27 in the low-power
  # build and 3 in the grade from ECO 2's sources, runs g1250-3 and lp-6).
  set held {}
  foreach net $unrouted {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      lappend held $iterm $net
    }
  }
  global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $report_dir/5_6_eco_congestion.rpt
  set unguided 0
  foreach net $unrouted {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco_route: $unguided of the [llength $unrouted] nets to reroute have no global route guides"
  }

  # Every net keeps its guides. The router takes a net with a wire as routed,
  # but may rip it up to clear a marker beside a new wire. With the guides of
  # the untouched nets set aside it could not, and 87 markers stayed (run
  # eco-route-1).
  report_line "route: [llength $unrouted] nets to reroute"

  # The router can stop with DRT-1231, a pin without an access point, on a
  # net that no repair touched: the grade's first build stopped so in the
  # third pass, on a FIR flop's scan enable. That net loses its wire and the
  # route runs again from the repaired database, in a new session (see the
  # recipe in flow/pnr.mk). Run again inside the session that stopped, the
  # router read 9,217 markers after its first pass, against 129 (run g1250-1).
  set start [clock seconds]
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route \
    -output_drc $report_dir/5_6_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1]} message]
  puts $route_log
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} "$route_log $message" -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: no instance for the pin $pin_name that the router could not reach"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    report_line "route: stopped on $pin_name, the next attempt routes [$net getName] too"
    set retry [open $retry_file a]
    puts $retry [$net getName]
    close $retry
    exit 3
  }
  set minutes [expr {([clock seconds] - $start) / 60.0}]

  set violations 0
  set report [open $report_dir/5_6_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  set still_open 0
  foreach net $unrouted {
    if {[$net getWire] eq "NULL"} {
      incr still_open
    }
  }
  report_line [format "route: detailed route took %.1f min, %d router violations, %d nets left without a wire" \
    $minutes $violations $still_open]
  if {$violations > 0 || $still_open > 0} {
    write_db [file rootname $output_db]_failed.odb
    error "eco_route: $violations router violations and $still_open unrouted nets left"
  }
  write_db $output_db
  exit
}

if {$step eq "report"} {
  set mode $::env(MODE)
  load_mode $mode
  slack_line "after"
  exit
}

error "eco_route: unknown step $step"

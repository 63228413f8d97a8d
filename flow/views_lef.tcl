# Abstract read back in OpenROAD with the kit's technology LEF: size, pin
# sides and layers, supply pins and obstructions

set platform $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set die_def $::env(VIEW_DIE_DEF)
source flow/views_ports.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/txeq.lef

set master [[ord::get_db] findMaster txeq]
if {$master eq "NULL"} {
  error "views: txeq.lef has no macro txeq"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# size against the final database's die
set source [open $die_def]
set header [read $source 20000]
close $source
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_dbu]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> die_lx die_ly die_ux die_uy]} {
  error "views: no DIEAREA in $die_def"
}
set die_width [expr {double($die_ux - $die_lx) / $def_dbu}]
set die_height [expr {double($die_uy - $die_ly) / $def_dbu}]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
  error [format "views: abstract is %.3f x %.3f um, the die %.3f x %.3f um" $width $height $die_width $die_height]
}
if {[$master getType] ne "BLOCK"} {
  error "views: txeq is of class [$master getType], not BLOCK"
}
puts [format "views: abstract %.3f x %.3f um, as the die" $width $height]

# Pin sides, as the floorplan puts them. Pins on the west and east edges are
# on M4 and those on the north and south edges on M5.
proc expected_side {name} {
  switch -glob -- $name {
    in_data* - in_valid {return west}
    dac_data* - dac_clk - obs_data* - fb_clk {return east}
    axi_* - irq - ctl_clk - ctl_rst_n - temp_code* - frame_strobe - dac_rst_n - fb_rst_n {return north}
    scan_* - occ_trigger {return south}
  }
  return none
}
set edge_layer {west M4 east M4 north M5 south M5}

set wrong {}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    lappend supplies $name
    continue
  }
  lappend pins $name
  set side [expected_side $name]
  set layer_wanted [expr {$side eq "none" ? "-" : [dict get $edge_layer $side]}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set touched {}
      if {[$box xMin] == 0} { lappend touched west }
      if {[$box xMax] == [$master getWidth]} { lappend touched east }
      if {[$box yMin] == 0} { lappend touched south }
      if {[$box yMax] == [$master getHeight]} { lappend touched north }
      if {$touched ne [list $side] || $layer ne $layer_wanted} {
        lappend wrong "$name on $layer at the [join $touched +] edge, expected $layer_wanted at $side"
      }
    }
  }
  if {$shapes == 0} {
    lappend wrong "$name has no shape"
  }
}

# every port of the netlist has a pin, and no pin is extra
set bits {}
foreach bit [port_bits [netlist_ports $view_dir/txeq.v]] {
  lappend bits [lindex $bit 0]
}
foreach name $bits {
  if {[lsearch -exact $pins $name] < 0} {
    lappend wrong "$name has no pin"
  }
}
foreach name $pins {
  if {[lsearch -exact $bits $name] < 0} {
    lappend wrong "$name is no port of the netlist"
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  lappend wrong "supply pins are {$supplies}, expected VDD and VSS"
}
if {[llength $wrong]} {
  puts [join [lrange $wrong 0 19] \n]
  error "views: [llength $wrong] pin faults in txeq.lef"
}
puts "views: [llength $pins] signal pins on their edges and layers, VDD and VSS on M9"

# Every routing layer up to M7 must be obstructed over the whole block.
set bare {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
        && [$box xMin] <= 0 && [$box yMin] <= 0
        && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare $layer
  }
}
if {[llength $bare]} {
  error "views: txeq.lef leaves [join $bare {, }] open inside the block"
}
puts "views: M1 to M7 obstructed over the whole block"

# Clock trees, timing repair after the tree, and detailed placement

set input_db $::env(PNR_DIR)/3_place.odb
source flow/common.tcl
source flow/constraints.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, which belongs to the low
# layers. Trees are routed on M5 and M6.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tree_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx12f_ASAP7_75t_L

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "cts: no cell $name"
  }
  return $found
}

proc instance {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "cts: no instance $name"
  }
  return $found
}

# Clock arrival at SS, in ps, as the worst rising arrival over the corners
proc arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && ($worst eq "" || [$path arrival] > $worst)} {
      set worst [$path arrival]
    }
  }
  if {$worst eq ""} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * $worst}]
}

proc mean_arrival {pins} {
  sta::find_timing
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Controller cells
# Synthesis leaves each gate as ICGx1 and each merge as OR2x2 in RVT, which
# took 226 ps on the fast path at SS in the first tree run, against a budget
# of 75 ps.
# They are swapped for LVT cells strong enough to drive the gate-to-merge
# wire and the tree's root buffer.
foreach {name cell} {
  u_occ_dac/u_fast_gate/u_icg ICGx2_ASAP7_75t_L
  u_occ_dac/u_merge/u_or      OR2x6_ASAP7_75t_L
  u_occ_fb/u_fast_gate/u_icg  ICGx2_ASAP7_75t_L
  u_occ_fb/u_merge/u_or       OR2x6_ASAP7_75t_L
  u_ctl_mux/u_gate0/u_icg     ICGx2_ASAP7_75t_L
  u_ctl_mux/u_gate1/u_icg     ICGx2_ASAP7_75t_L
  u_ctl_mux/u_merge/u_or      OR2x6_ASAP7_75t_L
} {
  [instance $name] swapMaster [master $cell]
}

# Port nets
# Each fast port drives its controller's gate and the controller's own 19
# flops. The flops get a buffer of their own, so that the port sees one light
# load and the fast path keeps its 25 ps budget.
foreach {clock controller} {dac_clk u_occ_dac fb_clk u_occ_fb} {
  set loads {}
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  set gate_box [[instance $controller/u_fast_gate/u_icg] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {double([$gate_box xMin]) / $dbu}] [expr {double([$gate_box yMin]) / $dbu}]] \
    -buffer_name ${controller}_flop_clock_buffer -net_name ${controller}_flop_clock
  puts "cts: $clock feeds [llength $loads] flops of $controller through a buffer"
}

# scan_clk net
# The scan_clk pin is on the south edge, about 130 um from the control mux in
# the north band and 70 um from the clock controllers in the east strip. Left
# unbuffered, the port's drive reached the mux's scan gate 103 ps late with
# 287 ps of slew at FF, which put the control tree that much later in capture
# than in func. A buffer at the pin drives a repeater halfway up, which feeds
# one buffer beside the mux's scan leg and one beside the controllers' scan legs.
set dbu [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_clk]
set scan_pin_box [$scan_port getBBox]
set scan_pin_x [expr {double([$scan_pin_box xMin]) / $dbu}]
set scan_pin_y [expr {double([$scan_pin_box yMin]) / $dbu}]
set mux_loads {}
set controller_loads {}
foreach iterm [[$block findNet scan_clk] getITerms] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[string match u_ctl_mux/* [[$iterm getInst] getName]]} {
    lappend mux_loads $pin
  } else {
    lappend controller_loads $pin
  }
}
set mux_box [[instance u_ctl_mux/u_gate1/u_icg] getBBox]
set mux_x [expr {double([$mux_box xMin]) / $dbu}]
set mux_y [expr {double([$mux_box yMin]) / $dbu}]
set controller_box [[instance u_occ_dac/u_scan_gate/u_icg] getBBox]
set controller_x [expr {double([$controller_box xMin]) / $dbu}]
set controller_y [expr {double([$controller_box yMin]) / $dbu}]
insert_buffer -buffer_cell $tree_buffer -load_pins $mux_loads -location [list $mux_x $mux_y] \
  -buffer_name scan_clk_mux_buffer -net_name scan_clk_mux
insert_buffer -buffer_cell $tree_buffer -load_pins $controller_loads -location [list $controller_x $controller_y] \
  -buffer_name scan_clk_controllers_buffer -net_name scan_clk_controllers
insert_buffer -buffer_cell $tree_buffer -net scan_clk \
  -location [list [expr {($scan_pin_x + $mux_x) / 2}] [expr {($scan_pin_y + $mux_y) / 2}]] \
  -buffer_name scan_clk_repeater_buffer -net_name scan_clk_repeater
insert_buffer -buffer_cell $tree_buffer -net scan_clk -location [list $scan_pin_x [expr {$scan_pin_y + 1.0}]] \
  -buffer_name scan_clk_root_buffer -net_name scan_clk_root
puts "cts: scan_clk buffered to [llength $mux_loads] mux pins and [llength $controller_loads] controller pins"

# Control mux legs
# In capture the control tree hangs on the scan_clk leg, which still arrives at
# the merge cell later than the ctl_clk leg does in func. The ctl_clk leg gets
# buffers ahead of the mux until both legs arrive together, so that the control
# tree has one insertion in both modes and the padding below serves both. The
# mux's own ctl_clk flops move with their gate. The two legs are timed here on
# probe clocks, before any mode is read, because a session can hold only one
# mode's port delays.
create_clock -name scan_leg -period 10000 [get_ports scan_clk]
create_clock -name ctl_leg -period 2000 [get_ports ctl_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_clk ctl_clk}]
estimate_parasitics -placement
sta::find_timing
set scan_leg [arrival [get_pins u_ctl_mux/u_merge/u_or/B]]
set ctl_leg_pin [get_pins u_ctl_mux/u_merge/u_or/A]
set leg_offset [expr {[arrival $ctl_leg_pin] - $scan_leg}]
set per_buffer 15.0
set count 0
while {$leg_offset < -$per_buffer / 2 && $count < 20} {
  set batch [expr {max(1, int(-$leg_offset / $per_buffer))}]
  for {set index 0} {$index < $batch} {incr index} {
    insert_buffer -buffer_cell $tree_buffer -net ctl_clk -location [list $mux_x [expr {$mux_y + 2.0}]] \
      -buffer_name ctl_clk_leg_buffer -net_name ctl_clk_leg
  }
  incr count $batch
  estimate_parasitics -placement
  sta::find_timing
  set previous $leg_offset
  set leg_offset [expr {[arrival $ctl_leg_pin] - $scan_leg}]
  set per_buffer [expr {max(3.0, ($leg_offset - $previous) / $batch)}]
  puts [format "cts: ctl_clk leg %+.1f ps after %d buffers" $leg_offset $count]
}
puts [format "cts: ctl_clk leg delayed by %d buffers, %+.1f ps from the scan_clk leg (%.1f ps at the merge)" \
  $count $leg_offset $scan_leg]
delete_clock [get_clocks {scan_leg ctl_leg}]

read_constraints constraints/func.sdc cts_func

# Clock gates inside the domains, each driving a branch of registers or one
# SRAM clock pin. ICGx1 in RVT is too slow to drive a branch's root buffer.
set branch_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]
      && ![string match u_occ_* $name] && ![string match u_ctl_mux/* $name]} {
    $inst swapMaster [master ICGx2_ASAP7_75t_L]
    lappend branch_gates $inst
  }
}

# SRAM clock pins
# An SRAM on a tree net would be given a macro tree of its own, clocked apart
# from its registers. It leaves the net for the build and goes back onto the
# nearest leaf net afterwards.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $branch_gates $driver] < 0} {
      lappend detached $iterm $driver
      $iterm disconnect
      puts "cts: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
    }
  }
}

# The builder moves a tree's driving cell to the centre of its sinks, which
# would leave a long gate-to-merge wire inside each controller. The controller
# cells are held in place for the build.
set controller_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_occ_dac|u_occ_fb|u_ctl_mux)/} [$inst getName]]} {
    lappend controller_cells $inst
    $inst setPlacementStatus FIRM
  }
}

# Tree nets: the three merge outputs and every gate output with more than one
# load. Listing them keeps the builder off the port nets and each controller's
# own flops, and leaves the balance between branches to the steps below.
set tree_nets {}
foreach name {u_occ_dac/u_merge/u_or u_occ_fb/u_merge/u_or u_ctl_mux/u_merge/u_or} {
  lappend tree_nets [[[instance $name] findITerm Y] getNet]
}
foreach gate $branch_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > 2} {
    lappend tree_nets $net
  }
}
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
puts "cts: trees on [join $tree_names {, }]"

# The builder stops with CTS-0118 on its dummy load cell, so it runs without.
# It splits -clk_nets at spaces and looks each name up as written, so the
# names go in as plain text: a Tcl list would escape the backslashes of the
# slices' gated nets again (CTS-0056).

# In the low-power build the leaf buffers, which drive 15 registers on
# average, are BUFx6f in place of the builder's BUFx16f: at the leaves' load
# it is within a few ps of the larger buffer and takes about a third of its
# internal power and half its input capacitance.
set leaf_args {}
if {$low_power} {
  set leaf_args [list -sink_clustering_buffer BUFx6f_ASAP7_75t_L]
}
clock_tree_synthesis -clk_nets [join $tree_names " "] \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list [list $tree_buffer BUFx16f_ASAP7_75t_L] \
  -sink_clustering_enable \
  -dont_use_dummy_load {*}$leaf_args

foreach inst $controller_cells {
  $inst setPlacementStatus PLACED
}

# DAC register tree root
# The builder splits the registers off the merge net behind a buffer of their
# own (clkbuf_regs_*), placed beside the register tree's root buffer with
# nothing else to drive. That is a whole buffer stage on every ungated DAC
# register. The root buffer is moved onto the merge net and the split buffer
# removed, so the merge drives the same trunk wire as before.
set dac_root_net [[[instance u_occ_dac/u_merge/u_or] findITerm Y] getNet]
foreach iterm [$dac_root_net getITerms] {
  set split [$iterm getInst]
  if {![string match clkbuf_regs_* [$split getName]]} {
    continue
  }
  set split_net [[$split findITerm Y] getNet]
  set loads {}
  foreach load [$split_net getITerms] {
    if {[$load getInst] ne $split} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "cts: [$split getName] drives [llength $loads] loads, not one root buffer"
  }
  set root_pin [lindex $loads 0]
  $root_pin disconnect
  $root_pin connect $dac_root_net
  puts "cts: [[$root_pin getInst] getName] moved onto [$dac_root_net getName], [$split getName] removed"
  odb::dbInst_destroy $split
  odb::dbNet_destroy $split_net
  break
}

# Far leaves in the low-power build. The builder legalizes some of the
# capture tree's buffers onto the column beside the macros, and in run lp-4
# one of them drove its seven registers from 74.5 um away: 71 ps of clock
# slew at TT on the routed wires, over sign-off's 60 ps. Every other leaf
# lies within 47 um of its registers and stayed at 21 ps or less. A tree
# buffer whose registers reach further than 50 um gets a BUFx6f at their
# centre, ahead of the branch balance, which then sees its delay.
if {$low_power} {
  set dbu [$block getDbUnitsPerMicron]
  set far_leaves 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] buffer_x buffer_y
    set registers {}
    set farthest 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[$load getMaster] getName]]} {
        continue
      }
      lassign [$load getLocation] x y
      set farthest [expr {max($farthest, abs($x - $buffer_x) + abs($y - $buffer_y))}]
      incr sum_x $x
      incr sum_y $y
      lappend registers [get_pins [$load getName]/CLK]
    }
    if {[llength $registers] == 0 || $farthest <= 50 * $dbu} {
      continue
    }
    set count [llength $registers]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $registers \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
      -buffer_name clkbuf_near -net_name clknet_near
    puts [format "cts: %s drove %d registers from %.1f um, BUFx6f added at their centre" \
      [$inst getName] $count [expr {double($farthest) / $dbu}]]
    incr far_leaves
  }
  puts "cts: $far_leaves far leaves buffered"
}

# SRAM clock pins back on the nearest leaf net of their own tree
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gate or merge cell above a clock net, found by walking up through the
# tree buffers, or nothing for a port
proc driver_above {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
foreach {iterm root} $detached {
  lassign [center [$iterm getBBox]] pin_x pin_y
  set nearest ""
  foreach buffer $leaf_buffers {
    if {[driver_above [[$buffer findITerm A] getNet]] ne $root} {
      continue
    }
    lassign [center [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm Y] getNet]
  $iterm connect $net
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}

# Constraints again, with the clocks propagated and the port delays taken
# from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc cts_func
estimate_parasitics -placement

# SRAM clock pins, which some fakeram views leave out of all_registers
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

# Branch balance
# The builder gives each gated branch its own tree and balances none of them
# against the rest. A branch that arrives late has its gate moved one tree
# level up, and one that arrives early gets a delay buffer ahead of its gate,
# until every branch mean is within half a step of its domain's ungated
# registers. A move up skips about 34 ps of tree and a BUFx12f delay buffer
# adds about 21 ps at SS, so the two get tolerances of their own. Only the
# branch furthest off is changed in a pass, because a move also shifts the
# branches that share its tree net. A gate that has taken a delay buffer never
# moves up again, so that a branch cannot swing back and forth, but a gate
# that has moved up may still be padded. Release 1.0's domains settle in
# under 20 passes, and a design with many gated branches gets up to 300.
set tolerance 15.0
set delay_tolerance 10.0
foreach {clock merge} {dac_clk u_occ_dac/u_merge/u_or fb_clk u_occ_fb/u_merge/u_or} {
  set root [instance $merge]
  set branches [dict create]
  set seen [dict create]
  foreach pin [concat [all_registers -clock $clock -clock_pins] $sram_pins] {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set driver [driver_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq $root} {
      dict lappend branches $driver $pin
    } elseif {[lsearch -exact $branch_gates $driver] >= 0
              && [driver_above [[$driver findITerm CLK] getNet]] eq $root} {
      dict lappend branches $driver $pin
    }
  }
  set direction [dict create]
  for {set pass 1} {$pass <= 300} {incr pass} {
    set target [mean_arrival [dict get $branches $root]]
    set worst ""
    set worst_offset 0.0
    dict for {gate pins} $branches {
      if {$gate eq $root} {
        continue
      }
      set offset [expr {[mean_arrival $pins] - $target}]
      set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
      set way [expr {[dict exists $direction $gate] ? [dict get $direction $gate] : ""}]
      set late [expr {$offset > $tolerance && $way ne "down" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
      set early [expr {$offset < -$delay_tolerance}]
      if {($late || $early) && abs($offset) > abs($worst_offset)} {
        set worst $gate
        set worst_offset $offset
      }
    }
    if {$worst eq ""} {
      break
    }
    set clock_pin [$worst findITerm CLK]
    if {$worst_offset > 0} {
      dict set direction $worst up
      set upper [[[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      puts [format "cts: %s %+.1f ps, clock moved up to %s" [$worst getName] $worst_offset [$upper getName]]
    } else {
      dict set direction $worst down
      lassign [center [$worst getBBox]] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins [$worst getName]/CLK]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_buffer -net_name clock_delay
      puts [format "cts: %s %+.1f ps, delay buffer added" [$worst getName] $worst_offset]
    }
    estimate_parasitics -placement
  }
  dict for {gate pins} $branches {
    puts [format "cts: %s branch %-40s %5d registers, mean %.1f ps" $clock [$gate getName] \
      [llength $pins] [mean_arrival $pins]]
  }
}

# Tree buffers that the moves left without a load
set removed -1
set total_removed 0
while {$removed != 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_delay)} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  incr total_removed $removed
}
puts "cts: $total_removed tree buffers without a load removed"
estimate_parasitics -placement

# Control tree padding
# dac_clk and ctl_clk are timed together, so the control tree is delayed by
# buffers ahead of its root until its mean arrival is within half a buffer
# stage of the DAC tree's. Each round adds as many buffers as the last
# round's delay per buffer calls for.
set dac_pins {}
foreach pin [all_registers -clock dac_clk -clock_pins] {
  if {![string match u_occ_dac/* [get_full_name $pin]]} {
    lappend dac_pins $pin
  }
}
set ctl_pins {}
foreach pin [all_registers -clock ctl_clk -clock_pins] {
  if {![string match u_ctl_mux/* [get_full_name $pin]]} {
    lappend ctl_pins $pin
  }
}
set ctl_merge [instance u_ctl_mux/u_merge/u_or]
lassign [center [$ctl_merge getBBox]] x y
set dac_mean [mean_arrival $dac_pins]
set offset [expr {[mean_arrival $ctl_pins] - $dac_mean}]
set per_buffer 20.0
set count 0
while {$offset < -$tolerance && $count < 30} {
  set batch [expr {max(1, int(round(-$offset / $per_buffer)))}]
  for {set index 0} {$index < $batch} {incr index} {
    set root_net [[$ctl_merge findITerm Y] getNet]
    insert_buffer -buffer_cell $tree_buffer -net [$root_net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ctl_clk_pad_buffer -net_name ctl_clk_pad
  }
  incr count $batch
  estimate_parasitics -placement
  set previous $offset
  set offset [expr {[mean_arrival $ctl_pins] - $dac_mean}]
  set per_buffer [expr {max(5.0, ($offset - $previous) / $batch)}]
}
puts [format "cts: control tree padded by %d buffers, %+.1f ps from the DAC tree's mean" $count $offset]

# new clock cells legal before timing repair
detailed_placement

# Constraints once more, since the port delays follow the mean arrival at the
# registers, which the balance and the padding have moved
read_constraints constraints/func.sdc cts_func
estimate_parasitics -placement

# Setup, then hold. Hold is repaired at FF with a margin of 10 ps, because
# sign-off times each corner in a session of its own from extracted wires.
repair_timing -setup -skip_last_gasp

# Power recovery in the low-power build: downsizing and slower flavours on
# the logic inside the units, then a setup repair back to 100 ps at SS. The
# tree's slack fell by 37 ps to the routed database in route-7, so this lands
# about 10 ps above the build's 50 ps floor. The recovery takes no margin and
# shrinks any cell it may: left free, it downsized the tree buffers (708 ps of
# DAC insertion) and removed hold buffers. The clock network, the port, scan
# and spare cells are held for both steps. The setup repair only sizes and
# swaps flavours back, as the recovery only shrinks and swaps: with cloning
# and buffering free it stopped on the tree's nets three times (ODB-0445,
# ODB-0373, RSZ-3006 on a held leaf buffer).
if {$low_power} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![string match u_* $name] || [string match ICG* [[$inst getMaster] getName]]
         || [regexp {^(u_occ_dac|u_occ_fb|u_ctl_mux)/} $name]) && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -recover_power 100
  repair_timing -setup -setup_margin 100 -skip_last_gasp -skip_gate_cloning -skip_buffering
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set summary [open $report_dir/4_cts_func.summary.rpt w]
foreach {kind corner check} {max ss setup min ff hold} {
  puts $summary [format "func %s at %s: worst slack %.1f ps, total negative slack %.1f ps" $check $corner \
    [expr {1e12 * [sta::worst_slack_cmd $kind]}] [expr {1e12 * [sta::total_negative_slack_cmd $kind]}]]
}
close $summary
puts [exec cat $report_dir/4_cts_func.summary.rpt]

# capture hold is repaired in a session of its own (cts_capture.tcl)
write_db $pnr_dir/4_1_cts.odb

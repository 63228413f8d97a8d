# Global placement, timing-driven at SS, design repair and detailed placement

set input_db $::env(PNR_DIR)/2_pdn.odb
source flow/common.tcl
source flow/constraints.tcl

read_constraints $::env(FUNC_SDC) func

set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement. The density leaves room over the 56% start for the
# repair buffers and, later, the clock tree and hold buffers.
global_placement -timing_driven -routability_driven -density 0.66 -pad_left 1 -pad_right 1

# scan chains by location, then place the new cells with the rest
source flow/scan_stitch.tcl

# Clock controllers at their clock pins
# The placer draws each controller toward scan_clk and occ_trigger on the south
# edge, 60 um from its fast clock pin, which puts that detour into every fast
# tree. Its cells are stacked in the rows next to the pin here and legalized
# with the rest, and the scan_clk and occ_trigger nets, which have a 10 ns
# period or a 1 ns bound, take the length instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stack_width [expr {8 * [$block getDbUnitsPerMicron]}]
foreach {controller clock} {u_occ_dac dac_clk u_occ_fb fb_clk} {
  set pin_box [[$block findBTerm $clock] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $controller/* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "place: no cells of $controller"
  }

  # rows 8 um long, centred on the pin
  set row [expr {-[llength $cells] / 8}]
  set x [$core xMax]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x - $width < [$core xMax] - $stack_width} {
      set x [$core xMax]
      incr row
    }
    set x [expr {$x - $width}]
    $inst setLocation $x [expr {$pin_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
  }
  puts "place: [llength $cells] cells of $controller moved to the $clock pin"
}

# Spare cells, after the stitch so that no chain takes a spare flop
source flow/spares.tcl

# electrical repair: slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# legal placement
detailed_placement
check_placement -verbose

# every cell, repair buffers included, on the supply grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $pnr_dir/3_place.odb

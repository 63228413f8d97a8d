# Hold repair in a test mode after the clock tree

set input_db $::env(HOLD_INPUT_DB)
source flow/common.tcl
source flow/constraints.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc cts_$mode
# In shift, scan_en holds the test enable of every clock gate at 1, and
# OpenSTA passes no clock edge through a gate held so: the gated branches
# would go untimed here, as they did in the ECO until it freed the pin.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Capture times DAC-to-control paths against the control tree on scan_clk,
# which func never sees. Shift times every domain on scan_clk through its own
# controller, so the feedback tree (about 200 ps) launches into DAC registers
# (about 340 ps), and scan_in arrives at the scan_clk registers' mean. Hold is
# repaired here with the func stage's 10 ps margin. The buffers only slow
# paths whose setup func and capture share with margin, and the reports after
# the stage read every mode again.
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set summary [open $report_dir/4_cts_stage_$mode.summary.rpt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {kind check} {max setup min hold} {
    puts $summary [format "%s %s at %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $check $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene $kind]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]]
  }
}
close $summary
puts [exec cat $report_dir/4_cts_stage_$mode.summary.rpt]

write_db $::env(HOLD_OUTPUT_DB)

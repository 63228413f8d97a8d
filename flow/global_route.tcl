# Global route, and timing repair on the global routes

# The first route starts from the tree, the second from the ECO's repairs
set stage [expr {[info exists ::env(GRT_STAGE)] ? $::env(GRT_STAGE) : "5_1_grt"}]
set input_db [expr {[info exists ::env(GRT_INPUT_DB)] ? $::env(GRT_INPUT_DB) : "$::env(PNR_DIR)/4_cts.odb"}]
source flow/common.tcl
source flow/constraints.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc route_func

set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# With the stock 0.25 on every layer, M2 and M3 carried 77% of the demand and
# M4 to M7 stayed under 10% full. Capacity is taken off the low layers to push
# long nets up and leave M2 to pin access, which the detailed router needs.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/${stage}_congestion.rpt \
  -verbose
report_wire_length -global_route -summary

proc slack_lines {label} {
  global report_dir stage
  set summary [open $report_dir/$stage.summary.rpt a]
  foreach {kind corner check} {max ss setup min ff hold} {
    puts $summary [format "global route %s, func %s at %s: worst slack %.1f ps, total negative slack %.1f ps" \
      $label $check $corner [expr {1e12 * [sta::worst_slack_cmd $kind]}] [expr {1e12 * [sta::total_negative_slack_cmd $kind]}]]
  }
  close $summary
}

file delete $report_dir/$stage.summary.rpt
estimate_parasitics -global_routing
slack_lines "before repair"

# Hold came out 6.5 ps short at FF on the global routes of an earlier tree,
# which had met it on placement wires. The repair runs on the routed estimate
# with the tree stage's margin, and the moved cells are routed again.
#
# The repair leaves the clock network as the tree stage built it: every clock
# net and every cell that drives one (tree buffers, clock gates, the
# controllers' merge cells) is held for both steps and released before the
# database is written. Free, the setup repair removes, swaps and adds buffers
# in the tree as on data nets: a leaf buffer removed, or a BUFx2 put on a
# leaf, leaves registers on a weak or distant driver, over sign-off's clock
# slew limit at TT.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "global_route: [llength $held] clock nets and cells held for the repair"
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
foreach object $held {
  $object setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/${stage}_incremental_congestion.rpt

estimate_parasitics -global_routing
slack_lines "after repair"
puts [exec cat $report_dir/$stage.summary.rpt]

write_db $pnr_dir/$stage.odb

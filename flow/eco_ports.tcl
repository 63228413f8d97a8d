# Port buffers and the scan_en tree, after the first route

set input_db $::env(ECO_INPUT_DB)
source flow/common.tcl
source flow/constraints.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc eco_ports
set_routing_layers -signal M2-M7 -clock M4-M7

# Sign-off found 33 ports that meet logic without a buffer on the first
# route: the scan outputs, which stitching left on their scan_en gates, and
# ports such as the AXI valids and the resets. The scan_en net had 4,679 pins
# and no buffer, with 67 ns of slew, since every mode holds it by case
# analysis and the placement repair passes over a constant net. Both are
# repaired here with the mode pins free, so that neither command skips them.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

set block [ord::get_db_block]
set places [record_places $block]

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design -slew_margin 10 -cap_margin 10

legalize_changed $block $places

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    incr added
  }
}
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "eco: ports added $added cells, scan_en port drives $scan_en_loads pins"
write_db $::env(ECO_OUTPUT_DB)

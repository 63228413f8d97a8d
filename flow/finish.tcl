# Filler, supply connections and the final database

set input_db $::env(PNR_DIR)/5_6_eco.odb
source flow/common.tcl

# Filler in every free site, of each threshold flavour, since the placer
# matches a gap's filler to the implant of the cells beside it. Decap cells
# are left out, because their metal placed among the routed wires would
# break spacing.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

# every filler on the rails
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Rows with free sites left
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites 0
set used_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_sites [expr {[$box dx] / $site_width}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr used_sites [expr {[$master getWidth] / $site_width}]
  }
}
puts "finish: $used_sites of $row_sites row sites hold a cell"
if {$used_sites != $row_sites} {
  error "finish: [expr {$row_sites - $used_sites}] row sites are left empty"
}

# Nets named like an instance, as the spare clusters' tie nets are. A SPEF
# reader takes such a net's nodes (name:N) for pins of that instance, so the
# hand-off SPEF read back with 6,823 warnings (route-6). Each net gets a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "finish: net $name shares an instance's name, and ${name}_net exists too"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances of the same name"

write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# Timing on the extracted wires, func mode
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc final_func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $pnr_dir/6_final.spef
}
set summary [open $report_dir/6_final.summary.rpt w]
foreach {kind corner check} {max ss setup min ff hold} {
  puts $summary [format "final, func %s at %s: worst slack %.1f ps, total negative slack %.1f ps" \
    $check $corner [expr {1e12 * [sta::worst_slack_cmd $kind]}] [expr {1e12 * [sta::total_negative_slack_cmd $kind]}]]
}
close $summary
puts [exec cat $report_dir/6_final.summary.rpt]

# Abstract, netlist, parasitics, and the timing model with its boundary
# constraints, of the final block for one corner and one mode

source flow/views_setup.tcl

# abstract and netlist, once
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/txeq.lef
  set physical_cells {TAPCELL_ASAP7_75t_R}
  foreach flavour {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -remove_cells $physical_cells $view_dir/txeq.v
}

# Parasitics. The func session of each corner extracts and the other modes
# read its SPEF. ASAP7 has one set of extraction rules, so the two corners'
# files hold the same values. The func session reads its SPEF back too,
# because STA does not take what OpenRCX leaves in the database: the func
# models of route-3 were written without wires.
set spef $view_dir/txeq_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# The model's arcs have no input transition axis, so each clock port gets
# the edge that the budget's BUFx4 makes into its own load (12.8 ps at FF on
# route-6, where the ideal edge read the outputs 1.6 ps early). The slews are
# read with the hand-off constraints and the timing is then cleared, because
# OpenSTA cannot take a driving cell off a port again.
read_sdc $view_dir/txeq_$mode.sdc
set clock_slews {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $port]] eq ""} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend clock_slews [list [get_full_name $port] $side $edge [get_property $port slew_${side}_$edge]]
      }
    }
  }
}
sta::clear_sta
read_spef $spef

read_sdc $view_dir/model/txeq_$mode.sdc
foreach slew $clock_slews {
  lassign $slew name side edge value
  set_input_transition -$edge -$side $value [get_ports $name]
  puts "views: $name $side $edge input transition [format %.2f $value] ps"
}

# In shift, scan_en held at 1 stops the clock at every clock gate inside the
# domains in OpenSTA, which would leave the ports of the chains behind them
# out of the model. It is left free, as in the block's own timing reports.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

write_timing_model -library_name txeq_${mode}_$corner -cell_name txeq $view_dir/txeq_${mode}_$corner.lib
puts "views: txeq_${mode}_$corner.lib written"

source flow/views_boundary.tcl

# Power grid and its static drop at the floorplan

set input_db $::env(PNR_DIR)/1_floorplan.odb
source flow/common.tcl
source flow/bumps.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M9, every via joining two
# adjacent layers. M5, M7 and M9 run north-south; M6 and M8 east-west.
# - No via stack skips a layer: a stack from M5 to M8 leaves M6 pads as tall
#   as the M8 strap is wide (1.6 um, against the deck's 0.64 um maximum of M6)
#   and M7 pads too narrow to enclose V7.
# - M7 straps (0.544 um, under the deck's 0.64 um maximum of M7) carry the
#   current between M6 and M8 and add north-south reach under M9.
# - M8 and M9 are the only wide layers and carry no signal: 2.0 um straps (the
#   deck's maximum) 1.0 um apart (its spacing for wide metal), so that each
#   rail covers a third of both layers. Their sheet resistance is no lower than
#   M7's, so their coverage sets the drop between bump rows.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than pdngen's own: its V6, V7 and V8 arrays break the
# spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: the fakeram supply pins are M4 rails across the macro, so
# every macro gets M5 straps at full density over it, joined to the core
# grid's M6 straps that cross it.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# connectivity: every supply pin of a placed instance reaches the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Static drop with only the SRAMs drawing current, 2.0 mW each, fed from the
# bumps. The supply is the typical corner's 0.70 V, as in sign-off.
write_feed_points $pnr_dir 0.70
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop_report [open $report_dir/2_pdn_drop.rpt w]
foreach net {VDD VSS} {
  foreach inst [[ord::get_db_block] getInsts] {
    set power [expr {[[$inst getMaster] isBlock] ? 0.002 : 0.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  lassign [measure_drop $net $pnr_dir/feed_$net.vsrc $report_dir/2_pdn] drop terminal
  set line [format "%s worst static drop %.2f mV (%.2f%% of 0.70 V) at %s" $net [expr {1000 * $drop}] [expr {100 * $drop / 0.70}] $terminal]
  puts $drop_report $line
  puts "pdn: $line"
}
close $drop_report

write_db $pnr_dir/2_pdn.odb

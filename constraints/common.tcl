# Constraints shared by the three modes. The mode file sets mode to func,
# shift or capture before sourcing this. Units are ps and fF.

source /opt/signoff/sdc.tcl

# Clock periods, in ps. A grade gives them as Tcl or environment variables
# (the flow's make rules export them, sign-off's modes set them); each default
# is release 1.0's.
proc clock_period_ps {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set dac_period [clock_period_ps DAC_PERIOD_PS 1000]
set fb_period [clock_period_ps FB_PERIOD_PS 1000]
set ctl_period [clock_period_ps CTL_PERIOD_PS 2000]
set scan_period [clock_period_ps SCAN_PERIOD_PS 10000]
# One fast period bounds every asynchronous path below
set fast_bound [expr {min($dac_period, $fb_period)}]

# Clocks
# Each mode creates the clocks that it times. The clock ports that a mode
# leaves out are held low by case analysis, with the reason below.
set fast_clocks [expr {$mode ne "shift"}]

if {$fast_clocks} {
  create_clock -name dac_clk -period $dac_period [get_ports dac_clk]
  create_clock -name fb_clk -period $fb_period [get_ports fb_clk]
}
if {$mode eq "func"} {
  create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams ship one typical view, so they get twice the derate
set macro_cells [get_lib_cells {*/fakeram7_64x21 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Mode pins and stopped clocks
if {$mode eq "func"} {
  # Functional mode: scan_mode and scan_en are tied low on the chip
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]

  # scan_clk is held low in functional mode. It reaches only the scan legs of
  # the clock controllers and the control mux, which are timed in shift and capture.
  set_case_analysis 0 [get_ports scan_clk]
} elseif {$mode eq "shift"} {
  # Shift: every domain runs on scan_clk through its controller or mux
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The fast clocks and ctl_clk are not timed in shift. They reach only the
  # controllers' fast legs and the control mux's ctl_clk leg, which hold
  # themselves off in this mode and are timed in func and capture.
  set_case_analysis 0 [get_ports {dac_clk fb_clk ctl_clk}]
} else {
  # Capture: scan_en is low while the controllers issue the fast pulses
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The control domain runs on scan_clk in capture. ctl_clk reaches only the
  # control mux's ctl_clk leg, which scan_mode holds cleared.
  set_case_analysis 0 [get_ports ctl_clk]

  # scan_en low clears each controller's scan leg enable on the next scan_clk
  # edge, but through a flop, which case analysis does not cross. The merge
  # input of the scan leg is held low so that scan_clk does not reach the fast
  # domains' registers.
  set_case_analysis 0 [get_pins {u_occ_dac/u_merge/u_or/B u_occ_fb/u_merge/u_or/B}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set sample_ports [get_ports {in_data* in_valid}]
set dac_ports [get_ports dac_data*]
set obs_ports [get_ports obs_data*]
set frame_ports [get_ports {temp_code* frame_strobe}]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]
set scan_outputs [get_ports scan_out*]
set reset_ports [get_ports {dac_rst_n fb_rst_n ctl_rst_n}]

# dac_clk interface: samples in on the west edge, DAC data out on the east edge,
# temperature code and frame strobe on the north edge
if {$fast_clocks} {
  set dac_outside [at_mean_arrival dac_clk]
  set_input_delay {*}$dac_outside -max 400 $sample_ports
  set_input_delay {*}$dac_outside -min 0 $sample_ports
  set_output_delay {*}$dac_outside -max 500 $dac_ports
  set_output_delay {*}$dac_outside -min 0 $dac_ports
  set_input_delay {*}$dac_outside -max 500 $frame_ports
  set_input_delay {*}$dac_outside -min 0 $frame_ports
}

# fb_clk interface: the observation ADC forwards fb_clk with its data, so
# obs_data is timed from the clock at its pin
if {$fast_clocks} {
  set_input_delay -clock fb_clk -max 450 $obs_ports
  set_input_delay -clock fb_clk -min 0 $obs_ports
}

# ctl_clk interface: AXI4-Lite and the interrupt on the north edge. In the
# test modes the control domain runs on scan_clk, and so do these ports.
if {$mode eq "func"} {
  set ctl_outside [at_mean_arrival ctl_clk]
  set_input_delay {*}$ctl_outside -max 800 $axi_inputs
  set_input_delay {*}$ctl_outside -min 0 $axi_inputs
  set_output_delay {*}$ctl_outside -max 800 $axi_outputs
  set_output_delay {*}$ctl_outside -min 0 $axi_outputs
}

# Test interface: scan pins on the south edge, and in the test modes every
# port that the tester drives or reads on scan_clk. In func and capture each
# scan_in keeps its budget against the clock of the chain that it feeds, so
# its path stays inside one clock: chain 0 is the control domain's, chain 15
# the feedback domain's and chains 1 to 14 the DAC domain's (the stitch
# script puts them there).
if {$mode eq "func"} {
  set tester_outside [at_mean_arrival dac_clk]
  set control_chain_outside [at_mean_arrival ctl_clk]
} else {
  set tester_outside [at_mean_arrival scan_clk]
  set control_chain_outside $tester_outside
}
set tester_inputs [get_ports scan_en]
set tester_outputs $scan_outputs
if {$mode eq "shift"} {
  set tester_inputs [concat $tester_inputs [get_ports scan_in*]]
} else {
  set dac_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set dac_chain_outside [at_mean_arrival dac_clk]
  set_input_delay {*}$dac_chain_outside -max 3000 $dac_chain_inputs
  set_input_delay {*}$dac_chain_outside -min 0 $dac_chain_inputs
  set fb_chain_outside [at_mean_arrival fb_clk]
  set_input_delay {*}$fb_chain_outside -max 3000 [get_ports {scan_in[15]}]
  set_input_delay {*}$fb_chain_outside -min 0 [get_ports {scan_in[15]}]
  set_input_delay {*}$control_chain_outside -max 3000 [get_ports {scan_in[0]}]
  set_input_delay {*}$control_chain_outside -min 0 [get_ports {scan_in[0]}]
}
if {$mode eq "shift"} {
  set tester_inputs [concat $tester_inputs $sample_ports $obs_ports $frame_ports $axi_inputs]
  set tester_outputs [concat $tester_outputs $dac_ports $axi_outputs]
} elseif {$mode eq "capture"} {
  set tester_inputs [concat $tester_inputs $axi_inputs]
  set tester_outputs [concat $tester_outputs $axi_outputs]
}
set_input_delay {*}$tester_outside -max 3000 $tester_inputs
set_input_delay {*}$tester_outside -min 0 $tester_inputs
set_output_delay {*}$tester_outside -max 3000 $tester_outputs
set_output_delay {*}$tester_outside -min 0 $tester_outputs

# Scan input in func and capture
# scan_en is held low in these modes and drives every SE pin, so no flop selects
# SI and a scan_in bit never reaches a register. The SDFH setup check on SI
# carries no condition on SE, so the path from scan_in, which stays inside its
# chain's clock, is cut here. It is timed in shift, the one mode that uses it.
# The floorplan check confirms that scan_en drives every SE pin.
if {$mode ne "shift"} {
  set_false_path -from [get_ports scan_in*]
}

# Asynchronous inputs
# The reset ports are asserted asynchronously and released through each
# domain's reset synchronizer, and occ_trigger is sampled by a synchronizer in
# each clock controller. They have no input delay, and their paths are held
# to one fast period instead.
set_max_delay $fast_bound -from $reset_ports
set_false_path -hold -from $reset_ports
set_max_delay $fast_bound -from [get_ports occ_trigger] \
  -to [get_pins {u_occ_dac/u_sync_trigger/first*/D u_occ_fb/u_sync_trigger/first*/D}]
set_false_path -hold -from [get_ports occ_trigger]

# dac_clk and fb_clk crossings
# The two fast clocks are asynchronous and meet only at two-flop synchronizers:
# the capture request, acknowledge and done levels and each side's reset level.
# Each path into a first stage is held to one period without clock latency, so
# that the synchronized level is never older than a cycle, and has no hold check.
if {$fast_clocks} {
  set dac_to_fb [get_pins {u_capture/u_fb/u_sync_request/first*/D u_sync_dac_rst/first*/D}]
  set fb_to_dac [get_pins {u_capture/u_sync_ack/first*/D u_capture/u_sync_done/first*/D u_sync_fb_rst/first*/D}]
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks dac_clk] -to $dac_to_fb
  set_false_path -hold -from [get_clocks dac_clk] -to $dac_to_fb
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks fb_clk] -to $fb_to_dac
  set_false_path -hold -from [get_clocks fb_clk] -to $fb_to_dac
}

# scan_clk crossing inside the clock controllers
# In capture each controller sees its scan leg off through a synchronizer on
# its fast clock. The path is bounded like the fast crossings.
if {$mode eq "capture"} {
  set scan_leg_seen [get_pins {u_occ_dac/u_sync_scan_leg/first*/D u_occ_fb/u_sync_scan_leg/first*/D}]
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks scan_clk] -to $scan_leg_seen
  set_false_path -hold -from [get_clocks scan_clk] -to $scan_leg_seen
}

# scan_clk and dac_clk crossings in capture
# The control domain runs on scan_clk, which has no phase relation to the
# DAC pulses. The tester keeps scan_clk low from 5 ns before each rise of
# occ_trigger until 25 ns after it (integration notes, At-speed capture), and
# the pulses come three fast periods to 20 ns after the rise. Each path
# therefore settles while the clock at its other end is still. It is held to
# one fast period without clock latency and has no hold check.
if {$mode eq "capture"} {
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dac_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dac_clk]
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks scan_clk]
}

# Control clock mux
# Each leg sees the other leg's enable through a synchronizer on its own
# clock. In every mode the other leg's clock is stopped and scan_mode holds
# that enable flop in its reset, which case analysis does not cross. Its output
# is held at the reset value (QN high) so that the synchronizer sees a constant.
if {$mode eq "func"} {
  set_case_analysis 1 [get_pins {u_ctl_mux/leg1_on*/QN}]
} else {
  set_case_analysis 1 [get_pins {u_ctl_mux/leg0_on*/QN}]
}

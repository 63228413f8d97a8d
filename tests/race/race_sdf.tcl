# Cell delays of the txeq_regs netlist at one corner, without wires
set out $::env(RACE_OUT)
set corner [string toupper $::env(RACE_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's SIMPLE library warns of timing groups on output ports
suppress_msg 1212
foreach vt {LVT RVT} {
  foreach name [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/$name
  }
}
read_verilog $out/regs_netlist.v
link_design txeq_regs_gates

# Ideal clock. Inputs and outputs as the mapping assumed them.
create_clock -name ctl_clk -period 2000 [get_ports clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_input_delay 0 -clock ctl_clk $data_inputs
set_load 3.898 [all_outputs]

set name [string tolower $corner]
write_sdf -include_typ -divider / -digits 3 -no_timestamp $out/regs_$name.raw.sdf

# Arrival of the valids at every flop that they reach, for the record. The
# arrivals include the driving buffer, which the simulation leaves out.
report_checks -path_delay min_max -from [get_ports {axi_awvalid axi_wvalid}] -group_path_count 1000 \
  -endpoint_path_count 1 -format end > $out/valid_paths_$name.txt
puts "race_sdf: $name written"

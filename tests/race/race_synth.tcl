# txeq_regs alone, mapped as flow/synth.tcl maps the block, for the netlist
# simulation. The block's RTL is read whole, so that the register block is
# elaborated with the parameters that txeq gives it.
yosys -import

set out $::env(RACE_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM

# Libraries and dont_use list of flow/synth.tcl
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macro_libs {}
foreach macro {fakeram7_64x21 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
  lappend macro_libs $lib_dir/$macro.lib
}

set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

set lib_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend lib_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Block RTL, then the register block's own module as the top
read_slang --top txeq --keep-hierarchy {*}$::env(RACE_RTL)
hierarchy -check -top txeq
set regs [lindex [tee -q -s result.string select -list-mod {txeq_regs$*}] 0]
if {[llength [split [string trim $regs]]] != 1} {
  error "expected one txeq_regs module, found: $regs"
}
set regs [string trim $regs]
hierarchy -top $regs
yosys rename $regs txeq_regs_gates
set top txeq_regs_gates
flatten

# Generic synthesis and mapping, as in flow/synth.tcl
synth -top $top -hieropt -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 -constr $constr \
  {*}$lib_args {*}$dont_use_args
opt_clean -purge
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Flop names carry brackets and dots, which the simulator's SDF lookup cannot
# follow, so every cell gets a plain numbered name.
yosys rename -hide c:*

tee -o $out/regs_cells.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/regs_netlist.v

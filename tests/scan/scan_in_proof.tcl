# No scan_in bit reaches a register, macro or output port in func or capture
yosys -import

set mode $::env(SCAN_IN_MODE)
switch $mode {
  func {set scan_mode 0}
  capture {set scan_mode 1}
  default {error "SCAN_IN_MODE must be func or capture, not $mode"}
}

# Kit cells with their functions. The clock gates are described by a
# statetable, which read_liberty skips, so they are read again as black boxes.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group
  }
  read_liberty -lib -ignore_redef $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x21 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty -lib $lib_dir/$macro.lib
}

read_verilog $::env(SCAN_IN_NETLIST)
delete txeq/t:FILLER* txeq/t:TAPCELL*
hierarchy -check -top txeq
select -assert-count 1 txeq/i:scan_in txeq/s:16 %i

# Mode pins at their case values
yosys cd txeq
delete -input w:scan_mode w:scan_en
connect -set scan_mode 1'b$scan_mode
connect -set scan_en 1'b0
yosys cd ..

# Constant propagation and dead logic
flatten
opt -nodffe -nosdff -purge
stat
log "scan_in loads left after constant propagation:"
select -count txeq/w:scan_in %co1 txeq/w:scan_in %d
select -list txeq/w:scan_in %co1 txeq/w:scan_in %d

# Cut every flop, clock gate and macro. Each output becomes a free input of
# the check and each input pin (clock and data) one of its outputs. Set and
# reset are turned into logic first, and private flop outputs are named,
# because expose handles only plain flops with named outputs.
async2sync
dffunmap
yosys rename -enumerate -pattern state_% {t:$_DFF_P_} {t:$_DFF_N_} %u %co1:+\[Q\] w:* %i
expose -evert-dff {t:$_DFF_P_} {t:$_DFF_N_}
expose -evert t:ICG* t:fake*
opt_clean -purge
select -assert-none {t:$_*FF*} {t:$_*LATCH*} {t:$_SR_*}
select -assert-none txeq/c:* {txeq/t:$*} %d
log "free inputs and checked outputs of the cut logic:"
select -count txeq/i:*
select -count txeq/o:*

# The cut logic with scan_in free against a copy with scan_in held at 0
copy txeq gate
yosys rename txeq gold
yosys cd gate
yosys rename scan_in scan_in_held
delete -input w:scan_in_held
connect -set scan_in_held 16'b0
add -input scan_in 16
yosys cd ..
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 miter

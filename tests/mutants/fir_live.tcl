# Sequential equivalence of txeq_fir against a mutated copy (MUTANT_FIR), both
# driven by the tap loader as in txeq
yosys -import

set common {
  rtl/txeq_fir_csa.sv
  rtl/txeq_fir_booth.sv
  rtl/txeq_fir_slice.sv
  rtl/txeq_taps.sv
  rtl/mem_tap.sv
  tb/models/fakeram7_64x21.v
  tests/mutants/fir_env.sv
}

foreach {side fir} [list gold rtl/txeq_fir.sv gate $::env(MUTANT_FIR)] {
  read_slang {*}$common $fir --top fir_env
  yosys proc
  flatten
  memory -nomap
  memory_map
  opt_clean
  yosys rename fir_env $side
  design -stash $side
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# The blanking counter differs by design, so it is left unmatched and the
# proof reaches it through six cycles of history.
equiv_make -blacklist tests/mutants/fir_live.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 6
equiv_status -assert

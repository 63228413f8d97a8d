[tasks]
window
short

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal proof_cells.v
read_verilog -formal -sv clock_gate.sv clock_or.sv clock_mux.sv clock_mux_mutant.sv mux_window.sv
window: chparam -set EDGES 3 mux_window
short: chparam -set EDGES 2 mux_window
prep -top mux_window
setundef -zero -init

[files]
proof_cells.v @ROOT@/tests/mutants/proof_cells.v
clock_gate.sv @ROOT@/rtl/clock_gate.sv
clock_or.sv @ROOT@/rtl/clock_or.sv
clock_mux.sv @ROOT@/rtl/clock_mux.sv
clock_mux_mutant.sv @MUTANT@
mux_window.sv @ROOT@/tests/mutants/mux_window.sv

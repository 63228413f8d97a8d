# Sequential equivalence of one module of the low-power sources (POWER_GATE)
# against the sources that the power patch applies to (POWER_GOLD), at the
# module's ports
yosys -import

set top $::env(POWER_TOP)
set params {}
foreach assignment $::env(POWER_PARAMS) {
  lappend params -G $assignment
}

# Both sides read the kit's clock gate as a latch and an AND, as the clock
# mux proof does. Nothing maps a gate to an enable by hand: the proof shows
# that each gated register and the gated memory act as the gold side's
# enabled ones.
foreach {side root} [list gold $::env(POWER_GOLD) gate $::env(POWER_GATE)] {
  read_slang {*}[lmap file $::env(POWER_FILES) {file join $root $file}] \
    tests/mutants/proof_cells.v --top $top {*}$params
  yosys proc
  flatten
  memory -nomap
  memory_map
  opt_clean

  # scan_en held low on the sides named in POWER_TIED: func and capture.
  # The gold side's lower modules have no scan_en, and in shift the new gates
  # are open, which the scan shift run covers instead.
  if {$side in $::env(POWER_TIED)} {
    delete -port $top/scan_en
    yosys cd $top
    connect -set scan_en 1'b0
    yosys cd ..
  }

  # Every flop and latch moves to one global step with the clocks as free
  # inputs, so a gated clock and its source can be compared. The latches stay
  # latches: peepopt's rewrite to a falling-edge flop would sample the enable
  # at the wrong time against a free clock.
  clk2fflogic -nopeepopt
  opt_clean
  yosys rename $top $side
  design -stash $side
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# The tap memory's clock pin carries the gated clock by design, so it is left
# unmatched and the proof goes through the memory's contents and read data.
equiv_make -blacklist $::env(POWER_BLACKLIST) gold gate equiv
hierarchy -top equiv

# The gate latches and the clock samplers are left unmatched and start free.
equiv_struct
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert

# Cozumel-TXEQ

Cozumel-TXEQ (`txeq`) is the transmit DAC sinc and passband equalizer of an
RF-sampling radio SoC. Each cycle of the 1.0 GHz DAC clock it takes four 16-bit
samples from the interpolation chain, filters them with a 10-tap polyphase FIR
that corrects the DAC's sinc roll-off and the analog path, and drives four
rounded, saturated 14-bit samples to the DAC PHY. Tap sets sit in an SRAM and
are selected by temperature code or firmware. A capture unit records the DAC
stream and the observation ADC's return, and a bin correlator reduces both to
complex tone responses from which firmware solves new taps. The block is built
flat in ASAP7 with its own Yosys and OpenROAD flow, and the chip carries eight
copies.

![Final placement, run route-6](runs/route-6-final.png)

The FIR field fills the west half. The macro columns hold the two DAC capture
memories and the twiddle table, the response table, and the four observation
register files, with the clock controllers and IO registers in the east strip.
The picture shows the cells by module after routing and fill (run route-6).

## Status

Release 1.0 is the commit tagged `v1.0` (runs/release-1.0). Its release run
was made at commit d80df60, and the commits after it up to the tag change
only this README, `doc/` and `runs/`. Its layout is route-6: `make signoff`
was started from a fresh clone with an empty build folder and built the level
from RTL to GDS in one piece. Faults of the hand-off views stopped it twice
after GDS, and two own checks failed in the third call (the views again, and
the clock controller check on a fault of its own). Each was fixed at its
cause, and `make signoff` went on in the same build folder, where only the
post-route ECO stage, fill and the views were redone (runs/route-6). The
third call gave `SIGNOFF PASS txeq: 28 passed` and recorded
`runs/signoff.csv`. The release run, `make signoff SIGNOFF_ARGS=--release` at
commit d80df60, gave `SIGNOFF PASS txeq: 29 passed` with all ten of the
project's own steps passing. `.ci/run` on a clean clone of commit f291f36
with an empty HOME passed 7 of 7 steps in 28 minutes; the commits after it
change only documents and records. The figures below come from route-6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 | route-6, bench `workload` |
| Latency, input pin to DAC pin | at most 8 cycles | 6 | route-6, bench `workload` |
| Setup, func and capture, 1.0 GHz | slack not negative | +130.5 ps at SS, +250.6 at TT, +307.2 at FF | route-6 |
| Hold, func and capture | slack not negative | +44.9 ps at SS, +26.6 at TT, +14.6 at FF | route-6 |
| Setup and hold, shift | slack not negative | setup +553.2 ps at SS; hold +44.9 ps at SS, +14.6 at FF | route-6 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass (19 of 19 items) | route-6 |
| Placed cells | about 50,000 | 51,753 placed, 46,198 synthesized | route-6 |
| Starting utilization | 56% | 56.0% (59.0% placed with taps and repair buffers, spares left out) | route-6 |
| Die area (outline goal at RTL freeze) | at most 21,200 um² | 21,163.2 um² | route-6 |
| Aspect ratio | at most 1.3 | 1.005 (140.8 x 141.5 um core) | route-6 |
| Static IR drop per rail | 2% | 1.20% VDD, 1.18% VSS at 46.3 mW, both at the tap memory; 0.44% and 0.48% at the floorplan with SRAM power only | route-6 |
| DRC | no class of error beyond a stock block's | 0 markers judged (the deck ran on 45 of 225 windows) | route-6 |
| LVS, routing, grid, placement, macros, equivalence | clean | pass | route-6 |
| Insertion delay, each tree | 350 ps | DAC 307.3, feedback 203.0, control 297.5 ps at SS on the final extracted wires (`make check-clocks`) | route-6 |
| Skew, each domain and DAC to control | 80 ps | DAC 52.1, feedback 17.8, control 3.9, DAC and control 52.1 ps | route-6 |
| SLVT share | at most 25% of cells | 0.0% of 51,753 cells (`make check-floorplan`) | route-6 |
| Routing layers | signals up to M7 | M2 to M7, detailed route clean, 289,770 um of wire; supply straps on M5 to M9 | route-6 |
| Power | (figure only) | 46.3 mW on the `workload` run, 23.8 mW of it SRAM (18.0 mW of that the specification's assumed macro power) | route-6 |
| Coverage | 90% lines and branches | 99.26% lines, 97.46% branches | route-6 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | route-6 |
| Gate-level runs | every run on both netlists, four starts | 14 of 14 (all seven runs, `control_reset` included, on the synthesized and the final netlist) | route-6 |
| Scan shift through every chain | every chain shifts | 16 chains pass on the final netlist (`make scan-shift`) | route-6 |
| Four-state reset check | no control output unknown after reset | passes on the final netlist with no power-up list (810 samples) | route-6 |
| Clock controller pulses | two full-width pulses per trigger, no runt | pass at the register clock pins of the final netlist with SDF from the final wires, SS and FF (4 of 4 runs, 152 triggers each, shortest phase 474.7 ps against 450); the scan pulse into capture is one full-width pulse in 37 of 37 changes per run (5.005 to 5.027 ns high against 5.000) | route-6, `make occ-final` |
| Hand-off views | built and read back | GDS, LEF, netlist, SPEF and six Liberty models read back; the context check of each mode and corner has 0 of 750 (func, capture) or 846 (shift) figures outside its tolerance, worst output difference -3.7 ps at FF and -6.3 ps at SS | route-6 at d80df60, `make views` |

All SRAM timing and power rest on the kit's typical-only fakeram views, so
every figure that includes an SRAM is an estimate.

What is closed:

- a clean rebuild to SIGNOFF PASS of the current RTL and flow (route-6),
  with the post-route ECO stage inside it, which found nothing to repair at
  its 11 ps hold margin and left the database unchanged;
- the DAC insertion margin: the tree without its split buffer (run cts-4)
  leaves 42.7 ps under 350 ps on the final wires, against 5.9 ps in route-3,
  with less DAC skew (52.1 ps against 63.4) and less port register skew
  (16.3 ps at SS against 36.3);
- the post-route ECO stage's cause of the earlier whole-die reroute
  (`extract_parasitics` rewrites every net's wire; extraction now runs in
  sessions that never write the database) and its 11 ps margin, derived from
  what a reroute moved (runs/eco-route-1);
- spare cells: 516 cells in 43 clusters spread by region, inputs tied,
  supplies connected, found by the `spare_` prefix and the `spare` property
  (doc/plan.rst, Spare cells);
- the four-state check derives nothing by hand: the tap address has a reset,
  which the check's failing netlist run called for;
- the capture-mode control reset case: bench run `control_reset` failed as
  reasoned, the crossing now resynchronizes after a control reset, and the
  run passes on the RTL and on both netlists of route-6;
- mutant 98 (the FIR blanking reset value) is proven equivalent at the
  block's level (`make mutant-proof-fir`);
- the false path from `scan_in` in func and capture has a formal proof on
  the final netlist (`make scan-in-proof`, proven in func and capture on route-6's final netlist);
- the scan pulse at the change from shift to capture is checked by the clock
  controller tests at the register clock pins, and its timing by `make
  capture-entry-timing` (route-6: no negative slack, worst hold 49.8 ps at SS and 16.7 ps at FF, so no endpoint needs masking for its timing);
- the exceptions account in doc/plan.rst (Constraints), the hand-off views
  with their context check, the integration notes, and the clock controller
  check on the final netlist, all run by `make signoff`.

What is open:

- the post-route ECO stage's repair and reroute steps have run on a copy of
  route-3's second route only, since route-6 gave them nothing to do; its
  route step takes about half a full detailed route (37 minutes for 195 nets
  in run eco-route-1);
- the ECO rounds before the second route still extract and write in one
  session, so their later rounds time rewritten wires (their wires are all
  removed before the second route);
- the timing models' output arcs do not slow the output wire under the top's
  load, which makes a model's latest output up to 3.3 ps early at FF; the
  context check's 5 ps margin covers it with about 1.3 ps to spare
  (integration notes, Views);
- mutant 15 (the control clock mux's `leg1_seen` reset) survives: it is
  proven to differ from the original only inside the settling window after
  `scan_mode` falls (`make mutant-proof-mux`), and no bench case kills it;
- what the scan pulse into capture captures is not simulated, and a fall of
  `scan_en` less than 1 ns ahead of a `scan_clk` edge is not judged by the
  clock controller tests (the integration notes ask the tester for 1 ns);
- the power-up order that the crossing needs (the DAC domain's reset
  released with `dac_clk` running before the first memory access or command,
  design review row U1) is a rule of the interface specification, and no
  bench run tries a power-up that breaks it;
- the deck ran on 45 of the die's 225 windows, as in every run.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Nothing is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: the test command |
| `make bench` | the top-level testbench, every run of `design.json` |
| `make vectors` | the model's self-test, then the testbench vectors in `tests/cases/` |
| `make occ-test` | the clock controller test on RTL and on its SS netlist |
| `make occ-final` | the clock controller check on the final routed netlist with SDF from its extracted wires, at SS and FF |
| `make mutant-proof` | the equivalence proofs for the sign-off mutants that no bench run catches |
| `make xcheck` | four-state reset check in Icarus, RTL and a netlist (the synthesized one by default) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages, each with its database under `build/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shift simulation through every scan chain of a placed netlist |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-route`, `make final`, `make gds` | the later flow stages: clock trees, first route, ECO on the extracted wires and second route, the post-route ECO on the second route's wires, fill, GDS |
| `make views` | the hand-off views from the final database, each read back, with a context check per mode and corner |
| `make cts-report`, `make final-report`, `make check-clocks` | timing of every mode after the tree or on the final extracted wires, and the tree check |
| `make scan-in-proof` | the formal proof that no `scan_in` bit reaches a register, SRAM or output in func and capture, on the final netlist |
| `make capture-entry-timing` | setup and hold of the scan pulse that enters capture, at SS and FF on the final netlist and wires |
| `make signoff` | rebuilds the level to GDS, then runs the whole `signoff run` beside the views and the scan shift, four-state, tree, clock controller, floorplan, scan input and capture-entry checks on the final database (hours from an empty build folder; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |

A stage reruns when the content of its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and macro models |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | vectors, clock controller, four-state and scan shift tests, mutant proofs |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and view scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, the generated bump feed points |
| `doc/` | plan, interface, design review, integration notes, test plan |
| `runs/` | run table, run records and layout pictures |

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

![Final placement, run route-3](runs/route-3-final.png)

The FIR field fills the west half. The macro columns hold the two DAC capture
memories and the twiddle table, the response table, and the four observation
register files, with the clock controllers and IO registers in the east strip.
The picture shows the cells by module after routing and fill (run route-3).

## Status

The level is **not signed off at this commit**. Route-3 was signed off at
commit f7e2722: `make signoff SIGNOFF_ARGS=--record` ended in
`SIGNOFF PASS txeq: 29 passed` on its database, GDS and views, with the
project's own scan shift, four-state, tree and floorplan checks passing beside
it. Route-3 was built from the RTL of commit 1cf5aa3 and the flow of commit
3822fd4. Since then two failing checks have changed the RTL, and the flow has
gained stages and checks:

- the tap memory address `mem_addr` has a reset (commit 93ef4fa), because
  the four-state check failed on the netlist without a hand-kept power-up
  list;
- the AXI crossing stays in step across a control reset with no DAC clock
  edge (commit 0260bd3), because the new bench run `control_reset` showed a
  transfer repeated and one lost in capture mode;
- spare cells for metal-only ECOs (516 cells, 62.7 um²), a post-route ECO
  stage between the second route and fill, a DAC register tree without its
  split buffer, view read-back and context checks, and a clock controller
  check on the final netlist.

No database of the current RTL and flow has been through the whole flow. A
rebuild from an
empty build folder, route-4 (commit 9143286), stopped in the tree stage
(runs/route-4). A second, route-5, was started from an empty build folder at
commit 4d15564 and was stopped at the end of the session in its second
detailed route, after a clean first route and the ECO rounds; it gives no
sign-off verdict (runs/route-5). The figures below are
therefore route-3's and describe the design before these changes, unless
the Run column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 | route-3, bench `workload` |
| Latency, input pin to DAC pin | at most 8 cycles | 6 | route-3, bench `workload` |
| Setup, func and capture, 1.0 GHz | slack not negative | +146.1 ps at SS, +248.7 at TT, +304.4 at FF | route-3 |
| Hold, func and capture | slack not negative | +36.8 ps at SS, +20.8 at TT, +9.2 at FF | route-3 |
| Setup and hold, shift | slack not negative | setup +702.0 ps at SS; hold +36.8 ps at SS, +9.2 at FF | route-3 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass (19 of 19 items) | route-3 |
| Placed cells | about 50,000 | 51,086 placed, 46,054 synthesized | route-3 |
| Starting utilization | 56% | 55.9% (58.9% placed with taps and repair buffers) | route-3 |
| Die area (outline goal at RTL freeze) | at most 21,200 um² | 21,163.2 um² | route-3 |
| Aspect ratio | at most 1.3 | 1.005 (140.8 x 141.5 um core) | route-3 |
| Static IR drop per rail | 2% | 1.20% VDD, 1.18% VSS at 46.0 mW, both at the tap memory; 0.44% and 0.48% at the floorplan with SRAM power only | route-3 |
| DRC | no class of error beyond a stock block's | 0 markers judged (the deck ran on 45 of 225 windows) | route-3 |
| LVS, routing, grid, placement, macros, equivalence | clean | pass | route-3 |
| Insertion delay, each tree | 350 ps | DAC 344.1, feedback 189.0, control 319.1 ps at SS on the final extracted wires (`make check-clocks`); DAC 300.7 ps on the first route's extracted wires with the split buffer removed (route-3's first route read the same way: 332.2) | route-3; route-5, first route |
| Skew, each domain and DAC to control | 80 ps | DAC 63.4, feedback 19.9, control 4.7, DAC and control 63.4 ps on the final extracted wires; DAC 50.7 ps on route-5's first route (route-3's: 54.4) | route-3; route-5, first route |
| SLVT share | at most 25% of cells | 0.0% of 51,086 cells (`make check-floorplan`) | route-3 |
| Routing layers | signals up to M7 | M2 to M7, detailed route clean, 288,948 um of wire; supply straps on M5 to M9 | route-3 |
| Power | (figure only) | 46.0 mW on the `workload` run, 23.8 mW of it SRAM | route-3 |
| Coverage | 90% lines and branches | 99.26% lines, 97.46% branches on the current RTL (99.2% and 97.4% in route-3) | commit b5a4211 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 on the current RTL, as in route-3 | commit 0260bd3 |
| Gate-level runs | every run on both netlists, four starts | 12 of 12 pass on route-3's netlists (six runs); the seventh run, `control_reset`, failed on them, which the RTL change of commit 0260bd3 fixed | route-3 |
| Scan shift through every chain | every chain shifts | 16 chains pass on the final netlist (`make scan-shift`) | route-3 |
| Four-state reset check | no control output unknown after reset | passes on the current RTL and its synthesized netlist with no power-up list; route-3's final netlist passed with one | commit 0260bd3; route-3 |
| Clock controller pulses | two full-width pulses per trigger, no runt | pass at the register clock pins of the final netlist with SDF from the final wires, SS and FF (4 of 4 runs, 152 triggers each, shortest phase 468.6 ps at SS against 450) | route-3, `make occ-final` |
| Hand-off views | built and read back | GDS, LEF, netlist, SPEF and six Liberty models read back; the context check of each mode and corner has 0 of 750 (func, capture) or 846 (shift) figures outside its tolerance | route-3's database, `make view-files` |

All SRAM timing and power rest on the kit's typical-only fakeram views, so
every figure that includes an SRAM is an estimate.

What is closed since route-3:

- the post-route ECO stage: the earlier routed-database ECO rerouted the
  whole die because `extract_parasitics` rewrites every net's wire and the
  rewritten geometry is not the same; extraction now runs in sessions that
  never write the database, and on route-3's second route 98 hold buffers
  routed to 0 markers with every net keeping its guides, moving hold by
  1.6 ps, from which the stage's 11 ps margin is derived (runs/eco-route-1);
- spare cells: 516 cells in 43 clusters spread by region, inputs tied,
  supplies connected, found by the `spare_` prefix and the `spare` property
  (doc/plan.rst, Spare cells);
- the four-state check derives nothing by hand any more: the tap address has
  a reset, which the check's failing netlist run called for;
- the capture-mode control reset case: bench run `control_reset` failed as
  reasoned, and the crossing now resynchronizes after a control reset;
- mutant 98 (the FIR blanking reset value) is proven equivalent at the
  block's level (`make mutant-proof-fir`);
- the exceptions account in doc/plan.rst (Constraints): every exception and
  case analysis with its modes, reason, proof and route-3's endpoint counts,
  which add up to sign-off's 5,250;
- the hand-off views are built from the final database and read back, with a
  context check per mode and corner (doc/integration.rst, Views);
- integration notes for the chip team (doc/integration.rst), and the
  clock controller check on the final netlist (`make occ-final`, run by
  `make signoff`).

What is open:

- the level is not signed off at this commit: no database of the current
  RTL and flow has been through the whole flow. Route-4, the first rebuild
  from an empty build folder, stopped in the tree stage (EST-0104 from an odb move and a
  delay buffer in one balance pass, fixed by the tree stage of cts-4), and
  route-5 did not finish in the session (runs/route-5);
- the post-route ECO stage has run on a copy of route-3's second route only,
  never inside a whole build, and its route step takes about half a full
  detailed route (37 minutes on a loaded machine for 195 nets), because the
  router's first two passes visit the whole die;
- the ECO rounds before the second route still extract and write in one
  session, so their later rounds time rewritten wires (their wires are all
  removed before the second route);
- the DAC insertion margin on final wires is unmeasured for the tree of
  cts-4: route-5's first route gives 49.3 ps of margin with less skew than
  route-3 at the same point, but route-3's 5.9 ps is the only figure on
  final wires;
- mutant 15 (the control clock mux's `leg1_seen` reset) survives: it is
  proven to differ from the original only inside the settling window after
  `scan_mode` falls (`make mutant-proof-mux`), and no bench case kills it;
- the false path from `scan_in` in func and capture rests on the floorplan
  check's structural result (every SE pin on `scan_en` through buffers
  only), with no testbench assertion or formal proof;
- a slow capture pulse at the change from shift to capture, found by reading
  the RTL (integration notes, Test), is not simulated;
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
| `make signoff` | rebuilds the level to GDS, then runs the whole `signoff run` beside the scan shift, four-state, tree, clock controller and floorplan checks on the final database (hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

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

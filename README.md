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

The design is **signed off**: `make signoff SIGNOFF_ARGS=--record` at commit
f7e2722 ended in `SIGNOFF PASS txeq: 29 passed` (frozen, antenna, levels,
faults and record not applicable) on the database, GDS and views of run
route-3, and the project's own scan shift, four-state, tree and floorplan
checks passed beside it. The whole flow runs from RTL to GDS: synthesis,
floorplan, power grid, scan insertion, placement, clock trees with hold repair
in every mode, global and detailed route, a timing ECO on the extracted wires
followed by a second route, fill, GDS and the hand-off views. Route-3 was built
by the same make rules in a build folder of its own at commit 3822fd4, and
`make signoff` found every stage current; it has not yet rebuilt the level
from an empty build folder in one piece.

The RTL is ready to freeze at commit 1cf5aa3: no run of this pass called for
an RTL change, and coverage is on (99.2% of lines, 97.4% of branches).

Figures below come from the whole sign-off run of route-3 (flow of commit
3822fd4, signed off at f7e2722) unless the Run column names another run.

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
| Aspect ratio | at most 1.3 | 1.005 (140.8 x 141.5 um core) | route-3 |
| Static IR drop per rail | 2% | 1.20% VDD, 1.18% VSS at 46.0 mW, both at the tap memory; 0.44% and 0.48% at the floorplan with SRAM power only | route-3 |
| DRC | no class of error beyond a stock block's | 0 markers judged (the deck ran on 45 of 225 windows) | route-3 |
| LVS, routing, grid, placement, macros, equivalence | clean | pass | route-3 |
| Insertion delay, each tree | 350 ps | DAC 344.1, feedback 189.0, control 319.1 ps at SS on the final extracted wires (`make check-clocks`); 341.6, 198.2 and 321.7 ps on placement wires after the tree | route-3 |
| Skew, each domain and DAC to control | 80 ps | DAC 63.4, feedback 19.9, control 4.7, DAC and control 63.4 ps on the final extracted wires | route-3 |
| SLVT share | at most 25% of cells | 0.0% of 51,086 cells (`make check-floorplan`) | route-3 |
| Routing layers | signals up to M7 | M2 to M7, detailed route clean, 288,948 um of wire; supply straps on M5 to M9 | route-3 |
| Power | (figure only) | 46.0 mW on the `workload` run, 23.8 mW of it SRAM | route-3 |
| Coverage | 90% lines and branches | 99.2% lines, 97.4% branches | route-3 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | route-3 |
| Gate-level runs | every run on both netlists, four starts | 12 of 12 pass | route-3 |
| Scan shift through every chain | every chain shifts | 16 chains pass on the final netlist (`make scan-shift`) | route-3 |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | route-3 |
| Clock controller pulses | two full-width pulses per trigger, no runt | passes on RTL and SS netlist with SDF | `make occ-test` |

What is closed: the specification and its review table, the reference model,
the RTL, the testbench (six runs, all passing on the RTL and both netlists),
the mode constraints, the floorplan, the power grid, scan insertion with 16
domain-pure chains, placement, the clock trees within their insertion and skew
limits, routing, fill, GDS, the hand-off views, and every check of the
sign-off run.

What is open:

- `make signoff` has not rebuilt the level from an empty build folder in one
  piece; route-3 was built by the same rules in a separate build folder and
  found current (runs/route-3);
- the DAC tree's insertion has 5.9 ps to spare on the final wires, against
  the 30 ps that the plan kept as margin; a hand-built trunk was tried and not
  kept (run cts-3-trunk);
- there is no hold repair after the second route: an ECO on the routed
  database with only the touched nets routed again did not converge (runs/route-2),
  so hold rests on the first ECO's 20 ps margin, which left +9.2 ps at FF;
- the four-state check gives the six unreset tap address flops a power-up
  value in its netlist runs, because gate-level X pessimism on their
  next-state mux made a tap word read unknown; the list of such registers is
  kept by hand;
- mutant survivors: the control clock mux's `leg1_seen` reset and the FIR's
  blanking register reset value (argued equivalent at the ports, see the
  test plan);
- a capture-mode case found by reasoning: a control reset while the DAC
  domain receives no pulses may leave the DAC side's request bookkeeping out
  of step and repeat the last transfer once; no run shows it, and the bench
  holds that reset across triggers;
- the deck ran on 45 of the die's 225 windows, as in every run.

All SRAM timing and power rest on the kit's typical-only fakeram views, so
every figure that includes an SRAM is an estimate.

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
| `make xcheck` | four-state reset check in Icarus, RTL and a netlist (the synthesized one by default) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages, each with its database under `build/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shift simulation through every scan chain of a placed netlist |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the later flow stages: clock trees, first route, ECO on the extracted wires and second route, fill, GDS, hand-off views |
| `make cts-report`, `make final-report`, `make check-clocks` | timing of every mode after the tree or on the final extracted wires, and the tree check |
| `make signoff` | rebuilds the level to GDS, then runs the whole `signoff run` beside the scan shift, four-state, tree and floorplan checks on the final database (hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

A stage reruns when the content of its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and macro models |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | vectors, clock controller, four-state and scan shift tests |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and view scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, the generated bump feed points |
| `doc/` | plan, interface, design review, integration notes, test plan |
| `runs/` | run table, run records and layout pictures |

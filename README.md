# Cozumel-TXEQ

Cozumel-TXEQ (`txeq`) is the transmit DAC sinc and passband equalizer of an
RF-sampling radio SoC. Each cycle of the 1.0 GHz DAC clock it takes four 16-bit
samples from the interpolation chain, filters them with a 10-tap polyphase FIR
that corrects the DAC's sinc roll-off and the analog path, and drives four
rounded, saturated 14-bit samples to the DAC PHY, in offset binary since
release 1.1 (two's complement in release 1.0). Tap sets sit in an SRAM and
are selected by temperature code or firmware. A capture unit records the DAC
stream and the observation ADC's return, and a bin correlator reduces both to
complex tone responses from which firmware solves new taps. The block is built
flat in ASAP7 with its own Yosys and OpenROAD flow, and the chip carries eight
copies.

![Final placement, run route-6, the layout of releases 1.0 and 1.1](runs/route-6-final.png)

The FIR field fills the west half. The macro columns hold the two DAC capture
memories and the twiddle table, the response table, and the four observation
register files, with the clock controllers and IO registers in the east strip.
The picture shows the cells by module after routing and fill (run route-6).
Release 1.1 changes eight nets of this layout and no cell.

## Status

Work since release 1.3 (commit 3f925bd) is ECO 2 and ECO 3, neither of
them released. Both mend the AXI4-Lite slave `txeq_regs` for a master that
shares `ctl_rst_n` and drops its valids as the port falls (design review,
rows W1 and W3), and ECO 2 also fixes the timing of the `capture` paths
between `scan_clk` and `dac_clk` (row W2):

- ECO 2 (`eco/eco2.patch` on release 1.1's sources): a transfer whose
  valids are gone at the edge where its readies are high has no effect and
  no response (release 1.1 carried out 8 of 16 such tap writes). Its bench
  run `withdrawn` fails on release 1.1's RTL (`make eco2-bench-release11`).
  In `capture` the tester keeps `scan_clk` low around each trigger, and the
  constraints hold these crossings to one fast period with no hold check.
- ECO 3 (`eco/eco3.patch` on ECO 2's sources): in ECO 2's slave every flop
  that a transfer changes still sampled the valids for itself, and a
  timing simulation of its synthesized netlist carried a `SET_MAP` write
  out in part when the valids fell 0.21 to 0.23 ns before the ready edge
  at SS, which loaded a tap set that no master wrote. In ECO 3's slave one
  flop decides, and the registers, request toggle and response valids show
  its decision in the next cycle, so no response takes a cycle more.
  `make std-race` sweeps the fall across the ready edge in 5 ps steps for
  `SET_MAP`, `SET_SEL`, `CTRL` and tap writes on the slave's netlist with
  its cell delays at SS and TT: 0 partial writes in 728 cases. `make
  std-race-eco2` passes only when the same bench fails on ECO 2's sources,
  where it sees 5 partial `SET_MAP` writes at SS and 3 at TT (run race-1).

`make signoff` builds the 1.0 GHz block (`txeq-std`, in `build/std`), the
1.25 GHz grade and the low-power build from ECO 3's sources on release
1.0's outline, macro positions and pins, and signs off all three. All
three carry ECO 3 and are signed off, each by `signoff run --record` in a
second working tree of the checkout, not in one `make signoff`:

- the 1.0 GHz block, run std-2 (`make std-gds` at commit f338599):
  `SIGNOFF PASS txeq-std: 29 passed` with `--record` at commit d20b740,
  which wrote its rows of `runs/signoff.csv`;
- the grade, run g1250-5 (`make g1250-gds`, global routes onward at commit
  72fa8df): `SIGNOFF PASS txeq1250: 29 passed` with `--record` at commit
  72fa8df, which wrote its rows (commit bd04137); a second run at commit
  bd04137 compared every figure with those rows: record 18 of 18,
  `SIGNOFF PASS txeq1250: 30 passed`;
- the low-power build, run lp-7 (`make lp-gds`, placement onward at commit
  72fa8df): `SIGNOFF PASS txeq-lp: 29 passed` with `--record` at commit
  bd04137, which wrote its rows; a second run at commit e7e6fe5: record
  18 of 18, `SIGNOFF PASS txeq-lp: 30 passed`.

The global route holds every clock net and every cell that drives one
during its timing repair (`flow/global_route.tcl`), so the trees reach the
final database as the tree stage built them. Left free, the repair removed
a leaf buffer of the grade's correlator tree and left seven registers on a
buffer 75 um away, over sign-off's clock slew limit at TT (runs/g1250-4,
runs/g1250-5); the grade's worst clock slew at TT is now 46.28 ps. The
hold leaves the 1.0 GHz block and the low-power build as they were: with
the old and the new script on the same inputs, both global routes of each
gave databases equal byte for byte, and the 1.0 GHz block rebuilt to GDS
reads run std-2's figures and cell count.

The own checks of `make signoff`'s lanes pass on the three final
databases, the integration window with each build's own row (run g1250-5's
20.3 ps late and 90.7 ps early at FF). Second runs without
`--record` at commit e7e6fe5 compared every figure with the rows of the
1.0 GHz block (on its final database rebuilt with the held global route)
and of the low-power build: record 18 of 18 in each, `SIGNOFF PASS
txeq-std: 30 passed` and `SIGNOFF PASS txeq-lp: 30 passed`.

Run lp-7 is the low-power build's layout from ECO 3's sources. Its rows
of `runs/signoff.csv` and its integration row are its own (16.4 ps late and
92.4 ps early at FF). Its goals hold: 42.22 mW (at most 43.0) and
+118.05 ps (at least +50), and every own check of `make signoff`'s lanes
passes on its final database, the power report there among them
(42.206 mW, runs/lp-7).

Release 1.0's build (`make gds`) and ECO 1's metal change (`make eco1`)
stay in the tree, outside `make signoff` and CI; they give the released
layouts at commit 3f925bd, whose constraints they need. `.ci/run` passed 13 of 13 steps on a clean clone of commit e7e6fe5 with an empty HOME, in about 25 minutes beside two sign-off runs; the commits after e7e6fe5 change only this README, `doc/` and `runs/`.

The figures below come from runs std-2 and g1250-5, their sign-off runs at
commits d20b740 and 72fa8df and their own checks at commits 1a21020 and
72fa8df (the grade's integration row at bd04137).

| Target | Limit | 1.0 GHz block from ECO 3's sources (run std-2) | 1.25 GHz grade from ECO 3's sources (run g1250-5) |
|---|---|---|---|
| Withdrawn transfers | no effect without a handshake, whole effect or none at any fall | bench `withdrawn` passes on the RTL and on both netlists in sign-off (16 of 16 gate-level runs); `make std-race` 0 partial writes in 728 cases on the slave's netlist | the same bench and gate-level runs; the race test runs on the 1.0 GHz block's sources, whose slave is the same |
| Setup, func and capture, at SS | slack not negative | +133.0 ps | +4.5 ps at 800 ps |
| Hold, every mode, at FF | slack not negative | +11.7 ps | +14.3 ps |
| Capture crossings, `scan_clk` and `dac_clk` | under the fast bound, no hold check | +282.4 ps (137 endpoints, from `u_regs/taken`) and +478.5 ps (44) at SS, no hold path | +112.2 ps (from `u_regs/taken`) and +283.3 ps at the 0.8 ns bound, no hold path |
| Exceptions | every one with a reason | 27 over 5,664 of 30,487 endpoints | 27 over 5,664 of 30,487 endpoints |
| Cells, area | about 50,000 placed | 46,169 synthesized; 51,604 without fill, taps and macros; 7,363.8 um² | 46,169 synthesized; 51,089; 7,327.8 um² |
| Die, macros, pins | release 1.0's | equal to release 1.0's (`make std-check-floorplan`) | equal (`make g1250-check-floorplan`); abstract's 328 pins equal to the 1.0 GHz block's |
| Trees | 350 ps, 80 ps; DAC margin at least 20 ps | DAC 266.9 to 310.3 ps, skew 43.4 ps, margin 39.7 ps; feedback 203.5 and 20.9 ps; control 300.4 and 5.1 ps | DAC 264.9 to 307.9 ps, skew 43.1 ps, margin 42.1 ps; feedback 211.8 and 20.1 ps; control 301.4 and 4.9 ps; clock slew at TT at most 46.28 ps (limit 60) |
| Power, `workload` at TT; static drop | figure only; 2% | 46.24 mW; 1.20% VDD, 1.18% VSS (second run at e7e6fe5) | 53.01 mW; 1.38% VDD, 1.34% VSS |
| Routing, DRC, LVS | clean | 0 markers, 291,201 um; DRC 3 of 3, LVS 7 of 7 | 0 markers, 292,363 um; DRC 3 of 3, LVS 7 of 7 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.28% lines, 98.77% branches; 29 of 30, 19 of 20 | 99.28% lines, 98.78% branches; 29 of 30, 19 of 20 |
| Own checks | pass | scan shift (16 chains), four-state check on RTL and netlist, capture entry, clock controllers (shortest phase 474.7 ps), scan input proof, crossings, views: pass; integration window 11.7 ps late and 93.5 ps early at FF, `scan_en` lead 1,248.3 ps at the SE pins, pass with the build's own row after failing on run std-1's | scan shift, four-state check on RTL and netlist, capture entry, clock controllers (shortest phase 375.2 ps against 360 ps), scan input proof, crossings, views, abstract pins: pass; integration window 20.3 ps late and 90.7 ps early at FF, `scan_en` lead 1,218.1 ps, pass with the build's own row after failing on run g1250-4's |

Release 1.3 is commit 3f925bd (runs/release-1.3). It adds the low-power
build (`txeq-lp`): release 1.1's function at the 1.0 GHz clocks in release
1.0's slot, with at most 43.0 mW on the `workload` run and at least +50 ps
of setup slack at SS (doc/plan.rst, section Low-power build). The build
closed in run lp-5 at the flow of commit 6d30690, with `SIGNOFF PASS
txeq-lp: 29 passed` and its record rows written. Its first release run,
`make signoff SIGNOFF_ARGS=--release` from an empty build folder at commit
d8ef0dc, failed one of its 50 steps, the integration window of release
1.0, which commit 3f925bd mends in the notes. The fourth release run, in a
fresh clone of 3f925bd whose build folder the third run (from an empty
folder, stopped by a session's end) had filled, took release 1.0 with ECO 1
and the grade by content, finished the low-power build and passed all 50
steps: SIGNOFF PASS for `txeq`, `txeq-eco1`, `txeq1250` and `txeq-lp`,
each with its record check 18 of 18, and every own check on the four final
databases. The commits after 3f925bd change this README, `doc/`, `runs/`
and the ECO 2 work, which is not part of release 1.3. The figures below
are run lp-5's, which the first and fourth release runs gave again.

| Item | Result | Run |
|---|---|---|
| Power, `workload` at TT | 42.23 mW at sign-off (goal at most 43.0 mW; release 1.1 46.27 mW); `make lp-power-report` 42.219 mW: SRAM views -2.667 mW (tap memory's gate), clock network -0.832 mW (leaf buffers), flops -0.459 mW (RVT) against release 1.1 | lp-5 |
| Setup at SS, func and capture | +69.6 ps (goal at least +50 ps) | lp-5 |
| Hold at FF | +15.9 ps; 2,265 hold buffers (release 1.1 4,838) | lp-5 |
| Trees | DAC 266.5 to 317.7 ps, skew 51.2 ps, margin 32.3 ps; feedback 204.5 and 21.8 ps; control 294.7 and 5.6 ps, on final wires (`make lp-check-clocks`) | lp-5 |
| Outline, macros, pins | release 1.0's die, core, nine macros and pins on the final database (`make lp-check-floorplan`); abstract's 328 pins equal to release 1.0's | lp-5 |
| Own checks | four-state check on RTL and netlist, scan shift (16 chains), capture-entry timing, clock controllers at SS and FF (shortest phase 474.6 ps), scan input proof, crossings, integration window and `scan_en` lead, views with six context checks (0 figures outside): all pass | lp-5 |
| Power measurement | `make power-report` on release 1.1's final database: 46.258 mW against sign-off's 46.27 mW (-0.03%) | lp-1 |
| Power patch | `eco/lp_power.patch`: the tap memory's clock through the clock gate wrapper, enabled by the memory's enable; bench 7 of 7 on RTL and both netlists (sign-off); `make lp-power-proof` proves `txeq_taps` against release 1.1's RTL and rejects two broken variants | lp-3, lp-5 |
| Levers tried | tap memory's gate, RVT flops and recovery: 43.018 mW, goal missed by 0.018 mW (lp-3); BUFx6f leaf buffers: 42.229 mW, but one capture leaf 74.5 um from its registers gave 71 ps of clock slew (lp-4); that leaf buffered: SIGNOFF PASS (lp-5). Digit gating, one gate per slice or per tap: dropped, no balanced DAC tree (lp-1, lp-2) | lp-1 to lp-5 |
| Integration notes | the build's own window for `ctl_clk` (17.7 ps late at FF, 4.2 ps narrower than release 1.1's; the check failed on release 1.1's row first) and `scan_en` lead; power and views of the build | lp-5 |
| DRT-1231 | cause found: a wire cut on its own pin at a router box edge; the build's post-route route removes such wires first and converged on its first attempt in lp-3, lp-4 and lp-5. The grade keeps its released retry, since its route would change | lp-3 to lp-5 |
| `make signoff` | stops at once when less than 41 GB of memory is available; rebuilds the 1.0 GHz block, the 1.25 GHz grade and the low-power build to GDS from ECO 3's sources, no more than two at once, then runs `signoff run` for `txeq-std` with `txeq1250` and then `txeq-lp`, on four cores a run (`SIGNOFF_CORES`), and after them the project's own checks on the three final databases in seven lanes, with the peak memory of each phase in `build/signoff-steps/memory.txt` (hours from an empty build folder; `SIGNOFF_ARGS=--record` renews the three builds' rows of `runs/signoff.csv`, one run at a time, `--release` applies the release bars). Release 1.0's build and ECO 1 are made by `make gds` and `make eco1`, outside it |
| CI | `.ci/run` adds `lock,design,bench` of `txeq-lp` (10 steps) | |

Release 1.2 is commit 974d853 (runs/release-1.2). It adds the 1.25 GHz
grade (`txeq1250`): release 1.1's function, built from release 1.1's patched
sources at its own clocks (DAC and feedback 800 ps, control 1600 ps,
`scan_clk` 10 ns in shift and 9.6 ns in capture), on release 1.0's die,
core, macro positions and pins (doc/plan.rst, section 1.25 GHz grade). Its
release run, `make signoff SIGNOFF_ARGS=--release` in a fresh clone of
974d853 with an empty build folder, built release 1.0 with ECO 1 and the
grade side by side and gave `SIGNOFF PASS txeq: 29 passed`, `SIGNOFF PASS
txeq-eco1: 29 passed` and `SIGNOFF PASS txeq1250: 29 passed`, each passing
its record check, with all 26 of the project's own check steps passing on
the three final databases (31 of 31 steps). The commits after 974d853 change
only this README, `doc/` and `runs/`.

The grade closed in two builds. Run g1250-1 built it through the second
route (runs/g1250-1), and run g1250-2 finished it at the flow of commit
5d709fc (runs/g1250-2): the post-route ECO stage repaired setup to a 5 ps
margin, its route stopped once with DRT-1231 on an untouched `scan_en` pin
and converged to 0 markers in a new session with that net's wire removed,
and `signoff run signoff/txeq1250.toml --record` gave SIGNOFF PASS and wrote
the grade's rows of `runs/signoff.csv` (commit 13ba44b). The release run
gave the same figures to the last digit. A first release run at 13ba44b
passed every own check step, but the kernel killed its three sign-off runs
for memory, so `make signoff` now runs them first, on four cores each, and
the lanes after them (runs/release-1.2). `.ci/run` on a clean clone of
commit 00dd070 with an empty HOME passed 9 of 9 steps in 14 minutes, the
grade's `lock`, `design` and `bench` among them. The grade's column below
comes from the release run at 974d853 unless a row names another run.

| Target | Limit (1.25 GHz grade where it differs) | Release 1.1 (ECO 1) | 1.25 GHz grade, release 1.2 |
|---|---|---|---|
| Clocks | | DAC and feedback 1000 ps, control 2000 ps, scan 10 ns | DAC and feedback 800 ps, control 1600 ps, scan 10 ns (9.6 ns in capture) |
| Output format | offset binary | offset binary | offset binary: bench 13 of 13 items at 0.8, 0.8, 1.6 and 10 ns, gate-level 14 of 14 |
| Setup, func and capture, at SS | slack not negative | +130.5 ps | +8.7 ps (`obs_data[40]` to `u_capture/u_fb/write_word[52]`) |
| Setup at TT | slack not negative | +250.6 ps | +93.7 ps |
| Hold, every mode, at FF | slack not negative | +14.6 ps | +12.9 ps (`u_capture/write_word[42]` to the DAC capture memory's `wd_in`) |
| Output ports, setup at SS | slack not negative | +242.1 ps (worst `dac_data`) | +38.7 ps |
| Setup, shift, at SS | slack not negative | +553.2 ps | +466.8 ps |
| Longest `set_max_delay` | one fast period (0.8 ns) | 1.0 ns | 0.8 ns; 23 exceptions over 5,278 of 30,373 endpoints |
| Synthesized cells | about 50,000, at most 100,000 | 46,202 | 46,202 (the same netlist) |
| Cells, area | | 51,753 placed; 7,367.2 um² | 51,051 without fill, taps and macros; 7,317.9 um² |
| Die area | at most 21,200 um² | 21,163.2 um² | 21,163.2 um², release 1.0's outline taken as fixed |
| Starting utilization | reported in the grade | 56.0% | 56.0% |
| SLVT share | at most 25% of cells | 0.0% | 32 of 51,051 cells (0.06%); LVT 17,702 |
| Port register skew | 5% of the period (50 ps; 40 ps in the grade) | passes | `dac_clk` 19.2 ps, `fb_clk` 25.8 ps (sign-off `clocks`) |
| Trees, insertion and skew | 350 ps, 80 ps; DAC margin at least 20 ps in the grade | DAC 307.3, skew 52.1 ps on final wires | DAC 310.1 at most (margin 39.9 ps), skew 45.2 ps; feedback 204.6 and 19.7 ps; control 296.2 and 4.0 ps, on final wires (`make g1250-check-clocks`) |
| Macro positions and pins | release 1.0's in the grade | release 1.0's | die, core, nine macros and 326 pins equal to release 1.0's on the final database (`make g1250-check-floorplan`); abstract's 328 pins equal to release 1.0's |
| Clock controller pulses | no phase under 360 ps at 800 ps (450 ps at 1.0 GHz) | pass at SS and FF | pass at SS and FF on the final netlist with SDF from its wires, shortest phase 374.4 ps, scan pulse into capture right in 37 of 37 changes (`make g1250-occ-final`) |
| Capture-entry timing | slack not negative | pass | setup +466.8 ps at SS, hold +12.9 ps at FF |
| Scan shift, four-state check, scan input proof | every chain, no unknown after reset, proved | pass | 16 chains; 810 samples known; proved in func and capture |
| Hand-off views | built and read back | six Liberty models, 0 figures outside | GDS, LEF, netlist, SPEF, SDC and six Liberty models at the grade's clocks, read back, 0 figures outside in every context check (`make g1250-views`) |
| Static IR drop per rail | 2% | 1.20% | 1.38% VDD, 1.34% VSS |
| Power, `workload` at TT | (figure only) | 46.27 mW | 52.97 mW; leakage 1.19 mW, 1.16 mW of it the nine macros' views |
| Routing | no overflow, no marker | clean, 289,770 um | 0 overflow, 0 markers, 289,264 um |
| DRC, LVS | clean | pass (45 of 225 windows) | DRC 3 of 3 (45 of 225 windows), LVS 7 of 7 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (release run, f65834f) | SIGNOFF PASS txeq1250, 29 passed (release run, 974d853; also g1250-2) |

Release 1.1 is ECO 1: `dac_data` in offset binary, as a metal-only change on
release 1.0's final database (runs/eco1). The ECO stage moved each sample
MSB's port buffer from the inverter after the output register to the
register's QN, which gives the inversion with no spare cell: eight nets
changed, no cell added, removed or moved. Its route holds every other net as
fixed metal and adds each new connection as a link on M2 to M4 appended to
the QN net's old wire, so no neighbour and nothing on M6 or M7 moved
(design review E5). On route-7, the rebuild of release 1.0 from an empty
build folder at 51bc8b2's content, `signoff run signoff/txeq_eco1.toml
--record` at commit b00da0c gave `SIGNOFF PASS txeq-eco1: 29 passed` and
release 1.0's own run gave `SIGNOFF PASS txeq: 30 passed`. The project's
own checks passed on both final databases but one: the floorplan check failed
on the ECO's, on the routing layer range that the link route had left in the
database, and the stage was fixed and run again at commit 49b10af (runs/eco1).
Release 1.1's release run, `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of commit f65834f in that build folder, gave `SIGNOFF PASS
txeq: 29 passed` and `SIGNOFF PASS txeq-eco1: 29 passed` with all 16 of the
project's own steps passing on both databases (runs/release-1.1); the
commits after f65834f change only this README, `doc/` and `runs/`. `.ci/run`
on a clean clone of f65834f with an empty HOME passed 8 of 8 steps. The
figures below come from route-7 and its ECO (runs/route-7, runs/eco1).

| Target | Limit | Release 1.1 (ECO 1) | Run |
|---|---|---|---|
| Output format | offset binary, mid-scale 0x2000 at reset | patched bench: 7 of 7 runs, raw port word checked at reset, at both saturation limits and after words with `in_valid` low; the check fails on release 1.0's RTL | eco1, `make eco1-bench`, `make eco1-bench-release-rtl` |
| Metal-only change | no cell added, removed or moved; only the edited nets rerouted | 0 added, 0 removed, 0 moved, 0 resized; `nets_rerouted` 8 of 8 edited | eco1, sign-off `goals` |
| Frozen layout | ports, placement, base layers, pins, pin order, outline, clock tree; V5, M6, V6, M7, V7 | 0 changes on each of the 12 items | eco1, sign-off `frozen` |
| Equivalence with the patched RTL | proved | 98 of 98 outputs, 4,727 registers | eco1 |
| MSB port slack | not negative | setup +292.4 ps at SS (was +286.8), hold +68.6 ps at FF (was +71.0); worst `dac_data` port unchanged, +242.1 and +64.6 ps | eco1, `make eco1` |
| Throughput | 4 samples per cycle | 4.000 | eco1, bench `workload` |
| Latency, input pin to DAC pin | at most 8 cycles | 6 | eco1, bench `workload` |
| Setup, func and capture, 1.0 GHz | slack not negative | +130.5 ps at SS, +250.6 at TT, +307.2 at FF | eco1 |
| Hold, func and capture | slack not negative | +44.9 ps at SS, +26.6 at TT, +14.6 at FF | eco1 |
| Setup and hold, shift | slack not negative | setup +553.2 ps at SS; hold +44.9 ps at SS, +14.6 at FF | eco1 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass (19 of 19 items) | eco1 |
| Placed cells | about 50,000 | 51,753 placed, 46,202 synthesized (46,198 in release 1.0) | eco1 |
| Starting utilization | 56% | 56.0% (59.0% placed with taps and repair buffers, spares left out) | route-7 |
| Die area (outline goal at RTL freeze) | at most 21,200 um² | 21,163.2 um² | eco1 |
| Aspect ratio | at most 1.3 | 1.005 (140.8 x 141.5 um core) | eco1 |
| Static IR drop per rail | 2% | 1.20% at 46.27 mW, at the tap memory | eco1 |
| DRC | no class of error beyond a stock block's | 0 markers judged (the deck ran on 45 of 225 windows); with `--seed 1`, whose windows hold the four links, 0 judged and the same 66,706 stock markers as release 1.0 | eco1 |
| LVS, routing, grid, placement, macros | clean | pass | eco1 |
| Insertion delay, each tree | 350 ps | DAC 307.3, feedback 203.0, control 297.5 ps at SS on the final extracted wires | eco1, `make check-clocks` |
| Skew, each domain and DAC to control | 80 ps | DAC 52.1, feedback 17.8, control 3.9, DAC and control 52.1 ps | eco1 |
| SLVT share | at most 25% of cells | 0.0% | eco1, `make check-floorplan` |
| Routing layers | signals up to M7 | M2 to M7, 289,770 um of wire; supply straps on M5 to M9 | eco1 |
| Power | (figure only) | 46.27 mW on the `workload` run, 23.8 mW of it SRAM | eco1 |
| Coverage | 90% lines and branches | 99.26% lines, 97.46% branches | eco1 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | eco1 |
| Gate-level runs | every run on both netlists, four starts | 14 of 14 | eco1 |
| Scan shift through every chain | every chain shifts | 16 chains pass on the final netlist | eco1, `make scan-shift` |
| Four-state reset check | no control output unknown after reset | passes on the final netlist with the patched bench (810 samples, mid-scale in the reset windows) | eco1, `make eco1-xcheck` |
| Clock controller pulses | two full-width pulses per trigger, no runt | pass at SS and FF on the final netlist with SDF from its wires, the scan pulse into capture right in 37 of 37 changes | eco1, `make occ-final` |
| Hand-off views | built and read back | GDS, LEF, netlist, SPEF and six Liberty models read back, 0 figures outside in every context check; abstract pins equal release 1.0's (328 pins) | eco1, `make eco1-views` |

All SRAM timing and power rest on the kit's typical-only fakeram views, so
every figure that includes an SRAM is an estimate.

Release 1.0 is commit 51bc8b2 (runs/release-1.0). Its release run was made at
commit d80df60, and the commits after it up to 51bc8b2 change only this
README, `doc/` and `runs/`. Its layout is route-6, and route-7 rebuilt it
from an empty build folder with every figure equal (runs/route-7). Its
sources, bench, model and flow are unchanged in release 1.1, and `make gds`
and `make eco1` still build it and its ECO. Since ECO 2 their constraints
differ in capture, so the released layouts and their sign-off come from
commit 3f925bd, at which `make signoff` builds and signs off both.

What is closed:

- release 1.3 (commit 3f925bd): its fourth release run passed all 50
  steps, SIGNOFF PASS for the four configurations with their record checks
  and every own check, release 1.0's integration window among them
  (runs/release-1.3);
- design review row W3 in the RTL (ECO 3): one flop decides each
  transfer's handshake, with no cycle added to any response; `make
  std-race` gives 0 partial writes in 728 cases on the slave's netlist with
  its cell delays at SS and TT, and fails on ECO 2's sources (`make
  std-race-eco2`, run race-1); the integration notes no longer ask for
  `ctl_rst_n` clear of `ctl_clk`'s edges;
- ECO 3 in the 1.0 GHz block: laid out in run std-2, `SIGNOFF PASS
  txeq-std` with its record rows written, every own check of `make
  signoff`'s lanes passing with the build's own integration row, after the
  four-state check's RTL fix (commit bdebe3e), which synthesis maps to the
  same netlist;
- ECO 3 in the 1.25 GHz grade: laid out in run g1250-5 with the global
  route's repair holding the clock network, `SIGNOFF PASS txeq1250` with
  its record rows written (worst clock slew at TT 46.28 ps, limit 60 ps),
  every own check of `make signoff`'s lanes
  passing with the build's own integration row;
- ECO 2 (runs std-1, g1250-3, lp-6): the mend and the capture constraints
  laid out in all three builds and signed off with their record rows
  compared by second runs (18 of 18); the post-route ECO stage's route step
  mended for OpenROAD 26Q2's incremental global route, with a stop when a
  net to reroute has no guide; these layouts are superseded by ECO 3's in
  all three builds;

- the interface specification's open points: thirteen places where the
  behaviour at the ports was left open, each settled by the RTL and checked
  by reading it and by a probe bench at NTAPS 6 to 10 (commit 5e2e9c1);
- the low-power build's goals and sign-off in a session's build folder:
  42.23 mW and +69.6 ps, `SIGNOFF PASS txeq-lp: 29 passed` with its record
  rows written, and every own check for the build passing on its final
  database (run lp-5); the measurement agreeing with sign-off within 0.03%
  on release 1.1's and the build's final databases; review rows L1 and L4
  covered (doc/design_review.rst); the cause of DRT-1231 and the build's
  route converging on its first attempt; the integration notes' window and
  lead read by make targets on the final layouts, with the build's own row;
  one clean `make signoff` with the four builds from an empty folder (the
  first release run at d8ef0dc), in which all four configurations passed
  sign-off and their record checks, which covers review rows L2 and L3;
- ECO 1 and its review findings E1 to E5 (doc/design_review.rst): the
  four-state check and three bench readers converted to the new format, the
  QN move with no spare edited, the MSB port slack read before and after,
  and the reroute held to the edited nets by the route step and by
  sign-off's frozen layers and goals;
- DRC over ECO 1's four links: the release run's windows held two of them,
  so the deck ran alone on the ECO's database with `--seed 1`, whose windows
  hold all four, and found nothing but the stock markers that release 1.0
  has in the same windows (runs/eco1, `make eco1-link-windows`);
- the bench's feedback clock follows `+period_ns` since commit 664d063,
  ahead of a 1.25 GHz grade: at 1.0 ns both releases' benches give the same
  verdicts, figures and `fb_clk` edges as before, and at 0.8 ns all seven
  runs pass on both releases' sources (runs/bench-fb-period);
- release 1.2, the 1.25 GHz grade: SIGNOFF PASS for `txeq`, `txeq-eco1`
  and `txeq1250` with every own check step passing in one `make signoff
  SIGNOFF_ARGS=--release` from an empty build folder at 974d853, release
  1.0's and 1.1's records not renewed and their record checks passing;
  review rows G1 to G5 each covered by a check of that run or of run
  g1250-2 (doc/design_review.rst); clock periods as
  make and constraint variables whose defaults leave release 1.0's
  constraints as the timer writes them unchanged in every mode; the grade's
  own build folder, design file and sign-off configuration; release 1.0's
  outline as a fixed floorplan input, compared item by item by the
  floorplan check (seen failing on a moved pin); the own checks at the
  grade's clocks (clock controllers 8 of 8 RTL and 4 of 4 netlist seeds at
  800 ps, with 360 ps as full width), each printing exactly what it printed
  before at 1.0 GHz; and the specification's sections on the grade;
- the post-route ECO stage's route after DRT-1231 on a net that no repair
  touched: the next attempt runs in a new session with that net's wire
  removed, which converged in g1250-2 where the retry in the same session
  had gone from 129 to 9,217 markers;
- release 1.0's items as listed in runs/release-1.0: the clean rebuild to
  SIGNOFF PASS (now twice, route-6 and route-7), the DAC insertion margin,
  the post-route ECO stage's cause of the earlier whole-die reroute, spare
  cells, the four-state check without a power-up list, the capture-mode
  control reset, mutant 98, the `scan_in` proof, the scan pulse into
  capture, the exceptions account, the hand-off views and the integration
  notes.

What is open:

- ECO 2 and ECO 3 are not released: no release run of `make signoff` (all
  three builds and their sign-off with `--release`) has been made; the
  sign-off runs of runs std-2, g1250-5 and lp-7 ran in second working
  trees of the checkout that share the build folder, not in `make
  signoff`; the stop of the post-route route step on a net without guides has
  not been seen failing on a bad input;
- `tests/race/race_synth.tcl` repeats `flow/synth.tcl`'s library and
  dont_use lists (13 lines); sharing them would change `flow/synth.tcl`, a
  synthesis input, and was left for a change that rebuilds anyway;
- the slave's netlist is simulated with its cell delays only as synthesized
  alone, without wires, clock tree or metastability; the laid-out netlists
  were not simulated across the ready edge, and the race bench does not
  see bit 2 of a set number, map entries other than entry 4, a write that
  loses only its arming or a repeat of the tap access before the racing one
  (test plan, ECO 3);
- ECO 3 puts the slave's decision flop and a multiplexer level on the paths
  from the registers into the DAC domain: in the grade that path leaves
  20.7 ps of setup at SS at 800 ps, which holds the late side of the
  grade's `ctl_clk` window at SS (20.3 ps at FF, run g1250-5), and the
  1.0 GHz block's late side is 11.7 ps at FF (run std-2);
- the grade's setup margin is +4.5 ps at SS (run g1250-5), under release
  1.2's +8.7 ps, so it meets the limit with little room;
- the global route's hold on the clock network was shown to leave the
  1.0 GHz block and the low-power build unchanged by comparing databases
  by a script outside the project; release 1.0's build at this commit (`make gds`, whose
  released layouts come from commit 3f925bd) runs the new script too, and
  whether its layout moves was not read; the tree stage's and the
  post-route ECO stage's repairs do not hold the tree, and changed no tree
  cell in run g1250-5 (compared by a script outside the project, not by a project check);
- the 1.0 GHz block's `scan_en` net is a chain of sixteen large buffers
  with hold buffers on its trunk, one a BUFx2 driving 17 loads: its SE pins
  needed the fall 1,459.2 ps ahead of a `scan_clk` edge in run std-1
  (1,248.3 ps in run std-2), and the integration notes ask 1.5 ns of every
  build; the chain was not rebuilt;
- release 1.0's first detailed route gave two different layouts from equal
  inputs in two release runs, and the cause was not found; release 1.3's
  first release run's builds peaked at 41.7 GB, of which about 1.1 GB was
  in use before it started, against the 41 GB start check; its fourth run
  was no run from an empty folder (the third run's builds were taken by
  content);
- the low-power build's far-leaf buffer is a tree stage of its own: its
  seven registers arrive 13 ps after every other DAC register and set the
  DAC skew at 51.2 ps, just inside route-7's 52 ps; moving the far buffer to
  its registers instead was not tried, and the 50 um threshold rests on this
  build's leaves alone (run lp-5);
- the active tap digits' gating (0.86 mW of flops) was dropped because the
  branch balance cannot delay the ungated registers; a fix would pad the
  ungated trunk instead (run lp-2);
- 3,787 of release 1.1's 4,838 hold buffers sit on scan paths and are
  repaired in `func`, where OpenSTA and sign-off check SI hold although the
  kit conditions it on SE; no exception was tried;
- the grade's post-route ECO stage still stops once with DRT-1231 and
  retries; the fix at its cause runs in the low-power build only, since the
  grade's released route would change (289,263 um against 289,264 um);
- the netlist written from a placed database names a spare tie net after its
  tie cell (`flow/spares.tcl`), which Icarus rejects, so the scan shift
  cannot run on a placement database; final databases name the net apart
  and are not affected (the power report renames it in memory);
- the spare fallback of ECO 1 was run through its route and func timing on
  a scratch copy only (clean route, MSB setup +235.7 ps at SS, 35 to 51 ps
  below release 1.0's); it was not signed off, and it edits nine nets, one
  more than the ECO configuration's goal allows (runs/eco1);
- release 1.0's builds give the post-route ECO stage nothing to do, so its
  repair and reroute steps have run on a copy of route-3's second route and
  on the grade (g1250-1, g1250-2) only;
- the ECO rounds before the second route still extract and write in one
  session, so their later rounds time rewritten wires (their wires are all
  removed before the second route);
- the timing models' output arcs do not slow the output wire under the top's
  load, which makes a model's latest output up to 3.3 ps early at FF; the
  context check's 5 ps margin covers it (integration notes, Views);
- mutant 15 (the control clock mux's `leg1_seen` reset, numbered 16 in the
  ECO's draw) survives: it is proven to differ only inside the settling
  window after `scan_mode` falls (`make mutant-proof-mux`);
- what the scan pulse into capture captures is not simulated, and a fall of
  `scan_en` less than 1.0 ns ahead of a `scan_clk` edge is counted but not
  judged by the clock controller tests (the integration notes ask for
  1.5 ns);
- the power-up order that the crossing needs (design review row U1) is a
  rule of the interface specification, and no bench run tries a power-up
  that breaks it;
- the deck ran on 45 of the die's 225 windows, as in every run.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Nothing is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: the test command |
| `make bench` | the top-level testbench, every run of `design.json`, at the first clock's period or at `TB_PERIOD` (ns) |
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
| `make eco1-sources`, `make eco1-synth` | release 1.1's sources: `eco/eco1.patch` applied to a copy under `build/eco1/src`, and their synthesis |
| `make eco2-sources`, `make eco2-bench`, `make eco2-bench-release11` | ECO 2's sources: `eco/eco2.patch` applied to a copy of release 1.1's under `build/eco2/src`, their bench's eight runs, and the run `withdrawn` seen failing on release 1.1's RTL |
| `make std-eco3-sources`, `make std-eco3-bench` | ECO 3's sources: `eco/eco3.patch` applied to a copy of ECO 2's under `build/std/eco3/src`, and their bench's eight runs |
| `make std-race`, `make std-race-eco2` | the control reset swept across a write's ready edge on the slave's netlist with its cell delays at SS and TT, on ECO 3's sources (no partial write may come) and on ECO 2's (the bench must fail with a partial write) |
| `make eco1-bench`, `make eco1-bench-release-rtl`, `make eco1-xcheck`, `make eco1-model-test` | the patched bench's seven runs, its port word check seen failing on release 1.0's RTL, the patched four-state check, the patched model's self-test |
| `make eco1-link-windows` | which windows of a sign-off DRC run (`ECO1_LINK_DRC`, by default the last `txeq-eco1` run) draw each new link of ECO 1 whole; fails when a link is in none |
| `make eco1`, `make eco1-gds`, `make eco1-views`, `make eco1-image` | ECO 1 on release 1.0's final database (edit, route of the edits alone, refill, port slack before and after), its GDS, its views with the abstract's pins compared with release 1.0's, and the picture of its nets |
| `make std-TARGET` | any target above for the 1.0 GHz block from ECO 3's sources (`txeq-std`), at the 1.0 GHz clocks on release 1.0's outline, in `build/std` |
| `make g1250-TARGET` | any target above for the 1.25 GHz grade (`txeq1250`): it writes the grade's design file (ECO 3's sources at 0.8, 0.8, 1.6 and 10 ns) and runs `make GRADE=1250 TARGET` in `build/g1250` with the grade's clock periods; `make g1250-gds` builds the grade to GDS |
| `make outline`, `make check-outline` | release 1.0's die, core, macro origins and pin shapes written from its final database into `flow/outline_release10.tcl`, which the grade's floorplan takes as fixed; the check fails when the committed file differs |
| `make lp-TARGET` | any target above for the low-power build (`txeq-lp`): ECO 3's sources with `eco/lp_power.patch` on them, at the 1.0 GHz clocks, in `build/lp` with `LOW_POWER` set; `make lp-cts` adds the power report at the tree stage |
| `make power-report`, `make power-agree` | power at TT on the workload run by group, unit, cell class and SRAM clock pin, for `POWER_DB` (a tree-stage or final database) with the bench of `POWER_DESIGN`; the agreement check against `POWER_EXPECT_MW` within 1% (`make power-agree-bad` shows it failing) |
| `make lp-power-proof` | the power patch proved against release 1.1's RTL at `txeq_taps`'s ports, and its broken variants rejected |
| `make crossings`, `make crossings-integration` | on a final database: the `scan_clk` and `dac_clk` crossings in capture, each held to the fast bound with no hold check (design review W2), and the integration notes' `ctl_clk` window and `scan_en` lead for the build (`make crossings-broken` shows the first failing on constraints without the bounds or without the hold cuts) |
| `make signoff` | stops at once when less than 41 GB of memory is available; rebuilds the 1.0 GHz block, the 1.25 GHz grade and the low-power build to GDS from ECO 3's sources, no more than two at once, then runs `signoff run` for `txeq-std` with `txeq1250` and then `txeq-lp`, on four cores a run (`SIGNOFF_CORES`), and after them the project's own checks on the three final databases in seven lanes, with the peak memory of each phase in `build/signoff-steps/memory.txt` (hours from an empty build folder; `SIGNOFF_ARGS=--record` renews the three builds' rows of `runs/signoff.csv`, one run at a time, `--release` applies the release bars). Release 1.0's build and ECO 1 are made by `make gds` and `make eco1`, outside it |

A stage reruns when the content of its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and macro models |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | vectors, clock controller, four-state, scan shift and reset race tests, mutant proofs |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and view scripts, the ECO 1 stage, the grades' settings (`grade.mk`) and release 1.0's outline for the grade with its generator |
| `eco/` | ECO 1, ECO 2 and ECO 3: the patches of release 1.1's, ECO 2's and ECO 3's RTL, bench, model and four-state check, their make rules, the low-power build's power patch, the abstract pin comparison, the DRC window check of ECO 1's links |
| `signoff/` | sign-off configurations of release 1.0 (`txeq.toml`), 1.1 (`txeq_eco1.toml`), the 1.0 GHz block from ECO 3's sources (`txeq_std.toml`), the 1.25 GHz grade (`txeq1250.toml`) and the low-power build (`txeq_lp.toml`), with the 1.0 GHz modes and the parts that all of them share, the specification's locked limits of each grade and of the low-power build, the generated bump feed points |
| `doc/` | plan, interface, design review, integration notes, test plan |
| `runs/` | run table, run records and layout pictures |

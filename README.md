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

Work since release 1.3 (commit 3f925bd) is ECO 2, which is not released.
It is laid out and signed off in all three builds that `make signoff`
makes: the 1.0 GHz block (run std-1), the 1.25 GHz grade (run g1250-3) and
the low-power build (run lp-6). It mends two faults that were found after release 1.3's layouts were built
(doc/design_review.rst, rows W1 and W2):

- A write, read or `COMMAND` that a master in reset withdraws between the
  slave's ready and the next `ctl_clk` edge was carried out with no
  handshake (release 1.1: 8 of 16 withdrawn tap writes, 4 of 8 withdrawn
  starts). `eco/eco2.patch` on release 1.1's sources makes the slave act
  only where the valids are still high with its readies, and adds the bench
  run `withdrawn`. On ECO 2's RTL all eight bench runs pass (`make
  eco2-bench`), and the four-state check passes on the RTL (`make
  std-xcheck-rtl`); `make eco2-bench-release11` sees `withdrawn` fail on
  release 1.1's RTL with 54 errors. Every build is now made from ECO 2's
  sources.
- In `capture` the paths between `scan_clk` and `dac_clk` were timed as if
  the two clocks shared an edge, and the grade's 9.6 ns capture period
  rested on that. The tester now keeps `scan_clk` low from 5 ns before each
  rise of `occ_trigger` until 25 ns after it (interface specification, Test
  modes), the constraints hold these paths to one fast period without clock
  latency and with no hold check, and every grade times `scan_clk` at the
  tester's 10 ns. `make crossings` fails when one of these endpoints is
  timed without the bound or keeps a hold check (`make crossings-broken`).

`make signoff` now builds the 1.0 GHz block (`txeq-std`, `make std-TARGET`
in `build/std`), the 1.25 GHz grade and the low-power build from ECO 2's
sources, with release 1.0's outline, and signs off all three. The 1.0 GHz
block is built and signed off (run std-1, with release 1.0's flow
unchanged): `signoff run signoff/txeq_std.toml --record` at commit e83fbc8
gave `SIGNOFF PASS txeq-std: 29 passed` and wrote its rows of
`runs/signoff.csv`, a second run without `--record` at commit f3f5cb9
compared them (record 18 of 18, `SIGNOFF PASS txeq-std: 30 passed`), and every own check passes on its final database, the
integration window and `scan_en` lead with the build's own figures (table
below). The grade and the low-power build from ECO 2's sources (runs
g1250-3 and lp-6) went to GDS with `make g1250-gds` and `make lp-gds`, after
a fix to the post-route ECO stage's route step (commit dd23725): OpenROAD
26Q2's incremental global route had given no guides to the nets that the
stage's repairs made, and the detailed route left 3 and 27 of them without
a wire. `signoff run --record` on each final database at commit dd23725
gave `SIGNOFF PASS txeq1250: 29 passed` and `SIGNOFF PASS txeq-lp: 29
passed` and wrote their rows of `runs/signoff.csv` (commits adc124b and
72606cf), second runs without `--record` at those commits compared them
(record 18 of 18, `SIGNOFF PASS txeq1250: 30 passed` and `SIGNOFF PASS
txeq-lp: 30 passed`), and every own check of `make signoff`'s lanes passes on both,
the integration window with each build's own row (commit 1431163) after
failing on the released layouts' rows (second table below). Release 1.0's build (`make gds`) and ECO 1's metal
change (`make eco1`) stay in the tree, outside `make signoff` and CI; they
give the released layouts at commit 3f925bd, whose constraints they need.
`.ci/run` passed 11 of 11 steps on a clean clone of commit 1431163 with an
empty HOME, in 44 minutes beside two sign-off runs: sign-off's bench, coverage (99.27% of lines, 97.48% of
branches) and mutants (29 of 30 and 19 of 20, the survivors of earlier
runs) on ECO 2's RTL, the 1.0 GHz block placed from ECO 2's sources with
its early sign-off and floorplan check, and `withdrawn` failing on release
1.1's RTL. The commits after 1431163 change only this README, `doc/` and
`runs/` (the record rows of `runs/signoff.csv` among them), which CI does
not read.

| Target | Limit | 1.0 GHz block from ECO 2's sources (run std-1) |
|---|---|---|
| Withdrawn transfers | no effect without a handshake | bench `withdrawn` passes on the RTL and, in sign-off, on both netlists (16 of 16 gate-level runs) |
| Setup, func and capture, at SS | slack not negative | +136.8 ps (`frame_strobe` to `u_taps/ready`); +247.0 ps at TT |
| Hold, every mode, at FF | slack not negative | +12.9 ps |
| Output ports, setup at SS; shift setup at SS | slack not negative | +234.7 ps; +634.1 ps |
| Capture crossings, `scan_clk` and `dac_clk` | under the 1.0 ns bound, no hold check | +364.7 ps over 137 endpoints and +496.0 ps over 44 at SS, no hold path (`make std-crossings`) |
| Exceptions | every one with a reason | 27 over 5,640 of 30,373 endpoints; the four capture lines of ECO 2 match 137, 137, 44 and 44 |
| Cells, area | about 50,000 placed | 46,173 synthesized; 51,768 without fill, taps and macros; 7,380.3 um² |
| Die, macros, pins | release 1.0's | die, core, nine macros and 326 pins equal to release 1.0's (`make std-check-floorplan`); abstract's 328 pins equal to release 1.0's |
| Trees | 350 ps, 80 ps; DAC margin at least 20 ps | DAC 259.0 to 298.8 ps, skew 39.8 ps, margin 51.2 ps; feedback 199.3 and 20.4 ps; control 299.3 and 5.1 ps on final wires |
| Power, `workload` at TT; static drop | figure only; 2% | 46.26 mW; 1.20% VDD, 1.18% VSS |
| Routing, DRC, LVS | clean | 0 markers, 291,086 um; DRC 3 of 3 (45 of 225 windows), LVS 7 of 7 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.27% lines, 97.48% branches; 29 of 30, 19 of 20 |
| Own checks | pass | scan shift (16 chains), four-state check, capture entry, clock controllers (shortest phase 474.6 ps), scan input proof, views (0 figures outside): pass; integration window 16.5 ps late and 93.5 ps early at FF and `scan_en` lead 1,459.2 ps at the SE pins, pass with the build's own row and the 1.5 ns lead after failing on release 1.0's row and 1.3 ns |

| Target | Limit | 1.25 GHz grade from ECO 2's sources (run g1250-3) | Low-power build from ECO 2's sources (run lp-6) |
|---|---|---|---|
| Withdrawn transfers | no effect without a handshake | bench `withdrawn` passes on the RTL and on both netlists in sign-off (16 of 16 gate-level runs) | the same |
| Setup, func and capture, at SS | slack not negative (low-power goal at least +50 ps) | +6.3 ps at 800 ps (`obs_data[35]` to `u_capture/u_fb/write_word[43]`); +97.1 ps at TT | +109.6 ps; +246.8 ps at TT |
| Hold, every mode, at FF | slack not negative | +14.3 ps | +15.7 ps |
| Output ports, setup at SS; shift setup at SS | slack not negative | +37.8 ps; +444.1 ps | +216.9 ps; +560.6 ps |
| Capture crossings | under the fast bound, no hold check | +194.8 ps (137 endpoints) and +292.5 ps (44) at the 0.8 ns bound, no hold path | +323.9 ps and +423.9 ps, no hold path |
| Exceptions | every one with a reason | 27 over 5,640 of 30,373 endpoints | 27 over 5,644 of 30,376 endpoints |
| Cells, area | about 50,000 placed | 46,173 synthesized; 50,989 without fill, taps and macros; 7,326.4 um² | 46,078 synthesized; 49,262; 7,159.3 um² |
| Die, macros, pins | release 1.0's | equal to release 1.0's (`make g1250-check-floorplan`); abstract's 328 pins equal | the same (`make lp-check-floorplan`) |
| Trees | 350 ps, 80 ps; DAC margin at least 20 ps | DAC 267.6 to 316.1 ps, skew 48.5 ps, margin 33.9 ps | DAC 264.9 to 306.0 ps, skew 41.1 ps, margin 44.0 ps |
| Port register skew | 40 ps in the grade, 50 ps | `dac_clk` 28.3 ps, `fb_clk` 32.7 ps | 21.7 ps, 31.5 ps |
| Power, `workload` at TT; static drop | figure only (low-power goal at most 43.0 mW); 2% | 53.00 mW; 1.38% VDD, 1.34% VSS | 42.26 mW; 0.98% VDD, 0.81% VSS |
| Routing, DRC, LVS | clean | 0 markers, 290,340 um; DRC 3 of 3, LVS 7 of 7 | 0 markers, 288,865 um; DRC 3 of 3, LVS 7 of 7 |
| Own checks | pass | scan shift, four-state check, capture entry, clock controllers (shortest phase 374.2 ps against 360 ps), scan input proof, views (0 figures outside): pass; integration window 17.8 ps late and 80.6 ps early at FF, `scan_en` lead 1,283.3 ps, pass with the build's own row after failing on release 1.2's | the same checks and the power patch proof pass; window 20.1 and 81.0 ps at FF, lead 1,402.5 ps, pass with the build's own row after failing on run lp-5's; the power report (`make lp-power-report`) read 42.272 mW at the tree stage and was not finished on the final database |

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
| `make signoff` | stops at once when less than 41 GB of memory is available; rebuilds the 1.0 GHz block, the 1.25 GHz grade and the low-power build to GDS from ECO 2's sources, no more than two at once, then runs `signoff run` for `txeq-std` with `txeq1250` and then `txeq-lp`, on four cores a run (`SIGNOFF_CORES`), and after them the project's own checks on the three final databases in seven lanes, with the peak memory of each phase in `build/signoff-steps/memory.txt` (hours from an empty build folder; `SIGNOFF_ARGS=--record` renews the three builds' rows of `runs/signoff.csv`, one run at a time, `--release` applies the release bars). Release 1.0's build and ECO 1 are made by `make gds` and `make eco1`, outside it |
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
- ECO 2 in the 1.0 GHz block: the mend and the capture constraints laid out
  in run std-1, `SIGNOFF PASS txeq-std` with its record rows written and
  compared by a second run (18 of 18), every own check passing with the
  build's own integration row, the exceptions of lines 226 to 229 counted;
- ECO 2 in the 1.25 GHz grade and the low-power build: laid out in runs
  g1250-3 and lp-6, `SIGNOFF PASS txeq1250` and `SIGNOFF PASS txeq-lp`
  with their record rows written and compared by second runs (18 of 18),
  every own check of `make signoff`'s lanes
  passing on both final databases with each build's own integration row,
  the low-power goals met (42.26 mW, +109.6 ps); the post-route ECO
  stage's route step mended for OpenROAD 26Q2's incremental global route,
  with a stop when a net to reroute has no guide;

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

- ECO 2 is not released: no release run of its `make signoff` (all three
  builds and their sign-off with `--release`) has been made; the grade's
  and the low-power build's sign-off runs ran in second working trees of
  the checkout that share the build folder, not in `make signoff`;
  the low-power build's power report (`make lp-power-report`) reads
  42.272 mW at the tree stage of run lp-6 and was not finished on its final
  database, so the split of sign-off's 42.26 mW is not read; the stop of the post-route route step on a net without guides has
  not been seen failing on a bad input (a session on the low-power build's
  repaired database showed the old order leaving 27 of 47 nets without
  guides, which is the case it stops on);
- the grade's setup margin from ECO 2's sources is +6.3 ps at SS, on an
  `obs_data` capture behind the hold buffers for the port's 0 ps minimum at
  FF (run g1250-3), 2.4 ps under release 1.2's +8.7 ps: it meets the
  limit, with little room for a change on the chip's side of that port's
  budget;
- the 1.0 GHz block's `scan_en` net is a chain of sixteen large buffers
  with hold buffers on its trunk, one a BUFx2 driving 17 loads: its SE pins
  need the fall 1,459.2 ps ahead of a `scan_clk` edge, and the integration
  notes now ask 1.5 ns of every build (1.3 ns before); the chain was not
  rebuilt (run std-1);
- the mend leaves a window (design review row W3): the valids fall
  asynchronously and several flops sample them, so a fall within about
  0.2 ns of a `ctl_clk` edge can still carry a transfer out; the integration
  notes ask for `ctl_rst_n` asserted clear of `ctl_clk`'s rising edges, and
  no bench run drops the valids near an edge;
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
| `make eco1-bench`, `make eco1-bench-release-rtl`, `make eco1-xcheck`, `make eco1-model-test` | the patched bench's seven runs, its port word check seen failing on release 1.0's RTL, the patched four-state check, the patched model's self-test |
| `make eco1-link-windows` | which windows of a sign-off DRC run (`ECO1_LINK_DRC`, by default the last `txeq-eco1` run) draw each new link of ECO 1 whole; fails when a link is in none |
| `make eco1`, `make eco1-gds`, `make eco1-views`, `make eco1-image` | ECO 1 on release 1.0's final database (edit, route of the edits alone, refill, port slack before and after), its GDS, its views with the abstract's pins compared with release 1.0's, and the picture of its nets |
| `make std-TARGET` | any target above for the 1.0 GHz block from ECO 2's sources (`txeq-std`), at the 1.0 GHz clocks on release 1.0's outline, in `build/std` |
| `make g1250-TARGET` | any target above for the 1.25 GHz grade (`txeq1250`): it writes the grade's design file (ECO 2's sources at 0.8, 0.8, 1.6 and 10 ns) and runs `make GRADE=1250 TARGET` in `build/g1250` with the grade's clock periods; `make g1250-gds` builds the grade to GDS |
| `make outline`, `make check-outline` | release 1.0's die, core, macro origins and pin shapes written from its final database into `flow/outline_release10.tcl`, which the grade's floorplan takes as fixed; the check fails when the committed file differs |
| `make lp-TARGET` | any target above for the low-power build (`txeq-lp`): ECO 2's sources with `eco/lp_power.patch` on them, at the 1.0 GHz clocks, in `build/lp` with `LOW_POWER` set; `make lp-cts` adds the power report at the tree stage |
| `make power-report`, `make power-agree` | power at TT on the workload run by group, unit, cell class and SRAM clock pin, for `POWER_DB` (a tree-stage or final database) with the bench of `POWER_DESIGN`; the agreement check against `POWER_EXPECT_MW` within 1% (`make power-agree-bad` shows it failing) |
| `make lp-power-proof` | the power patch proved against release 1.1's RTL at `txeq_taps`'s ports, and its broken variants rejected |
| `make crossings`, `make crossings-integration` | on a final database: the `scan_clk` and `dac_clk` crossings in capture, each held to the fast bound with no hold check (design review W2), and the integration notes' `ctl_clk` window and `scan_en` lead for the build (`make crossings-broken` shows the first failing on constraints without the bounds or without the hold cuts) |
| `make signoff` | stops at once when less than 41 GB of memory is available; rebuilds the 1.0 GHz block, the 1.25 GHz grade and the low-power build to GDS from ECO 2's sources, no more than two at once, then runs `signoff run` for `txeq-std` with `txeq1250` and then `txeq-lp`, on four cores a run (`SIGNOFF_CORES`), and after them the project's own checks on the three final databases in seven lanes, with the peak memory of each phase in `build/signoff-steps/memory.txt` (hours from an empty build folder; `SIGNOFF_ARGS=--record` renews the three builds' rows of `runs/signoff.csv`, one run at a time, `--release` applies the release bars). Release 1.0's build and ECO 1 are made by `make gds` and `make eco1`, outside it |

A stage reruns when the content of its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and macro models |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | vectors, clock controller, four-state and scan shift tests, mutant proofs |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and view scripts, the ECO 1 stage, the grades' settings (`grade.mk`) and release 1.0's outline for the grade with its generator |
| `eco/` | ECO 1 and ECO 2: the patches of release 1.1's and ECO 2's RTL, bench, model and four-state check, their make rules, the low-power build's power patch, the abstract pin comparison, the DRC window check of ECO 1's links |
| `signoff/` | sign-off configurations of release 1.0 (`txeq.toml`), 1.1 (`txeq_eco1.toml`), the 1.0 GHz block from ECO 2's sources (`txeq_std.toml`), the 1.25 GHz grade (`txeq1250.toml`) and the low-power build (`txeq_lp.toml`), with the 1.0 GHz modes and the parts that all of them share, the specification's locked limits of each grade and of the low-power build, the generated bump feed points |
| `doc/` | plan, interface, design review, integration notes, test plan |
| `runs/` | run table, run records and layout pictures |

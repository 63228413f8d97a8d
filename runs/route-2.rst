route-2: routing the clock-tree database, the timing ECO and a second route
==========================================================================

Run route-2 is the first route of a database with its clock trees. It is
``make gds final-report`` in ``build/pnr`` on top of run cts-3, at commits
7d11ac3 to 77f228c, with global route and the ECO rounds on six threads and
the detailed router on eight.

First route
-----------

Global route repaired func hold on its own estimate (-16.1 ps at FF before,
150 hold buffers) and left setup at +150.0 ps. The detailed router converged
in five passes and 55 minutes, at 17.9 GB::

    [INFO DRT-0199]   Number of violations = 9007.
    [INFO DRT-0199]   Number of violations = 841.
    [INFO DRT-0199]   Number of violations = 386.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

So the slowdown seen in route-1 on the cts-1 database did not recur at eight
threads. On the extracted wires the tree check reads the DAC tree at 274.1 to
330.4 ps (skew 56.3 ps), feedback 172.2 to 187.4 ps and control 308.7 to
313.6 ps, all within the limits.

The flow's own extraction read func hold at -14.3 ps at SS and -28.2 ps at FF
(666 endpoints), mostly at SRAM data pins, whose gated clock nets carry 25 fF
of wire that global route had underestimated. A sign-off probe of the timing
and layout checks on a copy of the database found three more problems:

* shift hold -38.6 ps at SS and -39.1 ps at FF on 29 endpoints, from
  ``scan_in`` into the correlator's chains and from control registers into
  the correlator. The flow had read +28.4 ps. In shift ``scan_en`` holds the
  test enable of every gate inside the domains at 1, and OpenSTA passes no
  clock edge through such a gate, so the flow left 2,248 endpoints of the
  correlator and capture branches untimed. Sign-off times them;
* 4,695 pins over the slew limit, all on ``scan_en``, a 4,679-pin net with no
  buffer (67 ns of slew). Every mode holds ``scan_en`` by case analysis, and
  the placement repair passes over a constant net;
* 33 ports that meet logic without a buffer, among them every ``scan_out``.

Func and capture hold passed in sign-off on that database, with setup at
+171.9 ps.

ECO
---

The ECO rounds read the first route's extracted wires, one mode a session:
func (403 hold buffers), capture (277), then a ports round with the mode pins
free (129 port buffers and a 105-buffer ``scan_en`` tree), then shift with
``scan_en`` free (15 hold buffers at a 10 ps margin). A first try at 40 ps in
shift, before the cause above was known, asked for 7,990 buffers and was
stopped.

Routing only the touched nets did not work. After ``global_route
-start_incremental`` and ``-end_incremental`` (which first stopped on
GRT-0116 congestion, then ran with ``-allow_congestion``) the detailed router
routed every net again over the old wires::

    Completing 70% with 733101 violations.

and was stopped. The last ECO round therefore removes every signal wire, and
the design goes through global and detailed route once more with the repaired
cells in place.

Second route
------------

Two databases came out of the second route, from two versions of the ECO.

**route-2 A** is the flow of commit 6efc446: the func (403 buffers), capture
(277) and shift rounds, the last one still with ``scan_en`` held, so it found
12 cells to change, then global route (44 more hold buffers) and detailed
route. Its make was stopped during global route, but the detailed router had
already started under it and went on alone. It wrote ``5_5_route.odb``, which
the next make took as current, so fill, GDS and the whole sign-off run below
were built on it. The instance names of its hold buffers (``hold6875`` and up,
where the ports version has ``hold7109`` and up) and its 51,862 instances
against 52,108 show which ECO made it.

**route-2 B** is the flow of commit 77f228c, with the ports round and the
shift round with ``scan_en`` free (15 hold buffers). Its global route read
func hold +1.1 ps at FF and added 44 buffers. The make's detailed router was
stopped by mistake after 47 minutes: both routers wrote to the same log, and
the line that route-2 A's router had written last made this one look hung
after its write. Started again on its own, it converged to 0 markers in
71 minutes of routing (78 minutes for the stage, 17.8 GB at peak, with a
sign-off run beside it). route-2 B has not been through fill, GDS or
sign-off.

After fill, route-2 A reads in the flow's own extraction::

    final, func setup at ss: worst slack 172.7 ps, total negative slack 0.0 ps
    final, func hold at ff: worst slack 7.4 ps, total negative slack 0.0 ps

Whole sign-off run of route-2 A
-------------------------------

``signoff run signoff/txeq.toml`` ran on route-2 A's database and GDS in 30
minutes. 25 checks pass (among them lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions,
rebuilt and goals), antenna, frozen, levels and faults are not applicable,
and five fail::

    FAIL  electrical   9 of 19 items passed
          fail slew/func/SS: 4696 pins over; worst .../SE 90.8 ns (at most 0.32)
          fail port_buffers: 30 ports meet logic with no buffer or pad between
    FAIL  slack        60 of 63 items passed
          fail hold/shift/SS: -0.042258 ns (at least 0), scan_in[9] to
               u_corr/u_dac_re/sum[6]$_DFF_P_/SI; 26 of 9995 endpoints miss
    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.2243 % (at most 2), 15.6 mV at u_taps/u_mem/u_macro
    FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 148 of 'Max. vertical width of M6 : 640nm'
          fail rule/V7.M7.EN.1: 25 of 'Min. enclosure of V7 by M7 ...'
    ERROR record       runs/signoff.csv has no row for txeq

.. list-table:: Slack of route-2 A in sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +172.7 / +271.1 / +321.2
     - +29.2 / +16.0 / +7.4
   * - capture
     - +172.7 / +271.1 / +321.2
     - +31.2 / +16.0 / +7.4
   * - shift
     - +646.4 / +765.6 / +822.3
     - -42.3 / -33.5 / -31.2

The shift and electrical misses are those that route-2 B repairs. The other
two are in the power grid:

* The drop peaks at the tap memory in the north band, at (39.0, 137.9) um,
  27 um north of the nearest VDD bump row and between two bump columns, at
  45.7 mW in all (23.8 mW of SRAM, with the 2.0 mW that each SRAM is given).
* The M5-to-M8 via stacks of the core and macro grids leave M6 pads 1.6 um
  tall, where the deck allows 0.64 um, and V7 without enclosure on two sides.
  The deck ran on 45 of the 225 windows, so the counts are a sample.

Both need a new power grid stage, and with it every stage after the
floorplan, so they are left for the next pass.

Other figures of the run: 47,996 placed cells, 7,025.6 um² of cells, 57.6%
utilization with the macros, 289,370 um of signal wire, 460,464 vias, 45.7 mW
on the workload run, coverage 99.2% of lines and 97.4% of branches, mutants
29 of 30 and 19 of 20.

Project checks on route-2 A
---------------------------

``make check-floorplan`` on the final database first stopped on a line that
read signal wires with a method OpenROAD does not have, a path that only a
routed database reaches. It now walks each wire with a decoder, and passes:
aspect 1.005, SLVT 0.0% of 47,996 cells, no signal wire above M7, 16 whole
chains with every scan flop on one. The tree check on the extracted wires
passes (DAC 274.7 to 334.1 ps, skew 59.4 ps; feedback 171.9 to 187.3 ps;
control 309.9 to 313.8 ps). The scan shift simulation passes on the final
netlist, all 16 chains. The four-state check fails on it::

    xcheck: FAIL at 186000 ps: axi_rdata is 00Xxxxxx with axi_rvalid high
    xcheck: FAIL at 188000 ps: tap word read back 00Xxxxxx
    xcheck: FAIL, 2 of 810 samples

It passes on the RTL and on the synthesized netlist. The cause was not found
in this pass.

Whole sign-off run of route-2 B
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` filled route-2 B's route, streamed its
GDS, wrote its views (14 minutes) and ran the whole sign-off in 17 minutes.
25 checks pass, electrical among them now, and the record row is written::

    PASS  electrical   19 of 21 items passed
          fail pending/slew/*: nothing fails under the pending row
          fail pending/port_buffers: nothing fails under the pending row
    OPEN  slack        60 of 63 items passed
          fail hold/shift/SS: -0.023427 ns (at least 0),
               u_regs/cfg_first[0]$_SDFFE_PP0P_/QN to u_corr/bin[0]$_DFFE_PP_/D;
               27 of 9995 endpoints miss
    OPEN  drc          3 of 5 items passed   (148 M6.W.2, 25 V7.M7.EN.1)
    OPEN  ir           1 of 2 items passed   (VDD 2.2244 %, 15.6 mV at u_taps/u_mem/u_macro)

.. list-table:: Slack of route-2 B in sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +171.0 / +271.3 / +321.4
     - +28.9 / +16.0 / +2.2
   * - capture
     - +171.0 / +271.3 / +321.4
     - +30.8 / +16.2 / +2.2
   * - shift
     - +604.7 / +741.4 / +809.0
     - -23.4 / -28.8 / -35.2

The shift misses moved from ``scan_in`` into the correlator's scan inputs
(route-2 A) to control registers into the correlator's data inputs. The shift
ECO round had read them at -11.3 ps on the first route's wires and repaired
them with a 10 ps margin, and the second route moved the trees' wires, which
the flow's own report on the final extraction shows too (shift hold -29.1 ps
at SS). A hold ECO on the routed database, with only the touched nets routed
again, is the fix (``flow/eco_route.tcl``).

Other figures: 48,242 placed cells, 7,073.9 um² of cells, 290,716 um of
signal wire, 45.7 mW on the workload run. The project's own checks did not
run on route-2 B: the scan shift step of ``make signoff`` found the flow's
inputs changed by the new grid's commits, which landed while it ran, and
started to rebuild the level in the shared build folder, so it was stopped.
The four-state check was run apart on route-2 B's final netlist: it failed as
on route-2 A (2 of 810 samples), which traced to gate-level pessimism on the
unreset tap address, and passes with those six flops given a power-up value in
the check's own simulation (commit 4ebc715).

Why the ECO missed shift hold
-----------------------------

A hold ECO on route-2 B's routed database was tried, with only the touched
nets routed again. Its first timing read shift hold +31.3 ps at SS where
sign-off reads -23.4 ps. The ECO sessions ran ``extract_parasitics`` and then
timed, but OpenRCX keeps its result in the database and STA never reads it
from there, so every ECO round of route-2 had timed the design without wires.
With the SPEF written and read back for both corners, the same session reads
what sign-off reads::

    eco_route: shift before: ss setup 604.7, ss hold -23.4, ff setup 809.0, ff hold -35.2 ps
    [INFO RSZ-0032] Inserted 152 hold buffers.
    eco_route: shift rerouting 303 nets

The detailed router then worked on the whole die rather than the 303 nets,
reached 472,828 markers at 30% of its first pass with 20 GB in use beside the
next run's router, and was stopped. The ECO rounds before the second route now
time the extracted wires (``flow/extract.tcl``, commit 3822fd4) and repair
hold with 20 ps of margin against the second route. The routed-database ECO
was not kept.

Not run or not checked
----------------------

* The stage recipe runs OpenROAD under a pipe to ``tee``; stopping make
  does not stop it, which is how route-2 A's router outlived its make.
* ``make signoff`` ran in one piece on route-2 B up to its own checks, which
  were stopped (see above).
* The views of route-2 A were started and stopped, so the hand-off views are
  not written for it.
* The first whole run was not started with ``--record``; route-2 B's was.

g1250-5: the 1.25 GHz grade with the clock network held at global route
=========================================================================

Run g1250-5 is the 1.25 GHz grade from ECO 3's sources built again with
one flow change (commit 72fa8df): the timing repair of each global route
holds every clock net and every cell that drives one, so it can no longer
remove, swap or add buffers in the clock trees. Synthesis, placement and
the trees ran in an empty build folder with ``make g1250-gds`` at commit
eba055a, run g1250-4's inputs, and gave run g1250-4's recorded figures
(tree stage -2.7 ps setup and +9.4 ps hold, -32.7 ps before the first
global route's repair); the global routes and every stage after them ran
at commit 72fa8df.

Cause of run g1250-4's clock slew
---------------------------------

Run g1250-4 failed sign-off on 102.42 ps of clock slew at TT at seven
register clock pins of the correlator (limit 60 ps). The rebuild of
g1250-4's stages, read database by database, shows where the seven
registers (``u_corr/u_dac_re/sum[5]`` to ``sum[7]`` and ``result[0]`` to
``result[3]``) lost their leaf:

.. list-table::
   :header-rows: 1

   * - Database
     - Their clock driver
   * - ``4_cts.odb`` (tree stage)
     - ``clkbuf_leaf_35_u_corr/gated_clk``, 11 um from ``sum[5]``
   * - ``5_1_grt.odb`` (first global route)
     - ``clkbuf_2_1_0_u_corr/gated_clk``, a buffer two levels up the tree,
       75 um from ``sum[5]``; the leaf buffer is gone
   * - ``5_route.odb``, ``5_5_route.odb``
     - the same; ``sum[5]`` reads 18 ps of clock slew at TT on the first
       route's wires and 72 ps on the second route's (a script outside the
       project: OpenRCX extraction and OpenSTA at TT)

The global route's setup repair (``repair_timing -setup``) had removed the
leaf buffer as it removes a data buffer (``RSZ-0059 Removed 5 buffers``).
The second global route's repair removed the DAC tree's root buffer
``clkbuf_0_dac_clk_int`` and swapped two buffers of the correlator's tree to
SLVT. The ECO rounds between the two routes changed no tree cell.
Holding only the tree's cells was not enough: the repair then put a BUFx2
(``rebuffer5966``) on the same leaf net to drive four of the seven
registers. With the nets held as well, the first global route keeps every
tree buffer's name, master, place and fanout as the tree stage built them,
and so does every later stage to the final database (compared by a
script outside the project, not by a project check).

The change leaves the other builds as they were. With the old and the new
script on the same input databases, the global routes of the 1.0 GHz block
(first and second) and of the low-power build (first and second) gave
databases equal byte for byte: none of them had a setup path to repair at
global route, and the hold repair gives the same result with the tree held.
The 1.0 GHz block rebuilt to GDS with the new script read the same post-route
figures as run std-2 (func +135.9 ps setup at SS, +11.7 ps hold at FF
before the post-route stage, which found nothing to repair) and has
51,604 cells, as run std-2.

Build
-----

.. code-block:: text

   floorplan: utilization 56.0% of the core, 56.6% with the taps
   cts: control tree padded by 3 buffers, +0.9 ps from the DAC tree's mean
   func setup at ss: worst slack -2.7 ps, total negative slack -2.7 ps
   func hold at ff: worst slack 9.4 ps, total negative slack 0.0 ps
   global_route: 901 clock nets and cells held for the repair
   global route before repair, func setup at ss: worst slack -32.7 ps, total negative slack -52.6 ps
   global route after repair, func setup at ss: worst slack 2.1 ps, total negative slack 0.0 ps
   global route after repair, func hold at ff: worst slack 10.0 ps, total negative slack 0.0 ps

The global route had no overflow. The first detailed route took 1,378 s
with 0 router violations. The ECO rounds on its extracted wires:

.. code-block:: text

   eco: func before: ss setup -17.9, ss hold 28.0, ff setup 147.9, ff hold 4.1 ps
   eco: func changed 2627 cells
   eco: capture before: ss setup 3.7, ss hold 2.9, ff setup 148.3, ff hold -11.1 ps
   eco: capture changed 196 cells
   eco: ports added 234 cells, scan_en port drives 1 pins
   eco: shift before: ss setup 495.9, ss hold 3.0, ff setup 601.8, ff hold -10.0 ps
   eco: shift changed 26 cells

The second global route (-8.2 ps before its repair, +1.0 ps after, one
cell swapped, the tree held) and the second detailed route (1,273 s, 0
router violations), then the post-route ECO stage:

.. code-block:: text

   eco_route: func before: ss setup -5.9, ss hold 44.0, ff setup 134.2, ff hold 15.1 ps
   eco_route: func: 0 cells inserted, 5 resized, 10 nets without a wire (0 stripped here)
   eco_route: capture: nothing violates, database unchanged
   eco_route: shift: nothing violates, database unchanged
   eco_route: route: 10 nets to reroute
   eco_route: route: detailed route took 11.6 min, 0 router violations, 0 nets left without a wire
   eco_route: func after: ss setup 4.5, ss hold 43.9, ff setup 132.9, ff hold 14.3 ps

The final database holds 51,089 cells besides fill, taps and the nine
macros (g1250-4: 51,123).

.. image:: g1250-5-final.png

The layout (``runs/g1250-5-final.png``, cells by module after fill, drawn
by ``scripts/layout_image.tcl`` from the final database) keeps release
1.0's die, core, macros and pins.

Sign-off
--------

``signoff run signoff/txeq1250.toml -j 4 --record`` on the final
database, at commit 72fa8df, took 1,268 s:

.. code-block:: text

   PASS  clocks       27 of 27 items passed, 1114 s
           slew/func/TT: 46.281 ps (at most 60), u_fir/phase[3].u_slice/level[4].held[351]$_DFF_P_/CLK; 0 of 4809 pins over
   PASS  ir           2 of 2 items passed, 1217 s
           drop/VDD: 1.3806 % (at most 2); drop/VSS: 1.3431 % (at most 2)
   figures: bench_samples_per_cycle=4 bench_latency_cycles=6 bench_cycles=10394
            synth_cells=46169 die_area_um2=21163 core_area_um2=19925
            cell_area_um2=7327.8 wire_length_um=2.9236e+05 power_mw=53.011
            period_ns=0.8 setup_slack_ns=0.004534 hold_slack_ns=0.014317
            timed_endpoints=30487 exceptions=27 excepted_endpoints=5664
            max_delays_ns=0.8
   SIGNOFF PASS txeq1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the grade's 16 rows of ``runs/signoff.csv`` (commit bd04137),
which until then held run g1250-3's (5,640 excepted endpoints of 30,373,
on which the record check of a ``make signoff`` at commit eba055a failed).
Coverage read 99.28% of lines and 98.78% of branches, mutants 29 of 30
and 19 of 20.

A second run without ``--record``, ``signoff run signoff/txeq1250.toml -j
4`` at commit bd04137 on the same database, compared every figure with the
rows just written: ``PASS record 18 of 18 items passed``, ``SIGNOFF PASS
txeq1250: 30 passed; not applicable: frozen, antenna, levels, faults``.

Own checks
----------

Each ran on the final database, its netlist or its SPEF, as ``make
signoff``'s lanes run them for the grade, at commit 72fa8df:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tree check on the SPEF (``make g1250-check-clocks``)
     - DAC 264.9 to 307.9 ps, skew 43.1 ps, margin 42.1 ps; feedback 191.6 to 211.8 and 20.1 ps; control 296.5 to 301.4 and 4.9 ps: pass
   * - floorplan against release 1.0's outline (``make g1250-check-floorplan``)
     - every item passed
   * - views (``make g1250-views``)
     - GDS, LEF, netlist, SPEF, SDC and six Liberty models, read back, context checks 0 figures outside: pass
   * - abstract pins (``eco/lef_pins.py`` against the 1.0 GHz block's views)
     - 328 pins, the same in both abstracts
   * - crossings (``make g1250-crossings``)
     - ``scan_clk`` to ``dac_clk`` +112.2 ps at SS over 137 endpoints (from ``u_regs/taken``), back +283.3 ps over 44, no hold path: pass
   * - integration window and ``scan_en`` lead (``make g1250-crossings-integration``)
     - failed first against run g1250-4's row: the early side is 90.7 ps at FF and 209.8 ps at SS, against 96.5 and 218.3 in the row. Pass with the build's row (20.3 and 90.7 ps at FF, 20.7 and 209.8 ps at SS, commit bd04137); lead 1,218.1 ps at the SE pins
   * - four-state check (``make g1250-xcheck``)
     - 810 samples of the control outputs known after reset, on the RTL and on the final netlist
   * - scan shift (``make g1250-scan-shift``)
     - 16 chains, every stream as the chain list states
   * - capture-entry timing (``make g1250-capture-entry-timing``)
     - setup 482.7 ps at SS, hold 14.3 ps at FF, 0 negative
   * - clock controllers on the netlist with SDF (``make g1250-occ-final``)
     - SS and FF, two seeds each: pass, shortest phase 375.2 ps against 360 ps
   * - scan input proof (``make g1250-scan-in-proof``)
     - func and capture: 16 loads left, all redundant

The grade's margins stay thin: +4.5 ps of setup at SS (release 1.2's
release run: +8.7 ps), and the ``ctl_clk`` window's late side is 20.3 ps
at FF and 20.7 ps at SS, the latter held by setup from ``u_regs/taken``
into ``u_taps/mem_addr[4]``.

lp-7: the low-power build from ECO 3's sources
===============================================

Run lp-7 is the first layout of the low-power build from ECO 3's sources
(``make lp-gds``): ECO 3's sources with ``eco/lp_power.patch`` on them, at
the 1.0 GHz clocks, on release 1.0's outline, macro positions and pins, and
with run lp-6's flow levers. It ran in an empty build folder, synthesis at
commit eba055a and every stage from the placement on at commit 72fa8df,
whose global route holds the clock network during its repair (run
g1250-5). With the script of eba055a on the same input databases, both
global routes gave databases equal byte for byte to these (neither had a
setup path to repair), so the layout is the one that ``make signoff``
builds at eba055a.

.. code-block:: text

   floorplan: 326 pins placed from the outline
   floorplan: utilization 56.1% of the core, 56.6% with the taps
   cts: 0 far leaves buffered
   cts: control tree padded by 3 buffers, -2.2 ps from the DAC tree's mean
   func setup at ss: worst slack 103.5 ps, total negative slack 0.0 ps
   func hold at ff: worst slack 10.0 ps, total negative slack 0.0 ps
   global_route: 1239 clock nets and cells held for the repair
   global route after repair, func setup at ss: worst slack 57.0 ps, total negative slack 0.0 ps
   global route after repair, func hold at ff: worst slack 10.1 ps, total negative slack 0.0 ps

The global route had no overflow. The first detailed route took 1,112 s
and the second 876 s, each with 0 router violations. The ECO rounds on the
first route's wires:

.. code-block:: text

   eco: func before: ss setup 61.9, ss hold 25.8, ff setup 331.9, ff hold 4.8 ps
   eco: func changed 1223 cells
   eco: capture before: ss setup 91.3, ss hold 37.0, ff setup 332.3, ff hold 4.4 ps
   eco: capture changed 152 cells
   eco: ports added 325 cells, scan_en port drives 1 pins
   eco: shift before: ss setup 449.9, ss hold -18.5, ff setup 751.2, ff hold -21.9 ps
   eco: shift changed 35 cells

The second global route found nothing to repair (+80.7 ps at SS, +10.2 ps
at FF). The post-route ECO stage repaired hold at FF (3 cells inserted),
removed six wires cut on their own pins, and routed 11 nets again in one
attempt (11.8 minutes, 0 router violations):

.. code-block:: text

   func before: ss setup 118.1, ss hold 45.0, ff setup 330.8, ff hold 9.8 ps
   func after: ss setup 118.0, ss hold 44.4, ff setup 331.0, ff hold 13.1 ps

The final database holds 49,371 cells besides fill, taps and the nine
macros (lp-6: 49,262).

.. image:: lp-7-final.png

The layout (``runs/lp-7-final.png``, cells by module after fill, drawn by
``scripts/layout_image.tcl`` from the final database) keeps release 1.0's
die, core, macros and pins.

Sign-off
--------

``signoff run signoff/txeq_lp.toml -j 4`` on the final database, at
commit bd04137, with the record rows of run lp-6 (ECO 2's sources):

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 5668, recorded as 5644 (within 0.02)
   figures: bench_samples_per_cycle=4 bench_latency_cycles=6 bench_cycles=10394
            synth_cells=46155 die_area_um2=21163 core_area_um2=19925
            cell_area_um2=7176.9 wire_length_um=2.8674e+05 power_mw=42.216
            period_ns=1 setup_slack_ns=0.11805 hold_slack_ns=0.01308
            timed_endpoints=30490 exceptions=27 excepted_endpoints=5668
            max_delays_ns=1
   SIGNOFF FAIL txeq-lp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every other check passed: the goals (42.216 mW against at most 43.0 mW,
+118.05 ps against at least +50 ps), hold +13.1 ps at FF, clock slew at
TT 33.32 ps at most (limit 60), the drop (1.10% VDD, 0.80% VSS), DRC, LVS,
routing, coverage (99.28% of lines, 98.78% of branches) and mutants (29 of
30, 19 of 20). The record's excepted endpoints grew with ECO 3's slave, as
in the other two builds (5,640 to 5,664 in the grade).

``signoff run signoff/txeq_lp.toml -j 4 --record`` on the same database at
commit bd04137 gave the same figures and ``SIGNOFF PASS txeq-lp: 29 passed;
not applicable: frozen, antenna, levels, faults, record``, and wrote the
build's 16 rows of ``runs/signoff.csv``. A second run without
``--record`` at commit e7e6fe5 compared every figure with them: record 18
of 18, ``SIGNOFF PASS txeq-lp: 30 passed``.

Own checks
----------

Each ran on the final database, its netlist or its SPEF, as ``make
signoff``'s lanes run them for the build, at commit bd04137:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tree check on the SPEF (``make lp-check-clocks``)
     - DAC 263.6 to 317.8 ps, skew 54.2 ps, margin 32.2 ps; feedback 183.9 to 202.1 and 18.2 ps; control 294.7 to 299.9 and 5.2 ps: pass
   * - floorplan against release 1.0's outline (``make lp-check-floorplan``)
     - every item passed
   * - views (``make lp-views``)
     - GDS, LEF, netlist, SPEF, SDC and six Liberty models, read back, context checks 0 figures outside: pass
   * - abstract pins (``eco/lef_pins.py`` against the 1.0 GHz block's views)
     - 328 pins, the same in both abstracts
   * - crossings (``make lp-crossings``)
     - ``scan_clk`` to ``dac_clk`` +240.4 ps at SS over 137 endpoints (from ``u_regs/taken``), back +289.2 ps over 44: pass
   * - integration window and ``scan_en`` lead (``make lp-crossings-integration``)
     - failed first against run lp-6's row: the late side is 16.4 ps at FF and 55.1 ps at SS, against 20.1 and 62.9 in the row. Pass with the build's row (16.4 and 92.4 ps at FF, 55.1 and 209.9 ps at SS); lead 1,197.1 ps at the SE pins
   * - four-state check (``make lp-xcheck``)
     - 810 samples of the control outputs known after reset, on the RTL and on the final netlist
   * - scan shift (``make lp-scan-shift``)
     - 16 chains, every stream as the chain list states
   * - capture-entry timing (``make lp-capture-entry-timing``)
     - setup 513.6 ps at SS, hold 13.1 ps at FF, 0 negative
   * - clock controllers on the netlist with SDF (``make lp-occ-final``)
     - SS and FF, two seeds each: pass, shortest phase 474.3 ps
   * - scan input proof (``make lp-scan-in-proof``)
     - func and capture: 16 loads left, all redundant
   * - power proof (``make lp-power-proof``)
     - ``txeq_taps`` proven against release 1.1's, two broken variants rejected: pass
   * - power report at the tree stage (``make lp-power-report``, ``4_cts``)
     - 42.240 mW on placement wires
   * - power report on the final database (``make lp-power-report``, ``6_final``)
     - 42.206 mW on the final wires (clock network 4.025 mW, sequential 7.096 mW, combinational 9.971 mW, SRAM views 3.115 mW, 18.000 mW for the nine SRAMs), against sign-off's 42.216 mW

The late side of the window at FF is held by the hold of
``u_mem_access/events[3]`` to ``u_regs/events_q[3]`` (16.4 ps).

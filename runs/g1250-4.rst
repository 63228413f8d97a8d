g1250-4: the 1.25 GHz grade from ECO 3's sources
================================================

Run g1250-4 is the first build of the 1.25 GHz grade from ECO 3's sources
(``make g1250-gds`` at commit f338599): ECO 2's sources with the slave's
single handshake decision, at the grade's clocks, on release 1.0's outline,
macro positions and pins, with the grade's flow of run g1250-3 unchanged.
It was built beside run std-2.

.. code-block:: text

   floorplan: utilization 56.0% of the core, 56.6% with the taps
   cts: control tree padded by 3 buffers, +0.9 ps from the DAC tree's mean
   func setup at ss: worst slack -2.7 ps, total negative slack -2.7 ps
   func hold at ff: worst slack 9.4 ps, total negative slack 0.0 ps
   global route before repair, func setup at ss: worst slack -32.7 ps, total negative slack -52.6 ps
   global route after repair, func setup at ss: worst slack 2.1 ps, total negative slack 0.0 ps
   global route after repair, func hold at ff: worst slack 10.0 ps, total negative slack 0.0 ps

The global route had no overflow. The first detailed route took 4,162 s
and ended with 0 router violations; the ECO rounds on its extracted wires,
and the second route (3,385 s, 0 router violations):

.. code-block:: text

   eco: func before: ss setup -18.0, ss hold 23.2, ff setup 148.0, ff hold 1.6 ps
   eco: func changed 2630 cells
   eco: capture before: ss setup 7.1, ss hold 2.0, ff setup 148.4, ff hold -12.2 ps
   eco: capture changed 206 cells
   eco: ports added 233 cells, scan_en port drives 1 pins
   eco: shift before: ss setup 488.8, ss hold 1.9, ff setup 600.1, ff hold -18.1 ps
   eco: shift changed 40 cells

Post-route ECO stage
--------------------

On the second route's wires func setup read -13.2 ps at SS. The stage
repaired it on the old wires (19 cells resized) and capture hold at FF
(4 cells inserted), which left 31 nets to route again. The route step,
with the order of commit dd23725, gave all 31 their guides and routed them
in one attempt:

.. code-block:: text

   eco_route: capture before: ss setup 6.0, ss hold -19.2, ff setup 135.2, ff hold -22.9 ps
   eco_route: capture: 4 cells inserted, 0 resized, 31 nets without a wire (0 stripped here)
   eco_route: func before: ss setup -13.2, ss hold 41.5, ff setup 135.2, ff hold 14.2 ps
   eco_route: func: 0 cells inserted, 19 resized, 27 nets without a wire (0 stripped here)
   eco_route: route: 31 nets to reroute
   eco_route: route: detailed route took 34.0 min, 0 router violations, 0 nets left without a wire
   eco_route: func after: ss setup 4.6, ss hold 41.6, ff setup 134.7, ff hold 14.2 ps
   final, func setup at ss: worst slack 4.6 ps, total negative slack 0.0 ps
   final, func hold at ff: worst slack 14.2 ps, total negative slack 0.0 ps

The final database holds 51,123 cells besides fill, taps and the nine
macros (g1250-3: 50,989).

.. image:: g1250-4-final.png

The layout (``runs/g1250-4-final.png``, cells by module after fill, drawn
by ``scripts/layout_image.tcl`` from the final database) keeps release
1.0's die, core, macros and pins.

Sign-off
--------

``signoff run signoff/txeq1250.toml -j 4 --record`` on the final
database, at commit bdebe3e, took about 2,900 s and **failed** on the
clock slew at TT:

.. code-block:: text

   FAIL  clocks       24 of 27 items passed, 2836 s
           fail slew/func/TT: 102.42 ps (at most 60), u_corr/u_dac_re/sum[5]$_DFF_P_/CLK; 7 of 4809 pins over
           fail slew/shift/TT: 102.42 ps (at most 60), u_corr/u_dac_re/sum[5]$_DFF_P_/CLK; 7 of 4773 pins over
           fail slew/capture/TT: 102.42 ps (at most 60), u_corr/u_dac_re/sum[5]$_DFF_P_/CLK; 7 of 4811 pins over
   figures: bench_samples_per_cycle=4 bench_latency_cycles=6 bench_cycles=10394
            synth_cells=46169 die_area_um2=21163 core_area_um2=19925
            cell_area_um2=7330 wire_length_um=2.9251e+05 power_mw=53.028
            period_ns=0.8 setup_slack_ns=0.004629 hold_slack_ns=0.01421
            timed_endpoints=30487 exceptions=27 excepted_endpoints=5664
            max_delays_ns=0.8
   SIGNOFF FAIL txeq1250 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed: slack (+4.6 ps setup at SS, +14.2 ps hold at
FF), DRC, LVS, routing, the drop (1.38% VDD, 1.34% VSS), power (53.03 mW),
coverage (99.28% of lines, 98.78% of branches) and mutants (29 of 30, 19 of
20). The seven pins are clock pins of the correlator's registers in
``u_corr/u_dac_re``. The global route's setup repair had removed their
leaf buffer, which left them on a buffer of the tree 75 um away; run
g1250-5 reads the cause and builds the grade with the clock network held
during that repair. The run's rows of ``runs/signoff.csv`` were
not committed, so the file still holds run g1250-3's for the grade, and the
grade from ECO 3's sources is not signed off.

Own checks
----------

Each ran on the final database, its netlist or its SPEF, as ``make
signoff``'s lanes run them for the grade, at commit bdebe3e:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tree check on the SPEF (``make g1250-check-clocks``)
     - DAC 255.1 to 299.3 ps, skew 44.2 ps, margin 50.7 ps; feedback 190.5 to 210.9 and 20.4 ps; control 297.7 to 301.6 and 3.9 ps: pass
   * - floorplan against release 1.0's outline (``make g1250-check-floorplan``)
     - every item passed
   * - views (``make g1250-views``)
     - GDS, LEF, netlist, SPEF, SDC and six Liberty models, read back: pass
   * - abstract pins (``eco/lef_pins.py`` against run std-2's views)
     - 328 pins, the same in both abstracts
   * - crossings (``make g1250-crossings``)
     - ``scan_clk`` to ``dac_clk`` +114.8 ps at SS over 137 endpoints (from ``u_regs/taken``), back +281.9 ps over 44, no hold path: pass
   * - integration window and ``scan_en`` lead (``make g1250-crossings-integration``)
     - failed first against run g1250-3's row: the late side is held by setup at SS, ``u_regs/taken`` to ``u_taps/mem_addr[4]`` +16.0 ps, against 17.8 ps at FF and 53.6 ps at SS in the row; lead 1,220.5 ps at the SE pins. Pass with the build's row (16.0 and 96.5 ps at FF, 16.0 and 218.3 ps at SS).
   * - four-state check (``make g1250-xcheck``)
     - 810 samples of the control outputs known after reset, on the RTL of commit bdebe3e and on the final netlist
   * - scan shift (``make g1250-scan-shift``)
     - 16 chains, every stream as the chain list states
   * - capture-entry timing (``make g1250-capture-entry-timing``)
     - setup 481.9 ps at SS, hold 14.8 ps at FF, 0 negative
   * - clock controllers on the netlist with SDF (``make g1250-occ-final``)
     - SS and FF, two seeds each: pass, shortest phase 376.5 ps against 360 ps
   * - scan input proof (``make g1250-scan-in-proof``)
     - func and capture: 16 loads left, all redundant

ECO 3 moves the grade's tightest crossing. The slave's decision flop
``taken`` selects what the registers and the request toggle show, so its
path into the DAC domain through the register multiplexers and the tap
memory's address is now the worst from ``ctl_clk`` to ``dac_clk``: +16.0 ps
of setup at SS at 800 ps in ``func`` when the two clocks arrive as built,
and +114.8 ps against the 0.8 ns bound in ``capture`` (g1250-3: +194.8 ps,
from another start). The integration window's late side is therefore held
by this setup path rather than by hold. The worst setup path of the whole
build is still elsewhere (+4.6 ps in the flow's final report).

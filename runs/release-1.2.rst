release-1.2
===========

Release 1.2 adds the 1.25 GHz grade, ``txeq1250``: release 1.1's function
from release 1.1's patched sources at the grade's clocks, on release 1.0's
outline and pins (runs g1250-1 and g1250-2). ``make signoff
SIGNOFF_ARGS=--release`` builds release 1.0 to GDS with ECO 1 on it and the
grade beside them, from an empty build folder, and signs off all three. It
was run twice, each time in a fresh clone with ``build/`` linked
to a new, empty folder.

First release run, commit 13ba44b
---------------------------------

Started at 14:09 UTC. Both builds passed: release 1.0 with ECO 1 in
5,329 s and the grade in 6,187 s. The grade's post-route ECO stage gave the
figures of run g1250-2: it read func setup -6.2 ps at SS
before the repair and +6.4 ps after it on the old wires, with 11 cells
resized, its first route attempt stopped with DRT-1231 on
``u_fir/phase[1].u_slice/level[4].held[137]/SE`` (707 s), and the second,
with ``net8958``'s wire removed, converged with 0 markers (715 s), as in run
g1250-2. The GDS holds 835,346 instances.

The three sign-off runs then went side by side with the six lanes of the
project's checks, each at the command's default core count. Twenty-six
OpenROAD sessions held 30 to 41 GB of the machine's 47 GB, and the kernel's
out-of-memory killer ended the three sign-off processes, the largest single
processes at 3.8 to 4.6 GB each, at 15:55, 16:06 and 16:16 UTC. Each
sign-off step therefore failed with no verdict line; each had passed its
first checks (``size``, ``structure`` and ``design``, and for ``txeq`` and
``txeq1250`` also ``equiv``) before it was killed. Every one of the project's own checks
passed on all three final databases:

.. code-block:: text

   $ make signoff SIGNOFF_ARGS=--release        # commit 13ba44b, 14:09 to 16:32 UTC
   pass build (5329 s)
   pass capture_entry (224 s)
   pass clock_controllers (176 s)
   pass clock_trees (213 s)
   pass eco1_capture_entry (222 s)
   pass eco1_clock_controllers (187 s)
   pass eco1_clock_trees (84 s)
   pass eco1_floorplan_targets (52 s)
   pass eco1_four_state (19 s)
   pass eco1_scan_in_proof (345 s)
   pass eco1_scan_shift (1621 s)
   pass eco1_views (384 s)
   pass floorplan_targets (1306 s)
   pass four_state (21 s)
   pass g1250_abstract_pins (0 s)
   pass g1250_build (6187 s)
   pass g1250_capture_entry (229 s)
   pass g1250_clock_controllers (199 s)
   pass g1250_clock_trees (85 s)
   pass g1250_floorplan_targets (47 s)
   pass g1250_four_state (20 s)
   pass g1250_scan_in_proof (326 s)
   pass g1250_scan_shift (1613 s)
   pass g1250_views (389 s)
   pass outline (5 s)
   pass scan_in_proof (371 s)
   pass scan_shift (1604 s)
   FAIL sign_off (1461 s)
   FAIL sign_off_eco1 (189 s)
   FAIL sign_off_g1250 (847 s)
   pass views (1702 s)
   28 passed, 3 failed

This run is not a release. ``scripts/signoff.sh`` now runs the three
sign-off runs first, side by side on four cores each (``SIGNOFF_CORES``),
and the lanes after them (commit 974d853).

On this run's grade database, a timing session in capture mode at SS and FF
on the final wires read the crossings between ``scan_clk`` and ``dac_clk``
that design review row G1 is about, each now given a whole DAC period:

.. code-block:: text

   setup at SS, scan_clk to dac_clk   +89.6 ps  u_regs/req_resync -> u_mem_access/bus_wdata[8]  (dac_clk edge at 800 ps)
   setup at SS, dac_clk to scan_clk  +259.7 ps  u_mem_access/ack_toggle -> u_regs/axi_rdata[10]
   hold at FF, scan_clk to dac_clk    +93.7 ps  u_regs/cfg_first[9] -> u_corr/bin[9]
   hold at FF, dac_clk to scan_clk    +23.4 ps  u_mem_access/ack_resync -> u_regs/req_resync

The session is ``flow/report_timing.tcl``'s set-up (``flow/common.tcl``,
``read_constraints constraints/capture.sdc``, the final SPEF at both corners)
at the grade's clock periods, followed by::

   report_checks -path_delay max -scenes ss -from [get_clocks $from] -to [get_clocks $to]
   report_checks -path_delay min -scenes ff -from [get_clocks $from] -to [get_clocks $to]

for both directions. It is not a make target.

Second release run, commit 974d853
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` was started at 16:20 UTC in a fresh
clone of commit 974d853, with ``build/`` linked to a new, empty folder, and
ended at 18:44 UTC with every step passing. For its first 16 minutes the
machine also carried the end of the first run's lanes and a CI run. The
grade's build gave the figures of the first run and of run g1250-2, its
post-route route again in two attempts (596 s, stopped by DRT-1231 on the
same pin, then 0 markers). Release 1.0's build did not give route-7's
layout: from the same synthesized netlist and the same placement, tree and
global route (the DEFs up to ``5_1_grt`` compare equal), its first detailed
route laid different wires, and it signed off at setup +132.0 ps with
51,745 cells and 289,737.7 um of wire, against route-7's +130.5 ps, 51,753
cells and 289,770 um. This record said until release 1.3 that both builds
gave route-7's figures; the difference was found in release 1.3's first
release run, which gave route-7's layout again (runs/release-1.3). The three sign-off runs went
side by side on four cores each and took 20.5 minutes, with at most 30.1 GB
of memory in use (read every 5 s); the lanes followed in 13 minutes.

.. code-block:: text

   $ make signoff SIGNOFF_ARGS=--release        # commit 974d853, 16:20 to 18:44 UTC
   pass build (5723 s)
   pass capture_entry (155 s)
   pass clock_controllers (113 s)
   pass clock_trees (72 s)
   pass eco1_capture_entry (154 s)
   pass eco1_clock_controllers (115 s)
   pass eco1_clock_trees (81 s)
   pass eco1_floorplan_targets (43 s)
   pass eco1_four_state (21 s)
   pass eco1_scan_in_proof (329 s)
   pass eco1_scan_shift (231 s)
   pass eco1_views (270 s)
   pass floorplan_targets (51 s)
   pass four_state (16 s)
   pass g1250_abstract_pins (0 s)
   pass g1250_build (6567 s)
   pass g1250_capture_entry (161 s)
   pass g1250_clock_controllers (128 s)
   pass g1250_clock_trees (75 s)
   pass g1250_floorplan_targets (44 s)
   pass g1250_four_state (20 s)
   pass g1250_scan_in_proof (333 s)
   pass g1250_scan_shift (226 s)
   pass g1250_views (272 s)
   pass outline (4 s)
   pass scan_in_proof (324 s)
   pass scan_shift (233 s)
   pass sign_off (1225 s)
   pass sign_off_eco1 (1225 s)
   pass sign_off_g1250 (1231 s)
   pass views (275 s)
   31 passed, 0 failed
   SIGNOFF PASS txeq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS txeq-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, which has no specification folder
beside it; ``signoff lock`` in the working checkout gives ``LOCK PASS`` (0 of
70 locked files missing or changed). All three configurations pass
``record`` (18 of 18 figures within 2% of ``runs/signoff.csv``); the grade's
rows are run g1250-2's, which this run gives again to the last digit
(setup +8.723 ps, hold +12.93 ps, 52.966 mW). Release 1.0's and 1.1's rows
were not renewed. For ``txeq-eco1``, ``frozen`` passes 12 of 12 items and
``goals`` 7 of 7.

Release 1.2 is this run, commit 974d853. The commits after it change only
the README, ``doc/`` and ``runs/``, so no built file depends on them.

Targets against results
-----------------------

Every figure below is from this run unless the row names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.25 GHz grade
   * - Clocks
     - DAC and feedback 800 ps, control 1600 ps, scan 10 ns
     - as the limit; ``scan_clk`` timed at 9.6 ns in capture (row G1)
   * - Function
     - release 1.1's, offset binary at the pins
     - bench 13 of 13 items at the grade's clocks, gate-level 14 of 14
   * - Setup, every mode, at SS
     - not negative
     - +8.7 ps (``obs_data[40]`` to ``u_capture/u_fb/write_word[52]``)
   * - Hold, every mode, at FF
     - not negative
     - +12.9 ps
   * - Crossings between ``scan_clk`` and ``dac_clk`` in capture
     - a whole DAC period (row G1)
     - setup +89.6 and +259.7 ps at SS, hold +93.7 and +23.4 ps at FF
       (first release run's database)
   * - Longest ``set_max_delay``
     - 0.8 ns (row G5)
     - 0.8 ns; 23 exceptions over 5,278 endpoints
   * - Synthesized cells
     - at most 100,000
     - 46,202
   * - Die area, outline, macros, pins
     - at most 21,200 um²; release 1.0's (row G2)
     - 21,163.2 um²; die, core, 9 macros and 326 pins equal to the outline;
       328 abstract pins equal to release 1.0's
   * - Utilization
     - reported
     - 56.0% at the start, 58.8% placed
   * - SLVT share
     - at most 25% of cells
     - 32 of 51,051 cells (0.1%)
   * - Port register skew
     - 40 ps (row G4)
     - ``dac_clk`` 19.2 ps, ``fb_clk`` 25.8 ps at SS (sign-off ``clocks``,
       27 of 27 items)
   * - Trees on final wires
     - insertion 350 ps, skew 80 ps, DAC margin at least 20 ps
     - DAC 310.1 ps at most, skew 45.2 ps, margin 39.9 ps
   * - Clock controllers at 800 ps, SDF from the final wires
     - no phase under 360 ps
     - pass at SS and FF, shortest phase 374.4 ps, capture entry pulse
       right in 37 of 37 changes
   * - Capture-entry timing
     - not negative
     - setup +466.8 ps at SS, hold +12.9 ps at FF
   * - Scan shift, four-state, scan input proof
     - every chain; known after reset; proved
     - 16 chains; 810 samples known; proved in func and capture
   * - Static IR drop per rail
     - 2%
     - 1.38% VDD, 1.34% VSS, both worst at the tap memory
   * - Power, ``workload`` at TT
     - figure only
     - 52.97 mW; leakage 1.19 mW, of it 1.16 mW the nine macros' views
   * - Hand-off views
     - built, read back, context-checked
     - GDS, LEF, netlist, SPEF, SDC and six Liberty models at the grade's
       clocks; 0 figures outside in all six context checks

Every SRAM figure rests on the kit's typical-only views and is an estimate.
What stays open is listed in the README.

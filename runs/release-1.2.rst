release-1.2
===========

Release 1.2 adds the 1.25 GHz grade, ``txeq1250``: release 1.1's function
from release 1.1's patched sources at the grade's clocks, on release 1.0's
outline and pins (runs g1250-1 and g1250-2). ``make signoff
SIGNOFF_ARGS=--release`` builds release 1.0 to GDS with ECO 1 on it and the
grade beside them, from an empty build folder, and signs off all three. It
was run twice in this job, each time in a fresh clone with ``build/`` linked
to a new, empty folder.

First release run, commit 13ba44b
---------------------------------

Started at 14:09 UTC. Both builds passed: release 1.0 with ECO 1 in
5,329 s and the grade in 6,187 s. Every stage gave the figures of its run
record: the grade's post-route ECO stage read func setup -6.2 ps at SS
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
sign-off step therefore failed with no verdict line, after its ``design``
and ``equiv`` checks had passed. Every one of the project's own checks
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

Started at 16:20 UTC in a fresh clone of commit 974d853, with ``build/``
linked to a new, empty folder. Its result is not in this record yet.

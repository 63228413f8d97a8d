release-1.3
===========

Release 1.3 adds the low-power build, ``txeq-lp``: release 1.1's function at
the 1.0 GHz clocks in release 1.0's slot, with the power patch and the
build's flow levers (runs lp-1 to lp-5). ``make signoff
SIGNOFF_ARGS=--release`` builds release 1.0 to GDS with ECO 1 on it, the
1.25 GHz grade and the low-power build, no more than two at once, signs off
the four configurations in two pairs and runs the project's own checks on
the four final databases. Each run below was made in a fresh clone, with
``build/`` linked to a folder outside it.

First release run, commit d8ef0dc
---------------------------------

Started at 09:22 UTC from an empty build folder and ended at 13:04 UTC with
49 of its 50 steps passing. The builds took 4,985 s (release 1.0 with ECO 1),
5,694 s (the grade) and 4,442 s (the low-power build). The grade's post-route
route stopped once with DRT-1231 on ``u_fir/phase[1].u_slice/level[4].held[137]/SE``
and converged on its retry, as in release 1.2's run, and the low-power
build's route converged on its first attempt in 10.2 minutes with 0
violations. The four sign-off runs each gave SIGNOFF PASS with the record
check passing 18 of 18 figures. Release 1.0 and ECO 1 gave their released
figures exactly (setup +130.5 ps, hold +14.6 ps, 51,753 cells, 289,770 um of
wire, 46.27 mW), the grade's ``6_final.odb`` was byte for byte release
1.2's, and the low-power build's was byte for byte run lp-5's.

The failed step was ``integration_timing``, ``make crossings-integration`` on
release 1.0's final database. The integration notes' ``ctl_clk`` window for
releases 1.0 and 1.1 (21.9 ps late and 85.8 ps early at FF, 63.2 and
191.6 ps at SS) had been read on release 1.2's release run, whose release
1.0 build did not give the released layout. Its inputs up to global routing
were equal to the released build's (the synthesized netlist and the
``3_place`` to ``5_1_grt`` DEFs compare equal), but its first detailed route
laid different wires (the router's wire counts differ, and it signed off at
setup +132.0 ps with 51,745 cells and 289,737.7 um). On the released layout
the window is 27.0 ps late and 82.5 ps early at FF, 68.3 and 183.1 ps at SS,
so the early side missed the row by 3.3 ps at FF. The cause of the
different route was not found. The record of release 1.2 said that both of
its builds gave route-7's figures, which is not true of release 1.0's build
there.

Commit 3f925bd gives releases 1.0 and 1.1 the narrower side of each layout
(21.9 ps late and 82.5 ps early at FF, 63.2 and 183.1 ps at SS), in the
notes and in ``tests/scan/crossings.mk``, and lists the ``scan_en`` lead of
both layouts.

Second release run, commit 3f925bd
----------------------------------

Started at about 13:10 UTC in a fresh clone of commit 3f925bd, with
``build/`` linked to the first run's folder, so that each build stage was
taken from it by content. The machine was replaced before its results were
read, and its folder went with it, so nothing is known of this run.

Third release run, commit 3f925bd
---------------------------------

Started at 22:02 UTC on the new machine in a fresh clone of commit 3f925bd,
with ``build/`` linked to a new, empty folder. The machine has the same 15
cores and 47 GB, but the builds ran about 2.4 times slower than in the first
run: release 1.0 with ECO 1 took 12,009 s (4,985 s in the first run), its
first detailed route alone 45 minutes. Release 1.0's final database has the
released figures again (setup +130.5 ps at SS, hold +14.6 ps at FF).

The grade followed in 14,088 s. The low-power build, started when release
1.0's ended, was in its second detailed route when the session ended, so
the run reached no sign-off step. Its folder keeps the two finished builds
and the low-power build's stages up to its ECO rounds. The run could not end before the session did, so it
reached no sign-off step.

Fourth release run, commit 3f925bd
----------------------------------

Started at 04:09 UTC in a fresh clone of commit 3f925bd, with ``build/``
linked to the third run's folder, so that each build stage was taken from
it by content. Release 1.0 with ECO 1 and the grade were up to date (4 s
each). The low-power build went on from its ECO rounds' global route
through its second detailed route, post-route ECO stage, fill and GDS in
6,590 s, beside another build routing on the same machine, and its final
database reads run lp-5's figures (setup +69.6 ps at SS, hold +15.9 ps at
FF). The run ended at 09:11 UTC with all 50 of its steps passing:

.. code-block:: text

   SIGNOFF PASS txeq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS txeq-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txeq1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS txeq-lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Each sign-off run passed its record check, 18 of 18 figures, against the
released rows. The integration step that failed the first run passed on
this run's release 1.0 final database, which is the released layout: its
``ctl_clk`` window is 27.0 ps late and 82.5 ps early at FF, 68.3 and
183.1 ps at SS, against the notes' 21.9, 82.5, 63.2 and 183.1 ps, and its
``scan_en`` lead 1,138.5 ps at the SE pins against 1.3 ns. The own checks
on the four final databases, the power reports, the power proof and the two
abstract pin comparisons passed.

Memory in use, read every 5 s, includes other work on the machine during
the run (a second build routing, its sign-off run and checks): 40.9 GB at
most in the builds, 31.1 GB over 50 minutes for ``txeq`` with
``txeq-eco1``, 25.9 GB over 41 minutes for ``txeq1250`` with ``txeq-lp``,
and 37.6 GB over 99 minutes for the project's own checks. Release 1.3 is commit 3f925bd.

With ECO 2's constraints, ``make crossings`` read this run's release 1.0
final database and wires: from ``scan_clk`` to ``dac_clk`` 137 endpoints
with setup +340.5 ps at SS against the 1.0 ns bound (one of them the DAC
controller's scan leg synchronizer, under its own bound), back 44 endpoints
with +517.2 ps, and no hold path either way. ``make crossings-broken``
failed as it must on each of its four inputs: without the hold cuts 136 and
44 endpoints are timed for hold (worst +91.4 and +17.1 ps at FF), and
without the bounds 136 and 44 are timed against a clock edge (+257.5 and
+453.0 ps at SS).

Figures of the first run
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Low-power build (first release run, commit d8ef0dc)
   * - Power, ``workload`` at TT
     - at most 43.0 mW
     - 42.23 mW at sign-off; power report 42.219 mW on the final database,
       42.245 mW on the tree stage's
   * - Setup, func and capture, at SS
     - at least +50 ps
     - +69.6 ps (``u_regs/req_resync`` to ``u_mem_access/corr_start``);
       +251.0 ps at TT
   * - Hold, every mode, at FF
     - not negative
     - +15.9 ps (``held[72]`` to ``held[7]`` SI)
   * - Output ports and shift, setup at SS
     - not negative
     - ``dac_data[48]`` +218.7 ps; shift +495.0 ps
   * - Longest ``set_max_delay``
     - 1.0 ns
     - 1.0 ns; 23 exceptions over 5,282 endpoints
   * - Cells and area
     - about 50,000
     - 46,091 synthesized, 49,306 placed, 7,147.7 um²
   * - Die, utilization
     - at most 21,200 um², 56% at the start
     - 21,163.2 um²; 55.9% at the start, 57.9% placed
   * - SLVT share
     - at most 25% of cells
     - 28 of 49,306 (0.1%)
   * - Port register skew
     - 50 ps
     - ``dac_clk`` 12.1 ps, ``fb_clk`` 31.9 ps
   * - Trees on final wires
     - insertion 350 ps, skew 80 ps
     - DAC 266.5 to 317.7 ps, skew 51.2 ps, margin 32.3 ps; feedback
       204.5 and 21.8 ps; control 294.7 and 5.6 ps
   * - Static IR drop per rail
     - 2%
     - 1.08% VDD, 0.77% VSS
   * - Routing, DRC, LVS
     - clean
     - 285,303 um, 0 violations; DRC 0 judged (45 of 225 windows, 66,356
       stock markers); LVS 7 of 7
   * - Function
     - bench, gate level, coverage, mutants
     - bench 13 of 13, gate level 14 of 14; 99.26% lines, 97.46% branches;
       mutants 29 of 30 and 19 of 20
   * - Equivalence
     - proved
     - 98 outputs, 4,728 registers
   * - Own checks
     - pass
     - clock controllers (shortest phase 474.6 ps), capture entry (setup
       +495.0 ps at SS, hold +17.3 ps at FF), scan shift (16 chains),
       four-state check (810 samples, RTL and netlist), scan input proof
       (func and capture), views (0 figures outside in six context checks),
       328 abstract pins equal to release 1.0's
   * - Crossings and integration window
     - the integration notes' rows
     - capture crossings setup +87.3 and +408.5 ps, hold +88.8 and
       +22.7 ps; ``ctl_clk`` window 17.7 ps late and 92.8 ps early at FF,
       60.0 and 211.1 ps at SS; ``scan_en`` lead 603.5, 722.3, 1,178.8 and
       1,148.5 ps
   * - Power proof
     - proved, broken variants rejected
     - ``memory_ce`` proven, ``memory_write`` and ``memory_reset`` rejected

Memory in use, read every 5 s: 41.7 GB at most while the builds ran (about
1.1 GB was in use before the run started, against the run's 41 GB start
check), 24.6 GB over 19 minutes for ``txeq`` with ``txeq-eco1``, 25.1 GB
over 18 minutes for ``txeq1250`` with ``txeq-lp``, and 16.6 GB over 26
minutes for the project's own checks. ``lock`` is not applicable in a clone.

Every SRAM figure rests on the kit's typical-only views and is an estimate.
What stays open is listed in the README.

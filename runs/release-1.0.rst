release-1.0
===========

Release 1.0 is commit 51bc8b2. Its release run was made at commit d80df60 in
route-6's build folder, and the commits after it up to 51bc8b2 change only
the README, ``doc/`` and ``runs/``, so no built file depends on them
(``git diff --stat d80df60 51bc8b2``).

The layout is route-6's. ``make signoff`` was started at 04:10 UTC from a
fresh clone of commit 9e747ae with an empty build folder and built the level
from RTL to GDS in one piece. Faults of the views and of one own check were
fixed at their causes along the way, and each later call of ``make signoff``
redid only the stages whose inputs had changed: the post-route ECO stage,
fill and the views (runs/route-6). The release run then took 24 minutes:

.. code-block:: text

   $ make signoff SIGNOFF_ARGS=--release        # commit d80df60, 08:39 to 09:03 UTC
   pass build (2 s)
   pass capture_entry (641 s)
   pass clock_controllers (300 s)
   pass clock_trees (252 s)
   pass floorplan_targets (126 s)
   pass four_state (31 s)
   pass scan_in_proof (812 s)
   pass scan_shift (511 s)
   pass sign_off (1440 s)
   pass views (854 s)
   10 passed, 0 failed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txeq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, which has no specification folder
beside it. ``signoff lock`` in the working checkout gives ``LOCK PASS``
(0 of 1 locked files missing or changed). ``record`` compares the run's main
figures with ``runs/signoff.csv``, which route-6's third call wrote on the same
database, and all 18 lie within 2%.

Targets against results
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Throughput, latency
     - 4 samples per cycle, at most 8 cycles
     - 4.000, 6 cycles
   * - Setup, func and capture
     - not negative
     - +130.5 ps at SS, +250.6 at TT, +307.2 at FF
   * - Hold, every mode
     - not negative
     - +44.9 ps at SS, +26.6 at TT, +14.6 at FF
   * - Setup, shift
     - not negative
     - +553.2 ps at SS
   * - Placed cells
     - about 50,000
     - 51,753 placed, 46,198 synthesized
   * - Starting utilization, aspect ratio
     - 56%, at most 1.3
     - 56.0%, 1.005
   * - Die area (outline goal)
     - at most 21,200 um²
     - 21,163.2 um²
   * - Static IR drop per rail
     - 2%
     - 1.20% VDD, 1.18% VSS at 46.27 mW
   * - Insertion delay, each tree
     - 350 ps
     - DAC 307.3, feedback 203.0, control 297.5 ps at SS
   * - Skew, each domain and DAC to control
     - 80 ps
     - DAC 52.1, feedback 17.8, control 3.9, DAC and control 52.1 ps
   * - SLVT share
     - at most 25%
     - 0.0%
   * - Coverage
     - 90% lines and branches
     - 99.26% lines, 97.46% branches
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30, 19 of 20
   * - Gate-level runs
     - every run on both netlists
     - 14 of 14, ``control_reset`` included
   * - DRC, LVS, routing, equivalence
     - clean
     - pass (DRC on 45 of 225 windows)
   * - Clock controller pulses
     - two full-width pulses per trigger, no runt
     - pass at SS and FF on the final netlist with SDF from the final wires,
       4 of 4 runs, shortest phase 474.7 ps against 450
   * - Hand-off views
     - built and read back
     - pass; every context check has 0 figures outside its tolerance

Every README figure was compared with this run's report
(``build/signoff/txeq/report.json``) and with the own steps' logs, and the
README table now quotes them.

Views handed over
-----------------

``make views`` in the release run built and read back the GDS, the abstract
LEF (145.152 x 145.800 um, 326 signal pins, M1 to M7 obstructed), the Verilog
netlist, the SPEF at SS and FF, and the Liberty models of ``func``,
``capture`` and ``shift`` at SS and FF with their boundary constraints. The
context checks have 0 of 750 (``func``, ``capture``) and 0 of 846 (``shift``)
figures outside their tolerance. The worst output arrival of a model reads
3.7 ps early at FF and 6.3 ps early at SS (``scan_out[10]``, ``shift``),
against margins of 5 and 10 ps.

What stays open
---------------

* The post-route ECO stage found nothing to repair in route-6, so its repair
  and reroute steps have run only on a copy of route-3's second route.
* The timing models do not slow an output wire under the top's load, which
  makes a model's latest output up to 3.3 ps early at FF. The 5 ps margin
  covers it with about 1.3 ps to spare (integration notes, Views).
* Mutant 15 (``leg1_seen`` reset) survives, proven to differ only inside the
  settling window after ``scan_mode`` falls.
* What the scan pulse into capture captures is not simulated. Its timing
  passes at SS and FF.
* No bench run tries a power-up that breaks the order the crossing needs
  (design review row U1).
* The deck ran on 45 of the 225 windows. Every SRAM figure rests on the kit's
  typical-only views and is an estimate.

Not run
-------

* The release run was not repeated from an empty build folder at commit
  d80df60; its physical stages up to the second detailed route are those of
  the empty-folder call at commit 9e747ae.
* ``.ci/run`` is not part of the release run. It passed 7 of 7 steps on a
  clean clone of commit f291f36 with an empty HOME (28 minutes), and the
  commits after f291f36 change only documents and records.

release-1.1
===========

Release 1.1 is release 1.0 with ECO 1, offset-binary samples on ``dac_data``
as a metal-only change (`eco1 <eco1.rst>`_). Its release run was made at
commit f65834f, and the commits after it change only the README, ``doc/`` and
``runs/``, so no built file depends on them.

``make signoff SIGNOFF_ARGS=--release`` was started at 17:05 UTC in a fresh
clone of commit f65834f, with ``build/`` linked to the build folder of
route-7 and ECO 1. That folder had been filled in this session: release 1.0
from an empty folder (route-7, from 13:30), then the ECO stage, whose inputs
are the same at f65834f as at 49b10af, where it last ran. The content stamps
found every stage current, so the build step took 4 s and rebuilt nothing;
the sign-off runs, the views of release 1.1 and every own check ran afresh,
except release 1.0's views, which make found current on the same database
(3 s; their read-back and context checks had passed on it at 16:20).
The machine also carried a CI run for part of the time (load average near
40), so the times are inflated.

.. code-block:: text

   $ make signoff SIGNOFF_ARGS=--release        # commit f65834f, 17:05 to 17:51 UTC
   pass build (4 s)
   pass capture_entry (903 s)
   pass clock_controllers (567 s)
   pass clock_trees (351 s)
   pass eco1_capture_entry (392 s)
   pass eco1_clock_controllers (326 s)
   pass eco1_clock_trees (146 s)
   pass eco1_floorplan_targets (115 s)
   pass eco1_four_state (42 s)
   pass eco1_scan_in_proof (587 s)
   pass eco1_scan_shift (493 s)
   pass eco1_views (1464 s)
   pass floorplan_targets (283 s)
   pass four_state (89 s)
   pass scan_in_proof (1356 s)
   pass scan_shift (978 s)
   pass sign_off (2271 s)
   pass sign_off_eco1 (2197 s)
   pass views (3 s)
   19 passed, 0 failed
   SIGNOFF PASS txeq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS txeq-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no specification folder
beside it; ``signoff lock`` in the working checkout gives ``LOCK PASS``. Both
configurations pass ``record`` (18 of 18 figures within 2% of
``runs/signoff.csv``). For ``txeq-eco1``, ``frozen`` reads 0 changes on its 12
items and ``goals`` reads ``cells_added``, ``cells_removed`` and
``cells_moved`` 0 and ``nets_rerouted`` 8.

Targets against results
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Output format
     - offset binary, mid-scale at reset
     - patched bench 7 of 7 runs and 14 of 14 gate-level runs; raw port word
       checked at reset, both saturation limits and after invalid words
   * - Metal-only change
     - no cell added, removed or moved; only the edited nets rerouted
     - 0, 0, 0; 8 nets rerouted, the 8 edited
   * - Frozen layout and layers
     - 12 items, V5 to V7
     - 0 changes
   * - MSB port slack
     - not negative
     - setup +292.4 ps at SS, hold +68.6 ps at FF (eco1)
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
     - 51,753 placed, 46,202 synthesized
   * - Die area (outline goal), aspect ratio
     - at most 21,200 um², at most 1.3
     - 21,163.2 um², 1.005
   * - Static IR drop per rail
     - 2%
     - 1.20% at 46.27 mW
   * - Insertion delay, skew
     - 350 ps, 80 ps
     - DAC 307.3 and 52.1 ps at SS, as release 1.0
   * - Hand-off views
     - built, read back, context-checked
     - six Liberty models, 0 figures outside; 328 abstract pins equal to
       release 1.0's

Every SRAM figure rests on the kit's typical-only views and is an estimate.
What stays open is listed in the README.

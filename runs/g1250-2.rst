g1250-2: the grade's post-route ECO stage, final database and sign-off
======================================================================

Run g1250-2 continues run g1250-1's build folder (``build/g1250``) from its
second route, ``5_5_route.odb``, with the flow of commit 5d709fc. Every stage
before the post-route ECO stage has the same inputs as in g1250-1, so make
redid only that stage and the ones after it. Two changes went into the
stage, each for a cause that g1250-1 showed.

Post-route ECO stage
--------------------

Setup margin. On the second route's wires func setup read -6.2 ps at SS,
and a repair to zero had left +1.0 ps on the old wires, with twelve nets to
route again whose new wires the repair had not seen. The stage now repairs
setup to a margin of 5 ps (``ECO_POST_SETUP_MARGIN`` in ``flow/pnr.mk``).
Release 1.0's second route reads +130.5 ps, above the margin, so its stage
still changes nothing.

Route attempts. The route step had stopped with DRT-1231 on
``u_fir/phase[1].u_slice/level[4].held[137]/SE``, a ``scan_en`` pin that no
repair touched, and the retry inside that session read 9,217 markers in its
first pass. A stopped attempt now writes the net of the named pin to
``reports/5_6_eco_route_retry.txt`` and ends with status 3, and the recipe
runs the step again in a new session from the repaired database, with that
net's wire removed (four attempts at most).

.. code-block:: text

   func before: ss setup -6.2, ss hold 39.4, ff setup 129.9, ff hold 12.9 ps
   func repaired, on the old wires: ss setup 6.4, ss hold 39.4, ff setup 129.9, ff hold 12.9 ps
   func: 0 cells inserted, 11 resized, 22 nets without a wire (0 stripped here)
   capture before: ss setup 9.1, ss hold 39.4, ff setup 129.9, ff hold 12.9 ps
   capture: nothing violates, database unchanged
   shift: nothing violates, database unchanged
   route: 22 nets to reroute
   route: stopped on u_fir/phase\[1\].u_slice/level\[4\].held\[137\]$_DFF_P_/SE, the next attempt routes net8958 too
   route: wire of net8958 removed, named by an earlier attempt
   route: 23 nets to reroute
   route: detailed route took 35.5 min, 0 router violations, 0 nets left without a wire
   func after: ss setup 8.7, ss hold 39.0, ff setup 129.8, ff hold 12.9 ps
   capture after: ss setup 8.7, ss hold 39.0, ff setup 129.8, ff hold 12.9 ps
   shift after: ss setup 466.8, ss hold 39.0, ff setup 590.8, ff hold 12.9 ps

The first attempt stopped on the same pin as in g1250-1, after the same
passes (150, 62 markers, then the error in the third pass, 29 minutes). The
second attempt converged (157, 66, 59, then 0 markers). The reroute left
setup 2.3 ps above the repair's figure on the old wires.

.. list-table:: The post-route ECO stage, g1250-1 against g1250-2
   :header-rows: 1

   * - Figure
     - g1250-1
     - g1250-2
   * - func setup at SS after the repair, old wires
     - +1.0 ps (6 cells resized)
     - +6.4 ps (11 cells resized)
   * - route step
     - stopped, DRT-1231; retry in the same session stopped at 9,217 markers
     - attempt 1 stopped, DRT-1231; attempt 2 in a new session, 0 markers
   * - func and capture setup at SS, rerouted wires
     - not reached
     - +8.7 ps
   * - hold at FF, every mode
     - +12.9 ps (before the stage)
     - +12.9 ps
   * - shift setup at SS
     - +466.5 ps
     - +466.8 ps

Final database
--------------

Fill and the final stage filled every row site (1,008,755 of 1,008,755) and
renamed 43 nets apart from instances of the same name; the GDS holds 835,346
instances. The final database has 51,051 cells apart from fill, taps and
macros: 33,317 RVT, 17,702 LVT and 32 SLVT (0.06%).

.. image:: g1250-2-final.png

The layout (``runs/g1250-2-final.png``, cells by module after fill) keeps
release 1.0's macro columns and FIR field.

Sign-off
--------

``signoff run signoff/txeq1250.toml --record`` on this build folder gave
``SIGNOFF PASS txeq1250: 29 passed; N/A frozen, antenna, levels, faults,
record`` and wrote the grade's 16 rows of ``runs/signoff.csv``. The record
check itself reads N/A in a ``--record`` run; it is first checked in a run
that reads those rows.

.. code-block:: text

   setup slack at SS        +8.723 ps  obs_data[40] -> u_capture/u_fb/write_word[52]
   hold slack at FF        +12.93 ps   u_capture/write_word[42] -> u_dac_mem1 wd_in
   setup slack at TT       +93.7 ps
   output setup at SS      +38.7 ps
   shift setup at SS       +466.8 ps
   power at TT, workload   52.97 mW
   IR drop                 1.38% VDD, 1.34% VSS
   port skew               dac 19.2 ps, fb 25.8 ps (limit 40 ps)
   clock slew              37.9 ps
   die / core area         21,163 / 19,925 um2
   cell area               7,317.9 um2
   wire length             289,264 um
   timed endpoints         30,373 (23 exceptions, 5,278 excepted endpoints)
   max_delay bounds        0.8 ns
   bench                   13 of 13; gate-level 14 of 14
   drc                     3 of 3 (45 of 225 windows); lvs 7 of 7

The project's own checks on the grade (clock controllers with SDF, scan
shift, scan input proof, capture entry, tree and floorplan checks, views,
four-state check) were not run on this build folder; they run in the
release run's lanes.

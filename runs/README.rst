Runs
====

Every run that reached a stage is listed here, newest last. Slack is setup at
SS, 0.63 V, 100 C, and hold is at the corner named in the record. A synthesis
run is timed with ideal clocks and no wires, so its slack is only an upper
bound on what placement will see. Area is the standard-cell area, without the
nine macros (4,253 um²).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
     - Record
   * - synth-1, NTAPS 8
     - synthesis
     - +122.8
     - 0
     - -16.5 (SS, ideal)
     - n/a
     - n/a
     - 44,996
     - 6,110
     - `synth-1 <synth-1.rst>`_
   * - synth-1 trial, NTAPS 6
     - synthesis
     - not timed
     -
     -
     - n/a
     - n/a
     - 39,455
     - 5,270
     - `synth-1 <synth-1.rst>`_
   * - synth-1 trial, NTAPS 7
     - synthesis
     - not timed
     -
     -
     - n/a
     - n/a
     - 41,503
     - 5,640
     - `synth-1 <synth-1.rst>`_
   * - synth-1 trial, NTAPS 10
     - synthesis
     - not timed
     -
     -
     - n/a
     - n/a
     - 52,246
     - 7,120
     - `synth-1 <synth-1.rst>`_
   * - pnr-1, NTAPS 8, func
     - placement
     - -2201.4 (scan_in to SI); +241.4 other paths
     - -33,648
     - -15.6 (FF, ideal, unrepaired)
     - 0
     - n/a
     - 37,457
     - 5,682
     - `pnr-1 <pnr-1.rst>`_
   * - pnr-1, NTAPS 8, capture
     - placement
     - -2201.4 (scan_in to SI); +241.4 other paths
     - -31,464
     - -15.6 (FF, ideal, unrepaired)
     - 0
     - n/a
     - 37,457
     - 5,682
     - `pnr-1 <pnr-1.rst>`_
   * - synth-2, NTAPS 10
     - synthesis
     - not timed
     -
     -
     - n/a
     - n/a
     - 46,063
     -
     - `synth-2 <synth-2.rst>`_
   * - pnr-2, NTAPS 10, func
     - placement
     - +209.9
     - 0
     - -12.1 (ideal, unrepaired)
     - 0
     - n/a
     - 44,035
     - 6,785
     - `pnr-2 <pnr-2.rst>`_
   * - pnr-2, NTAPS 10, capture
     - placement
     - +209.9
     - 0
     - -12.1 (ideal, unrepaired)
     - 0
     - n/a
     - 44,035
     - 6,785
     - `pnr-2 <pnr-2.rst>`_
   * - cts-1 A, NTAPS 8, stock tree
     - clock tree
     - not timed
     -
     -
     - n/a
     - n/a
     - not counted
     -
     - `cts-1 <cts-1.rst>`_
   * - cts-1 B, NTAPS 8
     - clock tree
     - not timed
     -
     -
     - n/a
     - n/a
     - not counted
     -
     - `cts-1 <cts-1.rst>`_
   * - cts-1 C, NTAPS 10, func
     - clock tree, repaired
     - +176.7
     - 0
     - +9.6 (FF, stage's own figure)
     - n/a
     - n/a
     - not counted
     -
     - `cts-1 <cts-1.rst>`_
   * - cts-1 D, NTAPS 10, func
     - clock tree, repaired
     - +182.5
     - 0
     - +3.5 (FF)
     - n/a
     - n/a
     - not counted
     -
     - `cts-1 <cts-1.rst>`_
   * - cts-1 E, NTAPS 10, func
     - clock tree, repaired
     - +182.5
     - 0
     - +7.9 (FF)
     - n/a
     - n/a
     - 46,642
     - 6,926
     - `cts-1 <cts-1.rst>`_
   * - cts-1 E, NTAPS 10, capture
     - clock tree, repaired in func
     - +182.5
     - 0
     - -91.1 (FF, TNS -2,537); -109.0 at SS
     - n/a
     - n/a
     - 46,642
     - 6,926
     - `cts-1 <cts-1.rst>`_
   * - route-1, NTAPS 10, pnr-2 placement
     - detailed route, fill, GDS, views
     - not timed (no clock tree)
     -
     -
     - 0
     - 0
     - 44,035
     - 6,785
     - `route-1 <route-1.rst>`_
   * - route-1, NTAPS 10, cts-1 E database, func
     - global route; detailed route stopped in its second pass
     - +149.6
     - 0
     - -6.5 (FF, TNS -16.6)
     - 0
     - n/a
     - 46,642
     - 6,926
     - `route-1 <route-1.rst>`_
   * - cts-2 F, NTAPS 10, func
     - clock tree, repaired in func and capture
     - +182.5
     - 0
     - +10.0 (FF)
     - n/a
     - n/a
     - 46,680
     - 6,930
     - `cts-2 <cts-2.rst>`_
   * - cts-2 F, NTAPS 10, capture
     - clock tree, repaired in func and capture
     - +182.5
     - 0
     - +10.0 (FF); +27.0 at SS
     - n/a
     - n/a
     - 46,680
     - 6,930
     - `cts-2 <cts-2.rst>`_
   * - cts-3, NTAPS 10, func
     - clock tree, repaired in func, capture and shift
     - +181.8
     - 0
     - +10.0 (FF)
     - n/a
     - n/a
     - 47,119
     - 6,962
     - `cts-3 <cts-3.rst>`_
   * - cts-3, NTAPS 10, shift
     - clock tree, repaired in func, capture and shift
     - +506.9
     - 0
     - +10.0 (FF); +28.9 at SS
     - n/a
     - n/a
     - 47,119
     - 6,962
     - `cts-3 <cts-3.rst>`_
   * - cts-3-trunk, NTAPS 10, func (not kept)
     - clock tree with a hand-built DAC trunk, repaired in every mode
     - +60.4
     - 0
     - +10.0 (FF)
     - n/a
     - n/a
     - 47,422
     - 6,973
     - `cts-3-trunk <cts-3-trunk.rst>`_
   * - route-2 A, NTAPS 10, every mode (sign-off)
     - second route, fill, GDS, whole sign-off run
     - +172.7
     - 0
     - -42.3 (shift, SS); func +7.4 (FF)
     - 0
     - 173 (two rules, 45 of 225 windows)
     - 47,996
     - 7,026
     - `route-2 <route-2.rst>`_
   * - route-2 B, NTAPS 10, every mode (sign-off)
     - second route, fill, GDS, views, whole sign-off run
     - +171.0
     - 0
     - -35.2 (shift, FF); func +2.2 (FF)
     - 0
     - 173 (two rules, 45 of 225 windows)
     - 48,242
     - 7,074
     - `route-2 <route-2.rst>`_
   * - route-3, NTAPS 10, every mode (SIGNOFF PASS)
     - new grid, ECO on extracted wires, second route, fill, GDS, views, whole sign-off run
     - +146.1
     - 0
     - +9.2 (FF, every mode)
     - 0
     - 0
     - 51,086
     - 7,281
     - `route-3 <route-3.rst>`_
   * - eco-route-1, post-route ECO on route-3
     - ECO detailed route, stopped
     - +135.3 (before)
     - 0
     - +9.2 (FF, before)
     - n/a
     - 1,161,639 router markers
     - 51,086 + 3,054 inserted
     - n/a
     - `eco-route-1 <eco-route-1.rst>`_
   * - cts-4, DAC tree without its split buffer
     - clock tree, global route
     - +188.7
     - 0
     - +9.9 (FF)
     - 0
     - n/a
     - n/a
     - n/a
     - `cts-4 <cts-4.rst>`_
   * - route-4, rebuild from an empty build folder
     - clock tree, stopped (EST-0104)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `route-4 <route-4.rst>`_
   * - route-5, rebuild from an empty build folder
     - second detailed route, stopped at the session's end
     - +136.0 (second global route)
     - 0
     - +12.2 (FF, second global route)
     - 0
     - 0 after the first route
     - n/a
     - n/a
     - `route-5 <route-5.rst>`_
   * - route-6, rebuild from an empty build folder, NTAPS 10, every mode (SIGNOFF PASS)
     - two routes, post-route ECO stage, fill, GDS, views, whole sign-off run
     - +130.5
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 51,753
     - 7,367
     - `route-6 <route-6.rst>`_
   * - route-7, release 1.0 rebuilt from an empty build folder (SIGNOFF PASS)
     - two routes, post-route ECO stage, fill, GDS, views, whole sign-off run
     - +130.5
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 51,753
     - 7,367
     - `route-7 <route-7.rst>`_
   * - eco1, release 1.1: ECO 1 on route-7 (SIGNOFF PASS)
     - metal-only ECO, fill check, GDS, views, whole sign-off run
     - +130.5
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 51,753
     - 7,367
     - `eco1 <eco1.rst>`_
   * - g1250-1, the 1.25 GHz grade's first build, 800 ps
     - two routes, post-route ECO stage (its route stopped with DRT-1231; the retry was stopped at 9,217 markers)
     - -6.2 (second route's wires; +1.0 after the post-route repair, before its route)
     - not read
     - +12.9 (FF)
     - 0
     - 0 after the second route
     - 47,975 after the first global route
     - not read
     - `g1250-1 <g1250-1.rst>`_
   * - g1250-2, the grade's post-route ECO stage, final database and sign-off (SIGNOFF PASS)
     - post-route ECO (second route attempt), fill, GDS, whole sign-off run
     - +8.7
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 51,051 (fill, taps and macros left out)
     - 7,318
     - `g1250-2 <g1250-2.rst>`_
   * - lp-1, the low-power build's first trees (power patch with one gate per slice, RVT flops, recovery)
     - tree stage; tree check failed (DAC 411.9 ps, skew 193.2 ps)
     - +101.7 (placement wires)
     - 0
     - +10.0 (FF)
     - n/a
     - n/a
     - not read
     - not read
     - `lp-1 <lp-1.rst>`_
   * - lp-2, one clock gate per tap
     - tree stage, branch balance stopped three times
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - not read
     - `lp-2 <lp-2.rst>`_
   * - lp-3, the low-power build with the tap memory's gate alone, RVT flops and recovery
     - final database (routed in the next session); sign-off failed on the power goal, 43.018 mW
     - +82.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 49,163 (fill, taps and macros left out)
     - 7,172
     - `lp-3 <lp-3.rst>`_
   * - lp-4, BUFx6f leaf buffers
     - final database; sign-off failed on clock slew (7 pins at 71.1 ps, TT), power 42.229 mW
     - +74.7
     - 0
     - +14.9 (FF)
     - 0
     - 0
     - 49,304 (fill, taps and macros left out)
     - 7,147
     - `lp-4 <lp-4.rst>`_
   * - lp-5, the far capture leaf buffered
     - final database; SIGNOFF PASS txeq-lp, 29 passed, power 42.23 mW
     - +69.6
     - 0
     - +15.9 (FF)
     - 0
     - 0
     - 49,306 (fill, taps and macros left out)
     - 7,148
     - `lp-5 <lp-5.rst>`_
   * - std-1, the 1.0 GHz block from ECO 2's sources
     - final database; SIGNOFF PASS txeq-std, 29 passed, power 46.26 mW
     - +136.8
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 51,768 (fill, taps and macros left out)
     - 7,380
     - `std-1 <std-1.rst>`_
   * - g1250-3, the 1.25 GHz grade from ECO 2's sources
     - final database; SIGNOFF PASS txeq1250, 29 passed, power 53.00 mW
     - +6.3
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 50,989 (fill, taps and macros left out)
     - 7,326
     - `g1250-3 <g1250-3.rst>`_
   * - lp-6, the low-power build from ECO 2's sources
     - final database; SIGNOFF PASS txeq-lp, 29 passed, power 42.26 mW
     - +109.6
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - 49,262 (fill, taps and macros left out)
     - 7,159
     - `lp-6 <lp-6.rst>`_
   * - std-2, the 1.0 GHz block from ECO 3's sources
     - final database; SIGNOFF PASS txeq-std, 29 passed, power 46.24 mW
     - +133.0
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 51,604 (fill, taps and macros left out)
     - 7,364
     - `std-2 <std-2.rst>`_
   * - g1250-4, the 1.25 GHz grade from ECO 3's sources
     - final database; SIGNOFF FAIL txeq1250, clock slew at TT (7 pins), power 53.03 mW
     - +4.6
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 51,123 (fill, taps and macros left out)
     - 7,330
     - `g1250-4 <g1250-4.rst>`_
   * - g1250-5, the 1.25 GHz grade with the clock network held at global route
     - final database; SIGNOFF PASS txeq1250, 29 passed, power 53.01 mW
     - +4.5
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 51,089 (fill, taps and macros left out)
     - 7,328
     - `g1250-5 <g1250-5.rst>`_
   * - lp-7, the low-power build from ECO 3's sources
     - final database; SIGNOFF PASS txeq-lp, 29 passed, power 42.22 mW
     - +118.0
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 49,371 (fill, taps and macros left out)
     - 7,177
     - `lp-7 <lp-7.rst>`_

Records of other kinds: the release runs (`release-1.0 <release-1.0.rst>`_,
`release-1.1 <release-1.1.rst>`_, `release-1.2 <release-1.2.rst>`_, `release-1.3 <release-1.3.rst>`_), the bench's feedback clock period
(`bench-fb-period <bench-fb-period.rst>`_) and the control reset swept across
a write's ready edge (`race-1 <race-1.rst>`_).

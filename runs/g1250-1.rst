g1250-1: the 1.25 GHz grade, first build
=========================================

The first build of the grade ran the whole flow of release 1.0 in
``build/g1250`` with the grade's clocks (``make g1250-gds`` at commit
765cb1f's flow and constraints): DAC and feedback clocks at 800 ps, the
control clock at 1600 ps, ``scan_clk`` at 10 ns in shift and 9.6 ns in
capture, every ``set_max_delay`` at 800 ps. The sources are release 1.1's,
``eco/eco1.patch`` applied to a copy, and the floorplan takes release 1.0's
die, core, macro origins and 326 signal pin shapes from
``flow/outline_release10.tcl``.

Synthesis
---------

ABC ran with a delay target of 800 ps instead of 1000 ps, and the netlist
came out byte for byte equal to release 1.1's synthesized netlist
(``build/eco1/synth/txeq.v``). The flow's mapping script (``abc_speed``)
maps for delay and never reads the target, so the grade's synthesis gives
46,202 cells and 10,722.2 um² with the macros, against the specification's
ceiling of 100,000 cells. Synthesis therefore decides nothing here, and the
grade is closed from placement on.

Floorplan and placement
-----------------------

The floorplan placed all nine macros exactly where release 1.0's columns put
them (no macro was moved to reach the outline's origin) and put every pin on
its release 1.0 shape::

   floorplan: 326 pins placed from the outline
   floorplan: after the scan swap, cells 6807.7 um2, macros 4345.4 um2, taps 112.5 um2
   floorplan: utilization 56.0% of the core, 56.5% with the taps

The utilization equals release 1.0's, since the netlist differs only in the
four MSB inverters that ECO 1 bypasses. ``make g1250-check-floorplan`` on the
placed database passed every item, with the die, core, macros and pins equal
to the outline and 0.0% SLVT. The placed design looks like release 1.0's
(``runs/g1250-1-placed.png``).

Placed timing with ideal clocks already met 800 ps in func and capture, and
the worst paths are the correlator's 40-bit accumulate::

   func setup worst slack 47.4 ps, total negative slack 0.0 ps
   func hold worst slack -12.1 ps, total negative slack -1329.2 ps
   u_corr/u_dac_im/first_rows -> u_corr/u_dac_im/result[27]    +47.4 ps
   u_fir/phase[0].u_slice/level[4].held[52] -> .../level[9].held[54]   +75.0 ps

Clock trees and global route
----------------------------

The tree stage built release 1.0's structure, and its setup repair at 800 ps
left the block 1.2 ps short at SS on placement wires. Hold repair at FF added
2,014 buffers in func (1.3% of the area), one in capture and 742 in shift.
The tree check on the stage's database (placement wires) passed:

.. code-block:: text

   tree                    sinks      min     mean      max     skew  result
   dac_clk                  4525    280.2    298.2    320.0     39.8  pass
   fb_clk                     72    194.5    199.6    214.5     19.9  pass
   ctl_clk                   165    295.9    297.9    300.1      4.2  pass
   dac_clk+ctl_clk          4690    280.2    298.2    320.0     39.8  pass

Global routing found no overflow on any layer (19.9% of the routing
resource, 364,772 um), and its repair took func setup from -27.9 to +3.4 ps
at SS with hold at +10.0 ps at FF. The block then had 47,975 placed cells:
30,265 RVT, 17,702 LVT and 8 SLVT.

.. list-table:: Release 1.0 (route-7, 1000 ps) and the grade (800 ps)
   :header-rows: 1

   * - Stage
     - Route-7 at 1000 ps
     - g1250-1 at 800 ps
   * - After the trees, capture setup at SS
     - +168.6 ps
     - -1.2 ps
   * - Global route before its repair, func setup at SS
     - +158.4 ps
     - -27.9 ps
   * - Global route after its repair, func setup at SS
     - +158.4 ps
     - +3.4 ps
   * - Hold buffers in the tree stage (func, capture, shift)
     - not kept in route-7's logs, 4 and 655
     - 2,014, 1 and 742

First route and the ECO rounds
------------------------------

The first detailed route converged as release 1.0's does (8,850, 792, 424,
19, then 0 markers, in 42 min on twelve threads). On its extracted wires the
func round read::

   eco: func before: ss setup -13.4, ss hold 21.0, ff setup 148.2, ff hold 3.6 ps

The six failing endpoints were ``obs_data`` captures (``u_capture/u_fb/
write_word``), whose paths carry the hold buffers for the port's 0 ps
minimum at FF. This was the first time that a round of the flow had setup to
repair on a routed database, and the session stopped twice with signal 11 in
the global router: once in the resizer's buffer removal
(``GlobalRouter::getPinGridPositions``) and, with buffer removal, rebuffering
and cloning left out, once in a threshold voltage swap
(``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). The resizer
follows the nets that it changes through the global router, which a session
that reads a routed database has not started. The rounds now start the
router incrementally around the setup repair and end it after (commit
275bda1). The round then passed and changed 2,603 cells, setup and hold
repairs together, and the capture round started from +2.4 ps of setup at SS.

Second route and the post-route ECO stage
-----------------------------------------

The capture round repaired hold (-4.5 ps at FF before it, 209 cells
changed), the ports round buffered the ports as in release 1.0 (231 cells),
and the shift round repaired shift hold (-31.8 ps at SS before it, 38 cells).
The second global route again had no overflow, with func setup at +2.3 ps
after its repair, and the second detailed route converged (9,162, 1,006, 615,
9, 1, 1, then 0 markers).

On the second route's own extracted wires the post-route ECO stage read::

   func before: ss setup -6.2, ss hold 39.4, ff setup 129.9, ff hold 12.9 ps
   func repaired, on the old wires: ss setup 1.0, ss hold 39.4, ff setup 129.9, ff hold 12.9 ps
   func: 0 cells inserted, 6 resized, 12 nets without a wire (0 stripped here)
   capture before: ss setup 2.0, ss hold 39.4, ff setup 129.9, ff hold 12.9 ps
   shift before: ss setup 466.5, ss hold 39.4, ff setup 590.5, ff hold 12.9 ps

The setup repair, now inside the incremental global route, resized six
cells, and the end of the incremental route left the twelve nets of those
cells without a wire for the stage's route step. That step is the path that
had run only on a scratch copy of route-3 before, since release 1.0's builds
gave it nothing to do. Its detailed route went from 129 to 55 markers and
then stopped in its third pass::

   [ERROR DRT-1231] Pin u_fir/phase\[1\].u_slice/level\[4\].held\[137\]$_DFF_P_/SE does not have access point

The pin is on a ``scan_en`` branch that no repair touched. The route step
now catches that error, removes the wire of the net on the named pin, routes
the nets without a wire again, and gives up after four attempts.

The second attempt, with the wire of that net (``net8958``) removed and
routed again globally, did not go as the trap's advice suggested: its first
detailed pass read 9,217 markers, against 129 in the first attempt, so the
incremental global route around the removed net moved far more than that
net's guides. It was stopped there, at the end of the session. The run therefore stops short of the final database: fill, GDS,
views, the grade's sign-off run and the project's checks on a grade database
were not run, and no figure here comes from sign-off.

.. list-table:: Where the grade stands after g1250-1
   :header-rows: 1

   * - Figure
     - Value
     - Read from
   * - func setup at SS
     - -6.2 ps (+1.0 ps after the post-route repair, old wires)
     - second route's extracted wires, post-route ECO stage
   * - capture setup at SS
     - +2.0 ps
     - same
   * - shift setup at SS
     - +466.5 ps
     - same
   * - hold at FF, every mode
     - +12.9 ps
     - same
   * - overflow, markers
     - 0 and 0 after each route
     - global and detailed route
   * - SLVT cells
     - 8 of 47,975
     - first global route's database

Next: route the touched nets with the untouched net's wire removed before
the first pass, in a fresh session, instead of retrying inside the failed
one; or take the six resizes through the next full route. Then fill, GDS,
views, ``signoff run signoff/txeq1250.toml --record`` and the grade's own
checks.

Run g1250-2 took the first of these and reached SIGNOFF PASS (run record
g1250-2).

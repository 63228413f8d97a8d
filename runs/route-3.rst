route-3: the new power grid, the ECO on extracted wires and a clean sign-off
===========================================================================

Run route-3 rebuilds the level from the floorplan with the flow of commits
8636a0d to 3822fd4: ``make gds final-report views`` in a build folder of its
own, then ``make signoff SIGNOFF_ARGS=--record`` from the main checkout on
that folder, whose stage stamps matched it, so nothing was built twice. The
synthesized netlist is the one of the RTL frozen at commit 1cf5aa3. Global
route and the ECO ran on six threads, the clock trees on four and the
detailed router on eight.

What changed against route-2
----------------------------

Three causes from route-2 were fixed before the rebuild.

* **Power grid.** Route-2's grid joined its M5 straps to the M8 straps by via
  stacks. A stack leaves an M6 pad as tall as the M8 strap is wide (1.6 um,
  where the deck allows 0.64 um) and V7 without enclosure, 173 markers in the
  45 windows that the deck ran on. Its 1.6 um M9 straps also carried the tap
  memory's current 26 um north from the last VDD bump row, so VDD dropped
  2.22%. The new grid has 0.544 um M7 straps every 5.4 um and 2.0 um M8 and
  M9 straps every 6.0 um, and every via joins two adjacent layers. The same
  cells with the new grid and no signal wires passed drc in a scratch run, and
  the grid's own drop analysis with SRAM power only fell from 0.79% to 0.48%.
* **ECO timing.** The ECO rounds ran ``extract_parasitics`` and timed at once,
  but STA does not read OpenRCX's result from the database, so every round of
  route-2 timed the design without wires. A trial on route-2 B read shift
  hold +31.3 ps at SS where sign-off read -23.4 ps, and with the SPEF written
  and read back it read -23.4 ps as well. The rounds now read the SPEF, and
  repair hold with 20 ps of margin against the second route.
* **Shift hold in the tree stage.** The stage's shift repair now frees
  ``scan_en`` as the ECO does, so the gated branches are timed there too.

Stages
------

.. list-table:: route-3, stage by stage
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Power grid
     - drop with SRAM power only: VDD 0.44%, VSS 0.48%; 192 feed points a rail
     - 148 s
   * - Placement
     - 55.9% starting utilization, aspect 1.005
     - 829 s
   * - Clock trees
     - func setup +188.7 ps, hold +9.9 ps at FF; shift hold +28.8/+9.9 ps (668 buffers); tree check DAC 294.6 to 341.6 ps (skew 47.0), feedback 174.3 to 198.2, control 317.8 to 321.7
     - 707 s
   * - First global route
     - no overflow; func hold +2.4 ps at FF before repair, 80 hold buffers
     - 182 s
   * - First detailed route
     - 0 markers after five passes
     - 62 min
   * - ECO on the first route's wires
     - func hold 0.0 ps at FF before, 3,107 cells changed (area +2.0%); capture -19.8 ps, 253 buffers; ports round 228 cells with the 104-buffer ``scan_en`` tree; shift -22.0 ps, 25 buffers
     - 21 min
   * - Second global route
     - no overflow; func setup +118.4 ps, hold +11.5 ps at FF on its estimate, no repair needed
     - 165 s
   * - Second detailed route
     - 0 markers after five passes (8,664, 833, 429, 7, 0)
     - 54 min
   * - Fill, GDS, views
     - every row site filled; views of three modes at SS and FF
     - 5 + 14 min

The flow's own report on the final extracted wires meets every mode:

.. list-table:: route-3 in the flow's final report (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / FF
     - Hold SS / FF
   * - func
     - +135.3 / +294.7
     - +36.8 / +9.2
   * - capture
     - +135.3 / +294.7
     - +36.8 / +9.2
   * - shift
     - +702.0 / +825.3
     - +36.8 / +9.2

The first route's detailed router was left running while its make was
stopped by mistake. It finished on its own and wrote ``5_route.odb``, and the
make that was started again took the stages on from there, with the same
scripts. The stage recipe has since been changed so that a stopped make stops
its OpenROAD process.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit f7e2722 found every stage
current (its build step took 1 s), then ran the whole sign-off beside the
project's own scripts. The command's verdict::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ...
    SIGNOFF PASS txeq: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Slack of route-3 in sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +146.1 / +248.7 / +304.4
     - +36.8 / +20.8 / +9.2
   * - capture
     - +146.1 / +248.7 / +304.4
     - +36.8 / +20.8 / +9.2
   * - shift
     - +702.0 / +790.1 / +825.3
     - +36.8 / +20.8 / +9.2

.. list-table:: route-2 B against route-3 in sign-off
   :header-rows: 1

   * - Item
     - route-2 B
     - route-3
   * - Shift hold, worst corner
     - -35.2 ps (FF)
     - +9.2 ps (FF)
   * - Func hold at FF
     - +2.2 ps
     - +9.2 ps
   * - Setup at SS
     - +171.0 ps
     - +146.1 ps
   * - Static drop, VDD / VSS
     - 2.22% / 1.03%
     - 1.20% / 1.18%, both at the tap memory
   * - DRC markers judged
     - 173
     - 0
   * - Placed cells, cell area
     - 48,242, 7,073.9 um²
     - 51,086, 7,280.7 um²
   * - Power on the workload run
     - 45.7 mW
     - 46.0 mW

The hold buffers of the ECO on extracted wires cost 25 ps of setup at SS and
about 3,000 cells. The own scripts of ``make signoff`` pass on the final
database: the scan shift simulation through all 16 chains, the four-state
check on the final netlist, the floorplan check (aspect 1.005, SLVT 0.0% of
51,086 cells, straps on M5 to M9, no signal above M7, 16 whole chains), and
the tree check on the extracted wires::

    tree                    sinks      min     mean      max     skew  result
    dac_clk                  4438    280.7    305.1    344.1     63.4  pass
    fb_clk                     72    169.1    183.4    189.0     19.9  pass
    ctl_clk                   164    314.3    317.1    319.1      4.7  pass
    dac_clk+ctl_clk          4602    280.7    305.5    344.1     63.4  pass

An earlier run of the same database failed only on the four pending rows that
it had cleared (shift hold, the two grid rules and the drop), which were then
removed, and ``make signoff`` itself failed its step on the verdict line
``SIGNOFF PASS txeq: ...``, which it compared whole. Both are fixed, and the
run above is the one after them.

Not run or not checked
----------------------

* Every SRAM figure rests on the kit's typical-only fakeram views.
* The deck ran on 45 of the die's 225 windows, as in every run.
* The hand-built DAC trunk was not built. The stock tree meets the DAC
  insertion limit with 5.9 ps to spare on the final wires (8.4 ps on
  placement wires), against the 30 ps that the plan kept as margin.
* There is no hold repair after the second route. Its hold rests on the ECO's
  20 ps margin, which left func, capture and shift at +9.2 ps at FF.
* The level was built by the same make rules in a build folder of its own and
  then found current by ``make signoff``; ``make signoff`` has not rebuilt
  the level from an empty build folder in one piece.

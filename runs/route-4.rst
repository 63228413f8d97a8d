route-4: the first rebuild from an empty build folder
=====================================================

``make signoff SIGNOFF_ARGS=--record`` was started from a fresh clone of
commit 9143286 with ``build/`` linked to an empty folder, at 23:32 UTC. The
flow at that commit carried the spare cells, the post-route ECO stage, the
reset of the tap memory address and stages on eight threads with the
detailed router on twelve.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - about 6 min
     - 46,049 cells
   * - floorplan, power grid
     - 43 s, 196 s
     - pass
   * - placement and its three mode checks
     - 942 s, 34 s, 33 s, 36 s
     - pass, 516 spare cells (62.7 um²)
   * - clock trees
     - stopped after about 4 min
     - ``[ERROR EST-0104] inconsistent parasitics state``

The tree stage's branch balance moved the DAC capture's clock gate up one
level, and in the same pass tried to add a delay buffer ahead of another
gate::

    cts: u_capture/u_dac_gate/u_icg +15.1 ps, clock moved up to clknet_1_0__leaf_dac_clk_int
    [ERROR EST-0104] inconsistent parasitics state

The move reconnects the gate's clock pin by odb, outside the resizer, which
leaves the parasitics of the two nets invalid, and ``insert_buffer`` refuses
to start on that state. In route-3 the delay buffers of that pass came before
the move, so the stage ran through. The balance of run cts-4 (commit
f6bd2b7) changes one branch a pass and estimates after each change, and ran
through moves and delays on route-3's placement, so the next rebuild carries
it.

The placement also showed a fault that no check had caught: ``global_connect``
skips a dont_touch cell, so 860 of the 1,032 supply pins of the spare cells
were left floating (``[WARNING ODB-0383] spare_fir_7_nor2_0 is marked do not
touch and will be skipped in global connections``). The spare cells now get
their supplies when they are created, and the floorplan check fails on any
cell whose supply pins are off their rail (commit 4d15564).

Not run or not checked
----------------------

Nothing after the tree stage ran, so route-4 gives no routed figures and no
sign-off verdict.

route-5: the rebuild from an empty build folder, stopped by the session's end
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` was started from a fresh clone of
commit 4d15564 with ``build/`` linked to an empty folder, at 00:55 UTC. The
flow at that commit carries the current RTL (tap address reset and crossing
resync), the spare cells with their supplies connected, the tree stage of
cts-4 and the post-route ECO stage. It was stopped at 03:41 UTC, at the
end of the session, in the third pass of its second detailed route, so it
gives no sign-off verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - about 6 min
     - 46,207 cells
   * - floorplan, power grid
     - 33 s, 131 s
     - pass
   * - placement and its three mode checks
     - 774 s, 24 s, 27 s, 27 s
     - pass, 516 spare cells (62.7 um²) with their supplies connected
   * - clock trees, then capture and shift hold
     - 909 s, 120 s, 142 s
     - pass: func setup +168.6 ps at SS, hold +10.0 ps at FF
   * - global route
     - 198 s
     - no overflow; func setup +158.4 ps, hold +10.0 ps after its repair
   * - first detailed route
     - 3,049 s
     - 0 router violations
   * - ECO round, func
     - 784 s
     - before: setup +148.4 ps at SS, hold +0.9 ps at FF; 3,137 cells changed
   * - ECO rounds, capture, ports, shift
     - 238 s, 124 s, 147 s
     - capture before: hold -13.1 ps at FF, 238 cells changed; 230 port buffers; shift before: hold -10.5 ps at FF, 82 cells changed; wires of 45,240 nets removed
   * - second global route
     - 171 s
     - func setup +136.0 ps at SS, hold +12.2 ps at FF
   * - second detailed route
     - stopped
     - 9,134 markers after the first pass, 992 after the second, 674 at 70% of
       the third when stopped

Tree stage
----------

The tree check (``scripts/check_clocks.tcl``) on the tree stage's database,
on placement wires at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Min / mean / max insertion (ps)
     - Skew (ps)
   * - DAC
     - 4,525
     - 266.8 / 294.8 / 318.7
     - 51.9
   * - feedback
     - 72
     - 191.1 / 195.5 / 210.0
     - 18.9
   * - control
     - 165
     - 295.3 / 296.7 / 298.4
     - 3.1
   * - DAC and control
     - 4,690
     - 266.8 / 294.9 / 318.7
     - 51.9

Against route-3's tree stage (DAC 294.6 / 321.4 / 341.6 ps, skew 47.0 ps), the
latest DAC sink comes 22.9 ps earlier, but the DAC skew is 4.9 ps larger.
The DAC tree now carries the 86 spare flops. Func setup after the tree reads
+168.6 ps at SS and hold +10.0 ps at FF; the global route reads +158.4 ps and,
after its repair, +10.0 ps.

.. image:: route-5-route1.png
   :width: 400

Cells by module after the first detailed route.

Not run or not checked
----------------------

* The post-route ECO stage, fill, GDS, views, the sign-off run and the
  project's own checks did not run, so route-5 gives no figure on final
  wires and no verdict.
* The run was made at commit 4d15564. The landed commit adds bench cases,
  documents and a shared Liberty procedure for the view and clock controller
  checks, none of which changes a stage before fill.

std-1: the 1.0 GHz block from ECO 2's sources, to the first route
=================================================================

Run std-1 is the first build of the 1.0 GHz block from ECO 2's sources
(``make std-gds`` at commit a90e63b): release 1.1's function with the
withdrawn-transfer mend, ECO 2's capture constraints, release 1.0's
outline, macro positions and pins, and release 1.0's flow. Synthesis, the
floorplan and the placement were made by ``.ci/run`` on a clean clone of
a90e63b and copied into the session's build folder, where the content
stamps took them as they were. The run went on from the tree stage.

.. code-block:: text

   floorplan: 326 pins placed from the outline
   floorplan: utilization 56.0% of the core, 56.6% with the taps
   cts: control tree padded by 3 buffers, +1.0 ps from the DAC tree's mean
   func setup at ss: worst slack 184.4 ps, total negative slack 0.0 ps
   func hold at ff: worst slack 9.9 ps, total negative slack 0.0 ps
   global route after repair, func setup at ss: worst slack 163.4 ps, total negative slack 0.0 ps
   global route after repair, func hold at ff: worst slack 10.0 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Hold buffers
     - Overflow
   * - tree, func
     - +184.4 ps
     - +9.9 ps
     - 2,162
     -
   * - tree, capture
     - +184.4 ps
     - +10.0 ps
     - 3 (release 1.0's build: 4)
     -
   * - tree, shift
     -
     - +9.7 ps
     - 700
     -
   * - global route
     - +163.4 ps
     - +10.0 ps
     - 94
     - 0

The capture stage added three hold buffers where release 1.0's build, with
the crossings between ``scan_clk`` and ``dac_clk`` still held for hold,
added four, so the new hold cuts change little on this layout. The global
route has no overflow and setup holds 163 ps of margin at SS, so the build
went on to detailed routing: 0 router violations and 286,238 um of wire
after 2,342 s. The ECO rounds on its extracted wires read, before their
repairs, as release 1.0's build did in release 1.3's third release run:

.. code-block:: text

   eco: func before: ss setup 188.8, ss hold 25.6, ff setup 329.3, ff hold 4.5 ps      (release 1.0: 148.4, 27.9, 325.1, 0.9)
   eco: capture before: ss setup 189.8, ss hold 21.5, ff setup 330.6, ff hold -7.0 ps  (release 1.0: 150.3, 14.6, 326.5, -13.1)
   eco: ports added 227 cells                                                         (release 1.0: 230)

The end of the session stopped the build in its ECO rounds, before the
second route. It has no final database, sign-off run or own check yet.

cts-4: the DAC register tree without its split buffer
=====================================================

The second attempt at the DAC tree's insertion margin, after the hand-built
trunk of cts-3-trunk. It was run on route-3's placement (``3_place.odb``)
with the tree stage of commit 7441fae and the change below, and judged at
the tree stage and on a global route without repair. Nothing was detail
routed, so there is no figure on final wires yet.

Where the time goes
-------------------

On route-3 the latest DAC sinks are the 56 ``dac_data`` output registers at
the east edge, 5 um from the clock controller's merge cell. Their clock runs
70 um west to the register tree's root and then about 170 um back east:

.. list-table:: Latest DAC sink of route-3, SS, late rise
   :header-rows: 1

   * - Driver
     - Cell delay, tree stage / final (ps)
     - Wire delay, tree stage / final (ps)
     - Net
   * - ``dac_clk`` port, fast gate
     - 30.0 / 30.5
     - 0.2 / 0.2
     - 9.8 um
   * - ``u_merge`` OR2x6
     - 35.0 / 33.7
     - 18.5 / 13.0
     - 104 um on M6 and M5, with the root's rule
   * - ``clkbuf_regs_0_`` BUFx24
     - 40.8 / 37.3
     - 0.4 / 0.2
     - 0.4 um, one load
   * - five tree levels
     - 144.0 / 141.8
     - 35.9 / 47.0
     - 256 um by bounding box, 300 um routed
   * - leaf BUFx16f
     - 35.9 / 36.7
     - 0.8 / 3.8
     - 18 um
   * - sink
     - 341.6 / 344.1
     -
     -

When one root net holds both clock gates and registers, the tree builder
splits the registers off behind a buffer of their own
(``dac_clk_int_regs for registers has 3491 sinks``) and places it beside the
register tree's root buffer. That buffer drives 0.4 um and costs 37 to 41 ps
on every ungated DAC register. The root's position on the east edge costs
another 25 to 30 ps of trunk, but moving the clock controller is a floorplan
change and was not tried.

Change
------

After the tree is built, ``flow/cts.tcl`` moves the register tree's root
buffer onto the merge net and removes the split buffer. It stops if the
split buffer drives anything but one buffer. Alone, that cut the latest
sink to 316.2 ps but left the correlator's gated branch 13.8 ps early, inside
the old 15 ps tolerance, and skew rose to 53.5 ps. The branch balance was
therefore made finer: BUFx12f as the delay cell (21 ps a step, against 30 ps
for BUFx4), a tolerance of 10 ps for delays and 15 ps for moves up, one
branch changed a pass, and a gate that moved up may still take a delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - route-3 tree stage
     - cts-4 tree stage
   * - DAC insertion min / mean / max (ps)
     - 294.6 / 321.4 / 341.6
     - 280.4 / 297.5 / 320.8
   * - DAC skew, and DAC to control (ps)
     - 47.0
     - 40.4
   * - Feedback min / max (skew) (ps)
     - 174.3 / 198.2 (23.8)
     - 187.7 / 208.4 (20.8)
   * - Control min / max (ps)
     - 317.8 / 321.7
     - 282.8 / 286.7
   * - Port registers' largest offset from the DAC mean, ``in_data`` /
       ``frame_strobe`` / ``dac_data`` (ps)
     - 9.2 / 1.8 / 20.2
     - 10.8 / 3.4 / 18.7
   * - Func setup at SS / hold at FF (ps)
     - +188.7 / +9.9
     - +188.7 / +9.9
   * - Hold buffers, func / capture / shift
     - 2,249 / 6 / 668
     - 2,201 / 8 / 715
   * - Global route estimate, DAC max (skew) (ps)
     - 356.3 (55.5)
     - 331.3 (46.3)

The latest DAC sink gains 20.8 ps at the tree stage and 25.0 ps on the global
route estimate. Route-3's global route estimate read 12.2 ps above its final
figure of 344.1 ps. If that offset holds, the change lands near 319 ps on
final wires, 31 ps under the limit, but that is an inference.

On the current design
---------------------

Run route-5 carries the change on the current RTL with the spare cells. Its
first detailed route, extracted (the SPEF that the first ECO round writes)
and checked by ``scripts/check_clocks.tcl`` at SS, against route-3's first
route read the same way:

.. list-table::
   :header-rows: 1

   * - Item
     - route-3, first route
     - route-5, first route
   * - DAC insertion min / mean / max (ps)
     - 277.8 / 303.6 / 332.2
     - 250.0 / 275.2 / 300.7
   * - DAC skew, and DAC and control (ps)
     - 54.4
     - 50.7
   * - Feedback min / max (skew) (ps)
     - 170.1 / 189.8 (19.6)
     - 184.1 / 202.9 (18.8)
   * - Control min / max (skew) (ps)
     - 313.2 / 317.7 (4.5)
     - 292.2 / 295.9 (3.8)

Route-3's DAC maximum grew by 11.9 ps from its first route to its final
wires (332.2 to 344.1 ps). The same growth would put route-5 near 313 ps,
37 ps under the limit, but route-5 did not reach its final wires.

Not run or not checked
----------------------

* No final wires of the change, so the criterion for keeping it (20 ps of
  margin on final wires with no worse skews and port-register arrivals) is
  not yet decided, although the first route of route-5 gives 49.3 ps of
  margin with 3.7 ps less DAC skew than route-3 at the same point. The
  port-register arrivals were not compared.
* The feedback tree's maximum rose 10 ps with the finer balance (its skew
  fell), seen at the tree stage only.
* The 21 ps step of a BUFx12f delay was measured ahead of one gate only.
* The tree stage took 1,041 s against 460 s on a loaded machine, so the two
  times are not comparable.
* At the tree stage both ends of the DAC range lie in the correlator's gated
  subtree (one buffer drives 16 leaves over 101 um). On the global route the
  ``dac_data`` registers are latest again, 28.6 ps over the mean, and giving
  the east-edge leaves a buffer of their own is the next candidate.

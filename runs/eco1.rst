eco1: ECO 1, offset-binary samples on release 1.0's layout
==========================================================

``make eco1 eco1-gds`` ran on route-7's final database (release 1.0, rebuilt
from an empty build folder, equal to route-6). The stage went through four
versions on that database in the same build folder, each described below
with the requirement that it failed. The figures here come from the third,
at commit b00da0c, and the fourth, at commit 49b10af, which differs from it
only in the routing layer range that it leaves in the database; its edits,
links and figures repeat the third's (release 1.1's release run,
`release-1.1 <release-1.1.rst>`_).

Edits
-----

The final netlist has the shape that the plan expects, so the stage took the
QN move and used no spare (design review E3 and E4). Its log:

.. code-block:: text

   dac_data[13]: port buffer output9482 moved from net9464 (u_fir/_0618_ out) to u_fir/_0018_ (u_fir/dac_data\[13\]$_SDFF_PP0_ QN)
   dac_data[27]: port buffer output9497 moved from net9479 (u_fir/_0632_ out) to u_fir/_0032_ (u_fir/dac_data\[27\]$_SDFF_PP0_ QN)
   dac_data[41]: port buffer output9513 moved from net9495 (u_fir/_0646_ out) to u_fir/_0046_ (u_fir/dac_data\[41\]$_SDFF_PP0_ QN)
   dac_data[55]: port buffer output9528 moved from net9510 (u_fir/_0605_ out) to u_fir/_0004_ (u_fir/dac_data\[55\]$_SDFF_PP0_ QN)
   edits: 8 nets edited, dont_touch cleared and set again on 0 objects
   route: 52040 nets held, 4 links and 0 edited nets to route
   route: detailed route took 1.5 min, 0 router violations, 0 nets left without a wire
   fill: 0 filler cells added, 313628 cells in all

The nets and layers that changed, from ``eco1_wires.py`` on release 1.0's DEF
and the ECO's:

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.0
     - ECO 1
   * - ``net9464`` (``_0618_`` out, bit 13)
     - M2 to M4, 7.43 um
     - no wire (driver only)
   * - ``net9479`` (``_0632_`` out, bit 27)
     - M2, M3, 2.84 um
     - no wire
   * - ``net9495`` (``_0646_`` out, bit 41)
     - M2 to M4, 2.88 um
     - no wire
   * - ``net9510`` (``_0605_`` out, bit 55)
     - M2, M3, 1.69 um
     - no wire
   * - ``u_fir/_0018_`` (QN, bit 13)
     - M2, M3, 1.24 um
     - M2 to M4, 9.28 um
   * - ``u_fir/_0032_`` (QN, bit 27)
     - M2 to M4, 5.85 um
     - M2 to M4, 8.59 um
   * - ``u_fir/_0046_`` (QN, bit 41)
     - M2 to M6, 6.98 um
     - M2 to M6, 9.77 um (old wire kept, link on M2 to M4)
   * - ``u_fir/_0004_`` (QN, bit 55)
     - M2 to M6, 8.64 um
     - M2 to M6, 10.17 um (old wire kept, link on M2 to M4)

Every via is between M1 and M4 on the new links. The stage took 40 s to
edit, 121 s to route (the detailed route itself 1.5 min, four nets) and 79 s
to refill, write and extract, then 188 to 254 s for each of the six port
timing sessions, which ran three at a time, and the GDS.

.. image:: eco1-nets.png
   :width: 500

The QN nets of the four MSBs in a 13 by 15 um window of the east strip, with
cell outlines (``make eco1-image``). The four port buffers sit at the right.

Slack of the MSB ports
----------------------

Before (route-7) and after (ECO 1), in ps, on each database's own extracted
wires, from ``eco1_ports_MODE_LABEL.txt``. The last row of each mode is the
worst of all 56 ``dac_data`` ports.

.. list-table::
   :header-rows: 1

   * - Mode, port
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func and capture, ``[13]``
     - 292.6 / 295.1
     - 140.5 / 140.0
     - 374.8 / 374.9
     - 71.0 / 71.3
   * - func and capture, ``[27]``
     - 293.4 / 299.0
     - 141.6 / 135.8
     - 375.1 / 376.9
     - 71.2 / 69.4
   * - func and capture, ``[41]``
     - 286.8 / 293.2
     - 148.2 / 142.2
     - 372.4 / 374.2
     - 74.0 / 72.0
   * - func and capture, ``[55]``
     - 287.1 / 292.4
     - 147.2 / 142.9
     - 372.8 / 373.9
     - 73.6 / 72.3
   * - func and capture, all ``dac_data``
     - 242.1 / 242.1
     - 129.5 / 129.5
     - 353.3 / 353.3
     - 64.6 / 64.6
   * - shift, ``[13]``
     - 6793.8 / 6796.2
     - 139.5 / 139.0
     - 6875.6 / 6875.7
     - 70.2 / 70.5
   * - shift, ``[27]``
     - 6794.6 / 6800.2
     - 140.6 / 134.8
     - 6875.9 / 6877.7
     - 70.4 / 68.6
   * - shift, ``[41]``
     - 6788.0 / 6794.4
     - 147.2 / 141.2
     - 6873.1 / 6875.0
     - 73.2 / 71.3
   * - shift, ``[55]``
     - 6788.2 / 6793.5
     - 146.2 / 141.9
     - 6873.6 / 6874.7
     - 72.9 / 71.6
   * - shift, all ``dac_data``
     - 6743.3 / 6743.3
     - 128.5 / 128.5
     - 6854.1 / 6854.1
     - 63.8 / 63.8

func and capture read the same at these ports. The paths lose an ``INVx1``
and gain 1.5 to 8 um of link wire, so setup gains 0.1 to 6.4 ps and hold
loses up to 6.0 ps at SS and 2.0 ps at FF. The worst MSB hold at FF is
68.6 ps against a budget of 0, and the worst ``dac_data`` port is still a bit
that the ECO did not touch, so the port figures of release 1.0 stand.

How the route step was reached
------------------------------

**Plain incremental route (not run on txeq).** The stage's first version
routed the edited nets as the post-route ECO stage does: an incremental
global route and a detailed route over the whole die, with every other net
keeping its wire and guides. It was tried first on a small routed block, the
flow scripts' ``gcd`` example on the same platform, with one edit of the same
kind (an inverter's only load moved from its output net to its input net).
The inverter's output net, left with its driver alone, kept its old guides,
and the router stopped on ``[ERROR DRT-0222] Pin _271_/Y is not visited by
any guide``; the stage now clears the guides of every edited net. With that
fixed, the route converged (4 markers, then 0), but the DEF had new wiring
on eight nets: the two edited nets and six neighbours, three of them clock
nets (``clk``, ``clknet_0_clk``, ``clknet_2_1__leaf_clk``), each with moved
segments. That is design review E5, and nothing but the sign-off goals would
have shown it.

Clearing the guides of every other net left the router unable to clear its
markers (47, then 77). Holding the other nets as special wiring with their
pins connected routed clean, but the router then stopped on ``[ERROR
DRT-0300] Preferred access point is not found`` before it wrote a wire. The
form that works holds each net with its wire detached, its shapes copied
into special wiring, its pins disconnected and its guides cleared; on the
trial block only the two edited nets then differed from the original DEF.

**Full reroute of the QN nets (run on txeq, dropped).** With every other net
held, the second version destroyed and rerouted the four QN nets whole. It
routed clean in 1.5 min, but two QN nets (``u_fir/_0004_`` and
``u_fir/_0046_``) reach M5 and M6 on their way to the scan path, and the new
route of ``u_fir/_0004_`` also took M7, so the frozen layers M6 and M7 would
have changed. The stage was stopped before its GDS.

**Links (kept).** A net that gains a pin now keeps its wire. The new pin and
the inverter's input, already on the QN net, move to a temporary net, which
is routed on M2 to M5 with everything else held, and its wire is appended to
the QN net's wire. Sign-off's frozen check on this database, run alone
before the whole run, read 0 changes on every kept item and on V5, M6, V6,
M7 and V7, with ``nets_rerouted`` 8 and no cell added, removed or moved.

**Routing layer range (fixed at 49b10af).** The link route sets the routing
layers to M2 to M5, and the database keeps that range. The project's
floorplan check on the ECO's database then failed one item, ``check: FAIL
top signal routing layer: M5 (limit M7)``, though no wire had changed above
M5. The route step now sets the flow's range again before it writes the
database and stops if the database does not hold M7 as its top layer.

Spare fallback
--------------

The fallback on the middle east cluster was run twice with
``ECO1_USE_SPARES=1``, outside ``make`` and in scratch folders, with the
stage's own scripts and steps.

* Up to its edits, on a copy of route-7's ``5_3_eco_ports.odb``, the last
  database before the second route that has the port buffers.
* Edit, route, finish and the func port report, on route-7's final database
  at commit 664854c (scratch folder, not the build's ``eco1``). It chose
  ``spare_east_1``, the middle cluster, and put ``inverter_0``,
  ``inverter_1``, ``nor2_0`` and ``nor2_1`` between the inverters and the
  port buffers on four new nets. The tie net was found from each gate's A
  pin under its renamed name (``spare_east_1_tie_low_net``), and dont_touch
  was cleared and set again on the gates and the tie net. Nine nets were
  routed whole on M2 to M5 with everything else held, in 5.5 min (72, 43, 27,
  25, 25, 9, 6, 6, 2, 2, 2, then 0 markers), 5.9 to 16.7 um each, and the
  filler placer again found no free site.

.. code-block:: text

   func, after the fallback (ps): setup SS, hold SS, setup FF, hold FF
   dac_data[13]   249.4   175.4   353.9   88.5
   dac_data[27]   258.4   170.4   357.9   85.4
   dac_data[41]   240.8   179.2   350.1   91.1
   dac_data[55]   235.7   184.8   347.4   93.4

Each MSB loses 35 to 51 ps of setup at SS against release 1.0, more than
the 15 to 30 ps that the plan estimated, and bit 55 becomes the worst
``dac_data`` port (+235.7 ps, against +242.1 for the untouched bits); hold
gains. Capture and shift, sign-off and the project's checks were not run on
this database, and it edits nine nets, one more than the configuration's goal
allows.

Bench of release 1.1
--------------------

The patched bench passes its seven runs on the patched RTL (sign-off's bench
check, 13 of 13 items, and ``make eco1-bench``). Its port word check, in run
``capture``, fails on release 1.0's RTL as it must (``make
eco1-bench-release-rtl`` at commit f65834f):

.. code-block:: text

   offset-binary dac_data 00000000000000 after edge 19 (power-up reset), expected 80020008002000, 31 of 31 words
   offset-binary dac_data 7ffdfff7ffdfff after edge 3224 (+8191 in every lane), expected ffffffffffffff, 8 of 8 words
   offset-binary dac_data 00000000000000 after edge 3235 (DAC reset in mid-stream), expected 80020008002000, 15 of 15 words
   offset-binary dac_data 80020008002000 after edge 12596 (-8192 in every lane), expected 00000000000000, 8 of 8 words
   offset-binary dac_data 00000000000000 after edge 12610 (words with in_valid low), expected 80020008002000, 4 of 4 words
   BENCH FAIL 350125 errors in test capture
   eco1-bench-release-rtl: the port word check fails on release 1.0's RTL, as it must

The patched four-state bench fails on release 1.0's RTL too (``dac_data is
00000000000000`` in the reset window), and passes on the patched RTL and on
both netlists of release 1.1 (810 samples).

Sign-off
--------

``signoff run signoff/txeq_eco1.toml --record`` on this database, at commit
b00da0c, beside release 1.0's run on route-7:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  slack        63 of 63 items passed, 468 s
   PASS  gatesim      14 of 14 items passed, 823 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txeq-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check reads 0 changes on ports, placement, base layers, pins, pin
order, outline and clock tree, and on V5, M6, V6, M7 and V7. The goals read
``cells_added``, ``cells_removed`` and ``cells_moved`` 0 (and
``cells_resized`` 0) and ``nets_rerouted`` 8. Equivalence holds the final
netlist to the patched RTL's netlist on all 98 outputs and 4,727 registers.
The bench, gate-level runs (14 of 14, the patched bench on the patched
synthesized netlist and on the ECO's final one), coverage (99.26% lines,
97.46% branches) and mutants (29 of 30, 19 of 20, the same two survivors as
release 1.0) pass on the patched sources. The block's figures equal release
1.0's but for the synthesized count, 46,202 against 46,198 (the patch adds
four inverters): setup +130.5 ps at SS, hold +14.6 ps at FF, 46.27 mW, static
drop 1.20%, 289,770 um of wire.

The project's own checks on the ECO's database all passed: views (every
read-back clean, 0 figures outside in each of the six context checks, and
``lef_pins: 328 pins, the same in both abstracts``), clock trees (the same
table as release 1.0 to 0.1 ps), floorplan and scan targets, scan shift
through 16 chains, the four-state check with the patched bench (810 samples,
mid-scale expected in the reset windows), the capture-entry timing (worst
hold 16.7 ps at FF), the clock controller check at SS and FF, and the
scan input proof in func and capture.

The abstract comparison (``eco/lef_pins.py``) was seen failing once, on a
copy of the ECO's LEF with ``dac_data[13]``'s rectangle moved by 48 nm:
``lef_pins: 1 of 328 pins differ``.

DRC over the links
------------------

Sign-off's DRC runs the deck on 45 of the die's 225 windows (a 15 by 15 grid,
about 9.7 um square), drawn from ``--seed``. ``make eco1-link-windows``
(``eco/link_windows.py``) takes the new wires, vias and patches of each net
that gained wire from release 1.0's DEF and the ECO's, and looks for a window
GDS of a sign-off run that draws all of them. In release 1.1's release run,
the window in column 14, row 6 draws the links of bits 13 and 27, and those
of bits 41 and 55, which lie in row 7, are in no window, so the script fails:

.. code-block:: text

   link u_fir/_0046_: 19 shapes in (135.837 68.625) (137.998 68.932) um, drawn whole in no window
   link u_fir/_0004_: 7 shapes in (135.801 70.083) (136.864 70.552) um, drawn whole in no window
   link u_fir/_0018_: 19 shapes in (137.673 61.713) (142.534 64.342) um, drawn whole in window1.gds
   link u_fir/_0032_: 15 shapes in (140.805 62.559) (140.914 65.124) um, drawn whole in window1.gds
   link_windows: 2 of 4 links drawn whole in one of 45 windows

The seed 1 draw holds both windows, so ``signoff run signoff/txeq_eco1.toml
--only drc --seed 1`` ran on the ECO's database at commit 664d063, and
``signoff run signoff/txeq.toml --only drc --seed 1`` on route-7's for
comparison:

.. code-block:: text

   link_windows: 4 of 4 links drawn whole in one of 45 windows
   PASS  drc          3 of 3 items passed, 1122 s
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
           note: 66706 markers lie in 17 rules that stock blocks break too, and are not judged

The deck found no marker outside the stock rules, and its 66,706 stock
markers are the same, place for place, as on release 1.0's database with the
same windows (1,615 in the window of bits 13 and 27, 1,842 in that of bits
41 and 55). The links add no DRC marker of any rule.

Not run or not checked
----------------------

* The spare fallback's sign-off, its capture and shift timing and the
  project's checks on it (above).
* The ECO's own DRC is the sign-off deck on 45 of the die's 225 windows, as
  in every run. The four links were checked in the seed 1 draw (above).
  The default draw and seed 1 together cover 79 windows; the other 146 were
  not run on the ECO's database.
* Every SRAM figure rests on the kit's typical-only views and is an estimate.

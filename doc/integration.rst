Integration notes
=================

``txeq`` is a flat hard block, and the chip places eight copies of it, one
beside each DAC. These notes give what the chip team needs to place, clock,
power and test a copy. The ports and registers themselves are specified in the
interface specification. Every figure here comes from run route-6, the
signed-off build of the current RTL and flow (layout from commit 9e747ae,
views, sign-off run and the project's own checks at commit d80df60), unless
the text names another source.

Route-6 carries the tap address reset, the crossing resync after a control
reset, the spare cells, the tree stage of run cts-4 and the post-route ECO
stage. A few figures were measured only on route-3, the previous signed-off
build, which predates all of these. Those are named as route-3's where they
appear, and they must be read again on route-6 before the chip relies on them.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a metal-only change on release 1.0's
final database (route-6, rebuilt as route-7 with every figure equal). The DAC PHY now receives offset binary on ``dac_data``, with the
most significant bit of each lane inverted, and the pins read mid-scale
(56'h80020008002000) at reset, through a DAC reset and the six cycles after
it, and whenever the filter output is zero (interface specification, Data
path). Nothing else changes at the ports or registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``dac_data`` lanes
     - two's complement
     - offset binary
   * - ``dac_data`` in and after a DAC reset
     - 56'h0
     - 56'h80020008002000
   * - hand-off views, in the build folder
     - ``views/``, ``pnr/6_final.gds``
     - ``eco1/views/``, ``eco1/pnr/6_final.gds``

The ECO changes eight nets in the east strip and no cell. The outline, the
pins and their positions, the abstract's pins, the clocks and their trees, the
supply pins and the grid, the port budgets and the scan chains are those of
release 1.0, and the abstract of release 1.1 is compared with release 1.0's.
The netlist, the SPEF and the timing models differ at the four MSB ports, so
the chip takes every view of a release from that release's own folder. The
figures in these notes are route-6's. The four MSB outputs lose one inverter
each, and their setup at SS and hold at FF, read before and after the change,
are in the ECO 1 run record.

1.25 GHz grade
--------------

The 1.25 GHz grade (``txeq1250``) is the block for the chip variant with
5 GS/s DACs. It has release 1.1's function, offset binary on ``dac_data``
included, synthesized and laid out afresh at its own clocks: from release
1.1's sources in releases 1.2 and 1.3, and since ECO 3 from ECO 3's sources,
with the withdrawn-transfer mends (run g1250-5). It keeps release 1.0's outline, pin positions and abstract pins,
so it goes into the same eight slots. These notes apply to it with the
differences below. Their figures are release 1.0's, and the grade's own come
from its sign-off run (implementation plan, section 1.25 GHz grade).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - 1.25 GHz grade
   * - ``dac_clk``
     - 1.0 GHz
     - 1.25 GHz, the 5 GS/s DAC's sample clock divided by four in the PHY
   * - ``fb_clk``
     - 1.0 GHz, any phase
     - 1.25 GHz, any phase
   * - ``ctl_clk``
     - 500 MHz
     - 625 MHz, from the same root as ``dac_clk``, rising edges aligned with
       every other ``dac_clk`` edge
   * - ``scan_clk``
     - 100 MHz, held low around each trigger in ``capture``
     - 100 MHz, held low around each trigger in ``capture``
   * - port register skew held by sign-off, fast clocks and ``ctl_clk``
     - 50 ps and 100 ps
     - 40 ps and 80 ps
   * - bound on the reset ports and ``occ_trigger``
     - 1.0 ns
     - 0.8 ns
   * - ``dac_data`` lanes
     - offset binary
     - offset binary
   * - outline, pin positions, abstract pins
     - release 1.0's
     - release 1.0's
   * - hand-off views, in the build folder
     - ``eco1/views/``, ``eco1/pnr/6_final.gds``
     - ``g1250/views/``, ``g1250/pnr/6_final.gds``

Every port budget under Port timing holds in picoseconds, so the block keeps
200 ps less inside on the DAC and feedback ports and 400 ps less on AXI4-Lite
and ``irq``. The insertion and skew limits of the trees are unchanged. The
window for the skew between ``dac_clk`` and ``ctl_clk`` (Control and DAC
clock alignment) and the lead of the ``scan_en`` fall (At-speed capture) are
the grade's own.

The grade draws more power. The plan expected about a quarter more dynamic
power from the faster clock, about 53 mW on route-6's workload figures before
the leakage of the faster cells. The grade's sign-off run (run g1250-2) gives
52.97 mW on the ``workload`` run at TT, against release 1.1's 46.27 mW, and a
static drop of 1.38% on VDD and 1.34% on VSS, which leaves the chip about
0.6% at the M9 straps instead of 0.80%. The grade from ECO 2's sources (run
g1250-3) gives 53.00 mW and the same drop, and the grade from ECO 3's
sources (run g1250-5) 53.01 mW and the same drop. As for every release, the SRAM share
rests on the kit's typical-only fakeram views, so the figure is an estimate.

The chip takes every view of the grade from the grade's own build folder,
``build/g1250`` (``make g1250-views``), and uses it in each of the eight slots.
The grade has the same views as release 1.0: GDS, an abstract whose pins
equal release 1.0's, a netlist, SPEF at SS and FF, block constraints for each
mode, and a Liberty timing model for each mode and corner, written at the
grade's clocks. No view of release 1.0 or 1.1 stands in for one of the grade's.

Low-power build
---------------

The low-power build (``txeq-lp``) is the block for the chip's next
tape-out, which asks each of the eight copies for at most 43.0 mW on the
testbench's ``workload`` run. It has release 1.1's function, offset binary
on ``dac_data`` included, at the 1.0 GHz clocks, built with the power patch
on release 1.1's sources in release 1.3 (run lp-5), on ECO 2's sources in
ECO 2 (run lp-6) and on ECO 3's sources since ECO 3 (run lp-7), and it keeps release 1.0's outline, pin positions
and abstract pins, so it goes into the same eight slots (implementation
plan, section Low-power build). These notes apply to it with the
differences below, whose figures come from its sign-off runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Low-power build, release 1.3 (run lp-5)
     - Low-power build from ECO 3's sources (run lp-7)
   * - clocks, port budgets, modes, pins, registers
     - as in these notes
     - the same
     - the same
   * - a write, read or command withdrawn before its handshake
     - can be carried out
     - can be carried out
     - has no effect and no response
   * - workload power at TT, 2.0 mW for each SRAM included
     - 46.27 mW
     - 42.23 mW; eight copies about 338 mW instead of 370 mW
     - 42.22 mW
   * - setup slack at SS, ``func`` and ``capture``
     - +130.5 ps
     - +69.6 ps
     - +118.05 ps
   * - tap memory's clock
     - the ungated DAC clock
     - behind a clock gate enabled by the memory's own enable; the memory's
       function at its ports is unchanged
     - the same as release 1.3's
   * - window for the ``ctl_clk`` edge against the ``dac_clk`` edge
     - 21.9 ps late, 82.5 ps early at FF
     - 17.7 ps late, 92.8 ps early at FF (Control and DAC clock alignment)
     - 16.4 ps late, 92.4 ps early at FF
   * - hand-off views, in the build folder
     - ``eco1/views/``, ``eco1/pnr/6_final.gds``
     - ``lp/views/``, ``lp/pnr/6_final.gds`` at commit 3f925bd
     - ``lp/views/``, ``lp/pnr/6_final.gds``

The chip takes every view of the build from ``build/lp`` (``make
lp-views``): GDS, an abstract whose 328 pins equal release 1.0's, a netlist,
SPEF at SS and FF, block constraints for each mode, and a Liberty timing
model for each mode and corner, each corner written in a session of its
own. No view of release 1.0 or 1.1 stands in for one of the build's. The
late side of release 1.3's build's clock window is 4.2 ps narrower than
release 1.1's at FF, and the early side of the build from ECO 2's sources
1.5 ps narrower, so a chip that keeps release 1.1's window is not enough for
either. The two layouts differ, so the chip takes the views and the window
row of the one that it carries.

1.0 GHz block from ECO 3's sources
----------------------------------

The 1.0 GHz block from ECO 3's sources (``txeq-std``) is release 1.1's
function with the mends of ECO 2 and ECO 3: a transfer that a master
withdraws before its handshake has no effect, and one whose valids fall at
any moment has its whole effect or none (interface specification,
Transfers), and the tester keeps ``scan_clk`` low around each trigger in
``capture`` (At-speed capture, step 4). It is synthesized and laid out
afresh at the 1.0 GHz clocks and keeps release 1.0's outline, pin positions
and abstract pins, so it goes into the same eight slots (implementation
plan, sections ECO 2 and ECO 3). These notes apply to it with the
differences below, whose figures come from its sign-off run (run std-2).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - 1.0 GHz block from ECO 3's sources
   * - clocks, port budgets, modes, pins, registers
     - as in these notes
     - the same
   * - a write, read or command withdrawn before its handshake
     - can be carried out
     - has no effect and no response, whenever the valids fall
   * - workload power at TT, 2.0 mW for each SRAM included
     - 46.27 mW
     - 46.24 mW
   * - setup slack at SS, ``func`` and ``capture``
     - +130.5 ps
     - +133.0 ps
   * - window for the ``ctl_clk`` edge against the ``dac_clk`` edge
     - 21.9 ps late, 82.5 ps early at FF
     - 11.7 ps late, 93.5 ps early at FF (Control and DAC clock alignment)
   * - lead of the ``scan_en`` fall at SS, SE pins
     - 1,138.5 ps
     - 1,248.3 ps, inside the 1.5 ns of At-speed capture, step 2
   * - hand-off views, in the build folder
     - ``eco1/views/``, ``eco1/pnr/6_final.gds``
     - ``std/views/``, ``std/pnr/6_final.gds``

The chip takes every view of the build from ``build/std`` (``make
std-views``): GDS, an abstract whose 328 pins equal release 1.0's, a
netlist, SPEF at SS and FF, block
constraints for each mode, and a Liberty timing model for each mode and
corner, each corner written in a session of its own. No view of release 1.0
or 1.1 stands in for one of the build's. The late side of its clock window
is 10.2 ps narrower than release 1.1's at FF, so a chip that keeps release
1.1's window is not enough for it.

Outline and pins
----------------

The die is 145.152 um wide and 145.800 um tall (21,163 um²), and the rows start
2.16 um inside each edge. The abstract (``views/txeq.lef``) has class
``BLOCK`` with its origin at the lower left corner. On route-6 it obstructs the
whole outline on every layer from M1 to M9, so no chip signal can be routed
over the block. The supply pins are the M9 straps given under Power.

Every signal pin is a rectangle of 0.024 by 0.084 um at the die edge, on M4 at
the west and east edges and on M5 at the north and south edges, with pins at
least 0.096 um apart. The table gives the pin centres of route-6, as y on the
west and east edges and x on the north and south edges. They were read from the
final DEF, and the abstract has the same 326 pins. Every pin sits where it sat
on route-3.

.. list-table::
   :header-rows: 1
   :widths: 12 34 22 32

   * - Edge, layer
     - Ports
     - Position (um)
     - Order
   * - west, M4
     - ``in_data[63:0]``, ``in_valid``
     - y 69.852 to 75.996
     - 65 adjacent pins, bits in no fixed order, ``in_valid`` at 71.196
   * - east, M4
     - ``dac_data[55:0]``
     - y 65.244 to 70.620
     - bit 0 at the south end, rising with the bit
   * - east, M4
     - ``dac_clk``
     - y 67.932
     - between ``dac_data[27]`` and ``dac_data[28]``
   * - east, M4
     - ``obs_data[47:0]``
     - y 72.924 to 77.532
     - bit 0 at the south end, rising with the bit
   * - east, M4
     - ``fb_clk``
     - y 75.228
     - between ``obs_data[23]`` and ``obs_data[24]``
   * - north, M5
     - ``axi_awaddr[13:0]``, ``axi_araddr[13:0]``
     - x 59.292 to 70.428
     - all 119 north pins are adjacent and interleaved over x 59.292 to
       70.620
   * - north, M5
     - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - x 62.172 to 70.620
     -
   * - north, M5
     - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_bresp[1:0]``
     - x 59.772 to 70.524
     -
   * - north, M5
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_rready``,
       ``axi_bready``
     - x 62.076 to 69.180
     -
   * - north, M5
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
       ``axi_rvalid``
     - x 60.252 to 68.700
     -
   * - north, M5
     - ``irq``, ``ctl_clk``
     - x 65.340, 66.588
     -
   * - north, M5
     - ``temp_code[2:0]``, ``frame_strobe``
     - x 61.884 to 67.452, 70.044
     -
   * - north, M5
     - ``ctl_rst_n``, ``fb_rst_n``, ``dac_rst_n``
     - x 59.964, 61.980, 64.764
     -
   * - south, M5
     - ``scan_in[15:0]``
     - x 2.172 to 3.612
     - by name: ``scan_in[0]``, ``[10]`` to ``[15]``, ``[1]`` to ``[9]``
   * - south, M5
     - ``scan_out[15:0]``
     - x 71.868 to 73.500
     - bits in no fixed order, with ``scan_clk`` and ``scan_mode`` among
       them
   * - south, M5
     - ``scan_en``, ``occ_trigger``, ``scan_clk``, ``scan_mode``
     - x 71.676, 71.772, 72.156, 73.404
     -

The floorplan fixes the edge and layer of every port, keeps ``dac_data`` and
``obs_data`` in bit order with their clocks in the middle, and holds
``dac_data`` to the south half of the east edge and ``obs_data`` to the north
half. The pin placer picks the tracks inside those limits from the placement,
so a rebuild can move pins along their edge. The abstract of each build gives
its own positions.

Clocks
------

Every clock enters at its own pin. The block generates no clock and forwards
none.

.. list-table::
   :header-rows: 1
   :widths: 12 18 32 20 18

   * - Port
     - Pin
     - Requirement
     - First cell inside
     - Register and SRAM clock pins
   * - ``dac_clk``
     - east, M4, y 67.932
     - 1.0 GHz, the DAC sample clock divided by four in the PHY
     - clock controller ``u_occ_dac``
     - 4,525
   * - ``fb_clk``
     - east, M4, y 75.228
     - 1.0 GHz, forwarded by the observation ADC with ``obs_data``, any phase
     - clock controller ``u_occ_fb``
     - 72
   * - ``ctl_clk``
     - north, M5, x 66.588
     - 500 MHz from the same root as ``dac_clk``, rising edges aligned with
       every other ``dac_clk`` rising edge
     - glitch-free clock mux ``u_ctl_mux``
     - 165
   * - ``scan_clk``
     - south, M5, x 72.156
     - 100 MHz from the tester, may be stopped in functional mode
     - scan legs of both controllers and of ``u_ctl_mux``
     - every register, in the test modes

The pin counts are those that each tree reaches in ``func`` on route-6, with
the 86 spare flops in the DAC tree. They leave out the controllers' own flops
(19 in each clock controller, 3 in the mux), which run on the port clock ahead
of the gate and feed only its enable.

Each fast clock enters its clock controller at the pin. In functional mode the
controller passes the clock through one gating cell and one merge cell. The
same cells carry the at-speed pulses in capture mode, so both modes see one
tree.

Insertion
~~~~~~~~~

The neighbouring transmit chains are matched to the insertion below.
Each figure is the late rising arrival at a clock pin, from the edge at the
port, on route-6's final database with its extracted wires and the ``func``
constraints. It includes the constraints' 5% late derate on cells and wires, so
the figure without derate is the table's divided by 1.05 (for example, the DAC
tree's mean at SS is 269.3 ps without it).

.. list-table:: Insertion and skew on route-6's final wires at SS (ps)
   :header-rows: 1

   * - Tree
     - Clock pins
     - Min
     - Mean
     - Max
     - Skew
   * - ``dac_clk``
     - 4,525
     - 255.2
     - 282.8
     - 307.3
     - 52.1
   * - ``fb_clk``
     - 72
     - 185.2
     - 189.5
     - 203.0
     - 17.8
   * - ``ctl_clk``
     - 165
     - 293.6
     - 295.4
     - 297.5
     - 3.9
   * - ``dac_clk`` and ``ctl_clk`` together
     - 4,690
     - 255.2
     - 283.3
     - 307.3
     - 52.1

The specification's limits are 350 ps of insertion and 80 ps of skew, held at
SS. The table is the tree check, ``make check-clocks`` with ``CLOCK_DB`` set to
route-6's ``6_final.odb`` and its ``6_final.spef``, which passes. The tree
check reports SS only, and no session has read every clock pin of route-6 at
FF.

Sign-off reads the clock at the port registers, those that take or drive a
port, at every corner, and holds their skew to 50 ps on the fast clocks and
100 ps on ``ctl_clk``. The table gives route-6's figures in ``func``, and
``capture`` gives the same on the fast clocks.

.. list-table:: Port registers on route-6's final wires, ``func`` (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean
     - SS skew
     - TT mean
     - TT skew
     - FF mean
     - FF skew
   * - ``dac_clk``
     - 125
     - 260.8
     - 16.3
     - 197.4
     - 15.4
     - 162.4
     - 14.9
   * - ``fb_clk``
     - 48
     - 146.6
     - 26.9
     - 108.6
     - 20.6
     - 88.5
     - 17.5
   * - ``ctl_clk``
     - 100
     - 271.0
     - 4.5
     - 202.8
     - 3.7
     - 164.8
     - 3.3

In ``shift`` the 231 port registers on ``scan_clk`` read a mean of 360.7 ps and
a skew of 91.1 ps at SS (226.8 and 56.9 ps at FF), against a limit of 500 ps.

The DAC to control skew is the DAC tree's own, because every control sink lies
inside the DAC tree's spread. The control tree's mean is 12.6 ps later than the
DAC tree's at SS, and at the port registers 10.2 ps later at SS and 2.4 ps
later at FF. ``scan_clk`` has no insertion limit, and the tree check does not
measure it.

Route-6 is the first routed build of the tree stage of run cts-4, which removes
the buffer that split the DAC registers off the merge net and balances the
gated branches more finely. Against route-3's final wires, the DAC tree's
latest arrival fell from 344.1 to 307.3 ps and its skew from 63.4 to 52.1 ps,
and the control tree's latest arrival from 319.1 to 297.5 ps. A chip that was
matched to route-3's insertion must be matched again.

Control and DAC clock alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dac_clk`` and ``ctl_clk`` are created at their pins with no latency and timed
together, so the block assumes that their rising edges meet at its pins. Any
skew between the two pins adds to the paths between the domains, and hold on
those paths sets the window that the chip must keep its own skew in. ``make
crossings-integration`` reads it on a final database and its SPEF, in
``func``, with one corner loaded per session: how late ``ctl_clk`` may come is
the hold slack from ``dac_clk`` to ``ctl_clk``, and how early it may come is
the hold slack the other way, each capped by the setup slack in the opposite
direction. The figures include the 10 ps hold uncertainty.

.. list-table:: Window for the ``ctl_clk`` edge against the ``dac_clk`` edge (ps)
   :header-rows: 1

   * - Build, final database
     - Late at FF
     - Early at FF
     - Late at SS
     - Early at SS
   * - releases 1.0 and 1.1 (both layouts below)
     - 21.9
     - 82.5
     - 63.2
     - 183.1
   * - 1.25 GHz grade (release 1.2's release run)
     - 30.2
     - 87.7
     - 74.8
     - 207.0
   * - low-power build, release 1.3 (run lp-5)
     - 17.7
     - 92.8
     - 60.0
     - 211.1
   * - 1.0 GHz block from ECO 3's sources (run std-2)
     - 11.7
     - 93.5
     - 43.2
     - 216.4
   * - 1.25 GHz grade from ECO 3's sources (run g1250-5)
     - 20.3
     - 90.7
     - 20.7
     - 209.8
   * - low-power build from ECO 3's sources (run lp-7)
     - 16.4
     - 92.4
     - 55.1
     - 209.9

Release 1.0's build has given two layouts from the same inputs. Route-7 and
release 1.3's release run rebuilt the released one (setup +130.5 ps at SS),
whose window is 27.0 ps late and 82.5 ps early at FF and 68.3 and 183.1 ps
at SS. Release 1.2's release run gave another, whose first detailed route
laid different wires (setup +132.0 ps at SS), with 21.9 and 85.8 ps at FF
and 63.2 and 191.6 ps at SS. The row for releases 1.0 and 1.1 is the
narrower side of each, so it holds on both. ECO 1 changes no net of these
paths, and its database gives the same window as release 1.0's in each run.
Release 1.2 gave the variant's figures alone, 3.3 ps too wide on the early
side at FF for the released layout, and release 1.3's release run found it.

Until release 1.2 these notes gave route-3's window (32.4 ps late and
62.9 ps early at FF), which is 10.5 ps too wide on the late side for the
released layout. The chip must keep the skew between the two pins inside the
row of the build that it carries.

The builds since ECO 2 are new layouts, and their rows are narrower than
the rows of their released layouts on at least one side, so
``tests/scan/crossings.mk`` gives each build its own row. In the 1.0 GHz
block the late side is held by the hold of ``u_mem_access/ack_resync`` to
``u_regs/req_resync`` (11.7 ps at FF). In the grade it is held at FF by the
same hold (20.3 ps) and at SS by setup, from the slave's decision flop
``u_regs/taken`` through the register multiplexers to ``u_taps/mem_addr``,
which leaves 20.7 ps at 800 ps, so at SS a late ``ctl_clk`` edge costs the
grade setup before it costs hold. In the low-power build it is held by the
hold of ``u_mem_access/events[3]`` to ``u_regs/events_q[3]`` (16.4 ps at
FF).

Port timing
-----------

Every budget below is written in ``constraints/common.tcl``. A budget against a
mean arrival counts from the clock edge as it reaches the block's registers on
average, not from the pin. For example, a chip register that launches
``in_data`` on a clock that arrives together with the block's mean DAC arrival
may use 400 ps of the cycle up to the pin.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Ports
     - Modes
     - Reference
     - Budget outside the block
   * - ``in_data``, ``in_valid``
     - ``func``, ``capture``
     - ``dac_clk``, mean arrival
     - input 400 ps
   * - ``dac_data``
     - ``func``, ``capture``
     - ``dac_clk``, mean arrival
     - output 500 ps
   * - ``obs_data``
     - ``func``, ``capture``
     - ``fb_clk`` at its pin
     - input 450 ps
   * - ``temp_code``, ``frame_strobe``
     - ``func``, ``capture``
     - ``dac_clk``, mean arrival
     - input 500 ps
   * - AXI4-Lite, ``irq``
     - ``func``
     - ``ctl_clk``, mean arrival
     - 800 ps each way
   * - AXI4-Lite, ``irq``
     - ``capture``, ``shift``
     - ``scan_clk``, mean arrival
     - 3.0 ns each way
   * - ``in_data``, ``in_valid``, ``obs_data``, ``temp_code``,
       ``frame_strobe``, ``dac_data``
     - ``shift``
     - ``scan_clk``, mean arrival
     - 3.0 ns each way
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - ``scan_clk``, mean arrival
     - 3.0 ns each way
   * - ``occ_trigger``
     - every mode
     - asynchronous
     - 1.0 ns to the first stage of each controller's trigger synchronizer
   * - ``dac_rst_n``, ``fb_rst_n``, ``ctl_rst_n``
     - every mode
     - asynchronous
     - 1.0 ns to the reset synchronizers and their bypass gates, and in
       ``shift`` and ``capture`` through the bypass to the endpoints behind
       it (1,292 on route-3, not counted on route-6)
   * - ``scan_mode``, ``scan_en``
     - every mode
     - static
     - none, held by case analysis

Hold budgets are zero at every port, and the asynchronous inputs have no hold
check. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver, clocks included,
and outputs with a 10 fF load.

Some ports are not timed in every mode. ``scan_in`` has a false path in
``func`` and ``capture``, where ``scan_en`` is low and no scan flop selects SI,
and ``scan_out`` is held low there by ``scan_en``. The constraints give
``scan_en`` a budget of 3.0 ns, but every mode holds it constant, so no mode
times it, and no check bounds its delay to the SE pins of the 4,644 chain
flops and of the clock gates.

Resets
------

``dac_rst_n``, ``fb_rst_n`` and ``ctl_rst_n`` are active low and may be
asserted asynchronously in any order. Each is synchronized inside the block.
The domain's logic sees the assertion at its third clock edge after the pin
falls and leaves reset at the fourth to fifth edge after the pin rises. At
power-up each pin must be held low for at least 16 cycles of its clock,
because the domain clocks start through the clock controllers a few cycles
after the pin clocks. The DAC domain's power-up reset must be released, with
``dac_clk`` running through it, before firmware issues its first memory
access or command, or that access may be answered without taking effect
(design review, row U1).

While a domain's logic is in reset, none of its ports takes a transfer. The
table gives what each port does during the reset and right after it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Ports
     - During reset
     - Right after it
   * - DAC
     - ``in_data``, ``in_valid``
     - words are taken as zeros
     - the word at the first edge after release is filtered with zero
       history and the identity taps
   * - DAC
     - ``dac_data``
     - zero samples (56'h0, or mid-scale in release 1.1)
     - zero samples for six more cycles, then the output of the first word
       taken after release
   * - DAC
     - ``temp_code``, ``frame_strobe``
     - no load starts and a strobe does nothing
     - an armed selection is loaded in NTAPS cycles, and the next strobe
       after the load swaps it in
   * - DAC
     - AXI4-Lite accesses to the memories and ``COMMAND``
     - answer SLVERR with no effect
     - served as usual
   * - control
     - AXI4-Lite, ``irq``
     - every ready and valid output low, no transfer taken, ``irq`` low
     - registers at their reset values and the selection disarmed, and an
       access in the first cycle after release is served
   * - feedback
     - ``obs_data``
     - ignored, and a running capture ends with the abort status
     - a new capture records ``obs_data`` once the DAC side has seen the
       release with ``fb_clk`` running

An AXI master that shares ``ctl_rst_n`` drops its valids as the pin falls,
which can be after the slave has raised its readies. In the builds from ECO
3's sources such a transfer has no effect and no response, as the interface
specification states under Transfers, and ``ctl_rst_n`` may fall at any
moment: a single flop samples the valids at the edge where the readies are
high, and every effect of the transfer follows it.

A domain may be reset alone, with the effects listed in the interface
specification. A DAC reset leaves the registers alone, and a control reset
leaves the active taps and a running capture or correlator alone.
``fb_rst_n`` may be pulsed while ``fb_clk`` is stopped.

A control reset may meet no DAC clock edge, as in ``capture`` between
triggers or with ``dac_clk`` stopped. The first memory access or command after
it then waits after its AXI handshake until ``dac_clk`` has an edge, as the
interface specification states under Transfers, and nothing is repeated or
lost. This holds for the RTL of commit 0260bd3 on, and so for route-6 and its
views, whose final netlist passed the testbench run ``control_reset`` in
sign-off's gate-level simulation. Route-3 and its views carried the earlier
crossing, in which a control reset without a DAC edge left the crossing out of
step, so that the next crossing transfer was repeated or lost (test plan,
section Control reset in ``capture``). A chip that still uses route-3's views
must keep ``dac_clk`` running through a control reset in ``func`` and give at
least one trigger while ``ctl_rst_n`` is low in ``capture``.

In ``shift`` and ``capture`` the synchronizers pass their pin straight through,
so a reset acts at the next edge of the domain's clock. The tester must change
a reset pin at least 1.0 ns before that edge in the 1.0 GHz grade and 0.8 ns
before it in the 1.25 GHz grade, the bound to which the constraints time the
reset paths, and not at the edge itself, since no hold is checked on them.

Test
----

The block has 16 scan chains on ``scan_in`` and ``scan_out``. Each chain
stays inside one clock domain, so no lockup latches are needed, and every
flop inverts, because the ASAP7 scan flop has only an inverted output. A chain
of odd length is therefore inverted from end to end. The flops of the clock
controllers, the clock mux and the reset synchronizers, the first stage of
every synchronizer and the spare flops are on no chain.

.. list-table:: Scan chains of route-6
   :header-rows: 1

   * - Chains
     - Domain
     - Flops in each
     - From ``scan_in`` to ``scan_out``
   * - 0
     - control
     - 161
     - inverted
   * - 1, 10
     - DAC
     - 315
     - inverted
   * - 2 to 9, 11 to 14
     - DAC
     - 316
     - not inverted
   * - 15
     - feedback
     - 61
     - inverted

That makes 4,644 flops, and a full load takes 316 ``scan_clk`` cycles, 3.16 us
at 100 MHz. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The scan
stitch writes the list of every chain's flops with their positions and
polarities (``pnr/scan_chains.txt`` in the build folder), and the chains can
change with each build. ``make scan-shift`` shifted through all 16 chains of
route-6's final netlist and passed.

``scan_mode`` selects the test modes and ``scan_en`` selects shift. In
functional operation the chip ties both low, as the ``func`` constraints
assume.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - each domain on its own clock
   * - ``shift``
     - 1
     - 1
     - every domain on ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - each fast domain gets two pulses of its own clock per trigger, and
       the control domain runs on ``scan_clk``

``scan_out`` is low whenever ``scan_en`` is low. The reset pins act directly
in both test modes, as described under Resets.

At-speed capture
~~~~~~~~~~~~~~~~

Both fast clocks must run during capture, since each controller synchronizes
``occ_trigger`` and ``scan_en`` on its own fast clock. One pattern goes as
follows.

1. Load the chains in ``shift`` at up to 100 MHz.
2. Lower ``scan_en`` at least 1.5 ns ahead of a ``scan_clk`` rising edge and
   give at least one more rising edge. Each controller closes its scan leg
   at that edge and keeps its fast leg shut until it has seen the scan leg
   closed. The edge itself still passes to the fast domains as a full pulse,
   with ``scan_en`` already low, so every domain takes one capture on
   ``scan_clk`` before the fast pulses, and pattern generation must count it.
   This follows from the controller's RTL (the clock gate's latch holds its
   enable while the clock is high), and the clock controller tests check it
   at every change from ``shift`` to ``capture``. On route-6's final netlist
   with SDF at SS and FF (``make occ-final``), each of the 37 changes in
   every run gave exactly one pulse at both controller outputs and at the 12
   watched registers. It rose 0.10 to 0.39 ns after the ``scan_clk`` edge,
   stayed high for 5.005 to 5.027 ns against ``scan_clk``'s 5.000 ns, and
   nothing followed it until the first trigger's pulses.

   Every path that this pulse clocks meets setup and hold on route-6's final
   netlist and SPEF at SS and FF (``make capture-entry-timing``, test plan,
   section Scan pulse into ``capture``). That covers the register, clock gate,
   SRAM and output endpoints, among them the crossings between the DAC,
   feedback and control domains, although their clock arrivals through the
   scan legs spread from 150.3 ps (feedback) to 265.3 ps (DAC) at FF. The
   smallest hold slack is 16.7 ps at FF, from an input port into the DAC
   domain (17.2 ps from DAC to DAC), and the smallest on a crossing is
   21.1 ps, from feedback to DAC. So the pulse captures reliably at every
   endpoint, and none needs to be masked for its timing. The SI pins take no
   part, since SE is low. What the pulse captures is not simulated.

   The 1.5 ns is needed because a fall of ``scan_en`` reaches the
   controllers' ``scan_on`` flops and the SE pins of the scan flops and clock
   gates well after the ``scan_clk`` edge does. A later fall closes a
   controller's scan leg one edge later, so a second full pulse reaches its
   domain, or leaves some flops shifting at the edge that should capture.
   ``make crossings-integration`` reads how far ahead of the edge the fall
   must start at SS, setup and uncertainty included:

   .. list-table:: Lead of the ``scan_en`` fall at SS (ps)
      :header-rows: 1

      * - Build, final database
        - DAC ``scan_on``
        - Feedback ``scan_on``
        - Scan flop SE
        - Clock gate SE
      * - releases 1.0 and 1.1, released layout (release 1.3's release run)
        - 731.6
        - 763.1
        - 1,138.5
        - 1,099.6
      * - release 1.0's build in release 1.2's release run
        - 743.3
        - 769.0
        - 1,127.3
        - 1,118.5
      * - 1.25 GHz grade (release 1.2's release run)
        - 694.6
        - 848.5
        - 1,262.2
        - 1,147.8
      * - low-power build, release 1.3 (run lp-5)
        - 603.5
        - 722.3
        - 1,178.8
        - 1,148.5
      * - 1.0 GHz block from ECO 3's sources (run std-2)
        - 727.3
        - 837.6
        - 1,248.3
        - 1,163.2
      * - 1.25 GHz grade from ECO 3's sources (run g1250-5)
        - 726.4
        - 847.7
        - 1,218.1
        - 1,138.6
      * - low-power build from ECO 3's sources (run lp-7)
        - 791.7
        - 931.4
        - 1,197.1
        - 1,241.8

   Until release 1.2 these notes asked for 1 ns, from the controllers alone
   on route-3, and until ECO 2 for 1.3 ns, which the 1.0 GHz block from
   ECO 2's sources (run std-1, 1,459.2 ps at its SE pins) missed. The SE pins need more, since
   ``scan_en`` reaches them through a long buffer chain. The SS bench, run by hand with seeds 3 to 12 and
   without its exclusion, showed the controllers' case: falls 0.06 to 0.59 ns
   ahead of the edge gave both domains two pulses, and a fall 0.74 ns ahead
   gave two to the feedback domain only. A tester that moves ``scan_en``
   within the 3.0 ns budget after a ``scan_clk`` rising edge, as the
   constraints assume, stays clear of it.
3. Wait 50 ns. After a change of ``scan_mode`` or ``scan_en`` the domain clocks
   may still pulse for up to 50 ns, so the functional inputs are held steady
   over that time.
4. Raise ``occ_trigger`` and hold it high for at least 4 ns, then low for at
   least 4 ns before the next trigger. Each fast domain receives exactly two
   full-width pulses of its own clock within 20 ns of the rising edge, the
   first no sooner than three fast periods after it. Keep ``scan_clk`` low
   from 5 ns before each rising edge of ``occ_trigger`` until 25 ns after it.
5. Wait at least 25 ns after the last trigger's rising edge, raise
   ``scan_en`` and unload the chains in ``shift``.

The 50 ns in step 3 covers the controller's own quiet window. Coming from
``shift``, the fast leg opens only after the scan leg's enable has cleared at a
``scan_clk`` edge, crossed a two-flop synchronizer and been followed by eight
quiet fast cycles. A trigger before that is dropped whole. On route-6's final
netlist with SDF at SS and FF, no trigger up to 16 ns after the fall of
``scan_en`` got pulses, and every trigger from 20 ns on got both (``make
occ-final``, test plan, section Clock controllers on the final netlist).

The two fast domains are pulsed by separate controllers, so paths between
them are not captured at speed. The control domain has no controller. In
``capture`` each ``scan_clk`` edge captures it at the tester's rate, and
``scan_clk`` has no phase relation to the fast pulses. The quiet window of
step 4 is what keeps the control domain's paths to and from the DAC domain
(configuration, request fields and toggle one way, acknowledge, status and
read data the other) out of a race with the pulses. A control flop's last
edge before the window comes at least 5 ns plus three fast periods ahead of
the first pulse, and its next edge at least 5 ns after the last pulse. The
constraints hold each of these paths to one fast period without clock
latency and give them no hold check, so a tester that moves ``scan_clk``
inside the window gets patterns that pass or fail with the trigger's phase.
At the 1.0 GHz clocks the bound is 1.0 ns, at the 1.25 GHz grade 0.8 ns.

Views
-----

``make views`` builds the hand-off views from the final database
(``pnr/6_final.odb`` in the build folder, after the post-route ECO stage and
fill) and reads each one back with the tool
that takes it. The views of release 1.1 come from the ECO's database in the
same way (section Release 1.1). Everything lands in ``views/`` of the build
folder except the GDS, which stays beside the database. The views are built, not committed. The
timing views are written in one OpenROAD session for each mode and corner,
with that corner's Liberty alone loaded. The sessions and checks run three at
a time on two threads each.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Mode
     - Corner
     - Make target
   * - layout
     - ``pnr/6_final.gds``
     - all
     - all
     - ``make gds``, ``make views``
   * - abstract
     - ``views/txeq.lef``
     - all
     - all
     - ``make views``
   * - netlist, without fill and tap cells
     - ``views/txeq.v``
     - all
     - all
     - ``make views``
   * - parasitics
     - ``views/txeq_ss.spef``, ``views/txeq_ff.spef``
     - all
     - SS, FF
     - ``make views``
   * - block constraints, for the netlist and SPEF
     - ``views/txeq_func.sdc``, ``_capture``, ``_shift``
     - each
     - all
     - ``make views``
   * - timing model
     - ``views/txeq_<mode>_<corner>.lib``
     - each
     - SS, FF
     - ``make views``
   * - boundary constraints, for the model
     - ``views/boundary/txeq_<mode>_<corner>.sdc``
     - each
     - SS, FF
     - ``make views``

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
values. The block constraints are the mode's own constraints, resolved on the
final wires at SS, and they name register clock pins inside the block as the
reference of each port budget. The model has no such pins, so its boundary
constraints move each budget to the clock port by that register's clock
arrival at the model's corner, the late one for ``-max`` and the early one for
``-min``. For example, the ``in_data`` budget of 400 ps at SS becomes an input
delay of 703.8 ps after the edge at ``dac_clk`` (the register's late clock
arrival is 303.8 ps with the ``BUFx4`` at the port), and its hold budget of
0 ps becomes 259.5 ps. The boundary constraints assume the budget's
``BUFx4`` driver on every input, clocks included. They leave out what acts on
inner pins, which is the synchronizer bounds of the resets and
``occ_trigger``, the crossing bounds and the SRAM derates. In ``shift``,
``scan_en`` is left free in both the model and its boundary constraints,
because OpenSTA passes no clock through a clock gate whose test enable is held
at 1.

The models are written without the ports' driving cells, because
``write_timing_model`` would count a driving cell into every arc and the top
counts its own driver again.

Read-back checks
~~~~~~~~~~~~~~~~

Every check writes ``views/checks/<name>.ok`` only when it passes, and any
failure stops ``make views``.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Held to
   * - abstract
     - OpenROAD, after the kit's technology LEF
     - size equal to the die of the final DEF, class ``BLOCK``, one pin for
       every port of the netlist and no other signal pin, every pin on its
       edge in the table below and on that edge's layer, ``VDD`` and ``VSS``
       on M9, an obstruction over the whole block on each layer from M1 to
       M7, and no warning from the reader
   * - GDS
     - KLayout's Python module
     - one top cell, ``txeq``, within the die, with as many placed instances
       as the final DEF, and no empty cell other than the fakerams
   * - each timing model
     - OpenSTA, one model a session
     - no warning or error while reading, cell ``txeq`` with every port bit of
       the netlist in the same direction (the supply pins ``VDD`` and ``VSS``
       are extra and have no arcs)
   * - netlist with the SPEF of each corner
     - OpenSTA, with the corner's cell and SRAM Liberty
     - no warning or error while reading or linking, no loaded net without
       parasitics (route-6 has 486 drivers without parasitics, none of them
       loaded, most of them open spare cell outputs)

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``in_data``, ``in_valid``
   * - east
     - M4
     - ``dac_data`` with ``dac_clk`` in its middle, ``obs_data`` with
       ``fb_clk`` in its middle
   * - north
     - M5
     - AXI4-Lite, ``irq``, ``ctl_clk``, ``temp_code``, ``frame_strobe``,
       ``dac_rst_n``, ``fb_rst_n``, ``ctl_rst_n``
   * - south
     - M5
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``occ_trigger``

Context check
~~~~~~~~~~~~~

For each mode and corner, the model is instantiated alone in a wrapper and
timed in OpenSTA with its boundary constraints. The block's own timing comes
from the hand-off netlist and SPEF of the same corner with the mode's
constraints, set up as the final report does. For every port with a budget the
check compares the worst setup and hold slack and, at outputs, the latest and
earliest arrival from the clock edge. The asynchronous inputs have no budget
and are not compared. Figures and the differences are in
``views/checks/context_<mode>_<corner>.txt``.

The tolerance follows from what ``write_timing_model`` approximates.

- **No OCV in the checks.** The model is timed without the 5% derates and
  writes each input check as one margin: the data path from the port, less
  the capturing clock's latency, plus the register's own setup or hold. The top
  derates the model's delay arcs but not its checks, so at an input the model
  misses 5% of the span, which is the data path plus the clock latency, on
  setup and on hold alike. At ``in_data[0]`` at SS the span is 414 ps, worth
  20.7 ps. Clock-to-output arcs are delays of the model, so the top's derates
  apply to them as they do inside the block.
- **An ideal edge at the data inputs.** Without driving cells, every arc from
  a data input is timed with an ideal edge at its port. The budget's ``BUFx4``
  gives an edge of 25 to 31 ps at SS and 13 to 15 ps at FF into 2 to 4 fF. In
  the kit's tables that slows the first cell behind a port (``BUFx4``,
  ``BUFx12f`` or the clock controller's ``ICGx2``, each with 15 fF) by up to
  8.9 ps at SS and 4.0 ps at FF, or 9.3 and 4.2 ps with the late derate.
- **The budget's edge at the clock ports.** The model's arcs are indexed by
  output capacitance only, with no input transition axis, so the edge at a
  clock port is fixed when the model is written. ``flow/views.tcl`` gives each
  clock port the transition that the budget's ``BUFx4`` makes into that port's
  own load (for ``dac_clk`` 12.8 ps at FF and 25.8 ps at SS). With an ideal
  edge there, route-6's ``func`` model at FF read ``dac_data[44]`` 1.61 ps
  early. The models therefore follow the budget's ``BUFx4`` edge at the clock
  ports, not the slew that the chip's clock tree gives there.
- **A lumped clock pin.** At the top the budget's ``BUFx4`` drives the model's
  clock pin as a lumped 4.69 fF, where the block's port has its extracted RC
  net. At ``dac_data[44]`` in ``func`` at FF that makes the model's output
  0.43 ps early.
- **The output wire under load.** ``write_timing_model`` builds each output
  arc from the arrival with the port's own wire alone, plus the driver's table
  change for the added load. It does not model the output wire's resistance
  slowing the edge under the top's 10 fF load, so the model's output comes
  early by 3.27 ps at ``dac_data[44]`` in ``func`` at FF (3.04 ps at
  ``dac_data[53]``). This term does not depend on how the clock is set up.
- **One clock-to-output per output edge.** The model keeps the longest path's
  arrival only, so at the top an output's earliest arrival and its hold check
  come from the longest path. The model may therefore read them later and
  better than the block, by the difference between the output's longest and
  shortest paths, but never earlier or worse.

We allow a margin of 10 ps at SS and 5 ps at FF for each port that a check
involves: the clock port, and for inputs the data port too. It was set from
the edge figures above, and the output wire term was found only later. Before
the clock ports got the budget's edge, route-6's ``func`` model at FF read
``dac_data[44]`` 5.31 ps earlier than the block, 0.31 ps over the margin, and
``dac_data[53]`` 5.08 ps. Sessions outside make on route-6's views split the
5.31 ps into the three terms above (0.43, 1.61 and 3.27 ps). The tolerance
has not been changed. At FF the 5 ps margin now covers the lumped
clock pin and the output wire, 3.70 ps at ``dac_data[44]``, with about 1.3 ps
left. The views rebuilt with the budget's edge read ``dac_data[44]`` 3.0 ps
early at FF in ``func`` and ``scan_out[10]`` 3.7 ps early in ``shift``
(table below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Allowed difference, model against block
   * - setup and hold slack at an input
     - 5% of the span of the input's worst path, plus twice the margin
   * - setup slack and latest arrival at an output
     - the margin
   * - hold slack and earliest arrival at an output
     - no more than the margin earlier or worse, any amount later or better

Because of the last row, hold at the outputs must not be judged on the models
alone. On route-6 in ``func`` at SS the model read ``irq`` 55.3 ps later than
the block did, so the top keeps that much hold margin at the AXI4-Lite outputs
and ``irq``, or times hold there on the netlist and SPEF.

On the final database of run route-6 every check passed, with no figure
outside its tolerance (750 figures in ``func`` and ``capture`` and 846 in
``shift`` at each corner). On route-3 the views and
checks took 9.6 minutes from the database on a shared machine (20.6 minutes
with the sessions one after another). The table gives route-6's largest
difference, model less block, of each figure in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Latest arrival
     - Output hold
     - Earliest arrival
   * - ``func``, SS
     - +42.2 (``axi_awvalid``, 55.8 allowed)
     - +25.0
     - +3.2
     - -3.2
     - +55.3 (``irq``)
     - +55.3
   * - ``func``, FF
     - +21.5
     - +13.7
     - +2.5
     - -3.0 (``dac_data[44]``)
     - +26.7
     - +26.7
   * - ``capture``, SS
     - +42.1
     - +25.0
     - +3.2
     - -3.2
     - +54.5
     - +54.5
   * - ``capture``, FF
     - +22.0
     - +13.7
     - +2.5
     - -3.0
     - +26.7
     - +26.7
   * - ``shift``, SS
     - +45.6
     - +30.6
     - +6.5
     - -6.3 (``scan_out[10]``)
     - +54.6
     - +54.5
   * - ``shift``, FF
     - +23.6
     - +17.1
     - +3.2
     - -3.7 (``scan_out[10]``)
     - +27.1
     - +26.7

Each check was also run once on a bad input, on route-3's views, and each
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - abstract
     - ``in_valid`` moved to the north edge on M5
     - fails, ``in_valid on M5 at the north edge, expected M4 at west``
   * - GDS
     - top cell renamed ``txeq_top``
     - fails, the top cell is not ``txeq``
   * - timing model
     - ``in_valid`` taken out of ``txeq_func_ff.lib``
     - fails, ``port in_valid missing``
   * - timing model
     - an arc related to a pin that does not exist
     - fails on OpenSTA's warnings 1216 and 1294
   * - netlist and SPEF
     - the parasitics of one loaded net taken out of ``txeq_ss.spef``
     - fails, one loaded net without parasitics
   * - netlist and SPEF
     - one net renamed in the SPEF's name map
     - fails on OpenSTA's warning 1650 (net not found)
   * - context
     - the ``func`` model of SS against the block's timing at FF
     - fails, 558 of 750 figures outside, for example ``in_data[0]`` setup
       105.7 ps worse on the model against 23.1 ps allowed

What the checks leave open:

- the models read hold at the outputs up to 55.3 ps better than the block
  (``irq``, ``func`` at SS), for the reason above, so that check is held to
  one side only;
- the models and their boundary constraints assume the budget's ``BUFx4`` edge
  at the clock pins, whereas the chip's clock tree drives them at the top
  with its own slew;
- at FF the output margin has about 1.3 ps left after the lumped clock pin
  and the output wire term, which the models do not correct;
- the reference registers of the block constraints are picked at SS, and the
  FF model's boundary uses the same registers' FF arrival, while the block's
  own timing at FF picks its registers again (the FF differences above include
  this);
- the models carry ``VDD`` and ``VSS`` as plain pins without arcs, taken over
  from the database's supply ports.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are M9
straps, 2.0 um wide, that run the full height from y 2.151 to 143.649 um: 23
``VDD`` straps at x 6.16 to 138.16 um and 24 ``VSS`` straps at x 3.16 to
141.16 um (centres), each rail on a 6.0 um pitch, so the rails alternate 3.0 um
apart.
The chip's bump array feeds them from above. The drop figures of the block
assume the feed model below, so the chip's bump plan must be at least as
dense.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - Bump pitch
     - 50 um square grid for each rail
   * - Rail offset
     - ``VSS`` bumps sit 25 um from ``VDD`` bumps in x and in y
   * - Placement
     - both grids centred on the block's die
   * - Pad
     - 16 um square, feeding every M9 strap of its rail that runs under it
   * - Feed points
     - one every 2 um along each such strap under the pad
   * - SRAM power
     - 2.0 mW for each of the nine SRAMs, added to the cells' own power

The power grid stage writes these feed points for the block's own drop
analysis and for sign-off (``signoff/power_sources.toml``, generated by
``flow/bumps.tcl``).

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2% per rail, and the chip's drop
down to the M9 straps adds to the block's own. Route-6's sign-off run analysed
the block at 46.27 mW (the workload power below) with the feed model above, and
gives each rail's worst drop as a share of the nominal 0.70 V:

.. list-table:: Static drop, route-6 sign-off
   :header-rows: 1

   * - Rail
     - Block's worst drop
     - Share
     - Left for the chip at the M9 straps
   * - ``VDD``
     - 8.43 mV
     - 1.20%
     - 5.57 mV, 0.80%
   * - ``VSS``
     - 8.25 mV
     - 1.18%
     - 5.75 mV, 0.82%

Both worst points lie at the tap memory. The chip's grid, from the bumps down
to the block's M9 straps, must therefore drop no more than 0.80% on ``VDD`` and
0.82% on ``VSS`` at each copy. The implementation plan budgets 1.8% for the
block and keeps 0.2% for the chip. Sign-off holds the block alone to the whole
2%, so the chip's share is route-6's figure and has to be read again from the
sign-off of every later build. Route-3 gave the same shares. The chip-level
drop itself is not part of the block's analysis.

Workload power
--------------

Sign-off takes the power of the final netlist with its parasitics at the
signed-off period, on the activity of its own simulation of the testbench's
``workload`` run. That run drives the four filter cases back to back, with a
capture and a two-tone correlator run under the traffic, for 10,405.6 ns.
Route-6 draws 46.27 mW on it (481.5 nJ in all), with the typical Liberty and
parasitics.

.. list-table:: Workload power, route-6 sign-off
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 4.92
   * - sequential cells
     - 7.58
   * - combinational cells
     - 9.96
   * - SRAMs, from the kit's views
     - 5.81
   * - SRAMs, the specification's 2.0 mW each
     - 18.00
   * - total
     - 46.27

Of the 28.27 mW taken from Liberty, 18.92 mW is internal, 8.16 mW switching
and 1.19 mW leakage. Eight copies on this workload come to about 370 mW. The
capture and the correlator run for only part of the workload, so the figure
is not a peak.

Spare cells
-----------

The block carries spare cells so that chip integration can make small logic
fixes by changing metal only. Route-6 is the first routed and signed-off
database that carries them (route-3 has none). Every build places 43 clusters
of 12 cells, 516 cells in 62.7 um², and connects their supply pins as it
creates them, since the flow's supply connection skips a dont_touch cell and
route-4's placement was left with 860 of the 1,032 spare supply pins floating.
On route-6 the floorplan and scan check found every supply pin on its rail and
all 86 spare flops off the chains with their inputs tied low.

.. list-table:: One cluster
   :header-rows: 1

   * - Cells
     - Count
     - Connection
   * - scan flop of the DAC registers (``SDFH``)
     - 2
     - clock on the DAC register clock net behind ``u_occ_dac``, D, SI and
       SE tied low
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - inputs tied low
   * - ``BUFx2``
     - 1
     - input tied low
   * - ``AO22x1``, a 2:1 mux once one of the inverters drives its select
     - 1
     - inputs tied low
   * - ``TIELOx1``
     - 1
     - drives every tied input of the cluster
   * - ``TIEHIx1``
     - 1
     - output open, a spare constant

Every output is left open. The tree builder clocks and balances the spare
flops with the rest of the DAC tree. They are on no scan chain, so a spare
flop that a fix puts to use stays unscanned. The clusters are spread over four
regions in proportion to their logic: 26 in the FIR field, 4 in the north
band, 10 in the channel and 3 in the east strip (implementation plan, section
Spare cells). Every spare output is open, so the final SPEF has no parasitics
for those 430 drivers, and the checks that read the final netlist skip a
driver only when it has no load.

Every spare is named ``spare_REGION_CLUSTER_KIND``, with ``REGION`` one of
``fir``, ``north``, ``channel`` and ``east``, so it can be found by name in
the netlist and the DEF (for example ``spare_fir_12_nand2_0``, on the tie net
``spare_fir_12_tie_low``). In the database each one also carries the property
``spare`` (true) and ``spare_region``:

.. code-block:: tcl

   foreach inst [[ord::get_db_block] getInsts] {
     if {[odb::dbBoolProperty_find $inst spare] ne "NULL"} {
       puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
     }
   }

Estimates from the SRAM views
-----------------------------

The kit's fakeram views come in one typical corner only, and the flow uses
that view at SS and at FF alike. Every figure that includes an SRAM is
therefore an estimate:

- the timing of every path into or out of the nine SRAMs, at both corners
  (the constraints give those cells a 10% derate, twice that of the other
  cells, for this reason);
- the arcs through the SRAMs in the timing models and the context check;
- the SRAMs' clock pin loads, and so the insertion at those pins;
- 23.8 mW of the 46.27 mW workload power, of which 18.0 mW is the
  specification's assumption rather than a figure of the views;
- the static drop, which that power feeds, and whose worst point lies at the
  tap memory.

The cells' own timing at SS and FF comes from the kit's corner Liberty and is
not an estimate in this sense.

Not measured
~~~~~~~~~~~~

These notes give no figure for the following, because no run has measured it:

- the insertion of ``scan_clk`` at every clock pin, and the insertion of
  every tree at TT and FF beyond its port registers;
- the power and the drop in ``shift`` and ``capture``, since sign-off takes
  power on the ``workload`` run in ``func`` only;
- dynamic drop, since sign-off analyses static drop only;
- current density in the power grid, which sign-off writes out but does not
  judge;
- the chip-level drop above the block's M9 straps;
- the use of a spare cell in a metal fix, since no fix has used one (ECO 1
  moves port buffer inputs and edits no spare).

The crossing slack under Clocks comes from an OpenROAD session on route-3's
final database and SPEF that is not a make target, and it was checked against
the final report as described there. It has not been read on route-6.

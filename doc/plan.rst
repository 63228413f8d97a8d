Cozumel-TXEQ implementation plan
================================

``txeq`` sits between the interpolation chain and one 4 GS/s DAC. In every
cycle of the 1.0 GHz DAC clock it takes four 16-bit samples, filters them with a
programmable FIR that corrects the DAC's sinc roll-off and the analog path, and
hands four 14-bit samples to the DAC PHY. Beside the filter, a capture unit
records the DAC stream and the observation ADC's return, and a bin correlator
reduces both captures to complex tone responses, from which firmware solves new
taps. The chip carries eight copies, one per DAC, so area counts.

The block is implemented flat, as one level named ``txeq``, in ASAP7. A
partition boundary would cost a register stage out of the 8-cycle latency and a
second clock tree segment out of the 350 ps insertion budget, and 50,000 cells
place and route flat in a few hours.

What is seen at the ports and registers is specified in the interface
specification. This page explains how the block is built and why.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Planned cells
   * - ``txeq_fir``
     - DAC
     - four phase slices, NTAPS taps each
     - 37,000
   * - ``txeq_corr``
     - DAC, gated
     - bin correlator, four 16x16 products, four 40-bit accumulators
     - 6,500
   * - ``txeq_capture``
     - DAC and feedback, gated
     - both captures, start and done handshake
     - 2,500 with crossings and clock controllers
   * - ``txeq_taps``
     - DAC
     - tap loader, held set, shadow taps, swap
     - 3,000 with ``txeq_regs``
   * - ``txeq_regs``
     - control
     - AXI4-Lite slave, registers, interrupt
     -
   * - ``txeq_mem_access``
     - DAC
     - DAC side of the register crossing, commands, memory requests
     -
   * - ``txeq_occ`` (two)
     - DAC or feedback, and scan
     - at-speed clock controller, one per fast domain
     -

Kit cells and macros only appear inside wrappers: ``clock_gate`` (ICGx1),
``clock_mux`` (glitch-free, for test clocks), ``sync_bit`` (two-flop
synchronizer), ``reset_sync`` and one ``mem_*`` wrapper per memory type.

``NTAPS`` is the sizing parameter. It was planned at 8 and may be set from 6 to
10 after the first synthesis, to bring the block nearest 50,000 placed cells.
Throughput is one word per cycle at every value.

The first synthesis gave 38,640 cells at 8 taps (after the correlator's
multipliers were cut to the true sample widths), 41,929 at 9 and 46,051 at 10.
The first placement at 8 taps (run pnr-1) kept 95.6% of the synthesized cells,
because repair removes more of the mapper's buffers than it adds. The tree,
hold repair at the macro inputs and the scan path, and setup repair are
expected to add about 4,500 cells after placement. The placed count, which
leaves out tap cells as sign-off does, then comes to about 41,400 at 8 taps,
44,600 at 9 and 48,700 at 10, so ``NTAPS`` is 10. Above 8 taps a set takes 16
words of the tap memory, which then holds four sets, and the filter reaches
back to word n-3.

Filter
------

Samples are Q1.15 and taps Q2.10, so a product is Q3.25 in 28 bits and the sum
of eight products needs 31 bits. Dropping 12 bits with round half up leaves
Q3.13, which saturates to the 14-bit Q1.13 output. The identity tap is 0x400.

Lane p of word n needs samples x[4n+p-k] for k < NTAPS. With 10 taps these reach
back into words n-1, n-2 and n-3, so every phase slice keeps a
short delay line of whole words. Each input sample feeds 4 NTAPS multipliers,
40 at 10 taps, which is the main wiring hazard of the block. The input
register is therefore followed by one copy of the delay line per slice, which
splits the fanout by four before the multipliers.

Taps are Booth radix-4 recoded when the shadow taps are copied into the active
registers, so a multiplier only selects, shifts and negates a sample. All
partial products of one phase go into a single carry-save tree across all taps,
and one carry-propagate adder closes each phase.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Place
     - Work
   * - S1
     - west edge
     - input register, zero substitution
   * - S2
     - each phase slice
     - delay line, one copy per slice
   * - S3
     - slice
     - Booth selection, first half of the carry-save tree
   * - S4
     - slice
     - rest of the tree, down to two rows
   * - S5
     - east end of the slices
     - carry-propagate add, round, saturate; capture tap-off
   * - S6
     - east IO strip
     - output register at the ``dac_data`` pins

That is 6 stages pin to pin against the limit of 8. The two spare stages are
kept for timing and are spent only on evidence from placed timing.

Tap loading
-----------

Loading compares levels, not edges. The DAC domain keeps the number and a valid
bit of the set held in the shadow and active registers, and a load starts
whenever the armed selection differs from it, or the held set is invalid or
stale. An edge-triggered loader was found to miss reloads after a reset, after a
rewrite of the active set and on a code change during a load (design review
R4). The loader has priority on the tap memory, and an AXI access waits at most
NTAPS cycles.

A frame strobe copies a ready shadow into the active registers of all four
slices in one cycle. The strobe is registered with the input word it arrives
with, and the copy is timed so that this word is the first one filtered with
the new taps in every term.

A rewrite of the held set in place would otherwise be loaded word by word as it
is written, and a strobe between two writes could swap in a mixed set. Firmware
therefore sets ``CTRL.HOLD`` around such a rewrite, which blocks loads and
swaps.

Capture and correlator
----------------------

The DAC side of the capture writes 512 words of the filter output (taken at S5)
into two 256x64 SRAMs. The feedback side writes 512 words of ``obs_data`` into
four 128x64 register files on ``fb_clk``, which the DAC side reads on
``dac_clk``.

The two sides talk over a four-phase request, acknowledge and done handshake,
with two-flop synchronizers on the free-running clocks outside the capture clock
gates. The plan first used start and done toggles, which lose step when only one
side is reset or when ``fb_clk`` stops while a capture is pending (design
review R1 and the second review's cases 2 and 4). With levels, a reset or an
abort drops the request and every register returns to its idle value, and the
DAC side refuses new starts until it sees the acknowledge low. Each domain's
reset level, asserted at once even with its clock stopped, is synchronized into
the other domain, so a side whose partner is in reset ends its capture.

The register files have no timing arc from write clock to read clock. The done
level is raised by the feedback side only after its last write and crosses two
synchronizer stages, so the last observation write lands at least two
``dac_clk`` cycles before the DAC side can read it. The testbench checks this
order.

The correlator walks n = 0 to 2047 over both captures at one sample of each per
cycle. The phase (k n) mod 1024 gives a quadrant and an 8-bit index into the
quarter-wave twiddle table, so one table read serves both captures. Four 16x16
products feed four 40-bit accumulators. The largest product magnitude is
8192 x 32767, just under 2^28, so 2048 of them stay below 2^39 and fit a signed
40-bit sum. The table is filled at the 32767 scale because 32768 cos 0 does not
fit Q1.15 (design review R9).

Capture and correlator sit behind clock gates. A gate opens on its engine's
start, stays open while the engine runs, and is also open while the domain is in
reset, so the gated flops see the synchronous reset. Each memory clock is
enabled by every engine that uses it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``dac_clk``
     - 1.0 ns
     - filter, taps, capture DAC side, correlator, memories
   * - ``fb_clk``
     - 1.0 ns, asynchronous
     - observation capture
   * - ``ctl_clk``
     - 2.0 ns, same root as ``dac_clk``, rising edges aligned
     - registers, AXI
   * - ``scan_clk``
     - 10 ns
     - every domain in the test modes

The constraints create these four clocks on their ports, and no generated
clocks. ``dac_clk`` and ``ctl_clk`` are timed together, so the register crossing
uses a request toggle sampled on ``dac_clk`` without synchronizers. Status
events are stretched to two DAC cycles, so each spans exactly one ``ctl_clk``
edge. ``dac_clk`` and ``fb_clk`` meet only at synchronizers, each bounded by a
1.0 ns maximum delay.

Every reset port is asserted asynchronously into ``reset_sync``, which releases
it through two flops and then passes it through two more plain flops. The logic
uses that last output as a synchronous reset, because ASAP7 scan flops have no
asynchronous reset, and because a reset that asserted asynchronously into
synchronous logic could reach different flops in different cycles. Datapath
registers have no reset.

The three modes are ``func``, ``shift`` and ``capture``. In ``capture`` each
``txeq_occ`` passes exactly two pulses of its fast clock per rising edge of
``occ_trigger``, which it synchronizes on that clock. The fast clock passes one
gating cell and one merge cell in every mode, so ``func`` and ``capture`` see
the same tree. The control domain runs on ``scan_clk`` in both test modes,
through a glitch-free ``clock_mux``. The reset synchronizers pass their port
straight through in test modes.

Scan uses 16 chains. Each stays inside one clock domain, so no lockup latches
are needed, and the chains are split across domains by flop count. Clock
controller and reset synchronizer flops stay off the chains. Because the flow's
scan replacement fails on ASAP7, plain flops are swapped for ``SDFH`` by a
database script after the floorplan, and chains are stitched by location after
global placement. ``SDFHx1`` has only an inverted output, so the chains invert.

Floorplan
---------

The nine macros take 4,345 um²:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeram7_64x21`` (taps)
     - 1
     - 5.51 x 11.20
     - 62
   * - ``fakeram_256x64`` (DAC capture)
     - 2
     - 16.72 x 42.00
     - 1,404
   * - ``fakeregfile_128x64`` (observation capture)
     - 4
     - 8.36 x 33.60
     - 1,124
   * - ``fakeram7_256x32`` (twiddle)
     - 1
     - 8.36 x 42.00
     - 351
   * - ``fakeram_256x128`` (response)
     - 1
     - 16.72 x 84.00
     - 1,404

With about 6,500 um² of standard cells, 56% utilization needs a core of about
19,400 um², close to 140 by 140 um. The floorplan script computes the core from
the synthesized area and the macro areas, and takes the column edges from the
macros' LEF widths plus halos, growing the core where a column needs it (design
review R10).

Data flows west to east. The FIR field fills the west half, its four phase
slices stacked north to south, with the register block and the tap memory in a
band along the north edge. East of it stands a macro column with the two DAC
capture memories and the twiddle table, pins facing east into a channel that
holds the correlator, capture control and memory access logic. The response
table stands east of the channel with its pins facing west, and the four
observation register files stand east of that with pins facing east, next to
the east IO strip. The strip holds the ``obs_data`` registers, both clock
controllers and the ``dac_data`` output registers. Macros are never rotated,
only mirrored about the Y axis, and get halos for the hold buffers that each
fakeram input needs.

Power grid
----------

M1 and M2 carry the rails, and straps run on every layer from M5 to M9, each
joined only to the layers next to it. M5, M7 and M9 run north-south, M6 and M8
east-west. The table gives the straps of each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Share of the layer for both rails
   * - M5
     - 0.12 um
     - 5.4 um
     - 4%
   * - M6
     - 0.288 um
     - 5.4 um
     - 11%
   * - M7
     - 0.544 um
     - 5.4 um
     - 20%
   * - M8, M9
     - 2.0 um
     - 6.0 um
     - 67%

We first skipped M7 and joined M5 to M8 by via stacks. A stack leaves an M6
pad as tall as the M8 strap is wide, and the deck allows M6 only 0.64 um
across its run, so the stacks broke that rule (148 markers in the 45 windows
that the deck ran on, run route-2 A). M8 and M9 carry
no signals, so they get the deck's widest strap, 2.0 um, at its wide-metal
spacing of 1.0 um. Their sheet resistance in sign-off is no lower than M7's,
so it is their coverage that sets the drop between bump rows. Eight of the
nine SRAMs (16 mW) sit in the east half, and every macro gets M5 straps at
1.08 um over its M4 supply rails, joined to the M6 straps that cross it
(design review R8). Static drop is analysed with 2.0 mW added for each SRAM,
fed at points spread over each bump pad's footprint on M9, at bump sites
50 um apart per rail. The limit of 2% per rail is shared out as 1.4% to the
grid above M8 and 0.4% to the grid below it, with the rest kept as margin for
the chip level.

Clock trees
-----------

The insertion limit of 350 ps is the tightest clock budget. A stock tree behind
a two-stage controller reaches about 445 ps (design review R5), so the budget
is split as 25 ps for the port buffer, 75 ps for the controller, 220 ps for the
trunk and leaves and 30 ps of margin. Each controller sits at its clock pin in
the east strip. The DAC clock runs on a hand-built trunk on M6 and M7 to taps in
the FIR field, where about three quarters of the DAC flops are, and the tree
builder builds the leaves from those tap nets. The feedback tree stays inside
the east strip and the register file column. The control tree is padded to the
DAC tree's mean insertion, and the SRAM clock pins are hung on the register
tree after the tree is built.

The flow builds the DAC tree with the stock builder from the controller's
merge cell, with the controller cells upsized and held at their pins, and
balances the gated branches by hand. On placement wires the DAC tree reaches
341.3 ps of insertion and 48.1 ps of skew (run cts-3), and on the extracted
wires of the first route 330.4 ps and 56.3 ps, so it meets the limit with
about 20 ps to spare instead of the planned 30. A hand-built trunk to eight
taps in the FIR field was tried on the same placement (run cts-3-trunk). On
the stage's single-width M5 wire estimate it won 10 ps of insertion but raised
the skew to 64.3 ps and cost 121 ps of setup, so the stock tree was kept. A
trunk would need its own wire model in the stage and routing held to M6 and M7
before it could pay off.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - setup per stage at SS, 0.63 V, 100 C
     - 1000 ps
     - about 850 ps of logic and wire, after 30 ps uncertainty, 5% derate, clock-to-output and setup
   * - latency
     - 8 cycles
     - 6
   * - insertion, each tree
     - 350 ps
     - 320 ps
   * - skew, each domain and DAC to control
     - 80 ps
     - 60 ps
   * - SLVT share
     - 25% of cells
     - RVT and LVT first, SLVT only from repair
   * - static IR drop
     - 2% per rail
     - 1.8%
   * - aspect ratio
     - 1.3
     - about 1.0
   * - starting utilization
     - 56%
     - 56%

The per-stage figure comes from 1000 ps less 30 ps of uncertainty, about 45 ps
of derate on the path, about 50 ps of clock-to-output and 25 ps of setup.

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
Release 1.0 drives that output to the pins in two's complement. Release 1.1
drives offset binary, with the most significant bit of each lane inverted
after the output register (section ECO 1).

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

The output register resets to zero, and after a DAC reset S5 loads zeros until
the pipeline has flushed, so ``dac_data`` carries zero samples through the
reset and the six cycles after it. The capture tap-off at S5 always sees two's
complement, in both releases.

Tap loading
-----------

Loading compares levels, not edges. The DAC domain keeps the number and a valid
bit of the set held in the shadow and active registers, and a load starts
whenever the armed selection differs from it, or the held set is invalid or
stale. An edge-triggered loader was found to miss reloads after a reset, after a
rewrite of the active set and on a code change during a load (design review
R4). The loader has priority on the tap memory, and an AXI access waits at most
NTAPS cycles.

The tap memory address ``mem_addr`` is reset, although the memory's enable
already is. Synthesis folds the AXI address load into the load increment as a
mux whose legs are equal for an AXI access, and in a gate-level simulation an
unreset address made a tap read unknown (design review T2).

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

The DAC side of the crossing has to learn of a control reset at one of its own
edges, and in ``capture`` between triggers, or with ``dac_clk`` stopped, a
control reset can start and end without one. A control reset therefore sets
``req_resync`` in ``txeq_regs``, and it stays set until ``ack_resync``, which
``txeq_mem_access`` copies from it at every DAC edge, comes back high. While
it is set, the DAC side's seen and acknowledge registers follow the request
toggle, and a memory access or command waits after its AXI handshake. With
``dac_clk`` running through the reset, as in ``func``, the handshake is over
before the first access can arrive (design review T1).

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

In ``capture``, ``scan_clk`` comes from the tester and the pulses from the
DAC PHY's clock, so no phase links the control domain with the DAC pulses.
The tester therefore keeps ``scan_clk`` low from 5 ns before each rise of
``occ_trigger`` until 25 ns after it. The pulses come between three fast
periods and 20 ns after the rise, so every path between the two domains
settles while the clock at its other end is still.

Scan uses 16 chains. Each stays inside one clock domain, so no lockup latches
are needed, and the chains are split across domains by flop count. Clock
controller and reset synchronizer flops stay off the chains. Because the flow's
scan replacement fails on ASAP7, plain flops are swapped for ``SDFH`` by a
database script after the floorplan, and chains are stitched by location after
global placement. ``SDFHx1`` has only an inverted output, so the chains invert.

Constraints
-----------

Each mode has a short constraint file that names the mode and reads
``constraints/common.tcl``, which holds the rest: the clocks of the mode,
uncertainty and derates, the port budgets and every exception. The block has
no multicycle paths, clock groups, minimum delays or disabled arcs. Case
analysis sets the mode pins, stops the clocks that a mode does not time and
holds a few internal pins whose value the timer cannot carry through a flop.
Path exceptions bound the asynchronous inputs, the synchronizer crossings and,
in ``capture``, the paths between ``scan_clk`` and ``dac_clk`` to one fast
period without a hold check, and cut the scan input where ``scan_en`` is low.

The table gives every exception and every case analysis by its line in the
shared file, which is how sign-off names them. For a path exception, the count
in each mode is the number of endpoints whose paths it matches, as recorded by
sign-off's timing audit at SS in the whole sign-off run of route-3 (commit
f7e2722). Sign-off does not count case analysis. For a case, the count comes
from our own session instead (``scripts/case_counts.tcl`` on route-3's final
database and extracted wires): it lifts that one case and counts the endpoints
of the mode that the case then holds constant. A dash means that the line is
not read in that mode.

Route-3 predates the spare cells, the tap address reset and the crossing
resync. The counts by line have not been taken on run route-6, the build of the
current design, so the table keeps route-3's. Route-6's sign-off run counts
5,278 excepted of 30,373 timed endpoints, against route-3's 5,250 of 30,361,
and its floorplan and scan check finds ``scan_en`` on 4,644 of 4,644 chain SE
pins (4,642 on route-3). By reasoning, the reset rows in shift and capture grow
by the inputs of the newly reset registers, while the ``scan_en`` rows grow by
the two new chain flops only, because the SE pins of the 86 spare flops are
tied low.

.. list-table:: Exceptions and case analysis
   :header-rows: 1
   :widths: 6 16 22 20 24 4 4 4

   * - Line
     - Constraint, modes
     - From and to
     - Reason
     - Proof or check
     - func
     - shift
     - capture
   * - 181
     - ``set_false_path``, func and capture
     - ``scan_in`` to the SI pin of each chain's first flop, inside the
       chain's clock
     - ``scan_en`` is held low, so no scan flop selects SI
     - ``make scan-in-proof`` proves with Yosys that no ``scan_in`` bit
       reaches a register, clock gate, SRAM or output port while the mode
       pins hold their case values. It passes in both modes on the final
       netlists of route-3 and route-6. The floorplan and scan check (``make
       check-floorplan``) also finds ``scan_en`` on every SE pin through
       buffers only
     - 16
     - –
     - 16
   * - 189
     - ``set_max_delay $fast_bound`` (1000 ps), every mode
     - the three reset ports to the eight set pins of the reset
       synchronizers and the three bypass gates that ``scan_mode`` closes
       (func), and through the bypass to 1,277 register inputs, five clock
       gate enables, two SRAM enables and the same eight set pins (shift,
       capture)
     - asserted asynchronously, with no input delay, so held to one fast
       period
     - not inside one clock, since the ports have none
     - 11
     - 1,292
     - 1,292
   * - 190
     - ``set_false_path -hold``, every mode
     - from the three reset ports, the same endpoints
     - no hold check on an asynchronous input
     - not inside one clock
     - 11
     - 1,292
     - 1,292
   * - 191
     - ``set_max_delay $fast_bound`` (1000 ps), every mode
     - ``occ_trigger`` to the first stage of each controller's trigger
       synchronizer, whose clock is stopped in shift
     - asynchronous input, held to one fast period
     - not inside one clock
     - 2
     - 0
     - 2
   * - 193
     - ``set_false_path -hold``, every mode
     - from ``occ_trigger``, the same endpoints
     - no hold check on an asynchronous input
     - not inside one clock
     - 2
     - 0
     - 2
   * - 203
     - ``set_max_delay $fast_bound -ignore_clock_latency`` (1000 ps), func and capture
     - ``dac_clk`` to the first stage of the feedback side's request
       synchronizer and, in func, of the DAC reset level synchronizer
     - asynchronous clocks, and the synchronized level must be at most one
       cycle old
     - Between two clocks. Sign-off's crossing check finds each at a
       two-flop synchronizer
     - 2
     - –
     - 1
   * - 204
     - ``set_false_path -hold``, func and capture
     - the same
     - no hold check between asynchronous clocks
     - between two clocks
     - 2
     - –
     - 1
   * - 205
     - ``set_max_delay $fast_bound -ignore_clock_latency`` (1000 ps), func and capture
     - ``fb_clk`` to the first stage of the acknowledge and done
       synchronizers and, in func, of the feedback reset level synchronizer
     - as line 203
     - between two clocks, as line 203
     - 3
     - –
     - 2
   * - 206
     - ``set_false_path -hold``, func and capture
     - the same
     - no hold check between asynchronous clocks
     - between two clocks
     - 3
     - –
     - 2
   * - 214
     - ``set_max_delay $fast_bound -ignore_clock_latency`` (1000 ps), capture
     - ``scan_clk`` to the first stage of each controller's scan leg
       synchronizer
     - the controller sees its scan leg off on its own fast clock
     - between two clocks
     - –
     - –
     - 2
   * - 215
     - ``set_false_path -hold``, capture
     - the same
     - no hold check between asynchronous clocks
     - between two clocks
     - –
     - –
     - 2
   * - 226
     - ``set_max_delay $fast_bound -ignore_clock_latency`` (1000 ps), capture
     - ``scan_clk`` to ``dac_clk``: the control registers to the DAC domain
       (configuration, request fields and toggle)
     - no phase between the two clocks in capture; the tester keeps
       ``scan_clk`` low from 5 ns before each trigger until 25 ns after it
       (section Clocks, resets and modes)
     - between two clocks; ``make crossings`` fails when an endpoint between
       the two clocks is not under the bound or keeps a hold check
     - –
     - –
     - 137
   * - 227
     - ``set_false_path -hold``, capture
     - the same
     - the launching clock is still while the DAC pulses capture
     - between two clocks
     - –
     - –
     - 137
   * - 228
     - ``set_max_delay $fast_bound -ignore_clock_latency`` (1000 ps), capture
     - ``dac_clk`` to ``scan_clk``: acknowledge toggle, status and read data
       into ``u_regs``
     - as line 226
     - as line 226
     - –
     - –
     - 44
   * - 229
     - ``set_false_path -hold``, capture
     - the same
     - the capturing clock is still while the DAC pulses launch
     - between two clocks
     - –
     - –
     - 44
   * -
     - path exceptions, sum
     -
     -
     -
     - 52
     - 2,584
     - 2,614
   * - 59
     - ``set_case_analysis 0``, func
     - ``scan_mode``
     - tied low on the chip
     - mode pin, static in the mode
     - 10
     - –
     - –
   * - 60
     - ``set_case_analysis 0``, func
     - ``scan_en``
     - tied low on the chip
     - mode pin, static in the mode
     - 4,678
     - –
     - –
   * - 64
     - ``set_case_analysis 0``, func
     - ``scan_clk``, which then stops 5 register clock pins
     - held low, and it reaches only the controllers' scan legs and the
       control mux's scan leg, which are off in func
     - stopped clock
     - 4
     - –
     - –
   * - 67
     - ``set_case_analysis 1``, shift
     - ``scan_mode``
     - selects the test modes
     - mode pin, static in the mode
     - –
     - 10
     - –
   * - 68
     - ``set_case_analysis 1``, shift
     - ``scan_en``
     - selects shift, in which every scan flop takes SI
     - mode pin, static in the mode
     - –
     - 4,662
     - –
   * - 73
     - ``set_case_analysis 0``, shift
     - ``dac_clk``, ``fb_clk`` and ``ctl_clk``, which then stop 41 register
       clock pins
     - held low, and they reach only the controllers' fast legs and the
       control mux's ``ctl_clk`` leg, which are off in shift
     - stopped clocks
     - –
     - 4
     - –
   * - 76
     - ``set_case_analysis 1``, capture
     - ``scan_mode``
     - selects the test modes
     - mode pin, static in the mode
     - –
     - –
     - 10
   * - 77
     - ``set_case_analysis 0``, capture
     - ``scan_en``
     - low while the controllers issue the fast pulses
     - mode pin, static in the mode
     - –
     - –
     - 4,678
   * - 81
     - ``set_case_analysis 0``, capture
     - ``ctl_clk``, which then stops 3 register clock pins
     - held low, and it reaches only the control mux's ``ctl_clk`` leg,
       which ``scan_mode`` clears
     - stopped clock
     - –
     - –
     - 2
   * - 87
     - ``set_case_analysis 0``, capture
     - input B of the merge cell of both clock controllers
       (``u_occ_dac/u_merge/u_or``, ``u_occ_fb/u_merge/u_or``), which then
       takes ``scan_clk`` off 4,506 register clock pins
     - the scan leg's enable is cleared on the first ``scan_clk`` edge
       with ``scan_en`` low, through a flop that case analysis does not
       cross, so ``scan_clk`` must be kept off the fast domains
     - ``make occ-test`` fails on any controller output edge outside the
       two pulses of a trigger once capture has held for 50 ns, on the RTL
       (8 seeds) and on the SS netlist with SDF delays (4 seeds)
     - –
     - –
     - 0
   * - 238
     - ``set_case_analysis 1``, func
     - QN of ``u_ctl_mux/leg1_on``
     - the control mux's scan leg enable stays at its reset value
     - The flop is cleared asynchronously while ``scan_mode`` is low, and
       its clock is stopped by line 64. No testbench assertion
     - 2
     - –
     - –
   * - 240
     - ``set_case_analysis 1``, shift and capture
     - QN of ``u_ctl_mux/leg0_on``
     - the control mux's ``ctl_clk`` leg enable stays at its reset value
     - The flop is cleared asynchronously while ``scan_mode`` is high, and
       its clock is stopped by lines 73 and 81. No testbench assertion
     - –
     - 2
     - 2

On route-3, the 4,678 endpoints that ``scan_en`` holds in func and in capture
are the SE pins of the 4,642 scan flops and of 16 clock gates, the 16
``scan_out`` ports, which ``scan_en`` gates, and four inputs of the clock
controllers. In shift the ``scan_out`` ports stay timed, which leaves 4,662.

Lines 226 to 229 came with ECO 2, and their counts are run std-1's, from
``make std-crossings`` on its final database: 137 endpoints from
``scan_clk`` to ``dac_clk`` (136 control registers' loads and the first
stage of the DAC controller's scan leg synchronizer, which line 214 also
names) and 44 back. Run std-1's sign-off counts 27 exceptions over 5,640
endpoints, 362 more than route-6's 5,278, which is what the four lines add
up to; that total has not been split by line. The sum row leaves them out. The
other path exception rows add up to route-3's
sign-off figure of 5,250 excepted endpoints exactly: 52 in func, 2,584 in shift and 2,614 in capture. Route-6's
5,278 has not been split by line or by mode. Sign-off counts an endpoint once
for each exception and each mode that match it, just as its 30,361 timed
endpoints are 10,121 in func, 10,118 in shift and 10,122 in capture. Every hold
cut matches the same endpoints as the maximum delay above it, so without the
hold cuts 2,641 remain (34 in func, 1,292 in shift and 1,315 in capture). The
two reset rows alone give 5,190 of the 5,250, because the bypass takes the
reset ports to 1,292 endpoints in shift and again in capture.

No exception touches a path between two registers of the same clock, and the
only false path inside one clock is line 181, from the scan inputs to the SI
pins at the heads of the 16 chains, which SE deselects in func and capture.
Every other path exception is a bound with its hold check removed, from an
input that no clock launches (the resets and ``occ_trigger``) or between
clocks with no phase relation, and its setup side stays timed against 1.0 ns.
The register crossing between ``ctl_clk`` and ``dac_clk`` carries no exception
and is timed as a 2:1 synchronous crossing in func (134 endpoints from
``ctl_clk`` to ``dac_clk`` and 43 back, in sign-off's census of route-3). The
resync pair added after route-3 (``req_resync`` to ``ack_resync`` and back) is
timed in the same way, also with no exception. In capture the same paths
run between ``scan_clk`` and ``dac_clk``, which have no phase relation there.
The tester keeps ``scan_clk`` low from 5 ns before each rise of
``occ_trigger`` until 25 ns after it, so each path is held to one fast period
without clock latency and has no hold check (section Clocks, resets and modes, design
review row W2). Sign-off's crossing check lists them with a written reason, which it
does not verify. Case analysis takes out only logic that a
mode does not use. The mode pins hold the SE pins, the reset bypass and the
clock legs, and the stopped clocks reach only legs that are off in that mode,
each of which is timed in the modes that use it.

Some of this rests on less than a proof:

- Line 181 is proven in both modes on the final netlists of route-3 and
  route-6, and ``make signoff`` runs the proof on the final netlist of every
  build. It also takes
  ``scan_mode`` and ``scan_en`` at their case values, which the chip must
  hold (integration notes, Test).
- Lines 205 and 207 rest on the control mux's asynchronous clear, read from
  its RTL. No assertion covers them.
- The ``scan_en`` network to the 4,658 SE pins is held constant in every mode,
  so no mode times it. Its delay matters only where the mode changes between
  shift and capture, and there the controllers hold the fast pulses back until
  they have synchronized ``scan_en`` and seen a trigger. No check bounds it.
- The comment on the reset bounds in the constraints speaks only of the
  reset synchronizers. In shift and capture the bypass carries the same 1.0 ns
  bound to 1,292 endpoints, which that comment does not mention.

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

Spare cells
-----------

The block carries spare cells so that chip integration can make small logic
fixes by changing metal only. They are grouped in clusters of 12 cells, and 43
clusters give 516 cells, about 1% of the 51,086 placed cells of route-3 (the
floorplan check of route-6 counts 51,753 cells). They take 62.7 um², 0.3% of
the core.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - clock on the DAC register clock net, D, SI and SE tied low
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - tied low
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - tied low
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - tied low
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - tied low
   * - ``AO22x1_ASAP7_75t_L`` (mux)
     - 1
     - tied low
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives every tied input of the cluster
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - output open, a spare constant

The flops are the scan flop of the DAC domain's registers and hang on the net
that those registers use behind ``u_occ_dac``, so the tree builder clocks and
balances them with the rest of the DAC tree. They are on no scan chain. A
spare flop that an ECO puts to use therefore stays unscanned, and the ECO's
record must say so. ASAP7 has no 2:1 mux cell, so the AO22 serves as one, with
one of the cluster's inverters on its select. Outputs are left open.

Clusters are shared out in proportion to the logic of each region. The cells
of route-3's placed database (after repair, taps and macros left out) were
counted by their centres with the region bounds below, which the place stage
also takes from the core and the macros.

.. list-table::
   :header-rows: 1

   * - Region
     - Bounds
     - Placed cells on route-3
     - Clusters
   * - FIR field
     - west of the macro column's halo, south of the north band
     - 26,792
     - 26
   * - north band
     - the 22 um along the north edge, west of the macro column's halo
     - 4,192
     - 4
   * - channel
     - from the macro column's halo to the register files' east halo
     - 10,345
     - 10
   * - east strip
     - east of the register files' halo
     - 2,711
     - 3

The 43 clusters are split by largest remainder (26.2, 4.1, 10.1 and 2.6). The
north band is as deep as the gap that the floorplan leaves between the west
pins and the north edge, and holds the register block and the tap memory
together with the north end of the FIR slices. The channel includes the open
ground south of the macro column, the response table and the register files.

The place stage inserts the clusters right after global placement and the
scan stitch, ahead of repair and detailed placement. Each region gets a grid
of its own shape, made finer until enough points keep a cluster 1.08 um clear
of every macro, and the clusters take points spread evenly over those. A
cluster is one row of cells, and detailed placement legalizes it with the
rest. Gates, tie cells and the tie nets are dont_touch, so repair leaves them
alone. The flops are not, because the tree builder must move their clock pins
onto its leaves and refuses to on a dont_touch cell (ODB-0370). Every spare
gets its supply pins connected as it is created, because ``global_connect``
skips a dont_touch cell. Without that, route-4's placement left 860 of the
1,032 spare supply pins floating. The place log gives the count and area by
region, in a line that starts with ``place: 516 spare cells``.

An ECO finds the spares by name and property. Every spare is named
``spare_REGION_CLUSTER_KIND`` (for example ``spare_fir_12_nand2_0`` and its
tie net ``spare_fir_12_tie_low``) and carries the database properties
``spare`` (true) and ``spare_region``:

.. code-block:: tcl

   foreach inst [[ord::get_db_block] getInsts] {
     if {[odb::dbBoolProperty_find $inst spare] ne "NULL"
         && [[odb::dbStringProperty_find $inst spare_region] getValue] eq "channel"} {
       puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
     }
   }

The floorplan and scan check leaves the spares out of the utilization and of
the chain and ``scan_en`` walks. It fails when a region has no spares, when
the name and the property disagree, when a spare flop is on a chain or has
D, SI or SE off its tie cell, or when the supply pins of any cell, spare or
not, are off ``VDD`` and ``VSS``.

Run route-6 is the first build that routed the spares and was signed off. Its
floorplan and scan check passes with 516 spare cells (312 in the FIR field,
48 in the north band, 120 in the channel and 36 in the east strip) and every
supply pin on its rail.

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
the east strip. The plan first ran the DAC clock on a hand-built trunk on M6
and M7 to taps in the FIR field, where about three quarters of the DAC flops
are, with the leaves built from those taps, but that trunk is not built (see
below). The feedback tree stays inside the east strip and the register file
column. The control tree is padded to the DAC tree's mean insertion, and the
SRAM clock pins are hung on the register tree after the tree is built.

The flow builds the DAC tree with the stock builder from the controller's
merge cell, with the controller cells upsized and held at their pins, and
balances the gated branches by hand. On placement wires the DAC tree reaches
341.3 ps of insertion and 48.1 ps of skew (run cts-3), and on the extracted
wires of the first route 330.4 ps and 56.3 ps. On route-3's final wires it
reads 344.1 ps and 63.4 ps, 5.9 ps under the limit instead of the planned 30.
A hand-built trunk to eight taps in the FIR field was tried on the same
placement (run cts-3-trunk). On the stage's single-width M5 wire estimate it
won 10 ps of insertion but raised the skew to 64.3 ps and cost 121 ps of
setup, so the stock tree was kept. A trunk would need its own wire model in
the stage and routing held to M6 and M7 before it could pay off.

Where a root net holds both clock gates and registers, the builder splits the
registers off behind a buffer of their own (``clkbuf_regs_*``), placed beside
the register tree's root buffer with 0.4 um to drive. That costs 37 to 41 ps
on every ungated DAC register. The tree stage therefore moves the root buffer
onto the merge net and removes the split buffer. The gated branches are then
balanced one branch a pass, the one furthest off first. A late branch has its
gate moved one tree level up, which skips about 34 ps, and an early one gets a
``BUFx12f`` delay buffer ahead of its gate, about 21 ps at SS. The tolerances
are 15 ps for a move and 10 ps for a delay. On route-3's placement (run cts-4)
this gives 320.8 ps of DAC insertion and 40.4 ps of skew at the tree stage,
and 331.3 ps on a global route estimate, where route-3's tree stage read
341.6, 47.0 and 356.3 ps. The change was to be kept if the next whole build
showed 20 ps of margin on final wires with skew and port-register arrivals no
worse than route-3's. On the final wires of run route-6 the DAC tree reads
307.3 ps of insertion and 52.1 ps of skew, 42.7 ps under the limit, and
sign-off's port-register skew at SS is 16.3 ps on ``dac_clk`` against
route-3's 36.3 ps, so the change is kept. The feedback port registers read
26.9 ps of skew against route-3's 26.5 ps, inside their 50 ps limit.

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

Hold after the second route gets a margin of its own. The ECO rounds repair
hold to 20 ps on the first route's extracted wires, and all three ended at
20.0 ps at FF in run route-3. The second route then rerouted every net, the
trees included, and sign-off read +9.2 ps at FF in every mode, so a full
reroute moved hold by 10.8 ps. The post-route stage repairs on the second
route's own wires and reroutes only the nets that the repairs touched. On
route-3's second route, a func repair to 20 ps (98 hold buffers, 195 nets
rerouted) read +18.4 ps at FF once routed and extracted again, so that
reroute moved hold by 1.6 ps (run eco-route-1). We keep
``ECO_POST_HOLD_MARGIN`` at 11 ps, the full reroute's loss rounded up. It
covers the incremental reroute with room to spare, and it leaves the block's
hold at FF near the +9 ps that route-3 signed off with, which allows for a
chip-level flat timing run reading hold inside the block a few picoseconds
worse than the block alone. Run route-6 is the first whole build through the
stage. Nothing violated there at the 11 ps margin (func hold +14.6 ps at FF on
the second route's wires), so the stage left the database unchanged, and
route-6 signed off with +14.6 ps of hold at FF. Its repair and reroute steps have still
run only on the copy of route-3's second route.

Flow
----

Each stage is one script, or a few, that reads the previous stage's database
and writes its own under ``pnr/`` in the build folder. A stage runs again
when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Scripts
     - Database
   * - synthesis
     - ``synth``
     - ``synth.tcl``
     - ``synth/txeq.v``
   * - floorplan, scan flop swap
     - ``floorplan``
     - ``floorplan.tcl``, ``scan_swap.tcl``
     - ``1_floorplan.odb``
   * - power grid, bump feed points
     - ``pdn``
     - ``pdn.tcl``, ``bumps.tcl``
     - ``2_pdn.odb``
   * - placement, scan stitch, spare cells, constraint check per mode
     - ``place``
     - ``place.tcl``, ``scan_stitch.tcl``, ``spares.tcl``,
       ``check_constraints.tcl``
     - ``3_place.odb``
   * - clock trees, hold repair in capture and shift, tree check
     - ``cts``
     - ``cts.tcl``, ``cts_hold.tcl``
     - ``4_cts.odb``
   * - first route
     - ``grt``, ``route``
     - ``global_route.tcl``, ``detail_route.tcl``
     - ``5_1_grt.odb``, ``5_route.odb``
   * - ECO on the first route's extracted wires (func, capture, ports,
       shift)
     - ``eco``
     - ``eco.tcl``, ``eco_ports.tcl``
     - ``5_3_eco.odb``
   * - second route of the whole design
     -
     - ``global_route.tcl``, ``detail_route.tcl``
     - ``5_4_grt.odb``, ``5_5_route.odb``
   * - post-route ECO on the second route's wires (func, capture, shift)
     - ``eco-route``
     - ``eco_route.tcl``
     - ``5_6_eco.odb``
   * - fill, final extraction
     - ``final``
     - ``finish.tcl``
     - ``6_final.odb``
   * - GDS
     - ``gds``
     - ``gds.py``
     - ``6_final.gds``
   * - release 1.1: patched sources and their synthesis
     - ``eco1-sources``, ``eco1-synth``
     - ``eco/eco1.patch``, ``synth.tcl``
     - ``eco1/design.json``, ``eco1/synth/txeq.v``
   * - release 1.1: ECO 1 on release 1.0's final database, port timing
       before and after, GDS
     - ``eco1``, ``eco1-gds``
     - ``eco1.tcl``, ``eco1_route.py``, ``eco1_wires.py``, ``gds.py``
     - ``eco1/pnr/6_final.odb``, ``eco1/pnr/6_final.gds``
   * - hand-off views and their read-back and context checks
     - ``views``
     - ``views*.tcl``, ``views_gds.py``
     - ``views/``
   * - release 1.1: hand-off views from the ECO's database, abstract pins
       against release 1.0's
     - ``eco1-views``
     - the view scripts, ``eco/lef_pins.py``
     - ``eco1/views/``

OpenROAD runs every stage on eight threads, whatever the machine offers, so
that a stage's result does not move with the machine. The detailed router
runs on twelve, and its result repeats only at that count. The tree stage and
its reports run on four, and the view sessions three at a time on two each.

The post-route ECO stage repairs each mode in turn on the second route's own
extracted wires: hold to 11 ps at FF, setup at SS, and slew and capacitance.
Each extraction runs in a session of its own that never writes the database,
because ``extract_parasitics`` re-encodes every net's wire and a database
written after it sent the detailed router to 455,006 markers (run
eco-route-1). Unchanged cells keep their places through legalization, and only
the nets whose pins changed lose their wires. An incremental global route and
a detailed route then route those nets, with every other net's guides kept so
that the router may rip up a neighbour to clear a marker. A mode that meets
every target leaves the database as it was, and so does the route step when no
net needs it.

The ECO 1 stage runs in three sessions. The first makes the edits of section
ECO 1 and removes the wires of the nets that lost a pin. The second routes what the edits need and nothing
else on the detailed router's twelve threads (``eco1_route.py``, section
ECO 1, Routing) and stops on any router violation or a net left without a
wire. The third checks that the filler placer finds no free site,
writes the database, DEF and netlist, and extracts only after that, for the
reason given above. ``eco1_wires.py`` then lists each edited net with its
layers, vias and wire length in release 1.0's DEF and in the ECO's. The port
reports are one OpenSTA session for each mode and database, on two threads
each.

``make signoff`` builds ``gds`` and ``views``, then runs the sign-off command
beside the project's own checks on the final database: the scan shift
simulation, the four-state check on the final netlist with no forced power-up
value, the tree check, the clock controller check on the final netlist and
SPEF (``make occ-final``) and the floorplan check. The first build of this
sequence from an empty build folder (run route-4) stopped in the tree stage.
Run route-6 went through the post-route ECO stage, fill and views with the
current RTL and gave SIGNOFF PASS (28 passed).

For release 1.1, ``make signoff`` goes on to build ECO 1 and its views from
release 1.0's final database, and runs configuration ``txeq-eco1`` and the
same project checks on the ECO's final database (section ECO 1).

Since release 1.2 it also builds the 1.25 GHz grade beside them and runs
``txeq1250`` and the grade's checks on the grade's final database. The three
sign-off runs go first, side by side on four cores each, and the project's
checks follow in six lanes. In the first release run of 1.2 the sign-off
runs went beside the lanes at the command's default core count, 26 OpenROAD
sessions held 30 to 41 GB of the machine's 47 GB, and the kernel killed all
three sign-off runs.

ECO 1
-----

Release 1.1 drives ``dac_data`` in offset binary, which the chip's DAC PHY
takes, and differs from release 1.0 in nothing else. The most significant bit
of each lane (``dac_data[13]``, ``[27]``, ``[41]`` and ``[55]``) is inverted,
so a zero sample reads 0x2000 and the pins read 56'h80020008002000 through a
DAC reset and its flush and whenever the filter output is zero. Latency,
throughput, registers, memory map, clocks, scan chains and ports stay as they
are.

The chip's base layers were committed with release 1.0, so the change is a
metal-only ECO on release 1.0's final database. Release 1.0's RTL, testbench,
model and flow scripts are not touched, so ``make`` still rebuilds release 1.0
and ``make signoff`` still signs it off. The change to the sources is kept as
a patch (``eco/eco1.patch``), which ``make`` applies to a copy of them under
``eco1/src`` in the build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - sources
     - ``rtl/``, ``tb/``, ``model/``, ``tests/xcheck/``
     - the same with the patch applied, in ``eco1/src``
   * - sign-off configuration
     - ``txeq``
     - ``txeq-eco1``
   * - synthesized netlist
     - ``synth/txeq.v``
     - ``eco1/synth/txeq.v``, the patched RTL's
   * - final database
     - ``pnr/6_final.odb``
     - ``eco1/pnr/6_final.odb``
   * - hand-off views
     - ``views/``
     - ``eco1/views/``

Where the inversion goes
~~~~~~~~~~~~~~~~~~~~~~~~

The inversion sits after the output register. An inverter ahead of the
register would need a flop that sets at reset to give mid-scale, and putting
a set flop in place of a reset flop is a base-layer change. After the
register, the register keeps its zero reset and the inverter turns that zero
into mid-scale at the pins. In the RTL, ``u_fir`` keeps its ``dac_data``
register as it is, and ``txeq`` drives each lane's MSB inverted in the
``g_offset_binary`` generate. The capture takes the stream at S5, ahead of the
output register, so the DAC capture memories, their AXI reads and the
correlator keep two's complement and their results do not move. No flop is
added or changed, so the scan chains are those of release 1.0.

Physical change
~~~~~~~~~~~~~~~

The kit's flops have only an inverted output, so in release 1.0's final
netlist each of the four MSBs runs from the output register's QN through an
``INVx1`` to its ``BUFx4`` port buffer. The ECO stage moves each port
buffer's input from the inverter's output to QN, which gives the inversion
without a spare cell. Two nets change per bit, the QN net, which gains the
buffer, and the inverter's output net, which loses it, so eight in all. The
inverter stays on QN with no load. No cell is added, removed or moved.

Each of the four output paths loses one inverter. Setup should gain, but the
output budget's hold requirement is zero, and hold at FF is the figure to
watch. The stage reads setup and hold slack at SS and FF at the four MSB
ports, and at the worst ``dac_data`` port, in every mode before and after the
change (design review E4). The figures are in the ECO 1 run record.

If the final netlist had not had that shape, the stage would fall back on the
spares of the east strip. Its three clusters stand at about y = 26, 73 and
120 um and the MSB pins at y = 66 to 71 um, so only the middle cluster is
near. A far cluster would add about 86 um of wire and 120 ps to a bit (design
review E4). The middle cluster's two ``INVx1`` and two ``NOR2x1``, each
``NOR2x1`` with input B left on the cluster's tie-low net so that Y = !A, go
between the inverter's output and the port buffer. The spares and their tie
nets are dont_touch and the finish stage renames the tie nets, so the stage
takes each tie net from the gate's own input pin, clears dont_touch on what it
edits and sets it again afterwards (design review E3). The fallback edits nine
nets (four inverter outputs, four new nets and the cluster's tie net), one
more than the ``nets_rerouted`` goal below allows, so it would need a goal of
its own. ``ECO1_USE_SPARES=1`` forces it.

Routing
~~~~~~~

A net that loses a pin loses its wire, and only the edited nets may be routed
again. The detailed router rips up neighbours to clear its markers, whatever
their wire type or dont_touch: on a trial with the flow's incremental route,
one edited net on a small routed block brought six rerouted neighbours, three
of them clock nets (ECO 1 run record). A neighbour could be the DAC clock's
root on M5 and M6, and sign-off's frozen clock tree compares only cells,
places and sinks (design review E5). The route step therefore holds every
routed net for the duration of the route: its wire is detached and its shapes
are copied into special wiring, its pins are disconnected and its guides
cleared, so the router sees it as fixed metal. dont_touch is lifted on the
held spare cells and tie nets for the disconnection and set again at the end.

A net that gains a pin keeps its wire. Two of the four QN nets run up to M6 on
their way to the scan path, and a full reroute of them, which the first
version of the stage did, changed their M6 wiring. So the new pin and the
inverter's input, which is already on the QN net, move to a temporary net,
and the router joins the two on M2 to M5. That wire is then appended to the QN
net's wire and both pins go back to the QN net. Afterwards each held net gets
its own wire and pins back, in their old order, and the special copies are
deleted.

The ECO's configuration checks the result. It freezes M6, M7 and the vias V5,
V6 and V7 that reach them, none of which the edited nets need, and bounds
``nets_rerouted`` at 8, the edited nets, which catches a rerouted neighbour on
any layer.

Fill goes back into the same gaps. No cell moved, so the filler placer must
find no free site, and the stage stops if it places a filler. The GDS is then
streamed again from the ECO's DEF.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The configuration ``txeq-eco1`` includes the specification's locked limits
and has release 1.0's modes, macros, crossings and inserted scan, which both
configurations include from ``signoff/txeq_shared.toml``. Its design is the
patched copy and its synthesized netlist the patched RTL's, which the
equivalence check holds the ECO's final netlist to. Its frozen table starts from release 1.0's final
database and keeps the ports, placement, base layers, pins, pin order, outline
and clock tree, with the layers above. Its goals allow no cell added, removed
or moved and at most 8 rerouted nets.

The hand-off views of release 1.1 are built from the ECO's database, and
their abstract is compared with release 1.0's, which it must match pin for
pin, in direction, use and shapes. The patched testbench and its runs are
described in the test plan (section Release 1.1).

1.25 GHz grade
--------------

A second variant of the chip pairs the block with 5 GS/s DACs. The PHY still
divides the DAC sample clock by four, so the block's DAC clock runs at
1.25 GHz (800 ps) there. We build that block as a grade of this design,
``txeq1250``. It implements release 1.1's function and keeps release 1.0's
outline and pins, so that it drops into the same eight slots on the chip.
Releases 1.0 and 1.1 stay at 1.0 GHz and rebuild and sign off as before. The
specification's limits for the grade differ from release 1.0's only in the
clock periods and the longest ``set_max_delay`` bound, and the port budgets
stay in picoseconds.

The grade builds from the same scripts in a build folder of its own.
``make g1250-TARGET`` writes the grade's design file and then runs ``TARGET``
with ``GRADE=1250`` in ``build/g1250``, so every flow stage and test has a
grade target (``make g1250-bench`` runs the testbench on release 1.1's RTL at
0.8 ns, for example). The clock periods are make and constraint variables
whose defaults are release 1.0's, which leaves release 1.0's constraints,
netlist and layout as they were.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``dac_clk``
     - 800 ps
     - the DAC sample clock divided by four
   * - ``fb_clk``
     - 800 ps, asynchronous
     - forwarded by the observation ADC, which samples at the DAC's rate, in
       any phase
   * - ``ctl_clk``
     - 1600 ps
     - same root as ``dac_clk``, rising edges aligned with every other
       ``dac_clk`` edge
   * - ``scan_clk``
     - 10 ns
     - the tester, at 100 MHz

In capture each clock controller issues its launch and capture pulses at
1.25 GHz. A full-width pulse then has no phase shorter than 360 ps, which is
90% of the 400 ps half period, as 450 ps was at 1.0 GHz.

In capture the control domain runs on ``scan_clk``, and its paths to and
from the DAC domain have no phase relation to the pulses. Against a 10 ns
``scan_clk`` the 800 ps DAC edges line up only every 20 ns, and the timer
would pair the DAC edge at 9.6 ns with the ``scan_clk`` edge at 10 ns and give
these paths 400 ps (design review, row G1). Neither that nor any other
pairing is what silicon gives, so these paths are held to one fast period
without clock latency, with the tester keeping ``scan_clk`` low around each
trigger (section Clocks, resets and modes, and design review rows G1
and W2). The bound is 0.8 ns at the grade.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

At SS a stage has about 660 ps for logic and wire, where release 1.0 had
850 ps (section Budgets). That is 800 ps less 30 ps of uncertainty, about 35 ps
of late derate, 50 ps of clock-to-output and 25 ps of setup. Run route-7, the
rebuild of release 1.0, signs off with +130.5 ps of setup at SS, so its worst
path takes 839.5 ps of the 970 ps that the uncertainty leaves, and the same
netlist and layout would read about -70 ps at 800 ps. That path has to come
down by about 8%, so the grade is placed, clocked and repaired afresh at its
own clocks rather than retimed on release 1.1's layout. Hold gains nothing from
the faster clock, and faster cells make it harder at FF.

Each port keeps its outside delay in picoseconds, since the timing of the
neighbouring blocks does not change with ours. What is left inside is the
period less the outside delay and the 30 ps setup uncertainty, counted from the
mean register clock arrival as in release 1.0 (for ``obs_data``, from
``fb_clk`` at its pin).

.. list-table:: Port budgets, setup at 800 ps
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside at 800 ps
     - Left inside at 1.0 GHz
   * - ``in_data``, ``in_valid`` (west)
     - ``dac_clk``
     - 400 ps
     - 370 ps
     - 570 ps
   * - ``dac_data`` (east)
     - ``dac_clk``
     - 500 ps
     - 270 ps
     - 470 ps
   * - ``obs_data`` (east)
     - ``fb_clk``
     - 450 ps
     - 320 ps
     - 520 ps
   * - ``temp_code``, ``frame_strobe`` (north)
     - ``dac_clk``
     - 500 ps
     - 270 ps
     - 470 ps
   * - AXI4-Lite, ``irq`` (north)
     - ``ctl_clk``
     - 800 ps
     - 770 ps (1600 ps period)
     - 1170 ps (2000 ps period)

For example, ``dac_data`` leaves 800 - 500 - 30 = 270 ps from the mean DAC
clock arrival to the pin. Release 1.1's worst ``dac_data`` port reads
+242.1 ps at SS (run eco1), so the same paths would keep about +42 ps. The
north DAC-clock inputs are the tightest, with 270 ps and a hold requirement of
0 ps at FF, so a path from ``temp_code`` or ``frame_strobe`` must reach its
first register with little logic and little wire. In the test modes the
tester's ports keep 3.0 ns against ``scan_clk``, which leaves 6970 ps in shift
and 6570 ps in capture.

Every ``set_max_delay`` takes one fast period, the smaller of the DAC and
feedback periods, which is 0.8 ns in the grade and equals the specification's
limit on the longest bound. That covers the reset ports, ``occ_trigger``, the
crossings between the DAC and feedback clocks and the scan leg crossing in
capture (design review, row G5). The table in section Constraints gives
release 1.0's 1000 ps. In the grade each of those bounds is 800 ps, and the
integration notes' rule for the tester's reset timing moves with them.

Function and outline
~~~~~~~~~~~~~~~~~~~~

The grade drives offset binary at the ``dac_data`` pins, as release 1.1
does. Its sources are release 1.1's, that is ``eco/eco1.patch`` applied to a
copy as for ECO 1, and its design file is the patched copy's with the grade's
clock periods. They are synthesized afresh with ABC's delay target at the
grade's DAC period. The mapping script maps for delay whatever the target, so
the netlist is the one that release 1.1's sources give at 1.0 GHz (46,202
cells), and the grade differs from release 1.1 from placement on.

The outline, on the other hand, is release 1.0's. The grade takes release
1.0's die (145.152 by 145.800 um), core, macro positions and pin positions as
fixed inputs and only reports its utilization, which may rise above 56% if
the cell area grows. The outline is what fixes the die cost of eight copies,
so it stays. Release 1.0's floorplan script would not keep it. It sizes the
core from the cell area at 56%, and release 1.0 reads 56.0% with about
10 um² to spare, so any growth at synthesis would widen the core by a
0.432 um step. The die would then be about 21,226 um², over the 21,200 um²
goal, and the east edge would move with its ``dac_data`` and ``obs_data``
pins. The pin placer would also choose the grade's pin tracks from its own
placement (design review, row G2).

``flow/outline_release10.tcl`` holds release 1.0's die, core, macro origins and
orientations and the shapes of its 326 signal pins. It is generated by
``flow/write_outline.tcl`` from release 1.0's final database (``make
outline``), and ``make check-outline`` fails when the committed file differs
from one written again from that database. With ``GRADE=1250`` the floorplan
places the die, core, macros and pins from it.

Threshold voltage and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LVT cells have the RVT footprint in this kit, so the grade may use them
freely, at a cost in leakage and none in area. SLVT goes only on paths that
need it, up to the specification's 25% of cells, counted by the floorplan and
scan check (``make check-floorplan``). The cell count by flavour and the
leakage at TT are recorded.

The trees keep release 1.0's structure, and the DAC tree keeps at least 20 ps
of insertion margin on final wires, the criterion on which release 1.0's tree
stage was kept. No register that takes or drives a port gets useful skew.
Sign-off holds those registers within 5% of the period of their mean
arrival, 40 ps at 800 ps, and the feedback port registers already read
26.9 ps on route-7, so 50 ps of skew on the ``frame_strobe`` register would
fail it (design review, row G4). Other registers may be skewed only inside the
80 ps skew limit.

Order of closure
~~~~~~~~~~~~~~~~

The grade is closed by implementation first, in the order below. Each step is
judged on the worst paths and the layout before the next one starts.

1. Synthesis at the grade's clocks from release 1.1's sources, with the cell
   count read against the specification's ceiling of 100,000 cells.
2. Threshold voltage, as above.
3. Placement and repair at the grade's constraints, with release 1.0's FIR
   field, macro columns and east strip. Macros and pins stay where release
   1.0 has them, and the floorplan check holds both to the outline. A macro
   would move inside the outline only for a path that a timing report shows
   the move fixing, with the outline file changed to match.
4. Clock trees, as above.
5. RTL, last, and only with a reason from a timing report. A change is a
   patch on release 1.1's sources, applied to a copy as ECO 1's is, and keeps
   the cycle behaviour at every port (a register duplicated for fanout, for
   example, or logic moved across an existing register). The testbench and
   the reference model must pass unchanged, and the latency stays 6 cycles.

A target that three different, well-founded attempts miss stays listed with
its best figure and its cause.

How the grade closed
~~~~~~~~~~~~~~~~~~~~

The grade closed by implementation alone, in two builds (runs g1250-1 and
g1250-2). Synthesis at 800 ps gives release 1.1's netlist, so the margin
comes from placement and repair. Placed with ideal clocks, the block met
800 ps by 47.4 ps, with the correlator's 40-bit accumulate as the worst path.
After the trees, the repairs at the grade's clocks brought every stage to
within a few picoseconds of zero, and both routes converged with no overflow.
On the second route's extracted wires the worst func path was an
``obs_data`` capture at -6.2 ps, where the hold buffers for the port's 0 ps
minimum at FF take most of the 320 ps left inside.

Two changes to the post-route ECO stage closed it. Its setup repair now
aims at a margin of 5 ps instead of zero, since the reroute of the repaired
nets moves the slack by a few picoseconds either way; release 1.0 reads
+130.5 ps there, so its stage still does nothing. Its route step, when the
detailed router stops with DRT-1231 on a pin that no repair touched, now
writes that pin's net down and ends, and the next attempt starts in a new
session from the repaired database with that net's wire removed. In the
same session the retry had gone from 129 to 9,217 markers in its first pass.
In g1250-2 the repair resized 11 cells (+6.4 ps on the old wires), the first
attempt stopped on the same ``scan_en`` pin as in g1250-1, and the second
converged to 0 markers. On the final wires func and capture setup read
+8.7 ps at SS and hold +12.9 ps at FF, and ``signoff run
signoff/txeq1250.toml`` gave SIGNOFF PASS (29 passed).

No timing report called for an RTL change, so the grade's sources are
release 1.1's. LVT makes up 17,702 of the final 51,051 cells (fill, taps
and macros left out) and SLVT 32 (0.06%), far under the 25% limit. Power on
the ``workload`` run at TT is 52.97 mW against release 1.1's 46.27 mW, and
static drop 1.38% on VDD and 1.34% on VSS. Leakage at TT, summed over the
instances of sign-off's power report in release 1.2's release run, is
1.19 mW, of which 1.16 mW is the nine macros' views; the standard cells leak
33.0 uW against release 1.1's 32.6 uW, since the kit's TT leakage per cell
is small beside the macros' even for LVT. Release 1.2's release run (commit
974d853) rebuilt the grade from an empty build folder and gave SIGNOFF PASS
with the same figures, beside releases 1.0 and 1.1 (run record release-1.2).

Low-power build
---------------

The 4 GS/s chip carries eight copies of the block, and its next tape-out
asks each copy for at most 43.0 mW on the testbench's ``workload`` run,
sign-off's figure at TT with the specification's 2.0 mW for each SRAM. That
is 7% below release 1.1's 46.27 mW. The low-power build, ``txeq-lp``, gives
release 1.1's function at the 1.0 GHz clocks in release 1.0's slot (the same
die, core, macro positions and pins) and keeps at least +50 ps of setup slack
at SS in ``func`` and ``capture``. Every other limit is the 1.0 GHz block's.
Releases 1.0, 1.1 and 1.2 still rebuild the same databases.

The 18.00 mW of the SRAMs' specification figure cannot move, and neither can
the 1.19 mW of leakage at TT, nearly all of it in the macros' views, so the
3.3 mW must come out of the 27.08 mW of dynamic power, about 12% of it. Power
saved by spending the 50 ps floor does not count, and a recovery step aims
about 10 ps above it, because the reroute after it moves slack by a few
picoseconds either way.

``make lp-TARGET`` runs ``TARGET`` with ``GRADE=lp`` in ``build/lp``. Its
sources are release 1.1's patched copy with ``eco/lp_power.patch`` on it,
and it takes release 1.0's outline as a fixed floorplan input, as the grade
does. The grade sets ``LOW_POWER``, which switches the build's flow levers
on. Without it every script does what it does in release 1.2, and
release 1.0's synthesis gives the released netlist byte for byte.

Measurement
~~~~~~~~~~~

``make power-report`` gives a database's power at TT on the workload by
group, by unit, by cell class and for each SRAM's clock pin. It simulates
the locked bench on the database's own netlist, records SAIF over the whole
run, and reads it into OpenSTA with the routed wires extracted at TT, or
wires estimated from placement at the tree stage. On release 1.1's final
database it reads 46.258 mW against sign-off's 46.27 mW (run lp-1). Three
items stood out there: the tap memory's clock pin at 2.69 mW, the 716
active tap digit flops at 0.86 mW, which change only at a swap, and the
hold buffers at only 0.74 mW, most of them on scan paths. ``make lp-cts``
runs the report at the tree stage, and ``make signoff`` runs it on the tree
and final databases of the build.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Lever
     - Where
     - Expected
   * - Tap memory's clock through the clock gate wrapper, enabled by the memory's enable
     - power patch, ``txeq_taps``
     - 2.6 mW
   * - Flops from RVT instead of LVT
     - ``flow/synth.tcl``
     - 4 to 7% of the flops' clock pin power, and 6 ps more clock-to-output at FF for hold
   * - Power recovery after the tree, then setup repaired back to 100 ps at SS
     - ``flow/cts.tcl``
     - downsizing and slower flavours on paths with slack to spare
   * - BUFx6f leaf buffers in place of the tree builder's BUFx16f
     - ``flow/cts.tcl``
     - about a third of the leaves' internal power and half their input capacitance
   * - a BUFx6f at the registers of any tree buffer that drives them from more than 50 um
     - ``flow/cts.tcl``
     - none; it keeps the clock slew under sign-off's 60 ps at TT (run lp-4 had one such leaf at 71 ps)

The power patch is proved against release 1.1's RTL at the ports of
``txeq_taps``, with the memory's model inside, by the method of the mutant
proofs, with the kit's gate modelled as a latch and an AND on a free clock
(``make lp-power-proof``, ``tests/power``). Two broken variants, the gate on
the write enable and on the reset, are rejected. The top changes only by
wiring ``scan_en`` to ``txeq_taps``, and its own proof does not close in
reasonable time.

Gating the 716 active tap digit flops was tried and dropped (runs lp-1 and
lp-2). With the digits behind gates, the ungated part of the DAC tree comes
out shallower, every gated branch is late against it, and the branch balance
drags the gates toward the root, which it can move them up to but never
balance from below. Neither one gate per slice nor one per tap gave a tree
that passes the tree check.

The hold buffers were the plan's second candidate, but on release 1.1 they
draw 0.74 mW in all. 3,787 of the 4,838 sit on scan paths from QN to SI and
are repaired in ``func``, where OpenSTA and sign-off both check SI hold even
though the kit conditions that check on SE, which ``func`` and ``capture``
hold at 0. Their cause is that check, and removing it would take an
exception on the SI pins of every scan flop, which this build does not
make. The RVT flops' longer clock-to-output is the build's lever on hold.

The tree's leaf buffers were the largest item of the clock network. At the
tree stage of run lp-3, 308 of its 345 BUFx16f drove registers only, 15 of
them on average, a load at which BUFx6f is within a few picoseconds of
BUFx16f and draws about a third of its internal power (the kit's TT tables)
with half its input capacitance. Given BUFx6f as the sink clustering buffer,
the builder made 451 smaller clusters of 9.5 registers on average. The DAC
tree came out shorter and tighter than run lp-3's (321.7 against 328.3 ps at
most, 34.2 against 38.0 ps of skew, 28.3 ps of insertion margin), the hold
repairs of the tree stage added 2,053 buffers against 2,144, and the clock
network fell from 5.004 to 4.181 mW on placement wires (run lp-4).

How the build stands
~~~~~~~~~~~~~~~~~~~~

The build closed in run lp-5, at the flow of commit 6d30690: ``signoff run
signoff/txeq_lp.toml --record`` gave ``SIGNOFF PASS txeq-lp: 29 passed``
with 42.23 mW on the workload (goal 43.0 mW), setup +69.6 ps at SS (goal
+50 ps) and hold +15.9 ps at FF, and wrote the build's rows of
``runs/signoff.csv``. Every one of the project's own checks passed on its
final database. The levers came to this, on final databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Levers
     - Sign-off power
     - Setup at SS
   * - release 1.1
     - none
     - 46.27 mW
     - +130.5 ps
   * - lp-3
     - tap memory's gate, RVT flops, recovery
     - 43.018 mW, the goal missed
     - +82.8 ps
   * - lp-4
     - and BUFx6f leaves
     - 42.229 mW, clock slew failed on one far leaf
     - +74.7 ps
   * - lp-5
     - and the far leaf buffered
     - 42.23 mW, SIGNOFF PASS
     - +69.6 ps

The tap memory's gate gave 2.67 mW, the leaf buffers 0.83 mW, the RVT flops
0.46 mW and the recovery with the build's fewer hold buffers 0.08 mW (power
report by group against release 1.1's final database). The far leaf's
buffer raised the DAC skew to 51.2 ps on the final wires, just inside
route-7's 52 ps. Release 1.3's first release run, a clean ``make signoff`` of all four
builds at commit d8ef0dc, gave the build's final database byte for byte
again, with SIGNOFF PASS and its record check passing (runs/release-1.3).
Since ECO 2 the build is made from ECO 2's sources. Its first build from
them, run lp-6, met both goals: 42.26 mW and +109.6 ps, SIGNOFF PASS with its
record rows written (runs/lp-6).

ECO 2
-----

ECO 2 mends two faults found after release 1.3's layouts were built (design
review, rows W1 and W2). In ``txeq_regs`` a transfer is carried out only
where its valids are still high at the edge where the readies are high, so
a master in reset that drops its valids after the readies rose gets no
effect and no response (interface specification, Transfers). In
``capture`` the paths between ``scan_clk`` and ``dac_clk`` are held to the
tester's quiet window around each trigger instead of a shared edge (section
Clocks, resets and modes, and the exceptions table under Constraints).

The RTL change and the bench run ``withdrawn`` sit in ``eco/eco2.patch``,
which make applies to a copy of release 1.1's sources, as it does for ECO 1.
The change reaches the next-state logic of the slave's state, its request
toggle and the enable of every configuration register, more than the spare
cells near ``u_regs`` could rebuild by hand, so it is built as new layouts
rather than as a metal change. Every build since is made from ECO 2's
sources on release 1.0's outline, macro positions and pins, as the grade
is: the 1.0 GHz block (``GRADE=std``, sign-off name ``txeq-std``, limits of
release 1.0), the 1.25 GHz grade and the low-power build with its power
patch on top. Release 1.0's build and ECO 1's metal change stay buildable,
outside ``make signoff``.

The 1.0 GHz block closed in its first build, run std-1, with release 1.0's
flow unchanged: setup +136.8 ps at SS, hold +12.9 ps at FF, 46.26 mW on the
``workload`` run, and SIGNOFF PASS with its record rows written. Its post-route
ECO stage found nothing to repair. Its own checks pass with the build's own
row of the ``ctl_clk`` window, which is 5.4 ps narrower than release 1.1's on
the late side at FF, and with a ``scan_en`` lead of 1.5 ns, which the build's
SE pins need (1,459.2 ps) and the integration notes now ask of every build
(runs/std-1).

The grade and the low-power build from ECO 2's sources closed in their
first builds, runs g1250-3 and lp-6, with their flows unchanged but for the
route step of the post-route ECO stage. OpenROAD 26Q2's incremental global
route no longer routed the nets that the stage's repairs had made, so the
detailed route left them without a wire (3 and 27 nets); the step now
disconnects one pin of each net to reroute before the incremental session
starts, connects it inside, and stops when a net has no guide. The grade
reads +6.3 ps of setup at SS and +14.3 ps of hold at FF at 53.00 mW, the
low-power build +109.6 ps and +15.7 ps at 42.26 mW; both passed sign-off
with their record rows written, and every own check with each build's own
integration row, which is narrower than the released layout's (runs/g1250-3,
runs/lp-6). No release run of ECO 2's ``make signoff`` has been made.

ECO 3
-----

ECO 3 mends design review row W3, which ECO 2 left open. In ECO 2's slave
every flop that a transfer changes sampled ``axi_awvalid`` and
``axi_wvalid`` for itself at the edge where the readies are high, through
paths of 80 to 240 ps at SS. A master in reset drops its valids at any
moment, so a fall inside that spread was taken as high by some flops and as
low by others. A timing simulation of ECO 2's synthesized slave held
``SET_MAP`` at a value that no master wrote for the two ``ctl_clk`` cycles
before the reset, and the DAC domain loaded the set it selected.

In ECO 3's slave the flop ``taken`` alone samples the valids at that edge.
Every other flop loads there what the transfer leaves if it is taken: the
next state, the response valid, and one flag for each register and byte lane
that a write hits. The registers keep their old values in flops of their
own. In the cycle after the edge the registers, the request toggle,
``axi_bvalid`` and ``axi_rvalid`` are shown as ``taken`` selects, and the
flops take what is shown at the next edge. A taken write therefore acts in
the DAC domain from the first ``dac_clk`` edge after its handshake, a
register access answers one ``ctl_clk`` cycle after it and a memory access
is sent at its handshake edge, as the interface specification states, and a
dropped transfer has no effect and leaves the slave idle from the next edge.
The readies are flops of their own and the state stays idle while they are
high, so the state no longer reads the valids at the edge that raises them.
A fall there can raise the readies for a transfer that ``taken`` then finds
withdrawn. The events sampled at an edge are held apart from the status
before it, so that a write-one-to-clear taken at that edge still loses to
an event of the same cycle.

The change costs 19 flops in ``txeq_regs`` (180 against 161, 43 cells and
6% of its area in a synthesis of the module alone) and puts a multiplexer
between each register flop and the DAC domain, on paths that start at the
control clock and end a ``dac_clk`` period later. It is again too large for
the spare cells, so all three builds that ``make signoff`` makes are laid
out anew from ECO 3's sources (``eco/eco3.patch`` on a copy of ECO 2's),
with the flows of ECO 2. ECO 2's sources remain the base of the patch, and
``make std-race-eco2`` shows the fault on them.

The 1.0 GHz block from ECO 3's sources closed in its first build, run
std-2, with ECO 2's flows: +133.0 ps of setup at SS and +11.7 ps of hold at
FF at 46.24 mW, signed off with its record rows written. The grade closed
in run g1250-5: +4.5 ps and +14.3 ps at 53.01 mW, signed off with its
record rows written. The global route's repair holds every clock net and
every cell that drives one, so the trees reach the final database as the
tree stage built them (worst clock slew at TT 46.28 ps in run g1250-5).
Left free, the setup repair removes tree buffers as it removes data
buffers: in the grade it left seven correlator registers on a buffer 75 um
away, over sign-off's clock slew limit at TT (run g1250-4). The 1.0 GHz block and the
low-power build repair no setup path at global route, and both their
global routes give the same databases as before. The decision flop now
starts the grade's worst path from ``ctl_clk`` into the DAC domain
(+20.7 ps at SS), which holds the late side of the grade's ``ctl_clk``
window at SS, so each build has a new integration row (runs/std-2,
runs/g1250-5). The four-state check needed the ``SET_MAP`` byte lanes
written out for Icarus, a text change that synthesis maps to the same
netlist. The low-power build from ECO 3's sources, run lp-7, reads
+118.05 ps of setup at SS and +13.1 ps of hold at FF at 42.22 mW and is
signed off with its record rows written; its integration row is its own.

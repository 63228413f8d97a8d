Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of failure. A second round
worked further cases through the plan. Each finding below has its failing case,
the fix now in the plan and the interface specification, and the test or run
that covers it, with that test's result. Bench runs are named as in the test
plan. Where a row says that a bench run passes on the RTL and route-6, the run
passes on the RTL of commit 0260bd3 and, in sign-off's gate-level check of run
route-6 (commits 9ea54d3 and d80df60, both SIGNOFF PASS, the second a
release run), on the synthesized and the final netlist of that RTL from three
random starts and from all ones. The same runs
passed earlier on route-3's netlists, built from the RTL of commit 1cf5aa3.
Rows T1, T2 and W1 to W3 were added later and are explained below the table, and rows
E1 to E5, G1 to G5 and L1 to L4 come from the reviews of ECO 1 (release
1.1), of the 1.25 GHz grade and of the low-power build, described at the
end.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After one capture, a feedback reset alone flips the toggles: a false done, then a capture that nobody asked for overwrites the register files under the correlator
     - high
     - Four-phase request, acknowledge and done levels instead of toggles; each side's reset level synchronized into the other; abort bit
     - bench ``resets``, passes on the RTL and route-6
   * - R2
     - A DAC reset alone during a tap write answers SLVERR but performs the write after release; a control reset alone makes the DAC side perform an access nobody issued
     - high
     - While the DAC reset is asserted, and after a control reset until the resync of T1 is done, the DAC side's seen and acknowledge registers follow the request toggle; an access outstanding at DAC reset answers SLVERR with no effect
     - bench ``resets``, passes on the RTL and route-6
   * - R3
     - The feedback synchronizer sits behind the capture gate, which only opens when busy, so the start is never seen; the DAC gate closes before the feedback done arrives
     - high
     - Synchronizers on the free-running clocks; gates open on start and stay open until done is seen
     - bench ``capture``, passes on the RTL and route-6
   * - R4
     - Edge-triggered loading misses the reload after a DAC reset, after a rewrite of the active set, and on a code change during a load
     - high
     - Level comparison against a held set with valid and stale bits, armed selection, reload bit
     - bench ``taps``, passes on the RTL and route-6
   * - R5
     - Port buffer, two-stage controller and a stock tree reach about 445 ps of insertion against 350
     - high
     - Budget of 25, 75, 220 and 30 ps; controller at its pin; stock tree from the merge cell kept after a hand-built trunk lost on skew and setup (run cts-3-trunk); the register tree's split buffer removed and the gated branches balanced one at a time (run cts-4)
     - Tree check (``make check-clocks``) on route-6's final wires, with the tree of run cts-4, passes with DAC insertion 307.3 ps and skew 52.1 ps, 42.7 ps under the limit. Route-3's older tree read 344.1 ps and 63.4 ps on its final wires, 5.9 ps under the limit
   * - R6
     - A capture start during the correlator rewrites the memories under it; a correlator start during a capture reads half-written memories
     - medium
     - Both starts refused with SLVERR, no effect and the access error status
     - bench ``meetings``, passes on the RTL and route-6
   * - R7
     - ``occ_trigger`` budgeted as a scan input leaves about -2.1 ns in capture mode; a register file exception matches no path
     - medium
     - ``occ_trigger`` asynchronous with a 1.0 ns bound to each synchronizer; register file exception dropped, order checked in the bench
     - Capture-mode timing in route-6's sign-off run passes (setup +130.5 ps at SS, hold +14.6 ps at FF). The write order is checked by bench ``capture``, which passes on the RTL and route-6
   * - R8
     - One feed point per bump reads 2.7% drop in the east half
     - medium
     - M5 straps at 1.08 um over every macro, joined to the M6 straps that cross it; straps on every layer from M5 to M9, with M8 and M9 at 2.0 um; feed points spread over each pad
     - Static drop in route-6's sign-off run passes at 1.20% on ``VDD`` and 1.18% on ``VSS``; 0.44% and 0.48% at the floorplan with SRAM power only
   * - R9
     - A table at the 32768 scale stores cos 0 as -1.0, flipping bin 256 and wrapping the accumulator
     - low
     - Table at the 32767 scale; a stored -32768 is read as -32767
     - bench ``capture`` at bins 0, 256 and 512 and both full scales, passes on the RTL and route-6; the model's self-test passes (22 of 22 at commit a2abb2f)
   * - R10
     - Columns narrower than the macros they hold
     - low
     - Column edges from LEF widths and halos; the core grows as needed
     - floorplan check (``make check-floorplan``, also in CI), passes on route-6's final database
   * - S1
     - A frame strobe between two firmware writes into the held set swaps in a set of old and new words
     - high
     - ``CTRL.HOLD`` blocks loads and swaps while firmware rewrites a set
     - bench ``taps``, passes on the RTL and route-6
   * - S2
     - An abort with ``fb_clk`` stopped leaves the start pending: a retry is lost, or the aborted capture runs later under the correlator
     - high
     - Four-phase handshake; abort drops the request; starts refused until the acknowledge is seen low
     - bench ``resets`` (stopped ``fb_clk``), passes on the RTL and route-6
   * - S3
     - Gated capture and correlator flops never see their synchronous reset, because the gates are closed during reset
     - high
     - Every gate enable includes the domain's reset
     - bench ``resets``, passes on the RTL and route-6, the gate-level runs being from random starts
   * - S4
     - A feedback reset with ``fb_clk`` stopped leaves a stale done toggle that reads as a false done when the clock returns
     - high
     - Levels instead of toggles; the DAC side sees the feedback reset from a level that asserts without a clock and releases one flop after the feedback logic
     - bench ``resets`` (stopped ``fb_clk``), passes on the RTL and route-6
   * - S5
     - A reset asserted asynchronously into synchronous logic reaches the acknowledge and error flops in different cycles, so a dropped write answers OKAY
     - medium
     - ``reset_sync`` adds two plain flops, so the logic's reset also asserts synchronously and is timed
     - bench ``resets``, passes on the RTL and route-6; the reset paths are timed in every mode and pass in route-6's sign-off run
   * - T1
     - Bench run ``control_reset``: a control reset in ``capture`` between triggers, so that the DAC side sees no edge while it lasts. Afterwards a ``RELOAD`` is carried out a second time and a tap write answered OKAY is lost. It failed on the RTL of commit 93ef4fa, on its synthesized netlist and on route-3's final netlist
     - high
     - A control reset sets ``req_resync``, which stays set until the DAC side's ``ack_resync`` returns it; until then the DAC side follows the request toggle and a memory access or command waits after its AXI handshake (commit 0260bd3)
     - bench ``control_reset``, passes on the RTL of commit 0260bd3 and in route-6's gate-level check on its synthesized and final netlists. Since commit b5a4211 the run also reaches the waits of a crossing write and read during the resync, and route-6's mutant check catches 29 of 30 and 19 of 20 with the two survivors of earlier runs
   * - T2
     - Four-state check without its hand-kept power-up list, on the synthesized netlist of commit 1cf5aa3: 2 of 810 samples unknown (``axi_rdata`` with ``axi_rvalid`` high), from the unreset tap address ``mem_addr`` through a mux whose legs are equal, so only the simulation is wrong
     - low
     - ``mem_addr`` gets a synchronous reset and the power-up list is removed (commit 93ef4fa)
     - ``make xcheck`` passes with no list on the RTL and the synthesized netlist of commits 93ef4fa and 0260bd3, and on route-6's final netlist with all 810 samples known (``make signoff`` at commits 9ea54d3 and d80df60); a netlist with ``axi_bvalid``'s reset removed fails with 68 of 810
   * - U1
     - Power-up with no ``dac_clk`` edge before the control reset is released: ``ack_resync`` has no reset and may come up high, so ``req_resync`` clears at the first control edge with the DAC side never having followed. A first tap write is then answered OKAY and never carried out (a crossing harness of ``txeq_regs`` and ``txeq_mem_access`` from random starts: 40 of 200 fail, 95 of 200 on the RTL before T1)
     - medium
     - None in the RTL: with no DAC edge since power-up no DAC domain flop holds a defined value, so no handshake can be trusted. The interface specification now requires the DAC domain's power-up reset to be released with ``dac_clk`` running before the first memory access or command
     - not covered: every bench run, on the RTL and in route-6's gate-level check, and the four-state check run ``dac_clk`` through the power-up reset
   * - U2
     - The control reset port falls while an AXI write is pending: at the edge where the logic first sees the reset, ``axi_awready`` raised at the edge before is still high, so the master sees a handshake that is never answered (the same harness, on the RTL before and after T1)
     - low
     - None: the ready was raised before the reset reached the logic. The interface specification states the outcome at that boundary
     - not covered by any bench run, on the RTL or in route-6's gate-level check
   * - W1
     - ``ctl_rst_n`` falls after the slave has raised ``axi_awready`` and ``axi_wready`` for a tap write, and the master, in the same reset, drops its valids before the next edge. The slave carries the write out at that edge with no handshake, and a read after the reset returns the new word. The same holds for ``COMMAND.CAPTURE_START`` (a capture starts that nothing asked for) and for a ``CTRL`` or ``SET_SEL`` write, which arms the selection for the cycles before the logic sees the reset. In release 1.1, 8 of 16 withdrawn tap writes and 4 of 8 withdrawn starts were carried out, the ones where the port fell after the ready rose
     - high
     - ECO 2 (``eco/eco2.patch``): the slave acts on a transfer only at the edge where its valids are still high with its readies, and otherwise drops the readies and returns to idle with no effect and no response. Every build since is made from ECO 2's sources
     - bench ``withdrawn`` on ECO 2's RTL; the same run fails on release 1.1's RTL (``make eco2-bench-release11``). On the layouts from ECO 2's sources, sign-off's bench and gate-level runs on both netlists pass, ``withdrawn`` among them: the 1.0 GHz block (run std-1), the 1.25 GHz grade (run g1250-3) and the low-power build (run lp-6)
   * - W2
     - In ``capture`` the control domain runs on ``scan_clk`` from the tester and the DAC pulses come from ``dac_clk``, with no phase between them, but the constraints timed their paths as synchronous with a common edge at 0, and the grade's 9.6 ns capture period rested on the same pairing. With ``scan_clk`` running at 10 ns, one or two of its edges fall inside the 20 ns in which a trigger's pulses come, so a control flop can change just before a pulse or sample a DAC flop as it changes, and at-speed patterns pass or fail with the trigger's phase
     - high
     - The tester keeps ``scan_clk`` low from 5 ns before each rise of ``occ_trigger`` until 25 ns after it (interface specification, Test modes; integration notes, At-speed capture). The constraints hold the paths between ``scan_clk`` and ``dac_clk`` in ``capture`` to one fast period without clock latency and give them no hold check, and ``scan_clk`` is timed at the tester's 10 ns in every grade
     - sign-off's capture setup at SS and ``make crossings`` (both directions under the bound, no hold path) on each build's final database: on the 1.0 GHz block's (run std-1) capture setup +136.8 ps at SS in sign-off, and ``make std-crossings`` +364.7 ps (137 endpoints) and +496.0 ps (44) at SS with no hold path; on the grade's (run g1250-3) capture setup +6.3 ps at SS and ``make g1250-crossings`` +194.8 and +292.5 ps at the 0.8 ns bound; on the low-power build's (run lp-6) +109.6 ps and +323.9 and +423.9 ps; no hold path in either. With ECO 2's constraints on release 1.0's final database from release 1.3's third release run, ``make crossings`` reads setup +340.5 ps (137 endpoints) and +517.2 ps (44) at SS and no hold path, and ``make crossings-broken`` fails on constraints without the hold cuts and on constraints without the bounds (runs/release-1.3)
   * - W3
     - In ECO 2's slave the valids fall asynchronously with ``ctl_rst_n``, and several flops sample them at each edge (55 to 229 ps from ``axi_awvalid`` to them at SS, in a synthesis of ``txeq_regs`` alone without wires). A fall within about 0.1 to 0.2 ns of the edge where the readies are high can flip the request toggle while the state returns to idle, and one just before the edge that raises the readies can enter the write state without them, so that the next edge carries the write out with no handshake. Each split, forced in a simulation of the RTL, wrote the tap word. The second case was also in release 1.1
     - medium
     - ECO 3 (``eco/eco3.patch``): the flop ``taken`` alone samples the valids at the edge where the readies are high, and every other flop loads there what the transfer leaves if taken. The registers keep their old values in flops, and in the next cycle the registers, the request toggle and the response valids are shown as ``taken`` selects, so no cycle is added to any response. The readies are flops of their own and the state stays idle while they are high, so the state no longer reads the valids at the edge that raises them. Every build is made from ECO 3's sources
     - ``make std-race``: ``txeq_regs`` as a netlist with its cells' delays at SS and TT, the fall swept across the ready edge in 5 ps steps for ``SET_MAP``, ``SET_SEL``, ``CTRL`` and tap writes, 0 partial writes in 728 cases; ``make std-race-eco2`` sees ECO 2's partial ``SET_MAP`` write (test plan, ECO 3). The laid-out netlists are not simulated this way
   * - E1
     - The four-state check expects ``dac_data`` to be 0 from the third ``dac_clk`` edge after the DAC reset port falls until the ninth after it rises, at power-up and around its mid-stream DAC reset pulse, and takes a zero word for the blanking. Release 1.1 drives the mid-scale word 56'h80020008002000 there, so the check fails at its first sample
     - high
     - The ECO's patch changes those expectations of ``dac_data`` to the mid-scale word
     - The four-state check on the ECO's final netlist in ``make signoff``
   * - E2
     - Three readers in the bench, besides the four-state check, assume a two's complement ``dac_data`` that is 0 at reset. The latency probe takes the first non-zero word as the impulse and would read 1 cycle, the capture run finds no window of the output stream that matches the capture entries (still two's complement, from S5), and the reset in ``capture`` expects 0
     - high
     - The patched bench converts ``dac_data`` back to two's complement once, where it samples the port, and checks the raw offset-binary word directly at reset, at both saturation limits and after words with ``in_valid`` low
     - All seven bench runs on the patched RTL and on the ECO's final netlist (sign-off's bench and gate-level checks of ``txeq-eco1`` in ``make signoff``), and the port word check of run ``capture``, which must fail on release 1.0's RTL (``make eco1-bench-release-rtl``)
   * - E3
     - Every spare gate and tie net is dont_touch, so the first edit of a spare is refused, and the finish stage renames the tie nets, so a lookup by the documented name finds no net
     - medium
     - The stage moves each port buffer's input to the register's QN and edits no spare. Its fallback on spares takes each tie net from the gate's input pin and clears dont_touch on what it edits, setting it again afterwards
     - The ECO stage's log in the ECO 1 run record. With the QN move no spare is edited, so the fallback's edits are covered only by a run that forces them (``ECO1_USE_SPARES=1``), which was run through its route and func timing on a scratch copy and not signed off
   * - E4
     - The east strip's spare clusters stand at about y = 26, 73 and 120 um and the MSB pins at 66 to 71 um. Taking the nearest free spares sends two bits to the south cluster, with about 86 um more wire and 120 ps each, and uses the inverter that a cluster keeps for its mux select
     - medium
     - The QN move, which takes one inverter out of each MSB path instead of adding a gate. Only if the netlist did not allow it, the middle cluster's two ``INVx1`` and two ``NOR2x1`` with B on its tie-low net
     - The output ports' setup and hold slack at SS and FF, before and after the stage, in the ECO 1 run record
   * - E5
     - The stage's detailed route may rip up any neighbour, the DAC clock's root on M5 and M6 among them, and the frozen clock tree check compares only cells, places and sinks, so a moved clock wire would pass unseen
     - medium
     - The route step holds every other net as fixed metal and joins each new pin to its net by a link on M2 to M5, appended to the net's old wire. ``txeq-eco1`` bounds ``nets_rerouted`` at 8, the nets that the QN move edits, and freezes V5, M6, V6, M7 and V7
     - The frozen and goals checks of ``txeq-eco1`` in ``make signoff``
   * - G1
     - In ``capture`` the control domain runs on ``scan_clk``, and its paths to and from the DAC domain are timed. With ``scan_clk`` at 10 ns and ``dac_clk`` at 0.8 ns the edges meet only every 20 ns, so the timer pairs the DAC edge at 9.6 ns with the ``scan_clk`` edge at 10 ns and gives these paths 400 ps, against 1000 ps in release 1.0. Route-3's crossing slack in ``func`` (+325.0 and +473.8 ps at 1000 ps) would become about -275 and -126 ps
     - high
     - Release 1.2 timed ``scan_clk`` at 9.6 ns in the grade's ``capture``, twelve DAC periods, so that these paths got a whole DAC period. That pairing is not one that silicon gives, and row W2 replaces it: the paths are held to one fast period without clock latency against the tester's quiet window, and ``scan_clk`` is timed at 10 ns
     - Until ECO 2, capture-mode setup at SS in the sign-off run of ``txeq1250``: +8.7 ps in run g1250-2 (SIGNOFF PASS), and the crossings at 9.6 ns read +89.6 and +259.7 ps of setup at SS and +93.7 and +23.4 ps of hold at FF on release 1.2's database (release 1.2 record). Since ECO 2, row W2's cover
   * - G2
     - Release 1.0's floorplan script sizes the core from the cell and macro area at 56%, in steps of 0.54 um in height and 0.432 um in width, and release 1.0 reads 56.0% with about 10 um² to spare. Any growth at synthesis at 800 ps widens the core one step, which puts the die at about 21,226 um², over the 21,200 um² goal, and moves the east edge with its ``dac_data`` and ``obs_data`` pins. The pin placer also picks pin tracks from the placement
     - high
     - The grade's floorplan takes the die, core, macro positions and pins from release 1.0 as fixed inputs and only reports its utilization. They are held in ``flow/outline_release10.tcl``, written by ``flow/write_outline.tcl`` from release 1.0's final database, and ``make check-outline`` fails when the committed file differs from one written again from that database
     - The ``die_area_um2`` goal of ``txeq1250``: 21,163.2 um² in run g1250-2 (SIGNOFF PASS). In release 1.2's release run (commit 974d853) the floorplan check finds the die, core, nine macros and 326 pins of the grade's final database equal to the outline, and its abstract's 328 pins equal release 1.0's
   * - G3
     - The bench ran ``fb_clk`` at 1.0 ns (1.0037 ns in run ``resets``) whatever ``+period_ns`` gave. With the grade's design file (``fb_clk`` at 0.8 ns), sign-off's bench check, which needs some run to apply each clock's period within 1%, fails, and the feedback side of capture is never simulated at its own rate
     - medium
     - ``fb_clk`` follows ``+period_ns`` (commit 664d063). At 1.0 ns both releases' benches give the same verdicts, figures and ``fb_clk`` edges as before, and at 0.8 ns all seven runs pass on both releases' sources under ``make`` (run bench-fb-period)
     - Sign-off's bench and gate-level checks of ``txeq1250``: 13 of 13 bench items and 14 of 14 gate-level runs in run g1250-2 (SIGNOFF PASS)
   * - G4
     - Useful skew inside the 80 ps skew limit can break sign-off's limit on the registers of port paths, 5% of the period from their mean arrival, 40 ps at 800 ps. The feedback port registers already read 26.9 ps on route-7, and 50 ps of useful skew on the ``frame_strobe`` register fails it
     - medium
     - No useful skew on port registers, which sign-off's clocks check holds. Other registers may be skewed only inside the 80 ps limit
     - Sign-off's clocks check of ``txeq1250`` on the grade's final database: port register skew 19.2 ps on ``dac_clk`` and 25.8 ps on ``fb_clk`` against 40 ps in run g1250-2 (SIGNOFF PASS)
   * - G5
     - Every ``set_max_delay`` in the constraints (the reset ports, ``occ_trigger``, the crossings between the fast clocks and the scan leg crossing) was 1000 ps, while the specification's limit on the longest bound is 0.8 ns in the grade, so sign-off's sdc check fails in every mode
     - low
     - Every bound is one fast period, the smaller of the DAC and feedback periods (``fast_bound`` in ``constraints/common.tcl``), 0.8 ns in the grade and 1.0 ns in release 1.0. Release 1.0's constraints as the timer writes them on route-7's database are the same as before in every mode (commit 765cb1f). The integration notes give the tester's reset rule at 0.8 ns for the grade
     - Sign-off's sdc and slack checks of ``txeq1250``: longest bound 0.8 ns, 23 exceptions, every mode's slack not negative in run g1250-2 (SIGNOFF PASS)
   * - L1
     - Each fakeram view charges 1.345 pJ on every clock edge, rising and falling, whatever its enable does. The tap memory hangs on an ungated leaf of the DAC tree, so its view draws about 2.69 mW on the workload, more than the whole saving that the goal needs, and no change of its enable can reach it
     - high
     - The power patch puts the tap memory's clock through the clock gate wrapper, enabled by the memory's own enable (``mem_ce`` without reset), as the other eight macros are. The power report lists each SRAM's clock pin
     - The power report on release 1.1's final database: the tap memory's clock pin 2.688 mW of 46.258 mW (run lp-1). The bench's seven runs and the four-state check pass on the patched RTL, and the power proof of ``txeq_taps`` with the memory's model (``make lp-power-proof``, run lp-3). On the build's final database the tap memory's clock pin draws 0.021 mW, and sign-off gives 42.23 mW with the bench passing on both netlists, the tree check passing with the new gated branch and the four-state check passing on RTL and netlist (run lp-5, SIGNOFF PASS)
   * - L2
     - The flow reruns a stage when its scripts change, and ``make signoff`` rebuilds release 1.0 and the grade with the same scripts. A tree or recovery lever there moves release 1.0's power and slack past its record check and reaches the grade's +8.7 ps
     - high
     - Every lever is switched on by ``LOW_POWER``, which only the low-power build's grade sets, and without it each script does what it does in release 1.2
     - Release 1.0's synthesis with the build's scripts gives the released netlist byte for byte (run lp-3), and release 1.0's tree stage with the build's tree script gives its released ``4_1_cts.odb`` byte for byte (run lp-5). In the first release run of release 1.3, a clean ``make signoff`` at commit d8ef0dc, the record checks of ``txeq``, ``txeq-eco1`` and ``txeq1250`` passed 18 of 18 each, release 1.0 gave its released figures exactly and the grade's final database was byte for byte release 1.2's (runs/release-1.3)
   * - L3
     - Three sign-off runs on four cores each peaked at 30.1 GB, and release 1.2's first release run lost all its verdicts between 30 and 41 GB of 47 GB. A fourth adds about a third, and a ``--record`` run beside the grade's would overwrite its rows
     - high
     - ``make signoff`` runs no more than two builds at once and no more than two sign-off runs at once (at release 1.3, ``txeq`` with ``txeq-eco1``, then ``txeq1250`` with ``txeq-lp``; since ECO 2, ``txeq-std`` with ``txeq1250``, then ``txeq-lp``), and runs that write the record file go one at a time. It stops at the start when less memory is available than two routing builds took (41 GB), and it writes the peak memory of each phase to ``build/signoff-steps/memory.txt``
     - The first release run of release 1.3 (commit d8ef0dc): 41.7 GB at most in the builds, about 1.1 GB of it in use before the run, 24.6 and 25.1 GB in the two sign-off pairs and 16.6 GB in the own checks, with every verdict read (runs/release-1.3). The layout of ECO 2's ``make signoff`` has not run
   * - L4
     - Sign-off's ``equiv`` and ``rtl`` checks compare the final netlist with the patched RTL, so a patch that gates the active tap digits wrongly, or drops an SRAM edge in a cycle wrongly judged unused, passes both, and the bench catches only part of the mutants
     - high
     - Each module that the power patch changes is proved against release 1.1's RTL at its ports, with the kit's gate modelled as a latch and an AND on a free clock, so that each gate is shown to act as the enable of what it clocks. An unproven cell fails the proof, and broken variants of the patch must be rejected
     - ``make lp-power-proof``: ``txeq_taps`` with the memory's model proved, and the memory gate on the write enable and on the reset rejected (run lp-3; the patch has not changed since, so run lp-5 carries the same RTL). The whole block's proof does not close in reasonable time and is left out, since the patch changes the top only by wiring ``scan_en``. The digit gates of run lp-2, proved and rejected the same way at ``txeq_fir_slice`` and ``txeq_fir``, were dropped

T1 and T2 were found by tests after the design was built, not by a review.
T2 adds a reset and changes nothing at the ports. T1 changes the register
crossing, which is part of the architecture, so it got the same review as the
plan: a reviewer with no part in the change worked the resets, power-up and
mode changes through the two crossing modules in a harness with a scoreboard
(1,500 random seeds of 30,000 steps pass from a clean power-up, and the
harness fails on 50 of 50 seeds on the RTL before T1). Rows U1 and U2 are its
findings. It did not run the whole block at the top level, the gate-level
netlist or any timing check. Those ran later on route-6, the first layout with
T1's change, whose sign-off run at commit 9ea54d3 passed every bench run on
both netlists and the timing of every mode.

W1 and W2 were found after release 1.3's layouts were built, not by a
review. ECO 2 mends both: W1 in the RTL of ``txeq_regs``, W2 in the
constraints and the tester's rule for ``capture``. Both change what is seen
at the ports and the test-mode contract, so the change got the same review
as the plan: a reviewer with no part in it was given the requirements, the
fault report, the patched RTL, the constraints and the documents with the
change, simulated the withdrawals on both releases (105 of 105 cases had an
effect on release 1.1 and none on ECO 2) and recomputed the quiet window
from the clock controller's RTL. The first pulse comes 3.0 to 4.0 ns after
the trigger's rise at 1.0 GHz and 2.4 to 3.2 ns at 800 ps, the second one
period later, which leaves at least 3.65 ns of margin in each direction at
both grades. Row W3 is its finding on the mend. Its other findings were a
test not yet written, documents that the change had left untrue and a
crossing check that could not tell a missing bound, each put right before
ECO 2 landed. Row W3 stayed open in ECO 2, on the belief that a single
deciding flop would cost a ``ctl_clk`` cycle in every response. A timing
simulation of ECO 2's synthesized slave later showed a ``SET_MAP`` write
carried out in part, and ECO 3 mends the row with one deciding flop whose
output selects what the other flops show in the cycle after the edge, so
the responses keep their cycle counts.

ECO 1 changes the format of an output port and edits release 1.0's final
layout, so its plan got the same review. A reviewer with no part in the change
was given the requirements, the plan with its ECO 1 section, and the released
sources, and worked the change through the tests that read ``dac_data``, the
spare cells near the pins and the stage's reroute. Rows E1 to E5 are its
findings, each fixed in the ECO as built. Their rows name the check that
covers each one, and the results are in the ECO 1 run record and the release
1.1 record.

The 1.25 GHz grade changes the clocks, the constraints and the inputs of the
floorplan, so its plan got the same review. A reviewer with no part in the
grade was given the requirements, the plan with its section on the grade, the
grade's draft limits and the released design's documents and records, and
recomputed the budgets at 800 ps. Rows G1 to G5 are its findings. G3 was fixed
in the bench before the grade's flow was set up, and the other fixes are in
the grade's constraints and flow. The reviewer found the rest of the plan's
figures sound, among them the port budgets left inside at 800 ps, the setup
gap of about 70 ps, the clock controllers' 360 ps pulse width criterion and a
static drop near 1.5%. The checks that cover rows G1 to G5 run in the grade's
sign-off, which passed on run g1250-2's final database, with a static drop of
1.38%, and again in release 1.2's release run at commit 974d853, beside the
project's own checks on the grade's final database.

The low-power build changes the RTL, the flow and ``make signoff``, so its
plan got the same review. A reviewer with no part in it was given the
requirements, the 1.0 GHz limits, the grade's plan and review and the
released design's documents, records, scripts and Liberty views, and
recomputed its power budget. Rows L1 to L4 are its serious findings. Its
seven minor ones were fixed in the plan: the goal is 43.0 mW, 7% below
release 1.1, the kit's delay cells stay on the don't-use list, a tree is
judged with the hold buffers it brings, no earlier input register is added,
a gate on a synchronously reset register is open during reset, the
configuration registers are not gated, and a recovery step stops about
10 ps above the 50 ps floor.

Test plan
=========

The top-level testbench ``txeq_tb`` drives ``txeq`` only through its ports and
is written from the interface specification. It is one Verilator bench with
seven runs, each selected by ``+test=NAME``. ``make bench`` builds it with the
RTL, the macro models and the ASAP7 cell models, and runs every entry of the
bench section of ``design.json``. Sign-off runs the same entries.

How the bench checks
--------------------

``dac_clk`` and ``ctl_clk`` are made in one process, so ``ctl_clk`` rises
exactly on every other ``dac_clk`` rising edge with no delta-cycle skew.
The ``dac_clk`` period comes from ``+period_ns``, which ``make bench`` and
sign-off set to the first clock of ``design.json`` (1.0 ns), and which
``make bench TB_PERIOD=0.8`` (or ``eco1-bench``) sets to another value.
``ctl_clk`` runs at twice that period. ``fb_clk`` runs at the same period
with its first edge 0.37 periods later, so its edges stay clear of every
``dac_clk`` edge (0.13 periods at the closest). In ``resets`` it runs 0.37%
slow so that its phase sweeps through the DAC clock. The bench works in 1 ps
steps and rounds each ``fb_clk`` period as a whole, so ``resets`` runs it at
1.004 ns against 1.0 ns and at 0.803 ns against 0.8 ns.
Every run starts with all three resets held low for 40 ``dac_clk``
cycles. The domain clocks start through the clock controllers a few cycles
after the port clocks, so outputs are judged in this first reset only from the
19th edge of their clock (the 16 cycles that a power-up reset must last, then
the third edge). ``scan_clk`` toggles at 10 ns in every run, and all runs but
``testmodes`` keep ``scan_mode``, ``scan_en`` and ``occ_trigger`` low. Inputs
change 0.05 ns after a rising edge. ``dac_data`` is sampled 0.05 ns after each
``dac_clk`` edge and the AXI outputs 0.1 ns before each ``ctl_clk`` edge,
because a falling edge of ``ctl_clk`` is a DAC edge.

Every ``dac_data`` word is checked in every cycle once the run has started.
The bench keeps the words the filter took (zero for ``in_valid`` low and for
edges inside a DAC reset) and computes each output with its own filter, the
formula of the Data path section, over the four latest input words so that
all 10 taps reach back far enough. The bench filter is compared with the
reference model's four filter cases before each run that uses them, and
vector words are also compared with the model's outputs directly. The vectors
are made for an ``NTAPS`` of 10, and a tap file that holds fewer than
``NTAPS`` taps (2·``NTAPS`` for ``fir_swap``) fails the run. A swap may
only happen on a word sampled with ``frame_strobe`` high and only to a set the
run expects next. Where the run has seen the shadow ready in ``TAP_STATUS``,
the swap must happen at exactly that strobe. Any other output, including a
mixed set, fails. Whenever a poll of ``TAP_STATUS`` catches a load running,
bits 2:0 must show the set being loaded and bit 3 must be 0. During a DAC
reset and up to edge 9 after the port rises, ``dac_data`` must be 0.

Sign-off also runs every run on the synthesized and the placed netlist, from
random flip-flop, memory and bench variable contents and from all ones. The
bench therefore sets every variable before it reads it and reads every memory
word that it has not written before it relies on its content.

Captures are located in the streams the bench drove and saw. The DAC capture
must be a run of 512 consecutive ``dac_data`` words and the observation
capture a run of 512 consecutive ``obs_data`` words, starting within bounds set
by the AXI handshake and response of the start command. Observation entry 511
is read first after done, and the previous capture leaves different data
there. Correlator tones are compared with the model's response files where the
captures are constant, and otherwise with the bench's own sums over the
read-back captures. The bench's sums are checked against the model's
``corr_*`` cases first.

Latency is measured with an impulse through the reset taps at the start of
every run, as the number of ``dac_clk`` edges from the edge that samples the
word to the edge after which its output is on ``dac_data``, counting both.
The specification's figure is 6 and every run fails on another value. The
workload run counts, over the words of its vector streams, how many output
words passed every check, and prints four times that count divided by the
number of cycles as ``samples_per_cycle``.

Test modes
----------

On the netlist after scan insertion, ``scan_en`` makes every scan flop take
its scan input, so ``shift`` moves the chains and not the functional logic.
The chains are covered by the scan shift simulation (``make scan-shift``),
which on route-6's final netlist shifts all 4,644 scan flops in 16 chains
(161 to 316 flops, 1,937 shifts) with every stream out of its ``scan_out`` as
the chain list states. ``testmodes`` judges nothing while ``scan_en`` is
high. It enters ``capture``
straight from ``func``, where no state is lost, and goes through ``shift`` once
at the end, after which it judges only what the resets define.

In ``capture`` the bench raises ``occ_trigger`` for 10 ns every 40 ns and
changes ``in_data`` 10 ns before each rising edge, so both pulses of a trigger
sample the same word. The bench keeps the word and the taps of every pulse.
``dac_data`` must not move in the 10 ns before a trigger, and must hold the
output of the word taken five pulses earlier 21 ns and 30 ns after it. Before
every mode change ``in_data`` is held constant for ten domain edges, so the
pulses of the 50 ns settling time leave the pipeline as it was. The AXI master
moves to ``scan_clk`` in both test modes. ``ctl_clk`` keeps running, so a
control domain left on it would answer at the wrong edges. An access to a DAC
domain resource crosses on DAC pulses, so the bench fires triggers until it is
answered.

Reset ports are driven between edges. Since the synchronizers are bypassed,
the next edge of the domain's clock must see them: the AXI handshakes are low
from the first ``scan_clk`` edge after the port falls, and ``dac_data`` is 0
from the first pulse in reset to the fifth pulse after the last one. Words taken in reset enter the
filter as zeros with the identity taps. A reset in ``capture`` is held across
triggers, so that the DAC side follows the request toggle during a control
reset as it does in ``func``. The ``control_reset`` run drops that hold. It
releases control resets before any trigger and then judges every transfer
that follows. It failed on the RTL until the crossing got its resync, and
passes on the RTL since (see Results).

The feedback domain is seen through a capture that starts in ``func`` and runs
on into ``capture``. Its first 128 observation entries are read back in
``func`` and located in the ``obs_data`` stream. Entries taken in ``func`` lie on
consecutive ``fb_clk`` edges, every entry taken in ``capture`` after the
settling time lies within 20 ns after a trigger, and every trigger before the
DAC reset gives exactly two entries on consecutive edges. The capture is ended by a DAC reset
with ``dac_clk`` stopped. In the test modes the reset level reaches the
feedback side straight from the port, and a side whose partner is in reset
ends its capture, so observation writes are allowed only in the two triggers
after the port falls (the synchronizer and the acknowledge register take three
pulses) and in none after them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - The four filter cases back to back with random words between them,
       each case's taps written over AXI, loaded by ``SET_SEL`` and swapped on
       its line 2, and ``fir_swap``'s second set swapped exactly at its index.
       A capture and a two-tone correlator run (bins 37 and 337) happen under
       the traffic, with the tones checked. Prints ``samples_per_cycle``,
       ``latency_cycles`` and ``cycles``
     - Data path, Tap sets, throughput and latency limits, power activity
   * - ``taps``
     - Reset state of ``INFO`` (0x40A), ``TAP_STATUS`` and the tap registers.
       The four sets hold ``fir_random`` (set 1), ``fir_saturate`` (set 2)
       and the two ``fir_swap`` sets (3 and 0). Firmware and automatic
       selection, a strobe with no ready shadow, ``HOLD`` over a ready
       shadow, a code change during a load (sets 1, 2 and 3, all distinct), a
       rewrite of the held set, ``HOLD`` with a strobe in every cycle between
       two tap writes, ``RELOAD`` held off by ``HOLD``, a strobe in every
       cycle through a load, an AXI read during a load, a write into the set
       being loaded. Writes into words 10 to 15 of the held set's block, which
       must leave it current, then a write of its tap 9, which must reload
       it. ``SET_MAP`` entries 4 to 7 and ``SET_SEL`` values 6 and 5, each
       loading its alias among sets 0 to 3 with ``TAP_STATUS`` showing 0 to
       3, and the alias of the held set under another number loading
       nothing. ``fir_swap`` alignment with its sets in 0 and 3, a DAC reset
       alone (identity, then the armed set again) and a control reset alone
       (disarmed, held set 3 and active taps kept). Eight rounds of tap sets
       in which bit n of tap k repeats bit n mod 3 of (round + k) mod 8, so
       every radix-4 digit of every tap meets all eight of its three-bit
       windows (four for digit 0), each round swapped in and run on words
       with one sample of 4096 to 6143 in magnitude, which no set saturates
     - R4, S1, Tap sets, ``frame_strobe`` meeting a load
   * - ``capture``
     - The reference twiddle table written over AXI. Captures of constant
       inputs at both full scales (8191 and 2047, -8192 and -2048) with bins
       0, 256, 512 and 768 against the model's responses, the same bins with
       entry 0 stored as -32768 in both halves, then random streams read back
       whole, six tones from bin 1000 in steps of 37 and tones 0, 256 and 512,
       then 129 tones from bin 3 in steps of 7, all read back, so that the
       response table is written past tones 63 and 127. Correlator run time
       against 2048 T plus 16 cycles, ``irq`` set and cleared
     - R3, R9, Capture, Correlator, last observation write before done
   * - ``meetings``
     - ``COMMAND`` with two bits, zero, ``CAPTURE_START`` without
       ``axi_wstrb[0]`` and ``ABORT`` while idle, seven unmapped addresses
       (two of them unused register offsets), register byte strobes, partial memory writes, writes to the
       three read-only memories, a write and a read pending together. During a
       capture: capture memory reads and both starts refused. During the
       correlator: both starts, twiddle, response and capture accesses
       refused, with no effect seen afterwards. ``irq`` against each enable.
       A write-one-to-clear of capture done swept over eleven cycles around
       the event
     - R6, Meetings on one resource, Memory map, Registers
   * - ``resets``
     - A DAC reset in mid-traffic and an access right after it. The tap
       words that this run writes (56 to 60) lie in set 3's block, away from
       the held set 1. DAC resets of one and two cycles under a constant
       word, with the word at the release edge driven valid, so the domain is
       in reset for fewer edges than the pipeline holds. DAC resets in
       mid-write and with accesses and a command issued during them. A control reset in
       mid-write, an access in its first cycle, register defaults and the
       held set kept. A control reset during a capture, which runs on. A
       feedback reset during a capture (abort, no done, no capture after it),
       and a start as it ends. DAC resets during a capture (feedback
       acknowledge low 45 cycles after the port rises, no status) and during
       the correlator (no status). ``fb_clk`` stopped during a capture, then
       ``ABORT`` and retries before and after it returns. ``fb_clk`` stopped
       before a start, ``ABORT`` and a retry taken at once. A feedback reset
       with ``fb_clk`` stopped, then a start
     - R1, R2, S2, S3, S4, S5, Resets
   * - ``testmodes``
     - ``capture`` from ``func``: 28 triggers checked through ``dac_data``
       with the active set, register accesses on ``scan_clk`` between
       them, and a capture started in ``func`` recording through them. A DAC
       reset with ``dac_clk`` stopped (no pulse, the feedback side stops
       writing), then held across pulses (SLVERR, capture ended without
       status, ``TAP_STATUS`` 0x40 in the first cycle after it), and the
       armed set reloaded and swapped on a pulse. A control reset alone, an
       access in its first cycle, register defaults, the held set kept and a
       tap read through the crossing. ``func``: the capture read back, a
       capture, a swap. ``capture`` again: a capture started there and ended
       by a feedback reset alone (abort, ``ENGINE_STATUS`` 0 in the first
       cycle after it). ``shift`` with every reset asserted, then
       ``capture`` with the resets held for 16 pulses: every register at its
       default, ``dac_data`` 0, then the identity filter over 12 triggers.
       ``func``: set 1 written again, loaded and swapped, and a capture
     - Test modes, Resets, exit criterion on two pulses per trigger
   * - ``control_reset``
     - ``capture`` entered after set 1 is swapped in ``func``. Four rounds,
       each begun by a control reset held across triggers. First,
       ``RELOAD`` as the only crossing transfer and ten triggers for its
       load, then a control reset of three ``scan_clk`` edges with no
       trigger, four triggers, ``TAP_STATUS`` 0x29 (set 1 held, valid and
       ready, not armed, not stale), ``ENGINE_STATUS`` and ``IRQ_STATUS`` 0,
       and a tap write in set 3's block read back. Second, the same with a
       tap read before the ``RELOAD``. Third, a tap write, the control reset
       with no trigger, and a second tap write in its first cycle, with the
       triggers held back four ``scan_clk`` edges and answered only after
       one of them, then both words read back. Fourth, the same with a tap
       read of each word. ``func`` again and a tap read. Three control
       resets in ``func`` with ``dac_clk`` stopped through them and for
       eight cycles after, each after one crossing transfer. In two of them
       a tap access in the first cycle after the reset, answered only after
       ``dac_clk`` returns, and in all three a tap access as it returns
     - Resets, Test modes, Transfers
   * - all
     - ``dac_data`` in every ``func`` cycle, ``scan_out`` low in every cycle
       with ``scan_en`` low, AXI handshakes low during control reset,
       ``axi_awready`` with ``axi_wready``, ``irq`` low while the bench has
       every enable off
     - Ports, Transfers

Results
-------

On the RTL at commit 1cf5aa3 (``NTAPS`` 10), with the bench that reworks
``testmodes`` for the netlists, sign-off's function checks (``signoff run
signoff/txeq.toml --only lock,design,bench,coverage`` and ``--only mutants``)
give:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
     - CPU time in sign-off's bench check
   * - ``workload``
     - pass
     - ``samples_per_cycle`` 4.000, ``latency_cycles`` 6, 10,394 cycles
     - 0.5 s
   * - ``taps``
     - pass
     - 30 swaps, 4,961 cycles
     - 0.2 s
   * - ``capture``
     - pass
     - 350,071 cycles
     - 12.3 s
   * - ``meetings``
     - pass
     - 12,333 cycles
     - 0.4 s
   * - ``resets``
     - pass
     - 17,321 cycles
     - 0.9 s
   * - ``testmodes``
     - pass
     - 106 triggers checked, 3 swaps, 12,515 cycles
     - 0.5 s

The six runs take 14.8 s together, against the 40 s that sign-off allows.
The 129-tone correlator run alone takes about 270,000 of the ``capture``
run's cycles. Coverage reaches 99.2% of lines and 97.4% of branches.

The RTL has changed twice since: the tap memory address got its reset (commit
93ef4fa) and the crossing its resync (commit 0260bd3). On the RTL of commit
0260bd3 the same function checks pass with all seven runs, ``control_reset``
included, and coverage reaches 99.26% of lines and 97.14% of branches. Run
route-6 is the first layout of that RTL. Its whole sign-off run at commit
9ea54d3 (SIGNOFF PASS, 28 checks passed) passed all seven runs,
``control_reset`` included, on its synthesized and its final netlist, each
from three random starts and from all ones (``gatesim``, 14 of 14 items).
With the bench of that commit, coverage is 99.26% of lines and 97.46% of
branches. The release run at commit d80df60 (``make signoff
SIGNOFF_ARGS=--release``, SIGNOFF PASS, 29 checks passed) judged the same
database and gave the same results, all 56 gate-level simulations passing.
The run times below are older, from the RTL of commit 1cf5aa3.

Sign-off's gate-level check (``--only gatesim``) passes every run on the
synthesized netlist (``build/synth/txeq.v``, no scan) and on the placed
netlist with its 4,642 scan flops in 16 stitched chains (``3_place.odb`` of
the flow, the final netlist standing in for a routed one), each from three
random starts and from all ones. The check takes 412 s on 4 threads. The
slowest run is ``capture``, at 51 to 53 s of CPU time on the synthesized
netlist and 82 to 97 s on the placed one. These figures come from a build of
the flow at commit 4aeee13, before route-3. Route-3's whole sign-off run
repeated the check on its synthesized and final netlists, and all six runs
passed on both.

The earlier bench, run on the placed netlist, fails ``testmodes`` in
``shift`` (``irq`` and ``axi_awready`` high from the scanned registers), and
it fails every run from all ones and from some random starts, because it
judged ``dac_data`` and the AXI handshakes from the third edge of the
power-up reset, before the clock controllers pass a clock. ``resets`` also
compared tap word 59 with a bench variable that was never set. That
comparison only counts when the write across the control reset is lost,
which it never was, and the word is now read first, as word 58 is.

In ``taps``, ``TAP_STATUS`` reads 0x80 after the sets are written and before
anything is armed. The held set after reset is set 0, not valid, and the
writes into its words set its stale bit, as the Tap sets section states for
any write into the held set. The bench expects exactly that value.

Each comparison was also seen to fail on bad input: one changed line of
``fir_random_out.hex`` fails both the bench filter's self-check and the vector
comparison in ``workload``, and one changed response word of ``corr_dc_pos``
fails the correlator self-check and the response read in ``capture``. The
tap set checks added for ``NTAPS`` 10 were each seen to fail in a copy of the
bench with one expectation or stimulus changed, built from the same RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change in the copy
     - Failure seen in ``taps``
   * - tap 9 written among the unused words
     - ``TAP_STATUS`` 0x6A against 0x4A (a reload), then a swap at a strobe
       that expected none
   * - ``SET_MAP`` entries 5 to 7 expected in ``TAP_STATUS`` unaliased
     - for entry 5, ``TAP_STATUS`` 0x51 during the load and 0x69 after it,
       and the same for entries 6 and 7
   * - code 2 in place of code 3 after code 7
     - ``TAP_STATUS`` 0x6B against 0x48 (a load)
   * - ``SET_SEL`` expected to read back 2 after a write of 6
     - read 6 against 2
   * - set being loaded expected one higher
     - 14 polls caught during loads, among them every aliased load (0x51,
       0x52, 0x53 and 0x50 for ``SET_MAP`` entries 5, 6, 7 and 4)
   * - bench filter cut to 8 taps
     - bench filter disagrees with ``fir_random`` on 1,858 of 2,000 lines
       (also in ``workload``)

A ``fir_saturate_taps.hex`` cut to its old 8 taps fails ``workload`` with
"fir_saturate_taps.hex holds fewer than 10 taps".

The checks added with the Booth rounds, the 129 tones and the short DAC
resets were seen to fail in the same way, in one copy of the bench with each
wrong expectation behind its own plusarg:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change in the copy
     - Failure seen
   * - Booth rounds: tap 9 expected one LSB off
     - ``taps``: no swap at the strobe of the first round, then 1,205 errors
   * - short DAC resets: blanking expected from the fourth edge after the
       port falls
     - ``resets``: ``dac_data`` 0 where the in-flight word was expected, once
       for each reset
   * - 129 tones: bins from tone 64 on taken as those of tone t mod 64
     - ``capture``: 260 response words differ, from tone 64 (0x1400)
   * - feedback acknowledge expected high 45 cycles after a DAC reset
     - ``resets``: ``ENGINE_STATUS`` 0 against 2

The ``testmodes`` checks were seen to fail the same way, on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change in the copy
     - Failure seen in ``testmodes``
   * - three pulses per trigger
     - ``dac_data`` differs from trigger 2 on, 230 errors
   * - DAC pulses counted while ``dac_clk`` is stopped
     - ``dac_data`` 0 expected after trigger 29, 18 errors
   * - set 2 expected at the swap in ``capture`` instead of set 1
     - ``dac_data`` differs from the swap on, in ``capture`` and then in
       ``func``, 4,536 errors
   * - ``func`` entries of the mixed capture two edges apart
     - 21 pairs of entries reported
   * - one observation word per trigger
     - each of the 28 triggers reported
   * - OKAY expected on the tap read during the DAC reset
     - read of 0x0140 answered SLVERR
   * - no abort expected after the feedback reset
     - ``IRQ_STATUS`` 4 against 0
   * - ``SET_MAP`` expected to survive the control reset
     - read 0 against 0x123456
   * - ``CORR_CFG`` expected to keep its value through ``shift`` and the
       resets
     - read 0 against 0x155
   * - the DAC reset level kept from the feedback side in test modes (the
       RTL changed in a scratch copy, as mutant 12 below)
     - observation entry 85 sampled 24 ns after the window of the second
       trigger that followed the DAC reset, with 96 entries written against
       83

Two changes did not fail. With the blanking after a DAC reset in ``capture``
expected to end one pulse earlier, ``testmodes`` still passes, because the
output at that pulse is that of the last word taken in reset, which is 0 with
the identity taps either way. The same reasoning holds for the short resets
in ``func``, and it is why the blanking mutant below is equivalent. A DAC reset
expected one pulse late does not fail either, because both pulses of a
trigger see the same port level and ``dac_data`` is judged only after the
second.

Control reset in ``capture``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``control_reset`` run failed on the RTL of commit 93ef4fa, and was the
reason for the change to the crossing described at the end of this section.
It failed the
same way in sign-off's gate-level check (``--only gatesim``) on the netlist
synthesized from that RTL and on the final netlist of route-3, built at
commit 3822fd4 before the tap address got its reset, from three random starts
and from all ones on each. That check ran on a copy of the tree whose bench
list held only this run. The run takes 0.2 s on the RTL. Every one of these
runs reports three errors at the same cycles. On the RTL they read:

.. code-block:: text

   ERROR 1365000 ns dac cycle 1365: read of 0010 gave 000000a9, expected 00000029 under mask 000000ff
   ERROR 1885000 ns dac cycle 1885: read of 0010 gave 000000a9, expected 00000029 under mask 000000ff
   ERROR 4135000 ns dac cycle 4135: read of 01cc gave 00000000, expected 0013c3c3 under mask ffffffff
   BENCH FAIL 3 errors in test control_reset

On the netlists the last read returns the word's power-up content instead of
0 (000d35a5 from the first random start, 001fffff from all ones).

The first round repeats a transfer. After the control reset ``TAP_STATUS``
reads 0xA9 where 0x29 is expected. Bit 7 says that the held set is stale, so
the ``RELOAD`` taken before the reset was carried out again at the first pulse
after it. The selection is disarmed, so no load clears the bit, and it still
reads 0xA9 after the tap write and read. The second round passes. The third
round loses a transfer: the tap write into word 51 (0x01CC) in the first cycle
after the reset answers OKAY, but the word reads back with its old content.

The cause is in the crossing. In the test modes the control reset reaches
``txeq_mem_access`` straight from its port, but that module acts on it only at
a DAC pulse, where its seen and acknowledge registers follow the request
toggle. ``txeq_regs`` clears the request toggle in reset and keeps the request
fields, which have no reset. After a control reset with no pulse, the DAC side
still holds the old toggle. When that was 1, the first pulse finds the toggle
at 0, unequal to seen, and takes the old request fields once more. If the
control side issues a crossing transfer before any pulse instead, its toggle
returns to 1, equal to seen and acknowledge, so the request is never taken and
the control side finishes at once with the response of the previous transfer.
The toggle is 1 after an odd number of crossing transfers since the last
control reset that the DAC side saw, which is why the second round, with two,
passes. In ``func`` the control reset lasts at least three ``ctl_clk`` cycles
and ``dac_clk`` runs, so the DAC side follows it. A control reset in ``func``
with ``dac_clk`` stopped would lose step in the same way. The run tries that
case only since the fix (see below).

The run's expectations were checked against a crossing that stays in step.
In a scratch copy of the RTL in which ``txeq_regs`` keeps its request toggle
through a control reset, ``control_reset`` passes, and so do ``testmodes``,
``resets`` and ``meetings``. That copy only tests the bench and is not a
proposed change.

The fix holds the DAC side in step through a handshake of its own. A control
reset sets ``req_resync`` in ``txeq_regs``, and it stays set until the DAC
side's ``ack_resync``, which copies it at every DAC edge, comes back high.
While it is set, the DAC side's seen and acknowledge registers follow the
request toggle, and a memory access or command waits after its AXI handshake
without toggling. The direct ``ctl_rst`` input of ``txeq_mem_access`` is gone.
With that RTL all seven runs pass, ``control_reset`` included, as do the
four-state check on the RTL and the synthesized netlist and the clock
controller test. Coverage of that RTL showed that no run reached the wait of
a crossing read while ``req_resync`` is still set (in ``READ_TAKEN``), and no
run stopped ``dac_clk`` in ``func``, so two cases were added to the run.

In ``capture`` the fourth round reads word 50 across a control reset with
triggers, so that the DAC side's last response is that word. It then resets
without a trigger and reads word 51 in the first cycle after the reset, with
the triggers held back four ``scan_clk`` edges. The read must be answered after
the ``occ_trigger`` edge of a later trigger, with word 51's content. A read
answered from the stale acknowledge comes before any pulse, with word 50's.
The write of the third round gets the same timing check.

In ``func`` the bench stops ``dac_clk`` low after the edge that meets a
``ctl_clk`` rising edge, two ``ctl_clk`` cycles before the control reset port
falls, and holds the port low for four cycles. The clock returns eight
``ctl_clk`` cycles after the domain has left reset, on the grid of the running
clock, so every ``ctl_clk`` rising edge still meets a ``dac_clk`` edge while
both run. Before each of three such resets, a control reset with ``dac_clk``
running and one crossing transfer leave the request toggle at 1.

.. list-table::
   :header-rows: 1

   * - Round
     - Last transfer before the reset
     - First cycle after the reset
     - As ``dac_clk`` returns
   * - 1
     - ``RELOAD``
     - tap write to word 52
     - tap read of word 50
   * - 2
     - tap read of word 52
     - tap read of word 51
     - tap write to word 53
   * - 3
     - ``RELOAD``
     - nothing
     - tap write to word 54

The access in the first cycle must not be answered while ``dac_clk`` is
stopped, every word is read back, and ``TAP_STATUS`` must read 0x29 after each
round, so a ``RELOAD`` carried out twice shows as the stale bit. A read carried
out twice has no effect at the ports, so the second round judges only loss and
data. ``dac_data`` is checked at every edge around the stop, as in any ``func``
cycle.

Each of these checks was seen to fail on scratch copies of the RTL kept outside
the repository. On each copy only ``control_reset`` fails, and the other six
runs pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``control_reset``
     - What fails
   * - ``READ_TAKEN`` toggles without waiting for ``req_resync``
     - 4 errors
     - the read of word 51 in ``capture`` and in ``func`` round 2, answered early with the previous read's word
   * - ``WRITE_TAKEN`` toggles without waiting for ``req_resync``
     - 8 errors
     - the write to word 51 in ``capture`` and to word 52 in ``func`` round 1, answered early and lost
   * - the crossing of commit 93ef4fa, before the resync
     - 13 errors
     - the three capture rounds as before, the writes in the first cycle answered early and lost, the read of word 51 in ``capture`` and in ``func`` round 2 answered early, the ``RELOAD`` repeated in ``func`` round 3
   * - commit 0260bd3
     - passes
     -

The copy without the read wait reports:

.. code-block:: text

   ERROR 4405000 ns dac cycle 4405: read of 01cc gave 0000c3c3, expected 0013c3c3 under mask ffffffff
   ERROR 4405000 ns dac cycle 4405: read of 01cc answered before any trigger after the control reset
   ERROR 5155000 ns dac cycle 5077: read of 01cc gave 0005a5a5, expected 0013c3c3 under mask ffffffff
   ERROR 5155000 ns dac cycle 5077: read of 01cc answered while dac_clk was stopped
   BENCH FAIL 4 errors in test control_reset

The third ``func`` round reads ``TAP_STATUS`` (0x69) before the ``RELOAD``
rather than after it, so the ``RELOAD`` is the last crossing request before the
reset and no register read overwrites its request fields. The crossing of
commit 93ef4fa carries out the ``RELOAD`` again at the first edge after the
clock returns, and the round's last ``TAP_STATUS`` read then shows the stale
bit:

.. code-block:: text

   ERROR 5439000 ns dac cycle 5313: read of 0010 gave 000000a9, expected 00000029 under mask 000000ff

Sign-off's function checks (``signoff run signoff/txeq.toml --only
lock,design,bench,coverage``) on the RTL of commit 0260bd3 with this bench
pass, with the verdict SIGNOFF PARTIAL because only these four checks ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        13 of 13 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 184 s

Lines stay at 99.26% (672 of 677) and branches rise from 97.14% at commit
0260bd3 to 97.46% (307 of 315). The wait in ``READ_TAKEN`` is now reached,
in 11 control cycles of ``control_reset`` and in no other run, and so is the
wait in ``WRITE_TAKEN``.
Route-6's sign-off runs at commits 9ea54d3 and d80df60 then ran both with
these cases. The gate-level check passed ``control_reset`` and the other six
runs on route-6's synthesized and final netlists, and the mutant check caught
29 of 30 and 19 of 20 with the same two survivors (section Mutants).

Mutants
-------

Sign-off draws 30 mutants over all modules (26 must be caught) and 20 in
control logic (14 must be caught).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control
   * - ``signoff-func``
     - commit 80d33aa, five runs
     - 25 of 30
     - 19 of 20
   * - ``signoff-mut``
     - commit fccf7d5, six runs
     - 28 of 30
     - 19 of 20
   * - this rework
     - ``testmodes`` for the netlists
     - 29 of 30
     - 19 of 20
   * - with the tap address reset
     - RTL of commit 93ef4fa, the six runs before ``control_reset`` joined
       the list
     - 29 of 30
     - 19 of 20
   * - with the crossing resync
     - RTL of commit 0260bd3, all seven runs
     - 29 of 30
     - 19 of 20
   * - route-6's sign-off runs
     - RTL of commit 0260bd3, bench of commit 9ea54d3 with the crossing's
       waits, all seven runs (commits 9ea54d3 and d80df60)
     - 29 of 30
     - 19 of 20

The run of commit 93ef4fa was made with ``control_reset`` not yet in the
bench list, because the check needs every run to pass on the RTL. Its verdict
lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 477 s
           note: survivor 15 (all): rtl/clock_mux.sv:25: u_ctl_mux.leg1_seen is never reset
           note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 98 (control): rtl/txeq_fir.sv:82: bit 0 of a constant inverted in 'live <= '0;', in the logic of u_fir.live (Yosys's $mux, pin B, bit 0 of 4)

With the crossing resync, ``control_reset`` passes on the RTL, and the check
on all seven runs (last two rows) leaves the same two survivors.

The DAC reset with ``dac_clk`` stopped in ``capture`` catches mutant 12
(``u_rst_dac.rst_level`` with the port stuck high in the test-mode bypass): the
feedback side then never learns of the reset and writes on through every
trigger. The interface specification does not bound that write, so the bench
takes its bound from the plan (a side whose partner is in reset ends its
capture) and from the three pulses that the synchronizer and the acknowledge
register take, with one pulse to spare.

Two mutants survive in sign-off, and no run catches either. ``make
mutant-proof`` makes each one from the RTL in the build folder and proves
what it changes. Each proof also runs on a broken copy, which it must reject.

Mutant 98 is equivalent at the ports. In ``rtl/txeq_fir.sv`` line 82,
``live <= '0;`` becomes ``live <= 4'b0001;``, which ends the ``dac_data``
blanking one cycle early after a DAC reset. The first output that it
releases is that of the last word sampled in reset, which enters the filter
as zero and meets the identity taps, so it is 0 either way. ``make
mutant-proof-fir`` proves this with Yosys: ``equiv_make`` matches the original
and the mutated FIR by name, leaving ``live`` unmatched, and ``equiv_simple
-seq 6`` proves all 117,091 matched signals equal from equal starting
states, the outputs among them ("Equivalence successfully proven", 959 s on
one thread). The FIR
alone would not be equivalent, because a swap in the first cycle after a
reset would give the released word other taps (this was reasoned, not run).
In ``txeq`` the swap comes from a register of the tap loader that the same
reset clears, so the proof drives both filters from ``txeq_taps`` as ``txeq``
does, with the tap memory's contents left free. A copy that releases the
blanking two cycles early (``4'b0011``) is rejected with 112 unproven
signals, the 56 bits of ``cap_data`` in the filter and at the top of the
proof. Sign-off still lists the mutant, since its own proof over
the whole block stops undecided at its limit of 8 time frames.

Mutant 15 is not equivalent and stays a survivor. In ``rtl/clock_mux.sv``
line 25, ``leg1_seen`` loses its asynchronous set by ``select`` and shifts
``leg1_on`` in on every ``clk0`` edge. ``make mutant-proof-mux`` proves with
SymbiYosys (multiclock, ``abc pdr``), for any waveforms of ``ctl_clk``,
``scan_clk`` and ``scan_mode`` after a start of zeros with both clocks low,
that the mutant's clock output equals the original's at every instant except
from a fall of ``scan_mode`` to the end of the third ``ctl_clk`` high phase
after it, or to the end of the high phase in which ``scan_mode`` rises again
if that comes first. The same proof with the window cut to two edges fails at
step 6, so the mutant does differ inside the window, where it opens the
control leg up to two ``ctl_clk`` edges sooner. With ``ctl_clk`` running, the
window ends within 7 ns, inside the 50 ns that the specification gives the
domain clocks to settle after a mode change, so no check at the ports
follows from the specification. The proof has no delays and does not show
whether the earlier opening can meet the scan leg's last high phase and make
a runt. By reasoning that needs ``ctl_clk`` stopped while the scan leg is
open, because the scan leg first passes a pulse a whole ``scan_clk`` period
after its enable rises, and a running ``ctl_clk`` shifts that enable into
``leg1_seen`` well before then. The bench never stops ``ctl_clk``.

Four-state reset check
----------------------

``make xcheck`` runs a short Icarus simulation of the RTL and of a netlist
(the synthesized one by default, the final one in ``make signoff``) with the
kit's cell models. Every flop starts unknown. After the power-up reset
sequence the bench samples the outputs 810 times (the AXI handshakes and
responses, ``irq``, ``axi_rdata`` while ``axi_rvalid`` is high, ``dac_data``
and ``scan_out``) across a register write and read, a tap memory round trip
and a DAC reset pulse, and fails on any unknown bit.

Until the tap memory address register ``mem_addr`` got its reset, the netlist
run failed on the synthesized netlist of commit 1cf5aa3 with 2 of 810 samples
(``axi_rdata is 00Xxxxxx with axi_rvalid high``). Synthesis folds the AXI
address load into the load increment as a mux on the old address bit whose
legs are equal for an AXI access, so the unknown power-up value reached the
read data in simulation. The check then needed a hand-kept list of
registers with a forced power-up value. With the reset, the synthesized
netlist passes with no such list. A netlist synthesized from a copy of the
RTL with ``axi_bvalid``'s reset removed fails (``axi_bvalid is x``, and an
AXI handshake high during control reset).

On route-6's final netlist, the first final netlist of the RTL with the reset,
``make signoff`` runs the check with no power-up list, and it passes with all
810 samples known, as does the RTL run beside it (``xcheck: PASS, 810 samples
of the control outputs known after reset``, in the runs at commits 9ea54d3
and d80df60). Route-3's final netlist passed only with the list.

Scan inputs in ``func`` and ``capture``
---------------------------------------

In ``func`` and ``capture`` the constraints cut every path from ``scan_in``
(line 181 of the exceptions table in the plan, Constraints), because
``scan_en`` is low and no scan flop selects SI. ``make scan-in-proof`` proves
that no ``scan_in`` bit can then reach a register, a clock gate, an SRAM or
an output port. It reads the final netlist of the build folder by default,
and ``SCAN_IN_NETLIST`` names another.

The proof reads the netlist in Yosys with each standard cell's function from
the kit's Liberty files (the clock gates and the SRAMs stay black boxes), sets
``scan_mode`` and ``scan_en`` to the mode's case values, flattens it and
propagates constants. It then cuts every flop, clock gate and SRAM, whose
outputs become free inputs and whose input pins, clocks included, become
outputs beside the block's own. ``sat`` proves that this logic gives the same
outputs with ``scan_in`` free as with ``scan_in`` held at 0, for every state
and every value of the other inputs, so from any state a ``scan_in`` bit
changes nothing in the next cycle and, by induction, in no later one.

Constant propagation alone leaves one load on each ``scan_in`` bit. The kit
gives the SDFH next state as !D·!SE + !D·!SI + SE·!SI, so with SE at 0 the
term !D·!SI stays as logic although !D absorbs it. The SAT step is what shows
that these loads change nothing.

.. list-table:: ``make scan-in-proof`` on route-3's final netlist
   :header-rows: 1

   * - Mode
     - Gates after constant propagation
     - Flops among them
     - ``scan_in`` bits
     - Loads left
     - Result
     - Time
   * - ``func``
     - 151,938
     - 4,662
     - 16
     - 16
     - proven
     - 260 s
   * - ``capture``
     - 151,981
     - 4,672
     - 16
     - 16
     - proven
     - 234 s

The netlist holds 51,086 cells and nine SRAMs. The gates are Yosys's one-bit
gates after flattening, and Yosys ran on two threads.

.. list-table:: ``make scan-in-proof`` on route-6's final netlist (``make signoff`` at commit d80df60)
   :header-rows: 1

   * - Mode
     - Gates after constant propagation
     - Flops among them
     - ``scan_in`` bits
     - Loads left
     - Result
     - Time
   * - ``func``
     - 152,360
     - 4,664
     - 16
     - 16
     - proven
     - 400 s
   * - ``capture``
     - 152,403
     - 4,674
     - 16
     - 16
     - proven
     - 410 s

Route-6's netlist holds 51,753 cells and nine SRAMs. Its 86 spare flops drive
nothing and do not remain among the flops. In the earlier ``make signoff`` at
commit 9ea54d3 the ``func`` proof passed in 258 s and the ``capture`` proof was
stopped with the call.

``make scan-in-proof-broken`` copies the netlist with the SE pin of chain 0's
first flop (``u_regs/cfg_first[5]`` in route-3) tied high instead of taken
from ``scan_en``, and passes only if the proof then fails with a
counterexample in both modes, not on an error. On route-3's netlist the proof
fails in both, with ``scan_in[0]`` set in the counterexample (276 s in
``func``, 270 s in ``capture``).

The proof covers the logic of one netlist, not its timing. It has run on
the final netlists of route-3 and route-6, and ``make signoff`` runs it on the
final netlist (step ``scan_in_proof``). The broken netlist has been tried on
route-3's only. It holds only while the chip keeps ``scan_mode``
and ``scan_en`` at the case values (integration notes, Test). The clock gates
are black boxes because Yosys does not read their Liberty statetable, so an
input of a clock gate that depended on ``scan_in`` would fail the proof even
where the gate ignores it. The asynchronous set and reset of a flop become
logic on its next state and its output before the cut, so a ``scan_in`` bit
on such a pin is found only where it can change the flop, not as a pin of its
own.

Clock controllers on the final netlist
--------------------------------------

The clock controller unit test (``make occ-test``) runs ``txeq_occ`` alone,
on the RTL and on its own SS netlist. ``make occ-final`` runs both
controllers as they are placed and routed, and judges the pulses where the
registers see them. ``make signoff`` runs it on the final netlist and SPEF of
the build. The netlist, the SPEF and the build folder can be given as
``OCC_FINAL_NETLIST``, ``OCC_FINAL_SPEF`` and ``OCC_FINAL_BUILD``.

For each corner (SS and FF), OpenSTA reads the netlist with that corner's
Liberty for all three threshold flavors and the fakeram views, the SPEF and
the port drivers of the constraints. It writes SDF and reports the rise and
fall clock arrival at every register clock pin of ``dac_clk`` and
``fb_clk``. ``tests/occ/clock_paths.py`` then picks the registers by their SS
rise insertion. In each domain it takes the earliest, the latest, those at
the quartiles, and the register with the largest duty-cycle distortion
(fall insertion less rise insertion). It cuts out the two controllers whole,
every cell that drives them back to the ports, and the clock path from each
controller to each chosen register. The cut netlist goes to Icarus with the
SDF of those cells and wires, taking the late value of each delay and
dropping the COND arcs, which Icarus does not read. On run route-3 that is
194 cells and 269 wires, and the registers are these:

.. list-table::
   :header-rows: 1

   * - Domain
     - Register clock pin
     - Insertion at SS without derate, rise and fall (ps)
   * - DAC
     - ``u_corr/u_dac_re/result[21]`` (earliest)
     - 267.4, 288.8
   * - DAC
     - ``u_taps/shadow_taps[118]``
     - 283.7, 312.0
   * - DAC
     - ``u_corr/u_obs_re/carry_row[4]``
     - 288.5, 311.0
   * - DAC
     - ``u_corr/obs_word[31]``
     - 298.2, 324.1
   * - DAC
     - ``u_fir/dac_data[28]`` (latest)
     - 327.7, 358.5
   * - DAC
     - ``u_fir/cap_data[16]`` (largest distortion)
     - 318.2, 349.1
   * - feedback
     - ``u_capture/u_fb/write_word[48]`` (earliest)
     - 171.1, 184.8
   * - feedback
     - ``u_capture/u_fb/write_word[36]``
     - 174.1, 187.8
   * - feedback
     - ``u_capture/u_fb/write_word[8]``
     - 175.0, 188.8
   * - feedback
     - ``u_sync_dac_rst/q``
     - 176.4, 195.0
   * - feedback
     - ``u_rst_fb/meta[0]`` (latest)
     - 180.0, 198.6
   * - feedback
     - ``u_capture/u_fb/u_sync_request/q`` (largest distortion)
     - 176.6, 195.2

The outputs of ``u_occ_dac`` and ``u_occ_fb`` are watched as well. Six of
the registers sit behind clock gates: the three correlator registers behind
its two gates, and the three ``write_word`` registers behind the feedback
capture's gate. The enables of those gates come from logic that the cut
leaves out, so they are held high, while each gate's test enable follows
``scan_en``.

On run route-6 the cut keeps 191 cells and 266 wires, three gate enables are
held high, and the registers are these. The spare flops hang on the DAC tree,
so one of them can be picked.

.. list-table::
   :header-rows: 1

   * - Domain
     - Register clock pin
     - Insertion at SS without derate, rise and fall (ps)
   * - DAC
     - ``u_corr/u_dac_re/digit_negative[2]`` (earliest)
     - 243.0, 260.6
   * - DAC
     - ``u_corr/u_obs_re/sum_row[20]``
     - 264.9, 283.3
   * - DAC
     - ``u_fir/phase[2].u_slice/level[4].held[139]``
     - 268.1, 291.8
   * - DAC
     - ``u_fir/phase[1].u_slice/level[4].held[146]``
     - 274.1, 297.4
   * - DAC
     - ``u_corr/dac_word[20]`` (latest)
     - 292.6, 316.5
   * - DAC
     - ``spare_east_1_flop_0`` (largest distortion)
     - 278.5, 303.6
   * - feedback
     - ``u_capture/u_fb/write_word[33]`` (earliest)
     - 176.4, 189.4
   * - feedback
     - ``u_capture/u_fb/write_address[0]``
     - 179.0, 192.0
   * - feedback
     - ``u_capture/u_fb/write_word[57]``
     - 179.7, 193.0
   * - feedback
     - ``u_capture/u_fb/write_address[3]``
     - 180.4, 193.6
   * - feedback
     - ``u_rst_fb/meta[0]`` (latest)
     - 186.5, 204.7
   * - feedback
     - ``u_rst_fb/pipe[1]`` (largest distortion)
     - 186.2, 204.5

A fast phase is 500 ps. The controller and the tree stretch the high phase by
their distortion d, so a register sees 500 + d high and 500 - d low. The
runt limit is 90% of a phase, 450 ps, as the interface specification sets it
under Test modes, which leaves the path 50 ps of distortion. STA puts the
largest d at 30.9 ps at SS (``u_fir/cap_data[16]``) and 14.7 ps at FF
(``u_fir/dac_data[28]``) on route-3. The simulation starts at the fast
gate's clock pin and measures 31.4 and 14.7 ps there. On route-6 STA puts it
at 25.1 ps at SS (``spare_east_1_flop_0``) and 13.2 ps at FF
(``u_corr/bin[6]``, which is not simulated), and the simulation measures 25.3
and 11.7 ps at its registers. Any phase under 450 ps at any time is a
runt. In steady ``func`` and ``capture`` every fast phase must also stay
under 550 ps, and every edge must match the STA insertion to within 2 ps.
That match fails if a cell or a wire on the path has lost its delay.

The bench runs every change between the three modes. For each change it
places a trigger at one of 19 offsets from the pin edge that makes the change
(``scan_en`` between ``shift`` and ``capture``, ``scan_mode`` to and from
``func``): -30, -12, -4, -1, 0, 1, 2, 4, 6, 8, 10, 12, 16, 20, 30, 40, 50,
60 and 100 ns. Each ``capture`` dwell also gets one trigger in steady
``capture`` ahead of the change. A trigger is judged as follows:

- with ``capture`` held from 50 ns before it to the end of its 20 ns
  window, every watched pin of each domain sees exactly two full-width pulses;
- with ``shift`` held over the same span, no pin sees a fast pulse;
- near a change between ``shift`` and ``capture``, the pins of a domain all
  see two pulses or all see none, since the specification lets the clocks
  settle for 50 ns;
- when ``func`` lies within 10 ns of the window, the free-running clock
  fills it, and only runts are judged.

In steady ``capture`` no rising edge may fall outside a trigger's window. In
steady ``shift`` every phase lies within 10% of 5 ns. ``fb_clk`` runs 0.02%
slow and ``scan_clk`` sweeps against both fast clocks. Each corner runs two
seeds, which move the start phases of the three clocks. A run fails without
its PASS line, on an SDF message from Icarus, or after 10 minutes.

Both clock controller benches, this one and the unit test, also judge every
change from ``shift`` to ``capture`` that follows at least 50 ns of
``shift``. The scan leg closes at the first ``scan_clk`` rising edge after
``scan_en`` falls, but the gate's latch still passes that edge, so every
watched pin must see exactly one pulse there. It must rise at most 1 ns after
the ``scan_clk`` edge, and its high phase must match ``scan_clk``'s within
50 ps, the distortion that a fast phase is allowed. A pulse already under way
when ``scan_en`` falls may end first. After the pulse no edge may come before
the first trigger that follows the change, whose pulses the trigger checks
judge. Edges are collected for 50 ns or until the mode leaves ``capture``,
and a change whose pulse would end after that is counted but not judged. So
is a fall of ``scan_en`` less than 1 ns ahead of a ``scan_clk`` rising edge,
which on route-3 at SS may reach the feedback controller's ``scan_on`` flop
after that edge (integration notes, Test). A run in which no change is judged
fails. The two benches share this check and the mode decode
(``tests/occ/occ_checks.svh``).

On run route-3 all four runs pass, with 152 triggers each, and the edges
match STA to within 0.77 ps. On run route-6, in ``make signoff`` at commit
d80df60, all four pass too, with 152 triggers each and the edges within
0.59 ps of STA. The triggers gave these counts on both runs, at both corners
and with both seeds:

.. list-table::
   :header-rows: 1

   * - Change
     - Triggers with two pulses
     - Triggers with none
   * - ``shift`` to ``capture``
     - +20 ns and later
     - -30 to +16 ns
   * - ``func`` to ``capture``
     - +10 ns and later (before that, the ``func`` clock)
     - none
   * - ``capture`` to ``shift``
     - -30 to 0 ns
     - +1 ns and later
   * - ``capture`` to ``func``
     - -30 ns (later, the ``func`` clock)
     - none
   * - ``func`` to ``shift``, ``shift`` to ``func``
     - none
     - every trigger in ``shift``

The one exception, on both runs, was the trigger at 0 ns from ``capture`` to
``shift`` at FF with seed 2, where the DAC controller saw ``scan_en`` first and
gave none, while the feedback controller gave two.

The counts follow the controller's quiet window. Coming from ``shift``, the
fast leg opens only after the scan leg has been seen off (its enable clears
at the next ``scan_clk`` rising edge, then two synchronizer cycles) and 8
quiet fast cycles have passed. A trigger before that is dropped whole, so
none came before +16 ns and both came from +20 ns, well inside the 50 ns
that the specification allows. Coming from ``func`` the scan leg is already
off, so the first trigger that clears the ``func`` clock, at +10 ns, gets its
two pulses. A trigger that the controller has taken always completes, so
both pulses came for triggers up to the ``scan_en`` edge into ``shift``. The
shortest phase seen on route-3 was 468.6 ps at SS and 485.3 ps at FF, and on
route-6 474.7 ps at SS (``spare_east_1_flop_0``) and 488.3 ps at FF
(``u_corr/dac_word[20]``), all of them low phases at DAC registers.

Every change from ``shift`` to ``capture`` was judged in all four runs on
both route-3 and route-6, 37 per run, with ``scan_clk`` high at 28 or 29 of
them when ``scan_en`` fell. Each gave one pulse at every watched pin and no
other edge before the next trigger. Against ``scan_clk``'s 5.0003 ns high
phase the pulse measured:

.. list-table::
   :header-rows: 1

   * - Run and corner
     - High at the controller outputs
     - High at the registers
     - Rise after the ``scan_clk`` edge
   * - route-3, SS
     - 5.0058 to 5.0069 ns
     - 5.0136 to 5.0315 ns (``u_fir/cap_data[16]``)
     - 0.156 to 0.422 ns
   * - route-3, FF
     - 5.0043 to 5.0044 ns
     - 5.0090 to 5.0167 ns (``u_fir/dac_data[28]``)
     - 0.089 to 0.275 ns
   * - route-6, SS
     - 5.0058 to 5.0081 ns
     - 5.0136 to 5.0269 ns (``spare_east_1_flop_0``)
     - 0.164 to 0.393 ns
   * - route-6, FF
     - 5.0052 to 5.0057 ns
     - 5.0100 to 5.0150 ns (``u_corr/dac_word[20]``)
     - 0.096 to 0.250 ns

The unit test (``make occ-test``, RTL of commit 9e747ae) judged 258 of 295
such changes on the RTL with eight seeds and 138 of 154 on its SS netlist with
four. Every one gave a single pulse, 5.001 ns high on the RTL and 5.005 ns on
the netlist against ``scan_clk``'s 5.001 ns. The others had ``scan_en`` less
than 1 ns ahead of an edge (23 and 12) or left ``capture`` first (14 and 4).

``make occ-final-broken`` writes four broken copies from the build of
``make occ-final`` with ``tests/occ/final_mutants.py`` and runs the SS bench
on each. All four failed on run route-3. They have not been run on route-6:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change in the copy
     - Failure seen
   * - the DAC merge cell's rise from its fast input 100 ps later in the
       SDF, so every DAC pulse is about 420 ps wide
     - runt at every DAC register, high phase of 0.4213 ns at
       ``u_corr/u_dac_re/result[21]``
   * - the feedback fast gate replaced in the netlist by an AND of the
       clock and its enable, with the gate's delays
     - runt at the ``u_occ_fb`` output (0.1390 ns high) and at every
       feedback register where the fast leg turns off after ``func``
   * - every wire left out of the SDF
     - insertion off STA by 29.67 to 42.38 ps at the DAC registers
   * - the DAC scan gate enabled by ``scan_on`` and the ``scan_en`` pin
       together, so that it shuts as soon as ``scan_en`` falls
     - no pulse at the first ``scan_clk`` rising edge at all 7 DAC pins in
       all 37 changes (259 errors), and no other failure

The bench of commit 9e747ae, before the check of the change into
``capture``, passes the last copy at SS with both seeds. ``make occ-broken``
does the same for the unit test on the RTL: a third pulse per trigger, a fast
gate without its latch and the same scan gate enable all fail with seed 1, the
last only on that check (36 errors), and the unit test of commit 9e747ae
passes it with all eight seeds. Two further copies were run by hand and not
kept as targets. An SS SDF in which the DAC scan gate rises 100 ps later
(every scan pulse at the DAC registers 4.92 to 4.93 ns high) fails on the
pulse width, and an RTL controller whose scan leg closes one ``scan_clk``
edge late fails on the second pulse. The benches of commit 9e747ae pass both.

An SDF that names a cell missing from the netlist also fails, on Icarus's
"SDF ERROR: Unable to find". The SDF step stops when a driver other than a
tie cell or an unused port has no extracted wire. It did so on a copy of the
route-3 SPEF with one net left out (``final_sdf: 1 drivers without
parasitics``), and ``clock_paths.py`` stops when a kept cell or wire has no
delay in the SDF. On route-6 the step first stopped on the 430 spare cell
outputs, which have no load and so no extracted wire (``final_sdf: 430
drivers without parasitics``). A driver with no load is exempt since commit
43f87f8, and a loaded net without its wire still fails.

Limits of this check:

- Only the clock paths to the 12 chosen registers are simulated. The other
  branches of each tree load those paths through the SDF, but their pulses
  are not simulated, and their distortion is known only from the STA rise
  and fall insertion.
- The clock gates of the correlator and the feedback capture are held open,
  so a pulse that one of them cuts short when its enable changes is not
  looked for.
- The 8 wires from the ports to the first cells (up to 8.6 ps at SS) are
  not annotated, because Icarus cannot annotate a wire that starts at a
  module port. Insertion is counted from the fast gate's clock pin.
- Delays are the late values of each corner without the 5% OCV derate. At
  1.05 the largest SS distortion would be about 33 ps, still inside 50 ps.
- The kit has cell models for RVT only, so the LVT and SLVT cells run on the
  RVT models with their own delays from the SDF.
- What the scan pulse into ``capture`` captures is not simulated. Its timing
  is checked apart (section Scan pulse into ``capture``).
- A fall of ``scan_en`` less than 1 ns ahead of a ``scan_clk`` rising edge is
  not judged. Seeds 1 and 2 of this bench have none, and the unit test has
  2 to 5 per seed.
- After the first trigger that follows a change into ``capture``, the unit
  test judges only runts until ``capture`` has held for 50 ns, and this bench
  counts the trigger's pulses as two or none.

Scan pulse into ``capture``
---------------------------

The first ``scan_clk`` rising edge after ``scan_en`` falls still passes each
controller's scan leg and the control mux, so every domain takes one capture
on ``scan_clk`` with SE low before the fast pulses (integration notes, Test,
At-speed capture). Pattern generation counts that capture, but neither
``shift`` nor ``capture`` times the paths that it clocks. ``make
capture-entry-timing`` does. It reads the final netlist and SPEF of the build
folder, or those named by ``CAPTURE_ENTRY_NETLIST`` and ``CAPTURE_ENTRY_SPEF``,
and runs one OpenSTA session per corner, SS and then FF, each with that
corner's Liberty. Its output goes to ``capture-entry`` in the build folder
(``CAPTURE_ENTRY_BUILD``).

The constraints are those of ``shift`` with ``scan_en`` held at 0 instead of
1. The script writes them into the output folder (``entry_ss.sdc``) from the
committed ``shift`` files and stops if it does not find that one case value
exactly once. Holding ``scan_en`` low does not stop the scan legs in STA,
because ``scan_en`` reaches them only at the D pin of each ``scan_on`` flop
and case analysis does not cross a flop. The scan gates therefore pass
``scan_clk``, as they do on the chip at this edge, where each gate latched
``scan_on`` high while ``scan_clk`` was low. So no pin had to be held in its
place. The script checks the set-up rather than assuming it. Every register
and SRAM clock pin outside the controllers must get a rising ``scan_clk``
edge through exactly one scan leg, which also gives its domain, and every SE
pin must be held low.

The SI checks are left out of every figure, because the library keeps them
whatever SE holds, while with SE low the flop takes D. The five checks inside
the controllers and the mux hold no pattern data and are reported apart. They
are the enables of the three scan gates and two flops of the mux, and the hold
of a scan gate's enable at this edge is what lets the pulse through whole. The
report (``entry_ss.rpt`` and ``entry_ff.rpt``) gives the clock arrivals of
each domain with three sample pins, then for setup and hold, by launch and
capture domain, the endpoints, those with negative slack and the worst slack
with its path and clock arrivals, and last the worst paths overall. Full paths
are in ``paths_hold_ss.rpt`` and the like, and negative endpoints in
``negative_ss.txt``. ``tests/scan/capture_entry.py`` reads both reports and
fails when a section or figure is missing or unreadable.

The target also fails on any negative slack, the controllers' checks included.
Launch and capture are the same ``scan_clk`` edge through the real trees, so a
hold miss means that the flop may take the new value and its first capture is
unreliable. The test team would then have to mask that endpoint, so a miss
stays a failure of the target and its endpoints are listed in this section.
Setup is checked over the full 10 ns from the last shift edge.

On run route-3 both corners pass. Of 10,166 endpoints, 4,642 are SI pins, 5
lie in the controllers and the mux, and 64 have no check in this set-up (36
controller flop and gate inputs on the held fast clocks, 3 in the mux, the 16
``scan_out`` gates that ``scan_en`` holds, the 4 register-file write clock
pins and 5 gate inputs in the reset synchronizers). The other 5,455 are
checked: 4,831 DAC, 363 feedback, 165 control and 96 output ports.

.. list-table:: ``make capture-entry-timing`` on route-3, clock arrivals through the scan legs (ps)
   :header-rows: 1

   * - Domain
     - Clock pins
     - SS, earliest to latest
     - FF, earliest to latest
   * - DAC
     - 4,438
     - 329.5 to 449.0
     - 202.6 to 292.1
   * - feedback
     - 72
     - 239.0 to 296.1
     - 130.8 to 181.5
   * - control
     - 164
     - 260.5 to 308.5
     - 164.2 to 194.6

.. list-table:: ``make capture-entry-timing`` on route-3, worst hold slack by launch and capture domain (ps)
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - SS
     - FF
     - Worst endpoint at FF
   * - DAC
     - DAC
     - 4,757
     - 36.8
     - 11.6
     - ``u_corr/u_response/u_macro/wd_in[0]``
   * - DAC
     - feedback
     - 1
     - 201.9
     - 126.2
     - ``u_capture/u_fb/u_sync_request/first``
   * - DAC
     - control
     - 43
     - 191.0
     - 93.9
     - ``u_regs/axi_rdata[29]``
   * - feedback
     - DAC
     - 2
     - 109.7
     - 22.0
     - ``u_capture/u_sync_ack/first``
   * - feedback
     - feedback
     - 310
     - 59.7
     - 23.6
     - ``u_capture/u_obs_mem1/u_macro/wdata_in[40]``
   * - control
     - DAC
     - 134
     - 86.2
     - 24.7
     - ``u_corr/bin[7]``
   * - control
     - control
     - 163
     - 50.8
     - 20.9
     - ``u_rst_ctl/pipe[1]``
   * - DAC, control
     - output ports
     - 96
     - 81.1
     - 27.1
     - ``axi_wready``
   * - input ports
     - DAC, feedback, control
     - 175
     - 74.2
     - 21.2
     - ``u_fir/word[40]``

No endpoint has negative slack at either corner. The scan gate enables hold by
112.8 ps (DAC) and 122.7 ps (feedback) at SS and by 49.6 and 53.5 ps at FF,
and the mux's checks by at least 25.7 ps at FF. No path runs from the feedback
domain to the control domain or the ports, or from control to feedback. The
ports keep their ``shift`` budgets. Setup is at least 9,196.5 ps between
registers at SS, and 702.0 ps overall, on the 1 ns bound from ``dac_rst_n``.

On run route-6, in ``make signoff`` at commit d80df60, both corners pass as
well. Of 10,256 endpoints, 4,644 are SI pins, 5 lie in the controllers and
the mux, and 150 have no check: the 64 pins of the kinds listed above and the
outputs of the 86 spare flops, which drive nothing. The other 5,457 are
checked: 4,832 DAC, 363 feedback, 166 control and 96 output ports.

.. list-table:: ``make capture-entry-timing`` on route-6, clock arrivals through the scan legs (ps)
   :header-rows: 1

   * - Domain
     - Clock pins
     - SS, earliest to latest
     - FF, earliest to latest
   * - DAC
     - 4,525
     - 312.4 to 418.1
     - 192.9 to 265.3
   * - feedback
     - 72
     - 253.8 to 318.2
     - 150.3 to 193.8
   * - control
     - 165
     - 248.7 to 294.4
     - 161.7 to 190.6

.. list-table:: ``make capture-entry-timing`` on route-6, worst hold slack by launch and capture domain (ps)
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - SS
     - FF
     - Worst endpoint at FF
   * - DAC
     - DAC
     - 4,757
     - 49.8
     - 17.2
     - ``u_corr/u_response/u_macro/wd_in[30]``
   * - DAC
     - feedback
     - 1
     - 145.1
     - 80.9
     - ``u_capture/u_fb/u_sync_request/first``
   * - DAC
     - control
     - 44
     - 178.2
     - 85.7
     - ``u_regs/irq_status[2]``
   * - DAC
     - output ports
     - 56
     - 131.8
     - 67.0
     - ``dac_data[17]``
   * - feedback
     - DAC
     - 2
     - 98.9
     - 21.1
     - ``u_capture/u_sync_done/first``
   * - feedback
     - feedback
     - 310
     - 58.4
     - 18.6
     - ``u_capture/u_obs_mem1/u_macro/wdata_in[54]``
   * - control
     - DAC
     - 136
     - 80.3
     - 26.7
     - ``u_mem_access/bus_wdata[21]``
   * - control
     - control
     - 164
     - 50.1
     - 20.6
     - ``u_rst_ctl/pipe[1]``
   * - control
     - output ports
     - 40
     - 84.9
     - 30.1
     - ``axi_rdata[24]``
   * - input ports
     - DAC
     - 69
     - 68.0
     - 16.7
     - ``u_fir/word[15]``
   * - input ports
     - feedback
     - 48
     - 340.0
     - 166.9
     - ``u_capture/u_fb/write_word[25]``
   * - input ports
     - control
     - 58
     - 151.4
     - 65.0
     - ``u_regs/req_wdata[25]``

No endpoint of route-6 has negative slack at either corner. The worst hold is
16.7 ps at FF, from ``in_data[15]``, and the worst on a crossing is 21.1 ps.
The scan gate enables hold by 108.9 ps (DAC) and 116.0 ps (feedback) at SS
and by 47.7 and 50.8 ps at FF, and the mux's checks by at least 25.4 ps at
FF. Setup is at least 9,199.5 ps between registers at SS, and 553.2 ps
overall, again on the 1 ns bound from ``dac_rst_n``.

``make capture-entry-timing-broken`` runs the SS session on four broken
inputs, each of which must fail. On route-3 all four did. A SPEF without the
wire of ``fb_clk_int``, the feedback scan leg's merge output, stops the
session (``capture_entry: 1 drivers without parasitics``). Constraints that
also hold the scan input of the feedback merge cell low, as ``capture`` does,
stop it at the first feedback register without a ``scan_clk`` edge
(``u_capture/u_fb/ack``). The SS report without its hold table fails the
reader (``no section 'Slack, hold (ps)'``). Copies of the constraints with 200
ps of hold uncertainty instead of 10 give 4,139 negative hold slacks at SS,
down to -153.2 ps, with all five controller checks negative too, and fail the
reader on them.

Limits of this check:

- It has run on the final netlists of route-3 and route-6, and ``make
  signoff`` runs it (step ``capture_entry``). The four broken inputs have run
  on route-3 only.
- ``scan_en`` is a constant here, so its own arrival at the SE pins is not
  timed. A flop whose SE fell after the edge would take SI at it. The 1 ns
  rule of the integration notes comes from STA of the ``scan_on`` flops only.
- A register behind a functional clock gate gets the pulse only if its
  gate's enable is high at that edge. STA times it as if the gate were open,
  and the gate's enable checks are among the endpoints.
- What the pulse captures is not simulated, and the SRAM figures rest on the
  kit's typical-only fakeram views, so they are estimates.

Release 1.1
-----------

Release 1.1 drives ``dac_data`` in offset binary, with the most significant
bit of each lane inverted (interface specification, Data path). Its testbench,
reference model and four-state check are release 1.0's with the ECO's patch
applied, in the copy of the sources that ``make`` builds under ``eco1/src`` in
the build folder. The committed files stay as they are and still judge
release 1.0. ``make eco1-bench`` runs every run of the patched bench on the
patched RTL, ``make eco1-xcheck`` the patched four-state check on the patched
RTL and a netlist, and ``make eco1-model-test`` the patched model's self-test,
which adds the port word of the new format.

The patched bench converts the port back to two's complement in one place.
It XORs ``dac_data`` with the mid-scale word, which inverts bit 14p+13 of each
lane p, and every check that used to read ``dac_data`` reads the result
instead. The filter comparison, the latency probe, the alignment of the DAC
capture with the output stream and the expectations in ``capture`` mode
therefore see the same values as on release 1.0. Without the conversion the
probe, which takes the first non-zero word as the impulse, would read a
latency of 1, the capture run would find no window of the stream that matches
its entries, which stay in two's complement, and the resets in ``capture``
would expect 0 (design review E2).

The ``capture`` run also keeps the raw port words and checks them against the
offset-binary values of the specification:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected on every lane
   * - power-up reset and its flush, to the ninth edge after the port rises
     - 0x2000
   * - constant +8191
     - 0x3FFF
   * - DAC reset under +8191, from the third edge after the port falls to
       the ninth after it rises
     - 0x2000, then 0x3FFF again
   * - constant -8192
     - 0x0000
   * - four words with ``in_valid`` low that carry +8191, under the identity
       taps
     - 0x2000 for each of them, then 0x0000 again

The run prints the number of port words it checked. ``make
eco1-bench-release-rtl`` builds the patched bench with release 1.0's RTL,
runs ``capture`` alone and passes only if the port word check reports a
failure and the run fails. Its output is in the ECO 1 run record.

The patched four-state check expects the mid-scale word where release 1.0's
expects 0, from the third ``dac_clk`` edge after the DAC reset port falls to
the ninth after it rises, at power-up and around its DAC reset pulse. Its two
checks that the stream is on the pins before and after that pulse compare
with the mid-scale word instead of 0 (design review E1). Every other sample
is judged as before.

``make signoff`` runs the sign-off configuration ``txeq-eco1`` beside
release 1.0's. Its bench check runs all seven runs of the patched bench on the
patched RTL, and its gate-level check runs them on the patched RTL's
synthesized netlist and on the ECO's final netlist. The project's own checks,
the patched four-state check among them, run on the ECO's final netlist and
database as they do on release 1.0's. The results are in the ECO 1 run record
and the release 1.1 record.

1.25 GHz grade
--------------

The grade runs release 1.1's patched bench, model and four-state check
unchanged. Its design file gives the bench 0.8 ns for ``dac_clk`` and
``fb_clk`` and 1.6 ns for ``ctl_clk``, which the bench applies from
``+period_ns``, so ``make g1250-bench`` and the sign-off configuration
``txeq1250`` run all seven runs at the grade's clocks, on the RTL and on both
netlists. The project's own checks take their periods from the grade's
variables:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz
     - 1.25 GHz grade
   * - clock controllers, shortest phase of a full-width pulse
     - 450 ps
     - 360 ps
   * - clock controllers, scan pulse into capture, within the scan clock's
       high phase
     - 50 ps
     - 40 ps
   * - clock controllers on RTL, output latency after its clock edge
     - 0.4 ns
     - 0.32 ns
   * - capture-entry timing, bound on the reset ports
     - 1.0 ns
     - 0.8 ns
   * - tree check, insertion, skew and DAC insertion margin
     - 350, 80 and 20 ps
     - 350, 80 and 20 ps
   * - floorplan check, starting utilization
     - 56% within 1 point
     - reported, with die, core, macros and pins compared with release
       1.0's outline

The latency bound of the clock controller unit test is 80% of the half
period. At 0.8 ns the old 0.4 ns would equal the half period and let an
output that follows the wrong edge pass. At 1.0 GHz every bound comes out as
before, and the tests print the same lines. The scan shift, the scan input
proof and the four-state check do not depend on a clock period and run on the
grade's final netlist as they do on the releases'.

ECO 2
-----

ECO 2's patch (``eco/eco2.patch``) adds the run ``withdrawn`` to the bench of
release 1.1's sources. A master drops its valids as ``ctl_rst_n`` falls, at
nine points from 0.65 of a ``ctl_clk`` cycle before the edge that raises the
readies to 0.97 of a cycle after it, for six kinds of transfer: a tap write of
0x7E7FE to word 35 (which holds 0x6170E), a ``CTRL`` write that would select
set 0, a ``SET_SEL`` write of 2, ``CAPTURE_START``, a tap read and an ``INFO``
read. From the first edge after the fall until the reset ends no ready and no
response may be seen. In the first cycle after the reset word 35 must read
0x6170E, ``TAP_STATUS`` 0x09 (set 1 held and valid, no load, not armed) with
the register at 0, ``ENGINE_STATUS`` 0 and the next ``CAPTURE_START`` OKAY
with no access error, and a withdrawn read is served again at once. A tap
write and a ``CAPTURE_START`` whose valids stay high through the handshake
edge must still be carried out, at the six points after the ready rose.

On ECO 2's RTL all eight runs pass (``make eco2-bench``), ``withdrawn`` with
66 cases in 0.4 s. ``make eco2-bench-release11`` builds the same bench on
release 1.1's RTL, runs ``withdrawn`` and passes only when it fails with the
run's own message. It fails with 54 errors: each kind but the tap read fails
at exactly the six points after the ready rose, as in the fault report.

.. code-block:: text

   withdrawn: tap write at 9 points, 6 failed +0.03 +0.20 +0.40 +0.60 +0.80 +0.97
   withdrawn: CTRL write at 9 points, 6 failed +0.03 +0.20 +0.40 +0.60 +0.80 +0.97
   withdrawn: SET_SEL write at 9 points, 6 failed +0.03 +0.20 +0.40 +0.60 +0.80 +0.97
   withdrawn: CAPTURE_START at 9 points, 6 failed +0.03 +0.20 +0.40 +0.60 +0.80 +0.97
   withdrawn: tap read at 9 points, 0 failed
   withdrawn: INFO read at 9 points, 6 failed +0.03 +0.20 +0.40 +0.60 +0.80 +0.97
   withdrawn: 66 cases
   BENCH FAIL 54 errors in test withdrawn

A carried-out tap read has no effect at the pins, so that case passes on
release 1.1 too and only checks that no response comes and that the slave
serves the next read. The run drives the valids down in the middle of a
cycle, never within a few picoseconds of an edge, so the split decision of
design review row W3 is not reached there (see ECO 3 below). It runs in ``func`` with ``dac_clk``
running. A held register write is not judged, because the specification
leaves open whether a load starts before the reset, and the response watch
ends with the reset.

ECO 3
-----

The bench runs at RTL, where every flop sees a port change at the same
instant, so it cannot show a transfer that some flops take and others do
not. ``make std-race`` simulates ``txeq_regs`` as a netlist with its cells'
delays inside the rest of the block at RTL. The netlist is mapped as
``flow/synth.tcl`` maps it (SS libraries, LVT flops), OpenSTA writes its
SDF at SS and at TT without wires, and Icarus runs the block with ideal
clocks at NTAPS 10, ``dac_clk`` at 1 ns and ``ctl_clk`` at 2 ns.

Each case offers one write, lets the slave raise its readies at edge E0,
and drops ``ctl_rst_n`` together with ``axi_awvalid`` and ``axi_wvalid`` at
a time d before the next edge E1, from d = 0.40 ns down to -0.05 ns in
5 ps steps (91 cases a write). The port rises 16 ns later, and 60 ns after
that the bench reads ``TAP_STATUS``, gives one ``frame_strobe`` and reads it
again.

.. list-table::
   :header-rows: 1

   * - Write
     - Before it
     - Whole effect
   * - ``SET_MAP`` 0x00FFFFFF
     - ``AUTO`` 1, map 0, ``temp_code`` 4, set 0 held
     - set 3 (entry 4 is 7, aliased at 10 taps)
   * - ``SET_SEL``
     - ``AUTO`` 0, set 0 selected and held
     - the written set
   * - ``CTRL``, clearing ``HOLD`` and ``AUTO``
     - ``HOLD`` 1, ``SET_SEL`` 1, map entry 4 set 2
     - set 1; a write that clears ``HOLD`` alone shows set 2
   * - tap word 37
     - word 26 written just before
     - word 37 new, every other word as before

Any other held set or memory image is a partial write and fails the case.
Both corners must give 0 partial cases. ``make std-race-eco2`` runs the same
bench on ECO 2's sources and passes only when it fails there with a partial
``SET_MAP`` write at SS, which shows that the bench sees the fault:

.. code-block:: text

   race: SET_MAP  ss d  0.230 ns  PARTIAL held set 2, TAP_STATUS 2a then 0a
   race: SET_MAP  ss none 34 (down to d 0.235 ns), whole 52 (up to d 0.205 ns), PARTIAL 5
   race: summary ss: 364 cases, 1 writes with a PARTIAL case, 0 errors
   race: FAIL ss

On ECO 2's sources the ``SET_MAP`` write is partial for d from 0.210 to
0.230 ns at SS and from 0.150 to 0.160 ns at TT; the other three writes
switch from none to whole without a partial case in this netlist. On ECO 3's
sources all four writes switch at one point, none for d of 0.100 ns and more
and whole from 0.095 ns at SS (0.065 and 0.060 ns at TT), with no partial
case. Both targets run in CI, in about three minutes together.

The simulation has no wire delay, no clock tree and no timing checks, and a
flop takes the value on its D pin at the edge, so metastability is not
modelled. Each arc takes the largest of its delays. The laid-out netlists
are not simulated this way, and the bench does not see bit 2 of a set number
(sets alias at 10 taps), map entries other than entry 4, a write that loses
only its arming (the selection is armed before each write) or a repeat of
the tap access before the racing one.

What is not checked
-------------------

- The cycle in which a start command is taken is not visible at the ports, so
  capture start bounds are taken from the AXI handshake and response, with 8
  cycles of slack on the DAC side and 24 on the observation side.
- A last observation write that lands after done by less than one AXI read
  (about 10 ``dac_clk`` cycles) would not be seen.
- The correlator run time is checked against 2048 T plus 16 cycles with 40
  more for the command crossing and the status polling.
- The bound of NTAPS cycles for an AXI access that waits for a load is not
  measured.
- ``TAP_STATUS`` during a load is checked only where a poll happens to land
  in one, which it did 14 times in ``taps``.
- A write into an unused word of the set being loaded is not tried. By the
  Tap sets section of the interface specification it waits for the load to
  end and then leaves the set current.
- ``SET_SEL`` values 4 and 7 are not written. ``SET_SEL`` 6 and 5 and all
  four aliased ``SET_MAP`` entries are.
- ``ABORT`` of a running correlator is checked for its status only, and the
  tones written before it are not read back.
- The write-one-to-clear sweep needs the capture's timing to repeat exactly,
  so ``meetings`` keeps ``fb_clk`` at exactly the DAC period.
- In ``testmodes``, the DAC capture of the capture that runs through
  ``capture`` mode is not read back, only its observation side.
- ``dac_data`` and the observation entries are not checked in the 50 ns
  after a mode change, where the specification leaves the domain clocks
  unsettled. Runt pulses cannot be seen in a zero-delay simulation.
- Nothing is judged in ``shift``. On the netlist after scan insertion the
  scan flops take their scan inputs there, so the filter, the registers, the
  AXI slave, the captures and the memories hold no state that the
  specification defines. The checks that the earlier ``testmodes`` made in
  ``shift`` (the filter advancing once per ``scan_clk`` edge, register and
  tap memory accesses, a whole capture on ``scan_clk``, and the three resets
  there) were removed for that reason, and the resets and accesses moved to
  ``capture``. The chains themselves are left to the scan shift simulation.
- After ``shift`` the bench writes again every memory word that it reads,
  since the scan flops that drive the memory enables may have written any
  word.
- The DAC and feedback pulses of one trigger are judged together, so the
  order of the two pulses is not seen.
- ``ctl_clk`` keeps running in the test modes. The bench does not stop it.
- ``dac_clk`` is stopped only in ``capture``, for one DAC reset. A DAC reset
  with ``dac_clk`` stopped in ``func`` is not tried, and neither is a control
  reset with ``dac_clk`` stopped in ``func``.
- No run gives a second control reset before ``dac_clk`` has had an edge
  since the first one's wait ended. The wait of a crossing read during the
  resync (``READ_TAKEN`` in ``txeq_regs``) is reached by ``control_reset``
  since commit b5a4211.
- In release 1.1 the raw offset-binary word is compared with the
  specification only in the cases of the port word check in ``capture``.
  Everywhere else it is judged through the bench's conversion.
- Route-6 is the only layout of the RTL of commit 0260bd3. The seven runs
  have run on its synthesized and final netlists in sign-off's gate-level
  check, without cell delays, and the four-state check on its final
  netlist.

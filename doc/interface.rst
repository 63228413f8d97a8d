Cozumel-TXEQ interface
======================

This page defines what is seen at the ports and registers of ``txeq``. The
testbench and the reference model are written from it, so every rule that a
check needs is stated here once. Cycle counts are rising edges of the clock
named in each section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dac_clk``
     - in
     - 1
     -
     - DAC clock, east edge (see Clocks)
   * - ``dac_rst_n``
     - in
     - 1
     - async
     - DAC domain reset, active low
   * - ``in_data``
     - in
     - 64
     - ``dac_clk``
     - four Q1.15 samples, lane i at bits 16i+15:16i, lane 0 earliest
   * - ``in_valid``
     - in
     - 1
     - ``dac_clk``
     - word valid; a word with ``in_valid`` low is taken as four zeros
   * - ``dac_data``
     - out
     - 56
     - ``dac_clk``
     - four 14-bit samples, lane p at bits 14p+13:14p, Q1.13 in release 1.0, offset binary in release 1.1 and the 1.25 GHz grade (see Data path)
   * - ``temp_code``
     - in
     - 3
     - ``dac_clk``
     - temperature code, indexes the set map
   * - ``frame_strobe``
     - in
     - 1
     - ``dac_clk``
     - swap request, sampled every cycle
   * - ``fb_clk``
     - in
     - 1
     -
     - observation clock at the rate of ``dac_clk``, asynchronous to it
   * - ``fb_rst_n``
     - in
     - 1
     - async
     - feedback domain reset, active low
   * - ``obs_data``
     - in
     - 48
     - ``fb_clk``
     - four 12-bit two's complement samples, lane i at bits 12i+11:12i
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock at half the rate of ``dac_clk``, rising edges aligned with every other ``dac_clk`` edge
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control domain reset, active low
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 14
     - ``ctl_clk``
     - byte address; bits 1:0 are ignored
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
     - ``ctl_clk``
     - AXI4-Lite handshakes
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
     - ``ctl_clk``
     - AXI4-Lite handshakes
   * - ``axi_wdata``, ``axi_rdata``
     - in, out
     - 32
     - ``ctl_clk``
     - data
   * - ``axi_wstrb``
     - in
     - 4
     - ``ctl_clk``
     - byte strobes
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
     - ``ctl_clk``
     - ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``irq``
     - out
     - 1
     - ``ctl_clk``
     - level, high while any enabled status bit is set
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - scan chains; ``scan_out`` is low whenever ``scan_en`` is low
   * - ``occ_trigger``
     - in
     - 1
     - async
     - at-speed capture trigger, rising edge

Every input is held to its budget in the constraints. ``obs_data`` is timed from
``fb_clk`` at its pin. The three reset ports and ``occ_trigger`` are
asynchronous.

Clocks
------

The block comes in two grades. Releases 1.0 and 1.1 are the 1.0 GHz grade.
The 1.25 GHz grade (``txeq1250``) serves a chip with 5 GS/s DACs and has
release 1.1's ports, registers and behaviour at the faster clocks below.
Every rule of this specification applies to both grades, with cycle counts
taken on the grade's own clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.0 GHz grade (releases 1.0 and 1.1)
     - 1.25 GHz grade
   * - ``dac_clk``
     - 1.0 GHz (1000 ps)
     - 1.25 GHz (800 ps)
   * - ``fb_clk``
     - 1.0 GHz (1000 ps)
     - 1.25 GHz (800 ps)
   * - ``ctl_clk``
     - 500 MHz (2000 ps)
     - 625 MHz (1600 ps)
   * - ``scan_clk``
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)

In ``capture`` each fast domain's two pulses come at its own clock's rate.

Data path
---------

Word n on ``in_data`` holds samples x[4n] to x[4n+3]. The filter computes

    y[4n+p] = sum over k < NTAPS of h[k] * x[4n+p-k]

at full precision, with 16-bit Q1.15 samples and 12-bit Q2.10 taps. The sum is
rounded half up by adding 2^11 and dropping 12 bits, then saturated to the
range -8192 to 8191 and driven as lane p of ``dac_data``. A word sampled with
``in_valid`` low contributes four zero samples.

The sample format at the pins depends on the release. Release 1.0 drives each
lane in two's complement. Release 1.1 and the 1.25 GHz grade drive offset
binary for the DAC PHY, which inverts the most significant bit of each lane
(``dac_data[13]``, ``[27]``, ``[41]`` and ``[55]``) and changes no other bit. Lane p then reads
y + 8192 as an unsigned 14-bit number, so mid-scale is 0x2000.

.. list-table::
   :header-rows: 1

   * - Release
     - Lane format
     - Zero sample
     - ``dac_data`` for four zero samples
     - 8191 and -8192
   * - 1.0
     - two's complement, Q1.13
     - 0x0000
     - 56'h0
     - 0x1FFF and 0x2000
   * - 1.1 and the 1.25 GHz grade
     - offset binary, bit 14p+13 inverted
     - 0x2000
     - 56'h80020008002000
     - 0x3FFF and 0x0000

Wherever this specification says that ``dac_data`` carries zero samples, the
pins read the word in the fourth column. As in release 1.0, an output is zero
only once every sample in its tap window is zero, so one word with
``in_valid`` low does not by itself put release 1.1 at mid-scale. The DAC
capture and the correlator are the same in both releases (see Capture).

Words sampled during a DAC reset enter the filter as zeros, so the outputs
after release are computed with zero history.

The latency is 6 cycles: a word sampled at rising edge k of ``dac_clk``
produces the output word that ``dac_data`` holds from edge k+5 to edge k+6. The
block accepts one word every cycle and never stalls.

``NTAPS`` is 10 in this release, so the tap memory holds four sets. The register
``INFO`` reports both.

Tap sets
--------

The tap memory holds 64 words of 21 bits. Bits 11:0 of a word are one tap
(Q2.10, two's complement); bits 20:12 are stored and read back but not used by
the filter. With ``NTAPS`` of 8 or less, set s (0 to 7) occupies words 8s to
8s+NTAPS-1; above 8 taps, set s (0 to 3) occupies words 16s to 16s+NTAPS-1,
and set numbers 4 to 7, from ``SET_MAP`` or ``SET_SEL``, stand for 0 to 3. The
other words of a set's block are stored but belong to no set.

The filter uses the active taps. Behind them sit shadow taps, which a load fills
from the tap memory. The DAC domain holds the number of the set in the shadow
and active taps (the held set) with a valid bit.

The selected set is ``SET_MAP`` entry ``temp_code`` when ``CTRL.AUTO`` is 1, and
``SET_SEL`` when it is 0. A selection counts only while the armed bit is set;
every write transfer to ``CTRL`` or ``SET_SEL`` sets it, whatever its byte
strobes, and a control reset clears it. A write to ``CTRL``, ``SET_SEL`` or
``SET_MAP`` acts in the DAC domain from the first ``dac_clk`` edge after its
handshake. ``temp_code`` is registered once, so a code sampled at edge k
selects from edge k + 1.

A load starts at the first edge at which all of these hold: the selection is
armed, ``CTRL.HOLD`` is 0, no load is running, no AXI access to the tap memory
is waiting, and either the selected set differs from the held set, the held set
is not valid, or the held set is stale. A load that starts at edge L reads the
set's NTAPS words into the shadow taps in NTAPS consecutive cycles, then makes
the held set valid and not stale and marks the shadow ready at edge
L + NTAPS + 1, so a frame strobe sampled at edge L + NTAPS + 2 or later can swap
it in. The selection is compared again once the load ends, so a code that
changed during a load starts another.

An AXI write to the tap memory and a ``COMMAND.RELOAD`` take effect at a
``dac_clk`` edge between the transfer's handshake and its response. The held
set becomes stale on an AXI write into one of its NTAPS words and on a
``RELOAD``. A load has priority on the tap memory: an AXI access
that arrives during a load waits for it to end and is served before the next
load starts. The shadow stops being ready when a load starts, because the load
overwrites it.

On a cycle in which ``frame_strobe`` is sampled high while the shadow is ready
and ``CTRL.HOLD`` is 0 (ready as it was before that edge, so a strobe at the
edge where a load starts still swaps the previous shadow), the shadow taps are copied to the active taps of all
four phases. The word sampled on ``in_data`` at that same edge is the first
word whose outputs use the new taps, for every term of its sum. The shadow is
then no longer ready. A strobe during a load, without a ready shadow, or while
``CTRL.HOLD`` is 1 does nothing.

Firmware that rewrites a set in place sets ``CTRL.HOLD``, writes the words,
and clears ``CTRL.HOLD``. While it is set, no load starts and no swap happens,
so no frame strobe can swap in a set of old and new words.

After a DAC reset the active and shadow taps are the identity filter (tap 0 is
1.0, that is 0x400, and all others 0), the held set is not valid and no shadow
is ready. If the selection is armed, a load of it starts after the reset ends
and the set is swapped in at the next frame strobe after the load.

Capture
-------

``COMMAND.CAPTURE_START`` starts two captures. The DAC domain takes a command
at the first ``dac_clk`` edge after the edge at which it was sent (see
Transfers), and the capture acts on it at the next ``dac_clk`` edge, which
still comes before the response. A ``CAPTURE_START`` raises the capture request
at that edge (the start edge), and both captures are counted from it.

The DAC side records 512 consecutive output words of the filter, the same words
that ``dac_data`` carries one cycle later. Entry e holds four lanes, each
sign-extended from 14 to 16 bits, lane i at bits 16i+15:16i. The capture takes
the filter output ahead of the output register, so its entries stay in two's
complement in release 1.1 as well, where the pins carry the same samples in
offset binary. The entries read over AXI and the correlator's sums are
therefore the same in both releases. The first entry is a word that
``dac_data`` carries in one of the 8 ``dac_clk`` cycles that follow the start
edge. The exact cycle is not specified, so a testbench aligns the capture with
the stream by content.

The feedback side records 512 consecutive words of ``obs_data``, one per
``fb_clk`` cycle, each lane sign-extended from 12 to 16 bits, with the same
layout. It starts two to four ``fb_clk`` cycles after the start edge, and
firmware removes this offset with the loop delay.

The two sides use a four-phase handshake. The DAC side raises a request level.
The feedback side, once it is idle with its acknowledge low, sees the request
through a two-flop synchronizer, raises its acknowledge, records 512 words and
then raises a done level. The DAC side finishes the capture when it has written
its own 512 words and sees done. It then drops the request, and the feedback
side drops done and acknowledge once it sees the request low. Outside a
feedback reset, a capture counts as running on the DAC side from the start edge
until the feedback acknowledge is seen low again, so every observation write
comes before the DAC side reports done, and no new start can meet an old
request. The capture done status is set once the capture has stopped running,
so a capture memory read issued after it is served.

With ``fb_clk`` running at the rate of ``dac_clk``, a capture sets capture done
within 540 ``dac_clk`` cycles of the edge at which its ``CAPTURE_START`` is
sent, which is its handshake edge outside a control reset. The feedback side
records for 512 cycles. Each of the four changes of the handshake (request up,
done up, request down, acknowledge down) is acted on at the third edge of the
receiving clock after it, or at the fourth when the first synchronizer flop
resolves late. The start edge comes two cycles after the command is sent, and
the status reaches ``IRQ_STATUS`` at most three cycles after the acknowledge is
seen low. That gives 512 + 4 x 4 + 2 + 3 = 533 cycles, and the rest covers an
``fb_clk`` up to 1% slower than ``dac_clk``.

``COMMAND.ABORT`` ends a running capture. The DAC side writes no entry after
the ``dac_clk`` edge at which the capture acts on the ``ABORT`` and drops the
request there, and the feedback side writes no word after the fourth ``fb_clk``
edge that follows. The capture done status is not set, and the abort status bit
is. Starts stay refused until the feedback acknowledge is seen low, which needs
``fb_clk`` running. If ``fb_clk`` stops with the acknowledge high, the capture
keeps running, with or without an ``ABORT``, so ``CAPTURE_START`` and
``CORR_START`` stay refused until ``fb_clk`` returns (a capture that was not
aborted then completes) or ``fb_rst_n`` is pulsed low. When ``fb_clk`` is
stopped and the feedback side never took the request, the acknowledge is
already low, so a new start is taken at once and runs as soon as ``fb_clk``
returns.

While the DAC side treats the feedback side as in reset (see Resets), a capture
ends as an abort and does not count as running, whatever ``ENGINE_STATUS``
bit 1 shows. A ``CAPTURE_START`` in that time is taken and ends at once as an
abort, setting the abort status bit. After a DAC reset that found the
feedback acknowledge high, the DAC side counts the capture as running until it
sees the acknowledge low, about three ``fb_clk`` and two ``dac_clk`` cycles, so
a start in that window answers SLVERR like any start during a capture.

Correlator
----------

``COMMAND.CORR_START`` runs T = ``CORR_CFG.TONES`` + 1 tones. A run uses
``CORR_CFG`` as it stood at ``CORR_START``, and a write during a run acts from
the next run. Tone t (0 to T-1) has bin k = (``CORR_CFG.FIRST`` + t *
``CORR_CFG.STEP``) mod 1024. For n from 0 to 2047 the correlator takes sample n
of both captures (entry n/4, lane n mod 4) and the twiddle of phase
m = (k * n) mod 1024.

The twiddle table holds 256 words, entry j = {C, S} with C in bits 31:16 and S
in bits 15:0, both Q1.15, which firmware fills with round(32767 cos(2 pi j /
1024)) and round(32767 sin(2 pi j / 1024)). The correlator reads a stored
-32768 as -32767, and an AXI read returns the word as stored. With q = m div 256
and j = m mod 256, the twiddle (c, s) is (C, S) for q = 0, (-S, C) for q = 1,
(-C, -S) for q = 2 and (S, -C) for q = 3.

Each capture gives re = sum of x[n] * c and im = - sum of x[n] * s, formed in
40 bits, which cannot overflow. The negation of im is done in 40 bits, before
rounding. Each sum is rounded half up by adding 2^7 and dropping 8 bits, then
saturated to 32 bits. With 14-bit and 12-bit samples the rounded sums stay
within 2147418112 in magnitude, so the saturation is not reached in use, and no
entry of the twiddle table falls on an exact half. The response table word at tone t
holds DAC re, DAC im, observation re and observation im at bits 31:0, 63:32,
95:64 and 127:96. A run of T tones takes 2048 T cycles plus a fixed latency of
at most 16 cycles, after which the correlator done status is set.

``COMMAND.ABORT`` also ends a running correlator. Tones already written stay in
the response table; the abort status bit is set.

Memory map
----------

AXI4-Lite, 32-bit data, 14-bit byte address.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
     - Access
   * - 0x0000 to 0x00FF
     - registers
     - see below
   * - 0x0100 to 0x01FF
     - tap memory, word w at 0x0100 + 4w, bits 20:0
     - read and write
   * - 0x0400 to 0x07FF
     - twiddle table, entry j at 0x0400 + 4j
     - read and write
   * - 0x1000 to 0x1FFF
     - response table, tone t at 0x1000 + 16t: DAC re, DAC im, observation re, observation im
     - read
   * - 0x2000 to 0x2FFF
     - DAC capture, entry e at 0x2000 + 8e, bits 31:0 then 63:32
     - read
   * - 0x3000 to 0x3FFF
     - observation capture, entry e at 0x3000 + 8e, bits 31:0 then 63:32
     - read

Any other address answers SLVERR, with read data 0 and no effect. Memory words
are written whole: a memory write whose ``axi_wstrb`` is not 4'b1111 answers
SLVERR with no effect. Unused bits read as 0.

Registers
---------

Register writes honour ``axi_wstrb`` byte by byte. Fields not listed read as 0
and ignore writes. A write to ``INFO``, ``TAP_STATUS`` or ``ENGINE_STATUS``
answers OKAY and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 52

   * - Offset
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``INFO``
     - 7:0, 11:8
     - NTAPS, sets
     - read only: NTAPS and the number of tap sets (8, or 4 above 8 taps)
   * - 0x04
     - ``CTRL``
     - 0 ``AUTO``, 1 ``HOLD``
     - 0
     - ``AUTO`` selects the set by ``temp_code``; ``HOLD`` blocks loads and swaps. A write arms the selection
   * - 0x08
     - ``SET_SEL``
     - 2:0
     - 0
     - set used when ``AUTO`` is 0 (values 4 to 7 alias 0 to 3 above 8 taps). A write arms the selection
   * - 0x0C
     - ``SET_MAP``
     - 23:0
     - 0
     - set for temperature code c in bits 3c+2:3c
   * - 0x10
     - ``TAP_STATUS``
     - see text
     - 0
     - read only
   * - 0x14
     - ``COMMAND``
     - 0 ``CAPTURE_START``, 1 ``CORR_START``, 2 ``ABORT``, 3 ``RELOAD``
     -
     - write only, reads 0
   * - 0x18
     - ``ENGINE_STATUS``
     - 0, 1, 2
     - 0
     - read only: capture running (DAC side), feedback acknowledge, correlator running
   * - 0x1C
     - ``CORR_CFG``
     - 9:0 ``FIRST``, 19:10 ``STEP``, 27:20 ``TONES``
     - 0
     - first bin, bin step, number of tones minus one
   * - 0x20
     - ``IRQ_STATUS``
     - 0, 1, 2, 3
     - 0
     - capture done, correlator done, abort, access error (set only by a ``CAPTURE_START`` or ``CORR_START`` refused while a capture or the correlator runs); write 1 to clear
   * - 0x24
     - ``IRQ_ENABLE``
     - 3:0
     - 0
     - enables each status bit onto ``irq``

``TAP_STATUS`` holds the held set in bits 2:0, its valid bit in bit 3, load
running in bit 4, shadow ready in bit 5, the armed bit in bit 6 and the held
set's stale bit in bit 7. While a load runs, bits 2:0 show the set being
loaded and bit 3 is 0. Set numbers are shown after aliasing, so above 8 taps
bits 2:0 read 0 to 3. A ``TAP_STATUS`` read returns the status sampled at its
handshake edge. Register offsets 0x28 to 0xFC answer SLVERR with read data 0.

``COMMAND`` bits count only with ``axi_wstrb[0]`` set. A ``COMMAND`` write
with more than one bit set answers SLVERR and does nothing. A write of 0
answers OKAY and does nothing. ``RELOAD`` marks the held set stale; during a
load it has no further effect, because the load ends with the held set not
stale. ``ABORT`` with nothing running answers OKAY and does nothing. A
``COMMAND`` write is a DAC domain access, so it answers SLVERR during a DAC
reset, whatever its value.

When a status event and a write-one-to-clear of the same bit meet in one
``ctl_clk`` cycle, the bit stays set.

Transfers
---------

The slave serves one transfer at a time. It takes a write when both
``axi_awvalid`` and ``axi_wvalid`` are high (a write is not pending while only
one of them is high), raising ``axi_awready`` and
``axi_wready`` together for one cycle from the first edge at which it sees
them, and a read in the same way when ``axi_arvalid`` is high.
When a write and a read are both pending while it is idle, the write is served
first. A transfer is carried out only when its valids are still high at the
edge where its readies are high. A master in reset drops its valids as
``ctl_rst_n`` falls, which can come after the readies rose. Such a transfer
had no handshake, so the slave drops its readies at that edge and is idle
again from the next one, and the transfer has no effect and no response.
Valids that fall at any moment, also as that edge samples them, give a
transfer its whole effect or none. This holds for register and memory
writes, reads and ``COMMAND`` writes alike, in every build from ECO 3's
sources. The layouts of releases 1.0 to 1.3 carry such a write or command
out when the port falls after the readies rose.

A response comes at the first ``ctl_clk`` edge at which ``axi_bvalid`` or
``axi_rvalid`` is high. Register accesses answer one ``ctl_clk`` cycle after
the handshake. Memory accesses and commands are sent to the DAC domain at the
handshake edge, or later after a control reset (see below), and answer at most
NTAPS + 8 ``dac_clk`` cycles after the edge at which they were sent, with the
crossing into the DAC domain and back included. The longest is a tap memory
read that meets a load starting as it arrives. With t the edge at which the
read is sent, the DAC domain takes it at t + 1, the load holds the memory
until t + NTAPS + 2, the read is acknowledged at t + NTAPS + 4, and the
control side raises ``axi_rvalid`` at its next edge, so the response comes at
t + NTAPS + 8 (t + NTAPS + 7 at odd NTAPS, where the control edges fall one
``dac_clk`` cycle earlier).

After a control reset the DAC side of the crossing must be brought back in step
at a ``dac_clk`` edge. A memory access or command is therefore held after its
handshake until the control side has seen a ``dac_clk`` edge that came after
its own logic entered the reset. It sees that edge at the first edge of the
control domain's clock after it that is outside the reset (``ctl_clk``, or
``scan_clk`` in the test modes), and the request crosses at the next such edge
at the earliest, from which the bound above counts. With
``dac_clk`` running through the reset, as in ``func``, nothing is held. A
control reset in ``capture`` with no trigger during it holds the first such
transfer until the pulses of the next trigger, and one in ``func`` with
``dac_clk`` stopped holds it until the clock returns. A control reset that
comes when ``dac_clk`` has had no edge since the wait of the previous control
reset ended holds nothing, because the DAC side is still in step. Register
accesses are never held themselves, but one that follows a held access waits
behind it, since only one transfer is served at a time.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - AXI access and a tap load on the tap memory
     - the load goes first; the AXI access waits at most NTAPS cycles and is served before the next load
   * - AXI write into the held set
     - the set becomes stale and is loaded again unless ``CTRL.HOLD`` is 1
   * - AXI access to the capture memories while a capture or the correlator runs
     - SLVERR, no effect, read data 0
   * - AXI access to the twiddle or response table while the correlator runs
     - SLVERR, no effect, read data 0
   * - ``CAPTURE_START`` while a capture or the correlator runs
     - SLVERR, no effect, access error status set
   * - ``CORR_START`` while a capture or the correlator runs
     - SLVERR, no effect, access error status set
   * - AXI write to the response table or either capture
     - SLVERR, no effect
   * - write and read pending together
     - the write first
   * - status event and its write-one-to-clear together
     - the bit stays set
   * - ``frame_strobe`` during a load
     - no swap; the next strobe after the load swaps
   * - control reset and a memory access or command that has had its handshake
     - if the DAC domain took the request before the control logic entered the reset, it is carried out once and its response is lost; otherwise it is dropped. Which one happens depends on whether a ``dac_clk`` edge came in between, so firmware reads back what it needs to know. Never carried out twice. A memory access or command that follows the reset waits until a carried-out access is done, which can add up to NTAPS + 8 ``dac_clk`` cycles to its own bound
   * - DAC reset and a memory access or command waiting for the resync after a control reset
     - the DAC reset neither lengthens nor shortens the wait; once the request crosses, it answers SLVERR with no effect if the DAC domain is still in reset and is served as usual if not, as any DAC domain access

Resets
------

Each domain has its own reset port. At power-up each port must be held low
for at least 16 cycles of its clock, because the domain clocks start through
the clock controllers a few cycles after the port clocks. Assertion is seen by the domain's logic at
its third clock edge after the port falls; release comes at the fourth to fifth
edge after the port rises (a two-flop synchronizer followed by a two-flop
pipeline). During its reset a domain's ports take no transfer.

At power-up the DAC domain's reset must have been released, with ``dac_clk``
running through it, before firmware issues the first memory access or
command. Until the DAC domain has had a clock edge, none of its flops holds a
defined value, so such an access may be answered without taking effect.

An AXI ready that was raised at the control edge before the control logic
sees its reset is still high at the edge where it does. A master outside the
reset that holds its valid across that edge sees a handshake there, and that
transfer is dropped with no response.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - DAC
     - ``in_data`` ignored; ``dac_data`` carries zero samples during reset and the 6 cycles after it, as given for each release under Data path; taps back to identity and reloaded if armed (see Tap sets); a running capture or correlator ends without status; an AXI access to a DAC domain resource outstanding or issued during the reset answers SLVERR and has no effect, while one that completed before the DAC domain saw the reset answers OKAY and has taken effect
   * - control
     - registers to their reset values, selection disarmed, AXI handshakes low; active taps, held set and running engines are left alone, and an engine that ends while the control logic is in reset sets no status bit; a memory access or command that the DAC domain has already taken is still carried out, and its response is lost, while one that it has not taken is dropped. With or without ``dac_clk`` edges during the reset, no access is carried out twice or lost after it, and a memory access or command that follows waits as described in Transfers
   * - feedback
     - ``obs_data`` ignored; a running capture ends and sets the abort status bit; the DAC side treats the feedback side as in reset until its reset has been released with ``fb_clk`` running

Test modes
----------

With ``scan_mode`` high every reset synchronizer passes its port straight
through. In ``shift`` (``scan_en`` high) all three domains run on ``scan_clk``.
In ``capture`` (``scan_en`` low) each fast domain receives exactly two pulses of
its own clock, full width, for each rising edge of ``occ_trigger``, and no other
edge; the control domain runs on ``scan_clk``.

The tester holds ``occ_trigger`` high and low for at least 4 ns each. The two
pulses come within 20 ns of the rising edge. In ``capture`` the tester keeps
``scan_clk`` low from 5 ns before each rising edge of ``occ_trigger`` until
25 ns after it, because the control domain's paths to and from the DAC domain
are timed only against that quiet window. After a change of ``scan_mode`` or
``scan_en`` the domain clocks settle to the new mode within 50 ns, and no
pulse shorter than 90% of a phase of its source clock appears at any time.

lp-3: the tap memory's gate alone, to the tree stage
===================================================

Run lp-3 builds the low-power build as committed at the end of this
session: the power patch with the tap memory's gate alone, RVT flops and
the recovery after the tree (``make lp-cts``, 1.0 GHz clocks, release 1.0's
outline). Synthesis gave 46,100 cells, the floorplan 55.3% utilization with
every pin and macro on release 1.0's outline. On the patched RTL the bench's
seven runs pass, the four-state check passes (810 samples known after
reset) and ``make lp-power-proof`` proves ``txeq_taps`` (1,603 of 1,603
cells) and rejects the memory gate on the write enable (21 read data bits
unproven) and on the reset (1,365 cells unproven). Release 1.0's synthesis
with the same scripts gives its released netlist byte for byte.

The branch balance of the DAC tree took 19 moves in all, as release 1.0's
does, so the tap memory's new gated branch is balanced like the other
SRAMs' (run lp-2 shows what digit gates did).

Recovery
--------

The recovery downsized and swapped 2,697 instances and took the worst func
path from +156.1 to +85.9 ps at SS on placement wires. The setup repair
that brings it back to 100 ps stopped three times on the tree's nets before
it was limited to sizing and flavour swaps:

.. list-table::
   :header-rows: 1

   * - Setup repair after the recovery
     - Stop
   * - clock and spare cells held, everything free
     - ``[CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule``
   * - tree nets with the non-default rule held as well
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_0_u_corr\/gated_clk``
   * - no gate cloning
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net clknet_2_1_0_u_corr\/gated_clk``, its load a held leaf buffer
   * - no gate cloning, no buffering
     - see below

Result
------

With the setup repair limited to sizing and flavour swaps, it swapped 13
instances back and reached +102.6 ps. The hold repair then added 1,474
buffers in ``func``, against 1,443 in release 1.0's tree stage, and the tree
check passed on placement wires:

.. code-block:: text

   func setup at ss: worst slack 102.6 ps       func hold at ff: worst slack 9.9 ps
   capture setup at ss: worst slack 102.6 ps    capture hold at ff: worst slack 10.1 ps
   tree                    sinks      min     mean      max     skew  result
   dac_clk                  4525    290.3    302.1    328.3     38.0  pass
   fb_clk                     72    191.6    206.9    214.9     23.4  pass
   ctl_clk                   165    294.0    295.9    297.7      3.7  pass
   release 1.0, 4_cts      4525    266.8    294.8    318.7     51.9  pass

The DAC tree's latest register at 328.3 ps leaves 21.7 ps to the 350 ps
limit at this stage, just above the 20 ps margin that release 1.0's keep
criterion asks. Shift setup reads -10.2 ns here because ``scan_en`` is not
buffered until the ECO stage, as in release 1.0's tree stage (-9.1 ns).

Power at the tree stage
-----------------------

``make lp-cts`` ran the power report on the tree stage's database, with
wires estimated from placement::

   clock network 5.004, sequential 7.162, combinational 9.809, SRAM views 3.115 mW
   cells and views 25.089 mW, SRAMs 9 x 2.0 mW 18.000 mW, total 43.089 mW
   tap memory's clock pin 0.021 mW (2.688 in release 1.1)
   hold buffers 1,172 cells, 0.291 mW; port buffers 0 (added in the ECO stage)

.. list-table:: Against release 1.1's final database (mW)
   :header-rows: 1

   * - Group
     - Release 1.1, final (lp-1)
     - lp-3, tree stage
   * - clock network
     - 4.919
     - 5.004
   * - sequential
     - 7.583
     - 7.162
   * - combinational
     - 9.974
     - 9.809
   * - SRAM views
     - 5.782
     - 3.115
   * - total with 18.000 for the SRAMs
     - 46.258
     - 43.089

The tap memory's gate took 2.67 mW off the views, and the RVT flops 0.42 mW
off the sequential group. The two columns are not yet a like-for-like
comparison: release 1.1's database carries the routed wires, the ECO
stages' 3,600 further hold buffers (0.74 mW in all against 0.29 here) and
125 port buffers (0.11 mW), which this stage has not reached. Adding what
those stages added in release 1.1 puts the build near 43.6 mW, above the
43.0 mW goal, so the levers so far are not expected to be enough. The next
candidates are the scan-path hold buffers in ``func`` (0.42 mW in release
1.1) and the active tap digits (0.86 mW), whose gating needs a tree balance
that can delay the ungated registers (run lp-2).

Routed to the end
-----------------

In the next session the same database (the flow of commit 3057760) was
taken from the tree stage to GDS with ``make lp-gds``. The post-route ECO
stage's route removed six wires cut on their own pins before it ran, one of
them on a scan flop's SE pin, and converged on its first attempt (15.6 min,
0 router violations). ``signoff run signoff/txeq_lp.toml`` on that database
gave 28 passed and failed only on the goals and the record (no row yet):

.. code-block:: text

   FAIL  goals        4 of 5 items passed
           fail power_mw: 43.018 (at most 43)
   figures: ... cell_area_um2=7172.3 wire_length_um=2.8502e+05 power_mw=43.018
            setup_slack_ns=0.082751 hold_slack_ns=0.013528 ...
   SIGNOFF FAIL txeq-lp (not signed off): 28 passed; failed: goals, record

``make lp-power-report`` on the final database read 43.007 mW (-0.03%
against sign-off): clock network 4.862, sequential 7.126, combinational
9.905 and SRAM views 3.115 mW, with 2,324 hold buffers at 0.439 mW and 123
port buffers at 0.109 mW. From the tree stage, the ECO stages' hold and
port buffers added 0.26 mW (about 0.5 mW was estimated above) and the routed
wires took 0.14 mW off the clock network, so the total moved from 43.089 to
43.007 mW, and these levers missed the goal by 0.018 mW at sign-off.
The next lever is the tree's leaf buffers (run lp-4).

What was not run
----------------

In the session of this run the build was not routed; the routed figures
above come from the next session. None of the project's own checks ran on
the routed database, whose record row was never written. The tree stage's power
report has no release 1.1 counterpart at the same stage.

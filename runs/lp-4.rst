lp-4: BUFx6f leaf buffers
=========================

Run lp-4 is run lp-3's build with one more lever: the tree builder's sink
clustering buffer is BUFx6f instead of the BUFx16f that it picks by itself
(``flow/cts.tcl`` under ``LOW_POWER``, commit cae0a39). It started from
run lp-3's placement, which the change does not touch, and went to GDS with
``make lp-gds``.

Why the leaves
--------------

At the tree stage of run lp-3 the tree buffers and clock gates drew
4.971 mW, and 3.899 mW of it was in 345 BUFx16f. 308 of them drove
registers only, 15 on average (2 to 23). At that load the kit's TT tables
give BUFx6f within a few picoseconds of BUFx16f, with about a third of its
internal energy (0.54 against 1.46 fJ in the middle of the tables) and half
its input capacitance (1.25 against 2.44 fF), which the upper tree nets
drive.

Tree stage
----------

The builder made 451 smaller clusters of 9.5 registers on average (2 to 14).
The branch balance of the DAC tree took 15 moves (19 in run lp-3), and the
tree came out shorter and tighter on placement wires:

.. code-block:: text

   tree                    sinks      min     mean      max     skew  result
   dac_clk                  4525    287.5    299.3    321.7     34.2  pass
   fb_clk                     72    191.6    206.9    215.0     23.4  pass
   ctl_clk                   165    293.9    295.9    297.6      3.7  pass
   run lp-3, 4_cts          4525    290.3    302.1    328.3     38.0  pass
   check_clocks: dac_clk insertion margin 28.3 ps under the 350 ps limit

.. list-table:: Tree stage, against run lp-3
   :header-rows: 1

   * - Figure
     - lp-3
     - lp-4
   * - tree buffers and clock gates
     - 454 cells, 4.971 mW
     - 633 cells, 4.148 mW
   * - hold buffers of the tree stage (func, capture, shift)
     - 1,474, 2, 668
     - 1,467, 3, 583
   * - func setup at SS, hold at FF
     - +102.6, +9.9 ps
     - +103.1, +9.6 ps
   * - power on placement wires
     - 43.089 mW
     - 42.245 mW

Each tree is to be judged with the hold buffers that it brings: this one
brings 91 fewer at the tree stage, and its skew is lower.

Routed and final
----------------

The post-route ECO stage's route removed wires cut on their own pins first
and converged on its first attempt (13.9 min, 0 router violations). The
final database reads func setup +74.7 ps at SS and hold +14.9 ps at FF in
the flow's report. ``make lp-power-report`` on it:

.. code-block:: text

   Group (OpenSTA)              internal   switch  leakage    total
   clock network                   2.084    2.003    0.002    4.089
   sequential                      6.045    1.077    0.001    7.123
   combinational                   5.050    4.826    0.016    9.892
   SRAM views                      1.955    0.000    1.160    3.115
   cells and views                15.133    7.906    1.180   24.218
   SRAMs, 9 x 2.0 mW added                                   18.000
   total                                                     42.218
   tree buffers and clock gates 633 cells 4.058 mW; hold buffers 2,270 cells
   0.430 mW; port buffers 124 cells 0.109 mW

.. list-table:: Final databases (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - lp-3
     - lp-4
   * - clock network
     - 4.919
     - 4.862
     - 4.089
   * - sequential
     - 7.583
     - 7.126
     - 7.123
   * - combinational
     - 9.974
     - 9.905
     - 9.892
   * - SRAM views
     - 5.782
     - 3.115
     - 3.115
   * - total with 18.000 for the SRAMs
     - 46.258
     - 43.007
     - 42.218
   * - sign-off's power_mw
     - 46.27
     - 43.018
     - 42.229

Sign-off
--------

``signoff run signoff/txeq_lp.toml --record`` on the final database met
every goal, power included, and failed one group:

.. code-block:: text

   FAIL  clocks       24 of 27 items passed
           fail slew/func/TT: 71.062 ps (at most 60), u_capture/write_address[6]$_SDFFE_PP0P_/CLK; 7 of 4790 pins over
   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=7147.5 wire_length_um=2.8516e+05 power_mw=42.229
            setup_slack_ns=0.074708 hold_slack_ns=0.014886 ...
   SIGNOFF FAIL txeq-lp (not signed off): 28 passed; failed: clocks

The seven pins are all on one net. The builder had legalized the capture
tree's level-4 buffer ``clkbuf_4_14__f_u_capture/dac_gated_clk`` (BUFx24)
onto the column beside the macros at x = 89.3 um, 74.5 um from its seven
registers, already so in the tree stage's database. Every other leaf of the
build lies within 47 um of its registers, with at most 21 ps of clock slew
at TT on the routed wires. Release 1.0's tree has the same buffer on the same
column, 42.3 um from its registers. The record rows that this run wrote were
not kept, since the run did not pass; the fix is run lp-5.

The project's own checks on this final database all passed: the tree check
on its SPEF (DAC 266.2 to 304.8 ps, skew 38.6 ps, margin 45.2 ps), the
floorplan check against release 1.0's outline, crossings, the four-state
check on RTL and netlist (810 samples), scan shift through 16 chains, the
capture-entry timing (worst hold 14.9 ps at FF), the clock controller tests
at SS and FF with two seeds each, the scan input proof in func and capture,
the views with their six context checks (0 figures outside), and 328
abstract pins equal to release 1.0's (``eco/lef_pins.py``).

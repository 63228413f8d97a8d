bench-fb-period: the feedback clock at the bench's period
=========================================================

The bench drove ``fb_clk`` at 1.0 ns (1.0037 ns in ``resets``) whatever
``+period_ns`` said. At a 0.8 ns DAC period the feedback domain then ran
slower than the DAC clock, the feedback side of capture was never simulated
at its own rate, and sign-off's bench check, which needs some run to apply
each clock's period of ``design.json`` within 1%, could not pass for a
design file with ``fb_clk`` at 0.8 ns. Release 1.0's bench at
``+period_ns=0.8`` passed all seven runs with ``fb_clk`` still at 1.0 ns.

Since commit 664d063 ``fb_clk`` runs at the DAC period, with its rising
edges 0.37 periods after those of ``dac_clk``, and at 1.0037 times the DAC
period in ``resets``. The bench works in 1 ps steps. Rounding each half
period alone would give ``resets`` 1.004 ns at 1.0 ns (as before) but
0.802 ns at 0.8 ns, a drift of 0.25%. The first half is therefore rounded
and the second takes the rest, which rounds the whole period: 1.004 ns and
0.803 ns (0.375%). ``eco/eco1.patch`` was regenerated because its bench
hunks moved by 10 lines; only its ``@@`` line numbers changed.

Same results at 1.0 ns
----------------------

Every run of release 1.0's bench and of the patched bench (``make bench``,
``make eco1-bench``) was run before and after the change. Each run's log is
identical apart from Verilator's own summary lines. Copies of both benches
that print every ``fb_clk`` edge gave identical edge times in all seven runs
(700,165 edges in ``capture``, 30,974 in ``resets``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0's bench, before and after
     - Patched bench, before and after
   * - ``workload``
     - pass, 10,394 cycles
     - pass, 10,394 cycles
   * - ``taps``
     - pass, 4,961
     - pass, 4,961
   * - ``capture``
     - pass, 350,071
     - pass, 350,103
   * - ``meetings``
     - pass, 12,333
     - pass, 12,333
   * - ``resets``
     - pass, 17,321
     - pass, 17,321
   * - ``testmodes``
     - pass, 12,515
     - pass, 12,515
   * - ``control_reset``
     - pass, 5,371
     - pass, 5,371

Both print ``FIGURE samples_per_cycle 4.000`` and ``FIGURE latency_cycles 6``.

At 0.8 ns
---------

``make bench TB_PERIOD=0.8`` and ``make eco1-bench TB_PERIOD=0.8`` pass all
seven runs on release 1.0's sources and on the patched ones, with the same
cycle counts as at 1.0 ns except ``testmodes`` (14,145) and
``control_reset`` (6,521), whose waits are set in ns. The edge printout
measured ``fb_clk`` at 800 ps in ``workload`` and 803 ps in ``resets``, with
its rising edges 296 ps after those of ``dac_clk``. ``make
eco1-bench-release-rtl TB_PERIOD=0.8`` still ends in ``BENCH FAIL`` on the
port word check, as it must.

Sign-off
--------

On the sources of commit 664d063, ``signoff run --only lock,design,bench``
passed lock, design and bench (13 of 13 bench items) for ``txeq`` and for
``txeq-eco1``. The build folder still held route-7 and its ECO, so
``signoff run --only gatesim`` ran on both configurations, each with its own
``--out``:

.. code-block:: text

   txeq:       PASS  gatesim      14 of 14 items passed, 455 s
   txeq-eco1:  PASS  gatesim      14 of 14 items passed, 458 s

Each item is one run on the synthesized or the final netlist, passing from
three random starts and from all ones. Neither record (``runs/signoff.csv``)
was renewed.

``.ci/run`` on a clean clone of commit 11bacd3 with an empty HOME passed 8
of 8 steps, among them the sign-off function checks of ``txeq`` (bench,
coverage, mutants) and ``txeq-eco1`` (bench).

Not run
-------

No sign-off run used a design file with clocks at 0.8 ns, since none is
committed yet. The 0.8 ns results above come from ``make`` alone.

race-1: a control reset swept across a write's ready edge
=========================================================

Design review row W3 said that ECO 2's slave could split one transfer when
the valids fall within about 0.2 ns of a ``ctl_clk`` edge, because several
flops sample them there. Run race-1 is ``make std-race`` and ``make
std-race-eco2`` at commit 32f51f1: ``txeq_regs`` mapped as the block's
synthesis maps it, simulated with its cells' SDF delays inside the rest of
the block at RTL, with ``ctl_rst_n`` and the valids falling from 0.40 ns
before the ready edge to 0.05 ns after it in 5 ps steps (test plan, ECO 3).

ECO 2's sources
---------------

.. code-block:: text

   race: SET_MAP  ss d  0.230 ns  PARTIAL held set 2, TAP_STATUS 2a then 0a
   race: SET_MAP  ss d  0.210 ns  PARTIAL held set 2, TAP_STATUS 2a then 0a
   race: SET_MAP  ss none 34 (down to d 0.235 ns), whole 52 (up to d 0.205 ns), PARTIAL 5
   race: SET_MAP  tt none 48 (down to d 0.165 ns), whole 40 (up to d 0.145 ns), PARTIAL 3
   race: summary ss: 364 cases, 1 writes with a PARTIAL case, 0 errors
   race: FAIL ss

The ``SET_MAP`` write of 0x00FFFFFF was carried out in part for falls 0.210
to 0.230 ns before the edge at SS and 0.150 to 0.160 ns at TT. The register
held bits of the new word beside bits of the old one for the two control
cycles before the reset, entry 4 selected set 2, and the DAC domain loaded
it: ``TAP_STATUS`` read 0x2A after the reset and 0x0A after a strobe, with
set 2 in the filter, which no master wrote. ``SET_SEL``, ``CTRL`` and the
tap write switched from none to whole without a partial case in this
netlist; the tap write switched twice at SS (whole at 0.190 ns, none at
0.185 ns, whole from 0.180 ns), each case whole or none. In this netlist the
valids reach 124 flop inputs, through shortest paths of 75 to 191 ps at SS
(``valid_paths_ss.txt`` in the run's folder), and a fall inside that spread
splits the write.

ECO 3's sources
---------------

.. code-block:: text

   race: SET_MAP  ss none 61 (down to d 0.100 ns), whole 30 (up to d 0.095 ns), PARTIAL 0
   race: TAP_WORD ss none 61 (down to d 0.100 ns), whole 30 (up to d 0.095 ns), PARTIAL 0
   race: summary ss: 364 cases, 0 writes with a PARTIAL case, 0 errors
   race: PASS ss
   race: summary tt: 364 cases, 0 writes with a PARTIAL case, 0 errors
   race: PASS tt

Every write switches from none to whole at one point, 0.100 to 0.095 ns
before the edge at SS and 0.065 to 0.060 ns at TT, the delay from the pin to
the one flop that decides. The valids still reach 52 flop inputs (87 to
135 ps at SS), the readies and the request fields that load at the edge
that raises the readies; at the ready edge only ``taken`` reads them. The two targets take about three minutes
together and run in CI.

The simulation has no wires, no clock tree and no timing checks, and it does
not model metastability. The laid-out netlists were not simulated this way.

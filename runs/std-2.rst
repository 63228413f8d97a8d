std-2: the 1.0 GHz block from ECO 3's sources
=============================================

Run std-2 is the first build of the 1.0 GHz block from ECO 3's sources
(``make std-gds`` at commit f338599): ECO 2's sources with the slave's
single handshake decision, release 1.0's outline, macro positions and pins,
and ECO 2's flow unchanged. It was built from an empty stage chain beside
the grade's run g1250-4, with the low-power build's placement and trees on
the same machine for part of the time, so its stage times are longer than
std-1's.

.. code-block:: text

   floorplan: utilization 56.0% of the core, 56.6% with the taps
   cts: control tree padded by 3 buffers, -1.7 ps from the DAC tree's mean
   func setup at ss: worst slack 185.8 ps, total negative slack 0.0 ps
   func hold at ff: worst slack 9.1 ps, total negative slack 0.0 ps
   global route after repair, func setup at ss: worst slack 158.5 ps, total negative slack 0.0 ps
   global route after repair, func hold at ff: worst slack 10.0 ps, total negative slack 0.0 ps

The first route took 3,939 s and ended with 0 router violations. The ECO
rounds on its extracted wires, and the second route (3,199 s, 0 router
violations):

.. code-block:: text

   eco: func before: ss setup 174.8, ss hold 23.2, ff setup 327.0, ff hold 4.0 ps
   eco: func changed 3129 cells
   eco: capture before: ss setup 176.0, ss hold 23.5, ff setup 328.0, ff hold -6.8 ps
   eco: capture changed 205 cells
   eco: ports added 235 cells, scan_en port drives 1 pins
   eco: shift before: ss setup 632.3, ss hold 2.2, ff setup 797.9, ff hold -9.4 ps
   eco: shift changed 58 cells

The post-route ECO stage found nothing to repair in any mode, so the final
database is the second route's with fill:

.. code-block:: text

   eco_route: func before: ss setup 135.9, ss hold 40.9, ff setup 304.4, ff hold 11.7 ps
   eco_route: func: nothing violates, database unchanged
   eco_route: route: no net to reroute, database unchanged
   final, func setup at ss: worst slack 135.9 ps, total negative slack 0.0 ps
   final, func hold at ff: worst slack 11.7 ps, total negative slack 0.0 ps

The final database holds 51,604 cells besides fill, taps and the nine
macros (std-1: 51,768) and 291,201 um of wire.

.. image:: std-2-final.png

The layout (``runs/std-2-final.png``, cells by module after fill, drawn by
``scripts/layout_image.tcl`` from the final database) keeps release 1.0's
die, core, macros and pins.

Sign-off
--------

``signoff run signoff/txeq_std.toml -j 4 --record`` on the final database,
at commit d20b740, took 3,552 s:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1411 s
   PASS  gatesim      16 of 16 items passed, 2939 s
   PASS  drc          3 of 3 items passed, 3220 s
   PASS  mutants      2 of 2 items passed, 3552 s
   figures: bench_samples_per_cycle=4 bench_latency_cycles=6 bench_cycles=10394
            synth_cells=46169 die_area_um2=21163 core_area_um2=19925
            cell_area_um2=7363.8 wire_length_um=2.912e+05 power_mw=46.241
            period_ns=1 setup_slack_ns=0.13302 hold_slack_ns=0.011681
            timed_endpoints=30487 exceptions=27 excepted_endpoints=5664
            max_delays_ns=1
   SIGNOFF PASS txeq-std: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote the build's 16 rows of ``runs/signoff.csv`` (commit 1a21020).
A second run without ``--record`` at commit 1a21020 was started and did
not finish in its session, and the first run's IR drop figure was not
kept (a later run empties the report folder; the first passed its 2%
check). The build was made again from the same inputs with the global
route of commit 72fa8df (run g1250-5), whose global routes gave databases
equal byte for byte to this run's script on the block; ``signoff run
signoff/txeq_std.toml -j 4`` on that final database at commit e7e6fe5
compared every figure with the rows: record 18 of 18, ``SIGNOFF PASS
txeq-std: 30 passed``, with a drop of 1.20% on VDD and 1.18% on VSS and a
clock slew at TT of 40.90 ps at most.

.. list-table:: Against run std-1, the same block from ECO 2's sources
   :header-rows: 1

   * - Item
     - std-1
     - std-2
   * - setup at SS, func and capture
     - +136.8 ps
     - +133.0 ps
   * - hold at FF, every mode
     - +12.9 ps
     - +11.7 ps
   * - capture crossing, ``scan_clk`` to ``dac_clk``, at SS
     - +364.7 ps
     - +282.4 ps, from ``u_regs/taken`` to ``u_taps/mem_addr[4]``
   * - power, ``workload`` at TT
     - 46.26 mW
     - 46.24 mW
   * - synthesized cells, cell area, wire
     - 46,173; 7,380.3 um²; 291,086 um
     - 46,169; 7,363.8 um²; 291,201 um
   * - exceptions
     - 27 over 5,640 of 30,373 endpoints
     - 27 over 5,664 of 30,487
   * - DAC tree on final wires
     - 259.0 to 298.8 ps, skew 39.8 ps, margin 51.2 ps
     - 266.9 to 310.3 ps, skew 43.4 ps, margin 39.7 ps

The slave's decision flop ``taken`` now starts the worst path from the
control domain into the DAC domain: it selects what the registers and the
request toggle show, so the tap memory's address and the selection logic
see it through a multiplexer. In ``capture``, where ``scan_clk`` times
the control side against the fast bound, that path has 82 ps less than
std-1's worst; in ``func`` it is not the worst path.

Own checks
----------

Each ran on the final database, its netlist or its SPEF, as ``make
signoff``'s lanes run them for the build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tree check on the SPEF (``make std-check-clocks``)
     - DAC 266.9 to 310.3 ps, skew 43.4 ps, margin 39.7 ps; feedback 182.6 to 203.5 and 20.9 ps; control 295.4 to 300.4 and 5.1 ps: pass
   * - floorplan against release 1.0's outline (``make std-check-floorplan``)
     - every item passed, ``scan_en`` on 4,663 of 4,663 SE pins
   * - views (``make std-views``)
     - GDS, LEF, netlist, SPEF, SDC and six Liberty models, read back: pass
   * - crossings (``make std-crossings``)
     - ``scan_clk`` to ``dac_clk`` +282.4 ps at SS over 137 endpoints, back +478.5 ps over 44, no hold path: pass
   * - integration window and ``scan_en`` lead (``make std-crossings-integration``)
     - failed first against run std-1's row: the window's late side is 11.7 ps at FF (16.5 in std-1) and 43.2 ps at SS (46.9), on ``u_mem_access/ack_resync`` to ``u_regs/req_resync``; pass with the build's row of commit 1a21020 (11.7 and 93.5 ps at FF, 43.2 and 216.4 ps at SS); lead 1,248.3 ps at the scan flops' SE pins
   * - four-state check (``make std-xcheck``)
     - failed first: Icarus 13 stopped on the RTL at ``write.map[b]``, a loop index into a packed struct member (see below); after the fix, 810 samples of the control outputs known after reset, on the RTL and on the final netlist
   * - scan shift (``make std-scan-shift``)
     - 16 chains, every stream as the chain list states
   * - capture-entry timing (``make std-capture-entry-timing``)
     - setup 630.8 ps at SS, hold 11.7 ps at FF, 0 negative
   * - clock controllers on the netlist with SDF (``make std-occ-final``)
     - SS and FF, two seeds each: pass, shortest phase 474.7 ps
   * - scan input proof (``make std-scan-in-proof``)
     - func and capture: 16 loads left, all redundant

The four-state check compiles the block's RTL with Icarus, which rejected
the loop that selected ``SET_MAP``'s byte lanes. Commit bdebe3e writes the
three lanes out; ``flow/synth.tcl`` maps the new text to a netlist equal
byte for byte to the one that the layout was built from (``make std-synth``
and ``make g1250-synth`` kept the old files, whose dates come before the
floorplans'), so the layout and its sign-off stand for the new text, and
``flow/synth.mk`` now keeps an unchanged netlist's date so that make does
not redo the layout for it.

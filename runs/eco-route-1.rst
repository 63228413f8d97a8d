eco-route-1: the post-route ECO stage on route-3's second route
===============================================================

The stage (``flow/eco_route.tcl``, ``make eco-route``) was first run on a copy
of route-3's ``5_5_route.odb``, at commit 7441fae with the stage's first
version, outside the chain to ``6_final``. The machine carried other runs
beside it (load average about 20), so the times are inflated.

Edit path at a 30 ps hold margin
--------------------------------

Each repair round read its mode's SPEF back and repaired to 30 ps at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - FF hold before (ps)
     - Cells inserted
     - FF hold after, on the old wires (ps)
     - Time
   * - func
     - +9.2
     - 2,664
     - +30.0
     - 748 s
   * - capture
     - -5.3 (new func nets without wires)
     - 275
     - +30.0
     - 174 s
   * - shift
     - +15.9
     - 115
     - +30.0
     - 152 s

The func figures before repair equal sign-off's on route-3::

    eco_route: func before: ss setup 135.3, ss hold 36.8, ff setup 294.7, ff hold 9.2 ps

The route step left 5,814 nets to route, and the global router wrote guides
for those alone (37,245 against 463,394 for a full route). The detailed
router still went wrong from its first pass::

    Completing 30% with 455006 violations.
    Completing 100% with 1161639 violations.
    Error: checkConnectivity break, net axi_awaddr[11]

and stopped after 43 minutes, on nets that it had not been asked to touch.
The earlier trial on route-2 B had reached 472,828 markers at 30% with every
net's guides in place, so the guides were not the cause. A fresh incremental
global route with no edits changed none of the 463,394 guides, and the
session used the flow's own layers and adjustments.

Cause
-----

Every repair round ran ``extract_parasitics`` and then wrote its database.
OpenRCX orders the wires of every net before it extracts, and that rewrites
each net's wire. A probe on route-3's second route sampled every tenth
signal net: 5,184 of 5,186 had a different wire after extraction
(``axi_arvalid`` went from 28 entries to 6). The rewritten wires are not the
same geometry, which matches a known OpenROAD issue (#11471, extraction
turning a clean route into one with shorts), so the router met shorts
everywhere. The route-2 trial had extracted and routed in one session, with
the same result.

Fix
---

Extraction now runs in a session of its own that writes only the SPEF, beside
the database that it read, and never the database. Each repair round reads
that SPEF. With that change, a func round at a 20 ps margin on route-3 (98
hold buffers, 195 nets to route) gave::

    Completing 30% with 49 violations.
    Number of violations = 188.

after the first pass, against 455,006 at 30% before. It then stalled at 87
markers in the stubborn-tile passes. The route step had set aside the guides
of every net that it was not asked to route, so the router could not rip up a
neighbour to clear a marker beside a new wire. With every net keeping its
guides, the same 195 nets routed clean::

    Number of violations = 171.    (first pass)
    Number of violations = 84.     (second pass)
    Number of violations = 0.      (guides tiles pass)
    eco_route: route: detailed route took 36.8 min, 0 router violations, 0 nets left without a wire

The router's first two passes still visit every worker of the die, so each
takes about as long as in a full route (14 to 16 minutes under that load),
and the stage's route step costs about half of a full detailed route.

Not run or not checked
----------------------

* The "nothing violates" path was run at a 5 ps margin: every mode read
  +9.2 ps at FF, and the output database equals ``5_5_route.odb`` byte for
  byte. Its route step and reports took 30 s and about 1 s each.
* Hold after the incremental reroute: the func repair to 20 ps read +18.4 ps
  at FF in every mode once the 195 nets were routed and the design extracted
  again (setup +135.6 ps at SS), so the reroute moved hold by 1.6 ps. The
  doc/plan.rst margin rests on that figure. Capture and shift were not
  repaired in this probe.
* The ECO rounds before the second route (``flow/eco.tcl``) still extract
  and write in one session. Their wires are all removed in the last round, so
  no geometry reaches the second route, but the capture, ports and shift
  rounds time re-encoded wires.

route-7: release 1.0 rebuilt from an empty build folder
=======================================================

``make gds`` was started at 13:30 UTC from a clean checkout of commit
51bc8b2 (release 1.0) with ``build/`` linked to an empty folder, to give
ECO 1 its start database. It built the level from RTL to GDS in one piece in
2 h 37 min, on a machine that also ran the ECO's bench and a CI run for part
of the time. Nothing failed and nothing was redone.

The rebuild repeats route-6 exactly at the flow's fixed thread counts. The
detailed router's passes read the same markers (first route 8,906, 847, 415,
19, then 0; second route 9,134, 992, 504, 15, 1, then 0, in both runs), the post-route ECO stage again found nothing to repair, and every
sign-off figure equals route-6's:

.. code-block:: text

   final, func setup at ss: worst slack 130.5 ps, total negative slack 0.0 ps
   final, func hold at ff: worst slack 14.6 ps, total negative slack 0.0 ps
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/txeq.toml`` ran on the database at commit 09ab47f, whose
release 1.0 files equal 51bc8b2's (the lock applies here, so 30 checks pass
against route-6's 29). The record check holds all 18 figures within 2% of
route-6's ``runs/signoff.csv``: setup +130.5 ps, hold +14.6 ps, 46.27 mW,
21,163 um², 30,373 timed and 5,278 excepted endpoints. The project's own
checks on this database passed: views (0 figures outside in every context
check), clock trees (``check_clocks: PASS``), floorplan and scan targets,
scan shift through 16 chains, the four-state check (810 samples), the clock
controller check and the scan input proof, with the capture-entry timing as
listed in `release-1.1 <release-1.1.rst>`_.

This database is the start of ECO 1 (`eco1 <eco1.rst>`_).

Sign-off of record for release 1.0
==================================

One ``make signoff THREADS=8`` in a fresh clone of commit ``581de4d`` with
an empty ``build/`` rebuilt both levels from RTL to GDS, recovered their
leakage, wrote the hand-off, signed off each level and ran every project
check, in 76 minutes::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 5 checks and 6 self-tests passed
   make signoff: both levels and the project's checks passed

The clone stood beside the working checkout, so the lock check ran and
passed at both levels, and the record check compared every figure with
``runs/signoff.csv`` and passed. The routed DEFs and both GDS files are
byte-identical to those of run 14, so the figures are run 14's: setup
+24.2 ps and hold +13.6 ps in the tile, setup +7.9 ps and hold +8.8 ps at
the top, flat timing +3.9 ps at SS and +9.0 ps at FF, IR 0.15% in the
tile and 1.73% VDD and 1.94% VSS at the top, 252.9 mW at the workload.

The project's checks gave:

==============================  ===============================================
Check                           Result
==============================  ===============================================
Scan shift                      4 of 4 tile chains, 69 of 69 top chains
Four-state reset                RTL of both levels and both routed netlists
Flat timing, 16 placements      setup +3.9 ps (SS), hold +9.0 ps (FF)
Vt shares and leakage           tile RVT 81.3%, block 82.5%, SLVT 0%; block
                                logic 915 uW at SS after recovery
Constraint views                within 4.3 ps of sign-off on setup, 0.4 ps
                                on hold, in function mode
==============================  ===============================================

``make handoff`` inside the run wrote 19 files and their sums into
``build/handoff/``. The lines are in ``excerpts/15_make_signoff.txt``; the
worst paths are those of ``excerpts/14_worst_paths.txt``.

Sign-off of record of release 1.4
=================================

``make signoff THREADS=8 SIDE_JOBS=5`` ran in a fresh clone of ``b9c0fe4``
beside the lock, with ``build/`` an empty folder, and took 6,425 s. It
rebuilt the tile and release 1.1's top from RTL to GDS, made the keep_all
ECO on that top, built the 1.2 GHz grade's tile and top and the 12-tile
derivative ``abt_top12``, made the hand-off of all three (57 files), signed
off the two tiles side by side and then the three tops side by side, and
ran the project's checks of release 1.2, of the grade and of the
derivative::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS abt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS abt_top12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 10 checks and 8 self-tests passed
   checks: 6 checks and 7 self-tests passed
   top12-checks: 9 checks and 9 self-tests passed
   make signoff: every level and the project's checks passed

It exited 0. Every level passed its record check against
``runs/signoff.csv``, ``abt_top12``'s as run 30 wrote it. ``SIDE_JOBS=5``
kept the three tops' runs at 15 jobs together on the machine's 15 cores;
it is not part of any stage's inputs.

Every layout is byte-identical to the working checkout's, and releases 1.2
and 1.3 to run 27's:

=================================  ====================
File                               sha256, first 16
=================================  ====================
``abt_tile/finish.def``            ``55ff62e316fb9549``
``abt_tile/abt_tile.gds``          ``d5ac3834062b9b4d``
``abt_top/top_finish.def``         ``dad93070b9fa656a``
``abt_top/top_final.gds``          ``368368b445bb48f3``
``abt_top_eco/top_finish.def``     ``12f80800287b951a``
``abt_top_eco/top_final.gds``      ``24d1a4e48c960dcd``
``abt_tile_1200/finish.def``       ``3cd0edfa92294bc0``
``abt_tile_1200/abt_tile.gds``     ``becb225fb8b7e0e8``
``abt_top_1200/top_finish.def``    ``0c9c5c3838d23592``
``abt_top_1200/top_final.gds``     ``d960245eb1096bc4``
``abt_top12/top_finish.def``       ``1709464d150226b5``
``abt_top12/top_final.gds``        ``43b3859f3f5ef58e``
=================================  ====================

The figures equal runs 26 and 30 and run 27's: setup at SS +28.3 ps and
hold at FF +8.3 ps at ``abt_tile``, +28.3 and +3.7 ps at ``abt_top_eco``,
+29.0 and +7.8 ps at ``abt_tile_1200``, +25.9 and +4.2 ps at
``abt_top_1200``, and +33.4 and +6.8 ps at ``abt_top12``, whose power at
the workload is 201.24 mW.

The derivative's checks (``make top12-checks``) were scan shift through its
53 chains and the tile's 4, the four-state reset check at RTL and on both
netlists, flat timing over its twelve placements (setup +5.6 ps and hold
+5.0 ps over the picks), Vt shares, the constraint read-back, the tile's
footprint against release 1.2's digest, both proofs of its netlists
against its patched RTL, the tile's hand-off files against release 1.2's
by sum, and nine self-tests. The Vt report of its hand-off:

==========  ======================  ==========  ==========  ============
Corner      Level                   RVT after   Leakage     Leakage
                                                before, uW  after, uW
==========  ======================  ==========  ==========  ============
SS          abt_tile                78.9%       75.5        55.6
SS          abt_top12 own cells     97.0%       71.4        46.1
SS          block                   80.3%       977.6       713.4
TT          block                   80.3%       93.3        64.8
FF          block                   80.3%       53.7        39.2
==========  ======================  ==========  ==========  ============

SLVT is 0% everywhere. The lines of the run are in
``excerpts/31_make_signoff.txt``; its FAIL lines come from the self-tests,
whose bad inputs a check must fail.

Sign-off of record of release 1.3
=================================

``make signoff THREADS=8`` ran in a fresh clone of ``ca7453d`` beside the
lock, with ``build/`` an empty folder, and took 5,756 s. It rebuilt the
tile and release 1.1's top from RTL to GDS with the frozen scripts, made
the keep_all ECO on that top, built the 1.2 GHz grade's tile and top, made
the hand-off of both grades, signed off the two tiles side by side and
then the two tops side by side, and ran the project's checks for each
grade::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS abt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 10 checks and 8 self-tests passed
   checks: 6 checks and 7 self-tests passed
   make signoff: every level and the project's checks passed

It exited 0. Every level passed its record check against
``runs/signoff.csv``, the grade's rows as run 26 wrote them. With the two
tops side by side, 14 to 21 GB of the machine's 47 were in use each time we
looked.

The layouts are byte-identical to those of the working checkout (runs 22
and 26), and releases 1.1 and 1.2 to those of run 23:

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
=================================  ====================

The release's checks were those of release 1.2 and the footprint check
with its self-test: scan shift, the four-state reset check, flat timing, Vt
shares, the constraint read-back, the footprint against release 1.2's
digest, both ECO proofs, the ECO comparison, the tile's hand-off sums
against release 1.1's, and eight self-tests. The grade's were scan shift,
the reset check, flat timing, Vt shares, the constraint read-back and the
footprint, with seven self-tests. The ECO's checks belong to release 1.2
alone.

Figures of the grade: setup at SS +29.0 ps at the tile and +25.9 ps at the
top, hold at FF +7.8 ps and +4.2 ps, power at the workload 271.75 mW, the
same as run 26. Release 1.2's figures equal run 23's. The lines of the run
are in ``excerpts/27_make_signoff.txt``. Its FAIL lines come from the
self-tests, whose bad inputs a check must fail.

Two earlier starts of this run were stopped by us. The first, from
``2022bda``, would have failed the grade's record checks, because their
rows had not been committed yet. The second, from ``763b84d``, would have
failed the footprint self-test on the grade's tile, whose blockages already
held the layer that the self-test added (``make GRADE=1200 checks`` in the
working checkout showed it). Both were fixed before this run.

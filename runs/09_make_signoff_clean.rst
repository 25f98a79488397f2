make signoff from a clean checkout
==================================

After the late gradient checks were added to both benches (top mutants 29 of
30 from 28 of 30, tile unchanged at 29 of 30) and the GDS files lost their
time stamps, ``make signoff THREADS=8`` ran in a fresh clone of commit
``c46f5aa`` with an empty ``build/``. It rebuilt both levels from RTL to GDS,
the views and the hand-off folder, ran the sign-off of the tile and then of
the top, and then ``make checks``, in 65 minutes::

   SIGNOFF PASS abt_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS abt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   checks: 4 checks and 4 self-tests passed
   make signoff: both levels and the project's checks passed

The record check compared the main figures with ``signoff.csv`` and passed
at both levels (14 and 18 items), so the rebuilt layouts match those of runs
05 and 08. The routed DEFs of both levels were also byte-identical to those
of the working checkout. The lines of the run are in
``excerpts/09_make_signoff.txt``.

The lock check compares the limits with a locked copy that only the working
checkout can reach, so in the clone it was not applicable. It passed in run
08.

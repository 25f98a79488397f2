Sign-off of record of release 1.1
=================================

``make signoff THREADS=8`` ran in a fresh clone of ``227733d`` beside the
lock, with ``build/`` an empty folder, and took 3,849 s. It rebuilt both
levels from RTL to GDS, signed them off and ran the project's checks::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: failed: sdc-views

Both levels are signed off. The lock and record checks passed, so the
figures lie within 2% of ``runs/signoff.csv`` as run 19 renewed it. The
DEFs of both levels are byte-identical to run 19's.

Of the project's checks, scan shift (4 of 4 tile chains, 69 of 69 top
chains), the four-state reset check, the flat timing and the Vt shares
passed, and so did all six self-tests. ``make sdc-views`` failed:

====================  ==========  ==========  ========  =======
Top, function mode    Read back   Sign-off    Gap       Allowed
====================  ==========  ==========  ========  =======
Setup at SS           +25.01 ps   +27.88 ps   -2.87 ps  10 ps
Hold at FF            +7.49 ps    +3.72 ps    +3.77 ps  3 ps
====================  ==========  ==========  ========  =======

Both worst hold paths are scan hops between registers of the score slices
(``grad_q[31]`` to ``s_q[43]`` read back, ``s_q[11]`` to ``dp_q[62]`` in
sign-off), which no port budget and so no reference register touches. The
read-back times the standalone constraints on the flow's extraction, the
sign-off on its own, and on these short paths the two extractions differ
by 3.8 ps. The check stays as it is and the miss is listed in
``signoff/pending`` and the README. Reading the constraints back on the
sign-off's extraction would test the constraints alone, and is what we
would do next.

The worst paths of each level and mode are in
``excerpts/20_worst_paths.txt``, and the lines of the run in
``excerpts/20_make_signoff.txt``. The top's worst setup path is the
statistics broadcast into ``u_tile_15`` (+27.9 ps) and its worst hold a
scan hop in the score slices (+3.7 ps); run 19's record says what we would
try next on the first.

Release 1.5: the release bars
=============================

``signoff run signoff/abt_tile_spares.toml --release -j 3`` on the build of
run 37 (``4977f5c``), after it: SIGNOFF PASS, 28 checks, with release true
and nothing left unrun.

The two new tops were not run with ``--release``: their power goal is open
(252.92 mW against 252.9, ``signoff/pending``), and a release run passes
only with nothing open. Their whole runs are those of run 37:
``abt_top_spares`` failed the power goal alone, and ``abt_top_metal_eco``
run again alone gave SIGNOFF OPEN on that goal alone.

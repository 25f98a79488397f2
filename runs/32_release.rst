Release bars of abt_top12
=========================

``signoff run signoff/abt_top12.toml -j 6 --release`` ran on run 31's build
in the fresh clone of ``b9c0fe4``, with its own output folder, while that
clone's ``make signoff`` ran its project checks. It took 2,513 s and gave::

   SIGNOFF PASS abt_top12: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report gives ``release: true`` and no check left unrun. The figures
equal run 31's: setup +33.4 ps at SS, hold +6.8 ps at FF, 201.24 mW at the
workload, 5,504 cycles for a score tile and a latency of 16. The lines are
in ``excerpts/32_release.txt``. A CI rehearsal of ``8ad80ed`` in a fresh
clone with an empty HOME ran beside it and passed 21 of 21 steps in
746 s.

The 16-tile levels were not run with ``--release`` again: their layouts
are byte-identical to those of runs 24 and 28, which passed the release
bars, and run 31 signed them off whole with the new bench.

Release bars of the 1.2 GHz grade
=================================

``signoff run signoff/NAME.toml --release`` ran for the grade's tile and
top side by side, on the build of run 27 (the clean clone of ``ca7453d``),
each writing to a folder of its own so that run 27's reports stayed in
place::

   SIGNOFF PASS abt_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report records ``release: true`` and nothing left unrun. The figures
equal run 27's:

=================================  ================  ================
Figure                             abt_tile_1200     abt_top_1200
=================================  ================  ================
Setup, func SS                     +29.0 ps          +25.9 ps
Hold, func FF                      +7.8 ps           +4.2 ps
Static IR, worst rail              0.16%             1.57%
Power at the workload              13.30 mW          271.75 mW
Placed cells                       16,889            21,216 own
=================================  ================  ================

The runs took 1,005 s for the tile and 3,210 s for the top, side by
side and, for their first minutes, beside the end of run 27's checks. They
judge the layouts only; the project's checks of this release are those of
run 27. Release 1.2's levels were not run again under the release bars,
since their layouts are byte-identical to those of run 24. The lines are in
``excerpts/28_release.txt``.

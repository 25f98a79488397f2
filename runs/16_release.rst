Release bars of release 1.0
===========================

``signoff run signoff/NAME.toml --release`` ran at both levels, one after
the other, on the build of run 15 (the clean clone of ``581de4d``), each
writing to a folder of its own so that run 15's reports stayed in place::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report records ``release: true`` and no check left unrun. Nothing was
open at either level: ``signoff/pending`` is empty, the lock check passed
and the record check found every figure within 2% of ``runs/signoff.csv``.
The figures equal run 15's:

=================================  ================  ================
Figure                             abt_tile          abt_top
=================================  ================  ================
Setup, func SS                     +24.2 ps          +7.9 ps
Hold, func FF                      +13.6 ps          +8.8 ps
Setup, shift SS                    +3,209.7 ps       +3,534.0 ps
Static IR, worst rail              0.15%             1.94% (VSS)
Power at the workload              12.3 mW           252.9 mW
Placed cells                       17,456            23,661 own
=================================  ================  ================

The release runs took about 10 minutes for the tile and 50 for the top,
most of the top's in DRC. They judge the layouts only; the project's checks of
this release are those of run 15. The lines are in
``excerpts/16_release.txt``.

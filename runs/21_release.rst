Release bars of release 1.1
===========================

``signoff run signoff/NAME.toml --release`` ran at both levels, one after
the other, on the build of run 20 (the clean clone of ``227733d``), each
writing to a folder of its own so that run 20's reports stayed in place::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report records ``release: true`` and no check left unrun. The pending
list of the release commit was empty, and its open items are those of the
project's own checks and targets, listed in ``signoff/pending`` since. The
figures equal run 20's:

=================================  ================  ================
Figure                             abt_tile          abt_top
=================================  ================  ================
Setup, func SS                     +28.3 ps          +27.9 ps
Hold, func FF                      +8.3 ps           +3.7 ps
Static IR, worst rail              0.15%             1.45%
Power at the workload              12.26 mW          252.2 mW
Placed cells                       16,590            20,872 own
=================================  ================  ================

The release runs took 568 s for the tile and 2,714 s for the top, most of
the top's in DRC. They judge the layouts only; the project's checks of this
release are those of run 20. The lines are in ``excerpts/21_release.txt``.

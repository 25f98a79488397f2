Release bars of release 1.2
===========================

``signoff run signoff/NAME.toml --release`` ran for the tile and for the
ECO's top, one after the other, on the build of run 23 (the clean clone of
``f876aa6``), each writing to a folder of its own so that run 23's reports
stayed in place::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report records ``release: true`` and no check left unrun. The ECO's
frozen table (no release 1.1 cell moved or removed) and its goals passed
under the release bars too. The figures equal run 23's:

=================================  ================  ================
Figure                             abt_tile          abt_top_eco
=================================  ================  ================
Setup, func SS                     +28.3 ps          +28.3 ps
Hold, func FF                      +8.3 ps           +3.7 ps
Static IR, worst rail              0.15%             1.45%
Power at the workload              12.26 mW          252.17 mW
Placed cells                       16,590            20,924 own
=================================  ================  ================

The release runs took 664 s for the tile and 3,037 s for the top, most of
the top's in DRC. They judge the layouts only; the project's checks of this
release are those of run 23. The lines are in ``excerpts/24_release.txt``.

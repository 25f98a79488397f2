Sign-off of record: both levels from a clean checkout
=====================================================

One ``make signoff THREADS=8`` in a fresh clone of commit ``0855932`` with an
empty ``build/`` rebuilt both levels from RTL to GDS, wrote the hand-off
views, signed off each level and ran every project check, in 66 minutes::

   SIGNOFF PASS abt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   sdc views: PASS
   checks: 5 checks and 6 self-tests passed
   make signoff: both levels and the project's checks passed

It differs from run 12 only in the recovery's setup margin at the top, 20 ps
instead of 10, and in the record figures renewed from run 12. The lock
check is not applicable in a clone outside the project's own workspace; it
passed at both levels in the working checkout. The lines are in
``excerpts/13_make_signoff.txt`` and the worst paths in
``excerpts/13_worst_paths.txt``.

=================================  ================  ================
Figure                             Run 12            Run 13
=================================  ================  ================
abt_top sign-off                   FAIL (record)     PASS, 29 checks
Top setup, func SS (sign-off)      +5.9 ps           +21.2 ps
Top hold, func FF (sign-off)       +10.5 ps          +10.5 ps
Tile setup / hold (sign-off)       +28.2 / +13.7     +28.2 / +13.7
Flat timing, setup SS / hold FF    -3.7 / +11.2 ps   +4.4 / +11.2 ps
Top's own leakage at SS            52.7 uW           53.2 uW
Top RVT share, without taps        97.4%             97.2%
Static IR, VDD / VSS               1.74% / 1.95%     1.74% / 1.95%
Hold buffers at the top            5,130             5,130
=================================  ================  ================

The constraint views read back within 1.1 ps of sign-off on functional
setup and within 0.8 ps on hold at both levels; the top's shift-mode setup
reads 71.7 ps apart on a port-to-port path (``rst_n`` to ``score_ready``),
inside that mode's 100 ps tolerance. The top's worst setup path at sign-off
is now the broadcast of the row statistics to tile 1 (+21.2 ps); the flat
timing's worst is still the reset synchronizer's path to ``stat_wr_ready``
(+4.4 ps). Hold buffers, clock trees and the rest of run 12's record hold
for this layout, whose placement and routing are run 12's; only the Vt of
recovered cells differs.

Not run: ``signoff run --release``. Open items are listed in the README.

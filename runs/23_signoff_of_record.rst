Sign-off of record of release 1.2
=================================

``make signoff THREADS=8`` ran in a fresh clone of ``f876aa6`` beside the
lock, with ``build/`` an empty folder, and took 4,725 s. It rebuilt the
tile and release 1.1's top from RTL to GDS with the frozen scripts, made
the keep_all ECO on that top, signed off the tile and the ECO's top, and
ran the project's checks::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS abt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   checks: 9 checks and 7 self-tests passed
   make signoff: both levels and the project's checks passed

It exited 0. Both levels are signed off, with the record check passing
against ``runs/signoff.csv`` as run 22 renewed it for the ECO's top.

The layouts are byte-identical to those of the working checkout (run 22)
and, for the tile and release 1.1's top, to release 1.1's (run 20):

=================================  ====================
File                               sha256, first 16
=================================  ====================
``abt_tile/finish.def``            ``55ff62e316fb9549``
``abt_tile/abt_tile.gds``          ``d5ac3834062b9b4d``
``abt_top/top_finish.def``         ``dad93070b9fa656a``
``abt_top/top_final.gds``          ``368368b445bb48f3``
``abt_top_eco/top_finish.def``     ``12f80800287b951a``
``abt_top_eco/top_final.gds``      ``24d1a4e48c960dcd``
=================================  ====================

The project's checks were scan shift (4 of 4 tile chains, 69 of 69 top
chains, with chains 67 and 68 at 751 and 157 flops), the four-state reset
check at RTL and on both netlists, the flat timing, the Vt shares, the
constraint read-back on the sign-off's own extraction, both ECO proofs,
the ECO comparison and the tile's hand-off sums against release 1.1's, and
the seven self-tests, among them the proofs' self-test, which proved both
differences. The constraint read-back, which failed in release 1.1's run
20, passed: hold reads back 0.98 ps under sign-off at the top and 0.15 ps
at the tile, against 3 ps allowed.

Figures: setup at SS +28.3 ps at the tile and at the top, hold at FF
+8.3 ps and +3.7 ps, power at the workload 252.17 mW, IR at the top
1.41% and 1.45%. The worst paths of each level and mode are in
``excerpts/23_worst_paths.txt``, and the lines of the run in
``excerpts/23_make_signoff.txt``. The top's worst setup path is still the
statistics broadcast into ``u_tile_15`` (+28.3 ps), and in shift mode the
port-to-port path from ``rst_n`` to ``mask_wr_ready`` (+3,565.4 ps, now
printed in ps).

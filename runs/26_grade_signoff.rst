Speed grade at 833 ps: sign-off in the working checkout
=======================================================

The grade's layouts were built with ``make GRADE=1200`` from the scripts of
``bd828c8`` (the later commits up to ``763b84d`` change only reports,
documents and records) and signed off whole, each level with
``signoff run signoff/abt_*_1200.toml -j 8 --record``. Both passed:

========================  ============================  ============================
Figure                    abt_tile_1200                 abt_top_1200
========================  ============================  ============================
Verdict                   SIGNOFF PASS, 27 checks       SIGNOFF PASS, 29 checks
Setup at SS               +29.0 ps (+28.3)              +25.9 ps (+28.3)
Hold at FF                +7.8 ps (+8.3)                +4.2 ps (+3.7)
Power at the workload     13.30 mW (12.26)              271.75 mW (252.18)
Static IR drop            0.16% VDD, 0.16% VSS (0.12%,  1.53% VDD, 1.57% VSS (1.41%,
                          0.15%)                        1.45%)
Die area                  4,169.8 um2                   155,913 um2
Synthesized cells         14,956 (15,052)               7,589 (7,589)
Run time                  651 s                         2,841 s
========================  ============================  ============================

Release 1.2's figures (run 23) are in brackets. The run's lines are in
``excerpts/26_signoff.txt`` and the worst paths of each level and mode in
``excerpts/26_worst_paths.txt``. The top's worst setup path is still the
statistics broadcast into ``u_tile_15`` (``stat_d[30]``, +25.9 ps), then
``grad_credit`` into the score port's credit counter (+29.1 ps) and the
mask store's ``buffer_data`` to ``keep`` (+31.4 ps), the same three as in
release 1.2. The tile's worst are the exp2 interpolation and the product's
rounding, +29.0 to +29.5 ps. The top's worst hold is a scan hop between two
score port registers, +4.2 ps, as in release 1.2.

The project's checks on these layouts, ``make GRADE=1200`` with each:

* ``flat-timing``: passed. Setup at SS +12.1 ps, at the pick and over
  every pick, on a path inside ``u_tile_14`` from a subtraction to the
  exp2. Hold at FF +6.7 ps at the pick and +3.6 ps over the picks, on a
  score input.
* ``vt-shares``: passed. SLVT 5.0% in the tile, 1.5% in the top's own
  cells, 4.7% in the block, and RVT 72.1%, 96.5% and 73.8%.
* ``scan-shift``: passed, 69 of 69 top chains. ``reset-x``: passed at RTL
  and on both netlists.
* ``top-hold-report``: 2,493 hold buffers at the top (2,219 in release
  1.2), 2,079 of them on chains from an input port to a register.
* ``sdc-views``: passed. The standalone constraints read back within
  1.6 ps of the sign-off on function-mode setup and hold at both levels,
  and 50.1 ps under it on the top's shift-mode port-to-port path, against
  the 100 ps allowed.
* ``footprint``: passed at both levels against release 1.2's digest. The
  only difference is the SLVT implant layers among the blockages.
* ``clock-report``: the top's registers wait 320.0 ps at SS, with 30.4 ps
  of skew, the tile's 121.2 ps, the SRAMs 3.0 ps apart and 2.2 ps after the
  registers. The worst clock-pin slew is 34.3 ps, against our 60 ps limit,
  at every corner in both modes.

A clone of ``bd828c8`` rebuilt releases 1.1 and 1.2 from an empty build
folder while these ran. The tile's and both tops' DEF and GDS have the sums
of run 23 (``55ff62e3``, ``d5ac3834``, ``dad93070``, ``368368b4``,
``12f80800`` and ``24d1a4e4``, first 8 digits), so the parameter in the
constraints and the grade's changes to the scripts left the releases
exactly as they were. The same clone built the grade's layouts byte-identical
to the working checkout's and made the hand-off of both grades (38 files).

What was not run here: ``make checks GRADE=1200`` as one command, which
the sign-off of record runs (run 27).

.. image:: abt_top_1200_routed.png
   :width: 640
   :alt: The routed abt_top of the 1.2 GHz grade, the sixteen tiles, the SRAM hub and the empty notch

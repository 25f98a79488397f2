Release 1.5: sign-off of the three new levels in the working checkout
=====================================================================

The layouts of runs 34 and 35 (scripts of ``c46712f``; the tie nets named
apart from their cells, and the fix on the released base) were signed off
whole with ``signoff run ... -j 4 --record``, all three at once beside
other work, into ``build/signoff_dev/``.

First tries
-----------

- Every spare tie cell and its net had the same name (``spare_beat0_high``),
  which the sign-off's netlist reader refused at the IR drop check and at
  the fix's frozen check. The nets are now ``spare_*_one`` and
  ``spare_*_zero``; the layouts came out with the same figures.
- Without ``--record`` every level failed the record check, as a new level
  must, and the runs were made again with it.
- The tops, signed off in a folder of their own, failed the levels check,
  which finds the tile's run in ``build/signoff/``, and so also took no
  tile power into the block's. With the tile's run in place, ``--only
  levels,power,goals --record`` gave the power of record.

Results
-------

=====================================  ==================  ==================  ==================  ======================
Figure                                 abt_tile_spares     abt_top_spares      abt_top_metal_eco   Release 1.2 (run 23)
=====================================  ==================  ==================  ==================  ======================
Verdict                                SIGNOFF PASS (27)   all but levels      all but levels      PASS
                                                           passed (28)         passed (29)
Setup at SS, func                      +29.0 ps            +19.8 ps            +19.8 ps            tile +28.3, top +28.3
Hold at FF                             +7.5 ps             +2.8 ps             +2.8 ps             tile +8.3, top +3.7
Power at the workload                  12.22 mW            252.92 mW           252.92 mW           12.26, 252.18 mW
Clock-pin slew, worst                  29.6 ps             25.9 ps             25.9 ps             43.4 ps
Frozen (base layers, ports, pins,      n/a                 n/a                 9 of 9 items
pin order, outline; V7 to M9)
Cells added, removed, moved, resized   n/a                 n/a                 0, 0, 0, 0
Mutants caught, control                96.7%, 100%         96.7%, 100%         96.7%, 100%         29 of 30, 100%
=====================================  ==================  ==================  ==================  ======================

The block's power misses release 1.2's 252.9 mW by 0.02 mW at both tops
(specification, section Spare cells and metal-only fix, Measured), and the
goal is pending for both (``signoff/pending``). Hold at FF is +2.8 ps, of
which the flat timing over the reference picks leaves +2.6 ps (``make
GRADE=spares flat-timing``: setup +21.2 ps at the pick and +20.0 over the
picks at SS).

The project's checks at both new levels (``make GRADE=spares checks``,
``make status-checks``) passed but for ``sdc-views``, which reads the
sign-off's parasitics from ``build/signoff/NAME/`` and so needs the runs
of ``make signoff``:

- spare report: 4 islands at the tile, 38 at the top, the farthest logic
  cell 48.7 µm from its island; 24 spares taken by the fix, 508 left;
- scan shift through 4 and 69 chains, 8 and 76 spare flops off the chains;
- the routed netlists of ``abt_tile_spares`` and ``abt_top_spares``
  equivalent to release 1.2's RTL (15 s and 4 s), the fix's to its patched
  RTL (5 s), and the fix's proof against release 1.2's RTL failing as it
  must;
- the fix's nine tile files equal to ``abt_tile_spares``' by sum;
- the clock reports of both tops at SS, TT and FF in both modes: worst
  clock-pin slew 36.9 ps, SRAM skew 3.8 ps at SS.

Leakage recovery at both levels
===============================

The tile now runs the same recovery stage as the top, so both levels swap
LVT cells for their RVT twins on the routed wires wherever 20 ps of setup
slack at SS remains. Run 14 is the whole sign-off of both levels with
``--record`` in the working checkout, on layouts made from the flow of
commit ``96cc000``, followed by ``make checks``::

   SIGNOFF PASS abt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS abt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record item is not applicable because the run wrote the new figures to
``runs/signoff.csv``. The lines are in ``excerpts/14_signoff.txt`` and the
worst paths in ``excerpts/14_worst_paths.txt``.

The reset path
--------------

Run 12 had tried the tile's recovery once. With the recovered tile's views
the top's global-route repair left the path from the core reset
synchronizer to ``stat_wr_ready`` 44 ps short at SS. The path starts at the
synchronizer's second flop, which sat with the beat control registers in
the south strip at (265, 1) µm. The bypass mux at the root of the reset
tree sat at (259, 114) µm, where the placer had pulled it to the middle of
its fanout, so the path went 113 µm north before it turned west for
260 µm to the port. The same tree feeds every tile's ``rst_n``, the SRAM
enables and the other ready ports, and a timing session on run 13's final
database put 17 of its ends within 60 ps of failing.

The synchronizer is now anchored on its own at the crossing of the
channels between tile columns 4 and 5, beside the bypass mux
(``flow/top_place.tcl``). On the recovered tile's views the top then read:

=================================  ================  ================
Stage, worst setup at SS           Run 13            Run 14
=================================  ================  ================
Placement (estimate)               -140.4 ps         -38.7 ps
After the tree                     -197.2 ps         -91.9 ps
Global route, after repair         +10.2 ps          +38.9 ps
Final, after recovery              +20.1 ps          +20.0 ps
=================================  ================  ================

Recovery
--------

At the tile the stage swapped 4,359 of 7,268 candidates and took 1,857
back. Leakage from ``make leakage`` (one session a corner, logic cells
only, SRAMs apart):

=============================  ==================  ==================  ==================
Cells                          SS, µW              TT, µW              FF, µW
=============================  ==================  ==================  ==================
Tile                           78.6 to 53.9        7.57 to 4.88        4.35 to 2.98
Top's own cells                86.0 to 53.1        7.55 to 4.17        4.20 to 2.45
Block, 16 tiles and the top    1,344 to 915        128.6 to 82.2       73.8 to 50.1
=============================  ==================  ==================  ==================

RVT went from 56.3% to 81.3% in the tile, from 85.2% to 97.1% in the top's
own cells and from 58.6% to 82.5% in the block; no cell is SLVT. The SRAMs
add 1.16 mW at every corner from their typical view.

Timing after recovery
---------------------

=================================  ================  ================
Figure                             Run 13            Run 14
=================================  ================  ================
Tile setup, func SS (sign-off)     +28.2 ps          +24.2 ps
Tile hold, func FF (sign-off)      +13.7 ps          +13.6 ps
Top setup, func SS (sign-off)      +21.2 ps          +7.9 ps
Top hold, func FF (sign-off)       +10.5 ps          +8.8 ps
Flat timing, setup SS / hold FF    +4.4 / +11.2 ps   +3.9 / +9.0 ps
Static IR, VDD / VSS               1.74% / 1.95%     1.73% / 1.94%
Power at the workload (top)        254.6 mW          252.9 mW
Top placed cells, hold buffers     23,517 / 5,130    23,661 / 5,132
=================================  ================  ================

The top's worst setup at sign-off is the row statistics broadcast from
``u_stat_store.stat_l[27]`` to ``u_tile_15``, the placement farthest beyond
the notch corner (+7.9 ps, with the tiles as timing models). Recovery did
not take this margin: inside the tile, the paths from the ``stat_l`` pins
to their registers keep 75 to 87 ps against the input budget of 578 ps,
as before recovery (a timing session of each tile layout on its written
constraints). The top's own path to that placement is longer than in run
13, whose worst was the same broadcast to ``u_tile_1`` (+21.2 ps). Timed
flat, the same bus reads +21.5 ps at ``u_tile_15``. The flat timing's worst
setup is still the reset synchronizer's path to ``stat_wr_ready``
(+3.9 ps), and inside the tiles beyond the notch the worst is +8.0 ps, on
the path from a tile's last scan flop to its ``scan_out`` pin in function
mode.

Constraint views
----------------

``make sdc-views`` failed on this layout as the views were then written:
the top's function view read hold 5.81 ps at FF against sign-off's
8.84 ps, 3.03 ps apart where the test allows 3 ps. The view had been
written with the slow corner alone, and its budget reference was a
register 5 ps off the fast corner's mean arrival, while sign-off picks
one register a corner. The views are now written with both corners
loaded, so the reference is the register nearest the mean at both
(``698aeb3``), and the test passes with a hold gap of +0.32 ps and a setup
gap of -4.28 ps.

Not run here: ``make signoff`` from a clean checkout and
``signoff run --release``.

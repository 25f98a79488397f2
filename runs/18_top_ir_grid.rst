Top IR drop with M6 at half pitch over the tiles
================================================

Release 1.0 read 1.73% on VDD and 1.94% on VSS at the top, within the top's
2% share but above the 1.8% that leaves a tenth of it in hand. The worst
points were all in the north row of tiles (``u_tile_1`` to ``u_tile_9``,
11.8 to 12.1 mV on VDD and 13.0 to 13.6 mV on VSS), while the south row read
9.7 to 10.3 mV and 8.4 to 9.5 mV.

Cause
-----

The sign-off's analysis takes each tile's current in at the middle of every
M5 pin strap. We traced the worst pin point of each rail up through the
solver's segment currents (``flow/ir_map.py``, lines in
``excerpts/18_ir_map.txt``). Wire drops are the current times the kit's
sheet resistance over the strap width. Via drops are estimates, taken from the
current over the cut count.

=====  ==========================  ==========================
Step   VDD, ``u_tile_1``           VSS, ``u_tile_7``
=====  ==========================  ==========================
M5     1.65 um, 0.63 mA, 3.98 mV   2.02 um, 0.69 mA, 5.38 mV
V5     0.41 mA, 2.43 mV            0.47 mA, 2.76 mV
M6     2.82 um, 0.51 mA, 1.90 mV   2.40 um, 0.65 mA, 2.07 mV
V6     1.73 mA, 0.51 mV            1.74 mA, 0.51 mV
Above  3.3 mV (M7 to the bumps)    2.8 mV (M7 to the bumps)
Total  12.10 mV                    13.55 mV
=====  ==========================  ==========================

The largest single step is the 0.12 um M5 pin strap (3.9 ohm/um) between the
pin point and the nearest M6 crossing. In the north row that point lay 1.65
to 2.02 um from a crossing, and in the south row 0.14 to 0.51 um, because the
rows stand 114.48 um apart, 26.5 core M6 pitches. Everything from M7 up to
the bumps carries about a quarter of the drop.

Fix
---

The tile grid in ``flow/top_pdn.tcl`` now lays its own M6 over each tile,
0.288 um wide at 2.16 um from the tile's origin, and ties it to M7
(commit ``68b2d44``). pdngen then leaves the core's M6 out over the tiles.
No point of a pin strap lies more than 1.08 um from a crossing, each strap
has twice the V5 cuts (24,570 V5 arrays instead of 14,729), and both rows
see the same crossings. The offset keeps the core's strap positions of the
south row. The bumps, M7, M8 and M9 are unchanged, and so is the bump plan.

Results
-------

The top was rebuilt from the floorplan to GDS with the tile of release 1.0,
and ``signoff run signoff/abt_top.toml --only power,ir,slack,routing,grid,macros``
passed all six checks (``excerpts/18_signoff.txt``)::

   ir     drop/VDD           pass  1.4164 % (at most 2), 9.92 mV at u_tile_8 (254.772, 60.892)
   ir     drop/VSS           pass  1.4526 % (at most 2), 10.2 mV at u_tile_9 (254.58, 175.358)

===========================  ====================  ====================
Figure                       Release 1.0 (run 16)  Run 18
===========================  ====================  ====================
Static IR, VDD               1.73%, ``u_tile_1``   1.42%, ``u_tile_8``
Static IR, VSS               1.94%, ``u_tile_7``   1.45%, ``u_tile_9``
VDD at tile pins, north row  11.8 to 12.1 mV       8.1 to 9.1 mV
VDD at tile pins, south row  9.7 to 10.3 mV        8.7 to 9.9 mV
VSS at tile pins, north row  13.0 to 13.6 mV       8.8 to 10.2 mV
VSS at tile pins, south row  8.4 to 9.5 mV         7.9 to 9.3 mV
Setup, func SS               +7.9 ps               +8.4 ps
Hold, func FF                +8.8 ps               +11.2 ps
Power at the workload        252.9 mW              253.1 mW
Signal wire, M6              90,569 um             90,815 um
M6 routing resource          1,879,852             1,699,290
Global route overflow        0                     1 track, one M2 edge
Router violations            0                     0
===========================  ====================  ====================

The north row dropped by 3.0 mV on VDD and 3.4 mV on VSS, and the south
row by 0.1 to 0.4 mV. The worst points now lie in both rows. For a pin point
that the solver joins straight to an M6 strap, the cut estimate overstates
the via (12.0 mV against 10.2 mV in all on VSS), so the via figures after the
change are not used. The pictures show both rails before and after, with
the tiles, the SRAMs and each rail's bumps (black) over the
other rail's (grey): ``18_abt_top_ir_before.png`` and
``18_abt_top_ir_after.png``, made with::

   python3 flow/ir_map.py --ir IR_FOLDER --def build/abt_top/top_finish.def \
     --lef build/abt_tile/views/abt_tile.lef $PLATFORM_DIR/lef/fakeram_256x64.lef \
     $PLATFORM_DIR/lef/fakeram7_128x64.lef --out runs/18_abt_top_ir_after.png

The flow's own estimate in ``top_final_ir.txt`` sets each tile's power on
the instance, with the LEF's resistances and whole 16 um bumps, and does not
take the current in at the middle of each pin strap. It was 0.49% and 0.58%
and is now 0.50% and 0.59%, so the gain lies in the concentrated pin point
that sign-off assumes. A tile's real current enters along its straps through
its own grid, where the old crossings were already close.

The tile was not rebuilt, so its own 0.15% stands. Not run on this layout:
the whole sign-off (DRC, LVS, antenna and the record check among its items),
``make checks`` and ``make signoff`` from a clean checkout. The power and
wire length moved by less than 0.3%, well inside the record's 2%.

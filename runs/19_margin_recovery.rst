Margin recovery at the top: clock trees, hold, extraction and grid
==================================================================

Run 19 is the working checkout's sign-off of the release 1.1 layouts, both
levels rebuilt from RTL with the flow of commit ``45947d8`` (the record
figures were then renewed in ``227733d``). The tile passed a whole sign-off,
and the top the twelve checks that its figures come from::

   SIGNOFF PASS abt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL abt_top (not signed off): 12 passed; not applicable: record; not run: lock, design, ...

The lines are in ``excerpts/19_signoff.txt``. The whole sign-off of the
top is that of run 20. The project's checks ran on the same layouts:
``make flat-timing`` and ``make vt-shares`` passed (``excerpts/19_flat_timing.txt``
and ``excerpts/19_vt_leakage.txt``), and the clock and hold reports are in
``excerpts/19_clocks_hold.txt``.

Where the power goes
--------------------

``flow/power_breakdown.py`` splits the sign-off's power at the workload
(TT, the full-rate pass over one score tile) by the instances of its power
run. The top's partitions count with each tile's own run, and the SRAMs
with their Liberty power plus the 2.0 and 1.0 mW that the limits state
(``excerpts/19_power_before.txt`` and ``19_power_after.txt``).

=========================  ==================  ==================
Group, mW                  Release 1.0 (15)    Release 1.1 (19)
=========================  ==================  ==================
Tile, clock network        1.599               1.633
Tile, registers            5.277               5.275
Tile, hold buffers         0.278 (806)         0.194 (471)
Tile, repeaters            0.514               0.505
Tile, other logic          4.632               4.656
Tile, total                12.300              12.262
Top, clock network         1.958 (306)         2.514 (283)
Top, registers             3.308               3.314
Top, hold buffers          0.958 (5,132)       0.448 (2,219)
Top, port buffers          0.872               0.611
Top, repeaters             3.149 (8,305)       3.233 (8,430)
Top, other logic           0.418               0.417
Top, 16 tiles              196.8               196.2
Top, SRAMs                 45.4                45.4
Block                      252.9               252.2
=========================  ==================  ==================

The sixteen tiles draw 78% of the block and the SRAMs 18%, so margin work
at the top moves the block's power little. Of the top's own 10.7 mW, the
repeaters and hold buffers drew 4.1 mW in release 1.0 and 3.7 mW now. The
hold buffers took 0.5 mW back and the port buffers 0.26 mW. In the tile the
hold buffers took 0.08 mW back and the clock network cost 0.03 mW more. The fast clock buffers of the top
cost 0.56 mW. In the tile they cost 0.33 mW a tile for 11 ps of latency and
were dropped.

Clock trees
-----------

The builder's tree of release 1.0 already balanced the tile pins against
the tile's insertion delay. What set its latency is the tree to the
farthest tile pin, five levels of 35 to 50 ps at SS over about 400 µm from
the port at the notch corner, and the tile's own four levels of 30 to 37 ps
(root, a trunk buffer or a gate, a gate or a branch buffer, a leaf). A
spine of long wires from the port to each tile column reached the pins no
faster (215 ps) and was dropped in review (design review C1 and C2). The
fast buffers at the top and the SRAMs off the shared tree give:

==============================  ===========================  ===========================
SS, mean / skew / OCV (ps)      Release 1.0 (run 14)         Release 1.1 (run 19)
==============================  ===========================  ===========================
Top registers on ``clk``        381.0 / 27.9 / 51.9          351.8 / 24.5 / 54.3
Tile pins                       229.9 / 17.5 / 28.2          207.8 / 20.1 / 29.1
SRAM pins                       421.0 / 90.2 / 55.7          353.8 / 3.4 / 49.2
Tile registers from ``clk``     146.0 / 12.4 / 27.5          147.0 / 12.1 / 27.5
==============================  ===========================  ===========================

The 300 ps asked for the top's registers is missed. The SRAMs stand 2.0 ps
after the registers' mean at SS and 1.0 ps after it at FF. The paths that
justify that offset, on the flow's extraction of the final top:

==================================  =========  ======================================================
SRAM paths                          Slack      Path
==================================  =========  ======================================================
Into an SRAM, setup at SS           +25.6 ps   ``u_score_in.beat_col[2]`` to the statistics macro's ``addr_in[0]``
Out of an SRAM, setup at SS         +52.5 ps   bank 5 ``rd_out[19]`` to ``u_mask_store.keep[19]``
Into an SRAM, hold at FF            +10.5 ps   ``u_mask_store.buffer_data[61]`` to bank 7 ``wd_in[61]``
Out of an SRAM, hold at FF          +186.8 ps  the statistics macro's ``rd_out[63]`` to ``stat_d[31]``
==================================  =========  ======================================================

Hold at the top
---------------

Asked for a margin, the router's hold repair padded every end under an
allowance of its own: in one pass of the shift-mode ECO it added 2,293
buffers for 17 failing ends. The repairs now add their margin to the hold
uncertainty and mend only the ends that miss, the repair after the clock
tree leaves to the global routes all that the estimates do not clearly
fail, a second setup pass there takes back what the hold cells cost, and
the clocked inputs' port buffers are HB4xp67 delay cells. A port register's
hold check still asks for about 47 ps at FF from the reference register's
early arrival, which no single cell gives, so most inputs carry one hold
buffer.

=========================================  ==============  ==============
Hold buffers at the top                    Release 1.0     Release 1.1
=========================================  ==============  ==============
Input port to register D                   3,904           1,926
Logic to logic                             683             26
Register to register scan input            209             81
Tile to register D                         167             37
Input port to logic                        65              134
Other                                      104             15
All                                        5,132           2,219
=========================================  ==============  ==============

=====================  ===========  ===========
Input ports by hold    Release 1.0  Release 1.1
slack at FF, ps
=====================  ===========  ===========
10 to 20               396          1,194
20 to 30               1,306        859
30 to 40               499          95
40 and more            about 100    none
=====================  ===========  ===========

Setup margin
------------

The flow's extraction left out the via resistance that the sign-off's
counts, so the recovery stage, keeping 20 ps on the flow's timing, left
+7.9 ps at the top's sign-off (run 17). The flow now sets the kit's via
resistances, every stage that reads an extraction reads the constraints
again after it, and recovery keeps 25 ps. The tile's repairs take 30 and
25 ps of setup margin and mend only the hold ends that miss.

============================  =============  =============
Setup at SS, func             Release 1.0    Release 1.1
============================  =============  =============
Tile sign-off                 +24.2 ps       +28.3 ps
Top sign-off                  +7.9 ps        +27.9 ps
Flat, at the pick             +3.9 ps        +25.0 ps
Flat, over the picks          -2.1 ps        +19.2 ps
============================  =============  =============

The top's worst path is the statistics broadcast, ``stat_d[4]`` into
``u_tile_15``, beyond the notch corner. On it the models read 27.9 ps and
the flat timing 34.9 ps; the 7.0 ps between them is the sign-off's own
extraction of the top against the flow's. What we would try next on it is
a second copy of the statistics registers at the notch corner for the four
tiles beyond it. The flat timing's worst over the picks is ``scan_out[56]``
from ``u_tile_14`` under its nominal 100 ps in function mode, which binds
nothing there. Hold at FF is thinner than in release 1.0: +3.7 ps at the
top's sign-off and +4.2 ps flat over the picks.

IR and leakage
--------------

The top reads 1.42% on VDD and 1.45% on VSS with M6 at half pitch over
the tiles (run 18's grid on these layouts: 1.45% in the sign-off's figure).
Leakage of the logic at SS after recovery is 55.6 µW a tile and 946 µW for
the block (915 µW in release 1.0, with its 20 ps bar), RVT 78.9% in the
tile and 80.2% in the block, SLVT 0%.

Not run here
------------

The top's whole sign-off (DRC, LVS, antenna, the benches and the record
check among others), ``make sdc-views``, the scan and reset checks and the
hand-off: these run in run 20.

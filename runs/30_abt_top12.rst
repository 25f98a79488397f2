12-tile derivative: floorplan, layout and sign-off in the working checkout
==========================================================================

``abt_top12`` was built with ``make LEVEL=abt_top12`` (``make top12-gds
top12-views``) from the scripts of ``034e27a``, around release 1.2's tile
(``build/abt_tile``, unchanged), and signed off whole with
``signoff run signoff/abt_top12.toml -j 6 --record`` on the bench of
``adc1675``. The later commits up to the record's change only the
derivative's abstract (the notch cut out of its obstructions, ``5a78ee0``),
reports, checks and documents.

Trial placement
---------------

The floorplan stage derived the plan's outline from the netlist: 12 tiles
in 9 columns, 3 of them north, a hub of four SRAM columns two high, a die of
570.240 x 237.600 µm (135,489 µm² against the goal of 136,000), 11.934 µm
channels, a 9.990 µm spine and 5.670 µm of it east of the notch corner
(``reports/top_floorplan.txt``). Before routing we read the placement's
worst paths by class, the congestion estimate and the picture:

=====================  ==============================  =========================  ==============================
Class (setup at SS)    abt_top12, placement            abt_top12, trial repair    release 1.1's top, placement
=====================  ==============================  =========================  ==============================
lanes to tiles         +114.2                          +97.7                      +69.5
broadcast to tiles     -110.0 (keep_all, u_tile_11)    +108.4                     +66.0
reset to tiles         +32.5                           +122.8                     +91.1
input ports            -6.1 (stat_wr_valid)            +73.5                      -19.3
output ports           +14.9 (stat_wr_ready)           +59.7                      -27.4
worst                  -110.0                          +59.7                      -27.4
=====================  ==============================  =========================  ==============================

The one deep miss was the keep_all synchronizer's output, which the
placer left at the west end, into ``u_tile_11`` at the far east end, a
wire of some 450 µm with no repeater yet; the trial repair buffered it to
+108 ps, so no floorplan change was called for. The placement's routing
estimate used 4.0% of the tracks with no overflow, and the picture showed
the tiles, the hub and the notch where the specification puts them, with
the top's cells in the strip, the channels and the hub's logic channels.

Clock tree: one failure and its fix
-----------------------------------

The first clock tree stage stopped on its own check: the SRAMs arrived
244.7 to 259.8 ps at FF against the registers' 231.2 ps. The stage moves the
SRAM tree's root up the register tree to an early enough net and puts the
root beside that net's driver; in this hub, that driver stood far from the
SRAMs, and the root's new wire made them late again. The stage now moves
the root up one net at a time while the SRAMs still arrive late
(``034e27a``): two more steps, then two pads, left them at 221.3 to
236.4 ps against 231.3 ps. The 16-tile tops never enter that loop, and
their clock tree databases came out unchanged.

Sign-off
--------

``SIGNOFF PASS abt_top12`` — the figures below are from this run's report;
release 1.2's (``abt_top_eco``, run 23) in the last column.

=========================================  ==============================  =================================
Figure                                     abt_top12                       Release 1.2's top (runs 19, 23)
=========================================  ==============================  =================================
Verdict                                    SIGNOFF PASS, 29 checks         SIGNOFF PASS, 31 checks
Setup at SS (sign-off; flow)               +33.4 ps; +25.0 ps              +28.3 ps; +24.9 ps
Hold at FF                                 +6.8 ps                         +3.7 ps
Power at the workload                      201.24 mW (budget about 203)    252.18 mW
Static IR drop, VDD and VSS                1.59% and 1.51% (2% share)      1.41% and 1.45%
Bounding box                               135,490 um2 (goal 136,000)      155,913 um2
Channels between tiles                     11.934 um                       11.934 um
Throughput, latency                        5,504 cycles, 16 cycles         4,096 cycles, 16 cycles
Lines and branches covered                 100% and 100%                   100% and 100%
Mutants caught, all and control            30 of 30, 20 of 20              29 of 30, 20 of 20
Top registers' clock latency at SS         343.7 ps, skew 23.5 ps          351.8 ps, skew 24.5 ps
Tile clock pins at SS                      190.9 ps, skew 15.8 ps          207.8 ps, skew 20.1 ps
SRAM clock pins at SS                      331.8 ps, skew 26.4 ps          353.8 ps, skew 3.4 ps
Worst clock-pin slew, every corner         41.0 ps (SS, both modes)        43.4 ps
Top hold buffers                           2,042                           2,219
Top's own cells, synthesized               6,239                           7,614
Top's own cells placed, no fill or taps    16,821                          20,924
Vt of the top's own cells                  RVT 97.0%, LVT 3.0%, SLVT 0%    RVT 97.3%, LVT 2.7%, SLVT 0%
=========================================  ==============================  =================================

The layout's cells by class (``reports/top_final_cells.txt``):

=============  ==========  ================
Class          abt_top12   Release 1.2's top
=============  ==========  ================
logic          3,657       4,366
flops          2,507       3,155
clock gates    38          46
clock buffers  214         235
port buffers   2,119       2,843
hold buffers   2,042       2,219
repeaters      6,244       8,060
taps           7,763       9,444
fill           180,268     187,748
blocks         21          25
=============  ==========  ================

The setup figure is the sign-off's over both modes and every corner; the
flow's own extraction read +25.0 ps after leakage recovery, which keeps
25 ps. The worst setup path at sign-off is the statistics broadcast into
the far tile, ``stat_d[16]`` into ``u_tile_11`` (+33.4 ps), then the mask
store's ``buffer_data`` to ``keep`` (+34.0 ps), as in release 1.2 with
``u_tile_15``. The worst hold path at FF is the score input ``score_s[324]``
(+6.8 ps), where release 1.2's was a scan hop between two score port
registers (+3.7 ps) (``excerpts/30_worst_paths.txt``). The SRAMs arrive 11.9 ps before the registers at SS and
stand 26.4 ps apart, inside the 30 ps asked; the hub's four columns spread
them further than release 1.2's three (3.4 ps). The registers' latency,
343.7 ps, still misses the 300 ps asked, for release 1.2's reason, and
joins ``signoff/pending``. IR: the VDD rail reads worse than VSS here,
against the review's expectation (D7) of a weaker VSS under the south row;
both are under the 2% share.

Broadcast east of the notch corner
----------------------------------

The broadcast into the tiles of columns 5 to 8 was the plan's concern
(review D3). ``make top12-broadcast-report`` gives the worst setup slack at
SS into each tile's ``stat_l``, ``stat_d`` and ``keep`` pins on the final
layout:

==========  ==========  ===========  =================================
Tile        Column      Slack (ps)   From
==========  ==========  ===========  =================================
u_tile_8    5           +196.7       keep_all synchronizer
u_tile_9    6           +99.9        keep_all synchronizer
u_tile_10   7           +76.8        ``stat_l[10]``
u_tile_11   8           +26.2        ``stat_d[6]``
u_tile_1    0 (north)   +38.1        ``stat_d[10]``
==========  ==========  ===========  =================================

The router did not take the route that the plan drew. Of the wire of the
252 nets into those four tiles' broadcast pins, 9.3 mm runs in the
5.67 µm strip between the south row and the notch (2.8 mm on M2, 3.4 mm on
M4, 2.3 mm on M6) and only 0.7 mm over the south tiles (0.5 mm of it on
M6, 22 µm on M7). The strip's tracks held it with no detailed routing
violation, so we left the router's choice; the specification's plan of M6
and M7 over the tiles stays a fallback for a denser strip.

Flat timing and the tile's path
-------------------------------

``make top12-checks`` (flat timing with the twelve placements, run-29
rules): setup +17.5 ps at the pick and +5.6 ps over the picks at SS, on
the core reset synchronizer to ``stat_wr_ready``; hold +8.8 ps at the pick
and +5.0 ps over the picks at FF, on ``score_s[324]``. The tile's own paths
read alike in all twelve placements. ``make flat-gap`` on the derivative
(``excerpts/30_flat_gap.txt``) takes the tile's worst flat path,
``u_exp2.t_2[1]`` to ``linear_low_3[25]`` in ``u_tile_3``, and reads
+25.04 ps flat, the same with the router's defaults and with the check's
settings, +25.04 ps in the tile alone on the flow's extraction, +31.14 ps
alone on the sign-off's extraction and +31.25 ps in the tile's sign-off.
So at 889 ps the gap between the flat timing and the tile's sign-off is
the flow's extraction (6.1 ps), as in release 1.2 (run 29).

The flat setup at the pick on ``stat_wr_ready``, +17.5 ps, is 15.9 ps under
the sign-off's +33.4 ps on the same output. Both take the port budget from
the clock's mean arrival, but over different register sets and
extractions; it was not traced further.

16-tile releases
----------------

The scripts that now derive the outline, the anchors and the scan chain
numbers from the design, and the clock tree stage's new loop, rebuilt
every 16-tile level in this checkout with byte-identical DEF and GDS:
``abt_tile`` (``55ff62e3``, ``d5ac3834``), ``abt_top`` (``dad93070``,
``368368b4``), ``abt_top_eco`` (``12f80800``, ``24d1a4e4``),
``abt_tile_1200`` (``3cd0edfa``, ``becb225f``) and ``abt_top_1200``
(``0c9c5c38``, ``d960245e``), the sums of run 27.

Not checked
-----------

The SRAMs are the kit's placeholders with typical views, so paths, power
and IR through them are estimates. Scan is checked in shift only. The
derivative's abstract was not read by a chip flow.

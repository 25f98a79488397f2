=================
Integration notes
=================

The chip carries 32 kentledge-abt blocks, one per tensor cluster. Each block
sits in an L-shaped outline whose north-east notch holds the cluster's
dropout generator. Its score and gradient pins face the matmul engine on the
south edge, and its mask write pins face the dropout generator on the notch
edges, where ``clk`` and ``rst_n`` enter at the inner corner. Its statistics
port, ring port, slow clock, ring reset and test ports are on the west edge.
These notes list what the chip must provide and what it gets.
The ports themselves are in the interface description.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Clock
     - Function mode
     - Shift mode
     - Entry
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - The inner corner of the notch. The block builds its own tree from
       there.
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - The west edge, next to the ring node.

The two clocks are asynchronous to each other, and the block needs no phase
relation between them. Both must run whenever their reset is asserted,
because every register resets synchronously.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each may be
asserted and released at any time, alone or together, in any order. Each is
synchronized inside the block in its own domain. The chip must hold them low
for at least:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Must exceed four ``ring_clk`` cycles for the counter handshake
       between the domains.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Flushes the ring's reset synchronizer and resets the node.

The specification, section Resets, explains both figures. A core reset leaves
the ring running, and a ring reset leaves the core running. Note that a ring
reset clears the hold bit, so a stream held through the ring can start again
when the ring is reset. In scan test ``test_mode`` is 1 and each reset port
reaches its registers directly.

Credits and the receiver's reset
================================

The receiver of the gradient stream owns 32 slots. After a core reset the
block holds 32 credits and accepts beats only while one is free. The receiver
returns one ``grad_credit`` pulse (one ``clk`` cycle high) for each gradient
beat that it has consumed. To keep one beat a cycle it must raise
``grad_credit`` no later than 14 cycles after the cycle in which
``grad_valid`` showed the gradient, at a latency of 16, or 11 cycles if the
block closes with all three spare stages. The specification, section Flow control
and credits, derives these figures, and the block reports its latency in
``CONFIG[15:8]``.

The receiver's credit state must be reset by the same ``rst_n``. A core reset
refills the block's counter and drops the beats in flight, so a receiver that
kept its state would return credits that the block no longer owes. Those show
up as ``credit_overflow`` (``STATUS[0]``). A receiver that returns a credit
too many is found the same way. The block ignores ``grad_credit`` while it is
in reset.

Feeding the block
=================

Three rules of use follow from the design.

* Load the statistics of a row before its first beat. A load to the row in
  use only takes effect at that row's next row start.
* Start a new pass over a row at a column offset not above the last beat of
  the previous pass (column 0 always works). A pass that starts further right
  is not taken as a row start and keeps the old statistics.
* Write every mask word before it is read. The mask has no reset, and an
  unwritten word reads as undefined bits.

Register ring
=============

Each block holds one node of the chip's register ring, which passes flits of
48 bits from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later. The hop
field of a request counts the nodes still to pass, so 5 bits reach all 32
blocks of the chip.

The ring cannot stall. The ring master must keep at most one request
outstanding on the whole ring and send the next only after the response to
the previous one has arrived. Under this rule no flit is lost outside a ring
reset. A counter
read takes several ring cycles, and it waits while the block's core is in
reset. A master that gives up on a read must reset the ring before it sends
another request, which drops the read.

Scan
====

The block has 69 scan chains, each with its own ``scan_in`` and ``scan_out``
pin on the west edge. Shift runs at 10 ns on both clocks with ``scan_en``
high and ``test_mode`` high. No chain mixes the two clocks, and none holds
more than 2,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Chain index k
     - Chain
     - Flops
   * - 4t + j, for t = 0 to 15 and j = 0 to 3
     - Chain j of tile ``u_tile_t``
     - 599 or 600
   * - 64 to 67
     - Chains 0 to 3 of the top's ``clk`` domain
     - 749 each
   * - 68
     - The top's ``ring_clk`` chain (the ring node)
     - 156

So ``scan_in[3:0]`` feed ``u_tile_0``, ``scan_in[7:4]`` feed ``u_tile_1`` and
so on up to ``scan_in[63:60]`` for ``u_tile_15``. Each tile holds 2,397 scan
flops in its four chains. The tester keeps 30% of the shift period (3 ns)
outside on every scan port. The interface description, section Port timing,
gives the budgets of both modes.

Hand-off views
==============

``make handoff`` builds both levels and copies their views into
``build/handoff/``, one folder a level, with a ``SHA256SUMS`` file.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - View
     - Content
     - File
   * - GDS
     - ``abt_top`` with the sixteen tiles merged in, and ``abt_tile`` alone.
       The SRAMs are empty cells of the kit's abstract.
     - ``LEVEL.gds``
   * - LEF
     - Abstracts of both levels, with pins and blockages
     - ``LEVEL.lef``
   * - Liberty
     - Timing models of both levels at SS (0.63 V, 100 C), TT and FF
       (0.77 V, 0 C), each written in a session with that corner alone, from
       the constraints without their driving cells
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
   * - Netlist
     - Routed Verilog netlist with scan, without taps, fill and decaps
     - ``LEVEL.v``
   * - SPEF
     - Extracted parasitics of each level. The kit has one set of extraction
       rules, so one file serves every corner.
     - ``LEVEL.spef``
   * - SDC
     - Constraints of each level, the function and shift modes selected by
       ``SIGNOFF_MODE``
     - ``LEVEL.sdc``
   * - Vt report
     - Logic cells by threshold voltage, for the tile, the top's own cells
       and the block
     - ``vt_report.txt``

The kit's SRAMs have typical views only, so the timing of paths through them
in the Liberty views is an estimate. The top's timing models leave out
exceptions with ``-through`` or ``-to`` (the crossing bounds), so they may be
tighter than the block.

Supply
------

Each tile draws about 12.4 mW at the workload (18 mA at 0.7 V). The top's
grid ends in M9 straps of 2 µm on a 21.6 µm pitch, which are the block's
supply pins. The package is planned to land on them through 16 µm bumps, one
square array of 43.2 µm pitch for each rail, on every other strap of that
rail, with the two arrays staggered by half a pitch both ways. The top's
finish stage writes the plan, and the sign-off's static analysis is fed at
the points under each bump. It reads 1.74% on VDD and 1.95% on VSS at the
top, within the top's 2% share of the 3% budget, and 0.15% inside the tile
against its 1% share. It takes each tile's current in at the middle of its
M5 pin straps, so its worst points are at the tiles' mid-height. The chip's
bumps must be at least as dense as this plan.

Floorplan at the edges
======================

The outline is an L in a 2.4:1 bounding box of 611.712 x 254.880 µm. The
notch, 244.512 x 127.440 µm, takes the north-east corner from
(367.200, 127.440) µm. The specification, section Floorplan, derives these
sizes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Interface
     - Edge
   * - Scores and gradients
     - South edge, in the matmul engine's lane order (below).
   * - Stream control (``score_valid``, ``score_ready``, ``score_row``,
       ``score_col``, ``grad_valid``, ``grad_credit``)
     - South edge, under the channel between columns 4 and 5 (x 274.05 to
       285.98 µm).
   * - ``clk``, ``rst_n``
     - The notch's horizontal edge, within 2 µm east of its inner corner.
   * - Mask writes
     - Handshake and address on the notch's horizontal edge, from 2 µm to
       40 µm east of the inner corner. Data on the notch's vertical edge,
       beside the mask banks, from y 129.44 µm up.
   * - ``scan_en``, ``test_mode``, chains of the south-row tiles, chains 64
       to 67
     - West edge, beside the south row (y 8.64 to 113.13 µm).
   * - Register ring, ``ring_clk``, ``ring_rst_n``, chain 68, statistics
       loads, chains of the north-row tiles
     - West edge, beside the north row and the north trunk (y 123.12 µm
       up).
   * - Supplies
     - Block pins on M9.

The lanes run from west to east along the south edge, and the pins of each
lane (32 of S, 32 of dP and 16 of dS) stand under the column of the tile that
computes it. Tiles are numbered by column, the south tile of a column first,
and tile t computes lanes 2t and 2t+1.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Column
     - x of the tiles (µm)
     - Tiles (south, north)
     - Lanes
   * - 0
     - 26.784 to 66.690
     - ``u_tile_0``, ``u_tile_1``
     - 0 to 3
   * - 1
     - 78.624 to 118.530
     - ``u_tile_2``, ``u_tile_3``
     - 4 to 7
   * - 2
     - 130.464 to 170.370
     - ``u_tile_4``, ``u_tile_5``
     - 8 to 11
   * - 3
     - 182.304 to 222.210
     - ``u_tile_6``, ``u_tile_7``
     - 12 to 15
   * - 4
     - 234.144 to 274.050
     - ``u_tile_8``, ``u_tile_9``
     - 16 to 19
   * - 5
     - 285.984 to 325.890
     - ``u_tile_10``
     - 20, 21
   * - 6
     - 337.824 to 377.730
     - ``u_tile_11``
     - 22, 23
   * - 7
     - 389.664 to 429.570
     - ``u_tile_12``
     - 24, 25
   * - 8
     - 441.504 to 481.410
     - ``u_tile_13``
     - 26, 27
   * - 9
     - 493.344 to 533.250
     - ``u_tile_14``
     - 28, 29
   * - 10
     - 545.184 to 585.090
     - ``u_tile_15``
     - 30, 31

The notch belongs to the dropout generator. The block places and routes
nothing there, and the generator's mask write pins should meet the block's
on the notch edges. Inside its outline the block uses M1 to M7 for signals
and M8 and M9 for its power grid, so the chip has no free layer for signals
over it. The block's IR budget (3% per rail) counts from its supply pins, so
the chip's own drop up to those pins comes on top.

=================
Integration notes
=================

The chip carries 32 kentledge-abt blocks, one per tensor cluster. Each block
is one top level, ``abt_top``, around sixteen placements of one hardened
two-lane tile, ``abt_tile``. The top holds the port registers, the nine
SRAMs, the credit counter and one node of the register ring. The block takes one beat of 32 score
lanes a cycle from the matmul engine and returns 32 BF16 gradients 16 cycles
later. It closes at 889 ps (1.125 GHz) at the slow corner (SS,
0.63 V, 100 C), with the top at +28.3 ps setup and +3.7 ps hold (release
1.2, run 22) and the tile at +28.3 ps and +8.3 ps (run 19), both
leakage-recovered after routing. Timed flat, with the routed tile under
every placement, the block reads +24.9 ps setup at SS and +7.5 ps hold at
FF, and over every register that can serve as the reference of the port
budgets +19.2 ps and +4.2 ps (``make flat-timing`` on the layouts of run
22).

These notes give what the chip must provide and what it gets. The ports
and their cycle behaviour are in the interface description, and the
reasons behind each rule are in the specification.

Outline
=======

The outline is an L in a 2.4:1 bounding box of 611.712 x 254.880 µm
(155,913 µm²). The notch, 244.512 x 127.440 µm, takes the north-east corner
from (367.200, 127.440) µm and belongs to the cluster's dropout generator.
The block places and routes nothing there. These sizes were set at the
first placement (run 02) and fixed at the RTL freeze, and the specification,
section Floorplan, derives them.

Sixteen tiles of 39.906 x 104.490 µm (run 05) stand in eleven columns at a
pitch of 51.840 µm. The south row holds eleven tiles and the north row five,
in the five western columns. The SRAM hub sits above the spine west of the
notch, and the ring node at the west end.

Inside its outline the block routes signals on M1 to M7 and carries its
power grid on M8 and M9, with its supply pins on M9. The chip therefore has
no free layer for its own signals over the block.

Correction: the notch in the abstract
-------------------------------------

The top's abstracts handed off with releases 1.1 to 1.3 covered the notch
with obstructions on every layer of the abstract (the threshold implants,
M1 to M9 and Pad), although the block has no cell, wire or pin shape there.
A chip floorplan could therefore not place the dropout generator in the
notch. From release 1.5 the hand-off carries corrected abstracts in
``release_1.2`` (release 1.2's top, whose abstract is release 1.1's byte for
byte) and in ``grade_1200`` (release 1.3). On every layer the obstruction is
cut to the L, one rectangle from (0, 0) to (611.712, 127.440) µm and one
from (0, 127.440) to (367.200, 254.880) µm, as in the 12-tile derivative's
abstract, which is unchanged. A chip that cut the notch out of the old
abstracts itself can take the new ones as they are. The tops of release 1.5
are written the same way.

Only the LEF changes. The GDS, the DEF, the netlists, the parasitics, the
timing views and the constraints are byte-identical to those handed off
before, and so are the outline, the pins and their shapes. ``make
notch-free`` fails on a handed-off abstract that has an obstruction or a pin
shape in the notch.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Abstract
     - sha256 before
     - sha256 after
   * - ``release_1.2/abt_top/abt_top.lef``
     - ``ea99bd923d0a2b2a0e922b64c0388e18d2b6e366a6e700d3ea0f0074bfc00b69``
     - ``41f6fa57681d82a760366b5c07d1623ddc846a07899b107295c2eabd0f732500``
   * - ``grade_1200/abt_top/abt_top.lef``
     - ``77487d0f1be7c65e47239e8a6874b0d18a3ca875a24a89585ec637e67ff619d5``
     - ``cb690ba712244753ef4a4a8280e05c85e889fe511c02ce81eaa872cdb7a232cb``

Floorplan at the edges
======================

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Pins
     - Edge and place
     - Layer
   * - Scores and gradients (``score_s``, ``score_dp``, ``grad_data``)
     - South edge, each lane under its tile's column (below)
     - M5
   * - Stream control (``score_valid``, ``score_ready``, ``score_row``,
       ``score_col``, ``grad_valid``, ``grad_credit``)
     - South edge, under the channel between columns 4 and 5 (x 274.050
       to 285.984 µm)
     - M5
   * - ``clk``, ``rst_n``
     - The notch's horizontal edge, within 2 µm east of its inner corner
     - M5
   * - Mask write handshake and address
     - The notch's horizontal edge, from 2 to 40 µm east of its inner
       corner
     - M5
   * - ``mask_wr_data``
     - The notch's vertical edge, beside the mask banks, from y 129.44 µm
       up
     - M4
   * - ``scan_en``, ``test_mode``, chains of the south-row tiles, chains
       64 to 67
     - West edge, beside the south row (y 8.64 to 113.13 µm)
     - M4
   * - Register ring, ``ring_clk``, ``ring_rst_n``, chain 68, statistics
       loads, chains of the north-row tiles
     - West edge, beside the north row and the north trunk (y 123.12 µm
       up)
     - M4
   * - ``VDD``, ``VSS``
     - Straps over the whole block (section Supply)
     - M9

The lanes run from west to east along the south edge in the matmul
engine's order. Each lane's 80 pins (32 of S, 32 of dP and 16 of dS) stand
under the column of the tile that computes it. Tiles are numbered by column,
the south tile of a column first, and tile t computes lanes 2t and 2t+1.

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

Under columns 0 to 4 four lanes share the 39.9 µm below the column, on
every second M5 track. The matmul engine's pins should meet them in the same
order, and the dropout generator's mask write pins should meet the block's on
the notch edges.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 50

   * - Clock
     - Function mode
     - Shift mode
     - Entry
   * - ``clk``
     - 889 ps (1.125 GHz). In function mode ``clk`` may run slower than
       rated, but not slower than ``ring_clk`` (5 ns).
     - 10 ns
     - The inner corner of the notch. The block builds its own tree from
       there.
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - The west edge, next to the ring node.

The two clocks are asynchronous, and the block needs no phase relation
between them. Every crossing inside the block passes a two-flop synchronizer
or is data held still by a synchronized handshake. The block closed with
27 ps of setup and 8 ps of hold uncertainty on both clocks, and the jitter
at its clock pins must stay within these.

``rst_n`` and ``ring_rst_n`` are asynchronous at their pins and active low.
Each is synchronized inside the block in its own domain, and the two may be
asserted and released at any time, alone or together, in any order. Every
register resets synchronously, so the clock of a domain must run while its
reset is asserted. The chip must hold each reset low for at least the time
below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Must last longer than four ``ring_clk`` cycles (20 ns) for the
       counter handshake between the domains. The rule is in time, so a
       slower ``clk`` still meets it with 32 cycles.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Flushes the ring's reset synchronizer and resets the node. The four
       cycles also outlast the core's answer to a counter request that the
       reset cuts, which comes within two ``clk`` edges, so the node never
       takes that answer for the next request's.

The specification, section Resets, explains both figures. A core reset
leaves the ring running, and a ring reset leaves the core running. Note that
a ring reset clears the hold bit, so a stream held through the ring can start
again when the ring is reset. In function mode each reset pin is bounded
inside the block by a maximum delay to the first flop of its synchronizer
(889 ps for ``rst_n`` and 2.5 ns for ``ring_rst_n``) with no hold check.
In scan test ``test_mode`` is 1 and each reset pin reaches its registers
directly.

Interfaces and budgets
======================

Port budgets
------------

The block's neighbours set the budgets below, in function mode. Each
budget is the part of the clock period that lies outside the block, for the
inputs and the outputs of its interface alike, with a minimum delay of 0.
The block was closed with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output driving 4 fF. What is left inside is given in the interface
description, section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - Interface
     - Pins
     - Clock
     - Function mode
     - Shift mode
   * - Scores
     - ``score_*``
     - ``clk``
     - 356 ps
     - 3 ns
   * - Gradients
     - ``grad_*``
     - ``clk``
     - 400 ps
     - 3 ns
   * - Mask writes
     - ``mask_wr_*``
     - ``clk``
     - 311 ps
     - 3 ns
   * - Statistics loads
     - ``stat_wr_*``
     - ``clk``
     - 444 ps
     - 3 ns
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - 3 ns
   * - Scan chains 0 to 67
     - ``scan_in[67:0]``, ``scan_out[67:0]``
     - ``clk``
     - 100 ps, nominal
     - 3 ns
   * - Scan chain 68
     - ``scan_in[68]``, ``scan_out[68]``
     - ``ring_clk``
     - 1.5 ns
     - 3 ns
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - own clock
     - asynchronous
     - 3 ns
   * - Scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     - 3 ns

Every budget counts from the mean clock arrival at the top's own registers
(the tiles and SRAMs not counted), not from the clock pin. The clock tree
holds every port register within 44 ps of the mean of its group at every
corner, and the flat timing check passed this on the layouts of run 19. For
the chip this means the following.

* The clock insertion delay of the block, up to the mean arrival, belongs
  to the chip's clock balancing. A neighbour whose clock arrives earlier or
  later than that mean pays the difference out of its budget.
* An input must be at its pin no later than its budget after the mean
  arrival, and it must not change before the mean arrival. The minimum of
  0 gives the block's hold checks no help from outside, so a neighbour whose
  clock runs ahead of the block's must make up the difference with its own
  clock to output delay and wire.
* An output is only promised to hold its value up to the mean arrival. The
  receiver's hold time, and any lateness of its clock against that mean,
  must be covered by the wire between them.

The standalone constraints of the hand-off carry the budgets with this
reference resolved (section Hand-off files).

Credits and the receiver's reset
--------------------------------

The receiver of the gradient stream owns 32 slots. After a core reset the
block holds 32 credits and accepts a beat only while one is free. The
receiver returns one ``grad_credit`` pulse (one ``clk`` cycle high) for each
gradient beat that it has consumed. To keep one beat a cycle it must raise
``grad_credit`` no later than 14 cycles after the cycle in which
``grad_valid`` showed the gradient, at a latency of 16, or 11 cycles if the
block closes with all three spare stages. A slower receiver costs throughput
but never correctness. The specification, section Flow control and credits,
derives these figures, and the block reports its latency in
``CONFIG[15:8]``.

The receiver's credit state must be reset by the same ``rst_n``. A core
reset refills the block's counter and drops the beats in flight, so a
receiver that kept its state would return credits that the block no longer
owes. Those show up as ``credit_overflow`` (``STATUS[0]``), and so does a
receiver that returns one credit too many. The block ignores ``grad_credit``
while it is in reset.

Feeding the block
-----------------

Four rules of use follow from the design.

* Load the statistics of a row before its first beat. A load to the row in
  use only takes effect at that row's next row start.
* Start a new pass over a row at a column offset not above the last beat of
  the previous pass (column 0 always works). A pass that starts further right
  is not taken as a row start and keeps the old statistics.
* Write every mask word before it is read. The mask has no reset, and an
  unwritten word reads as undefined bits.
* After a core reset, send the last mask write and the last statistics load
  again, since the reset drops one that is still waiting in its buffer (a
  write or load replaces its word, so a repeat is harmless).

Register ring
=============

Each block holds one node of the chip's register ring, which passes flits
of 48 bits from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later. The
hop field of a request counts the nodes still to pass, so its 5 bits reach
all 32 blocks of the chip. The flit format and the register map are in the
interface description, section Register ring.

The ring cannot stall. The ring master must keep at most one request
outstanding on the whole ring and send the next only after the response to
the previous one has arrived. Under this rule no flit is lost outside a ring
reset. A counter read takes several ring cycles, and it waits while the
block's core is in reset. A master that gives up on a read must reset the
ring before it sends another request, which drops the read.

From release 1.2, ``CONTROL[1]`` is keep_all, which makes the block compute
every element as kept, for a layer with dropout off. Release 1.1 ignored
that bit, so a master that set hold with a write of all ones, or of any
value with bit 1 set, now also turns dropout off. Such a master must write
1 to set hold and 0 to clear it, and write bit 1 only to choose keep_all.
To change keep_all between layers with no beat in doubt, set hold, wait for
the response, write the new keep_all with hold still set, and then clear
hold. No ``CONTROL`` bit should be written in the last two ``ring_clk``
cycles before a ring reset, whose edge would clear it again a cycle later.

Test
====

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 26 26

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
   * - Function
     - 0
     - 0
     - 889 ps
     - 5 ns
   * - Shift
     - 1
     - 1
     - 10 ns
     - 10 ns

``scan_en`` selects the scan inputs and is also the test enable of every
clock gate, so it opens them all. ``test_mode`` stays at 1 for the whole of
scan test and makes each reset synchronizer's output follow its pin, so the
tester controls both resets. In shift mode the tester keeps 30% of the
period (3 ns) outside on every pin, ``scan_en`` and the resets included, with
a minimum of 0.

Scan
----

The block has 69 scan chains, each with its own ``scan_in`` and
``scan_out`` pin on the west edge. No chain mixes the two clocks. Every scan
flop has only an inverting output, so a chain of odd length returns its
input inverted. The lengths below come from the chain reports of the
layouts of run 14, on which ``make checks`` shifted every chain.

.. list-table::
   :header-rows: 1
   :widths: 28 40 12 20

   * - Chain index k
     - Chain
     - Flops
     - ``scan_out``
   * - 4t, for t = 0 to 15
     - Chain 0 of tile ``u_tile_t``
     - 600
     - as shifted in
   * - 4t + j, for j = 1 to 3
     - Chain j of tile ``u_tile_t``
     - 599
     - inverted
   * - 64 to 66
     - Chains 0 to 2 of the top's ``clk`` domain
     - 749 each
     - inverted
   * - 67
     - Chain 3 of the top's ``clk`` domain, with the keep_all synchronizer
       from release 1.2
     - 751
     - inverted
   * - 68
     - The top's ``ring_clk`` chain (the ring node), with ``CONTROL[1]``
       from release 1.2
     - 157
     - inverted

So ``scan_in[3:0]`` feed ``u_tile_0``, ``scan_in[7:4]`` feed ``u_tile_1`` and
so on up to ``scan_in[63:60]`` for ``u_tile_15``. Each tile holds 2,397 scan
flops. The check simulates shift alone. Capture cycles and the switching of
``scan_en`` have not been simulated, and no ATPG has been run on the block.

Power and IR drop
=================

At the workload, the bench's full-rate pass over one 128 x 1,024 score tile,
the block draws 252.2 mW, of which each tile draws 12.3 mW, about
18 mA at 0.7 V (run 19). Leakage is 1.16 mW of it at the typical corner
that the power check uses, almost all of it the SRAMs' planned figure
(section Vt report gives the logic's leakage at each corner). The SRAMs enter these figures at planned values (section Estimates).

The static IR budget is 3% per rail, counted from the block's supply pins,
of which 1% is the tile's and 2% the top's. The tile reads 0.15% and the
top 1.42% on VDD and 1.45% on VSS (run 19, 1.73% and 1.94% in release 1.0).
The chip's own drop up to the supply pins comes on top of the 3%. The
analysis takes each tile's current in at the middle of its M5 pin straps.
In release 1.0 the worst points were at the mid-height of the north-row
tiles, where the straps met M6 furthest from that point. The top now lays
M6 at 2.16 µm over every tile from the tile's own origin (run 18).

Supply
------

The IR figures of the top rest on the bump plan that the top's finish stage
writes (``flow/top_finish.tcl``) and from which the sign-off's analysis is
fed. The top's grid ends in M9 straps of 2 µm, one VDD and one VSS strap
3 µm apart in each pair and the pairs 21.6 µm apart. The package is planned
to land on them through 16 µm bumps, one square array of 43.2 µm pitch for
each rail, on every other strap of that rail. The rows are centred on the
die, and a bump whose pad would leave the die or enter the notch is left out.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Rail
     - Bump centres, x (µm)
     - Bump centres, y (µm)
     - Bumps
   * - VDD
     - 30.340 + 43.2 i, i = 0 to 13
     - 8.640 + 43.2 j, j = 0 to 5
     - 66 (the columns east of x 367.2 have the three southern rows only)
   * - VSS
     - 48.940 + 43.2 i, i = 0 to 12
     - 30.240 + 43.2 j, j = 0 to 5
     - 63 (as for VDD)

The VSS array therefore sits 18.6 µm east and 21.6 µm north of the VDD
array, and the nearest bumps of the two rails are 28.5 µm apart. The
sign-off takes each bump as four points 4 µm apart along the strap under it.
This is the plan of runs 11 to 14. The chip's bumps must be at least as dense, and
the IR figures above hold only for this plan.

Vt report
=========

Synthesis and the repairs use RVT and LVT cells only, so no level uses
SLVT. After routing, each level runs a recovery stage that swaps LVT cells
for their RVT twins, which share footprint and pins, wherever 20 ps of
setup slack at SS remains, and leaves the clock cells and the routing as
they are. The tile is recovered against its own port budgets, so its
single Vt assignment holds at all sixteen placements, and the flat timing
check times it under each of them. The limits are SLVT at most 25% and RVT
at least 35%, per tile and for the block.

The report (``vt_report.txt`` in the hand-off, from ``make vt-shares``)
counts every placed cell except taps, fill and decaps, and leaves the SRAMs
out. Its leakage table reads each corner in a timing session of its own.
The figures below are those of run 19.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
   * - ``abt_tile``
     - 16,590
     - 78.9%
     - 21.1%
     - 0%
   * - ``abt_top``, own cells
     - 20,872
     - 97.3%
     - 2.7%
     - 0%
   * - Block, the top and 16 tiles
     - 286,312
     - 80.2%
     - 19.8%
     - 0%

Leakage of these cells, before and after recovery:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - SS (100 C)
     - TT
     - FF
   * - ``abt_tile``
     - 75.5 to 55.6 µW
     - 7.24 to 5.08 µW
     - 4.18 to 3.08 µW
   * - ``abt_top``, own cells
     - 86.5 to 56.2 µW
     - 7.65 to 4.51 µW
     - 4.26 to 2.62 µW
   * - Block
     - 1,295 to 946 µW
     - 123.6 to 85.9 µW
     - 71.1 to 51.9 µW

The SRAMs add 1.16 mW at every corner, from their typical view (section
Estimates).

Estimates
=========

The nine SRAMs are the kit's placeholder macros (``fakeram_256x64`` and
``fakeram7_128x64``), with typical views only, so every figure through them
is an estimate. The same typical view is read at every corner, with the
macros' own delays derated by 10% either way. Their power enters at the
planned 2.0 mW for each active 256 x 64 bank and 1.0 mW for the 128 x 64
macro (the specification, section Budgets), and so does the IR drop that
rests on it. The GDS holds them as empty cells, so the chip must bring in
the layouts of the real macros, and their size, pins and timing may differ
from the placeholders.

The block is about 286,000 placed cells besides taps, fill and decaps
(286,312 in the Vt count of run 19), against the first estimate of about
430,000. The tile count is already at its maximum of sixteen, and the design
is not padded toward the estimate.

The flat timing reads the flow's extraction. Up to release 1.0 that left
out the resistance of the vias that the sign-off's extraction counts, and
read the long broadcast to ``u_tile_15`` 13 ps faster than the sign-off did
(run 17); the flow now sets the kit's via resistances as sign-off does.
Its setup figure also depends on which register the
constraints take as the reference of the port budgets, so the check takes
the worst over every register within 3.5 ps of the mean clock arrival. The
standalone constraints fix one reference.

Release 1.2 ECO
===============

Release 1.2 is release 1.1's routed top with one functional change made on
its database, ``CONTROL[1]`` keep_all (interface description, section Keep
all). The tile and its views are release 1.1's, byte for byte.

Release 1.1's RTL, scripts and layout are kept as they are, so that make
rebuilds its top database into ``build/abt_top`` exactly as release 1.1 did
(the DEF of run 22's build has the same sum as run 20's). The ECO reads that
database and writes its own into ``build/abt_top_eco``: ``make eco-sources``
copies the sources and applies the RTL and bench patches of
``eco/keep_all/``, ``make eco-finish`` applies the change list and routes the
changed nets, and ``make eco-gds eco-views`` write the top's views from it.
``make handoff`` and ``make signoff`` do all of this from a clean checkout.

For the chip the ECO changes the following.

* Ports: none. The top's LEF abstract is unchanged, byte for byte, and so
  are its standalone constraints.
* Registers: ``CONTROL[1]`` reads back and takes writes, and its
  synchronizer feeds the keep bits. A ring master must write bit 1 only to
  choose keep_all (section Register ring).
* Timing models: the top's Liberty views change with the new cells.
  Release 1.2's worst setup at SS is +28.3 ps at the top, against +27.9 ps,
  and hold is unchanged.
* Scan: chain 67 has 751 flops and chain 68 157 (section Scan).
* GDS: in the top cell, the wires of M2 to M7 and the vias V1 to V6 changed
  along the 103 nets routed again, and 52 cells were added with fill moved
  round them. M1's own shapes, the supply on M8 and M9, and V7 and V8 are
  unchanged, and so are the tiles' cells.

Speed grade of 1.2 GHz
======================

Release 1.3 adds a speed grade of release 1.2: the same function, ports,
outline and pins, closed at 833 ps (1.2 GHz) at SS. It is a second layout
of both levels, built with ``make GRADE=1200`` into ``build/abt_tile_1200``
and ``build/abt_top_1200`` and handed off in ``build/handoff/grade_1200``.
The chip takes one grade or the other, not both.

Footprint and pins
------------------

Both levels keep release 1.2's outline, macro placement and orientation,
and every pin's position, size and layer, so the chip floorplan takes the
grade unchanged. ``make footprint`` compares each level's abstract with a
digest of release 1.2's and fails on any change to the outline, a pin, its
direction or a pin shape. Only the blockages differ, because the grade's
abstracts also carry the SLVT implant layers over the whole outline. The
bump plan, the supply grid and the SRAMs' places are release 1.2's.

What the integrator changes
---------------------------

* The clock: ``clk`` at 833 ps. ``ring_clk`` stays at 5 ns and scan shift
  at 10 ns, and the uncertainties stay at 27 ps for setup and 8 ps for
  hold.
* The budgets at the neighbours. They keep their shares of the period,
  scaled from release 1.2's and rounded up to the ps, and count from the
  mean clock arrival at the top's registers as before (section Port
  budgets).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Interface
     - Release 1.2, 889 ps
     - Grade, 833 ps
     - Share of the period
   * - Scores (``score_*``)
     - 356 ps
     - 334 ps
     - 40%
   * - Gradients (``grad_*``)
     - 400 ps
     - 375 ps
     - 45%
   * - Mask writes (``mask_wr_*``)
     - 311 ps
     - 292 ps
     - 35%
   * - Statistics loads (``stat_wr_*``)
     - 444 ps
     - 417 ps
     - 50%
   * - Register ring (``ring_*``)
     - 2.5 ns
     - 2.5 ns
     - of ``ring_clk``
   * - Reset ``rst_n`` to its synchronizer
     - 889 ps
     - 833 ps
     - one period

* The mean clock arrival at the top's registers is 320.0 ps at SS,
  255.4 ps at TT and 222.5 ps at FF in the grade (run 26), against
  351.8, 267.8 and 221.2 ps in release 1.2, and the port registers stand
  within 42 ps of it (5% of the period). The chip's clock balancing takes
  the new insertion delay.
* The timing models, the netlists, the parasitics and the standalone
  constraints of the grade replace release 1.2's. They are written as for
  release 1.2, one session a corner, from the constraints at 833 ps.

Timing, Vt, power and IR
------------------------

The grade's figures come from its sign-off in the working checkout
(run 26), on layouts byte-identical to those of the sign-off of record,
and its flat timing from run 29 on those layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Grade, 833 ps
     - Release 1.2, 889 ps
   * - Setup at SS, tile and top
     - +29.0 ps, +25.9 ps
     - +28.3 ps, +28.3 ps
   * - Hold at FF, tile and top
     - +7.8 ps, +4.2 ps
     - +8.3 ps, +3.7 ps
   * - Flat timing over the reference picks
     - +14.5 ps (SS), +3.6 ps (FF)
     - +19.2 ps (SS), +4.2 ps (FF)
   * - SLVT and RVT, tile
     - 5.0% and 72.1%
     - 0% and 78.9%
   * - SLVT and RVT, block
     - 4.7% and 73.8%
     - 0% and 80.2%
   * - Leakage of the logic cells at SS, block
     - 2,501 µW
     - 946 µW
   * - Leakage of the logic cells at TT, block
     - 336.6 µW
     - 85.9 µW
   * - Power at the workload
     - 271.75 mW
     - 252.2 mW
   * - Static IR drop at the top, VDD and VSS
     - 1.53% and 1.57%
     - 1.41% and 1.45%
   * - Top hold buffers
     - 2,493
     - 2,219

The SLVT cells sit mostly in the exp2, subtraction and multiplier stages of
each lane, where the tile's worst paths are, and in the top's repeaters.
At the hot corner the block leaks 2.5 mW of logic leakage, besides the
SRAMs' 1.16 mW, so a chip with many blocks should budget the grade's
leakage at SS rather than at TT. Timed flat, the tile's own paths read
25.2 ps of setup at SS in every placement, as in the tile alone on the
flow's extraction, and the block's worst over the picks is ``scan_out[60]`` from
``u_tile_15`` (+14.5 ps) under its nominal budget. Before run 29 the flat
timing counted a term of the router's timer for gate inputs that switch
together, which the sign-off's timer does not have, and it read +12.1 ps
inside ``u_tile_14`` on a path that signs off at +44.1 ps in the tile.

12-tile derivative
==================

Release 1.4 adds ``abt_top12`` for a tensor cluster whose matmul engine has
24 lanes. It has release 1.2's function, keep_all included, at 889 ps. It
takes one beat of 24 score lanes a cycle and returns 24 gradients 16 cycles
later. Twelve placements of release 1.2's ``abt_tile`` stand under a new
top in an L outline of its own. The tile, its views and their sums are
release 1.2's, so only the top's files are new. The top is built by the
tops' stages with ``LEVEL=abt_top12`` into ``build/abt_top12``. The rules of
the sections above on clocks, resets, credits, the register ring and test
hold unless this section says otherwise. The specification, section 12-tile
derivative, derives the sizes.

The pin and bump places below were measured on the derivative's placed
and finished layouts, whose pins are identical. Its sign-off (run 30)
reads +33.4 ps of setup at SS and +6.8 ps of hold at FF, 201.24 mW at the
workload and a static IR drop of 1.59% on VDD and 1.51% on VSS at the top,
all on the derivative's own bump plan below.

Outline and notch
-----------------

The die is 570.240 x 237.600 µm, a bounding box of 135,489 µm² at 2.4:1.
The notch takes the north-east corner from (342.144, 118.800) µm and is
228.096 x 118.800 µm, so the L itself covers 108,391 µm².

Nine columns of tiles stand at a pitch of 51.840 µm from x 57.888 µm, with
11.934 µm channels between them. The south row (y 8.640 to 113.130 µm) holds
one tile a column, and the north row (y 123.120 to 227.610 µm) three tiles,
in columns 0 to 2. The SRAM hub fills the north part between the last north
tile and the notch (x 201.474 to 342.144 µm), with four SRAM columns two
macros high, and the ring node sits at the west end. The notch's horizontal
edge is only 5.67 µm above the south row. The tiles of columns 6 to 8 lie
wholly under the notch, and the inner corner stands above the tile of
column 5 (``u_tile_8``, x 317.088 to 356.994 µm).

The notch belongs to the cluster's dropout generator, which may use any
layer there. The block keeps out of it entirely, with no cell, wire, supply
strap or bump inside. In the finished DEF no cell origin and no routed point
lies in the notch, and the M9 straps under it end at y 117.8 µm, 1 µm short
of its edge. The block's only shapes on the notch boundary are the pins of
the clock, the core reset and the mask writes, which end on the edge from
the block's side. Over the rest of the L the block uses M1 to M9, as in
release 1.2, so the chip has no free layer for its own signals there.

The derivative's abstract shows the L. Its obstructions, written over every
occupied layer, are cut to the south part at full width and the west part
above it (``flow/abstract_notch.py``), so a chip floorplan can place the
dropout generator in the notch and reach the pins on the notch edges. The
abstracts of releases 1.2 and 1.3 are left as they were handed off: their
obstructions cover the whole bounding box, notch included, and a chip that
uses their notch must cut it out the same way.

Pins
----

The pins keep release 1.2's edges and layers, and their places follow the
new columns and the new notch. Every signal pin is 0.024 µm wide and
0.096 µm deep and ends on its edge. The figures are pin centres.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Pins
     - Edge and place (µm)
     - Pitch (µm)
     - Layer
   * - Scores and gradients (``score_s``, ``score_dp``, ``grad_data``,
       1,920 pins)
     - South edge, each lane under its tile's column (below)
     - 0.096 or 0.240
     - M5
   * - Beat control (``score_valid``, ``score_ready``, ``score_row``,
       ``score_col``, ``grad_valid``, ``grad_credit``, 21 pins, in that
       order)
     - South edge, x 202.188 to 212.748, under the channel between
       columns 2 and 3
     - 0.528
     - M5
   * - ``clk``, ``rst_n``
     - The notch's horizontal edge (y 118.800), at x 342.636 and 343.644
     -
     - M5
   * - ``mask_wr_valid``, ``mask_wr_ready``, ``mask_wr_addr`` (13 pins,
       in that order)
     - The notch's horizontal edge, x 345.900 to 380.460
     - 2.880
     - M5
   * - ``mask_wr_data`` (64 pins)
     - The notch's vertical edge (x 342.144), y 124.140 to 236.028, bit 0
       at the foot
     - 1.776
     - M4
   * - ``scan_en``, ``test_mode``, chains of the south-row tiles, chains
       48 to 51 (82 pins)
     - West edge, y 10.332 to 111.420, beside the south row
     - 1.248
     - M4
   * - Register ring, ``ring_clk``, ``ring_rst_n``, chain 52, statistics
       loads, chains of the north-row tiles (199 pins)
     - West edge, y 127.836 to 232.380, beside the north row
     - 0.528
     - M4
   * - ``VDD``, ``VSS``
     - Straps over the L (section Supply bumps of the derivative)
     -
     - M9

The lanes run from west to east along the south edge in the matmul engine's
order, each under the column of the tile that computes it. Tiles are
numbered by column, the south tile of a column first, and tile t computes
lanes 2t and 2t+1. Columns 0 to 2 hold two tiles and so four lanes, on
every second M5 track (0.096 µm). Columns 3 to 8 hold one tile and two
lanes, on every fifth track (0.240 µm). Within a lane the 80 pins run west
to east as its 32 bits of ``score_s``, its 32 bits of ``score_dp`` and its
16 bits of ``grad_data``, each from bit 0 up. So lane i carries
``score_s`` and ``score_dp`` bits [32i+31:32i] and ``grad_data`` bits
[16i+15:16i].

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 24 20 22

   * - Lane
     - Column
     - Tile
     - ``score_s``, ``score_dp``
     - ``grad_data``
     - x of the pins (µm)
   * - 0
     - 0
     - ``u_tile_0``
     - [31:0]
     - [15:0]
     - 62.556 to 70.140
   * - 1
     - 0
     - ``u_tile_0``
     - [63:32]
     - [31:16]
     - 70.236 to 77.820
   * - 2
     - 0
     - ``u_tile_1``
     - [95:64]
     - [47:32]
     - 77.916 to 85.500
   * - 3
     - 0
     - ``u_tile_1``
     - [127:96]
     - [63:48]
     - 85.596 to 93.180
   * - 4
     - 1
     - ``u_tile_2``
     - [159:128]
     - [79:64]
     - 114.396 to 121.980
   * - 5
     - 1
     - ``u_tile_2``
     - [191:160]
     - [95:80]
     - 122.076 to 129.660
   * - 6
     - 1
     - ``u_tile_3``
     - [223:192]
     - [111:96]
     - 129.756 to 137.340
   * - 7
     - 1
     - ``u_tile_3``
     - [255:224]
     - [127:112]
     - 137.436 to 145.020
   * - 8
     - 2
     - ``u_tile_4``
     - [287:256]
     - [143:128]
     - 166.236 to 173.820
   * - 9
     - 2
     - ``u_tile_4``
     - [319:288]
     - [159:144]
     - 173.916 to 181.500
   * - 10
     - 2
     - ``u_tile_5``
     - [351:320]
     - [175:160]
     - 181.596 to 189.180
   * - 11
     - 2
     - ``u_tile_5``
     - [383:352]
     - [191:176]
     - 189.276 to 196.860
   * - 12
     - 3
     - ``u_tile_6``
     - [415:384]
     - [207:192]
     - 214.284 to 233.244
   * - 13
     - 3
     - ``u_tile_6``
     - [447:416]
     - [223:208]
     - 233.484 to 252.444
   * - 14
     - 4
     - ``u_tile_7``
     - [479:448]
     - [239:224]
     - 266.124 to 285.084
   * - 15
     - 4
     - ``u_tile_7``
     - [511:480]
     - [255:240]
     - 285.324 to 304.284
   * - 16
     - 5
     - ``u_tile_8``
     - [543:512]
     - [271:256]
     - 317.964 to 336.924
   * - 17
     - 5
     - ``u_tile_8``
     - [575:544]
     - [287:272]
     - 337.164 to 356.124
   * - 18
     - 6
     - ``u_tile_9``
     - [607:576]
     - [303:288]
     - 369.804 to 388.764
   * - 19
     - 6
     - ``u_tile_9``
     - [639:608]
     - [319:304]
     - 389.004 to 407.964
   * - 20
     - 7
     - ``u_tile_10``
     - [671:640]
     - [335:320]
     - 421.644 to 440.604
   * - 21
     - 7
     - ``u_tile_10``
     - [703:672]
     - [351:336]
     - 440.844 to 459.804
   * - 22
     - 8
     - ``u_tile_11``
     - [735:704]
     - [367:352]
     - 473.484 to 492.444
   * - 23
     - 8
     - ``u_tile_11``
     - [767:736]
     - [383:368]
     - 492.684 to 511.644

``clk`` and ``rst_n`` stand 0.49 and 1.50 µm east of the notch's inner
corner, and the block builds its clock tree from there as before. The mask write
handshake and address follow them east along the same edge, and the write
data face the banks on the vertical edge, so the dropout generator meets all
of its pins on the two notch edges.

The west edge holds two groups, each from south to north in the order
below, with every bus from bit 0 up.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pins
     - y (µm)
   * - ``scan_en``, ``test_mode``
     - 10.332, 11.580
   * - For ``u_tile_0``, ``u_tile_2``, ``u_tile_4`` and ``u_tile_6`` to
       ``u_tile_11`` in turn, ``scan_in[4t+3:4t]`` and then
       ``scan_out[4t+3:4t]``
     - 12.828 to 101.436
   * - ``scan_in[51:48]``, ``scan_out[51:48]``
     - 102.684 to 111.420
   * - ``ring_rst_n``, ``ring_clk``
     - 127.836, 128.364
   * - ``ring_in_valid``, ``ring_in_data``
     - 128.892 to 154.236
   * - ``ring_out_valid``, ``ring_out_data``
     - 154.764 to 180.108
   * - ``scan_in[52]``, ``scan_out[52]``
     - 180.636, 181.164
   * - ``stat_wr_valid``, ``stat_wr_ready``, ``stat_wr_row``,
       ``stat_wr_data``
     - 181.692 to 219.708
   * - For ``u_tile_1``, ``u_tile_3`` and ``u_tile_5`` in turn,
       ``scan_in[4t+3:4t]`` and then ``scan_out[4t+3:4t]``
     - 220.236 to 232.380

Streams at 24 lanes
-------------------

Lane i of a beat at column offset c still handles column (c + i) mod 1,024
of the beat's row. A row-major pass therefore sends 43 beats a row, at
offsets 0, 24 and so on up to 1,008, and a 128 x 1,024 score tile takes
5,504 cycles. The beat at 1,008 carries columns 1,008 to 1,023 on lanes 0
to 15 and columns 0 to 7 of the same row on lanes 16 to 23. The block
computes those eight lanes like any other, and the matmul engine must drop
their gradients, because columns 0 to 7 came back with the row's first
beat. The receiver still returns one credit for that beat, since credits
count beats.

At 24 lanes the mask store reads a second word in 11 of the 43 beats of a
row, and up to four beats in a row read one bank. A mask write can
therefore wait 4 cycles in such a pass, with ``mask_wr_ready`` low for up
to 5, against 2 and 3 at 32 lanes (interface description, section Ready).
A statistics load still waits at most one cycle. ``CONFIG`` reads
0x0C201018 (12 tiles, 32 credits, latency 16, 24 lanes).

Clocks and budgets
------------------

The clocks, the uncertainties and the port budgets are release 1.2's, from
the same constraints. ``clk`` runs at 889 ps and ``ring_clk`` at 5 ns, and
in shift mode both run at 10 ns with ``test_mode`` at 1. Each budget counts
from the mean clock arrival at the top's own registers, as section Port
budgets explains, and the minimum delay is 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - Interface
     - Pins
     - Clock
     - Function mode
     - Shift mode
   * - Scores
     - ``score_*``
     - ``clk``
     - 356 ps
     - 3 ns
   * - Gradients
     - ``grad_*``
     - ``clk``
     - 400 ps
     - 3 ns
   * - Mask writes
     - ``mask_wr_*``
     - ``clk``
     - 311 ps
     - 3 ns
   * - Statistics loads
     - ``stat_wr_*``
     - ``clk``
     - 444 ps
     - 3 ns
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - 3 ns
   * - Scan chains 0 to 51
     - ``scan_in[51:0]``, ``scan_out[51:0]``
     - ``clk``
     - 100 ps, nominal
     - 3 ns
   * - Scan chain 52
     - ``scan_in[52]``, ``scan_out[52]``
     - ``ring_clk``
     - 1.5 ns
     - 3 ns
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - own clock
     - asynchronous
     - 3 ns
   * - Scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     - 3 ns

The reset bounds inside the block are those of release 1.2 (889 ps for
``rst_n`` and 2.5 ns for ``ring_rst_n``). The clock tree is new, so the
mean arrival that the budgets count from, and with it the insertion delay
that the chip's clock balancing must take, need not match release 1.2's.
Run 30 gives it with the derivative's timing.

Scan
----

The derivative has 4N + 5 = 53 chains for its N = 12 tiles, each with its
own ``scan_in`` and ``scan_out`` pin on the west edge. The tiles' chains
come first, four a tile, then the top's four ``clk`` chains and last the
``ring_clk`` chain.

.. list-table::
   :header-rows: 1
   :widths: 28 40 12 20

   * - Chain index k
     - Chain
     - Flops
     - ``scan_out``
   * - 4t, for t = 0 to 11
     - Chain 0 of tile ``u_tile_t``
     - 600
     - as shifted in
   * - 4t + j, for j = 1 to 3
     - Chain j of tile ``u_tile_t``
     - 599
     - inverted
   * - 48, 49
     - Chains 0 and 1 of the top's ``clk`` domain
     - 588 each
     - as shifted in
   * - 50, 51
     - Chains 2 and 3 of the top's ``clk`` domain
     - 587 each
     - inverted
   * - 52
     - The top's ``ring_clk`` chain (the ring node, with ``CONTROL[1]``)
     - 157
     - inverted

The tiles' lengths are release 1.2's. The top's come from the stitch report
of the derivative's layout, and the ``scan_out`` column follows from them by
the rule of section Scan (a chain of odd length returns its input
inverted). The shift check on the derivative's routed netlists passes
through all 53 chains (``make top12-checks``, run 30).

Supply bumps
------------

The top's grid is release 1.2's, laid over the new outline. Its M9 straps
are 2 µm wide, VDD and VSS 3 µm apart in each pair and the pairs 21.6 µm
apart, with 26 VDD straps from x 8.74 µm and 27 VSS straps from x 5.74 µm.
The straps west of the notch run the full height, and those under the
notch end at y 117.8 µm.

The bump rule is release 1.2's. The package lands on the straps through
16 µm bumps, one square array of 43.2 µm pitch for each rail on every other
strap of that rail. The rows are centred on the die, and a bump whose pad
would leave the die or enter the notch is left out. The finish stage writes
the list into the build folder (``reports/top_bumps_VDD.csv`` and
``top_bumps_VSS.csv``, and ``top_bumps.toml`` for the sign-off).

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Rail
     - Bump centres, x (µm)
     - Bump centres, y (µm)
     - Bumps
   * - VDD
     - 30.340 + 43.2 i, i = 0 to 12
     - 21.600 + 43.2 j, j = 0 to 4
     - 55 (the five columns east of x 342.144 have the three southern
       rows only)
   * - VSS
     - 48.940 + 43.2 i, i = 0 to 11
     - 43.200 + 43.2 j, j = 0 to 4
     - 45 (the five columns east of x 342.144 have the two southern rows
       only)

At the lower height the rule gives five rows a rail instead of six. Under
the notch only two VSS rows remain, because the third (y 129.6 µm) falls in
it, so the part of the L under the notch has two rows of VSS bumps where
release 1.2 had three. The IR figures rest on this plan (1.59% VDD and
1.51% VSS, run 30). The chip's bumps must be at least as dense.

Differences from the 16-tile block
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``abt_top``, release 1.2
     - ``abt_top12``
   * - Tiles, south and north row
     - 16, 11 and 5
     - 12, 9 and 3
   * - Lanes a beat
     - 32
     - 24
   * - ``score_s``, ``score_dp``
     - 1,024 bits each
     - 768 bits each
   * - ``grad_data``
     - 512 bits
     - 384 bits
   * - ``scan_in``, ``scan_out``
     - 69 bits each, ring chain 68
     - 53 bits each, ring chain 52
   * - ``CONFIG``
     - 0x10201020
     - 0x0C201018
   * - Cycles for a 128 x 1,024 score tile
     - 4,096
     - 5,504
   * - Mask write wait in a row-major pass
     - 2 cycles, ``mask_wr_ready`` low up to 3
     - 4 cycles, ``mask_wr_ready`` low up to 5
   * - Die
     - 611.712 x 254.880 µm
     - 570.240 x 237.600 µm
   * - Bounding box and L
     - 155,913 µm², about 124,750 µm²
     - 135,489 µm², 108,391 µm²
   * - Notch
     - 244.512 x 127.440 µm from (367.200, 127.440) µm
     - 228.096 x 118.800 µm from (342.144, 118.800) µm
   * - Hub
     - Three SRAM columns three high, 93.2 x 131.8 µm
     - Four SRAM columns two high, 140.7 x 114.5 µm
   * - Beat control pins
     - Under the channel between columns 4 and 5
     - Under the channel between columns 2 and 3
   * - Supply bumps
     - 66 VDD, 63 VSS
     - 55 VDD, 45 VSS
   * - Power at the workload
     - 252.2 mW (run 19)
     - 201.24 mW (run 30), about 203 mW planned

Spare cells and metal fixes
===========================

Release 1.5 builds release 1.2 again with spare cells, so that a fault
found in silicon can be mended with new metal masks alone. Its levels
``abt_tile_spares`` and ``abt_top_spares`` have release 1.2's function,
ports, outline, pins, bumps and supply grid, and ``make footprint`` holds
their abstracts to release 1.2's, so a chip floorplan takes them in place
of release 1.2's levels unchanged. A third level, ``abt_top_metal_eco``, is
the first metal fix made on them. The specification, section Spare cells
and metal-only fix, gives the reasons and the estimates. The measured
figures of these levels come from their runs.

The spares
----------

Spare cells stand in islands of 14 RVT cells: two scan flops
(``SDFHx1``), two each of NAND2, NOR2 and INV, one each of AOI21, OAI21,
XOR2 and AO22 (which forms a 2:1 mux with one of the inverters), and a
tie-high and a tie-low cell. Every spare is named ``spare_*``, so it can be
told from the function in the netlists and the DEF. The gates' inputs are
tied to their island's tie cells and their outputs are open. The flops are
on the clock tree of their island's domain, with D, SI and SE tied and QN
open, and on no scan chain, so they add clock pins but no chain length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Islands
   * - ``abt_tile_spares``
     - One in each quadrant of the tile's core, so the sixteen placements
       carry 64
   * - ``abt_top_spares``
     - Along the top's own logic in the south strip, the column channels,
       the spine, the north trunk, the hub's logic channels and the west
       end, so that every logic cell of the top lies within 60 µm of an
       island (about 40 islands). Two stand in the west end beside the
       ring node's ``ring_clk`` registers, and two in the south strip
       beside the beat control registers.

The spares are part of the layout, not of the function. The netlists in
the hand-off carry them, so a chip-level equivalence check or a test
program must treat the ``spare_*`` cells as unused logic with constant
inputs. The spare flops draw clock power at every edge, which the
levels' power figures include.

Asking for a metal fix
----------------------

A fix is made on the released top's database. It changes only metal and
via layers and leaves every cell where it is. The integrator sends the
change as an RTL patch on the release's sources. We synthesize it to the
spare cells near the logic it changes, route only the nets that change,
prove the routed netlist equal to the patched RTL and sign it off as its
own level. What comes back is the set of new metal masks, only for the
layers that change, a new metal revision that software reads in
``CONTROL[31:24]``, and the fixed top's views. The tiles' views do not
change for a fix of the top.

A fix can use only the spares within reach of the logic it changes, and
it never changes a port, a pin or the supply grid (M8 and M9). A change
that needs more than that needs new base masks.

The fix of release 1.5
----------------------

``abt_top_metal_eco`` is ``abt_top_spares`` with two changes at the ring
port: ``credit_overflow`` (``STATUS[0]``) becomes write-one-to-clear, and
``CONTROL[31:24]`` reads the metal revision. Its ports, pins and abstract
are those of ``abt_top_spares``. The interface description, section
Registers, gives both changes with their outcomes edge by edge.

The fix's layer comparison (``make status-compare``, run 35) names the
masks to reorder: the metals M1 to M7 and the vias V1 to V6, thirteen
masks. The fix uses 24 of the 532 spare cells of the top, in six islands,
and no cell is added, removed, moved or resized.

Every other layer keeps the masks of ``abt_top_spares``. The base layers
(up to V0), V7, M8, V8 and M9 never change in a fix.

``CONTROL[31:24]`` reads 1 after this fix and 0 in every earlier release,
``abt_top_spares`` included. Writes to those bits are ignored, so a master
can keep writing ``CONTROL`` as before. Software that reads 0 there must
not rely on clearing ``STATUS[0]``.

Software sees the ``STATUS`` write as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - Write of ``STATUS`` with data bit 0 set
     - Clears ``credit_overflow``. The response is a write response for
       0x12 with error 0, and its data are ``STATUS`` as it stood at the
       clearing ``clk`` edge, before the clear. It takes as long as a
       counter read, and waits like one during a core reset.
   * - Write of ``STATUS`` with data bit 0 clear
     - Nothing changes. It is answered at once, like a write of
       ``CONTROL``, with the request's data field and error 0.
   * - A credit overflow at the clearing edge
     - The bit stays set, so no overflow is lost there.
   * - Read of ``STATUS`` after the write's response
     - Bit 0 reads 0, unless another overflow came after the clear.
   * - Write of ``STATUS`` before the fix
     - Error 1, and nothing changes.

To clear the bit, software writes 1 to bit 0 and takes the response's data
as the ``STATUS`` that it cleared. A ring reset during a clearing write can
drop the response after the core has already cleared the bit, and the
overflow is then never reported. A master that resets the ring between
sending a clearing write and receiving its response must count that write
as a reported overflow, or send no ring reset in that window, as it already
does for ``CONTROL`` (section Register ring).

Hand-off files
==============

``make handoff`` builds both levels of both grades and copies their views
into ``build/handoff/``, one folder a grade (``release_1.2`` and
``grade_1200``) with one folder a level in each, the grade's Vt report and a
``SHA256SUMS`` file of the grade's files, and one ``SHA256SUMS`` of every
file at the top. The tile's views serve every one of the sixteen
placements. The table gives release 1.2's files. The grade's are the same
files, made by the same scripts with ``GRADE=1200`` from
``build/abt_tile_1200`` and ``build/abt_top_1200`` (its top by
``make GRADE=1200 top-gds top-views`` rather than the ECO's targets).
The 12-tile derivative has a folder of its own, ``abt_top12``, with the
same files of ``abt_top12`` (made by ``make LEVEL=abt_top12 top-gds
top-views``, its abstract with the notch cut out of the obstructions) and
release 1.2's tile files, which ``make top12-tile-unchanged`` compares with
``release_1.2/abt_tile`` by sum.

.. list-table::
   :header-rows: 1
   :widths: 24 34 18 24

   * - File
     - Content
     - Corner and mode
     - Made by
   * - ``abt_tile/abt_tile.gds``
     - The tile's layout with the kit's cells merged in
     - All
     - ``make tile-gds``, ``flow/gds.py``
   * - ``abt_tile/abt_tile.lef``
     - Abstract with pins and blockages
     - All
     - ``make tile-views``, ``flow/views.tcl`` with the SS session
   * - ``abt_tile/abt_tile_ss.lib``
     - Timing model
     - SS (0.63 V, 100 C), function mode, ``scan_en`` left free
     - ``make tile-views``, ``flow/views.tcl``
   * - ``abt_tile/abt_tile_tt.lib``
     - Timing model
     - TT (0.70 V, 25 C), as SS
     - ``make tile-views``, ``flow/views.tcl``
   * - ``abt_tile/abt_tile_ff.lib``
     - Timing model
     - FF (0.77 V, 0 C), as SS
     - ``make tile-views``, ``flow/views.tcl``
   * - ``abt_tile/abt_tile.v``
     - Routed netlist with scan, without taps and fill
     - All
     - ``make tile-finish``, ``flow/finish.tcl``
   * - ``abt_tile/abt_tile.spef``
     - Extracted parasitics
     - All corners (the kit has one set of extraction rules)
     - ``make tile-finish``, ``flow/finish.tcl``
   * - ``abt_tile/abt_tile_func.sdc``
     - Standalone constraints, written from the final database with the
       port budgets' reference resolved
     - Function mode
     - ``make handoff``, ``flow/write_sdc.tcl``
   * - ``abt_tile/abt_tile_shift.sdc``
     - As above
     - Shift mode
     - ``make handoff``, ``flow/write_sdc.tcl``
   * - ``abt_top/abt_top.gds``
     - The block's layout with the sixteen tiles merged in from their GDS
       and the SRAMs as empty cells
     - All
     - ``make eco-gds``, ``flow/top_gds.py``
   * - ``abt_top/abt_top.lef``
     - Abstract with pins and blockages
     - All
     - ``make eco-views``, ``flow/views.tcl`` with the SS session
   * - ``abt_top/abt_top_ss.lib``
     - Timing model of the block, on the tile's SS model and the SRAMs'
       typical views
     - SS, function mode, ``scan_en`` left free
     - ``make eco-views``, ``flow/views.tcl``
   * - ``abt_top/abt_top_tt.lib``
     - As above, on the tile's TT model
     - TT, as SS
     - ``make eco-views``, ``flow/views.tcl``
   * - ``abt_top/abt_top_ff.lib``
     - As above, on the tile's FF model
     - FF, as SS
     - ``make eco-views``, ``flow/views.tcl``
   * - ``abt_top/abt_top.v``
     - Routed netlist of the top with scan, the tiles as instances, without
       taps, fill and decaps
     - All
     - ``make eco-finish``, ``flow/top_finish.tcl`` after the ECO
   * - ``abt_top/abt_top.spef``
     - Extracted parasitics of the top alone
     - All corners
     - ``make eco-finish``, ``flow/top_finish.tcl`` after the ECO
   * - ``abt_top/abt_top_func.sdc``
     - Standalone constraints, written from the final database with the
       port budgets' reference resolved
     - Function mode
     - ``make handoff``, ``flow/write_sdc.tcl``
   * - ``abt_top/abt_top_shift.sdc``
     - As above
     - Shift mode
     - ``make handoff``, ``flow/write_sdc.tcl``
   * - ``vt_report.txt``
     - Placed cells by threshold voltage for the tile, the top's own cells
       and the block, and their leakage before and after recovery (section
       Vt report)
     - All
     - ``make vt-shares``, ``checks/vt_shares.py``
   * - ``SHA256SUMS``
     - Sums of every other file in the folder
     - All
     - ``make handoff``

Each timing model is written in a session of its own corner, from the
function mode constraints without their driving cells. ``scan_en`` is left
free in them, so the same models serve shift timing. To time the block flat,
read ``abt_tile.spef`` once for each placement under the placement's name,
beside ``abt_top.spef``.

The project's own constraints (``sdc/``) take the reference of the port
budgets from a helper of the sign-off installation, so they are not handed
off. The standalone constraints are written from each level's final
database with that reference resolved, the register nearest the mean clock
arrival at both the slow and the fast corner, so they need nothing but the
design. ``make sdc-views`` reads each one back on the routed netlist with
the sign-off's own extraction of each corner and compares its worst slacks
with sign-off's. On release 1.1's layouts they agree within 1 ps on hold at
both levels and on the tile's setup, and the top's functional setup reads
back 6.6 ps under sign-off, on ``scan_out[56]`` from ``u_tile_14``. A port
budget counts from its reference register at the late clock arrival for
launch and the early one for capture, so a port to port path reads back
the register's spread under sign-off. In shift mode the top's path from
``rst_n`` to ``mask_wr_ready`` reads back 55.4 ps under, against a spread
of 55.5 ps at SS. On the flow's extraction (run 20) the top's functional
hold read back 3.77 ps over sign-off, on a scan hop that no port budget
touches, which was the difference between the two extractions.

The top's timing models leave out every exception with ``-to`` or
``-through``. These are the bounds on the resets (section Clocks and
resets) and the bounds on the crossings between ``clk`` and
``ring_clk`` (one ``clk`` period in function mode and one shift period in
shift mode, each direction, with no hold check). The models may therefore
time these paths tighter than the block does, and the chip should take the
bounds from the block's constraints. On the same extraction the tile's
models agree with the tile's netlist at its pins. Through the SS model,
``u_tile_15/stat_l[27]`` read +21.56 ps of setup against +21.52 ps flat,
and through the FF model its hold read +280.49 ps against +280.50 ps
(run 17, release 1.0's layouts). In release 1.0 the top's sign-off, with
the tiles as models, read 13.6 ps less at the tile pins than the flat
timing, because the flow's extraction had no via resistance. With the via
resistance in the flow (run 19), the sign-off reads +27.9 ps on
``stat_d[4]`` into ``u_tile_15`` through the models and the flat timing
+34.9 ps on the same bus, +26.7 ps on ``stat_l``. The 7.0 ps left on
``stat_d`` is the sign-off's own extraction of the top against the flow's;
it was not brought within 5 ps. Over the registers that can serve as the
reference of the port budgets, the flat timing reads +19.2 ps of setup at
SS, on ``scan_out[56]`` from ``u_tile_14`` under the nominal budget of
100 ps, which binds nothing in function mode because ``scan_en`` is held
low and the chain carries nothing that a receiver samples.

Releases
========

Each release builds from its own commit. Its sign-off of record is one
``make signoff`` in a fresh clone of that commit, and ``signoff run
--release`` then checks the release bars on that build, with nothing left
unrun. Run numbers refer to ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 22 30

   * - Release
     - Commit
     - Period at SS
     - Sign-off of record, release run
     - Hand-off
   * - 1.5, spare cells and a metal fix
     - ``4977f5c``
     - 889 ps (``abt_tile_spares``, ``abt_top_spares``,
       ``abt_top_metal_eco``, releases 1.2 to 1.4)
     - Run 37; run 38 (``abt_tile_spares``)
     - ``build/handoff/release_1.5`` and ``release_1.5_metal``
   * - 1.4, 12 tiles
     - ``b9c0fe4``
     - 889 ps (``abt_top12``, releases 1.2 and 1.3)
     - Runs 31 and 32 (``abt_top12``)
     - ``build/handoff/abt_top12``
   * - 1.3, 1.2 GHz
     - ``ca7453d``
     - 833 ps (grade), 889 ps (release 1.2)
     - Runs 27 and 28 (the grade)
     - ``build/handoff/grade_1200`` and ``release_1.2``
   * - 1.2
     - ``f876aa6``
     - 889 ps
     - Runs 23 and 24 (both levels)
     - ``build/handoff/``
   * - 1.1
     - ``227733d``
     - 889 ps
     - Runs 20 and 21 (both levels)
     - ``build/handoff/``
   * - 1.0
     - ``581de4d``
     - 889 ps
     - Runs 15 and 16 (both levels)
     - ``build/handoff/``

From release 1.2 on, each release rebuilds the levels of the releases
before it from the same sources and scripts, with byte-identical layouts,
and adds its own.

The hand-off holds, for each level, the GDS, the LEF abstract, Liberty
timing models at SS, TT and FF, the routed netlist, the extracted
parasitics and standalone constraints of the function and shift modes,
with the Vt report (shares and leakage) beside them (section Hand-off
files). The SRAMs in it are the kit's placeholder macros, so every figure
through them is an estimate (section Estimates), and the open items,
which ``signoff/pending`` lists, stand at each release.

Releases 1.0 and 1.1
--------------------

Release 1.0 (``581de4d``) is the block as specified, routed to GDS and
signed off from a clean checkout (run 15), with the release bars passed at
both levels (run 16). Its RTL is frozen at commit ``bb6026e``. Release 1.1
(``227733d``) recovered margin at the top, with the same RTL, benches and
ports as release 1.0, and was signed off the same way (runs 20 and 21).
Its figures are in runs 19 and 20. It closed the following.

* Setup margin. The flow's extraction counts via resistance as the
  sign-off's does, and recovery keeps 25 ps, so the top reads +28.3 ps and
  the flat timing +19.2 ps over every reference pick (runs 19 and 22).
* Clock trees. The SRAMs hang on a subtree of the registers' tree, 3.4 ps
  apart and 2 ps after the registers at SS, against 90 ps apart in release
  1.0.
* Hold. The repairs mend only the ends that miss, and the clocked inputs'
  port buffers are delay cells, so the top holds 2,219 hold buffers instead
  of 5,132.
* Static IR at the top. 1.42% on VDD and 1.45% on VSS with M6 at half pitch
  over the tiles (runs 18 and 19), within the 1.8% margin.
* Leakage recovery at both levels, SLVT 0% and RVT above 78%, with the Vt
  report at SS, TT and FF (run 19).
* Flat timing. The check takes the worst over every register within 3.5 ps
  of the mean arrival as the port budgets' reference (run 17).

Release 1.2
-----------

Release 1.2 (``f876aa6``) added ``CONTROL[1]`` keep_all as a functional ECO
on release 1.1's routed top, with the tile unchanged (``eco/keep_all/``,
runs 22 to 24). It builds release 1.1's top from the same frozen sources
and scripts, and then makes the ECO on that database (specification and
these notes, sections Release 1.2 ECO). Its hand-off carries the ECO's top
views and release 1.1's tile views, whose sums ``make eco-tile-unchanged``
compares with release 1.1's.

keep_all was specified with its window of doubt and its collisions with
hold and the resets (interface description, section Keep all), reviewed
before the RTL was written (design review, K1 to K8), modelled, and tested
at the top in the existing twelve runs with full line and branch coverage.
Release 1.1's layout took it as a scripted ECO (run 22): 52 cells, none of
release 1.1's moved, 103 nets routed again, both proofs passing, the
tile's views unchanged by their sums, and every release 1.1 target still
met. Run 22's record gives the ECO's change, the touched paths before and
after and every figure against release 1.1.

Release 1.2 also closed the following.

* Standalone constraints. Timed on the routed netlist with the sign-off's
  own extraction, they read back within 1 ps of sign-off on hold at both
  levels and 7.0 ps under it on the top's functional setup (``make
  sdc-views``, run 22). Release 1.1's sign-off of record had failed this
  check on the flow's extraction.
* Mutants. The surviving mutants of release 1.2's draws, and the two
  surviving hand-made mutants of the keep_all synchronizer (its reset
  removed, its reset value inverted), are proved equivalent at the ports
  of the smallest unit that bounds them (``make proofs``, outside CI,
  result in ``tests/proofs/mutants.result``).

Release 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 (``ca7453d``) added the speed grade at 833 ps (1.2 GHz), with
release 1.2's function, ports, outline and pins, as a second layout of both
levels (``abt_tile_1200``, ``abt_top_1200``) from the same scripts, with
the core period as the constraints' one parameter (runs 25 to 28). It was
planned in the specification (section Speed grade of 1.2 GHz) and reviewed
before its flow changes (design review, S1 to S16). Both levels were signed
off at 833 ps (run 26), the project's checks pass on it, its footprint is
equal to release 1.2's by ``make footprint``, it has its own hand-off
folder, and releases 1.1 and 1.2 still build byte-identical. Its hand-off
carries release 1.2 and the grade, one folder each (section Speed grade of
1.2 GHz). The sign-off of record (run 27) rebuilt the tile, release 1.1's
top, the ECO and both levels of the grade from a clean checkout and gave
SIGNOFF PASS at all four levels, and run 28 passed the grade's release
bars.

Release 1.4, the 12-tile derivative
-----------------------------------

Release 1.4 (``b9c0fe4``) adds ``abt_top12``, release 1.2's function
(keep_all included) at 889 ps with twelve tiles: 24 lanes, 768-bit score
buses, a 384-bit gradient bus, 53 scan chains and 5,504 cycles for a
128 x 1,024 score tile, around twelve placements of release 1.2's tile,
unchanged, in its own L of 570.240 x 237.600 µm (135,490 µm² against
136,000). Its RTL is a patch of its own on a copy of the keep_all sources,
with exactly twelve tiles (``derivatives/abt_top12/``). The floorplan, the
anchors and the scan chain numbers now come from the design, which chose 9
south and 3 north tiles and a hub of four SRAM columns two high (section
12-tile derivative).

The derivative was planned in the specification (section 12-tile
derivative) with its interface bounds at 24 lanes, and reviewed with its
RTL patch by a review with no part in either (design review, D1 to D8). It
was laid out from the same scripts, which now take the tile count, rows,
hub shape and scan chains from the design, and signed off in the working
checkout (run 30: setup +33.4 ps, hold +6.8 ps, 201.24 mW, IR 1.59% and
1.51%), with every mission target met but the register clock latency.
Its checks pass (``make top12-checks``): scan shift through 53 chains,
flat timing over twelve placements, Vt, reset, constraint views, the
tile's footprint and hand-off files equal to release 1.2's, and its placed
and routed netlists proved equal to its RTL. Its own hand-off folder
(``build/handoff/abt_top12``) has an abstract that leaves the notch free,
and holds its top's files and release 1.2's tile files, equal to theirs by
sum. The five 16-tile layouts still build byte-identical.

The bench was opened and made exact in this release. One source serves 16
and 12 tiles, with a ring write's response and the first beat after a core
reset (edge B+5) checked exactly at the interface's edges, and with the
row's wrapped last beat, offsets 1,000 to 1,023 and the mask write's wait
during a bank-0 pass at 24 lanes. Every released level passes it, and the
grade's ``zero_3`` mutant is killed by a special-value case.

The flat timing's untraced gap of release 1.3 was a term of the router's
timer that the sign-off's has not (run 29). The grade's +12.1 ps inside
``u_tile_14`` was that term, for inputs that switch together, which fell
on that tile's exp2 path by placement. The check now times the inputs of a
gate one at a time, as the sign-off's timer does, and the paths within
each placement must read alike in all sixteen. The tile's own paths now
read +25.2 ps in every placement, and the block +14.5 ps over the picks.

One ``make signoff`` in a fresh clone of the release commit (run 31, the
sign-off of record) rebuilt every level of releases 1.2, 1.3 and 1.4 from
an empty build folder with byte-identical layouts, gave SIGNOFF PASS at
``abt_tile``, ``abt_top_eco``, ``abt_tile_1200``, ``abt_top_1200`` and
``abt_top12``, passed every project check of release 1.2, the grade and
the derivative, and exited 0 in 6,425 s. ``signoff run --release`` then
passed at ``abt_top12`` on that build, with release true and nothing
unrun (run 32).

Targets by release
------------------

The table gives every target of releases 1.2 to 1.4 against its measured
figure.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Target
     - Specification
     - Release 1.2 (runs 22, 23)
     - Grade 1200 (runs 26, 27)
     - Derivative abt_top12 (runs 30, 31)
   * - Sign-off of abt_tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (run 23)
     - SIGNOFF PASS, 27 checks
     - release 1.2's tile, unchanged
   * - Sign-off of abt_top
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks (run 23)
     - SIGNOFF PASS, 29 checks
     - abt_top12: SIGNOFF PASS, 29 checks
   * - Project checks, every one passing
     - all
     - 10 checks, 8 self-tests (run 27)
     - 6 checks, 7 self-tests (run 27)
     - 9 checks, 9 self-tests (run 31)
   * - Footprint against release 1.2
     - outline and pins equal
     - n/a
     - equal at both levels
     - tile equal; top has its own
   * - ECO: release 1.1 cells moved, removed
     - 0
     - 0 and 0 (1 resized)
     - n/a
     - n/a
   * - ECO: cells added, nets routed again
     - none set
     - 52 and 103
     - n/a
     - n/a
   * - ECO: proofs, new RTL and release 1.1
     - both equivalent
     - both equivalent
     - n/a
     - placed, routed netlist: equivalent
   * - Tile views against release 1.1
     - equal sums
     - 9 of 9 files equal
     - n/a
     - 9 of 9 equal to release 1.2's
   * - Core clock at SS, 0.63 V, 100 C
     - 889 ps, grade 833 ps
     - tile +28.3 ps, top +28.3 ps
     - tile +29.0 ps, top +25.9 ps
     - top +33.4 ps
   * - Setup margin asked for release 1.1
     - tile +20, top +15 ps
     - met
     - met
     - met
   * - Hold at every corner
     - 0 ps or more
     - tile +8.3 ps, top +3.7 ps (FF)
     - tile +7.8 ps, top +4.2 ps (FF)
     - top +6.8 ps (FF)
   * - Flat timing over the reference picks
     - +15 ps setup, 0 hold; 0, 0 grade, abt_top12
     - +19.2 ps (SS), +4.2 ps (FF)
     - +14.5 (SS), +3.6 ps (FF), run 29
     - +5.6 ps (SS), +5.0 ps (FF)
   * - Static IR drop, per rail
     - 3% (1% tile, 2% top)
     - tile 0.15%, top 1.41% / 1.45%
     - tile 0.16%, top 1.53% / 1.57%
     - top 1.59% / 1.51%
   * - IR margin asked for release 1.1
     - top 1.8% at most
     - met
     - met
     - met
   * - Top registers' clock latency at SS
     - 300 ps at most
     - 351.8 ps: missed (release 1.1's)
     - 320.0 ps, skew 30.4 ps: missed
     - 343.7 ps, skew 23.5 ps: missed
   * - SRAM clock skew at SS
     - 30 ps at most
     - 3.4 ps (release 1.1's tree)
     - 3.0 ps, 2.2 ps after the registers
     - 26.4 ps, 11.9 ps before the registers
   * - Clock-pin slew, every corner and mode
     - 60 ps at most (ours)
     - 43.4 ps at worst (SS)
     - 34.3 ps at worst (SS)
     - 41.0 ps at worst (SS)
   * - Top hold buffers
     - 2,600 at most
     - 2,219
     - 2,493
     - 2,042
   * - Power at the workload
     - 252.9 mW; grade 280; abt_top12 205
     - 252.18 mW
     - 271.75 mW
     - 201.24 mW
   * - SLVT share, per tile and block
     - 25% at most
     - 0% and 0%
     - 5.0% and 4.7%
     - 0% and 0%
   * - RVT share, per tile and block
     - 35% at least
     - tile 78.9%, block 80.2%
     - tile 72.1%, block 73.8%
     - tile 78.9%, block 80.3%
   * - Leakage at SS, logic cells
     - none set
     - tile 55.6 uW, block 946 uW
     - tile 145.6 uW, block 2,501 uW
     - tile 55.6 uW, block 713 uW
   * - Latency, beat to gradient
     - 22 cycles at most
     - 16 cycles
     - 16 cycles
     - 16 cycles
   * - Throughput, 128 x 1,024 score tile
     - 4,096 cycles; abt_top12 5,504
     - 4,096 cycles
     - 4,096 cycles
     - 5,504 cycles
   * - Die area, tile and top
     - 4,170 and 155,914 um2; abt_top12 136,000
     - 4,170 and 155,913 um2
     - 4,170 and 155,913 um2
     - 4,170 and 135,490 um2
   * - Channels between tiles
     - 12 um at most
     - 11.934 um
     - 11.934 um
     - 11.934 um
   * - Lines and branches covered
     - 90%
     - 100% and 100%, both levels
     - 100% and 100%, both levels
     - 100% and 100% at abt_top12
   * - Mutants caught, tile and top
     - 85%, 70% in control
     - 29 of 30 each, 100% in control
     - 29 and 28 of 30, 100% in control
     - 30 of 30 at abt_top12, 100% in control
   * - Tile cells (estimate)
     - 26,000
     - 15,052 synthesized, 16,590 placed
     - 14,956 synthesized, 16,889 placed
     - release 1.2's tile
   * - Top's own cells (estimate)
     - 14,000
     - 7,589 synthesized, 20,924 placed
     - 7,589 synthesized, 21,216 placed
     - 6,239 synthesized, 16,821 placed

Release 1.2's column comes from runs 22 and 23, with its project checks
from run 27. Its tile is release 1.1's, so its tile figures are run 19's,
and release 1.1's own figures are in runs 19 and 20. The
grade's column is the sign-off of its two levels in the working checkout
(run 26), on layouts byte-identical to those of the sign-off of record
(run 27). The grade's period and its power ceiling are its own, and so is
its flat-timing target of 0 ps at both corners. The derivative's column is
the sign-off of ``abt_top12`` in the working checkout (run 30) and the
project's checks of the sign-off of record (run 31). Its tile is release
1.2's, so the tile's figures in it are release 1.2's.

The RTL is release 1.0's, frozen at commit ``bb6026e``, with the keep_all
patch of release 1.2 applied to a copy, which is also the grade's RTL. The
derivative's RTL is that copy with a patch of its own
(``derivatives/abt_top12/``). The cell estimates were first guesses, and
nothing is added to reach the planned 430,000.

Building the releases
---------------------

Besides the targets that the README lists, these build and check the
releases' own levels.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``make eco-finish``
     - Release 1.1's top, then the keep_all ECO on it, in
       ``build/abt_top_eco``
   * - ``make eco-equiv-rtl``
     - The ECO's netlist proved equal to the new RTL
   * - ``make eco-equiv-base``
     - The same, keep_all tied to 0, against release 1.1's routed netlist
   * - ``make eco-compare``
     - What the ECO changed: cells, nets, wires, GDS layers
   * - ``make GRADE=1200 ...``
     - Any of ``tile-gds``, ``top-gds``, ``top-views`` and ``checks`` for
       the 1.2 GHz grade, in ``build/abt_tile_1200`` and
       ``build/abt_top_1200``
   * - ``make footprint``
     - Both levels' abstracts against release 1.2's outline and pins (with
       ``GRADE=1200``, the grade's)
   * - ``make top12-checks``
     - The project's checks and the derivative's own, on ``abt_top12`` and
       release 1.2's tile
   * - ``make proofs``
     - Equivalence proofs of the surviving mutants
   * - ``make clock-report``
     - Clock latency and skew at SS, TT and FF
   * - ``make flat-gap``
     - The flat timing's worst path within a tile placement, part by part
       against the tile alone and its sign-off (run 29)
   * - ``make leakage``
     - Leakage before and after recovery, per corner

``make handoff`` writes both levels' views of both grades and of the
12-tile derivative. ``make signoff`` rebuilds every level of both grades
and the derivative, makes the ECO, and signs them all off and checks them.

Without ``GRADE``, the checks and the hand-off read release 1.2's top, the
ECO's, from ``build/abt_top_eco``. With ``GRADE=1200`` they read the
grade's tile and top and its sign-off runs. Release 1.1's frozen top is
checked with ``make checks TOP_BUILD=build/abt_top TOP_RTL="..."
TOP_SIGNOFF_NAME=abt_top``. The three variables give its folder, its RTL
file list and its sign-off run. The checks take the top's cell name and
its tile placements from its routed DEF.

``make top12-checks`` runs them at the 12-tile derivative, with
``TOP_BUILD=build/abt_top12``, its patched RTL, its sign-off run and
``TILE_BUILD=build/abt_tile``, and writes into folders ending in
``_top12``. It adds the derivative's own checks: its routed and placed
netlists proved equal to its RTL, and its tile's hand-off files equal to
release 1.2's by sum, each with a self-test. The footprint check compares
the tile alone there, since the derivative's abstract has no release to
match. These checks read both builds as they are and never start a layout
stage, so ``make signoff`` builds the derivative, its leakage report and
its sign-off run first.

=======================
kentledge-abt interface
=======================

The block is seen through five interfaces. The score stream comes in and the
gradient stream goes out on the south edge, mask writes arrive on the notch
edges, and statistics loads and the register ring use the west edge. The
first four run on ``clk`` and the ring on ``ring_clk``. This description gives
what is seen at every port, fully enough to verify the block from it, and the
outcome wherever two requests meet on one address or resource.

Conventions
===========

Edge n is a rising edge of the port's clock, and cycle n is the clock period
that follows edge n. So a register loaded at edge n shows its new value in
cycle n.

A valid and ready handshake transfers at an edge at which both are high.
Inputs only need to be stable around that edge. A source may raise or drop
valid at any edge and need not hold it until ready is high. Every output
marked "register" below comes straight from a flop. Each ready, and
``grad_valid``, is the AND of its own flop and the synchronized core reset,
which is a flop as well, so none of them depends on an input.

Ports of abt_top
================

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps (833 ps in the 1.2 GHz grade). In function mode
       ``clk`` may run slower than rated, but not slower than ``ring_clk``
       (5 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 5 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate. 0 in
       function mode.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, where each reset synchronizer's output follows its
       reset port directly. 0 in function mode.
   * - ``scan_in``
     - in
     - 69
     -
     - Scan chain inputs, stitched at layout and unread in the RTL.
   * - ``scan_out``
     - out
     - 69
     -
     - Scan chain outputs, driven at layout and tied to 0 in the RTL.
   * - ``score_valid``
     - in
     - 1
     - ``clk``
     - A score beat is offered.
   * - ``score_ready``
     - out
     - 1
     - ``clk``
     - Flop and reset, see section Conventions. The block takes a beat at
       this edge.
   * - ``score_row``
     - in
     - 7
     - ``clk``
     - Row of the beat.
   * - ``score_col``
     - in
     - 10
     - ``clk``
     - Column offset c of lane 0. Lane i covers column (c + i) mod 1024.
   * - ``score_s``
     - in
     - 1024
     - ``clk``
     - S of lane i in bits [32i+31:32i], FP32, in base-2 units.
   * - ``score_dp``
     - in
     - 1024
     - ``clk``
     - dP of lane i in bits [32i+31:32i], FP32.
   * - ``grad_valid``
     - out
     - 1
     - ``clk``
     - Flop and reset, see section Conventions. ``grad_data`` holds a beat's
       gradients in this cycle.
   * - ``grad_data``
     - out
     - 512
     - ``clk``
     - Registers. dS of lane i in bits [16i+15:16i], BF16.
   * - ``grad_credit``
     - in
     - 1
     - ``clk``
     - One cycle high returns one credit.
   * - ``mask_wr_valid``
     - in
     - 1
     - ``clk``
     - A mask word is offered.
   * - ``mask_wr_ready``
     - out
     - 1
     - ``clk``
     - Flop and reset, see section Conventions. The write buffer is empty.
   * - ``mask_wr_addr``
     - in
     - 11
     - ``clk``
     - Word index g = row*16 + column/64.
   * - ``mask_wr_data``
     - in
     - 64
     - ``clk``
     - Bit j is the keep bit (1 = kept) of column (g mod 16)*64 + j of row
       g div 16.
   * - ``stat_wr_valid``
     - in
     - 1
     - ``clk``
     - A row's statistics are offered.
   * - ``stat_wr_ready``
     - out
     - 1
     - ``clk``
     - Flop and reset, see section Conventions. The load buffer is empty.
   * - ``stat_wr_row``
     - in
     - 7
     - ``clk``
     - Row to load.
   * - ``stat_wr_data``
     - in
     - 64
     - ``clk``
     - L' in bits [31:0] and D' in bits [63:32], FP32 each.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A flit arrives. Each cycle with valid high is one flit.
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - Incoming flit.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Register. A flit leaves in this cycle.
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - Registers. Outgoing flit.

In function mode ``scan_en`` and ``test_mode`` must be 0. The RTL drives
``scan_out`` to 0, so a simulation of the RTL sees 0 there.

Port timing
-----------

The neighbours of the block set the budgets below, in function mode. Each
applies to the inputs and the outputs of its interface alike, with a minimum
delay of 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive
4 fF. The last column is what is left inside the block after the budget and
27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 16 20

   * - Interface
     - Ports
     - Clock
     - Budget
     - Left inside
   * - Scores
     - ``score_*``
     - ``clk``
     - 356 ps
     - 506 ps
   * - Gradients
     - ``grad_*``
     - ``clk``
     - 400 ps
     - 462 ps
   * - Mask writes
     - ``mask_wr_*``
     - ``clk``
     - 311 ps
     - 551 ps
   * - Statistics loads
     - ``stat_wr_*``
     - ``clk``
     - 444 ps
     - 418 ps
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - 2.473 ns
   * - Scan chains 0 to 67
     - ``scan_in[67:0]``, ``scan_out[67:0]``
     - ``clk``
     - 100 ps, nominal
     - 762 ps
   * - Scan chain 68
     - ``scan_in[68]``, ``scan_out[68]``
     - ``ring_clk``
     - 1.5 ns
     - 3.473 ns

The 1.2 GHz grade (833 ps) keeps each budget's share of the period, scaled
from these and rounded up to the ps. Its ring and scan budgets are the same.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Interface, at 833 ps
     - Budget
     - Left inside
   * - Scores
     - 334 ps
     - 472 ps
   * - Gradients
     - 375 ps
     - 431 ps
   * - Mask writes
     - 292 ps
     - 514 ps
   * - Statistics loads
     - 417 ps
     - 389 ps
   * - Scan chains 0 to 67
     - 100 ps, nominal
     - 706 ps

The statistics load pins are on the west edge and their registers in the hub,
so the 418 ps left inside pays for the wire to the hub (the specification,
section Regions). The scan chains carry nothing while ``scan_en`` is low, so
in function mode the ``clk`` chains keep a nominal 100 ps, which keeps their
long wires to the eastern tiles constrained, and the ring chain keeps 30% of
its clock's period. ``scan_en`` and ``test_mode`` are held at 0 and not timed.
The resets are asynchronous, so each is bounded by a maximum delay to its
synchronizer (one core period for ``rst_n``, 889 or 833 ps, and 2.5 ns for
``ring_rst_n``), with its
hold check false.

In the shift mode both clocks run at 10 ns and ``test_mode`` is held at 1.
The tester keeps 30% of the period (3 ns) outside on every port, the scan
ports and ``scan_en`` included, with a minimum of 0, which leaves 6.973 ns
inside. The resets then reach their registers directly and are timed like the
other inputs.

Ports of abt_top12
------------------

The 12-tile derivative, ``abt_top12``, has the ports of ``abt_top`` with
the widths below. Every other port keeps its width, clock, edge and
budget.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - ``abt_top``
     - ``abt_top12``
   * - ``score_s``
     - 1024
     - 768
   * - ``score_dp``
     - 1024
     - 768
   * - ``grad_data``
     - 512
     - 384
   * - ``scan_in``
     - 69
     - 53
   * - ``scan_out``
     - 69
     - 53

Lane i keeps its bits in the score buses and ``grad_data`` for i = 0 to 23,
and a beat carries 24 gradients. A beat at offset c still covers columns
(c + i) mod 1024 of its row, so the beat at offset 1,008 that ends a
row-major pass carries columns 1,008 to 1,023 on lanes 0 to 15 and columns
0 to 7 of the same row on lanes 16 to 23. Those eight gradients are computed
like any other, and the matmul engine drops them (the specification,
section 12-tile derivative). Scan chains 0 to 51 run on ``clk`` with the
nominal 100 ps and chain 52 on ``ring_clk`` with 1.5 ns, and every chain
takes 3 ns in the shift mode. Section Ready gives the derivative's bounds
at 24 lanes and section Registers its ``CONFIG`` value.

Ports of abt_tile
=================

The tile is hardened once and placed sixteen times. Every port runs on
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 9 62

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, midway up the edge.
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous core reset, active low, from the top's reset
       synchronizer. The tile re-registers it once.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable and clock gate test enable.
   * - ``scan_in``
     - in
     - 4
     - west
     - Chain inputs, unread in the RTL.
   * - ``scan_out``
     - out
     - 4
     - west
     - Chain outputs, tied to 0 in the RTL.
   * - ``lane_valid``
     - in
     - 1
     - south
     - The lane data in this cycle belong to a beat.
   * - ``lane_s``
     - in
     - 64
     - south
     - S of lane 0 in [31:0] and of lane 1 in [63:32].
   * - ``lane_dp``
     - in
     - 64
     - south
     - dP of lane 0 in [31:0] and of lane 1 in [63:32].
   * - ``stat_l``
     - in
     - 32
     - north
     - L' of the beat's row.
   * - ``stat_d``
     - in
     - 32
     - north
     - D' of the beat's row.
   * - ``keep``
     - in
     - 2
     - north
     - Keep bit of lane 0 in [0] and of lane 1 in [1].
   * - ``grad``
     - out
     - 32
     - south
     - Output register. dS of lane 0 in [15:0] and of lane 1 in [31:16].

Tile t takes lanes 2t and 2t+1. Its ``lane_s`` and ``lane_dp`` carry bits
[64t+63:64t] of the beat's S and dP, its ``keep`` carries keep bits 2t+1 and
2t, and its ``grad`` goes to ``grad_data[32t+31:32t]``.

Take the lane data and ``lane_valid`` presented in cycle n, so registered at
edge n+1. The tile expects ``stat_l``, ``stat_d`` and ``keep`` of the same
beat in cycle n+2 (registered at edge n+3). ``grad`` shows that beat's result
from edge n+15 on and holds it until the result of the next valid beat is
loaded. Every tile stage register loads only when its stage holds a valid
beat, so with ``lane_valid`` low no register changes apart from the valid
bits. One cycle of ``rst_n`` low clears every valid bit, one edge later than
the top because of the re-register. The datapath registers have no reset.

The tile's port budgets (65% of the period on every input except ``clk`` and
on ``grad``) are derived in the specification, section Tile port budgets.

Score and gradient streams
==========================

A beat accepted at edge k gives ``grad_valid`` high in cycle k + 16, for
exactly one cycle, with that beat's gradients on ``grad_data`` (32, or 24
in ``abt_top12``).
``grad_valid`` is low in every other cycle. The latency is the same for every
beat, whatever the traffic, the offsets or the special values. While
``grad_valid`` is low ``grad_data`` holds its last value, except in cycles
A+1 and A+2 of a core reset (section Resets at the ports), where it can take
the results of beats that the reset drops. A testbench should only check it
while ``grad_valid`` is high.

The lane arithmetic and its special values are in the specification, section
Lane arithmetic. The mapping of the mask words to banks and lanes is in its
section Memories.

Flow control
------------

``score_ready`` is high in a cycle only when all of these hold:

* the core is out of reset and the settle cycles after the reset have passed
  (see section Resets at the ports),
* the synchronized hold bit (``CONTROL[0]``) is 0,
* at least one credit is free after the updates of the previous edge.

The credit counter starts at 32 after a core reset. Each accept takes one
credit, and each edge at which ``grad_credit`` is high outside reset returns
one. Both count when they meet at one edge. A return that would take the
counter above 32 is dropped and sets ``STATUS[0]`` (``credit_overflow``),
which stays set until the next core reset. In ``abt_top_metal_eco`` a write of
1 to ``STATUS[0]`` also clears it (section Clearing the credit overflow).

Resets at the ports
===================

Let edge A be the first ``clk`` edge at which the core reset synchronizer
samples ``rst_n`` low, and edge B the first at which it samples it high
again. The synchronized reset is low in cycles A+1 through B, and the core's
registers are reset at edges A+2 through B+1. Each ready, and
``grad_valid``, is gated by the synchronized reset itself, so the ports close
in cycle A+1, one cycle before the registers reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Seen around a core reset
   * - ``score_ready``, ``mask_wr_ready``, ``stat_wr_ready``
     - Low from cycle A+1, so no transfer is taken at edge A+2 or later while
       the reset lasts.
   * - Transfers at edges A and A+1
     - Taken as usual, then lost to the reset at edge A+2. A beat gives no
       gradient. A mask write or statistics load is lost unless it was
       written into its macro at edge A+1, which a write or load taken at
       edge A can be when its macro is not read in cycle A.
   * - ``grad_valid``
     - A beat accepted at an edge up to A-16 gives its gradient as usual.
       Beats accepted from A-15 to A+1 are dropped and give no
       ``grad_valid``. ``grad_valid`` is low from cycle A+1 until the first
       beat after the reset comes out.
   * - Waiting mask write or statistics load
     - Kept if it was written into its macro at an edge up to A+1, and
       dropped otherwise. The SRAM contents are kept.
   * - ``mask_wr_ready``, ``stat_wr_ready`` after the reset
     - High again in cycle B+2, so the first transfer can happen at edge
       B+3.
   * - ``score_ready`` after the reset
     - Also waits for the hold synchronizer, which resets to 1. With the
       hold bit clear and a free credit (32 after the reset) it is high in
       cycle B+4, so the first beat can be accepted at edge B+5.
   * - ``grad_credit``
     - Ignored at edges A+2 through B+1 and counted from edge B+2 on.
   * - Credit counter
     - 32 from cycle A+2, and ``credit_overflow`` is 0.
   * - First beat after the reset
     - Always a row start.
   * - ``BEATS``, ``STALLS``
     - 0 after the reset. ``STALLS`` counts from cycle B+1 on, settle cycles
       included.

Let A\ :sub:`r` and B\ :sub:`r` be the ``ring_clk`` edges at which
``ring_rst_n`` is first sampled low and first sampled high again. The node's
registers are reset at edges A\ :sub:`r`\ +2 through B\ :sub:`r`\ +1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Seen around a ring reset
   * - ``ring_in``
     - A flit registered at edge A\ :sub:`r` or before and passed on leaves
       as usual. Flits arriving at edges A\ :sub:`r`\ +1 through
       B\ :sub:`r`\ +1 are lost, and so is a response that would leave in
       cycle A\ :sub:`r`\ +2 or later. Flits are taken again from edge
       B\ :sub:`r`\ +2.
   * - ``ring_out_valid``
     - Low from cycle A\ :sub:`r`\ +2 through B\ :sub:`r`\ +1.
   * - ``CONTROL``
     - 0 from edge A\ :sub:`r`\ +2, so the hold bit is released.
       ``score_ready`` can rise again within four ``clk`` cycles of the
       register changing.
   * - Counter read in progress
     - Dropped, with no response.
   * - Core
     - Keeps running. Beats, writes, loads and credits are not affected.

Each reset alone leaves the other domain running. The specification, section
Resets, gives the minimum length of each reset and the reasons for it.

Ready
=====

How long each ready can stay low:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Ready
     - Low while
   * - ``score_ready``
     - The core is in reset, and for the settle cycles after it (see section
       Resets at the ports). The hold bit is set, as its synchronizer
       follows it: low within four ``clk`` cycles of the register changing
       to 1, and free to rise again within four ``clk`` cycles of the
       register changing to 0. No credit is free.
       There is no bound of its own, since it follows the receiver's credits
       and the hold bit.
   * - ``mask_wr_ready``
     - The core is in reset (cycles A+1 through B+1). After a write
       accepted at edge j it is low in cycle j and in every following cycle
       in which the beat in the score port registers reads the waiting
       write's bank.
   * - ``stat_wr_ready``
     - The core is in reset (cycles A+1 through B+1). After a load accepted
       at edge j it is low in cycle j and in every following cycle in which
       the beat in the score port registers is a row start.

Precisely, a mask write accepted at edge j is written into its bank at the
first edge e > j such that the beat accepted at edge e-1, if any, reads
neither w0 nor w1 from that bank. ``mask_wr_ready`` is high again in cycle e,
so the fastest rate is one write every two cycles. A statistics load accepted
at edge j is written at the first edge e > j such that the beat accepted at
edge e-1, if any, is not a row start, and ``stat_wr_ready`` is high again in
cycle e.

Neither wait has a bound of its own. Each beat that reads the waiting word's
bank (or, for a load, starts a row) delays the write by one more cycle.
These streams show the range.

* At 32 lanes, row by row at offsets 0, 32, 64 and so on, each bank is read
  by two successive beats in sixteen, and each row has one row start in 32
  beats. A write waits at most two cycles (``mask_wr_ready`` low for at
  most three), and a load at most one (``stat_wr_ready`` low for at most
  two).
* At 24 lanes (``abt_top12``), row by row at offsets 0, 24, 48 and so on up
  to 1,008, a beat also reads the next word when c[5:0] is above 40, and
  up to four successive beats read one bank. A write waits at most four
  cycles (``mask_wr_ready`` low for at most five). A load still waits at
  most one cycle, with one row start in 43 beats.
* In a pass down one column (a fixed offset, rows 0 to 127), every beat reads
  the same bank and every beat is a row start. A write or a load accepted
  with the first beat waits 128 cycles, and its ready is low for 129.

For example, at 24 lanes take a write to bank 0 accepted at edge j
together with the beat at offset 1,008 of row r, which reads word 15 (bank
7) and word 0 (bank 0) of row r. The beats at offsets 0, 24 and 48 of row
r+1, accepted at edges j+1 to j+3, read word 0 of that row, also in bank 0.
The beat at 72, accepted at edge j+4, reads only bank 1, so the write goes
into bank 0 at edge j+5, and ``mask_wr_ready`` is low in cycles j to j+4
and high again in cycle j+5. Offsets 48, 72, 96 and 120 of any row read
bank 1 in the same way.

Where requests meet
===================

A beat "sees" a mask write when its keep bits come from the written word, and
a row start sees a load when it takes the loaded L' and D'.

Mask writes and reads
---------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write and a beat that reads the same word, accepted at the same
       edge k
     - The beat sees the write. The write is held back by that read and goes
       into its bank later.
   * - A write accepted at edge j, still waiting, and a beat accepted at
       edge k > j that reads the same word (as w0 or w1)
     - The beat sees the write, from the buffer.
   * - A beat accepted at edge k and a write to its word accepted at a later
       edge
     - The beat does not see the write, even while its data are still being
       read.
   * - A waiting write and a beat that reads another word of the same bank
     - The read goes first and the write waits one more cycle. The beat gets
       its own word unchanged.
   * - A waiting write and a beat that reads only other banks
     - The write goes into its bank at the next edge, in parallel with the
       reads.
   * - Two writes to the same word
     - The second can only be accepted after the first has been written, so
       the later write wins.
   * - A word written with fewer ones than before (for example all ones,
       then all zeros)
     - Reads give the new word. A write replaces the word, it does not merge.

Statistics loads and row starts
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A load of row r and a row start of row r accepted at the same edge
     - The row start sees the load, from the buffer.
   * - A load of row r waiting, and a row start of row r accepted later
     - The row start sees the load, from the buffer.
   * - A row start accepted at edge k and a load of its row accepted later
     - The row start takes the old statistics.
   * - A load of the row in use, and later beats of that row that are not
       row starts
     - The beats keep the old statistics. The load takes effect at the row's
       next row start.
   * - A waiting load and a row start of another row
     - The read goes first and the load waits one more cycle.
   * - Row 5 loaded with set A and streamed, then loaded with set B and
       streamed again from column 0
     - The first beat of the second pass is a row start (its offset is not
       above the previous one), so the second pass uses set B.
   * - A mask write and a statistics load at the same edge
     - They are independent and both proceed.

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - An accept and a credit return at the same edge
     - Both count, so the counter does not change.
   * - A credit return with the counter at 32 and no accept at that edge
     - The return is dropped, the counter stays at 32 and ``credit_overflow``
       is set.
   * - A credit return with the counter at 32 and an accept at that edge
     - Both count, the counter stays at 32 and no overflow is flagged.
   * - The last free credit taken at edge k, no return
     - ``score_ready`` is low from cycle k until a credit is returned. A
       return counted at edge e gives ``score_ready`` high in cycle e when
       the other conditions hold.
   * - A credit for a gradient from before a core reset, returned after it
     - Counted as a new credit. If the counter is full it sets
       ``credit_overflow``. The receiver's reset must prevent this (see the
       integration notes, section Credits).

Register ring
=============

The ring is a chain of nodes, one per block on the chip, and the block holds
one node. Flits travel on ``ring_in_data`` and ``ring_out_data`` in the format
below.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - data
     - Write data in a request. Read data, or the written data, in a
       response; in ``abt_top_metal_eco``, the response to a clearing
       write of ``STATUS`` carries ``STATUS`` as it stood at the clearing
       edge.
   * - [39:32]
     - address
     - Register address within the node.
   * - [40]
     - write
     - 1 for a write, 0 for a read.
   * - [41]
     - response
     - 0 in a request, 1 in a response.
   * - [42]
     - error
     - 1 in a response to an unknown address or to a write of a read-only
       register. 0 in a request.
   * - [47:43]
     - hop
     - In a request, the number of nodes still to pass before the target.
       0 in a response.

Node behaviour
--------------

The node registers every flit on ``ring_in``. A request (response = 0) with
hop = 0 is for this node. It is consumed and not passed on, and once it has
been handled the node sends a response with the same address and write bit,
response = 1, hop = 0 and the data and error bit of the table below. Every
other valid flit is passed on, a request with its hop count decremented and a
response unchanged.

Take a flit registered at edge e.

* A flit passed on leaves on ``ring_out`` in cycle e+1.
* The response to a request for ``CONFIG``, ``CONTROL`` or an unknown
  address, or to any write but a clearing write of ``STATUS``, leaves in
  cycle e+2.
* The response to a read of ``BEATS``, ``STALLS`` or ``STATUS``, and in
  ``abt_top_metal_eco`` to a clearing write of ``STATUS``, takes several
  ``ring_clk`` cycles more, because it crosses to the core and back. At the
  nominal clocks, with the core out of reset, it leaves in cycle e+6. A
  slower ``clk`` delays it, and during a core reset it waits for the reset
  to end.

If a flit arrives while a response is waiting to leave, the passing flit
goes first and the response waits. Under the ring rule this cannot happen.

Ring rule
---------

The ring cannot stall. The ring master must keep at most one request
outstanding on the whole ring and send the next request only after the
response to the previous one has arrived. Under this rule a response never
meets a passing flit. A request for this node that arrives while the node is
still handling an earlier one breaks the rule. It is dropped without a
response.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 18 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CONFIG``
     - RO
     - constant
     - [7:0] ``LANES``, [15:8] ``LATENCY``, [23:16] ``GRAD_CREDITS``,
       [31:24] ``NUM_TILES``. Reads 0x10201020, and 0x0C201018 in
       ``abt_top12`` (12 tiles, 32 credits, latency 16, 24 lanes).
   * - 0x01
     - ``CONTROL``
     - RW
     - 0 (ring reset), [31:24] constant
     - [0] hold. While it is 1, ``score_ready`` is low. [1] keep_all. While
       the core's copy of it is 1, every element is computed as kept (see
       section Keep all). [31:24] the metal revision, read only (section
       Metal revision). Other bits read 0 and ignore writes.
   * - 0x10
     - ``BEATS``
     - RO
     - 0 (core reset)
     - Accepted score beats, 32 bits, wrapping.
   * - 0x11
     - ``STALLS``
     - RO
     - 0 (core reset)
     - Cycles outside reset with ``score_valid`` high and ``score_ready``
       low, 32 bits, wrapping.
   * - 0x12
     - ``STATUS``
     - RO; [0] W1C in ``abt_top_metal_eco``
     - core reset
     - [0] ``credit_overflow`` (sticky), [1] a mask write is waiting, [2] a
       statistics load is waiting, [13:8] free credits (32 after a core
       reset). Other bits read 0. In ``abt_top_metal_eco`` a write with bit
       0 set clears bit 0 (section Clearing the credit overflow).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Request
     - Response data
     - Error
   * - Read of ``CONFIG`` or ``CONTROL``
     - The register
     - 0
   * - Write of ``CONTROL``
     - The request's data field
     - 0
   * - Read of ``BEATS``, ``STALLS`` or ``STATUS``
     - The snapshot of the counter
     - 0
   * - Write of ``STATUS`` with data bit 0 set, in ``abt_top_metal_eco``
     - ``STATUS`` as it stood at the clearing edge, before the clear
     - 0, ``STATUS[0]`` is cleared
   * - Write of ``STATUS`` with data bit 0 clear, in ``abt_top_metal_eco``
     - The request's data field
     - 0, nothing changes
   * - Write of ``CONFIG``, ``BEATS`` or ``STALLS``, and of ``STATUS`` in
       the other levels
     - The request's data field
     - 1, nothing changes
   * - Read of any other address
     - 0
     - 1
   * - Write of any other address
     - The request's data field
     - 1, nothing changes

A counter read returns one coherent value of the requested register, taken
at one ``clk`` edge. For ``BEATS`` the value lies between the number of beats
accepted before the request was registered by the node and the number
accepted before the response left it, and likewise for ``STALLS``.

Hold
----

A write of 1 to ``CONTROL[0]`` reaches the core through a two-flop
synchronizer, and ``score_ready`` is low within four ``clk`` cycles of the
register changing. At the nominal clocks that is before the write's response
leaves the node, so once the master has the response no further beat is
accepted. Beats offered before that can still be accepted. After a write of 0,
``score_ready`` can rise again within four ``clk`` cycles of the register
changing.

Keep all
--------

For a layer with dropout off, the ring master sets ``CONTROL[1]`` instead of
writing all-ones masks. While the core's copy of the bit is 1, every element
is computed as kept, u = dP - D', whatever its mask bit. Mask writes, the
mask banks' contents and the flow control are unchanged, so the masks in the
banks apply again once the bit is cleared. The bit reaches the core through
a two-flop synchronizer of its own, and each beat uses one value of it for
all 32 lanes.

A write flit registered at ``ring_clk`` edge e changes ``CONTROL`` at edge
e+1. Let T be the ``ring_clk`` edge at which ``CONTROL[1]`` changes, c1 the
first ``clk`` edge after T, and c0 the last ``clk`` edge at or before T, all
taken at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat accepted at
     - keep_all used
   * - c1 or later
     - The new value
   * - c0, or the ``clk`` edge before it
     - Either value, the same for all 32 lanes of the beat
   * - Any earlier edge
     - The old value

A beat accepted at edge k meets the synchronizer's output at the tiles' keep
registers at edge k+3. The window of doubt is two edges wide because the
crossing is bounded by the ``clk`` period without the clock trees'
latencies, and the core's tree is the slower one (about 170 ps later than
the ring's at FF), so the first stage can take the change at c0 as seen at
the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - hold and keep_all written in one write
     - The order is free. Each bit has its own synchronizer and follows its
       own bound, so either can take effect up to two ``clk`` cycles before
       the other. To change keep_all with no beat in doubt, the master sets
       hold and waits for the response, writes the new keep_all with hold
       still set, and then clears hold.
   * - A ring reset alone, during traffic, with keep_all set
     - ``CONTROL`` is 0 from edge A\ :sub:`r`\ +2, so hold and keep_all
       clear together. Beats keep flowing, and the table above applies with
       T = A\ :sub:`r`\ +2.
   * - A write of ``CONTROL`` registered at edge A\ :sub:`r`
     - ``CONTROL`` takes the write at A\ :sub:`r`\ +1 and is cleared at
       A\ :sub:`r`\ +2, and the response is lost. A keep_all written then is 1
       for one ``ring_clk`` cycle, and the beats around it follow the table
       at each of the two changes. Ring masters set no ``CONTROL`` bit in the
       last two ``ring_clk`` cycles before a ring reset.
   * - A core reset alone with keep_all set
     - ``CONTROL`` is not touched. The core's copy is 0 while the core's
       registers are reset (edges A+2 to B+1), follows ``CONTROL`` again from
       B+2 and is 1 from B+3 on. The first beat can be accepted at edge B+5,
       so every beat after the reset uses keep_all = 1.
   * - Both resets at once
     - ``CONTROL`` is 0 from A\ :sub:`r`\ +2 until the first write after
       B\ :sub:`r`\ +1, and the core's copy follows it from B+2. Each change
       of either follows the table above. Unless keep_all is written after
       the ring reset, no beat after both resets uses it.
   * - A ``CONTROL`` write with bit 1 set
     - Sets keep_all, a write of all ones included. In release 1.1 bit 1
       was ignored, so a master that wrote all ones (or any value with bit 1
       set) to set hold must now write 1.
   * - A read of ``CONTROL``
     - Returns the register, {revision, 22'b0, keep_all, hold}. The core's
       copy can differ from it for up to three ``clk`` edges after a change
       and while the core is in reset.

Clearing the credit overflow
----------------------------

In ``abt_top_metal_eco`` software can clear ``credit_overflow`` without a
core reset. A write of ``STATUS`` with data bit 0 set, a clearing write,
crosses to the core like a counter read. The node loads the counter select
with 3, a code that no read uses, and the core clears the bit at the edge at
which it loads the snapshot. The response is a write response for 0x12 with
error 0, and its data are that snapshot, ``STATUS`` as it stood before the
clear. The other data bits of the write are ignored. A write of ``STATUS``
with bit 0 clear changes nothing and is answered in cycle e+2, like a write
of ``CONTROL``. The other levels answer both kinds of write with error 1.

Take a clearing write registered at ``ring_clk`` edge e while the node is
idle. The node loads the select at edge e+1 and raises its request at edge
e+2, or later while the core has not yet dropped the acknowledge of the
previous request. Let c1 be the first ``clk`` edge after the edge that raises
the request and c0 the last at or before it, taken at the ports. The core
clears ``STATUS[0]`` and loads the snapshot at edge C = c1+2, or c0+2 for the
reason given in section Keep all. We call C the clearing edge. At the
nominal clocks the request rises at edge e+2 and C comes before ring edge
e+3, so the node captures the snapshot at edge e+5 and the response leaves
in cycle e+6. The node is busy in cycles e+1 to e+5. A slower ``clk`` can
delay the response, and the busy cycles and the ring reset window below then
end as many cycles later.

For example, with the ports idle (32 credits free, no write or load
waiting) and bit 0 set, a clearing write of 0x00000001 is answered with the
flit 0x031200002001, and a read of ``STATUS`` after it returns 0x00002000.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A return over the limit at an edge before C
     - The response shows bit 0 = 1, and the bit is 0 from cycle C.
   * - A return over the limit at the clearing edge C
     - The bit stays set, so the overflow is not lost. The response shows
       bit 0 as it stood before C.
   * - A read of ``STATUS`` sent after the write's response, whose snapshot
       is loaded at edge S
     - Bit 0 reads 1 exactly when a return went over the limit at an edge
       from C to S-1.
   * - A write of ``STATUS`` with bit 0 clear
     - Answered at once with the data field and error 0. Nothing changes.
   * - A write of ``STATUS`` of either kind registered while the node still
       handles an earlier request (after a clearing write, at edges e+1 to
       e+5)
     - Dropped without a response, like any request that breaks the ring
       rule, and nothing is cleared. The earlier request completes as usual.

The resets act on a clearing write as follows, with A, B, A\ :sub:`r` and
B\ :sub:`r` as in section Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Core reset, C at or before A+1
     - The bit is cleared at C and held at 0 by the reset from A+2. The
       response carries the snapshot of C, or, when the core's acknowledge
       was reset before the node took it, a snapshot taken at B+4 as in the
       next row.
   * - Core reset, C later than A+1, or a clearing write registered during
       the core reset
     - The bit is 0 from A+2. The core clears and loads the snapshot at edge
       B+4, or at its clearing edge if the request reaches it later. The
       response carries ``STATUS`` at that edge, so bit 0 reads 1 only for a
       return over the limit at B+2 or later.
   * - Ring reset, the write registered at an edge from A\ :sub:`r` to
       B\ :sub:`r`\ +1
     - The request never reaches the core. Nothing is cleared and no
       response comes.
   * - Ring reset sampled at an edge from e+1 to e+4
     - The core clears the bit at C and the response is lost. See the ring
       reset window below.
   * - Ring reset sampled at e+5 or later
     - The response leaves before the reset takes the node, and the bit is
       clear.
   * - Both resets
     - The core reset clears bit 0 in any case, so the write loses nothing.
       A ring reset that takes the node before the response leaves drops
       it. A write or read after both resets shows bit 0 = 1 only for a
       return over the limit from B+2 on.

After a ring reset the next request waits, as after any ring reset, until
the core has dropped its acknowledge, and is then handled as usual.

Ring reset window. A ring reset sampled in that window, from the edge that
loads the select to two edges before the response's cycle, takes the node
after its request has reached the core and before the response leaves.
At the nominal clocks the request is high for at least one ``ring_clk``
cycle, which the core always samples, so the bit is cleared at C and the
response is lost. An overflow that the bit held is then cleared and never
reported, and a read after the reset finds bit 0 clear. A master that resets
the ring between sending a clearing write and receiving its response must
therefore count the write as a reported overflow, or send no clearing write
in that window, as it already keeps ``CONTROL`` writes away from a ring
reset (section Keep all).

Metal revision
--------------

``CONTROL[31:24]`` reads the revision of the block's metal masks. It is 1 in
``abt_top_metal_eco`` and 0 in every earlier release and level
(``abt_top_eco``, ``abt_top_spares``, the speed grade and ``abt_top12``). The
bits are constant, so writes to them are ignored, and the response to a write
of ``CONTROL`` still carries the request's data field. Software reads the
revision to learn whether a write of ``STATUS`` clears the overflow. For
example, with hold set, a read of ``CONTROL`` returns 0x01000001 in
``abt_top_metal_eco`` and 0x00000001 in ``abt_top_spares``.

The metal fix at the ports
--------------------------

``abt_top_metal_eco`` is ``abt_top_spares`` changed in metal, and every port,
width, clock, budget and scan chain stays as it was. Only the ring node's
answers differ, as below. The cycles are those of section Clearing the
credit overflow.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Request or state
     - ``abt_top_spares`` (release 1.2's function)
     - ``abt_top_metal_eco``
   * - Write of ``STATUS`` with data bit 0 set
     - Answered at once with the data field and error 1. Nothing changes.
     - Answered after the core's handshake with ``STATUS`` of the clearing
       edge and error 0. ``STATUS[0]`` is cleared.
   * - Write of ``STATUS`` with data bit 0 clear
     - Answered at once with the data field and error 1
     - Answered at once with the data field and error 0
   * - Read of ``CONTROL``
     - [31:24] read 0
     - [31:24] read 1
   * - ``STATUS[0]`` cleared by
     - A core reset
     - A core reset or a clearing write
   * - Node busy after a write of ``STATUS`` with bit 0 set
     - One cycle, as for any write
     - Until the response is loaded, as for a counter read
   * - Ring reset in the window after a write of ``STATUS`` with bit 0 set
     - No effect, the response has already left
     - The response is lost after the core has cleared ``STATUS[0]``

Ring access during a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read or write of ``CONFIG`` or ``CONTROL`` during a core reset
     - Answered as usual. A hold or keep_all written then takes effect in the
       core once its synchronizer follows ``CONTROL`` again after the reset.
   * - A counter read during a core reset
     - Waits until the core leaves reset, then returns a value taken after
       the reset (the reset value plus what has been counted since).
   * - A core reset at any time during a counter read
     - The response carries one coherent value of the requested register,
       taken either before or after the reset. It is never a mixture, and
       never another register's value.
   * - A ring reset during a counter read
     - The request is dropped and gives no response. The master retries after
       the reset, and the node waits for the core to drop its old
       acknowledge before it asks again.
   * - A clearing write of ``STATUS`` around either reset
     - See section Clearing the credit overflow.
   * - Any flit during a ring reset
     - Lost, as described in section Resets at the ports.

===========================
kentledge-abt specification
===========================

kentledge-abt is the backward block of dropout-masked attention in our
training accelerator. The forward pass leaves two things in it. The dropout
generator writes the keep mask as packed bits, and the row statistics L' and
D' (FP32, with their scales folded in upstream) are loaded for each row. In
the backward pass the matmul engine streams score beats into the block. A beat
carries S (in base-2 units) and dP for 32 consecutive columns of one row, in
FP32. The block looks up the row's statistics and the 32 keep bits of those
columns and returns 32 BF16 gradients

   dS = exp2(S - L') * u, with u = dP - D' for a kept element and -D' for a dropped one,

16 cycles after the beat. It takes one beat a cycle at 889 ps (1.125 GHz) at
the slow corner (SS, 0.63 V, 100 C), so a score tile of 128 rows by 1,024
columns takes 4,096 cycles.

The block is one top level, ``abt_top``, around sixteen placements of one
hardened tile, ``abt_tile``. Each tile computes two lanes. The top holds the
port registers, nine SRAMs (eight mask banks and one statistics memory), the
credit counter that paces the score stream, and one node of the chip's
register ring, which runs on its own slow clock.

The ports are listed, with the cycle-exact outcome of every collision, in the
interface description. The Python reference model is the authority for every
bit of the lane arithmetic.

Operation
=========

A typical backward pass over one score tile goes like this.

1. Both resets are released. The credit counter starts full at 32 credits.
2. The statistics of the 128 rows are loaded, one row per transfer on the
   ``stat_wr`` port, and the forward pass has written the 2,048 mask words on
   the ``mask_wr`` port.
3. The matmul engine sends the 4,096 beats of the tile row by row, at column
   offsets 0, 32, 64 and so on up to 992. The first beat of every row reads
   the row's statistics, and every beat reads one 64-bit mask word.
4. Each beat's 32 gradients leave on ``grad_data`` with ``grad_valid`` 16
   cycles later. The receiver returns one credit on ``grad_credit`` for each
   gradient beat it has consumed, and the block accepts a beat only while a
   credit is free. Nothing inside the block ever stalls.

As an example, take the beat of row 5 at column offset 64. Its lanes cover
columns 64 to 95. The mask word it needs is word 81 (row 5, columns 64 to
127), which sits in bank 1, and its keep bits are bits 0 to 31 of that word.
The beat is not the first of row 5, so it uses the statistics that the beat at
offset 0 read.

Parameters
==========

``abt_top`` has the parameters below. The tile is hardened once and takes no
parameter override.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_TILES``
     - 16
     - Tiles. The block uses the maximum, and every figure in this document
       is for 16 outside section 12-tile derivative. The 12-tile top is
       built from a patch of its own, described there.
   * - ``LANES``
     - 32
     - Lanes, 2 x ``NUM_TILES``.
   * - ``LATENCY``
     - 16
     - Edges from the accept edge of a beat to the gradient output registers.
   * - ``GRAD_CREDITS``
     - 32
     - Credits after reset, equal to the receiver's slot count.
   * - ``RING_WIDTH``
     - 48
     - Width of a ring flit.
   * - ``TILE_SCAN_CHAINS``
     - 4
     - Scan chains in each tile.
   * - ``TOP_CLK_CHAINS``
     - 4
     - Scan chains of the top's ``clk`` domain.
   * - ``TOP_RING_CHAINS``
     - 1
     - Scan chains of the ``ring_clk`` domain.
   * - ``SCAN_CHAINS``
     - 69
     - ``NUM_TILES`` x ``TILE_SCAN_CHAINS`` + ``TOP_CLK_CHAINS`` +
       ``TOP_RING_CHAINS``.

Pipeline and latency
====================

A beat is accepted at the rising ``clk`` edge at which ``score_valid`` and
``score_ready`` are both high. We call that edge 0 and count the edges that
follow. The table gives the registers that each edge loads.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registers loaded
   * - 0
     - Score port registers in the south strip (row, column offset, S, dP and
       a valid bit).
   * - 1
     - Mask and statistics SRAM addresses, inside the macros. The lane data
       and lane valid of tile t (lanes 2t and 2t+1) at the tile's input
       registers.
   * - 2
     - The 32 keep bits and the row's L' and D', in the hub. Inside the tiles
       the lane data and lane valid move to the first of two delay stages.
   * - 3
     - Keep bits, L' and D' at the tile input registers (tile t takes keep
       bits 2t+1 and 2t). The lane data and lane valid move to the second
       delay stage, level with the broadcast.
   * - 4 to 14
     - Tile stages of the subtractions, exp2 and product (section Tile
       stages).
   * - 15
     - Tile output register (two BF16 results).
   * - 16
     - Gradient output registers in the south strip. ``grad_valid`` is high
       in the cycle after this edge.

So ``LATENCY`` is 16. The split of edges 4 to 14 between the subtractions, the
exp2 and the multiplier does not show at any port. The top keeps its own
valid delay line of ``LATENCY`` stages to produce ``grad_valid``, so the tile
needs no output valid.

The limit is 22 cycles from a beat to its gradient, because the matmul engine
reserves a fixed return slot. The plan keeps up to three spare stages for
timing closure, which would bring ``LATENCY`` to 19. The paths that may need
one are the broadcast from the hub to the tile farthest from it, the lane
buses up to the north tiles, and the gradients coming back down from them. A
spare stage is added in the top, in a path that every beat takes, so the
latency stays one number for all lanes. Ahead of the tiles it goes into the
lane buses and the broadcast together, which keeps the tile's two-cycle offset
between them. The hardened tile does not change. The valid delay line, the
``LATENCY`` parameter and the ``CONFIG`` register follow the new count.

Lane arithmetic
===============

Each lane takes S and dP from its beat, L' and D' from the row, and its keep
bit k, and computes one BF16 gradient in four steps. The results are bit
exact, and the reference model defines every bit.

FP32 rules
----------

Every FP32 operation below uses these rules.

* Operands and results are IEEE 754 binary32 encodings.
* A denormal input is taken as zero of the same sign.
* Rounding is to nearest, ties to even.
* A result whose rounded magnitude (rounded as if the exponent range were
  unbounded) is below 2^-126 becomes zero with the sign of the result.
* Overflow gives Inf with the sign of the result.
* Any NaN input gives NaN. Inf - Inf and 0 * Inf give NaN.
* A subtraction whose exact result is zero gives +0, whatever the signs of
  its operands, and the same holds when the operands are denormals flushed
  to zero. For example (-0) - (+0) gives +0 here, where IEEE 754 would give
  -0. So a kept lane with dP = -0 and D' = +0 has u = +0 and gives
  dS = 0x0000 for a finite P'.

Subtraction
-----------

The lane forms ``x = S - L'`` and, in parallel, ``dP - D'``, both as FP32
subtractions under the rules above.

exp2 by range reduction
-----------------------

``P' = exp2(x)`` is computed as follows.

* x NaN gives P' = NaN.
* x of 128 or more, +Inf included, gives P' = +Inf.
* x below -126, -Inf included, gives P' = +0.
* Otherwise x is converted to a signed fixed-point number with 23 fraction
  bits, ``X = trunc(x * 2^23)``. The magnitude is truncated toward zero and
  then negated for a negative x. The integer part is ``n = floor(X / 2^23)``
  (an arithmetic shift) and the fraction is ``f = X mod 2^23`` (the low 23
  bits). In this range n lies between -126 and 127.
* The top six bits of f index the table, ``i = f[22:17]``, and the low 17 bits
  ``t = f[16:0]`` are the interpolation variable.
* A quadratic interpolation from the table, ``c0[i] + c1[i]*t +
  c2[i]*t*t`` in the fixed-point format given below, gives a 23-bit fraction
  m, with 1.m in [1, 2).
* P' is the FP32 number with sign 0, biased exponent n + 127 and fraction m.
  It is never denormal.

As an example, x = -1.25 gives X = -10,485,760, so n = -2 and
f = 6,291,456 (0.75 in units of 2^-23). The index is 48 and t is 0, so m is
the top 23 bits of c0[48], and P' is 2^-2 times the table's value of 2^0.75,
0x3ED744FD (0.420448214, against 2^-1.25 = 0.420448208).

Table and interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The reference model generates the 64-entry table and fixes the fixed-point
format of the interpolation. The RTL and the testbench use the generated
table unchanged. Every coefficient is unsigned, and all products are kept
exactly, so the sum

   S = (1.c0) * 2^42 + c1 * t + c2 * sq

is exact in 43 bits with weight 2^-42, and m is its only truncation. The
generator checks, over all 2^23 values of f, that S lies in [2^42, 2^43), so
1.m stays below 2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Value
   * - Table index
     - f[22:17], 64 entries
   * - Interpolation variable t
     - f[16:0], 17 bits, unsigned, weight 2^-23
   * - c0
     - 28 bits, unsigned, the fraction of 1.c0 with weight 2^-28 and an
       implied leading one
   * - c1
     - 20 bits, unsigned, 19 fraction bits
   * - c2
     - 13 bits, unsigned, 14 fraction bits
   * - Square term sq
     - t[16:4] (13 bits) squared to 26 bits and truncated to bits [25:10],
       16 bits with weight 2^-28
   * - Sum S
     - 43 bits, exact, weight 2^-42
   * - Fraction m
     - S[41:19]
   * - Table size
     - 64 x 61 bits
   * - Largest error of P' for abs(x) >= 1
     - 0.693 ulp (mean 0.255 ulp)
   * - Largest error of P' for -126 <= x < 128
     - 2.06 ulp, near x = -0.0029

The coefficients are fitted against the truncated result, so c0 lies about
2^-24 (half an ulp of m) above 2^(i/64) and the single truncation acts as a
rounding. The error figures are against exact 2^x in FP32 ulps, and
``python3 model/abt_model.py error`` prints them. The 0.693 ulp is the error
of 1.m over all 2^23 fractions, and it holds for every x that is a multiple
of 2^-23, which includes every FP32 x with abs(x) >= 1. Below that, truncating
x to 23 fraction bits loses up to 2^-23 in x, which gives the 2.06 ulp for a
result just under 1. That is still far below one BF16 ulp (2^16 FP32 ulps).

Keep select
-----------

``u = dP - D'`` when k is 1 and ``u = -D'`` when k is 0. To form -D' the lane
first flushes a denormal D' to zero of its sign and then inverts the sign bit.
From release 1.2, k is the mask bit ORed with the core's copy of
``CONTROL[1]`` (keep_all), so with keep_all set every lane takes
``u = dP - D'``. The OR sits in the top, between the keep register and the
tiles' keep pins, so the tile sees only its two keep bits.
So D' = +0 gives u = -0, and a NaN D' gives NaN. Note that a dropped lane
ignores dP entirely, so a NaN dP in a dropped lane gives no NaN.

Product and BF16 rounding
-------------------------

``dS = P' * u`` is computed exactly and rounded once to BF16 (8-bit
significand) to nearest, ties to even, with the exponent range unbounded.
Then:

* a rounded magnitude below 2^-126 gives zero with the sign
  sign(P') xor sign(u),
* a rounded magnitude of 2^128 or more gives Inf of that sign,
* any NaN operand, and 0 * Inf, give the canonical BF16 NaN 0x7FC0,
* Inf times a nonzero finite number gives Inf of the product's sign,
* zero times a finite number gives zero of the product's sign.

There is no FP32 rounding of the product before the BF16 rounding.

Special values
--------------

The table shows the outcome for the special cases the testbench covers. P' is
never negative, so the sign of dS is the sign of u except for NaN.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Inputs
     - P' and u
     - dS
   * - S or L' NaN
     - P' NaN
     - 0x7FC0
   * - S = L' = +Inf (Inf - Inf)
     - P' NaN
     - 0x7FC0
   * - S = +Inf, L' finite, u finite and nonzero
     - P' = +Inf
     - Inf with the sign of u
   * - S = +Inf, L' finite, u zero
     - P' = +Inf, u = 0
     - 0x7FC0
   * - S = -Inf, L' finite, u finite
     - P' = +0
     - zero with the sign of u
   * - S = -Inf, L' finite, u infinite
     - P' = +0, u = Inf
     - 0x7FC0
   * - k = 1, dP = D' (finite)
     - u = +0
     - 0x0000 for finite P'
   * - k = 1, dP = -0, D' = +0
     - u = +0
     - 0x0000 for finite P'
   * - k = 0, D' = +0
     - u = -0
     - 0x8000 for finite P'
   * - k = 0, dP NaN, D' not NaN
     - u = -D'
     - as for u = -D'
   * - D' NaN, either k
     - u NaN
     - 0x7FC0
   * - Any denormal S, dP, L' or D'
     - taken as zero of its sign
     -
   * - P' * u rounds to 2^128 or above
     -
     - 0x7F80 or 0xFF80
   * - P' * u rounds below 2^-126
     -
     - 0x0000 or 0x8000

Tile stages
-----------

The tile splits the lane arithmetic into the stages below. Its edges are
counted from the cycle in which the lane data are presented, so in the block
they are the edges of section Pipeline and latency. The two subtractions run
side by side, and u then waits beside the exp2 until the product.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registers loaded
   * - 1
     - Lane input registers (S, dP and the lane valid).
   * - 2
     - First lane delay.
   * - 3
     - Second lane delay, and the input registers of L', D' and the keep
       bits.
   * - 4
     - Both subtractions, S - L' and the one for u, whose minuend is dP in
       a kept lane and 0 in a dropped one. Denormals are flushed, the
       operands classified and ordered by magnitude, and the exponent
       difference formed.
   * - 5
     - Alignment with guard, round and sticky bits, and the 28-bit add or
       subtract.
   * - 6
     - Normalization.
   * - 7
     - Rounding to nearest even, flush below 2^-126, overflow, NaN and Inf.
   * - 8
     - exp2 range checks and conversion of x to fixed point (8 integer and
       23 fraction bits). u is registered here and waits until edge 11. In a
       dropped lane a zero result of 0 - D' takes the inverted sign of D',
       so D' = +0 gives u = -0.
   * - 9
     - Table read, the square of t[16:4], and n + 127.
   * - 10
     - Four partial products, c1*t[16:9], c1*t[8:0], c2*sq[15:8] and
       c2*sq[7:0].
   * - 11
     - The exact 43-bit sum, its truncation to m, and P' packed as FP32.
   * - 12
     - Product of P' and u as three 24 x 8 significand parts, the exponent
       sum and the special-value flags.
   * - 13
     - The 48-bit sum, its round and sticky bits, and the round-up decision.
   * - 14
     - BF16 rounding, range, NaN, Inf and zero.
   * - 15
     - Output register (``grad``).

Each of the 15 stages has its own clock gate, enabled by the valid bit of
the stage before it (the lane valid for the first), so a stage holds its
registers unless it takes a beat.

Memories
========

All nine macros sit in the top. The kit has ``fakeram_256x64`` and
``fakeram7_128x64`` with typical views only, so every timing and power figure
that rests on them is an estimate. The kit's behavioural model of
``fakeram_256x64`` ORs each write into the old word and ``fakeram7_128x64``
ships none, so the project keeps a plain model of both behind the wrappers
``abt_sram_256x64`` and ``abt_sram_128x64``. In that model a rising ``clk``
with ``ce_in`` high writes ``wd_in`` when ``we_in`` is high and otherwise
reads, with the data on ``rd_out`` in the cycle after the address edge.
``rd_out`` holds its value on a write and while the macro is idle.

Mask banks
----------

The mask holds 128 rows by 1,024 columns of keep bits in 2,048 words of 64
bits. Word g is ``row*16 + column[9:6]``, and bit j of the word is column
``(column & ~63) + j`` of that row. The words are interleaved over eight
banks of 256 x 64 (``fakeram_256x64``, 16.72 x 42 µm).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Bits of g
     - Same as
   * - Bank b
     - g[2:0]
     - column[8:6]
   * - Address a in the bank
     - g[10:3]
     - {row, column[9]}

A beat with column offset c reads word w0 = c[9:6] of its row. When c[5:0] is
above 64 - ``LANES`` (above 32) its lanes run past the end of w0, and it also
reads word w1 = (w0 + 1) mod 16 of the same row. Because w0 and w1 are
consecutive they always sit in different banks, so both are read in the same
cycle, and both addresses and bank selects come from the beat's own fields.
Consecutive beats therefore never wait for a word pointer, whatever their
offsets.

The two words are joined as {w1, w0} (128 bits, w0 in the low half), and lane
i takes ``keep[i] = bit (c[5:0] + i)`` of that pair. When w1 is not read its
half is taken as zero, and it is never selected. Lane i covers column
(c + i) mod 1024 of the beat's row.

For example, the beat of row 5 at offset 40 reads word 80 (bank 0, address
10) and word 81 (bank 1, address 10). Lanes 0 to 23 take bits 40 to 63 of word
80 and lanes 24 to 31 take bits 0 to 7 of word 81. At offset 1000 the beat
reads word 95 (bank 7) and wraps to word 80 (bank 0), and its lanes 24 to 31
cover columns 0 to 7 of row 5.

The mask contents have no reset or clear. A read of a word that was never
written gives undefined bits, so a test must write every word it reads.

Row statistics
--------------

One 128 x 64 macro (``fakeram7_128x64``, 16.72 x 21.6 µm) holds the
statistics, one row per word at address ``row``, with L' in bits 31:0 and D' in
bits 63:32.

Only a beat that starts a row reads the macro. A beat is a row start when any
of these holds:

* it is the first beat accepted since the core reset,
* its row differs from the row of the previous accepted beat,
* its column offset is not above the previous accepted beat's offset.

The third rule catches a new pass over the same row, for example two one-row
score tiles back to back, each starting at column 0. A row start drives the
address in the cycle after its accept edge (edge 1 loads it), and the data
are registered at edge 2 in the hub's statistics register. Every other beat
uses the value held in that register. The register is broadcast to all tiles,
which capture it at edge 3, so the tiles need no notion of a row.

Note that a new pass over a row is only recognized when its first beat's
offset is not above the last beat of the previous pass. A source that starts a
second pass over the same row to the right of where the first one stopped
gets the first pass's statistics. A beat that follows a wrap past column 1023
(for example offset 8 after offset 1000) is a row start and reads the macro
again.

Ordering rules
==============

The score stream has no stall slot, so reads always win over writes and
loads. Each write port has a one-entry buffer, and every read compares its
word (or row) with the buffer to stay in order.

Mask writes
-----------

An accepted mask write waits in its buffer, and ``mask_wr_ready`` is low
while the buffer is full. In every cycle in which the buffer is full and the
beat in the score port registers reads neither w0 nor w1 from the buffer's
bank, the buffer is written into that bank at the next edge and empties there.
During the address cycle every read compares its word with the buffered write.
On a match the match bit and the buffer data are registered, and the buffer
data replace the SRAM's word in the next cycle.

The rule that the testbench checks is this. A beat accepted at edge k sees
every mask write accepted at an edge j <= k, the same edge included, and no
write accepted at an edge j > k.

Statistics loads
----------------

An accepted statistics load waits in its buffer, and ``stat_wr_ready`` is low
while it is full. The buffer is written into the macro in the first cycle in
which the beat in the score port registers is not a row start. A row-start
read of the buffered row takes the buffer data instead of the macro's word.

A row-start beat accepted at edge k sees every load accepted at an edge
j <= k. A load to the row in use does not change the held statistics, so the
beats after it keep the old L' and D'. The load takes effect at that row's
next row start.

The interface description, section Where requests meet, gives the outcome of
each collision in cycles, and section Ready says how long each ready can stay
low.

Flow control and credits
========================

Flow control is by credits reserved at the input. The counter in
``abt_score_in`` resets to ``GRAD_CREDITS`` (32), the receiver's slot count.
An accepted beat takes one credit, and each ``grad_credit`` pulse returns one.
A beat is accepted only while a credit is free, so every beat in the pipeline
has a slot waiting for it at the receiver. The pipeline never stalls and needs
no output buffer.

The counter is updated at every edge outside reset. With ``credits_next`` the
count after the current edge's accept and credit return,

   score_ready (next cycle) = run and (credits_next >= 1),

where run is high once the core is out of reset, the two settle cycles after
reset have passed and the synchronized hold bit is 0. A credit returned at the
same edge as an accept counts as well, so the two cancel. A return that would
take the counter above 32 is dropped and sets the sticky ``credit_overflow``
bit (``STATUS[0]``), which a core reset clears, and in ``abt_top_metal_eco``
also a clearing write of ``STATUS``. ``grad_credit`` is
ignored while the core is in reset.

Full rate needs enough credits to cover the loop from an accept to the return
of its credit. Let the receiver raise ``grad_credit`` r cycles after the cycle
in which ``grad_valid`` shows the beat (r = 0 for a combinational return). The
credit of a beat accepted at edge k is counted at edge k + ``LATENCY`` + 1 + r
and can be used by an accept at edge k + ``LATENCY`` + 2 + r. One beat a cycle
therefore needs

   ``GRAD_CREDITS`` >= ``LATENCY`` + 2 + r.

With 32 credits the receiver may take up to r = 14 cycles at a latency of 16,
and up to r = 11 if all three spare stages are used. A slower receiver costs
throughput but never correctness.

The receiver owns 32 slots and returns one credit for each gradient beat it
consumes. ``rst_n`` must reset the receiver's credit state as well, because a
core reset refills the counter and drops the beats in flight, whose credits
would otherwise come back as overflow. The integration notes, section Credits
and the receiver's reset, say how.

Register ring
=============

The chip's register ring is a chain of nodes, one per block, clocked by
``ring_clk`` (5 ns, asynchronous to ``clk``). Each node registers the flit on
its input and passes it on one cycle later, and a request whose hop count has
reached zero is answered by the node it is addressed to. The ring cannot
stall, so the ring master keeps at most one request outstanding on the whole
ring and sends the next only after the response has come back. The flit format, the
register map and the timing of a response are in the interface description,
section Register ring.

The node lives in the west end. Its ``CONTROL`` register holds the hold bit,
which keeps ``score_ready`` low while it is set. The bit reaches the core
through a two-flop synchronizer that resets to 1, so a core reset alone never
lets a beat in while the ring still holds the stream.

From release 1.2, ``CONTROL[1]`` is keep_all, for layers with dropout off.
It reaches the core through a second two-flop synchronizer, which resets to
0 and sits in the hub beside the keep register. Its output is ORed into all
32 keep bits after the keep register, so one beat sees one value. A beat
accepted at edge k meets it at the tiles' keep registers at edge k+3, which
gives the window of the interface description, section Keep all: beats from
the first ``clk`` edge after the register changes use the new value, and the
two edges before may use either. The crossing wire runs from the west end
along the channel between the tile rows, under the same one-period bound as
the hold bit's. The synchronizer's reset value never reaches a beat, because
after a core reset it has settled two edges before ``score_ready`` can rise.

keep_all was added to release 1.1's routed layout as an ECO (section
Release 1.2 ECO below).

The counters ``BEATS``, ``STALLS`` and ``STATUS`` are core-domain registers.
The ring reads them through a four-phase request and acknowledge handshake.

* Ring side. The node raises ``req`` with a 2-bit select (held while ``req``
  is high) only when its synchronized acknowledge is 0. It waits for the
  synchronized acknowledge to read 1, captures the core's snapshot register
  into the response, drops ``req`` and sends the response. Before the next
  request it waits for the synchronized acknowledge to read 0 again.
* Core side. ``req`` passes a two-flop synchronizer that resets to 0. When the
  synchronized ``req`` is 1 and ``ack`` is 0, the core loads the snapshot
  register with the selected counter and sets ``ack``. When the synchronized
  ``req`` is 0 it clears ``ack``.

The snapshot register has no reset and holds still while ``ack`` is high, so
the ring captures a settled value. After its own reset the core takes a fresh
snapshot for any request that it finds high, so a request raised just before a
core reset is never answered with a stale snapshot. The ring's acknowledge
synchronizer resets to 1 (busy), so after a ring reset the node waits for the
core to drop an old acknowledge before it raises a new request.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Clock
     - Function mode
     - Shift mode
     - Drives
   * - ``clk``
     - 889 ps
     - 10 ns
     - Everything except the ring node.
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - The ring node and its registers.

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks. ``clk``
enters at the inner corner of the notch, near the middle of the L, and its
tree is built from there along the spine. ``ring_clk`` enters on the west
edge next to the ring node.

Five groups of signals cross between the domains. The hold bit and the
counter request go from ``ring_clk`` to ``clk``, and the acknowledge goes
back, each through a two-flop synchronizer (``abt_sync``, with its reset value
as a parameter). The 2-bit counter select and the 32-bit snapshot cross
without synchronizers, because the handshake holds each of them still while
the other side samples it. The handshake leaves each of them at least one
``ring_clk`` period (5 ns) to settle, and the constraints bound their delay
below that instead of timing them as synchronous paths.

The ``clk`` port registers sit in two places, the south strip (scores and
gradients) and the hub (the mask write and statistics load buffers). Their
clock arrival must stay within 44 ps of their mean at both corners, and the
clock tree balances them with the rest of the core's registers to meet this.
The ring's port registers are in the west end, on ``ring_clk``.

The sign-off times the top with the tile's timing model, so it sees neither
the paths inside the sixteen placements nor their own clock trees. We
therefore also time the block flat (``make flat-timing``), in one session for
each mode and corner. The session links the routed tile netlist under every
placement of the top's routed netlist, reads the top's extraction and the
tile's once for each placement, and applies the top's constraints with
propagated clocks. The check fails on any negative setup or hold slack, on a
loaded net without parasitics, and on a port register whose clock arrives more
than 44 ps (5% of the period, at least 30 ps) from the mean of its group. The
top's own port registers form one group, and the port registers of each
placement form another. The check also fails on negative slack when any
register within 3.5 ps of the mean clock arrival is taken as the reference
of the port budgets, because a session with another extraction or other
corners picks another register that close to the mean (run 17). Last, the
worst path that starts and ends within one placement must read the same in
every placement to 1 ps, since each is the same layout behind a clock path
whose common part is credited. The session times the inputs of a gate one
at a time, as the sign-off's timer does (run 29).

Clock trees
-----------

The tile builds its own tree from its ``clk`` pin. The top builds one tree
from the ``clk`` port to its own registers and to the sixteen tile pins, and
balances them against the tile's internal latency, which the tile's timing
views state. The tile pins and the registers thus share the upper levels of
one tree, and the paths between the top and the tiles keep the
reconvergence credit of those levels. The top's tree takes the kit's fast
buffers (BUFx12f and BUFx16f, with a BUFx24 root), which are 6 to 9 ps
quicker a stage at SS than BUFx4, BUFx8 and BUFx12 at the loads of a tree.
The tile keeps BUFx4, BUFx8 and BUFx12. With the fast buffers its tree took
135 ps instead of 146 ps at SS, but its clock network drew 1.93 mW instead
of 1.60 mW, 5.3 mW over the sixteen tiles, which the block's power budget
does not allow.

The SRAMs come off the clock before the tree is built, because the builder
would give them a macro tree clocked well ahead of the registers that feed
them. Once the tree stands, their root buffer hangs on the free-running net
of the tree nearest the SRAMs' centre, so they share the upper levels with
the registers of the hub, and the builder gives the nine SRAMs a small tree
of their own below it. The SRAMs' hold time is 50 ps, so this tree is
padded at its root with 15 ps buffers until the SRAMs arrive within half a
buffer of the registers' mean at the fast corner, and the stage stops if
they end further off or more than 20 ps apart.

``ring_clk`` has a small tree of its own. The table gives the mean of the
early and late arrival over each group of sinks (``make clock-report``, one
timing session a corner on the routed database with its extraction, on the
layouts of run 19). Skew is the spread of those means across the group, and
OCV the mean gap between the late and the early arrival that the derates of
±5% open.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks, latency / skew / OCV (ps)
     - SS
     - TT
     - FF
   * - Tile registers, from the tile's ``clk`` pin (2,397)
     - 147.0 / 12.1 / 27.5
     - 107.7 / 9.2 / 19.8
     - 85.9 / 7.8 / 15.6
   * - Top, tile ``clk`` pins (16)
     - 207.8 / 20.1 / 29.1
     - 159.0 / 18.0 / 21.9
     - 132.0 / 16.7 / 17.8
   * - Top, registers on ``clk`` (2,996)
     - 351.8 / 24.5 / 54.3
     - 267.8 / 21.7 / 40.5
     - 221.2 / 19.4 / 32.8
   * - Top, SRAM clock pins (9)
     - 353.8 / 3.4 / 49.2
     - 269.6 / 2.7 / 37.0
     - 222.2 / 2.6 / 30.0
   * - Top, registers on ``ring_clk`` (156)
     - 87.3 / 2.3 / 17.5
     - 64.5 / 2.1 / 12.4
     - 52.0 / 2.8 / 9.8

Release 1.0 (run 14) read 381.0 ps at the top's registers, 229.9 ps at the
tile pins and 421.0 ps with 90.2 ps of skew at the SRAMs, at SS. The SRAMs
now arrive 2 ps after the mean of the registers at SS and 1 ps after it at
FF. The registers that write them (address, data and enables in the hub)
and those that take their read data stand in the same hub subtree, so the
SRAM paths see no more skew than any other path of the hub. The top's
registers still wait 352 ps at SS, against 300 ps asked for release 1.1,
because they are balanced with the tile's registers behind the 208 ps tree
to the farthest tile pin and the tile's own 147 ps. The tree to the tile
pins has five levels of 35 to 50 ps at SS over about 400 µm of wire from
the port at the notch corner to the tile at the far west end, and the
tile's tree four of 30 to 37 ps. A spine of long wires from the port to
every column was tried and dropped (design review C1 and C2), and the
tile's fast buffers cost more power than the budget allows. SLVT clock
buffers, at about 15% less delay a stage, would be the next step.

A tile's registers see the clock at the tile pin plus the tile's own
latency, and the top's registers wait as long, because the tree to the
farthest tile pin and the tile's own tree come one after the other. Every
path that starts or ends at a port carries the OCV of that whole latency,
since the reference register of the port budgets shares no reconvergence
credit with the port's register. At FF a port register's hold check
therefore asks for about 47 ps of data delay from the reference register's
early arrival: the OCV of both clock paths, 8 ps of uncertainty, the
library hold time of about 6 ps, and the capture register's offset from
the reference. No single cell of the kit gives that much.

Hold is mended in three places, each only where it misses:

* After the clock tree, on placement estimates, with no margin.
* On the global routes, with none.
* On the extracted wires after detailed routing, with 6 ps in the
  functional mode and 5 ps in shift mode, which covers the 4.5 ps by which
  the reference registers that the port budgets may pick move an input.

The tile's stages do the same with 4, 0 and 6 ps. Each margin is added to
the hold uncertainty for the repair, because the repair pads every end
under an allowance of its own whenever it is given a margin. Every stage
that reads an extraction reads the constraints again after it, so that the
reference register is picked on the wires. The clocked inputs' own port
buffers are the kit's slowest hold cell (HB4xp67), which gives 34 to 45 ps
at FF, so most inputs need one hold buffer more and none needs two. The top
holds 2,219 hold buffers (run 19), of which 1,926 sit on chains from an
input port to a register, against 5,132 in release 1.0.

The constraints set no slew limit on clock paths of their own. The
sign-off's clock-pin limit (60 ps at the typical corner) applies, and the
routed top reads 31.6 ps at its worst clock pin at TT (run 19).

Resets
======

Each reset is asynchronous at its port and active low. ``abt_reset_sync``
synchronizes it in its own domain with two flops that have no reset
themselves, because the kit's scan flops have none. Its output is active low.
Both the assertion and the release therefore reach the logic two edges after
the port, and every register with a reset resets synchronously. Each ready
(``score_ready``, ``mask_wr_ready`` and ``stat_wr_ready``) and ``grad_valid``
are the AND of their register with the synchronized reset, so the ports close
one cycle before the registers reset, and no transfer is taken at the reset
edge or while the reset lasts. The clock of
a domain must run while its reset is asserted. In ``test_mode`` the
synchronizer's output follows its port directly, so the tester controls the
reset during scan test.

Only control state has a reset: valid bits, counters, credits, buffers'
full flags, handshakes and state machines. The datapath registers have none,
and neither have the SRAM contents.

Core reset
----------

``rst_n`` alone does the following.

* ``score_ready``, ``mask_wr_ready``, ``stat_wr_ready`` and ``grad_valid``
  go low, and ``grad_credit`` is ignored.
* A transfer taken at one of the two edges while the synchronizer carries the
  reset is lost. Such a beat gives no gradient, and such a mask write or
  statistics load is dropped unless it reached its macro before the reset
  edge.
* Every pipeline valid is cleared, so the beats in flight are dropped and
  give no ``grad_valid``.
* The credit counter returns to 32 and ``credit_overflow`` is cleared.
* A waiting mask write or statistics load is dropped. The SRAM contents are
  kept.
* The row-start state is cleared, so the first beat after reset is a row
  start.
* ``BEATS`` and ``STALLS`` return to 0, the core side of the counter
  handshake returns to idle, the hold synchronizer returns to 1 and the
  keep_all synchronizer to 0. ``CONTROL`` is not touched, and the keep_all
  synchronizer follows it again from the second edge after the release.
* Each tile re-registers the synchronized reset once, to keep its fanout
  local, and clears its valid bits one edge after the top.

The ring keeps running. ``CONFIG`` and ``CONTROL`` stay readable and
writable, and a counter read waits until the core is out of reset. After the
release ``score_ready`` stays low for two more settle cycles, while the hold
synchronizer and the tiles' re-registered reset settle.

``rst_n`` must be held low for at least 32 ``clk`` cycles. The length is set
by the counter handshake. Suppose the core has set ``ack`` and the ring's
synchronizer is still carrying it when the core reset clears ``ack``. The ring
may then capture the snapshot up to about three ``ring_clk`` cycles later. If
the core finds the request still high after its reset, it reloads the
snapshot a few ``clk`` edges after the release, and that must not fall inside
the ring's window. A core reset longer than four ``ring_clk`` cycles (20 ns)
lets the window close before the release. At 889 ps, 32 cycles give 28.4 ns,
which also covers the two synchronizer flops and the tiles' re-register with
room to spare. If ``clk`` runs slower the 32 cycles are still enough, since
the rule is in time.

Ring reset
----------

``ring_rst_n`` alone resets the ring node. ``CONTROL`` returns to 0, which
clears the hold bit and keep_all (the core sees this two ``clk`` edges later),
``ring_out_valid`` goes low, ``ring_in`` is ignored and the ring side of the
counter handshake returns to idle. A counter read in progress is dropped and
gives no response, and the master retries after the reset. The core keeps
running and its counters keep counting.

``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles. The two
synchronizer flops carry no reset and must be flushed, and the remaining
edges reset the node's registers with a margin of one edge for an end of the
pulse that falls close to an edge. The four cycles also outlast the core's
answer to a counter request that the reset cuts, which comes within two
``clk`` edges, so the node never takes that answer for the next request's.
This relies on ``clk`` running no slower than ``ring_clk``, the lower limit
that the interface description sets in section Ports of abt_top.

Both resets together
--------------------

The two resets are independent, and their order is free. Asserted together
at their minimum lengths they return the whole block to its reset state, with
the SRAM contents and datapath registers kept.

Reset from an unknown start
---------------------------

A short four-state simulation (``make reset-x``) starts with every register
unknown, runs both clocks in function mode with every input idle, and holds
both resets from time 0 for their minimum lengths. From the first ``clk``
cycle after the synchronizer carries the reset, ``score_ready``,
``mask_wr_ready``, ``stat_wr_ready`` and ``grad_valid`` must be 0 or 1 in
every cycle, and ``ring_out_valid`` in every ``ring_clk`` cycle from cycle
A\ :sub:`r`\ +2, when its register is first reset (A\ :sub:`r` is the first
``ring_clk`` edge at which the ring reset synchronizer samples ``ring_rst_n``
low, as in the interface description, section Resets at the ports). The
readies must also take the values of section Core reset and both valids must
stay low. ``grad_data``,
``ring_out_data`` and ``scan_out`` are data and may stay unknown. The check
runs on the RTL and on the routed netlists of both levels. The tile has no
control output, so its valid chain is checked through ``grad``, which must not
move before a single beat and must show that beat's result 15 edges later.

Scan and clock gating
=====================

Clock gating uses the kit's ICG (``ICGx1_ASAP7_75t_R``) behind
``abt_clock_gate``, whose test enable is ``scan_en``. Every tile pipeline
stage is gated by the valid of the beat it holds, so with ``lane_valid`` low a
tile's registers do not change, apart from the valid bits. The port registers
and the buffers are gated by their handshakes.

Scan is full. The flops are swapped for scan flops after the floorplan and
stitched by location after a first placement, so the RTL only declares the
scan ports and ties ``scan_out`` to 0. No chain mixes the two clocks, and no
chain holds more than 2,000 flops. Each tile has four chains of its own, the
top's ``clk`` domain has four and the ring node one, 69 in all. Every chain
has its own ``scan_in`` and ``scan_out`` pin on the top. The mapping of chain
index to tile and the length of each chain are in the integration notes,
section Scan. Shift runs at 10 ns
on both clocks with ``scan_en`` high, which opens every clock gate.

We check every chain by simulating the routed netlists of both levels
(``make scan-shift``) in four states from an unknown start, with the kit's
cell models and no timing. With ``scan_en`` and ``test_mode`` high and both
clocks at 10 ns, every ``scan_in`` receives a pseudo-random sequence of its
own. Each ``scan_out`` must return that sequence after exactly as many cycles
as the chain has flops in the flow's chain report, with no unknown bit once
the chain is full. Chain j of ``u_tile_t`` is top chain 4t + j and takes its
length from the tile's report. Every scan flop has only an inverting output,
so a chain without inverters between its flops returns its input inverted
when its length is odd.

Floorplan
=========

The outline is an L in a 2.4:1 bounding box of W by H. The dropout generator
holds the north-east notch, 0.4W wide and 0.5H high. The tile's outline is
derived from its synthesized area, and the block's from the tile and the SRAM
hub. The first estimate from the cell counts of the plan is kept for
comparison in section Measured figures.

Tile
----

The tile synthesizes to 15,052 cells (2,397 of them registers) in 2,064 µm².
Swapping the flops for scan flops adds 175 µm², so at 58% utilization the
core needs 3,861 µm². The tile was sized for eleven columns with 10 µm
channels, an 8 µm south strip and a 10 µm spine in the 2.4:1 box, so its core
width w solves

   w * ((11 w + 120) / 2.4 - 18) / 2 = 3,861 µm².

That gives w = 37.7 µm. Rounded up to whole sites and rows, the core is
37.746 x 102.330 µm (58.0%), and four rows of margin (1.08 µm) on every side
make the die 39.906 x 104.490 µm. After routing the core is 63.9% full, with
17,456 placed cells besides taps and fill.

Block
-----

Eleven tile columns across the south row set W, and the aspect ratio sets H.
Two tile rows, the south strip and the spine alone need about 235 µm. The hub
above the spine must also hold the tallest SRAM column, three 256 x 64
macros of 42 µm stacked 0.96 µm apart (127.92 µm). The south strip, a tile,
the spine and that column, with one grid step of allowance and 1.08 µm of
clearance at the top, need 254.2 µm, which rounds up to H = 254.880 µm on the
2.16 µm placement grid. So the hub, not the tile, sets the height, and
W = 2.4H = 611.712 µm.

With W set by the hub, twelve equal channels would be
(611.712 - 11 x 39.906) / 12 = 14.4 µm wide, over the 12 µm limit. The
channels are therefore held at 12 µm. The column pitch is rounded down to the
0.432 µm grid, 51.840 µm, which leaves 11.934 µm between columns, and the
north row is rounded down to the 2.16 µm grid, which leaves a 9.990 µm spine.
The rest of the width goes to the west end (26.784 µm) and the east margin
(about 26.6 µm), and the rest of the height to a 27.3 µm north trunk above
the north row.

The bounding box is 155,913 µm². The notch starts at (367.200, 127.440) µm
and is 244.512 x 127.440 µm, so the L itself is about 124,750 µm², and the
sixteen tiles (66,700 µm²) fill 53% of it.

Outline at RTL freeze
---------------------

The RTL is frozen, and with it the outline that 58% tile utilization gives.
Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Tile die (core at 58.0%)
     - 39.906 x 104.490 µm (core 37.746 x 102.330 µm)
   * - Block W x H
     - 611.712 x 254.880 µm
   * - Bounding box
     - 155,913 µm²
   * - Notch (north-east)
     - 244.512 x 127.440 µm, from (367.200, 127.440) µm
   * - Channels between tile columns
     - 11.934 µm
   * - Spine between the tile rows
     - 9.990 µm

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Region
     - Place (µm)
     - Contents
   * - South strip
     - y 0 to 8.64, full width
     - Score and gradient port registers, credit logic, valid delay line.
   * - South row
     - y 8.64 to 113.13, columns 0 to 10 from x 26.784
     - 11 tiles in R0 at a 51.840 µm pitch.
   * - Spine
     - y 113.13 to 123.12 west of the notch corner, up to the notch
       (14.3 µm) east of it
     - Broadcast trunk to the south row, lane buses of the north tiles,
       clock trunk.
   * - North row
     - y 123.12 to 227.61, columns 0 to 4
     - 5 tiles in R0.
   * - North trunk
     - y 227.61 to 254.88, over the north row
     - Broadcast trunk to the north tiles.
   * - Hub
     - x 274.05 to 367.20, y 123.12 to 254.88 (93.2 x 131.8)
     - 9 SRAMs in three columns, mask and statistics logic, the mask write
       buffer and the statistics load buffer.
   * - West end
     - x 0 to 26.784
     - Ring node.

The spine runs at its full 9.990 µm from the west end to the notch corner.
East of the corner the south tiles sit under the notch, and the spine there
is the 14.3 µm between their north edge and the notch.

The hub holds three SRAM columns, all in R0 with their pins on the west edge.
The western column holds the statistics macro at its foot, at the spine end,
with banks 0 and 1 above it. The middle column holds banks 2 to 4 and the
eastern column banks 5 to 7. Each column has a 12.9 µm logic channel on its
pin side for the address and data logic of its macros and the hold buffers
at their inputs, and a 4.3 µm strip along the notch's vertical edge takes
the mask write port.

The statistics load buffer, which is also the port register of ``stat_wr``,
sits in the hub inside the statistics store. Its ready depends on the hub's
row-start read, and anchored at the west end next to its pins it missed
timing by 313 ps. The ``stat_wr`` pins stay on the west edge. The hub begins
274 µm from that edge, and the wire to it has the 418 ps that the 444 ps
budget of the port leaves inside the block.

Tile numbering and pin sides
----------------------------

Tiles are numbered by column from west to east, the south tile of a column
first, and the lanes follow the tiles. So columns 0 to 4 each hold a south and
a north tile and four lanes, and columns 5 to 10 each hold one south tile and
two lanes. Every lane's pins on the block's south edge stand under its tile's
column, in the matmul engine's order. The integration notes, section
Floorplan at the edges, give the table of columns and lanes.

The tile's lane data, lane valid, reset and gradients are on its south edge
(162 pins in 37.7 µm, about 0.23 µm a pin). The broadcast inputs (L', D' and
the two keep bits, 66 pins) are on its north edge, and its scan pins (9) on
its west edge. The tile's ``clk`` pin is also on its west edge, midway up,
where the vertical channel brings the clock from the spine to south and north
tiles alike. South tiles take their lanes from the strip below and the
broadcast from the spine above. North tiles take their lanes at the spine,
brought up the vertical channels from the strip, and their broadcast from
the north trunk.

The densest stretch of the block's south edge is under columns 0 to 4, where
four lanes of 80 pins each (32 + 32 in, 16 out) share the 39.9 µm under the
column's tiles, on every second M5 track (0.096 µm). The other block pins are
placed as described in the integration notes.

Layers
------

Tiles route M1 to M5 and bring their supply pins out on M5. The top routes
signals up to M7, over the tiles on M6 and M7 with its repeaters in the
channels, and carries power on M8 and M9, with its supply pins on M9.
Nothing is placed or routed in the notch.

Power grid
----------

Each tile brings VDD and VSS out as thirteen M5 straps each, 0.12 µm wide
and 2.976 µm apart, over its whole height. The top's grid lands on them with
M6 straps and climbs to its M9 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width
     - Pitch of a pair
     - Use
   * - M1, M2
     - 0.018 µm
     - every row
     - Rails of the top's rows
   * - M5
     - 0.12 µm
     - 5.4 µm
     - Strip, channels and hub, stopping at every block
   * - M6
     - 0.288 µm
     - 4.32 µm, 2.16 µm over the tiles
     - Across the tiles' M5 straps, about 16% of the M6 tracks and 32% over
       the tiles
   * - M7
     - 0.544 µm
     - 10.8 µm
     - About 10% of the M7 tracks
   * - M8
     - 2 µm
     - 6 µm
     - Supply only
   * - M9
     - 2 µm
     - 21.6 µm
     - Supply only, the block's supply pins, with the bumps

A tile draws about 12.4 mW at the workload, 18 mA at 0.7 V, and the block
255 mW. The static analysis of the top takes a tile's current in at the
middle of each of its M5 pin straps, so the drop along the thin strap to the
nearest M6 crossing counts. With M6 at 8.64 µm and M7 and M8 at 21.6 µm the
drop was 29 mV (4.15%), half of it on that strap and the rest shared by M6,
M7, M8 and their vias, because a tile's whole current reached one M7 pair
near its centre. Halving the M6 pitch keeps a crossing within 2.2 µm of that
point, and doubling the M7 and M8 density halves the path above it, which
gives 1.76% on VDD and 1.61% on VSS, within the top's 2%, with the analysis
fed at every M9 strap. Fed from the planned bumps (16 µm, one 43.2 µm array
a rail, see the integration notes, section Supply), the current also spreads
along M9 and M8 from each bump, and the drop rose to 2.56% on VDD and 2.39%
on VSS. M8 and M9 are therefore at the kit's widest 2 µm, and M8 every 6 µm,
which gives 1.74% on VDD and 1.95% on VSS from the bumps (runs 11 and 12).

The worst points were then the north row of tiles. There the middle of each
pin strap lay 1.65 to 2.02 µm from the nearest M6 crossing, against 0.14 to
0.51 µm in the south row, because the two rows stand 114.48 µm apart, which
is 26.5 M6 pitches. That short run of 0.12 µm M5 took 4.0 mV on VDD and
5.4 mV on VSS. Over the tiles M6 is now laid by each tile's own grid, at
2.16 µm from the tile's origin, so no point of a strap lies more than
1.08 µm from a crossing, each strap has twice the V5 cuts and every tile sees
the same crossings. The top then reads 1.42% on VDD and 1.45% on VSS
(run 18).

Release 1.2 ECO
---------------

keep_all was added to release 1.1's routed top as an ECO, because release
1.1 was signed off and the change touches only the top. Release 1.1's RTL,
scripts and database stay frozen, and make rebuilds that database as
before. The RTL change is a patch applied to a copy of the sources, which
is synthesized only as the reference of the proofs and of sign-off. The
layout change is a hand-written list of cells and connections
(``eco/keep_all/changes.txt``), applied by a script on the routed database.

The list adds 52 cells, each placed beside the cells it serves.

* In the west end, beside ``CONTROL[0]``: the ``CONTROL[1]`` register with
  the same write and reset terms, taken from ``CONTROL[0]``'s decode nets
  (three gates), and the read of the bit into bit 1 of the response (three
  gates).
* Along the channel between the tile rows and up the hub's west side: nine
  BUFx4 repeaters, about 36 µm apart, where the hold bit's wire runs too.
* In the hub, beside the keep register: the synchronizer's two stages with
  their reset gates, and one AND2 a lane. Each gate takes the keep
  register's inverted output and the synchronizer's, and drives what that
  output drove, so it gives the inverse of keep OR keep_all. It sits where
  the register's output splits into its scan path and its other loads, so
  the scan path never passes through it.

The OR goes after the keep register because the path into the register
has the least slack of the two: on release 1.1's layout, on the flow's
extraction at SS, +25.0 ps into the keep register against +61.4 ps from it
to the farthest tile pin (``u_tile_14/keep[1]``), and more than +127 ps to
every other pin. The synchronizer's second stage is an SDFHx4 that drives
the 32 gates itself. With an SDFHx1 and a fanout buffer the path to
``u_tile_14/keep[1]`` missed by 24.6 ps. The ECO's timing stage then sized
one repeater on that path (a VT swap), which leaves +52.1 ps from the
synchronizer and +77.4 ps from the keep register (run 22).

Fill is taken out in a small window round each new cell and nowhere else,
and every release 1.1 cell stays locked while the new ones are legalized,
so none moves. Only the nets whose pins changed are routed again, and
release 1.1's finish stage closes the fill. The new registers are scan
flops: ``control_keep_all`` follows ``control_hold`` in chain 68, and the two
synchronizer stages follow the mask store's ``ready_q`` in chain 67.

Measured figures
----------------

The measured figures come from the routed tile and from the block laid out
around it.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - First estimate
     - Measured
   * - Tile cells after synthesis
     - 26,000
     - 15,052
   * - Tile cells after routing, without taps and fill
     -
     - 16,590 (run 19)
   * - Tile cell area after synthesis
     - 3,900 µm²
     - 2,064 µm², 2,239 µm² with scan flops
   * - Tile die
     - 51 x 131 µm
     - 39.906 x 104.490 µm
   * - Tile utilization
     - 58%
     - 58.0% at floorplan, 62.8% routed (run 19)
   * - Column pitch p
     - 61 µm
     - 51.840 µm
   * - Channel between tile columns
     - 10 µm
     - 11.934 µm
   * - W x H
     - 682 x 284 µm
     - 611.712 x 254.880 µm
   * - Bounding box
     - 194,000 µm²
     - 155,913 µm²
   * - Notch
     - 273 x 142 µm
     - 244.512 x 127.440 µm
   * - Hub
     - 98 x 135 µm
     - 93.2 x 131.8 µm
   * - Top cells after synthesis
     - 14,000
     - 7,592
   * - Top cells after routing, without taps and fill
     - about 19,000
     - 20,872 (run 19), of which 2,219 hold buffers
   * - Block cells
     - about 430,000
     - 286,312 placed, without taps, fill and decaps (run 19)

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Budget
     - Value
   * - Static IR drop
     - 3% per rail in all, 1% inside the tile and 2% at the top. The drops of
       the two levels add, so the limit is split between them.
   * - Latency
     - At most 22 cycles. Planned 16, up to 19 with the spare stages.
   * - Throughput
     - One beat a cycle, so 4,096 cycles for a 128 x 1,024 score tile at 16
       tiles. At 12 tiles a row takes 43 beats, the last one wrapping lanes 16
       to 23 onto columns 0 to 7, so a score tile takes 5,504 cycles.
   * - Vt mix
     - SLVT at most 25% and RVT at least 35% of the placed cells, per tile and
       for the block.
   * - Cells
     - First estimate, a tile of 26,000 and a top of 14,000 of its own
       (both synthesized), about 430,000 in all. The design is not padded to
       reach it.
   * - Utilization
     - 58% in the tile at the floorplan.
   * - Channels
     - At most 12 µm between tiles, planned 10 µm.
   * - SRAM power for IR analysis
     - 2.0 mW for each active 256x64 and 1.0 mW for the 128x64.

Synthesis came in well under the first estimate, with 15,052 cells in the
tile and 7,592 of the top's own. The tile count is already at its maximum of
16, so the smaller tile is not made up with more tiles, and the design is not
padded toward the estimate. With 16,590 placed cells in each tile and 20,872
in the top, the block has 286,312 placed cells besides taps, fill and decaps
(run 19).

Layout adds most of the top's cells. The routed top of run 19 has these,
against 7,592 synthesized:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Class
     - Placed
   * - Logic
     - 4,370
   * - Flops
     - 3,152
   * - Clock gates
     - 46
   * - Clock buffers
     - 235
   * - Port buffers
     - 2,843
   * - Hold buffers
     - 2,219
   * - Repeaters
     - 8,007
   * - Total without taps and fill
     - 20,872
   * - Taps
     - 9,444

In one cycle at most three mask banks are active (w0, w1 and the buffered
write) and the statistics macro is either read or written, so the SRAMs draw
at most 3 x 2.0 + 1.0 = 7.0 mW. All nine at once would draw 17.0 mW.

Vt mix and leakage recovery
---------------------------

Synthesis and the repairs use RVT and LVT cells only, so neither level uses
SLVT. The repairs take LVT wherever a path is short of time, and leave LVT
on many paths that end with slack to spare. After routing, a recovery
stage at each level (``flow/recover.tcl``) swaps LVT cells for their RVT
twins, which have the same footprint and pins, so the routing stays as it
is. It works from the cells with the most setup slack at SS down, keeps
25 ps of setup slack on every path, takes back any swap that breaks that
margin or a hold, slew or capacitance limit, and leaves clock cells alone.

A single tile master serves all sixteen placements, so its Vt assignment
must hold at every one of them, including the placement at the far end of
the south row beyond the notch corner, where the broadcast arrives last.
The tile is therefore recovered against its own constraints, whose port
budgets stand for every placement, and not against the slack that any one
placement leaves. The flat timing check then times the recovered tile under
all sixteen placements.

The shares count every placed cell except taps, fill and decaps
(``make vt-shares``), and the leakage counts the same cells, each corner in
a session of its own (``make leakage``). The SRAMs add 1.16 mW at every
corner, from their typical view, and are left out below. These are the
figures of run 19.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Cells
     - RVT before
     - RVT after
     - Leakage at SS, before and after
     - Leakage at TT, before and after
     - Leakage at FF, before and after
   * - Tile
     - 59.2%
     - 78.9%
     - 75.5 to 55.6 µW
     - 7.24 to 5.08 µW
     - 4.18 to 3.08 µW
   * - Top's own cells
     - 84.2%
     - 97.3%
     - 86.5 to 56.2 µW
     - 7.65 to 4.51 µW
     - 4.26 to 2.62 µW
   * - Block (16 tiles and the top)
     - 61.0%
     - 80.2%
     - 1,295 to 946 µW
     - 123.6 to 85.9 µW
     - 71.1 to 51.9 µW

The rest of each level is LVT and no cell is SLVT, so the shares meet the
limits with room both before and after recovery. Recovery takes more than a
quarter of the logic's leakage away at every corner. At the tile it brings
the worst setup slack from +28.5 ps to +25.0 ps in the flow, and at the top
from +31.4 ps to +25.0 ps. The 25 ps bar keeps about 30 µW more of the
block's leakage at SS than release 1.0's 20 ps bar did (946 against
915 µW after recovery).

Tile port budgets
-----------------

The tile registers every input and every output at its boundary, with only
buffers between a port and its register. Its constraints set an input delay
of 65% of the period on every input except ``clk``, and an output delay of 65%
on ``grad``, each 0.65 x 889 = 578 ps, with a minimum of 0.

Inside the tile this leaves 889 - 578 - 27 = 284 ps from an input pin to its
register (buffers and setup), and the same from the output register's clock
to the ``grad`` pins (clock to output and buffers). Those paths hold only
buffers, so 284 ps is ample, and the tile's internal timing is the same at
all sixteen placements.

The top gets 578 ps of every path that crosses the boundary, less
the clock skew between the top's register and the tile's. That pays for the
launching register, the wire and its repeaters. It matters most on three
paths:

* the broadcast from the hub's registers to the tile farthest from them, at
  the east end of the south row or the west end of the north row, about
  300 to 350 µm of wire,
* the lane buses from the south strip up the channels to the north tiles,
  about 115 µm,
* the gradients from the north tiles down to the strip, about 115 µm.

When the top is timed with the tile's own timing model it sees the real
setup time at the tile pins, which is shorter than 284 ps, so the 578 ps is
the floor that the top can count on. If a path still misses, a spare stage
goes into it as described in section Pipeline and latency.

The block's own port budgets, set by its neighbours, are in the interface
description, section Port timing.

Speed grade of 1.2 GHz
======================

The next product takes the block at 1.2 GHz. The speed grade is release
1.2's function, closed at 833 ps at SS, 0.63 V and 100 °C in the same
outline, macro placement and pins, so that a chip floorplan takes it
unchanged. Its levels are ``abt_tile_1200`` and ``abt_top_1200``, built
with ``make GRADE=1200`` into folders of their own, while releases 1.1 and
1.2 still build from the same sources with the same results.

What changes
------------

Only the period and the means of meeting it change.

* The constraints are the released ones with the functional core period as
  their one parameter (``CLK_PERIOD``). The block's port budgets keep their
  shares of the period, scaled from the 889 ps budgets and rounded up to the
  ps: scores 334 ps, gradients 375 ps, mask writes 292 ps and row
  statistics 417 ps. ``ring_clk``, the ring ports, scan shift and the
  uncertainties (27 ps setup, 8 ps hold) stay as they are.
* Synthesis and every repair may take SLVT cells as well as RVT and LVT.
* Both clock trees take SLVT buffers of the same sizes as before.
* Leakage recovery goes up the thresholds in two steps, SLVT to LVT and
  then LVT to RVT, with the same 25 ps setup bar.
* The RTL is release 1.2's, the frozen sources with the keep_all patch, and
  stays so unless a path is seen that Vt, sizing, placement, repeaters and
  the clock tree cannot close.

The released tile met 889 ps with 28.5 ps of setup slack before recovery,
using RVT and LVT only. At 833 ps that is -27.5 ps, and 52.5 ps short of
the 25 ps that recovery keeps, which must come from faster cells and a
shorter tree. SLVT cells of the kit are about 15 to 20% faster than LVT at
SS.

Vt plan
-------

Synthesis places SLVT on the paths that need it, and the repairs add more
where placement and wires cost time. We expect them mostly on the paths
that already set the tile's timing: the exp2 interpolation (edges 8 to 11),
the FP32 subtractions (edges 4 to 7) and the BF16 multiplier (edges 12 to
14). These are the units that the Vt budget names as feeling the cap first.
At the top, SLVT goes mostly into the repeaters of the long broadcast and
lane wires.

Recovery then returns every SLVT cell that has more than 25 ps of setup
slack to LVT, and every such LVT cell to RVT. Clock cells keep their
flavour. The cap applies to every tile, and one tile master serves all
sixteen placements, so the tile is recovered against its own constraints,
which stand for the far placement as for every other. We aim at no more than
15% SLVT after recovery in the tile and at the top, which leaves room under
the 25% cap for the ECOs of a later release, and at least 50% RVT.

Clock trees
-----------

The top's registers waited 351.8 ps at SS in release 1.2, behind the
208 ps tree to the farthest tile pin and the tile's own 147 ps. SLVT
buffers are about 15% quicker a stage, so we expect about 125 ps in the
tile and 180 ps to the farthest tile pin, about 305 ps in all. The target
for the top's registers stays at **300 ps** at SS, as asked for release
1.1, judged by the clock report, and it is likely to be missed by a few ps
because the wires of the top's tree do not get faster. The SRAMs keep
their subtree from the hub, with 30 ps of skew at most (the stage stops at
20 ps). The tile's tree costs about 0.3 mW more a tile with faster buffers
(release 1.1's trial), which the power estimate below carries.

Repeaters
---------

The statistics broadcast (``stat_l``, ``stat_d`` and ``keep``, 66 pins on
every tile) and the score lanes to the tiles beyond the notch corner are
the top's longest paths. In release 1.2 the broadcast into ``u_tile_15``
kept +28.3 ps at 889 ps, so at 833 ps the same wires would miss by about
28 ps, and so would every other top path kept between +25 and +56 ps. The
grade is therefore laid out again from synthesis, not retimed on release
1.2's layout, and the top's repairs may buffer these nets with SLVT
repeaters, about 16% quicker a stage than LVT. The shorter tree gives back
only a few ps of OCV on a crossing path. If a path still misses, a spare
stage goes into it as section Pipeline and latency describes, as an RTL
change with its own review. A spare stage raises the latency that the
integrator sees, so it is the last resort.

Hold
----

SLVT cells are also faster at FF, so the short paths shrink. The hold
buffers stay the RVT delay cells (HB1xp67 to HB4xp67), and recovery only
slows cells, which never worsens hold. The margins of the release stay:
4, 0 and 6 ps in the tile's three repairs and 0, 0 and 6 ps (5 ps in
shift mode) at the top. A faster tree lowers the OCV that a port register's
hold check carries, so the top's hold buffers should not grow. Their
ceiling is 2,600, against 2,219 in release 1.2.

Power
-----

Release 1.2 drew 252.2 mW at the workload. Of that, 17.0 mW is the SRAMs'
stated power, which does not follow the clock, and the rest scales with
frequency to 251.0 mW at 1.2 GHz, for 268.0 mW. The faster tree adds about
5 mW over sixteen tiles and the top, and SLVT leakage is below 1 mW at the
typical corner even if it trebles. The estimate is about 273 mW against a
ceiling of 280 mW. The static IR drop grows with the current, by about
7%: 1.45% at the top becomes about 1.55% against 2%, and the tile's 0.15%
about 0.16% against 1%.

Tile port budgets at 833 ps
---------------------------

The tile's budgets are derived as in section Tile port budgets: 65% of the
period outside on every port, 0.65 x 833 = 541 ps, which leaves
833 - 541 - 27 = 265 ps inside the tile from a pin to its register, where
only buffers stand. The top gets 541 ps of each crossing path, less the
skew between its register and the tile's, 37 ps less than at 889 ps.

Measured at 833 ps
------------------

The figures come from the grade's layouts of run 26 and its sign-off in
the working checkout, on layouts byte-identical to those of the sign-off of
record. Release 1.2's are beside them.

Both levels close without an RTL change. Synthesis with SLVT admitted met
833 ps by its own estimate, and the tile came out of routing with +48.1 ps
of setup at SS in the flow's timing and the top with +67.9 ps, before
recovery. No path needed a spare stage.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock sinks at SS, latency / skew / OCV / worst slew (ps)
     - Grade
     - Release 1.2
     - Target
   * - Tile registers, from the tile's ``clk`` pin (2,397)
     - 121.2 / 12.8 / 22.6 / 31.8
     - 147.0 / 12.1 / 27.5 / 35.7
     - none
   * - Top, tile ``clk`` pins (16)
     - 193.1 / 19.2 / 26.0 / 18.7
     - 207.8 / 20.1 / 29.1 / 23.8
     - none
   * - Top, registers on ``clk`` (2,998)
     - 320.0 / 30.4 / 47.8 / 34.3
     - 351.8 / 24.5 / 54.3 / 43.4
     - 300 ps latency
   * - Top, SRAM clock pins (9)
     - 322.2 / 3.0 / 42.5 / 23.4
     - 353.8 / 3.4 / 49.2 / 26.2
     - 30 ps skew
   * - Top, registers on ``ring_clk`` (157)
     - 75.0 / 2.2 / 14.5 / 15.9
     - 87.3 / 2.3 / 17.5 / 16.9
     - none

The columns are those of section Clock trees, from ``make clock-report``,
which now also gives the worst slew at each group's clock pins against our
own limit of 60 ps, held at every corner. The worst is 34.3 ps at SS at the
top's registers (43.4 ps in release 1.2, whose slews were read the same way
on a rebuild of its layout), and the shift mode reads the same tree, so the
limit is met at every corner in both modes. The SLVT buffers took 25.8 ps off the tile's
tree and 14.7 ps off the tree to the tile pins, so the top's registers wait
320.0 ps, 20.0 ps over the target. They are balanced with the tile's
registers, which stand behind the tree to the tile pins and the tile's own,
and the wire of the top's tree to the far tiles does not get faster with
Vt. A swap of the clock gates to SLVT changed nothing, because the repairs
had already given every gate an LVT or SLVT twin (run 25). The SRAMs arrive
2.2 ps after the registers' mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cells and leakage after recovery
     - Tile
     - Top's own cells
     - Block
   * - SLVT / LVT / RVT
     - 5.0% / 23.0% / 72.1%
     - 1.5% / 2.0% / 96.5%
     - 4.7% / 21.4% / 73.8%
   * - SLVT before recovery
     - 19.4%
     - 9.8%
     - 18.7%
   * - Leakage at SS, before and after
     - 260.9 to 145.6 µW
     - 330.0 to 171.1 µW
     - 4,505 to 2,501 µW
   * - Leakage at TT, before and after
     - 38.3 to 19.6 µW
     - 47.7 to 22.8 µW
     - 660.7 to 336.6 µW
   * - Leakage at FF, before and after
     - 24.0 to 12.2 µW
     - 29.6 to 14.1 µW
     - 414.3 to 209.3 µW

Recovery keeps 25 ps of setup at SS in the flow's timing, as in release
1.2, because the flat timing over the reference picks and the sign-off's
extraction each read a few ps under the flow (run 26: the tile +29.0 ps at
sign-off and +12.1 ps inside ``u_tile_14`` in the flat timing). It returned
2,434 of the tile's 2,960 SLVT candidates to LVT and 3,791 of its 7,408 LVT
candidates to RVT, and 1,769 of the top's 1,770 SLVT cells to LVT, taking
the top from +67.9 to +25.1 ps. The SLVT cells left are on the exp2, subtraction and
multiplier paths within 25 ps of the period, 171 of them flops, which
recovery leaves alone as clock cells.

The block draws 271.75 mW at the workload at 1.2 GHz (sign-off, typical
corner), against the plan's estimate of about 273 mW and the ceiling of
280 mW, and a tile 13.30 mW against 12.26 mW at 889 ps. The static IR drop
at the top is 1.53% on VDD and 1.57% on VSS (1.41% and 1.45% in release
1.2), and 0.16% on both rails in the tile. Hold is met at FF with +7.8 ps
in the tile and +4.2 ps at the top, with 2,493 hold buffers at the top
against a ceiling of 2,600 (2,219 in release 1.2).

12-tile derivative
==================

Release 1.4 adds a derivative for a tensor cluster whose matmul engine has
24 lanes. It is release 1.2's function, keep_all included, at 889 ps with
``NUM_TILES`` = 12, so it takes 24 lanes a beat and 24 elements a cycle
with a latency of 16 edges. It is built around twelve placements of release
1.2's hardened ``abt_tile``, whose views and their sums do not change. Only
the top is new, as the level ``abt_top12``, in an L outline of its own. The
nine SRAMs, the clocks and modes, the port budgets, the credits, the resets
and the register map are release 1.2's, and every rule of the sections
above holds with ``LANES`` = 24 unless this section says otherwise.

The figures in this section are the plan's. The layout runs will give the
measured ones.

RTL
---

The released ``abt_top`` names its sixteen tiles one by one, outside any
generate block, so that the layout sees flat instance names, and its buses
are written for sixteen tiles. With ``NUM_TILES`` = 12 it would still build
sixteen tiles, four of them idle. Putting four tiles under a generate
condition would rename them at 16 tiles (``genblk1.u_tile_12``, for example),
which changes the netlists of releases 1.1 to 1.3 and breaks the ECO's
references to ``u_tile_14``. keep_all, moreover, exists only in the patch
of release 1.2.

The derivative's RTL is therefore a patch of its own, applied to a copy of
the sources after the keep_all patch. It names the module ``abt_top12``,
instantiates exactly twelve tiles (``u_tile_0`` to ``u_tile_11``) and sizes
every bus by ``LANES``. The frozen sources stay as they are, so the 16-tile
netlists and layouts of releases 1.2 and 1.3 still rebuild byte-identical.
In the derivative keep_all is synthesized from the patched RTL, not added as
an ECO.

Ports and widths
----------------

Only the lane buses and the scan ports change width.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - 16 tiles (``abt_top``)
     - 12 tiles (``abt_top12``)
   * - ``score_s``
     - 1,024 bits
     - 768 bits
   * - ``score_dp``
     - 1,024 bits
     - 768 bits
   * - ``grad_data``
     - 512 bits
     - 384 bits
   * - ``scan_in``, ``scan_out``
     - 69 bits each
     - 53 bits each

Lane i keeps its bits, [32i+31:32i] of the score buses and [16i+15:16i] of
``grad_data``, now for i = 0 to 23. Every other port keeps its width, edge
and budget. ``CONFIG`` reports 12 tiles and 24 lanes (interface
description, section Registers).

Lanes and columns
-----------------

Lane i of a beat at column offset c handles column (c + i) mod 1,024 of the
beat's row, as at 32 lanes. The mask store reads word w0 = c[9:6] and, when
c[5:0] is above 64 - ``LANES`` (here above 40), also w1 = (w0 + 1) mod 16.
The increment is four bits wide, so w1 stays in the beat's row, and a beat
that runs past column 1,023 takes its last keep bits from the start of its
own row.

A row-major pass therefore sends 43 beats a row, at offsets 0, 24, 48 and
so on up to 1,008. The beat at 1,008 reads word 15 (bank 7) and word 0
(bank 0) of its row. Its lanes 0 to 15 cover columns 1,008 to 1,023 and its
lanes 16 to 23 cover columns 0 to 7. The block computes those eight lanes
like any other, with the keep bits of columns 0 to 7, the row's statistics
and whatever S and dP the engine drives on them. Columns 0 to 7 already
came back with the row's first beat, so the engine must drop the gradients
of lanes 16 to 23 of the beat at 1,008. If it drives the operands of
columns 0 to 7 again on those lanes, the dropped gradients repeat the
first beat's. It returns one credit for that beat like any other, because
credits count beats. A 128 x 1,024 score tile thus takes
128 x 43 = 5,504 beats and as many cycles, which is 23.8 new elements a
cycle on average.

The beat after the one at 1,008 is offset 0 of the next row, which is a row
start by its row. A second pass over the same row that starts at 0 after
the beat at 1,008 is a row start by its column offset, as section Row
statistics says for any beat that follows a wrap. A beat wraps when its
offset is above 1,000 at 24 lanes (above 992 at 32), and the testbench's
run over every column offset takes these beats at both tile counts.

The second word is read more often than at 32 lanes. In a row-major pass
11 of the 43 beats of a row read two words (those whose c[5:0] is 48 or
56), where a 32-lane pass reads none. One bank can then be read by four
beats in a row. Offset 1,008 of row r and offsets 0, 24 and 48 of row r+1
all read bank 0, and offsets 48, 72, 96 and 120 of any row all read bank 1.
A buffered mask write can therefore wait 4 cycles, with ``mask_wr_ready``
low for up to 5, against 2 and 3 at 32 lanes. The interface description,
section Ready, states both bounds. The statistics macro is read once in 43
beats of such a pass, and a waiting load still waits at most one cycle.

Scan chains
-----------

Each tile keeps its four chains and the top its four ``clk`` chains and its
``ring_clk`` chain, so ``abt_top12`` has 12 x 4 + 4 + 1 = 53 chains.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - 16 tiles
     - 12 tiles
   * - Chain j of ``u_tile_t``, 4t + j
     - 0 to 63
     - 0 to 47
   * - The top's ``clk`` domain
     - 64 to 67
     - 48 to 51
   * - The top's ``ring_clk`` domain
     - 68
     - 52

The constraints and the pin plan take every chain number from
``SCAN_CHAINS``, with the tile chains at 0 to 4N-1, the top's ``clk``
chains at 4N to 4N+3 and the ring chain at 4N+4 for N tiles. At N = 16 this
gives the released numbers, so the 16-tile constraints and pins do not
change. The tile chains keep the tile's lengths (600 flops in chain 0 and
599 in each of the others), and the top's lengths come from its own stitch
by location. Chains 0 to 51 take the ``clk`` budgets of the scan ports and
chain 52 the ``ring_clk`` budget, and the scan shift check runs through all
53.

Floorplan
---------

The outline keeps the block's rules. It is an L in a 2.4:1 box with the
dropout generator in the north-east notch of 0.4W by 0.5H, the channels
between tiles stay within 12 µm, and nothing is placed or routed in the
notch. The tile is release 1.2's, 39.906 x 104.490 µm.

The floorplan script picks the shape from the tile count by one rule. The
north row takes as many of the western columns as leave the hub, between
the last north tile and the notch, room for its SRAM columns with logic
channels of at least 8 µm. The SRAM columns are two macros high, in four
columns, where they fit at the height that the two tile rows set. Otherwise
they are three high, in three columns, and the box grows to hold them. At
16 tiles this gives release 1.2's 11 south and 5 north tiles and three
columns three high. At 12 tiles it gives 9 south and 3 north tiles and four
columns two high.

The height comes from the tiles. The rule gives each tile row 8 µm of its
own, the south strip under the south row and the trunk above the north row,
and one 12 µm channel between the rows, so H is at least
2 x (8 + 104.49) + 12 = 236.98 µm, which rounds up to 110 rows of 2.16 µm. So H = 237.600 µm and W = 2.4H =
570.240 µm, a bounding box of 135,489 µm², 511 µm² under the goal of
136,000 µm². One more step of H would give 137,964 µm², so the hub has to
fit the height that the tiles set. Three stacked banks (127.92 µm) would
end at 251.04 µm, above the core. Two stacked banks with the statistics
macro under the western pair take 107.52 µm and end at 230.64 µm, inside
the core's top at 237.06 µm.

Going up from the south edge, the strip ends at 8.64 µm on the 2.16 µm
grid and the south row at 113.13 µm. The north row starts one planned
channel higher, rounded down to the grid, at 123.12 µm, which leaves a
9.99 µm spine as in release 1.2. The north row ends at 227.61 µm, and the 9.99 µm
above it is the north trunk.

Across, the channels are held at 12 µm and the column pitch is rounded down
to the 0.432 µm grid, 51.840 µm, which leaves 11.934 µm between columns as
in release 1.2. The nine south columns span 454.626 µm. The west end and
the east margin share the remaining 115.6 µm, so column 0 starts at
x 57.888 µm and column 8 ends 57.726 µm short of the east edge.

The notch starts at (342.144, 118.800) µm and is 228.096 x 118.800 µm. The
L covers 108,391 µm², of which the twelve tiles (50,037 µm²) fill 46%.

The notch's horizontal edge stands only 5.67 µm above the south tiles, so
east of the notch's vertical edge the spine is 5.67 µm (113.13 to
118.80 µm) instead of 9.99 µm. That edge crosses the tile of column 5
(x 317.088 to 356.994 µm), and columns 6 to 8 stand wholly under the notch.
H cannot grow to widen the strip, so the plan gave the broadcast into the
tiles of columns 5 to 8, about 70 nets, M6 and M7 over the tiles, with its
repeaters in the column channels. The router found room in the strip
itself (section Measured at 889 ps below). The farthest broadcast pins, on
``u_tile_11`` at the east end of the south row and ``u_tile_1`` at the west
end of the north row, lie about 300 µm of wire from the hub's registers at
most, against about 300 to 350 µm in release 1.2.

Outline
-------

The figure is to scale across (one character is 8.64 µm) and close to
scale in height. The numbers in the tiles are their indices, S is the
statistics macro and 0 to 7 are the mask banks.

::

      237.60 +---------------------------------------+
             | north trunk                           |
      227.61 |      +---+ +---+ +---+ 11             |
             |      |   | |   | |   | 11  33  55  77 |
             |      |   | |   | |   | 11  33  55  77 |
             |      |   | |   | |   | 00  33  55  77 |
             |      |   | |   | |   | 00  33  55  77 |           notch
             |      | 1 | | 3 | | 5 | 00  22  44  66 |
             |      |   | |   | |   | 00  22  44  66 |
             |      |   | |   | |   | SS  22  44  66 |
             |      |   | |   | |   | SS  22  44  66 |
      123.12 |      +---+ +---+ +---+                |
      118.80 | spine                                 +-------------------------+
      113.13 |      +---+ +---+ +---+ +---+ +---+ +---+ +---+ +---+ +---+      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
             |      | 0 | | 2 | | 4 | | 6 | | 7 | | 8 | | 9 | |10 | |11 |      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
             |      |   | |   | |   | |   | |   | |   | |   | |   | |   |      |
        8.64 |      +---+ +---+ +---+ +---+ +---+ +---+ +---+ +---+ +---+      |
             | south strip                                                     |
           0 +-----------------------------------------------------------------+
        x µm 0      57.888          201.474          342.144             570.240

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 12 tiles (plan)
     - 16 tiles (release 1.2)
   * - Tile die
     - 39.906 x 104.490 µm
     - 39.906 x 104.490 µm
   * - Block W x H
     - 570.240 x 237.600 µm
     - 611.712 x 254.880 µm
   * - Bounding box
     - 135,489 µm²
     - 155,913 µm²
   * - Notch (north-east)
     - 228.096 x 118.800 µm, from (342.144, 118.800) µm
     - 244.512 x 127.440 µm, from (367.200, 127.440) µm
   * - Tiles, south and north row
     - 9 and 3
     - 11 and 5
   * - Column pitch, channels between columns
     - 51.840 µm, 11.934 µm
     - 51.840 µm, 11.934 µm
   * - Spine, west and east of the notch corner
     - 9.990 µm and 5.670 µm
     - 9.990 µm and 14.310 µm
   * - West end, east margin
     - 57.888 µm, 57.726 µm
     - 26.784 µm, about 26.6 µm
   * - Hub
     - 140.7 x 114.5 µm, four SRAM columns two high
     - 93.2 x 131.8 µm, three SRAM columns three high

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Region
     - Place (µm)
     - Contents
   * - South strip
     - y 0 to 8.64, full width
     - Score and gradient port registers, credit logic, valid delay line.
   * - South row
     - y 8.64 to 113.13, columns 0 to 8 from x 57.888
     - 9 tiles in R0 at a 51.840 µm pitch.
   * - Spine
     - y 113.13 to 123.12 west of x 342.144, y 113.13 to 118.80 east of it
     - Broadcast trunk to the south row west of the notch, lane buses of
       the north tiles, clock trunk.
   * - North row
     - y 123.12 to 227.61, columns 0 to 2
     - 3 tiles in R0.
   * - North trunk
     - y 227.61 to 237.60, over the north row
     - Broadcast trunk to the north tiles.
   * - Hub
     - x 201.474 to 342.144, y 123.12 to 237.60
     - 9 SRAMs in four columns, mask and statistics logic, the mask write
       buffer and the statistics load buffer.
   * - West end
     - x 0 to 57.888
     - Ring node.
   * - East margin
     - x 512.514 to 570.240, y 0 to 118.80
     - No logic of its own. The strip, the spine and the grid run through
       it.

Hub
---

The hub fills the north part from the east edge of the last north tile
(x 201.474 µm) to the notch's vertical edge (x 342.144 µm), about 140.7 µm,
and from the spine to the top of the core. Its four SRAM columns stand in
R0 with their pins on their west edge, so each faces west onto a logic
channel of about 17.4 µm that holds the address and data logic of its
macros and the hold buffers at their inputs. A strip of 4.32 µm along the
notch's vertical edge takes the mask write port. Stacked macros stand
0.96 µm apart, ``fakeram_256x64`` is 16.72 x 42.0 µm and
``fakeram7_128x64`` is 16.72 x 21.6 µm.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - SRAM column
     - Macros from the foot
     - Height
     - x (about)
   * - 1, western
     - Statistics macro, bank 0, bank 1
     - 107.52 µm
     - 219.0 µm
   * - 2
     - Bank 2, bank 3
     - 84.96 µm
     - 252.7 µm
   * - 3
     - Bank 4, bank 5
     - 84.96 µm
     - 286.8 µm
   * - 4
     - Bank 6, bank 7
     - 84.96 µm
     - 321.0 µm

The statistics macro keeps its place at the foot of the western column,
next to the spine where its row statistics are broadcast. The columns start
at the spine (y 123.12 µm), so the western one ends at 230.64 µm and the
others at 208.08 µm. The logic channels are wider than release 1.2's
12.9 µm, because the hub is wider and its columns lower. The statistics
load buffer stays in the hub, as in release 1.2, with its pins on the west
edge. The hub now begins 201 µm from that edge, against 274 µm.

Tile numbering and pins
-----------------------

Tiles are numbered by column from west to east, the south tile of a column
first, and tile t computes lanes 2t and 2t+1, as in release 1.2. So the
lanes run west to east in order, four under each of columns 0 to 2 and two
under each of columns 3 to 8, with every lane's 80 pins on the south edge
under its tile's column, in the matmul engine's order.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Column
     - x of the tiles (µm)
     - Tiles (south, north)
     - Lanes
   * - 0
     - 57.888 to 97.794
     - ``u_tile_0``, ``u_tile_1``
     - 0 to 3
   * - 1
     - 109.728 to 149.634
     - ``u_tile_2``, ``u_tile_3``
     - 4 to 7
   * - 2
     - 161.568 to 201.474
     - ``u_tile_4``, ``u_tile_5``
     - 8 to 11
   * - 3
     - 213.408 to 253.314
     - ``u_tile_6``
     - 12, 13
   * - 4
     - 265.248 to 305.154
     - ``u_tile_7``
     - 14, 15
   * - 5
     - 317.088 to 356.994
     - ``u_tile_8``
     - 16, 17
   * - 6
     - 368.928 to 408.834
     - ``u_tile_9``
     - 18, 19
   * - 7
     - 420.768 to 460.674
     - ``u_tile_10``
     - 20, 21
   * - 8
     - 472.608 to 512.514
     - ``u_tile_11``
     - 22, 23

The block's pins keep release 1.2's sides and layers. Only their places
follow the new columns and the new notch.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Pins
     - Edge and place
     - Layer
   * - Scores and gradients (``score_s``, ``score_dp``, ``grad_data``)
     - South edge, each lane under its tile's column
     - M5
   * - Beat control (``score_valid``, ``score_ready``, ``score_row``,
       ``score_col``, ``grad_valid``, ``grad_credit``, 21 pins)
     - South edge, under the channel between columns 2 and 3 (x 201.474
       to 213.408 µm)
     - M5
   * - ``clk``, ``rst_n``
     - The notch's horizontal edge, within 2 µm east of its inner corner
     - M5
   * - Mask write handshake and address (13 pins)
     - The notch's horizontal edge, from 2 to 40 µm east of its inner
       corner
     - M5
   * - ``mask_wr_data``
     - The notch's vertical edge, beside the banks, from y 123.12 µm up
     - M4
   * - ``scan_en``, ``test_mode``, chains of the south-row tiles, chains
       48 to 51 (82 pins)
     - West edge, beside the south row (y 8.64 to 113.13 µm)
     - M4
   * - Register ring, ``ring_clk``, ``ring_rst_n``, chain 52, statistics
       loads, chains of the north-row tiles (199 pins)
     - West edge, beside the north row and the north trunk (y 123.12 µm
       up)
     - M4
   * - ``VDD``, ``VSS``
     - Straps over the whole block
     - M9

The densest stretch of the south edge is still under a column of two
tiles, where four lanes of 80 pins share the 39.9 µm under the column on
every second M5 track, as under columns 0 to 4 in release 1.2. The notch's
inner corner now lies over the tile of column 5, so ``clk``, ``rst_n`` and
the mask write handshake and address land on the 5.67 µm strip east of the
corner, and their wires run west along it to the spine and the hub. The
clock tree is built from the corner as before.

Power grid and bumps
--------------------

The top's grid is release 1.2's, strap for strap, laid over the new
outline (section Power grid). The tile rows stand at the released heights,
and M6 runs at 2.16 µm over every tile from the tile's own origin, so each
of the twelve tiles meets the same crossings as the sixteen did.

The finish stage keeps release 1.2's bump rule. The package lands on the M9
straps through 16 µm micro-bumps, in one square array of 43.2 µm pitch for
each rail, on every other strap of that rail. The two arrays are staggered
by about half a pitch both ways (21.6 µm in y, and 18.6 µm in x, where the
straps fall). The rows are centred on the die, and a bump whose pad would
leave the die or enter the notch is left out. The number of bumps thus
follows from the outline, and the finish stage reports it.

At H = 237.6 µm the rule gives five rows a rail instead of six, with VDD
centres at y 21.6 + 43.2j and VSS centres at y 43.2 + 43.2j. East of the
notch's vertical edge three VDD rows stay, but only two VSS rows (y 43.2
and 86.4 µm), because the third falls in the notch. Release 1.2 kept three
of each there. With the straps where release 1.2's grid puts them, the rule
gives 55 VDD and 45 VSS bumps, against 66 and 63.

The IR limit stays split as before, 1% in the tile and 2% at the top on
each rail. The top's analysis takes each tile at 12.4 mW, each bank at
2.0 mW and the statistics macro at 1.0 mW, as in release 1.2. Each tile
sees the grid that it saw in release 1.2, and the bumps per tile hardly
change (100 for twelve tiles against 129 for sixteen), so we expect the
top's drop near release 1.2's 1.42% on VDD and 1.45% on VSS. The place to
watch is VSS in the tiles under the notch, which are fed by two rows of
bumps instead of three.

Power
-----

We derive the power at the workload, the full-rate pass over one score
tile, from release 1.2's 252.2 mW as run 19 splits it. Release 1.2's tile is
release 1.1's, and its ECO added only 52 cells to the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part, at the workload
     - Release 1.2, 16 tiles
     - Plan, 12 tiles
   * - Tiles
     - 196.2 mW
     - 147.2 mW
   * - SRAMs, Liberty power and the stated 2.0 and 1.0 mW
     - 45.4 mW
     - 45.4 mW
   * - Top's own cells
     - 10.6 mW
     - 10.6 mW at most
   * - Block
     - 252.2 mW
     - about 203 mW

Every tile still takes one beat a cycle at the workload, so each draws what
it drew in release 1.2 (12.3 mW), and the tiles' part scales by 12/16. The
top's own cells now carry 24 lanes of port registers and buses instead of
32, the lane buses of three north tiles instead of five and a clock tree to
twelve tile pins, so their part should fall. The banks, on the other hand,
read a second word in 11 of every 43 beats, where release 1.2's pass read
none, so their read power can rise by up to about a quarter. We take both
parts at release 1.2's figures, which puts the block near 200 mW, about
203 mW. The sign-off's power at the workload will give the figure.

Budgets
-------

The block's budgets hold unchanged: the static IR drop of 3% per rail
(1% in the tile and 2% at the top), at most 22 cycles of latency with 16
planned, the Vt shares per tile and for the block, the routing layers and
every timing figure. The derivative's own goals are a bounding box of at
most 136,000 µm² and 5,504 cycles for a 128 x 1,024 score tile.

Measured at 889 ps
------------------

The derivative was laid out from the same scripts and signed off whole in
run 30; the figures below are from that run and from ``make
top12-checks``, ``make LEVEL=abt_top12 clock-report`` and ``make
top12-broadcast-report`` on its layout. The floorplan stage chose the plan's
outline: 9 south and 3 north tiles, four SRAM columns two high with
17.4 µm logic channels, a die of 570.240 x 237.600 µm and a spine of
5.670 µm east of the notch corner.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``abt_top12``
     - Release 1.2's top
   * - Setup at SS, hold at FF (sign-off)
     - +33.4 ps, +6.8 ps
     - +28.3 ps, +3.7 ps
   * - Flat timing over the reference picks, setup and hold
     - +5.6 ps, +5.0 ps
     - +19.2 ps, +4.2 ps
   * - Power at the workload
     - 201.24 mW
     - 252.18 mW
   * - Static IR drop at the top, VDD and VSS
     - 1.59%, 1.51%
     - 1.41%, 1.45%
   * - Bounding box
     - 135,490 µm²
     - 155,913 µm²
   * - Top registers at SS, latency / skew
     - 343.7 / 23.5 ps
     - 351.8 / 24.5 ps
   * - Tile ``clk`` pins at SS
     - 190.9 / 15.8 ps
     - 207.8 / 20.1 ps
   * - SRAM clock pins at SS
     - 331.8 / 26.4 ps
     - 353.8 / 3.4 ps
   * - Worst clock-pin slew, every corner and mode
     - 41.0 ps (SS)
     - 43.4 ps (SS)
   * - Top hold buffers
     - 2,042
     - 2,219
   * - RVT and SLVT, block
     - 80.3%, 0%
     - 80.2%, 0%

Power came in at 201.24 mW against the planned 203 mW, so the banks'
second-word reads did not show. The SRAMs' spread (26.4 ps) stays under the
30 ps asked; four columns spread them further than release 1.2's three.
The registers still wait longer than the 300 ps asked, for release 1.2's
reason: they are balanced with the tile's registers behind the tree to the
tile pins and the tile's own. Into the tiles east of the notch corner the
broadcast has +196.7, +99.9, +76.8 and +26.2 ps at SS (columns 5 to 8).
The router kept most of that wire in the 5.67 µm strip, 9.3 mm on M2, M4
and M6 against 0.7 mm over the south tiles, with no routing violation, so
the plan's M6 and M7 over the tiles was not needed.

Spare cells and metal-only fix
==============================

Release 1.5 gives the block spare cells, so that a fault found in silicon
can be mended with new metal masks alone, and makes one such fix. The
levels ``abt_tile_spares`` and ``abt_top_spares`` are release 1.2's tile and
top, the keep_all copy of the RTL at 889 ps with release 1.2's outline,
pins, bumps, grid and limits, laid out again with islands of spare cells.
``abt_top_spares`` is built around ``abt_tile_spares``. Their function at
the ports is release 1.2's, and ``make footprint`` holds both to release
1.2's outline and pins, so a chip floorplan takes them unchanged.

The third level, ``abt_top_metal_eco``, is a functional fix made on the
routed database of ``abt_top_spares`` with metal and via layers only. It
makes ``credit_overflow`` in ``STATUS`` write-one-to-clear and gives
``CONTROL[31:24]`` the metal revision, 1 after this fix. The interface
description gives both changes in section Registers.

Islands
-------

An island holds 14 cells in RVT, all of masters that the design already
uses. The flop is the design's scan flop. The kit's 7.5-track library has
no 2:1 mux, so the island has an AO22 instead, which forms one with one of
the island's inverters. Sizes are the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Master
     - Cells
     - Width (µm, rows of 0.27 µm)
     - Area (µm²)
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 1.350
     - 0.729
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.324
     - 0.175
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.324
     - 0.175
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.162
     - 0.087
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 0.432
     - 0.117
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 0.432
     - 0.117
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.648
     - 0.175
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.486
     - 0.131
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 0.162
     - 0.044
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.162
     - 0.044
   * - Island
     - 14
     - 6.642
     - 1.793

Every spare is named ``spare_*``. The gates' inputs are tied to the
island's own tie cells and their outputs are left open. The two flops have
D, SI and SE tied, QN open, and no place on a scan chain. Each flop's
clock pin is connected to the clock of its island's domain (``ring_clk``
beside the ring node, ``clk`` elsewhere) before the tree is built, so that
the tree gives it an ungated leaf like any other register. A fix that takes
a spare flop then needs no new clock wire. Such a wire would have to come
from a gate's output up to 60 µm away, and the kit's smallest clock gate
(``ICGx1``) drives 60 µm of wire, about 10 fF, with a slew of about 170 ps
at SS, far over the 60 ps limit at a clock pin.

The flow's checks, the scan shift check and the flat timing tell the spares
from the functional cells by their names. They count the spare flops apart
and still count every functional flop, so a functional flop left off its
chain still fails the scan shift check.

Placing the islands
-------------------

One stage (``flow/spares.tcl``) places the islands after the detailed
placement and before the clock tree, where the top's cells already stand in
legal places but no clock buffer or hold buffer does. It finds the sites by
query from the level's own placement, not from fixed coordinates, and puts
each island's cells in the nearest free sites while every other cell is
locked, so that no functional cell moves. Islands dropped into the
placement before its legalization pushed the anchored registers aside in a
trial, and the clock tree came out 250 ps worse at SS (``runs/``, run 34).

At the top the islands follow the top's own logic through the regions of
section Floorplan: the south strip, the column channels, the spine, the
north trunk, the hub's logic channels and the west end. They are spaced so
that every logic cell of the top lies within 60 µm of an island, measured
in a straight line from the cell's centre to the island's. The stage takes
the top's placed cells in bins of 4 µm and adds islands, each at the bin
that covers the most cells not yet covered, until every cell lies within
45 µm of one. The 15 µm left under the rule is for the clock and hold
buffers that later stages add, and for the islands' own legalization. Two more islands
stand in the west end beside the ring node's ``ring_clk`` registers, and two
in the south strip beside the beat control registers under the control
pins, where the ring node's core side and ``credit_overflow`` are anchored.
These four put spare gates and flops of each clock next to the registers
that a fix of the register ring or the credits changes.

The tile gets one island in each quadrant of its core. A quadrant is
18.9 x 51.2 µm, so with the island near its middle no cell of the tile is
more than about 28 µm from an island. Four islands are under 1% of the
tile's cells, and they are there because a fault in the datapath, the
likeliest place for one, could not be mended in metal otherwise. The tile is one master, so every placement
carries the same spares, 64 islands over the sixteen tiles.

The 60 µm rule gives a fix a gate of every master of the mix within about
10 fF of wire (0.173 fF a µm, the kit's mean for signal layers) of any
logic that it changes. A spare NAND2x1 drives 11.5 fF in about 97 ps at SS
(rising output, 40 ps at its input), which the ring node's 5 ns period and
the crossings take easily. On the core's full-rate paths a fix must be
timed like any other change, and may need an island's inverters as a
buffer.

Counts, area and leakage (estimates)
------------------------------------

The count at the top comes from one pattern of islands that meets the rule
on release 1.2's floorplan. We checked it on a 2 µm grid over every part of
the top outside the tiles, the SRAMs and the notch, where the farthest
point lies 59.1 µm from its island. The stage places its islands from the
cells that it finds, so its count can differ by a few.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Region
     - Islands
     - Place
   * - South strip
     - 6 + 2
     - About 117 µm apart from x 13.4 to 598.4 µm, and two beside the beat
       control registers
   * - South row channels
     - 10
     - One at mid-height in each channel between the eleven columns
   * - Spine
     - 6
     - Over the strip's six, which also covers the east margin under the
       notch
   * - North row channels
     - 4
     - One at mid-height in each channel between the five columns
   * - North trunk
     - 4
     - About 83 µm apart
   * - Hub logic channels
     - 6
     - Two in each of the three channels
   * - West end
     - 2
     - Beside the ring node's registers. The rest of the west end lies
       within reach of the western islands of the strip, spine and trunk.
   * - Top
     - 40
     -

Area and leakage follow from the island. The area is the sum of the LEF
sizes above. The leakage sums, over the island, each master's
``leakage_power`` entry without a ``when`` condition (the mean over its
states, on VDD) in the kit's RVT Liberty of each corner. In the states
that the ties set, a timing session reads 16.4 to 23.3 nW an island at SS,
depending on which tie the gates' inputs take, against the 21.9 nW of the
table. The shares
are against the placed cells and the logic leakage after recovery of
release 1.2 (section Vt mix and leakage recovery).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 14 16 16 16

   * - Level
     - Islands
     - Cells
     - Area (µm²)
     - Leakage at SS
     - Leakage at TT
     - Leakage at FF
   * - Island
     - 1
     - 14
     - 1.79
     - 21.9 nW
     - 1.60 nW
     - 1.06 nW
   * - Tile
     - 4
     - 56 (0.34%)
     - 7.2
     - 88 nW (0.16%)
     - 6.4 nW (0.13%)
     - 4.2 nW (0.14%)
   * - Top's own cells
     - 40
     - 560 (2.7%)
     - 71.7
     - 876 nW (1.6%)
     - 64 nW (1.4%)
     - 42 nW (1.6%)
   * - Block, the top and 16 tiles
     - 104
     - 1,456 (0.51%)
     - 186.5
     - 2.28 µW (0.24%)
     - 0.17 µW (0.19%)
     - 0.11 µW (0.21%)

The tile's four islands take about 0.2% of its core, so its utilization
hardly moves. The spares' leakage is far below the block's limits. The
spare flops, however, are clocked. From the kit's ``SDFHx1`` tables at TT,
each takes about 1.1 fJ a cycle inside the flop and 0.23 fJ to charge its
0.48 fF clock pin, about 1.5 µW at 1.125 GHz. The 204 spare flops on
``clk`` (the four on ``ring_clk`` add about 1 µW) therefore draw about
0.3 mW at the workload, before the wire and buffers of the tree that reach
them. Release 1.2 drew 252.18 mW against the ceiling of 252.9 mW, so the
spares take about 0.3 mW of the 0.72 mW left. The gates switch nothing, and
the static IR drop moves only with this small current.

Measured
--------

The figures above are estimates. The layouts of release 1.5 (``runs/``,
runs 34 to 37) measured these, against release 1.2's layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.2
   * - Islands and spare cells, tile
     - 4 and 56, one a quadrant
     - none
   * - Islands and spare cells, top
     - 38 and 532 (2.4% of the top's 21,738 placed cells)
     - none
   * - Farthest logic cell from an island, top and tile
     - 48.7 µm (67.0 µm along x and y) and 28.8 µm
     - n/a
   * - Cell area, tile and top
     - 2,399.9 and 2,868.7 µm²
     - 2,396.3 and 2,738.0 µm²
   * - Logic leakage at SS after recovery, tile and block
     - 57.4 and 982.1 µW
     - 55.6 and 946 µW
   * - Power at the workload, tile and block
     - 12.22 and 252.92 mW
     - 12.26 and 252.18 mW
   * - Clock power of the top's own cells
     - 3.66 mW
     - 2.52 mW
   * - Spares that the fix used, and left
     - 24 of 532, in six islands; 508 left, the 76 flops among them
     - n/a

The top's 38 islands came from the stage's search at 45 µm, two fewer than
the estimate above. The block's power rose by 0.74 mW where the estimate
gave 0.3 mW. The tiles draw 0.62 mW less, and the top's own cells 1.36 mW
more, 1.15 mW of it in its clock tree: the top is built again from
release 1.2's RTL rather than kept from release 1.1 with the ECO, its tree
reaches the 37 islands on ``clk``, and its registers wait 400 ps at SS
against 352 ps. The block so stands 0.02 mW over the 252.9 mW of release
1.2 (``signoff/pending``).

Making a fix
------------

A fix starts as a change to the RTL, written as a patch on a copy of the
sources after the keep_all patch, with the bench's change as a patch beside
it, as in release 1.2. The fix of release 1.5 is in ``eco/status_clear/``.
The layout change is a script on the routed database of
``abt_top_spares``.

1. The stage compares the base's DEF and GDS with the sums of the released
   ``abt_top_spares``, kept in ``eco/status_clear/``, and stops on any
   difference, because masks made on another base would not fit the
   silicon, and ``make signoff`` rebuilds the base rather than reading the
   released one.
2. The patch's logic is synthesized to the island's masters alone.
3. A script maps each gate to the nearest free spare of its master, takes
   its inputs off the island's ties and connects it. No cell is added,
   removed, moved or resized, fill included.
4. The router routes only the nets that changed, with every other wire
   held. Left free, it would move neighbouring wires and clock trunks, and
   hold at FF has only a few ps to give. Nothing is routed on M8 or M9.
5. Where timing, hold or an antenna asks for a cell, it comes from the
   spares. A spare flop taken into the function is stitched into its
   domain's chain in metal, and the chain report is written again.

The fix of release 1.5 needs no flop. A clearing write of ``STATUS`` rides
the counter read's handshake and loads the counter select with 3, which no
read uses and for which the snapshot already takes ``STATUS``. The core
clears ``credit_overflow`` at the edge at which it loads the snapshot with
select 3, and the response's write bit and address follow from the select.
A new flop on the select's clock gate would have failed the clock-pin slew
limit, as section Islands explains.

Verifying a fix
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - What it shows
   * - Base sums
     - The base's DEF and GDS are those released as ``abt_top_spares``.
   * - Equivalence
     - The routed netlist of the fix equals the patched RTL, with
       ``scan_en`` held low.
   * - Testbench
     - The patched bench at ``abt_top_metal_eco`` passes, with one test for
       each outcome of the interface description's tables, coverage, and
       mutants that include the new logic. The released levels still pass
       the bench without the patch.
   * - Crossings
     - ``credit_overflow`` is a destination of the counter select's
       qualified crossing.
   * - Scan shift
     - Every chain shifts, with the spare flops off the chains.
   * - Clock-pin slew
     - At most 60 ps at every clock pin, every corner and both modes, at
       ``abt_top_spares`` and ``abt_top_metal_eco`` (``make
       clock-report``).
   * - Sign-off
     - SIGNOFF PASS with the [frozen] table of the configuration: the start
       is the routed DEF of ``abt_top_spares``, and base_layers, ports,
       pins, pin order and outline must not change. The goals are those of
       release 1.2's ECO: +15 ps of setup at SS, 252.9 mW and 1.8% IR at
       the top.
   * - Layer comparison
     - The fix's GDS against the base's, layer by layer, names the masks
       that change. Only layers that the next section allows may appear.

Masks a fix may change
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layers
     - In a fix
   * - Wells, implants, diffusion, gate, local interconnect and V0, which
       hold every cell (the base layers)
     - Never change
   * - M1 to M7 and the vias V1 to V6
     - May change, along the nets that the fix routes
   * - V7, M8, V8 and M9, the supply grid and the supply pins
     - Never change

A fix of the top alone leaves the tiles' layouts untouched, so their
files stay equal to those of ``abt_tile_spares`` by sum. A fix that needs
more cells than the islands within reach hold, a new port or a change of
the supply grid needs new base masks.

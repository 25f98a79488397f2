Spare islands: where they go and how their flops are clocked
============================================================

Release 1.5 builds release 1.2's tile and top again with islands of spare
cells (``make GRADE=spares``, ``flow/spares.tcl``). The islands were tried
four ways at the top before the one of record, each a whole flow to the
finish stage in the working checkout, and judged on the flow's own
extraction. One build of the same RTL at 889 ps without islands
(``GRADE=base``, a make setting that was not committed) gives the figures
that the islands should be held to: release 1.2's own top is release 1.1's
layout with the keep_all ECO, not a build of the keep_all RTL, so it is no
like-for-like base for a rebuild.

Trials at the top
-----------------

All on the same 38 island sites (37 in trial C), one island per quadrant in
the tile. Slack in ps at the finish stage, setup at SS and hold at FF.

=====  ========================================================  =========  =========  ============  ==========================
Trial  Islands placed, spare flops clocked                       Setup SS   Hold FF    Hold buffers  Registers' latest (SS)
=====  ========================================================  =========  =========  ============  ==========================
base   no islands                                                +16.2      +6.2       2,952         419.7 ps
A      before legalization; flops as sinks of the tree builder    +14.0      +6.8       2,715         408.4 ps (an SRAM)
B      before legalization; on the nearest ungated leaf after     +25.5      +7.5       3,378         582.1 ps (a spare flop)
       the tree
C      before legalization; on the nearest ungated tree net       +25.0      +7.0       3,831         458.0 ps
       after the tree, the port's own net included
D      after legalization; on the nearest ungated tree net        +1.8       +7.5       5,172         446.8 ps
       after the tree, the port's net left out
E      after legalization, every other cell locked; flops as      +20.6      +6.6       2,543         442.4 ps
       sinks of the tree builder (of record)
=====  ========================================================  =========  =========  ============  ==========================

What we read:

- In A the islands were dropped on the densest logic before the
  placement was legalized, so the legalizer pushed the anchored registers
  aside; the clock tree stage then read -446 ps of setup against -190 ps
  for release 1.1's top.
- The top has only five ungated leaves on ``clk``; in B islands stood up to
  276 µm from the nearest one, and the unbuffered wire made one spare flop
  the tree's latest sink at 582 ps.
- In C and D some spare flops hung near the tree's root arrive 7 to 22 ps
  after the edge, against some 400 ps for the other registers. The port
  budgets count from the mean arrival of every register, at the flow and
  at sign-off, and the hold repair took 3,139 of C's 3,831 buffers at the
  input ports. The shift of the mean itself was not measured in these
  trials.
- E keeps the legal placement as it was and lets the tree builder balance
  the spare flops with the other registers: it is the only trial within
  release 1.2's 2,600 hold buffers, and its setup is above the rebuilt
  base's.

The tile (E's method) reads +25.0 ps setup and +8.4 ps hold at the finish
stage, release 1.2's +25.0 and +8.1, with its 8 spare flops among the tree's
sinks.

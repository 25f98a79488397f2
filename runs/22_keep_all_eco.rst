Release 1.2: the keep_all ECO on release 1.1's routed top
=========================================================

``CONTROL[1]`` (keep_all) went into release 1.1's routed top database as
an ECO, with the tile untouched. make rebuilt release 1.1's top with its
frozen RTL and scripts into ``build/abt_top``, byte-identical to run 20's
(``top_finish.def`` sums ``dad93070...`` in both), applied the RTL and
bench patches to a copy of the sources, synthesized the new top as the
reference, and ran the ECO's stages on the frozen database: the change
list (``keep_all_eco``), the timing of the paths through the change in
shift and then function mode (``keep_all_timing_shift``,
``keep_all_timing``), and release 1.1's finish stage. The whole ECO,
synthesis to GDS, takes under five minutes. ``signoff run
signoff/abt_top_eco.toml --record`` then ran whole on it in the working
checkout (commit ``868740f``), and ``make checks`` after it, at
``0db6e3d`` with two fixes to the checks that it needed (below).

What the first runs showed
--------------------------

Three things failed on the way and were fixed in the stage scripts.

* Thirteen keep registers drive their next scan input through a repeater
  that also carries the lane's keep bit, so a gate put on the register's own
  output put the scan path through it, and the chain report could not
  follow chain 67. The gate now goes where the output splits into the scan
  path and the other loads.
* With an SDFHx1 as the synchronizer's second stage and a BUFx6f to the 32
  gates, the path to ``u_tile_14/keep[1]`` missed by 24.6 ps at SS. The
  second stage is now an SDFHx4 that drives the gates itself, which left
  +13.2 ps there, and the timing stage swapped one repeater on that path
  (``rebuffer10078``) to LVT, which gave +52.1 ps.
* New nets named like new cells made sign-off's netlist reader refuse the
  netlist; the nets now end in ``_out``.

Two of the project's checks then needed a fix of their own. The reset
check at RTL read the top's file list before the ECO's make include had
defined it (a CI rehearsal failed there), and the constraint read-back
took the frozen table's start DEF, which sign-off also reads, for a second
extracted layout. Both were fixed and seen to fail on a bad input again.

Two mistakes of ours stopped runs and cost a rebuild of the frozen top from
a copy of run 20's build: a make call that set the top's RTL list on the
command line, and one with four threads, both of which changed the frozen
stages' sums. The equivalence target now takes an RTL list of its own.

The change
----------

=========================  =====  ==================================================
Cell                       Added  Where
=========================  =====  ==================================================
SDFHx1_ASAP7_75t_R         2      ``control_keep_all``, the synchronizer's first stage
SDFHx4_ASAP7_75t_R         1      The synchronizer's second stage
AND2x2_ASAP7_75t_R         33     One keep gate a lane, and the write term
AOI21x1, AO32x1            1, 1   ``CONTROL[1]``'s next value
NAND3x1, NOR2x1, OR2x2     1, 1, 1  The read of bit 1 into the response
NOR2x1                     2      The synchronizer's reset gates
BUFx4_ASAP7_75t_R          9      The crossing, along the channel between the rows
Total                      52
=========================  =====  ==================================================

``make eco-compare`` and sign-off's frozen check agree:

* 52 instances added, none of release 1.1's removed or moved, one resized
  (a VT swap of ``rebuffer10078``). Fill was taken out in a window round
  each new cell (1,086 fill and decap cells) and closed again with plain
  fillers, so the fill count went from 182,921 to 187,748.
* 103 nets routed again: 52 new and 51 of release 1.1's, of which 101 were
  listed by the stages and 2 (``_06779_``, ``_07087_``) were touched by the
  router's repair of its own violations. The other 24,314 nets keep their
  wires exactly.
* Wire length 378,986.4 to 379,554.0 um (+567.6 um), vias 187,293 to
  187,739 (+446). The supply nets are unchanged.
* In the top cell of the GDS, the shapes of M2 to M7 and the via cells of
  V1 to V6 changed; M1, M8, M9, V7 and V8 did not.
* DRC: 0 violations in sign-off's deck (the 14 rules that stock blocks break
  are not judged, as before). LVS passed.

Touched paths
-------------

On the flow's extraction of each layout (``make eco-paths``), function
mode, in ps:

===================================================  ==========  =========  ===========  =========
Path                                                 Setup SS    Hold FF    Setup SS     Hold FF
                                                     1.1         1.1        1.2          1.2
===================================================  ==========  =========  ===========  =========
``buffer_data`` to the keep register                 +25.0       +154.7     +24.9        +154.6
Keep register to the tiles' keep pins                +61.4       +107.6     +77.4        +118.9
``CONTROL[0]`` to its synchronizer (bound 889 ps)    +128.3      n/a        +127.5       n/a
Response register, bit 1                             +203.2      +43.2      +159.2       +66.1
``CONTROL[1]`` to its synchronizer (bound 889 ps)    n/a         n/a        +182.2       n/a
Synchronizer, first to second stage                  n/a         n/a        +708.9       +30.4
Synchronizer to the tiles' keep pins                 n/a         n/a        +52.1        +123.9
New scan hops (shift mode, hold)                     n/a         n/a        n/a          +25.6
===================================================  ==========  =========  ===========  =========

Sign-off reads the keep register's input at +29.9 ps at SS, against
+30.0 ps in run 20, and the top's worst setup path is still the
statistics broadcast into ``u_tile_15`` (+28.3 ps, was +27.9 ps).

Equivalence
-----------

With ``scan_en`` and ``test_mode`` low, both proofs pass:

* ``make eco-equiv-rtl``: the ECO's routed netlist against the patched RTL,
  equivalent (3 s).
* ``make eco-equiv-base``: the ECO's netlist with the QN nets of
  ``control_keep_all`` and of the synchronizer's second stage tied to 1
  (keep_all 0) against release 1.1's routed netlist, equivalent (1 s).
* ``make eco-equiv-selftest``: the ECO's netlist against release 1.1's RTL,
  and without the ties against release 1.1's netlist, are each proven
  different, as they must be.

Sign-off's own equiv and rtl checks also passed on the ECO's netlist.

Figures against release 1.1
---------------------------

=====================================  ======================  ======================
Figure                                 Release 1.1 (run 20)    Release 1.2 (this run)
=====================================  ======================  ======================
Sign-off of abt_top                    SIGNOFF PASS, 30        SIGNOFF PASS, 30
Setup at SS, top                       +27.9 ps                +28.3 ps
Hold at FF, top, both modes            +3.7 ps                 +3.7 ps
Flat timing at pick / over the picks   +25.0 / +19.2 ps        +24.9 / +19.2 ps
Flat hold at FF over the picks         +4.2 ps                 +4.2 ps
Top IR, VDD / VSS                      1.42% / 1.45%           1.41% / 1.45%
Power at the workload                  252.164 mW              252.175 mW
Top hold buffers                       2,219                   2,219
Placed cells of the top                20,872                  20,924
RVT, tile / block; SLVT                78.9% / 80.2%; 0%       78.9% / 80.2%; 0%
Leakage at SS, block's logic           946 uW                  946 uW
Top's clock latency / skew (sign-off)  354.7 / 31.1 ps         354.7 / 31.1 ps
=====================================  ======================  ======================

The power rose by 0.011 mW: 0.011 mW in the new logic and 0.003 mW in the
three registers, against 0.003 mW less in the repeaters
(``flow/power_breakdown.py`` on both sign-off folders). The scan chains are
now 749, 749, 749, 751 and 157 flops, and ``make scan-shift`` passed on all
69 top chains.

The project's checks passed: ``checks: 9 checks and 7 self-tests passed``
(scan shift, the reset check, the flat timing, the Vt shares, the
constraint read-back, both proofs, the ECO comparison, the tile's hand-off
sums and the self-tests). The tile's nine hand-off files equal release
1.1's by their sums.

The picture ``22_keep_all_eco.png`` marks the 52 new cells in yellow on the
top's GDS: the ring node's group at the west end, the nine repeaters along
the channel, and the synchronizer and the 32 keep gates in the hub.

What is not covered
-------------------

* Two hand-made mutants of the synchronizer survive: its reset removed and
  its reset value inverted. The reset value only reaches beats that the
  same core reset drops, so no port shows it.
* The bench still allows a write response of ``{31'd0, data[0]}`` as well
  as the whole data field, and the first beat after a core reset from edge
  B+3 where the interface gives B+5. Both are leniencies of release 1.1's
  bench that the patch kept.
* The clock tree tables of the specification are release 1.1's; the ECO
  added three sinks and sign-off's latency and skew did not move.

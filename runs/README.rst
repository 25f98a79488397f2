Runs
====

One row a run that decided something. Slack is the worst at the named stage
(setup at the slow corner, hold at the fast one), in ps. The picture
``abt_top_routed.png`` is written by ``make top-runs-picture`` from the final
top layout.

===  =========================  ========  ==================  =======  ======  ======  ========  =====  ===============
Run  Level and stage            Commit    Source              WNS      TNS     Hold    Overflow  DRC    Area (um2)
===  =========================  ========  ==================  =======  ======  ======  ========  =====  ===============
01   abt_tile, placement        adbdde4   flow, ideal clocks  +10.0    0       -7.9    n/a       n/a    3,658 core
02   abt_top, placement         938aa4f   flow, ideal clocks  -111.3   -1,086  +12.1   2 tracks  n/a    155,913 box
03   abt_tile, routed           e2996bb   sign-off, whole     +28.2    0       +13.7   0         0      4,170 die
04   abt_top, routed            73040af   sign-off, whole     -3,278   -509k   +11.8   0         0      155,913 box
05   abt_tile, routed           cc9fda2   sign-off, whole     +28.2    0       +13.7   0         0      4,170 die
06   abt_top, routed            bb6026e   sign-off, --only    +48.9    0       +12.0   0         n/a    155,913 box
07   abt_top, routed            7d19cf0   sign-off, whole     +48.9    0       +12.0   0         0      155,913 box
08   abt_top, routed            7927e67   sign-off, whole     +51.2    0       +12.5   0         0      155,913 box
09   both, clean checkout       c46f5aa   make signoff        +28.2    0       +12.5   0         0      both as 05, 08
10   abt_top, bump-fed IR       0a61ac4   sign-off, whole     +51.2    0       +12.5   0         0      155,913 box
11   abt_top, wider M8, M9      01f60e7   sign-off, whole     +33.1    0       +12.2   0         0      155,913 box
12   both, clean checkout       675dade   make signoff        +5.9     0       +10.5   0         0      4,170 and 155,913
13   both, clean checkout       0855932   make signoff        +21.2    0       +10.5   0         0      4,170 and 155,913
14   both, tile recovered       96cc000   sign-off, whole     +7.9     0       +8.8    0         0      4,170 and 155,913
15   both, clean checkout       581de4d   make signoff        +7.9     0       +8.8    0         0      4,170 and 155,913
16   both, release bars         581de4d   sign-off, release   +7.9     0       +8.8    0         0      4,170 and 155,913
17   block, flat over picks     run 15    flat timing         -2.1     n/a     +4.5    n/a       n/a    as 15
18   abt_top, M6 over tiles     68b2d44   sign-off, --only    +8.4     0       +11.2   1 track   0      155,913 box
19   both, margin recovery      45947d8   sign-off, mixed     +27.9    0       +3.7    1 track   0      4,170 and 155,913
20   both, clean checkout       227733d   make signoff        +27.9    0       +3.7    1 track   0      4,170 and 155,913
21   both, release bars         227733d   sign-off, release   +27.9    0       +3.7    1 track   0      4,170 and 155,913
22   abt_top, keep_all ECO      868740f   sign-off, whole     +28.3    0       +3.7    n/a       0      155,913 box
23   both, clean checkout       f876aa6   make signoff        +28.3    0       +3.7    n/a       0      4,170 and 155,913
24   both, release bars         f876aa6   sign-off, release   +28.3    0       +3.7    n/a       0      4,170 and 155,913
25   grade 1200, trials         1e5dcdd+  flow, routed        +25.0    0       +3.2    1 track   n/a    4,142 die (first)
26   grade 1200, both levels    bd828c8   sign-off, whole     +25.9    0       +4.2    n/a       0      4,170 and 155,913
27   all four, clean checkout   ca7453d   make signoff        +25.9    0       +3.7    n/a       0      4,170 and 155,913
28   grade 1200, release bars   ca7453d   sign-off, release   +25.9    0       +4.2    n/a       0      4,170 and 155,913
29   grade 1200, flat gap       d261017   flat timing         +14.5    n/a     +3.6    n/a       n/a    as 27
30   abt_top12, derivative      034e27a   sign-off, whole     +33.4    0       +6.8    7 tracks  0      135,490 box
31   all five, clean checkout   b9c0fe4   make signoff        +25.9    0       +3.7    n/a       0      4,170, 155,913, 135,490
32   abt_top12, release bars    b9c0fe4   sign-off, release   +33.4    0       +6.8    n/a       0      135,490 box
33   abt_top12, flat gap        35e0060   flat timing         +25.0    n/a     n/a     n/a       n/a    as 31
34   spare islands, trials      d8f6277   flow, routed        +20.6    0       +6.6    n/a       n/a    155,913 box
35   metal fix, its stage       c46712f   flow, routed        +20.5    0       +6.6    n/a       0      155,913 box
36   release 1.5, three levels  c46712f   sign-off, whole     +19.8    0       +2.8    n/a       0      4,170 and 155,913
37   all eight, clean checkout  4977f5c   make signoff        +19.8    0       +2.8    n/a       0      4,170 and 155,913
38   spare tile, release bars   4977f5c   sign-off, release   +29.0    0       +7.5    n/a       0      4,170 die
39   abt_top RTL, slow clk      577691b   bench, crossing     n/a      n/a     n/a     n/a       n/a    n/a
===  =========================  ========  ==================  =======  ======  ======  ========  =====  ===============

Run 04's layout was made from the working tree before the top stage scripts
were committed in ``73040af``; its worst slack is the shift mode's, while its
functional setup was +25.6 ps.

Run 07 failed only on static IR drop (4.15% against the top's 2% share);
run 08, with the denser top grid, is the top's SIGNOFF PASS. The tile's
SIGNOFF PASS is run 05, on the tile layout that the top of run 08 uses.
Run 09 is one ``make signoff`` from a clean checkout: both levels give
SIGNOFF PASS and the project's checks pass; its WNS is the tile's, its hold
the top's.

The RTL is frozen from run 07 on, at commit ``bb6026e``; the outline it fixes
is in the specification, section Floorplan, Outline at RTL freeze.

Run 10 feeds the top's IR analysis from the bump plan and fails IR only
(2.56% VDD); run 11, with M8 and M9 widened, is the top's SIGNOFF PASS on
that analysis. The tile passed its whole sign-off again in run 10.

Run 12 is one ``make signoff`` from a clean checkout with the top's hold
repair mended and leakage recovery at the top: the tile passes, the top
fails only its record item (its figures had moved from run 11's, and are
renewed from run 12), and the flat timing check fails by 3.7 ps on the
reset synchronizer's path to ``stat_wr_ready``. Its WNS and hold are the
top's sign-off figures.

Run 13 is the sign-off of record: one ``make signoff`` from a clean
checkout of ``0855932``, with the top's recovery keeping 20 ps of setup,
gives SIGNOFF PASS at both levels and passes every project check. Setup at
SS is +28.2 ps at the tile and +21.2 ps at the top; the row shows the
top's.

Run 14 adds leakage recovery at the tile and anchors the core reset
synchronizer at the middle channel crossing. It is a whole sign-off of
each level with ``--record`` in the working checkout, on layouts made from
the flow of ``96cc000``; both levels pass. Its WNS and hold are the top's.

Run 15 is the sign-off of record of release 1.0: one ``make signoff`` from a
clean checkout of ``581de4d``, which gives SIGNOFF PASS at both levels and
passes every project check, on layouts byte-identical to run 14's. Run 16
is ``signoff run --release`` at both levels on run 15's build. Their WNS and
hold are the top's.

Run 17 times run 15's layouts flat with every register within 3.5 ps of the
mean clock arrival taken as the reference of the port budgets. The flat
check fails by 2.1 ps at SS on the path from the core reset synchronizer to
``stat_wr_ready``. The tile's views match its netlist within 0.1 ps at the
tile pins, and the gap to the top's sign-off there is the flow's extraction.

Run 18 lays M6 at half pitch over the tiles, which takes the top's static IR
from 1.73% and 1.94% to 1.42% on VDD and 1.45% on VSS, with the power, IR,
slack, routing, grid and macros checks of the sign-off on the rebuilt top.
Its overflow is one track on one M2 edge, and its DRC count is the router's.

Run 19 rebuilds both levels with the release 1.1 flow: one builder tree for
the registers and tile pins with the SRAMs on a subtree, hold repair that
mends only the misses, via resistance in the flow's extraction, recovery at
25 ps and run 18's grid. The tile passed a whole sign-off and the top the
twelve checks that its record figures come from; the row gives the top's.

Run 20 is the sign-off of record of release 1.1: one ``make signoff`` from a
clean checkout of ``227733d`` gives SIGNOFF PASS at both levels. Of the
project's checks only ``make sdc-views`` fails, by 0.77 ps over its 3 ps on
the top's functional hold, and the miss is listed as open.

Run 21 passes the release bars of release 1.1 at both levels on run 20's
build (``signoff run --release``, release true, nothing left unrun).

Run 22 is release 1.2's ECO: ``CONTROL[1]`` keep_all put into release 1.1's
routed top by the ECO stages, with the tile unchanged. The ECO's top gives
SIGNOFF PASS in a whole run (30 checks, with the frozen table against
release 1.1's layout: 52 cells added, none moved or removed, 103 nets routed
again), and the project's checks and the ECO's proofs pass. Its overflow
column is n/a because the ECO routes incrementally. The picture
``22_keep_all_eco.png`` marks the new cells.

Run 23 is the sign-off of record of release 1.2: one ``make signoff`` from
a clean checkout of ``f876aa6`` rebuilds both levels and the ECO, gives
SIGNOFF PASS at both levels, passes every project check and exits 0.

Run 24 passes the release bars of release 1.2 for the tile and the ECO's
top on run 23's build (``signoff run --release``, release true, nothing
left unrun).

Run 25 is the 1.2 GHz grade's trial layouts at 833 ps, from the working
tree ahead of the flow commits: SLVT admitted, SLVT clock buffers, recovery
in two steps. Both levels closed in the flow at the first trial. The later
trials kept release 1.2's tile outline and pins and gave the LVT step of
recovery room (``25_grade_trials.rst``). The row gives the first trial's
tile and top, in the flow's timing.

Run 26 signs off the grade in the working checkout: SIGNOFF PASS at
``abt_tile_1200`` (27 checks) and ``abt_top_1200`` (29 checks), the
project's checks passing on the grade, and releases 1.1 and 1.2 rebuilt
byte-identical in a clone. The picture ``abt_top_1200_routed.png`` is the
grade's top, written by ``make GRADE=1200 top-runs-picture``.

Run 27 is the sign-off of record of release 1.3: one ``make signoff`` from
a clean checkout of ``ca7453d`` rebuilds the tile, release 1.1's top, the
ECO and both levels of the 1.2 GHz grade, gives SIGNOFF PASS at
``abt_tile``, ``abt_top_eco``, ``abt_tile_1200`` and ``abt_top_1200``,
passes the project's checks of both grades and exits 0, with every layout
byte-identical to runs 22, 23 and 26. Its WNS is the grade's top's, its
hold release 1.2's top's.

Run 28 passes the release bars of the 1.2 GHz grade at both its levels on
run 27's build (``signoff run --release``, release true, nothing left
unrun).

Run 29 traces the grade's flat setup of +12.1 ps inside ``u_tile_14`` to a
term of the router's timer for gate inputs that switch together, which the
sign-off's timer does not have and which fell on the same path in some
placements and not in others. The flat check now times without it and fails
when the paths within one placement read more than 1 ps apart between
placements. On run 27's layouts the grade then reads +14.5 ps over the
picks at SS and +3.6 ps of hold at FF, which the row gives.

Run 30 lays out and signs off the 12-tile derivative ``abt_top12`` in the
working checkout, from the scripts of ``034e27a`` (the clock tree stage's
fix for its SRAMs) with the sign-off on the bench of ``adc1675``. It gives
SIGNOFF PASS in 29 checks; the row's overflow is the last global route's,
which detailed routing cleared. The record also shows the trial placement
that came before the routing, and the five 16-tile layouts rebuilt
byte-identical with the new scripts. Its picture is
``abt_top12_routed.png``.

Run 31 is the sign-off of record of release 1.4: one ``make signoff`` in a
fresh clone of ``b9c0fe4``, which gives SIGNOFF PASS at all five levels
and passes the project's checks of release 1.2, the grade and the
derivative, with every layout byte-identical to the working checkout's.
Its WNS is the grade's top and its hold release 1.2's top.

Run 32 is ``signoff run --release`` at ``abt_top12`` on run 31's build:
SIGNOFF PASS with ``release: true`` and nothing unrun.

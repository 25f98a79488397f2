Clean checkout with fewer hold buffers and recovery at the top
==============================================================

One ``make signoff THREADS=8`` in a fresh clone of commit ``675dade`` with an
empty ``build/`` rebuilt both levels from RTL to GDS, wrote the hand-off
views, signed off each level and ran the project's checks, in 69 minutes.
The tile passed. The top failed two items, so this is not a sign-off of
record::

   SIGNOFF PASS abt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 2888.9, recorded as 3072.9 (within 61.5)
           fail setup_slack_ns: 0.005876, recorded as 0.033131 (within 0.0178)
   SIGNOFF FAIL abt_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   func   SS     setup      -3.67      -3.67        1     84555  u_core_reset_sync.stable$_DFF_P_/QN -> stat_wr_ready
   checks: failed: flat-timing
   make signoff: failed: abt_top checks

The record item compares the figures with ``runs/signoff.csv``, which still
held run 11's. Both moved for the reasons below (fewer hold buffers, less
cell area, and the recovery's use of setup slack), so they were renewed
from this run's layout (``signoff run --only placement,slack --record``,
commit ``0855932``). The flat timing, which reads the flow's extraction and
takes its own reference register for the port budgets, found the reset
synchronizer's path to ``stat_wr_ready`` 3.7 ps short at SS, where the
sign-off read +5.9 ps on the same path family (to the score clock gates).
The recovery had kept only 10 ps of flow slack on those paths. It now keeps
20 ps, in commit ``0855932``.

The lock check is not applicable in a clone outside the project's own
workspace; ``signoff run --only lock`` passed at both levels in the working
checkout after the locked limits gained the outline's die-area goals. The
lines are in ``excerpts/12_make_signoff.txt``, the ten worst paths of each
level and mode in ``excerpts/12_worst_paths.txt``, and the hold, clock and
leakage reports in ``excerpts/12_reports.txt``.

Hold padding at the top
-----------------------

Run 11's top held 8,238 hold buffers, 6,912 of them on chains from an input
port to a port register's D pin. At the fast corner those ports met hold by
40 to 70 ps, where the repair margins ask for 8 to 15. The padding came from
the global-route stage: there the router's hold repair also pads every end
that meets hold narrowly, whatever margin it is given, and added 3,800
buffers on top of the 4,280 of the placement stage. That stage now mends
only failing ends (the option sits with the router's other options in
``tools/``), and the routed repair takes every end under its 8 ps margin on
extracted wires.

A port register's hold check at FF asks for about 39 ps of data delay from
the reference register's early arrival (run 11, ``score_s[5]``): the capture
register 12.7 ps after the reference, 23.8 ps of OCV on its unshared clock
path, 8 ps of uncertainty and -5.2 ps of library hold time. The input buffer
gives 14 ps, and hold buffers the rest. The OCV part follows the top's
insertion delay, which the tile's own tree and the top's tree to the
farthest tile set in series (specification, section Clock trees). A shorter
tree was not tried in this round.

===============================  ==================  ==================
Figure                           Run 11              Run 12
===============================  ==================  ==================
Hold buffers at the top          8,238               5,130
 from input ports to registers   6,912               4,426
 from tiles to registers         518                 183
 register to scan input          230                 171
 into SRAM inputs                96                  86
Input ports at FF, hold slack    most 40 to 70 ps    most 20 to 40 ps
Top placed cells, no taps/fill   26,625              23,517
Top's own leakage, SS/TT/FF      83.2/7.26/4.06 uW   52.7/4.13/2.43 uW
Mean clock arrival, SS / FF      384.6 / 230.7 ps    384.3 / 230.6 ps
Setup, func SS (sign-off)        +33.1 ps            +5.9 ps
Hold, func FF (sign-off)         +12.2 ps            +10.5 ps
Setup, shift SS (sign-off)       +3,421 ps           +3,362 ps
Hold, shift FF (sign-off)        +12.2 ps            +10.5 ps
Static IR, VDD / VSS (bumps)     1.74% / 1.95%       1.74% / 1.95%
===============================  ==================  ==================

Run 11's leakage was read on its top before any recovery, run 12's after
it. The hold report is ``make top-hold-report``.

Leakage recovery
----------------

The recovery stage after the routed repair moves LVT cells to their RVT
twins from the most slack down, times again after each round and takes back
any swap on a path under a 10 ps setup margin at SS or a worse hold at FF.
At the top it swapped 2,673 of 2,965 candidates: the top's own cells went
from 86.0% to 97.4% RVT, their leakage at SS from 82.3 to 52.7 uW, and
setup in the flow from +20.6 to +10.2 ps, with hold at FF unchanged at
+11.1 ps. The SRAMs' 1,160 uW (typical view only, an estimate) does not
move.

At the tile the same stage swapped 4,789 of 7,268 candidates on run 11's
tile (tile leakage at SS 78.6 to 51.0 uW, RVT 56.3% to 83.8%, flow setup
+22.5 to +10.0 ps). With that tile's views, the top's global-route repair
left the path from the core reset synchronizer to ``stat_wr_ready`` 44 ps
short at SS, so the tile's recovery is left out of this run
(``RECOVER_LEVELS`` is ``abt_top``) and stays open. The tile's leakage in
this run is 78.6 uW at SS, 7.57 at TT and 4.35 at FF, so the block's cells
leak about 1.31 mW at SS besides the SRAMs.

Clock trees
-----------

``make clock-report`` on this run's layouts gives the latencies that the
specification, section Clock trees, tabulates. The tile's registers see the
clock 146.0 ps after the tile pin at SS, and the top's tree reaches the tile
pins at 230.4 ps, so a tile register sees it at 376 ps, 8 ps before the
top's registers (384.3 ps).

Worst paths
-----------

``checks/worst_paths.py`` lists the paths that the sign-off's timing
reports hold, up to five a path group at each level, mode and corner, with
the pipeline stage of the end point (``excerpts/12_worst_paths.txt``). The
tile's worst setup paths sit in the exp2 (edges 8 to 11, the square and the
quadratic terms at +28.2 ps) and the product (edge 12), its worst hold
paths between the lane delay registers (+13.7 ps). The top's worst setup
paths start at the core reset synchronizer and end at the score registers'
clock gates and at ``stat_wr_ready`` (+5.9 ps), then the broadcast of the
row statistics to the tiles (+14.4 ps). Its worst hold paths are the ring's
input ports (+10.5 ps).

On the worst one we would try next to place the core reset synchronizer's
last stage near the middle of the south strip, or to copy it, one copy for
the score strip and one for the hub, since its output crosses the die
(from y = 1 um to the hub and to the west edge at y = 186 um) through nine
buffers.

Not checked
-----------

The release bars (``signoff run --release``) were not applied. The VSS drop
is still 1.95%, short of the 10% margin that we want under the 2% share.
During the top's sign-off a picture target, run from the same clone at 4
threads, rebuilt the top's last three stages; the DEF, SPEF and netlist that
it wrote are byte-identical to those that the GDS and the hand-off were made
from.

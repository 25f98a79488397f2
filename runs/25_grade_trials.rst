Speed grade at 833 ps: trial layouts
====================================

The grade's first layouts came from the working tree ahead of the flow
commits (``1e5dcdd`` plus the changes that ``d4a63b7`` to ``bd828c8``
then committed), with ``make GRADE=1200``. The whole tile flow, synthesis
to views, takes about three minutes on eight threads, and the top about
six, so each idea was judged on a routed layout rather than at placement.

First trial
-----------

Synthesis and every repair took SLVT cells besides RVT and LVT, both trees
took SLVT buffers, and recovery went SLVT to LVT and then LVT to RVT.
Synthesis met 833 ps by its own estimate with 12 ps to spare. Both levels
closed in the flow at once:

===================================  ==============  ==============
Flow figure, ps or share             Tile            Top
===================================  ==============  ==============
Setup at SS, before recovery         +39.1           +28.7
Setup at SS, after recovery          +25.0           +25.1
Hold at FF                           +7.9            +3.2
SLVT, before and after recovery      19.8% to 5.4%   12.0% to 1.5%
RVT after recovery                   61.4%           94.7%
Leakage at SS, before and after      258.8 to        1,481.9 to
                                     155.6 uW        1,317.3 uW
Registers' clock latency at SS       124.3 (147.0)   307.2 (351.8)
===================================  ==============  ==============

Release 1.2's figures are in brackets. The top's leakage counts its SRAMs
(1,160 uW).

The tile's sign-off on this layout failed three items. Its power workload
ran the bench at 889 ps, the released design description's period, and the
IR item had no power to work from. The record had no row yet. The grade now
has a design description of its own, written from the released one with
833 ps on ``clk`` and ``+period_ns=0.833`` on every bench run
(``flow/grade_design.py``). The same run showed a die of 4,142.1 um2
against release 1.2's 4,169.8 um2. The tile's floorplan sizes the outline
from the synthesized area, and synthesis with SLVT came out smaller.

What the later trials changed
-----------------------------

* **Outline.** The tile's floorplan now takes ``CORE_AREA`` for the grade.
  Given in microns, the pins still used the sized outline, and then three
  pins landed one track off release 1.2's because the outline's width came
  out a rounding step apart. The floorplan now takes the outline in whole
  sites and rows, with the released arithmetic. The footprint check
  (``make footprint``) then passed at both levels.
* **Recovery.** With the released outline, the SLVT step spent the setup
  margin down to the 25 ps bar (+25.1 ps). Every round of the LVT step
  then missed the bar by 0.1 to 0.9 ps on paths that none of its swaps lay
  on, and was taken back whole, so 115 of 7,384 LVT cells went to RVT.
  The SLVT step now stops 5 ps short of the bar. The LVT step then kept
  3,555, and the tile's leakage at SS after recovery fell from 169.1 to
  151.7 uW.
* **Clock gates.** A swap of the clock gates to SLVT before the tree was
  tried for the top's latency. It changed nothing, because the repairs
  ahead of the tree had already given every gate of both levels an LVT or
  SLVT twin, and was dropped.
* **A make call of ours.** The outline's variable reached the top's stages
  from a make of the tile, which changed their sums and rebuilt the top
  with identical results. The variable now reaches the tile alone.

A whole top sign-off was started on a layout that still had the misplaced
tile pins and was stopped after eight minutes when the footprint check
failed. Up to then, the lock, size, structure, design, equivalence,
parasitics, electrical, slack, corners, grid, RTL, crossings, placement,
bench, power and coverage items had passed.

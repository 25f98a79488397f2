Top whole sign-off of the final layout
======================================

The final top layout of run 06 (built again from commit ``7d19cf0``, with an
identical DEF) had its first whole run,
``signoff run signoff/abt_top.toml --record``, in 32 minutes. Every check
passed except the static IR drop, and the record check, which asked for the
pending row that waited for this run to be removed::

   FAIL  ir           0 of 2 items passed, 825 s
           fail drop/VDD: 3.9921 % (at most 2), 27.9 mV at u_tile_3 (99.252, 175.372)
           fail drop/VSS: 4.1466 % (at most 2), 29 mV at u_tile_2 (99.06, 60.878)
   SIGNOFF FAIL abt_top (not signed off): 28 passed; failed: ir, record

The lines of the run are in ``excerpts/07_abt_top_signoff.txt``.

=============================  ==========================================
Figure                         Run 07
=============================  ==========================================
Setup, func SS / TT / FF       +48.9 / +147.8 / +201.8 ps
Hold, func SS / TT / FF        +38.1 / +19.9 / +12.0 ps
Setup, shift SS                +3,483 ps
Lines and branches covered     100% and 100%
Mutants caught                 93.3%, control 100%
Power at the workload          254.8 mW, 1.17 mW of it leakage
Static IR drop                 3.99% VDD, 4.15% VSS (share 2%)
DRC, LVS, routing              0 violations, clean, 0 router markers
=============================  ==========================================

Diagnosis of the IR drop
------------------------

The worst point of every rail is inside a tile, at mid-height. The analysis
takes each tile's 12.4 mW (its own sign-off run's power, about 18 mA) in at
the middle of each of its thirteen M5 pin straps of a net, and the current
map (``ir/VSS.current.csv``) shows about 1.4 mA entering each strap there
and nothing along the rest of it. Between that point and the nearest M6
crossings (4.2 and 4.5 um away at the 8.64 um pitch) the 0.12 um strap
carries 0.94 and 0.73 mA, which is 15 mV of the 29 mV. The top's own path
from M6 up to the M9 pins adds about 14 mV, in roughly equal parts on M6, M7,
M8 and the vias between them, because each tile's whole current reaches one
M7 strap pair near its centre. The worst top cell (a clock buffer between
tiles 5 and 7) reads 15.7 mV on VSS, 2.2%.

In the tile itself the current is drawn along the whole length of each strap,
so the drop on the strap between M6 crossings is a fraction of a millivolt,
and the tile's own sign-off (0.15%) already counts the drop from its pins
inwards. The point load is the analysis' model of a hardened block. Even so
the top's own grid does not leave the share's margin at the top's cells, so
the grid is made denser (run 08).

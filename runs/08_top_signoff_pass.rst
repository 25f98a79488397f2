Top sign-off pass with the denser grid
======================================

The top was rebuilt with the grid of commit ``7927e67`` (M6 straps every
4.32 um, M7 and M8 every 10.8 um), and the rest of the flow unchanged. Global
route had no overflow, and the flow's final setup at the slow corner moved
from +39.4 to +40.1 ps. A first ``--only ir`` run on this layout read 1.76%
on VDD and 1.61% on VSS. The whole run,
``signoff run signoff/abt_top.toml --record``, took 29 minutes::

   PASS  ir           2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS abt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lines of the run are in ``excerpts/08_abt_top_signoff.txt``, and those of
the project's own checks on the same layouts in ``excerpts/08_checks.txt``.

=============================  ==========================  ==========================
Figure                         Run 07                      Run 08
=============================  ==========================  ==========================
Setup, func SS / TT / FF       +48.9 / +147.8 / +201.8 ps  +51.2 / +150.4 / +204.2 ps
Hold, func SS / TT / FF        +38.1 / +19.9 / +12.0 ps    +37.7 / +20.6 / +12.5 ps
Setup, shift SS                +3,483 ps                   +3,486 ps
Static IR drop, VDD / VSS      3.99% / 4.15%               1.76% / 1.61%
Worst top cell drop            15.7 mV                     4.6 mV
Placed cells of the top        25,727                      26,543
Power at the workload          254.8 mW                    255.0 mW
Wire length                    382,851 um                  383,716 um
Clock skew, port skew          31.9 ps, 17.5 ps            31.2 ps, 16.2 ps
=============================  ==========================  ==========================

The worst points are now the north tiles' mid-height (12.3 mV on VDD), where
the analysis takes each tile's current in and the nearest M6 crossing is
2.2 um away. At the south tiles an M6 strap crosses within 0.02 um of that
point, so their drop is lower.

The project's checks on these layouts (``make checks``) passed: flat timing
+22.5 ps setup at SS and +13.0 ps hold at FF, with port registers within
15.1 ps of their group's mean, 73 of 73 scan chains, no unknown control
output after reset at RTL or on either netlist, and SLVT 0% with RVT 56.3%
in the tile and 59.0% in the block. Each self-test saw its check fail on its
bad input.

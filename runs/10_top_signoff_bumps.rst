Top sign-off fed from the planned bumps
=======================================

The sign-off configuration now feeds the top's IR analysis from the bump
plan that the finish stage writes (16 um bumps, one 43.2 um array a rail)
instead of every M9 strap. The tile was signed off again first, on its GDS
now written without time stamps (SIGNOFF PASS, 26 checks). The top's whole
run, on the layout of run 08, failed on IR alone::

   FAIL  ir           0 of 2 items passed, 937 s
           fail drop/VDD: 2.5586 % (at most 2), 17.9 mV at u_tile_9 (254.772, 175.372)
           fail drop/VSS: 2.393 % (at most 2), 16.8 mV at u_tile_7 (202.74, 175.358)
   SIGNOFF FAIL abt_top (not signed off): 28 passed; failed: ir

The lines of the run are in ``excerpts/10_abt_top_signoff_bumps.txt``. The
worst points are still the north tiles' mid-height, and the top's own cells
read at most 13.2 mV on VDD (1.9%, beside the north-east mask banks, which
the notch leaves with fewer bumps). The largest currents now run in M9 next
to each bump (8.8 mA in one segment) and across M8, so the drop that the
bumps add is spread over those two layers.

Fix: the M8 and M9 straps are widened from 1.6 to 2 um, the kit's maximum,
with the 1 um spacing that wide metal needs, and M8 goes from a 10.8 to a
6 um pitch. A ``--only ir`` run of the rebuilt layout then read 1.74% on VDD
and 1.95% on VSS. The flow's final setup at the slow corner fell from +40.1
to +21.8 ps, because the denser M7 to M8 vias take M7 tracks.

==================  ==============  ==============
IR drop, bump-fed   Run 10 layout   Widened M8, M9
==================  ==============  ==============
VDD                 2.56%           1.74%
VSS                 2.39%           1.95%
==================  ==============  ==============

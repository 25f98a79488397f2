Top sign-off pass with the widened M8 and M9
============================================

The top was rebuilt with M8 and M9 at 2 um and M8 every 6 um (commit
``01f60e7``, see run 10), and its bump sources renewed.
The whole run, ``signoff run signoff/abt_top.toml -j 8 --record``, fed from
the bumps, passed::

   PASS  ir           2 of 2 items passed, 934 s
   SIGNOFF PASS abt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================  ==========================
Figure                         Run 08 (fed at every M9)    Run 11 (fed from bumps)
=============================  ==========================  ==========================
Setup, func SS                 +51.2 ps                    +33.1 ps
Hold, func FF                  +12.5 ps                    +12.2 ps
Static IR drop, VDD / VSS      1.76% / 1.61%               1.74% / 1.95%
Placed cells of the top        26,543                      26,625
Power at the workload          255.0 mW                    255.1 mW
=============================  ==========================  ==========================

The project's checks on the same layouts (``make checks``) passed: flat
timing +22.6 ps setup at SS and +12.4 ps hold at FF, 73 of 73 scan chains,
the reset check on RTL and both netlists, Vt shares (block RVT 59.1%, SLVT
0%) and the five self-tests. The lines are in
``excerpts/11_abt_top_signoff.txt`` and ``excerpts/11_checks.txt``.

Not run on this grid: a ``make signoff`` from a clean checkout (run 09 was
on the grid of run 08).

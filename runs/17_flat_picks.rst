Flat timing over the reference picks, and the tile's views against it
=====================================================================

Both studies ran on the layouts of run 15, in timing sessions of their own
(``make flat-timing`` and sessions on the same inputs), with no stage redone.

Reference of the port budgets
-----------------------------

The top's constraints take as reference of every port budget the register
nearest the mean clock arrival at the top's own registers. There is no
tolerance in that rule, but the pick is close to a tie. At SS, 2,071 of the
2,996 registers lie within 3.5 ps of the mean, and the ones nearest it
differ in their early and late arrival by up to 2.7 ps. So every session
that measures the mean a little differently picks another register:

=========================================  ======================================  ====================
Session                                    Pick                                    From the flat mean
=========================================  ======================================  ====================
Flat timing, SS                            ``u_score_in.g_slice[5].s_q[6]``        0.0 ps
Sign-off, SS, its own extraction           ``u_score_in.g_slice[5].dp_q[56]``      2.5 ps
Sign-off, FF, its own extraction           ``u_score_in.g_slice[7].dp_q[56]``      2.5 ps at FF
Standalone constraints, SS and FF          ``u_score_in.g_slice[12].dp_q[30]``     0.1 ps SS, 3.2 ps FF
=========================================  ======================================  ====================

A register-to-register path never sees the reference. An input's arrival
moves with the reference's own arrival (late for setup, early for hold),
which we checked to 0.01 ps by timing with the reference forced. An
output's required time also takes the clock path that the reference shares
with the launching register, so it moves by more. With the standalone pick
forced, ``stat_wr_ready`` read +8.50 ps instead of +3.89 ps at SS. The
check therefore adds the budgets again from every register within 3.5 ps of
the mean. The earliest and latest register overall stand in for inputs, and
the earliest and latest of each leaf clock net stand in for outputs (211 at
SS). It then takes the worst slack over all of them.

====================  =========  ==========================
Flat, func            At pick    Over the picks (3.5 ps)
====================  =========  ==========================
Setup SS              +3.89 ps   -2.13 ps, ``stat_wr_ready``
Hold SS               +30.31 ps  +24.29 ps
Hold FF               +9.03 ps   +4.51 ps, ``score_dp[619]``
====================  =========  ==========================

The path that fails starts at the core reset synchronizer and ends at
``stat_wr_ready``. The check fails on it, so the flat figure of record is
-2.1 ps at SS, not +3.9 ps.

The tile's views against flat timing
------------------------------------

The top's sign-off reads +7.9 ps through the tile's SS view at
``u_tile_15/stat_l[27]``, and the flat timing reads +21.5 ps on the same
path. Timed with the view but on the flow's extraction of the top, the path
reads +21.56 ps. So the view accounts for 0.04 ps of the gap and the
extraction for the rest. The components at SS are as follows:

=========================================  ==============  ===========  ===========
Component (ps)                             Sign-off, view  Flow, view   Flow, flat
=========================================  ==============  ===========  ===========
Launch clock at ``stat_l[27]`` register    416.2           414.0        414.0
Register to tile pin                       623.0           612.0        612.1
Capture clock at the tile's ``clk`` pin    220.9           220.9        220.9
Uncertainty                                -27.0           -27.0        -27.0
Reconvergence credit                       +10.2           +9.9         +9.9
Setup arc, or its parts in the flat        46.0            45.3         45.3
Slack                                      +7.9            +21.56       +21.52
=========================================  ==============  ===========  ===========

In the flat path the arc's parts are 145.4 ps from the tile pin through
``stat_l_27__buffer722`` and ``hold2732`` to ``l_stage3[27]``, the
register's 32.3 ps setup, and the tile's clock tree of 132.5 ps (early)
taken off. At FF the hold through the view reads +280.49 ps and flat
+280.50 ps, with a hold arc of 38.49 ps against 38.48 ps in the flat parts.

Sign-off extracts both levels with resistances on the cut layers (V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohms). The flow's finish
stages extract without them, so their SPEF reads every top wire with vias
faster. Flat timing on the sign-off's own SPEF of both levels reads
+8.82 ps on ``stat_l`` and +16.04 ps on ``stat_d`` into ``u_tile_15`` at
SS, within 1 ps of the view's +7.9 and +16.3 ps. On that extraction the
flat setup is +8.82 ps, or +6.27 ps over the picks, and the flat hold at FF
is +9.08 ps, or +4.46 ps over the picks. The views need no change. The
flow's extraction should take the same cut resistances, so that the flat
check and the hand-off SPEF match the sign-off. That changes every finish
stage and was not run here.

Scan outputs in function mode
-----------------------------

The flat timing's worst path at ``u_tile_15``, +7.95 ps, ends at
``scan_out[63]``. In function mode ``scan_en`` is held at 0, so the chains
carry nothing that a receiver samples, and the 100 ps budget is nominal. It
only keeps the wires to the eastern tiles constrained. The figure binds
nothing in function mode. In shift mode the same pins have 3 ns outside in a
10 ns period. The check still fails on it if it goes negative, which then
calls for a look at the wire, not at a functional path.

Not run: the finish stages with cut resistances, and the sign-off on any
changed layout.

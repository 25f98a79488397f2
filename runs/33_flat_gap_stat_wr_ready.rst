The derivative's flat timing on ``stat_wr_ready``
=================================================

Run 30's flat timing of ``abt_top12`` read its worst setup at SS at the
pick on ``u_core_reset_sync.stable`` to ``stat_wr_ready``, +17.5 ps, and
set it beside the sign-off's +33.4 ps. That +33.4 ps is the sign-off's
worst path, ``stat_d[16]`` into ``u_tile_11``. The sign-off reads
``stat_wr_ready`` itself at +54.0 ps (``sta.tsv``, output setup
0.053993 ns), so the same path stood 36.5 ps apart, not 15.9 ps. We timed
it flat part by part on run 31's layouts, with no stage redone, and set it
beside the sign-off (``make flat-gap`` with ``FLAT_GAP_IN_TOP=1``, new in
this run). Every column is in ``excerpts/33_flat_gap.txt``.

Cause
-----

The path, its extraction and its constraints agree with the sign-off's.
Both read a 444 ps budget on the output, a 4 fF load, 27 ps of
uncertainty and 5% derates on cells and wires. On the sign-off's own
extraction of the top, the launching clock arrives 0.65 ps later, the
data path is 0.94 ps longer (1.4 ps of it on the wire into
``remap10961/B``) and the budget's reference 1.59 ps later, which leaves
the slack 0.01 ps apart.

The gap is in how the two timers count an output budget from its
reference register. The router's timer treats the reference as a
capturing register: it takes the reference's early clock arrival for
setup, here 314.65 ps at ``u_grad_out.g_slice[3].grad_q[14]``, and
credits the 17.83 ps of tree that the reference shares with the launching
register. The sign-off's timer takes the reference's late arrival for
setup, 372.69 ps, and its early one for hold, with no credit. At SS the
reference's early and late arrivals stand 58.0 ps apart, so the router's
count put the output 40.2 ps sooner. The end of the flat report counted
the router's way and the sign-off's way::

       28.339    2.285 1203.652 ^ u_grad_out.g_slice[3].grad_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       -27.000 1176.652   clock uncertainty
                        17.833 1194.485   clock reconvergence pessimism
                      -444.000  750.485   output external delay
                                 17.513   slack (MET)

                         0.000  889.000   clock network delay (propagated)
                       -27.000  862.000   clock uncertainty
                         0.000  862.000   clock reconvergence pessimism
                       -71.307  790.693   output external delay
                                 57.720   slack (MET)

We checked the sign-off's count once in a session of our own with
OpenROAD's timer, on the sign-off's database and extraction at its pick.
It read +53.99 ps of setup from the reference's late arrival with no
credit, and +240.43 ps of hold at ``stat_wr_ready`` from its early one,
as the sign-off's ``sta.tsv`` does. The router's timer on the same inputs
read +18.45 and +204.93 ps. Both timers count input budgets alike
(+42.81 and +42.80 ps of setup from ``stat_wr_valid``).

The rest is the pick. The flat session takes ``grad_q[14]``, and the
sign-off ``u_score_in.g_slice[3].s_q[57]``, whose late arrival is 3.8 ps
earlier. The parts at SS, in ps:

================================  =========  ==========  ==========  ==========  ========
Part                              Router's   Sign-off's  Sign-off's  Sign-off's  Sign-off
                                  count,     count,      count and   extraction
                                  flat pick  flat pick   pick
================================  =========  ==========  ==========  ==========  ========
Launch clock at ``stable``        364.13     364.13      364.13      364.78      n/a
Clock at the budget's reference   314.65     372.69      368.87      370.46      n/a
Reconvergence credit              17.83      0.00        0.00        0.00        n/a
Capture less launch, with credit  -31.65     8.56        4.74        5.68        n/a
Uncertainty                       -27.00     -27.00      -27.00      -27.00      n/a
Clock to output                   60.12      60.12       60.12       60.11       n/a
Data path cells                   286.45     286.45      286.45      286.15      n/a
Data path wires                   22.27      22.27       22.27       23.52       n/a
Output budget                     -444.00    -444.00     -444.00     -444.00     n/a
Slack                             +17.51     +57.72      +53.90      +53.91      +53.99
================================  =========  ==========  ==========  ==========  ========

So of the 36.5 ps, 40.2 ps is the count, -3.8 ps the pick, 0.01 ps the
extraction and 0.08 ps the timer. The sign-off's report lists only its
fifteen worst paths, so its column has the slack alone.

Fix
---

The flat check was wrong. It read every output budget the router's way,
which the sign-off does not, and so read the derivative's outputs 33 to 50
ps under the sign-off's count (40.2 ps on ``stat_wr_ready``). Runs 12 and
17 failed the check on the same path of the 16-tile top; we did not time
those layouts again.

The check now sets each output budget again on its clock alone, less the
reference's late arrival for setup and its early one for hold
(``flow/flat_open.tcl``), which the router's timer then reads as the
sign-off's does. Over the picks the outputs count from the candidate with
the earliest late arrival and the one with the latest early arrival, and
the stand-ins of each leaf clock net go, since no credit is taken.

The judge counts each clock's worst setup and hold path into the outputs
again from its budget, the period, the uncertainty and the reference's
arrival, and fails where the timer's required time differs by more than
0.01 ps. The self-test adds a report whose output is due 5 ps early. Once,
with the line that sets the budgets again taken out of a copy of
``flow/flat_open.tcl``, the check failed on run 31's layouts::

    FAIL func SS: setup at stat_wr_ready is due at 750.49 ps, not at
    790.69 ps as the sign-off counts its 444 ps budget from the late
    arrival at u_grad_out.g_slice[3].grad_q[14]$_DFF_P_/CLK

The figures at SS (setup) and FF (hold), before and after the fix, in ps:

============================================  ======  ======
Figure                                        Before  After
============================================  ======  ======
``abt_top12``, setup at the pick              +17.51  +25.03
``abt_top12``, setup over the picks           +5.56   +25.03
``abt_top12``, ``stat_wr_ready`` at the pick  +17.51  +57.72
``abt_top12``, hold at the pick               +8.80   +8.80
``abt_top12``, hold over the picks            +4.99   +4.99
Grade, setup at the pick                      +17.84  +25.15
Grade, setup over the picks                   +14.54  +22.98
Release 1.2, setup at the pick                +25.03  +25.03
Release 1.2, setup over the picks             +19.19  +20.61
============================================  ======  ======

The derivative's worst at SS is now the tile's own path in ``u_tile_3``
(+25.03 ps), which run 30 put 6.1 ps under the tile's sign-off by the
flow's extraction. The grade's is now ``stat_d[25]`` into ``u_tile_15`` at
the pick and ``scan_in[52]`` into ``u_tile_13`` over the picks; release
1.2's over the picks is ``grad_credit`` into
``u_score_in.free_credits[3]``. The worst hold paths are inputs and did
not move, and hold reads as before at the grade (+6.69 ps at the pick,
+3.56 ps over the picks) and release 1.2 (+7.49 and +4.21 ps). In shift
mode the port-to-port path ``rst_n`` to ``mask_wr_ready`` gains 47 to 58
ps at SS. ``flat-timing`` passes at all three tops, and
``flat-timing-selftest`` at the derivative and release 1.2. The tile's
path of run 30 reads as before in ``make flat-gap``.

Not checked
-----------

Hold at the outputs was checked by the judge's count alone, not part by
part. The standalone constraint views (``make sdc-views``) are read back
with the router's timer and so still count output budgets its way; their
tolerance puts the lost spread on port-to-port paths only, and was left
as it is. No sign-off ran, since no layout changed.

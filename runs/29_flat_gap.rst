The grade's flat timing inside the tile
=======================================

Release 1.3's flat timing (``make GRADE=1200 flat-timing`` on run 27's
layouts) read its worst setup at SS inside ``u_tile_14``, +12.1 ps from
``g_lane[0].u_lane.u_sub_x.difference[26]`` to
``g_lane[0].u_lane.u_exp2.n_1[7]``. The tile's sign-off of record reads
+29.0 ps at worst and +44.1 ps on that same path. We timed the path flat,
in the tile alone with its own constraints at 833 ps and its own
extraction, and in the tile alone on the sign-off's extraction, and set
these beside the sign-off's reports (``make GRADE=1200 flat-gap``). All
sessions ran on the layouts of record, with no stage redone. The four
comparisons of this record, with every part, are in
``excerpts/29_flat_gap.txt``.

Cause
-----

The clock is not the cause. Flat, the top's tree adds 202.6 ps to the
launch (late) and 177.5 ps to the capture (early), and the reconvergence
credit takes back the 25.1 ps between them: capture less launch, with the
credit, is -7.73 ps flat and alone. The uncertainty, the derates, the
period and the tile's extraction under each placement are the tile
alone's. The clock's slew at the tile's pin is 10 ps flat and 16.5 ps
alone, and it moves nothing: the tile alone read +38.88 ps on this path
with every buffer from BUFx2 to BUFx24 driving its clock, and with a source
latency of 0 to 60 ps.

The difference lies in three AO21 gates of the path, ``_24495_``,
``_24499_`` and ``_24502_``, whose inputs all come from the subtraction's
``difference`` registers. The router's timer counts gate inputs that carry
one signal as switching together and adds a delay where it finds them
meeting (``tools/README.rst``). The sign-off's timer has no such term. Flat,
the term fell on these gates in some placements and not in others, although
their inputs' late arrivals, counted from the launching clock, are the same
to 0.01 ps in every placement, the early ones agree within 3 ps, and their
worst paths start at the same registers. The lines of ``u_tile_14`` flat and
of the tile alone, with the router's defaults::

    1.590   23.804   43.769 1050.147 v u_tile_14/_24499_/Y (AO21x1_ASAP7_75t_L)
    0.630   18.205   50.145 1100.410 v u_tile_14/_24502_/Y (AO21x1_ASAP7_75t_R)

    1.590   22.383   31.297  834.700 v _24499_/Y (AO21x1_ASAP7_75t_L)
    0.630   17.071   36.611  871.430 v _24502_/Y (AO21x1_ASAP7_75t_R)

The same path read as follows in each placement:

================================  ==================  ====================
Placements                        Router's defaults   Inputs one at a time
================================  ==================  ====================
``u_tile_14``                     +12.10 ps           +39.30 ps
``u_tile_2``, ``7`` and ``15``    +12.50 ps           +39.30 ps
``u_tile_0`` and ``1``            +25.27 ps           +39.30 ps
the other ten                     +38.88 ps           +39.30 ps
tile alone                        +38.88 ps           +39.30 ps
================================  ==================  ====================

So one layout behind one credited clock path read anywhere from +12.1 to
+38.9 ps. With the inputs timed one at a time it reads +39.30 ps in every
placement and alone. The rest of the way to the sign-off's +44.1 ps is its
extraction (4.7 ps, +44.03 ps alone on it) and its timer (0.1 ps). The
parts of the path at SS, in ps:

================================  =========  =========  =========  ==============  ========
Part                              Flat,      Flat,      Tile       Alone, the      Sign-off
                                  before     after      alone      sign-off's
                                                                   extraction
================================  =========  =========  =========  ==============  ========
Launch clock at ``difference``    335.99     335.99     133.39     132.36          n/a
Capture clock at ``n_1[7]``       289.79     289.79     112.32     111.35          n/a
Reconvergence credit              38.47      38.47      13.34      13.28           n/a
Capture less launch, with credit  -7.73      -7.73      -7.73      -7.73           n/a
Uncertainty                       -27.00     -27.00     -27.00     -27.00          n/a
Clock to output                   82.15      82.15      82.15      81.26           n/a
Data path cells                   678.38     651.57     651.57     647.53          n/a
Data path wires                   3.94       3.94       3.94       4.02            n/a
Setup time                        -21.70     -21.30     -21.30     -21.43          n/a
Slack                             +12.10     +39.30     +39.30     +44.03          +44.12
================================  =========  =========  =========  ==============  ========

"Before" is the router's defaults and "after" the check's settings, which
the two alone columns also take. With the defaults the tile alone reads
+38.88 ps, 0.42 ps of the term falling on another gate of the path. The
sign-off's report of record lists only its five worst paths, so its column
has the slack alone (``sta.tsv``). The wires are the delays from each
driver to the next pin; the load of each wire is in its driver's delay.

The 17 ps between the flat +12.1 ps and the tile's +29.0 ps compared two
paths. The tile's worst at sign-off, ``g_lane[1]`` from ``difference[26]``
to ``n_1[1]``, reads +25.18 ps flat in every placement and alone, with or
without the term, and +28.99 ps alone on the sign-off's extraction against
+29.00 ps in its report. That 3.8 ps is the extraction, mostly in the data
path (657.85 against 654.11 ps).

Fix
---

The flat check was wrong. It judged the block with a term of the router's
timer that the sign-off's timer does not have and that fell on one tile's
paths by placement, so no closure of the tile could see it. The check now
reads the router's timer settings from ``tools/timing_options.tcl``
(``TIMING_OPTIONS``), which time the inputs of a gate one at a time. It also
records the worst setup and hold path that starts and ends within each
placement, and fails when these read more than 1 ps apart between
placements, since each is the same layout behind a credited clock path.
They read 0.03 ps apart at most at every corner and mode after the fix. The
self-test adds a report with one placement's figure lowered by 5 ps. On the
layouts of record without the settings, the check fails::

    FAIL func SS: setup on paths within one placement reads 12.10 ps in
    u_tile_14 and 22.67 ps in u_tile_0, more than 1 ps apart
    (u_tile_14/g_lane[0].u_lane.u_sub_x.difference[26]$_DFF_P_/QN to
    u_tile_14/g_lane[0].u_lane.u_exp2.n_1[7]$_DFF_P_/D)

The figures at SS, func mode, before and after the fix:

===========================================  ===========  ===========
Figure                                       Before       After
===========================================  ===========  ===========
Grade, setup at the pick                     +12.10 ps    +17.84 ps
Grade, setup over the picks                  +12.10 ps    +14.54 ps
Grade, paths within each placement           +12.10 to    +25.16 to
                                             +22.67 ps    +25.18 ps
Release 1.2, setup at the pick               +24.91 ps    +25.03 ps
Release 1.2, setup over the picks            +19.19 ps    +19.19 ps
Release 1.2, paths within each placement     +25.03 to    +25.03 to
                                             +25.04 ps    +25.04 ps
===========================================  ===========  ===========

The grade's worst over the picks is now ``u_tile_15``'s
``smaller_significand_1[0]`` to the top's ``scan_out[60]``, whose 100 ps
function-mode budget is nominal (run 17). Release 1.2's worst at the pick
was ``u_mask_store.buffer_data[59]`` to ``keep[9]``, a path of the top
that the term had taken at least 0.12 ps from. Hold and the other corners and modes are unchanged at
both grades, the grade's hold at FF +6.69 ps at the pick and +3.56 ps over
the picks. Both ``flat-timing`` and ``flat-timing-selftest`` pass at both
grades.

Release 1.2
-----------

Release 1.2 at 889 ps shows no such placement effect. Its paths within the
placements read +25.03 to +25.04 ps with and without the router's term, and
the tile's worst at sign-off, ``g_lane[1].u_lane.u_exp2.square_2[2]`` to
``quadratic_low_3[19]``, reads as follows at SS, in ps:

================================  =========  =========  ==============  ==========
Part                              Flat,      Tile       Alone, the      Sign-off
                                  u_tile_14  alone      sign-off's      report
                                                        extraction
================================  =========  =========  ==============  ==========
Launch clock at ``square_2[2]``   380.79     158.09     156.51          156.40
Capture clock at the end          324.73     131.26     129.82          129.90
Reconvergence credit              35.87      6.64       6.57            6.50
Capture less launch, with credit  -20.19     -20.19     -20.12          -20.00
Uncertainty                       -27.00     -27.00     -27.00          -27.00
Clock to output                   97.40      97.40      96.91           96.90
Data path cells                   683.49     683.49     680.87          n/a
Data path wires                   3.71       3.71       3.76            n/a
Data path, cells and wires        687.20     687.20     684.62          684.50
Setup time                        -31.80     -31.80     -32.15          -32.20
Slack                             +25.41     +25.41     +28.20          +28.30
================================  =========  =========  ==============  ==========

Flat, it reads +25.41 to +25.42 ps in ``u_tile_0``, ``12`` and ``14``
with the defaults and with the check's settings, as the tile alone does. Of
the 2.9 ps to sign-off, 2.8 ps are its extraction and 0.1 ps its timer. The worst path within a placement,
``u_tile_12``'s ``t_2[1]`` to ``linear_low_3[25]``, reads +25.04 ps flat and
alone, +31.14 ps alone on the sign-off's extraction and +31.25 ps at
sign-off. Release 1.2's
+19.2 ps over the picks is not inside a tile: it runs from ``u_tile_14``'s
``larger_significand_1[8]`` to the top's ``scan_out[56]``, the same kind of
path as the grade's worst after the fix.

Not checked
-----------

What in the flat context makes the router's term fall on a gate in one
placement and not in another is its own. We ruled out the arrival windows,
the launching registers and the clock's slew and latency at the tile's pin.
The layout stages still time with the router's default, so the recovery's
25 ps at the tile is counted with the term (our tile alone session reads
+22.67 ps at worst with it and +25.17 ps without). Only setup in function mode at SS
was split into parts. The flow's extraction still reads 3 to 6 ps under
the sign-off's on these paths, and was left as it is. No sign-off was run,
since no layout changed, and the 12-tile top was not timed; ``make
flat-gap`` takes the top's build folder, the tile count and the placements
as arguments (``TOP_BUILD``, ``FLAT_PLACEMENTS``, ``FLAT_GAP_PLACEMENTS``).

Release 1.5: the sign-off of record
===================================

One ``make signoff THREADS=8`` in a fresh clone of ``c4163b9`` beside the
working checkout, with an empty ``build/``, started at 01:04. Before its
sign-off runs read the records, the clone was moved forward to ``4977f5c``,
which adds only the two new tops' rows of ``runs/signoff.csv`` and their
pending power rows to ``signoff/pending``; no build input changed between
the two. The four builds ran side by side after the tile (release 1.2, the
grade, the spare build with the fix, the derivative), and all eight
sign-off runs started within 45 minutes.

Layouts
-------

Every released DEF and GDS equals run 31's by sum (12 of 12: ``abt_tile``,
``abt_top``, ``abt_top_eco``, the grade's two levels and ``abt_top12``).
The three new levels' DEF and GDS equal those of runs 34 to 36 in the
working checkout: ``abt_tile_spares`` ``76b82732…`` / ``4d3a6c86…``,
``abt_top_spares`` ``0184d50e…`` / ``da796b37…`` (the sums that
``eco/status_clear/base.sha256`` keeps, which the fix's stage checked
before it ran, writing ``base.ok``), ``abt_top_metal_eco`` ``8c4ebff5…`` /
``7ea763f7…``.

Sign-off
--------

=====================  ==========================================================
Level                  Verdict in this run
=====================  ==========================================================
abt_tile               SIGNOFF PASS, 28 checks
abt_tile_1200          SIGNOFF PASS, 28 checks
abt_tile_spares        SIGNOFF PASS, 28 checks (record compared)
abt_top_eco            SIGNOFF PASS, 31 checks
abt_top_1200           SIGNOFF PASS, 30 checks
abt_top_spares         SIGNOFF FAIL on the power goal alone (252.92 mW, at most
                       252.9): 29 checks passed, the record's 18 items among
                       them. The run had read ``signoff/pending`` before the
                       clone took the pending row, so the verdict is FAIL
                       where the row would make it OPEN.
abt_top12              SIGNOFF FAIL on routing alone, 29 checks passed: the
                       sign-off's router check was killed for memory
                       (``openroad exited with -9``, the kernel's
                       out-of-memory record), with five top runs side by side
                       at -j 3. Run again alone on the same build with
                       ``--only routing``: PASS (``build/signoff_rerun/``).
abt_top_metal_eco      no verdict: the run's own process was killed for
                       memory 20 minutes in, after 10 checks passed. Run again
                       whole on the same build: SIGNOFF OPEN, 30 checks
                       passed, open only the power goal of its pending row
                       (frozen 9 of 9, cells added, removed, moved and resized
                       0, record compared)
=====================  ==========================================================

The five top runs side by side took up to 30 GB; the two kills came at the
peak, while a release run of the spare tile (since stopped) also ran.
``make signoff`` now runs the tops three and two at a time.

Project checks
--------------

``checks: 11 checks and 9 self-tests passed`` (release 1.2),
``checks: 7 checks and 8 self-tests passed`` (grade), ``checks: 10 checks
and 9 self-tests passed`` (the spare build: the spare report, both levels'
proofs, scan shift, flat timing, footprint, notch and the rest),
``top12-checks: 10 checks and 10 self-tests passed``. ``status-checks``
failed only ``sdc-views``, which reads the fix's sign-off parasitics from
the killed run's folder, where they had not yet been written. With the
whole run's folder in its place, ``make status-checks`` gave ``11 checks
and 10 self-tests passed``: the proofs against the patched and the
released RTL, the comparisons of cells, wires and masks, the tile files,
the spares taken, scan shift, flat timing and the rest.

``make signoff: exit 2 after 11369 s`` (3 h 9 min), listing
``abt_top_spares abt_top12 abt_top_metal_eco status-checks``. The excerpt
is ``runs/excerpts/37_make_signoff.txt``.

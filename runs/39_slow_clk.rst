The lower limit of ``clk`` in the bench
=======================================

The interface description, section Ports of abt_top, lets ``clk`` run
slower than rated in function mode, but not slower than ``ring_clk``
(5 ns). This run measured where the limit stands against the failure it
excludes: a ring reset that cuts a counter read while the core's
acknowledge of it is still on its way, so that the next counter request
takes that late acknowledge and its snapshot as its own answer (the
specification, section Ring reset).

What was run
------------

The bench of ``abt_top`` on the RTL of ``577691b``, test ``crossing``
(core resets, ring resets and both in every cycle of a counter read), with
``+period_ns`` set to 5.0, 10, 11 and 15 and seeds 2 and 8, eight runs, at
``ring_clk`` 5 ns. The bench's own files and models, nothing changed. The
sign-off's bench already runs the same test at 889 ps (seed 8) and 5.3 ns
(seed 2).

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - ``clk`` period
     - Seed
     - Verdict
     - Errors
   * - 5.0 ns
     - 2, 8
     - BENCH PASS
     - none
   * - 10 ns
     - 2, 8
     - BENCH FAIL
     - 12 and 12, none a wrong counter value
   * - 11 ns
     - 2, 8
     - BENCH FAIL
     - 13 and 10, one wrong counter value each
   * - 15 ns
     - 2, 8
     - BENCH FAIL
     - 20 and 20, two wrong counter values each

Reading
-------

The wrong counter values are the failure above: at 15 ns, seed 2, "counter
read 2 returned 00000243, which the counter never held during the read"
at ring edge 14,066, in the ring reset part of the test. They appear at 11
and 15 ns and not at 10 ns, as the reasoning predicts (two ``clk`` periods
against the four ``ring_clk`` cycles of the reset).

Every other error at 10 ns and slower comes in the core reset part of the
test: the bench waits for a counter response only a fixed number of ring
cycles, and a counter read waits for a 32-cycle core reset to end, 320 ns
at 10 ns. The bench then reports the response as missing ("did not come
out", "dropped by a core reset") and, when it comes, as a flit with none
due (its data, 021000000000 and the like, are the late responses of the
reads). The bench's wait is set for ``clk`` within the limit, and these
runs lie outside it; the errors are recorded here as seen, not traced
further.

At the limit, 5.0 ns, both seeds pass, as 5.3 ns does in the sign-off's
bench.

=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it to find faults they could show. The revised plan was then reviewed
a second time in the same way. Both reviews were made by reading the plan,
without running anything. Each fix below is now part of the specification or
of the flow, and the last column names the testbench run (``+test=NAME``) or
the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Row by row, the beats of row r at offsets 0 and 32 both read bank 0.
       A write to word 16r accepted with the first beat is blocked by both
       reads, so the second beat, accepted after the write, gets the old keep
       bits. In a pass down one column every beat is a row start, and a
       waiting statistics load is missed the same way.
     - serious
     - A one-entry buffer for the waiting write and one for the waiting
       load. Every read compares its word or row with the buffer and takes
       the buffer data on a match, and ready is low while the buffer is full.
     - ``+test=mask``, ``+test=stats``
   * - R2
     - A single beat after idle. Its lane data reach the tile at edge 1, but
       the tile's only valid came with the broadcast at edge 3, so the gated
       stages do not load and the lane works on the previous beat's
       operands. A full-rate stream hides this, because every enable is high.
     - serious
     - A lane valid on the tile's south edge travels with the lane data and
       gates each stage.
     - ``+test=credits``
   * - R3
     - The kit's model of ``fakeram_256x64`` ORs a write into the old word.
       A word written all ones and then all zeros still reads all ones, so 32
       lanes take dP - D' where the reference model takes -D'.
     - serious
     - Plain models of both SRAMs behind the wrappers, named in the sign-off
       configuration.
     - ``+test=mask``
   * - R4
     - The credit counter started at zero and was filled by the receiver.
       The receiver left reset an edge before the block's synchronizer, so
       its first credit was lost and a score tile took about 4,290 cycles. If
       every credit fell in that window, ``score_ready`` never rose. A core
       reset in mid-traffic dropped beats whose credits never came back.
     - serious
     - The counter resets to ``GRAD_CREDITS`` (32), ``rst_n`` also resets
       the receiver's credit state, and a credit above the maximum is dropped
       and sets a sticky bit.
     - ``+test=resets``, ``+test=credits``
   * - R5
     - With hold set, a core reset alone reset the hold synchronizer to 0,
       and a beat was accepted while the ring still held the stream. A core
       reset during a counter read could reload the snapshot while the ring
       was capturing it.
     - minor
     - Every synchronizer resets to its safe value, ``score_ready`` waits
       two settle cycles after reset, and the snapshot rule of S2.
     - ``+test=ring``, ``+test=resets``
   * - R6
     - The stage table added up to 17 edges against a stated 19, the letter L
       named both the lane count and the latency, and the 12-tile figure was
       5,462 cycles where it is 5,504.
     - minor
     - Latency counted in edges from the accept edge to the gradient
       registers (16), the lane count named ``LANES``, and the 12-tile
       figures corrected.
     - Every run asserts the latency of every beat. ``+test=workload``
       prints ``latency_cycles`` and ``tile_cycles``.
   * - R7
     - The top's 14,000 cells leave out a buffer at each switching port
       (about 2,800) and the hold buffers at the 665 SRAM inputs, so the
       placed count is near 19,000.
     - minor
     - 14,000 stays the synthesis estimate. Reports give placed cells by
       class beside it, and the Vt shares count every placed cell besides
       taps and fill.
     - The routed top's cell report, which gives 26,572 placed cells besides
       taps and fill against 7,574 synthesized
   * - R8
     - ``rst_n`` and ``ring_rst_n`` reach their synchronizers with no delay
       constraint, and the scan ports had no budget in the shift mode, so
       the flow's check finds unconstrained endpoints.
     - minor
     - Each reset is bounded by a maximum delay to its synchronizer with its
       hold check false, and the scan ports get a shift-mode budget and a
       nominal 100 ps in function mode.
     - The early sign-off run of each level in CI
   * - N1
     - Not shown. The port registers are spread over the south strip, the
       west end and the hub, and must meet the skew limit at port registers
       at both corners (the specification, section Clocks). This was named
       as a risk without a failing case. The statistics load registers have
       since moved from the west end into the hub.
     - risk
     - The clock tree balances the port registers with the rest of the
       core's registers.
     - The sign-off clocks check after the clock tree
   * - S1
     - Row 5 is loaded with set A and its 32 beats are streamed. Then row 5
       is loaded with set B and streamed again from column 0. No beat
       changes row, so there is no row start and all 64 beats use set A.
     - serious
     - A beat whose column offset is not above the previous beat's offset is
       also a row start.
     - ``+test=stats``, two one-row tiles in succession with different
       statistics
   * - S2
     - The snapshot holds counter A and the ring asks for counter B, and
       ``rst_n`` pulses before the core has seen the request. If the core
       only answers a request it has seen rise since its reset, it never
       takes a snapshot and the ring returns A as B. Without that rule, after
       a short reset the core reloads the snapshot while the ring's
       synchronizer still carries the acknowledge from before the reset, and
       the ring can capture a torn value.
     - minor
     - The core reset lasts longer than four ``ring_clk`` cycles (the
       specification takes 32 ``clk`` cycles), the snapshot register has no
       reset, and after its reset the core takes a fresh snapshot before it
       acknowledges any request that it finds high.
     - ``+test=ring``, core reset in each cycle of a counter read
   * - S3
     - The ring cannot stall, but a counter read takes several ring cycles
       and nothing limits the requests. A second request for the same node,
       or a response that finds no free slot on the ring, is lost.
     - minor
     - No change to the design. The ring rule keeps one request outstanding
       on the whole ring, and the master waits for each response before it
       sends the next request.
     - ``+test=ring``, which keeps to the rule and checks every response

Release 1.1 review
==================

The plan of release 1.1 (the specification's sections Clock trees, Vt mix
and leakage recovery, and the flat timing in Clocks) was reviewed in the
same way before its first sign-off run: a review with no part in the plan
read the requirements and the plan alone and worked cases through them. The plan then had three trees
at the top, each with a root at the port: the registers' tree, a spine
along the channel between the tile rows with a driver for each column of
tiles, and the SRAMs' tree, padded to one another at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The spine is mostly wire and the trees of the registers and of the
       tile mostly cells, which slow by 1.64 and 1.70 times from FF to SS.
       Balanced at FF, the tile registers then arrive 11 to 25 ps before the
       top's at SS, and those of ``u_tile_1`` 33 to 47 ps before, so the
       broadcast to the farthest tiles meets the earliest capture.
     - serious
     - The spine is dropped. The tile pins stay on the builder's tree, which
       balances them with the insertion delay of the tile views on cells of
       the same kinds at every level.
     - ``make clock-report`` and ``make flat-timing`` (run 19)
   * - C2
     - The three trees part at the port, so a path from a top register into
       a tile or an SRAM shares no clock cell with its capture, and loses
       the reconvergence credit of the upper levels (10.2 ps on
       ``stat_l[27]`` into ``u_tile_15`` in run 16).
     - serious
     - As C1 for the tiles. The SRAM tree hangs on a net of the registers'
       tree near the hub, moved up the tree until its own latency fits.
     - Sign-off slack (run 19)
   * - C3
     - The routed ECO mends hold to 3 ps at the flow's reference register,
       but over the registers that the port budgets may pick an input moves
       by 4.5 ps, so an input mended to exactly 3 ps fails the flat check.
     - moderate
     - The ECO's margins are 6 ps in the functional mode and 5 ps in shift
       mode, at both levels.
     - ``make flat-timing``, hold over the picks (run 19)
   * - C4
     - The stages read the constraints before their parasitics, so the
       reference register of the port budgets is picked on a database
       without wires, anywhere in the 21 ps spread of the registers.
     - moderate
     - Every stage that reads an extraction reads the constraints again
       after it, and the extraction once more.
     - ``make sdc-views`` (run 19)
   * - C5
     - The balance of the trees is printed and never checked, and the tile's
       insertion delay is read at the slow corner's slew.
     - minor
     - The tile pins are balanced by the builder (C1). The SRAM balance is
       measured after each pad, and the stage stops if the SRAMs end more
       than a pad from the registers' mean or more than 20 ps apart at FF.
     - The clock tree stage
   * - C6
     - The scan ports start and end at tile flops, which the flat check puts
       in the groups of their placements, so their distance from the top's
       mean is never checked.
     - minor
     - No change to the check. The tile registers are balanced with the top's
       (C1), and the scan ports carry data only in shift mode, with 3 ns
       outside.
     - ``make flat-timing`` port register lines (run 19)
   * - C7
     - The clock pin slew in the specification is from run 08, on the old
       tree.
     - minor
     - Measured again on the new trees.
     - Sign-off clocks check (run 19)
   * - C8
     - The recovery figures in the specification are those of a 20 ps bar.
     - minor
     - Renewed from the runs of this release.
     - ``make vt-shares`` and ``make leakage`` (run 19)

Release 1.2 review
==================

The change plan of release 1.2 (the interface text of ``CONTROL[1]``, the
RTL change and the ECO method) was reviewed before its RTL was written, by
a review with no part in the plan that read the requirements, the plan and
the release 1.1 RTL, constraints and layout, and worked the edges through by
hand. The plan then gave a one-edge window of doubt, and its change list had
no stated tie for the second proof.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The crossing is bounded without the clock trees' latencies and has no
       minimum delay. At FF the core's registers see their clock about
       170 ps after the ring's, so with the change 50 ps after a ``clk`` port
       edge c0 and a crossing under 119 ps the first stage takes it at c0,
       and the beat accepted at the edge before c0 sees the new value, where
       the plan said the old one. hold and keep_all in one write can then
       take effect up to two ``clk`` cycles apart, not one.
     - moderate
     - The window of doubt is c0 and the edge before it, and the two bits of
       one write are up to two cycles apart (interface description, section
       Keep all).
     - Top bench, keep_all phases of the mask, ring and random tests
   * - K2
     - Release 1.1 ignored ``CONTROL[1]``, so a write of 0xFFFF_FFFE (or
       all ones) to set hold now also sets keep_all, and beats skip dropout
       silently. The bench itself wrote both values.
     - moderate
     - ``CONTROL[1]`` stays keep_all, as the change asks. The interface and
       the integration notes say that any write with bit 1 set changes the
       function, and the bench's expectations for those writes were
       changed (listed in the test patch's commit).
     - Top bench, ring test
   * - K3
     - A write registered at ring edge A\ :sub:`r` sets ``CONTROL`` at
       A\ :sub:`r`\ +1 and the ring reset clears it at A\ :sub:`r`\ +2, with
       its response lost, so keep_all is 1 for one ``ring_clk`` cycle.
     - minor
     - Stated as a case in the interface description, with the bound at each
       change, and a rule for ring masters in the integration notes.
     - Top bench, resets test
   * - K4
     - The plan's context gave u = 0 for a dropped element. The RTL and the
       specification give u = -D'.
     - minor
     - Plan text corrected. The specification was already right.
     - Model and top bench, which compute dropped lanes as -D'
   * - K5
     - The plan's read term named the core's copy of keep_all, which would
       be an unsynchronized crossing into the response register.
     - minor
     - The read returns the ring-side register, and the interface says so
       and that the core's copy can differ from it for a few edges.
     - Top bench, ring test; sign-off crossings check
   * - K6
     - "Both resets together" left open a write after the ring reset ends
       but before the core reset does, and a ring reset that takes effect
       after the core's release.
     - minor
     - The outcome is stated through the edges: ``CONTROL`` is 0 from
       A\ :sub:`r`\ +2 until the next write, the core's copy follows it from
       B+2, and the window applies at each change.
     - Top bench, resets test
   * - K7
     - Both new registers give only QN, so tying their output pins to 0, as
       the plan could be read, sets keep_all to 1 in the second proof.
     - minor
     - The second proof ties the QN nets of ``control_keep_all`` and of the
       synchronizer's second stage to 1.
     - ``make eco-equiv-base`` and ``make eco-equiv-selftest``
   * - K8
     - The path from the synchronizer's second stage through the 32 keep
       gates to the farthest tile pin had no slack derived, and follows the
       worst keep route (u_tile_14/keep[1], +61.4 ps) with one more stage.
       The flat timing and Vt shares were not planned to run on the ECO.
     - minor
     - The ECO's timing stages report every path through the change and
       repair those alone. The first run missed by 24.6 ps on that path
       with an SDFHx1 and a fanout buffer, so the second stage is an
       SDFHx4 that drives the gates itself. The project's checks run on the
       ECO's top.
     - ECO timing stage reports, ``make flat-timing`` and
       ``make vt-shares`` (run 22)

Speed grade review
==================

The plan of the 1.2 GHz grade (specification, section Speed grade of
1.2 GHz) was reviewed before its flow changes were committed, by a review
with no part in the plan that read the requirements, the plan, the release
1.2 constraints, scripts and run records, and the kit's Liberty tables. It
ran no tool. Its figures for the grade were worked from release 1.2's paths
and the cells' tables, and trial layouts of the grade (run 25) then showed
which of them held.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan named one path that fails at 833 ps on release 1.2's
       layout. Every top path kept between +25 and +56 ps goes negative
       with it (``buffer_data`` to ``keep`` at -26 ps, the score column to
       the statistics SRAM's address at -30 ps, the keep_all synchronizer
       to ``u_tile_14`` at -4 ps), some of them through an SRAM whose own
       delays do not improve with Vt.
     - serious
     - The grade is laid out again from synthesis at 833 ps with SLVT
       admitted to synthesis and every repair, not retimed on release
       1.2's layout. The trial closed both levels in the flow (tile
       +42.4 ps and top +24.3 ps at SS before recovery).
     - Sign-off setup at SS of both levels, ``make flat-timing GRADE=1200``
       (run 26)
   * - S2
     - "Up to 50 ps of OCV back" on a crossing path. With the derates and
       the reconvergence credit the net OCV on the broadcast into
       ``u_tile_15`` is about 28 ps, and a 15% faster tree returns about
       4 ps of it.
     - moderate
     - The claim is taken out. The plan gives the measured trees instead.
     - ``make clock-report GRADE=1200`` (run 26)
   * - S3
     - The tile is recovered against a 541 ps budget that the top's longest
       crossing exceeds. Recovery sees the short pin-to-register arcs as
       spare slack, so it may slow the pin side, which the far placement
       needs fast.
     - serious
     - The top is closed against the recovered tile's own timing model,
       not against the 65% budget, and the flat check times the recovered
       tile under all sixteen placements. The tile's input port buffers
       are RVT from the start, as in release 1.2.
     - Sign-off setup of ``abt_top_1200``, ``make flat-timing GRADE=1200``
       (run 26)
   * - S4
     - Recovery leaves every cell with a clock pin, registers included, so
       SLVT flops chosen by synthesis stay SLVT, and nothing bounded SLVT
       before recovery.
     - moderate
     - The shares are judged on the final layouts and fail above 25% SLVT
       or under 35% RVT. In the trial, 171 of the tile's 2,397 flops were
       SLVT and the tile ended at 5.9% SLVT.
     - ``make vt-shares GRADE=1200`` (run 26)
   * - S5
     - SLVT launch registers take 5 to 12 ps off hold at FF, where the top
       kept +3.7 ps, and the tile's hold repair may use SLVT buffers, which
       are multiplied by sixteen.
     - serious
     - The hold margins stay as in release 1.2 and every repair mends only
       what misses. Hold is judged at FF in both modes at both levels, in
       flat timing, and by the top's hold buffer count.
     - Sign-off hold at FF, ``make flat-timing GRADE=1200``,
       ``make top-hold-report GRADE=1200`` (run 26)
   * - S6
     - The plan's own figures give 125 + 180 = 305 ps for the top's
       registers, against a 300 ps target, and the wire delay of the top's
       tree does not fall with Vt.
     - moderate
     - The target stays at 300 ps, as asked, and is expected to be missed
       by a few ps. The measured figure and its cause go in the pending
       list.
     - ``make clock-report GRADE=1200`` (run 26)
   * - S7
     - The scan ports keep their nominal 100 ps in the functional mode
       while the period shrinks, so the flat check's worst pick at 889 ps
       (``scan_out[56]``, +19.2 ps) would fail at 833 ps.
     - moderate
     - Left to the layout. The grade's top is timed and repaired with the
       same constraints, so these wires get repeaters like the others.
     - ``make flat-timing GRADE=1200`` (run 26)
   * - S8
     - The locked limits state the budgets as shares of the period, which
       at 889 ps give 356, 401, 312 and 445 ps, not the released 356, 400,
       311 and 444 ps.
     - minor
     - One rule: the constraints scale the released budgets with the
       period and round up, which gives the locked 334, 375, 292 and
       417 ps at 833 ps and the released figures at 889 ps.
     - Sign-off sdc and constrained checks, ``make sdc-views GRADE=1200``
       (run 26), release layouts unchanged (run 27)
   * - S9
     - The crossing bounds and the port-register window (5%, 41.7 ps) follow
       the period too, and a ring crossing path drops to about +11 ps.
     - minor
     - Kept at one core period, as the constraints give them.
     - Sign-off clocks and crossings checks (run 26)
   * - S10
     - The power estimate leaves out the SLVT cells' higher switching
       power (10 to 19% over LVT), which would bring it to 277 to 280 mW.
     - moderate
     - Judged by the sign-off's power at the workload, with a 280 mW goal.
       The fallback is an LVT clock tree at the top.
     - Sign-off power of ``abt_top_1200`` (run 26)
   * - S11
     - SLVT leakage at TT can reach 1.4 to 2.3 mW, not below 1 mW, and the
       leakage at SS is missing.
     - minor
     - The leakage is measured at SS, TT and FF for each level.
     - ``make leakage GRADE=1200`` (run 26)
   * - S12
     - The IR drop grows with the tiles' current, 9 to 11%, not 7%.
     - minor
     - Judged by the sign-off at the grade's power.
     - Sign-off ir of both levels (run 26)
   * - S13
     - Stated figures that do not add up: 96 broadcast wires per tile (66
       reach each tile), 30 ps of SRAM skew (the tree's own stop is 20 ps),
       which report the latency target is judged by, and a gap of 56 ps
       where the tile's release slack leaves 27.5 ps to reach 0 and
       52.5 ps to reach the recovery bar.
     - minor
     - Corrected in the plan. The latency is judged by the clock report,
       as in release 1.1.
     - Specification, section Speed grade of 1.2 GHz
   * - S14
     - With SLVT buffers and RVT clock gates, branches balanced at SS part
       by about 2.6 ps a gate stage at FF.
     - minor
     - None needed in the trial: the repairs had already given every clock
       gate of both levels an LVT or SLVT twin before the tree.
     - ``make clock-report GRADE=1200`` at FF (run 26)
   * - S15
     - A spare stage would raise the latency and lower the receiver's reply
       allowance, which the integrator sees.
     - minor
     - No stage is added. The grade keeps release 1.2's cycle behaviour.
     - Top bench on the RTL and the grade's netlists (sign-off bench and
       gatesim, run 26)
   * - S16
     - Recovery is driven by slack only, with no step for a design that
       still breaks the cap.
     - minor
     - The shares check fails such a design. In the trial, the SLVT step
       spent the setup margin down to the bar and every later LVT round
       was then taken back, so the SLVT step now stops 5 ps short of it.
     - Recovery reports, ``make vt-shares GRADE=1200`` (run 26)

12-tile derivative
==================

The plan of the 12-tile derivative (specification, section 12-tile
derivative) was worked through against release 1.2's RTL, constraints and
floorplan scripts before the derivative's RTL patch and scripts were
written. The four faults below came out of that work, and the plan now
carries their fixes. The last column gives the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``rtl/abt_top.sv`` names ``u_tile_0`` to ``u_tile_15`` one by one,
       with buses written for sixteen tiles, so ``NUM_TILES`` = 12 still
       builds sixteen tiles, four of them idle, and the floorplan stops on
       16 tiles for 12 slots. Putting four tiles under a generate condition
       renames them at 16 tiles (``genblk1.u_tile_12``), which changes the
       netlists of releases 1.1 to 1.3 and the ECO's references to
       ``u_tile_14``. The frozen RTL also lacks keep_all, which lives in
       the ECO's patch.
     - serious
     - The derivative's RTL is a patch of its own on a copy of the sources,
       applied after the keep_all patch. It names the module
       ``abt_top12`` and instantiates exactly twelve tiles. ``rtl/`` stays
       as it is.
     - Runs 30 and 31: the five 16-tile layouts rebuilt byte-identical
       with the new scripts, ``make top12-checks`` proving the derivative's
       placed and routed netlists equivalent to its patched RTL, and the
       bench at 12 tiles
   * - D2
     - At 12 tiles there are 53 scan chains, with the ring chain at 52. The
       constraints put chains 0 to 67 on ``clk`` and chain 68 on
       ``ring_clk``, and the floorplan places the pins of chains 64 to 68.
       So the constraints name ports that do not exist, which stops the
       flow, and the ring chain gets the ``clk`` budget.
     - minor
     - Every chain number comes from ``SCAN_CHAINS``: tile chains 0 to
       4N-1, the top's ``clk`` chains 4N to 4N+3 and the ring chain 4N+4.
       At 16 tiles the numbers do not change.
     - CI step ``flow-top12``, which stops on a constraint that matches
       nothing, and ``scan-shift`` in ``make top12-checks``, 53 of 53
       chains (run 30)
   * - D3
     - The notch starts at 0.5H = 118.80 µm and the south tiles end at
       113.13 µm, so east of the notch's vertical edge the strip above the
       south row is 5.67 µm, not 9.99 µm. A spine drawn at 9.99 µm there
       reaches 4.32 µm into the notch. H cannot grow, because one more
       2.16 µm step gives 137,964 µm², over the goal.
     - minor
     - The plan gives the 5.67 µm strip, and the broadcast into the tiles
       of columns 5 to 8 (about 70 nets) runs on M6 and M7 over the tiles,
       with its repeaters in the column channels.
     - ``make top12-check`` (nothing in the notch, CI step
       ``floorplan-top12``), and the broadcast paths into columns 5 to 8
       at placement and after routing (run 30)
   * - D4
     - At 24 lanes a beat reads the second mask word when c[5:0] is above
       40, and a row-major pass reads bank 0 in four beats running (offset
       1,008 of row r, then 0, 24 and 48 of row r+1). A buffered write
       then waits 4 cycles, with ``mask_wr_ready`` low for up to 5, where
       the interface stated 2 and 3.
     - minor
     - The interface gives the 24-lane bounds with this case beside the
       32-lane ones (section Ready).
     - The bench's mask run at 12 tiles, which writes bank 0 during 24
       such passes and reads ``mask_wr_ready`` low for 5 cycles at most
       (``+test=mask``)

Review of the derivative's plan
-------------------------------

A review with no part in the plan then read the requirements, the plan,
the sections of the released specification that it relies on (Parameters,
Memories, Ordering rules, Scan and clock gating, Floorplan, Budgets), the
interface description's sections Ports of abt_top12, Ready, Where requests
meet and Registers, the floorplan script ``flow/top_floorplan.tcl`` with the
grid and finish scripts, the derivative's constraints and sign-off
configuration, and the RTL patch (next section). Unlike the reviews above,
it also ran the flow where that settled a figure.

The figures below were worked again and found sound.

* Outline. Two tile rows of 104.49 µm, an 8 µm allowance at each end and a
  12 µm channel give 236.98 µm, so H = 237.600 µm (110 rows), W = 570.240 µm
  and a box of 135,489 µm², 511 µm² under the goal. The notch is
  228.096 x 118.800 µm from (342.144, 118.800) µm, the channels 11.934 µm,
  the spine 9.990 µm west of the notch corner and 5.670 µm east of it, and
  the L is 108,391 µm², 46% of it tiles. The floorplan stage of
  ``abt_top12`` (synthesized netlist, a stand-in tile abstract of the
  released 39.906 x 104.490 µm) printed exactly these figures, chose 9 south
  and 3 north tiles and four SRAM columns two high with 17.367 µm logic
  channels, and placed every tile and SRAM where the tables of the
  specification put them. The western SRAM column ends at 230.64 µm, under
  the core's top at 237.06 µm.
* 16-tile floorplan unchanged. The same scripts on release 1.1's RTL,
  with the stand-in of the same size, gave a floorplan DEF byte-identical
  to run 27's.
* Pins. All 2,301 ports have a pin. Each lane's 80 pins lie under its tile's
  column in lane order, 0.096 µm apart at the closest (every second M5
  track), the 21 beat control pins lie between x 202.2 and 212.7 µm, the
  west edge takes 82 pins beside the south row and 199 above the spine, and
  ``clk`` and ``rst_n`` lie within 1.5 µm of the notch's inner corner. The
  constraints were read on the 53-chain netlist with no constraint
  matching nothing.
* Bumps. From the M9 straps, placed as in release 1.2's bump plan (66 and 63
  bumps), the rule gives 55 VDD and 45 VSS bumps.
* Power. 12/16 of 196.2 mW, plus 45.4 mW of SRAMs and 10.6 mW of the top,
  gives 203.2 mW. The SRAMs' Liberty power is almost all a clock-pin
  energy charged every cycle, so the extra second-word reads hardly move
  the sign-off's figure.
* Function at 24 lanes. The second-word rule, the wrap of the beat at
  1,008, the mask write's wait (4 cycles, ``mask_wr_ready`` low for 5),
  ``CONFIG`` = 0x0C201018, a latency of 16 and 5,504 cycles for a score
  tile were confirmed in simulation (next section).

Not checked: any timing (the derivative was not placed, clock-tree built or
routed), routing congestion in the 5.67 µm strip and the north trunk, the
pin positions of the real tile abstract, the scan shift, Vt shares, DRC and
LVS. The project's bench has no 12-tile build yet and was not run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D5
     - ``signoff/abt_top12.toml`` includes ``signoff/abt_top12.bumps.toml``,
       which is not in the repository, and ``make bump-sources`` and
       ``make check-bump-sources`` write and compare only
       ``signoff/abt_top.bumps.toml``, from the release's top build. So
       ``signoff validate signoff/abt_top12.toml`` ends in SIGNOFF ERROR (no
       such file), and every sign-off run of the derivative, early runs
       included, stops before its first check. Running ``bump-sources``
       against the derivative's build would overwrite the release's file.
     - moderate
     - Name the bump file after the level in both targets and commit the
       derivative's plan. The rule needs only the outline and the M9
       straps, so the plan can be written after the grid stage, before the
       first routed run.
     - The bump plan committed as ``signoff/abt_top12.bumps.toml`` and
       the copy targets named by the top's cell (``make
       top12-check-bump-sources``); CI step ``early-top12`` and run 30
   * - D6
     - The project's own checks and CI still hold the 16-tile top.
       ``flow/check_top_floorplan.py`` fixes 11 columns, 5 north columns
       and three SRAM columns, and on the derivative's floorplan it stops
       because tiles 0 to 11 do not fill its slots 0 to 15. The top's scan
       shift check names the design ``abt_top``, the flat timing check
       expects 16 placements, and neither CI nor ``make signoff`` builds
       ``abt_top12``. So the planned coverage of D2 and D3 cannot run.
     - minor
     - Take the column counts, the north row and the SRAM columns from the
       DEF and the tile count, and give scan shift and flat timing the
       level's name and placement count. Add the derivative's flow through
       global placement, its early run and its floorplan check to CI, and
       the level to ``make signoff``.
     - ``make top12-checks`` (scan shift through 53 chains, flat timing
       with 12 placements), the floorplan check with each top's plan, and
       CI steps ``flow-top12`` to ``equiv-top12`` (run 30)
   * - D7
     - The plan expects the top's IR drop near release 1.2's (1.42% on VDD,
       1.45% on VSS) because the bumps per tile hardly change, and names
       VSS under the notch as the place to watch. Per rail it differs. At
       H = 237.6 µm only two VSS rows (y 43.2 and 86.4 µm) cross the south
       row, against three in release 1.2 (30.24, 73.44 and 116.64 µm), and
       each VSS bump carries 12.8% more current (203 mW on 45 against
       252.2 mW on 63), while VDD keeps three rows there and 3% less. On the
       bare grids of both outlines, with stand-in tiles at 12.4 mW, the
       SRAMs at their planned power, no standard cells and the finish
       stage's bump rule, the worst VSS drop is 4.11 mV for the derivative
       against 2.36 mV at 16 tiles, and VDD 3.37 against 3.02 mV. The worst
       VSS tiles are ``u_tile_6`` to ``u_tile_8``, in the south row under
       the hub and at the notch corner. If the 1.75 mV adds to release
       1.2's figure, VSS reads about 1.7% against the 2% share. No failure
       is shown.
     - minor
     - State the VSS expectation per rail and watch the south row under the
       hub. If the margin is wanted back, a row phase that puts three VSS
       rows over the south row restores release 1.2's pattern there.
     - The sign-off's ir check of ``abt_top12`` (run 30): 1.59% on VDD
       and 1.51% on VSS, under the 2% share. VDD, not VSS, came out the
       worse rail, so the bump rows were left as the rule puts them
   * - D8
     - The outline's derivation reads "two tile rows, the planned 8 µm south
       strip and one 12 µm channel need 2 x (8 + 104.49) + 12 = 236.98 µm".
       The sum counts 8 µm twice, the second being the allowance that the
       script's rule keeps above the north row. Worked as the words say
       (8 + 2 x 104.49 + 12 = 228.98 µm), it gives 107 rows, H = 231.12 µm
       and a 128,199 µm² box, not the 237.6 µm that the script builds.
     - minor
     - Name both 8 µm terms, as the script's rule
       H >= 2 (strip + tile) + channel does.
     - The floorplan report (die 570.240 x 237.600 µm)

Review of the derivative's RTL patch
------------------------------------

``derivatives/abt_top12/rtl.patch`` was read, and after
``make top12-sources`` the patched ``abt_top.sv`` with the units it
instantiates at ``LANES`` = 24: ``abt_score_in``, ``abt_mask_store``,
``abt_stat_store``, ``abt_grad_out`` and ``abt_ring_node``. Tile t takes
lane bits [64t+63:64t] of the score buses, keep bits [2t+1:2t], gradient
bits [32t+31:32t] and scan chains 4t to 4t+3, for t = 0 to 11. The mask
store reads the second word above c[5:0] = 40 and keeps 23 bits of it,
which covers bit 63 + 23 of the joined pair. The score port and the
gradient port have twelve slices each and keep the 10-bit column, the
statistics store does not depend on the lane count, ``CONFIG`` reads
0x0C201018, and ``scan_out`` ties chains 48 to 52 low until stitching.

Synthesis gives 6,239 cells (2,507 registers) against 7,617 (3,152) for the
16-tile top from the same scripts, and the equivalence check proves that
netlist equal to the patched RTL (12 tiles and 9 SRAMs as boxes,
``scan_en`` and ``test_mode`` at 0). A probe testbench, kept out of the
project, ran the patched RTL with the tile's RTL in the simulator. It read
``CONFIG`` over the ring, sent a 128-row pass at offsets 0 to 1,008 (5,504
cycles from the first accept to the last), a second such pass with a mask
write offered whenever ready allowed, and then every column offset and
7,168 random ones, 19,200 beats in all. Every beat's keep bits followed the
interface's rule, same-edge writes included, every ``grad_valid`` came 16
cycles after its accept, and with L', D' and S at 0 every lane's gradient
was its dP or -0 as its keep bit said. ``mask_wr_ready`` was low for 5
cycles after 57 of the 2,318 writes of the second pass and never longer.
With the second-word threshold raised to 41 the same probe failed on 60
beats, at the keep register and at lane 23's gradient.

No fault was found in the patch.

Release 1.5 review
==================

The plan of release 1.5 (specification, section Spare cells and metal-only
fix, with the change to ``STATUS`` and ``CONTROL``) was reviewed before its
flow stage and RTL patch were written, by a review with no part in the
plan. It read the requirements, the plan, the released RTL of the ring
node, the score input and the top, the keep_all patch, the interface
description's register sections, the ECO's sign-off configuration and run
record, and the sign-off command's notes on frozen layouts, crossings and
spares.

It found these sound: the island count and area, the 60 µm rule, which
islands inside the column channels can meet, the ring node's core side and
``credit_overflow`` under the same anchor, the free bits of
``CONTROL[31:24]``, and the outcomes of an overflow at the clearing edge, a
core reset alone and a write while the node is busy. It took power and IR
to move only by the spares' leakage. The specification's estimate since
adds the clock power of the spare flops, about 0.3 mW over the block.

The last column gives the test or run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``STATUS[0]`` is 1 and a clearing write is registered at ring edge
       e. The select loads at e+1 and the request rises at e+2, and a few
       ``clk`` cycles later the core clears the bit as it takes the
       snapshot. A ring reset sampled after the select loads and before
       the response leaves (e+1 to e+4 at the nominal clocks, as the
       interface gives it) drops the response. The master retries after
       the reset and reads bit 0 as 0, so the overflow is never reported.
     - serious
     - The interface states the window. A master that resets the ring
       during a clearing write counts the write as a reported overflow, or
       sends no ring reset in that window (integration notes, section
       Spare cells and metal fixes).
     - The bench's ring-reset-window test (``eco/status_clear/tests.patch``),
       a ring reset at each edge of the window checked against the
       interface; runs 36 and 37
   * - M2
     - The ring node builds a counter response with its write bit fixed at
       0 (``{5'd0, 1'b0, 1'b1, 1'b0, COUNTER_PAGE, counter_select,
       snapshot}``). A clearing write that rides the counter handshake
       therefore comes back as a read response for 0x12, and the bench's
       exact write-response check fails. A new flag loaded beside the
       select could not also tell a write of 0 from a write of 1 without
       breaking the plan's table.
     - serious
     - No new register. A clearing write loads the select with 3, which no
       read uses and for which the snapshot already takes ``STATUS``. The
       response's write bit and address follow from select 3, and the core
       clears the bit at the snapshot load with select 3. A write with bit 0
       clear is answered at once with error 0. The select's qualified
       crossing names ``credit_overflow`` as a destination.
     - The bench's exact response check on both kinds of ``STATUS`` write,
       and the sign-off's crossings check at ``abt_top_metal_eco``; runs 36
       and 37
   * - M3
     - The select's clock gate is the kit's smallest ICG and drives two
       flop clock pins. A spare flop up to 60 µm away adds about 10 fF of
       wire, which takes the gate's output slew to about 100 ps at TT and
       170 ps at SS, against the limit of 60 ps. base_layers allows no
       larger gate and no buffer.
     - serious
     - The fix uses no flop (M2). Spare flops are clocked from the tree in
       the base, on an ungated leaf of their island's domain, so a later
       fix needs no new clock wire. Two islands stand beside the ring
       node's registers and two beside the beat control registers.
     - ``make clock-report``, the slew at every clock pin of
       ``abt_top_spares`` and ``abt_top_metal_eco`` at every corner and in
       both modes; runs 36 and 37 (worst 36.9 ps against 60)
   * - M4
     - After the scan swap the only flop master is the scan flop, so the
       spare flops are scan flops on no chain. The scan shift check counts
       every scan flop against the chain report (2,405 against 2,397
       chained in the tile), the flat timing counts flops without a clock,
       and the tile flow's own setup check stops on tied clocks. All three
       fail as the plan stood.
     - serious
     - Every spare is named ``spare_*`` and the spare flops are clocked
       (M3). The flow's checks, the scan check and the flat timing count
       the spares apart by name and still count every functional flop. A
       fix that takes a spare flop stitches it into its domain's chain in
       metal and writes the chain report again.
     - The scan shift check and the flat timing at ``abt_tile_spares`` and
       ``abt_top_spares``, and the scan check's self-test, which must fail
       on a functional flop left off its chain; runs 36 and 37
   * - M5
     - ``make signoff`` rebuilds ``abt_top_spares``, and the fix's
       [frozen] start is that rebuild. A rebuild that differed from the
       released base would still pass [frozen], while the metal masks no
       longer fit the released base layers. The router also moves
       neighbouring wires and clock trunks unless they are held, and hold
       at FF has only a few ps to give.
     - minor
     - The fix's stage compares the base's DEF and GDS with the released
       sums kept in ``eco/status_clear/`` and stops on a difference. It
       routes only the changed nets with every other wire held, and its GDS
       is compared with the base's layer by layer.
     - The fix built in the sign-off of record from a fresh clone, with the
       base sums matching, and the layer comparison in its record; runs 35
       and 37

Review of the release 1.5 patches
---------------------------------

Once the patches were written, a review with no part in the plan read the
specification's section Spare cells and metal-only fix, the interface
description's sections Registers, Clearing the credit overflow, Metal
revision and The metal fix at the ports, and then
``eco/status_clear/rtl.patch`` on release 1.2's ring node, score port and
top (after the keep_all patch). It read the fix's gate-level patch
``eco/status_clear/patch.v`` with ``eco/status_clear/connections.txt``, the
bench patch, the hand-made faults and the fix's layout stage. It also
synthesized the patch onto the spare masters with the project's own target,
which gives 24 gates, and ran design, bench and coverage of the sign-off on
the patched sources, all passing. A probe kept out of the project ran the
patched RTL and bench with monitors on the clear, the core reset and the
ring's capture, and ran one hand-made fault. The proof of the routed
netlist against the patched RTL was not repeated.

It found no serious fault. These were worked through and found sound.

* Function. A counter handshake starts for a write of 0x12 with bit 0 set
  and for nothing else, since ``clear_request`` needs ``in_addr[1]`` and
  ``is_counter`` leaves out 0x13. Such a write loads select 3. A write of
  0x12 with bit 0 clear is answered at once with error 0, and writes of
  0x10 and 0x11 still get error 1. Only select 3 gives the capture's
  response write bit 1 and address 0x12, and a return dropped at the
  clearing edge still sets ``credit_overflow``. The 24 synthesized gates
  were worked back by hand to these functions. The revision reaches bit 24
  of the response on the AO32's A inputs only, so the snapshot's crossing
  path gains no gate.
* Edges. C = c1+2, the response in cycle e+6, the node busy from e+1 to
  e+5, the flit 0x031200002001 with a read of 0x00002000 after it, and the
  ring reset window from e+1 to e+4 all follow from the RTL. At 889 ps the
  bench answered every clearing write to an idle node 6 ring edges after
  the request. It lost the response for a ring reset sampled at e to e+4
  and left bit 0 set only for e. From e+5 on the response left. At
  5.3 ns, slower than the interface allows for ``clk`` (section Ports of
  abt_top), the window ran to e+6.
* Core reset rows. The probe saw every row of the interface's reset table
  in the crossing runs (seed 8 at 889 ps, seed 2 at 5.3 ns). It saw clears
  at B+4 for writes across or during a reset, a clear at A+1 whose snapshot
  the node then took, and a clear at A+1 whose acknowledge was reset first,
  followed by a second clear and snapshot at B+4.
* Crossing. The select changes only at a counter start, a ring cycle before
  the request rises, and the core clears only in the one cycle in which
  ``snapshot_load`` is high. In the mapped gates ``snapshot_load`` meets
  select bit 0 in a NAND2, and its inverse reaches A1 of the spare AOI21
  beside select bit 1 on A2. While ``snapshot_load`` is low a moving
  select therefore cannot glitch the D of ``credit_overflow``. The
  crossing's bound of one core period covers the new path as it covers the
  snapshot's, and the fix's configuration names ``credit_overflow`` as a
  destination.
* Spare plan. The island's sums (14 cells, 6.642 µm, 1.793 µm²), the
  counts (40 and 64 islands, 1,456 cells, 204 spare flops on ``clk`` and 4
  on ``ring_clk``), the spare flops' clock power of about 0.3 mW and the
  tile's 28 µm all agree. The spare flops sit on ungated leaves with D, SI
  and SE tied, so a later fix needs no new clock wire.

Not checked: the timing of the routed fix, the spares it took and its
masks, since no routed database of ``abt_top_metal_eco`` was at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Synthesis maps ``patch.v`` to 24 gates, 11 of them INVx1, where an
       island holds two. Three of them only rebuild an inverse that the
       patch already takes as an input (``in_addr0_n``, ``in_write_n`` and
       ``overflow_n``, tapped from the flops' QN), and no gate uses the
       last two, against the comment at the head of ``patch.v``. The ring
       side alone needs 9 inverters, 5 NAND2 and 3 OAI21, and the two
       islands beside the ring node hold 4, 4 and 2. The nearest-first
       mapping takes those and fetches at least seven gates from islands
       farther off. A later fix of the ring node then finds no inverter
       near it, and since the scan flop has only QN a spare flop of true
       polarity needs one as well.
     - minor
     - Before mapping, replace an inverter of a patch input by the inverse
       input that the connections give, which saves three spares here.
       For the next base, the islands beside the ring node and the beat
       control registers need more inverters than the mix gives.
     - Open. The stage's report of spares used by island shows the
       effect, and a check of the mapped patch for inverters of inputs
       whose inverse is given would hold it.
   * - R2
     - A fix that ties a pin to a constant cannot pass the stage, though
       it is the commonest metal fix. Synthesis maps a constant output to
       TIELOx1 or TIEHIx1 and a BUFx2 (tried on a two-output patch with
       one output at 0). ``flow/patch_gates.py`` then stops on a master
       that no spare offers, and ``flow/metal_eco.tcl`` stops on any
       assign. The islands' tie cells would serve, but the stage reaches
       one only when a single island's tie pin is named by hand as a
       ``net`` input with a ``rewire`` line.
     - minor
     - Map a constant of the patch to the tie net of the nearest island,
       adding no cell, or describe the route by hand in the
       specification's section Making a fix.
     - Open. A patch with a constant output run through the stage on a
       stand-in base would cover it.
   * - R3
     - The fix puts a NAND2x1, an INVx1 and an AOI21x1 between
       ``snapshot_load`` and the next-value gate of ``credit_overflow``,
       a full-rate ``clk`` path. It also hangs a spare input and its wire
       on the ``snapshot_load`` net (or a buffered copy), which in the RTL
       drives only the enable of the snapshot's clock gate. Step 5 of
       Making a fix takes a spare where timing or hold needs a cell, but
       ``flow/metal_eco.tcl`` only maps, routes and reports. A miss at SS
       or FF would first show at sign-off, and no figure for these paths is
       recorded yet.
     - minor
     - Record the paths through the fix at SS and FF in the fix's run
       before its sign-off. A miss is mended by a new patch that takes
       spares as buffers, not inside the stage.
     - ``make status-paths`` (run 35): into ``credit_overflow`` +68.0 ps
       setup at SS and +88.1 ps hold at FF, the fix's worst +68.0 and
       +51.7 ps; the sign-off's setup and hold at ``abt_top_metal_eco``
   * - R4
     - ``clear_request`` tells 0x12 from 0x10 and 0x11 by ``in_addr[1]``
       alone. The bench writes ``BEATS`` and ``STALLS`` once each, with a
       random word (``test_ring``). With that term dropped, a write of
       ``BEATS`` with bit 0 set starts a read of ``STALLS`` and is
       answered with 0x021100000000. The ring run at seed 7 caught this
       fault only because its word was odd, and the random run and the
       crossing run at 889 ps pass with it. None of the fourteen
       hand-made faults touches the address term.
     - minor
     - Write 0xFFFFFFFF to ``BEATS`` and ``STALLS`` in ``test_status``,
       expect error 1, and read bit 0 still set afterwards. Add the
       fault to the hand-made set.
     - Open. The bench change and the fault in ``make status-mutants``.
   * - R5
     - The bench requires only one clearing write that met a core reset.
       The probe saw each row of the reset table, but the clear at A+1
       with its acknowledge reset first came once in one run. A response
       that reports a return over the limit at B+2 or B+3 (row "Core
       reset, C later than A+1") came in neither run. Another seed or
       period could lose a row with no failure.
     - minor
     - Count each row from the response's data, which differ before and
       after the reset because a credit is held back, and require every
       row. Place one return over the limit at B+2 after the synchronized
       release.
     - Open. The bench change, in the crossing runs at both periods.
   * - R6
     - Three texts do not match the RTL. The flit table of the interface
       description gives a response's data as the read data or the
       written data, but a clearing write's response carries
       ``STATUS``. The register table gives ``STATUS`` as "RO, [0] W1C"
       for every level, though only ``abt_top_metal_eco`` takes the write
       and the others answer error 1. Finding M1 gives the window as e+1
       to about e+6, where the RTL, the interface and the bench give e+1
       to e+4 at the nominal clocks.
     - minor
     - Name the clearing write's data in the flit table, give ``STATUS``
       as read-only with bit 0 write-one-to-clear in
       ``abt_top_metal_eco`` alone, and read M1's window as the
       interface gives it.
     - The documents, corrected in all three places. The window is
       covered by the bench's ring reset loop at 889 ps
       (``+test=crossing``).
   * - R7
     - The 60 µm rule is measured in a straight line (specification,
       section Placing the islands), but a routed wire is at least the
       Manhattan distance, up to 84.9 µm at 60 µm or 14.7 fF at
       0.173 fF a µm. The same section uses 10 fF for the NAND2x1's
       97 ps, and M3 uses it for the clock gate's slew.
       ``checks/spare_report.py`` works out the largest Manhattan distance,
       but the specification gives no bound for it.
     - minor
     - Derive the wire from the Manhattan distance, or from the report's
       worst figure, and give the NAND2x1's delay at that load. The
       conclusions stand, since the ring's paths have 5 ns and M3 only
       gets worse.
     - ``make spare-report``'s Manhattan figure at ``abt_top_spares``.
       The specification's figure is open.

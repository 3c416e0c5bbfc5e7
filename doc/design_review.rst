.. ==============================================================
.. design_review.rst   review findings of the specification
.. ==============================================================

=============
Design Review
=============

1 Findings
==========

The specification was reviewed before any design work, against the
requirements alone, by reviewers who worked concrete cases through it.
Every finding came with a failing case, and the specification was then
fixed. The table below keeps the result. Sections are those of the engine
specification (Spec) and of the Interface Specification (Interface).

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Home cell (3,3,3). In shell 1 the row y = 3, z = 3 read as one
       range [start[218], start[221]) scores the home cell again, and the
       duplicates push out the true 15th and 16th neighbours.
     - Serious
     - A row that crosses the inner cube gives two single-cell ranges
       (Spec 3.2).
     - ``test=homecell``, ``test=random``, the model's self-test
   * - DR-02
     - The offset memory ends at start[511]. The end of cell 511 wraps to
       start[0] = 0, so points clamped into cell (7,7,7) are lost.
     - Serious
     - The offset broadcast ends with the tile's point total, kept as
       start[512] (Spec 2.1, 7).
     - ``test=edges`` with all 1,024 points in cell 511
   * - DR-03
     - A batch drains slot 0 of a single-port heap SRAM while the next
       batch inserts into slot 1 of the same SRAM in the same cycle.
     - Serious
     - The insert has priority and the drain waits. ``res_valid`` and
       ``out_valid`` may drop inside a query (Interface 8).
     - ``test=backpressure``, assertion of one heap SRAM request per cycle
   * - DR-04
     - Timed to the end of the tile, added points also cost ingest and
       scatter, so ideal hardware reads 0.50 on the build figure and at
       most 0.94 on the stream figure.
     - Serious
     - Both figures are timed from the ``in_last`` handshake, over tile
       pairs that differ only where the figure needs, with visits from the
       model (Spec 11.3).
     - ``test=workload``, throughput figures, with one batch on each
       partition
   * - DR-05
     - A START for the next tile while the partitions still search
       changes K and the shift under their remaining batches. A clk_reg
       reset can also repeat a START.
     - Serious
     - START is taken only while idle, otherwise it sets ERROR, and each
       partition latches ``cfg_`` for the tile (Spec 5, 7; Interface 8,
       9.4).
     - ``test=registers``, ``test=reset_reg``
   * - DR-06
     - With a synchronizer of plain flops, ``in_ready`` stays high for two
       or three cycles after ``rst_core_n`` falls and takes beats that are
       lost, and registers behind a closed clock gate never see the reset.
     - Serious
     - ``reset_sync`` asserts asynchronously, the synchronized reset gates
       every handshake and SRAM enable and forces the clock gates on
       (Spec 8.3). Since R2-01 the logic sees the reset at the second
       edge, and beats taken before it belong to the cleared tile
       (Interface 9.1).
     - ``test=reset_core``, rst_core_n alone during each phase of a tile;
       ``test=reset_reg``, rst_reg_n alone during a tile;
       ``test=reset_min``, power-on through the reset synchronizers, at
       gate level from random starts (Spec 11.8); four-state reset
       simulation
   * - DR-07
     - A clk_core reset in the middle of a register read clears the core
       side of the handshake, so the master sees an acknowledge with data
       that no register held, or a stale second acknowledge.
     - Serious
     - The core half of the handshake is reset from ``rst_reg_n``. A
       pending access is held and performed once after the release
       (Spec 6, 8.3; Interface 9.4).
     - ``test=reset_core``, register write, read and START pending
       across rst_core_n; ``test=reset_min``, rst_core_n at its minimum
       length in each clk_core cycle of a register write and read
   * - DR-08
     - After a clk_core reset in mid-ingest the next tile's counts add to
       the old ones, the prefix sum passes 1,024 and the scatter overwrites
       sorted points.
     - Serious
     - The counts memory is cleared after every reset and before each
       tile, with ``in_ready`` low meanwhile (Spec 2.1, 6).
     - ``test=reset_core``, a reset in mid-ingest followed by a full tile,
       and a reset in each of the ten cycles after ``in_last`` followed
       by START in the first clk_reg cycle after the pin rises
   * - DR-09
     - At about 1.8 W/mm2 (2.4 W/mm2 over the point SRAMs) with feeds at a
       50 um bump pitch, the engine grid drops 2.5 to 3%, above its former
       2.0% share, while a partition drops about 0.2%.
     - Serious
     - The 3% is shared as 0.5% in a partition and 2.5% in the engine.
       Bump pads are modelled as feed areas, and each partition rail gets
       about 330 via cuts (Spec 9.4, 10.5).
     - Sign-off power and IR at both levels
   * - DR-10
     - Two balanced trees of 530 ps read 48 ps of skew with 5% OCV on flat
       SS timing, so the 100 ps target had no defined measure or margin.
     - Serious
     - Skew is the arrival spread without derates at each corner, split
       into 50 ps inside a partition and 50 ps for the engine's balance
       (Spec 8.1).
     - Skew and insertion script on flat timing
   * - DR-11
     - The first row of a shell needs two offset words read one after the
       other, which makes the offset-read-to-accept depth ten cycles.
     - Minor
     - Both words are read during the shell-end wait (Spec 10.4).
     - Assertion of the offset-read-to-accept depth, cycle bound of every
       tile (Spec 11.7)
   * - DR-12
     - The drain labels a finished batch's records with the query tags of
       the batch loaded after it.
     - Minor
     - A tag is held for each slot and lane (Interface 10).
     - ``test=backpressure``, ``test=workload``
   * - DR-13
     - K = 0 hangs the consumer of ``out_``, and K = 17 overruns a heap
       slot.
     - Minor
     - A K write outside 1 to 16 changes nothing and sets ERROR (Spec 5;
       Interface 6.2).
     - ``test=registers``
   * - DR-14
     - The capture cycle of scan was timed in no mode.
     - Minor
     - The shift mode holds ``test_mode`` at 1 and leaves ``scan_en``
       free, clock gates take ``scan_en`` alone, and a capture pulses one
       clock at a time (Spec 8.4).
     - Shift-mode timing in sign-off, scan shift simulation
   * - DR-15
     - A scan flop that drives 200 um of M6 across a partition gives a
       slew of 440 ps.
     - Minor
     - M6 is named for the crossing, with BUFx12f-class drivers at the
       engine region's edges (Spec 9.1, 9.2).
     - Sign-off electrical checks and flat timing at the engine
   * - DR-16
     - The SRAM timing views are typical only, and every SRAM input needs
       about 50 ps of hold.
     - Minor
     - Sign-off derates the views by 10% (240 ps at SS), and each pin
       channel keeps room for hold buffers (Spec 10.3).
     - Early sign-off of the placed partition, sign-off timing
   * - DR-17
     - A throughput bound of 0.95 passes a stream that loses one cycle in
       twenty.
     - Minor
     - The bound is 0.98 in the engine's limits (Spec 11.3).
     - ``test=workload``, both figures between 0.98 and 1.0
   * - DR-18
     - The cell limits of 54,000 and 36,000 were read as relaxing the size
       estimates.
     - Not adopted
     - The limit is a ceiling on synthesis at twice each level's estimate,
       because synthesis settings alone move the count by half. The
       estimate is met through LANES at the first synthesis, and each
       level's count is reported against 27,000 and 18,000.
     - Cell count of the first synthesis at each level

2 Second review
===============

A second review of the fixed specification raised the two cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Settled by
     - Covered by
   * - R2-01
     - A reset asserted asynchronously into synchronous logic that is
       still running. A ``reset_sync`` output that asserts mid-cycle into
       flops with synchronous reset can upset the core half of the
       handshake during a write when ``rst_reg_n`` falls, and a clk_reg
       edge can clear the held address and data while the strobe is high.
     - Serious
     - The asynchronous-assert stages of ``reset_sync`` are followed by
       two plain flops, so the logic sees assertion and release on its own
       clock edge. The held address and data have no reset (Spec 6, 8.3).
     - ``test=reset_reg``, rst_reg_n alone in each clk_reg cycle of a
       register write and read during a tile; ``test=reset_min``,
       rst_reg_n at its minimum length in each clk_core cycle of a
       register write and read
   * - R2-02
     - With the planned insertion delay of about 530 ps counted against
       the 560 ps output budget from the clock at the port, almost no time
       remains for the result outputs.
     - Serious
     - Port budgets are counted from the mean clock arrival at the
       registers, to which the constraints reference the port delays, so
       the insertion delay is not charged to a port. Registers on port
       paths lie within 30 ps of the mean arrival (Spec 8.1).
     - Flat timing and port skew checks after the clock tree

3 Release 1.1 review
====================

The plan of the TILE_CYCLES change (Spec 12) was reviewed before the patch
was written, against the requirements and the plan alone, by a reviewer
who worked concrete cases through it. The findings and what settled each
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-01
     - The routed release database has filler in every free site. With
       every start cell locked there is no site for the new cells, and a
       sweep of all cells that drive nothing would remove taps and
       filler, outside the changed cones.
     - Serious
     - The stage takes the filler out before placing and puts it back at
       the end. Only gates of the release cones of the changed registers
       are candidates for removal (Spec 12.4, 12.5).
     - The ECO stage's own count of moved and removed cells, and the
       frozen check of the ECO's sign-off run
   * - R3-02
     - A tile with no query ends inside the engine, and the plan gave
       only a lower bound, so a count off by a few cycles would pass. A
       read during a tile returns P - 1 - S with P not seen at the ports.
     - Medium
     - The end of such a tile is stated exactly, F = I + 1230 + N. A read
       is bounded by the first clk_core edge after ``reg_req`` rises and
       the last before ``reg_ack`` rises (Spec 12.1).
     - ``test=edges`` and ``test=registers`` (tiles with no query, reads
       during tiles)
   * - R3-03
     - "``in_ready`` high at S + 131" can be read as the edge that
       launches ``in_ready`` or the edge that samples it, one cycle apart,
       so the testbench and the RTL can disagree.
     - Medium
     - Every edge in the definition is one at which signals are sampled,
       and R is the first edge after the START that samples ``in_ready``
       high (Spec 12.1).
     - Every run, on every tile
   * - R3-04
     - A START accepted just after a clk_core reset, while the counts
       memory is still being cleared, could see ``in_ready`` earlier than
       S + 131.
     - Medium
     - Every accepted START clears the counts memory again, so R = S + 131
       also then. This was measured on the RTL in all 57 STARTs of the
       three reset runs before it was written down (Spec 12.1).
     - ``test=reset_core`` (START in the first clk_reg cycle after the pin
       rises)
   * - R3-05
     - A read of TILE_CYCLES performed shortly before a clk_core reset
       takes effect: the plan did not say what it returns.
     - Medium
     - It returns the count before the reset or 0, as the other registers
       do (Interface 9.4). ``access_rdata`` has no reset but its clock gate
       is open during a reset, so it is reloaded with the reset value. If
       that reload falls within a clk_reg cycle of the capture in
       ``reg_bridge``, the bits may mix. This is the release 1.0 behaviour
       of every register and is not changed by the ECO.
     - ``test=reset_min`` (rst_core_n in each clk_core cycle of a read)
   * - R3-06
     - Stitching the new flops between two chain flops can leave the
       hold buffers of the old link without a load, and cones copied from
       the netlist before the scan swap hold plain flops.
     - Minor
     - The first new flop takes the old scan input net with its buffers,
       and the new registers are created as scan flops (Spec 12.3, 12.4).
     - Scan shift simulation of the ECO layout
   * - R3-07
     - A chain of 431 flops among chains of 399 contradicts the even
       sharing of Spec 8.4.
     - Minor
     - Kept in one chain so that the stitch touches one link. The longest
       chains are the partitions' 580, so the shift time is unchanged.
       Spec 12.3 states the exception to 8.4.
     - Scan shift simulation of the ECO layout

4 Release 1.2 findings
======================

The timed gate-level simulation of the strip (Spec 11.9) and the further
draws of mutants were run on release 1.1. The faults and weaknesses that
they brought out are listed below with what settled each.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-01
     - A core reset in the ingest phase, then a tile whose batches leave
       a lane of a partition without a query. The lane's query register
       is reloaded from the query bus during the reset, so it holds
       whatever the bus carried, and its exit bound is computed from that
       value. The walker waits for the bounds of all four lanes, so the
       walk takes 1 or up to 17 more cycles depending on a stale value.
       Started from unknown registers, the timed netlist run reads
       ``out_valid`` unknown 3,000 cycles after the reset, at both
       corners, while the RTL takes one branch and passes.
     - Minor
     - None in the design. The lane's result ignores the bound when it
       has no query (``exit_ok``), and the extra cycles lie inside the
       23-cycle exit bound term of the cycle bound (Spec 11.7), which the
       testbench checks. The timed runs start from random registers
       loaded through the scan chains, as a powered-up strip does
       (Spec 11.9).
     - Timed ``reset_core`` at SS and FF, from random registers
   * - R4-02
     - A core reset during the search phase (``test=reset_core``). The
       walker's assertions at line 564 look back seven cycles with
       ``$past``, and ``disable iff (!rst_n)`` covers only the cycles in
       reset, so the window reaches back across the reset. Under the
       team's simulator the RTL run fails three of them (in
       ``u_search0``, ``u_search1`` and ``u_search3``) while the bench
       reports BENCH PASS. The sign-off command's Verilator run passes.
     - Minor
     - None in release 1.2, whose RTL is that of release 1.1. The
       assertions should also wait seven cycles after ``rst_n`` rises,
       which a later RTL release can add. Listed as a miss.
     - Sign-off bench (Verilator), and the timed netlist runs of
       ``reset_core``, which have no assertions

5 Release 2.0 review
====================

The 900 MHz grade (Spec 14) was reviewed before its RTL change, with the
requirements, the specification and the proposed change in hand. The
review worked the nine-cycle count, the two one-cycle decisions, stalls
in the new square stage, the arithmetic of the split cross product, the
exit bound's tree and its early end for lanes without a query, a core
reset in mid-batch, the port budgets, the static drop and the cycle
bound through the change. Its faults are listed below. Rows R4-01 and
R4-02 are fixed in the grade's RTL (Spec 14.3).

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-01
     - The grade's copy of the project holds the release 1.1 ECO
       configuration with 625 ps scan budgets beside the grade's engine
       constraints of 555 ps, and the ECO's frozen table starts from an
       engine layout that the grade rebuilds. Run there, the ECO's
       sign-off would fail.
     - Major
     - None needed in the design. The copy never runs the ECO level, and
       ``make signoff`` builds release 1.2 from the released files, which
       the grade does not edit (Spec 14.1).
     - ``make signoff`` from a clean checkout, with layouts byte for byte
       those of run 31
   * - R5-02
     - The proposal counted the engine's port budgets at 900 MHz without
       the 30 ps offset of a port register from the mean clock arrival
       (Spec 10.2), giving 576 and 516 ps.
     - Minor
     - The budgets are 546 ps (ingest) and 486 ps (result), as Spec 14.4
       gives them.
     - Sign-off port budgets and flat timing of the grade
   * - R5-03
     - The static drop at 900 MHz was scaled as a whole by 1.125 and for
       VDD only. The SRAMs' power is fixed for the analysis, so VDD comes
       to about 2.5% and VSS, scaled the same way, to 2.4 to 2.5%.
     - Minor
     - The drop of both rails is measured by the sign-off command on the
       grade and the grid is changed where it misses (Spec 14.4).
     - Sign-off ir of the grade
   * - R5-04
     - The specification still gave the release 1.2 budgets, the timed
       simulation at 800 MHz and rows R4-01 and R4-02 as open.
     - Minor
     - Spec 14 gives the grade's budgets, pipeline and verification, and
       this section records the fixes of R4-01 and R4-02.
     - Review of Spec 14
   * - R5-05
     - Timed ``reset_min`` at SS on the grade: ``rst_reg_n`` falls about
       0.3 ns before a clk_reg edge at the pin. The testbench counts
       that edge as the reset's first, the netlist's synchronizer takes
       the next, and ``reg_ack`` is high for one clk_reg cycle inside the
       window in which the testbench expects it low.
     - Minor
     - None in the design. The reset pins are asynchronous, so a change
       that close to an edge may be taken at either edge; the testbench's
       count is that of the zero-delay RTL. At 900 MHz nine clk_core
       steps of the scenario are one clk_reg period less 1 ps, so the
       pin meets the edge, which it did not at 800 MHz. Listed as a miss
       of the grade's timed simulation (Spec 14.5).
     - Timed ``reset_min`` at SS (fails), at FF and in RTL (pass)
   * - R5-06
     - Timed ``reset_min`` at SS on the grade: a clk_core reset in a read
       reloads ``access_rdata`` while ``reg_bridge`` captures it, and ten
       ``reg_rdata`` registers report setup violations.
     - Minor
     - None. This is the mixing of bits of R3-05, which the interface
       allows for a read cut by a clk_core reset. The timed simulation
       fails on any violation outside the synchronizers' first stages, so
       the run is listed as a miss (Spec 14.5).
     - Timed ``reset_min`` at SS
   * - R5-07
     - Sign-off mutant no. 32 of the grade: bit 7 of a high face's
       distance held at 1 in lane 2's nearest-face tree survives the
       testbench. The lane's exit bound can be too large and a batch can
       end early, which the testbench's exit-bound cases do not reach in
       lane 2.
     - Medium
     - The testbench is locked, so the lane is tested alone against a
       model of the bound (Spec 14.5). Listed as a survivor without a
       case in the testbench.
     - ``make check-lane-bound`` and its self-test (642 of 4,036 cases
       fail on the mutated copy)

6 Release 1.3 review
====================

The register port's reset change (Spec 15) was reviewed before it landed
and again after its revision, each time by a reviewer who had no part in
it, with the requirements, the specification and the change in hand.
Both reviews worked a reset of each domain at each point of a read and a
write and near a clock edge, both resets overlapping, power-on from
unknown registers, scan shift, test mode and capture, the stream
handshakes, the timing of every new path and the sign-off crossing
schemes. Rows R6-01 to R6-06 come from the first review of the proposal,
rows R6-07 to R6-11 from the second review of the revision. The change
as released is the revision, with the fixes of both.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-01
     - Proposal: ``in_ready``, ``out_valid`` and ``reg_ack`` gated with
       the synchronizer's asynchronous stage fall whenever the pin falls,
       not on a clock edge, so a neighbour's flops can sample them while
       they change and lose or repeat a beat, a record or an
       acknowledge.
     - Major
     - The ports are gated with the first plain flop instead, one edge
       ahead of the synchronized reset, and are launched on the clock
       edge (Interface 9.1).
     - Sign-off slack and flat timing of the port paths; ``make
       port-reset-sim``
   * - R6-02
     - Proposal: the pin's path through the set pin to the ports is not
       timed, because the timer leaves set and clear arcs off, so the
       stated bound had no check.
     - Major
     - Removed with R6-01. The one remaining path through the
       asynchronous stage ends in the request synchronizer (R6-04), and
       the windows are measured with the arcs on.
     - ``make reset-windows``
   * - R6-03
     - Proposal: in test mode the gated ports follow a flop that is
       neither bypassed nor scanned, so the pin does not act directly
       and capture sees the ports as unknown.
     - Medium
     - The early reset has a bypass selector built from cells, like the
       synchronized reset.
     - Scan shift simulation; equivalence proof with ``test_mode`` held
       high (added for R7-07)
   * - R6-04
     - Release 1.2 and the proposal: a minimum ``rst_reg_n`` pulse 0.3
       to 2.5 ns after a START is performed resets the clk_core half of
       the handshake and releases it before the clk_reg half has dropped
       its request, so the START is performed again and sets ERROR
       although the master dropped ``reg_req``.
     - Medium
     - The request level into clk_core is gated with the clk_reg reset's
       asynchronous stage and first plain flop, so it falls with the pin
       (Spec 15.2).
     - ``make port-reset-sim``
   * - R6-05
     - Proposal: the text of Interface 2.2, 9.1 and 9.5 left open
       ``out_last``, the beats and records taken inside the engine while
       the ports show none, the windows' figures and the test mode.
     - Minor
     - Interface 2.2, 9.1 and 9.5 rewritten.
     - Second review
   * - R6-06
     - Proposal: "``reg_rdata`` reads 0 after a clk_reg reset until the
       next read" is false, because a write also loads it.
     - Minor
     - Sentence dropped. ``reg_rdata`` is free while ``reg_ack`` is low.
     - Second review
   * - R6-07
     - Revision: the crossing check on the synthesized netlist of the
       trial fails in the shift mode on ``scan_en`` into the clock gates
       of ``reg_bridge``, and the pin's shift-mode path into the request
       synchronizer is taken by the bypass entry, whose reason names
       synchronous resets only.
     - Minor
     - Cause found after release 1.3. The shift constraints bound
       ``scan_en`` as asynchronous to clk_reg, and no crossing entry named
       it. The check holds ``scan_en`` at 0 once scan flops read it, so on
       the routed layouts it never searched that path, while on the
       synthesized netlist, before the scan swap, the clock gates of
       ``reg_bridge`` were its only loads. A static shift-mode entry now
       covers ``scan_en``, and the bypass entry's reason names the path of
       ``rst_reg_n`` into ``u_csr.u_req_sync.stage1``.
     - Crossing check on the synthesized and routed engines of releases
       1.0 and 1.3 and the routed engine of release 1.2 (run 58); sign-off
       crossings of ``knn_engine_eco13`` and ``knn_engine_eco21``
   * - R6-08
     - Revision: the windows were given at the flop's clock pin, so the
       clk_core count was one edge off at the engine's pins, the
       recovery window had no figure, and the metastability bound was
       the next edge, where the ports now leave only their path's slack.
     - Medium
     - Interface 9.1 gives both windows at the pins for each domain at SS
       and FF, and the resolution budget of the port paths.
     - ``make reset-windows``
   * - R6-09
     - Revision: ``out_last`` is cleared by the synchronized reset one
       edge later than the table said, and can read 1 while
       ``out_valid`` is forced low.
     - Minor
     - Interface 9.1 gives E3 or E4. ``out_last`` is read only with
       ``out_valid``.
     - Review of the text
   * - R6-10
     - Revision: an access issued shortly before ``rst_reg_n`` falls can
       still be performed about two clk_core cycles after the fall, so
       "never during it" was false.
     - Minor
     - Interface 9.4 gives the latest time. Nothing is performed twice
       or without an issued request.
     - ``make port-reset-sim``
   * - R6-11
     - Revision: in test mode the request into clk_core still depends on
       the asynchronous stage, which is neither bypassed nor scanned.
     - Minor
     - The asynchronous term is held off by ``test_mode`` through a cell
       (``u_async_bypass``).
     - Equivalence proof with ``test_mode`` held high and its self-test
       (added for R7-07); scan shift simulation

The sign-off draw of mutants left one survivor in the new logic on each
version of the change: on the revision (run 47), no. 22 held the clk_reg
early reset off at its selector; on the released change (runs 51 and
52), no. 22 holds the request gate's asynchronous term at 1. Neither
breaks a rule that the locked testbench can see. The port reset test's
RTL form checks both (the forced ports at E1, the request seen low four
clk_core cycles after the pin), and its self-test runs a copy with each
mutation, which must fail (``make port-reset-rtl-selftest``).

The earlier rows that the change settles are given their final outcome
below.

==========  ===========================================================================
Row         Outcome in release 1.3
==========  ===========================================================================
R3-05       Closed. ``access_rdata`` is loaded only on perform and is constant from
            before the capture until after it, so a read across a clk_core reset
            returns exactly the value before the reset or the reset value.
R5-05       Fixed at its cause. The ports follow the first plain flop, so a pin that
            falls inside its window still forces them by the second edge.
R5-06       Fixed at its cause, with R3-05. No ``reg_rdata`` register samples a
            changing word.
==========  ===========================================================================

Release 2.0 keeps R5-05 and R5-06 as misses until its next release,
which takes the same patch.

7 Release 2.1 review
====================

Release 2.1 brings release 1.3's change to the 900 MHz grade as an ECO on
release 2.0's routed engine (Spec 16). It was reviewed by a reviewer who
had no part in it, with the requirements, the grade's section of the
specification, release 1.3's change and the review rows above, on the
first run of the ECO stage (run 57). The review worked the grade's longer
path from ``rst_reg_n`` to the first plain flop, the forced ports' paths
and their resolution time at 1.111 ns, the request gate's crossing and
the ordering of section 15.2, scan and test mode, and the new cells'
places among release 2.0's routed cells, with static timing of the ECO
layout and of release 2.0's at SS and FF in both modes. It found no
functional fault. The edge counts of Interface 9.1, the request's
ordering (the clk_core half sees the request low about 3.6 ns after the
pin falls, under four cycles of 4.44 ns) and the test-mode paths (at
least 273 ps of slack) hold at 900 MHz. The rows and their fixes are
listed below, and the fixes were in the second run of the stage (run 60)
and in the clean sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-01
     - The new gate of ``out_valid`` sat 55 um from its output buffer,
       between the buffer and the core reset's early selector, so the
       path from ``u_collect.out_valid_q`` ran about 130 um up the strip
       and back. Its slack at SS fell from 283.7 ps (release 2.0) to
       148.4 ps.
     - Medium
     - The stage places a new cell whose output drives one start cell
       alone beside that cell, and the early selectors at their first
       plain flops. The slack from ``out_valid_q`` is 292.5 ps in the
       review's analysis. ``in_ready``'s gate now stands at its buffer
       as well, and its path from ``ready_q`` has 60 ps less slack than
       on release 2.0 (Spec 16.2).
     - Static timing of the port paths on runs 57 and 60; sign-off slack
   * - R7-02
     - A metastable first plain flop had 135.5 ps to resolve before
       ``out_valid`` was due at SS, not the "at least 0.5 ns" of Spec
       15.2, which was already wrong at 800 MHz (about 245 ps there).
     - Medium
     - The placement of R7-01 raises it. ``make reset-windows`` reports
       the slack from each first plain flop to each forced port and fails
       under 150 ps. The specification gives the figures of both grades
       (Spec 15.2, 16.4). The reviewer estimated a settling constant of
       about 10.5 ps for the scan flop at SS, which leaves a late port a
       chance in the order of one in 10^8 per reset, so no design change
       is made.
     - ``make reset-windows`` and its self-test
   * - R7-03
     - Interface 9.1 holds release 1.3's windows. On the grade the
       windows move by up to 85 ps, and the recovery window of
       ``rst_reg_n`` on clk_reg closes before the edge, so a rise just
       after an edge is taken one clk_reg cycle later than the table
       says.
     - Medium
     - The grade's windows are given in Spec 16.4, which Interface 9.1
       names. Interface 9.1 keeps release 1.3's figures.
     - ``make reset-windows`` on ``knn_engine_eco21``
   * - R7-04
     - The request bypass sat 17.8 um from the asynchronous stage whose
       output it shares with the clk_reg synchronizer's first plain flop,
       which put 2.5 fF more on that net and moved the capture window of
       ``rst_reg_n`` about 22 ps earlier. The early selectors were pulled
       off their cones in the same way.
     - Minor
     - The three named cells are anchored at their synchronizer's flops.
       The window closes 131.4 ps before the clk_reg edge at SS instead
       of 152.8 ps.
     - ``make reset-windows``
   * - R7-05
     - 23 of the 28 buffers that repair inserted lay outside the patch,
       on slew and hold margins that release 2.0 had passed, and cost
       the partitions' ``rst_n`` about 37 ps of setup slack.
     - Minor
     - Repair is held to the patch's nets. The stage adds 12 repair
       cells instead of 32.
     - Frozen check and goals; sign-off slack
   * - R7-06
     - The working build's sign-off of the ECO level failed ``levels``
       and ``record``, because making the grade's copy again merged the
       partition's GDS anew and no record row existed yet.
     - Medium
     - A clean ``make grade-signoff`` signs off both levels in one run
       and writes the record.
     - Run 63
   * - R7-07
     - Nothing checked the change's cells in test mode. The equivalence
       proof that R6-03 and R6-11 name holds ``test_mode`` low, so a
       request bypass whose test input is tied low passes every check.
     - Minor
     - The routed netlists of releases 1.3 and 2.1 are also proved equal
       to their RTL with ``test_mode`` held high, and a copy with the
       bypass's test input tied low must differ.
     - ``make eco13-equiv-test``, ``eco21-equiv-test`` and their
       self-tests

The rows that release 2.1 settles for the grade are given their outcome
below.

==========  ===========================================================================
Row         Outcome in release 2.1
==========  ===========================================================================
R5-05       Closed for the grade. The timed ``reset_min`` passes at SS and FF, and
            the port reset test passes case a at every step (run 63).
R5-06       Closed for the grade. The reads of case b return exactly the old or the
            reset word on all three registers (run 63).
R6-04       Closed for the grade. Case d performs each write at most once at all
            eight phases (run 63).
==========  ===========================================================================

Release 2.0 keeps all three, and its own sign-off target still fails on
the timed ``reset_min`` at SS.

8 Release 1.4 review
====================

Release 1.4 (Spec 17) was reviewed by a reviewer who had no part in it,
with the requirements, the specification, the three drafts of section
17 and the interface row, the release's patches and scripts, and the
development build of its current sources (run 72, both levels routed,
spare stage on). The review worked a change of release 1.3's size laid onto
the routed engine's spares, a spare flop used as a register, a flip of
each metal revision bit, the spares in the partition's SRAM pin
channels, the four-state reset simulation and the equivalence proof
with spares present, and the R4-01 and R4-02 fixes at 800 MHz. Figures
are at SS on the routed layouts with their extracted parasitics unless
stated otherwise. The sign-off command passes both levels of this build
(engine +76.5 ps of setup at SS and +9.6 ps of hold at FF, line and
branch coverage 99.58% and 99.41%, release 1.3's three mutant
survivors), and none of the faults below fails it. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R8-01
     - METAL[2] (read bit 10) cannot be set by a metal-only change.
       Synthesis ties both B2 and B3 of the read term ``_10255_``
       (AO332x1) to the net of ``u_csr.u_metal_rev_2.u_tie_lo``. The tie repair of
       ``6_dplace`` ("added 86" tie cells) then moved B2 to a new TIELO
       ``_10255__1968``, so the term is B1 & 0 & bit. A copy of the
       routed engine with that bit's net moved to its TIEHI, as Spec
       17.3 describes, reads REVISION as 0x00000014 instead of
       0x00000414 at every read of the revision test. Bit 3 moved the
       same way reads 0x00000814 as expected. The TIELO trace and the
       equivalence proof both pass, and the netlist self-test moves
       bit 1 only, so nothing catches it. Metal revisions 4 to 7 would
       read as 0 to 3.
     - Major
     - The spare stage marks each revision TIELO, its TIEHI and the
       TIELO's net dont_touch, so repair leaves every load of the bit on
       the one net. A new check moves each of the four bits alone to its
       TIEHI in the routed netlist and expects 0x114, 0x214, 0x414 and
       0x814. On the build above it failed bit 2 and passed bit 3.
     - ``make check-revision-flips`` on the routed engine (run 78)
   * - R8-02
     - Cover of a release 1.3 change. The cover check lays each cell at
       the place that release 1.3's own layout gave it, but release
       1.4 is placed anew, so these places say nothing about the 1.4
       layout. Measured from the 1.4 places of the cells that each one
       connects to, the change draws on 22 groups, mostly g043 to g046,
       g057 to g059, g069, g071 and g073 in the north band. The 32
       ``reg_rdata`` registers lie in a 7.9 x 4.1 um block at the top
       edge, and only 20 of them have a NOR2 spare of their own within
       16 um. Giving all 32 a NOR2 of their own needs 21.2 um, and the
       greedy pick reaches 28.2 um, which costs 25 to 34 ps on the
       output wire alone by Spec 17.1.2's formula. The input wires of
       the laid cells add a median of 22 um. The five AND3 have no
       spare of their kind and take the single AND2 of two groups up
       to 31.4 um apart. The 18.8 ps bound counts one wire per cell,
       where a cell inserted into a net adds a wire on each side and
       its own delay. These paths end on the crossing bound with at
       least 1,077 ps of slack, so this change would still time, but
       the rule and the check do not show it.
     - Medium
     - The cover check now anchors each added cell at the places, on
       the layout under test, of the registers, ports and RTL-named
       cells it connects to, picks spares by a one-to-one assignment
       (kind first, then the substitutes of Spec 17.4.5), and reports
       the output and input wires of every laid cell. It judges the
       distance from spare to anchor against the reach, and the wires
       are given as figures. The stage adds one group per 16 registers
       beside each wide register bank (``reg_rdata``, ``access_rdata``),
       so the engine has four groups more. On the placed engine the old
       plan failed the new check (59 of 65 anchored cells laid), and the
       new one lays all 65 within 13.6 um. The delay of a laid cell is
       not added to its path's slack.
     - ``make check-spares-cover`` and its self-test at half the reach
       (run 78)
   * - R8-03
     - The figures of Spec 17.1.4, 17.1.5, 17.1.6, 17.2.2 and 17.2.3
       come from layouts rebuilt from release 1.0's stage databases,
       while release 1.4 is synthesized and placed anew. On the
       release's own build the partition has 71 groups and 1,136 spare
       cells (76 and 1,216 stated), 2.61% at placement and 2.46% at the
       end (2.79%). The engine has 75 groups and 6.38% (76 and
       6.19%). Its setup slack is +63 ps
       after placement (+101 ps stated) and -5.3 ps after the tree, on
       ``u_search3`` to ``scan_out[32]`` (+51 ps stated), where the text
       claims more than 20 ps of routing margin on both levels. Engine
       chain 0 holds 429 flops with 25 spares (402 to 421 stated). The
       cover check on the routed engine uses and2 10, inv 15, buf 15,
       nand2 1, nor2 32, or2 1 and ao22 2 (the table gives 8, 14, 16,
       2, 33, 1 and 2), and release 1.1's change finds 170 of 379 cells
       and 11 of 32 flops (194 and 15 stated). The table's "and2 8, one
       AND2 and four AND3" cannot hold, since an AND3 of two AND2 needs
       nine.
     - Minor
     - The tables of Spec 17.4 to 17.7 are taken from the release's own
       stage reports, spare check and scan trace, and the claim of
       routing margin after the tree is replaced by the measured figures.
       The engine ends with positive slack after routing, so no design
       change is needed.
     - Spec 17; spare check and sign-off of run 78
   * - R8-04
     - The two drafts of section 17 clash. Both number their parts
       17.1 to 17.3 with different content. The spare draft names a
       copy patch ``release_1.4/flow.patch``, where the release holds
       ``spares.patch`` and ``layout.patch``, and says that the RTL has
       no metal revision bit and the stage reports 0, where the RTL
       draft adds four and the build places four pairs. The RTL draft
       says synthesis keeping the ties is enough, which R8-01 shows is
       not.
     - Minor
     - The drafts are merged into one section 17 with one numbering,
       the patch names of the build and the four bits, and the text
       states that the layout keeps the tie nets whole (R8-01).
     - Spec 17

The cases below were worked without a fault. Each is listed with what
was checked and the figure found.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Checked
   * - Layers of a change
     - A spare is reached by V1 and M2 up, since the 75 engine tie nets
       hold 2,100 VIA12 at spare pins and wires on M2, M3 and M4 only,
       and every one of those VIA12 has its M1 enclosure inside the pin
       shape, so removing it leaves the merged M1 unchanged.
   * - Spare flop as a register
     - The 75 engine spare flops (74 on ``clk_core``, ``spare_g069`` on
       ``clk_reg``) hang on leaf nets of 3 to 23 registers with no
       buffer loads, arrive within +10.6 and -24.3 ps of every flop
       within 16 um at SS (+7.6 and -18.5 ps at FF), and the tightest
       hold into one, ``u_core_reset.hold2_n`` to
       ``spare_g053_flop_1/SI`` with 0.2 ps of wire, has +11.6 ps at FF.
       A used flop keeps its SI, SE and QN, so its chain, ``scan_en``
       and the load length stay as they are and the register becomes
       testable, and a reset register is built as a synchronous reset
       from the group's AND2 (or NOR2 and INV) on the level's
       synchronized reset net, as every other register is.
   * - Metal bit pairs
     - Each of the four TIEHI stands 0.162 um east of its TIELO, each
       TIELO reaches its ``access_rdata`` bit through one or two cells,
       and all eight tie cells survive synthesis and layout (the
       failing case of bit 2 is R8-01).
   * - SRAM pin channels
     - The partition places 3, 3, 3 and 8 of its 71 groups in the four
       pin channels of 17.2 um, taking at most 12.2 um2 (1.7%) of a
       channel, and the channels stay 15 to 48% used with up to 45 hold
       buffers each, while the router ends with 0 violations after 7
       passes (9 for release 1.0), 0 overflow and 176,787 um of wire
       against 175,167 um, its tightest area lying below the point
       SRAM row rather than in a channel, and the partition's sign-off
       passes with 0 DRC violations, +54.9 ps of setup at SS and
       +10.1 ps of hold at FF.
   * - X and proof
     - The four-state reset simulation from power-on passes on the
       routed strip with spares (4 of 4), since the scan flop model
       masks SI while SE is low, and the proof of the routed engine
       against the RTL is EQUIVALENT with registers paired by function,
       while a copy in which ``spare_g000_nand2_1`` drives the read
       term of REVISION bit 8 is NOT-EQUIVALENT, so spares are not
       excluded.
   * - R4-01 and R4-02
     - The lane and walker changes equal the grade's apart from
       comments, the registers that the new term feeds (``bound_ready``,
       ``bound_state``) keep at least 259.9 ps of slack,
       ``check_exit`` 156.8 ps (83.3 ps on release 1.0) and
       ``accept_valid`` 95.6 ps (86.7 ps), no register is added to the
       nine-cycle path, an active lane's bound still takes at most the
       23 cycles of Spec 11.7, and the assertions now skip only windows
       that hold a reset cycle, in which no score is due, so no fault
       that they could see is hidden.

Some things were not run. No metal-only change was made and routed, so
the delays of spare wires rest on placement distances and the formula
of Spec 17.1.2, and the base-layer comparison of Spec 17.3 was checked
only for the M1 enclosures of the tie vias in the DEF, not by an XOR
of GDS. The hold of a used spare flop is estimated from clock arrivals
and the existing scan path into it. No test pattern generation ran, so
the coverage loss of the tied spares is not measured. The timed
simulation of the strip (``make strip-sim-power-on``) was not run on
this build.

The rows of section 4 that release 1.4 settles for the 800 MHz line are
given their outcome below.

==========  ===========================================================================
Row         Outcome in release 1.4
==========  ===========================================================================
R4-01       Closed. An empty lane is ready in state BOUND_MIN at once (Spec 17.2).
            ``reset_core`` from unknown registers passes on the synthesized netlists
            (run 71) and in the timed simulation of the routed strip at SS and FF
            (``make strip-sim-power-on``, run 78), and the lane's exit bound test
            passes with its self-test caught (run 78).
R4-02       Closed. The walker's two look-back assertions hold only across cycles
            after reset. The locked bench's ``reset_core`` under the team's simulator
            fails none of them (run 71), where release 1.3 failed three.
==========  ===========================================================================

Release 1.3 keeps both rows, as released.

.. ==============================================================
.. 015_respin_spares.rst   release 1.4, respin with spares
.. ==============================================================

015 Release 1.4, the strip laid out anew with spares
====================================================

Release 1.4 lays both levels of the 800 MHz strip out anew in a copy of
the project, from release 1.3's function with R4-01 and R4-02 fixed, a
read-only REVISION register and spare cell groups (specification,
section 17). Slacks are in ps at SS from the flow's report unless
marked (s) for the sign-off command.

Release 1.3's function laid out anew
------------------------------------

Run 70 built release 1.3's sources in the new copy at commit e6a8535,
with the outline kept and without spares or RTL changes, and ran the
sign-off command at both levels in the working build. The flow met
timing at the finish (+54 ps partition, +111 ps engine), and the
sign-off command passed every check but ``record`` (no rows yet) at
both levels, and ``levels`` at the engine, which follows the
partition's verdict. The partition's figures equal release 1.3's (run
52) to the last digit, since its RTL is unchanged, and the engine read
+123.7 ps (s) against +108.5 ps (s).

Function of the sources
-----------------------

Run 71 ran the sign-off command's design, bench, coverage and mutant
checks on a scratch copy of release 1.4's sources at both levels, and
the project's tests of the changed RTL::

    knn_engine  lines 1171/1176 (99.575%), branches 502/505 (99.406%), mutants 29/30, 18/20 (survivors 22, 93, 108)
    knn_search  lines 606/608 (99.671%), branches 263/264 (99.621%), mutants 30/30, 19/20 (survivor 91)

The survivors are release 1.3's, and no mutant was drawn in the changed
logic (two further draws of the engine with seeds 2 and 3 drew none
either). The new uncovered line and branch are REVISION's read item,
which the locked testbench never reads and ``make check-revision``
covers. Under the team's simulator the locked bench's ``reset_core``
failed three walker assertions on release 1.3 and none on release 1.4,
and all twelve runs gave the same length for each of their 120 tiles.
``reset_core`` on the synthesized netlists from unknown registers read
``out_valid`` unknown from cycle 3,488 on release 1.3 (BENCH FAIL) and
passed on release 1.4 (123,340 cycles, no error). The lane's exit bound
test, the four-state reset simulation, the TILE_CYCLES proof, the port
reset test's RTL form and the REVISION tests passed, each with its
self-test caught.

First full build
----------------

Run 72 was ``make -k signoff SIGNOFF_FLAGS=--record`` in the working
build at commit 81ca98a. The sign-off command passed at both levels
(+54.9 ps (s) partition, +76.5 ps (s) engine). The scan shift check
failed 15 of its 48 chains::

    0     593      yes       593       580  clk_core    MISMATCH, the flow log gives 580 flops

The chains shifted correctly. The check compares each chain with the
stitch stage's log, and the spare stage links its spare flops into the
chains after the stitch. The spare stage now logs the chains' lengths
as the stitch does, and the check reads the later log (commit 18bcbc9).
Its database is unchanged. The run was stopped in the timed simulation
when the review's first finding came in.

Review
------

The review of release 1.4 (Design Review, section 8) worked on run 72's
layout. Its major finding, R8-01, was that detailed placement's repair
split the net of metal revision bit 2, which feeds two pins of one read
gate, onto a new tie cell, so a metal change would not set the bit. The
spare stage now keeps the revision tie cells and their nets from repair
(commit e9c0a47). ``make check-revision-flips`` moves each bit alone to
its TIEHI in the routed netlist, and on run 72's netlist it failed bit
2 and passed bit 3, as the bad input for the check::

    bit 2 moved: check_revision: FAIL (exit 1)
    bit 3 moved: check_revision: PASS

R8-02 found that the cover of a release-1.3-sized change was measured at
release 1.3's own cell places. Run 73 ran the engine's spare, placement
and tree stages in a scratch copy with the old plan (75 groups) and with
a group for every 16 registers of the read data banks (79 groups). The
new cover, anchored at the kept cells on the layout under test, failed
the old plan (59 of 65 anchored cells laid, five NOR2 at ``reg_rdata``
and one AND3 without a spare) and passed the new one (65 of 65 within
13.6 um). The engine's setup slack after placement was +63 ps with
both plans.

Pins
----

Run 74 was meant as the clean run at commit 2b1e7f8. Its top-level make
was stopped by hand by mistake 20 minutes in, while its copy's make went
on to sign-off (PASS at both levels) and the scripts. On its build the
abstracts were compared with release 1.3's by hand::

    compare_lef: knn_engine: 302 pins, 503 pin shapes, 13 obstructions, 454 differences: FAIL

The pin placer chooses each pin's slot from the netlist, so the new
netlists moved pins within their bands (402 differences in the
partition's abstract). Both levels now place their signal pins from
files generated from release 1.3's routed DEF files (``make r14-pins``,
commit 4182104), and both abstracts then equal release 1.3's. The same
build showed a port buffer 16.5 um from the nearest spare group at a
row's end, which the spare stage now covers. Run 74's copy went on
through the timed simulation (12 of 12, both self-tests caught) and the
port reset test.

RTL against release 1.3
-----------------------

``make r14-rtl-diff`` compares the copy's RTL with release 1.3's patched
copy by ``diff -ruN`` (the target took ``-N`` after run 78, so that it
also lists a new file's lines). On run 78's build it gives the four
files below and nothing else::

    diff -ruN knn_engine_eco13/src/rtl/engine/csr.sv release_1.4/src/rtl/engine/csr.sv
    --- knn_engine_eco13/src/rtl/engine/csr.sv
    +++ release_1.4/src/rtl/engine/csr.sv
    @@ -39,6 +39,7 @@
       localparam logic [11:0] ADDR_START       = 12'h014;
       localparam logic [11:0] ADDR_STATUS      = 12'h018;
       localparam logic [11:0] ADDR_TILE_CYCLES = 12'h01C;
    +  localparam logic [11:0] ADDR_REVISION    = 12'h024;
     
       // ------------------------------------------------------------
       //  Handshake, reset by the clk_reg reset only
    @@ -232,6 +233,21 @@
       end
     
       // ------------------------------------------------------------
    +  //  Revision
    +  // ------------------------------------------------------------
    +  // Each metal bit is driven by a TIELO with a spare TIEHI beside it,
    +  // so that a metal-only change can move the bit to the TIEHI. The
    +  // instance names are fixed, since the layout pairs the cells by name.
    +  localparam logic [7:0] BASE_RELEASE = 8'h14;
    +
    +  logic [3:0] metal_revision;
    +
    +  metal_tie u_metal_rev_0 (.value (metal_revision[0]));
    +  metal_tie u_metal_rev_1 (.value (metal_revision[1]));
    +  metal_tie u_metal_rev_2 (.value (metal_revision[2]));
    +  metal_tie u_metal_rev_3 (.value (metal_revision[3]));
    +
    +  // ------------------------------------------------------------
       //  Read data, held for the clk_reg side
       // ------------------------------------------------------------
       logic [31:0] read_value;
    @@ -246,6 +262,7 @@
           ADDR_K:           read_value = {27'd0, k};
           ADDR_STATUS:      read_value = {27'd0, done, query_overflow_seen, point_overflow_seen, error, busy};
           ADDR_TILE_CYCLES: read_value = tile_cycles;
    +      ADDR_REVISION:    read_value = {20'd0, metal_revision, BASE_RELEASE};
           default:          read_value = '0;
         endcase
       end
    diff -ruN knn_engine_eco13/src/rtl/engine/metal_tie.sv release_1.4/src/rtl/engine/metal_tie.sv
    --- knn_engine_eco13/src/rtl/engine/metal_tie.sv 1970-01-01 00:00:00.000000000 +0000
    +++ release_1.4/src/rtl/engine/metal_tie.sv
    @@ -0,0 +1,18 @@
    +// ==============================================================
    +//  metal_tie.sv   one metal revision bit from tie cells
    +// ==============================================================
    +
    +module metal_tie (
    +  output logic value
    +);
    +
    +  TIELOx1_ASAP7_75t_R u_tie_lo (
    +    .L (value)
    +  );
    +
    +  // Spare for a metal-only change, left without a load
    +  TIEHIx1_ASAP7_75t_R u_tie_hi (
    +    .H ()
    +  );
    +
    +endmodule
    diff -ruN knn_engine_eco13/src/rtl/search/lane.sv release_1.4/src/rtl/search/lane.sv
    --- knn_engine_eco13/src/rtl/search/lane.sv
    +++ release_1.4/src/rtl/search/lane.sv
    @@ -183,8 +183,11 @@
               end
             end
     
    +        // An empty lane is ready at once. After a core reset its query
    +        // register holds whatever the query bus carried, and exit_ok
    +        // ignores its bound anyway.
             BOUND_MIN: begin
    -          if (outside || (nearest[18:17] != 2'd0)) begin
    +          if (!active || outside || (nearest[18:17] != 2'd0)) begin
                 bound_ready <= 1'b1;
                 bound_state <= BOUND_IDLE;
               end else begin
    diff -ruN knn_engine_eco13/src/rtl/search/walker.sv release_1.4/src/rtl/search/walker.sv
    --- knn_engine_eco13/src/rtl/search/walker.sv
    +++ release_1.4/src/rtl/search/walker.sv
    @@ -553,7 +553,9 @@
       // ------------------------------------------------------------
       // A range completed into an idle stream is accepted or refused nine
       // cycles after its offset read, and a released range eight cycles
    -  // after the check, unless inserts stall the stream meanwhile.
    +  // after the check, unless inserts stall the stream meanwhile. Every
    +  // cycle of the look-back must also lie after reset, because disable
    +  // iff covers only the cycles in reset.
       logic fresh_push;
       logic release_range;
     
    @@ -563,11 +565,15 @@
     
       assert property (@(posedge clk_core) disable iff (!rst_n)
         ($past(fresh_push, 7) && !$past(stall, 1) && !$past(stall, 2) && !$past(stall, 3)
    -     && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6)) |-> score_valid);
    +     && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6)
    +     && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    +     && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)) |-> score_valid);
     
       assert property (@(posedge clk_core) disable iff (!rst_n)
         ($past(release_range, 7) && !$past(stall, 1) && !$past(stall, 2) && !$past(stall, 3)
    -     && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6)) |-> score_valid);
    +     && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6)
    +     && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    +     && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)) |-> score_valid);
     
       assert property (@(posedge clk_core) disable iff (!rst_n)
         !(push && (fifo_count == 3'(DEPTH)) && !pop));

Release 1.4 from a clean checkout
---------------------------------

Run 75 was ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 4182104 with an empty build link. It gave SIGNOFF
PASS at ``knn_search`` (27 passed) and ``knn_engine`` (28 passed), and
every script up to the timed simulation passed (12 of 12, both
self-tests caught). The disk of the machine then filled with the builds
of five runs side by side, and the later scripts stopped on it::

    strip_sim: FAIL, [Errno 28] No space left on device

Older builds were removed, and run 78 repeated the run from a clean
checkout of commit 222d20e, whose later commits changed documents only.
It gave SIGNOFF PASS at ``knn_search`` (27 passed) and ``knn_engine``
(28 passed), with the lock, the frozen table and the ECO checks not
applicable in the copy and the record rows written, and every script
passed, each self-test caught::

    scan_shift: 48 passed, 0 failed
    flat_timing: func  SS setup WNS    19.3 ps TNS       0.0 ps, hold WNS    16.4 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   279.3 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps, PASS
    clock-report: 19 passed, 0 failed
    strip_sim: 12 of 12 runs passed
    port_reset_sim: 2 passed, 0 failed
    reset_windows: SS u_core_reset resolves in 276.5 ps before out_valid is due (at least 150), PASS
    check-revision-flips: bit 2 moved: check_revision: PASS
    spare_check: knn_search PASS 75 groups, 1200 cells, 114.8 um2 (2.62% of cell area, function 4264.3 um2), reach 14.6 um (plan 16.0), 0 faults
    spare_check: knn_engine PASS 76 groups, 1292 cells, 123.0 um2 (5.51% of cell area, function 2110.1 um2), reach 13.2 um (plan 16.0), 0 faults
    compare_lef: knn_search: 289 pins, 431 pin shapes, 9 obstructions, 0 differences: PASS
    compare_lef: knn_engine: 302 pins, 503 pin shapes, 13 obstructions, 0 differences: PASS

The proofs of the synthesized, placed and routed netlists of both levels
were EQUIVALENT. The timed simulation ran ``reset_core`` from unknown
registers at SS and FF, and the lane's exit bound test passed with its
self-test caught. The port reset test passed 2,267 steps at SS and
2,155 at FF, and failed on release 1.2's engine, as its self-test
requires. The working build, made from the same inputs, has the same DEF
digests, and run 75 read the same sign-off slacks (+50.8 ps and
+84.1 ps). The before-and-after table against release 1.3 stands in the
specification, section 17.7.

Its DEF files and netlists, on which the figures of the README and the
specification rest, have the digests below (under
``build/release_1.4/build/``)::

    knn_search/final.def   de2c032e4671dc76776748b36e20eb2c2acb647c7b341ccf4682014eba8cc93d
    knn_search/final.v     b9352212f5d1766721f9c33b586088ff469cd8a246312f6cd9c6657633b04418
    knn_engine/final.def   57c0b9f1b7e051624b1238f0bd29e8e224309a0ce42540f58f76d1af6d3ba8ab
    knn_engine/final.v     73b1857ec26a47923f4b44483ac3c8421d766f7b4ab71d3f81d522fd8b94f0a9

Run 79 was ``make release`` on a copy of run 78's build, in a clean
checkout of commit 1775b3f, which holds run 78's record rows. The copy
of the project was made again from the new record, no stage ran again,
and the sign-off command's release bars gave SIGNOFF PASS at
``knn_search`` (28 passed) and ``knn_engine`` (29 passed), the record
check included. The GDS merge and the pictures ran again, since their
scripts were copied anew, and the record check found the same figures.

Release 1.3 and release 2.1 on this job
---------------------------------------

Run 76 was ``make -k signoff-release-1.3`` from a clean checkout of
commit 53f052d with an empty build link, after synthesis kept
instantiated tie cells and the stage scripts had changed for release
1.4. It gave SIGNOFF PASS at ``knn_search`` (28 passed) and
``knn_engine_eco13`` (30 passed, the record check against run 51's rows
included), every script passed, and its DEF files and netlists are those
of run 52 byte for byte::

    knn_search/final.def        9a22034aab9c6c79...    knn_search/final.v        cd9f0569333723a7...
    knn_engine/final.def        38646d25429d8dc9...    knn_engine/final.v        86a236836a9f88c7...
    knn_engine_eco/final.def    a99f0b72a9ec80ca...    knn_engine_eco/final.v    a463f208a4418081...
    knn_engine_eco13/final.def  a77612bc7307c0cf...    knn_engine_eco13/final.v  b9a4b2947c0dff7e...

Run 77 was ``make -k grade-signoff`` from a clean checkout of the same
commit. It gave SIGNOFF PASS at ``knn_search`` (28 passed) and
``knn_engine_eco21`` (30 passed, the record check included), every grade
script passed, and its DEF files and netlists are those of run 63 byte
for byte::

    knn_search/final.def        2a026204cb8757b8...    knn_search/final.v        31bb14924d2eea6b...
    knn_engine/final.def        e7da015f24cbae7c...    knn_engine/final.v        cbbbf336e335b14b...
    knn_engine_eco21/final.def  0c293b14cf91141d...    knn_engine_eco21/final.v  5568a142efad0c36...

Both clones lay under /var/cache, where the sign-off command finds no
lock to compare, so the lock check reads N/A there (one check fewer
than in runs 52 and 63). ``signoff lock`` in the working checkout of
commit 222d20e gave LOCK PASS, with none of the 8 locked files changed.

CI
--

Run 80 was the test command, ``.ci/run`` with an empty HOME, on a clean
clone of commit b7f1cf4, beside run 78. It passed in 1,288 s::

    ci: release 1.4 exit 0, release 2.1 exit 0

The two earlier CI runs of this job are not counted. The first ran with
an emptied environment, which left the kit's path unset, so the
technology set-up stopped (``FLOW_HOME is not set``). The second, on a
clean clone of commit 222d20e, failed release 1.4's port reset RTL
self-test: the mutated copy of the sources took in the copy's own build
link and copied the build into itself until the path grew too long. The
test now leaves a build folder out of the copy (commit b7f1cf4), and
release 2.1's part had passed. Run 81 ran the test command again on a
clean clone of commit 72855fa, after run 79's record and documents, and
passed in 1,138 s with nothing else running.

Not run
-------

A metal-only change made from the spares and routed, the base-layer
comparison of section 17.6 of the specification, a test pattern tool
for the coverage cost of the tied spares, and the timed simulation at
TT and of the other six tests were not run. The cause of the engine's
later clock arrival (specification, section 17.7) was not established.

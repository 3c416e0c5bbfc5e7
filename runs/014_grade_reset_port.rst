.. ==============================================================
.. 014_grade_reset_port.rst   release 2.1, reset change on the grade
.. ==============================================================

014 Release 2.1, the register port's reset change on the 900 MHz grade
======================================================================

Release 2.1 lays release 1.3's change (``eco/reset_port.patch``) into the
routed engine of release 2.0, the 900 MHz grade, as the level
``knn_engine_eco21`` (specification, section 16). Slacks are in ps at SS
and at 1.111 ns, from the flow's report unless marked (s) for the
sign-off command.

Release 1.3 on this job
-----------------------

Run 56 was ``make -k signoff`` from a clean checkout of commit bf33451,
the last commit of release 1.3's job, with an empty build link. It gave
SIGNOFF PASS at ``knn_search`` (29 passed) and ``knn_engine_eco13`` (31
passed, the record check against run 51's rows included), every script
passed, and its DEF files and netlists at every level are those of run
52 byte for byte (digests in record 013). Run 64 repeated it at commit
2b46e88, after the ECO stage, the port reset test, the equivalence and
the reset windows had changed for release 2.1. It gave SIGNOFF PASS at ``knn_search``
(29 passed) and ``knn_engine_eco13`` (31 passed), every script passed,
the widened port reset test and the new checks below among them, and
its DEF files and netlists are again those of run 52 byte for byte::

    port_reset_sim: 2 passed, 0 failed
    port_reset_sim: PASS, every corner found a fault on the bad input, as it must
    reset_windows: SS u_core_reset resolves in 222.7 ps before out_valid is due (at least 150), PASS
    reset_windows: SS u_core_reset resolves in 278.1 ps before in_ready is due (at least 150), PASS
    reset-windows-selftest: 1 passed, 0 failed

The proofs of the routed netlist with ``test_mode`` low and high were
EQUIVALENT, and the copy with the request bypass's test input tied low
was NOT-EQUIVALENT, as its self-test requires.

First run of the ECO stage
--------------------------

Run 57 ran the stage of release 1.3 in the working build on release
2.0's routed engine, whose DEF files are those of run 43. The patch
applied to the grade's RTL unchanged. The stage stopped at the first
port, whose output buffer refused to have its input disconnected. The
grade's tree stage marks the output buffers to keep their size, and
release 1.2's engine had lost the mark in its own ECO. The stage now
lifts the mark for the reconnection of a port only (commit e62cb53), and
releases 1.2 and 1.3 rebuild byte for byte. The stage then logged::

    eco cones: 0 new and 33 changed registers, 4 other endpoints, 52 cells, 49 edge nets, 0 clock peers
    eco: 52 cells added, 35 dead cells removed
    eco: 109 nets rerouted by the edits
    eco: repair added or resized 32 cells

The sign-off command in the working build passed 28 checks, slack
(+63.0 ps s, hold +9.5 ps s), frozen (80 cells added against a goal of
104), crossings, equivalence, mutants and gate-level simulation among
them, and failed ``levels`` and ``record``, as a working build must.

Review and placement
--------------------

The review of run 57 (Design Review, section 7) found no functional
fault. It found the new gate of ``out_valid`` 55 um from its output
buffer, so the path from ``u_collect.out_valid_q`` ran up the strip and
back (148.4 ps against 283.7 ps on release 2.0, R7-01), 135.5 ps left to
a metastable first plain flop before ``out_valid`` was due (R7-02), the
named reset cells pulled towards the test and pin nets (R7-04), 23 of
the 28 repair buffers outside the patch (R7-05), and no check of the
change's cells in test mode (R7-07). The stage got three settings of
its own for the level: anchors for the three named cells at their
synchronizer's flops, a new cell with one start load placed beside that
load, and repair held to the patch's nets. The proofs gained a run with
``test_mode`` held high and a self-test with the request bypass's test
input tied low, and ``make reset-windows`` now reports the resolution
time of each forced port and fails under 150 ps.

Run 60 was the stage with the settings, in the working build. It logged
``eco: 40 new cells placed at their anchor or load``, ``eco: 13680 nets
outside the patch held during repair`` and ``eco: repair added or
resized 12 cells``, and releases 1.2 and 1.3 rebuilt byte for byte. The
port paths at SS, read with the functional constraints and the stage's
parasitics, are listed below.

=============================================  ==========  ==========
Path, slack at SS                              2.0         Run 60
=============================================  ==========  ==========
``u_collect.out_valid_q`` to ``out_valid``     266.5 ps    275.5 ps
``u_ingest.ready_q`` to ``in_ready``           262.7 ps    202.2 ps
``u_core_reset.hold1_n`` to ``out_valid``      n/a         207.4 ps
``u_core_reset.hold1_n`` to ``in_ready``       n/a         196.7 ps
=============================================  ==========  ==========

The capture window of ``rst_reg_n`` on clk_reg moved from 152.8 ps to
131.4 ps before the edge at SS, as the request bypass now sits at the
asynchronous stage. ``in_ready`` lost 60 ps against release 2.0, because
its gate stands at its buffer on the top edge and three nets cross to
it. That is left as it is.

Crossing of ``scan_en`` (review R6-07)
--------------------------------------

Run 58 ran the sign-off command's crossing check alone on the
synthesized and routed engines, the synthesized netlist written out as
an unplaced DEF. The shift constraints bound ``scan_en`` as asynchronous
to clk_reg and no crossing entry named it. On the synthesized netlist,
before the scan swap, its only loads are clock gates, and the check
reported::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: scan_en (asynchronous) to u_reg_bridge.u_read_gate.u_icg.SE (clk_reg)

On the routed layouts scan flops read ``scan_en``, so the check holds it
at 0 and does not search it. The results before and after a static
shift-mode entry for ``scan_en`` are listed below. The bypass entry's
reason now names the path of ``rst_reg_n`` into the request
synchronizer.

========================  ==================  ==================
Netlist                   Before              After
========================  ==================  ==================
1.3 synthesized           FAIL, 11 of 12      PASS, 13 of 13
1.3 routed                PASS, 12 of 12      PASS, 13 of 13
1.0 synthesized           FAIL, 10 of 11      PASS, 12 of 12
1.2 routed                n/a                 PASS, 12 of 12
1.0 routed                n/a                 PASS, 12 of 12
========================  ==================  ==================

Port reset test, widened
------------------------

Case d now sweeps eight clk_core phases against clk_reg, and case b reads
STATUS (BUSY and ERROR, 0x03) and TILE_CYCLES (0x5FF after a one-point
tile) besides ORIGIN_X, with ranges given in clk_core periods so the
test runs at 1.111 ns as well. A new RTL copy (``read_reload``) reloads
one bit of the held read word in reset, which only the new reads catch.
Run 59 ran the widened test in a folder of its own on release 1.3's
layout at 1.25 and 1.111 ns, on release 1.2's, which must fail, and on
the three RTL copies. The results are listed below, with the
steps of each case at SS and FF, which run 64 repeated in the sign-off
target on the same layout.

=========================  ======  ===========  ==============================  ===========  ===============
Release, period            Corner  a            b (ORIGIN_X, STATUS, TILE_CYC)  c            d (8 phases)
=========================  ======  ===========  ==============================  ===========  ===============
1.3, 1.25 ns (run 64)      SS      56 + 56      3 x 409                         119 + 119    320 + 320
1.3, 1.25 ns (run 64)      FF      54 + 54      3 x 409                         88 + 88      320 + 320
1.3, 1.111 ns (run 59)     SS      56 + 56      3 x 378                         119 + 119    280 + 280
1.3, 1.111 ns (run 59)     FF      54 + 54      3 x 378                         88 + 88      280 + 280
=========================  ======  ===========  ==============================  ===========  ===============

Every step passed. On release 1.2 (run 64's self-test) case b failed
steps 220 to 223 at SS on ORIGIN_X and TILE_CYCLES (reading 0x438 for
0x5FF in run 59) and step 241 at FF on all three registers, and case d
failed all 320 steps at SS and 312 at FF, at every phase. STATUS failed
on release 1.2 through setup violations on ``reg_rdata`` only, never by
its value. The three RTL copies each failed with the report that their
patch names: the early reset held off in cases a and c, the request
gate's asynchronous term in case d at every phase, and the reloaded
bit in the STATUS and TILE_CYCLES reads of case b (0x01 for 0x03, 0x5FD
for 0x5FF).

Clean sign-off of release 2.1
-----------------------------

Run 61, a first clean run at commit 32c72e7, was stopped by hand when
the review's placement findings were taken into the stage. Run 63 was
``make -k grade-signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit e644788 with an empty build link. It rebuilt release 2.0's
levels, whose DEF files and netlists are those of run 43 byte for byte,
ran the stage, and gave::

    SIGNOFF PASS knn_search: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine_eco21: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    flat_timing: func  SS setup WNS    42.3 ps TNS       0.0 ps, hold WNS    29.8 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   258.6 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps, PASS
    scan_shift: 48 passed, 0 failed
    strip_sim: SS reset_min    481 s, 133487 core cycles, 90 violations at synchronizer first stages, PASS
    strip_sim: 12 of 12 runs passed
    port_reset_sim: 2 passed, 0 failed
    port_reset_sim: PASS, every corner found a fault on the bad input, as it must
    reset_windows: SS u_reg_reset capture closes -131.4 ps from the clock edge at the pin
    reset_windows: SS u_core_reset resolves in 196.7 ps before in_ready is due (at least 150), PASS

The timed ``reset_min`` at SS, which failed on release 2.0, passed, and
``reset_core`` from unknown registers passed at SS and FF. The port
reset test passed every step on the grade's strip, 2,052 at SS and
1,986 at FF, with case d at eight phases and case b on all three
registers, and its self-test on release 2.0's routed engine failed every
case at both corners, as listed below (failing steps of each sweep).

=======  ==================  ==================  ==================  ================
Corner   a (read, write)     b (each register)   c (each port)       d (each sweep)
=======  ==================  ==================  ==================  ================
SS       10 of 69            3 of 378            76 of 93            280 of 280
FF       34 of 60            2 of 378            60 of 75            280 of 280
=======  ==================  ==================  ==================  ================

Cases a and c fail on release 2.0 by release 1.3's rule for the forced
ports, which release 2.0 does not have. The equivalence proofs were EQUIVALENT with
``test_mode`` low and high, and the bypass copy NOT-EQUIVALENT. The
frozen check read 0 changes to ports, pins, pin order, outline,
placement and clock tree against release 2.0's routed DEF, with 60 cells
added, 35 removed (the except list), none moved and 155 nets rerouted.
The draw of mutants caught 29 of 30 and 18 of 20 on the engine; its
survivors are no. 22 (the request gate's asynchronous term, as on
release 1.3) and the grade's nos. 93 and 109. The run took 94 minutes.

The lock is compared by ``make grade-signoff`` in the project's root, so
the copy's runs mark it not applicable. Its stage and its layout are
those of run 60 byte for byte. The digests are below.

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
``knn_search/final.def``              2a026204cb8757b838a42e5bfdd38b4aad9053286f42a2e8e4f97783596c9733
``knn_search/final.v``                31bb14924d2eea6b7abf72d31c64dde2a7f10953a178b925c081873b8d043dd6
``knn_engine/final.def``              e7da015f24cbae7cd687f89b666f1b5df8a358cd374ed58d87942c2dbcccc19d
``knn_engine/final.v``                cbbbf336e335b14b623f1fa0d21647bd738cd66b0492a242a11eb88fe9cdd9c2
``knn_engine_eco21/final.def``        0c293b14cf91141d3e07fc5e2f69b8a4f944d9a456d6a7fa5e7c3dee185fe9ad
``knn_engine_eco21/final.v``          5568a142efad0c368318041f8e5892a9c4e78ae04b8cfb17b4a992b57b3c12a7
====================================  ================================================================

Release runs and release 2.0
----------------------------

Run 65 was ``make grade-release`` in run 63's checkout, pulled to commit
ec6f562, which holds run 63's record rows, on run 63's build, in 32
minutes::

    SIGNOFF PASS knn_search: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine_eco21: 30 passed; not applicable: lock, antenna, rebuilt, faults

Run 66 was ``make -k grade-signoff-2.0``, release 2.0's own target, at
commit 403f646 on a copy of run 63's build, in 60 minutes. No layout
stage ran again, so its DEF files and netlists are those of run 43 (the
first four digests above). It gave SIGNOFF PASS at ``knn_search`` (28
passed) and ``knn_engine`` (29 passed, the record check against run
43's rows included), and every script but the timed simulation passed.
The timed ``reset_min`` failed at SS as in runs 43 and 49, so the target
failed, as it must::

    strip_sim: SS reset_min    523 s, 133487 core cycles, 97 violations at synchronizer first stages, FAIL (no BENCH PASS; 10 timing-check violations, ...)
    strip_sim: 11 of 12 runs passed

The miss stays in release 2.0's own pending list,
``grade_900/pending_2.0``.

Releases 1.2 and 1.0
--------------------

Run 68 was ``make -k signoff-release-1.2`` and run 69 ``make -k
signoff-release-1.0``, both at commit 0923b88 on copies of run 64's
build, whose release 1.0 and 1.1 layouts are those of run 52 and so of
run 31. No layout stage ran again. Run 68 gave SIGNOFF PASS at
``knn_search`` (29 passed) and ``knn_engine_eco`` (31 passed), the timed
simulation 12 of 12 with both self-tests caught and every release 1.2
script passing, in 54 minutes. Run 69 gave SIGNOFF PASS at
``knn_search`` (29 passed) and ``knn_engine`` (30 passed) with every
script passing, in 30 minutes. Both ran with the crossing entries of
this job and passed the crossing check.

CI
--

Run 62 was ``.ci/run`` with an empty HOME on a clean clone of commit
32c72e7, beside the working runs of this job. It passed in 31 minutes,
with release 1.2's, release 1.3's and release 2.1's parts each at exit
0. Run 67 was the same on a clean clone of commit 502892a, the
README's rewrite, beside release 1.2's sign-off run of this job. It
passed in 19 minutes::

    ci: release 1.2 exit 0, release 1.3 exit 0, release 2.1 exit 0

Before and after
----------------

The engine before and after the change is compared below, from runs
43 and 63.

===============================  ==================  ==================
Figure                           Release 2.0         Release 2.1
===============================  ==================  ==================
Setup, engine (s)                +63.0 ps            +62.4 ps
Hold, engine (s)                 +9.5 ps             +9.5 ps
Flat setup, SS; hold, FF         +42.3 ps; +9.5 ps   +42.3 ps; +9.5 ps
Engine cells placed              12,872              12,897
Cells added, removed, moved      n/a                 60, 35, 0
Nets rerouted (s)                n/a                 155
Engine grid drop, VDD and VSS    1.974%, 2.148%      1.974%, 2.148%
Timed runs at 1.111 ns           11 of 12            12 of 12
Port reset test                  fails a, b, c, d    every step passes
===============================  ==================  ==================

``doc/eco21_cells.png`` (``make grade-pictures``) shows the new cells
in colours of their own over the engine region, with the three groups
framed in white: the gate of ``out_valid`` at the bottom edge, the core
reset's early selector at its synchronizer, and the register block with
the gate of ``in_ready`` at the top edge.

Not run
-------

* A run of the port reset test on the working build of the grade, under
  run 59, lost runs a and d at both corners to a simulator that could not
  compile, because the grade's copy was made anew under it. The test
  was not judged there, and run 63 ran it in full.
* No fault simulation or ATPG report covers the changed cones; scan
  shift and the proofs in both test modes are what cover them.
* The timed simulation applies no OCV derates or clock uncertainty,
  does not run at TT and runs six of the twelve tests, as in release
  2.0. The resolution times are the slack of static timing; the settling
  constant that the review used to judge them (about 10.5 ps for the
  scan flop at SS) comes from the review's own circuit simulation, not
  from a run of the project.
* ``in_ready`` keeps 60 ps less slack than on release 2.0. Placing its
  gate by its inputs instead of its load was not tried.
* The review's proposal to keep the ECO target from merging the other
  levels' GDS again (R7-06) was not taken: a clean run signs off both
  levels together.

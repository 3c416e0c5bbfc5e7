.. ==============================================================
.. 010_eco_tile_cycles.rst   TILE_CYCLES added to the routed engine
.. ==============================================================

010 Release 1.1, the TILE_CYCLES ECO
====================================

Release 1.1 adds the read-only register TILE_CYCLES (Interface
Specification, section 6.4) to the signed-off engine of release 1.0 as a
functional ECO (specification, section 12). The RTL, testbench and model
changes are the patch ``eco/tile_cycles.patch``, which make applies to a
copy of the released sources. The released RTL, testbench, constraints
and flow scripts were not edited, and ``make signoff-release-1.0`` still
builds and signs off release 1.0 as released.

Stage runs
----------

The patched engine synthesizes to 8,491 cells against 8,282 in
release 1.0. ``flow/eco_cones.tcl`` takes from it the cones of 32 new
registers (``u_csr.tile_cycles``) and 32 changed ones
(``u_csr.access_rdata``): 275 gates and 32 flops, the patch of 307 cells.
The stage ``flow/11_eco.tcl`` starts from the routed release database
(``build/knn_engine/10_finish.odb``).

Run 20 stopped on a cone inverter whose nets all had over 12 pins, so
the placement by the mean of neighbours found no neighbour for it. Wide
nets now pull a cell that has no other placed neighbour. Run 21 stopped
on its own check: 27 start cells (hold buffers, port buffers and gates
next to the edits) had moved. The stage's counts after each step showed
that the timing repair moved them, although the start cells were marked
not to be touched and the repair was told to move no cells. The start
cells are now also locked during the repair. Run 22 then completed, and
its lines were::

    eco: release cones of the changed registers hold 75 cells
    eco: 307 cells added, 63 dead cells removed
    eco: new flops on 11 clock leaf nets
    eco: 32 flops stitched ahead of u_ingest.beat_data[3]$_DFF_P_
    eco: 0 start cells moved by the placement of the repair
    eco: repair added or resized 172 cells

The 63 removed cells are the read multiplexer of release 1.0 and the 16
tie cells that held ``access_rdata[31:16]`` low. The repair added 100
buffers and resized new cells. The flow's own report of the stage, on
the layout's constraints, is compared below.

==========================  ==================  ==================
Figure                      Before the repair   After the repair
==========================  ==================  ==================
Setup WNS at SS             -10 ps              +80 ps
Setup TNS                   -0.026 ns           0
Hold WNS at FF              -20 ps              +9 ps
Routing violations          n/a                 0
Antenna violations          n/a                 0
==========================  ==================  ==================

Run 23 was the sign-off command on the ECO configuration in the working
build, when the patch held only the RTL change, so the bench was
release 1.0's. It passed 29
checks and failed two. The levels check found no run of the partition's
own on that GDS, because the partition had been rebuilt, and the record
check found no row for ``knn_engine_eco``. Both are answered by a whole
``make signoff``.

Sign-off from a clean checkout
------------------------------

Run 24 was ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit b1c1540 with an empty build folder. It gave SIGNOFF
PASS at both levels and every project script passed, but the flat clock
report read 79.5 ps of skew over the strip at SS, against 33.9 ps in
release 1.0 and a limit of 100 ps::

    earliest   307.8  u_csr.tile_cycles[5]$_SDFFE_PP0P_/CLK
    skew SS strip                79.5    100.0  pass

Four new flops (bits 5, 6, 21 and 30) arrived at 308 ps, against 361 to
368 ps for the others. Their clock peer sat on ``clknet_leaf_5_clk_core``,
which despite its name also drives eight leaf buffers, so it lies one
level higher in the tree. The stage now takes only scan flops on nets
that drive registers alone as clock peers (2,390 of 2,413). Run 25
repeated the stage and flat timing in the working build: the new flops
arrive at 361 to 368 ps, the skew over the strip is 33.9 ps again, and
the repair needed 128 changed cells instead of 172. A release run that
had started on run 24's build was stopped when the fault was found.

Run 26 repeated ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 6df16c2 with an empty build folder. It rebuilt release
1.0's two levels, applied the ECO, signed off ``knn_search`` and the ECO
engine, and ran every project script on the ECO layout, in 31 minutes.
Lines from its log::

    eco: 2390 clock peers on leaf nets
    eco: repair added or resized 128 cells
    check-eco-frozen: frozen table matches the ECO stage
    SIGNOFF PASS knn_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 63 changes
            note: clock_tree: frozen.except allows 32 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS knn_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    scan_shift: 48 passed, 0 failed
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.8 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   319.8 ps TNS       0.0 ps, hold WNS     9.3 ps TNS       0.0 ps, PASS
      skew SS strip                33.9    100.0  pass
    clock-report: 19 passed, 0 failed
    check_handoff: knn_engine 25 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)
    reset_xsim: PASS
    PASS tile_cycles proof: all five properties proved by yices and z3, top value covered

The frozen figures of the sign-off command are 379 cells added, 63 removed, 0 resized, 0 moved and 636 nets rerouted. The ECO's
own targets are all met: no start cell moved, 379 cells added
against the bound of 614 (twice the patch), and only the 63 cells of the
release cones removed. The ECO engine against release 1.0 (run 18) is
compared below. Both are sign-off figures unless named otherwise.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Synthesized cells               8,282               8,491
Placed cells, engine alone      12,581              12,897
Cell area                       2,076.1 um2         2,113.1 um2
Timed endpoints                 17,359              17,551
Endpoints under exceptions      2,272               2,528
Setup slack at SS               +108.1 ps           +108.5 ps
Hold slack at FF                +9.1 ps             +9.1 ps
Flat setup and hold             +53.6, +9.3 ps      +53.6, +9.3 ps
Flat skew over the strip, SS    33.9 ps             33.9 ps
Wire length                     191,496 um          193,773 um
Power on the workload           236.6 mW            236.7 mW
Static IR drop, VDD and VSS     2.321%, 2.226%      2.321%, 2.227%
RVT share, engine alone         87.6%               87.9%
Longest engine chain            399 flops           431 flops (chain 4)
==============================  ==================  ==================

The new flops' cones start at the held access registers of the clk_reg
domain, which the crossing's exceptions already cover, so the endpoints
under exceptions grow with them.

The picture below shows the register block of the ECO layout, from
``make eco-pictures`` (``scripts/layout_picture.py``) on the layout of
run 26. The 32 new flops and the 275 copied cone cells have colours of
their own, and every other cell is dark blue.

.. image:: ../doc/eco_cells.png

Release runs
------------

Run 27 ran the sign-off command with ``--release`` at both levels, the
partition first, in the clean checkout of run 26, moved to commit 16a45a7
that holds the recorded figures, with no change to a source or a built
file. The verdicts of runs 26 and 27 are listed below.

================  =========================  =========================
Level             Run 26, make signoff       Run 27, --release
================  =========================  =========================
knn_search        PASS, 28 passed            PASS, 29 passed
knn_engine_eco    PASS, 30 passed            PASS, 31 passed
================  =========================  =========================

Lines from the release runs::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 44 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS knn_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Not applicable: antenna (the kit has no antenna rules), rebuilt (no
committed view is compared), faults (no project-specific fault is
listed), and at the partition frozen and levels. CI (``make ci``) passed
on a clean clone of commit 16a45a7 in 15 minutes.

Release 1.0 kept
----------------

Run 28 was ``make -k signoff-release-1.0`` in the working build at commit
d459e2d, which signs off release 1.0's engine with its own configuration,
layout and sources. It gave SIGNOFF PASS at ``knn_search`` (29 passed)
and at ``knn_engine`` (30 passed, the record check against release 1.0's
figures included), and its project scripts passed: flat timing (func SS
setup +53.6 ps, FF hold +9.3 ps), the clock report (19 passed), scan
shift (48 of 48), the four-state reset simulation, and the hand-off with
its check and self-test. It was not repeated from a clean checkout.

Not run or not met
------------------

The four-state reset simulation of the routed netlists runs the
power-on of the Interface Specification, section 9.1, with both pins low
from the start, and passes on the ECO and release netlists. From an
unknown state with both pins high, which that section excludes, the
clk_core half of the register handshake leaves reset before the clk_reg
request is reset, and the gate-level run reads unknown control outputs
at lags 0 and -16 on both netlists. The RTL run hides this, because an
unknown condition takes the else branch there. The case is stated in the
Interface Specification and the Integration Notes and is not changed.

A read of TILE_CYCLES during a tile is checked only within its request
and acknowledge window, about 40 clk_core cycles. The end of a tile with
no query (F = I + 1230 + N) was measured on the RTL in three tiles before
it was written into the specification, and the testbench now checks it
on every such tile. A second draw of mutants (``--seed 2``, a probe, not
the sign-off draw) caught 25 of 30, one under the bar, with the same
seven survivors as the release 1.0 testbench, none in the new logic. No
gate-level simulation with cell delays is run, and the SRAM views are
typical only, so SRAM paths, power and IR drop are estimates.

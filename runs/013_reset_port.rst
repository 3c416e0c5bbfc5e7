.. ==============================================================
.. 013_reset_port.rst   register port resets, release 1.3 ECO
.. ==============================================================

013 Release 1.3, the register port under resets
===============================================

Release 1.3 removes the register port's reset faults that the grade's
timed ``reset_min`` showed (Design Review, R5-05 and R5-06) and a third
that the review of the change found (R6-04), as a functional ECO on the
routed engine of release 1.2 (specification, section 15). Slacks are in
ps at SS, from the flow's report unless marked (s) for the sign-off
command.

The faults on releases 1.2 and 2.0
----------------------------------

Run 50 was the new directed test (``scripts/port_reset_sim.py``) on the
routed strips of release 1.2 (run 42's build) and release 2.0 (run 43's
build), at SS and FF, before any change. Case a steps a minimum
``rst_reg_n`` pulse across the clk_reg edge at ``u_reg_reset.hold1_n``
while a read or a write is about to be acknowledged, case b steps a
minimum ``rst_core_n`` pulse across the capture of a read of ORIGIN_X
(0xA5A5), and case c steps ``rst_core_n`` across a clk_core edge with
``in_ready`` or ``out_valid`` high. Each step is judged by the locked
testbench's window and by Interface Specification 9.4, and any timing
check outside the synchronizers' first stages fails it. The results
are listed below.

================  ================  ========  ================  ==================================================
Release, corner   Case              Steps     Failing steps     First failure
================  ================  ========  ================  ==================================================
1.2 SS            a, c              56, 120   none
1.2 SS            b                 409       220 to 222        9 setup violations on ``reg_rdata``; reads 0x8420
1.2 FF            a, c              57, 88    none
1.2 FF            b                 409       240, 241          7 setup violations; reads 0x0420
2.0 SS            a (read, write)   69        22 to 38          ``reg_ack`` 1 at the third sample after a fall
                                                                54 ps before the clk_reg pin edge
2.0 SS            b                 409       270 to 272        14 setup violations; reads 0xA5A1
2.0 SS            c                 107       none
2.0 FF            a (read, write)   60        25 to 31          as at SS, falls up to 22 ps before the edge
2.0 FF            b                 409       288               16 setup violations
2.0 FF            c                 85        none
================  ================  ========  ================  ==================================================

Release 1.2 shows R5-06 too. Its own timed runs keep clk_core and
clk_reg at one phase (eight clk_core cycles to a clk_reg cycle), so they
never met the reload, while the test moves clk_core to a new phase at
every step. R5-05 needs a reset path to ``hold1_n`` longer than the
clock's, which only the grade's ``rst_reg_n`` has (139 ps against
77 ps at SS), through an input buffer and two inverters. A step of each
kind reads::

    STEP a.read 22 fall -0.131 ns from the u_reg_reset edge (-0.054 ns from the pin edge), reg_ack first seen at edge 3 after the fall (9805.000 to 9935.000 ns): FAIL reg_ack 1 at clk_reg sample 346, edge 3 after the rst_reg_n fall (9875.000 ns)
    STEP b 222 fall -4.750 ns from the capture edge at the pins, read 00008420 seen 5 samples after the slot (46928.823 to 47108.833 ns): FAIL read word 00008420, neither 0000a5a5 before the reset nor the reset value 0 (47108.833 ns)

The review added case d: a minimum ``rst_reg_n`` pulse 0.1 to 4.0 ns
after the clk_core edge at which a START or a configuration write is
performed, with the master dropping ``reg_req`` at the fall. On release
1.2 every step from 0.1 to 3.7 ns at zero delay, and to 4.0 ns at SS and
3.9 ns at FF, performed the write twice and set ERROR::

    STEP d.start 0 fall +0.100 ns from the perform edge at the pins, performed 2 times, STATUS 00000003 (18315.000 to 18611.000 ns): FAIL write performed 2 times (18515.000 ns), 2 errors in all

Case d on release 2.0 (run 43's build, 1.111 ns) failed all 40 steps of
each sweep at SS and at FF the same way, a START performed twice and
ERROR set, so the grade has this fault as well.

Change and reviews
------------------

The first proposal gated the three forced ports with the synchronizer's
asynchronous stage. Its review found them changing at any time instead
of on an edge, the pin's path to them untimed, the test mode left
without control, and the double perform of case d (R6-01 to R6-06). The
revision takes the ports from the first plain flop, launched on the
clock edge, and drops the request into clk_core with the pin. The second
review closed those rows and added five more, of which the test-mode
term of the request gate changed the RTL once more (R6-11). Every row is
in Design Review section 6.

ECO stage
---------

Run 46 was the stage on the proposal, run 47 on the revision and run 48
on the final patch, each in the working build on release 1.2's routed
engine. Besides registers, the cone script now starts at a clock gate's
enable and at output ports, copies cells that the RTL instantiates by
name and the start lacks, and finds a register by its name without
synthesis's kind suffix, which the new reset term changed
(``$_DFF_P_`` to ``$_SDFF_PP0_`` on ``reg_rdata``). Release 1.2's stage,
run again with the changed scripts, gave the same DEF and netlist byte
for byte. The final stage logged::

    eco cones: 0 new and 33 changed registers, 4 other endpoints, 53 cells, 49 edge nets, 0 clock peers
    eco: 53 cells added, 35 dead cells removed
    eco: 0 start cells moved by the placement of the edits
    eco: 109 nets rerouted by the edits
    eco: repair added or resized 23 cells

Run 47's sign-off in the working build passed 29 checks, among them
frozen, crossings, slack, equivalence, gate-level simulation and
mutants, and failed only ``levels`` (the partition's GDS had been
written again without a sign-off of its own) and ``record`` (no row
yet), as a working build must. The draw of mutants left one new
survivor, no. 22: ``u_reg_reset.hold1_n`` held at 1 at pin B2 of
``u_reg_reset.u_early_select``, which takes the clk_reg early reset away
and leaves only the synchronized reset on ``reg_ack``. The locked
testbench counts from the third edge and cannot see it. The port reset
test got a rule for release 1.3 (``--early-ports``), under which the
forced ports must fall at E1, and an RTL self-test that applies this
mutant to a copy and must fail (``make port-reset-rtl-selftest``): 21
steps of case a and 41 of case c fail there, and none without the rule.

Clean sign-off of release 1.3
-----------------------------

A first clean run at commit 9ccfef5 was stopped by hand after ten
minutes, when the netlist reset simulation's self-test was seen to stop
on the two reset inputs of the new ``in_ready`` gate; the self-test now
ties every reset input of the port's gate high. Run 51, ``make -k
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8c662cd
with an empty build link, gave SIGNOFF PASS at ``knn_search`` (27
passed) and ``knn_engine_eco13`` (29 passed) and wrote the record rows
(commit febabdc), but the four-state reset simulation of the patched RTL
stopped at elaboration, because the new OR2 cell's model lies in a kit
file that the script did not read. The run was stopped during the timed
simulation, the script was mended and the sweep of case d got the check
of survivor 22.

Run 52 was ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 5377814 with an empty build link, in a folder from
which the lock is compared, in about 60 minutes. It rebuilt release
1.0's levels, applied the ECOs of releases 1.1 and 1.3, and ended with
exit 0::

    SIGNOFF PASS knn_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine_eco13: 30 passed; not applicable: antenna, rebuilt, faults, record
    check-eco13-frozen: frozen table matches the ECO stage
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.7 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   307.6 ps TNS       0.0 ps, hold WNS     9.3 ps TNS       0.0 ps, PASS
    scan_shift: 48 passed, 0 failed
    strip_sim: 12 of 12 runs passed
    port_reset_sim: 2 passed, 0 failed
    port_reset_sim: PASS, every corner found a fault on the bad input, as it must
    reset_windows: SS u_core_reset capture closes +204.0 ps from the clock edge at the pin
    reset_windows: SS u_reg_reset capture closes -74.4 ps from the clock edge at the pin

The equivalence proof of the routed ECO netlist against the patched RTL
passed. The sign-off command's frozen check read 0 changes to ports, pins, pin
order, outline, placement and clock tree against release 1.2's routed
DEF, with 69 cells added, 35 removed (the 35 of the except list), none
resized or moved, and 172 nets rerouted. The draw of mutants caught 29
of 30 and 18 of 20 (one proved equivalent); its survivors are no. 22
above and release 1.2's nos. 93 and 108. The record rows that run 52
wrote equal those of run 51.

The DEF files and netlists of ``knn_search``, ``knn_engine`` (release
1.0) and ``knn_engine_eco`` (release 1.1) in run 52's build are those of
run 42, and so of run 31, byte for byte. The digests are below; the
release 1.3 engine's equal those of the working build of run 48.

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
``knn_search/final.def``              9a22034aab9c6c795de27e8e3661e952d39bac20f16bf442fb2e879c2f045781
``knn_search/final.v``                cd9f0569333723a7fd1af705c45f503a0ad643142ee2bf27903f56abf5004a65
``knn_engine/final.def``              38646d25429d8dc9a398d49acba921b7a8332e9c9fd7c3aa86656166f59a206f
``knn_engine/final.v``                86a236836a9f88c776c6454aece1c7490b59e2e849f7812d37c910f01e17316a
``knn_engine_eco/final.def``          a99f0b72a9ec80cad6b76f3e139825e4f98e6f2d7476f02d9f01ddcd0c8e7482
``knn_engine_eco/final.v``            a463f208a441808146f7a48d5c375eea12d3ddfb5db362d7fcd5d848674b55b1
``knn_engine_eco13/final.def``        a77612bc7307c0cf3202663a9770c507c0337fe9a077fe691ebf30145e2db891
``knn_engine_eco13/final.v``          b9a4b2947c0dff7e69a7a4f5fcbde44b0c8d2518d5dd7d7114eab63384be51b0
====================================  ================================================================

Release runs
------------

Run 54 was the sign-off command's release runs (``make signoff-levels
SIGNOFF_FLAGS=--release``) in run 52's checkout, whose commit holds the
record rows of run 51, on run 52's build::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine_eco13: 31 passed; not applicable: antenna, rebuilt, faults

Run 53 was ``make signoff-release-1.0`` at commit febabdc on a copy of
run 51's build, which holds release 1.0's layouts of this job::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.7 ps TNS       0.0 ps, PASS
    scan_shift: 48 passed, 0 failed

Every script of the target passed. Run 55 was ``make
signoff-release-1.2`` at commit 5377814 on a copy of run 52's build.
It gave::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    check-eco-frozen: frozen table matches the ECO stage
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.8 ps TNS       0.0 ps, PASS
    strip_sim: 12 of 12 runs passed

Every script of release 1.2 passed, both self-tests of the timed
simulation were caught, and the record check against run 31's rows
passed.

Run 49 was ``make -k grade-signoff`` from a clean checkout of commit
3027f5a with an empty build link, the grade's run of this job. It gave
SIGNOFF PASS at ``knn_search`` (28 passed) and ``knn_engine`` (29
passed, the record check against run 43's rows included), every script
as in run 43, and the timed ``reset_min`` failing at SS alone, so the
target failed as expected::

    strip_sim: SS reset_min    395 s, 133487 core cycles, 97 violations at synchronizer first stages, FAIL (no BENCH PASS; 10 timing-check violations, ...)
    strip_sim: 11 of 12 runs passed

The grade's DEF files and netlists equal those of run 43 byte for byte
(``knn_search/final.def`` 2a026204..., ``knn_engine/final.def``
e7da015f...).

Before and after
----------------

The figures of the engine before and after the change are listed below.
Release 1.2's come from runs 31 and 42, release 1.3's from run 52.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 1.3
=====================================  ==================  ==================
Engine's own placed cells              12,897              12,931
Cells added, removed, moved            379, 63, 0          69, 35, 0
Nets rerouted by the ECO               636                 172
Setup slack at SS (s)                  +108.5 ps           +108.5 ps
Hold slack at FF (s)                   +9.1 ps             +9.1 ps
Flat setup at SS, hold at FF           +53.6, +9.3 ps      +53.6, +9.3 ps
Clock insertion, strip skew at SS      387, 33.9 ps        387.3, 34.0 ps
Engine grid drop, VDD and VSS          2.321%, 2.227%      2.320%, 2.226%
Engine power on the workload           236.6 mW            236.6 mW
Mutants of the sign-off draw           30/30, 18/20        29/30, 18/20
Timed simulation                       12 of 12            12 of 12
Port reset test                        fails (b, d)        passes
=====================================  ==================  ==================

The picture ``doc/eco13_cells.png`` shows the engine region with the
copied cells in their own colour, framed in white in three groups: the
read data and request gate beside the register port at the top, the
early reset selectors and port gates along the synchronizers, and the
``out_valid`` gate at the south edge.

Not run or not met
------------------

The port reset test runs one clk_core phase in case d and reads
ORIGIN_X only in case b, and its self-test times release 1.2's engine
from the parasitics of its ECO stage. The timed runs keep the limits of
record 011: no OCV derates or clock uncertainty, no typical corner, six
of twelve tests, SRAMs timed at their pins from typical views. The
windows of Interface Specification 9.1 come from static timing with the
set and clear arcs on, and the delay files place them up to 30 ps
apart. The grade keeps R5-05, R5-06 and R6-04 until its next release.

.. ==============================================================
.. 016_port_window.rst   release 1.4, port window and clock trim
.. ==============================================================

016 Release 1.4, the port window of flat timing and the partitions' clock
=========================================================================

The specification lists among the project's scripts flat timing with
the 30 ps window of port registers (section 11.6), but flat timing
judged setup, hold and parasitic coverage only, and counted the port
budgets from the mean clock arrival over every register of the strip,
while the engine's level, the Interface Specification (section 2.3) and
the Integration Notes (section 4) count them from the engine's own
registers. This record covers the check, the clock change that meets it
on release 1.4, and the sign-off of the new layout. Slacks are in ps at
SS from flat timing unless marked (s) for the sign-off command.

The check
---------

Flat timing (``scripts/flat_timing.tcl``) now defines
``engine_port_edge``, from which the engine's constraints take the
reference of every port delay in a flat session: the engine register
whose clock arrival lies nearest the mean of the engine's own
rising-edge registers, SRAMs and clock gates left out, each midway
between early and late, before the derates are set. Every other session
keeps ``at_mean_arrival``; the engine's synthesized netlist of release
1.4 is the same with the changed constraints (c1e5c2df...). Each session
then collects every register on a path from or to a port that starts
and ends on one clock and fails if one lies more than 30 ps from its
clock's mean, without derates. The self-test
(``tests/cases/flat_window_bad.sdc``) sets 60 ps on the clock wire of
the first register behind ``in_valid`` and must fail on the window
alone.

Run 82 ran the new script on a working build of commit ddd8f83, whose
DEF files and netlists are run 78's byte for byte (57c0b9f1... and
de2c032e...). With the engine's reference the port timing itself passed
(+38.1 ps setup, +19.0 ps hold at SS, against +19.3 and +16.4 ps from
the strip's mean, 379.4 ps), but the window failed in both modes::

    flat_timing: func SS clk_core: 240 port registers, farthest 52.2 ps from the engine's mean 417.5 ps (2909 registers), window 30.0 ps, 32 outside, FAIL
    flat_timing: shift SS clk_core: 21754 port registers, farthest 60.0 ps from the engine's mean 417.5 ps (2909 registers), window 30.0 ps, 18755 outside, FAIL

The 32 in the functional mode are the partitions' last flops of chains
8 to 39, which drive ``scan_out`` through the engine's buffers; in the
shift mode ``scan_en`` reaches every scan flop of the strip. ``clk_reg``
passed (48 registers within 1.8 ps). A first draft of the check counted
the clock gates behind ``scan_en`` and the register port's request gate
as registers (up to 100 ps off); they are no sinks of the tree and are
left out.

Cause
-----

The clock tree stage's log of run 78 reads::

    cts: 0 partition delay stages, partitions 392.0 to 401.1 ps
    cts: 0 delay stages, partitions -49.3 ps behind the engine's registers

The tree builder reached the partitions' clock pins in two levels
(127 to 170 ps at SS) and the engine's registers in ten (417.6 ps
mean), balancing them against the partitions' timing views, whose clock
tree paths run to a partition's latest register at its pin's slew, while
the partitions' registers lie 210 to 240 ps behind their pins on
average. The stage's balance of the specification, section 8.1, moves
only an engine that is early, so the engine stayed 44.1 ps after the
partitions' mean at SS and 12 ps at FF. The spare flops lie inside the
bounding box of the engine's function registers (x 278 to 370 um) and
did not widen its tree.

Trials
------

Three trials ran on copies of run 82's build, each from the stages
whose inputs changed (the partition's layout came out unchanged).

Run 83 had the tree builder ignore the sinks' insertion delays at the
engine (an option of the router's own). The tree had six levels, its
registers came out at 205 to 282 ps before balance, and the stage then
added five delay stages at the engine's register roots. The engine's
tree was no longer balanced behind its clock gates, whose delay the
option ignores as well: its registers spread from 342.2 to 446.8 ps at
SS, 57.0 ps from their mean at the worst. Dropped.

Run 84 delayed each partition towards the engine's mean at SS alone: a
BUFx4 stage ahead of the partition's clock pin driver while the
partition lay more than 22.5 ps early, else a BUFx6f stage while more
than 8 ps early. After two rounds the partitions lay +6.5 to +16.6 ps
after the engine's mean at SS and +14.7 to +20.3 ps at FF, and the
farthest port register 28.5 ps (SS), 26.6 ps (TT) and 28.6 ps (FF) from
it. Delay stages and the engine's tree are all cells, so a stage adds
about half as much at FF as at SS, as the engine's lateness does (44 ps
at SS, 12 ps at FF before the stages): no delay puts a partition on the
engine's mean at both corners, and one balanced at SS lies late at FF.

Run 85 gave each partition, in each round, the stage (BUFx4, BUFx6f or
none) that leaves the smaller of its largest offsets from the engine's
mean at SS and FF, estimated on global routes, a stage's delay at FF
being scaled by the ratio of the engine's mean arrivals at FF and SS.
This is the stage that release 1.4 keeps (``release_1.4/clock.patch``
sets the trim cell; releases 1.0 to 1.3 and the grade set none). Two
rounds gave::

    cts: 2 partition trim rounds, SS partitions 424.5 to 445.4 ps, engine's registers 439.8 ps
    cts: 2 partition trim rounds, FF partitions 234.7 to 244.7 ps, engine's registers 231.6 ps

The farthest port register lay 26.1 ps (SS), 23.8 ps (TT) and 23.0 ps
(FF) from the engine's mean in the shift mode and 19.6, 19.6 and 20.0 ps
in the functional mode; the clock report read 52.7 ps of skew over the
strip at SS, an engine offset of 2.7 ps and 437.4 ps of insertion; flat
timing +37.3 ps setup and +19.0 ps hold at SS; and the sign-off
command's timing groups passed at ``knn_engine`` (+63.3 ps setup (s)).

Sign-off of the new layout
--------------------------

Run 86 was ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit d736237 with an empty build link. The top-level make
ended ``release 1.4 exit 0, release 1.3 and 1.2 references exit 0,
views and port self-test exit 0``::

    SIGNOFF PASS knn_search: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat_timing: func  SS setup WNS    37.3 ps TNS       0.0 ps, hold WNS    19.0 ps TNS       0.0 ps, PASS
    flat_timing: shift SS clk_core: 21754 port registers, farthest 26.1 ps from the engine's mean 411.3 ps (2909 registers), window 30.0 ps, 0 outside, PASS
    flat-timing-selftest: 2 passed, 0 failed
    clock-report: 19 passed, 0 failed
    scan_shift: 48 passed, 0 failed
    strip_sim: 12 of 12 runs passed
    spare_check: knn_engine PASS 76 groups, 1292 cells, 123.0 um2 (5.50% of cell area, function 2112.1 um2), reach 13.1 um (plan 16.0), 0 faults
    compare_lef: knn_engine: 302 pins, 503 pin shapes, 13 obstructions, 0 differences: PASS

The sign-off command read +50.8 ps (s) setup and +9.5 ps (s) hold at the
partition, as in run 78, and +63.3 ps (s) and +10.5 ps (s) at the
engine, against +84.1 and +9.2 ps: the partitions' later clock takes
from the paths that they launch, and the worst now runs from a
partition's last chain flop to ``scan_out``. Every other script
passed as in run 78: the proofs of the synthesized, placed and routed
netlists of both levels (EQUIVALENT), the four-state reset of the RTL
and of the routed netlists, the TILE_CYCLES proof, the hand-off (24 and
25 checks) with its self-test, the lane's exit bound test, ``reset_core``
from unknown registers at SS and FF, REVISION on the RTL and the routed
strip with each metal bit moved to its TIEHI, the spare check with its
self-test, and the spare cover (65 anchored cells within 12.7 um). The
port reset test passed 2,263 steps at SS and 2,175 at FF and failed on
release 1.2's engine, as its self-test requires, and the reset windows
leave 279.5 ps (``out_valid``) and 301.1 ps (``in_ready``) to resolve at
SS.

The partition's DEF file and netlist are run 78's byte for byte, and
the engine's are the same as run 78's through detailed placement
(aaf65633...) and new from the clock tree on; trial run 85 had made the
same engine (df62dfa4...)::

    knn_search/final.def   de2c032e4671dc76776748b36e20eb2c2acb647c7b341ccf4682014eba8cc93d
    knn_search/final.v     b9352212f5d1766721f9c33b586088ff469cd8a246312f6cd9c6657633b04418
    knn_engine/final.def   df62dfa4fc20bc2de41267b500bb351ddb3b7d0a632bc18f190769b8e770bfbc
    knn_engine/final.v     d68f91b706bd38d48a22a9fb9e9d483098354b25157b6c8927c1233da9745c99

The release 1.3, 1.2 and 1.0 layouts that run 86 built as references
have run 52's digests (9a22034a... and a77612bc... for release 1.3's
partition and engine, a99f0b72... for release 1.2's engine, 38646d25...
for release 1.0's engine), so neither the constraints' reference
procedure nor the stage's trim loop, which those levels do not enable,
changed them. The engine's record rows (setup, hold, cell area, power,
wire length) were renewed from run 86 and committed as 716da6a, with
the strip picture drawn from its final DEF.

Run 88 was ``make release`` on run 86's build, in the same clone pulled
to commit 716da6a, which holds run 86's record rows. The copy of the
project was made again from the new record, no layout stage ran again
(the GDS merge and the pictures did, since their scripts were copied
anew), and the sign-off command's release bars gave SIGNOFF PASS at
``knn_search`` (28 passed) and ``knn_engine`` (29 passed), the record
check included (17 and 18 items).

The grade and the older releases
--------------------------------

Run 87 was ``make -k grade-signoff`` from a clean checkout of commit
d736237. It gave SIGNOFF PASS at ``knn_search`` (28 passed) and
``knn_engine_eco21`` (30 passed), every grade script passed, and its
DEF files and netlists are run 63's byte for byte (2a026204...,
e7da015f..., 0c293b14... for the DEF files). Flat timing of release 2.1,
now counted from its engine's mean, read +42.3 ps setup and +9.5 ps hold
at the worst corner, and its farthest port register lies 24.1 ps from
the engine's mean in the shift mode at SS and 7.9 ps in the functional
mode.

Run 90 ran ``make flat-timing`` for releases 1.3, 1.2 and 1.0 on run
86's reference builds and for release 2.0 on run 87's. All passed the
window, with the farthest port register at 22.8 ps (1.3), 22.7 ps (1.2),
23.2 ps (1.0) and 24.1 ps (2.0), each in the shift mode at SS; their
setup and hold slacks stayed positive (+53.6 ps setup at SS on release
1.3).

Run 89 ran the test command (``.ci/run``) on a clean clone of commit
716da6a with an empty HOME, beside run 88, and passed in 1,385 s
(``ci: release 1.4 exit 0, release 2.1 exit 0``). CI runs no layout past
the partition's placement, so flat timing and the clock stage are not
part of it. Run 91 ran it again on a clean clone of commit a3f023f,
which holds the documents of this record, and passed in 1,327 s, and
run 93 on a clean clone of commit 0551569, after the self-tests joined
``make signoff``, passed in 1,303 s. The commit after it adds this line
and the table's row only.

Run 92 ran ``make flat-timing-selftest clock-report-selftest`` in the
copies of runs 86 and 87 at commit aecbf6c, because ``make signoff`` did
not call these targets until that commit. On both builds the window
case failed on the port window alone (the register behind ``in_valid``
56.9 ps and 55.8 ps from the engine's mean, one register outside), the
tight case failed setup and hold, and the clock report's bad arrivals
failed, as they must::

    flat_timing: func SS clk_core: 240 port registers, farthest 56.9 ps from the engine's mean 411.3 ps (2909 registers), window 30.0 ps, 1 outside, FAIL
    flat-timing-selftest: 2 passed, 0 failed
    clock-report-selftest: 2 passed, 0 failed

Not run
-------

The older releases' full sign-off targets (``make signoff-release-1.3``
and the rest) were not run again; their flat timing is run 90's. The
clock trim works on the estimate of global routes, and no trim was tried
after detailed routing.

.. ==============================================================
.. 011_timed_simulation.rst   timed netlist runs and mutant draws
.. ==============================================================

011 Release 1.2, timed simulation and further mutant draws
==========================================================

Release 1.2 adds tests and one simulation to release 1.1 and changes no
layout. The testbench runs on the routed netlist of the whole strip with
the delays of its layout (specification, section 11.9), and the
testbench answers the survivors of two further draws of mutants. The
test changes are the patch ``eco/bench_1_2.patch``, applied after
``eco/tile_cycles.patch`` to the copy of the sources, and both levels
are now judged on that bench.

Release 1.0 from a clean checkout
---------------------------------

Run 29 was ``make signoff-release-1.0`` in a clean clone of commit
0dfd86c with an empty build link. It rebuilt both levels of release 1.0
from the committed files in 33 minutes and gave::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.7 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   319.7 ps TNS       0.0 ps, hold WNS     9.3 ps TNS       0.0 ps, PASS
    scan_shift: 48 passed, 0 failed

The record check compared the figures with release 1.0's rows and
passed, and every script of the target passed. The 48 items of the scan
shift report are the eight chains of the partition's netlist, simulated
alone, and the 40 chains of the strip.

Timed simulation
----------------

The delay files come from ``scripts/write_sdf.tcl``, one session for
each level and corner, on the parasitics in ``build/signoff/*/parasitics``
that the sign-off runs extracted. Each session fails on a loaded net
without parasitics and writes the arrival of the reference register that
the engine's constraints chose::

    write_sdf: clk_core counts from u_build.u_prefix.mem_write_data[6]$_DFF_P_/CLK at 361.0 to 378.6 ps
    write_sdf: clk_reg counts from u_reg_bridge.access_wdata[29]$_DFF_P_/CLK at 102.8 to 111.3 ps
    write_sdf: clk_core counts from u_collect.entry[1][2]$_DFFE_PP_/CLK at 195.1 to 203.5 ps
    write_sdf: clk_reg counts from u_reg_bridge.access_addr[6]$_DFF_P_/CLK at 55.8 to 59.8 ps

The first runs, in the working build, found four faults of the set-up
and none of the design. The engine's file ended its wires at the
partition pins, which the simulator does not resolve (844 wires, the
partitions' clock among them), and the partitions' abstract arcs were
applied on top of their netlists. The script now joins the two halves of
each net into one wire and drops the abstract arcs, and every summary
reads all entries applied::

    [sdf] .../SS/knn_engine.sdf (Max, scope knn_strip_tb.dut): cells 12818/12818 matched ...;
          IOPATH 131792 (131792 applied); INTERCONNECT/PORT 33851 (33851 applied, 0 unresolved);
          TIMINGCHECK 123635 (123635 applied); ... parse errors 0
    [sdf] .../SS/knn_search.sdf (Max, scope knn_strip_tb.dut.u_search0): cells 28094/28094 matched ...;
          IOPATH 483264 (483264 applied); INTERCONNECT/PORT 90389 (90389 applied, 0 unresolved);
          TIMINGCHECK 196884 (196884 applied); ... parse errors 0

The reference edges sat 8 ps late while the clocks were placed by the
mean of the early and late arrival. The slow corner now uses the late
arrival and the fast corner the early one, with the maximum and minimum
delays of the files, and no reference edge is off its place. The
testbench's own initial values raised no event, so ``test_mode`` stayed
unknown in ``reset_min``. Last, ``reset_core`` read ``out_valid``
unknown 3,000 cycles after a reset in the ingest phase, at both corners
and at the same cycle. It was traced net by net back through the walker
to a lane without a query, whose exit bound is computed from a query
register reloaded during the reset (review finding R4-01). The RTL takes
one branch there, while the netlist keeps the unknown. Random register
values set by the simulator's own start option did not help, because the
registers go unknown at time 0 while the clock nets are still unknown,
so the runs now shift random bits through the chains first. A first
preload of 480 cycles at one clock failed on setup and hold at
``u_csr.access_rdata``, fed from clk_reg registers across the domains,
and was too short for the partitions' chains of 580. The preload now
takes 640 cycles with the two clocks 5 ns apart. The same run then
showed violations at ``u_stage2`` and ``hold1_n`` of the core reset
synchronizer, which sample an asynchronous release and an asynchronous
assertion by design, and the specification's table of first stages
names them.

Run 30, ``make strip-sim strip-sim-selftest`` in the working build on
the layouts of run 26, gave::

    strip_sim: SS registers    475 s, 208948 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: FF registers    467 s, 208948 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: SS reset_core   355 s, 116836 core cycles, 2 violations at synchronizer first stages, PASS
    strip_sim: FF reset_core   343 s, 116700 core cycles, 3 violations at synchronizer first stages, PASS
    strip_sim: SS reset_min    295 s, 117428 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: FF reset_min    289 s, 117428 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: SS workload     391 s, 62892 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: FF workload     383 s, 62892 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: SS basic        355 s, 54556 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: FF basic        332 s, 54556 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: SS reset_reg    166 s, 55364 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: FF reset_reg    168 s, 55364 core cycles, 0 violations at synchronizer first stages, PASS
    strip_sim: 12 of 12 runs passed
    strip_sim: SS basic        339 s, 55235 core cycles, ... FAIL (no BENCH PASS; 7309 timing-check violations, first:
               ... u_search3.g_lane[1].u_lane.high_low[2][15]$_DFFE_PP_ SDFHx1_ASAP7_75t_R $setup ... limit 21 short by 4)
    strip_sim: 1 of 1 runs at 1 ns caught, as they must be

The last two lines are the self-test at a clk_core period of 1.0 ns. The
second self-test sends one wire of the engine's file to a missing pin,
and its run failed as applied in part. Every run also counted its
reference edges and output changes, for example::

    strip: 116866 reference edges, 0 off their place, 0 output changes inside their windows

The five violations at first stages were these, all at the core reset
synchronizer in the reset cases::

    FF  u_core_reset.u_stage1  $hold  limit 24 ps, short by 2 ps   (RESETN released near the edge)
    FF  u_core_reset.u_stage2  $hold  limit 23 ps, short by 1 ps   (SETN released near the edge)
    SS  u_core_reset.hold1_n   $setup limit 22 ps, short by 3 ps   (assertion through u_stage2)

No timing check fired anywhere else, and no constraint was found to let
a wrong path pass.

Mutant draws
------------

The sign-off command's mutant check was run as a probe with ``--seed 2``
and ``--seed 3`` on both levels, and with the sign-off draw, first with
the testbench of release 1.1 and then with ``eco/bench_1_2.patch``. The
partition's draws mutate ``u_search0`` inside the release 1.1 engine.
Caught of 30 over all modules and of 20 in control logic (bars 26 and
14) were as follows.

=========  ==========  ===========  ===========  ===============  ===============
Level      Draw        All before   All after    Control before   Control after
=========  ==========  ===========  ===========  ===============  ===============
search     sign-off    30           30           19               19
search     seed 2      28           28           18               18
search     seed 3      26           29           19               19
engine     sign-off    30           30           18               18
engine     seed 2      25 (fail)    29           18               19
engine     seed 3      24 (fail)    26           19               19
=========  ==========  ===========  ===========  ===============  ===============

Each survivor and its answer is listed below. A case named as the
answer was seen to fail on its mutant and to pass on the design. The
entries of section 11.5 are argued from the RTL and were not proved.

=======================  ===============================================  ===============================================
Draw, mutant             Mutant                                           Answer
=======================  ===============================================  ===============================================
search sign-off, 91      tag clock gate not forced on in reset            11.5, existing entry
engine sign-off, 93      ``!pick_found`` stuck at 1 (partition choice)    11.5, the choice of partition is free
engine sign-off, 108     ``prefix_start`` kept out of reset               11.5, existing entry
search 2, 15             heap ``count`` resets to 4                       11.5, cleared at every batch start
search 2, 19             ``lane_active[3]`` resets to 1                   11.5, loaded with every batch's last beat
search 2, 91             ``!low_inside[1]`` stuck at 0                    11.5, time only, survives (no test)
search 2, 93             ``square_step`` starts at 1                      11.5, time only, survives (no test)
search 3, 0              home of a below-origin axis written early        11.5, the value is written again before use
search 3, 1              bit 10 of ``nearest`` stuck at 0                 homecell, late exits from cell (3,3,3)
search 3, 12             ``bound[7]`` stuck at 1 in the exit compare      homecell, exit bound at a low face, lane 2
search 3, 19             z write of the clamp to address 3                homecell, queries above the grid on z
search 3, 108            ``coord == plus`` inverted in ``low_face_z``     11.5, time only, survives (no test)
engine 2, 4              ``low_exists[0]`` stuck at 0                     homecell, exit bound at a low face, lane 0
engine 2, 11             ``test_mode_n`` stuck at 1 in the core reset     reset_core, rst_core_n with test_mode high
engine 2, 19             ``origin_x[7]`` stuck at 0 in the quantizer      homecell, queries in turn across a cell face
engine 2, 21             bit 45 of ``base_word`` stuck at 0               11.5, that count bit is always 0
engine 2, 28             bit 12 of the low face distance inverted         homecell, exit bound at a low face, lane 2
engine 2, 90             query clock gate not forced on in reset          11.5, query loaded before use
engine 2, 109            ``low_exists[0]`` stuck at 1                     homecell, late exits beside the grid edge
engine 3, 2              bit 0 of ``home[0]`` inverted in ``> 3``         11.5, the compare reads bit 2 alone
engine 3, 4              BOUND_MIN match inverted for ``multiplicand``    homecell, late exits from cell (3,3,3)
engine 3, 7              batch slot clock gate not forced on in reset     11.5, every slot filled before use
engine 3, 16             ingest ``offset_valid`` stuck at 1               11.5, qualifies flags that are 0 then
engine 3, 18             ``test_mode`` stuck at 0 in the core reset       reset_core, rst_core_n with test_mode high
engine 3, 19             offset SRAM enabled in every cycle               11.5, the extra reads are never used
engine 3, 96             tag clock gate not forced on in reset            11.5, existing entry, another instance
=======================  ===============================================  ===============================================

Several of the new cases catch their mutant only through the cycle
bound, and the thinnest margin is engine 2, no. 109 (3,475 cycles
against a bound of 3,250). Engine seed 3 sits exactly at the bar. The
three survivors marked time only lengthen the search by less than the
cycle bound detects (a trial tile of search 2, no. 93 ran 880 cycles
longer and ended 300 under its bound), and no test catches them. The
twelve bench runs took 19.2 s of wall time together against 20.1 s
before (40 s allowed), and the sign-off bench check passed at 17.1 s.
Under the team's simulator, ``test=reset_core`` of the RTL fails three
assertions in the walker with either testbench (review finding R4-02),
while the sign-off command's run passes.

Sign-off of release 1.2
-----------------------

Run 31 was ``make -k signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 810aab6 with an empty build link, in 46 minutes. It rebuilt
release 1.0's levels, applied the ECO, signed off both levels on the
patched testbench and ran every project script, the timed simulation and
its self-tests last::

    SIGNOFF PASS knn_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.8 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   319.8 ps TNS       0.0 ps, hold WNS     9.3 ps TNS       0.0 ps, PASS
    scan_shift: 48 passed, 0 failed
    strip_sim: 12 of 12 runs passed
    strip_sim: 1 of 1 runs at 1 ns caught, as they must be
    strip_sim: 1 of 1 runs saw the broken wire, as they must

The timed runs gave the same lines as run 30, but for ``reset_core``,
which the patched testbench lengthens (123,588 cycles at SS and 123,444
at FF, 367 s and 364 s). The DEF files and netlists of both levels are
those of run 26 byte for byte. The record rows that moved are the
partition's bench cycles (59,732 to 60,692, because its bench is now the
patched engine's) and the workload power (48.70 to 48.69 mW and 236.70
to 236.63 mW). The sign-off draws caught 30 of 30 and 19 of 20 at the
partition and 30 of 30 and 18 of 20 at the engine, and coverage stood at
99.67% of lines and 99.62% of branches (partition) and 99.66% and 99.60%
(engine). CI (``make ci``) passed on a clean clone of commit e3b144f in
14 minutes.

Run 32 was ``signoff run --release`` on both levels at commit 5a307bd,
which holds run 31's record rows, in the same checkout and on the same
build::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Run 33 was ``make signoff-release-1.0`` at commit 5bf8116 in the same
checkout, which passes ``-D search_design=knn_search`` to the
partition's sign-off since the partition took the patched bench. It
reused the layouts of run 31 and gave SIGNOFF PASS at ``knn_search``
(29 passed) and ``knn_engine`` (30 passed), the record check against
release 1.0 included, and its scripts passed in 27 minutes.

Not run or not checked
----------------------

The typical corner was not simulated. The tests ``edges``, ``homecell``,
``backpressure`` and the three random seeds were not run on the
netlist. The OCV derates and the clock uncertainty of the constraints
are not applied in simulation, and the SRAMs are timed only at their
pins, from their typical views. Each run is single-threaded, 12 run side
by side, and the set took 8 minutes with both self-tests another 8.

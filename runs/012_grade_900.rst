.. ==============================================================
.. 012_grade_900.rst   the 900 MHz grade, trial to sign-off
.. ==============================================================

012 Release 2.0, the 900 MHz grade
==================================

The grade closes the strip at 1.111 ns (specification, section 14). It
is built by ``make grade`` in a patched copy of the project under
``build/grade_900``, so every run below names the state of
``grade_900/grade.patch`` that it used. Slacks are at SS in ps, from the
flow's own report at a stage unless marked (s) for the sign-off command.

Trial
-----

Run 34 placed and routed the partition and placed the engine with
release 1.2's RTL and the grade's constraints (commit 3851b25). The
partition closed in the flow at 18.3 ps after placement and 32 ps after
routing. The worst lane paths at placement were the exit bound's nearest
face and the square's cross product::

    path_groups: g_lane*u_lane.multiplier*     18.3 ps   40 cells  g_lane[3].u_lane.face_distance[1][1] -> multiplier[0]
    path_groups: g_lane*u_lane.high_low*       24.6 ps   17 cells  g_lane[3].u_lane.delta[2][14] -> high_low[2][15]
    path_groups: g_lane*u_lane.distance*       60.4 ps   24 cells  g_lane[2].u_lane.square[2][0] -> distance[32]

Synthesis estimated the partition 50 ps short on the first path
(``FLOW-040 ... the clock of 1111 ps is missed by 50 ps``). The engine's
placement read -3.8 ps, on the partitions' scan outputs to the engine's
scan ports, and 15.0 ps on the tile origin into the quantizer.

RTL change
----------

Run 35 took the RTL change of section 14.3 through both levels. Synthesis
then estimated the partition met with 4 ps to spare, and the paths at
placement moved as below (``scripts/path_groups.tcl`` on each run's
detailed placement; run 34's figures were taken again from a rebuild of
its placement).

==================================  =========  =========
Endpoint group                      Run 34     Run 35
==================================  =========  =========
``multiplier`` (exit bound)         18.3 ps    57.5 ps
``multiplicand`` (exit bound)       26.5 ps    58.6 ps
``high_low`` (square)               24.6 ps    145.3 ps
``high_mid`` (square, new)          n/a        115.9 ps
``square`` (sum)                    93.0 ps    104.6 ps
``distance`` (sum)                  60.4 ps    139.4 ps
``delta`` (subtract)                90.5 ps    124.5 ps
``accept_valid``                    73.1 ps    110.5 ps
``check_exit``                      99.6 ps    57.7 ps
==================================  =========  =========

The exit bound's path fell from 40 to 27 cells. The bench passed all
fifteen items on the changed RTL. Run 35's partition floorplan, sized from
the grade's netlist at 54%, came to 130.356 x 127.44 um, past the locked
outline of 16,510 um2, and the engine's bump feed points no longer
matched the committed ones, so sign-off stopped at ``check-bumps``. The
grade now holds release 1.2's core of 127.926 x 124.74 um, which its
netlist fills to 55.0% at placement.

First sign-off
--------------

Run 36, with the fixed outline, signed off the partition with every
check passing but the record, which had no rows yet::

    SIGNOFF FAIL knn_search (not signed off): 27 passed; failed: record; ...

Its slack read +56.7 ps (s) at SS and its hold +10.2 ps (s) at FF, the
drop 0.404% of VDD against 0.5%, and the mutants 29 of 30 and 19 of 20.
The engine's sign-off, run by hand because make stops after the
partition's failure, read +0.2 ps (s) of setup through the partitions'
views and 2.481% VDD and 2.381% VSS against 2.5%; it failed only levels
and record. Flat timing over the strip failed at -21.9 ps on three
partition scan outputs to the engine's scan ports::

    flat_timing: func  SS setup WNS   -21.9 ps TNS     -41.1 ps, hold WNS    33.2 ps TNS       0.0 ps, FAIL (setup)

The partition's clock to ``scan_out`` took 629 ps, and the engine's
buffers to its port another 134 ps, against an engine budget of half a
period. The partition's scan outputs now take 700 ps (section 14.4). In
run 37, with that budget, the engine's routed slack in the flow went from
-39 to +95 ps and the partition's stayed at +29 ps.

The reset self-test of the netlists missed its bypass on run 36's engine:
the grade's synthesis gave ``ready_q`` a reset of its own behind the gate
that the test ties off. The test now also makes that register shift its
own output in, and catches the bypass (``in_ready unknown``) on the
grade's netlist.

Static drop
-----------

The engine's 2.481% VDD lay at the partitions' feed point. A partition
draws about 74 mA at 900 MHz, and its 624 stack cuts of about 28 ohm each
take about 0.48% of the supply. The grade gives each partition rail 1,248
cuts, four a stack over 312 crossings.

With the 1,248-cut setting the layout of run 38 read 0.503% VDD in the
partition, over its 0.5%, at a clock buffer on the short row beside the
offset SRAM::

    fail drop/VDD: 0.50329 % (at most 0.5), 3.52 mV at _43085_ (112.779, 119.07)

The first M5 strap east of that SRAM lies over its halo, where no row
runs, so the row's rails reach a strap only 4.7 um further on. With the
straps at 2.7 um (run 39) the partition read 0.159% and the engine's
stacks took three cuts each over 611 crossings, 1,833 cuts a rail.

Clock slew
----------

Run 40's partition sign-off failed one pin of the clock check::

    fail slew/func/TT: 65.912 ps (at most 60), u_walker.range_pointer[5]$_DFFE_PP_/CLK; 1 of 4735 pins over

The leaf net ``clknet_leaf_64_clk_core`` held 56 flops in the channel
beside point bank 3 and this one flop in the port band, 30 um east
across bank 3 and the offset SRAM, where the M5 straps now leave fewer
tracks. With sinks clustered within 20 um the tree has 209 leaf buffers
instead of 152, and run 41 passed every check of both levels in the
working build::

    SIGNOFF PASS knn_search: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat_timing: func  SS setup WNS    42.3 ps TNS       0.0 ps, hold WNS    29.8 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   260.3 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps, PASS

Timed simulation
----------------

Run 41's timed runs at 1.111 ns passed 11 of 12::

    strip_sim: SS reset_min    381 s, 133487 core cycles, 97 violations at synchronizer first stages, FAIL (no BENCH PASS;
               10 timing-check violations, first: ... u_reg_bridge.reg_rdata[15]$_DFF_P_ SDFHx1_ASAP7_75t_R $setup ...)
    strip_sim: FF reset_min    321 s, 133487 core cycles, 44 violations at synchronizer first stages, PASS

A rerun of SS ``reset_min`` with a monitor on the register port showed
the bench's error (``reg_ack is not low while the clk_reg logic is in
reset``) at a minimum ``rst_reg_n`` pulse that reached the pin at
100,819.0 ns, about 0.3 ns before the clk_reg edge. The hold stage of the
synchronizer took the next edge, a pending access completed in between
and ``reg_ack`` rose at 100,830 ns, one clk_reg cycle before the reset
took effect at the second edge after the fall. The ten ``reg_rdata``
violations lie in the scenario of a clk_core reset in each cycle of a
read, where the reset reloads the read data during the capture. Both are
listed with their reasons as Design Review R5-05 and R5-06.

The self-test at 1.0 ns, which release 1.2 used, passed the bench with
no timing-check violation, and so did a run at 0.9 ns. Release 1.2's
self-test had failed on the ``high_low`` registers, the 8x8 cross
product, which the grade splits, and every path that switches in every
cycle now keeps over 100 ps of slack at 1.111 ns, without the
uncertainty and derates that the runs leave out. At 0.8 ns, with inputs
0.2 ns after the edge, the run failed with 4,508 setup violations, the
first at a lane's ``low_low`` register, so the grade's self-test runs
there.

``reset_core`` from unknown registers, without the scan preload, passed
at SS and at FF (``make strip-sim-power-on``), where release 1.2's
netlist had read ``out_valid`` unknown 3,000 cycles after the reset::

    strip_sim: SS reset_core   516 s, 126634 core cycles, 47 violations at synchronizer first stages, PASS
    strip_sim: FF reset_core   436 s, 126652 core cycles, 11 violations at synchronizer first stages, PASS
    strip_sim: 2 of 2 runs passed

Release 1.2 after the grade
---------------------------

Run 42 was ``make -k signoff`` in a clean clone of commit d0c6d20 with
an empty build link, after the grade's make include and the changed
self-test of the netlist reset simulation had been added. It took 51
minutes and gave::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.8 ps TNS       0.0 ps, PASS
    reset_xsim selftest: 2 passed, 0 failed
    strip_sim: 12 of 12 runs passed

The DEF files and netlists of ``knn_search``, ``knn_engine`` and
``knn_engine_eco`` equal those of run 31 byte for byte; the GDS files
differ in their time stamps.

Run 45 was ``make signoff-release-1.0`` in the same checkout, pulled to
commit f9531ea, on the build of run 42, in 32 minutes::

    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.7 ps TNS       0.0 ps, PASS
    scan_shift: 48 passed, 0 failed

Clean build of the grade
------------------------

Run 43 was ``make -k grade-signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 1010331 with an empty build link, in 58 minutes. The
layouts, sign-off
figures and timed runs equal those of run 41::

    SIGNOFF PASS knn_search: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat_timing: func  SS setup WNS    42.3 ps TNS       0.0 ps, hold WNS    29.8 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   260.3 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps, PASS
    clock-report: 19 passed, 0 failed
    scan_shift: 48 passed, 0 failed
    strip_sim: 11 of 12 runs passed
    strip_sim: 1 of 1 runs at 0.8 ns caught, as they must be
    strip_sim: 1 of 1 runs saw the broken wire, as they must

The lock has nothing to compare in the copy and was compared in the
project's root first (``LOCK PASS``). The sign-off command wrote the
record rows that ``grade_900/signoff.csv`` now holds. The grade's results
against the release are summarized below.

================================  ===============  ===============
Figure                            Release 1.2      Release 2.0
================================  ===============  ===============
clk_core period                   1.25 ns          1.111 ns
Setup, partition (s)              +65.5 ps         +50.1 ps
Setup, engine (s)                 +108.5 ps        +63.0 ps
Setup, flat over the strip        +53.6 ps         +42.3 ps
Hold, flat over the strip (FF)    +9.3 ps          +9.5 ps
Clock insertion at SS             387 ps           355 ps
Skew over the strip at SS         33.9 ps          35.1 ps
Drop, partition VDD / VSS         0.289 / 0.269%   0.153 / 0.257%
Drop, engine grid VDD / VSS       2.321 / 2.227%   1.974 / 2.148%
Power, partition / engine         48.7 / 236.6     52.2 / 253.1 mW
Placed cells, partition / engine  28,174 / 12,897  29,317 / 12,872
================================  ===============  ===============

Not run on the grade: the timed simulation at TT and of the other six
tests, as for release 1.2.

Run 44 was ``make grade-release`` in the same checkout, pulled to commit
7f78ad3, which holds run 43's record rows in ``grade_900/signoff.csv``.
The copy was made again from the new commit and only the GDS files and
pictures were written again, by their dates::

    LOCK PASS
    SIGNOFF PASS knn_search: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS knn_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's exit bound test ran in the same copy::

    lane_bound: 4036 cases, 0 failed
    check_lane_bound: PASS
    check_lane_bound selftest: high face bit 7 fault caught (lane_bound: 4036 cases, 642 failed)

Assertions across a core reset
------------------------------

The RTL's ``test=reset_core`` was run under the team's simulator
(``tools/simulate.sh`` with the engine's design files, the SRAM models
and the kit's cell models) on the grade's sources of run 43 at 1.111 ns
and on release 1.2's patched sources of run 42 at 1.25 ns::

    grade:        exit 0, BENCH PASS, no assertion failure (also reset_min and basic)
    release 1.2:  exit 1, BENCH PASS, three failures of walker.sv:564 (Design Review, R4-02)

This run is not part of a make target; the sign-off command's bench
runs the same tests in Verilator on every sign-off.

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

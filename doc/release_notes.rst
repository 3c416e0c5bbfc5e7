.. ==============================================================
.. release_notes.rst   releases of knn_engine and their sign-off
.. ==============================================================

=============
Release Notes
=============

``knn_engine`` is built on ASAP7 from RVT and LVT cells as one hardened
partition, ``knn_search``, placed four times beside the engine region in
a 5:1 strip with 43 SRAM macros. Releases 1.0 to 1.4 run ``clk_core`` at
800 MHz (1.25 ns at SS), and releases 2.0 and 2.1 are a grade of the
same strip at 900 MHz (1.111 ns at SS). Release 1.0 is built from the committed
sources. Every later release applies its patches to a copy of them, so
the released files are not edited and each release can still be built
as it was released.

The releases are listed below with the commit and the runs that signed
them off. Each measured figure in these notes names the run of the Run
Table that made it. "Sign-off" is the sign-off command, and "flat" the
project's flat timing and clock scripts over the whole strip.

=======  ========  ==============================  =======  ======  ============================
Release  clk_core  Levels                          Commit   Runs    State
=======  ========  ==============================  =======  ======  ============================
1.0      800 MHz   ``knn_search``, ``knn_engine``  1d3a157  18, 19  signed off
1.1      800 MHz   ``knn_search``,                 6df16c2  26, 27  signed off
                   ``knn_engine_eco``
1.2      800 MHz   ``knn_search``,                 810aab6  31, 32  signed off
                   ``knn_engine_eco``
2.0      900 MHz   ``knn_search``, ``knn_engine``  1010331  43, 44  SIGNOFF PASS at both levels,
                   in the grade's copy                              not signed off in full
1.3      800 MHz   ``knn_search``,                 5377814  52, 54  signed off
                   ``knn_engine_eco13``
2.1      900 MHz   ``knn_search``,                 e644788  63, 65  signed off
                   ``knn_engine_eco21``,
                   in the grade's copy
1.4      800 MHz   ``knn_search``, ``knn_engine``  222d20e  78, 79  signed off
                   in release 1.4's copy
=======  ========  ==============================  =======  ======  ============================

1 Release 1.0
=============

1.1 Content
-----------

Release 1.0 is the design of the specification as first built, with the
partition ``knn_search`` and the top level ``knn_engine``. Every later
release starts from its committed RTL, testbench, constraints and flow
scripts.

1.2 Build and sign-off
----------------------

``make backend`` builds both levels to GDS, the partition first and then
the engine against the routed partition's views. At the release, ``make
signoff`` rebuilt every level, ran the sign-off command on both and then
the project's own scripts, and built the hand-off views with their check
and self-test. ``SIGNOFF_FLAGS=--record`` writes the run's figures to
``runs/signoff.csv``, and ``SIGNOFF_FLAGS=--release`` applies the
release bars, under which the record check compares every main figure
with those rows.

Since later releases took over ``make signoff``, ``make
signoff-release-1.0`` builds and signs off release 1.0 as released, with
its own testbench, configuration and scripts, in folders of its own
under ``build/release_1.0/``.

1.3 Runs and commits
--------------------

Runs 12 and 13 were the first full sign-off runs, from commit 280784f.
The partition failed gatesim and record, and the engine failed ir,
levels and record (run record *First full sign-off runs*). Runs 14 to 17
fixed them, as run record *Closure to SIGNOFF PASS* describes.

The runs that signed off release 1.0, and those that built it again as
later releases were added, are listed below with the number of checks
that passed at each level.

===  =======  =================================  ========================  ==========  ==========
Run  Commit   Command                            Build                     knn_search  knn_engine
===  =======  =================================  ========================  ==========  ==========
18   1d3a157  ``make -k signoff``, ``--record``  clean checkout, empty     PASS, 28    PASS, 29
                                                 build folder
19   35c821b  sign-off command, ``--release``    run 18's                  PASS, 29    PASS, 30
28   d459e2d  ``make -k signoff-release-1.0``    working build             PASS, 29    PASS, 30
29   0dfd86c  ``make signoff-release-1.0``       clean clone, empty build  PASS, 29    PASS, 30
                                                 link, 33 minutes
33   5bf8116  ``make signoff-release-1.0``       run 31's, 27 minutes      PASS, 29    PASS, 30
45   f9531ea  ``make signoff-release-1.0``       run 42's, 32 minutes      PASS, 29    PASS, 30
53   febabdc  ``make signoff-release-1.0``       a copy of run 51's        PASS, 29    PASS, 30
69   0923b88  ``make signoff-release-1.0``       a copy of run 64's        PASS, 29    PASS, 30
===  =======  =================================  ========================  ==========  ==========

Release 1.0 is run 18 with its release runs, run 19. Commit 35c821b
holds run 18's record rows, and the checkout was moved to it with no
change to a source or a built file. Every run from 28 on included the
record check against release 1.0's rows, and every script of the target
passed in it. Run 28 was made in the working build and not repeated from
a clean checkout until run 29. Run 33 followed the partition's move to
the patched testbench of release 1.2, while release 1.0 kept its own,
run 45 the addition of the grade and run 53 that of release 1.3.

1.4 Layouts
-----------

The partition ``knn_search`` and the engine ``knn_engine`` are the
layouts of release 1.0. Releases 1.1 to 1.3 keep the partition as it
is. Release 1.1's ECO starts from the routed engine of release 1.0, and
release 1.3's from that of release 1.1. The layouts of runs 14 and 18
came out as those of runs 12 and 13, so timing, area and the Vt mix did
not move. The DEF files and netlists of both levels are the same byte
for byte in the builds of runs 31, 42 and 52, and their digests are
given in section 5.4.

The picture of the routed strip, ``doc/layout_strip.png``, is generated
by ``scripts/layout_picture.py`` from the engine's final DEF (``make
pictures``). It was first made at commit 280784f, and the layout of
commit 1d3a157 gives the same file byte for byte.

1.5 Results
-----------

The figures of release 1.0 come from run 18 (commit 1d3a157), as given
by run records *Closure to SIGNOFF PASS*, *Release 1.0* and *Release
1.1, the TILE_CYCLES ECO*, and are compared with their targets below.

==============================  =====================  =================================================  ========================
Target                          Limit                  Measured                                           Run
==============================  =====================  =================================================  ========================
clk_core at SS, 0.63 V, 100 C   1.25 ns                setup slack +65.5 ps (partition), +108.1 ps        run 18, sign-off slack;
                                                       (engine), +53.6 ps flat                            flat timing
Hold, every corner and mode     0 ps                   +10.3 ps (partition), +9.1 ps (engine),            run 18, sign-off slack;
                                                       +9.3 ps flat                                       flat timing
Skew over the strip             100 ps                 33.9 ps at SS                                      run 18, flat clock
                                                                                                          report
Partition starting utilization  54%                    55.9% routed                                       run 18
Outline, engine                 84,600 um2             84,594 um2                                         run 18
Static IR drop, partition       0.5%                   0.289% (estimate)                                  run 18, sign-off ir
Static IR drop, engine grid     2.5%                   2.321% VDD, 2.226% VSS (estimate)                  run 18, sign-off ir
RVT share                       at least 30%           87.6% engine's own cells, 78.1% of the 125,277     run 18, Vt report
                                                       instances of the whole strip
SLVT instances                  0                      0 in every delivered netlist and GDS               run 18, Vt report
Stream throughput               0.98 points per cycle  1.000                                              run 18, bench workload
Build throughput                0.98 points per cycle  1.0000 (704 points over 704 cycles)                no run named
Engine own instances            about 18,000           8,282 cells synthesized, 12,581 placed             run 18, sign-off size
Mutants caught, sign-off draw   85%, 70% in control    30 of 30 at both levels, 19 and 18 of 20 in        run 18, sign-off mutants
                                                       control (partition, engine)
Power on the workload                                  48.7 mW per partition, 236.6 mW engine (estimate)  run 18, sign-off power
==============================  =====================  =================================================  ========================

The build figure is the one that run record *Closure to SIGNOFF PASS*
gives for the figure tiles as changed for release 1.0, with one batch on
each partition and 64 points in shell 1. The record names no run for it.

1.6 Misses and limits
---------------------

The following checks and cases were not run, not applicable or not met
in release 1.0:

* Not applicable at both levels: frozen (no ECO), antenna (the kit has
  no antenna rules), rebuilt (no committed view is compared) and faults
  (no project-specific fault is listed). Levels is not applicable at the
  partition, which holds no hardened block.
* Gate-level simulation with cell delays was not run, because no check
  asked for it. Release 1.2 added it (section 3).
* The SRAM timing views are typical only, so slack on SRAM paths, power
  and IR drop are estimates (Integration Notes, section 9).
* The DRC deck ran on the sample of windows that the sign-off command
  chooses, 37 of 182 at the partition (run 18).
* Three mutants of the sign-off draw survive, with reasons argued from
  the RTL in the specification, section 11.5: partition no. 91 (a tag
  clock gate not forced on in reset), and engine nos. 93 (the free
  choice of partition for a batch) and 108 (``prefix_start`` kept out of
  reset, reloaded from the second reset edge on).
* The four-state reset simulation of the routed netlists passes the
  power-on that the interface allows, with both pins low from the start.
  From an unknown state with both pins high, which Interface
  Specification, section 9.1, excludes, the clk_core half of the
  register handshake leaves reset before the clk_reg request is reset,
  and the gate-level run reads unknown control outputs at lags 0 and -16
  on the netlists of releases 1.0 and 1.1. The RTL run hides this.
* The register port faults that release 1.3 removes lie in the RTL that
  every release shares (section 5.1).

1.7 Hand-off
------------

``make handoff-release-1.0`` collects release 1.0's views under
``build/release_1.0/handoff/``. For each level they are the GDS (with the
partitions merged at the top), LEF, Liberty at SS, TT and FF, the routed
netlist, SPEF and the SDC of each mode. The technology set-up script
comes with its listing of the kit's libraries, LEF and cell lists, which
names no SLVT view or cell, and the Vt report counts every delivered
netlist and GDS. In run 18 the hand-off check passed 24 items at the
partition and 25 at the engine, and its self-test passed.

2 Release 1.1
=============

2.1 Change
----------

Release 1.1 adds the read-only register TILE_CYCLES at 0x01C, which
counts the clk_core cycles of the last or current tile (Interface
Specification, section 6.4). It is made as a functional ECO on the
routed engine of release 1.0 (specification, section 12), and the ECO
engine is signed off as ``knn_engine_eco``. The RTL, testbench and model
changes are held in ``eco/tile_cycles.patch``, which is applied to a
copy of the released sources. Only the engine's ``csr`` changes.

The patched engine synthesizes to 8,491 cells, against 8,282 in release
1.0. The cones of its 32 new registers (``u_csr.tile_cycles``) and 32
changed ones (``u_csr.access_rdata``) hold 275 gates and 32 flops, so
the patch has 307 cells.

2.2 Build and sign-off
----------------------

``make eco`` applies the patch to a copy of the sources and runs the ECO
stage on the routed release 1.0 engine (``build/knn_engine/10_finish.odb``).
At the release, ``make signoff`` built release 1.0's two levels, applied
the ECO, signed off ``knn_search`` and the ECO engine and ran every
project script on the ECO layout. ``make eco-pictures`` draws the cells
of the ECO.

Release 1.1 has no sign-off target of its own now. Its layouts are
those of release 1.2, which ``make signoff-release-1.2`` builds and
judges on release 1.2's testbench (section 3.2).

2.3 Runs and commits
--------------------

The runs of the ECO and its sign-off are listed below.

===  ========================  ==========================================  =============================
Run  Commit and build          What ran                                    Result
===  ========================  ==========================================  =============================
20   working build             ECO stage                                   stopped, see below
21   working build             ECO stage                                   stopped, 27 start cells moved
22   working build             ECO stage                                   completed
23   working build             sign-off command on the ECO configuration,  29 passed, levels and record
                               release 1.0's testbench                     failed
24   b1c1540, clean checkout   ``make -k signoff``, ``--record``           SIGNOFF PASS at both levels,
                                                                           skew over the strip 79.5 ps
25   working build             ECO stage and flat timing                   skew 33.9 ps
26   6df16c2, clean checkout,  ``make -k signoff``, ``--record``           PASS, 28 and PASS, 30
     31 minutes
27   16a45a7, run 26's build   sign-off command, ``--release``             PASS, 29 and PASS, 31
===  ========================  ==========================================  =============================

Run 20 stopped on a cone inverter whose nets all had over 12 pins, so
the placement by the mean of neighbours found none for it. Wide nets now
pull a cell that has no other placed neighbour. Run 21 stopped on its
own check, because the timing repair moved 27 start cells (hold buffers,
port buffers and gates next to the edits) although they were marked not
to be touched. The start cells are now also locked during the repair.
Run 23 found no run of the partition's own on its GDS, because the
partition had been rebuilt, and no record row for ``knn_engine_eco``.
Both are answered by a whole ``make signoff``.

In run 24 four new flops (bits 5, 6, 21 and 30) arrived at 308 ps,
against 361 to 368 ps for the others, because their clock peer sat on a
leaf net that also drives eight leaf buffers. The stage now takes as
clock peers only scan flops on nets that drive registers alone (2,390 of
2,413). Run 25 repeated the stage in the working build, and the repair
needed 128 changed cells instead of 172. A release run that had started
on run 24's build was stopped when the fault was found.

Release 1.1 is run 26 at commit 6df16c2, with its release runs, run 27,
at commit 16a45a7, which holds run 26's record rows. CI (``make ci``)
passed on a clean clone of commit 16a45a7 in 15 minutes. The runs are
described in run record *Release 1.1, the TILE_CYCLES ECO*.

2.4 Layouts
-----------

The partition and release 1.0's engine are unchanged. The ECO engine
``knn_engine_eco`` is the routed release 1.0 engine with the patch's
cells copied in and the dead cells removed. The sign-off command's
frozen check of run 26 read 379 cells added, 63 removed, 0 resized, 0
moved and 636 nets rerouted. The 63 removed cells are the read
multiplexer of release 1.0 and the 16 tie cells that held
``access_rdata[31:16]`` low. The longest engine chain is now chain 4
with 431 flops, against 399 in release 1.0.

The DEF files and netlists of run 31 are those of run 26 byte for byte,
and runs 42 and 52 gave them again, with the digests of section 5.4.
``doc/eco_cells.png`` (``make eco-pictures``, run 26) shows the register
block of the ECO layout, with the 32 new flops and the 275 copied cone
cells in colours of their own. It differs from the picture of release
1.0 only in those cells inside the engine region.

2.5 Results
-----------

The figures of release 1.1 come from run 26 (commit 6df16c2). Release
1.2 has the same layouts, and run 31 measured these figures again. They
are compared with their targets below.

=======================================  =============================  ======================================================  ================================
Target                                   Limit                          Measured                                                Run
=======================================  =============================  ======================================================  ================================
clk_core at SS, 0.63 V, 100 C            1.25 ns                        setup slack +65.5 ps (partition), +108.5 ps             run 26, sign-off slack;
                                                                        (engine), +53.6 ps flat                                 flat timing
Hold, every corner and mode              0 ps                           +10.3 ps (partition), +9.1 ps (engine), +9.3 ps flat    run 26, sign-off slack;
                                                                                                                                flat timing
Clock insertion at SS                    595 ps                         387 ps latest clock pin                                 run 26, flat clock report
Skew over the strip                      100 ps                         33.9 ps at SS                                           run 26, flat clock report
Skew inside a partition                  50 ps                          20.0 ps at SS                                           run 26, flat clock report
Engine registers against the partitions  50 ps                          4.8 ps at SS                                            run 26, flat clock report
Partition starting utilization           54%                            54.7% placed, 55.9% routed                              run 26, floorplan check;
                                                                                                                                sign-off placement
Outline, partition                       16,510 um2                     16,508 um2 (130.086 x 126.9 um)                         run 26, sign-off goals
Outline, engine                          84,600 um2                     84,594 um2 (644.672 x 131.22 um, 4.9:1)                 run 26, sign-off goals
Static IR drop, partition                0.5%                           0.289% VDD, 0.269% VSS (estimate)                       run 26, sign-off ir
Static IR drop, engine grid              2.5%                           2.321% VDD, 2.227% VSS (estimate)                       run 26, sign-off ir
RVT share per level                      at least 30%                   77.0% partition, 87.9% engine's own cells, 78.1%        run 26, Vt report
                                                                        whole strip (final GDS)
SLVT instances                           0                              0 in every netlist and GDS                              run 26, Vt report
Build throughput                         0.98 points per cycle          1.000                                                   run 26, bench workload
Stream throughput                        0.98 points per cycle          1.000                                                   run 26, bench workload
Partition instances                      about 27,000                   25,223 logic cells synthesized, 28,174 placed           run 26, sign-off size, Vt report
Engine own instances                     about 18,000                   8,481 logic cells synthesized, 12,897 placed            run 26, sign-off size, Vt report
Whole strip                              about 126,000 and 43 SRAMs     125,593 placed instances and 43 SRAM macros             run 26, Vt report of the merged
                                                                                                                                GDS
ECO: start cells moved                   0                              0                                                       run 26, sign-off frozen
ECO: cells added                         614, twice the 307-cell patch  379                                                     run 26, sign-off frozen
ECO: cells removed                       only the changed cones (63)    63, all in the release cones of ``u_csr.access_rdata``  run 26, sign-off frozen
Power on the workload                                                   48.7 mW per partition, 236.7 mW engine (estimate)       run 26, sign-off power
=======================================  =============================  ======================================================  ================================

The equivalence proof of the ECO netlist, the four-state reset
simulation and the TILE_CYCLES proof (all five properties proved, the
top value covered) passed in run 26, as did scan shift (48 of 48), the
clock report (19 passed) and the hand-off check.

2.6 Misses and limits
---------------------

The following checks and cases were not run, not applicable or not met
in release 1.1:

* Not applicable: antenna, rebuilt and faults at both levels, as in
  release 1.0, and frozen and levels at the partition.
* A read of TILE_CYCLES during a tile is checked only within its request
  and acknowledge window, about 40 clk_core cycles.
* A second draw of mutants (``--seed 2``, a probe and not the sign-off
  draw) caught 25 of 30, one under the bar, with the same seven
  survivors as the release 1.0 testbench and none in the new logic.
  Release 1.2 takes up this draw and a third (section 3).
* The four-state reset case of section 1.6, from an unknown state with
  both pins high, reads unknown on the ECO netlist too.
* No gate-level simulation with cell delays was run, and the SRAM views
  are typical only, so SRAM paths, power and IR drop are estimates.
* The register port faults that release 1.3 removes are present
  (section 5.1).

2.7 Hand-off
------------

At the release, ``make handoff`` delivered the views of ``knn_search``
and ``knn_engine_eco`` in the set of section 1.7 (hand-off check of the
engine 25 of 25 in run 26). The same layouts are now delivered as
release 1.2's views by ``make handoff-release-1.2`` under
``build/release_1.2/handoff/`` (Integration Notes, section 2).

3 Release 1.2
=============

3.1 Change
----------

Release 1.2 changes tests only (specification, section 13). The design
and the layouts of both levels are those of release 1.1. It adds two
things:

* A timed gate-level simulation of the whole strip (specification,
  section 11.9). The routed ECO engine's netlist runs with the routed
  partition netlist in each of its four ``knn_search`` instances and
  with delay files of both levels at SS and FF, which are written from
  the parasitics that the sign-off command extracts. The testbench is
  clocked at 800 and 100 MHz, and its ports are driven and sampled at
  the port budgets. Its two self-tests run the strip at a clk_core
  period of 1.0 ns and send one wire of the engine's delay file to a
  missing pin, and both must fail.
* The testbench patch ``eco/bench_1_2.patch``, applied after
  ``eco/tile_cycles.patch`` to the copy of the sources. It answers the
  survivors of two further draws of mutants (``--seed 2`` and ``--seed
  3``), and both levels are now judged on the patched testbench.

3.2 Build and sign-off
----------------------

At the release, ``make signoff`` built release 1.0's levels, applied the
ECO, signed off both levels on the patched testbench and ran every
project script, with the timed simulation and its self-tests last. With
release 1.3 in place, ``make signoff`` builds release 1.2's levels on
the way and judges release 1.3. ``make signoff-release-1.2`` builds and
judges release 1.2 as it was released, with its own configuration and
scripts, in folders of its own under ``build/release_1.2/``.

``make strip-sim`` runs the timed simulation and ``make
strip-sim-selftest`` its self-tests. Each run is single-threaded and
has a time-out of an hour. The twelve runs go side by side in about 8
minutes on 12 cores, and both self-tests take another 8. The timed runs
take their delay files from the sign-off runs' parasitics, so they run
after them.

In CI (``make ci-release`` with release 1.2's settings, part of ``make
ci``) release 1.2 is checked by the reference model's self-test and that
of the patched model, the sign-off command's lock, design, bench,
coverage and mutant checks on the partition and on the release 1.1
engine, synthesis and its equivalence proofs, and the partition's flow
from floorplan through detailed placement with the placement gate
(unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies). The equivalence proof of the placed
partition, the floorplan and scan target check, the Vt report, the
four-state reset simulation of the patched RTL, the TILE_CYCLES proof
and the early sign-off of both levels follow. Each of the project's own
checks runs together with the bad input that it must reject. The layouts
and the timed runs are not part of CI.

3.3 Runs and commits
--------------------

The runs of release 1.2 and those that built it again later are listed
below with the number of checks that passed at each level.

===  =======================================  =====================================  ==========  ==============
Run  Commit and build                         Command                                knn_search  knn_engine_eco
===  =======================================  =====================================  ==========  ==============
30   working build, layouts of run 26         ``make strip-sim strip-sim-selftest``  n/a         n/a
31   810aab6, clean clone, empty build link,  ``make -k signoff``, ``--record``      PASS, 28    PASS, 30
     46 minutes
32   5a307bd, run 31's build                  sign-off command, ``--release``        PASS, 29    PASS, 31
42   d0c6d20, clean checkout, empty build     ``make -k signoff``                    PASS, 29    PASS, 31
     link, 51 minutes
55   5377814, a copy of run 52's build        ``make signoff-release-1.2``           PASS, 29    PASS, 31
68   0923b88, a copy of run 64's build        ``make signoff-release-1.2``           PASS, 29    PASS, 31
===  =======================================  =====================================  ==========  ==============

The first timed runs in the working build found four faults of the
simulation's set-up and none of the design. Run 30 then gave the timed
results of section 3.5 on release 1.1's layouts.

Release 1.2 is run 31 at commit 810aab6, which rebuilt release 1.0's
levels, applied the ECO and passed every project script, the timed
simulation included, with its release runs, run 32, at commit 5a307bd,
which holds run 31's record rows. CI (``make ci``) passed on a clean
clone of commit e3b144f in 14 minutes. The runs are described in run
record 011.

Run 42 followed the addition of the grade. Its record check against run
31's rows passed, and every project script passed. Run 55 followed the
addition of release 1.3. Its record check against run 31's rows passed,
every script of release 1.2 passed, and the timed simulation ran 12 of
12 with both self-tests caught.

3.4 Layouts
-----------

The layouts are those of release 1.1. The DEF files and netlists of run
31 are those of run 26 byte for byte. In run 42 the DEF files and
netlists of all three layouts (``knn_search``, ``knn_engine`` and
``knn_engine_eco``) were those of run 31 byte for byte, and the GDS
files differed only in their time stamps. Release 1.3's clean build (run
52) gave release 1.2's DEF files and netlists byte for byte again, with
the digests of section 5.4.

3.5 Results
-----------

The layout figures of section 2.5 (run 26) hold for release 1.2, and run
31 measured them again. The figures that release 1.2's tests add, and
those that its testbench changed, are compared with their targets below.

======================================  ========================  ===========================================  =========================
Target                                  Limit                     Measured                                     Run
======================================  ========================  ===========================================  =========================
Coverage                                90%                       99.7% lines, 99.6% branches at both levels   run 31, sign-off coverage
Mutants caught, sign-off draw           85%, 70% in control       100%, 95% (partition); 100%, 90% (engine)    run 31, sign-off mutants
Mutants caught, draws 2 and 3 (probes)  26 and 14 of 30 and 20    partition 28/18, 29/19; engine 29/19, 26/19  record 011
Timed netlist runs, SS and FF           BENCH PASS, no violation  12 of 12, violations only at synchronizer    run 31, timed simulation
                                                                  first stages
Power on the workload                                             48.7 mW per partition, 236.6 mW engine       run 31, sign-off power
                                                                  (estimate)
======================================  ========================  ===========================================  =========================

In detail, coverage stood at 99.67% of lines and 99.62% of branches at
the partition and 99.66% and 99.60% at the engine, and the sign-off
draws caught 30 of 30 and 19 of 20 at the partition and 30 of 30 and 18
of 20 at the engine (run 31). The record rows that moved from run 26 are
the partition's bench cycles (59,732 to 60,692, because its bench is now
the patched engine's) and the workload power (48.70 to 48.69 mW and
236.70 to 236.63 mW).

The timed runs are the six tests ``registers``, ``reset_core``,
``reset_min``, ``workload``, ``basic`` and ``reset_reg`` at SS and at
FF. In run 30 every run passed, and the five timing-check violations
were all at the core reset synchronizer in the reset cases, which
samples an asynchronous release and assertion by design. No timing
check fired anywhere else. Run 31 gave the same lines, except that the
patched testbench lengthens ``reset_core`` to 123,588 cycles at SS and
123,444 at FF. In run 30 the self-test at 1.0 ns failed, as it must, on
7,309 timing-check violations, the first at a lane's ``high_low``
register.

3.6 Misses and limits
---------------------

The following faults, limits and unchecked cases hold for release 1.2:

* The register port's faults that release 1.3 removes are in release
  1.2 too (run 50). A clk_core reset across a read's capture can return
  a mixed word with setup violations on ``reg_rdata`` (R5-06, against
  Interface Specification, section 9.4), and a minimum ``rst_reg_n``
  pulse just after a write is performed makes it performed twice
  (R6-04). The release's own timed runs never met them, because they
  keep one phase between the clocks.
* The SRAM timing views are typical only, so figures on SRAM paths,
  power and IR drop are estimates. In the timed simulation the SRAMs are
  timed only at their pins, from those views.
* The timed simulation does not apply the OCV derates or the clock
  uncertainty and does not run the typical corner. It runs six of the
  twelve tests, so ``edges``, ``homecell``, ``backpressure`` and the
  three random seeds are not run on the netlist. It starts from random
  registers loaded through the scan chains, except in ``reset_min``,
  because from unknown registers the netlist keeps an unknown that the
  RTL hides (Design Review, R4-01).
* Every draw of mutants passes its bars, but 16 survivors of the six
  draws have no test. Thirteen change no port, with reasons in the
  specification, section 11.5 (three of the sign-off draws, as before,
  and ten of the new draws), argued from the RTL and not proved. One of
  them, the lane's query clock gate, may still shift a walk within the
  cycle bound (Design Review, R4-01). Three (search seed 2, nos. 91 and
  93, and seed 3, no. 108) only lengthen the search by less than the
  cycle bound detects. Engine seed 3 sits exactly at the bar (26 of 30).
  Run record 011 lists every survivor. The thinnest margin of a new case
  is engine seed 2, no. 109, caught at 3,475 cycles against a bound of
  3,250.
* Under the team's simulator, ``test=reset_core`` of the RTL fails three
  walker assertions whose look-back crosses a core reset (Design Review,
  R4-02), although the bench passes. The sign-off command's run passes.
  The released RTL is not changed for it.
* The four-state gate-level reset simulation passes the power-on that
  the interface allows, with both pins low from the start. From an
  unknown state with both pins high, which it excludes, the register
  handshake leaves reset unknown (section 1.6). A TILE_CYCLES read during
  a tile is checked only within its request and acknowledge window.

3.7 Hand-off
------------

``make handoff-release-1.2`` collects release 1.2's views, those of
``knn_search`` and of the release 1.1 engine, under
``build/release_1.2/handoff/``, in the set of section 1.7.

4 Release 2.0, the 900 MHz grade
================================

4.1 Change
----------

Release 2.0 closes the same strip with ``clk_core`` at 1.111 ns (900 MHz)
at SS, and every other requirement is unchanged (specification, section
14). It is a derivative and not an ECO. ``grade_900/grade.patch`` holds
all of its changes, which are these:

* The lane's RTL. The nearest face of the exit bound is found by a tree
  of three compares instead of a chain of five, and the square's cross
  product is taken as two 8x4 products. The nine-cycle pipeline and the
  one-cycle accept and exit decisions are unchanged.
* The two findings of the last review. A lane without a query has its
  exit bound at once (Design Review, R4-01), and the walker's assertions
  look back only over cycles out of reset (R4-02).
* The constraints and budgets at 900 MHz (specification, section 14.4),
  with 700 ps on the partition's scan outputs for the engine's wires.
* The floorplan. Release 1.2's partition outline is held fixed, the M5
  straps in the partition are 2.7 um apart, each stack from the engine's
  mesh to a partition rail has three cuts, and the clock tree's leaves
  are clustered within 20 um.

4.2 Build and sign-off
----------------------

Release 2.0 was built and judged by ``make grade-signoff`` until release
2.1 took that target over. Its own targets are now ``make
grade-signoff-2.0``, ``make grade-release-2.0`` and ``make
grade-handoff-2.0``, which write the scripts' results into folders of
their own under ``build/grade_900/build/release_2.0/``. The target
copies the released files to ``build/grade_900/src``, applies the patches of releases 1.1 and 1.2 and
then ``grade_900/grade.patch``, and lays out both levels anew from the
patched RTL in ``build/grade_900/build``. It runs the sign-off command on
``knn_search`` and ``knn_engine`` there and then the same project
scripts as ``make signoff``, with the timed simulation at 1.111 ns, its
self-test at 0.8 ns, and ``reset_core`` once more from unknown registers
(``make strip-sim-power-on``). The lock is compared first, in the
project's root, because the copy has no lock to compare. The released
files are not edited, so releases 1.0 to 1.2 still build as released.

``SIGNOFF_FLAGS`` passes on as for ``make signoff``. After a
``--record`` run, ``make grade-record`` copies the copy's record to
``grade_900/signoff.csv``, and ``make grade-release`` runs the release
runs. ``make grade`` stops at the GDS, ``make grade-pictures`` draws the
strip and ``make check-lane-bound`` runs the lane's exit bound test.

In CI (``make grade-ci``, part of ``make ci``) the lock is compared
first. Then, in the grade's copy, the reference model's self-test, the
sign-off command's design, bench, coverage and mutant checks at both
levels, synthesis and its equivalence proofs at both levels, and the
partition's flow through detailed placement with the placement gate
run. The equivalence proof of the placed partition, the floorplan and
scan target check, the Vt report, the early sign-off of both levels, the
four-state reset simulation of the RTL, the TILE_CYCLES proof and the
lane's exit bound test follow.

4.3 Runs and commits
--------------------

The runs that took the grade from its trial to its sign-off are listed
below. Slacks are setup at SS in ps, from the flow unless marked (s) for
the sign-off command.

===  ========================  ======================================================================
Run  Commit and build          What ran and what it found
===  ========================  ======================================================================
34   3851b25, working build    trial with release 1.2's RTL, partition +18.3 after placement and +32
                               after routing, exit bound and cross product the worst paths
35   working build             RTL change of section 14.3, floorplan past the locked outline, stopped
                               at ``check-bumps``
36   working build             partition passed every check but record (+56.7 (s)), flat timing -21.9
                               on the partitions' scan outputs
37   working build             700 ps on the partition's scan outputs, engine +95 after routing
38   working build             1,248 cuts a partition rail, partition drop 0.503% VDD against 0.5%
39   working build             M5 straps at 2.7 um, partition drop 0.159%
40   working build             partition clock check failed on one pin's slew (65.912 ps against 60)
41   working build             clock leaves within 20 um, every check of both levels passed
43   1010331, clean clone,     ``make -k grade-signoff``, ``--record``, SIGNOFF PASS at both levels,
     empty build link,         timed ``reset_min`` failing at SS
     58 minutes
44   7f78ad3, run 43's build   ``make grade-release``, SIGNOFF PASS at both levels
49   3027f5a, clean checkout,  ``make -k grade-signoff`` after release 1.3 was added, as run 43
     empty build link
50   run 43's build            register port reset test, before release 1.3's change (section 5.1)
===  ========================  ======================================================================

Release 2.0 is run 43 at commit 1010331, whose layouts, sign-off figures
and timed runs equal those of run 41, with its release runs, run 44, at
commit 7f78ad3, which holds run 43's record rows. The sign-off command
wrote those rows in run 43, and ``grade_900/signoff.csv`` holds them.

Run 43 built both levels from the patched RTL and gave SIGNOFF PASS at
``knn_search`` (27 checks passed) and ``knn_engine`` (28 passed) at
1.111 ns, with goals that fail a slower build. Every project script
passed on the grade but one timed run. Those that passed are flat timing
over the strip at SS, TT and FF in both modes, the clock report, scan
shift through all 48 chain items, the four-state reset simulation of the
RTL and of the routed netlists, the equivalence proofs of the
synthesized and placed netlists, the TILE_CYCLES proof, the Vt report,
the floorplan and scan target check, the hand-off with its self-test,
both self-tests of the timed simulation, and ``reset_core`` from unknown
registers at SS and FF. The last shows that the unknown of Design
Review R4-01 is gone. The timed simulation at 900 MHz passed 11 of its
12 runs, and ``reset_min`` failed at SS (section 4.6).

Run 44 (``make grade-release``, ``--release`` at both levels) ran in the
same checkout on the same build and gave SIGNOFF PASS at ``knn_search``
(28 passed) and ``knn_engine`` (29 passed), the record check included.
After release 1.3 was added, run 49 gave the same as run 43. It passed
at ``knn_search`` (28 passed) and ``knn_engine`` (29 passed, the record
check against run 43's rows included), every script ran as in run 43,
and the timed ``reset_min`` failed at SS alone. Runs 43 and 49 are
described in run records *Release 2.0, the 900 MHz grade* and *Release
1.3, the register port under resets*.

4.4 Layouts
-----------

Both levels are laid out anew from the grade's own RTL, so release 2.0
shares no layout with the 800 MHz releases. It keeps their ports, pins,
register map, outline, bumps and supplies (Integration Notes, section
10). The DEF files and netlists of both levels in run 49 are those of
run 43 byte for byte. Their digests begin with 2a026204 for
``knn_search/final.def`` and with e7da015f for ``knn_engine/final.def``.

The grade holds release 1.2's partition outline. At the floorplan the
synthesized partition netlist (flops counted as their scan flops, 3,999
um2, with 4,605 um2 of SRAMs and 68 um2 of taps) fills 54.3% of the held
core of 15,957 um2, against the 54% at which the floorplan would have
sized it (128.196 x 125.28 um). Placed, it is 55.0%, and routed 56.7%
(runs 43 and 49, floorplan log and sign-off placement).

The engine's stacks take three cuts each over 611 crossings, 1,833 cuts
a rail, and the partition's clock tree has 209 leaf buffers instead of
152 (runs 39 and 41).

The picture of the routed grade, ``doc/grade_900_strip.png``, is
generated by ``scripts/layout_picture.py`` from the grade's final engine
DEF of run 43 (``make grade-pictures``).

4.5 Results
-----------

The figures come from the clean build of run 43 (commit 1010331), whose
sign-off figures equal those of run 41 in the working build. They are
compared with their targets below.

=========================================  ================================  ================================================  ================================
Target                                     Limit                             Measured                                          Run
=========================================  ================================  ================================================  ================================
clk_core at SS, 0.63 V, 100 C              1.111 ns (goal), 1.25 ns (limit)  setup slack +50.1 ps (partition), +63.0 ps        run 43, sign-off slack and
                                                                             (engine), +42.3 ps flat                           goals; flat timing
Hold, every corner and mode                0 ps                              +10.6 ps (partition), +9.5 ps (engine), +9.5 ps   run 43, sign-off slack;
                                                                             flat                                              flat timing
Clock insertion at SS                      595 ps                            355.2 ps latest clock pin                         run 43, flat clock report
Skew over the strip                        100 ps                            35.1 ps at SS, 31.4 ps at TT, 27.8 ps at FF       run 43, flat clock report
Skew inside a partition                    50 ps                             28.7 ps at SS                                     run 43, flat clock report
Engine registers against the partitions    50 ps                             6.1 ps at SS                                      run 43, flat clock report
Partition starting utilization             54%                               54.3% at the floorplan (synthesized netlist in    runs 43 and 49, floorplan log;
                                                                             the held outline), 55.0% placed, 56.7% routed     floorplan check; sign-off
                                                                                                                               placement
Outline, partition                         16,510 um2                        16,508 um2 (130.086 x 126.9 um)                   run 43, sign-off goals
Outline, engine                            84,600 um2                        84,594 um2 (644.672 x 131.22 um, 4.9:1)           run 43, sign-off goals
Static IR drop, partition                  0.5%                              0.153% VDD, 0.257% VSS (estimate)                 run 43, sign-off ir
Static IR drop, engine grid                2.5%                              1.974% VDD, 2.148% VSS (estimate)                 run 43, sign-off ir
RVT share per level                        at least 30%                      77.7% partition, 86.7% engine's own cells, 78.6%  run 43, Vt report
                                                                             whole strip (final GDS)
SLVT instances                             0                                 0 in every netlist and GDS                        run 43, Vt report
Build and stream throughput                0.98 points per cycle             1.000 and 1.000                                   run 43, bench workload
Offset read to accept decision             9 cycles                          9 cycles, unchanged stages (specification,        Design Review, section 5
                                                                             section 14.3)
Partition instances                        about 27,000                      25,684 logic cells synthesized, 29,317 placed     run 43, sign-off size, Vt report
Engine own instances                       about 18,000                      8,466 logic cells synthesized, 12,872 placed      run 43, sign-off size, Vt report
Whole strip                                about 126,000 and 43 SRAMs        130,140 placed instances and 43 SRAM macros       run 43, Vt report of the merged
                                                                                                                               GDS
Coverage                                   90%                               99.7% lines, 99.6% branches at both levels        run 43, sign-off coverage
Mutants caught, sign-off draw              85%, 70% in control               96.7%, 95% (partition); 100%, 90% (engine)        run 43, sign-off mutants
Timed netlist runs at 1.111 ns, SS and FF  BENCH PASS, no violation          11 of 12; ``reset_min`` at SS fails (R5-05,       run 43, timed simulation
                                                                             R5-06)
``reset_core`` from unknown registers      BENCH PASS                        passes at SS and FF                               run 43, timed simulation
Power on the workload                                                        52.2 mW per partition, 253.1 mW engine            run 43, sign-off power
                                                                             (estimate)
=========================================  ================================  ================================================  ================================

The lane's exit bound test passed its 4,036 cases in run 44's checkout,
and its self-test, which holds bit 7 of a high face's distance at 1,
failed 642 of them, as it must.

4.6 Misses and limits
---------------------

Release 2.0 has SIGNOFF PASS at both levels, but its sign-off target
fails on the timed ``reset_min`` at SS, so it is not signed off in full.
The miss stands with its figure in release 2.0's own pending list
(``grade_900/pending_2.0``, until release 2.1 ``grade_900/pending``),
under a key without a colon. Release 2.1 takes release 1.3's patch and
removes it. The misses and limits are these:

* The timed ``reset_min`` test fails at SS (Design Review, R5-05 and
  R5-06, and specification, section 14.5). In the grade's layout the
  ``rst_reg_n`` path to the synchronizer's first plain flop is longer
  than the clock's, so a fall up to 54 ps before a clk_reg edge at the
  pin is taken one edge late and ``reg_ack`` can be high where the
  interface holds it low. A clk_core reset in a read gives setup
  violations on ``reg_rdata`` and can return a mixed word, which
  Interface Specification, section 9.4, does not allow. Both are faults
  of the RTL shared by every release (R3-05's reading of 9.4 was wrong),
  shown by the register port reset test on the grade (run 50) and fixed
  in release 1.3. The run stays in and fails, and with it ``make
  grade-signoff``, until the grade's next release. The same RTL performs
  a write a second time after a minimum ``rst_reg_n`` pulse (R6-04),
  which the grade's own tests do not reach.
* Mutants of the sign-off draw caught 29 of 30 and 19 of 20 at the
  partition and 30 of 30 and 18 of 20 at the engine. The new survivor,
  partition no. 32, holds bit 7 of a high face's distance at 1 in lane
  2's nearest-face tree. It can make that lane's exit bound too large
  and a batch end early, which the testbench's exit-bound cases do not
  reach in lane 2. The testbench is locked, so it gets no new case. The
  lane's own test (``make check-lane-bound``, run by ``make
  grade-signoff`` and by CI on the grade) catches the same fault in 642
  of its 4,036 cases. Nos. 91 (partition) and 93 and 109 (engine) are
  the survivors of release 1.2, argued in the specification, section
  11.5.
* The limits that the timed simulation leaves out, the typical-only SRAM
  views and the gate-level reset from an unknown state with both pins
  high are as for release 1.2 (section 3.6). From unknown registers
  ``reset_core`` now passes at SS and FF.
* The timed simulation was not run at TT, nor on the six other tests, as
  for release 1.2.

4.7 Hand-off
------------

``make grade-handoff-2.0`` collects release 2.0's views under
``build/grade_900/build/release_2.0/handoff/`` (until release 2.1, ``make
grade-handoff`` under ``build/grade_900/build/handoff/``), in the same files and folders as
those of section 1.7. Each file names the grade only by the folder it
lies in, so the views of the two grades must not be mixed (Integration
Notes, section 10).

5 Release 1.3
=============

5.1 Change
----------

Release 1.3 removes three faults of the register port under resets,
which lay in the RTL that every release shares (specification, section
15, and Interface Specification, section 9):

* A reset pin falling inside the capture window of its synchronizer's
  first plain flop reached the logic one edge late, so ``reg_ack`` could
  be seen high where the interface holds it low (Design Review, R5-05).
  ``in_ready`` and ``out_valid`` had the same structure.
* A clk_core reset reloaded the read data while the clk_reg side took
  it, which could return a mix of the old and the reset value (R5-06,
  R3-05).
* A minimum ``rst_reg_n`` pulse just after a write was performed made
  the clk_core half perform it a second time, although the master had
  dropped ``reg_req``, and a repeated START set ERROR (R6-04, found by
  the review of the change).

The forced ports now follow the synchronizer's first plain flop, one
edge ahead of the synchronized reset and launched on the clock edge.
The request into clk_core falls with ``rst_reg_n``, and the read data is
loaded only when an access is performed. The change was reviewed twice
before it landed (Design Review, section 6).

Release 1.3 is a functional ECO on release 1.2's routed engine, signed
off at the level ``knn_engine_eco13``. The patch ``eco/reset_port.patch``
is applied after those of releases 1.1 and 1.2 to a copy of the sources.
The ECO stage copies the patch's 53 cells into the routed engine,
removes 35 cells of the cones they replace and buffers in repair, with
no start cell moved (69 cells added against a goal of at most 106). The
partitions, the constraints and the testbench are unchanged.

Run 50 showed the faults on the routed strips of releases 1.2 (run 42's
build) and 2.0 (run 43's build) before any change. The register port
reset test found a mixed read word (for example 0x8420 for 0xA5A5) with
setup violations on ``reg_rdata`` and a write performed twice on both
releases, and the late ``reg_ack`` of R5-05 on release 2.0 alone. The
sweeps that failed are listed below.

===============  ====  =====  =============  =================================================
Release, corner  Case  Steps  Failing steps  First failure
===============  ====  =====  =============  =================================================
1.2 SS           b     409    220 to 222     9 setup violations on ``reg_rdata``, reads 0x8420
1.2 FF           b     409    240, 241       7 setup violations, reads 0x0420
2.0 SS           a     69     22 to 38       ``reg_ack`` 1 at the third sample after a fall
                                             54 ps before the clk_reg pin edge
2.0 SS           b     409    270 to 272     14 setup violations, reads 0xA5A1
2.0 FF           a     60     25 to 31       as at SS, falls up to 22 ps before the edge
2.0 FF           b     409    288            16 setup violations
===============  ====  =====  =============  =================================================

Cases a and c passed on release 1.2, and case c on release 2.0. Case d
performed the write twice and set ERROR on release 1.2 at every step
from 0.1 to 3.7 ns at zero delay, and to 4.0 ns at SS and 3.9 ns at FF,
and on release 2.0 at all 40 steps of each sweep at SS and FF.

5.2 Build and sign-off
----------------------

``make eco13`` applies the release 1.3 change to a copy of the sources
and runs the ECO stage on the routed release 1.1 engine. ``make
signoff`` runs ``make backend``, ``make eco`` and ``make eco13``, then
the sign-off command on the partition and on ``knn_engine_eco13``, and
then the project's own scripts on the layout. These are flat timing over
the hierarchy, clock insertion and skew over the strip, and scan shift
through every chain, whose 48 items are the partition netlist's 8
chains, simulated alone, and the strip's 40. The four-state reset
simulation of the patched RTL and of the routed netlists, the
equivalence proof of the routed ECO netlist, the TILE_CYCLES proof, the
Vt mix, the floorplan and the hand-off with its self-test follow. Last
come the timed simulation of the strip with its two self-tests (section
3.2), the register port reset test on the strip at SS and FF (``make
port-reset-sim``, about 3 minutes) with its self-test on release 1.2's
routed engine, which must fail, and the reset pins' windows (``make
reset-windows``). ``make signoff-levels SIGNOFF_FLAGS=--release`` runs
the release runs of both levels. ``make eco13-pictures`` draws the cells
of the ECO. ``build/`` should be a link to a folder under /var/cache.

The register port reset test steps each reset pin across the edges that
decide the outcome. It steps ``rst_reg_n`` across a clk_reg edge while a
read or a write is acknowledged (case a), a minimum ``rst_core_n`` across
the capture of a read (case b), ``rst_core_n`` across a clk_core edge
with ``in_ready`` or ``out_valid`` high (case c), and a minimum
``rst_reg_n`` after a write is performed (case d). Its RTL form (``make
port-reset-rtl``) runs in CI.

In CI (``make ci-eco13``, part of ``make ci``) release 1.3 is checked by
the sign-off command's lock, design, bench, coverage and mutant checks on
the release 1.3 engine (its patched sources), synthesis of the patched
engine and its equivalence proof, the four-state reset simulation of the
patched RTL, the TILE_CYCLES proof on its ``csr`` and the register port
reset test on the RTL, each with its self-test. The reset test's
self-test holds the clk_reg early reset off in a copy of the RTL, which
must fail.

5.3 Runs and commits
--------------------

The runs of release 1.3 are listed below. Runs 49, 53 and 55 built
releases 2.0, 1.0 and 1.2 again after release 1.3 was added (sections
4.3, 1.3 and 3.3).

===  ====================================  ======================================  ==========  ================
Run  Commit and build                      What ran                                knn_search  knn_engine_eco13
===  ====================================  ======================================  ==========  ================
46   working build                         ECO stage on the first proposal         n/a         n/a
47   working build                         ECO stage and sign-off on the revision  n/a         29 passed,
                                                                                               levels and
                                                                                               record failed
48   working build                         ECO stage on the final patch            n/a         n/a
50   run 42's and run 43's builds          register port reset test on releases    n/a         n/a
                                           1.2 and 2.0
51   8c662cd, clean checkout, empty build  ``make -k signoff``, ``--record``,      PASS, 27    PASS, 29
     link                                  stopped in the timed simulation
52   5377814, clean checkout, empty build  ``make -k signoff``, ``--record``       PASS, 28    PASS, 30
     link, about 60 minutes
54   5377814, run 52's build               ``make signoff-levels``, ``--release``  PASS, 29    PASS, 31
===  ====================================  ======================================  ==========  ================

A first clean run at commit 9ccfef5 was stopped by hand after ten
minutes, because the netlist reset simulation's self-test stopped on
the two reset inputs of the new ``in_ready`` gate. The self-test now
ties every reset input of the port's gate high. Run 51 wrote the record
rows, which were committed as febabdc, but the four-state reset
simulation of the patched RTL stopped at elaboration, because the new
OR2 cell's model lies in a kit file that the script did not read. The
run was stopped during the timed simulation, the script was mended and
the sweep of case d got the check of survivor 22.

Both levels of release 1.3 are signed off. Run 52 is ``make -k signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 5377814 with an
empty build link, in about 60 minutes. It rebuilt release 1.0's levels,
applied the ECOs of releases 1.1 and 1.3 and gave SIGNOFF PASS at
``knn_search`` (28 checks passed) and at ``knn_engine_eco13`` (30 passed,
the lock, frozen, goals and levels included). Every project script
passed:

* flat timing over the strip at SS, TT and FF in both modes, and the
  clock report
* scan shift through all 48 chain items
* the four-state reset simulation of the patched RTL and of the routed
  netlists, with their self-tests
* the equivalence proof of the routed ECO netlist and the TILE_CYCLES
  proof
* the Vt report, the floorplan check, and the hand-off with its
  self-test
* the timed simulation of the strip at 800 MHz (12 of 12, both
  self-tests caught)
* the register port reset test at SS and FF, where every case passed and
  its self-test on release 1.2's routed engine failed, as it must
* the reset pins' windows

The sign-off command's release runs (run 54) in the same checkout, whose
commit holds the record rows, on the same build gave SIGNOFF PASS at
``knn_search`` (29 passed) and ``knn_engine_eco13`` (31 passed), the
record check included. The record rows that run 52 wrote equal those of
run 51, which gave the same sign-off figures. Later commits change
documents, records and a picture's size only. CI (``make ci``) passed on
clean clones of commits 5377814 and 3088025 with an empty HOME, in about
19 minutes. ``signoff/pending`` is empty. The runs are described in run
record *Release 1.3, the register port under resets*.

Release 1.3 was built and signed off again by its own target on later
scripts. Run 56 (``make -k signoff`` from a clean checkout of commit
bf33451, with an empty build link) and run 64 (commit 2b46e88, after
release 2.1 had widened the port reset test and added the proof in test
mode and the resolution floor of the reset windows) each gave SIGNOFF
PASS at ``knn_search`` (29 passed) and ``knn_engine_eco13`` (31 passed,
the record check against run 51's rows included), and every script
passed. Their DEF files and netlists are those of run 52 byte for byte
(digests in section 5.4). In run 64 the widened port reset test passed
2,217 steps at SS and 2,151 at FF, and a metastable first plain flop of
``u_core_reset`` had 222.7 ps to resolve before ``out_valid`` is due and
278.1 ps before ``in_ready`` at SS, against the floor of 150 ps. From
release 1.4 on, release 1.3 is built and judged by ``make
signoff-release-1.3`` (and ``handoff-release-1.3``,
``release-1.3-levels``), and its figures in the README moved to this
section. The later runs of that target are listed in the run record of
release 1.4.

5.4 Layouts
-----------

The partition, release 1.0's engine and release 1.1's engine are those
of release 1.2. In run 52's build the DEF files and netlists of
``knn_search``, ``knn_engine`` (release 1.0) and ``knn_engine_eco``
(release 1.1) are those of run 42, and so of run 31, byte for byte.
Those of the release 1.3 engine equal those of the working build of run
48. The digests of run 52's build are listed below.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
``knn_search/final.def``        9a22034aab9c6c795de27e8e3661e952d39bac20f16bf442fb2e879c2f045781
``knn_search/final.v``          cd9f0569333723a7fd1af705c45f503a0ad643142ee2bf27903f56abf5004a65
``knn_engine/final.def``        38646d25429d8dc9a398d49acba921b7a8332e9c9fd7c3aa86656166f59a206f
``knn_engine/final.v``          86a236836a9f88c776c6454aece1c7490b59e2e849f7812d37c910f01e17316a
``knn_engine_eco/final.def``    a99f0b72a9ec80cad6b76f3e139825e4f98e6f2d7476f02d9f01ddcd0c8e7482
``knn_engine_eco/final.v``      a463f208a441808146f7a48d5c375eea12d3ddfb5db362d7fcd5d848674b55b1
``knn_engine_eco13/final.def``  a77612bc7307c0cf3202663a9770c507c0337fe9a077fe691ebf30145e2db891
``knn_engine_eco13/final.v``    b9a4b2947c0dff7e69a7a4f5fcbde44b0c8d2518d5dd7d7114eab63384be51b0
==============================  ================================================================

The sign-off command's frozen check of run 52 read 0 changes to ports,
pins, pin order, outline, placement and clock tree against release 1.2's
routed DEF, with 69 cells added, 35 removed (those of the except list),
none resized or moved, and 172 nets rerouted. No register is added, so
the scan chains stay as they are.

``doc/eco13_cells.png`` (``make eco13-pictures``, run 52) shows the
engine region with the copied cells in a colour of their own, framed in
white in three groups. These are the read data and request gate beside
the register port at the top, the early reset selectors and port gates
along the synchronizers, and the ``out_valid`` gate at the south edge.
It differs from the picture of release 1.0 only in the cells of the ECO
inside the engine region.

5.5 Results
-----------

The figures come from the clean build of run 52 (commit 5377814). The
partition and release 1.0's engine are those of release 1.2 byte for
byte, so their figures are unchanged. They are compared with their
targets below.

=======================================  ============================  ====================================================  =================================
Target                                   Limit                         Measured                                              Run
=======================================  ============================  ====================================================  =================================
clk_core at SS, 0.63 V, 100 C            1.25 ns                       setup slack +65.5 ps (partition), +108.5 ps           run 52, sign-off slack;
                                                                       (engine), +53.6 ps flat                               flat timing
Hold, every corner and mode              0 ps                          +10.3 ps (partition), +9.1 ps (engine), +9.3 ps flat  run 52, sign-off slack;
                                                                                                                             flat timing
Clock insertion at SS                    595 ps                        387.3 ps latest clock pin                             run 52, flat clock report
Skew over the strip                      100 ps                        34.0 ps at SS, 27.0 ps at TT, 28.1 ps at FF           run 52, flat clock report
Skew inside a partition                  50 ps                         20.0 ps at SS                                         run 52, flat clock report
Engine registers against the partitions  50 ps                         4.8 ps at SS                                          run 52, flat clock report
Partition starting utilization           54%                           54.0% at the floorplan, 54.7% placed, 55.9% routed    run 52, floorplan log and check;
                                                                                                                             sign-off placement
Outline, partition                       16,510 um2                    16,508 um2 (130.086 x 126.9 um)                       run 52, sign-off goals
Outline, engine                          84,600 um2                    84,594 um2 (644.672 x 131.22 um, 4.9:1)               run 52, sign-off goals
Static IR drop, partition                0.5%                          0.289% VDD, 0.269% VSS (estimate)                     runs 52 and 54, sign-off ir
Static IR drop, engine grid              2.5%                          2.320% VDD, 2.226% VSS (estimate)                     run 52, sign-off ir
RVT share per level                      at least 30%                  77.0% partition, 87.9% engine's own cells, 78.1%      run 52, Vt report
                                                                       whole strip (final GDS)
SLVT instances                           0                             0 in every netlist and GDS                            run 52, Vt report
Build and stream throughput              0.98 points per cycle         1.000 and 1.000                                       run 52, bench workload
Engine own instances                     about 18,000                  8,471 logic cells synthesized, 12,931 placed          runs 52 and 64, sign-off size, Vt
Whole strip                              about 126,000 and 43 SRAMs    125,627 placed instances and 43 SRAM macros           run 52, Vt report of the merged
                                                                                                                             GDS
Coverage                                 90%                           99.7% lines, 99.6% branches at both levels            runs 52 and 54, sign-off coverage
Mutants caught, sign-off draw            85%, 70% in control           100%, 95% (partition); 96.7%, 90% (engine)            run 52, sign-off mutants
Timed netlist runs, SS and FF            BENCH PASS, no violation      12 of 12, violations only at synchronizer first       run 52, timed simulation
                                                                       stages
Register port reset test, SS and FF      every step                    839 and 773 steps pass; self-test on release 1.2      run 52, port reset test
                                                                       caught
ECO: start cells moved                   0                             0                                                     run 52, sign-off frozen
ECO: cells added                         106, twice the 53-cell patch  69                                                    run 52, sign-off frozen
ECO: cells removed                       only the changed cones (35)   35, all in the release cones of the endpoints         run 52, sign-off frozen
Power on the workload                                                  48.7 mW per partition, 236.6 mW engine (estimate)     run 52, sign-off power
=======================================  ============================  ====================================================  =================================

On release 1.3 all 839 steps of the register port reset test at SS and
773 at FF pass (run 52), with no timing-check violation outside the
synchronizers' first stages. The reset windows close +204.0 ps
(``u_core_reset``) and -74.4 ps (``u_reg_reset``) from the clock edge at
the pin at SS (run 52). The engine's synthesized logic cells are 8,471
by the sign-off size check of run 64 on the same netlist. Release 1.3's
own README gave 8,481, the netlist's count with its ten macros.

5.6 Misses and limits
---------------------

The known limits and misses of release 1.3 are these:

* The sign-off draw of mutants on the engine leaves one new survivor,
  no. 22, the request gate's asynchronous term held at 1, which moves
  the request's fall from the pin to the next clk_reg edge. It breaks no
  rule that the locked testbench or the port-level cases can see, since
  a write is still performed at most once. The port reset test checks
  on the RTL that the clk_core half sees the request low four clk_core
  cycles after the pin falls. Its self-test holds that term at 1 in a
  copy and is caught (``make port-reset-rtl-selftest``, in CI). Nos. 93
  and 108 are release 1.2's survivors (specification, section 11.5).
* The windows in Interface Specification, section 9.1, come from static
  timing with the synchronizers' set and clear arcs on (``make
  reset-windows``). The delay files of the timed simulation place them
  up to 30 ps apart, and the port reset test accepts either edge within
  60 ps of the window.
* The port reset test of run 52 swept one clk_core phase in its case d
  and read ORIGIN_X only in its case b. Run 64, ``make -k signoff`` from
  a clean checkout of commit 2b46e88 with the test widened to eight
  phases and to STATUS and TILE_CYCLES, passed all 2,217 steps at SS and
  2,151 at FF on the same layouts, with SIGNOFF PASS at both levels (29
  and 31 passed) and every script passing. The test's self-test times
  release 1.2's engine from the parasitics of its ECO stage rather than
  from a sign-off extraction. It keeps the limits of the timed
  simulation below.
* The limits of release 1.2 (section 3.6) are unchanged. The SRAM
  timing views are typical only, so figures on SRAM paths, power and IR
  drop are estimates. The timed simulation applies no OCV derates or clock
  uncertainty, does not run the typical corner and runs six of the
  twelve tests. The gate-level reset from an unknown state with both
  pins high reads unknown. The DRC deck runs on the sign-off command's
  sample of windows.

5.7 Hand-off
------------

``make handoff-release-1.3`` (``make handoff`` before release 1.4)
collects the views of release 1.3 under ``build/handoff/``, in the set
of section 1.7. The engine's views are
those of release 1.3, and the partition's are unchanged. The target
fails where a view is missing, empty or of another design. The files
that chip integration uses are listed in Integration Notes, section 2.

6 Release 2.1
=============

6.1 Change
----------

Release 2.1 lays release 1.3's change into the routed engine of release
2.0, so the 900 MHz grade no longer has R5-05, R5-06 and R6-04
(specification, section 16). The patch applies to the grade's RTL
unchanged. The ECO stage copies its 52 cells, removes the 35 cells of
the cones they replace and adds 8 repair cells, with no start cell
moved (60 cells added against a goal of at most 104). Its own placement
settings put the early reset selectors at their synchronizers and each
port's gate at its output buffer, and hold repair to the patch's nets
(Design Review, section 7). The partition, the constraints and the
testbench are those of release 2.0.

6.2 Build, runs and layouts
---------------------------

``make grade-signoff`` builds release 2.1 from a clean checkout: release
2.0's levels, whose DEF files and netlists are those of run 43 byte for
byte, then the stage at the level ``knn_engine_eco21``, the sign-off
command at both levels and every grade script. Run 63 did so at commit
e644788 and wrote the record rows. The README lists its status, its
figures against the targets and its limits, and the run record of
release 2.1 holds the runs, the digests and the comparison with release
2.0. ``make grade-handoff`` collects its views under
``build/grade_900/build/handoff/``, and release 2.0's own target and
views are now ``make grade-signoff-2.0`` and ``make grade-handoff-2.0``.

7 Release 1.4
=============

7.1 Change
----------

Release 1.4 is the 800 MHz strip laid out anew in all layers on release
1.3's floorplan (specification, section 17). Its function is release
1.3's with R4-01 and R4-02 fixed in the lane and walker RTL as the grade
fixed them, and a read-only register REVISION at 0x024 that reads
0x00000014 (Interface Specification, section 6.5). Each of its four
metal revision bits is driven by a TIELO with a TIEHI beside it, so a
metal-only change can set it. Both levels carry groups of spare cells
for the next, metal-only release: 75 in each partition and 76 in the
engine region (run 78), about 2.6% and 5.5% of each level's cell
area. The partition's and the strip's abstracts equal release 1.3's in
outline, pins and obstructions, so release 1.4 replaces release 1.3
without a change at the chip level beyond the register.

7.2 Build, runs and layouts
---------------------------

``make signoff`` builds release 1.4 from a clean checkout in its copy
under ``build/release_1.4/``, and builds release 1.3's layouts and
release 1.2's engine in the project's own folder for the scripts that
compare with them. Run 78 did so at commit 222d20e and wrote the
record rows, and run 79 applied the release bars on the same build.
Flat timing then gained the 30 ps window of port registers around the
engine's mean clock arrival, which run 78's layout missed by up to
60.0 ps, because the tree left the engine's registers 44.1 ps after the
partitions' at SS. The partitions' clock pins are now delayed to meet
the engine (specification, section 17.9), and run 86 at commit d736237
built and signed off the new layout, whose partition is run 78's byte
for byte. The README lists its status, its figures against the targets
and its limits. The run records *Release 1.4, the strip laid out anew
with spares* and *Release 1.4, the port window of flat timing and the
partitions' clock* hold the runs, the digests and the comparison with
release 1.3.
``make handoff`` collects its views under
``build/release_1.4/build/handoff/``.

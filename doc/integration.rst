.. ==============================================================
.. integration.rst   what chip integration needs of knn_engine
.. ==============================================================

=================
Integration Notes
=================

1 Block
=======

``knn_engine`` is delivered as one hard block in ASAP7 that finds the K
nearest points of each query of a tile. It is a strip of
644.672 x 131.22 um (run 13) that holds the engine region between four
``knn_search`` partitions, built from RVT and LVT cells only. It runs on
``clk_core`` at 800 MHz and ``clk_reg`` at up to 100 MHz, and is supplied
by VDD and VSS at 0.7 V. Its ports, registers and behaviour are defined
in the Interface Specification. Each measured figure below names the
run of the Run Table that made it.

This is release 1.4, which replaces release 1.3. It is the same block
laid out anew in all layers on release 1.3's floorplan, with the
changes listed below (specification, section 17).

===============================  ==================================================
Item                             Release 1.4 against release 1.3
===============================  ==================================================
Outline, pins, bumps             unchanged; both abstracts equal release 1.3's in
                                 size, pins and obstructions (run 86)
Register map                     REVISION added at 0x024, read-only, reads
                                 0x00000014 (Interface Specification, section 6.5)
Register port and streams        unchanged, release 1.3's behaviour under resets
Search function                  unchanged at the ports; an empty lane's exit
                                 bound no longer waits on a stale query (R4-01)
Partitions and engine            new GDS, netlists, SPEF, Liberty and LEF, with
                                 spare cell groups in every level
Scan                             40 chains as before, the spare flops linked into
                                 them (section 7)
Clock tree                       new, partitions' clocks delayed to the
                                 engine's registers, 2.7 ps apart at SS
                                 (section 4)
Constraints                      unchanged
===============================  ==================================================

The spares are cells placed for a later metal-only change: 75 groups
of 16 cells in each partition and 76 groups of 17 in the engine region,
with their inputs tied low and outputs open. They hold no function, and
the software interface does not see them. REVISION tells the layers
apart: its base field reads 0x14 for release 1.4, and its metal field
reads 0 until a metal-only change sets it.

Release 1.3 changed what the register port and the stream handshakes do
in the first edges of a reset and removed three faults of the register
port under resets (Interface Specification, section 9). Release 1.1
added the read-only register TILE_CYCLES at 0x01C.

2 Hand-off views
================

``make handoff`` copies the views of each level of release 1.4 into
``build/release_1.4/build/handoff/<level>/``, checks the copies and lists
their checksums in ``SHA256SUMS``. The check fails the target on a view that is missing,
empty or of another design, and on an abstract whose pins differ from
the final layout. The partition's views serve the engine only. Chip integration uses the
engine's folder, which holds the files below.

============================  ==================================================================
File                          Content
============================  ==================================================================
``knn_engine.gds``            layout, with the four partitions merged under the top cell
``knn_engine.lef``            abstract with size, pins and obstructions
``knn_engine_SS.lib``         timing view at SS (0.63 V, 100 C)
``knn_engine_TT.lib``         timing view at TT (0.7 V, 25 C)
``knn_engine_FF.lib``         timing view at FF (0.77 V, 0 C)
``knn_engine.v``              routed netlist without fill cells, ``knn_search`` as a block
``knn_engine.spef``           parasitics of the engine's nets, partitions excluded
``knn_engine.sdc``            constraints of the layout
``knn_engine_func.sdc``       constraints of the functional mode
``knn_engine_shift.sdc``      constraints of the scan shift mode
``knn_engine_views.sdc``      constraints of the timing views, without input drivers
``check.log``                 results of the hand-off check
============================  ==================================================================

Each release's views have a target and a folder of their own, listed
below. The files in each folder have the same names, so a set is known
by its folder only, and sets must not be mixed. The partition's views
are the same in releases 1.0 to 1.3, and again in releases 2.0 and 2.1,
while the engine's belong to their own release. Release 1.4 has views of
its own at both levels.

=============  ============================  ==============================================
Release        Target                        Folder
=============  ============================  ==============================================
1.4            ``make handoff``              ``build/release_1.4/build/handoff/``
1.3            ``make handoff-release-1.3``  ``build/handoff/``
1.2 (and 1.1)  ``make handoff-release-1.2``  ``build/release_1.2/handoff/``
1.0            ``make handoff-release-1.0``  ``build/release_1.0/handoff/``
2.1, 900 MHz   ``make grade-handoff``        ``build/grade_900/build/handoff/``
2.0, 900 MHz   ``make grade-handoff-2.0``    ``build/grade_900/build/release_2.0/handoff/``
=============  ============================  ==============================================

The timing views are written from the routed layout with the hand-off
parasitics, one corner at a time, and carry the clock insertion delay as
clock tree paths. Two further parts of the hand-off describe the views
as a whole. The folder ``tech/`` beside the levels' folders holds the
technology set-up script and its listing of the Liberty, LEF and GDS
files of the kit that were used, with the cell lists and checksums. The
listing names no SLVT view or cell. ``vt_report.txt`` counts the
threshold voltages of the delivered netlists and GDS, summarized below
for the GDS of release 1.4 (run 86), spares included.

=============================  ========  =======  =======  ========
Level                          Cells     RVT      LVT      SLVT
=============================  ========  =======  =======  ========
``knn_search``, each           29,516    81.4%    18.6%    0
``knn_engine`` alone           14,430    89.3%    10.7%    0
whole strip                    132,494   82.2%    17.8%    0
=============================  ========  =======  =======  ========

3 Outline and pins
==================

The strip is placed in R0 with its north edge to the NoC router column
and its south edge to the vector cores. The abstract closes M1 to M9 over
the whole outline, so no chip wire may cross the strip.

All 300 signal pins are on M5, each 24 nm wide and 84 nm deep at the
edge, and their places are given by the LEF. They stand in the groups
below (run 13), with x measured from the west edge to the pin's centre.

=======  ===============================================================  =====  ================
Edge     Pins                                                             Count  x (um)
=======  ===============================================================  =====  ================
north    ``in_``, ``reg_``, ``clk_core``, ``clk_reg``, ``rst_core_n``,    151    318.4 to 358.0
         ``rst_reg_n``
south    ``out_``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  149    286.4 to 358.3
=======  ===============================================================  =====  ================

``clk_core`` is at x = 322.332 um on the north edge.

4 Clocks
========

The two clocks are asynchronous to each other, and the crossings are
synchronized inside the strip. Each clock drives a tree of its own from
the pin. The mean arrival of ``clk_core`` at the registers of the engine
is listed below for release 1.4 (flat timing of run 86, without
derates), beside release 1.3's figures, which the constraints' mean
arrival gave for the layout of run 13. Release 1.4's ``clk_reg`` arrival
was not measured apart. The timing views carry each clock's insertion
delay at each corner, and integration takes it from them.

======================  ==========  ==========  ==========  ==========
Clock, release          Frequency   SS          TT          FF
======================  ==========  ==========  ==========  ==========
``clk_core``, 1.4       800 MHz     411.3 ps    286.4 ps    215.3 ps
``clk_core``, 1.3       800 MHz     370.0 ps    261.0 ps    199.3 ps
``clk_reg``, 1.3        100 MHz     107.0 ps    75.4 ps     57.6 ps
======================  ==========  ==========  ==========  ==========

Port budgets (section 5) are counted from this mean arrival, which the
constraints obtain with ``at_mean_arrival``, and not from the clock pin.
The insertion delay is therefore not charged to a port. The chip must
balance its clock tree so that its registers on the block's ports are
clocked at the block's mean register arrival, which means that the
block's clock pins count as sinks with the insertion delays of the
views at each corner. A tree balanced to the clock pins instead takes
the insertion delay from the output budgets and adds it to the input
budgets.

Over all registers and SRAMs of release 1.4's strip the ``clk_core``
arrival spreads from 384.7 to 437.4 ps at SS, that is 52.7 ps of skew,
and the skew is 41.3 ps at TT and 35.9 ps at FF (run 86, against 34.0,
27.0 and 28.1 ps on release 1.3). The engine's registers are clocked
2.7 ps after the partitions' mean at SS (4.8 ps on release 1.3), within
the limit of 50 ps, and flat timing, which counts the port budgets from
the engine's mean as the views do, finds every register of the strip on
a port path within 26.1 ps of that mean at every corner and mode, the
partitions' chain ends and the scan flops behind ``scan_en`` included.
The latest arrivals rest on the typical SRAM views and are estimates.

5 Port timing
=============

The budgets below are the time that the logic outside the strip may use
in each cycle, counted from the mean clock arrival of section 4. The
minimum delays are 0 ps, and each port is timed with a BUFx4 driver and
a load of 5 fF. The budgets hold in both modes, with ``clk_core`` at
100 MHz in the shift mode, and are listed below.

=======================================================  =========  ===========  ============
Ports                                                    Clock      Input delay  Output delay
=======================================================  =========  ===========  ============
``in_valid``, ``in_data``, ``in_query``, ``in_last``     clk_core   500 ps
``out_ready``                                            clk_core   500 ps
``in_ready``, ``out_valid``, ``out_data``, ``out_last``  clk_core                 560 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``     clk_reg    4.5 ns
``reg_ack``, ``reg_rdata``                               clk_reg                  4.5 ns
``scan_in``, ``scan_en``, except chain 7                 clk_core   625 ps
``scan_out``, except chain 7                             clk_core                 625 ps
``scan_in[7]``                                           clk_reg    625 ps
``scan_out[7]``                                          clk_reg                  625 ps
=======================================================  =========  ===========  ============

``test_mode`` is static. The reset pins are asynchronous, and their paths
inside the strip are bounded by one ``clk_core`` period (1.25 ns) from
the pin, with hold not checked. In the shift mode ``rst_reg_n`` clears
``reg_ack`` through the synchronizer bypass, and that path is bounded by
5.75 ns, the period and the port's budget of 4.5 ns.

6 Resets
========

``rst_core_n`` and ``rst_reg_n`` are active low and may fall at any time.
Each is synchronized into the domain of its clock, which is reset from
the second rising clock edge after the pin falls and released at the
fourth rising edge after it rises, or one edge later when the pin
changes inside the synchronizer's window. ``in_ready``, ``out_valid`` and ``reg_ack``
are forced low one edge earlier, from the first edge, and are launched
on that edge, so a neighbour samples them as it samples any output. The
edges and windows, measured at the engine's pins, are given in the
Interface Specification, section 9.1. Both clocks must run during either reset, because
the clk_core half of the register handshake is reset from ``rst_reg_n``.
Each pin must stay low for at least the time below (Interface
Specification, section 9.1).

==============  ==========================  =======
Pin             Minimum low time            Time
==============  ==========================  =======
``rst_core_n``  4 clk_core cycles           5 ns
``rst_reg_n``   2 clk_reg cycles            20 ns
==============  ==========================  =======

At power-on both pins must be low from the start. The clk_core half of
the register handshake has no other reset than ``rst_reg_n``, so a
power-on sequence that leaves ``rst_reg_n`` high until after
``rst_core_n`` has been released can perform one access with whatever
address and data the handshake powered up with. The four-state
simulation of the routed netlists shows this case unknown, and passes
the power-on sequence above at every lag that it tries.

A reset of clk_core alone abandons the tile in progress, withdraws an
offered record, clears the partitions and returns the configuration
registers to their reset values. The counts memory is cleared after the
release, and the engine is then idle. A register access pending during
the reset is held and performed once after the release, and the clk_reg
domain is not affected.

A reset of clk_reg alone clears the register port's clk_reg half and the
clk_core half of its handshake, and holds ``reg_ack`` low. The registers,
the tile in progress and both streams are not affected. A write cut off
by the reset may have been performed once, so a master that repeats it
can have it performed twice. In releases 1.0 to 1.2 and 2.0 a write can
also be performed a second time after a minimum ``rst_reg_n`` pulse without
being repeated, and a read across a clk_core reset can return a mix of
the old and the reset value. Releases 1.3 and 2.1 remove both. The two resets may overlap in any way, and each
then acts as if it were alone. The cases are listed in the Interface
Specification, sections 9.2 to 9.4.

7 Test
======

The strip carries 40 scan chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. The two modes are set as below.

=========  ===========  ===========  =============  ==============================
Mode       clk_core     clk_reg      ``test_mode``  ``scan_en``
=========  ===========  ===========  =============  ==============================
func       800 MHz      100 MHz      0              0
shift      100 MHz      100 MHz      1              1 while the chains shift
=========  ===========  ===========  =============  ==============================

In the shift mode ``test_mode`` bypasses the reset synchronizers, so each
reset pin acts on its domain directly, and ``scan_en`` also enables all
clock gates. ``scan_en`` must change a whole shift cycle ahead of either
clock, because its paths into the clk_reg registers are timed against
one clk_reg period. A capture pulses one clock at a time, so the
crossings see no hold race in test. The chains are listed below.

=========  ===============  ==========  ===========================  ======
Chains     Level            Clock       Length (flops)               Run
=========  ===============  ==========  ===========================  ======
0 to 6     engine           clk_core    405 to 427, 427 in chain 0   78
7          engine           clk_reg     85                           78
8 to 15    ``u_search0``    clk_core    583 to 595                   78
16 to 23   ``u_search1``    clk_core    583 to 595                   78
24 to 31   ``u_search2``    clk_core    583 to 595                   78
32 to 39   ``u_search3``    clk_core    583 to 595                   78
=========  ===============  ==========  ===========================  ======

The lengths include the spare flops, which are linked into the chains
with their D tied low. A load of the longest chains takes 595 shift
cycles, that is 5.95 us at 100 MHz (580 cycles in release 1.3).

8 Supplies and bumps
====================

VDD and VSS are pins on M9, vertical straps 1.92 um wide over the whole
height of the strip (y = 2.151 to 129.069 um). Each rail has a strap
every 6.25 um, a quarter of the bump step, with each VSS strap 2.92 um
west of a VDD strap, 101 VDD and 102 VSS straps in all (run 13).

The static IR limit is 3% of 0.7 V for each rail, shared between the
levels as below, for release 1.4. The drops are estimates (est.,
section 9).

==================  ======  ========  ======================  ======================
Level               Share   Limit     VDD drop                VSS drop
==================  ======  ========  ======================  ======================
partition           0.5%    3.5 mV    0.284% (run 86), est.   0.313% (run 86), est.
engine grid         2.5%    17.5 mV   2.329% (run 86), est.   2.235% (run 86), est.
==================  ======  ========  ======================  ======================

The IR analysis of the engine feeds each rail through the bump pads
below, modelled as feed points 4 um apart along every strap of the pad's
rail that lies under the pad. The columns stand symmetric about the middle
of the strip (x = 322.336 um), and the rails alternate along each row.
The middle row has the rails swapped, so that each rail has a pad within
half a step of the lanes' band and of both ends of the strip. Each pad
covers at least two straps of its rail. A chip bump plan or grid that
feeds the strip more sparsely must be analysed again. The plan's
settings are listed below.

=========================  ==================================
Item                       Value
=========================  ==================================
pad edge                   16 um
column step                25 um
rows                       y = 40.61, 65.61 and 90.61 um
columns                    26, x = 9.836 to 634.836 um
VDD pads                   39
VSS pads                   39
=========================  ==================================

The strip of release 1.4 draws 237.7 mW on the bench workload at TT in
the functional mode, 48.9 mW of it in each partition (run 86), against
236.6 mW in release 1.3 (run 52). These figures are estimates (section
9).

9 Estimates and limitations
===========================

* The SRAM timing views are typical only (0.7 V, 25 C) and serve SS, TT
  and FF alike. The constraints derate them by 10% each way, so every
  timing figure of a path through an SRAM is an estimate.
* The SRAM power is only what their Liberty views state, and the activity
  comes from a simulation without cell delays, which leaves out glitch
  power. The power of section 8 and the IR drops are therefore
  estimates.
* The GDS holds the SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``,
  ``fakeram7_128x64``, ``fakeregfile_128x64``) by reference only, because
  the kit has no layout for them. The chip's stream must supply them.
* The SPEF is a single extraction, because the kit has one set of RC
  rules, and serves every corner.
* The timing views leave out path exceptions given with ``-through`` or
  ``-to``, among them the reset bounds of section 5 and the bounds of the
  clock crossings, so the views are tighter than the constraints on those
  paths.
* The mode constraints read ``constraints/knn_engine.sdc`` by a path from
  the project's root, and the port delays use ``at_mean_arrival`` from the
  sign-off command's SDC library (``/opt/signoff/sdc.tcl``). A chip flow
  that reads them elsewhere must provide both.
* The layouts of runs 12 and 13 were built before the bump plan of
  section 8. The engine's drop under that plan is given by run 16, on the
  layouts of run 14, whose grid is the same as that of runs 12 and 13.

10 Releases 2.0 and 2.1, the 900 MHz grade
==========================================

Release 2.0 is a faster grade of the same block, with ``clk_core`` at
900 MHz (1.111 ns at SS). Its ports, pins, register map, outline, bumps
and supplies are those of release 1.2, and its port budgets are the same
in absolute time, so the notes above hold for it except as listed below.
Its views come from ``make grade-handoff`` under
``build/grade_900/build/handoff/``, in the same files and folders as
those of section 2, and each file names the grade only by the folder it
lies in. Views of the two grades must not be mixed: the partitions
inside each GDS and the timing views of each engine belong to their own
grade.

===============================  ==================================================
Item                             Release 2.0 against release 1.2
===============================  ==================================================
``clk_core``                     900 MHz, 1.111 ns at SS
Ports, pins, outline, bumps      unchanged
Register map, behaviour          unchanged
Layouts                          new at both levels, from the grade's own RTL
Scan ports' budget               555 ps, half the period (was 625 ps)
Reset paths inside the strip     bounded by one clk_core period, 1.111 ns
Partition grid                   M5 straps at 2.7 um (was 5.4 um)
Engine grid                      three cuts a stack to each partition rail
===============================  ==================================================

The port budgets of section 5 hold unchanged for the stream and register
ports. The scan ports ``scan_in`` and ``scan_out`` other than chain 7
take 555 ps, and chain 7 stays on ``clk_reg`` with 555 ps. The minimum
reset lengths of section 6 hold, because 4 clk_core cycles at 900 MHz
take 4.44 ns, within the 5 ns given. In the test modes of section 7 the
functional clock is 900 MHz.

Release 2.1 is release 2.0 with release 1.3's change at the register
port (section 6), laid into release 2.0's routed engine by ECO. Its
ports, pins, outline, bumps, clock tree and partitions are those of
release 2.0, and its engine views come from ``make grade-handoff``,
while release 2.0's own views now come from ``make grade-handoff-2.0``
under ``build/grade_900/build/release_2.0/handoff/``. At 900 MHz the
reset pins' windows differ from those of the 800 MHz grade: the capture
window of ``rst_reg_n`` on clk_reg closes 0.13 ns before the edge at SS,
and its recovery window closes before the edge as well (Specification,
section 16.4). The grade's measured figures are listed in the README's
table for release 2.1 with the run that gave each, and release 2.0's in
the Release Notes.

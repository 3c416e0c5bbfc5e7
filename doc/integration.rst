.. ==============================================================
.. integration.rst   what chip integration needs of knn_engine
.. ==============================================================

=================
Integration Notes
=================

1 Block
=======

``knn_engine`` is delivered as one hard block in ASAP7, a strip of
644.672 x 131.22 um that holds the engine region and four ``knn_search``
partitions. It runs on ``clk_core`` at 800 MHz and ``clk_reg`` at up to
100 MHz, and is supplied by VDD and VSS on M9. Its function, ports and
registers are defined in the Interface Specification. The figures below
come from the routed layouts and their flat timing.

2 Hand-off views
================

``make handoff`` copies the views of each level into
``build/handoff/<level>/`` and lists their checksums in ``SHA256SUMS``.
Chip integration uses ``build/handoff/knn_engine/``, which holds the
files below. The partition's own views in ``build/handoff/knn_search/``
serve only the engine.

============================  ==================================================================
File                          Content
============================  ==================================================================
``knn_engine.gds``            layout with the partitions' layout merged in
``knn_engine.lef``            abstract, pins and obstructions
``knn_engine_SS.lib``         timing view at the slow corner
``knn_engine_TT.lib``         timing view at the typical corner
``knn_engine_FF.lib``         timing view at the fast corner
``knn_engine.v``              routed netlist, fill cells left out
``knn_engine.spef``           parasitics of the engine's own nets
``knn_engine.sdc``            constraints of the layout
``knn_engine_func.sdc``       constraints of the functional mode
``knn_engine_shift.sdc``      constraints of the scan shift mode
============================  ==================================================================

The timing views are written from the routed layout with the hand-off
parasitics and the layout's constraints, one corner at a time. They carry
the clock insertion delay as clock tree paths. The netlist instantiates
``knn_search``, whose views stand in ``build/handoff/knn_search/``.

3 Outline and pins
==================

The strip is placed with its north edge to the NoC router column and
its south edge to the vector cores. The abstract closes M1 to M9 over
the whole outline, so no chip wire crosses the strip.

All 300 signal pins are on M5 within the middle 72 um of the strip, as
listed below, with x measured from the west edge. Each pin is 24 nm
wide and 84 nm deep.

=======  ===============================================================  =====  ================
Edge     Pins                                                             Count  x (um)
=======  ===============================================================  =====  ================
north    ``in_``, ``reg_``, ``clk_core``, ``clk_reg``, ``rst_core_n``,    151    318.1 to 356.2
         ``rst_reg_n``
south    ``out_``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  149    286.4 to 358.3
=======  ===============================================================  =====  ================

``clk_core`` is at the middle of the north edge (x = 322.33 um).

4 Supplies
==========

VDD and VSS are pins on M9, 51 vertical straps of each rail, 1.6 um wide
and running from y = 2.151 um to 129.069 um. The straps stand in pairs
with a pitch of 12.5 um, VSS 1.3 um west and VDD 1.3 um east of each
pair's centre. The static IR limit is 3% of 0.7 V for each rail, 2.5% of
it in the engine's grid and 0.5% in a partition.

The IR analysis feeds each rail through bump pads of 16 um, every 50 um
in two rows, as listed below. A pad stands on the centre of a strap pair
and feeds the strap of its rail. A chip grid or bump plan that feeds the
strip more sparsely must be checked again.

======  ===============================  ===============  =======  ===========
Rail    Column x (um)                    Row y (um)       Pads     Pitch (um)
======  ===============================  ===============  =======  ===========
VDD     22.336, 72.336, to 622.336       40.61, 90.61     26       50
VSS     47.336, 97.336, to 597.336       40.61, 90.61     24       50
======  ===============================  ===============  =======  ===========

5 Clocks
========

The two clocks are asynchronous to each other. The insertion delays from
each clock port to the registers are listed below, for ``clk_core`` as
flat timing reads them and for ``clk_reg`` from the timing views at a
port slew of 20 ps.

============  ==========  =============  =============  =============
Clock         Frequency   SS             TT             FF
============  ==========  =============  =============  =============
``clk_core``  800 MHz     342.5 ps       250.5 ps       198.7 ps
``clk_reg``   100 MHz     about 83 ps    about 62 ps    about 50 ps
============  ==========  =============  =============  =============

The ``clk_core`` figures are the mean arrival at the engine's own
registers. Over every register and SRAM of the strip the arrival spreads
from 324 ps to 357 ps at SS, that is 34 ps of skew, and 17 to 18 ps at
TT and FF. The views give the insertion delay against the slew at the
clock port. At SS it grows by about 22 ps between a slew of 0 and
160 ps.

6 Port timing
=============

The budgets below are the time that the logic outside the strip may use
in each cycle, counted from the mean clock arrival at the engine's
registers, so the insertion delay of section 5 is not charged to them.
The minimum delays are 0 ps, and every port is timed with a BUFx4 driver
and a load of 5 fF. The scan budgets are the same in both modes, and
``scan_en`` is held at 0 in the functional mode.

=======================================================  =========  ===========  ============
Ports                                                    Clock      Input delay  Output delay
=======================================================  =========  ===========  ============
``in_valid``, ``in_data``, ``in_query``, ``in_last``     clk_core   500 ps
``out_ready``                                            clk_core   500 ps
``in_ready``, ``out_valid``, ``out_data``, ``out_last``  clk_core                 560 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``     clk_reg    4.5 ns
``reg_ack``, ``reg_rdata``                               clk_reg                 4.5 ns
``scan_in``, ``scan_en``, except chain 7                 clk_core   625 ps
``scan_out``, except chain 7                             clk_core                625 ps
``scan_in[7]``                                           clk_reg    625 ps
``scan_out[7]``                                          clk_reg                 625 ps
=======================================================  =========  ===========  ============

``test_mode`` is static. The resets are asynchronous, and their paths
inside the strip are bounded by one clk_core period from the pin.

7 Resets
========

``rst_core_n`` and ``rst_reg_n`` are active low and may assert at any
time. Each is synchronized into its own domain inside the strip, so the
pins need no timing against either clock. Both clocks must run during either
reset, and each pin must stay low for at least the time below.

==============  ==========================  =======
Pin             Minimum low time            Time
==============  ==========================  =======
``rst_core_n``  4 clk_core cycles           5 ns
``rst_reg_n``   2 clk_reg cycles            20 ns
==============  ==========================  =======

The effects of each reset are given in the Interface Specification,
section 9.

8 Test
======

The strip carries 40 scan chains from ``scan_in[i]`` to ``scan_out[i]``.
In functional operation ``test_mode`` and ``scan_en`` are held at 0. In
the shift mode both clocks run at 100 MHz with ``test_mode`` at 1, which
bypasses the reset synchronizers, and ``scan_en`` is high while the
chains shift. A capture pulses one clock at a time. The chains are listed
below.

=========  ===============  ==========  ===================
Chains     Level            Clock       Length (flops)
=========  ===============  ==========  ===================
0 to 6     engine           clk_core    399, 398 in one
7          engine           clk_reg     83
8 to 15    ``u_search0``    clk_core    580, 579 in one
16 to 23   ``u_search1``    clk_core    580, 579 in one
24 to 31   ``u_search2``    clk_core    580, 579 in one
32 to 39   ``u_search3``    clk_core    580, 579 in one
=========  ===============  ==========  ===================

A load of the longest chains takes 580 shift cycles, that is 5.8 us.
``scan_en`` also enables every clock gate.

9 Registers
===========

The register map, the access rules and the register handshake are given
in the Interface Specification, sections 5 and 6.

10 Limitations
==============

* The SRAM timing views are typical only. The constraints derate them by
  10% each way, so every timing figure of a path through an SRAM is an
  estimate.
* The SPEF is a single extraction, because the kit has one set of RC
  rules, and serves every corner.
* The mode constraints read ``constraints/knn_engine.sdc`` by a path from
  the project's root, and the port delays use ``at_mean_arrival`` from
  the sign-off command's SDC library (``/opt/signoff/sdc.tcl``). A chip
  flow that reads them elsewhere must provide both.

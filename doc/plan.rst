.. ==============================================================
.. plan.rst   kNN grid-index engine specification
.. ==============================================================

==========================================
kNN Grid-Index Engine (knn_engine)
==========================================

1 Overview
==========

The engine finds, for every query of a tile, the K nearest points of that
tile by squared Euclidean distance, with K from 1 to 16. A tile holds up to
1,024 points and 256 queries with unsigned 16-bit coordinates. Points are
bucketed into an 8x8x8 grid, sorted into cell order and broadcast into four
identical search partitions (``knn_search``). Queries are sorted the same
way and handed to the partitions in batches of LANES consecutive queries.
Each partition walks shells of cells around the batch's home cell, streams
one point per cycle past its LANES lanes and keeps a K-entry max-heap for
each query.

LANES is 4. The engine holds 43 SRAM macros, 7 in the engine and 9 in
each partition.

The block is implemented as two levels.

The names below are fixed for the RTL, the constraints, the flow and the
sign-off configuration.

============================  ==================================================
Item                          Name
============================  ==================================================
Top level                     ``knn_engine``
Partition                     ``knn_search``
Partition instances           ``u_search0`` to ``u_search3``, west to east
Clocks                        ``clk_core`` 800 MHz, ``clk_reg`` 100 MHz
Modes                         ``func``, ``shift``
Kit                           ASAP7, RVT and LVT only
============================  ==================================================

2 Tile processing
=================

2.1 Sequence
------------

A tile is processed in the phases below. The engine is idle between tiles.

#. START is written through the register port while the engine is idle.
   The configuration registers are captured and the engine becomes busy.
#. The counts memory is cleared (128 cycles). ``in_ready`` is low meanwhile.
#. Ingest. Beats are accepted on ``in_`` until the beat with ``in_last``.
   Points and queries may be interleaved in any order. Each point is
   written to the raw point memory at its arrival index and counted in its
   cell. Each query is written to the raw query memory at its arrival index.
#. Point build. The 512 point counts are turned into start offsets by a
   prefix sum. The offsets are broadcast to the partitions, followed by the
   tile's point total as ``start[512]``. The raw points are then read in
   arrival order and scattered into cell order, one point per cycle.
#. Query build. The counts memory is cleared, the queries are counted per
   cell, the counts are prefix-summed, and the queries are scattered into
   the sorted query memory in cell order.
#. Search. The sorted queries are cut into batches of LANES consecutive
   queries (the last batch may be partial) and each batch is loaded into a
   free partition. The partitions search and return records.
#. Collect. Records are forwarded to ``out_``. The tile ends when every
   query's records have been handed over. The engine then returns to idle.

2.2 Points, queries and tiles
-----------------------------

A beat with ``in_query`` = 0 is a point and a beat with ``in_query`` = 1 is
a query. Every beat carries data, including the beat with ``in_last``, so a
tile holds at least one beat.

The point index is the arrival order of the point among the points of the
tile, from 0. Point tags are not stored. A query's tag is carried into each
of its records.

Points beyond the 1,024th and queries beyond the 256th are accepted and
dropped. They set STATUS.POINT_OVERFLOW or STATUS.QUERY_OVERFLOW.

2.3 Grid and quantization
-------------------------

The grid has 8 cells on each axis. With origin O and shift S from the
configuration, the cell coordinate on one axis is::

    c = 0                     if v < O
    c = min((v - O) >> S, 7)  otherwise

Points and queries outside the grid are therefore clamped into edge cells.
The cell index is ``cx + 8*cy + 64*cz``.

2.4 Distance and order
----------------------

The squared distance is ``dx*dx + dy*dy + dz*dz`` on the 16-bit
coordinates, a 34-bit unsigned number. Points are ordered by the 44-bit key
``{distance, point index}``, so ties are broken by the lower point index
and the K nearest points of a query are unique. The result of a query is
the set of the K smallest keys over all points of the tile.

3 Search
========

3.1 Batches and home cell
-------------------------

Queries are sorted by cell index and, within one cell, by arrival order.
A batch is LANES consecutive sorted queries. Query i of a batch goes to
lane i. The home cell H = (hx, hy, hz) of the batch is the cell of its
first query.

3.2 Shell walk
--------------

Shell d is the set of cells at Chebyshev distance d from H, for d = 0, 1,
2 and onward. Within shell d the walker visits rows in the order dz from
-d to +d, then dy from -d to +d, skipping rows outside the grid. The row
(y = hy + dy, z = hz + dz) is scored as follows.

* A face row (``|dy| = d`` or ``|dz| = d``) gives one range of cells x
  from max(hx - d, 0) to min(hx + d, 7). The cells of a range are
  contiguous in the sorted point memory, so the range is the point
  interval [start[first cell], start[last cell + 1]).
* An inner row (any other) gives two single-cell ranges, x = hx - d then
  x = hx + d, each only if it lies in the grid. The cells between them
  were scored in earlier shells.

Shell 0 is the single range of the home cell. Points of a range are scored
in ascending sorted address. A range with no points is skipped.

3.3 Exit
--------

After the last point of shell d has been scored and every insert it caused
is complete, the batch exits if either holds:

* the cube of shells 0 to d covers the whole grid (hx - d <= 0,
  hx + d >= 7 and the same on y and z), or
* every lane that holds a query has a full heap (K entries) and a root
  distance strictly below that lane's bound for shell d + 1.

The bound of a lane is the squared distance from its query to the nearest
face of the cube of shells 0 to d, leaving out faces that lie on the grid
edge. On the x axis the low face is at ``XL = Ox + ((hx - d) << S)`` and
exists if hx - d > 0. The high face is at ``XH = Ox + ((hx + d + 1) << S)``
and exists if hx + d < 7. The distances are ``qx - XL`` and ``XH - qx``.
The bound is 0 if the query lies outside the cube, that is ``qx < XL`` for
an existing low face or ``qx >= XH`` for an existing high face, on any axis.
The bound is computed exactly, without saturation below 2^34.

3.4 Scoring and heaps
---------------------

Each point of a range is scored against the query of every lane. A lane
accepts the point if its heap holds fewer than K entries or the point's
key is smaller than the root key. An accepted point is inserted into the
lane's max-heap. If the heap was full, the root is replaced first. While
any lane of the partition inserts, the point stream of the partition
stalls.

Lane i of a partition keeps its heaps in its own 128x64 SRAM, as 8 query
slots of 16 entries. A batch takes one slot in every lane.

3.5 Records
-----------

When a batch exits, each lane that holds a query produces exactly K records
for it. The records of one query are contiguous on ``out_``, and
``out_last`` marks the last of them. Their order within the query is free,
and ``out_valid`` may drop between them. The order of queries on ``out_``
is free.

If the tile holds fewer than K points (N), the query's records are its N
points with record valid = 1, and K - N records with record valid = 0,
the query's tag, point index 0 and distance 0. Invalid records may stand
anywhere among the K. A tile with no queries ends after its build, and a
dropped query gives no records.

4 Ports
=======

4.1 Engine ports
----------------

The engine's ports are listed below. All clk_core and clk_reg ports are
sampled and launched on the rising edge.

=================  =====  =====  =========  ===============================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ===============================================
``clk_core``       in     1                 core clock, 800 MHz
``clk_reg``        in     1                 register port clock, 100 MHz
``rst_core_n``     in     1      async      clk_core domain reset, active low
``rst_reg_n``      in     1      async      clk_reg domain reset, active low
``in_valid``       in     1      clk_core   ingest beat valid
``in_ready``       out    1      clk_core   ingest beat accepted when both are high
``in_data``        in     64     clk_core   x [15:0], y [31:16], z [47:32], tag [63:48]
``in_query``       in     1      clk_core   1 for a query beat, 0 for a point beat
``in_last``        in     1      clk_core   last beat of the tile
``out_valid``      out    1      clk_core   record valid
``out_ready``      in     1      clk_core   record accepted when both are high
``out_data``       out    64     clk_core   record, section 4.2
``out_last``       out    1      clk_core   last record of a query
``reg_req``        in     1      clk_reg    four-phase request
``reg_ack``        out    1      clk_reg    four-phase acknowledge
``reg_we``         in     1      clk_reg    1 for a write
``reg_addr``       in     12     clk_reg    byte address
``reg_wdata``      in     32     clk_reg    write data
``reg_rdata``      out    32     clk_reg    read data, valid while ``reg_ack`` is high
``scan_en``        in     1                 scan shift enable, clock gate test enable
``test_mode``      in     1                 reset synchronizer bypass
``scan_in``        in     40                scan chain inputs
``scan_out``       out    40                scan chain outputs
=================  =====  =====  =========  ===============================================

Scan chains 0 to 7 are the engine's own, chains 8 to 15 run through
``u_search0``, 16 to 23 through ``u_search1``, 24 to 31 through
``u_search2`` and 32 to 39 through ``u_search3``. In the RTL the scan
outputs are tied low, and scan is inserted by the flow.

4.2 Record format
-----------------

The record format below is used on ``out_data`` and on the partitions'
``res_data``.

=========  =====  ==========================================
Bits       Width  Field
=========  =====  ==========================================
[15:0]     16     query tag
[25:16]    10     point index
[59:26]    34     squared distance
[60]       1      record valid
[63:61]    3      0
=========  =====  ==========================================

4.3 Stream handshakes
---------------------

``in_`` and ``out_`` follow the valid/ready rules. A beat transfers on a
rising edge where valid and ready are both high, and a source holds valid
and data until the transfer. ``in_ready`` is high in every cycle of ingest,
that is from the end of the counts clear after START, and low from the
edge at which the ``in_last`` beat transfers. An ``in_last`` beat that is
dropped for overflow still ends ingest.

4.4 Register port
-----------------

The register port is a four-phase handshake on ``clk_reg``. The master
drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``,
and holds all four until it sees ``reg_ack`` high. The engine performs the
access once, then raises ``reg_ack`` with ``reg_rdata`` valid for a read.
The master drops ``reg_req``, and the engine then drops ``reg_ack``. The
master may start the next access once ``reg_ack`` is low.

5 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses. Unused bits
read 0 and are ignored on write. An address that is not listed, or not
word-aligned, reads 0, and a write to it has no effect and does not set
STATUS.ERROR. START reads 0. A write to TILE_CYCLES or REVISION has no
effect either and does not set STATUS.ERROR. The registers are listed
below. TILE_CYCLES is added in release 1.1 (section 12), and read 0 as an
unused address in release 1.0. REVISION is added in release 1.4 (section
17.3), and reads 0 as an unused address before it.

========  ============  ======  ========  ==============================================
Address   Name          Access  Reset     Fields
========  ============  ======  ========  ==============================================
0x000     ORIGIN_X      RW      0         [15:0] grid origin on x
0x004     ORIGIN_Y      RW      0         [15:0] grid origin on y
0x008     ORIGIN_Z      RW      0         [15:0] grid origin on z
0x00C     CELL_SHIFT    RW      0         [3:0] cell size is 2^CELL_SHIFT
0x010     K             RW      16        [4:0] neighbours per query, 1 to 16
0x014     START         W       0         [0] write 1 to start a tile
0x018     STATUS        R/W1C   0         section 5.1
0x01C     TILE_CYCLES   R       0         [31:0] clk_core cycles of the last or current tile
0x024     REVISION      R       0x14      [7:0] base-layer release, [11:8] metal revision
========  ============  ======  ========  ==============================================

A write of a value outside 1 to 16 to K (the whole 32-bit word is taken as
the value) leaves K unchanged and sets STATUS.ERROR. A write of 1 to
START.0 while the engine is busy has no effect and sets STATUS.ERROR. A
write of 0 to START.0 has no effect. Writes to ORIGIN_X, ORIGIN_Y,
ORIGIN_Z, CELL_SHIFT and K take effect in the register at once, but a
running tile keeps the configuration captured at its START.

5.1 STATUS
----------

The bits of STATUS are listed below.

=====  ================  ======  ========================================================
Bit    Name              Access  Function
=====  ================  ======  ========================================================
0      BUSY              R       1 from an accepted START until the tile ends
1      ERROR             W1C     sticky, set by a refused START or K write
2      POINT_OVERFLOW    R       the tile had more than 1,024 points, cleared at START
3      QUERY_OVERFLOW    R       the tile had more than 256 queries, cleared at START
4      DONE              R       a tile has ended since the last START, cleared at START
=====  ================  ======  ========================================================

6 Resets
========

Each reset is asserted low and may assert at any time. It is synchronized
into its own domain by ``reset_sync``, whose asynchronous-assert stages are
followed by two plain flops, so the logic sees both assertion and release
on its own clock edge. The synchronized reset takes effect at the second
rising clock edge after the reset pin falls and ends at the fourth rising
clock edge after it rises, each one edge later when the pin changes
inside the first flop's window. From release 1.3 the ports that a reset
forces follow the first plain flop, one edge ahead (section 15). In
``test_mode`` the synchronizer is bypassed.

``rst_core_n`` must be held low for at least 4 clk_core cycles and
``rst_reg_n`` for at least 2 clk_reg cycles.

A reset of clk_core alone clears the tile in progress, the partitions,
both streams and the configuration registers. ``in_ready`` and
``out_valid`` are low while the synchronized reset is asserted. After
release the counts memory is cleared and the engine is idle. An access on
the register port that is pending during the reset is held and performed
once after release.

A reset of clk_reg alone clears the clk_reg half of the register port and
the clk_core half of the handshake, but not the registers. ``reg_ack`` is
low during the reset. A write that is cut off by the reset may have been
performed, and the master may repeat it, so it can be performed twice.

7 Partition interface
=====================

The ports of ``knn_search`` are listed below. Every input is registered
inside the partition next to its pin, and every output is driven from a
register, with ``qry_ready`` and ``res_valid`` also gated by the
synchronized reset (section 8.3).

====================  =====  =====  ====================================================
Port                  Dir    Width  Function
====================  =====  =====  ====================================================
``clk_core``          in     1      clock
``rst_n``             in     1      synchronized clk_core reset from the engine
``cfg_origin_x``      in     16     grid origin on x
``cfg_origin_y``      in     16     grid origin on y
``cfg_origin_z``      in     16     grid origin on z
``cfg_shift``         in     4      cell shift
``cfg_k``             in     5      K
``sc_valid``          in     1      scatter beat
``sc_offset``         in     1      1 for an offset write, 0 for a point write
``sc_addr``           in     10     cell index (offset) or sorted address (point)
``sc_data``           in     64     offset [10:0], or point {index [57:48], z, y, x}
``qry_valid``         in     1      batch load beat
``qry_ready``         out    1      batch load accepted when both are high
``qry_data``          in     64     query {tag [63:48], z [47:32], y [31:16], x [15:0]}
``qry_last``          in     1      last query of the batch
``res_valid``         out    1      record valid
``res_ready``         in     1      record accepted when both are high
``res_data``          out    64     record, section 4.2
``res_last``          out    1      last record of a query
``busy``              out    1      a batch is loaded, searching or draining
``scan_en``           in     1      scan shift enable
``scan_in``           in     8      scan chain inputs
``scan_out``          out    8      scan chain outputs
====================  =====  =====  ====================================================

The scatter of a tile starts with 513 offset beats for cells 0 to 512 in
order, where the beat for 512 carries the tile's point total. The partition
latches ``cfg_`` on the offset beat for cell 0, so the configuration is
constant for the tile. The point beats follow, one for each point, with
``sc_addr`` the point's sorted address. ``sc_valid`` may be low between
beats. A batch is loaded only after the whole scatter of its tile.

A batch is 1 to LANES beats on ``qry_``, the last with ``qry_last``. Beat i
holds the query of lane i. The partition computes the home cell from the
first query with the latched configuration.

``busy`` is high from the first accepted ``qry_`` beat of a batch until the
last record of every loaded batch has been accepted on ``res_``.

8 Clocks and test
=================

8.1 Core clock
--------------

``clk_core`` enters at the middle of the strip's north edge, in the engine
region. The engine's tree drives its own registers and SRAMs and the clock
pins of the four partitions, and each partition has its own tree from its
pin. The tree builder bounds the skew of every tree at 40 ps, because
without a bound it spent 190 ps of skew on the partition's data paths
(run 003, Partition clock tree and routing). Clock wires are estimated on
M5 in a partition and on M6 at the engine, where the long clock wires
cross the partitions.

The tree builder sees only part of a partition's insertion delay, which
also grows with the slew at its clock pin. After the tree, BUFx4 delay
stages of about 30 ps at SS are therefore added ahead of the clock pins
of the early partitions until every partition's registers lie within
15 ps of the latest. Stages are then added at the roots of the engine's
register trees while the partitions' mean arrival lies more than 15 ps
after the engine's. An engine later than the partitions is left as
built, and the clock report holds the offset to 50 ps. Release 1.4's
layout instead delays each partition towards a later engine (section
17.9). The steps are taken on global routes (run 004, Engine clock
balance and routing).

The clock report of flat timing (section 11.6) reads the insertion delay
and skew below at SS on the routed strip.

===========================================  ==============  ===========================
Segment                                      Insertion       Skew
===========================================  ==============  ===========================
Port to the partition clock pins             106 to 132 ps
Partition pin to its registers               219 to 228 ps   17 ps inside a partition
Port to any register or SRAM of the strip    324 to 357 ps   34 ps over the strip
Limit                                        595 ps          50 ps inside a partition,
                                                             100 ps over the strip
===========================================  ==============  ===========================

The far partitions (``u_search0``, ``u_search3``) see the clock first at
their pins, with about 52 ps of slew against 21 ps at the near ones, and
their own trees take longer from the pin. The latest register leaves
238 ps of margin below the insertion limit. At TT and FF the skew over
the strip is 18 and 17 ps. Skew is the spread of clock arrival over every
register and macro clock pin of the strip, measured on flat timing at
each corner without derates, because setup and hold already carry the 5%
OCV. The engine's mean register arrival lies within 6 ps of the
partitions' mean at every corner, against a limit of 50 ps.

Port budgets at both levels are counted from the mean clock arrival at
that level's registers, so the insertion delay is not charged to a port.
The constraints take the clock of every port delay from
``at_mean_arrival``, a procedure of the sign-off command's SDC library.
Before the tree it gives the clock alone. Once the tree is built it adds
a reference pin, the register clock pin whose arrival lies nearest the
mean at every corner, so that the port delays follow the insertion delay
of each corner. The flow therefore reads the constraints again after the
tree, with ``clock_tree_built`` set. Every register on a port path must
lie within 30 ps of the mean arrival. In the routed layouts the farthest
lies 8.7 ps from it in the partition and 12.1 ps in the engine at SS.

Flat timing of the strip (section 11.6) counts the engine's port budgets
from the same mean, that of the engine's own registers, and not from the
mean over the strip. It holds every register of the strip on a port path
to the 30 ps window around that mean at every corner and mode: the
engine's registers at its ports, the partitions' last flops of chains 8
to 39, and in the shift mode every scan flop, since ``scan_en`` reaches
them all. Clock gates and SRAMs are no registers here.

8.2 Register clock and crossings
--------------------------------

``clk_reg`` serves only ``reg_bridge``. A register access crosses by a
four-phase handshake. The request and acknowledge levels pass through
two-flop synchronizers (``sync_2ff``), and the address, write data and
read data are held in registers that stay constant while a level
crosses.

Every crossing path, held data and levels alike, is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period (1.25 ns)
with ``set_false_path -hold``. The bound settles the held data before the
synchronized level is used in either domain. Hold is false because the
held data stays constant while a level crosses, and a synchronizer's
first stage samples an asynchronous level in any case. No clock groups
are declared, so that every crossing path keeps its bound.

In the shift mode ``scan_en`` is timed on clk_core, so its paths into the
clk_reg registers of ``reg_bridge`` would take the crossing bound. The
tester sets it up a whole shift cycle ahead of either clock, so these
paths are bounded by one clk_reg period (10 ns) instead.

8.3 Reset synchronizers
-----------------------

``reset_sync`` is built from DFFASRHQNx1 flops that assert at once and
release on the clock, followed by two plain flops, as the Interface
Specification, section 9.1, describes. The engine holds six such flops in
its three synchronizers, and they are kept out of the scan swap. Every
other register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

The synchronized reset gates ``in_ready``, ``out_valid``, ``qry_ready``,
``res_valid``, ``reg_ack`` and every SRAM enable directly, and forces
every clock gate on, so that gated registers still see the reset. From
release 1.3 the three ports are also gated by the first plain flop,
through a second bypass selector, and the request into clk_core by the
asynchronous stage (section 15.2). The
held address and data of the register handshake have no reset, so a
reset during a write cannot change the word being written. The clk_core
half of the handshake is reset from ``rst_reg_n`` synchronized into
clk_core, not from ``rst_core_n``.

Both reset pins are bounded like the crossings, by one clk_core period
from the pin with hold false. In the test mode ``rst_reg_n`` clears
``reg_ack`` through the bypass, so that path is bounded by 5.75 ns, the
period plus the port's budget of 4.5 ns.

8.4 Scan
--------

Scan uses the 40 chains below. Each chain holds registers of one clock
only, so the clk_reg registers of ``reg_bridge`` form a chain of their
own. The flops of a level are shared out evenly over its chains.

=============  ==============  ==========  ============================
Chains         Level           Clock       Scan flops
=============  ==============  ==========  ============================
0 to 6         engine          clk_core    399 each, 398 in one
7              engine          clk_reg     83, ``reg_bridge`` only
8 to 15        ``u_search0``   clk_core    580 each, 579 in one
16 to 23       ``u_search1``   clk_core    580 each, 579 in one
24 to 31       ``u_search2``   clk_core    580 each, 579 in one
32 to 39       ``u_search3``   clk_core    580 each, 579 in one
=============  ==============  ==========  ============================

A partition holds 4,639 scan flops and the engine 2,875. A load of the
longest chains takes 5.8 us in the shift mode.

Scan is inserted by the flow after synthesis. Flops are swapped to scan
flops (SDFH) after the floorplan, and the chains are stitched by location
after global placement. No chain ends on the first stage of a
synchronizer, because its captured value may be metastable and would
reach ``scan_out`` with no stage to settle in. Clock gates are ICGx1
cells inside ``clock_gate`` (37 in a partition, 9 in the engine) with
their test enable on ``scan_en``. ``scan_en`` drives a buffer tree of two
levels at each level of the design. ``test_mode`` only bypasses the reset
synchronizers.

The two modes are set as below.

=========  ===========  ===========  =============  ===========
Mode       clk_core     clk_reg      ``test_mode``  ``scan_en``
=========  ===========  ===========  =============  ===========
func       800 MHz      100 MHz      0              0
shift      100 MHz      100 MHz      1              free
=========  ===========  ===========  =============  ===========

Because ``scan_en`` is free in the shift mode, both the shift paths and
the capture cycle are timed at 100 MHz. A capture pulses one clock at a
time, so the crossings see no hold race in test. The layout's own
constraints use the functional clocks with ``scan_en`` and ``test_mode``
free, so that the shift paths get hold repair as well.

9 Floorplan
===========

9.1 Outline
-----------

The strip lies between the NoC router column to the north and the
cluster's vector cores to the south, at an aspect ratio of about 5:1.
The flow derives the partition's core from its synthesized netlist, with
every flop counted as the scan flop that replaces it. The cells and
macros take A = 8,548 um2. With the starting utilization u of 54%
(section 10.1), a core margin m of 1.08 um, an engine region E of 100 um
and two channels c of 10 um, four partitions of core height h and width
A / (u h) span five times the height::

    5 (h + 2m) = 4 (A / (u h) + 2m) + E + 2c    gives  h = 124.93 um

Rounded to an even number of rows of 0.27 um, the core is 124.74 um
(462 rows) high. The tap cells (67 um2) are then added to A, and the core
is 127.926 um (2,369 sites of 0.054 um) wide. With its margins a
partition is 130.086 x 126.9 um.

The engine's core is the row of partitions with the engine region
between them, 126.9 um (470 rows) high. The region takes the larger of
100 um and four point SRAMs with two pin channels (99.88 um), rounded up
to whole sites, that is 100.008 um. With the engine's core margin of
2.16 um the strip is 644.672 x 131.22 um. The regions from west to east
are listed below, with x measured from the strip's west edge.

=================  ========  ==========  ===========  ================================================
Region             x (um)    Width (um)  Orientation  Ports face
=================  ========  ==========  ===========  ================================================
``u_search0``      2.160     130.086     R0           east, across the channel
channel            132.246   9.990
``u_search1``      142.236   130.086     R0           east, into the engine region
engine region      272.322   100.008                  ingest and register port north, results and
                                                      scan south
``u_search2``      372.330   130.086     MY           west, into the engine region
channel            502.416   9.990
``u_search3``      512.406   130.086     MY           west, across the channel
=================  ========  ==========  ===========  ================================================

The partitions are placed on the site grid, which takes 10 nm off each
channel. The channels hold no rows, only the engine's wires down to the
pins of ``u_search0`` and ``u_search3``. These wires cross the
neighbouring partition and the channel on M6, the only horizontal signal
layer free above a partition, because a partition uses M1 to M5 and the
engine's M6 straps stay out of the partitions and the channels. In the
routed engine they are 141 to 178 um long, most of it on M6. The repair
drives those towards the partitions with BUFx12f to BUFx24 buffers, and
the partitions' own BUFx12f outputs drive the others. Flat timing covers
these wires at every corner (section 11.6).

9.2 Macro placement
-------------------

Macros keep R0, MY, MX or R180 so that their M4 pins stay horizontal, and
every macro has a keep-out of 1.08 um (four rows). Each macro is placed
with its pins on the routing tracks, because the router finds no way into
a pin off them. Two macros that would stand back to back are kept two
sites (0.108 um) apart, because the M4 that covers both is wide metal,
which keeps 72 nm of spacing (run 003, Partition clock tree and routing).
In a partition (described for R0, mirrored in MY) the macros are placed
as below.

===================  =====  ===============================================================
Macro                Count  Place
===================  =====  ===============================================================
``fakeram_256x64``   4      north edge from the west, two facing pairs back to back, read
                            registers in each pair's channel of 17.28 um (section 10.3)
``fakeram7_256x32``  1      north edge east of the point SRAMs, pins east towards the
                            walker and the ports
``fakeram7_128x64``  4      south edge, two facing pairs under the point pairs, lanes 0
                            and 1 in the west pair and lanes 2 and 3 in the east pair
===================  =====  ===============================================================

The lanes fill the middle band, 61 um high between the two macro rows.
East of the offset SRAM a port band of 18.1 um stays free, which is
enough for tapped rows. The point read register sits between the point
SRAMs of a pair, because nine macros in a narrow partition crowd the
point-read-to-subtract paths.

The engine region places its macros as below.

======================  =====  ==================================================================
Macro                   Count  Place
======================  =====  ==================================================================
``fakeram_256x64``      4      raw points, two facing pairs back to back under a north band of
                               14 um, filling the region from edge to edge
``fakeram_256x64``      2      raw and sorted queries, one facing pair above a south band of
                               12 um
``fakeregfile_128x64``  1      counts and cursors, east of the query SRAMs, flush with the
                               region's east edge
======================  =====  ==================================================================

The pin channels in the engine region are 16.5 um wide, and the middle
band between the SRAM rows is 16.9 um high. The north band holds the
ingest and register port logic and the second broadcast stage, which is
fenced into 10 x 14 um at the region's west and east edges, beside the
partitions' scatter pins. In the routed engine collect lies in the south
band beside the result pins.

9.3 Pins
--------

Partition signal pins are on M4 along the inner edge, one track
(0.048 um) apart. They stand in three groups, each facing a band that
the engine region leaves free of its own SRAMs, as listed below with
heights from the partition's south edge.

=======  =================================================  =====  ===============
Group    Pins                                               Count  Height (um)
=======  =================================================  =====  ===============
north    ``sc_``, ``cfg_``                                  133    114.0 to 125.9
middle   ``qry_``, ``clk_core``, ``rst_n``, ``busy``        70     55.1 to 69.8
south    ``res_``, ``scan_in``, ``scan_out``, ``scan_en``   84     1.0 to 10.9
=======  =================================================  =====  ===============

Engine signal pins are on M5, at least one track (0.048 um) apart, within
36 um of the middle of the engine region. ``clk_core`` is placed at the
middle of the north edge (x = 322.33 um). The two edges hold the pins
below.

=======  ====================================================  =====  ================
Edge     Pins                                                  Count  x (um)
=======  ====================================================  =====  ================
north    ``in_``, ``reg_``, both clocks, both resets           151    318.1 to 356.2
south    ``out_``, ``scan_in``, ``scan_out``, ``scan_en``,     149    286.4 to 358.3
         ``test_mode``
=======  ====================================================  =====  ================

9.4 Routing layers and power grid
---------------------------------

The layers are used as below. M8 and M9 carry power only.

=============  ==========  ==========  ==========================================================
Level          Signals     Clock       Power
=============  ==========  ==========  ==========================================================
partition      M2 to M5    M4, M5      M1 and M2 rails, M5 straps, which are the supply pins
engine         M2 to M7    M4 to M7    M1 and M2 rails and M5 and M6 straps in the engine region,
                                       M8 and M9 mesh over the whole strip, supply pins on M9
=============  ==========  ==========  ==========================================================

The straps run in pairs of one VDD and one VSS strap, as listed below.

=====  =========  ================  =========  ==========  ===================================
Layer  Level      Width (um)        Gap (um)   Pitch (um)  Extent
=====  =========  ================  =========  ==========  ===================================
M5     partition  0.216             0.096      10.8        whole partition, 12 pairs
M5     engine     0.216             0.096      10.8        engine region, 9 pairs
M6     engine     0.544             0.128      9.6         engine region, 14 pairs
M8     engine     1.6               1.0        9.6         whole strip, 13 pairs
M9     engine     1.6               1.0        12.5        whole strip, 51 pairs
=====  =========  ================  =========  ==========  ===================================

M6 and M8 both run horizontally. A via stack between overlapping straps
would leave an M7 strip wider than the 0.64 um that M7 allows, so the M6
pairs sit midway between the M8 pairs, and the engine region reaches the
mesh through stacks of up to five rows of cuts on its M5 straps. The M6
straps are kept out of the partitions and the channels, which carry the
engine's crossing wires. The vias from the M5 straps down to the SRAMs'
M4 supply pins take one cut each and are narrowed to 72 nm of M4,
because the 96 nm that fills the pin is an even multiple of the 24 nm
minimum width, which the kit forbids.

A partition keeps its supply pins on M5, so that M6 above it stays free
for the engine's wires. Each of the 156 crossings of an M8 strap and a
partition supply pin of one rail gets a stack of three cuts down to M5,
and the layout holds 483 to 486 cuts a rail from M5 up in each partition
(section 10.5).

Feed points for IR analysis model the bump pads. The pads are 16 um
square in 26 columns 25 um apart, from x = 9.836 um to 634.836 um, which
stand symmetric about the middle of the strip (x = 322.336 um), and in
three rows at y = 40.61, 65.61 and 90.61 um. The rails alternate along
each row, and the middle row has them swapped, so that each rail has 39
pads and a pad within half a step of the lanes' band and of both ends of
the strip. M9 runs at a quarter of the bump step, so every pad covers at
least two straps of its rail, and each is modelled by feed points 4 um
apart along every strap of its rail under it. The feed points are
written from the bump settings and the built grid by the flow, and make
signoff stops if the committed list differs. A partition has no feed
points of its own and is fed over all of its M5 supply pins.

9.5 Placed partition
--------------------

The picture shows a partition after detailed placement in R0, north up,
with its signal pins on the east edge. Only registers keep their
hierarchical names after synthesis, so each lane is shown by its registers
and its heap SRAM, and its gates are drawn with the other standard cells.
The registers of the four lanes spread over the middle band between the
two macro rows. The port band holds the input registers of the scatter,
batch and configuration ports beside their pins, and with them most of
the registers of the slot control and the drain and half of the
walker's.

.. figure:: partition_placed.png
   :alt: Placed knn_search partition with its SRAM macros, the registers of each lane in a colour of their own and the port band hatched

The colours stand for the parts below.

=========  ==============================================================
Colour     Part
=========  ==============================================================
orange     point SRAMs (north row, west to east) and the offset SRAM
yellow     registers of lane 0 and its heap SRAM (south row, west)
green      registers of lane 1 and its heap SRAM
purple     registers of lane 2 and its heap SRAM
mint       registers of lane 3 and its heap SRAM (south row, east)
blue       every other standard cell, the lanes' gates among them
hatched    port band, 18.1 um from the offset SRAM to the core's east edge
=========  ==============================================================

The picture is a generated file. It is drawn by
``scripts/layout_picture.py`` from the placed DEF of the partition
(stage 6_dplace) built from commit 280784f, the layout signed off in run
12, with the lanes selected by instance name (``g_lane[i]``) and the port
band marked by its corners.

..
   python3 scripts/layout_picture.py build/knn_search/6_dplace.def doc/partition_placed.png
     --width 640 --group '^g_lane\[0\]' --group '^g_lane\[1\]' --group '^g_lane\[2\]'
     --group '^g_lane\[3\]' --rest --mark 110.94 1.08 129.006 125.82 --indexed

10 Budgets
==========

10.1 Area
---------

The partition's estimate is 27,000 instances. Taking one instance in six
as a scan flop (SDFHx1, 0.365 um2) and the others at about 0.085 um2, the
average is 0.13 um2 and the cell area about 3,510 um2. The macros take
the areas below.

==============  ======================  =====  ============  ==========
Level           Macro                   Count  Size (um)     Area (um2)
==============  ======================  =====  ============  ==========
partition       ``fakeram_256x64``      4      16.72 x 42.0  2,809
partition       ``fakeram7_256x32``     1      8.36 x 42.0   351
partition       ``fakeram7_128x64``     4      16.72 x 21.6  1,445
engine          ``fakeram_256x64``      6      16.72 x 42.0  4,213
engine          ``fakeregfile_128x64``  1      8.36 x 33.6   281
==============  ======================  =====  ============  ==========

Utilization counts cells, taps and macros against the core area. The
floorplan takes the cell area from the synthesized netlist instead of the
estimate, with every flop counted as its scan flop, and finds 3,943 um2.
With 4,605 um2 of macros and 67 um2 of taps, the starting utilization of
54% needs a core of 15,957 um2, which section 9.1 turns into the outline.
The cells then take 35% of the area left beside the macros, and the
routed partition is 55.8% used.

The engine's own logic came to 8,316 instances against an estimate of
18,000 (run 001, First synthesis and the lane count). In the routed
engine its cells take about 2,120 um2, so with its 4,494 um2 of macros
the engine region of 100.008 x 126.9 um is 52% used.

10.2 Port budgets
-----------------

The engine's port budgets are given in the Interface Specification,
section 2.3. With 35 ps of setup uncertainty and 30 ps for a port
register's offset from the mean clock arrival, 685 ps remain for an input
path to its register and 625 ps for an output path from its register.
The scan ports take 625 ps, half the functional period, in both modes,
chain 7 on clk_reg and the others on clk_core. Every engine port is
driven by a BUFx4 and loaded with 5 fF.

The layout's constraints give ``scan_en`` the whole cycle from the port
(input delay 0). The flow times it at 800 MHz although it only changes
at shift speed, and the partitions' views already spend about 440 ps of
the cycle on their own scan enable trees (run 002, First placement of
both levels). The sign-off modes keep 625 ps in the shift mode and hold
it at 0 in the functional mode.

Every partition port is registered next to its pin, and the budgets are
half a period on each side (625 ps), with a BUFx4 driver and a load of
3 fF. The synchronized reset ``rst_n`` gets 400 ps in the functional
mode. It also gates ``qry_ready`` and ``res_valid`` on their way out
(section 8.3), and 400 ps leave that gate about 190 ps of the cycle
beside the output budget and the setup uncertainty. In the shift mode it
takes 625 ps like every other port.

The engine hangs up to about 28 fF of wire on a partition output against
the 3 fF of the constraints, so every partition output is driven by a
BUFx12f (run 003, Partition clock tree and routing). The engine side of
the broadcast is the crossing wire of section 9.1 after the
clock-to-output of the second broadcast stage. Flat timing checks every
budget over the hierarchy (section 11.6).

10.3 SRAM timing
----------------

The SRAM timing views are typical only, so the constraints derate them by
10% each way, and the clock-to-output of 218 ps reads 240 ps at SS.
Figures that rest on these views are estimates. Every SRAM input needs
about 50 ps of hold at every corner, which takes about five hold buffers
for each input.

A facing pair of point SRAMs shares one channel, which holds the hold
buffers of 74 inputs and 64 read registers for each SRAM. That is
2 * (74 * 5 * 0.073 + 64 * 0.365) = 101 um2, which at 50% density along
the 42 um macro edge needs 4.8 um. The channel is nevertheless 17.28 um
wide in a partition and 16.5 um in the engine, because rows shorter than
14 um beside a macro get no tap cells. A partial placement blockage in
the channel kept the placer out of it altogether, so the room for the hold
buffers is left to the placement density.

10.4 Search pipeline
--------------------

A point is scored in nine cycles from the offset read that completes its
range to the accept decision. The stages are listed below.

=====  ==========================================
Cycle  Stage
=====  ==========================================
1      offset read
2      range registered
3      point read
4      point registered and broadcast to the lanes
5      subtract
6, 7   square
8      sum
9      accept
=====  ==========================================

The two offset words of the next shell's first row do not depend on the
exit decision, so they are read during the shell-end wait, and the exit
check only releases the registered range. The accept decision and the
exit check each stay within one cycle, with LVT as the fastest device.

10.5 IR drop
------------

The static IR limit of 3% per rail (21 mV of 0.7 V) is shared out as
0.5% inside a partition and 2.5% in the engine's grid. A partition is fed
over all of its M5 pins, so its own drop is small. The engine carries
about 1.8 W/mm2, and 2.4 W/mm2 in the north band of point SRAMs. For IR
analysis an SRAM takes 3.0 mW per 256x64, 2.0 mW per 128x64 (both kinds)
and 1.5 mW per 256x32, so a partition's SRAMs take 21.5 mW and the
engine's 20.0 mW.

At 1.8 W/mm2 a partition of 0.01651 mm2 draws about 30 mW, that is
42 mA at 0.7 V. A single-cut via stack from M8 to M5 is about 28 Ohm. To
hold the drop across the via arrays under 0.5% (3.5 mV) each rail needs
at most 0.083 Ohm, that is at least 340 cuts. The flow shares the cuts
out equally over the 156 crossings of a rail, which rounds up to three
cuts a crossing, and the layout holds 483 to 486 cuts a rail. That gives
0.058 Ohm and 2.5 mV.

10.6 Threshold voltages
-----------------------

At least 30% of the instances at each level are RVT, and none is SLVT.
The set-up script removes every SLVT view, and synthesis maps to LVT and
RVT. No Vt recovery step runs after routing. The routed netlists hold
79.6% RVT in the partition and 87.4% in the engine, and no SLVT
instance. The Vt report gives the mix of every netlist, placement and
GDS of both levels, and fails on an SLVT instance or an RVT share under
30%.

10.7 Timing before sign-off
---------------------------

The setup of placed timing at SS, with scan flops, clock gates, 5% OCV
and 35 ps of setup uncertainty, must come within 5% of the period
(62.5 ps) before the first full pass. Hold uses 8 ps of uncertainty.

11 Verification
===============

11.1 Reference model
--------------------

The reference model (``model/knn_model.py``) follows sections 2 and 3.
Given a tile, its configuration and K, it returns each query's K records
by brute force and by the shell walk, the sorted query order and the
batches, and for each batch the shells visited, the point visits, the
ranges read, the inserts of each lane, the stall cycles and the exit
shell (section 11.7). The command ``python3 model/knn_model.py --seed N``
prints this for a random tile, with the tile's cycle bound. Its self-test
(``model/test_knn_model.py``) runs under pytest or as a script, and checks
the walk against brute force, a hand-worked walk with its stall cycles
and cycle bound, ties, tiles with fewer than K points, clamping and the
exit rule. The testbench holds the same walk and takes its visits, stall
cycles and bounds from it.

11.2 Testbench
--------------

The testbench ``knn_engine_tb`` drives the engine at its ports only and is
written from this specification and the Interface Specification by an
author other than the RTL's. It checks every record of every query
against its own brute-force search, as a multiset for each query, and
ends each run with BENCH PASS. Each scenario prints a line starting with
SCENARIO and its name, by which section 11.8 finds it. ``knn_search`` is
tested where it stands, through the engine. The runs below take 14 to
18 s of simulation together, against a limit of 40 s.

=====================  ==========================================================================
Run                    Cases
=====================  ==========================================================================
``test=basic``         small tiles with default and written configurations
``test=workload``      full tiles (1,024 points, 256 queries) back to back with ``out_ready``
                       high, the throughput figures, the activity for power
``test=edges``         no points, no queries, fewer than K points, all 1,024 points in cell 511,
                       points and queries outside the grid, point and query overflow,
                       K = 1 and 16, CELL_SHIFT = 0 and 15, distance ties, the hand-worked
                       walk of the model's self-test
``test=homecell``      queries with many neighbours in their home cells, no point index twice,
                       short walks beside points that no walk from the right home cell reaches,
                       exit bounds that only the nearest face gives
``test=backpressure``  gaps on ``in_valid`` and ``out_ready``, back-to-back batches whose drain
                       and fill share heap SRAMs, records matched by tag
``test=registers``     every register, unlisted and unaligned addresses, K writes of 0, 17, 31
                       and 0x110, START and configuration writes in every phase of a tile, W1C
``test=reset_core``    reset of clk_core alone in every cycle offset of a beat and a record, in
                       mid-ingest followed by a full tile, in each of the ten cycles after the
                       ``in_last`` handshake, accesses pending across the reset, and accesses in
                       the first clk_reg cycle after the pin rises
``test=reset_reg``     reset of clk_reg alone in each clk_reg cycle of a register access (START
                       included) during a tile, and accesses in the first clk_reg cycle after
                       the pin rises
``test=reset_min``     power-up through the reset synchronizers, both resets at their minimum
                       lengths alone and together, and each reset in each clk_core cycle of a
                       register access
``test=random``        random tiles, configurations and handshakes
=====================  ==========================================================================

From release 1.2 the testbench of the patched sources adds cases to two
runs. ``test=homecell`` adds exit bounds 10 above a low face of each axis
in each lane, late exits beside points that no walk from the right home
cell reaches, queries above the grid, and queries of two neighbouring
cells that arrive in turn. ``test=reset_core`` adds a reset of clk_core
with ``test_mode`` high, where ``in_ready`` must be low at the first edge
after the pin falls.

Every run but ``test=reset_min`` powers up with ``test_mode`` high and
both resets low, so that the logic is in reset at its first edge
whatever state it starts in. ``test=reset_min`` holds ``test_mode`` low
from time 0 and both reset pins low for exactly their minimum lengths,
so that the reset reaches the logic only through the synchronizers.

The testbench checks the bounds of the Interface Specification, section
5.2, on every register access that no reset overlaps. The master samples
``reg_ack`` one edge after it is launched, so it must see the rise at
the latest at the seventh clk_reg edge after the edge at which the
request is first seen, and the fall likewise after the request drops.
It also checks every tile that meets ``out_ready`` high against the
cycle bound of section 11.7.

11.3 Throughput figures
-----------------------

The workload run prints ``FIGURE build_points_per_cycle`` and
``FIGURE stream_points_per_cycle``, and each must be at least 0.98.
Both are measured at the ports by difference, counted in clk_core
cycles from the ``in_last`` handshake, so that ingest time is left out.

The figure tiles hold 16 queries, one batch for each partition, with
K = 1. Each holds 256 points near the queries in cell (0,0,0) and 64
points in cell (1,1,1), which every batch scores in shell 1 but never
inserts from. Two tiles add M = 704 points, one in cell (7,7,7), which
no walk reaches, and one in cell (1,1,1).

The build figure divides M by the difference in cycles to the first
record between the base tile and the tile with M points in cell (7,7,7).
The stream figure divides the added point visits, 4M by the testbench's
walk, by four times the difference in cycles to the last record between
the two tiles with M added points. A design that scatters and scores
one point per cycle reads 1.0 on both. The latency of one tile can
differ by one cycle between runs, so a figure can read up to 1.0014.
The testbench also fails a figure above 1.0.

With one batch on each partition the stream figure does not depend on
how the batches fall on the partitions. The 64 points of cell (1,1,1)
keep shell 1 longer than its exit bound takes to compute (Search
Partition Design, section 4.5). With 256 queries and no point in cell
(1,1,1) the figure read 1.019, because every batch of the base tile
waited about 14 cycles for the bound after its empty shell 1, and the
added stream hid that wait.

11.4 Assertions
---------------

The RTL carries 28 assertions in twelve of its modules. They check the
hazards that no port shows, among them the offset-read-to-accept depth of
at most nine cycles (section 10.4), one request per cycle on each heap
SRAM, no read and write of a point or offset SRAM in one cycle, and no
phase of the build that starts before the one ahead has ended. The
Engine Design, section 9, lists those of the engine.

The testbench turns every assertion off at time 0 and on again at the
fifth clk_reg edge after both reset pins are high, when both
synchronized resets have reached the logic and left it again. Until then
a gate-level run holds the random state it started with.

11.5 Coverage and mutants
-------------------------

Mutants are run from the first landing whose testbench passes, and
coverage from RTL freeze on, with the sign-off bars: 90% of lines and
branches, and 26 of 30 mutants over all modules plus 14 of 20 in control
logic caught. The draws of seeds 2 and 3 are held to the same bars as the
sign-off draw. A survivor is answered with a better test.

The choice of partition for a batch is free. Section 2.1 asks only for
a free partition, because the records of a batch are the same on every
partition and the order of queries on ``out_`` is free. No test checks
the choice, and a fault that only moves a batch to another free
partition goes unseen.

The faults below change no port of the engine in any cycle and are left
without a test. Each reason is argued from the RTL. None is proved
formally, because the sign-off command's own proof leaves them
undecided.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Fault
     - Reason
   * - Clock gate of a slot's query tag (``slot_ctrl``) not forced on
       during reset
     - The tag is written again with the batch before the drain reads it.
   * - Start pulse of the point prefix sum (``build``) kept out of reset
     - The pulse follows the build phase, which the reset sets at its
       first edge, so the pulse is 0 from the second edge of any reset on,
       while the prefix sum itself is still held in reset.
   * - Clock gate of a lane's query register (``lane``) not forced on
       during reset
     - The query is loaded with its batch before any point is scored. A
       lane that the batch leaves empty is inactive, so it accepts no
       point and never holds back the exit. Its exit bound is still
       computed from the stale query, and the walker waits for it, so the
       fault can move a walk by up to 16 cycles without changing its
       records (Design Review, R4-01). It may therefore change when a
       record leaves, within the cycle bound, but not which.
   * - Clock gate of a batch buffer slot (``dispatch``) not forced on
       during reset
     - The fill writes every slot of a batch before its first beat is
       offered, and a slot past the end of the batch reaches ``qry_data``
       only while ``qry_valid`` is low.
   * - Valid flag of the ingest quantizer (``ingest``) stuck at 1
     - The flag only qualifies the point and query flags that travel with
       the beat, and these are 0 in every cycle without a kept beat. The
       beat stage ahead of them is reset, so they are 0 before any reset
       ends.
   * - Enable of a partition's offset SRAM (``offset_store``) stuck on
       outside reset
     - The extra reads are never used. The walker takes the read data
       only in the cycle after its own read, and the high offset that it
       stores with a shell marker is never read.
   * - Bit 45 of the counts word taken from the write stage
       (``count_update`` in ``build``) stuck at 0
     - The bit is bit 13 of a count field. A field holds at most 1,024
       after the counts clear, so the bit is already 0, and only bits 10
       to 0 of a field are incremented or used as an address.
   * - Bit 0 of the home cell inverted where it is compared with 3
       (``walker``)
     - For a 3-bit cell index the comparison depends on bit 2 alone.
   * - Reset value of a lane's heap count (``heap``) changed to 4
     - The count is cleared at the start of every batch, and the heap and
       the lane read it only during a batch.
   * - Reset value of a lane's active flag (``slot_ctrl``) changed to 1
     - The flag is loaded with the last beat of every batch, before the
       lane scores a point, and the slot mask copies it only at the end of
       the batch.
   * - Home cell of an axis below the origin written outside the home
       cell step (``walker``) instead of in it
     - The 0 is written from the cycle after the batch's first query is
       loaded, which comes before the home cell step, and again in every
       later cycle of the batch, when the home cell is 0 already. Between
       batches the home cell is not read.

Three further faults change only the search time, and by less than the
cycle bound of section 11.7 can tell. They are left without a test as
well.

* The walker steps through the empty rows at the start of a far shell
  one cycle each instead of skipping them (two faults in ``walker``, on
  the skip condition and on its low z face term). That is at most seven
  cycles a shell, and most of them fall within the exit check of the
  shell before. On ``test=homecell`` and ``test=edges`` the tiles ended
  between 117 cycles earlier and 27 cycles later, because batches also
  fell on other partitions, and none came near its bound.
* The exit bound is squared one step short (``square_step`` in
  ``lane``) and loses bit 16 of the face distance. That bit is set only
  once the cube covers every 16-bit coordinate, so the shells walked in
  addition hold no point. A trial tile of 64 queries at (0,0,0) with
  cells 16,384 wide took 880 cycles more, still 300 below its bound.

11.6 Scripts
------------

The sign-off command checks both levels. The project's own scripts cover
the rest, listed below.

* A scan shift simulation in the shift mode through all 40 chains.
* A four-state reset simulation that starts with every enable unknown and
  finds no control output unknown after reset (``in_ready``,
  ``out_valid``, ``out_last``, ``reg_ack``, and the partitions'
  ``qry_ready``, ``res_valid``, ``res_last`` and ``busy``).
* Flat timing over the hierarchy at every corner and mode, with the port
  budgets counted from the mean arrival at the engine's registers, the
  30 ps window of every port register of the strip around that mean, the
  skew and the insertion delay of section 8.1.
* Utilization, the Vt mix and the absence of SLVT at each level.
* From release 1.1, the same four-state reset simulation on the routed
  netlists, from the power-on of the Interface Specification, section
  9.1, the equivalence proof of the routed ECO netlist against the
  patched RTL, and the proof of TILE_CYCLES on ``csr`` (section 12.6).
* From release 1.2, the timed gate-level simulation of the strip at SS
  and FF, with its two self-tests (section 11.9).
* In CI, a check of the placed design and the flow's settings against the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers), and the early sign-off of every
  level on its placed layout, or else on its synthesized netlist.

11.7 Cycle bound
----------------

The testbench bounds the cycles from the ``in_last`` handshake to the
last record of every tile whose records all meet ``out_ready`` high.
The bound is a check of this design, derived from the costs of section
10.4 and of the Search Partition Design, sections 2 to 5. It is not a
limit of the interface, which sets no bound on the search time.

A batch b takes at most t_b = 56 + V_b + X_b + 2 R_b + 32 S_b cycles on
its partition, with the terms below.

========  ========================================================================
Term      Cycles
========  ========================================================================
56        load of up to four beats in eight cycles, home cell, pipeline fill,
          the first exit bound, flush and the slot hand-over
V_b       one for each point visit
R_b       two offset reads for each range of the walk, empty ranges included
S_b       at most 32 for each shell walked: nine from the last point read of a
          shell to the first of the next, and up to 23 more while the exit bound
          is computed
X_b       stall cycles of the inserts
========  ========================================================================

For X_b the testbench runs the point stream of the walk at one point
per cycle. A point that some lanes accept stops the stream until each of
them has taken it and settled its root. A heap takes the point once its
previous insert has ended, and settles one cycle later for a fill, K
cycles later for a replace with K < 3, and three cycles later otherwise. An insert keeps
its heap busy for one cycle when it fills entry 0, 1 or 2, for 2 depth(p)
cycles when it fills a deeper entry p, for 2K - 1 cycles when it
replaces with K < 3, and for 3 depth(K - 1) + 1 cycles otherwise. Each
of these is at least the longest case of the stall and insert tables of
the Search Partition Design, section 5.2.

With N points and Q queries kept, the tile takes at most::

    T = 1300 + N + 2 Q + (sum of t_b - largest t_b) / 4 + largest t_b + (2 K + 4) Q

The first terms are the build after ``in_last``: the two prefix sums of
513 cells, the query counts clear of 128 cycles, three pipeline drains of
12 cycles, the scatter of N points, the count and scatter of Q queries,
and the first batch load. Each batch takes the next free partition, so
the last batch ends at most (sum - largest) / 4 + largest cycles after
the first starts. Records leave a partition at one per two cycles
(Search Partition Design, section 2), and the collection loses up to four
cycles at each query, which (2K + 4) Q covers even when every record
waits for the last batch.

The hand-worked walk of the model's self-test has a bound of 1,452
cycles, which both the model and the testbench check. The 76 bounded
tiles of the runs take 45% to 89% of their bounds.

11.8 Reset cases
----------------

The reset cases and the scenarios that cover them are listed below. A
scenario is named as on its SCENARIO line, where the run fills in the
parts in angle brackets.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Run
     - Scenario
   * - ``rst_core_n`` alone in mid-traffic
     - ``test=reset_core``
     - rst_core_n alone during <ingest, build, search or collect>, <f> of
       a cycle after the edge

       rst_core_n <0 to 9> cycles after in_last, START in the first
       clk_reg cycle after the pin rises
   * - ``rst_reg_n`` alone in mid-traffic
     - ``test=reset_reg``
     - rst_reg_n alone in each clk_reg cycle of a register write and read
       during a tile
   * - Access in the first clk_reg cycle after ``rst_core_n`` ends
     - ``test=reset_core``
     - rst_core_n alone during <phase>, <f> of a cycle after the edge,
       access in the first clk_reg cycle after the pin rises

       rst_core_n <0 to 9> cycles after in_last, START in the first
       clk_reg cycle after the pin rises
   * - Access in the first clk_reg cycle after ``rst_reg_n`` ends
     - ``test=reset_reg``
     - access in the first clk_reg cycle after rst_reg_n
   * - ``rst_core_n`` with ``test_mode`` high, from release 1.2
     - ``test=reset_core``
     - rst_core_n with test_mode high during ingest
   * - ``rst_core_n`` alone at its minimum length
     - ``test=reset_min``
     - rst_core_n alone at its minimum length during ingest
   * - ``rst_reg_n`` alone at its minimum length
     - ``test=reset_min``
     - rst_reg_n alone at its minimum length during a search
   * - Both resets at their minimum lengths together
     - ``test=reset_min``
     - both resets at their minimum lengths together during ingest
   * - Both resets from a random start state
     - ``test=reset_min``
     - power-on through the reset synchronizers, both resets at their
       minimum lengths from time 0

       The gate-level check of the sign-off command runs it from three
       random starts and from all ones.
   * - ``rst_core_n`` in each cycle of a register transfer
     - ``test=reset_min``
     - rst_core_n at its minimum length in each clk_core cycle of a
       register write and read

       register write, read and START pending across rst_core_n
       (``test=reset_core``)
   * - ``rst_reg_n`` in each cycle of a register transfer
     - ``test=reset_reg``, ``test=reset_min``
     - rst_reg_n alone in each clk_reg cycle of a register write and read
       during a tile

       rst_reg_n alone in each clk_reg cycle of a START write

       rst_reg_n at its minimum length in each clk_core cycle of a
       register write and read

11.9 Timed gate-level simulation
--------------------------------

From release 1.2 the testbench also runs on the routed netlist of the
whole strip with the delays of its layout. The ECO engine's netlist takes
the routed partition netlist in each of its four ``knn_search``
instances. Each level has a delay file (SDF) for the slow and the fast
corner in the functional mode. The timer writes it from the level's
netlist, the functional constraints and the parasitics that the sign-off
command extracted from that level. The engine sees the partitions
through their views of the corner, as at its sign-off.

The simulator times a wire only between cell pins, so the two halves of
a net that crosses a partition pin are added into one wire from the
driver to each load. The engine's file carries these joined wires, and
the partitions' abstract arcs are dropped from it because the partition
netlists stand in for them. Every other entry of both files is applied
as written, the slow corner with the maximum delays and the fast corner
with the minimum ones. The SRAMs are timed at their pins by the entries
of their views (typical only, section 10.3), because their models have no
delays of their own.

The testbench clocks run at 800 MHz (clk_core) and 100 MHz (clk_reg).
The engine's constraints count the port budgets from a reference
register near the mean clock arrival, and the arrival of that register
at the corner places the strip's clocks. The testbench edges lead the
reference edges by the output budget (560 ps and 4.5 ns), so the outputs
are sampled at the latest time that the Interface Specification,
section 2.3, allows. Inputs change at the reference edge plus the input
budget (500 ps and 4.5 ns) at the slow corner, and at the reference edge
itself at the fast corner. Each reset moves with its own clock. A
monitor fails the run when a reference edge lies more than 5 ps from its
place, or when an output changes within the output budget before a
reference edge (``out_data`` only while ``out_valid`` is high,
``reg_rdata`` only while ``reg_ack`` is high).

A powered-up strip holds any value in its registers and SRAMs. Started
from unknown values instead, registers without reset that are read
before they are written keep the control logic unknown, which the RTL's
if statements hide (Design Review, section 4). So every run but ``reset_min``
first shifts random bits through all 40 chains for 640 cycles at
100 MHz, with the two clocks 5 ns apart, and the SRAM words and read
latches start random. ``reset_min`` powers up through the synchronizers
from unknown registers, as its case requires.

The runs are ``registers``, ``reset_core``, ``reset_min``, ``workload``,
``basic`` and ``reset_reg`` at both corners. A run passes with BENCH
PASS, with every entry of the delay files applied, and with no
timing-check violation outside the instances below. These are the first
stages of the synchronizers, where data, a reset release or a reset
assertion arrives asynchronously by design. Their violations are listed
in the run's report and not counted.

.. synchronizer first stages

=============================================  ==========================================================
Instance                                       Reason
=============================================  ==========================================================
``u_core_reset.u_stage1``                      ``rst_core_n`` is released at any time (RESETN)
``u_core_reset.u_stage2``                      ``rst_core_n`` is released at any time (SETN), D at 1
``u_core_reset.hold1_n``                       samples the assertion of ``rst_core_n`` through u_stage2
``u_reg_reset.u_stage1``                       ``rst_reg_n`` is released at any time (RESETN)
``u_reg_reset.u_stage2``                       ``rst_reg_n`` is released at any time (SETN), D at 1
``u_reg_reset.hold1_n``                        samples the assertion of ``rst_reg_n`` through u_stage2
``u_handshake_reset.u_stage1``                 ``rst_reg_n`` is released at any time on clk_core (RESETN)
``u_handshake_reset.u_stage2``                 ``rst_reg_n`` is released at any time on clk_core (SETN)
``u_handshake_reset.hold1_n``                  samples the assertion of ``rst_reg_n`` on clk_core
``u_csr.u_req_sync.stage1``                    ``reg_req`` from clk_reg into clk_core
``u_reg_bridge.u_ack_sync.stage1``             the acknowledge from clk_core into clk_reg
=============================================  ==========================================================

.. end

Static timing alone covers what the simulation leaves out. The OCV
derates and the clock uncertainty are not applied, the typical corner
is not run, and the SRAMs' internal behaviour has no delay beyond the
pin entries of their typical views. The other tests of the testbench
(``edges``, ``homecell``, ``backpressure`` and the random seeds) are not
run on the netlist.

The simulation is seen to fail on two bad inputs. The same netlists and
delay files at a clk_core period of 1.0 ns, which the slow corner's
setup slack does not allow, must end with setup violations or a failing
bench. A copy of the engine's delay file with one wire sent to a pin
that does not exist must fail a run as applied in part.

12 Release 1.1
==============

Release 1.1 adds one read-only register, TILE_CYCLES, so that chip
software can balance tiles over the clusters by their search time. The
change is made as an engineering change order (ECO) on the routed engine
of release 1.0. The released RTL, testbench, constraints and flow scripts
stay as they are, so the build still gives release 1.0 exactly, and the
change is applied on top of it. The partitions are not touched.

12.1 TILE_CYCLES
----------------

TILE_CYCLES is read at address 0x01C (section 5). It counts the clk_core
rising edges at which BUSY is 1 before the edge, from the edge after an
accepted START to the edge at which BUSY falls, and then holds the count
until the next accepted START. It stops at 0xFFFFFFFF. Writes are ignored
and do not set STATUS.ERROR. A reset of clk_core clears it, and a reset
of clk_reg alone leaves it alone. The Interface Specification, section
6.4, gives the counted edges in terms of the ports, which the testbench
checks on every tile.

12.2 Logic that changes
-----------------------

Only ``csr`` changes. The registers of the change are listed below.

====================================  =====  ==========================================================
Registers                             Flops  Change
====================================  =====  ==========================================================
``u_csr.tile_cycles[31:0]``           32     new: cleared by START or reset, incremented while BUSY
``u_csr.access_rdata[15:0]``          16     changed: the read multiplexer gains the 0x01C term
``u_csr.access_rdata[31:16]``         16     changed: loaded from TILE_CYCLES, where release 1.0 tied D low
====================================  =====  ==========================================================

The new count reads only registers that exist in release 1.0: the held
access in ``reg_bridge`` (address, write enable, write data), the
request synchronizer and acknowledge, ``busy`` and the core reset. The
cones of the changed registers add ``tile_cycles`` and the 0x01C decode
to the existing multiplexer. No other register's next state changes, and
the clk_reg side of the read path (``reg_bridge.reg_rdata``) already
takes all 32 bits. No clock gate is added. The counter is a plain
register with an enable, because it changes in every cycle of a tile.

The synthesized patch holds 307 cells, of which 32 are flops. The read
multiplexer is copied whole for all 32 bits, which gives 275 gates with
the counter. Its timing is short against the 1.25 ns period. The longest
new path is the 32-bit increment with the saturation test, about 15
gates at SS, and the read multiplexer gains one level.

12.3 Scan
---------

The 32 new flops are created as scan flops (SDFHx1) and are stitched into
the one engine chain on clk_core that passes nearest to them, in a
nearest-neighbour order. They go in just ahead of a flop of that chain,
and the first new flop takes that flop's old scan input net, with any
hold buffers on it, so no cell of the chain is left without a load. The
chain grows from 399 to 431 flops, so release 1.1 no longer shares the
engine's flops evenly over its chains (section 8.4). The longest chains
are still the partitions' 580, so the load time in the shift mode is
unchanged. The end of the chain stays where it was, and no new flop is
the first stage of a synchronizer. Each new flop takes the scan enable
net of the flop that follows it.

12.4 ECO stage
--------------

The ECO stage is a script on the signed-off routed engine database of
release 1.0. Its steps are listed below.

#. The patched RTL is synthesized with the release settings.
#. For every new or changed register, its fan-in cone is taken from the
   patched netlist, down to register outputs, ports, macro pins and the
   cells that the RTL instantiates by name (clock gates and reset cells).
   The cone's cells are copied into the database under new names, and
   its edges are joined to the nets of the cells of the same name. The
   new registers are made as scan flops, and the changed registers' D
   pins are moved to the new cones.
#. Gates of the release cones of the changed registers that drive nothing
   any more are removed, repeatedly. No other cell is a candidate, so
   taps and filler are never removed as dead.
#. The filler cells are taken out. The new cells are placed at the mean
   of their placed neighbours and legalized with every start cell
   locked.
#. Each new flop's clock pin is joined to the clock tree leaf net of the
   nearest scan flop on the ungated clk_core, at most four new flops a
   leaf. Only nets that drive registers alone count as leaves, because a
   flop on a net that also drives clock buffers is clocked about 60 ps
   early. The flops are stitched into the chain of section 12.3.
#. Nets whose pins changed are rerouted incrementally. Timing is repaired
   with every start cell held, so repair can only add buffers and resize
   new cells. Filler is put back, and the netlist, parasitics and GDS are
   written.

12.5 Frozen set and targets
---------------------------

The ECO has a sign-off configuration of its own, with the same locked
limits as release 1.0 and a frozen table whose start is the release 1.0
routed database. Ports, pins, pin order, outline, placement and the clock
tree are kept. The exceptions are listed below, each with its reason.

=====================  ====================================================================
Kept item              Exception
=====================  ====================================================================
placement              the cells removed from the release cones of ``u_csr.access_rdata``
clock_tree             the 32 new ``u_csr.tile_cycles`` flops on existing leaf nets
=====================  ====================================================================

Filler cells are taken out and put back by the stage and are not start
cells of the comparison.

The ECO has three targets of its own, set as goals in its configuration.
No start cell is moved, at most twice the synthesized patch's cell count
is added, and cells are removed only from the changed cones (the
placement exception holds exactly those).

12.6 Verification of the change
-------------------------------

The testbench checks TILE_CYCLES after every tile against its own count
of the edges of section 12.1, reads it during tiles, after tiles and
after each reset, and writes it. The saturation at 0xFFFFFFFF cannot be
reached in simulation and is proved on ``csr`` instead, and the proof is
seen to fail on a counter that wraps. Mutants of the patched RTL run
with the release bars. The scan shift simulation, the equivalence proof,
the four-state reset simulation and flat timing run on the ECO netlist.

13 Release 1.2
==============

Release 1.2 changes tests only. The design, the layouts of both levels
and the constraints are those of release 1.1.

13.1 Testbench
--------------

The testbench changes are a second patch, applied to the copy of the
sources after the TILE_CYCLES patch. They answer the survivors of two
further draws of mutants (section 11.5) with the cases that section 11.2
lists, and they feed the reset and ``test_mode`` pins to the engine
through nonblocking copies, so that the reset bypass settles in the
sign-off command's simulator. Both levels are judged on the patched
testbench, the partition inside the release 1.1 engine. Release 1.0 is
still judged on its own testbench.

13.2 Timed simulation
---------------------

The testbench runs on the routed netlists of the strip with the delays
of both levels at SS and FF (section 11.9). A fault that it finds is
traced to its cause and fixed there. A constraint that lets a wrong path
pass is corrected and both levels are signed off again, and a design
fault is fixed as a functional ECO on the release 1.1 layout in the
manner of section 12. The runs and the draws of release 1.2 found no such
fault, and their findings are rows R4-01 and R4-02 of the Design Review.

14 Release 2.0, the 900 MHz grade
==================================

Release 2.0 is a faster grade of the same strip. ``clk_core`` runs at
1.111 ns (900 MHz) at SS with the uncertainty, derates, corners and
parasitics of sections 8 and 10, and every other requirement is that of
release 1.2. The locked limits, whose longest period is 1.25 ns, are met
as well, and the grade's own sign-off configurations hold a goal of
1.111 ns on ``clk_core``, so a slower build fails. Releases 1.0, 1.1 and
1.2 stay as released and are still built by ``make signoff`` and ``make
signoff-release-1.0``.

14.1 Build
----------

The grade is built in a copy of the project. The released files are
copied, the patches of releases 1.1 and 1.2 are applied, and then the
grade's own patch, which holds every change of the grade: the RTL of
section 14.3, the constraints and port budgets of section 14.4, the
fixed outline and the sign-off configurations. Both levels are laid out
anew from the patched RTL, the engine included, so the grade has no ECO.
In the copy the levels are signed off as ``knn_search`` and
``knn_engine``, on the testbench of release 1.2 with both of its patches.
``make grade-signoff`` rebuilds the grade from a clean checkout to GDS,
runs the sign-off command at both levels and then the project's scripts,
and ``make grade-handoff`` collects its views.

The outline is that of release 1.2 (130.086 x 126.9 um for a partition,
644.672 x 131.22 um for the strip). The grade's netlist is slightly
larger, and at the starting utilization of 54% the floorplan would have
grown to 128.196 x 125.28 um of core, so the core is held at 127.926 x
124.74 um, which the grade fills to 55.0% at placement.

14.2 Trial
----------

The trial placed release 1.2's RTL with the grade's constraints (run 34).
The partition then had 18 ps of setup slack at placement and 32 ps after
routing, in the flow's own timing with ideal clocks at placement. The
worst register groups of the lane were the following.

===============================  ==========================  =======  =====
Endpoint group                   Start                       Slack    Cells
===============================  ==========================  =======  =====
``multiplier`` (exit bound)      ``face_distance``           18.3 ps  40
``high_low`` (square)            ``delta``                   24.6 ps  17
``multiplicand`` (exit bound)    ``face_distance``           26.5 ps  40
``distance`` (sum)               ``square``                  60.4 ps  24
``accept_valid``                 ``stage_index``             73.1 ps  24
===============================  ==========================  =======  =====

The exit bound's path is the chain of five compare-and-select steps that
finds the nearest face in state BOUND_MIN, and the square's is the 8x8
product of the upper and lower halves of ``delta``. Synthesis estimated
the partition 50 ps short on the first path. In the engine the only
paths under 20 ps at placement were the partitions' scan outputs to the
engine's scan ports (down to -3.8 ps against a 625 ps budget) and the
tile origin into the quantizer (15 ps).

14.3 Pipeline changes
---------------------

The changes keep every stage of section 10.4. No register is added to or
taken from the path from the offset read to the accept decision, which
stays at nine cycles, and the accept decision and the exit check keep
their logic and stay within one cycle.

* The nearest face is found by a tree of three compares: the two faces of
  each axis, then the nearest of axes 0 and 1, then that against axis 2.
  The result is the same value for all inputs, in the same cycle.
* The square of ``delta`` = 256 h + l is h^2 65536 + h l 512 + l^2. The
  cross product h l is taken as two 8x4 products, h l[7:4] and h l[3:0]
  (12 bits each), in cycle 6, and cycle 7 adds {h^2, l^2}, the first
  shifted by 13 and the second by 9. Cycle 6 is then as deep as the two
  squares, and cycle 7, which had a single add, takes a third term.
* A lane without a query is ready with its exit bound in state
  BOUND_MIN, whatever its query register holds. After a core reset an
  empty lane's query register holds what the query bus carried during the
  reset, and the walker waited up to 16 cycles for a bound computed from
  it, or stayed unknown at gate level from unknown registers (Design
  Review, R4-01). ``exit_ok`` already ignored the bound of such a lane, so
  no result changes. The exit bound of every lane still takes at most the
  23 cycles of section 11.7.
* The two walker assertions that look back seven cycles also require
  ``rst_n`` high in each of those cycles (Design Review, R4-02).

With the changes, the same groups at placement read as follows (run 35).

===============================  ==========================  ========  =====
Endpoint group                   Start                       Slack     Cells
===============================  ==========================  ========  =====
``multiplier`` (exit bound)      ``face_distance``           57.5 ps   27
``high_low`` (square)            ``delta``                   145.3 ps  18
``high_mid`` (square)            ``delta``                   115.9 ps  18
``multiplicand`` (exit bound)    ``face_distance``           58.6 ps   27
``square`` (sum)                 ``low_low``                 104.6 ps  30
``distance`` (sum)               ``square``                  139.4 ps  22
``accept_valid``                 ``stage_index``             110.5 ps  26
``check_exit``                   ``bound``                   57.7 ps   21
===============================  ==========================  ========  =====

The figures come from ``scripts/path_groups.tcl`` on the detailed
placement of each run. The flow's repair spends its effort on the worst
paths, so groups that were not changed move as well.

14.4 Budgets at 900 MHz
-----------------------

A register-to-register path has 1,111 - 35 = 1,076 ps before the
capturing flop's setup time, with cell and net delays derated by 5% on
the late side. The budgets that move with the clock are listed below.

==================================  ===========  ===========  ==============================================
Budget                              800 MHz      900 MHz      Note
==================================  ===========  ===========  ==============================================
Ingest input to its register        685 ps       546 ps       500 ps at the port, 35 ps uncertainty, 30 ps offset
Result output from its register     625 ps       486 ps       560 ps at the port, as above
Register port (clk_reg)             4,500 ps     4,500 ps     unchanged, 10 ns clock
Partition ports, each side          625 ps       555 ps       half a period
Partition ``rst_n``                 400 ps       330 ps       leaves the reset gate 191 ps, as before
Partition scan outputs              625 ps       700 ps       the engine takes up to 140 ps to its ports
Engine scan ports                   625 ps       555 ps       half a period
Crossings and reset bound           1,250 ps     1,111 ps     one clk_core period
==================================  ===========  ===========  ==============================================

The scan outputs of a partition are timed at 700 ps instead of half a
period, because the engine carries each of them across the strip to its
own port. In the grade's first engine layout these wires took 130 ps
after the partition's pin, and a budget of 555 ps at both levels left
the engine 39 ps short (run 36).

The clock tree is built as in section 8. At 800 MHz it had 387 ps of
insertion and 33.9 ps of skew over the strip against limits of 595 and
100 ps, and the limits do not move with the period.

The static drop grows with the power, which at a fixed workload grows
with the clock except for leakage and the SRAMs' fixed power of section
10.5. The grade's first sign-off read 0.404% of VDD in the partition
against 0.5% and 2.481% VDD and 2.381% VSS in the engine's grid against
2.5% (run 36), so both grids were strengthened where the drop lay.

* The engine's drop peaks at the partitions' feed point. A partition
  draws about 52 mW at 900 MHz, that is 74 mA, and its 624 stack cuts
  from M8 to M5 of about 28 Ohm each take 3.3 mV of it, about 0.47% of
  the supply. Each partition rail now gets at least 1,248 cuts. With the
  partition's M5 straps below, 611 crossings take three cuts a stack,
  1,833 cuts a rail.
* The partition's drop peaks at the ends of short rows beside an SRAM,
  where a clock buffer can sit up to 4.7 um from the nearest M5 strap
  that reaches the rows: beside the offset SRAM the first strap lies
  over the halo and has no rail under it. In a layout with such a buffer
  the drop read 0.503% (run 38). The M5 straps now have half the pitch,
  2.7 um, so every row end lies within about 1.4 um of a strap pair.

The tighter M5 straps left a leaf net of the partition's clock tree that
reached from the channel beside point bank 3 over that bank and the
offset SRAM to one flop in the port band, about 30 um, with 65.9 ps of
slew at its far pin at TT against the limit of 60 ps (run 40). The tree
now clusters sinks within 20 um, so no leaf net crosses an SRAM, and the
partition's tree has 209 leaf buffers instead of 152.

14.5 Verification
-----------------

The grade is judged on release 1.2's testbench with both of its
patches, with all twelve tests, the sign-off draw of mutants and the
coverage bars (section 11). The testbench runs the RTL at 1.111 ns, so a
register access, which takes its clk_reg cycles, spans more clk_core
cycles than at 800 MHz, and the bench reads 61,095 cycles against
59,732. The project's scripts of section 11.6 run on the grade's layouts
as on the release's, flat timing at SS, TT and FF in both modes
included.

The timed gate-level simulation of section 11.9 runs the strip at
1.111 ns, with the same port timing in absolute time. Its self-test runs
at 0.8 ns. The runs apply neither the uncertainty nor the derates, and
after the split of the cross product every path that switches in every
cycle keeps over 100 ps of setup slack, so the basic test still passed
at 0.9 ns with no timing-check violation (run 41). The core reset test
is also run once from unknown registers, without the scan preload, at
SS and FF (``make strip-sim-power-on``), to show that the empty lanes'
exit bound no longer keeps the netlist unknown (Design Review, R4-01).

The timed ``reset_min`` test fails at SS on the grade, for two reasons
that lie in the stimulus and not in the layout.

* In the scenario of ``rst_reg_n`` at its minimum length in each
  clk_core cycle of a register access, the pin falls about 0.3 ns
  before a clk_reg edge. The testbench counts that edge as the first of
  the reset, but at gate level the synchronizer's hold stage misses it
  and the reset takes effect one clk_reg cycle later, so ``reg_ack``
  rises once inside the window in which the testbench expects it low.
  The pins are asynchronous, so a change that close to an edge may be
  taken at either edge. At 800 MHz the scenario's steps of 1.25 ns did
  not come this close to a clk_reg edge, while nine steps of 1.111 ns
  are 9.999 ns, one clk_reg period less 1 ps.
* In the scenario of ``rst_core_n`` in each clk_core cycle of a read,
  the reset reloads ``access_rdata`` while ``reg_bridge`` captures it,
  and ten of the capturing registers report setup violations. This is
  the mixing of bits that Design Review R3-05 describes and the
  testbench accepts.

Both are listed as misses of the grade (Design Review, R5-05 and R5-06).
No layout or constraint change would remove them.

The sign-off draw of mutants on the grade leaves one new survivor in the
partition (no. 32 of the draw): bit 7 of a high face's distance held at
1 in lane 2's nearest-face tree. It can make that lane's exit bound too
large, so a batch can end before a nearer point is scored, and the
testbench's exit-bound cases reach it only in other lanes. The testbench
is locked, so the lane is tested alone instead (``make
check-lane-bound``): 4,036 cases of faces, ties, missing faces, queries
outside the cube and lanes without a query against a model of the
bound, whose self-test holds that bit at 1 in a copy of the lane and
sees 642 cases fail, in the tree of the grade and the chain of the
release alike.

15 Release 1.3
==============

Release 1.3 removes two faults of the register port under resets that
the grade's timed simulation showed (Design Review, R5-05 and R5-06).
Both lie in the RTL that every release shares, so they are fixed at
their cause, as an ECO on the routed engine of release 1.2, in the way
of section 12. The partitions, the constraints and the testbench are
not changed.

15.1 Faults
-----------

The forced ports followed the synchronized reset, which is the second
plain flop of ``reset_sync``. A pin that falls inside the capture window
of the first plain flop is taken one edge later, so the synchronized
reset came at the third edge after the fall, and ``reg_ack``,
``in_ready`` and ``out_valid`` could still be high at the second. The
testbench counts edges from the pin and expects them low from there.

``csr.access_rdata`` has no reset, and its clock gate was also opened by
the clk_core reset, so the reset reloaded it. A reload within a clk_reg
cycle of ``reg_bridge`` taking the word into ``reg_rdata`` gives setup
violations on the capturing registers and can return a mix of the word
before the reset and the reset value, which Interface Specification
section 9.4 does not allow.

The review of the change found a third fault of the same port (Design
Review, R6-04). A minimum ``rst_reg_n`` pulse shortly after an access
is performed resets the clk_core half of the handshake and releases it
again before the clk_reg half has dropped its request, so the access
is performed a second time although the master dropped ``reg_req``.

15.2 Change
-----------

The change is held in ``eco/reset_port.patch``, applied after the
patches of releases 1.1 and 1.2. It is listed below.

============================  =====================================================================
Unit                          Change
============================  =====================================================================
``reset_sync``                ``rst_early_n`` from the first plain flop, with the test bypass built
                              from cells like ``rst_out_n``, and ``rst_async_n`` from the
                              asynchronous second stage, held off in test mode
``knn_engine``                ``in_ready`` and ``out_valid`` gated with the core reset's
                              ``rst_early_n`` at the port; the engine keeps the ungated signals
``reg_bridge``                ``reg_ack`` gated with the clk_reg reset's ``rst_early_n``; the
                              request into clk_core gated with ``rst_async_n`` and
                              ``rst_early_n``; ``reg_rdata`` cleared in reset instead of loaded
``csr``                       ``access_rdata`` loaded only when an access is performed
============================  =====================================================================

The forced ports now fall at the first edge after the pin, or at the
second in the window, one edge ahead of the synchronized reset, and are
launched on that edge, so they keep their output budgets and gain no
asynchronous path (Interface Specification, section 9.1). ``hold1_n``
may go metastable in its window and then drives the ports as well as
``hold2_n``. It has the slack of the port's path to resolve, 222.7 ps
at SS to ``out_valid`` on release 1.3's layout (``make reset-windows``,
run 64), which fails under 150 ps (Design Review, R7-02).

The request level falls with ``rst_reg_n`` through the asynchronous
stage, so the clk_core half sees it low within four clk_core cycles of
the fall, while its own handshake reset is released at the earliest
four clk_core cycles after the pin rises, 20 ns later. The first plain
flop keeps the level low until the release, after the request register
has been cleared, so the gate cannot pass a pulse of the old request
when the asynchronous stage releases. The pin's path through the
asynchronous stage is not timed, since it only ends in a synchronizer.

``access_rdata`` changes only when an access is performed. The next
perform needs a new request, which the clk_reg half raises only after
it has taken the word and seen ``reg_ack`` fall, so the word is
constant for at least two clk_reg cycles around its capture whatever
either reset does. ``reg_rdata`` no longer loads it during a clk_reg
reset, so no register of clk_reg samples clk_core outside ``finish``.

15.3 ECO stage
--------------

The stage of section 12.4 runs on the routed engine of release 1.2
(``knn_engine_eco``), at the level ``knn_engine_eco13``. Besides
registers, its cones start at pins and output ports whose logic
changed. The endpoints are the 32 ``reg_rdata`` registers, the request
synchronizer's first stage ``u_csr.u_req_sync.stage1``, the enable of
``u_csr.u_read_gate``, and the ports ``reg_ack``, ``in_ready`` and
``out_valid``. A port's cone drives the input of its output buffer. The
three new cells that the RTL instantiates by name (the two
``u_early_select`` selectors and ``u_reg_reset.u_async_bypass``) keep
their names. No register is added, so the clock tree and the scan chains
stay as they are.

15.4 Frozen set and targets
---------------------------

The configuration ``knn_engine_eco13`` has the locked limits and a
frozen table whose start is the routed DEF of release 1.2. Ports, pins,
pin order, outline, placement and the clock tree are kept, and the cells
removed from the release cones of the endpoints are the only exception.
Its goals are those of section 12.5. No start cell is moved, at most
twice the synthesized patch's cell count is added (53 cells, so 106),
and cells are removed only from the changed cones. The crossing of the
gated request gets a ``reset`` entry of its own.

15.5 Verification of the change
-------------------------------

The testbench, its coverage and the sign-off draw of mutants run on the
patched copy, and the equivalence proof, the four-state reset
simulation, scan shift, flat timing and the timed simulation of the
strip run on the ECO layout. The timed runs cannot reach the fault
windows by chance, so a directed test of its own drives the strip
netlist (``make port-reset-sim``). It steps the fall of ``rst_reg_n``
across a clk_reg edge at the synchronizer in small steps while an
access is pending, steps a minimum ``rst_core_n`` pulse across the
capture of a read, and steps ``rst_core_n`` across a clk_core edge with
``in_ready`` and ``out_valid`` high. It checks ``reg_ack``, every read
word and the stream handshakes against the Interface Specification,
sections 9.1 and 9.4, at SS and FF, and fails on any timing-check
violation outside the synchronizers' first stages. Its self-test runs it
on the routed engine of release 1.2, on which it must fail. A fourth
sweep steps a minimum ``rst_reg_n`` pulse across the clk_core cycles after
a write is performed and counts the performs (R6-04). The same harness
runs on the RTL at zero delay (``make port-reset-rtl``, in CI), where the
forced ports must fall at E1 exactly and the clk_core half must see the
request low four clk_core cycles after ``rst_reg_n`` falls. Its
self-test runs two copies of the RTL that must fail, each holding off
one term that a draw of mutants left alive (Design Review, section 6):
the clk_reg early reset, and the request gate's asynchronous term.

16 Release 2.1
==============

Release 2.1 brings the register port's reset change of release 1.3 to
the 900 MHz grade, so that the grade is free of the faults of section
15.1 (Design Review, R5-05, R5-06 and R6-04). It is a functional ECO on
the routed engine of release 2.0, in the way of sections 12 and 15, at
the level ``knn_engine_eco21``. Every requirement of the grade in
section 14 is unchanged, and the partition, the constraints and the
testbench are those of release 2.0.

16.1 Build
----------

In the grade's copy of the project, ``eco/reset_port.patch`` is applied
to a further copy of the grade's RTL. It applies unchanged, because the
grade's own patch changes only ``lane`` and ``walker``, while the change
lies in ``reset_sync``, ``csr``, ``knn_engine`` and ``reg_bridge``. The
ECO stage starts from release 2.0's routed engine, whose layout make
rebuilds byte for byte, so release 2.0's sources and its patch stay as
they are. ``make grade-signoff`` builds release 2.0's levels, runs the
stage and signs off ``knn_search`` and ``knn_engine_eco21``, and ``make
grade-signoff-2.0`` still judges release 2.0 on its own.

16.2 ECO stage
--------------

The endpoints and the cells that keep their RTL names are those of
section 15.3. The grade's engine differs from release 1.2's in two ways
that the stage meets. Its output port buffers still carry the tree
stage's mark that keeps their size, so the stage lifts the mark for the
reconnection of a port alone. Its first run, with release 1.3's
placement, put the new cells at the mean of their neighbours, which the
test and reset pin nets pulled away from the paths that the cells time
(run 57, Design Review R7-01, R7-04 and R7-05). The level therefore has
three settings of its own, which releases 1.2 and 1.3 do not use, so
their layouts are unchanged.

* The two early reset selectors are placed at their synchronizer's first
  plain flop, and the request bypass at the clk_reg reset's
  asynchronous stage.
* A new cell whose output drives one start cell alone is placed beside
  that cell. The gate of each forced port stands at the port's output
  buffer, and the last gate of each read data cone at its register.
* Repair is held to the nets of the patch, because the rest of the
  layout passed sign-off as release 2.0.

The review measured 148.4 ps of slack from ``u_collect.out_valid_q`` to
``out_valid`` at SS on the first run, against 283.7 ps on release 2.0,
because the port's new gate sat 55 um from its output buffer. The paths
of the forced ports on release 2.1 are compared with release 2.0 below,
at SS with the functional constraints and the stage's parasitics, on
the layouts of runs 43 and 60 (run 63's are the same byte for byte).

=============================================  ==========  ==========
Path, slack at SS                              2.0         2.1
=============================================  ==========  ==========
``u_collect.out_valid_q`` to ``out_valid``     266.5 ps    275.5 ps
``u_ingest.ready_q`` to ``in_ready``           262.7 ps    202.2 ps
``u_core_reset.hold1_n`` to ``out_valid``      n/a         207.4 ps
``u_core_reset.hold1_n`` to ``in_ready``       n/a         196.7 ps
=============================================  ==========  ==========

``in_ready`` loses 60 ps against release 2.0, because its gate and the
inverter of ``ready_q`` lie in the path now and the gate stands at the
port's buffer at the top edge, so that three nets instead of one cross
the 66 um from the port logic to the port. Repair adds 12 cells instead
of the first run's 32.

The synthesized patch holds 52 cells on the grade's netlist. The stage
adds them and its repair cells, removes the 35 cells of the release
cones of the endpoints and moves no start cell.

16.3 Frozen set and targets
---------------------------

The configuration ``knn_engine_eco21`` has the locked limits, the
grade's constraints and its goal of 1.111 ns on ``clk_core``, and a
frozen table whose start is release 2.0's routed DEF. Ports, pins, pin
order, outline, placement and the clock tree are kept, with the removed
cells as the only exception. Its goals are those of section 15.4 on the
grade's netlist: no start cell moved, at most 104 cells added (twice the
52-cell patch), and cells removed only from the changed cones. The gated
request has the ``reset`` crossing entry of release 1.3.

16.4 Reset windows
------------------

The windows of the reset pins on the grade's layout are listed below,
in the terms of the Interface Specification, section 9.1, which gives
release 1.3's. They come from ``make reset-windows`` on release 2.1's
final layout in run 63, in ns after the clock edge at the engine's pin
(before it where negative).

====================  ==========================  ==========  ==========  ===========  ===========
Pin                   Synchronizer's domain       Capture SS  Capture FF  Recovery SS  Recovery FF
====================  ==========================  ==========  ==========  ===========  ===========
``rst_core_n``        clk_core                    +0.16 ns    +0.10 ns    +0.23 ns     +0.13 ns
``rst_reg_n``         clk_reg                     -0.13 ns    -0.06 ns    -0.03 ns     -0.02 ns
``rst_reg_n``         clk_core, handshake half    +0.14 ns    +0.10 ns    +0.22 ns     +0.13 ns
====================  ==========================  ==========  ==========  ===========  ===========

The pin's path to the clk_reg synchronizer's first plain flop takes
166 ps at SS on the grade against 75 ps of clock, so the capture window
of ``rst_reg_n`` on clk_reg closes 0.13 ns before the edge, where it
closes 0.07 ns before it at 800 MHz. Its recovery window also closes
before the edge on the grade, so a rise just after a clk_reg edge is
released from the next one. The edges E1 to E5' of section 9.1 and the
effects that follow from them hold as stated there.

A metastable first plain flop drives the forced ports and has the slack
of each port's path to resolve. The grade leaves less of the period to
it than release 1.3, as listed below (``make reset-windows`` in runs 63
and 64, which fails under 150 ps).

=============  ============  ============
Port           2.1 at SS     1.3 at SS
=============  ============  ============
``out_valid``  207.4 ps      222.7 ps
``in_ready``   196.7 ps      278.1 ps
``reg_ack``    5,217 ps      5,170 ps
=============  ============  ============

The minimum lengths of section 9.1 hold. Four clk_core cycles at
900 MHz take 4.44 ns, so the 5 ns given for ``rst_core_n`` covers them.

16.5 Verification of the change
-------------------------------

The verification of section 15.5 runs on the grade. The testbench with
all twelve tests, its coverage and the sign-off draw of mutants run on
the patched copy of the grade's RTL. Equivalence of the routed netlist
to the patched RTL is proved with ``test_mode`` low and again with it
high, where a copy whose request bypass never acts must differ. The
timed simulation of the strip runs at 1.111 ns, twelve of twelve at SS
and FF with both self-tests, and ``reset_core`` from unknown registers
at SS and FF, and the lane's exit bound test runs with its self-test.
The port reset test runs at SS and FF on the grade's strip, and its
self-test on release 2.0's routed engine, which must fail. The test
sweeps case d at eight clk_core phases and reads STATUS and TILE_CYCLES
besides ORIGIN_X in case b, on releases 1.3 and 2.1 alike.

17 Release 1.4
==============

Release 1.4 is a respin of the 800 MHz strip in all layers and the base
of the line's next releases. Its function is that of release 1.3 with
three changes. The faults of Design Review rows R4-01 and R4-02 are
fixed at their cause, as the grade fixed them in its RTL (section
14.3), a read-only register, REVISION, gives chip software the release
of the base layers and the revision of the metal layers, and both
levels carry groups of spare cells, so that the next change can be
made in the metal layers alone. Both levels are laid out anew from
synthesis on release 1.3's floorplan, so the release has no ECO. Every
requirement of sections 1 to 11 is unchanged.

17.1 Build
----------

Release 1.4 is built in a copy of the project, in the way of section
14.1. The released files are copied, and the patches below are applied
in order. The first three give release 1.3's sources and the last
four are release 1.4's own.

=====  ================================  =========================================================
Order  Patch                             Change
=====  ================================  =========================================================
1      ``eco/tile_cycles.patch``         TILE_CYCLES, release 1.1 (section 12)
2      ``eco/bench_1_2.patch``           testbench cases of release 1.2 (section 13)
3      ``eco/reset_port.patch``          register port under resets, release 1.3 (section 15)
4      ``release_1.4/rtl.patch``         lane and walker fixes, REVISION (sections 17.2, 17.3)
5      ``release_1.4/layout.patch``      release 1.3's outline and pins kept (section 17.7)
6      ``release_1.4/spares.patch``      the spare stage in the flow and the plan's settings
                                         (sections 17.4, 17.5)
7      ``release_1.4/clock.patch``       the partitions' clock trimmed to the engine's (section
                                         17.9)
=====  ================================  =========================================================

The RTL patch changes the files below. ``make r14-rtl-diff`` compares
the copy's RTL with release 1.3's patched copy, and the run record
keeps its output (run 78's checkout), which holds these changes only.

===========================  ===========  ==============================================
File                         Lines        Change
===========================  ===========  ==============================================
``rtl/search/lane.sv``       +4, -1       an empty lane is ready in state BOUND_MIN
``rtl/search/walker.sv``     +9, -3       two assertions look back only after reset
``rtl/engine/csr.sv``        +17          REVISION decode, read term, four tie wrappers
``rtl/engine/metal_tie.sv``  +18, new     one metal bit from a TIELO, with a spare TIEHI
===========================  ===========  ==============================================

The new module lies in ``rtl/engine``, so neither design file changes.
Synthesis keeps every instantiated tie cell, as it keeps the
instantiated clock gates, because the spare TIEHI has no load.

The copy's sign-off configurations ``release_1.4/knn_search.toml`` and
``release_1.4/knn_engine.toml`` replace its own. They include the locked
limits unchanged, name the levels ``knn_search`` and ``knn_engine``, judge
the partition on the copy's own bench (``search_design`` is
``knn_search``), and keep release 1.3's crossing entry for the gated
register request. The copy's record rows and pending list are
``release_1.4/signoff.csv`` and ``release_1.4/pending``. ``make signoff``,
``make handoff``, ``make release`` and ``make ci`` judge release 1.4,
while release 1.3 keeps its layouts and scripts in the project's own
folder under ``make signoff-release-1.3``, ``handoff-release-1.3`` and
``release-1.3-levels``. Releases 1.0, 1.2, 2.0 and 2.1 keep their
targets.

17.2 Lane and walker fixes
--------------------------

The grade's patch changes ``lane`` and ``walker`` for its 900 MHz
pipeline and for the two review rows. Release 1.4 takes the fixes of
the rows and leaves the pipeline as it is, as listed below.

===============  ==================================================  ==========  =========================
File             Change in the grade's patch                         1.4         Purpose
===============  ==================================================  ==========  =========================
``lane.sv``      cross product as two 8x4 products (``high_mid``,    left out    900 MHz timing of the
                 ``high_low``), a third term in the cycle 7 sum                  square (section 14.3)
``lane.sv``      nearest face by a tree of three compares            left out    900 MHz timing of the
                                                                                 exit bound (section 14.3)
``lane.sv``      ``!active`` ends state BOUND_MIN                    taken       R4-01
``walker.sv``    ``$past(rst_n, 1)`` to ``$past(rst_n, 7)`` in the   taken       R4-02
                 two assertions that look back seven cycles
===============  ==================================================  ==========  =========================

The two left-out changes compute the same values in the same cycles as
release 1.3's square and chain of compares, so they change timing only.
The comments of the two fixes are written anew.

R4-01 lies in the exit bound of a lane without a query. After a core
reset such a lane's query register holds whatever the query bus
carried during the reset, and the lane computed a bound from it, which
took up to 16 cycles of squaring. The walker waits for the bounds of all
four lanes, so a stale value moved the walk by up to 17 cycles, and at
gate level from unknown registers it left ``out_valid`` unknown. In
release 1.4 state BOUND_MIN ends at once when ``active`` is low and
raises ``bound_ready`` one cycle after the start, whatever the query
register holds. ``exit_ok`` already ignored the bound of such a lane,
so no record changes, and a walk can only end earlier. The exit bound
of an active lane still takes at most the 23 cycles of section 11.7.

R4-02 lies in two walker assertions. They look back seven cycles with
``$past``, and ``disable iff (!rst_n)`` covers only the cycles in reset,
so after a core reset in the search phase the window reached across the
reset, and the team's simulator failed them while the bench passed. In
release 1.4 each of the seven cycles that the assertions look back must
also have ``rst_n`` high. Assertions are not synthesized, so this fix
changes no netlist.

Besides the sign-off checks of section 17.1, the fixes are verified as
listed below. The gate-level run takes the synthesized netlists of both
levels, with the partition's in every instance, at zero delay with a
clock-to-output delay on every flop and every register unknown at the
start.

==================================================  ===========================  ===========================
Check                                               Release 1.3                  Release 1.4
==================================================  ===========================  ===========================
Locked testbench under the team's simulator,        BENCH PASS, three walker     BENCH PASS, no assertion
``test=reset_core``                                 assertions fail (R4-02)      fails
The other eleven runs under the team's simulator    pass                         pass
Length of each of the 120 tiles of the twelve runs  reference                    the same
``test=reset_core`` on the synthesized netlists     ``out_valid`` unknown from   no error
from unknown registers                              cycle 3,488, BENCH FAIL
                                                    (R4-01)
Lane exit bound test (``make check-lane-bound``)    4,036 cases pass             4,036 cases pass
Its self-test, bit 7 of a high face held at 1       642 of 4,036 cases fail      642 of 4,036 cases fail
Four-state reset simulation and its self-test       pass                         pass
==================================================  ===========================  ===========================

The lane's test passes on both releases because it judges only
``exit_ok`` in a lane without a query. The tiles of the twelve runs end
in the same cycle on both releases. The fix of R4-01 shortens a walk
only where an empty lane's stale query keeps its bound busy longer than
the bounds of the active lanes, and none of these tiles met that case.

The core reset test of the timed simulation from unknown registers
(``make strip-sim-power-on``) verifies R4-01 on the routed strip at SS
and FF, in every sign-off run of release 1.4 (section 17.8).

17.3 Revision register
----------------------

REVISION is read at address 0x024 (Interface Specification, section
6.5). Bits 7 to 0 hold the base-layer release, 0x14 for release 1.4,
and bits 11 to 8 the metal revision, 0 in release 1.4. The other bits
read 0. Writes are ignored and do not set STATUS.ERROR, as for
TILE_CYCLES, and no reset changes the value.

Address 0x020, the next word after TILE_CYCLES, is not used, because
the testbench reads it as an unlisted address and expects 0. Address
0x024 is neither among the testbench's unlisted addresses (0x020,
0x100, 0x7FC, 0xFFC, 0x001 and 0x012) nor one bit away from 0x01C.

The base field is a constant of ``csr``. Each metal bit is the output of
one ``metal_tie`` wrapper, which holds a TIELOx1_ASAP7_75t_R that drives
the bit and a TIEHIx1_ASAP7_75t_R without a load. The instances are
named below, and the layout places each TIEHI beside its TIELO by these
names.

==========  ==================================  ==================================  ========
Bit         TIELO, drives the bit               TIEHI, spare                        Read bit
==========  ==================================  ==================================  ========
METAL[0]    ``u_csr.u_metal_rev_0.u_tie_lo``    ``u_csr.u_metal_rev_0.u_tie_hi``    8
METAL[1]    ``u_csr.u_metal_rev_1.u_tie_lo``    ``u_csr.u_metal_rev_1.u_tie_hi``    9
METAL[2]    ``u_csr.u_metal_rev_2.u_tie_lo``    ``u_csr.u_metal_rev_2.u_tie_hi``    10
METAL[3]    ``u_csr.u_metal_rev_3.u_tie_lo``    ``u_csr.u_metal_rev_3.u_tie_hi``    11
==========  ==================================  ==================================  ========

A metal-only change sets a bit by moving its net from the TIELO's pin L
to the pin H of the TIEHI beside it, and clears it by moving it back.
The base layers and the read logic stay as they are. The bit enters the
read multiplexer of ``access_rdata``, which is loaded only when an
access is performed (section 15.2), so a changed bit reads like every
other register bit. In the synthesized engine each TIELO's net reaches
its own ``access_rdata`` bit through one or two gates, and all four
TIEHI cells stand. The engine grows from 8,492 to 8,526 cells against
release 1.3, with the same 2,913 registers.

The register is verified outside the locked testbench, which never
reads 0x024. The revision test (``make check-revision``) powers the
engine up with both pins low, reads REVISION at reset, after four
writes, with the configuration written, while BUSY is high, after a
tile, and after a reset of each clock alone. Each time it checks the
adjacent words, the unaligned bytes of the word and every address one
bit away from 0x024, and that no write changes the configuration or
sets ERROR. The same test runs on the engine's netlist with the
partition's netlist in every instance (``make check-revision-netlist``).
It first traces each TIELO's net through the read logic to its
``access_rdata`` register and finds each TIEHI in place without a load.
The netlist form runs on the routed netlists of both levels, and ``make
check-revision-flips`` moves each metal bit alone to its TIEHI there, as
a metal-only change would, and expects the bit to read as set. That
check failed bit 2 on a layout whose repair had split the bit's net
(Design Review, R8-01), so the layout now keeps the tie cells and their
nets from repair (section 17.5.1). The self-tests are listed below, and
each gives the outcome named.

===================================  ===============================================  =======================================
Self-test                            Bad input                                        Outcome
===================================  ===============================================  =======================================
``check-revision-selftest``          every metal bit taken from its TIEHI in the RTL  fails, reads 0x00000F14
``check-revision-selftest``          base field 0x13 in the RTL                       fails, reads 0x00000013
``check-revision-netlist-selftest``  metal bit 1 moved to its TIEHI in the netlist    fails against 0x00000014, passes
                                                                                      against 0x00000214
===================================  ===============================================  =======================================

Both forms pass on release 1.4, and the RTL form fails on release 1.3,
where 0x024 reads 0.

17.4 Spare plan
---------------

17.4.1 Cells of the functional ECOs
'''''''''''''''''''''''''''''''''''

The group content is taken from the cells that the ECOs of releases 1.1
and 1.3 added to the routed engine, counted from their final DEF files
against those of their start layouts. Release 1.1 added 379 cells (275
gates and 32 flops of the patch, 72 repair buffers) and removed 63.
Release 1.3 added 69 cells (53 of the patch, 16 repair buffers) and
removed 35. The added cells are listed below by function, with every
drive strength and Vt counted together.

=====================================  ===========  ===========
Function                               Release 1.1  Release 1.3
=====================================  ===========  ===========
INV                                    104          12
BUF (repair and hold)                  72           16
NOR2                                   2            32
NAND2                                  2            0
AND2 to AND5                           38           6
OR2 to OR5                             21           1
AO21, AO22, AO32, AO221, AO331, AO332  70           2
OA21, OA211, OA33, OA331, OA332        37           0
XNOR2                                  1            0
Scan flop (SDFH)                       32           0
Total                                  379          69
=====================================  ===========  ===========

Both changes stand in the control logic of the engine region. Of
release 1.1's cells 352 lie in the north band (ingest and register
port), 25 in the middle band and 2 in the south band. Of release 1.3's
cells 51 lie in the north band and 18 in the middle band, and half of
them lie in the top 5 um of the core, along the ``reg_rdata`` registers
of ``reg_bridge``. Counted by the unit of the nearest register, release
1.3's cells stand at ``csr`` (25), ``ingest`` (15), ``reg_bridge`` (15)
and seven other units (14). Its 32 NOR2 clear the read data registers
and stand in three clusters along them, 14 of them within 6 um of each
other.

17.4.2 Wire delay and reach
'''''''''''''''''''''''''''

A spare joined by metal alone drives its load over a wire whose length
is set by the distance to its group. The flow's RC settings (the kit's
``setRC.tcl``) give the values below, and the flow estimates signal
wires with the average row.

==============  ============  ==============
Layer           R (ohm/um)    C (fF/um)
==============  ============  ==============
M2              46.2          0.185
M3              36.3          0.154
M4              20.3          0.189
M5              19.3          0.172
M6              11.9          0.176
M7              12.5          0.147
signal average  32.3          0.173
==============  ============  ==============

The x1 spares (INVx1, NAND2x1, NOR2x1, RVT) rise with 6.4 ps/fF and fall
with 4.4 to 4.9 ps/fF at SS for a 10 ps input slew, read from the slope
of their delay tables. The added delay of a wire of length L driving a
NAND2x1 input (0.92 fF) is taken as Rd c L + 0.38 r c L^2 + r L Cin. The
driver's term dominates, so the layer matters little. The rising edge
gives the figures below.

==========  =========  ==========
Length      Rise (ps)  Fall (ps)
==========  =========  ==========
8 um        9.3        6.4
12 um       14.0       9.8
14 um       16.4       11.5
16 um       18.8       13.2
18 um       21.2       14.9
20 um       23.7       16.6
==========  =========  ==========

A wire of 13 to 17 um therefore costs 15 to 20 ps. The reach of the plan
is 16 um (Manhattan). No function cell may be farther than the reach
from the nearest cell of a group, and a spare that stands in for a cell
of a change must lie within the reach of that cell's anchor, the mean
place of the registers, ports and RTL cells that it connects to. A spare
inserted into a net adds a wire on each side and its own delay. Its
output wire runs to the farthest load and each input wire from the
nearest cell of the input's net, so these wires can exceed the reach
when the cells of a net lie far apart (a reset net, for example). They
are reported as figures and judged by the timing of the changed layout,
not by the reach.

17.4.3 Group content
''''''''''''''''''''

Every group holds the cells below in one row, abutted, with its TIELO at
the west end. The flop is the master that the scan swap gives the
design's flops (SDFHx1, RVT). The gates are those that both ECOs used
most. The complex AO and OA cells of release 1.1 have to be built from
several of them, AO22 and OA21 with an input tied high among them. The engine
holds a fourth NOR2 in every group, and each read data bank of the
engine (``u_reg_bridge.reg_rdata`` and ``u_csr.access_rdata``, 32
registers each) gets one extra group for every 16 of its registers,
because a change that clears or selects a read data word takes one NOR2
per bit beside a bank of about 8 x 4 um.

=======  ====================  =========  ======  ===========
Kind     Master                Partition  Engine  Sites each
=======  ====================  =========  ======  ===========
tielo    TIELOx1_ASAP7_75t_R   1          1       3
inv      INVx1_ASAP7_75t_R     2          2       3
nand2    NAND2x1_ASAP7_75t_R   2          2       6
nor2     NOR2x1_ASAP7_75t_R    3          4       6
and2     AND2x2_ASAP7_75t_R    1          1       6
or2      OR2x2_ASAP7_75t_R     1          1       6
ao22     AO22x1_ASAP7_75t_R    1          1       9
oa21     OA21x2_ASAP7_75t_R    1          1       7
buf      BUFx2_ASAP7_75t_R     2          2       5
flop     SDFHx1_ASAP7_75t_R    1          1       25
tiehi    TIEHIx1_ASAP7_75t_R   1          1       3
=======  ====================  =========  ======  ===========

A partition group is 16 cells and 105 sites (5.67 x 0.27 um,
1.531 um2), an engine group 17 cells and 111 sites (1.618 um2). Cells
are named ``spare_g<group>_<kind>_<copy>``, for example
``spare_g012_nand2_1``.

17.4.4 Count and spacing
''''''''''''''''''''''''

The rows are cut into tiles of about 14 um, slightly less than the
reach, so that a group at the middle of its tile's cells reaches the
tile. Each tile that holds function cells gets one group at the mean
place of its cells. A tile with at least twice the mean cell count
(1.5 times at the engine, whose control logic is concentrated in the
north band) is cut into two strips with a group each. A register bank
named in the settings (``spare_bank_pattern``) is cut along its longer
side into strips of 16 registers (``spare_bank_bits``), and each strip
gets a group at its middle, placed before the tile groups so that it
stands closest. Any function cell or free site that is still farther
than the reach then gets a group of its own. The free sites count as
well, because repair and hold buffers later fill rows that hold few
cells at this stage, such as the SRAM pin channels. A stretch's end is
sampled as well, because port buffers stand at the ends of rows. The
counts of release 1.4's layouts (run 78, ``5_spares.rpt`` and the spare
check on the final DEF files; the engine's final figures from run 86)
are listed below.

============================  ===========  ===========
Figure                        Partition    Engine
============================  ===========  ===========
Tiles with cells              65           50
Tiles cut in two              5            15
Groups for the read data      0            4
Groups for the reach          5            7
Groups                        75           76
Spare cells                   1,200        1,292
Spare area                    114.8 um2    123.0 um2
Function cells' area, placed  4,064 um2    1,782 um2
Spare share at 5_spares       2.75%        6.46%
Spare share, final            2.62%        5.50%
Reach, final                  14.6 um      13.1 um
============================  ===========  ===========

The settings hold the plan's figures once, and the check reads them
from there: content, reach 16 um, tile 14 um, at least 60 groups per
level, and a share of at most 4% (partition) and 7% (engine) of the
standard cell area, spares included. The engine's share is higher
because its own logic is sparse over the region. Its spares take 0.97%
of the engine region's 12,691 um2. In the trial of section 17.5.2 (run
73) the four read data groups raised the engine's share from 6.38% to
6.70% at ``5_spares``, and one group for each bank also covered release
1.3's change (largest distance 14.0 um) but left the engine placed with
+50 ps of setup slack against +63 ps, so the plan takes one group for
every 16 registers.

The partition's starting utilization stays 54%, counted for the
function's cells, taps and macros in the unchanged outline, because the
spares are added after the floorplan, and it is 54.1% in release 1.4.
The spares add 0.7 points, so the placed partition is 55.5% used
against release 1.3's 54.7% (run 78, floorplan check).

17.4.5 Cover of a change
''''''''''''''''''''''''

A change the size of release 1.3's must find its cells among the spares
within the reach. The check takes the cells that a change added (its
end DEF against its start DEF) and the nets of each cell from the end
DEF. Registers, ports and cells that the RTL instantiates keep their
names from one layout to the next, while synthesis and repair names do
not. Each added cell is therefore anchored at the mean place, on the
layout under test, of the kept cells that it drives or loads. A cell
without one is anchored at its anchored added neighbours, and a cell
that has neither at the kept cells one synthesis cell away. A cell with
no kept cell near it (the hold buffers before SRAM pins) is listed and
not judged.

The cells then take spares of their own kind by a one-to-one
assignment, which lays as many cells as possible within the reach of
their anchors and, among those assignments, makes the largest distance
as small as it can be. The rest are built from other kinds, nearest
spares first, in the order below.

=================  ===========================================
Cell               Spares, in order of preference
=================  ===========================================
INV                inv, nand2, nor2
BUF                buf, two inv, and2, or2
NAND2              nand2, and2 and inv, ao22 and inv
NOR2               nor2, or2 and inv, oa21 and inv, ao22 and inv
AND2               and2, nand2 and inv, ao22
OR2                or2, nor2 and inv
AND3               two and2, nand2 nor2 and inv, nand2 inv and and2
OR3                two or2
AO21, AO22         ao22, two and2 and or2
OA21               oa21, or2 and and2
Scan flop          flop
=================  ===========================================

The check fails when an anchored cell finds no spare within the reach.
For every laid cell it reports the spares, the distance to the anchor,
which is judged, the output wire and the input wires. The figures of
release 1.3's change on the placed engine (``6_dplace``) of the trial
of section 17.5.2 (run 73) are listed below, without and with the read
data groups.

==================================  ==============  ==============
Figure                              75 groups       79 groups
==================================  ==============  ==============
Cells added, anchored               69, 65          69, 65
Cells laid within 16 um             59              65
Groups used                         16              19
Largest distance to anchor          15.9 um         13.6 um
NOR2, largest distance to anchor    15.9 um         6.3 um
NOR2, largest output wire           29.3 um         15.6 um
NOR2, largest input wire            15.1 um         12.3 um
Largest output wire                 51.5 um         51.5 um
Largest input wire                  51.2 um         51.3 um
Median input wire                   6.7 um          2.5 um
Result                              FAIL            PASS
==================================  ==============  ==============

Without the read data groups five NOR2 at ``reg_rdata`` and one AND3
found no spare within the reach. The largest wires belong to the two
reset selectors (``u_core_reset.u_early_select``,
``u_reg_reset.u_early_select``) and the inverter that feeds one of
them, because the selectors' reset nets span the north band on any
spare. Four hold buffers at SRAM pins connect to no kept cell and are
reported as not judged.

On release 1.4's routed engine (run 86, ``make check-spares-cover``) the
change's 65 anchored cells are laid within 12.7 um of their anchors in
18 groups, with a largest output wire of 55.1 um, a largest input wire
of 57.6 um and a median input wire of 2.5 um (12.5 um and 56.8 um on
run 78's engine). The spares used are listed below.

=======  =====
Kind     Used
=======  =====
nor2     33
inv      15
buf      11
and2     9
nand2    1
ao22     2
or2      1
=======  =====

Release 1.1's change is too large for a metal-only ECO on this plan. Of
its 379 cells, 362 are anchored and 211 find spares within reach on the
trial's placed engine (159 without the read data groups), with 15 of
its 32 new flops, because the
``tile_cycles`` counter puts 32 flops and about 150 AO and OA cells into
a few tiles. A change of that size needs new placement.

17.4.6 Clock and scan of the spare flops
''''''''''''''''''''''''''''''''''''''''

Each spare flop takes the clock of its nearest chain flop, followed back
through clock gates to the root net before the tree (``clk_core``, or
``clk_reg`` next to the register bridge), so that the tree builder
balances it with the free-running registers of that clock. A spare on a
gated net would only be clocked when that gate is enabled, and a spare
off the tree would be an unclocked register, which the placement gate
fails. The spare flops are not dont_touch, because the tree builder
stops at a dont_touch sink when it moves the clock pin (ODB-0370). With
75 spare flops on the partition's tree and 76 on the engine's (two of
them on ``clk_reg``) the builder ran clean (run 78). The spare flops
arrive with the engine's other registers (section 17.7).

D is tied low by the group's TIELO and QN drives the chain only. The
spare flops are on the scan chains, unlike the first proposal, which
tied SI and SE low and left them off the chains. The scan shift check
traces every scan flop of a DEF and failed that proposal ("71 scan
flops on no chain, for example spare_g000_flop_1"). A spare used later
would also need a chain edit in the metal-only ECO to be tested. The
stage therefore links each spare flop into its chain just ahead of the
nearest chain flop, on that flop's scan enable net, as the new flops of
release 1.1 were linked (section 12.3). No chain's end moves, so no
chain ends on a synchronizer's first stage. The chains of release 1.4
grow as listed below (run 78, scan shift check), and the longest load
grows from 580 to 595 shifts (5.95 us).

=========  ============  ============
Chains     Release 1.3   Release 1.4
=========  ============  ============
0 to 6     398 to 431    405 to 427
7          83            85
8 to 39    579 to 580    583 to 595
=========  ============  ============

Spare gates and tie cells are dont_touch, with inputs tied low and
outputs open, so that repair neither sizes nor removes them. The tie
nets are dont_touch as well.

17.5 Spare placement and check
------------------------------

17.5.1 Stage
''''''''''''

``flow/5_spares.tcl`` opens ``5_scan_stitch`` after global placement and
stitching. It reads the rows, the macros with their halo (1.08 um), the
fixed cells (taps), the placement blockages and the fences of the
engine's broadcast stages from the database, and keeps every group off
them. Group places are found as section 17.4.4 describes. Each group is
placed on the nearest free stretch of a row that holds it whole, on
the site grid and in the row's orientation, and is marked FIRM, so that
the incremental placement, repair and legalization of ``6_dplace``
keep it. The stage then checks that every FIRM cell lies on a row and
the site grid and overlaps no macro, halo, tap, fence or other FIRM
cell, because the function's cells are only legalized in ``6_dplace``.
It writes ``5_spares.rpt`` with the groups, areas and share.

At the engine the stage also places the TIEHI of each metal revision bit
(``u_csr.u_metal_rev_<n>``, cells ``u_tie_lo`` and ``u_tie_hi``)
directly beside its TIELO, both FIRM, so that the bit flips by a change
of metal between the two. Both cells and the TIELO's net are kept from
repair, so every load of a bit stays on that one net. The engine's four
bits are placed as four pairs, each TIEHI 0.162 um (one TIELO width)
east of its TIELO.

17.5.2 Trial of the plan


Before the pins were kept (section 17.7), the engine was run from one
``5_scan_stitch`` database through ``5_spares``, the patched ``6_dplace``
and ``7_cts`` with and without the read data groups, so that the cost
of these groups is seen apart (run 73). The figures of the stage reports
are listed below.

=================================  ==============  ==============
Figure                             75 groups       79 groups
=================================  ==============  ==============
Engine, 6_dplace                   89.3%, +63 ps   89.3%, +63 ps
Engine, 7_cts                      89.6%, +5 ps    89.6%, -8 ps
Engine hold after the tree         +10 ps          +9 ps
=================================  ==============  ==============

Each entry gives the utilization and the setup slack at SS. The read
data groups leave the placed engine's setup slack as it was. After the
tree the worst engine path in both runs is ``u_search0`` to
``scan_out[8]``, a partition's scan output with no spare on it, whose
slack follows the latency that the tree gives the partition's clock pin
and moves by about 15 ps from one tree to the next. The engine therefore
does not keep 20 ps of setup margin after the tree, and the margin is
judged after routing. Release 1.4's routed engine ended with +54 ps in
the flow's report and +84.1 ps at sign-off (run 78), and with the
partitions' clock trimmed (section 17.9) +63.3 ps at sign-off (run 86).

17.5.3 Check
''''''''''''

``scripts/spare_check.py`` reads a placed or final DEF and the level's
settings and fails when a group is missing from the numbering, a group
differs from the plan's content, a gate input or a flop's D is not on
its group's tie net, a flop's CLK, SI or SE is not connected, a
function cell lies beyond the reach, the share exceeds the bar, or the
level has fewer groups than the plan. It prints one summary line per
level. ``make check-spares`` runs it on both levels' final DEF files
and ``make check-spares-selftest`` on a placed partition, where a copy
without one group and a copy with one gate of a group swapped must both
fail. Its ``--cover`` option takes the start and end DEF of a change
and lays that change's cells onto the spares (section 17.4.5).
``make check-spares-cover`` does so with release 1.3's change on the
routed engine, and ``make check-spares-cover-selftest`` expects the same
change to fail with a reach of 8 um.

The checks on release 1.4's final layouts (run 86) gave the results
below.

=============================================  ===================================================
Check                                          Result
=============================================  ===================================================
Spare check, partition                         PASS, 75 groups, reach 14.6 um, 2.62%
Spare check, engine                            PASS, 76 groups, reach 13.1 um, 5.50%
Spare check self-test                          both bad copies caught
Cover of release 1.3 on the routed engine      PASS, 65 of 65 anchored cells within 12.7 um
Cover self-test, reach of 8 um                 fails as it must, cells without a spare
Metal revision bits                            4 pairs, each TIEHI beside its TIELO, every bit
                                               settable (``make check-revision-flips``)
=============================================  ===================================================

No spare pin is left untimed, so the constraints need no exception for
the spares.

17.6 Metal-only change
----------------------

The next release may change only the layers that connect cells. The
layers of the kit's cell GDS, named by the KLayout layer properties
that the technology set-up uses (``asap7.lyt`` with ``asap7.lyp``), are
listed below. Every layer up to and including M1 belongs to the cells
or to the rails of the standard cell rows and must come out unchanged.
The spares' pins are on M1, so the first layer that a spare connection
needs is V1, and V1 and every layer above it may change. Note that 38
cells of the kit (larger flops and clock gates) also draw V1 and M2
inside. Those shapes come with the unchanged cells and their places.

============  ==========  ================================
Layer         GDS         Change
============  ==========  ================================
well          1/0         base, unchanged
fin           2/0         base, unchanged
gate          7/0         base, unchanged
gate cut      10/0        base, unchanged
active        11/0        base, unchanged
N select      12/0        base, unchanged
P select      13/0        base, unchanged
LIG           16/0        base, unchanged
LISD          17/0        base, unchanged
V0            18/0        base, unchanged
M1            19/0        base, unchanged
SDT           88/0        base, unchanged
LVT           98/0        base, unchanged
boundary      100/0       base, unchanged
V1 to V8      21/0, 25/0  may change
              to 85/0
M2 to M9      20/0, 30/0  may change, rails and
              to 90/0     straps kept
============  ==========  ================================

The router keeps M1 for pin access only (signal layers from M2), so a
metal-only stage must route from V1 up and keep M1 as it is. The check
of that release will compare the release 1.4 layout with the ECO layout
as below.

* The GDS of every base layer, flattened, by XOR in KLayout, which must
  leave no shape.
* The DEF components, by name, master, place, orientation and
  placement status, which must match exactly, so no cell is added,
  removed, resized or moved (filler included).
* The supply nets' special wiring up to M2, which must match, because
  the M1 and M2 rails sit in the base of every row.

The spares that a change uses keep their names, masters and places, and
only their pin connections change.

17.7 Layout and sign-off
------------------------

Both levels are laid out by the flow of sections 9 and 10 from the
patched RTL, with the spare stage between the stitch and detailed
placement. The outline, the macro places and orientations, the pin
places and the power grid are release 1.3's, which are release 1.0's.
The partition's netlist is slightly larger than release 1.3's, and at
the starting utilization of 54% the floorplan would have given a core of
127.602 x 125.28 um, so ``layout.patch`` holds the core at release 1.3's
127.926 x 124.74 um, as the grade does (section 14.1). The function's
cells, taps and macros fill it to 54.1% at the floorplan, against 54.0%
in release 1.3. The engine's outline follows from the partition's and
is unchanged. The pin placer chooses each pin's slot from the netlist,
so the new netlists moved 402 pin shapes of the partition's abstract and
454 of the strip's within their bands (run 74). Both levels therefore
place their signal pins from files generated from release 1.3's routed
DEF files (``release_1.4/search_pins.tcl`` and ``engine_pins.tcl``,
written by ``make r14-pins``), which ``layout.patch`` sources in the
floorplan instead of the pin placer. ``make check-lef`` compares the
partition's and the strip's abstracts with release 1.3's, which the
same checkout builds, and lists any difference in size, pins, pin shapes
and obstructions. It found none (runs 78 and 86), and its self-test, an
abstract with one pin renamed, must differ.

The results are compared with release 1.3 below. Release 1.3's figures
come from run 52 (the layouts that run 76 rebuilt byte for byte), release
1.4's from run 86, whose engine has the partitions' clock trimmed to its
own (section 17.9).

==========================================  ========================  ========================
Figure                                      Release 1.3 (run 52)      Release 1.4 (run 86)
==========================================  ========================  ========================
Setup slack at SS, sign-off                 +65.5 ps partition,       +50.8 ps partition,
                                            +108.5 ps engine          +63.3 ps engine
Setup slack at SS, flat                     +53.6 ps                  +37.3 ps
Hold slack, sign-off, worst corner          +10.3 ps, +9.1 ps         +9.5 ps, +10.5 ps
Hold slack, flat                            +9.3 ps                   +10.4 ps
Clock insertion at SS, latest pin           387.3 ps                  437.4 ps
Skew over the strip at SS, TT, FF           34.0, 27.0, 28.1 ps       52.7, 41.3, 35.9 ps
Skew inside a partition at SS               20.0 ps                   20.6 ps
Engine registers against the partitions     4.8 ps                    2.7 ps
Farthest port register of the strip from    not checked               26.1 ps
the engine's mean, every corner and mode
Static IR drop, partition (VDD, VSS)        0.289%, 0.269%            0.284%, 0.313%
Static IR drop, engine grid (VDD, VSS)      2.320%, 2.226%            2.329%, 2.235%
RVT share, partition, engine, strip         77.0%, 87.9%, 78.1%       81.4%, 89.3%, 82.2%
Logic cells synthesized, partition, engine  25,223, 8,471             25,356, 8,497
Placed cells, partition, engine's own       28,174, 12,931            29,516, 14,430
Spare cells, partition, engine              0, 0                      1,200, 1,292
Placed instances of the strip               125,627                   132,494, 126,402 without
                                                                      spares
Partition utilization, floorplan, placed,   54.0%, 54.7%, 55.9%       54.1%, 55.5%, 56.8%
routed
Power on the workload                       48.7 mW per partition,    48.9 mW per partition,
                                            236.6 mW engine           237.7 mW engine
==========================================  ========================  ========================

The engine's registers arrive later than in release 1.3 (411.3 ps mean
at SS against 361.9 ps), because the tree builder balances them against
the partitions' timing views, and the partitions' clocks are delayed to
meet them (section 17.9). The strip's skew and insertion therefore stay
above release 1.3's, within their limits (100 ps and 595 ps).

17.8 Verification
-----------------

The sign-off command judges both levels with the locked limits, and
``make signoff`` runs every script that release 1.3's target runs: flat
timing at every corner and mode with the window of port registers
(section 17.9), the clock report, scan shift through
all 40 chains, the four-state reset simulation of the RTL and of the
routed netlists with their self-tests, the equivalence proofs, the
TILE_CYCLES proof, the Vt report, the floorplan check, the hand-off with
its self-test, the timed simulation of the strip (12 of 12 at SS and FF)
with both self-tests, the port reset test with its self-test, and the
reset windows with the 150 ps resolution floor. Release 1.4 adds the
checks below.

===============================  ================================================================
Target                           Check
===============================  ================================================================
``equiv-final``                  routed netlists of both levels, with chains and spares, against
                                 the RTL (the synthesized and placed netlists are proved too)
``check-lane-bound``             the lane's exit bound test and its self-test (R4-01)
``strip-sim-power-on``           timed ``reset_core`` from unknown registers at SS and FF (R4-01,
                                 R4-02)
``check-revision``               REVISION on the RTL, with its self-test (section 17.3)
``check-revision-netlist``       REVISION on the routed strip, with its self-test
``check-revision-flips``         each metal bit moved alone to its TIEHI in the routed netlist
                                 reads as set
``check-spares``                 the spare plan's figures on both levels' final layouts, with
                                 its self-test (section 17.5)
``check-lef``                    the abstracts against release 1.3's, with its self-test
===============================  ================================================================

The port reset test's self-test runs on release 1.2's routed engine,
which holds the faults of section 15.1 and which ``make signoff``
builds in the project's own folder, with release 1.4's partition in
each instance. The testbench with all twelve tests, its coverage and
the sign-off draw of mutants run on the copy's sources at both levels.

17.9 Clock balance and port window
----------------------------------

The tree builder balances the engine's registers against the
partitions' timing views, whose clock tree paths run to a partition's
latest register at the slew of its pin. On the first layout of release
1.4 (run 78) it reached the partitions' clock pins in two levels and
the engine's registers in ten, which left the engine's registers
44.1 ps after the partitions' mean at SS and about 12 ps at FF. The
balance of section 8.1 moves only an early engine, and flat timing then
counted the port budgets from the mean over the whole strip and held no
register to the window. Counted from the engine's mean, as section 8.1
asks, the partitions' last flops of chains 8 to 39 lay up to 52.2 ps
from it in the functional mode and the scan flops up to 60.0 ps in the
shift mode (run 82).

``release_1.4/clock.patch`` sets a trim cell (BUFx6f, about 16 ps at SS)
beside the delay cell (BUFx4, about 30 ps), and the clock tree stage then
delays each partition towards a later engine on global routes. Delay
stages and the engine's tree are all cells, so a stage adds about half
as much at FF as at SS, as the engine's lateness does, and a partition
balanced at SS lies late at FF. Each round therefore gives each
partition the stage, a delay or a trim stage or none, that leaves the
smaller of its largest offsets from the engine's mean at SS and FF, with
a stage's delay at FF scaled by the ratio of the engine's mean arrivals.
On release 1.4 two rounds placed a BUFx4 stage ahead of the driver of
each partition's clock pin and a BUFx6f stage ahead of ``u_search1``'s.
The routed strip reads as below (run 86, flat timing without derates).

==================================================  ==========  ==========  ==========
Figure                                              SS          TT          FF
==================================================  ==========  ==========  ==========
Engine's registers, mean arrival                    411.3 ps    286.4 ps    215.3 ps
Partitions' registers, mean arrival                 398.5 to    286.8 to    220.2 to
                                                    425.6 ps    300.6 ps    230.0 ps
Farthest port register from the engine's mean,      19.6 ps     19.6 ps     20.0 ps
functional mode (240 registers)
Farthest port register, shift mode (21,754)         26.1 ps     23.8 ps     23.0 ps
Skew over the strip                                 52.7 ps     41.3 ps     35.9 ps
Engine against the partitions' mean                 2.7 ps      5.1 ps      9.4 ps
==================================================  ==========  ==========  ==========

The latest clock pin of the strip is reached at 437.4 ps at SS, against
the limit of 595 ps. The window leaves 3.9 ps at the farthest scan flop,
a register of ``u_search1``, which the stage's estimate on global routes
put about 10 ps earlier than the routed layout has it. ``clk_reg``
reaches only the register port, whose 48 port registers lie within
1.6 ps of its mean at SS. A trial that had the tree builder ignore the
sinks' insertion delays (run 83) built a shallower tree but left the
engine unbalanced behind its clock gates, and was dropped.

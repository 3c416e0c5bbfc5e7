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

LANES is 4. The engine holds 43 SRAM macros: 7 in the engine and 9 in each
partition.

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

* Face row (|dy| = d or |dz| = d): one range of cells x from
  max(hx - d, 0) to min(hx + d, 7). The cells of a range are contiguous in
  the sorted point memory, so the range is the point interval
  [start[first cell], start[last cell + 1]).
* Inner row (otherwise): the cells between hx - d and hx + d were scored in
  earlier shells, so the row gives two single-cell ranges, x = hx - d then
  x = hx + d, each only if it lies in the grid.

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
points, with record valid = 1, followed or preceded by K - N records with
record valid = 0, point index 0 and distance 0.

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

``in_`` and ``out_`` follow valid/ready rules: a beat transfers on a rising
edge where valid and ready are both high. A source holds valid and data
until the transfer. ``in_ready`` is high only during ingest, that is from
the end of the counts clear after START until the ``in_last`` beat has been
accepted.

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

Registers are 32 bits wide at word-aligned byte addresses. Unused bits read
0 and are ignored on write. An address that is not listed reads 0, and a
write to it has no effect.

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
========  ============  ======  ========  ==============================================

A write of a value outside 1 to 16 to K (the whole 32-bit word is taken as
the value) leaves K unchanged and sets STATUS.ERROR. A write of 1 to
START.0 while the engine is busy has no effect and sets STATUS.ERROR. A
write of 0 to START.0 has no effect. Writes to ORIGIN_X, ORIGIN_Y,
ORIGIN_Z, CELL_SHIFT and K take effect in the register at once, but a
running tile keeps the configuration captured at its START.

5.1 STATUS
----------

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
clock edge after it rises. In ``test_mode`` the synchronizer is bypassed.

Minimum lengths: ``rst_core_n`` is held low for at least 4 clk_core cycles
and ``rst_reg_n`` for at least 2 clk_reg cycles.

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
register.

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

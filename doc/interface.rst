.. ==============================================================
.. interface.rst   ports, registers and handshakes of knn_engine
.. ==============================================================

=======================
Interface Specification
=======================

1 Operation
===========

``knn_engine`` takes one tile of points and queries at a time on its
64-bit ingest stream ``in_``, finds the K nearest points of every query
by squared Euclidean distance, and returns K records for each query on its
64-bit result stream ``out_``. The grid origin, the cell shift and K are
set through a register port on its own clock, and a write to START begins
each tile. The search is defined in the engine specification, sections 2
and 3. The records depend only on the points, the queries and K. The
origin and the cell shift steer the search and change its time, never its
result, so a testbench can check every record against a brute-force
search, as a multiset for each query because their order is free.

2 Clocks and ports
==================

2.1 Clocks
----------

The engine has two clocks, asynchronous to each other with any phase.

============  =============  ===========================================
Clock         Frequency      Serves
============  =============  ===========================================
``clk_core``  800 MHz        streams, registers, search
``clk_reg``   100 MHz max    register port handshake
============  =============  ===========================================

The registers are held in the clk_core domain, so a register access only
completes while clk_core runs. Every port is sampled and launched on the
rising edge of its clock.

2.2 Ports
---------

The engine's ports are listed below.

=================  =====  =====  =========  ===============================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ===============================================
``clk_core``       in     1                 core clock
``clk_reg``        in     1                 register port clock
``rst_core_n``     in     1      async      clk_core domain reset, active low
``rst_reg_n``      in     1      async      clk_reg domain reset, active low
``in_valid``       in     1      clk_core   ingest beat valid
``in_ready``       out    1      clk_core   ingest beat accepted when both are high
``in_data``        in     64     clk_core   beat, section 3.2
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

In functional operation no output depends combinationally on an input.
During a reset the control outputs hold the values below, from the edges
that section 9.1 gives.

=============  =======
Output         Value
=============  =======
``in_ready``   0
``out_valid``  0
``out_last``   0
``reg_ack``    0
=============  =======

``out_data`` and ``out_last`` are free while ``out_valid`` is low, and
``reg_rdata`` while ``reg_ack`` is low.

2.3 Port timing
---------------

The budgets below are the time that the logic outside the engine uses in
each cycle. They are counted from the mean clock arrival at the engine's
registers, so the clock insertion delay is not charged to them.

=======================================================  =========  =============  ============
Ports                                                    Clock      Input delay    Output delay
=======================================================  =========  =============  ============
``in_valid``, ``in_data``, ``in_query``, ``in_last``     clk_core   500 ps
``out_ready``                                            clk_core   500 ps
``in_ready``, ``out_valid``, ``out_data``, ``out_last``  clk_core                  560 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``     clk_reg    4.5 ns
``reg_ack``, ``reg_rdata``                               clk_reg                   4.5 ns
=======================================================  =========  =============  ============

The resets are asynchronous and carry no budget. ``scan_en`` and
``test_mode`` are static in functional operation.

3 Ingest stream
===============

3.1 Handshake
-------------

A beat transfers on a rising edge of clk_core at which ``in_valid`` and
``in_ready`` are both high. The source holds ``in_valid``, ``in_data``,
``in_query`` and ``in_last`` until the transfer, except in a reset of
clk_core (section 9.2), and may leave ``in_valid`` low between beats for
any number of cycles. The source must not wait for ``in_ready`` before
it raises ``in_valid``.

``in_ready`` is high in every cycle of the ingest phase, which runs from
the end of the counts clear after START until the beat with ``in_last``
has transferred. The ingest never back-pressures, so a source that offers
a beat in every cycle transfers one beat per cycle. ``in_ready`` is low
from the edge at which the ``in_last`` beat transfers, and low at every
other time.

3.2 Beats
---------

Every beat carries data, the one with ``in_last`` included. The fields of
``in_data`` are listed below.

=========  =====  ==================================================
Bits       Width  Field
=========  =====  ==================================================
[15:0]     16     x, unsigned
[31:16]    16     y, unsigned
[47:32]    16     z, unsigned
[63:48]    16     query tag (``in_query`` = 1), ignored for a point
=========  =====  ==================================================

Points and queries may be interleaved in any order. A point's index is
its arrival order among the points of the tile, from 0. A query's tag is
copied into each of its records. Tags need not be unique, but a testbench
that matches records to queries by tag should give every query of a tile
its own tag.

3.3 Limits and overflow
-----------------------

A tile holds at most 1,024 points and 256 queries. Points after the
1,024th and queries after the 256th are accepted and dropped. The first
dropped point sets STATUS.POINT_OVERFLOW and the first dropped query sets
STATUS.QUERY_OVERFLOW. Ingest goes on until ``in_last`` in either case,
also when ``in_last`` comes on a dropped beat. The tile's records are then
those of the first 256 queries against the first 1,024 points, and a
dropped query produces no record.

4 Result stream
===============

4.1 Handshake
-------------

A record transfers on a rising edge of clk_core at which ``out_valid``
and ``out_ready`` are both high. Once ``out_valid`` is high, it stays high
and ``out_data`` and ``out_last`` stay constant until the transfer. The
only exception is a reset of clk_core, which withdraws an offered record
(section 9.2). ``out_ready`` may be low for any number of cycles. Records
are then held in the partitions and none is lost.

4.2 Record format
-----------------

The fields of a record on ``out_data`` are listed below.

=========  =====  ==========================================
Bits       Width  Field
=========  =====  ==========================================
[15:0]     16     query tag
[25:16]    10     point index
[59:26]    34     squared distance
[60]       1      record valid
[63:61]    3      0
=========  =====  ==========================================

The squared distance is ``dx*dx + dy*dy + dz*dz`` on the 16-bit
coordinates. The K records of a query hold the K smallest keys
``{distance, point index}`` of the tile, so ties are broken by the lower
point index and no point index appears twice in one query's records.

4.3 Record order
----------------

The records of one query are contiguous. Once the first record of a query
has transferred, the following transfers are the rest of that query's
records, and ``out_last`` is 1 on exactly the K-th. The order of the
records within a query is free, and so is the order of the queries.
``out_valid`` may be low for any number of cycles between two records of
one query and between queries.

4.4 Fewer than K points
-----------------------

If the tile holds N points with N < K, each query's records are its N
points with record valid = 1 and K - N records with record valid = 0,
point index 0, distance 0 and the query's own tag. The invalid records may
stand anywhere among the K. A tile with no points gives K invalid records
for every query.

5 Register port
===============

5.1 Handshake
-------------

An access is a four-phase handshake on clk_reg.

#. The master drives ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req`` in the same or a later cycle.
   It holds all four until it sees ``reg_ack`` high.
#. The engine performs the access exactly once, then raises ``reg_ack``.
   For a read, ``reg_rdata`` holds the value read while ``reg_ack`` is
   high.
#. The master drops ``reg_req``. The engine then drops ``reg_ack``.
#. The master may raise ``reg_req`` for the next access in the first
   cycle in which it sees ``reg_ack`` low.

An access is performed in the clk_core domain. Accesses are performed one
at a time in the order of the handshakes, so no two accesses meet.

5.2 Timing
----------

The bounds below hold while clk_core runs and neither reset is asserted.
They are counted in clk_reg cycles from the first rising edge of clk_reg
at which the master's change is seen.

=====================================  =========================
Event                                  Bound
=====================================  =========================
``reg_req`` high to ``reg_ack`` high   at most 6 clk_reg cycles
``reg_req`` low to ``reg_ack`` low     at most 6 clk_reg cycles
=====================================  =========================

A register write has taken effect, and a START has been performed, before
``reg_ack`` rises.

6 Registers
===========

6.1 Map
-------

Registers are 32 bits wide at word-aligned byte addresses. The map is
listed below. Reset values apply after a reset of clk_core.

========  ============  ======  ========  ==============================================
Address   Name          Access  Reset     Fields
========  ============  ======  ========  ==============================================
0x000     ORIGIN_X      RW      0         [15:0] grid origin on x
0x004     ORIGIN_Y      RW      0         [15:0] grid origin on y
0x008     ORIGIN_Z      RW      0         [15:0] grid origin on z
0x00C     CELL_SHIFT    RW      0         [3:0] cell size is 2^CELL_SHIFT
0x010     K             RW      16        [4:0] neighbours per query, 1 to 16
0x014     START         W       0         [0] write 1 to start a tile
0x018     STATUS        R/W1C   0         section 6.3
0x01C     TILE_CYCLES   R       0         section 6.4
0x024     REVISION      R       0x14      section 6.5
========  ============  ======  ========  ==============================================

TILE_CYCLES is added in release 1.1. In release 1.0, address 0x01C is
unused and reads 0. REVISION is added in release 1.4. In releases 1.0
to 1.3, 2.0 and 2.1, address 0x024 is unused and reads 0.

6.2 Writes and reads
--------------------

Bits outside a register's fields read 0 and are ignored on write.
Every other address, including one with ``reg_addr[1:0]`` not 0, reads 0
and ignores writes without setting ERROR. START reads 0. Writes to
TILE_CYCLES are ignored as well and do not set ERROR.

Writes to ORIGIN_X, ORIGIN_Y, ORIGIN_Z, CELL_SHIFT and K take effect in
the register at once, and a read returns the new value. A tile uses the
values held when its START is performed, that is the result of every
write acknowledged before START's ``reg_req`` rises.

A write to K takes the whole 32-bit word as the value. A value from 1 to
16 is stored. Any other value, for example 0, 17 or 0x110, leaves K
unchanged and sets STATUS.ERROR.

A write with bit 0 set to START while BUSY is 0 starts a tile. While BUSY
is 1 it has no effect and sets STATUS.ERROR. A write with bit 0 clear has
no effect.

6.3 STATUS
----------

The fields of STATUS are listed below.

=====  ================  ======  ========================================================
Bit    Name              Access  Function
=====  ================  ======  ========================================================
0      BUSY              R       1 from an accepted START until the tile ends
1      ERROR             W1C     sticky, set by a refused START or K write
2      POINT_OVERFLOW    R       the tile had more than 1,024 points, cleared at START
3      QUERY_OVERFLOW    R       the tile had more than 256 queries, cleared at START
4      DONE              R       a tile has ended since the last START, cleared at START
=====  ================  ======  ========================================================

Writing 1 to bit 1 clears ERROR. Writes to the other bits have no effect.
An accepted START sets BUSY and clears POINT_OVERFLOW, QUERY_OVERFLOW and
DONE, and leaves ERROR as it is. BUSY falls and DONE rises together, at
most 16 clk_core cycles after the tile ends (section 7.1).

6.4 TILE_CYCLES
---------------

TILE_CYCLES [31:0] holds the clk_core cycles of the last or current tile.
The register counts the clk_core rising edges at which BUSY is 1 before
the edge. Let S be the edge at which a START is performed (accepted) and
F the edge at which BUSY falls at the end of that tile. An accepted START
clears the count at S, and the edges S+1 to F are counted, so after the
tile TILE_CYCLES holds F - S. It then holds that value until the next
accepted START. A refused START does not change it, also when it is
refused at F.

Neither S nor F is seen at the ports directly, but both stand at fixed
distances from edges that are. Every edge below is a rising edge of
clk_core at which the named signals are sampled.

* R is the first edge after the START at which ``in_ready`` is sampled
  high, so a beat offered there transfers at R. Every accepted START,
  also one just after a reset, clears the counts memory again, and
  R = S + 131.
* For a tile with at least one query, BUSY falls at F = L + 2, where L is
  the edge at which the last record of the tile transfers on ``out_``.
* For a tile with no query, BUSY falls at F = I + 1230 + N, where I is the
  edge at which the ``in_last`` beat transfers and N is the number of
  points that the tile kept (at most 1,024).

After a tile with a query TILE_CYCLES therefore holds (L - R) + 133, and
after a tile with no query (I - R) + 1361 + N.

A read returns the value held before the edge at which it is performed.
During a tile a read performed at edge P returns P - 1 - S, so two reads
in one tile never return a lower value the second time, and no read
returns more than the tile's final value. The access is performed between
the first clk_core edge after ``reg_req`` rises and the last one before
``reg_ack`` rises, which bounds the value that a read can return. The
count stops at 0xFFFFFFFF and holds there until the next accepted START,
because a tile held up by ``out_ready`` low has no bound on its length.

Writes to 0x01C are ignored and do not set STATUS.ERROR, as for an
unmapped address. A reset of clk_core clears TILE_CYCLES to 0 together
with BUSY. A read still waiting when that reset takes effect is performed
after it and returns 0. A read performed before the reset takes effect
returns the count before the reset or 0, as for the other registers
(section 9.4). A reset of clk_reg alone does not change TILE_CYCLES,
which goes on counting if a tile is running.

6.5 REVISION
------------

REVISION identifies the silicon. It holds the release of the base layers
and the revision of the metal layers, so that software can tell a
metal-only change of a release from the release itself. Its fields are
listed below.

=======  ======  ======  ==========  =========================================================
Bits     Name    Access  In 1.4      Function
=======  ======  ======  ==========  =========================================================
7:0      BASE    R       0x14        base-layer release, its two digits in hexadecimal (0x14
                                     for release 1.4)
11:8     METAL   R       0x0         metal revision of the base layers, 0 for the first
                                     tape-out, counted up by each metal-only change
31:12    none    R       0           read 0
=======  ======  ======  ==========  =========================================================

The value is fixed by the layers. No reset changes it, so the reset
value is the value that the register always holds, 0x00000014 in
release 1.4. A metal-only change that gives metal revision 1 makes it
read 0x00000114. A read that overlaps either reset returns the same
value (section 9.4). Writes to 0x024 are ignored and do not set
STATUS.ERROR, as for TILE_CYCLES and the unmapped addresses.

7 Tile sequence
===============

7.1 Normal tile
---------------

A tile goes through the steps below, as seen at the ports.

#. The master writes the configuration, then 1 to START. BUSY is 1 before
   START's ``reg_ack`` rises.
#. ``in_ready`` rises at most 300 clk_core cycles after START's
   ``reg_ack`` rises, once the counts memory has been cleared.
#. The source sends the tile's beats, the last with ``in_last``.
#. Records appear on ``out_`` once the build has sorted the points and
   queries (the engine specification, section 2.1). No bound is set on
   the search time, which depends on the tile.
#. The tile ends at the transfer of the last record of its last query.
   A STATUS read whose ``reg_req`` rises 16 clk_core cycles or more after
   that transfer returns BUSY = 0 and DONE = 1.

7.2 Empty tiles
---------------

A tile with no query produces no record and ends after its build, and
BUSY then falls by itself. A tile with no point produces K invalid
records for each query (section 4.4). A tile holds at least one beat, so
it never lacks both.

8 Requests that meet
====================

Two requests meet when they reach one register, stream or memory in the
same cycle, or when one arrives while the other is still in progress.
Where the outcome depends on an order that the engine leaves free, the
row says so and a testbench must accept either outcome. The runs named
are those of the engine testbench (the engine specification, section
11.2), with the tile that reaches the case in quotes. Every case is listed
below with its outcome and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Case
     - Outcome
     - Covered by
   * - START written while BUSY is 1
     - Refused. The running tile is not affected, ERROR is set and no
       other STATUS bit changes. The write is acknowledged as usual.
     - ``test=registers`` (START in the counts clear, ingest, build,
       search and collect, and "START refused after overflow" with
       POINT_OVERFLOW set), ``test=random``
   * - START written with bit 0 clear while BUSY is 1
     - No effect. ERROR is not set.
     - ``test=registers`` ("START with bit 0 clear", 0x0 and 0xFFFFFFFE
       in ingest, build and search)
   * - START written near the end of a tile
     - The order is free. A START performed before BUSY falls, or at the
       edge at which it falls, is refused. Afterwards STATUS reads BUSY 0,
       DONE 1 and ERROR 1 for a refused START, and BUSY 1 and DONE 0 with
       ERROR unchanged for an accepted one. A START whose ``reg_req``
       rises 16 clk_core cycles or more after the last record's transfer
       is accepted (section 7.1).
     - ``test=registers`` ("START at the tile end", 41 tiles with
       ``reg_req`` from 23 cycles after to 16 cycles before the last
       record's transfer in steps of one clk_core cycle)
   * - START accepted while ERROR is 1
     - The tile starts and ERROR stays 1.
     - ``test=registers`` ("START with ERROR set")
   * - STATUS read at the edge at which BUSY falls and DONE rises
     - Both bits change at one clk_core edge, and a read performed at
       that edge returns the values before it (BUSY 1, DONE 0). From an
       accepted START until the next reset every STATUS read therefore
       returns exactly one of BUSY and DONE set.
     - ``test=registers`` ("STATUS read at the tile end", in steps of one
       clk_core cycle around the edge), and every run (each STATUS
       polled at the end of a tile)
   * - STATUS read and ERROR set
     - Cannot meet. Only a write sets ERROR and register accesses are
       performed one at a time (section 5.1), so ERROR is also never set
       and cleared in one cycle. Every read after the write's ``reg_ack``
       returns ERROR set until a write clears it.
     - ``test=registers`` (STATUS read after each refused START and K
       write)
   * - STATUS read at the edge at which an overflow bit is set
     - The bit is set two clk_core cycles after the transfer of the first
       dropped beat. A read performed at that edge returns it clear. A
       read whose ``reg_req`` rises after the ``in_last`` transfer returns
       the tile's final value.
     - ``test=edges`` ("point overflow read", "query overflow read", the
       first dropped beat moved in steps of one clk_core cycle against
       the read)
   * - STATUS write at the edge at which BUSY, DONE or an overflow bit
       changes
     - The write acts on ERROR alone (bit 1 clears it). The other bit
       changes as if there were no write. An accepted START never meets
       these changes, because they only occur while BUSY is 1.
     - ``test=registers`` ("STATUS write 0x1D at the tile end", "STATUS
       write 0x1F at the tile end"), ``test=edges`` ("point overflow
       write", "query overflow write")
   * - K written while BUSY is 1, with a value from 1 to 16
     - K takes the value and a read returns it. The running tile keeps
       the K captured at its START, and the next START uses the new
       value.
     - ``test=registers`` (K written in ingest and build, tile checked
       with the old K, next tile with the new one)
   * - K written with a value outside 1 to 16
     - K is unchanged and ERROR is set, whether the engine is busy or
       idle.
     - ``test=registers`` (0, 17, 31, 0x21, 0xFFFFFFF0 and 0x80000005
       while idle, 0 during collect)
   * - ORIGIN_X, ORIGIN_Y, ORIGIN_Z or CELL_SHIFT written during a tile
     - The register takes the value and a read returns it. Ingest, build
       and the partitions keep the values captured at START for the whole
       tile, and the next START uses the new value.
     - ``test=registers`` (each written in another phase, read back, and
       the next tile run with the new values)
   * - Beat offered during the counts clear after START
     - Not taken. ``in_ready`` rises at the end of the clear, and the
       held beat is the first beat of the tile.
     - Every run (the first beat is offered from START's ``reg_ack``, and
       ``in_ready`` inside the clear fails)
   * - Beat offered before START, or after ``in_last`` while the tile
       builds and searches
     - Not taken. ``in_ready`` stays low until the counts clear after the
       next accepted START has ended, so the held beat is the first beat
       of the next tile. The running tile is not affected.
     - ``test=edges`` ("beat held from power-on"), ``test=registers``
       ("beat held after in_last", "held query beat", "held query beat
       with in_last")
   * - Beats past 1,024 points or 256 queries
     - Accepted and dropped, with the overflow bits set (section 3.3).
     - ``test=edges`` ("point overflow", "query overflow"),
       ``test=registers`` ("overflow")
   * - Several partitions free for the next batch
     - The batch is loaded into one of them, chosen in round-robin order
       after the one loaded last. The order of batches over the
       partitions is free.
     - ``test=workload``, ``test=basic`` (a query whose records appear
       twice fails)
   * - Records of several partitions ready at once
     - One query at a time is forwarded. Records of two queries never
       interleave, and the order of queries is free.
     - ``test=backpressure`` ("many batches"), ``test=workload``
   * - ``out_ready`` low while the partitions drain their heaps
     - The record on ``out_`` is held (section 4.1) and later records
       wait in the partitions. A partition whose eight heap slots all
       hold undrained batches takes no further batch. No record is lost,
       BUSY stays 1 and a START is refused.
     - ``test=backpressure`` ("long stall"), ``test=registers`` (BUSY
       read and START refused with ``out_ready`` held low)
   * - Batch loaded into a partition while an earlier batch of it drains
     - The batch takes the next free slot, and every record keeps the tag
       of its own query.
     - ``test=backpressure`` ("long stall", records matched by tag)
   * - Heap insert, or the root write at the end of a batch, and a drain
       read on one heap SRAM
     - The insert and the root write have priority, and the drain waits
       for a cycle with no such access. ``out_valid`` may therefore drop
       between two records of one query. The drain resumes at the latest
       when the inserting batch's walk ends.
     - ``test=backpressure``, the heap assertion in every run, the
       partition testbench of the Search Partition Design, section 7
       ("stalled", with the check of one heap SRAM request per cycle)
   * - Point accepted, or a shell's exit check due, while the lane's heap
       still works on an earlier insert
     - The point stream and the check wait until the heap has taken the
       insert and its root is settled. Only the search time changes.
     - ``test=workload`` (full tiles at K = 16), ``test=homecell``
   * - Counts memory read and write of one word at one edge (point
       counts, query counts, scatter cursors)
     - The read data is not used. The update takes the word from its own
       write pipeline (the Engine Design, section 2.3), so points and
       queries of one cell are counted one per cycle without loss.
     - ``test=homecell`` ("cell 777 full"), ``test=edges`` ("one cell")
   * - Scatter broadcast writing the point or offset SRAM of a partition
       that reads it
     - Cannot meet. A batch is loaded only after the whole scatter of its
       tile, and the next tile's scatter needs a START, which is refused
       while BUSY is 1.
     - ``test=registers`` (START in search and collect, records of the
       running tile checked), and the assertions of the point and offset
       memories in every run
   * - Ingest writes and build reads of the raw point and query memories,
       query scatter writes and batch reads of the sorted query memory,
       and the phases that share the counts memory
     - Cannot meet. Each phase starts only once the pipeline of the
       phase before it is empty (the Engine Design, sections 3 and 5).
     - Every run, through the assertions of ``ingest``, ``build`` and
       ``dispatch``, which the simulator evaluates in the engine
       testbench
   * - START during the counts clear that follows a clk_core reset
     - Accepted. The clear starts again, and ``in_ready`` rises within
       the bound of section 7.1.
     - ``test=reset_core`` ("START pending across a reset")
   * - Beat or record at the edge at which a clk_core reset takes effect
     - Sections 9.1 and 9.2.
     - ``test=reset_core``, ``test=reset_min``
   * - Register access across a reset of either domain
     - Section 9.4.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_min``
   * - TILE_CYCLES read at the edge at which BUSY falls
     - The read returns the value before the edge, one less than the
       final value. Every later read returns the final value.
     - Not aimed at the edge. Every run reads TILE_CYCLES right after
       the last record, a few clk_core cycles from the edge, and checks
       the value against the read's request and acknowledge window.
   * - START refused at the edge at which BUSY falls
     - TILE_CYCLES keeps the final count of the tile that ended, which
       includes that edge.
     - ``test=registers`` ("START at the tile end", the refused cases read
       TILE_CYCLES and check the ended tile's exact value)
   * - START accepted while TILE_CYCLES holds a count
     - The count is cleared at the START's edge and counts again from
       the next edge. A read performed afterwards never returns the old
       count.
     - ``test=registers`` ("START clears TILE_CYCLES"), and every run
       (TILE_CYCLES read after each START)
   * - TILE_CYCLES written while it counts or holds
     - The write is ignored, the count goes on or holds, and ERROR is not
       set.
     - ``test=registers`` ("TILE_CYCLES written during ingest", "during
       the search", "after a tile", "at reset, written while idle")
   * - TILE_CYCLES read across a reset
     - A clk_core reset clears it, and a read waiting across that reset
       returns 0. A clk_reg reset leaves it counting.
     - ``test=reset_core`` ("TILE_CYCLES read pending across
       rst_core_n"), ``test=reset_reg`` ("rst_reg_n alone while idle
       leaves TILE_CYCLES"), ``test=reset_min``

9 Resets
========

9.1 Synchronization and minimum lengths
---------------------------------------

Each reset pin is asynchronous and active low, and may fall at any time.
Its synchronizer holds two flops that assert at once from the pin and
release on the clock, followed by two plain flops. The second plain flop
gives the synchronized reset, and the first forces the ports one edge
ahead of it.

Edges are counted at the engine's clock pin. E1 is the first rising edge
of the domain's clock whose capture window closes after the pin falls,
and E1' the first whose recovery window closes after the pin rises. The
windows close at the times below after the edge (before it where
negative), as ``make reset-windows`` measured them on the layout of
release 1.3. The delay files of the timed simulation, with their own
setup limits, place the capture windows up to 30 ps from these figures.
A pin that changes within a few tens of picoseconds of that time can
leave the first flop metastable, and its change may then be taken one
edge later.

====================  ==========================  ==========  ==========  ===========  ===========
Pin                   Synchronizer's domain       Capture SS  Capture FF  Recovery SS  Recovery FF
====================  ==========================  ==========  ==========  ===========  ===========
``rst_core_n``        clk_core                    +0.20 ns    +0.11 ns    +0.27 ns     +0.15 ns
``rst_reg_n``         clk_reg                     -0.07 ns    -0.03 ns    +0.05 ns     +0.03 ns
``rst_reg_n``         clk_core, handshake half    +0.23 ns    +0.12 ns    +0.30 ns     +0.16 ns
====================  ==========================  ==========  ==========  ===========  ===========

The effects of a reset follow from these edges as listed below. The
later edge in each row applies when the pin's change is taken one edge
late.

=================================================  ==========
Effect                                             From
=================================================  ==========
``reg_ack``, ``in_ready``, ``out_valid`` low       E1 or E2
synchronized reset asserted                        E2 or E3
registers at their reset values, ``out_last`` low  E3 or E4
released, ports follow the logic again             E4' or E5'
=================================================  ==========

The forced ports are launched on the clock edge like every other output,
so the output budgets of section 2.3 hold for them. A metastable first
plain flop has the slack of the port's path to resolve, about 0.22 ns at
SS. The windows and resolution times of release 2.1, the 900 MHz grade,
are given in the Specification, section 16.4.

A beat or record that transfers at E1 belongs to the tile that the reset
clears, and so does one at E2 when the ports are forced at E2. Inside
the engine a beat may still be taken, or a record removed, at the edges
up to the synchronized reset while the ports show no transfer. Those
beats and records belong to the cleared tile as well, and the reset
clears every trace of them.

The reset pins must stay low for at least the lengths below. Both clocks
must run during either reset, because the clk_core half of the register
handshake is reset from ``rst_reg_n``. A shorter pulse is outside this
specification.

==============  ==========================  =======
Pin             Minimum low time            Time
==============  ==========================  =======
``rst_core_n``  4 clk_core cycles           5 ns
``rst_reg_n``   2 clk_reg cycles            20 ns
==============  ==========================  =======

The two resets may overlap in any way. Each then acts as if it were alone.

At power-on both pins are low from the start. Until the second rising
edge of its clock each domain holds whatever state it powered up in, and
its outputs are undefined. The clk_core half of the register handshake
is reset only from ``rst_reg_n``, so a power-on in which ``rst_reg_n``
rises before it has ever been low, or is pulsed only after ``rst_core_n``
has been released, leaves the handshake in its power-up state. It may
then perform one access with the held address and data that it powered
up with.

9.2 Reset of clk_core alone
---------------------------

A reset of clk_core alone has the effects below.

* The tile in progress is abandoned. ``in_ready`` is low and beats are not
  taken. The source may withdraw an offered beat. An offered record is
  withdrawn, ``out_valid`` falls without a transfer, and the rest of the
  tile's records never appear.
* The partitions are cleared.
* ORIGIN_X, ORIGIN_Y, ORIGIN_Z, CELL_SHIFT and K return to their reset
  values and STATUS reads 0.
* After the release the counts memory is cleared and the engine is idle.
  A START may be written at any time after the release, and the bound of
  section 7.1 then holds.
* The register handshake is not reset. A pending access is held and
  performed once after the release (section 9.4).

The clk_reg domain is not affected.

9.3 Reset of clk_reg alone
--------------------------

A reset of clk_reg alone clears the clk_reg half of the register port and
the clk_core half of its handshake. ``reg_ack`` is low while it is
asserted. The registers, the tile in progress and both streams are not
affected. The master may drop ``reg_req`` at any time during the reset.
A request that is high when the reset is released is taken as a new
access at the first rising edge after the release.

9.4 Register accesses across resets
-----------------------------------

The outcome of an access that overlaps a reset is listed below. The held
address and data of the handshake have no reset, so a write that is
performed always writes the whole word that the master drove.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Access not yet performed when a clk_core reset takes effect
     - Held, and performed exactly once at E4' or later, on the reset
       values. ``reg_ack`` rises at most 6 clk_reg cycles after the
       release.
   * - Access performed before a clk_core reset takes effect
     - Completes with one ``reg_ack``. A written register is then
       cleared by the reset.
   * - Either of the two rows above, as the master sees it
     - The order is free. A read returns exactly the value before the
       reset or exactly the reset value, never a mix of the two, because
       the word is held from the access's perform until the clk_reg side
       has taken it. After a write the register holds the written value
       or its reset value. A START may start a tile after the reset, with
       the reset configuration. Every access is acknowledged exactly
       once.
   * - Write whose handshake is cut off by a clk_reg reset
     - Performed once or not at all, at the latest at E2 or E3 of the
       clk_core handshake half (section 9.1), because the request that the
       clk_core half sees falls with the pin. If
       the master keeps ``reg_req`` high through the reset or repeats the
       access, it is performed again after the release, so it can be
       performed twice.
       A repeated START is then refused and sets ERROR. A repeated
       configuration write or W1C leaves the same state as a single one.
   * - Read cut off by a clk_reg reset
     - No side effect. A repeated read returns the current value.
   * - Access whose ``reg_req`` rises in the first clk_reg cycle after
       either reset pin rises
     - Performed normally. After a clk_core reset ``reg_ack`` rises within
       the bound of section 5.2. After a clk_reg reset the request is
       taken when the reset is released (section 9.3), and the bound of
       section 5.2 counts from the release.

9.5 Test mode
-------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, and each
reset pin acts directly on its domain and on the ports that it forces.
Functional operation holds ``test_mode`` and ``scan_en`` at 0.

10 Partition interface
======================

The ports of ``knn_search`` are listed in the engine specification,
section 7. The engine's testbench reaches them only through the engine.
They follow the rules below.

* ``sc_`` has no ready. A partition takes a beat in every cycle in which
  ``sc_valid`` is high.
* ``qry_`` and ``res_`` follow the handshake rules of ``in_`` and
  ``out_``. ``qry_ready`` is low while the partition cannot take a batch.
* ``res_`` follows the record order of section 4.3. ``res_valid`` may
  drop between two records of one query while an insert holds the heap
  SRAM.
* Every record carries the tag of its own query, held for each heap slot
  and lane, so records keep their tags while later batches load.
* A partition's ``rst_n`` is the engine's synchronized clk_core reset,
  and ``res_valid`` and ``qry_ready`` are low while it is asserted.

11 Test ports
=============

``scan_en`` shifts the scan chains and enables every clock gate. The
chains are inserted after synthesis, so in the RTL ``scan_in`` is unused
and ``scan_out`` is 0. Chains 0 to 7 run through the engine and 8 to 39
through ``u_search0`` to ``u_search3``, eight chains each. In the shift
mode both clocks run at 100 MHz with ``test_mode`` at 1.

.. ==============================================================
.. partition.rst   search partition micro-architecture
.. ==============================================================

========================
Search Partition Design
========================

1 Overview
==========

``knn_search`` holds the sorted points and cell offsets of one tile, walks
the shells of a batch's home cell, streams one point per cycle past its
LANES lanes and keeps a K-entry max-heap for every query of the batch.
Finished heaps are read out as records on ``res_`` while the next batch
searches. The ports and the record format are those of the kNN Grid-Index
Engine specification, sections 4.2 and 7.

The partition contains the units below.

===================  ===========================================================
Unit                 Function
===================  ===========================================================
``point_store``      four point SRAMs, point read register and stall skid
``offset_store``     offset SRAM with two starts per word, ``start[512]``
``walker``           shell and row walk, offset reads, range FIFO, point
                     stream, scoring valid chain, exit check, cube faces
``lane``             query register, subtract, square, sum, accept, exit bound
``heap``             heap SRAM, root and count flops, insert and flush
``slot_ctrl``        batch load, slot ring, lane masks, query tags
``drain``            heap read-out and the record output register
===================  ===========================================================

The memories are listed below. Every SRAM enable is gated by ``rst_n``.

=====================  =====  ======================================================
Macro                  Count  Contents
=====================  =====  ======================================================
``fakeram_256x64``     4      point at sorted address a in bank a[9:8], row a[7:0],
                              word {index [57:48], z, y, x}
``fakeram7_256x32``    1      word w holds start[2w] in [10:0] and start[2w+1] in
                              [26:16]
``fakeram7_128x64``    LANES  heap entry e of slot s at address {s, e}, key in [43:0]
=====================  =====  ======================================================

The offset macro has no write mask, so the even cell's start is held in a
register until the odd cell's beat arrives and the word is written whole.
``start[512]`` is kept in a register.

2 Port side
===========

Every input is registered next to its pin and every output is driven
from a register. ``qry_ready`` and ``res_valid`` are ANDed with ``rst_n``.

Because ``qry_ready`` and ``res_ready`` are seen one cycle late, both
handshakes are paced so that a transfer is always known before the next
one can happen.

* ``qry_ready`` is high at most every other cycle. A batch of B beats
  loads in 2B cycles, and a beat of the next batch can never follow the
  beat with ``qry_last`` before the partition has seen it.
* ``res_valid`` is high for single cycles. After each cycle with
  ``res_valid`` high it is low for one cycle, in which the registered
  ``res_ready`` tells whether the record was taken. A record that was not
  taken is shown again. The record rate is one per two cycles.

``busy`` follows the internal state one cycle after the first accepted
beat and one cycle after the last record is taken.

The configuration is latched by a clock-gated register on the offset beat
of cell 0. Query registers, query tags and the configuration latch are
the only gated registers, and every gate has ``scan_en`` as its test
enable and is forced on while ``rst_n`` is low.

3 Scoring pipeline
==================

A point is scored in nine cycles from the offset read that completes its
range to the accept decision. The stages are listed below, each one clock
cycle.

=====  ====================  ============================================================
Cycle  Stage                 Work
=====  ====================  ============================================================
1      offset read           address of the range's end start at the offset SRAM
2      range registered      start selected from the word or ``start[512]``, empty range
                             dropped, range written to the FIFO
3      point read            point SRAM addressed from the range pointer or the FIFO head
4      point register        bank selected, point registered between the SRAM pairs and
                             broadcast to the lanes
5      subtract              absolute coordinate differences, 16 bits per axis
6      square, first half    8x8 partial products high x high, high x low, low x low
7      square, second half   sum of the partial products, 32 bits per axis
8      sum                   squared distance, 34 bits
9      accept                44-bit key {distance, index} against the root flops, or the
                             heap holds fewer than K entries
=====  ====================  ============================================================

Cycle 3 reads the FIFO head directly when no range is active, so a range
written in cycle 2 is read in cycle 3 without a bubble. While a range is
active the pointer register addresses the SRAM, and in the cycle that
reads its last point the next range is taken from the head. The stream
therefore runs at one point per cycle across range boundaries as long as
the FIFO is not empty.

All scoring registers of cycles 4 to 9 advance together on one stall
signal. A read issued in the cycle before a stall returns while the lanes
are held, so its word is parked in a skid register in ``point_store`` and
taken at release. The design does not rely on the SRAM holding its output.

Two assertions check the depth. A range written into an empty FIFO with
no active range must reach the accept stage seven cycles after it was
registered, and a range released at a shell end eight cycles after the
exit check, whenever no stall occurs in between. A third assertion checks
that the FIFO never overflows.

4 Walker and range FIFO
=======================

4.1 Home cell and shells
------------------------

After the last beat of a batch the home cell is computed from lane 0's
query in two cycles (subtract the origin, then shift and clamp). The last
shell is the largest distance from the home cell to a grid edge on any
axis, after which the cube covers the grid.

4.2 Row walk
------------

For shell d the walker visits z from max(hz - d, 0) to min(hz + d, 7) and,
within each plane, y over the clipped range, so rows outside the grid
cost nothing. A row is a face row when y or z lies on the cube's face and
gives one range over the clipped x interval. Another row gives the cell
x = hx - d, then the cell x = hx + d, each only if it lies in the grid.
When neither inner cell lies in the grid, the walker jumps from the face
row y = hy - d straight to y = hy + d, and a plane without any such row
costs one idle cycle.

Each range takes two offset reads on consecutive cycles, first
start[first cell] into a holding register and then start[last cell + 1],
which completes the range. The walker writes nothing for the end of cell 511, whose start
comes from ``start[512]``.

4.3 Range FIFO
--------------

The FIFO holds four entries. An entry is a range {low [9:0], high [10:0]}
or a shell-end marker. The walker starts a range or a marker only when
the entries in the FIFO plus those already started fit in four, so the
FIFO can never overflow. Offset reads run ahead of the point stream by up
to four ranges.

At the end of each shell the walker writes a marker and goes on into the
next shell, so the next shell's first ranges are read during the
shell-end wait. It stops at the end of that shell until the marker has
been released, so at most one marker is outstanding. After the last
shell it writes a final marker and stops.

4.4 Shell end
-------------

The point stream stops when a marker reaches the FIFO head. The exit check
is made in the first cycle in which the marker is at the head, no point
is in cycles 4 to 9, no insert holds the root, and every lane's bound for
the shell is ready. Without inserts this is seven cycles after the last
point read of the shell. The check decides in one cycle between the two
outcomes below.

* Exit, if the shell is the last shell, or if every lane either holds no
  query or has a full heap whose root distance lies strictly below the
  lane's bound.
* Continue otherwise. The marker is popped, the next shell's first range
  is read in the following cycle, and new bounds are started.

Without inserts, the last point read of shell d and the first point read
of shell d + 1 are nine cycles apart.

4.5 Exit bound
--------------

The walker registers the faces of the cube of shells 0 to d on each axis,
``Ox + ((hx - d) << S)`` and ``Ox + ((hx + d + 1) << S)`` as 19-bit values,
with a flag for each face that does not lie on the grid edge. Each lane
then forms the distance to every existing face (one cycle), takes the
smallest (one cycle) and squares it by shift and add (17 cycles). A lane
whose query lies outside the cube gets a bound of 0. A nearest face at
2^17 or more gives a bound above every 34-bit distance and is not
squared. The bound is ready about 20 cycles after the check that started
it, so a check after a shell shorter than that waits for it.

5 Heap
======

5.1 Layout
----------

Each lane keeps its heap of the active batch in the 16 entries of its
slot. The root and the entry count are held in flops. Entries 1 to
count - 1 lie in the SRAM, and entry 0 is written to the SRAM only when
the batch ends. An insert uses the SRAM port in every cycle it is busy.
The drain reads a lane's SRAM only in a cycle with no insert access.

5.2 Insert
----------

An accepted point is a command to the lane's heap, taken in the first
cycle in which the heap is idle. The stream stalls from the cycle after
the accept until every lane's root and count are settled.

* Fill, while the heap holds fewer than K entries. The count is
  incremented and the root becomes the larger of root and key, both at
  the end of the take cycle. The smaller of the two is then sifted up
  from entry count in the background.
* Replace, when the heap is full and the key is below the root. Entries
  1 and 2 are read in the take cycle and the next one, and the root is
  set to the largest of key, entry 1 and entry 2 in the third cycle. The
  sift-down below the root continues in the background.

The stall cycles of an accepted point are given below. They count the
cycles in which the stream stands still, from the cycle after the accept.

========================================  ===========================
Insert                                    Stall cycles
========================================  ===========================
Fill                                      1
Replace, K = 1                            1
Replace, K = 2                            2
Replace, K from 3 to 16                   3
Heap of an accepting lane still busy      add the cycles it has left
========================================  ===========================

When several lanes accept the same point they insert in parallel, and
the stall is that of the slowest. The background cycles after the take
cycle are listed below (entry p is the fill position, m the number of
levels the value moves). A fill moves the value up at most to depth 1,
because it is never larger than the root.

========================================  ==============================
Operation                                 SRAM cycles, take cycle included
========================================  ==============================
Fill at entry 0                           0
Fill at entry 1 or 2                      1
Fill deeper, stops after m moves          2m + 2
Fill deeper, moves to depth 1             2 depth(p) - 1, 7 for p = 15
Replace, K = 16, to the deepest entry     12
========================================  ==============================

In a replace each level below the root takes a read of each child and a
compare cycle that also writes the larger child one level up, and the
value's final entry takes one write. Comparisons read the SRAM output
directly in the compare cycle, which is the longest path of the heap.

5.3 Flush
---------

When a batch exits, every heap that holds entries writes its root to
entry 0 of its slot once it is idle. The slot is handed to the drain when
every lane has flushed.

6 Slots and drain
=================

6.1 Slots
---------

The eight slots form a ring. A batch takes the next slot when it starts
to load, so ``qry_ready`` stays low while a batch searches or all eight
slots hold undrained batches. At the batch end the slot records the lane
mask of the batch and the entry count of lane 0, which equals that of
every lane holding a query. A tag register of 16 bits for each slot and
lane is written on the query beat, so the drain of one batch never sees
the tags of a later one.

6.2 Drain
---------

Slots are drained in ring order. For each lane in the slot's mask the
drain produces exactly K records. Entries 0 to count - 1 are read from
the lane's SRAM in cycles with no insert access, and the remaining
records are written with record valid 0, index 0 and distance 0. The
record of entry K - 1 carries ``res_last``. A record buffer sits between
the SRAM and the output register, and a read is started only when the
buffer will be free when its data returns. The slot is freed once the
last record of its batch has been started. ``res_valid`` may drop between
the records of one query, for instance while the lane's SRAM is busy
with inserts.

7 Verification
==============

The testbench ``tests/search/knn_search_tb.sv`` drives ``sc_`` and ``qry_``
as the specification describes and checks every query's K records against
a brute-force search: the valid records as a set of keys, the record
count, ``res_last``, the tag, the invalid records and that every query
returns exactly once. ``tests/search/run.sh`` builds it with the simulator
for LANES = 4, 3 and 5 and runs three seeds of each. The bench also
passes in the four-state simulator, where registers start unknown.

Each seed runs the tiles below, with random origins and cells of 2^S.

================  ========  =======  ===  ===  =============================================
Tile              Points    Queries  K    S    Traffic
================  ========  =======  ===  ===  =============================================
uniform           1,024     256      16   10   ``res_ready`` always high
k1                600       100      1    9    ``res_ready`` random, gaps on ``sc_``, ``qry_``
one_cell          1,024     64       16   8    every point in one cell, gaps
clamped           800       120      7    11   one point in three far outside the grid
few_points        11        40       16   12   fewer points than K
no_points         0         13       5    10   every record invalid
high              500       80       12   15   coordinates near 65,535, 19-bit faces
duplicates        700       90       16   9    coarse coordinates, equal distances
stalled           900       200      16   10   ``res_ready`` low for long periods
random_k          random    random   any  any  random traffic
k2, k3            300       50       2,3       replace with one and two children
================  ========  =======  ===  ===  =============================================

A quarter of the query coordinates are copied from points, so zero
distances and ties broken by the index occur. Batches have random sizes
from 1 to LANES, and long ``res_ready`` stalls fill all eight slots, so
drains overlap inserts of later batches.

Each check was seen to fail on a faulty design. Selecting the smaller
child in the sift-down gave wrong records, a drain that ignored the
heap's port use fired the port assertion, and a stream that loaded the
range pointer before the first read (ten cycles) fired the depth
assertion.

Reset in the middle of traffic and the scan chains are not covered by
this bench.

8 Size
======

A first synthesis with the RVT and LVT SS libraries, LANES = 4 and a
1.25 ns clock gave about 24,000 cells, of which 4,595 are registers, and
met the clock on its own estimate of the layout. The longest paths, each
within about 10 ps of the period, are the second half of the square, the
bound's shift-and-add step and the offset read address from the shell
register.

.. ==============================================================
.. engine.rst   micro-architecture of the engine top level
.. ==============================================================

=============
Engine Design
=============

1 Structure
===========

The engine top level ``knn_engine`` takes a tile on ``in_``, sorts its
points and queries into cell order, broadcasts the sorted points to the
four search partitions, hands the sorted queries to them in batches and
merges their records onto ``out_``. Every unit runs on clk_core except the
clk_reg half of the register port. The units below make up the engine.

=====================  ===============  ===================================================
Instance               Module           Function
=====================  ===============  ===================================================
``u_ingest``           ``ingest``       input register, raw memories, point counts
``u_build``            ``build``        tile phases, counts memory, prefix sums, scatter
``u_bcast_mid``        ``bcast_stage``  broadcast stage at the build output
``u_bcast_west``       ``bcast_stage``  broadcast stage for ``u_search0`` and ``u_search1``
``u_bcast_east``       ``bcast_stage``  broadcast stage for ``u_search2`` and ``u_search3``
``u_dispatch``         ``dispatch``     sorted query memory, batch loads, tile end
``u_collect``          ``collect``      record merge and output skid buffer
``u_reg_bridge``       ``reg_bridge``   clk_reg half of the register handshake
``u_csr``              ``csr``          registers and clk_core half of the handshake
``u_core_reset``       ``reset_sync``   ``rst_core_n`` into clk_core
``u_reg_reset``        ``reset_sync``   ``rst_reg_n`` into clk_reg
``u_handshake_reset``  ``reset_sync``   ``rst_reg_n`` into clk_core
=====================  ===============  ===================================================

``ingest`` and ``build`` share two small modules. ``quantize`` computes the
cell of a point or query in two stages, and ``count_update`` adds one to a
16-bit field of the counts memory at one request per cycle. ``build`` also
holds ``prefix_sum``.

The engine holds seven macros, listed below.

=================================  ======================  ==========================================
Instance                           Macro                   Contents
=================================  ======================  ==========================================
``u_ingest.g_point_bank[0..3]``    ``fakeram_256x64``      raw points, bank = point index [9:8]
``u_ingest.u_query_mem``           ``fakeram_256x64``      raw queries in arrival order
``u_dispatch.u_sorted_mem``        ``fakeram_256x64``      queries in cell order
``u_build.u_count_mem``            ``fakeregfile_128x64``  counts and cursors, four 16-bit fields a word
=================================  ======================  ==========================================

The raw point word holds the point's cell in the tag field, so the scatter
reads the cell back and needs no second quantizer. The formats are given
below.

==================  ==================================================================
Memory              Word
==================  ==================================================================
raw points          0 [63:57], cell [56:48], z [47:32], y [31:16], x [15:0]
raw and sorted      tag [63:48], z [47:32], y [31:16], x [15:0]
queries
counts              field 3 [63:48], field 2 [47:32], field 1 [31:16], field 0 [15:0]
==================  ==================================================================

Cell c of the counts memory is field c[1:0] of word c[8:2]. The macro is
written a whole word at a time.

2 Ingest
========

2.1 Input register
------------------

``in_ready`` is driven from a register, gated by the synchronized reset.
It rises on the first cycle of the ingest phase and falls in the cycle
after the ``in_last`` beat is accepted. Every accepted beat is registered at
the pins. The stages behind the input register never stall, so the input
slice needs no second entry and ``in_ready`` does not depend on ``out_``
or on any memory.

2.2 Points and queries
----------------------

A point receives the next point index and a query the next query index. A
point beyond the 1,024th or a query beyond the 256th is dropped and raises
a one-cycle overflow pulse to ``csr``. Kept beats pass through
``quantize`` with the configuration captured at START and are then written
to their raw memory at their index. A point beat is written four cycles
after its transfer.

2.3 Counts and the bypass
-------------------------

Each kept point is counted in its cell by ``count_update``. The request is
registered and read from the counts memory (read stage), the field is
incremented (update stage) and the whole word is registered and written
(write stage). A word is therefore written two edges after it is read, and
two later requests can read it before the write has landed. The update
stage takes its base word from the pipeline in that case, as shown below.

========================================  ==========================================
Condition at the read stage                Base word in the update stage
========================================  ==========================================
same word as the request one ahead         the word in the write stage (near hit)
same word as the request two ahead         the word written at the read edge (far hit)
otherwise                                  the memory read data
========================================  ==========================================

Both hits are decided from registers one stage early, so the update stage
sees a 3:1 select, a 4:1 field select and an 11-bit increment. Repeated
cells therefore cost no bubble and the pipeline takes one point every
cycle. An assertion in ``count_update`` fails if a pending write to the
word in the update stage is not caught by either hit. The macro returns
unknown data for a word read and written at the same edge.

The ingest phase ends with a done pulse ten cycles after the ``in_last``
transfer, when the last count has been written.

3 Build
=======

3.1 Phase sequence
------------------

``build`` runs the phases below in order. The cycle counts are from the
first cycle of the phase to the first cycle of the next, for N kept points
and Q kept queries.

======================  ==========  ===================================================
Phase                   Cycles      Work
======================  ==========  ===================================================
clear                   128         write zero to the 128 counts words
ingest                  beats + 10  input stream, raw writes, point counts
point prefix            516         start offsets, cursors, 513 offset beats
point scatter           N + 14      raw points in arrival order to sorted addresses
query clear             128         write zero to the 128 counts words
query count             Q + 14      raw queries quantized again and counted
query prefix            516         query cursors
query scatter           Q + 14      raw queries to the sorted query memory
search                  open        batches, records, tile end
======================  ==========  ===================================================

The clear runs after every release of the synchronized reset, with the
engine idle, and again after each START, with ``in_ready`` low. A START
during the clear after a reset restarts the clear. From the ``in_last``
transfer to the first batch load the engine takes 1,221 + N + 2Q cycles
when Q is at least LANES. Each extra point adds exactly one cycle, in the
point scatter.

3.2 Prefix sum
--------------

``prefix_sum`` steps through the cells 0 to 512, one cell per cycle. It
reads one counts word for every four cells, adds each field to the running
sum and writes the exclusive sums back as the cells' cursors, a whole word
after its fourth cell. Cell 512 carries the total. In the point prefix each
cell's start offset is sent as an offset beat (``sc_offset`` = 1,
``sc_addr`` = cell, ``sc_data`` [10:0] = offset), so the 513 offset beats
leave on consecutive cycles and the last carries the point total.

3.3 Scatter
-----------

The scatter issues one raw read per cycle in arrival order. The read data
returns two cycles later and its cell addresses a second ``count_update``,
which returns the old cursor and writes the cursor plus one. The old
cursor is the sorted address. Points in one cell thus keep their arrival
order. In the point scatter the result becomes a point beat
(``sc_offset`` = 0, ``sc_addr`` = sorted address, ``sc_data`` = index
[57:48], z, y, x). In the query scatter it becomes a write of the query
word to the sorted query memory. Each phase ends a fixed 14 cycles after
its last read, once the pipeline has drained.

4 Broadcast pipeline
====================

The scatter broadcast passes through the registers below on its way to the
partitions. Every partition sees every beat at the same latency.

=========================  ==============================================
Register                   Position
=========================  ==============================================
``u_build`` output         beat formed from the prefix or cursor result
``u_bcast_mid``            middle band of the engine region
``u_bcast_west``           west edge, drives ``u_search0`` and ``u_search1``
``u_bcast_east``           east edge, drives ``u_search2`` and ``u_search3``
=========================  ==============================================

Only ``sc_valid`` has a reset. ``sc_valid`` may be low between beats. The
configuration ``cfg_`` comes straight from the registers captured at
START and is constant for the tile.

5 Dispatch
==========

``dispatch`` starts when the query scatter is complete. It reads up to
LANES consecutive sorted queries into a batch buffer of four clock-gated
slots, picks a partition whose ``qry_ready`` is high in round-robin order
after the last one loaded, and sends the batch as one beat per cycle on
``qry_``, holding each beat until it is accepted. ``qry_data`` and
``qry_last`` are shared by the four partitions and ``qry_valid`` is one-hot.
A batch of n queries takes n + 2 cycles to read, one to pick and n to send
while the partition is ready. The last batch may be partial.

The tile ends when every batch has been sent, 15 cycles have passed since
the last load, every partition's ``busy`` is low, no ``res_valid`` is high
and ``collect`` is empty. The wait covers the registers between a load and
the partition's ``busy`` output. ``dispatch`` then raises the tile end,
``csr`` clears STATUS.BUSY and sets STATUS.DONE, and ``build`` returns to
idle.

6 Collect
=========

``collect`` locks onto one ``res_`` stream and takes its records until the
record with ``res_last``, then chooses the next stream with ``res_valid``
high in round-robin order. A stream that has just given its last record is
passed over in that choice. ``res_ready`` is registered and one-hot. It is
raised only when a record taken in the next cycle still fits in the
four-entry buffer, and it falls in the cycle after the last record of the
query. Records leave through a two-entry output skid buffer, so
``out_ready`` only enables the output registers. With ``out_ready`` high,
one record leaves per cycle.

7 Register port
===============

7.1 Handshake
-------------

The clk_reg side (``reg_bridge``) registers ``reg_we``, ``reg_addr`` and
``reg_wdata`` into held registers when it sees a new ``reg_req`` and then
raises its internal request. The clk_core side (``csr``) synchronizes the
request with ``sync_2ff``, performs the access once, registers the read
data and raises its acknowledge. ``reg_bridge`` synchronizes the
acknowledge, registers the read data into ``reg_rdata``, drops its request
and raises ``reg_ack``. ``reg_ack`` falls after ``reg_req`` falls, and a new
request is taken only after the acknowledge has fallen on both sides. The
signals that cross are listed below.

================  ==================  ==================  ===================================
Signal            From                To                  Crossing
================  ==================  ==================  ===================================
request           ``reg_bridge``      ``csr``             ``sync_2ff`` in clk_core
acknowledge       ``csr``             ``reg_bridge``      ``sync_2ff`` in clk_reg
we, addr, wdata   held, clk_reg       ``csr`` decode      stable two clk_core cycles before use
read data         held, clk_core      ``reg_rdata``       stable two clk_reg cycles before use
================  ==================  ==================  ===================================

The held data paths must be constrained to one clk_core period, with hold
checks removed, because no synchronizer guards them. Every synchronizer
stage is a plain flop without reset.

7.2 Registers
-------------

``csr`` holds the registers of the specification, section 5. The
configuration registers and the copy captured at START are clock-gated.
A write to K is range-checked on the whole word. ``csr`` also gives
STATUS.BUSY, which is the idle test for START.

From release 1.1 ``csr`` also holds TILE_CYCLES, a 32-bit count that is
cleared by an accepted START and by reset and counts every clk_core edge
at which BUSY is set, up to 0xFFFFFFFF. It is a plain register with an
enable and no clock gate, because it changes in every cycle of a tile.
The read multiplexer takes it at 0x01C. In the layout it is added by the
ECO of the specification, section 12.

8 Resets
========

8.1 Synchronizers
-----------------

``reset_sync`` is built from two asynchronous-assert cells and two plain
flops, as listed below. ``test_mode`` selects the reset pin at the output.

=============  =============================  ===========================  ==========
Stage          Cell                           Connection                   In reset
=============  =============================  ===========================  ==========
``u_stage1``   ``DFFASRHQNx1_ASAP7_75t_R``    D = 1, RESETN = pin          QN = 1
``u_stage2``   ``DFFASRHQNx1_ASAP7_75t_R``    D = stage 1 QN, SETN = pin   QN = 0
hold 1         plain flop                     D = stage 2 QN               0
hold 2         plain flop                     D = hold 1, drives output    0
=============  =============================  ===========================  ==========

The output falls at the second rising edge after the pin falls and rises
at the fourth rising edge after the pin rises. With the kit's zero-delay
cell models, a simulator that orders the two cells as logic lets the
release pass both cells in one edge, so it sees the release two edges
early. Assertion is not affected.

8.2 Reset domains
-----------------

The three synchronized resets act as below.

========================  ==============================================================
Reset                     Registers
========================  ==============================================================
``u_core_reset``          every clk_core unit, the partitions, the registers in ``csr``
``u_reg_reset``           ``reg_bridge`` request and acknowledge
``u_handshake_reset``     acknowledge in ``csr``
========================  ==============================================================

``in_ready``, ``out_valid``, ``res_ready``, ``reg_ack`` and every SRAM enable
are ANDed with their domain's synchronized reset, so no port transfers and
no macro is accessed while its logic is in reset. Every clock gate is
forced on in reset, so gated registers see their reset. A register access
pending during a reset of clk_core alone waits for the registers to leave
reset and is then performed once, because the acknowledge side of
``csr`` follows the clk_reg reset. The held access, the held read data,
the batch buffer and the datapath registers have no reset.

9 Assertions
============

The engine checks the hazards below with assertions in its own modules.

==================  ===========================================================
Module              Property
==================  ===========================================================
``count_update``    a pending write to the word being updated is always bypassed
``count_update``    a field is below 1,024 before its increment
``prefix_sum``      the running sum never exceeds 1,024
``build``           sorted addresses lie below the point or query total
``build``           a phase ends only with its pipelines empty
``build``           the point total beat equals the points kept
``ingest``          no beat is accepted outside the ingest phase
``ingest``          raw writes and build reads never meet
``dispatch``        one partition at a time, and a load beat is held until taken
``collect``         one ``res_ready`` at a time, no buffer overflow, held ``out_``
``csr``             each request is performed exactly once
``reg_bridge``      the held access is stable while the request is up
==================  ===========================================================

The assertions are disabled while the reset is asserted or unknown.

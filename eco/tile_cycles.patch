diff --git a/model/knn_model.py b/model/knn_model.py
index a88a8d0..9003a7a 100644
--- a/model/knn_model.py
+++ b/model/knn_model.py
@@ -351,6 +351,70 @@ def cycle_bound(tile, result):
             + (2 * tile.k + QUERY_CYCLES) * len(tile.queries))
 
 
+# ---------------------------------------------------------------
+#  TILE_CYCLES
+# ---------------------------------------------------------------
+# TILE_CYCLES counts the clk_core edges at which BUSY is 1 before the edge
+# (Interface Specification, section 6.4). With S the edge of the accepted
+# START and F the edge at which BUSY falls, it holds F - S after the tile.
+# The ports show neither edge, but in_ready is first high at R = S + 131
+# and BUSY falls at F = L + 2, L the edge of the last record's transfer,
+# or at F = I + 1230 + N in a tile with no query. The count stops at
+# 0xFFFFFFFF.
+
+TILE_CYCLES_MAX = 0xFFFFFFFF
+READY_AFTER_START = 131
+BUSY_AFTER_RECORD = 2
+BUSY_AFTER_IN_LAST = 1230
+
+
+def saturate_count(value):
+    """A count of edges as TILE_CYCLES holds it: at most 0xFFFFFFFF."""
+    if value < 0:
+        raise ValueError(f"a count of edges cannot be negative ({value})")
+    return min(value, TILE_CYCLES_MAX)
+
+
+def tile_cycles(ready, last_record):
+    """Final TILE_CYCLES of a tile with at least one query.
+
+    ready is the edge R of the first in_ready high after the START and
+    last_record the edge L of the tile's last record transfer, both
+    counted in clk_core edges from any one origin. The result is
+    (L - R) + 133, saturated at 0xFFFFFFFF.
+    """
+    if last_record <= ready:
+        raise ValueError(f"the last record (edge {last_record}) comes after in_ready (edge {ready})")
+    start = ready - READY_AFTER_START
+    return saturate_count(last_record + BUSY_AFTER_RECORD - start)
+
+
+def tile_cycles_no_query(ready, in_last, points):
+    """Final TILE_CYCLES of a tile with no query.
+
+    Such a tile ends after its build, and BUSY falls at F = I + 1230 + N,
+    I the edge of the in_last transfer and N the points that the tile
+    kept (at most 1,024). The result is (I - R) + 1361 + N, saturated.
+    """
+    if in_last < ready:
+        raise ValueError(f"in_last (edge {in_last}) comes before in_ready (edge {ready})")
+    if not 0 <= points <= MAX_POINTS:
+        raise ValueError(f"a tile keeps 0 to {MAX_POINTS} points, not {points}")
+    start = ready - READY_AFTER_START
+    return saturate_count(in_last + BUSY_AFTER_IN_LAST + points - start)
+
+
+def tile_cycles_read(start, perform, end=None):
+    """Value of a TILE_CYCLES read performed at edge P of a tile started
+    at edge S, with end the edge F at which BUSY fell (None while the tile
+    runs): min(P - 1, F) - S, saturated. A read at the START's own edge
+    returns the value before it, which this function does not know."""
+    if perform <= start:
+        raise ValueError("the read must follow the START")
+    last = perform - 1 if end is None else min(perform - 1, end)
+    return saturate_count(last - start)
+
+
 @dataclass
 class TileResult:
     records: list                     # per query, arrival order
diff --git a/model/test_knn_model.py b/model/test_knn_model.py
index 3069a69..e8a7a4d 100644
--- a/model/test_knn_model.py
+++ b/model/test_knn_model.py
@@ -293,6 +293,57 @@ def test_record_packing():
     assert model.Record(1, 2, 3, 0).pack() == 1 | (2 << 16) | (3 << 26)
 
 
+# ---------------------------------------------------------------
+#  TILE_CYCLES
+# ---------------------------------------------------------------
+
+def test_tile_cycles_from_ready_and_last_record():
+    # START at edge 1000: in_ready at 1131, last record at 5000, BUSY
+    # falls at 5002, so 4002 edges
+    assert model.tile_cycles(1131, 5000) == 4002
+    assert model.tile_cycles(1131, 5000) == model.tile_cycles_read(1000, 6000, end=5002)
+    assert model.tile_cycles(0, 1) == 134
+
+
+def test_tile_cycles_saturates():
+    ready = 200
+    start = ready - model.READY_AFTER_START
+    top = start + 0xFFFFFFFF - model.BUSY_AFTER_RECORD
+    assert model.tile_cycles(ready, top - 1) == 0xFFFFFFFE
+    assert model.tile_cycles(ready, top) == 0xFFFFFFFF
+    assert model.tile_cycles(ready, top + 1) == 0xFFFFFFFF
+    assert model.tile_cycles(ready, top + (1 << 33)) == 0xFFFFFFFF
+    assert model.tile_cycles_read(start, start + (1 << 40)) == 0xFFFFFFFF
+
+
+def test_tile_cycles_no_query():
+    assert model.tile_cycles_no_query(ready=1131, in_last=1200, points=50) == (1200 - 1131) + 1361 + 50
+    # an empty tile of one point beat, as the edges run shows it
+    assert model.tile_cycles_no_query(ready=131, in_last=131, points=1) == 1362
+
+
+def test_tile_cycles_reads_during_a_tile():
+    start, end = 500, 4000
+    values = [model.tile_cycles_read(start, p, end) for p in range(start + 1, end + 50)]
+    assert values[0] == 0
+    assert values == sorted(values)
+    assert max(values) == end - start
+    assert model.tile_cycles_read(start, 1500) == 999
+
+
+def test_tile_cycles_rejects_impossible_edges():
+    for call in (lambda: model.tile_cycles(100, 100),
+                 lambda: model.tile_cycles_no_query(100, 99, 20),
+                 lambda: model.tile_cycles_no_query(100, 150, 1025),
+                 lambda: model.tile_cycles_read(10, 10),
+                 lambda: model.saturate_count(-1)):
+        try:
+            call()
+        except ValueError:
+            continue
+        raise AssertionError("impossible edges were accepted")
+
+
 def run_all():
     tests = [(name, function) for name, function in globals().items()
              if name.startswith("test_") and callable(function)]
diff --git a/rtl/engine/csr.sv b/rtl/engine/csr.sv
index 3c68fb6..99534b4 100644
--- a/rtl/engine/csr.sv
+++ b/rtl/engine/csr.sv
@@ -31,13 +31,14 @@ module csr (
 );
 
   // Register map
-  localparam logic [11:0] ADDR_ORIGIN_X   = 12'h000;
-  localparam logic [11:0] ADDR_ORIGIN_Y   = 12'h004;
-  localparam logic [11:0] ADDR_ORIGIN_Z   = 12'h008;
-  localparam logic [11:0] ADDR_CELL_SHIFT = 12'h00C;
-  localparam logic [11:0] ADDR_K          = 12'h010;
-  localparam logic [11:0] ADDR_START      = 12'h014;
-  localparam logic [11:0] ADDR_STATUS     = 12'h018;
+  localparam logic [11:0] ADDR_ORIGIN_X    = 12'h000;
+  localparam logic [11:0] ADDR_ORIGIN_Y    = 12'h004;
+  localparam logic [11:0] ADDR_ORIGIN_Z    = 12'h008;
+  localparam logic [11:0] ADDR_CELL_SHIFT  = 12'h00C;
+  localparam logic [11:0] ADDR_K           = 12'h010;
+  localparam logic [11:0] ADDR_START       = 12'h014;
+  localparam logic [11:0] ADDR_STATUS      = 12'h018;
+  localparam logic [11:0] ADDR_TILE_CYCLES = 12'h01C;
 
   // ------------------------------------------------------------
   //  Handshake, reset by the clk_reg reset only
@@ -187,6 +188,21 @@ module csr (
     end
   end
 
+  // ------------------------------------------------------------
+  //  Tile cycle count
+  // ------------------------------------------------------------
+  // The count holds at its top value instead of wrapping, because a
+  // tile stalled by out_ready has no bound on its length.
+  logic [31:0] tile_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start_accept) begin
+      tile_cycles <= '0;
+    end else if (busy && (tile_cycles != '1)) begin
+      tile_cycles <= tile_cycles + 32'd1;
+    end
+  end
+
   // ------------------------------------------------------------
   //  Configuration of the running tile
   // ------------------------------------------------------------
@@ -223,13 +239,14 @@ module csr (
 
   always_comb begin
     case (access_addr)
-      ADDR_ORIGIN_X:   read_value = {16'd0, origin_x};
-      ADDR_ORIGIN_Y:   read_value = {16'd0, origin_y};
-      ADDR_ORIGIN_Z:   read_value = {16'd0, origin_z};
-      ADDR_CELL_SHIFT: read_value = {28'd0, shift};
-      ADDR_K:          read_value = {27'd0, k};
-      ADDR_STATUS:     read_value = {27'd0, done, query_overflow_seen, point_overflow_seen, error, busy};
-      default:         read_value = '0;
+      ADDR_ORIGIN_X:    read_value = {16'd0, origin_x};
+      ADDR_ORIGIN_Y:    read_value = {16'd0, origin_y};
+      ADDR_ORIGIN_Z:    read_value = {16'd0, origin_z};
+      ADDR_CELL_SHIFT:  read_value = {28'd0, shift};
+      ADDR_K:           read_value = {27'd0, k};
+      ADDR_STATUS:      read_value = {27'd0, done, query_overflow_seen, point_overflow_seen, error, busy};
+      ADDR_TILE_CYCLES: read_value = tile_cycles;
+      default:          read_value = '0;
     endcase
   end
 
diff --git a/tb/knn_bench_pkg.sv b/tb/knn_bench_pkg.sv
index 502415e..fe8dca3 100644
--- a/tb/knn_bench_pkg.sv
+++ b/tb/knn_bench_pkg.sv
@@ -18,6 +18,7 @@ package knn_bench_pkg;
   localparam logic [11:0] K_VALUE    = 12'h010;
   localparam logic [11:0] START      = 12'h014;
   localparam logic [11:0] STATUS     = 12'h018;
+  localparam logic [11:0] TILE_CYCLES = 12'h01C;
 
   localparam int ST_BUSY           = 0;
   localparam int ST_ERROR          = 1;
@@ -36,6 +37,28 @@ package knn_bench_pkg;
   localparam real    WATCHDOG_NS  = 4.0e6;
   localparam int     ERROR_LIMIT  = 100;
 
+  // TILE_CYCLES (Interface Specification, section 6.4): in_ready is
+  // first high at S + 131, and BUSY falls at F = L + 2 after the last
+  // record, or at F = I + 1230 + N after in_last in a tile with no query
+  localparam int     READY_AFTER_START = 131;
+  localparam int     BUSY_AFTER_RECORD = 2;
+  localparam int     BUSY_AFTER_IN_LAST = 1230;
+  localparam longint NEVER             = 64'sh3FFF_FFFF_FFFF_FFFF;
+
+  // what the bench knows of TILE_CYCLES
+  typedef enum {TC_ZERO, TC_RUNNING, TC_HELD} tc_mode_t;
+
+  typedef struct {
+    tc_mode_t mode;
+    longint   start_lo;     // bounds of the edge S of the accepted START
+    longint   start_hi;
+    longint   ready;        // edge R, -1 until seen
+    longint   held_lo;      // bounds of the value held after the tile
+    longint   held_hi;
+    longint   last_read;    // last value read during the tile, -1 before
+    bit       known;        // 0 where the bench cannot tell the value
+  } tc_state_t;
+
   class engine_bench;
 
     virtual knn_engine_if vif;
@@ -153,6 +176,14 @@ package knn_bench_pkg;
     longint last_access_reg_cycles = 0;
     longint last_access_core_cycles = 0;
     int     last_ack_rise      = 0;
+    longint ack_core_cycle     = 0;
+
+    // TILE_CYCLES as the bench expects it
+    tc_state_t tc;
+    tc_state_t tc_before_start;
+    tile_c     tc_tile;
+    tile_c     tc_tile_before_start;
+    bit        tc_start_flight    = 1'b0;
 
     // ------------------------------------------------------------
     //  Core reset effect on the expected state
@@ -170,8 +201,186 @@ package knn_bench_pkg;
       model_shift = 0;
       model_k = 16;
       model_error_known = 1'b0;
+      // TILE_CYCLES is cleared, and a START waiting across the reset is
+      // performed after it
+      if (tc_start_flight) begin
+        tc.mode = TC_RUNNING;
+        tc.known = 1'b1;
+        tc.start_lo = core_cycle;
+        tc.start_hi = NEVER;
+        tc.ready = -1;
+        tc.last_read = -1;
+      end else begin
+        tc_zero();
+      end
     endfunction
 
+    // ------------------------------------------------------------
+    //  TILE_CYCLES (Interface Specification, section 6.4)
+    // ------------------------------------------------------------
+    // The count runs from the edge S of an accepted START to the edge F at
+    // which BUSY falls. S = R - 131, R the first edge after the START with
+    // in_ready high; F = L + 2 for a tile with queries, L the edge of the
+    // last record's transfer, and F = I + 1230 + N for one without. A read performed at edge P returns
+    // min(P - 1, F) - S. The bench bounds P by the edges at which the
+    // request rose and the acknowledge was seen.
+    function void tc_zero();
+      tc.mode = TC_ZERO;
+      tc.known = 1'b1;
+      tc.ready = -1;
+      tc.last_read = -1;
+      tc.held_lo = 0;
+      tc.held_hi = 0;
+    endfunction
+
+    // the request of a START that the engine should take rises now, so S
+    // is a later edge
+    function void tc_start_request();
+      tc_before_start = tc;
+      tc_tile_before_start = tc_tile;
+      tc.mode = TC_RUNNING;
+      tc.known = 1'b1;
+      tc.start_lo = core_cycle + 1;
+      tc.start_hi = NEVER;
+      tc.ready = -1;
+      tc.last_read = -1;
+      tc_start_flight = 1'b1;
+      // a START at the end of a tile comes before the bench begins the next
+      tc_tile = (tile_active && records_seen == 0 && beats_accepted == 0 && in_last_cycle < 0) ? tile : null;
+    endfunction
+
+    function void tc_start_ack();
+      if (!tc_start_flight)
+        return;
+      tc_start_flight = 1'b0;
+      if (tc.mode == TC_RUNNING && tc.ready < 0 && core_cycle < tc.start_hi)
+        tc.start_hi = core_cycle;
+    endfunction
+
+    // first in_ready high after the START, at S + 131
+    function void tc_ready_seen();
+      longint s;
+      if (tc.mode != TC_RUNNING || tc.ready >= 0)
+        return;
+      tc.ready = core_cycle;
+      s = core_cycle - READY_AFTER_START;
+      if (s < tc.start_lo || s > tc.start_hi)
+        fail($sformatf("in_ready first high at clk_core cycle %0d puts the START at %0d, outside its access (%0d to %0d)",
+                       core_cycle, s, tc.start_lo, tc.start_hi));
+      tc.start_lo = s;
+      tc.start_hi = s;
+    endfunction
+
+    function bit tc_on_tile();
+      return tc_tile != null && tc_tile == tile && tile_active;
+    endfunction
+
+    // edge F, or NEVER while the bench cannot place it
+    function longint tc_end_edge();
+      if (tc_on_tile() && tile.kept_queries() > 0 && queries_done == tile.kept_queries())
+        return last_record_cycle + BUSY_AFTER_RECORD;
+      if (tc_on_tile() && tile.kept_queries() == 0 && in_last_cycle >= 0)
+        return in_last_cycle + BUSY_AFTER_IN_LAST + tile.kept_points();
+      return NEVER;
+    endfunction
+
+    // earliest edge F can be: a tile with queries runs until its last
+    // record, one without queries ends a fixed time after in_last
+    function longint tc_end_earliest();
+      if (!tc_on_tile())
+        return 0;
+      return tc_end_edge();
+    endfunction
+
+    // a value read with its request rising at clk_core cycle `request`
+    // and its acknowledge seen at cycle `ack`
+    function void tc_check(logic [31:0] data, longint request, longint ack, string where);
+      longint v;
+      longint lo;
+      longint hi;
+      longint f_lo;
+      longint f_hi;
+      if (!tc.known) begin
+        fail($sformatf("bench: %s: TILE_CYCLES cannot be predicted here", where));
+        return;
+      end
+      if ($isunknown(data)) begin
+        fail($sformatf("%s: TILE_CYCLES reads %h", where, data));
+        return;
+      end
+      v = longint'(data);
+      case (tc.mode)
+        TC_ZERO: begin
+          lo = 0;
+          hi = 0;
+        end
+        TC_HELD: begin
+          lo = tc.held_lo;
+          hi = tc.held_hi;
+        end
+        default: begin
+          f_lo = tc_end_earliest();
+          f_hi = tc_end_edge();
+          lo = ((request < f_lo) ? request : f_lo) - tc.start_hi;
+          hi = ((ack - 1 < f_hi) ? ack - 1 : f_hi) - tc.start_lo;
+          if (lo < 0)
+            lo = 0;
+        end
+      endcase
+      if (v < lo || v > hi)
+        fail($sformatf("%s: TILE_CYCLES reads %0d, expected %0d to %0d (%s, START at %0d to %0d, R %0d, request %0d, ack %0d)",
+                       where, v, lo, hi, tc.mode.name(), tc.start_lo, tc.start_hi, tc.ready, request, ack));
+      if (tc.last_read >= 0 && v < tc.last_read)
+        fail($sformatf("%s: TILE_CYCLES reads %0d, below the %0d read earlier in the same tile", where, v, tc.last_read));
+      case (tc.mode)
+        TC_RUNNING: tc.last_read = v;
+        TC_HELD: begin
+          tc.held_lo = v;
+          tc.held_hi = v;
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // The tile t has ended and BUSY has fallen. busy_ack is the clk_core
+    // cycle at which the first STATUS read returning BUSY 0 was
+    // acknowledged, which must lie after the end of a tile with no query.
+    function void tc_tile_ended(tile_c t, longint busy_ack);
+      longint s;
+      if (tc.mode != TC_RUNNING || tc_tile != t || tc.ready < 0) begin
+        fail($sformatf("bench: %s: TILE_CYCLES of the tile cannot be predicted (%s, R %0d)", t.name, tc.mode.name(),
+                       tc.ready));
+        tc.known = 1'b0;
+        return;
+      end
+      s = tc.ready - READY_AFTER_START;
+      if (t.kept_queries() > 0) begin
+        tc.held_lo = last_record_cycle + BUSY_AFTER_RECORD - s;
+        tc.held_hi = tc.held_lo;
+        note($sformatf("%s: TILE_CYCLES expected %0d, from R at %0d and the last record at %0d", t.name, tc.held_lo,
+                       tc.ready, last_record_cycle));
+      end else begin
+        tc.held_lo = in_last_cycle + BUSY_AFTER_IN_LAST + t.kept_points() - s;
+        tc.held_hi = tc.held_lo;
+        if (tc.held_lo > busy_ack - 1 - s)
+          fail($sformatf("%s: BUSY 0 was acknowledged at %0d, before the end at %0d that in_last at %0d gives", t.name,
+                         busy_ack, in_last_cycle + BUSY_AFTER_IN_LAST + t.kept_points(), in_last_cycle));
+        note($sformatf("%s: TILE_CYCLES expected %0d, from R at %0d, in_last at %0d and %0d points", t.name, tc.held_lo,
+                       tc.ready, in_last_cycle, t.kept_points()));
+      end
+      tc.mode = TC_HELD;
+    endfunction
+
+    task check_tile_cycles(string where, output logic [31:0] data);
+      reg_read(TILE_CYCLES, data);
+      tc_check(data, req_rise_core_cycle, ack_core_cycle, where);
+    endtask
+
+    task read_tile_cycles(string where);
+      logic [31:0] data;
+      check_tile_cycles(where, data);
+    endtask
+
     // ------------------------------------------------------------
     //  clk_core monitor
     // ------------------------------------------------------------
@@ -210,6 +419,7 @@ package knn_bench_pkg;
 
           // ingest
           if (vif.core_cb.in_ready === 1'b1) begin
+            tc_ready_seen();
             if (!ingest_open)
               fail("in_ready is high outside ingest");
             else if (core_cycle - ingest_open_cycle <= CLEAR_CYCLES)
@@ -509,6 +719,7 @@ package knn_bench_pkg;
         ingest_open_cycle = core_cycle;
         engine_busy = 1'b1;
         start_armed = 1'b0;
+        tc_start_request();
       end
       vif.reg_req = 1'b1;
       req_rise_reg_cycle = reg_cycle;
@@ -522,14 +733,18 @@ package knn_bench_pkg;
         if (!vif.rst_reg_n) begin
           vif.reg_req = 1'b0;
           reg_lock = 1'b0;
+          tc_start_flight = 1'b0;
           return;
         end
         if (vif.reg_cb.reg_ack === 1'b1) begin
           rdata = vif.reg_cb.reg_rdata;
+          ack_core_cycle = core_cycle;
+          tc_start_ack();
           break;
         end
         if (++waited > REG_TIMEOUT) begin
           fail($sformatf("no reg_ack for the %s of address %h", we ? "write" : "read", addr));
+          tc_start_flight = 1'b0;
           vif.reg_req = 1'b0;
           reg_lock = 1'b0;
           return;
@@ -670,6 +885,7 @@ package knn_bench_pkg;
         problem = {problem, $sformatf(" ERROR is not %0d", model_error)};
       if (problem != "")
         fail($sformatf("%s: STATUS reads %h:%s", where, data, problem));
+      read_tile_cycles(where);
     endtask
 
     // adopt ERROR after a clk_core reset, which leaves it undefined
@@ -700,6 +916,8 @@ package knn_bench_pkg;
         fail($sformatf("%s: reference walk disagrees with brute force: %s", t.name, t.model_error));
       tile = t;
       tile_active = 1'b1;
+      if (tc.mode == TC_RUNNING && tc_tile == null)
+        tc_tile = t;
       queries_done = 0;
       records_seen = 0;
       open_query = -1;
@@ -737,6 +955,7 @@ package knn_bench_pkg;
       configure(t);
       if (!model_error_known)
         learn_error();
+      read_tile_cycles({t.name, ": before its START"});
       begin_tile(t);
       write_start(accepted);
       if (!accepted)
@@ -823,6 +1042,7 @@ package knn_bench_pkg;
                       record_pace() * t.k * t.kept_queries());
       if (!tile_active)
         return;
+      read_tile_cycles({t.name, ": after the last record"});
       limit = core_cycle + 20000;
       do begin
         reg_read(STATUS, data);
@@ -831,14 +1051,19 @@ package knn_bench_pkg;
       end while (data[ST_BUSY] !== 1'b0 && core_cycle < limit);
       if (data[ST_BUSY] !== 1'b0)
         fail($sformatf("%s: BUSY is still set long after the last record", t.name));
+      tc_tile_ended(t, ack_core_cycle);
       check_status({t.name, " end"}, 0, 1, t.points.size() > MAX_POINTS, t.queries.size() > MAX_QUERIES, data);
+      read_tile_cycles({t.name, ": after the tile"});
       check_cycles(t);
       tile_active = 1'b0;
       engine_busy = 1'b0;
     endtask
 
+    // The read after START falls in the counts clear, before the ingest can
+    // begin. Tests that time accesses from the START call start_tile alone.
     task run_tile(tile_c t, int gap_percent = 0, int max_gap = 1);
       start_tile(t);
+      read_tile_cycles({t.name, ": after its START"});
       drive_ingest(t, gap_percent, max_gap);
       finish_tile(t);
     endtask
@@ -908,6 +1133,7 @@ package knn_bench_pkg;
       checks_on = 1'b1;
       model_error = 1'b0;
       model_error_known = 1'b1;
+      tc_zero();
     endtask
 
     // ------------------------------------------------------------
@@ -1512,11 +1738,55 @@ package knn_bench_pkg;
       write_start(accepted);
       if (accepted)
         fail("bench: refused START issued with the engine idle");
+      if (phase == "counts clear" && tc.ready >= 0 && tc.ready <= req_rise_core_cycle)
+        fail("bench: the START meant for the counts clear was requested after in_ready rose");
       check_status_running({"START during ", phase});
       clear_error();
       check_status_running({"ERROR cleared after START during ", phase});
     endtask
 
+    // Writes to TILE_CYCLES change nothing and leave ERROR as it is. Each
+    // write is followed by a read.
+    task write_tile_cycles(string where);
+      logic [31:0] data;
+      for (int i = 0; i < 5; i++) begin
+        logic [31:0] value;
+        value = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0001 : (i == 2) ? 32'h8000_0000 :
+                (i == 3) ? 32'h0000_0000 : 32'h0000_5A5A;
+        reg_write(TILE_CYCLES, value);
+        read_tile_cycles($sformatf("%s, after a write of %h to TILE_CYCLES", where, value));
+      end
+      reg_read(STATUS, data);
+      if (model_error_known && data[ST_ERROR] !== model_error)
+        fail($sformatf("%s: STATUS reads %h after writes to TILE_CYCLES, ERROR is not %0d", where, data, model_error));
+    endtask
+
+    // The addresses one bit away from 0x01C that no register holds read 0
+    // and ignore writes, while TILE_CYCLES holds a value that is not 0.
+    task tile_cycles_neighbours(string where);
+      logic [31:0] data;
+      logic [31:0] held;
+      check_tile_cycles({where, ": before the neighbouring addresses"}, held);
+      if (held == 0)
+        fail($sformatf("bench: %s: TILE_CYCLES is 0, so the neighbouring addresses show nothing", where));
+      for (int b = 0; b < 12; b++) begin
+        logic [11:0] addr;
+        addr = TILE_CYCLES ^ 12'(1 << b);
+        if (addr == STATUS || addr == START || addr == CELL_SHIFT)
+          continue;
+        reg_write(addr, 32'hFFFF_FFFF);
+        reg_read(addr, data);
+        if (data !== 32'h0)
+          fail($sformatf("%s: unlisted address %h reads %h", where, addr, data));
+      end
+      read_tile_cycles({where, ": after writes to the neighbouring addresses"});
+      check_config({where, ": after writes to the neighbouring addresses"});
+      reg_read(STATUS, data);
+      if (model_error_known && data[ST_ERROR] !== model_error)
+        fail($sformatf("%s: STATUS reads %h after writes to unlisted addresses, ERROR is not %0d", where, data,
+                       model_error));
+    endtask
+
     task test_registers();
       logic [31:0] data;
       tile_c t;
@@ -1528,10 +1798,13 @@ package knn_bench_pkg;
       check_status("reset value", 0, 0, 0, 0, data);
       if (data !== 32'h0)
         fail($sformatf("STATUS reads %h after reset", data));
-      for (int i = 0; i < 7; i++) begin
+      scenario("TILE_CYCLES at reset, written while idle");
+      read_tile_cycles("reset value");
+      write_tile_cycles("after reset");
+      for (int i = 0; i < 6; i++) begin
         logic [11:0] addr;
-        addr = (i == 0) ? 12'h01C : (i == 1) ? 12'h020 : (i == 2) ? 12'h100 : (i == 3) ? 12'h7FC :
-               (i == 4) ? 12'hFFC : (i == 5) ? 12'h001 : 12'h012;
+        addr = (i == 0) ? 12'h020 : (i == 1) ? 12'h100 : (i == 2) ? 12'h7FC :
+               (i == 3) ? 12'hFFC : (i == 4) ? 12'h001 : 12'h012;
         reg_write(addr, 32'hFFFF_FFFF);
         reg_read(addr, data);
         if (data !== 32'h0)
@@ -1595,6 +1868,9 @@ package knn_bench_pkg;
           while (beats_accepted < 300 && tile_active)
             @(vif.core_cb);
           refused_start("ingest");
+          scenario("TILE_CYCLES written during ingest");
+          reg_write(TILE_CYCLES, 32'h0);
+          read_tile_cycles("after a write of 0 to TILE_CYCLES during ingest");
           reg_write(CELL_SHIFT, 32'(t.shift ^ 3));
           reg_write(K_VALUE, 32'(t.k - 3));
           while (in_last_cycle < 0 && tile_active)
@@ -1604,6 +1880,9 @@ package knn_bench_pkg;
           while (first_valid_cycle < 0 && tile_active)
             @(vif.core_cb);
           refused_start("search");
+          scenario("TILE_CYCLES written during the search");
+          write_tile_cycles("TILE_CYCLES written during the search");
+          check_status_running("TILE_CYCLES written during the search");
           reg_write(ORIGIN_Y, 32'(t.origin[1] ^ 16'h2200));
           out_hold_low = 1'b0;
           out_ready_percent = 30;
@@ -1619,6 +1898,9 @@ package knn_bench_pkg;
       finish_tile(t);
       out_ready_percent = 100;
       check_config("after the tile");
+      scenario("TILE_CYCLES written after a tile, and the addresses one bit away from it");
+      write_tile_cycles("TILE_CYCLES written after a tile");
+      tile_cycles_neighbours("after a tile");
 
       // the next tile takes the configuration written meanwhile
       next = new("configuration written during a tile", model_origin[0], model_origin[1], model_origin[2],
@@ -1635,6 +1917,7 @@ package knn_bench_pkg;
         write_start(accepted);
       end
       check_status("START clears DONE", 1, 0, 0, 0, data);
+      read_tile_cycles("START clears TILE_CYCLES");
       drive_ingest(next, 0, 1);
       finish_tile(next);
 
@@ -1947,6 +2230,11 @@ package knn_bench_pkg;
           fail($sformatf("%s: %s: START refused", t.name, where));
         if (busy_seen) begin
           note($sformatf("%s: %s, refused", t.name, where));
+          // the refused START leaves the tile's count
+          tc = tc_before_start;
+          tc_tile = tc_tile_before_start;
+          tc_tile_ended(t, ack_core_cycle);
+          read_tile_cycles({t.name, ": after the START refused at the tile end"});
           ingest_open = 1'b0;
           engine_busy = 1'b0;
           tile_active = 1'b0;
@@ -1979,6 +2267,8 @@ package knn_bench_pkg;
       if (data[ST_BUSY] !== 1'b0)
         fail($sformatf("%s: BUSY is still set long after the last record", t.name));
       note($sformatf("%s: %s, first STATUS read with BUSY %0d", t.name, where, busy_seen));
+      tc_tile_ended(t, ack_core_cycle);
+      read_tile_cycles({t.name, ": after the tile"});
       tile_active = 1'b0;
       engine_busy = 1'b0;
     endtask
@@ -2223,6 +2513,7 @@ package knn_bench_pkg;
       reg_read(K_VALUE, data);
       if (data !== 32'd16)
         fail($sformatf("%s: first read after the reset gives K = %h, not the reset value 16", where, data));
+      read_tile_cycles({where, ": TILE_CYCLES after the reset"});
       wait_core_reset_over();
       check_config({where, ": configuration after the reset"});
       check_status({where, ": after the reset"}, 0, -1, -1, -1, data);
@@ -2283,6 +2574,24 @@ package knn_bench_pkg;
       tile_c t;
 
       scenario("register write, read and START pending across rst_core_n");
+      scenario("TILE_CYCLES read pending across rst_core_n");
+      check_tile_cycles("TILE_CYCLES before a read pending across rst_core_n", data);
+      if (data == 32'h0)
+        fail("bench: TILE_CYCLES is already 0 before the read pending across rst_core_n");
+      fork
+        core_reset_pulse(0.3, 24);
+        begin
+          repeat (3) @(vif.core_cb);
+          #(period_ns * 0.5);
+          reg_access(1'b0, TILE_CYCLES, 32'h0, data, completed);
+        end
+      join
+      wait_core_reset_over();
+      if (!completed)
+        fail("TILE_CYCLES read pending across a clk_core reset was not acknowledged");
+      else if (data !== 32'h0)
+        fail($sformatf("TILE_CYCLES read pending across a clk_core reset returns %h, not 0", data));
+      read_tile_cycles("TILE_CYCLES after a read pending across rst_core_n");
       reg_write(ORIGIN_X, 32'h1111);
       fork
         core_reset_pulse(0.3, 24);
@@ -2520,7 +2829,9 @@ package knn_bench_pkg;
           reg_reset_pulse(0.55, 2);
           wait_reg_reset_over();
           check_config("clk_reg reset between accesses");
+          read_tile_cycles("TILE_CYCLES after a clk_reg reset between accesses");
           access_after_reg_reset();
+          read_tile_cycles("TILE_CYCLES after accesses in the first clk_reg cycle after rst_reg_n");
         end
       join
       finish_tile(t);
@@ -2552,6 +2863,14 @@ package knn_bench_pkg;
         finish_tile(t);
       end
       check_config("after the START cut-offs");
+
+      scenario("rst_reg_n alone while idle leaves TILE_CYCLES");
+      check_tile_cycles("TILE_CYCLES before rst_reg_n while idle", data);
+      if (data == 32'h0)
+        fail("bench: TILE_CYCLES is 0 before rst_reg_n while idle");
+      reg_reset_pulse(0.3, 2);
+      wait_reg_reset_over();
+      read_tile_cycles("TILE_CYCLES after rst_reg_n while idle");
     endtask
 
     // ------------------------------------------------------------
@@ -2643,6 +2962,7 @@ package knn_bench_pkg;
           reg_reset_pulse(0.3, 2);
           wait_reg_reset_over();
           check_config("minimum clk_reg reset");
+          read_tile_cycles("TILE_CYCLES after rst_reg_n at its minimum length during a search");
         end
       join
       finish_tile(t);
@@ -2766,8 +3086,10 @@ package knn_bench_pkg;
             drive_ingest(t, gap, 3);
             begin
               repeat (rand_range(0, 3000)) @(vif.core_cb);
+              read_tile_cycles({t.name, ": TILE_CYCLES during the tile"});
               reg_write(ORIGIN_X, $urandom);
               reg_write(K_VALUE, rand_range(1, 16));
+              read_tile_cycles({t.name, ": TILE_CYCLES later in the tile"});
               if (tile_active && (in_last_cycle < 0 || (t.kept_queries() - queries_done) * t.k > 400))
                 refused_start("a random tile");
             end

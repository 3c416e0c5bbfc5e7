// ==============================================================
//  knn_bench_pkg.sv   stimulus, checks and tests of the engine testbench
// ==============================================================

`timescale 1ns/1ps

package knn_bench_pkg;

  import knn_tb_pkg::*;

  // ------------------------------------------------------------
  //  Register map
  // ------------------------------------------------------------
  localparam logic [11:0] ORIGIN_X   = 12'h000;
  localparam logic [11:0] ORIGIN_Y   = 12'h004;
  localparam logic [11:0] ORIGIN_Z   = 12'h008;
  localparam logic [11:0] CELL_SHIFT = 12'h00C;
  localparam logic [11:0] K_VALUE    = 12'h010;
  localparam logic [11:0] START      = 12'h014;
  localparam logic [11:0] STATUS     = 12'h018;

  localparam int ST_BUSY           = 0;
  localparam int ST_ERROR          = 1;
  localparam int ST_POINT_OVERFLOW = 2;
  localparam int ST_QUERY_OVERFLOW = 3;
  localparam int ST_DONE           = 4;

  // ------------------------------------------------------------
  //  Timing of the bench
  // ------------------------------------------------------------
  localparam real    REG_PERIOD   = 10.0;
  localparam real    REG_DRIVE    = 1.3;
  localparam int     REG_TIMEOUT  = 400;
  localparam int     ACK_EDGES    = 8;
  localparam int     CLEAR_CYCLES = 128;
  localparam real    WATCHDOG_NS  = 4.0e6;
  localparam int     ERROR_LIMIT  = 100;

  class engine_bench;

    virtual knn_engine_if vif;

    function new(virtual knn_engine_if vif);
      this.vif = vif;
    endfunction

    // ------------------------------------------------------------
    //  Run control
    // ------------------------------------------------------------
    real         period_ns   = 1.25;
    real         core_drive  = 0.125;
    int          seed        = 1;
    string       test_name   = "basic";
    int          errors      = 0;
    longint      core_cycle  = 0;
    longint      reg_cycle   = 0;
    bit          checks_on   = 1'b0;
    int unsigned noise_state = 32'h1234_5678;

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR at %0.3f ns, clk_core cycle %0d: %s", $realtime, core_cycle, message);
      if (errors == 40)
        $display("ERROR further messages suppressed");
    endfunction

    function void note(string message);
      $display("NOTE  at %0.3f ns, clk_core cycle %0d: %s", $realtime, core_cycle, message);
    endfunction

    function void scenario(string name);
      $display("SCENARIO %s, at clk_core cycle %0d", name, core_cycle);
    endfunction

    // stream noise, kept apart from $urandom so tiles depend on the seed alone
    function int unsigned noise();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return noise_state;
    endfunction

    function bit chance(int percent);
      return (noise() % 100) < percent;
    endfunction

    task end_run();
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // ------------------------------------------------------------
    //  Expected state
    // ------------------------------------------------------------
    // configuration and STATUS as the register port should show them
    int     model_origin[3];
    int     model_shift        = 0;
    int     model_k            = 16;
    bit     model_error        = 1'b0;
    bit     model_error_known  = 1'b1;
    bit     engine_busy        = 1'b0;

    // tile whose records are expected
    tile_c  tile;
    bit     tile_active        = 1'b0;
    bit     ingest_open        = 1'b0;
    longint ingest_open_cycle  = 0;
    bit     start_armed        = 1'b0;
    int     beats_accepted     = 0;
    int     points_accepted    = 0;
    int     queries_accepted   = 0;
    bit     in_transfer        = 1'b0;
    longint in_last_cycle      = -1;
    longint first_record_cycle = -1;
    longint last_record_cycle  = -1;
    longint first_valid_cycle  = -1;
    int     records_seen       = 0;
    bit     out_held           = 1'b0;
    int     queries_done       = 0;
    bit     query_done[MAX_QUERIES];
    int     open_query         = -1;
    logic [63:0] open_records[$];

    // resets seen by the bench
    int     core_fall_edges    = 0;
    int     core_rise_edges    = 0;
    bit     core_reset_acted   = 1'b0;
    bit     core_in_reset      = 1'b0;
    int     core_resets        = 0;
    int     reg_fall_edges     = 0;
    int     reg_rise_edges     = 0;
    bit     reg_reset_acted    = 1'b0;
    bit     reg_in_reset       = 1'b0;
    int     reg_resets         = 0;

    // out_ control
    int     out_ready_percent  = 100;
    bit     out_hold_low       = 1'b0;
    int     out_burst_low      = 0;
    int     out_burst_high     = 0;
    int     out_burst_count    = 0;

    // register master
    bit     reg_lock           = 1'b0;
    longint req_rise_reg_cycle = 0;
    longint req_rise_core_cycle = 0;
    int     req_count          = 0;
    longint last_access_reg_cycles = 0;
    longint last_access_core_cycles = 0;
    int     last_ack_rise      = 0;

    // ------------------------------------------------------------
    //  Core reset effect on the expected state
    // ------------------------------------------------------------
    function void core_reset_effect();
      core_resets++;
      tile_active = 1'b0;
      ingest_open = 1'b0;
      engine_busy = 1'b0;
      open_query = -1;
      open_records.delete();
      model_origin[0] = 0;
      model_origin[1] = 0;
      model_origin[2] = 0;
      model_shift = 0;
      model_k = 16;
      model_error_known = 1'b0;
    endfunction

    // ------------------------------------------------------------
    //  clk_core monitor
    // ------------------------------------------------------------
    bit          out_stall_seen = 1'b0;
    logic [63:0] out_stall_data;
    logic        out_stall_last;

    task core_monitor();
      forever begin
        @(vif.core_cb);
        core_cycle++;

        // reset window of the synchronized reset
        if (!vif.rst_core_n) begin
          core_rise_edges = 0;
          core_fall_edges++;
          if (core_fall_edges >= 2)
            core_reset_acted = 1'b1;
        end else begin
          core_fall_edges = 0;
          if (core_reset_acted)
            core_rise_edges++;
        end
        core_in_reset = core_reset_acted && (vif.rst_core_n ? (core_rise_edges <= 4) : (core_fall_edges >= 3));

        in_transfer = 1'b0;
        if (core_in_reset) begin
          out_stall_seen = 1'b0;
          if (vif.core_cb.in_ready !== 1'b0)
            fail("in_ready is not low while the clk_core logic is in reset");
          if (vif.core_cb.out_valid !== 1'b0)
            fail("out_valid is not low while the clk_core logic is in reset");
        end else if (checks_on) begin
          if ($isunknown(vif.core_cb.in_ready) || $isunknown(vif.core_cb.out_valid))
            fail($sformatf("unknown stream handshake: in_ready %b out_valid %b", vif.core_cb.in_ready, vif.core_cb.out_valid));

          // ingest
          if (vif.core_cb.in_ready === 1'b1) begin
            if (!ingest_open)
              fail("in_ready is high outside ingest");
            else if (core_cycle - ingest_open_cycle <= CLEAR_CYCLES)
              fail($sformatf("in_ready is high %0d cycles after START, inside the counts clear",
                             core_cycle - ingest_open_cycle));
          end
          if (vif.in_valid && vif.core_cb.in_ready === 1'b1) begin
            in_transfer = 1'b1;
            beats_accepted++;
            if (vif.in_query)
              queries_accepted++;
            else
              points_accepted++;
            if (vif.in_last) begin
              ingest_open = 1'b0;
              in_last_cycle = core_cycle;
            end
          end

          // records
          if (out_stall_seen && !(core_reset_acted || !vif.rst_core_n)) begin
            if (vif.core_cb.out_valid !== 1'b1 || vif.core_cb.out_data !== out_stall_data || vif.core_cb.out_last !== out_stall_last)
              fail($sformatf("out_ dropped or changed a record before its transfer: held %h last %b, now valid %b %h last %b",
                             out_stall_data, out_stall_last, vif.core_cb.out_valid, vif.core_cb.out_data, vif.core_cb.out_last));
          end
          out_stall_seen = (vif.core_cb.out_valid === 1'b1 && vif.out_ready === 1'b0);
          out_stall_data = vif.core_cb.out_data;
          out_stall_last = vif.core_cb.out_last;
          if (vif.core_cb.out_valid === 1'b1 && first_valid_cycle < 0 && tile_active)
            first_valid_cycle = core_cycle;
          if (vif.core_cb.out_valid === 1'b1 && vif.out_ready === 1'b1)
            collect(vif.core_cb.out_data, vif.core_cb.out_last);
          if (tile_active && in_last_cycle >= 0 && vif.out_ready !== 1'b1)
            out_held = 1'b1;
        end

        if (!vif.rst_core_n && core_fall_edges == 2)
          core_reset_effect();
        if (core_reset_acted && vif.rst_core_n && core_rise_edges >= 4) begin
          core_reset_acted = 1'b0;
          core_rise_edges = 0;
        end
      end
    endtask

    // ------------------------------------------------------------
    //  clk_reg monitor
    // ------------------------------------------------------------
    logic        reg_ack_before   = 1'b0;
    logic        reg_req_before   = 1'b0;
    logic [31:0] reg_rdata_before = '0;

    task reg_monitor();
      forever begin
        @(vif.reg_cb);
        reg_cycle++;
        if (!vif.rst_reg_n) begin
          reg_rise_edges = 0;
          reg_fall_edges++;
          if (reg_fall_edges >= 2)
            reg_reset_acted = 1'b1;
          if (reg_fall_edges == 2)
            reg_resets++;
        end else begin
          reg_fall_edges = 0;
          if (reg_reset_acted)
            reg_rise_edges++;
        end
        reg_in_reset = reg_reset_acted && (vif.rst_reg_n ? (reg_rise_edges <= 4) : (reg_fall_edges >= 3));

        if (reg_in_reset) begin
          if (vif.reg_cb.reg_ack !== 1'b0)
            fail("reg_ack is not low while the clk_reg logic is in reset");
        end else if (checks_on && vif.rst_reg_n && !reg_reset_acted) begin
          if ($isunknown(vif.reg_cb.reg_ack))
            fail("reg_ack is unknown");
          if (vif.reg_cb.reg_ack === 1'b1 && reg_ack_before === 1'b0 && reg_req_before !== 1'b1)
            fail("reg_ack rose with no request");
          if (vif.reg_cb.reg_ack === 1'b0 && reg_ack_before === 1'b1 && reg_req_before !== 1'b0)
            fail("reg_ack fell while the request was still high");
          if (vif.reg_cb.reg_ack === 1'b1 && reg_ack_before === 1'b1 && vif.reg_cb.reg_rdata !== reg_rdata_before)
            fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_before, vif.reg_cb.reg_rdata));
        end
        reg_ack_before = vif.reg_cb.reg_ack;
        reg_req_before = vif.reg_req;
        reg_rdata_before = vif.reg_cb.reg_rdata;

        if (reg_reset_acted && vif.rst_reg_n && reg_rise_edges >= 4) begin
          reg_reset_acted = 1'b0;
          reg_rise_edges = 0;
        end
      end
    endtask

    // ------------------------------------------------------------
    //  out_ready pattern
    // ------------------------------------------------------------
    task out_ready_driver();
      forever begin
        @(vif.core_cb);
        #(core_drive);
        if (out_hold_low) begin
          vif.out_ready = 1'b0;
        end else if (out_burst_low > 0) begin
          if (out_burst_count <= 0)
            vif.out_ready = ~vif.out_ready;
          if (out_burst_count <= 0)
            out_burst_count = vif.out_ready ? 1 + int'(noise() % out_burst_high) : out_burst_low / 2 + int'(noise() % out_burst_low);
          out_burst_count--;
        end else begin
          vif.out_ready = chance(out_ready_percent);
        end
      end
    endtask

    // ------------------------------------------------------------
    //  Record checks
    // ------------------------------------------------------------
    function string item_text(item_t item);
      return $sformatf("(%0d,%0d,%0d)", item.x, item.y, item.z);
    endfunction

    function string expected_text(int q);
      string text;
      text = "";
      for (int r = 0; r < tile.expect_count[q]; r++)
        text = {text, $sformatf(" %0d:%0d", key_index(tile.expect_key[q][r]), key_distance(tile.expect_key[q][r]))};
      for (int r = tile.expect_count[q]; r < tile.k; r++)
        text = {text, " invalid"};
      return text;
    endfunction

    function string seen_text(logic [63:0] records[$]);
      string text;
      text = "";
      foreach (records[r]) begin
        if (records[r][60])
          text = {text, $sformatf(" %0d:%0d", records[r][25:16], records[r][59:26])};
        else
          text = {text, $sformatf(" invalid(%0d:%0d)", records[r][25:16], records[r][59:26])};
        if (records[r][63:61] != 3'b000)
          text = {text, $sformatf("[63:61]=%b", records[r][63:61])};
      end
      return text;
    endfunction

    function void check_query(int q, logic [63:0] records[$]);
      item_t  query;
      string  problem;
      bit     expected_index[int];
      bit     seen_index[int];
      int     valid_count;
      int     invalid_count;
      int     expected_valid;

      query = tile.queries[q];
      problem = "";
      valid_count = 0;
      invalid_count = 0;
      expected_valid = tile.expect_count[q];
      for (int r = 0; r < tile.expect_count[q]; r++)
        expected_index[key_index(tile.expect_key[q][r])] = 1'b1;

      if (records.size() != tile.k)
        problem = $sformatf("%0d records instead of K = %0d", records.size(), tile.k);
      foreach (records[r]) begin
        logic [63:0] record;
        int index;
        longint distance;
        record = records[r];
        index = int'(record[25:16]);
        distance = longint'(record[59:26]);
        if ($isunknown(record))
          problem = "unknown bits in a record";
        else if (record[63:61] != 3'b000)
          problem = "bits [63:61] are not 0";
        else if (record[15:0] != query.tag[15:0])
          problem = $sformatf("tag %h inside the records of tag %h", record[15:0], query.tag[15:0]);
        else if (record[60]) begin
          valid_count++;
          if (index >= tile.kept_points())
            problem = $sformatf("point index %0d beyond the tile's %0d points", index, tile.kept_points());
          else if (distance != distance2(query, tile.points[index]))
            problem = $sformatf("point %0d has distance %0d, not %0d", index, distance,
                                distance2(query, tile.points[index]));
          else if (seen_index.exists(index))
            problem = $sformatf("point %0d appears twice", index);
          else if (!expected_index.exists(index))
            problem = $sformatf("point %0d is not among the K nearest", index);
          seen_index[index] = 1'b1;
        end else begin
          invalid_count++;
          if (index != 0 || distance != 0)
            problem = "an invalid record has a nonzero index or distance";
        end
      end
      if (problem == "") begin
        if (valid_count != expected_valid)
          problem = $sformatf("%0d valid records instead of %0d", valid_count, expected_valid);
        else if (invalid_count != tile.k - expected_valid)
          problem = $sformatf("%0d invalid records instead of %0d", invalid_count, tile.k - expected_valid);
      end

      if (problem != "")
        fail($sformatf("%s: query %0d tag %h at %s, K %0d: %s\n        expected index:distance%s\n        seen%s",
                       tile.name, q, query.tag[15:0], item_text(query), tile.k, problem, expected_text(q),
                       seen_text(records)));
    endfunction

    function void collect(logic [63:0] record, logic last);
      int tag;
      int q;

      if (!tile_active) begin
        fail($sformatf("record %h transferred with no tile in progress", record));
        return;
      end
      if (records_seen == 0)
        first_record_cycle = core_cycle;
      records_seen++;
      last_record_cycle = core_cycle;
      tag = int'(record[15:0]);

      if (open_query == -1) begin
        q = tile.query_of_tag(tag);
        if (q < 0 || q >= tile.kept_queries()) begin
          fail($sformatf("%s: record %h has tag %h of no kept query", tile.name, record, tag));
          open_query = -2;
        end else if (query_done[q]) begin
          fail($sformatf("%s: records of query %0d (tag %h) appear a second time", tile.name, q, tag));
          open_query = -2;
        end else begin
          open_query = q;
        end
        open_records.delete();
      end else if (open_query >= 0 && tag != tile.queries[open_query].tag) begin
        fail($sformatf("%s: record with tag %h inside the records of query %0d (tag %h) before out_last",
                       tile.name, tag, open_query, tile.queries[open_query].tag));
      end

      open_records.push_back(record);
      if (!last && open_records.size() == tile.k && open_query >= 0)
        fail($sformatf("%s: record %0d of query %0d has no out_last", tile.name, tile.k, open_query));

      if (last) begin
        if (open_query >= 0) begin
          check_query(open_query, open_records);
          query_done[open_query] = 1'b1;
          queries_done++;
        end
        open_query = -1;
        open_records.delete();
      end
    endfunction

    // ------------------------------------------------------------
    //  Register master
    // ------------------------------------------------------------
    // completed is 0 when rst_reg_n cut the access off before reg_ack
    // With at_release set, the request rises as soon as rst_reg_n is high,
    // while the synchronized reset may still be asserted.
    task reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed, input bit at_release = 1'b0);
      int waited;
      int resets;
      completed = 1'b0;
      rdata = 'x;
      while (reg_lock)
        @(vif.reg_cb);
      reg_lock = 1'b1;

      if (at_release) begin
        wait (vif.rst_reg_n === 1'b1);
      end else begin
        waited = 0;
        while (!vif.rst_reg_n || reg_reset_acted || vif.reg_cb.reg_ack !== 1'b0) begin
          @(vif.reg_cb);
          if (++waited > REG_TIMEOUT) begin
            fail("the register port never became free");
            reg_lock = 1'b0;
            return;
          end
        end

        @(vif.reg_cb);
        #(REG_DRIVE);
        if (!vif.rst_reg_n) begin
          reg_lock = 1'b0;
          return;
        end
      end
      vif.reg_we = we;
      vif.reg_addr = addr;
      vif.reg_wdata = wdata;
      if (start_armed && we && addr == START && wdata[0]) begin
        ingest_open = 1'b1;
        ingest_open_cycle = core_cycle;
        engine_busy = 1'b1;
        start_armed = 1'b0;
      end
      vif.reg_req = 1'b1;
      req_rise_reg_cycle = reg_cycle;
      req_rise_core_cycle = core_cycle;
      req_count++;
      resets = core_resets + reg_resets;

      waited = 0;
      forever begin
        @(vif.reg_cb or negedge vif.rst_reg_n);
        if (!vif.rst_reg_n) begin
          vif.reg_req = 1'b0;
          reg_lock = 1'b0;
          return;
        end
        if (vif.reg_cb.reg_ack === 1'b1) begin
          rdata = vif.reg_cb.reg_rdata;
          break;
        end
        if (++waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for the %s of address %h", we ? "write" : "read", addr));
          vif.reg_req = 1'b0;
          reg_lock = 1'b0;
          return;
        end
      end
      completed = 1'b1;
      last_ack_rise = waited + 1;
      if (!at_release && resets == core_resets + reg_resets && !core_reset_acted && waited + 1 > ACK_EDGES)
        fail($sformatf("reg_ack of the %s of address %h rose %0d clk_reg cycles after the request", we ? "write" : "read",
                       addr, waited));

      #(REG_DRIVE);
      vif.reg_req = 1'b0;
      vif.reg_we = noise() % 2;
      vif.reg_addr = 12'(noise());
      vif.reg_wdata = noise();
      waited = 0;
      forever begin
        @(vif.reg_cb or negedge vif.rst_reg_n);
        if (!vif.rst_reg_n || vif.reg_cb.reg_ack === 1'b0)
          break;
        if (++waited > REG_TIMEOUT) begin
          fail("reg_ack never fell after the request dropped");
          break;
        end
      end
      if (vif.rst_reg_n && resets == core_resets + reg_resets && !core_reset_acted && waited + 1 > ACK_EDGES)
        fail($sformatf("reg_ack fell %0d clk_reg cycles after the request", waited));
      last_access_reg_cycles = reg_cycle - req_rise_reg_cycle;
      last_access_core_cycles = core_cycle - req_rise_core_cycle;
      reg_lock = 1'b0;
    endtask

    function void model_write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        ORIGIN_X:   model_origin[0] = int'(data[15:0]);
        ORIGIN_Y:   model_origin[1] = int'(data[15:0]);
        ORIGIN_Z:   model_origin[2] = int'(data[15:0]);
        CELL_SHIFT: model_shift = int'(data[3:0]);
        K_VALUE: begin
          if (data >= 1 && data <= 16)
            model_k = int'(data);
          else
            model_error = 1'b1;
        end
        STATUS: begin
          if (data[ST_ERROR]) begin
            model_error = 1'b0;
            model_error_known = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction

    task reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit completed;
      reg_access(1'b1, addr, data, rdata, completed);
      if (!completed)
        fail($sformatf("write of %h to %h was not completed", data, addr));
      model_write(addr, data);
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      bit completed;
      reg_access(1'b0, addr, 32'h0, data, completed);
      if (!completed)
        fail($sformatf("read of %h was not completed", addr));
    endtask

    function logic [31:0] model_value(logic [11:0] addr);
      case (addr)
        ORIGIN_X:   return 32'(model_origin[0]);
        ORIGIN_Y:   return 32'(model_origin[1]);
        ORIGIN_Z:   return 32'(model_origin[2]);
        CELL_SHIFT: return 32'(model_shift);
        K_VALUE:    return 32'(model_k);
        default:    return 32'h0;
      endcase
    endfunction

    task check_register(logic [11:0] addr, string where);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== model_value(addr))
        fail($sformatf("%s: register %h reads %h, expected %h", where, addr, data, model_value(addr)));
    endtask

    task check_config(string where);
      check_register(ORIGIN_X, where);
      check_register(ORIGIN_Y, where);
      check_register(ORIGIN_Z, where);
      check_register(CELL_SHIFT, where);
      check_register(K_VALUE, where);
    endtask

    // a field of -1 is not checked
    task check_status(string where, int busy, int done, int point_overflow, int query_overflow,
                                output logic [31:0] data);
      string problem;
      reg_read(STATUS, data);
      problem = "";
      if ($isunknown(data) || data[31:5] != 0)
        problem = "unused bits are not 0";
      if (busy >= 0 && data[ST_BUSY] != busy[0])
        problem = {problem, $sformatf(" BUSY is not %0d", busy)};
      if (done >= 0 && data[ST_DONE] != done[0])
        problem = {problem, $sformatf(" DONE is not %0d", done)};
      if (point_overflow >= 0 && data[ST_POINT_OVERFLOW] != point_overflow[0])
        problem = {problem, $sformatf(" POINT_OVERFLOW is not %0d", point_overflow)};
      if (query_overflow >= 0 && data[ST_QUERY_OVERFLOW] != query_overflow[0])
        problem = {problem, $sformatf(" QUERY_OVERFLOW is not %0d", query_overflow)};
      if (model_error_known && data[ST_ERROR] != model_error)
        problem = {problem, $sformatf(" ERROR is not %0d", model_error)};
      if (problem != "")
        fail($sformatf("%s: STATUS reads %h:%s", where, data, problem));
    endtask

    // STATUS while a tile runs: BUSY may only fall once every record is out
    task check_status_running(string where);
      logic [31:0] data;
      string problem;
      reg_read(STATUS, data);
      problem = "";
      if ($isunknown(data) || data[31:5] != 0)
        problem = "unused bits are not 0";
      if (data[ST_BUSY] == 1'b0 && tile_active && queries_done < tile.kept_queries())
        problem = {problem, $sformatf(" BUSY is 0 with %0d of %0d queries outstanding", tile.kept_queries() - queries_done,
                                      tile.kept_queries())};
      if (data[ST_BUSY] == 1'b1 && data[ST_DONE] == 1'b1)
        problem = {problem, " DONE is set during the tile"};
      if (data[ST_POINT_OVERFLOW] && points_accepted <= MAX_POINTS)
        problem = {problem, $sformatf(" POINT_OVERFLOW after %0d points", points_accepted)};
      if (data[ST_QUERY_OVERFLOW] && queries_accepted <= MAX_QUERIES)
        problem = {problem, $sformatf(" QUERY_OVERFLOW after %0d queries", queries_accepted)};
      if (model_error_known && data[ST_ERROR] != model_error)
        problem = {problem, $sformatf(" ERROR is not %0d", model_error)};
      if (problem != "")
        fail($sformatf("%s: STATUS reads %h:%s", where, data, problem));
    endtask

    // adopt ERROR after a clk_core reset, which leaves it undefined
    task learn_error();
      logic [31:0] data;
      reg_read(STATUS, data);
      model_error = data[ST_ERROR];
      model_error_known = 1'b1;
    endtask

    task clear_error();
        reg_write(STATUS, 32'h2);
    endtask

    // ------------------------------------------------------------
    //  Tile sequence
    // ------------------------------------------------------------
    task configure(tile_c t);
      reg_write(ORIGIN_X, 32'(t.origin[0]));
      reg_write(ORIGIN_Y, 32'(t.origin[1]));
      reg_write(ORIGIN_Z, 32'(t.origin[2]));
      reg_write(CELL_SHIFT, 32'(t.shift));
      reg_write(K_VALUE, 32'(t.k));
    endtask

    function void begin_tile(tile_c t);
      if (t.model_error != "")
        fail($sformatf("%s: reference walk disagrees with brute force: %s", t.name, t.model_error));
      tile = t;
      tile_active = 1'b1;
      queries_done = 0;
      records_seen = 0;
      open_query = -1;
      open_records.delete();
      foreach (query_done[q])
        query_done[q] = 1'b0;
      beats_accepted = 0;
      points_accepted = 0;
      queries_accepted = 0;
      in_last_cycle = -1;
      out_held = 1'b0;
      first_record_cycle = -1;
      last_record_cycle = -1;
      first_valid_cycle = -1;
    endfunction

    // returns 1 when the engine was idle, so the START should be taken
    task write_start(output bit accepted);
      logic [31:0] rdata;
      bit completed;
      accepted = !engine_busy;
      start_armed = accepted;
      reg_access(1'b1, START, 32'h1, rdata, completed);
      start_armed = 1'b0;
      if (!completed)
        fail("START write was not completed");
      if (!accepted)
        model_error = 1'b1;
    endtask

    task start_tile(tile_c t);
      bit accepted;
      note($sformatf("tile %s: %0d points, %0d queries, K %0d, origin (%0d,%0d,%0d), shift %0d", t.name,
                     t.points.size(), t.queries.size(), t.k, t.origin[0], t.origin[1], t.origin[2], t.shift));
      configure(t);
      if (!model_error_known)
        learn_error();
      begin_tile(t);
      write_start(accepted);
      if (!accepted)
        fail("bench: START issued while a tile is in progress");
    endtask

    // in_ beats; gaps and junk between beats, stops at a clk_core reset
    task drive_ingest(tile_c t, int gap_percent, int max_gap);
      int resets;
      int beats;
      resets = core_resets;
      beats = t.beat_query.size();
      @(vif.core_cb);
      #(core_drive);
      for (int beat = 0; beat < beats; beat++) begin
        if (gap_percent > 0 && chance(gap_percent)) begin
          int gap;
          gap = 1 + int'(noise() % max_gap);
          vif.in_valid = 1'b0;
          vif.in_data = {noise(), noise()};
          vif.in_query = noise() % 2;
          vif.in_last = noise() % 2;
          repeat (gap) @(vif.core_cb);
          #(core_drive);
        end
        if (core_resets != resets || !tile_active)
          break;
        vif.in_valid = 1'b1;
        vif.in_data = t.beat_data(beat);
        vif.in_query = t.beat_query[beat];
        vif.in_last = (beat == beats - 1);
        do begin
          @(vif.core_cb);
          #(core_drive);
        end while (!in_transfer && core_resets == resets && tile_active);
        if (!in_transfer)
          break;
      end
      vif.in_valid = 1'b0;
      vif.in_data = {noise(), noise()};
      vif.in_query = noise() % 2;
      vif.in_last = noise() % 2;
    endtask

    // cycles allowed for one record under the out_ready pattern
    function int record_pace();
      if (out_burst_low > 0)
        return 4 * (out_burst_low + out_burst_high) / (out_burst_high / 2 + 1) + 8;
      return 4 * 100 / (out_ready_percent + 1) + 8;
    endfunction

    task wait_records(tile_c t, longint timeout);
      longint limit;
      limit = core_cycle + timeout;
      while (tile_active && queries_done < t.kept_queries() && core_cycle < limit)
        @(vif.core_cb);
      if (tile_active && queries_done < t.kept_queries()) begin
        fail($sformatf("%s: timeout with %0d of %0d queries complete, %0d records, %0d of %0d beats accepted, in_last %s, out_valid %b",
                       t.name, queries_done, t.kept_queries(), records_seen, beats_accepted, t.beat_query.size(),
                       (in_last_cycle >= 0) ? "accepted" : "not accepted", vif.core_cb.out_valid));
        end_run();
      end
    endtask

    // A tile whose records all met out_ready high must end within the
    // bound of its walk
    function void check_cycles(tile_c t);
      longint cycles;
      longint bound;
      if (out_held || in_last_cycle < 0 || t.kept_queries() == 0)
        return;
      cycles = last_record_cycle - in_last_cycle;
      bound = t.cycle_bound();
      note($sformatf("%s: %0d cycles from in_last to the last record, bound %0d", t.name, cycles, bound));
      if (cycles > bound)
        fail($sformatf("%s: %0d cycles from in_last to the last record, above the bound of %0d", t.name, cycles, bound));
    endfunction

    // STATUS once every record is out, then the engine is idle
    task finish_tile(tile_c t);
      logic [31:0] data;
      longint limit;
      wait_records(t, 20000 + 4 * (t.points.size() + t.queries.size()) + t.visits + 4 * t.insert_total +
                      record_pace() * t.k * t.kept_queries());
      if (!tile_active)
        return;
      limit = core_cycle + 20000;
      do begin
        reg_read(STATUS, data);
        if (data[ST_BUSY] === data[ST_DONE])
          fail($sformatf("%s: STATUS reads %h at the tile end, BUSY and DONE equal", t.name, data));
      end while (data[ST_BUSY] !== 1'b0 && core_cycle < limit);
      if (data[ST_BUSY] !== 1'b0)
        fail($sformatf("%s: BUSY is still set long after the last record", t.name));
      check_status({t.name, " end"}, 0, 1, t.points.size() > MAX_POINTS, t.queries.size() > MAX_QUERIES, data);
      check_cycles(t);
      tile_active = 1'b0;
      engine_busy = 1'b0;
    endtask

    task run_tile(tile_c t, int gap_percent = 0, int max_gap = 1);
      start_tile(t);
      drive_ingest(t, gap_percent, max_gap);
      finish_tile(t);
    endtask

    // ------------------------------------------------------------
    //  Resets
    // ------------------------------------------------------------
    task core_reset_pulse(real fraction, real low_cycles);
      @(vif.core_cb);
      #(fraction * period_ns);
      vif.rst_core_n = 1'b0;
      #(low_cycles * period_ns);
      vif.rst_core_n = 1'b1;
    endtask

    task reg_reset_pulse(real fraction, real low_cycles);
      @(vif.reg_cb);
      #(fraction * REG_PERIOD);
      vif.rst_reg_n = 1'b0;
      #(low_cycles * REG_PERIOD);
      vif.rst_reg_n = 1'b1;
    endtask

    task wait_core_reset_over();
      @(vif.core_cb);
      while (!vif.rst_core_n || core_reset_acted)
        @(vif.core_cb);
    endtask

    task wait_reg_reset_over();
      @(vif.reg_cb);
      while (!vif.rst_reg_n || reg_reset_acted)
        @(vif.reg_cb);
    endtask

    // Both resets and the synchronizer bypass are on from time 0, so the
    // logic is in reset at its first edge whatever state it powers up in.
    // The bypass ends while the resets are still asserted.
    task power_on_reset();
      #0.2;
      vif.rst_core_n = 1'b0;
      vif.rst_reg_n = 1'b0;
      repeat (4) @(vif.reg_cb);
      vif.test_mode = 1'b0;
      repeat (2) @(vif.reg_cb);
      #3.1;
      vif.rst_core_n = 1'b1;
      vif.rst_reg_n = 1'b1;
      power_on_end();
    endtask

    // Power-on through the synchronizers, with both pins low from time 0
    // for exactly their minimum lengths. Until the second edge of each
    // clock the logic runs on whatever state it powered up in.
    task power_on_functional();
      fork
        #(4.0 * period_ns) vif.rst_core_n = 1'b1;
        #(2.0 * REG_PERIOD) vif.rst_reg_n = 1'b1;
      join
      power_on_end();
    endtask

    task power_on_end();
      wait_reg_reset_over();
      wait_core_reset_over();
      repeat (CLEAR_CYCLES + 8) @(vif.core_cb);
      checks_on = 1'b1;
      model_error = 1'b0;
      model_error_known = 1'b1;
    endtask

    // ------------------------------------------------------------
    //  Tile generators
    // ------------------------------------------------------------
    function tile_c uniform_tile(string name, int points, int queries, int k, int shift = -1);
      tile_c t;
      int span;
      int margin;
      int low[3];
      int high[3];
      int origin[3];
      if (shift < 0)
        shift = rand_range(5, 12);
      span = 8 << shift;
      margin = span / 16;
      for (int axis = 0; axis < 3; axis++) begin
        origin[axis] = (span >= 65536) ? 0 : rand_range(0, 65535 - span);
        low[axis] = clip16(origin[axis] - margin);
        high[axis] = clip16(origin[axis] + span + margin);
      end
      t = new(name, origin[0], origin[1], origin[2], shift, k);
      repeat (points)
        t.add_point(rand_range(low[0], high[0]), rand_range(low[1], high[1]), rand_range(low[2], high[2]));
      repeat (queries)
        t.add_query(rand_range(low[0], high[0]), rand_range(low[1], high[1]), rand_range(low[2], high[2]));
      t.order_beats(2);
      return t;
    endfunction

    function tile_c cluster_tile(string name, int points, int queries, int k, int clusters);
      tile_c t;
      int shift;
      int span;
      int radius;
      int center[16][3];
      int origin[3];
      shift = rand_range(6, 11);
      span = 8 << shift;
      radius = span / rand_range(8, 32);
      for (int axis = 0; axis < 3; axis++)
        origin[axis] = rand_range(0, 65535 - span);
      t = new(name, origin[0], origin[1], origin[2], shift, k);
      for (int c = 0; c < clusters; c++)
        for (int axis = 0; axis < 3; axis++)
          center[c][axis] = origin[axis] + rand_range(0, span);
      repeat (points) begin
        int c;
        c = rand_range(0, clusters - 1);
        t.add_point(center[c][0] + rand_range(-radius, radius), center[c][1] + rand_range(-radius, radius),
                    center[c][2] + rand_range(-radius, radius));
      end
      repeat (queries) begin
        int c;
        c = rand_range(0, clusters - 1);
        t.add_query(center[c][0] + rand_range(-radius, radius), center[c][1] + rand_range(-radius, radius),
                    center[c][2] + rand_range(-radius, radius));
      end
      t.order_beats(2);
      return t;
    endfunction

    function tile_c small_tile(string name);
      tile_c t;
      t = uniform_tile(name, rand_range(40, 160), rand_range(5, 24), rand_range(1, 16));
      t.prepare();
      return t;
    endfunction

    // ------------------------------------------------------------
    //  Test: basic
    // ------------------------------------------------------------
    task test_basic();
        tile_c t;

      t = uniform_tile("basic K16", 300, 40, 16, 9);
      t.prepare();
      run_tile(t);

      t = cluster_tile("basic K5", 500, 64, 5, 6);
      t.prepare();
      out_ready_percent = 70;
      run_tile(t, 20, 3);

      t = uniform_tile("basic K1", 200, 13, 1);
      t.prepare();
      out_ready_percent = 100;
      run_tile(t);

      t = uniform_tile("basic full K16", 1024, 256, 16, 10);
      t.prepare();
      run_tile(t);

      t = cluster_tile("basic K9", 700, 101, 9, 4);
      t.order_beats(1);
      t.prepare();
      out_ready_percent = 85;
      run_tile(t, 10, 4);
      out_ready_percent = 100;
    endtask

    // ------------------------------------------------------------
    //  Test: workload
    // ------------------------------------------------------------
    // The figure tiles hold 16 queries, four batches, so that each
    // partition walks one batch and the tile ends with the slowest of
    // four equal walks. The 256 points near the far corner of cell
    // (0,0,0) are scored first. Each query lies 1 from a face of the
    // cell, so no batch can exit after shell 0, and all exit after shell
    // 1. Cell (1,1,1) is then scored by every batch and cell (7,7,7) by
    // none. K is 1, and the points of cell (1,1,1) lie farther than any
    // of cell (0,0,0), so they cause no insert. Cell (1,1,1) holds 64
    // points in every tile, which keeps shell 1 longer than the bound of
    // its exit check takes. The M points are then added in either cell.
    localparam int FIGURE_POINTS = 704;

    function tile_c figure_base();
      tile_c t;
      t = new("figure base", 0, 0, 0, 10, 1);
      repeat (256)
        t.add_point(rand_range(900, 1023), rand_range(900, 1023), rand_range(900, 1023));
      repeat (64)
        t.add_point(rand_range(1900, 2040), rand_range(1900, 2040), rand_range(1900, 2040));
      for (int q = 0; q < 4 * PARTITIONS; q++) begin
        int near[3];
        for (int axis = 0; axis < 3; axis++)
          near[axis] = rand_range(960, 1017);
        near[q % 3] = 1023;
        t.add_query(near[0], near[1], near[2]);
      end
      return t;
    endfunction

    function tile_c figure_tile(tile_c base, string name, int target);
      tile_c t;
      t = base.copy(name);
      t.queries.delete();
      t.points = base.points;
      if (target != 0)
        repeat (FIGURE_POINTS) begin
          if (target == 1)
            t.add_point(rand_range(7200, 8000), rand_range(7200, 8000), rand_range(7200, 8000));
          else
            t.add_point(rand_range(1900, 2040), rand_range(1900, 2040), rand_range(1900, 2040));
        end
      t.queries = base.queries;
      t.order_beats(0);
      t.prepare();
      return t;
    endfunction

    task measure_tile(tile_c t, output longint to_first, output longint to_last);
      run_tile(t);
      to_first = first_record_cycle - in_last_cycle;
      to_last = last_record_cycle - in_last_cycle;
      note($sformatf("%s: in_last to first record %0d cycles, to last record %0d cycles, %0d point visits",
                     t.name, to_first, to_last, t.visits));
    endtask

    task test_workload();
      tile_c  t;
      tile_c  base;
      tile_c  plain;
      tile_c  unreached;
      tile_c  streamed;
      longint plain_first;
      longint plain_last;
      longint unreached_first;
      longint unreached_last;
      longint streamed_first;
      longint streamed_last;
      longint added_visits;
      real    build_figure;
      real    stream_figure;
      int     far_cell;
      int     near_cell;

      out_ready_percent = 100;
      t = uniform_tile("stream 1", 1024, 256, 16, 11);
      t.prepare();
      run_tile(t);

      base = figure_base();
      plain = figure_tile(base, "figure base only", 0);
      unreached = figure_tile(base, "figure M unreached", 1);
      streamed = figure_tile(base, "figure M scored", 2);

      far_cell = cell_index(7, 7, 7);
      near_cell = cell_index(1, 1, 1);
      if (unreached.reach_count[far_cell] != 0 || plain.visits != unreached.visits)
        fail("bench: the extra points of the build figure are reached by a walk");
      if (streamed.batches != PARTITIONS || streamed.reach_count[near_cell] != streamed.batches ||
          streamed.insert_count[near_cell] != 0 || streamed.insert_total != unreached.insert_total)
        fail($sformatf("bench: cell (1,1,1) is reached by %0d of %0d batches with %0d inserts",
                       streamed.reach_count[near_cell], streamed.batches, streamed.insert_count[near_cell]));
      added_visits = streamed.visits - unreached.visits;

      scenario("throughput figures");
      measure_tile(plain, plain_first, plain_last);
      measure_tile(unreached, unreached_first, unreached_last);
      measure_tile(streamed, streamed_first, streamed_last);

      // Each partition streams its batch's M added points, so the tile
      // ends M cycles later at one point per cycle.
      build_figure = real'(FIGURE_POINTS) /
                     real'((unreached_first - plain_first > 0) ? unreached_first - plain_first : 1);
      stream_figure = real'(added_visits) /
                      (real'(PARTITIONS) * real'((streamed_last - unreached_last > 0) ? streamed_last - unreached_last : 1));
      $display("FIGURE build_points_per_cycle %0.4f", build_figure);
      $display("FIGURE stream_points_per_cycle %0.4f", stream_figure);
      note($sformatf("build: %0d points over %0d cycles; stream: %0d point visits over %0d x %0d cycles",
                     FIGURE_POINTS, unreached_first - plain_first, added_visits, PARTITIONS, streamed_last - unreached_last));
      if (build_figure < 0.98 || build_figure > 1.0)
        fail($sformatf("build throughput %0.4f points per cycle lies outside 0.98 to 1.0", build_figure));
      if (stream_figure < 0.98 || stream_figure > 1.0)
        fail($sformatf("stream throughput %0.4f points per cycle lies outside 0.98 to 1.0", stream_figure));

      t = cluster_tile("stream 2", 1024, 256, 12, 8);
      t.prepare();
      run_tile(t);
    endtask

    // ------------------------------------------------------------
    //  Test: edges
    // ------------------------------------------------------------
    task test_edges();
        tile_c t;

      held_beat_after_power_on();

      t = new("no points", 0, 0, 0, 8, 16);
      repeat (8)
        t.add_query(rand_range(0, 3000), rand_range(0, 3000), rand_range(0, 3000));
      t.order_beats(0);
      t.prepare();
      run_tile(t);

      t = new("one point last", 100, 200, 300, 7, 16);
      repeat (5)
        t.add_query(rand_range(0, 1500), rand_range(0, 1500), rand_range(0, 1500));
      t.add_point(700, 800, 900);
      t.order_beats(1);
      t.prepare();
      run_tile(t);

      t = uniform_tile("fewer than K", 10, 9, 16);
      t.prepare();
      run_tile(t, 30, 3);

      t = uniform_tile("fewer than K=8", 7, 6, 8);
      t.prepare();
      run_tile(t);

      t = new("single query", 0, 0, 0, 4, 3);
      t.add_query(5, 6, 7);
      t.order_beats(0);
      t.prepare();
      run_tile(t);

      t = new("single point", 0, 0, 0, 4, 3);
      t.add_point(5, 6, 7);
      t.order_beats(0);
      t.prepare();
      run_tile(t);

      t = uniform_tile("no queries", 50, 0, 16);
      t.prepare();
      run_tile(t);

      t = uniform_tile("exactly 1024 points", 1024, 256, 16, 9);
      t.prepare();
      run_tile(t);

      // points beyond the 1,024th sit on the queries, so keeping one shows
      t = uniform_tile("point overflow", 1024, 0, 16, 8);
      repeat (30) begin
        t.add_query(rand_range(t.origin[0], t.origin[0] + 2047), rand_range(t.origin[1], t.origin[1] + 2047),
                    rand_range(t.origin[2], t.origin[2] + 2047));
        t.add_point(t.queries[$].x, t.queries[$].y, t.queries[$].z);
        t.add_point(t.queries[$].x + 1, t.queries[$].y, t.queries[$].z);
      end
      repeat (16)
        t.add_point(rand_range(0, 65535), rand_range(0, 65535), rand_range(0, 65535));
      t.order_beats(2);
      t.prepare();
      run_tile(t);

      t = uniform_tile("query overflow", 100, 300, 6, 7);
      t.prepare();
      run_tile(t);

      t = new("one cell", 0, 0, 0, 8, 16);
      repeat (400) begin
        item_t item;
        item = t.in_cell(3, 4, 5);
        t.add_point(item.x, item.y, item.z);
      end
      repeat (30)
        t.add_query(rand_range(0, 2047), rand_range(0, 2047), rand_range(0, 2047));
      t.order_beats(2);
      t.prepare();
      run_tile(t);

      // corners of the coordinate space and points clamped into edge cells
      for (int pass = 0; pass < 2; pass++) begin
        t = new(pass ? "clamped K1" : "clamped K16", 20000, 30000, 1000, 9, pass ? 1 : 16);
        for (int corner = 0; corner < 8; corner++) begin
          t.add_point(corner[0] ? 65535 : 0, corner[1] ? 65535 : 0, corner[2] ? 65535 : 0);
          t.add_query(corner[0] ? 65535 : 0, corner[1] ? 0 : 65535, corner[2] ? 65535 : 0);
        end
        repeat (300)
          t.add_point(rand_range(0, 65535), rand_range(0, 65535), rand_range(0, 65535));
        repeat (60)
          t.add_point(rand_range(19000, 25000), rand_range(29000, 35000), rand_range(0, 6000));
        repeat (40)
          t.add_query(rand_range(0, 65535), rand_range(0, 65535), rand_range(0, 65535));
        t.order_beats(2);
        t.prepare();
        run_tile(t);
      end

      // equal coordinates, so ties are broken by the point index
      t = new("ties", 0, 0, 0, 6, 16);
      for (int copy = 0; copy < 10; copy++)
        for (int spot = 0; spot < 20; spot++)
          t.add_point(50 + spot * 23, 40 + spot * 7, 60 + (spot % 4) * 90);
      for (int spot = 0; spot < 20; spot++)
        t.add_query(50 + spot * 23, 40 + spot * 7, 60 + (spot % 4) * 90);
      t.order_beats(2);
      t.prepare();
      run_tile(t);

      t = cluster_tile("K1", 600, 70, 1, 5);
      t.prepare();
      run_tile(t);

      // the hand-worked walk of the reference model's self-test
      t = new("hand-worked walk", 0, 0, 0, 4, 2);
      t.add_point(8, 8, 10);
      t.add_point(40, 8, 8);
      t.add_point(8, 8, 8);
      t.add_point(20, 8, 8);
      t.add_point(200, 200, 200);
      t.add_query(14, 8, 8);
      t.order_beats(0);
      t.prepare();
      if (t.cycle_bound() != 1452)
        fail($sformatf("bench: cycle bound of the hand-worked walk is %0d, not 1452", t.cycle_bound()));
      run_tile(t);

      overflow_sweep(ST_POINT_OVERFLOW);
      overflow_sweep(ST_QUERY_OVERFLOW);
    endtask

    // ------------------------------------------------------------
    //  Test: homecell
    // ------------------------------------------------------------
    task test_homecell();
      tile_c t;
      int    deepest;

      // queries on the faces of cell (3,3,3) with their neighbours inside
      // it, dense enough to stop after shell 1 and sparse enough to go on
      for (int pass = 0; pass < 2; pass++) begin
        t = new(pass ? "home cell sparse" : "home cell dense", 0, 0, 0, 8, 16);
        repeat (pass ? 12 : 60) begin
          item_t item;
          item = t.in_cell(3, 3, 3);
          t.add_point(item.x, item.y, item.z);
        end
        repeat (150)
          t.add_point(rand_range(0, 2047), rand_range(0, 2047), rand_range(0, 2047));
        for (int q = 0; q < 48; q++) begin
          item_t item;
          item = t.in_cell(3, 3, 3);
          case (q % 6)
            0: item.x = 768 + rand_range(0, 3);
            1: item.x = 1023 - rand_range(0, 3);
            2: item.y = 768 + rand_range(0, 3);
            3: item.y = 1023 - rand_range(0, 3);
            4: item.z = 768 + rand_range(0, 3);
            default: item.z = 1023 - rand_range(0, 3);
          endcase
          t.add_query(item.x, item.y, item.z);
        end
        t.order_beats(2);
        t.prepare();
        deepest = 0;
        for (int b = 0; b < t.batches; b++)
          if (t.batch_shells[b] > deepest)
            deepest = t.batch_shells[b];
        if (deepest < 1 + pass)
          fail($sformatf("bench: no batch of tile %s walks into shell %0d", t.name, 1 + pass));
        run_tile(t);
      end

      // sparse grid, so walks reach inner rows of far shells
      t = uniform_tile("sparse walks", 40, 64, 16, 9);
      t.prepare();
      run_tile(t, 10, 2);

      // every point clamped into cell (7,7,7)
      t = new("cell 777", 0, 0, 0, 6, 16);
      repeat (300)
        t.add_point(rand_range(448, 65535), rand_range(448, 600), rand_range(448, 65535));
      repeat (64)
        t.add_query(rand_range(0, 700), rand_range(0, 700), rand_range(0, 700));
      t.order_beats(2);
      t.prepare();
      run_tile(t);

      t = new("cell 777 full", 0, 0, 0, 6, 16);
      repeat (1024)
        t.add_point(rand_range(448, 520), rand_range(448, 520), rand_range(448, 520));
      repeat (32) begin
        item_t item;
        item = t.in_cell(7, 7, 7);
        t.add_query(item.x, item.y, item.z);
      end
      repeat (32)
        t.add_query(rand_range(0, 65535), rand_range(0, 65535), rand_range(0, 65535));
      t.order_beats(2);
      t.prepare();
      run_tile(t);

      short_walks();
      exit_bound_tiles();
    endtask

    // ------------------------------------------------------------
    //  Short walks beside many points
    // ------------------------------------------------------------
    // Each tile has 64 queries with 64 points close by and 700 points
    // that the right walk never reaches. A wrong home cell or a late exit
    // scores the 700 in every batch, which the cycle bound of the tile
    // then shows. Cells are 256 wide from 10,000 on every axis.
    function tile_c short_walk_tile(string name, int query_low, int query_high, int near_low[3], int near_high[3],
                                    int far_low[3], int far_high[3]);
      tile_c t;
      t = new(name, 10000, 10000, 10000, 8, 1);
      repeat (64)
        t.add_point(rand_range(near_low[0], near_high[0]), rand_range(near_low[1], near_high[1]),
                    rand_range(near_low[2], near_high[2]));
      repeat (700)
        t.add_point(rand_range(far_low[0], far_high[0]), rand_range(far_low[1], far_high[1]),
                    rand_range(far_low[2], far_high[2]));
      repeat (64)
        t.add_query(rand_range(query_low, query_high), rand_range(query_low, query_high),
                    rand_range(query_low, query_high));
      t.order_beats(2);
      t.prepare();
      return t;
    endfunction

    task run_short_walk(tile_c t, int last_shell, int most_visits);
      for (int b = 0; b < t.batches; b++)
        if (t.batch_shells[b] > last_shell || t.batch_visits[b] > most_visits)
          fail($sformatf("bench: batch %0d of %s walks %0d shells over %0d points", b, t.name, t.batch_shells[b] + 1,
                         t.batch_visits[b]));
      scenario(t.name);
      run_tile(t);
    endtask

    task short_walks();
      tile_c t;
      int    near_low[3];
      int    near_high[3];
      int    far_low[3];
      int    far_high[3];

      // queries and their neighbours below the origin, clamped into
      // cell (0,0,0), the 700 in cell (7,7,7)
      near_low = '{9700, 9700, 9700};
      near_high = '{9900, 9900, 9900};
      far_low = '{11800, 11800, 11800};
      far_high = '{12000, 12000, 12000};
      t = short_walk_tile("short walks below the origin", 9750, 9850, near_low, near_high, far_low, far_high);
      run_short_walk(t, 0, 64);

      // home cell (5,5,5), the 700 in cell (7,7,7)
      near_low = '{11344, 11344, 11344};
      near_high = '{11472, 11472, 11472};
      t = short_walk_tile("short walks from cell 555", 11376, 11440, near_low, near_high, far_low, far_high);
      run_short_walk(t, 0, 64);

      // Home cell (3,3,3) holds no point and its neighbours lie just
      // across the face towards (4,3,3), so every batch exits after
      // shell 1 and only by the bound of shell 1. The 700 lie in cell
      // (1,3,3) of shell 2.
      near_low = '{11040, 10880, 10880};
      near_high = '{11072, 10912, 10912};
      far_low = '{10300, 10800, 10800};
      far_high = '{10450, 11000, 11000};
      t = short_walk_tile("exit after shell 1", 10880, 10912, near_low, near_high, far_low, far_high);
      run_short_walk(t, 1, 64);

      // Queries of cells (3,3,0), (3,3,2), (3,3,4) and (3,3,6) arrive in
      // turn, each cell with 16 points close by. Sorted by cell, every
      // batch holds four queries of one cell. Sorted by arrival, a batch
      // would span planes 0 to 6 and walk into cell (7,7,3) with the 700.
      t = new("queries of four planes in turn", 10000, 10000, 10000, 8, 1);
      for (int plane = 0; plane < 4; plane++)
        repeat (16)
          t.add_point(rand_range(10832, 10960), rand_range(10832, 10960), rand_range(10064, 10192) + 512 * plane);
      repeat (700)
        t.add_point(rand_range(11800, 12000), rand_range(11800, 12000), rand_range(10800, 11000));
      for (int q = 0; q < 64; q++)
        t.add_query(rand_range(10864, 10928), rand_range(10864, 10928), rand_range(10096, 10160) + 512 * (q % 4));
      t.order_beats(1);
      t.prepare();
      run_short_walk(t, 0, 16);
    endtask

    // ------------------------------------------------------------
    //  Exit bounds taken from the nearest face
    // ------------------------------------------------------------
    // In each tile one query finds a point inside the cube that lies
    // between its bound and the bound of the second nearest face, and
    // the true nearest point just across the nearest face. A bound from
    // any other face ends the walk one shell early.
    task run_exit_tile(tile_c t, int exit_shell);
      t.order_beats(1);
      t.prepare();
      for (int b = 0; b < t.batches; b++)
        if (t.batch_shells[b] != exit_shell)
          fail($sformatf("bench: batch %0d of %s exits after shell %0d", b, t.name, t.batch_shells[b]));
      scenario(t.name);
      run_tile(t);
    endtask

    task exit_bound_tiles();
      tile_c t;

      // One query in cell (3,3,3) of cells 4 wide, 5 from x high and 7
      // from x low at shell 1. The point of shell 1 lies at 30 against a
      // bound of 25, and shell 2 holds one at 25.
      t = new("exit bound from x high", 100, 100, 100, 2, 1);
      t.add_point(110, 116, 115);
      t.add_point(120, 114, 114);
      t.add_query(115, 114, 114);
      run_exit_tile(t, 2);

      // Four queries in cell (3,3,3) of cells 256 wide. The last of them
      // in cell order lies 10 above z low with a point inside at 400 and
      // one across the face at 121. The first three sit on points of
      // their own, far from the others.
      t = new("exit bound from z low in lane 3", 10000, 10000, 10000, 8, 1);
      for (int q = 0; q < 3; q++) begin
        t.add_query(10880 + 16 * q, 10896, 10896);
        t.add_point(10880 + 16 * q, 10896, 10896);
      end
      t.add_query(10896, 10896, 10778);
      t.add_point(10916, 10896, 10778);
      t.add_point(10896, 10896, 10767);
      run_exit_tile(t, 1);
    endtask

    // ------------------------------------------------------------
    //  Test: backpressure
    // ------------------------------------------------------------
    task test_backpressure();
        tile_c t;

      // long stall from START to 3,000 cycles after the first record
      t = cluster_tile("long stall", 1024, 256, 16, 10);
      t.prepare();
      out_hold_low = 1'b1;
      start_tile(t);
      fork
        drive_ingest(t, 40, 6);
        begin
          while (first_valid_cycle < 0 && tile_active)
            @(vif.core_cb);
          repeat (3000) @(vif.core_cb);
          out_ready_percent = 40;
          out_hold_low = 1'b0;
        end
      join
      finish_tile(t);

      // bursts of stall
      t = uniform_tile("stall bursts", 600, 200, 8);
      t.prepare();
      out_burst_low = 600;
      out_burst_high = 40;
      run_tile(t, 20, 3);
      out_burst_low = 0;

      // short walks, so many batches drain while others search
      t = uniform_tile("many batches", 1024, 256, 4, 8);
      t.prepare();
      out_ready_percent = 50;
      run_tile(t, 10, 2);
      out_ready_percent = 100;
    endtask

    // ------------------------------------------------------------
    //  Test: registers
    // ------------------------------------------------------------
    task refused_start(string phase);
      bit accepted;
      write_start(accepted);
      if (accepted)
        fail("bench: refused START issued with the engine idle");
      check_status_running({"START during ", phase});
      clear_error();
      check_status_running({"ERROR cleared after START during ", phase});
    endtask

    task test_registers();
      logic [31:0] data;
      tile_c t;
      tile_c next;
      int    pattern;

      // reset values and unlisted addresses
      check_config("reset values");
      check_status("reset value", 0, 0, 0, 0, data);
      if (data !== 32'h0)
        fail($sformatf("STATUS reads %h after reset", data));
      for (int i = 0; i < 7; i++) begin
        logic [11:0] addr;
        addr = (i == 0) ? 12'h01C : (i == 1) ? 12'h020 : (i == 2) ? 12'h100 : (i == 3) ? 12'h7FC :
               (i == 4) ? 12'hFFC : (i == 5) ? 12'h001 : 12'h012;
        reg_write(addr, 32'hFFFF_FFFF);
        reg_read(addr, data);
        if (data !== 32'h0)
          fail($sformatf("unlisted address %h reads %h", addr, data));
      end
      check_config("after writes to unlisted addresses");
      check_status("after writes to unlisted addresses", 0, 0, 0, 0, data);

      // fields and unused bits
      for (int i = 0; i < 4; i++) begin
        pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h1234_5678 : (i == 2) ? 32'hA5A5_0000 : 32'h0000_C3C3;
        reg_write(ORIGIN_X, pattern);
        reg_write(ORIGIN_Y, ~pattern);
        reg_write(ORIGIN_Z, pattern ^ 32'h0F0F_0F0F);
        reg_write(CELL_SHIFT, pattern ^ 32'h5);
        check_config($sformatf("pattern %h", pattern));
      end
      for (int value = 1; value <= 16; value++) begin
        reg_write(K_VALUE, value);
        check_register(K_VALUE, "K write");
      end

      // K outside 1 to 16, whole word taken as the value
      for (int i = 0; i < 6; i++) begin
        logic [31:0] value;
        value = (i == 0) ? 32'd0 : (i == 1) ? 32'd17 : (i == 2) ? 32'd31 : (i == 3) ? 32'h21 :
                (i == 4) ? 32'hFFFF_FFF0 : 32'h8000_0005;
        reg_write(K_VALUE, 32'd7);
        clear_error();
        check_status("ERROR cleared", 0, -1, -1, -1, data);
        reg_write(K_VALUE, value);
        check_register(K_VALUE, $sformatf("K write of %h", value));
        check_status($sformatf("K write of %h", value), 0, -1, -1, -1, data);
        check_status("ERROR sticky", 0, -1, -1, -1, data);
      end

      // W1C of ERROR
      reg_write(STATUS, 32'hFFFF_FFFD);
      check_status("STATUS write without bit 1", 0, -1, -1, -1, data);
      reg_write(STATUS, 32'h2);
      check_status("W1C of ERROR", 0, -1, -1, -1, data);

      // START with bit 0 low has no effect
      reg_write(START, 32'h0);
      reg_write(START, 32'hFFFF_FFFE);
      repeat (CLEAR_CYCLES + 40) @(vif.core_cb);
      check_status("START written with bit 0 low", 0, -1, -1, -1, data);

      // START while busy in every phase, configuration writes in every phase
      t = cluster_tile("busy START", 800, 128, 12, 5);
      t.prepare();
      out_hold_low = 1'b1;
      start_tile(t);
      refused_start("counts clear");
      if (beats_accepted > 0)
        note("the counts clear ended before the second START");
      reg_write(ORIGIN_X, 32'(t.origin[0] ^ 16'h0155));
      fork
        drive_ingest(t, 50, 4);
        begin
          while (beats_accepted < 300 && tile_active)
            @(vif.core_cb);
          refused_start("ingest");
          reg_write(CELL_SHIFT, 32'(t.shift ^ 3));
          reg_write(K_VALUE, 32'(t.k - 3));
          while (in_last_cycle < 0 && tile_active)
            @(vif.core_cb);
          refused_start("build");
          reg_write(K_VALUE, 32'(t.k - 7));
          while (first_valid_cycle < 0 && tile_active)
            @(vif.core_cb);
          refused_start("search");
          reg_write(ORIGIN_Y, 32'(t.origin[1] ^ 16'h2200));
          out_hold_low = 1'b0;
          out_ready_percent = 30;
          while (records_seen < t.k * t.kept_queries() / 2 && tile_active)
            @(vif.core_cb);
          refused_start("collect");
          reg_write(ORIGIN_Z, 32'(t.origin[2] ^ 16'h0033));
          reg_write(K_VALUE, 32'd0);
          check_status_running("K write of 0 during the tile");
          check_config("configuration written during the tile");
        end
      join
      finish_tile(t);
      out_ready_percent = 100;
      check_config("after the tile");

      // the next tile takes the configuration written meanwhile
      next = new("configuration written during a tile", model_origin[0], model_origin[1], model_origin[2],
                 model_shift, model_k);
      next.points = t.points;
      next.queries = t.queries;
      next.tag_used = t.tag_used;
      next.order_beats(2);
      next.prepare();
      begin_tile(next);
      clear_error();
      begin
        bit accepted;
        write_start(accepted);
      end
      check_status("START clears DONE", 1, 0, 0, 0, data);
      drive_ingest(next, 0, 1);
      finish_tile(next);

      // overflow bits clear at START
      t = uniform_tile("overflow", 1030, 260, 4, 8);
      t.prepare();
      run_tile(t);
      t = uniform_tile("after overflow", 100, 20, 4, 8);
      t.prepare();
      start_tile(t);
      check_status("START clears the overflow bits", 1, 0, 0, 0, data);
      drive_ingest(t, 0, 1);
      finish_tile(t);

      requests_that_meet();
    endtask

    // ------------------------------------------------------------
    //  Requests that meet
    // ------------------------------------------------------------
    task requests_that_meet();
      busy_start_cases();
      held_beat_chain();
      tile_end_sweeps();
    endtask

    // ------------------------------------------------------------
    //  Requests that meet: START while busy
    // ------------------------------------------------------------
    task start_bit0_clear(string phase);
      logic [31:0] data;
      reg_write(START, 32'h0);
      reg_write(START, 32'hFFFF_FFFE);
      check_status({"START with bit 0 clear during ", phase}, 1, 0, 0, 0, data);
    endtask

    task overflow_start(string phase);
      logic [31:0] data;
      bit accepted;
      write_start(accepted);
      if (accepted)
        fail("bench: refused START issued with the engine idle");
      if (phase == "ingest" && in_last_cycle >= 0 && in_last_cycle <= req_rise_core_cycle)
        fail("bench: in_last came before the START after the dropped points");
      check_status({"START refused after the point overflow, ", phase}, 1, 0, 1, 0, data);
    endtask

    task busy_start_cases();
      logic [31:0] data;
      tile_c t;

      t = uniform_tile("START with bit 0 clear", 400, 40, 8, 8);
      t.prepare();
      if (model_error)
        clear_error();
      out_hold_low = 1'b1;
      start_tile(t);
      fork
        drive_ingest(t, 50, 4);
        begin
          while (beats_accepted < 100 && tile_active)
            @(vif.core_cb);
          start_bit0_clear("ingest");
          while (in_last_cycle < 0 && tile_active)
            @(vif.core_cb);
          start_bit0_clear("build");
          while (first_valid_cycle < 0 && tile_active)
            @(vif.core_cb);
          start_bit0_clear("search");
          out_hold_low = 1'b0;
        end
      join
      finish_tile(t);

      // points first, so the refused START follows the dropped points
      t = uniform_tile("START refused after overflow", 1030, 120, 4, 8);
      t.order_beats(0);
      t.prepare();
      out_hold_low = 1'b1;
      start_tile(t);
      fork
        drive_ingest(t, 50, 4);
        begin
          while (points_accepted < t.points.size() && tile_active)
            @(vif.core_cb);
          overflow_start("ingest");
          while (first_valid_cycle < 0 && tile_active)
            @(vif.core_cb);
          overflow_start("search");
          out_hold_low = 1'b0;
        end
      join
      finish_tile(t);

      // ERROR is still set from the refused STARTs
      t = small_tile("START with ERROR set");
      start_tile(t);
      check_status("START with ERROR set", 1, 0, 0, 0, data);
      drive_ingest(t, 0, 1);
      check_status_running("ingest with ERROR set");
      finish_tile(t);
      clear_error();
      check_status("ERROR cleared after the tile", 0, 1, 0, 0, data);
    endtask

    // ------------------------------------------------------------
    //  Requests that meet: beats outside ingest
    // ------------------------------------------------------------
    // first beat of t offered on in_ until its ingest takes it
    function void offer_first_beat(tile_c t);
      vif.in_valid = 1'b1;
      vif.in_data = t.beat_data(0);
      vif.in_query = t.beat_query[0];
      vif.in_last = (t.beat_query.size() == 1);
    endfunction

    task held_beat_after_power_on();
      tile_c t;
      t = small_tile("beat held from power-on");
      offer_first_beat(t);
      repeat (400) @(vif.core_cb);
      start_tile(t);
      drive_ingest(t, 0, 1);
      finish_tile(t);
    endtask

    // The next tile's first beat is offered from the edge after the
    // in_last transfer. The first held beat is a query, the second a query
    // with in_last, the only beat of its tile.
    task held_beat_chain();
      tile_c t;
      tile_c next;
      tile_c last;

      t = uniform_tile("beat held after in_last", 300, 30, 8, 8);
      t.prepare();
      next = uniform_tile("held query beat", 200, 20, 6, 8);
      next.order_beats(1);
      next.prepare();
      last = new("held query beat with in_last", 0, 0, 0, 6, 5);
      last.add_query(300, 200, 100);
      last.order_beats(0);
      last.prepare();

      start_tile(t);
      drive_ingest(t, 20, 3);
      offer_first_beat(next);
      finish_tile(t);
      if (beats_accepted != t.beat_query.size())
        fail($sformatf("%s: %0d beats taken, not %0d", t.name, beats_accepted, t.beat_query.size()));
      start_tile(next);
      drive_ingest(next, 0, 1);
      offer_first_beat(last);
      finish_tile(next);
      start_tile(last);
      drive_ingest(last, 0, 1);
      finish_tile(last);
    endtask

    // ------------------------------------------------------------
    //  Requests that meet: accesses at the tile end
    // ------------------------------------------------------------
    // configuration of the sweep tiles, written once for each sweep
    int sweep_origin[3];
    int sweep_shift = 7;
    int sweep_k     = 4;

    function tile_c sweep_tile(string name, int points, int queries);
      tile_c t;
      t = new(name, sweep_origin[0], sweep_origin[1], sweep_origin[2], sweep_shift, sweep_k);
      repeat (points)
        t.add_point(sweep_origin[0] + rand_range(0, 1023), sweep_origin[1] + rand_range(0, 1023),
                    sweep_origin[2] + rand_range(0, 1023));
      repeat (queries)
        t.add_query(sweep_origin[0] + rand_range(0, 1023), sweep_origin[1] + rand_range(0, 1023),
                    sweep_origin[2] + rand_range(0, 1023));
      t.order_beats(0);
      t.prepare();
      return t;
    endfunction

    task new_sweep(int shift, int k);
      tile_c t;
      for (int axis = 0; axis < 3; axis++)
        sweep_origin[axis] = rand_range(0, 60000);
      sweep_shift = shift;
      sweep_k = k;
      t = sweep_tile("sweep configuration", 0, 0);
      configure(t);
    endtask

    // START of a tile whose configuration is already written
    task start_configured(tile_c t);
      bit accepted;
      note($sformatf("tile %s: %0d points, %0d queries", t.name, t.points.size(), t.queries.size()));
      begin_tile(t);
      write_start(accepted);
      if (!accepted)
        fail("bench: START issued while a tile is in progress");
    endtask

    task wait_ack_rise(output longint cycle);
      int waited;
      waited = 0;
      do begin
        @(vif.reg_cb);
        waited++;
      end while (vif.reg_cb.reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
      cycle = core_cycle;
    endtask

    // The flag is raised half a drive step after the edge, so out_ready is
    // low at the next edge even when the monitor counts the record late.
    task hold_last_record(tile_c t);
      longint limit;
      limit = core_cycle + 50000;
      while (records_seen < t.k * t.kept_queries() - 1 && tile_active && core_cycle < limit) begin
        @(vif.core_cb);
        #(core_drive / 2.0);
      end
      out_hold_low = 1'b1;
      while (vif.core_cb.out_valid !== 1'b1 && tile_active && core_cycle < limit)
        @(vif.core_cb);
      if (vif.core_cb.out_valid !== 1'b1) begin
        fail($sformatf("%s: the last record never came, %0d records seen", t.name, records_seen));
        end_run();
      end
    endtask

    // STATUS read during or after a sweep tile
    function void check_end_read(tile_c t, string where, logic [31:0] data, longint request);
      string problem;
      problem = "";
      if ($isunknown(data) || data[31:5] != 0)
        problem = " unused bits are not 0";
      if (data[ST_BUSY] == data[ST_DONE])
        problem = {problem, " BUSY and DONE are equal"};
      if (data[ST_POINT_OVERFLOW] || data[ST_QUERY_OVERFLOW])
        problem = {problem, " an overflow bit is set"};
      if (model_error_known && data[ST_ERROR] != model_error)
        problem = {problem, $sformatf(" ERROR is not %0d", model_error)};
      if (queries_done == t.kept_queries() && request >= last_record_cycle + 16 && data[ST_BUSY])
        problem = {problem, $sformatf(" BUSY is set although reg_req rose %0d cycles after the last record",
                                      request - last_record_cycle)};
      if (problem != "")
        fail($sformatf("%s: %s: STATUS reads %h:%s", t.name, where, data, problem));
    endfunction

    // The last record of t is held on out_ and released `delay` clk_core
    // cycles after a clk_reg edge. The access has its reg_req rise three
    // clk_reg cycles after the same edge. busy_seen is set for a refused
    // START or a first read with BUSY set. A START accepted here begins next.
    task tile_end_meet(tile_c t, string kind, int delay, tile_c next, output bit busy_seen);
      logic [31:0] data;
      logic [31:0] expected;
      longint      request;
      longint      ack_cycle;
      longint      limit;
      bit          completed;
      string       where;

      if (kind == "START" || kind == "read") begin
        if (model_error)
          clear_error();
      end else begin
        reg_write(K_VALUE, 32'd0);
      end
      fork
        drive_ingest(t, 0, 1);
        hold_last_record(t);
      join

      @(vif.reg_cb);
      fork
        begin
          repeat (2) @(vif.reg_cb);
          if (kind == "START") begin
            start_armed = 1'b1;
            fork
              reg_access(1'b1, START, 32'h1, data, completed);
              wait_ack_rise(ack_cycle);
            join
            start_armed = 1'b0;
            if (!completed)
              fail("START write was not completed");
          end else if (kind == "read") begin
            reg_read(STATUS, data);
          end else begin
            reg_write(STATUS, (kind == "0x1D") ? 32'h1D : 32'h1F);
          end
          request = req_rise_core_cycle;
        end
        begin
          repeat (delay) @(vif.core_cb);
          #(core_drive / 2.0);
          out_hold_low = 1'b0;
        end
      join
      wait_records(t, 2000);
      where = $sformatf("%s with reg_req %0d cycles after the last record", kind, request - last_record_cycle);

      // START: taken, or refused with the tile ended
      if (kind == "START") begin
        reg_read(STATUS, data);
        busy_seen = !data[ST_BUSY];
        expected = busy_seen ? 32'h12 : {31'd0, 1'b1} | (32'(model_error) << ST_ERROR);
        if (data !== expected)
          fail($sformatf("%s: %s: STATUS reads %h, expected %h", t.name, where, data, expected));
        if (busy_seen && request >= last_record_cycle + 16)
          fail($sformatf("%s: %s: START refused", t.name, where));
        if (busy_seen) begin
          note($sformatf("%s: %s, refused", t.name, where));
          ingest_open = 1'b0;
          engine_busy = 1'b0;
          tile_active = 1'b0;
          model_error = 1'b1;
        end else begin
          note($sformatf("%s: %s, accepted", t.name, where));
          note($sformatf("tile %s: %0d points, %0d queries", next.name, next.points.size(), next.queries.size()));
          begin_tile(next);
          while (vif.core_cb.in_ready !== 1'b1 && core_cycle <= ack_cycle + 300)
            @(vif.core_cb);
          if (vif.core_cb.in_ready !== 1'b1)
            fail($sformatf("%s: in_ready is low 300 cycles after the START at the end of %s", next.name, t.name));
        end
        return;
      end

      // read or write: STATUS polled until BUSY falls
      busy_seen = 1'b0;
      if (kind == "read") begin
        busy_seen = data[ST_BUSY];
        check_end_read(t, where, data, request);
      end else begin
        data = 32'h1;
      end
      limit = core_cycle + 20000;
      while (data[ST_BUSY] !== 1'b0 && core_cycle < limit) begin
        reg_read(STATUS, data);
        check_end_read(t, {"STATUS polled after the ", where}, data, req_rise_core_cycle);
      end
      if (data[ST_BUSY] !== 1'b0)
        fail($sformatf("%s: BUSY is still set long after the last record", t.name));
      note($sformatf("%s: %s, first STATUS read with BUSY %0d", t.name, where, busy_seen));
      tile_active = 1'b0;
      engine_busy = 1'b0;
    endtask

    // The last record is released one clk_core cycle later in each tile.
    // The START sweep finds the delay from which START is refused, and
    // the reads and writes are swept around it.
    task tile_end_sweeps();
      tile_c t;
      tile_c next;
      bit    refused;
      int    edge_delay;
      int    accepted_count;
      int    refused_count;

      new_sweep(7, 4);
      edge_delay = -1;
      accepted_count = 0;
      refused_count = 0;
      t = sweep_tile("START at the tile end 0", 24, 3);
      start_configured(t);
      for (int delay = 0; delay <= 40; delay++) begin
        next = sweep_tile($sformatf("START at the tile end %0d", delay + 1), 24, 3);
        tile_end_meet(t, "START", delay, next, refused);
        if (refused) begin
          refused_count++;
          if (edge_delay < 0)
            edge_delay = delay;
          start_configured(next);
        end else begin
          accepted_count++;
        end
        t = next;
      end
      drive_ingest(t, 0, 1);
      finish_tile(t);
      note($sformatf("START at the tile end: %0d accepted, %0d refused, first refused at delay %0d",
                     accepted_count, refused_count, edge_delay));
      if (accepted_count == 0 || refused_count == 0)
        fail("START at the tile end: the sweep did not see both outcomes");
      if (edge_delay < 0)
        edge_delay = 32;

      for (int delay = edge_delay - 3; delay <= edge_delay + 3; delay++) begin
        t = sweep_tile($sformatf("STATUS read at the tile end %0d", delay), 24, 3);
        start_configured(t);
        tile_end_meet(t, "read", delay, null, refused);
      end
      for (int pass = 0; pass < 2; pass++)
        for (int delay = edge_delay - 2; delay <= edge_delay + 2; delay++) begin
          t = sweep_tile($sformatf("STATUS write %s at the tile end %0d", pass ? "0x1F" : "0x1D", delay), 24, 3);
          start_configured(t);
          tile_end_meet(t, pass ? "0x1F" : "0x1D", delay, null, refused);
        end
      clear_error();
    endtask

    // ------------------------------------------------------------
    //  Requests that meet: accesses at the overflow edge
    // ------------------------------------------------------------
    bit overflow_seen = 1'b0;

    // in_ beats first to first + count - 1, back to back
    task drive_beats(tile_c t, int first, int count);
      int beats;
      longint limit;
      beats = t.beat_query.size();
      limit = core_cycle + 2 * CLEAR_CYCLES + count;
      @(vif.core_cb);
      #(core_drive);
      for (int beat = first; beat < first + count; beat++) begin
        vif.in_valid = 1'b1;
        vif.in_data = t.beat_data(beat);
        vif.in_query = t.beat_query[beat];
        vif.in_last = (beat == beats - 1);
        do begin
          @(vif.core_cb);
          #(core_drive);
        end while (!in_transfer && tile_active && core_cycle < limit);
        if (!in_transfer) begin
          fail($sformatf("%s: beat %0d not taken by cycle %0d", t.name, beat, limit));
          end_run();
        end
      end
      vif.in_valid = 1'b0;
      vif.in_data = {noise(), noise()};
      vif.in_query = noise() % 2;
      vif.in_last = noise() % 2;
    endtask

    function void check_overflow_read(tile_c t, string where, logic [31:0] data, int status_bit, longint dropped,
                                      longint request);
      string problem;
      int    other;
      problem = "";
      other = (status_bit == ST_POINT_OVERFLOW) ? ST_QUERY_OVERFLOW : ST_POINT_OVERFLOW;
      if ($isunknown(data) || data[31:5] != 0)
        problem = " unused bits are not 0";
      if (data[ST_BUSY] !== 1'b1 || data[ST_DONE] !== 1'b0)
        problem = {problem, " BUSY or DONE changed during the ingest"};
      if (data[other])
        problem = {problem, " the other overflow bit is set"};
      if (model_error_known && data[ST_ERROR] != model_error)
        problem = {problem, $sformatf(" ERROR is not %0d", model_error)};
      if (data[status_bit]) begin
        if (dropped < 0)
          problem = {problem, " the overflow bit is set before the first dropped beat"};
        overflow_seen = 1'b1;
      end else if (overflow_seen) begin
        problem = {problem, " the overflow bit is clear again"};
      end else if (dropped >= 0 && request >= dropped + 2) begin
        problem = {problem, $sformatf(" the overflow bit is clear with reg_req %0d cycles after the first dropped beat",
                                      request - dropped)};
      end else if (in_last_cycle >= 0 && request > in_last_cycle) begin
        problem = {problem, " the overflow bit is clear after the in_last transfer"};
      end
      if (problem != "")
        fail($sformatf("%s: %s: STATUS reads %h:%s", t.name, where, data, problem));
    endfunction

    // The first dropped beat (beat `hold`) is offered `delay` clk_core
    // cycles after a clk_reg edge. The access has its reg_req rise three
    // clk_reg cycles after the same edge, and STATUS is then read back to
    // back until a read that follows the in_last transfer.
    task overflow_meet(tile_c t, int hold, int status_bit, string kind, int delay, output bit first_set);
      logic [31:0] data;
      longint      dropped;
      longint      request;
      string       where;

      start_configured(t);
      if (kind == "read") begin
        if (model_error)
          clear_error();
      end else begin
        reg_write(K_VALUE, 32'd0);
      end
      overflow_seen = 1'b0;
      first_set = 1'b0;
      dropped = -1;
      request = -1;
      drive_beats(t, 0, hold);

      @(vif.reg_cb);
      fork
        begin
          repeat (2) @(vif.reg_cb);
          if (kind == "read") begin
            reg_read(STATUS, data);
            request = req_rise_core_cycle;
            first_set = data[status_bit];
            check_overflow_read(t, "read at the overflow edge", data, status_bit, dropped, request);
          end else begin
            reg_write(STATUS, (kind == "0x1D") ? 32'h1D : 32'h1F);
            request = req_rise_core_cycle;
          end
          do begin
            reg_read(STATUS, data);
            check_overflow_read(t, {"STATUS polled after the ", kind}, data, status_bit, dropped, req_rise_core_cycle);
          end while ((in_last_cycle < 0 || req_rise_core_cycle <= in_last_cycle) && tile_active);
        end
        begin
          repeat (delay) @(vif.core_cb);
          drive_beats(t, hold, t.beat_query.size() - hold);
        end
        while (dropped < 0 && tile_active) begin
          @(vif.core_cb);
          #(core_drive / 2.0);
          if ((status_bit == ST_POINT_OVERFLOW) ? points_accepted > MAX_POINTS : queries_accepted > MAX_QUERIES)
            dropped = core_cycle;
        end
      join
      where = $sformatf("%s with reg_req %0d cycles after the first dropped beat", kind, request - dropped);
      if (kind != "read")
        note($sformatf("%s: %s", t.name, where));
      else if (first_set)
        note($sformatf("%s: %s, bit set", t.name, where));
      else
        note($sformatf("%s: %s, bit clear", t.name, where));
      finish_tile(t);
    endtask

    // The first dropped beat is offered one clk_core cycle later in each
    // tile. The read sweep finds the delay from which the read returns the
    // bit clear, and the writes are swept around it.
    task overflow_sweep(int status_bit);
      tile_c t;
      bit    first_set;
      bit    point_side;
      int    points;
      int    queries;
      int    hold;
      int    first;
      int    edge_delay;
      string side;

      point_side = (status_bit == ST_POINT_OVERFLOW);
      side = point_side ? "point" : "query";
      points = point_side ? MAX_POINTS + 2 : 160;
      queries = point_side ? 2 : MAX_QUERIES + 2;
      hold = point_side ? MAX_POINTS : points + MAX_QUERIES;
      if (point_side)
        new_sweep(7, 4);
      else
        new_sweep(9, 1);

      // reads
      first = 27;
      edge_delay = -1;
      for (int delay = first; delay <= first + 8; delay++) begin
        t = sweep_tile($sformatf("%s overflow read %0d", side, delay), points, queries);
        overflow_meet(t, hold, status_bit, "read", delay, first_set);
        if (!first_set && edge_delay < 0)
          edge_delay = delay;
      end
      note($sformatf("%s overflow: the read returns the bit clear from delay %0d", side, edge_delay));
      if (edge_delay <= first)
        fail($sformatf("%s overflow: the read sweep did not reach the edge", side));

      // writes
      for (int pass = 0; pass < 2; pass++)
        for (int delay = edge_delay - 1; delay <= edge_delay + 1; delay++) begin
          t = sweep_tile($sformatf("%s overflow write %s %0d", side, pass ? "0x1F" : "0x1D", delay), points, queries);
          overflow_meet(t, hold, status_bit, pass ? "0x1F" : "0x1D", delay, first_set);
        end
      clear_error();
    endtask

    // ------------------------------------------------------------
    //  Test: reset_core
    // ------------------------------------------------------------
    // After the reset, an access starts in the first clk_reg cycle and a
    // full tile must be correct.
    task after_core_reset(string where, bit at_release);
      logic [31:0] data;
      tile_c t;
      if (at_release)
        while (!vif.rst_core_n)
          @(vif.core_cb);
      else
        wait_core_reset_over();
      reg_read(K_VALUE, data);
      if (data !== 32'd16)
        fail($sformatf("%s: first read after the reset gives K = %h, not the reset value 16", where, data));
      wait_core_reset_over();
      check_config({where, ": configuration after the reset"});
      check_status({where, ": after the reset"}, 0, -1, -1, -1, data);
      if (vif.in_valid)
        fail("bench: in_valid left high");
      t = small_tile({where, ": tile after the reset"});
      run_tile(t, 20, 2);
    endtask

    task core_reset_during(string phase, int amount, real fraction, bit at_release);
      tile_c t;
      scenario($sformatf("rst_core_n alone during %s, %0.2f of a cycle after the edge%s", phase, fraction,
                         at_release ? ", access in the first clk_reg cycle after the pin rises" : ""));
      t = uniform_tile({"reset in ", phase}, 300, 48, 10, 8);
      t.prepare();
      out_hold_low = (phase == "search" || phase == "collect");
      start_tile(t);
      fork
        drive_ingest(t, (phase == "ingest") ? 30 : 0, 3);
        begin
          case (phase)
            "ingest":
              while (beats_accepted < amount)
                @(vif.core_cb);
            "build": begin
              while (in_last_cycle < 0)
                @(vif.core_cb);
              repeat (amount) @(vif.core_cb);
            end
            "search":
              while (first_valid_cycle < 0)
                @(vif.core_cb);
            default: begin
              while (first_valid_cycle < 0)
                @(vif.core_cb);
              out_hold_low = 1'b0;
              out_ready_percent = 100;
              while (records_seen < amount)
                @(vif.core_cb);
            end
          endcase
          repeat (amount % 4) @(vif.core_cb);
          core_reset_pulse(fraction, 5 + amount % 7);
        end
      join
      out_hold_low = 1'b0;
      out_ready_percent = 100;
      if (tile_active)
        fail($sformatf("bench: tile still expected after the reset in %s", phase));
      after_core_reset({"reset in ", phase}, at_release);
    endtask

    // rst_core_n falls before the request rises, so the access is pending
    // during the whole reset and must be performed after the release
    task pending_across_core_reset();
      logic [31:0] data;
      bit completed;
      tile_c t;

      scenario("register write, read and START pending across rst_core_n");
      reg_write(ORIGIN_X, 32'h1111);
      fork
        core_reset_pulse(0.3, 24);
        begin
          repeat (3) @(vif.core_cb);
          #(period_ns * 0.5);
          reg_access(1'b1, ORIGIN_X, 32'h2468, data, completed);
        end
      join
      wait_core_reset_over();
      if (!completed)
        fail("write pending across a clk_core reset was not acknowledged");
      model_origin[0] = 32'h2468;
      check_config("write pending across a clk_core reset");

      reg_write(K_VALUE, 32'd9);
      fork
        core_reset_pulse(0.3, 24);
        begin
          repeat (3) @(vif.core_cb);
          #(period_ns * 0.5);
          reg_access(1'b0, K_VALUE, 32'h0, data, completed);
        end
      join
      if (data !== 32'd16)
        fail($sformatf("read pending across a clk_core reset gives K = %h, not 16", data));
      wait_core_reset_over();
      check_config("read pending across a clk_core reset");

      // START pending across the reset starts exactly one tile
      clear_error();
      t = new("START pending across a reset", 0, 0, 0, 0, 16);
      repeat (60)
        t.add_point(rand_range(0, 12), rand_range(0, 12), rand_range(0, 12));
      repeat (10)
        t.add_query(rand_range(0, 12), rand_range(0, 12), rand_range(0, 12));
      t.order_beats(2);
      t.prepare();
      fork
        core_reset_pulse(0.3, 24);
        begin
          bit accepted;
          repeat (3) @(vif.core_cb);
          #(period_ns * 0.5);
          begin_tile(t);
          write_start(accepted);
        end
      join
      wait_core_reset_over();
      model_error = 1'b0;
      model_error_known = 1'b1;
      check_status("START pending across a clk_core reset", 1, 0, 0, 0, data);
      drive_ingest(t, 0, 1);
      finish_tile(t);
    endtask

    // rst_core_n in each cycle around the start of the build, and START
    // for a tile of the reset configuration written in the first clk_reg
    // cycle after the pin rises, so that its build follows the reset
    // closely
    task core_reset_at_build_start();
      for (int offset = 0; offset < 10; offset++) begin
        tile_c t;
        tile_c next;
        bit    accepted;
        scenario($sformatf("rst_core_n %0d cycles after in_last, START in the first clk_reg cycle after the pin rises",
                           offset));
        t = uniform_tile($sformatf("reset %0d cycles after in_last", offset), 150, 20, 4, 8);
        t.prepare();
        start_tile(t);
        fork
          drive_ingest(t, 0, 1);
          begin
            while (in_last_cycle < 0)
              @(vif.core_cb);
            repeat (offset) @(vif.core_cb);
            core_reset_pulse(0.3, 4);
          end
        join

        next = new($sformatf("START after the reset %0d cycles after in_last", offset), 0, 0, 0, 0, 16);
        repeat (60)
          next.add_point(rand_range(0, 12), rand_range(0, 12), rand_range(0, 12));
        repeat (10)
          next.add_query(rand_range(0, 12), rand_range(0, 12), rand_range(0, 12));
        next.order_beats(2);
        next.prepare();
        begin_tile(next);
        write_start(accepted);
        wait_core_reset_over();
        model_error = 1'b0;
        model_error_known = 1'b1;
        drive_ingest(next, 0, 1);
        finish_tile(next);
      end
    endtask

    task test_reset_core();
      tile_c t;
      real   fractions[4];
      fractions[0] = 0.05;
      fractions[1] = 0.35;
      fractions[2] = 0.65;
      fractions[3] = 0.9;

      for (int i = 0; i < 4; i++)
        core_reset_during("ingest", 40 + 37 * i + i, fractions[i], i % 2);
      core_reset_during("build", 4, 0.5, 0);
      core_reset_during("build", 301, 0.2, 1);
      core_reset_during("search", 0, 0.7, 0);
      core_reset_during("collect", 130, 0.45, 1);
      core_reset_during("collect", 203, 0.15, 0);
      pending_across_core_reset();
      core_reset_at_build_start();

      scenario("full tile after the resets");
      t = uniform_tile("full tile after resets", 1024, 256, 16, 10);
      t.prepare();
      run_tile(t, 5, 2);
    endtask

    // ------------------------------------------------------------
    //  Test: reset_reg
    // ------------------------------------------------------------
    task cut_access(bit we, logic [11:0] addr, logic [31:0] wdata, int cycle, real fraction,
                              output bit completed);
      logic [31:0] data;
      int start_count;
      start_count = req_count;
      fork
        reg_access(we, addr, wdata, data, completed);
        begin
          wait (req_count != start_count);
          if (cycle == 0)
            #(fraction * (REG_PERIOD - REG_DRIVE));
          else begin
            repeat (cycle) @(vif.reg_cb);
            #(fraction * REG_PERIOD);
          end
          vif.rst_reg_n = 1'b0;
          #((2.0 + (cycle % 2)) * REG_PERIOD);
          vif.rst_reg_n = 1'b1;
        end
      join
      wait_reg_reset_over();
    endtask

    task reg_reset_writes(int cycles);
      logic [31:0] data;
      bit completed;
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        int old_value;
        int new_value;
        old_value = model_origin[1];
        new_value = (old_value + 16'h1357 + cycle) & 16'hFFFF;
        cut_access(1'b1, ORIGIN_Y, new_value, cycle, 0.2 + 0.07 * cycle, completed);
        reg_read(ORIGIN_Y, data);
        if (data !== 32'(old_value) && data !== 32'(new_value))
          fail($sformatf("write cut off in clk_reg cycle %0d leaves ORIGIN_Y = %h, neither %h nor %h",
                         cycle, data, old_value, new_value));
        if (completed && data !== 32'(new_value))
          fail($sformatf("acknowledged write cut off in cycle %0d was not performed", cycle));
        model_origin[1] = int'(data);
        check_config($sformatf("write cut off in clk_reg cycle %0d", cycle));
        check_status_running($sformatf("write cut off in clk_reg cycle %0d", cycle));
      end
    endtask

    task reg_reset_reads(int cycles);
      logic [31:0] data;
      bit completed;
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        cut_access(1'b0, K_VALUE, 32'h0, cycle, 0.6 - 0.05 * cycle, completed);
        check_config($sformatf("read cut off in clk_reg cycle %0d", cycle));
        check_status_running($sformatf("read cut off in clk_reg cycle %0d", cycle));
      end
    endtask

    // rst_reg_n at its minimum length, then a write and a read whose
    // request rises with the pin. The clk_reg half leaves its reset four
    // edges later and must then take the request as a new access.
    task access_after_reg_reset();
      logic [31:0] data;
      bit completed;
      scenario("access in the first clk_reg cycle after rst_reg_n");
      for (int pass = 0; pass < 2; pass++) begin
        int    value;
        string kind;
        value = (model_origin[1] + 16'h0F0F) & 16'hFFFF;
        fork
          reg_reset_pulse(0.4, 2);
          begin
            wait (vif.rst_reg_n === 1'b0);
            reg_access(pass == 0, pass ? K_VALUE : ORIGIN_Y, 32'(value), data, completed, 1'b1);
          end
        join
        kind = pass ? "read" : "write";
        note($sformatf("%s in the first clk_reg cycle after rst_reg_n: reg_ack seen at clk_reg edge %0d after the request",
                       kind, last_ack_rise));
        if (!completed)
          fail($sformatf("%s in the first clk_reg cycle after rst_reg_n was not acknowledged", kind));
        else if (last_ack_rise > 4 + ACK_EDGES)
          fail($sformatf("%s in the first clk_reg cycle after rst_reg_n: reg_ack seen at clk_reg edge %0d after the request",
                         kind, last_ack_rise));
        if (pass == 0)
          model_origin[1] = value;
        else if (data !== 32'(model_k))
          fail($sformatf("read in the first clk_reg cycle after rst_reg_n gives K = %h, not %h", data, model_k));
        check_config($sformatf("%s in the first clk_reg cycle after rst_reg_n", kind));
      end
    endtask

    task test_reset_reg();
      logic [31:0] data;
      bit completed;
      int cycles;
      tile_c t;

      // transfer length without a reset
      reg_write(ORIGIN_Y, 32'h0042);
      cycles = int'(last_access_reg_cycles) + 1;
      note($sformatf("a register write takes %0d clk_reg cycles", cycles - 1));

      // writes and reads cut off while a tile runs
      scenario("rst_reg_n alone in each clk_reg cycle of a register write and read during a tile");
      t = cluster_tile("tile across clk_reg resets", 1024, 256, 16, 6);
      t.prepare();
      out_ready_percent = 30;
      start_tile(t);
      fork
        drive_ingest(t, 60, 6);
        begin
          reg_reset_writes(cycles);
          reg_reset_reads(cycles);
          reg_reset_pulse(0.55, 2);
          wait_reg_reset_over();
          check_config("clk_reg reset between accesses");
          access_after_reg_reset();
        end
      join
      finish_tile(t);
      out_ready_percent = 100;

      // START cut off in each cycle
      scenario("rst_reg_n alone in each clk_reg cycle of a START write");
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        t = small_tile($sformatf("START cut off in clk_reg cycle %0d", cycle));
        configure(t);
        clear_error();
        begin_tile(t);
        start_armed = 1'b1;
        cut_access(1'b1, START, 32'h1, cycle, 0.15 + 0.09 * cycle, completed);
        start_armed = 1'b0;
        reg_read(STATUS, data);
        if (data[ST_BUSY] !== 1'b1) begin
          if (completed)
            fail($sformatf("acknowledged START cut off in cycle %0d started no tile", cycle));
          begin
            bit accepted;
            engine_busy = 1'b0;
            write_start(accepted);
          end
        end else begin
          engine_busy = 1'b1;
        end
        drive_ingest(t, 10, 2);
        finish_tile(t);
      end
      check_config("after the START cut-offs");
    endtask

    // ------------------------------------------------------------
    //  Test: reset_min
    // ------------------------------------------------------------
    // rst_reg_n at its minimum length in each clk_core cycle of one
    // register write and read, since the clk_core half of the handshake
    // sees it on its own clock
    task reg_reset_in_core_cycles(int cycles);
      logic [31:0] data;
      bit completed;
      scenario("rst_reg_n at its minimum length in each clk_core cycle of a register write and read");
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        for (int pass = 0; pass < 2; pass++) begin
          int old_value;
          int new_value;
          int start_count;
          old_value = model_origin[2];
          new_value = (old_value + 16'h0357 + cycle) & 16'hFFFF;
          start_count = req_count;
          fork
            reg_access(pass == 0, pass ? CELL_SHIFT : ORIGIN_Z, 32'(new_value), data, completed);
            begin
              wait (req_count != start_count);
              repeat (cycle) @(vif.core_cb);
              #(0.3 * period_ns);
              vif.rst_reg_n = 1'b0;
              #(2.0 * REG_PERIOD);
              vif.rst_reg_n = 1'b1;
            end
          join
          wait_reg_reset_over();
          if (pass == 0) begin
            reg_read(ORIGIN_Z, data);
            if (data !== 32'(old_value) && data !== 32'(new_value))
              fail($sformatf("write with rst_reg_n in clk_core cycle %0d leaves ORIGIN_Z = %h, neither %h nor %h",
                             cycle, data, old_value, new_value));
            if (completed && data !== 32'(new_value))
              fail($sformatf("acknowledged write with rst_reg_n in clk_core cycle %0d was not performed", cycle));
            model_origin[2] = int'(data);
          end else if (completed && data !== 32'(model_shift)) begin
            fail($sformatf("acknowledged read with rst_reg_n in clk_core cycle %0d gives CELL_SHIFT = %h, not %h",
                           cycle, data, model_shift));
          end
        end
      end
      check_config("after rst_reg_n in each clk_core cycle of a register access");
      check_status("after the clk_reg resets", 0, -1, -1, -1, data);
    endtask

    task test_reset_min();
      logic [31:0] data;
      bit completed;
      int cycles;
      tile_c t;

      // this run powered up through the synchronizers
      scenario("power-on through the reset synchronizers, both resets at their minimum lengths from time 0");
      check_config("power-on");
      check_status("power-on", 0, 0, 0, 0, data);
      t = small_tile("tile after power-on");
      run_tile(t);

      // clk_core alone, 4 cycles, during ingest
      scenario("rst_core_n alone at its minimum length during ingest");
      t = uniform_tile("minimum clk_core reset", 300, 40, 8, 8);
      t.prepare();
      start_tile(t);
      fork
        drive_ingest(t, 0, 1);
        begin
          while (beats_accepted < 100)
            @(vif.core_cb);
          core_reset_pulse(0.4, 4);
        end
      join
      after_core_reset("minimum clk_core reset", 1);

      // clk_reg alone, 2 cycles, while a tile searches
      scenario("rst_reg_n alone at its minimum length during a search");
      t = uniform_tile("minimum clk_reg reset", 500, 64, 12, 8);
      t.prepare();
      start_tile(t);
      fork
        drive_ingest(t, 0, 1);
        begin
          while (in_last_cycle < 0)
            @(vif.core_cb);
          reg_reset_pulse(0.3, 2);
          wait_reg_reset_over();
          check_config("minimum clk_reg reset");
        end
      join
      finish_tile(t);

      // both together
      scenario("both resets at their minimum lengths together during ingest");
      t = uniform_tile("minimum resets together", 400, 40, 16, 8);
      t.prepare();
      start_tile(t);
      fork
        drive_ingest(t, 0, 1);
        begin
          while (beats_accepted < 200)
            @(vif.core_cb);
          fork
            reg_reset_pulse(0.5, 2);
            core_reset_pulse(0.4, 4);
          join
        end
      join
      wait_reg_reset_over();
      after_core_reset("minimum resets together", 0);

      // rst_core_n in each clk_core cycle of one register transfer
      scenario("rst_core_n at its minimum length in each clk_core cycle of a register write and read");
      reg_write(ORIGIN_Z, 32'h0077);
      cycles = int'(last_access_core_cycles) + 1;
      note($sformatf("a register write takes %0d clk_core cycles", cycles - 1));
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        int value;
        value = (cycle * 16'h0421 + 16'h0101) & 16'hFFFF;
        for (int pass = 0; pass < 2; pass++) begin
          int start_count;
          if (pass == 1)
            reg_write(K_VALUE, 32'd3);
          start_count = req_count;
          fork
            reg_access(pass == 0, pass ? K_VALUE : ORIGIN_Z, 32'(value), data, completed);
            begin
              wait (req_count != start_count);
              repeat (cycle) @(vif.core_cb);
              #(0.3 * period_ns);
              vif.rst_core_n = 1'b0;
              #(4.0 * period_ns);
              vif.rst_core_n = 1'b1;
            end
          join
          wait_core_reset_over();
          if (!completed)
            fail($sformatf("access with rst_core_n in cycle %0d was not acknowledged", cycle));
          if (pass == 1) begin
            if (data !== 32'd3 && data !== 32'd16)
              fail($sformatf("read of K with rst_core_n in cycle %0d gives %h, neither 3 nor 16", cycle, data));
          end else begin
            reg_read(ORIGIN_Z, data);
            if (data !== 32'(value) && data !== 32'h0)
              fail($sformatf("write with rst_core_n in cycle %0d leaves ORIGIN_Z = %h, neither %h nor 0",
                             cycle, data, value));
            model_origin[2] = int'(data);
          end
          check_config($sformatf("rst_core_n in cycle %0d of a register %s", cycle, pass ? "read" : "write"));
        end
      end
      check_status("after the clk_core resets", 0, -1, -1, -1, data);

      reg_reset_in_core_cycles(cycles);

      scenario("full tile after the minimum resets");
      t = uniform_tile("full tile after minimum resets", 1024, 256, 16, 9);
      t.prepare();
      run_tile(t, 10, 2);
    endtask

    // ------------------------------------------------------------
    //  Test: random
    // ------------------------------------------------------------
    task test_random();
      int tiles;
      tiles = 6;
      for (int n = 0; n < tiles; n++) begin
        tile_c t;
        int    points;
        int    queries;
        int    k;
        int    gap;
        string name;
        name = $sformatf("random %0d", n);
        k = rand_range(1, 16);
        case (rand_range(0, 5))
          0:       points = rand_range(0, 20);
          1:       points = rand_range(1025, 1100);
          default: points = rand_range(20, 1024);
        endcase
        case (rand_range(0, 5))
          0:       queries = rand_range(0, 9);
          1:       queries = rand_range(250, 270);
          default: queries = rand_range(10, 200);
        endcase
        if (points + queries == 0)
          queries = 1;
        if (rand_range(0, 1))
          t = uniform_tile(name, points, queries, k);
        else
          t = cluster_tile(name, points, queries, k, rand_range(1, 12));
        t.order_beats(rand_range(0, 2));
        t.prepare();
        gap = rand_range(0, 2) * 25;
        case (rand_range(0, 3))
          0: out_ready_percent = 100;
          1: out_ready_percent = rand_range(20, 90);
          2: begin
            out_burst_low = rand_range(50, 500);
            out_burst_high = rand_range(5, 60);
          end
          default: out_ready_percent = 95;
        endcase
        if (rand_range(0, 3) == 0) begin
          // configuration writes and a refused START during the tile
          start_tile(t);
          fork
            drive_ingest(t, gap, 3);
            begin
              repeat (rand_range(0, 3000)) @(vif.core_cb);
              reg_write(ORIGIN_X, $urandom);
              reg_write(K_VALUE, rand_range(1, 16));
              if (tile_active && (in_last_cycle < 0 || (t.kept_queries() - queries_done) * t.k > 400))
                refused_start("a random tile");
            end
          join
          finish_tile(t);
        end else begin
          run_tile(t, gap, 4);
        end
        out_burst_low = 0;
        out_ready_percent = 100;
      end
    endtask

    // ------------------------------------------------------------
    //  Main
    // ------------------------------------------------------------
    task watchdog();
      #(WATCHDOG_NS);
      fail($sformatf("watchdog: test %s still running", test_name));
      end_run();
    endtask

    task error_watch();
      forever begin
        #1000.0;
        if (errors >= ERROR_LIMIT) begin
          $display("ERROR limit of %0d reached", ERROR_LIMIT);
          end_run();
        end
      end
    endtask

    task run();
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.25;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "basic";
      void'($urandom(seed));
      noise_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (noise_state == 0)
        noise_state = 1;
      core_drive = period_ns * 0.1;
      model_origin[0] = 0;
      model_origin[1] = 0;
      model_origin[2] = 0;
      $display("NOTE  test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

      fork
        core_monitor();
        reg_monitor();
        out_ready_driver();
        watchdog();
        error_watch();
      join_none
      if (vif.test_mode)
        power_on_reset();
      else
        power_on_functional();

      case (test_name)
        "basic":        test_basic();
        "workload":     test_workload();
        "edges":        test_edges();
        "homecell":     test_homecell();
        "backpressure": test_backpressure();
        "registers":    test_registers();
        "reset_core":   test_reset_core();
        "reset_reg":    test_reset_reg();
        "reset_min":    test_reset_min();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      repeat (200) @(vif.core_cb);
      if (tile_active)
        fail("a tile is still expected at the end of the run");
      end_run();
    endtask

  endclass

endpackage

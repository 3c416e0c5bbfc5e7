// ==============================================================
//  engine_tile_tb.sv   whole-tile smoke test against brute force
// ==============================================================

module engine_tile_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  //  Clocks and ports
  // ------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_query = 1'b0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  always #625 clk_core = ~clk_core;
  always #5000 clk_reg = ~clk_reg;

  knn_engine dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_query   (in_query),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  localparam logic [11:0] ORIGIN_X   = 12'h000;
  localparam logic [11:0] ORIGIN_Y   = 12'h004;
  localparam logic [11:0] ORIGIN_Z   = 12'h008;
  localparam logic [11:0] CELL_SHIFT = 12'h00C;
  localparam logic [11:0] K_REG      = 12'h010;
  localparam logic [11:0] START      = 12'h014;
  localparam logic [11:0] STATUS     = 12'h018;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------
  // Drives change just after a clock edge and registered outputs are
  // read there too, which avoids races with the design's own edge.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_reg);
    #1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    while (!reg_ack) begin
      @(posedge clk_reg);
      #1;
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge clk_reg);
      #1;
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  // ------------------------------------------------------------
  //  Tile contents
  // ------------------------------------------------------------
  logic [47:0] points [$];
  logic [63:0] queries [$];
  int          k_value;
  int          in_gap_percent;
  int          out_stall_percent;

  function automatic logic [47:0] random_point(input int spread, input int center_x, input int center_y,
                                               input int center_z);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    x = 16'(center_x + $urandom_range(0, spread));
    y = 16'(center_y + $urandom_range(0, spread));
    z = 16'(center_z + $urandom_range(0, spread));
    return {z, y, x};
  endfunction

  task automatic make_tile(input int point_count, input int query_count, input int hot_points);
    points.delete();
    queries.delete();
    for (int i = 0; i < point_count; i++) begin
      if (i < hot_points) begin
        points.push_back(random_point(300, 9000, 9000, 9000));
      end else begin
        points.push_back(random_point(40000, 0, 0, 0));
      end
    end
    for (int i = 0; i < query_count; i++) begin
      queries.push_back({16'(16'h1000 + i), random_point(40000, 0, 0, 0)});
    end
  endtask

  // Brute-force records of one query, sorted by key
  function automatic void expected_keys(input logic [47:0] query, output logic [44:0] keys [$]);
    logic [43:0] all [$];
    int used;
    used = (points.size() > 1024) ? 1024 : points.size();
    for (int p = 0; p < used; p++) begin
      longint dx;
      longint dy;
      longint dz;
      dx = longint'(points[p][15:0]) - longint'(query[15:0]);
      dy = longint'(points[p][31:16]) - longint'(query[31:16]);
      dz = longint'(points[p][47:32]) - longint'(query[47:32]);
      all.push_back({34'(dx * dx + dy * dy + dz * dz), 10'(p)});
    end
    all.sort();
    keys.delete();
    for (int r = 0; r < k_value; r++) begin
      if (r < all.size()) begin
        keys.push_back({1'b1, all[r]});
      end else begin
        keys.push_back('0);
      end
    end
    keys.sort();
  endfunction

  // ------------------------------------------------------------
  //  One tile through the ports
  // ------------------------------------------------------------
  longint last_beat_cycle;
  longint first_record_cycle;
  longint first_load_cycle;
  bit     load_seen;

  // First batch load after the last beat, seen inside the engine
  always @(posedge clk_core) begin
    if (!load_seen && (|(dut.qry_valid & dut.qry_ready))) begin
      load_seen        = 1'b1;
      first_load_cycle = cycle;
    end
  end

  task automatic send_tile();
    int point_next = 0;
    int query_next = 0;
    int total;
    total = points.size() + queries.size();
    for (int beat = 0; beat < total; beat++) begin
      bit take_query;
      if (point_next == points.size()) begin
        take_query = 1'b1;
      end else if (query_next == queries.size()) begin
        take_query = 1'b0;
      end else begin
        take_query = ($urandom_range(0, points.size() + queries.size() - 1) >= points.size());
      end
      while ($urandom_range(0, 99) < in_gap_percent) begin
        @(posedge clk_core);
        #1;
      end
      in_valid = 1'b1;
      in_query = take_query;
      in_last  = (beat == total - 1);
      if (take_query) begin
        in_data = queries[query_next];
        query_next++;
      end else begin
        in_data = {16'hdead, points[point_next]};
        point_next++;
      end
      forever begin
        bit taken;
        taken = in_ready;
        @(posedge clk_core);
        #1;
        if (taken) begin
          break;
        end
      end
      if (beat == total - 1) begin
        last_beat_cycle = cycle;
      end
      in_valid = 1'b0;
      in_last  = 1'b0;
    end
  endtask

  task automatic receive_tile();
    int used_queries;
    logic [44:0] got [$];
    logic [15:0] tag;
    bit seen [int];
    bit first;
    used_queries = (queries.size() > 256) ? 256 : queries.size();
    first = 1'b1;
    for (int q = 0; q < used_queries; q++) begin
      got.delete();
      forever begin
        bit taken;
        bit taken_last;
        out_ready  = ($urandom_range(0, 99) >= out_stall_percent);
        taken      = out_valid && out_ready;
        taken_last = taken && out_last;
        if (taken) begin
          if (first) begin
            first_record_cycle = cycle;
            first = 1'b0;
          end
          if (got.size() == 0) begin
            tag = out_data[15:0];
          end
          check(out_data[15:0] == tag, $sformatf("records of tag %h interleaved with %h", tag, out_data[15:0]));
          check(out_data[63:61] == 3'd0, "record spare bits set");
          got.push_back({out_data[60], out_data[59:26], out_data[25:16]});
        end
        @(posedge clk_core);
        #1;
        if (taken_last) begin
          break;
        end
      end
      out_ready = 1'b0;
      check(got.size() == k_value, $sformatf("query %h gave %0d records", tag, got.size()));
      check(!seen.exists(tag), $sformatf("query %h returned twice", tag));
      seen[tag] = 1'b1;
      begin
        logic [44:0] want [$];
        int index;
        index = int'(tag) - 16'h1000;
        check(index >= 0 && index < used_queries, $sformatf("unknown tag %h", tag));
        if (index >= 0 && index < used_queries) begin
          expected_keys(queries[index][47:0], want);
          got.sort();
          check(got == want, $sformatf("query %h records differ from brute force", tag));
        end
      end
    end
  endtask

  task automatic wait_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (!status[4] && polls < 2000);
    check(status[4] == 1'b1, "STATUS.DONE never set");
    check(status[0] == 1'b0, "STATUS.BUSY still set after DONE");
  endtask

  task automatic run_tile(input string name);
    logic [31:0] status;
    load_seen = 1'b0;
    reg_write(START, 32'd1);
    fork
      send_tile();
      receive_tile();
    join
    wait_done();
    reg_read(STATUS, status);
    check(status[2] == (points.size() > 1024), "STATUS.POINT_OVERFLOW wrong");
    check(status[3] == (queries.size() > 256), "STATUS.QUERY_OVERFLOW wrong");
    if (queries.size() > 0) begin
      $display("tile %s: %0d points, %0d queries, K=%0d, %0d cycles from in_last to the first load, %0d to the first record",
               name, points.size(), queries.size(), k_value, first_load_cycle - last_beat_cycle,
               first_record_cycle - last_beat_cycle);
    end else begin
      $display("tile %s: %0d points, no queries", name, points.size());
    end
  endtask

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  initial begin
    logic [31:0] value;
    longint base_latency;
    longint base_load;
    int extra;

    repeat (6) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Registers
    reg_read(K_REG, value);
    check(value == 32'd16, "K reset value");
    reg_write(K_REG, 32'd0);
    reg_write(K_REG, 32'd17);
    reg_write(K_REG, 32'h0000_0104);
    reg_read(K_REG, value);
    check(value == 32'd16, "K changed by a value outside 1 to 16");
    reg_read(STATUS, value);
    check(value == 32'h2, "ERROR not set by bad K");
    reg_write(STATUS, 32'h2);
    reg_read(STATUS, value);
    check(value == 32'h0, "ERROR not cleared");
    reg_write(ORIGIN_X, 32'h1234_0100);
    reg_read(ORIGIN_X, value);
    check(value == 32'h0100, "ORIGIN_X");
    reg_read(12'h01C, value);
    check(value == 32'h0, "unlisted address");
    reg_write(ORIGIN_X, 32'd0);
    reg_write(CELL_SHIFT, 32'd13);
    reg_write(K_REG, 32'd4);
    k_value = 4;

    // Small tile with a hot cell and a partial last batch
    in_gap_percent    = 30;
    out_stall_percent = 30;
    make_tile(200, 37, 60);
    run_tile("mixed");

    // START while busy
    make_tile(64, 8, 0);
    reg_write(START, 32'd1);
    reg_write(START, 32'd1);
    reg_read(STATUS, value);
    check(value[1:0] == 2'b11, "START while busy did not set ERROR");
    reg_write(STATUS, 32'h2);
    fork
      send_tile();
      receive_tile();
    join
    wait_done();

    // Fewer points than K
    reg_write(K_REG, 32'd16);
    k_value = 16;
    make_tile(5, 9, 0);
    run_tile("few points");

    // No queries, then no points
    make_tile(30, 0, 0);
    run_tile("no queries");
    make_tile(0, 6, 0);
    run_tile("no points");

    // Overflow of both memories
    reg_write(K_REG, 32'd4);
    k_value = 4;
    in_gap_percent    = 0;
    out_stall_percent = 10;
    make_tile(1030, 260, 100);
    run_tile("overflow");

    // Build rate: extra points in a cell that no walk reaches cost one
    // cycle each up to the first load. The port figure also holds the
    // partition's own search time, so it is held to the 0.98 limit only.
    in_gap_percent    = 0;
    out_stall_percent = 0;
    make_tile(300, 16, 0);
    run_tile("rate base");
    base_load    = first_load_cycle - last_beat_cycle;
    base_latency = first_record_cycle - last_beat_cycle;
    for (int i = 0; i < 64; i++) begin
      points.push_back({16'd65000, 16'd65000, 16'(65000 + i)});
    end
    run_tile("rate extra");
    extra = int'(first_load_cycle - last_beat_cycle - base_load);
    check(extra == 64, $sformatf("64 extra points delay the first load by %0d cycles", extra));
    extra = int'(first_record_cycle - last_beat_cycle - base_latency);
    $display("FIGURE build_points_per_cycle %0.3f", 64.0 / real'(extra));
    check(64.0 / real'(extra) >= 0.98, $sformatf("64 extra points delay the first record by %0d cycles", extra));

    // Reset of clk_core alone in mid-ingest, then a whole tile
    make_tile(120, 12, 40);
    reg_write(START, 32'd1);
    in_gap_percent = 10;
    fork
      send_tile();
    join_none
    repeat (60) @(posedge clk_core);
    disable fork;
    in_valid <= 1'b0;
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    check(!in_ready && !out_valid, "ports open during reset");
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);
    reg_read(STATUS, value);
    check(value == 32'h0, "STATUS after reset");
    reg_write(CELL_SHIFT, 32'd13);
    reg_write(K_REG, 32'd4);
    make_tile(150, 20, 50);
    run_tile("after reset");

    // A register write pending across a reset of clk_core alone
    rst_core_n = 1'b0;
    fork
      reg_write(ORIGIN_Y, 32'h55);
      begin
        repeat (40) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    reg_read(ORIGIN_Y, value);
    check(value == 32'h55, "write pending across a core reset was lost");

    if (errors == 0) begin
      $display("PASS engine_tile_tb");
    end else begin
      $display("FAIL engine_tile_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("FAIL engine_tile_tb, timeout");
    $finish;
  end

endmodule

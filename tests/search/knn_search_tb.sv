// ==============================================================
//  knn_search_tb.sv   unit testbench of the search partition
// ==============================================================

`timescale 1ns/1ps

module knn_search_tb #(
  parameter int LANES = 4
);

  localparam int MAX_POINTS  = 1024;
  localparam int MAX_QUERIES = 256;
  localparam int CELLS       = 512;

  // ------------------------------------------------------------
  //  Clock, reset and ports
  // ------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        rst_n    = 1'b0;
  logic [15:0] cfg_origin_x;
  logic [15:0] cfg_origin_y;
  logic [15:0] cfg_origin_z;
  logic [3:0]  cfg_shift;
  logic [4:0]  cfg_k;
  logic        sc_valid = 1'b0;
  logic        sc_offset;
  logic [9:0]  sc_addr;
  logic [63:0] sc_data;
  logic        qry_valid = 1'b0;
  logic        qry_ready;
  logic [63:0] qry_data;
  logic        qry_last;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        busy;
  logic [7:0]  scan_out;

  always #0.625 clk_core = !clk_core;

  knn_search #(
    .LANES (LANES)
  ) dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_shift    (cfg_shift),
    .cfg_k        (cfg_k),
    .sc_valid     (sc_valid),
    .sc_offset    (sc_offset),
    .sc_addr      (sc_addr),
    .sc_data      (sc_data),
    .qry_valid    (qry_valid),
    .qry_ready    (qry_ready),
    .qry_data     (qry_data),
    .qry_last     (qry_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .busy         (busy),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------
  //  Random numbers
  // ------------------------------------------------------------
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // ------------------------------------------------------------
  //  Tile
  // ------------------------------------------------------------
  int          point_count;
  int          query_count;
  int          k;
  int          shift;
  int          origin [3];
  int          point [MAX_POINTS][3];
  int          query [MAX_QUERIES][3];
  int          query_tag [MAX_QUERIES];
  int          query_order [MAX_QUERIES];
  int          cell_start [CELLS + 1];
  int          sorted_address [MAX_POINTS];
  int          ready_mode;
  int          gap_mode;

  function automatic int axis_cell(input int value, input int axis);
    int offset;
    if (value < origin[axis]) begin
      return 0;
    end
    offset = (value - origin[axis]) >> shift;
    return (offset > 7) ? 7 : offset;
  endfunction

  function automatic int cell_of(input int x, input int y, input int z);
    return axis_cell(x, 0) + 8 * axis_cell(y, 1) + 64 * axis_cell(z, 2);
  endfunction

  function automatic longint key_of(input int query_index, input int point_index);
    longint distance;
    distance = 0;
    for (int axis = 0; axis < 3; axis++) begin
      longint delta;
      delta    = longint'(point[point_index][axis]) - longint'(query[query_index][axis]);
      distance = distance + delta * delta;
    end
    return (distance << 10) | longint'(point_index);
  endfunction

  // Cell order of points and queries
  task automatic build_tile();
    int count [CELLS];
    int cursor [CELLS];
    int query_cell [MAX_QUERIES];

    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      count[cell_index] = 0;
    end
    for (int index = 0; index < point_count; index++) begin
      count[cell_of(point[index][0], point[index][1], point[index][2])]++;
    end
    cell_start[0] = 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      cell_start[cell_index+1] = cell_start[cell_index] + count[cell_index];
      cursor[cell_index]       = cell_start[cell_index];
    end
    for (int index = 0; index < point_count; index++) begin
      int cell_index;
      cell_index                  = cell_of(point[index][0], point[index][1], point[index][2]);
      sorted_address[index] = cursor[cell_index];
      cursor[cell_index]++;
    end

    for (int index = 0; index < query_count; index++) begin
      query_cell[index]  = cell_of(query[index][0], query[index][1], query[index][2]);
      query_order[index] = index;
    end
    for (int pass = 1; pass < query_count; pass++) begin
      for (int index = pass; index > 0; index--) begin
        if (query_cell[query_order[index]] < query_cell[query_order[index-1]]) begin
          int swap;
          swap                 = query_order[index];
          query_order[index]   = query_order[index-1];
          query_order[index-1] = swap;
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  //  Scatter
  // ------------------------------------------------------------
  task automatic scatter();
    @(negedge clk_core);
    cfg_origin_x = 16'(origin[0]);
    cfg_origin_y = 16'(origin[1]);
    cfg_origin_z = 16'(origin[2]);
    cfg_shift    = 4'(shift);
    cfg_k        = 5'(k);
    for (int cell_index = 0; cell_index <= CELLS; cell_index++) begin
      sc_valid  = 1'b1;
      sc_offset = 1'b1;
      sc_addr   = 10'(cell_index);
      sc_data   = {$urandom, $urandom} & ~64'h7ff | 64'(cell_start[cell_index]);
      @(negedge clk_core);
      sc_valid = 1'b0;
      if ((gap_mode != 0) && (below(4) == 0)) begin
        repeat (below(3) + 1) @(negedge clk_core);
      end
    end
    for (int index = 0; index < point_count; index++) begin
      sc_valid  = 1'b1;
      sc_offset = 1'b0;
      sc_addr   = 10'(sorted_address[index]);
      sc_data   = {6'd0, 10'(index), 16'(point[index][2]), 16'(point[index][1]), 16'(point[index][0])};
      @(negedge clk_core);
      sc_valid = 1'b0;
      if ((gap_mode != 0) && (below(4) == 0)) begin
        repeat (below(3) + 1) @(negedge clk_core);
      end
    end
    repeat (3) @(negedge clk_core);
  endtask

  // ------------------------------------------------------------
  //  Batch load
  // ------------------------------------------------------------
  task automatic send_batches();
    int issued;
    issued = 0;
    while (issued < query_count) begin
      int size;
      size = (below(3) == 0) ? int'(below(LANES)) + 1 : LANES;
      if (size > query_count - issued) begin
        size = query_count - issued;
      end
      for (int beat = 0; beat < size; beat++) begin
        int index;
        index     = query_order[issued + beat];
        qry_valid = 1'b1;
        qry_data  = {16'(query_tag[index]), 16'(query[index][2]), 16'(query[index][1]), 16'(query[index][0])};
        qry_last  = (beat == size - 1);
        @(posedge clk_core);
        while (!qry_ready) begin
          @(posedge clk_core);
        end
        @(negedge clk_core);
        qry_valid = 1'b0;
        qry_data  = {$urandom, $urandom};
        qry_last  = below(2) == 0;
      end
      issued = issued + size;
      if ((gap_mode != 0) && (below(2) == 0)) begin
        repeat (below(20)) @(negedge clk_core);
      end
    end
  endtask

  // ------------------------------------------------------------
  //  Record check
  // ------------------------------------------------------------
  int     errors = 0;
  int     checked_queries = 0;
  int     failed_queries = 0;
  bit     seen [MAX_QUERIES];
  int     run_length;
  int     run_tag;
  longint run_key [16];
  bit     run_valid [16];
  bit     collecting = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic check_query(input int tag);
    int     index;
    longint expected [16];
    longint received [16];
    int     valid_count;
    int     expected_count;
    bit     used [MAX_POINTS];
    bit     bad;

    index = -1;
    for (int candidate = 0; candidate < query_count; candidate++) begin
      if (query_tag[candidate] == tag) begin
        index = candidate;
      end
    end
    checked_queries++;
    bad = 1'b0;
    if (index < 0) begin
      report($sformatf("records for unknown tag %0h", tag));
      failed_queries++;
      return;
    end
    if (seen[index]) begin
      report($sformatf("query %0d returned twice", index));
      bad = 1'b1;
    end
    seen[index] = 1'b1;

    // Brute force, K smallest keys
    expected_count = (point_count < k) ? point_count : k;
    for (int point_index = 0; point_index < point_count; point_index++) begin
      used[point_index] = 1'b0;
    end
    for (int rank = 0; rank < expected_count; rank++) begin
      int best;
      best = -1;
      for (int point_index = 0; point_index < point_count; point_index++) begin
        if (!used[point_index] && ((best < 0) || (key_of(index, point_index) < key_of(index, best)))) begin
          best = point_index;
        end
      end
      used[best]     = 1'b1;
      expected[rank] = key_of(index, best);
    end

    // Received records, valid ones sorted
    valid_count = 0;
    for (int record = 0; record < run_length; record++) begin
      if (run_valid[record]) begin
        received[valid_count] = run_key[record];
        valid_count++;
      end else if (run_key[record] != 0) begin
        report($sformatf("query %0d: invalid record with nonzero fields", index));
        bad = 1'b1;
      end
    end
    for (int pass = 1; pass < valid_count; pass++) begin
      for (int slot = pass; slot > 0; slot--) begin
        if (received[slot] < received[slot-1]) begin
          longint swap;
          swap             = received[slot];
          received[slot]   = received[slot-1];
          received[slot-1] = swap;
        end
      end
    end
    if (valid_count != expected_count) begin
      report($sformatf("query %0d: %0d valid records, expected %0d", index, valid_count, expected_count));
      bad = 1'b1;
    end else begin
      for (int rank = 0; rank < expected_count; rank++) begin
        if (received[rank] != expected[rank]) begin
          report($sformatf("query %0d rank %0d: got dist %0d index %0d, expected dist %0d index %0d", index, rank,
                           received[rank] >> 10, received[rank] & 1023, expected[rank] >> 10, expected[rank] & 1023));
          bad = 1'b1;
          break;
        end
      end
    end
    if (bad) begin
      failed_queries++;
    end
  endtask

  always @(posedge clk_core) begin
    if (collecting && res_valid && res_ready) begin
      if (run_length == 0) begin
        run_tag = int'(res_data[15:0]);
      end else if (int'(res_data[15:0]) != run_tag) begin
        report($sformatf("records of tag %0h and %0h interleave", run_tag, res_data[15:0]));
      end
      if (res_data[63:61] != 3'd0) begin
        report("record bits 63:61 set");
      end
      if (run_length < 16) begin
        run_key[run_length]   = longint'(res_data[59:16]);
        run_valid[run_length] = res_data[60];
      end
      run_length++;
      if (res_last) begin
        if (run_length != k) begin
          report($sformatf("tag %0h: %0d records failed_before last, expected %0d", run_tag, run_length, k));
        end
        check_query(run_tag);
        run_length = 0;
      end else if (run_length >= k) begin
        report($sformatf("tag %0h: no last on record %0d", run_tag, run_length));
      end
    end
  end

  // Record back-pressure
  always @(negedge clk_core) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= below(2) == 0;
      2: res_ready <= below(64) < 3 ? !res_ready : res_ready;
      default: res_ready <= below(8) != 0;
    endcase
  end

  // ------------------------------------------------------------
  //  Scenarios
  // ------------------------------------------------------------
  typedef enum int {
    UNIFORM,
    ONE_CELL,
    CLAMPED,
    FEW_POINTS,
    HIGH_CORNER,
    DUPLICATES
  } layout_t;

  function automatic int coordinate(input layout_t layout, input int axis);
    int span;
    span = 8 << shift;
    case (layout)
      ONE_CELL:    return origin[axis] + 3 * (1 << shift) + int'(below(1 << shift));
      CLAMPED:     return (below(3) == 0) ? int'(below(65536)) : origin[axis] + int'(below(span));
      HIGH_CORNER: return 65535 - int'(below(span / 3 + 1));
      DUPLICATES:  return origin[axis] + 16 * int'(below(span / 16));
      default:     return origin[axis] + int'(below(span));
    endcase
  endfunction

  task automatic run_tile(input string name, input layout_t layout, input int points, input int queries,
                          input int neighbours, input int cell_shift, input int ready, input int gaps);
    int cycles;
    int failed_before;

    k           = neighbours;
    shift       = cell_shift;
    ready_mode  = ready;
    gap_mode    = gaps;
    point_count = points;
    query_count = queries;
    for (int axis = 0; axis < 3; axis++) begin
      int span;
      span         = 8 << shift;
      origin[axis] = (span >= 65536) ? 0 : int'(below(65536 - span));
      if (layout == HIGH_CORNER) begin
        origin[axis] = (span >= 65536) ? int'(below(4096)) : 65536 - span;
      end
    end
    for (int index = 0; index < point_count; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        point[index][axis] = coordinate(layout, axis) & 16'hffff;
      end
    end
    for (int index = 0; index < query_count; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if ((point_count > 0) && (below(4) == 0)) begin
          query[index][axis] = point[below(point_count)][axis];
        end else begin
          query[index][axis] = coordinate((layout == ONE_CELL) ? UNIFORM : layout, axis) & 16'hffff;
        end
      end
      query_tag[index] = (index * 257 + 17) & 16'hffff;
      seen[index]      = 1'b0;
    end
    build_tile();

    failed_before = failed_queries;
    scatter();
    run_length = 0;
    collecting = 1'b1;
    send_batches();
    cycles = 0;
    while ((busy || (run_length != 0)) && (cycles < 2000000)) begin
      @(negedge clk_core);
      cycles++;
    end
    repeat (4) @(negedge clk_core);
    if (busy) begin
      report($sformatf("%s: busy still high", name));
    end
    for (int index = 0; index < query_count; index++) begin
      if (!seen[index]) begin
        report($sformatf("%s: query %0d never returned", name, index));
        failed_queries++;
        break;
      end
    end
    collecting = 1'b0;
    $display("tile %s points %0d queries %0d K %0d shift %0d: %s", name, points, queries, neighbours, cell_shift,
             (failed_before == failed_queries) ? "ok" : "FAILED");
  endtask

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  initial begin
    int seed;
    int tiles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 1;
    end

    cfg_origin_x = '0;
    cfg_origin_y = '0;
    cfg_origin_z = '0;
    cfg_shift    = '0;
    cfg_k        = 5'd16;
    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);

    for (int round = 0; round < tiles; round++) begin
      run_tile("uniform",    UNIFORM,     1024, 256, 16, 10, 0, 0);
      run_tile("k1",         UNIFORM,      600, 100,  1,  9, 1, 1);
      run_tile("one_cell",   ONE_CELL,    1024,  64, 16,  8, 0, 1);
      run_tile("clamped",    CLAMPED,      800, 120,  7, 11, 3, 1);
      run_tile("few_points", FEW_POINTS,    11,  40, 16, 12, 1, 1);
      run_tile("no_points",  UNIFORM,        0,  13,  5, 10, 0, 0);
      run_tile("high",       HIGH_CORNER,  500,  80, 12, 15, 3, 0);
      run_tile("duplicates", DUPLICATES,   700,  90, 16,  9, 2, 1);
      run_tile("stalled",    UNIFORM,      900, 200, 16, 10, 2, 0);
      run_tile("random_k",   UNIFORM,      int'(below(1024)) + 1, int'(below(256)) + 1, int'(below(16)) + 1,
               int'(below(16)), int'(below(4)), int'(below(2)));
      run_tile("k2",         CLAMPED,      300,  50,  2, 10, 1, 0);
      run_tile("k3",         UNIFORM,      300,  50,  3, 13, 0, 1);
    end

    $display("%0d passed, %0d failed", checked_queries - failed_queries, failed_queries);
    if ((errors != 0) || (failed_queries != 0)) begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

// ==============================================================
//  reset_xsim_tb.sv   engine control outputs known after minimum resets
// ==============================================================

module reset_xsim_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  //  Clocks and ports
  // ------------------------------------------------------------
  localparam int CORE_PERIOD = 1250;
  localparam int REG_PERIOD  = 10000;

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_query = 1'b0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_last;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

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
  localparam logic [11:0] UNLISTED   = 12'h01C;

  localparam int TILE_POINTS  = 24;
  localparam int TILE_QUERIES = 16;
  localparam int TILE_K       = 4;
  localparam int TILE_TIMEOUT = 40000;
  localparam int IDLE_CYCLES  = 300;

  // ------------------------------------------------------------
  //  Findings
  // ------------------------------------------------------------
  // Each finding is printed the first time it is seen, with a count of
  // its cycles and the time it was last seen at the end.
  int     errors = 0;
  bit     checking = 1'b0;
  string  phase = "reset";
  int     seen [string];
  longint first_seen [string];
  longint last_seen [string];
  string  first_phase [string];

  task automatic fail(input string message);
    errors++;
    if (!seen.exists(message)) begin
      seen[message]        = 0;
      first_seen[message]  = $time;
      first_phase[message] = phase;
      $display("ERROR %0t ps, %s: %s", $time, phase, message);
    end
    seen[message]++;
    last_seen[message] = $time;
  endtask

  function automatic void summary();
    foreach (seen[message]) begin
      $display("  %-56s %6d times, %0t to %0t ps (%s first)", message, seen[message],
               first_seen[message], last_seen[message], first_phase[message]);
    end
  endfunction

  // ------------------------------------------------------------
  //  Output monitors
  // ------------------------------------------------------------
  // Outputs are read at the falling edge, half a cycle after they were
  // launched and half a cycle before they are sampled.
  int records = 0;
  int last_records = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(in_ready)) begin
        fail("in_ready unknown");
      end
      if ($isunknown(out_valid)) begin
        fail("out_valid unknown");
      end
      if ($isunknown(out_last)) begin
        fail("out_last unknown");
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail("out_data unknown while out_valid is high");
      end
      if (out_valid === 1'b1 && out_ready) begin
        records++;
        if (out_last === 1'b1) begin
          last_records++;
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail("reg_rdata unknown while reg_ack is high");
      end
    end
  end

  // ------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------
  // Drives change 1 ps after an edge of their clock, so the design
  // never samples them on the edge at which they move.
  localparam int ACCESS_TIMEOUT = 64;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    #1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (waited == ACCESS_TIMEOUT) begin
      fail($sformatf("no reg_ack for the access to 0x%03h", address));
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (waited == ACCESS_TIMEOUT) begin
      fail($sformatf("reg_ack stuck after the access to 0x%03h", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
    end
  endtask

  // ------------------------------------------------------------
  //  Short tile
  // ------------------------------------------------------------
  // Points and queries spread over the grid from a fixed sequence
  function automatic logic [47:0] spread(input int index);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    x = 16'(index * 40503 + 1234);
    y = 16'(index * 30011 + 777);
    z = 16'(index * 17389 + 4321);
    return {z, y, x};
  endfunction

  task automatic send_beat(input logic [63:0] data, input logic query, input logic last);
    int waited;
    in_valid = 1'b1;
    in_data  = data;
    in_query = query;
    in_last  = last;
    waited   = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (in_ready !== 1'b1 && waited < TILE_TIMEOUT);
    if (waited == TILE_TIMEOUT) begin
      fail("in_ready never rose for the tile");
    end
    @(posedge clk_core);
    #1;
    in_valid = 1'b0;
    in_last  = 1'b0;
  endtask

  task automatic run_tile();
    logic [31:0] status;
    int          polls;

    phase = "tile set-up";
    reg_write(CELL_SHIFT, 32'd13);
    reg_write(K_REG, 32'(TILE_K));
    reg_write(START, 32'd1);

    phase = "tile ingest";
    for (int point = 0; point < TILE_POINTS; point++) begin
      send_beat({16'd0, spread(point)}, 1'b0, 1'b0);
    end
    for (int query = 0; query < TILE_QUERIES; query++) begin
      send_beat({16'(16'h0100 + query), spread(query + 1000)}, 1'b1, query == TILE_QUERIES - 1);
    end

    phase = "tile search";
    polls  = 0;
    status = '0;
    while (status[4] !== 1'b1 && polls < TILE_TIMEOUT / 32) begin
      reg_access(1'b0, STATUS, '0, status);
      if ($isunknown(status)) begin
        fail($sformatf("STATUS unknown during the tile, %h", status));
      end
      polls++;
    end
    if (status[4] !== 1'b1) begin
      fail("the tile did not end");
    end

    phase = "after the tile";
    expect_register(STATUS, 32'h10);
    if (records != TILE_QUERIES * TILE_K || last_records != TILE_QUERIES) begin
      fail($sformatf("%0d records with %0d last, expected %0d with %0d",
                     records, last_records, TILE_QUERIES * TILE_K, TILE_QUERIES));
    end
  endtask

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  // A positive core_lag makes rst_core_n fall that many core cycles
  // after rst_reg_n, and a negative one makes rst_reg_n fall later.
  // rst_reg_n stays low for its minimum of two clk_reg cycles unless
  // reg_reset_cycles asks for more. With power_on both pins are low from
  // time 0, as at power-on, and the lag moves their releases instead.
  int    core_lag         = 0;
  int    reg_reset_cycles = 2;
  bit    power_on         = 1'b0;
  string delay_file;

  initial begin
    void'($value$plusargs("core_lag=%d", core_lag));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    void'($value$plusargs("power_on=%b", power_on));
    if (power_on) begin
      rst_core_n = 1'b0;
      rst_reg_n  = 1'b0;
    end

    // A gate-level run gives every flop a clock-to-output delay, since
    // zero-delay flops race where clock paths differ in gate count.
    if ($value$plusargs("sdf=%s", delay_file)) begin
      $sdf_annotate(delay_file, dut);
    end

    // The design's assertions sample unknown resets until the
    // synchronizers assert, so they are enabled from the release on.
    $assertoff(0, dut);

    if (power_on) begin
      fork
        begin
          #(reg_reset_cycles * REG_PERIOD);
          if (core_lag < 0) begin
            #(-core_lag * CORE_PERIOD);
          end
          rst_reg_n = 1'b1;
        end
        begin
          #(4 * CORE_PERIOD);
          if (core_lag > 0) begin
            #(core_lag * CORE_PERIOD);
          end
          rst_core_n = 1'b1;
        end
      join
    end else begin
      // Unknown state with clocks running and both resets released
      repeat (3) begin
        @(posedge clk_reg);
      end
      #300;

      fork
        begin
          if (core_lag < 0) begin
            #(-core_lag * CORE_PERIOD);
          end
          rst_reg_n = 1'b0;
          #(reg_reset_cycles * REG_PERIOD);
          rst_reg_n = 1'b1;
        end
        begin
          if (core_lag > 0) begin
            #(core_lag * CORE_PERIOD);
          end
          rst_core_n = 1'b0;
          #(4 * CORE_PERIOD);
          rst_core_n = 1'b1;
        end
      join
    end
    $asserton(0, dut);

    // Four edges of release in each synchronizer, then a margin
    phase = "after release";
    repeat (6) begin
      @(posedge clk_reg);
    end
    checking = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) begin
      @(posedge clk_core);
    end
    expect_register(ORIGIN_X, 32'd0);
    expect_register(ORIGIN_Y, 32'd0);
    expect_register(ORIGIN_Z, 32'd0);
    expect_register(CELL_SHIFT, 32'd0);
    expect_register(K_REG, 32'd16);
    expect_register(START, 32'd0);
    expect_register(STATUS, 32'd0);
    expect_register(UNLISTED, 32'd0);

    run_tile();

    phase = "idle after the tile";
    repeat (IDLE_CYCLES) begin
      @(posedge clk_core);
    end
    expect_register(STATUS, 32'h10);

    if (errors == 0) begin
      $display("RESET XSIM PASS, core_lag %0d, %0d records", core_lag, records);
    end else begin
      summary();
      $error("RESET XSIM FAIL, core_lag %0d, %0d errors", core_lag, errors);
    end
    $finish;
  end

endmodule

// ==============================================================
//  revision_tb.sv   REVISION register reads on RTL or netlist
// ==============================================================

module revision_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  //  Clocks and ports
  // ------------------------------------------------------------
  localparam int CORE_PERIOD = 1250;
  localparam int REG_PERIOD  = 10000;

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data  = '0;
  logic        in_query = 1'b0;
  logic        in_last  = 1'b0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        reg_req   = 1'b0;
  logic        reg_ack;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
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
    .out_ready  (1'b1),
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

  // ------------------------------------------------------------
  //  Register map
  // ------------------------------------------------------------
  localparam logic [11:0] ORIGIN_X    = 12'h000;
  localparam logic [11:0] ORIGIN_Y    = 12'h004;
  localparam logic [11:0] ORIGIN_Z    = 12'h008;
  localparam logic [11:0] CELL_SHIFT  = 12'h00C;
  localparam logic [11:0] K_REG       = 12'h010;
  localparam logic [11:0] START       = 12'h014;
  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] TILE_CYCLES = 12'h01C;
  localparam logic [11:0] REVISION    = 12'h024;

  localparam logic [7:0] BASE_RELEASE = 8'h14;

  localparam int STATUS_ERROR = 1;
  localparam int STATUS_BUSY  = 0;
  localparam int STATUS_DONE  = 4;

  // ------------------------------------------------------------
  //  Findings
  // ------------------------------------------------------------
  int    errors = 0;
  string phase  = "power-on";

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps, %s: %s", $time, phase, message);
  endtask

  // ------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------
  // Drives change 1 ps after a clk_reg edge, so that the design never
  // samples them on the edge at which they move
  localparam int ACCESS_TIMEOUT = 64;

  int accesses = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    accesses++;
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

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name,
                                 input string where);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h, %s", name, address, value, expected, where));
    end
  endtask

  // ------------------------------------------------------------
  //  Expected values
  // ------------------------------------------------------------
  // +metal=N gives the metal field that the netlist is built for
  logic [3:0]  metal = 4'd0;
  logic [31:0] revision_value;

  logic [31:0] config_value [5];
  logic [11:0] config_address [5] = '{ORIGIN_X, ORIGIN_Y, ORIGIN_Z, CELL_SHIFT, K_REG};
  string       config_name [5]    = '{"ORIGIN_X", "ORIGIN_Y", "ORIGIN_Z", "CELL_SHIFT", "K"};

  function automatic int config_index(input logic [11:0] address);
    foreach (config_address[i]) begin
      if (config_address[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_revision(input string where);
    expect_register(REVISION, revision_value, "REVISION", where);
  endtask

  task automatic check_config(input string where);
    foreach (config_address[i]) begin
      expect_register(config_address[i], config_value[i], config_name[i], where);
    end
  endtask

  task automatic check_error(input string where);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[STATUS_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS reads %h with ERROR set, %s", status, where));
    end
  endtask

  // ------------------------------------------------------------
  //  Writes to REVISION
  // ------------------------------------------------------------
  // Writes must leave the register, the configuration and ERROR as
  // they were, as writes to TILE_CYCLES do
  task automatic write_revision(input string where);
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0F00, 32'hA5A5_5AEB};
    foreach (patterns[i]) begin
      reg_write(REVISION, patterns[i]);
      check_revision($sformatf("after a write of %h %s", patterns[i], where));
    end
    check_config($sformatf("after writes to REVISION %s", where));
    check_error($sformatf("after writes to REVISION %s", where));
  endtask

  // ------------------------------------------------------------
  //  Neighbours
  // ------------------------------------------------------------
  // The adjacent words, the unaligned bytes of the word and every
  // address one bit away from 0x024. Registers among them keep their
  // values, and every other address reads 0 after a write of all ones.
  task automatic check_neighbours(input logic [31:0] tile_cycles, input string where);
    logic [11:0] addresses [$];
    logic [31:0] value;
    int          index;

    addresses = '{TILE_CYCLES, 12'h020, 12'h028, 12'h025, 12'h026, 12'h027};
    for (int b = 0; b < 12; b++) begin
      logic [11:0] flipped;
      flipped = REVISION ^ 12'(1 << b);
      if (!(flipped inside {addresses})) begin
        addresses.push_back(flipped);
      end
    end

    foreach (addresses[i]) begin
      index = config_index(addresses[i]);
      if (index >= 0) begin
        expect_register(addresses[i], config_value[index], config_name[index], {"beside REVISION ", where});
      end else if (addresses[i] == TILE_CYCLES) begin
        reg_write(TILE_CYCLES, 32'hFFFF_FFFF);
        expect_register(TILE_CYCLES, tile_cycles, "TILE_CYCLES", {"beside REVISION ", where});
      end else begin
        reg_write(addresses[i], 32'hFFFF_FFFF);
        reg_read(addresses[i], value);
        if (value !== 32'h0) begin
          fail($sformatf("unlisted address 0x%03h reads %h, beside REVISION %s", addresses[i], value, where));
        end
      end
    end

    check_revision($sformatf("after its neighbours %s", where));
    check_config($sformatf("after writes beside REVISION %s", where));
    check_error($sformatf("after writes beside REVISION %s", where));
  endtask

  // ------------------------------------------------------------
  //  Tile
  // ------------------------------------------------------------
  // One point and no query: BUSY holds through the build, and the tile
  // ends by itself, so TILE_CYCLES holds a count that is not 0
  localparam int TILE_TIMEOUT = 20000;

  task automatic run_tile(output logic [31:0] tile_cycles);
    logic [31:0] status;
    int          waited;

    reg_write(START, 32'd1);
    reg_read(STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after START, BUSY not set", status));
    end
    check_revision("while BUSY");

    // The beat is offered just after a rising edge and in_ready is read
    // at the falling edge, so the transfer is seen at the edge it takes
    @(posedge clk_core);
    #1;
    in_valid = 1'b1;
    in_data  = {16'd0, 16'd300, 16'd200, 16'd100};
    in_query = 1'b0;
    in_last  = 1'b1;
    waited   = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (in_ready !== 1'b1 && waited < TILE_TIMEOUT);
    @(posedge clk_core);
    #1;
    in_valid = 1'b0;
    in_last  = 1'b0;
    if (waited == TILE_TIMEOUT) begin
      fail("in_ready never rose for the tile");
    end

    waited = 0;
    do begin
      reg_read(STATUS, status);
      waited++;
    end while (status[STATUS_DONE] !== 1'b1 && waited < 200);
    if (status[STATUS_DONE] !== 1'b1) begin
      fail($sformatf("the tile did not end, STATUS reads %h", status));
    end
    reg_read(TILE_CYCLES, tile_cycles);
    if (tile_cycles == 32'd0 || $isunknown(tile_cycles)) begin
      fail($sformatf("TILE_CYCLES reads %h after the tile", tile_cycles));
    end
  endtask

  // ------------------------------------------------------------
  //  Resets
  // ------------------------------------------------------------
  // Minimum lengths, each pin 1 ns after an edge of its own clock
  task automatic core_reset();
    @(posedge clk_core);
    #1000;
    rst_core_n = 1'b0;
    repeat (4) begin
      @(posedge clk_core);
    end
    #1000;
    rst_core_n = 1'b1;
    repeat (6) begin
      @(posedge clk_reg);
    end
  endtask

  task automatic reg_reset();
    @(posedge clk_reg);
    #1000;
    rst_reg_n = 1'b0;
    repeat (2) begin
      @(posedge clk_reg);
    end
    #1000;
    rst_reg_n = 1'b1;
    repeat (6) begin
      @(posedge clk_reg);
    end
  endtask

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  string       delay_file;
  logic [31:0] tile_cycles;

  initial begin
    void'($value$plusargs("metal=%d", metal));
    revision_value = {20'd0, metal, BASE_RELEASE};
    config_value   = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd16};

    // A gate-level run gives every flop a clock-to-output delay
    if ($value$plusargs("sdf=%s", delay_file)) begin
      $sdf_annotate(delay_file, dut);
    end
    $assertoff(0, dut);

    // Power-on with both pins low from time 0
    fork
      #(2 * REG_PERIOD) rst_reg_n = 1'b1;
      #(4 * CORE_PERIOD) rst_core_n = 1'b1;
    join
    $asserton(0, dut);
    repeat (6) begin
      @(posedge clk_reg);
    end

    phase = "after power-on";
    check_revision("at reset");
    check_config("at reset");
    check_error("at reset");
    write_revision("at reset");

    phase = "configured";
    config_value = '{32'h0000_1234, 32'h0000_5A5A, 32'h0000_00C3, 32'd13, 32'd3};
    foreach (config_address[i]) begin
      reg_write(config_address[i], config_value[i]);
    end
    check_revision("with the configuration written");
    check_neighbours(32'd0, "before a tile");

    phase = "tile";
    run_tile(tile_cycles);
    check_revision("after a tile");
    check_neighbours(tile_cycles, "after a tile");
    write_revision("after a tile");

    phase = "clk_reg reset";
    reg_reset();
    check_revision("after a clk_reg reset");
    check_config("after a clk_reg reset");

    phase = "clk_core reset";
    core_reset();
    config_value = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd16};
    check_revision("after a clk_core reset");
    check_config("after a clk_core reset");
    check_neighbours(32'd0, "after a clk_core reset");

    if (errors == 0) begin
      $display("revision: REVISION reads %h, TILE_CYCLES %0d after the tile, %0d accesses, end at %0t ps",
               revision_value, tile_cycles, accesses, $time);
      $display("REVISION PASS");
    end else begin
      $error("REVISION FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("REVISION FAIL, no end within 200 us");
    $finish;
  end

endmodule

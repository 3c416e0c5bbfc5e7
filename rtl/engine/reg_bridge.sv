// ==============================================================
//  reg_bridge.sv   clk_reg half of the register handshake
// ==============================================================

module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Crossing to clk_core
  output logic        access_req,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  logic ack_sync;
  logic ack_q;
  logic request;
  logic issue;
  logic finish;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .data_in  (access_ack),
    .data_out (ack_sync)
  );

  // ------------------------------------------------------------
  //  Four-phase sequence
  // ------------------------------------------------------------
  assign issue   = reg_req && !request && !ack_q && !ack_sync;
  assign finish  = request && ack_sync;
  assign reg_ack = ack_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      if (issue) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        ack_q <= 1'b1;
      end else if (ack_q && !reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign access_req = request;

  // ------------------------------------------------------------
  //  Held access and read data, no reset
  // ------------------------------------------------------------
  logic held_clk;
  logic read_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    access_we    <= reg_we;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= access_rdata;
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // The held access is stable while the request is up
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (request && $past(request)) |-> $stable({access_we, access_addr, access_wdata}));

endmodule

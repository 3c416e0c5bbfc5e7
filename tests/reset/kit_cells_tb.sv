// ==============================================================
//  kit_cells_tb.sv   unknown values through the kit's sequential cells
// ==============================================================

module kit_cells_tb;

  timeunit 1ps;
  timeprecision 1ps;

  int errors = 0;

  task automatic expect_value(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s: %b, expected %b", what, actual, expected);
    end
  endtask

  // ------------------------------------------------------------
  //  Clock gate
  // ------------------------------------------------------------
  logic icg_clk = 1'b0;
  logic icg_enable;
  logic icg_test;
  logic icg_gated;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (icg_gated),
    .ENA  (icg_enable),
    .SE   (icg_test),
    .CLK  (icg_clk)
  );

  // One clock pulse, with the gated clock read in the high phase
  task automatic icg_pulse(input logic enable, input logic test, input logic expected, input string what);
    icg_enable = enable;
    icg_test   = test;
    #500;
    expect_value(icg_gated, 1'b0, {what, ", low phase"});
    icg_clk = 1'b1;
    #500;
    expect_value(icg_gated, expected, {what, ", high phase"});
    icg_clk = 1'b0;
  endtask

  // ------------------------------------------------------------
  //  Flop with asynchronous reset and set
  // ------------------------------------------------------------
  logic flop_clk = 1'b0;
  logic flop_d;
  logic flop_reset_n;
  logic flop_set_n;
  logic flop_qn;

  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .QN     (flop_qn),
    .D      (flop_d),
    .RESETN (flop_reset_n),
    .SETN   (flop_set_n),
    .CLK    (flop_clk)
  );

  task automatic flop_edge();
    #500;
    flop_clk = 1'b1;
    #500;
    flop_clk = 1'b0;
  endtask

  // ------------------------------------------------------------
  //  Reset synchronizer built from the flop
  // ------------------------------------------------------------
  logic sync_clk = 1'b0;
  logic sync_rst_in_n = 1'b1;
  logic sync_test_mode = 1'b0;
  logic sync_rst_out_n;
  int   sync_edges;

  reset_sync u_reset_sync (
    .clk       (sync_clk),
    .rst_in_n  (sync_rst_in_n),
    .test_mode (sync_test_mode),
    .rst_out_n (sync_rst_out_n)
  );

  // Edges counted from a change of the reset pin to a change of the output
  task automatic sync_edges_until(input logic level, output int count);
    count = 0;
    while (sync_rst_out_n !== level && count < 10) begin
      #300;
      sync_clk = 1'b1;
      #625;
      sync_clk = 1'b0;
      #325;
      count++;
    end
  endtask

  initial begin
    // Clock gate: an unknown enable gives an unknown clock pulse
    icg_pulse(1'b0, 1'b0, 1'b0, "ICG enable 0");
    icg_pulse(1'b1, 1'b0, 1'b1, "ICG enable 1");
    icg_pulse(1'bx, 1'b0, 1'bx, "ICG enable X");
    icg_pulse(1'bx, 1'b1, 1'b1, "ICG enable X, test enable 1");
    icg_pulse(1'b0, 1'bx, 1'bx, "ICG test enable X");
    icg_pulse(1'b0, 1'b0, 1'b0, "ICG enable 0 after X");

    // Flop: unknown at the start, cleared and set at once whatever D
    flop_d       = 1'bx;
    flop_reset_n = 1'b1;
    flop_set_n   = 1'b1;
    #100;
    expect_value(flop_qn, 1'bx, "DFFASRHQN start");
    flop_reset_n = 1'b0;
    #10;
    expect_value(flop_qn, 1'b1, "DFFASRHQN RESETN low");
    flop_edge();
    expect_value(flop_qn, 1'b1, "DFFASRHQN RESETN low, clocked with D unknown");
    flop_reset_n = 1'b1;
    #10;
    expect_value(flop_qn, 1'b1, "DFFASRHQN RESETN released");
    flop_edge();
    expect_value(flop_qn, 1'bx, "DFFASRHQN clocked with D unknown");
    flop_d = 1'b1;
    flop_edge();
    expect_value(flop_qn, 1'b0, "DFFASRHQN clocked with D 1");
    flop_d = 1'b0;
    flop_edge();
    expect_value(flop_qn, 1'b1, "DFFASRHQN clocked with D 0");
    flop_d     = 1'bx;
    flop_set_n = 1'b0;
    #10;
    expect_value(flop_qn, 1'b0, "DFFASRHQN SETN low");
    flop_edge();
    expect_value(flop_qn, 1'b0, "DFFASRHQN SETN low, clocked with D unknown");
    flop_reset_n = 1'b0;
    #10;
    expect_value(flop_qn, 1'b0, "DFFASRHQN both low, set wins");
    flop_reset_n = 1'b1;
    flop_set_n   = 1'b1;
    flop_d       = 1'b0;
    flop_edge();
    flop_d     = 1'b1;
    flop_set_n = 1'bx;
    #10;
    expect_value(flop_qn, 1'bx, "DFFASRHQN SETN unknown");
    flop_set_n = 1'b1;
    flop_edge();
    expect_value(flop_qn, 1'b0, "DFFASRHQN clocked after SETN unknown");
    flop_reset_n = 1'bx;
    #10;
    expect_value(flop_qn, 1'bx, "DFFASRHQN RESETN unknown");
    flop_reset_n = 1'b1;
    flop_d       = 1'b1;
    flop_edge();
    expect_value(flop_qn, 1'b0, "DFFASRHQN clocked after RESETN unknown");
    flop_d   = 1'b0;
    flop_clk = 1'bx;
    #10;
    expect_value(flop_qn, 1'bx, "DFFASRHQN clock unknown");
    flop_clk = 1'b0;

    // Synchronizer: asserted at the second edge after the pin falls,
    // released at the fourth edge after it rises
    expect_value(sync_rst_out_n, 1'bx, "reset_sync unknown before its first edge");
    sync_edges_until(1'b1, sync_edges);
    sync_rst_in_n = 1'b0;
    sync_edges_until(1'b0, sync_edges);
    if (sync_edges != 2) begin
      errors++;
      $display("ERROR reset_sync asserted after %0d edges, expected 2", sync_edges);
    end
    sync_rst_in_n = 1'b1;
    sync_edges_until(1'b1, sync_edges);
    if (sync_edges != 4) begin
      errors++;
      $display("ERROR reset_sync released after %0d edges, expected 4", sync_edges);
    end
    sync_test_mode = 1'b1;
    sync_rst_in_n  = 1'b0;
    #10;
    expect_value(sync_rst_out_n, 1'b0, "reset_sync bypassed in test mode");

    if (errors == 0) begin
      $display("KIT CELLS PASS");
    end else begin
      $error("KIT CELLS FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

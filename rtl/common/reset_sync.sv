// ==============================================================
//  reset_sync.sv   reset synchronizer, asynchronous assert
// ==============================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic in_reset;
  logic release_n;
  logic hold1_n;
  logic hold2_n;

  // Asynchronous-assert stages
  // The cell has only an inverted output, so the first stage is cleared
  // (QN high means in reset) and the second is set (QN low means in
  // reset). No inverter is needed between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (in_reset),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (release_n),
    .D      (in_reset),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .CLK    (clk)
  );

  // Plain flops, so logic sees assertion on its own clock edge too
  always_ff @(posedge clk) begin
    hold1_n <= release_n;
    hold2_n <= hold1_n;
  end

  // Test bypass
  // Built from cells, because a synthesized multiplexer may keep a
  // redundant term through which the raw reset reaches the logic in
  // functional mode as well.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (hold2_n),
    .Y  (rst_out_n)
  );

endmodule

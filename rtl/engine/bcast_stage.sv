// ==============================================================
//  bcast_stage.sv   one register stage of the scatter broadcast
// ==============================================================

module bcast_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_offset,
  input  logic [9:0]  in_addr,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic        out_offset,
  output logic [9:0]  out_addr,
  output logic [63:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_offset <= in_offset;
    out_addr   <= in_addr;
    out_data   <= in_data;
  end

endmodule

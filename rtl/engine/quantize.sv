// ==============================================================
//  quantize.sv   grid cell of a point or query, two stages
// ==============================================================

module quantize #(
  parameter int SIDE_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [63:0]       in_word,
  input  logic [SIDE_W-1:0] in_side,

  input  logic [15:0]       origin_x,
  input  logic [15:0]       origin_y,
  input  logic [15:0]       origin_z,
  input  logic [3:0]        shift,

  output logic              out_valid,
  output logic [8:0]        out_cell,
  output logic [63:0]       out_word,
  output logic [SIDE_W-1:0] out_side
);

  import knn_pkg::*;

  // ------------------------------------------------------------
  //  Stage 1: offset from the origin
  // ------------------------------------------------------------
  logic [16:0]       diff_x;
  logic [16:0]       diff_y;
  logic [16:0]       diff_z;

  logic              offset_valid;
  logic [16:0]       offset_x;
  logic [16:0]       offset_y;
  logic [16:0]       offset_z;
  logic [63:0]       offset_word;
  logic [SIDE_W-1:0] offset_side;

  assign diff_x = {1'b0, in_word[X_LSB +: COORD_W]} - {1'b0, origin_x};
  assign diff_y = {1'b0, in_word[Y_LSB +: COORD_W]} - {1'b0, origin_y};
  assign diff_z = {1'b0, in_word[Z_LSB +: COORD_W]} - {1'b0, origin_z};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_x    <= diff_x;
    offset_y    <= diff_y;
    offset_z    <= diff_z;
    offset_word <= in_word;
    offset_side <= in_side;
  end

  // ------------------------------------------------------------
  //  Stage 2: shift and clamp into 0 to 7
  // ------------------------------------------------------------
  function automatic logic [2:0] axis_cell(input logic [16:0] offset, input logic [3:0] amount);
    logic [15:0] scaled;
    scaled = offset[15:0] >> amount;
    if (offset[16]) begin
      return 3'd0;
    end else if (|scaled[15:3]) begin
      return 3'd7;
    end else begin
      return scaled[2:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_cell <= {axis_cell(offset_z, shift), axis_cell(offset_y, shift), axis_cell(offset_x, shift)};
    out_word <= offset_word;
    out_side <= offset_side;
  end

endmodule

// ==============================================================
//  offset_store.sv   cell start offsets, two to a word
// ==============================================================

module offset_store
  import knn_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  // Scatter writes, cells 0 to 512 in order
  input  logic                write_valid,
  input  logic [INDEX_W-1:0]  write_cell,
  input  logic [OFFSET_W-1:0] write_start,

  // Walker reads
  input  logic                read_valid,
  input  logic [7:0]          read_word,
  output logic [31:0]         read_data,
  output logic [OFFSET_W-1:0] total
);

  // ------------------------------------------------------------
  //  Pair assembly
  // ------------------------------------------------------------
  // The macro has no write mask, so the even cell's start is held
  // until its odd neighbour arrives and the word is written whole.
  logic [OFFSET_W-1:0] even_start;
  logic                pair_write;
  logic                sram_enable;
  logic [7:0]          sram_address;
  logic [31:0]         sram_write_data;

  assign pair_write      = write_valid && !write_cell[9] && write_cell[0];
  assign sram_enable     = (pair_write || read_valid) && rst_n;
  assign sram_address    = pair_write ? write_cell[8:1] : read_word;
  assign sram_write_data = {5'd0, write_start, 5'd0, even_start};

  always_ff @(posedge clk_core) begin
    if (write_valid && !write_cell[9] && !write_cell[0]) begin
      even_start <= write_start;
    end
    if (write_valid && write_cell[9]) begin
      total <= write_start;
    end
  end

  sram_sp_256x32 u_sram (
    .clk          (clk_core),
    .enable       (sram_enable),
    .write_enable (pair_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (read_data)
  );

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(pair_write && read_valid));

endmodule

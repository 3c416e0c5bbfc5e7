// ==============================================================
//  point_store.sv   sorted point memory and point read register
// ==============================================================

module point_store
  import knn_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,

  // Scatter writes
  input  logic               write_valid,
  input  logic [INDEX_W-1:0] write_address,
  input  logic [63:0]        write_data,

  // Stream reads
  input  logic               read_valid,
  input  logic [INDEX_W-1:0] read_address,
  input  logic               stall,

  // Point register
  output logic               point_valid,
  output logic [57:0]        point_data,
  output logic               active
);

  localparam int BANKS = 4;

  // ------------------------------------------------------------
  //  Banks
  // ------------------------------------------------------------
  logic [BANKS-1:0] bank_enable;
  logic [7:0]       bank_address;
  logic [63:0]      bank_data [BANKS];

  assign bank_address = write_valid ? write_address[7:0] : read_address[7:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit         = write_valid && (write_address[9:8] == 2'(bank));
    assign read_hit          = read_valid && (read_address[9:8] == 2'(bank));
    assign bank_enable[bank] = (write_hit || read_hit) && rst_n;

    sram_sp_256x64 u_sram (
      .clk          (clk_core),
      .enable       (bank_enable[bank]),
      .write_enable (write_valid),
      .address      (bank_address),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  // ------------------------------------------------------------
  //  Read register and stall skid
  // ------------------------------------------------------------
  // A read issued in the cycle before a stall returns while the lanes
  // are held, so its word is parked in the skid register until release.
  logic        read_pending;
  logic [1:0]  read_bank;
  logic        skid_valid;
  logic [57:0] skid_data;
  logic [57:0] read_word;

  assign read_word = bank_data[read_bank][57:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      skid_valid   <= 1'b0;
      point_valid  <= 1'b0;
    end else begin
      read_pending <= read_valid && !write_valid;
      if (!stall) begin
        point_valid <= read_pending || skid_valid;
        skid_valid  <= 1'b0;
      end else if (read_pending) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    read_bank <= read_address[9:8];
    if (!stall) begin
      point_data <= skid_valid ? skid_data : read_word;
    end else if (read_pending) begin
      skid_data <= read_word;
    end
  end

  assign active = read_pending || skid_valid || point_valid;

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(write_valid && read_valid));

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(skid_valid && read_pending));

endmodule

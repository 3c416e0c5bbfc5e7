// ==============================================================
//  tile_cycles_observe.sv   csr with its count brought out
// ==============================================================
// Read by read_slang with the design's own assertions left out (they are
// not part of this proof). The count and BUSY are the registers named in
// the engine specification, section 12.2.

module tile_cycles_observe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,
  input  logic        access_req,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        tile_end,
  input  logic        point_overflow,
  input  logic        query_overflow,
  output logic        start,
  output logic        perform,
  output logic [31:0] access_rdata,
  output logic [31:0] count,
  output logic        busy
);

  logic        access_ack;
  logic [15:0] cfg_origin_x;
  logic [15:0] cfg_origin_y;
  logic [15:0] cfg_origin_z;
  logic [3:0]  cfg_shift;
  logic [4:0]  cfg_k;

  csr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .access_req      (access_req),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .start           (start),
    .tile_end        (tile_end),
    .point_overflow  (point_overflow),
    .query_overflow  (query_overflow),
    .cfg_origin_x    (cfg_origin_x),
    .cfg_origin_y    (cfg_origin_y),
    .cfg_origin_z    (cfg_origin_z),
    .cfg_shift       (cfg_shift),
    .cfg_k           (cfg_k)
  );

  assign count   = dut.tile_cycles;
  assign busy    = dut.busy;
  assign perform = dut.perform;

endmodule

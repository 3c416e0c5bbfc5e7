// ==============================================================
//  knn_engine.sv   kNN grid-index engine top level
// ==============================================================

module knn_engine (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // Ingest stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_query,
  input  logic        in_last,

  // Result stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  import knn_pkg::*;

  // ------------------------------------------------------------
  //  Resets
  // ------------------------------------------------------------
  logic core_rst_n;
  logic reg_rst_n;
  logic handshake_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // The clk_core half of the handshake follows the clk_reg reset
  reset_sync u_handshake_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_rst_n)
  );

  // ------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------
  logic        access_req;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  reg_bridge u_reg_bridge (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  logic        start;
  logic        tile_end;
  logic        point_overflow;
  logic        query_overflow;
  logic [15:0] cfg_origin_x;
  logic [15:0] cfg_origin_y;
  logic [15:0] cfg_origin_z;
  logic [3:0]  cfg_shift;
  logic [4:0]  cfg_k;

  csr u_csr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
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

  // ------------------------------------------------------------
  //  Ingest and build
  // ------------------------------------------------------------
  logic        ingest_open;
  logic        ingest_done;
  logic [10:0] point_total;
  logic [8:0]  query_total;
  logic        ingest_read_enable;
  logic [6:0]  ingest_read_address;
  logic        ingest_write_enable;
  logic [6:0]  ingest_write_address;
  logic [63:0] ingest_write_data;
  logic [63:0] count_read_data;
  logic        point_read_enable;
  logic [9:0]  point_read_index;
  logic        point_return_valid;
  logic [9:0]  point_return_index;
  logic [63:0] point_return_data;
  logic        query_read_enable;
  logic [7:0]  query_read_index;
  logic        query_return_valid;
  logic [63:0] query_return_data;

  ingest u_ingest (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_query            (in_query),
    .in_last             (in_last),
    .open                (ingest_open),
    .done                (ingest_done),
    .point_total         (point_total),
    .query_total         (query_total),
    .point_overflow      (point_overflow),
    .query_overflow      (query_overflow),
    .origin_x            (cfg_origin_x),
    .origin_y            (cfg_origin_y),
    .origin_z            (cfg_origin_z),
    .shift               (cfg_shift),
    .count_read_enable   (ingest_read_enable),
    .count_read_address  (ingest_read_address),
    .count_read_data     (count_read_data),
    .count_write_enable  (ingest_write_enable),
    .count_write_address (ingest_write_address),
    .count_write_data    (ingest_write_data),
    .point_read_enable   (point_read_enable),
    .point_read_index    (point_read_index),
    .point_return_valid  (point_return_valid),
    .point_return_index  (point_return_index),
    .point_return_data   (point_return_data),
    .query_read_enable   (query_read_enable),
    .query_read_index    (query_read_index),
    .query_return_valid  (query_return_valid),
    .query_return_data   (query_return_data)
  );

  logic        search_start;
  logic        build_sc_valid;
  logic        build_sc_offset;
  logic [9:0]  build_sc_addr;
  logic [63:0] build_sc_data;
  logic        sorted_write_enable;
  logic [7:0]  sorted_write_address;
  logic [63:0] sorted_write_data;

  build u_build (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .start                (start),
    .search_start         (search_start),
    .tile_end             (tile_end),
    .origin_x             (cfg_origin_x),
    .origin_y             (cfg_origin_y),
    .origin_z             (cfg_origin_z),
    .shift                (cfg_shift),
    .ingest_open          (ingest_open),
    .ingest_done          (ingest_done),
    .point_total          (point_total),
    .query_total          (query_total),
    .ingest_read_enable   (ingest_read_enable),
    .ingest_read_address  (ingest_read_address),
    .ingest_write_enable  (ingest_write_enable),
    .ingest_write_address (ingest_write_address),
    .ingest_write_data    (ingest_write_data),
    .count_read_data      (count_read_data),
    .point_read_enable    (point_read_enable),
    .point_read_index     (point_read_index),
    .point_return_valid   (point_return_valid),
    .point_return_index   (point_return_index),
    .point_return_data    (point_return_data),
    .query_read_enable    (query_read_enable),
    .query_read_index     (query_read_index),
    .query_return_valid   (query_return_valid),
    .query_return_data    (query_return_data),
    .sc_valid             (build_sc_valid),
    .sc_offset            (build_sc_offset),
    .sc_addr              (build_sc_addr),
    .sc_data              (build_sc_data),
    .sorted_write_enable  (sorted_write_enable),
    .sorted_write_address (sorted_write_address),
    .sorted_write_data    (sorted_write_data)
  );

  // ------------------------------------------------------------
  //  Scatter broadcast
  // ------------------------------------------------------------
  logic        mid_sc_valid;
  logic        mid_sc_offset;
  logic [9:0]  mid_sc_addr;
  logic [63:0] mid_sc_data;
  logic        west_sc_valid;
  logic        west_sc_offset;
  logic [9:0]  west_sc_addr;
  logic [63:0] west_sc_data;
  logic        east_sc_valid;
  logic        east_sc_offset;
  logic [9:0]  east_sc_addr;
  logic [63:0] east_sc_data;

  bcast_stage u_bcast_mid (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (build_sc_valid),
    .in_offset  (build_sc_offset),
    .in_addr    (build_sc_addr),
    .in_data    (build_sc_data),
    .out_valid  (mid_sc_valid),
    .out_offset (mid_sc_offset),
    .out_addr   (mid_sc_addr),
    .out_data   (mid_sc_data)
  );

  bcast_stage u_bcast_west (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (mid_sc_valid),
    .in_offset  (mid_sc_offset),
    .in_addr    (mid_sc_addr),
    .in_data    (mid_sc_data),
    .out_valid  (west_sc_valid),
    .out_offset (west_sc_offset),
    .out_addr   (west_sc_addr),
    .out_data   (west_sc_data)
  );

  bcast_stage u_bcast_east (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (mid_sc_valid),
    .in_offset  (mid_sc_offset),
    .in_addr    (mid_sc_addr),
    .in_data    (mid_sc_data),
    .out_valid  (east_sc_valid),
    .out_offset (east_sc_offset),
    .out_addr   (east_sc_addr),
    .out_data   (east_sc_data)
  );

  // ------------------------------------------------------------
  //  Dispatch and collect
  // ------------------------------------------------------------
  logic [3:0]  qry_valid;
  logic [3:0]  qry_ready;
  logic [63:0] qry_data;
  logic        qry_last;
  logic [3:0]  res_valid;
  logic [3:0]  res_ready;
  logic [63:0] res_data [4];
  logic [3:0]  res_last;
  logic [3:0]  search_busy;
  logic        records_pending;

  dispatch u_dispatch (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start                (search_start),
    .query_total          (query_total),
    .tile_end             (tile_end),
    .sorted_write_enable  (sorted_write_enable),
    .sorted_write_address (sorted_write_address),
    .sorted_write_data    (sorted_write_data),
    .qry_valid            (qry_valid),
    .qry_ready            (qry_ready),
    .qry_data             (qry_data),
    .qry_last             (qry_last),
    .search_busy          (search_busy),
    .records_pending      (records_pending)
  );

  collect u_collect (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .pending   (records_pending)
  );

  // ------------------------------------------------------------
  //  Search partitions, west to east
  // ------------------------------------------------------------
  knn_search u_search0 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_shift    (cfg_shift),
    .cfg_k        (cfg_k),
    .sc_valid     (west_sc_valid),
    .sc_offset    (west_sc_offset),
    .sc_addr      (west_sc_addr),
    .sc_data      (west_sc_data),
    .qry_valid    (qry_valid[0]),
    .qry_ready    (qry_ready[0]),
    .qry_data     (qry_data),
    .qry_last     (qry_last),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready[0]),
    .res_data     (res_data[0]),
    .res_last     (res_last[0]),
    .busy         (search_busy[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  knn_search u_search1 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_shift    (cfg_shift),
    .cfg_k        (cfg_k),
    .sc_valid     (west_sc_valid),
    .sc_offset    (west_sc_offset),
    .sc_addr      (west_sc_addr),
    .sc_data      (west_sc_data),
    .qry_valid    (qry_valid[1]),
    .qry_ready    (qry_ready[1]),
    .qry_data     (qry_data),
    .qry_last     (qry_last),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready[1]),
    .res_data     (res_data[1]),
    .res_last     (res_last[1]),
    .busy         (search_busy[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  knn_search u_search2 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_shift    (cfg_shift),
    .cfg_k        (cfg_k),
    .sc_valid     (east_sc_valid),
    .sc_offset    (east_sc_offset),
    .sc_addr      (east_sc_addr),
    .sc_data      (east_sc_data),
    .qry_valid    (qry_valid[2]),
    .qry_ready    (qry_ready[2]),
    .qry_data     (qry_data),
    .qry_last     (qry_last),
    .res_valid    (res_valid[2]),
    .res_ready    (res_ready[2]),
    .res_data     (res_data[2]),
    .res_last     (res_last[2]),
    .busy         (search_busy[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  knn_search u_search3 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_shift    (cfg_shift),
    .cfg_k        (cfg_k),
    .sc_valid     (east_sc_valid),
    .sc_offset    (east_sc_offset),
    .sc_addr      (east_sc_addr),
    .sc_data      (east_sc_data),
    .qry_valid    (qry_valid[3]),
    .qry_ready    (qry_ready[3]),
    .qry_data     (qry_data),
    .qry_last     (qry_last),
    .res_valid    (res_valid[3]),
    .res_ready    (res_ready[3]),
    .res_data     (res_data[3]),
    .res_last     (res_last[3]),
    .busy         (search_busy[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  // Engine chains are stitched by the flow
  assign scan_out[7:0] = '0;

endmodule

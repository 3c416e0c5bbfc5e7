// ==============================================================
//  knn_engine_if.sv   engine ports as seen by the testbench
// ==============================================================

interface knn_engine_if;

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  logic [63:0] in_data    = '0;
  logic        in_query   = 1'b0;
  logic        in_last    = 1'b0;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        reg_req    = 1'b0;
  logic        reg_ack;
  logic        reg_we     = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic [31:0] reg_rdata;
  logic        scan_en    = 1'b0;

  // The reset_min run powers up through the reset synchronizers, with
  // test_mode low from time 0. The other runs start with the bypass on.
  logic        test_mode  = !$test$plusargs("test=reset_min");
  logic [39:0] scan_in    = '0;
  logic [39:0] scan_out;

  // ------------------------------------------------------------
  //  Engine outputs sampled at the clock edges
  // ------------------------------------------------------------
  // The bench reads every engine output through these blocks and waits on
  // their events only. Outputs read directly through the virtual interface
  // made the simulator re-evaluate the engine's output logic without end.
  clocking core_cb @(posedge clk_core);
    input in_ready, out_valid, out_data, out_last;
  endclocking

  clocking reg_cb @(posedge clk_reg);
    input reg_ack, reg_rdata;
  endclocking

endinterface

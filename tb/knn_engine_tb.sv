// ==============================================================
//  knn_engine_tb.sv   self-checking testbench of the kNN engine
// ==============================================================

`timescale 1ns/1ps

module knn_engine_tb;

  import knn_bench_pkg::*;

  knn_engine_if bus ();

  knn_engine dut (
    .clk_core   (bus.clk_core),
    .clk_reg    (bus.clk_reg),
    .rst_core_n (bus.rst_core_n),
    .rst_reg_n  (bus.rst_reg_n),
    .in_valid   (bus.in_valid),
    .in_ready   (bus.in_ready),
    .in_data    (bus.in_data),
    .in_query   (bus.in_query),
    .in_last    (bus.in_last),
    .out_valid  (bus.out_valid),
    .out_ready  (bus.out_ready),
    .out_data   (bus.out_data),
    .out_last   (bus.out_last),
    .reg_req    (bus.reg_req),
    .reg_ack    (bus.reg_ack),
    .reg_we     (bus.reg_we),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_rdata  (bus.reg_rdata),
    .scan_en    (bus.scan_en),
    .test_mode  (bus.test_mode),
    .scan_in    (bus.scan_in),
    .scan_out   (bus.scan_out)
  );

  // The clocks are generated here rather than in the class, whose writes
  // through the virtual interface reach gated flops one step late.
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      bus.clk_core = ~bus.clk_core;
    end
  end

  // clk_reg at 10 ns, rising 0.47 ns after a clk_core edge
  initial begin
    #4.845;
    forever begin
      bus.clk_reg = 1'b1;
      #5.0;
      bus.clk_reg = 1'b0;
      #5.0;
    end
  end

  // The design's assertions wait until both synchronized resets have
  // reached the logic, which holds random state before that in gate-level
  // runs. Four clk_reg edges after both pins are high, both domains are
  // out of reset.
  initial begin
    $assertoff;
    wait (bus.rst_core_n === 1'b1 && bus.rst_reg_n === 1'b1);
    repeat (5) @(posedge bus.clk_reg);
    $asserton;
  end

  initial begin
    engine_bench bench;
    bench = new(bus);
    bench.run();
  end

endmodule

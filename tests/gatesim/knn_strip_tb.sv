// ==============================================================
//  knn_strip_tb.sv   engine bench on the strip with port timing
// ==============================================================

`timescale 1ns/1ps

`include "strip_reference.svh"

module knn_strip_tb;

  import knn_bench_pkg::*;

  knn_engine_if bus ();

  // ------------------------------------------------------------
  //  Port timing
  // ------------------------------------------------------------
  // The bench samples the outputs at its own clock edges, which lead the
  // reference registers' edges by the output budget. Inputs are handed on
  // at the reference edge plus the input delay of the run.
  real period_ns        = 1.25;
  real core_latency_ns  = 0.0;
  real reg_latency_ns   = 0.0;
  real core_input_ns    = 0.5;
  real reg_input_ns     = 4.5;
  real core_output_ns   = 0.56;
  real reg_output_ns    = 4.5;
  real core_clock_ns;
  real reg_clock_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_latency_ns=%f", core_latency_ns));
    void'($value$plusargs("reg_latency_ns=%f", reg_latency_ns));
    void'($value$plusargs("core_input_ns=%f", core_input_ns));
    void'($value$plusargs("reg_input_ns=%f", reg_input_ns));
    core_clock_ns = core_output_ns - core_latency_ns;
    reg_clock_ns  = reg_output_ns - reg_latency_ns;
    if (core_clock_ns < 0.0 || reg_clock_ns < 0.0 || core_output_ns + core_input_ns >= period_ns)
      $fatal(1, "port timing does not fit the periods");
    $display("strip: clk_core lags the bench by %.3f ns, inputs at %.3f ns, clk_reg lags by %.3f ns, inputs at %.3f ns",
             core_clock_ns, core_input_ns, reg_clock_ns, reg_input_ns);
  end

  // ------------------------------------------------------------
  //  Random start
  // ------------------------------------------------------------
  // The registers power up holding any value. Started unknown instead,
  // the registers without reset that are read before they are written
  // leave the control logic unknown for good, which the RTL hides. So
  // every chain is shifted full of random bits at 100 MHz before the
  // bench starts.
  int          preload_cycles = 0;
  bit          preloading     = 1'b0;
  bit          released       = 1'b0;
  logic        preload_core   = 1'b0;
  logic        preload_reg    = 1'b0;
  logic [39:0] preload_in     = '0;

  // The clocks rise 5 ns apart, because the shifting registers of one
  // domain feed the data inputs of the other, timed in shift mode only
  // as asynchronous paths
  initial begin
    void'($value$plusargs("preload=%d", preload_cycles));
    if (preload_cycles > 0) begin
      preloading = 1'b1;
      repeat (preload_cycles) begin
        preload_in = {$urandom(), $urandom()};
        #2.5 preload_core = 1'b1;
        #5.0 preload_core = 1'b0;
        preload_reg = 1'b1;
        #2.5 preload_reg = 1'b0;
      end
      #10.0 preloading = 1'b0;
      $display("strip: %0d shift cycles of random bits loaded, bench starts at %.1f ns", preload_cycles, $realtime);
    end
    released = 1'b1;
  end

  // ------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------
  initial begin
    wait (released);
    forever begin
      #(period_ns / 2.0);
      bus.clk_core = ~bus.clk_core;
    end
  end

  initial begin
    wait (released);
    #4.845;
    forever begin
      bus.clk_reg = 1'b1;
      #5.0;
      bus.clk_reg = 1'b0;
      #5.0;
    end
  end

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always @(preload_core) if (preloading) clk_core = preload_core;
  always @(preload_reg)  if (preloading) clk_reg  = preload_reg;

  always @(bus.clk_core) clk_core <= #(core_clock_ns) bus.clk_core;
  always @(bus.clk_reg)  clk_reg  <= #(reg_clock_ns) bus.clk_reg;

  // ------------------------------------------------------------
  //  Resets and test pins
  // ------------------------------------------------------------
  // Each reset moves with its own clock, so that it meets the same edges
  // as at the bench
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;
  logic test_mode;

  // The pins take the bench's values at time 0, when the bench's own
  // initial values raise no event
  initial begin
    rst_core_n = bus.rst_core_n;
    rst_reg_n  = bus.rst_reg_n;
    test_mode  = bus.test_mode;
  end

  always @(bus.rst_core_n) rst_core_n <= #(core_clock_ns) bus.rst_core_n;
  always @(bus.rst_reg_n)  rst_reg_n  <= #(reg_clock_ns) bus.rst_reg_n;
  always @(bus.test_mode)  test_mode  <= #(core_clock_ns) bus.test_mode;

  // ------------------------------------------------------------
  //  Inputs at the budget
  // ------------------------------------------------------------
  logic        in_valid  = 1'b0;
  logic [63:0] in_data   = '0;
  logic        in_query  = 1'b0;
  logic        in_last   = 1'b0;
  logic        out_ready = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;

  always @(posedge bus.clk_core) begin
    fork
      begin
        #(core_output_ns + core_input_ns);
        in_valid  = bus.in_valid;
        in_data   = bus.in_data;
        in_query  = bus.in_query;
        in_last   = bus.in_last;
        out_ready = bus.out_ready;
      end
    join_none
  end

  always @(posedge bus.clk_reg) begin
    fork
      begin
        #(reg_output_ns + reg_input_ns);
        reg_req   = bus.reg_req;
        reg_we    = bus.reg_we;
        reg_addr  = bus.reg_addr;
        reg_wdata = bus.reg_wdata;
      end
    join_none
  end

  // ------------------------------------------------------------
  //  Strip
  // ------------------------------------------------------------
  knn_engine dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (bus.in_ready),
    .in_data    (in_data),
    .in_query   (in_query),
    .in_last    (in_last),
    .out_valid  (bus.out_valid),
    .out_ready  (out_ready),
    .out_data   (bus.out_data),
    .out_last   (bus.out_last),
    .reg_req    (reg_req),
    .reg_ack    (bus.reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (bus.reg_rdata),
    .scan_en    (preloading ? 1'b1 : bus.scan_en),
    .test_mode  (preloading ? 1'b1 : test_mode),
    .scan_in    (preloading ? preload_in : bus.scan_in),
    .scan_out   (bus.scan_out)
  );

  `include "strip_memories.svh"

  // ------------------------------------------------------------
  //  Reference edges
  // ------------------------------------------------------------
  // The reference registers must see their edges where the constraints
  // put them, or the delay file did not reach the clock trees
  int  reference_misses = 0;
  int  reference_edges  = 0;
  real bench_core_edge;
  real bench_reg_edge;

  always @(posedge bus.clk_core) bench_core_edge = $realtime;
  always @(posedge bus.clk_reg)  bench_reg_edge  = $realtime;

  task automatic reference_edge(string clock, real bench_edge, real expected);
    real offset;
    offset = $realtime - bench_edge;
    reference_edges++;
    if (offset < expected - 0.005 || offset > expected + 0.005) begin
      reference_misses++;
      if (reference_misses <= 5)
        $display("strip: %s reference edge %.4f ns after the bench edge, expected %.4f ns", clock, offset,
                 expected);
    end
  endtask

  always @(posedge `CORE_REFERENCE) if (rst_core_n === 1'b1) reference_edge("clk_core", bench_core_edge, core_output_ns);
  always @(posedge `REG_REFERENCE)  if (rst_reg_n === 1'b1)  reference_edge("clk_reg", bench_reg_edge, reg_output_ns);

  // ------------------------------------------------------------
  //  Output windows
  // ------------------------------------------------------------
  // An output launched at a reference edge must settle before the next
  // edge less the output budget, and hold until that edge. A change
  // inside that window misses one of the two budgets.
  int window_misses = 0;

  task automatic output_change(string name, real bench_edge, real budget);
    real since;
    since = $realtime - bench_edge;
    if (since >= 0.0 && since <= budget) begin
      window_misses++;
      if (window_misses <= 10)
        $display("strip: %s changed %.4f ns after the bench edge, inside the %.3f ns window", name, since, budget);
    end
  endtask

  wire core_checked = rst_core_n === 1'b1 && bus.rst_core_n === 1'b1;
  wire reg_checked  = rst_reg_n === 1'b1 && bus.rst_reg_n === 1'b1;

  always @(bus.in_ready, bus.out_valid, bus.out_last)
    if (core_checked) output_change("clk_core control", bench_core_edge, core_output_ns);
  always @(bus.out_data)
    if (core_checked && bus.out_valid === 1'b1) output_change("out_data", bench_core_edge, core_output_ns);
  always @(bus.reg_ack)
    if (reg_checked) output_change("reg_ack", bench_reg_edge, reg_output_ns);
  always @(bus.reg_rdata)
    if (reg_checked && bus.reg_ack === 1'b1) output_change("reg_rdata", bench_reg_edge, reg_output_ns);

  final begin
    $display("strip: %0d reference edges, %0d off their place, %0d output changes inside their windows",
             reference_edges, reference_misses, window_misses);
    if (reference_edges == 0 || reference_misses != 0 || window_misses != 0)
      $display("STRIP FAIL");
    else
      $display("STRIP PASS");
  end

  // ------------------------------------------------------------
  //  Bench
  // ------------------------------------------------------------
  // The design's assertions wait until both synchronized resets have
  // reached the logic
  initial begin
    $assertoff;
    wait (released);
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    repeat (5) @(posedge clk_reg);
    $asserton;
  end

  initial begin
    engine_bench bench;
    wait (released);
    bench = new(bus);
    bench.run();
  end

endmodule

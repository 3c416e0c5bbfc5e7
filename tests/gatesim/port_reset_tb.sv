// ==============================================================
//  port_reset_tb.sv   port handshakes swept across reset edges
// ==============================================================

`timescale 1ns/1ps

`include "port_paths.svh"

module port_reset_tb;

  // ------------------------------------------------------------
  //  Run settings
  // ------------------------------------------------------------
  // The clock arrivals at the reference registers and at the first
  // stages of the reset synchronizers come from the delay files. The
  // bench samples the outputs at its own edges, which lead the reference
  // edges by the output budget, and hands inputs on at the reference edge
  // plus the input delay of the run.
  real   period_ns       = 1.25;
  real   core_latency_ns = 0.0;
  real   reg_latency_ns  = 0.0;
  real   core_sync_ns    = 0.0;
  real   reg_sync_ns     = 0.0;
  real   core_input_ns   = 0.5;
  real   reg_input_ns    = 4.5;
  real   core_output_ns  = 0.56;
  real   reg_output_ns   = 4.5;
  real   core_clock_ns;
  real   reg_clock_ns;
  real   reg_period_ns   = 10.0;
  real   core_high_ns;
  string cases           = "a,b,c,d";
  int    preload_cycles  = 0;
  int    limit_steps     = 0;

  // Forced ports by release 1.3's rule, from the first plain flop. The
  // fall reaches that flop's D the reset path's delay after the pin, and
  // a fall within the band of the flop's clock edge may be taken there
  // or at the next edge.
  bit    early_ports     = 1'b0;
  real   early_band_ns   = 0.030;
  real   core_reset_ns   = 0.0;
  real   reg_reset_ns    = 0.0;

  // Sweeps, as ranges FROM:TO:STEP in ps joined by commas. FROM and TO
  // can also be given in clk_core periods (-5.2p), so that a range that
  // follows clk_core's edges keeps its span at any period.
  //   a: rst_reg_n fall from the clk_reg edge at u_reg_reset
  //   b: rst_core_n fall from the clk_reg edge at the pins that captures the read,
  //      for ORIGIN_X, STATUS and TILE_CYCLES, the last two taking b_ranges if empty
  //   c: rst_core_n fall from the clk_core edge at u_core_reset
  //   d: rst_reg_n fall from the clk_core pin edge that performs the access,
  //      at each clk_core phase in d_phases, given as fractions of the period
  string a_ranges        = "-400:400:20";
  string b_ranges        = "-30000:2500:500,-5.2p:-2.4p:10";
  string b_status_ranges = "";
  string b_cycles_ranges = "";
  string c_ranges        = "-400:400:20";
  string d_ranges        = "100:3.2p:100";
  string d_phases        = "0,0.125,0.25,0.375,0.5,0.625,0.75,0.875";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_latency_ns=%f", core_latency_ns));
    void'($value$plusargs("reg_latency_ns=%f", reg_latency_ns));
    void'($value$plusargs("core_sync_ns=%f", core_sync_ns));
    void'($value$plusargs("reg_sync_ns=%f", reg_sync_ns));
    void'($value$plusargs("core_input_ns=%f", core_input_ns));
    void'($value$plusargs("reg_input_ns=%f", reg_input_ns));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("preload=%d", preload_cycles));
    void'($value$plusargs("limit_steps=%d", limit_steps));
    void'($value$plusargs("a_ranges=%s", a_ranges));
    void'($value$plusargs("b_ranges=%s", b_ranges));
    void'($value$plusargs("b_status_ranges=%s", b_status_ranges));
    void'($value$plusargs("b_cycles_ranges=%s", b_cycles_ranges));
    void'($value$plusargs("c_ranges=%s", c_ranges));
    void'($value$plusargs("d_ranges=%s", d_ranges));
    void'($value$plusargs("d_phases=%s", d_phases));
    early_ports = $test$plusargs("early_ports");
    void'($value$plusargs("early_band_ns=%f", early_band_ns));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("reg_reset_ns=%f", reg_reset_ns));
    period_ns     = picoseconds(period_ns);
    core_high_ns  = $floor(period_ns * 500.0) / 1000.0;
    core_clock_ns = picoseconds(core_output_ns - core_latency_ns);
    reg_clock_ns  = picoseconds(reg_output_ns - reg_latency_ns);
    if (core_clock_ns < 0.0 || reg_clock_ns < 0.0 || core_output_ns + core_input_ns >= period_ns)
      $fatal(1, "port timing does not fit the periods");
    $display("port: clk_core %.3f ns, lags the bench by %.3f ns, u_core_reset clock %.4f ns after the pin",
             period_ns, core_clock_ns, core_sync_ns);
    $display("port: clk_reg %.3f ns, lags the bench by %.3f ns, u_reg_reset clock %.4f ns after the pin",
             reg_period_ns, reg_clock_ns, reg_sync_ns);
    $display("port: inputs at %.3f ns (clk_core) and %.3f ns (clk_reg) after the reference edge",
             core_input_ns, reg_input_ns);
    if (early_ports)
      $display("port: forced ports judged from E1, falls at hold1_n's D %.4f ns (clk_core) and %.4f ns (clk_reg) %s",
               core_reset_ns, reg_reset_ns, $sformatf("after the pin, band %.3f ns", early_band_ns));
    if (preload_cycles > 0)
      preload();
    released = 1'b1;
  end

  function automatic real picoseconds(real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  // ------------------------------------------------------------
  //  Random start
  // ------------------------------------------------------------
  // As in the strip harness, the chains can be shifted full of random
  // bits at 100 MHz before power-on, the two clocks 5 ns apart
  bit          preloading   = 1'b0;
  bit          released     = 1'b0;
  logic        preload_core = 1'b0;
  logic        preload_reg  = 1'b0;
  logic [39:0] preload_in   = '0;

  task automatic preload();
    preloading = 1'b1;
    repeat (preload_cycles) begin
      preload_in = {$urandom(), $urandom()};
      #2.5 preload_core = 1'b1;
      #5.0 preload_core = 1'b0;
      preload_reg = 1'b1;
      #2.5 preload_reg = 1'b0;
    end
    #10.0 preloading = 1'b0;
    $display("port: %0d shift cycles of random bits loaded at %.1f ns", preload_cycles, $realtime);
  endtask

  // ------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------
  // A clk_core rise can be placed at a given time by stretching one low
  // phase, so that a step meets clk_reg at a phase of its own choosing
  logic bench_core    = 1'b0;
  logic bench_reg     = 1'b0;
  real  core_align_at = -1.0;
  real  reg_base      = 0.0;

  initial begin
    wait (released);
    forever begin
      if (core_align_at > 0.0 && core_align_at >= $realtime + period_ns - core_high_ns) begin
        #(core_align_at - $realtime);
        core_align_at = -1.0;
      end else begin
        #(period_ns - core_high_ns);
      end
      bench_core = 1'b1;
      #(core_high_ns);
      bench_core = 1'b0;
    end
  end

  initial begin
    wait (released);
    #5.0;
    reg_base = $realtime;
    forever begin
      bench_reg = 1'b1;
      #(reg_period_ns / 2.0);
      bench_reg = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always @(preload_core) if (preloading) clk_core = preload_core;
  always @(preload_reg)  if (preloading) clk_reg  = preload_reg;

  always @(bench_core) clk_core <= #(core_clock_ns) bench_core;
  always @(bench_reg)  clk_reg  <= #(reg_clock_ns) bench_reg;

  // Bench edge n of clk_reg and its edge at the pin
  function automatic real reg_edge(int n);
    return reg_base + reg_period_ns * n;
  endfunction

  function automatic real reg_pin_edge(int n);
    return reg_edge(n) + reg_clock_ns;
  endfunction

  // ------------------------------------------------------------
  //  Pins
  // ------------------------------------------------------------
  // Resets are driven at the pins at the times of their schedule, which
  // the monitors read ahead to count edges as the locked bench does
  logic rst_core_n      = 1'b0;
  logic rst_reg_n       = 1'b0;
  real  core_fall_at    = 0.0;
  real  core_rise_at    = 1.0e9;
  real  reg_fall_at     = 0.0;
  real  reg_rise_at     = 1.0e9;
  int   core_since_fall = 0;
  int   reg_since_fall  = 0;
  int   core_early_edge = -1;
  int   reg_early_edge  = -1;

  // A pulse is scheduled before its driver is started, so that the
  // monitors and the caller see the new times at once
  function automatic void schedule_reg_reset(real fall_at, real low_ns);
    reg_fall_at    = fall_at;
    reg_rise_at    = picoseconds(fall_at + low_ns);
    reg_since_fall = 0;
    reg_early_edge = -1;
  endfunction

  function automatic void schedule_core_reset(real fall_at, real low_ns);
    core_fall_at    = fall_at;
    core_rise_at    = picoseconds(fall_at + low_ns);
    core_since_fall = 0;
    core_early_edge = -1;
  endfunction

  task automatic drive_reg_reset();
    #(reg_fall_at - $realtime);
    rst_reg_n = 1'b0;
    #(reg_rise_at - $realtime);
    rst_reg_n = 1'b1;
  endtask

  task automatic drive_core_reset();
    #(core_fall_at - $realtime);
    rst_core_n = 1'b0;
    #(core_rise_at - $realtime);
    rst_core_n = 1'b1;
  endtask

  // Inputs at the budget, from the bench's copies
  logic        in_valid_b  = 1'b0;
  logic [63:0] in_data_b   = '0;
  logic        in_query_b  = 1'b0;
  logic        in_last_b   = 1'b0;
  logic        out_ready_b = 1'b0;
  logic        reg_req_b   = 1'b0;
  logic        reg_we_b    = 1'b0;
  logic [11:0] reg_addr_b  = '0;
  logic [31:0] reg_wdata_b = '0;

  logic        in_valid  = 1'b0;
  logic [63:0] in_data   = '0;
  logic        in_query  = 1'b0;
  logic        in_last   = 1'b0;
  logic        out_ready = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;

  always @(posedge bench_core) begin
    fork
      begin
        #(core_output_ns + core_input_ns);
        in_valid  = in_valid_b;
        in_data   = in_data_b;
        in_query  = in_query_b;
        in_last   = in_last_b;
        out_ready = out_ready_b;
      end
    join_none
  end

  always @(posedge bench_reg) begin
    fork
      begin
        #(reg_output_ns + reg_input_ns);
        reg_req   = reg_req_b;
        reg_we    = reg_we_b;
        reg_addr  = reg_addr_b;
        reg_wdata = reg_wdata_b;
      end
    join_none
  end

  // ------------------------------------------------------------
  //  Engine
  // ------------------------------------------------------------
  wire        in_ready;
  wire        out_valid;
  wire [63:0] out_data;
  wire        out_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [39:0] scan_out;

  knn_engine dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_query   (in_query),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (preloading),
    .test_mode  (preloading),
    .scan_in    (preloading ? preload_in : 40'd0),
    .scan_out   (scan_out)
  );

  `include "strip_memories.svh"

  // ------------------------------------------------------------
  //  Steps and verdicts
  // ------------------------------------------------------------
  bit    checks_on    = 1'b0;
  bit    early_armed  = 1'b0;
  bit    step_open    = 1'b0;
  real   step_start   = 0.0;
  int    step_errors  = 0;
  int    step_early   = 0;
  string step_first   = "";
  int    setup_errors = 0;
  string setup_first  = "";

  function automatic void fail(string message);
    string text;
    text = $sformatf("%s (%.3f ns)", message, $realtime);
    if (step_open) begin
      if (step_errors == 0)
        step_first = text;
      step_errors++;
    end else begin
      if (setup_errors == 0)
        setup_first = text;
      setup_errors++;
      if (setup_errors <= 10)
        $display("ERROR %s", text);
    end
  endfunction

  function automatic void fail_early(string message);
    if (step_open)
      step_early++;
    fail({"early rule, ", message});
  endfunction

  // ------------------------------------------------------------
  //  Reference and synchronizer edges
  // ------------------------------------------------------------
  // The reference registers and the synchronizers' first stages must
  // see their edges where the delay files put them, or the files did not
  // reach the clock trees, or the sweep is not centred where it claims
  int  edge_misses = 0;
  int  edge_checks = 0;
  real bench_core_edge = 0.0;
  real bench_reg_edge  = 0.0;

  always @(posedge bench_core) bench_core_edge = $realtime;
  always @(posedge bench_reg)  bench_reg_edge  = $realtime;

  task automatic clock_arrival(string name, real bench_edge, real expected);
    real offset;
    offset = $realtime - bench_edge;
    edge_checks++;
    if (offset < expected - 0.005 || offset > expected + 0.005) begin
      edge_misses++;
      if (edge_misses <= 5)
        $display("ERROR %s edge %.4f ns after the bench edge, expected %.4f ns", name, offset, expected);
    end
  endtask

`ifdef CORE_REFERENCE
  always @(posedge `CORE_REFERENCE)
    if (released && rst_core_n === 1'b1) clock_arrival("clk_core reference", bench_core_edge, core_output_ns);
  always @(posedge `REG_REFERENCE)
    if (released && rst_reg_n === 1'b1) clock_arrival("clk_reg reference", bench_reg_edge, reg_output_ns);
`endif
  always @(posedge `CORE_SYNC_CLOCK)
    if (released && !preloading) clock_arrival("u_core_reset clock", bench_core_edge, core_clock_ns + core_sync_ns);
  always @(posedge `REG_SYNC_CLOCK)
    if (released && !preloading) clock_arrival("u_reg_reset clock", bench_reg_edge, reg_clock_ns + reg_sync_ns);

  // ------------------------------------------------------------
  //  clk_reg monitor
  // ------------------------------------------------------------
  // Edges are counted at the pins as the locked bench counts them: the
  // window runs from the third edge at which the pin is low to the
  // fourth at which it is high again. Acknowledges are counted from a
  // request until the next one. The early rule starts the window at the
  // sample after E1, the first edge at hold1_n that the fall reaches
  // clear of the band.
  event        reg_sampled;
  int          reg_edges       = -1;
  int          reg_low_edges   = 0;
  int          reg_high_edges  = 0;
  bit          reg_acted       = 1'b0;
  bit          reg_window      = 1'b0;
  bit          reg_early       = 1'b0;
  logic        reg_ack_now     = 1'b0;
  logic [31:0] reg_rdata_now;
  logic        reg_ack_before  = 1'b0;
  int          access_acks     = 0;
  int          access_ack_edge = -1;
  int          access_ack_fall = 0;
  logic [31:0] access_rdata;

  always @(posedge bench_reg) begin
    real pin;
    bit  low;
    reg_edges++;
    pin = $realtime + reg_clock_ns;
    low = pin >= reg_fall_at - 0.0005 && pin < reg_rise_at - 0.0005;
    if (pin >= reg_fall_at - 0.0005)
      reg_since_fall++;
    if (low) begin
      reg_high_edges = 0;
      reg_low_edges++;
      if (reg_low_edges >= 2)
        reg_acted = 1'b1;
    end else begin
      reg_low_edges = 0;
      if (reg_acted)
        reg_high_edges++;
    end
    reg_window = reg_acted && (low ? reg_low_edges >= 3 : reg_high_edges <= 4);
    reg_early  = reg_early_edge >= 0 && reg_edges > reg_early_edge && (low || reg_acted);
    if (reg_early_edge < 0 && pin + reg_sync_ns - (reg_fall_at + reg_reset_ns) > early_band_ns - 0.0005)
      reg_early_edge = reg_edges;

    reg_ack_now   = reg_ack;
    reg_rdata_now = reg_rdata;
    if (checks_on) begin
      if (reg_window && reg_ack_now !== 1'b0)
        fail($sformatf("reg_ack %b at clk_reg sample %0d, edge %0d after the rst_reg_n fall", reg_ack_now,
                       reg_edges, reg_since_fall));
      else if (`REG_RESET_OUT !== 1'b1 && reg_ack_now !== 1'b0)
        fail($sformatf("reg_ack %b while the synchronized rst_reg_n is %b", reg_ack_now, `REG_RESET_OUT));
      else if (early_ports && early_armed && reg_early && reg_ack_now !== 1'b0)
        fail_early($sformatf("reg_ack %b at clk_reg sample %0d, %0d after E1, edge %0d after the rst_reg_n fall",
                             reg_ack_now, reg_edges, reg_edges - reg_early_edge, reg_since_fall));
      else if ($isunknown(reg_ack_now))
        fail("reg_ack unknown");
      if (reg_ack_now === 1'b1 && reg_ack_before !== 1'b1) begin
        access_acks++;
        if (access_acks == 1) begin
          access_ack_edge = reg_edges;
          access_ack_fall = reg_since_fall;
          access_rdata    = reg_rdata_now;
        end else begin
          fail($sformatf("access acknowledged %0d times, again at clk_reg sample %0d", access_acks, reg_edges));
        end
      end
    end
    reg_ack_before = reg_ack_now;

    if (reg_acted && !low && reg_high_edges >= 4) begin
      reg_acted = 1'b0;
      reg_high_edges = 0;
    end
    -> reg_sampled;
  end

  // ------------------------------------------------------------
  //  clk_core monitor
  // ------------------------------------------------------------
  event core_sampled;
  int   core_edges      = -1;
  int   core_low_edges  = 0;
  int   core_high_edges = 0;
  bit   core_acted      = 1'b0;
  bit   core_window     = 1'b0;
  bit   core_early      = 1'b0;
  logic in_ready_now    = 1'b0;
  logic out_valid_now   = 1'b0;

  always @(posedge bench_core) begin
    real pin;
    bit  low;
    core_edges++;
    pin = $realtime + core_clock_ns;
    low = pin >= core_fall_at - 0.0005 && pin < core_rise_at - 0.0005;
    if (pin >= core_fall_at - 0.0005)
      core_since_fall++;
    if (low) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges >= 2)
        core_acted = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_acted)
        core_high_edges++;
    end
    core_window = core_acted && (low ? core_low_edges >= 3 : core_high_edges <= 4);
    core_early  = core_early_edge >= 0 && core_edges > core_early_edge && (low || core_acted);
    if (core_early_edge < 0 && pin + core_sync_ns - (core_fall_at + core_reset_ns) > early_band_ns - 0.0005)
      core_early_edge = core_edges;

    in_ready_now  = in_ready;
    out_valid_now = out_valid;
    if (checks_on) begin
      if (core_window && (in_ready_now !== 1'b0 || out_valid_now !== 1'b0))
        fail($sformatf("in_ready %b out_valid %b at clk_core sample %0d, edge %0d after the rst_core_n fall",
                       in_ready_now, out_valid_now, core_edges, core_since_fall));
      else if (`CORE_RESET_OUT !== 1'b1 && (in_ready_now !== 1'b0 || out_valid_now !== 1'b0))
        fail($sformatf("in_ready %b out_valid %b while the synchronized rst_core_n is %b", in_ready_now,
                       out_valid_now, `CORE_RESET_OUT));
      else if (early_ports && early_armed && core_early && (in_ready_now !== 1'b0 || out_valid_now !== 1'b0))
        fail_early($sformatf("in_ready %b out_valid %b at clk_core sample %0d, %0d after E1, edge %0d after the %s",
                             in_ready_now, out_valid_now, core_edges, core_edges - core_early_edge, core_since_fall,
                             "rst_core_n fall"));
      else if ($isunknown({in_ready_now, out_valid_now}))
        fail($sformatf("in_ready %b out_valid %b", in_ready_now, out_valid_now));
    end

    if (core_acted && !low && core_high_edges >= 4) begin
      core_acted = 1'b0;
      core_high_edges = 0;
    end
    -> core_sampled;
  end

  // ------------------------------------------------------------
  //  Performs
  // ------------------------------------------------------------
  // access_ack rises at every perform. The perform edge is the clk_core
  // pin edge whose clock reached that register.
  int  performs       = 0;
  real perform_at     = -1.0;
  real perform_lag    = 0.0;
  real core_pin_at    = 0.0;
  real core_pin_prior = 0.0;
  real ack_clock_at   = 0.0;

  always @(posedge clk_core) begin
    core_pin_prior = core_pin_at;
    core_pin_at    = $realtime;
  end

  always @(posedge `ACCESS_CLOCK) ack_clock_at = $realtime;

  always @(`ACCESS_ACK)
    if (`ACCESS_ACK === `ACCESS_ACK_HIGH && checks_on) begin
      performs++;
      if (performs == 1) begin
        perform_at  = core_pin_at <= ack_clock_at + 0.0005 ? core_pin_at : core_pin_prior;
        perform_lag = ack_clock_at - perform_at;
      end
    end

  function automatic void clear_performs();
    performs   = 0;
    perform_at = -1.0;
  endfunction

  // ------------------------------------------------------------
  //  Register master
  // ------------------------------------------------------------
  localparam logic [11:0] ORIGIN_X    = 12'h000;
  localparam logic [11:0] ORIGIN_Y    = 12'h004;
  localparam logic [11:0] K           = 12'h010;
  localparam logic [11:0] START       = 12'h014;
  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] TILE_CYCLES = 12'h01C;
  localparam logic [31:0] PATTERN     = 32'h0000_A5A5;

  logic [31:0] origin_x = '0;
  logic [31:0] origin_y = '0;

  // The request goes out in the slot of the bench edge just sampled. The
  // master drops it when rst_reg_n falls, as the locked bench does.
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input int limit,
                            output int slot);
    slot            = reg_edges;
    access_acks     = 0;
    access_ack_edge = -1;
    access_ack_fall = 0;
    access_rdata    = 'x;
    reg_we_b        = we;
    reg_addr_b      = addr;
    reg_wdata_b     = wdata;
    reg_req_b       = 1'b1;
    for (int waited = 0; waited < limit && access_acks == 0; waited++) begin
      @(reg_sampled or negedge rst_reg_n);
      if (rst_reg_n !== 1'b1) begin
        reg_req_b = 1'b0;
        return;
      end
    end
    reg_req_b = 1'b0;
    for (int waited = 0; waited < limit && reg_ack_now !== 1'b0; waited++)
      @(reg_sampled);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value);
    int slot;
    @(reg_sampled);
    reg_access(1'b1, addr, value, 40, slot);
    if (access_acks != 1)
      fail($sformatf("write of %h to %h acknowledged %0d times", value, addr, access_acks));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] value);
    int slot;
    @(reg_sampled);
    reg_access(1'b0, addr, 32'd0, 40, slot);
    value = access_rdata;
    if (access_acks != 1)
      fail($sformatf("read of %h acknowledged %0d times", addr, access_acks));
  endtask

  // A clk_core reset returns the engine to idle and the registers to
  // their reset values
  task automatic idle_engine();
    @(core_sampled);
    schedule_core_reset(picoseconds($realtime + period_ns), 4.0 * period_ns);
    fork
      drive_core_reset();
    join_none
    wait_core_reset_over();
    origin_x = '0;
    origin_y = '0;
  endtask

  // The next clk_core rise comes phase_ns after the bench edge of clk_reg
  // that opens the returned slot, where the caller is left
  task automatic align_core(real phase_ns, output int slot);
    @(reg_sampled);
    slot = reg_edges + 1;
    core_align_at = picoseconds(reg_edge(slot) + phase_ns);
    @(reg_sampled);
  endtask

  task automatic wait_reg_reset_over();
    while ($realtime <= reg_rise_at || reg_acted)
      @(reg_sampled);
    repeat (3) @(reg_sampled);
  endtask

  task automatic wait_core_reset_over();
    while ($realtime <= core_rise_at || core_acted)
      @(core_sampled);
    repeat (4) @(core_sampled);
  endtask

  // ------------------------------------------------------------
  //  Steps
  // ------------------------------------------------------------
  string case_names[$];
  int    case_steps[string];
  int    case_failed[string];
  string case_failing[string];

  task automatic step_begin();
    step_open   = 1'b1;
    step_start  = $realtime;
    step_errors = 0;
    step_early  = 0;
    step_first  = "";
  endtask

  task automatic step_end(string name, int index, string where);
    if (!case_steps.exists(name)) begin
      case_names.push_back(name);
      case_steps[name]   = 0;
      case_failed[name]  = 0;
      case_failing[name] = "";
    end
    case_steps[name]++;
    if (step_errors != 0) begin
      case_failed[name]++;
      case_failing[name] = {case_failing[name], $sformatf(" %0d", index)};
      $display("STEP %s %0d %s (%.3f to %.3f ns): FAIL %s%s%s", name, index, where, step_start, $realtime, step_first,
               step_errors > 1 ? $sformatf(", %0d errors in all", step_errors) : "",
               step_early > 0 ? $sformatf(", %0d by the early rule", step_early) : "");
    end else begin
      $display("STEP %s %0d %s (%.3f to %.3f ns): PASS", name, index, where, step_start, $realtime);
    end
    step_open = 1'b0;
  endtask

  // Splits a list at its commas
  function automatic void fields(string text, ref string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // One bound in ps
  function automatic bit bound_ps(string text, output int value);
    real periods;
    int  length;
    length = text.len();
    if (length > 1 && text[length - 1] == "p") begin
      if ($sscanf(text.substr(0, length - 2), "%f", periods) != 1)
        return 1'b0;
      value = int'($floor(periods * period_ns * 1000.0 + 0.5));
      return 1'b1;
    end
    return $sscanf(text, "%d", value) == 1;
  endfunction

  // Offsets in ns from ranges FROM:TO:STEP in ps, sorted, each once
  function automatic void offsets(string ranges, ref real values[$]);
    int    points[$];
    string parts[$];
    string range_text;
    int    from;
    int    to;
    int    step;
    int    first_colon;
    int    second_colon;
    fields(ranges, parts);
    foreach (parts[k]) begin
      range_text   = parts[k];
      first_colon  = -1;
      second_colon = -1;
      for (int i = 0; i < range_text.len(); i++)
        if (range_text[i] == ":") begin
          if (first_colon < 0)
            first_colon = i;
          else if (second_colon < 0)
            second_colon = i;
          else
            second_colon = range_text.len();
        end
      if (first_colon < 1 || second_colon <= first_colon + 1 || second_colon >= range_text.len() - 1 ||
          !bound_ps(range_text.substr(0, first_colon - 1), from) ||
          !bound_ps(range_text.substr(first_colon + 1, second_colon - 1), to) ||
          $sscanf(range_text.substr(second_colon + 1, range_text.len() - 1), "%d", step) != 1 ||
          step <= 0 || to < from)
        $fatal(1, "sweep %s: range %s is not FROM:TO:STEP", ranges, range_text);
      for (int point = from; point <= to; point += step)
        points.push_back(point);
    end
    points.sort();
    values.delete();
    foreach (points[i])
      if (i == 0 || points[i] != points[i - 1])
        values.push_back(points[i] / 1000.0);
    if (limit_steps > 0)
      while (values.size() > limit_steps)
        values.pop_back();
  endfunction

  // ------------------------------------------------------------
  //  Case a: rst_reg_n at its minimum length across the edge at u_reg_reset
  // ------------------------------------------------------------
  // The access is timed so that reg_ack would first be seen at the third
  // sampled edge after the fall when the fall comes just before a pin
  // edge. Under the early rule it comes one edge sooner, at the sample
  // that sees E1, because the rule must find it low there. Every step
  // starts at the same clk_core phase, so that only the fall moves.
  localparam real A_PHASE_NS = 1.0;

  task automatic sweep_a(bit write);
    string name;
    real   points[$];
    int    slot;
    int    latency;
    int    edge_index;
    int    acks;
    int    ack_fall;
    real   fall_at;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] after;

    name = write ? "a.write" : "a.read";
    offsets(a_ranges, points);
    align_core(A_PHASE_NS, slot);
    reg_access(write, write ? ORIGIN_Y : ORIGIN_X, origin_y, 40, slot);
    if (access_acks != 1) begin
      fail($sformatf("%s: the calibration access was acknowledged %0d times", name, access_acks));
      return;
    end
    latency = access_ack_edge - slot;
    $display("CALIBRATION %s: reg_ack first seen %0d clk_reg samples after the request slot", name, latency);

    early_armed = 1'b1;
    foreach (points[index]) begin
      step_begin();
      previous = origin_y;
      value    = 32'(16'h1000 + index);
      align_core(A_PHASE_NS, slot);
      edge_index = slot + latency - (early_ports ? 1 : 2);
      fall_at = picoseconds(reg_pin_edge(edge_index) + reg_sync_ns + points[index]);
      schedule_reg_reset(fall_at, 2.0 * reg_period_ns);
      fork
        drive_reg_reset();
      join_none
      reg_access(write, write ? ORIGIN_Y : ORIGIN_X, value, 40, slot);
      wait_reg_reset_over();
      acks     = access_acks;
      ack_fall = access_ack_fall;
      if (!write && acks == 1 && access_rdata !== origin_x)
        fail($sformatf("read word %h with reg_ack, ORIGIN_X holds %h", access_rdata, origin_x));
      if (write) begin
        read_register(ORIGIN_Y, after);
        if (after !== previous && after !== value)
          fail($sformatf("ORIGIN_Y holds %h after the write of %h, was %h", after, value, previous));
        else if (acks == 1 && after !== value)
          fail($sformatf("acknowledged write of %h left ORIGIN_Y at %h", value, after));
        origin_y = after;
      end
      step_end(name, index, $sformatf("fall %+.3f ns from the u_reg_reset edge (%+.3f ns from the pin edge), %s",
                                      points[index], points[index] + reg_sync_ns,
                                      acks == 0 ? "no reg_ack" : ack_fall == 0 ? "reg_ack seen before the fall" :
                                      $sformatf("reg_ack first seen at edge %0d after the fall", ack_fall)));
    end
    early_armed = 1'b0;
  endtask

  // ------------------------------------------------------------
  //  Case b: rst_core_n at its minimum length across the capture of a read
  // ------------------------------------------------------------
  // Offsets count from the clk_reg pin edge at which reg_rdata takes
  // access_rdata. clk_core is placed so that the fall always comes half
  // a cycle after a clk_core pin edge, so each step moves the core edges
  // that reload access_rdata against that capture edge by its own size.
  //
  // Three registers are read. Each is static at the read and cleared by
  // the reset, so the read must return the old word or 0 and no mix of
  // the two. ORIGIN_X is written with PATTERN through the configuration's
  // gate. STATUS holds BUSY and ERROR, which clk_core sets. A START opens
  // a tile that waits for its first beat and a refused K write sets ERROR,
  // so the step needs no tile to end. TILE_CYCLES holds the count of an
  // ended tile with one point and no query, timed to give 0x5FF (ten bits
  // set). An access at the step's phase before the read finds the capture
  // edge. For STATUS and TILE_CYCLES it also reads the old word, which
  // must match the first step's.
  localparam logic [31:0] STATUS_HELD = 32'h0000_0003;
  localparam logic [31:0] TILE_TARGET = 32'h0000_05FF;
  localparam int          TILE_BITS   = 8;

  // A tile with one point and no query leaves TILE_CYCLES at
  // (I - R) + 1361 + 1, with R the sample that first sees in_ready high
  // and I the sample at which the point transfers. The point is offered
  // at the sample before I.
  task automatic run_tile(string name, output bit ended);
    logic [31:0] status;
    ended = 1'b0;
    write_register(START, 32'd1);
    for (int waited = 0; waited < 400 && in_ready_now !== 1'b1; waited++)
      @(core_sampled);
    if (in_ready_now !== 1'b1) begin
      fail($sformatf("%s: in_ready not high 400 clk_core cycles after START", name));
      return;
    end
    repeat (int'(TILE_TARGET) - 1362 - 1) @(core_sampled);
    in_valid_b = 1'b1;
    in_data_b  = {16'd0, 16'd3, 16'd2, 16'd1};
    in_query_b = 1'b0;
    in_last_b  = 1'b1;
    @(core_sampled);
    in_valid_b = 1'b0;
    in_last_b  = 1'b0;
    if (in_ready_now !== 1'b1) begin
      fail($sformatf("%s: in_ready %b when the point was offered", name, in_ready_now));
      return;
    end
    // BUSY falls 1231 clk_core cycles after the beat
    repeat (1231) @(core_sampled);
    for (int reads = 0; reads < 40; reads++) begin
      read_register(STATUS, status);
      if (status[0] === 1'b0)
        break;
    end
    if (status !== 32'h0000_0010) begin
      fail($sformatf("%s: STATUS %h after the tile, DONE expected alone", name, status));
      return;
    end
    ended = 1'b1;
  endtask

  function automatic int ones(logic [31:0] value);
    ones = 0;
    for (int i = 0; i < 32; i++)
      ones += value[i] === 1'b1;
  endfunction

  task automatic sweep_b(int which);
    string       name;
    string       register;
    logic [11:0] addr;
    real         points[$];
    int          slot;
    int          latency;
    int          probe_latency;
    real         phase;
    real         fall_at;
    bit          ready;
    logic [31:0] old;
    logic [31:0] reference;
    logic [31:0] value;

    case (which)
      0: begin name = "b.origin_x";    register = "ORIGIN_X";    addr = ORIGIN_X;    offsets(b_ranges, points); end
      1: begin name = "b.status";      register = "STATUS";      addr = STATUS;
               offsets(b_status_ranges.len() ? b_status_ranges : b_ranges, points); end
      default: begin name = "b.tile_cycles"; register = "TILE_CYCLES"; addr = TILE_CYCLES;
               offsets(b_cycles_ranges.len() ? b_cycles_ranges : b_ranges, points); end
    endcase
    align_core(A_PHASE_NS, slot);
    reg_access(1'b1, ORIGIN_X, PATTERN, 40, slot);
    if (access_acks != 1) begin
      fail($sformatf("%s: the calibration write was acknowledged %0d times", name, access_acks));
      return;
    end
    origin_x = PATTERN;
    latency = access_ack_edge - slot;
    $display("CALIBRATION %s: reg_ack first seen %0d clk_reg samples after the request slot", name, latency);

    reference = 'x;
    foreach (points[index]) begin
      step_begin();
      phase = (latency - 1) * reg_period_ns + reg_clock_ns + points[index] - core_clock_ns - 0.5 * period_ns - 1.0;
      phase = picoseconds(1.0 + phase - period_ns * $floor(phase / period_ns));

      // The old word, and the capture edge at this phase
      ready = 1'b1;
      if (which == 1) begin
        write_register(START, 32'd1);
        write_register(K, 32'd0);
      end else if (which == 2) begin
        run_tile(name, ready);
      end
      if (ready) begin
        align_core(phase, slot);
        if (which == 0) begin
          reg_access(1'b1, ORIGIN_X, PATTERN, 40, slot);
          old = PATTERN;
        end else begin
          reg_access(1'b0, addr, 32'd0, 40, slot);
          old = access_rdata;
        end
        probe_latency = access_ack_edge - slot;
        if (access_acks != 1) begin
          fail($sformatf("%s of %s acknowledged %0d times", which == 0 ? "write" : "read", register, access_acks));
          ready = 1'b0;
        end else if (which == 1 && old !== STATUS_HELD) begin
          fail($sformatf("STATUS reads %h before the reset, BUSY and ERROR (%h) expected", old, STATUS_HELD));
          ready = 1'b0;
        end else if (which == 2 && $isunknown(reference)) begin
          reference = old;
          $display("port: %s: TILE_CYCLES holds %h (%0d) after the tile, %0d bits set", name, old, old, ones(old));
          if (old !== TILE_TARGET)
            fail($sformatf("TILE_CYCLES reads %h after a tile timed for %h", old, TILE_TARGET));
          if (ones(old) < TILE_BITS) begin
            fail($sformatf("TILE_CYCLES reads %h, fewer than %0d bits set", old, TILE_BITS));
            ready = 1'b0;
          end
        end else if (which == 2 && old !== reference) begin
          fail($sformatf("TILE_CYCLES reads %h before the reset, %h in the first step", old, reference));
          ready = 1'b0;
        end
      end
      if (!ready) begin
        idle_engine();
        step_end(name, index, $sformatf("fall %+.3f ns from the capture edge at the pins, %s not prepared",
                                        points[index], register));
        continue;
      end

      align_core(phase, slot);
      fall_at = picoseconds(reg_pin_edge(slot + probe_latency - 1) + points[index]);
      if (fall_at < $realtime + 0.01)
        $fatal(1, "%s: the fall %.3f ns from the capture edge comes before its step", name, points[index]);
      schedule_core_reset(fall_at, 4.0 * period_ns);
      fork
        drive_core_reset();
      join_none
      reg_access(1'b0, addr, 32'd0, 60, slot);
      wait_core_reset_over();
      value = access_rdata;
      if (access_acks != 1)
        fail($sformatf("read of %s acknowledged %0d times", register, access_acks));
      else if (value !== old && value !== 32'd0)
        fail($sformatf("read %s word %h, neither %h before the reset nor the reset value 0", register, value, old));
      origin_x = 32'd0;
      origin_y = 32'd0;
      step_end(name, index, $sformatf("fall %+.3f ns from the capture edge at the pins, %s", points[index],
                                      access_acks == 0 ? "no reg_ack" :
                                      $sformatf("read %h of %h seen %0d samples after the slot", value, old,
                                                access_ack_edge - slot)));
    end
  endtask

  // ------------------------------------------------------------
  //  Case c: rst_core_n across the edge at u_core_reset
  // ------------------------------------------------------------
  // in_ready is held high by an open ingest, out_valid by a record that
  // out_ready leaves waiting
  task automatic open_ingest();
    write_register(START, 32'd1);
    for (int waited = 0; waited < 400 && in_ready_now !== 1'b1; waited++)
      @(core_sampled);
    if (in_ready_now !== 1'b1)
      fail("in_ready not high 400 clk_core cycles after START");
  endtask

  task automatic offer_record();
    logic [63:0] beats[$];
    for (int point = 0; point < 8; point++)
      beats.push_back({16'd0, 16'(point % 4), 16'(point / 2), 16'(point)});
    for (int query = 0; query < 4; query++)
      beats.push_back({16'(query + 1), 16'(query), 16'(3 - query), 16'(query * 2)});
    open_ingest();
    @(core_sampled);
    foreach (beats[index]) begin
      in_valid_b = 1'b1;
      in_data_b  = beats[index];
      in_query_b = index >= 8;
      in_last_b  = index == beats.size() - 1;
      do
        @(core_sampled);
      while (in_ready_now !== 1'b1);
    end
    in_valid_b = 1'b0;
    in_last_b  = 1'b0;
    for (int waited = 0; waited < 8000 && out_valid_now !== 1'b1; waited++)
      @(core_sampled);
    if (out_valid_now !== 1'b1)
      fail("no record offered 8000 clk_core cycles after in_last");
  endtask

  task automatic sweep_c(bit record);
    string name;
    real   points[$];
    real   fall_at;
    logic  held;

    name = record ? "c.out_valid" : "c.in_ready";
    offsets(c_ranges, points);
    early_armed = 1'b1;
    foreach (points[index]) begin
      step_begin();
      if (record)
        offer_record();
      else
        open_ingest();
      repeat (2) @(core_sampled);
      fall_at = picoseconds($realtime + 3.0 * period_ns + core_clock_ns + core_sync_ns + points[index]);
      schedule_core_reset(fall_at, 4.0 * period_ns);
      fork
        drive_core_reset();
      join_none
      do
        @(core_sampled);
      while (core_since_fall < 1);
      held = record ? out_valid_now : in_ready_now;
      wait_core_reset_over();
      step_end(name, index, $sformatf("fall %+.3f ns from the u_core_reset edge (%+.3f ns from the pin edge), %s",
                                      points[index], points[index] + core_sync_ns,
                                      $sformatf("%s %b before it", record ? "out_valid" : "in_ready", held)));
    end
    early_armed = 1'b0;
  endtask

  // ------------------------------------------------------------
  //  Case d: rst_reg_n at its minimum length just after a perform
  // ------------------------------------------------------------
  // The fall comes after the clk_core edge at which the clk_core half
  // performs a write, well before reg_ack can follow. That half is reset
  // from the same pin and must not see the old request when its reset is
  // released, or it performs the write again. A second START finds the
  // engine busy and sets ERROR. A second configuration write leaves the
  // same word, so only the count of performs shows it. Because the bench's
  // clocks keep one relation, the sweep is repeated at each phase in
  // d_phases. clk_core's edges are moved later against clk_reg's by that
  // fraction of its period, and each phase calibrates its perform edge.
  task automatic sweep_d(bit start);
    string name;
    real   points[$];
    real   fractions[$];
    real   phase_ns;
    real   relation;
    string at_phase;
    int    step;
    int    slot;
    int    count;
    real   perform_delay;
    real   expected;
    real   first;
    real   fall_at;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] after;

    name = start ? "d.start" : "d.config";
    offsets(d_ranges, points);
    phases(fractions);
    if (start) begin
      read_register(STATUS, after);
      if (after !== 32'd0)
        fail($sformatf("d.start: STATUS reads %h before the sweep, the engine is not idle", after));
    end

    // One sweep a phase
    step = 0;
    foreach (fractions[phase]) begin
      phase_ns = picoseconds(A_PHASE_NS + fractions[phase] * period_ns);
      relation = phase_ns + core_clock_ns - reg_clock_ns;
      relation = picoseconds(relation - period_ns * $floor(relation / period_ns));
      at_phase = $sformatf("phase %.3f (clk_core pin edges %.3f ns after clk_reg's)", fractions[phase], relation);
      align_core(phase_ns, slot);
      clear_performs();
      reg_access(1'b1, ORIGIN_Y, origin_y, 40, slot);
      if (access_acks != 1 || performs != 1) begin
        fail($sformatf("%s: the calibration write at %s was acknowledged %0d times and performed %0d times", name,
                       at_phase, access_acks, performs));
        continue;
      end
      perform_delay = picoseconds(perform_at - reg_edge(slot));
      $display("CALIBRATION %s: %s, performed at the clk_core pin edge %.3f ns after the request slot, %s", name,
               at_phase, perform_delay, $sformatf("access_ack clocked %.3f ns after that edge", perform_lag));

      foreach (points[index]) begin
        step_begin();
        previous = origin_y;
        value    = start ? 32'd1 : 32'(16'h2000 + step);
        align_core(phase_ns, slot);
        expected = picoseconds(reg_edge(slot) + perform_delay);
        fall_at  = picoseconds(expected + points[index]);
        schedule_reg_reset(fall_at, 2.0 * reg_period_ns);
        fork
          drive_reg_reset();
        join_none
`ifndef CORE_REFERENCE
        // The request that the clk_core half sees falls with the pin
        fork
          begin
            wait (rst_reg_n === 1'b0);
            #(4.0 * period_ns);
            if (dut.u_csr.req_sync !== 1'b0)
              fail("the clk_core half still sees the request four clk_core cycles after rst_reg_n fell");
          end
        join_none
`endif
        clear_performs();
        reg_access(1'b1, start ? START : ORIGIN_Y, value, 40, slot);
        wait_reg_reset_over();
        repeat (8) @(reg_sampled);

        count = performs;
        first = perform_at;
        if (count == 0)
          fail("write not performed");
        else if (first < expected - 0.0005 || first > expected + 0.0005)
          fail($sformatf("write performed at the clk_core pin edge %.3f ns, %+.3f ns from the calibrated one", first,
                         first - expected));
        if (count > 1)
          fail($sformatf("write performed %0d times", count));
        if (start) begin
          read_register(STATUS, after);
          if (after[1] !== 1'b0)
            fail($sformatf("STATUS %h after one START, ERROR set", after));
          else if (after !== 32'd1)
            fail($sformatf("STATUS %h after one START, BUSY expected alone", after));
          idle_engine();
        end else begin
          read_register(ORIGIN_Y, after);
          if (after !== previous && after !== value)
            fail($sformatf("ORIGIN_Y holds %h after the write of %h, was %h", after, value, previous));
          origin_y = after;
        end
        step_end(name, step, $sformatf("%s, fall %+.3f ns from the perform edge at the pins, %s %s %h", at_phase,
                                       points[index], $sformatf("performed %0d times,", count),
                                       start ? "STATUS" : "ORIGIN_Y", after));
        step++;
      end
    end
  endtask

  // Phases of case d
  function automatic void phases(ref real values[$]);
    string parts[$];
    real   fraction;
    fields(d_phases, parts);
    values.delete();
    foreach (parts[k]) begin
      if ($sscanf(parts[k], "%f", fraction) != 1 || fraction < 0.0 || fraction >= 1.0)
        $fatal(1, "d_phases %s: %s is not a fraction from 0 up to 1", d_phases, parts[k]);
      values.push_back(fraction);
    end
  endfunction

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  function automatic bit wanted(string name);
    for (int i = 0; i + name.len() <= cases.len(); i++)
      if (cases.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] value;
    int          failed;
    int          steps;

    // The design's assertions wait until both synchronized resets have
    // reached the logic
    $assertoff;
    wait (released);

    // Power-on, both pins low from the start and released mid-cycle
    repeat (4) @(reg_sampled);
    reg_rise_at  = picoseconds(reg_pin_edge(reg_edges + 1) + 5.0);
    core_rise_at = reg_rise_at;
    #(reg_rise_at - $realtime);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(reg_sampled);
    $asserton;
    checks_on = 1'b1;

    // Configuration
    origin_x = PATTERN;
    origin_y = 32'h0000_1234;
    write_register(ORIGIN_X, origin_x);
    write_register(ORIGIN_Y, origin_y);
    read_register(ORIGIN_X, value);
    if (value !== origin_x)
      fail($sformatf("ORIGIN_X reads %h after the write of %h", value, origin_x));
    read_register(ORIGIN_Y, value);
    if (value !== origin_y)
      fail($sformatf("ORIGIN_Y reads %h after the write of %h", value, origin_y));
    $display("port: configured at %.1f ns, sweeps %s", $realtime, cases);

    if (wanted("a")) begin
      sweep_a(1'b0);
      sweep_a(1'b1);
    end
    if (wanted("b")) begin
      sweep_b(0);
      sweep_b(1);
      sweep_b(2);
    end
    if (wanted("c")) begin
      sweep_c(1'b0);
      sweep_c(1'b1);
    end
    if (wanted("d")) begin
      sweep_d(1'b0);
      sweep_d(1'b1);
    end

    // Summary
    failed = 0;
    steps  = 0;
    foreach (case_names[i]) begin
      steps  += case_steps[case_names[i]];
      failed += case_failed[case_names[i]];
      $display("CASE %s: %0d steps, %0d failed%s", case_names[i], case_steps[case_names[i]],
               case_failed[case_names[i]], case_failed[case_names[i]] ? {":", case_failing[case_names[i]]} : "");
    end
    $display("port: %0d clock arrivals checked, %0d off their place; %0d errors outside the steps%s", edge_checks,
             edge_misses, setup_errors, setup_errors ? {", first: ", setup_first} : "");
    if (steps == 0 || failed != 0 || edge_checks == 0 || edge_misses != 0 || setup_errors != 0)
      $display("PORT FAIL %0d of %0d steps failed", failed, steps);
    else
      $display("PORT PASS %0d steps", steps);
    $finish;
  end

endmodule

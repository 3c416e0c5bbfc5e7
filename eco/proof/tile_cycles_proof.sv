// ==============================================================
//  tile_cycles_proof.sv   properties of TILE_CYCLES on csr
// ==============================================================
// Every input of csr is free, and so is the count's own initial value,
// so the top of the range is part of the proof although no simulation
// reaches it. An accepted START shows as the csr output start one step
// later, and a reset as rst_n low at the edge.

module tile_cycles_proof (
  input wire        clk,
  input wire        rst_n,
  input wire        handshake_rst_n,
  input wire        scan_en,
  input wire        access_req,
  input wire        access_we,
  input wire [11:0] access_addr,
  input wire [31:0] access_wdata,
  input wire        tile_end,
  input wire        point_overflow,
  input wire        query_overflow
);

  wire        start;
  wire        perform;
  wire [31:0] access_rdata;
  wire [31:0] count;
  wire        busy;

  tile_cycles_observe u_observe (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .access_req      (access_req),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .tile_end        (tile_end),
    .point_overflow  (point_overflow),
    .query_overflow  (query_overflow),
    .start           (start),
    .perform         (perform),
    .access_rdata    (access_rdata),
    .count           (count),
    .busy            (busy)
  );

  // values at the previous edge
  reg        past_valid = 1'b0;
  reg [31:0] past_count;
  reg        past_busy;
  reg        past_rst_n;
  reg        past_read;

  always @(posedge clk) begin
    past_valid <= 1'b1;
    past_count <= count;
    past_busy  <= busy;
    past_rst_n <= rst_n;
    past_read  <= perform && !access_we && access_addr == 12'h01C;
  end

  always @(posedge clk) begin
    if (past_valid) begin
      if (!past_rst_n || start)
        reset_or_start_clears: assert (count == 32'd0);
      if (past_rst_n && !start && past_count == 32'hFFFF_FFFF)
        saturates: assert (count == 32'hFFFF_FFFF);
      if (past_rst_n && !start && past_busy && past_count != 32'hFFFF_FFFF)
        counts_busy_edges: assert (count == past_count + 32'd1);
      if (past_rst_n && !start && !past_busy)
        holds_while_idle: assert (count == past_count);
      if (past_read && past_rst_n)
        read_returns_count: assert (access_rdata == past_count);
      reach_top: cover (past_rst_n && !start && past_count == 32'hFFFF_FFFF && busy);
    end
  end

endmodule

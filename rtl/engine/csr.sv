// ==============================================================
//  csr.sv   registers and clk_core half of the handshake
// ==============================================================

module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,

  // Crossing from clk_reg
  input  logic        access_req,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  // Tile control and status
  output logic        start,
  input  logic        tile_end,
  input  logic        point_overflow,
  input  logic        query_overflow,

  // Configuration captured at START
  output logic [15:0] cfg_origin_x,
  output logic [15:0] cfg_origin_y,
  output logic [15:0] cfg_origin_z,
  output logic [3:0]  cfg_shift,
  output logic [4:0]  cfg_k
);

  // Register map
  localparam logic [11:0] ADDR_ORIGIN_X   = 12'h000;
  localparam logic [11:0] ADDR_ORIGIN_Y   = 12'h004;
  localparam logic [11:0] ADDR_ORIGIN_Z   = 12'h008;
  localparam logic [11:0] ADDR_CELL_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_K          = 12'h010;
  localparam logic [11:0] ADDR_START      = 12'h014;
  localparam logic [11:0] ADDR_STATUS     = 12'h018;

  // ------------------------------------------------------------
  //  Handshake, reset by the clk_reg reset only
  // ------------------------------------------------------------
  // The access waits while the registers are in reset, so a pending
  // access is performed once after rst_n is released.
  logic req_sync;
  logic perform;

  sync_2ff u_req_sync (
    .clk      (clk),
    .data_in  (access_req),
    .data_out (req_sync)
  );

  assign perform = req_sync && !access_ack && rst_n && handshake_rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!req_sync) begin
      access_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  //  Decode
  // ------------------------------------------------------------
  logic write;
  logic write_origin_x;
  logic write_origin_y;
  logic write_origin_z;
  logic write_shift;
  logic write_k;
  logic write_start;
  logic write_status;
  logic k_in_range;

  assign write          = perform && access_we;
  assign write_origin_x = write && (access_addr == ADDR_ORIGIN_X);
  assign write_origin_y = write && (access_addr == ADDR_ORIGIN_Y);
  assign write_origin_z = write && (access_addr == ADDR_ORIGIN_Z);
  assign write_shift    = write && (access_addr == ADDR_CELL_SHIFT);
  assign write_k        = write && (access_addr == ADDR_K);
  assign write_start    = write && (access_addr == ADDR_START) && access_wdata[0];
  assign write_status   = write && (access_addr == ADDR_STATUS);
  assign k_in_range     = (access_wdata >= 32'd1) && (access_wdata <= 32'd16);

  // ------------------------------------------------------------
  //  Configuration registers
  // ------------------------------------------------------------
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;
  logic [3:0]  shift;
  logic [4:0]  k;
  logic        config_load;
  logic        config_clk;

  assign config_load = write_origin_x || write_origin_y || write_origin_z || write_shift || (write_k && k_in_range);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
      origin_z <= '0;
      shift    <= '0;
      k        <= 5'd16;
    end else begin
      if (write_origin_x) begin
        origin_x <= access_wdata[15:0];
      end
      if (write_origin_y) begin
        origin_y <= access_wdata[15:0];
      end
      if (write_origin_z) begin
        origin_z <= access_wdata[15:0];
      end
      if (write_shift) begin
        shift <= access_wdata[3:0];
      end
      if (write_k && k_in_range) begin
        k <= access_wdata[4:0];
      end
    end
  end

  // ------------------------------------------------------------
  //  Status
  // ------------------------------------------------------------
  logic busy;
  logic error;
  logic point_overflow_seen;
  logic query_overflow_seen;
  logic done;
  logic start_accept;

  assign start_accept = write_start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy                <= 1'b0;
      error               <= 1'b0;
      point_overflow_seen <= 1'b0;
      query_overflow_seen <= 1'b0;
      done                <= 1'b0;
      start               <= 1'b0;
    end else begin
      start <= start_accept;

      if (start_accept) begin
        busy <= 1'b1;
      end else if (tile_end) begin
        busy <= 1'b0;
      end

      if ((write_start && busy) || (write_k && !k_in_range)) begin
        error <= 1'b1;
      end else if (write_status && access_wdata[1]) begin
        error <= 1'b0;
      end

      if (start_accept) begin
        point_overflow_seen <= 1'b0;
        query_overflow_seen <= 1'b0;
        done                <= 1'b0;
      end else begin
        if (point_overflow) begin
          point_overflow_seen <= 1'b1;
        end
        if (query_overflow) begin
          query_overflow_seen <= 1'b1;
        end
        if (tile_end) begin
          done <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  //  Configuration of the running tile
  // ------------------------------------------------------------
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      cfg_origin_x <= '0;
      cfg_origin_y <= '0;
      cfg_origin_z <= '0;
      cfg_shift    <= '0;
      cfg_k        <= 5'd16;
    end else begin
      cfg_origin_x <= origin_x;
      cfg_origin_y <= origin_y;
      cfg_origin_z <= origin_z;
      cfg_shift    <= shift;
      cfg_k        <= k;
    end
  end

  // ------------------------------------------------------------
  //  Read data, held for the clk_reg side
  // ------------------------------------------------------------
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (access_addr)
      ADDR_ORIGIN_X:   read_value = {16'd0, origin_x};
      ADDR_ORIGIN_Y:   read_value = {16'd0, origin_y};
      ADDR_ORIGIN_Z:   read_value = {16'd0, origin_z};
      ADDR_CELL_SHIFT: read_value = {28'd0, shift};
      ADDR_K:          read_value = {27'd0, k};
      ADDR_STATUS:     read_value = {27'd0, done, query_overflow_seen, point_overflow_seen, error, busy};
      default:         read_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // Each request is performed exactly once
  assert property (@(posedge clk) disable iff (handshake_rst_n !== 1'b1)
    perform |=> !perform);

  assert property (@(posedge clk) disable iff (handshake_rst_n !== 1'b1)
    access_ack |-> !perform);

endmodule

// ==============================================================
//  ingest.sv   input slice, raw memories and point counts
// ==============================================================

module ingest (
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_query,
  input  logic        in_last,

  // Tile control
  input  logic        open,
  output logic        done,
  output logic [10:0] point_total,
  output logic [8:0]  query_total,
  output logic        point_overflow,
  output logic        query_overflow,

  // Tile configuration
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] origin_z,
  input  logic [3:0]  shift,

  // Counts memory
  output logic        count_read_enable,
  output logic [6:0]  count_read_address,
  input  logic [63:0] count_read_data,
  output logic        count_write_enable,
  output logic [6:0]  count_write_address,
  output logic [63:0] count_write_data,

  // Raw point reads for the scatter
  input  logic        point_read_enable,
  input  logic [9:0]  point_read_index,
  output logic        point_return_valid,
  output logic [9:0]  point_return_index,
  output logic [63:0] point_return_data,

  // Raw query reads for the query build
  input  logic        query_read_enable,
  input  logic [7:0]  query_read_index,
  output logic        query_return_valid,
  output logic [63:0] query_return_data
);

  import knn_pkg::*;

  localparam int DRAIN_CYCLES = 8;

  // ------------------------------------------------------------
  //  Input slice
  // ------------------------------------------------------------
  // The stages behind the slice never stall, so the slice is a single
  // pin register and in_ready only closes after the last beat.
  logic        ready_q;
  logic        accept;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_query;
  logic        beat_last;
  logic        open_q;

  assign in_ready = ready_q && rst_n;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (open && !open_q) begin
      ready_q <= 1'b1;
    end else if (accept && in_last) begin
      ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= in_data;
    beat_query <= in_query;
    beat_last  <= in_last;
  end

  // ------------------------------------------------------------
  //  Arrival indices and overflow
  // ------------------------------------------------------------
  logic [10:0] point_count;
  logic [8:0]  query_count;
  logic        point_keep;
  logic        query_keep;

  assign point_keep = beat_valid && !beat_query && !point_count[10];
  assign query_keep = beat_valid && beat_query && !query_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_count <= '0;
      query_count <= '0;
    end else if (open && !open_q) begin
      point_count <= '0;
      query_count <= '0;
    end else begin
      if (point_keep) begin
        point_count <= point_count + 11'd1;
      end
      if (query_keep) begin
        query_count <= query_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_overflow <= 1'b0;
      query_overflow <= 1'b0;
    end else begin
      point_overflow <= beat_valid && !beat_query && point_count[10];
      query_overflow <= beat_valid && beat_query && query_count[8];
    end
  end

  assign point_total = point_count;
  assign query_total = query_count;

  // ------------------------------------------------------------
  //  Quantize
  // ------------------------------------------------------------
  logic        cell_valid;
  logic [8:0]  grid_cell;
  logic [63:0] cell_word;
  logic [11:0] cell_side;
  logic        cell_point;
  logic        cell_query;
  logic [9:0]  cell_index;

  quantize #(
    .SIDE_W (12)
  ) u_quantize (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (point_keep || query_keep),
    .in_word   (beat_data),
    .in_side   ({point_keep, query_keep, beat_query ? {2'b00, query_count[7:0]} : point_count[9:0]}),
    .origin_x  (origin_x),
    .origin_y  (origin_y),
    .origin_z  (origin_z),
    .shift     (shift),
    .out_valid (cell_valid),
    .out_cell  (grid_cell),
    .out_word  (cell_word),
    .out_side  (cell_side)
  );

  assign cell_point = cell_valid && cell_side[11];
  assign cell_query = cell_valid && cell_side[10];
  assign cell_index = cell_side[9:0];

  // ------------------------------------------------------------
  //  Point counts
  // ------------------------------------------------------------
  logic count_idle;

  count_update #(
    .PAYLOAD_W (1)
  ) u_count (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (cell_point),
    .req_cell          (grid_cell),
    .req_payload       (1'b0),
    .mem_read_enable   (count_read_enable),
    .mem_read_address  (count_read_address),
    .mem_read_data     (count_read_data),
    .mem_write_enable  (count_write_enable),
    .mem_write_address (count_write_address),
    .mem_write_data    (count_write_data),
    .result_valid      (),
    .result_count      (),
    .result_payload    (),
    .idle              (count_idle)
  );

  // ------------------------------------------------------------
  //  Raw point memories
  // ------------------------------------------------------------
  // A stored point carries its cell in the tag field, so the scatter
  // needs no second quantizer.
  logic [3:0]  point_bank_enable;
  logic        point_write;
  logic [7:0]  point_address;
  logic [63:0] point_write_data;
  logic [63:0] point_read_data [4];
  logic        point_read_q;
  logic        point_return_q;
  logic [9:0]  point_index_q;
  logic [9:0]  point_return_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_bank_enable <= '0;
      point_write       <= 1'b0;
      point_read_q      <= 1'b0;
      point_return_q    <= 1'b0;
    end else begin
      point_bank_enable <= '0;
      if (cell_point) begin
        point_bank_enable[cell_index[9:8]] <= 1'b1;
      end else if (point_read_enable) begin
        point_bank_enable[point_read_index[9:8]] <= 1'b1;
      end
      point_write    <= cell_point;
      point_read_q   <= point_read_enable && !cell_point;
      point_return_q <= point_read_q;
    end
  end

  always_ff @(posedge clk) begin
    point_address        <= cell_point ? cell_index[7:0] : point_read_index[7:0];
    point_write_data     <= {7'd0, grid_cell, cell_word[47:0]};
    point_index_q        <= point_read_index;
    point_return_index_q <= point_index_q;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_point_bank
    sram_sp_256x64 u_point_mem (
      .clk          (clk),
      .enable       (point_bank_enable[bank] && rst_n),
      .write_enable (point_write),
      .address      (point_address),
      .write_data   (point_write_data),
      .read_data    (point_read_data[bank])
    );
  end

  assign point_return_valid = point_return_q;
  assign point_return_index = point_return_index_q;
  assign point_return_data  = point_read_data[point_return_index_q[9:8]];

  // ------------------------------------------------------------
  //  Raw query memory
  // ------------------------------------------------------------
  logic        query_enable;
  logic        query_write;
  logic [7:0]  query_address;
  logic [63:0] query_write_data;
  logic        query_read_q;
  logic        query_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_enable   <= 1'b0;
      query_write    <= 1'b0;
      query_read_q   <= 1'b0;
      query_return_q <= 1'b0;
    end else begin
      query_enable   <= cell_query || query_read_enable;
      query_write    <= cell_query;
      query_read_q   <= query_read_enable && !cell_query;
      query_return_q <= query_read_q;
    end
  end

  always_ff @(posedge clk) begin
    query_address    <= cell_query ? cell_index[7:0] : query_read_index;
    query_write_data <= cell_word;
  end

  sram_sp_256x64 u_query_mem (
    .clk          (clk),
    .enable       (query_enable && rst_n),
    .write_enable (query_write),
    .address      (query_address),
    .write_data   (query_write_data),
    .read_data    (query_return_data)
  );

  assign query_return_valid = query_return_q;

  // ------------------------------------------------------------
  //  End of ingest
  // ------------------------------------------------------------
  // The last beat leaves the pipeline a fixed number of cycles after its
  // transfer, so done is a count from the in_last handshake.
  logic       draining;
  logic [3:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_count <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      if (accept && in_last) begin
        draining    <= 1'b1;
        drain_count <= 4'(DRAIN_CYCLES);
      end else if (draining) begin
        drain_count <= drain_count - 4'd1;
        if (drain_count == 4'd0) begin
          draining <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // Ingest writes and build reads never share a raw memory cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(cell_valid && (point_read_enable || query_read_enable)));

  // The counts pipeline is empty when done is raised
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    done |-> (count_idle && !cell_valid && !beat_valid));

  // No beat is taken outside the ingest phase
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> open);

endmodule

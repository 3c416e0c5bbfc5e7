// ==============================================================
//  build.sv   tile sequence, prefix sums and cell-order scatter
// ==============================================================

module build (
  input  logic        clk,
  input  logic        rst_n,

  // Tile control
  input  logic        start,
  output logic        search_start,
  input  logic        tile_end,

  // Tile configuration
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] origin_z,
  input  logic [3:0]  shift,

  // Ingest
  output logic        ingest_open,
  input  logic        ingest_done,
  input  logic [10:0] point_total,
  input  logic [8:0]  query_total,

  input  logic        ingest_read_enable,
  input  logic [6:0]  ingest_read_address,
  input  logic        ingest_write_enable,
  input  logic [6:0]  ingest_write_address,
  input  logic [63:0] ingest_write_data,
  output logic [63:0] count_read_data,

  output logic        point_read_enable,
  output logic [9:0]  point_read_index,
  input  logic        point_return_valid,
  input  logic [9:0]  point_return_index,
  input  logic [63:0] point_return_data,

  output logic        query_read_enable,
  output logic [7:0]  query_read_index,
  input  logic        query_return_valid,
  input  logic [63:0] query_return_data,

  // Scatter broadcast
  output logic        sc_valid,
  output logic        sc_offset,
  output logic [9:0]  sc_addr,
  output logic [63:0] sc_data,

  // Sorted query memory
  output logic        sorted_write_enable,
  output logic [7:0]  sorted_write_address,
  output logic [63:0] sorted_write_data
);

  import knn_pkg::*;

  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_CLEAR,
    PH_INGEST,
    PH_POINT_PREFIX,
    PH_POINT_SCATTER,
    PH_QUERY_CLEAR,
    PH_QUERY_COUNT,
    PH_QUERY_PREFIX,
    PH_QUERY_SCATTER,
    PH_SEARCH
  } phase_t;

  phase_t      phase;
  logic        tile_active;
  logic [10:0] step;
  logic [10:0] read_total;
  logic        reading;
  logic        draining;
  logic [3:0]  drain_count;
  logic        drain_end;
  logic        prefix_start;
  logic        prefix_done;

  // ------------------------------------------------------------
  //  Phase sequence
  // ------------------------------------------------------------
  assign read_total = (phase == PH_POINT_SCATTER) ? point_total : {2'b00, query_total};
  assign reading    = (phase == PH_POINT_SCATTER || phase == PH_QUERY_COUNT || phase == PH_QUERY_SCATTER)
                      && !draining && (step != read_total);
  assign drain_end  = draining && (drain_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= PH_CLEAR;
      tile_active  <= 1'b0;
      step         <= '0;
      draining     <= 1'b0;
      drain_count  <= '0;
      prefix_start <= 1'b0;
      search_start <= 1'b0;
    end else begin
      prefix_start <= 1'b0;
      search_start <= 1'b0;

      if (start) begin
        phase       <= PH_CLEAR;
        tile_active <= 1'b1;
        step        <= '0;
      end else begin
        case (phase)
          PH_CLEAR,
          PH_QUERY_CLEAR: begin
            step <= step + 11'd1;
            if (step[6:0] == 7'd127) begin
              step <= '0;
              if (phase == PH_QUERY_CLEAR) begin
                phase <= PH_QUERY_COUNT;
              end else if (tile_active) begin
                phase <= PH_INGEST;
              end else begin
                phase <= PH_IDLE;
              end
            end
          end

          PH_INGEST: begin
            if (ingest_done) begin
              phase        <= PH_POINT_PREFIX;
              prefix_start <= 1'b1;
            end
          end

          PH_POINT_PREFIX,
          PH_QUERY_PREFIX: begin
            if (prefix_done) begin
              phase <= (phase == PH_POINT_PREFIX) ? PH_POINT_SCATTER : PH_QUERY_SCATTER;
              step  <= '0;
            end
          end

          PH_POINT_SCATTER,
          PH_QUERY_COUNT,
          PH_QUERY_SCATTER: begin
            if (reading) begin
              step <= step + 11'd1;
            end else if (!draining) begin
              draining    <= 1'b1;
              drain_count <= 4'(DRAIN_CYCLES);
            end else if (!drain_end) begin
              drain_count <= drain_count - 4'd1;
            end else begin
              draining <= 1'b0;
              step     <= '0;
              case (phase)
                PH_POINT_SCATTER: begin
                  phase <= PH_QUERY_CLEAR;
                end
                PH_QUERY_COUNT: begin
                  phase        <= PH_QUERY_PREFIX;
                  prefix_start <= 1'b1;
                end
                default: begin
                  phase        <= PH_SEARCH;
                  search_start <= 1'b1;
                end
              endcase
            end
          end

          PH_SEARCH: begin
            if (tile_end) begin
              phase       <= PH_IDLE;
              tile_active <= 1'b0;
            end
          end

          default: begin
            phase <= PH_IDLE;
          end
        endcase
      end
    end
  end

  assign ingest_open = (phase == PH_INGEST);

  // ------------------------------------------------------------
  //  Raw memory reads
  // ------------------------------------------------------------
  assign point_read_enable = reading && (phase == PH_POINT_SCATTER);
  assign point_read_index  = step[9:0];
  assign query_read_enable = reading && (phase != PH_POINT_SCATTER);
  assign query_read_index  = step[7:0];

  // ------------------------------------------------------------
  //  Prefix sum
  // ------------------------------------------------------------
  logic        prefix_read_enable;
  logic [6:0]  prefix_read_address;
  logic        prefix_write_enable;
  logic [6:0]  prefix_write_address;
  logic [63:0] prefix_write_data;
  logic        offset_valid;
  logic [9:0]  offset_cell;
  logic [10:0] offset_value;

  prefix_sum u_prefix (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (prefix_start),
    .done              (prefix_done),
    .mem_read_enable   (prefix_read_enable),
    .mem_read_address  (prefix_read_address),
    .mem_read_data     (count_read_data),
    .mem_write_enable  (prefix_write_enable),
    .mem_write_address (prefix_write_address),
    .mem_write_data    (prefix_write_data),
    .offset_valid      (offset_valid),
    .offset_cell       (offset_cell),
    .offset_value      (offset_value)
  );

  // ------------------------------------------------------------
  //  Cursor updates
  // ------------------------------------------------------------
  // Points carry their cell in the tag field. Queries are quantized again.
  logic        point_stage_valid;
  logic [9:0]  point_stage_index;
  logic [63:0] point_stage_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_stage_valid <= 1'b0;
    end else begin
      point_stage_valid <= point_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    point_stage_index <= point_return_index;
    point_stage_word  <= point_return_data;
  end

  logic        query_cell_valid;
  logic [8:0]  query_cell;
  logic [63:0] query_word;

  quantize #(
    .SIDE_W (1)
  ) u_quantize (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (query_return_valid),
    .in_word   (query_return_data),
    .in_side   (1'b0),
    .origin_x  (origin_x),
    .origin_y  (origin_y),
    .origin_z  (origin_z),
    .shift     (shift),
    .out_valid (query_cell_valid),
    .out_cell  (query_cell),
    .out_word  (query_word),
    .out_side  ()
  );

  logic        cursor_read_enable;
  logic [6:0]  cursor_read_address;
  logic        cursor_write_enable;
  logic [6:0]  cursor_write_address;
  logic [63:0] cursor_write_data;
  logic        result_valid;
  logic [15:0] result_count;
  logic [63:0] result_payload;
  logic        cursor_idle;

  count_update #(
    .PAYLOAD_W (64)
  ) u_cursor (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (point_stage_valid || query_cell_valid),
    .req_cell          (point_stage_valid ? point_stage_word[56:48] : query_cell),
    .req_payload       (point_stage_valid ? {6'd0, point_stage_index, point_stage_word[47:0]} : query_word),
    .mem_read_enable   (cursor_read_enable),
    .mem_read_address  (cursor_read_address),
    .mem_read_data     (count_read_data),
    .mem_write_enable  (cursor_write_enable),
    .mem_write_address (cursor_write_address),
    .mem_write_data    (cursor_write_data),
    .result_valid      (result_valid),
    .result_count      (result_count),
    .result_payload    (result_payload),
    .idle              (cursor_idle)
  );

  // ------------------------------------------------------------
  //  Counts memory
  // ------------------------------------------------------------
  logic        count_read_enable;
  logic [6:0]  count_read_address;
  logic        count_write_enable;
  logic [6:0]  count_write_address;
  logic [63:0] count_write_data;

  always_comb begin
    count_read_enable   = cursor_read_enable;
    count_read_address  = cursor_read_address;
    count_write_enable  = cursor_write_enable;
    count_write_address = cursor_write_address;
    count_write_data    = cursor_write_data;
    case (phase)
      PH_CLEAR,
      PH_QUERY_CLEAR: begin
        count_read_enable   = 1'b0;
        count_write_enable  = 1'b1;
        count_write_address = step[6:0];
        count_write_data    = '0;
      end
      PH_INGEST: begin
        count_read_enable   = ingest_read_enable;
        count_read_address  = ingest_read_address;
        count_write_enable  = ingest_write_enable;
        count_write_address = ingest_write_address;
        count_write_data    = ingest_write_data;
      end
      PH_POINT_PREFIX,
      PH_QUERY_PREFIX: begin
        count_read_enable   = prefix_read_enable;
        count_read_address  = prefix_read_address;
        count_write_enable  = prefix_write_enable;
        count_write_address = prefix_write_address;
        count_write_data    = prefix_write_data;
      end
      default: begin
      end
    endcase
  end

  sram_2p_128x64 u_count_mem (
    .clk           (clk),
    .read_enable   (count_read_enable && rst_n),
    .read_address  (count_read_address),
    .read_data     (count_read_data),
    .write_enable  (count_write_enable && rst_n),
    .write_address (count_write_address),
    .write_data    (count_write_data)
  );

  // ------------------------------------------------------------
  //  Broadcast and sorted query outputs
  // ------------------------------------------------------------
  logic send_offset;
  logic send_point;

  assign send_offset = offset_valid && (phase == PH_POINT_PREFIX);
  assign send_point  = result_valid && (phase == PH_POINT_SCATTER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid            <= 1'b0;
      sorted_write_enable <= 1'b0;
    end else begin
      sc_valid            <= send_offset || send_point;
      sorted_write_enable <= result_valid && (phase == PH_QUERY_SCATTER);
    end
  end

  always_ff @(posedge clk) begin
    sc_offset            <= send_offset;
    sc_addr              <= send_offset ? offset_cell : result_count[9:0];
    sc_data              <= send_offset ? {53'd0, offset_value} : {6'd0, result_payload[57:0]};
    sorted_write_address <= result_count[7:0];
    sorted_write_data    <= result_payload;
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // Sorted addresses stay inside the tile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (result_valid && phase == PH_POINT_SCATTER) |-> (result_count < {5'd0, point_total}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (result_valid && phase == PH_QUERY_SCATTER) |-> (result_count < {7'd0, query_total}));

  // A phase ends only with its pipelines empty
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_end |-> (cursor_idle && !point_stage_valid && !query_cell_valid && !point_return_valid && !query_return_valid));

  // The ingest counts port is used only while ingesting
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (ingest_read_enable || ingest_write_enable) |-> (phase == PH_INGEST));

  // The point total broadcast equals the points kept
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (send_offset && offset_cell[9]) |-> (offset_value == point_total));

endmodule

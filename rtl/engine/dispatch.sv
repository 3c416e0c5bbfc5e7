// ==============================================================
//  dispatch.sv   batches of sorted queries to free partitions
// ==============================================================

module dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tile control
  input  logic        start,
  input  logic [8:0]  query_total,
  output logic        tile_end,

  // Sorted query memory writes from the build
  input  logic        sorted_write_enable,
  input  logic [7:0]  sorted_write_address,
  input  logic [63:0] sorted_write_data,

  // Batch loads
  output logic [3:0]  qry_valid,
  input  logic [3:0]  qry_ready,
  output logic [63:0] qry_data,
  output logic        qry_last,

  // Tile end
  input  logic [3:0]  search_busy,
  input  logic        records_pending
);

  import knn_pkg::*;

  // Settle time after the last load before busy is trusted
  localparam int SETTLE_CYCLES = 15;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_FILL,
    ST_PICK,
    ST_SEND,
    ST_SETTLE
  } state_t;

  state_t     state;
  logic [8:0] batch_base;
  logic [2:0] batch_size;
  logic [2:0] fill_count;
  logic [1:0] beat;
  logic [1:0] target;
  logic [1:0] last_target;
  logic [3:0] settle_count;

  logic [8:0] remaining;
  logic       fill_read;
  logic       fill_return;
  logic [1:0] fill_return_slot;
  logic       beat_accepted;

  assign remaining     = query_total - batch_base;
  assign fill_read     = (state == ST_FILL) && (fill_count != batch_size);
  assign beat_accepted = (state == ST_SEND) && qry_valid[target] && qry_ready[target];

  // ------------------------------------------------------------
  //  Partition choice, round robin after the last one loaded
  // ------------------------------------------------------------
  logic       pick_found;
  logic [1:0] pick;

  always_comb begin
    pick_found = 1'b0;
    pick       = last_target;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_found && qry_ready[2'(last_target + offset)]) begin
        pick_found = 1'b1;
        pick       = 2'(last_target + offset);
      end
    end
  end

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  logic [3:0][63:0] batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      batch_base   <= '0;
      batch_size   <= '0;
      fill_count   <= '0;
      beat         <= '0;
      target       <= '0;
      last_target  <= 2'd3;
      settle_count <= '0;
      qry_valid    <= '0;
      tile_end     <= 1'b0;
    end else begin
      tile_end <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start) begin
            batch_base   <= '0;
            batch_size   <= (query_total > 9'd4) ? 3'd4 : query_total[2:0];
            fill_count   <= '0;
            settle_count <= 4'(SETTLE_CYCLES);
            state        <= (query_total == 9'd0) ? ST_SETTLE : ST_FILL;
          end
        end

        ST_FILL: begin
          if (fill_read) begin
            fill_count <= fill_count + 3'd1;
          end else if (!fill_return) begin
            state <= ST_PICK;
          end
        end

        ST_PICK: begin
          if (pick_found) begin
            target            <= pick;
            last_target       <= pick;
            beat              <= '0;
            qry_valid         <= '0;
            qry_valid[pick]   <= 1'b1;
            state             <= ST_SEND;
          end
        end

        ST_SEND: begin
          if (beat_accepted) begin
            beat <= beat + 2'd1;
            if ({1'b0, beat} + 3'd1 == batch_size) begin
              qry_valid    <= '0;
              batch_base   <= batch_base + {6'd0, batch_size};
              fill_count   <= '0;
              settle_count <= 4'(SETTLE_CYCLES);
              if (remaining == {6'd0, batch_size}) begin
                state <= ST_SETTLE;
              end else begin
                batch_size <= (remaining - {6'd0, batch_size} > 9'd4) ? 3'd4 : 3'(remaining - {6'd0, batch_size});
                state      <= ST_FILL;
              end
            end
          end
        end

        ST_SETTLE: begin
          if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
          end else if (!(|search_busy) && !records_pending) begin
            tile_end <= 1'b1;
            state    <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  //  Sorted query memory
  // ------------------------------------------------------------
  logic        sorted_enable;
  logic [63:0] sorted_read_data;

  assign sorted_enable = sorted_write_enable || fill_read;

  sram_sp_256x64 u_sorted_mem (
    .clk          (clk),
    .enable       (sorted_enable && rst_n),
    .write_enable (sorted_write_enable),
    .address      (sorted_write_enable ? sorted_write_address : 8'(batch_base + {6'd0, fill_count})),
    .write_data   (sorted_write_data),
    .read_data    (sorted_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_return <= 1'b0;
    end else begin
      fill_return <= fill_read;
    end
  end

  always_ff @(posedge clk) begin
    fill_return_slot <= fill_count[1:0];
  end

  // ------------------------------------------------------------
  //  Batch buffer, one gated slot per lane
  // ------------------------------------------------------------
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = fill_return && (fill_return_slot == 2'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      batch[slot] <= sorted_read_data;
    end
  end

  // ------------------------------------------------------------
  //  Load beat
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == ST_PICK) begin
      qry_data <= batch[0];
      qry_last <= (batch_size == 3'd1);
    end else if (beat_accepted) begin
      qry_data <= batch[2'(beat + 2'd1)];
      qry_last <= ({1'b0, beat} + 3'd2 == batch_size);
    end
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // One partition at a time, and a loaded beat is held until taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(qry_valid));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (|(qry_valid & ~qry_ready)) |=> ((qry_valid == $past(qry_valid)) && (qry_data == $past(qry_data)) && (qry_last == $past(qry_last))));

  // The build never writes while a batch is being read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sorted_write_enable && fill_read));

endmodule

// ==============================================================
//  slot_ctrl.sv   batch load, heap slots and query tags
// ==============================================================

module slot_ctrl
  import knn_pkg::*;
#(
  parameter int LANES = knn_pkg::LANES
)
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  // Batch load, registered port side
  input  logic               qry_valid_q,
  input  logic               qry_ready_seen,
  input  logic [63:0]        qry_data_q,
  input  logic               qry_last_q,
  output logic               qry_ready_q,

  // Lanes
  output logic [LANES-1:0]   lane_load,
  output logic [LANES-1:0]   lane_active,
  output logic               batch_start,
  output logic [2:0]         slot,

  // Search
  input  logic               batch_done,
  input  logic [K_W-1:0]     batch_count,

  // Drain
  output logic               drain_ready,
  output logic [2:0]         drain_slot,
  output logic [LANES-1:0]   drain_mask,
  output logic [K_W-1:0]     drain_count,
  output logic [TAG_W-1:0]   drain_tag [LANES],
  input  logic               drain_release,

  output logic               busy
);

  localparam int BEAT_W = $clog2(LANES + 1);

  // ------------------------------------------------------------
  //  Batch load
  // ------------------------------------------------------------
  // The ready port is raised only every other cycle because the beat
  // it lets through is seen here one cycle later. A beat with last can
  // then never be followed by a beat of the next batch.
  logic              beat;
  logic              final_beat;
  logic [BEAT_W-1:0] beat_count;
  logic [LANES-1:0]  load_mask;
  logic              searching;
  logic [3:0]        used;
  logic              can_load;

  assign beat       = qry_valid_q && qry_ready_seen;
  assign final_beat = beat && (qry_last_q || (beat_count == BEAT_W'(LANES - 1)));
  assign can_load   = !searching && (used < 4'(HEAP_SLOTS));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    assign lane_load[lane] = beat && (beat_count == BEAT_W'(lane));
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      qry_ready_q <= 1'b0;
      beat_count  <= '0;
      load_mask   <= '0;
      lane_active <= '0;
      searching   <= 1'b0;
      batch_start <= 1'b0;
    end else begin
      qry_ready_q <= can_load && !qry_ready_q && !final_beat;
      batch_start <= final_beat;
      if (final_beat) begin
        beat_count  <= '0;
        load_mask   <= '0;
        lane_active <= load_mask | lane_load;
        searching   <= 1'b1;
      end else if (beat) begin
        beat_count <= beat_count + 1'b1;
        load_mask  <= load_mask | lane_load;
      end
      if (batch_done) begin
        searching <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  //  Slots
  // ------------------------------------------------------------
  logic [HEAP_SLOTS-1:0] done;
  logic [LANES-1:0]      slot_mask [HEAP_SLOTS];
  logic [K_W-1:0]        slot_count [HEAP_SLOTS];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot       <= '0;
      drain_slot <= '0;
      used       <= '0;
      done       <= '0;
    end else begin
      used <= used + 4'(final_beat) - 4'(drain_release);
      if (batch_done) begin
        done[slot] <= 1'b1;
        slot       <= slot + 3'd1;
      end
      if (drain_release) begin
        done[drain_slot] <= 1'b0;
        drain_slot       <= drain_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (batch_done) begin
      slot_mask[slot]  <= lane_active;
      slot_count[slot] <= batch_count;
    end
  end

  assign drain_ready = done[drain_slot];
  assign drain_mask  = slot_mask[drain_slot];
  assign drain_count = slot_count[drain_slot];

  // ------------------------------------------------------------
  //  Query tags, one gated register per slot and lane
  // ------------------------------------------------------------
  logic [TAG_W-1:0] tag [HEAP_SLOTS][LANES];

  for (genvar entry = 0; entry < HEAP_SLOTS; entry++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic             tag_clock;
      logic [TAG_W-1:0] tag_value;

      clock_gate u_tag_gate (
        .clk         (clk_core),
        .enable      ((lane_load[lane] && (slot == 3'(entry))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tag_clock)
      );

      always_ff @(posedge tag_clock) begin
        tag_value <= qry_data_q[TAG_LSB +: TAG_W];
      end

      assign tag[entry][lane] = tag_value;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drain_tag
    assign drain_tag[lane] = tag[drain_slot][lane];
  end

  assign busy = (beat_count != '0) || searching || (used != '0);

endmodule

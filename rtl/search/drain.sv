// ==============================================================
//  drain.sv   heap read-out into result records
// ==============================================================

module drain
  import knn_pkg::*;
#(
  parameter int LANES = knn_pkg::LANES
)
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic [K_W-1:0]     k,

  // Finished slot
  input  logic               slot_ready,
  input  logic [2:0]         slot,
  input  logic [LANES-1:0]   slot_mask,
  input  logic [K_W-1:0]     slot_count,
  input  logic [TAG_W-1:0]   slot_tag [LANES],
  output logic               slot_release,

  // Heap ports
  output logic [LANES-1:0]   heap_read,
  output logic [2:0]         heap_slot,
  output logic [3:0]         heap_entry,
  input  logic [LANES-1:0]   heap_port_free,
  input  logic [KEY_W-1:0]   heap_key [LANES],

  // Record port, registered both ways
  input  logic               res_ready_q,
  output logic               res_valid_q,
  output logic [63:0]        res_data_q,
  output logic               res_last_q,

  output logic               busy
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // ------------------------------------------------------------
  //  Entry walk
  // ------------------------------------------------------------
  logic              active;
  logic [LANE_W-1:0] lane;
  logic [3:0]        entry;
  logic              entry_last;
  logic              need_read;
  logic              issue_ok;
  logic              issue_read;
  logic              issue_blank;
  logic              advance;
  logic              next_found;
  logic [LANE_W-1:0] next_lane;

  logic              inflight;
  logic [LANE_W-1:0] inflight_lane;
  logic [TAG_W-1:0]  inflight_tag;
  logic              inflight_last;

  logic              record_valid;
  logic [63:0]       record;
  logic              record_last;
  logic              record_take;

  assign entry_last  = ({1'b0, entry} == (k - K_W'(1)));
  assign need_read   = ({1'b0, entry} < slot_count);
  assign issue_ok    = active && !inflight && (!record_valid || record_take);
  assign issue_read  = issue_ok && need_read && heap_port_free[lane];
  assign issue_blank = issue_ok && !need_read;
  assign advance     = issue_read || issue_blank;

  for (genvar index = 0; index < LANES; index++) begin : g_read
    assign heap_read[index] = issue_read && (lane == LANE_W'(index));
  end

  assign heap_slot  = slot;
  assign heap_entry = entry;

  always_comb begin
    next_found = 1'b0;
    next_lane  = lane;
    for (int index = LANES - 1; index >= 0; index--) begin
      if ((LANE_W'(index) > lane) && slot_mask[index]) begin
        next_found = 1'b1;
        next_lane  = LANE_W'(index);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active       <= 1'b0;
      inflight     <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      if (!active && slot_ready && !slot_release) begin
        active <= 1'b1;
      end
      if (advance && entry_last && !next_found) begin
        active       <= 1'b0;
        slot_release <= 1'b1;
      end
      inflight <= issue_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!active) begin
      lane  <= '0;
      entry <= '0;
    end else if (advance) begin
      if (entry_last) begin
        lane  <= next_lane;
        entry <= '0;
      end else begin
        entry <= entry + 4'd1;
      end
    end
    if (issue_read) begin
      inflight_lane <= lane;
      inflight_tag  <= slot_tag[lane];
      inflight_last <= entry_last;
    end
  end

  // ------------------------------------------------------------
  //  Record buffer
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (inflight || issue_blank) begin
      record_valid <= 1'b1;
    end else if (record_take) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (inflight) begin
      record      <= {3'd0, 1'b1, heap_key[inflight_lane], inflight_tag};
      record_last <= inflight_last;
    end else if (issue_blank) begin
      record      <= {3'd0, 1'b0, {KEY_W{1'b0}}, slot_tag[lane]};
      record_last <= entry_last;
    end
  end

  // ------------------------------------------------------------
  //  Output register
  // ------------------------------------------------------------
  // res_ready is seen one cycle late, so a record is shown for one
  // cycle and shown again only after a cycle that proves it was not
  // taken. Two records can therefore never go out on one showing.
  logic output_full;

  assign record_take = record_valid && (!output_full || (!res_valid_q && res_ready_q));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      output_full <= 1'b0;
      res_valid_q <= 1'b0;
    end else if (res_valid_q) begin
      res_valid_q <= 1'b0;
    end else if (output_full && !res_ready_q) begin
      res_valid_q <= 1'b1;
    end else begin
      output_full <= record_valid;
      res_valid_q <= record_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (record_take) begin
      res_data_q <= record;
    end
  end

  // res_last is a control output, so it leaves reset known
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      res_last_q <= 1'b0;
    end else if (record_take) begin
      res_last_q <= record_last;
    end
  end

  assign busy = active || inflight || record_valid || output_full;

endmodule

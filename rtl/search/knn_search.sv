// ==============================================================
//  knn_search.sv   search partition top
// ==============================================================

module knn_search
  import knn_pkg::*;
#(
  parameter int LANES = knn_pkg::LANES
)
(
  input  logic         clk_core,
  input  logic         rst_n,

  // Configuration
  input  logic [15:0]  cfg_origin_x,
  input  logic [15:0]  cfg_origin_y,
  input  logic [15:0]  cfg_origin_z,
  input  logic [3:0]   cfg_shift,
  input  logic [4:0]   cfg_k,

  // Scatter broadcast
  input  logic         sc_valid,
  input  logic         sc_offset,
  input  logic [9:0]   sc_addr,
  input  logic [63:0]  sc_data,

  // Batch load
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [63:0]  qry_data,
  input  logic         qry_last,

  // Records
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  output logic         busy,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------
  //  Input registers
  // ------------------------------------------------------------
  logic [15:0]        origin_q [3];
  logic [SHIFT_W-1:0] shift_q;
  logic [K_W-1:0]     k_q;
  logic               sc_valid_q;
  logic               sc_offset_q;
  logic [9:0]         sc_addr_q;
  logic [63:0]        sc_data_q;
  logic               qry_valid_q;
  logic [63:0]        qry_data_q;
  logic               qry_last_q;
  logic               qry_ready_seen;
  logic               res_ready_q;

  always_ff @(posedge clk_core) begin
    origin_q[0] <= cfg_origin_x;
    origin_q[1] <= cfg_origin_y;
    origin_q[2] <= cfg_origin_z;
    shift_q     <= cfg_shift;
    k_q         <= cfg_k;
    sc_offset_q <= sc_offset;
    sc_addr_q   <= sc_addr;
    sc_data_q   <= sc_data;
    qry_data_q  <= qry_data;
    qry_last_q  <= qry_last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sc_valid_q     <= 1'b0;
      qry_valid_q    <= 1'b0;
      qry_ready_seen <= 1'b0;
      res_ready_q    <= 1'b0;
    end else begin
      sc_valid_q     <= sc_valid;
      qry_valid_q    <= qry_valid;
      qry_ready_seen <= qry_ready;
      res_ready_q    <= res_ready;
    end
  end

  // ------------------------------------------------------------
  //  Tile configuration, latched on the offset beat of cell 0
  // ------------------------------------------------------------
  logic               cfg_clock;
  logic               cfg_capture;
  logic [15:0]        origin [3];
  logic [SHIFT_W-1:0] shift;
  logic [K_W-1:0]     k;

  assign cfg_capture = sc_valid_q && sc_offset_q && (sc_addr_q == '0);

  clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    origin <= origin_q;
    shift  <= shift_q;
    k      <= k_q;
  end

  // ------------------------------------------------------------
  //  Memories
  // ------------------------------------------------------------
  logic                point_read;
  logic [INDEX_W-1:0]  point_address;
  logic                point_valid;
  logic [57:0]         point_data;
  logic                point_store_active;
  logic                offset_read;
  logic [7:0]          offset_word;
  logic [31:0]         offset_data;
  logic [OFFSET_W-1:0] offset_total;
  logic                stall;

  point_store u_point_store (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .write_valid   (sc_valid_q && !sc_offset_q),
    .write_address (sc_addr_q),
    .write_data    (sc_data_q),
    .read_valid    (point_read),
    .read_address  (point_address),
    .stall         (stall),
    .point_valid   (point_valid),
    .point_data    (point_data),
    .active        (point_store_active)
  );

  offset_store u_offset_store (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .write_valid (sc_valid_q && sc_offset_q),
    .write_cell  (sc_addr_q),
    .write_start (sc_data_q[OFFSET_W-1:0]),
    .read_valid  (offset_read),
    .read_word   (offset_word),
    .read_data   (offset_data),
    .total       (offset_total)
  );

  // ------------------------------------------------------------
  //  Batch control
  // ------------------------------------------------------------
  logic [LANES-1:0]  lane_load;
  logic [LANES-1:0]  lane_active;
  logic              batch_start;
  logic [2:0]        slot;
  logic              batch_done;
  logic              drain_ready;
  logic [2:0]        drain_slot;
  logic [LANES-1:0]  drain_mask;
  logic [K_W-1:0]    drain_count;
  logic [TAG_W-1:0]  drain_tag [LANES];
  logic              drain_release;
  logic              slot_busy;
  logic              qry_ready_q;
  logic [K_W-1:0]    heap_count [LANES];

  slot_ctrl #(
    .LANES (LANES)
  ) u_slot_ctrl (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .qry_valid_q    (qry_valid_q),
    .qry_ready_seen (qry_ready_seen),
    .qry_data_q     (qry_data_q),
    .qry_last_q     (qry_last_q),
    .qry_ready_q    (qry_ready_q),
    .lane_load      (lane_load),
    .lane_active    (lane_active),
    .batch_start    (batch_start),
    .slot           (slot),
    .batch_done     (batch_done),
    .batch_count    (heap_count[0]),
    .drain_ready    (drain_ready),
    .drain_slot     (drain_slot),
    .drain_mask     (drain_mask),
    .drain_count    (drain_count),
    .drain_tag      (drain_tag),
    .drain_release  (drain_release),
    .busy           (slot_busy)
  );

  // ------------------------------------------------------------
  //  Walker
  // ------------------------------------------------------------
  logic               flush_request;
  logic [LANES-1:0]   lane_flushed;
  logic               score_valid;
  logic [INDEX_W-1:0] score_index;
  logic [LANES-1:0]   lane_exit_ok;
  logic [LANES-1:0]   lane_bound_ready;
  logic               bound_start;
  logic [18:0]        face_low [3];
  logic [18:0]        face_high [3];
  logic [2:0]         low_exists;
  logic [2:0]         high_exists;
  logic [47:0]        lane_query [LANES];

  walker #(
    .LANES (LANES)
  ) u_walker (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .origin             (origin),
    .shift              (shift),
    .start              (batch_start),
    .home_query         (lane_query[0]),
    .flush_request      (flush_request),
    .lane_flushed       (lane_flushed),
    .batch_done         (batch_done),
    .offset_read        (offset_read),
    .offset_word        (offset_word),
    .offset_data        (offset_data),
    .offset_total       (offset_total),
    .point_read         (point_read),
    .point_address      (point_address),
    .point_store_active (point_store_active),
    .point_valid        (point_valid),
    .point_index        (point_data[PIDX_LSB +: INDEX_W]),
    .stall              (stall),
    .score_valid        (score_valid),
    .score_index        (score_index),
    .lane_exit_ok       (lane_exit_ok),
    .lane_bound_ready   (lane_bound_ready),
    .bound_start        (bound_start),
    .face_low           (face_low),
    .face_high          (face_high),
    .low_exists         (low_exists),
    .high_exists        (high_exists)
  );

  // ------------------------------------------------------------
  //  Lanes and heaps
  // ------------------------------------------------------------
  logic [LANES-1:0] accept_valid;
  logic [LANES-1:0] root_busy;
  logic [LANES-1:0] heap_read;
  logic [2:0]       heap_slot;
  logic [3:0]       heap_entry;
  logic [LANES-1:0] heap_port_free;
  logic [KEY_W-1:0] heap_key [LANES];

  assign stall = (|accept_valid) || (|root_busy);

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic [KEY_W-1:0] accept_key;
    logic             accept_take;
    logic [KEY_W-1:0] root;
    logic             full;

    lane u_lane (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .query_load   (lane_load[index]),
      .query_data   (qry_data_q[47:0]),
      .active       (lane_active[index]),
      .query        (lane_query[index]),
      .stall        (stall),
      .point_coords (point_data[47:0]),
      .score_valid  (score_valid),
      .score_index  (score_index),
      .heap_full    (full),
      .heap_root    (root),
      .accept_valid (accept_valid[index]),
      .accept_key   (accept_key),
      .accept_take  (accept_take),
      .bound_start  (bound_start),
      .face_low     (face_low),
      .face_high    (face_high),
      .low_exists   (low_exists),
      .high_exists  (high_exists),
      .bound_ready  (lane_bound_ready[index]),
      .exit_ok      (lane_exit_ok[index])
    );

    heap u_heap (
      .clk_core      (clk_core),
      .rst_n         (rst_n),
      .k             (k),
      .slot          (slot),
      .clear         (batch_start),
      .accept_valid  (accept_valid[index]),
      .accept_key    (accept_key),
      .accept_take   (accept_take),
      .root          (root),
      .count         (heap_count[index]),
      .full          (full),
      .root_busy     (root_busy[index]),
      .flush_request (flush_request),
      .flushed       (lane_flushed[index]),
      .drain_read    (heap_read[index]),
      .drain_slot    (heap_slot),
      .drain_entry   (heap_entry),
      .port_free     (heap_port_free[index]),
      .read_key      (heap_key[index])
    );
  end

  // ------------------------------------------------------------
  //  Drain and record port
  // ------------------------------------------------------------
  logic        res_valid_q;
  logic [63:0] res_data_q;
  logic        res_last_q;
  logic        drain_busy;
  logic        busy_q;

  drain #(
    .LANES (LANES)
  ) u_drain (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .k              (k),
    .slot_ready     (drain_ready),
    .slot           (drain_slot),
    .slot_mask      (drain_mask),
    .slot_count     (drain_count),
    .slot_tag       (drain_tag),
    .slot_release   (drain_release),
    .heap_read      (heap_read),
    .heap_slot      (heap_slot),
    .heap_entry     (heap_entry),
    .heap_port_free (heap_port_free),
    .heap_key       (heap_key),
    .res_ready_q    (res_ready_q),
    .res_valid_q    (res_valid_q),
    .res_data_q     (res_data_q),
    .res_last_q     (res_last_q),
    .busy           (drain_busy)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= slot_busy || drain_busy;
    end
  end

  // ------------------------------------------------------------
  //  Output ports
  // ------------------------------------------------------------
  assign qry_ready = qry_ready_q && rst_n;
  assign res_valid = res_valid_q && rst_n;
  assign res_data  = res_data_q;
  assign res_last  = res_last_q;
  assign busy      = busy_q;
  assign scan_out  = '0;

endmodule

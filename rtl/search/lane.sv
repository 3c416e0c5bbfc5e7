// ==============================================================
//  lane.sv   distance scoring and accept decision of one lane
// ==============================================================

module lane
  import knn_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  // Query load
  input  logic               query_load,
  input  logic [47:0]        query_data,
  input  logic               active,
  output logic [47:0]        query,

  // Point stream
  input  logic               stall,
  input  logic [47:0]        point_coords,
  input  logic               score_valid,
  input  logic [INDEX_W-1:0] score_index,

  // Heap state
  input  logic               heap_full,
  input  logic [KEY_W-1:0]   heap_root,

  // Accept command
  output logic               accept_valid,
  output logic [KEY_W-1:0]   accept_key,
  input  logic               accept_take,

  // Exit bound
  input  logic               bound_start,
  input  logic [18:0]        face_low [3],
  input  logic [18:0]        face_high [3],
  input  logic [2:0]         low_exists,
  input  logic [2:0]         high_exists,
  output logic               bound_ready,
  output logic               exit_ok
);

  // ------------------------------------------------------------
  //  Query register
  // ------------------------------------------------------------
  logic        query_clock;

  clock_gate u_query_gate (
    .clk         (clk_core),
    .enable      (query_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (query_clock)
  );

  always_ff @(posedge query_clock) begin
    query <= query_data;
  end

  // ------------------------------------------------------------
  //  Subtract
  // ------------------------------------------------------------
  logic [15:0] delta [3];

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (point_coords[16*axis +: 16] < query[16*axis +: 16]) begin
          delta[axis] <= query[16*axis +: 16] - point_coords[16*axis +: 16];
        end else begin
          delta[axis] <= point_coords[16*axis +: 16] - query[16*axis +: 16];
        end
      end
    end
  end

  // ------------------------------------------------------------
  //  Square, partial products
  // ------------------------------------------------------------
  logic [15:0] high_high [3];
  logic [15:0] high_low [3];
  logic [15:0] low_low [3];

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      for (int axis = 0; axis < 3; axis++) begin
        high_high[axis] <= delta[axis][15:8] * delta[axis][15:8];
        high_low[axis]  <= delta[axis][15:8] * delta[axis][7:0];
        low_low[axis]   <= delta[axis][7:0] * delta[axis][7:0];
      end
    end
  end

  // ------------------------------------------------------------
  //  Square, sum of partial products
  // ------------------------------------------------------------
  logic [31:0] square [3];

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      for (int axis = 0; axis < 3; axis++) begin
        square[axis] <= {high_high[axis], 16'd0} + {7'd0, high_low[axis], 9'd0} + {16'd0, low_low[axis]};
      end
    end
  end

  // ------------------------------------------------------------
  //  Distance
  // ------------------------------------------------------------
  logic [DIST_W-1:0] distance;

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      distance <= {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]};
    end
  end

  // ------------------------------------------------------------
  //  Accept
  // ------------------------------------------------------------
  logic [KEY_W-1:0] key;
  logic             accept_now;

  assign key        = {distance, score_index};
  assign accept_now = score_valid && active && (!heap_full || (key < heap_root));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else if (accept_take) begin
      accept_valid <= 1'b0;
    end else if (!stall) begin
      accept_valid <= accept_now;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      accept_key <= key;
    end
  end

  // ------------------------------------------------------------
  //  Exit bound
  // ------------------------------------------------------------
  // Distances are 19 bits wide because a face can lie up to 2^19
  // above zero. A nearest face at 2^17 or more gives a bound above
  // every distance, so only smaller ones are squared.
  typedef enum logic [1:0] {
    BOUND_IDLE,
    BOUND_MIN,
    BOUND_SQUARE
  } bound_state_t;

  bound_state_t      bound_state;
  logic [18:0]       face_distance [6];
  logic              outside;
  logic [18:0]       nearest;
  logic [4:0]        square_step;
  logic [DIST_W-1:0] multiplicand;
  logic [16:0]       multiplier;
  logic [DIST_W-1:0] bound;
  logic              bound_infinite;

  always_comb begin
    nearest = face_distance[0];
    for (int face = 1; face < 6; face++) begin
      if (face_distance[face] < nearest) begin
        nearest = face_distance[face];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bound_state <= BOUND_IDLE;
      bound_ready <= 1'b0;
    end else begin
      case (bound_state)
        BOUND_IDLE: begin
          if (bound_start) begin
            bound_ready <= 1'b0;
            bound_state <= BOUND_MIN;
          end
        end

        BOUND_MIN: begin
          if (outside || (nearest[18:17] != 2'd0)) begin
            bound_ready <= 1'b1;
            bound_state <= BOUND_IDLE;
          end else begin
            bound_state <= BOUND_SQUARE;
          end
        end

        default: begin
          if (square_step == 5'd16) begin
            bound_ready <= 1'b1;
            bound_state <= BOUND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    case (bound_state)
      BOUND_IDLE: begin
        outside <= 1'b0;
        for (int axis = 0; axis < 3; axis++) begin
          face_distance[2*axis]   <= '1;
          face_distance[2*axis+1] <= '1;
          if (low_exists[axis]) begin
            face_distance[2*axis] <= {3'd0, query[16*axis +: 16]} - face_low[axis];
            if ({3'd0, query[16*axis +: 16]} < face_low[axis]) begin
              outside <= 1'b1;
            end
          end
          if (high_exists[axis]) begin
            face_distance[2*axis+1] <= face_high[axis] - {3'd0, query[16*axis +: 16]};
            if ({3'd0, query[16*axis +: 16]} >= face_high[axis]) begin
              outside <= 1'b1;
            end
          end
        end
      end

      BOUND_MIN: begin
        bound          <= '0;
        bound_infinite <= !outside && (nearest[18:17] != 2'd0);
        multiplicand   <= {17'd0, nearest[16:0]};
        multiplier     <= nearest[16:0];
        square_step    <= '0;
      end

      default: begin
        if (multiplier[0]) begin
          bound <= bound + multiplicand;
        end
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
        square_step  <= square_step + 5'd1;
      end
    endcase
  end

  assign exit_ok = !active || (heap_full && (bound_infinite || (heap_root[KEY_W-1:INDEX_W] < bound)));

endmodule

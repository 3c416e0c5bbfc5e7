// ==============================================================
//  walker.sv   shell walk, range FIFO, point stream and exit
// ==============================================================

module walker
  import knn_pkg::*;
#(
  parameter int LANES = knn_pkg::LANES
)
(
  input  logic                clk_core,
  input  logic                rst_n,

  // Configuration of the tile
  input  logic [15:0]         origin [3],
  input  logic [SHIFT_W-1:0]  shift,

  // Batch
  input  logic                start,
  input  logic [47:0]         home_query,
  output logic                flush_request,
  input  logic [LANES-1:0]    lane_flushed,
  output logic                batch_done,

  // Offset memory
  output logic                offset_read,
  output logic [7:0]          offset_word,
  input  logic [31:0]         offset_data,
  input  logic [OFFSET_W-1:0] offset_total,

  // Point memory
  output logic                point_read,
  output logic [INDEX_W-1:0]  point_address,
  input  logic                point_store_active,
  input  logic                point_valid,
  input  logic [INDEX_W-1:0]  point_index,

  // Lanes
  input  logic                stall,
  output logic                score_valid,
  output logic [INDEX_W-1:0]  score_index,
  input  logic [LANES-1:0]    lane_exit_ok,
  input  logic [LANES-1:0]    lane_bound_ready,
  output logic                bound_start,
  output logic [18:0]         face_low [3],
  output logic [18:0]         face_high [3],
  output logic [2:0]          low_exists,
  output logic [2:0]          high_exists
);

  localparam int DEPTH = 4;

  // ------------------------------------------------------------
  //  Batch state
  // ------------------------------------------------------------
  typedef enum logic [2:0] {
    BATCH_IDLE,
    BATCH_HOME_DIFF,
    BATCH_HOME_CELL,
    BATCH_SEARCH,
    BATCH_FLUSH
  } batch_state_t;

  batch_state_t batch_state;
  logic [15:0]  home_diff [3];
  logic [2:0]   home_below;
  logic [2:0]   home [3];
  logic [2:0]   home_far [3];
  logic [2:0]   last_shell;
  logic [2:0]   check_shell;
  logic         check_pending;
  logic         check_exit;
  logic         check_ready;
  logic         face_load;
  logic         marker_outstanding;

  // Home cell
  always_ff @(posedge clk_core) begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [15:0] cell_offset;

      home_diff[axis]  <= home_query[16*axis +: 16] - origin[axis];
      home_below[axis] <= home_query[16*axis +: 16] < origin[axis];
      cell_offset      = home_diff[axis] >> shift;
      if (batch_state == BATCH_HOME_CELL) begin
        if (home_below[axis]) begin
          home[axis] <= 3'd0;
        end else if (cell_offset > 16'd7) begin
          home[axis] <= 3'd7;
        end else begin
          home[axis] <= cell_offset[2:0];
        end
      end
    end
  end

  // Last shell before the cube covers the grid
  always_comb begin
    last_shell = '0;
    for (int axis = 0; axis < 3; axis++) begin
      home_far[axis] = (home[axis] > 3'd3) ? home[axis] : 3'd7 - home[axis];
      if (home_far[axis] > last_shell) begin
        last_shell = home_far[axis];
      end
    end
  end

  // ------------------------------------------------------------
  //  Shell geometry
  // ------------------------------------------------------------
  logic [2:0] shell;
  logic [2:0] low_inside;
  logic [2:0] high_inside;
  logic [3:0] low_cell [3];
  logic [3:0] high_cell [3];
  logic [3:0] home_minus [3];
  logic [3:0] home_plus [3];
  logic       inner_empty;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      home_minus[axis]  = {1'b0, home[axis]} - {1'b0, shell};
      home_plus[axis]   = {1'b0, home[axis]} + {1'b0, shell};
      low_inside[axis]  = (home[axis] >= shell);
      high_inside[axis] = (home_plus[axis] <= 4'd7);
      low_cell[axis]    = low_inside[axis] ? home_minus[axis] : 4'd0;
      high_cell[axis]   = high_inside[axis] ? home_plus[axis] : 4'd7;
    end
    inner_empty = !low_inside[0] && !high_inside[0];
  end

  function automatic logic face_plane(input logic [3:0] coord, input logic [3:0] minus, input logic [3:0] plus,
                                      input logic low_ok);
    return (low_ok && (coord == minus)) || (coord == plus);
  endfunction

  // ------------------------------------------------------------
  //  Row walk
  // ------------------------------------------------------------
  typedef enum logic [1:0] {
    WALK_INIT,
    WALK_ROWS,
    WALK_MARK,
    WALK_HOLD
  } walk_state_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_LOW,
    OP_HIGH,
    OP_MARK
  } op_t;

  walk_state_t walk_state;
  logic [3:0]  row_z;
  logic [3:0]  row_y;
  logic        row_part;
  logic        row_phase;
  logic        part;

  logic        face_z;
  logic        face_row;
  logic        row_inside;
  logic        range_exists;
  logic [8:0]  row_base;
  logic [3:0]  range_first_x;
  logic [3:0]  range_last_x;
  logic [9:0]  range_first;
  logic [9:0]  range_end;

  logic [3:0]  next_y;
  logic [3:0]  next_z;
  logic        next_face_z;
  logic [3:0]  first_y_next_z;
  logic [3:0]  first_y_low_z;
  logic        low_face_z;

  op_t         op;
  logic [9:0]  op_cell;

  assign face_z     = face_plane(row_z, home_minus[2], home_plus[2], low_inside[2]);
  assign face_row   = face_z || face_plane(row_y, home_minus[1], home_plus[1], low_inside[1]);
  assign row_inside = (row_y <= high_cell[1]);
  assign row_base   = {row_z[2:0], row_y[2:0], 3'd0};

  // An inner row whose low cell lies outside the grid starts at part 1
  assign part = row_part || (!face_row && !low_inside[0]);

  always_comb begin
    if (face_row) begin
      range_first_x = low_cell[0];
      range_last_x  = high_cell[0];
    end else if (!part) begin
      range_first_x = home_minus[0];
      range_last_x  = home_minus[0];
    end else begin
      range_first_x = home_plus[0];
      range_last_x  = home_plus[0];
    end
    range_exists = row_inside && (face_row || (part ? high_inside[0] : low_inside[0]));
    range_first  = {1'b0, row_base} + {6'd0, range_first_x};
    range_end    = {1'b0, row_base} + {6'd0, range_last_x} + 10'd1;
  end

  // Rows of a plane that is not a face are skipped down to the two
  // face rows when the shell has no inner cells inside the grid.
  always_comb begin
    next_z         = row_z + 4'd1;
    next_face_z    = face_plane(next_z, home_minus[2], home_plus[2], low_inside[2]);
    low_face_z     = face_plane(low_cell[2], home_minus[2], home_plus[2], low_inside[2]);
    next_y         = row_y + 4'd1;
    first_y_next_z = low_cell[1];
    first_y_low_z  = low_cell[1];
    if (inner_empty && !face_z && low_inside[1] && (row_y == home_minus[1])) begin
      next_y = home_plus[1];
    end
    if (inner_empty && !next_face_z && !low_inside[1]) begin
      first_y_next_z = home_plus[1];
    end
    if (inner_empty && !low_face_z && !low_inside[1]) begin
      first_y_low_z = home_plus[1];
    end
  end

  logic [2:0] pending;
  logic [2:0] fifo_count;
  logic       credit_ok;

  assign credit_ok = ({1'b0, fifo_count} + {1'b0, pending}) < 4'(DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walk_state         <= WALK_HOLD;
      row_phase          <= 1'b0;
      marker_outstanding <= 1'b0;
      shell              <= '0;
    end else if (batch_state == BATCH_HOME_CELL) begin
      walk_state         <= WALK_INIT;
      row_phase          <= 1'b0;
      marker_outstanding <= 1'b0;
      shell              <= '0;
    end else if (batch_state != BATCH_SEARCH) begin
      walk_state <= WALK_HOLD;
    end else begin
      if (check_pending && !check_exit) begin
        marker_outstanding <= 1'b0;
      end
      case (walk_state)
        WALK_INIT: begin
          row_z      <= low_cell[2];
          row_y      <= first_y_low_z;
          row_part   <= 1'b0;
          walk_state <= WALK_ROWS;
        end

        WALK_ROWS: begin
          if (row_phase) begin
            row_phase <= 1'b0;
          end else if (range_exists && credit_ok) begin
            row_phase <= 1'b1;
          end
          if (row_phase || !range_exists) begin
            if (!face_row && !part && high_inside[0] && row_inside) begin
              row_part <= 1'b1;
            end else if (next_y <= high_cell[1]) begin
              row_y    <= next_y;
              row_part <= 1'b0;
            end else if (row_z < high_cell[2]) begin
              row_z    <= next_z;
              row_y    <= first_y_next_z;
              row_part <= 1'b0;
            end else begin
              walk_state <= WALK_MARK;
            end
          end
        end

        WALK_MARK: begin
          if (!marker_outstanding && credit_ok) begin
            marker_outstanding <= 1'b1;
            if (shell == last_shell) begin
              walk_state <= WALK_HOLD;
            end else begin
              shell      <= shell + 3'd1;
              walk_state <= WALK_INIT;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_comb begin
    op      = OP_NONE;
    op_cell = range_first;
    if ((batch_state == BATCH_SEARCH) && (walk_state == WALK_ROWS)) begin
      if (row_phase) begin
        op      = OP_HIGH;
        op_cell = range_end;
      end else if (range_exists && credit_ok) begin
        op = OP_LOW;
      end
    end
    if ((batch_state == BATCH_SEARCH) && (walk_state == WALK_MARK) && !marker_outstanding && credit_ok) begin
      op = OP_MARK;
    end
  end

  assign offset_read = ((op == OP_LOW) || (op == OP_HIGH)) && !op_cell[9];
  assign offset_word = op_cell[8:1];

  // ------------------------------------------------------------
  //  Range assembly
  // ------------------------------------------------------------
  op_t                 op_stage;
  logic                op_half;
  logic                op_total;
  logic [OFFSET_W-1:0] start_value;
  logic [OFFSET_W-1:0] range_low;
  logic                push;
  logic                push_marker;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_stage <= OP_NONE;
    end else begin
      op_stage <= op;
    end
  end

  always_ff @(posedge clk_core) begin
    op_half  <= op_cell[0];
    op_total <= op_cell[9];
    if (op_stage == OP_LOW) begin
      range_low <= start_value;
    end
  end

  always_comb begin
    if (op_total) begin
      start_value = offset_total;
    end else if (op_half) begin
      start_value = offset_data[16 +: OFFSET_W];
    end else begin
      start_value = offset_data[0 +: OFFSET_W];
    end
  end

  assign push_marker = (op_stage == OP_MARK);
  assign push        = push_marker || ((op_stage == OP_HIGH) && (start_value != range_low));

  // ------------------------------------------------------------
  //  Range FIFO
  // ------------------------------------------------------------
  logic                marker_entry [DEPTH];
  logic [INDEX_W-1:0]  low_entry [DEPTH];
  logic [OFFSET_W-1:0] high_entry [DEPTH];
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic                pop;
  logic                head_valid;
  logic                head_marker;
  logic [INDEX_W-1:0]  head_low;
  logic [OFFSET_W-1:0] head_high;
  logic                second_range;

  assign head_valid   = (fifo_count != '0);
  assign head_marker  = marker_entry[read_pointer];
  assign head_low     = low_entry[read_pointer];
  assign head_high    = high_entry[read_pointer];
  assign second_range = (fifo_count >= 3'd2) && !marker_entry[2'(read_pointer + 2'd1)];

  always_ff @(posedge clk_core) begin
    if (push) begin
      marker_entry[write_pointer] <= push_marker;
      low_entry[write_pointer]    <= range_low[INDEX_W-1:0];
      high_entry[write_pointer]   <= start_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || (batch_state == BATCH_HOME_CELL)) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      pending       <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      pending    <= pending + 3'((op == OP_LOW) || (op == OP_MARK)) - 3'((op_stage == OP_HIGH) || (op_stage == OP_MARK));
    end
  end

  // ------------------------------------------------------------
  //  Point stream
  // ------------------------------------------------------------
  logic                range_active;
  logic [OFFSET_W-1:0] range_pointer;
  logic [OFFSET_W-1:0] range_stop;
  logic                take_head;
  logic                at_marker;
  logic                release_marker;

  assign take_head      = (batch_state == BATCH_SEARCH) && !stall && !range_active && head_valid && !head_marker;
  assign at_marker      = !range_active && head_valid && head_marker;
  assign release_marker = check_pending && !check_exit;
  assign pop            = take_head || release_marker;
  assign point_read     = (batch_state == BATCH_SEARCH) && !stall && (range_active || take_head);
  assign point_address  = range_active ? range_pointer[INDEX_W-1:0] : head_low;

  always_ff @(posedge clk_core) begin
    if (!rst_n || (batch_state != BATCH_SEARCH)) begin
      range_active <= 1'b0;
    end else if (!stall) begin
      if (range_active) begin
        range_active <= (range_pointer + 1'b1) != range_stop;
      end else if (take_head) begin
        range_active <= ({1'b0, head_low} + 1'b1) != head_high;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      if (range_active) begin
        range_pointer <= range_pointer + 1'b1;
      end else begin
        range_pointer <= {1'b0, head_low} + 1'b1;
        range_stop    <= head_high;
      end
    end
  end

  // ------------------------------------------------------------
  //  Scoring pipeline control
  // ------------------------------------------------------------
  logic [3:0]         stage_valid;
  logic [INDEX_W-1:0] stage_index [4];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[2:0], point_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!stall) begin
      stage_index[0] <= point_index;
      for (int stage = 1; stage < 4; stage++) begin
        stage_index[stage] <= stage_index[stage-1];
      end
    end
  end

  assign score_valid = stage_valid[3];
  assign score_index = stage_index[3];

  // ------------------------------------------------------------
  //  Exit check
  // ------------------------------------------------------------
  // The check waits for the marker to reach the head, for every point
  // before it to be scored and inserted, and for fresh lane bounds.
  logic pipe_empty;

  assign pipe_empty  = !point_store_active && (stage_valid == '0) && !stall;
  assign check_ready = (batch_state == BATCH_SEARCH) && at_marker && pipe_empty && !check_pending
                       && !face_load && !bound_start && (&lane_bound_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      batch_state   <= BATCH_IDLE;
      check_pending <= 1'b0;
      face_load     <= 1'b0;
      bound_start   <= 1'b0;
      flush_request <= 1'b0;
      batch_done    <= 1'b0;
    end else begin
      check_pending <= check_ready;
      face_load     <= 1'b0;
      bound_start   <= face_load;
      batch_done    <= 1'b0;
      case (batch_state)
        BATCH_IDLE: begin
          if (start) begin
            batch_state <= BATCH_HOME_DIFF;
          end
        end

        BATCH_HOME_DIFF: begin
          batch_state <= BATCH_HOME_CELL;
        end

        BATCH_HOME_CELL: begin
          check_shell <= '0;
          face_load   <= 1'b1;
          batch_state <= BATCH_SEARCH;
        end

        BATCH_SEARCH: begin
          if (check_pending) begin
            if (check_exit) begin
              flush_request <= 1'b1;
              batch_state   <= BATCH_FLUSH;
            end else begin
              check_shell <= check_shell + 3'd1;
              face_load   <= 1'b1;
            end
          end
        end

        default: begin
          if (&lane_flushed) begin
            flush_request <= 1'b0;
            batch_done    <= 1'b1;
            batch_state   <= BATCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    check_exit <= (check_shell == last_shell) || (&lane_exit_ok);
  end

  // Faces of the cube of shells 0 to check_shell
  always_ff @(posedge clk_core) begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [3:0] low_face_cell;
      logic [3:0] high_face_cell;

      low_face_cell     = {1'b0, home[axis]} - {1'b0, check_shell};
      high_face_cell    = {1'b0, home[axis]} + {1'b0, check_shell} + 4'd1;
      low_exists[axis]  <= (home[axis] > check_shell);
      high_exists[axis] <= ({1'b0, home[axis]} + {1'b0, check_shell}) < 4'd7;
      face_low[axis]    <= {3'd0, origin[axis]} + (19'(low_face_cell[2:0]) << shift);
      face_high[axis]   <= {3'd0, origin[axis]} + (19'(high_face_cell) << shift);
    end
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // A range completed into an idle stream is accepted or refused nine
  // cycles after its offset read, and a released range eight cycles
  // after the check, unless inserts stall the stream meanwhile.
  logic fresh_push;
  logic release_range;

  assign fresh_push    = (op_stage == OP_HIGH) && push && (fifo_count == '0) && !range_active
                         && (batch_state == BATCH_SEARCH);
  assign release_range = release_marker && second_range;

  assert property (@(posedge clk_core) disable iff (!rst_n)
    ($past(fresh_push, 7) && !$past(stall, 1) && !$past(stall, 2) && !$past(stall, 3)
     && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6)) |-> score_valid);

  assert property (@(posedge clk_core) disable iff (!rst_n)
    ($past(release_range, 7) && !$past(stall, 1) && !$past(stall, 2) && !$past(stall, 3)
     && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6)) |-> score_valid);

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(push && (fifo_count == 3'(DEPTH)) && !pop));

endmodule

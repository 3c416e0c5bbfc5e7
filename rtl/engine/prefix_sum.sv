// ==============================================================
//  prefix_sum.sv   counts into start offsets and cursors
// ==============================================================

module prefix_sum (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,

  // Counts memory
  output logic        mem_read_enable,
  output logic [6:0]  mem_read_address,
  input  logic [63:0] mem_read_data,
  output logic        mem_write_enable,
  output logic [6:0]  mem_write_address,
  output logic [63:0] mem_write_data,

  // One start offset a cycle, cell 512 carries the total
  output logic        offset_valid,
  output logic [9:0]  offset_cell,
  output logic [10:0] offset_value
);

  // ------------------------------------------------------------
  //  Cell sequence
  // ------------------------------------------------------------
  logic       active;
  logic [9:0] grid_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      grid_cell <= '0;
    end else if (start) begin
      active <= 1'b1;
      grid_cell <= '0;
    end else if (active) begin
      grid_cell <= grid_cell + 10'd1;
      if (grid_cell[9]) begin
        active <= 1'b0;
      end
    end
  end

  // One word read for every four cells
  assign mem_read_enable  = active && !grid_cell[9] && (grid_cell[1:0] == 2'd0);
  assign mem_read_address = grid_cell[8:2];

  // ------------------------------------------------------------
  //  Running sum
  // ------------------------------------------------------------
  logic        sum_valid;
  logic [9:0]  sum_cell;
  logic [63:0] held_word;
  logic [63:0] count_word;
  logic [10:0] count;
  logic [10:0] running;
  logic [15:0] cursor [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    sum_cell <= grid_cell;
  end

  assign count_word = (sum_cell[1:0] == 2'd0) ? mem_read_data : held_word;
  assign count      = count_word[sum_cell[1:0]*16 +: 11];

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_cell[1:0] == 2'd0)) begin
      held_word <= mem_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
    end else if (start) begin
      running <= '0;
    end else if (sum_valid && !sum_cell[9]) begin
      running <= running + count;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_cell[1:0] != 2'd3)) begin
      cursor[sum_cell[1:0]] <= {5'd0, running};
    end
  end

  // ------------------------------------------------------------
  //  Cursor write back and offset beats
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_write_enable <= 1'b0;
      offset_valid     <= 1'b0;
      done             <= 1'b0;
    end else begin
      mem_write_enable <= sum_valid && !sum_cell[9] && (sum_cell[1:0] == 2'd3);
      offset_valid     <= sum_valid;
      done             <= sum_valid && sum_cell[9];
    end
  end

  always_ff @(posedge clk) begin
    mem_write_address <= sum_cell[8:2];
    mem_write_data    <= {5'd0, running, cursor[2], cursor[1], cursor[0]};
    offset_cell       <= sum_cell;
    offset_value      <= running;
  end

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // The total never passes the largest tile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sum_valid |-> (running <= 11'd1024));

endmodule

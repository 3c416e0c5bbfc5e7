// ==============================================================
//  count_update.sv   counts read-modify-write with hazard bypass
// ==============================================================

module count_update #(
  parameter int PAYLOAD_W = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Increment requests
  input  logic                 req_valid,
  input  logic [8:0]           req_cell,
  input  logic [PAYLOAD_W-1:0] req_payload,

  // Counts memory
  output logic                 mem_read_enable,
  output logic [6:0]           mem_read_address,
  input  logic [63:0]          mem_read_data,
  output logic                 mem_write_enable,
  output logic [6:0]           mem_write_address,
  output logic [63:0]          mem_write_data,

  // Field before the update
  output logic                 result_valid,
  output logic [15:0]          result_count,
  output logic [PAYLOAD_W-1:0] result_payload,

  output logic                 idle
);

  // ------------------------------------------------------------
  //  Read stage
  // ------------------------------------------------------------
  logic                 read_valid;
  logic [8:0]           read_cell;
  logic [PAYLOAD_W-1:0] read_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_cell    <= req_cell;
    read_payload <= req_payload;
  end

  assign mem_read_enable  = read_valid;
  assign mem_read_address = read_cell[8:2];

  // ------------------------------------------------------------
  //  Update stage
  // ------------------------------------------------------------
  logic                 update_valid;
  logic [8:0]           update_cell;
  logic [PAYLOAD_W-1:0] update_payload;
  logic                 update_hit_near;
  logic                 update_hit_far;

  logic                 write_valid;
  logic [6:0]           write_word;
  logic [63:0]          write_data;
  logic [15:0]          write_count;
  logic [PAYLOAD_W-1:0] write_payload;

  logic                 last_valid;
  logic [6:0]           last_word;
  logic [63:0]          last_data;

  // Bypass hits are decided one stage early from registers only.
  // The word in the update stage now is written one edge after the read
  // below (near), and the word in the write stage is written at the same
  // edge as the read (far). The macro returns neither, so both are
  // taken from the pipeline, the nearer one first.
  logic hit_near_next;
  logic hit_far_next;

  assign hit_near_next = update_valid && (update_cell[8:2] == read_cell[8:2]);
  assign hit_far_next  = write_valid && (write_word == read_cell[8:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_cell     <= read_cell;
    update_payload  <= read_payload;
    update_hit_near <= hit_near_next;
    update_hit_far  <= hit_far_next;
  end

  // Field select and increment
  logic [63:0] base_word;
  logic [15:0] old_count;
  logic [15:0] new_count;
  logic [63:0] new_word;

  always_comb begin
    if (update_hit_near) begin
      base_word = write_data;
    end else if (update_hit_far) begin
      base_word = last_data;
    end else begin
      base_word = mem_read_data;
    end
  end

  assign old_count = base_word[update_cell[1:0]*16 +: 16];
  assign new_count = {5'd0, old_count[10:0] + 11'd1};

  // Each field is selected by a constant, because a variable part-select
  // on the left reads back out of range in the netlist form
  always_comb begin
    new_word = base_word;
    for (int field = 0; field < 4; field++) begin
      if (update_cell[1:0] == 2'(field)) begin
        new_word[16*field +: 16] = new_count;
      end
    end
  end

  // ------------------------------------------------------------
  //  Write stage and the word written before it
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      write_valid <= update_valid;
      last_valid  <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word    <= update_cell[8:2];
    write_data    <= new_word;
    write_count   <= old_count;
    write_payload <= update_payload;
    last_word     <= write_word;
    last_data     <= write_data;
  end

  assign mem_write_enable  = write_valid;
  assign mem_write_address = write_word;
  assign mem_write_data    = write_data;

  assign result_valid   = write_valid;
  assign result_count   = write_count;
  assign result_payload = write_payload;

  assign idle = !read_valid && !update_valid && !write_valid;

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // Every write still pending or landing at the read edge is bypassed
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (update_valid && write_valid && (write_word == update_cell[8:2])) |-> update_hit_near);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (update_valid && last_valid && (last_word == update_cell[8:2])) |-> (update_hit_near || update_hit_far));

  // A field never passes the largest tile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid |-> (old_count < 16'd1024));

endmodule

// ==============================================================
//  collect.sv   record merge from the partitions to the output
// ==============================================================

module collect (
  input  logic        clk,
  input  logic        rst_n,

  // Partition records
  input  logic [3:0]  res_valid,
  output logic [3:0]  res_ready,
  input  logic [63:0] res_data [4],
  input  logic [3:0]  res_last,

  // Output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  output logic        pending
);

  localparam int DEPTH = 4;

  // ------------------------------------------------------------
  //  Stream choice at query boundaries
  // ------------------------------------------------------------
  logic       locked;
  logic [1:0] source;
  logic [3:0] ready_q;
  logic       take;
  logic       take_last;
  logic [3:0] candidates;
  logic       pick_found;
  logic [1:0] pick;

  assign res_ready = ready_q & {4{rst_n}};
  assign take      = res_valid[source] && res_ready[source];
  assign take_last = take && res_last[source];

  // A stream that just gave its last record may have nothing behind
  // it, so it is passed over for this choice to avoid waiting on it.
  always_comb begin
    candidates = res_valid;
    if (take_last) begin
      candidates[source] = 1'b0;
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick       = source;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_found && candidates[2'(source + offset)]) begin
        pick_found = 1'b1;
        pick       = 2'(source + offset);
      end
    end
  end

  // ------------------------------------------------------------
  //  Record buffer
  // ------------------------------------------------------------
  logic [64:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;
  logic [2:0]  count_next;
  logic        locked_next;
  logic [1:0]  source_next;

  assign count_next = count + {2'd0, take} - {2'd0, pop};

  always_comb begin
    locked_next = locked;
    source_next = source;
    if (!locked || take_last) begin
      locked_next = pick_found;
      source_next = pick_found ? pick : source;
    end
  end

  // Ready is registered, so it is raised only when a record taken in
  // the next cycle still fits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      source        <= '0;
      ready_q       <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      locked  <= locked_next;
      source  <= source_next;
      ready_q <= '0;
      if (locked_next && (count_next < 3'(DEPTH))) begin
        ready_q[source_next] <= 1'b1;
      end
      count <= count_next;
      if (take) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= {res_last[source], res_data[source]};
    end
  end

  // ------------------------------------------------------------
  //  Output skid buffer
  // ------------------------------------------------------------
  logic        out_valid_q;
  logic        skid_valid;
  logic [64:0] skid;
  logic        out_free;

  assign out_valid = out_valid_q && rst_n;
  assign out_free  = !out_valid || out_ready;
  assign pop       = (count != 3'd0) && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid || pop;
      skid_valid  <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid[63:0] : entry[read_pointer][63:0];
    end else if (pop) begin
      skid <= entry[read_pointer];
    end
  end

  // out_last has a reset and is loaded only with a record, because an
  // empty buffer entry is never written and reads as unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (out_free && (skid_valid || pop)) begin
      out_last <= skid_valid ? skid[64] : entry[read_pointer][64];
    end
  end

  assign pending = (|res_valid) || (count != 3'd0) || skid_valid || out_valid_q;

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  // One stream is open at a time and the buffer never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(ready_q));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take && (count == 3'(DEPTH)) && !pop));

  // A record is held on out_ until it is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (out_valid && !out_ready) |=> (out_valid && (out_data == $past(out_data)) && (out_last == $past(out_last))));

endmodule

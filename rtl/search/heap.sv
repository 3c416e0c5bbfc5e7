// ==============================================================
//  heap.sv   max-heap insert for one lane, root in flops
// ==============================================================

module heap
  import knn_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,

  // Batch
  input  logic [K_W-1:0]     k,
  input  logic [2:0]         slot,
  input  logic               clear,

  // Accept command
  input  logic               accept_valid,
  input  logic [KEY_W-1:0]   accept_key,
  output logic               accept_take,

  // Heap state
  output logic [KEY_W-1:0]   root,
  output logic [K_W-1:0]     count,
  output logic               full,
  output logic               root_busy,

  // Root write-back at batch end
  input  logic               flush_request,
  output logic               flushed,

  // Drain reads
  input  logic               drain_read,
  input  logic [2:0]         drain_slot,
  input  logic [3:0]         drain_entry,
  output logic               port_free,
  output logic [KEY_W-1:0]   read_key
);

  typedef enum logic [3:0] {
    IDLE,
    UP_READ,
    UP_COMPARE,
    UP_FINAL,
    DOWN_READ_LEFT,
    DOWN_READ_RIGHT,
    DOWN_COMPARE_TWO,
    DOWN_COMPARE_ONE,
    DOWN_FINAL
  } state_t;

  state_t           state;
  state_t           state_next;
  logic [3:0]       node;
  logic [3:0]       node_next;
  logic [KEY_W-1:0] value;
  logic [KEY_W-1:0] value_next;
  logic [KEY_W-1:0] left;
  logic [KEY_W-1:0] root_next;
  logic [K_W-1:0]   count_next;
  logic             flushed_next;

  // Port request of the heap
  logic             heap_enable;
  logic             heap_write;
  logic [3:0]       heap_entry;
  logic [KEY_W-1:0] heap_data;

  logic [63:0]      sram_read_data;
  logic [KEY_W-1:0] entry_key;

  assign entry_key = sram_read_data[KEY_W-1:0];
  assign read_key  = entry_key;
  assign full      = (count == k);

  // ------------------------------------------------------------
  //  Tree arithmetic
  // ------------------------------------------------------------
  logic [3:0] parent;
  logic [4:0] left_child;
  logic [4:0] right_child;
  logic [3:0] fill_parent;

  assign parent      = (node - 4'd1) >> 1;
  assign left_child  = {node, 1'b1};
  assign right_child = {node, 1'b0} + 5'd2;
  assign fill_parent = (count[3:0] - 4'd1) >> 1;

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  logic             right_larger;
  logic [KEY_W-1:0] larger_child;
  logic [3:0]       larger_node;
  logic [4:0]       larger_left_child;

  assign right_larger      = entry_key > left;
  assign larger_child      = right_larger ? entry_key : left;
  assign larger_node       = right_larger ? right_child[3:0] : left_child[3:0];
  assign larger_left_child = {larger_node, 1'b1};

  always_comb begin
    state_next   = state;
    node_next    = node;
    value_next   = value;
    root_next    = root;
    count_next   = count;
    flushed_next = flushed && flush_request;
    accept_take  = 1'b0;
    root_busy    = 1'b0;
    heap_enable  = 1'b0;
    heap_write   = 1'b0;
    heap_entry   = node;
    heap_data    = value;

    case (state)
      IDLE: begin
        if (accept_valid) begin
          accept_take = 1'b1;

          // On a fill the larger of root and key stays in the root, and
          // the other is sifted up from the first free entry.
          if (!full) begin
            count_next = count + K_W'(1);
            node_next  = count[3:0];
            if ((count == '0) || (accept_key > root)) begin
              root_next  = accept_key;
              value_next = root;
            end else begin
              value_next = accept_key;
            end
            if (count == '0) begin
              state_next = IDLE;
            end else if (count[3:0] <= 4'd2) begin
              heap_enable = 1'b1;
              heap_write  = 1'b1;
              heap_entry  = count[3:0];
              heap_data   = value_next;
            end else begin
              heap_enable = 1'b1;
              heap_entry  = fill_parent;
              state_next  = UP_COMPARE;
            end

          // On a replace the key takes the root's place and sifts down
          end else if (k == K_W'(1)) begin
            root_next = accept_key;
          end else begin
            heap_enable = 1'b1;
            heap_entry  = 4'd1;
            node_next   = '0;
            value_next  = accept_key;
            state_next  = (k == K_W'(2)) ? DOWN_COMPARE_ONE : DOWN_READ_RIGHT;
          end
        end else if (flush_request && !flushed) begin
          flushed_next = 1'b1;
          heap_enable  = (count != '0);
          heap_write   = 1'b1;
          heap_entry   = '0;
          heap_data    = root;
        end
      end

      UP_READ: begin
        heap_enable = 1'b1;
        heap_entry  = parent;
        state_next  = UP_COMPARE;
      end

      UP_COMPARE: begin
        heap_enable = 1'b1;
        heap_write  = 1'b1;
        if (value > entry_key) begin
          heap_data  = entry_key;
          node_next  = parent;
          state_next = (parent <= 4'd2) ? UP_FINAL : UP_READ;
        end else begin
          state_next = IDLE;
        end
      end

      UP_FINAL: begin
        heap_enable = 1'b1;
        heap_write  = 1'b1;
        state_next  = IDLE;
      end

      DOWN_READ_LEFT: begin
        heap_enable = 1'b1;
        heap_entry  = left_child[3:0];
        state_next  = (right_child < k) ? DOWN_READ_RIGHT : DOWN_COMPARE_ONE;
      end

      DOWN_READ_RIGHT: begin
        root_busy   = (node == '0);
        heap_enable = 1'b1;
        heap_entry  = right_child[3:0];
        state_next  = DOWN_COMPARE_TWO;
      end

      DOWN_COMPARE_TWO: begin
        root_busy = (node == '0);
        if (larger_child > value) begin
          if (node == '0) begin
            root_next = larger_child;
          end else begin
            heap_enable = 1'b1;
            heap_write  = 1'b1;
            heap_data   = larger_child;
          end
          node_next  = larger_node;
          state_next = (larger_left_child < k) ? DOWN_READ_LEFT : DOWN_FINAL;
        end else begin
          if (node == '0) begin
            root_next = value;
          end else begin
            heap_enable = 1'b1;
            heap_write  = 1'b1;
          end
          state_next = IDLE;
        end
      end

      DOWN_COMPARE_ONE: begin
        root_busy = (node == '0);
        if (entry_key > value) begin
          if (node == '0) begin
            root_next = entry_key;
          end else begin
            heap_enable = 1'b1;
            heap_write  = 1'b1;
            heap_data   = entry_key;
          end
          node_next  = left_child[3:0];
          state_next = DOWN_FINAL;
        end else begin
          if (node == '0) begin
            root_next = value;
          end else begin
            heap_enable = 1'b1;
            heap_write  = 1'b1;
          end
          state_next = IDLE;
        end
      end

      DOWN_FINAL: begin
        heap_enable = 1'b1;
        heap_write  = 1'b1;
        state_next  = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state   <= IDLE;
      count   <= '0;
      flushed <= 1'b0;
    end else begin
      state   <= state_next;
      count   <= clear ? '0 : count_next;
      flushed <= flushed_next;
    end
  end

  always_ff @(posedge clk_core) begin
    node  <= node_next;
    value <= value_next;
    root  <= root_next;
    if (state == DOWN_READ_RIGHT) begin
      left <= entry_key;
    end
  end

  // ------------------------------------------------------------
  //  Port
  // ------------------------------------------------------------
  // Inserts own the port. The drain is offered only the cycles in
  // which the heap is idle with no command or flush waiting.
  logic       sram_enable;
  logic [6:0] sram_address;

  assign port_free    = (state == IDLE) && !accept_valid && !(flush_request && !flushed);
  assign sram_enable  = (heap_enable || drain_read) && rst_n;
  assign sram_address = heap_enable ? {slot, heap_entry} : {drain_slot, drain_entry};

  sram_sp_128x64 u_sram (
    .clk          (clk_core),
    .enable       (sram_enable),
    .write_enable (heap_write && heap_enable),
    .address      (sram_address),
    .write_data   ({{(64-KEY_W){1'b0}}, heap_data}),
    .read_data    (sram_read_data)
  );

  // ------------------------------------------------------------
  //  Assertions
  // ------------------------------------------------------------
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(heap_enable && drain_read));

endmodule

diff --git a/rtl/engine/csr.sv b/rtl/engine/csr.sv
index 3c68fb6..99534b4 100644
--- a/rtl/engine/csr.sv
+++ b/rtl/engine/csr.sv
@@ -31,13 +31,14 @@ module csr (
 );
 
   // Register map
-  localparam logic [11:0] ADDR_ORIGIN_X   = 12'h000;
-  localparam logic [11:0] ADDR_ORIGIN_Y   = 12'h004;
-  localparam logic [11:0] ADDR_ORIGIN_Z   = 12'h008;
-  localparam logic [11:0] ADDR_CELL_SHIFT = 12'h00C;
-  localparam logic [11:0] ADDR_K          = 12'h010;
-  localparam logic [11:0] ADDR_START      = 12'h014;
-  localparam logic [11:0] ADDR_STATUS     = 12'h018;
+  localparam logic [11:0] ADDR_ORIGIN_X    = 12'h000;
+  localparam logic [11:0] ADDR_ORIGIN_Y    = 12'h004;
+  localparam logic [11:0] ADDR_ORIGIN_Z    = 12'h008;
+  localparam logic [11:0] ADDR_CELL_SHIFT  = 12'h00C;
+  localparam logic [11:0] ADDR_K           = 12'h010;
+  localparam logic [11:0] ADDR_START       = 12'h014;
+  localparam logic [11:0] ADDR_STATUS      = 12'h018;
+  localparam logic [11:0] ADDR_TILE_CYCLES = 12'h01C;
 
   // ------------------------------------------------------------
   //  Handshake, reset by the clk_reg reset only
@@ -187,6 +188,21 @@ module csr (
     end
   end
 
+  // ------------------------------------------------------------
+  //  Tile cycle count
+  // ------------------------------------------------------------
+  // The count holds at its top value instead of wrapping, because a
+  // tile stalled by out_ready has no bound on its length.
+  logic [31:0] tile_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start_accept) begin
+      tile_cycles <= '0;
+    end else if (busy && (tile_cycles != '1)) begin
+      tile_cycles <= tile_cycles + 32'd1;
+    end
+  end
+
   // ------------------------------------------------------------
   //  Configuration of the running tile
   // ------------------------------------------------------------
@@ -223,13 +239,14 @@ module csr (
 
   always_comb begin
     case (access_addr)
-      ADDR_ORIGIN_X:   read_value = {16'd0, origin_x};
-      ADDR_ORIGIN_Y:   read_value = {16'd0, origin_y};
-      ADDR_ORIGIN_Z:   read_value = {16'd0, origin_z};
-      ADDR_CELL_SHIFT: read_value = {28'd0, shift};
-      ADDR_K:          read_value = {27'd0, k};
-      ADDR_STATUS:     read_value = {27'd0, done, query_overflow_seen, point_overflow_seen, error, busy};
-      default:         read_value = '0;
+      ADDR_ORIGIN_X:    read_value = {16'd0, origin_x};
+      ADDR_ORIGIN_Y:    read_value = {16'd0, origin_y};
+      ADDR_ORIGIN_Z:    read_value = {16'd0, origin_z};
+      ADDR_CELL_SHIFT:  read_value = {28'd0, shift};
+      ADDR_K:           read_value = {27'd0, k};
+      ADDR_STATUS:      read_value = {27'd0, done, query_overflow_seen, point_overflow_seen, error, busy};
+      ADDR_TILE_CYCLES: read_value = tile_cycles;
+      default:          read_value = '0;
     endcase
   end
 

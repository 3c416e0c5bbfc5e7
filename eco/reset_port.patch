diff --git a/rtl/common/reset_sync.sv b/rtl/common/reset_sync.sv
index dd53e52..500129f 100644
--- a/rtl/common/reset_sync.sv
+++ b/rtl/common/reset_sync.sv
@@ -6,7 +6,9 @@ module reset_sync (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic rst_early_n,
+  output logic rst_async_n
 );
 
   logic in_reset;
@@ -59,4 +61,25 @@ module reset_sync (
     .Y  (rst_out_n)
   );
 
+  // Early reset for the ports that a reset forces
+  // Taken from the first plain flop, one edge ahead of the synchronized
+  // reset, so that a pin falling inside that flop's capture window still
+  // forces the ports by the second edge, launched on a clock edge.
+  AO22x1_ASAP7_75t_R u_early_select (
+    .A1 (test_mode),
+    .A2 (rst_in_n),
+    .B1 (test_mode_n),
+    .B2 (hold1_n),
+    .Y  (rst_early_n)
+  );
+
+  // Asynchronous reset for a level into another domain's synchronizer
+  // The second stage falls with the pin, whatever the clock. Test mode
+  // holds it off, so that the pin acts through rst_early_n alone there.
+  OR2x2_ASAP7_75t_R u_async_bypass (
+    .A (release_n),
+    .B (test_mode),
+    .Y (rst_async_n)
+  );
+
 endmodule
diff --git a/rtl/engine/csr.sv b/rtl/engine/csr.sv
index 99534b4..6122292 100644
--- a/rtl/engine/csr.sv
+++ b/rtl/engine/csr.sv
@@ -250,9 +250,11 @@ module csr (
     endcase
   end
 
+  // Loaded only when an access is performed, so that a clk_core reset
+  // cannot change it while clk_reg takes it
   clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (perform || !rst_n),
+    .enable      (perform),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
diff --git a/rtl/engine/knn_engine.sv b/rtl/engine/knn_engine.sv
index c1723a7..1ad1de1 100644
--- a/rtl/engine/knn_engine.sv
+++ b/rtl/engine/knn_engine.sv
@@ -42,29 +42,38 @@ module knn_engine (
   //  Resets
   // ------------------------------------------------------------
   logic core_rst_n;
+  logic core_early_n;
   logic reg_rst_n;
+  logic reg_early_n;
+  logic reg_async_n;
   logic handshake_rst_n;
 
   reset_sync u_core_reset (
     .clk       (clk_core),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_rst_n)
+    .rst_in_n    (rst_core_n),
+    .test_mode   (test_mode),
+    .rst_out_n   (core_rst_n),
+    .rst_early_n (core_early_n),
+    .rst_async_n ()
   );
 
   reset_sync u_reg_reset (
     .clk       (clk_reg),
-    .rst_in_n  (rst_reg_n),
-    .test_mode (test_mode),
-    .rst_out_n (reg_rst_n)
+    .rst_in_n    (rst_reg_n),
+    .test_mode   (test_mode),
+    .rst_out_n   (reg_rst_n),
+    .rst_early_n (reg_early_n),
+    .rst_async_n (reg_async_n)
   );
 
   // The clk_core half of the handshake follows the clk_reg reset
   reset_sync u_handshake_reset (
     .clk       (clk_core),
-    .rst_in_n  (rst_reg_n),
-    .test_mode (test_mode),
-    .rst_out_n (handshake_rst_n)
+    .rst_in_n    (rst_reg_n),
+    .test_mode   (test_mode),
+    .rst_out_n   (handshake_rst_n),
+    .rst_early_n (),
+    .rst_async_n ()
   );
 
   // ------------------------------------------------------------
@@ -80,6 +89,8 @@ module knn_engine (
   reg_bridge u_reg_bridge (
     .clk          (clk_reg),
     .rst_n        (reg_rst_n),
+    .rst_early_n  (reg_early_n),
+    .rst_async_n  (reg_async_n),
     .scan_en      (scan_en),
     .reg_req      (reg_req),
     .reg_ack      (reg_ack),
@@ -150,11 +161,20 @@ module knn_engine (
   logic        query_return_valid;
   logic [63:0] query_return_data;
 
+  // The stream handshakes are forced one edge ahead of the synchronized
+  // reset. Inside, the engine keeps its own view of them until the
+  // synchronized reset, which clears the tile either way.
+  logic ingest_ready;
+  logic collect_valid;
+
+  assign in_ready  = ingest_ready && core_early_n;
+  assign out_valid = collect_valid && core_early_n;
+
   ingest u_ingest (
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
     .in_valid            (in_valid),
-    .in_ready            (in_ready),
+    .in_ready            (ingest_ready),
     .in_data             (in_data),
     .in_query            (in_query),
     .in_last             (in_last),
@@ -326,7 +346,7 @@ module knn_engine (
     .res_ready (res_ready),
     .res_data  (res_data),
     .res_last  (res_last),
-    .out_valid (out_valid),
+    .out_valid (collect_valid),
     .out_ready (out_ready),
     .out_data  (out_data),
     .out_last  (out_last),
diff --git a/rtl/engine/reg_bridge.sv b/rtl/engine/reg_bridge.sv
index fe72dff..0d8b6f1 100644
--- a/rtl/engine/reg_bridge.sv
+++ b/rtl/engine/reg_bridge.sv
@@ -5,6 +5,8 @@
 module reg_bridge (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_early_n,
+  input  logic        rst_async_n,
   input  logic        scan_en,
 
   // Register port
@@ -41,7 +43,7 @@ module reg_bridge (
   // ------------------------------------------------------------
   assign issue   = reg_req && !request && !ack_q && !ack_sync;
   assign finish  = request && ack_sync;
-  assign reg_ack = ack_q && rst_n;
+  assign reg_ack = ack_q && rst_n && rst_early_n;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -62,7 +64,10 @@ module reg_bridge (
     end
   end
 
-  assign access_req = request;
+  // The request level falls with the reset pin, so that the clk_core
+  // half sees it low before its own handshake reset is released and
+  // never performs an access that the reset cut off a second time
+  assign access_req = request && rst_async_n && rst_early_n;
 
   // ------------------------------------------------------------
   //  Held access and read data, no reset
@@ -90,8 +95,10 @@ module reg_bridge (
     .gated_clk   (read_clk)
   );
 
+  // Cleared in reset instead of loaded, so that it samples the clk_core
+  // side only at finish
   always_ff @(posedge read_clk) begin
-    reg_rdata <= access_rdata;
+    reg_rdata <= rst_n ? access_rdata : '0;
   end
 
   // ------------------------------------------------------------

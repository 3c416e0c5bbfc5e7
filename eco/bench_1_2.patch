diff --git a/tb/knn_bench_pkg.sv b/tb/knn_bench_pkg.sv
--- a/tb/knn_bench_pkg.sv
+++ b/tb/knn_bench_pkg.sv
@@ -1561,6 +1561,10 @@
 
       short_walks();
       exit_bound_tiles();
+      low_face_exit_tiles();
+      late_exit_tiles();
+      above_grid_tile();
+      face_order_tile();
     endtask
 
     // ------------------------------------------------------------
@@ -1692,6 +1696,124 @@
     endtask
 
     // ------------------------------------------------------------
+    //  Exit bound of a low face in each lane
+    // ------------------------------------------------------------
+    // Every batch holds one trap query in the lane under test, 10 above a
+    // low face of cell (3,3,3), with a point inside the cell at 144 and one
+    // across the face at 121. The other lanes sit on points of their own
+    // and may exit after shell 0. A bound above 144 in that one lane ends
+    // the walk a shell early. Batches 0 to 3 put the trap on x, 4 to 7 on
+    // y and 8 to 11 on z, so that each partition sees every face.
+    task low_face_exit_tiles();
+      tile_c t;
+      int    cell_low;
+      int    trap[3];
+      int    home_point[3];
+      int    face_point[3];
+
+      cell_low = 10000 + 3 * 256;
+      for (int lane = 0; lane < LANES; lane++) begin
+        t = new($sformatf("exit bound at a low face in lane %0d", lane), 10000, 10000, 10000, 8, 1);
+        for (int axis = 0; axis < 3; axis++) begin
+          for (int a = 0; a < 3; a++)
+            trap[a] = cell_low + 128;
+          trap[axis] = cell_low + 10;
+          home_point = trap;
+          home_point[(axis + 1) % 3] += 12;
+          face_point = trap;
+          face_point[axis] -= 11;
+          t.add_point(home_point[0], home_point[1], home_point[2]);
+          t.add_point(face_point[0], face_point[1], face_point[2]);
+          for (int batch = 0; batch < 4; batch++)
+            for (int slot = 0; slot < LANES; slot++) begin
+              if (slot == lane) begin
+                t.add_query(trap[0], trap[1], trap[2]);
+              end else begin
+                t.add_query(cell_low + rand_range(100, 200), cell_low + rand_range(100, 200),
+                            cell_low + rand_range(100, 200));
+                t.add_point(t.queries[$].x, t.queries[$].y, t.queries[$].z);
+              end
+            end
+        end
+        run_exit_tile(t, 1);
+      end
+    endtask
+
+    // ------------------------------------------------------------
+    //  Late exits
+    // ------------------------------------------------------------
+    // Cells are 4,096 wide. Each query has a point at 1,000 and exits
+    // after shell 0, so the points of shell 1 beside it are never scored.
+    // A bound that is too small in any lane costs a partition one cycle
+    // for each of them in every batch, which the cycle bound shows.
+    task late_exit_tiles();
+      tile_c t;
+
+      // 1,500 above x low and 2,048 from the other faces
+      scenario("late exits from cell (3,3,3)");
+      t = new("late exits from cell (3,3,3)", 0, 0, 0, 12, 1);
+      t.add_point(13788, 15336, 14336);
+      repeat (500)
+        t.add_point(rand_range(18384, 18784), rand_range(14000, 14700), rand_range(14000, 14700));
+      repeat (32)
+        t.add_query(13788, 14336, 14336);
+      run_exit_tile(t, 0);
+
+      // 10 above the grid's x edge, which is no face
+      scenario("late exits beside the grid edge");
+      t = new("late exits beside the grid edge", 0, 0, 0, 12, 1);
+      t.add_point(10, 15336, 14336);
+      repeat (1000)
+        t.add_point(rand_range(6096, 6496), rand_range(14000, 14700), rand_range(14000, 14700));
+      repeat (64)
+        t.add_query(10, 14336, 14336);
+      run_exit_tile(t, 0);
+    endtask
+
+    // ------------------------------------------------------------
+    //  Queries above the grid
+    // ------------------------------------------------------------
+    // The queries lie above the grid on z, clamped into cell (3,3,7), each
+    // on a point of its own, and exit after shell 0. A walk around any
+    // other home cell on z scores the 700 points of cell (3,3,4).
+    task above_grid_tile();
+      tile_c t;
+
+      scenario("queries above the grid on z");
+      t = new("queries above the grid on z", 10000, 10000, 10000, 8, 1);
+      repeat (32) begin
+        t.add_query(rand_range(10800, 11000), rand_range(10800, 11000), rand_range(12100, 12400));
+        t.add_point(t.queries[$].x, t.queries[$].y, t.queries[$].z);
+      end
+      repeat (700)
+        t.add_point(rand_range(10800, 11000), rand_range(10800, 11000), rand_range(11060, 11260));
+      run_exit_tile(t, 0);
+    endtask
+
+    // ------------------------------------------------------------
+    //  Query order across a cell face
+    // ------------------------------------------------------------
+    // ORIGIN_X has bit 7 set. Queries of cell (3,3,3) within 106 of its x
+    // high face arrive in turn with queries of cell (4,3,3) 64 to 120 above
+    // it, each on a point of its own. Sorted by cell, every batch holds one
+    // cell and exits after shell 0. A batch that mixed the two would walk
+    // shell 1 of cell (4,3,3) and score the 700 points of cell (5,3,3).
+    task face_order_tile();
+      tile_c t;
+
+      scenario("queries in turn across the x face of cells (3,3,3) and (4,3,3)");
+      t = new("queries in turn across a cell face", 10112, 10000, 10000, 8, 1);
+      for (int q = 0; q < 32; q++) begin
+        t.add_query((q % 2) ? rand_range(11030, 11130) : rand_range(11200, 11256), rand_range(10832, 10960),
+                    rand_range(10832, 10960));
+        t.add_point(t.queries[$].x, t.queries[$].y, t.queries[$].z);
+      end
+      repeat (700)
+        t.add_point(rand_range(11492, 11592), rand_range(10832, 10960), rand_range(10832, 10960));
+      run_exit_tile(t, 0);
+    endtask
+
+    // ------------------------------------------------------------
     //  Test: backpressure
     // ------------------------------------------------------------
     task test_backpressure();
@@ -2689,6 +2811,47 @@
       end
     endtask
 
+    // With test_mode high the pin acts on the clk_core logic directly, so
+    // in_ready must be low at the first edge after the pin falls, where the
+    // synchronizer would still hold it high. The configuration written
+    // with test_mode high must also stick, since the pin itself is high.
+    task core_reset_bypassed();
+      tile_c t;
+      int    errors_before;
+      @(vif.core_cb);
+      #(0.5 * period_ns);
+      vif.test_mode = 1'b1;
+      scenario("rst_core_n with test_mode high during ingest");
+      t = uniform_tile("reset with the bypass", 200, 30, 6, 8);
+      t.prepare();
+      configure(t);
+      errors_before = errors;
+      check_config("configuration written with test_mode high");
+      if (errors != errors_before)
+        end_run();
+      start_tile(t);
+      fork
+        drive_ingest(t, 20, 3);
+        begin
+          while (beats_accepted < 60)
+            @(vif.core_cb);
+          @(vif.core_cb);
+          #(0.4 * period_ns);
+          vif.rst_core_n = 1'b0;
+          @(vif.core_cb);
+          if (vif.core_cb.in_ready !== 1'b0)
+            fail("in_ready is not low at the first clk_core edge after rst_core_n fell with test_mode high");
+          #(3.6 * period_ns);
+          vif.rst_core_n = 1'b1;
+        end
+      join
+      wait_core_reset_over();
+      @(vif.core_cb);
+      #(0.5 * period_ns);
+      vif.test_mode = 1'b0;
+      after_core_reset("reset with the bypass", 0);
+    endtask
+
     task test_reset_core();
       tile_c t;
       real   fractions[4];
@@ -2706,6 +2869,7 @@
       core_reset_during("collect", 203, 0.15, 0);
       pending_across_core_reset();
       core_reset_at_build_start();
+      core_reset_bypassed();
 
       scenario("full tile after the resets");
       t = uniform_tile("full tile after resets", 1024, 256, 16, 10);
diff --git a/tb/knn_engine_tb.sv b/tb/knn_engine_tb.sv
--- a/tb/knn_engine_tb.sv
+++ b/tb/knn_engine_tb.sv
@@ -10,11 +10,25 @@
 
   knn_engine_if bus ();
 
+  // Reset and test pins are copied by nonblocking assignment. Verilator
+  // does not settle the reset bypass again after a write from the class,
+  // so with test_mode high the logic would keep a stale reset.
+  logic rst_core_pin;
+  logic rst_reg_pin;
+  logic test_mode_pin;
+
+  initial forever begin
+    rst_core_pin  <= bus.rst_core_n;
+    rst_reg_pin   <= bus.rst_reg_n;
+    test_mode_pin <= bus.test_mode;
+    @(bus.rst_core_n or bus.rst_reg_n or bus.test_mode);
+  end
+
   knn_engine dut (
     .clk_core   (bus.clk_core),
     .clk_reg    (bus.clk_reg),
-    .rst_core_n (bus.rst_core_n),
-    .rst_reg_n  (bus.rst_reg_n),
+    .rst_core_n (rst_core_pin),
+    .rst_reg_n  (rst_reg_pin),
     .in_valid   (bus.in_valid),
     .in_ready   (bus.in_ready),
     .in_data    (bus.in_data),
@@ -31,7 +45,7 @@
     .reg_wdata  (bus.reg_wdata),
     .reg_rdata  (bus.reg_rdata),
     .scan_en    (bus.scan_en),
-    .test_mode  (bus.test_mode),
+    .test_mode  (test_mode_pin),
     .scan_in    (bus.scan_in),
     .scan_out   (bus.scan_out)
   );

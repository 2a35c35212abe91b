diff -Naur a/tb/nzara_dil_tb.sv b/tb/nzara_dil_tb.sv
--- a/tb/nzara_dil_tb.sv
+++ b/tb/nzara_dil_tb.sv
@@ -2441,6 +2441,141 @@
     end
   endtask
 
+  // Encoder jitter: the head steps a quarter cell out and back every frame,
+  // so that each spot near a cell edge alternates between two cells and
+  // sends one operation a frame. Twelve spots are placed so that release
+  // 2.0's map (M234) sends six of those operations to bank 0 in every frame,
+  // more than the four a bank serves, while the bench's map splits them
+  // between banks 0 and 2. The two maps differ in bank bit 1 by wy[2], so
+  // each group keeps half of its rows in wy 0 to 3 and half in wy 4 to 7.
+  // In M234, spots 0 to 5 take bank 0 in even frames, spots 6 to 11 in odd ones.
+  task automatic run_jitter_drop();
+    int row;
+    int column;
+    int target;
+    int frames;
+    int jittering;
+    longint drops;
+    power_up();
+    wait_clear_done();
+    axi_write(ADDR_CONFIG, 15);
+    jittering = (SPOTS < 12) ? SPOTS : 12;
+    for (int s = 0; s < SPOTS; s++) begin
+      if (s < jittering) begin
+        row = s % 6 + (s % 6 >= 3 ? 1 : 0) + (s >= 6 ? 8 : 0);
+        target = (row & 4) ? 2 : 0;
+        column = 16;
+        while (bank_of(column + (s >= 6 ? 1 : 0), row) != target)
+          column++;
+        set_spot(s, 0, 0, 'h1000, (column - 16) * 256 + 224, row * 256 + 128);
+      end else begin
+        set_spot(s, 0, 0, 'h1000, 0, -100 * 256);
+      end
+    end
+    head_angle_deg = 0.0;
+    head_angle_rate = 0.0;
+    head_radius = 16.0;
+    head_radius_rate = 0.0;
+    head_radius_swing = 0.25;
+    swing_quarters = 1;
+    sample_style = 1;
+    sample_level = 3000;
+    ready_mode = 0;
+    encoder_on = 1;
+    wait_cycles(8);
+    close_window(0, 0);
+    wait_switched();
+    trajectory_index = 0;
+    frames = 64;
+    start_traffic();
+    wait_cycles(4 * frames);
+    stop_traffic();
+    wait_cycles(200);
+    $display("jitter: %0d operations in %0d frames, the bank queues drop %0d or %0d", open_window[open_tag].total_ops,
+             frames, queue_drops_model[0], queue_drops_model[1]);
+    if (open_window[open_tag].total_ops < jittering * (frames - 4))
+      fail("bench: the jitter sent fewer than one operation a frame from each spot placed");
+    if (queue_drops_model[0] != 0 || queue_drops_model[1] != 0)
+      fail("bench: the jitter overloads a bank queue under the bench's map");
+
+    // Read before the window leaves, so that a drop is the first failure
+    read_counter(ADDR_QUEUE_DROPS, drops);
+    if (drops != 0)
+      fail($sformatf("QUEUE_DROPS %0d: operations were dropped under encoder jitter, expected none with bank map M274",
+                     drops));
+    head_radius_swing = 0.0;
+    settle_and_check(0);
+  endtask
+
+  // Offset writes at the half edge inside a quarter cycle, for the rotation
+  // fix-up. With the head at angle 0 (cosine 1.0, sine 0) every spot lies
+  // 2/256 cell past the low edge of its cell in both axes, and every offset
+  // written has bit 3 clear. A fix-up product formed from the written value
+  // with bit 3 set moves the frame placed in that quarter cycle back by
+  // 8/256 cell, across the edge, which the map shows.
+  task automatic offset_write_mid_quarter(bit [11:0] address, int value);
+    do
+      @(negedge core_clk);
+    while (!edge_quarter);
+    axi_awaddr = address;
+    axi_awvalid = 1;
+    axi_wdata = 32'(16'(value));
+    axi_wstrb = 4'hF;
+    axi_wvalid = 1;
+    axi_bready = 1;
+    half_slot();
+    if (!(hs_aw && hs_w) || edge_quarter)
+      fail($sformatf("bench: the write of %h was not taken at the half edge inside a quarter cycle", address));
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    while (!hs_b)
+      half_slot();
+    axi_bready = 0;
+  endtask
+
+  task automatic run_fixup_half_edge();
+    int offset_u [16];
+    int offset_v [16];
+    power_up();
+    wait_clear_done();
+    axi_write(ADDR_CONFIG, 15);
+    for (int s = 0; s < SPOTS; s++) begin
+      offset_u[s] = (3 * (s % 8) + 2) * 256 + 2;
+      offset_v[s] = ((s / 8) * 4 + 2) * 256 + 2;
+      set_spot(s, 0, 0, 'h1000, offset_u[s], offset_v[s]);
+    end
+    head_angle_deg = 0.0;
+    head_angle_rate = 0.0;
+    head_radius = 16.0;
+    head_radius_rate = 0.0;
+    head_radius_swing = 0.0;
+    sample_style = 1;
+    sample_level = 3000;
+    ready_mode = 0;
+    encoder_on = 1;
+    wait_cycles(8);
+    close_window(0, 0);
+    wait_switched();
+    start_traffic();
+    wait_cycles(4 * 12);
+
+    // The same value again, which moves nothing
+    for (int s = 0; s < SPOTS; s++)
+      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'h10, offset_v[s]);
+    for (int s = 0; s < SPOTS; s++)
+      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'hC, offset_u[s]);
+    wait_cycles(4 * 4);
+
+    // A new value within the same cell, and back
+    for (int s = 0; s < SPOTS; s++)
+      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'hC, offset_u[s] + 64);
+    wait_cycles(4 * 4);
+    for (int s = 0; s < SPOTS; s++)
+      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'hC, offset_u[s]);
+    wait_cycles(4 * 12);
+    settle_and_check(0);
+  endtask
+
   // AXI transfers in test mode, where every scan_clk edge is a half edge. A
   // handshake at the coming edge is judged at the negedge before it, from
   // the registered outputs and the inputs driven there.
@@ -2620,10 +2755,8 @@
     $finish;
   endfunction
 
-  initial begin
-    #2;
-    void'($urandom(seed));
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "scan": run_scan_set(0);
       "scan_slow": run_scan_set(1);
@@ -2636,8 +2769,50 @@
       "limits": run_limits();
       "delay_abort": run_delay_abort();
       "test_mode": run_test_mode();
-      default: fail($sformatf("unknown test %s", test_name));
+      "jitter_drop": run_jitter_drop();
+      "fixup_half_edge": run_fixup_half_edge();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Drivers as at time 0, for the next test of a run
+  task automatic driver_defaults();
+    stop_traffic();
+    frame_period = 4;
+    sample_style = 0;
+    sample_level = 2000;
+    garbage_beats = 0;
+    traffic_from = 0;
+    manual_beats = 0;
+    encoder_on = 0;
+    trajectory_index = 0;
+    head_angle_deg = 0.0;
+    head_angle_rate = 0.0;
+    head_radius = 1000.0;
+    head_radius_rate = 0.0;
+    head_radius_swing = 0.0;
+    swing_quarters = 1;
+    ready_mode = 0;
+    ready_percent = 80;
+    axi_stalls = 0;
+    drop_tolerant = 0;
+    stat_on = 0;
+  endtask
+
+  // A run may name several tests, separated by commas, each from power-up.
+  // The sign-off takes at most twelve runs, so short tests share one.
+  initial begin
+    int start;
+    #2;
+    void'($urandom(seed));
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        if (start > 0)
+          driver_defaults();
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
     finish_run();
   end
 
diff -Naur a/tb/nzara_tb_pkg.sv b/tb/nzara_tb_pkg.sv
--- a/tb/nzara_tb_pkg.sv
+++ b/tb/nzara_tb_pkg.sv
@@ -91,7 +91,7 @@
     cell_y = int'(y >>> 8);
   endfunction
 
-  // Bank of a cell, as the specification's bank map gives it
+  // Bank of a cell, as the specification's bank map gives it (M274)
   function automatic int bank_of(input int cell_x, input int cell_y);
     bit [5:0] x;
     bit [4:0] y;
@@ -99,7 +99,7 @@
     x = 6'(cell_x);
     y = 5'(cell_y);
     bank[2] = x[2] ^ y[1];
-    bank[1] = x[1] ^ y[0] ^ y[1];
+    bank[1] = x[1] ^ y[0] ^ y[1] ^ y[2];
     bank[0] = x[0] ^ y[2];
     return int'(bank);
   endfunction

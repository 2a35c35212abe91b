diff -Naur a/tb/nzara_dil_tb.sv b/tb/nzara_dil_tb.sv
--- a/tb/nzara_dil_tb.sv
+++ b/tb/nzara_dil_tb.sv
@@ -201,6 +201,7 @@
   int queue_bank [16];
   int queue_level [2][8];
   longint queue_drops_model [2];
+  longint bank_operations [8] = '{default: 0};
 
   // Operations not yet certain to reach a bank
   window_map fifo_window [$];
@@ -452,6 +453,7 @@
     if (queue_bank[spot] >= 0)
       fail($sformatf("bench: spot %0d sends two operations in one quarter cycle", spot));
     queue_bank[spot] = bank_of(pend_x[spot], pend_y[spot]);
+    bank_operations[queue_bank[spot]]++;
     if (trace_ops)
       $display("op cycle %0d window %0d spot %0d cell (%0d, %0d) peak %0d sum %0d samples %0d", cycle, target.number,
                spot, pend_x[spot], pend_y[spot], pend_peak[spot], pend_sum[spot], pend_samples[spot]);
@@ -1235,15 +1237,25 @@
     return head_radius + head_radius_rate * index + (((index / swing_quarters) % 2) ? head_radius_swing : 0.0);
   endfunction
 
+  // With encoder_pair set, two fixed words are sent in turn instead
+  bit encoder_pair = 0;
+  bit [31:0] pair_angle [2] = '{0, 0};
+  bit [23:0] pair_radius [2] = '{0, 0};
+
   always @(negedge core_clk) begin
     real turns;
     longint word;
     if (edge_quarter && encoder_on) begin
-      turns = trajectory_angle(trajectory_index) / 360.0;
-      turns = turns - $floor(turns);
-      word = longint'(turns * 4294967296.0);
-      enc_angle = 32'(word);
-      enc_radius = 24'(longint'(trajectory_radius(trajectory_index) * 256.0));
+      if (encoder_pair) begin
+        enc_angle = pair_angle[trajectory_index % 2];
+        enc_radius = pair_radius[trajectory_index % 2];
+      end else begin
+        turns = trajectory_angle(trajectory_index) / 360.0;
+        turns = turns - $floor(turns);
+        word = longint'(turns * 4294967296.0);
+        enc_angle = 32'(word);
+        enc_radius = 24'(longint'(trajectory_radius(trajectory_index) * 256.0));
+      end
       enc_valid = 1;
       trajectory_index++;
     end
@@ -2441,6 +2453,233 @@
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
+  // Overload outside the supported geometry: the encoder sends two fixed
+  // words in turn, so every spot that changes cell between the two head
+  // positions sends an operation in every frame. The bench's bank queues
+  // predict the drops, and the map is read out with drops allowed.
+  task automatic overload_case(string name, int frames, bit [31:0] angle_a, int radius_a, bit [31:0] angle_b,
+                               int radius_b, int x, int y);
+    longint drops_before;
+    longint drops_after;
+    longint drops;
+    longint model_before [2];
+    longint predicted [2];
+    longint frames_before;
+    longint banks_before [8];
+    string loads;
+    int operations;
+    int invisible;
+    encoder_pair = 1;
+    pair_angle = '{angle_a, angle_b};
+    pair_radius = '{24'(radius_a), 24'(radius_b)};
+    encoder_on = 1;
+    wait_cycles(8);
+    drop_tolerant = 1;
+    close_window(x, y);
+    wait_switched();
+    read_counter(ADDR_QUEUE_DROPS, drops_before);
+    model_before = queue_drops_model;
+    frames_before = m_frames;
+    banks_before = bank_operations;
+    missing_cells = 0;
+    missing_ops_max = 0;
+    start_traffic();
+    wait_cycles(4 * frames);
+    stop_traffic();
+    wait_cycles(200);
+    operations = open_window[open_tag].total_ops;
+    invisible = open_window[open_tag].invisible_ops;
+    read_counter(ADDR_QUEUE_DROPS, drops_after);
+    drops = drops_after - drops_before;
+    predicted[0] = queue_drops_model[0] - model_before[0];
+    predicted[1] = queue_drops_model[1] - model_before[1];
+    loads = "";
+    for (int bank = 0; bank < 8; bank++)
+      loads = {loads, $sformatf(" %0d", bank_operations[bank] - banks_before[bank])};
+    $display("overload %s: %0d frames, %0d operations, by bank%s", name, m_frames - frames_before, operations, loads);
+    $display("overload %s: QUEUE_DROPS %0d, the bank queues drop %0d or %0d", name, drops, predicted[0],
+             predicted[1]);
+    if (operations < SPOTS / 2 * (frames - 4))
+      fail($sformatf("bench: overload %s sent fewer than %0d operations a frame", name, SPOTS / 2));
+    if (invisible != 0)
+      fail($sformatf("bench: overload %s sent %0d operations of zero intensity", name, invisible));
+    if (predicted[0] == 0 && predicted[1] == 0)
+      fail($sformatf("bench: overload %s drops nothing under the bench's map", name));
+    if (drops != predicted[0] && drops != predicted[1])
+      fail($sformatf("QUEUE_DROPS %0d in overload %s, the bank queues drop %0d or %0d", drops, name, predicted[0],
+                     predicted[1]));
+
+    close_window(x, y);
+    wait_readouts();
+    drop_tolerant = 0;
+    $display("overload %s: %0d cells short (at most %0d operations)", name, missing_cells, missing_ops_max);
+    if (drops < missing_cells || drops > missing_ops_max)
+      fail($sformatf("QUEUE_DROPS %0d in overload %s does not account for what is missing from the map", drops,
+                     name));
+    encoder_pair = 0;
+  endtask
+
+  task automatic run_overload();
+    int frames;
+    if (!$value$plusargs("overload_frames=%d", frames))
+      frames = 250;
+    power_up();
+    wait_clear_done();
+    axi_write(ADDR_CONFIG, 15);
+    sample_style = 1;
+    sample_level = 3000;
+    ready_mode = 0;
+
+    // Pitch 1.5 across the scan at about 318.1 degrees. The head moves by
+    // 0.08 cell between the two words and every spot changes row, five of
+    // them into bank 7 of M274 in each position.
+    for (int s = 0; s < SPOTS; s++)
+      set_spot(s, 0, 0, 'h1000, -2867 + 384 * s, -62);
+    overload_case("jitter", frames, 32'hE238B4F3, 76800, 32'hE2372F77, 76816, 203, -220);
+
+    // Eight spots on one offset, centred in cell (8, 0) at angle 0 and in
+    // cell (11, 4) at about 2.2 degrees, the rest below the window
+    for (int s = 0; s < SPOTS; s++)
+      set_spot(s, 0, 0, 'h1000, 0, (s < 8) ? 128 : -100 * 256);
+    overload_case("two_cells", frames, 32'h00000000, 25728, 32'h01925000, 26522, 92, 0);
+    settle_and_check(-1);
+  endtask
+
   // AXI transfers in test mode, where every scan_clk edge is a half edge. A
   // handshake at the coming edge is judged at the negedge before it, from
   // the registered outputs and the inputs driven there.
@@ -2620,10 +2859,8 @@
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
@@ -2636,8 +2873,52 @@
       "limits": run_limits();
       "delay_abort": run_delay_abort();
       "test_mode": run_test_mode();
-      default: fail($sformatf("unknown test %s", test_name));
+      "jitter_drop": run_jitter_drop();
+      "fixup_half_edge": run_fixup_half_edge();
+      "overload": run_overload();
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
+    encoder_pair = 0;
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

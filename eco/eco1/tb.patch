diff --git a/tb/isp_tb.sv b/tb/isp_tb.sv
index 3f25d92..7ea3fd6 100644
--- a/tb/isp_tb.sv
+++ b/tb/isp_tb.sv
@@ -640,9 +640,19 @@ module isp_tb;
   `include "isp_tb_tests.svh"
 
   // RUN
+  // A comma-separated list in +test runs its tests in turn, each from the state
+  // that the one before leaves, so that one run can hold more than one test.
   initial begin
+    string tests [$];
+    int first;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("watchdog=%d", watchdog_cycles))
@@ -654,19 +664,21 @@ module isp_tb;
     $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     apply_reset(10);
-    case (test_name)
-      "workload": test_workload();
-      "reset": test_reset();
-      "frames": test_frames();
-      "framing": test_framing();
-      "borders": test_borders();
-      "backpressure": test_backpressure();
-      "chain": test_chain();
-      "binding": test_binding();
-      "alu": test_alu();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload": test_workload();
+        "reset": test_reset();
+        "frames": test_frames();
+        "framing": test_framing();
+        "borders": test_borders();
+        "backpressure": test_backpressure();
+        "chain": test_chain();
+        "binding": test_binding();
+        "alu": test_alu();
+        "step": test_step();
+        "random": test_random();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
     finish_run();
   end
 
diff --git a/tb/isp_tb_pkg.sv b/tb/isp_tb_pkg.sv
index a309a13..f5422a8 100644
--- a/tb/isp_tb_pkg.sv
+++ b/tb/isp_tb_pkg.sv
@@ -37,6 +37,7 @@ package isp_tb_pkg;
   localparam int ALU_ABSDIFF = 4;
   localparam int ALU_SHIFT = 5;
   localparam int ALU_CLAMP = 6;
+  localparam int ALU_STEP = 7;
   localparam int LANE_UNUSED = 3;
 
   // LATENCIES IN CYCLES
diff --git a/tb/isp_tb_tests.svh b/tb/isp_tb_tests.svh
index f106b55..de24ff4 100644
--- a/tb/isp_tb_tests.svh
+++ b/tb/isp_tb_tests.svh
@@ -875,6 +875,139 @@
     end
   endtask
 
+  // STEP
+
+  // Matrix that gives each ALU lane its own link sample, lane o taking sample o
+  function automatic tile_setting lane_setting();
+    tile_setting setting = new();
+    setting.mac = MAC_MATRIX;
+    setting.clear_lanes();
+    setting.set_shifts(10);
+    for (int b = 0; b < 4; b++)
+      for (int o = 0; o < 3; o++)
+        setting.set_lane(b, 4 * o, 1024, o);
+    return setting;
+  endfunction
+
+  function automatic tile_setting step_setting(tile_setting setting, logic [15:0] operand_a, logic [15:0] operand_b);
+    setting.alu = ALU_STEP;
+    setting.alu_a = operand_a;
+    setting.alu_b = operand_b;
+    return setting;
+  endfunction
+
+  // Every sample is the threshold, one below or above it, a range end or random
+  function automatic frame_image step_frame(int width, int height, logic [15:0] threshold);
+    frame_image image;
+    image = noise(width, height, 16);
+    foreach (image.sample[i])
+      case (stimulus_random.range(0, 5))
+        0: image.sample[i] = threshold - 16'd1;
+        1: image.sample[i] = threshold;
+        2: image.sample[i] = threshold + 16'd1;
+        3: image.sample[i] = 16'h0000;
+        4: image.sample[i] = 16'hFFFF;
+        default: ;
+      endcase
+    return image;
+  endfunction
+
+  task automatic test_step();
+    logic [15:0] operand_a [2][4] = '{'{16'h5555, 16'h0000, 16'hFFFF, 16'h8000},
+                                      '{16'hAAAA, 16'hFFFF, 16'h0000, 16'h7FFF}};
+    logic [15:0] operand_b [2][4] = '{'{16'hAAAA, 16'hFFFF, 16'h5A5A, 16'h0000},
+                                      '{16'h5555, 16'hFFFF, 16'hA5A5, 16'h0000}};
+    logic [15:0] lanes [$];
+    int tile;
+    int frames;
+    int base [2];
+    tile_setting setting;
+    stream_chain chain [2];
+
+    for (int s = 0; s < 2; s++)
+      base[s] = output_frames[s];
+
+    // operand edges in every tile and both contexts, all lanes on the same sample
+    for (int round = 0; round < TILE_COUNT; round++)
+      for (int s = 0; s < 2; s++) begin
+        tile = s == 0 ? round : (round + TILE_COUNT / 2) % TILE_COUNT;
+        setting = copy_setting();
+        chain[s] = tile_chain(tile, setting);
+        if (round == 0)
+          send_geometry(s, 8, 4, chain[s].drain_slots(8));
+        send_selects(s, chain[s]);
+        lanes.delete();
+        for (int b = 0; b < 4; b++)
+          for (int i = 0; i < 9; i++)
+            lanes.push_back({2'b00, setting.output_number[b][i], setting.coef[b][i]});
+        send_packet(s, tile, REG_COEF, lanes);
+        for (int f = 0; f < 4; f++) begin
+          setting = step_setting(setting, operand_a[s][f], operand_b[s][f]);
+          send_tile_control(s, tile, setting);
+          send_frame(s, alu_edge_frame(ALU_STEP, operand_a[s][f], operand_b[s][f]));
+        end
+      end
+    wait_quiet();
+    frames = 4 * TILE_COUNT;
+
+    // tile 0 steps in both contexts behind a channel, each lane on its own row,
+    // with other operations in the tiles before and after
+    chain[0] = new();
+    chain[0].add_tile(5, alu_setting(ALU_MIN, 60000, 0));
+    chain[0].add_channel(0);
+    chain[0].add_tile(0, step_setting(lane_setting(), 16'h3000, 16'hC0DE));
+    chain[0].add_tile(6, alu_setting(ALU_ABSDIFF, 16'h1000, 0));
+    chain[1] = new();
+    chain[1].add_tile(8, alu_setting(ALU_MAX, 16'h0100, 0));
+    chain[1].add_channel(1);
+    chain[1].add_tile(0, step_setting(lane_setting(), 16'h9000, 16'h7FFF));
+    chain[1].add_tile(9, alu_setting(ALU_SHIFT, 16'h0011, 0));
+    chain[1].setting[0].lookup = 1'b1;
+    chain[1].setting[0].set_gamma_knots(1.0 / 2.2);
+    for (int s = 0; s < 2; s++)
+      send_setup(s, chain[s], 12, 6);
+    for (int f = 0; f < 2; f++) begin
+      send_frame(0, step_frame(12, 6, 16'h3000), f == 1 ? 20 : 0, 2);
+      send_frame(1, step_frame(12, 6, 16'h9000), f == 0 ? 20 : 0, 2);
+    end
+    wait_quiet();
+    frames += 2;
+
+    // the channels given up; tile 0 steps for stream 0 and clamps for stream 1 ahead
+    // of a step in tile 1, with pass, add and lookup after the steps
+    for (int s = 0; s < 2; s++)
+      send_bind(s, s, 1'b0);
+    chain[0] = new();
+    chain[0].add_tile(0, step_setting(copy_setting(), 16'h00FF, 16'hFFFF));
+    chain[0].add_tile(3, alu_setting(ALU_ADD, -1, 0));
+    chain[1] = new();
+    setting = copy_setting();
+    setting.alu = ALU_CLAMP;
+    setting.alu_a = 16'h0100;
+    setting.alu_b = 16'hFF00;
+    chain[1].add_tile(0, setting);
+    chain[1].add_tile(1, alu_setting(ALU_STEP, 16'h8000, 16'h5555));
+    setting = new();
+    setting.lookup = 1'b1;
+    setting.set_gamma_knots(1.0 / 2.2);
+    chain[1].add_tile(2, setting);
+    for (int s = 0; s < 2; s++)
+      send_setup(s, chain[s], 10, 5);
+    for (int f = 0; f < 2; f++) begin
+      send_frame(0, step_frame(10, 5, 16'h00FF));
+      send_frame(1, step_frame(10, 5, 16'h8000));
+    end
+    wait_quiet();
+    frames += 2;
+
+    for (int s = 0; s < 2; s++) begin
+      if (output_frames[s] - base[s] != frames)
+        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s] - base[s], frames));
+      if (format_seen[s] || overflow_seen[s])
+        fail($sformatf("stream %0d raised an error flag", s));
+    end
+  endtask
+
   // RANDOM
 
   // Every tile in both contexts behind a line buffer, with two further tiles in bypass

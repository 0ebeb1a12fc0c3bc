diff --git a/tb/isp_tb.sv b/tb/isp_tb.sv
index 7ea3fd6..76fc2d5 100644
--- a/tb/isp_tb.sv
+++ b/tb/isp_tb.sv
@@ -110,6 +110,9 @@ module isp_tb;
   int output_frames [2] = '{default: 0};
   int output_row [2] = '{default: 0};
   int output_column [2] = '{default: 0};
+  int output_line_beats [2] = '{default: 0};  // beats of the last line that ended
+  longint last_output_cycle [2] = '{default: -1};
+  longint output_frame_gap [2] = '{default: -1};  // cycles from a frame's last beat to the next frame start
   bit flat_check [2] = '{default: 1'b0};
   logic [47:0] flat_color [2][$];
   logic [47:0] current_flat [2];
@@ -219,6 +222,7 @@ module isp_tb;
     // position and flat fields
     if (beat.user === 1'b1) begin
       output_frames[s]++;
+      output_frame_gap[s] = last_output_cycle[s] < 0 ? -1 : cycle - last_output_cycle[s];
       output_row[s] = 0;
       output_column[s] = 0;
       if (flat_check[s]) begin
@@ -234,9 +238,11 @@ module isp_tb;
                      beat_text(beat.data, beat.last, beat.user)));
     output_column[s]++;
     if (beat.last === 1'b1) begin
+      output_line_beats[s] = output_column[s];
       output_row[s]++;
       output_column[s] = 0;
     end
+    last_output_cycle[s] = cycle;
 
     // cycles a pixel over each line
     if (line_first_cycle[s] < 0 || beat.user === 1'b1) begin
@@ -316,6 +322,7 @@ module isp_tb;
         skipping[s] = 1'b0;
         await_frame_start[s] = 1'b1;
         line_first_cycle[s] = -1;
+        last_output_cycle[s] = -1;
         previous_stall[s] = 1'b0;
       end
       reset_guard = 1'b0;
@@ -676,6 +683,8 @@ module isp_tb;
         "binding": test_binding();
         "alu": test_alu();
         "step": test_step();
+        "reserved": test_reserved();
+        "geometry": test_geometry();
         "random": test_random();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
diff --git a/tb/isp_tb_tests.svh b/tb/isp_tb_tests.svh
index de24ff4..1b6740e 100644
--- a/tb/isp_tb_tests.svh
+++ b/tb/isp_tb_tests.svh
@@ -245,8 +245,8 @@
       setting.format = 10'h1E4;
       chain[s].add_tile(0, setting);
       chain[s].add_tile(10 + s, outer_rows_setting());
-      send_setup(s, chain[s], 12, 5);
-      send_frame(s, noise(12, 5, 12));
+      send_setup(s, chain[s], 12, 6);
+      send_frame(s, noise(12, 6, 12));
     end
     wait_quiet();
     apply_reset(12);
@@ -255,13 +255,13 @@
     for (int s = 0; s < 2; s++) begin
       base[s] = output_frames[s];
       setting = chain[s].setting[0];
-      send_geometry(s, 12, 5, chain[s].drain_slots(12));
+      send_geometry(s, 12, 6, chain[s].drain_slots(12));
       send_selects(s, chain[s]);
       send_tile(s, 10 + s, chain[s].setting[10 + s]);
       // every control word of tile 0 but FORMAT
       send_packet(s, 0, REG_MODE, '{setting.mode_word(), 16'(setting.shift[0]), 16'(setting.shift[1]),
                                     16'(setting.shift[2]), setting.alu_a, setting.alu_b});
-      send_frame(s, noise(12, 5, 12));
+      send_frame(s, noise(12, 6, 12));
     end
     wait_quiet();
     for (int s = 0; s < 2; s++) begin
@@ -278,7 +278,7 @@
   task automatic test_frames();
     stream_chain chain [2][6];
     int width [6] = '{16, 24, 8, 12, 10, 14};
-    int height [6] = '{5, 4, 6, 4, 5, 4};
+    int height [6] = '{6, 4, 6, 4, 8, 4};
     input_beat_t setup [$];
     int mark;
     int drain;
@@ -475,7 +475,7 @@
     clear_flags_seen();
     for (int s = 0; s < 2; s++) begin
       base[s] = output_frames[s];
-      width[s] = s == 0 ? 519 : 512;
+      width[s] = s == 0 ? 518 : 512;
       chain[s] = tile_chain(s, outer_rows_setting());
       send_setup(s, chain[s], width[s], 4);
       send_frame(s, scene(width[s], 4, 200 + s));
@@ -513,11 +513,11 @@
         chain[s].add_tile(s == 0 ? 0 : 6, demosaic_setting(s == 0 ? 5 : 3, phase));
       end
       for (int f = 0; f < 5; f++) begin
-        width = index % 2 == 0 ? 10 : 11;
-        height = index % 3 == 0 ? 7 : 6;
+        width = index % 2 == 0 ? 10 : 12;
+        height = index % 3 == 0 ? 8 : 6;
         index++;
         for (int s = 0; s < 2; s++) begin
-          send_setup(s, chain[s], width, height, chain[s].drain_slots(11));
+          send_setup(s, chain[s], width, height, chain[s].drain_slots(12));
           image = new(width, height);
           image.fill_flat_bayer(phase, field[f][0], field[f][1], field[f][2]);
           flat_color[s].push_back({16'(field[f][2]), 16'(field[f][1]), 16'(field[f][0])});
@@ -651,8 +651,8 @@
     chain[1].add_tile(4, alu_setting(ALU_SHIFT, 2, 0));
     chain[1].add_tile(5, matrix_setting(10));
     send_bind(1, 1, 1'b0);
-    send_setup(1, chain[1], 16, 5);
-    send_frame(1, noise(16, 5, 14));
+    send_setup(1, chain[1], 16, 6);
+    send_frame(1, noise(16, 6, 14));
     wait_frame_starts(1, 3);
     step(100);
     chain[0] = new();
@@ -664,10 +664,10 @@
     setting.alu_a = 16'd100;
     setting.alu_b = 16'd30000;
     chain[0].add_tile(1, setting);
-    send_setup(0, chain[0], 18, 7, chain[0].drain_slots(20));
+    send_setup(0, chain[0], 18, 8, chain[0].drain_slots(20));
     for (int f = 0; f < 2; f++) begin
-      send_frame(0, scene(18, 7, f + 2), f == 1 ? 20 : 0, 3);
-      send_frame(1, noise(16, 5, 14), 30, 2);
+      send_frame(0, scene(18, 8, f + 2), f == 1 ? 20 : 0, 3);
+      send_frame(1, noise(16, 6, 14), 30, 2);
     end
     wait_quiet();
     for (int s = 0; s < 2; s++)
@@ -772,8 +772,8 @@
     chain[0] = new();
     chain[0].add_channel(1);
     chain[0].add_tile(8, random_kernel(3));
-    send_setup(0, chain[0], 12, 5);
-    send_frame(0, scene(12, 5, 10));
+    send_setup(0, chain[0], 12, 6);
+    send_frame(0, scene(12, 6, 10));
     wait_frame_starts(0, frame_starts_accepted[0] + 1);
     step(60);
     clear_flags_seen();
@@ -784,7 +784,7 @@
     // the refusal sets the flag of the stream that asks, never the owner's
     check_format_flag(1, 1, "right after asking for channel 1 that stream 0 owns");
     check_format_flag(0, 0, "right after stream 1 was refused channel 1");
-    send_frame(0, scene(12, 5, 11));
+    send_frame(0, scene(12, 6, 11));
     wait_quiet();
     check_format_flag(1, 1, "after asking for channel 1 that stream 0 owns");
     check_format_flag(0, 0, "while stream 0 owns channel 1");
@@ -992,10 +992,10 @@
     setting.set_gamma_knots(1.0 / 2.2);
     chain[1].add_tile(2, setting);
     for (int s = 0; s < 2; s++)
-      send_setup(s, chain[s], 10, 5);
+      send_setup(s, chain[s], 10, 6);
     for (int f = 0; f < 2; f++) begin
-      send_frame(0, step_frame(10, 5, 16'h00FF));
-      send_frame(1, step_frame(10, 5, 16'h8000));
+      send_frame(0, step_frame(10, 6, 16'h00FF));
+      send_frame(1, step_frame(10, 6, 16'h8000));
     end
     wait_quiet();
     frames += 2;
@@ -1008,6 +1008,301 @@
     end
   endtask
 
+  // RESERVED MODE
+
+  // Frame f writes these MODE words to each stream's context of one tile, each in a
+  // packet of its own (0 is an empty slot). A refused word must show if the tile takes
+  // it, whatever its reserved window or MAC setting does. With ALU_A at 0 the step
+  // gives ALU_B for every sample and min gives 0, so each refused word carries the
+  // operation whose result differs from that of the pending MODE. Frames 6 and 7 write
+  // to one stream alone.
+  localparam int RESERVED_FRAMES = 12;
+  localparam int RESERVED_ALU_FRAME = 10;
+
+  task automatic test_reserved();
+    logic [7:0] mode_words [2][RESERVED_FRAMES][2] = '{
+      '{'{8'h73, 0}, '{8'h7C, 0}, '{8'h7F, 0}, '{8'h77, 8'h78}, '{8'h08, 8'h7B}, '{8'h7D, 8'h7E},
+        '{0, 0}, '{8'h78, 8'h23}, '{8'h24, 0}, '{8'h7F, 0}, '{8'h74, 0}, '{8'h08, 0}},
+      '{'{8'h2C, 0}, '{8'h23, 0}, '{8'h2F, 0}, '{8'h2B, 8'h08}, '{8'h78, 8'h2E}, '{8'h2D, 8'h27},
+        '{8'h28, 8'h7F}, '{0, 0}, '{8'h74, 0}, '{8'h2F, 0}, '{8'h28, 0}, '{8'h08, 0}}
+    };
+    logic [15:0] lanes [$];
+    int base [2];
+    tile_setting setting;
+    stream_chain chain;
+
+    clear_flags_seen();
+    for (int s = 0; s < 2; s++)
+      base[s] = output_frames[s];
+
+    // every tile, both contexts at once
+    for (int tile = 0; tile < TILE_COUNT; tile++) begin
+      // stream 0 starts on the matrix copy with pass, stream 1 on the copy with the step
+      for (int s = 0; s < 2; s++) begin
+        setting = copy_setting();
+        setting.alu = s == 0 ? ALU_PASS : ALU_STEP;
+        setting.alu_a = 16'd0;
+        setting.alu_b = s == 0 ? 16'hC000 + 16'(tile) : 16'h3000 + 16'(tile);
+        chain = tile_chain(tile, setting);
+        if (tile == 0)
+          send_geometry(s, 8, 4, chain.drain_slots(8));
+        send_selects(s, chain);
+        lanes.delete();
+        for (int b = 0; b < 4; b++)
+          for (int i = 0; i < 9; i++)
+            lanes.push_back({2'b00, setting.output_number[b][i], setting.coef[b][i]});
+        send_packet(s, tile, REG_COEF, lanes);
+        send_tile_control(s, tile, setting);
+        send_frame(s, noise(8, 4, 16));
+      end
+
+      for (int f = 0; f < RESERVED_FRAMES; f++)
+        for (int s = 0; s < 2; s++) begin
+          for (int w = 0; w < 2; w++)
+            if (mode_words[s][f][w] != 0)
+              send_packet(s, tile, REG_MODE, '{16'(mode_words[s][f][w])});
+          // a refused MODE heads the packet, and the words after it are taken
+          if (f == RESERVED_ALU_FRAME)
+            send_packet(s, tile, REG_MODE, s == 0 ? '{16'h0023, 16'd10, 16'd10, 16'd10, 16'd0, 16'h1357 + 16'(tile)}
+                                                  : '{16'h0073, 16'd10, 16'd10, 16'd10, 16'h4000, 16'hFFFF});
+          send_frame(s, noise(8, 4, 16));
+        end
+      wait_quiet();
+    end
+
+    for (int s = 0; s < 2; s++) begin
+      if (output_frames[s] - base[s] != TILE_COUNT * (RESERVED_FRAMES + 1))
+        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s] - base[s],
+                       TILE_COUNT * (RESERVED_FRAMES + 1)));
+      // a refused MODE sets no flag
+      if (format_seen[s] || overflow_seen[s])
+        fail($sformatf("stream %0d raised an error flag", s));
+    end
+  endtask
+
+  // ODD GEOMETRY
+
+  typedef struct {
+    int first;         // REG_WIDTH or REG_HEIGHT
+    int count;         // words in the packet, 1 or 2
+    int word [2];
+    int width;         // geometry of the frame that follows
+    int height;
+    bit refused;
+  } geometry_step_t;
+
+  function automatic string geometry_step_name(geometry_step_t current);
+    string name;
+    name = $sformatf("%s %0d", current.first == REG_WIDTH ? "WIDTH" : "HEIGHT", current.word[0]);
+    if (current.count == 2)
+      name = $sformatf("%s and %0d", name, current.word[1]);
+    return name;
+  endfunction
+
+  task automatic check_output_size(int s, int width, int height, string when);
+    if (output_line_beats[s] != width || output_row[s] != height)
+      fail($sformatf("stream %0d: last frame out %0d x %0d %s, expected %0d x %0d", s, output_line_beats[s],
+                     output_row[s], when, width, height));
+  endtask
+
+  // Stream 0 takes WIDTH 4096 and stream 1 HEIGHT 4096. Each step writes one packet and
+  // sends one frame. A refused step on a small frame is followed by a frame with no
+  // write, which clears err_format. The large frames run back to back, so WIDTH 4097
+  // and HEIGHT 4097 find err_format already set and only their apply shows the flag.
+  localparam int GEOMETRY_STEPS = 13;
+
+  task automatic test_geometry();
+    geometry_step_t steps [2][GEOMETRY_STEPS] = '{
+      '{'{REG_WIDTH, 1, '{9, 0}, 12, 6, 1}, '{REG_WIDTH, 1, '{8, 0}, 8, 6, 0},
+        '{REG_WIDTH, 1, '{7, 0}, 8, 6, 1}, '{REG_HEIGHT, 1, '{5, 0}, 8, 6, 1},
+        '{REG_HEIGHT, 1, '{4, 0}, 8, 4, 0}, '{REG_HEIGHT, 1, '{3, 0}, 8, 4, 1},
+        '{REG_WIDTH, 2, '{11, 6}, 8, 6, 1}, '{REG_WIDTH, 2, '{14, 7}, 14, 6, 1},
+        '{REG_WIDTH, 1, '{13, 0}, 14, 6, 1}, '{REG_WIDTH, 2, '{4096, 4}, 4096, 4, 0},
+        '{REG_WIDTH, 1, '{4095, 0}, 4096, 4, 1}, '{REG_WIDTH, 1, '{4097, 0}, 4096, 4, 1},
+        '{REG_WIDTH, 2, '{12, 6}, 12, 6, 0}},
+      '{'{REG_HEIGHT, 1, '{5, 0}, 16, 4, 1}, '{REG_HEIGHT, 1, '{7, 0}, 16, 4, 1},
+        '{REG_WIDTH, 2, '{8, 4}, 8, 4, 0}, '{REG_WIDTH, 1, '{9, 0}, 8, 4, 1},
+        '{REG_WIDTH, 1, '{15, 0}, 8, 4, 1}, '{REG_HEIGHT, 1, '{6, 0}, 8, 6, 0},
+        '{REG_WIDTH, 2, '{10, 5}, 10, 6, 1}, '{REG_WIDTH, 2, '{17, 4}, 10, 4, 1},
+        '{REG_WIDTH, 2, '{8, 4096}, 8, 4096, 0}, '{REG_HEIGHT, 1, '{4095, 0}, 8, 4096, 1},
+        '{REG_HEIGHT, 1, '{4097, 0}, 8, 4096, 1}, '{REG_HEIGHT, 1, '{4, 0}, 8, 4, 0},
+        '{REG_HEIGHT, 1, '{3, 0}, 8, 4, 1}}
+    };
+    int start_width [2] = '{12, 16};
+    int start_height [2] = '{6, 4};
+    stream_chain chain [2];
+    logic [15:0] words [$];
+    bit flag_set [2];
+    bit settle [2];
+    int frames [2];
+    geometry_step_t current;
+    string name;
+    int drain_even [2];
+    int drain_odd [2];
+    longint gap_even [2];
+    stream_chain other_chain [2];
+    logic [15:0] select [PORT_COUNT];
+    int other_width [2] = '{12, 10};
+    int other_height [2] = '{6, 4};
+
+    watchdog_cycles = cycle + 800000;
+    clear_flags_seen();
+    chain[0] = new();
+    chain[0].add_channel(0);
+    chain[0].add_tile(2, random_kernel(5));
+    chain[1] = new();
+    chain[1].add_channel(1);
+    chain[1].add_tile(9, random_kernel(3));
+    for (int s = 0; s < 2; s++) begin
+      send_setup(s, chain[s], start_width[s], start_height[s]);
+      send_frame(s, scene(start_width[s], start_height[s], s));
+      frames[s] = output_frames[s] + 1;
+      flag_set[s] = 1'b0;
+    end
+    wait_quiet();
+
+    for (int k = 0; k < GEOMETRY_STEPS; k++) begin
+      // DRAIN in force during a frame covers the channel at that frame's width
+      for (int s = 0; s < 2; s++) begin
+        current = steps[s][k];
+        words.delete();
+        for (int w = 0; w < current.count; w++)
+          words.push_back(16'(current.word[w]));
+        send_packet(s, UNIT_GEOMETRY, REG_DRAIN, '{16'(chain[s].drain_slots(current.width))});
+        send_packet(s, UNIT_GEOMETRY, current.first, words);
+      end
+      wait_sent(0);
+      wait_sent(1);
+      step(20);
+      for (int s = 0; s < 2; s++) begin
+        current = steps[s][k];
+        name = geometry_step_name(current);
+        check_format_flag(s, flag_set[s] | current.refused, $sformatf("right after %s", name));
+        send_frame(s, scene(current.width, current.height, 10 * k + s));
+        frames[s]++;
+      end
+      wait_quiet();
+
+      for (int s = 0; s < 2; s++) begin
+        current = steps[s][k];
+        name = geometry_step_name(current);
+        check_format_flag(s, current.refused, $sformatf("after the apply that follows %s", name));
+        check_output_size(s, current.width, current.height, $sformatf("after %s", name));
+        flag_set[s] = current.refused;
+        settle[s] = current.refused && current.width < 4096 && current.height < 4096;
+        if (settle[s]) begin
+          send_frame(s, scene(current.width, current.height, 10 * k + s + 5));
+          frames[s]++;
+        end
+      end
+      if (settle[0] || settle[1]) begin
+        wait_quiet();
+        for (int s = 0; s < 2; s++)
+          if (settle[s]) begin
+            check_format_flag(s, 0, $sformatf("after the next apply that follows step %0d", k));
+            check_output_size(s, steps[s][k].width, steps[s][k].height, $sformatf("after step %0d", k));
+            flag_set[s] = 1'b0;
+          end
+      end
+    end
+
+    // ODD DRAIN
+    // DRAIN has no parity rule. Each stream sends two frame pairs back to back, the
+    // first under an even DRAIN and the second under an odd one 37 slots longer. The
+    // odd write must leave err_format clear, and the gap at the output before the
+    // second frame of a pair must grow by two cycles a slot. The receivers are held
+    // ready, since a stall would change the gap.
+    for (int s = 0; s < 2; s++) begin
+      ready_percent[s] = 100;
+      ready_burst[s] = 0;
+      format_seen[s] = 1'b0;
+      current = steps[s][GEOMETRY_STEPS - 1];
+      drain_even[s] = 2 * (chain[s].drain_slots(current.width) / 2) + 20;
+      drain_odd[s] = drain_even[s] + 37;
+      send_packet(s, UNIT_GEOMETRY, REG_DRAIN, '{16'(drain_even[s])});
+      for (int f = 0; f < 2; f++)
+        send_frame(s, scene(current.width, current.height, 300 + 10 * f + s));
+      frames[s] += 2;
+    end
+    wait_quiet();
+    for (int s = 0; s < 2; s++) begin
+      gap_even[s] = output_frame_gap[s];
+      send_packet(s, UNIT_GEOMETRY, REG_DRAIN, '{16'(drain_odd[s])});
+    end
+    wait_sent(0);
+    wait_sent(1);
+    step(20);
+    for (int s = 0; s < 2; s++) begin
+      current = steps[s][GEOMETRY_STEPS - 1];
+      check_format_flag(s, 0, $sformatf("right after DRAIN %0d", drain_odd[s]));
+      for (int f = 0; f < 2; f++)
+        send_frame(s, scene(current.width, current.height, 320 + 10 * f + s));
+      frames[s] += 2;
+    end
+    wait_quiet();
+    for (int s = 0; s < 2; s++) begin
+      current = steps[s][GEOMETRY_STEPS - 1];
+      check_format_flag(s, 0, $sformatf("after the applies that follow DRAIN %0d", drain_odd[s]));
+      check_output_size(s, current.width, current.height, $sformatf("after DRAIN %0d", drain_odd[s]));
+      if (format_seen[s])
+        fail($sformatf("err_format[%0d] set while DRAIN %0d was pending or in force", s, drain_odd[s]));
+      if (gap_even[s] < 0 || output_frame_gap[s] - gap_even[s] != 2 * (drain_odd[s] - drain_even[s]))
+        fail($sformatf("stream %0d: frame gap %0d cycles under DRAIN %0d and %0d under DRAIN %0d, expected %0d more",
+                       s, gap_even[s], drain_even[s], output_frame_gap[s], drain_odd[s],
+                       2 * (drain_odd[s] - drain_even[s])));
+    end
+
+    // ODD WORDS IN OTHER UNITS
+    // Registers 0 and 1 of the crossbar and the channels take odd words. Stream 0 runs
+    // channel 0, tile 1 and tile 0, so crossbar register 0 selects tile 1 (0x11).
+    // Stream 1 runs tile 1, channel 1 and tile 9, so register 1 selects stream input 1
+    // (0x1F). Each BIND packet carries an odd word on to register 1, which names no
+    // register and is ignored.
+    other_chain[0] = new();
+    other_chain[0].add_channel(0);
+    other_chain[0].add_tile(1, random_kernel(5));
+    other_chain[0].add_tile(0, matrix_setting(64));
+    other_chain[1] = new();
+    other_chain[1].add_tile(1, alu_setting(ALU_ADD, 100, 0));
+    other_chain[1].add_channel(1);
+    other_chain[1].add_tile(9, random_kernel(3));
+    for (int s = 0; s < 2; s++) begin
+      format_seen[s] = 1'b0;
+      other_chain[s].selects(s, select);
+      if (select[s][0] !== 1'b1)
+        fail($sformatf("stream %0d: crossbar register %0d select 0x%0h is even", s, s, select[s]));
+      send_geometry(s, other_width[s], other_height[s], other_chain[s].drain_slots(other_width[s]));
+      send_packet(s, UNIT_CHANNEL + s, 0, '{16'd1, 16'h0A5B});
+      send_selects(s, other_chain[s]);
+      foreach (other_chain[s].unit[i])
+        if (other_chain[s].unit[i] < TILE_COUNT)
+          send_tile(s, other_chain[s].unit[i], other_chain[s].setting[other_chain[s].unit[i]]);
+    end
+    wait_sent(0);
+    wait_sent(1);
+    step(20);
+    for (int s = 0; s < 2; s++) begin
+      check_format_flag(s, 0, "right after odd crossbar and channel words");
+      for (int f = 0; f < 2; f++)
+        send_frame(s, scene(other_width[s], other_height[s], 340 + 10 * f + s));
+      frames[s] += 2;
+    end
+    wait_quiet();
+    for (int s = 0; s < 2; s++) begin
+      check_format_flag(s, 0, "after the applies that follow odd crossbar and channel words");
+      check_output_size(s, other_width[s], other_height[s], "after odd crossbar and channel words");
+      if (format_seen[s])
+        fail($sformatf("err_format[%0d] set by odd crossbar and channel words", s));
+    end
+
+    for (int s = 0; s < 2; s++) begin
+      if (output_frames[s] != frames[s])
+        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s], frames[s]));
+      if (overflow_seen[s])
+        fail($sformatf("err_overflow[%0d] set", s));
+    end
+  endtask
+
   // RANDOM
 
   // Every tile in both contexts behind a line buffer, with two further tiles in bypass
@@ -1060,7 +1355,7 @@
         chain.add_tile(tile, setting);
         chain.add_tile(pass_first, bypass);
         chain.add_tile(pass_second, bypass);
-        width = stimulus_random.range(8, 12);
+        width = 2 * stimulus_random.range(4, 6);
 
         // kernel
         send_geometry(s, width, 4, chain.drain_slots(12));
@@ -1218,8 +1513,8 @@
           chain[s].push_back(chain[s][f - 1]);
         else
           chain[s].push_back(random_chain(s, channel[s]));
-        width[s].push_back(stimulus_random.range(8, 40));
-        height[s].push_back(stimulus_random.range(4, 7));
+        width[s].push_back(2 * stimulus_random.range(4, 20));
+        height[s].push_back(2 * stimulus_random.range(2, 4));
       end
     end
 

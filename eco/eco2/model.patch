diff --git a/model/isp_model.svh b/model/isp_model.svh
index c2e3614..86adead 100644
--- a/model/isp_model.svh
+++ b/model/isp_model.svh
@@ -158,8 +158,9 @@ class isp_model;
     end
   endfunction
 
+  // WIDTH and HEIGHT must be even, because the output compressor codes 2 x 2 blocks
   function void write_geometry(int stream, string name, int minimum, bit [15:0] data, ref int pending);
-    if (int'(data) < minimum || int'(data) > 4096) begin
+    if (int'(data) < minimum || int'(data) > 4096 || data[0]) begin
       geometry_refused[stream] = 1;
       set_format_error(stream, $sformatf("%s %0d refused", name, data));
     end else begin
diff --git a/model/isp_model_test.sv b/model/isp_model_test.sv
index c2694f8..95a39d5 100644
--- a/model/isp_model_test.sv
+++ b/model/isp_model_test.sv
@@ -147,7 +147,7 @@ module isp_model_test;
   endfunction
 
   function automatic void case_demosaic();
-    int sizes[2][2] = '{'{10, 6}, '{9, 5}};
+    int sizes[2][2] = '{'{10, 6}, '{14, 4}};
     bit [47:0] pixels[$];
     int image[$];
     int wanted[3];
@@ -660,15 +660,15 @@ module isp_model_test;
     check_value(model.format_error(0), 1, "WIDTH 4097 HEIGHT 3 err_format");
     packet(0, 48, 1, '{4097});
     packet(0, 48, 0, '{4096, 4096});
-    packet(0, 48, 0, '{10, 5});
+    packet(0, 48, 0, '{10, 6});
     packet(0, 48, 0, '{12});
     check_value(model.active_width(0), 8, "pending geometry waits for the apply");
-    ramp(12, 5, image);
-    send_image(0, 12, 5, image);
+    ramp(12, 6, image);
+    send_image(0, 12, 6, image);
     check_value(model.active_width(0), 12, "last WIDTH write wins");
-    check_value(model.active_height(0), 5, "HEIGHT 5");
+    check_value(model.active_height(0), 6, "HEIGHT 6");
     check_value(model.format_error(0), 1, "refusals set again at the apply");
-    pop_frame(0, 12, 5, "geometry 12 x 5", pixels);
+    pop_frame(0, 12, 6, "geometry 12 x 6", pixels);
 
     // Packet between pixels of a line, then a frame start at once
     model.reset();
@@ -781,6 +781,152 @@ module isp_model_test;
     check_value(model.format_error(0), 0, "reset clears err_format");
   endfunction
 
+  // ODD GEOMETRY
+
+  // Each write is refused or taken on its own, and a refusal sets err_format at once
+  // and again at the next apply
+  function automatic void case_geometry();
+    bit [47:0] pixels[$];
+    int image[$];
+    int odd_width[$] = '{9, 4095, 13, 7, 4097};
+    int odd_height[$] = '{5, 4095, 7, 3, 4097};
+    string name;
+
+    model.reset();
+    chain(0, '{INPUT0});
+    chain(1, '{INPUT1});
+    geometry(0, 10, 6);
+    geometry(1, 12, 4);
+    check_value(model.format_error(0), 0, "even geometry err_format");
+
+    foreach (odd_width[k]) begin
+      name = $sformatf("WIDTH %0d", odd_width[k]);
+      packet(0, 48, 0, '{odd_width[k]});
+      check_value(model.format_error(0), 1, {name, " err_format at once"});
+      check_value(model.format_error(1), 0, {name, " err_format of stream 1"});
+      ramp(10, 6, image);
+      send_image(0, 10, 6, image);
+      check_value(model.active_width(0), 10, {name, " refused"});
+      check_value(model.format_error(0), 1, {name, " err_format after the apply"});
+      pop_frame(0, 10, 6, {name, " frame"}, pixels);
+      if (pixels.size() == 60)
+        check_pixel(pixels, 10, 5, 9, 89, 0, 0, {name, " frame"});
+      send_image(0, 10, 6, image);
+      check_value(model.format_error(0), 0, {name, " err_format gone at the next apply"});
+      pop_frame(0, 10, 6, {name, " next frame"}, pixels);
+    end
+
+    foreach (odd_height[k]) begin
+      name = $sformatf("HEIGHT %0d", odd_height[k]);
+      packet(1, 48, 1, '{odd_height[k]});
+      check_value(model.format_error(1), 1, {name, " err_format at once"});
+      check_value(model.format_error(0), 0, {name, " err_format of stream 0"});
+      ramp(12, 4, image);
+      send_image(1, 12, 4, image);
+      check_value(model.active_height(1), 4, {name, " refused"});
+      check_value(model.format_error(1), 1, {name, " err_format after the apply"});
+      pop_frame(1, 12, 4, {name, " frame"}, pixels);
+      send_image(1, 12, 4, image);
+      check_value(model.format_error(1), 0, {name, " err_format gone at the next apply"});
+      pop_frame(1, 12, 4, {name, " next frame"}, pixels);
+    end
+
+    // Odd WIDTH beside an even HEIGHT in one packet, then the reverse
+    packet(0, 48, 0, '{11, 4});
+    ramp(10, 4, image);
+    send_image(0, 10, 4, image);
+    check_value(model.active_width(0), 10, "WIDTH 11 beside HEIGHT 4 refused");
+    check_value(model.active_height(0), 4, "HEIGHT 4 beside WIDTH 11 taken");
+    check_value(model.format_error(0), 1, "WIDTH 11 beside HEIGHT 4 err_format");
+    pop_frame(0, 10, 4, "WIDTH 11 beside HEIGHT 4", pixels);
+    packet(0, 48, 0, '{8, 9});
+    ramp(8, 4, image);
+    send_image(0, 8, 4, image);
+    check_value(model.active_width(0), 8, "WIDTH 8 beside HEIGHT 9 taken");
+    check_value(model.active_height(0), 4, "HEIGHT 9 beside WIDTH 8 refused");
+    check_value(model.format_error(0), 1, "WIDTH 8 beside HEIGHT 9 err_format");
+    pop_frame(0, 8, 4, "WIDTH 8 beside HEIGHT 9", pixels);
+    send_image(0, 8, 4, image);
+    check_value(model.format_error(0), 0, "err_format gone after WIDTH 8 beside HEIGHT 9");
+    pop_frame(0, 8, 4, "after WIDTH 8 beside HEIGHT 9", pixels);
+
+    // Even range ends are taken, and a frame start alone applies them
+    packet(0, 48, 0, '{4096, 4096});
+    check_value(model.format_error(0), 0, "WIDTH and HEIGHT 4096 err_format");
+    model.accept_beat(0, 16'd1, 1'b0, 2'b01);
+    check_value(model.active_width(0), 4096, "WIDTH 4096 taken");
+    check_value(model.active_height(0), 4096, "HEIGHT 4096 taken");
+    check_value(model.format_error(0), 0, "WIDTH and HEIGHT 4096 err_format after the apply");
+  endfunction
+
+  // RESERVED MODE
+
+  // Step with ALU_A 0 gives ALU_B for any sample, so a MODE that the tile takes shows
+  // whatever its window and MAC do, and min with ALU_A 0 gives 0 the same way.
+  function automatic void reserved_frame(int stream, int wanted, string name);
+    bit [47:0] pixels[$];
+    int values[$] = '{0, 1, 999, 1000, 4095, 32768, 40000, 65535};
+    for (int y = 0; y < 4; y++)
+      send_line(stream, values, y == 0, 1);
+    pop_frame(stream, 8, 4, name, pixels);
+    if (pixels.size() == 32)
+      for (int x = 0; x < 8; x++)
+        if (wanted < 0)
+          check_pixel(pixels, 8, 2, x, values[x], values[x], values[x], name);
+        else
+          check_pixel(pixels, 8, 2, x, wanted, wanted, wanted, name);
+    check_value(model.format_error(stream), 0, {name, " err_format"});
+  endfunction
+
+  function automatic void case_reserved();
+    int lanes[9];
+    int copy = -1;
+    int refused_step[$] = '{'h73, 'h77, 'h7B, 'h7F, 'h7C, 'h7D, 'h7E};
+
+    model.reset();
+    foreach (lanes[i])
+      lanes[i] = coefficient(NO_OUTPUT, 0);
+    lanes[0] = coefficient(0, 1024);
+    lanes[3] = coefficient(1, 1024);
+    lanes[6] = coefficient(2, 1024);
+    for (int s = 0; s < 2; s++) begin
+      chain(s, '{INPUT0 + s, 7});
+      set_coefficients(s, 7, lanes);
+    end
+    packet(0, 7, 0, '{'h08, 10, 10, 10, 0, 1234});
+    packet(1, 7, 0, '{'h78, 10, 10, 10, 0, 4321});
+    reserved_frame(0, copy, "matrix copy stream 0");
+    reserved_frame(1, 4321, "step stream 1");
+
+    // Every reserved window and MAC setting, with the step in bits 6:4
+    foreach (refused_step[k]) begin
+      packet(0, 7, 0, '{refused_step[k]});
+      reserved_frame(0, copy, $sformatf("MODE %0h refused", refused_step[k]));
+      reserved_frame(1, 4321, $sformatf("stream 1 beside MODE %0h", refused_step[k]));
+    end
+
+    // A good write after a refused one, and a refused one after a good one
+    packet(0, 7, 0, '{'h7F});
+    packet(0, 7, 0, '{'h78});
+    reserved_frame(0, 1234, "MODE 78 after a refused one");
+    packet(0, 7, 0, '{'h08});
+    packet(0, 7, 0, '{'h2B});
+    reserved_frame(0, copy, "MODE 2B refused after a pending MODE 08");
+    packet(1, 7, 0, '{'h2C});
+    reserved_frame(1, 4321, "MODE 2C refused on stream 1");
+    reserved_frame(0, copy, "stream 0 beside MODE 2C on stream 1");
+
+    // The words after a refused MODE in its packet are taken
+    packet(1, 7, 0, '{'h23, 10, 10, 10, 0, 555});
+    reserved_frame(1, 555, "ALU_B after a refused MODE");
+
+    // The kernel with the window off stays reserved and is taken
+    packet(0, 7, 0, '{'h74});
+    reserved_frame(0, 1234, "MODE 74 taken");
+    packet(0, 7, 0, '{'h2F});
+    reserved_frame(0, 1234, "MODE 2F refused after MODE 74");
+  endfunction
+
   // 4096 x 4 THROUGH A CHANNEL AND THREE TILES
 
   function automatic void case_wide();
@@ -859,6 +1005,10 @@ module isp_model_test;
       case_configuration();
     if (selected == "all" || selected == "channels")
       case_channels();
+    if (selected == "all" || selected == "geometry")
+      case_geometry();
+    if (selected == "all" || selected == "reserved")
+      case_reserved();
     if (selected == "all" || selected == "wide")
       case_wide();
 
diff --git a/model/isp_tile_registers.svh b/model/isp_tile_registers.svh
index 7208faa..80a4e85 100644
--- a/model/isp_tile_registers.svh
+++ b/model/isp_tile_registers.svh
@@ -24,10 +24,16 @@ class isp_tile_registers;
       knot[k] = 0;
   endfunction
 
+  // Window or MAC setting 3 is reserved, and a MODE write that holds it is refused
+  static function bit reserved_mode(bit [15:0] data);
+    return data[1:0] == 2'd3 || data[3:2] == 2'd3;
+  endfunction
+
   function void write(int address, bit [15:0] data);
-    if (address == 0)
-      mode = data[7:0];
-    else if (address >= 1 && address <= 3)
+    if (address == 0) begin
+      if (!reserved_mode(data))
+        mode = data[7:0];
+    end else if (address >= 1 && address <= 3)
       shift[address - 1] = data[4:0];
     else if (address == 4)
       alu_a = data;
@@ -114,8 +120,8 @@ class isp_tile_registers;
 
   // FRAME
 
-  // Window mode 3 is taken as off, MAC mode 3 as bypass, and a kernel with the
-  // window off sees the centre column in all three columns.
+  // Writes never set window or MAC setting 3. The kernel with the window off,
+  // which stays reserved, sees the centre column in all three columns.
   function isp_frame process(isp_frame in);
     int width = in.width;
     int height = in.height;

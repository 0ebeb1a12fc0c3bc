--- a/rtl/tile/isp_tile_context.sv
+++ b/rtl/tile/isp_tile_context.sv
@@ -38,6 +38,7 @@ module isp_tile_context (
   logic [12:0] height_data;
   logic width_in_range;
   logic height_in_range;
+  logic mode_reserved;
 
   // WRITE DATA WITH RESET VALUES
   // Each word loads through its own clock gate, so the reset value is
@@ -59,9 +60,13 @@ module isp_tile_context (
   logic width_clock;
   logic height_clock;
 
+  // A MODE write with a reserved window or MAC setting is refused (release 1.3):
+  // the pending MODE keeps its value
+  assign mode_reserved = data[1:0] == 2'd3 || data[3:2] == 2'd3;
+
   isp_clock_gate mode_gate (
     .clk         (clk),
-    .enable      ((write && address == 8'd0) || !reset_n),
+    .enable      ((write && address == 8'd0 && !mode_reserved) || !reset_n),
     .test_enable (test_enable),
     .clk_gated   (mode_clock)
   );
--- a/rtl/top/isp_cfg_decoder.sv
+++ b/rtl/top/isp_cfg_decoder.sv
@@ -125,8 +125,10 @@ module isp_cfg_decoder #(
   assign tile_unit = (target_unit < 8'(NUM_TILES));
   assign geometry_unit = (target_unit == GEOMETRY_UNIT) & (target_register < 8'd3);
 
-  assign width_outside = (target_register == 8'd0) & ((word < 16'd8) | (word > 16'd4096));
-  assign height_outside = (target_register == 8'd1) & ((word < 16'd4) | (word > 16'd4096));
+  // An odd WIDTH or HEIGHT is refused as one out of range is (release 1.3): the
+  // output compressor codes 2 x 2 blocks
+  assign width_outside = (target_register == 8'd0) & ((word < 16'd8) | (word > 16'd4096) | word[0]);
+  assign height_outside = (target_register == 8'd1) & ((word < 16'd4) | (word > 16'd4096) | word[0]);
   assign geometry_refused = data_word & geometry_unit & (width_outside | height_outside);
   assign geometry_write = data_word & geometry_unit & !(width_outside | height_outside);
 

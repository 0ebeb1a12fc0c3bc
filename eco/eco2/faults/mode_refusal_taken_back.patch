deliberate test bug: ECO 2's MODE refusal taken back, so a reserved MODE write is taken as in release 1.2
--- a/build/eco2/src/rtl/tile/isp_tile_context.sv
+++ b/build/eco2/src/rtl/tile/isp_tile_context.sv
@@ -66,7 +66,7 @@ module isp_tile_context (
 
   isp_clock_gate mode_gate (
     .clk         (clk),
-    .enable      ((write && address == 8'd0 && !mode_reserved) || !reset_n),
+    .enable      ((write && address == 8'd0) || !reset_n),
     .test_enable (test_enable),
     .clk_gated   (mode_clock)
   );

deliberate test bug: ECO 2's odd WIDTH and HEIGHT refusal taken back, so odd geometry is taken as in release 1.2
--- a/build/eco2/src/rtl/top/isp_cfg_decoder.sv
+++ b/build/eco2/src/rtl/top/isp_cfg_decoder.sv
@@ -127,8 +127,8 @@ module isp_cfg_decoder #(
 
   // An odd WIDTH or HEIGHT is refused as one out of range is (release 1.3): the
   // output compressor codes 2 x 2 blocks
-  assign width_outside = (target_register == 8'd0) & ((word < 16'd8) | (word > 16'd4096) | word[0]);
-  assign height_outside = (target_register == 8'd1) & ((word < 16'd4) | (word > 16'd4096) | word[0]);
+  assign width_outside = (target_register == 8'd0) & ((word < 16'd8) | (word > 16'd4096));
+  assign height_outside = (target_register == 8'd1) & ((word < 16'd4) | (word > 16'd4096));
   assign geometry_refused = data_word & geometry_unit & (width_outside | height_outside);
   assign geometry_write = data_word & geometry_unit & !(width_outside | height_outside);
 

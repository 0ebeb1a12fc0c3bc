deliberate test bug: ALU operation 7 gives 1 in place of 0 where s is below ALU_A
--- a/build/eco2/src/rtl/tile/isp_tile_alu.sv
+++ b/build/eco2/src/rtl/tile/isp_tile_alu.sv
@@ -92,7 +92,7 @@ module isp_tile_alu (
         OPERATION_ABSDIFF: result[o] = absolute_difference;
         OPERATION_SHIFT: result[o] = shift_result;
         OPERATION_CLAMP: result[o] = clamp_result;
-        OPERATION_STEP: result[o] = below_first ? 16'd0 : second;
+        OPERATION_STEP: result[o] = below_first ? 16'd1 : second;
         default: result[o] = value;
       endcase
     end

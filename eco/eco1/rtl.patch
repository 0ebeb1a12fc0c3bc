--- a/rtl/tile/isp_tile_alu.sv
+++ b/rtl/tile/isp_tile_alu.sv
@@ -20,6 +20,7 @@
   localparam logic [2:0] OPERATION_ABSDIFF = 3'd4;
   localparam logic [2:0] OPERATION_SHIFT = 3'd5;
   localparam logic [2:0] OPERATION_CLAMP = 3'd6;
+  localparam logic [2:0] OPERATION_STEP = 3'd7;
 
   logic [2:0] operation;
   logic [15:0] first;
@@ -34,7 +35,8 @@
   assign first_below_second = first < second;
 
   // OPERATIONS
-  // ALU_A is signed for the add and unsigned elsewhere.
+  // ALU_A is signed for the add and unsigned elsewhere. The step (release 1.1)
+  // gives ALU_B where s >= ALU_A and 0 below it.
   for (genvar o = 0; o < 3; o++) begin : lane
     logic [15:0] value;
     logic signed [17:0] added;
@@ -90,6 +92,7 @@
         OPERATION_ABSDIFF: result[o] = absolute_difference;
         OPERATION_SHIFT: result[o] = shift_result;
         OPERATION_CLAMP: result[o] = clamp_result;
+        OPERATION_STEP: result[o] = below_first ? 16'd0 : second;
         default: result[o] = value;
       endcase
     end

diff --git a/model/isp_model_test.sv b/model/isp_model_test.sv
index 12e18ff..c2694f8 100644
--- a/model/isp_model_test.sv
+++ b/model/isp_model_test.sv
@@ -322,10 +322,12 @@ module isp_model_test;
     bit [47:0] pixels[$];
     int lanes[9];
     int values[$] = '{0, 5, 100, 999, 1000, 1600, 40000, 65535};
-    int operation[11] = '{0, 1, 1, 2, 2, 3, 4, 4, 5, 5, 6};
-    int operand_a[11] = '{1234, 'hFF9C, 100, 1000, 'h8000, 1000, 1000, 'hFFFF, 3, 'h13, 100};
-    int operand_b[11] = '{5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1000};
-    int wanted[11][8] = '{
+    int operation[18] = '{0, 1, 1, 2, 2, 3, 4, 4, 5, 5, 6, 7, 7, 7, 7, 7, 7, 7};
+    int operand_a[18] = '{1234, 'hFF9C, 100, 1000, 'h8000, 1000, 1000, 'hFFFF, 3, 'h13, 100,
+                          1000, 999, 0, 'hFFFF, 'hFFFF, 1, 40001};
+    int operand_b[18] = '{5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1000,
+                          1234, 'hFFFF, 777, 'hFFFF, 0, 'hFFFF, 5};
+    int wanted[18][8] = '{
       '{0, 5, 100, 999, 1000, 1600, 40000, 65535},
       '{0, 0, 0, 899, 900, 1500, 39900, 65435},
       '{100, 105, 200, 1099, 1100, 1700, 40100, 65535},
@@ -336,7 +338,14 @@ module isp_model_test;
       '{65535, 65530, 65435, 64536, 64535, 63935, 25535, 0},
       '{0, 40, 800, 7992, 8000, 12800, 65535, 65535},
       '{0, 0, 12, 124, 125, 200, 5000, 8191},
-      '{100, 100, 100, 999, 1000, 1000, 1000, 1000}
+      '{100, 100, 100, 999, 1000, 1000, 1000, 1000},
+      '{0, 0, 0, 0, 1234, 1234, 1234, 1234},
+      '{0, 0, 0, 65535, 65535, 65535, 65535, 65535},
+      '{777, 777, 777, 777, 777, 777, 777, 777},
+      '{0, 0, 0, 0, 0, 0, 0, 65535},
+      '{0, 0, 0, 0, 0, 0, 0, 0},
+      '{0, 65535, 65535, 65535, 65535, 65535, 65535, 65535},
+      '{0, 0, 0, 0, 0, 0, 0, 5}
     };
 
     model.reset();
@@ -348,21 +357,64 @@ module isp_model_test;
     lanes[6] = coefficient(2, 1024);
     set_coefficients(0, 3, lanes);
 
-    for (int k = 0; k < 12; k++) begin
-      int op = (k == 11) ? 7 : operation[k];
-      int a = (k == 11) ? 'hFFFF : operand_a[k];
-      int b = (k == 11) ? 0 : operand_b[k];
-      string name = $sformatf("alu op %0d A %0h B %0h", op, a, b);
-      packet(0, 3, 0, '{'h08 | (op << 4), 10, 10, 10, a, b});
+    foreach (operation[k]) begin
+      string name = $sformatf("alu op %0d A %0h B %0h", operation[k], operand_a[k], operand_b[k]);
+      packet(0, 3, 0, '{'h08 | (operation[k] << 4), 10, 10, 10, operand_a[k], operand_b[k]});
       for (int y = 0; y < 4; y++)
         send_line(0, values, y == 0, 1);
       pop_frame(0, 8, 4, name, pixels);
       if (pixels.size() == 32)
         for (int y = 0; y < 4; y++)
-          for (int x = 0; x < 8; x++) begin
-            int result = (k == 11) ? values[x] : wanted[k][x];
-            check_pixel(pixels, 8, y, x, result, result, result, name);
-          end
+          for (int x = 0; x < 8; x++)
+            check_pixel(pixels, 8, y, x, wanted[k][x], wanted[k][x], wanted[k][x], name);
+    end
+  endfunction
+
+  // Step on three different samples, s1 = (s + 1) >> 1 and s2 = (s + 2) >> 2, then
+  // an add of -21 in the next tile on stream 0, and the step alone on stream 1
+  function automatic void case_step();
+    bit [47:0] pixels[$];
+    int lanes[9];
+    int values[$] = '{0, 999, 1000, 1999, 2000, 2001, 4000, 65535};
+    int wanted0[3][8] = '{
+      '{0, 0, 4300, 4300, 4300, 4300, 4300, 4300},
+      '{0, 0, 0, 4300, 4300, 4300, 4300, 4300},
+      '{0, 0, 0, 0, 0, 0, 4300, 4300}
+    };
+    int wanted1[3][8] = '{
+      '{0, 0, 0, 0, 0, 65535, 65535, 65535},
+      '{0, 0, 0, 0, 0, 0, 0, 65535},
+      '{0, 0, 0, 0, 0, 0, 0, 65535}
+    };
+    string name;
+
+    model.reset();
+    foreach (lanes[i])
+      lanes[i] = coefficient(NO_OUTPUT, 0);
+    lanes[0] = coefficient(0, 1024);
+    lanes[3] = coefficient(1, 512);
+    lanes[6] = coefficient(2, 256);
+    for (int s = 0; s < 2; s++)
+      set_coefficients(s, 3, lanes);
+
+    chain(0, '{INPUT0, 3, 5});
+    packet(0, 3, 0, '{'h78, 10, 10, 10, 1000, 4321});
+    packet(0, 5, 0, '{'h10, 0, 0, 0, 'hFFEB, 0});
+    chain(1, '{INPUT1, 3});
+    packet(1, 3, 0, '{'h78, 10, 10, 10, 2001, 'hFFFF});
+
+    for (int s = 0; s < 2; s++) begin
+      name = $sformatf("step stream %0d", s);
+      for (int y = 0; y < 4; y++)
+        send_line(s, values, y == 0, 1);
+      pop_frame(s, 8, 4, name, pixels);
+      if (pixels.size() == 32)
+        for (int y = 0; y < 4; y++)
+          for (int x = 0; x < 8; x++)
+            if (s == 0)
+              check_pixel(pixels, 8, y, x, wanted0[0][x], wanted0[1][x], wanted0[2][x], name);
+            else
+              check_pixel(pixels, 8, y, x, wanted1[0][x], wanted1[1][x], wanted1[2][x], name);
     end
   endfunction
 
@@ -795,6 +847,8 @@ module isp_model_test;
       case_rounding();
     if (selected == "all" || selected == "alu")
       case_alu();
+    if (selected == "all" || selected == "step")
+      case_step();
     if (selected == "all" || selected == "lookup")
       case_lookup();
     if (selected == "all" || selected == "format")
diff --git a/model/isp_tile_registers.svh b/model/isp_tile_registers.svh
index 2627693..7208faa 100644
--- a/model/isp_tile_registers.svh
+++ b/model/isp_tile_registers.svh
@@ -97,6 +97,8 @@ class isp_tile_registers;
           s = b;
         return saturate(s);
       end
+      3'd7:
+        return (s >= a) ? alu_b : 16'd0;
       default:
         return value;
     endcase

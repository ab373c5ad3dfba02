--- a/rtl/pte_accum.v
+++ b/rtl/pte_accum.v
@@ -191,6 +191,8 @@
 
     // multiply-accumulate columns
     genvar column;
+    genvar level;
+    genvar position;
     generate
         for (column = 0; column < COLUMNS; column = column + 1) begin : lane
             integer k;
@@ -295,7 +297,37 @@
                     high_read <= high_select;
             end
 
-            assign high_sum_bus[24*column+23:24*column] = high_read + high_addend + {23'd0, carry};
+            // High half: high_read + high_addend + carry as a Kogge-Stone parallel-prefix sum,
+            // five levels of generate and propagate for 24 bits, so that the depth grows with
+            // the logarithm of the width and not with the width. It reads every bit of both
+            // words, so it equals the plain sum for any register values. Bit 0 takes the carry
+            // of the low half into its generate.
+            wire [23:0] high_generate = high_read & high_addend;
+            wire [23:0] high_propagate = high_read ^ high_addend;
+            wire [24*6-1:0] group_generate;
+            wire [24*6-1:0] group_propagate;
+
+            assign group_generate[23:0] = {high_generate[23:1], high_generate[0] | (high_propagate[0] & carry)};
+            assign group_propagate[23:0] = {high_propagate[23:1], 1'b0};
+
+            for (level = 0; level < 5; level = level + 1) begin : prefix
+                for (position = 0; position < 24; position = position + 1) begin : node
+                    if (position >= (1 << level)) begin : merge
+                        assign group_generate[24*(level+1)+position] = group_generate[24*level+position]
+                            | (group_propagate[24*level+position] & group_generate[24*level+position-(1<<level)]);
+                        assign group_propagate[24*(level+1)+position] = group_propagate[24*level+position]
+                            & group_propagate[24*level+position-(1<<level)];
+                    end else begin : pass
+                        assign group_generate[24*(level+1)+position] = group_generate[24*level+position];
+                        assign group_propagate[24*(level+1)+position] = group_propagate[24*level+position];
+                    end
+                end
+            end
+
+            // the carry into bit i is the generate of bits [i-1:0]
+            wire [23:0] high_carry = {group_generate[24*5+22:24*5], carry};
+
+            assign high_sum_bus[24*column+23:24*column] = high_propagate ^ high_carry;
         end
     endgenerate
 

--- a/rtl/pte_lm_seq.v
+++ b/rtl/pte_lm_seq.v
@@ -113,6 +113,7 @@
     reg [47:0] kept_cost;
     reg [9:0]  kept_valid;
     reg [3:0]  code;
+    reg        held;
     reg        ending;
     reg [4:0]  shift;
     reg [8:0]  index;
@@ -294,11 +295,13 @@
     // the step test ends a window only from the MIN_ITER-th pass on; passes counts the current
     // pass from P_DECIDE on, and fit, loss and the limit end a window at any pass
     wire        min_reached = (passes >= min_iter);
+    wire        step_held = (state == ENG_ITERATE) & (phase == P_SOLVE_WAIT) & solve_done & ~solve_pivot_fail
+                          & solve_step_small & ~min_reached;
     wire [30:0] damping_up = {15'd0, damping} << lambda_cfg[19:16];
     wire [15:0] damping_down = damping >> lambda_cfg[23:20];
     wire [15:0] damping_start = (lambda_cfg[15:0] == 16'd0) ? 16'd1 : lambda_cfg[15:0];
 
-    wire [31:0] status_word = {6'd0, kept_valid, passes, 4'd0, code};
+    wire [31:0] status_word = {6'd0, kept_valid, passes, 3'd0, held, code};
     wire [31:0] iteration_final = (iteration_count > iteration_max) ? iteration_count : iteration_max;
     assign out_load = (state == ENG_OUTPUT) & ~out_busy;
     assign out_words = {status_word, kept_t, angles};
@@ -446,6 +449,16 @@
         end
     end
 
+    // a step test met below MIN_ITER is reported in the packet of its window
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            held <= 1'b0;
+        else if (dt_start)
+            held <= 1'b0;
+        else if (step_held)
+            held <= 1'b1;
+    end
+
     // counters and published figures
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/pte_pose_out.v
+++ b/rtl/pte_pose_out.v
@@ -13,6 +13,7 @@
     reg          valid_q;
     reg  [2:0]   beat;
     reg  [223:0] held;
+    reg          held_status;
 
     wire take;
     wire final_beat;
@@ -39,6 +40,14 @@
             held <= words;
     end
 
+    // bit 4 of the status word is held apart with the core reset, as a spare flip-flop would be
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            held_status <= 1'b0;
+        else if (take)
+            held_status <= words[196];
+    end
+
     reg [31:0] word;
 
     always @(*) begin
@@ -49,7 +58,7 @@
             3'd3: word = held[127:96];
             3'd4: word = held[159:128];
             3'd5: word = held[191:160];
-            default: word = held[223:192];
+            default: word = {held[223:197], held_status, held[195:192]};
         endcase
     end
 

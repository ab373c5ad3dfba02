--- a/rtl/kedge_pte.v
+++ b/rtl/kedge_pte.v
@@ -124,6 +124,7 @@
     wire [191:0] init_pose;
     wire [9:0]   num_samples;
     wire [7:0]   max_iter;
+    wire [7:0]   min_iter;
     wire [15:0]  focal;
     wire [15:0]  center_x;
     wire [15:0]  center_y;
@@ -165,6 +166,7 @@
         .init_pose        (init_pose),
         .num_samples      (num_samples),
         .max_iter         (max_iter),
+        .min_iter         (min_iter),
         .focal            (focal),
         .center_x         (center_x),
         .center_y         (center_y),
@@ -776,6 +778,7 @@
         .init_pose        (init_pose),
         .num_samples      (num_samples),
         .max_iter         (max_iter),
+        .min_iter         (min_iter),
         .near_z           (near_z),
         .step_limit       (step_limit),
         .fit_limit        (fit_limit),
--- a/rtl/pte_lm_seq.v
+++ b/rtl/pte_lm_seq.v
@@ -11,6 +11,7 @@
     input  wire [191:0] init_pose,
     input  wire [9:0]   num_samples,
     input  wire [7:0]   max_iter,
+    input  wire [7:0]   min_iter,
     input  wire [31:0]  near_z,
     input  wire [31:0]  step_limit,
     input  wire [31:0]  fit_limit,
@@ -290,6 +291,9 @@
     wire        fit = accept & (acc_n_valid >= 10'd6) & (cost <= threshold);
     wire        grad_loss = accept & ~fit & (acc_n_grad < 10'd6);
     wire        limit = ~fit & ~grad_loss & (passes_next >= max_iter);
+    // the step test ends a window only from the MIN_ITER-th pass on; passes counts the current
+    // pass from P_DECIDE on, and fit, loss and the limit end a window at any pass
+    wire        min_reached = (passes >= min_iter);
     wire [30:0] damping_up = {15'd0, damping} << lambda_cfg[19:16];
     wire [15:0] damping_down = damping >> lambda_cfg[23:20];
     wire [15:0] damping_start = (lambda_cfg[15:0] == 16'd0) ? 16'd1 : lambda_cfg[15:0];
@@ -418,7 +422,7 @@
                                 if (solve_pivot_fail) begin
                                     code <= STATUS_LOSS_PIVOT;
                                     phase <= P_FINISH;
-                                end else if (solve_step_small) begin
+                                end else if (solve_step_small & min_reached) begin
                                     code <= STATUS_STEP;
                                     phase <= P_FINISH;
                                 end else begin
--- a/rtl/pte_regs.v
+++ b/rtl/pte_regs.v
@@ -23,6 +23,7 @@
     output wire [191:0] init_pose,
     output wire [9:0]   num_samples,
     output wire [7:0]   max_iter,
+    output wire [7:0]   min_iter,
     output wire [15:0]  focal,
     output wire [15:0]  center_x,
     output wire [15:0]  center_y,
@@ -63,6 +64,7 @@
     localparam [4:0] R_FIT_LIMIT   = 5'd18;
     localparam [4:0] R_LAMBDA      = 5'd19;
     localparam [4:0] R_PIVOT_FLOOR = 5'd20;
+    localparam [4:0] R_MIN_ITER    = 5'd21;
     localparam [4:0] R_LAST_STATUS = 5'd24;
     localparam [4:0] R_COST_LO     = 5'd25;
     localparam [4:0] R_COST_HI     = 5'd26;
@@ -74,6 +76,7 @@
 
     localparam [9:0]  SAMPLES_RESET     = 10'd512;
     localparam [7:0]  MAX_ITER_RESET    = 8'd10;
+    localparam [7:0]  MIN_ITER_RESET    = 8'd1;
     localparam [15:0] FOCAL_RESET       = 16'h0800;
     localparam [31:0] CENTER_RESET      = 32'h3F80_3F80;
     localparam [31:0] NEAR_Z_RESET      = 32'h0000_1000;
@@ -101,6 +104,7 @@
     reg  [191:0] pose_q;
     reg  [9:0]  samples_q;
     reg  [7:0]  max_iter_q;
+    reg  [7:0]  min_iter_q;
     reg  [15:0] focal_q;
     reg  [31:0] center_q;
     reg  [31:0] near_z_q;
@@ -155,6 +159,11 @@
             R_FIT_LIMIT: reg_value = fit_limit_q;
             R_LAMBDA: reg_value = {8'd0, lambda_q};
             R_PIVOT_FLOOR: reg_value = {16'd0, pivot_floor_q};
+            // MIN_ITER takes the range of MAX_ITER, 1 to 255
+            R_MIN_ITER: begin
+                reg_value = {24'd0, min_iter_q};
+                refused = cmd_write & max_iter_bad;
+            end
             R_LAST_STATUS: begin
                 reg_value = last_status;
                 refused = cmd_write;
@@ -209,6 +218,7 @@
             pose_q <= 192'd0;
             samples_q <= SAMPLES_RESET;
             max_iter_q <= MAX_ITER_RESET;
+            min_iter_q <= MIN_ITER_RESET;
             focal_q <= FOCAL_RESET;
             center_q <= CENTER_RESET;
             near_z_q <= NEAR_Z_RESET;
@@ -239,6 +249,7 @@
                     R_FIT_LIMIT: fit_limit_q <= cmd_wdata;
                     R_LAMBDA: lambda_q <= cmd_wdata[23:0];
                     R_PIVOT_FLOOR: pivot_floor_q <= cmd_wdata[15:0];
+                    R_MIN_ITER: min_iter_q <= cmd_wdata[7:0];
                     default: ;
                 endcase
             end
@@ -272,6 +283,7 @@
     // WAIT_WINDOW, so a write during a window applies from the next window on
     reg  [9:0]  samples_w;
     reg  [7:0]  max_iter_w;
+    reg  [7:0]  min_iter_w;
     reg  [15:0] focal_w;
     reg  [31:0] center_w;
     reg  [31:0] near_z_w;
@@ -288,6 +300,7 @@
         if (!rst_n) begin
             samples_w <= SAMPLES_RESET;
             max_iter_w <= MAX_ITER_RESET;
+            min_iter_w <= MIN_ITER_RESET;
             focal_w <= FOCAL_RESET;
             center_w <= CENTER_RESET;
             near_z_w <= NEAR_Z_RESET;
@@ -298,6 +311,7 @@
         end else if (follow) begin
             samples_w <= samples_q;
             max_iter_w <= max_iter_q;
+            min_iter_w <= min_iter_q;
             focal_w <= focal_q;
             center_w <= center_q;
             near_z_w <= near_z_q;
@@ -358,6 +372,7 @@
     assign init_pose = pose_held;
     assign num_samples = samples_w;
     assign max_iter = max_iter_w;
+    assign min_iter = min_iter_w;
     assign focal = focal_w;
     assign center_x = center_w[15:0];
     assign center_y = center_w[31:16];

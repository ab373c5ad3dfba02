module pte_lm_seq #(
    parameter COLUMNS = 7
) (
    input  wire         clk,
    input  wire         clk_solve,
    input  wire         rst_n,
    // configuration and commands
    input  wire         enable,
    input  wire         model_valid,
    input  wire         load_pose,
    input  wire [191:0] init_pose,
    input  wire [9:0]   num_samples,
    input  wire [7:0]   max_iter,
    input  wire [31:0]  near_z,
    input  wire [31:0]  step_limit,
    input  wire [31:0]  fit_limit,
    input  wire [31:0]  lambda_cfg,
    input  wire [31:0]  pivot_floor,
    // status
    output wire         engine_idle,
    output wire [2:0]   engine_state,
    output wire         pose_loaded,
    output wire [31:0]  last_status,
    output wire [47:0]  last_cost,
    output wire [31:0]  perf_transform,
    output wire [31:0]  perf_iteration,
    output wire [31:0]  perf_sample_span,
    output wire [31:0]  windows_done,
    // window input and transform
    output wire         accept_window,
    input  wire         beat_valid,
    input  wire         beat_first,
    output wire         dt_start,
    input  wire         dt_busy,
    input  wire         dt_done,
    output wire         sel_dt,
    // clock gate enables
    output wire         en_dt,
    output wire         en_proj,
    output wire         en_jac,
    output wire         en_solve,
    // sample issue and pose
    output wire         sample_valid,
    output wire [8:0]   sample_index,
    output wire [161:0] pose_r,
    output wire [95:0]  pose_t,
    output wire [4:0]   win_shift,
    // accumulator
    output wire         acc_clear,
    input  wire [9:0]   acc_rows,
    input  wire         acc_busy,
    input  wire [9:0]   acc_n_valid,
    input  wire [9:0]   acc_n_grad,
    output wire [4:0]   acc_rd_sel,
    input  wire [47:0]  acc_rd_data,
    input  wire [47:0]  col_exp,
    // pose output
    output wire         out_load,
    output wire [223:0] out_words,
    input  wire         out_busy
);
endmodule

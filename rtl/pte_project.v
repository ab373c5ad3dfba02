module pte_project (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sample_valid,
    input  wire [8:0]   sample_index,
    input  wire [161:0] pose_r,
    input  wire [95:0]  pose_t,
    input  wire [15:0]  focal,
    input  wire [15:0]  center_x,
    input  wire [15:0]  center_y,
    input  wire [31:0]  near_z,
    input  wire [4:0]   win_shift,
    // model memories, both read at the same index
    output wire         model_csb,
    output wire [8:0]   model_addr,
    input  wire [31:0]  model_a_dout,
    input  wire [31:0]  model_b_dout,
    // projected sample
    output wire         proj_valid,
    output wire         proj_drop,
    output wire [15:0]  proj_u,
    output wire [15:0]  proj_v,
    output wire [15:0]  proj_xn,
    output wire [15:0]  proj_yn,
    output wire [15:0]  proj_izs,
    output wire [9:0]   proj_nx,
    output wire [9:0]   proj_ny
);
endmodule

module pte_pose_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load,
    input  wire [223:0] words,
    output wire         busy,
    output wire         pose_valid,
    input  wire         pose_ready,
    output wire         pose_last,
    output wire [31:0]  pose_data
);
endmodule

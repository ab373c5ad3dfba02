module pte_jacobian (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  focal,
    input  wire [4:0]   win_shift,
    input  wire         gat_valid,
    input  wire         gat_inwin,
    input  wire [7:0]   gat_d,
    input  wire [8:0]   gat_gx,
    input  wire [8:0]   gat_gy,
    input  wire [15:0]  gat_xn,
    input  wire [15:0]  gat_yn,
    input  wire [15:0]  gat_izs,
    input  wire [9:0]   gat_nx,
    input  wire [9:0]   gat_ny,
    output wire         jac_valid,
    output wire         jac_inwin,
    output wire         jac_grad_nz,
    output wire [107:0] jac_row,
    output wire [17:0]  jac_res,
    output wire [47:0]  col_exp
);
endmodule

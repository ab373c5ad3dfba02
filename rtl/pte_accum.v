module pte_accum #(
    parameter COLUMNS = 7
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         jac_valid,
    input  wire         jac_inwin,
    input  wire         jac_grad_nz,
    input  wire [107:0] jac_row,
    input  wire [17:0]  jac_res,
    output wire [9:0]   rows,
    output wire         busy,
    output wire [9:0]   n_valid,
    output wire [9:0]   n_grad,
    input  wire [4:0]   rd_sel,
    output wire [47:0]  rd_data
);
endmodule

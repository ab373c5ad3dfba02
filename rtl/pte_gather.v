module pte_gather (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         proj_valid,
    input  wire         proj_drop,
    input  wire [15:0]  proj_u,
    input  wire [15:0]  proj_v,
    input  wire [15:0]  proj_xn,
    input  wire [15:0]  proj_yn,
    input  wire [15:0]  proj_izs,
    input  wire [9:0]   proj_nx,
    input  wire [9:0]   proj_ny,
    // bank reads through the bank ports and the crossbar
    output wire [7:0]   bank_req,
    output wire [71:0]  bank_addr,
    output wire         lane_req,
    output wire [6:0]   lane_row,
    input  wire [31:0]  lane_up,
    input  wire [31:0]  lane_mid,
    input  wire [31:0]  lane_down,
    // neighborhood result with the projection fields alongside
    output wire         gat_valid,
    output wire         gat_inwin,
    output wire [7:0]   gat_d,
    output wire [8:0]   gat_gx,
    output wire [8:0]   gat_gy,
    output wire [15:0]  gat_xn,
    output wire [15:0]  gat_yn,
    output wire [15:0]  gat_izs,
    output wire [9:0]   gat_nx,
    output wire [9:0]   gat_ny
);
endmodule

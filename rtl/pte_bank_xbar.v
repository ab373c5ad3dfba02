module pte_bank_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] bank_rdata,
    input  wire         lane_req,
    input  wire [6:0]   lane_row,
    output wire [31:0]  lane_up,
    output wire [31:0]  lane_mid,
    output wire [31:0]  lane_down
);
endmodule

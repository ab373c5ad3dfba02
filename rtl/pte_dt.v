module pte_dt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    output wire         busy,
    output wire         done,
    // edge beats
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire [7:0]   beat_flags,
    output wire         beat_pop,
    // bank requests, one per bank; wdata is shared
    output wire [7:0]   bank_req,
    output wire [7:0]   bank_we,
    output wire [71:0]  bank_addr,
    output wire [31:0]  bank_wdata,
    // lane select and lanes through the crossbar
    output wire         lane_req,
    output wire [6:0]   lane_row,
    input  wire [31:0]  lane_up,
    input  wire [31:0]  lane_mid,
    input  wire [31:0]  lane_down
);
endmodule

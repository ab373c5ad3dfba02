module pte_host_cdc (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_raw,
    input  wire        test_mode,
    // hclk side
    input  wire        h_req,
    input  wire        h_write,
    input  wire [12:0] h_addr,
    input  wire [31:0] h_wdata,
    output wire        h_ack,
    output wire [31:0] h_rdata,
    output wire        h_error,
    output wire        h_core_down,
    // clk side, one-cycle command pulse and one-cycle response pulse
    output wire        c_cmd,
    output wire        c_write,
    output wire [12:0] c_addr,
    output wire [31:0] c_wdata,
    input  wire        c_done,
    input  wire [31:0] c_rdata,
    input  wire        c_error
);
endmodule

module pte_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [12:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    // request towards the core domain, held while req is high
    output wire        req,
    output wire        req_write,
    output wire [12:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error,
    // core domain in reset, already synchronized to hclk
    input  wire        core_down
);
endmodule

module pte_bank_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sel_dt,
    input  wire        dt_req,
    input  wire        dt_we,
    input  wire [8:0]  dt_addr,
    input  wire [31:0] dt_wdata,
    input  wire        gather_req,
    input  wire [8:0]  gather_addr,
    // macro pins
    output wire        sram_csb,
    output wire        sram_web,
    output wire [3:0]  sram_wmask,
    output wire [8:0]  sram_addr,
    output wire [31:0] sram_din,
    input  wire [31:0] sram_dout,
    // captured read data
    output wire [31:0] rdata
);
endmodule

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

    reg        csb_q;
    reg        web_q;
    reg        capture;
    reg [8:0]  addr_q;
    reg [31:0] din_q;
    reg [31:0] rdata_q;

    // request select
    wire req = sel_dt ? dt_req : gather_req;
    wire write = sel_dt & dt_req & dt_we;
    wire [8:0] addr = sel_dt ? dt_addr : gather_addr;

    // pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csb_q <= 1'b1;
            web_q <= 1'b1;
            capture <= 1'b0;
        end else begin
            csb_q <= ~req;
            web_q <= ~write;
            capture <= ~csb_q & web_q;
        end
    end

    always @(posedge clk) begin
        addr_q <= addr;
        din_q <= dt_wdata;
    end

    // read data is valid only after the falling edge of the cycle in which
    // the macro took the read, so the capture has half a period
    always @(posedge clk) begin
        if (capture)
            rdata_q <= sram_dout;
    end

    assign sram_csb = csb_q;
    assign sram_web = web_q;
    assign sram_wmask = {4{~web_q}};
    assign sram_addr = addr_q;
    assign sram_din = din_q;
    assign rdata = rdata_q;

endmodule

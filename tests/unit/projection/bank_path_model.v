`timescale 1ns / 1ps

module bank_path_model (
    input  wire        clk,
    input  wire [7:0]  bank_req,
    input  wire [71:0] bank_addr,
    input  wire        lane_req,
    input  wire [6:0]  lane_row,
    output reg  [31:0] lane_up,
    output reg  [31:0] lane_mid,
    output reg  [31:0] lane_down,
    input  wire        load_we,
    input  wire [2:0]  load_bank,
    input  wire [8:0]  load_addr,
    input  wire [31:0] load_data
);

    reg  [7:0]   pin_csb = 8'hff;
    reg  [7:0]   pin_web = 8'hff;
    reg  [71:0]  pin_addr = 72'd0;
    reg  [31:0]  pin_din = 32'd0;
    reg  [7:0]   read_1 = 8'd0;
    reg  [7:0]   read_2 = 8'd0;
    reg  [255:0] capture = 256'd0;
    wire [255:0] dout;

    reg          lane_req_1 = 1'b0;
    reg          lane_req_2 = 1'b0;
    reg          lane_req_3 = 1'b0;
    reg  [6:0]   lane_row_1 = 7'd0;
    reg  [6:0]   lane_row_2 = 7'd0;
    reg  [6:0]   lane_row_3 = 7'd0;

    // request in k, macro pins in k+1, capture in k+3, lanes in k+4
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            pte_sram_512x32 u_bank (
                .clk   (clk),
                .csb   (pin_csb[b]),
                .web   (pin_web[b]),
                .wmask (4'hf),
                .addr  (pin_addr[9 * b +: 9]),
                .din   (pin_din),
                .dout  (dout[32 * b +: 32])
            );

            always @(posedge clk) begin
                if (load_we && load_bank == b) begin
                    pin_csb[b] <= 1'b0;
                    pin_web[b] <= 1'b0;
                    pin_addr[9 * b +: 9] <= load_addr;
                end else begin
                    pin_csb[b] <= ~bank_req[b];
                    pin_web[b] <= 1'b1;
                    pin_addr[9 * b +: 9] <= bank_addr[9 * b +: 9];
                end
                read_1[b] <= bank_req[b] & ~load_we;
                read_2[b] <= read_1[b];
                if (read_2[b])
                    capture[32 * b +: 32] <= dout[32 * b +: 32];
            end
        end
    endgenerate

    always @(posedge clk) begin
        pin_din <= load_data;
        lane_req_1 <= lane_req;
        lane_req_2 <= lane_req_1;
        lane_req_3 <= lane_req_2;
        lane_row_1 <= lane_row;
        lane_row_2 <= lane_row_1;
        lane_row_3 <= lane_row_2;
        if (lane_req_3) begin
            lane_up <= capture[32 * ((lane_row_3 - 7'd1) & 7'd7) +: 32];
            lane_mid <= capture[32 * (lane_row_3 & 7'd7) +: 32];
            lane_down <= capture[32 * ((lane_row_3 + 7'd1) & 7'd7) +: 32];
        end
    end

endmodule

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

    reg [2:0]  pending;
    reg [2:0]  row_one;
    reg [2:0]  row_two;
    reg [7:0]  centre;
    reg [31:0] up_q;
    reg [31:0] mid_q;
    reg [31:0] down_q;

    // only the row bits that name a bank follow the request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= 3'd0;
        else
            pending <= {pending[1:0], lane_req};
    end

    always @(posedge clk) begin
        row_one <= lane_row[2:0];
        row_two <= row_one;
        centre <= 8'd1 << row_two;
    end

    // one-hot selects for the row above, the row and the row below
    wire [7:0] above = {centre[0], centre[7:1]};
    wire [7:0] below = {centre[6:0], centre[7]};

    reg [31:0] up_word;
    reg [31:0] mid_word;
    reg [31:0] down_word;
    integer bank;

    always @(*) begin
        up_word = 32'd0;
        mid_word = 32'd0;
        down_word = 32'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            up_word = up_word | ({32{above[bank]}} & bank_rdata[32 * bank +: 32]);
            mid_word = mid_word | ({32{centre[bank]}} & bank_rdata[32 * bank +: 32]);
            down_word = down_word | ({32{below[bank]}} & bank_rdata[32 * bank +: 32]);
        end
    end

    // lanes
    always @(posedge clk) begin
        if (pending[2]) begin
            up_q <= up_word;
            mid_q <= mid_word;
            down_q <= down_word;
        end
    end

    assign lane_up = up_q;
    assign lane_mid = mid_q;
    assign lane_down = down_q;

endmodule

module pte_pose_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load,
    input  wire [223:0] words,
    output wire         busy,
    output wire         pose_valid,
    input  wire         pose_ready,
    output wire         pose_last,
    output wire [31:0]  pose_data
);

    reg          valid_q;
    reg  [2:0]   beat;
    reg  [223:0] held;

    wire take;
    wire final_beat;

    assign take = load & ~valid_q;
    assign final_beat = (beat == 3'd6);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            beat <= 3'd0;
        end else if (take) begin
            valid_q <= 1'b1;
        end else if (valid_q && pose_ready) begin
            if (final_beat)
                valid_q <= 1'b0;
            beat <= final_beat ? 3'd0 : beat + 3'd1;
        end
    end

    // the holding registers take no reset, and pose_data is gated while valid_q is low
    always @(posedge clk) begin
        if (take)
            held <= words;
    end

    reg [31:0] word;

    always @(*) begin
        case (beat)
            3'd0: word = held[31:0];
            3'd1: word = held[63:32];
            3'd2: word = held[95:64];
            3'd3: word = held[127:96];
            3'd4: word = held[159:128];
            3'd5: word = held[191:160];
            default: word = held[223:192];
        endcase
    end

    assign busy = valid_q;
    assign pose_valid = valid_q;
    assign pose_last = valid_q & final_beat;
    assign pose_data = valid_q ? word : 32'd0;

endmodule

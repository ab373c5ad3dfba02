module pte_recip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [16:0] divisor,
    output reg  [16:0] recip
);

    // each stage runs twice for a sample, on its own result the second time,
    // which relies on samples being at least two cycles apart

    // one restoring step of 2**33 - 1 divided by the divisor
    function [17:0] step;
        input [16:0] remainder;
        input [16:0] divisor_value;
        reg   [17:0] doubled;
        reg   [18:0] difference;
        begin
            doubled = {remainder, 1'b1};
            difference = {1'b0, doubled} - {2'b00, divisor_value};
            if (difference[18])
                step = {doubled[16:0], 1'b0};
            else
                step = {difference[16:0], 1'b1};
        end
    endfunction

    reg         first_b;
    reg         second_a;
    reg         second_b;
    reg         first_c;
    reg         second_c;

    reg  [16:0] remainder_a;
    reg  [16:0] divisor_a;
    reg  [5:0]  quotient_a;
    reg  [16:0] remainder_b;
    reg  [16:0] divisor_b;
    reg  [11:0] quotient_b;
    reg  [16:0] remainder_c;
    reg  [16:0] divisor_c;
    reg  [13:0] quotient_c;

    // phase control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_a <= 1'b0;
            first_b <= 1'b0;
            second_b <= 1'b0;
            first_c <= 1'b0;
            second_c <= 1'b0;
        end else begin
            second_a <= in_valid;
            first_b <= second_a;
            second_b <= first_b;
            first_c <= second_b;
            second_c <= first_c;
        end
    end

    // stage a, quotient bits 15 to 10
    wire [16:0] a_remainder_in;
    wire [16:0] a_divisor_in;
    wire [16:0] a_remainder_1;
    wire [16:0] a_remainder_2;
    wire [16:0] a_remainder_3;
    wire [2:0]  a_bits;

    assign a_remainder_in = in_valid ? ~divisor : remainder_a;
    assign a_divisor_in = in_valid ? divisor : divisor_a;

    assign {a_remainder_1, a_bits[2]} = step(a_remainder_in, a_divisor_in);
    assign {a_remainder_2, a_bits[1]} = step(a_remainder_1, a_divisor_in);
    assign {a_remainder_3, a_bits[0]} = step(a_remainder_2, a_divisor_in);

    always @(posedge clk) begin
        if (in_valid || second_a) begin
            remainder_a <= a_remainder_3;
            divisor_a <= a_divisor_in;
            quotient_a <= {quotient_a[2:0], a_bits};
        end
    end

    // stage b, quotient bits 9 to 4
    wire [16:0] b_remainder_in;
    wire [16:0] b_divisor_in;
    wire [16:0] b_remainder_1;
    wire [16:0] b_remainder_2;
    wire [16:0] b_remainder_3;
    wire [2:0]  b_bits;
    wire [8:0]  b_quotient_in;

    assign b_remainder_in = first_b ? remainder_a : remainder_b;
    assign b_divisor_in = first_b ? divisor_a : divisor_b;
    assign b_quotient_in = first_b ? {3'b000, quotient_a} : quotient_b[8:0];

    assign {b_remainder_1, b_bits[2]} = step(b_remainder_in, b_divisor_in);
    assign {b_remainder_2, b_bits[1]} = step(b_remainder_1, b_divisor_in);
    assign {b_remainder_3, b_bits[0]} = step(b_remainder_2, b_divisor_in);

    always @(posedge clk) begin
        if (first_b || second_b) begin
            remainder_b <= b_remainder_3;
            divisor_b <= b_divisor_in;
            quotient_b <= {b_quotient_in, b_bits};
        end
    end

    // stage c, quotient bits 3 to 0
    wire [16:0] c_remainder_in;
    wire [16:0] c_divisor_in;
    wire [16:0] c_remainder_1;
    wire [16:0] c_remainder_2;
    wire [1:0]  c_bits;
    wire [13:0] c_quotient_in;

    assign c_remainder_in = first_c ? remainder_b : remainder_c;
    assign c_divisor_in = first_c ? divisor_b : divisor_c;
    assign c_quotient_in = first_c ? {2'b00, quotient_b} : quotient_c;

    assign {c_remainder_1, c_bits[1]} = step(c_remainder_in, c_divisor_in);
    assign {c_remainder_2, c_bits[0]} = step(c_remainder_1, c_divisor_in);

    always @(posedge clk) begin
        if (first_c) begin
            remainder_c <= c_remainder_2;
            divisor_c <= c_divisor_in;
            quotient_c <= {c_quotient_in[11:0], c_bits};
        end
    end

    // result, held for the two cycles after the last step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            recip <= 17'd0;
        else if (second_c)
            recip <= {1'b1, c_quotient_in[13:0], c_bits};
    end

endmodule

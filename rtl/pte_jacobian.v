module pte_jacobian (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  focal,
    input  wire [4:0]   win_shift,
    input  wire         gat_valid,
    input  wire         gat_inwin,
    input  wire [7:0]   gat_d,
    input  wire [8:0]   gat_gx,
    input  wire [8:0]   gat_gy,
    input  wire [15:0]  gat_xn,
    input  wire [15:0]  gat_yn,
    input  wire [15:0]  gat_izs,
    input  wire [9:0]   gat_nx,
    input  wire [9:0]   gat_ny,
    output wire         jac_valid,
    output wire         jac_inwin,
    output wire         jac_grad_nz,
    output wire [107:0] jac_row,
    output wire [17:0]  jac_res,
    output wire [47:0]  col_exp
);

    // focal exponent and column exponents
    reg [3:0] focal_exponent;
    integer bit_index;

    always @(*) begin
        focal_exponent = 4'd0;
        for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
            if (focal[bit_index])
                focal_exponent = bit_index[3:0];
        end
    end

    wire [7:0] exponent_wide = {4'd0, focal_exponent};
    wire [7:0] shift_wide = {3'd0, win_shift};
    wire [7:0] exponent_rotation = 8'd14 - exponent_wide;
    wire [7:0] exponent_wz = 8'd15 - exponent_wide;
    wire [7:0] exponent_translation = 8'd15 - exponent_wide + shift_wide;
    wire [7:0] exponent_tz = 8'd13 - exponent_wide + shift_wide;

    assign col_exp = {exponent_tz, exponent_translation, exponent_translation, exponent_wz, exponent_rotation, exponent_rotation};

    // focal mantissa, left aligned
    reg [15:0] focal_mantissa;

    always @(posedge clk) begin
        focal_mantissa <= focal << (4'd15 - focal_exponent);
    end

    // stage valids
    reg [8:0] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 9'd0;
        else
            valid <= {valid[7:0], gat_valid};
    end

    assign jac_valid = valid[8];

    // stage 0: capture
    reg signed [4:0]  s0_gx;
    reg signed [4:0]  s0_gy;
    reg signed [15:0] s0_xn;
    reg signed [15:0] s0_yn;
    reg        [15:0] s0_izs;
    reg        [7:0]  s0_distance;
    reg signed [10:0] s0_normal_sum;
    reg signed [10:0] s0_normal_difference;
    reg               s0_inwin;

    wire signed [8:0]  gradient_x = gat_gx;
    wire signed [8:0]  gradient_y = gat_gy;
    wire signed [10:0] normal_x = {gat_nx[9], gat_nx};
    wire signed [10:0] normal_y = {gat_ny[9], gat_ny};

    // the column exponents leave room for |g| <= 8 only, which a 3-4 chamfer map never exceeds
    wire [4:0] gx_saturated = (gradient_x > 9'sd8) ? 5'd8 : ((gradient_x < -9'sd8) ? 5'h18 : gat_gx[4:0]);
    wire [4:0] gy_saturated = (gradient_y > 9'sd8) ? 5'd8 : ((gradient_y < -9'sd8) ? 5'h18 : gat_gy[4:0]);

    // an out-of-window sample gets a zero gradient, so its row comes out zero and its residual full
    always @(posedge clk) begin
        if (gat_valid) begin
            s0_gx <= gat_inwin ? gx_saturated : 5'd0;
            s0_gy <= gat_inwin ? gy_saturated : 5'd0;
            s0_xn <= gat_xn;
            s0_yn <= gat_yn;
            s0_izs <= gat_izs;
            s0_distance <= gat_inwin ? gat_d : 8'd255;
            s0_normal_sum <= normal_x + normal_y;
            s0_normal_difference <= normal_x - normal_y;
            s0_inwin <= gat_inwin;
        end
    end

    // stage 1: gradient products
    wire signed [16:0] izs_signed = {1'b0, s0_izs};

    reg signed [20:0] gx_xn;
    reg signed [20:0] gy_yn;
    reg signed [20:0] gy_xn;
    reg signed [20:0] gx_yn;
    reg signed [20:0] gx_izs;
    reg signed [20:0] gy_izs;
    reg signed [14:0] gx_sum;
    reg signed [14:0] gy_sum;
    reg signed [14:0] gx_difference;
    reg signed [14:0] gy_difference;
    reg signed [4:0]  s1_gx;
    reg signed [4:0]  s1_gy;
    reg signed [15:0] s1_xn;
    reg signed [15:0] s1_yn;
    reg        [15:0] s1_izs;
    reg        [7:0]  s1_distance;
    reg               s1_inwin;

    always @(posedge clk) begin
        if (valid[0]) begin
            gx_xn <= s0_gx * s0_xn;
            gy_yn <= s0_gy * s0_yn;
            gy_xn <= s0_gy * s0_xn;
            gx_yn <= s0_gx * s0_yn;
            gx_izs <= s0_gx * izs_signed;
            gy_izs <= s0_gy * izs_signed;
            gx_sum <= s0_gx * s0_normal_sum;
            gy_sum <= s0_gy * s0_normal_sum;
            gx_difference <= s0_gx * s0_normal_difference;
            gy_difference <= s0_gy * s0_normal_difference;
            s1_gx <= s0_gx;
            s1_gy <= s0_gy;
            s1_xn <= s0_xn;
            s1_yn <= s0_yn;
            s1_izs <= s0_izs;
            s1_distance <= s0_distance;
            s1_inwin <= s0_inwin;
        end
    end

    // stage 2: dot and cross terms, weight
    reg signed [20:0] s2_dot;
    reg signed [20:0] s2_cross;
    reg signed [20:0] s2_inverse_x;
    reg signed [20:0] s2_inverse_y;
    reg signed [15:0] s2_plus;
    reg signed [15:0] s2_minus;
    reg signed [4:0]  s2_gx;
    reg signed [4:0]  s2_gy;
    reg signed [15:0] s2_yn;
    reg        [15:0] s2_izs;
    reg        [7:0]  s2_distance;
    reg               s2_inwin;

    always @(posedge clk) begin
        if (valid[1]) begin
            s2_dot <= gx_xn + gy_yn;
            s2_cross <= gy_xn - gx_yn;
            s2_inverse_x <= gx_izs;
            s2_inverse_y <= gy_izs;
            s2_plus <= gx_sum - gy_difference;
            s2_minus <= gx_difference + gy_sum;
            s2_gx <= s1_gx;
            s2_gy <= s1_gy;
            s2_yn <= s1_yn;
            s2_izs <= s1_izs;
            s2_distance <= s1_distance;
            s2_inwin <= s1_inwin;
        end
    end

    // stage 3: point times dot, x and y on the first cycle, izs on the second.
    // The bytes of xn and then izs are registered ahead of their cycle, so
    // that no select stands before the shared multipliers.
    reg signed [8:0] first_low;
    reg signed [8:0] first_high;

    always @(posedge clk) begin
        if (valid[1]) begin
            first_low <= {1'b0, s1_xn[7:0]};
            first_high <= {s1_xn[15], s1_xn[15:8]};
        end else if (valid[2]) begin
            first_low <= {1'b0, s2_izs[7:0]};
            first_high <= {1'b0, s2_izs[15:8]};
        end
    end

    wire signed [8:0] yn_low = {1'b0, s2_yn[7:0]};
    wire signed [8:0] yn_high = {s2_yn[15], s2_yn[15:8]};
    wire signed [29:0] first_low_dot = first_low * s2_dot;
    wire signed [29:0] first_high_dot = first_high * s2_dot;

    // |g.n| < |g x n| exactly when (a+b) and (a-b) have opposite signs, both nonzero
    wire plus_positive = ~s2_plus[15] & (|s2_plus);
    wire minus_positive = ~s2_minus[15] & (|s2_minus);
    wire half_weight = (plus_positive & s2_minus[15]) | (s2_plus[15] & minus_positive);

    reg signed [29:0] xn_low_dot;
    reg signed [29:0] xn_high_dot;
    reg signed [29:0] yn_low_dot;
    reg signed [29:0] yn_high_dot;
    reg signed [29:0] izs_low_dot;
    reg signed [29:0] izs_high_dot;
    reg signed [20:0] s3_cross;
    reg signed [20:0] s3_inverse_x;
    reg signed [20:0] s3_inverse_y;
    reg signed [4:0]  s3_gx;
    reg signed [4:0]  s3_gy;
    reg               s3_half;
    reg        [8:0]  s3_residual;
    reg               s3_inwin;
    reg               s3_grad_nz;

    always @(posedge clk) begin
        if (valid[2]) begin
            xn_low_dot <= first_low_dot;
            xn_high_dot <= first_high_dot;
            yn_low_dot <= yn_low * s2_dot;
            yn_high_dot <= yn_high * s2_dot;
            s3_cross <= s2_cross;
            s3_inverse_x <= s2_inverse_x;
            s3_inverse_y <= s2_inverse_y;
            s3_gx <= s2_gx;
            s3_gy <= s2_gy;
            s3_half <= half_weight;
            s3_residual <= half_weight ? {1'b0, s2_distance} : {s2_distance, 1'b0};
            s3_inwin <= s2_inwin;
            s3_grad_nz <= (|s2_gx) | (|s2_gy);
        end
        if (valid[3]) begin
            izs_low_dot <= first_low_dot;
            izs_high_dot <= first_high_dot;
        end
    end

    // stage 4: rotation and tz brackets, rounded to 14 fraction bits
    wire signed [36:0] gx_wide = s3_gx;
    wire signed [36:0] gy_wide = s3_gy;
    wire signed [36:0] round_half = 37'sd8192;
    wire signed [36:0] wx_total = round_half - (gy_wide <<< 28) - (yn_high_dot <<< 8) - yn_low_dot;
    wire signed [36:0] wy_total = round_half + (gx_wide <<< 28) + (xn_high_dot <<< 8) + xn_low_dot;
    wire signed [36:0] tz_total = round_half - (izs_high_dot <<< 8) - izs_low_dot;

    reg signed [21:0] s4_bracket_wx;
    reg signed [21:0] s4_bracket_wy;
    reg signed [21:0] s4_bracket_tz;
    reg signed [20:0] s4_bracket_wz;
    reg signed [20:0] s4_bracket_tx;
    reg signed [20:0] s4_bracket_ty;
    reg               s4_half;
    reg        [8:0]  s4_residual;
    reg               s4_inwin;
    reg               s4_grad_nz;

    always @(posedge clk) begin
        if (valid[4]) begin
            s4_bracket_wx <= wx_total[35:14];
            s4_bracket_wy <= wy_total[35:14];
            s4_bracket_tz <= tz_total[35:14];
            s4_bracket_wz <= s3_cross;
            s4_bracket_tx <= s3_inverse_x;
            s4_bracket_ty <= s3_inverse_y;
            s4_half <= s3_half;
            s4_residual <= s3_residual;
            s4_inwin <= s3_inwin;
            s4_grad_nz <= s3_grad_nz;
        end
    end

    // stages 5 and 6: focal scaling, three multipliers used on two cycles
    // samples come at least two cycles apart, so the brackets hold for both
    wire [65:0] first_brackets = {{s4_bracket_tx[20], s4_bracket_tx}, {s4_bracket_wz[20], s4_bracket_wz}, s4_bracket_wx};
    wire [65:0] second_brackets = {{s4_bracket_ty[20], s4_bracket_ty}, s4_bracket_tz, s4_bracket_wy};

    wire signed [8:0] mantissa_low = {1'b0, focal_mantissa[7:0]};
    wire signed [8:0] mantissa_high = {1'b0, focal_mantissa[15:8]};

    wire [92:0] low_products;
    wire [92:0] high_products;

    genvar multiplier;
    generate
        for (multiplier = 0; multiplier < 3; multiplier = multiplier + 1) begin : scale
            wire signed [21:0] operand = valid[5] ? first_brackets[22*multiplier+21:22*multiplier] : second_brackets[22*multiplier+21:22*multiplier];
            wire signed [30:0] low_product = mantissa_low * operand;
            wire signed [30:0] high_product = mantissa_high * operand;

            assign low_products[31*multiplier+30:31*multiplier] = low_product;
            assign high_products[31*multiplier+30:31*multiplier] = high_product;
        end
    endgenerate

    reg        s5_half;
    reg [8:0]  s5_residual;
    reg        s5_inwin;
    reg        s5_grad_nz;

    always @(posedge clk) begin
        if (valid[5]) begin
            s5_half <= s4_half;
            s5_residual <= s4_residual;
            s5_inwin <= s4_inwin;
            s5_grad_nz <= s4_grad_nz;
        end
    end

    // stage 7: rounding of all six entries
    wire [107:0] row;

    genvar entry;
    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : column
            localparam integer SHIFT = (entry == 5) ? 21 : ((entry >= 2) ? 19 : 20);
            localparam integer SOURCE = (entry < 2) ? 0 : ((entry == 2 || entry == 5) ? 1 : 2);
            localparam integer SECOND = (entry == 1 || entry == 4 || entry == 5) ? 1 : 0;

            reg signed [30:0] low_part;
            reg signed [30:0] high_part;

            always @(posedge clk) begin
                if ((SECOND == 1) ? valid[6] : valid[5]) begin
                    low_part <= low_products[31*SOURCE+30:31*SOURCE];
                    high_part <= high_products[31*SOURCE+30:31*SOURCE];
                end
            end

            wire signed [39:0] round_full = 40'sd1 <<< (SHIFT - 1);
            wire signed [39:0] round_half_weight = 40'sd1 <<< SHIFT;
            wire signed [39:0] total = (high_part <<< 8) + low_part + (s5_half ? round_half_weight : round_full);
            wire signed [39:0] scaled = s5_half ? (total >>> (SHIFT + 1)) : (total >>> SHIFT);

            reg [17:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 18'd0;
                else if (valid[7])
                    value <= scaled[17:0];
            end

            assign row[18*entry+17:18*entry] = value;
        end
    endgenerate

    // outputs
    reg [8:0] residual;
    reg       inwin;
    reg       grad_nz;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual <= 9'd0;
            inwin <= 1'b0;
            grad_nz <= 1'b0;
        end else if (valid[7]) begin
            residual <= s5_residual;
            inwin <= s5_inwin;
            grad_nz <= s5_grad_nz;
        end
    end

    assign jac_row = row;
    assign jac_res = {9'd0, residual};
    assign jac_inwin = inwin;
    assign jac_grad_nz = grad_nz;

endmodule

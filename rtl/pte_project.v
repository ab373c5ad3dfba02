module pte_project (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sample_valid,
    input  wire [8:0]   sample_index,
    input  wire [161:0] pose_r,
    input  wire [95:0]  pose_t,
    input  wire [15:0]  focal,
    input  wire [15:0]  center_x,
    input  wire [15:0]  center_y,
    input  wire [31:0]  near_z,
    input  wire [4:0]   win_shift,
    // model memories, both read at the same index
    output wire         model_csb,
    output wire [8:0]   model_addr,
    input  wire [31:0]  model_a_dout,
    input  wire [31:0]  model_b_dout,
    // projected sample
    output wire         proj_valid,
    output wire         proj_drop,
    output wire [15:0]  proj_u,
    output wire [15:0]  proj_v,
    output wire [15:0]  proj_xn,
    output wire [15:0]  proj_yn,
    output wire [15:0]  proj_izs,
    output wire [9:0]   proj_nx,
    output wire [9:0]   proj_ny
);

    // each shared multiplier takes x in the first cycle of a sample and y in
    // the second, so samples must be at least two cycles apart

    // sample valid pipeline, stage n is cycle n after sample_valid
    reg [18:1] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 18'd0;
        else
            stage <= {stage[17:1], sample_valid};
    end

    assign proj_valid = stage[18];

    // model memory read
    reg       read_csb;
    reg [8:0] read_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_csb <= 1'b1;
            read_addr <= 9'd0;
        end else begin
            read_csb <= ~sample_valid;
            if (sample_valid)
                read_addr <= sample_index;
        end
    end

    assign model_csb = read_csb;
    assign model_addr = read_addr;

    // the macro holds its data only from the falling edge to the next rising
    // edge, so the words are taken at exactly this edge
    reg [31:0] word_a;
    reg [31:0] word_b;

    always @(posedge clk) begin
        if (stage[2]) begin
            word_a <= model_a_dout;
            word_b <= model_b_dout;
        end
    end

    // pose fields
    wire signed [17:0] rot [0:8];
    wire signed [31:0] trans [0:2];

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : g_rot
            assign rot[k] = pose_r[18 * k + 17:18 * k];
        end
        for (k = 0; k < 3; k = k + 1) begin : g_trans
            assign trans[k] = pose_t[32 * k + 31:32 * k];
        end
    endgenerate

    // camera point, products of the low bytes in stage 3 and of the high
    // bytes in stage 4, summed a cycle later with the shifted low sum and t
    wire signed [8:0] model_byte [0:2];

    assign model_byte[0] = stage[3] ? {1'b0, word_a[7:0]} : {word_a[15], word_a[15:8]};
    assign model_byte[1] = stage[3] ? {1'b0, word_a[23:16]} : {word_a[31], word_a[31:24]};
    assign model_byte[2] = stage[3] ? {1'b0, word_b[7:0]} : {word_b[15], word_b[15:8]};

    reg  signed [26:0] product [0:8];

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_product
            always @(posedge clk) begin
                if (stage[3] || stage[4])
                    product[k] <= rot[k] * model_byte[k % 3];
            end
        end
    endgenerate

    reg  signed [32:0] point [0:2];
    wire signed [32:0] point_sum [0:2];
    wire signed [32:0] point_low [0:2];
    wire signed [31:0] point_trans [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_point
            assign point_low[k] = stage[4] ? 33'sd0 : point[k] >>> 8;
            assign point_trans[k] = stage[4] ? 32'sd0 : trans[k];
            assign point_sum[k] = product[3 * k]
                                + product[3 * k + 1]
                                + product[3 * k + 2]
                                + point_low[k]
                                + point_trans[k];

            always @(posedge clk) begin
                if (stage[4] || stage[5])
                    point[k] <= point_sum[k];
            end
        end
    endgenerate

    reg [15:0] normal;

    always @(posedge clk) begin
        if (stage[4])
            normal <= word_b[31:16];
    end

    // near plane and normalization by the depth exponent
    wire signed [32:0] depth;
    wire signed [32:0] near_plane;
    wire               drop;

    assign depth = point[2];
    assign near_plane = {near_z[31], near_z};
    assign drop = (depth < near_plane) || (depth < 33'sd1);

    reg [4:0] exponent;
    integer   bit_index;

    always @(*) begin
        exponent = 5'd0;
        for (bit_index = 1; bit_index < 32; bit_index = bit_index + 1) begin
            if (depth[bit_index])
                exponent = bit_index;
        end
    end

    wire [31:0] depth_aligned;
    wire [16:0] mantissa;

    assign depth_aligned = depth[31:0] << (5'd31 - exponent);
    assign mantissa = depth_aligned[31:15];

    wire signed [48:0] x_extended;
    wire signed [48:0] y_extended;
    wire signed [48:0] x_wide;
    wire signed [48:0] y_wide;
    wire signed [18:0] x_scaled;
    wire signed [18:0] y_scaled;

    assign x_extended = {point[0], 16'd0};
    assign y_extended = {point[1], 16'd0};
    assign x_wide = x_extended >>> exponent;
    assign y_wide = y_extended >>> exponent;
    assign x_scaled = clamp19(x_wide);
    assign y_scaled = clamp19(y_wide);

    function [18:0] clamp19;
        input [48:0] value;
        begin
            if (value[48] && value[47:18] != {30{1'b1}})
                clamp19 = {1'b1, 18'd0};
            else if (!value[48] && value[47:18] != 30'd0)
                clamp19 = {1'b0, {18{1'b1}}};
            else
                clamp19 = value[18:0];
        end
    endfunction

    // shift from the reciprocal to 2**S / Z, clamped to 0..18
    wire signed [7:0] izs_shift;
    wire [4:0]        izs_shift_clamped;

    assign izs_shift = {3'b000, exponent} - {3'b000, win_shift} - 8'sd5;
    assign izs_shift_clamped = izs_shift <= 8'sd0 ? 5'd0
                             : izs_shift >= 8'sd18 ? 5'd18
                             : izs_shift[4:0];

    // carried beside the reciprocal, reloaded every second cycle
    reg        drop_1;
    reg        drop_2;
    reg        drop_3;
    reg        drop_4;
    reg [18:0] x_1;
    reg [18:0] x_2;
    reg [18:0] x_3;
    reg [18:0] x_4;
    reg [18:0] y_1;
    reg [18:0] y_2;
    reg [18:0] y_3;
    reg [18:0] y_4;
    reg [4:0]  shift_1;
    reg [4:0]  shift_2;
    reg [4:0]  shift_3;
    reg [4:0]  shift_4;
    reg [15:0] normal_1;
    reg [15:0] normal_2;
    reg [15:0] normal_3;
    reg [15:0] normal_4;
    reg [16:0] mantissa_1;

    always @(posedge clk) begin
        if (stage[6]) begin
            drop_1 <= drop;
            x_1 <= x_scaled;
            y_1 <= y_scaled;
            shift_1 <= izs_shift_clamped;
            normal_1 <= normal;
            mantissa_1 <= mantissa;
        end
        if (stage[8]) begin
            drop_2 <= drop_1;
            x_2 <= x_1;
            y_2 <= y_1;
            shift_2 <= shift_1;
            normal_2 <= normal_1;
        end
        if (stage[10]) begin
            drop_3 <= drop_2;
            x_3 <= x_2;
            y_3 <= y_2;
            shift_3 <= shift_2;
            normal_3 <= normal_2;
        end
        if (stage[12]) begin
            drop_4 <= drop_3;
            x_4 <= x_3;
            y_4 <= y_3;
            shift_4 <= shift_3;
            normal_4 <= normal_3;
        end
    end

    // reciprocal of the depth mantissa, kept samples only
    wire [16:0] recip;

    pte_recip u_recip (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (stage[7] & ~drop_1),
        .divisor  (mantissa_1),
        .recip    (recip)
    );

    // xn in stage 14 and yn in stage 15, each from a product split at bit 9
    wire signed [18:0] scaled_sel;
    wire signed [9:0]  recip_low;
    wire signed [8:0]  recip_high;
    reg  signed [27:0] quotient_low;
    reg  signed [26:0] quotient_high;

    assign scaled_sel = stage[13] ? x_4 : y_4;
    assign recip_low = {1'b0, recip[8:0]};
    assign recip_high = {1'b0, recip[16:9]};

    always @(posedge clk) begin
        if (stage[13] || stage[14]) begin
            quotient_low <= scaled_sel * recip_low;
            quotient_high <= scaled_sel * recip_high;
        end
    end

    wire signed [36:0] quotient_sum;
    wire signed [17:0] quotient_shifted;
    wire [15:0]        quotient;

    assign quotient_sum = quotient_low + (quotient_high <<< 9) + 37'sd262144;
    assign quotient_shifted = quotient_sum[36:19];
    assign quotient = clamp16(quotient_shifted);

    function [15:0] clamp16;
        input [17:0] value;
        begin
            if (value[17] && value[16:15] != 2'b11)
                clamp16 = 16'h8000;
            else if (!value[17] && value[16:15] != 2'b00)
                clamp16 = 16'h7fff;
            else
                clamp16 = value[15:0];
        end
    endfunction

    reg [15:0] xn;
    reg [15:0] yn;

    always @(posedge clk) begin
        if (stage[14])
            xn <= quotient;
        if (stage[15])
            yn <= quotient;
    end

    // 2**S / Z, rounded half up
    wire [33:0] izs_wide;
    wire [16:0] izs_rounded;
    reg  [15:0] izs;

    assign izs_wide = {recip, 17'd0} >> shift_4;
    assign izs_rounded = izs_wide[33:17] + {16'd0, izs_wide[16]};

    always @(posedge clk) begin
        if (stage[14]) begin
            if (shift_4 == 5'd0 || izs_rounded[16])
                izs <= 16'hffff;
            else
                izs <= izs_rounded[15:0];
        end
    end

    reg        drop_5;
    reg [15:0] normal_5;

    always @(posedge clk) begin
        if (stage[13])
            normal_5 <= normal_4;
        if (stage[14])
            drop_5 <= drop_4;
    end

    // window coordinates, u in stage 16 and v in stage 17
    wire signed [15:0] normalized_sel;
    wire signed [8:0]  focal_low;
    wire signed [8:0]  focal_high;
    reg  signed [23:0] coordinate_low;
    reg  signed [23:0] coordinate_high;

    assign normalized_sel = stage[15] ? xn : yn;
    assign focal_low = {1'b0, focal[7:0]};
    assign focal_high = {1'b0, focal[15:8]};

    always @(posedge clk) begin
        if (stage[15] || stage[16]) begin
            coordinate_low <= normalized_sel * focal_low;
            coordinate_high <= normalized_sel * focal_high;
        end
    end

    wire [15:0]        center_sel;
    wire [15:0]        limit_sel;
    wire signed [34:0] center_term;
    wire signed [34:0] coordinate_sum;
    wire [15:0]        coordinate_clamped;
    wire [15:0]        coordinate;

    // a normalized value at its limit stands for any larger one, so the
    // coordinate goes to the same limit and cannot fold into the window
    assign center_sel = stage[16] ? center_x : center_y;
    assign limit_sel = stage[16] ? xn : yn;
    assign center_term = {9'd0, center_sel, 10'd0};
    assign coordinate_sum = coordinate_low + (coordinate_high <<< 8) + center_term + 35'sd2048;
    assign coordinate_clamped = clamp_coordinate(coordinate_sum[34:12]);
    assign coordinate = limit_sel == 16'h7fff ? 16'h7fff
                      : limit_sel == 16'h8000 ? 16'h8000
                      : coordinate_clamped;

    function [15:0] clamp_coordinate;
        input [22:0] value;
        begin
            if (value[22] && value[21:15] != 7'h7f)
                clamp_coordinate = 16'h8000;
            else if (!value[22] && value[21:15] != 7'h00)
                clamp_coordinate = 16'h7fff;
            else
                clamp_coordinate = value[15:0];
        end
    endfunction

    // rotated normal, products R_i0 * nx in stage 14 and R_i1 * ny in stage
    // 15, each added a cycle later, and the sum clamped in stage 17
    wire signed [7:0]  normal_x;
    wire signed [7:0]  normal_y;
    wire signed [7:0]  normal_sel;
    wire signed [17:0] rot_x_sel;
    wire signed [17:0] rot_y_sel;
    reg  signed [25:0] normal_x_product;
    reg  signed [25:0] normal_y_product;
    wire signed [27:0] normal_x_sum;
    wire signed [27:0] normal_y_sum;
    reg  signed [27:0] normal_x_part;
    reg  signed [27:0] normal_y_part;
    reg  [12:0]        normal_x_total;
    reg  [12:0]        normal_y_total;

    assign normal_x = normal_5[7:0];
    assign normal_y = normal_5[15:8];
    assign normal_sel = stage[14] ? normal_x : normal_y;
    assign rot_x_sel = stage[14] ? rot[0] : rot[1];
    assign rot_y_sel = stage[14] ? rot[3] : rot[4];

    always @(posedge clk) begin
        if (stage[14] || stage[15]) begin
            normal_x_product <= rot_x_sel * normal_sel;
            normal_y_product <= rot_y_sel * normal_sel;
        end
    end

    assign normal_x_sum = normal_x_product + (stage[15] ? 28'sd16384 : normal_x_part);
    assign normal_y_sum = normal_y_product + (stage[15] ? 28'sd16384 : normal_y_part);

    always @(posedge clk) begin
        if (stage[15]) begin
            normal_x_part <= normal_x_sum;
            normal_y_part <= normal_y_sum;
        end
        if (stage[16]) begin
            normal_x_total <= normal_x_sum[27:15];
            normal_y_total <= normal_y_sum[27:15];
        end
    end

    function [9:0] clamp10;
        input [12:0] value;
        begin
            if (value[12] && value[11:9] != 3'b111)
                clamp10 = 10'h200;
            else if (!value[12] && value[11:9] != 3'b000)
                clamp10 = 10'h1ff;
            else
                clamp10 = value[9:0];
        end
    endfunction

    // outputs, cleared for a dropped sample
    reg        out_drop;
    reg [15:0] out_u;
    reg [15:0] out_v;
    reg [15:0] out_xn;
    reg [15:0] out_yn;
    reg [15:0] out_izs;
    reg [9:0]  out_nx;
    reg [9:0]  out_ny;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_drop <= 1'b0;
            out_u <= 16'd0;
            out_v <= 16'd0;
            out_xn <= 16'd0;
            out_yn <= 16'd0;
            out_izs <= 16'd0;
            out_nx <= 10'd0;
            out_ny <= 10'd0;
        end else begin
            if (stage[16]) begin
                out_drop <= drop_5;
                out_u <= drop_5 ? 16'd0 : coordinate;
                out_xn <= drop_5 ? 16'd0 : xn;
                out_izs <= drop_5 ? 16'd0 : izs;
            end
            if (stage[17]) begin
                out_v <= out_drop ? 16'd0 : coordinate;
                out_yn <= out_drop ? 16'd0 : yn;
                out_nx <= out_drop ? 10'd0 : clamp10(normal_x_total);
                out_ny <= out_drop ? 10'd0 : clamp10(normal_y_total);
            end
        end
    end

    assign proj_drop = out_drop;
    assign proj_u = out_u;
    assign proj_v = out_v;
    assign proj_xn = out_xn;
    assign proj_yn = out_yn;
    assign proj_izs = out_izs;
    assign proj_nx = out_nx;
    assign proj_ny = out_ny;

endmodule

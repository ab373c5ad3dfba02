module pte_gather (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         proj_valid,
    input  wire         proj_drop,
    input  wire [15:0]  proj_u,
    input  wire [15:0]  proj_v,
    input  wire [15:0]  proj_xn,
    input  wire [15:0]  proj_yn,
    input  wire [15:0]  proj_izs,
    input  wire [9:0]   proj_nx,
    input  wire [9:0]   proj_ny,
    // bank reads through the bank ports and the crossbar
    output wire [7:0]   bank_req,
    output wire [71:0]  bank_addr,
    output wire         lane_req,
    output wire [6:0]   lane_row,
    input  wire [31:0]  lane_up,
    input  wire [31:0]  lane_mid,
    input  wire [31:0]  lane_down,
    // neighborhood result with the projection fields alongside
    output wire         gat_valid,
    output wire         gat_inwin,
    output wire [7:0]   gat_d,
    output wire [8:0]   gat_gx,
    output wire [8:0]   gat_gy,
    output wire [15:0]  gat_xn,
    output wire [15:0]  gat_yn,
    output wire [15:0]  gat_izs,
    output wire [9:0]   gat_nx,
    output wire [9:0]   gat_ny
);

    // sample valid pipeline, stage n is cycle n after proj_valid
    reg [8:1] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 8'd0;
        else
            stage <= {stage[7:1], proj_valid};
    end

    assign gat_valid = stage[8];

    // pixel and window test
    wire signed [16:0] u_half;
    wire signed [16:0] v_half;
    wire signed [10:0] column;
    wire signed [10:0] row;
    wire               inwin;

    assign u_half = {proj_u[15], proj_u} + 17'sd32;
    assign v_half = {proj_v[15], proj_v} + 17'sd32;
    assign column = u_half[16:6];
    assign row = v_half[16:6];
    assign inwin = !proj_drop
                && column >= 11'sd1 && column <= 11'sd126
                && row >= 11'sd1 && row <= 11'sd126;

    wire [6:0] column_left;
    wire [6:0] column_right;
    wire [6:0] row_up;
    wire [6:0] row_down;

    assign column_left = column[6:0] - 7'd1;
    assign column_right = column[6:0] + 7'd1;
    assign row_up = row[6:0] - 7'd1;
    assign row_down = row[6:0] + 7'd1;

    // banks of the three rows and the row group each one reads
    reg [7:0]  row_banks;
    reg [31:0] row_groups;
    integer    bank;

    always @(*) begin
        row_banks = 8'd0;
        row_groups = 32'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (row_up[2:0] == bank) begin
                row_banks[bank] = 1'b1;
                row_groups[4 * bank +: 4] = row_up[6:3];
            end
            if (row[2:0] == bank) begin
                row_banks[bank] = 1'b1;
                row_groups[4 * bank +: 4] = row[6:3];
            end
            if (row_down[2:0] == bank) begin
                row_banks[bank] = 1'b1;
                row_groups[4 * bank +: 4] = row_down[6:3];
            end
        end
    end

    // slot 0 in stage 1 reads the words of column u-1, slot 1 in stage 2
    // those of column u+1
    reg       inwin_1;
    reg [7:0] banks_1;
    reg [4:0] right_word_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inwin_1 <= 1'b0;
            banks_1 <= 8'd0;
            right_word_1 <= 5'd0;
        end else if (proj_valid) begin
            inwin_1 <= inwin;
            banks_1 <= row_banks;
            right_word_1 <= column_right[6:2];
        end
    end

    reg [7:0]  read_req;
    reg [31:0] read_group;
    reg [4:0]  read_word;
    reg        read_lane;
    reg [6:0]  read_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_req <= 8'd0;
            read_group <= 32'd0;
            read_word <= 5'd0;
            read_lane <= 1'b0;
            read_row <= 7'd0;
        end else if (proj_valid && inwin) begin
            read_req <= row_banks;
            read_group <= row_groups;
            read_word <= column_left[6:2];
            read_lane <= 1'b1;
            read_row <= row[6:0];
        end else if (stage[1] && inwin_1) begin
            read_req <= banks_1;
            read_word <= right_word_1;
        end else begin
            read_req <= 8'd0;
            read_lane <= 1'b0;
        end
    end

    assign bank_req = read_req;
    assign lane_req = read_lane;
    assign lane_row = read_row;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_addr
            assign bank_addr[9 * k +: 9] = {read_group[4 * k +: 4], read_word};
        end
    endgenerate

    // carried until the words arrive in stages 5 and 6
    reg        inwin_2;
    reg        inwin_3;
    reg [1:0]  offset_1;
    reg [1:0]  offset_2;
    reg [1:0]  offset_3;
    reg [67:0] fields_1;
    reg [67:0] fields_2;
    reg [67:0] fields_3;

    always @(posedge clk) begin
        if (proj_valid) begin
            offset_1 <= column_left[1:0];
            fields_1 <= {proj_ny, proj_nx, proj_izs, proj_yn, proj_xn};
        end
        if (stage[2]) begin
            inwin_2 <= inwin_1;
            offset_2 <= offset_1;
            fields_2 <= fields_1;
        end
        if (stage[4]) begin
            inwin_3 <= inwin_2;
            offset_3 <= offset_2;
            fields_3 <= fields_2;
        end
    end

    // slot 0 words, column u-1 and also column u unless u-1 is byte 3
    wire [1:0] centre_offset;
    reg  [7:0] left;
    reg  [7:0] centre_up;
    reg  [7:0] centre_mid;
    reg  [7:0] centre_down;

    assign centre_offset = offset_3 + 2'd1;

    always @(posedge clk) begin
        if (stage[5]) begin
            left <= lane_mid[8 * offset_3 +: 8];
            centre_up <= lane_up[8 * centre_offset +: 8];
            centre_mid <= lane_mid[8 * centre_offset +: 8];
            centre_down <= lane_down[8 * centre_offset +: 8];
        end
    end

    // slot 1 words, column u+1 and also column u when u-1 is byte 3
    wire [1:0] right_offset;
    wire       centre_late;

    assign right_offset = offset_3 + 2'd2;
    assign centre_late = offset_3 == 2'd3;

    reg       inwin_4;
    reg [7:0] left_4;
    reg [7:0] right_4;
    reg [7:0] up_4;
    reg [7:0] mid_4;
    reg [7:0] down_4;

    always @(posedge clk) begin
        if (stage[6]) begin
            inwin_4 <= inwin_3;
            left_4 <= left;
            right_4 <= lane_mid[8 * right_offset +: 8];
            up_4 <= centre_late ? lane_up[7:0] : centre_up;
            mid_4 <= centre_late ? lane_mid[7:0] : centre_mid;
            down_4 <= centre_late ? lane_down[7:0] : centre_down;
        end
    end

    // differences a cycle after the words, so that the byte select and the
    // subtraction are not in one stage behind the crossbar
    wire [8:0] gradient_x;
    wire [8:0] gradient_y;

    assign gradient_x = {1'b0, right_4} - {1'b0, left_4};
    assign gradient_y = {1'b0, down_4} - {1'b0, up_4};

    // outputs, zero out of the window; the fields are taken in stage 6 and
    // the rest in stage 7, both held until the next sample's stage 8
    reg        out_inwin;
    reg [7:0]  out_d;
    reg [8:0]  out_gx;
    reg [8:0]  out_gy;
    reg [67:0] out_fields;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_inwin <= 1'b0;
            out_d <= 8'd0;
            out_gx <= 9'd0;
            out_gy <= 9'd0;
            out_fields <= 68'd0;
        end else begin
            if (stage[6])
                out_fields <= fields_3;
            if (stage[7]) begin
                out_inwin <= inwin_4;
                out_d <= inwin_4 ? mid_4 : 8'd0;
                out_gx <= inwin_4 ? gradient_x : 9'd0;
                out_gy <= inwin_4 ? gradient_y : 9'd0;
            end
        end
    end

    assign gat_inwin = out_inwin;
    assign gat_d = out_d;
    assign gat_gx = out_gx;
    assign gat_gy = out_gy;
    assign gat_xn = out_fields[15:0];
    assign gat_yn = out_fields[31:16];
    assign gat_izs = out_fields[47:32];
    assign gat_nx = out_fields[57:48];
    assign gat_ny = out_fields[67:58];

endmodule

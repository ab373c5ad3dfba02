module pte_cordic (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start_matrix,
    input  wire         start_angles,
    input  wire [95:0]  angles_in,
    input  wire [161:0] matrix_in,
    output wire         busy,
    output reg          wr_valid,
    output reg  [3:0]   wr_index,
    output reg  [17:0]  wr_data,
    output wire [95:0]  angles_out
);

    localparam PI       = 32'd843314857;
    localparam HALF_PI  = 32'd421657428;
    localparam TWO_PI   = 32'd1686629713;
    localparam INV_GAIN = 32'd163008219;

    localparam ST_IDLE   = 2'd0;
    localparam ST_SETUP  = 2'd1;
    localparam ST_PREP   = 2'd2;
    localparam ST_ITER   = 2'd3;

    localparam KIND_ROT = 2'd0;
    localparam KIND_VEC = 2'd1;
    localparam KIND_LIN = 2'd2;

    localparam LAST_MATRIX_RUN = 5'd17;
    localparam LAST_ANGLE_RUN  = 5'd3;

    reg [1:0]  state;
    reg        matrix_mode;
    reg [4:0]  run;
    reg [4:0]  iter;
    reg [1:0]  kind;
    reg        fold;
    reg [31:0] x;
    reg [31:0] y;
    reg [31:0] z;
    reg [31:0] temp [0:7];
    reg [31:0] roll;
    reg [31:0] pitch;
    reg [31:0] yaw;

    assign busy = (state != ST_IDLE);
    assign angles_out = {yaw, pitch, roll};

    // atan(2**-i) in Q4.28, rounded to nearest
    reg [31:0] atan_step;
    always @(*) begin
        case (iter)
            5'd0:  atan_step = 32'd210828714;
            5'd1:  atan_step = 32'd124459457;
            5'd2:  atan_step = 32'd65760959;
            5'd3:  atan_step = 32'd33381290;
            5'd4:  atan_step = 32'd16755422;
            5'd5:  atan_step = 32'd8385879;
            5'd6:  atan_step = 32'd4193963;
            5'd7:  atan_step = 32'd2097109;
            5'd8:  atan_step = 32'd1048571;
            5'd9:  atan_step = 32'd524287;
            default: atan_step = 32'd1 << (5'd28 - iter);
        endcase
    end

    wire [31:0] entry00 = {{2{matrix_in[17]}}, matrix_in[17:0], 12'd0};
    wire [31:0] entry10 = {{2{matrix_in[71]}}, matrix_in[71:54], 12'd0};
    wire [31:0] entry20 = {{2{matrix_in[125]}}, matrix_in[125:108], 12'd0};
    wire [31:0] entry21 = {{2{matrix_in[143]}}, matrix_in[143:126], 12'd0};
    wire [31:0] entry22 = {{2{matrix_in[161]}}, matrix_in[161:144], 12'd0};

    // run table: kind, start vector and angle, and where the result goes
    reg [1:0]  run_kind;
    reg        run_fold;
    reg [31:0] run_x;
    reg [31:0] run_y;
    reg [31:0] run_z;
    reg        keep_y;
    reg [31:0] angle;
    always @(*) begin
        run_kind = KIND_LIN;
        run_fold = 1'b0;
        run_x = 32'd0;
        run_y = 32'd0;
        run_z = 32'd0;
        keep_y = 1'b0;
        angle = 32'd0;
        if (matrix_mode) begin
            case (run)
                5'd0: angle = angles_in[31:0];
                5'd1: angle = angles_in[63:32];
                default: angle = angles_in[95:64];
            endcase
            case (run)
                5'd0, 5'd1, 5'd2: begin
                    run_kind = KIND_ROT;
                    run_fold = 1'b1;
                    run_x = INV_GAIN;
                    if ($signed(angle) > $signed(PI))
                        run_z = angle - TWO_PI;
                    else if ($signed(angle) < -$signed(PI))
                        run_z = angle + TWO_PI;
                    else
                        run_z = angle;
                end
                5'd3: begin
                    run_x = temp[1];
                    run_z = temp[3];
                end
                5'd4: begin
                    run_x = temp[0];
                    run_z = temp[3];
                end
                5'd5: begin
                    run_x = temp[2];
                    run_z = temp[4];
                end
                5'd6: begin
                    run_x = temp[2];
                    run_z = temp[5];
                end
                5'd7: begin
                    run_x = temp[1];
                    run_z = temp[2];
                end
                5'd8: begin
                    run_x = temp[0];
                    run_z = temp[2];
                end
                5'd9: begin
                    run_x = temp[6];
                    run_z = temp[4];
                end
                5'd10: begin
                    run_x = temp[0];
                    run_z = -temp[5];
                    keep_y = 1'b1;
                end
                5'd11: begin
                    run_x = temp[7];
                    run_z = temp[4];
                end
                5'd12: begin
                    run_x = temp[1];
                    run_z = temp[5];
                    keep_y = 1'b1;
                end
                5'd13: begin
                    run_x = temp[6];
                    run_z = temp[5];
                end
                5'd14: begin
                    run_x = temp[0];
                    run_z = temp[4];
                    keep_y = 1'b1;
                end
                5'd15: begin
                    run_x = temp[7];
                    run_z = temp[5];
                end
                default: begin
                    run_x = temp[1];
                    run_z = -temp[4];
                    keep_y = 1'b1;
                end
            endcase
        end else begin
            case (run)
                5'd0: begin
                    run_kind = KIND_VEC;
                    run_x = entry00;
                    run_y = entry10;
                end
                5'd1: begin
                    run_kind = KIND_ROT;
                    run_x = -entry20;
                end
                5'd2: begin
                    run_kind = KIND_VEC;
                    run_x = temp[0];
                    run_y = temp[1];
                end
                default: begin
                    run_kind = KIND_VEC;
                    run_x = entry22;
                    run_y = entry21;
                end
            endcase
        end
    end

    // matrix entry written at the end of each run of the load
    reg [3:0] run_output;
    reg       run_writes;
    always @(*) begin
        run_writes = 1'b1;
        case (run)
            5'd5: run_output = 4'd0;
            5'd6: run_output = 4'd3;
            5'd7: run_output = 4'd7;
            5'd8: run_output = 4'd8;
            5'd10: run_output = 4'd1;
            5'd12: run_output = 4'd2;
            5'd14: run_output = 4'd4;
            5'd16: run_output = 4'd5;
            5'd17: run_output = 4'd6;
            default: begin
                run_output = 4'd0;
                run_writes = 1'b0;
            end
        endcase
    end

    // one rotation step
    wire [31:0] shift_x = $signed(x) >>> iter;
    wire [31:0] shift_y = $signed(y) >>> iter;
    wire        plus = (kind == KIND_VEC) ? y[31] : ~z[31];
    wire        circular = (kind != KIND_LIN);
    wire [31:0] step_angle = circular ? atan_step : (32'd1 << (5'd28 - iter));
    wire [31:0] next_x = circular ? (plus ? x - shift_y : x + shift_y) : x;
    wire [31:0] next_y = plus ? y + shift_x : y - shift_x;
    wire [31:0] next_z = plus ? z - step_angle : z + step_angle;

    // Q4.28 to Q2.16 with rounding and saturation
    wire [31:0] entry_value = (run == LAST_MATRIX_RUN) ? -temp[3] : next_y;
    wire [31:0] entry_pre = $signed(entry_value) >>> 11;
    wire [31:0] entry_round = entry_pre + 32'd1;
    wire [31:0] entry_half = $signed(entry_round) >>> 1;
    wire        entry_over = ~entry_half[31] & (entry_half[30:17] != 14'd0);
    wire        entry_under = entry_half[31] & (entry_half[30:17] != {14{1'b1}});
    wire [17:0] entry_sat = entry_over ? 18'h1ffff : (entry_under ? 18'h20000 : entry_half[17:0]);

    wire last_iter = (iter == 5'd27);
    wire last_run = matrix_mode ? (run == LAST_MATRIX_RUN) : (run == LAST_ANGLE_RUN);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            matrix_mode <= 1'b0;
            run <= 5'd0;
            iter <= 5'd0;
            wr_valid <= 1'b0;
            wr_index <= 4'd0;
            wr_data <= 18'd0;
        end else begin
            wr_valid <= 1'b0;
            case (state)
                ST_IDLE: begin
                    run <= 5'd0;
                    if (start_matrix) begin
                        matrix_mode <= 1'b1;
                        state <= ST_SETUP;
                    end else if (start_angles) begin
                        matrix_mode <= 1'b0;
                        state <= ST_SETUP;
                    end
                end
                ST_SETUP: begin
                    iter <= 5'd0;
                    if (run == LAST_MATRIX_RUN && matrix_mode) begin
                        wr_valid <= 1'b1;
                        wr_index <= 4'd6;
                        wr_data <= entry_sat;
                        state <= ST_IDLE;
                    end else begin
                        state <= ST_PREP;
                    end
                end
                ST_PREP: begin
                    state <= ST_ITER;
                end
                default: begin
                    iter <= iter + 5'd1;
                    if (last_iter) begin
                        if (matrix_mode && run_writes) begin
                            wr_valid <= 1'b1;
                            wr_index <= run_output;
                            wr_data <= entry_sat;
                        end
                        run <= run + 5'd1;
                        state <= last_run ? ST_IDLE : ST_SETUP;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            ST_SETUP: begin
                kind <= run_kind;
                fold <= run_fold;
                x <= run_x;
                y <= keep_y ? y : run_y;
                z <= run_z;
            end
            ST_PREP: begin
                if (kind == KIND_VEC && x[31]) begin
                    x <= -x;
                    y <= -y;
                    z <= y[31] ? -PI : PI;
                end else if (fold && $signed(z) > $signed(HALF_PI)) begin
                    x <= -x;
                    z <= z - PI;
                end else if (fold && $signed(z) < -$signed(HALF_PI)) begin
                    x <= -x;
                    z <= z + PI;
                end
            end
            ST_ITER: begin
                x <= next_x;
                y <= next_y;
                z <= next_z;
                if (last_iter && matrix_mode && run < 5'd3) begin
                    temp[2*run] <= next_x;
                    temp[2*run+1] <= next_y;
                end
                if (last_iter && matrix_mode && run == 5'd3)
                    temp[6] <= next_y;
                if (last_iter && matrix_mode && run == 5'd4)
                    temp[7] <= next_y;
                if (last_iter && !matrix_mode && run == 5'd0) begin
                    temp[0] <= next_x;
                    yaw <= next_z;
                end
                if (last_iter && !matrix_mode && run == 5'd1)
                    temp[1] <= next_x;
                if (last_iter && !matrix_mode && run == 5'd2)
                    pitch <= next_z;
                if (last_iter && !matrix_mode && run == 5'd3)
                    roll <= next_z;
            end
            default: begin
            end
        endcase
    end

endmodule

module pte_lm_seq #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         clk_solve,
    input  wire         rst_n,
    // configuration and commands
    input  wire         enable,
    input  wire         model_valid,
    input  wire         load_pose,
    input  wire [191:0] init_pose,
    input  wire [9:0]   num_samples,
    input  wire [7:0]   max_iter,
    input  wire [31:0]  near_z,
    input  wire [31:0]  step_limit,
    input  wire [31:0]  fit_limit,
    input  wire [31:0]  lambda_cfg,
    input  wire [31:0]  pivot_floor,
    // status
    output wire         engine_idle,
    output wire [2:0]   engine_state,
    output wire         pose_loaded,
    output wire [31:0]  last_status,
    output wire [47:0]  last_cost,
    output wire [31:0]  perf_transform,
    output wire [31:0]  perf_iteration,
    output wire [31:0]  perf_sample_span,
    output wire [31:0]  windows_done,
    // window input and transform
    output wire         accept_window,
    output wire         take_beats,
    input  wire         edge_ready,
    input  wire         beat_valid,
    input  wire         beat_first,
    output wire         dt_start,
    input  wire         dt_busy,
    input  wire         dt_done,
    output wire         sel_dt,
    // clock gate enables
    output wire         en_dt,
    output wire         en_proj,
    output wire         en_jac,
    output wire         en_solve,
    // sample issue and pose
    output wire         sample_valid,
    output wire [8:0]   sample_index,
    output wire [161:0] pose_r,
    output wire [95:0]  pose_t,
    output wire [4:0]   win_shift,
    // accumulator
    output wire         acc_clear,
    input  wire [9:0]   acc_rows,
    input  wire         acc_busy,
    input  wire [9:0]   acc_n_valid,
    input  wire [9:0]   acc_n_grad,
    output wire [4:0]   acc_rd_sel,
    input  wire [47:0]  acc_rd_data,
    input  wire [47:0]  col_exp,
    // pose output
    output wire         out_load,
    output wire [223:0] out_words,
    input  wire         out_busy
);

    localparam ENG_IDLE      = 3'd0;
    localparam ENG_WAIT      = 3'd1;
    localparam ENG_TRANSFORM = 3'd2;
    localparam ENG_ITERATE   = 3'd3;
    localparam ENG_OUTPUT    = 3'd4;
    localparam ENG_LOAD      = 3'd5;

    localparam P_RESTART    = 5'd0;
    localparam P_PASS_EN    = 5'd1;
    localparam P_CLEAR      = 5'd2;
    localparam P_ISSUE      = 5'd3;
    localparam P_DRAIN      = 5'd4;
    localparam P_COST       = 5'd5;
    localparam P_DECIDE     = 5'd6;
    localparam P_KEEP       = 5'd7;
    localparam P_ANGLES     = 5'd8;
    localparam P_NORM_GO    = 5'd9;
    localparam P_NORM_WAIT  = 5'd10;
    localparam P_SOLVE_GO   = 5'd11;
    localparam P_SOLVE_WAIT = 5'd12;
    localparam P_UPDATE_GO  = 5'd13;
    localparam P_UPDATE_WAIT = 5'd14;
    localparam P_FINISH     = 5'd15;
    localparam P_LOAD_T0    = 5'd16;
    localparam P_LOAD_T1    = 5'd17;
    localparam P_LOAD_T2    = 5'd18;
    localparam P_LOAD_GO    = 5'd19;
    localparam P_LOAD_WAIT  = 5'd20;

    localparam CMD_NORMALIZE = 3'd0;
    localparam CMD_SOLVE     = 3'd1;
    localparam CMD_UPDATE    = 3'd2;
    localparam CMD_KEEP      = 3'd3;
    localparam CMD_RESTART   = 3'd4;

    localparam STATUS_FIT        = 4'd1;
    localparam STATUS_STEP       = 4'd2;
    localparam STATUS_LIMIT      = 4'd3;
    localparam STATUS_LOSS_GRAD  = 4'd4;
    localparam STATUS_LOSS_PIVOT = 4'd5;

    localparam [3:0] INTERVAL = (28 + COLUMNS - 1) / COLUMNS;

    reg [2:0]  state;
    reg [4:0]  phase;
    reg        loaded;
    reg [15:0] damping;
    reg [7:0]  passes;
    reg [47:0] cost;
    reg [47:0] kept_cost;
    reg [9:0]  kept_valid;
    reg [3:0]  code;
    reg        ending;
    reg [4:0]  shift;
    reg [8:0]  index;
    reg [3:0]  interval;
    reg [31:0] transform_count;
    reg [31:0] iteration_count;
    reg [31:0] iteration_max;
    reg        iteration_running;
    reg [31:0] last_status_q;
    reg [47:0] last_cost_q;
    reg [31:0] perf_transform_q;
    reg [31:0] perf_iteration_q;
    reg [31:0] perf_span_q;
    reg [31:0] windows_q;

    assign engine_idle = (state == ENG_IDLE);
    assign engine_state = state;
    assign pose_loaded = loaded;
    assign last_status = last_status_q;
    assign last_cost = last_cost_q;
    assign perf_transform = perf_transform_q;
    assign perf_iteration = perf_iteration_q;
    assign perf_sample_span = perf_span_q;
    assign windows_done = windows_q;
    assign win_shift = shift;

    // window input and transform
    wire window_ok = enable & model_valid;
    assign accept_window = (state == ENG_WAIT) | (state == ENG_TRANSFORM);
    assign sel_dt = accept_window;
    // beats are taken in WAIT_WINDOW only while the window is allowed; a first beat once taken
    // starts the transform whatever ENABLE and MODEL_VALID hold, so no taken beat is dropped
    assign take_beats = ((state == ENG_WAIT) & window_ok) | (state == ENG_TRANSFORM);
    assign dt_start = (state == ENG_WAIT) & beat_valid & beat_first;

    // clock gate enables
    wire sample_phase = (state == ENG_ITERATE)
                      & ((phase == P_CLEAR) | (phase == P_ISSUE) | (phase == P_DRAIN));
    assign en_dt = accept_window | dt_busy;
    assign en_proj = sample_phase | ((state == ENG_ITERATE) & (phase == P_PASS_EN));
    assign en_jac = en_proj;
    assign en_solve = (state == ENG_LOAD) | ((state == ENG_ITERATE) & ~sample_phase);

    // sample issue
    wire [9:0] last_index = num_samples - 10'd1;
    assign sample_valid = (state == ENG_ITERATE) & (phase == P_ISSUE) & (interval == 4'd0);
    assign sample_index = index;
    assign acc_clear = (state == ENG_ITERATE) & (phase == P_CLEAR);
    wire first_issue = sample_valid & (index == 9'd0);
    wire final_issue = sample_valid & ({1'b0, index} == last_index);
    wire pass_drained = ({1'b0, acc_rows} == {1'b0, num_samples}) & ~acc_busy;

    // solver and CORDIC
    wire         solve_done;
    wire         solve_pivot_fail;
    wire         solve_step_small;
    wire [4:0]   solve_rd_sel;
    wire [161:0] kept_r;
    wire [95:0]  kept_t;
    wire         cordic_busy;
    wire         cordic_wr_valid;
    wire [3:0]   cordic_wr_index;
    wire [17:0]  cordic_wr_data;
    wire [95:0]  angles;

    reg       solve_start;
    reg [2:0] solve_cmd;
    always @(*) begin
        solve_start = 1'b0;
        solve_cmd = CMD_RESTART;
        if (state == ENG_ITERATE) begin
            case (phase)
                P_RESTART: solve_start = 1'b1;
                P_KEEP: begin
                    solve_start = 1'b1;
                    solve_cmd = CMD_KEEP;
                end
                P_NORM_GO: begin
                    solve_start = 1'b1;
                    solve_cmd = CMD_NORMALIZE;
                end
                P_SOLVE_GO: begin
                    solve_start = 1'b1;
                    solve_cmd = CMD_SOLVE;
                end
                P_UPDATE_GO: begin
                    solve_start = 1'b1;
                    solve_cmd = CMD_UPDATE;
                end
                default: solve_start = 1'b0;
            endcase
        end
    end

    assign acc_rd_sel = ((state == ENG_ITERATE) & (phase == P_COST)) ? 5'd27 : solve_rd_sel;

    // pose load: the translation first, then the matrix from the CORDIC
    wire        load_t = (state == ENG_LOAD) & (phase < P_LOAD_GO);
    wire        load_valid = load_t | cordic_wr_valid;
    wire [3:0]  load_index = load_t ? (4'd9 + {2'd0, phase[1:0]}) : cordic_wr_index;
    reg  [31:0] load_data;
    always @(*) begin
        if (load_t) begin
            case (phase)
                P_LOAD_T0: load_data = init_pose[127:96];
                P_LOAD_T1: load_data = init_pose[159:128];
                default: load_data = init_pose[191:160];
            endcase
        end else begin
            load_data = {{14{cordic_wr_data[17]}}, cordic_wr_data};
        end
    end

    pte_solve u_solve (
        .clk         (clk_solve),
        .rst_n       (rst_n),
        .start       (solve_start),
        .cmd         (solve_cmd),
        .done        (solve_done),
        .pivot_fail  (solve_pivot_fail),
        .step_small  (solve_step_small),
        .damping     (damping),
        .pivot_floor (pivot_floor[15:0]),
        .step_limit  (step_limit),
        .col_exp     (col_exp),
        .acc_rd_sel  (solve_rd_sel),
        .acc_rd_data (acc_rd_data),
        .load_valid  (load_valid),
        .load_index  (load_index),
        .load_data   (load_data),
        .kept_r      (kept_r),
        .kept_t      (kept_t),
        .pose_r      (pose_r),
        .pose_t      (pose_t)
    );

    pte_cordic u_cordic (
        .clk          (clk),
        .rst_n        (rst_n),
        .start_matrix ((state == ENG_LOAD) & (phase == P_LOAD_GO)),
        .start_angles ((state == ENG_ITERATE) & (phase == P_ANGLES)),
        .angles_in    (init_pose[95:0]),
        .matrix_in    (kept_r),
        .busy         (cordic_busy),
        .wr_valid     (cordic_wr_valid),
        .wr_index     (cordic_wr_index),
        .wr_data      (cordic_wr_data),
        .angles_out   (angles)
    );

    // fit threshold: FIT_LIMIT times SAMPLES, two stages
    reg [36:0] threshold_low;
    reg [36:0] threshold_high;
    reg [47:0] threshold;
    always @(posedge clk) begin
        threshold_low <= fit_limit * {27'd0, num_samples[4:0]};
        threshold_high <= fit_limit * {27'd0, num_samples[9:5]};
        threshold <= {11'd0, threshold_low} + {6'd0, threshold_high, 5'd0};
    end

    // window shift from the integer part of tz
    wire [23:0] tz_whole = kept_t[95:72];
    reg  [4:0]  tz_log;
    integer bit_index;
    always @(*) begin
        tz_log = 5'd0;
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin
            if (tz_whole[bit_index])
                tz_log = bit_index[4:0];
        end
        if (tz_whole[23])
            tz_log = 5'd0;
    end

    // pass decision
    wire        first_pass = (passes == 8'd0);
    wire        accept = first_pass | (cost < kept_cost);
    wire [7:0]  passes_next = passes + 8'd1;
    wire        fit = accept & (acc_n_valid >= 10'd6) & (cost <= threshold);
    wire        grad_loss = accept & ~fit & (acc_n_grad < 10'd6);
    wire        limit = ~fit & ~grad_loss & (passes_next >= max_iter);
    wire [30:0] damping_up = {15'd0, damping} << lambda_cfg[19:16];
    wire [15:0] damping_down = damping >> lambda_cfg[23:20];
    wire [15:0] damping_start = (lambda_cfg[15:0] == 16'd0) ? 16'd1 : lambda_cfg[15:0];

    wire [31:0] status_word = {6'd0, kept_valid, passes, 4'd0, code};
    wire [31:0] iteration_final = (iteration_count > iteration_max) ? iteration_count : iteration_max;
    assign out_load = (state == ENG_OUTPUT) & ~out_busy;
    assign out_words = {status_word, kept_t, angles};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ENG_IDLE;
            phase <= P_RESTART;
            loaded <= 1'b0;
            damping <= 16'd1;
            passes <= 8'd0;
            cost <= 48'd0;
            kept_cost <= 48'd0;
            kept_valid <= 10'd0;
            code <= 4'd0;
            ending <= 1'b0;
            shift <= 5'd0;
            index <= 9'd0;
            interval <= 4'd0;
        end else begin
            case (state)
                ENG_IDLE: begin
                    if (load_pose) begin
                        state <= ENG_LOAD;
                        phase <= P_LOAD_T0;
                    end else if (window_ok & loaded) begin
                        state <= ENG_WAIT;
                    end
                end
                ENG_LOAD: begin
                    case (phase)
                        P_LOAD_T0: phase <= P_LOAD_T1;
                        P_LOAD_T1: phase <= P_LOAD_T2;
                        P_LOAD_T2: phase <= P_LOAD_GO;
                        P_LOAD_GO: phase <= P_LOAD_WAIT;
                        default: begin
                            if (!cordic_busy) begin
                                loaded <= 1'b1;
                                state <= ENG_IDLE;
                            end
                        end
                    endcase
                end
                ENG_WAIT: begin
                    // leave for IDLE only once edge_ready is low, so that no beat is in flight
                    if (dt_start) begin
                        state <= ENG_TRANSFORM;
                        shift <= tz_log;
                    end else if (!window_ok & !edge_ready) begin
                        state <= ENG_IDLE;
                    end
                end
                ENG_TRANSFORM: begin
                    if (dt_done) begin
                        state <= ENG_ITERATE;
                        phase <= P_RESTART;
                        damping <= damping_start;
                        passes <= 8'd0;
                    end
                end
                ENG_OUTPUT: begin
                    if (!out_busy)
                        state <= window_ok ? ENG_WAIT : ENG_IDLE;
                end
                ENG_ITERATE: begin
                    case (phase)
                        P_RESTART: phase <= P_PASS_EN;
                        P_PASS_EN: phase <= P_CLEAR;
                        P_CLEAR: begin
                            phase <= P_ISSUE;
                            index <= 9'd0;
                            interval <= 4'd0;
                        end
                        P_ISSUE: begin
                            if (sample_valid) begin
                                index <= index + 9'd1;
                                interval <= INTERVAL - 4'd1;
                                if (final_issue)
                                    phase <= P_DRAIN;
                            end else begin
                                interval <= interval - 4'd1;
                            end
                        end
                        P_DRAIN: begin
                            if (pass_drained)
                                phase <= P_COST;
                        end
                        P_COST: begin
                            cost <= acc_rd_data;
                            phase <= P_DECIDE;
                        end
                        P_DECIDE: begin
                            passes <= passes_next;
                            ending <= fit | grad_loss | limit;
                            if (fit)
                                code <= STATUS_FIT;
                            else if (grad_loss)
                                code <= STATUS_LOSS_GRAD;
                            else
                                code <= STATUS_LIMIT;
                            if (accept) begin
                                kept_cost <= cost;
                                kept_valid <= acc_n_valid;
                                if (!first_pass)
                                    damping <= (damping_down == 16'd0) ? 16'd1 : damping_down;
                                phase <= P_KEEP;
                            end else begin
                                damping <= (damping_up[30:16] != 15'd0) ? 16'hffff : damping_up[15:0];
                                phase <= limit ? P_FINISH : P_SOLVE_GO;
                            end
                        end
                        P_KEEP: phase <= P_ANGLES;
                        P_ANGLES: phase <= ending ? P_FINISH : P_NORM_GO;
                        P_NORM_GO: phase <= P_NORM_WAIT;
                        P_NORM_WAIT: begin
                            if (solve_done)
                                phase <= P_SOLVE_GO;
                        end
                        P_SOLVE_GO: phase <= P_SOLVE_WAIT;
                        P_SOLVE_WAIT: begin
                            if (solve_done) begin
                                if (solve_pivot_fail) begin
                                    code <= STATUS_LOSS_PIVOT;
                                    phase <= P_FINISH;
                                end else if (solve_step_small) begin
                                    code <= STATUS_STEP;
                                    phase <= P_FINISH;
                                end else begin
                                    phase <= P_UPDATE_GO;
                                end
                            end
                        end
                        P_UPDATE_GO: phase <= P_UPDATE_WAIT;
                        P_UPDATE_WAIT: begin
                            if (solve_done)
                                phase <= P_PASS_EN;
                        end
                        default: begin
                            if (!cordic_busy)
                                state <= ENG_OUTPUT;
                        end
                    endcase
                end
                default: state <= ENG_IDLE;
            endcase
        end
    end

    // counters and published figures
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_count <= 32'd0;
            iteration_count <= 32'd0;
            iteration_max <= 32'd0;
            iteration_running <= 1'b0;
            last_status_q <= 32'd0;
            last_cost_q <= 48'd0;
            perf_transform_q <= 32'd0;
            perf_iteration_q <= 32'd0;
            perf_span_q <= 32'd0;
            windows_q <= 32'd0;
        end else begin
            if (dt_start)
                transform_count <= 32'd1;
            else if (state == ENG_TRANSFORM)
                transform_count <= transform_count + 32'd1;
            if (state == ENG_TRANSFORM && dt_done)
                perf_transform_q <= transform_count;

            if (first_issue) begin
                iteration_count <= 32'd1;
                iteration_running <= 1'b1;
                if (iteration_running && iteration_count > iteration_max)
                    iteration_max <= iteration_count;
            end else if (iteration_running) begin
                iteration_count <= iteration_count + 32'd1;
            end
            if (final_issue)
                perf_span_q <= first_issue ? 32'd0 : iteration_count;

            if (out_load) begin
                iteration_running <= 1'b0;
                iteration_max <= 32'd0;
                perf_iteration_q <= iteration_final;
                last_status_q <= status_word;
                last_cost_q <= kept_cost;
                windows_q <= windows_q + 32'd1;
            end
        end
    end

endmodule

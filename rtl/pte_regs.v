module pte_regs (
    input  wire         clk,
    input  wire         rst_n,
    // host command from the crossing
    input  wire         cmd,
    input  wire         cmd_write,
    input  wire [12:0]  cmd_addr,
    input  wire [31:0]  cmd_wdata,
    output wire         done,
    output wire [31:0]  rdata,
    output wire         error,
    // model memory access by the host
    output wire         model_req,
    output wire         model_we,
    output wire         model_sel_b,
    output wire [8:0]   model_addr,
    output wire [31:0]  model_wdata,
    input  wire [31:0]  model_rdata,
    // control and configuration to the sequencer
    output wire         enable,
    output wire         model_valid,
    output wire         load_pose,
    output wire [191:0] init_pose,
    output wire [9:0]   num_samples,
    output wire [7:0]   max_iter,
    output wire [15:0]  focal,
    output wire [15:0]  center_x,
    output wire [15:0]  center_y,
    output wire [31:0]  near_z,
    output wire [31:0]  step_limit,
    output wire [31:0]  fit_limit,
    output wire [31:0]  lambda_cfg,
    output wire [31:0]  pivot_floor,
    // status from the sequencer
    input  wire         engine_idle,
    input  wire [2:0]   engine_state,
    input  wire         pose_loaded,
    input  wire [31:0]  last_status,
    input  wire [47:0]  last_cost,
    input  wire [31:0]  perf_transform,
    input  wire [31:0]  perf_iteration,
    input  wire [31:0]  perf_sample_span,
    input  wire [31:0]  windows_done,
    input  wire [15:0]  framing_errors
);

    localparam [4:0] R_ID          = 5'd0;
    localparam [4:0] R_CTRL        = 5'd1;
    localparam [4:0] R_STATUS      = 5'd2;
    localparam [4:0] R_COMMAND     = 5'd3;
    localparam [4:0] R_POSE0       = 5'd4;
    localparam [4:0] R_POSE1       = 5'd5;
    localparam [4:0] R_POSE2       = 5'd6;
    localparam [4:0] R_POSE3       = 5'd7;
    localparam [4:0] R_POSE4       = 5'd8;
    localparam [4:0] R_POSE5       = 5'd9;
    localparam [4:0] R_SAMPLES     = 5'd12;
    localparam [4:0] R_MAX_ITER    = 5'd13;
    localparam [4:0] R_FOCAL       = 5'd14;
    localparam [4:0] R_CENTER      = 5'd15;
    localparam [4:0] R_NEAR_Z      = 5'd16;
    localparam [4:0] R_STEP_LIMIT  = 5'd17;
    localparam [4:0] R_FIT_LIMIT   = 5'd18;
    localparam [4:0] R_LAMBDA      = 5'd19;
    localparam [4:0] R_PIVOT_FLOOR = 5'd20;
    localparam [4:0] R_LAST_STATUS = 5'd24;
    localparam [4:0] R_COST_LO     = 5'd25;
    localparam [4:0] R_COST_HI     = 5'd26;
    localparam [4:0] R_PERF_DT     = 5'd27;
    localparam [4:0] R_PERF_ITER   = 5'd28;
    localparam [4:0] R_PERF_SPAN   = 5'd29;
    localparam [4:0] R_WINDOWS     = 5'd30;
    localparam [4:0] R_FRAMING     = 5'd31;

    localparam [9:0]  SAMPLES_RESET     = 10'd512;
    localparam [7:0]  MAX_ITER_RESET    = 8'd10;
    localparam [15:0] FOCAL_RESET       = 16'h0800;
    localparam [31:0] CENTER_RESET      = 32'h3F80_3F80;
    localparam [31:0] NEAR_Z_RESET      = 32'h0000_1000;
    localparam [31:0] STEP_LIMIT_RESET  = 32'h0010_0100;
    localparam [31:0] FIT_LIMIT_RESET   = 32'h0000_0004;
    localparam [23:0] LAMBDA_RESET      = 24'h12_0020;
    localparam [15:0] PIVOT_FLOOR_RESET = 16'h0010;

    // decode
    wire       in_model;
    wire       in_page;
    wire [4:0] index;
    wire       model_free;
    wire       model_go;

    assign in_model = ~cmd_addr[12];
    assign in_page = cmd_addr[12] & (cmd_addr[11:7] == 5'd0);
    assign index = cmd_addr[6:2];
    assign model_free = ~enable & engine_idle;
    assign model_go = cmd & in_model & model_free;

    // host-visible registers
    reg         enable_q;
    reg         model_valid_q;
    reg  [191:0] pose_q;
    reg  [9:0]  samples_q;
    reg  [7:0]  max_iter_q;
    reg  [15:0] focal_q;
    reg  [31:0] center_q;
    reg  [31:0] near_z_q;
    reg  [31:0] step_limit_q;
    reg  [31:0] fit_limit_q;
    reg  [23:0] lambda_q;
    reg  [15:0] pivot_floor_q;
    reg  [15:0] cost_hi_q;

    // register read and access check
    reg  [31:0] reg_value;
    reg         refused;

    wire samples_bad;
    wire max_iter_bad;

    assign samples_bad = (cmd_wdata == 32'd0) | (cmd_wdata > 32'd512);
    assign max_iter_bad = (cmd_wdata == 32'd0) | (cmd_wdata > 32'd255);

    always @(*) begin
        reg_value = 32'd0;
        refused = 1'b0;
        case (index)
            R_ID: begin
                reg_value = 32'h4B50_5445;
                refused = cmd_write;
            end
            R_CTRL: reg_value = {30'd0, model_valid_q, enable_q};
            R_STATUS: begin
                reg_value = {26'd0, engine_idle, pose_loaded, model_valid_q, engine_state};
                refused = cmd_write;
            end
            R_COMMAND: refused = cmd_write & cmd_wdata[0] & ~engine_idle;
            R_POSE0: reg_value = pose_q[31:0];
            R_POSE1: reg_value = pose_q[63:32];
            R_POSE2: reg_value = pose_q[95:64];
            R_POSE3: reg_value = pose_q[127:96];
            R_POSE4: reg_value = pose_q[159:128];
            R_POSE5: reg_value = pose_q[191:160];
            R_SAMPLES: begin
                reg_value = {22'd0, samples_q};
                refused = cmd_write & samples_bad;
            end
            R_MAX_ITER: begin
                reg_value = {24'd0, max_iter_q};
                refused = cmd_write & max_iter_bad;
            end
            R_FOCAL: reg_value = {16'd0, focal_q};
            R_CENTER: reg_value = center_q;
            R_NEAR_Z: reg_value = near_z_q;
            R_STEP_LIMIT: reg_value = step_limit_q;
            R_FIT_LIMIT: reg_value = fit_limit_q;
            R_LAMBDA: reg_value = {8'd0, lambda_q};
            R_PIVOT_FLOOR: reg_value = {16'd0, pivot_floor_q};
            R_LAST_STATUS: begin
                reg_value = last_status;
                refused = cmd_write;
            end
            R_COST_LO: begin
                reg_value = last_cost[31:0];
                refused = cmd_write;
            end
            R_COST_HI: begin
                reg_value = {16'd0, cost_hi_q};
                refused = cmd_write;
            end
            R_PERF_DT: begin
                reg_value = perf_transform;
                refused = cmd_write;
            end
            R_PERF_ITER: begin
                reg_value = perf_iteration;
                refused = cmd_write;
            end
            R_PERF_SPAN: begin
                reg_value = perf_sample_span;
                refused = cmd_write;
            end
            R_WINDOWS: begin
                reg_value = windows_done;
                refused = cmd_write;
            end
            R_FRAMING: begin
                reg_value = {16'd0, framing_errors};
                refused = cmd_write;
            end
            default: refused = 1'b1;
        endcase
    end

    wire page_error;
    wire fault;
    wire page_write;
    wire page_read;

    assign page_error = ~in_page | refused;
    assign fault = in_model ? ~model_free : page_error;
    assign page_write = cmd & cmd_write & ~in_model & ~page_error;
    assign page_read = cmd & ~cmd_write & ~in_model & ~page_error;

    // register writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            model_valid_q <= 1'b0;
            pose_q <= 192'd0;
            samples_q <= SAMPLES_RESET;
            max_iter_q <= MAX_ITER_RESET;
            focal_q <= FOCAL_RESET;
            center_q <= CENTER_RESET;
            near_z_q <= NEAR_Z_RESET;
            step_limit_q <= STEP_LIMIT_RESET;
            fit_limit_q <= FIT_LIMIT_RESET;
            lambda_q <= LAMBDA_RESET;
            pivot_floor_q <= PIVOT_FLOOR_RESET;
            cost_hi_q <= 16'd0;
        end else begin
            if (page_write) begin
                case (index)
                    R_CTRL: begin
                        enable_q <= cmd_wdata[0];
                        model_valid_q <= cmd_wdata[1];
                    end
                    R_POSE0: pose_q[31:0] <= cmd_wdata;
                    R_POSE1: pose_q[63:32] <= cmd_wdata;
                    R_POSE2: pose_q[95:64] <= cmd_wdata;
                    R_POSE3: pose_q[127:96] <= cmd_wdata;
                    R_POSE4: pose_q[159:128] <= cmd_wdata;
                    R_POSE5: pose_q[191:160] <= cmd_wdata;
                    R_SAMPLES: samples_q <= cmd_wdata[9:0];
                    R_MAX_ITER: max_iter_q <= cmd_wdata[7:0];
                    R_FOCAL: focal_q <= cmd_wdata[15:0];
                    R_CENTER: center_q <= cmd_wdata;
                    R_NEAR_Z: near_z_q <= cmd_wdata;
                    R_STEP_LIMIT: step_limit_q <= cmd_wdata;
                    R_FIT_LIMIT: fit_limit_q <= cmd_wdata;
                    R_LAMBDA: lambda_q <= cmd_wdata[23:0];
                    R_PIVOT_FLOOR: pivot_floor_q <= cmd_wdata[15:0];
                    default: ;
                endcase
            end

            // the high half of the cost is kept as the low half is read, so the pair is one value
            if (page_read && index == R_COST_LO)
                cost_hi_q <= last_cost[47:32];
        end
    end

    // pose load
    reg         load_pose_q;
    reg [191:0] pose_held;

    wire load_now;

    assign load_now = page_write & (index == R_COMMAND) & cmd_wdata[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pose_q <= 1'b0;
            pose_held <= 192'd0;
        end else begin
            load_pose_q <= load_now;
            if (load_now)
                pose_held <= pose_q;
        end
    end

    // the engine's copy of the configuration follows the registers only in IDLE and
    // WAIT_WINDOW, so a write during a window applies from the next window on
    reg  [9:0]  samples_w;
    reg  [7:0]  max_iter_w;
    reg  [15:0] focal_w;
    reg  [31:0] center_w;
    reg  [31:0] near_z_w;
    reg  [31:0] step_limit_w;
    reg  [31:0] fit_limit_w;
    reg  [23:0] lambda_w;
    reg  [15:0] pivot_floor_w;

    wire follow;

    assign follow = (engine_state == 3'd0) | (engine_state == 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            samples_w <= SAMPLES_RESET;
            max_iter_w <= MAX_ITER_RESET;
            focal_w <= FOCAL_RESET;
            center_w <= CENTER_RESET;
            near_z_w <= NEAR_Z_RESET;
            step_limit_w <= STEP_LIMIT_RESET;
            fit_limit_w <= FIT_LIMIT_RESET;
            lambda_w <= LAMBDA_RESET;
            pivot_floor_w <= PIVOT_FLOOR_RESET;
        end else if (follow) begin
            samples_w <= samples_q;
            max_iter_w <= max_iter_q;
            focal_w <= focal_q;
            center_w <= center_q;
            near_z_w <= near_z_q;
            step_limit_w <= step_limit_q;
            fit_limit_w <= fit_limit_q;
            lambda_w <= lambda_q;
            pivot_floor_w <= pivot_floor_q;
        end
    end

    // model memory access
    reg         model_req_q;
    reg         model_we_q;
    reg         model_sel_b_q;
    reg  [8:0]  model_addr_q;
    reg  [31:0] model_wdata_q;
    reg         read_capture;
    reg         read_done;
    reg  [31:0] model_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_req_q <= 1'b0;
            read_capture <= 1'b0;
            read_done <= 1'b0;
        end else begin
            model_req_q <= model_go;
            read_capture <= model_req_q & ~model_we_q;
            read_done <= read_capture;
        end
    end

    always @(posedge clk) begin
        if (model_go) begin
            model_we_q <= cmd_write;
            model_sel_b_q <= cmd_addr[11];
            model_addr_q <= cmd_addr[10:2];
            model_wdata_q <= cmd_wdata;
        end
        if (read_capture)
            model_word <= model_rdata;
    end

    // registers answer at once, a model write after one cycle and a model read after three
    assign done = (cmd & ~model_go) | (model_req_q & model_we_q) | read_done;
    assign error = cmd & fault;
    assign rdata = read_done ? model_word : reg_value;

    assign model_req = model_req_q;
    assign model_we = model_we_q;
    assign model_sel_b = model_sel_b_q;
    assign model_addr = model_addr_q;
    assign model_wdata = model_wdata_q;

    assign enable = enable_q;
    assign model_valid = model_valid_q;
    assign load_pose = load_pose_q;
    assign init_pose = pose_held;
    assign num_samples = samples_w;
    assign max_iter = max_iter_w;
    assign focal = focal_w;
    assign center_x = center_w[15:0];
    assign center_y = center_w[31:16];
    assign near_z = near_z_w;
    assign step_limit = step_limit_w;
    assign fit_limit = fit_limit_w;
    assign lambda_cfg = {8'd0, lambda_w};
    assign pivot_floor = {16'd0, pivot_floor_w};

endmodule

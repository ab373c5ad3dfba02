`timescale 1ns/1ps

module host_tb;

    int unsigned seed = 1;
    int errors = 0;
    int checks = 0;
    realtime clk_half = 6.0;
    realtime hclk_half = 10.0;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    // bus
    logic        hsel = 1'b0;
    logic [12:0] haddr = 13'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    wire         hready;
    wire         hreadyout;
    wire [31:0]  hrdata;
    wire         hresp;

    // host interface under test
    wire        h_req;
    wire        h_write;
    wire [12:0] h_addr;
    wire [31:0] h_wdata;
    wire        h_ack;
    wire [31:0] h_rdata;
    wire        h_error;
    wire        h_core_down;
    wire        core_rst_n;

    pte_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    pte_ahb_slave u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp),
        .req       (h_req),
        .req_write (h_write),
        .req_addr  (h_addr),
        .req_wdata (h_wdata),
        .ack       (h_ack),
        .ack_rdata (h_rdata),
        .ack_error (h_error),
        .core_down (h_core_down)
    );

    wire        c_cmd;
    wire        c_write;
    wire [12:0] c_addr;
    wire [31:0] c_wdata;
    wire        c_done;
    wire [31:0] c_rdata;
    wire        c_error;

    pte_host_cdc u_cdc (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .rst_n_raw   (rst_n),
        .test_mode   (1'b0),
        .h_req       (h_req),
        .h_write     (h_write),
        .h_addr      (h_addr),
        .h_wdata     (h_wdata),
        .h_ack       (h_ack),
        .h_rdata     (h_rdata),
        .h_error     (h_error),
        .h_core_down (h_core_down),
        .c_cmd       (c_cmd),
        .c_write     (c_write),
        .c_addr      (c_addr),
        .c_wdata     (c_wdata),
        .c_done      (c_done),
        .c_rdata     (c_rdata),
        .c_error     (c_error)
    );

    wire         model_req;
    wire         model_we;
    wire         model_sel_b;
    wire [8:0]   model_addr;
    wire [31:0]  model_wdata;
    wire [31:0]  model_rdata;
    wire         enable;
    wire         model_valid;
    wire         load_pose;
    wire [191:0] init_pose;
    wire [9:0]   num_samples;
    wire [7:0]   max_iter;
`ifdef STEPPING_C1
    wire [7:0]   min_iter;
`endif
    wire [15:0]  focal;
    wire [15:0]  center_x;
    wire [15:0]  center_y;
    wire [31:0]  near_z;
    wire [31:0]  step_limit;
    wire [31:0]  fit_limit;
    wire [31:0]  lambda_cfg;
    wire [31:0]  pivot_floor;

    // sequencer stand-in state
    logic [2:0]  engine_state;
    logic        pose_loaded;
    logic [31:0] last_status = 32'h0007_0301;
    logic [47:0] last_cost = 48'h1234_5678_9ABC;
    logic [31:0] perf_transform = 32'd33891;
    logic [31:0] perf_iteration = 32'd2577;
    logic [31:0] perf_sample_span = 32'd2044;
    logic [31:0] windows_done = 32'd17;
    logic [15:0] framing_errors = 16'd3;
    wire         engine_idle = (engine_state == 3'd0);

    pte_regs u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cmd              (c_cmd),
        .cmd_write        (c_write),
        .cmd_addr         (c_addr),
        .cmd_wdata        (c_wdata),
        .done             (c_done),
        .rdata            (c_rdata),
        .error            (c_error),
        .model_req        (model_req),
        .model_we         (model_we),
        .model_sel_b      (model_sel_b),
        .model_addr       (model_addr),
        .model_wdata      (model_wdata),
        .model_rdata      (model_rdata),
        .enable           (enable),
        .model_valid      (model_valid),
        .load_pose        (load_pose),
        .init_pose        (init_pose),
        .num_samples      (num_samples),
        .max_iter         (max_iter),
`ifdef STEPPING_C1
        .min_iter         (min_iter),
`endif
        .focal            (focal),
        .center_x         (center_x),
        .center_y         (center_y),
        .near_z           (near_z),
        .step_limit       (step_limit),
        .fit_limit        (fit_limit),
        .lambda_cfg       (lambda_cfg),
        .pivot_floor      (pivot_floor),
        .engine_idle      (engine_idle),
        .engine_state     (engine_state),
        .pose_loaded      (pose_loaded),
        .last_status      (last_status),
        .last_cost        (last_cost),
        .perf_transform   (perf_transform),
        .perf_iteration   (perf_iteration),
        .perf_sample_span (perf_sample_span),
        .windows_done     (windows_done),
        .framing_errors   (framing_errors)
    );

    // model memories, wired as at the top with the projection idle
    wire [31:0] model_a_dout;
    wire [31:0] model_b_dout;
    wire        host_a = model_req & ~model_sel_b;
    wire        host_b = model_req & model_sel_b;

    assign model_rdata = model_sel_b ? model_b_dout : model_a_dout;

    pte_sram_512x32 u_model_a (
        .clk   (clk),
        .csb   (model_req ? ~host_a : 1'b1),
        .web   (~(host_a & model_we)),
        .wmask (4'hf),
        .addr  (model_req ? model_addr : 9'd0),
        .din   (model_wdata),
        .dout  (model_a_dout)
    );

    pte_sram_512x32 u_model_b (
        .clk   (clk),
        .csb   (model_req ? ~host_b : 1'b1),
        .web   (~(host_b & model_we)),
        .wmask (4'hf),
        .addr  (model_req ? model_addr : 9'd0),
        .din   (model_wdata),
        .dout  (model_b_dout)
    );

    // clocks
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        if ($test$plusargs("clk_ps")) begin
            int clk_ps;
            void'($value$plusargs("clk_ps=%d", clk_ps));
            clk_half = clk_ps / 2000.0;
        end
        #(($urandom % 1000) / 100.0);
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        if ($test$plusargs("hclk_ps")) begin
            int hclk_ps;
            void'($value$plusargs("hclk_ps=%d", hclk_ps));
            hclk_half = hclk_ps / 2000.0;
        end
        #(($urandom % 2000) / 100.0);
        forever #(hclk_half) hclk = ~hclk;
    end

    // sequencer stand-in
    logic        window_go = 1'b0;
    int          load_cycles = 24;
    int          window_cycles = 60;
    logic [31:0] phase_count;
    logic [191:0] pose_taken;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            engine_state <= 3'd0;
            pose_loaded <= 1'b0;
            phase_count <= 32'd0;
        end else begin
            case (engine_state)
                3'd0: begin
                    if (load_pose) begin
                        engine_state <= 3'd5;
                        phase_count <= load_cycles;
                    end else if (enable && model_valid && pose_loaded) begin
                        engine_state <= 3'd1;
                    end
                end
                3'd1: begin
                    if (!enable) begin
                        engine_state <= 3'd0;
                    end else if (window_go) begin
                        engine_state <= 3'd2;
                        phase_count <= window_cycles;
                    end
                end
                3'd2: begin
                    phase_count <= phase_count - 32'd1;
                    if (phase_count == 32'd0) begin
                        engine_state <= 3'd3;
                        phase_count <= window_cycles;
                    end
                end
                3'd3: begin
                    phase_count <= phase_count - 32'd1;
                    if (phase_count == 32'd0)
                        engine_state <= 3'd4;
                end
                3'd4: begin
                    engine_state <= enable ? 3'd1 : 3'd0;
                end
                3'd5: begin
                    phase_count <= phase_count - 32'd1;
                    if (phase_count == 32'd0) begin
                        engine_state <= 3'd0;
                        pose_loaded <= 1'b1;
                    end
                end
                default: engine_state <= 3'd0;
            endcase
        end
    end

    // load_pose is one cycle and carries the pose held at the command
    logic load_pose_last = 1'b0;
    int   load_pulses = 0;

    always @(posedge clk) begin
        if (load_pose) begin
            load_pulses++;
            pose_taken <= init_pose;
            if (load_pose_last)
                fail("load_pose longer than one cycle");
        end
        load_pose_last <= load_pose;
    end

    // configuration seen by the engine is frozen outside IDLE and WAIT_WINDOW
    logic [255:0] cfg_now;
    logic [255:0] cfg_regs;
    logic [255:0] cfg_before;
    logic [255:0] regs_before;
    logic [2:0]   state_before = 3'd0;
    logic         cfg_armed = 1'b0;

`ifdef STEPPING_C1
    assign cfg_now = {min_iter, num_samples, max_iter, focal, center_y, center_x, near_z, step_limit, fit_limit, lambda_cfg,
                      pivot_floor, 6'd0};
    assign cfg_regs = {u_regs.min_iter_q, u_regs.samples_q, u_regs.max_iter_q, u_regs.focal_q, u_regs.center_q, u_regs.near_z_q,
                       u_regs.step_limit_q, u_regs.fit_limit_q, 8'd0, u_regs.lambda_q, 16'd0, u_regs.pivot_floor_q, 6'd0};
`else
    assign cfg_now = {num_samples, max_iter, focal, center_y, center_x, near_z, step_limit, fit_limit, lambda_cfg, pivot_floor, 6'd0};
    assign cfg_regs = {u_regs.samples_q, u_regs.max_iter_q, u_regs.focal_q, u_regs.center_q, u_regs.near_z_q, u_regs.step_limit_q,
                       u_regs.fit_limit_q, 8'd0, u_regs.lambda_q, 16'd0, u_regs.pivot_floor_q, 6'd0};
`endif

    always @(negedge clk) begin
        if (cfg_armed && core_rst_n) begin
            if (state_before == 3'd0 || state_before == 3'd1) begin
                if (cfg_now !== regs_before)
                    fail("working configuration did not follow the registers");
            end else if (cfg_now !== cfg_before) begin
                fail("working configuration changed during a window");
            end
        end
        cfg_armed <= core_rst_n;
        cfg_before <= cfg_now;
        regs_before <= cfg_regs;
        state_before <= engine_state;
    end

    task automatic fail(input string what);
        errors++;
        $display("FAIL %0t: %s", $realtime, what);
    endtask

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok)
            fail(what);
    endtask

    // interconnect: hready comes from the slave of the data phase
    logic mux_ours = 1'b1;
    logic other_busy = 1'b0;
    int   other_wait = 0;
    wire  other_ready = !other_busy || (other_wait == 0);

    assign hready = mux_ours ? hreadyout : other_ready;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            mux_ours <= 1'b1;
            other_busy <= 1'b0;
            other_wait <= 0;
        end else if (hready) begin
            mux_ours <= hsel;
            other_busy <= !hsel && htrans[1];
            other_wait <= $urandom % 4;
        end else if (other_wait > 0) begin
            other_wait <= other_wait - 1;
        end
    end

    // pipelined master
    typedef struct {
        int       id;
        bit       sel;
        bit [1:0] trans;
        bit       write;
        bit [2:0] size;
        bit [12:0] addr;
        bit [31:0] wdata;
    } xfer_t;

    typedef struct {
        bit [31:0] rdata;
        bit        resp;
        int        waits;
    } result_t;

    xfer_t   queue[$];
    result_t results[int];
    xfer_t   ap;
    xfer_t   dp;
    bit      ap_valid = 0;
    bit      dp_valid = 0;
    int      dp_waits = 0;
    bit      master_on = 1'b0;
    int      next_id = 1;

    always @(posedge hclk) begin
        if (master_on) begin
            if (hready) begin
                if (dp_valid && dp.sel)
                    results[dp.id] = '{hrdata, hresp, dp_waits};
                dp = ap;
                dp_valid = ap_valid;
                dp_waits = 0;
                ap_valid = 0;
                if (queue.size() > 0) begin
                    ap = queue.pop_front();
                    ap_valid = 1;
                end
                hsel <= ap_valid && ap.sel;
                htrans <= ap_valid ? ap.trans : 2'b00;
                haddr <= ap.addr;
                hwrite <= ap.write;
                hsize <= ap.size;
                hwdata <= (dp_valid && dp.write) ? dp.wdata : $urandom;
            end else begin
                dp_waits++;
            end
        end
    end

    // ERROR is exactly two cycles, and the slave is never held without an access
    logic error_first = 1'b0;

    always @(posedge hclk) begin
        if (hresetn) begin
            if (error_first)
                check(hresp && hreadyout, "second ERROR cycle missing");
            else if (hresp)
                check(!hreadyout, "ERROR without its first cycle");
            error_first <= hresp && !hreadyout;
        end else begin
            error_first <= 1'b0;
        end
    end

    // commands reaching the registers, matched to the access the slave raised last
    typedef struct {
        int        id;
        bit        write;
        bit [12:0] addr;
        bit [31:0] wdata;
        int        acted;
        bit        exp_error;
        bit [31:0] exp_rdata;
        bit        core_reset;
        bit        raised_down;
        bit        late;
    } raised_t;

    raised_t raised[int];
    int      last_raised = 0;
    int      prev_raised = 0;

    // sampled just after the edge, because a reset can take req down again within the cycle
    always @(posedge h_req) begin
        raised_t entry;
        #0.01;
        entry.id = dp.id;
        entry.write = h_write;
        entry.addr = h_addr;
        entry.wdata = h_wdata;
        entry.acted = 0;
        entry.exp_error = 0;
        entry.exp_rdata = 0;
        entry.core_reset = !rst_n || u_cdc.down_flag || h_core_down;
        entry.raised_down = entry.core_reset;
        entry.late = 0;
        raised[dp.id] = entry;
        prev_raised = last_raised;
        last_raised = dp.id;
        check(dp_valid && dp.sel && dp.trans[1], "request raised with no access in its data phase");
        check(h_addr == dp.addr && h_write == dp.write, "request does not carry its access");
        check(!dp.write || h_wdata == dp.wdata, "request does not carry its write data");
    end

    // An access abandoned by an AHB reset can still be taken by the core after the next one is raised.
    function automatic bit carries(input int id);
        if (id == 0 || !raised.exists(id))
            return 0;
        return raised[id].acted == 0 && c_write == raised[id].write && c_addr == raised[id].addr &&
               (!c_write || c_wdata == raised[id].wdata);
    endfunction

    always @(posedge clk) begin
        if (c_cmd) begin
            bit        err;
            bit [31:0] rd;
            int        owner;
            owner = carries(last_raised) ? last_raised : (carries(prev_raised) ? prev_raised : 0);
            if (owner == 0) begin
                fail($sformatf("command (%0d 0x%04x 0x%08x) matches no request not yet acted on", c_write, c_addr, c_wdata));
            end else begin
                raised_t entry;
                entry = raised[owner];
                predict(c_write, c_addr, c_wdata, err, rd);
                entry.acted++;
                entry.late = entry.core_reset;
                entry.exp_error = err;
                entry.exp_rdata = rd;
                raised[owner] = entry;
            end
        end
    end

    // reference model of the registers and model memories
    bit [1:0]  m_ctrl;
    bit [31:0] m_pose [6];
    bit [31:0] m_samples;
    bit [31:0] m_max_iter;
    bit [31:0] m_focal;
    bit [31:0] m_center;
    bit [31:0] m_near_z;
    bit [31:0] m_step;
    bit [31:0] m_fit;
    bit [31:0] m_lambda;
    bit [31:0] m_pivot;
    bit [31:0] m_min_iter;
    bit [15:0] m_cost_hi;
    bit [31:0] m_mem [2][512];
    bit [191:0] m_pose_loaded;
    int        m_loads = 0;

    function automatic void model_reset();
        m_ctrl = 0;
        foreach (m_pose[i])
            m_pose[i] = 0;
        m_samples = 512;
        m_max_iter = 10;
        m_focal = 32'h0800;
        m_center = 32'h3F80_3F80;
        m_near_z = 32'h1000;
        m_step = 32'h0010_0100;
        m_fit = 4;
        m_lambda = 32'h0012_0020;
        m_pivot = 32'h0010;
        m_min_iter = 1;
        m_cost_hi = 0;
    endfunction

    function automatic void predict(input bit wr, input bit [12:0] a, input bit [31:0] d, output bit err, output bit [31:0] rd);
        err = 0;
        rd = 0;
        if (!a[12]) begin
            if (m_ctrl[0] || engine_state != 3'd0) begin
                err = 1;
            end else if (wr) begin
                m_mem[a[11]][a[10:2]] = d;
            end else begin
                rd = m_mem[a[11]][a[10:2]];
            end
            return;
        end
        case (a[11:0])
            12'h000: begin rd = 32'h4B50_5445; err = wr; end
            12'h004: begin rd = {30'd0, m_ctrl}; if (wr) m_ctrl = d[1:0]; end
            12'h008: begin rd = {26'd0, engine_idle, pose_loaded, m_ctrl[1], engine_state}; err = wr; end
            12'h00C: begin
                rd = 0;
                if (wr && d[0]) begin
                    if (engine_state != 3'd0) begin
                        err = 1;
                    end else begin
                        m_pose_loaded = {m_pose[5], m_pose[4], m_pose[3], m_pose[2], m_pose[1], m_pose[0]};
                        m_loads++;
                    end
                end
            end
            12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024: begin
                rd = m_pose[(a[11:0] - 12'h010) >> 2];
                if (wr) m_pose[(a[11:0] - 12'h010) >> 2] = d;
            end
            12'h030: begin rd = m_samples; if (wr) begin if (d == 0 || d > 512) err = 1; else m_samples = d & 32'h3FF; end end
            12'h034: begin rd = m_max_iter; if (wr) begin if (d == 0 || d > 255) err = 1; else m_max_iter = d & 32'hFF; end end
            12'h038: begin rd = m_focal; if (wr) m_focal = d & 32'hFFFF; end
            12'h03C: begin rd = m_center; if (wr) m_center = d; end
            12'h040: begin rd = m_near_z; if (wr) m_near_z = d; end
            12'h044: begin rd = m_step; if (wr) m_step = d; end
            12'h048: begin rd = m_fit; if (wr) m_fit = d; end
            12'h04C: begin rd = m_lambda; if (wr) m_lambda = d & 32'h00FF_FFFF; end
            12'h050: begin rd = m_pivot; if (wr) m_pivot = d & 32'hFFFF; end
`ifdef STEPPING_C1
            12'h054: begin rd = m_min_iter; if (wr) begin if (d == 0 || d > 255) err = 1; else m_min_iter = d & 32'hFF; end end
`endif
            12'h060: begin rd = last_status; err = wr; end
            12'h064: begin rd = last_cost[31:0]; err = wr; if (!wr) m_cost_hi = last_cost[47:32]; end
            12'h068: begin rd = {16'd0, m_cost_hi}; err = wr; end
            12'h06C: begin rd = perf_transform; err = wr; end
            12'h070: begin rd = perf_iteration; err = wr; end
            12'h074: begin rd = perf_sample_span; err = wr; end
            12'h078: begin rd = windows_done; err = wr; end
            12'h07C: begin rd = {16'd0, framing_errors}; err = wr; end
            default: err = 1;
        endcase
    endfunction

    // an access with its checks
    task automatic issue(input bit wr, input bit [12:0] a, input bit [31:0] d, output int id,
                         input bit [2:0] size = 3'd2, input bit sel = 1'b1, input bit [1:0] trans = 2'b10);
        xfer_t x;
        x.id = next_id++;
        x.sel = sel;
        x.trans = trans;
        x.write = wr;
        x.size = size;
        x.addr = a;
        x.wdata = d;
        queue.push_back(x);
        id = x.id;
    endtask

    task automatic await(input int id, output result_t r, input int limit = 400);
        int n = 0;
        while (!results.exists(id) && n < limit) begin
            @(posedge hclk);
            n++;
        end
        if (!results.exists(id)) begin
            fail($sformatf("access %0d never answered", id));
            r = '{0, 1, -1};
        end else begin
            r = results[id];
        end
    endtask

    // judges an answer against what the registers were seen to do
    task automatic judge(input int id, input result_t r, input string what);
        if (!raised.exists(id)) begin
            check(r.resp == 1, $sformatf("%s: OKAY without a request", what));
            return;
        end
        if (r.resp == 0) begin
            check(raised[id].acted == 1, $sformatf("%s: OKAY but acted %0d times", what, raised[id].acted));
            check(raised[id].exp_error == 0, $sformatf("%s: OKAY where ERROR was due", what));
            if (!raised[id].write)
                check(r.rdata == raised[id].exp_rdata,
                      $sformatf("%s: read 0x%08x, expected 0x%08x", what, r.rdata, raised[id].exp_rdata));
        end else begin
            check(raised[id].acted <= 1, $sformatf("%s: acted %0d times", what, raised[id].acted));
            check(!raised[id].late, $sformatf("%s: ERROR but acted after the core reset", what));
            if (raised[id].acted == 1 && !raised[id].core_reset)
                check(raised[id].exp_error == 1, $sformatf("%s: ERROR where OKAY was due", what));
        end
    endtask

    task automatic access(input bit wr, input bit [12:0] a, input bit [31:0] d, output result_t r,
                          input bit [2:0] size = 3'd2);
        int id;
        issue(wr, a, d, id, size);
        await(id, r);
        judge(id, r, $sformatf("%s 0x%04x", wr ? "write" : "read", a));
    endtask

    task automatic expect_error(input bit wr, input bit [12:0] a, input bit [31:0] d, input bit [2:0] size = 3'd2);
        result_t r;
        access(wr, a, d, r, size);
        check(r.resp == 1, $sformatf("%s 0x%04x size %0d: OKAY where ERROR was due", wr ? "write" : "read", a, size));
    endtask

    task automatic expect_okay(input bit wr, input bit [12:0] a, input bit [31:0] d, output result_t r);
        access(wr, a, d, r);
        check(r.resp == 0, $sformatf("%s 0x%04x: ERROR where OKAY was due", wr ? "write" : "read", a));
    endtask

    task automatic read_is(input bit [12:0] a, input bit [31:0] value);
        result_t r;
        expect_okay(0, a, 0, r);
        check(r.rdata == value, $sformatf("read 0x%04x gave 0x%08x, expected 0x%08x", a, r.rdata, value));
    endtask

    task automatic write_ok(input bit [12:0] a, input bit [31:0] d);
        result_t r;
        expect_okay(1, a, d, r);
    endtask

    task automatic wait_core_ready(input int limit = 200);
        int n = 0;
        while ((h_core_down || h_ack) && n < limit) begin
            @(posedge hclk);
            n++;
        end
        check(n < limit, "slave never saw the core out of reset");
    endtask

    // resets driven as the system would
    task automatic core_reset_assert();
        rst_n = 1'b0;
        model_reset();
        foreach (raised[i])
            raised[i].core_reset = 1;
    endtask

    task automatic ahb_reset_assert();
        hresetn = 1'b0;
        master_on = 1'b0;
        queue.delete();
        ap_valid = 0;
        dp_valid = 0;
        hsel = 1'b0;
        htrans = 2'b00;
    endtask

    // release on an edge of hclk, with the first access already queued if asked
    task automatic ahb_reset_release(input bit soon = 1'b0);
        if (soon)
            #0.01;
        else
            @(negedge hclk);
        master_on = 1'b1;
        @(posedge hclk);
        #0.2 hresetn = 1'b1;
    endtask

    `include "host_tests.svh"

    initial begin
        static int timeout_us = 2000;
        void'($value$plusargs("timeout_us=%d", timeout_us));
        #(timeout_us * 1us);
        $display("FAIL watchdog after %0d us", timeout_us);
        $finish;
    end

endmodule

`timescale 1ns/1ps

module tb_seq;

    parameter COLUMNS = 7;
    localparam INTERVAL = (28 + COLUMNS - 1) / COLUMNS;
    localparam ACC_DELAY = 6;
    localparam DT_CYCLES = 40;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst_n;
    reg          enable;
    reg          model_valid;
    reg          load_pose;
    reg  [191:0] init_pose;
    reg  [9:0]   num_samples;
    reg  [7:0]   max_iter;
    reg  [31:0]  step_limit;
    reg  [31:0]  fit_limit;
    reg  [31:0]  lambda_cfg;
    reg  [31:0]  pivot_floor;
    reg  [47:0]  col_exp;
    reg          beat_valid;
    reg          beat_first;
    reg          dt_busy;
    reg          dt_done;
    reg  [9:0]   acc_rows;
    reg          acc_busy;
    reg  [9:0]   acc_n_valid;
    reg  [9:0]   acc_n_grad;
    reg          out_busy;

    wire         engine_idle;
    wire [2:0]   engine_state;
    wire         pose_loaded;
    wire [31:0]  last_status;
    wire [47:0]  last_cost;
    wire [31:0]  perf_transform;
    wire [31:0]  perf_iteration;
    wire [31:0]  perf_sample_span;
    wire [31:0]  windows_done;
    wire         accept_window;
    wire         take_beats;
    reg          edge_ready;
    wire         dt_start;
    wire         sel_dt;
    wire         en_dt;
    wire         en_proj;
    wire         en_jac;
    wire         en_solve;
    wire         clk_solve;
    wire         sample_valid;
    wire [8:0]   sample_index;
    wire [161:0] pose_r;
    wire [95:0]  pose_t;
    wire [4:0]   win_shift;
    wire         acc_clear;
    wire [4:0]   acc_rd_sel;
    wire [47:0]  acc_rd_data;
    wire         out_load;
    wire [223:0] out_words;

    pte_clock_gate u_cg_solve (
        .clk         (clk),
        .enable      (en_solve),
        .test_enable (1'b0),
        .gated_clk   (clk_solve)
    );

    pte_lm_seq #(
        .COLUMNS (COLUMNS)
    ) dut (
        .clk              (clk),
        .clk_solve        (clk_solve),
        .rst_n            (rst_n),
        .enable           (enable),
        .model_valid      (model_valid),
        .load_pose        (load_pose),
        .init_pose        (init_pose),
        .num_samples      (num_samples),
        .max_iter         (max_iter),
        .near_z           (32'h1000),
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
        .accept_window    (accept_window),
        .take_beats       (take_beats),
        .edge_ready       (edge_ready),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .dt_start         (dt_start),
        .dt_busy          (dt_busy),
        .dt_done          (dt_done),
        .sel_dt           (sel_dt),
        .en_dt            (en_dt),
        .en_proj          (en_proj),
        .en_jac           (en_jac),
        .en_solve         (en_solve),
        .sample_valid     (sample_valid),
        .sample_index     (sample_index),
        .pose_r           (pose_r),
        .pose_t           (pose_t),
        .win_shift        (win_shift),
        .acc_clear        (acc_clear),
        .acc_rows         (acc_rows),
        .acc_busy         (acc_busy),
        .acc_n_valid      (acc_n_valid),
        .acc_n_grad       (acc_n_grad),
        .acc_rd_sel       (acc_rd_sel),
        .acc_rd_data      (acc_rd_data),
        .col_exp          (col_exp),
        .out_load         (out_load),
        .out_words        (out_words),
        .out_busy         (out_busy)
    );

    // vectors
    reg [63:0] vec [0:65535];
    integer    ptr;
    integer    errors;
    integer    checks;

    function [63:0] next_word;
        input integer unused;
        begin
            next_word = vec[ptr];
            ptr = ptr + 1;
        end
    endfunction

    // accumulator stand-in: one pass of replayed equations
    reg [47:0] acc_words [0:27];
    reg [17:0] expect_r [0:8];
    reg [31:0] expect_t [0:2];
    reg [ACC_DELAY-1:0] in_flight;
    reg        pass_ready;
    integer    passes_left;
    integer    pass_number;
    integer    k;

    assign acc_rd_data = acc_words[acc_rd_sel];

    task load_pass;
        begin
            for (k = 0; k < 28; k = k + 1)
                acc_words[k] = next_word(0);
            acc_n_valid = next_word(0);
            acc_n_grad = next_word(0);
            for (k = 0; k < 9; k = k + 1)
                expect_r[k] = next_word(0);
            for (k = 0; k < 3; k = k + 1)
                expect_t[k] = next_word(0);
        end
    endtask

    integer last_issue;
    integer cycle;
    integer last_final_issue;
    integer turnaround;
    integer turnaround_max;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        in_flight <= {in_flight[ACC_DELAY-2:0], sample_valid};
        acc_busy <= |{in_flight[ACC_DELAY-2:0], sample_valid};
        if (in_flight[ACC_DELAY-1])
            acc_rows <= acc_rows + 10'd1;
        if (acc_clear) begin
            if (!en_jac) begin
                $display("BENCH FAIL accumulator cleared with its clock gated");
                errors = errors + 1;
            end
            acc_rows <= 10'd0;
            if (passes_left == 0) begin
                $display("BENCH FAIL pass %0d not in the vectors", pass_number);
                errors = errors + 1;
            end else begin
                load_pass;
                passes_left = passes_left - 1;
                pass_number = pass_number + 1;
            end
        end
        if (sample_valid) begin
            if (!en_proj || !en_jac) begin
                $display("BENCH FAIL sample issued with the pipeline clock gated");
                errors = errors + 1;
            end
            if (sample_index != 0 && cycle - last_issue != INTERVAL) begin
                $display("BENCH FAIL sample interval %0d", cycle - last_issue);
                errors = errors + 1;
            end
            last_issue <= cycle;
            if (sample_index == 0) begin
                if (last_final_issue >= 0) begin
                    turnaround = cycle - last_final_issue;
                    if (turnaround > turnaround_max)
                        turnaround_max = turnaround;
                end
                checks = checks + 1;
                for (k = 0; k < 9; k = k + 1) begin
                    if (pose_r[18*k +: 18] != expect_r[k]) begin
                        $display("BENCH FAIL pass %0d R%0d rtl %h model %h", pass_number, k,
                                 pose_r[18*k +: 18], expect_r[k]);
                        errors = errors + 1;
                    end
                end
                for (k = 0; k < 3; k = k + 1) begin
                    if (pose_t[32*k +: 32] != expect_t[k]) begin
                        $display("BENCH FAIL pass %0d t%0d rtl %h model %h", pass_number, k,
                                 pose_t[32*k +: 32], expect_t[k]);
                        errors = errors + 1;
                    end
                end
            end
            if (sample_index == num_samples - 1)
                last_final_issue <= cycle;
        end
    end

    // edge input stand-in: ready follows take_beats one cycle later, and the bench offers a
    // first beat whenever ready is high
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            edge_ready <= 1'b0;
        else
            edge_ready <= accept_window & take_beats;
    end

    // window rules, sampled between clock edges
    reg       window_ok_before;
    reg       ready_before;
    reg       start_before;
    reg       running_before;
    reg [2:0] state_before;

    always @(negedge clk) begin
        if (rst_n && running_before) begin
            if (take_beats !== (((engine_state == 3'd1) & enable & model_valid) | (engine_state == 3'd2))) begin
                $display("BENCH FAIL take_beats %b in state %0d with ENABLE %b and MODEL_VALID %b", take_beats,
                         engine_state, enable, model_valid);
                errors = errors + 1;
            end
            if (dt_start !== ((engine_state == 3'd1) & beat_valid & beat_first)) begin
                $display("BENCH FAIL dt_start %b in state %0d with a first beat %b", dt_start, engine_state,
                         beat_valid & beat_first);
                errors = errors + 1;
            end
            if (state_before == 3'd1 && engine_state == 3'd0 && (window_ok_before || ready_before)) begin
                $display("BENCH FAIL left WAIT_WINDOW for IDLE with the window allowed %b and edge_ready %b",
                         window_ok_before, ready_before);
                errors = errors + 1;
            end
            if (state_before == 3'd1 && engine_state == 3'd1 && !window_ok_before && !ready_before
                && !start_before) begin
                $display("BENCH FAIL stayed in WAIT_WINDOW with the window closed and edge_ready low");
                errors = errors + 1;
            end
        end
        running_before <= rst_n;
        window_ok_before <= enable & model_valid;
        ready_before <= edge_ready;
        start_before <= dt_start;
        state_before <= engine_state;
    end

    // transform stand-in
    integer dt_timer;
    always @(posedge clk) begin
        dt_done <= 1'b0;
        if (dt_start) begin
            if (!en_dt) begin
                $display("BENCH FAIL transform started with its clock gated");
                errors = errors + 1;
            end
            dt_busy <= 1'b1;
            dt_timer = DT_CYCLES;
        end else if (dt_busy) begin
            dt_timer = dt_timer - 1;
            if (dt_timer == 0) begin
                dt_busy <= 1'b0;
                dt_done <= 1'b1;
            end
        end
    end

    // pose output stand-in, busy for a while after each load
    integer out_timer;
    reg [31:0] got_words [0:6];
    reg        got_packet;
    always @(posedge clk) begin
        if (out_load) begin
            if (out_busy) begin
                $display("BENCH FAIL packet loaded while the output is busy");
                errors = errors + 1;
            end
            for (k = 0; k < 7; k = k + 1)
                got_words[k] <= out_words[32*k +: 32];
            got_packet <= 1'b1;
            out_busy <= 1'b1;
            out_timer = 300;
        end else if (out_busy) begin
            out_timer = out_timer - 1;
            if (out_timer == 0)
                out_busy <= 1'b0;
        end
    end

    // solver commands, start to done at the ports of pte_solve
    integer command_start;
    integer command_cycles [0:4];
    integer command_count [0:4];
    reg [2:0] command;
    reg       command_running;

    function string command_name(input integer code);
        case (code)
            0: command_name = "normalize";
            1: command_name = "solve";
            2: command_name = "update";
            3: command_name = "keep";
            4: command_name = "restart";
            default: command_name = "unknown";
        endcase
    endfunction

    // longest seen, from the unit document's command table
    function integer command_limit(input integer code);
        case (code)
            0: command_limit = 43;
            1: command_limit = 225;
            2: command_limit = 88;
            default: command_limit = 1;
        endcase
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            command_running <= 1'b0;
        end else begin
            if (dut.u_solve.done) begin
                if (!command_running) begin
                    $display("BENCH FAIL solver done with no command running");
                    errors = errors + 1;
                end else begin
                    command_count[command] = command_count[command] + 1;
                    if (cycle - command_start > command_cycles[command])
                        command_cycles[command] = cycle - command_start;
                end
                command_running <= 1'b0;
            end
            if (dut.u_solve.start) begin
                if (command_running && !dut.u_solve.done) begin
                    $display("BENCH FAIL solver %s started during %s", command_name(dut.u_solve.cmd),
                             command_name(command));
                    errors = errors + 1;
                end
                if (dut.u_solve.cmd > 3'd4) begin
                    $display("BENCH FAIL solver command %0d", dut.u_solve.cmd);
                    errors = errors + 1;
                end
                command_start <= cycle;
                command <= dut.u_solve.cmd;
                command_running <= 1'b1;
            end
        end
    end

    integer cases;
    integer case_index;
    integer windows;
    integer window;
    integer watchdog;
    reg [63:0] expect_word;
    reg [47:0] expect_cost;
    reg [31:0] windows_before;
    reg        closing;
    integer    first_clears;
    string vector_file;

    // ENABLE for cases 1, 4, 7 and so on, MODEL_VALID for cases 2, 5, 8 and so on
    task close_window;
        begin
            if (case_index % 3 == 1)
                enable = 1'b0;
            else
                model_valid = 1'b0;
        end
    endtask

    task seq_check(input bit ok, input string what);
        begin
            checks = checks + 1;
            if (!ok) begin
                $display("BENCH FAIL case %0d window %0d: %s", case_index, window, what);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        first_clears = 0;
        running_before = 1'b0;
        for (k = 0; k < 5; k = k + 1) begin
            command_cycles[k] = 0;
            command_count[k] = 0;
        end
        command_running = 1'b0;
        cycle = 0;
        last_issue = 0;
        turnaround_max = 0;
        last_final_issue = -1;
        rst_n = 1'b0;
        enable = 1'b0;
        model_valid = 1'b0;
        load_pose = 1'b0;
        beat_valid = 1'b0;
        beat_first = 1'b0;
        dt_busy = 1'b0;
        dt_done = 1'b0;
        acc_rows = 10'd0;
        acc_busy = 1'b0;
        in_flight = '0;
        out_busy = 1'b0;
        got_packet = 1'b0;
        passes_left = 0;
        pass_number = 0;
        if (!$value$plusargs("vectors=%s", vector_file))
            vector_file = "build/seq/vectors.hex";
        for (k = 0; k < 65536; k = k + 1)
            vec[k] = 64'd0;
        $readmemh(vector_file, vec);
        ptr = 0;
        cases = next_word(0);
        if (cases == 0) begin
            $display("BENCH FAIL no vectors in %s", vector_file);
            $finish;
        end
        for (case_index = 0; case_index < cases; case_index = case_index + 1) begin
            rst_n = 1'b0;
            enable = 1'b0;
            model_valid = 1'b0;
            last_final_issue = -1;
            repeat (3) @(posedge clk);
            #1 rst_n = 1'b1;
            num_samples = next_word(0);
            max_iter = next_word(0);
            step_limit = next_word(0);
            fit_limit = next_word(0);
            lambda_cfg = next_word(0);
            pivot_floor = next_word(0);
            col_exp = next_word(0);
            for (k = 0; k < 6; k = k + 1)
                init_pose[32*k +: 32] = next_word(0);
            @(posedge clk);
            #1 load_pose = 1'b1;
            @(posedge clk);
            #1 load_pose = 1'b0;
            watchdog = 0;
            while (!(pose_loaded && engine_idle) && watchdog < 5000) begin
                @(posedge clk);
                watchdog = watchdog + 1;
            end
            if (!pose_loaded) begin
                $display("BENCH FAIL case %0d pose load did not finish", case_index);
                errors = errors + 1;
            end
            windows = next_word(0);
            #1 enable = 1'b1;
            model_valid = 1'b1;

            // the window closes in WAIT_WINDOW with no beat taken
            window = 0;
            if (case_index % 3 != 0) begin
                while (!(engine_state == 3'd1 && edge_ready)) begin
                    @(posedge clk);
                    #1;
                end
                close_window();
                @(negedge clk);
                seq_check(!take_beats, "take_beats high with the window closed");
                @(posedge clk);
                #1 seq_check(engine_state == 3'd1, "left WAIT_WINDOW while edge_ready was high");
                @(posedge clk);
                #1 seq_check(engine_state == 3'd0, "not in IDLE once edge_ready was low");
                enable = 1'b1;
                model_valid = 1'b1;
            end

            for (window = 0; window < windows; window = window + 1) begin
                passes_left = next_word(0);
                windows_before = windows_done;
                closing = (case_index % 3 != 0) && window == 0;

                // the first beat is taken in a cycle with edge_ready high and is at the head in the next;
                // a closing window loses ENABLE or MODEL_VALID in the cycle its first beat is taken
                while (!(accept_window && edge_ready)) begin
                    @(posedge clk);
                    #1;
                end
                if (closing) begin
                    close_window();
                    first_clears = first_clears + 1;
                end
                @(posedge clk);
                #1 beat_valid = 1'b1;
                beat_first = 1'b1;
                @(negedge clk);
                seq_check(dt_start, "first beat at the head did not start the transform");
                @(posedge clk);
                #1 beat_valid = 1'b0;
                beat_first = 1'b0;
                seq_check(engine_state == 3'd2 && take_beats, "not in TRANSFORM taking beats after the first beat");
                if (window == windows - 1)
                    enable = 1'b0;
                watchdog = 0;
                while (!got_packet && watchdog < 200000) begin
                    @(posedge clk);
                    watchdog = watchdog + 1;
                end
                @(posedge clk);
                #1 got_packet = 1'b0;
                if (passes_left != 0) begin
                    $display("BENCH FAIL case %0d window %0d ran %0d passes short", case_index,
                             window, passes_left);
                    errors = errors + 1;
                    ptr = ptr + passes_left * 42;
                end
                for (k = 0; k < 7; k = k + 1) begin
                    expect_word = next_word(0);
                    checks = checks + 1;
                    if (got_words[k] != expect_word[31:0]) begin
                        $display("BENCH FAIL case %0d window %0d word %0d rtl %h model %h",
                                 case_index, window, k, got_words[k], expect_word[31:0]);
                        errors = errors + 1;
                    end
                end
                expect_cost = next_word(0);
                checks = checks + 1;
                if (last_cost != expect_cost || last_status != got_words[6]
                    || windows_done != windows_before + 1) begin
                    $display("BENCH FAIL case %0d window %0d registers: cost %h status %h windows %0d",
                             case_index, window, last_cost, last_status, windows_done);
                    errors = errors + 1;
                end
                $display("case %0d window %0d status %h iteration %0d span %0d transform %0d",
                         case_index, window, got_words[6], perf_iteration, perf_sample_span,
                         perf_transform);
                if (closing && window != windows - 1) begin
                    enable = 1'b1;
                    model_valid = 1'b1;
                end
            end
            watchdog = 0;
            while (!engine_idle && watchdog < 1000) begin
                @(posedge clk);
                watchdog = watchdog + 1;
            end
            if (!engine_idle) begin
                $display("BENCH FAIL case %0d engine did not return to idle", case_index);
                errors = errors + 1;
            end
        end
        $display("turnaround from last sample issue to next first issue: %0d cycles",
                 turnaround_max);
        $display("windows closed as their first beat was taken: %0d", first_clears);
        $display("longest normalize %0d, solve %0d, update %0d, keep %0d, restart %0d cycles",
                 command_cycles[0], command_cycles[1], command_cycles[2], command_cycles[3],
                 command_cycles[4]);
        for (k = 0; k < 5; k = k + 1) begin
            checks = checks + 1;
            if (command_count[k] == 0) begin
                $display("BENCH FAIL no %s command in the vectors", command_name(k));
                errors = errors + 1;
            end else if (command_cycles[k] > command_limit(k)) begin
                $display("BENCH FAIL longest %s %0d cycles, above the %0d allowed", command_name(k),
                         command_cycles[k], command_limit(k));
                errors = errors + 1;
            end
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule

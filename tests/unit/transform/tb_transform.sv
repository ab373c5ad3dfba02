`timescale 1ns / 1ps

module tb_transform;

    localparam MAX_BEATS = 16384;
    localparam MAX_WINDOWS = 4;
    localparam WINDOW_BEATS = 2048;
    localparam CYCLE_LIMIT = 34000;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #5 clk = ~clk;

    // edge stream
    reg        edge_valid = 1'b0;
    wire       edge_ready;
    reg        edge_first = 1'b0;
    reg [7:0]  edge_flags = 8'd0;

    // sequencer side
    reg        accept_window = 1'b0;
    reg        running = 1'b0;
    reg        window_ok = 1'b1;
    wire       take_beats = accept_window & (window_ok | running);
    reg        en_dt = 1'b0;
    reg        dt_start = 1'b0;
    reg        sel_dt = 1'b1;
    wire       beat_valid;
    wire       beat_first;
    wire [7:0] beat_flags;
    wire       beat_pop;
    wire [15:0] framing_errors;
    wire       dt_busy;
    wire       dt_done;
    wire       clk_dt;

    // gather side, used for the read-back
    reg [7:0]  gather_req = 8'd0;
    reg [71:0] gather_addr = 72'd0;
    reg        gather_lane_req = 1'b0;
    reg [6:0]  gather_lane_row = 7'd0;

    wire [7:0]   dt_bank_req;
    wire [7:0]   dt_bank_we;
    wire [71:0]  dt_bank_addr;
    wire [31:0]  dt_bank_wdata;
    wire         dt_lane_req;
    wire [6:0]   dt_lane_row;
    wire [31:0]  lane_up;
    wire [31:0]  lane_mid;
    wire [31:0]  lane_down;
    wire [255:0] bank_rdata;

    pte_edge_in u_edge_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .edge_valid     (edge_valid),
        .edge_ready     (edge_ready),
        .edge_first     (edge_first),
        .edge_flags     (edge_flags),
        .accept_window  (accept_window),
        .take_beats     (take_beats),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_flags     (beat_flags),
        .beat_pop       (beat_pop),
        .framing_errors (framing_errors)
    );

    pte_clock_gate u_cg_dt (
        .clk         (clk),
        .enable      (en_dt),
        .test_enable (1'b0),
        .gated_clk   (clk_dt)
    );

    pte_dt u_dt (
        .clk        (clk_dt),
        .rst_n      (rst_n),
        .start      (dt_start),
        .busy       (dt_busy),
        .done       (dt_done),
        .beat_valid (beat_valid),
        .beat_first (beat_first),
        .beat_flags (beat_flags),
        .beat_pop   (beat_pop),
        .bank_req   (dt_bank_req),
        .bank_we    (dt_bank_we),
        .bank_addr  (dt_bank_addr),
        .bank_wdata (dt_bank_wdata),
        .lane_req   (dt_lane_req),
        .lane_row   (dt_lane_row),
        .lane_up    (lane_up),
        .lane_mid   (lane_mid),
        .lane_down  (lane_down)
    );

    genvar gi;

    generate
        for (gi = 0; gi < 8; gi = gi + 1) begin : bank
            wire        csb;
            wire        web;
            wire [3:0]  wmask;
            wire [8:0]  addr;
            wire [31:0] din;
            wire [31:0] dout;

            pte_bank_port u_port (
                .clk         (clk),
                .rst_n       (rst_n),
                .sel_dt      (sel_dt),
                .dt_req      (dt_bank_req[gi]),
                .dt_we       (dt_bank_we[gi]),
                .dt_addr     (dt_bank_addr[9 * gi +: 9]),
                .dt_wdata    (dt_bank_wdata),
                .gather_req  (gather_req[gi]),
                .gather_addr (gather_addr[9 * gi +: 9]),
                .sram_csb    (csb),
                .sram_web    (web),
                .sram_wmask  (wmask),
                .sram_addr   (addr),
                .sram_din    (din),
                .sram_dout   (dout),
                .rdata       (bank_rdata[32 * gi +: 32])
            );

            pte_sram_512x32 u_sram (
                .clk   (clk),
                .csb   (csb),
                .web   (web),
                .wmask (wmask),
                .addr  (addr),
                .din   (din),
                .dout  (dout)
            );
        end
    endgenerate

    pte_bank_xbar u_xbar (
        .clk        (clk),
        .rst_n      (rst_n),
        .bank_rdata (bank_rdata),
        .lane_req   (sel_dt ? dt_lane_req : gather_lane_req),
        .lane_row   (sel_dt ? dt_lane_row : gather_lane_row),
        .lane_up    (lane_up),
        .lane_mid   (lane_mid),
        .lane_down  (lane_down)
    );

    // memory access for preload and check
    function [31:0] peek(input integer b, input integer a);
        case (b)
            0: peek = bank[0].u_sram.u_macro.mem[a];
            1: peek = bank[1].u_sram.u_macro.mem[a];
            2: peek = bank[2].u_sram.u_macro.mem[a];
            3: peek = bank[3].u_sram.u_macro.mem[a];
            4: peek = bank[4].u_sram.u_macro.mem[a];
            5: peek = bank[5].u_sram.u_macro.mem[a];
            6: peek = bank[6].u_sram.u_macro.mem[a];
            default: peek = bank[7].u_sram.u_macro.mem[a];
        endcase
    endfunction

    task poke(input integer b, input integer a, input [31:0] value);
        case (b)
            0: bank[0].u_sram.u_macro.mem[a] = value;
            1: bank[1].u_sram.u_macro.mem[a] = value;
            2: bank[2].u_sram.u_macro.mem[a] = value;
            3: bank[3].u_sram.u_macro.mem[a] = value;
            4: bank[4].u_sram.u_macro.mem[a] = value;
            5: bank[5].u_sram.u_macro.mem[a] = value;
            6: bank[6].u_sram.u_macro.mem[a] = value;
            default: bank[7].u_sram.u_macro.mem[a] = value;
        endcase
    endtask

    // test data
    reg [8:0]  stream [0:MAX_BEATS - 1];
    reg [31:0] expected [0:MAX_WINDOWS * 4096 - 1];
    integer beats;
    integer windows;
    integer framing;
    integer stall;
    integer seed;
    integer gap;
    integer reset_beat;
    integer resume;
    integer readbacks;
    integer clear_first;
    integer clear_rate;
    reg [1023:0] stream_file;
    reg [1023:0] expect_file;

    integer errors = 0;
    integer cycle = 0;
    reg [31:0] random_state = 32'h1234_5678;

    function [31:0] random;
        input dummy;
        reg [31:0] value;
        begin
            value = random_state;
            value = value ^ (value << 13);
            value = value ^ (value >> 17);
            value = value ^ (value << 5);
            random_state = value;
            random = value;
        end
    endfunction

    task fail(input [8 * 80 - 1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("error: %0s at cycle %0d", what, cycle);
        end
    endtask

    // edge source, a beat is held until taken and stalls fall between beats
    integer sent = 0;
    integer taken = 0;
    reg     source_on = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (edge_valid && edge_ready)
            taken = taken + 1;
        if (edge_valid && !edge_ready) begin
            edge_valid <= 1'b1;
        end else if (source_on && taken < beats && (random(0) % 100) >= stall) begin
            edge_valid <= 1'b1;
            edge_first <= stream[taken][8];
            edge_flags <= stream[taken][7:0];
        end else begin
            edge_valid <= 1'b0;
        end
    end

    // sequencer model
    localparam WAIT = 0;
    localparam RUN = 1;
    localparam READ = 2;
    localparam GAP = 3;
    localparam STOP = 4;
    localparam IDLE = 5;

    integer state = GAP;
    integer window = 0;
    integer pops = 0;
    integer start_cycle = 0;
    integer gap_count = 0;
    integer window_taken = 0;
    integer longest = 0;
    integer closes = 0;
    reg     accept_before = 1'b0;
    reg     take_before = 1'b0;
    reg     valid_before = 1'b0;
    reg     pop_before = 1'b0;
    reg     done_before = 1'b0;
    reg     started = 1'b0;
    reg     first_due = 1'b0;

    task preload(input integer w);
        integer b;
        integer a;
        begin
            for (b = 0; b < 8; b = b + 1)
                for (a = 0; a < 512; a = a + 1)
                    poke(b, a, {8'h5a, w[3:0], b[3:0], 3'd0, a[8:0]} ^ 32'h00a5_0000);
        end
    endtask

    task check_banks(input integer w);
        integer b;
        integer a;
        integer bad;
        reg [31:0] got;
        reg [31:0] want;
        begin
            bad = 0;
            for (b = 0; b < 8; b = b + 1)
                for (a = 0; a < 512; a = a + 1) begin
                    got = peek(b, a);
                    want = expected[w * 4096 + b * 512 + a];
                    if (got !== want) begin
                        bad = bad + 1;
                        if (bad <= 5)
                            $display("error: window %0d bank %0d word %0d is %08x, model %08x", w, b, a, got, want);
                    end
                end
            if (bad != 0) begin
                errors = errors + bad;
                $display("error: window %0d has %0d wrong words", w, bad);
            end
        end
    endtask

    always @(posedge clk) begin
        accept_before <= accept_window;
        take_before <= take_beats;
        valid_before <= beat_valid;
        pop_before <= beat_pop;
        done_before <= dt_done;
        dt_start <= 1'b0;

        if (rst_n) begin
            if (edge_ready && !(accept_before && take_before))
                fail("edge_ready without accept_window and take_beats");
            if (accept_before && valid_before && !pop_before && !beat_valid)
                fail("buffered beat lost while accept_window was high");
            if (dt_done && done_before)
                fail("done longer than one cycle");
            if (dt_bank_req != 8'd0 && !dt_busy)
                fail("bank request outside the transform");

            if (edge_valid && edge_ready && window_taken != 0)
                window_taken = window_taken + 1;
            if (first_due && state == WAIT && !(beat_valid && beat_first))
                fail("taken first beat not at the buffer head");
            first_due = 1'b0;
            if (edge_valid && edge_ready && window_taken == 0 && edge_first && state == WAIT) begin
                window_taken = 1;
                first_due = 1'b1;
            end
            if (window_taken > WINDOW_BEATS)
                fail("more than 2048 beats in a window");

            case (state)
                WAIT: begin
                    if (beat_valid && beat_first) begin
                        dt_start <= 1'b1;
                        running <= 1'b1;
                        pops = 0;
                        started = 1'b0;
                        start_cycle = cycle + 1;
                        state = RUN;
                    end else if (!window_ok && !edge_ready) begin
                        if (beat_valid || window_taken != 0)
                            fail("taken beat dropped as the window closed");
                        window_taken = 0;
                        accept_window <= 1'b0;
                        en_dt <= 1'b0;
                        closes = closes + 1;
                        state = IDLE;
                    end
                end
                IDLE: begin
                    if (window_ok) begin
                        accept_window <= 1'b1;
                        en_dt <= 1'b1;
                        state = WAIT;
                    end
                end
                RUN: begin
                    if (started && !dt_busy && !dt_done)
                        fail("busy low before done");
                    if (dt_busy)
                        started = 1'b1;
                    if (beat_pop && beat_valid)
                        pops = pops + 1;
                    if (pops == WINDOW_BEATS)
                        accept_window <= 1'b0;
                    if (dt_done) begin
                        if (pops != WINDOW_BEATS)
                            fail("window not fully taken");
                        $display("window %0d: %0d cycles from start to done", window, cycle - start_cycle);
                        if (cycle - start_cycle > longest)
                            longest = cycle - start_cycle;
                        if (stall == 0 && cycle - start_cycle > CYCLE_LIMIT)
                            fail("transform over its cycle budget");
                        en_dt <= 1'b0;
                        running <= 1'b0;
                        state = READ;
                    end
                end
                GAP: begin
                    if (dt_busy)
                        fail("busy after done");
                    if (gap_count < gap) begin
                        gap_count = gap_count + 1;
                    end else if (window >= windows) begin
                        state = STOP;
                    end else if (window_ok) begin
                        preload(window);
                        window_taken = 0;
                        accept_window <= 1'b1;
                        en_dt <= 1'b1;
                        state = WAIT;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ENABLE and MODEL_VALID of the modelled sequencer
    integer off_cycles = 0;
    integer first_clears = 0;
    integer wait_clears = 0;

    // changed at the falling edge, so that a clear acts in the cycle a first beat is taken
    always @(negedge clk) begin
        if (!window_ok) begin
            if (off_cycles == 0)
                window_ok = 1'b1;
            else
                off_cycles = off_cycles - 1;
        end else if (rst_n && state == WAIT && edge_valid && edge_ready && edge_first && window_taken == 0
                     && clear_first != 0) begin
            window_ok = 1'b0;
            off_cycles = random(0) % 8;
            first_clears = first_clears + 1;
        end else if (clear_rate != 0) begin
            if (random(0) % 1000 < clear_rate) begin
                window_ok = 1'b0;
                off_cycles = random(0) % 8;
                if (state == WAIT)
                    wait_clears = wait_clears + 1;
            end
        end
    end

    // read-back through the gather side: a request every cycle, each
    // checked on the lanes four cycles later
    integer check_row [0:7];
    integer check_word [0:7];
    reg [7:0] check_due = 8'd0;

    function [31:0] model_word(input integer w, input integer r, input integer k);
        model_word = expected[w * 4096 + (r % 8) * 512 + (r / 8) * 32 + k];
    endfunction

    task read_back(input integer w);
        integer n;
        integer r;
        integer k;
        integer slot;
        begin
            @(negedge clk);
            sel_dt = 1'b0;
            for (n = 0; n < readbacks + 4; n = n + 1) begin
                @(negedge clk);
                slot = n % 8;
                if (check_due[(n + 4) % 8]) begin
                    r = check_row[(n + 4) % 8];
                    k = check_word[(n + 4) % 8];
                    if (lane_up !== model_word(w, r - 1, k) || lane_mid !== model_word(w, r, k) || lane_down !== model_word(w, r + 1, k))
                        fail("lane word differs from the model");
                    check_due[(n + 4) % 8] = 1'b0;
                end
                if (n < readbacks) begin
                    r = 1 + (random(0) % 126);
                    k = random(0) % 32;
                    check_row[slot] = r;
                    check_word[slot] = k;
                    check_due[slot] = 1'b1;
                    gather_req = (8'd1 << ((r - 1) % 8)) | (8'd1 << (r % 8)) | (8'd1 << ((r + 1) % 8));
                    gather_addr = 72'd0;
                    gather_addr[9 * ((r - 1) % 8) +: 9] = ((r - 1) / 8) * 32 + k;
                    gather_addr[9 * (r % 8) +: 9] = (r / 8) * 32 + k;
                    gather_addr[9 * ((r + 1) % 8) +: 9] = ((r + 1) / 8) * 32 + k;
                    gather_lane_req = 1'b1;
                    gather_lane_row = r;
                end else begin
                    gather_req = 8'd0;
                    gather_lane_req = 1'b0;
                end
            end
            sel_dt = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (state == READ) begin
            repeat (4) @(posedge clk);
            check_banks(window);
            if (readbacks > 0)
                read_back(window);
            window = window + 1;
            gap_count = 0;
            state = GAP;
        end
    end

    // reset in the middle of a window
    initial begin
        wait (reset_beat > 0 && taken >= reset_beat);
        @(negedge clk);
        rst_n = 1'b0;
        source_on = 1'b0;
        accept_window = 1'b0;
        running = 1'b0;
        en_dt = 1'b0;
        state = GAP;
        repeat (3) begin
            @(negedge clk);
            if (edge_ready || beat_valid || dt_busy || dt_bank_req != 8'd0)
                fail("port active in reset");
        end
        taken = resume;
        source_on = 1'b1;
        edge_valid = 1'b1;
        edge_first = stream[resume][8];
        edge_flags = stream[resume][7:0];
        @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        if (edge_ready)
            fail("beat taken in the first cycle after reset");
    end

    initial begin
        if (!$value$plusargs("stream=%s", stream_file)) begin
            $display("BENCH FAIL: no +stream");
            $finish;
        end
        if (!$value$plusargs("expect=%s", expect_file)) begin
            $display("BENCH FAIL: no +expect");
            $finish;
        end
        if (!$value$plusargs("beats=%d", beats))
            beats = 0;
        if (!$value$plusargs("windows=%d", windows))
            windows = 1;
        if (!$value$plusargs("framing=%d", framing))
            framing = 0;
        if (!$value$plusargs("stall=%d", stall))
            stall = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("gap=%d", gap))
            gap = 4;
        if (!$value$plusargs("reset_beat=%d", reset_beat))
            reset_beat = 0;
        if (!$value$plusargs("resume=%d", resume))
            resume = 0;
        if (!$value$plusargs("readback=%d", readbacks))
            readbacks = 256;
        if (!$value$plusargs("clear_first=%d", clear_first))
            clear_first = 0;
        if (!$value$plusargs("clear_rate=%d", clear_rate))
            clear_rate = 0;
        $readmemh(stream_file, stream, 0, beats - 1);
        $readmemh(expect_file, expected, 0, windows * 4096 - 1);
        random_state = 32'h9e37_79b9 ^ seed;

        // a falling edge, so the asynchronous resets act before any clock
        #1 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;

        while (state != STOP && cycle < 40000 * (windows + 1) * (1 + stall / 10))
            @(posedge clk);

        if (state != STOP)
            fail("watchdog: the windows did not finish");
        if (framing_errors !== framing[15:0]) begin
            $display("error: framing errors %0d, expected %0d", framing_errors, framing);
            errors = errors + 1;
        end
        if (taken != beats)
            fail("not every beat of the stream was taken");
        if (clear_first != 0 && first_clears != windows)
            fail("not every window closed as its first beat was taken");
        if (clear_rate != 0 && closes == 0)
            fail("no window closed while waiting for its first beat");
        if (clear_first != 0 || clear_rate != 0)
            $display("FIGURE window_clears %0d at a first beat, %0d while waiting, %0d returns to idle",
                     first_clears, wait_clears, closes);
        $display("FIGURE transform_cycles %0d", longest);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule

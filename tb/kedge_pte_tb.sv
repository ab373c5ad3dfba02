module kedge_pte_tb;

    localparam int CASE_WORDS = 8192;
    localparam int POSE_BASE = 'h0010;
    localparam int REGISTER_BASE = 'h0020;
    localparam int CHANGE_BASE = 'h0080;
    localparam int MODEL_A_BASE = 'h0100;
    localparam int MODEL_B_BASE = 'h0300;
    localparam int WINDOW_BASE = 'h0500;
    localparam int WINDOW_STRIDE = 'h0220;
    localparam int EXPECT_OFFSET = 'h0200;
    localparam int BEATS_PER_WINDOW = 2048;

    localparam logic [12:0] REG_ID = 13'h1000;
    localparam logic [12:0] REG_CTRL = 13'h1004;
    localparam logic [12:0] REG_STATUS = 13'h1008;
    localparam logic [12:0] REG_COMMAND = 13'h100C;
    localparam logic [12:0] REG_INIT_POSE = 13'h1010;
    localparam logic [12:0] REG_SAMPLES = 13'h1030;
    localparam logic [12:0] REG_MAX_ITER = 13'h1034;
    localparam logic [12:0] REG_FOCAL = 13'h1038;
    localparam logic [12:0] REG_CENTER = 13'h103C;
    localparam logic [12:0] REG_NEAR_Z = 13'h1040;
    localparam logic [12:0] REG_STEP_LIMIT = 13'h1044;
    localparam logic [12:0] REG_FIT_LIMIT = 13'h1048;
    localparam logic [12:0] REG_LAMBDA = 13'h104C;
    localparam logic [12:0] REG_PIVOT_FLOOR = 13'h1050;
    localparam logic [12:0] REG_LAST_STATUS = 13'h1060;
    localparam logic [12:0] REG_LAST_COST_LO = 13'h1064;
    localparam logic [12:0] REG_LAST_COST_HI = 13'h1068;
    localparam logic [12:0] REG_PERF_TRANSFORM = 13'h106C;
    localparam logic [12:0] REG_PERF_ITERATION = 13'h1070;
    localparam logic [12:0] REG_PERF_SAMPLE_SPAN = 13'h1074;
    localparam logic [12:0] REG_WINDOWS = 13'h1078;
    localparam logic [12:0] REG_FRAMING_ERRORS = 13'h107C;

    localparam logic [31:0] ID_VALUE = 32'h4B50_5445;
    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] CTRL_MODEL_VALID = 32'h2;

    localparam int STATE_IDLE = 0;
    localparam int STATE_WAIT_WINDOW = 1;
    localparam int STATE_TRANSFORM = 2;
    localparam int STATE_ITERATE = 3;
    localparam int STATE_OUTPUT = 4;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    localparam int TRANSFORM_GOAL = 34000;
    localparam int INTERVAL_MIN = 2;
    localparam int INTERVAL_MAX = 7;
    localparam int ITERATION_OVERHEAD = 552;

    // clocks and resets

    real clk_period_ns;
    logic clk;
    logic hclk;
    logic rst_n;
    logic hresetn;

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 12.5;
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // hclk starts off the clk grid, so no two edges coincide
    initial begin
        hclk = 1'b0;
        #3.3;
        forever begin
            #10.0;
            hclk = ~hclk;
        end
    end

    // design under test

    logic        edge_valid;
    logic        edge_ready;
    logic        edge_first;
    logic [7:0]  edge_flags;
    logic        pose_valid;
    logic        pose_ready;
    logic        pose_last;
    logic [31:0] pose_data;
    logic        hsel;
    logic [12:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic [7:0]  scan_out;
    logic        other_slave_busy;

    assign hready = other_slave_busy ? 1'b0 : hreadyout;

    kedge_pte dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .edge_valid (edge_valid),
        .edge_ready (edge_ready),
        .edge_first (edge_first),
        .edge_flags (edge_flags),
        .pose_valid (pose_valid),
        .pose_ready (pose_ready),
        .pose_last  (pose_last),
        .pose_data  (pose_data),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    // reporting

    string test_name;
    int errors;
    real watchdog_ns;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
        if (errors >= 20) begin
            $display("BENCH FAIL (%0d errors, stopped early)", errors);
            $finish;
        end
    endfunction

    function automatic void finish_bench();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endfunction

    initial begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
        finish_bench();
    end

    // xorshift, the same sequence in every simulator

    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (next_random() % 100) < percent;
    endfunction

    // case data from tests/gen_cases.py

    logic [31:0] case_words [0:CASE_WORDS-1];
    string case_name;
    int case_windows;
    int case_samples;
    int case_registers;
    int case_changes;

    task automatic load_case(input string name);
        for (int i = 0; i < CASE_WORDS; i++)
            case_words[i] = 32'h0;
        case_name = name;
        $readmemh({"tests/cases/", name, ".hex"}, case_words);
        case_windows = case_words[0];
        case_samples = case_words[1];
        case_registers = case_words[2];
        case_changes = case_words[3];
        if (case_windows < 1 || case_windows > 12 || case_samples > 512 || case_registers > 48
                || case_changes > 16) begin
            fail($sformatf("case %s is missing or malformed", name));
            finish_bench();
        end
        $display("case %s: %0d windows, %0d samples", name, case_windows, case_samples);
    endtask

    function automatic logic [7:0] window_beat(input int window, input int beat);
        logic [31:0] word;
        word = case_words[WINDOW_BASE + window * WINDOW_STRIDE + beat / 4];
        return word[8 * (beat % 4) +: 8];
    endfunction

    function automatic logic [31:0] expected_word(input int window, input int index);
        return case_words[WINDOW_BASE + window * WINDOW_STRIDE + EXPECT_OFFSET + index];
    endfunction

    // ahb master

    localparam int XFER_MAX = 64;
    logic        xfer_sel   [0:XFER_MAX-1];
    logic [1:0]  xfer_trans [0:XFER_MAX-1];
    logic        xfer_write [0:XFER_MAX-1];
    logic [12:0] xfer_addr  [0:XFER_MAX-1];
    logic [2:0]  xfer_size  [0:XFER_MAX-1];
    logic [31:0] xfer_wdata [0:XFER_MAX-1];
    logic [31:0] xfer_rdata [0:XFER_MAX-1];
    logic        xfer_error [0:XFER_MAX-1];
    int          xfer_count;
    bit          ahb_locked;
    bit          ahb_aborted;
    int          ahb_accepted;
    int          ahb_timeout_cycles;

    task automatic ahb_lock();
        while (ahb_locked)
            @(posedge hclk);
        ahb_locked = 1;
        xfer_count = 0;
    endtask

    task automatic ahb_unlock();
        ahb_locked = 0;
    endtask

    function automatic void ahb_add(input bit write, input logic [12:0] address, input logic [31:0] data,
                                    input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ,
                                    input bit select = 1'b1);
        xfer_sel[xfer_count] = select;
        xfer_trans[xfer_count] = trans;
        xfer_write[xfer_count] = write;
        xfer_addr[xfer_count] = address;
        xfer_size[xfer_count] = size;
        xfer_wdata[xfer_count] = data;
        xfer_rdata[xfer_count] = 32'h0;
        xfer_error[xfer_count] = 1'b0;
        xfer_count++;
    endfunction

    // During an AHB reset the bus shows a write to a register that the
    // abandoned access never names, so a slave that lets its crossing
    // registers follow the bus makes the core write there.
    bit          decoy_active;
    logic [12:0] decoy_address;

    task automatic ahb_present(input int index);
        if (index < xfer_count) begin
            hsel = xfer_sel[index];
            htrans = xfer_trans[index];
            hwrite = xfer_write[index];
            haddr = xfer_addr[index];
            hsize = xfer_size[index];
        end else if (decoy_active) begin
            hsel = 1'b0;
            htrans = HTRANS_IDLE;
            hwrite = 1'b1;
            haddr = decoy_address;
            hsize = 3'd2;
        end else begin
            // idle cycles carry random address and control, which the slave must ignore
            hsel = chance(50);
            htrans = HTRANS_IDLE;
            hwrite = chance(50);
            haddr = 13'(next_random());
            hsize = 3'(next_random());
        end
    endtask

    // Every bus access goes through one process, because Verilator copies a
    // task into every caller. other_cycles is a wait state of another slave
    // that holds our first address phase.
    int ahb_other_cycles;
    int ahb_requests;
    int ahb_completions;

    task automatic ahb_run(input int other_cycles = 0);
        ahb_other_cycles = other_cycles;
        ahb_requests++;
        wait (ahb_completions == ahb_requests);
    endtask

    // Drives change 1 ns after a rising edge and outputs are sampled on the
    // falling edge before the next one. A process woken on the rising edge
    // itself races with the design in Verilator.
    real last_hclk_edge = 0.0;
    real last_clk_edge = 0.0;

    always @(posedge hclk)
        last_hclk_edge = $realtime;

    always @(posedge clk)
        last_clk_edge = $realtime;

    task automatic align_hclk();
        if ($realtime - last_hclk_edge < 0.5 || $realtime - last_hclk_edge > 8.0) begin
            @(posedge hclk);
            #1.0;
        end
    endtask

    task automatic align_clk();
        if ($realtime - last_clk_edge < 0.5 || $realtime - last_clk_edge > clk_period_ns / 2.0 - 1.0) begin
            @(posedge clk);
            #1.0;
        end
    endtask

    initial begin : ahb_engine
        int address_index;
        int data_index;
        int waits;
        bit error_first;
        bit running;
        bit seen_ready;
        bit seen_resp;
        bit seen_readyout;
        bit seen_reset;
        bit seen_other;
        logic [31:0] seen_data;
        ahb_requests = 0;
        ahb_completions = 0;
        forever begin
            wait (ahb_requests != ahb_completions);
            align_hclk();
            address_index = 0;
            data_index = -1;
            waits = 0;
            error_first = 0;
            ahb_aborted = 0;
            running = 1;
            other_slave_busy = ahb_other_cycles > 0;
            ahb_present(0);
            while (running) begin
                @(negedge hclk);
                seen_other = other_slave_busy;
                seen_ready = seen_other ? 1'b0 : hreadyout;
                seen_readyout = hreadyout;
                seen_resp = hresp;
                seen_data = hrdata;
                seen_reset = !hresetn;
                @(posedge hclk);
                #1.0;
                if (seen_reset || !hresetn) begin
                    ahb_aborted = 1;
                    other_slave_busy = 1'b0;
                    ahb_present(xfer_count);
                    running = 0;
                end else if (seen_other) begin
                    if (seen_readyout !== 1'b1 || seen_resp !== 1'b0)
                        fail("the slave responded while another slave held hready low");
                    ahb_other_cycles--;
                    if (ahb_other_cycles <= 0)
                        other_slave_busy = 1'b0;
                end else if (seen_ready) begin
                    if (data_index >= 0) begin
                        xfer_rdata[data_index] = seen_data;
                        xfer_error[data_index] = seen_resp;
                        if (seen_resp && !error_first)
                            fail($sformatf("one-cycle ERROR response at 0x%04h", xfer_addr[data_index]));
                        if (!xfer_trans[data_index][1] && (waits > 0 || seen_resp))
                            fail($sformatf("IDLE or BUSY transfer at 0x%04h not answered OKAY at once",
                                           xfer_addr[data_index]));
                    end
                    waits = 0;
                    error_first = 0;
                    if (address_index < xfer_count) begin
                        data_index = address_index;
                        address_index++;
                        ahb_accepted++;
                        hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : next_random();
                        ahb_present(address_index);
                    end else begin
                        running = 0;
                    end
                end else begin
                    if (data_index < 0)
                        fail("hreadyout low with no transfer in its data phase");
                    if (seen_resp)
                        error_first = 1;
                    else if (error_first)
                        fail("ERROR response withdrawn before its second cycle");
                    waits++;
                    if (waits > ahb_timeout_cycles) begin
                        fail($sformatf("no response to the access at 0x%04h", xfer_addr[data_index]));
                        ahb_present(xfer_count);
                        running = 0;
                    end
                end
            end
            ahb_completions++;
        end
    end

    // single accesses

    localparam int OP_WRITE = 0;
    localparam int OP_READ = 1;
    localparam int OP_WRITE_OK = 2;
    localparam int OP_WRITE_ERROR = 3;
    localparam int OP_READ_OK = 4;
    localparam int OP_READ_CHECK = 5;
    localparam int OP_READ_ERROR = 6;

    bit          host_busy;
    int          host_requests;
    int          host_completions;
    int          host_kind;
    logic [12:0] host_address;
    logic [31:0] host_data;
    logic [2:0]  host_size;
    string       host_what;
    logic [31:0] host_read;
    bit          host_error;

    task automatic host_op(input int kind, input logic [12:0] address, input logic [31:0] data,
                           input logic [2:0] size, input string what);
        while (host_busy)
            @(posedge hclk);
        host_busy = 1;
        host_kind = kind;
        host_address = address;
        host_data = data;
        host_size = size;
        host_what = what;
        host_requests++;
        wait (host_completions == host_requests);
        host_busy = 0;
    endtask

    initial begin : host_engine
        bit write;
        host_requests = 0;
        host_completions = 0;
        forever begin
            wait (host_requests != host_completions);
            write = host_kind == OP_WRITE || host_kind == OP_WRITE_OK || host_kind == OP_WRITE_ERROR;
            ahb_lock();
            ahb_add(write, host_address, write ? host_data : 32'h0, host_size);
            ahb_run();
            host_read = xfer_rdata[0];
            host_error = xfer_error[0];
            ahb_unlock();
            case (host_kind)
                OP_WRITE_OK:
                    if (host_error)
                        fail($sformatf("write of 0x%08h to 0x%04h got ERROR", host_data, host_address));
                OP_WRITE_ERROR:
                    if (!host_error)
                        fail($sformatf("write of 0x%08h to 0x%04h (size %0d) was not refused",
                                       host_data, host_address, host_size));
                OP_READ_OK:
                    if (host_error)
                        fail($sformatf("read of 0x%04h got ERROR", host_address));
                OP_READ_CHECK:
                    if (host_error || host_read !== host_data)
                        fail($sformatf("%s read 0x%08h (error %b) at 0x%04h, expected 0x%08h", host_what,
                                       host_read, host_error, host_address, host_data));
                OP_READ_ERROR:
                    if (!host_error)
                        fail($sformatf("read of 0x%04h (size %0d) was not refused", host_address, host_size));
                default: ;
            endcase
            host_completions++;
        end
    end

    task automatic ahb_single(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error,
                              input logic [2:0] size = 3'd2);
        host_op(write ? OP_WRITE : OP_READ, address, data, size, "");
        read_data = host_read;
        error = host_error;
    endtask

    task automatic write_ok(input logic [12:0] address, input logic [31:0] data);
        host_op(OP_WRITE_OK, address, data, 3'd2, "");
    endtask

    task automatic write_error(input logic [12:0] address, input logic [31:0] data,
                               input logic [2:0] size = 3'd2);
        host_op(OP_WRITE_ERROR, address, data, size, "");
    endtask

    task automatic read_ok(input logic [12:0] address, output logic [31:0] data);
        host_op(OP_READ_OK, address, 32'h0, 3'd2, "");
        data = host_read;
    endtask

    task automatic read_check(input logic [12:0] address, input logic [31:0] expected,
                              input string what = "");
        host_op(OP_READ_CHECK, address, expected, 3'd2, what);
    endtask

    task automatic read_error(input logic [12:0] address, input logic [2:0] size = 3'd2);
        host_op(OP_READ_ERROR, address, 32'h0, size, "");
    endtask

    task automatic read_status(output int state, output logic [31:0] status);
        read_ok(REG_STATUS, status);
        state = int'(status[2:0]);
    endtask

    task automatic wait_state(input int wanted, input int polls = 4000);
        int state;
        logic [31:0] status;
        for (int i = 0; i < polls; i++) begin
            read_status(state, status);
            if (state == wanted)
                return;
        end
        fail($sformatf("engine never reached state %0d", wanted));
    endtask

    task automatic wait_idle();
        int state;
        logic [31:0] status;
        for (int i = 0; i < 20000; i++) begin
            read_status(state, status);
            if (status[5] && state == STATE_IDLE)
                return;
        end
        fail("engine never returned to idle");
    endtask

    // edge source

    int stream_window;
    int stream_stall_percent;
    bit stream_abort;
    int window_beats_accepted;
    int framing_expected;

    int stream_requests;
    int stream_completions;
    int stream_source_window;
    int stream_position;
    int stream_stray;
    int stream_misplaced;

    // position counts windows since the last core reset
    task automatic send_window(input int window, input int position, input int stray = 0,
                               input int misplaced = -1);
        stream_source_window = window;
        stream_position = position;
        stream_stray = stray;
        stream_misplaced = misplaced;
        stream_requests++;
        wait (stream_completions == stream_requests);
    endtask

    initial begin : stream_engine
        int beat;
        bit first;
        bit seen_ready;
        logic [7:0] flags;
        stream_requests = 0;
        stream_completions = 0;
        forever begin
            wait (stream_requests != stream_completions);
            align_clk();
            stream_window = -1;
            for (beat = -stream_stray; beat < BEATS_PER_WINDOW && !stream_abort; beat++) begin
                if (beat == 0) begin
                    framing_expected += stream_stray;
                    stream_window = stream_position;
                    window_beats_accepted = 0;
                end
                first = beat == 0 || beat == stream_misplaced;
                flags = beat < 0 ? 8'(next_random()) : window_beat(stream_source_window, beat);
                while (stream_stall_percent > 0 && chance(stream_stall_percent) && !stream_abort) begin
                    edge_valid = 1'b0;
                    @(posedge clk);
                    #1.0;
                end
                if (!stream_abort) begin
                    edge_valid = 1'b1;
                    edge_first = first && beat >= 0;
                    edge_flags = flags;
                    do begin
                        @(negedge clk);
                        seen_ready = edge_ready === 1'b1 && rst_n;
                        @(posedge clk);
                        #1.0;
                    end while (!seen_ready && !stream_abort);
                    edge_valid = 1'b0;
                    edge_first = 1'b0;
                end
            end
            if (stream_misplaced > 0 && !stream_abort)
                framing_expected++;
            stream_completions++;
        end
    end

    // pose sink and monitors

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_HELD = 2;
    localparam int READY_BUDGET = 3;

    int ready_mode;
    int ready_budget;
    logic [31:0] expected_beats [$];
    int beat_index;
    int packets_received;
    int packets_since_reset;
    bit hold_pending;
    logic [31:0] hold_data;
    logic hold_last;
    bit check_core_reset_outputs;

    always @(posedge clk) begin
        if (pose_valid === 1'b1 && pose_ready === 1'b1 && rst_n) begin
            if (expected_beats.size() == 0) begin
                fail($sformatf("unexpected pose beat 0x%08h", pose_data));
            end else begin
                logic [31:0] expected;
                expected = expected_beats.pop_front();
                if (pose_data !== expected)
                    fail($sformatf("pose beat %0d of packet %0d is 0x%08h, expected 0x%08h",
                                   beat_index, packets_received, pose_data, expected));
            end
            if (pose_last !== (beat_index == 6))
                fail($sformatf("pose_last is %b on beat %0d", pose_last, beat_index));
            if (beat_index == 6) begin
                beat_index = 0;
                packets_received++;
                packets_since_reset++;
            end else begin
                beat_index++;
            end
            if (ready_mode == READY_BUDGET && ready_budget > 0)
                ready_budget--;
        end
        if (rst_n && pose_valid === 1'b0 && (pose_data !== 32'h0 || pose_last !== 1'b0))
            fail("pose_data or pose_last not 0 while pose_valid is low");
        if (hold_pending && rst_n) begin
            if (pose_valid !== 1'b1 || pose_data !== hold_data || pose_last !== hold_last)
                fail("pose_valid, pose_data or pose_last changed before the beat was taken");
        end
        hold_pending = rst_n && pose_valid === 1'b1 && pose_ready !== 1'b1;
        hold_data = pose_data;
        hold_last = pose_last;
        if (rst_n && (pose_valid !== 1'b0 && pose_valid !== 1'b1))
            fail("pose_valid is unknown");
        if (rst_n && (edge_ready !== 1'b0 && edge_ready !== 1'b1))
            fail("edge_ready is unknown");
        case (ready_mode)
            READY_ALWAYS: pose_ready <= 1'b1;
            READY_RANDOM: pose_ready <= chance(50);
            READY_BUDGET: pose_ready <= ready_budget > 0;
            default: pose_ready <= 1'b0;
        endcase
    end

    // no transfer while in reset
    always @(posedge clk) begin
        if (!rst_n || check_core_reset_outputs) begin
            if (edge_ready !== 1'b0)
                fail("edge_ready high while the core is in reset or not yet enabled");
            if (pose_valid !== 1'b0)
                fail("pose_valid high while the core is in reset or after it");
        end
        if (edge_valid && edge_ready === 1'b1 && rst_n) begin
            if (stream_window >= 0) begin
                window_beats_accepted++;
                // window n may start only once packet n-2 has left the output
                if (packets_since_reset < stream_window - 1)
                    fail($sformatf("beat of window %0d taken while packet %0d was still held",
                                   stream_window, stream_window - 2));
            end
        end
    end

    always @(posedge hclk) begin
        if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
            fail("hreadyout low or hresp high during the host reset");
    end

    task automatic expect_packet(input int window);
        for (int i = 0; i < 7; i++)
            expected_beats.push_back(expected_word(window, i));
    endtask

    task automatic wait_packets(input int count);
        while (packets_since_reset < count)
            @(posedge clk);
    endtask

    // engine set-up

    task automatic load_model_memory();
        for (int first = 0; first < case_samples; first += 32) begin
            ahb_lock();
            for (int i = first; i < first + 32 && i < case_samples; i++) begin
                ahb_add(1'b1, 13'(4 * i), case_words[MODEL_A_BASE + i]);
                ahb_add(1'b1, 13'('h800 + 4 * i), case_words[MODEL_B_BASE + i]);
            end
            ahb_run();
            for (int i = 0; i < xfer_count; i++)
                if (xfer_error[i])
                    fail($sformatf("model word write at 0x%04h got ERROR", xfer_addr[i]));
            ahb_unlock();
        end
    endtask

    task automatic check_model_memory();
        for (int first = 0; first < case_samples; first += 32) begin
            ahb_lock();
            for (int i = first; i < first + 32 && i < case_samples; i++) begin
                ahb_add(1'b0, 13'(4 * i), 32'h0);
                ahb_add(1'b0, 13'('h800 + 4 * i), 32'h0);
            end
            ahb_run();
            for (int i = 0; i < xfer_count; i++) begin
                int sample;
                logic [31:0] expected;
                sample = (int'(xfer_addr[i]) & 'h7FF) / 4;
                expected = xfer_addr[i][11] ? case_words[MODEL_B_BASE + sample] : case_words[MODEL_A_BASE + sample];
                if (xfer_error[i] || xfer_rdata[i] !== expected)
                    fail($sformatf("model word at 0x%04h read 0x%08h (error %b), expected 0x%08h",
                                   xfer_addr[i], xfer_rdata[i], xfer_error[i], expected));
            end
            ahb_unlock();
        end
    endtask

    task automatic write_case_registers();
        ahb_lock();
        for (int i = 0; i < case_registers; i++)
            ahb_add(1'b1, 13'(case_words[REGISTER_BASE + 2 * i]), case_words[REGISTER_BASE + 2 * i + 1]);
        for (int i = 0; i < 6; i++)
            ahb_add(1'b1, REG_INIT_POSE + 13'(4 * i), case_words[POSE_BASE + i]);
        ahb_run();
        for (int i = 0; i < xfer_count; i++)
            if (xfer_error[i])
                fail($sformatf("register write at 0x%04h got ERROR", xfer_addr[i]));
        ahb_unlock();
    endtask

    task automatic load_pose();
        logic [31:0] status;
        write_ok(REG_COMMAND, 32'h1);
        for (int i = 0; i < 2000; i++) begin
            read_ok(REG_STATUS, status);
            if (status[5:4] == 2'b11 && status[2:0] == 3'd0)
                return;
        end
        fail("LOAD_POSE never finished");
    endtask

    // load a case into the idle engine
    task automatic configure(input bit check_memory = 0, input bit enable = 1);
        write_ok(REG_CTRL, 32'h0);
        write_case_registers();
        load_model_memory();
        if (check_memory)
            check_model_memory();
        load_pose();
        if (enable)
            write_ok(REG_CTRL, CTRL_ENABLE | CTRL_MODEL_VALID);
    endtask

    // per-window checks through the registers

    int windows_since_reset;
    int perf_transform_max;
    int perf_iteration_max;
    int perf_span_max;

    // The interval is not known to the bench, so the first span with more
    // than one sample sets it and every later pass of the run must agree.
    int sample_interval;

    task automatic check_sample_span(input int span, input int samples);
        if (samples < 2) begin
            if (span != 0)
                fail($sformatf("PERF_SAMPLE_SPAN of %0d with a single sample", span));
            return;
        end
        if (span % (samples - 1) != 0) begin
            fail($sformatf("PERF_SAMPLE_SPAN of %0d is no whole number of intervals over %0d samples",
                           span, samples));
            return;
        end
        if (span / (samples - 1) < INTERVAL_MIN || span / (samples - 1) > INTERVAL_MAX)
            fail($sformatf("sample interval of %0d cycles outside %0d to %0d", span / (samples - 1),
                           INTERVAL_MIN, INTERVAL_MAX));
        if (sample_interval == 0)
            sample_interval = span / (samples - 1);
        else if (span / (samples - 1) != sample_interval)
            fail($sformatf("sample interval of %0d cycles, %0d in an earlier pass", span / (samples - 1),
                           sample_interval));
    endtask

    task automatic check_window_registers(input int window);
        int transform;
        int iteration;
        int span;
        logic [31:0] samples;
        logic [31:0] data;
        logic [31:0] cost_low;
        logic [31:0] cost_high;
        logic [31:0] status;
        status = expected_word(window, 6);
        read_check(REG_LAST_STATUS, status, "LAST_STATUS");
        read_ok(REG_LAST_COST_LO, cost_low);
        read_ok(REG_LAST_COST_HI, cost_high);
        if (cost_low !== expected_word(window, 7) || cost_high !== expected_word(window, 8))
            fail($sformatf("LAST_COST is 0x%04h_%08h, expected 0x%04h_%08h", cost_high, cost_low,
                           expected_word(window, 8), expected_word(window, 7)));
        read_check(REG_WINDOWS, 32'(windows_since_reset), "WINDOWS");
        $display("  %s window %0d: status %0d after %0d passes, %0d valid, cost %0d",
                 case_name, window, status[3:0], status[15:8], status[25:16],
                 {cost_high[15:0], cost_low});
        read_ok(REG_PERF_TRANSFORM, data);
        transform = int'(data);
        read_ok(REG_PERF_ITERATION, data);
        iteration = int'(data);
        read_ok(REG_PERF_SAMPLE_SPAN, data);
        span = int'(data);
        read_ok(REG_SAMPLES, samples);
        $display("  transform %0d cycles, longest iteration %0d cycles, sample span %0d cycles",
                 transform, iteration, span);
        if (transform < 2 * 128 * 128)
            fail($sformatf("PERF_TRANSFORM of %0d is shorter than two passes", transform));
        if (iteration <= 0)
            fail("PERF_ITERATION is zero");
        check_sample_span(span, int'(samples));
        if (stream_stall_percent == 0 && transform > TRANSFORM_GOAL)
            fail($sformatf("transform takes %0d cycles, above %0d", transform, TRANSFORM_GOAL));
        if (sample_interval > 0 && iteration > int'(samples) * sample_interval + ITERATION_OVERHEAD)
            fail($sformatf("iteration takes %0d cycles, above %0d samples of %0d cycles and %0d more",
                           iteration, samples, sample_interval, ITERATION_OVERHEAD));
        if (transform > perf_transform_max)
            perf_transform_max = transform;
        if (iteration > perf_iteration_max)
            perf_iteration_max = iteration;
        if (span > perf_span_max)
            perf_span_max = span;
    endtask

    // with end_idle, ENABLE falls after the last beat and the engine ends in idle
    task automatic run_windows(input int first, input int count, input bit check_registers = 1,
                               input bit end_idle = 1);
        int base;
        base = packets_since_reset;
        for (int w = first; w < first + count; w++)
            expect_packet(w);
        fork
            begin
                for (int w = first; w < first + count; w++)
                    send_window(w, base + w - first);
                stream_window = -1;
                if (end_idle)
                    write_ok(REG_CTRL, CTRL_MODEL_VALID);
            end
            begin
                for (int w = first; w < first + count; w++) begin
                    wait_packets(base + w - first + 1);
                    windows_since_reset++;
                    if (check_registers)
                        check_window_registers(w);
                end
            end
        join
        if (end_idle)
            wait_idle();
    endtask

    // configuration writes that the case makes during the window before `window`
    task automatic apply_changes(input int window);
        for (int i = 0; i < case_changes; i++)
            if (case_words[CHANGE_BASE + 3 * i] == window)
                write_ok(13'(case_words[CHANGE_BASE + 3 * i + 1]), case_words[CHANGE_BASE + 3 * i + 2]);
    endtask

    task automatic run_case(input string name);
        load_case(name);
        configure();
        run_windows(0, case_windows);
    endtask

    // resets

    task automatic core_reset_assert();
        rst_n = 1'b0;
        stream_abort = 1;
        expected_beats.delete();
        beat_index = 0;
    endtask

    task automatic core_reset_release();
        rst_n = 1'b1;
        packets_since_reset = 0;
        windows_since_reset = 0;
        framing_expected = 0;
        stream_window = -1;
    endtask

    // registers at reset values once the slave answers again
    task automatic wait_core_ready();
        logic [31:0] data;
        bit error;
        for (int i = 0; i < 200; i++) begin
            ahb_single(1'b0, REG_ID, 32'h0, data, error);
            if (!error) begin
                if (data !== ID_VALUE)
                    fail($sformatf("ID read 0x%08h after a core reset", data));
                read_check(REG_CTRL, 32'h0, "CTRL after a core reset");
                read_check(REG_STATUS, 32'h20, "STATUS after a core reset");
                read_check(REG_INIT_POSE, 32'h0, "INIT_POSE0 after a core reset");
                read_check(REG_WINDOWS, 32'h0, "WINDOWS after a core reset");
                read_check(REG_LAST_STATUS, 32'h0, "LAST_STATUS after a core reset");
                stream_abort = 0;
                return;
            end
        end
        fail("the slave still answered ERROR long after the core reset ended");
    endtask

    // core reset `phase` hclk edges into an access, left asserted when low_ns is 0
    task automatic core_reset_during_access(input int phase, input bit write, input real low_ns,
                                            input logic [12:0] address, input logic [31:0] value_before);
        int accepted;
        ahb_lock();
        ahb_add(write, address, 32'h5A5A_0000 | 32'(phase));
        accepted = ahb_accepted;
        fork
            ahb_run();
            begin
                wait (ahb_accepted > accepted);
                repeat (phase) @(posedge hclk);
                #7.0;
                core_reset_assert();
                if (low_ns > 0.0) begin
                    #(low_ns);
                    core_reset_release();
                end
            end
        join
        if (!write && !xfer_error[0] && xfer_rdata[0] !== value_before)
            fail($sformatf("read interrupted by a core reset returned OKAY with 0x%08h, expected 0x%08h",
                           xfer_rdata[0], value_before));
        ahb_unlock();
    endtask

    // The reset starts half a nanosecond before a clk edge that lies 1.5 to
    // 7.5 ns after an hclk edge and lasts one clk period, so it ends before
    // the next hclk edge.
    task automatic core_reset_between_hclk_edges();
        real next_clk;
        forever begin
            @(posedge hclk);
            #0.5;
            next_clk = last_clk_edge + clk_period_ns;
            if (next_clk - $realtime > 1.0 && next_clk - $realtime < 7.0) begin
                #(next_clk - $realtime - 0.5);
                core_reset_assert();
                #(clk_period_ns);
                core_reset_release();
                return;
            end
        end
    endtask

    // read in the first cycle after the core reset ends
    task automatic core_reset_end_with_access(input logic [12:0] address, input logic [31:0] expected);
        ahb_lock();
        @(posedge hclk);
        #1.0;
        core_reset_release();
        ahb_add(1'b0, address, 32'h0);
        ahb_run();
        if (!xfer_error[0] && xfer_rdata[0] !== expected)
            fail($sformatf("first read after a core reset returned 0x%08h, expected 0x%08h or ERROR",
                           xfer_rdata[0], expected));
        ahb_unlock();
    endtask

    task automatic core_reset_accesses_refused();
        logic [31:0] data;
        bit error;
        repeat (4) @(posedge hclk);
        ahb_single(1'b0, REG_ID, 32'h0, data, error);
        if (!error)
            fail("read during a core reset was not refused");
        ahb_single(1'b1, REG_FOCAL, 32'h0000_1234, data, error);
        if (!error)
            fail("write during a core reset was not refused");
    endtask

    // The bus stays locked across the host reset, so that no other thread
    // starts an access into it.
    task automatic host_reset_during_access(input int phase, input real offset_ns, input bit write,
                                            input logic [12:0] address,
                                            input bit next_write, input logic [12:0] next_address,
                                            input logic [31:0] next_data,
                                            output logic [31:0] next_read, output bit next_error);
        int accepted;
        ahb_lock();
        ahb_add(write, address, 32'hC0DE_0000 | 32'(phase));
        accepted = ahb_accepted;
        fork
            ahb_run();
            begin
                wait (ahb_accepted > accepted);
                repeat (phase) @(posedge hclk);
                #(offset_ns);
                hresetn = 1'b0;
                decoy_active = 1;
                decoy_address = REG_INIT_POSE + 13'd20;
                ahb_present(xfer_count);
                hwdata = 32'h0BAD_0000 | 32'(phase);
            end
        join
        if (!ahb_aborted && !write && xfer_error[0])
            fail("read finished before the host reset but got ERROR");
        repeat (2) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        decoy_active = 0;
        xfer_count = 0;
        ahb_add(next_write, next_address, next_data);
        ahb_run();
        next_read = xfer_rdata[0];
        next_error = xfer_error[0];
        ahb_unlock();
    endtask

    // wait for the slave to answer after power-up
    task automatic power_up_wait();
        logic [31:0] data;
        bit error;
        for (int i = 0; i < 50; i++) begin
            ahb_single(1'b0, REG_ID, 32'h0, data, error);
            if (!error) begin
                if (data !== ID_VALUE)
                    fail($sformatf("ID read 0x%08h after power-up", data));
                return;
            end
        end
        fail("the slave still answered ERROR long after power-up");
    endtask

    // tests

    task automatic test_workload();
        watchdog_ns = 600000.0 * clk_period_ns;
        load_case("workload");
        configure();
        run_windows(0, case_windows);
        begin
            int hundredths;
            int iteration_limit;
            logic [31:0] samples;
            read_ok(REG_SAMPLES, samples);
            hundredths = (perf_span_max * 100 + (int'(samples) - 1) / 2) / (int'(samples) - 1);
            iteration_limit = 512 * sample_interval + ITERATION_OVERHEAD;
            $display("FIGURE transform_cycles %0d", perf_transform_max);
            $display("FIGURE iteration_cycles %0d", perf_iteration_max);
            $display("FIGURE sample_cycles %0d.%02d", hundredths / 100, hundredths % 100);
            if (perf_transform_max > TRANSFORM_GOAL)
                fail($sformatf("transform takes %0d cycles, above %0d", perf_transform_max, TRANSFORM_GOAL));
            if (sample_interval == 0)
                fail("no sample interval was measured");
            if (perf_iteration_max > iteration_limit)
                fail($sformatf("iteration takes %0d cycles, above %0d at %0d cycles a sample",
                               perf_iteration_max, iteration_limit, sample_interval));
        end
    endtask

    task automatic check_reset_values();
        read_check(REG_ID, ID_VALUE, "ID");
        read_check(REG_CTRL, 32'h0, "CTRL");
        read_check(REG_STATUS, 32'h20, "STATUS");
        read_check(REG_COMMAND, 32'h0, "COMMAND");
        for (int i = 0; i < 6; i++)
            read_check(REG_INIT_POSE + 13'(4 * i), 32'h0, "INIT_POSE");
        read_check(REG_SAMPLES, 32'd512, "SAMPLES");
        read_check(REG_MAX_ITER, 32'd10, "MAX_ITER");
        read_check(REG_FOCAL, 32'h0800, "FOCAL");
        read_check(REG_CENTER, 32'h3F80_3F80, "CENTER");
        read_check(REG_NEAR_Z, 32'h0000_1000, "NEAR_Z");
        read_check(REG_STEP_LIMIT, 32'h0010_0100, "STEP_LIMIT");
        read_check(REG_FIT_LIMIT, 32'd4, "FIT_LIMIT");
        read_check(REG_LAMBDA, 32'h0012_0020, "LAMBDA");
        read_check(REG_PIVOT_FLOOR, 32'h0010, "PIVOT_FLOOR");
        read_check(REG_LAST_STATUS, 32'h0, "LAST_STATUS");
        read_check(REG_LAST_COST_LO, 32'h0, "LAST_COST_LO");
        read_check(REG_LAST_COST_HI, 32'h0, "LAST_COST_HI");
        read_check(REG_PERF_TRANSFORM, 32'h0, "PERF_TRANSFORM");
        read_check(REG_PERF_ITERATION, 32'h0, "PERF_ITERATION");
        read_check(REG_PERF_SAMPLE_SPAN, 32'h0, "PERF_SAMPLE_SPAN");
        read_check(REG_WINDOWS, 32'h0, "WINDOWS");
        read_check(REG_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");
    endtask

    task automatic check_read_back();
        logic [12:0] addresses [0:13];
        logic [31:0] masks [0:13];
        logic [31:0] patterns [0:1];
        addresses = '{REG_INIT_POSE, REG_INIT_POSE + 13'd4, REG_INIT_POSE + 13'd8, REG_INIT_POSE + 13'd12,
                      REG_INIT_POSE + 13'd16, REG_INIT_POSE + 13'd20, REG_FOCAL, REG_CENTER, REG_NEAR_Z,
                      REG_STEP_LIMIT, REG_FIT_LIMIT, REG_LAMBDA, REG_PIVOT_FLOOR, REG_CTRL};
        masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                  32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
                  32'h0000_FFFF, 32'h0000_0002};
        patterns = '{32'hA5C3_5A3C, 32'h5A3C_A5C3};
        foreach (patterns[p]) begin
            for (int i = 0; i < 14; i++)
                write_ok(addresses[i], patterns[p] & (i == 13 ? 32'h2 : 32'hFFFF_FFFF));
            for (int i = 0; i < 14; i++)
                read_check(addresses[i], patterns[p] & masks[i], "read-back");
        end
        write_ok(REG_CTRL, 32'h0);
        foreach (patterns[p]) begin
            write_ok(REG_SAMPLES, p == 0 ? 32'd341 : 32'd170);
            write_ok(REG_MAX_ITER, p == 0 ? 32'hA5 : 32'h5A);
            read_check(REG_SAMPLES, p == 0 ? 32'd341 : 32'd170, "SAMPLES");
            read_check(REG_MAX_ITER, p == 0 ? 32'hA5 : 32'h5A, "MAX_ITER");
        end
        write_ok(REG_SAMPLES, 32'd1);
        read_check(REG_SAMPLES, 32'd1, "SAMPLES at 1");
        write_ok(REG_SAMPLES, 32'd512);
        read_check(REG_SAMPLES, 32'd512, "SAMPLES at 512");
        write_ok(REG_MAX_ITER, 32'd255);
        read_check(REG_MAX_ITER, 32'd255, "MAX_ITER at 255");
    endtask

    task automatic check_refusals_when_idle();
        logic [12:0] read_only [0:9];
        logic [12:0] unmapped [0:7];
        logic [31:0] value;
        write_ok(REG_FOCAL, 32'h0000_0C40);
        write_error(REG_FOCAL, 32'h0000_1111, 3'd0);
        write_error(REG_FOCAL, 32'h0000_2222, 3'd1);
        write_error(REG_FOCAL, 32'h0000_3333, 3'd3);
        read_error(REG_FOCAL, 3'd0);
        read_error(REG_FOCAL, 3'd1);
        write_error(REG_FOCAL + 13'd1, 32'h0000_4444);
        write_error(REG_FOCAL + 13'd2, 32'h0000_5555);
        read_error(REG_FOCAL + 13'd3);
        write_error(13'h0002, 32'h0000_6666);
        read_error(13'h0801);
        read_check(REG_FOCAL, 32'h0000_0C40, "FOCAL after refused writes");

        unmapped = '{13'h1028, 13'h102C, 13'h1054, 13'h1058, 13'h105C, 13'h1080, 13'h1800, 13'h1FFC};
        foreach (unmapped[i]) begin
            write_error(unmapped[i], 32'hFFFF_FFFF);
            read_error(unmapped[i]);
        end

        read_only = '{REG_ID, REG_STATUS, REG_LAST_STATUS, REG_LAST_COST_LO, REG_LAST_COST_HI,
                      REG_PERF_TRANSFORM, REG_PERF_ITERATION, REG_PERF_SAMPLE_SPAN, REG_WINDOWS,
                      REG_FRAMING_ERRORS};
        foreach (read_only[i])
            write_error(read_only[i], 32'h0000_0001);
        read_check(REG_ID, ID_VALUE, "ID after a refused write");
        read_check(REG_STATUS, 32'h20, "STATUS after a refused write");
        read_check(REG_WINDOWS, 32'h0, "WINDOWS after a refused write");
        read_check(REG_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS after a refused write");

        write_ok(REG_SAMPLES, 32'd200);
        write_error(REG_SAMPLES, 32'd0);
        write_error(REG_SAMPLES, 32'd513);
        write_error(REG_SAMPLES, 32'h0000_1000);
        read_check(REG_SAMPLES, 32'd200, "SAMPLES after refused writes");
        write_ok(REG_MAX_ITER, 32'd7);
        write_error(REG_MAX_ITER, 32'd0);
        write_error(REG_MAX_ITER, 32'd256);
        read_check(REG_MAX_ITER, 32'd7, "MAX_ITER after a refused write");
        read_check(REG_COMMAND, 32'h0, "COMMAND");

        // still idle
        read_ok(REG_STATUS, value);
        if (value[2:0] != 3'd0)
            fail("engine not idle before the transfer checks");
    endtask

    task automatic check_transfer_kinds();
        ahb_lock();
        ahb_add(1'b1, REG_FOCAL, 32'h0000_0F00, 3'd2, HTRANS_IDLE);
        ahb_add(1'b1, REG_FOCAL, 32'h0000_0E00, 3'd2, HTRANS_BUSY);
        ahb_add(1'b1, REG_SAMPLES, 32'd0, 3'd2, HTRANS_IDLE);
        ahb_add(1'b0, 13'h1FF0, 32'h0, 3'd2, HTRANS_BUSY);
        ahb_run();
        ahb_unlock();
        read_check(REG_FOCAL, 32'h0000_0C40, "FOCAL after IDLE and BUSY transfers");

        // deselected transfers go to another slave
        ahb_lock();
        ahb_add(1'b1, REG_FOCAL, 32'h0000_0D00, 3'd2, HTRANS_NONSEQ, 1'b0);
        ahb_add(1'b1, 13'h1FF0, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b0);
        ahb_run();
        ahb_unlock();
        read_check(REG_FOCAL, 32'h0000_0C40, "FOCAL after a transfer to another slave");

        // our address phase waits while another slave holds hready low
        ahb_lock();
        ahb_add(1'b1, REG_FOCAL, 32'h0000_0A80);
        ahb_run(5);
        if (xfer_error[0])
            fail("write held by another slave's wait state got ERROR");
        ahb_unlock();
        read_check(REG_FOCAL, 32'h0000_0A80, "FOCAL after a held address phase");
        ahb_lock();
        ahb_add(1'b1, REG_ID, 32'h0000_0001);
        ahb_add(1'b0, REG_FOCAL, 32'h0);
        ahb_run(3);
        if (!xfer_error[0] || xfer_error[1] || xfer_rdata[1] !== 32'h0000_0A80)
            fail("held refused write or the read after it answered wrongly");
        ahb_unlock();

        // back to back, with reads right behind writes to the same register
        ahb_lock();
        for (int i = 0; i < 6; i++)
            ahb_add(1'b1, REG_INIT_POSE + 13'(4 * i), 32'h1111_1111 * (i + 1));
        ahb_add(1'b1, REG_FOCAL, 32'h0000_0900);
        ahb_add(1'b0, REG_FOCAL, 32'h0);
        ahb_add(1'b1, REG_FOCAL, 32'h0000_0980);
        ahb_add(1'b0, REG_FOCAL, 32'h0);
        ahb_add(1'b1, REG_SAMPLES, 32'd0);
        ahb_add(1'b0, REG_SAMPLES, 32'h0);
        for (int i = 0; i < 6; i++)
            ahb_add(1'b0, REG_INIT_POSE + 13'(4 * i), 32'h0);
        ahb_run();
        for (int i = 0; i < 6; i++)
            if (xfer_error[i] || xfer_error[12 + i] || xfer_rdata[12 + i] !== 32'h1111_1111 * (i + 1))
                fail($sformatf("back-to-back INIT_POSE%0d read 0x%08h", i, xfer_rdata[12 + i]));
        if (xfer_rdata[7] !== 32'h0000_0900 || xfer_rdata[9] !== 32'h0000_0980)
            fail("a read right behind a write did not return the written value");
        if (!xfer_error[10] || xfer_error[11] || xfer_rdata[11] !== 32'd200)
            fail("refused SAMPLES write in a back-to-back sequence answered wrongly");
        ahb_unlock();
    endtask

    task automatic test_registers();
        logic [31:0] data;
        int state;
        watchdog_ns = 200000.0 * clk_period_ns;
        check_reset_values();
        check_read_back();
        check_refusals_when_idle();
        check_transfer_kinds();

        load_case("basic");
        configure(1, 0);
        read_check(REG_STATUS, 32'h30, "STATUS after LOAD_POSE");
        write_ok(REG_CTRL, CTRL_ENABLE | CTRL_MODEL_VALID);
        wait_state(STATE_WAIT_WINDOW);
        read_check(REG_STATUS, 32'h19, "STATUS waiting for a window");
        write_ok(REG_CTRL, CTRL_MODEL_VALID);
        read_check(REG_STATUS, 32'h38, "STATUS after ENABLE fell in WAIT_WINDOW");
        write_ok(REG_CTRL, CTRL_ENABLE | CTRL_MODEL_VALID);
        wait_state(STATE_WAIT_WINDOW);
        write_error(13'h0000, 32'h0);
        read_error(13'h0804);
        write_error(REG_COMMAND, 32'h1);

        expect_packet(0);
        fork
            send_window(0, 0);
            begin
                while (window_beats_accepted < 200)
                    @(posedge clk);
                read_check(REG_STATUS, 32'h1A, "STATUS during the transform");
                write_ok(REG_CTRL, CTRL_MODEL_VALID);
                write_error(13'h0010, 32'h0);
                read_error(13'h0000);
                write_error(REG_COMMAND, 32'h1);
                read_status(state, data);
                if (data[5] || state != STATE_TRANSFORM)
                    fail($sformatf("STATUS 0x%08h after ENABLE fell during the transform", data));
                wait_state(STATE_ITERATE, 20000);
                write_error(13'h0800, 32'h0);
            end
        join
        stream_window = -1;
        wait_packets(1);
        windows_since_reset = 1;
        check_window_registers(0);
        wait_idle();
        read_check(REG_STATUS, 32'h38, "STATUS back in idle");
        read_check(13'h0000, case_words[MODEL_A_BASE], "model word 0 after the window");
        read_check(REG_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");

        // configuration written during a window applies from the next one
        load_case("config_change");
        configure();
        expect_packet(0);
        expect_packet(1);
        fork
            begin
                send_window(0, 1);
                send_window(1, 2);
                stream_window = -1;
                write_ok(REG_CTRL, CTRL_MODEL_VALID);
            end
            begin
                while (!(stream_window == 1 && window_beats_accepted >= 200))
                    @(posedge clk);
                apply_changes(1);
                wait_packets(2);
                windows_since_reset = 2;
                check_window_registers(0);
                wait_packets(3);
                windows_since_reset = 3;
                check_window_registers(1);
            end
        join
        wait_idle();
    endtask

    task automatic test_streams();
        watchdog_ns = 400000.0 * clk_period_ns;
        load_case("stream");
        configure();
        for (int w = 0; w < 4; w++)
            expect_packet(w);
        ready_mode = READY_RANDOM;
        fork
            begin
                send_window(0, 0, 5, 700);
                stream_stall_percent = 40;
                send_window(1, 1);
                ready_mode = READY_HELD;
                stream_stall_percent = 0;
                send_window(2, 2);
                send_window(3, 3, 0, 2047);
                stream_window = -1;
                write_ok(REG_CTRL, CTRL_MODEL_VALID);
            end
            begin
                wait_packets(1);
                windows_since_reset = 1;
                check_window_registers(0);
                read_check(REG_FRAMING_ERRORS, 32'(framing_expected), "FRAMING_ERRORS after stray and misplaced beats");

                // packet 1 held while window 2 is tracked (DR-7)
                while (!(pose_valid === 1'b1 && packets_since_reset == 1 && stream_window == 2))
                    @(posedge clk);
                wait_state(STATE_OUTPUT, 40000);
                repeat (3000) @(posedge clk);
                if (stream_window != 3 || window_beats_accepted != 0)
                    fail("window 3 was taken while packet 1 was still held");
                if (edge_ready !== 1'b0)
                    fail("edge_ready high while a finished pose waits for the output");
                $display("  window 3 held off while packet 1 waited for %0d cycles", 3000);
                ready_mode = READY_RANDOM;
                wait_packets(4);
            end
        join
        windows_since_reset = 4;
        wait_idle();
        read_check(REG_WINDOWS, 32'd4, "WINDOWS");
        read_check(REG_LAST_STATUS, expected_word(3, 6), "LAST_STATUS of window 3");
        read_check(REG_FRAMING_ERRORS, 32'(framing_expected), "FRAMING_ERRORS");
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        bit error;
        watchdog_ns = 400000.0 * clk_period_ns;
        load_case("basic");

        // in the transform, with a read of INIT_POSE1 in flight
        configure();
        expect_packet(0);
        fork
            send_window(0, 0);
            begin
                while (window_beats_accepted < 600)
                    @(posedge clk);
                core_reset_during_access(2, 1'b0, 0.0, REG_INIT_POSE + 13'd4, case_words[POSE_BASE + 1]);
            end
        join
        core_reset_accesses_refused();
        core_reset_end_with_access(REG_STATUS, 32'h20);
        wait_core_ready();
        $display("  core reset in the transform done");

        // in the iterations, with a write to INIT_POSE1 in flight
        configure();
        expect_packet(0);
        send_window(0, 0);
        stream_window = -1;
        wait_state(STATE_ITERATE, 40000);
        core_reset_during_access(4, 1'b1, 40.0, REG_INIT_POSE + 13'd4, 32'h0);
        wait_core_ready();
        read_check(REG_INIT_POSE + 13'd4, 32'h0, "INIT_POSE1 written across a core reset");
        $display("  core reset in the iterations done");

        // with three beats of the packet sent
        configure();
        expect_packet(0);
        ready_mode = READY_BUDGET;
        ready_budget = 3;
        send_window(0, 0);
        stream_window = -1;
        while (!(beat_index == 3 && pose_valid === 1'b1))
            @(posedge clk);
        repeat (5) @(posedge clk);
        core_reset_during_access(6, 1'b0, 0.0, REG_FOCAL, case_words[REGISTER_BASE + 2 * 2 + 1]);
        ready_mode = READY_ALWAYS;
        check_core_reset_outputs = 1;
        repeat (8) @(posedge clk);
        core_reset_end_with_access(REG_ID, ID_VALUE);
        wait_core_ready();
        $display("  core reset with half a packet sent done");

        // no window before the model is declared valid again
        write_case_registers();
        load_pose();
        write_ok(REG_CTRL, CTRL_ENABLE);
        fork
            send_window(0, 0);
            begin
                repeat (400) @(posedge clk);
                stream_abort = 1;
            end
        join
        if (window_beats_accepted != 0)
            fail("a window was taken with MODEL_VALID low after a core reset");
        read_check(REG_STATUS, 32'h30, "STATUS with ENABLE but no valid model");
        check_core_reset_outputs = 0;
        stream_abort = 0;

        // each phase of the crossing, engine idle
        for (int phase = 0; phase < 8; phase++) begin
            write_ok(REG_INIT_POSE + 13'd8, 32'h7700_0000 | 32'(phase));
            core_reset_during_access(phase, phase % 2 == 1, 0.0, REG_INIT_POSE + 13'd8,
                                     32'h7700_0000 | 32'(phase));
            repeat (3) @(posedge clk);
            core_reset_end_with_access(REG_INIT_POSE + 13'd8, 32'h0);
            wait_core_ready();
            read_check(REG_INIT_POSE + 13'd8, 32'h0, "INIT_POSE2 after a core reset");
            write_ok(REG_INIT_POSE + 13'd8, 32'h6600_0000 | 32'(phase));
            repeat (50) @(posedge hclk);
            read_check(REG_INIT_POSE + 13'd8, 32'h6600_0000 | 32'(phase), "INIT_POSE2 written after a core reset");
        end

        // a core reset of one clock period during a model write
        for (int phase = 1; phase < 5; phase++) begin
            logic [31:0] word;
            word = 32'h3C00_0000 | 32'(phase << 8);
            fork
                ahb_single(1'b1, 13'h0040, word, data, error);
                begin
                    int accepted;
                    accepted = ahb_accepted;
                    wait (ahb_accepted > accepted);
                    repeat (phase) @(posedge hclk);
                    #4.0;
                    rst_n = 1'b0;
                    #(clk_period_ns);
                    rst_n = 1'b1;
                end
            join
            wait_core_ready();
            write_ok(13'h0040, ~word);
            read_check(13'h0040, ~word, "model word written after a short core reset");
        end

        // One-period resets placed between two hclk edges, so that the slave's
        // synchronizer never samples the reset pin itself, with a read in flight.
        for (int trial = 0; trial < 6; trial++) begin
            logic [12:0] address;
            logic [31:0] expected;
            address = trial % 2 == 0 ? REG_INIT_POSE + 13'd8 : 13'h0044;
            expected = 32'h2200_0000 | 32'(trial);
            write_ok(address, expected);
            fork
                ahb_single(1'b0, address, 32'h0, data, error);
                begin
                    int accepted;
                    accepted = ahb_accepted;
                    wait (ahb_accepted > accepted);
                    repeat (trial / 2) @(posedge hclk);
                    core_reset_between_hclk_edges();
                end
            join
            if (!error && data !== expected)
                fail($sformatf("read across a short core reset returned 0x%08h, expected 0x%08h or ERROR",
                               data, expected));
            wait_core_ready();
        end

        // a write whose address phase is taken just before the slave sees the core reset
        @(posedge hclk);
        #1.0;
        core_reset_assert();
        @(posedge hclk);
        #1.0;
        ahb_single(1'b1, REG_FOCAL, 32'h0000_0ABC, data, error);
        if (!error)
            fail("write taken as the core reset reached the slave was not refused");
        core_reset_release();
        wait_core_ready();
        read_check(REG_FOCAL, 32'h0000_0800, "FOCAL after a write refused in its data phase");

        // full windows again
        configure();
        run_windows(0, 2);
    endtask

    task automatic test_host_reset();
        watchdog_ns = 300000.0 * clk_period_ns;
        load_case("basic");
        configure();
        fork
            run_windows(0, case_windows, 0, 1);
            begin
                repeat (2000) @(posedge clk);
                // delays of 0 to 7 hclk edges early in the cycle, then 0 to 3 late in it,
                // where the core has surely seen the request but not yet taken its address
                for (int trial = 0; trial < 12; trial++) begin
                    logic [31:0] data;
                    logic [31:0] value;
                    logic [31:0] written;
                    logic [31:0] untouched;
                    int phase;
                    real offset_ns;
                    bit error;
                    phase = trial < 8 ? trial : trial - 8;
                    offset_ns = trial < 8 ? 3.0 : 14.0;
                    value = 32'h4400_0000 | 32'(trial);
                    written = 32'h9900_0000 | 32'(trial);
                    untouched = 32'h5500_0000 | 32'(trial);
                    write_ok(REG_INIT_POSE + 13'd12, value);
                    write_ok(REG_INIT_POSE + 13'd16, 32'h0);
                    write_ok(REG_INIT_POSE + 13'd20, untouched);

                    // interrupted read, then a read of another register in the first cycle
                    host_reset_during_access(phase, offset_ns, 1'b0, REG_INIT_POSE + 13'd12,
                                             1'b0, REG_INIT_POSE + 13'd16, 32'h0, data, error);
                    if (error || data !== 32'h0)
                        fail($sformatf("first read after a host reset: 0x%08h, error %b", data, error));

                    // interrupted write, then a write of the same register in the first cycle
                    host_reset_during_access(phase, offset_ns, 1'b1, REG_INIT_POSE + 13'd16,
                                             1'b1, REG_INIT_POSE + 13'd16, written, data, error);
                    if (error)
                        fail("first write after a host reset got ERROR");
                    read_check(REG_INIT_POSE + 13'd16, written, "INIT_POSE4 after a host reset");
                    repeat (60) @(posedge hclk);
                    read_check(REG_INIT_POSE + 13'd16, written, "INIT_POSE4 later");
                    read_check(REG_INIT_POSE + 13'd12, value, "INIT_POSE3 across a host reset");
                    read_check(REG_INIT_POSE + 13'd20, untouched, "INIT_POSE5, shown on the bus during the reset");
                    repeat (300) @(posedge clk);
                end
                $display("  host reset sweep done");
            end
        join
        read_check(REG_WINDOWS, 32'(case_windows), "WINDOWS");
        read_check(REG_LAST_STATUS, expected_word(case_windows - 1, 6), "LAST_STATUS");
    endtask

    task automatic test_poses();
        watchdog_ns = 300000.0 * clk_period_ns;
        run_case("turned_track");
        run_case("inverted_track");
    endtask

    task automatic test_rounding();
        watchdog_ns = 300000.0 * clk_period_ns;
        run_case("divide_rounding");
        run_case("cordic_pitch");
        run_case("cordic_roll");
        run_case("cordic_column");
        run_case("odd_camera");
    endtask

    task automatic test_review(input int group);
        string names [$];
        watchdog_ns = 700000.0 * clk_period_ns;
        case (group)
            0: names = '{"transform_edges"};
            1: names = '{"loss_empty", "loss_outside", "loss_vertical", "aligned_square", "single_sample"};
            2: names = '{"rising_step", "edge_step", "overshoot", "iteration_limit", "step_converged"};
            default: names = '{"near_track", "far_track", "depth_minus", "depth_zero", "depth_plus"};
        endcase
        foreach (names[i])
            run_case(names[i]);
    endtask

    // main

    initial begin
        int unsigned seed;
        errors = 0;
        watchdog_ns = 0.0;
        rst_n = 1'b1;
        hresetn = 1'b1;
        edge_valid = 1'b0;
        edge_first = 1'b0;
        edge_flags = 8'h00;
        pose_ready = 1'b0;
        hsel = 1'b0;
        haddr = 13'h0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = 32'h0;
        other_slave_busy = 1'b0;
        ahb_locked = 0;
        host_busy = 0;
        ahb_aborted = 0;
        ahb_accepted = 0;
        decoy_active = 0;
        decoy_address = 13'h0;
        ahb_timeout_cycles = 2000;
        xfer_count = 0;
        stream_window = -1;
        stream_stall_percent = 0;
        stream_abort = 0;
        window_beats_accepted = 0;
        framing_expected = 0;
        ready_mode = READY_ALWAYS;
        ready_budget = 0;
        beat_index = 0;
        packets_received = 0;
        packets_since_reset = 0;
        hold_pending = 0;
        hold_data = 32'h0;
        hold_last = 1'b0;
        check_core_reset_outputs = 0;
        windows_since_reset = 0;
        perf_transform_max = 0;
        perf_iteration_max = 0;
        perf_span_max = 0;
        sample_interval = 0;
        case_windows = 0;
        case_samples = 0;
        case_registers = 0;
        case_changes = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9E37_79B9 ^ seed;
        $display("test %s, clk period %0.2f ns, seed %0d", test_name, clk_period_ns, seed);

        // both resets fall after time zero, so that asynchronous resets see an edge
        #1.0;
        rst_n = 1'b0;
        hresetn = 1'b0;

        repeat (5) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        #(3.0 * clk_period_ns);
        rst_n = 1'b1;
        power_up_wait();

        case (test_name)
            "workload": test_workload();
            "registers": test_registers();
            "streams": test_streams();
            "core_reset": test_core_reset();
            "host_reset": test_host_reset();
            "review_transform": test_review(0);
            "review_loss": test_review(1);
            "review_steps": test_review(2);
            "review_depth": test_review(3);
            "poses": test_poses();
            "rounding": test_rounding();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        repeat (20) @(posedge clk);
        if (expected_beats.size() != 0)
            fail($sformatf("%0d pose beats never arrived", expected_beats.size()));
        finish_bench();
    end

endmodule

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
    localparam logic [12:0] REG_MIN_ITER = 13'h1054;
    localparam logic [12:0] REG_LAST_STATUS = 13'h1060;
    localparam logic [12:0] REG_LAST_COST_LO = 13'h1064;
    localparam logic [12:0] REG_LAST_COST_HI = 13'h1068;
    localparam logic [12:0] REG_PERF_TRANSFORM = 13'h106C;
    localparam logic [12:0] REG_PERF_ITERATION = 13'h1070;
    localparam logic [12:0] REG_PERF_SAMPLE_SPAN = 13'h1074;
    localparam logic [12:0] REG_WINDOWS = 13'h1078;
    localparam logic [12:0] REG_FRAMING_ERRORS = 13'h107C;

    localparam logic [31:0] ID_VALUE = 32'h4B50_5445;
    localparam logic [31:0] STATUS_HELD = 32'h0000_0010;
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

    // hclk starts off the clk grid, so no two edges coincide. A new period
    // takes effect at a rising edge, which becomes the origin of since_hclk_edge.
    localparam real HCLK_FIRST_EDGE_NS = 13.3;
    real hclk_period_ns;
    real hclk_period_next;
    real hclk_origin_ns;

    initial begin
        hclk = 1'b0;
        if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
            hclk_period_ns = 20.0;
        hclk_period_next = 0.0;
        hclk_origin_ns = HCLK_FIRST_EDGE_NS;
        #(HCLK_FIRST_EDGE_NS);
        forever begin
            if (hclk_period_next > 0.0) begin
                hclk_period_ns = hclk_period_next;
                hclk_period_next = 0.0;
                hclk_origin_ns = $realtime;
            end
            hclk = 1'b1;
            #(hclk_period_ns / 2.0);
            hclk = 1'b0;
            #(hclk_period_ns / 2.0);
        end
    end

    // time since the last rising edge, from the clock definitions above
    function automatic real since_clk_edge(input real at_ns);
        real first;
        first = clk_period_ns / 2.0;
        return at_ns - first - clk_period_ns * $floor((at_ns - first) / clk_period_ns);
    endfunction

    function automatic real since_hclk_edge(input real at_ns);
        return at_ns - hclk_origin_ns - hclk_period_ns * $floor((at_ns - hclk_origin_ns) / hclk_period_ns);
    endfunction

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
    bit stepping_c1;
    bit stepping_c2;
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

    // A run may name several tests, and each of them arms the watchdog anew.
    // Within one test the first setting holds.
    int watchdog_epoch;

    initial begin
        forever begin
            int epoch;
            wait (watchdog_ns > 0.0);
            epoch = watchdog_epoch;
            fork
                begin
                    #(watchdog_ns);
                    fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
                    finish_bench();
                end
                wait (watchdog_epoch != epoch);
            join_any
            disable fork;
        end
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

    // HELD of every window of every case in stepping C2, from the same generator
    localparam int HELD_ENTRY_BASE = 'h0010;
    localparam int HELD_ENTRY_WORDS = 16;
    localparam int HELD_MAX_CASES = 64;
    localparam int HELD_TABLE_WORDS = HELD_ENTRY_BASE + HELD_MAX_CASES * HELD_ENTRY_WORDS;

    logic [31:0] held_table [0:HELD_TABLE_WORDS-1];
    logic [11:0] case_held;

    task automatic load_held_table();
        for (int i = 0; i < HELD_TABLE_WORDS; i++)
            held_table[i] = 32'h0;
        $readmemh("tests/cases/stepping_c2_held.hex", held_table);
        if (held_table[0] < 1 || held_table[0] > HELD_MAX_CASES) begin
            fail("tests/cases/stepping_c2_held.hex is missing or malformed");
            finish_bench();
        end
    endtask

    function automatic string held_entry_name(input int base);
        string name;
        name = "";
        for (int i = 0; i < 32; i++) begin
            logic [7:0] character;
            character = held_table[base + i / 4][8 * (3 - i % 4) +: 8];
            if (character == 8'h00)
                break;
            name = $sformatf("%s%c", name, character);
        end
        return name;
    endfunction

    task automatic load_case_held(input string name);
        for (int entry = 0; entry < int'(held_table[0]); entry++) begin
            int base;
            base = HELD_ENTRY_BASE + entry * HELD_ENTRY_WORDS;
            if (held_entry_name(base) == name) begin
                if (int'(held_table[base + 8]) != case_windows) begin
                    fail($sformatf("HELD entry of case %s has %0d windows, the case %0d", name,
                                   held_table[base + 8], case_windows));
                    finish_bench();
                end
                case_held = held_table[base + 9][11:0];
                return;
            end
        end
        fail($sformatf("case %s has no HELD entry in tests/cases/stepping_c2_held.hex", name));
        finish_bench();
    endtask

    // a miss in HELD alone is named as such
    function automatic string held_note(input logic [31:0] seen, input logic [31:0] expected);
        if ((seen ^ expected) == STATUS_HELD)
            return $sformatf(" (HELD is %b, expected %b)", seen[4], expected[4]);
        return "";
    endfunction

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
        case_held = 12'h0;
        if (stepping_c2)
            load_case_held(name);
        $display("case %s: %0d windows, %0d samples", name, case_windows, case_samples);
    endtask

    function automatic logic [7:0] window_beat(input int window, input int beat);
        logic [31:0] word;
        word = case_words[WINDOW_BASE + window * WINDOW_STRIDE + beat / 4];
        return word[8 * (beat % 4) +: 8];
    endfunction

    // the status word of stepping C2 carries the model's HELD in bit 4
    function automatic logic [31:0] expected_word(input int window, input int index);
        logic [31:0] word;
        word = case_words[WINDOW_BASE + window * WINDOW_STRIDE + EXPECT_OFFSET + index];
        if (stepping_c2 && index == 6)
            word[4] = case_held[window];
        return word;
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
    real         xfer_taken_ns [0:XFER_MAX-1];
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
        xfer_taken_ns[xfer_count] = 0.0;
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
                        xfer_taken_ns[data_index] = $realtime - 1.0;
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
                        fail($sformatf("%s read 0x%08h (error %b) at 0x%04h, expected 0x%08h%s", host_what,
                                       host_read, host_error, host_address, host_data,
                                       host_address == REG_LAST_STATUS ? held_note(host_read, host_data) : ""));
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
    real first_taken_ns;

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
                    if (beat == 0 && seen_ready)
                        first_taken_ns = $realtime - 1.0;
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
                    fail($sformatf("pose beat %0d of packet %0d is 0x%08h, expected 0x%08h%s",
                                   beat_index, packets_received, pose_data, expected,
                                   beat_index == 6 ? held_note(pose_data, expected) : ""));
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

    // edges of edge_ready, timed at the clk edge that moved it
    real ready_rise_ns;
    real ready_fall_ns;
    logic ready_before;

    always @(negedge clk) begin
        if (ready_before === 1'b1 && edge_ready === 1'b0)
            ready_fall_ns = last_clk_edge;
        if (ready_before === 1'b0 && edge_ready === 1'b1)
            ready_rise_ns = last_clk_edge;
        ready_before = edge_ready;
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

    task automatic write_case_registers(input bit keep_min_iter = 0);
        ahb_lock();
        for (int i = 0; i < case_registers; i++)
            if (!keep_min_iter || 13'(case_words[REGISTER_BASE + 2 * i]) != REG_MIN_ITER)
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
    task automatic configure(input bit check_memory = 0, input bit enable = 1, input bit keep_min_iter = 0);
        write_ok(REG_CTRL, 32'h0);
        write_case_registers(keep_min_iter);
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
        $display("  %s window %0d: status %0d after %0d passes, %0d valid, cost %0d%s",
                 case_name, window, status[3:0], status[15:8], status[25:16],
                 {cost_high[15:0], cost_low}, stepping_c2 ? $sformatf(", HELD %0d", status[4]) : "");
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
            fail($sformatf("first read after a core reset returned 0x%08h at 0x%04h, expected 0x%08h or ERROR%s",
                           xfer_rdata[0], address, expected,
                           address == REG_LAST_STATUS ? held_note(xfer_rdata[0], expected) : ""));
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

    // crossing delays

    // one read of ID whose address phase is taken at the hclk edge at edge_ns
    task automatic read_id_at(input real edge_ns, output logic [31:0] data, output bit error,
                              output int cycles);
        real start;
        ahb_lock();
        if ($realtime > edge_ns - hclk_period_ns + 1.01)
            fail($sformatf("address phase at %0.2f ns asked for at %0.2f ns", edge_ns, $realtime));
        else if ($realtime < edge_ns - hclk_period_ns + 0.99)
            #(edge_ns - hclk_period_ns + 1.0 - $realtime);
        start = $realtime;
        ahb_add(1'b0, REG_ID, 32'h0);
        ahb_run();
        data = xfer_rdata[0];
        error = xfer_error[0];
        cycles = int'(($realtime - start) / hclk_period_ns);
        ahb_unlock();
    endtask

    // The slave learns that the core is up from a flag that the core clears
    // one clk edge after its own reset ends, through two hclk flip-flops. The
    // last refused address phase is therefore the second hclk edge after the
    // fourth clk edge after rst_n rises. Each of eight phases of clk against
    // hclk is run twice, once with the read at that edge and once an edge later.
    task automatic core_reset_window_sweep();
        for (int bin = 0; bin < 8; bin++) begin
            for (int late = 0; late < 2; late++) begin
                logic [31:0] data;
                bit error;
                bit found;
                int cycles;
                real rise;
                real clk_up;
                real window_end;
                found = 0;
                for (int i = 0; i < 40 && !found; i++) begin
                    @(posedge clk);
                    found = int'($floor(since_hclk_edge($realtime) / (hclk_period_ns / 8.0))) == bin;
                end
                if (!found) begin
                    $display("  no clk edge in phase %0d of hclk at this period, skipped", bin);
                    break;
                end
                #1.0;
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #1.0;
                rst_n = 1'b1;
                rise = $realtime;
                clk_up = rise - since_clk_edge(rise) + 4.0 * clk_period_ns;
                window_end = clk_up - since_hclk_edge(clk_up) + 3.0 * hclk_period_ns;
                read_id_at(window_end - (late ? 0.0 : hclk_period_ns), data, error, cycles);
                if (!late && !error)
                    fail($sformatf("read taken %0.2f ns after rst_n rose was not refused",
                                   window_end - hclk_period_ns - rise));
                if (late && (error || data !== ID_VALUE))
                    fail($sformatf("read taken %0.2f ns after rst_n rose got 0x%08h with error %b",
                                   window_end - rise, data, error));
                repeat (4) @(posedge hclk);
            end
        end
        $display("  ERROR window sweep done");
    endtask

    // After an AHB reset the slave holds a first read until the core has been
    // seen without a request, which on an idle bus sends the request three
    // hclk edges after the address phase instead of at it. Five phases of hclk
    // against clk are run, each compared with a plain read whose request
    // leaves at the same phase of clk.
    task automatic host_reset_first_access_sweep();
        for (int bin = 0; bin < 5; bin++) begin
            logic [31:0] data;
            bit error;
            bit found;
            int first_cycles;
            int plain_cycles;
            real request_edge;
            real plain_edge;
            // the core has seen the last request leave before the reset
            ahb_lock();
            repeat (8) @(posedge hclk);
            #1.0;
            hresetn = 1'b0;
            repeat (2) @(posedge hclk);
            found = 0;
            for (int i = 0; i < 20 && !found; i++) begin
                @(posedge hclk);
                found = int'($floor(since_clk_edge($realtime) / (clk_period_ns / 5.0))) == bin;
            end
            #1.0;
            hresetn = 1'b1;
            ahb_unlock();
            if (!found) begin
                $display("  no hclk edge in phase %0d of clk at this period, skipped", bin);
                continue;
            end
            request_edge = $realtime - 1.0 + 4.0 * hclk_period_ns;
            read_id_at($realtime - 1.0 + hclk_period_ns, data, error, first_cycles);
            if (error || data !== ID_VALUE)
                fail($sformatf("first read after a host reset got 0x%08h with error %b", data, error));
            repeat (10) @(posedge hclk);
            found = 0;
            plain_edge = request_edge;
            for (int n = 1; n < 400 && !found; n++) begin
                real offset;
                plain_edge = request_edge + n * hclk_period_ns;
                offset = since_clk_edge(plain_edge) - since_clk_edge(request_edge);
                found = plain_edge > $realtime + hclk_period_ns && offset < 0.001 && offset > -0.001;
            end
            if (!found) begin
                $display("  no hclk edge at the phase of clk of the first read, compare skipped");
                continue;
            end
            read_id_at(plain_edge, data, error, plain_cycles);
            if (error || data !== ID_VALUE)
                fail($sformatf("read of ID got 0x%08h with error %b", data, error));
            if (first_cycles != plain_cycles + 3)
                fail($sformatf("first read after a host reset took %0d hclk cycles, a plain read %0d at the same phase",
                               first_cycles, plain_cycles));
        end
        $display("  first access sweep done");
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
        if (stepping_c1)
            read_check(REG_MIN_ITER, 32'd1, "MIN_ITER");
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

        // MIN_ITER fills 0x1054 in stepping C1 only
        unmapped = '{13'h1028, 13'h102C, 13'h1054, 13'h1058, 13'h105C, 13'h1080, 13'h1800, 13'h1FFC};
        foreach (unmapped[i]) begin
            if (stepping_c1 && unmapped[i] == REG_MIN_ITER)
                continue;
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
        if (stepping_c1) begin
            write_error(REG_MIN_ITER, 32'd0);
            write_error(REG_MIN_ITER, 32'd256);
            read_check(REG_MIN_ITER, 32'd1, "MIN_ITER after a refused write");
        end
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

        core_reset_window_sweep();
        wait_core_ready();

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
        host_reset_first_access_sweep();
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

    // ENABLE cleared around a first beat

    localparam int END_PACKET = 0;
    localparam int END_HELD = 1;
    localparam int END_OUTPUT = 2;

    int clear_cycles;
    real clear_phase_ns;
    int release_cycles;
    int sweep_position;

    function automatic real clk_edge_after(input real at_ns);
        return at_ns - since_clk_edge(at_ns) + clk_period_ns;
    endfunction

    function automatic int clk_cycles(input real from_ns, input real to_ns);
        return int'($floor((to_ns - from_ns) / clk_period_ns + 0.5));
    endfunction

    function automatic string outcome(input real taken_before);
        if (first_taken_ns > taken_before)
            return "taken";
        return "refused";
    endfunction

    function automatic string ns_from(input real at_ns, input real from_ns);
        if (at_ns < from_ns)
            return $sformatf("%0.1f ns before", from_ns - at_ns);
        return $sformatf("%0.1f ns after", at_ns - from_ns);
    endfunction

    // the first hclk edge after at_ns at the phase of clk at which the clear delay was measured
    function automatic real matching_hclk_edge(input real at_ns);
        real candidate;
        real best;
        real best_error;
        candidate = at_ns - since_hclk_edge(at_ns) + hclk_period_ns;
        best = candidate;
        best_error = clk_period_ns;
        for (int n = 0; n < 4000; n++) begin
            real error;
            error = since_clk_edge(candidate) - clear_phase_ns;
            if (error < 0.0)
                error = -error;
            if (error < 0.02)
                return candidate;
            if (error < best_error) begin
                best = candidate;
                best_error = error;
            end
            candidate += hclk_period_ns;
        end
        return best;
    endfunction

    task automatic wait_until(input real at_ns);
        if (at_ns > $realtime)
            #(at_ns - $realtime);
    endtask

    // returns at a falling clk edge, so last_clk_edge is the edge that moved edge_ready
    task automatic wait_edge_ready(input logic level, input string what);
        for (int i = 0; i < 400; i++) begin
            @(negedge clk);
            if (edge_ready === level)
                return;
        end
        fail($sformatf("edge_ready never went %b %s", level, what));
    endtask

    // A clear with no beat offered times the fall of edge_ready. Every trial
    // puts its clear at the same phase of clk, so its fall is known.
    task automatic measure_clear_delay();
        real address_edge;
        @(posedge hclk);
        #1.0;
        address_edge = $realtime - 1.0 + hclk_period_ns;
        ready_fall_ns = 0.0;
        write_ok(REG_CTRL, CTRL_MODEL_VALID);
        wait_state(STATE_IDLE);
        if (ready_fall_ns < address_edge) begin
            fail("edge_ready did not fall after ENABLE was cleared in WAIT_WINDOW");
            ready_fall_ns = clk_edge_after(address_edge) + 6.0 * clk_period_ns;
        end
        clear_phase_ns = since_clk_edge(address_edge);
        clear_cycles = clk_cycles(clk_edge_after(address_edge), ready_fall_ns);
        $display("  edge_ready falls %0.1f ns after the address phase of the clear", ready_fall_ns - address_edge);
        read_check(REG_STATUS, 32'h38, "STATUS after ENABLE fell in WAIT_WINDOW");
        write_ok(REG_CTRL, CTRL_ENABLE | CTRL_MODEL_VALID);
        wait_edge_ready(1'b1, "after ENABLE was set again");
    endtask

    // rise of edge_ready after the held packet is taken
    task automatic measure_release_delay();
        real release_edge;
        @(posedge clk);
        #1.0;
        release_edge = $realtime - 1.0 + clk_period_ns;
        ready_budget = 7;
        ready_mode = READY_BUDGET;
        wait_edge_ready(1'b1, "once the held packet was taken");
        release_cycles = clk_cycles(release_edge, last_clk_edge);
        $display("  edge_ready rises %0d clk edges after pose_ready", release_cycles);
        expect_packet(0);
        send_window(0, sweep_position);
        sweep_position++;
        stream_window = -1;
        wait_state(STATE_OUTPUT, 40000);
    endtask

    // a taken first beat runs its window, a refused one waits for ENABLE
    task automatic check_clear(input real taken_before, input string trial);
        int state;
        logic [31:0] status;
        if (first_taken_ns > taken_before) begin
            read_status(state, status);
            if (state != STATE_TRANSFORM)
                fail($sformatf("%s: first beat taken, then STATUS 0x%08h", trial, status));
        end else begin
            if (edge_ready !== 1'b0)
                fail($sformatf("%s: first beat refused, and edge_ready is still high", trial));
            read_check(REG_STATUS, 32'h38, {trial, ": STATUS with the first beat refused"});
        end
        read_check(REG_FRAMING_ERRORS, 32'h0, {trial, ": FRAMING_ERRORS"});
        write_ok(REG_CTRL, CTRL_ENABLE | CTRL_MODEL_VALID);
    endtask

    // two packets waiting, one held in the output and one in OUTPUT
    task automatic fill_output();
        ready_mode = READY_HELD;
        for (int i = 0; i < 2; i++) begin
            expect_packet(0);
            send_window(0, sweep_position);
            sweep_position++;
        end
        stream_window = -1;
        wait_state(STATE_OUTPUT, 40000);
    endtask

    // A lost window leaves no known state, so the engine is reset and loaded
    // again before the sweep goes on.
    task automatic finish_clear(input string trial, input int ending);
        int state;
        logic [31:0] status;
        bit ended;
        stream_window = -1;
        ended = 0;
        for (int i = 0; i < 400 && !ended; i++) begin
            repeat (200) @(posedge clk);
            case (ending)
                END_PACKET: ended = packets_since_reset > sweep_position;
                END_HELD: ended = pose_valid === 1'b1;
                default: begin
                    read_status(state, status);
                    ended = state == STATE_OUTPUT;
                end
            endcase
        end
        if (!ended) begin
            fail($sformatf("%s: the window never ended", trial));
            #1.0;
            core_reset_assert();
            #(3.0 * clk_period_ns);
            core_reset_release();
            wait_core_ready();
            ready_mode = READY_ALWAYS;
            configure();
            wait_edge_ready(1'b1, "after the engine was loaded again");
            sweep_position = 0;
            if (ending == END_OUTPUT)
                fill_output();
            else if (ending == END_HELD)
                ready_mode = READY_HELD;
            return;
        end
        sweep_position++;
        if (ending == END_PACKET)
            wait_edge_ready(1'b1, {"after ", trial});
    endtask

    // offset is the clk edge at which the first beat meets edge_ready,
    // counted from the edge at which the clear makes it fall
    task automatic clear_at_first_beat(input int offset, input int ending);
        real address_edge;
        real fall_edge;
        real offer_ns;
        real taken_before;
        string trial;
        address_edge = matching_hclk_edge($realtime + 2.0 * hclk_period_ns + 10.0 * clk_period_ns);
        fall_edge = clk_edge_after(address_edge) + clear_cycles * clk_period_ns;
        offer_ns = fall_edge + (offset - 1) * clk_period_ns + 1.0;
        trial = $sformatf("first beat at edge %0d from the fall", offset);
        taken_before = first_taken_ns;
        expect_packet(0);
        fork
            begin
                wait_until(offer_ns);
                send_window(0, sweep_position);
            end
            begin
                wait_until(address_edge - hclk_period_ns + 1.0);
                write_ok(REG_CTRL, CTRL_MODEL_VALID);
                wait_until(fall_edge + 8.0 * clk_period_ns);
                $display("  %s, clear %s the beat: %s", trial, ns_from(address_edge, offer_ns),
                         outcome(taken_before));
                check_clear(taken_before, trial);
            end
        join
        finish_clear(trial, ending);
    endtask

    // offset counts from the fall that the clear makes to the rise of
    // edge_ready once the held packet is taken
    task automatic clear_at_output(input int offset);
        real address_edge;
        real fall_edge;
        real release_edge;
        real taken_before;
        string trial;
        address_edge = matching_hclk_edge($realtime + 2.0 * hclk_period_ns + (release_cycles + 10) * clk_period_ns);
        fall_edge = clk_edge_after(address_edge) + clear_cycles * clk_period_ns;
        release_edge = fall_edge + (offset - release_cycles) * clk_period_ns;
        trial = $sformatf("edge_ready rising at edge %0d from the fall", offset);
        taken_before = first_taken_ns;
        expect_packet(0);
        fork
            send_window(0, sweep_position);
            begin
                wait_until(release_edge - clk_period_ns + 1.0);
                ready_budget = 7;
                ready_mode = READY_BUDGET;
            end
            begin
                wait_until(address_edge - hclk_period_ns + 1.0);
                write_ok(REG_CTRL, CTRL_MODEL_VALID);
                wait_until((fall_edge > release_edge ? fall_edge : release_edge) + (release_cycles + 8) * clk_period_ns);
                $display("  %s, clear %s pose_ready: %s", trial, ns_from(address_edge, release_edge),
                         outcome(taken_before));
                check_clear(taken_before, trial);
            end
        join
        finish_clear(trial, END_OUTPUT);
    endtask

    task automatic test_enable_sweep();
        watchdog_ns = 1000000.0 * clk_period_ns;
        load_case("loss_empty");
        configure();
        wait_edge_ready(1'b1, "in WAIT_WINDOW");
        sweep_position = packets_since_reset;
        measure_clear_delay();

        // at full edge rate in WAIT_WINDOW, the first clear after the first beat
        clear_at_first_beat(-clear_cycles - 3, END_PACKET);
        for (int offset = -2; offset <= 0; offset++)
            clear_at_first_beat(offset, END_PACKET);
        ready_mode = READY_HELD;
        clear_at_first_beat(1, END_HELD);

        // as the engine leaves OUTPUT
        expect_packet(0);
        send_window(0, sweep_position);
        sweep_position++;
        stream_window = -1;
        wait_state(STATE_OUTPUT, 40000);
        measure_release_delay();
        for (int offset = -3; offset <= 1; offset++)
            clear_at_output(offset);

        ready_mode = READY_ALWAYS;
        wait_packets(sweep_position);
        write_ok(REG_CTRL, CTRL_MODEL_VALID);
        wait_idle();
        read_check(REG_WINDOWS, 32'(sweep_position), "WINDOWS");
        read_check(REG_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");
        read_check(REG_LAST_STATUS, expected_word(0, 6), "LAST_STATUS");
    endtask

    // core reset across back-to-back accesses

    localparam int SWEEP_ACCESSES = 10;
    localparam int PRESETS = 17;

    int refused_accesses;

    function automatic logic [31:0] reset_value(input logic [12:0] address);
        case (address)
            REG_ID: return ID_VALUE;
            REG_STATUS: return 32'h20;
            REG_SAMPLES: return 32'd512;
            REG_MAX_ITER: return 32'd10;
            REG_FOCAL: return 32'h0000_0800;
            REG_CENTER: return 32'h3F80_3F80;
            REG_NEAR_Z: return 32'h0000_1000;
            REG_STEP_LIMIT: return 32'h0010_0100;
            REG_FIT_LIMIT: return 32'd4;
            REG_LAMBDA: return 32'h0012_0020;
            REG_PIVOT_FLOOR: return 32'h0000_0010;
            REG_MIN_ITER: return 32'd1;
            default: return 32'h0;
        endcase
    endfunction

    // each register away from its reset value and from every other one
    logic [12:0] preset_address [0:PRESETS-1];
    logic [31:0] preset_value [0:PRESETS-1];

    function automatic logic [31:0] preset_of(input logic [12:0] address);
        for (int i = 0; i < PRESETS; i++)
            if (preset_address[i] == address)
                return preset_value[i];
        return reset_value(address);
    endfunction

    task automatic set_hclk_period(input real period_ns);
        hclk_period_next = period_ns;
        repeat (2) @(posedge hclk);
    endtask

    // rst_n falls lead cycles and phase_ns after the first address phase
    task automatic reset_across_accesses(input int lead, input real phase_ns, input real low_ns, input int trial);
        logic [12:0] addresses [0:SWEEP_ACCESSES-1];
        logic [31:0] data [0:SWEEP_ACCESSES-1];
        bit writes [0:SWEEP_ACCESSES-1];
        logic [31:0] ctrl;
        logic [31:0] fit_limit;
        logic [31:0] init_pose;
        logic [31:0] status;
        logic [31:0] expected;
        logic [31:0] value;
        bit loaded;
        bit error;
        int state;
        real fall_ns;
        string where;

        addresses = '{REG_FIT_LIMIT, REG_FOCAL, REG_CENTER, REG_COMMAND, REG_NEAR_Z, REG_STEP_LIMIT,
                      REG_INIT_POSE, REG_LAMBDA, REG_CTRL, REG_PIVOT_FLOOR};
        data = '{32'h0000_1234 | 32'(trial << 16), 0, 0, 32'h1, 0, 0, 32'h0000_5678 | 32'(trial << 16), 0,
                 CTRL_MODEL_VALID, 0};
        writes = '{1, 0, 0, 1, 0, 0, 1, 0, 1, 0};
        where = $sformatf("hclk %0.0f ns, rst_n low %0.1f ns, %0d cycles and %0.1f ns after the first address phase",
                          hclk_period_ns, low_ns, lead, phase_ns);

        ahb_lock();
        for (int i = 0; i < PRESETS; i++)
            if (stepping_c1 || preset_address[i] != REG_MIN_ITER)
                ahb_add(1'b1, preset_address[i], preset_value[i]);
        ahb_run();
        for (int i = 0; i < xfer_count; i++)
            if (xfer_error[i])
                fail($sformatf("write of 0x%08h to 0x%04h before the core reset got ERROR", xfer_wdata[i],
                               xfer_addr[i]));
        ahb_unlock();
        write_ok(REG_COMMAND, 32'h1);

        ahb_lock();
        for (int i = 0; i < SWEEP_ACCESSES; i++) begin
            int k;
            k = (i + trial) % SWEEP_ACCESSES;
            ahb_add(writes[k], addresses[k], data[k]);
        end
        @(posedge hclk);
        #1.0;
        fall_ns = $realtime - 1.0 + (5 + lead) * hclk_period_ns + phase_ns;
        fork
            begin
                #(4.0 * hclk_period_ns);
                ahb_run();
            end
            begin
                wait_until(fall_ns);
                core_reset_assert();
                #(low_ns);
                core_reset_release();
            end
        join

        // A write answered OKAY acted before the reset when its address
        // phase came before the fall, and after it otherwise.
        ctrl = 32'h0;
        fit_limit = reset_value(REG_FIT_LIMIT);
        init_pose = 32'h0;
        loaded = 0;
        for (int i = 0; i < xfer_count; i++) begin
            if (xfer_error[i])
                refused_accesses++;
            if (!xfer_write[i]) begin
                if (!xfer_error[i] && xfer_rdata[i] !== preset_of(xfer_addr[i]) && xfer_rdata[i] !== reset_value(xfer_addr[i]))
                    fail($sformatf("read of 0x%04h %s returned 0x%08h, expected 0x%08h, 0x%08h or ERROR (%s)",
                                   xfer_addr[i], ns_from(xfer_taken_ns[i], fall_ns), xfer_rdata[i],
                                   preset_of(xfer_addr[i]), reset_value(xfer_addr[i]), where));
            end else if (!xfer_error[i] && xfer_taken_ns[i] > fall_ns) begin
                case (xfer_addr[i])
                    REG_CTRL: ctrl = xfer_wdata[i];
                    REG_FIT_LIMIT: fit_limit = xfer_wdata[i];
                    REG_INIT_POSE: init_pose = xfer_wdata[i];
                    default: loaded = 1;
                endcase
            end
        end
        ahb_unlock();

        for (int i = 0; i < 100; i++) begin
            ahb_single(1'b0, REG_ID, 32'h0, value, error);
            if (!error)
                break;
        end
        if (error || value !== ID_VALUE)
            fail($sformatf("ID read 0x%08h with error %b after the core reset (%s)", value, error, where));
        for (int i = 0; i < 100; i++) begin
            read_status(state, status);
            if (state == STATE_IDLE)
                break;
        end

        // every register
        ahb_lock();
        ahb_add(1'b0, REG_ID, 32'h0);
        for (logic [12:0] address = REG_CTRL; address <= REG_FRAMING_ERRORS; address += 13'd4)
            if (!(address >= 13'h1028 && address <= 13'h102C) && !(address >= 13'h1058 && address <= 13'h105C)
                    && (stepping_c1 || address != REG_MIN_ITER))
                ahb_add(1'b0, address, 32'h0);
        ahb_run();
        for (int i = 0; i < xfer_count; i++) begin
            case (xfer_addr[i])
                REG_CTRL: expected = ctrl;
                REG_STATUS: expected = 32'h20 | (ctrl[1] ? 32'h08 : 32'h0) | (loaded ? 32'h10 : 32'h0);
                REG_FIT_LIMIT: expected = fit_limit;
                REG_INIT_POSE: expected = init_pose;
                default: expected = reset_value(xfer_addr[i]);
            endcase
            if (xfer_error[i] || xfer_rdata[i] !== expected)
                fail($sformatf("0x%04h read 0x%08h with error %b after the core reset, expected 0x%08h (%s)",
                               xfer_addr[i], xfer_rdata[i], xfer_error[i], expected, where));
        end
        ahb_unlock();
        stream_abort = 0;
    endtask

    task automatic test_reset_sweep();
        real periods [0:2];
        real lows [0:2];
        real run_period;
        int trial;
        int errors_before;
        watchdog_ns = 600000.0 * clk_period_ns;
        refused_accesses = 0;
        preset_address = '{REG_CTRL, REG_INIT_POSE, REG_INIT_POSE + 13'd4, REG_INIT_POSE + 13'd8, REG_INIT_POSE + 13'd12,
                           REG_INIT_POSE + 13'd16, REG_INIT_POSE + 13'd20, REG_SAMPLES, REG_MAX_ITER, REG_FOCAL,
                           REG_CENTER, REG_NEAR_Z, REG_STEP_LIMIT, REG_FIT_LIMIT, REG_LAMBDA, REG_PIVOT_FLOOR,
                           REG_MIN_ITER};
        preset_value = '{CTRL_MODEL_VALID, 32'h0BAD_5678, 32'h1111_0001, 32'h2222_0002, 32'h3333_0003, 32'h4444_0004,
                         32'h5555_0005, 32'd300, 32'd20, 32'h0000_0C41, 32'h4011_4022, 32'h0000_2345, 32'h0033_0444,
                         32'h0BAD_1234, 32'h0055_0066, 32'h0000_0777, 32'd5};
        periods = '{16.0, 20.0, 32.0};
        lows = '{1.0, clk_period_ns, 3.0 * clk_period_ns};
        run_period = hclk_period_ns;
        trial = 0;
        errors_before = errors;

        // the fall steps through the hclk cycle by the golden ratio, so no two resets share a phase
        foreach (periods[p]) begin
            set_hclk_period(periods[p]);
            foreach (lows[w])
                for (int lead = -2; lead <= 5; lead++)
                    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
                        real fraction;
                        fraction = 0.618034 * trial;
                        fraction -= $floor(fraction);
                        reset_across_accesses(lead, fraction * hclk_period_ns, lows[w], trial);
                        trial++;
                    end
        end
        set_hclk_period(run_period);
        $display("  %0d core resets, %0d accesses answered ERROR, %0d misses", trial, refused_accesses,
                 errors - errors_before);
    endtask

    // stepping C1: MIN_ITER

    task automatic require_stepping_c1();
        if (!stepping_c1) begin
            fail($sformatf("test %s runs on stepping C1 only and needs +stepping_c1", test_name));
            finish_bench();
        end
    endtask

    // each change of the case is written while the window before the one that takes it up is in its transform
    task automatic run_case_with_changes(input string name);
        int base;
        load_case(name);
        configure();
        base = packets_since_reset;
        for (int w = 0; w < case_windows; w++)
            expect_packet(w);
        fork
            begin
                for (int w = 0; w < case_windows; w++)
                    send_window(w, base + w);
                stream_window = -1;
                write_ok(REG_CTRL, CTRL_MODEL_VALID);
            end
            begin
                for (int w = 0; w < case_windows; w++) begin
                    while (!(stream_window == base + w && window_beats_accepted >= 200))
                        @(posedge clk);
                    apply_changes(w + 1);
                    for (int i = 0; i < case_changes; i++)
                        if (case_words[CHANGE_BASE + 3 * i] == w + 1)
                            read_check(13'(case_words[CHANGE_BASE + 3 * i + 1]), case_words[CHANGE_BASE + 3 * i + 2],
                                       "register written during a window");
                    wait_packets(base + w + 1);
                    windows_since_reset++;
                    check_window_registers(w);
                end
            end
        join
        wait_idle();
    endtask

    task automatic test_min_iter_register();
        logic [31:0] written [0:3];
        logic [31:0] refused [0:6];
        logic [31:0] held [0:1];
        watchdog_ns = 300000.0 * clk_period_ns;
        require_stepping_c1();
        read_check(REG_MIN_ITER, 32'd1, "MIN_ITER after power-up");

        // read-back over the range
        written = '{32'd2, 32'h80, 32'd255, 32'd1};
        foreach (written[i]) begin
            write_ok(REG_MIN_ITER, written[i]);
            read_check(REG_MIN_ITER, written[i], "MIN_ITER read-back");
        end

        // the whole word is compared, so a refused value may hold a valid low byte
        refused = '{32'd0, 32'd256, 32'h0000_0101, 32'h0001_0005, 32'h8000_0001, 32'hFFFF_FFFF, 32'hFFFF_FF00};
        held = '{32'h80, 32'd2};
        foreach (held[p]) begin
            write_ok(REG_MIN_ITER, held[p]);
            foreach (refused[i]) begin
                write_error(REG_MIN_ITER, refused[i]);
                read_check(REG_MIN_ITER, held[p], $sformatf("MIN_ITER after a refused write of 0x%08h", refused[i]));
            end
        end

        // back to back, a refused write between two reads
        ahb_lock();
        ahb_add(1'b1, REG_MIN_ITER, 32'h55);
        ahb_add(1'b0, REG_MIN_ITER, 32'h0);
        ahb_add(1'b1, REG_MIN_ITER, 32'h0000_0155);
        ahb_add(1'b0, REG_MIN_ITER, 32'h0);
        ahb_add(1'b1, REG_MAX_ITER, 32'd9);
        ahb_add(1'b0, REG_MIN_ITER, 32'h0);
        ahb_run();
        if (xfer_error[0] || xfer_error[1] || xfer_rdata[1] !== 32'h55 || !xfer_error[2] || xfer_error[3]
                || xfer_rdata[3] !== 32'h55 || xfer_error[4] || xfer_error[5] || xfer_rdata[5] !== 32'h55)
            fail("back-to-back MIN_ITER accesses answered wrongly");
        ahb_unlock();
        read_check(REG_MAX_ITER, 32'd9, "MAX_ITER beside MIN_ITER");

        // a write during a window applies from the next one
        run_case_with_changes("min_iter_change");
        read_check(REG_MIN_ITER, 32'd1, "MIN_ITER after the case");
    endtask

    task automatic test_min_iter_ends();
        watchdog_ns = 900000.0 * clk_period_ns;
        require_stepping_c1();
        run_case("damped_step");
        run_case("damped_min_iter");
        run_case("rejected_min_iter");
        run_case("min_at_max");
        run_case("aligned_min_iter");
        read_check(REG_LAST_STATUS, 32'h0040_0101, "LAST_STATUS of aligned_square at MIN_ITER 3");
        run_case("empty_min_iter");
        run_case("vertical_min_iter");
    endtask

    task automatic test_min_iter_above_max();
        watchdog_ns = 500000.0 * clk_period_ns;
        require_stepping_c1();
        run_case("damped_above_max");
        run_case("fit_above_max");
    endtask

    // the four stepping-C1 tests in one run, since the bench is held to twelve runs. The watchdog
    // takes the first setting that it sees, so the run's own is given a nanosecond to be seen
    // before the tests set theirs.
    task automatic test_min_iter();
        watchdog_ns = 2300000.0 * clk_period_ns;
        #1.0;
        test_min_iter_register();
        test_min_iter_ends();
        test_min_iter_above_max();
        test_min_iter_resets();
    endtask

    task automatic test_min_iter_resets();
        logic [31:0] data;
        logic [31:0] status;
        bit error;
        int state;
        int packets_before;
        int packets_base;
        watchdog_ns = 600000.0 * clk_period_ns;
        require_stepping_c1();

        // core reset in the iterations, with a read of MIN_ITER in flight
        if (stepping_c2) begin
            held_core_reset();
        end else begin
            load_case("damped_min_iter");
            configure();
            read_check(REG_MIN_ITER, 32'd3, "MIN_ITER before the core reset");
            expect_packet(0);
            packets_before = packets_received;
            send_window(0, 0);
            stream_window = -1;
            wait_state(STATE_ITERATE, 40000);
            core_reset_during_access(3, 1'b0, 0.0, REG_MIN_ITER, 32'd3);
            if (packets_received != packets_before)
                fail("the window ended before the core reset");
            repeat (8) @(posedge clk);
            core_reset_end_with_access(REG_MIN_ITER, 32'd1);
        end
        wait_core_ready();
        read_check(REG_MIN_ITER, 32'd1, "MIN_ITER after a core reset");

        // the engine works from the reset value, so the damped track ends on its first step
        load_case("damped_step");
        configure(0, 1, 1);
        run_windows(0, case_windows);
        read_check(REG_MIN_ITER, 32'd1, "MIN_ITER after the windows");
        $display("  core reset done");

        // AHB reset in the iterations, then a read in its first cycle
        if (stepping_c2) begin
            held_host_reset();
        end else begin
            load_case("damped_min_iter");
            configure();
            packets_base = packets_since_reset;
            fork
                run_windows(0, case_windows, 0, 1);
                begin
                    wait_state(STATE_ITERATE, 40000);
                    if (packets_since_reset != packets_base)
                        fail("the first window ended before the AHB reset");
                    host_reset_during_access(2, 3.0, 1'b0, REG_MIN_ITER, 1'b0, REG_MIN_ITER, 32'h0, data, error);
                    if (error || data !== 32'd3)
                        fail($sformatf("first read of MIN_ITER after an AHB reset: 0x%08h, error %b", data, error));
                    read_status(state, status);
                    if (state != STATE_ITERATE || packets_since_reset != packets_base)
                        fail($sformatf("the AHB reset did not fall inside the first window (STATUS 0x%08h)", status));
                end
            join
        end
        read_check(REG_MIN_ITER, 32'd3, "MIN_ITER after an AHB reset");
        read_check(REG_WINDOWS, 32'(windows_since_reset), "WINDOWS");
        read_check(REG_LAST_STATUS, expected_word(case_windows - 1, 6), "LAST_STATUS");
        $display("  AHB reset done");
    endtask

    // stepping C2: HELD

    task automatic require_held_case();
        for (int w = 0; w < case_windows; w++)
            if (!case_held[w])
                fail($sformatf("window %0d of case %s holds back no step in the model", w, case_name));
    endtask

    // Window 0 sets HELD. Its packet is held in the output until window 1 has started its transform,
    // which clears the flag, so the packet and LAST_STATUS must keep the HELD of window 0. Then a core
    // reset in the iterations of window 1, with a read of MIN_ITER in flight, and a read of LAST_STATUS
    // in the first hclk cycle after rst_n rises (ERROR or 0).
    task automatic held_core_reset();
        int packets_before;
        int base;
        load_case("damped_min_iter");
        require_held_case();
        configure();
        read_check(REG_MIN_ITER, 32'd3, "MIN_ITER before the core reset");
        base = packets_since_reset;
        expect_packet(0);
        ready_mode = READY_HELD;
        send_window(0, base);
        while (pose_valid !== 1'b1)
            @(posedge clk);
        windows_since_reset++;
        check_window_registers(0);
        fork
            send_window(1, base + 1);
            begin
                wait_state(STATE_TRANSFORM, 40000);
                read_check(REG_LAST_STATUS, expected_word(0, 6), "LAST_STATUS in the transform of the next window");
                ready_mode = READY_ALWAYS;
                wait_packets(base + 1);
            end
        join
        stream_window = -1;
        wait_state(STATE_ITERATE, 40000);
        packets_before = packets_received;
        core_reset_during_access(3, 1'b0, 0.0, REG_MIN_ITER, 32'd3);
        if (packets_received != packets_before)
            fail("the window ended before the core reset");
        repeat (8) @(posedge clk);
        core_reset_end_with_access(REG_LAST_STATUS, 32'h0);
    endtask

    // Window 0 sets HELD, and window 1 sets it in its first two passes and ends by step after its third.
    // An AHB reset falls in the third pass, half an iteration before the window would end if it took
    // as long as window 0, with a read of MIN_ITER in flight and a read of LAST_STATUS in the first
    // cycle after hresetn rises, which must return the status word of window 0 with HELD. The packet
    // of window 1 must still report HELD.
    task automatic held_host_reset();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] iteration;
        bit error;
        int state;
        int packets_base;
        real start;
        real iterate_ns;
        load_case("damped_min_iter");
        require_held_case();
        configure();
        packets_base = packets_since_reset;
        fork
            run_windows(0, case_windows, 0, 1);
            begin
                wait_state(STATE_ITERATE, 40000);
                start = $realtime;
                while (pose_valid !== 1'b1)
                    @(posedge clk);
                iterate_ns = $realtime - start;
                wait_packets(packets_base + 1);
                read_check(REG_LAST_STATUS, expected_word(0, 6), "LAST_STATUS before the AHB reset");
                read_ok(REG_PERF_ITERATION, iteration);
                wait_state(STATE_ITERATE, 40000);
                #(iterate_ns - 0.5 * real'(iteration) * clk_period_ns);
                $display("  AHB reset %0.0f ns into the iterations of window 1, which took %0.0f ns in window 0",
                         iterate_ns - 0.5 * real'(iteration) * clk_period_ns, iterate_ns);
                if (packets_since_reset != packets_base + 1)
                    fail("the second window ended before the AHB reset");
                host_reset_during_access(2, 3.0, 1'b0, REG_MIN_ITER, 1'b0, REG_LAST_STATUS, 32'h0, data, error);
                if (error || data !== expected_word(0, 6))
                    fail($sformatf("first read of LAST_STATUS after an AHB reset: 0x%08h, error %b, expected 0x%08h%s",
                                   data, error, expected_word(0, 6), held_note(data, expected_word(0, 6))));
                read_status(state, status);
                if (state != STATE_ITERATE || packets_since_reset != packets_base + 1)
                    fail($sformatf("the AHB reset did not fall inside the second window (STATUS 0x%08h)", status));
            end
        join
    endtask

    // main

    task automatic run_test(input string name);
        if (name != test_name)
            $display("test %s", name);
        case (name)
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
            "min_iter_register": test_min_iter_register();
            "min_iter_ends": test_min_iter_ends();
            "min_iter_above_max": test_min_iter_above_max();
            "min_iter_resets": test_min_iter_resets();
            "min_iter": test_min_iter();
            "enable_sweep": test_enable_sweep();
            "reset_sweep": test_reset_sweep();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    initial begin
        int unsigned seed;
        errors = 0;
        watchdog_ns = 0.0;
        watchdog_epoch = 0;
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
        first_taken_ns = 0.0;
        ready_rise_ns = 0.0;
        ready_fall_ns = 0.0;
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
        stepping_c1 = $test$plusargs("stepping_c1");
        stepping_c2 = $test$plusargs("stepping_c2");
        random_state = 32'h9E37_79B9 ^ seed;
        case_held = 12'h0;
        $display("test %s, clk period %0.2f ns, hclk period %0.2f ns, seed %0d", test_name, clk_period_ns,
                 hclk_period_ns, seed);
        if (stepping_c2 && !stepping_c1) begin
            fail("+stepping_c2 is given without +stepping_c1");
            finish_bench();
        end
        if (stepping_c2) begin
            load_held_table();
            $display("register map of stepping C1, status word of stepping C2");
        end else if (stepping_c1) begin
            $display("register map of stepping C1");
        end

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

        // tests named together, separated by commas, run one after another
        begin
            string name;
            name = "";
            for (int i = 0; i <= test_name.len(); i++) begin
                if (i == test_name.len() || test_name[i] == ",") begin
                    watchdog_ns = 0.0;
                    watchdog_epoch++;
                    run_test(name);
                    name = "";
                end else begin
                    name = {name, test_name.substr(i, i)};
                end
            end
        end

        repeat (20) @(posedge clk);
        if (expected_beats.size() != 0)
            fail($sformatf("%0d pose beats never arrived", expected_beats.size()));
        finish_bench();
    end

endmodule

    localparam bit [12:0] A_ID          = 13'h1000;
    localparam bit [12:0] A_CTRL        = 13'h1004;
    localparam bit [12:0] A_STATUS      = 13'h1008;
    localparam bit [12:0] A_COMMAND     = 13'h100C;
    localparam bit [12:0] A_POSE0       = 13'h1010;
    localparam bit [12:0] A_SAMPLES     = 13'h1030;
    localparam bit [12:0] A_MAX_ITER    = 13'h1034;
    localparam bit [12:0] A_FOCAL       = 13'h1038;
    localparam bit [12:0] A_CENTER      = 13'h103C;
    localparam bit [12:0] A_NEAR_Z      = 13'h1040;
    localparam bit [12:0] A_STEP_LIMIT  = 13'h1044;
    localparam bit [12:0] A_FIT_LIMIT   = 13'h1048;
    localparam bit [12:0] A_LAMBDA      = 13'h104C;
    localparam bit [12:0] A_PIVOT_FLOOR = 13'h1050;
    localparam bit [12:0] A_MIN_ITER    = 13'h1054;
    localparam bit [12:0] A_LAST_STATUS = 13'h1060;
    localparam bit [12:0] A_COST_LO     = 13'h1064;
    localparam bit [12:0] A_COST_HI     = 13'h1068;
    localparam bit [12:0] A_WINDOWS     = 13'h1078;
    localparam bit [12:0] A_FRAMING     = 13'h107C;

    int first_okay_cycles = 0;

    // power-up: both resets, then an access in the first cycle after the AHB reset ends
    task automatic test_power_up();
        int id;
        int n = 0;
        result_t r;
        model_reset();
        repeat (3) @(posedge clk);
        #1.3 rst_n = 1'b1;
        repeat (2) @(posedge hclk);
        issue(0, A_ID, 0, id);
        ahb_reset_release();
        await(id, r);
        judge(id, r, "first read after power-up");
        while (r.resp) begin
            n++;
            issue(0, A_ID, 0, id);
            await(id, r);
            judge(id, r, "read after power-up");
            if (n > 20)
                break;
        end
        first_okay_cycles = n;
        check(r.resp == 0 && r.rdata == 32'h4B50_5445, "ID never read after power-up");
    endtask

    task automatic test_reset_values();
        read_is(A_ID, 32'h4B50_5445);
        read_is(A_CTRL, 32'd0);
        read_is(A_STATUS, 32'h0000_0020);
        read_is(A_COMMAND, 32'd0);
        for (int i = 0; i < 6; i++)
            read_is(A_POSE0 + 13'(4 * i), 32'd0);
        read_is(A_SAMPLES, 32'd512);
        read_is(A_MAX_ITER, 32'd10);
        read_is(A_FOCAL, 32'h0000_0800);
        read_is(A_CENTER, 32'h3F80_3F80);
        read_is(A_NEAR_Z, 32'h0000_1000);
        read_is(A_STEP_LIMIT, 32'h0010_0100);
        read_is(A_FIT_LIMIT, 32'd4);
        read_is(A_LAMBDA, 32'h0012_0020);
        read_is(A_PIVOT_FLOOR, 32'h0000_0010);
        read_is(A_LAST_STATUS, last_status);
        read_is(A_COST_LO, last_cost[31:0]);
        read_is(A_COST_HI, {16'd0, last_cost[47:32]});
        read_is(13'h106C, perf_transform);
        read_is(13'h1070, perf_iteration);
        read_is(13'h1074, perf_sample_span);
        read_is(A_WINDOWS, windows_done);
        read_is(A_FRAMING, {16'd0, framing_errors});
        check(num_samples == 10'd512 && max_iter == 8'd10 && focal == 16'h0800, "working configuration reset values");
        check(center_x == 16'h3F80 && center_y == 16'h3F80 && near_z == 32'h1000, "working configuration reset values");
        check(step_limit == 32'h0010_0100 && fit_limit == 32'd4, "working configuration reset values");
        check(lambda_cfg == 32'h0012_0020 && pivot_floor == 32'h10, "working configuration reset values");
        check(!enable && !model_valid && !load_pose && init_pose == 192'd0, "control reset values");
`ifdef STEPPING_C1
        read_is(A_MIN_ITER, 32'd1);
        check(min_iter == 8'd1, "working MIN_ITER reset value");
`endif
    endtask

    // every writable field, through the model
    task automatic test_read_write();
        bit [12:0] rw [] = '{A_CTRL, A_POSE0, A_POSE0 + 13'd4, A_POSE0 + 13'd8, A_POSE0 + 13'd12, A_POSE0 + 13'd16,
                             A_POSE0 + 13'd20, A_FOCAL, A_CENTER, A_NEAR_Z, A_STEP_LIMIT, A_FIT_LIMIT, A_LAMBDA, A_PIVOT_FLOOR};
        result_t r;
        for (int round = 0; round < 3; round++) begin
            foreach (rw[i]) begin
                bit [31:0] value = $urandom;
                if (rw[i] == A_CTRL)
                    value = value & 32'hFFFF_FFFE;
                write_ok(rw[i], value);
                access(0, rw[i], 0, r);
                check(r.resp == 0, "read back");
            end
            write_ok(A_SAMPLES, 1 + ($urandom % 512));
            access(0, A_SAMPLES, 0, r);
            write_ok(A_MAX_ITER, 1 + ($urandom % 255));
            access(0, A_MAX_ITER, 0, r);
`ifdef STEPPING_C1
            write_ok(A_MIN_ITER, 1 + ($urandom % 255));
            access(0, A_MIN_ITER, 0, r);
`endif
        end
        write_ok(A_SAMPLES, 1);
        read_is(A_SAMPLES, 1);
        write_ok(A_SAMPLES, 512);
        read_is(A_SAMPLES, 512);
        write_ok(A_MAX_ITER, 255);
        read_is(A_MAX_ITER, 255);
        write_ok(A_MAX_ITER, 1);
        read_is(A_MAX_ITER, 1);
`ifdef STEPPING_C1
        write_ok(A_MIN_ITER, 255);
        read_is(A_MIN_ITER, 255);
        write_ok(A_MIN_ITER, 1);
        read_is(A_MIN_ITER, 1);
`endif
        write_ok(A_LAMBDA, 32'hFFFF_FFFF);
        read_is(A_LAMBDA, 32'h00FF_FFFF);
        write_ok(A_FOCAL, 32'hFFFF_1234);
        read_is(A_FOCAL, 32'h0000_1234);
        write_ok(A_CTRL, 32'hFFFF_FFFE);
        read_is(A_CTRL, 32'h0000_0002);
        read_is(A_STATUS, 32'h0000_0028);
        write_ok(A_CTRL, 32'd0);
    endtask

    task automatic test_errors();
        bit [12:0] ro [] = '{A_ID, A_STATUS, A_LAST_STATUS, A_COST_LO, A_COST_HI, 13'h106C, 13'h1070, 13'h1074, A_WINDOWS, A_FRAMING};
`ifdef STEPPING_C1
        bit [12:0] holes [] = '{13'h1028, 13'h102C, 13'h1058, 13'h105C, 13'h1080, 13'h10FC, 13'h1800, 13'h1FFC};
`else
        bit [12:0] holes [] = '{13'h1028, 13'h102C, 13'h1054, 13'h1058, 13'h105C, 13'h1080, 13'h10FC, 13'h1800, 13'h1FFC};
`endif
        result_t r;

        // size and alignment, answered by the slave alone
        for (int s = 0; s < 8; s++) begin
            if (s != 2) begin
                access(0, A_ID, 0, r, 3'(s));
                check(r.resp == 1 && r.waits == 1, $sformatf("read of size %0d not refused at once", s));
                access(1, A_FOCAL, 32'h55, r, 3'(s));
                check(r.resp == 1 && r.waits == 1, $sformatf("write of size %0d not refused at once", s));
            end
        end
        for (int a = 1; a < 4; a++) begin
            access(0, A_ID + 13'(a), 0, r);
            check(r.resp == 1 && r.waits == 1, "unaligned read not refused at once");
            access(1, 13'h0000 + 13'(a), 32'h66, r);
            check(r.resp == 1 && r.waits == 1, "unaligned write not refused at once");
        end
        read_is(A_FOCAL, m_focal);

        foreach (holes[i]) begin
            expect_error(0, holes[i], 0);
            expect_error(1, holes[i], $urandom);
        end
        foreach (ro[i])
            expect_error(1, ro[i], $urandom);
        read_is(A_ID, 32'h4B50_5445);

        expect_error(1, A_SAMPLES, 0);
        expect_error(1, A_SAMPLES, 513);
        expect_error(1, A_SAMPLES, 32'h0000_0400);
        expect_error(1, A_SAMPLES, 32'h8000_0001);
        read_is(A_SAMPLES, 512);
        expect_error(1, A_MAX_ITER, 0);
        expect_error(1, A_MAX_ITER, 256);
        expect_error(1, A_MAX_ITER, 32'h0100_0005);
        read_is(A_MAX_ITER, 1);
`ifdef STEPPING_C1
        write_ok(A_MIN_ITER, 32'h42);
        expect_error(1, A_MIN_ITER, 0);
        expect_error(1, A_MIN_ITER, 256);
        expect_error(1, A_MIN_ITER, 32'h0000_0101);
        expect_error(1, A_MIN_ITER, 32'h8000_0042);
        expect_error(1, A_MIN_ITER, 32'hFFFF_FFFF);
        read_is(A_MIN_ITER, 32'h42);
        write_ok(A_MIN_ITER, 1);
`endif

        // COMMAND reads zero, and a write without LOAD_POSE does nothing
        write_ok(A_COMMAND, 32'hFFFF_FFFE);
        read_is(A_COMMAND, 0);
    endtask

    task automatic test_model_memory();
        bit [12:0] where [16];
        bit [31:0] what [16];
        int burst [$];
        result_t r;
        for (int i = 0; i < 16; i++) begin
            where[i] = {1'b0, 1'($urandom), 9'($urandom), 2'b00};
            what[i] = $urandom;
        end
        where[0] = 13'h0000;
        where[1] = 13'h07FC;
        where[2] = 13'h0800;
        where[3] = 13'h0FFC;
        for (int i = 0; i < 16; i++)
            write_ok(where[i], what[i]);
        for (int i = 0; i < 16; i++) begin
            access(0, where[i], 0, r);
            check(r.resp == 0, "model read refused");
        end
        check(u_model_a.u_macro.mem[0] == m_mem[0][0] && u_model_a.u_macro.mem[511] == m_mem[0][511], "model memory A content");
        check(u_model_b.u_macro.mem[0] == m_mem[1][0] && u_model_b.u_macro.mem[511] == m_mem[1][511], "model memory B content");

        // back to back, through the pipeline of the slave
        for (int i = 0; i < 8; i++) begin
            int id;
            issue(i % 2, where[i], ~what[i], id);
            burst.push_back(id);
        end
        foreach (burst[i]) begin
            await(burst[i], r);
            judge(burst[i], r, "model burst");
            check(r.resp == 0, "model burst refused");
        end

        // refused while enabled
        write_ok(A_CTRL, 32'd1);
        expect_error(0, 13'h0004, 0);
        expect_error(1, 13'h0804, 32'h1111);
        write_ok(A_CTRL, 32'd0);
        access(0, 13'h0804, 0, r);
        check(r.resp == 0, "model read after ENABLE cleared");
    endtask

    task automatic test_load_pose();
        bit [191:0] expected;
        int pulses;
        for (int i = 0; i < 6; i++)
            write_ok(A_POSE0 + 13'(4 * i), $urandom);
        expected = {m_pose[5], m_pose[4], m_pose[3], m_pose[2], m_pose[1], m_pose[0]};
        pulses = load_pulses;
        load_cycles = 400;
        write_ok(A_COMMAND, 32'd1);
        repeat (4) @(posedge clk);
        check(load_pulses == pulses + 1, "LOAD_POSE gave no single pulse");
        check(pose_taken == expected && init_pose == expected, "LOAD_POSE pose");
        check(engine_state == 3'd5, "stand-in not in LOAD_POSE");

        // the engine is busy: a second command is refused, the pose held is kept
        expect_error(1, A_COMMAND, 32'd1);
        write_ok(A_POSE0, 32'hDEAD_0001);
        check(init_pose == expected, "INIT_POSE write reached the engine after LOAD_POSE");
        expect_error(0, 13'h0000, 0);
        read_is(A_STATUS, {26'd0, 1'b0, 1'b0, 1'b0, 3'd5});
        check(load_pulses == pulses + 1, "refused LOAD_POSE pulsed");
        while (engine_state != 3'd0)
            @(posedge clk);
        load_cycles = 24;
        read_is(A_STATUS, 32'h0000_0030);
    endtask

    // configuration written during a window reaches the engine only after it
    task automatic test_window();
        result_t r;
        window_cycles = 300;
        write_ok(A_CTRL, 32'd3);
        check(engine_state == 3'd1, "stand-in did not wait for a window");
        write_ok(A_FOCAL, 32'h0000_0A00);
        @(negedge clk);
        window_go = 1'b1;
        @(negedge clk);
        window_go = 1'b0;
        check(engine_state == 3'd2, "stand-in did not start the window");
        write_ok(A_FOCAL, 32'h0000_0C40);
        write_ok(A_SAMPLES, 100);
        write_ok(A_LAMBDA, 32'h0021_0040);
        check(focal == 16'h0A00, "configuration changed during the window");
`ifdef STEPPING_C1
        write_ok(A_MIN_ITER, 7);
        read_is(A_MIN_ITER, 7);
        check(min_iter == 8'd1, "MIN_ITER reached the engine during the window");
`endif
        expect_error(1, A_COMMAND, 32'd1);
        expect_error(0, 13'h0010, 0);
        write_ok(A_CTRL, 32'd2);
        expect_error(1, 13'h0010, 32'h2);
        while (engine_state != 3'd0)
            @(posedge clk);
        @(negedge clk);
        check(focal == 16'h0C40 && num_samples == 10'd100 && lambda_cfg == 32'h0021_0040, "configuration not taken after the window");
`ifdef STEPPING_C1
        check(min_iter == 8'd7, "MIN_ITER not taken after the window");
        write_ok(A_MIN_ITER, 1);
`endif
        window_cycles = 60;
    endtask

    task automatic test_cost_pair();
        bit [47:0] first = last_cost;
        read_is(A_COST_LO, first[31:0]);
        @(negedge clk);
        last_cost = 48'hFEDC_0000_0001;
        read_is(A_COST_HI, {16'd0, first[47:32]});
        read_is(A_COST_LO, 32'h0000_0001);
        read_is(A_COST_HI, 32'h0000_FEDC);
    endtask

    // pipelined traffic mixed with another slave's wait states and idle transfers
    task automatic test_bus_mix();
        int ids [$];
        result_t r;
        for (int i = 0; i < 60; i++) begin
            int id;
            int pick = $urandom % 6;
            case (pick)
                0: issue(0, A_POSE0 + 13'(4 * ($urandom % 6)), 0, id);
                1: issue(1, A_POSE0 + 13'(4 * ($urandom % 6)), $urandom, id);
                2: issue(0, 13'h1FFC, 0, id, 3'd2, 1'b0);
                3: issue(1, 13'h0040, $urandom, id, 3'd2, 1'b0);
                4: issue(0, A_ID, 0, id, 3'd2, 1'b1, 2'b00);
                default: issue(0, A_ID, 0, id, 3'd2, 1'b1, 2'b01);
            endcase
            if (pick < 2 || pick > 3)
                ids.push_back(id);
        end
        foreach (ids[i]) begin
            await(ids[i], r);
            if (raised.exists(ids[i]) || r.resp)
                judge(ids[i], r, "mixed traffic");
            else
                check(r.waits == 0 && r.resp == 0, "IDLE or BUSY transfer not answered at once");
        end
    endtask

    // wait states of register and model memory accesses, at random phases of the two clocks
    int waits_min [4] = '{99, 99, 99, 99};
    int waits_max [4] = '{0, 0, 0, 0};
    int waits_sum [4] = '{0, 0, 0, 0};

    task automatic measure_latency();
        bit [12:0] where [4] = '{A_FOCAL, A_FOCAL, 13'h0404, 13'h0404};
        result_t r;
        int id;
        for (int i = 0; i < 16; i++) begin
            for (int k = 0; k < 4; k++) begin
                issue(k[0], where[k], 32'h0800, id);
                await(id, r);
                check(r.resp == 0, "access refused while measuring");
                waits_sum[k] += r.waits;
                if (r.waits < waits_min[k])
                    waits_min[k] = r.waits;
                if (r.waits > waits_max[k])
                    waits_max[k] = r.waits;
                #(($urandom % 1700) / 100.0);
            end
        end
    endtask

    // one reset at one handshake phase, then the first access after it
    task automatic reset_case(input bit core, input int phase, input bit wr, input bit memory, output int hit);
        int id;
        int first;
        result_t r;
        bit [31:0] value = $urandom;
        bit [12:0] target = memory ? 13'h0A04 : A_POSE0 + 13'd8;
        bit [12:0] next = memory ? 13'h0208 : A_POSE0 + 13'd12;
        int hold = (phase == 1 && $urandom % 2) ? 1 : 1 + $urandom % 4;
        int n = 0;
        bit seen_ack = 0;
        bit fell = 0;

        // MIN_ITER is written before the wait, so that its handshake has ended when the access below is raised
`ifdef STEPPING_C1
        write_ok(A_MIN_ITER, 2 + $urandom % 254);
`endif
        wait_core_ready();
        issue(wr, target, value, id);

        // walk to the phase on the crossing
        while (n < 20000) begin
            #0.1;
            n++;
            if (u_cdc.ack_q)
                seen_ack = 1;
            if (seen_ack && !u_cdc.ack_q)
                fell = 1;
            if (phase == 1 && h_req && !u_cdc.ack_q && !seen_ack)
                break;
            if (phase == 2 && h_req && u_cdc.ack_q)
                break;
            if (phase == 3 && !h_req && u_cdc.ack_q)
                break;
            if (phase == 4 && fell && u_cdc.ack_seen)
                break;
        end
        if (phase == 1 && memory)
            #(($urandom % 600) / 10.0);
        else
            #(($urandom % 40) / 10.0);
        hit = 0;
        if (h_req && !u_cdc.ack_q)
            hit = 1;
        else if (h_req && u_cdc.ack_q)
            hit = 2;
        else if (!h_req && u_cdc.ack_q)
            hit = 3;
        else if (u_cdc.ack_seen)
            hit = 4;

        if (core) begin
            core_reset_assert();
            repeat (hold) @(posedge clk);
            #(($urandom % 50) / 10.0);
            rst_n = 1'b1;
            @(posedge hclk);
            issue(wr, next, ~value, first);
        end else begin
            #(($urandom % 30) / 10.0);
            ahb_reset_assert();
            repeat (hold - 1) @(posedge hclk);
            issue(wr, next, ~value, first);
            ahb_reset_release(hold == 1);
        end

        if (results.exists(id))
            judge(id, results[id], "access across the reset");
        await(first, r);
        judge(first, r, $sformatf("%s reset, phase %0d, first access", core ? "core" : "AHB", hit));
        if (!core)
            check(r.resp == 0, "first access after an AHB reset refused");

        // a core reset can cut a model write short, so the model takes the array as it is
        wait_core_ready();
        if (core) begin
            for (int i = 0; i < 512; i++) begin
                m_mem[0][i] = u_model_a.u_macro.mem[i];
                m_mem[1][i] = u_model_b.u_macro.mem[i];
            end
        end

        // the registers agree with what was acted on
        do
            access(0, target, 0, r);
        while (r.resp);
        access(0, next, 0, r);
        access(0, A_CTRL, 0, r);
`ifdef STEPPING_C1
        read_is(A_MIN_ITER, core ? 32'd1 : m_min_iter);
`endif
    endtask

    task automatic test_reset_matrix();
        int hits [2][5];
        int hit;
        // the AHB reset right after req rises is the case that can leave a request in the core's synchronizer
        for (int attempt = 0; attempt < 48; attempt++) begin
            for (int core = 0; core < 2; core++) begin
                for (int phase = 1; phase <= 4; phase++) begin
                    for (int wr = 0; wr < 2; wr++) begin
                        if (hits[core][phase] < ((core == 0 && phase == 1) ? 24 : 8)) begin
                            reset_case(core[0], phase, wr[0], attempt[0], hit);
                            hits[core][hit]++;
                        end
                    end
                end
            end
        end
        for (int core = 0; core < 2; core++)
            for (int phase = 1; phase <= 4; phase++)
                check(hits[core][phase] >= 4, $sformatf("%s reset never landed in phase %0d", core ? "core" : "AHB", phase));
        $display("reset hits: AHB %0d %0d %0d %0d, core %0d %0d %0d %0d", hits[0][1], hits[0][2], hits[0][3], hits[0][4],
                 hits[1][1], hits[1][2], hits[1][3], hits[1][4]);
    endtask

    // a core reset of a single clk cycle still reaches the slave
    task automatic test_short_core_reset();
        bit seen = 0;
        realtime fell_at;
        realtime down_until;
        result_t r;
        wait_core_ready();
        write_ok(A_CTRL, 32'd2);
        @(posedge clk);
        #(($urandom % 100) / 10.0);
        core_reset_assert();
        fell_at = $realtime;
        @(posedge clk);
        #0.5 rst_n = 1'b1;
        for (int i = 0; i < 40; i++) begin
            @(posedge hclk);
            if (h_core_down) begin
                seen = 1;
                down_until = $realtime;
            end
        end
        check(seen, "one-cycle core reset not seen by the slave");
        wait_core_ready();
        $display("one-cycle core reset: core_down seen until %0.1f ns after rst_n fell", down_until - fell_at);
        read_is(A_CTRL, 32'd0);
    endtask

    // requests raised after a core reset falls and before the slave sees it
    int gap_hits = 0;

    task automatic test_reset_gap();
        for (int attempt = 0; attempt < 32; attempt++) begin
            bit wr = attempt[0];
            bit [12:0] target = wr ? A_POSE0 + 13'd16 : A_FOCAL;
            bit [31:0] value = $urandom | 32'h1;
            int id;
            int n = 0;
            result_t r;

            wait_core_ready();
            if (wr)
                read_is(target, m_pose[4]);

            // the read is taken two hclk edges after the issue and the write one edge later, so that
            // resets falling over the next two hclk periods land on both sides of the slave's sync
            @(posedge hclk);
            #1;
            issue(wr, target, value, id);
            #(($urandom % 400) / 10.0);
            core_reset_assert();
            repeat (1 + $urandom % 2) @(posedge clk);
            #0.5 rst_n = 1'b1;

            await(id, r);
            judge(id, r, $sformatf("%s 0x%04x across a core reset", wr ? "write" : "read", target));
            if (raised.exists(id) && raised[id].raised_down) begin
                gap_hits++;
                check(raised[id].acted == 0, "request raised before the slave saw the core reset was started");
            end

            // the first read taken after the reset returns its own value
            do begin
                issue(0, A_SAMPLES, 0, id);
                await(id, r);
                judge(id, r, "first read after the core reset");
                n++;
            end while (r.resp && n < 200);
            check(r.resp == 0 && r.rdata == 32'd512, "first read after the core reset did not return SAMPLES");
            read_is(target, wr ? 32'd0 : 32'h0000_0800);
        end
        check(gap_hits >= 4, $sformatf("only %0d requests raised before the slave saw the core reset", gap_hits));
        $display("core reset gap: %0d of 32 requests raised before the slave saw the reset", gap_hits);
    endtask

    // a one-cycle core reset stepped over the address phase of the first of five reads
    int sweep_cases = 0;
    int sweep_gap = 0;
    int sweep_okay = 0;
    int sweep_refused = 0;

    task automatic test_reset_reads();
        bit [12:0] where [5] = '{A_FOCAL, A_CENTER, A_NEAR_Z, A_STEP_LIMIT, A_FIT_LIMIT};
        bit [31:0] value [5] = '{32'h0000_0800, 32'h3F80_3F80, 32'h0000_1000, 32'h0010_0100, 32'd4};
        realtime period = 2 * hclk_half;
        realtime step = 1.0;

        // the registers hold their reset values, so that each read has one answer on both sides of the reset
        wait_core_ready();
        foreach (where[i])
            write_ok(where[i], value[i]);

        // times are from the hclk edge that ends the first read's address phase, three edges after a case
        // starts, so the reset falls from three hclk periods before that edge to one period after; with
        // IDLE transfers between them, the later reads can be taken once the slave's core-down flag has
        // fallen again
        for (int idle = 0; idle < 3; idle++) begin
            for (realtime delay = 0; delay < 4 * period; delay += step) begin
                int ids [5];
                bit gap = 0;
                string timing = $sformatf("%0d IDLE, rst_n fell at %0.1f ns", idle, delay - 3 * period);

                wait_core_ready();
                @(posedge hclk);
                fork
                    begin
                        #(delay);
                        core_reset_assert();
                        #(2 * clk_half);
                        rst_n = 1'b1;
                    end
                    begin
                        @(posedge hclk);
                        #1;
                        foreach (where[i]) begin
                            int spacer;
                            issue(0, where[i], 0, ids[i]);
                            repeat (idle)
                                issue(0, A_ID, 0, spacer, 3'd2, 1'b1, 2'b00);
                        end
                        foreach (ids[i]) begin
                            result_t r;
                            await(ids[i], r);
                            judge(ids[i], r, $sformatf("read 0x%04x, %s", where[i], timing));
                            if (raised.exists(ids[i]) && raised[ids[i]].raised_down)
                                gap = 1;
                            if (r.resp) begin
                                sweep_refused++;
                            end else begin
                                sweep_okay++;
                                check(r.rdata == value[i], $sformatf("read 0x%04x answered OKAY with 0x%08x, not its own 0x%08x, %s",
                                                                     where[i], r.rdata, value[i], timing));
                            end
                        end
                    end
                join
                sweep_cases++;
                sweep_gap += gap;
            end
        end
        check(sweep_gap >= 3, $sformatf("only %0d cases with a read raised before the slave saw the core reset", sweep_gap));
        $display("core reset against reads: %0d cases, %0d with a read raised before the slave saw the reset, %0d reads OKAY, %0d ERROR",
                 sweep_cases, sweep_gap, sweep_okay, sweep_refused);
    endtask

    initial begin
        test_power_up();
        test_reset_values();
        test_read_write();
        test_errors();
        test_model_memory();
        test_load_pose();
        test_window();
        test_cost_pair();
        test_bus_mix();
        measure_latency();
        test_reset_matrix();
        test_short_core_reset();
        test_reset_gap();
        test_reset_reads();
        test_bus_mix();
        repeat (20) @(posedge hclk);
        $display("power-up: %0d refused reads before the first OKAY", first_okay_cycles);
        $display("wait states (min mean max of 16): register read %0d %0.2f %0d, register write %0d %0.2f %0d",
                 waits_min[0], waits_sum[0] / 16.0, waits_max[0], waits_min[1], waits_sum[1] / 16.0, waits_max[1]);
        $display("wait states (min mean max of 16): memory read %0d %0.2f %0d, memory write %0d %0.2f %0d",
                 waits_min[2], waits_sum[2] / 16.0, waits_max[2], waits_min[3], waits_sum[3] / 16.0, waits_max[3]);
        if (errors == 0)
            $display("PASS host_tb seed %0d: %0d checks", seed, checks);
        else
            $display("FAIL host_tb seed %0d: %0d of %0d checks failed", seed, errors, checks);
        $finish;
    end

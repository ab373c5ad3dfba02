`timescale 1ns/1ps

module pose_out_tb;

    int unsigned seed = 1;
    int errors = 0;
    int checks = 0;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         load = 1'b0;
    logic [223:0] words = '0;
    logic         pose_ready = 1'b0;
    wire          busy;
    wire          pose_valid;
    wire          pose_last;
    wire [31:0]   pose_data;

    pte_pose_out u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (load),
        .words      (words),
        .busy       (busy),
        .pose_valid (pose_valid),
        .pose_ready (pose_ready),
        .pose_last  (pose_last),
        .pose_data  (pose_data)
    );

    always #6 clk = ~clk;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("FAIL %0t: %s", $realtime, what);
        end
    endtask

    // packets offered to the output, in order
    logic [223:0] sent [$];
    int           packets = 0;
    int           loads_refused = 0;
    int           ready_percent = 50;

    // sink: checks order, pose_last and stability under back-pressure
    logic [223:0] current;
    int           beat = 0;
    logic         held_valid = 1'b0;
    logic [31:0]  held_data;
    logic         held_last;

    always @(posedge clk) begin
        if (rst_n) begin
            check(busy == pose_valid, "busy differs from pose_valid");
            if (held_valid)
                check(pose_valid && pose_data == held_data && pose_last == held_last, "beat changed while stalled");
            if (pose_valid) begin
                if (beat == 0) begin
                    check(sent.size() > 0, "beat with no packet loaded");
                    if (sent.size() > 0)
                        current = sent[0];
                end
                check(pose_data == current[32 * beat +: 32], $sformatf("beat %0d data 0x%08x, expected 0x%08x",
                      beat, pose_data, current[32 * beat +: 32]));
                check(pose_last == (beat == 6), $sformatf("pose_last wrong on beat %0d", beat));
                if (pose_ready) begin
                    if (beat == 6) begin
                        beat = 0;
                        void'(sent.pop_front());
                        packets++;
                    end else begin
                        beat++;
                    end
                end
            end else begin
                check(pose_data == 32'd0 && !pose_last, "data or pose_last driven without pose_valid");
            end
            held_valid <= pose_valid && !pose_ready;
            held_data <= pose_data;
            held_last <= pose_last;
        end else begin
            held_valid <= 1'b0;
            check(!pose_valid && !pose_last && !busy, "beat offered in reset");
        end
    end

    always @(negedge clk)
        pose_ready <= ($urandom % 100) < ready_percent;

    // source: loads whenever it likes, as a misbehaving sequencer could
    task automatic offer(input bit obey);
        @(negedge clk);
        if (obey)
            while (busy)
                @(negedge clk);
        for (int k = 0; k < 7; k++)
            words[32 * k +: 32] = $urandom;
        load = 1'b1;
        if (!busy)
            sent.push_back(words);
        else
            loads_refused++;
        @(negedge clk);
        load = 1'b0;
        words = '0;
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #0.5 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // the sequencer waits for busy to fall
        for (int i = 0; i < 40; i++) begin
            ready_percent = (i < 10) ? 100 : (i < 30 ? 40 : 10);
            offer(1);
            repeat ($urandom % 12) @(negedge clk);
        end

        // loads while busy are ignored
        ready_percent = 30;
        for (int i = 0; i < 40; i++)
            offer(0);
        while (busy)
            @(negedge clk);
        check(sent.size() == 0, "packets left behind");

        // held off for a long time, then released
        ready_percent = 0;
        offer(1);
        repeat (300) @(negedge clk);
        check(pose_valid && beat == 0, "packet lost while held off");
        ready_percent = 60;
        while (busy)
            @(negedge clk);

        // a core reset in mid-packet drops it
        ready_percent = 50;
        offer(1);
        repeat (4) @(negedge clk);
        #3 rst_n = 1'b0;
        sent.delete();
        beat = 0;
        #1 check(!pose_valid && !busy, "reset did not clear the packet at once");
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        offer(1);
        while (busy)
            @(negedge clk);
        check(sent.size() == 0, "packet after reset not delivered");

        $display("packets %0d, loads refused %0d", packets, loads_refused);
        check(packets >= 40 && loads_refused > 5, "too little traffic");
        if (errors == 0)
            $display("PASS pose_out_tb seed %0d: %0d checks", seed, checks);
        else
            $display("FAIL pose_out_tb seed %0d: %0d of %0d checks failed", seed, errors, checks);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule

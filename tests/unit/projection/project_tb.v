`timescale 1ns / 1ps

module project_tb;

    localparam LATENCY = 18;
    localparam MAX_WORDS = 16384;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6 clk = ~clk;

    reg [31:0] vectors [0:MAX_WORDS - 1];

    // pass settings
    reg [161:0] pose_r;
    reg [95:0]  pose_t;
    reg [15:0]  focal;
    reg [15:0]  center_x;
    reg [15:0]  center_y;
    reg [31:0]  near_z;
    reg [4:0]   win_shift;

    reg         sample_valid;
    reg [8:0]   sample_index;

    wire        model_csb;
    wire [8:0]  model_addr;
    wire [31:0] model_a_dout;
    wire [31:0] model_b_dout;

    wire        proj_valid;
    wire        proj_drop;
    wire [15:0] proj_u;
    wire [15:0] proj_v;
    wire [15:0] proj_xn;
    wire [15:0] proj_yn;
    wire [15:0] proj_izs;
    wire [9:0]  proj_nx;
    wire [9:0]  proj_ny;

    // model memories, written by the bench between passes
    reg         loading;
    reg         load_we;
    reg [8:0]   load_addr;
    reg [31:0]  load_a;
    reg [31:0]  load_b;

    pte_sram_512x32 u_model_a (
        .clk   (clk),
        .csb   (loading ? ~load_we : model_csb),
        .web   (~load_we),
        .wmask (4'hf),
        .addr  (loading ? load_addr : model_addr),
        .din   (load_a),
        .dout  (model_a_dout)
    );

    pte_sram_512x32 u_model_b (
        .clk   (clk),
        .csb   (loading ? ~load_we : model_csb),
        .web   (~load_we),
        .wmask (4'hf),
        .addr  (loading ? load_addr : model_addr),
        .din   (load_b),
        .dout  (model_b_dout)
    );

    pte_project dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_index (sample_index),
        .pose_r       (pose_r),
        .pose_t       (pose_t),
        .focal        (focal),
        .center_x     (center_x),
        .center_y     (center_y),
        .near_z       (near_z),
        .win_shift    (win_shift),
        .model_csb    (model_csb),
        .model_addr   (model_addr),
        .model_a_dout (model_a_dout),
        .model_b_dout (model_b_dout),
        .proj_valid   (proj_valid),
        .proj_drop    (proj_drop),
        .proj_u       (proj_u),
        .proj_v       (proj_v),
        .proj_xn      (proj_xn),
        .proj_yn      (proj_yn),
        .proj_izs     (proj_izs),
        .proj_nx      (proj_nx),
        .proj_ny      (proj_ny)
    );

    // expected results of the current pass, in issue order
    integer cycle = 0;
    integer issued = 0;
    integer checked = 0;
    integer errors = 0;
    integer total = 0;
    integer dropped = 0;
    integer saturated = 0;
    integer issue_cycle [0:511];
    reg [31:0] expect_uv [0:511];
    reg [31:0] expect_n [0:511];
    reg [31:0] expect_izs [0:511];
    reg [31:0] expect_normal [0:511];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (rst_n && proj_valid) begin
            if (checked >= issued) begin
                $display("FAIL: proj_valid without a sample at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if (cycle != issue_cycle[checked] + LATENCY) begin
                    $display("FAIL: sample %0d left after %0d cycles", checked,
                             cycle - issue_cycle[checked]);
                    errors = errors + 1;
                end
                if ({proj_u, proj_v} !== expect_uv[checked]
                    || {proj_xn, proj_yn} !== expect_n[checked]
                    || {proj_izs, 15'd0, proj_drop} !== expect_izs[checked]
                    || {6'd0, proj_nx, 6'd0, proj_ny} !== expect_normal[checked]) begin
                    $display("FAIL: sample %0d drop %0d u %h v %h xn %h yn %h izs %h nx %h ny %h",
                             checked, proj_drop, proj_u, proj_v, proj_xn, proj_yn,
                             proj_izs, proj_nx, proj_ny);
                    $display("      expected uv %h n %h izs %h normal %h", expect_uv[checked],
                             expect_n[checked], expect_izs[checked], expect_normal[checked]);
                    errors = errors + 1;
                end
                if (proj_drop)
                    dropped = dropped + 1;
                if (!proj_drop && (proj_u == 16'h7fff || proj_u == 16'h8000))
                    saturated = saturated + 1;
                checked = checked + 1;
                total = total + 1;
            end
        end
    end

    // the model memories see exactly one read for every sample
    integer reads = 0;

    always @(posedge clk) begin
        if (rst_n && !loading && !model_csb)
            reads = reads + 1;
    end

    integer pointer;
    integer passes;
    integer pass;
    integer count;
    integer n;
    integer gap;
    integer base;
    integer i;

    initial begin
        $readmemh("project.hex", vectors);
        sample_valid = 1'b0;
        sample_index = 9'd0;
        loading = 1'b0;
        load_we = 1'b0;
        load_addr = 9'd0;
        load_a = 32'd0;
        load_b = 32'd0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        passes = vectors[0];
        pointer = 1;
        for (pass = 0; pass < passes; pass = pass + 1) begin
            count = vectors[pointer];
            for (i = 0; i < 9; i = i + 1)
                pose_r[18 * i +: 18] = vectors[pointer + 1 + i][17:0];
            for (i = 0; i < 3; i = i + 1)
                pose_t[32 * i +: 32] = vectors[pointer + 10 + i];
            focal = vectors[pointer + 13][15:0];
            center_x = vectors[pointer + 14][15:0];
            center_y = vectors[pointer + 15][15:0];
            near_z = vectors[pointer + 16];
            win_shift = vectors[pointer + 17][4:0];
            base = pointer + 18;
            pointer = base + 7 * count;

            @(negedge clk);
            loading = 1'b1;
            for (n = 0; n < count; n = n + 1) begin
                load_we = 1'b1;
                load_addr = vectors[base + 7 * n][8:0];
                load_a = vectors[base + 7 * n + 1];
                load_b = vectors[base + 7 * n + 2];
                @(negedge clk);
            end
            load_we = 1'b0;
            @(negedge clk);
            loading = 1'b0;

            issued = 0;
            checked = 0;
            for (n = 0; n < count; n = n + 1) begin
                gap = vectors[base + 7 * n] >> 16;
                expect_uv[n] = vectors[base + 7 * n + 3];
                expect_n[n] = vectors[base + 7 * n + 4];
                expect_izs[n] = vectors[base + 7 * n + 5];
                expect_normal[n] = vectors[base + 7 * n + 6];
                sample_valid = 1'b1;
                sample_index = vectors[base + 7 * n][8:0];
                issue_cycle[n] = cycle;
                issued = issued + 1;
                @(negedge clk);
                sample_valid = 1'b0;
                sample_index = ~sample_index;
                repeat (gap - 1) @(negedge clk);
            end
            repeat (LATENCY + 4) @(negedge clk);
            if (checked != count) begin
                $display("FAIL: pass %0d returned %0d of %0d samples", pass, checked, count);
                errors = errors + 1;
            end
        end

        if (reads != total) begin
            $display("FAIL: %0d model reads for %0d samples", reads, total);
            errors = errors + 1;
        end
        $display("project: %0d samples in %0d passes, %0d dropped, %0d with u saturated",
                 total, passes, dropped, saturated);
        if (errors == 0 && total > 0)
            $display("PASS project_tb");
        else
            $display("FAIL project_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL project_tb: watchdog");
        $finish;
    end

endmodule

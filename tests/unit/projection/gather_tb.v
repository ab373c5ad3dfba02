`timescale 1ns / 1ps

module gather_tb;

    localparam LATENCY = 8;
    localparam MAP_WORDS = 4096;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6 clk = ~clk;

    reg [31:0] vectors [0:16383];

    reg         proj_valid;
    reg         proj_drop;
    reg  [15:0] proj_u;
    reg  [15:0] proj_v;
    reg  [15:0] proj_xn;
    reg  [15:0] proj_yn;
    reg  [15:0] proj_izs;
    reg  [9:0]  proj_nx;
    reg  [9:0]  proj_ny;

    wire [7:0]  bank_req;
    wire [71:0] bank_addr;
    wire        lane_req;
    wire [6:0]  lane_row;
    wire [31:0] lane_up;
    wire [31:0] lane_mid;
    wire [31:0] lane_down;

    wire        gat_valid;
    wire        gat_inwin;
    wire [7:0]  gat_d;
    wire [8:0]  gat_gx;
    wire [8:0]  gat_gy;
    wire [15:0] gat_xn;
    wire [15:0] gat_yn;
    wire [15:0] gat_izs;
    wire [9:0]  gat_nx;
    wire [9:0]  gat_ny;

    reg         load_we;
    reg  [2:0]  load_bank;
    reg  [8:0]  load_addr;
    reg  [31:0] load_data;

    bank_path_model u_banks (
        .clk       (clk),
        .bank_req  (bank_req),
        .bank_addr (bank_addr),
        .lane_req  (lane_req),
        .lane_row  (lane_row),
        .lane_up   (lane_up),
        .lane_mid  (lane_mid),
        .lane_down (lane_down),
        .load_we   (load_we),
        .load_bank (load_bank),
        .load_addr (load_addr),
        .load_data (load_data)
    );

    pte_gather dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .proj_valid (proj_valid),
        .proj_drop  (proj_drop),
        .proj_u     (proj_u),
        .proj_v     (proj_v),
        .proj_xn    (proj_xn),
        .proj_yn    (proj_yn),
        .proj_izs   (proj_izs),
        .proj_nx    (proj_nx),
        .proj_ny    (proj_ny),
        .bank_req   (bank_req),
        .bank_addr  (bank_addr),
        .lane_req   (lane_req),
        .lane_row   (lane_row),
        .lane_up    (lane_up),
        .lane_mid   (lane_mid),
        .lane_down  (lane_down),
        .gat_valid  (gat_valid),
        .gat_inwin  (gat_inwin),
        .gat_d      (gat_d),
        .gat_gx     (gat_gx),
        .gat_gy     (gat_gy),
        .gat_xn     (gat_xn),
        .gat_yn     (gat_yn),
        .gat_izs    (gat_izs),
        .gat_nx     (gat_nx),
        .gat_ny     (gat_ny)
    );

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // expected results in issue order, and the banks each cycle should read
    integer issued = 0;
    integer checked = 0;
    integer errors = 0;
    integer in_window = 0;
    integer issue_cycle [0:4095];
    reg [31:0] expect_result [0:4095];
    reg [67:0] expect_fields [0:4095];
    reg [7:0]  expect_req [0:63];
    integer    slot;

    initial begin
        for (slot = 0; slot < 64; slot = slot + 1)
            expect_req[slot] = 8'd0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (bank_req !== expect_req[cycle % 64]) begin
                $display("FAIL: cycle %0d bank_req %b, expected %b", cycle, bank_req,
                         expect_req[cycle % 64]);
                errors = errors + 1;
            end
            if (lane_req !== (expect_req[cycle % 64] != 8'd0)) begin
                $display("FAIL: cycle %0d lane_req %b", cycle, lane_req);
                errors = errors + 1;
            end
            expect_req[cycle % 64] = 8'd0;
        end
        if (rst_n && gat_valid) begin
            if (checked >= issued) begin
                $display("FAIL: gat_valid without a sample at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if (cycle != issue_cycle[checked] + LATENCY) begin
                    $display("FAIL: sample %0d left after %0d cycles", checked,
                             cycle - issue_cycle[checked]);
                    errors = errors + 1;
                end
                if ({gat_inwin, 5'd0, gat_d, gat_gx, gat_gy} !== expect_result[checked]
                    || {gat_ny, gat_nx, gat_izs, gat_yn, gat_xn} !== expect_fields[checked]) begin
                    $display("FAIL: sample %0d inwin %0d d %0d gx %h gy %h, expected %h",
                             checked, gat_inwin, gat_d, gat_gx, gat_gy, expect_result[checked]);
                    errors = errors + 1;
                end
                if (gat_inwin)
                    in_window = in_window + 1;
                checked = checked + 1;
            end
        end
    end

    integer count;
    integer n;
    integer i;
    integer gap;
    integer base;
    integer row;
    reg [7:0]  banks;
    reg [16:0] v_half;

    initial begin
        $readmemh("gather.hex", vectors);
        proj_valid = 1'b0;
        proj_drop = 1'b0;
        proj_u = 16'd0;
        proj_v = 16'd0;
        proj_xn = 16'd0;
        proj_yn = 16'd0;
        proj_izs = 16'd0;
        proj_nx = 10'd0;
        proj_ny = 10'd0;
        load_we = 1'b0;
        load_bank = 3'd0;
        load_addr = 9'd0;
        load_data = 32'd0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // distance map, row y in bank y mod 8
        for (i = 0; i < MAP_WORDS; i = i + 1) begin
            load_we = 1'b1;
            load_bank = i / 32 % 8;
            load_addr = i / 256 * 32 + i % 32;
            load_data = vectors[i];
            @(negedge clk);
        end
        load_we = 1'b0;
        repeat (4) @(negedge clk);

        count = vectors[MAP_WORDS];
        base = MAP_WORDS + 1;
        for (n = 0; n < count; n = n + 1) begin
            gap = vectors[base + 6 * n];
            {proj_u, proj_v} = vectors[base + 6 * n + 1];
            {proj_xn, proj_yn} = vectors[base + 6 * n + 2];
            proj_izs = vectors[base + 6 * n + 3] >> 16;
            proj_drop = vectors[base + 6 * n + 3] & 1;
            proj_nx = vectors[base + 6 * n + 4] >> 16;
            proj_ny = vectors[base + 6 * n + 4];
            expect_result[n] = vectors[base + 6 * n + 5];
            expect_fields[n] = {proj_ny, proj_nx, proj_izs, proj_yn, proj_xn};

            banks = 8'd0;
            if (expect_result[n][31]) begin
                v_half = {proj_v[15], proj_v} + 17'd32;
                row = v_half[13:6];
                banks[(row + 7) % 8] = 1'b1;
                banks[row % 8] = 1'b1;
                banks[(row + 1) % 8] = 1'b1;
            end
            expect_req[(cycle + 1) % 64] = banks;
            expect_req[(cycle + 2) % 64] = banks;

            proj_valid = 1'b1;
            issue_cycle[n] = cycle;
            issued = issued + 1;
            @(negedge clk);
            proj_valid = 1'b0;
            proj_u = ~proj_u;
            proj_v = ~proj_v;
            repeat (gap - 1) @(negedge clk);
        end
        repeat (LATENCY + 4) @(negedge clk);

        if (checked != count) begin
            $display("FAIL: %0d of %0d samples returned", checked, count);
            errors = errors + 1;
        end
        $display("gather: %0d samples, %0d in the window", checked, in_window);
        if (errors == 0 && count > 0)
            $display("PASS gather_tb");
        else
            $display("FAIL gather_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL gather_tb: watchdog");
        $finish;
    end

endmodule

`timescale 1ns / 1ps

module jacobian_tb;

    parameter COLUMNS = 7;

    localparam INTERVAL = (28 + COLUMNS - 1) / COLUMNS;
    localparam JACOBIAN_LATENCY = 9;
    localparam DRAIN_LATENCY = INTERVAL + 5;
    localparam MAX_PASSES = 64;
    localparam MAX_SAMPLES = 16384;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // stimulus
    reg         gat_valid = 1'b0;
    reg         gat_inwin = 1'b0;
    reg [7:0]   gat_d = 8'd0;
    reg [8:0]   gat_gx = 9'd0;
    reg [8:0]   gat_gy = 9'd0;
    reg [15:0]  gat_xn = 16'd0;
    reg [15:0]  gat_yn = 16'd0;
    reg [15:0]  gat_izs = 16'd0;
    reg [9:0]   gat_nx = 10'd0;
    reg [9:0]   gat_ny = 10'd0;
    reg [15:0]  focal = 16'd0;
    reg [4:0]   win_shift = 5'd0;
    reg         clear = 1'b0;
    reg [4:0]   rd_sel = 5'd0;

    wire         jac_valid;
    wire         jac_inwin;
    wire         jac_grad_nz;
    wire [107:0] jac_row;
    wire [17:0]  jac_res;
    wire [47:0]  col_exp;
    wire [9:0]   rows;
    wire         busy;
    wire [9:0]   n_valid;
    wire [9:0]   n_grad;
    wire [47:0]  rd_data;

    pte_jacobian dut_jacobian (
        .clk         (clk),
        .rst_n       (rst_n),
        .focal       (focal),
        .win_shift   (win_shift),
        .gat_valid   (gat_valid),
        .gat_inwin   (gat_inwin),
        .gat_d       (gat_d),
        .gat_gx      (gat_gx),
        .gat_gy      (gat_gy),
        .gat_xn      (gat_xn),
        .gat_yn      (gat_yn),
        .gat_izs     (gat_izs),
        .gat_nx      (gat_nx),
        .gat_ny      (gat_ny),
        .jac_valid   (jac_valid),
        .jac_inwin   (jac_inwin),
        .jac_grad_nz (jac_grad_nz),
        .jac_row     (jac_row),
        .jac_res     (jac_res),
        .col_exp     (col_exp)
    );

    pte_accum #(
        .COLUMNS (COLUMNS)
    ) dut_accum (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .jac_valid   (jac_valid),
        .jac_inwin   (jac_inwin),
        .jac_grad_nz (jac_grad_nz),
        .jac_row     (jac_row),
        .jac_res     (jac_res),
        .rows        (rows),
        .busy        (busy),
        .n_valid     (n_valid),
        .n_grad      (n_grad),
        .rd_sel      (rd_sel),
        .rd_data     (rd_data)
    );

    // vectors: pass table, samples with their expected rows, expected sums
    reg [127:0] pass_table [0:MAX_PASSES-1];
    reg [103:0] samples [0:MAX_SAMPLES-1];
    reg [127:0] expected_rows [0:MAX_SAMPLES-1];
    reg [47:0]  expected_sums [0:MAX_PASSES*32-1];

    integer pass_count;
    integer errors = 0;
    integer passes_good = 0;
    integer passes_bad = 0;
    integer cycle = 0;
    integer out_index = 0;
    integer last_out_cycle = 0;
    integer first_in_cycle = -1;
    integer first_out_cycle = -1;

    always @(posedge clk)
        cycle <= cycle + 1;

    // output check, sample by sample
    always @(posedge clk) begin
        if (rst_n && jac_valid) begin
            if (first_out_cycle < 0)
                first_out_cycle = cycle;
            last_out_cycle = cycle;
            if ({jac_inwin, jac_grad_nz, jac_res, jac_row} !== expected_rows[out_index][127:0]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("row %0d: got inwin %0d grad %0d res %0d row %h, expected %h", out_index, jac_inwin, jac_grad_nz, jac_res, jac_row, expected_rows[out_index]);
            end
            out_index = out_index + 1;
        end
    end

    task check_value;
        input [255:0] name;
        input [47:0] got;
        input [47:0] expected;
        begin
            if (got !== expected) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("%0s: got %h, expected %h", name, got, expected);
            end
        end
    endtask

    integer pass;
    integer sample_index = 0;
    integer pass_samples;
    integer gap;
    integer wait_cycles;
    integer index;
    integer pass_errors;
    integer drain;
    reg     abandon;
    string  vector_dir;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            $display("missing +vectors=DIR");
            $finish;
        end
        $readmemh({vector_dir, "/passes.hex"}, pass_table);
        $readmemh({vector_dir, "/samples.hex"}, samples);
        $readmemh({vector_dir, "/rows.hex"}, expected_rows);
        $readmemh({vector_dir, "/sums.hex"}, expected_sums);
        pass_count = pass_table[0][15:0];

        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);

        for (pass = 1; pass <= pass_count; pass = pass + 1) begin
            pass_errors = errors;
            focal = pass_table[pass][15:0];
            win_shift = pass_table[pass][20:16];
            pass_samples = pass_table[pass][31:21];
            abandon = pass_table[pass][32];

            @(posedge clk);
            #1 clear = 1'b1;
            @(posedge clk);
            #1 clear = 1'b0;
            check_value("col_exp", col_exp, pass_table[pass][95:48]);
            check_value("rows after clear", {38'd0, rows}, 48'd0);
            check_value("busy after clear", {47'd0, busy}, 48'd0);

            // issue samples, at least INTERVAL cycles apart
            first_in_cycle = -1;
            first_out_cycle = -1;
            for (index = 0; index < pass_samples; index = index + 1) begin
                gap = samples[sample_index][102:95];
                {gat_inwin, gat_d, gat_gx, gat_gy, gat_xn, gat_yn, gat_izs, gat_nx, gat_ny} = samples[sample_index][94:0];
                gat_valid = 1'b1;
                if (first_in_cycle < 0)
                    first_in_cycle = cycle;
                @(posedge clk);
                #1 gat_valid = 1'b0;
                gat_gx = 9'h0aa;
                gat_xn = 16'h5a5a;
                sample_index = sample_index + 1;
                repeat (INTERVAL - 1 + gap) @(posedge clk);
                #1;
            end

            if (first_in_cycle >= 0 && pass_samples > 0) begin
                wait_cycles = 0;
                while (out_index < sample_index && wait_cycles < 100) begin
                    @(posedge clk);
                    #1 wait_cycles = wait_cycles + 1;
                end
                if (first_out_cycle - first_in_cycle != JACOBIAN_LATENCY) begin
                    errors = errors + 1;
                    $display("pass %0d: gat_valid to jac_valid %0d cycles", pass, first_out_cycle - first_in_cycle);
                end
            end

            if (abandon) begin
                // clear with products still in flight
                if (!busy) begin
                    errors = errors + 1;
                    $display("pass %0d: not busy before the early clear", pass);
                end
            end else begin
                wait_cycles = 0;
                while (busy && wait_cycles < 100) begin
                    @(posedge clk);
                    #1 wait_cycles = wait_cycles + 1;
                end
                drain = cycle - last_out_cycle;
                if (pass_samples > 0 && drain != DRAIN_LATENCY) begin
                    errors = errors + 1;
                    $display("pass %0d: jac_valid to busy low %0d cycles", pass, drain);
                end
                for (index = 0; index < 32; index = index + 1) begin
                    rd_sel = index[4:0];
                    #1;
                    check_value("accumulator", rd_data, index < 28 ? expected_sums[pass*32+index] : 48'd0);
                end
                check_value("rows", {38'd0, rows}, expected_sums[pass*32+28]);
                check_value("n_valid", {38'd0, n_valid}, expected_sums[pass*32+29]);
                check_value("n_grad", {38'd0, n_grad}, expected_sums[pass*32+30]);
                if (errors == pass_errors)
                    passes_good = passes_good + 1;
                else
                    passes_bad = passes_bad + 1;
                if (pass_samples > 0)
                    $display("pass %0d: %0d samples, %0s, latency %0d, drain %0d", pass, pass_samples, errors == pass_errors ? "ok" : "FAILED", first_out_cycle - first_in_cycle, drain);
                else
                    $display("pass %0d: no samples, %0s", pass, errors == pass_errors ? "ok" : "FAILED");
            end
        end

        if (out_index != sample_index) begin
            errors = errors + 1;
            $display("%0d rows out for %0d samples in", out_index, sample_index);
        end
        if (errors != 0 && passes_bad == 0)
            passes_bad = 1;
        $display("columns %0d: %0d passed, %0d failed", COLUMNS, passes_good, passes_bad);
        $finish;
    end

    // watchdog
    initial begin
        #50000000;
        $display("columns %0d: watchdog", COLUMNS);
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule

module reset_tb;

    localparam int OUTPUTS = 5;
    localparam int RUN_CYCLES = 400;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;

    logic        hsel = 1'b0;
    logic [12:0] haddr = 13'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    logic        pose_ready = 1'b1;

    wire        hready;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        edge_ready;
    wire        pose_valid;
    wire        pose_last;
    wire [31:0] pose_data;
    wire [7:0]  scan_out;

    // one slave on the bus
    assign hready = hreadyout;

    kedge_pte dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .edge_valid (1'b0),
        .edge_ready (edge_ready),
        .edge_first (1'b0),
        .edge_flags (8'd0),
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
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // clk at 12.5 ns, hclk at 20 ns and off the clk grid
    always #6.25 clk = ~clk;

    initial begin
        #3.3;
        forever #10 hclk = ~hclk;
    end

    // control outputs, 0 to 2 on clk and 3 to 4 on hclk
    string names [OUTPUTS] = '{"edge_ready", "pose_valid", "pose_last", "hreadyout", "hresp"};
    int checked [OUTPUTS];
    int unknown [OUTPUTS];
    bit core_armed = 1'b0;
    bit host_armed = 1'b0;

    function automatic void check(input int index, input logic value);
        checked[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0)
                $display("FOUR_STATE %s is %b at %0.1f ns", names[index], value, $realtime);
            unknown[index]++;
        end
    endfunction

    // sampled 1 ns after every edge of their own clock
    always @(posedge clk or negedge clk) begin
        #1;
        if (core_armed) begin
            check(0, edge_ready);
            check(1, pose_valid);
            check(2, pose_last);
        end
    end

    always @(posedge hclk or negedge hclk) begin
        #1;
        if (host_armed) begin
            check(3, hreadyout);
            check(4, hresp);
        end
    end

    // AHB-Lite master, one transfer at a time
    task automatic transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                            input logic [2:0] size);
        string kind;
        @(posedge hclk);
        #2;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = address;
        hsize = size;
        do @(posedge hclk); while (hready !== 1'b1);
        #2;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : 32'd0;
        do @(posedge hclk); while (hready !== 1'b1);
        kind = write ? "write" : "read";
        $display("FOUR_STATE %s 0x%h size %0d: %s %h at %0.1f ns", kind, address, size,
                 hresp === 1'b0 ? "OKAY" : hresp === 1'b1 ? "ERROR" : "unknown", hrdata, $realtime);
    endtask

    initial begin
        // all registers and memories start unknown with both resets released
        repeat (5) @(posedge clk);
        #3.1;
        $display("FOUR_STATE before reset: edge_ready %b pose_valid %b pose_last %b hreadyout %b hresp %b",
                 edge_ready, pose_valid, pose_last, hreadyout, hresp);
        rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                @(posedge clk);
                core_armed = 1'b1;
            end
            begin
                @(posedge hclk);
                host_armed = 1'b1;
            end
        join

        // the AHB reset is released at an hclk edge, the core reset later and off the grid
        repeat (8) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        transfer(1'b0, 13'h1000, 32'd0, 3'd2);
        #7.7;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);

        // a few accesses with the edge stream idle
        transfer(1'b0, 13'h1000, 32'd0, 3'd2);
        transfer(1'b0, 13'h1008, 32'd0, 3'd2);
        transfer(1'b1, 13'h1038, 32'h0000_0900, 3'd2);
        transfer(1'b0, 13'h1038, 32'd0, 3'd2);
        transfer(1'b1, 13'h0004, 32'h1234_5678, 3'd2);
        transfer(1'b0, 13'h0004, 32'd0, 3'd2);
        transfer(1'b0, 13'h0008, 32'd0, 3'd2);
        transfer(1'b0, 13'h1004, 32'd0, 3'd1);
        transfer(1'b0, 13'h1080, 32'd0, 3'd2);
        transfer(1'b1, 13'h1004, 32'h0000_0002, 3'd2);
        transfer(1'b0, 13'h1008, 32'd0, 3'd2);

        repeat (RUN_CYCLES - 10) @(posedge clk);
        if (report() == 0)
            $display("FOUR_STATE PASS");
        else
            $error("FOUR_STATE FAIL: outputs unknown after reset");
        $finish;
    end

    function automatic int report();
        int failures;
        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (checked[index] == 0 || unknown[index] != 0)
                failures++;
            $display("FOUR_STATE output %s samples %0d unknown %0d", names[index], checked[index], unknown[index]);
        end
        return failures;
    endfunction

    initial begin
        #200us;
        void'(report());
        $error("FOUR_STATE FAIL: watchdog");
        $finish;
    end

endmodule

module scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 65536;

    // shift mode
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    wire        edge_ready;
    wire        pose_valid;
    wire        pose_last;
    wire [31:0] pose_data;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;

    kedge_pte dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .hclk       (hclk),
        .hresetn    (1'b1),
        .edge_valid (1'b0),
        .edge_ready (edge_ready),
        .edge_first (1'b0),
        .edge_flags (8'd0),
        .pose_valid (pose_valid),
        .pose_ready (1'b0),
        .pose_last  (pose_last),
        .pose_data  (pose_data),
        .hsel       (1'b0),
        .haddr      (13'd0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd0),
        .hwdata     (32'd0),
        .hready     (1'b1),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // both clocks at 40 ns, hclk 13 ns behind clk
    always #20 clk = ~clk;

    initial begin
        #13;
        forever #20 hclk = ~hclk;
    end

    logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
    logic [CHAINS-1:0] on_hclk;
    string pattern_file;
    int cycles;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SHIFT ERROR: +pattern=FILE and +cycles=N are required");
            $finish;
        end
        if (!$value$plusargs("hclk_chains=%h", on_hclk))
            on_hclk = '0;
        if (cycles > MAX_CYCLES) begin
            $display("SHIFT ERROR: at most %0d cycles", MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern);
    end

    // drive a quarter period after the rising edge and sample just before the next one,
    // so that chains of either clock edge see stable data
    task automatic shift(input bit host_clock);
        string name;
        name = host_clock ? "hclk" : "clk";
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (host_clock)
                @(posedge hclk);
            else
                @(posedge clk);
            #10;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_hclk[chain] == host_clock)
                    scan_in[chain] = pattern[cycle][chain];
            end
            #25;
            $display("SHIFT %s %0d %b %b", name, cycle, scan_in, scan_out);
        end
    endtask

    initial begin
        #1;
        fork
            shift(1'b0);
            shift(1'b1);
        join
        $display("SHIFT DONE");
        $finish;
    end

endmodule

module pte_host_cdc (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_raw,
    input  wire        test_mode,
    // hclk side
    input  wire        h_req,
    input  wire        h_write,
    input  wire [12:0] h_addr,
    input  wire [31:0] h_wdata,
    output wire        h_ack,
    output wire [31:0] h_rdata,
    output wire        h_error,
    output wire        h_core_down,
    // clk side, one-cycle command pulse and one-cycle response pulse
    output wire        c_cmd,
    output wire        c_write,
    output wire [12:0] c_addr,
    output wire [31:0] c_wdata,
    input  wire        c_done,
    input  wire [31:0] c_rdata,
    input  wire        c_error
);

    // request into clk
    wire req_seen;

    // no reset here, so that the first sample after a core reset is a real one
    pte_sync u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (h_req),
        .q     (req_seen)
    );

    // core side of the handshake
    reg armed;
    reg busy;
    reg ack_q;
    reg drained;
    reg cmd_q;
    reg core_up;
    reg down_flag;
    wire down_echo;

    wire start;

    assign start = req_seen & armed & ~busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            busy <= 1'b0;
            ack_q <= 1'b0;
            drained <= 1'b0;
            cmd_q <= 1'b0;
            core_up <= 1'b0;
        end else begin
            core_up <= 1'b1;
            cmd_q <= start;
            drained <= ~req_seen;

            // armed only once the slave has seen this core reset (down_flag cleared by the echo),
            // so that a request raised before the slave saw the reset is never started
            if (!req_seen & !down_flag)
                armed <= 1'b1;
            else if (start)
                armed <= 1'b0;

            if (start)
                busy <= 1'b1;
            else if (c_done)
                busy <= 1'b0;

            // a request withdrawn before its answer gets none
            if (!req_seen)
                ack_q <= 1'b0;
            else if (c_done)
                ack_q <= ~armed;
        end
    end

    // command and answer, held for the other side
    reg         write_q;
    reg  [12:0] addr_q;
    reg  [31:0] wdata_q;
    reg  [31:0] rdata_q;
    reg         error_q;

    always @(posedge clk) begin
        if (start) begin
            write_q <= h_write;
            addr_q <= h_addr;
            wdata_q <= h_wdata;
        end
        if (c_done) begin
            rdata_q <= c_rdata;
            error_q <= c_error;
        end
    end

    // answer into hclk
    wire ack_seen;
    wire drained_seen;

    pte_sync u_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (ack_q),
        .q     (ack_seen)
    );

    pte_sync u_drained_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (drained),
        .q     (drained_seen)
    );

    // after an AHB reset the slave cannot tell whether the core still holds its last request,
    // so the acknowledge reads high until the core is seen with the request low and no answer up
    reg blocked;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            blocked <= 1'b1;
        else if (drained_seen & ~ack_seen)
            blocked <= 1'b0;
    end

    // core in reset

    always @(posedge clk or negedge rst_n_raw) begin
        if (!rst_n_raw)
            down_flag <= 1'b1;
        else if (core_up & down_echo)
            down_flag <= 1'b0;
    end

    pte_sync u_down_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (down_flag),
        .q     (h_core_down)
    );

    pte_sync u_echo_sync (
        .clk   (clk),
        .rst_n (rst_n_raw),
        .d     (h_core_down),
        .q     (down_echo)
    );

    assign h_ack = ack_seen | blocked;
    assign h_rdata = rdata_q;
    assign h_error = error_q;
    assign c_cmd = cmd_q;
    assign c_write = write_q;
    assign c_addr = addr_q;
    assign c_wdata = wdata_q;

endmodule

module pte_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [12:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    // request towards the core domain, held while req is high
    output wire        req,
    output wire        req_write,
    output wire [12:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error,
    // core domain in reset, already synchronized to hclk
    input  wire        core_down
);

    localparam [2:0] ST_READY  = 3'd0;
    localparam [2:0] ST_WDATA  = 3'd1;
    localparam [2:0] ST_FREE   = 3'd2;
    localparam [2:0] ST_REQ    = 3'd3;
    localparam [2:0] ST_ERROR1 = 3'd4;
    localparam [2:0] ST_ERROR2 = 3'd5;

    reg  [2:0]  state;
    reg         ready_q;
    reg         resp_q;
    reg         req_q;
    reg  [31:0] rdata_q;

    // address phase copy
    reg         write_s;
    reg  [12:0] addr_s;

    // crossing registers, changed only as req rises
    reg         write_q;
    reg  [12:0] addr_q;
    reg  [31:0] wdata_q;

    wire open_phase;
    wire take;
    wire legal;
    wire refuse;
    wire raise;

    // address phase
    assign open_phase = (state == ST_READY) | (state == ST_ERROR2);
    assign take = open_phase & hsel & hready & htrans[1];
    assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    assign refuse = ~legal | core_down;

    // a read goes out with its address phase, a write once hwdata is there
    assign raise = ~ack & ~core_down & ((take & legal & ~hwrite) | (state == ST_WDATA) | (state == ST_FREE));

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= ST_READY;
            ready_q <= 1'b1;
            resp_q <= 1'b0;
            req_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            case (state)
                ST_READY,
                ST_ERROR2: begin
                    resp_q <= 1'b0;
                    if (take) begin
                        ready_q <= 1'b0;
                        if (refuse) begin
                            state <= ST_ERROR1;
                            resp_q <= 1'b1;
                        end else if (hwrite) begin
                            state <= ST_WDATA;
                        end else if (raise) begin
                            state <= ST_REQ;
                            req_q <= 1'b1;
                        end else begin
                            state <= ST_FREE;
                        end
                    end else begin
                        state <= ST_READY;
                    end
                end

                ST_WDATA,
                ST_FREE: begin
                    if (core_down) begin
                        state <= ST_ERROR1;
                        resp_q <= 1'b1;
                    end else if (raise) begin
                        state <= ST_REQ;
                        req_q <= 1'b1;
                    end else begin
                        state <= ST_FREE;
                    end
                end

                ST_REQ: begin
                    // an answer already synchronized wins over a core reset that followed it
                    if (ack) begin
                        req_q <= 1'b0;
                        rdata_q <= ack_rdata;
                        if (ack_error) begin
                            state <= ST_ERROR1;
                            resp_q <= 1'b1;
                        end else begin
                            state <= ST_READY;
                            ready_q <= 1'b1;
                        end
                    end else if (core_down) begin
                        req_q <= 1'b0;
                        state <= ST_ERROR1;
                        resp_q <= 1'b1;
                    end
                end

                ST_ERROR1: begin
                    state <= ST_ERROR2;
                    ready_q <= 1'b1;
                end
            endcase
        end
    end

    always @(posedge hclk) begin
        if (take) begin
            write_s <= hwrite;
            addr_s <= haddr;
        end
        if (raise) begin
            write_q <= open_phase ? hwrite : write_s;
            addr_q <= open_phase ? haddr : addr_s;
            wdata_q <= hwdata;
        end
    end

    assign hreadyout = ready_q;
    assign hresp = resp_q;
    assign hrdata = rdata_q;
    assign req = req_q;
    assign req_write = write_q;
    assign req_addr = addr_q;
    assign req_wdata = wdata_q;

endmodule

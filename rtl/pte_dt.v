module pte_dt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    output wire         busy,
    output wire         done,
    // edge beats
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire [7:0]   beat_flags,
    output wire         beat_pop,
    // bank requests, one per bank; wdata is shared
    output wire [7:0]   bank_req,
    output wire [7:0]   bank_we,
    output wire [71:0]  bank_addr,
    output wire [31:0]  bank_wdata,
    // lane select and lanes through the crossbar
    output wire         lane_req,
    output wire [6:0]   lane_row,
    input  wire [31:0]  lane_up,
    input  wire [31:0]  lane_mid,
    input  wire [31:0]  lane_down
);

    localparam DEPTH = 2'd3;

    // pass control
    reg        active;
    reg        backward;
    reg        finish;
    reg        done_q;

    // issue position, in pass order
    reg [6:0]  row;
    reg [6:0]  col;
    reg        issue_done;

    // request and write positions, in pass order
    reg [11:0] req_pos;
    reg        req_done;
    reg [11:0] wr_pos;

    // current edge beat
    reg        beat_full;
    reg [7:0]  flags;

    // neighbour-row words (row above forward, row below backward)
    reg [31:0] neighbour_fifo [0:2];
    reg [1:0]  neighbour_in;
    reg [1:0]  neighbour_out;
    reg [1:0]  neighbour_count;
    reg [1:0]  neighbour_claimed;
    reg [31:0] current;

    // forward values of the current row, backward pass only
    reg [31:0] own_fifo [0:2];
    reg [1:0]  own_in;
    reg [1:0]  own_out;
    reg [1:0]  own_count;
    reg [1:0]  own_claimed;

    // reads in flight, one bit a cycle from presentation to the lanes
    reg [4:0]  neighbour_flight;
    reg [4:0]  own_flight;

    // pixel pipeline
    reg        a_valid;
    reg        a_first;
    reg        a_leave;
    reg [7:0]  a_left;
    reg [7:0]  a_same;
    reg [7:0]  a_right;
    reg [7:0]  a_self;
    reg        b_valid;
    reg        b_first;
    reg        b_leave;
    reg [7:0]  b_near;
    reg [7:0]  last_dist;
    reg [23:0] recent;

    // bank request registers
    reg [7:0]  req_q;
    reg [7:0]  we_q;
    reg [8:0]  addr_q [0:7];
    reg [31:0] wdata_q;
    reg        lane_req_q;
    reg [6:0]  lane_row_q;

    // issue
    wire [6:0] x = backward ? ~col : col;
    wire [1:0] offset = x[1:0];
    wire entry = col[1:0] == 2'd0;
    wire leave = col[1:0] == 2'd3;
    wire first_row = row == 7'd0;
    wire last_col = col == 7'd127;
    wire last_pixel = (row == 7'd127) & last_col;

    wire neighbour_ready = neighbour_count != 2'd0;
    wire own_ready = own_count != 2'd0;
    wire need_neighbour = ~first_row & (entry | (leave & ~last_col));

    wire issue = active & ~issue_done & (backward ? own_ready : beat_full) & (~need_neighbour | neighbour_ready);
    wire beat_used = issue & ~backward & (col[2:0] == 3'd7);
    wire neighbour_pop = issue & ~first_row & entry;
    wire own_pop = issue & backward & leave;

    // the first pixel of a word takes it from the fifo head, and the last
    // pixel reads its right-hand neighbour from the next entry
    wire [31:0] neighbour_head = neighbour_out[1] ? neighbour_fifo[2] : (neighbour_out[0] ? neighbour_fifo[1] : neighbour_fifo[0]);
    wire [31:0] own_head = own_out[1] ? own_fifo[2] : (own_out[0] ? own_fifo[1] : own_fifo[0]);
    wire [31:0] word = entry ? neighbour_head : current;

    reg [7:0] left_raw;
    reg [7:0] same_raw;
    reg [7:0] right_raw;
    reg [7:0] own_raw;

    always @(*) begin
        case (offset)
            2'd0: begin
                left_raw = backward ? neighbour_head[31:24] : current[31:24];
                same_raw = word[7:0];
                right_raw = word[15:8];
                own_raw = own_head[7:0];
            end
            2'd1: begin
                left_raw = word[7:0];
                same_raw = word[15:8];
                right_raw = word[23:16];
                own_raw = own_head[15:8];
            end
            2'd2: begin
                left_raw = word[15:8];
                same_raw = word[23:16];
                right_raw = word[31:24];
                own_raw = own_head[23:16];
            end
            default: begin
                left_raw = word[23:16];
                same_raw = word[31:24];
                right_raw = backward ? current[7:0] : neighbour_head[7:0];
                own_raw = own_head[31:24];
            end
        endcase
    end

    // neighbours outside the window read 255
    wire [7:0] left_in = (first_row | (x == 7'd0)) ? 8'hff : left_raw;
    wire [7:0] same_in = first_row ? 8'hff : same_raw;
    wire [7:0] right_in = (first_row | (x == 7'd127)) ? 8'hff : right_raw;
    wire [7:0] self_in = backward ? own_raw : (flags[x[2:0]] ? 8'h00 : 8'hff);

    // stage a, the own value is at most 255 so the minimum needs no clamp
    wire [8:0] left_sum = {1'b0, a_left} + 9'd4;
    wire [8:0] same_sum = {1'b0, a_same} + 9'd3;
    wire [8:0] right_sum = {1'b0, a_right} + 9'd4;
    wire [8:0] pair_one = (left_sum < same_sum) ? left_sum : same_sum;
    wire [8:0] pair_two = (right_sum < {1'b0, a_self}) ? right_sum : {1'b0, a_self};
    wire [7:0] near = (pair_one < pair_two) ? pair_one[7:0] : pair_two[7:0];

    // stage b, row recurrence
    wire [8:0] run = {1'b0, last_dist} + 9'd3;
    wire take_near = b_first | (run >= {1'b0, b_near});
    wire [7:0] dist_next = take_near ? b_near : run[7:0];

    // write
    wire write_go = b_valid & b_leave;
    wire last_write = write_go & (wr_pos == 12'd4095);
    wire [6:0] wr_row = backward ? ~wr_pos[11:5] : wr_pos[11:5];
    wire [4:0] wr_word = backward ? ~wr_pos[4:0] : wr_pos[4:0];
    wire [8:0] wr_addr = {wr_row[6:3], wr_word};
    wire [31:0] wr_data = backward ? {recent[7:0], recent[15:8], recent[23:16], dist_next} : {dist_next, recent};

    // read requests
    wire [6:0] req_row = req_pos[11:5];
    wire [4:0] req_word = backward ? ~req_pos[4:0] : req_pos[4:0];
    wire [6:0] req_row_above = req_row - 7'd1;
    wire [6:0] neighbour_row = backward ? ~req_row_above : req_row_above;
    wire [6:0] own_row = ~req_row;
    wire neighbour_read = req_row != 7'd0;
    wire own_read = backward;
    wire [8:0] neighbour_addr = {neighbour_row[6:3], req_word};
    wire [8:0] own_addr = {own_row[6:3], req_word};

    // a read waits until the neighbour word it fetches has been written
    wire written = {1'b0, req_pos} < ({1'b0, wr_pos} + 13'd32);
    wire room = (~neighbour_read | (neighbour_claimed != DEPTH)) & (~own_read | (own_claimed != DEPTH));
    wire read_go = active & ~req_done & ~write_go & written & room;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            backward <= 1'b0;
            finish <= 1'b0;
            done_q <= 1'b0;
            row <= 7'd0;
            col <= 7'd0;
            issue_done <= 1'b0;
            req_pos <= 12'd0;
            req_done <= 1'b0;
            wr_pos <= 12'd0;
        end else begin
            finish <= last_write & backward;
            done_q <= finish;

            if (start && !active) begin
                active <= 1'b1;
                backward <= 1'b0;
                row <= 7'd0;
                col <= 7'd0;
                issue_done <= 1'b0;
                req_pos <= 12'd32;
                req_done <= 1'b0;
                wr_pos <= 12'd0;
            end else begin
                if (done_q)
                    active <= 1'b0;

                if (issue) begin
                    col <= col + 7'd1;
                    if (last_col)
                        row <= row + 7'd1;
                    if (last_pixel)
                        issue_done <= 1'b1;
                end

                if (read_go) begin
                    req_pos <= req_pos + 12'd1;
                    if (req_pos == 12'd4095)
                        req_done <= 1'b1;
                end

                if (write_go)
                    wr_pos <= wr_pos + 12'd1;

                // turn to the backward pass once the last forward word is
                // presented, so its first read sees that word
                if (last_write && !backward) begin
                    backward <= 1'b1;
                    issue_done <= 1'b0;
                    req_pos <= 12'd0;
                    req_done <= 1'b0;
                end
            end
        end
    end

    // beats
    assign beat_pop = active & ~backward & ~issue_done & beat_valid & (~beat_full | (beat_used & ~last_pixel));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_full <= 1'b0;
        else if (beat_pop)
            beat_full <= 1'b1;
        else if (beat_used)
            beat_full <= 1'b0;
    end

    always @(posedge clk) begin
        if (beat_pop)
            flags <= beat_flags;
    end

    // fifo control
    wire neighbour_push = neighbour_flight[4];
    wire own_push = own_flight[4];
    wire neighbour_issue = read_go & neighbour_read;
    wire own_issue = read_go & own_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            neighbour_flight <= 5'd0;
            own_flight <= 5'd0;
            neighbour_in <= 2'd0;
            neighbour_out <= 2'd0;
            neighbour_count <= 2'd0;
            neighbour_claimed <= 2'd0;
            own_in <= 2'd0;
            own_out <= 2'd0;
            own_count <= 2'd0;
            own_claimed <= 2'd0;
        end else begin
            neighbour_flight <= {neighbour_flight[3:0], neighbour_issue};
            own_flight <= {own_flight[3:0], own_issue};
            if (neighbour_push)
                neighbour_in <= (neighbour_in == 2'd2) ? 2'd0 : neighbour_in + 2'd1;
            if (neighbour_pop)
                neighbour_out <= (neighbour_out == 2'd2) ? 2'd0 : neighbour_out + 2'd1;
            neighbour_count <= neighbour_count + {1'b0, neighbour_push} - {1'b0, neighbour_pop};
            neighbour_claimed <= neighbour_claimed + {1'b0, neighbour_issue} - {1'b0, neighbour_pop};
            if (own_push)
                own_in <= (own_in == 2'd2) ? 2'd0 : own_in + 2'd1;
            if (own_pop)
                own_out <= (own_out == 2'd2) ? 2'd0 : own_out + 2'd1;
            own_count <= own_count + {1'b0, own_push} - {1'b0, own_pop};
            own_claimed <= own_claimed + {1'b0, own_issue} - {1'b0, own_pop};
        end
    end

    // fifo data
    always @(posedge clk) begin
        if (neighbour_push)
            neighbour_fifo[neighbour_in] <= backward ? lane_down : lane_up;
        if (own_push)
            own_fifo[own_in] <= lane_mid;
        if (neighbour_pop)
            current <= neighbour_head;
    end

    // pixel pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            a_valid <= issue;
            b_valid <= a_valid;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            a_first <= col == 7'd0;
            a_leave <= leave;
            a_left <= left_in;
            a_same <= same_in;
            a_right <= right_in;
            a_self <= self_in;
        end
        if (a_valid) begin
            b_first <= a_first;
            b_leave <= a_leave;
            b_near <= near;
        end
        if (b_valid) begin
            last_dist <= dist_next;
            recent <= {dist_next, recent[23:8]};
        end
    end

    // bank requests
    wire [7:0] wr_sel = {7'd0, write_go} << wr_row[2:0];
    wire [7:0] neighbour_sel = {7'd0, neighbour_issue} << neighbour_row[2:0];
    wire [7:0] own_sel = {7'd0, own_issue} << own_row[2:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 8'd0;
            we_q <= 8'd0;
            lane_req_q <= 1'b0;
        end else begin
            req_q <= wr_sel | neighbour_sel | own_sel;
            we_q <= wr_sel;
            lane_req_q <= read_go;
        end
    end

    always @(posedge clk) begin
        if (write_go)
            wdata_q <= wr_data;
        if (read_go)
            lane_row_q <= backward ? own_row : req_row;
    end

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : bank_address
            always @(posedge clk) begin
                if (wr_sel[index])
                    addr_q[index] <= wr_addr;
                else if (neighbour_sel[index])
                    addr_q[index] <= neighbour_addr;
                else if (own_sel[index])
                    addr_q[index] <= own_addr;
            end

            assign bank_addr[9 * index + 8:9 * index] = addr_q[index];
        end
    endgenerate

    assign busy = active;
    assign done = done_q;
    assign bank_req = req_q;
    assign bank_we = we_q;
    assign bank_wdata = wdata_q;
    assign lane_req = lane_req_q;
    assign lane_row = lane_row_q;

endmodule

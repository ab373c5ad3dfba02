module pte_edge_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        edge_valid,
    output wire        edge_ready,
    input  wire        edge_first,
    input  wire [7:0]  edge_flags,
    // the sequencer keeps the buffer, and allows beats to be taken
    input  wire        accept_window,
    input  wire        take_beats,
    // beats to the distance transform
    output wire        beat_valid,
    output wire        beat_first,
    output wire [7:0]  beat_flags,
    input  wire        beat_pop,
    output wire [15:0] framing_errors
);

    localparam WINDOW_BEATS = 12'd2048;

    reg        ready_q;
    reg [1:0]  count;
    reg [11:0] taken;
    reg [15:0] errors;
    reg [8:0]  head;
    reg [8:0]  tail;

    // handshake and framing
    wire accept = edge_valid & ready_q;
    wire in_window = taken != 12'd0;
    wire push = accept & (in_window | edge_first);
    wire dropped = accept & ~in_window & ~edge_first;
    wire misplaced = accept & in_window & edge_first;
    wire pop = beat_pop & (count != 2'd0);
    wire [8:0] entry = {edge_first & ~in_window, edge_flags};

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};
    wire [11:0] taken_next = taken + {11'd0, push};

    // ready is registered, so a second entry takes the beat that arrives in
    // the cycle the transform stops taking them, and it falls one cycle after
    // the sequencer stops allowing beats, while the buffer is still kept
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            count <= 2'd0;
            taken <= 12'd0;
        end else if (!accept_window) begin
            ready_q <= 1'b0;
            count <= 2'd0;
            taken <= 12'd0;
        end else begin
            ready_q <= take_beats & (count_next != 2'd2) & (taken_next != WINDOW_BEATS);
            count <= count_next;
            taken <= taken_next;
        end
    end

    // two-entry buffer
    always @(posedge clk) begin
        if (pop) begin
            if (count == 2'd2)
                head <= tail;
            else
                head <= entry;
        end else if (count == 2'd0) begin
            head <= entry;
        end
        if (push)
            tail <= entry;
    end

    // framing error count, held at its maximum
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            errors <= 16'd0;
        else if ((dropped | misplaced) && errors != 16'hffff)
            errors <= errors + 16'd1;
    end

    assign edge_ready = ready_q;
    assign beat_valid = count != 2'd0;
    assign beat_first = head[8] & beat_valid;
    assign beat_flags = head[7:0];
    assign framing_errors = errors;

endmodule

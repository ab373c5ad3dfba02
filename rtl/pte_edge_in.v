module pte_edge_in (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       edge_valid,
    output wire       edge_ready,
    input  wire       edge_first,
    input  wire [7:0] edge_flags,
    // the sequencer allows a new window
    input  wire       accept_window,
    // beats to the distance transform
    output wire       beat_valid,
    output wire       beat_first,
    output wire [7:0] beat_flags,
    input  wire       beat_pop,
    output wire [15:0] framing_errors
);
endmodule

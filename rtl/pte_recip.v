module pte_recip (
    input  wire clk,
    input  wire rst_n
);
endmodule

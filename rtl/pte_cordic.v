module pte_cordic (
    input  wire clk,
    input  wire rst_n
);
endmodule

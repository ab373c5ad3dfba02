module pte_solve (
    input  wire clk,
    input  wire rst_n
);
endmodule

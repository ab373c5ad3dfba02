module recip_spaced (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [16:0] divisor,
    output wire [16:0] recip
);

    // a sample is taken at most every third cycle, the spacing that the projection gives at
    // every COLUMNS from 4 to 13 (every seventh cycle at 4)
    reg  [1:0] since;
    wire       take = in_valid & since[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since <= 2'd2;
        else if (take)
            since <= 2'd0;
        else if (!since[1])
            since <= since + 2'd1;
    end

    pte_recip u_recip (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (take),
        .divisor  (divisor),
        .recip    (recip)
    );

endmodule

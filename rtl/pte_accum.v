module pte_accum #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         jac_valid,
    input  wire         jac_inwin,
    input  wire         jac_grad_nz,
    input  wire [107:0] jac_row,
    input  wire [17:0]  jac_res,
    output wire [9:0]   rows,
    output wire         busy,
    output wire [9:0]   n_valid,
    output wire [9:0]   n_grad,
    input  wire [4:0]   rd_sel,
    output wire [47:0]  rd_data
);

    localparam PRODUCTS = 28;
    localparam INTERVAL = (PRODUCTS + COLUMNS - 1) / COLUMNS;
    localparam SLOTS = INTERVAL * COLUMNS;

    // operand pair of each product: H_ij (i <= j) row by row, then J_i * r, then r * r
    function [2:0] first_source;
        input integer product;
        integer first;
        integer start;
        integer gradient;
        begin
            first_source = 3'd6;
            start = 0;
            for (first = 0; first < 6; first = first + 1) begin
                if (product >= start && product < start + 6 - first)
                    first_source = first[2:0];
                start = start + 6 - first;
            end
            gradient = product - 21;
            if (product >= 21 && product < 27)
                first_source = gradient[2:0];
        end
    endfunction

    function [2:0] second_source;
        input integer product;
        integer first;
        integer start;
        integer second;
        begin
            second_source = 3'd6;
            start = 0;
            for (first = 0; first < 6; first = first + 1) begin
                second = product - start + first;
                if (product >= start && product < start + 6 - first)
                    second_source = second[2:0];
                start = start + 6 - first;
            end
        end
    endfunction

    // counters
    reg [9:0] row_count;
    reg [9:0] valid_count;
    reg [9:0] gradient_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_count <= 10'd0;
            valid_count <= 10'd0;
            gradient_count <= 10'd0;
        end else if (clear) begin
            row_count <= {9'd0, jac_valid};
            valid_count <= {9'd0, jac_valid & jac_inwin};
            gradient_count <= {9'd0, jac_valid & jac_grad_nz};
        end else if (jac_valid) begin
            row_count <= row_count + 10'd1;
            valid_count <= valid_count + {9'd0, jac_inwin};
            gradient_count <= gradient_count + {9'd0, jac_grad_nz};
        end
    end

    assign rows = row_count;
    assign n_valid = valid_count;
    assign n_grad = gradient_count;

    // row hold
    reg [125:0] source_bus;

    always @(posedge clk) begin
        if (jac_valid)
            source_bus <= {jac_res, jac_row};
    end

    // phase sequence, shared by every column
    reg       active;
    reg [2:0] phase;
    reg       operand_valid;
    reg [2:0] operand_phase;
    reg       partial_valid;
    reg [2:0] partial_phase;
    reg       product_valid;
    reg [2:0] product_phase;
    reg       high_valid;
    reg [2:0] high_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase <= 3'd0;
        end else if (jac_valid) begin
            active <= 1'b1;
            phase <= 3'd0;
        end else if (clear) begin
            active <= 1'b0;
        end else if (active) begin
            active <= (phase != INTERVAL - 1);
            phase <= phase + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            high_valid <= 1'b0;
        end else if (clear) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            operand_valid <= active;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
            high_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        operand_phase <= phase;
        partial_phase <= operand_phase;
        product_phase <= partial_phase;
        high_phase <= product_phase;
    end

    assign busy = active | operand_valid | partial_valid | product_valid | high_valid;

    // accumulator halves, one slot per phase and column
    wire [SLOTS*24-1:0]   low_bus;
    wire [SLOTS*24-1:0]   high_bus;
    wire [COLUMNS*24-1:0] low_sum_bus;
    wire [COLUMNS*24-1:0] high_sum_bus;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : accumulator
            localparam COLUMN = slot % COLUMNS;
            localparam PHASE = slot / COLUMNS;

            if (slot < PRODUCTS) begin : used
                reg [23:0] low;
                reg [23:0] high;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        low <= 24'd0;
                    else if (clear)
                        low <= 24'd0;
                    else if (product_valid && product_phase == PHASE)
                        low <= low_sum_bus[24*COLUMN+23:24*COLUMN];
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        high <= 24'd0;
                    else if (clear)
                        high <= 24'd0;
                    else if (high_valid && high_phase == PHASE)
                        high <= high_sum_bus[24*COLUMN+23:24*COLUMN];
                end

                assign low_bus[24*slot+23:24*slot] = low;
                assign high_bus[24*slot+23:24*slot] = high;
            end else begin : unused
                assign low_bus[24*slot+23:24*slot] = 24'd0;
                assign high_bus[24*slot+23:24*slot] = 24'd0;
            end
        end
    endgenerate

    // multiply-accumulate columns
    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : lane
            integer k;

            // operand select
            reg [2:0] first_index;
            reg [2:0] second_index;

            always @(*) begin
                first_index = 3'd0;
                second_index = 3'd0;
                for (k = 0; k < INTERVAL; k = k + 1) begin
                    if (phase == k) begin
                        first_index = first_source(k * COLUMNS + column);
                        second_index = second_source(k * COLUMNS + column);
                    end
                end
            end

            reg signed [17:0] operand_a;
            reg signed [17:0] operand_b;

            always @(posedge clk) begin
                if (active) begin
                    operand_a <= source_bus[18*first_index+:18];
                    operand_b <= source_bus[18*second_index+:18];
                end
            end

            // partial products, six multiplier bits each
            wire signed [6:0] b_low = {1'b0, operand_b[5:0]};
            wire signed [6:0] b_middle = {1'b0, operand_b[11:6]};
            wire signed [5:0] b_high = operand_b[17:12];

            reg signed [24:0] partial_low;
            reg signed [24:0] partial_middle;
            reg signed [23:0] partial_high;

            always @(posedge clk) begin
                if (operand_valid) begin
                    partial_low <= operand_a * b_low;
                    partial_middle <= operand_a * b_middle;
                    partial_high <= operand_a * b_high;
                end
            end

            // product
            reg signed [35:0] product;

            always @(posedge clk) begin
                if (partial_valid)
                    product <= (partial_high <<< 12) + (partial_middle <<< 6) + partial_low;
            end

            // Low half with carry out. A slot is read a cycle before its sum.
            // Each slot is written once a sample and samples are at least
            // INTERVAL >= 2 cycles apart, so the read never misses a write.
            reg [23:0] low_select;
            reg [23:0] low_read;

            always @(*) begin
                low_select = 24'd0;
                for (k = 0; k < INTERVAL; k = k + 1) begin
                    if (partial_phase == k)
                        low_select = low_bus[24*(k*COLUMNS+column)+:24];
                end
            end

            always @(posedge clk) begin
                if (partial_valid)
                    low_read <= low_select;
            end

            wire [24:0] low_sum = {1'b0, low_read} + {1'b0, product[23:0]};

            assign low_sum_bus[24*column+23:24*column] = low_sum[23:0];

            reg        carry;
            reg [23:0] high_addend;

            always @(posedge clk) begin
                if (product_valid) begin
                    carry <= low_sum[24];
                    high_addend <= {{12{product[35]}}, product[35:24]};
                end
            end

            // high half, read a cycle early like the low half
            reg [23:0] high_select;
            reg [23:0] high_read;

            always @(*) begin
                high_select = 24'd0;
                for (k = 0; k < INTERVAL; k = k + 1) begin
                    if (product_phase == k)
                        high_select = high_bus[24*(k*COLUMNS+column)+:24];
                end
            end

            always @(posedge clk) begin
                if (product_valid)
                    high_read <= high_select;
            end

            assign high_sum_bus[24*column+23:24*column] = high_read + high_addend + {23'd0, carry};
        end
    endgenerate

    // read port
    reg [47:0] read_value;
    integer index;

    always @(*) begin
        read_value = 48'd0;
        for (index = 0; index < PRODUCTS; index = index + 1) begin
            if (rd_sel == index)
                read_value = {high_bus[24*index+:24], low_bus[24*index+:24]};
        end
    end

    assign rd_data = read_value;

endmodule

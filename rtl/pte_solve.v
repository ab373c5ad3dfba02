module pte_solve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [2:0]   cmd,
    output reg          done,
    output reg          pivot_fail,
    output reg          step_small,
    input  wire [15:0]  damping,
    input  wire [15:0]  pivot_floor,
    input  wire [31:0]  step_limit,
    input  wire [47:0]  col_exp,
    output reg  [4:0]   acc_rd_sel,
    input  wire [47:0]  acc_rd_data,
    input  wire         load_valid,
    input  wire [3:0]   load_index,
    input  wire [31:0]  load_data,
    output wire [161:0] kept_r,
    output wire [95:0]  kept_t,
    output wire [161:0] pose_r,
    output wire [95:0]  pose_t
);

    localparam CMD_NORMALIZE = 3'd0;
    localparam CMD_SOLVE     = 3'd1;
    localparam CMD_UPDATE    = 3'd2;
    localparam CMD_KEEP      = 3'd3;
    localparam CMD_RESTART   = 3'd4;

    // register file addresses
    localparam AD_B    = 7'd21;
    localparam AD_L    = 7'd27;
    localparam AD_V    = 7'd42;
    localparam AD_RC   = 7'd57;
    localparam AD_D    = 7'd63;
    localparam AD_LAM  = 7'd64;
    localparam AD_KR   = 7'd65;
    localparam AD_KT   = 7'd74;
    localparam AD_TR   = 7'd77;
    localparam AD_TT   = 7'd86;
    localparam AD_HALF = 7'd89;
    localparam AD_STEP = 7'd27;
    localparam AD_Y    = 7'd42;
    localparam AD_RP   = 7'd33;
    localparam AD_E    = 7'd42;
    localparam AD_A1   = 7'd43;
    localparam AD_B1   = 7'd46;
    localparam AD_NA   = 7'd49;
    localparam AD_NB   = 7'd50;
    localparam AD_KA   = 7'd51;
    localparam AD_KB   = 7'd52;

    // rounding shifts of the multiply-accumulate results
    localparam SH_20 = 3'd0;
    localparam SH_24 = 3'd1;
    localparam SH_4  = 3'd2;
    localparam SH_17 = 3'd3;
    localparam SH_28 = 3'd4;
    localparam SH_40 = 3'd5;
    localparam SH_16 = 3'd6;

    localparam PH_IDLE  = 5'd0;
    localparam PH_NDIAG = 5'd1;
    localparam PH_NGRAD = 5'd2;
    localparam PH_NSCALE = 5'd3;
    localparam PH_D     = 5'd4;
    localparam PH_DIV   = 5'd5;
    localparam PH_V     = 5'd6;
    localparam PH_L     = 5'd7;
    localparam PH_FWD   = 5'd8;
    localparam PH_MUL   = 5'd9;
    localparam PH_BACK  = 5'd10;
    localparam PH_STEP  = 5'd11;
    localparam PH_RP    = 5'd12;
    localparam PH_E     = 5'd13;
    localparam PH_T     = 5'd14;
    localparam PH_A1    = 5'd15;
    localparam PH_B1    = 5'd16;
    localparam PH_NA    = 5'd17;
    localparam PH_NB    = 5'd18;
    localparam PH_KA    = 5'd19;
    localparam PH_KB    = 5'd20;
    localparam PH_A2    = 5'd21;
    localparam PH_B2    = 5'd22;
    localparam PH_C2    = 5'd23;
    localparam PH_FLUSH = 5'd24;
    localparam PH_FAIL  = 5'd25;

    localparam OP_NONE  = 2'd0;
    localparam OP_MAC   = 2'd1;
    localparam OP_DIV   = 2'd2;
    localparam OP_SHIFT = 2'd3;

    // Index of A_ij in the kept equations, either order. The start of each
    // row is tabled less the row number, so that one add remains.
    function [6:0] a_index;
        input [2:0] row;
        input [2:0] col;
        reg [2:0] low;
        reg [2:0] high;
        reg [6:0] base;
        begin
            low = (row < col) ? row : col;
            high = (row < col) ? col : row;
            case (low)
                3'd0: base = 7'd0;
                3'd1: base = 7'd5;
                3'd2: base = 7'd9;
                3'd3: base = 7'd12;
                3'd4: base = 7'd14;
                3'd5: base = 7'd15;
                3'd6: base = 7'd14;
                default: base = 7'd13;
            endcase
            a_index = base + {4'd0, high};
        end
    endfunction

    // Lower-triangle entry (row > col) of L and of V, column by column. Each
    // table holds the column's start less col + 1, so that one add remains.
    function [6:0] l_index;
        input [2:0] row;
        input [2:0] col;
        reg [6:0] base;
        begin
            case (col)
                3'd0: base = AD_L - 7'd1;
                3'd1: base = AD_L + 7'd3;
                3'd2: base = AD_L + 7'd6;
                3'd3: base = AD_L + 7'd8;
                3'd4: base = AD_L + 7'd9;
                3'd5: base = AD_L + 7'd8;
                3'd6: base = AD_L + 7'd7;
                default: base = AD_L + 7'd6;
            endcase
            l_index = base + {4'd0, row};
        end
    endfunction

    function [6:0] v_index;
        input [2:0] row;
        input [2:0] col;
        reg [6:0] base;
        begin
            case (col)
                3'd0: base = AD_V - 7'd1;
                3'd1: base = AD_V + 7'd3;
                3'd2: base = AD_V + 7'd6;
                3'd3: base = AD_V + 7'd8;
                3'd4: base = AD_V + 7'd9;
                3'd5: base = AD_V + 7'd8;
                3'd6: base = AD_V + 7'd7;
                default: base = AD_V + 7'd6;
            endcase
            v_index = base + {4'd0, row};
        end
    endfunction

    // storage
    reg [31:0] rf [0:63];
    reg [17:0] kept_rot [0:8];
    reg [31:0] kept_tr [0:2];
    reg [17:0] trial_rot [0:8];
    reg [31:0] trial_tr [0:2];
    reg [4:0]  exps [0:5];
    reg [5:0]  eb;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : g_rot
            assign kept_r[18*g+17:18*g] = kept_rot[g];
            assign pose_r[18*g+17:18*g] = trial_rot[g];
        end
        for (g = 0; g < 3; g = g + 1) begin : g_tr
            assign kept_t[32*g+31:32*g] = kept_tr[g];
            assign pose_t[32*g+31:32*g] = trial_tr[g];
        end
    endgenerate

    // sequencing state
    reg [4:0] phase;
    reg [2:0] idx_i;
    reg [2:0] idx_j;
    reg [2:0] term;
    reg [4:0] norm_count;

    // multiply-accumulate pipeline
    reg        p1_valid;
    reg        p1_first;
    reg        p1_last;
    reg        p1_neg;
    reg [6:0]  p1_dest;
    reg [2:0]  p1_shift;
    reg        p1_sat18;
    reg [31:0] p1_a;
    reg [31:0] p1_b;
    reg        p2_valid;
    reg        p2_first;
    reg        p2_last;
    reg        p2_neg;
    reg [6:0]  p2_dest;
    reg [2:0]  p2_shift;
    reg        p2_sat18;
    reg [40:0] p2_part0;
    reg [40:0] p2_part1;
    reg [40:0] p2_part2;
    reg [40:0] p2_part3;
    reg        p3_valid;
    reg        p3_first;
    reg        p3_last;
    reg        p3_neg;
    reg [6:0]  p3_dest;
    reg [2:0]  p3_shift;
    reg        p3_sat18;
    reg [63:0] p3_prod;
    reg        p4_valid;
    reg        p4_last;
    reg [6:0]  p4_dest;
    reg [2:0]  p4_shift;
    reg        p4_sat18;
    reg [67:0] p4_acc;

    // shifter pipeline
    reg        s1_valid;
    reg [47:0] s1_x;
    reg [6:0]  s1_amount;
    reg [6:0]  s1_dest;
    reg        s2_valid;
    reg [79:0] s2_pre;
    reg [6:0]  s2_dest;

    // divider
    reg        div_busy;
    reg        div_sat;
    reg [3:0]  div_count;
    reg [2:0]  div_dest;
    reg [32:0] div_rem;
    reg [31:0] div_quo;
    reg [31:0] div_den;

    // op of a phase and its counters
    function [35:0] decode;
        input [4:0] op_phase;
        input [2:0] op_i;
        input [2:0] op_j;
        input [2:0] op_term;
        reg [1:0] kind;
        reg       first;
        reg       last;
        reg       neg;
        reg [6:0] dest;
        reg [2:0] shift;
        reg       sat18;
        reg [6:0] read_a;
        reg [6:0] read_b;
        reg       const_b;
        reg [4:0] exp_b;
        reg [2:0] next_col;
        reg [2:0] prev_col;
        begin
            kind = OP_NONE;
            first = (op_term == 3'd0);
            last = 1'b0;
            neg = 1'b0;
            dest = 7'd0;
            shift = SH_20;
            sat18 = 1'b0;
            read_a = 7'd0;
            read_b = 7'd0;
            const_b = 1'b0;
            exp_b = 5'd20;
            next_col = (op_j == 3'd2) ? 3'd0 : op_j + 3'd1;
            prev_col = (op_j == 3'd0) ? 3'd2 : op_j - 3'd1;
            case (op_phase)
                PH_D: begin
                    kind = OP_MAC;
                    last = (op_term == op_j + 3'd1);
                    dest = AD_D;
                    if (op_term == 3'd0) begin
                        read_a = a_index(op_j, op_j);
                        const_b = 1'b1;
                    end else if (op_term == 3'd1) begin
                        read_a = AD_LAM;
                        const_b = 1'b1;
                    end else begin
                        read_a = v_index(op_j, op_term - 3'd2);
                        read_b = l_index(op_j, op_term - 3'd2);
                        neg = 1'b1;
                    end
                end
                PH_DIV: begin
                    kind = OP_DIV;
                    read_a = AD_D;
                end
                PH_V: begin
                    kind = OP_MAC;
                    last = (op_term == op_j);
                    dest = v_index(op_i, op_j);
                    if (op_term == 3'd0) begin
                        read_a = a_index(op_i, op_j);
                        const_b = 1'b1;
                    end else begin
                        read_a = v_index(op_i, op_term - 3'd1);
                        read_b = l_index(op_j, op_term - 3'd1);
                        neg = 1'b1;
                    end
                end
                PH_L: begin
                    kind = OP_MAC;
                    last = 1'b1;
                    dest = l_index(op_i, op_j);
                    read_a = v_index(op_i, op_j);
                    read_b = AD_RC + {4'd0, op_j};
                end
                PH_FWD: begin
                    kind = OP_MAC;
                    last = (op_term == op_i);
                    dest = AD_Y + {4'd0, op_i};
                    if (op_term == 3'd0) begin
                        read_a = AD_B + {4'd0, op_i};
                        const_b = 1'b1;
                    end else begin
                        read_a = l_index(op_i, op_term - 3'd1);
                        read_b = AD_Y + {4'd0, op_term} - 7'd1;
                        neg = 1'b1;
                    end
                end
                PH_MUL: begin
                    kind = OP_MAC;
                    last = 1'b1;
                    dest = AD_Y + {4'd0, op_i};
                    read_a = AD_Y + {4'd0, op_i};
                    read_b = AD_RC + {4'd0, op_i};
                end
                PH_BACK: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd5 - op_i);
                    dest = AD_Y + {4'd0, op_i};
                    if (op_term == 3'd0) begin
                        read_a = AD_Y + {4'd0, op_i};
                        const_b = 1'b1;
                    end else begin
                        read_a = l_index(3'd6 - op_term, op_i);
                        read_b = AD_Y + 7'd6 - {4'd0, op_term};
                        neg = 1'b1;
                    end
                end
                PH_STEP: begin
                    kind = OP_SHIFT;
                    read_a = AD_Y + {4'd0, op_i};
                    dest = AD_STEP + {4'd0, op_i};
                end
                PH_RP: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd2);
                    dest = AD_RP + 7'd3 * {4'd0, op_i} + {4'd0, op_j};
                    shift = SH_24;
                    sat18 = 1'b1;
                    exp_b = 5'd24;
                    if (op_term == 3'd0) begin
                        read_a = AD_KR + 7'd3 * {4'd0, op_i} + {4'd0, op_j};
                        const_b = 1'b1;
                    end else begin
                        read_a = AD_STEP + {4'd0, cross_w(op_i, op_term[1])};
                        read_b = AD_KR + 7'd3 * {5'd0, cross_row(op_i, op_term[1])} + {4'd0, op_j};
                        neg = cross_neg(op_i, op_term[1]);
                    end
                end
                PH_E: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd2);
                    dest = AD_E;
                    shift = SH_4;
                    read_a = AD_RP + {4'd0, op_term};
                    read_b = AD_RP + 7'd3 + {4'd0, op_term};
                end
                PH_T: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd3);
                    dest = AD_TT + {4'd0, op_i};
                    shift = SH_24;
                    exp_b = 5'd24;
                    if (op_term == 3'd0) begin
                        read_a = AD_KT + {4'd0, op_i};
                        const_b = 1'b1;
                    end else if (op_term == 3'd1) begin
                        read_a = AD_STEP + 7'd3 + {4'd0, op_i};
                        const_b = 1'b1;
                    end else begin
                        read_a = AD_STEP + {4'd0, cross_w(op_i, op_term[0])};
                        read_b = AD_KT + {5'd0, cross_row(op_i, op_term[0])};
                        neg = cross_neg(op_i, op_term[0]);
                    end
                end
                PH_A1, PH_B1: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd1);
                    dest = ((op_phase == PH_A1) ? AD_A1 : AD_B1) + {4'd0, op_j};
                    shift = SH_17;
                    exp_b = 5'd29;
                    if (op_term == 3'd0) begin
                        read_a = AD_RP + ((op_phase == PH_A1) ? 7'd0 : 7'd3) + {4'd0, op_j};
                        const_b = 1'b1;
                    end else begin
                        read_a = AD_E;
                        read_b = AD_RP + ((op_phase == PH_A1) ? 7'd3 : 7'd0) + {4'd0, op_j};
                        neg = 1'b1;
                    end
                end
                PH_NA, PH_NB: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd2);
                    dest = (op_phase == PH_NA) ? AD_NA : AD_NB;
                    shift = SH_28;
                    read_a = ((op_phase == PH_NA) ? AD_A1 : AD_B1) + {4'd0, op_term};
                    read_b = ((op_phase == PH_NA) ? AD_A1 : AD_B1) + {4'd0, op_term};
                end
                PH_KA, PH_KB: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd1);
                    dest = (op_phase == PH_KA) ? AD_KA : AD_KB;
                    shift = SH_28;
                    const_b = 1'b1;
                    if (op_term == 3'd0) begin
                        read_a = AD_HALF;
                        exp_b = 5'd28;
                    end else begin
                        read_a = (op_phase == PH_KA) ? AD_NA : AD_NB;
                        exp_b = 5'd27;
                        neg = 1'b1;
                    end
                end
                PH_A2, PH_B2: begin
                    kind = OP_MAC;
                    last = 1'b1;
                    dest = AD_TR + ((op_phase == PH_A2) ? 7'd0 : 7'd3) + {4'd0, op_j};
                    shift = SH_40;
                    sat18 = 1'b1;
                    read_a = (op_phase == PH_A2) ? AD_KA : AD_KB;
                    read_b = ((op_phase == PH_A2) ? AD_A1 : AD_B1) + {4'd0, op_j};
                end
                PH_C2: begin
                    kind = OP_MAC;
                    last = (op_term == 3'd1);
                    dest = AD_TR + 7'd6 + {4'd0, op_j};
                    shift = SH_16;
                    sat18 = 1'b1;
                    neg = (op_term == 3'd1);
                    if (op_term == 3'd0) begin
                        read_a = AD_TR + {4'd0, next_col};
                        read_b = AD_TR + 7'd3 + {4'd0, prev_col};
                    end else begin
                        read_a = AD_TR + {4'd0, prev_col};
                        read_b = AD_TR + 7'd3 + {4'd0, next_col};
                    end
                end
                default: begin
                    kind = OP_NONE;
                end
            endcase
            decode = {kind, first, last, neg, dest, shift, sat18, read_a, read_b, const_b, exp_b};
        end
    endfunction

    // The op of the current counters is held in op_q, decoded a cycle ahead
    // from the counters that follow. The operand reads, the hazard test and
    // the issue then start from registers instead of the counter decode.
    reg [35:0] op_q;

    wire [1:0] op_kind = op_q[35:34];
    wire       op_first = op_q[33];
    wire       op_last = op_q[32];
    wire       op_neg = op_q[31];
    wire [6:0] op_dest = op_q[30:24];
    wire [2:0] op_shift = op_q[23:21];
    wire       op_sat18 = op_q[20];
    wire [6:0] a_addr = op_q[19:13];
    wire [6:0] b_addr = op_q[12:6];
    wire       b_const = op_q[5];
    wire [4:0] b_exp = op_q[4:0];

    // operand read ports
    reg [31:0] a_data;
    reg [31:0] b_data;

    // the read ports are written out in full because a function called from
    // always @(*) leaves the register file out of the sensitivity list
    always @(*) begin
        if (a_addr < AD_LAM)
            a_data = rf[a_addr[5:0]];
        else if (a_addr == AD_LAM)
            a_data = {4'd0, damping, 12'd0};
        else if (a_addr < AD_KT)
            a_data = {{14{kept_rot[a_addr - AD_KR][17]}}, kept_rot[a_addr - AD_KR]};
        else if (a_addr < AD_TR)
            a_data = kept_tr[a_addr - AD_KT];
        else if (a_addr < AD_TT)
            a_data = {{14{trial_rot[a_addr - AD_TR][17]}}, trial_rot[a_addr - AD_TR]};
        else if (a_addr < AD_HALF)
            a_data = trial_tr[a_addr - AD_TT];
        else
            a_data = 32'h1800_0000;
    end

    always @(*) begin
        if (b_const)
            b_data = 32'd1 << b_exp;
        else if (b_addr < AD_LAM)
            b_data = rf[b_addr[5:0]];
        else if (b_addr < AD_KT)
            b_data = {{14{kept_rot[b_addr - AD_KR][17]}}, kept_rot[b_addr - AD_KR]};
        else if (b_addr < AD_TR)
            b_data = kept_tr[b_addr - AD_KT];
        else if (b_addr < AD_TT)
            b_data = {{14{trial_rot[b_addr - AD_TR][17]}}, trial_rot[b_addr - AD_TR]};
        else
            b_data = trial_tr[b_addr - AD_TT];
    end

    // cross-product rows of [w]x: sign, step entry and matrix row of each term
    function [2:0] cross_w;
        input [2:0] row;
        input       second;
        begin
            case (row)
                3'd0: cross_w = second ? 3'd1 : 3'd2;
                3'd1: cross_w = second ? 3'd0 : 3'd2;
                default: cross_w = second ? 3'd0 : 3'd1;
            endcase
        end
    endfunction

    function [1:0] cross_row;
        input [2:0] row;
        input       second;
        begin
            case (row)
                3'd0: cross_row = second ? 2'd2 : 2'd1;
                3'd1: cross_row = second ? 2'd2 : 2'd0;
                default: cross_row = second ? 2'd1 : 2'd0;
            endcase
        end
    endfunction

    function cross_neg;
        input [2:0] row;
        input       second;
        begin
            case (row)
                3'd0: cross_neg = ~second;
                3'd1: cross_neg = second;
                default: cross_neg = ~second;
            endcase
        end
    endfunction

    // hazards: a read waits for every write still in flight to its address
    wire a_pending = (p1_valid & p1_last & (p1_dest == a_addr))
                   | (p2_valid & p2_last & (p2_dest == a_addr))
                   | (p3_valid & p3_last & (p3_dest == a_addr))
                   | (p4_valid & p4_last & (p4_dest == a_addr));
    wire b_pending = (p1_valid & p1_last & (p1_dest == b_addr))
                   | (p2_valid & p2_last & (p2_dest == b_addr))
                   | (p3_valid & p3_last & (p3_dest == b_addr))
                   | (p4_valid & p4_last & (p4_dest == b_addr));

    wire a_is_rc = (a_addr >= AD_RC) & (a_addr < AD_D);
    wire b_is_rc = ~b_const & (b_addr >= AD_RC) & (b_addr < AD_D);
    wire uses_b = (op_kind == OP_MAC) & ~b_const;
    wire stall = a_pending
               | (uses_b & b_pending)
               | ((a_is_rc | b_is_rc | (op_kind == OP_DIV)) & div_busy);
    wire issue = (op_kind != OP_NONE) & ~stall;

    // pivot test at the divider start
    wire [21:0] floor_value = {pivot_floor, 6'd0};
    // only the divide tests the pivot, and it always reads D, so the test
    // takes D straight from the register file rather than through the read port
    wire [31:0] pivot = rf[AD_D[5:0]];
    wire        pivot_low = pivot[31] | (pivot == 32'd0) | (pivot < {10'd0, floor_value});
    wire        pivot_bad = (op_kind == OP_DIV) & issue & pivot_low;

    // step exponent: c_k - e_k + eb, plus 3 for rotations and -13 for translations
    wire [7:0] col_exp_k = col_exp[8*idx_i +: 8];
    wire signed [9:0] step_exponent = {{2{col_exp_k[7]}}, col_exp_k}
                                    - {5'd0, exps[idx_i]}
                                    + {4'd0, eb}
                                    + ((idx_i < 3'd3) ? 10'sd3 : -10'sd13);
    wire signed [9:0] step_amount = -step_exponent;

    // Normalization inputs are registered after the accumulator read, and the
    // exponents and eb are written a cycle later than the read. Every
    // exponent is still written before the cycle that first reads it.
    reg [47:0] norm_word;
    reg [2:0]  norm_index;
    reg        norm_diag;
    reg        norm_grad;

    always @(posedge clk) begin
        norm_word <= acc_rd_data;
        norm_index <= idx_i;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_diag <= 1'b0;
            norm_grad <= 1'b0;
        end else begin
            norm_diag <= (phase == PH_NDIAG);
            norm_grad <= (phase == PH_NGRAD);
        end
    end

    wire [47:0] norm_mag = norm_word[47] ? ~norm_word : norm_word;
    reg  [5:0]  norm_bits;
    integer bit_index;
    always @(*) begin
        norm_bits = 6'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
            if (norm_mag[bit_index])
                norm_bits = bit_index[5:0] + 6'd1;
        end
    end
    wire        diag_positive = ~norm_word[47] & (norm_word != 48'd0);
    wire [4:0]  diag_exp = diag_positive ? ((norm_bits - 6'd1) >> 1) : 5'd0;
    wire signed [7:0] grad_excess = {2'b00, norm_bits} - {3'b000, exps[norm_index]};
    wire [7:0]  norm_sum = (norm_count < 5'd21) ? ({3'd0, exps[idx_i]} + {3'd0, exps[idx_j]})
                                                : ({3'd0, exps[idx_i]} + {2'd0, eb});

    wire [6:0] diag_index = a_index(idx_i, idx_i);
    always @(*) begin
        case (phase)
            PH_NDIAG: acc_rd_sel = diag_index[4:0];
            PH_NGRAD: acc_rd_sel = 5'd21 + {2'd0, idx_i};
            default: acc_rd_sel = norm_count;
        endcase
    end

    // Step test on the written step. x < L is taken from the sign of x - L
    // and x > -L from x + L > 0, both on 34 bits, so that no negation of
    // the limit stands before the compare.
    reg        step_below;
    reg [15:0] step_bound;
    reg [33:0] step_word;
    reg [33:0] step_under;
    reg [33:0] step_over;
    integer    step_index;

    always @(*) begin
        step_below = 1'b1;
        for (step_index = 0; step_index < 6; step_index = step_index + 1) begin
            step_bound = (step_index < 3) ? step_limit[15:0] : step_limit[31:16];
            step_word = {{2{rf[27 + step_index][31]}}, rf[27 + step_index]};
            step_under = step_word - {18'd0, step_bound};
            step_over = step_word + {18'd0, step_bound};
            if (!step_under[33] || step_over[33] || step_over == 34'd0)
                step_below = 1'b0;
        end
    end

    // sequencing
    reg solving;
    wire drained = ~p1_valid & ~p2_valid & ~p3_valid & ~p4_valid & ~s1_valid & ~s2_valid & ~div_busy;

    // phases that issue no op and step on their own
    wire quiet = (phase == PH_IDLE) | (phase == PH_NDIAG) | (phase == PH_NGRAD)
               | (phase == PH_NSCALE) | (phase == PH_FLUSH) | (phase == PH_FAIL);

    reg [4:0] quiet_phase;
    reg [2:0] quiet_i;
    reg [2:0] quiet_j;
    reg [2:0] quiet_term;

    always @(*) begin
        quiet_phase = phase;
        quiet_i = idx_i;
        quiet_j = idx_j;
        quiet_term = term;
        case (phase)
            PH_IDLE: begin
                quiet_i = 3'd0;
                quiet_j = 3'd0;
                quiet_term = 3'd0;
                if (start) begin
                    case (cmd)
                        CMD_NORMALIZE: quiet_phase = PH_NDIAG;
                        CMD_SOLVE: quiet_phase = PH_D;
                        CMD_UPDATE: quiet_phase = PH_RP;
                        default: quiet_phase = PH_IDLE;
                    endcase
                end
            end
            PH_NDIAG: begin
                quiet_i = idx_i + 3'd1;
                if (idx_i == 3'd5) begin
                    quiet_i = 3'd0;
                    quiet_phase = PH_NGRAD;
                end
            end
            PH_NGRAD: begin
                quiet_i = idx_i + 3'd1;
                if (idx_i == 3'd5) begin
                    quiet_i = 3'd0;
                    quiet_j = 3'd0;
                    quiet_phase = PH_NSCALE;
                end
            end
            PH_NSCALE: begin
                if (norm_count < 5'd20) begin
                    if (idx_j == 3'd5) begin
                        quiet_i = idx_i + 3'd1;
                        quiet_j = idx_i + 3'd1;
                    end else begin
                        quiet_j = idx_j + 3'd1;
                    end
                end else if (norm_count == 5'd20) begin
                    quiet_i = 3'd0;
                end else if (norm_count == 5'd26) begin
                    quiet_phase = PH_FLUSH;
                end else begin
                    quiet_i = idx_i + 3'd1;
                end
            end
            PH_FLUSH, PH_FAIL: begin
                if (drained)
                    quiet_phase = PH_IDLE;
            end
            default: begin
            end
        endcase
    end

    // counters once the held op has issued
    reg [4:0] issued_phase;
    reg [2:0] issued_i;
    reg [2:0] issued_j;
    reg [2:0] issued_term;

    always @(*) begin
        issued_phase = phase;
        issued_i = idx_i;
        issued_j = idx_j;
        issued_term = 3'd0;
        if (!op_last && op_kind == OP_MAC) begin
            issued_term = term + 3'd1;
        end else begin
            case (phase)
                PH_D: issued_phase = PH_DIV;
                PH_DIV: begin
                    issued_i = idx_j + 3'd1;
                    if (idx_j == 3'd5) begin
                        issued_i = 3'd0;
                        issued_phase = PH_FWD;
                    end else begin
                        issued_phase = PH_V;
                    end
                end
                PH_V: begin
                    issued_i = idx_i + 3'd1;
                    if (idx_i == 3'd5) begin
                        issued_i = idx_j + 3'd1;
                        issued_phase = PH_L;
                    end
                end
                PH_L: begin
                    issued_i = idx_i + 3'd1;
                    if (idx_i == 3'd5) begin
                        issued_j = idx_j + 3'd1;
                        issued_phase = PH_D;
                    end
                end
                PH_FWD: begin
                    issued_i = idx_i + 3'd1;
                    if (idx_i == 3'd5) begin
                        issued_i = 3'd0;
                        issued_phase = PH_MUL;
                    end
                end
                PH_MUL: begin
                    issued_i = idx_i + 3'd1;
                    if (idx_i == 3'd5) begin
                        issued_i = 3'd4;
                        issued_phase = PH_BACK;
                    end
                end
                PH_BACK: begin
                    issued_i = idx_i - 3'd1;
                    if (idx_i == 3'd0) begin
                        issued_i = 3'd0;
                        issued_phase = PH_STEP;
                    end
                end
                PH_STEP: begin
                    issued_i = idx_i + 3'd1;
                    if (idx_i == 3'd5)
                        issued_phase = PH_FLUSH;
                end
                PH_RP: begin
                    issued_j = idx_j + 3'd1;
                    if (idx_j == 3'd2) begin
                        issued_j = 3'd0;
                        issued_i = idx_i + 3'd1;
                        if (idx_i == 3'd2) begin
                            issued_i = 3'd0;
                            issued_phase = PH_E;
                        end
                    end
                end
                PH_E: issued_phase = PH_T;
                PH_T: begin
                    issued_i = idx_i + 3'd1;
                    if (idx_i == 3'd2) begin
                        issued_i = 3'd0;
                        issued_phase = PH_A1;
                    end
                end
                PH_A1, PH_B1, PH_A2, PH_B2: begin
                    issued_j = idx_j + 3'd1;
                    if (idx_j == 3'd2) begin
                        issued_j = 3'd0;
                        issued_phase = phase + 5'd1;
                    end
                end
                PH_NA, PH_NB, PH_KA, PH_KB: issued_phase = phase + 5'd1;
                PH_C2: begin
                    issued_j = idx_j + 3'd1;
                    if (idx_j == 3'd2)
                        issued_phase = PH_FLUSH;
                end
                default: issued_phase = PH_IDLE;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PH_IDLE;
            idx_i <= 3'd0;
            idx_j <= 3'd0;
            term <= 3'd0;
            op_q <= decode(PH_IDLE, 3'd0, 3'd0, 3'd0);
        end else if (quiet) begin
            phase <= quiet_phase;
            idx_i <= quiet_i;
            idx_j <= quiet_j;
            term <= quiet_term;
            op_q <= decode(quiet_phase, quiet_i, quiet_j, quiet_term);
        end else if (pivot_bad) begin
            phase <= PH_FAIL;
            op_q <= decode(PH_FAIL, idx_i, idx_j, term);
        end else if (issue) begin
            phase <= issued_phase;
            idx_i <= issued_i;
            idx_j <= issued_j;
            term <= issued_term;
            op_q <= decode(issued_phase, issued_i, issued_j, issued_term);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_count <= 5'd0;
            done <= 1'b0;
            pivot_fail <= 1'b0;
            step_small <= 1'b0;
            solving <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                PH_IDLE: begin
                    norm_count <= 5'd0;
                    if (start) begin
                        case (cmd)
                            CMD_NORMALIZE: solving <= 1'b0;
                            CMD_SOLVE: solving <= 1'b1;
                            CMD_UPDATE: solving <= 1'b0;
                            default: done <= 1'b1;
                        endcase
                    end
                end
                PH_NSCALE: norm_count <= norm_count + 5'd1;
                PH_FLUSH, PH_FAIL: begin
                    if (drained) begin
                        done <= 1'b1;
                        if (solving) begin
                            pivot_fail <= (phase == PH_FAIL);
                            step_small <= step_below & (phase == PH_FLUSH);
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end
    // multiply: four 32 x 8 partial products, then their sum
    wire signed [32:0] mul_a = {p1_a[31], p1_a};
    wire signed [8:0]  byte0 = {1'b0, p1_b[7:0]};
    wire signed [8:0]  byte1 = {1'b0, p1_b[15:8]};
    wire signed [8:0]  byte2 = {1'b0, p1_b[23:16]};
    wire signed [8:0]  byte3 = {p1_b[31], p1_b[31:24]};
    wire signed [41:0] part0 = mul_a * byte0;
    wire signed [41:0] part1 = mul_a * byte1;
    wire signed [41:0] part2 = mul_a * byte2;
    wire signed [41:0] part3 = mul_a * byte3;

    wire signed [63:0] sum0 = {{23{p2_part0[40]}}, p2_part0};
    wire signed [63:0] sum1 = {{15{p2_part1[40]}}, p2_part1, 8'd0};
    wire signed [63:0] sum2 = {{7{p2_part2[40]}}, p2_part2, 16'd0};
    wire signed [63:0] sum3 = {p2_part3[39:0], 24'd0};
    wire [63:0] product = sum0 + sum1 + sum2 + sum3;

    wire [67:0] acc_base = p3_first ? 68'd0 : p4_acc;
    wire [67:0] prod_ext = {{4{p3_prod[63]}}, p3_prod};
    wire [67:0] acc_next = p3_neg ? (acc_base - prod_ext) : (acc_base + prod_ext);

    // rounding and saturation of a finished sum
    reg  [67:0] acc_pre;
    always @(*) begin
        case (p4_shift)
            SH_20: acc_pre = $signed(p4_acc) >>> 19;
            SH_24: acc_pre = $signed(p4_acc) >>> 23;
            SH_4:  acc_pre = $signed(p4_acc) >>> 3;
            SH_17: acc_pre = $signed(p4_acc) >>> 16;
            SH_28: acc_pre = $signed(p4_acc) >>> 27;
            SH_40: acc_pre = $signed(p4_acc) >>> 39;
            default: acc_pre = $signed(p4_acc) >>> 15;
        endcase
    end
    wire [67:0] acc_round = $signed(acc_pre + 68'd1) >>> 1;
    wire acc_over32 = ~acc_round[67] & (acc_round[66:31] != 36'd0);
    wire acc_under32 = acc_round[67] & (acc_round[66:31] != {36{1'b1}});
    wire acc_over18 = ~acc_round[67] & (acc_round[66:17] != 50'd0);
    wire acc_under18 = acc_round[67] & (acc_round[66:17] != {50{1'b1}});
    reg [31:0] mac_result;
    always @(*) begin
        if (p4_sat18) begin
            if (acc_over18)
                mac_result = 32'h0001_ffff;
            else if (acc_under18)
                mac_result = 32'hfffe_0000;
            else
                mac_result = acc_round[31:0];
        end else begin
            if (acc_over32)
                mac_result = 32'h7fff_ffff;
            else if (acc_under32)
                mac_result = 32'h8000_0000;
            else
                mac_result = acc_round[31:0];
        end
    end
    wire mac_write = p4_valid & p4_last;

    // shifter: round(x / 2**amount), saturated to 32 bits
    wire [7:0]  shift_input = (phase == PH_STEP)
                              ? ((step_amount < -10'sd31) ? 8'd0 : ((step_amount > 10'sd51) ? 8'd82 : step_amount[7:0] + 8'd31))
                              : norm_sum + 8'd11;
    wire [47:0] step_x = 48'd0 - {{16{a_data[31]}}, a_data};
    wire [47:0] shift_x = (phase == PH_STEP) ? step_x : acc_rd_data;
    wire        shift_issue = ((phase == PH_STEP) & issue) | (phase == PH_NSCALE);
    wire [79:0] shift_big = {s1_x, 32'd0};
    wire [79:0] shift_pre = $signed(shift_big) >>> s1_amount;
    wire [79:0] shift_round = $signed(s2_pre + 80'd1) >>> 1;
    wire shift_over = ~shift_round[79] & (shift_round[78:31] != 48'd0);
    wire shift_under = shift_round[79] & (shift_round[78:31] != {48{1'b1}});
    wire [31:0] shift_result = shift_over ? 32'h7fff_ffff : (shift_under ? 32'h8000_0000 : shift_round[31:0]);

    // divider: 2**40 / D, two quotient bits a cycle
    wire [32:0] div_try1 = {div_rem[31:0], 1'b0};
    wire        div_q1 = (div_try1 >= {1'b0, div_den});
    wire [32:0] div_rem1 = div_q1 ? (div_try1 - {1'b0, div_den}) : div_try1;
    wire [32:0] div_try2 = {div_rem1[31:0], 1'b0};
    wire        div_q2 = (div_try2 >= {1'b0, div_den});
    wire [32:0] div_rem2 = div_q2 ? (div_try2 - {1'b0, div_den}) : div_try2;
    // six bits, so that the word is inside the file for every column code: an index past
    // word 63 is dropped by some tools and wrapped to word 0 by others
    wire [5:0]  div_word = AD_RC[5:0] + {3'd0, div_dest};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            div_busy <= 1'b0;
        end else begin
            p1_valid <= issue & (op_kind == OP_MAC);
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            s1_valid <= shift_issue;
            s2_valid <= s1_valid;
            if (pivot_bad) begin
                div_busy <= 1'b0;
            end else if (issue & (op_kind == OP_DIV)) begin
                div_busy <= 1'b1;
            end else if (div_busy & (div_sat | (div_count == 4'd15))) begin
                div_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        p1_first <= op_first;
        p1_last <= op_last;
        p1_neg <= op_neg;
        p1_dest <= op_dest;
        p1_shift <= op_shift;
        p1_sat18 <= op_sat18;
        p1_a <= a_data;
        p1_b <= b_data;

        p2_first <= p1_first;
        p2_last <= p1_last;
        p2_neg <= p1_neg;
        p2_dest <= p1_dest;
        p2_shift <= p1_shift;
        p2_sat18 <= p1_sat18;
        p2_part0 <= part0[40:0];
        p2_part1 <= part1[40:0];
        p2_part2 <= part2[40:0];
        p2_part3 <= part3[40:0];

        p3_first <= p2_first;
        p3_last <= p2_last;
        p3_neg <= p2_neg;
        p3_dest <= p2_dest;
        p3_shift <= p2_shift;
        p3_sat18 <= p2_sat18;
        p3_prod <= product;

        p4_last <= p3_last;
        p4_dest <= p3_dest;
        p4_shift <= p3_shift;
        p4_sat18 <= p3_sat18;
        if (p3_valid)
            p4_acc <= acc_next;

        s1_x <= shift_x;
        s1_amount <= shift_input[6:0];
        s1_dest <= (phase == PH_STEP) ? op_dest : {2'd0, norm_count};
        s2_pre <= shift_pre;
        s2_dest <= s1_dest;

        if (issue & (op_kind == OP_DIV)) begin
            div_den <= a_data;
            div_rem <= 33'd256;
            div_quo <= 32'd0;
            div_count <= 4'd0;
            div_dest <= idx_j;
            div_sat <= (a_data <= 32'd512);
        end else if (div_busy) begin
            div_rem <= div_rem2;
            div_quo <= {div_quo[29:0], div_q1, div_q2};
            div_count <= div_count + 4'd1;
        end

        // normalization exponents
        if (phase == PH_IDLE && start && cmd == CMD_NORMALIZE)
            eb <= 6'd0;
        if (norm_diag)
            exps[norm_index] <= diag_exp;
        if (norm_grad && grad_excess > $signed({2'b00, eb}))
            eb <= grad_excess[5:0];

        // register file writes
        if (mac_write && p4_dest < AD_LAM)
            rf[p4_dest[5:0]] <= mac_result;
        if (s2_valid)
            rf[s2_dest[5:0]] <= shift_result;
        if (div_busy & div_sat)
            rf[div_word] <= 32'h7fff_ffff;
        else if (div_busy & (div_count == 4'd15))
            rf[div_word] <= {div_quo[29:0], div_q1, div_q2};
    end

    // pose registers
    integer pose_index;
    always @(posedge clk) begin
        for (pose_index = 0; pose_index < 9; pose_index = pose_index + 1) begin
            if (phase == PH_IDLE && start && cmd == CMD_KEEP)
                kept_rot[pose_index] <= trial_rot[pose_index];
            else if (load_valid && load_index == pose_index)
                kept_rot[pose_index] <= load_data[17:0];
            if (phase == PH_IDLE && start && cmd == CMD_RESTART)
                trial_rot[pose_index] <= kept_rot[pose_index];
            else if (mac_write && p4_dest == AD_TR + pose_index)
                trial_rot[pose_index] <= mac_result[17:0];
        end
        for (pose_index = 0; pose_index < 3; pose_index = pose_index + 1) begin
            if (phase == PH_IDLE && start && cmd == CMD_KEEP)
                kept_tr[pose_index] <= trial_tr[pose_index];
            else if (load_valid && load_index == pose_index + 9)
                kept_tr[pose_index] <= load_data;
            if (phase == PH_IDLE && start && cmd == CMD_RESTART)
                trial_tr[pose_index] <= kept_tr[pose_index];
            else if (mac_write && p4_dest == AD_TT + pose_index)
                trial_tr[pose_index] <= mac_result;
        end
    end

endmodule

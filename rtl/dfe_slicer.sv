// ============================================================================
// dfe_slicer.sv : 8PSK decision, reliability and feedback point
// ============================================================================

module dfe_slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        slice,
    input  logic        negative_real,
    input  logic        negative_imaginary,
    input  logic [16:0] magnitude_real,
    input  logic [16:0] magnitude_imaginary,
    input  logic        train,
    input  logic [2:0]  train_symbol,
    input  logic        train_zero,

    output logic [31:0] point,
    output logic [2:0]  symbol,
    output logic [7:0]  reliability
);

    // ========================================================================
    // Constellation
    // ========================================================================

    // Points (C[4s], S[4s]) of the derotation table as {Q, I}
    function automatic logic [31:0] constellation(logic [2:0] s);
        case (s)
            3'd0:    return {16'h0000, 16'h7FFF};
            3'd1:    return {16'h5A82, 16'h5A82};
            3'd2:    return {16'h7FFF, 16'h0000};
            3'd3:    return {16'h5A82, 16'hA57E};
            3'd4:    return {16'h0000, 16'h8000};
            3'd5:    return {16'hA57E, 16'hA57E};
            3'd6:    return {16'h8000, 16'h0000};
            default: return {16'hA57E, 16'h5A82};
        endcase
    endfunction

    // ========================================================================
    // Decision
    // ========================================================================

    // 65536 b < t a with t = 0x6A0A is t a + ~(65536 b) >= 0, formed as one
    // carry-save sum of a shifted by the six set bits of t and the inverted
    // row of b, whose sign is the only bit taken from the final add. Each
    // upper third of that add is formed for both carries from below, which
    // cuts the carry chain of this one-cycle path to 11 bits.
    function automatic logic above_line(logic [16:0] a, logic [16:0] b);
        logic [32:0] rows [7];
        logic [32:0] sum;
        logic [32:0] carry;
        logic [32:0] level1 [5];
        logic [32:0] level2 [4];
        logic [32:0] level3 [3];
        logic [11:0] low;
        logic [11:0] middle_clear;
        logic [11:0] middle_set;
        logic [10:0] high_clear;
        logic [10:0] high_set;
        logic        middle_carry;
        logic        sign;
        rows[0] = 33'(a) << 14;
        rows[1] = 33'(a) << 13;
        rows[2] = 33'(a) << 11;
        rows[3] = 33'(a) << 9;
        rows[4] = 33'(a) << 3;
        rows[5] = 33'(a) << 1;
        rows[6] = ~(33'(b) << 16);
        level1[0] = rows[0] ^ rows[1] ^ rows[2];
        level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
        level1[2] = rows[3] ^ rows[4] ^ rows[5];
        level1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
        level1[4] = rows[6];
        level2[0] = level1[0] ^ level1[1] ^ level1[2];
        level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
        level2[2] = level1[3];
        level2[3] = level1[4];
        level3[0] = level2[0] ^ level2[1] ^ level2[2];
        level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
        level3[2] = level2[3];
        sum       = level3[0] ^ level3[1] ^ level3[2];
        carry     = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
        low          = {1'b0, sum[10:0]} + {1'b0, carry[10:0]};
        middle_clear = {1'b0, sum[21:11]} + {1'b0, carry[21:11]};
        middle_set   = {1'b0, sum[21:11]} + {1'b0, carry[21:11]} + 12'd1;
        high_clear   = sum[32:22] + carry[32:22];
        high_set     = sum[32:22] + carry[32:22] + 11'd1;
        middle_carry = low[11] ? middle_set[11] : middle_clear[11];
        sign         = middle_carry ? high_set[10] : high_clear[10];
        return ~sign;
    endfunction

    logic       near_i_axis;
    logic       near_q_axis;
    logic       negative_i;
    logic       negative_q;
    logic [2:0] decision;

    assign negative_i  = negative_real;
    assign negative_q  = negative_imaginary;
    assign near_i_axis = above_line(magnitude_real, magnitude_imaginary);
    assign near_q_axis = above_line(magnitude_imaginary, magnitude_real);

    always_comb begin
        if (near_i_axis) begin
            decision = negative_i ? 3'd4 : 3'd0;
        end else if (near_q_axis) begin
            decision = negative_q ? 3'd6 : 3'd2;
        end else begin
            case ({negative_i, negative_q})
                2'b00:   decision = 3'd1;
                2'b10:   decision = 3'd3;
                2'b11:   decision = 3'd5;
                default: decision = 3'd7;
            endcase
        end
    end

    // The feedback line takes the training point or the decided point a
    // cycle after the slice, from a register that keeps the decision's
    // arithmetic and the line's write in cycles of their own. A training
    // index above 25 gives the zero point.
    logic [31:0] next_point;
    logic [31:0] point_q;

    always_comb begin
        if (train && train_zero) begin
            next_point = 32'd0;
        end else if (train) begin
            next_point = constellation(train_symbol);
        end else begin
            next_point = constellation(decision);
        end
    end

    // ========================================================================
    // Reliability
    // ========================================================================

    // D(k) - D(s) for a neighbour k of s is 2 (yI cI + yQ cQ) + e, with cI
    // and cQ from {9597, 9598, 23170} up to sign. With H = yI cI + yQ cQ and
    // G = H + floor(e / 2), the reliability min(255, max(0, D) >> 21) equals
    // min(255, max(0, G) >> 20). The products of the magnitudes with 9597
    // and 23170 are formed in the slice cycle, G for both neighbours in the
    // next and their minimum in the third, so the reliability lands two
    // cycles after the symbol.
    localparam int NEAR = 9597;
    localparam int FAR  = 23170;

    // Coefficients of D(s + side) - D(s): cI, cQ as (far, negative, extra),
    // where extra marks 9598, and floor(e / 2)
    typedef struct packed {
        logic               i_far;
        logic               i_negative;
        logic               i_extra;
        logic               q_far;
        logic               q_negative;
        logic               q_extra;
        logic signed [16:0] half_constant;
    } neighbour_t;

    function automatic neighbour_t neighbour(logic [2:0] s, logic up);
        case ({s, up})
            4'b000_0: return '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0,  17'sd10755};
            4'b000_1: return '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0,  17'sd10755};
            4'b001_0: return '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, -17'sd10756};
            4'b001_1: return '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, -17'sd10756};
            4'b010_0: return '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0,  17'sd10755};
            4'b010_1: return '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,  17'sd10755};
            4'b011_0: return '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, -17'sd10756};
            4'b011_1: return '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0,  17'sd22012};
            4'b100_0: return '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, -17'sd22012};
            4'b100_1: return '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, -17'sd22012};
            4'b101_0: return '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0,  17'sd22012};
            4'b101_1: return '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1,  17'sd22012};
            4'b110_0: return '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, -17'sd22012};
            4'b110_1: return '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, -17'sd22012};
            4'b111_0: return '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1,  17'sd22012};
            default:  return '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, -17'sd10756};
        endcase
    endfunction

    logic        stage1_q;
    logic        stage2_q;
    logic [2:0]  symbol_q;
    logic [16:0] magnitude_i_q;
    logic [16:0] magnitude_q_q;
    logic [31:0] near_i_q;
    logic [31:0] far_i_q;
    logic [31:0] near_q_q;
    logic [31:0] far_q_q;

    // The neighbours' coefficients are decoded in the slice cycle, with the
    // signs of y folded in, so that the next cycle starts from the rows
    typedef struct packed {
        logic        i_far;
        logic        i_flip;
        logic        i_extra;
        logic        q_far;
        logic        q_flip;
        logic        q_extra;
        logic [17:0] constant;
    } gap_controls_t;

    function automatic gap_controls_t gap_controls(neighbour_t n, logic negative_i_in, logic negative_q_in);
        gap_controls_t c;
        logic [2:0]    ones;
        c.i_far    = n.i_far;
        c.i_flip   = n.i_negative ^ negative_i_in;
        c.i_extra  = n.i_extra;
        c.q_far    = n.q_far;
        c.q_flip   = n.q_negative ^ negative_q_in;
        c.q_extra  = n.q_extra;
        ones       = 3'(c.i_flip) + 3'(c.q_flip) + 3'(c.i_extra & c.i_flip) + 3'(c.q_extra & c.q_flip);
        c.constant = {n.half_constant[16], n.half_constant} + {15'd0, ones};
        return c;
    endfunction

    gap_controls_t below_controls_q;
    gap_controls_t above_controls_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= slice;
            stage2_q <= stage1_q;
        end
    end

    logic slice_clk;
    logic gap_clk;
    logic reliability_clk;

    dfe_clock_gate u_gate_slice (
        .clk         (clk),
        .enable      (slice),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
    );

    dfe_clock_gate u_gate_gap (
        .clk         (clk),
        .enable      (stage1_q),
        .test_enable (scan_en),
        .gated_clk   (gap_clk)
    );

    dfe_clock_gate u_gate_reliability (
        .clk         (clk),
        .enable      (stage2_q),
        .test_enable (scan_en),
        .gated_clk   (reliability_clk)
    );

    always_ff @(posedge slice_clk) begin
        symbol_q         <= decision;
        point_q          <= next_point;
        below_controls_q <= gap_controls(neighbour(decision, 1'b0), negative_i, negative_q);
        above_controls_q <= gap_controls(neighbour(decision, 1'b1), negative_i, negative_q);
        magnitude_i_q    <= magnitude_real;
        magnitude_q_q <= magnitude_imaginary;
        near_i_q      <= 32'(magnitude_real) * 32'(NEAR);
        far_i_q       <= 32'(magnitude_real) * 32'(FAR);
        near_q_q      <= 32'(magnitude_imaginary) * 32'(NEAR);
        far_q_q       <= 32'(magnitude_imaginary) * 32'(FAR);
    end

    // G as a carry-save sum: each negated term enters inverted, and the ones
    // that complete the negations join the constant row
    function automatic logic [14:0] scaled_gap(
        gap_controls_t c,
        logic [16:0]   magnitude_i,
        logic [16:0]   magnitude_q,
        logic [31:0]   near_i,
        logic [31:0]   far_i,
        logic [31:0]   near_q,
        logic [31:0]   far_q
    );
        logic [34:0] rows [5];
        logic [34:0] level1 [4];
        logic [34:0] level2 [3];
        logic [34:0] sum;
        logic [34:0] carry;
        logic [34:0] total;
        rows[0] = 35'(c.i_far ? far_i : near_i) ^ {35{c.i_flip}};
        rows[1] = 35'(c.q_far ? far_q : near_q) ^ {35{c.q_flip}};
        rows[2] = c.i_extra ? (35'(magnitude_i) ^ {35{c.i_flip}}) : 35'd0;
        rows[3] = c.q_extra ? (35'(magnitude_q) ^ {35{c.q_flip}}) : 35'd0;
        rows[4] = {{17{c.constant[17]}}, c.constant};
        level1[0] = rows[0] ^ rows[1] ^ rows[2];
        level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
        level1[2] = rows[3];
        level1[3] = rows[4];
        level2[0] = level1[0] ^ level1[1] ^ level1[2];
        level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
        level2[2] = level1[3];
        sum       = level2[0] ^ level2[1] ^ level2[2];
        carry     = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
        total     = sum + carry;
        return 15'(total >> 20);
    endfunction

    logic [14:0] below_q;
    logic [14:0] above_q;

    always_ff @(posedge gap_clk) begin
        below_q <= scaled_gap(below_controls_q, magnitude_i_q, magnitude_q_q, near_i_q, far_i_q, near_q_q, far_q_q);
        above_q <= scaled_gap(above_controls_q, magnitude_i_q, magnitude_q_q, near_i_q, far_i_q, near_q_q, far_q_q);
    end

    // min(255, max(0, G) >> 20), with bit 14 of the shifted value the sign
    function automatic logic [7:0] clamp(logic [14:0] scaled);
        if (scaled[14]) begin
            return 8'd0;
        end else if (scaled[13:8] != 6'd0) begin
            return 8'd255;
        end else begin
            return scaled[7:0];
        end
    endfunction

    logic [7:0] below_reliability;
    logic [7:0] above_reliability;
    logic [7:0] reliability_q;

    assign below_reliability = clamp(below_q);
    assign above_reliability = clamp(above_q);

    always_ff @(posedge reliability_clk) begin
        reliability_q <= (below_reliability < above_reliability) ? below_reliability : above_reliability;
    end

    assign point       = point_q;
    assign symbol      = symbol_q;
    assign reliability = reliability_q;

endmodule

// ============================================================================
// dfe_scalar.sv : complex float scalar unit and lane scalar registers
// ============================================================================

module dfe_scalar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        issue,
    input  logic [3:0]  issue_op,
    input  logic [35:0] issue_fields,
    input  logic        issue_parity,
    input  logic        issue_lane,

    input  logic        recip_issue,
    output logic [39:0] recip_operand,
    input  logic        recip_write,
    input  logic [4:0]  recip_destination,
    input  logic [39:0] recip_value,

    input  logic [39:0] accumulator_real [4],
    input  logic [39:0] accumulator_imaginary [4],

    input  logic [15:0] lambda,
    input  logic [21:0] energy,
    input  logic [2:0]  scale,

    output logic [31:0] lane_scalar [16],
    output logic [2:0]  lane_exponent [16],
    output logic [6:0]  block_exponent [2],
    output logic        rescue_next,
    output logic        rescue_next_parity
);

    // Floats are held as sign and magnitude, {s_r, |c_r|[15:0], s_i,
    // |c_i|[15:0], e[5:0]}, with the sign of a zero magnitude always 0. A word
    // is decoded in cycle T - 1, where its operands are read with the results
    // that land at the end of that cycle forwarded. Stages 1 to 5 run in T to
    // T + 4, and the result is written at the end of T + 4.

    // ========================================================================
    // Codes
    // ========================================================================

    localparam logic [3:0] S_LOAD  = 4'd0;
    localparam logic [3:0] S_MUL   = 4'd1;
    localparam logic [3:0] S_ADD   = 4'd2;
    localparam logic [3:0] S_SUB   = 4'd3;
    localparam logic [3:0] S_ABS2  = 4'd4;
    localparam logic [3:0] S_CONJ  = 4'd5;
    localparam logic [3:0] S_NEG   = 4'd6;
    localparam logic [3:0] S_TOFIX = 4'd7;
    localparam logic [3:0] S_IMM   = 4'd8;
    localparam logic [3:0] S_RANGE = 4'd9;
    localparam logic [3:0] S_GEXP  = 4'd10;
    localparam logic [3:0] S_MULR  = 4'd11;

    // Result kinds of stage 3
    localparam logic [2:0] KIND_NONE      = 3'd0;
    localparam logic [2:0] KIND_NORMALIZE = 3'd1;
    localparam logic [2:0] KIND_EXACT     = 3'd2;
    localparam logic [2:0] KIND_LANE      = 3'd3;
    localparam logic [2:0] KIND_RANGE     = 3'd4;
    localparam logic [2:0] KIND_EXPONENT  = 3'd5;
    localparam logic [2:0] KIND_LANE_WORD = 3'd6;

    // Stage 2 input forms
    localparam logic [1:0] FORM_PRODUCT   = 2'd0;
    localparam logic [1:0] FORM_SUM       = 2'd1;
    localparam logic [1:0] FORM_MAGNITUDE = 2'd2;
    localparam logic [1:0] FORM_SIGNED    = 2'd3;

    // ========================================================================
    // Float helpers
    // ========================================================================

    typedef struct packed {
        logic        sign_r;
        logic [15:0] mag_r;
        logic        sign_i;
        logic [15:0] mag_i;
        logic [5:0]  exponent;
    } float_t;

    // A 16-bit unsigned value times 2^weight, normalized (used for the
    // forgetting factor and the initial energy). Above exponent 63 the
    // mantissa saturates.
    function automatic float_t normalize16(logic [15:0] value, int weight);
        float_t result;
        int     length;
        int     e;
        result = '0;
        length = 0;
        for (int b = 0; b < 16; b++) begin
            if (value[b]) begin
                length = b + 1;
            end
        end
        e = length + weight + 32;
        if (length != 0 && e > 63) begin
            result.mag_r    = 16'hFFFF;
            result.exponent = 6'd63;
        end else if (length != 0 && e >= 0) begin
            result.mag_r    = value << (16 - length);
            result.exponent = 6'(e);
        end
        return result;
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    // Float registers F0 .. F15 and F24 .. F31 sit at their own codes, and
    // codes 16 .. 23 are the constant sources and the lane registers, whose
    // index takes the word's lane bit above the code's three
    float_t      float_q [32];
    logic [31:0] lane_q [16];
    logic [2:0]  lane_exponent_q [16];
    logic [6:0]  exponent_q [2];

    // Stage 3 write port, driven at the end of this file
    logic        write_float;
    logic [4:0]  write_float_index;
    float_t      write_float_value;
    logic        write_lane;
    logic [3:0]  write_lane_index;
    logic [31:0] write_lane_value;
    logic [2:0]  write_lane_exponent;
    logic        write_exponent;
    logic        write_exponent_parity;
    logic [6:0]  write_exponent_value;

    // Each register is clocked only when it is written
    for (genvar r = 0; r < 32; r++) begin : g_float
        if (r >= 16 && r < 24) begin : g_constant
            assign float_q[r] = '0;
        end else begin : g_register
            logic   scalar_write;
            logic   written;
            logic   register_clk;
            float_t value_q;

            assign scalar_write = write_float & (write_float_index == 5'(r));
            assign written      = scalar_write | (recip_write & (recip_destination == 5'(r)));

            dfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (written),
                .test_enable (scan_en),
                .gated_clk   (register_clk)
            );

            always_ff @(posedge register_clk) begin
                value_q <= scalar_write ? write_float_value : float_t'(recip_value);
            end

            assign float_q[r] = value_q;
        end
    end

    for (genvar r = 0; r < 16; r++) begin : g_lane
        logic register_clk;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_lane & (write_lane_index == 4'(r))),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        logic [31:0] value_q;
        logic [2:0]  exponent_value_q;

        // Lane registers read as zero until they are first written
        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value_q          <= 32'd0;
                exponent_value_q <= 3'd0;
            end else begin
                value_q          <= write_lane_value;
                exponent_value_q <= write_lane_exponent;
            end
        end

        assign lane_q[r]          = value_q;
        assign lane_exponent_q[r] = exponent_value_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_q[0] <= 7'd0;
            exponent_q[1] <= 7'd0;
        end else if (write_exponent) begin
            exponent_q[write_exponent_parity] <= write_exponent_value;
        end
    end

    assign lane_scalar    = lane_q;
    assign lane_exponent  = lane_exponent_q;
    assign block_exponent = exponent_q;

    // ========================================================================
    // Operand read with forwarding (decode cycle)
    // ========================================================================

    float_t lambda_float;
    float_t energy_float;

    assign lambda_float = normalize16(lambda, -16);
    assign energy_float = normalize16(energy[15:0], int'(energy[21:16]) - 48 + 2 * int'(scale));

    // S_ABS2 reads its source through port b as well, where the sequencer
    // has put its a index, and conjugates it there, so that no operation
    // select lies in front of the multipliers
    logic       issue_abs2;
    logic [4:0] index_a;
    logic [4:0] index_b;

    assign issue_abs2 = issue_op == S_ABS2;
    assign index_a    = issue_fields[30:26];
    assign index_b    = issue_fields[25:21];

    // Register values as seen from the next cycle, with this cycle's writes
    // forwarded
    float_t register_a;
    float_t register_b;

    always_comb begin
        register_a = float_q[index_a];
        register_b = float_q[index_b];
        if (recip_write && recip_destination == index_a) begin
            register_a = float_t'(recip_value);
        end
        if (recip_write && recip_destination == index_b) begin
            register_b = float_t'(recip_value);
        end
        if (write_float && write_float_index == index_a) begin
            register_a = write_float_value;
        end
        if (write_float && write_float_index == index_b) begin
            register_b = write_float_value;
        end
    end

    function automatic float_t source(logic [4:0] code, float_t value, float_t lambda_value, float_t energy_value);
        if (code == 5'd16) begin
            return lambda_value;
        end else if (code == 5'd17) begin
            return energy_value;
        end else if (code[4:3] == 2'b10) begin
            return '0;
        end
        return value;
    endfunction

    // A reciprocal word reads its operand through port a, since only one
    // word is decoded per cycle
    float_t operand_a;
    float_t operand_b;

    assign operand_a = source(index_a, register_a, lambda_float, energy_float);
    assign operand_b = source(index_b, register_b, lambda_float, energy_float);

    // Block exponents of the word's update and of the one before, with a
    // write at this cycle's end
    logic [6:0] exponent_now;
    logic [6:0] exponent_before;

    always_comb begin
        exponent_now    = exponent_q[issue_parity];
        exponent_before = exponent_q[~issue_parity];
        if (write_exponent && write_exponent_parity == issue_parity) begin
            exponent_now = write_exponent_value;
        end
        if (write_exponent && write_exponent_parity != issue_parity) begin
            exponent_before = write_exponent_value;
        end
    end

    // Adjust exponent k = ADJ +/- G
    logic signed [7:0] adjust;

    always_comb begin
        adjust = 8'(signed'(issue_fields[5:0]));
        if (issue_fields[20:19] == 2'd1) begin
            adjust = adjust + 8'(signed'(exponent_now));
        end else if (issue_fields[20:19] == 2'd2) begin
            adjust = adjust - 8'(signed'(exponent_now));
        end else if (issue_fields[20:19] == 2'd3) begin
            adjust = adjust + 8'(signed'(exponent_now)) - 8'(signed'(exponent_before));
        end
    end

    // ========================================================================
    // Decode registers (valid in T)
    // ========================================================================

    logic        stage1_q;
    logic        stage2_q;
    logic        stage3_q;
    logic        stage4_q;
    logic        stage5_q;
    logic [3:0]  op1_q;
    logic [5:0]  destination1_q;
    logic        conjugate_a1_q;
    logic        conjugate_b1_q;
    logic        negate1_q;
    logic [1:0]  pair1_q;
    logic [15:0] immediate1_q;
    logic [5:0]  immediate_exponent1_q;
    logic signed [7:0] adjust1_q;
    logic        search1_q;
    logic        parity1_q;
    float_t      a1_q;
    float_t      b1_q;
    float_t      recip_operand_q;
    logic        recip_clk;
    logic        word_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
            stage3_q <= 1'b0;
            stage4_q <= 1'b0;
            stage5_q <= 1'b0;
        end else begin
            stage1_q <= issue;
            stage2_q <= stage1_q;
            stage3_q <= stage2_q;
            stage4_q <= stage3_q;
            stage5_q <= stage4_q;
        end
    end

    dfe_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // The reciprocal takes its own copy of port a, so that the wire to it
    // does not load the operand of the multipliers
    dfe_clock_gate u_gate_recip (
        .clk         (clk),
        .enable      (recip_issue),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
        recip_operand_q <= operand_a;
    end

    always_ff @(posedge word_clk) begin
        a1_q                  <= operand_a;
        op1_q                 <= issue_op;
        destination1_q        <= {issue_lane, issue_fields[35:31]};
        conjugate_a1_q        <= issue_fields[18] & ~issue_abs2;
        conjugate_b1_q        <= issue_fields[17] | issue_abs2;
        negate1_q             <= issue_fields[16] & ~issue_abs2;
        pair1_q               <= issue_fields[27:26];
        immediate1_q          <= issue_fields[15:0];
        immediate_exponent1_q <= issue_fields[21:16];
        adjust1_q             <= adjust;
        search1_q             <= issue_fields[20:19] == 2'd2;
        parity1_q             <= issue_parity;
        b1_q                  <= operand_b;
    end

    assign recip_operand = recip_operand_q;

    // ========================================================================
    // Stage 1 (T)
    // ========================================================================

    // Conjugates flip the sign of a nonzero imaginary magnitude
    float_t a;
    float_t b;

    always_comb begin
        a = a1_q;
        b = b1_q;
        if (conjugate_a1_q) begin
            a.sign_i = a1_q.sign_i ^ (a1_q.mag_i != 16'd0);
        end
        if (conjugate_b1_q) begin
            b.sign_i = b1_q.sign_i ^ (b1_q.mag_i != 16'd0);
        end
    end

    // Products: real = ar br - ai bi, imaginary = ar bi + ai br, each term a
    // product of magnitudes with its sign folded into the Booth digits
    logic product_negate;

    assign product_negate = negate1_q;

    logic [34:0] product_rows_r [20];
    logic [34:0] product_rows_i [20];
    logic [34:0] booth_rr [10];
    logic [34:0] booth_ii [10];
    logic [34:0] booth_ri [10];
    logic [34:0] booth_ir [10];
    logic [34:0] product_sum_r;
    logic [34:0] product_carry_r;
    logic [34:0] product_sum_i;
    logic [34:0] product_carry_i;

    // Product signs come from the raw sign bits, since a zero magnitude
    // gives a zero product whatever its sign
    logic product_a_sign_i;
    logic product_b_sign_i;
    logic product_b_sign_r;
    logic [15:0] product_b_mag_r;
    logic [15:0] product_b_mag_i;

    assign product_a_sign_i = a1_q.sign_i ^ conjugate_a1_q;
    assign product_b_sign_r = b1_q.sign_r;
    assign product_b_sign_i = b1_q.sign_i ^ conjugate_b1_q;
    assign product_b_mag_r  = b1_q.mag_r;
    assign product_b_mag_i  = b1_q.mag_i;

    dfe_booth_rows #(.A_WIDTH (17), .B_WIDTH (18), .WIDTH (35)) u_booth_rr (
        .multiplicand ({1'b0, a1_q.mag_r}),
        .multiplier   ({2'b00, product_b_mag_r}),
        .negate       (a1_q.sign_r ^ product_b_sign_r ^ product_negate),
        .rows         (booth_rr)
    );

    dfe_booth_rows #(.A_WIDTH (17), .B_WIDTH (18), .WIDTH (35)) u_booth_ii (
        .multiplicand ({1'b0, a1_q.mag_i}),
        .multiplier   ({2'b00, product_b_mag_i}),
        .negate       (~(product_a_sign_i ^ product_b_sign_i) ^ product_negate),
        .rows         (booth_ii)
    );

    dfe_booth_rows #(.A_WIDTH (17), .B_WIDTH (18), .WIDTH (35)) u_booth_ri (
        .multiplicand ({1'b0, a1_q.mag_r}),
        .multiplier   ({2'b00, product_b_mag_i}),
        .negate       (a1_q.sign_r ^ product_b_sign_i ^ product_negate),
        .rows         (booth_ri)
    );

    dfe_booth_rows #(.A_WIDTH (17), .B_WIDTH (18), .WIDTH (35)) u_booth_ir (
        .multiplicand ({1'b0, a1_q.mag_i}),
        .multiplier   ({2'b00, product_b_mag_r}),
        .negate       (product_a_sign_i ^ product_b_sign_r ^ product_negate),
        .rows         (booth_ir)
    );

    for (genvar r = 0; r < 10; r++) begin : g_product_rows
        assign product_rows_r[r]      = booth_rr[r];
        assign product_rows_r[r + 10] = booth_ii[r];
        assign product_rows_i[r]      = booth_ri[r];
        assign product_rows_i[r + 10] = booth_ir[r];
    end

    dfe_csa_tree #(.WIDTH (35), .ROWS (20)) u_tree_r (
        .rows  (product_rows_r),
        .sum   (product_sum_r),
        .carry (product_carry_r)
    );

    dfe_csa_tree #(.WIDTH (35), .ROWS (20)) u_tree_i (
        .rows  (product_rows_i),
        .sum   (product_sum_i),
        .carry (product_carry_i)
    );

    // Sum: the operand with the larger exponent is kept with three guard
    // bits, the other is shifted to it, and the bits shifted out leave a
    // sticky flag. Subtraction and conjugates are applied before the shift.
    localparam int GUARD = 3;

    logic signed [17:0] a_real;
    logic signed [17:0] a_imaginary;
    logic signed [17:0] b_real;
    logic signed [17:0] b_imaginary;
    logic               b_larger;
    logic [6:0]         distance;
    logic signed [21:0] kept_r;
    logic signed [21:0] kept_i;
    logic signed [21:0] moved_r;
    logic signed [21:0] moved_i;
    logic               sticky_moved_r;
    logic               sticky_moved_i;
    logic [5:0]         sum_exponent;

    function automatic logic signed [17:0] signed_part(logic sign, logic [15:0] magnitude);
        return sign ? -18'(magnitude) : 18'(magnitude);
    endfunction

    // Shift right with floor, keeping a sticky flag of the bits shifted out
    function automatic logic [22:0] align(logic signed [17:0] value, logic [6:0] shift_right);
        logic signed [21:0] widened;
        logic signed [21:0] shifted;
        logic [21:0]        lost;
        widened = 22'(value) <<< GUARD;
        if (shift_right >= 7'd22) begin
            shifted = widened[21] ? -22'sd1 : 22'sd0;
            return {shifted, value != 18'sd0};
        end
        shifted = widened >>> shift_right;
        lost    = widened & ((22'd1 << shift_right) - 22'd1);
        return {shifted, lost != 22'd0};
    endfunction

    always_comb begin
        logic [22:0] aligned_r;
        logic [22:0] aligned_i;
        logic        subtract;
        subtract    = op1_q == S_SUB;
        a_real      = signed_part(a.sign_r, a.mag_r);
        a_imaginary = signed_part(a.sign_i, a.mag_i);
        b_real      = signed_part(b.sign_r ^ (subtract & (b.mag_r != 16'd0)), b.mag_r);
        b_imaginary = signed_part(b.sign_i ^ (subtract & (b.mag_i != 16'd0)), b.mag_i);
        b_larger    = b.exponent > a.exponent;
        if (b_larger) begin
            distance     = 7'(b.exponent - a.exponent);
            sum_exponent = b.exponent;
            kept_r       = 22'(b_real) <<< GUARD;
            kept_i       = 22'(b_imaginary) <<< GUARD;
            aligned_r    = align(a_real, distance);
            aligned_i    = align(a_imaginary, distance);
        end else begin
            distance     = 7'(a.exponent - b.exponent);
            sum_exponent = a.exponent;
            kept_r       = 22'(a_real) <<< GUARD;
            kept_i       = 22'(a_imaginary) <<< GUARD;
            aligned_r    = align(b_real, distance);
            aligned_i    = align(b_imaginary, distance);
        end
        moved_r        = signed'(aligned_r[22:1]);
        moved_i        = signed'(aligned_i[22:1]);
        sticky_moved_r = aligned_r[0];
        sticky_moved_i = aligned_i[0];
    end

    // Accumulators of the named pair, as magnitude and sign
    logic [39:0] load_r;
    logic [39:0] load_i;

    assign load_r = accumulator_real[pair1_q];
    assign load_i = accumulator_imaginary[pair1_q];

    // Lane conversion: L(a 2^k) = sat16(rhe(c 2^(e - 33 + k))) per part
    logic signed [8:0] lane_shift;
    logic [6:0]        gexp_value;

    assign gexp_value = {1'b0, a.exponent} - 7'd32 + {immediate1_q[5], immediate1_q[5:0]};

    assign lane_shift = 9'(a.exponent) - 9'sd33 + 9'(adjust1_q);

    // Lane exponent of S_TOFIX with GSEL = 2: the smallest x from 0 to 7 at
    // which L(a 2^(k - x)) does not saturate, or 7. A normalized mantissa
    // saturates at x < e - 33 + k, and at x = e - 33 + k + d for d = 0, 1, 2
    // a part c fails when |c| > 32767 (d = 0, with -32768 allowed), when c
    // is 65535 (d = 1, where c / 2 rounds to 32768) and never for d = 2.
    // The three candidates and the clamped shift are added beside the
    // mantissa tests, so that only selects follow them.
    logic              negative_r;
    logic              negative_i;
    logic              whole_r;
    logic              whole_i;
    logic              half_r;
    logic              half_i;
    logic              float_zero;
    logic signed [9:0] lane_candidate [3];
    logic signed [9:0] lane_above;
    logic [1:0]        lane_extra;
    logic signed [9:0] lane_lowest;
    logic [2:0]        lane_exponent1;
    logic signed [9:0] lane_scale;

    assign negative_r  = a.sign_r ^ negate1_q;
    assign negative_i  = a.sign_i ^ negate1_q;
    assign whole_r     = ~a.mag_r[15] | (negative_r & (a.mag_r == 16'h8000));
    assign whole_i     = ~a.mag_i[15] | (negative_i & (a.mag_i == 16'h8000));
    assign half_r      = negative_r | (a.mag_r != 16'hFFFF);
    assign half_i      = negative_i | (a.mag_i != 16'hFFFF);
    assign float_zero  = (a.mag_r == 16'd0) & (a.mag_i == 16'd0);
    assign lane_extra  = (whole_r & whole_i) ? 2'd0 : (half_r & half_i) ? 2'd1 : 2'd2;
    assign lane_above  = 10'(a.exponent) + 10'(adjust1_q) - 10'sd40;

    for (genvar d = 0; d < 3; d++) begin : g_lane_candidate
        assign lane_candidate[d] = 10'(a.exponent) + 10'(adjust1_q) + 10'(d - 33);
    end

    assign lane_lowest = lane_candidate[lane_extra];

    always_comb begin
        if (!search1_q || float_zero || lane_lowest < 10'sd0) begin
            lane_exponent1 = 3'd0;
            lane_scale     = 10'(lane_shift);
        end else if (lane_lowest > 10'sd7) begin
            lane_exponent1 = 3'd7;
            lane_scale     = lane_above;
        end else begin
            lane_exponent1 = lane_lowest[2:0];
            lane_scale     = -10'(lane_extra);
        end
    end

    // Stage 1 results, in one register set shared by the operations
    logic [1:0]        form;
    logic [2:0]        kind;
    logic [39:0]       row_a_r;
    logic [34:0]       row_b_r;
    logic [39:0]       row_a_i;
    logic [34:0]       row_b_i;
    logic              sign1_r;
    logic              sign1_i;
    logic              sticky1_r;
    logic              sticky1_i;
    logic signed [9:0] scale1;
    logic [15:0]       word1;

    always_comb begin
        form      = FORM_MAGNITUDE;
        kind      = KIND_NONE;
        row_a_r   = '0;
        row_b_r   = '0;
        row_a_i   = '0;
        row_b_i   = '0;
        sign1_r   = 1'b0;
        sign1_i   = 1'b0;
        sticky1_r = 1'b0;
        sticky1_i = 1'b0;
        scale1    = '0;
        word1     = immediate1_q;
        case (op1_q)
            S_MUL, S_ABS2, S_MULR: begin
                form    = FORM_PRODUCT;
                kind    = KIND_NORMALIZE;
                row_a_r = 40'(product_sum_r);
                row_b_r = product_carry_r;
                if (op1_q != S_MULR) begin
                    row_a_i = 40'(product_sum_i);
                    row_b_i = product_carry_i;
                end
                scale1  = 10'(a.exponent) + 10'(b.exponent) - 10'sd96;
            end
            S_ADD, S_SUB: begin
                form      = FORM_SUM;
                kind      = KIND_NORMALIZE;
                row_a_r   = 40'(kept_r);
                row_b_r   = 35'(moved_r);
                row_a_i   = 40'(kept_i);
                row_b_i   = 35'(moved_i);
                sign1_r   = negate1_q;
                sign1_i   = negate1_q;
                sticky1_r = sticky_moved_r;
                sticky1_i = sticky_moved_i;
                scale1    = 10'(sum_exponent) - 10'sd48 - 10'(GUARD);
            end
            S_LOAD: begin
                form    = FORM_SIGNED;
                kind    = KIND_NORMALIZE;
                row_a_r = load_r;
                row_a_i = load_i;
                sign1_r = negate1_q;
                sign1_i = negate1_q;
                scale1  = 10'(adjust1_q) - 10'sd30;
            end
            S_IMM: begin
                if (destination1_q[4:3] == 2'b10) begin
                    kind = KIND_LANE_WORD;
                end else begin
                    kind    = KIND_NORMALIZE;
                    row_a_r = 40'(immediate1_q);
                    scale1  = 10'(immediate_exponent1_q) - 10'sd48;
                end
            end
            S_CONJ, S_NEG: begin
                kind    = KIND_EXACT;
                row_a_r = 40'(a.mag_r);
                row_a_i = 40'(a.mag_i);
                sign1_r = a.sign_r ^ (((op1_q == S_NEG) ^ negate1_q) & (a.mag_r != 16'd0));
                sign1_i = a.sign_i ^ (((op1_q == S_CONJ) ^ (op1_q == S_NEG) ^ negate1_q) & (a.mag_i != 16'd0));
                scale1  = 10'(a.exponent);
            end
            S_TOFIX: begin
                kind    = KIND_LANE;
                row_a_r = 40'(a.mag_r);
                row_a_i = 40'(a.mag_i);
                sign1_r = negative_r;
                sign1_i = negative_i;
                scale1  = lane_scale;
                word1   = {13'd0, lane_exponent1};
            end
            S_RANGE: begin
                kind = KIND_RANGE;
                word1[0] = ~(~a.sign_r & (a.mag_r != 16'd0) & (a.mag_i == 16'd0)
                           & (a.exponent >= immediate1_q[5:0]) & (a.exponent <= immediate1_q[11:6]));
            end
            S_GEXP: begin
                kind  = KIND_EXPONENT;
                word1 = {9'd0, gexp_value};
            end
            default: ;
        endcase
    end

    logic [1:0]        form2_q;
    logic [2:0]        kind2_q;
    logic [39:0]       row_a_r2_q;
    logic [34:0]       row_b_r2_q;
    logic [39:0]       row_a_i2_q;
    logic [34:0]       row_b_i2_q;
    logic              sign2_r_q;
    logic              sign2_i_q;
    logic              sticky2_r_q;
    logic              sticky2_i_q;
    logic signed [9:0] scale2_q;
    logic [15:0]       word2_q;
    logic [5:0]        destination2_q;
    logic              parity2_q;
    logic              stage1_clk;

    dfe_clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (stage1_q),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        form2_q        <= form;
        kind2_q        <= kind;
        row_a_r2_q     <= row_a_r;
        row_b_r2_q     <= row_b_r;
        row_a_i2_q     <= row_a_i;
        row_b_i2_q     <= row_b_i;
        sign2_r_q      <= sign1_r;
        sign2_i_q      <= sign1_i;
        sticky2_r_q    <= sticky1_r;
        sticky2_i_q    <= sticky1_i;
        scale2_q       <= scale1;
        word2_q        <= word1;
        destination2_q <= destination1_q;
        parity2_q      <= parity1_q;
    end

    // ========================================================================
    // Stage 2 (T + 1): magnitudes and their bit length
    // ========================================================================

    // Products and sums share the adders, since a sum of two aligned floats
    // never leaves its 22 bits. The negation ~a + ~b + 2 has its constant
    // compressed into the rows, so that it runs beside the sum.
    logic [34:0] total_r;
    logic [34:0] total_i;
    logic [34:0] negation_sum_r;
    logic [34:0] negation_sum_i;
    logic [34:0] negation_carry_r;
    logic [34:0] negation_carry_i;
    logic [34:0] negated_r;
    logic [34:0] negated_i;
    logic [34:0] inverted_r;
    logic [34:0] inverted_i;
    logic [39:0] load_negated_r;
    logic [39:0] load_negated_i;

    localparam logic [34:0] TWO = 35'd2;

    assign negation_sum_r   = row_a_r2_q[34:0] ^ row_b_r2_q ^ TWO;
    assign negation_sum_i   = row_a_i2_q[34:0] ^ row_b_i2_q ^ TWO;
    assign negation_carry_r = ((~row_a_r2_q[34:0] & ~row_b_r2_q) | ((~row_a_r2_q[34:0] | ~row_b_r2_q) & TWO)) << 1;
    assign negation_carry_i = ((~row_a_i2_q[34:0] & ~row_b_i2_q) | ((~row_a_i2_q[34:0] | ~row_b_i2_q) & TWO)) << 1;
    assign inverted_r       = ~total_r;
    assign inverted_i       = ~total_i;

    dfe_split_adder #(.WIDTH (35), .LOW (12), .MIDDLE (12)) u_total_r (
        .augend    (row_a_r2_q[34:0]),
        .addend    (row_b_r2_q),
        .carry_in  (1'b0),
        .sum       (total_r)
    );

    dfe_split_adder #(.WIDTH (35), .LOW (12), .MIDDLE (12)) u_total_i (
        .augend    (row_a_i2_q[34:0]),
        .addend    (row_b_i2_q),
        .carry_in  (1'b0),
        .sum       (total_i)
    );

    dfe_split_adder #(.WIDTH (35), .LOW (12), .MIDDLE (12)) u_negated_r (
        .augend    (negation_sum_r),
        .addend    (negation_carry_r),
        .carry_in  (1'b0),
        .sum       (negated_r)
    );

    dfe_split_adder #(.WIDTH (35), .LOW (12), .MIDDLE (12)) u_negated_i (
        .augend    (negation_sum_i),
        .addend    (negation_carry_i),
        .carry_in  (1'b0),
        .sum       (negated_i)
    );

    dfe_split_adder #(.WIDTH (40), .LOW (14), .MIDDLE (13)) u_load_negated_r (
        .augend    (~row_a_r2_q),
        .addend    (40'd0),
        .carry_in  (1'b1),
        .sum       (load_negated_r)
    );

    dfe_split_adder #(.WIDTH (40), .LOW (14), .MIDDLE (13)) u_load_negated_i (
        .augend    (~row_a_i2_q),
        .addend    (40'd0),
        .carry_in  (1'b1),
        .sum       (load_negated_i)
    );

    // A negative sum with a sticky tail has the integer magnitude ~W, since
    // the tail lies between the integer and the next one up
    logic [39:0] magnitude_r;
    logic [39:0] magnitude_i;
    logic        sign3_r;
    logic        sign3_i;

    always_comb begin
        magnitude_r = row_a_r2_q;
        magnitude_i = row_a_i2_q;
        sign3_r     = sign2_r_q;
        sign3_i     = sign2_i_q;
        case (form2_q)
            FORM_PRODUCT, FORM_SUM: begin
                magnitude_r = !total_r[34] ? 40'(total_r) : sticky2_r_q ? 40'(inverted_r) : 40'(negated_r);
                magnitude_i = !total_i[34] ? 40'(total_i) : sticky2_i_q ? 40'(inverted_i) : 40'(negated_i);
                sign3_r     = total_r[34] ^ sign2_r_q;
                sign3_i     = total_i[34] ^ sign2_i_q;
            end
            FORM_SIGNED: begin
                magnitude_r = row_a_r2_q[39] ? load_negated_r : row_a_r2_q;
                magnitude_i = row_a_i2_q[39] ? load_negated_i : row_a_i2_q;
                sign3_r     = row_a_r2_q[39] ^ sign2_r_q;
                sign3_i     = row_a_i2_q[39] ^ sign2_i_q;
            end
            default: ;
        endcase
    end

    // Shift bounds that depend on the scale alone are formed here, ahead of
    // the bit positions. Shifts are kept as offsets, the right shift plus 16.
    // The normal shift puts the top bit at bit 15 (offset top + 1), and the
    // saturating one, taken when it is the smaller, puts the value at the
    // exponent 63 (offset 31 - scale). The lane conversion scales by
    // 2^(e - 33 + k) (offset 16 - scale), and an exact result passes
    // unshifted (offset 16).
    logic [2:0]        kind3_q;
    logic [39:0]       magnitude_r3_q;
    logic [39:0]       magnitude_i3_q;
    logic              sign3_r_q;
    logic              sign3_i_q;
    logic              sticky3_r_q;
    logic              sticky3_i_q;
    logic [5:0]        exact_exponent3_q;
    logic signed [9:0] saturate_limit3_q;
    logic signed [9:0] saturate_offset3_q;
    logic              fixed3_q;
    logic signed [9:0] fixed_offset3_q;
    logic signed [9:0] exponent_base3_q;
    logic [15:0]       word3_q;
    logic [5:0]        destination3_q;
    logic              parity3_q;
    logic              stage2_clk;

    dfe_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage2_q),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        kind3_q            <= kind2_q;
        magnitude_r3_q     <= magnitude_r;
        magnitude_i3_q     <= magnitude_i;
        sign3_r_q          <= sign3_r;
        sign3_i_q          <= sign3_i;
        sticky3_r_q        <= sticky2_r_q;
        sticky3_i_q        <= sticky2_i_q;
        exact_exponent3_q  <= scale2_q[5:0];
        saturate_limit3_q  <= 10'sd30 - scale2_q;
        saturate_offset3_q <= 10'sd31 - scale2_q;
        fixed3_q           <= (kind2_q == KIND_LANE) | (kind2_q == KIND_EXACT);
        fixed_offset3_q    <= (kind2_q == KIND_LANE) ? 10'sd16 - scale2_q : 10'sd16;
        exponent_base3_q   <= scale2_q + 10'sd33;
        word3_q            <= word2_q;
        destination3_q     <= destination2_q;
        parity3_q          <= parity2_q;
    end

    // ========================================================================
    // Stage 3 (T + 2): bit positions and the shift offset
    // ========================================================================

    // Highest set bit of either part, lowest set bit of each part. A missing
    // lowest bit is kept as position 64, above every shift.
    logic       top_found;
    logic [5:0] top_position;
    logic       low_found_r;
    logic [5:0] low_position_r;
    logic       low_found_i;
    logic [5:0] low_position_i;
    logic [6:0] low_limit_r;
    logic [6:0] low_limit_i;

    dfe_priority_encoder #(.WIDTH (40), .LOWEST (1'b0)) u_top (
        .value    (magnitude_r3_q | magnitude_i3_q),
        .found    (top_found),
        .position (top_position)
    );

    dfe_priority_encoder #(.WIDTH (40), .LOWEST (1'b1)) u_low_r (
        .value    (magnitude_r3_q),
        .found    (low_found_r),
        .position (low_position_r)
    );

    dfe_priority_encoder #(.WIDTH (40), .LOWEST (1'b1)) u_low_i (
        .value    (magnitude_i3_q),
        .found    (low_found_i),
        .position (low_position_i)
    );

    assign low_limit_r = low_found_r ? {1'b0, low_position_r} : 7'd64;
    assign low_limit_i = low_found_i ? {1'b0, low_position_i} : 7'd64;

    // An offset below 0 leaves only the excess flag and one above 56 only
    // the sticky flag. Bits below the guard are set exactly when the lowest
    // set bit lies below it.
    function automatic logic tail_sticky(logic [39:0] value, logic sticky_in, logic [6:0] low_limit,
                                         logic signed [9:0] offset);
        if (offset < 10'sd0) begin
            return 1'b0;
        end else if (offset > 10'sd56) begin
            return (value != 40'd0) | sticky_in;
        end
        return sticky_in | ((offset > 10'sd17) && (10'(low_limit) < offset - 10'sd17));
    endfunction

    logic signed [9:0]  top_value;
    logic               saturate;
    logic signed [9:0]  offset;
    logic signed [10:0] exponent_normal;

    assign top_value = 10'(top_position);

    always_comb begin
        saturate        = top_value > saturate_limit3_q;
        exponent_normal = 11'(top_position) + 11'(exponent_base3_q);
        if (fixed3_q) begin
            offset = fixed_offset3_q;
        end else if (saturate) begin
            offset = saturate_offset3_q;
        end else begin
            offset = top_value + 10'sd1;
        end
    end

    // The exponent tests of stage 5 are settled here
    logic [2:0]  kind4_q;
    logic [39:0] magnitude_r4_q;
    logic [39:0] magnitude_i4_q;
    logic [5:0]  shift4_q;
    logic        below4_q;
    logic        above4_q;
    logic        sticky4_r_q;
    logic        sticky4_i_q;
    logic        sign4_r_q;
    logic        sign4_i_q;
    logic        top_found4_q;
    logic        saturate4_q;
    logic        exponent_top4_q;
    logic        exponent_below_top4_q;
    logic        exponent_from_zero4_q;
    logic        exponent_from_minus_one4_q;
    logic [5:0]  exponent4_q;
    logic [5:0]  exponent_next4_q;
    logic [15:0] word4_q;
    logic [5:0]  destination4_q;
    logic        parity4_q;
    logic        stage3_clk;

    dfe_clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage3_q),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        kind4_q                    <= kind3_q;
        magnitude_r4_q             <= magnitude_r3_q;
        magnitude_i4_q             <= magnitude_i3_q;
        shift4_q                   <= offset[5:0];
        below4_q                   <= offset < 10'sd0;
        above4_q                   <= offset > 10'sd56;
        sticky4_r_q                <= tail_sticky(magnitude_r3_q, sticky3_r_q, low_limit_r, offset);
        sticky4_i_q                <= tail_sticky(magnitude_i3_q, sticky3_i_q, low_limit_i, offset);
        sign4_r_q                  <= sign3_r_q;
        sign4_i_q                  <= sign3_i_q;
        top_found4_q               <= top_found;
        saturate4_q                <= saturate;
        exponent_top4_q            <= exponent_normal == 11'sd63;
        exponent_below_top4_q      <= exponent_normal < 11'sd63;
        exponent_from_zero4_q      <= exponent_normal >= 11'sd0;
        exponent_from_minus_one4_q <= exponent_normal >= -11'sd1;
        exponent4_q                <= (kind3_q == KIND_EXACT) ? exact_exponent3_q : 6'(exponent_normal);
        exponent_next4_q           <= 6'(exponent_normal + 11'sd1);
        word4_q                    <= word3_q;
        destination4_q             <= destination3_q;
        parity4_q                  <= parity3_q;
    end

    // ========================================================================
    // Stage 4 (T + 3): shift to the rounding position and round
    // ========================================================================

    // One funnel shifter serves both parts: the magnitude with 17 zero bits
    // below is shifted right by the offset, which leaves the quotient in
    // bits 18:1 and the guard bit in bit 0
    typedef struct packed {
        logic [17:0] quotient;
        logic        guard;
        logic        sticky;
        logic        excess;
    } shifted_t;

    function automatic shifted_t shift_part(logic [39:0] value, logic sticky, logic [5:0] shift, logic below,
                                            logic above);
        shifted_t    result;
        logic [56:0] moved;
        result        = '0;
        result.sticky = sticky;
        moved         = {value, 17'd0} >> shift;
        if (below) begin
            result.excess = value != 40'd0;
        end else if (!above) begin
            result.quotient = moved[18:1];
            result.guard    = moved[0];
            result.excess   = moved[56:19] != '0;
        end
        return result;
    endfunction

    shifted_t shifted_r;
    shifted_t shifted_i;

    assign shifted_r = shift_part(magnitude_r4_q, sticky4_r_q, shift4_q, below4_q, above4_q);
    assign shifted_i = shift_part(magnitude_i4_q, sticky4_i_q, shift4_q, below4_q, above4_q);

    // Rounding increments
    typedef struct packed {
        logic [17:0] fine;
        logic [15:0] coarse;
        logic [15:0] negated;
        logic        carry_out;
        logic        excess;
    } rounded_t;

    // The fine result rounds half to even at the guard bit. The coarse one
    // rounds one bit higher and is only taken when the fine one reached
    // 65536, so it stays below 2^16. The negation -(q + up) of a lane half
    // is taken as ~q or ~q + 1, beside the rounding rather than after it.
    function automatic rounded_t round_part(shifted_t s);
        rounded_t result;
        logic     up;
        logic     up_coarse;
        up               = s.guard & (s.sticky | s.quotient[0]);
        up_coarse        = s.quotient[0] & (s.guard | s.sticky | s.quotient[1]);
        result.fine      = s.quotient + {17'd0, up};
        result.coarse    = 16'(s.quotient[17:1] + {16'd0, up_coarse});
        result.negated   = up ? ~s.quotient[15:0] : 16'(~s.quotient[15:0] + 16'd1);
        result.carry_out = (s.quotient == 18'h0FFFF) & s.guard;
        result.excess    = s.excess;
        return result;
    endfunction

    logic [2:0]  kind5_q;
    rounded_t    rounded_r5_q;
    rounded_t    rounded_i5_q;
    logic        sign5_r_q;
    logic        sign5_i_q;
    logic        top_found5_q;
    logic        saturate5_q;
    logic        exponent_top5_q;
    logic        exponent_below_top5_q;
    logic        exponent_from_zero5_q;
    logic        exponent_from_minus_one5_q;
    logic [5:0]  exponent5_q;
    logic [5:0]  exponent_next5_q;
    logic [15:0] word5_q;
    logic [5:0]  destination5_q;
    logic        parity5_q;
    logic        stage4_clk;

    dfe_clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (stage4_q),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        kind5_q                    <= kind4_q;
        rounded_r5_q               <= round_part(shifted_r);
        rounded_i5_q               <= round_part(shifted_i);
        sign5_r_q                  <= sign4_r_q;
        sign5_i_q                  <= sign4_i_q;
        top_found5_q               <= top_found4_q;
        saturate5_q                <= saturate4_q;
        exponent_top5_q            <= exponent_top4_q;
        exponent_below_top5_q      <= exponent_below_top4_q;
        exponent_from_zero5_q      <= exponent_from_zero4_q;
        exponent_from_minus_one5_q <= exponent_from_minus_one4_q;
        exponent5_q                <= exponent4_q;
        exponent_next5_q           <= exponent_next4_q;
        word5_q                    <= word4_q;
        destination5_q             <= destination4_q;
        parity5_q                  <= parity4_q;
    end

    // The range check is settled in stage 1, so its rescue is announced one
    // cycle before it lands and the sequencer registers it
    assign rescue_next        = stage4_q & (kind4_q == KIND_RANGE) & word4_q[0];
    assign rescue_next_parity = parity4_q;

    // ========================================================================
    // Stage 5 (T + 4): float or lane half select, and writes
    // ========================================================================

    logic [17:0] fine_r;
    logic [17:0] fine_i;
    logic        carry_out;
    logic        renormalize;
    float_t      normalized;

    always_comb begin
        fine_r      = rounded_r5_q.fine;
        fine_i      = rounded_i5_q.fine;
        carry_out   = rounded_r5_q.carry_out | rounded_i5_q.carry_out;
        renormalize = ~saturate5_q & carry_out & exponent_below_top5_q;

        normalized = '0;
        if (!top_found5_q) begin
            normalized = '0;
        end else if (saturate5_q || (exponent_top5_q && carry_out)) begin
            normalized.mag_r    = (rounded_r5_q.excess || fine_r > 18'h0FFFF) ? 16'hFFFF : fine_r[15:0];
            normalized.mag_i    = (rounded_i5_q.excess || fine_i > 18'h0FFFF) ? 16'hFFFF : fine_i[15:0];
            normalized.exponent = 6'd63;
        end else if (renormalize && exponent_from_minus_one5_q) begin
            normalized.mag_r    = rounded_r5_q.coarse;
            normalized.mag_i    = rounded_i5_q.coarse;
            normalized.exponent = exponent_next5_q;
        end else if (!renormalize && exponent_from_zero5_q) begin
            normalized.mag_r    = fine_r[15:0];
            normalized.mag_i    = fine_i[15:0];
            normalized.exponent = exponent5_q;
        end
        normalized.sign_r = sign5_r_q & (normalized.mag_r != 16'd0);
        normalized.sign_i = sign5_i_q & (normalized.mag_i != 16'd0);
    end

    // Lane half: sat16 of the signed rounded value
    function automatic logic [15:0] lane_half(rounded_t r, logic sign);
        if (!sign) begin
            return (r.excess || r.fine > 18'd32767) ? 16'h7FFF : r.fine[15:0];
        end
        return (r.excess || r.fine > 18'd32768) ? 16'h8000 : r.negated;
    endfunction

    logic [31:0] lane_value;

    assign lane_value = {lane_half(rounded_i5_q, sign5_i_q), lane_half(rounded_r5_q, sign5_r_q)};

    always_comb begin
        write_float           = 1'b0;
        write_float_index     = destination5_q[4:0];
        write_float_value     = normalized;
        write_lane            = 1'b0;
        write_lane_index      = {destination5_q[5], destination5_q[2:0]};
        write_lane_value      = lane_value;
        write_lane_exponent   = 3'd0;
        write_exponent        = 1'b0;
        write_exponent_parity = parity5_q;
        write_exponent_value  = word5_q[6:0];
        if (stage5_q) begin
            case (kind5_q)
                KIND_NORMALIZE: begin
                    write_float = 1'b1;
                end
                // An exact result passes with offset 16, which leaves its
                // guard bit clear, so its fine rounding is the quotient itself
                KIND_EXACT: begin
                    write_float       = 1'b1;
                    write_float_value = float_t'({sign5_r_q, fine_r[15:0], sign5_i_q, fine_i[15:0], exponent5_q});
                end
                KIND_LANE: begin
                    write_lane          = 1'b1;
                    write_lane_exponent = word5_q[2:0];
                end
                KIND_LANE_WORD: begin
                    write_lane       = 1'b1;
                    write_lane_value = {16'd0, word5_q};
                end
                KIND_EXPONENT: begin
                    write_exponent = 1'b1;
                end
                default: ;
            endcase
        end
    end

endmodule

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

    input  logic        recip_issue,
    output logic [39:0] recip_operand,
    input  logic        recip_write,
    input  logic [4:0]  recip_destination,
    input  logic [39:0] recip_value,

    input  logic [39:0] accumulator_real [4],
    input  logic [39:0] accumulator_imaginary [4],

    input  logic [15:0] lambda,
    input  logic [21:0] energy,

    output logic [31:0] lane_scalar [8],
    output logic [6:0]  block_exponent [2],
    output logic        rescue,
    output logic        rescue_parity
);

    // Floats are held as sign and magnitude, {s_r, |c_r|[15:0], s_i,
    // |c_i|[15:0], e[5:0]}, with the sign of a zero magnitude always 0. A word
    // is decoded in cycle T - 1, where its operands are read with the results
    // that land at the end of that cycle forwarded. Stage 1 runs in T, stage 2
    // in T + 1 and stage 3 in T + 2, at whose end the result is written.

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

    // A 16-bit unsigned value times 2^scale, normalized (used for the
    // forgetting factor and the initial energy)
    function automatic float_t normalize16(logic [15:0] value, int scale);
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
        e = length + scale + 32;
        if (length != 0 && e >= 0) begin
            result.mag_r    = value << (16 - length);
            result.exponent = 6'(e);
        end
        return result;
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    // Float registers F0 .. F15 and F24 .. F31 sit at their own codes, and
    // codes 16 .. 23 are the constant sources and the lane registers
    float_t      float_q [32];
    logic [31:0] lane_q [8];
    logic [6:0]  exponent_q [2];

    // Stage 3 write port, driven at the end of this file
    logic        write_float;
    logic [4:0]  write_float_index;
    float_t      write_float_value;
    logic        write_lane;
    logic [2:0]  write_lane_index;
    logic [31:0] write_lane_value;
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

    for (genvar r = 0; r < 8; r++) begin : g_lane
        logic register_clk;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_lane & (write_lane_index == 3'(r))),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        logic [31:0] value_q;

        // Lane registers read as zero until they are first written
        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value_q <= 32'd0;
            end else begin
                value_q <= write_lane_value;
            end
        end

        assign lane_q[r] = value_q;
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
    assign block_exponent = exponent_q;

    // ========================================================================
    // Operand read with forwarding (decode cycle)
    // ========================================================================

    float_t lambda_float;
    float_t energy_float;

    assign lambda_float = normalize16(lambda, -16);
    assign energy_float = normalize16(energy[15:0], int'(energy[21:16]) - 48);

    // Register values as seen from the next cycle, with this cycle's writes
    // forwarded
    float_t register_a;
    float_t register_b;

    always_comb begin
        register_a = float_q[issue_fields[30:26]];
        register_b = float_q[issue_fields[25:21]];
        if (recip_write && recip_destination == issue_fields[30:26]) begin
            register_a = float_t'(recip_value);
        end
        if (recip_write && recip_destination == issue_fields[25:21]) begin
            register_b = float_t'(recip_value);
        end
        if (write_float && write_float_index == issue_fields[30:26]) begin
            register_a = write_float_value;
        end
        if (write_float && write_float_index == issue_fields[25:21]) begin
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

    assign operand_a = source(issue_fields[30:26], register_a, lambda_float, energy_float);
    assign operand_b = source(issue_fields[25:21], register_b, lambda_float, energy_float);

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
    logic [3:0]  op1_q;
    logic [4:0]  destination1_q;
    logic        conjugate_a1_q;
    logic        conjugate_b1_q;
    logic        negate1_q;
    logic [1:0]  pair1_q;
    logic [15:0] immediate1_q;
    logic [5:0]  immediate_exponent1_q;
    logic signed [7:0] adjust1_q;
    logic        parity1_q;
    float_t      a1_q;
    float_t      b1_q;
    logic        operand_clk;
    logic        word_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
            stage3_q <= 1'b0;
        end else begin
            stage1_q <= issue;
            stage2_q <= stage1_q;
            stage3_q <= stage2_q;
        end
    end

    dfe_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    dfe_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (issue | recip_issue),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        a1_q <= operand_a;
    end

    always_ff @(posedge word_clk) begin
        op1_q                 <= issue_op;
        destination1_q        <= issue_fields[35:31];
        conjugate_a1_q        <= issue_fields[18];
        conjugate_b1_q        <= issue_fields[17];
        negate1_q             <= issue_fields[16];
        pair1_q               <= issue_fields[27:26];
        immediate1_q          <= issue_fields[15:0];
        immediate_exponent1_q <= issue_fields[21:16];
        adjust1_q             <= adjust;
        parity1_q             <= issue_parity;
        b1_q                  <= operand_b;
    end

    assign recip_operand = a1_q;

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
        if (op1_q == S_ABS2) begin
            a   = a1_q;
            b   = a1_q;
            b.sign_i = a1_q.sign_i ^ (a1_q.mag_i != 16'd0);
        end
    end

    // Products: real = ar br - ai bi, imaginary = ar bi + ai br, each term a
    // product of magnitudes with its sign folded into the Booth digits. The
    // negate flag does not apply to S_ABS2.
    logic product_negate;

    assign product_negate = negate1_q & (op1_q != S_ABS2);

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

    always_comb begin
        product_a_sign_i = a1_q.sign_i ^ conjugate_a1_q;
        if (op1_q == S_ABS2) begin
            product_a_sign_i = a1_q.sign_i;
            product_b_sign_r = a1_q.sign_r;
            product_b_sign_i = ~a1_q.sign_i;
            product_b_mag_r  = a1_q.mag_r;
            product_b_mag_i  = a1_q.mag_i;
        end else begin
            product_b_sign_r = b1_q.sign_r;
            product_b_sign_i = b1_q.sign_i ^ conjugate_b1_q;
            product_b_mag_r  = b1_q.mag_r;
            product_b_mag_i  = b1_q.mag_i;
        end
    end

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
            S_MUL, S_ABS2: begin
                form    = FORM_PRODUCT;
                kind    = KIND_NORMALIZE;
                row_a_r = 40'(product_sum_r);
                row_b_r = product_carry_r;
                row_a_i = 40'(product_sum_i);
                row_b_i = product_carry_i;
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
                sign1_r = a.sign_r ^ negate1_q;
                sign1_i = a.sign_i ^ negate1_q;
                scale1  = 10'(lane_shift);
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
    logic [4:0]        destination2_q;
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

    // A negative sum with a sticky tail has the integer magnitude ~W, since
    // the tail lies between the integer and the next one up
    logic [39:0] magnitude_r;
    logic [39:0] magnitude_i;
    logic        sign3_r;
    logic        sign3_i;

    always_comb begin
        logic [34:0] total_r;
        logic [34:0] total_i;
        logic [34:0] negated_r;
        logic [34:0] negated_i;
        logic [21:0] sum_r;
        logic [21:0] sum_i;
        logic [21:0] sum_negated_r;
        logic [21:0] sum_negated_i;
        logic [21:0] sum_inverted_r;
        logic [21:0] sum_inverted_i;
        logic [39:0] load_negated_r;
        logic [39:0] load_negated_i;
        magnitude_r = row_a_r2_q;
        magnitude_i = row_a_i2_q;
        sign3_r     = sign2_r_q;
        sign3_i     = sign2_i_q;
        total_r       = row_a_r2_q[34:0] + row_b_r2_q;
        total_i       = row_a_i2_q[34:0] + row_b_i2_q;
        negated_r     = ~row_a_r2_q[34:0] + ~row_b_r2_q + 35'd2;
        negated_i     = ~row_a_i2_q[34:0] + ~row_b_i2_q + 35'd2;
        sum_r         = row_a_r2_q[21:0] + row_b_r2_q[21:0];
        sum_i         = row_a_i2_q[21:0] + row_b_i2_q[21:0];
        sum_negated_r = ~row_a_r2_q[21:0] + ~row_b_r2_q[21:0] + 22'd2;
        sum_negated_i = ~row_a_i2_q[21:0] + ~row_b_i2_q[21:0] + 22'd2;
        sum_inverted_r = ~sum_r;
        sum_inverted_i = ~sum_i;
        load_negated_r = -row_a_r2_q;
        load_negated_i = -row_a_i2_q;
        case (form2_q)
            FORM_PRODUCT: begin
                magnitude_r = total_r[34] ? 40'(negated_r) : 40'(total_r);
                magnitude_i = total_i[34] ? 40'(negated_i) : 40'(total_i);
                sign3_r     = total_r[34];
                sign3_i     = total_i[34];
            end
            FORM_SIGNED: begin
                magnitude_r = row_a_r2_q[39] ? load_negated_r : row_a_r2_q;
                magnitude_i = row_a_i2_q[39] ? load_negated_i : row_a_i2_q;
                sign3_r     = row_a_r2_q[39] ^ sign2_r_q;
                sign3_i     = row_a_i2_q[39] ^ sign2_i_q;
            end
            FORM_SUM: begin
                magnitude_r = !sum_r[21] ? 40'(sum_r) : sticky2_r_q ? 40'(sum_inverted_r) : 40'(sum_negated_r);
                magnitude_i = !sum_i[21] ? 40'(sum_i) : sticky2_i_q ? 40'(sum_inverted_i) : 40'(sum_negated_i);
                sign3_r     = sum_r[21] ^ sign2_r_q;
                sign3_i     = sum_i[21] ^ sign2_i_q;
            end
            default: ;
        endcase
    end

    // Highest set bit of either part, lowest set bit of each part
    logic       top_found;
    logic [5:0] top_position;
    logic       low_found_r;
    logic [5:0] low_position_r;
    logic       low_found_i;
    logic [5:0] low_position_i;

    dfe_priority_encoder #(.WIDTH (40), .LOWEST (1'b0)) u_top (
        .value    (magnitude_r | magnitude_i),
        .found    (top_found),
        .position (top_position)
    );

    dfe_priority_encoder #(.WIDTH (40), .LOWEST (1'b1)) u_low_r (
        .value    (magnitude_r),
        .found    (low_found_r),
        .position (low_position_r)
    );

    dfe_priority_encoder #(.WIDTH (40), .LOWEST (1'b1)) u_low_i (
        .value    (magnitude_i),
        .found    (low_found_i),
        .position (low_position_i)
    );

    // Shifts that depend on the scale alone are formed here, ahead of the
    // bit positions: the saturating shift 15 - scale, the lane shift -scale
    // and the exponent base scale + 33
    logic [2:0]        kind3_q;
    logic [39:0]       magnitude_r3_q;
    logic [39:0]       magnitude_i3_q;
    logic              sign3_r_q;
    logic              sign3_i_q;
    logic              sticky3_r_q;
    logic              sticky3_i_q;
    logic              top_found3_q;
    logic [5:0]        top_position3_q;
    logic [6:0]        low_limit_r3_q;
    logic [6:0]        low_limit_i3_q;
    logic [5:0]        exact_exponent3_q;
    logic signed [9:0] saturate_shift3_q;
    logic signed [9:0] lane_shift3_q;
    logic signed [9:0] exponent_base3_q;
    logic [15:0]       word3_q;
    logic [4:0]        destination3_q;
    logic              parity3_q;
    logic              stage2_clk;

    dfe_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage2_q),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    // A missing lowest bit is kept as position 64, above every shift
    always_ff @(posedge stage2_clk) begin
        kind3_q           <= kind2_q;
        magnitude_r3_q    <= magnitude_r;
        magnitude_i3_q    <= magnitude_i;
        sign3_r_q         <= sign3_r;
        sign3_i_q         <= sign3_i;
        sticky3_r_q       <= sticky2_r_q;
        sticky3_i_q       <= sticky2_i_q;
        top_found3_q      <= top_found;
        top_position3_q   <= top_position;
        low_limit_r3_q    <= low_found_r ? {1'b0, low_position_r} : 7'd64;
        low_limit_i3_q    <= low_found_i ? {1'b0, low_position_i} : 7'd64;
        exact_exponent3_q <= scale2_q[5:0];
        saturate_shift3_q <= 10'sd15 - scale2_q;
        lane_shift3_q     <= -scale2_q;
        exponent_base3_q  <= scale2_q + 10'sd33;
        word3_q           <= word2_q;
        destination3_q    <= destination2_q;
        parity3_q         <= parity2_q;
    end

    // ========================================================================
    // Stage 3 (T + 2): rounding to a float or a lane half, and writes
    // ========================================================================

    // One funnel shifter serves both parts: the magnitude with 17 zero bits
    // below is shifted right by amount + 16, which leaves the quotient of a
    // shift by amount in bits 18:1 and the guard bit in bit 0. Bits below the
    // guard are set exactly when the lowest set bit lies below it.
    typedef struct packed {
        logic [17:0] quotient;
        logic        guard;
        logic        sticky;
        logic        excess;
    } shifted_t;

    function automatic shifted_t shift_part(logic [39:0] value, logic sticky_in, logic [6:0] low_limit,
                                            logic signed [9:0] amount);
        shifted_t    result;
        logic [56:0] wide;
        logic [56:0] moved;
        logic [5:0]  offset;
        result = '0;
        if (amount < -10'sd16) begin
            result.excess = value != 40'd0;
        end else if (amount > 10'sd40) begin
            result.sticky = (value != 40'd0) | sticky_in;
        end else begin
            offset          = 6'(amount + 10'sd16);
            wide            = {value, 17'd0};
            moved           = wide >> offset;
            result.quotient = moved[18:1];
            result.guard    = moved[0];
            result.excess   = moved[56:19] != '0;
            result.sticky   = sticky_in | ((amount > 10'sd1) && (10'(low_limit) < amount - 10'sd1));
        end
        return result;
    endfunction

    function automatic logic [17:0] round_even(logic [17:0] quotient, logic guard, logic sticky);
        logic up;
        up = guard & (sticky | quotient[0]);
        return quotient + {17'd0, up};
    endfunction

    // The coarse result is only taken when the fine one reached 65536, so it
    // stays below 2^16
    function automatic logic [15:0] round_even_coarse(logic [17:0] quotient, logic guard, logic sticky);
        logic [16:0] half;
        logic        up;
        half = quotient[17:1];
        up   = quotient[0] & (guard | sticky | half[0]);
        return 16'(half + {16'd0, up});
    endfunction

    // The normal shift puts the top bit at bit 15, the saturating one (taken
    // when it is the smaller, which is when the exponent exceeds 63) at the
    // exponent 63, and the lane conversion scales by 2^(e - 33 + k)
    logic signed [9:0]  normal_shift;
    logic               saturate;
    logic signed [9:0]  shift_amount;
    logic signed [10:0] exponent_normal;
    shifted_t           shifted_r;
    shifted_t           shifted_i;
    logic [17:0]        fine_r;
    logic [17:0]        fine_i;
    logic [15:0]        coarse_r;
    logic [15:0]        coarse_i;
    logic               carry_out_r;
    logic               carry_out_i;
    logic               renormalize;
    float_t             normalized;

    always_comb begin
        normal_shift    = 10'(top_position3_q) - 10'sd15;
        saturate        = saturate_shift3_q < normal_shift;
        exponent_normal = 11'(top_position3_q) + 11'(exponent_base3_q);
        if (kind3_q == KIND_LANE) begin
            shift_amount = lane_shift3_q;
        end else if (saturate) begin
            shift_amount = saturate_shift3_q;
        end else begin
            shift_amount = normal_shift;
        end
        shifted_r   = shift_part(magnitude_r3_q, sticky3_r_q, low_limit_r3_q, shift_amount);
        shifted_i   = shift_part(magnitude_i3_q, sticky3_i_q, low_limit_i3_q, shift_amount);
        fine_r      = round_even(shifted_r.quotient, shifted_r.guard, shifted_r.sticky);
        fine_i      = round_even(shifted_i.quotient, shifted_i.guard, shifted_i.sticky);
        coarse_r    = round_even_coarse(shifted_r.quotient, shifted_r.guard, shifted_r.sticky);
        coarse_i    = round_even_coarse(shifted_i.quotient, shifted_i.guard, shifted_i.sticky);
        carry_out_r = (shifted_r.quotient == 18'h0FFFF) & shifted_r.guard;
        carry_out_i = (shifted_i.quotient == 18'h0FFFF) & shifted_i.guard;
        renormalize = ~saturate & (carry_out_r | carry_out_i) & (exponent_normal < 11'sd63);

        normalized = '0;
        if (!top_found3_q) begin
            normalized = '0;
        end else if (saturate || (exponent_normal == 11'sd63 && (carry_out_r || carry_out_i))) begin
            normalized.mag_r    = (shifted_r.excess || fine_r > 18'h0FFFF) ? 16'hFFFF : fine_r[15:0];
            normalized.mag_i    = (shifted_i.excess || fine_i > 18'h0FFFF) ? 16'hFFFF : fine_i[15:0];
            normalized.exponent = 6'd63;
        end else if (renormalize && exponent_normal >= -11'sd1) begin
            normalized.mag_r    = coarse_r;
            normalized.mag_i    = coarse_i;
            normalized.exponent = 6'(exponent_normal + 11'sd1);
        end else if (!renormalize && exponent_normal >= 11'sd0) begin
            normalized.mag_r    = fine_r[15:0];
            normalized.mag_i    = fine_i[15:0];
            normalized.exponent = 6'(exponent_normal);
        end
        normalized.sign_r = sign3_r_q & (normalized.mag_r != 16'd0);
        normalized.sign_i = sign3_i_q & (normalized.mag_i != 16'd0);
    end

    // Lane half: sat16 of the signed rounded value
    function automatic logic [15:0] lane_half(shifted_t s, logic sign);
        logic [17:0] rounded;
        rounded = round_even(s.quotient, s.guard, s.sticky);
        if (!sign) begin
            return (s.excess || rounded > 18'd32767) ? 16'h7FFF : rounded[15:0];
        end
        return (s.excess || rounded > 18'd32768) ? 16'h8000 : 16'(-rounded);
    endfunction

    logic [31:0] lane_value;

    // The lane conversion shares the shifter, with the shift of its word
    assign lane_value = {lane_half(shifted_i, sign3_i_q), lane_half(shifted_r, sign3_r_q)};

    always_comb begin
        write_float           = 1'b0;
        write_float_index     = destination3_q;
        write_float_value     = normalized;
        write_lane            = 1'b0;
        write_lane_index      = destination3_q[2:0];
        write_lane_value      = lane_value;
        write_exponent        = 1'b0;
        write_exponent_parity = parity3_q;
        write_exponent_value  = word3_q[6:0];
        rescue                = 1'b0;
        rescue_parity         = parity3_q;
        if (stage3_q) begin
            case (kind3_q)
                KIND_NORMALIZE: begin
                    write_float = 1'b1;
                end
                KIND_EXACT: begin
                    write_float       = 1'b1;
                    write_float_value = float_t'({sign3_r_q, magnitude_r3_q[15:0], sign3_i_q,
                                                 magnitude_i3_q[15:0], exact_exponent3_q});
                end
                KIND_LANE: begin
                    write_lane = 1'b1;
                end
                KIND_LANE_WORD: begin
                    write_lane       = 1'b1;
                    write_lane_value = {16'd0, word3_q};
                end
                KIND_RANGE: begin
                    rescue = word3_q[0];
                end
                KIND_EXPONENT: begin
                    write_exponent = 1'b1;
                end
                default: ;
            endcase
        end
    end

endmodule

// ============================================================================
// dfe_lane.sv : real multiply-accumulate lane
// ============================================================================

module dfe_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        operand_capture,
    input  logic [15:0] bank_half,
    output logic [15:0] operand,
    input  logic        home_load,

    input  logic [59:0] network_word,
    input  logic [31:0] scalar_a,
    input  logic [31:0] scalar_b,
    input  logic [31:0] regressor_word,

    input  logic        multiplier_load,
    input  logic [2:0]  multiplier_select,

    input  logic        stage_valid,
    input  logic [1:0]  multiplicand_select,
    input  logic        product_negate,
    input  logic        preload_enable,
    input  logic [4:0]  preload_amount,
    input  logic        preload_negate,
    input  logic        accumulate_start,
    input  logic        accumulate_last,
    input  logic [2:0]  result_shift,
    input  logic        copy,
    input  logic        copy_from_multiplier,

    output logic [39:0] accumulator,
    output logic [15:0] result,
    output logic [16:0] result_magnitude
);

    // ========================================================================
    // Stage flags
    // ========================================================================

    logic       product_valid_q;
    logic       product_start_q;
    logic       product_last_q;
    logic       product_copy_q;
    logic       product_plus_one_q;
    logic [2:0] product_shift_q;
    logic       sum_valid_q;
    logic       sum_copy_q;
    logic [7:0] sum_shift_q;
    logic       accumulator_enable;
    logic       copy_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid_q <= 1'b0;
            sum_valid_q     <= 1'b0;
        end else begin
            product_valid_q <= stage_valid;
            sum_valid_q     <= product_valid_q & product_last_q;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid) begin
            product_start_q    <= accumulate_start | copy;
            product_last_q     <= accumulate_last | copy;
            product_copy_q     <= copy;
            product_plus_one_q <= preload_enable & preload_negate & ~copy;
            product_shift_q    <= result_shift;
        end
        if (product_valid_q) begin
            sum_copy_q  <= product_copy_q;
            sum_shift_q <= 8'd1 << product_shift_q;
        end
    end

    assign accumulator_enable = product_valid_q & ~product_copy_q;
    assign copy_enable        = product_valid_q & product_copy_q;

    // ========================================================================
    // Clock gates
    // ========================================================================

    logic operand_clk;
    logic home_clk;
    logic multiplier_clk;
    logic product_clk;
    logic accumulator_clk;
    logic copy_clk;
    logic result_clk;

    dfe_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (operand_capture),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    dfe_clock_gate u_gate_home (
        .clk         (clk),
        .enable      (home_load),
        .test_enable (scan_en),
        .gated_clk   (home_clk)
    );

    dfe_clock_gate u_gate_multiplier (
        .clk         (clk),
        .enable      (multiplier_load),
        .test_enable (scan_en),
        .gated_clk   (multiplier_clk)
    );

    dfe_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    dfe_clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      (accumulator_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    dfe_clock_gate u_gate_copy (
        .clk         (clk),
        .enable      (copy_enable),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    dfe_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (sum_valid_q),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ========================================================================
    // Operand and home registers
    // ========================================================================

    // The bank output goes straight into the operand register with no gate
    // in between, because the macro's clock-to-output leaves no room for one.
    // Every reader takes the word from there in the next cycle, since a read
    // of the same bank by another pair may replace it one cycle later.
    logic [15:0] operand_q;
    logic [15:0] home_q;

    always_ff @(posedge operand_clk) begin
        operand_q <= bank_half;
    end

    always_ff @(posedge home_clk) begin
        home_q <= operand_q;
    end

    assign operand = operand_q;

    // ========================================================================
    // Multiplier register
    // ========================================================================

    // The scalar or regressor half is chosen a cycle ahead, so that only the
    // Booth encoding and not the source select lies in front of the tree
    logic [15:0] multiplier_half;
    logic [15:0] multiplier_q;

    always_comb begin
        case (multiplier_select)
            3'd0:    multiplier_half = scalar_a[15:0];
            3'd1:    multiplier_half = scalar_a[31:16];
            3'd2:    multiplier_half = scalar_b[15:0];
            3'd3:    multiplier_half = scalar_b[31:16];
            3'd4:    multiplier_half = regressor_word[15:0];
            3'd5:    multiplier_half = regressor_word[31:16];
            default: multiplier_half = 16'd0;
        endcase
    end

    always_ff @(posedge multiplier_clk) begin
        multiplier_q <= multiplier_half;
    end

    // ========================================================================
    // Multiply stage 1: partial products to a carry-save pair
    // ========================================================================

    // The network register holds both bank halves already aligned, by up to
    // 14 bits, so that only the half select lies in front of the rows. The
    // rows wrap modulo 2^40 like the accumulator, so the alignment loses
    // nothing that the accumulator keeps.
    localparam int MULTIPLICAND_WIDTH = 30;

    logic [MULTIPLICAND_WIDTH-1:0] multiplicand;

    always_comb begin
        case (multiplicand_select)
            2'd0:    multiplicand = network_word[29:0];
            2'd1:    multiplicand = network_word[59:30];
            default: multiplicand = '0;
        endcase
    end

    // Preload row: a negated preload is the inverted row plus one, and the
    // one enters the accumulator add as its free carry-in bit. A copied word
    // enters here unshifted, against a zero multiplicand.
    logic [15:0] preload_half;
    logic [39:0] preload_row;

    assign preload_half = copy_from_multiplier ? multiplier_q : home_q;

    always_comb begin
        logic [39:0] extended;
        extended = {{24{preload_half[15]}}, preload_half};
        if (copy) begin
            preload_row = extended;
        end else if (!preload_enable) begin
            preload_row = '0;
        end else if (preload_negate) begin
            preload_row = ~(extended << preload_amount);
        end else begin
            preload_row = extended << preload_amount;
        end
    end

    logic [39:0] booth_rows [9];
    logic [39:0] rows [10];
    logic [39:0] tree_sum;
    logic [39:0] tree_carry;

    dfe_booth_rows #(
        .A_WIDTH (MULTIPLICAND_WIDTH),
        .B_WIDTH (16),
        .WIDTH   (40)
    ) u_booth (
        .multiplicand (multiplicand),
        .multiplier   (multiplier_q),
        .negate       (product_negate),
        .rows         (booth_rows)
    );

    // The preload is listed last so that it joins at the final tree level
    for (genvar r = 0; r < 9; r++) begin : g_rows
        assign rows[r] = booth_rows[r];
    end

    assign rows[9] = preload_row;

    dfe_csa_tree #(
        .WIDTH (40),
        .ROWS  (10)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    logic [39:0] product_sum_q;
    logic [39:0] product_carry_q;

    always_ff @(posedge product_clk) begin
        product_sum_q   <= tree_sum;
        product_carry_q <= tree_carry;
    end

    // ========================================================================
    // Multiply stage 2: final add into the accumulator
    // ========================================================================

    logic [39:0] accumulator_q;
    logic [39:0] addend;
    logic [39:0] merge_sum;
    logic [38:0] merge_majority;
    logic [39:0] merge_carry;
    logic [39:0] total;

    assign addend         = product_start_q ? 40'd0 : accumulator_q;
    assign merge_sum      = addend ^ product_sum_q ^ product_carry_q;
    assign merge_majority = (addend[38:0] & product_sum_q[38:0])
                          | (addend[38:0] & product_carry_q[38:0])
                          | (product_sum_q[38:0] & product_carry_q[38:0]);
    assign merge_carry    = {merge_majority, product_plus_one_q};

    // Carry-select final add: the upper half is formed for both carries
    // while the lower half settles, which bounds the carry chain at 20 bits
    // however the adders are mapped. The carry of the upper sum with carry
    // is a low bit of both operands, because synthesis would otherwise share
    // the plain sum and put an incrementer behind it.
    logic [20:0] low_total;
    logic [19:0] high_carry_clear;
    logic [20:0] high_carry_set;

    assign low_total        = {1'b0, merge_sum[19:0]} + {1'b0, merge_carry[19:0]};
    assign high_carry_clear = merge_sum[39:20] + merge_carry[39:20];
    assign high_carry_set   = {merge_sum[39:20], 1'b1} + {merge_carry[39:20], 1'b1};
    assign total            = {low_total[20] ? high_carry_set[20:1] : high_carry_clear, low_total[19:0]};

    always_ff @(posedge accumulator_clk) begin
        accumulator_q <= total;
    end

    // A copied word takes the adder on its way to the result register and
    // leaves the accumulator as it was
    logic [15:0] copy_q;

    always_ff @(posedge copy_clk) begin
        copy_q <= total[15:0];
    end


    // ========================================================================
    // Round, saturate and shift
    // ========================================================================

    // Arithmetic shift right by 15 to 22, one-hot in sum_shift_q, round half
    // to even on the bits shifted out, saturate to 16 bits. The guard, sticky
    // and range flags are formed for every shift from the accumulator itself
    // and selected beside the quotient, so that only the quotient select lies
    // in front of the increment. The magnitude for the slicer is formed
    // beside the rounding and not after it, as -(s + up) equals ~s + (1 - up),
    // so that only one carry chain lies in this stage.
    logic [15:0] quotient;
    logic        sign;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic        in_range;
    logic [15:0] rounded;
    logic [16:0] rounded_magnitude;

    assign sign = accumulator_q[39];

    always_comb begin
        quotient = '0;
        guard    = 1'b0;
        sticky   = 1'b0;
        in_range = 1'b0;
        for (int s = 0; s < 8; s++) begin
            logic [39:0] low_mask;
            logic [39:0] high_mask;
            logic        low_any;
            logic        high_same;
            low_mask  = (40'd1 << (14 + s)) - 40'd1;
            high_mask = ~((40'd1 << (30 + s)) - 40'd1);
            low_any   = |(accumulator_q & low_mask);
            high_same = ((accumulator_q & high_mask) == '0) | ((accumulator_q & high_mask) == high_mask);
            quotient  = quotient | ({16{sum_shift_q[s]}} & accumulator_q[15 + s +: 16]);
            guard     = guard | (sum_shift_q[s] & accumulator_q[14 + s]);
            sticky    = sticky | (sum_shift_q[s] & low_any);
            in_range  = in_range | (sum_shift_q[s] & high_same);
        end
        round_up = guard & (sticky | quotient[0]);

        if (!in_range) begin
            rounded           = sign ? 16'h8000 : 16'h7FFF;
            rounded_magnitude = sign ? 17'h08000 : 17'h07FFF;
        end else if (quotient == 16'h7FFF && round_up) begin
            rounded           = 16'h7FFF;
            rounded_magnitude = 17'h07FFF;
        end else begin
            rounded           = quotient + 16'(round_up);
            rounded_magnitude = {1'b0, quotient ^ {16{quotient[15]}}} + 17'(round_up ^ quotient[15]);
        end
    end

    // Result and magnitude registers
    logic [16:0] copy_magnitude;
    logic [15:0] result_next;
    logic [16:0] magnitude_next;
    logic [15:0] result_q;
    logic [16:0] magnitude_q;

    assign copy_magnitude = copy_q[15] ? 17'd0 - {1'b1, copy_q} : {1'b0, copy_q};
    assign result_next    = sum_copy_q ? copy_q : rounded;
    assign magnitude_next = sum_copy_q ? copy_magnitude : rounded_magnitude;

    always_ff @(posedge result_clk) begin
        result_q    <= result_next;
        magnitude_q <= magnitude_next;
    end

    assign result           = result_q;
    assign result_magnitude = magnitude_q;

    // ========================================================================
    // Kept accumulator
    // ========================================================================

    // S_LOAD reads the sum of the last finished entry, which the next
    // operation on the pair would overwrite slot by slot in accumulator_q
    logic        kept_clk;
    logic [39:0] kept_q;

    dfe_clock_gate u_gate_kept (
        .clk         (clk),
        .enable      (sum_valid_q & ~sum_copy_q),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
        kept_q <= accumulator_q;
    end

    assign accumulator = kept_q;

endmodule

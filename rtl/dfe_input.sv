// ============================================================================
// dfe_input.sv : sample intake, burst framing and derotation
// ============================================================================

module dfe_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [63:0] smp_data,
    input  logic [1:0]  smp_carrier,
    input  logic [2:0]  smp_slot,
    input  logic        smp_first,
    input  logic        smp_last,

    input  logic        fill_free,
    output logic        wr_en,
    output logic [7:0]  wr_addr,
    output logic [63:0] wr_data,
    output logic        burst_done,
    output logic [1:0]  burst_done_carrier,
    output logic [2:0]  burst_done_slot,
    output logic [2:0]  burst_done_scale,

    output logic        stat_drop
);

    localparam logic [7:0] LAST_WORD = 8'd155;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        take;
    logic [63:0] in_data;
    logic [1:0]  in_carrier;
    logic [2:0]  in_slot;
    logic        in_first;
    logic        in_last;

    assign take = smp_valid & smp_ready;

    always_ff @(posedge clk) begin
        if (take) begin
            in_data    <= smp_data;
            in_carrier <= smp_carrier;
            in_slot    <= smp_slot;
            in_first   <= smp_first;
            in_last    <= smp_last;
        end
    end

    // ------------------------------------------------------------------------
    // Step counter
    // ------------------------------------------------------------------------

    // Each word takes four steps, one per output component: I0, Q0, I1, Q1
    logic       running;
    logic [1:0] step;
    logic       frame;

    assign frame = running & (step == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 2'd0;
        end else if (take) begin
            running <= 1'b1;
            step    <= 2'd0;
        end else if (running) begin
            running <= (step != 2'd3);
            step    <= step + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Burst framing
    // ------------------------------------------------------------------------

    logic       in_burst;
    logic       closing;
    logic [7:0] count;
    logic [1:0] burst_tag_carrier;
    logic [2:0] burst_tag_slot;
    logic       tag_match;
    logic       at_last;
    logic       word_keep;
    logic       word_complete;
    logic       drop_old;
    logic       drop_new;
    logic       drop_extra;
    logic [7:0] word_index;

    assign tag_match = (in_carrier == burst_tag_carrier) & (in_slot == burst_tag_slot);
    assign at_last   = (count == LAST_WORD);

    // A first word always opens a burst, dropping any burst still open
    always_comb begin
        drop_old      = 1'b0;
        drop_new      = 1'b0;
        word_keep     = 1'b0;
        word_complete = 1'b0;
        word_index    = count;
        if (in_first) begin
            drop_old   = in_burst;
            drop_new   = in_last;
            word_keep  = ~in_last;
            word_index = 8'd0;
        end else if (in_burst) begin
            if (~tag_match | (in_last != at_last)) begin
                drop_new = 1'b1;
            end else begin
                word_keep     = 1'b1;
                word_complete = in_last;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
            count    <= 8'd0;
        end else if (frame) begin
            in_burst <= word_keep & ~word_complete;
            count    <= word_index + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (frame & in_first) begin
            burst_tag_carrier <= in_carrier;
            burst_tag_slot    <= in_slot;
        end
    end

    // Two bursts end in one word when a one-word burst cuts an open one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_drop  <= 1'b0;
            drop_extra <= 1'b0;
        end else begin
            stat_drop  <= (frame & (drop_old | drop_new)) | drop_extra;
            drop_extra <= frame & drop_old & drop_new;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A new burst needs a free buffer, and the buffer that the last complete
    // burst filled is handed over only when its last word has been written.
    logic closing_done;
    logic open_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
        end else if (frame & word_complete) begin
            closing <= 1'b1;
        end else if (closing_done) begin
            closing <= 1'b0;
        end
    end

    assign open_ok = in_burst | (fill_free & ~closing);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= ~take & open_ok & (~running | step[1]);
        end
    end

    // ------------------------------------------------------------------------
    // Word attributes
    // ------------------------------------------------------------------------

    logic       word_write;
    logic       word_last;
    logic [7:0] word_addr;
    logic [4:0] word_phase;
    logic [4:0] next_phase;
    logic [4:0] first_phase;

    // Phase index 3k mod 32 of sample k = 2n, so 6 steps per word
    assign first_phase = in_first ? 5'd0 : next_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write <= 1'b0;
            word_last  <= 1'b0;
        end else if (frame) begin
            word_write <= word_keep;
            word_last  <= word_complete;
        end
    end

    always_ff @(posedge clk) begin
        if (frame) begin
            word_addr  <= word_index;
            word_phase <= first_phase;
            next_phase <= first_phase + 5'd6;
        end
    end

    // ------------------------------------------------------------------------
    // Phase table
    // ------------------------------------------------------------------------

    logic [4:0]  phase;
    logic [15:0] cosine;
    logic [15:0] sine;

    // The later sample of a word is 3 phase steps on
    assign phase = (frame ? first_phase : word_phase) + (step[1] ? 5'd3 : 5'd0);

    always_comb begin
        case (phase)
            5'd0    : begin cosine = 16'h7FFF; sine = 16'h0000; end
            5'd1    : begin cosine = 16'h7D8A; sine = 16'h18F9; end
            5'd2    : begin cosine = 16'h7642; sine = 16'h30FC; end
            5'd3    : begin cosine = 16'h6A6E; sine = 16'h471D; end
            5'd4    : begin cosine = 16'h5A82; sine = 16'h5A82; end
            5'd5    : begin cosine = 16'h471D; sine = 16'h6A6E; end
            5'd6    : begin cosine = 16'h30FC; sine = 16'h7642; end
            5'd7    : begin cosine = 16'h18F9; sine = 16'h7D8A; end
            5'd8    : begin cosine = 16'h0000; sine = 16'h7FFF; end
            5'd9    : begin cosine = 16'hE707; sine = 16'h7D8A; end
            5'd10   : begin cosine = 16'hCF04; sine = 16'h7642; end
            5'd11   : begin cosine = 16'hB8E3; sine = 16'h6A6E; end
            5'd12   : begin cosine = 16'hA57E; sine = 16'h5A82; end
            5'd13   : begin cosine = 16'h9592; sine = 16'h471D; end
            5'd14   : begin cosine = 16'h89BE; sine = 16'h30FC; end
            5'd15   : begin cosine = 16'h8276; sine = 16'h18F9; end
            5'd16   : begin cosine = 16'h8000; sine = 16'h0000; end
            5'd17   : begin cosine = 16'h8276; sine = 16'hE707; end
            5'd18   : begin cosine = 16'h89BE; sine = 16'hCF04; end
            5'd19   : begin cosine = 16'h9592; sine = 16'hB8E3; end
            5'd20   : begin cosine = 16'hA57E; sine = 16'hA57E; end
            5'd21   : begin cosine = 16'hB8E3; sine = 16'h9592; end
            5'd22   : begin cosine = 16'hCF04; sine = 16'h89BE; end
            5'd23   : begin cosine = 16'hE707; sine = 16'h8276; end
            5'd24   : begin cosine = 16'h0000; sine = 16'h8000; end
            5'd25   : begin cosine = 16'h18F9; sine = 16'h8276; end
            5'd26   : begin cosine = 16'h30FC; sine = 16'h89BE; end
            5'd27   : begin cosine = 16'h471D; sine = 16'h9592; end
            5'd28   : begin cosine = 16'h5A82; sine = 16'hA57E; end
            5'd29   : begin cosine = 16'h6A6E; sine = 16'hB8E3; end
            5'd30   : begin cosine = 16'h7642; sine = 16'hCF04; end
            default : begin cosine = 16'h7D8A; sine = 16'hE707; end
        endcase
    end

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    // Steps 0 and 2 form I' = I*C + Q*S, steps 1 and 3 form Q' = Q*C - I*S
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [15:0] op_x;
    logic [15:0] op_y;
    logic [15:0] op_cosine;
    logic [15:0] op_sine;
    logic        op_negate;
    logic        op_valid;
    logic [1:0]  op_step;
    logic [9:0]  op_attr;

    assign sample_i = step[1] ? in_data[47:32] : in_data[15:0];
    assign sample_q = step[1] ? in_data[63:48] : in_data[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= running;
        end
    end

    always_ff @(posedge clk) begin
        if (running) begin
            op_x      <= step[0] ? sample_q : sample_i;
            op_y      <= step[0] ? sample_i : sample_q;
            op_cosine <= cosine;
            op_sine   <= sine;
            op_negate <= step[0];
            op_step   <= step;
        end
    end

    // The next word is framed before this one is written, so the write
    // attributes travel down the pipeline with the last component.
    always_ff @(posedge clk) begin
        if (running & (step == 2'd3)) begin
            op_attr <= {word_write, word_last, word_addr};
        end
    end

    // ------------------------------------------------------------------------
    // Partial products and carry-save tree
    // ------------------------------------------------------------------------

    // Bit 14 of the extra row offsets the sum by half an output step, so
    // that truncating at bit 15 rounds half up. Ties are pulled down to even
    // after the final add.
    localparam logic [33:0] ROUNDING = 34'h4000;

    logic [33:0] cosine_rows [9];
    logic [33:0] sine_rows   [9];
    logic [33:0] rows        [19];
    logic [33:0] tree_sum;
    logic [33:0] tree_carry;

    dfe_booth_rows #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (34)
    ) u_cosine_rows (
        .multiplicand (op_x),
        .multiplier   (op_cosine),
        .negate       (1'b0),
        .rows         (cosine_rows)
    );

    dfe_booth_rows #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (34)
    ) u_sine_rows (
        .multiplicand (op_y),
        .multiplier   (op_sine),
        .negate       (op_negate),
        .rows         (sine_rows)
    );

    always_comb begin
        for (int j = 0; j < 9; j++) begin
            rows[j]     = cosine_rows[j];
            rows[j + 9] = sine_rows[j];
        end
        rows[18] = ROUNDING;
    end

    dfe_csa_tree #(
        .WIDTH (34),
        .ROWS  (19)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    logic [33:0] save_sum;
    logic [33:0] save_carry;
    logic        save_valid;
    logic [1:0]  save_step;
    logic [9:0]  save_attr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            save_valid <= 1'b0;
        end else begin
            save_valid <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (op_valid) begin
            save_sum   <= tree_sum;
            save_carry <= tree_carry;
            save_step  <= op_step;
        end
    end

    always_ff @(posedge clk) begin
        if (op_valid & (op_step == 2'd3)) begin
            save_attr <= op_attr;
        end
    end

    // ------------------------------------------------------------------------
    // Lower half of the final add
    // ------------------------------------------------------------------------

    logic [17:0] low_total;
    logic [1:0]  low_top;
    logic        low_carry;
    logic        low_tie;
    logic [16:0] high_sum;
    logic [16:0] high_carry;
    logic        low_valid;
    logic [1:0]  low_step;
    logic [9:0]  low_attr;

    assign low_total = {1'b0, save_sum[16:0]} + {1'b0, save_carry[16:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
        end else begin
            low_valid <= save_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (save_valid) begin
            low_top    <= low_total[16:15];
            low_carry  <= low_total[17];
            low_tie    <= (low_total[14:0] == 15'd0);
            high_sum   <= save_sum[33:17];
            high_carry <= save_carry[33:17];
            low_step   <= save_step;
        end
    end

    always_ff @(posedge clk) begin
        if (save_valid & (save_step == 2'd3)) begin
            low_attr <= save_attr;
        end
    end

    // ------------------------------------------------------------------------
    // Upper half, round and saturate
    // ------------------------------------------------------------------------

    // The sum already carries +2^14, so truncating at bit 15 rounds half up.
    // An exact tie shows as zero low bits and is pulled down to even.
    logic [16:0] high_total;
    logic [15:0] quotient;
    logic        in_range;
    logic [15:0] component;

    assign high_total = high_sum + high_carry + {16'd0, low_carry};
    assign quotient   = {high_total[13:0], low_top[1], low_top[0] & ~low_tie};
    assign in_range   = (high_total[16:13] == 4'b0000) | (high_total[16:13] == 4'b1111);

    always_comb begin
        if (in_range) begin
            component = quotient;
        end else if (high_total[16]) begin
            component = 16'h8000;
        end else begin
            component = 16'h7FFF;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly and buffer write
    // ------------------------------------------------------------------------

    logic [63:0] assembled;
    logic        assembled_full;

    always_ff @(posedge clk) begin
        if (low_valid) begin
            case (low_step)
                2'd0    : assembled[15:0]  <= component;
                2'd1    : assembled[31:16] <= component;
                2'd2    : assembled[47:32] <= component;
                default : assembled[63:48] <= component;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembled_full <= 1'b0;
        end else begin
            assembled_full <= low_valid & (low_step == 2'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Burst scale
    // ------------------------------------------------------------------------

    // A half XORed with its sign has its highest set bit where the half
    // stops being a sign extension. The burst scale is the number of
    // leading zeros below the sign of the union of these over the burst, at
    // most 7, so that every half of the burst shifted left by it stays in
    // range. The union starts again with word 0 of each burst.
    localparam int SCALE_MAX = 7;

    logic [14:0] word_bits;
    logic [14:0] union_q;
    logic [14:0] burst_bits;

    always_comb begin
        word_bits = '0;
        for (int k = 0; k < 4; k++) begin
            word_bits = word_bits | (assembled[16*k +: 15] ^ {15{assembled[16*k+15]}});
        end
    end

    assign burst_bits = (low_attr[7:0] == 8'd0) ? word_bits : (union_q | word_bits);

    always_ff @(posedge clk) begin
        if (wr_en) begin
            union_q <= burst_bits;
        end
    end

    always_comb begin
        burst_done_scale = 3'(SCALE_MAX);
        for (int s = SCALE_MAX - 1; s >= 0; s--) begin
            if (burst_bits[14 - s]) begin
                burst_done_scale = 3'(s);
            end
        end
    end

    // A complete burst blocks the next first word until it is handed over,
    // so the burst tags are still those of the completing burst here.
    assign wr_en              = assembled_full & low_attr[9];
    assign wr_addr            = low_attr[7:0];
    assign wr_data            = assembled;
    assign burst_done         = assembled_full & low_attr[8];
    assign burst_done_carrier = burst_tag_carrier;
    assign burst_done_slot    = burst_tag_slot;
    assign closing_done       = burst_done;

endmodule

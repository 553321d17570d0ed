// ============================================================================
// dfe_sequencer.sv : microcode sequencer, burst control and I/O operations
// ============================================================================

module dfe_sequencer #(
    parameter int ADDRESS_BITS = 9,
    parameter int LINE_BITS    = 115
) (
    input  logic                    clk,
    input  logic                    rst_n,

    output logic [ADDRESS_BITS-1:0] rom_address,
    input  logic [LINE_BITS-1:0]    rom_word,

    input  logic                    burst_avail,
    input  logic [1:0]              burst_carrier,
    input  logic [2:0]              burst_slot,
    input  logic [2:0]              burst_scale,
    output logic                    burst_release,

    input  logic [15:0]             cfg_lambda,
    input  logic [21:0]             cfg_energy,
    input  logic [77:0]             cfg_train,
    input  logic                    cfg_loaded,
    output logic [15:0]             lambda,
    output logic [21:0]             energy,
    output logic [2:0]              scale,

    input  logic                    dec_space,
    output logic                    dec_push,
    output logic [15:0]             dec_push_data,
    output logic                    dec_push_first,
    output logic                    dec_push_last,

    output logic [3:0]              pair_issue,
    output logic                    scalar_issue,
    output logic                    recip_issue,
    output logic [3:0]              issue_op,
    output logic [35:0]             issue_fields,
    output logic [3:0]              scalar_op,
    output logic [35:0]             scalar_fields,
    output logic                    scalar_parity,
    output logic                    scalar_lane,
    output logic [5:0]              issue_start_high,
    output logic [6:0]              issue_align,
    output logic                    issue_parity,

    output logic                    sample_rd_en,
    output logic [7:0]              sample_rd_addr,
    output logic                    load,
    output logic                    load_zero,
    output logic                    load_forward,
    output logic [1:0]              load_ftf_mode,

    output logic                    slice,
    output logic                    slice_train,
    output logic [2:0]              slice_train_symbol,
    output logic                    slice_train_zero,
    output logic                    slice_ftf,
    output logic                    clear,
    output logic [2:0]              clear_mask,

    output logic                    bank_b_read_next,
    output logic [7:0]              bank_b_read_address_next,
    input  logic [10:0]             bank_b_word,
    output logic                    bank_b_write_next,
    output logic [7:0]              bank_b_write_address_next,
    output logic                    park_write,

    input  logic                    scalar_rescue_next,
    input  logic                    scalar_rescue_next_parity,
    input  logic                    recip_rescue_next,
    input  logic                    recip_rescue_next_parity,
    output logic                    stat_rescue
);

    // A line is fetched from the ROM in cycle F, decoded from the instruction
    // registers in cycle F + 1 and issued in cycle F + 2, its issue cycle T.
    // Control flow acts in the fetch cycle, so a jump costs no cycle. Unit
    // registers load at the end of the decode cycle, so that bank addresses
    // reach the macro pins in T. The scalar slot above the 64-bit word has
    // its own valid, condition and update parity through both stages.

    // ========================================================================
    // Codes and fields
    // ========================================================================

    localparam logic [2:0] UNIT_CONTROL = 3'd0;
    localparam logic [2:0] UNIT_SCALAR  = 3'd5;
    localparam logic [2:0] UNIT_RECIP   = 3'd6;
    localparam logic [2:0] UNIT_IO      = 3'd7;

    localparam logic [3:0] S_ABS2 = 4'd4;

    localparam logic [3:0] C_LOOP    = 4'd1;
    localparam logic [3:0] C_ENDLOOP = 4'd2;
    localparam logic [3:0] C_PASS    = 4'd3;
    localparam logic [3:0] C_WAITDEC = 4'd4;
    localparam logic [3:0] C_RELEASE = 4'd5;
    localparam logic [3:0] C_HALT    = 4'd6;

    localparam logic [3:0] IO_LOADWORD = 4'd0;
    localparam logic [3:0] IO_SLICE    = 4'd1;
    localparam logic [3:0] IO_CLEAR    = 4'd2;
    localparam logic [3:0] IO_PUSH     = 4'd3;
    localparam logic [3:0] IO_PARK     = 4'd4;

    localparam logic [1:0] PUSH_IF_ROOM = 2'd1;

    localparam logic [1:0] COND_NORMAL  = 2'd1;
    localparam logic [1:0] COND_RESCUED = 2'd2;

    localparam int         WORD_BITS      = 64;

    localparam logic [7:0] LAST_WORD      = 8'd155;
    localparam logic [6:0] LAST_DECISION  = 7'd115;
    localparam int         DRAIN_CYCLES   = 15;

    // ========================================================================
    // Burst state
    // ========================================================================

    logic       running_q;
    logic       halting;
    logic [3:0] drain_q;
    logic       start;

    assign start = ~running_q & (drain_q == 4'd0) & burst_avail & cfg_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            drain_q   <= 4'd0;
        end else begin
            if (start) begin
                running_q <= 1'b1;
            end else if (halting) begin
                running_q <= 1'b0;
                drain_q   <= 4'(DRAIN_CYCLES);
            end else if (drain_q != 4'd0) begin
                drain_q <= drain_q - 4'd1;
            end
        end
    end

    // The configuration and tags hold for the whole burst
    logic [77:0] train_q;
    logic [1:0]  carrier_q;
    logic [2:0]  slot_q;

    always_ff @(posedge clk) begin
        if (start) begin
            lambda    <= cfg_lambda;
            energy    <= cfg_energy;
            train_q   <= cfg_train;
            carrier_q <= burst_carrier;
            slot_q    <= burst_slot;
            scale     <= burst_scale;
        end
    end

    // ========================================================================
    // Fetch
    // ========================================================================

    logic [ADDRESS_BITS-1:0] pc_q;
    logic [3:0]              wait_q;
    logic                    hold_q;
    logic                    push_room;
    logic                    fetch;
    logic [WORD_BITS-1:0]    word;
    logic [50:0]             slot_word;
    logic [2:0]              unit;
    logic [3:0]              op;
    logic                    control;
    logic                    drained;

    logic [7:0]              count_q;
    logic [8:0]              n_q;
    logic                    in_loop_q;

    assign rom_address = pc_q;
    assign word        = rom_word[WORD_BITS-1:0];
    assign slot_word   = rom_word[LINE_BITS-1:WORD_BITS];
    assign unit        = word[47:45];
    assign op          = word[44:41];
    assign control     = unit == UNIT_CONTROL;
    assign fetch       = running_q & (wait_q == 4'd0) & ~(hold_q & ~push_room);
    assign halting     = fetch & control & (op == C_HALT);

    // Update of the word and suppression in the first and last kernel
    // iteration
    logic signed [9:0] fetch_update;
    logic              fetch_suppressed;

    assign fetch_update     = 10'(signed'({1'b0, n_q})) - {9'd0, word[36]};
    assign fetch_suppressed = ~control & in_loop_q
                            & ((word[36] & (n_q == 9'd0)) | (~word[36] & (n_q == {1'b0, count_q})));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pc_q      <= '0;
            wait_q    <= 4'd0;
            hold_q    <= 1'b0;
            count_q   <= 8'd0;
            n_q       <= 9'd0;
            in_loop_q <= 1'b0;
        end else if (start) begin
            pc_q      <= '0;
            wait_q    <= 4'd0;
            hold_q    <= 1'b0;
            n_q       <= 9'd0;
            in_loop_q <= 1'b0;
        end else if (fetch) begin
            pc_q   <= pc_q + 1'b1;
            wait_q <= word[40:37];
            hold_q <= control & (op == C_WAITDEC);
            if (control) begin
                case (op)
                    C_LOOP: begin
                        count_q   <= word[7:0];
                        n_q       <= 9'd0;
                        in_loop_q <= 1'b1;
                    end
                    C_ENDLOOP: begin
                        n_q <= n_q + 9'd1;
                        if (n_q + 9'd1 <= {1'b0, count_q} && !(word[0] && drained)) begin
                            pc_q <= word[8 +: ADDRESS_BITS];
                        end else begin
                            in_loop_q <= 1'b0;
                        end
                    end
                    C_PASS: begin
                        n_q <= 9'd0;
                    end
                    default: ;
                endcase
            end
        end else if (wait_q != 4'd0) begin
            wait_q <= wait_q - 4'd1;
        end
    end

    // Scalar slot: the upper word when it holds one, else a scalar or
    // reciprocal word in the lower half. Its STAGE suppression is its own.
    logic [2:0]  slot_unit;
    logic        slot_full;
    logic        lower_scalar;
    logic [50:0] scalar_word;
    logic        scalar_take;
    logic        scalar_suppressed;

    assign slot_unit         = slot_word[47:45];
    assign slot_full         = (slot_unit == UNIT_SCALAR) | (slot_unit == UNIT_RECIP);
    assign lower_scalar      = (unit == UNIT_SCALAR) | (unit == UNIT_RECIP);
    assign scalar_word       = slot_full ? slot_word : word[50:0];
    assign scalar_take       = slot_full | lower_scalar;
    assign scalar_suppressed = in_loop_q
                             & ((scalar_word[36] & (n_q == 9'd0))
                              | (~scalar_word[36] & (n_q == {1'b0, count_q})));

    // ========================================================================
    // Instruction registers (decode cycle)
    // ========================================================================

    // A push word is decoded at fetch, since its bank B read leaves the
    // sequencer in the issue cycle and runs to the far end of the lanes.
    // The scalar slot's word is held in registers of its own, with its
    // condition and update parity, loaded only when the line has such a
    // word, and placed at the scalar unit's register read. S_ABS2 reads its
    // one source through both ports, so its a index is put in the b field
    // here, ahead of the read. I/O words keep their own copy of the update
    // for the same reason.
    logic                    valid_q;
    logic                    scalar_valid_q;
    logic [3:0]              scalar_op_q;
    logic [35:0]             scalar_fields_q;
    logic [1:0]              scalar_cond_q;
    logic                    scalar_recip_q;
    logic                    scalar_parity_q;
    logic                    scalar_lane_q;
    logic signed [9:0]       io_update_q;
    logic                    push_word_q;
    logic                    push_if_room_q;
    logic [WORD_BITS-1:41]   ir_high_q;
    logic [35:0]             ir_q;
    logic signed [9:0]       update_q;
    logic                    next_parity_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q        <= 1'b0;
            scalar_valid_q <= 1'b0;
        end else begin
            valid_q        <= fetch & ~fetch_suppressed & ~halting;
            scalar_valid_q <= fetch & scalar_take & ~scalar_suppressed;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            ir_high_q <= word[WORD_BITS-1:41];
            ir_q      <= word[35:0];
            update_q <= fetch_update;
            next_parity_q <= ~n_q[0];
            push_word_q <= (unit == UNIT_IO) & (op == IO_PUSH);
            push_if_room_q <= word[1:0] == PUSH_IF_ROOM;
        end
        if (fetch && scalar_take) begin
            scalar_op_q     <= scalar_word[44:41];
            scalar_fields_q <= scalar_word[35:0];
            scalar_cond_q   <= scalar_word[49:48];
            scalar_recip_q  <= scalar_word[47:45] == UNIT_RECIP;
            scalar_parity_q <= n_q[0] ^ scalar_word[36];
            scalar_lane_q   <= scalar_word[50];
            if (scalar_word[47:45] == UNIT_SCALAR && scalar_word[44:41] == S_ABS2) begin
                scalar_fields_q[25:21] <= scalar_word[30:26];
            end
        end
        if (fetch && unit == UNIT_IO) begin
            io_update_q <= fetch_update;
        end
    end

    logic [2:0] ir_unit;
    logic [3:0] ir_op;
    logic       parity;

    assign ir_unit = ir_high_q[47:45];
    assign ir_op   = ir_high_q[44:41];
    assign parity  = update_q[0];

    // ========================================================================
    // Rescue flags
    // ========================================================================

    // rescue_q[p] as seen by a word issued in this cycle. Sets land at the
    // end of the cycle in which the scalar or reciprocal unit raises them,
    // after the clears of a C_ENDLOOP or C_PASS issued in this cycle. Both
    // units announce a set one cycle ahead, and it is registered here, so
    // that the issue decision does not wait on a wire from either unit.
    logic [1:0] rescue_q;
    logic [1:0] rescue_clear;
    logic [1:0] rescue_ahead;
    logic [1:0] rescue_set;
    logic [1:0] rescue_next;
    logic [1:0] clear_next_q;

    always_comb begin
        rescue_ahead = 2'b00;
        if (scalar_rescue_next) begin
            rescue_ahead[scalar_rescue_next_parity] = 1'b1;
        end
        if (recip_rescue_next) begin
            rescue_ahead[recip_rescue_next_parity] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rescue_set <= 2'b00;
        end else begin
            rescue_set <= rescue_ahead;
        end
    end

    assign rescue_clear = clear_next_q;
    assign rescue_next  = (rescue_q & ~rescue_clear) | rescue_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rescue_q    <= 2'b00;
            stat_rescue <= 1'b0;
        end else if (start) begin
            rescue_q    <= 2'b00;
            stat_rescue <= 1'b0;
        end else begin
            rescue_q    <= rescue_next;
            stat_rescue <= |(rescue_set & ~(rescue_q & ~rescue_clear));
        end
    end

    // ========================================================================
    // Decode
    // ========================================================================

    logic active;

    always_comb begin
        active = valid_q;
        if (ir_high_q[49:48] == COND_NORMAL && rescue_next[parity]) begin
            active = 1'b0;
        end
        if (ir_high_q[49:48] == COND_RESCUED && !rescue_next[parity]) begin
            active = 1'b0;
        end
    end

    always_comb begin
        pair_issue = 4'd0;
        if (active && ir_unit >= 3'd1 && ir_unit <= 3'd4) begin
            pair_issue[ir_unit[1:0] - 2'd1] = 1'b1;
        end
    end

    logic scalar_active;

    always_comb begin
        scalar_active = scalar_valid_q;
        if (scalar_cond_q == COND_NORMAL && rescue_next[scalar_parity_q]) begin
            scalar_active = 1'b0;
        end
        if (scalar_cond_q == COND_RESCUED && !rescue_next[scalar_parity_q]) begin
            scalar_active = 1'b0;
        end
    end

    assign scalar_issue     = scalar_active & ~scalar_recip_q;
    assign recip_issue      = scalar_active & scalar_recip_q;
    assign scalar_parity    = scalar_parity_q;
    assign scalar_lane      = scalar_lane_q;
    assign issue_op         = ir_op;
    assign issue_fields     = ir_q[35:0];
    assign scalar_op        = scalar_op_q;
    assign scalar_fields    = scalar_fields_q;
    assign issue_start_high = ir_high_q[55:50];
    assign issue_align      = ir_high_q[62:56];
    assign issue_parity     = parity;

    logic control_active;
    logic io_active;

    assign control_active = active & (ir_unit == UNIT_CONTROL);
    assign io_active      = active & (ir_unit == UNIT_IO);

    // ========================================================================
    // Pass registers and I/O counters
    // ========================================================================

    logic       forward_q;
    logic [7:0] word_pointer_q;
    logic [4:0] training_count_q;
    logic [4:0] training_index_q;
    logic [6:0] park_index_q;
    logic [6:0] published_q;
    logic [6:0] output_count_q;
    logic       park_publish_q;

    logic       do_load;
    logic       do_push;
    logic       do_park;
    logic       training;

    assign training = io_update_q < 10'(signed'({1'b0, training_count_q}));
    assign do_load  = io_active & (ir_op == IO_LOADWORD);
    assign do_push  = active & push_word_q & (output_count_q < published_q)
                    & (push_room | ~push_if_room_q);
    assign do_park  = io_active & (ir_op == IO_PARK) & ~training;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_q        <= 1'b0;
            word_pointer_q   <= 8'd0;
            training_count_q <= 5'd0;
            training_index_q <= 5'd0;
            park_index_q     <= 7'd0;
            published_q      <= 7'd0;
            output_count_q   <= 7'd0;
            park_publish_q   <= 1'b0;
        end else if (start) begin
            published_q    <= 7'd0;
            output_count_q <= 7'd0;
            park_publish_q <= 1'b0;
        end else begin
            park_publish_q <= do_park & forward_q;
            if (park_publish_q) begin
                published_q <= published_q + 7'd1;
            end
            if (control_active && ir_op == C_PASS) begin
                forward_q        <= ir_q[0];
                word_pointer_q   <= ir_q[8:1];
                training_count_q <= ir_q[13:9];
                training_index_q <= ir_q[18:14];
                park_index_q     <= ir_q[25:19];
                published_q      <= ir_q[32:26];
            end
            if (do_load) begin
                word_pointer_q <= forward_q ? word_pointer_q + 8'd1 : word_pointer_q - 8'd1;
            end
            if (do_push) begin
                output_count_q <= output_count_q + 7'd1;
            end
        end
    end

    // A C_ENDLOOP acts at fetch, while the word before it is in decode, so
    // a push in decode and a park that publishes in this cycle are counted
    // as if the loop ended in its issue cycle
    logic [6:0] published_soon;
    logic       pushed_all;
    logic       pushed_all_but_one;

    assign published_soon     = published_q + {6'd0, park_publish_q};
    assign pushed_all         = output_count_q >= published_soon;
    assign pushed_all_but_one = output_count_q + 7'd1 >= published_soon;
    assign drained            = pushed_all | (do_push & pushed_all_but_one);

    // ========================================================================
    // Issue-cycle registers
    // ========================================================================

    logic [3:0] region;
    logic [1:0] ftf_mode;
    logic [2:0] mask;

    assign region   = ir_q[8:5];
    assign ftf_mode = ir_q[1:0];
    assign mask     = ir_q[4:2];

    // Training point T[TI + d m], the zero point above 25. The index is
    // formed as an I/O word is fetched, with both values of its update
    // ready before the ROM bit that picks one, so that the issue cycle holds
    // only the symbol select. A C_PASS issued in that fetch cycle is read
    // from the instruction register, as its pass registers load only at the
    // end of the cycle.
    logic       pass_issue;
    logic       index_forward;
    logic [4:0] index_base;
    logic [4:0] index_plus;
    logic [4:0] index_plus_less;
    logic [4:0] index_minus;
    logic [4:0] index_minus_more;
    logic [4:0] fetch_train_index;
    logic [4:0] train_index_q;

    assign pass_issue       = control_active & (ir_op == C_PASS);
    assign index_forward    = pass_issue ? ir_q[0] : forward_q;
    assign index_base       = pass_issue ? ir_q[18:14] : training_index_q;
    assign index_plus       = index_base + n_q[4:0];
    assign index_plus_less  = index_base + n_q[4:0] - 5'd1;
    assign index_minus      = index_base - n_q[4:0];
    assign index_minus_more = index_base - n_q[4:0] + 5'd1;

    always_comb begin
        if (index_forward) begin
            fetch_train_index = word[36] ? index_plus_less : index_plus;
        end else begin
            fetch_train_index = word[36] ? index_minus_more : index_minus;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch && unit == UNIT_IO) begin
            train_index_q <= fetch_train_index;
        end
    end

    logic [2:0] train_symbol;
    logic       train_zero;

    always_comb begin
        train_symbol = 3'd0;
        train_zero   = train_index_q > 5'd25;
        for (int k = 0; k < 26; k++) begin
            if (train_index_q == 5'(k)) begin
                train_symbol = train_q[3*k +: 3];
            end
        end
    end

    // Park address {REGION, 0} + PX + d (m - TC)
    logic [7:0] park_address;

    always_comb begin
        logic [7:0] offset;
        offset       = io_update_q[7:0] - {3'd0, training_count_q};
        park_address = {region, 4'd0} + {1'b0, park_index_q} + (forward_q ? offset : -offset);
    end

    logic       release_q;
    logic       park_q;
    logic [7:0] park_address_q;
    logic [2:0] push_q;
    logic [2:0] push_first_q;
    logic [2:0] push_last_q;
    logic [2:0] load_q;
    logic [2:0] load_zero_q;
    logic [2:0] load_forward_q;
    logic [1:0] load_ftf_q [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_q     <= 1'b0;
            clear_next_q  <= 2'b00;
            sample_rd_en  <= 1'b0;
            load_q        <= 3'b000;
            slice         <= 1'b0;
            clear         <= 1'b0;
            park_q        <= 1'b0;
            park_write    <= 1'b0;
            push_q        <= 3'b000;
            dec_push      <= 1'b0;
        end else begin
            release_q    <= control_active & (ir_op == C_RELEASE);
            clear_next_q <= 2'b00;
            if (control_active && ir_op == C_PASS) begin
                clear_next_q <= 2'b11;
            end
            if (control_active && ir_op == C_ENDLOOP) begin
                clear_next_q[next_parity_q] <= 1'b1;
            end
            sample_rd_en <= do_load & (word_pointer_q <= LAST_WORD);
            load_q       <= {load_q[1:0], do_load};
            slice        <= io_active & (ir_op == IO_SLICE);
            clear        <= io_active & (ir_op == IO_CLEAR);
            park_q       <= do_park;
            park_write   <= park_q;
            push_q       <= {push_q[1:0], do_push};
            dec_push     <= push_q[2];
        end
    end

    always_ff @(posedge clk) begin
        if (do_load) begin
            sample_rd_addr <= word_pointer_q;
        end
        load_zero_q    <= {load_zero_q[1:0], word_pointer_q > LAST_WORD};
        load_forward_q <= {load_forward_q[1:0], forward_q};
        load_ftf_q[0]  <= ftf_mode;
        load_ftf_q[1]  <= load_ftf_q[0];
        load_ftf_q[2]  <= load_ftf_q[1];
        if (io_active) begin
            slice_train        <= training;
            slice_train_symbol <= train_symbol;
            slice_train_zero   <= train_zero;
            slice_ftf          <= ftf_mode == 2'd1;
            clear_mask         <= mask;
            park_address_q     <= park_address;
        end
        push_first_q <= {push_first_q[1:0], output_count_q == 7'd0};
        push_last_q  <= {push_last_q[1:0], output_count_q == LAST_DECISION};
        if (push_q[2]) begin
            dec_push_data  <= {slot_q, carrier_q, bank_b_word};
            dec_push_first <= push_first_q[2];
            dec_push_last  <= push_last_q[2];
        end
    end

    // Lines shift when the burst word arrives, two cycles after the read
    assign load          = load_q[2];
    assign load_zero     = load_zero_q[2];
    assign load_forward  = load_forward_q[2];
    assign load_ftf_mode = load_ftf_q[2];
    assign burst_release = release_q;

    // C_WAITDEC also waits until every earlier push has reached the output,
    // because dec_space shows a push only in the cycle after dec_push. With
    // the three-cycle push latency, a held word could otherwise see room
    // that an earlier push in flight is about to take. A push that waits for
    // no room tests the same condition in its decode cycle.
    assign push_room = dec_space & ~(|push_q) & ~dec_push;

    // Bank B: the push reads in the issue cycle, the park writes one later
    assign bank_b_read_next          = do_push;
    assign bank_b_read_address_next  = {region, 4'd0} + {1'b0, output_count_q};
    assign bank_b_write_next         = park_q;
    assign bank_b_write_address_next = park_address_q;

    // ========================================================================
    // Checks
    // ========================================================================

    // The reliability lands two cycles after IO_SLICE, so a park must not
    // follow its slice directly
    logic slice_before_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_before_q <= 1'b0;
        end else begin
            slice_before_q <= slice;
        end
    end

    always_ff @(posedge clk) begin
        if (park_q) begin
            assert (!slice_before_q);
        end
        if (dec_push) begin
            assert (dec_space);
        end
        if (valid_q && ir_unit == UNIT_CONTROL) begin
            assert (ir_op <= C_HALT);
            assert (ir_high_q[49:48] == 2'd0);
        end
        if (fetch) begin
            assert (slot_full || slot_word == 50'd0);
            assert (!(slot_full && lower_scalar));
            assert (!(slot_full && control && op == C_ENDLOOP));
            assert (!(slot_full && scalar_word[40:37] != 4'd0));
        end
    end

endmodule

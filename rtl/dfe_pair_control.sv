// ============================================================================
// dfe_pair_control.sv : address generator and lane control of one pair
// ============================================================================

module dfe_pair_control #(
    parameter logic [1:0] PAIR = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        issue,
    input  logic [2:0]  issue_op,
    input  logic [35:0] issue_fields,
    input  logic [5:0]  issue_start_high,
    input  logic [6:0]  issue_align,
    input  logic        issue_parity,

    input  logic [6:0]  block_exponent [2],
    input  logic [31:0] lane_scalar [16],
    input  logic [2:0]  lane_exponent [16],

    output logic        home_read_next,
    output logic [7:0]  home_address_next,
    output logic        network_read_next,
    output logic [1:0]  network_bank_next,
    output logic [7:0]  network_address_next,
    output logic        write_next,
    output logic [7:0]  write_address_next,

    output logic [4:0]  regressor_address,
    input  logic [31:0] regressor_entry,

    output logic        network_load,
    output logic [1:0]  network_source,
    output logic [3:0]  network_shift,
    output logic        home_load,

    output logic [31:0] scalar_a,
    output logic [31:0] scalar_b,
    output logic [31:0] regressor_word,

    output logic        multiplier_load,
    output logic [5:0]  multiplier_select,

    output logic        stage_valid,
    output logic [3:0]  multiplicand_select,
    output logic [1:0]  product_negate,
    output logic [1:0]  preload_enable,
    output logic [9:0]  preload_amount,
    output logic [1:0]  preload_negate,
    output logic        accumulate_start,
    output logic        accumulate_last,
    output logic [2:0]  result_shift,
    output logic [1:0]  copy,
    output logic [1:0]  copy_from_multiplier,

    output logic        busy,
    output logic        dot_last_read
);

    // ========================================================================
    // Codes
    // ========================================================================

    localparam logic [2:0] V_DOT  = 3'd0;
    localparam logic [2:0] V_AXPY = 3'd1;
    localparam logic [2:0] V_GAIN = 3'd2;
    localparam logic [2:0] V_FILL = 3'd3;
    localparam logic [2:0] V_MOVE = 3'd4;

    // Lane multiplicand: network register halves or zero
    localparam logic [1:0] FROM_NETWORK_I = 2'd0;
    localparam logic [1:0] FROM_NETWORK_Q = 2'd1;
    localparam logic [1:0] FROM_ZERO      = 2'd2;

    // Lane multiplier: scalar and regressor halves
    localparam logic [2:0] SCALAR_A_I  = 3'd0;
    localparam logic [2:0] SCALAR_A_Q  = 3'd1;
    localparam logic [2:0] SCALAR_B_I  = 3'd2;
    localparam logic [2:0] SCALAR_B_Q  = 3'd3;
    localparam logic [2:0] REGRESSOR_I = 3'd4;
    localparam logic [2:0] REGRESSOR_Q = 3'd5;

    // ========================================================================
    // Word fields
    // ========================================================================

    logic [3:0] word_length;
    logic [4:0] word_read;
    logic [4:0] word_write;
    logic       word_write_offset;
    logic [1:0] word_network_bank;
    logic [4:0] word_network;
    logic [3:0] word_scalar_a;
    logic [3:0] word_scalar_b;
    logic [1:0] word_conjugate;
    logic [1:0] word_preload;
    logic       word_flip;

    assign word_length       = issue_fields[35:32];
    assign word_read         = issue_fields[31:27];
    assign word_write        = issue_fields[26:22];
    assign word_write_offset = issue_fields[21];
    assign word_network_bank = issue_fields[20:19];
    assign word_network      = issue_fields[18:14];
    assign word_scalar_a     = {issue_fields[3], issue_fields[13:11]};
    assign word_scalar_b     = {issue_fields[4], issue_fields[10:8]};
    assign word_conjugate    = issue_fields[7:6];
    assign word_preload      = issue_fields[2:1];
    assign word_flip         = issue_fields[0] & issue_parity;

    // Formats: the home and network alignments, and the result shift above
    // 15, which is the home alignment unless OUT15 is set
    logic [2:0] word_home_align;
    logic [2:0] word_network_align;
    logic [2:0] word_result_shift;

    assign word_home_align    = issue_align[2:0];
    assign word_network_align = issue_align[5:3];
    assign word_result_shift  = issue_align[6] ? 3'd0 : issue_align[2:0];

    // Start indices: the word's start bit below three more from the high
    // fields of the wider ROM word
    logic [3:0] word_home_start;
    logic [3:0] word_network_start;

    assign word_home_start    = {issue_start_high[2:0], word_read[0]};
    assign word_network_start = (issue_op == V_DOT) ? word_network[3:0]
                              : {issue_start_high[5:3], word_network[0]};

    // ========================================================================
    // Operation registers
    // ========================================================================

    // Loaded in the decode cycle, so that they hold the operation from its
    // issue cycle T onwards. Region LSBs are already flipped by the parity.
    logic       active_q;
    logic       first_q;
    logic [2:0] op_q;
    logic [3:0] length_q;
    logic [3:0] entry_q;
    logic [1:0] slot_q;
    logic [3:0] home_region_q;
    logic [3:0] home_index_q;
    logic [3:0] write_region_q;
    logic       no_write_q;
    logic       write_offset_q;
    logic [1:0] network_bank_q;
    logic [3:0] network_region_q;
    logic [3:0] network_index_q;
    logic       regressor_line_q;
    logic [3:0] scalar_a_select_q;
    logic [3:0] scalar_b_select_q;
    logic       conjugate_home_q;
    logic       conjugate_network_q;
    logic [2:0] home_align_q;
    logic [2:0] network_align_q;
    logic [2:0] result_shift_q;
    logic [1:0] preload_q;
    logic       parity_q;

    // Slots per entry and the end of an entry
    function automatic logic [1:0] last_slot(logic [2:0] op);
        case (op)
            V_DOT, V_AXPY: return 2'd1;
            V_GAIN:        return 2'd3;
            default:       return 2'd0;
        endcase
    endfunction

    logic       entry_end;
    logic       operation_end;

    assign entry_end     = slot_q == last_slot(op_q);
    assign operation_end = entry_end & (entry_q == length_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            first_q  <= 1'b0;
        end else begin
            active_q <= issue | (active_q & ~operation_end);
            first_q  <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            op_q                <= issue_op;
            length_q            <= word_length;
            entry_q             <= 4'd0;
            slot_q              <= 2'd0;
            home_region_q       <= {word_read[4:2], word_read[1] ^ word_flip};
            home_index_q        <= word_home_start;
            write_region_q      <= {word_write[4:2], word_write[1] ^ word_flip};
            no_write_q          <= word_write[0];
            write_offset_q      <= word_write_offset;
            network_bank_q      <= word_network_bank;
            network_region_q    <= {word_network[4:2], word_network[1] ^ word_flip};
            network_index_q     <= word_network_start;
            regressor_line_q    <= word_network[4];
            scalar_a_select_q   <= word_scalar_a;
            scalar_b_select_q   <= word_scalar_b;
            conjugate_home_q    <= word_conjugate[1];
            conjugate_network_q <= word_conjugate[0];
            home_align_q        <= word_home_align;
            network_align_q     <= word_network_align;
            result_shift_q      <= word_result_shift;
            preload_q           <= word_preload;
            parity_q            <= issue_parity;
        end else if (active_q) begin
            if (entry_end) begin
                slot_q          <= 2'd0;
                entry_q         <= entry_q + 4'd1;
                home_index_q    <= home_index_q + 4'd1;
                network_index_q <= network_index_q + 4'd1;
            end else begin
                slot_q <= slot_q + 2'd1;
            end
        end
    end

    assign busy = active_q & ~operation_end;

    // Last home read of a V_DOT on the equalizer regressor (line 0), which
    // starts the decision loop on pair W
    assign dot_last_read = active_q & (op_q == V_DOT) & (slot_q == 2'd0) & (entry_q == length_q)
                         & ~regressor_line_q;

    // ========================================================================
    // Bank read requests for the next cycle
    // ========================================================================

    // The request comes from the word itself in the decode cycle and from
    // the operation registers after that, so that every address reaches the
    // macro pins in the cycle the schedule gives it
    logic       next_active;
    logic [2:0] next_op;
    logic [1:0] next_slot;
    logic [3:0] next_home_region;
    logic [3:0] next_home_index;
    logic [1:0] next_network_bank;
    logic [3:0] next_network_region;
    logic [3:0] next_network_index;
    logic [1:0] next_preload;

    always_comb begin
        if (issue) begin
            next_active         = 1'b1;
            next_op             = issue_op;
            next_preload        = word_preload;
            next_slot           = 2'd0;
            next_home_region    = {word_read[4:2], word_read[1] ^ word_flip};
            next_home_index     = word_home_start;
            next_network_bank   = word_network_bank;
            next_network_region = {word_network[4:2], word_network[1] ^ word_flip};
            next_network_index  = word_network_start;
        end else begin
            next_active         = active_q & ~operation_end;
            next_op             = op_q;
            next_preload        = preload_q;
            next_slot           = entry_end ? 2'd0 : slot_q + 2'd1;
            next_home_region    = home_region_q;
            next_home_index     = entry_end ? home_index_q + 4'd1 : home_index_q;
            next_network_bank   = network_bank_q;
            next_network_region = network_region_q;
            next_network_index  = entry_end ? network_index_q + 4'd1 : network_index_q;
        end
    end

    always_comb begin
        home_read_next       = 1'b0;
        network_read_next    = 1'b0;
        network_bank_next    = next_network_bank;
        home_address_next    = {next_home_region, next_home_index};
        network_address_next = {next_network_region, next_network_index};
        if (next_active) begin
            case (next_op)
                V_DOT, V_MOVE: begin
                    home_read_next = next_slot == 2'd0;
                end
                V_AXPY: begin
                    home_read_next    = next_slot == 2'd0;
                    network_read_next = next_slot == 2'd0;
                end
                // A zero preload reads no home word, which leaves port A
                // of the home bank to the network reads of other pairs
                V_GAIN: begin
                    home_read_next    = (next_slot == 2'd0) & (next_preload != 2'd0);
                    network_read_next = (next_slot == 2'd0) | (next_slot == 2'd2);
                    if (next_slot == 2'd2) begin
                        network_bank_next = next_network_bank ^ 2'd1;
                    end
                end
                default: ;
            endcase
        end
    end

    // ========================================================================
    // Scalars and block exponent, sampled in the issue cycle
    // ========================================================================

    // The sampled copy moves to the active copy one cycle later, just before
    // the first multiplier load, because the previous operation on the pair
    // still loads from the active copy in that cycle. The product alignment
    // for the network register goes the same way, as V_AXPY adds the
    // exponent of L[SA] to it. The
    // exponent is sampled as it is and added on the way to the active copy,
    // so that the sample takes the scalars' path and no more.
    logic        scalar_clk;
    logic        active_clk;
    logic [31:0] sampled_a_q;
    logic [31:0] sampled_b_q;
    logic [2:0]  sampled_alignment_q;
    logic [2:0]  sampled_exponent_q;
    logic [31:0] active_a_q;
    logic [31:0] active_b_q;
    logic [3:0]  active_shift_q;
    logic [2:0]  product_alignment;
    logic        second_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_q <= 1'b0;
        end else begin
            second_q <= first_q;
        end
    end

    dfe_clock_gate u_gate_sample (
        .clk         (clk),
        .enable      (first_q),
        .test_enable (scan_en),
        .gated_clk   (scalar_clk)
    );

    dfe_clock_gate u_gate_active (
        .clk         (clk),
        .enable      (second_q),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_comb begin
        case (op_q)
            V_DOT:          product_alignment = home_align_q;
            V_AXPY, V_GAIN: product_alignment = network_align_q;
            default:        product_alignment = 3'd0;
        endcase
    end

    always_ff @(posedge scalar_clk) begin
        sampled_a_q         <= lane_scalar[scalar_a_select_q];
        sampled_b_q         <= lane_scalar[scalar_b_select_q];
        sampled_alignment_q <= product_alignment;
        sampled_exponent_q  <= lane_exponent[scalar_a_select_q] & {3{op_q == V_AXPY}};
    end

    always_ff @(posedge active_clk) begin
        active_a_q     <= sampled_a_q;
        active_b_q     <= sampled_b_q;
        active_shift_q <= {1'b0, sampled_alignment_q} + {1'b0, sampled_exponent_q};
    end

    assign scalar_a           = active_a_q;
    assign scalar_b           = active_b_q;
    assign network_shift = active_shift_q;

    // Preload shift: 15 plus the home alignment, moved by the block exponent
    // change for PRE = 2, zero below 0 and 23 above
    logic signed [8:0] exponent_change;
    logic signed [9:0] shift_sum;
    logic              sampled_enable;
    logic [4:0]        sampled_amount;
    logic              preload_enable_q;
    logic [4:0]        preload_amount_q;
    logic              slot_preload_enable;
    logic [4:0]        slot_preload_amount;

    always_comb begin
        exponent_change = 9'(signed'(block_exponent[parity_q])) - 9'(signed'(block_exponent[~parity_q]));
        shift_sum       = 10'sd15 + 10'(home_align_q);
        if (preload_q == 2'd2) begin
            shift_sum = shift_sum + 10'(exponent_change);
        end
        sampled_enable = (preload_q == 2'd1) | ((preload_q == 2'd2) & (shift_sum >= 10'sd0));
        if (shift_sum > 10'sd23) begin
            sampled_amount = 5'd23;
        end else begin
            sampled_amount = shift_sum[4:0];
        end
    end

    always_ff @(posedge clk) begin
        if (first_q) begin
            preload_enable_q <= sampled_enable;
            preload_amount_q <= sampled_amount;
        end
    end

    assign slot_preload_enable = first_q ? sampled_enable : preload_enable_q;
    assign slot_preload_amount = first_q ? sampled_amount : preload_amount_q;

    // ========================================================================
    // Regressor
    // ========================================================================

    // Entry j is sampled in its read cycle. Its Q half is needed once more
    // after the next entry has been sampled, so it is held one cycle longer.
    logic        regressor_clk;
    logic        regressor_sample;
    logic [1:0]  regressor_hold_q;
    logic [31:0] regressor_q;
    logic [15:0] regressor_late_q;

    // The regressor's read port takes its index from a copy of the network
    // index register. The pair's control sits in the lane channel and the
    // regressor south of the middle SRAM row, and the index decode fans out
    // to every entry of the port's multiplexer, so from the index register
    // itself the address crossed the row and then the decode tree on each
    // entry's path (run clean12: 25 of the 39 endpoints that missed setup
    // after the second ECO pass ran from network_index_q to regressor_q).
    // The copy takes the original's next value in every cycle, without an
    // enable of its own, so that synthesis does not merge the two, and it
    // equals the original from the first issue onwards. The line bit is not
    // copied: synthesis merged such a copy with regressor_line_q, and no
    // failing path started there.
    logic [3:0] regressor_index_q;

    always_ff @(posedge clk) begin
        if (issue) begin
            regressor_index_q <= word_network_start;
        end else if (active_q && entry_end) begin
            regressor_index_q <= network_index_q + 4'd1;
        end else begin
            regressor_index_q <= network_index_q;
        end
    end

    assign regressor_address = {regressor_line_q, regressor_index_q};
    assign regressor_sample  = active_q & (op_q == V_DOT) & (slot_q == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regressor_hold_q <= 2'b00;
        end else begin
            regressor_hold_q <= {regressor_hold_q[0], regressor_sample};
        end
    end

    dfe_clock_gate u_gate_regressor (
        .clk         (clk),
        .enable      (regressor_sample | regressor_hold_q[1]),
        .test_enable (scan_en),
        .gated_clk   (regressor_clk)
    );

    always_ff @(posedge regressor_clk) begin
        if (regressor_sample) begin
            regressor_q <= regressor_entry;
        end
        if (regressor_hold_q[1]) begin
            regressor_late_q <= regressor_q[31:16];
        end
    end

    assign regressor_word = {regressor_late_q, regressor_q[15:0]};

    // ========================================================================
    // Slot decode
    // ========================================================================

    // Controls of the slot in progress, later delayed to the cycles in which
    // the lanes use them: two cycles for the network, home and multiplier
    // loads, three for the multiply stage and five for the write request.
    typedef struct packed {
        logic       network_load;
        logic [1:0] network_source;
        logic       home_load;
        logic       multiplier_load;
        logic [2:0] multiplier_real;
        logic [2:0] multiplier_imaginary;
    } load_controls_t;

    typedef struct packed {
        logic       valid;
        logic [1:0] multiplicand_real;
        logic [1:0] multiplicand_imaginary;
        logic       negate_real;
        logic       negate_imaginary;
        logic       preload_enable;
        logic [4:0] preload_amount;
        logic       preload_negate;
        logic       start;
        logic       last;
        logic [2:0] result_shift;
        logic       copy;
        logic       copy_from_multiplier;
    } stage_controls_t;

    typedef struct packed {
        logic       write;
        logic [7:0] address;
    } write_controls_t;

    load_controls_t  slot_load;
    stage_controls_t slot_stage;
    write_controls_t slot_write;

    always_comb begin
        logic network_sign;
        logic both_signs;
        network_sign = conjugate_network_q;
        both_signs   = ~(conjugate_home_q ^ conjugate_network_q);

        slot_load  = '0;
        slot_stage = '0;
        slot_write = '0;

        slot_load.network_source = network_bank_q;
        slot_stage.result_shift  = result_shift_q;

        slot_write.address = {write_region_q, home_index_q + {3'd0, write_offset_q}};
        slot_write.write   = active_q & entry_end & ~no_write_q & (op_q != V_DOT);

        if (active_q) begin
            case (op_q)
                V_DOT: begin
                    slot_load.multiplier_load = 1'b1;
                    slot_stage.valid          = 1'b1;
                    slot_load.network_source  = PAIR;
                    if (slot_q == 2'd0) begin
                        slot_load.network_load            = 1'b1;
                        slot_load.multiplier_real         = REGRESSOR_I;
                        slot_load.multiplier_imaginary    = REGRESSOR_I;
                        slot_stage.multiplicand_real      = FROM_NETWORK_I;
                        slot_stage.multiplicand_imaginary = FROM_NETWORK_Q;
                        slot_stage.negate_imaginary       = conjugate_home_q;
                        slot_stage.start                  = entry_q == 4'd0;
                    end else begin
                        slot_load.multiplier_real         = REGRESSOR_Q;
                        slot_load.multiplier_imaginary    = REGRESSOR_Q;
                        slot_stage.multiplicand_real      = FROM_NETWORK_Q;
                        slot_stage.multiplicand_imaginary = FROM_NETWORK_I;
                        slot_stage.negate_real            = both_signs;
                        slot_stage.negate_imaginary       = network_sign;
                        slot_stage.last                   = entry_q == length_q;
                    end
                end

                V_AXPY, V_GAIN: begin
                    slot_load.multiplier_load = 1'b1;
                    slot_stage.valid          = 1'b1;
                    if (!slot_q[0]) begin
                        slot_load.network_load            = 1'b1;
                        slot_load.multiplier_real         = slot_q[1] ? SCALAR_B_I : SCALAR_A_I;
                        slot_load.multiplier_imaginary    = slot_q[1] ? SCALAR_B_Q : SCALAR_A_Q;
                        slot_stage.multiplicand_real      = FROM_NETWORK_I;
                        slot_stage.multiplicand_imaginary = FROM_NETWORK_I;
                    end else begin
                        slot_load.multiplier_real         = slot_q[1] ? SCALAR_B_Q : SCALAR_A_Q;
                        slot_load.multiplier_imaginary    = slot_q[1] ? SCALAR_B_I : SCALAR_A_I;
                        slot_stage.multiplicand_real      = FROM_NETWORK_Q;
                        slot_stage.multiplicand_imaginary = FROM_NETWORK_Q;
                        slot_stage.negate_real            = ~network_sign;
                        slot_stage.negate_imaginary       = network_sign;
                    end
                    if (slot_q == 2'd0) begin
                        slot_load.home_load       = (op_q == V_AXPY) | (preload_q != 2'd0);
                        slot_stage.start          = 1'b1;
                        slot_stage.preload_enable = slot_preload_enable;
                        slot_stage.preload_amount = slot_preload_amount;
                        slot_stage.preload_negate = conjugate_home_q;
                    end
                    if (slot_q == 2'd2) begin
                        slot_load.network_source = network_bank_q ^ 2'd1;
                    end
                    slot_stage.last = entry_end;
                end

                V_FILL: begin
                    slot_load.multiplier_load         = 1'b1;
                    slot_load.multiplier_real         = SCALAR_A_I;
                    slot_load.multiplier_imaginary    = SCALAR_A_Q;
                    slot_stage.valid                  = 1'b1;
                    slot_stage.multiplicand_real      = FROM_ZERO;
                    slot_stage.multiplicand_imaginary = FROM_ZERO;
                    slot_stage.copy                   = 1'b1;
                    slot_stage.copy_from_multiplier   = 1'b1;
                end

                V_MOVE: begin
                    slot_load.home_load               = 1'b1;
                    slot_stage.valid                  = 1'b1;
                    slot_stage.multiplicand_real      = FROM_ZERO;
                    slot_stage.multiplicand_imaginary = FROM_ZERO;
                    slot_stage.copy                   = 1'b1;
                end

                default: ;
            endcase
        end
    end

    // ========================================================================
    // Delay lines
    // ========================================================================

    load_controls_t  load_line0_q;
    load_controls_t  load_line1_q;
    stage_controls_t stage_line0_q;
    stage_controls_t stage_line1_q;
    stage_controls_t stage_line2_q;
    write_controls_t write_line0_q;
    write_controls_t write_line1_q;
    write_controls_t write_line2_q;
    write_controls_t write_line3_q;
    write_controls_t write_line4_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_line0_q  <= '0;
            load_line1_q  <= '0;
            stage_line0_q <= '0;
            stage_line1_q <= '0;
            stage_line2_q <= '0;
            write_line0_q <= '0;
            write_line1_q <= '0;
            write_line2_q <= '0;
            write_line3_q <= '0;
            write_line4_q <= '0;
        end else begin
            load_line0_q  <= slot_load;
            load_line1_q  <= load_line0_q;
            stage_line0_q <= slot_stage;
            stage_line1_q <= stage_line0_q;
            stage_line2_q <= stage_line1_q;
            write_line0_q <= slot_write;
            write_line1_q <= write_line0_q;
            write_line2_q <= write_line1_q;
            write_line3_q <= write_line2_q;
            write_line4_q <= write_line3_q;
        end
    end

    // Loads in the second cycle after the slot
    assign network_load      = load_line1_q.network_load;
    assign network_source    = load_line1_q.network_source;
    assign home_load         = load_line1_q.home_load;
    assign multiplier_load   = load_line1_q.multiplier_load;
    assign multiplier_select = {load_line1_q.multiplier_imaginary, load_line1_q.multiplier_real};

    // Each lane takes its own copy of the controls that both lanes share in
    // the multiply stage, clocked through its own gate so that synthesis
    // keeps both. A single copy sat between the two lanes, and its wire to
    // the far lane decided the multiply stage.
    typedef struct packed {
        logic       preload_enable;
        logic [4:0] preload_amount;
        logic       copy;
        logic       copy_from_multiplier;
    } lane_controls_t;

    lane_controls_t next_lane_controls;
    lane_controls_t real_controls_q;
    lane_controls_t imaginary_controls_q;
    logic           real_clk;
    logic           imaginary_clk;

    assign next_lane_controls = '{stage_line1_q.preload_enable, stage_line1_q.preload_amount,
                                  stage_line1_q.copy, stage_line1_q.copy_from_multiplier};

    dfe_clock_gate u_gate_real (
        .clk         (clk),
        .enable      (stage_line1_q.valid),
        .test_enable (scan_en),
        .gated_clk   (real_clk)
    );

    dfe_clock_gate u_gate_imaginary (
        .clk         (clk),
        .enable      (stage_line1_q.valid),
        .test_enable (scan_en),
        .gated_clk   (imaginary_clk)
    );

    always_ff @(posedge real_clk) begin
        real_controls_q <= next_lane_controls;
    end

    always_ff @(posedge imaginary_clk) begin
        imaginary_controls_q <= next_lane_controls;
    end

    // Multiply stage in the third cycle after the slot
    assign stage_valid          = stage_line2_q.valid;
    assign multiplicand_select  = {stage_line2_q.multiplicand_imaginary, stage_line2_q.multiplicand_real};
    assign product_negate       = {stage_line2_q.negate_imaginary, stage_line2_q.negate_real};
    assign preload_enable       = {imaginary_controls_q.preload_enable, real_controls_q.preload_enable};
    assign preload_amount       = {imaginary_controls_q.preload_amount, real_controls_q.preload_amount};
    assign preload_negate       = {stage_line2_q.preload_negate, 1'b0};
    assign accumulate_start     = stage_line2_q.start;
    assign accumulate_last      = stage_line2_q.last;
    assign result_shift         = stage_line2_q.result_shift;
    assign copy                 = {imaginary_controls_q.copy, real_controls_q.copy};
    assign copy_from_multiplier = {imaginary_controls_q.copy_from_multiplier, real_controls_q.copy_from_multiplier};

    // Write request in the fifth cycle after the last slot of an entry, so
    // that the write is at the pins when the result register holds the word
    assign write_next         = write_line4_q.write;
    assign write_address_next = write_line4_q.address;

    // ========================================================================
    // Checks
    // ========================================================================

    // The regressor index copy equals the network index while an operation
    // is active
    always_ff @(posedge clk) begin
        if (active_q) begin
            assert (regressor_index_q == network_index_q);
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            assert (!busy);
            assert (issue_op <= V_MOVE);
        end
    end

endmodule

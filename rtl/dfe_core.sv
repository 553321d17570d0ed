// ============================================================================
// dfe_core.sv : equalizer datapath, sequencer and microcode
// ============================================================================

module dfe_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        burst_avail,
    input  logic [1:0]  burst_carrier,
    input  logic [2:0]  burst_slot,
    input  logic [2:0]  burst_scale,
    output logic        burst_release,
    output logic        sample_rd_en,
    output logic [7:0]  sample_rd_addr,
    input  logic [63:0] sample_rd_data,

    output logic        dec_push,
    output logic [15:0] dec_push_data,
    output logic        dec_push_first,
    output logic        dec_push_last,
    input  logic        dec_space,

    input  logic [15:0] cfg_lambda,
    input  logic [21:0] cfg_energy,
    input  logic [77:0] cfg_train,
    input  logic        cfg_loaded,

    output logic        stat_rescue
);

    localparam int ADDRESS_BITS = 9;
    localparam int LINE_BITS    = 115;

    // ========================================================================
    // Sequencer and microcode
    // ========================================================================

    logic [ADDRESS_BITS-1:0] rom_address;
    logic [LINE_BITS-1:0]    rom_word;
    logic [15:0]             lambda;
    logic [21:0]             energy;
    logic [2:0]              scale;
    logic [3:0]              pair_issue;
    logic                    scalar_issue;
    logic                    recip_issue;
    logic [3:0]              issue_op;
    logic [35:0]             issue_fields;
    logic [3:0]              scalar_op;
    logic [35:0]             scalar_fields;
    logic                    scalar_parity;
    logic                    scalar_lane;
    logic [5:0]              issue_start_high;
    logic [6:0]              issue_align;
    logic                    issue_parity;
    logic                    load;
    logic                    load_zero;
    logic                    load_forward;
    logic [1:0]              load_ftf_mode;
    logic                    slice;
    logic                    slice_train;
    logic [2:0]              slice_train_symbol;
    logic                    slice_train_zero;
    logic                    slice_ftf;
    logic                    clear;
    logic [2:0]              clear_mask;
    logic                    io_read_next;
    logic [7:0]              io_read_address_next;
    logic                    io_write_next;
    logic [7:0]              io_write_address_next;
    logic                    park_write;
    logic                    scalar_rescue_next;
    logic                    scalar_rescue_next_parity;
    logic                    recip_rescue_next;
    logic                    recip_rescue_next_parity;
    logic [2:0]              symbol;
    logic [7:0]              reliability;
    logic [15:0]             lane_operand [8];
    logic [15:0]             lane_result [8];
    logic [39:0]             lane_accumulator [8];
    logic [16:0]             lane_magnitude [8];

    dfe_microcode u_microcode (
        .address (rom_address),
        .word    (rom_word)
    );

    dfe_sequencer #(
        .ADDRESS_BITS (ADDRESS_BITS),
        .LINE_BITS    (LINE_BITS)
    ) u_sequencer (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .rom_address               (rom_address),
        .rom_word                  (rom_word),
        .burst_avail               (burst_avail),
        .burst_carrier             (burst_carrier),
        .burst_slot                (burst_slot),
        .burst_scale               (burst_scale),
        .burst_release             (burst_release),
        .cfg_lambda                (cfg_lambda),
        .cfg_energy                (cfg_energy),
        .cfg_train                 (cfg_train),
        .cfg_loaded                (cfg_loaded),
        .lambda                    (lambda),
        .energy                    (energy),
        .scale                     (scale),
        .dec_space                 (dec_space),
        .dec_push                  (dec_push),
        .dec_push_data             (dec_push_data),
        .dec_push_first            (dec_push_first),
        .dec_push_last             (dec_push_last),
        .pair_issue                (pair_issue),
        .scalar_issue              (scalar_issue),
        .recip_issue               (recip_issue),
        .issue_op                  (issue_op),
        .issue_fields              (issue_fields),
        .scalar_op                 (scalar_op),
        .scalar_fields             (scalar_fields),
        .scalar_parity             (scalar_parity),
        .scalar_lane               (scalar_lane),
        .issue_start_high          (issue_start_high),
        .issue_align               (issue_align),
        .issue_parity              (issue_parity),
        .sample_rd_en              (sample_rd_en),
        .sample_rd_addr            (sample_rd_addr),
        .load                      (load),
        .load_zero                 (load_zero),
        .load_forward              (load_forward),
        .load_ftf_mode             (load_ftf_mode),
        .slice                     (slice),
        .slice_train               (slice_train),
        .slice_train_symbol        (slice_train_symbol),
        .slice_train_zero          (slice_train_zero),
        .slice_ftf                 (slice_ftf),
        .clear                     (clear),
        .clear_mask                (clear_mask),
        .bank_b_read_next          (io_read_next),
        .bank_b_read_address_next  (io_read_address_next),
        .bank_b_word               (lane_operand[6][10:0]),
        .bank_b_write_next         (io_write_next),
        .bank_b_write_address_next (io_write_address_next),
        .park_write                (park_write),
        .scalar_rescue_next        (scalar_rescue_next),
        .scalar_rescue_next_parity (scalar_rescue_next_parity),
        .recip_rescue_next         (recip_rescue_next),
        .recip_rescue_next_parity  (recip_rescue_next_parity),
        .stat_rescue               (stat_rescue)
    );

    // ========================================================================
    // Pair controls
    // ========================================================================

    logic [31:0] lane_scalar [16];
    logic [2:0]  lane_exponent [16];
    logic [6:0]  block_exponent [2];

    logic        home_read_next [4];
    logic [7:0]  home_address_next [4];
    logic        network_read_next [4];
    logic [1:0]  network_bank_next [4];
    logic [7:0]  network_address_next [4];
    logic        write_next [4];
    logic [7:0]  write_address_next [4];
    logic [4:0]  regressor_address [4];
    logic [31:0] regressor_entry [4];
    logic [3:0]  network_load;
    logic [1:0]  network_source [4];
    logic [3:0]  network_shift [4];
    logic        home_load [4];
    logic [31:0] scalar_a [4];
    logic [31:0] scalar_b [4];
    logic [31:0] regressor_word [4];
    logic        multiplier_load [4];
    logic [5:0]  multiplier_select [4];
    logic        stage_valid [4];
    logic [3:0]  multiplicand_select [4];
    logic [1:0]  product_negate [4];
    logic [1:0]  preload_enable [4];
    logic [9:0]  preload_amount [4];
    logic [1:0]  preload_negate [4];
    logic        accumulate_start [4];
    logic        accumulate_last [4];
    logic [2:0]  result_shift [4];
    logic [1:0]  copy [4];
    logic [1:0]  copy_from_multiplier [4];
    logic        busy [4];
    logic        dot_last_read [4];

    dfe_pair_control #(.PAIR (2'd0)) u_pair_w (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .issue                (pair_issue[0]),
        .issue_op             (issue_op[2:0]),
        .issue_fields         (issue_fields),
        .issue_start_high     (issue_start_high),
        .issue_align          (issue_align),
        .issue_parity         (issue_parity),
        .block_exponent       (block_exponent),
        .lane_scalar          (lane_scalar),
        .lane_exponent        (lane_exponent),
        .home_read_next       (home_read_next[0]),
        .home_address_next    (home_address_next[0]),
        .network_read_next    (network_read_next[0]),
        .network_bank_next    (network_bank_next[0]),
        .network_address_next (network_address_next[0]),
        .write_next           (write_next[0]),
        .write_address_next   (write_address_next[0]),
        .regressor_address    (regressor_address[0]),
        .regressor_entry      (regressor_entry[0]),
        .network_load         (network_load[0]),
        .network_source       (network_source[0]),
        .network_shift        (network_shift[0]),
        .home_load            (home_load[0]),
        .scalar_a             (scalar_a[0]),
        .scalar_b             (scalar_b[0]),
        .regressor_word       (regressor_word[0]),
        .multiplier_load      (multiplier_load[0]),
        .multiplier_select    (multiplier_select[0]),
        .stage_valid          (stage_valid[0]),
        .multiplicand_select  (multiplicand_select[0]),
        .product_negate       (product_negate[0]),
        .preload_enable       (preload_enable[0]),
        .preload_amount       (preload_amount[0]),
        .preload_negate       (preload_negate[0]),
        .accumulate_start     (accumulate_start[0]),
        .accumulate_last      (accumulate_last[0]),
        .result_shift         (result_shift[0]),
        .copy                 (copy[0]),
        .copy_from_multiplier (copy_from_multiplier[0]),
        .busy                 (busy[0]),
        .dot_last_read        (dot_last_read[0])
    );

    dfe_pair_control #(.PAIR (2'd1)) u_pair_k (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .issue                (pair_issue[1]),
        .issue_op             (issue_op[2:0]),
        .issue_fields         (issue_fields),
        .issue_start_high     (issue_start_high),
        .issue_align          (issue_align),
        .issue_parity         (issue_parity),
        .block_exponent       (block_exponent),
        .lane_scalar          (lane_scalar),
        .lane_exponent        (lane_exponent),
        .home_read_next       (home_read_next[1]),
        .home_address_next    (home_address_next[1]),
        .network_read_next    (network_read_next[1]),
        .network_bank_next    (network_bank_next[1]),
        .network_address_next (network_address_next[1]),
        .write_next           (write_next[1]),
        .write_address_next   (write_address_next[1]),
        .regressor_address    (regressor_address[1]),
        .regressor_entry      (regressor_entry[1]),
        .network_load         (network_load[1]),
        .network_source       (network_source[1]),
        .network_shift        (network_shift[1]),
        .home_load            (home_load[1]),
        .scalar_a             (scalar_a[1]),
        .scalar_b             (scalar_b[1]),
        .regressor_word       (regressor_word[1]),
        .multiplier_load      (multiplier_load[1]),
        .multiplier_select    (multiplier_select[1]),
        .stage_valid          (stage_valid[1]),
        .multiplicand_select  (multiplicand_select[1]),
        .product_negate       (product_negate[1]),
        .preload_enable       (preload_enable[1]),
        .preload_amount       (preload_amount[1]),
        .preload_negate       (preload_negate[1]),
        .accumulate_start     (accumulate_start[1]),
        .accumulate_last      (accumulate_last[1]),
        .result_shift         (result_shift[1]),
        .copy                 (copy[1]),
        .copy_from_multiplier (copy_from_multiplier[1]),
        .busy                 (busy[1]),
        .dot_last_read        (dot_last_read[1])
    );

    dfe_pair_control #(.PAIR (2'd2)) u_pair_f (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .issue                (pair_issue[2]),
        .issue_op             (issue_op[2:0]),
        .issue_fields         (issue_fields),
        .issue_start_high     (issue_start_high),
        .issue_align          (issue_align),
        .issue_parity         (issue_parity),
        .block_exponent       (block_exponent),
        .lane_scalar          (lane_scalar),
        .lane_exponent        (lane_exponent),
        .home_read_next       (home_read_next[2]),
        .home_address_next    (home_address_next[2]),
        .network_read_next    (network_read_next[2]),
        .network_bank_next    (network_bank_next[2]),
        .network_address_next (network_address_next[2]),
        .write_next           (write_next[2]),
        .write_address_next   (write_address_next[2]),
        .regressor_address    (regressor_address[2]),
        .regressor_entry      (regressor_entry[2]),
        .network_load         (network_load[2]),
        .network_source       (network_source[2]),
        .network_shift        (network_shift[2]),
        .home_load            (home_load[2]),
        .scalar_a             (scalar_a[2]),
        .scalar_b             (scalar_b[2]),
        .regressor_word       (regressor_word[2]),
        .multiplier_load      (multiplier_load[2]),
        .multiplier_select    (multiplier_select[2]),
        .stage_valid          (stage_valid[2]),
        .multiplicand_select  (multiplicand_select[2]),
        .product_negate       (product_negate[2]),
        .preload_enable       (preload_enable[2]),
        .preload_amount       (preload_amount[2]),
        .preload_negate       (preload_negate[2]),
        .accumulate_start     (accumulate_start[2]),
        .accumulate_last      (accumulate_last[2]),
        .result_shift         (result_shift[2]),
        .copy                 (copy[2]),
        .copy_from_multiplier (copy_from_multiplier[2]),
        .busy                 (busy[2]),
        .dot_last_read        (dot_last_read[2])
    );

    dfe_pair_control #(.PAIR (2'd3)) u_pair_b (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .issue                (pair_issue[3]),
        .issue_op             (issue_op[2:0]),
        .issue_fields         (issue_fields),
        .issue_start_high     (issue_start_high),
        .issue_align          (issue_align),
        .issue_parity         (issue_parity),
        .block_exponent       (block_exponent),
        .lane_scalar          (lane_scalar),
        .lane_exponent        (lane_exponent),
        .home_read_next       (home_read_next[3]),
        .home_address_next    (home_address_next[3]),
        .network_read_next    (network_read_next[3]),
        .network_bank_next    (network_bank_next[3]),
        .network_address_next (network_address_next[3]),
        .write_next           (write_next[3]),
        .write_address_next   (write_address_next[3]),
        .regressor_address    (regressor_address[3]),
        .regressor_entry      (regressor_entry[3]),
        .network_load         (network_load[3]),
        .network_source       (network_source[3]),
        .network_shift        (network_shift[3]),
        .home_load            (home_load[3]),
        .scalar_a             (scalar_a[3]),
        .scalar_b             (scalar_b[3]),
        .regressor_word       (regressor_word[3]),
        .multiplier_load      (multiplier_load[3]),
        .multiplier_select    (multiplier_select[3]),
        .stage_valid          (stage_valid[3]),
        .multiplicand_select  (multiplicand_select[3]),
        .product_negate       (product_negate[3]),
        .preload_enable       (preload_enable[3]),
        .preload_amount       (preload_amount[3]),
        .preload_negate       (preload_negate[3]),
        .accumulate_start     (accumulate_start[3]),
        .accumulate_last      (accumulate_last[3]),
        .result_shift         (result_shift[3]),
        .copy                 (copy[3]),
        .copy_from_multiplier (copy_from_multiplier[3]),
        .busy                 (busy[3]),
        .dot_last_read        (dot_last_read[3])
    );

    // ========================================================================
    // Bank ports
    // ========================================================================

    // A bank serves one home read or push, one network read and one write in a
    // cycle, two of them at most. Home reads and pushes take port A and writes
    // port B. A network read takes port A, or port B when a home read or push
    // holds port A, and the schedule then keeps port B free of writes. A
    // network read of the word that port A reads takes that read's data,
    // because the macro states no behaviour for one word read on both ports.
    logic        bank_read_next [4];
    logic [7:0]  bank_read_address_next [4];
    logic [31:0] bank_read_data [4];
    logic        bank_read_done [4];
    logic        bank_b_read_next [4];
    logic [31:0] bank_b_read_data [4];
    logic        bank_b_read_done [4];
    logic        bank_write_next [4];
    logic [7:0]  bank_write_address_next [4];
    logic [31:0] bank_write_data [4];
    logic        home_request [4];
    logic [7:0]  home_request_address [4];
    logic        network_request [4];
    logic [7:0]  network_request_address [4];
    logic [2:0]  network_requests [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            home_request[b]            = home_read_next[b];
            home_request_address[b]    = home_read_next[b] ? home_address_next[b] : 8'd0;
            network_request[b]         = 1'b0;
            network_request_address[b] = 8'd0;
            network_requests[b]        = 3'd0;
            for (int p = 0; p < 4; p++) begin
                if (network_read_next[p] && network_bank_next[p] == 2'(b)) begin
                    network_request[b]         = 1'b1;
                    network_request_address[b] = network_request_address[b] | network_address_next[p];
                    network_requests[b]        = network_requests[b] + 3'd1;
                end
            end
        end
        if (io_read_next) begin
            home_request[3]         = 1'b1;
            home_request_address[3] = home_request_address[3] | io_read_address_next;
        end

        for (int b = 0; b < 4; b++) begin
            bank_read_next[b]         = home_request[b] | network_request[b];
            bank_read_address_next[b] = home_request[b] ? home_request_address[b]
                                                        : network_request_address[b];
            bank_b_read_next[b]       = home_request[b] & network_request[b]
                                      & (home_request_address[b] != network_request_address[b]);
        end
    end

    // Port B takes the pair's result register, or a parked decision on bank B
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_write_next[b]         = write_next[b];
            bank_write_address_next[b] = write_address_next[b];
            bank_write_data[b]         = {lane_result[2*b+1], lane_result[2*b]};
        end
        if (io_write_next) begin
            bank_write_next[3]         = 1'b1;
            bank_write_address_next[3] = io_write_address_next;
        end
        if (park_write) begin
            bank_write_data[3] = {21'd0, reliability, symbol};
        end
    end

    dfe_bank u_bank_w (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_next          (bank_read_next[0]),
        .read_address_next  (bank_read_address_next[0]),
        .read_data          (bank_read_data[0]),
        .read_done          (bank_read_done[0]),
        .b_read_next         (bank_b_read_next[0]),
        .b_read_address_next (network_request_address[0]),
        .b_read_data         (bank_b_read_data[0]),
        .b_read_done         (bank_b_read_done[0]),
        .write_next         (bank_write_next[0]),
        .write_address_next (bank_write_address_next[0]),
        .write_data         (bank_write_data[0])
    );

    dfe_bank u_bank_k (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_next          (bank_read_next[1]),
        .read_address_next  (bank_read_address_next[1]),
        .read_data          (bank_read_data[1]),
        .read_done          (bank_read_done[1]),
        .b_read_next         (bank_b_read_next[1]),
        .b_read_address_next (network_request_address[1]),
        .b_read_data         (bank_b_read_data[1]),
        .b_read_done         (bank_b_read_done[1]),
        .write_next         (bank_write_next[1]),
        .write_address_next (bank_write_address_next[1]),
        .write_data         (bank_write_data[1])
    );

    dfe_bank u_bank_f (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_next          (bank_read_next[2]),
        .read_address_next  (bank_read_address_next[2]),
        .read_data          (bank_read_data[2]),
        .read_done          (bank_read_done[2]),
        .b_read_next         (bank_b_read_next[2]),
        .b_read_address_next (network_request_address[2]),
        .b_read_data         (bank_b_read_data[2]),
        .b_read_done         (bank_b_read_done[2]),
        .write_next         (bank_write_next[2]),
        .write_address_next (bank_write_address_next[2]),
        .write_data         (bank_write_data[2])
    );

    dfe_bank u_bank_b (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_next          (bank_read_next[3]),
        .read_address_next  (bank_read_address_next[3]),
        .read_data          (bank_read_data[3]),
        .read_done          (bank_read_done[3]),
        .b_read_next         (bank_b_read_next[3]),
        .b_read_address_next (network_request_address[3]),
        .b_read_data         (bank_b_read_data[3]),
        .b_read_done         (bank_b_read_done[3]),
        .write_next         (bank_write_next[3]),
        .write_address_next (bank_write_address_next[3]),
        .write_data         (bank_write_data[3])
    );

    // ========================================================================
    // Operand network
    // ========================================================================

    // A network word read on port B waits in an operand register of its own,
    // beside the lanes' port A operands
    logic [31:0] home_word [4];
    logic [31:0] bank_word [4];
    logic [59:0] network_word [4];

    for (genvar b = 0; b < 4; b++) begin : g_port_b
        logic        port_b_clk;
        logic [31:0] port_b_operand_q;
        logic        port_b_select_q;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_b_read_done[b]),
            .test_enable (scan_en),
            .gated_clk   (port_b_clk)
        );

        always_ff @(posedge port_b_clk) begin
            port_b_operand_q <= bank_b_read_data[b];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_b_select_q <= 1'b0;
            end else begin
                port_b_select_q <= bank_b_read_done[b];
            end
        end

        assign home_word[b] = {lane_operand[2*b+1], lane_operand[2*b]};
        assign bank_word[b] = port_b_select_q ? port_b_operand_q : home_word[b];
    end

    dfe_operand_net u_operand_net (
        .clk          (clk),
        .scan_en      (scan_en),
        .home_word    (home_word),
        .bank_word    (bank_word),
        .load         (network_load),
        .source       (network_source),
        .shift        (network_shift),
        .network_word (network_word)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    // Lane 2b forms the real part on bank b's data bits 15..0, and lane
    // 2b + 1 the imaginary part on bits 31..16

    dfe_lane u_lane_0 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[0]),
        .bank_half            (bank_read_data[0][15:0]),
        .operand              (lane_operand[0]),
        .home_load            (home_load[0]),
        .network_word         (network_word[0]),
        .scalar_a             (scalar_a[0]),
        .scalar_b             (scalar_b[0]),
        .regressor_word       (regressor_word[0]),
        .multiplier_load      (multiplier_load[0]),
        .multiplier_select    (multiplier_select[0][2:0]),
        .stage_valid          (stage_valid[0]),
        .multiplicand_select  (multiplicand_select[0][1:0]),
        .product_negate       (product_negate[0][0]),
        .preload_enable       (preload_enable[0][0]),
        .preload_amount       (preload_amount[0][4:0]),
        .preload_negate       (preload_negate[0][0]),
        .accumulate_start     (accumulate_start[0]),
        .accumulate_last      (accumulate_last[0]),
        .result_shift         (result_shift[0]),
        .copy                 (copy[0][0]),
        .copy_from_multiplier (copy_from_multiplier[0][0]),
        .accumulator          (lane_accumulator[0]),
        .result               (lane_result[0]),
        .result_magnitude     (lane_magnitude[0])
    );

    dfe_lane u_lane_1 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[0]),
        .bank_half            (bank_read_data[0][31:16]),
        .operand              (lane_operand[1]),
        .home_load            (home_load[0]),
        .network_word         (network_word[0]),
        .scalar_a             (scalar_a[0]),
        .scalar_b             (scalar_b[0]),
        .regressor_word       (regressor_word[0]),
        .multiplier_load      (multiplier_load[0]),
        .multiplier_select    (multiplier_select[0][5:3]),
        .stage_valid          (stage_valid[0]),
        .multiplicand_select  (multiplicand_select[0][3:2]),
        .product_negate       (product_negate[0][1]),
        .preload_enable       (preload_enable[0][1]),
        .preload_amount       (preload_amount[0][9:5]),
        .preload_negate       (preload_negate[0][1]),
        .accumulate_start     (accumulate_start[0]),
        .accumulate_last      (accumulate_last[0]),
        .result_shift         (result_shift[0]),
        .copy                 (copy[0][1]),
        .copy_from_multiplier (copy_from_multiplier[0][1]),
        .accumulator          (lane_accumulator[1]),
        .result               (lane_result[1]),
        .result_magnitude     (lane_magnitude[1])
    );

    dfe_lane u_lane_2 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[1]),
        .bank_half            (bank_read_data[1][15:0]),
        .operand              (lane_operand[2]),
        .home_load            (home_load[1]),
        .network_word         (network_word[1]),
        .scalar_a             (scalar_a[1]),
        .scalar_b             (scalar_b[1]),
        .regressor_word       (regressor_word[1]),
        .multiplier_load      (multiplier_load[1]),
        .multiplier_select    (multiplier_select[1][2:0]),
        .stage_valid          (stage_valid[1]),
        .multiplicand_select  (multiplicand_select[1][1:0]),
        .product_negate       (product_negate[1][0]),
        .preload_enable       (preload_enable[1][0]),
        .preload_amount       (preload_amount[1][4:0]),
        .preload_negate       (preload_negate[1][0]),
        .accumulate_start     (accumulate_start[1]),
        .accumulate_last      (accumulate_last[1]),
        .result_shift         (result_shift[1]),
        .copy                 (copy[1][0]),
        .copy_from_multiplier (copy_from_multiplier[1][0]),
        .accumulator          (lane_accumulator[2]),
        .result               (lane_result[2]),
        .result_magnitude     (lane_magnitude[2])
    );

    dfe_lane u_lane_3 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[1]),
        .bank_half            (bank_read_data[1][31:16]),
        .operand              (lane_operand[3]),
        .home_load            (home_load[1]),
        .network_word         (network_word[1]),
        .scalar_a             (scalar_a[1]),
        .scalar_b             (scalar_b[1]),
        .regressor_word       (regressor_word[1]),
        .multiplier_load      (multiplier_load[1]),
        .multiplier_select    (multiplier_select[1][5:3]),
        .stage_valid          (stage_valid[1]),
        .multiplicand_select  (multiplicand_select[1][3:2]),
        .product_negate       (product_negate[1][1]),
        .preload_enable       (preload_enable[1][1]),
        .preload_amount       (preload_amount[1][9:5]),
        .preload_negate       (preload_negate[1][1]),
        .accumulate_start     (accumulate_start[1]),
        .accumulate_last      (accumulate_last[1]),
        .result_shift         (result_shift[1]),
        .copy                 (copy[1][1]),
        .copy_from_multiplier (copy_from_multiplier[1][1]),
        .accumulator          (lane_accumulator[3]),
        .result               (lane_result[3]),
        .result_magnitude     (lane_magnitude[3])
    );

    dfe_lane u_lane_4 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[2]),
        .bank_half            (bank_read_data[2][15:0]),
        .operand              (lane_operand[4]),
        .home_load            (home_load[2]),
        .network_word         (network_word[2]),
        .scalar_a             (scalar_a[2]),
        .scalar_b             (scalar_b[2]),
        .regressor_word       (regressor_word[2]),
        .multiplier_load      (multiplier_load[2]),
        .multiplier_select    (multiplier_select[2][2:0]),
        .stage_valid          (stage_valid[2]),
        .multiplicand_select  (multiplicand_select[2][1:0]),
        .product_negate       (product_negate[2][0]),
        .preload_enable       (preload_enable[2][0]),
        .preload_amount       (preload_amount[2][4:0]),
        .preload_negate       (preload_negate[2][0]),
        .accumulate_start     (accumulate_start[2]),
        .accumulate_last      (accumulate_last[2]),
        .result_shift         (result_shift[2]),
        .copy                 (copy[2][0]),
        .copy_from_multiplier (copy_from_multiplier[2][0]),
        .accumulator          (lane_accumulator[4]),
        .result               (lane_result[4]),
        .result_magnitude     (lane_magnitude[4])
    );

    dfe_lane u_lane_5 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[2]),
        .bank_half            (bank_read_data[2][31:16]),
        .operand              (lane_operand[5]),
        .home_load            (home_load[2]),
        .network_word         (network_word[2]),
        .scalar_a             (scalar_a[2]),
        .scalar_b             (scalar_b[2]),
        .regressor_word       (regressor_word[2]),
        .multiplier_load      (multiplier_load[2]),
        .multiplier_select    (multiplier_select[2][5:3]),
        .stage_valid          (stage_valid[2]),
        .multiplicand_select  (multiplicand_select[2][3:2]),
        .product_negate       (product_negate[2][1]),
        .preload_enable       (preload_enable[2][1]),
        .preload_amount       (preload_amount[2][9:5]),
        .preload_negate       (preload_negate[2][1]),
        .accumulate_start     (accumulate_start[2]),
        .accumulate_last      (accumulate_last[2]),
        .result_shift         (result_shift[2]),
        .copy                 (copy[2][1]),
        .copy_from_multiplier (copy_from_multiplier[2][1]),
        .accumulator          (lane_accumulator[5]),
        .result               (lane_result[5]),
        .result_magnitude     (lane_magnitude[5])
    );

    dfe_lane u_lane_6 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[3]),
        .bank_half            (bank_read_data[3][15:0]),
        .operand              (lane_operand[6]),
        .home_load            (home_load[3]),
        .network_word         (network_word[3]),
        .scalar_a             (scalar_a[3]),
        .scalar_b             (scalar_b[3]),
        .regressor_word       (regressor_word[3]),
        .multiplier_load      (multiplier_load[3]),
        .multiplier_select    (multiplier_select[3][2:0]),
        .stage_valid          (stage_valid[3]),
        .multiplicand_select  (multiplicand_select[3][1:0]),
        .product_negate       (product_negate[3][0]),
        .preload_enable       (preload_enable[3][0]),
        .preload_amount       (preload_amount[3][4:0]),
        .preload_negate       (preload_negate[3][0]),
        .accumulate_start     (accumulate_start[3]),
        .accumulate_last      (accumulate_last[3]),
        .result_shift         (result_shift[3]),
        .copy                 (copy[3][0]),
        .copy_from_multiplier (copy_from_multiplier[3][0]),
        .accumulator          (lane_accumulator[6]),
        .result               (lane_result[6]),
        .result_magnitude     (lane_magnitude[6])
    );

    dfe_lane u_lane_7 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .operand_capture      (bank_read_done[3]),
        .bank_half            (bank_read_data[3][31:16]),
        .operand              (lane_operand[7]),
        .home_load            (home_load[3]),
        .network_word         (network_word[3]),
        .scalar_a             (scalar_a[3]),
        .scalar_b             (scalar_b[3]),
        .regressor_word       (regressor_word[3]),
        .multiplier_load      (multiplier_load[3]),
        .multiplier_select    (multiplier_select[3][5:3]),
        .stage_valid          (stage_valid[3]),
        .multiplicand_select  (multiplicand_select[3][3:2]),
        .product_negate       (product_negate[3][1]),
        .preload_enable       (preload_enable[3][1]),
        .preload_amount       (preload_amount[3][9:5]),
        .preload_negate       (preload_negate[3][1]),
        .accumulate_start     (accumulate_start[3]),
        .accumulate_last      (accumulate_last[3]),
        .result_shift         (result_shift[3]),
        .copy                 (copy[3][1]),
        .copy_from_multiplier (copy_from_multiplier[3][1]),
        .accumulator          (lane_accumulator[7]),
        .result               (lane_result[7]),
        .result_magnitude     (lane_magnitude[7])
    );

    // ========================================================================
    // Scalar and reciprocal units
    // ========================================================================

    logic [39:0] accumulator_real [4];
    logic [39:0] accumulator_imaginary [4];
    logic [39:0] recip_operand;
    logic        recip_start;
    logic [4:0]  recip_destination;
    logic        recip_parity;
    logic        recip_write;
    logic [4:0]  recip_write_destination;
    logic [39:0] recip_value;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            accumulator_real[p]      = lane_accumulator[2*p];
            accumulator_imaginary[p] = lane_accumulator[2*p+1];
        end
    end

    dfe_scalar u_scalar (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .issue                 (scalar_issue),
        .issue_op              (scalar_op),
        .issue_fields          (scalar_fields),
        .issue_parity          (scalar_parity),
        .issue_lane            (scalar_lane),
        .recip_issue           (recip_issue),
        .recip_operand         (recip_operand),
        .recip_write           (recip_write),
        .recip_destination     (recip_write_destination),
        .recip_value           (recip_value),
        .accumulator_real      (accumulator_real),
        .accumulator_imaginary (accumulator_imaginary),
        .lambda                (lambda),
        .energy                (energy),
        .scale                 (scale),
        .lane_scalar           (lane_scalar),
        .lane_exponent         (lane_exponent),
        .block_exponent        (block_exponent),
        .rescue_next           (scalar_rescue_next),
        .rescue_next_parity    (scalar_rescue_next_parity)
    );

    // The reciprocal operand is read with forwarding in the decode cycle, so
    // the unit starts one cycle later, in the issue cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_start <= 1'b0;
        end else begin
            recip_start <= recip_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (recip_issue) begin
            recip_destination <= scalar_fields[35:31];
            recip_parity      <= scalar_parity;
        end
    end

    dfe_recip u_recip (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (recip_start),
        .operand            (recip_operand),
        .destination        (recip_destination),
        .parity             (recip_parity),
        .write              (recip_write),
        .write_destination  (recip_write_destination),
        .write_value        (recip_value),
        .rescue_next        (recip_rescue_next),
        .rescue_next_parity (recip_rescue_next_parity)
    );

    // ========================================================================
    // Regressor and slicer
    // ========================================================================

    logic [31:0] point;
    logic        decision_shift_q;
    logic        decision_ftf_q;

    // The slicer's point enters the lines a cycle after the slice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_shift_q <= 1'b0;
            decision_ftf_q   <= 1'b0;
        end else begin
            decision_shift_q <= slice;
            decision_ftf_q   <= slice_ftf;
        end
    end

    dfe_regressor u_regressor (
        .clk            (clk),
        .scan_en        (scan_en),
        .load           (load),
        .load_zero      (load_zero),
        .load_forward   (load_forward),
        .load_ftf_mode  (load_ftf_mode),
        .load_scale     (scale),
        .sample_data    (sample_rd_data),
        .decision_shift (decision_shift_q),
        .decision_point (point),
        .decision_ftf   (decision_ftf_q),
        .clear          (clear),
        .clear_mask     (clear_mask),
        .read_address   (regressor_address),
        .read_entry     (regressor_entry)
    );

    dfe_slicer u_slicer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .slice               (slice),
        .negative_real       (lane_result[0][15]),
        .negative_imaginary  (lane_result[1][15]),
        .magnitude_real      (lane_magnitude[0]),
        .magnitude_imaginary (lane_magnitude[1]),
        .train               (slice_train),
        .train_symbol        (slice_train_symbol),
        .train_zero          (slice_train_zero),
        .point               (point),
        .symbol              (symbol),
        .reliability         (reliability)
    );

    // ========================================================================
    // Schedule checks
    // ========================================================================

    // Decision loop: a symbol's decision must be in the feedback line at most
    // ten cycles after the last weight read of its filter output
    localparam int DECISION_LOOP_LIMIT = 10;

    logic       loop_open_q;
    logic [4:0] loop_age_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_open_q <= 1'b0;
            loop_age_q  <= 5'd0;
        end else if (dot_last_read[0]) begin
            loop_open_q <= 1'b1;
            loop_age_q  <= 5'd1;
        end else if (decision_shift_q) begin
            loop_open_q <= 1'b0;
        end else if (loop_open_q && loop_age_q != 5'd31) begin
            loop_age_q <= loop_age_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (pair_issue[p]) begin
                assert (!busy[p]);
            end
        end
        if (decision_shift_q && loop_open_q) begin
            assert (loop_age_q + 5'd1 <= 5'(DECISION_LOOP_LIMIT));
        end
        for (int b = 0; b < 4; b++) begin
            assert (network_requests[b] <= 3'd1);
        end
        assert (!(io_write_next && write_next[3]));
        assert (!(io_read_next && home_read_next[3]));
    end

endmodule

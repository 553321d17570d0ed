// ============================================================================
// dfe_regressor.sv : sample, decision and FTF lines with pair read ports
// ============================================================================

module dfe_regressor #(
    parameter logic [3:0] READ_PAIRS       = 4'b1111,
    parameter int         DECISION_ENTRIES = 5
) (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        load,
    input  logic        load_zero,
    input  logic        load_forward,
    input  logic [1:0]  load_ftf_mode,
    input  logic [2:0]  load_scale,
    input  logic [63:0] sample_data,

    input  logic        decision_shift,
    input  logic [31:0] decision_point,
    input  logic        decision_ftf,

    input  logic        clear,
    input  logic [2:0]  clear_mask,

    input  logic [4:0]  read_address [4],
    output logic [31:0] read_entry [4]
);

    // ========================================================================
    // Lines
    // ========================================================================

    // Entry 0 is the newest. A shift moves every entry one place older.
    logic [31:0] sample_q   [10];
    logic [31:0] decision_q [DECISION_ENTRIES];
    logic [31:0] ftf_q      [16];

    logic [63:0] scaled;
    logic [31:0] early;
    logic [31:0] late;
    logic [31:0] newest;
    logic [31:0] second;

    // Every half of a burst shifted left by the burst scale stays in range
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            scaled[16*k +: 16] = sample_data[16*k +: 16] << load_scale;
        end
    end

    assign early  = load_zero ? 32'd0 : scaled[31:0];
    assign late   = load_zero ? 32'd0 : scaled[63:32];
    assign newest = load_forward ? late : early;
    assign second = load_forward ? early : late;

    // Each line is clocked only when it shifts or clears
    logic sample_clk;
    logic decision_clk;
    logic ftf_clk;
    logic ftf_load;
    logic ftf_decision;

    assign ftf_load     = load & (load_ftf_mode != 2'd0);
    assign ftf_decision = decision_shift & decision_ftf;

    dfe_clock_gate u_gate_sample (
        .clk         (clk),
        .enable      (load | (clear & clear_mask[0])),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    dfe_clock_gate u_gate_decision (
        .clk         (clk),
        .enable      (decision_shift | (clear & clear_mask[1])),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    dfe_clock_gate u_gate_ftf (
        .clk         (clk),
        .enable      (ftf_load | ftf_decision | (clear & clear_mask[2])),
        .test_enable (scan_en),
        .gated_clk   (ftf_clk)
    );

    // Sample line: both samples of a word, the later one newest going
    // forward and the earlier one newest going backward
    always_ff @(posedge sample_clk) begin
        if (clear && clear_mask[0]) begin
            for (int i = 0; i < 10; i++) begin
                sample_q[i] <= 32'd0;
            end
        end else begin
            sample_q[0] <= newest;
            sample_q[1] <= second;
            for (int i = 2; i < 10; i++) begin
                sample_q[i] <= sample_q[i-2];
            end
        end
    end

    // Decision line
    always_ff @(posedge decision_clk) begin
        if (clear && clear_mask[1]) begin
            for (int i = 0; i < DECISION_ENTRIES; i++) begin
                decision_q[i] <= 32'd0;
            end
        end else begin
            decision_q[0] <= decision_point;
            for (int i = 1; i < DECISION_ENTRIES; i++) begin
                decision_q[i] <= decision_q[i-1];
            end
        end
    end

    // FTF line: one or both new samples of a load, or the new decision point.
    // The point arrives last in its cycle, so it takes the final select of
    // entry 0 and every other choice is settled ahead of it.
    logic        ftf_clear;
    logic        ftf_pair;
    logic        ftf_point;
    logic [31:0] ftf_first;

    assign ftf_clear = clear & clear_mask[2];
    assign ftf_pair  = load & (load_ftf_mode == 2'd2);
    assign ftf_point = ftf_decision & ~ftf_clear & ~ftf_pair;
    assign ftf_first = ftf_point ? decision_point : (ftf_clear ? 32'd0 : newest);

    always_ff @(posedge ftf_clk) begin
        ftf_q[0] <= ftf_first;
        if (ftf_clear) begin
            for (int i = 1; i < 16; i++) begin
                ftf_q[i] <= 32'd0;
            end
        end else if (ftf_pair) begin
            ftf_q[1] <= second;
            for (int i = 2; i < 16; i++) begin
                ftf_q[i] <= ftf_q[i-2];
            end
        end else begin
            for (int i = 1; i < 16; i++) begin
                ftf_q[i] <= ftf_q[i-1];
            end
        end
    end

    // ========================================================================
    // Read ports
    // ========================================================================

    // Line 0 holds the equalizer regressor (samples at 0..9, decisions from
    // 10, zero above them) and line 1 the FTF line. Ports exist only for
    // the pairs in READ_PAIRS, and the schedule runs V_DOT on W, K and F.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [3:0] index;
            index         = read_address[p][3:0];
            read_entry[p] = 32'd0;
            if (READ_PAIRS[p]) begin
                if (read_address[p][4]) begin
                    read_entry[p] = ftf_q[index];
                end else if (index < 4'd10) begin
                    read_entry[p] = sample_q[index];
                end else begin
                    for (int d = 0; d < DECISION_ENTRIES; d++) begin
                        if (index == 4'(10 + d)) begin
                            read_entry[p] = decision_q[d];
                        end
                    end
                end
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Two updates of one line in one cycle are not defined by the schedule
    always_ff @(posedge clk) begin
        if (load && decision_shift) begin
            assert (!(load_ftf_mode != 2'd0 && decision_ftf));
        end
        if (clear) begin
            assert (!(clear_mask[0] && load));
            assert (!(clear_mask[1] && decision_shift));
            assert (!(clear_mask[2] && ((load && load_ftf_mode != 2'd0) || (decision_shift && decision_ftf))));
        end
    end

endmodule

// ============================================================================
// dfe_operand_net.sv : bank words to the pair network registers
// ============================================================================

module dfe_operand_net (
    input  logic        clk,
    input  logic        scan_en,

    input  logic [31:0] home_word [4],
    input  logic [31:0] bank_word [4],
    input  logic [3:0]  load,
    input  logic [1:0]  source [4],
    input  logic [3:0]  shift [4],

    output logic [59:0] network_word [4]
);

    // One word per pair per cycle, taken from the operand register of the
    // bank that the pair read two cycles earlier: its own port A word, or
    // another bank's network word from either port. Each half is held aligned
    // for the pair's operation, 30 bits wide, so that the alignment lies
    // ahead of the register and not in the lanes' multiply stage.
    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic        network_clk;
        logic [31:0] selected;
        logic [29:0] aligned_i;
        logic [29:0] aligned_q;
        logic [59:0] network_q;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (load[p]),
            .test_enable (scan_en),
            .gated_clk   (network_clk)
        );

        assign selected  = (source[p] == 2'(p)) ? home_word[p] : bank_word[source[p]];
        assign aligned_i = 30'(signed'(selected[15:0])) << shift[p];
        assign aligned_q = 30'(signed'(selected[31:16])) << shift[p];

        always_ff @(posedge network_clk) begin
            network_q <= {aligned_q, aligned_i};
        end

        assign network_word[p] = network_q;
    end

endmodule

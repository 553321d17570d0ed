// ============================================================================
// dfe_operand_net.sv : bank words to the pair network registers
// ============================================================================

module dfe_operand_net (
    input  logic        clk,
    input  logic        scan_en,

    input  logic [31:0] bank_word [4],
    input  logic [3:0]  load,
    input  logic [1:0]  source [4],

    output logic [31:0] network_word [4]
);

    // One word per pair per cycle, taken from the operand register of the
    // bank that the pair read two cycles earlier
    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic        network_clk;
        logic [31:0] network_q;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (load[p]),
            .test_enable (scan_en),
            .gated_clk   (network_clk)
        );

        always_ff @(posedge network_clk) begin
            network_q <= bank_word[source[p]];
        end

        assign network_word[p] = network_q;
    end

endmodule

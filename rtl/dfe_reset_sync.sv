// ============================================================================
// dfe_reset_sync.sv : reset with async assertion, synchronous release
// ============================================================================

module dfe_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic released;

    dfe_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // Scan mode hands the raw pin to the flops so the tester controls reset
    assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule

// ============================================================================
// dfe_sram_2p256x32.sv : two-port 256x32 kit SRAM, read A, read or write B
// ============================================================================

module dfe_sram_2p256x32 (
    input  logic        clk,
    input  logic        a_read,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_rdata,
    input  logic        b_read,
    input  logic        b_write,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    // The macro has no collision logic. A read and a write of one address in
    // one cycle must never be issued.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (a_read),
        .A_WEN       (1'b0),
        .A_REN       (a_read),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_read | b_write),
        .B_WEN       (b_write),
        .B_REN       (b_read),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule

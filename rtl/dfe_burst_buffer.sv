// ============================================================================
// dfe_burst_buffer.sv : ping-pong burst buffers between input and core
// ============================================================================

module dfe_burst_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        fill_free,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        burst_done,
    input  logic [1:0]  burst_done_carrier,
    input  logic [2:0]  burst_done_slot,
    input  logic [2:0]  burst_done_scale,

    output logic        burst_avail,
    output logic [1:0]  burst_carrier,
    output logic [2:0]  burst_slot,
    output logic [2:0]  burst_scale,
    input  logic        burst_release,
    input  logic        sample_rd_en,
    input  logic [7:0]  sample_rd_addr,
    output logic [63:0] sample_rd_data
);

    // ------------------------------------------------------------------------
    // Buffer ownership
    // ------------------------------------------------------------------------

    // Bursts are filled and released in turn, so the buffer being filled and
    // the one held for the core differ whenever either is full.
    logic       fill_sel;
    logic       read_sel;
    logic [1:0] full;
    logic [1:0] tag_carrier [2];
    logic [2:0] tag_slot    [2];
    logic [2:0] tag_scale   [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_sel <= 1'b0;
            read_sel <= 1'b0;
            full     <= 2'b00;
        end else begin
            if (burst_done) begin
                fill_sel       <= ~fill_sel;
                full[fill_sel] <= 1'b1;
            end
            if (burst_release) begin
                read_sel       <= ~read_sel;
                full[read_sel] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (burst_done) begin
            tag_carrier[fill_sel] <= burst_done_carrier;
            tag_slot[fill_sel]    <= burst_done_slot;
            tag_scale[fill_sel]   <= burst_done_scale;
        end
    end

    assign fill_free     = ~full[fill_sel];
    assign burst_avail   = full[read_sel];
    assign burst_carrier = tag_carrier[read_sel];
    assign burst_slot    = tag_slot[read_sel];
    assign burst_scale   = tag_scale[read_sel];

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    logic [1:0]  mem_write;
    logic [1:0]  mem_read;
    logic [1:0]  mem_enable;
    logic [7:0]  mem_addr [2];
    logic [63:0] mem_rdata [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            mem_write[b]  = wr_en & (fill_sel == b[0]);
            mem_read[b]   = sample_rd_en & (read_sel == b[0]);
            mem_enable[b] = mem_write[b] | mem_read[b];
            mem_addr[b]   = mem_write[b] ? wr_addr : sample_rd_addr;
        end
    end

    dfe_sram_1p256x64 u_buf0 (
        .clk    (clk),
        .enable (mem_enable[0]),
        .write  (mem_write[0]),
        .addr   (mem_addr[0]),
        .wdata  (wr_data),
        .rdata  (mem_rdata[0])
    );

    dfe_sram_1p256x64 u_buf1 (
        .clk    (clk),
        .enable (mem_enable[1]),
        .write  (mem_write[1]),
        .addr   (mem_addr[1]),
        .wdata  (wr_data),
        .rdata  (mem_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // Each macro output goes straight into its own capture register, clocked
    // only in the cycle after a read, and the selection follows the register.
    logic [1:0]  read_done;
    logic [1:0]  capture_clk;
    logic [63:0] capture0;
    logic [63:0] capture1;
    logic        sel_delayed;
    logic        sel_capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done   <= 2'b00;
            sel_delayed <= 1'b0;
            sel_capture <= 1'b0;
        end else begin
            read_done   <= mem_read;
            sel_delayed <= read_sel;
            sel_capture <= sel_delayed;
        end
    end

    dfe_clock_gate u_gate_capture0 (
        .clk         (clk),
        .enable      (read_done[0]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[0])
    );

    dfe_clock_gate u_gate_capture1 (
        .clk         (clk),
        .enable      (read_done[1]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[1])
    );

    always_ff @(posedge capture_clk[0]) begin
        capture0 <= mem_rdata[0];
    end

    always_ff @(posedge capture_clk[1]) begin
        capture1 <= mem_rdata[1];
    end

    assign sample_rd_data = sel_capture ? capture1 : capture0;

    // ------------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(sample_rd_en && !burst_avail));
            assert (!(burst_release && !burst_avail));
            assert (!(burst_done && full[fill_sel]));
            assert ((mem_write & mem_read) == 2'b00);
        end
    end

endmodule

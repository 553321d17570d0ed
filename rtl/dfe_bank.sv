// ============================================================================
// dfe_bank.sv : vector bank, port A read, port B read or write
// ============================================================================

module dfe_bank (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        read_next,
    input  logic [7:0]  read_address_next,
    output logic [31:0] read_data,
    output logic        read_done,

    input  logic        b_read_next,
    input  logic [7:0]  b_read_address_next,
    output logic [31:0] b_read_data,
    output logic        b_read_done,

    input  logic        write_next,
    input  logic [7:0]  write_address_next,
    input  logic [31:0] write_data
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Address and enables reach the macro pins straight from flops. The read
    // data is valid in the cycle after the read, and read_done marks that
    // cycle for the capture registers in the lanes.
    logic       read_q;
    logic [7:0] read_address_q;
    logic       b_read_q;
    logic       write_q;
    logic [7:0] b_address_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q      <= 1'b0;
            b_read_q    <= 1'b0;
            write_q     <= 1'b0;
            read_done   <= 1'b0;
            b_read_done <= 1'b0;
        end else begin
            read_q      <= read_next;
            b_read_q    <= b_read_next;
            write_q     <= write_next;
            read_done   <= read_q;
            b_read_done <= b_read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_next) begin
            read_address_q <= read_address_next;
        end
        if (write_next) begin
            b_address_q <= write_address_next;
        end else if (b_read_next) begin
            b_address_q <= b_read_address_next;
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    dfe_sram_2p256x32 u_sram (
        .clk     (clk),
        .a_read  (read_q),
        .a_addr  (read_address_q),
        .a_rdata (read_data),
        .b_read  (b_read_q),
        .b_write (write_q),
        .b_addr  (b_address_q),
        .b_wdata (write_data),
        .b_rdata (b_read_data)
    );

    // ------------------------------------------------------------------------
    // Schedule check
    // ------------------------------------------------------------------------

    // The macro has no collision logic, so the schedule must never read a
    // word in the cycle in which it is written
    always_ff @(posedge clk) begin
        if (read_q && write_q) begin
            assert (read_address_q != b_address_q);
        end
        assert (!(b_read_next && write_next));
    end

endmodule

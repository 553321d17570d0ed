// ============================================================================
// dfe_booth_rows.sv : radix-4 Booth partial-product rows
// ============================================================================

module dfe_booth_rows #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16,
    parameter int WIDTH   = 40,
    parameter int DIGITS  = B_WIDTH / 2
) (
    input  logic [A_WIDTH-1:0] multiplicand,
    input  logic [B_WIDTH-1:0] multiplier,
    input  logic               negate,
    output logic [WIDTH-1:0]   rows [DIGITS+1]
);

    // Both operands are signed. Each digit row carries its sign as an
    // inverted top bit, and one constant row restores the sign extension
    // modulo 2^WIDTH. The negation bits of the digits share that row, which
    // holds as long as the highest one (bit 2*DIGITS-2) lies below A_WIDTH.

    // ------------------------------------------------------------------------
    // Constant row
    // ------------------------------------------------------------------------

    function automatic logic [WIDTH-1:0] extension_constant();
        logic [WIDTH+2*DIGITS+A_WIDTH:0] weight;
        weight = '0;
        for (int i = 0; i < DIGITS; i++) begin
            weight = weight + ((WIDTH+2*DIGITS+A_WIDTH+1)'(1) << (A_WIDTH + 2 * i));
        end
        return WIDTH'(-weight);
    endfunction

    localparam logic [WIDTH-1:0] EXTENSION = extension_constant();

    // ------------------------------------------------------------------------
    // Digit rows
    // ------------------------------------------------------------------------

    logic [B_WIDTH:0]      multiplier_ext;
    logic [A_WIDTH:0]      single;
    logic [A_WIDTH:0]      double;
    logic [DIGITS-1:0]     negative;
    logic [WIDTH-1:0]      negative_row;

    assign multiplier_ext = {multiplier, 1'b0};
    assign single         = {multiplicand[A_WIDTH-1], multiplicand};
    assign double         = {multiplicand, 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        logic [2:0]       triplet;
        logic             one;
        logic             two;
        logic [A_WIDTH:0] magnitude;
        logic [A_WIDTH:0] selected;
        logic [WIDTH-1:0] field;

        assign triplet     = multiplier_ext[2*i+2:2*i];
        assign one         = triplet[1] ^ triplet[0];
        assign two         = (triplet[2] & ~triplet[1] & ~triplet[0])
                           | (~triplet[2] & triplet[1] & triplet[0]);
        assign negative[i] = triplet[2] ^ negate;
        assign magnitude   = ({(A_WIDTH+1){one}} & single) | ({(A_WIDTH+1){two}} & double);
        assign selected    = magnitude ^ {(A_WIDTH+1){negative[i]}};
        assign field       = WIDTH'({~selected[A_WIDTH], selected[A_WIDTH-1:0]});
        assign rows[i]     = field << (2 * i);
    end

    always_comb begin
        negative_row = '0;
        for (int i = 0; i < DIGITS; i++) begin
            negative_row[2*i] = negative[i];
        end
    end

    assign rows[DIGITS] = EXTENSION | negative_row;

endmodule

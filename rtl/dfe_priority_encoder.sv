// ============================================================================
// dfe_priority_encoder.sv : position of the highest or lowest set bit
// ============================================================================

module dfe_priority_encoder #(
    parameter int WIDTH  = 40,
    parameter bit LOWEST = 1'b0,
    parameter int BITS   = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0] value,
    output logic             found,
    output logic [BITS-1:0]  position
);

    // A tree over blocks of 2^l bits, each with a found flag and the
    // position inside the block. Two blocks merge by taking the preferred
    // one if it has a set bit.
    localparam int PADDED = 1 << BITS;

    logic [PADDED-1:0] padded;

    assign padded = PADDED'(value);

    for (genvar l = 0; l <= BITS; l++) begin : g_level
        localparam int BLOCKS = PADDED >> l;

        logic [BLOCKS-1:0] any;
        logic [BITS-1:0]   where [BLOCKS];

        if (l == 0) begin : g_leaf
            for (genvar b = 0; b < BLOCKS; b++) begin : g_bit
                assign any[b]   = padded[b];
                assign where[b] = '0;
            end
        end else begin : g_merge
            for (genvar b = 0; b < BLOCKS; b++) begin : g_block
                logic low_any;
                logic high_any;
                logic take_high;
                assign low_any   = g_level[l-1].any[2*b];
                assign high_any  = g_level[l-1].any[2*b+1];
                assign take_high = LOWEST ? ~low_any : high_any;
                assign any[b]    = low_any | high_any;
                assign where[b]  = take_high
                                 ? (g_level[l-1].where[2*b+1] | (BITS'(1) << (l - 1)))
                                 : g_level[l-1].where[2*b];
            end
        end
    end

    assign found    = g_level[BITS].any[0];
    assign position = g_level[BITS].where[0];

endmodule

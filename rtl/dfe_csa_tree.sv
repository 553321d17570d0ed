// ============================================================================
// dfe_csa_tree.sv : carry-save reduction of rows to two
// ============================================================================

module dfe_csa_tree #(
    parameter int WIDTH = 40,
    parameter int ROWS  = 10
) (
    input  logic [WIDTH-1:0] rows [ROWS],
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // ------------------------------------------------------------------------
    // Level plan
    // ------------------------------------------------------------------------

    function automatic int rows_after(int count);
        return (count / 3) * 2 + count % 3;
    endfunction

    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = rows_after(count);
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count  = ROWS;
        levels = 0;
        while (count > 2) begin
            count  = rows_after(count);
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // ------------------------------------------------------------------------
    // Full-adder levels
    // ------------------------------------------------------------------------

    // Groups of three are taken from the front of the list and the leftover
    // rows pass to the back of the next level, so rows listed last join the
    // tree at the latest level.
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
        localparam int COUNT = rows_at(l);

        logic [WIDTH-1:0] level_rows [COUNT];

        if (l == 0) begin : g_input
            for (genvar r = 0; r < ROWS; r++) begin : g_row
                assign level_rows[r] = rows[r];
            end
        end else begin : g_reduce
            localparam int ABOVE  = rows_at(l - 1);
            localparam int GROUPS = ABOVE / 3;

            for (genvar g = 0; g < GROUPS; g++) begin : g_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;
                logic [WIDTH-2:0] majority;
                assign a = g_level[l-1].level_rows[3*g];
                assign b = g_level[l-1].level_rows[3*g+1];
                assign c = g_level[l-1].level_rows[3*g+2];
                assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign level_rows[2*g]   = a ^ b ^ c;
                assign level_rows[2*g+1] = {majority, 1'b0};
            end

            for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
                assign level_rows[2*GROUPS+r] = g_level[l-1].level_rows[3*GROUPS+r];
            end
        end
    end

    assign sum   = g_level[LEVELS].level_rows[0];
    assign carry = g_level[LEVELS].level_rows[1];

endmodule

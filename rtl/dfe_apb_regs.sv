// ============================================================================
// dfe_apb_regs.sv : APB slave, held registers and register map
// ============================================================================

module dfe_apb_regs (
    input  logic        pclk,
    input  logic        rst_n,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        commit_allowed,
    output logic        commit,
    output logic [15:0] held_lambda,
    output logic [21:0] held_energy,
    output logic [77:0] held_train,

    input  logic [2:0]  state,
    input  logic [15:0] bursts,
    input  logic [15:0] rescues,
    input  logic [15:0] drops
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  INDEX_ID      = 10'd0;
    localparam logic [9:0]  INDEX_LAMBDA  = 10'd1;
    localparam logic [9:0]  INDEX_ENERGY  = 10'd2;
    localparam logic [9:0]  INDEX_TRAIN0  = 10'd3;
    localparam logic [9:0]  INDEX_TRAIN1  = 10'd4;
    localparam logic [9:0]  INDEX_TRAIN2  = 10'd5;
    localparam logic [9:0]  INDEX_COMMIT  = 10'd6;
    localparam logic [9:0]  INDEX_STATE   = 10'd7;
    localparam logic [9:0]  INDEX_BURSTS  = 10'd8;
    localparam logic [9:0]  INDEX_RESCUES = 10'd9;
    localparam logic [9:0]  INDEX_DROPS   = 10'd10;

    localparam logic [31:0] ID_VALUE      = 32'h4E44_0100;
    localparam logic [15:0] LAMBDA_RESET  = 16'hFAE1;
    localparam logic [21:0] ENERGY_RESET  = 22'h1B_8000;

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    logic [9:0]  index;
    logic        unanswered;
    logic        is_commit;
    logic        writable;
    logic        mapped;
    logic        respond;
    logic        error;
    logic [31:0] read_value;

    assign index      = apb_paddr[11:2];
    assign unanswered = apb_psel & (~apb_penable | ~apb_pready);
    assign is_commit  = (index == INDEX_COMMIT);
    assign mapped     = (index <= INDEX_DROPS);

    assign writable = (index == INDEX_LAMBDA)
                    | (index == INDEX_ENERGY)
                    | (index == INDEX_TRAIN0)
                    | (index == INDEX_TRAIN1)
                    | (index == INDEX_TRAIN2)
                    | is_commit;

    // A COMMIT is answered only when the committed set may change
    assign respond = unanswered & (~(apb_pwrite & is_commit) | commit_allowed);

    assign error = ~mapped
                 | (apb_pwrite & ~writable)
                 | (~apb_pwrite & is_commit);

    // ------------------------------------------------------------------------
    // Write strobes
    // ------------------------------------------------------------------------

    logic write_ok;
    logic write_lambda;
    logic write_energy;
    logic write_train0;
    logic write_train1;
    logic write_train2;

    assign write_ok     = respond & apb_pwrite;
    assign write_lambda = write_ok & (index == INDEX_LAMBDA);
    assign write_energy = write_ok & (index == INDEX_ENERGY);
    assign write_train0 = write_ok & (index == INDEX_TRAIN0);
    assign write_train1 = write_ok & (index == INDEX_TRAIN1);
    assign write_train2 = write_ok & (index == INDEX_TRAIN2);
    assign commit       = write_ok & is_commit;

    // ------------------------------------------------------------------------
    // Held registers
    // ------------------------------------------------------------------------

    logic [29:0] train0;
    logic [29:0] train1;
    logic [17:0] train2;

    // Enables rather than a clock gate: behind a gate that never opens, a
    // two-state simulator would show its initial zero, not the reset value.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            held_lambda <= LAMBDA_RESET;
            held_energy <= ENERGY_RESET;
            train0      <= '0;
            train1      <= '0;
            train2      <= '0;
        end else begin
            if (write_lambda) begin
                held_lambda <= apb_pwdata[15:0];
            end
            if (write_energy) begin
                held_energy <= apb_pwdata[21:0];
            end
            if (write_train0) begin
                train0 <= apb_pwdata[29:0];
            end
            if (write_train1) begin
                train1 <= apb_pwdata[29:0];
            end
            if (write_train2) begin
                train2 <= apb_pwdata[17:0];
            end
        end
    end

    assign held_train = {train2, train1, train0};

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        case (index)
            INDEX_ID      : read_value = ID_VALUE;
            INDEX_LAMBDA  : read_value = {16'd0, held_lambda};
            INDEX_ENERGY  : read_value = {10'd0, held_energy};
            INDEX_TRAIN0  : read_value = {2'd0, train0};
            INDEX_TRAIN1  : read_value = {2'd0, train1};
            INDEX_TRAIN2  : read_value = {14'd0, train2};
            INDEX_STATE   : read_value = {29'd0, state};
            INDEX_BURSTS  : read_value = {16'd0, bursts};
            INDEX_RESCUES : read_value = {16'd0, rescues};
            INDEX_DROPS   : read_value = {16'd0, drops};
            default       : read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Registered response
    // ------------------------------------------------------------------------

    // Responses are registered so that no path runs from an APB input to an
    // APB output. The answer is prepared in the setup phase and shown in the
    // first access cycle.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= respond;
            apb_pslverr <= respond & error;
            apb_prdata  <= (respond & ~apb_pwrite) ? read_value : 32'd0;
        end
    end

endmodule

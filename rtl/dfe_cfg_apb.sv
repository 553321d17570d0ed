// ============================================================================
// dfe_cfg_apb.sv : APB side of the configuration and status crossings
// ============================================================================

module dfe_cfg_apb (
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         commit,
    output logic         commit_allowed,
    input  logic [15:0]  held_lambda,
    input  logic [21:0]  held_energy,
    input  logic [77:0]  held_train,

    output logic [2:0]   state,
    output logic [15:0]  bursts,
    output logic [15:0]  rescues,
    output logic [15:0]  drops,

    output logic         apb_alive,
    input  logic         core_alive,
    input  logic         cfg_loaded,
    output logic         cfg_req,
    input  logic         cfg_ack,
    output logic [115:0] cfg_set,
    input  logic         stat_req,
    output logic         stat_ack,
    input  logic [47:0]  stat_data
);

    // ------------------------------------------------------------------------
    // Synchronizers from the core
    // ------------------------------------------------------------------------

    logic core_up;
    logic set_loaded;
    logic cfg_ack_seen;
    logic stat_req_seen;

    dfe_sync u_sync_alive (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_alive),
        .q     (core_up)
    );

    dfe_sync u_sync_loaded (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (cfg_loaded),
        .q     (set_loaded)
    );

    dfe_sync u_sync_cfg_ack (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_seen)
    );

    dfe_sync u_sync_stat_req (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (stat_req),
        .q     (stat_req_seen)
    );

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            apb_alive <= 1'b0;
        end else begin
            apb_alive <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Committed set
    // ------------------------------------------------------------------------

    // The committed set has no reset. It changes only on a COMMIT, which is
    // held off while a transfer is in flight, so the core never loads it
    // while it changes, also when an APB reset cuts a request.
    logic set_clk;

    dfe_clock_gate u_gate_set (
        .clk         (pclk),
        .enable      (commit),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
        cfg_set <= {held_train, held_energy, held_lambda};
    end

    // ------------------------------------------------------------------------
    // Configuration request
    // ------------------------------------------------------------------------

    logic set_valid;
    logic send_pending;
    logic start;
    logic busy;

    assign busy           = cfg_req | cfg_ack_seen;
    assign commit_allowed = ~busy | ~core_up;
    assign start          = send_pending & core_up & ~busy & ~commit;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            set_valid <= 1'b0;
        end else if (commit) begin
            set_valid <= 1'b1;
        end
    end

    // A core reset seen here queues the last committed set for resending
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            send_pending <= 1'b0;
        end else if (commit | (~core_up & set_valid)) begin
            send_pending <= 1'b1;
        end else if (start) begin
            send_pending <= 1'b0;
        end
    end

    // A request cut by a core reset is dropped, so that it is low again
    // before the core leaves reset.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req <= 1'b0;
        end else if (~core_up) begin
            cfg_req <= 1'b0;
        end else if (start) begin
            cfg_req <= 1'b1;
        end else if (cfg_ack_seen) begin
            cfg_req <= 1'b0;
        end
    end

    assign state = {set_loaded, send_pending | cfg_req, ~core_up};

    // ------------------------------------------------------------------------
    // Status mirrors
    // ------------------------------------------------------------------------

    // Enables rather than a clock gate, for the reset value as in the
    // held registers.
    logic stat_load;

    assign stat_load = stat_req_seen & ~stat_ack;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            stat_ack <= 1'b0;
        end else begin
            stat_ack <= stat_req_seen;
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            bursts  <= 16'd0;
            rescues <= 16'd0;
            drops   <= 16'd0;
        end else if (stat_load) begin
            bursts  <= stat_data[15:0];
            rescues <= stat_data[31:16];
            drops   <= stat_data[47:32];
        end
    end

endmodule

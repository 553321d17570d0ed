// ============================================================================
// dfe_cfg_core.sv : core side of the configuration and status crossings
// ============================================================================

module dfe_cfg_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    output logic         core_alive,
    input  logic         apb_alive,
    input  logic         cfg_req,
    output logic         cfg_ack,
    input  logic [115:0] cfg_set,
    output logic         stat_req,
    input  logic         stat_ack,
    output logic [47:0]  stat_data,

    output logic [15:0]  cfg_lambda,
    output logic [21:0]  cfg_energy,
    output logic [77:0]  cfg_train,
    output logic         cfg_loaded,

    input  logic         stat_rescue,
    input  logic         stat_burst_done,
    input  logic         stat_drop
);

    // ------------------------------------------------------------------------
    // Synchronizers from the APB side
    // ------------------------------------------------------------------------

    logic apb_up;
    logic cfg_req_seen;
    logic stat_ack_seen;

    dfe_sync u_sync_alive (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_alive),
        .q     (apb_up)
    );

    dfe_sync u_sync_cfg_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (cfg_req_seen)
    );

    dfe_sync u_sync_stat_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stat_ack),
        .q     (stat_ack_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration shadow
    // ------------------------------------------------------------------------

    logic cfg_load;
    logic shadow_clk;

    assign cfg_load = cfg_req_seen & ~cfg_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack    <= 1'b0;
            cfg_loaded <= 1'b0;
        end else begin
            cfg_ack    <= cfg_req_seen;
            cfg_loaded <= cfg_loaded | cfg_load;
        end
    end

    dfe_clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (cfg_load),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // The shadow needs no reset, because cfg_loaded marks it valid
    always_ff @(posedge shadow_clk) begin
        cfg_lambda <= cfg_set[15:0];
        cfg_energy <= cfg_set[37:16];
        cfg_train  <= cfg_set[115:38];
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    logic [15:0] bursts;
    logic [15:0] rescues;
    logic [15:0] drops;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts  <= 16'd0;
            rescues <= 16'd0;
            drops   <= 16'd0;
        end else begin
            bursts  <= bursts + {15'd0, stat_burst_done};
            rescues <= rescues + {15'd0, stat_rescue};
            drops   <= drops + {15'd0, stat_drop};
        end
    end

    // ------------------------------------------------------------------------
    // Status request
    // ------------------------------------------------------------------------

    logic stat_dirty;
    logic stat_start;
    logic snapshot_clk;

    assign stat_start = stat_dirty & apb_up & ~stat_req & ~stat_ack_seen;

    // Dirty out of reset, so that the cleared counters are sent once; also
    // kept dirty while the APB side is in reset, which clears its copy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_dirty <= 1'b1;
        end else if (stat_burst_done | stat_rescue | stat_drop | ~apb_up) begin
            stat_dirty <= 1'b1;
        end else if (stat_start) begin
            stat_dirty <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_req <= 1'b0;
        end else if (stat_start) begin
            stat_req <= 1'b1;
        end else if (stat_ack_seen) begin
            stat_req <= 1'b0;
        end
    end

    dfe_clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (stat_start),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // No reset: the APB side may still load this after a core reset cuts
    // the request, so it must not change then.
    always_ff @(posedge snapshot_clk) begin
        stat_data <= {drops, rescues, bursts};
    end

endmodule

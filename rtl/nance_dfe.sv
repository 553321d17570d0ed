// ============================================================================
// nance_dfe.sv : EDGE burst equalizer block top
// ============================================================================

module nance_dfe (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [63:0] smp_data,
    input  logic [1:0]  smp_carrier,
    input  logic [2:0]  smp_slot,
    input  logic        smp_first,
    input  logic        smp_last,

    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [15:0] dec_data,
    output logic        dec_first,
    output logic        dec_last,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_n;
    logic apb_rst_n;

    dfe_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    dfe_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------
    // Chains are stitched in the flow, which rewires these outputs.
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // APB registers and the pclk side of the crossings
    // ------------------------------------------------------------------------
    logic         commit;
    logic         commit_allowed;
    logic [15:0]  held_lambda;
    logic [21:0]  held_energy;
    logic [77:0]  held_train;
    logic [2:0]   state;
    logic [15:0]  bursts;
    logic [15:0]  rescues;
    logic [15:0]  drops;

    logic         apb_alive;
    logic         core_alive;
    logic         cfg_req;
    logic         cfg_ack;
    logic [115:0] cfg_set;
    logic         stat_req;
    logic         stat_ack;
    logic [47:0]  stat_data;

    logic [15:0]  cfg_lambda;
    logic [21:0]  cfg_energy;
    logic [77:0]  cfg_train;
    logic         cfg_loaded;
    logic         stat_rescue;
    logic         stat_burst_done;
    logic         stat_drop;

    dfe_apb_regs u_apb_regs (
        .pclk           (pclk),
        .rst_n          (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .commit_allowed (commit_allowed),
        .commit         (commit),
        .held_lambda    (held_lambda),
        .held_energy    (held_energy),
        .held_train     (held_train),
        .state          (state),
        .bursts         (bursts),
        .rescues        (rescues),
        .drops          (drops)
    );

    dfe_cfg_apb u_cfg_apb (
        .pclk           (pclk),
        .rst_n          (apb_rst_n),
        .scan_en        (scan_en),
        .commit         (commit),
        .commit_allowed (commit_allowed),
        .held_lambda    (held_lambda),
        .held_energy    (held_energy),
        .held_train     (held_train),
        .state          (state),
        .bursts         (bursts),
        .rescues        (rescues),
        .drops          (drops),
        .apb_alive      (apb_alive),
        .core_alive     (core_alive),
        .cfg_loaded     (cfg_loaded),
        .cfg_req        (cfg_req),
        .cfg_ack        (cfg_ack),
        .cfg_set        (cfg_set),
        .stat_req       (stat_req),
        .stat_ack       (stat_ack),
        .stat_data      (stat_data)
    );

    // ------------------------------------------------------------------------
    // Core side of the crossings
    // ------------------------------------------------------------------------
    dfe_cfg_core u_cfg_core (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .core_alive      (core_alive),
        .apb_alive       (apb_alive),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_set         (cfg_set),
        .stat_req        (stat_req),
        .stat_ack        (stat_ack),
        .stat_data       (stat_data),
        .cfg_lambda      (cfg_lambda),
        .cfg_energy      (cfg_energy),
        .cfg_train       (cfg_train),
        .cfg_loaded      (cfg_loaded),
        .stat_rescue     (stat_rescue),
        .stat_burst_done (stat_burst_done),
        .stat_drop       (stat_drop)
    );

    // ------------------------------------------------------------------------
    // Sample input and burst buffers
    // ------------------------------------------------------------------------
    logic        fill_free;
    logic        wr_en;
    logic [7:0]  wr_addr;
    logic [63:0] wr_data;
    logic        burst_done;
    logic [1:0]  burst_done_carrier;
    logic [2:0]  burst_done_slot;
    logic [2:0]  burst_done_scale;

    logic        burst_avail;
    logic [1:0]  burst_carrier;
    logic [2:0]  burst_slot;
    logic [2:0]  burst_scale;
    logic        burst_release;
    logic        sample_rd_en;
    logic [7:0]  sample_rd_addr;
    logic [63:0] sample_rd_data;

    dfe_input u_input (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .smp_valid          (smp_valid),
        .smp_ready          (smp_ready),
        .smp_data           (smp_data),
        .smp_carrier        (smp_carrier),
        .smp_slot           (smp_slot),
        .smp_first          (smp_first),
        .smp_last           (smp_last),
        .fill_free          (fill_free),
        .wr_en              (wr_en),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .burst_done         (burst_done),
        .burst_done_carrier (burst_done_carrier),
        .burst_done_slot    (burst_done_slot),
        .burst_done_scale   (burst_done_scale),
        .stat_drop          (stat_drop)
    );

    dfe_burst_buffer u_burst_buffer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .fill_free          (fill_free),
        .wr_en              (wr_en),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .burst_done         (burst_done),
        .burst_done_carrier (burst_done_carrier),
        .burst_done_slot    (burst_done_slot),
        .burst_done_scale   (burst_done_scale),
        .burst_avail        (burst_avail),
        .burst_carrier      (burst_carrier),
        .burst_slot         (burst_slot),
        .burst_scale        (burst_scale),
        .burst_release      (burst_release),
        .sample_rd_en       (sample_rd_en),
        .sample_rd_addr     (sample_rd_addr),
        .sample_rd_data     (sample_rd_data)
    );

    // ------------------------------------------------------------------------
    // Equalizer core
    // ------------------------------------------------------------------------
    logic        dec_push;
    logic [15:0] dec_push_data;
    logic        dec_push_first;
    logic        dec_push_last;
    logic        dec_space;

    dfe_core u_core (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .burst_avail    (burst_avail),
        .burst_carrier  (burst_carrier),
        .burst_slot     (burst_slot),
        .burst_scale    (burst_scale),
        .burst_release  (burst_release),
        .sample_rd_en   (sample_rd_en),
        .sample_rd_addr (sample_rd_addr),
        .sample_rd_data (sample_rd_data),
        .dec_push       (dec_push),
        .dec_push_data  (dec_push_data),
        .dec_push_first (dec_push_first),
        .dec_push_last  (dec_push_last),
        .dec_space      (dec_space),
        .cfg_lambda     (cfg_lambda),
        .cfg_energy     (cfg_energy),
        .cfg_train      (cfg_train),
        .cfg_loaded     (cfg_loaded),
        .stat_rescue    (stat_rescue)
    );

    // ------------------------------------------------------------------------
    // Decision output
    // ------------------------------------------------------------------------
    dfe_output u_output (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .dec_push        (dec_push),
        .dec_push_data   (dec_push_data),
        .dec_push_first  (dec_push_first),
        .dec_push_last   (dec_push_last),
        .dec_space       (dec_space),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (dec_data),
        .dec_first       (dec_first),
        .dec_last        (dec_last),
        .stat_burst_done (stat_burst_done)
    );

endmodule

// ============================================================================
// nance_dfe_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

// Delays follow the plusargs, and the APB tasks drive with non-blocking
// assignments so that no pclk edge sees a change in its own time step.
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */

module nance_dfe_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int BURST_WORDS     = 156;
  localparam int BURST_DECISIONS = 116;
  localparam int CASE_WORDS      = 16384;
  localparam int CASE_DECISIONS  = 16384;
  localparam int CASE_LINES      = 256;
  localparam int PLAN_BURSTS     = 512;
  localparam int PLAN_WORDS      = 32768;
  localparam int ERROR_LINES     = 25;
  localparam int APB_WAIT_LIMIT  = 200;
  localparam int COMMIT_WAITS    = 10;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real TIMESLOT_NS    = 576_923.0;
  localparam int FORWARD_TRAINING_CYCLES = 26 * 80;
  localparam int BURST_GOAL_CYCLES       = 14_500;
  localparam int WORKLOAD_SLOTS          = 1;

  // reference limits in percent of the compared decisions
  localparam int REFERENCE_ERROR_LIMIT = 5;
  localparam int DIFFERENCE_LIMIT      = 2;

  // latencies in pclk cycles
  localparam int COMMIT_TO_PENDING_CLEAR = 6;
  localparam int STATE_SYNC_LAG          = 3;
  localparam int COUNTER_TO_REGISTER     = 16;
  localparam int CORE_RELEASE_TO_ALIVE   = 4;
  localparam int CORE_RELEASE_TO_SET     = 8;
  localparam int CORE_RELEASE_TO_STATUS  = 6;
  localparam int APB_RELEASE_TO_STATUS   = 16;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA  = 12'h004;
  localparam logic [11:0] ADDR_ENERGY  = 12'h008;
  localparam logic [11:0] ADDR_TRAIN0  = 12'h00C;
  localparam logic [11:0] ADDR_TRAIN1  = 12'h010;
  localparam logic [11:0] ADDR_TRAIN2  = 12'h014;
  localparam logic [11:0] ADDR_COMMIT  = 12'h018;
  localparam logic [11:0] ADDR_STATE   = 12'h01C;
  localparam logic [11:0] ADDR_BURSTS  = 12'h020;
  localparam logic [11:0] ADDR_RESCUES = 12'h024;
  localparam logic [11:0] ADDR_DROPS   = 12'h028;

  localparam logic [31:0] ID_VALUE     = 32'h4E44_0100;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_FAE1;
  localparam logic [31:0] ENERGY_RESET = 32'h001B_8000;

  localparam logic [31:0] STATE_IN_RESET = 32'h1;
  localparam logic [31:0] STATE_PENDING  = 32'h2;
  localparam logic [31:0] STATE_LOADED   = 32'h4;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string       test_name = "workload";
  string       case_stem = "";
  string       alt_stem  = "";
  int unsigned seed      = 1;
  real         period_ns = 7.5;
  real         pclk_phase_ns;
  real         async_ns;
  real         core_reset_ns;
  real         apb_reset_ns;
  longint      timeslot_cycles;
  longint      watchdog_cycles = 200_000;
  bit          judge_limit = 1'b0;
  bit          settings_ready = 1'b0;

  // ==========================================================================
  // Ports and device
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [63:0] smp_data = '0;
  logic [1:0]  smp_carrier = '0;
  logic [2:0]  smp_slot = '0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [15:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nance_dfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .smp_carrier (smp_carrier),
    .smp_slot    (smp_slot),
    .smp_first   (smp_first),
    .smp_last    (smp_last),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk edges sit 61 ps off the 250 ps grid that clk edges and reset changes
  // use, so no two of them share a time step.
  initial begin
    wait (settings_ready);
    #(pclk_phase_ns);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Samples are taken just before the edge, so every check sees what a flop
  // of the device saw, whatever the order of processes in the time step.
  clocking core_cb @(posedge clk);
    default input #1step;
    input rst_n, smp_valid, smp_ready, dec_valid, dec_ready, dec_data, dec_first, dec_last;
  endclocking

  clocking apb_cb @(posedge pclk);
    default input #1step;
    input presetn, apb_pready, apb_prdata, apb_pslverr;
  endclocking

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================
  int     error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LINES)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (error_count == ERROR_LINES + 1)
      $display("ERROR further errors not printed");
  endfunction

  task automatic finish_run();
    if (have_rls)
      void'(check_reference(case_first_burst, judge_limit));
    $display("RESULT test %s seed %0d case %s: %0d errors in %0d cycles", test_name, seed,
             case_stem == "" ? "none" : case_stem, error_count, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [79:0] case_smp  [CASE_WORDS];
  logic [79:0] alt_smp   [CASE_WORDS];
  logic [19:0] case_dec  [CASE_DECISIONS];
  logic [19:0] alt_dec   [CASE_DECISIONS];
  logic [19:0] case_rls  [CASE_DECISIONS];
  logic [19:0] alt_rls   [CASE_DECISIONS];
  logic [19:0] case_sym  [CASE_DECISIONS];
  logic [43:0] case_cfg  [CASE_LINES];
  logic [43:0] alt_cfg   [CASE_LINES];
  logic [43:0] case_stat [CASE_LINES];
  logic [43:0] alt_stat  [CASE_LINES];

  int case_words = 0;
  int case_decisions = 0;
  int case_rls_decisions = 0;
  int case_symbols = 0;
  int case_writes = 0;
  int case_stats = 0;
  int alt_decisions = 0;
  int alt_writes = 0;
  bit have_dec = 1'b0;
  bit have_rls = 1'b0;
  bit have_alt_rls = 1'b0;
  bit have_stat = 1'b0;
  bit have_alt = 1'b0;

  typedef struct {
    int         first;
    int         words;
    bit         valid;
    logic [1:0] carrier;
    logic [2:0] slot;
    int         dec_base;
    int         rls_base;
  } source_burst_t;

  source_burst_t source [PLAN_BURSTS];
  int            source_count = 0;
  int            source_valid = 0;

  function automatic string case_path(string stem, string kind);
    return {"tests/cases/", stem, ".", kind, ".hex"};
  endfunction

  // Hand-made protocol cases (prefix tb_) carry no decision values.
  function automatic bit model_case(string stem);
    return stem.len() < 3 || stem.substr(0, 2) != "tb_";
  endfunction

  function automatic int count_lines20(ref logic [19:0] lines [CASE_DECISIONS]);
    int count;
    count = 0;
    while (count < CASE_DECISIONS && lines[count] !== '1)
      count++;
    return count;
  endfunction

  function automatic int count_lines44(ref logic [43:0] lines [CASE_LINES]);
    int count;
    count = 0;
    while (count < CASE_LINES && lines[count] !== '1)
      count++;
    return count;
  endfunction

  task automatic load_case();
    source_count = 0;
    source_valid = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_smp[i] = '1;
      alt_smp[i]  = '1;
    end
    for (int i = 0; i < CASE_DECISIONS; i++) begin
      case_dec[i] = '1;
      alt_dec[i]  = '1;
      case_rls[i] = '1;
      alt_rls[i]  = '1;
      case_sym[i] = '1;
    end
    for (int i = 0; i < CASE_LINES; i++) begin
      case_cfg[i]  = '1;
      alt_cfg[i]   = '1;
      case_stat[i] = '1;
      alt_stat[i]  = '1;
    end

    // samples and configuration; a missing file leaves its array empty
    $readmemh(case_path(case_stem, "smp"), case_smp);
    case_words = 0;
    while (case_words < CASE_WORDS && case_smp[case_words] !== '1)
      case_words++;
    if (case_words == 0)
      fail($sformatf("case %s has no sample words", case_stem));
    $readmemh(case_path(case_stem, "cfg"), case_cfg);
    case_writes = count_lines44(case_cfg);
    if (case_writes == 0)
      fail($sformatf("case %s has no configuration", case_stem));

    // expected results
    $readmemh(case_path(case_stem, "dec"), case_dec);
    case_decisions = count_lines20(case_dec);
    have_dec = case_decisions > 0;
    $readmemh(case_path(case_stem, "rls"), case_rls);
    case_rls_decisions = count_lines20(case_rls);
    $readmemh(case_path(case_stem, "sym"), case_sym);
    case_symbols = count_lines20(case_sym);
    have_rls = case_rls_decisions > 0 && case_symbols == case_rls_decisions;
    $readmemh(case_path(case_stem, "stat"), case_stat);
    case_stats = count_lines44(case_stat);
    have_stat = case_stats > 0;
    if (model_case(case_stem) && !(have_dec && have_rls && have_stat))
      fail($sformatf("case %s lacks its expected decisions, RLS decisions, symbols or status",
                     case_stem));

    // second configuration over the same samples
    if (alt_stem != "") begin
      $readmemh(case_path(alt_stem, "smp"), alt_smp);
      $readmemh(case_path(alt_stem, "dec"), alt_dec);
      $readmemh(case_path(alt_stem, "cfg"), alt_cfg);
      $readmemh(case_path(alt_stem, "stat"), alt_stat);
      $readmemh(case_path(alt_stem, "rls"), alt_rls);
      alt_decisions = count_lines20(alt_dec);
      alt_writes = count_lines44(alt_cfg);
      have_alt = alt_decisions > 0 && alt_writes > 0;
      have_alt_rls = have_rls && count_lines20(alt_rls) == case_rls_decisions;
      if (!have_alt || (have_rls && !have_alt_rls))
        fail($sformatf("case %s lacks its expected decisions, RLS decisions or configuration",
                       alt_stem));
      for (int i = 0; i <= case_words; i++)
        if (alt_smp[i] !== case_smp[i]) begin
          fail($sformatf("cases %s and %s differ in sample word %0d", case_stem, alt_stem, i));
          break;
        end
    end

    split_bursts();
  endtask

  // A source burst runs from a word with smp_first to the next word with
  // smp_last. Only whole, well-formed bursts own a block of 116 decisions.
  function automatic void split_bursts();
    int start;
    bit open;
    bit good;

    open = 1'b0;
    good = 1'b0;
    start = 0;
    for (int i = 0; i < case_words; i++) begin
      if (case_smp[i][72] || !open) begin
        if (open)
          close_source(start, i - start, 1'b0);
        open = 1'b1;
        good = case_smp[i][72];
        start = i;
      end else if (case_smp[i][71:64] != case_smp[start][71:64]) begin
        good = 1'b0;
      end
      if (case_smp[i][73]) begin
        close_source(start, i - start + 1, good);
        open = 1'b0;
      end
    end
    if (open)
      close_source(start, case_words - start, 1'b0);

    if (have_dec && case_decisions != source_valid * BURST_DECISIONS)
      fail($sformatf("case %s: %0d expected decisions for %0d bursts", case_stem, case_decisions,
                     source_valid));
    if (have_rls && case_rls_decisions != source_valid * BURST_DECISIONS)
      fail($sformatf("case %s: %0d RLS decisions for %0d bursts", case_stem, case_rls_decisions,
                     source_valid));
    if (have_alt && alt_decisions != case_decisions)
      fail($sformatf("case %s has %0d decisions, %s has %0d", alt_stem, alt_decisions, case_stem,
                     case_decisions));
    for (int i = 0; i < case_decisions; i++)
      if (case_dec[i][16] != (i % BURST_DECISIONS == 0)
          || case_dec[i][17] != (i % BURST_DECISIONS == BURST_DECISIONS - 1)) begin
        fail($sformatf("case %s: framing flags wrong on expected decision %0d", case_stem, i));
        break;
      end
  endfunction

  function automatic void close_source(int start, int words, bit good);
    if (source_count >= PLAN_BURSTS)
      return;
    source[source_count].first    = start;
    source[source_count].words    = words;
    source[source_count].valid    = good && words == BURST_WORDS;
    source[source_count].carrier  = case_smp[start][65:64];
    source[source_count].slot     = case_smp[start][70:68];
    source[source_count].dec_base = -1;
    source[source_count].rls_base = -1;
    if (source[source_count].valid) begin
      if (have_dec)
        source[source_count].dec_base = source_valid * BURST_DECISIONS;
      if (have_rls)
        source[source_count].rls_base = source_valid * BURST_DECISIONS;
      source_valid++;
    end
    source_count++;
  endfunction

  function automatic logic [31:0] case_status(logic [11:0] address, output bit found);
    found = 1'b0;
    for (int i = 0; i < case_stats; i++)
      if (case_stat[i][43:32] == address) begin
        found = 1'b1;
        return case_stat[i][31:0];
      end
    return '0;
  endfunction

  // Rescues the second set gives on the same samples, unknown without its file.
  function automatic bit alt_rescues_zero();
    for (int i = 0; i < CASE_LINES && alt_stat[i] !== '1; i++)
      if (alt_stat[i][43:32] == ADDR_RESCUES)
        return alt_stat[i][31:0] == '0;
    return 1'b0;
  endfunction

  function automatic int first_valid_source(int after);
    for (int i = after; i < source_count; i++)
      if (source[i].valid)
        return i;
    for (int i = 0; i < source_count; i++)
      if (source[i].valid)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Burst plan
  // ==========================================================================
  typedef struct {
    int         first;
    int         words;
    bit         produces;
    int         drops;
    int         source_index;
    int         dec_base;
    int         rls_base;
    bit         expect_primary;
    bit         expect_alt;
    logic [1:0] carrier;
    logic [2:0] slot;
    longint     offer_cycle;
    longint     offered;
    longint     first_accept;
    longint     last_accept;
    longint     first_decision;
    longint     right_decision;
    longint     last_decision;
    real        last_decision_ns;
    int         received;
    int         rls_differences;
    int         alt_differences;
    int         reference_errors;
    int         alt_reference_errors;
    bit         matches_primary;
    bit         matches_alt;
    bit         equal_primary;
    bit         equal_alt;
    bit         done;
    bit         cut;
  } plan_burst_t;

  plan_burst_t plan [PLAN_BURSTS];
  logic [79:0] plan_words [PLAN_WORDS];
  int          plan_count = 0;
  int          plan_word_count = 0;
  int          case_first_burst = 0;

  function automatic int plan_open(int words, longint offer_cycle);
    int index;
    index = plan_count;
    if (plan_count >= PLAN_BURSTS || plan_word_count + words > PLAN_WORDS) begin
      fail("burst plan is full");
      return PLAN_BURSTS - 1;
    end
    plan[index] = '{default: 0};
    plan[index].first        = plan_word_count;
    plan[index].words        = words;
    plan[index].source_index = -1;
    plan[index].dec_base     = -1;
    plan[index].rls_base     = -1;
    plan[index].offer_cycle  = offer_cycle;
    plan[index].offered      = -1;
    plan[index].first_accept = -1;
    plan[index].last_accept  = -1;
    plan_word_count += words;
    plan_count++;
    return index;
  endfunction

  // Copies a source burst into the plan. The index lets a test edit the
  // words before they are sent.
  function automatic int plan_burst(int source_index, longint offer_cycle);
    int index;
    index = plan_open(source[source_index].words, offer_cycle);
    plan[index].produces     = source[source_index].valid;
    plan[index].drops        = source[source_index].valid ? 0 : 1;
    plan[index].source_index = source_index;
    plan[index].dec_base     = source[source_index].dec_base;
    plan[index].rls_base     = source[source_index].rls_base;
    plan[index].expect_primary = 1'b1;
    plan[index].carrier      = source[source_index].carrier;
    plan[index].slot         = source[source_index].slot;
    for (int i = 0; i < source[source_index].words; i++)
      plan_words[plan[index].first + i] = case_smp[source[source_index].first + i];
    return index;
  endfunction

  // A one-word burst with smp_first and smp_last is dropped at once.
  function automatic int plan_short_burst(longint offer_cycle);
    int index;
    index = plan_open(1, offer_cycle);
    plan[index].drops = 1;
    plan[index].carrier = 2'(random_range(0, 3));
    plan[index].slot = 3'(random_range(0, 7));
    plan_words[plan[index].first] = {8'h03, 1'b0, plan[index].slot, 2'b00, plan[index].carrier,
                                     32'(next_random()), 32'(next_random())};
    return index;
  endfunction

  // Words outside a burst are discarded and not counted.
  function automatic int plan_stray_words(int words, longint offer_cycle);
    int index;
    index = plan_open(words, offer_cycle);
    for (int i = 0; i < words; i++)
      plan_words[plan[index].first + i] = {8'h00, 4'(random_range(0, 7)), 4'(random_range(0, 3)),
                                           32'(next_random()), 32'(next_random())};
    return index;
  endfunction

  // Only the last planned burst can change length.
  function automatic void plan_end_early(int index, int words, bit with_last);
    if (with_last)
      plan_words[plan[index].first + words - 1][73] = 1'b1;
    plan_word_count = plan[index].first + words;
    plan[index].words = words;
    plan[index].produces = 1'b0;
    plan[index].drops = 1;
  endfunction

  function automatic void plan_change_tags(int index, int from_word);
    for (int i = from_word; i < plan[index].words; i++)
      plan_words[plan[index].first + i][65:64] = plan[index].carrier + 2'd1;
    plan[index].produces = 1'b0;
    plan[index].drops = 1;
  endfunction

  // Moves smp_last one word on, so that word 155 arrives without it.
  function automatic void plan_overlong(int index);
    logic [79:0] extra;
    extra = plan_words[plan[index].first + plan[index].words - 1];
    plan_words[plan[index].first + plan[index].words - 1][73] = 1'b0;
    plan_words[plan[index].first + plan[index].words] = extra;
    plan[index].words++;
    plan_word_count++;
    plan[index].produces = 1'b0;
    plan[index].drops = 1;
  endfunction

  // ==========================================================================
  // Stream bench
  // ==========================================================================
  int core_reset_count = 0;
  int apb_reset_count = 0;
  real apb_release_ns = 0.0;

  always @(negedge rst_n)
    core_reset_count++;

  always @(negedge presetn)
    apb_reset_count++;

  always @(posedge presetn)
    apb_release_ns = $realtime;

  // sample driver
  bit     drive_enable = 1'b0;
  bit     resume_cut_burst = 1'b0;
  int     drive_burst = 0;
  int     drive_word = 0;
  int     gap_percent = 0;
  int     gap_longest = 1;
  int     gap_left = 0;
  bit     sample_waiting = 1'b0;
  bit     reset_now = 1'b0;
  int     since_transfer = 100;
  bit     mid_burst = 1'b0;

  // decision side
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_PHASED} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          ready_phase_left = 0;
  int          pending [$];
  int          out_burst = -1;
  int          out_position = 0;
  longint      decisions_accepted = 0;
  int          bursts_completed = 0;
  int          bursts_since_reset = 0;
  int          drops_since_reset = 0;
  bit          held_valid = 1'b0;
  logic [17:0] held_word = '0;
  int          seen_core_resets = 0;
  int          edges_since_release = 100;
  longint      last_progress = 0;

  always @(core_cb) begin
    cycle <= cycle + 1;

    // core reset cuts the bursts in flight
    reset_now = core_reset_count != seen_core_resets;
    if (reset_now) begin
      seen_core_resets = core_reset_count;
      if (drive_word != 0 && drive_burst < plan_count) begin
        plan[drive_burst].cut = 1'b1;
        plan[drive_burst].produces = 1'b0;
        plan[drive_burst].drops = 0;
        if (!resume_cut_burst) begin
          drive_burst++;
          drive_word = 0;
        end
      end
      if (out_burst >= 0)
        plan[out_burst].cut = 1'b1;
      while (pending.size() > 0)
        plan[pending.pop_front()].cut = 1'b1;
      out_burst = -1;
      out_position = 0;
      held_valid = 1'b0;
      bursts_since_reset = 0;
      drops_since_reset = 0;
      mid_burst = 1'b0;
    end

    // Quiet ports in reset and on the two edges after its release. Scan mode
    // bypasses the reset synchronizer, so only the reset itself is quiet.
    if (!core_cb.rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 100)
      edges_since_release++;
    if ((edges_since_release == 0 || (edges_since_release <= 2 && !scan_mode))
        && {core_cb.smp_ready, core_cb.dec_valid, core_cb.dec_first, core_cb.dec_last} != 4'b0000)
      fail($sformatf("smp_ready %b dec_valid %b dec_first %b dec_last %b with the core in reset",
                     core_cb.smp_ready, core_cb.dec_valid, core_cb.dec_first, core_cb.dec_last));
    if (!core_cb.rst_n && core_cb.dec_data != '0)
      fail($sformatf("dec_data %h while rst_n is low", core_cb.dec_data));

    // decision held until accepted
    if (held_valid && core_cb.rst_n) begin
      if (!core_cb.dec_valid)
        fail("dec_valid fell before its decision was accepted");
      else if ({core_cb.dec_first, core_cb.dec_last, core_cb.dec_data} !== held_word)
        fail("decision changed while waiting for dec_ready");
    end
    held_valid = core_cb.rst_n && core_cb.dec_valid && !core_cb.dec_ready;
    held_word = {core_cb.dec_first, core_cb.dec_last, core_cb.dec_data};

    if (core_cb.rst_n && core_cb.dec_valid && core_cb.dec_ready)
      accept_decision(core_cb.dec_data, core_cb.dec_first, core_cb.dec_last);

    // input pacing: 3 quiet cycles after a transfer, then ready inside a burst
    if (since_transfer < 100)
      since_transfer++;
    if (core_cb.rst_n && edges_since_release > 2) begin
      if (since_transfer <= 3 && core_cb.smp_ready)
        fail($sformatf("smp_ready is 1 %0d cycles after a transfer", since_transfer));
      if (since_transfer > 3 && mid_burst && !core_cb.smp_ready)
        fail("smp_ready is 0 inside a burst that holds a buffer");
    end

    sample_waiting = 1'b0;
    if (core_cb.smp_valid && core_cb.smp_ready && core_cb.rst_n) begin
      since_transfer = 0;
      accept_word();
    end else if (core_cb.smp_valid) begin
      sample_waiting = 1'b1;
    end

    // a planned pause on either stream is not a stop
    if (ready_mode == READY_LOW
        || (drive_burst < plan_count && drive_word == 0 && cycle < plan[drive_burst].offer_cycle))
      last_progress = cycle;

    drive_samples();
    drive_ready();
  end

  task automatic accept_word();
    int index;
    index = drive_burst;
    last_progress = cycle;
    if (drive_word == 0)
      plan[index].first_accept = cycle;
    drive_word++;
    mid_burst = plan[index].produces && drive_word < plan[index].words;
    if (drive_word == plan[index].words) begin
      plan[index].last_accept = cycle;
      if (plan[index].produces)
        pending.push_back(index);
      drops_since_reset += plan[index].drops;
      drive_burst++;
      drive_word = 0;
    end
    if (gap_percent > 0 && random_percent(gap_percent))
      gap_left = random_range(1, gap_longest);
  endtask

  // A word once offered stays until accepted. Only a core reset withdraws it.
  task automatic drive_samples();
    logic [79:0] word;
    if (sample_waiting && !reset_now)
      return;
    if (gap_left > 0) begin
      gap_left--;
      smp_valid <= 1'b0;
      return;
    end
    if (!drive_enable || drive_burst >= plan_count || cycle < plan[drive_burst].offer_cycle) begin
      smp_valid <= 1'b0;
      return;
    end
    word = plan_words[plan[drive_burst].first + drive_word];
    if (plan[drive_burst].offered < 0)
      plan[drive_burst].offered = cycle;
    smp_valid   <= 1'b1;
    smp_data    <= word[63:0];
    smp_carrier <= word[65:64];
    smp_slot    <= word[70:68];
    smp_first   <= word[72];
    smp_last    <= word[73];
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_HIGH:   dec_ready <= 1'b1;
      READY_LOW:    dec_ready <= 1'b0;
      READY_RANDOM: dec_ready <= random_percent(ready_percent);
      READY_PHASED: begin
        if (ready_phase_left == 0) begin
          ready_phase_left = random_range(20, 1500);
          case (random_range(0, 3))
            0:       ready_percent = 2;
            1:       ready_percent = 30;
            2:       ready_percent = 80;
            default: ready_percent = 100;
          endcase
        end
        ready_phase_left--;
        dec_ready <= random_percent(ready_percent);
      end
      default:      dec_ready <= 1'b1;
    endcase
  endtask

  task automatic accept_decision(input logic [15:0] data, input logic first, input logic last);
    int          index;
    logic [19:0] expected;
    logic [15:0] other;
    logic [2:0]  sent;
    logic [2:0]  reference;

    decisions_accepted++;
    last_progress = cycle;
    if (out_burst < 0) begin
      if (pending.size() == 0) begin
        fail($sformatf("decision %h accepted with no burst outstanding", data));
        return;
      end
      out_burst = pending.pop_front();
      out_position = 0;
      plan[out_burst].first_decision = cycle;
      plan[out_burst].matches_primary = 1'b1;
      plan[out_burst].matches_alt = 1'b1;
      plan[out_burst].equal_primary = 1'b1;
      plan[out_burst].equal_alt = 1'b1;
    end
    index = out_burst;

    // framing and tags
    if (first != (out_position == 0) || last != (out_position == BURST_DECISIONS - 1))
      fail($sformatf("burst %0d decision %0d: dec_first %0b dec_last %0b", index, out_position,
                     first, last));
    if (data[15:13] != plan[index].slot || data[12:11] != plan[index].carrier)
      fail($sformatf("burst %0d decision %0d: slot %0d carrier %0d, expected %0d and %0d", index,
                     out_position, data[15:13], data[12:11], plan[index].slot,
                     plan[index].carrier));

    // values, against either set where a COMMIT races the burst
    if (plan[index].dec_base >= 0) begin
      expected = case_dec[plan[index].dec_base + out_position];
      other = alt_dec[plan[index].dec_base + out_position][15:0];
      if (data != expected[15:0])
        plan[index].equal_primary = 1'b0;
      if (!have_alt || data != other)
        plan[index].equal_alt = 1'b0;
      if (!plan[index].expect_primary || data != expected[15:0])
        plan[index].matches_primary = 1'b0;
      if (!plan[index].expect_alt || data != other)
        plan[index].matches_alt = 1'b0;
      if (!plan[index].matches_primary && !plan[index].matches_alt) begin
        if (plan[index].expect_primary && plan[index].expect_alt)
          fail($sformatf("burst %0d decision %0d: %h, expected %h or %h, one set throughout", index,
                         out_position, data, expected[15:0], other));
        else
          fail($sformatf("burst %0d decision %0d: %h, expected %h", index, out_position, data,
                         plan[index].expect_primary ? expected[15:0] : other));
        plan[index].matches_primary = plan[index].expect_primary;
        plan[index].matches_alt = plan[index].expect_alt;
      end
    end
    // reference decisions of both sets against the sent symbols
    if (plan[index].rls_base >= 0) begin
      sent = case_sym[plan[index].rls_base + out_position][2:0];
      reference = case_rls[plan[index].rls_base + out_position][2:0];
      if (data[2:0] != reference)
        plan[index].rls_differences++;
      if (reference != sent)
        plan[index].reference_errors++;
      if (have_alt_rls) begin
        reference = alt_rls[plan[index].rls_base + out_position][2:0];
        if (data[2:0] != reference)
          plan[index].alt_differences++;
        if (reference != sent)
          plan[index].alt_reference_errors++;
      end
    end
    if (out_position == BURST_DECISIONS / 2)
      plan[index].right_decision = cycle;
    plan[index].received++;
    out_position++;

    if (out_position == BURST_DECISIONS) begin
      plan[index].last_decision = cycle;
      plan[index].last_decision_ns = $realtime;
      plan[index].done = 1'b1;
      bursts_completed++;
      bursts_since_reset++;
      out_burst = -1;
      out_position = 0;
    end
  endtask

  // ==========================================================================
  // Asynchronous reset checks
  // ==========================================================================
  always @(negedge rst_n) begin
    #0.1;
    if (!rst_n && {smp_ready, dec_valid, dec_first, dec_last, dec_data} != '0)
      fail("core outputs did not clear with rst_n");
  end

  always @(negedge presetn) begin
    #0.1;
    if (!presetn && {apb_pready, apb_pslverr, apb_prdata} != '0)
      fail("APB outputs did not clear with presetn");
  end

  int apb_edges_since_release = 100;

  always @(apb_cb) begin
    if (!apb_cb.presetn)
      apb_edges_since_release = 0;
    else if (apb_edges_since_release < 100)
      apb_edges_since_release++;
    if (apb_edges_since_release <= 2
        && {apb_cb.apb_pready, apb_cb.apb_pslverr, apb_cb.apb_prdata} != '0)
      fail($sformatf("pready %b pslverr %b prdata %h with the APB side in reset",
                     apb_cb.apb_pready, apb_cb.apb_pslverr, apb_cb.apb_prdata));
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int apb_last_waits = 0;
  bit apb_allow_waits = 1'b0;

  // Starts right after a rising pclk edge. A reset of the APB side during
  // the transfer abandons it, as a master in reset would. An access whose
  // setup phase ends while the APB side is still leaving reset may wait.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int resets;
    int waits;
    bit fresh;
    resets = apb_reset_count;
    fresh = !presetn || $realtime - apb_release_ns < 2 * PCLK_PERIOD_NS;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : 32'(next_random());
    @(apb_cb);
    apb_penable <= 1'b1;
    waits = 0;
    aborted = 1'b0;
    forever begin
      @(apb_cb);
      if (!apb_cb.presetn || apb_reset_count != resets) begin
        aborted = 1'b1;
        break;
      end
      if (apb_cb.apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    rdata = apb_cb.apb_prdata;
    slverr = apb_cb.apb_pslverr;
    apb_last_waits = waits;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    if (aborted)
      return;

    // wait states and write data
    if (write && address[11:2] == ADDR_COMMIT[11:2]) begin
      if (waits > COMMIT_WAITS)
        fail($sformatf("COMMIT waited %0d pclk cycles", waits));
    end else if (waits != 0 && !apb_allow_waits && !fresh) begin
      fail($sformatf("access to %h (write %0b) took %0d wait states", address, write, waits));
    end
    if (write && rdata != '0)
      fail($sformatf("apb_prdata %h on a write to %h", rdata, address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_transfer(1'b1, address, value, rdata, slverr, aborted);
    if (!aborted && slverr)
      fail($sformatf("write of %h to %h: pslverr", value, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, address, '0, value, slverr, aborted);
    if (!aborted && slverr)
      fail($sformatf("read of %h: pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_transfer(write, address, wdata, rdata, slverr, aborted);
    if (!slverr)
      fail($sformatf("%s: no pslverr", what));
    if (rdata != '0)
      fail($sformatf("%s: prdata %h", what, rdata));
  endtask

  // Waits so that the next read samples the register on the first pclk edge
  // at or after the given time.
  task automatic apb_wait_until(input real deadline_ns);
    while ($realtime + PCLK_PERIOD_NS < deadline_ns)
      @(apb_cb);
  endtask

  task automatic idle_pclk(input int count);
    repeat (count) @(apb_cb);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Reset edges land 125 ps off the clk grid, away from every clk and pclk
  // edge, so that the order of events in one time step decides no check.
  task automatic to_async_point();
    @(core_cb);
    #(async_ns);
  endtask

  // A positive skew asserts presetn later than rst_n, a negative one earlier.
  task automatic pulse_resets(input bit core, input bit apb, input real skew_ns);
    fork
      if (core) begin
        if (apb && skew_ns < 0.0)
          #(-skew_ns);
        rst_n = 1'b0;
        #(core_reset_ns);
        rst_n = 1'b1;
      end
      if (apb) begin
        if (core && skew_ns > 0.0)
          #(skew_ns);
        presetn = 1'b0;
        #(apb_reset_ns);
        presetn = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  bit          cfg_is_default = 1'b1;

  task automatic write_set(input bit alternate);
    logic [43:0] line;
    cfg_is_default = 1'b1;
    for (int i = 0; i < (alternate ? alt_writes : case_writes); i++) begin
      line = alternate ? alt_cfg[i] : case_cfg[i];
      if (line[43:32] == ADDR_COMMIT)
        continue;
      apb_write(line[43:32], line[31:0]);
      if (line[43:32] == ADDR_LAMBDA && line[31:0] != LAMBDA_RESET)
        cfg_is_default = 1'b0;
      if (line[43:32] == ADDR_ENERGY && line[31:0] != ENERGY_RESET)
        cfg_is_default = 1'b0;
      if (line[43:32] >= ADDR_TRAIN0 && line[43:32] <= ADDR_TRAIN2 && line[31:0] != '0)
        cfg_is_default = 1'b0;
    end
  endtask

  task automatic commit_and_wait(input string what);
    apb_write(ADDR_COMMIT, 32'h1);
    idle_pclk(COMMIT_TO_PENDING_CLEAR - 1);
    apb_expect(ADDR_STATE, STATE_LOADED, what);
  endtask

  task automatic configure(input bit alternate);
    write_set(alternate);
    commit_and_wait("STATE after COMMIT");
  endtask

  // Bursts of a case pair whose expected set is the first, the second or
  // either of the two.
  int race_sources = 0;

  function automatic int race_burst(int step, bit first_set, bit second_set);
    int index;
    index = plan_burst(first_valid_source(step % race_sources), 0);
    plan[index].expect_primary = first_set;
    plan[index].expect_alt = second_set;
    return index;
  endfunction

  task automatic wait_stream_idle(input longint limit, input string what);
    while (!(drive_burst >= plan_count && pending.size() == 0 && out_burst < 0)) begin
      @(core_cb);
      if (cycle - last_progress > limit) begin
        fail($sformatf("%s: stream stopped for %0d cycles, %0d of %0d bursts sent, %0d waiting",
                       what, limit, drive_burst, plan_count, pending.size()));
        return;
      end
    end
  endtask

  // Counters reach the registers at most 16 pclk cycles after the event.
  task automatic check_counters(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    bit          found;
    bit          exact;

    idle_pclk(COUNTER_TO_REGISTER);
    apb_expect(ADDR_BURSTS, 32'(bursts_since_reset % 65536), {what, ": BURSTS"});
    apb_expect(ADDR_DROPS, 32'(drops_since_reset % 65536), {what, ": DROPS"});
    apb_read(ADDR_RESCUES, value);
    if (!have_stat)
      return;

    // The case's rescue count holds for an exact replay, and a case with no
    // rescue gives none in any order.
    exact = core_reset_count == 1 && plan_count == source_count;
    for (int i = 0; i < plan_count; i++)
      if (plan[i].source_index != i || plan[i].cut)
        exact = 1'b0;
    expected = case_status(ADDR_RESCUES, found);
    if (found && (exact || (expected == '0 && (alt_stem == "" || alt_rescues_zero())))
        && value != expected)
      fail($sformatf("%s: RESCUES reads %0d, expected %0d", what, value, expected));
    if (exact) begin
      expected = case_status(ADDR_BURSTS, found);
      if (found && expected != 32'(bursts_since_reset))
        fail($sformatf("%s: %0d bursts completed, the case expects %0d", what, bursts_since_reset,
                       expected));
      expected = case_status(ADDR_DROPS, found);
      if (found && expected != 32'(drops_since_reset))
        fail($sformatf("%s: %0d drops, the case expects %0d", what, drops_since_reset, expected));
    end
  endtask

  task automatic check_all_delivered();
    for (int i = 0; i < plan_count; i++)
      if (plan[i].produces && !plan[i].cut && plan[i].received != BURST_DECISIONS)
        fail($sformatf("burst %0d: %0d of %0d decisions", i, plan[i].received, BURST_DECISIONS));
  endtask

  // A burst that followed the second set throughout is judged against the
  // reference of that set.
  function automatic bit alt_used(int index);
    return have_alt_rls && !plan[index].equal_primary && plan[index].equal_alt;
  endfunction

  function automatic int burst_differences(int index);
    return alt_used(index) ? plan[index].alt_differences : plan[index].rls_differences;
  endfunction

  function automatic int burst_reference_errors(int index);
    return alt_used(index) ? plan[index].alt_reference_errors : plan[index].reference_errors;
  endfunction

  // Processing of a burst is taken to start at the later of the transfer of
  // its last word and the transfer of the previous burst's dec_last, the
  // earliest points that the ports show. The span therefore includes the
  // hand-over of up to 12 cycles and the previous burst's drain.
  task automatic report_bursts(input bit figures);
    longint longest;
    longint stall;
    longint previous_done;
    longint start;
    longint span;
    longint wait_first;
    string  outcome;
    int     differences;

    longest = 0;
    stall = 0;
    previous_done = -1;
    differences = 0;
    for (int i = 0; i < plan_count; i++) begin
      differences += burst_differences(i);
      wait_first = plan[i].first_accept >= 0 ? plan[i].first_accept - plan[i].offered : 0;
      if (plan[i].produces && plan[i].done) begin
        start = plan[i].last_accept;
        if (previous_done > start)
          start = previous_done;
        span = plan[i].last_decision - start;
        if (span > longest)
          longest = span;
        previous_done = plan[i].last_decision;
        if (wait_first > stall)
          stall = wait_first;
        if (plan[i].source_index >= 0)
          $display("BURST %0d carrier %0d slot %0d: wait %0d, processing %0d cycles, %0d RLS differences, %0d RLS errors",
                   i, plan[i].carrier, plan[i].slot, wait_first, span, burst_differences(i),
                   burst_reference_errors(i));
      end else if (plan[i].source_index >= 0) begin
        outcome = plan[i].cut ? "cut by reset" : plan[i].drops > 0 ? "dropped" : "not finished";
        $display("BURST %0d carrier %0d slot %0d: %0d decisions, %s", i, plan[i].carrier,
                 plan[i].slot, plan[i].received, outcome);
      end
    end
    if (figures) begin
      $display("FIGURE burst_cycles %0d", longest);
      $display("FIGURE carrier_stall_cycles %0d", stall);
    end
    if (have_rls)
      $display("FIGURE rls_decision_differences %0d", differences);
  endtask

  // The limit holds where the reference itself decides well, over every
  // decision that the run compared from the given burst on. It is a datapath
  // figure, so only the workload and decisions runs judge it, and a miss of
  // the recursion cannot hide a failure of the stream or register checks.
  function automatic bit check_reference(input int first_burst, input bit judge);
    int compared;
    int differences;
    int errors;
    real difference_percent;
    real error_percent;

    compared = 0;
    differences = 0;
    errors = 0;
    for (int i = first_burst; i < plan_count; i++)
      if (plan[i].rls_base >= 0) begin
        compared += plan[i].received;
        differences += burst_differences(i);
        errors += burst_reference_errors(i);
      end
    if (compared == 0)
      return 1'b0;
    difference_percent = 100.0 * differences / compared;
    error_percent = 100.0 * errors / compared;
    $display("NOTE case %s RLS reference: %0d symbol errors (%0.1f%%), %0d decisions differ (%0.1f%%), %0d compared",
             case_stem, errors, error_percent, differences, difference_percent, compared);
    if (100 * errors >= REFERENCE_ERROR_LIMIT * compared) begin
      $display("NOTE the reference makes %0d%% or more symbol errors, so the difference limit is not applied",
               REFERENCE_ERROR_LIMIT);
      return 1'b0;
    end
    if (!judge) begin
      $display("NOTE the difference limit is judged in the workload and decisions runs, not in this one");
      return 1'b0;
    end
    if (100 * differences > DIFFERENCE_LIMIT * compared)
      fail($sformatf("case %s: %0.1f%% of the decisions differ from the RLS reference, more than %0d%%",
                     case_stem, difference_percent, DIFFERENCE_LIMIT));
    return 1'b1;
  endfunction

  task automatic finish_stream(input string what);
    wait_stream_idle(60_000, what);
    check_all_delivered();
    check_counters(what);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  // Each timeslot's bursts are offered together at the slot boundary, as the
  // channelizer delivers four aligned carriers, and must be finished before
  // the next slot begins. The first two timeslots of the case are played.
  task automatic test_workload();
    int     timeslot;
    int     slots;
    longint base;
    longint slot_end;

    configure(1'b0);
    @(core_cb);
    base = cycle + 10;
    timeslot = 0;
    for (int i = 0; i < source_count; i++) begin
      if (i > 0 && source[i].slot != source[i - 1].slot)
        timeslot++;
      if (timeslot < WORKLOAD_SLOTS)
        void'(plan_burst(i, base + longint'(timeslot) * timeslot_cycles));
    end
    slots = timeslot < WORKLOAD_SLOTS ? timeslot + 1 : WORKLOAD_SLOTS;
    watchdog_cycles = cycle + (longint'(slots) + 1) * timeslot_cycles + plan_count * 60_000;
    ready_mode = READY_HIGH;
    drive_enable = 1'b1;
    wait_stream_idle(60_000, "workload");
    check_all_delivered();
    timeslot = 0;
    for (int i = 0; i < plan_count; i++) begin
      if (i > 0 && plan[i].slot != plan[i - 1].slot)
        timeslot++;
      slot_end = base + (longint'(timeslot) + 1) * timeslot_cycles;
      if (plan[i].done && plan[i].last_decision > slot_end)
        fail($sformatf("burst %0d finished %0d cycles after the end of its timeslot", i,
                       plan[i].last_decision - slot_end));
    end
    report_bursts(1'b1);
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================
  // Two long dec_ready stalls, one longer than forward training while the
  // parked left half leaves, and one longer than a whole burst.
  task automatic test_backpressure();
    longint first_burst;
    longint stall;

    configure(1'b0);
    for (int i = 0; i < source_count && plan_count < 3; i++)
      void'(plan_burst(i, 0));
    watchdog_cycles = cycle + 600_000;
    gap_percent = 25;
    gap_longest = 40;
    ready_mode = READY_PHASED;
    drive_enable = 1'b1;

    wait (decisions_accepted >= 10);
    ready_mode = READY_LOW;
    repeat (FORWARD_TRAINING_CYCLES + 1000) @(core_cb);
    ready_mode = READY_PHASED;

    wait ((bursts_completed >= 1 && out_burst >= 0 && out_position >= 70)
          || (drive_burst >= plan_count && pending.size() == 0 && out_burst < 0));
    first_burst = plan[0].last_decision - plan[0].last_accept;
    stall = longint'(BURST_GOAL_CYCLES) + 6000;
    if (first_burst + 2000 > stall)
      stall = first_burst + 2000;
    $display("NOTE dec_ready held low for %0d cycles", stall);
    ready_mode = READY_LOW;
    repeat (int'(stall)) @(core_cb);
    ready_mode = READY_PHASED;

    finish_stream("backpressure");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] masks [5];
    logic [31:0] held_values [5];
    logic [31:0] pattern;
    logic [11:0] address;
    int          waits;
    real         release_ns;
    int          ready_edges [2];

    masks[0] = 32'h0000_FFFF;
    masks[1] = 32'h003F_FFFF;
    masks[2] = 32'h3FFF_FFFF;
    masks[3] = 32'h3FFF_FFFF;
    masks[4] = 32'h0003_FFFF;

    // reset values, power-up state without a set
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA reset");
    apb_expect(ADDR_ENERGY, ENERGY_RESET, "ENERGY reset");
    apb_expect(ADDR_TRAIN0, '0, "TRAIN0 reset");
    apb_expect(ADDR_TRAIN1, '0, "TRAIN1 reset");
    apb_expect(ADDR_TRAIN2, '0, "TRAIN2 reset");
    apb_expect(ADDR_STATE, '0, "STATE after power-up");
    apb_expect(ADDR_BURSTS, '0, "BURSTS reset");
    apb_expect(ADDR_RESCUES, '0, "RESCUES reset");
    apb_expect(ADDR_DROPS, '0, "DROPS reset");

    // read/write registers, unused bits, address bits 1 and 0
    for (int r = 0; r < 5; r++) begin
      address = ADDR_LAMBDA + 12'(4 * r);
      apb_write(address, '1);
      apb_expect(address, masks[r], "all ones");
      apb_write(address | 12'h3, '0);
      apb_expect(address | 12'h1, '0, "zeros through address bits 1 and 0");
      pattern = next_random();
      apb_write(address | 12'h2, pattern);
      held_values[r] = pattern & masks[r];
    end
    for (int r = 0; r < 5; r++)
      apb_expect(ADDR_LAMBDA + 12'(4 * r), held_values[r], "random pattern");

    // read-only registers keep their value
    apb_expect_error(1'b1, ADDR_ID, 32'h0, "write to ID");
    apb_expect_error(1'b1, ADDR_STATE, '1, "write to STATE");
    apb_expect_error(1'b1, ADDR_BURSTS, '1, "write to BURSTS");
    apb_expect_error(1'b1, ADDR_RESCUES, '1, "write to RESCUES");
    apb_expect_error(1'b1, ADDR_DROPS, '1, "write to DROPS");
    apb_expect(ADDR_ID, ID_VALUE, "ID after write");
    apb_expect(ADDR_STATE, '0, "STATE after write");
    apb_expect(ADDR_BURSTS, '0, "BURSTS after write");
    apb_expect(ADDR_DROPS, '0, "DROPS after write");
    apb_expect_error(1'b0, ADDR_COMMIT, '0, "read of COMMIT");
    apb_expect(ADDR_STATE, '0, "STATE after a read of COMMIT");

    // unmapped addresses
    apb_expect_error(1'b0, 12'h02C, '0, "read of 0x02C");
    apb_expect_error(1'b1, 12'h02C, '1, "write to 0x02C");
    apb_expect_error(1'b0, 12'hFFC, '0, "read of 0xFFC");
    apb_expect_error(1'b1, 12'hFFF, '1, "write to 0xFFF");
    for (int i = 0; i < 6; i++) begin
      address = 12'(random_range(11, 1023) * 4);
      apb_expect_error(random_percent(50), address, next_random(), "unmapped address");
    end
    for (int r = 0; r < 5; r++)
      apb_expect(ADDR_LAMBDA + 12'(4 * r), held_values[r], "held register after errors");

    // first COMMIT and its latency
    apb_write(ADDR_COMMIT, 32'h0);
    if (apb_last_waits != 0)
      fail("first COMMIT waited");
    idle_pclk(COMMIT_TO_PENDING_CLEAR - 1);
    apb_expect(ADDR_STATE, STATE_LOADED, "STATE 6 pclk cycles after COMMIT");

    // COMMIT during a transfer waits, other accesses do not
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_STATE, value);
    if ((value & ~STATE_PENDING) != STATE_LOADED)
      fail($sformatf("STATE %h during a transfer", value));
    apb_write(ADDR_LAMBDA, 32'h0000_F000);
    apb_expect(ADDR_LAMBDA, 32'h0000_F000, "LAMBDA written during a transfer");
    apb_write(ADDR_COMMIT, 32'h2);
    waits = apb_last_waits;
    $display("NOTE COMMIT issued during a transfer waited %0d pclk cycles", waits);
    apb_write(ADDR_COMMIT, 32'h3);
    if (apb_last_waits == 0)
      fail("back-to-back COMMIT completed without waiting for the transfer");
    idle_pclk(COMMIT_TO_PENDING_CLEAR - 1);
    apb_expect(ADDR_STATE, STATE_LOADED, "STATE after back-to-back COMMIT");
    for (int r = 1; r < 5; r++)
      apb_expect(ADDR_LAMBDA + 12'(4 * r), held_values[r], "held register after COMMIT");

    // status latency: a one-word burst is dropped at once
    drive_enable = 1'b1;
    for (int i = 0; i < 3; i++) begin
      void'(plan_short_burst(cycle));
      wait (drive_burst == plan_count);
      @(apb_cb);
      idle_pclk(COUNTER_TO_REGISTER - 1);
      apb_expect(ADDR_DROPS, 32'(i + 1), "DROPS 16 pclk cycles after a drop");
    end
    apb_expect(ADDR_BURSTS, '0, "BURSTS after drops");

    // writes and COMMIT during a long core reset
    to_async_point();
    rst_n = 1'b0;
    @(apb_cb);
    idle_pclk(STATE_SYNC_LAG);
    apb_expect(ADDR_STATE, STATE_IN_RESET | STATE_PENDING, "STATE during core reset, resend pending");
    apb_write(ADDR_ENERGY, 32'h0019_8000);
    apb_write(ADDR_COMMIT, 32'h0);
    if (apb_last_waits != 0)
      fail("COMMIT during core reset waited");
    apb_expect(ADDR_STATE, STATE_IN_RESET | STATE_PENDING, "STATE after a COMMIT during core reset");
    idle_pclk(4);
    #(async_ns);
    rst_n = 1'b1;
    release_ns = $realtime;
    @(apb_cb);
    apb_wait_until(release_ns + CORE_RELEASE_TO_STATUS * PCLK_PERIOD_NS);
    apb_expect(ADDR_DROPS, '0, "DROPS 6 pclk cycles after core reset");
    apb_expect(ADDR_BURSTS, '0, "BURSTS after core reset");
    apb_wait_until(release_ns + (CORE_RELEASE_TO_SET + STATE_SYNC_LAG) * PCLK_PERIOD_NS);
    apb_expect(ADDR_STATE, STATE_LOADED, "STATE after core reset with a remembered COMMIT");
    apb_expect(ADDR_ENERGY, 32'h0019_8000, "ENERGY after core reset");
    apb_expect(ADDR_LAMBDA, 32'h0000_F000, "LAMBDA after core reset");

    // APB reset returns the held registers and forgets the committed set
    void'(plan_short_burst(cycle));
    wait (drive_burst == plan_count);
    @(apb_cb);
    idle_pclk(COUNTER_TO_REGISTER - 1);
    apb_expect(ADDR_DROPS, 32'h1, "DROPS before APB reset");
    to_async_point();
    pulse_resets(1'b0, 1'b1, 0.0);
    release_ns = $realtime;
    @(apb_cb);
    apb_allow_waits = 1'b1;
    apb_read(ADDR_DROPS, value);
    apb_allow_waits = 1'b0;
    check_status_clear(value, release_ns);
    apb_read(ADDR_DROPS, value);
    check_status_clear(value, release_ns);
    apb_expect(ADDR_ID, ID_VALUE, "ID after APB reset");
    apb_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA after APB reset");
    apb_expect(ADDR_ENERGY, ENERGY_RESET, "ENERGY after APB reset");
    apb_expect(ADDR_TRAIN0, '0, "TRAIN0 after APB reset");
    idle_pclk(STATE_SYNC_LAG);
    apb_expect(ADDR_STATE, STATE_LOADED, "STATE after APB reset, core set kept");
    to_async_point();
    pulse_resets(1'b1, 1'b0, 0.0);
    release_ns = $realtime;
    @(apb_cb);
    apb_wait_until(release_ns + (CORE_RELEASE_TO_SET + STATE_SYNC_LAG) * PCLK_PERIOD_NS);
    apb_expect(ADDR_STATE, '0, "STATE after core reset that follows an APB reset");
    apb_expect(ADDR_STATE, '0, "STATE stays without a set");
    commit_and_wait("COMMIT after both resets");

    // Scan mode hands the raw reset pins to the flops, so the core raises
    // smp_ready two clk cycles earlier than after a functional reset.
    core_reset_to_ready(1'b0, ready_edges[0]);
    core_reset_to_ready(1'b1, ready_edges[1]);
    if (ready_edges[1] != ready_edges[0] - 2)
      fail($sformatf("smp_ready rises %0d clk edges after a core reset, %0d in scan mode",
                     ready_edges[0], ready_edges[1]));
    to_async_point();
    scan_mode = 1'b1;
    pulse_resets(1'b0, 1'b1, 0.0);
    @(apb_cb);
    apb_allow_waits = 1'b1;
    apb_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA after APB reset in scan mode");
    apb_allow_waits = 1'b0;
    if (apb_last_waits != 0)
      fail($sformatf("first access after APB reset in scan mode waited %0d pclk cycles",
                     apb_last_waits));
    to_async_point();
    scan_mode = 1'b0;
  endtask

  task automatic core_reset_to_ready(input bit scan, output int edges);
    idle_pclk(2);
    to_async_point();
    scan_mode = scan;
    pulse_resets(1'b1, 1'b0, 0.0);
    edges = 0;
    do begin
      @(core_cb);
      edges++;
    end while (!core_cb.smp_ready && edges < 50);
    to_async_point();
    scan_mode = 1'b0;
  endtask

  // A status register holds 0 after an APB reset until the core sends its
  // counters again. The request crosses two synchronizers, so the register
  // changes no earlier than the fifth pclk edge after the release. A read
  // returns the value from the end of its setup phase, so reads that end by
  // the sixth edge are judged.
  task automatic check_status_clear(input logic [31:0] value, input real release_ns);
    if ($realtime - release_ns > 6 * PCLK_PERIOD_NS)
      $display("NOTE a status read after APB reset ended %0.1f ns after the release, too late to judge",
               $realtime - release_ns);
    else if (value != '0)
      fail($sformatf("status register reads %h before the core sent it after APB reset", value));
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================
  // The first reset falls inside a burst's input while another burst is
  // processed, and the rest of the cut input still arrives and must be
  // discarded. The next burst repeats the cut burst's samples and tags, and
  // the second reset cuts it while its decisions leave, with its twin offered.
  task automatic read_after_core_reset(input string what);
    logic [31:0] value;
    real         release_ns;
    wait (rst_n);
    release_ns = $realtime;
    @(apb_cb);
    apb_read(ADDR_STATE, value);
    apb_wait_until(release_ns + CORE_RELEASE_TO_ALIVE * PCLK_PERIOD_NS);
    apb_read(ADDR_STATE, value);
    if (value[0])
      fail($sformatf("%s: STATE %h 4 pclk cycles after core reset", what, value));
    apb_wait_until(release_ns + CORE_RELEASE_TO_STATUS * PCLK_PERIOD_NS);
    apb_expect(ADDR_BURSTS, '0, {what, ": BURSTS after core reset"});
    apb_expect(ADDR_DROPS, '0, {what, ": DROPS after core reset"});
    apb_expect(ADDR_RESCUES, '0, {what, ": RESCUES after core reset"});
    apb_wait_until(release_ns + (CORE_RELEASE_TO_SET + STATE_SYNC_LAG) * PCLK_PERIOD_NS);
    apb_expect(ADDR_STATE, STATE_LOADED, {what, ": STATE after core reset"});
  endtask

  task automatic test_core_reset();
    int other_source;
    int cut_source;
    int index;
    int position;

    configure(1'b0);
    if (cfg_is_default)
      $display("NOTE the case uses the reset configuration, so the resend is not told apart");
    watchdog_cycles = 600_000;
    other_source = first_valid_source(0);
    cut_source = first_valid_source(other_source + 1);
    drive_enable = 1'b1;
    ready_mode = READY_HIGH;

    // reset inside the input of a burst while another is processed
    void'(plan_short_burst(0));
    void'(plan_burst(other_source, 0));
    index = plan_burst(cut_source, 0);
    resume_cut_burst = 1'b1;
    position = random_range(20, 140);
    wait (drive_burst == index && drive_word >= position);
    to_async_point();
    pulse_resets(1'b1, 1'b0, 0.0);
    read_after_core_reset("input burst");
    wait (drive_burst > index);
    resume_cut_burst = 1'b0;

    // reset while the decisions of the repeated burst leave
    index = plan_burst(cut_source, 0);
    void'(plan_short_burst(0));
    position = random_range(1, 100);
    wait (out_burst == index && out_position >= position);
    to_async_point();
    void'(plan_burst(cut_source, 0));
    pulse_resets(1'b1, 1'b0, 0.0);
    read_after_core_reset("decision stream");
    if (plan[index].done || !plan[index].cut)
      fail("the burst under the reset was not cut");
    finish_stream("core reset");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: APB reset
  // ==========================================================================
  task automatic test_apb_reset();
    logic [31:0] value;
    real         release_ns;
    int          base;
    int          waiting;
    int          resets;

    configure(1'b0);
    if (cfg_is_default)
      $display("NOTE the case uses the reset configuration, so a lost set is not told apart");
    watchdog_cycles = 400_000;
    base = first_valid_source(0);
    for (int i = 0; i < 2; i++)
      void'(plan_burst(first_valid_source(base + i), 0));
    void'(plan_short_burst(0));
    drive_enable = 1'b1;
    ready_mode = READY_PHASED;

    // reset while status is read and decisions leave, then a write in the
    // first cycle after it
    wait (decisions_accepted >= 30);
    resets = apb_reset_count;
    fork
      begin
        @(apb_cb);
        while (apb_reset_count == resets)
          apb_read(ADDR_BURSTS, value);
      end
      begin
        repeat (random_range(20, 200)) @(core_cb);
        #(async_ns);
        pulse_resets(1'b0, 1'b1, 0.0);
      end
    join
    release_ns = apb_release_ns;
    @(apb_cb);
    apb_allow_waits = 1'b1;
    apb_write(ADDR_TRAIN0, 32'h1234_5678);
    apb_allow_waits = 1'b0;
    apb_expect(ADDR_TRAIN0, 32'h1234_5678, "write in the first cycle after APB reset");
    apb_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA after APB reset");
    apb_expect(ADDR_ENERGY, ENERGY_RESET, "ENERGY after APB reset");
    apb_write(ADDR_TRAIN0, '0);
    apb_wait_until(release_ns + APB_RELEASE_TO_STATUS * PCLK_PERIOD_NS);
    apb_expect(ADDR_DROPS, 32'(drops_since_reset), "DROPS restored after APB reset");
    apb_read(ADDR_BURSTS, value);
    if (value != 32'(bursts_since_reset) && value + 1 != 32'(bursts_since_reset))
      fail($sformatf("BURSTS reads %0d after APB reset, %0d completed", value, bursts_since_reset));
    apb_expect(ADDR_STATE, STATE_LOADED, "STATE after APB reset");

    // the core keeps its set through the APB reset
    wait_stream_idle(60_000, "APB reset");
    check_all_delivered();

    // with the committed set forgotten, a core reset leaves the core waiting
    to_async_point();
    pulse_resets(1'b1, 1'b0, 0.0);
    wait (rst_n);
    waiting = plan_burst(first_valid_source(base + 1), cycle);
    repeat (3000) @(core_cb);
    if (out_burst >= 0 || plan[waiting].done)
      fail("decisions left while the core held no set");
    apb_expect(ADDR_STATE, '0, "STATE without a set after APB and core reset");
    configure(1'b0);
    finish_stream("APB reset");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: reset sweep
  // ==========================================================================
  // Each reset kind at its minimum length falls in every clk cycle of a
  // configuration transfer and of a status transfer, from a random start.
  // At two offsets where an APB reset cuts a COMMIT of the second set, a
  // burst then shows that the core holds the whole old or the whole new set.
  typedef enum {KIND_CORE, KIND_APB, KIND_BOTH} reset_kind_t;

  int set_checks [2];

  task automatic sweep_step(input reset_kind_t kind, input bit status_transfer, input int offset);
    logic [31:0] value;
    real         skew_ns;
    bit          check_set;
    int          index;
    real         release_ns;
    bit          core;
    bit          apb;

    core = kind != KIND_APB;
    apb = kind != KIND_CORE;
    skew_ns = (kind == KIND_BOTH && offset % 2 == 1) ? random_range(-8, 8) * 2.5 : 0.0;
    check_set = have_alt && kind == KIND_APB && !status_transfer
                && (offset == set_checks[0] || offset == set_checks[1]);

    // random start state
    idle_pclk(random_range(0, 3));
    if (random_percent(30)) begin
      void'(plan_short_burst(cycle));
      wait (drive_burst == plan_count);
      @(apb_cb);
    end
    if (check_set)
      write_set(1'b1);
    else if (random_percent(30))
      apb_write(ADDR_LAMBDA + 12'(4 * random_range(0, 4)), next_random());

    // transfer with a reset in the given clk cycle
    fork
      begin
        if (status_transfer) begin
          void'(plan_short_burst(cycle));
          wait (drive_burst == plan_count);
        end else begin
          bit          slverr;
          bit          aborted;
          apb_transfer(1'b1, ADDR_COMMIT, 32'h0, value, slverr, aborted);
        end
      end
      begin
        #(offset * period_ns + async_ns);
        pulse_resets(core, apb, skew_ns);
      end
    join
    wait (rst_n && presetn);
    release_ns = $realtime;
    @(apb_cb);

    // recovery
    if (apb) begin
      apb_allow_waits = 1'b1;
      apb_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA in the first cycle after reset");
      apb_allow_waits = 1'b0;
    end else begin
      apb_read(ADDR_STATE, value);
    end
    apb_wait_until(release_ns + APB_RELEASE_TO_STATUS * PCLK_PERIOD_NS);
    apb_expect(ADDR_DROPS, 32'(drops_since_reset), $sformatf("DROPS after %s reset at cycle %0d",
               kind.name(), offset));
    apb_wait_until(release_ns + (CORE_RELEASE_TO_SET + STATE_SYNC_LAG) * PCLK_PERIOD_NS);
    apb_read(ADDR_STATE, value);
    if (kind == KIND_BOTH && value != '0)
      fail($sformatf("STATE %h after both resets at cycle %0d", value, offset));
    if (kind != KIND_BOTH && value != STATE_LOADED)
      fail($sformatf("STATE %h after %s reset at cycle %0d", value, kind.name(), offset));
    if (check_set) begin
      index = race_burst(0, 1'b1, 1'b1);
      wait_stream_idle(60_000, "set after an APB reset");
      $display("NOTE APB reset at cycle %0d of a COMMIT: the core kept the %s set", offset,
               plan[index].matches_alt ? "new" : "old");
    end
    if (kind != KIND_CORE || value != STATE_LOADED) begin
      write_set(1'b0);
      commit_and_wait($sformatf("COMMIT after %s reset at cycle %0d", kind.name(), offset));
    end
  endtask

  task automatic test_reset_sweep();
    int cycles;
    race_sources = source_valid;
    set_checks[0] = random_range(3, 9);
    set_checks[1] = random_range(10, 17);
    configure(1'b0);
    drive_enable = 1'b1;
    watchdog_cycles = 2_000_000;
    for (int kind = 0; kind < 3; kind++) begin
      cycles = int'((COMMIT_TO_PENDING_CLEAR + 4) * PCLK_PERIOD_NS / period_ns);
      for (int offset = 0; offset <= cycles; offset++)
        sweep_step(reset_kind_t'(kind), 1'b0, offset);
      cycles = int'((COUNTER_TO_REGISTER + 2) * PCLK_PERIOD_NS / period_ns);
      for (int offset = 0; offset <= cycles; offset++)
        sweep_step(reset_kind_t'(kind), 1'b1, offset);
    end
    finish_stream("reset sweep");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: drops
  // ==========================================================================
  task automatic test_drops();
    int index;
    int good;
    int last_drop;

    configure(1'b0);
    watchdog_cycles = 800_000;

    // the case up to the first good burst after its last drop
    last_drop = -1;
    for (int i = 0; i < source_count; i++)
      if (!source[i].valid)
        last_drop = i;
    for (int i = 0; i < source_count; i++) begin
      void'(plan_burst(i, 0));
      if (i > last_drop && source[i].valid)
        break;
    end
    good = first_valid_source(0);
    index = plan_burst(good, 0);
    plan_change_tags(index, random_range(1, 154));
    void'(plan_stray_words(3, 0));
    index = plan_burst(good, 0);
    plan_end_early(index, random_range(2, 154), 1'b0);
    index = plan_burst(good, 0);
    plan_end_early(index, random_range(2, 155), 1'b1);
    void'(plan_short_burst(0));
    index = plan_burst(good, 0);
    plan_overlong(index);
    void'(plan_stray_words(2, 0));
    void'(plan_burst(good, 0));
    drive_enable = 1'b1;
    gap_percent = 10;
    gap_longest = 8;
    finish_stream("drops");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: replay
  // ==========================================================================
  // Plays a case as it stands, with mild gaps on both streams.
  task automatic test_replay(input bit rescue);
    logic [31:0] rescues;
    bit          found;

    configure(1'b0);
    rescues = case_status(ADDR_RESCUES, found);
    if (rescue && (!found || rescues == '0))
      fail($sformatf("case %s reaches no rescue", case_stem));
    for (int i = 0; i < source_count; i++)
      void'(plan_burst(i, 0));
    watchdog_cycles = cycle + 100_000 + source_count * 30_000;
    gap_percent = 5;
    gap_longest = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    drive_enable = 1'b1;
    finish_stream("replay");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: commit race
  // ==========================================================================
  // The two cases share their samples and differ in two registers. While one
  // burst runs and the next waits in its buffer, a COMMIT of the other set
  // lands near the end of the running burst. A set that reached the core
  // before the running burst's dec_last left must be used whole by the
  // waiting burst, and a later one may give either set, but only whole. The
  // COMMIT moves in halving steps towards the point where the waiting burst
  // changes sets. A COMMIT during a core reset sets the bursts after it.
  task automatic test_commit_race();
    bit     alternate;
    bit     took_new;
    int     running;
    int     racing;
    int     differing;
    longint spacing;
    longint lead;
    longint step_size;
    real    commit_ns;
    real    separation_ns;
    string  side;
    string  outcome;

    if (!have_alt) begin
      fail("the commit race needs a second case");
      return;
    end
    differing = 0;
    for (int i = 0; i < case_writes; i++)
      if (case_cfg[i][43:32] != ADDR_COMMIT && case_cfg[i] != alt_cfg[i])
        differing++;
    $display("NOTE cases %s and %s differ in %0d configuration writes", case_stem, alt_stem,
             differing);
    race_sources = source_valid;
    configure(1'b0);
    alternate = 1'b0;
    watchdog_cycles = 800_000;
    drive_enable = 1'b1;
    running = race_burst(0, 1'b1, 1'b0);
    spacing = 0;
    lead = 0;
    step_size = 0;

    for (int step = 0; step < 3; step++) begin
      racing = race_burst(step + 1, 1'b1, 1'b1);
      write_set(!alternate);

      // The search starts 128 cycles after the expected dec_last, taken as
      // eight decision spacings after decision 108, and moves by up to 192.
      wait (out_burst == running && out_position >= 100);
      if (step == 0) begin
        spacing = (cycle - plan[running].right_decision) / (100 - longint'(BURST_DECISIONS) / 2);
        lead = 8 * spacing + 128;
        step_size = 128;
      end
      wait (out_burst == running && out_position >= 108);
      repeat (int'(lead)) @(core_cb);
      @(apb_cb);
      apb_write(ADDR_COMMIT, 32'h1);
      commit_ns = $realtime;

      // The set is in the core 3 pclk cycles after the COMMIT, and the
      // waiting burst cannot start before the running one's last push.
      wait (plan[running].done || plan[running].cut);
      if (commit_ns + 3 * PCLK_PERIOD_NS + 3 * period_ns < plan[running].last_decision_ns) begin
        plan[racing].expect_primary = alternate;
        plan[racing].expect_alt = !alternate;
      end
      wait (plan[racing].received >= BURST_DECISIONS / 2 || plan[racing].cut);
      took_new = alternate ? plan[racing].equal_primary : plan[racing].equal_alt;
      if (plan[racing].equal_primary && plan[racing].equal_alt)
        $display("NOTE commit race step %0d: both sets give the same left half", step);
      outcome = took_new ? "new" : "old";
      if (!(plan[racing].expect_primary && plan[racing].expect_alt))
        outcome = {outcome, ", the new one required"};
      separation_ns = commit_ns - plan[running].last_decision_ns;
      side = "after";
      if (separation_ns < 0.0) begin
        side = "before";
        separation_ns = -separation_ns;
      end
      $display("NOTE commit race step %0d, COMMIT %0d cycles after decision 108, %0.0f ns %s dec_last: %s set",
               step, lead, separation_ns, side, outcome);
      lead = took_new ? lead + step_size : (lead > step_size ? lead - step_size : 0);
      step_size = step_size > 1 ? step_size / 2 : 1;
      alternate = !alternate;
      running = racing;
    end
    wait_stream_idle(60_000, "commit race");

    // COMMIT of the other set inside a core reset
    to_async_point();
    rst_n = 1'b0;
    @(apb_cb);
    idle_pclk(STATE_SYNC_LAG);
    write_set(!alternate);
    apb_write(ADDR_COMMIT, 32'h1);
    #(async_ns);
    rst_n = 1'b1;
    alternate = !alternate;
    void'(race_burst(0, !alternate, alternate));
    finish_stream("commit race");
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Test: decisions
  // ==========================================================================
  // Each case starts from both resets with its own set, and the given bursts
  // are played with dec_ready high. The decision limit is judged over each
  // case alone. A case whose reference makes too many symbol errors to be
  // judged fails the run, because the run would then assert nothing on it.
  localparam int DECISION_CASES = 9;

  task automatic test_decisions();
    string names [DECISION_CASES] = '{"backpressure", "reset", "commit", "commit_alt", "low_energy",
                                      "high_energy", "low_ratio", "held_out", "two_path"};
    int    firsts [DECISION_CASES] = '{1, 0, 0, 0, 0, 0, 0, 0, 0};
    int    bursts [DECISION_CASES] = '{1, 1, 1, 1, 2, 2, 2, 2, 2};
    int    total;

    total = 0;
    for (int k = 0; k < DECISION_CASES; k++)
      total += bursts[k];
    watchdog_cycles = cycle + 100_000 + longint'(total) * 60_000;
    ready_mode = READY_HIGH;
    drive_enable = 1'b1;

    for (int k = 0; k < DECISION_CASES; k++) begin
      if (k > 0) begin
        to_async_point();
        pulse_resets(1'b1, 1'b1, 0.0);
        @(apb_cb);
        idle_pclk(CORE_RELEASE_TO_ALIVE + 1);
      end

      case_stem = names[k];
      load_case();
      configure(1'b0);
      case_first_burst = plan_count;
      for (int i = firsts[k]; i < source_count && plan_count - case_first_burst < bursts[k]; i++)
        if (source[i].valid)
          void'(plan_burst(i, 0));
      if (plan_count - case_first_burst != bursts[k])
        fail($sformatf("case %s has fewer than %0d bursts from burst %0d", case_stem, bursts[k],
                       firsts[k]));

      finish_stream(case_stem);
      if (!check_reference(case_first_burst, 1'b1))
        fail($sformatf("case %s is not judged", case_stem));
      case_first_burst = plan_count;
    end
    case_stem = "";
    report_bursts(1'b0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_stem));
    void'($value$plusargs("case2=%s", alt_stem));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    void'(next_random());
    pclk_phase_ns = (random_range(0, 99) * 250 + 61) / 1000.0;
    async_ns = 1.125;
    core_reset_ns = 14 * period_ns > 4 * PCLK_PERIOD_NS ? 14 * period_ns : 4 * PCLK_PERIOD_NS;
    apb_reset_ns = 7 * period_ns > 2 * PCLK_PERIOD_NS ? 7 * period_ns : 2 * PCLK_PERIOD_NS;
    timeslot_cycles = longint'(TIMESLOT_NS / period_ns);
    judge_limit = test_name == "workload" || test_name == "decisions";
    settings_ready = 1'b1;

    if (case_stem != "")
      load_case();
    $display("RUN test %s seed %0d case %s: clk %0.3f ns, pclk phase %0.3f ns, resets %0.1f and %0.1f ns",
             test_name, seed, case_stem == "" ? "none" : case_stem, period_ns, pclk_phase_ns,
             core_reset_ns, apb_reset_ns);

    // power-up reset, at the minimum lengths in the sweep
    #0.6;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (test_name == "reset_sweep") begin
      fork
        begin
          #(core_reset_ns);
          rst_n = 1'b1;
        end
        begin
          #(apb_reset_ns);
          presetn = 1'b1;
        end
      join
    end else begin
      #(4 * core_reset_ns);
      presetn = 1'b1;
      #(10.0);
      rst_n = 1'b1;
    end
    @(apb_cb);
    idle_pclk(CORE_RELEASE_TO_ALIVE + 1);
    ready_mode = READY_HIGH;

    if (error_count == 0) begin
      case (test_name)
        "workload":     test_workload();
        "backpressure": test_backpressure();
        "registers":    test_registers();
        "core_reset":   test_core_reset();
        "apb_reset":    test_apb_reset();
        "reset_sweep":  test_reset_sweep();
        "drops":        test_drops();
        "replay":       test_replay(1'b0);
        "low_level":    test_replay(1'b0);
        "rescue":       test_replay(1'b1);
        "commit_race":  test_commit_race();
        "decisions":    test_decisions();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    wait (settings_ready);
    forever begin
      @(core_cb);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        report_bursts(test_name == "workload");
        finish_run();
      end
    end
  end

endmodule

// ---------------------------------------------------------------
// bcjr_powerup_tb.sv  both resets from random power-up states
// ---------------------------------------------------------------

module bcjr_powerup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real        APB_PERIOD       = 10.0;
  localparam real        APB_FIRST_EDGE   = 9.0;
  localparam int         LATENCY          = 92;
  localparam int         SEGMENTS_WANTED  = 3;
  localparam int         DEFAULT_TRIALS   = 100;
  localparam logic [9:0] DEFAULT_PAIR     = 10'h009;
  localparam logic [5:0] SAMPLE           = 6'd5;

  // forced case, times in ns
  localparam real        FORCED_APB_RISE  = 80.1;
  localparam real        FORCED_CORE_TAIL = 0.1;

  // ===============================================================
  // Plusargs
  // ===============================================================
  real core_period;
  int  seed;
  int  trials;

  initial begin : plusargs
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.705;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = DEFAULT_TRIALS;
    end
  end

  // ===============================================================
  // Clocks
  // ===============================================================
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  // The high phase is rounded to a whole picosecond and the low phase takes
  // the rest, so the period stays exact at 1 ps precision.
  initial begin : core_clock
    realtime high_time;
    #0;
    high_time = $floor(core_period * 500.0) / 1000.0;
    #(core_period);
    forever begin
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(core_period - high_time);
    end
  end

  // first edge at 9 ns, as in the forced case
  initial begin : apb_clock
    #(APB_FIRST_EDGE);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ===============================================================
  // Device under test
  // ===============================================================
  logic        core_rst_n  = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic [95:0] smp_data    = '0;
  logic        smp_valid   = 1'b0;
  logic        smp_start   = 1'b0;
  logic [79:0] llr_data;
  logic        llr_valid;
  logic [7:0]  llr_tag;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [5:0]  scan_out;

  bcjr_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_tag     (llr_tag),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (6'b000000),
    .scan_out    (scan_out)
  );

  // ===============================================================
  // Internal state
  // ===============================================================
  // Every hierarchical name of the bench is in this section. The flops are
  // those of the two reset synchronizers, both crossings and the register
  // block that hold state at power-up.
  logic [31:0] random_word;

  // xorshift32, so that both simulators draw the same states for a seed
  function automatic logic [31:0] next_word();
    random_word  = random_word ^ (random_word << 13);
    random_word  = random_word ^ (random_word >> 17);
    random_word  = random_word ^ (random_word << 5);
    return random_word;
  endfunction

  function automatic logic next_bit();
    logic [31:0] word;
    word = next_word();
    return word[31];
  endfunction

  function automatic logic [63:0] next_wide();
    return {next_word(), next_word()};
  endfunction

  task automatic force_released_case();
    dut.u_apb_reset_sync.first_stage         = 1'b1;
    dut.u_apb_reset_sync.q                   = 1'b1;
    dut.u_commit_cdc.request                 = 1'b0;
    dut.u_commit_cdc.defaults_due            = 1'b1;
    dut.u_commit_cdc.u_ack_sync.first_stage  = 1'b0;
    dut.u_commit_cdc.u_ack_sync.q            = 1'b0;
    dut.u_commit_cdc.u_want_sync.first_stage = 1'b0;
    dut.u_commit_cdc.u_want_sync.q           = 1'b0;
    dut.u_apb_regs.ref_low                   = '0;
    dut.u_apb_regs.ref_high                  = '0;
    dut.u_apb_regs.staged_shift              = '0;
    dut.u_apb_regs.staged_enable             = 12'h001;
  endtask

  task automatic random_power_up();
    // reset synchronizers
    dut.u_apb_reset_sync.first_stage                   = next_bit();
    dut.u_apb_reset_sync.q                             = next_bit();
    dut.u_core_reset_tree.u_sync.first_stage           = next_bit();
    dut.u_core_reset_tree.u_sync.q                     = next_bit();
    dut.u_core_reset_tree.root_rst_n                   = next_bit();
    dut.u_core_reset_tree.top_branch_rst_n             = next_bit();
    dut.u_core_reset_tree.top_rst_n                    = next_bit();
    dut.u_core_reset_tree.tile_rst_n                   = 12'(next_word());

    // commit crossing, APB side
    dut.u_commit_cdc.request                           = next_bit();
    dut.u_commit_cdc.defaults_due                      = next_bit();
    dut.u_commit_cdc.u_ack_sync.first_stage            = next_bit();
    dut.u_commit_cdc.u_ack_sync.q                      = next_bit();
    dut.u_commit_cdc.u_want_sync.first_stage           = next_bit();
    dut.u_commit_cdc.u_want_sync.q                     = next_bit();
    dut.u_commit_cdc.hold_ref                          = 42'(next_wide());
    dut.u_commit_cdc.hold_shift                        = 2'(next_word());
    dut.u_commit_cdc.hold_enable                       = 12'(next_word());

    // commit crossing, core side
    dut.u_commit_cdc.u_request_sync.first_stage        = next_bit();
    dut.u_commit_cdc.u_request_sync.q                  = next_bit();
    dut.u_commit_cdc.request_low_seen                  = next_bit();
    dut.u_commit_cdc.ack                               = next_bit();
    dut.u_commit_cdc.load_delayed                      = next_bit();
    dut.u_commit_cdc.load_later                        = next_bit();
    dut.u_commit_cdc.load_levels                       = next_bit();
    dut.u_commit_cdc.config_want                       = next_bit();
    dut.u_commit_cdc.cfg_ref                           = 42'(next_wide());
    dut.u_commit_cdc.cfg_shift                         = 2'(next_word());
    dut.u_commit_cdc.cfg_enable                        = 12'(next_word());

    // snapshot crossing, APB side
    dut.u_snapshot_cdc.read_busy                       = next_bit();
    dut.u_snapshot_cdc.owned                           = next_bit();
    dut.u_snapshot_cdc.request                         = next_bit();
    dut.u_snapshot_cdc.u_ack_sync.first_stage          = next_bit();
    dut.u_snapshot_cdc.u_ack_sync.q                    = next_bit();
    dut.u_snapshot_cdc.u_alive_sync.first_stage        = next_bit();
    dut.u_snapshot_cdc.u_alive_sync.q                  = next_bit();

    // snapshot crossing, core side
    dut.u_snapshot_cdc.u_request_sync.first_stage      = next_bit();
    dut.u_snapshot_cdc.u_request_sync.q                = next_bit();
    dut.u_snapshot_cdc.request_low_seen                = next_bit();
    dut.u_snapshot_cdc.ack                             = next_bit();
    dut.u_snapshot_cdc.core_alive                      = next_bit();
    dut.u_snapshot_cdc.snap_fail                       = next_bit();
    dut.u_snapshot_cdc.snap_seg_in                     = next_word();
    dut.u_snapshot_cdc.snap_seg_out                    = next_word();
    dut.u_snapshot_cdc.snap_seg_drop                   = next_word();
    dut.u_snapshot_cdc.snap_seg_abort                  = next_word();
    dut.u_snapshot_cdc.snap_collision                  = next_word();

    // register block
    dut.u_apb_regs.ref_low                             = 30'(next_word());
    dut.u_apb_regs.ref_high                            = 12'(next_word());
    dut.u_apb_regs.staged_shift                        = 2'(next_word());
    dut.u_apb_regs.staged_enable                       = 12'(next_word());
    dut.u_apb_regs.apb_pready                          = next_bit();
    dut.u_apb_regs.apb_pslverr                         = next_bit();
    dut.u_apb_regs.apb_prdata                          = next_word();
  endtask

  // probes
  wire core_configured = dut.u_commit_cdc.configured;
  wire core_domain_up  = dut.u_core_reset_tree.top_rst_n;
  wire apb_side_up     = dut.u_apb_reset_sync.q;

  // ===============================================================
  // Checking
  // ===============================================================
  int       errors       = 0;
  int       reported     = 0;
  int       trial        = 0;
  int       trial_errors = 0;
  bit [7:0] kinds_seen   = '0;

  // one line for each kind of failure in a trial
  task automatic fail(string message, int kind = 0);
    errors++;
    trial_errors++;
    if (!kinds_seen[kind] && reported < 60) begin
      $display("BENCH FAIL: trial %0d: %s (%0.3f ns)", trial, message, $realtime);
      reported++;
    end
    kinds_seen[kind] = 1'b1;
  endtask

  // ===============================================================
  // Sample feeder
  // ===============================================================
  // Every sample is +5 and a segment starts every fourth cycle, from the
  // first core_clk edge on and through every reset.
  initial begin : feeder
    int beat;
    beat = 0;
    @(posedge core_clk);
    forever begin
      #(core_period / 4.0);
      smp_valid = 1'b1;
      smp_start = (beat == 0);
      smp_data  = {16{SAMPLE}};
      beat      = (beat + 1) % 4;
      @(posedge core_clk);
    end
  end

  // ===============================================================
  // LLR monitor
  // ===============================================================
  // Outputs are checked from check_from, by which the core domain is in
  // reset for sure. A segment may start only after open_after, when the
  // register block has left reset.
  realtime check_from     = 0.0;
  realtime open_after     = 0.0;
  realtime open_deadline  = 0.0;
  int      delivered      = 0;
  int      expected_tag   = 0;
  int      beat_index     = 0;
  logic    took_early_set = 1'b0;
  logic    exposed        = 1'b0;
  realtime first_start    = 0.0;

  // llr_* are sampled half a cycle ahead of the core_clk edge that takes them.
  always @(negedge core_clk) begin : llr_monitor
    realtime edge_time;
    realtime start_time;
    edge_time = $realtime + core_period / 2.0;

    if ($realtime >= check_from) begin
      if ($isunknown(llr_valid)) begin
        fail("llr_valid unknown after the core reset", 1);
      end else if (llr_valid) begin
        if (beat_index == 0) begin
          start_time = edge_time + 3.0 * core_period - LATENCY * core_period;
          if (delivered == 0) begin
            first_start = start_time;
          end
          if (start_time <= open_after) begin
            fail($sformatf("segment tag %0d started at %0.3f ns, before the register block left reset at %0.3f ns",
                           llr_tag, start_time, open_after), 2);
          end
          if (llr_tag != expected_tag[7:0]) begin
            fail($sformatf("segment tag %0d delivered, expected tag %0d", llr_tag, expected_tag), 3);
            expected_tag = int'(llr_tag);
          end
        end else if (llr_tag != expected_tag[7:0]) begin
          fail($sformatf("beat %0d carries tag %0d in segment %0d", beat_index, llr_tag, expected_tag), 3);
        end
        for (int pair = 0; pair < 8; pair++) begin
          if (llr_data[10 * pair +: 10] !== DEFAULT_PAIR) begin
            fail($sformatf("segment tag %0d beat %0d pair %0d is 0x%03h, the defaults give 0x%03h",
                           llr_tag, beat_index, pair, llr_data[10 * pair +: 10], DEFAULT_PAIR), 4);
            break;
          end
        end
        if (beat_index == 3) begin
          beat_index = 0;
          delivered++;
          expected_tag++;
        end else begin
          beat_index++;
        end
      end else if (beat_index != 0) begin
        fail($sformatf("segment tag %0d cut short after %0d beats", expected_tag, beat_index), 5);
        beat_index = 0;
      end

      // the core must not be configured before the APB side has left reset
      if (edge_time < open_after && core_configured === 1'b1 && !took_early_set) begin
        took_early_set = 1'b1;
        fail($sformatf("core configured at %0.3f ns, before the register block left reset at %0.3f ns",
                       $realtime, open_after), 6);
      end

      // core up beside an unreset APB side
      if (core_domain_up === 1'b1 && apb_side_up === 1'b1 && !apb_rst_n) begin
        exposed = 1'b1;
      end
    end
  end

  // ===============================================================
  // Trials
  // ===============================================================
  int exposed_trials = 0;
  int failed_trials  = 0;
  int forced_errors  = 0;

  // Both pins are low from power-up. The core pin rises after core_low and
  // the APB pin after apb_low, both from the power-up time.
  task automatic power_up(bit forced, realtime core_low, realtime apb_low);
    realtime start;
    start        = $realtime;
    trial_errors = 0;
    kinds_seen   = '0;
    if (forced) begin
      force_released_case();
    end else begin
      random_power_up();
    end
    core_rst_n     = 1'b0;
    apb_rst_n      = 1'b0;
    check_from     = start + 8.0 * core_period;
    open_after     = start + apb_low + 2.0 * APB_PERIOD;
    open_deadline  = start + apb_low + 10.0 * APB_PERIOD;
    delivered      = 0;
    expected_tag   = 0;
    beat_index     = 0;
    took_early_set = 1'b0;
    exposed        = 1'b0;

    fork
      begin
        #(core_low);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_low);
        apb_rst_n = 1'b1;
      end
    join

    // outcome
    while (delivered < SEGMENTS_WANTED && $realtime < open_deadline + (LATENCY + 4 * SEGMENTS_WANTED) * core_period) begin
      @(posedge core_clk);
    end
    if (delivered < SEGMENTS_WANTED) begin
      fail($sformatf("%0d segments delivered, the port did not open by %0.3f ns", delivered, open_deadline));
    end else if (first_start > open_deadline) begin
      fail($sformatf("first segment started at %0.3f ns, the port should be open by %0.3f ns",
                     first_start, open_deadline));
    end
    if (forced) begin
      forced_errors = trial_errors;
    end else begin
      exposed_trials += exposed;
      failed_trials  += (trial_errors != 0);
    end
  endtask

  initial begin : stimulus
    realtime core_low;
    realtime apb_low;
    #0;
    random_word = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    if (random_word == 0) begin
      random_word = 32'h1;
    end

    // forced power-up state
    power_up(1'b1, 4.0 * core_period + FORCED_CORE_TAIL, FORCED_APB_RISE);
    $display("forced power-up: %0d errors, %0d segments, first started at %0.3f ns", forced_errors, delivered, first_start);

    // Random power-up states at a random phase of both clocks. The core pin
    // rises from 4 core_clk cycles up to two apb_clk cycles later, so the core
    // leaves reset anywhere about the APB side's first edges.
    for (trial = 1; trial <= trials; trial++) begin
      #(1ps * (next_word() % 10000));
      core_low = 4.0 * core_period + 1ps * (next_word() % 20000);
      apb_low  = 4.0 * APB_PERIOD + 1ps * (next_word() % 40000);
      power_up(1'b0, core_low, apb_low);
    end

    $display("power-up trials: %0d, failed: %0d, core out of reset while the APB side ran unreset: %0d",
             trials, failed_trials, exposed_trials);
    if (exposed_trials == 0) begin
      fail("no trial released the core while the APB side ran on its power-up state");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bcjr_powerup_tb failed");
    end
    $finish;
  end

  // ===============================================================
  // Watchdog
  // ===============================================================
  initial begin : watchdog
    #0;
    #(1ns * (400 + 400 * trials));
    $display("BENCH FAIL: watchdog, the trials did not finish");
    $fatal(1, "bcjr_powerup_tb watchdog");
  end

endmodule

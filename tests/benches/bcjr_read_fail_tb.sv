// ---------------------------------------------------------------
// bcjr_read_fail_tb.sv  short core resets against a held read answer
// ---------------------------------------------------------------

module bcjr_read_fail_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         APB_PERIOD    = 10.0;
  localparam logic [11:0] ADDR_ENABLE   = 12'h01C;
  localparam logic [11:0] ADDR_COMMIT   = 12'h020;
  localparam logic [11:0] ADDR_SEG_IN   = 12'h040;
  localparam logic [11:0] ENABLES       = 12'h001;
  localparam int          READ_LIMIT    = 40;
  localparam int          STEP_PS       = 20;
  localparam int          SWEEP_FROM_PS = 20000;
  localparam int          SWEEP_PS      = 40000;
  localparam int          SETTLE_CYCLES = 14;

  // ===============================================================
  // Plusargs
  // ===============================================================
  real core_period;
  int  seed;
  int  apb_phase_ps;

  // The apb_clk phase is odd and no multiple of 5 ps, so no apb_clk edge
  // meets a core_clk edge at either core period.
  initial begin : plusargs
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.705;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    apb_phase_ps = 1 + 2 * ((seed * 1237) % 4999);
    if (apb_phase_ps % 5 == 0) begin
      apb_phase_ps += 2;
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

  initial begin : apb_clock
    #0;
    #(1ps * apb_phase_ps);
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
  // Every hierarchical name of the bench is here: the APB side of the
  // snapshot crossing, and the fail flag and snapshot words that it answers
  // from.
  wire         snapshot_request = dut.u_snapshot_cdc.request;
  wire         snapshot_owned   = dut.u_snapshot_cdc.owned;
  wire         snapshot_ack     = dut.u_snapshot_cdc.ack_sync;
  wire         snap_fail        = dut.u_snapshot_cdc.snap_fail;
  wire [159:0] snap_words       = {dut.u_snapshot_cdc.snap_seg_in,
                                   dut.u_snapshot_cdc.snap_seg_out,
                                   dut.u_snapshot_cdc.snap_seg_drop,
                                   dut.u_snapshot_cdc.snap_seg_abort,
                                   dut.u_snapshot_cdc.snap_collision};

  wire         holding          = snapshot_ack & snapshot_owned & snapshot_request;

  // ===============================================================
  // Checking
  // ===============================================================
  int errors   = 0;
  int reported = 0;
  int trial    = 0;

  task automatic fail(string message);
    errors++;
    if (reported < 20) begin
      $display("BENCH FAIL: trial %0d: %s (%0.3f ns)", trial, message, $realtime);
      reported++;
    end
  endtask

  // held answer
  realtime      hold_start = 0.0;
  realtime      hold_end   = 0.0;
  int           changes    = 0;
  realtime      closest    = APB_PERIOD;
  logic         snap_fail_held;
  logic [159:0] snap_words_held;

  always @(posedge apb_clk) begin
    snap_fail_held  = snap_fail;
    snap_words_held = snap_words;
  end

  always @(posedge holding) begin
    hold_start = $realtime;
  end

  always @(negedge holding) begin
    hold_end = $realtime;
  end

  // The APB side answers from snap_fail and the words at the edge after the
  // one that raised holding, with no synchronizer on them, so they must be
  // still for that whole apb_clk cycle.
  always @(snap_fail or snap_words) begin : held_answer
    if (holding === 1'b1) begin
      changes++;
      if (hold_start + APB_PERIOD - $realtime < closest) begin
        closest = hold_start + APB_PERIOD - $realtime;
      end
      if (snap_fail !== snap_fail_held) begin
        fail($sformatf("snap_fail went to %b while the APB side held the acknowledge since %0.3f ns",
                       snap_fail, hold_start));
      end
      if (snap_words !== snap_words_held) begin
        fail($sformatf("snapshot words changed while the APB side held the acknowledge since %0.3f ns",
                       hold_start));
      end
    end
  end

  // ===============================================================
  // Sample feeder
  // ===============================================================
  // A segment starts every fourth cycle, through every reset. starts counts
  // the starts driven so far.
  int starts = 0;

  initial begin : feeder
    int beat;
    beat = 0;
    @(posedge core_clk);
    forever begin
      #(core_period / 4.0);
      smp_valid = 1'b1;
      smp_start = (beat == 0);
      smp_data  = {16{6'd5}};
      if (beat == 0) begin
        starts++;
      end
      beat = (beat + 1) % 4;
      @(posedge core_clk);
    end
  end

  // ===============================================================
  // APB master
  // ===============================================================
  logic [31:0] read_data;
  logic        read_error;

  task automatic wait_until(realtime time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
    #1;
  endtask

  // APB outputs are registered, so they are sampled half a cycle ahead of
  // the edge that completes the transfer.
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_cycles(1);
    apb_penable = 1'b1;
    waited      = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        read_data  = apb_prdata;
        read_error = apb_pslverr;
        @(posedge apb_clk);
        break;
      end
      waited++;
      if (waited > READ_LIMIT) begin
        fail($sformatf("access to 0x%03h not answered within %0d apb_clk cycles", address, READ_LIMIT));
        read_error = 1'b1;
        read_data  = '0;
        break;
      end
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    if (read_error !== 1'b0 && read_data !== 32'd0) begin
      fail($sformatf("failed access to 0x%03h returned 0x%08h, not 0", address, read_data));
    end
  endtask

  // ===============================================================
  // Core reset during a held answer
  // ===============================================================
  realtime core_rise      = 0.0;
  int      starts_at_rise = 0;

  // The reset falls offset_ps after the apb_clk edge that begins the read.
  task automatic short_reset(realtime read_edge, int offset_ps);
    wait_until(read_edge + 1ps * offset_ps);
    core_rst_n = 1'b0;
    #(4.0 * core_period);
    core_rst_n     = 1'b1;
    core_rise      = $realtime;
    starts_at_rise = starts;
  endtask

  // ===============================================================
  // Trials
  // ===============================================================
  int error_answers = 0;
  int early_answers = 0;
  int late_answers  = 0;
  int reached       = 0;

  initial begin : stimulus
    int      offset_ps;
    int      starts_at_previous;
    int      starts_at_open;
    int      starts_at_read;
    int      lowest;
    int      highest;
    int      post_highest;
    int      value;
    realtime previous_rise;
    realtime read_edge;
    realtime core_release;
    #0;
    $display("core_clk %0.3f ns, apb_clk phase %0d ps", core_period, apb_phase_ps);

    // power-up, both resets
    apb_cycles(8);
    apb_rst_n      = 1'b1;
    core_rst_n     = 1'b1;
    core_rise      = $realtime;
    starts_at_rise = starts;
    apb_cycles(SETTLE_CYCLES);

    // One engine only. SEG_OUT and SEG_DROP then move with SEG_IN, and the
    // other eleven tiles stay idle, which keeps the sweep fast.
    apb_access(1'b1, ADDR_ENABLE, {20'd0, ENABLES});
    apb_access(1'b1, ADDR_COMMIT, 32'd1);
    do begin
      apb_access(1'b0, ADDR_COMMIT, 32'd0);
    end while (read_data[0] && !read_error);
    apb_access(1'b0, ADDR_SEG_IN, 32'd0);
    if (read_error || read_data == 0) begin
      fail($sformatf("SEG_IN reads %0d (error %b) with traffic and no reset", read_data, read_error));
    end

    for (trial = 0; trial < SWEEP_PS / STEP_PS; trial++) begin
      offset_ps     = SWEEP_FROM_PS + STEP_PS * trial;
      previous_rise = core_rise;

      // The port opens at most 10 apb_clk cycles after core_rst_n rises, and a
      // count lags its start by at most three core_clk cycles.
      starts_at_previous = starts_at_rise;
      wait_until(previous_rise + 10.0 * APB_PERIOD + 8.0 * core_period);
      starts_at_open = starts;
      wait_until(previous_rise + SETTLE_CYCLES * APB_PERIOD);
      @(posedge apb_clk);
      read_edge      = $realtime;
      starts_at_read = starts;
      #1;

      fork
        apb_access(1'b0, ADDR_SEG_IN, 32'd0);
        short_reset(read_edge, offset_ps);
      join

      // A snapshot from before the reset counts the starts since the port
      // opened up to the read, and no more than all since the last reset.
      // One from after it counts only starts since this reset.
      lowest       = starts_at_read - starts_at_open - 1;
      highest      = starts - starts_at_previous;
      post_highest = starts - starts_at_rise + 1;
      value        = read_data;
      if (read_error) begin
        error_answers++;
      end else if (value >= lowest && value <= highest) begin
        early_answers++;
      end else if (value >= 0 && value <= post_highest) begin
        late_answers++;
      end else begin
        fail($sformatf("SEG_IN reads %0d, neither a snapshot before the reset (%0d to %0d) nor one after it (0 to %0d)",
                       value, lowest, highest, post_highest));
      end

      // The core domain leaves reset 5 core_clk cycles after the pin rises.
      core_release = core_rise + 5.0 * core_period;
      if (core_release > hold_start && (core_release < hold_end || hold_end < hold_start)) begin
        reached++;
      end
    end

    $display("trials: %0d, answered with data from before the reset: %0d, from after it: %0d, with apb_pslverr: %0d",
             trial, early_answers, late_answers, error_answers);
    $display("core left reset inside a held answer: %0d, snapshot changes inside one: %0d", reached, changes);
    if (changes > 0) begin
      $display("closest change before the answering edge: %0.3f ns", closest);
    end
    if (reached == 0) begin
      fail("the core never left reset while the APB side held an answer, so the case went untested");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bcjr_read_fail_tb failed");
    end
    $finish;
  end

  // ===============================================================
  // Watchdog
  // ===============================================================
  initial begin : watchdog
    #(1ms);
    $display("BENCH FAIL: watchdog, the trials did not finish within 1 ms");
    $fatal(1, "bcjr_read_fail_tb watchdog");
  end

endmodule

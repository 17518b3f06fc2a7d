// ---------------------------------------------------------------
// bcjr_tb.sv  self-checking top-level testbench of bcjr_top
// ---------------------------------------------------------------

module bcjr_tb;

  import bcjr_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===============================================================
  // Figures of the interface specification
  // ===============================================================

  localparam int  NUM_TILES          = 12;
  localparam int  SEGMENT_LATENCY    = 92;
  localparam int  LATENCY_BOUND      = 97;
  localparam int  ENGINE_BUSY        = 48;
  localparam int  CORE_RESET_MIN     = 4;
  localparam int  APB_RESET_MIN      = 4;
  localparam int  CORE_RELEASE       = 5;
  localparam int  CORE_ENTRY_FIRST   = 6;
  localparam int  CORE_ENTRY_LAST    = 7;
  localparam int  RESEND_SEEN_APB    = 3;
  localparam int  APB_RELEASE        = 2;
  localparam int  PORT_OPEN_APB      = 10;
  localparam int  DEFAULTS_REACH_APB = 6;
  localparam int  COUNTER_READ_APB   = 8;
  localparam real APB_PERIOD         = 10.0;

  // The specification bounds no commit transfer, so the bench allows this many apb_clk cycles.
  localparam int  COMMIT_IDLE_APB    = 24;

  // Synchronizer allowance for STATUS[2:1] and for the counter path seeing the core in reset.
  localparam int  STATUS_SETTLE_APB  = 4;

  localparam logic [31:0] ID_VALUE = 32'h4243_4A52;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_INFO      = 12'h004;
  localparam logic [11:0] ADDR_REF_LO    = 12'h010;
  localparam logic [11:0] ADDR_REF_HI    = 12'h014;
  localparam logic [11:0] ADDR_SHIFT     = 12'h018;
  localparam logic [11:0] ADDR_ENABLE    = 12'h01C;
  localparam logic [11:0] ADDR_COMMIT    = 12'h020;
  localparam logic [11:0] ADDR_STATUS    = 12'h024;
  localparam logic [11:0] ADDR_SEG_IN    = 12'h040;
  localparam logic [11:0] ADDR_SEG_OUT   = 12'h044;
  localparam logic [11:0] ADDR_SEG_DROP  = 12'h048;
  localparam logic [11:0] ADDR_SEG_ABORT = 12'h04C;
  localparam logic [11:0] ADDR_COLLISION = 12'h050;

  localparam int GOLDEN_MAX_SEGMENTS = 1024;
  localparam int GOLDEN_LINES        = 9;
  localparam string GOLDEN_FILE      = "tests/cases/golden_segments.hex";

  // ===============================================================
  // Clocks
  // ===============================================================

  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  int  core_period_ps = 705;
  int  core_high_ps   = 352;
  int  seed           = 1;
  int  apb_phase_ps   = 3;
  real core_period    = 0.705;

  initial begin : core_clock
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.705;
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_period    = core_period_ps / 1000.0;
    #(core_period_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  // apb_clk edges fall on 3 ps modulo 5 ps, core_clk edges on 0 or 2, so the two never coincide.
  initial begin : apb_clock
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    apb_phase_ps = 5 * ((628 + 1913 * seed_value) % 2000) + 3;
    #(apb_phase_ps / 1000.0);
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
  wire  [79:0] llr_data;
  wire         llr_valid;
  wire  [7:0]  llr_tag;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en     = 1'b0;
  logic [5:0]  scan_in     = '0;
  wire  [5:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===============================================================
  // Verdict
  // ===============================================================

  string test_name = "workload";
  bit    verbose   = 1'b0;
  int    error_count = 0;
  bit    finished = 1'b0;

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (%s, %0t)", message, test_name, $realtime);
  endtask

  // The bench itself cannot predict the case: a fault of the test, not of the design.
  task automatic bench_fault(string message);
    fail({"bench cannot predict: ", message});
  endtask

  int max_latency     = -1;
  int complete_count  = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (complete_count == 0) begin
      error_count++;
      $display("BENCH FAIL: no segment was delivered, so the latency cannot be measured (%s)", test_name);
    end else begin
      $display("FIGURE segment_latency_cycles %0d", max_latency);
      if (max_latency > LATENCY_BOUND) begin
        error_count++;
        $display("BENCH FAIL: segment latency %0d exceeds the bound of %0d cycles (section 3)", max_latency, LATENCY_BOUND);
      end
    end
    $display("segments delivered %0d, errors %0d", complete_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  // ===============================================================
  // Random numbers
  // ===============================================================

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return random_between(random_state, low, high);
  endfunction

  function automatic segment_t random_segment(config_t set);
    return noisy_segment(set, random_state);
  endfunction

  function automatic config_t random_config(logic [11:0] enables);
    return random_set(enables, random_state);
  endfunction

  // ===============================================================
  // Configuration timeline
  // ===============================================================

  // Each committed set with the window of section 6.2: before window_start the set before it,
  // from definite on this set, in between either of the two.
  typedef struct {
    realtime window_start;
    realtime definite;
    config_t set;
    bit      switched;
  } commit_event_t;

  commit_event_t timeline [$];

  function automatic int definite_index(realtime at);
    int index;
    index = 0;
    for (int i = 0; i < timeline.size(); i++)
      if (timeline[i].definite <= at)
        index = i;
    return index;
  endfunction

  function automatic int window_index(realtime at);
    int index;
    index = -1;
    for (int i = 0; i < timeline.size(); i++)
      if (timeline[i].window_start <= at && at < timeline[i].definite)
        index = i;
    return index;
  endfunction

  function automatic config_t latest_committed();
    return timeline[timeline.size() - 1].set;
  endfunction

  task automatic add_commit(realtime window_start, realtime definite, config_t set);
    commit_event_t entry;
    entry.window_start = window_start;
    entry.definite     = definite;
    entry.set          = set;
    entry.switched     = 1'b0;
    timeline.push_back(entry);
  endtask

  // ===============================================================
  // Core-side stimulus and model state
  // ===============================================================

  typedef struct packed {
    logic        valid;
    logic        start;
    logic [95:0] data;
    int          golden;
  } beat_t;

  typedef struct {
    logic [7:0] tag;
    int         start_edge;
    realtime    start_time;
    segment_t   samples;
    int         golden;
  } expected_t;

  beat_t     beat_queue [$];
  expected_t expected [$];

  event    core_tick;
  event    core_rise_event;
  int      core_posedges = 0;
  int      core_edge = 0;
  realtime core_edge_time = 0.0;

  // requests from the test sequences, taken at the next core_clk falling edge
  bit core_reset_request = 1'b1;
  bit traffic_on         = 1'b0;
  bit hold_starts        = 1'b0;
  bit commit_changes_enables = 1'b0;
  int traffic_gap_max    = 0;
  int gap_remaining      = 0;
  int truncate_next      = 0;
  int drop_valid_next    = 0;

  // pin history
  bit      core_pin       = 1'b0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  int      core_fall_edge = 1;
  int      core_rise_edge = 0;

  // The core domain enters reset at edge entry_edge or the one after, the synchronizer deciding.
  bit      entry_window    = 1'b0;
  bit      entry_clear_due = 1'b0;
  int      entry_edge      = 0;

  // commit pending as far as the register model knows: 0, 1, or 2 for either
  int      pending_expect  = 2;

  // port interpretation
  bit          model_port_open = 1'b0;
  int          model_open_edge = 0;
  realtime     port_open_time  = 0.0;
  logic [7:0]  model_tag       = '0;
  int          last_assigned   = NUM_TILES - 1;
  int          engine_start [NUM_TILES];
  bit          engine_used  [NUM_TILES];
  bit          open_active   = 1'b0;
  bit          open_assigned = 1'b0;
  int          open_beats    = 0;
  int          open_edge     = 0;
  int          open_golden   = -1;
  realtime     open_time     = 0.0;
  logic [7:0]  open_tag      = '0;
  segment_t    open_samples  = '0;

  int unsigned count_in    = 0;
  int unsigned count_out   = 0;
  int unsigned count_drop  = 0;
  int unsigned count_abort = 0;

  logic [127:0] count_history [4096];

  initial begin
    for (int e = 0; e < NUM_TILES; e++) begin
      engine_start[e] = 0;
      engine_used[e]  = 1'b0;
    end
    for (int i = 0; i < 4096; i++)
      count_history[i] = '0;
  end

  always @(posedge core_clk)
    core_posedges = core_posedges + 1;

  // ===============================================================
  // Output monitor and scoreboard
  // ===============================================================

  bit        llr_judge      = 1'b0;
  int        llr_judge_edge = CORE_ENTRY_LAST + 1;
  bit        delivering     = 1'b0;
  int        deliver_beat   = 0;
  int        deliver_edge   = 0;
  expected_t current;
  result_t   candidate_result [2];
  int        candidate_count  = 0;
  bit        candidate_ok     [2];
  int        current_window   = -1;
  bit        current_reported = 1'b0;

  bit        measure_active = 1'b0;
  int        measure_beats  = 0;

  bit        capture_mode   = 1'b0;
  int        capture_beats  = 0;

  // golden vectors
  logic [95:0] golden_lines [GOLDEN_MAX_SEGMENTS * GOLDEN_LINES];
  int          golden_segments = 0;

  function automatic result_t golden_result(int index);
    result_t result;
    for (int b = 0; b < BEATS; b++)
      result[BEAT_BITS*b +: BEAT_BITS] = golden_lines[GOLDEN_LINES*index + 5 + b][79:0];
    return result;
  endfunction

  task automatic begin_delivery(int n);
    int definite;
    config_t set;
    current        = expected.pop_front();
    delivering     = 1'b1;
    deliver_beat   = 0;
    deliver_edge   = n;
    current_reported = 1'b0;
    definite       = definite_index(current.start_time);
    current_window = window_index(current.start_time);
    set = timeline[definite].set;
    candidate_result[0] = decode_segment(current.samples, set.levels, set.shift);
    candidate_count = 1;
    if (current_window >= 0) begin
      set = timeline[current_window].set;
      candidate_result[1] = decode_segment(current.samples, set.levels, set.shift);
      candidate_count = 2;
    end
    candidate_ok[0] = 1'b1;
    candidate_ok[1] = (candidate_count == 2);
    if (n + BEATS - 1 - current.start_edge != SEGMENT_LATENCY)
      fail($sformatf("segment tag %0d leaves with latency %0d, the specification gives %0d for every segment (section 3)",
                     current.tag, n + BEATS - 1 - current.start_edge, SEGMENT_LATENCY));
  endtask

  task automatic check_beat(int n);
    if (llr_tag !== current.tag)
      fail($sformatf("beat %0d carries tag %0d, expected tag %0d (sections 2.1, 3)", deliver_beat, llr_tag, current.tag));
    if (n != deliver_edge + deliver_beat)
      fail($sformatf("beat %0d of tag %0d not in consecutive cycles (section 3)", deliver_beat, current.tag));
    for (int c = 0; c < candidate_count; c++)
      if (llr_data !== candidate_result[c][BEAT_BITS*deliver_beat +: BEAT_BITS])
        candidate_ok[c] = 1'b0;
    if (!candidate_ok[0] && !candidate_ok[1] && !current_reported) begin
      current_reported = 1'b1;
      fail($sformatf("tag %0d beat %0d does not match the %s (section 6.2): %s", current.tag, deliver_beat,
                     candidate_count == 2 ? "old or the new set" : "set in use",
                     pair_difference(candidate_result[0], llr_data, deliver_beat)));
    end
    if (current.golden >= 0 && llr_data !== golden_result(current.golden)[BEAT_BITS*deliver_beat +: BEAT_BITS])
      fail($sformatf("golden segment %0d beat %0d differs from the vector: %s", current.golden, deliver_beat,
                     pair_difference(golden_result(current.golden), llr_data, deliver_beat)));
  endtask

  task automatic end_delivery(int n);
    int latency;
    latency = n - current.start_edge;
    if (latency > max_latency)
      max_latency = latency;
    complete_count++;
    count_out++;
    if (current_window >= 0) begin
      if (candidate_ok[1] && !candidate_ok[0])
        timeline[current_window].switched = 1'b1;
      if (candidate_ok[0] && !candidate_ok[1] && timeline[current_window].switched)
        fail($sformatf("tag %0d used the old set after a later segment had used the new one (section 6.2)", current.tag));
    end
    delivering = 1'b0;
  endtask

  task automatic monitor_llr(int n);
    if (!llr_judge && n >= llr_judge_edge)
      llr_judge = 1'b1;
    if (!llr_judge)
      return;

    // Beats sampled up to entry_edge are delivered as usual, the one at the next edge may be
    // missing, and from then on the segments of the core domain are gone.
    if (entry_window && n > entry_edge + 1) begin
      entry_window = 1'b0;
      delivering   = 1'b0;
      expected.delete();
    end

    if (llr_valid !== 1'b1) begin
      if (llr_valid !== 1'b0 || llr_data !== '0 || llr_tag !== '0)
        fail($sformatf("idle output not zero: valid %b tag %h data %h (section 3)", llr_valid, llr_tag, llr_data));
      if (delivering) begin
        if (!(entry_window && n == entry_edge + 1))
          fail($sformatf("segment tag %0d stops after %0d beats (sections 3, 8.2)", current.tag, deliver_beat + 1));
        delivering = 1'b0;
      end
      if (entry_window && n <= entry_edge && !capture_mode && expected.size() > 0 &&
          n >= expected[0].start_edge + SEGMENT_LATENCY - BEATS + 1) begin
        fail($sformatf("segment tag %0d due before the core domain entered reset was not delivered (section 8.2)",
                       expected[0].tag));
        void'(expected.pop_front());
      end
      if (!entry_window && !capture_mode && expected.size() > 0 &&
          n > expected[0].start_edge + LATENCY_BOUND - BEATS + 1) begin
        fail($sformatf("segment tag %0d started at cycle %0d was not delivered (sections 2.2, 3)",
                       expected[0].tag, expected[0].start_edge));
        void'(expected.pop_front());
      end
      return;
    end

    if (capture_mode) begin
      capture_beats++;
      return;
    end
    if (measure_active)
      measure_beats++;

    if (delivering) begin
      deliver_beat++;
    end else begin
      if (expected.size() == 0) begin
        fail($sformatf("beat with tag %0d delivered while no segment is due (sections 2, 3)", llr_tag));
        return;
      end
      begin_delivery(n);
    end
    check_beat(n);
    if (deliver_beat == BEATS - 1)
      end_delivery(n);
  endtask

  // ===============================================================
  // Port model
  // ===============================================================

  task automatic model_core_fall(int n);
    entry_edge      = n + CORE_ENTRY_FIRST - 1;
    entry_window    = 1'b1;
    entry_clear_due = 1'b1;
    pending_expect  = 2;
    if (llr_judge_edge > n + CORE_ENTRY_LAST)
      llr_judge_edge = n + CORE_ENTRY_LAST;
  endtask

  // Counts up to entry_edge stay with the old epoch; they are cleared after it.
  task automatic model_core_entry();
    model_tag     = '0;
    last_assigned = NUM_TILES - 1;
    for (int e = 0; e < NUM_TILES; e++)
      engine_used[e] = 1'b0;
    open_active = 1'b0;
    count_in    = 0;
    count_out   = 0;
    count_drop  = 0;
    count_abort = 0;
    entry_clear_due = 1'b0;
  endtask

  task automatic break_open();
    if (open_assigned)
      count_abort++;
    open_active = 1'b0;
  endtask

  task automatic accept_start(int n, beat_t beat);
    int      definite;
    int      window;
    int      engine;
    int      candidate;
    config_t set;

    if (open_active)
      break_open();

    definite = definite_index(core_edge_time);
    window   = window_index(core_edge_time);
    set      = timeline[definite].set;
    if (window >= 0 && timeline[window].set.enables != set.enables)
      bench_fault("segment start inside a commit window that changes the enables");
    if (commit_changes_enables)
      bench_fault("segment start during a commit transfer that changes the enables");

    open_active   = 1'b1;
    open_tag      = model_tag;
    open_edge     = n;
    open_time     = core_edge_time;
    open_beats    = 1;
    open_golden   = beat.golden;
    open_samples  = '0;
    open_samples[95:0] = beat.data;
    model_tag     = model_tag + 8'd1;
    count_in++;

    engine = -1;
    for (int k = 1; k <= NUM_TILES; k++) begin
      candidate = (last_assigned + k) % NUM_TILES;
      if (engine < 0 && set.enables[candidate])
        engine = candidate;
    end
    if (engine >= 0 && engine_used[engine] && n - engine_start[engine] < ENGINE_BUSY)
      engine = -1;
    if (engine < 0) begin
      open_assigned = 1'b0;
      count_drop++;
    end else begin
      open_assigned        = 1'b1;
      last_assigned        = engine;
      engine_start[engine] = n;
      engine_used[engine]  = 1'b1;
    end
  endtask

  task automatic model_port(int n, beat_t beat);
    expected_t entry;
    if (entry_clear_due && n >= entry_edge)
      model_port_open = 1'b0;
    if (entry_clear_due && n < entry_edge && beat.valid)
      bench_fault("valid beat between the core reset pin falling and the core domain entering reset");
    if (!model_port_open || n < model_open_edge) begin
      open_active = 1'b0;
      return;
    end
    if (beat.valid && beat.start) begin
      accept_start(n, beat);
    end else if (open_active) begin
      if (beat.valid) begin
        open_samples[96*open_beats +: 96] = beat.data;
        open_beats++;
        if (open_beats == BEATS) begin
          open_active = 1'b0;
          if (open_assigned) begin
            entry.tag        = open_tag;
            entry.start_edge = open_edge;
            entry.start_time = open_time;
            entry.samples    = open_samples;
            entry.golden     = open_golden;
            expected.push_back(entry);
          end
        end
      end else begin
        break_open();
      end
    end
  endtask

  // ===============================================================
  // Core-side driver
  // ===============================================================

  task automatic push_segment(segment_t samples, int beats, int missing_valid, int golden);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.valid  = (b != missing_valid);
      beat.start  = (b == 0);
      beat.data   = samples[96*b +: 96];
      beat.golden = (b == 0) ? golden : -1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic push_idle(int cycles);
    beat_t beat;
    for (int i = 0; i < cycles; i++) begin
      beat.valid  = 1'b0;
      beat.start  = 1'b0;
      beat.data   = {random_word(), random_word(), random_word()};
      beat.golden = -1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic generate_traffic();
    int beats;
    int missing;
    if (!traffic_on || hold_starts || beat_queue.size() != 0 || !core_pin || !model_port_open || entry_clear_due)
      return;
    if (gap_remaining > 0) begin
      gap_remaining--;
      return;
    end
    beats   = (truncate_next > 0) ? truncate_next : BEATS;
    missing = (drop_valid_next > 0) ? drop_valid_next : -1;
    truncate_next   = 0;
    drop_valid_next = 0;
    push_segment(random_segment(latest_committed()), beats, missing, -1);
    gap_remaining = (traffic_gap_max > 0) ? random_range(0, traffic_gap_max) : 0;
  endtask

  task automatic drive_core(int n);
    beat_t beat;

    // reset pin
    if (core_reset_request) begin
      if (core_pin) begin
        core_fall_time = $realtime;
        core_fall_edge = n;
        model_core_fall(n);
        beat_queue.delete();
        gap_remaining = 0;
      end
      core_pin = 1'b0;
    end else begin
      if (!core_pin) begin
        core_rise_time = $realtime;
        core_rise_edge = n;
        -> core_rise_event;
      end
      core_pin = 1'b1;
    end
    core_rst_n = core_pin;

    generate_traffic();
    if (beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
    end else begin
      beat.valid  = 1'b0;
      beat.start  = 1'b0;
      beat.data   = {random_word(), random_word(), random_word()};
      beat.golden = -1;
    end
    smp_valid = beat.valid;
    smp_start = beat.start;
    smp_data  = beat.data;
    model_port(n, beat);
    if (entry_clear_due && n > entry_edge)
      model_core_entry();
    count_history[n & 4095] = {count_in, count_out, count_drop, count_abort};
  endtask

  initial begin : core_process
    forever begin
      @(negedge core_clk);
      core_edge      = core_posedges + 1;
      core_edge_time = $realtime + (core_period_ps - core_high_ps) / 1000.0;
      monitor_llr(core_edge);
      drive_core(core_edge);
      if (error_count >= 25)
        finish_run();
      -> core_tick;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // ===============================================================
  // APB side
  // ===============================================================

  event    apb_tick;
  event    apb_setup_event;
  event    apb_rise_event;
  int      apb_posedges = 0;
  int      apb_edge = 0;
  bit      apb_reset_request = 1'b1;
  bit      apb_pin       = 1'b0;
  int      apb_fall_edge = 1;
  int      apb_rise_edge = -100;
  realtime apb_fall_time = 0.0;
  realtime apb_rise_time = -1000.0;
  bit      apb_judge     = 1'b0;
  bit      apb_abandon_on_reset = 1'b1;

  always @(posedge apb_clk)
    apb_posedges = apb_posedges + 1;

  task automatic monitor_apb(int n);
    if (!apb_judge && !apb_pin && n >= apb_fall_edge + APB_RELEASE + 1)
      apb_judge = 1'b1;
    if (!apb_judge)
      return;
    if (!(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) && apb_prdata !== '0)
      fail($sformatf("apb_prdata %h outside the cycle that completes a read (section 5.1)", apb_prdata));
    if (!apb_pin && n >= apb_fall_edge + APB_RELEASE + 1 && apb_pready !== 1'b0)
      fail("apb_pready high while the register block is in reset (section 8.3)");
  endtask

  initial begin : apb_process
    forever begin
      @(negedge apb_clk);
      apb_edge = apb_posedges + 1;
      if (apb_reset_request) begin
        if (apb_pin) begin
          apb_fall_edge = apb_edge;
          apb_fall_time = $realtime;
        end
        apb_pin = 1'b0;
      end else begin
        if (!apb_pin) begin
          apb_rise_edge = apb_edge;
          apb_rise_time = $realtime;
          apb_reset_defaults();
          -> apb_rise_event;
        end
        apb_pin = 1'b1;
      end
      apb_rst_n = apb_pin;
      monitor_apb(apb_edge);
      -> apb_tick;
    end
  end

  task automatic wait_apb(int cycles);
    repeat (cycles) @(apb_tick);
  endtask

  // register model
  logic [29:0] stage_lo     = DEFAULT_LEVELS[29:0];
  logic [11:0] stage_hi     = DEFAULT_LEVELS[41:30];
  logic [1:0]  stage_shift  = 2'd2;
  logic [11:0] stage_enable = 12'hFFF;
  function automatic config_t staged_config();
    config_t set;
    set.levels  = {stage_hi, stage_lo};
    set.shift   = stage_shift;
    set.enables = stage_enable;
    return set;
  endfunction

  // An APB reset restores the staging registers and commits the defaults by itself (section 6.4).
  task automatic apb_reset_defaults();
    stage_lo     = DEFAULT_LEVELS[29:0];
    stage_hi     = DEFAULT_LEVELS[41:30];
    stage_shift  = 2'd2;
    stage_enable = 12'hFFF;
    pending_expect = 2;
    add_commit($realtime, $realtime + DEFAULTS_REACH_APB * APB_PERIOD, DEFAULT_CONFIG);
  endtask

  // ---------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          reset_overlap;
    int          cycles;
    realtime     setup_time;
    realtime     complete_time;
    int          setup_core_edge;
    int          complete_core_edge;
    int          setup_apb_edge;
    int          complete_apb_edge;
  } transfer_t;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, bit at_once, output transfer_t result);
    result.data      = '0;
    result.error     = 1'b0;
    result.abandoned = 1'b0;
    result.reset_overlap = 1'b0;
    result.cycles    = 0;
    if (!at_once)
      @(apb_tick);

    // setup phase
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : random_word();
    result.setup_time      = $realtime + APB_PERIOD / 2.0;
    result.setup_core_edge = core_edge;
    result.setup_apb_edge  = apb_edge;
    -> apb_setup_event;
    @(apb_tick);

    // access phase
    apb_penable   = 1'b1;
    result.cycles = 1;
    while (apb_pready !== 1'b1) begin
      if (apb_reset_request && apb_abandon_on_reset) begin
        result.abandoned = 1'b1;
        break;
      end
      @(apb_tick);
      result.cycles++;
      if (apb_reset_request || apb_fall_edge > result.setup_apb_edge)
        result.reset_overlap = 1'b1;
      if (result.cycles > 40) begin
        fail($sformatf("APB access to %03h never completes", address));
        result.abandoned = 1'b1;
        break;
      end
    end
    if (!result.abandoned) begin
      result.data              = apb_prdata;
      result.error             = apb_pslverr;
      result.complete_time     = $realtime + APB_PERIOD / 2.0;
      result.complete_apb_edge = apb_edge;
      @(apb_tick);
      result.complete_core_edge = core_edge;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Expected values
  // ---------------------------------------------------------------

  function automatic bit is_counter(logic [11:0] address);
    return address inside {ADDR_SEG_IN, ADDR_SEG_OUT, ADDR_SEG_DROP, ADDR_SEG_ABORT, ADDR_COLLISION};
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address inside {ADDR_ID, ADDR_INFO, ADDR_REF_LO, ADDR_REF_HI, ADDR_SHIFT, ADDR_ENABLE,
                           ADDR_COMMIT, ADDR_STATUS} || is_counter(address);
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    return address inside {ADDR_REF_LO, ADDR_REF_HI, ADDR_SHIFT, ADDR_ENABLE, ADDR_COMMIT};
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_ID:        return "ID";
      ADDR_INFO:      return "INFO";
      ADDR_REF_LO:    return "REF_LO";
      ADDR_REF_HI:    return "REF_HI";
      ADDR_SHIFT:     return "SHIFT";
      ADDR_ENABLE:    return "ENABLE";
      ADDR_COMMIT:    return "COMMIT";
      ADDR_STATUS:    return "STATUS";
      ADDR_SEG_IN:    return "SEG_IN";
      ADDR_SEG_OUT:   return "SEG_OUT";
      ADDR_SEG_DROP:  return "SEG_DROP";
      ADDR_SEG_ABORT: return "SEG_ABORT";
      ADDR_COLLISION: return "COLLISION";
      default:        return $sformatf("unmapped %03h", address);
    endcase
  endfunction

  function automatic int unsigned history_count(logic [11:0] address, int edge_index);
    logic [127:0] entry;
    entry = count_history[edge_index & 4095];
    case (address)
      ADDR_SEG_IN:    return entry[127:96];
      ADDR_SEG_OUT:   return entry[95:64];
      ADDR_SEG_DROP:  return entry[63:32];
      ADDR_SEG_ABORT: return entry[31:0];
      default:        return 0;
    endcase
  endfunction

  // core domain held in reset long enough for the APB side to know
  function automatic bit core_surely_in_reset(realtime at);
    return !core_pin && (at - core_fall_time >= STATUS_SETTLE_APB * APB_PERIOD);
  endfunction

  function automatic bit core_reset_near(realtime from, realtime to);
    return !core_pin || core_rise_time >= from - (STATUS_SETTLE_APB + 1) * APB_PERIOD - CORE_RELEASE * core_period;
  endfunction

  function automatic int alive_expect(realtime setup, realtime complete);
    if (core_surely_in_reset(setup) && !core_pin)
      return 0;
    if (core_pin && core_rise_time < setup - CORE_RELEASE * core_period - STATUS_SETTLE_APB * APB_PERIOD)
      return apb_settled(setup) ? 1 : 2;
    return 2;
  endfunction

  function automatic int configured_expect(realtime setup, realtime complete);
    if (core_surely_in_reset(setup) && !core_pin)
      return 0;
    if (core_pin && model_port_open && port_open_time < setup - STATUS_SETTLE_APB * APB_PERIOD)
      return apb_settled(setup) ? 1 : 2;
    return 2;
  endfunction

  // The register block first acts at apb_rise_edge + APB_RELEASE; an access whose access phase
  // begins earlier is decided there and completes one edge later (section 5.1).
  function automatic int register_cycles(transfer_t result);
    int decided;
    decided = result.setup_apb_edge + 1;
    if (decided < apb_rise_edge + APB_RELEASE)
      decided = apb_rise_edge + APB_RELEASE;
    return decided + 1 - result.setup_apb_edge;
  endfunction

  // COMMIT[0] and STATUS[0] are 1 for certain while a transfer that the block starts by itself is due:
  // the resend, from when the APB side has seen the core reset until the core can have left it, and
  // the defaults, at the first edge at which the register block acts (sections 6.1, 6.4).
  function automatic int pending_now(transfer_t result);
    realtime seen;
    realtime release_time;
    if (result.reset_overlap)
      return pending_expect;
    if (result.complete_apb_edge <= apb_rise_edge + APB_RELEASE + 1)
      return 1;
    seen = core_fall_time + RESEND_SEEN_APB * APB_PERIOD;
    if (seen < apb_rise_time + APB_RELEASE * APB_PERIOD)
      seen = apb_rise_time + APB_RELEASE * APB_PERIOD;
    release_time = core_rise_time + CORE_RELEASE * core_period;
    if (core_rise_time < core_fall_time)
      release_time = $realtime + 1.0e6;
    if (result.setup_time >= seen && result.complete_time <= release_time)
      return 1;
    return pending_expect;
  endfunction

  function automatic bit apb_settled(realtime at);
    return at - apb_rise_time >= (APB_RELEASE + STATUS_SETTLE_APB) * APB_PERIOD;
  endfunction

  task automatic check_status_bit(string name, bit value, int expect_value, string section);
    if (expect_value != 2 && value != expect_value[0])
      fail($sformatf("%s reads %0d, expected %0d (%s)", name, value, expect_value, section));
  endtask

  task automatic check_read(logic [11:0] address, transfer_t result);
    logic [31:0] want;
    bit          found;
    int          low_edge;

    if (result.abandoned)
      return;

    if (!is_mapped(address)) begin
      if (!result.error)
        fail($sformatf("read of %s without apb_pslverr (section 5.1)", register_name(address)));
      if (result.data !== '0)
        fail($sformatf("failed read of %s returns %h, not 0 (section 5.1)", register_name(address), result.data));
      return;
    end

    if (is_counter(address)) begin
      if (core_surely_in_reset(result.setup_time) && !core_pin) begin
        if (!result.error)
          fail($sformatf("%s read while the core is in reset completes without apb_pslverr (section 7)", register_name(address)));
        if (result.cycles != register_cycles(result))
          fail($sformatf("%s read while the core is in reset takes %0d cycles, not at once (section 7)",
                         register_name(address), result.cycles));
        if (result.data !== '0)
          fail($sformatf("%s read with apb_pslverr returns %h, not 0 (section 10)", register_name(address), result.data));
        return;
      end
      if (!result.reset_overlap && result.cycles > COUNTER_READ_APB + register_cycles(result) - 2)
        fail($sformatf("%s read takes %0d apb_clk cycles, more than %0d (section 5.1)", register_name(address),
                       result.cycles, COUNTER_READ_APB + register_cycles(result) - 2));
      if (result.error) begin
        if (!core_reset_near(result.setup_time, result.complete_time))
          fail($sformatf("%s read fails with no core reset near it (section 7)", register_name(address)));
        if (result.data !== '0)
          fail($sformatf("%s read with apb_pslverr returns %h, not 0 (section 10)", register_name(address), result.data));
        return;
      end
      if (address == ADDR_COLLISION) begin
        if (result.data !== '0)
          fail($sformatf("COLLISION reads %0d, expected 0 (section 3)", result.data));
        return;
      end

      // the value of one snapshot: the bench's count in some cycle of the read
      // A snapshot after the setup edge cannot hold counts of an epoch that ended before it.
      low_edge = result.setup_core_edge - 16;
      if (entry_edge > low_edge && entry_edge <= result.setup_core_edge)
        low_edge = (result.setup_core_edge > entry_edge) ? entry_edge + 1 : entry_edge;
      found = 1'b0;
      for (int e = low_edge; e <= result.complete_core_edge; e++)
        if (e >= 0 && history_count(address, e) == result.data)
          found = 1'b1;
      if (!found)
        fail($sformatf("%s reads %0d, the bench counted %0d to %0d during the read (section 7)", register_name(address),
                       result.data, history_count(address, low_edge), history_count(address, result.complete_core_edge)));
      return;
    end

    if (result.cycles != register_cycles(result) && !result.reset_overlap)
      fail($sformatf("read of %s takes %0d cycles, not %0d (section 5.1)", register_name(address), result.cycles,
                     register_cycles(result)));
    if (result.error) begin
      fail($sformatf("read of %s completes with apb_pslverr (section 5.1)", register_name(address)));
      return;
    end
    case (address)
      ADDR_ID:     want = ID_VALUE;
      ADDR_INFO:   want = NUM_TILES;
      ADDR_REF_LO: want = {2'b00, stage_lo};
      ADDR_REF_HI: want = {20'd0, stage_hi};
      ADDR_SHIFT:  want = {30'd0, stage_shift};
      ADDR_ENABLE: want = {20'd0, stage_enable};
      default:     want = '0;
    endcase
    if (address == ADDR_COMMIT) begin
      if (result.data[31:1] !== '0)
        fail($sformatf("COMMIT reads %h, unused bits not 0 (section 5.1)", result.data));
      check_status_bit("COMMIT[0]", result.data[0], pending_now(result), "sections 6.1, 6.4");
      return;
    end
    if (address == ADDR_STATUS) begin
      if (result.data[31:3] !== '0)
        fail($sformatf("STATUS reads %h, unused bits not 0 (section 5.1)", result.data));
      check_status_bit("STATUS[0]", result.data[0], pending_now(result), "sections 6.1, 6.4");
      check_status_bit("STATUS[1]", result.data[1], configured_expect(result.setup_time, result.complete_time), "section 5.2");
      check_status_bit("STATUS[2]", result.data[2], alive_expect(result.setup_time, result.complete_time), "section 5.2");
      return;
    end
    if (result.data !== want)
      fail($sformatf("%s reads %h, expected %h (section 5.2)", register_name(address), result.data, want));
  endtask

  // ---------------------------------------------------------------
  // Checked accesses
  // ---------------------------------------------------------------

  // Writes update the register model; a commit adds its set to the timeline at t_w.
  task automatic serve_write(logic [11:0] address, logic [31:0] data, bit at_once, output transfer_t result);
    config_t set;
    bit      commit;
    commit = (address == ADDR_COMMIT) && data[0];
    set    = staged_config();
    apb_transfer(1'b1, address, data, at_once, result);
    if (result.abandoned)
      return;
    if (result.cycles != register_cycles(result) && !result.reset_overlap)
      fail($sformatf("write of %s takes %0d cycles, not %0d (section 5.1)", register_name(address), result.cycles,
                     register_cycles(result)));
    if (!is_writable(address)) begin
      if (!result.error)
        fail($sformatf("write of %s completes without apb_pslverr (section 5.1)", register_name(address)));
      return;
    end
    if (commit) begin
      if (pending_now(result) == 1 && !result.error)
        fail("commit while a commit or a transfer of the block's own is pending completes without apb_pslverr (sections 6.1, 6.3, 6.4)");
      if (pending_now(result) == 0 && result.error)
        fail("commit with no commit pending completes with apb_pslverr (section 6.1)");
      if (!result.error) begin
        add_commit(result.complete_time - APB_PERIOD, result.complete_time, set);
        pending_expect = 2;
      end
      return;
    end
    if (result.error) begin
      fail($sformatf("write of %s completes with apb_pslverr (section 5.1)", register_name(address)));
      return;
    end
    case (address)
      ADDR_REF_LO:  stage_lo     = data[29:0];
      ADDR_REF_HI:  stage_hi     = data[11:0];
      ADDR_SHIFT:   stage_shift  = data[1:0];
      ADDR_ENABLE:  stage_enable = data[11:0];
      default:      ;
    endcase
  endtask

  // ---------------------------------------------------------------
  // Access server
  // ---------------------------------------------------------------

  // Every access runs in this one process, so that the checks exist once.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          at_once;
    bit          check;
  } request_t;

  request_t  apb_request;
  bit        apb_request_pending = 1'b0;
  transfer_t apb_response;
  event      apb_response_event;

  initial begin : apb_server
    transfer_t result;
    forever begin
      wait (apb_request_pending);
      if (!apb_request.check)
        apb_transfer(apb_request.write, apb_request.address, apb_request.data, apb_request.at_once, result);
      else if (apb_request.write)
        serve_write(apb_request.address, apb_request.data, apb_request.at_once, result);
      else begin
        apb_transfer(1'b0, apb_request.address, '0, apb_request.at_once, result);
        check_read(apb_request.address, result);
      end
      if (verbose)
        $display("%0t apb %s %s %h: data %h error %0d cycles %0d%s", $realtime, apb_request.write ? "write" : "read",
                 register_name(apb_request.address), apb_request.data, result.data, result.error, result.cycles,
                 result.abandoned ? " abandoned" : "");
      apb_response        = result;
      apb_request_pending = 1'b0;
      -> apb_response_event;
    end
  end

  task automatic apb_call(bit write, logic [11:0] address, logic [31:0] data, bit at_once, bit check, output transfer_t result);
    while (apb_request_pending)
      @(apb_response_event);
    apb_request.write   = write;
    apb_request.address = address;
    apb_request.data    = data;
    apb_request.at_once = at_once;
    apb_request.check   = check;
    apb_request_pending = 1'b1;
    @(apb_response_event);
    result = apb_response;
  endtask

  task automatic read_register(logic [11:0] address, output transfer_t result, input bit at_once = 1'b0);
    apb_call(1'b0, address, '0, at_once, 1'b1, result);
  endtask

  task automatic read_check(logic [11:0] address);
    transfer_t result;
    read_register(address, result);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output transfer_t result, input bit at_once = 1'b0);
    apb_call(1'b1, address, data, at_once, 1'b1, result);
  endtask

  task automatic raw_read(logic [11:0] address, output transfer_t result);
    apb_call(1'b0, address, '0, 1'b0, 1'b0, result);
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data);
    transfer_t result;
    write_register(address, data, result);
  endtask

  // ---------------------------------------------------------------
  // Configuration sequences
  // ---------------------------------------------------------------

  task automatic stage(config_t set);
    if ({2'b00, stage_lo} != ref_lo_word(set))
      write_check(ADDR_REF_LO, ref_lo_word(set));
    if ({20'd0, stage_hi} != ref_hi_word(set))
      write_check(ADDR_REF_HI, ref_hi_word(set));
    if (stage_shift != set.shift)
      write_check(ADDR_SHIFT, {30'd0, set.shift});
    if (stage_enable != set.enables)
      write_check(ADDR_ENABLE, {20'd0, set.enables});
  endtask

  // Starts are held over the commit transfer when the enables change, so that every
  // segment's engine is known (the window of section 6.2 would leave it open).
  task automatic commit_write(output transfer_t result);
    bit enables_change;
    enables_change = (stage_enable != latest_committed().enables);
    if (enables_change) begin
      hold_starts = 1'b1;
      commit_changes_enables = 1'b1;
      wait_core(6);
    end
    write_register(ADDR_COMMIT, 32'h1, result);
    commit_changes_enables = 1'b0;
    hold_starts = 1'b0;
  endtask

  task automatic wait_commit_idle();
    transfer_t result;
    realtime   start;
    start = $realtime;
    forever begin
      raw_read(ADDR_COMMIT, result);
      if (result.error || result.data[31:1] !== '0)
        fail($sformatf("COMMIT read gives %h error %0d (section 5.2)", result.data, result.error));
      if (!result.data[0])
        break;
      if ($realtime - start > COMMIT_IDLE_APB * APB_PERIOD) begin
        fail($sformatf("commit still pending after %0d apb_clk cycles (section 6.1)", COMMIT_IDLE_APB));
        break;
      end
    end
    pending_expect = 0;
  endtask

  task automatic commit(config_t set);
    transfer_t result;
    if (pending_expect != 0)
      wait_commit_idle();
    stage(set);
    commit_write(result);
    if (result.error)
      fail("commit refused with no commit pending (section 6.1)");
  endtask

  // ===============================================================
  // Reset sequences
  // ===============================================================

  task automatic core_reset_pulse(int cycles);
    core_reset_request = 1'b1;
    wait_core(cycles);
    core_reset_request = 1'b0;
    @(core_tick);
  endtask

  task automatic apb_reset_pulse(int cycles);
    apb_reset_request = 1'b1;
    wait_apb(cycles);
    apb_reset_request = 1'b0;
    @(apb_tick);
  endtask

  // The port opens at most PORT_OPEN_APB apb_clk cycles after core_rst_n rises, counted from the
  // register block leaving reset when both resets were released together (sections 6.4, 8.4).
  function automatic realtime port_open_bound();
    realtime from;
    from = core_rise_time;
    if (apb_rise_time + APB_RELEASE * APB_PERIOD > from)
      from = apb_rise_time + APB_RELEASE * APB_PERIOD;
    return from + PORT_OPEN_APB * APB_PERIOD;
  endfunction

  task automatic wait_port_open();
    while (!core_pin || !apb_pin || core_edge_time + core_period <= port_open_bound())
      @(core_tick);
    model_port_open = 1'b1;
    model_open_edge = core_edge + 1;
    port_open_time  = $realtime;
  endtask

  task automatic power_up();
    core_reset_request = 1'b1;
    apb_reset_request  = 1'b1;
    wait_apb(6);
    apb_reset_request  = 1'b0;
    wait_core(3);
    core_reset_request = 1'b0;
    wait_port_open();
    wait_commit_idle();
  endtask

  // ===============================================================
  // Traffic helpers
  // ===============================================================

  task automatic drain();
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while ((beat_queue.size() != 0 || open_active || expected.size() != 0 || delivering) && waited < 400) begin
      @(core_tick);
      waited++;
    end
    wait_core(LATENCY_BOUND - SEGMENT_LATENCY + 4);
    if (expected.size() != 0)
      fail("segments still due after the drain");
  endtask

  task automatic check_counters();
    read_check(ADDR_SEG_IN);
    read_check(ADDR_SEG_OUT);
    read_check(ADDR_SEG_DROP);
    read_check(ADDR_SEG_ABORT);
    read_check(ADDR_COLLISION);
    if (count_in != count_out + count_drop + count_abort)
      bench_fault("bench counts do not balance");
  endtask

  task automatic wait_idle_queue();
    while (beat_queue.size() != 0)
      @(core_tick);
    @(core_tick);
  endtask

  task automatic measure(int settle, int window, output real rate);
    wait_core(settle);
    measure_beats  = 0;
    measure_active = 1'b1;
    wait_core(window);
    measure_active = 1'b0;
    rate = (8.0 * measure_beats) / window;
  endtask

  task automatic check_rate(string name, real rate, real want);
    $display("FIGURE %s %.3f", name, rate);
    if (rate < want - 0.0015 || rate > want + 0.0015)
      fail($sformatf("%s is %.3f, the specification gives %.3f (section 2.2)", name, rate, want));
  endtask

  // ===============================================================
  // Tests
  // ===============================================================

  // ---------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------

  task automatic test_workload();
    real rate;
    power_up();
    traffic_on = 1'b1;
    fork
      measure(2 * SEGMENT_LATENCY, 1920, rate);
      begin
        wait_core(300);
        repeat (6) begin
          read_check(ADDR_SEG_IN);
          read_check(ADDR_SEG_OUT);
          read_check(ADDR_STATUS);
          wait_apb(random_range(5, 20));
        end
      end
    join
    check_rate("symbols_per_cycle", rate, 8.0);
    drain();
    check_counters();
    if (count_drop != 0 || count_abort != 0)
      bench_fault("full-rate traffic dropped segments in the bench model");
  endtask

  // ---------------------------------------------------------------
  // golden
  // ---------------------------------------------------------------

  function automatic config_t golden_config(int index);
    config_t set;
    set.levels  = golden_lines[GOLDEN_LINES*index][41:0];
    set.shift   = golden_lines[GOLDEN_LINES*index][43:42];
    set.enables = 12'hFFF;
    return set;
  endfunction

  function automatic segment_t golden_samples(int index);
    segment_t samples;
    for (int b = 0; b < BEATS; b++)
      samples[96*b +: 96] = golden_lines[GOLDEN_LINES*index + 1 + b];
    return samples;
  endfunction

  task automatic load_golden();
    int handle;
    handle = $fopen(GOLDEN_FILE, "r");
    if (handle == 0) begin
      fail({"golden vectors ", GOLDEN_FILE, " cannot be opened"});
      return;
    end
    $fclose(handle);
    for (int i = 0; i < GOLDEN_MAX_SEGMENTS * GOLDEN_LINES; i++)
      golden_lines[i] = '1;
    $readmemh(GOLDEN_FILE, golden_lines);
    golden_segments = 0;
    while (golden_segments < GOLDEN_MAX_SEGMENTS && golden_lines[GOLDEN_LINES*golden_segments][95:44] == '0)
      golden_segments++;
    if (golden_segments == 0)
      fail("golden vectors hold no segment");
    for (int i = 0; i < golden_segments; i++) begin
      config_t set;
      set = golden_config(i);
      for (int b = 0; b < BEATS; b++)
        if (golden_lines[GOLDEN_LINES*i + 5 + b][95:80] != '0)
          fail($sformatf("golden segment %0d beat %0d wider than 80 bits", i, b));
      if (decode_segment(golden_samples(i), set.levels, set.shift) != golden_result(i))
        fail($sformatf("bench model disagrees with golden segment %0d", i));
    end
    $display("golden segments %0d", golden_segments);
  endtask

  // levels -32, -24, -12, 0, 12, 24 and 31
  localparam logic [41:0] STICKY_LEVELS = {6'd31, 6'd24, 6'd12, 6'd0, 6'h34, 6'h28, 6'h20};
  localparam int          STICKY_COUNT  = 2 * NUM_TILES;
  localparam int          STICKY_DRAWS  = 8;

  task automatic test_golden();
    config_t  set;
    segment_t batch [$];
    int       missed;
    power_up();
    load_golden();
    for (int i = 0; i < golden_segments; i++) begin
      set = golden_config(i);
      if (set != latest_committed()) begin
        wait_idle_queue();
        commit(set);
      end
      push_segment(golden_samples(i), BEATS, -1, i);
    end
    drain();
    check_counters();
    if (count_out != golden_segments)
      fail($sformatf("%0d of %0d golden segments delivered", count_out, golden_segments));

    // Sticky segments at full rate, so every engine takes two back to back. Every one-bit start
    // error in either recursion must change some segment of the batch.
    for (int shift = 0; shift < 2; shift++) begin
      set.levels  = STICKY_LEVELS;
      set.shift   = 2'(shift);
      set.enables = 12'hFFF;

      // About one random batch in twenty leaves a start error of 1 or 2 unseen, because the LLR
      // scaling and saturation hide it in most symbols. Such a batch is drawn again in whole.
      missed = 0;
      for (int draw = 0; draw < STICKY_DRAWS && missed >= 0; draw++) begin
        batch.delete();
        while (batch.size() < STICKY_COUNT)
          batch.push_back(sticky_samples(random_segment(set), set.levels));
        missed = start_error_missed(batch, set.levels, set.shift);
      end
      if (missed >= 0)
        bench_fault($sformatf("%0d sticky batches all miss a %s start error in state %0d bit %0d", STICKY_DRAWS,
                              missed < 36 ? "forward" : "backward", (missed % 36) / 9, missed % 9));
      wait_idle_queue();
      commit(set);
      foreach (batch[s])
        push_segment(batch[s], BEATS, -1, -1);
    end
    drain();
    check_counters();
    if (count_out != golden_segments + 2 * STICKY_COUNT)
      fail($sformatf("%0d of %0d golden and sticky segments delivered", count_out, golden_segments + 2 * STICKY_COUNT));
  endtask

  // ---------------------------------------------------------------
  // broken
  // ---------------------------------------------------------------

  task automatic push_stray(int beats);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.valid  = 1'b1;
      beat.start  = 1'b0;
      beat.data   = {random_word(), random_word(), random_word()};
      beat.golden = -1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic push_fake_start();
    beat_t beat;
    beat.valid  = 1'b0;
    beat.start  = 1'b1;
    beat.data   = {random_word(), random_word(), random_word()};
    beat.golden = -1;
    beat_queue.push_back(beat);
    push_stray(3);
  endtask

  task automatic test_broken();
    int unsigned drops;
    int unsigned aborts;
    config_t set;
    power_up();
    set = latest_committed();

    // missing smp_valid at beats 1 to 3, the rest of the segment still valid
    for (int b = 1; b < BEATS; b++) begin
      push_segment(random_segment(set), BEATS, b, -1);
      push_segment(random_segment(set), BEATS, -1, -1);
      push_idle(random_range(0, 5));
    end

    // smp_start with smp_valid low, and valid beats outside a segment
    push_fake_start();
    push_segment(random_segment(set), BEATS, -1, -1);
    push_stray(5);
    push_segment(random_segment(set), BEATS, -1, -1);

    // early smp_start at beats 1 to 3
    for (int b = 1; b < BEATS; b++) begin
      push_segment(random_segment(set), b, -1, -1);
      push_segment(random_segment(set), BEATS, -1, -1);
      push_idle(random_range(0, 5));
    end
    drain();
    check_counters();
    if (count_abort != 6)
      bench_fault($sformatf("%0d aborts counted for six broken segments", count_abort));

    // early smp_start at full load costs exactly one drop beyond the broken segment
    traffic_on = 1'b1;
    wait_core(4 * ENGINE_BUSY);
    drops  = count_drop;
    aborts = count_abort;
    truncate_next = 2;
    wait_core(4 * ENGINE_BUSY);
    if (count_abort - aborts != 1 || count_drop - drops != 1)
      bench_fault($sformatf("early start at full load: bench counts %0d aborts and %0d drops",
                            count_abort - aborts, count_drop - drops));
    read_check(ADDR_SEG_DROP);
    read_check(ADDR_SEG_ABORT);

    // the dropped segment itself broken: a drop, not an abort
    drops  = count_drop;
    aborts = count_abort;
    truncate_next = 3;
    while (beat_queue.size() != 0 || gap_remaining != 0)
      @(core_tick);
    wait_core(1);
    drop_valid_next = 1;
    wait_core(4 * ENGINE_BUSY);
    if (count_drop - drops != 1 || count_abort - aborts != 1)
      bench_fault($sformatf("broken dropped segment: bench counts %0d aborts and %0d drops",
                            count_abort - aborts, count_drop - drops));

    // broken segments mixed into random traffic
    traffic_gap_max = 3;
    repeat (12) begin
      wait_core(random_range(20, 60));
      if (random_range(0, 1))
        truncate_next = random_range(1, 3);
      else
        drop_valid_next = random_range(1, 3);
    end
    traffic_gap_max = 0;
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // engines
  // ---------------------------------------------------------------

  task automatic test_engines();
    real     rate;
    config_t set;
    int      engine;
    power_up();

    // every engine disabled: all dropped, nothing delivered, no collision
    set = latest_committed();
    set.enables = '0;
    commit(set);
    wait_commit_idle();
    traffic_on = 1'b1;
    wait_core(400);
    drain();
    check_counters();
    if (count_drop != count_in || count_in == 0)
      bench_fault("segments with every engine disabled were not all dropped");

    // eleven engines
    set.enables = 12'hFFF & ~12'h020;
    commit(set);
    traffic_on = 1'b1;
    measure(3 * SEGMENT_LATENCY, 960, rate);
    check_rate("symbols_per_cycle_11_engines", rate, 88.0 / 12.0);

    // eight engines
    set.enables = 12'h6DB;
    commit(set);
    measure(3 * SEGMENT_LATENCY, 960, rate);
    check_rate("symbols_per_cycle_8_engines", rate, 64.0 / 12.0);

    // all twelve again
    set.enables = 12'hFFF;
    commit(set);
    measure(3 * SEGMENT_LATENCY, 480, rate);
    check_rate("symbols_per_cycle_12_engines", rate, 8.0);

    // engines 3 and 8 disabled with their segments in flight, then enabled again
    set.enables = 12'hFFF & ~12'h108;
    commit(set);
    wait_core(2 * SEGMENT_LATENCY);
    set.enables = 12'hFFF;
    commit(set);
    measure(3 * SEGMENT_LATENCY, 480, rate);
    check_rate("symbols_per_cycle_reenabled", rate, 8.0);
    drain();
    check_counters();

    // One engine disabled while it holds the last of one to four segments sent to it 48 cycles
    // apart. The core reset first restarts the round robin and the slots of every tile, so that
    // the last segments of the four cases fall into both slots of their tiles.
    wait_commit_idle();
    core_reset_pulse(CORE_RESET_MIN);
    wait_port_open();
    wait_commit_idle();
    for (int held = 1; held <= 4; held++) begin
      engine = (last_assigned + 1) % NUM_TILES;
      set.enables = 12'hFFF & ~(12'h1 << engine);
      stage(set);
      repeat (NUM_TILES * (held - 1) + 1)
        push_segment(random_segment(set), BEATS, -1, -1);
      wait_idle_queue();

      // The disable reaches the engine about 60 cycles after its last beat 0, once its earlier
      // segments have left and well before the last one leaves.
      wait_core(20);
      commit(set);
      drain();
      set.enables = 12'hFFF;
      commit(set);
      wait_commit_idle();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // commit
  // ---------------------------------------------------------------

  task automatic test_commit();
    config_t   set;
    config_t   held;
    config_t   late;
    transfer_t result;
    power_up();

    // commits in mid-traffic, levels and shift only
    traffic_on = 1'b1;
    wait_core(150);
    repeat (8) begin
      set = random_config(12'hFFF);
      commit(set);
      if (random_range(0, 1)) begin
        // staging write while the commit is pending: the pending set stays as committed
        write_check(ADDR_REF_LO, random_word());
        write_check(ADDR_SHIFT, random_word());
      end
      wait_apb(random_range(0, 12));
    end

    // Back-to-back commits with a staging write between them. The second may meet the first
    // still pending; if it is refused, the traffic shows that the first set went out unchanged.
    wait_commit_idle();
    held = random_config(12'hFFF);
    late = random_config(12'hFFF);
    stage(held);
    write_register(ADDR_COMMIT, 32'h1, result);
    write_register(ADDR_COMMIT, 32'h1, result, 1'b1);
    $display("second of two back-to-back commits %s", result.error ? "refused" : "accepted");
    wait_commit_idle();
    stage(late);
    write_register(ADDR_COMMIT, 32'h1, result);
    write_register(ADDR_REF_LO, ref_lo_word(held), result, 1'b1);
    write_register(ADDR_COMMIT, 32'h1, result, 1'b1);
    $display("commit after a staging write %s", result.error ? "refused" : "accepted");
    wait_commit_idle();
    wait_core(2 * SEGMENT_LATENCY);
    drain();
    check_counters();

    // a commit pending when the core reset comes is the set sent after it
    held = random_config(12'hFFF);
    late = random_config(12'hFFF);
    stage(held);
    write_register(ADDR_COMMIT, 32'h1, result);
    core_reset_request = 1'b1;
    wait_apb(RESEND_SEEN_APB + 1);
    read_check(ADDR_COMMIT);
    read_check(ADDR_STATUS);

    // commits during the core reset are refused and the staging registers keep their writes
    stage(late);
    write_register(ADDR_COMMIT, 32'h1, result);
    read_check(ADDR_REF_LO);
    read_check(ADDR_REF_HI);
    read_check(ADDR_SHIFT);
    read_check(ADDR_COMMIT);
    read_check(ADDR_SEG_IN);
    write_register(ADDR_COMMIT, 32'h1, result, 1'b1);
    core_reset_request = 1'b0;
    wait_port_open();
    wait_commit_idle();
    traffic_on = 1'b1;
    wait_core(200);

    // the staged set goes out with the next commit
    write_register(ADDR_COMMIT, 32'h1, result);
    wait_core(200);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // apb
  // ---------------------------------------------------------------

  task automatic test_apb();
    transfer_t   result;
    logic [11:0] unmapped [12];
    logic [11:0] readonly [8];
    config_t     set;
    power_up();

    // reset values
    read_check(ADDR_ID);
    read_check(ADDR_INFO);
    read_check(ADDR_REF_LO);
    read_check(ADDR_REF_HI);
    read_check(ADDR_SHIFT);
    read_check(ADDR_ENABLE);
    read_check(ADDR_COMMIT);
    read_check(ADDR_STATUS);
    check_counters();
    read_register(ADDR_REF_LO, result);
    if (result.data !== {2'b00, DEFAULT_LEVELS[29:0]})
      fail("REF_LO reset value (section 5.2)");
    read_register(ADDR_REF_HI, result);
    if (result.data !== {20'd0, DEFAULT_LEVELS[41:30]})
      fail("REF_HI reset value (section 5.2)");
    wait_apb(STATUS_SETTLE_APB);
    read_register(ADDR_STATUS, result);
    if (result.data !== 32'h6)
      fail($sformatf("STATUS reads %h after power-up, expected 6 (section 5.2)", result.data));

    // read-back and unused bits
    write_check(ADDR_REF_LO, 32'hFFFF_FFFF);
    read_check(ADDR_REF_LO);
    write_check(ADDR_REF_HI, 32'hFFFF_FFFF);
    read_check(ADDR_REF_HI);
    write_check(ADDR_SHIFT, 32'hFFFF_FFFF);
    read_check(ADDR_SHIFT);
    write_check(ADDR_ENABLE, 32'hFFFF_F000);
    read_check(ADDR_ENABLE);
    repeat (4) begin
      write_check(ADDR_REF_LO, random_word());
      write_check(ADDR_REF_HI, random_word());
      write_check(ADDR_SHIFT, random_word());
      write_check(ADDR_ENABLE, random_word() | 32'h1);
      read_check(ADDR_REF_LO);
      read_check(ADDR_REF_HI);
      read_check(ADDR_SHIFT);
      read_check(ADDR_ENABLE);
    end

    // back-to-back accesses keep one wait state each
    read_register(ADDR_ID, result);
    read_register(ADDR_ENABLE, result, 1'b1);
    write_register(ADDR_SHIFT, 32'h1, result, 1'b1);
    read_register(ADDR_SHIFT, result, 1'b1);

    // unmapped addresses and read-only registers
    unmapped = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h054, 12'h058, 12'h080, 12'h100, 12'h800, 12'hFFC};
    readonly = '{ADDR_ID, ADDR_INFO, ADDR_STATUS, ADDR_SEG_IN, ADDR_SEG_OUT, ADDR_SEG_DROP, ADDR_SEG_ABORT, ADDR_COLLISION};
    foreach (unmapped[i]) begin
      read_check(unmapped[i]);
      write_check(unmapped[i], random_word());
    end
    foreach (readonly[i])
      write_check(readonly[i], random_word());
    read_check(ADDR_ID);
    read_check(ADDR_INFO);
    read_check(ADDR_REF_LO);
    read_check(ADDR_REF_HI);
    read_check(ADDR_SHIFT);
    read_check(ADDR_ENABLE);
    read_check(ADDR_STATUS);

    // COMMIT written with bit 0 clear commits nothing
    write_check(ADDR_COMMIT, 32'hFFFF_FFFE);
    read_check(ADDR_COMMIT);

    // counters against the bench's counts, with drops and aborts
    set = random_config(12'hFFF);
    commit(set);
    wait_commit_idle();
    traffic_on = 1'b1;
    traffic_gap_max = 2;
    repeat (10) begin
      wait_core(random_range(10, 40));
      truncate_next = random_range(1, 3);
      read_check(ADDR_SEG_IN);
      read_check(ADDR_SEG_OUT);
      read_check(ADDR_SEG_DROP);
      read_check(ADDR_SEG_ABORT);
      read_check(ADDR_COLLISION);
    end
    traffic_gap_max = 0;
    drain();
    check_counters();

    // STATUS and counters with the core in reset, then after it
    core_reset_request = 1'b1;
    wait_apb(STATUS_SETTLE_APB + 1);
    read_register(ADDR_STATUS, result);
    if (result.data[2:1] !== 2'b00)
      fail($sformatf("STATUS reads %h with the core in reset (section 5.2)", result.data));
    read_check(ADDR_SEG_OUT);
    read_check(ADDR_COLLISION);
    read_check(ADDR_ID);
    core_reset_request = 1'b0;
    wait_port_open();
    wait_apb(STATUS_SETTLE_APB + 1);
    read_check(ADDR_STATUS);
    wait_commit_idle();
    read_register(ADDR_STATUS, result);
    if (result.data !== 32'h6)
      fail($sformatf("STATUS reads %h once the resend has ended, expected 6 (sections 5.2, 6.4)", result.data));
    check_counters();
    traffic_on = 1'b1;
    wait_core(300);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // reset_alone: each reset alone and both together in mid-traffic
  // ---------------------------------------------------------------

  task automatic access_after_core_reset();
    transfer_t result;
    @(core_rise_event);
    @(apb_tick);
    read_register(ADDR_SEG_IN, result, 1'b1);
    read_check(ADDR_ID);
  endtask

  task automatic test_reset_alone();
    config_t   set;
    transfer_t result;
    power_up();
    set = random_config(12'hFFF);
    commit(set);
    wait_commit_idle();

    // Core reset alone at its minimum length in full-rate traffic, then an access in the first
    // apb_clk cycle after. A fourth beat lands on the first possible entry edge, then on the second,
    // so a segment counted on the wrong side of the clear unbalances the counters.
    for (int late = 0; late < 2; late++) begin
      traffic_on = 1'b1;
      wait_core(250 + random_range(0, 47));
      while (!(delivering && deliver_beat == 1 - late))
        @(core_tick);
      fork
        core_reset_pulse(CORE_RESET_MIN);
        access_after_core_reset();
      join
      wait_port_open();
      traffic_on = 1'b1;
      wait_core(250);
      drain();
      check_counters();
    end

    // a long core reset: counter reads fail at once, a segment sent meanwhile is ignored whole
    core_reset_request = 1'b1;
    wait_apb(STATUS_SETTLE_APB + 1);
    read_check(ADDR_SEG_IN);
    read_check(ADDR_STATUS);
    push_segment(random_segment(set), BEATS, -1, -1);
    wait_core(8);
    core_reset_request = 1'b0;
    wait_port_open();
    wait_apb(STATUS_SETTLE_APB + 1);
    read_check(ADDR_STATUS);
    check_counters();

    // APB reset alone at its minimum length, an access held across it, one in the first cycle after
    traffic_on = 1'b1;
    wait_core(200);
    apb_abandon_on_reset = 1'b0;
    fork
      begin
        read_register(ADDR_ID, result);
        if (result.abandoned || result.error || result.data !== ID_VALUE)
          fail("ID read held across an APB reset (section 8.3)");
      end
      begin
        wait_apb(1);
        apb_reset_pulse(APB_RESET_MIN);
      end
    join
    apb_abandon_on_reset = 1'b1;
    @(apb_tick);
    read_register(ADDR_COMMIT, result, 1'b1);
    read_check(ADDR_REF_LO);
    read_check(ADDR_SEG_IN);
    wait_commit_idle();
    wait_core(300);
    drain();
    check_counters();

    // an access begun during the APB reset completes after it
    commit(set);
    wait_commit_idle();
    traffic_on = 1'b1;
    wait_core(150);
    apb_abandon_on_reset = 1'b0;
    fork
      apb_reset_pulse(APB_RESET_MIN + 2);
      begin
        wait_apb(2);
        read_register(ADDR_SHIFT, result, 1'b1);
        if (result.abandoned || result.error || result.data !== 32'd2)
          fail("SHIFT read begun during an APB reset (section 8.3)");
      end
    join
    apb_abandon_on_reset = 1'b1;
    wait_commit_idle();
    wait_core(200);

    // both resets together at their minimum lengths, as from power-up
    commit(set);
    wait_commit_idle();
    wait_core(150);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      apb_reset_pulse(APB_RESET_MIN);
    join
    fork
      begin
        read_register(ADDR_STATUS, result, 1'b1);
        read_check(ADDR_REF_HI);
      end
    join
    wait_port_open();
    wait_commit_idle();
    traffic_on = 1'b1;
    wait_core(300);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // reset_phase: minimum core reset in each phase of apb_clk (R9),
  // the first open cycle (R8), APB reset in each cycle of a transfer
  // ---------------------------------------------------------------

  int super_period = 0;

  task automatic first_open_cycle(config_t set);
    int        reset_edge;
    int        rise_edge;
    int        first_start;
    int        last_start;
    int        opened;
    int        next_edge;
    transfer_t result;

    // cycles in which the two clocks return to the same phase
    super_period = 0;
    for (int k = 1; k <= 10000 && super_period == 0; k++)
      if ((k * core_period_ps) % $rtoi(APB_PERIOD * 1000.0) == 0)
        super_period = k;
    if (super_period == 0) begin
      bench_fault("clock periods never return to the same phase, the first open cycle cannot be found");
      return;
    end

    // discovery: a start in every cycle, the last one complete; SEG_IN then gives the first accepted
    drain();
    wait_core(4);
    reset_edge = core_edge + 1;
    core_reset_pulse(CORE_RESET_MIN);
    rise_edge   = core_rise_edge;
    first_start = core_edge + 1;
    for (int c = 0; c < CORE_RELEASE + 200; c++)
      push_segment(random_segment(set), 1, -1, -1);
    push_segment(random_segment(set), BEATS, -1, -1);
    last_start = first_start + CORE_RELEASE + 200;
    capture_mode = 1'b1;
    wait_idle_queue();
    wait_core(SEGMENT_LATENCY + 8);
    capture_mode = 1'b0;
    raw_read(ADDR_SEG_IN, result);
    if (result.error || result.data == 0 || result.data > last_start - first_start + 1) begin
      fail($sformatf("SEG_IN reads %0d (error %0d) after %0d starts in consecutive cycles (section 2.4)",
                     result.data, result.error, last_start - first_start + 1));
      return;
    end
    opened = last_start - int'(result.data) + 1;
    $display("sample port opens %0d core_clk cycles after core_rst_n rises", opened - rise_edge);
    if (opened < rise_edge + CORE_RELEASE)
      fail($sformatf("sample port accepts a start %0d cycles after core_rst_n rises, before the core leaves reset (section 8.1)",
                     opened - rise_edge));
    if ((opened - rise_edge) * core_period > PORT_OPEN_APB * APB_PERIOD + core_period)
      fail($sformatf("sample port opens %0d cycles after core_rst_n rises, later than %0d apb_clk cycles (section 6.4)",
                     opened - rise_edge, PORT_OPEN_APB));

    // the same reset in the same phase, full-rate segments: the first accepted starts in the open cycle
    while (core_edge + 1 < reset_edge + super_period)
      @(core_tick);
    core_reset_pulse(CORE_RESET_MIN);
    if (core_rise_edge - rise_edge != super_period)
      bench_fault("repeated reset not in the same phase");
    while (entry_clear_due)
      @(core_tick);
    opened = opened + super_period;
    next_edge = core_edge + 1;
    push_idle((opened - next_edge) % 4);
    for (int s = next_edge + (opened - next_edge) % 4; s <= opened + 8; s += 4)
      push_segment(random_segment(set), BEATS, -1, -1);
    model_port_open = 1'b1;
    model_open_edge = opened;
    port_open_time  = $realtime;
    wait_idle_queue();
    drain();
    if (count_in != 3 || count_out != 3)
      bench_fault($sformatf("first open cycle: bench counts %0d starts and %0d delivered, planned 3", count_in, count_out));
    check_counters();
  endtask

  task automatic test_reset_phase();
    config_t   set;
    config_t   other;
    transfer_t result;
    int        cycles;
    power_up();
    set = random_config(12'hFFF);
    commit(set);
    wait_commit_idle();

    // minimum core reset in each core_clk cycle of an apb_clk period
    for (int phase = 0; phase < 15; phase++) begin
      @(apb_tick);
      wait_core(phase);
      core_reset_pulse(CORE_RESET_MIN);
      wait_port_open();
      for (int s = 0; s < 3; s++)
        push_segment(random_segment(set), BEATS, -1, -1);
      drain();
    end
    check_counters();

    first_open_cycle(set);

    // APB reset in each apb_clk cycle of a commit transfer: the defaults follow
    other = random_config(12'hFFF);
    for (int cycle = 0; cycle < 10; cycle++) begin
      wait_commit_idle();
      stage((cycle % 2) ? set : other);
      fork
        write_register(ADDR_COMMIT, 32'h1, result);
        begin
          @(apb_setup_event);
          wait_apb(cycle);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      wait_apb(DEFAULTS_REACH_APB + 1);
      read_check(ADDR_REF_LO);
      wait_commit_idle();
      push_segment(random_segment(DEFAULT_CONFIG), BEATS, -1, -1);
      drain();
    end

    // APB reset in each apb_clk cycle of a counter read: the snapshot handshake recovers
    for (int cycle = 0; cycle < COUNTER_READ_APB + 1; cycle++) begin
      push_segment(random_segment(DEFAULT_CONFIG), BEATS, -1, -1);
      wait_idle_queue();
      fork
        read_register(ADDR_SEG_IN, result);
        begin
          @(apb_setup_event);
          wait_apb(cycle);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      wait_commit_idle();
      read_check(ADDR_SEG_IN);
      drain();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // reset_read: core reset in each core_clk cycle of a counter read (R6)
  // ---------------------------------------------------------------

  task automatic test_reset_read();
    config_t   set;
    transfer_t result;
    int        span;
    power_up();
    set = latest_committed();

    // span of one read in core_clk cycles
    for (int s = 0; s < 5; s++)
      push_segment(random_segment(set), BEATS, -1, -1);
    wait_idle_queue();
    read_register(ADDR_SEG_IN, result);
    span = result.complete_core_edge - result.setup_core_edge + 2;
    $display("counter read spans %0d core_clk cycles", span);

    for (int offset = 0; offset <= span; offset++) begin
      for (int s = 0; s < 5 + offset % 3; s++)
        push_segment(random_segment(set), BEATS, -1, -1);
      wait_idle_queue();
      fork
        read_register(ADDR_SEG_IN, result);
        begin
          @(apb_setup_event);
          wait_core(offset);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      wait_port_open();
    end
    traffic_on = 1'b1;
    wait_core(200);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // reset_commit: core reset in each core_clk cycle of a commit transfer (R6)
  // ---------------------------------------------------------------

  task automatic test_reset_commit();
    config_t   sets [2];
    transfer_t result;
    realtime   start;
    int        span;
    power_up();
    sets[0] = random_config(12'hFFF);
    sets[1] = random_config(12'hFFF);
    sets[1].shift = ~sets[0].shift;

    // span of one commit transfer, to COMMIT reading 0, in core_clk cycles
    stage(sets[1]);
    fork
      write_register(ADDR_COMMIT, 32'h1, result);
      begin
        @(apb_setup_event);
        start = $realtime;
      end
    join
    wait_commit_idle();
    span = $rtoi(($realtime - start) / core_period) + 2;
    $display("commit transfer spans at most %0d core_clk cycles", span);

    for (int offset = 0; offset <= span; offset++) begin
      stage(sets[offset % 2]);
      fork
        write_register(ADDR_COMMIT, 32'h1, result);
        begin
          @(apb_setup_event);
          wait_core(offset);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      wait_port_open();
      push_segment(random_segment(sets[offset % 2]), BEATS, -1, -1);
      wait_commit_idle();
      drain();
    end
    check_counters();
  endtask

  // ===============================================================
  // Run selection and watchdog
  // ===============================================================

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "golden":       test_golden();
      "broken":       test_broken();
      "engines":      test_engines();
      "commit":       test_commit();
      "apb":          test_apb();
      "reset_alone":  test_reset_alone();
      "reset_phase":  test_reset_phase();
      "reset_read":   test_reset_read();
      "reset_commit": test_reset_commit();
      default:        fail({"unknown test ", test_name});
    endcase
  endtask

  function automatic real watchdog_ns(string name);
    case (name)
      "workload":     return 5000.0;
      "golden":       return 200000.0;
      "broken":       return 10000.0;
      "engines":      return 20000.0;
      "commit":       return 20000.0;
      "apb":          return 20000.0;
      "reset_alone":  return 20000.0;
      "reset_phase":  return 40000.0;
      "reset_read":   return 60000.0;
      "reset_commit": return 150000.0;
      default:        return 100.0;
    endcase
  endfunction

  initial begin : watchdog
    real limit;
    #1;
    limit = watchdog_ns(test_name);
    #(limit);
    fail($sformatf("watchdog: %s did not finish within %.0f ns", test_name, limit));
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    timeline.delete();
    add_commit(-1.0, -1.0, DEFAULT_CONFIG);
    #0.001;
    $display("test %s seed %0d core period %0d ps apb phase %0d ps", test_name, seed, core_period_ps, apb_phase_ps);
    run_test();
    finish_run();
  end

endmodule

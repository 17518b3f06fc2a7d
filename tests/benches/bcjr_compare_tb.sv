// ---------------------------------------------------------------
// bcjr_compare_tb.sv  two releases of bcjr_top side by side
// ---------------------------------------------------------------

module bcjr_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          NUM_TILES    = 12;
  localparam real         CORE_PERIOD  = 0.705;
  localparam real         APB_PERIOD   = 10.0;
  localparam int          READ_LIMIT   = 40;
  localparam logic [11:0] ADDR_INFO    = 12'h004;
  localparam logic [11:0] ADDR_REF_LO  = 12'h010;
  localparam logic [11:0] ADDR_REF_HI  = 12'h014;
  localparam logic [11:0] ADDR_SHIFT   = 12'h018;
  localparam logic [11:0] ADDR_ENABLE  = 12'h01C;
  localparam logic [11:0] ADDR_COMMIT  = 12'h020;
  localparam logic [31:0] INFO_ECO     = 32'h0000_F000;

  // every mapped register, then addresses that answer with an error
  localparam int          MAPPED       = 13;
  localparam logic [11:0] ADDRESSES [16] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h008, 12'h054, 12'hFFC
  };

  // ===============================================================
  // Settings
  // ===============================================================
  // +mode=release compares release 1.1 (reference) with release 1.2, and
  // +mode=eco compares release 1.2 (reference) with the metal revision ECO.
  string mode;
  bit    eco_mode;
  int    seed;
  int    cycles;
  int    reset_interval;
  int    break_rate;
  int    commit_rate;
  int    gap_rate;

  initial begin : settings
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "release";
    end
    if (mode == "eco") begin
      eco_mode = 1'b1;
    end else if (mode == "release") begin
      eco_mode = 1'b0;
    end else begin
      $fatal(1, "unknown mode %s, expected release or eco", mode);
    end
    draw_profile();
  end

  // ===============================================================
  // Random streams
  // ===============================================================
  // One xorshift stream a process, so that the stimulus of a seed is the
  // same in every simulator whatever order the processes run in.
  localparam int SAMPLES = 0;
  localparam int RESETS  = 1;
  localparam int APB     = 2;
  localparam int PROFILE = 3;
  localparam int COMMIT_RESETS = 4;

  int unsigned stream_state [5];

  function automatic int unsigned draw(int stream);
    int unsigned state;
    state = stream_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    stream_state[stream] = state;
    return state;
  endfunction

  function automatic int pick(int stream, int range);
    return int'(draw(stream) % 32'(range));
  endfunction

  // Each seed takes its own mix of reset, break, commit and gap rates.
  task automatic draw_profile();
    for (int stream = 0; stream < 5; stream++) begin
      stream_state[stream] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(stream) * 32'hC2B2_AE35);
      if (stream_state[stream] == 0) begin
        stream_state[stream] = 1;
      end
      void'(draw(stream));
    end
    case (pick(PROFILE, 3))
      0:       reset_interval = 2000;
      1:       reset_interval = 8000;
      default: reset_interval = 30000;
    endcase
    case (pick(PROFILE, 3))
      0:       break_rate = 5;
      1:       break_rate = 30;
      default: break_rate = 100;
    endcase
    case (pick(PROFILE, 3))
      0:       commit_rate = 20;
      1:       commit_rate = 80;
      default: commit_rate = 200;
    endcase
    case (pick(PROFILE, 3))
      0:       gap_rate = 0;
      1:       gap_rate = 5;
      default: gap_rate = 25;
    endcase
  endtask

  // ===============================================================
  // Clocks
  // ===============================================================
  // The apb_clk phase is an odd number of picoseconds, so no apb_clk edge
  // meets a core_clk edge and each seed lands the crossings differently.
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  bit   started  = 1'b0;

  initial begin : core_clock
    #1;
    started = 1'b1;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    wait (started);
    #(3.303 + 0.254 * (seed % 37));
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // The copy that a mode leaves out gets no clock edges, so it costs no
  // simulation time.
  logic release_1_1_core_clk;
  logic release_1_1_apb_clk;
  logic eco_core_clk;
  logic eco_apb_clk;

  assign release_1_1_core_clk = core_clk & ~eco_mode;
  assign release_1_1_apb_clk  = apb_clk & ~eco_mode;
  assign eco_core_clk         = core_clk & eco_mode;
  assign eco_apb_clk          = apb_clk & eco_mode;

  // ===============================================================
  // Copies
  // ===============================================================
  logic        core_rst_n  = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic [95:0] smp_data    = '0;
  logic        smp_valid   = 1'b0;
  logic        smp_start   = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

  logic [79:0] llr_data    [3];
  logic        llr_valid   [3];
  logic [7:0]  llr_tag     [3];
  logic [31:0] apb_prdata  [3];
  logic        apb_pready  [3];
  logic        apb_pslverr [3];
  logic [5:0]  scan_out    [3];

  release_1_1_bcjr_top u_release_1_1 (
    .core_clk    (release_1_1_core_clk),
    .apb_clk     (release_1_1_apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .llr_data    (llr_data[0]),
    .llr_valid   (llr_valid[0]),
    .llr_tag     (llr_tag[0]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[0]),
    .apb_pready  (apb_pready[0]),
    .apb_pslverr (apb_pslverr[0]),
    .scan_en     (1'b0),
    .scan_in     (6'b000000),
    .scan_out    (scan_out[0])
  );

  bcjr_top u_release_1_2 (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .llr_data    (llr_data[1]),
    .llr_valid   (llr_valid[1]),
    .llr_tag     (llr_tag[1]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[1]),
    .apb_pready  (apb_pready[1]),
    .apb_pslverr (apb_pslverr[1]),
    .scan_en     (1'b0),
    .scan_in     (6'b000000),
    .scan_out    (scan_out[1])
  );

  eco_bcjr_top u_eco (
    .core_clk    (eco_core_clk),
    .apb_clk     (eco_apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .llr_data    (llr_data[2]),
    .llr_valid   (llr_valid[2]),
    .llr_tag     (llr_tag[2]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[2]),
    .apb_pready  (apb_pready[2]),
    .apb_pslverr (apb_pslverr[2]),
    .scan_en     (1'b0),
    .scan_in     (6'b000000),
    .scan_out    (scan_out[2])
  );

  int reference;
  int test;

  assign reference = eco_mode ? 1 : 0;
  assign test      = eco_mode ? 2 : 1;

  // ===============================================================
  // Counts
  // ===============================================================
  bit comparing = 1'b0;
  int core_cycle;
  int starts;
  int breaks;
  int core_resets;
  int apb_resets;
  int both_resets;
  int commits;
  int enable_changes;
  int reads;
  int info_reads;
  int info_differences;
  int closed_tile_cycles;
  int beats_out;
  int disabled_busy;
  int reset_in_write;
  int reset_in_load;
  int reset_in_commit;
  int header_beside_load;
  int abort_beside_header;
  int headers_48_apart;

  // ===============================================================
  // Sample port
  // ===============================================================
  // Segments at full rate with random gaps, stray beats, starts with
  // smp_valid low, missing beats and early starts. The port keeps running
  // through every reset.
  initial begin : samples
    int beat;
    int idle;
    beat = -1;
    idle = 0;
    wait (started);
    forever begin
      @(negedge core_clk);
      for (int word = 0; word < 3; word++) begin
        smp_data[32 * word +: 32] = draw(SAMPLES);
      end
      smp_valid = 1'b0;
      smp_start = 1'b0;

      if (idle > 0) begin
        idle--;
        beat      = -1;
        smp_valid = (pick(SAMPLES, 100) < 10);
        smp_start = (pick(SAMPLES, 100) < 5) && !smp_valid;
      end else if (beat == -1 || beat == 3) begin
        if (pick(SAMPLES, 1000) < gap_rate * 10) begin
          idle = pick(SAMPLES, 12);
          beat = -1;
        end else begin
          smp_valid = 1'b1;
          smp_start = 1'b1;
          beat      = 0;
          starts++;
        end
      end else begin
        beat++;
        smp_valid = 1'b1;
        if (pick(SAMPLES, 1000) < break_rate) begin
          breaks++;
          if (pick(SAMPLES, 2) == 0) begin
            smp_valid = 1'b0;
            beat      = -1;
            idle      = pick(SAMPLES, 3);
          end else begin
            smp_start = 1'b1;
            beat      = 0;
            starts++;
          end
        end
      end
    end
  end

  // ===============================================================
  // Resets
  // ===============================================================
  // Both resets start low. Later resets come at random times off the clock
  // edges, each at least its minimum length of 4 cycles of its own clock.
  task automatic reset_wait(real nanoseconds);
    #(nanoseconds + 0.001 * pick(RESETS, 700));
  endtask

  bit   core_reset_busy = 1'b0;
  event commit_written;

  initial begin : resets
    wait (started);
    reset_wait(8 * APB_PERIOD);
    apb_rst_n = 1'b1;
    reset_wait(pick(RESETS, 4) * APB_PERIOD);
    core_rst_n = 1'b1;

    // Comparison starts once both domains have come out of reset.
    reset_wait(4 * APB_PERIOD);
    comparing = 1'b1;

    forever begin
      reset_wait((reset_interval / 4 + pick(RESETS, reset_interval)) * CORE_PERIOD);
      case (pick(RESETS, 10))
        0, 1, 2, 3, 4: begin
          wait (!core_reset_busy);
          core_reset_busy = 1'b1;
          core_resets++;
          core_rst_n = 1'b0;
          reset_wait((4 + pick(RESETS, 30)) * CORE_PERIOD);
          core_rst_n = 1'b1;
          core_reset_busy = 1'b0;
        end
        5, 6, 7: begin
          apb_resets++;
          apb_rst_n = 1'b0;
          reset_wait((4 + pick(RESETS, 5)) * APB_PERIOD);
          apb_rst_n = 1'b1;
        end
        default: begin
          wait (!core_reset_busy);
          core_reset_busy = 1'b1;
          both_resets++;
          core_rst_n = 1'b0;
          reset_wait(0.001 * pick(RESETS, 3000));
          apb_rst_n = 1'b0;
          reset_wait((4 + pick(RESETS, 5)) * APB_PERIOD);
          if (pick(RESETS, 2) == 0) begin
            core_rst_n = 1'b1;
            reset_wait(0.001 * pick(RESETS, 20000));
            apb_rst_n = 1'b1;
          end else begin
            apb_rst_n = 1'b1;
            reset_wait(0.001 * pick(RESETS, 20000));
            core_rst_n = 1'b1;
          end
          core_reset_busy = 1'b0;
        end
      endcase
    end
  end

  // A quarter of the commits are followed within 64 core cycles by a core
  // reset. The core loads a commit about 50 cycles after the write ends,
  // so these resets meet every step of the crossing.
  initial begin : reset_after_commit
    wait (started);
    forever begin
      @(commit_written);
      if (pick(COMMIT_RESETS, 4) == 0 && !core_reset_busy) begin
        core_reset_busy = 1'b1;
        #(pick(COMMIT_RESETS, 64) * CORE_PERIOD + 0.001 * pick(COMMIT_RESETS, 700));
        core_resets++;
        core_rst_n = 1'b0;
        #((4 + pick(COMMIT_RESETS, 12)) * CORE_PERIOD + 0.001 * pick(COMMIT_RESETS, 700));
        core_rst_n = 1'b1;
        core_reset_busy = 1'b0;
      end
    end
  end

  // ===============================================================
  // APB master
  // ===============================================================
  // Every access starts just after an apb_clk falling edge. The master
  // abandons an access when apb_rst_n falls and waits for the reference
  // copy's apb_pready, since both copies must answer alike.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited      = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n || apb_pready[reference] === 1'b1) begin
        break;
      end
      waited++;
      if (waited > READ_LIMIT) begin
        $fatal(1, "access to 0x%03h not answered within %0d apb_clk cycles (%0t)", address, READ_LIMIT, $realtime);
      end
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [31:0] random_enable();
    case (pick(APB, 6))
      0:       return 32'h0;
      1:       return 32'(1) << pick(APB, NUM_TILES);
      2:       return draw(APB) & 32'hFFF;
      3:       return 32'hFFF & ~(32'(1) << pick(APB, NUM_TILES));
      4:       return draw(APB);
      default: return 32'hFFF;
    endcase
  endfunction

  initial begin : apb_traffic
    logic [31:0] enable_staged;
    logic [31:0] enable_committed;
    int          action;
    enable_staged    = 32'hFFF;
    enable_committed = 32'hFFF;
    wait (started);
    @(negedge apb_clk);
    forever begin
      // An access often starts in the first cycle after the reset.
      while (!apb_rst_n) begin
        @(negedge apb_clk);
        if (apb_rst_n && pick(APB, 2) == 0) begin
          apb_access(1'b0, ADDRESSES[pick(APB, MAPPED)], 32'h0);
        end
      end

      action = pick(APB, 1000);
      if (action < commit_rate) begin
        if (pick(APB, 2) == 0) begin
          apb_access(1'b1, ADDR_REF_LO, draw(APB));
        end
        if (pick(APB, 2) == 0) begin
          apb_access(1'b1, ADDR_REF_HI, draw(APB));
        end
        if (pick(APB, 2) == 0) begin
          apb_access(1'b1, ADDR_SHIFT, draw(APB));
        end
        if (pick(APB, 4) != 0) begin
          enable_staged = random_enable();
          apb_access(1'b1, ADDR_ENABLE, enable_staged);
        end
        apb_access(1'b1, ADDR_COMMIT, draw(APB) | 32'h1);
        -> commit_written;
        commits++;
        if ((enable_staged & 32'hFFF) != (enable_committed & 32'hFFF)) begin
          enable_changes++;
        end
        enable_committed = enable_staged;
      end else if (action < 700) begin
        apb_access(1'b0, ADDRESSES[pick(APB, MAPPED)], 32'h0);
      end else if (action < 740) begin
        apb_access(1'b0, ADDRESSES[MAPPED + pick(APB, 3)], 32'h0);
      end else if (action < 780) begin
        apb_access(1'b1, ADDRESSES[pick(APB, 16)], draw(APB));
      end else if (action < 800) begin
        apb_access(1'b1, ADDR_COMMIT, 32'h0);
      end else begin
        repeat (1 + pick(APB, 6)) @(negedge apb_clk);
      end
    end
  end

  // ===============================================================
  // Comparison
  // ===============================================================
  // Every output port of the two copies is compared at every falling edge
  // of either clock, so every value that a port holds for a cycle is seen.
  // An unknown bit in either copy fails as a difference.
  //
  // The read that a copy answers is the one on the bus at the apb_clk edge
  // before, because the master may drop an abandoned access at the falling
  // edge on which its answer is compared.
  logic info_on_bus = 1'b0;
  logic info_completing;

  always @(posedge apb_clk) begin
    info_on_bus <= apb_psel && apb_penable && !apb_pwrite && apb_paddr == ADDR_INFO;
  end

  assign info_completing = eco_mode && info_on_bus && apb_pready[reference] === 1'b1 && apb_pslverr[reference] === 1'b0;

  function automatic void compare_port(string port, logic [79:0] reference_value, logic [79:0] test_value,
                                       logic [79:0] allowed);
    if (((reference_value ^ test_value) & ~allowed) !== '0) begin
      $fatal(1, "difference in core cycle %0d at %0t, port %s: reference %h, under test %h",
             core_cycle, $realtime, port, reference_value, test_value);
    end
  endfunction

  function automatic void compare_outputs();
    logic [31:0] prdata_allowed;
    prdata_allowed = '0;

    // The ECO's one difference: INFO[15:12] reads 1 in the copy under test.
    if (info_completing && apb_prdata[reference][15:12] === 4'h0 && apb_prdata[test][15:12] === 4'h1) begin
      prdata_allowed = INFO_ECO;
    end

    compare_port("llr_data", 80'(llr_data[reference]), 80'(llr_data[test]), '0);
    compare_port("llr_valid", 80'(llr_valid[reference]), 80'(llr_valid[test]), '0);
    compare_port("llr_tag", 80'(llr_tag[reference]), 80'(llr_tag[test]), '0);
    compare_port("apb_prdata", 80'(apb_prdata[reference]), 80'(apb_prdata[test]), 80'(prdata_allowed));
    compare_port("apb_pready", 80'(apb_pready[reference]), 80'(apb_pready[test]), '0);
    compare_port("apb_pslverr", 80'(apb_pslverr[reference]), 80'(apb_pslverr[test]), '0);
    compare_port("scan_out", 80'(scan_out[reference]), 80'(scan_out[test]), '0);
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (comparing) begin
      compare_outputs();
      if (llr_valid[reference] === 1'b1) begin
        beats_out++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (comparing) begin
      compare_outputs();
    end
  end

  // completed reads, and in the ECO mode the INFO reads that must differ
  always @(posedge apb_clk) begin
    if (comparing && apb_psel && apb_penable && !apb_pwrite && apb_pready[reference] === 1'b1) begin
      reads++;
      if (apb_paddr == ADDR_INFO) begin
        info_reads++;
        if (eco_mode) begin
          if (apb_prdata[reference][15:12] !== 4'h0 || apb_prdata[test][15:12] !== 4'h1) begin
            $fatal(1, "INFO read at %0t: reference %h, under test %h, expected INFO[15:12] 0 and 1",
                   $realtime, apb_prdata[reference], apb_prdata[test]);
          end
          info_differences++;
        end
      end
    end
  end

  // ===============================================================
  // Buffer gates behind a closed engine gate
  // ===============================================================
  // Release 1.2 clocks the tile buffers from core_clk through gates of
  // their own. None may open in a cycle in which its tile's engine gate is
  // closed. The gated clocks are sampled a quarter period after the rising
  // edge.
  localparam int BUFFER_GATES = 76;

  logic [NUM_TILES-1:0] tile_header;
  logic [NUM_TILES-1:0] tile_abort;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_gate
    logic                    engine_clk;
    logic [BUFFER_GATES-1:0] buffer_clk;

    assign engine_clk    = u_release_1_2.u_tile[tile].u_clock_gate.gated_clk;
    assign buffer_clk[0] = u_release_1_2.u_tile[tile].u_llr_unit.u_first_gate.gated_clk;
    assign buffer_clk[1] = u_release_1_2.u_tile[tile].u_llr_unit.u_second_gate.gated_clk;
    assign buffer_clk[2] = u_release_1_2.u_tile[tile].u_llr_buffer.u_output_gate.gated_clk;
    assign buffer_clk[3] = u_release_1_2.u_tile[tile].u_sample_buffer.g_bank[0].u_header_gate.gated_clk;
    assign buffer_clk[4] = u_release_1_2.u_tile[tile].u_sample_buffer.g_bank[1].u_header_gate.gated_clk;
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      assign buffer_clk[5 + beat] = u_release_1_2.u_tile[tile].u_sample_buffer.g_bank[0].g_beat[beat].u_clock_gate.gated_clk;
      assign buffer_clk[9 + beat] = u_release_1_2.u_tile[tile].u_sample_buffer.g_bank[1].g_beat[beat].u_clock_gate.gated_clk;
    end
    for (genvar entry = 0; entry < 31; entry++) begin : g_entry
      assign buffer_clk[13 + entry] = u_release_1_2.u_tile[tile].u_alpha_buffer.g_entry[entry].u_clock_gate.gated_clk;
    end
    for (genvar symbol = 0; symbol < 32; symbol++) begin : g_pair
      assign buffer_clk[44 + symbol] = u_release_1_2.u_tile[tile].u_llr_buffer.g_pair[symbol].u_clock_gate.gated_clk;
    end

    always @(posedge core_clk) begin
      #(CORE_PERIOD / 4.0);
      if (comparing && engine_clk === 1'b0) begin
        closed_tile_cycles++;
        if (buffer_clk !== '0) begin
          $fatal(1, "tile %0d in core cycle %0d: buffer gates %h open with the engine gate closed",
                 tile, core_cycle, buffer_clk);
        end
      end
    end

    // cases that the stimulus must reach
    int last_header = -1000;

    assign tile_header[tile] = u_release_1_2.u_tile[tile].sample_header === 1'b1;
    assign tile_abort[tile]  = u_release_1_2.u_tile[tile].beat_abort === 1'b1 &&
                               u_release_1_2.u_tile[tile].u_control.open_q === 1'b1;

    always @(posedge core_clk) begin
      #(CORE_PERIOD / 4.0);
      if (comparing) begin
        if (u_release_1_2.u_tile[tile].enable_q === 1'b0 && u_release_1_2.u_tile[tile].busy === 1'b1) begin
          disabled_busy++;
        end
        if (u_release_1_2.u_tile[tile].reset_n_q === 1'b0 &&
            (u_release_1_2.u_tile[tile].sample_write | u_release_1_2.u_tile[tile].alpha_write |
             u_release_1_2.u_tile[tile].llr_write) === 1'b1) begin
          reset_in_write++;
        end
        if (tile_header[tile]) begin
          if (core_cycle - last_header == 48) begin
            headers_48_apart++;
          end
          last_header = core_cycle;
        end
      end
    end
  end

  logic                 commit_loading;
  bit                   loading_before = 1'b0;

  assign commit_loading = (u_release_1_2.u_commit_cdc.load | u_release_1_2.u_commit_cdc.load_delayed |
                           u_release_1_2.u_commit_cdc.load_later | u_release_1_2.u_commit_cdc.load_levels) === 1'b1;

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    if (comparing) begin
      if (u_release_1_2.top_rst_n === 1'b0 && loading_before) begin
        reset_in_load++;
      end
      if (u_release_1_2.top_rst_n === 1'b0 && u_release_1_2.commit_pending === 1'b1) begin
        reset_in_commit++;
      end
      if (tile_header != '0 && commit_loading) begin
        header_beside_load++;
      end
      if (tile_abort != '0 && (tile_header & ~tile_abort) != '0) begin
        abort_beside_header++;
      end
    end
    loading_before = commit_loading && u_release_1_2.top_rst_n === 1'b1;
  end

  // ===============================================================
  // End of run
  // ===============================================================
  always @(negedge core_clk) begin
    if (core_cycle == cycles) begin
      $display("mode %s seed %0d: %0d segment starts, %0d breaks, %0d LLR beats out, resets %0d core %0d apb %0d both, %0d commits (%0d changed the enables), %0d engine-closed tile cycles",
               mode, seed, starts, breaks, beats_out, core_resets, apb_resets, both_resets, commits, enable_changes, closed_tile_cycles);
      $display("mode %s seed %0d: tile cycles disabled with a segment in flight %0d, reset during a buffer write %0d, reset with a commit pending %0d, reset entered during a commit load %0d, header beside a commit load %0d, abort beside another header %0d, headers 48 cycles apart %0d",
               mode, seed, disabled_busy, reset_in_write, reset_in_commit, reset_in_load, header_beside_load, abort_beside_header, headers_48_apart);
      if (eco_mode && info_differences == 0) begin
        $fatal(1, "no INFO read completed, so the ECO's difference was never seen");
      end
      $display("compare PASS mode %s seed %0d cycles %0d reads %0d info_reads %0d", mode, seed, core_cycle, reads, info_reads);
      $finish;
    end
  end

endmodule

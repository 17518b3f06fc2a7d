// ---------------------------------------------------------------
// bcjr_reset_read_tb.sv  counter reads cut by a core reset
// ---------------------------------------------------------------

module bcjr_reset_read_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         APB_PERIOD   = 10.0;
  localparam logic [11:0] ADDR_SEG_IN  = 12'h040;
  localparam int          TRIALS       = 26;
  localparam int          OFFSET_STEP  = 4;
  localparam int          RESET_CYCLES = 64;
  localparam int          READ_LIMIT   = 40;

  // ===============================================================
  // Clocks
  // ===============================================================
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  real  core_period;

  initial begin : core_clock
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.705;
    end
    core_period = period_ns;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The apb_clk phase is an odd number of picoseconds, so no apb_clk edge
  // meets a core_clk edge and each seed lands the handshake differently.
  initial begin : apb_clock
    int  seed;
    real phase;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase = 3.303 + 0.254 * (seed % 37);
    #(phase);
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
  // Checking
  // ===============================================================
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
  endtask

  // ===============================================================
  // Sample port
  // ===============================================================
  // Inputs change a quarter period after the core_clk edge.
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic send_segments(int count);
    for (int segment = 0; segment < count; segment++) begin
      for (int beat = 0; beat < 4; beat++) begin
        smp_valid = 1'b1;
        smp_start = (beat == 0);
        for (int word = 0; word < 3; word++) begin
          smp_data[32 * word +: 32] = $urandom;
        end
        core_cycles(1);
      end
    end
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data  = '0;
  endtask

  // ===============================================================
  // APB reads
  // ===============================================================
  logic [31:0] read_data;
  logic        read_error;
  realtime     read_done_time;

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
    #1;
  endtask

  task automatic apb_read(logic [11:0] address);
    int waited;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    apb_cycles(1);
    apb_penable = 1'b1;
    waited      = 0;

    // APB outputs are registered, so they are sampled half a cycle ahead of
    // the edge that completes the transfer.
    forever begin
      @(negedge apb_clk);
      if (apb_pready) begin
        read_data  = apb_prdata;
        read_error = apb_pslverr;
        @(posedge apb_clk);
        read_done_time = $realtime;
        break;
      end
      waited++;
      if (waited > READ_LIMIT) begin
        fail($sformatf("read of 0x%03h not answered within %0d apb_clk cycles", address, READ_LIMIT));
        read_error     = 1'b1;
        read_data      = '0;
        read_done_time = $realtime;
        break;
      end
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (read_error && read_data != 32'd0) begin
      fail($sformatf("failed read returned 0x%08h, not 0", read_data));
    end
  endtask

  // ===============================================================
  // Core reset during a read
  // ===============================================================
  // The core domain enters reset at the sixth or seventh core_clk edge after
  // the pin falls and leaves it 5 cycles after the pin rises. An answer
  // before the fourth edge after the rise can only carry a snapshot taken
  // before the reset.
  realtime core_enters_reset;
  realtime core_leaves_reset;

  task automatic core_reset_after(int offset);
    core_cycles(offset);
    core_rst_n        = 1'b0;
    core_enters_reset = $realtime + 6.75 * core_period;
    core_cycles(RESET_CYCLES);
    core_rst_n        = 1'b1;
    core_leaves_reset = $realtime + 3.75 * core_period;
  endtask

  // ===============================================================
  // Trials
  // ===============================================================
  int inside_reset  = 0;
  int after_reset   = 0;
  int error_answers = 0;

  initial begin : stimulus
    int segments;
    int offset;

    // power-up, both resets
    core_cycles(16);
    apb_cycles(6);
    apb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    apb_cycles(12);

    for (int trial = 0; trial < TRIALS; trial++) begin
      segments = 1 + trial % 5;
      offset   = OFFSET_STEP * trial;

      // quiet read, to know the count
      @(posedge core_clk);
      #(core_period / 4.0);
      send_segments(segments);
      core_cycles(24);
      apb_read(ADDR_SEG_IN);
      if (read_error || read_data != segments) begin
        fail($sformatf("trial %0d: SEG_IN reads %0d (error %0b) with no reset, expected %0d", trial, read_data, read_error, segments));
      end

      // the same read, cut by a core reset
      apb_cycles(1);
      fork
        apb_read(ADDR_SEG_IN);
        begin
          @(posedge apb_clk);
          core_reset_after(offset);
        end
      join

      if (read_error) begin
        error_answers++;
      end else if (read_done_time < core_leaves_reset) begin
        if (read_done_time > core_enters_reset) begin
          inside_reset++;
        end
        if (read_data != segments) begin
          fail($sformatf("trial %0d: SEG_IN reads %0d before the core left reset, but held %0d before it", trial, read_data, segments));
        end
      end else begin
        after_reset++;
        if (read_data != segments && read_data != 0) begin
          fail($sformatf("trial %0d: SEG_IN reads %0d, neither %0d from before the reset nor 0 from after it", trial, read_data, segments));
        end
      end

      // port open again
      wait (core_rst_n);
      apb_cycles(12);
    end

    $display("answers with data inside the core reset: %0d", inside_reset);
    $display("answers with data after the core left reset: %0d", after_reset);
    $display("answers with apb_pslverr: %0d", error_answers);
    if (inside_reset == 0) begin
      fail("no read was answered with data while the core was in reset, so the case went untested");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // ===============================================================
  // Watchdog
  // ===============================================================
  initial begin : watchdog
    #(60us);
    $display("BENCH FAIL: watchdog, the trials did not finish within 60 us");
    $finish;
  end

endmodule

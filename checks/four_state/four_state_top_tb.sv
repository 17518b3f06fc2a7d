// ---------------------------------------------------------------
// four_state_top_tb.sv  top outputs known after minimum resets
// ---------------------------------------------------------------

`timescale 1ps/100fs

module four_state_top_tb;

  localparam real APB_PERIOD_PS  = 10000.0;
  localparam real APB_OFFSET_PS  = 3100.0;
  localparam int  RESET_CYCLES   = 4;
  localparam int  APB_WAIT_LIMIT = 20;
  localparam int  STATUS_POLLS   = 20;
  localparam int  DRAIN_CYCLES   = 140;

  // Checks begin this many cycles after each reset pin falls. llr_valid is
  // low within 7 core_clk cycles, and the register block enters reset 2
  // apb_clk cycles after its pin.
  localparam int  CORE_CHECK_FROM = 7;
  localparam int  APB_CHECK_FROM  = 3;

  localparam logic [11:0] ID_ADDRESS     = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h024;
  localparam logic [11:0] SEG_IN_ADDRESS = 12'h040;

  // ===============================================================
  // Clocks and device
  // ===============================================================

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [95:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [79:0] llr_data;
  wire         llr_valid;
  wire  [7:0]  llr_tag;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [5:0]  scan_out;

  // core_clk at the grade's period, from +core_period_ps=N
  real core_period_ps;

  initial begin
    if (!$value$plusargs("core_period_ps=%f", core_period_ps) || core_period_ps <= 0.0)
      $fatal(1, "no +core_period_ps=N, the core_clk period in ps");
    forever #(core_period_ps / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_OFFSET_PS);
    forever #(APB_PERIOD_PS / 2.0) apb_clk = ~apb_clk;
  end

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
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  // ===============================================================
  // Resets
  // ===============================================================

  // Both resets are low from the start, with every flop unknown, and each
  // is held for exactly its minimum number of its own clock edges.
  bit core_checking = 1'b0;
  bit apb_checking  = 1'b0;
  bit released      = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (CORE_CHECK_FROM - RESET_CYCLES) @(negedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (APB_CHECK_FROM) @(negedge apb_clk);
        apb_checking = 1'b1;
        repeat (RESET_CYCLES - APB_CHECK_FROM) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    released = 1'b1;
  end

  // ===============================================================
  // Register reads and one segment
  // ===============================================================

  int reads_done = 0;
  int reads_tried = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    reads_tried++;
    data = 'x;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int wait_cycle = 0; wait_cycle < APB_WAIT_LIMIT; wait_cycle++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        reads_done++;
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    wait (released);
    apb_read(ID_ADDRESS, data);

    // The sample port opens once the defaults reach the core.
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(STATUS_ADDRESS, data);
      if (data[1] === 1'b1)
        break;
    end

    @(negedge core_clk);
    for (int beat = 0; beat < 4; beat++) begin
      smp_start = beat == 0;
      smp_valid = 1'b1;
      for (int sample = 0; sample < 16; sample++)
        smp_data[6 * sample +: 6] = 6'($urandom_range(0, 63));
      @(negedge core_clk);
    end
    smp_start = 1'b0;
    smp_valid = 1'b0;
    smp_data  = '0;

    apb_read(SEG_IN_ADDRESS, data);
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    report();
    $finish;
  end

  // ===============================================================
  // Output checks
  // ===============================================================

  int core_cycles;
  int apb_cycles;
  int valid_beats;
  int bad_valid;
  int bad_tag;
  int bad_data;
  int bad_ready;
  int bad_error;
  int bad_read_data;
  int first_bad_valid     = -1;
  int first_bad_tag       = -1;
  int first_bad_data      = -1;
  int first_bad_ready     = -1;
  int first_bad_error     = -1;
  int first_bad_read_data = -1;

  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(llr_valid)) begin
        bad_valid++;
        if (first_bad_valid < 0)
          first_bad_valid = core_cycles;
      end
      if ($isunknown(llr_tag) || (llr_valid === 1'b0 && llr_tag !== 8'd0)) begin
        bad_tag++;
        if (first_bad_tag < 0)
          first_bad_tag = core_cycles;
      end
      if ($isunknown(llr_data) || (llr_valid === 1'b0 && llr_data !== 80'd0)) begin
        bad_data++;
        if (first_bad_data < 0)
          first_bad_data = core_cycles;
      end
      if (llr_valid === 1'b1)
        valid_beats++;
      core_cycles++;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) begin
        bad_ready++;
        if (first_bad_ready < 0)
          first_bad_ready = apb_cycles;
      end
      if ($isunknown(apb_pslverr)) begin
        bad_error++;
        if (first_bad_error < 0)
          first_bad_error = apb_cycles;
      end
      if ($isunknown(apb_prdata) || (apb_pready === 1'b0 && apb_prdata !== 32'd0)) begin
        bad_read_data++;
        if (first_bad_read_data < 0)
          first_bad_read_data = apb_cycles;
      end
      apb_cycles++;
    end
  end

  int passed = 0;
  int failed = 0;

  function automatic string pad(input string text);
    string padded = text;
    while (padded.len() < 34)
      padded = {padded, " "};
    return padded;
  endfunction

  // The cycle of a first miss counts from the start of the checks.
  task automatic result(input string name, input string clock, input int cycles, input int bad, input int first);
    if (bad == 0) begin
      $display("%s  %0d of %0d %s cycles  pass", pad(name), cycles, cycles, clock);
      passed++;
    end else begin
      $display("%s  %0d of %0d %s cycles, first miss in cycle %0d  FAIL",
               pad(name), cycles - bad, cycles, clock, first);
      $error("%s: missed after reset", name);
      failed++;
    end
  endtask

  task automatic count(input string name, input int seen, input int expected, input string unit);
    if (seen == expected) begin
      $display("%s  %0d of %0d %s  pass", pad(name), seen, expected, unit);
      passed++;
    end else begin
      $display("%s  %0d of %0d %s  FAIL", pad(name), seen, expected, unit);
      $error("%s: %0d of %0d %s", name, seen, expected, unit);
      failed++;
    end
  endtask

  task automatic report();
    $display("top: core_clk at %0.1f ps, apb_clk at %0.1f ps", core_period_ps, APB_PERIOD_PS);
    $display("top: both resets low for %0d cycles of their own clocks from an unknown state", RESET_CYCLES);
    $display("checks from core_clk cycle %0d and apb_clk cycle %0d after the reset pins fall", CORE_CHECK_FROM, APB_CHECK_FROM);
    result("llr_valid known", "core_clk", core_cycles, bad_valid, first_bad_valid);
    result("llr_tag known, 0 when not valid", "core_clk", core_cycles, bad_tag, first_bad_tag);
    result("llr_data known, 0 when not valid", "core_clk", core_cycles, bad_data, first_bad_data);
    result("apb_pready known", "apb_clk", apb_cycles, bad_ready, first_bad_ready);
    result("apb_pslverr known", "apb_clk", apb_cycles, bad_error, first_bad_error);
    result("apb_prdata known, 0 when idle", "apb_clk", apb_cycles, bad_read_data, first_bad_read_data);
    count("register reads completed", reads_done, reads_tried, "reads");
    count("segment delivered", valid_beats, 4, "beats");
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule

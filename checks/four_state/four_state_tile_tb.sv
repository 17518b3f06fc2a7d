// ---------------------------------------------------------------
// four_state_tile_tb.sv  tile outputs known after a minimum reset
// ---------------------------------------------------------------

`timescale 1ps/100fs

module four_state_tile_tb;

  localparam int  RESET_CYCLES   = 4;
  localparam int  DRAIN_CYCLES   = 160;

  // Checks begin this many cycles after the reset pin falls. The engine
  // enters reset one cycle after the pin, behind its pin register.
  localparam int  CHECK_FROM     = 3;

  localparam logic [7:0]  SEGMENT_TAG    = 8'h5A;
  localparam logic [41:0] DEFAULT_LEVELS = {6'sd27, 6'sd18, 6'sd9, 6'sd0, -6'sd9, -6'sd18, -6'sd27};

  // ===============================================================
  // Clock and device
  // ===============================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        eng_en = 1'b1;
  logic        seg_sel = 1'b0;
  logic [1:0]  seg_beat = 2'd0;
  logic        seg_abort = 1'b0;
  logic [95:0] seg_data = '0;
  logic [7:0]  seg_tag = 8'd0;
  logic [41:0] cfg_ref = '0;
  logic [1:0]  cfg_shift = 2'd0;
  wire  [79:0] llr_data;
  wire         llr_valid;
  wire  [7:0]  llr_tag;
  wire  [3:0]  scan_out;

  // core_clk at the grade's period, from +core_period_ps=N
  real core_period_ps;

  initial begin
    if (!$value$plusargs("core_period_ps=%f", core_period_ps) || core_period_ps <= 0.0)
      $fatal(1, "no +core_period_ps=N, the core_clk period in ps");
    forever #(core_period_ps / 2.0) core_clk = ~core_clk;
  end

  bcjr_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .eng_en     (eng_en),
    .seg_sel    (seg_sel),
    .seg_beat   (seg_beat),
    .seg_abort  (seg_abort),
    .seg_data   (seg_data),
    .seg_tag    (seg_tag),
    .cfg_ref    (cfg_ref),
    .cfg_shift  (cfg_shift),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_tag    (llr_tag),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // ===============================================================
  // Reset and one segment
  // ===============================================================

  bit checking = 1'b0;

  initial begin
    // Reset low from the start, with every flop unknown
    core_rst_n = 1'b0;
    repeat (CHECK_FROM) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge core_clk);
    core_rst_n = 1'b1;

    // One segment, so that the engine runs on its unreset data. Each beat's
    // data follows its select by one cycle, as the top drives it.
    repeat (8) @(negedge core_clk);
    for (int cycle = 0; cycle < 5; cycle++) begin
      seg_sel  = cycle < 4;
      seg_beat = cycle < 4 ? 2'(cycle) : 2'd0;
      if (cycle > 0) begin
        for (int sample = 0; sample < 16; sample++)
          seg_data[6 * sample +: 6] = 6'($urandom_range(0, 63));
      end
      seg_tag   = cycle == 1 ? SEGMENT_TAG : 8'd0;
      cfg_ref   = cycle == 1 ? DEFAULT_LEVELS : '0;
      cfg_shift = cycle == 1 ? 2'd2 : 2'd0;
      @(negedge core_clk);
    end
    seg_sel  = 1'b0;
    seg_beat = 2'd0;
    seg_data = '0;

    repeat (DRAIN_CYCLES) @(negedge core_clk);
    report();
    $finish;
  end

  // ===============================================================
  // Output checks
  // ===============================================================

  int cycles_checked;
  int valid_beats;
  int bad_valid;
  int bad_tag;
  int bad_data;
  int wrong_tag;
  int first_bad_valid = -1;
  int first_bad_tag   = -1;
  int first_bad_data  = -1;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(llr_valid)) begin
        bad_valid++;
        if (first_bad_valid < 0)
          first_bad_valid = cycles_checked;
      end
      if ($isunknown(llr_tag) || (llr_valid === 1'b0 && llr_tag !== 8'd0)) begin
        bad_tag++;
        if (first_bad_tag < 0)
          first_bad_tag = cycles_checked;
      end
      if ($isunknown(llr_data) || (llr_valid === 1'b0 && llr_data !== 80'd0)) begin
        bad_data++;
        if (first_bad_data < 0)
          first_bad_data = cycles_checked;
      end
      if (llr_valid === 1'b1) begin
        valid_beats++;
        if (llr_tag !== SEGMENT_TAG)
          wrong_tag++;
      end
      cycles_checked++;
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
  task automatic result(input string name, input int bad, input int first);
    if (bad == 0) begin
      $display("%s  %0d of %0d core_clk cycles  pass", pad(name), cycles_checked, cycles_checked);
      passed++;
    end else begin
      $display("%s  %0d of %0d core_clk cycles, first miss in cycle %0d  FAIL",
               pad(name), cycles_checked - bad, cycles_checked, first);
      $error("%s: missed after reset", name);
      failed++;
    end
  endtask

  task automatic report();
    $display("tile: core_clk at %0.1f ps", core_period_ps);
    $display("tile: core_rst_n low for %0d core_clk cycles from an unknown state, checks from cycle %0d on",
             RESET_CYCLES, CHECK_FROM);
    result("llr_valid known", bad_valid, first_bad_valid);
    result("llr_tag known, 0 when not valid", bad_tag, first_bad_tag);
    result("llr_data known, 0 when not valid", bad_data, first_bad_data);
    if (valid_beats == 4 && wrong_tag == 0) begin
      $display("%s  4 of 4 beats, tag %h  pass", pad("segment delivered"), SEGMENT_TAG);
      passed++;
    end else begin
      $display("%s  %0d of 4 beats, %0d with a tag other than %h  FAIL", pad("segment delivered"),
               valid_beats, wrong_tag, SEGMENT_TAG);
      $error("segment delivered: %0d of 4 beats, %0d with the wrong tag", valid_beats, wrong_tag);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule

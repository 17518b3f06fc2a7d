// ---------------------------------------------------------------
// bcjr_tile.sv  max-log BCJR engine tile
// ---------------------------------------------------------------

module bcjr_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        eng_en,

  // segment beats
  input  logic        seg_sel,
  input  logic [1:0]  seg_beat,
  input  logic        seg_abort,
  input  logic [95:0] seg_data,
  input  logic [7:0]  seg_tag,
  input  logic [41:0] cfg_ref,
  input  logic [1:0]  cfg_shift,

  // LLR beats
  output logic [79:0] llr_data,
  output logic        llr_valid,
  output logic [7:0]  llr_tag,

  // scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------
  // Ungated pin registers and engine clock gate
  // ---------------------------------------------------------------
  // The gate opens while the tile is in reset, so that a disabled tile still
  // clears its state. The buffers' own gates hang on core_clk beside it, and
  // their enables come from registers behind it, which rest at no write
  // whenever it is closed.
  logic reset_n_q;
  logic enable_q;
  logic busy;
  logic gate_enable;
  logic engine_clk;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
    enable_q  <= eng_en;
  end

  assign gate_enable = enable_q || !reset_n_q || busy || llr_valid;

  bcjr_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------
  // Beat control register
  // ---------------------------------------------------------------
  // Select, index and abort arrive a cycle ahead of the beat's data, which
  // goes from the pins straight into the sample banks under their gates.
  logic        beat_select;
  logic [1:0]  beat_index;
  logic        beat_abort;

  bcjr_tile_input u_input (
    .clk         (engine_clk),
    .rst_n       (reset_n_q),
    .seg_sel     (seg_sel),
    .seg_beat    (seg_beat),
    .seg_abort   (seg_abort),
    .beat_select (beat_select),
    .beat_index  (beat_index),
    .beat_abort  (beat_abort)
  );

  // ---------------------------------------------------------------
  // Tile control
  // ---------------------------------------------------------------
  logic       sample_write;
  logic       sample_bank;
  logic       sample_header;
  logic       forward_bank;
  logic [5:0] forward_index;
  logic       forward_keep;
  logic       alpha_write;
  logic [4:0] alpha_write_address;
  logic       backward_bank;
  logic [5:0] backward_index;
  logic       backward_keep;
  logic [4:0] alpha_read_address;
  logic       alpha_bypass;
  logic [1:0] llr_stage_load;
  logic       llr_write;
  logic [4:0] llr_write_symbol;
  logic       output_load;
  logic [1:0] output_beat;
  logic       output_bank;

  bcjr_tile_control u_control (
    .clk                 (engine_clk),
    .rst_n               (reset_n_q),
    .beat_select         (beat_select),
    .beat_index          (beat_index),
    .beat_abort          (beat_abort),
    .sample_write        (sample_write),
    .sample_bank         (sample_bank),
    .sample_header       (sample_header),
    .forward_bank        (forward_bank),
    .forward_index       (forward_index),
    .forward_keep        (forward_keep),
    .alpha_write         (alpha_write),
    .alpha_write_address (alpha_write_address),
    .backward_bank       (backward_bank),
    .backward_index      (backward_index),
    .backward_keep       (backward_keep),
    .alpha_read_address  (alpha_read_address),
    .alpha_bypass        (alpha_bypass),
    .llr_stage_load      (llr_stage_load),
    .llr_write           (llr_write),
    .llr_write_symbol    (llr_write_symbol),
    .output_load         (output_load),
    .output_beat         (output_beat),
    .output_bank         (output_bank),
    .busy                (busy)
  );

  // ---------------------------------------------------------------
  // Sample double buffer
  // ---------------------------------------------------------------
  logic [5:0]      forward_sample;
  logic [6:0][5:0] forward_level;
  logic [1:0]      forward_shift;
  logic [5:0]      backward_sample;
  logic [6:0][5:0] backward_level;
  logic [1:0]      backward_shift;
  logic [7:0]      output_tag;

  bcjr_sample_buffer u_sample_buffer (
    .clk             (core_clk),
    .test_enable     (scan_en),
    .write_valid     (sample_write),
    .write_bank      (sample_bank),
    .write_beat      (beat_index),
    .write_data      (seg_data),
    .write_header    (sample_header),
    .write_tag       (seg_tag),
    .write_level     (cfg_ref),
    .write_shift     (cfg_shift),
    .forward_bank    (forward_bank),
    .forward_index   (forward_index),
    .forward_sample  (forward_sample),
    .forward_level   (forward_level),
    .forward_shift   (forward_shift),
    .backward_bank   (backward_bank),
    .backward_index  (backward_index),
    .backward_sample (backward_sample),
    .backward_level  (backward_level),
    .backward_shift  (backward_shift),
    .tag_bank        (output_bank),
    .tag             (output_tag)
  );

  // ---------------------------------------------------------------
  // Forward lane
  // ---------------------------------------------------------------
  logic [6:0][6:0] forward_metric;
  logic [3:0][8:0] alpha;

  bcjr_branch_metric u_forward_branch (
    .clk           (engine_clk),
    .sample        (forward_sample),
    .level         (forward_level),
    .shift         (forward_shift),
    .branch_metric (forward_metric)
  );

  bcjr_recursion u_forward (
    .clk           (engine_clk),
    .step_keep     (forward_keep),
    .branch_metric (forward_metric),
    .metric        (alpha)
  );

  // ---------------------------------------------------------------
  // Backward lane
  // ---------------------------------------------------------------
  logic [6:0][6:0] backward_metric;
  logic [3:0][8:0] beta;

  bcjr_branch_metric u_backward_branch (
    .clk           (engine_clk),
    .sample        (backward_sample),
    .level         (backward_level),
    .shift         (backward_shift),
    .branch_metric (backward_metric)
  );

  bcjr_recursion u_backward (
    .clk           (engine_clk),
    .step_keep     (backward_keep),
    .branch_metric (backward_metric),
    .metric        (beta)
  );

  // ---------------------------------------------------------------
  // Forward-metric buffer
  // ---------------------------------------------------------------
  logic [3:0][8:0] alpha_stored;

  bcjr_alpha_buffer u_alpha_buffer (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .write_valid   (alpha_write),
    .write_address (alpha_write_address),
    .write_metric  (alpha),
    .read_address  (alpha_read_address),
    .read_bypass   (alpha_bypass),
    .bypass_metric (alpha),
    .read_metric   (alpha_stored)
  );

  // ---------------------------------------------------------------
  // LLR unit and reversal buffer
  // ---------------------------------------------------------------
  logic [9:0] llr_pair;

  bcjr_llr_unit u_llr_unit (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .stage_load    (llr_stage_load),
    .alpha         (alpha_stored),
    .beta          (beta),
    .branch_metric (backward_metric),
    .llr_pair      (llr_pair)
  );

  bcjr_llr_buffer u_llr_buffer (
    .clk          (core_clk),
    .rst_n        (reset_n_q),
    .test_enable  (scan_en),
    .write_valid  (llr_write),
    .write_symbol (llr_write_symbol),
    .write_pair   (llr_pair),
    .output_load  (output_load),
    .output_beat  (output_beat),
    .output_tag   (output_tag),
    .llr_data     (llr_data),
    .llr_valid    (llr_valid),
    .llr_tag      (llr_tag)
  );

endmodule

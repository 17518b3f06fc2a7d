// ---------------------------------------------------------------
// bcjr_sample_buffer.sv  two banks of segment samples and settings
// ---------------------------------------------------------------

module bcjr_sample_buffer (
  input  logic             clk,
  input  logic             test_enable,

  // write port, straight from the tile pins
  input  logic             write_valid,
  input  logic             write_bank,
  input  logic [1:0]       write_beat,
  input  logic [95:0]      write_data,
  input  logic             write_header,
  input  logic [7:0]       write_tag,
  input  logic [41:0]      write_level,
  input  logic [1:0]       write_shift,

  // forward lane read port
  input  logic             forward_bank,
  input  logic [5:0]       forward_index,
  output logic [5:0]       forward_sample,
  output logic [6:0][5:0]  forward_level,
  output logic [1:0]       forward_shift,

  // backward lane read port
  input  logic             backward_bank,
  input  logic [5:0]       backward_index,
  output logic [5:0]       backward_sample,
  output logic [6:0][5:0]  backward_level,
  output logic [1:0]       backward_shift,

  // segment tag for the output
  input  logic             tag_bank,
  output logic [7:0]       tag
);

  logic [1:0][63:0][5:0] sample_q;
  logic [1:0][7:0]       tag_q;
  logic [1:0][41:0]      level_q;
  logic [1:0][1:0]       shift_q;

  // ---------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------
  // Each beat of a bank and each bank's header has a clock gate of its own,
  // which opens only in the cycle that writes it.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic             beat_write;
      logic             beat_clk;
      logic [15:0][5:0] beat_q;

      assign beat_write = write_valid && (write_bank == bank[0]) && (write_beat == beat[1:0]);

      bcjr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat_write),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= write_data;
      end

      assign sample_q[bank][16 * beat +: 16] = beat_q;
    end

    logic        header_write;
    logic        header_clk;
    logic [7:0]  header_tag_q;
    logic [41:0] header_level_q;
    logic [1:0]  header_shift_q;

    assign header_write = write_header && (write_bank == bank[0]);

    bcjr_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_tag_q   <= write_tag;
      header_level_q <= write_level;
      header_shift_q <= write_shift;
    end

    assign tag_q[bank]   = header_tag_q;
    assign level_q[bank] = header_level_q;
    assign shift_q[bank] = header_shift_q;
  end

  // ---------------------------------------------------------------
  // Lane reads
  // ---------------------------------------------------------------
  assign forward_sample  = sample_q[forward_bank][forward_index];
  assign forward_level   = level_q[forward_bank];
  assign forward_shift   = shift_q[forward_bank];

  assign backward_sample = sample_q[backward_bank][backward_index];
  assign backward_level  = level_q[backward_bank];
  assign backward_shift  = shift_q[backward_bank];

  assign tag             = tag_q[tag_bank];

endmodule

// ---------------------------------------------------------------
// bcjr_llr_buffer.sv  LLR reversal buffer and tile output register
// ---------------------------------------------------------------

module bcjr_llr_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // one LLR pair a cycle, symbol 31 first
  input  logic        write_valid,
  input  logic [4:0]  write_symbol,
  input  logic [9:0]  write_pair,

  // eight pairs a beat, symbol 0 first
  input  logic        output_load,
  input  logic [1:0]  output_beat,
  input  logic [7:0]  output_tag,
  output logic [79:0] llr_data,
  output logic        llr_valid,
  output logic [7:0]  llr_tag
);

  logic [3:0][79:0] pair_q;

  // ---------------------------------------------------------------
  // Pair writes
  // ---------------------------------------------------------------
  for (genvar symbol = 0; symbol < 32; symbol++) begin : g_pair
    logic       pair_write;
    logic       pair_clk;
    logic [9:0] pair_value_q;

    assign pair_write = write_valid && (write_symbol == symbol[4:0]);

    bcjr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pair_write),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_value_q <= write_pair;
    end

    assign pair_q[symbol / 8][10 * (symbol % 8) +: 10] = pair_value_q;
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------
  // The register holds the complement, so that the scan flop's only output,
  // QN, drives each port with no inverter on the 150 ps output budget. Data
  // and tag are zero whenever no beat is valid.
  logic        valid_n_q;
  logic [79:0] data_n_q;
  logic [7:0]  tag_n_q;
  logic        output_write;
  logic        output_clk;

  // clocked to load a beat, to clear the one before and in reset
  assign output_write = output_load || !valid_n_q || !rst_n;

  bcjr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_write),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      valid_n_q <= 1'b1;
      data_n_q  <= '1;
      tag_n_q   <= '1;
    end else begin
      valid_n_q <= ~output_load;
      data_n_q  <= output_load ? ~pair_q[output_beat] : '1;
      tag_n_q   <= output_load ? ~output_tag : '1;
    end
  end

  assign llr_valid = ~valid_n_q;
  assign llr_data  = ~data_n_q;
  assign llr_tag   = ~tag_n_q;

endmodule

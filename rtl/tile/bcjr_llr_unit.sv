// ---------------------------------------------------------------
// bcjr_llr_unit.sv  bit LLRs of one symbol, three stages
// ---------------------------------------------------------------

module bcjr_llr_unit (
  input  logic            clk,
  input  logic            test_enable,
  input  logic [1:0]      stage_load,
  input  logic [3:0][8:0] alpha,
  input  logic [3:0][8:0] beta,
  input  logic [6:0][6:0] branch_metric,
  output logic [9:0]      llr_pair
);

  // smaller of two 10-bit modulo values, by the sign of their difference
  function automatic logic [9:0] modulo_min(input logic [9:0] a, input logic [9:0] b);
    logic a_below;
    a_below = 1'((a - b) >> 9);
    return a_below ? a : b;
  endfunction

  // quarter, already floored, saturated to 5 bits
  function automatic logic [4:0] quarter_saturate(input logic [7:0] quarter);
    if (quarter[7:4] == 4'b0000 || quarter[7:4] == 4'b1111) begin
      return quarter[4:0];
    end
    return quarter[7] ? 5'b10000 : 5'b01111;
  endfunction

  // ---------------------------------------------------------------
  // Stage 1: metrics relative to state 0
  // ---------------------------------------------------------------
  // Each stage is clocked only while the LLR lane has a symbol for it, 32
  // cycles of every 48, so the adders behind it stop with it.
  logic [3:1][8:0] alpha_relative_q;
  logic [3:1][8:0] beta_relative_q;
  logic [6:0][6:0] branch_metric_q;
  logic            first_clk;

  bcjr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (stage_load[0]),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  for (genvar s = 1; s < 4; s++) begin : g_relative
    always_ff @(posedge first_clk) begin
      alpha_relative_q[s] <= alpha[s] - alpha[0];
      beta_relative_q[s]  <= beta[s] - beta[0];
    end
  end

  always_ff @(posedge first_clk) begin
    branch_metric_q <= branch_metric;
  end

  // ---------------------------------------------------------------
  // Stage 2: path sums and the better of each pair
  // ---------------------------------------------------------------
  logic [3:0][9:0] alpha_wide;
  logic [3:0][9:0] beta_wide;
  logic [3:0][9:0] pair_min_low_q;
  logic [3:0][9:0] pair_min_high_q;
  logic            second_clk;

  bcjr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (stage_load[1]),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  assign alpha_wide[0] = '0;
  assign beta_wide[0]  = '0;
  for (genvar s = 1; s < 4; s++) begin : g_wide
    assign alpha_wide[s] = {alpha_relative_q[s][8], alpha_relative_q[s]};
    assign beta_wide[s]  = {beta_relative_q[s][8], beta_relative_q[s]};
  end

  // Symbol d collects the four branches i -> j with i + j = d modulo 4.
  for (genvar d = 0; d < 4; d++) begin : g_symbol
    logic [3:0][9:0] path_sum;

    for (genvar i = 0; i < 4; i++) begin : g_path
      localparam int J = (d - i + 4) % 4;
      assign path_sum[i] = alpha_wide[i] + {3'b000, branch_metric_q[i + J]} + beta_wide[J];
    end

    always_ff @(posedge second_clk) begin
      pair_min_low_q[d]  <= modulo_min(path_sum[0], path_sum[1]);
      pair_min_high_q[d] <= modulo_min(path_sum[2], path_sum[3]);
    end
  end

  // ---------------------------------------------------------------
  // Stage 3: best path of each symbol, bit differences, saturation
  // ---------------------------------------------------------------
  // Gray code: symbol 0 is 00, 1 is 01, 2 is 11, 3 is 10. A positive LLR
  // favours 0, so each LLR is the best path with the bit set minus the best
  // path with the bit clear.
  logic [3:0][9:0] symbol_min;

  for (genvar d = 0; d < 4; d++) begin : g_symbol_min
    assign symbol_min[d] = modulo_min(pair_min_low_q[d], pair_min_high_q[d]);
  end

  // The four differences of each bit are formed beside the two compares
  // that choose among them, to keep a subtraction off the path.
  function automatic logic [7:0] bit_quarter(input logic [9:0] one_a, input logic [9:0] one_b,
                                             input logic [9:0] zero_a, input logic [9:0] zero_b);
    logic one_a_below;
    logic zero_a_below;
    one_a_below  = 1'((one_a - one_b) >> 9);
    zero_a_below = 1'((zero_a - zero_b) >> 9);
    case ({one_a_below, zero_a_below})
      2'b11:   return 8'((one_a - zero_a) >> 2);
      2'b10:   return 8'((one_a - zero_b) >> 2);
      2'b01:   return 8'((one_b - zero_a) >> 2);
      default: return 8'((one_b - zero_b) >> 2);
    endcase
  endfunction

  logic [7:0] left_quarter;
  logic [7:0] right_quarter;

  assign left_quarter  = bit_quarter(symbol_min[2], symbol_min[3], symbol_min[0], symbol_min[1]);
  assign right_quarter = bit_quarter(symbol_min[1], symbol_min[2], symbol_min[0], symbol_min[3]);

  assign llr_pair = {quarter_saturate(left_quarter), quarter_saturate(right_quarter)};

endmodule

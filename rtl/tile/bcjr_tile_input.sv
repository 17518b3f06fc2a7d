// ---------------------------------------------------------------
// bcjr_tile_input.sv  pin registers of the beat control inputs
// ---------------------------------------------------------------

module bcjr_tile_input (
  input  logic       clk,
  input  logic       rst_n,

  // tile pins, one cycle ahead of the beat's data
  input  logic       seg_sel,
  input  logic [1:0] seg_beat,
  input  logic       seg_abort,

  // registered beat control, in the cycle of the beat's data
  output logic       beat_select,
  output logic [1:0] beat_index,
  output logic       beat_abort
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= 1'b0;
      beat_abort  <= 1'b0;
    end else begin
      beat_select <= seg_sel;
      beat_abort  <= seg_abort;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= seg_beat;
  end

endmodule

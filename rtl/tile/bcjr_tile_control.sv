// ---------------------------------------------------------------
// bcjr_tile_control.sv  segment slots and the fixed tile schedule
// ---------------------------------------------------------------

module bcjr_tile_control (
  input  logic       clk,
  input  logic       rst_n,

  // registered beat
  input  logic       beat_select,
  input  logic [1:0] beat_index,
  input  logic       beat_abort,

  // sample buffer writes
  output logic       sample_write,
  output logic       sample_bank,
  output logic       sample_header,

  // forward lane
  output logic       forward_bank,
  output logic [5:0] forward_index,
  output logic       forward_keep,
  output logic       alpha_write,
  output logic [4:0] alpha_write_address,

  // backward lane
  output logic       backward_bank,
  output logic [5:0] backward_index,
  output logic       backward_keep,

  // LLR unit and reversal buffer
  output logic [4:0] alpha_read_address,
  output logic       alpha_bypass,
  output logic [1:0] llr_stage_load,
  output logic       llr_write,
  output logic [4:0] llr_write_symbol,

  // output beats
  output logic       output_load,
  output logic [1:0] output_beat,
  output logic       output_bank,

  output logic       busy
);

  // ---------------------------------------------------------------
  // Segment slots
  // ---------------------------------------------------------------
  // Slot s owns sample bank s. Slots alternate with every beat 0, aborted
  // segments included, and slot 1 stores its forward metrics in descending
  // addresses, so the next segment never overwrites an alpha still to be read.
  logic       write_bank_q;
  logic       open_q;
  logic [1:0] aborted_q;
  logic [1:0] in_flight_q;
  logic       start;
  logic       start_bank;
  logic       output_last;

  assign start      = beat_select && (beat_index == 2'd0);
  assign start_bank = ~write_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= 1'b1;
      open_q       <= 1'b0;
    end else if (start) begin
      write_bank_q <= start_bank;
      open_q       <= 1'b1;
    end else if (beat_abort || (beat_select && (beat_index == 2'd3))) begin
      open_q       <= 1'b0;
    end
  end

  // An abort belongs to the open segment, never to one starting in the same cycle.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aborted_q[slot] <= 1'b0;
      end else if (start && (start_bank == slot[0])) begin
        aborted_q[slot] <= 1'b0;
      end else if (beat_abort && open_q && (write_bank_q == slot[0])) begin
        aborted_q[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight_q[slot] <= 1'b0;
      end else if (start && (start_bank == slot[0])) begin
        in_flight_q[slot] <= 1'b1;
      end else if (output_last && (output_bank == slot[0])) begin
        in_flight_q[slot] <= 1'b0;
      end
    end
  end

  assign sample_write  = start || (beat_select && open_q);
  assign sample_bank   = start ? start_bank : write_bank_q;
  assign sample_header = start;

  // ---------------------------------------------------------------
  // Forward lane: samples 0 to 46, one a cycle from the cycle after beat 0
  // ---------------------------------------------------------------
  logic       forward_valid_q;
  logic [5:0] forward_index_q;
  logic       forward_bank_q;
  logic [1:0] forward_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid_q <= 1'b0;
      forward_index_q <= 6'd0;
      forward_bank_q  <= 1'b0;
    end else if (start) begin
      forward_valid_q <= 1'b1;
      forward_index_q <= 6'd0;
      forward_bank_q  <= start_bank;
    end else if (forward_valid_q) begin
      forward_index_q <= forward_index_q + 6'd1;
      if (forward_index_q == 6'd46) begin
        forward_valid_q <= 1'b0;
      end
    end
  end

  // branch metric stages, then the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_stage_q <= 2'b00;
    end else begin
      forward_stage_q <= {forward_stage_q[0], forward_valid_q};
    end
  end

  assign forward_bank  = forward_bank_q;
  assign forward_index = forward_index_q;
  assign forward_keep  = forward_stage_q[1];

  // ---------------------------------------------------------------
  // Forward-metric writes: alpha(0) to alpha(30)
  // ---------------------------------------------------------------
  // alpha(0) reaches the state register three cycles after sample 15 is read.
  // The address is a register of its own, because it drives the entries'
  // clock gate enables through their decoders alone.
  logic       alpha_valid_q;
  logic [4:0] alpha_symbol_q;
  logic [4:0] alpha_address_q;
  logic       alpha_bank_q;
  logic       alpha_start;

  assign alpha_start = forward_valid_q && (forward_index_q == 6'd17);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_valid_q   <= 1'b0;
      alpha_symbol_q  <= 5'd0;
      alpha_address_q <= 5'd0;
      alpha_bank_q    <= 1'b0;
    end else if (alpha_start) begin
      alpha_valid_q   <= 1'b1;
      alpha_symbol_q  <= 5'd0;
      alpha_address_q <= forward_bank_q ? 5'd30 : 5'd0;
      alpha_bank_q    <= forward_bank_q;
    end else if (alpha_valid_q) begin
      alpha_symbol_q  <= alpha_symbol_q + 5'd1;
      alpha_address_q <= alpha_bank_q ? (alpha_address_q - 5'd1) : (alpha_address_q + 5'd1);
      if (alpha_symbol_q == 5'd30) begin
        alpha_valid_q <= 1'b0;
      end
    end
  end

  assign alpha_write         = alpha_valid_q;
  assign alpha_write_address = alpha_address_q;

  // ---------------------------------------------------------------
  // Backward lane: samples 63 down to 16
  // ---------------------------------------------------------------
  // It starts 31 cycles after the forward lane, so that its step for
  // symbol 31 meets alpha(31) in the forward state register.
  logic       backward_valid_q;
  logic [5:0] backward_index_q;
  logic       backward_bank_q;
  logic [1:0] backward_stage_q;
  logic       backward_start;

  assign backward_start = forward_valid_q && (forward_index_q == 6'd30);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backward_valid_q <= 1'b0;
      backward_index_q <= 6'd63;
      backward_bank_q  <= 1'b0;
    end else if (backward_start) begin
      backward_valid_q <= 1'b1;
      backward_index_q <= 6'd63;
      backward_bank_q  <= forward_bank_q;
    end else if (backward_valid_q) begin
      backward_index_q <= backward_index_q - 6'd1;
      if (backward_index_q == 6'd16) begin
        backward_valid_q <= 1'b0;
      end
    end
  end

  // The last step gives beta(0), which nothing reads, so it clears the
  // register for a segment that starts its backward in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backward_stage_q <= 2'b00;
    end else begin
      backward_stage_q <= {backward_stage_q[0], backward_valid_q && (backward_index_q != 6'd16)};
    end
  end

  assign backward_bank  = backward_bank_q;
  assign backward_index = backward_index_q;
  assign backward_keep  = backward_stage_q[1];

  // ---------------------------------------------------------------
  // LLR lane: symbols 31 down to 0, three stages
  // ---------------------------------------------------------------
  logic [2:0]      llr_valid_q;
  logic [2:0][4:0] llr_symbol_q;
  logic [2:0]      llr_bank_q;
  logic [4:0]      alpha_read_address_q;
  logic            llr_start;

  assign llr_start = alpha_valid_q && (alpha_symbol_q == 5'd30);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid_q[0]  <= 1'b0;
      llr_symbol_q[0] <= 5'd0;
      llr_bank_q[0]   <= 1'b0;
    end else if (llr_start) begin
      llr_valid_q[0]  <= 1'b1;
      llr_symbol_q[0] <= 5'd31;
      llr_bank_q[0]   <= alpha_bank_q;
    end else if (llr_valid_q[0]) begin
      llr_symbol_q[0] <= llr_symbol_q[0] - 5'd1;
      if (llr_symbol_q[0] == 5'd0) begin
        llr_valid_q[0] <= 1'b0;
      end
    end
  end

  // Slot 0 reads alpha(k) at address k and slot 1 at 30 - k. The address
  // starts at 31 for the bypassed alpha(31) and counts from there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_read_address_q <= 5'd31;
    end else if (llr_start) begin
      alpha_read_address_q <= 5'd31;
    end else if (llr_valid_q[0] && llr_bank_q[0]) begin
      alpha_read_address_q <= alpha_read_address_q + 5'd1;
    end else if (llr_valid_q[0]) begin
      alpha_read_address_q <= alpha_read_address_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid_q[2:1]  <= 2'b00;
      llr_symbol_q[2:1] <= '0;
      llr_bank_q[2:1]   <= 2'b00;
    end else begin
      llr_valid_q[2:1]  <= llr_valid_q[1:0];
      llr_symbol_q[2:1] <= llr_symbol_q[1:0];
      llr_bank_q[2:1]   <= llr_bank_q[1:0];
    end
  end

  assign alpha_bypass       = (llr_symbol_q[0] == 5'd31);
  assign alpha_read_address = alpha_read_address_q;
  assign llr_stage_load     = llr_valid_q[1:0];
  assign llr_write          = llr_valid_q[2];
  assign llr_write_symbol   = llr_symbol_q[2];

  // ---------------------------------------------------------------
  // Output beats: symbols 0 to 31, eight a beat
  // ---------------------------------------------------------------
  logic       output_valid_q;
  logic [1:0] output_beat_q;
  logic       output_bank_q;
  logic       output_start;

  assign output_start = llr_valid_q[2] && (llr_symbol_q[2] == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      output_beat_q  <= 2'd0;
      output_bank_q  <= 1'b0;
    end else if (output_start) begin
      output_valid_q <= 1'b1;
      output_beat_q  <= 2'd0;
      output_bank_q  <= llr_bank_q[2];
    end else if (output_valid_q) begin
      output_beat_q  <= output_beat_q + 2'd1;
      if (output_beat_q == 2'd3) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  assign output_last = output_valid_q && (output_beat_q == 2'd3);
  assign output_load = output_valid_q && !aborted_q[output_bank_q];
  assign output_beat = output_beat_q;
  assign output_bank = output_bank_q;

  // ---------------------------------------------------------------
  // Engine activity for the clock gate
  // ---------------------------------------------------------------
  assign busy = beat_select || (in_flight_q != 2'b00);

endmodule

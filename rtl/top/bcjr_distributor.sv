// ---------------------------------------------------------------
// bcjr_distributor.sv  segment tagging and round-robin engine assignment
// ---------------------------------------------------------------

module bcjr_distributor #(
  parameter int NUM_TILES = 12
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // staged samples
  input  logic [95:0]          stage_data,
  input  logic                 stage_valid,
  input  logic                 stage_start,

  // committed configuration
  input  logic                 configured,
  input  logic [NUM_TILES-1:0] engine_enable,

  // tile pins
  output logic [NUM_TILES-1:0] eng_en,
  output logic [NUM_TILES-1:0] seg_sel,
  output logic [1:0]           seg_beat,
  output logic                 seg_abort,
  output logic [95:0]          seg_data,
  output logic [7:0]           seg_tag,

  // counter events
  output logic                 start_event,
  output logic                 drop_event
);

  localparam int               BUSY_WIDTH  = 6;
  localparam logic [BUSY_WIDTH-1:0] BUSY_CYCLES = BUSY_WIDTH'(47);

  // First enabled engine after the one-hot engine given, wrapping round.
  function automatic logic [NUM_TILES-1:0] next_engine(
    input logic [NUM_TILES-1:0] current,
    input logic [NUM_TILES-1:0] enable
  );
    logic [NUM_TILES-1:0] above;
    logic [NUM_TILES-1:0] candidates;
    logic                 found;
    above = '0;
    for (int i = 1; i < NUM_TILES; i++) begin
      above[i] = above[i-1] | current[i-1];
    end
    candidates = enable & above;
    if (candidates == '0) begin
      candidates = enable;
    end
    found = 1'b0;
    for (int i = 0; i < NUM_TILES; i++) begin
      next_engine[i] = candidates[i] & ~found;
      found          = found | candidates[i];
    end
  endfunction

  logic [NUM_TILES-1:0]  offer;
  logic [NUM_TILES-1:0]  last_assigned;
  logic [BUSY_WIDTH-1:0] busy_count [NUM_TILES];
  logic [NUM_TILES-1:0]  engine_free;
  logic [95:0]           beat_data;
  logic [7:0]            beat_tag;
  logic                  segment_open;

  logic                  start;
  logic                  follow;
  logic                  broken;
  logic                  assign_engine;
  logic                  open_assigned;

  // engine free counters
  always_comb begin
    for (int e = 0; e < NUM_TILES; e++) begin
      engine_free[e] = (busy_count[e] == '0);
    end
  end

  // beat decode
  assign start         = configured & stage_valid & stage_start;
  assign follow        = segment_open & stage_valid & ~stage_start;
  assign broken        = segment_open & ~follow;
  assign open_assigned = |seg_sel;
  assign assign_engine = start & |(offer & engine_free);

  // control state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seg_sel       <= '0;
      seg_beat      <= '0;
      seg_abort     <= 1'b0;
      beat_tag      <= '1;
      segment_open  <= 1'b0;
      last_assigned <= NUM_TILES'(1) << (NUM_TILES - 1);
      start_event   <= 1'b0;
      drop_event    <= 1'b0;
      for (int e = 0; e < NUM_TILES; e++) begin
        busy_count[e] <= '0;
      end
    end else begin
      if (start) begin
        seg_sel <= offer & {NUM_TILES{assign_engine}};
      end else if (!follow) begin
        seg_sel <= '0;
      end

      if (start) begin
        seg_beat <= 2'd0;
      end else if (follow) begin
        seg_beat <= seg_beat + 2'd1;
      end

      if (start) begin
        beat_tag <= beat_tag + 8'd1;
      end

      segment_open <= start | (follow & (seg_beat != 2'd2));
      seg_abort    <= broken & open_assigned;
      start_event  <= start;
      drop_event   <= start & ~assign_engine;

      if (assign_engine) begin
        last_assigned <= offer;
      end

      for (int e = 0; e < NUM_TILES; e++) begin
        if (assign_engine && offer[e]) begin
          busy_count[e] <= BUSY_CYCLES;
        end else if (!engine_free[e]) begin
          busy_count[e] <= busy_count[e] - BUSY_WIDTH'(1);
        end
      end
    end
  end

  // The offer lags the enables by one cycle and a tile takes the levels with
  // beat 0's data, two cycles after the start, so the commit crossing loads
  // the levels three cycles after the enables to keep each segment on one set.
  always_ff @(posedge core_clk) begin
    if (assign_engine) begin
      offer <= next_engine(offer, engine_enable);
    end else begin
      offer <= next_engine(last_assigned, engine_enable);
    end
  end

  // ---------------------------------------------------------------
  // Sample broadcast
  // ---------------------------------------------------------------
  // Data and tag reach the tiles one cycle after the beat's select, so that
  // a tile opens the clock gate of the one bank that the beat is written to
  // from a register. The tag counter runs on start and the broadcast copy
  // follows it a cycle later.
  always_ff @(posedge core_clk) begin
    beat_data <= stage_data;
    seg_data  <= beat_data;
    seg_tag   <= beat_tag;
  end

  // The offered engine stays enabled for the one cycle in which a disabling
  // commit has reached the enables but not yet the offer.
  assign eng_en = {NUM_TILES{configured}} & (engine_enable | offer);

endmodule

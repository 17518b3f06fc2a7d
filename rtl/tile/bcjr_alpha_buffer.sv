// ---------------------------------------------------------------
// bcjr_alpha_buffer.sv  forward metrics alpha(0) to alpha(30)
// ---------------------------------------------------------------

module bcjr_alpha_buffer (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            write_valid,
  input  logic [4:0]      write_address,
  input  logic [3:0][8:0] write_metric,
  input  logic [4:0]      read_address,
  input  logic            read_bypass,
  input  logic [3:0][8:0] bypass_metric,
  output logic [3:0][8:0] read_metric
);

  // alpha(31) is never stored: it is read in the cycle after it is computed,
  // one cycle before a registered write could deliver it, so it bypasses.
  localparam int unsigned Entries = 31;

  logic [Entries-1:0][35:0] metric_q;
  logic [35:0]              stored;

  // ---------------------------------------------------------------
  // Entry writes
  // ---------------------------------------------------------------
  // One clock gate an entry, so an entry is clocked once a segment.
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [35:0] entry_q;

    assign entry_write = write_valid && (write_address == entry[4:0]);

    bcjr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_metric;
    end

    assign metric_q[entry] = entry_q;
  end

  // ---------------------------------------------------------------
  // Read with alpha(31) bypass
  // ---------------------------------------------------------------
  always_comb begin
    stored = '0;
    for (int entry = 0; entry < Entries; entry++) begin
      stored = stored | (metric_q[entry] & {36{read_address == entry[4:0]}});
    end
  end

  assign read_metric = read_bypass ? bypass_metric : stored;

endmodule

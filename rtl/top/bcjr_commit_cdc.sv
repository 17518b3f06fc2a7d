// ---------------------------------------------------------------
// bcjr_commit_cdc.sv  configuration commit from APB to core
// ---------------------------------------------------------------

module bcjr_commit_cdc #(
  parameter int NUM_TILES = 12
) (
  // APB side
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 commit,
  input  logic [41:0]          staged_ref,
  input  logic [1:0]           staged_shift,
  input  logic [NUM_TILES-1:0] staged_enable,
  output logic                 pending,
  output logic                 configured_sync,
  input  logic                 core_alive_sync,

  // core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic [41:0]          cfg_ref,
  output logic [1:0]           cfg_shift,
  output logic [NUM_TILES-1:0] cfg_enable,
  output logic                 configured
);

  // handshake
  logic                 request;
  logic                 ack;
  logic                 config_want;

  // ===============================================================
  // APB side
  // ===============================================================

  logic                 defaults_due;
  logic                 ack_sync;
  logic                 want_sync;
  logic                 idle;
  logic                 take_staged;
  logic                 resend;
  logic [41:0]          hold_ref;
  logic [1:0]           hold_shift;
  logic [NUM_TILES-1:0] hold_enable;

  bcjr_sync2 u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  bcjr_sync2 u_want_sync (
    .clk (apb_clk),
    .d   (config_want),
    .q   (want_sync)
  );

  assign idle            = ~request & ~ack_sync;
  // A transfer that is due (the defaults after an APB reset, or a resend
  // that the running core asks for) counts as pending already, so COMMIT
  // never reads idle in the one cycle before such a transfer starts.
  assign pending         = ~idle | defaults_due | (want_sync & core_alive_sync);
  assign take_staged     = idle & (commit | defaults_due);
  assign resend          = idle & want_sync;
  assign configured_sync = ~want_sync;

  // four-phase request
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request      <= 1'b0;
      defaults_due <= 1'b1;
    end else begin
      if (take_staged || resend) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (take_staged) begin
        defaults_due <= 1'b0;
      end
    end
  end

  // Holding register: no reset, loaded only while the handshake is idle, so
  // a reset on either side never changes what the core may be sampling.
  always_ff @(posedge apb_clk) begin
    if (take_staged) begin
      hold_ref    <= staged_ref;
      hold_shift  <= staged_shift;
      hold_enable <= staged_enable;
    end
  end

  // ===============================================================
  // core side
  // ===============================================================

  logic request_sync;
  logic request_low_seen;
  logic load;
  logic load_delayed;
  logic load_later;
  logic load_levels;

  bcjr_sync2 u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request already high after a core reset is acknowledged without a load.
  assign load       = request_sync & request_low_seen;
  assign configured = ~config_want;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_low_seen <= 1'b0;
      ack              <= 1'b0;
      load_delayed     <= 1'b0;
      load_later       <= 1'b0;
      load_levels      <= 1'b0;
      config_want      <= 1'b1;
    end else begin
      request_low_seen <= ~request_sync;
      ack              <= request_sync;
      load_delayed     <= load;
      load_later       <= load_delayed;
      load_levels      <= load_later;
      if (load_delayed) begin
        config_want <= 1'b0;
      end
    end
  end

  // Core copy. The enables lead because the distributor computes its offer
  // from them one cycle ahead, and the levels and shift follow three cycles
  // later, since the tiles take them with a beat's data, a cycle after its
  // select.
  always_ff @(posedge core_clk) begin
    if (load) begin
      cfg_enable <= hold_enable;
    end
    if (load_levels) begin
      cfg_ref   <= hold_ref;
      cfg_shift <= hold_shift;
    end
  end

endmodule

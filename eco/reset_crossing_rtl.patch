# ---------------------------------------------------------------
# reset_crossing_rtl.patch  reset crossings of the commit and the
#                           counter snapshot
# ---------------------------------------------------------------

--- a/rtl/top/bcjr_commit_cdc.sv
+++ b/rtl/top/bcjr_commit_cdc.sv
@@ -19,6 +19,7 @@
   // core side
   input  logic                 core_clk,
   input  logic                 core_rst_n,
+  input  logic                 apb_pin_up,
   output logic [41:0]          cfg_ref,
   output logic [1:0]           cfg_shift,
   output logic [NUM_TILES-1:0] cfg_enable,
@@ -109,7 +110,24 @@
     .q   (request_sync)
   );
 
-  // A request already high after a core reset is acknowledged without a load.
+  // The core loads a set on a rising edge of the synchronized request, that
+  // is, only after it has seen the request low (request_low_seen). A request
+  // already high after a core reset is acknowledged without a load.
+  //
+  // The rule is armed only while the apb_rst_n pin, synchronized into the
+  // core domain (apb_pin_up), reads high; once armed it stays armed while the
+  // request is low, through an APB reset too. The APB side's flops act on
+  // the pin only from the third apb_clk edge after it falls, so an APB side
+  // that has not been through its reset (at power-up) can still raise the
+  // request, from a random defaults_due or want_sync, for up to three
+  // apb_clk cycles. The core reads the pin low within three core_clk edges
+  // of its fall, and its own reset, if it comes then, ends disarmed, so it
+  // takes no set until the pin has risen again. By then the APB side's flops
+  // have been reset, and they stay in reset for two more apb_clk edges, so
+  // the low that arms the rule comes from a reset APB side, and the next
+  // rise carries the defaults. A core that was armed when the pin fell
+  // stays armed, so a commit that completed just before an APB reset, or
+  // the defaults of an earlier one, still reach it (interface, section 8.3).
   assign load       = request_sync & request_low_seen;
   assign configured = ~config_want;
 
@@ -122,7 +140,7 @@
       load_levels      <= 1'b0;
       config_want      <= 1'b1;
     end else begin
-      request_low_seen <= ~request_sync;
+      request_low_seen <= ~request_sync & (request_low_seen | apb_pin_up);
       ack              <= request_sync;
       load_delayed     <= load;
       load_later       <= load_delayed;
--- a/rtl/top/bcjr_snapshot_cdc.sv
+++ b/rtl/top/bcjr_snapshot_cdc.sv
@@ -41,8 +41,9 @@
 
   logic request_sync;
   logic request_low_seen;
+  logic answered;
   logic capture;
-  logic ack_rise;
+  logic first_answer;
 
   bcjr_sync2 u_request_sync (
     .clk (core_clk),
@@ -50,8 +51,8 @@
     .q   (request_sync)
   );
 
-  assign capture  = request_sync & request_low_seen;
-  assign ack_rise = request_sync & ~ack;
+  assign capture      = request_sync & request_low_seen;
+  assign first_answer = core_rst_n & request_sync & ~answered;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -65,8 +66,27 @@
     end
   end
 
-  // Snapshot: no reset, loaded only on a fresh request. A request that was
-  // already high when the core left reset is answered with snap_fail.
+  // answered: no reset, so that it outlives a core reset. It is set at the
+  // core's first acknowledge of a request and cleared when the request is
+  // seen low.
+  always_ff @(posedge core_clk) begin
+    if (!request_sync) begin
+      answered <= 1'b0;
+    end else if (core_rst_n) begin
+      answered <= 1'b1;
+    end
+  end
+
+  // Snapshot and fail flag: no reset. The snapshot is loaded only on a fresh
+  // request. The fail flag is written once for each request, at its first
+  // acknowledge (first_answer), to 0 with a snapshot and to 1 for a request
+  // that was already high when the core left reset. The APB side raises a
+  // request only while its synchronized acknowledge reads low, and it takes
+  // the flag only while that acknowledge reads high, so it sees the
+  // acknowledge of this request only after the flag was written. A core
+  // reset clears ack but not answered, so the acknowledge that follows the
+  // reset for a request that was already answered leaves the flag and the
+  // snapshot as they are, while the APB side may be answering from them.
   always_ff @(posedge core_clk) begin
     if (capture) begin
       snap_seg_in    <= seg_in_count;
@@ -75,7 +95,7 @@
       snap_seg_abort <= seg_abort_count;
       snap_collision <= collision_count;
     end
-    if (core_rst_n && ack_rise) begin
+    if (first_answer) begin
       snap_fail <= ~request_low_seen;
     end
   end
--- a/rtl/top/bcjr_top.sv
+++ b/rtl/top/bcjr_top.sv
@@ -62,6 +62,18 @@
     .q   (apb_reset_n)
   );
 
+  // The apb_rst_n pin seen in the core domain. The pin reaches the core
+  // within three core_clk edges, well before the APB side's own flops act on
+  // it, so the commit crossing can refuse a set from an APB side that has not
+  // been through its reset.
+  logic apb_pin_up;
+
+  bcjr_sync2 u_apb_pin_sync (
+    .clk (core_clk),
+    .d   (apb_rst_n),
+    .q   (apb_pin_up)
+  );
+
   // ===============================================================
   // APB registers and crossings
   // ===============================================================
@@ -133,6 +145,7 @@
     .core_alive_sync (core_alive_sync),
     .core_clk        (core_clk),
     .core_rst_n      (top_rst_n),
+    .apb_pin_up      (apb_pin_up),
     .cfg_ref         (cfg_ref),
     .cfg_shift       (cfg_shift),
     .cfg_enable      (cfg_enable),

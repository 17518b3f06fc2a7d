# ---------------------------------------------------------------
# metal_revision_tb.patch  INFO metal revision expected by the testbench
# ---------------------------------------------------------------

--- a/tb/bcjr_tb.sv
+++ b/tb/bcjr_tb.sv
@@ -14,6 +14,7 @@
   // ===============================================================
 
   localparam int  NUM_TILES          = 12;
+  localparam int  METAL_REVISION     = 1;
   localparam int  SEGMENT_LATENCY    = 92;
   localparam int  LATENCY_BOUND      = 97;
   localparam int  ENGINE_BUSY        = 48;
@@ -1047,7 +1048,7 @@
     end
     case (address)
       ADDR_ID:     want = ID_VALUE;
-      ADDR_INFO:   want = NUM_TILES;
+      ADDR_INFO:   want = {16'd0, 4'(METAL_REVISION), 8'd0, 4'(NUM_TILES)};
       ADDR_REF_LO: want = {2'b00, stage_lo};
       ADDR_REF_HI: want = {20'd0, stage_hi};
       ADDR_SHIFT:  want = {30'd0, stage_shift};

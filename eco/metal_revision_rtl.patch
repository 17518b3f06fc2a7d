# ---------------------------------------------------------------
# metal_revision_rtl.patch  INFO metal revision field in the RTL
# ---------------------------------------------------------------

--- a/rtl/top/bcjr_apb_regs.sv
+++ b/rtl/top/bcjr_apb_regs.sv
@@ -58,6 +58,7 @@
   localparam logic [11:0] ADDR_COLLISION = 12'h050;
 
   localparam logic [31:0] ID_VALUE       = 32'h4243_4A52;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   // levels -27, -18, -9, 0, 9, 18 and 27 in 6-bit two's complement
   localparam logic [29:0] REF_LO_DEFAULT = {6'd9, 6'd0, 6'h37, 6'h2E, 6'h25};
@@ -106,7 +107,10 @@
     read_error = 1'b0;
     case (apb_paddr)
       ADDR_ID:     read_value = ID_VALUE;
-      ADDR_INFO:   read_value[3:0] = 4'(NUM_TILES);
+      ADDR_INFO: begin
+        read_value[3:0]   = 4'(NUM_TILES);
+        read_value[15:12] = METAL_REVISION;
+      end
       ADDR_REF_LO: read_value[29:0] = ref_low;
       ADDR_REF_HI: read_value[11:0] = ref_high;
       ADDR_SHIFT:  read_value[1:0] = staged_shift;

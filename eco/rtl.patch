# ==============================================================================
# rtl.patch
# Revision B of the register file: hold mode and ID
# ==============================================================================

--- a/rtl/cac_regs.sv
+++ b/rtl/cac_regs.sv
@@ -75,7 +75,7 @@
   localparam logic [7:0]  ADDR_FRAME_COUNT    = 8'h1C;
   localparam logic [7:0]  ADDR_STATUS         = 8'h1D;
 
-  localparam logic [31:0] ID_VALUE            = 32'h4341_4301;
+  localparam logic [31:0] ID_VALUE            = 32'h4341_4302;
 
   // --------------------------------------------------------------------------
   // Configuration registers
@@ -199,10 +199,14 @@
   // --------------------------------------------------------------------------
 
   logic active_clk;
+  logic active_load;
+
+  // Hold mode keeps the active set as it stands
+  assign active_load = model_load && cfg_mode != 2'd3;
 
   cac_clock_gate u_active_gate (
     .clk         (clk),
-    .enable      (model_load),
+    .enable      (active_load),
     .test_enable (scan_en),
     .gated_clk   (active_clk)
   );

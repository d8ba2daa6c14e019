# ==============================================================================
# fourstate.patch
# Revision B's ID in the four-state bench
# ==============================================================================

--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0]  ADDR_LINE_PERIOD = 8'h03;
   localparam logic [7:0]  ADDR_FRAME_COUNT = 8'h1C;
   localparam logic [7:0]  ADDR_STATUS      = 8'h1D;
-  localparam logic [31:0] ID_VALUE         = 32'h4341_4301;
+  localparam logic [31:0] ID_VALUE         = 32'h4341_4302;
   localparam logic [31:0] FRAME_SIZE       = ((HEIGHT - 1) << 16) | (WIDTH - 1);
 
   // ==========================================================================

--- a/tests/xcheck/aragats_sdm_xcheck_tb.sv
+++ b/tests/xcheck/aragats_sdm_xcheck_tb.sv
@@ -8,7 +8,7 @@
   localparam logic [13:0] ADDR_CFG    = 14'h000C;
   localparam logic [13:0] ADDR_STATUS = 14'h0010;
   localparam logic [13:0] ADDR_PRIOR  = 14'h2000;
-  localparam logic [31:0] ID_VALUE    = 32'h5344_4D02;
+  localparam logic [31:0] ID_VALUE    = 32'h5344_4D03;
 
   localparam int TONES = 16;
   localparam int GROUPS = TONES / 4;

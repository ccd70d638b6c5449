--- a/tb/aragats_sdm_tb_pkg.sv
+++ b/tb/aragats_sdm_tb_pkg.sv
@@ -9,7 +9,7 @@
   localparam logic [13:0] ADDR_STATUS = 14'h0010;
   localparam logic [13:0] ADDR_PRIOR  = 14'h2000;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5344_4D02;
+  localparam logic [31:0] ID_VALUE    = 32'h5344_4D03;
   localparam logic [31:0] CFG_MASK    = 32'h1F0F_FFFF;
   localparam logic [31:0] CFG_RESET   = 32'h0803_FF03;
   localparam logic [31:0] STATUS_MASK = 32'h0000_030F;

--- a/tb/aragats_sdm_tb_pkg.sv
+++ b/tb/aragats_sdm_tb_pkg.sv
@@ -9,15 +9,16 @@
   localparam logic [13:0] ADDR_STATUS = 14'h0010;
   localparam logic [13:0] ADDR_PRIOR  = 14'h2000;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5344_4D02;
+  localparam logic [31:0] ID_VALUE    = 32'h5344_4D03;
   localparam logic [31:0] CFG_MASK    = 32'h1F0F_FFFF;
   localparam logic [31:0] CFG_RESET   = 32'h0803_FF03;
-  localparam logic [31:0] STATUS_MASK = 32'h0000_030F;
+  localparam logic [31:0] STATUS_MASK = 32'h0000_031F;
 
   localparam int STATUS_ENABLED = 0;
   localparam int STATUS_BUSY    = 1;
   localparam int STATUS_PENDING = 2;
   localparam int STATUS_BANK    = 3;
+  localparam int STATUS_WAITED  = 4;
   localparam int STATUS_SPLIT   = 8;
   localparam int STATUS_INCOMPLETE = 9;
 
--- a/tb/aragats_sdm_tb.sv
+++ b/tb/aragats_sdm_tb.sv
@@ -164,6 +164,9 @@
   longint       split_change_edge = 0;
   bit           incomplete_model = 1'b0;
   longint       incomplete_change_edge = 0;
+  bit           waited_model = 1'b0;
+  bit           waited_open = 1'b0;
+  longint       waited_change_edge = 0;
   bit           record_open = 1'b0;
   bit           enable_model = 1'b0;
   longint       enable_settle_edge = 0;
@@ -390,6 +393,10 @@
       value[STATUS_INCOMPLETE] = incomplete_model;
       known[STATUS_INCOMPLETE] = 1'b1;
     end
+    if (edge_count - waited_change_edge >= 4 && !waited_open) begin
+      value[STATUS_WAITED] = waited_model;
+      known[STATUS_WAITED] = 1'b1;
+    end
     known |= ~STATUS_MASK;
   endfunction
 
@@ -588,6 +595,11 @@
       incomplete_model = 1'b0;
       incomplete_change_edge = edge_count;
     end
+    if (waited_model || waited_open) begin
+      waited_model = 1'b0;
+      waited_open = 1'b0;
+      waited_change_edge = edge_count;
+    end
     record_open = 1'b0;
     swap_first = 1'b0;
     swap_second = 1'b0;
@@ -703,6 +715,18 @@
       if (llr_valid)
         beat_shown();
 
+      // STATUS.WAITED
+      // A tone refused while the reset chain lets go may or may not set the
+      // bit, so it stays unchecked until the next reset clears it.
+      if (tone_valid && !tone_ready && !waited_model && !clk_in_reset()) begin
+        if (clk_out_of_reset(6)) begin
+          waited_model = 1'b1;
+          waited_change_edge = edge_count;
+        end else begin
+          waited_open = 1'b1;
+        end
+      end
+
       tone_take = tone_valid && tone_ready;
       write_take = wgt_valid && wgt_ready;
       llr_take = llr_valid && llr_ready;
@@ -2106,7 +2130,7 @@
     reg_check(ADDR_CFG, cfg_before);
     for (int lane = 0; lane < lanes; lane++)
       reg_check(prior_address(lane, 2, 0), old_prior);
-    reg_check(ADDR_STATUS, {22'b0, incomplete_model, split_model, 4'b0, 1'(active_bank), 3'b000});
+    reg_check(ADDR_STATUS, {22'b0, incomplete_model, split_model, 3'b0, waited_model, 1'(active_bank), 3'b000});
   endtask
 
   // reset_clk: rst_n alone, during accesses and during traffic

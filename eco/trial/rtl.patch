diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 9bf59fa..05eb906 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -33,6 +33,8 @@ module apb_regs #(
   output logic                   split_clear,
   input  logic                   incomplete,
   output logic                   incomplete_clear,
+  input  logic                   tone_valid,
+  input  logic                   tone_ready,
   output logic                   prior_read,
   output logic                   prior_write,
   output logic                   prior_capture,
@@ -43,7 +45,7 @@ module apb_regs #(
 );
 
   localparam logic [23:0] ID_BASE  = 24'h5344_4D;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -284,6 +286,8 @@ module apb_regs #(
     .split_clear   (split_clear),
     .incomplete    (incomplete),
     .incomplete_clear (incomplete_clear),
+    .tone_valid    (tone_valid),
+    .tone_ready    (tone_ready),
     .prior_read    (prior_read),
     .prior_write   (prior_write),
     .prior_capture (prior_capture),
diff --git a/rtl/aragats_sdm.sv b/rtl/aragats_sdm.sv
index ca7cecb..e6dc9b4 100644
--- a/rtl/aragats_sdm.sv
+++ b/rtl/aragats_sdm.sv
@@ -119,6 +119,8 @@ module aragats_sdm #(
     .split_clear    (split_clear),
     .incomplete     (incomplete),
     .incomplete_clear (incomplete_clear),
+    .tone_valid     (tone_valid),
+    .tone_ready     (tone_ready),
     .prior_read     (prior_read),
     .prior_write    (prior_write),
     .prior_capture  (prior_capture),
diff --git a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
index a0b9359..7415c3d 100644
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -36,6 +36,8 @@ module cfg_sync #(
   output logic                  split_clear,
   input  logic                  incomplete,
   output logic                  incomplete_clear,
+  input  logic                  tone_valid,
+  input  logic                  tone_ready,
   output logic                  prior_read,
   output logic                  prior_write,
   output logic                  prior_capture,
@@ -88,6 +90,7 @@ module cfg_sync #(
   logic            cfg_write;
   logic            cfg_written_q;
   logic            split_clear_q;
+  logic            waited_q;
 
   // Synchronizers
   sync_2ff #(.WIDTH(1)) u_req_sync (
@@ -189,7 +192,7 @@ module cfg_sync #(
 
   // Response
   assign cfg_word    = {3'b0, llr_shift_q, 4'b0, symbol_m1_q, group_m1_q};
-  assign status_word = {22'b0, incomplete, split, 4'b0, bank, pending, busy, enable};
+  assign status_word = {22'b0, incomplete, split, 3'b0, waited_q, bank, pending, busy, enable};
 
   clock_gate u_resp_gate (
     .clk         (clk),
@@ -256,6 +259,14 @@ module cfg_sync #(
   // acts one edge before a SPLIT clear of the same write.
   assign incomplete_clear = (state_q == CHECK) & is_status & cmd_write_q & cmd_wdata_q[9];
 
+  // STATUS.WAITED
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      waited_q <= 1'b0;
+    else if (tone_valid & !tone_ready)
+      waited_q <= 1'b1;
+  end
+
   // Prior tables
   // The strobes go to every lane, so they come straight from registers, set
   // from the next state. A read takes one edge more than a write: the lanes

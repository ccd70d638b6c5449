--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,6 +31,8 @@
   input  logic                   bank,
   input  logic                   split,
   output logic                   split_clear,
+  input  logic                   tone_valid,
+  input  logic                   tone_ready,
   output logic                   prior_read,
   output logic                   prior_write,
   output logic                   prior_capture,
@@ -41,7 +43,7 @@
 );
 
   localparam logic [23:0] ID_BASE  = 24'h5344_4D;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -280,6 +282,8 @@
     .bank          (bank),
     .split         (split),
     .split_clear   (split_clear),
+    .tone_valid    (tone_valid),
+    .tone_ready    (tone_ready),
     .prior_read    (prior_read),
     .prior_write   (prior_write),
     .prior_capture (prior_capture),
--- a/rtl/aragats_sdm.sv
+++ b/rtl/aragats_sdm.sv
@@ -115,6 +115,8 @@
     .bank           (bank),
     .split          (split),
     .split_clear    (split_clear),
+    .tone_valid     (tone_valid),
+    .tone_ready     (tone_ready),
     .prior_read     (prior_read),
     .prior_write    (prior_write),
     .prior_capture  (prior_capture),
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -34,6 +34,8 @@
   input  logic                  bank,
   input  logic                  split,
   output logic                  split_clear,
+  input  logic                  tone_valid,
+  input  logic                  tone_ready,
   output logic                  prior_read,
   output logic                  prior_write,
   output logic                  prior_capture,
@@ -86,6 +88,7 @@
   logic            cfg_write;
   logic            cfg_written_q;
   logic            split_clear_q;
+  logic            waited_q;
 
   // Synchronizers
   sync_2ff #(.WIDTH(1)) u_req_sync (
@@ -187,7 +190,7 @@
 
   // Response
   assign cfg_word    = {3'b0, llr_shift_q, 4'b0, symbol_m1_q, group_m1_q};
-  assign status_word = {23'b0, split, 4'b0, bank, pending, busy, enable};
+  assign status_word = {23'b0, split, 3'b0, waited_q, bank, pending, busy, enable};
 
   clock_gate u_resp_gate (
     .clk         (clk),
@@ -248,6 +251,14 @@
 
   assign split_clear = split_clear_q;
 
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

diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,6 +31,8 @@
   input  logic                   bank,
   input  logic                   split,
   output logic                   split_clear,
+  input  logic                   incomplete,
+  output logic                   incomplete_clear,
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
+    .incomplete    (incomplete),
+    .incomplete_clear (incomplete_clear),
     .prior_read    (prior_read),
     .prior_write   (prior_write),
     .prior_capture (prior_capture),
diff -ru a/rtl/aragats_sdm.sv b/rtl/aragats_sdm.sv
--- a/rtl/aragats_sdm.sv
+++ b/rtl/aragats_sdm.sv
@@ -80,6 +80,8 @@
   logic                   bank;
   logic                   split;
   logic                   split_clear;
+  logic                   incomplete;
+  logic                   incomplete_clear;
   logic                   prior_read;
   logic                   prior_write;
   logic                   prior_capture;
@@ -115,6 +117,8 @@
     .bank           (bank),
     .split          (split),
     .split_clear    (split_clear),
+    .incomplete     (incomplete),
+    .incomplete_clear (incomplete_clear),
     .prior_read     (prior_read),
     .prior_write    (prior_write),
     .prior_capture  (prior_capture),
@@ -179,7 +183,9 @@
     .weights     (weights),
     .bank        (bank),
     .split_clear (split_clear),
-    .split       (split)
+    .split       (split),
+    .incomplete_clear (incomplete_clear),
+    .incomplete  (incomplete)
   );
 
   // Weight apply
diff -ru a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -34,6 +34,8 @@
   input  logic                  bank,
   input  logic                  split,
   output logic                  split_clear,
+  input  logic                  incomplete,
+  output logic                  incomplete_clear,
   output logic                  prior_read,
   output logic                  prior_write,
   output logic                  prior_capture,
@@ -187,7 +189,7 @@
 
   // Response
   assign cfg_word    = {3'b0, llr_shift_q, 4'b0, symbol_m1_q, group_m1_q};
-  assign status_word = {23'b0, split, 4'b0, bank, pending, busy, enable};
+  assign status_word = {22'b0, incomplete, split, 4'b0, bank, pending, busy, enable};
 
   clock_gate u_resp_gate (
     .clk         (clk),
@@ -248,6 +250,12 @@
 
   assign split_clear = split_clear_q;
 
+  // STATUS.INCOMPLETE clear
+  // Taken from the check state without a register of its own, so that the
+  // metal-only change of this flag needs a single spare flip-flop. The clear
+  // acts one edge before a SPLIT clear of the same write.
+  assign incomplete_clear = (state_q == CHECK) & is_status & cmd_write_q & cmd_wdata_q[9];
+
   // Prior tables
   // The strobes go to every lane, so they come straight from registers, set
   // from the next state. A read takes one edge more than a write: the lanes
diff -ru a/rtl/weight_store.sv b/rtl/weight_store.sv
--- a/rtl/weight_store.sv
+++ b/rtl/weight_store.sv
@@ -23,7 +23,10 @@
   output logic         bank,
 
   input  logic         split_clear,
-  output logic         split
+  output logic         split,
+
+  input  logic         incomplete_clear,
+  output logic         incomplete
 );
 
   localparam int WORDS = 6;
@@ -207,4 +210,21 @@
 
   assign split = split_q;
 
+  // Abandoned record flag
+  // Word 0 in the write register while record_open_q is set means that a
+  // record was left open when another began.
+  logic incomplete_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      incomplete_q <= 1'b0;
+    end else if (write_valid_q && write_word_q == 3'd0 && record_open_q) begin
+      incomplete_q <= 1'b1;
+    end else if (incomplete_clear) begin
+      incomplete_q <= 1'b0;
+    end
+  end
+
+  assign incomplete = incomplete_q;
+
 endmodule

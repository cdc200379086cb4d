--- a/rtl/ffe.v
+++ b/rtl/ffe.v
@@ -1,4 +1,4 @@
-// Receive feed-forward equalizer and tap-pruning controller, four pairs
+// Receive feed-forward equalizer and tap-pruning controller, four pairs, revision A1
 module ffe #(
   parameter TAPS = 26,
   parameter MAIN_CURSOR = 3
@@ -211,6 +211,7 @@
     .coef_data   (coef_data),
     .coef_commit (coef_commit[0]),
     .prune       (mask[TAPS-1:0]),
+    .warn        (warn_q[0]),
     .out_valid   (dfe_valid[0]),
     .out_data    (dfe_data[9:0])
   );
@@ -229,6 +230,7 @@
     .coef_data   (coef_data),
     .coef_commit (coef_commit[1]),
     .prune       (mask[2*TAPS-1:TAPS]),
+    .warn        (warn_q[1]),
     .out_valid   (dfe_valid[1]),
     .out_data    (dfe_data[19:10])
   );
@@ -247,6 +249,7 @@
     .coef_data   (coef_data),
     .coef_commit (coef_commit[2]),
     .prune       (mask[3*TAPS-1:2*TAPS]),
+    .warn        (warn_q[2]),
     .out_valid   (dfe_valid[2]),
     .out_data    (dfe_data[29:20])
   );
@@ -265,6 +268,7 @@
     .coef_data   (coef_data),
     .coef_commit (coef_commit[3]),
     .prune       (mask[4*TAPS-1:3*TAPS]),
+    .warn        (warn_q[3]),
     .out_valid   (dfe_valid[3]),
     .out_data    (dfe_data[39:30])
   );
--- a/rtl/ffe_fir.v
+++ b/rtl/ffe_fir.v
@@ -3,6 +3,9 @@
 // run into the transposed sum chain (S3) from tap TAPS-1 at the west end to tap 0 at the east end,
 // where S4 rounds and saturates. New coefficients are written into shadow registers and applied to
 // every tap at one edge by a commit, and a pruned tap clears its product register and stops its clock.
+//
+// Revision A1: while the pair's margin warning is set, the taps beside the main cursor are never
+// pruned at the clock gate and the product clear. The prune registers keep the prune bit itself.
 module ffe_fir #(
   parameter TAPS = 24,
   parameter MAIN_CURSOR = 3
@@ -17,6 +20,7 @@
   input  [19:0]     coef_data,
   input             coef_commit,
   input  [TAPS-1:0] prune,
+  input             warn,
   output            out_valid,
   output [9:0]      out_data
 );
@@ -134,7 +138,8 @@
       // prune bit inserted on this one net still clears the product before the clock stops.
       reg  prune_q;
       reg  prune_d;
-      wire prune_eff = prune_q;
+      localparam CURSOR_SIDE = (k == MAIN_CURSOR - 1) || (k == MAIN_CURSOR + 1);
+      wire prune_eff = CURSOR_SIDE ? (prune_q & ~warn) : prune_q;
       wire gate_enable = (sample_valid | prune_eff) & ~(prune_eff & prune_d);
       wire product_clk;
 
--- a/rtl/ffe_regs_file.v
+++ b/rtl/ffe_regs_file.v
@@ -301,9 +301,20 @@
   wire [15:0] config_word = {6'd0, CONFIG_MAIN_CURSOR, CONFIG_TAPS};
   wire [15:0] status_word = {1'b0, load_busy, lms_busy, store_ready, settled, warn, timeout};
 
-  // The next revision adds a sticky, write-one-to-clear prune-timeout flag in bit 0, set from
-  // the four timeout levels above. This revision reads 0 here.
-  wire [15:0] event_word = 16'd0;
+  // Revision A1: a sticky, write-one-to-clear prune-timeout flag in bit 0, set in every cycle in
+  // which a pair's timeout level is 1; a set wins over a clear in the same cycle.
+  reg        timeout_event;
+  wire       timeout_clear = write_strobe & (addr_c == ADDR_EVENT) & wdata_c[0];
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      timeout_event <= 1'b0;
+    end else begin
+      timeout_event <= (|timeout) | (timeout_event & ~timeout_clear);
+    end
+  end
+
+  wire [15:0] event_word = {15'd0, timeout_event};
 
   always @(*) begin
     case (addr_c)

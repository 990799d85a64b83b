--- a/rtl/ubr.sv
+++ b/rtl/ubr.sv
@@ -23,6 +23,11 @@
   logic         rst_early;
   logic         advance;
 
+  // port handshakes ahead of the reset gates
+  logic         ingress_ready;
+  logic         egress_sym_valid;
+  logic         egress_rpt_valid;
+
   // boundary with the track datapath: burst start
   logic         start_valid;
   logic [2:0]   start_ctx;
@@ -146,7 +151,7 @@
     .advance        (advance),
     .w_valid        (w_valid),
     .w_data         (w_data),
-    .w_ready        (w_ready),
+    .w_ready        (ingress_ready),
     .ctx_busy       (ctx_busy),
     .ctx_tag_live   (ctx_tag_live),
     .ctx_ended      (ctx_ended),
@@ -326,9 +331,9 @@
     .rst_early   (rst_early),
     .e_ready     (e_ready),
     .advance     (advance),
-    .e_sym_valid (e_sym_valid),
+    .e_sym_valid (egress_sym_valid),
     .e_sym_data  (e_sym_data),
-    .e_rpt_valid (e_rpt_valid),
+    .e_rpt_valid (egress_rpt_valid),
     .e_rpt_data  (e_rpt_data),
     .sym_valid   (sym_valid),
     .sym_ctx     (sym_ctx),
@@ -556,6 +561,12 @@
     .ctx_done       (ctx_done)
   );
 
+  // no transfer on any port while the west reset register is set, since the
+  // skid and the east queues take their reset one edge after it
+  assign w_ready = ingress_ready & ~rst_early;
+  assign e_sym_valid = egress_sym_valid & ~rst_early;
+  assign e_rpt_valid = egress_rpt_valid & ~rst_early;
+
   // port contract: e_ready never waits for a valid; the counter only feeds the assertion
   logic [10:0] ready_wait_q;
 

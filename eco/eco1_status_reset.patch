Release 1.2, change 1: the status copy and the flag suppression take their reset from one
synchronizer on reg_clk whose raw reset is the AND of both reset pins, in place of the AND of two
synchronizer outputs (specification, section "Reset scheme"). make applies this to a copy of rtl/.

--- a/rtl/mdfe_regs.sv
+++ b/rtl/mdfe_regs.sv
@@ -87,7 +87,15 @@
     .rst_n_out (core_seen_rst_n)
   );
 
-  assign status_copy_rst_n = reg_domain_rst_n & core_seen_rst_n;
+  // The status copy and the flag suppression are reset while either reset is low. Both reset
+  // pins are joined ahead of one synchronizer on reg_clk, so that these registers' reset pins are
+  // driven by a synchronizer's output and not by logic (specification, section "Reset scheme").
+  mdfe_reset_sync u_reset_sync_status (
+    .clk       (reg_clk),
+    .rst_n_in  (reg_rst_n & rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (status_copy_rst_n)
+  );
 
   // The core reset asserts without regard to reg_clk, so it is sampled once here and every
   // decision below uses this flop.

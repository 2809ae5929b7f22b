--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -38,6 +38,18 @@
     .rst     (cfg_rst)
   );
 
+  // Power-on marker for the epoch. Only both inputs low together set it, so
+  // a core reset that overlaps the end of a configuration reset is told
+  // apart from a power-on.
+  logic power_on;
+
+  reset_sync u_power_sync (
+    .clk     (clk_core),
+    .preset  (!por_n),
+    .request (1'b0),
+    .rst     (power_on)
+  );
+
   // ==========================================================================
   // Divider
   // ==========================================================================
@@ -68,12 +80,14 @@
   // ==========================================================================
   logic core_reset_seen;
 
+  // A power-on counts as seen, so that a reset input that glitches por_n
+  // leaves the epoch at 0 or one step on, never at its old value.
   always_ff @(posedge clk_core) begin
-    core_reset_seen <= rst;
+    core_reset_seen <= rst | power_on;
   end
 
   always_ff @(posedge clk_core) begin
-    if (both_resets) begin
+    if (power_on) begin
       epoch <= '0;
     end else if (rst & !core_reset_seen) begin
       epoch <= epoch + 2'd1;

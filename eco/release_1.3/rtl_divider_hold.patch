diff -ru a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -28,40 +28,59 @@
     .clk     (clk_core),
     .preset  (!por_n),
     .request (!rst_core_n),
+    .hold    (1'b0),
     .rst     (rst)
   );
 
+  // The configuration reset lasts while the divider gate may be held, so
+  // that it ends only on a clk_cfg edge after which the gate divides.
+  logic power_on;
+  logic power_on_seen;
+
   reset_sync u_cfg_sync (
     .clk     (clk_cfg),
     .preset  (!por_n),
     .request (!rst_cfg_n),
+    .hold    (power_on_seen),
     .rst     (cfg_rst)
   );
 
-  // Power-on marker for the epoch. Only both inputs low together set it, so
-  // a core reset that overlaps the end of a configuration reset is told
-  // apart from a power-on.
-  logic power_on;
-
+  // Power-on marker for the epoch and the divider. Only both inputs low
+  // together set it, so a core reset that overlaps the end of a
+  // configuration reset is told apart from a power-on.
   reset_sync u_power_sync (
     .clk     (clk_core),
     .preset  (!por_n),
     .request (1'b0),
+    .hold    (1'b0),
     .rst     (power_on)
   );
 
   // ==========================================================================
   // Divider
   // ==========================================================================
-  // The gate is held open while both domains are in reset, so the
-  // configuration registers see clock edges during their synchronous reset.
-  logic both_resets;
+  // power_on sets at once through its synchronizer's preset, also after a
+  // glitch of por_n, so the gate and the configuration synchronizer take it
+  // through a synchronizer of its own. Both then see its rise on the same
+  // edge.
+  reset_sync u_seen_sync (
+    .clk     (clk_core),
+    .preset  (1'b0),
+    .request (power_on),
+    .hold    (1'b0),
+    .rst     (power_on_seen)
+  );
+
+  // The gate is held open through a power-on while the configuration
+  // domain is in reset, so its registers see clock edges during their
+  // synchronous reset.
+  logic gate_hold;
   logic divide_enable;
 
-  assign both_resets = rst & cfg_rst;
+  assign gate_hold = power_on_seen & cfg_rst;
 
   always_ff @(posedge clk_core) begin
-    if (both_resets) begin
+    if (gate_hold) begin
       divide_enable <= 1'b1;
     end else begin
       divide_enable <= !divide_enable;
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -5,11 +5,15 @@
 // This is the one place with an asynchronous register set. The set forces
 // the reset on at once at power-on, and the request input is taken
 // through two registers so that a reset of one domain alone is asserted
-// and released on this clock.
+// and released on this clock. The hold input keeps the reset on at the
+// second register, for a reset that must also wait for another
+// synchronized signal. With the set tied low, the two registers take a
+// signal that another synchronizer sets asynchronously.
 module reset_sync (
   input  logic clk,
   input  logic preset,
   input  logic request,
+  input  logic hold,
   output logic rst
 );
 
@@ -21,7 +25,7 @@
       rst         <= 1'b1;
     end else begin
       first_stage <= request;
-      rst         <= first_stage;
+      rst         <= first_stage | hold;
     end
   end
 

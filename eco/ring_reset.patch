--- a/rtl/detpost_ring.sv
+++ b/rtl/detpost_ring.sv
@@ -29,6 +29,7 @@
   logic busy;
   logic update_taken;
   logic update_refused;
+  logic keep;
 
   // COMMANDS
   assign busy = req | ack_sync;
@@ -106,12 +107,24 @@
     end
   end
 
-  // Qualified crossing: hold is stable while req_sync is high.
+  // keep is high from the first edge of a core reset that finds req_sync
+  // high to the end of that reset: the ring can take the acknowledge that the
+  // reset clears, and lower req, before the reset ends.
+  always_ff @(posedge clk_free) begin
+    keep <= rst & (keep | req_sync);
+  end
+
+  // Qualified crossing: hold is stable while req_sync is high. A core reset
+  // with keep or req_sync high copies hold on every edge, so that the staging
+  // copy leaves the reset with the ring's values; hold can then change only
+  // by a ring reset, which gives the reset values here too, or by a new
+  // update, whose transfer completes after the reset. A core reset with
+  // neither high gives the reset values.
   always_ff @(posedge clk_core) begin
-    if (rst) begin
+    if (rst && !(keep || req_sync)) begin
       stage_cfg <= cfg_reset();
       stage_any_class <= 1'b0;
-    end else if (req_sync && !ack) begin
+    end else if (rst || (req_sync && !ack)) begin
       stage_cfg <= hold;
       stage_any_class <= hold_any_class;
     end

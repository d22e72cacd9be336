diff --git a/constraints/detpost_func.sdc b/constraints/detpost_func.sdc
index 5901767..cdeba9d 100644
--- a/constraints/detpost_func.sdc
+++ b/constraints/detpost_func.sdc
@@ -111,7 +111,7 @@ set_false_path -hold -from [get_pins {u_ring.ack*/CLK}] -to $ack_first_stage
 # The staging copy loads the hold register only once the synchronized req is
 # high, at least two core cycles after hold last changed, and hold stays still
 # until ack has come back. One core period bounds the copy well inside that.
-set hold_bits [get_pins {u_ring.hold[*]*/CLK}]
-set staging_bits [get_pins {u_ring.stage_cfg[*]*/D}]
+set hold_bits [get_pins {u_ring.hold[*]*/CLK u_ring.hold_any_class*/CLK}]
+set staging_bits [get_pins {u_ring.stage_cfg[*]*/D u_ring.stage_any_class*/D}]
 set_max_delay 673 -ignore_clock_latency -from $hold_bits -to $staging_bits
 set_false_path -hold -from $hold_bits -to $staging_bits
diff --git a/constraints/detpost_shift.sdc b/constraints/detpost_shift.sdc
index a92145e..4f8e6aa 100644
--- a/constraints/detpost_shift.sdc
+++ b/constraints/detpost_shift.sdc
@@ -73,7 +73,7 @@ set_max_delay 673 -ignore_clock_latency -from [get_pins {u_ring.ack*/CLK}] -to $
 set_false_path -hold -from [get_pins {u_ring.ack*/CLK}] -to $ack_first_stage
 
 # The staging copy waits for the synchronized req, so one core period bounds it.
-set hold_bits [get_pins {u_ring.hold[*]*/CLK}]
-set staging_bits [get_pins {u_ring.stage_cfg[*]*/D}]
+set hold_bits [get_pins {u_ring.hold[*]*/CLK u_ring.hold_any_class*/CLK}]
+set staging_bits [get_pins {u_ring.stage_cfg[*]*/D u_ring.stage_any_class*/D}]
 set_max_delay 673 -ignore_clock_latency -from $hold_bits -to $staging_bits
 set_false_path -hold -from $hold_bits -to $staging_bits

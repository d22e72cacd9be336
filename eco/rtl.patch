diff --git a/rtl/detpost.sv b/rtl/detpost.sv
index 5eb1601..8355006 100644
--- a/rtl/detpost.sv
+++ b/rtl/detpost.sv
@@ -50,6 +50,8 @@ module detpost
   // CONFIGURATION
   logic [CFG_BITS-1:0] stage_cfg;
   logic [CFG_BITS-1:0] active_cfg;
+  logic stage_any_class;
+  logic active_any_class;
   logic req_sync;
   logic ack;
 
@@ -161,6 +163,7 @@ module detpost
     .clk_core    (clk_core),
     .rst         (rst),
     .stage_cfg   (stage_cfg),
+    .stage_any_class(stage_any_class),
     .req_sync    (req_sync),
     .ack         (ack)
   );
@@ -170,6 +173,8 @@ module detpost
     .rst         (rst),
     .stage_cfg   (stage_cfg),
     .active_cfg  (active_cfg),
+    .stage_any_class(stage_any_class),
+    .active_any_class(active_any_class),
     .in_valid    (in_valid),
     .npu_ready   (npu_ready),
     .req_sync    (req_sync),
@@ -322,6 +327,7 @@ module detpost
   detpost_nms u_nms (
     .clk       (clk_post),
     .rst       (rst),
+    .any_class (active_any_class),
     .post_start(post_start),
     .cand_valid(cand_valid),
     .cand_ready(cand_ready),
diff --git a/rtl/detpost_ctrl.sv b/rtl/detpost_ctrl.sv
index 8a82591..52f0fae 100644
--- a/rtl/detpost_ctrl.sv
+++ b/rtl/detpost_ctrl.sv
@@ -6,6 +6,8 @@ module detpost_ctrl
   input  logic rst,
   input  logic [CFG_BITS-1:0] stage_cfg,
   output logic [CFG_BITS-1:0] active_cfg,
+  input  logic stage_any_class,
+  output logic active_any_class,
   input  logic in_valid,
   input  logic npu_ready,
   input  logic req_sync,
@@ -56,8 +58,10 @@ module detpost_ctrl
   always_ff @(posedge clk) begin
     if (rst) begin
       active_cfg <= cfg_reset();
+      active_any_class <= 1'b0;
     end else if (frame_start) begin
       active_cfg <= stage_cfg;
+      active_any_class <= stage_any_class;
     end
   end
 
diff --git a/rtl/detpost_nms.sv b/rtl/detpost_nms.sv
index abc8dcc..545594c 100644
--- a/rtl/detpost_nms.sv
+++ b/rtl/detpost_nms.sv
@@ -1,9 +1,10 @@
-// Greedy class-aware suppression of the candidates against the boxes kept in the frame.
+// Greedy suppression of the candidates against the boxes kept in the frame, by class or across classes.
 module detpost_nms
   import detpost_pkg::*;
 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         any_class,
   input  logic         post_start,
   input  logic         cand_valid,
   output logic         cand_ready,
@@ -272,6 +273,7 @@ module detpost_nms
   for (genvar s = 0; s < 4; s++) begin : g_main
     nms_iou_unit u_iou (
       .clk(clk),
+      .any_class(any_class),
       .valid(bank_mask[s]),
       .a_slot(bank_cand),
       .b_slot(bank_slot[s]),
@@ -289,6 +291,7 @@ module detpost_nms
   for (genvar j = 0; j < TAIL; j++) begin : g_hazard
     nms_iou_unit u_iou (
       .clk(clk),
+      .any_class(any_class),
       .valid(cur_first && tail_valid[j]),
       .a_slot(cur),
       .b_slot(tail[j]),
diff --git a/rtl/detpost_ring.sv b/rtl/detpost_ring.sv
index 10db958..053ed08 100644
--- a/rtl/detpost_ring.sv
+++ b/rtl/detpost_ring.sv
@@ -15,12 +15,14 @@ module detpost_ring
   input  logic clk_core,
   input  logic rst,
   output logic [CFG_BITS-1:0] stage_cfg,
+  output logic stage_any_class,
   output logic req_sync,
   output logic ack
 );
 
   logic [CHAIN_BITS-1:0] chain;
   logic [CFG_BITS-1:0] hold;
+  logic hold_any_class;
   logic req;
   logic refused;
   logic ack_sync;
@@ -40,7 +42,7 @@ module detpost_ring
     if (!ring_rst_n) begin
       chain <= {3'b000, cfg_reset()};
     end else if (ring_capture) begin
-      chain <= {1'b0, busy, refused, hold};
+      chain <= {hold_any_class, busy, refused, hold};
     end else if (ring_shift && !ring_update) begin
       chain <= {ring_in, chain[CHAIN_BITS-1:1]};
     end
@@ -53,9 +55,11 @@ module detpost_ring
     if (!ring_rst_n) begin
       if (!req) begin
         hold <= cfg_reset();
+        hold_any_class <= 1'b0;
       end
     end else if (update_taken) begin
       hold <= chain[CFG_BITS-1:0];
+      hold_any_class <= chain[CHAIN_BITS-1];
     end
   end
 
@@ -106,8 +110,10 @@ module detpost_ring
   always_ff @(posedge clk_core) begin
     if (rst) begin
       stage_cfg <= cfg_reset();
+      stage_any_class <= 1'b0;
     end else if (req_sync && !ack) begin
       stage_cfg <= hold;
+      stage_any_class <= hold_any_class;
     end
   end
 
diff --git a/rtl/nms_iou_unit.sv b/rtl/nms_iou_unit.sv
index 1f197f7..ce8c199 100644
--- a/rtl/nms_iou_unit.sv
+++ b/rtl/nms_iou_unit.sv
@@ -1,6 +1,7 @@
 // Suppression test of one box pair: intersection against the sum of both scaled areas.
 module nms_iou_unit (
   input  logic        clk,
+  input  logic        any_class,
   input  logic        valid,
   input  logic [97:0] a_slot,
   input  logic [97:0] b_slot,
@@ -64,7 +65,7 @@ module nms_iou_unit (
   logic [31:0] limit_q;
 
   always_ff @(posedge clk) begin
-    match_q <= valid && (a_slot[66:64] == b_slot[66:64]) && !width_raw[16] && !height_raw[16];
+    match_q <= valid && (any_class || a_slot[66:64] == b_slot[66:64]) && !width_raw[16] && !height_raw[16];
     width_q <= width_raw[15:0];
     height_q <= height_raw[15:0];
     limit_q <= {1'b0, a_slot[97:67]} + {1'b0, b_slot[97:67]};

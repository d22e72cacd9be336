diff --git a/design.json b/design.json
index 170da6d..2d0d493 100644
--- a/design.json
+++ b/design.json
@@ -92,7 +92,10 @@
       "+test=config",
       "+test=resets",
       "+test=errors",
-      "+test=cases"
+      "+test=cases",
+      "+test=any_class",
+      "+test=any_class_ring",
+      "+test=workload +any_class=1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/detpost_gating_tb.sv b/tb/detpost_gating_tb.sv
index 1376b80..564d830 100644
--- a/tb/detpost_gating_tb.sv
+++ b/tb/detpost_gating_tb.sv
@@ -202,9 +202,13 @@ module detpost_gating_tb;
     logic update;
     logic capture;
     logic in;
+    logic read;                              // sample ring_out for the read-back
   } ring_command_t;
 
   ring_command_t ring_q[$];
+  chain_t read_word;
+  int read_bits = 0;
+  cfg_t hold_expect;                         // hold register after the last write or reset
   longint ring_cycle = 0;
   bit ring_expect = 1;                       // the coming ring edge must pass the gate
   bit ring_scan_seen = 0;
@@ -507,6 +511,10 @@ module detpost_gating_tb;
       entry.rst_n = 1'b1;
       entry.in = noise.chance(50);
     end
+    if (entry.read) begin
+      read_word[read_bits] = ring_out;
+      read_bits++;
+    end
     command = entry.shift || entry.update || entry.capture;
     taken = entry.rst_n && entry.update && !entry.capture && ring_cycle + 1 > busy_until;
     if (entry.rst_n && entry.update && !entry.capture && !taken)
@@ -540,19 +548,22 @@ module detpost_gating_tb;
       @(negedge ring_clk);
   endtask
 
-  task automatic ring_push(bit rst_n, bit shift, bit update, bit capture, bit in);
+  task automatic ring_push(bit rst_n, bit shift, bit update, bit capture, bit in, bit read = 0);
     ring_command_t entry;
     entry.rst_n = rst_n;
     entry.shift = shift;
     entry.update = update;
     entry.capture = capture;
     entry.in = in;
+    entry.read = read;
     ring_q.push_back(entry);
   endtask
 
   task automatic ring_write(cfg_t cfg, bit wait_done = 1);
     chain_t word;
-    word = {3'(rng.range(0, 7)), cfg};
+    word = cfg;
+    word[F_BUSY:F_REFUSED] = 2'(rng.range(0, 3));
+    hold_expect = cfg;
     for (int i = 0; i < 432; i++)
       ring_push(1, 1, 0, 0, word[i]);
     repeat (rng.range(0, 3))
@@ -562,17 +573,27 @@ module detpost_gating_tb;
       ring_wait();
   endtask
 
+  // capture and shift out, then compare the fields with the last write
   task automatic ring_read();
     ring_push(1, 0, 0, 1, 0);
     for (int i = 0; i < 432; i++)
-      ring_push(1, 1, 0, 0, rng.chance(50));
+      ring_push(1, 1, 0, 0, rng.chance(50), 1);
+    read_bits = 0;
     ring_wait();
+    if (read_bits != 432)
+      fail($sformatf("read-back took %0d bits", read_bits));
+    if (read_word[428:0] !== hold_expect[428:0])
+      fail($sformatf("hold register read back as %h, expected %h", read_word[428:0], hold_expect[428:0]));
+    if (read_word[F_ANY_CLASS] !== hold_expect[F_ANY_CLASS])
+      fail($sformatf("nms_any_class read back as %b, expected %b", read_word[F_ANY_CLASS], hold_expect[F_ANY_CLASS]));
   endtask
 
+  // only while idle, so that req is low and the hold register resets
   task automatic ring_reset(int length);
     for (int i = 0; i < length; i++)
       ring_push(0, rng.chance(50), rng.chance(30), rng.chance(30), rng.chance(50));
     ring_wait();
+    hold_expect = cfg_default();
   endtask
 
   task automatic core_reset(int length);
@@ -702,6 +723,7 @@ module detpost_gating_tb;
     step("no candidates");
     cfg = small_cfg(12, 6, 6, 4, 3, 2);
     cfg = set_topk(cfg, 0);
+    cfg = set_any_class(cfg, 1);
     ring_write(cfg);
     ring_read();
     run_frame(busy_scene(cfg, 200, 2));
@@ -722,7 +744,10 @@ module detpost_gating_tb;
       step($sformatf("frame %0d", f));
       ready_mode = f % 3;
       cfg = random_cfg(rng, 800);
+      cfg = set_any_class(cfg, f % 2 == 1);
       ring_write(cfg);
+      if (f < 2)
+        ring_read();
       if (rng.chance(50))
         push_frame(busy_scene(cfg, rng.range(5, 300), rng.range(0, 4)), 20, 6);
       else
@@ -755,6 +780,7 @@ module detpost_gating_tb;
     step("reset in a frame");
     cfg = small_cfg(24, 12, 12, 6, 6, 3);
     cfg = set_topk(cfg, 200);
+    cfg = set_any_class(cfg, 1);
     ring_write(cfg);
     frame = busy_scene(cfg, 150, 4);
     push_frame(frame, 0, 0);
@@ -774,7 +800,9 @@ module detpost_gating_tb;
 
     step("ring reset");
     ring_reset(rng.range(1, 6));
+    ring_read();
     ring_write(cfg);
+    ring_read();
     idle_gap(200);
 
     step("scan enable");
diff --git a/tb/detpost_ref_pkg.sv b/tb/detpost_ref_pkg.sv
index e89af37..7f3d193 100644
--- a/tb/detpost_ref_pkg.sv
+++ b/tb/detpost_ref_pkg.sv
@@ -2,7 +2,7 @@
 
 package detpost_ref_pkg;
 
-  typedef logic [428:0] cfg_t;
+  typedef logic [431:0] cfg_t;           // chain layout, status bits 429 and 430 zero
   typedef logic [431:0] chain_t;
   typedef logic [128:0] out_t;           // {det_last, det_data}
 
@@ -20,6 +20,9 @@ package detpost_ref_pkg;
   localparam int F_IMG_H = 398;
   localparam int F_TOPK = 410;
   localparam int F_IOU_THR = 421;
+  localparam int F_REFUSED = 429;
+  localparam int F_BUSY = 430;
+  localparam int F_ANY_CLASS = 431;
 
   localparam int MAX_STORED = 4096;
   localparam int MAX_CAND = 1024;
@@ -79,6 +82,10 @@ package detpost_ref_pkg;
     return int'(cfg[F_IOU_THR +: 8]);
   endfunction
 
+  function automatic bit any_class(cfg_t cfg);
+    return cfg[F_ANY_CLASS];
+  endfunction
+
   function automatic int level_anchors(cfg_t cfg, int l);
     return 3 * grid_w(cfg, l) * grid_h(cfg, l);
   endfunction
@@ -122,6 +129,21 @@ package detpost_ref_pkg;
     return set_field(cfg, F_IMG_H, 12, h);
   endfunction
 
+  function automatic cfg_t set_any_class(cfg_t cfg, bit value);
+    cfg[F_ANY_CLASS] = value;
+    return cfg;
+  endfunction
+
+  // RING WORDS
+  // the chain as ring_capture loads it from a hold register holding cfg
+  function automatic chain_t captured(cfg_t cfg, bit busy, bit refused);
+    chain_t word;
+    word = cfg;
+    word[F_BUSY] = busy;
+    word[F_REFUSED] = refused;
+    return word;
+  endfunction
+
   // RESET VALUES
   function automatic cfg_t cfg_default();
     cfg_t cfg;
@@ -314,10 +336,10 @@ package detpost_ref_pkg;
     return b;
   endfunction
 
-  function automatic bit suppresses(box_t kept, box_t cand);
+  function automatic bit suppresses(box_t kept, box_t cand, bit across);
     longint w;
     longint h;
-    if (kept.cls != cand.cls)
+    if (!across && kept.cls != cand.cls)
       return 0;
     w = longint'(kept.x2 < cand.x2 ? kept.x2 : cand.x2) - longint'(kept.x1 > cand.x1 ? kept.x1 : cand.x1);
     h = longint'(kept.y2 < cand.y2 ? kept.y2 : cand.y2) - longint'(kept.y1 > cand.y1 ? kept.y1 : cand.y1);
@@ -516,7 +538,7 @@ package detpost_ref_pkg;
         last_examined++;
         hit = -1;
         foreach (kept[j])
-          if (suppresses(kept[j], b)) begin
+          if (suppresses(kept[j], b, any_class(active))) begin
             hit = j;
             break;
           end
diff --git a/tb/detpost_tb.sv b/tb/detpost_tb.sv
index 7de581d..55a3b1e 100644
--- a/tb/detpost_tb.sv
+++ b/tb/detpost_tb.sv
@@ -78,9 +78,18 @@ module detpost_tb;
     logic ring_update;
     logic ring_capture;
 
+    // one box of a directed frame
+    typedef struct {
+      int cls;
+      int x;                               // centre in pixels
+      int y;
+    } box_spec_t;
+
     // RUN SETTINGS
     string test_name;
     int unsigned seed;
+    string cases_dir;                      // folder of the directed cases, ending in /
+    int workload_any_class;                // nms_any_class of the workload frame
     real period_ns;
     real core_high_ns;
     real core_low_ns;
@@ -131,6 +140,7 @@ module detpost_tb;
     longint records_taken;
     int frame_records;                     // records of the frame now leaving
     int frames_out;
+    logic [127:0] last_summary;            // summary record as it left the design
     out_t case_q[$];
     bit case_active;
 
@@ -162,6 +172,12 @@ module detpost_tb;
       errors = 0;
       if (!$value$plusargs("max_errors=%d", max_errors))
         max_errors = 10;
+      if (!$value$plusargs("cases_dir=%s", cases_dir))
+        cases_dir = "tests/cases/";
+      if (cases_dir.len() > 0 && cases_dir[cases_dir.len() - 1] != "/")
+        cases_dir = {cases_dir, "/"};
+      if (!$value$plusargs("any_class=%d", workload_any_class))
+        workload_any_class = 0;
       step_name = "start";
       started = 0;
       quiet_inputs = 0;
@@ -191,6 +207,7 @@ module detpost_tb;
       records_taken = 0;
       frame_records = 0;
       frames_out = 0;
+      last_summary = '0;
       case_active = 0;
       measure = 0;
       first_record_cycle = 0;
@@ -342,6 +359,7 @@ module detpost_tb;
       if (record[128]) begin
         frames_out++;
         frame_records = 0;
+        last_summary = record[127:0];
       end
       if (model.expected.size() == 0) begin
         fail($sformatf("unexpected %s: %s", where, describe(record)));
@@ -621,7 +639,8 @@ module detpost_tb;
     task ring_load(cfg_t cfg, input bit open_reset = 0, input int length = 432);
       chain_t word;
       chain_t unused;
-      word = {3'(rng.range(0, 7)), cfg};
+      word = cfg;
+      word[F_BUSY:F_REFUSED] = 2'(rng.range(0, 3));
       if (length < 432) begin
         for (int i = 0; i < length; i++) begin
           @(negedge pins.ring_clk);
@@ -660,10 +679,12 @@ module detpost_tb;
     task ring_check(bit busy, bit refused);
       chain_t value;
       ring_read(value);
-      if (value[428:0] !== hold_model)
-        fail($sformatf("hold register read back as %h, expected %h", value[428:0], hold_model));
-      if (value[431:429] !== {1'b0, busy, refused})
-        fail($sformatf("status read back as %b, expected %b", value[431:429], {1'b0, busy, refused}));
+      if (value[428:0] !== hold_model[428:0])
+        fail($sformatf("hold register read back as %h, expected %h", value[428:0], hold_model[428:0]));
+      if (value[F_ANY_CLASS] !== hold_model[F_ANY_CLASS])
+        fail($sformatf("nms_any_class read back as %b, expected %b", value[F_ANY_CLASS], hold_model[F_ANY_CLASS]));
+      if (value[F_BUSY:F_REFUSED] !== {busy, refused})
+        fail($sformatf("status read back as %b, expected %b", value[F_BUSY:F_REFUSED], {busy, refused}));
     endtask
 
     task ring_reset(int length);
@@ -807,12 +828,14 @@ module detpost_tb;
       scene frame;
       real idle_end;
       int first_to_summary;
+      int excess;
 
       cfg = cfg_default();
       for (int c = 0; c < 8; c++)
         cfg = set_thr(cfg, c, 4 * c - 12);
       cfg = set_topk(cfg, 1024);
       cfg = set_iou_thr(cfg, 'h40);
+      cfg = set_any_class(cfg, workload_any_class != 0);
       ring_write(cfg);
       ring_check(0, 0);
 
@@ -857,6 +880,17 @@ module detpost_tb;
         fail("records outstanding after the idle gap");
 
       first_to_summary = int'(summary_cycle - first_detection_cycle);
+
+      // The figures are those of the class-aware frame. Across classes the
+      // frame is only held to the NMS rate.
+      if (any_class(cfg)) begin
+        excess = first_to_summary - DECISION_CYCLES - model.last_rate_cycles;
+        $display("  workload across classes: topk_cycles %0d nms_excess_cycles %0d busy_end_ns %0d",
+                 first_record_cycle - eof_cycle, excess, longint'($ceil(summary_time_ns)));
+        if (excess > 0)
+          fail($sformatf("workload across classes is %0d cycles over the NMS rate", excess));
+        return;
+      end
       $display("FIGURE sort_width %0d", SORT_WIDTH);
       $display("FIGURE survivors %0d", model.last_stored);
       $display("FIGURE ingress_stall_cycles %0d", stall_cycles);
@@ -904,6 +938,7 @@ module detpost_tb;
         int gap_max;
         step($sformatf("random frame %0d", f));
         cfg = random_cfg(rng, 12000);
+        cfg = set_any_class(cfg, rng.chance(50));
         ring_write(cfg);
         if (rng.chance(30))
           ring_check(0, 0);
@@ -945,7 +980,8 @@ module detpost_tb;
             core_cycles(rng.range(1, 3000));
         end
         hold_valid_idle = 0;
-        report_frame($sformatf("frame %0d K %0d iou_thr %0d", f, topk(cfg), iou_thr(cfg)));
+        report_frame($sformatf("frame %0d K %0d iou_thr %0d any_class %0d", f, topk(cfg), iou_thr(cfg),
+                               any_class(cfg)));
       end
       wait_frame_done();
     endtask
@@ -1138,7 +1174,7 @@ module detpost_tb;
       // refused update: update, shift one bit, update again inside the transfer
       step("refused update");
       first = with_thresholds(small_cfg(9, 5, 4, 3, 2, 1), -10, 30);
-      word = {3'b000, first};
+      word = first;
       ring_exchange(word, unused, 0);
       @(negedge pins.ring_clk);
       ring_update = 1'b1;
@@ -1163,6 +1199,7 @@ module detpost_tb;
       // busy is seen by a capture right after an update
       step("busy capture");
       second = with_thresholds(small_cfg(7, 5, 4, 2, 2, 2), -20, 20);
+      second = set_any_class(second, 1);
       ring_load(second);
       @(negedge pins.ring_clk);
       ring_update = 1'b1;
@@ -1174,7 +1211,7 @@ module detpost_tb;
       hold_model = second;
       updates++;
       ring_exchange({rng.wide(), 48'h0}, value, 0);
-      if (value !== {3'b010, second})
+      if (value !== captured(second, 1, 0))
         fail($sformatf("capture during a transfer read %h", value));
       ring_cycles(12);
       staged = second;
@@ -1183,7 +1220,9 @@ module detpost_tb;
       // priority: update wins over shift, capture over both
       step("command priority");
       third = with_thresholds(small_cfg(11, 4, 4, 3, 2, 2), -15, 25);
-      word = {3'b101, third};
+      third = set_any_class(third, 1);
+      word = third;
+      word[F_REFUSED] = 1'b1;
       ring_exchange(word, unused, 0);
       ring_command(0, 1, 1);
       hold_model = third;
@@ -1198,7 +1237,7 @@ module detpost_tb;
       ring_command(1, 1, 1);
       ring_cycles(12);
       ring_exchange({rng.wide(), 48'h0}, value, 0);
-      if (value !== {3'b000, third})
+      if (value !== captured(third, 0, 0))
         fail("capture did not win over update and shift");
       run_frame(busy_scene(third, 300, 2));
     endtask
@@ -1506,6 +1545,496 @@ module detpost_tb;
       end
     endtask
 
+    // BOX FRAMES
+    // Boxes are 8 pixels square on level 0, and a centre offset unit is 2
+    // pixels, so that an anchor can be placed anywhere within 250 pixels of
+    // its cell. Box k is anchor k with logit 110 - k, so the list is the
+    // top-k order.
+    function cfg_t box_cfg(int w, int h);
+      cfg_t cfg;
+      cfg = small_cfg(w, h, 0, 0, 0, 0);
+      for (int c = 0; c < 8; c++)
+        cfg = set_thr(cfg, c, 0);
+      cfg = set_field(cfg, F_CENTER_SCALE, 8, 64);
+      for (int a = 0; a < 3; a++) begin
+        cfg = set_field(cfg, F_ANCHOR_W + 12 * a, 12, 32);
+        cfg = set_field(cfg, F_ANCHOR_H + 12 * a, 12, 32);
+      end
+      cfg = set_image(cfg, 512, 512);
+      return cfg;
+    endfunction
+
+    function void add_box(ref box_spec_t boxes[$], input int c, int x, int y);
+      box_spec_t box;
+      box.cls = c;
+      box.x = x;
+      box.y = y;
+      boxes.push_back(box);
+    endfunction
+
+    // spots lie 16 pixels apart, so boxes on different spots never meet
+    function int spot_x(int spot);
+      return 16 + 16 * (spot % 14);
+    endfunction
+
+    function int spot_y(int spot);
+      return 16 + 16 * (spot / 14);
+    endfunction
+
+    function void add_fillers(ref box_spec_t boxes[$], input int first_spot, int count);
+      for (int i = 0; i < count; i++)
+        add_box(boxes, (first_spot + i) % 8, spot_x(first_spot + i), spot_y(first_spot + i));
+    endfunction
+
+    // A (class 0), then B, C and D (class 1). B overlaps each of the others
+    // above the threshold of 0.5 (IoU 0.6) and no other pair does (0.33 and
+    // 0.39), so the class-aware mode keeps A and B and the agnostic mode A,
+    // C and D.
+    function void add_chain(ref box_spec_t boxes[$], input int spot);
+      add_box(boxes, 0, spot_x(spot), spot_y(spot));
+      add_box(boxes, 1, spot_x(spot) + 2, spot_y(spot));
+      add_box(boxes, 1, spot_x(spot) + 4, spot_y(spot));
+      add_box(boxes, 1, spot_x(spot) + 2, spot_y(spot) + 2);
+    endfunction
+
+    function scene box_scene(cfg_t cfg, box_spec_t boxes[$]);
+      scene frame;
+      frame = new(rng, cfg);
+      frame.survive_permille = 0;
+      if (boxes.size() > 100 || boxes.size() > frame_anchors(cfg))
+        fail($sformatf("%0d boxes do not fit the frame", boxes.size()));
+      foreach (boxes[k]) begin
+        logic [95:0] lane;
+        int column;
+        int row;
+        int dx;
+        int dy;
+        column = (k / 3) % grid_w(cfg, 0);
+        row = (k / 3) / grid_w(cfg, 0);
+        dx = (boxes[k].x - 8 * column - 4) / 2;
+        dy = (boxes[k].y - 8 * row - 4) / 2;
+        if (dx < -128 || dx > 127 || dy < -128 || dy > 127 || boxes[k].x % 2 != 0 || boxes[k].y % 2 != 0)
+          fail($sformatf("box %0d at (%0d, %0d) is out of reach of anchor %0d", k, boxes[k].x, boxes[k].y, k));
+        lane = {16'h0, 8'(dy), 8'(dx), 64'h8080_8080_8080_8080};
+        lane[8 * boxes[k].cls +: 8] = 8'(110 - k);
+        frame.objects[k] = lane;
+      end
+      return frame;
+    endfunction
+
+    // the frame's count from the model and from the design's summary
+    function void check_kept(string label, int count);
+      if (model.last_detections != count)
+        fail($sformatf("%s: the model kept %0d boxes, not %0d", label, model.last_detections, count));
+      if (last_summary[15:0] !== 16'(count))
+        fail($sformatf("%s: the summary gives %0d detections, not %0d", label, last_summary[15:0], count));
+    endfunction
+
+    task run_boxes(cfg_t cfg, box_spec_t boxes[$], string label, int count);
+      ring_write(cfg);
+      run_frame(box_scene(cfg, boxes), 0, 0);
+      check_kept(label, count);
+    endtask
+
+    // A short frame at the reset configuration with two pairs of boxes of
+    // different classes (IoU 0.6), two and six candidates apart in top-k
+    // order. The class-aware mode keeps all 8 boxes.
+    function scene probe_scene();
+      scene frame;
+      cfg_t cfg;
+      int cells[8] = '{10, 30, 11, 40, 50, 60, 70, 31};
+      int classes[8] = '{0, 2, 3, 5, 1, 4, 7, 6};
+      cfg = cfg_default();
+      frame = new(rng, cfg);
+      frame.survive_permille = 0;
+      foreach (cells[k]) begin
+        logic [95:0] lane;
+        lane = {32'h0, 64'h8080_8080_8080_8080};
+        lane[8 * classes[k] +: 8] = 8'(100 - 5 * k);
+        frame.objects[3 * cells[k]] = lane;
+      end
+      return frame;
+    endfunction
+
+    task probe_classes();
+      push_frame(probe_scene(), 60, 0, 0);
+      wait_frame_done();
+      report_frame("reset configuration");
+      check_kept("reset configuration", 8);
+    endtask
+
+    // ACROSS CLASSES
+    // overlapping boxes of different classes, adjacent in top-k order and
+    // far apart, in both modes
+    task test_any_class();
+      cfg_t aware;
+      cfg_t across;
+      cfg_t cfg;
+      box_spec_t boxes[$];
+      scene frame;
+
+      aware = box_cfg(8, 4);
+      across = set_any_class(aware, 1);
+
+      // The first boxes of ten pairs, then the second boxes in the same
+      // order, so that each second box meets its first one in the kept
+      // store. Pairs 0 to 7 are of two classes, pair 8 is of one class and
+      // pair 9 overlaps below the threshold.
+      step("pairs across classes");
+      for (int i = 0; i < 10; i++)
+        add_box(boxes, i < 8 ? i : 5 - 3 * (i - 8), spot_x(i), spot_y(i));
+      for (int i = 0; i < 10; i++) begin
+        int c;
+        int dx;
+        int dy;
+        c = i < 8 ? (i + 3) % 8 : i == 8 ? 5 : 6;
+        dx = i == 9 ? 4 : i % 4 == 0 ? 2 : i % 4 == 2 ? -2 : 0;
+        dy = i == 9 ? 0 : i % 4 == 1 ? 2 : i % 4 == 3 ? -2 : 0;
+        add_box(boxes, c, spot_x(i) + dx, spot_y(i) + dy);
+      end
+      run_boxes(aware, boxes, "pairs, class-aware", 19);
+      run_boxes(across, boxes, "pairs, across classes", 11);
+
+      // Box B follows box A of another class by 1 to 4 candidates, after a
+      // few kept boxes, so that A is still undecided when B is issued.
+      step("decisions in flight");
+      for (int n = 0; n < 10; n++) begin
+        int ahead[10] = '{0, 0, 0, 0, 2, 3, 4, 5, 6, 9};
+        int distance[10] = '{1, 2, 3, 4, 2, 1, 1, 1, 2, 3};
+        boxes.delete();
+        add_fillers(boxes, 20, ahead[n]);
+        add_box(boxes, n % 8, spot_x(0), spot_y(0));
+        add_fillers(boxes, 40, distance[n] - 1);
+        add_box(boxes, (n + 5) % 8, spot_x(0) + (n % 2 == 0 ? 2 : 0), spot_y(0) + (n % 2 == 0 ? 0 : 2));
+        run_boxes(across, boxes, $sformatf("B %0d after A, %0d kept before, across classes", distance[n], ahead[n]),
+                  ahead[n] + distance[n]);
+        run_boxes(aware, boxes, $sformatf("B %0d after A, %0d kept before, class-aware", distance[n], ahead[n]),
+                  ahead[n] + distance[n] + 1);
+      end
+
+      step("boxes A to D");
+      boxes.delete();
+      add_chain(boxes, 0);
+      run_boxes(aware, boxes, "A to D, class-aware", 2);
+      run_boxes(across, boxes, "A to D, across classes", 3);
+      boxes.delete();
+      add_fillers(boxes, 1, 9);
+      add_chain(boxes, 0);
+      run_boxes(across, boxes, "A to D after 9 kept, across classes", 12);
+      run_boxes(aware, boxes, "A to D after 9 kept, class-aware", 11);
+
+      step("random frames across classes");
+      for (int f = 0; f < 3; f++) begin
+        cfg = with_thresholds(small_cfg(40, 20, 10, 8, 5, 4), -10, 30);
+        cfg = set_iou_thr(cfg, rng.range(20, 200));
+        cfg = set_any_class(cfg, 1);
+        ring_write(cfg);
+        ready_mode = f;
+        ready_percent = 60;
+        frame = busy_scene(cfg, 200, 12);
+        run_frame(frame);
+        report_frame($sformatf("random frame %0d across classes", f));
+      end
+      ready_mode = 0;
+
+      // Every cell holds three equal boxes of random classes, so that the
+      // agnostic mode keeps one box a cell and stops at 256 of 384 cells.
+      step("256 kept across classes");
+      cfg = set_any_class(box_cfg(24, 16), 1);
+      ring_write(cfg);
+      frame = new(rng, cfg);
+      frame.survive_permille = 0;
+      for (int n = 0; n < frame_anchors(cfg); n++) begin
+        logic [95:0] lane;
+        int c;
+        c = rng.range(0, 7);
+        lane = {32'h0, 64'h8080_8080_8080_8080};
+        lane[8 * c +: 8] = 8'(rng.range(10, 120));
+        frame.objects[n] = lane;
+      end
+      run_frame(frame, 0, 0);
+      report_frame("256 kept across classes");
+      check_kept("256 kept across classes", MAX_KEPT);
+      if (model.last_examined <= MAX_KEPT || model.last_examined >= model.last_candidates)
+        fail("the 256-kept frame has no suppression before the cap or no candidate after it");
+
+      step("K zero across classes");
+      boxes.delete();
+      add_chain(boxes, 0);
+      add_fillers(boxes, 1, 4);
+      cfg = set_topk(across, 0);
+      run_boxes(cfg, boxes, "K zero across classes", 0);
+      if (last_summary[111:96] !== 16'd0 || model.last_stored != 8)
+        fail("K zero frame does not have 8 survivors and no candidates");
+
+      step("zero survivors across classes");
+      cfg = set_any_class(with_thresholds(small_cfg(13, 7, 5, 3, 3, 1), -10, 30), 1);
+      ring_write(cfg);
+      run_frame(busy_scene(cfg, 0, 0));
+      check_kept("zero survivors across classes", 0);
+      if (model.last_stored != 0)
+        fail("zero-survivor frame has survivors in the model");
+    endtask
+
+    // nms_any_class through the ring: staging, activation at the frame start
+    // and both resets
+    task test_any_class_ring();
+      cfg_t aware;
+      cfg_t across;
+      cfg_t big;
+      chain_t value;
+      box_spec_t boxes[$];
+      box_spec_t crowded[$];
+
+      aware = box_cfg(8, 4);
+      across = set_any_class(aware, 1);
+      add_chain(boxes, 0);
+
+      step("field read-back");
+      for (int i = 0; i < 4; i++) begin
+        ring_write(i % 2 == 0 ? across : aware);
+        ring_check(0, 0);
+      end
+
+      // idle updates decide the next frame, after a long gap
+      step("update while idle");
+      run_boxes(across, boxes, "idle update to across classes", 3);
+      ring_write(aware);
+      #2000.0;
+      run_frame(box_scene(aware, boxes), 0, 0);
+      check_kept("idle update to class-aware", 2);
+      ring_write(across);
+      #2000.0;
+      run_frame(box_scene(across, boxes), 0, 0);
+      check_kept("second idle update to across classes", 3);
+
+      // The update lands while beats are still taken. The frame keeps its
+      // active copy, and the next frame takes the new one.
+      step("update during ingress");
+      big = box_cfg(48, 24);
+      for (int i = 0; i < 2; i++) begin
+        cfg_t first;
+        cfg_t second;
+        first = set_any_class(big, i == 1);
+        second = set_any_class(big, i == 0);
+        ring_write(first);
+        ring_load(second);
+        push_frame(box_scene(first, boxes), frame_beats(big), 0, 0);
+        while (beat_q.size() > frame_beats(big) / 2)
+          @(negedge pins.core_clk);
+        ring_commit(second);
+        ring_cycles(12);
+        if (!model.open)
+          fail("the frame ended before the transfer did");
+        wait_frame_done();
+        staged = second;
+        check_kept("update during ingress, the frame's own copy", i == 0 ? 2 : 3);
+        run_frame(box_scene(second, boxes), 0, 0);
+        check_kept("frame after the update", i == 0 ? 3 : 2);
+      end
+
+      // The update lands while det_ready stalls the first records, so the
+      // boxes A to D at the end of the frame are decided after it.
+      step("update during output");
+      add_fillers(crowded, 20, 40);
+      add_chain(crowded, 0);
+      for (int i = 0; i < 2; i++) begin
+        cfg_t first;
+        cfg_t second;
+        first = set_any_class(aware, i == 1);
+        second = set_any_class(aware, i == 0);
+        ring_write(first);
+        ring_load(second);
+        ready_mode = 1;
+        ready_percent = 30;
+        push_frame(box_scene(first, crowded), frame_beats(first), 0, 0);
+        wait_beats();
+        wait_records(1);
+        ready_mode = 2;
+        stall_left = 4000;
+        ready_percent = 60;
+        ring_commit(second);
+        ring_cycles(12);
+        if (model.expected.size() < 20)
+          fail("the frame's last decisions were made before the transfer");
+        wait_frame_done();
+        ready_mode = 0;
+        staged = second;
+        check_kept("update during output, the frame's own copy", i == 0 ? 42 : 43);
+        run_frame(box_scene(second, crowded), 0, 0);
+        check_kept("frame after the update", i == 0 ? 43 : 42);
+      end
+
+      // capture on the edge after the update, with the transfer under way
+      step("capture in a transfer");
+      ring_write(aware);
+      ring_load(across);
+      @(negedge pins.ring_clk);
+      ring_update = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_update = 1'b0;
+      ring_capture = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_idle();
+      hold_model = across;
+      updates++;
+      ring_exchange({rng.wide(), 48'h0}, value, 0);
+      if (value !== captured(across, 1, 0))
+        fail($sformatf("capture during a transfer read %h, expected %h", value, captured(across, 1, 0)));
+      ring_cycles(12);
+      staged = across;
+      run_frame(box_scene(across, boxes), 0, 0);
+      check_kept("after a capture in a transfer", 3);
+
+      // the second update is refused, or it would load the 1 shifted into bit 431
+      step("refused update");
+      ring_load(aware);
+      @(negedge pins.ring_clk);
+      ring_update = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_update = 1'b0;
+      ring_shift = 1'b1;
+      ring_in = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_shift = 1'b0;
+      ring_update = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_idle();
+      hold_model = aware;
+      refused_model = 1;
+      updates += 2;
+      ring_cycles(12);
+      staged = aware;
+      ring_check(0, 1);
+      run_frame(box_scene(aware, boxes), 0, 0);
+      check_kept("after a refused update", 2);
+
+      // A ring reset alone clears the hold register's field but neither the
+      // staging nor the active copy.
+      step("ring reset idle");
+      ring_write(across);
+      ring_reset(rng.range(1, 4));
+      ring_release();
+      ring_cycles(2);
+      ring_check(0, 0);
+      run_frame(box_scene(across, boxes), 0, 0);
+      check_kept("after a ring reset", 3);
+
+      // a one-cycle ring reset on the edge after an update finds req high and
+      // leaves the field in the hold register
+      step("one-cycle ring reset in a transfer");
+      ring_load(across);
+      @(negedge pins.ring_clk);
+      ring_update = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_update = 1'b0;
+      ring_rst_n = 1'b0;
+      @(negedge pins.ring_clk);
+      ring_release();
+      hold_model = across;
+      refused_model = 0;
+      updates++;
+      ring_cycles(12);
+      ring_check(0, 0);
+
+      // with two reset edges the second finds req low and clears the field
+      step("two-cycle ring reset in a transfer");
+      ring_load(across);
+      @(negedge pins.ring_clk);
+      ring_update = 1'b1;
+      @(negedge pins.ring_clk);
+      ring_update = 1'b0;
+      ring_rst_n = 1'b0;
+      updates++;
+      ring_reset(1);
+      ring_release();
+      ring_cycles(12);
+      ring_check(0, 0);
+      ring_write(across);
+      run_frame(box_scene(across, boxes), 0, 0);
+      check_kept("after ring resets in transfers", 3);
+
+      // A core reset in the middle of a frame across classes returns the
+      // staging copy to class-aware.
+      step("core reset in ingress");
+      ring_write(set_any_class(big, 1));
+      push_frame(box_scene(set_any_class(big, 1), boxes), frame_beats(big), 0, 0);
+      while (beat_q.size() > frame_beats(big) / 2)
+        @(negedge pins.core_clk);
+      hold_valid_idle = 1;
+      core_reset_fall();
+      core_cycles(rng.range(6, 30));
+      core_reset_rise();
+      wait_beats();
+      hold_valid_idle = 0;
+      probe_classes();
+
+      step("core reset in output");
+      ring_write(across);
+      ready_mode = 1;
+      ready_percent = 50;
+      push_frame(box_scene(across, crowded), frame_beats(across), 0, 0);
+      wait_records(3);
+      core_cycles(rng.range(0, 40));
+      core_reset(rng.range(6, 20));
+      wait_ready_back();
+      ready_mode = 0;
+      probe_classes();
+      ring_check(0, 0);
+
+      // an update made during a core reset completes after it
+      step("pending transfer");
+      ring_write(aware);
+      core_reset_fall();
+      core_cycles(6);
+      ring_load(across);
+      ring_commit(across);
+      ring_cycles(12);
+      ring_check(1, 0);
+      core_reset_rise();
+      ring_cycles(12);
+      staged = across;
+      ring_check(0, 0);
+      run_frame(box_scene(across, boxes), 0, 0);
+      check_kept("after a pending transfer", 3);
+
+      // ring commands from the first edge after a ring reset, and a frame
+      // right behind the reset, which keeps the staging copy
+      step("first cycles after a ring reset");
+      ring_write(aware);
+      ring_reset(2);
+      ring_load(across, 1);
+      ring_commit(across);
+      ring_cycles(12);
+      staged = across;
+      ring_check(0, 0);
+      ring_reset(3);
+      ring_release();
+      push_frame(box_scene(across, boxes), frame_beats(across), 0, 0);
+      wait_frame_done();
+      check_kept("frame after a ring reset", 3);
+
+      // a sof beat on the first edge with npu_ready high, then an update on
+      // the first ring edge after a core reset
+      step("first cycles after a core reset");
+      core_reset_fall();
+      core_cycles(8);
+      push_frame(probe_scene(), 60, 0, 0);
+      core_reset_rise();
+      wait_frame_done();
+      check_kept("frame on the first edge after a core reset", 8);
+      core_reset_fall();
+      ring_load(across);
+      core_cycles(8);
+      core_reset_rise();
+      ring_commit(across);
+      ring_cycles(12);
+      staged = across;
+      ring_check(0, 0);
+      run_frame(box_scene(across, boxes), 0, 0);
+      check_kept("update on the first ring edge after a core reset", 3);
+    endtask
+
     // one hexadecimal word a line, up to the first line of zeros
     task read_hex(string path, ref logic [431:0] words[$]);
       int handle;
@@ -1536,13 +2065,14 @@ module detpost_tb;
       int count;
 
       step({"case ", name});
-      path = {"tests/cases/", name};
+      path = {cases_dir, name};
       read_hex({path, ".cfg.hex"}, words);
       if (words.size() != 1) begin
         fail($sformatf("case %s has no configuration", name));
         return;
       end
-      cfg = words[0][428:0];
+      cfg = words[0];
+      cfg[F_BUSY:F_REFUSED] = 2'b00;
       ring_load(cfg);
       ring_commit(cfg);
       ring_cycles(12);
@@ -1575,11 +2105,14 @@ module detpost_tb;
       $display("  case %s: %0d beats", name, count);
     endtask
 
-    // R1 (kept256), R2 (zero_survivors), R3 and R4 (first_beat)
+    // R1 (kept256), R2 (zero_survivors), R3 and R4 (first_beat), and
+    // suppression across classes
     task test_cases();
       string names[$] = '{"ties", "clamp", "scales_zero", "zero_survivors", "topk_zero", "kept256",
                           "errors_short", "errors_long", "errors_sof", "overflow", "first_beat",
-                          "nms_boundary"};
+                          "nms_boundary", "any_class_pairs", "class_aware_pairs", "any_class_e2",
+                          "class_aware_e2", "any_class_hazard", "class_aware_hazard", "any_class_kept256",
+                          "any_class_topk_zero", "any_class_zero_survivors"};
       ready_mode = 1;
       ready_percent = 70;
       foreach (names[i])
@@ -1639,6 +2172,8 @@ module detpost_tb;
         "resets": test_resets();
         "errors": test_errors();
         "cases": test_cases();
+        "any_class": test_any_class();
+        "any_class_ring": test_any_class_ring();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 

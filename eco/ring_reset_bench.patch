--- a/tb/detpost_tb.sv
+++ b/tb/detpost_tb.sv
@@ -2035,6 +2035,177 @@
       check_kept("update on the first ring edge after a core reset", 3);
     endtask
 
+    // CORE RESET IN A TRANSFER
+    // box frame of 8 boxes, the logit scale and the mode changing from trial to trial
+    function cfg_t trial_cfg(int trial);
+      cfg_t cfg;
+      cfg = box_cfg(8, 4);
+      cfg = set_field(cfg, F_LOGIT_SCALE, 12, 3 + trial % 8);
+      return set_any_class(cfg, trial % 2 == 1);
+    endfunction
+
+    function void predict(frame_model scratch, logic [383:0] data[$], cfg_t cfg, output out_t records[$]);
+      foreach (data[b])
+        void'(scratch.accept(data[b], b == 0, b == data.size() - 1, cfg));
+      records = scratch.expected;
+      scratch.flush();
+    endfunction
+
+    // The update's ring edge comes 15 ns after the first ring negedge here,
+    // and core_rst_n falls about offset ns after it. The start is returned as
+    // measured at the port, relative to that edge.
+    task update_in_reset(cfg_t cfg, real offset, real length, output real start);
+      real target;
+      real update_edge;
+      real fall;
+      @(negedge pins.ring_clk);
+      target = $realtime + 15.0 + offset;
+      fork
+        begin
+          @(negedge pins.ring_clk);
+          ring_update = 1'b1;
+          ring_shift = rng.chance(50);
+          ring_in = rng.chance(50);
+          @(posedge pins.ring_clk);
+          update_edge = $realtime;
+          @(negedge pins.ring_clk);
+          ring_idle();
+        end
+        begin
+          #(target - $realtime);
+          core_rst_n = 1'b0;
+          staged = cfg_default();
+          @(negedge pins.core_rst_n);
+          fall = $realtime;
+          #(length);
+          core_reset_rise();
+        end
+      join
+      start = fall - update_edge;
+      hold_model = cfg;
+      updates++;
+      wait_ready_back();
+    endtask
+
+    // The frame runs with det_ready low until the egress holds its first
+    // record. That record tells whether the staging copy held cfg or the
+    // reset values, and the model then checks the frame against that one.
+    task run_told_frame(frame_model scratch, scene frame, cfg_t cfg, output int taken);
+      logic [383:0] data[$];
+      out_t ring_records[$];
+      out_t reset_records[$];
+      logic [128:0] record;
+      longint limit;
+
+      for (int b = 0; b < frame_beats(cfg); b++)
+        data.push_back(frame.beat_data(b));
+      predict(scratch, data, cfg, ring_records);
+      predict(scratch, data, cfg_default(), reset_records);
+      if (ring_records[0] === reset_records[0])
+        fail("the first record does not tell the configurations apart");
+
+      staged = cfg;
+      ready_mode = 2;
+      stall_left = 1000000;
+      foreach (data[b]) begin
+        beat_t beat;
+        beat.data = data[b];
+        beat.sof = b == 0;
+        beat.eof = b == data.size() - 1;
+        beat.gap = 0;
+        beat_q.push_back(beat);
+      end
+      wait_beats();
+      limit = cycle + 20000;
+      while (!held) begin
+        @(negedge pins.core_clk);
+        if (cycle > limit) begin
+          fail("no record after the frame");
+          $finish;
+        end
+      end
+
+      record = held_record;
+      taken = -1;
+      if (record === ring_records[0]) begin
+        taken = 0;
+      end else if (record === reset_records[0]) begin
+        taken = 1;
+        staged = cfg_default();
+        model.expected = reset_records;
+      end
+      stall_left = 0;
+      ready_mode = 0;
+      wait_frame_done();
+    endtask
+
+    // Core resets of 50 ns and 1 us from 6 ns before the update's ring edge
+    // to 40 ns after it, in ascending order, each followed by a frame and a
+    // capture. The capture is read out by the next trial's shift.
+    task test_reset_update();
+      real lengths[2] = '{50.0, 1000.0};
+      string outcomes[2] = '{"the ring's values", "the reset values"};
+      real complete_ns;
+      frame_model scratch;
+      box_spec_t boxes[$];
+      cfg_t previous;
+      chain_t word;
+      chain_t value;
+      int trial;
+
+      // req falls on the third ring edge after the update, and a reset that
+      // begins within 5 ns of that edge may leave either configuration.
+      complete_ns = 30.0;
+      scratch = new();
+      add_chain(boxes, 0);
+      add_fillers(boxes, 1, 4);
+      previous = cfg_default();
+      trial = 0;
+
+      foreach (lengths[i])
+        for (int offset = -6; offset <= 40; offset += 2) begin
+          cfg_t cfg;
+          real start;
+          int expected;
+          int taken;
+          cfg = trial_cfg(trial);
+          step($sformatf("%0d ns reset at %0d ns", int'(lengths[i]), offset));
+
+          word = cfg;
+          word[F_BUSY:F_REFUSED] = 2'(rng.range(0, 3));
+          ring_exchange(word, value, 0);
+          if (trial > 0 && value !== captured(previous, 0, 0))
+            fail($sformatf("capture read %h, expected %h", value, captured(previous, 0, 0)));
+
+          update_in_reset(cfg, real'(offset), lengths[i], start);
+          ring_cycles(12);
+          if (start < complete_ns - 5.0)
+            expected = 0;
+          else if (start > complete_ns + 5.0)
+            expected = 1;
+          else
+            expected = -1;
+
+          run_told_frame(scratch, box_scene(cfg, boxes), cfg, taken);
+          if (taken < 0)
+            fail($sformatf("reset from %0.2f ns: the first record matches neither configuration", start));
+          else if (expected >= 0 && taken != expected)
+            fail($sformatf("reset from %0.2f ns after the update edge left %s in the staging copy, not %s",
+                           start, outcomes[taken], outcomes[expected]));
+          else
+            $display("    reset from %0.2f ns: %s", start, outcomes[taken]);
+
+          ring_command(1, rng.chance(50), rng.chance(50));
+          refused_model = 0;
+          previous = cfg;
+          trial++;
+        end
+
+      ring_exchange({rng.wide(), 48'h0}, value, 0);
+      if (value !== captured(previous, 0, 0))
+        fail($sformatf("capture read %h, expected %h", value, captured(previous, 0, 0)));
+    endtask
+
     // one hexadecimal word a line, up to the first line of zeros
     task read_hex(string path, ref logic [431:0] words[$]);
       int handle;
@@ -2169,11 +2340,16 @@
         "random": test_random();
         "backpressure": test_backpressure();
         "config": test_config();
-        "resets": test_resets();
+        "resets": begin
+          test_resets();
+          if ($test$plusargs("reset_update"))
+            test_reset_update();
+        end
         "errors": test_errors();
         "cases": test_cases();
         "any_class": test_any_class();
         "any_class_ring": test_any_class_ring();
+        "reset_update": test_reset_update();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 

`timescale 1ns / 1ps

interface detpost_pins;
  logic core_clk;
  logic core_rst_n;
  logic npu_valid;
  logic npu_ready;
  logic npu_sof;
  logic npu_eof;
  logic [383:0] npu_data;
  logic det_valid;
  logic det_ready;
  logic det_last;
  logic [127:0] det_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  logic ring_out;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
endinterface

module detpost_tb;

  import detpost_ref_pkg::*;
  import detpost_stim_pkg::*;

  localparam int SORT_WIDTH = 16;        // width of the design this bench measures
  localparam int DECISION_CYCLES = 10;   // NMS decision bound after issue

  detpost_pins pins ();

  detpost dut (
    .core_clk(pins.core_clk),
    .core_rst_n(pins.core_rst_n),
    .npu_valid(pins.npu_valid),
    .npu_ready(pins.npu_ready),
    .npu_sof(pins.npu_sof),
    .npu_eof(pins.npu_eof),
    .npu_data(pins.npu_data),
    .det_valid(pins.det_valid),
    .det_ready(pins.det_ready),
    .det_last(pins.det_last),
    .det_data(pins.det_data),
    .ring_clk(pins.ring_clk),
    .ring_rst_n(pins.ring_rst_n),
    .ring_in(pins.ring_in),
    .ring_shift(pins.ring_shift),
    .ring_update(pins.ring_update),
    .ring_capture(pins.ring_capture),
    .ring_out(pins.ring_out),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  // The bench lives in a class so that the simulator compiles each task once
  // instead of inlining it at every call.
  class bench;

    virtual detpost_pins pins;

    // inputs of the design, copied to the ports by the module
    logic core_rst_n;
    logic core_rst_port;                   // core_rst_n as applied to the port
    logic npu_valid;
    logic npu_sof;
    logic npu_eof;
    logic [383:0] npu_data;
    logic det_ready;
    logic ring_rst_n;
    logic ring_in;
    logic ring_shift;
    logic ring_update;
    logic ring_capture;

    // RUN SETTINGS
    string test_name;
    int unsigned seed;
    real period_ns;
    real core_high_ns;
    real core_low_ns;
    real watchdog_us;
    prng rng;
    prng noise;                            // per-cycle choices, apart from the stimulus
    frame_model model;

    // BENCH STATE
    int errors;
    int max_errors;
    string step_name;
    bit started;
    bit quiet_inputs;                      // hold idle inputs still (power windows)
    longint cycle;                         // core_clk rising edges so far
    longint reset_change_cycle;
    bit released;                          // the first core reset has ended
    bit after_reset;
    bit ready_back;
    bit reset_flushed;
    bit model_blocked;                     // beats belong to a frame the reset drops
    cfg_t staged;                          // content of the staging copy
    cfg_t hold_model;
    bit refused_model;
    int updates;

    // ingress driver
    beat_t beat_q[$];
    beat_t current;
    bit driving;
    int gap_left;
    bit hold_valid_idle;                   // keep npu_valid high between beats
    bit eof_seen;
    longint eof_cycle;
    longint eof_cycles[$];                 // eof edges of frames whose summary is still due
    longint ready_high_cycle;              // last edge after which npu_ready was high
    longint ready_due;
    longint stall_cycles;
    longint beats_accepted;

    // egress consumer
    int ready_mode;                        // 0 high, 1 random, 2 random with long stalls
    int ready_percent;
    int stall_left;
    bit held;
    logic [128:0] held_record;
    longint record_seen_cycle;
    longint records_taken;
    int frame_records;                     // records of the frame now leaving
    int frames_out;
    out_t case_q[$];
    bit case_active;

    // workload figures
    bit measure;
    longint first_record_cycle;
    longint first_detection_cycle;
    longint summary_cycle;
    real summary_time_ns;
    bit first_record_pending;

    // NMS rate of frames that leave with det_ready high throughout
    bit rate_open;
    bit rate_ready;
    longint rate_first_cycle;
    int rate_frames;
    int rate_worst;

    function new(virtual detpost_pins bench_pins, real period, string name, int unsigned run_seed);
      pins = bench_pins;
      period_ns = period;
      core_high_ns = $floor(period_ns * 500.0) / 1000.0;
      core_low_ns = period_ns - core_high_ns;
      test_name = name;
      seed = run_seed;
      rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
      noise = new(longint'(seed) * 7919 + 5);
      model = new();
      errors = 0;
      if (!$value$plusargs("max_errors=%d", max_errors))
        max_errors = 10;
      step_name = "start";
      started = 0;
      quiet_inputs = 0;
      cycle = 0;
      reset_change_cycle = 0;
      released = 0;
      after_reset = 0;
      ready_back = 0;
      reset_flushed = 0;
      model_blocked = 1;
      updates = 0;
      driving = 0;
      gap_left = 0;
      hold_valid_idle = 0;
      eof_seen = 0;
      eof_cycle = 0;
      ready_high_cycle = 0;
      ready_due = 0;
      stall_cycles = 0;
      beats_accepted = 0;
      ready_mode = 0;
      ready_percent = 100;
      stall_left = 0;
      held = 0;
      held_record = '0;
      record_seen_cycle = 0;
      records_taken = 0;
      frame_records = 0;
      frames_out = 0;
      case_active = 0;
      measure = 0;
      first_record_cycle = 0;
      first_detection_cycle = 0;
      summary_cycle = 0;
      summary_time_ns = 0.0;
      first_record_pending = 0;
      rate_open = 0;
      rate_ready = 0;
      rate_first_cycle = 0;
      rate_frames = 0;
      rate_worst = -1000000;

      core_rst_n = 1'b0;
      core_rst_port = 1'b0;
      ring_rst_n = 1'b0;
      npu_valid = 1'b0;
      npu_sof = 1'b0;
      npu_eof = 1'b0;
      npu_data = '0;
      det_ready = 1'b0;
      ring_in = 1'b0;
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_capture = 1'b0;
    endfunction

    function void core_step();
      cycle++;
      apply_reset();
      if (!started)
        return;
      check_reset_window();
      check_ready_rise();
      egress_step();
      ingress_step();
    endfunction

    task wait_ready_back();
      while (ready_back !== 1'b1)
        @(negedge pins.core_clk);
    endtask

    // REPORTING
    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns, cycle %0d, step %s: %s", $realtime, cycle, step_name, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function void step(string name);
      step_name = name;
      $display("  step %s at %0.1f ns", name, $realtime);
    endfunction

    function string describe(logic [128:0] record);
      if (record[128])
        return $sformatf("summary det %0d surv %0d drop %0d flags %b cand %0d first %b type %b raw %h",
                         record[15:0], record[31:16], record[51:32], record[67:64], record[111:96],
                         record[125], record[127:126], record[127:0]);
      return $sformatf("det x1 %0d y1 %0d x2 %0d y2 %0d score %0d class %0d pos %h ptr %0d first %b type %b raw %h",
                       record[15:0], record[31:16], record[47:32], record[63:48], record[78:64],
                       record[82:80], record[104:84], record[116:105], record[125], record[127:126],
                       record[127:0]);
    endfunction

    // CORE RESET WINDOW
    function void flush_for_reset();
      if (frame_records != 0)
        frames_out++;
      frame_records = 0;
      model.flush();
      eof_cycles.delete();
      ready_due = 0;
      case_q.delete();
      held = 0;
      rate_open = 0;
      reset_flushed = 1;
    endfunction

    // The port reset passes two synchronizer flip-flops before the synchronous
    // resets act, so outputs are judged as in reset from the fourth edge after
    // the fall to the second edge after the rise.
    function void check_reset_window();
      longint edges;
      edges = cycle - reset_change_cycle;
      if (core_rst_port !== 1'b1) begin
        if (edges >= 4) begin
          if (pins.npu_ready !== 1'b0)
            fail("npu_ready not low during core reset");
          if (pins.det_valid !== 1'b0)
            fail("det_valid not low during core reset");
          if (!reset_flushed)
            flush_for_reset();
        end
        return;
      end
      if (!after_reset)
        return;
      // A reset of three cycles or fewer ends before the window above opens,
      // so the records it dropped are flushed here.
      if (!reset_flushed)
        flush_for_reset();
      if (edges <= 2) begin
        if (pins.npu_ready !== 1'b0)
          fail("npu_ready high before the core left reset");
        if (pins.det_valid !== 1'b0)
          fail("det_valid high before the core left reset");
      end else if (pins.npu_ready === 1'b1) begin
        ready_back = 1;
        model_blocked = 0;
      end
      if (edges >= 4) begin
        if (!ready_back)
          fail("npu_ready did not rise after core reset");
        after_reset = 0;
        model_blocked = 0;
      end
    endfunction

    // EGRESS
    function bit next_ready();
      case (ready_mode)
        0: return 1;
        1: return noise.range(0, 99) < ready_percent;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            return 0;
          end
          if (noise.range(0, 999) < 3) begin
            stall_left = noise.range(200, 3000);
            return 0;
          end
          return noise.range(0, 99) < ready_percent;
        end
      endcase
    endfunction

    function void take_record(logic [128:0] record, longint seen);
      out_t expected;
      string where;
      records_taken++;
      frame_records++;
      where = $sformatf("record %0d of output frame %0d", frame_records, frames_out);
      if (record[128]) begin
        frames_out++;
        frame_records = 0;
      end
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected %s: %s", where, describe(record)));
        return;
      end
      expected = model.expected.pop_front();
      if (record !== expected) begin
        fail($sformatf("%s differs", where));
        $display("    got      %s", describe(record));
        $display("    expected %s", describe(expected));
        if (!record[128])
          $display("    model on pointer %0d: %s", record[116:105], model.note(int'(record[116:105])));
      end
      if (!expected[128] && expected[125]) begin
        rate_open = 1;
        rate_ready = seen == cycle;
        rate_first_cycle = seen;
      end
      if (expected[128]) begin
        check_rate(seen);
        model.summary_taken();
        if (eof_cycles.size() > 0 && ready_high_cycle <= eof_cycles.pop_front())
          ready_due = cycle + 4;
      end
      if (case_active) begin
        if (case_q.size() == 0) begin
          fail("record beyond the end of the case file");
        end else begin
          out_t listed;
          listed = case_q.pop_front();
          if (record !== listed) begin
            fail($sformatf("%s differs from the case file", where));
            $display("    got      %s", describe(record));
            $display("    listed   %s", describe(listed));
          end
        end
      end
      if (measure) begin
        if (first_record_pending) begin
          first_record_cycle = seen;
          first_record_pending = 0;
          if (!record[128])
            first_detection_cycle = seen;
        end
        if (record[128]) begin
          summary_cycle = seen;
          summary_time_ns = $realtime + core_low_ns;
        end
      end
    endfunction

    // From the first detection to the summary NMS takes one candidate per
    // max(1, ceil(kept/4)) cycles, which the model sums, plus the decision
    // bound. Only frames that leave with det_ready high are timed.
    function void check_rate(longint seen);
      int excess;
      if (!rate_open || model.rate_cycles.size() == 0) begin
        rate_open = 0;
        return;
      end
      rate_open = 0;
      if (!rate_ready)
        return;
      excess = int'(seen - rate_first_cycle) - DECISION_CYCLES - model.rate_cycles[0];
      rate_frames++;
      if (excess > rate_worst)
        rate_worst = excess;
      if (excess > 0)
        fail($sformatf("NMS took %0d cycles from the first detection to the summary, %0d over the rate",
                       seen - rate_first_cycle, excess));
    endfunction

    function void egress_step();
      bit ready;
      logic [128:0] record;
      longint edges;
      ready = next_ready();
      det_ready = ready;
      if (!ready)
        rate_ready = 0;
      record = {pins.det_last, pins.det_data};
      edges = cycle - reset_change_cycle;
      if (!released || (core_rst_port !== 1'b1 && edges >= 4) || (after_reset && edges <= 2)) begin
        held = 0;
        return;
      end
      if (core_rst_port !== 1'b1) begin
        // the reset has not acted yet, so a record may still leave
        if (pins.det_valid === 1'b1 && ready)
          take_record(record, cycle);
        held = 0;
        return;
      end
      if (pins.det_valid !== 1'b1 && pins.det_valid !== 1'b0) begin
        fail("det_valid unknown after reset");
        return;
      end
      if (held && (pins.det_valid !== 1'b1 || record !== held_record))
        fail("record withdrawn or changed while det_ready was low");
      if (pins.det_valid === 1'b1) begin
        if (!held)
          record_seen_cycle = cycle;
        if (ready)
          take_record(record, record_seen_cycle);
      end
      held = pins.det_valid === 1'b1 && !ready;
      held_record = record;
    endfunction

    // INGRESS
    function void accept_beat(beat_t beat);
      beats_accepted++;
      if (model_blocked)
        return;
      if (model.accept(beat.data, beat.sof, beat.eof, staged)) begin
        eof_seen = 1;
        eof_cycle = cycle + 1;
        eof_cycles.push_back(eof_cycle);
        if (measure)
          first_record_pending = 1;
      end
    endfunction

    // npu_ready rises once the summary is in the egress FIFO: soon after the
    // summary leaves, and never while many records of the frame still wait.
    // The bound of 16 records is the bench's, as the FIFO depth is not given.
    function void check_ready_rise();
      if (core_rst_port !== 1'b1 || after_reset) begin
        ready_due = 0;
        return;
      end
      if (pins.npu_ready === 1'b1) begin
        ready_high_cycle = cycle;
        ready_due = 0;
        if (model.expected.size() > 16)
          fail($sformatf("npu_ready high with %0d records of a finished frame still to leave",
                         model.expected.size()));
      end else if (ready_due != 0 && cycle >= ready_due) begin
        fail("npu_ready did not rise after the summary");
        ready_due = 0;
      end
    endfunction

    function void ingress_step();
      if (model.open && !model_blocked && core_rst_port === 1'b1 && !after_reset && pins.npu_ready !== 1'b1)
        fail("npu_ready low inside a frame");
      if (eof_seen) begin
        eof_seen = 0;
        if (core_rst_port === 1'b1 && !after_reset && pins.npu_ready !== 1'b0)
          fail("npu_ready did not fall on the eof beat");
      end
      if (!driving && beat_q.size() > 0) begin
        current = beat_q.pop_front();
        driving = 1;
        gap_left = current.gap;
      end
      if (driving && gap_left == 0) begin
        npu_valid = 1'b1;
        npu_data = current.data;
        npu_sof = current.sof;
        npu_eof = current.eof;
        if (pins.npu_ready === 1'b1) begin
          accept_beat(current);
          driving = 0;
        end else if (model.open) begin
          stall_cycles++;
        end
        return;
      end
      if (driving)
        gap_left--;
      if (hold_valid_idle && !model.open) begin
        // an NPU still in mid-frame: beats without npu_sof
        beat_t junk;
        junk.data = noise.wide();
        junk.sof = 0;
        junk.eof = noise.chance(10);
        junk.gap = 0;
        npu_valid = 1'b1;
        npu_data = junk.data;
        npu_sof = 1'b0;
        npu_eof = junk.eof;
        if (pins.npu_ready === 1'b1)
          accept_beat(junk);
        return;
      end
      npu_valid = 1'b0;
      if (!quiet_inputs) begin
        npu_data = noise.wide();
        npu_sof = noise.chance(50);
        npu_eof = noise.chance(50);
      end
    endfunction

    // CORE RESET
    task core_reset_fall();
      @(negedge pins.core_clk);
      core_rst_n = 1'b0;
      staged = cfg_default();
    endtask

    task core_reset_rise();
      @(negedge pins.core_clk);
      core_rst_n = 1'b1;
      ready_back = 0;
    endtask

    // the port follows core_rst_n from the next core_step on
    function void apply_reset();
      if (core_rst_n === core_rst_port)
        return;
      core_rst_port = core_rst_n;
      reset_change_cycle = cycle;
      if (core_rst_port === 1'b1) begin
        released = 1;
        after_reset = 1;
        ready_back = 0;
      end else begin
        reset_flushed = 0;
        model_blocked = 1;
        model.abort();
      end
    endfunction

    task core_reset(int length);
      core_reset_fall();
      repeat (length)
        @(negedge pins.core_clk);
      core_reset_rise();
    endtask

    task core_cycles(int count);
      repeat (count)
        @(negedge pins.core_clk);
    endtask

    // RING
    task ring_cycles(int count);
      repeat (count)
        @(negedge pins.ring_clk);
    endtask

    task ring_idle();
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_capture = 1'b0;
      ring_in = noise.chance(50);
    endtask

    // Shifts word in and returns what came out. With open_reset set, ring_rst_n
    // rises with the first shift so that the ring is used on its first edge.
    task ring_exchange(chain_t word, output chain_t read, input bit open_reset);
      for (int i = 0; i < 432; i++) begin
        @(negedge pins.ring_clk);
        if (i == 0 && open_reset)
          ring_rst_n = 1'b1;
        read[i] = pins.ring_out;
        ring_shift = 1'b1;
        ring_update = 1'b0;
        ring_capture = 1'b0;
        ring_in = word[i];
      end
      @(negedge pins.ring_clk);
      ring_idle();
    endtask

    task ring_command(bit capture, bit update, bit shift);
      @(negedge pins.ring_clk);
      ring_capture = capture;
      ring_update = update;
      ring_shift = shift;
      ring_in = rng.chance(50);
      @(negedge pins.ring_clk);
      ring_idle();
    endtask

    task ring_load(cfg_t cfg, input bit open_reset = 0, input int length = 432);
      chain_t word;
      chain_t unused;
      word = {3'(rng.range(0, 7)), cfg};
      if (length < 432) begin
        for (int i = 0; i < length; i++) begin
          @(negedge pins.ring_clk);
          ring_shift = 1'b1;
          ring_in = word[i];
        end
        return;
      end
      ring_exchange(word, unused, open_reset);
    endtask

    task ring_commit(cfg_t cfg);
      ring_command(0, 1, rng.chance(50));
      hold_model = cfg;
      updates++;
    endtask

    // shift, update and wait for the transfer to finish
    task ring_write(cfg_t cfg);
      ring_load(cfg);
      ring_commit(cfg);
      ring_cycles(12);
      staged = cfg;
    endtask

    task ring_read(output chain_t value);
      bit update;
      bit shift;
      update = rng.chance(50);
      shift = rng.chance(50);
      ring_command(1, update, shift);
      refused_model = 0;
      ring_exchange({rng.wide(), 48'h0}, value, 0);
    endtask

    task ring_check(bit busy, bit refused);
      chain_t value;
      ring_read(value);
      if (value[428:0] !== hold_model)
        fail($sformatf("hold register read back as %h, expected %h", value[428:0], hold_model));
      if (value[431:429] !== {1'b0, busy, refused})
        fail($sformatf("status read back as %b, expected %b", value[431:429], {1'b0, busy, refused}));
    endtask

    task ring_reset(int length);
      @(negedge pins.ring_clk);
      ring_rst_n = 1'b0;
      for (int i = 0; i < length; i++) begin
        // commands during reset must be ignored
        ring_capture = rng.chance(30);
        ring_update = rng.chance(30);
        ring_shift = rng.chance(50);
        ring_in = rng.chance(50);
        @(negedge pins.ring_clk);
      end
      hold_model = cfg_default();
      refused_model = 0;
      ring_idle();
    endtask

    task ring_release();
      ring_rst_n = 1'b1;
      ring_idle();
    endtask

    // FRAMES
    task push_frame(scene frame, int beats, int gap_percent, int gap_max, int extra_sof = -1);
      for (int b = 0; b < beats; b++) begin
        beat_t beat;
        beat.data = frame.beat_data(b);
        beat.sof = b == 0 || b == extra_sof;
        beat.eof = b == beats - 1;
        beat.gap = 0;
        if (gap_percent > 0)
          if (rng.range(0, 99) < gap_percent)
            beat.gap = rng.range(1, gap_max);
        beat_q.push_back(beat);
      end
    endtask

    task push_stray(int count);
      for (int i = 0; i < count; i++) begin
        beat_t beat;
        beat.data = rng.wide();
        beat.sof = 0;
        beat.eof = rng.chance(30);
        beat.gap = rng.range(0, 3);
        beat_q.push_back(beat);
      end
    endtask

    task wait_beats(longint timeout_cycles = 2000000);
      longint limit;
      limit = cycle + timeout_cycles;
      while (beat_q.size() > 0 || driving) begin
        @(negedge pins.core_clk);
        if (cycle > limit) begin
          fail("timeout waiting for npu_ready to take the beats");
          $finish;
        end
      end
      @(negedge pins.core_clk);
    endtask

    task wait_frame_done(longint timeout_cycles = 400000);
      longint limit;
      wait_beats();
      limit = cycle + timeout_cycles;
      while (model.expected.size() > 0 || model.open) begin
        @(negedge pins.core_clk);
        if (cycle > limit) begin
          fail($sformatf("timeout with %0d records outstanding", model.expected.size()));
          $finish;
        end
      end
      while (pins.npu_ready !== 1'b1) begin
        @(negedge pins.core_clk);
        if (cycle > limit) begin
          fail("timeout waiting for npu_ready after the summary");
          $finish;
        end
      end
    endtask

    task wait_records(int count, longint timeout_cycles = 400000);
      longint limit;
      longint target;
      limit = cycle + timeout_cycles;
      target = records_taken + count;
      while (records_taken < target) begin
        @(negedge pins.core_clk);
        if (cycle > limit) begin
          fail("timeout waiting for records");
          $finish;
        end
      end
    endtask

    task run_frame(scene frame, int gap_percent = 10, int gap_max = 4);
      push_frame(frame, frame_beats(frame.cfg), gap_percent, gap_max);
      wait_frame_done();
    endtask

    function void report_frame(string label);
      $display("  %s: stored %0d dropped %0d candidates %0d detections %0d", label, model.last_stored,
               model.last_dropped, model.last_candidates, model.last_detections);
    endfunction

    // CONFIGURATIONS
    function cfg_t small_cfg(int w0, int h0, int w1, int h1, int w2, int h2);
      cfg_t cfg;
      cfg = cfg_default();
      cfg = set_grid(cfg, 0, w0, h0);
      cfg = set_grid(cfg, 1, w1, h1);
      cfg = set_grid(cfg, 2, w2, h2);
      cfg = set_image(cfg, 8 * w0, 8 * h0);
      return cfg;
    endfunction

    function cfg_t with_thresholds(cfg_t cfg, int low, int high);
      for (int c = 0; c < 8; c++)
        cfg = set_thr(cfg, c, rng.range(low, high));
      return cfg;
    endfunction

    function scene busy_scene(cfg_t cfg, int permille, int objects);
      scene frame;
      frame = new(rng, cfg);
      frame.survive_permille = permille;
      frame.offset_max = 20;
      frame.size_low = -40;
      frame.size_high = 40;
      frame.add_objects(objects, 2, 127, 30, 10);
      return frame;
    endfunction

    // TESTS

    // R10 and R1: the sustained 2 MP frame at the survivor cap, NMS keeping
    // part of 1,024 candidates, then the idle gap of the power window
    task test_workload();
      cfg_t cfg;
      scene frame;
      real idle_end;
      int first_to_summary;

      cfg = cfg_default();
      for (int c = 0; c < 8; c++)
        cfg = set_thr(cfg, c, 4 * c - 12);
      cfg = set_topk(cfg, 1024);
      cfg = set_iou_thr(cfg, 'h40);
      ring_write(cfg);
      ring_check(0, 0);

      // about 1,100 object anchors above the background logits, so that the
      // candidates are objects and NMS keeps about 180 of them
      frame = new(rng, cfg);
      frame.survive_permille = 34;
      frame.bg_low = -12;
      frame.bg_high = 50;
      frame.offset_max = 12;
      frame.size_low = -30;
      frame.size_high = 30;
      for (int i = 0; i < 40; i++) begin
        int x;
        int y;
        int c;
        x = rng.range(0, 237);
        y = rng.range(0, 50);
        c = rng.range(0, 7);
        frame.add_object(0, x, y, 3, c, 127, 60, 2);
      end
      step("workload frame");
      ready_mode = 0;
      quiet_inputs = 1;
      measure = 1;
      push_frame(frame, frame_beats(cfg), 0, 0);
      wait_frame_done();
      measure = 0;

      report_frame("workload");
      if (model.last_stored != MAX_STORED || model.last_dropped == 0)
        fail("workload frame is not at the survivor cap");
      if (model.last_detections <= 100 || model.last_detections >= MAX_KEPT
          || model.last_detections >= model.last_examined)
        fail("workload frame does not exercise NMS as intended");

      step("idle gap");
      core_cycles(10);
      #21000.0;
      idle_end = $realtime;
      if (model.expected.size() != 0 || records_taken == 0)
        fail("records outstanding after the idle gap");

      first_to_summary = int'(summary_cycle - first_detection_cycle);
      $display("FIGURE sort_width %0d", SORT_WIDTH);
      $display("FIGURE survivors %0d", model.last_stored);
      $display("FIGURE ingress_stall_cycles %0d", stall_cycles);
      $display("FIGURE topk_cycles %0d", first_record_cycle - eof_cycle);
      $display("FIGURE nms_excess_cycles %0d", first_to_summary - DECISION_CYCLES - model.last_rate_cycles);
      $display("FIGURE busy_end_ns %0d", longint'($ceil(summary_time_ns)));
      $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));
    endtask

    // 8 MP frame, checked record by record
    task test_frame8mp();
      cfg_t cfg;
      scene frame;
      cfg = cfg_default();
      cfg = set_grid(cfg, 0, 480, 270);
      cfg = set_grid(cfg, 1, 240, 135);
      cfg = set_grid(cfg, 2, 120, 68);
      cfg = set_image(cfg, 3840, 2160);
      cfg = with_thresholds(cfg, 0, 10);
      ring_write(cfg);
      step("8 MP frame");
      frame = busy_scene(cfg, 5, 90);
      frame.bg_high = 60;
      ready_mode = 1;
      ready_percent = 90;
      push_frame(frame, frame_beats(cfg), 1, 3);
      wait_frame_done(600000);
      report_frame("8 MP");
    endtask

    // R1 and R2: random configurations through the ring, random frames,
    // error marks and flow control
    task test_random();
      for (int f = 0; f < 8; f++) begin
        cfg_t cfg;
        scene frame;
        int beats;
        int extra_sof;
        int objects;
        int cells;
        int top;
        int spread;
        int jitter;
        int gap_percent;
        int gap_max;
        step($sformatf("random frame %0d", f));
        cfg = random_cfg(rng, 12000);
        ring_write(cfg);
        if (rng.chance(30))
          ring_check(0, 0);
        frame = new(rng, cfg);
        frame.survive_permille = rng.chance(20) ? rng.range(300, 1000) : rng.range(0, 150);
        frame.bg_low = rng.range(-128, 60);
        frame.bg_high = rng.range(frame.bg_low, 127);
        frame.offset_max = rng.chance(50) ? 127 : rng.range(0, 20);
        frame.size_low = rng.chance(50) ? -128 : rng.range(-40, 0);
        frame.size_high = rng.chance(50) ? 127 : rng.range(0, 40);
        frame.tie_percent = rng.range(0, 50);
        objects = rng.range(0, 40);
        cells = rng.range(1, 3);
        top = rng.range(40, 127);
        spread = rng.range(0, 40);
        jitter = rng.range(0, 30);
        frame.add_objects(objects, cells, top, spread, jitter);
        ready_mode = rng.range(0, 2);
        ready_percent = rng.range(20, 100);
        hold_valid_idle = rng.chance(20);
        beats = frame_beats(cfg);
        extra_sof = -1;
        case (rng.range(0, 9))
          0: beats = rng.range(1, beats);
          1: beats = beats + rng.range(1, 6);
          2: extra_sof = rng.range(1, beats);
          default: ;
        endcase
        if (rng.chance(20))
          push_stray(rng.range(1, 5));
        gap_percent = rng.range(0, 30);
        gap_max = rng.range(1, 8);
        push_frame(frame, beats, gap_percent, gap_max, extra_sof);
        if (rng.chance(40)) begin
          wait_beats();
        end else begin
          wait_frame_done();
          if (rng.chance(30))
            core_cycles(rng.range(1, 3000));
        end
        hold_valid_idle = 0;
        report_frame($sformatf("frame %0d K %0d iou_thr %0d", f, topk(cfg), iou_thr(cfg)));
      end
      wait_frame_done();
    endtask

    // R1 and R2: long det_ready stalls over frames that reach 256 kept boxes,
    // the next frame waiting at the port
    task test_backpressure();
      ready_mode = 2;
      ready_percent = 50;
      for (int f = 0; f < 4; f++) begin
        cfg_t cfg;
        scene frame;
        int width;
        int height;
        step($sformatf("stalled frame %0d", f));
        width = rng.range(40, 64);
        height = rng.range(20, 30);
        cfg = small_cfg(width, height, 12, 10, 6, 5);
        cfg = with_thresholds(cfg, 0, 30);
        cfg = set_iou_thr(cfg, f == 3 ? 0 : rng.range(60, 255));
        ring_write(cfg);
        frame = busy_scene(cfg, 300, 20);
        push_frame(frame, frame_beats(cfg), 5, 3);
        // frames follow one another while records are still waiting
        if (f % 2 == 0)
          wait_frame_done();
        else
          wait_beats();
        report_frame($sformatf("frame %0d", f));
      end
      wait_frame_done();

      // a frame of a few detections ends while det_ready is low, so its
      // summary waits behind a full egress FIFO with the next frame at the port
      step("summary behind a full FIFO");
      begin
        cfg_t cfg;
        cfg = with_thresholds(small_cfg(20, 10, 4, 4, 2, 2), 0, 20);
        cfg = set_topk(cfg, 6);
        cfg = set_iou_thr(cfg, 255);
        ring_write(cfg);
        push_frame(busy_scene(cfg, 200, 2), frame_beats(cfg), 0, 0);
        wait_beats();
        stall_left = 3000;
        push_frame(busy_scene(cfg, 200, 2), frame_beats(cfg), 0, 0);
        wait_frame_done();
      end
    endtask

    // R2, R3, R4 and cases (a), (d) and (e): configuration between frames,
    // while idle and during a frame, the refused flag and command priority
    task test_config();
      cfg_t first;
      cfg_t second;
      cfg_t third;
      cfg_t fourth;
      chain_t word;
      chain_t unused;
      chain_t value;
      scene frame;

      // read-back of a plain write
      step("read-back");
      first = with_thresholds(small_cfg(12, 8, 6, 4, 3, 2), -10, 40);
      ring_write(first);
      ring_check(0, 0);
      run_frame(busy_scene(first, 200, 3));

      // (a) two updates while idle with no frame between: the second counts
      step("two updates while idle");
      second = with_thresholds(small_cfg(10, 6, 5, 3, 2, 2), 20, 60);
      second = set_topk(second, 7);
      third = with_thresholds(small_cfg(14, 7, 7, 4, 3, 2), -40, 0);
      third = set_topk(third, 300);
      ring_write(second);
      ring_write(third);
      ring_check(0, 0);
      run_frame(busy_scene(third, 200, 4));

      // (a) an update after a ring reset takes effect
      step("update after ring reset");
      ring_reset(3);
      ring_release();
      ring_cycles(2);
      ring_write(second);
      run_frame(busy_scene(second, 300, 2));

      // (e) R3 R4: thresholds changed while idle decide beat 0, after a long gap
      step("first beat after idle update");
      first = small_cfg(8, 4, 2, 2, 1, 1);
      for (int c = 0; c < 8; c++)
        first = set_thr(first, c, 20);
      ring_write(first);
      run_frame(busy_scene(first, 500, 0));
      second = first;
      for (int c = 0; c < 8; c++)
        second = set_thr(second, c, c < 4 ? -6 : 60);
      ring_write(second);
      #20000.0;
      frame = new(rng, second);
      frame.survive_permille = 400;
      frame.bg_low = -20;
      frame.bg_high = 70;
      // beat 0: each anchor passes under one of the two threshold sets only
      frame.objects[0] = {32'h0, 64'h80808080_80800a80};
      frame.objects[1] = {32'h0, 64'h80280808_80808080};
      frame.objects[2] = {32'h0, 64'h80808080_80fa8080};
      frame.objects[3] = {32'h0, 64'h3b808080_80808080};
      push_frame(frame, frame_beats(second), 0, 0);
      wait_frame_done();

      // (d) iou_thr is t and the scale is t/(1+t): at t = 0.5 two identical
      // boxes of one class give one detection
      step("identical boxes at t = 0.5");
      first = small_cfg(4, 2, 0, 0, 0, 0);
      for (int c = 0; c < 8; c++)
        first = set_thr(first, c, 0);
      first = set_field(first, F_CENTER_SCALE, 8, 64);
      first = set_iou_thr(first, 'h80);
      ring_write(first);
      frame = new(rng, first);
      frame.survive_permille = 0;
      // anchors 0 and 3 are columns 0 and 1; dx = 4 moves the first by one stride
      frame.objects[0] = {32'h0000_0004, 64'h8080_8080_8064_8080};
      frame.objects[3] = {32'h0000_0000, 64'h8080_8080_805a_8080};
      run_frame(frame, 0, 0);
      if (model.last_stored != 2 || model.last_detections != 1)
        fail("identical boxes do not give one detection in the model");

      // four boxes of four classes are kept, then 60 copies of them are
      // suppressed at four kept boxes, one a cycle
      step("suppressions at four kept");
      first = small_cfg(16, 4, 0, 0, 0, 0);
      for (int c = 0; c < 8; c++)
        first = set_thr(first, c, 0);
      first = set_field(first, F_CENTER_SCALE, 8, 64);
      ring_write(first);
      frame = new(rng, first);
      frame.survive_permille = 0;
      for (int c = 0; c < 4; c++)
        for (int x = 0; x < 16; x++) begin
          logic [95:0] lane;
          lane = {24'h0, 8'(4 * (15 - x)), 64'h8080_8080_8080_8080};
          lane[8 * c +: 8] = x == 15 ? 8'd100 : 8'd50;
          frame.objects[frame.anchor_of(0, x, c, 0)] = lane;
        end
      run_frame(frame, 0, 0);
      if (model.last_candidates != 64 || model.last_detections != 4)
        fail("copies of four boxes do not give four detections in the model");

      // R2: an update lands while a frame is in ingress; the frame keeps its copy
      step("update during ingress");
      first = with_thresholds(small_cfg(60, 30, 20, 10, 5, 5), -5, 20);
      ring_write(first);
      third = with_thresholds(first, 30, 70);
      third = set_topk(third, 5);
      ring_load(third);
      push_frame(busy_scene(first, 100, 10), frame_beats(first), 0, 0);
      while (beat_q.size() > frame_beats(first) / 2)
        @(negedge pins.core_clk);
      ring_commit(third);
      ring_cycles(12);
      wait_frame_done();
      staged = third;
      run_frame(busy_scene(third, 100, 10));

      // R2: an update during NMS output under back-pressure, the next frame
      // already waiting at the port
      step("update during output");
      first = with_thresholds(small_cfg(48, 24, 12, 10, 6, 5), 0, 20);
      ring_write(first);
      fourth = with_thresholds(small_cfg(30, 20, 10, 8, 4, 4), -20, 10);
      fourth = set_iou_thr(fourth, 30);
      ring_load(fourth);
      ready_mode = 1;
      ready_percent = 30;
      push_frame(busy_scene(first, 300, 20), frame_beats(first), 0, 0);
      wait_beats();
      wait_records(1);
      ready_mode = 2;
      stall_left = 4000;
      ready_percent = 60;
      ring_commit(fourth);
      ring_cycles(12);
      staged = fourth;
      push_frame(busy_scene(fourth, 300, 20), frame_beats(fourth), 0, 0);
      wait_frame_done();
      ready_mode = 0;

      // refused update: update, shift one bit, update again inside the transfer
      step("refused update");
      first = with_thresholds(small_cfg(9, 5, 4, 3, 2, 1), -10, 30);
      word = {3'b000, first};
      ring_exchange(word, unused, 0);
      @(negedge pins.ring_clk);
      ring_update = 1'b1;
      @(negedge pins.ring_clk);
      ring_update = 1'b0;
      ring_shift = 1'b1;
      ring_in = 1'b1;
      @(negedge pins.ring_clk);
      ring_shift = 1'b0;
      ring_update = 1'b1;
      @(negedge pins.ring_clk);
      ring_idle();
      hold_model = first;
      refused_model = 1;
      updates += 2;
      ring_cycles(12);
      staged = first;
      ring_check(0, 1);
      ring_check(0, 0);
      run_frame(busy_scene(first, 300, 2));

      // busy is seen by a capture right after an update
      step("busy capture");
      second = with_thresholds(small_cfg(7, 5, 4, 2, 2, 2), -20, 20);
      ring_load(second);
      @(negedge pins.ring_clk);
      ring_update = 1'b1;
      @(negedge pins.ring_clk);
      ring_update = 1'b0;
      ring_capture = 1'b1;
      @(negedge pins.ring_clk);
      ring_idle();
      hold_model = second;
      updates++;
      ring_exchange({rng.wide(), 48'h0}, value, 0);
      if (value !== {3'b010, second})
        fail($sformatf("capture during a transfer read %h", value));
      ring_cycles(12);
      staged = second;
      run_frame(busy_scene(second, 300, 2));

      // priority: update wins over shift, capture over both
      step("command priority");
      third = with_thresholds(small_cfg(11, 4, 4, 3, 2, 2), -15, 25);
      word = {3'b101, third};
      ring_exchange(word, unused, 0);
      ring_command(0, 1, 1);
      hold_model = third;
      updates++;
      ring_cycles(12);
      staged = third;
      ring_exchange({rng.wide(), 48'h0}, value, 0);
      if (value !== word)
        fail("chain shifted on an edge that also had ring_update");
      fourth = with_thresholds(third, 40, 60);
      ring_load(fourth);
      ring_command(1, 1, 1);
      ring_cycles(12);
      ring_exchange({rng.wide(), 48'h0}, value, 0);
      if (value !== {3'b000, third})
        fail("capture did not win over update and shift");
      run_frame(busy_scene(third, 300, 2));
    endtask

    // R6, R7, R8 and cases (b) and (c): each reset alone, idle and in traffic
    task probe_default();
      // a short frame at the reset configuration
      scene frame;
      frame = busy_scene(cfg_default(), 50, 3);
      push_frame(frame, 60, 0, 0);
      wait_frame_done();
    endtask

    task test_resets();
      cfg_t one;
      cfg_t two;
      cfg_t big;
      scene frame;

      one = with_thresholds(small_cfg(12, 6, 6, 4, 3, 2), -20, 10);
      one = set_topk(one, 50);
      two = with_thresholds(small_cfg(10, 8, 5, 4, 2, 2), 10, 40);
      two = set_iou_thr(two, 200);

      // (c) core reset while idle after an odd number of updates, npu_valid low
      step("core reset idle odd");
      ring_write(one);
      if (updates % 2 == 0)
        ring_write(one);
      run_frame(busy_scene(one, 200, 3));
      core_reset(rng.range(6, 20));
      wait_ready_back();
      probe_default();
      ring_check(0, 0);

      // even number of updates, the sof beat waiting at the port during reset
      step("core reset idle even");
      ring_write(one);
      ring_write(two);
      if (updates % 2 == 1)
        ring_write(two);
      run_frame(busy_scene(two, 200, 3));
      frame = busy_scene(cfg_default(), 50, 3);
      core_reset_fall();
      push_frame(frame, 40, 0, 0);
      core_cycles(rng.range(6, 20));
      core_reset_rise();
      wait_frame_done();

      // R7: ring reset alone keeps the active copy, at both parities
      step("ring reset idle");
      ring_write(one);
      if (updates % 2 == 0)
        ring_write(one);
      ring_reset(rng.range(1, 4));
      ring_release();
      ring_cycles(12);
      ring_check(0, 0);
      run_frame(busy_scene(one, 200, 3));
      ring_write(two);
      if (updates % 2 == 1)
        ring_write(two);
      ring_reset(rng.range(1, 4));
      ring_release();
      ring_cycles(12);
      run_frame(busy_scene(two, 200, 3));

      // R8: shifting on the first ring edge after reset, and a reset that
      // cuts a shift short
      step("ring first edge");
      ring_reset(2);
      ring_load(one, 1);
      ring_commit(one);
      ring_cycles(12);
      staged = one;
      ring_check(0, 0);
      run_frame(busy_scene(one, 200, 3));
      ring_load(two, 0, 200);
      ring_reset(3);
      ring_load(two, 1);
      ring_commit(two);
      ring_cycles(12);
      staged = two;
      ring_check(0, 0);
      run_frame(busy_scene(two, 200, 3));

      // ring reset on the edge after an update; the handshake must recover
      step("ring reset after update");
      ring_load(one);
      @(negedge pins.ring_clk);
      ring_update = 1'b1;
      @(negedge pins.ring_clk);
      ring_update = 1'b0;
      ring_rst_n = 1'b0;
      updates++;
      ring_reset(2);
      ring_release();
      ring_cycles(12);
      ring_write(two);
      ring_check(0, 0);
      run_frame(busy_scene(two, 200, 3));

      // a one-cycle ring reset on the edge after an update finds req high and
      // leaves the hold register; which copy the core took is left open
      step("one-cycle ring reset in a transfer");
      ring_load(one);
      @(negedge pins.ring_clk);
      ring_update = 1'b1;
      @(negedge pins.ring_clk);
      ring_update = 1'b0;
      ring_rst_n = 1'b0;
      @(negedge pins.ring_clk);
      ring_release();
      hold_model = one;
      refused_model = 0;
      updates++;
      ring_cycles(12);
      ring_check(0, 0);
      ring_write(two);
      run_frame(busy_scene(two, 200, 3));

      // core reset alone completes a transfer left pending by the ring
      step("pending transfer");
      core_reset_fall();
      core_cycles(6);
      ring_load(one);
      ring_commit(one);
      ring_cycles(12);
      ring_check(1, 0);
      core_reset_rise();
      ring_cycles(12);
      staged = one;
      ring_check(0, 0);
      run_frame(busy_scene(one, 200, 3));

      // a request withdrawn by a ring reset before the core saw it is lost
      step("withdrawn request");
      core_reset_fall();
      core_cycles(6);
      ring_load(two);
      ring_commit(two);
      ring_cycles(3);
      ring_reset(2);
      ring_release();
      ring_cycles(4);
      core_reset_rise();
      ring_cycles(12);
      ring_check(0, 0);
      probe_default();

      // (b) core reset during ingress; the NPU goes on without npu_sof
      step("core reset in ingress");
      big = with_thresholds(small_cfg(60, 40, 30, 20, 15, 10), -10, 20);
      ring_write(big);
      frame = busy_scene(big, 120, 30);
      push_frame(frame, frame_beats(big), 5, 3);
      while (beat_q.size() > frame_beats(big) / 2)
        @(negedge pins.core_clk);
      hold_valid_idle = 1;
      core_reset_fall();
      core_cycles(rng.range(6, 30));
      core_reset_rise();
      wait_beats();
      hold_valid_idle = 0;
      probe_default();

      // core reset during top-k
      step("core reset in top-k");
      ring_write(big);
      push_frame(busy_scene(big, 200, 30), frame_beats(big), 0, 0);
      wait_beats();
      core_cycles(rng.range(5, 300));
      core_reset(rng.range(6, 20));
      wait_ready_back();
      probe_default();

      // (b) core reset during NMS output, the next frame must start with first set
      step("core reset in output");
      ring_write(big);
      ready_mode = 1;
      ready_percent = 50;
      push_frame(busy_scene(big, 200, 30), frame_beats(big), 0, 0);
      wait_records(3);
      core_cycles(rng.range(0, 40));
      core_reset(rng.range(6, 20));
      wait_ready_back();
      probe_default();
      ready_mode = 0;

      // A reset of three cycles during the first NMS decisions, then the same
      // frame again. So few edges leave part of any decision pipeline that
      // missed the reset in place, and its stale entries would meet the
      // replayed boxes.
      step("short core reset in NMS");
      ring_write(big);
      frame = busy_scene(big, 200, 30);
      push_frame(frame, frame_beats(big), 0, 0);
      wait_records(1);
      core_reset(2);
      wait_ready_back();
      ring_write(big);
      run_frame(frame, 0, 0);

      // a beat on the first edge with npu_ready high after a reset mid-frame
      step("sof on first ready edge");
      ring_write(one);
      push_frame(busy_scene(one, 200, 3), frame_beats(one), 0, 0);
      while (beat_q.size() > frame_beats(one) / 2)
        @(negedge pins.core_clk);
      core_reset_fall();
      core_cycles(8);
      beat_q.delete();
      driving = 0;
      frame = busy_scene(cfg_default(), 50, 3);
      push_frame(frame, 30, 0, 0);
      core_reset_rise();
      wait_frame_done();
    endtask

    // R2: short, long, sof inside, overflow, zero survivors and stray beats
    task test_errors();
      cfg_t cfg;
      scene frame;
      int beats;

      cfg = with_thresholds(small_cfg(13, 7, 5, 3, 3, 1), -10, 30);
      ring_write(cfg);
      beats = frame_beats(cfg);

      step("stray beats");
      push_stray(6);
      run_frame(busy_scene(cfg, 300, 3));

      step("short, long and sof frames");
      push_frame(busy_scene(cfg, 300, 3), beats / 2, 5, 3);
      wait_frame_done();
      push_frame(busy_scene(cfg, 300, 3), 1, 0, 0);
      wait_frame_done();
      push_frame(busy_scene(cfg, 300, 3), beats + 4, 5, 3);
      wait_frame_done();
      push_frame(busy_scene(cfg, 300, 3), beats, 5, 3, 3);
      wait_frame_done();
      push_frame(busy_scene(cfg, 300, 3), beats - 2, 0, 0, 1);
      wait_frame_done();
      push_frame(busy_scene(cfg, 300, 3), beats + 1, 0, 0, beats);
      wait_frame_done();

      // zero survivors
      step("zero survivors");
      frame = busy_scene(cfg, 0, 0);
      run_frame(frame);
      if (model.last_stored != 0)
        fail("zero-survivor frame has survivors in the model");

      // K = 0
      step("K zero");
      cfg = set_topk(cfg, 0);
      ring_write(cfg);
      run_frame(busy_scene(cfg, 300, 3));

      // overflow: every anchor passes
      step("overflow");
      cfg = small_cfg(40, 40, 10, 10, 5, 5);
      for (int c = 0; c < 8; c++)
        cfg = set_thr(cfg, c, -128);
      ring_write(cfg);
      run_frame(busy_scene(cfg, 1000, 10), 0, 0);
      report_frame("overflow");

      // every entry of SIG and EXP: with both scales at 16 the table index
      // is the logit or the offset itself
      step("table sweep");
      cfg = small_cfg(16, 6, 0, 0, 0, 0);
      for (int c = 0; c < 8; c++)
        cfg = set_thr(cfg, c, -128);
      cfg = set_field(cfg, F_LOGIT_SCALE, 12, 16);
      cfg = set_field(cfg, F_SIZE_SCALE, 8, 16);
      cfg = set_iou_thr(cfg, 255);
      ring_write(cfg);
      frame = new(rng, cfg);
      for (int n = 0; n < frame_anchors(cfg); n++) begin
        logic [95:0] lane;
        lane = '0;
        for (int c = 0; c < 8; c++)
          lane[8 * c +: 8] = 8'h80;
        lane[8 * (n % 8) +: 8] = 8'(n - 128);
        lane[87:80] = 8'(n - 128);
        lane[95:88] = 8'(127 - n);
        frame.objects[n] = lane;
      end
      run_frame(frame, 0, 0);

      // exactly 4,096 survivors, then 4,097
      step("survivor cap");
      cfg = small_cfg(64, 22, 1, 1, 0, 0);
      cfg = with_thresholds(cfg, 127, 127);
      ring_write(cfg);
      for (int extra = 0; extra < 2; extra++) begin
        frame = new(rng, cfg);
        frame.survive_permille = 0;
        for (int n = 0; n < 4096 + extra; n++)
          frame.objects[n] = {rng.next(), 32'h7f7f7f7f};
        run_frame(frame, 0, 0);
        report_frame("cap");
      end
    endtask

    // one hexadecimal word a line, up to the first line of zeros
    task read_hex(string path, ref logic [431:0] words[$]);
      int handle;
      string text;
      logic [431:0] word;
      words.delete();
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot read %s", path));
        return;
      end
      while ($fgets(text, handle) > 0) begin
        word = '0;
        if ($sscanf(text, "%h", word) != 1)
          continue;
        if (word == '0)
          break;
        words.push_back(word);
      end
      $fclose(handle);
    endtask

    // directed cases from tests/cases, checked against the files and the model
    task run_case(string name);
      logic [431:0] words[$];
      cfg_t cfg;
      string path;
      int count;

      step({"case ", name});
      path = {"tests/cases/", name};
      read_hex({path, ".cfg.hex"}, words);
      if (words.size() != 1) begin
        fail($sformatf("case %s has no configuration", name));
        return;
      end
      cfg = words[0][428:0];
      ring_load(cfg);
      ring_commit(cfg);
      ring_cycles(12);
      staged = cfg;
      core_cycles(2000);

      read_hex({path, ".out.hex"}, words);
      case_q.delete();
      foreach (words[i])
        case_q.push_back(words[i][128:0]);
      case_active = 1;

      read_hex({path, ".beats.hex"}, words);
      count = 0;
      foreach (words[i]) begin
        beat_t beat;
        if (!words[i][386])
          continue;
        beat.data = words[i][383:0];
        beat.sof = words[i][384];
        beat.eof = words[i][385];
        beat.gap = 0;
        beat_q.push_back(beat);
        count++;
      end
      wait_frame_done();
      if (case_q.size() != 0)
        fail($sformatf("case %s: %0d listed records did not come out", name, case_q.size()));
      case_active = 0;
      $display("  case %s: %0d beats", name, count);
    endtask

    // R1 (kept256), R2 (zero_survivors), R3 and R4 (first_beat)
    task test_cases();
      string names[$] = '{"ties", "clamp", "scales_zero", "zero_survivors", "topk_zero", "kept256",
                          "errors_short", "errors_long", "errors_sof", "overflow", "first_beat",
                          "nms_boundary"};
      ready_mode = 1;
      ready_percent = 70;
      foreach (names[i])
        run_case(names[i]);
    endtask

    // entries worked out by hand, against a simulator whose $exp differs
    function void check_tables();
      int sig_hand[int];
      int exp_hand[int];
      sig_hand = '{0: 16384, 16: 23955, 64: 32179, 127: 32756, 128: 32757};
      exp_hand = '{0: 1, 100: 712, 128: 4096, 144: 11134, 172: 64072};
      foreach (sig_hand[i])
        if (sig_table[i] != sig_hand[i])
          fail($sformatf("SIG[%0d] is %0d, not %0d", i, sig_table[i], sig_hand[i]));
      foreach (exp_hand[j])
        if (exp_table[j] != exp_hand[j])
          fail($sformatf("EXP[%0d] is %0d, not %0d", j, exp_table[j], exp_hand[j]));
    endfunction

    task run();
      check_tables();
      staged = cfg_default();
      hold_model = cfg_default();
      refused_model = 0;
      case (test_name)
        "workload": watchdog_us = 400.0;
        "frame8mp": watchdog_us = 600.0;
        default: watchdog_us = 1500.0;
      endcase
      $display("detpost_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog after %0.0f us", watchdog_us));
          $finish;
        end
      join_none

      // both resets from time zero; the ring reset ends with a command on its
      // first edge so that R8 is met from the start
      core_cycles(2);
      started = 1;
      ring_cycles(4);
      core_reset_rise();
      ring_reset(1);
      ring_load(cfg_default(), 1);
      wait_ready_back();

      case (test_name)
        "workload": test_workload();
        "frame8mp": test_frame8mp();
        "random": test_random();
        "backpressure": test_backpressure();
        "config": test_config();
        "resets": test_resets();
        "errors": test_errors();
        "cases": test_cases();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // nothing may follow the last summary
      wait_frame_done();
      ready_mode = 0;
      core_cycles(200);
      if (model.expected.size() != 0 || beat_q.size() != 0)
        fail("work left at the end of the run");
      $display("detpost_tb: %0d frames, %0d beats, %0d records, %0d updates",
               model.frames_done, beats_accepted, records_taken, updates);
      if (rate_frames > 0)
        $display("detpost_tb: NMS rate timed on %0d frames, worst excess %0d cycles", rate_frames, rate_worst);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

  endclass

  // CLOCKS AND MAIN
  bench tb;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real ring_phase_ns;

  initial begin
    string test_name;
    int unsigned seed;
    prng phase;
    pins.core_clk = 1'b0;
    pins.ring_clk = 1'b0;
    pins.core_rst_n = 1'b0;
    pins.ring_rst_n = 1'b0;
    pins.npu_valid = 1'b0;
    pins.npu_sof = 1'b0;
    pins.npu_eof = 1'b0;
    pins.npu_data = '0;
    pins.det_ready = 1'b0;
    pins.ring_in = 1'b0;
    pins.ring_shift = 1'b0;
    pins.ring_update = 1'b0;
    pins.ring_capture = 1'b0;
    pins.scan_en = 1'b0;
    pins.scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.673;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    phase = new(longint'(seed) + 17);
    ring_phase_ns = 0.001 * phase.range(1, 9999);
    tb = new(pins, period_ns, test_name, seed);
    fork
      forever begin
        #(core_low_ns) pins.core_clk = 1'b1;
        #(core_high_ns) pins.core_clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever #5.0 pins.ring_clk = ~pins.ring_clk;
      end
      tb.run();
    join
  end

  // The bench object decides the inputs and these module processes copy them
  // to the ports. Logic behind a port that a class wrote through a virtual
  // interface was seen not to settle before the next clock edge in the
  // simulator, which lost ring commands at the ring clock gate.
  always @(negedge pins.core_clk) begin
    if (tb != null && $realtime > 0.0) begin
      tb.core_step();
      pins.npu_valid = tb.npu_valid;
      pins.npu_sof = tb.npu_sof;
      pins.npu_eof = tb.npu_eof;
      pins.npu_data = tb.npu_data;
      pins.det_ready = tb.det_ready;
      #(core_low_ns / 2.0);
      pins.core_rst_n = tb.core_rst_port;
    end
  end

  always @(negedge pins.ring_clk) begin
    if (tb != null) begin
      #1.0;
      pins.ring_rst_n = tb.ring_rst_n;
      pins.ring_in = tb.ring_in;
      pins.ring_shift = tb.ring_shift;
      pins.ring_update = tb.ring_update;
      pins.ring_capture = tb.ring_capture;
    end
  end

endmodule

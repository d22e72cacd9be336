`timescale 1ns / 1ps

// GATE PROBES
package detpost_gating_pkg;

  typedef enum int {
    GATE_IN,
    GATE_ROOT,
    GATE_SORT,
    GATE_MERGE,
    GATE_POST,
    GATE_RING,
    GATES
  } gate_t;

  longint unsigned edges[GATES] = '{default: 0};
  int probes[GATES] = '{default: 0};
  int strangers = 0;

  function automatic string gate_name(int gate);
    case (gate)
      GATE_IN: return "in";
      GATE_ROOT: return "root";
      GATE_SORT: return "sort";
      GATE_MERGE: return "merge";
      GATE_POST: return "post";
      GATE_RING: return "ring";
      default: return "?";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

endpackage

// The probe is bound into every gate cell and finds its gate by the wrapper
// instance name in its path, which survives flattening, so the same bench
// runs on the RTL and on a flattened copy of it.
module detpost_gate_probe (
  input logic GCLK
);

  import detpost_gating_pkg::*;

  int gate = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int g = 0; g < GATES; g++)
      if (contains(path, {"u_gate_", gate_name(g), "."}))
        gate = g;
    if (gate < 0)
      strangers++;
    else
      probes[gate]++;
  end

  always @(posedge GCLK)
    if (gate >= 0)
      edges[gate]++;

endmodule

bind ICGx1_ASAP7_75t_L detpost_gate_probe u_probe (.GCLK(GCLK));

module detpost_gating_tb;

  import detpost_ref_pkg::*;
  import detpost_stim_pkg::*;
  import detpost_gating_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int TRANSFER_RING_CYCLES = 5;   // ring edges after an update that the handshake keeps
  localparam int ACK_CORE_CYCLES = 5;        // core cycles allowed after req falls until the root gate closes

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

  detpost dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .npu_valid(npu_valid),
    .npu_ready(npu_ready),
    .npu_sof(npu_sof),
    .npu_eof(npu_eof),
    .npu_data(npu_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_last(det_last),
    .det_data(det_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real ring_phase_ns;
  real watchdog_us;
  prng rng;
  prng noise;
  int errors = 0;
  string step_name = "start";
  bit started = 0;

  // GATE SAMPLES
  longint unsigned seen[GATES];
  bit ticked[GATES];

  // CORE CYCLE STATE
  // Flags named *_next are decided at a falling edge for the rising edge
  // that follows, and become *_now when that edge is checked.
  longint cycle = 0;
  bit load_next = 0;
  bit load_now = 0;
  bit sof_next = 0;
  bit sof_now = 0;
  bit eof_next = 0;
  bit eof_now = 0;
  bit taken_next = 0;
  bit taken_now = 0;
  bit last_next = 0;
  bit last_now = 0;
  logic [127:0] record_next = '0;
  logic [127:0] record_now = '0;
  bit scan_now = 0;

  // core reset
  bit reset_hold = 1;
  bit resetting = 1;
  longint reset_fall = 1;
  longint reset_rise = -1;                   // -1 while the reset is held

  // ingress driver
  beat_t beat_q[$];
  beat_t current;
  bit driving = 0;
  int gap_left = 0;
  int stray_left = 0;
  bit frame_open = 0;
  bit quiet_inputs = 0;

  // egress consumer
  int ready_mode = 0;                        // 0 high, 1 random, 2 random with long stalls
  int stall_left = 0;
  longint records = 0;                       // records taken since the last core reset
  longint summaries = 0;
  longint summaries_due = 0;

  // frame in flight
  bit frame_active = 0;
  longint frame_accept = 0;
  longint frame_eof = 0;
  longint first_edge[GATES];
  longint last_edge[GATES];
  longint edge_count[GATES];
  int frames_checked = 0;

  // scan
  bit scan_hold = 0;

  // ring
  typedef struct packed {
    logic rst_n;
    logic shift;
    logic update;
    logic capture;
    logic in;
  } ring_command_t;

  ring_command_t ring_q[$];
  longint ring_cycle = 0;
  bit ring_expect = 1;                       // the coming ring edge must pass the gate
  bit ring_scan_seen = 0;
  longint busy_until = -1;                   // last ring edge of the running transfer
  real root_ring_until = -1.0;               // end of the root gate's share of a transfer
  int transfers = 0;
  int refusals = 0;

  // idle figures
  longint idle_edges = 0;                    // core edges checked with nothing to do
  longint odd_gaps = 0;                      // idle gaps after an odd record count

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns, core cycle %0d, step %s: %s", $realtime, cycle, step_name, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void step(string name);
    step_name = name;
    $display("  step %s at %0.1f ns", name, $realtime);
  endfunction

  // CORE CHECKS
  function automatic void sample(int first, int last);
    for (int g = first; g <= last; g++) begin
      longint unsigned count;
      count = edges[g] - seen[g];
      seen[g] = edges[g];
      ticked[g] = count != 0;
      if (count > 1 && started)
        fail($sformatf("%0d edges of the %s clock in one cycle", count, gate_name(g)));
    end
  endfunction

  function automatic void check_frame();
    longint summary_edge;
    int candidates;
    summary_edge = cycle;
    candidates = int'(record_now[111:96]);
    frames_checked++;
    for (int g = GATE_SORT; g <= GATE_POST; g++)
      if (edge_count[g] != 0 && edge_count[g] != last_edge[g] - first_edge[g] + 1)
        fail($sformatf("%s clock stopped and started again within the frame (%0d edges from %0d to %0d)",
                       gate_name(g), edge_count[g], first_edge[g], last_edge[g]));
    if (edge_count[GATE_SORT] == 0) begin
      fail("sort clock never ran in the frame");
      return;
    end
    if (first_edge[GATE_SORT] != frame_accept + 2)
      fail($sformatf("sort clock started %0d cycles after the sof beat, not 2",
                     first_edge[GATE_SORT] - frame_accept));
    if (last_edge[GATE_SORT] < frame_eof + 5)
      fail("sort clock stopped before the ingress pipeline had drained");
    if (candidates == 0) begin
      if (edge_count[GATE_MERGE] != 0)
        fail($sformatf("merge clock ran %0d edges in a frame with no candidates", edge_count[GATE_MERGE]));
      if (edge_count[GATE_POST] == 0 || first_edge[GATE_POST] != last_edge[GATE_SORT] + 1)
        fail("post clock did not follow the sort clock in a frame with no candidates");
    end else begin
      if (edge_count[GATE_MERGE] == 0 || first_edge[GATE_MERGE] != last_edge[GATE_SORT] + 1)
        fail("merge clock did not start on the edge after the sort clock stopped");
      else if (edge_count[GATE_POST] == 0 || first_edge[GATE_POST] <= first_edge[GATE_MERGE])
        fail("post clock started before the merge phase");
      else if (last_edge[GATE_POST] <= last_edge[GATE_MERGE])
        fail("merge clock ran to the end of the summary");
    end
    if (edge_count[GATE_POST] != 0 && last_edge[GATE_POST] > summary_edge - 2)
      fail("post clock still ran when the summary left the block");
  endfunction

  function automatic void check_core();
    bit forced;
    bit early;
    bit after_release;
    bit root_allowed;
    real edge_time;

    edge_time = $realtime - core_high_ns;
    forced = scan_now || (resetting && cycle >= reset_fall + 2 && (reset_rise < 0 || cycle <= reset_rise + 1));
    after_release = resetting && reset_rise >= 0 && cycle > reset_rise + 1;
    // the reset has not yet passed the synchronizer
    early = resetting && cycle < reset_fall + 2;

    if (forced)
      for (int g = GATE_IN; g <= GATE_POST; g++)
        if (!ticked[g])
          fail($sformatf("%s gate closed during %s", gate_name(g), scan_now ? "scan" : "core reset"));

    // input register
    if (!forced && !early && ticked[GATE_IN] != load_now)
      fail(load_now ? "input register clock missed an accepted beat"
                    : "input register clock ran without an accepted beat");

    // root
    if (after_release && !ticked[GATE_ROOT])
      fail("root gate closed while npu_ready was still low after reset");
    if (frame_active && cycle > frame_accept && !ticked[GATE_ROOT])
      fail("root gate closed inside a frame");
    root_allowed = forced || resetting || frame_active || load_now || edge_time <= root_ring_until;
    if (ticked[GATE_ROOT] && !root_allowed)
      fail("root clock edge in idle");
    if (!root_allowed && !frame_active)
      idle_edges++;

    // unit gates
    for (int g = GATE_SORT; g <= GATE_POST; g++) begin
      if (!ticked[g] || forced)
        continue;
      if (frame_active) begin
        if (edge_count[g] == 0)
          first_edge[g] = cycle;
        last_edge[g] = cycle;
        edge_count[g]++;
      end else if (!resetting || after_release) begin
        fail($sformatf("%s clock edge outside its phase", gate_name(g)));
      end
    end
  endfunction

  function automatic void start_frame();
    frame_active = 1;
    frame_accept = cycle;
    frame_eof = 0;
    for (int g = 0; g < GATES; g++) begin
      first_edge[g] = 0;
      last_edge[g] = 0;
      edge_count[g] = 0;
    end
  endfunction

  function automatic void track_frame();
    if (load_now && sof_now && !frame_active && !resetting)
      start_frame();
    if (load_now && eof_now)
      frame_eof = cycle;
    if (taken_now) begin
      records++;
      if (last_now) begin
        summaries++;
        if (frame_active)
          check_frame();
        else
          fail("summary without a frame");
        frame_active = 0;
      end
    end
  endfunction

  // CORE DRIVE
  function automatic void drive_reset();
    if (reset_hold && core_rst_n === 1'b1) begin
      core_rst_n = 1'b0;
      reset_fall = cycle + 1;
      reset_rise = -1;
      resetting = 1;
      frame_active = 0;
      frame_open = 0;
      driving = 0;
      beat_q.delete();
      stray_left = 0;
      summaries_due = summaries;
    end else if (!reset_hold && core_rst_n === 1'b0) begin
      core_rst_n = 1'b1;
      reset_rise = cycle + 1;
      frame_open = 0;
      records = 0;
    end
    // npu_ready rises on the third edge that sees the reset released
    if (resetting && reset_rise >= 0 && cycle == reset_rise + 2) begin
      if (npu_ready !== 1'b1)
        fail("npu_ready still low on the third edge after the reset was released");
      resetting = 0;
    end
  endfunction

  function automatic void drive_ingress();
    load_next = 0;
    sof_next = 0;
    eof_next = 0;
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
      if (npu_ready === 1'b1 && (current.sof || frame_open)) begin
        load_next = 1;
        sof_next = current.sof && !frame_open;
        eof_next = current.eof;
        frame_open = !current.eof;
        driving = 0;
      end
      return;
    end
    if (driving)
      gap_left--;
    // beats without npu_sof outside a frame are refused
    if (stray_left > 0 && !frame_open) begin
      stray_left--;
      npu_valid = 1'b1;
      npu_sof = 1'b0;
      npu_eof = noise.chance(30);
      npu_data = noise.wide();
      return;
    end
    npu_valid = 1'b0;
    if (!quiet_inputs) begin
      npu_data = noise.wide();
      npu_sof = noise.chance(50);
      npu_eof = noise.chance(50);
    end
  endfunction

  function automatic void drive_egress();
    bit ready;
    case (ready_mode)
      0: ready = 1;
      1: ready = noise.chance(50);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end else if (noise.range(0, 99) < 2) begin
          stall_left = noise.range(20, 400);
          ready = 0;
        end else begin
          ready = noise.chance(70);
        end
      end
    endcase
    det_ready = ready;
    taken_next = det_valid === 1'b1 && ready && !resetting;
    last_next = det_last === 1'b1;
    record_next = det_data;
  endfunction

  function automatic void core_step();
    cycle++;
    scan_now = scan_en === 1'b1;
    sample(GATE_IN, GATE_POST);
    if (started) begin
      check_core();
      track_frame();
    end
    drive_reset();
    drive_ingress();
    drive_egress();
    scan_en = scan_hold;
    load_now = load_next;
    sof_now = sof_next;
    eof_now = eof_next;
    taken_now = taken_next;
    last_now = last_next;
    record_now = record_next;
  endfunction

  // A clock that starts from a random value falls at time zero.
  always @(negedge core_clk)
    if ($realtime > 0.0)
      core_step();

  // RING
  // Commands are driven a little after the falling edge and checked at the
  // next falling edge. The gate must tick on an edge with a command, during
  // the ring reset, and for the transfer after an update that was taken.
  task automatic ring_step();
    ring_command_t entry;
    bit scan_high;
    bit command;
    bit taken;

    ring_cycle++;
    sample(GATE_RING, GATE_RING);
    scan_high = scan_en === 1'b1;
    if (started) begin
      if (ring_scan_seen || scan_high) begin
        if (ring_scan_seen && scan_high && !ticked[GATE_RING])
          fail("ring gate closed during scan");
      end else if (ticked[GATE_RING] && !ring_expect) begin
        fail("ring clock edge between ring commands");
      end else if (!ticked[GATE_RING] && ring_expect) begin
        fail("ring gate closed on a ring command or transfer");
      end
    end
    ring_scan_seen = scan_high;

    if (ring_q.size() > 0) begin
      entry = ring_q.pop_front();
    end else begin
      entry = '0;
      entry.rst_n = 1'b1;
      entry.in = noise.chance(50);
    end
    command = entry.shift || entry.update || entry.capture;
    taken = entry.rst_n && entry.update && !entry.capture && ring_cycle + 1 > busy_until;
    if (entry.rst_n && entry.update && !entry.capture && !taken)
      refusals++;
    if (taken) begin
      busy_until = ring_cycle + 1 + TRANSFER_RING_CYCLES;
      root_ring_until = $realtime + RING_PERIOD_NS / 2.0 + 3.0 * RING_PERIOD_NS + ACK_CORE_CYCLES * period_ns;
      transfers++;
    end
    ring_expect = command || !entry.rst_n || ring_cycle + 1 <= busy_until;
    #1.0;
    ring_rst_n = entry.rst_n;
    ring_shift = entry.shift;
    ring_update = entry.update;
    ring_capture = entry.capture;
    ring_in = entry.in;
  endtask

  always @(negedge ring_clk)
    if ($realtime > 0.0)
      ring_step();

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic ring_wait();
    while (ring_q.size() > 0 || ring_cycle <= busy_until + 1)
      @(negedge ring_clk);
  endtask

  task automatic ring_push(bit rst_n, bit shift, bit update, bit capture, bit in);
    ring_command_t entry;
    entry.rst_n = rst_n;
    entry.shift = shift;
    entry.update = update;
    entry.capture = capture;
    entry.in = in;
    ring_q.push_back(entry);
  endtask

  task automatic ring_write(cfg_t cfg, bit wait_done = 1);
    chain_t word;
    word = {3'(rng.range(0, 7)), cfg};
    for (int i = 0; i < 432; i++)
      ring_push(1, 1, 0, 0, word[i]);
    repeat (rng.range(0, 3))
      ring_push(1, 0, 0, 0, rng.chance(50));
    ring_push(1, rng.chance(50), 1, 0, rng.chance(50));
    if (wait_done)
      ring_wait();
  endtask

  task automatic ring_read();
    ring_push(1, 0, 0, 1, 0);
    for (int i = 0; i < 432; i++)
      ring_push(1, 1, 0, 0, rng.chance(50));
    ring_wait();
  endtask

  task automatic ring_reset(int length);
    for (int i = 0; i < length; i++)
      ring_push(0, rng.chance(50), rng.chance(30), rng.chance(30), rng.chance(50));
    ring_wait();
  endtask

  task automatic core_reset(int length);
    reset_hold = 1;
    core_cycles(length);
    reset_hold = 0;
    while (resetting)
      @(negedge core_clk);
  endtask

  task automatic push_frame(scene frame, int gap_percent, int gap_max);
    int beats;
    beats = frame_beats(frame.cfg);
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = frame.beat_data(b);
      beat.sof = b == 0;
      beat.eof = b == beats - 1;
      beat.gap = 0;
      if (gap_percent > 0 && rng.range(0, 99) < gap_percent)
        beat.gap = rng.range(1, gap_max);
      beat_q.push_back(beat);
    end
    summaries_due++;
  endtask

  task automatic wait_frame(longint timeout_cycles = 400000);
    longint limit;
    limit = cycle + timeout_cycles;
    while (summaries < summaries_due) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail("timeout waiting for the summary");
        $finish;
      end
    end
  endtask

  task automatic run_frame(scene frame, int gap_percent = 10, int gap_max = 4);
    push_frame(frame, gap_percent, gap_max);
    wait_frame();
  endtask

  // Nothing is offered in the gap, so every root edge in it is a fault.
  task automatic idle_gap(int length, bit strays = 0);
    longint quiet_start;
    quiet_start = idle_edges;
    if (strays)
      stray_left = rng.range(1, length / 2);
    core_cycles(length);
    if (idle_edges - quiet_start < longint'(length / 2))
      fail($sformatf("idle gap of %0d cycles had only %0d cycles without work", length, idle_edges - quiet_start));
    if (records % 2 == 1)
      odd_gaps++;
  endtask

  function automatic cfg_t small_cfg(int w0, int h0, int w1, int h1, int w2, int h2);
    cfg_t cfg;
    cfg = cfg_default();
    cfg = set_grid(cfg, 0, w0, h0);
    cfg = set_grid(cfg, 1, w1, h1);
    cfg = set_grid(cfg, 2, w2, h2);
    cfg = set_image(cfg, 8 * w0, 8 * h0);
    for (int c = 0; c < 8; c++)
      cfg = set_thr(cfg, c, rng.range(-10, 30));
    return cfg;
  endfunction

  function automatic scene busy_scene(cfg_t cfg, int permille, int objects);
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

  // the main bench's workload frame, then its idle gap
  task automatic test_workload();
    cfg_t cfg;
    scene frame;
    cfg = cfg_default();
    for (int c = 0; c < 8; c++)
      cfg = set_thr(cfg, c, 4 * c - 12);
    cfg = set_topk(cfg, 1024);
    cfg = set_iou_thr(cfg, 'h40);
    step("configuration");
    ring_write(cfg);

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
    quiet_inputs = 1;
    run_frame(frame, 0, 0);

    step("idle gap");
    idle_gap(int'(21000.0 / period_ns));
    $display("  workload: %0d records, %0d idle edges checked", records, idle_edges);
  endtask

  // small frames with their own configurations, back-pressure and ring traffic
  task automatic test_frames();
    cfg_t cfg;

    step("reset idle");
    idle_gap(300, 1);

    // one summary alone leaves the egress pointers odd
    step("no candidates");
    cfg = small_cfg(12, 6, 6, 4, 3, 2);
    cfg = set_topk(cfg, 0);
    ring_write(cfg);
    ring_read();
    run_frame(busy_scene(cfg, 200, 2));
    idle_gap(rng.range(100, 400), 1);

    step("refused update");
    cfg = set_topk(cfg, rng.range(1, 60));
    ring_write(cfg, 0);
    ring_push(1, 0, 0, 0, 0);
    ring_push(1, 0, 1, 0, 0);
    ring_wait();
    if (refusals == 0)
      fail("the second update was not refused");
    run_frame(busy_scene(cfg, 200, 3));
    idle_gap(rng.range(100, 400));

    for (int f = 0; f < 6; f++) begin
      step($sformatf("frame %0d", f));
      ready_mode = f % 3;
      cfg = random_cfg(rng, 800);
      ring_write(cfg);
      if (rng.chance(50))
        push_frame(busy_scene(cfg, rng.range(5, 300), rng.range(0, 4)), 20, 6);
      else
        push_frame(busy_scene(cfg, rng.range(5, 300), rng.range(0, 4)), 0, 0);
      // a transfer while the frame runs
      if (f % 2 == 1)
        ring_write(small_cfg(8, 4, 4, 2, 2, 1));
      wait_frame();
      ready_mode = 0;
      idle_gap(rng.range(50, 600), f % 2 == 0);
    end

    if (odd_gaps == 0)
      fail("no idle gap followed an odd number of records");
    $display("  frames: %0d frames, %0d records, %0d transfers, %0d refused, %0d odd gaps",
             frames_checked, records, transfers, refusals, odd_gaps);
  endtask

  task automatic test_resets();
    cfg_t cfg;
    scene frame;

    step("reset idle");
    idle_gap(500);

    step("second reset");
    core_reset(rng.range(2, 20));
    idle_gap(300, 1);

    step("reset in a frame");
    cfg = small_cfg(24, 12, 12, 6, 6, 3);
    cfg = set_topk(cfg, 200);
    ring_write(cfg);
    frame = busy_scene(cfg, 150, 4);
    push_frame(frame, 0, 0);
    core_cycles(rng.range(300, 900));
    core_reset(rng.range(3, 12));
    idle_gap(300);

    step("reset with a beat waiting");
    frame = busy_scene(cfg, 150, 4);
    reset_hold = 1;
    core_cycles(4);
    push_frame(frame, 0, 0);
    core_cycles(rng.range(4, 12));
    reset_hold = 0;
    wait_frame();
    idle_gap(300);

    step("ring reset");
    ring_reset(rng.range(1, 6));
    ring_write(cfg);
    idle_gap(200);

    step("scan enable");
    scan_hold = 1;
    core_cycles(rng.range(40, 80));
    scan_hold = 0;
    idle_gap(200);

    step("frame after scan");
    run_frame(busy_scene(cfg, 150, 4));
    idle_gap(300);
    $display("  resets: %0d frames, %0d idle edges checked", frames_checked, idle_edges);
  endtask

  task automatic run();
    case (test_name)
      "workload": watchdog_us = 150.0;
      default: watchdog_us = 400.0;
    endcase
    $display("detpost_gating_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        $finish;
      end
    join_none

    // both resets from time zero
    core_cycles(2);
    for (int g = 0; g < GATES; g++)
      if (probes[g] != 1)
        fail($sformatf("%0d probes in the %s gate", probes[g], gate_name(g)));
    if (strangers != 0)
      fail($sformatf("%0d gate cells that are none of the six", strangers));
    for (int g = 0; g < GATES; g++)
      seen[g] = edges[g];
    started = 1;
    ring_reset(2);
    core_cycles(4);
    reset_hold = 0;
    while (resetting)
      @(negedge core_clk);

    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (frames_checked == 0)
      fail("no frame was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // CLOCKS AND MAIN
  initial begin
    prng phase;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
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
    scan_en = 1'b0;
    scan_in = '0;
    for (int g = 0; g < GATES; g++) begin
      seen[g] = 0;
      ticked[g] = 0;
      first_edge[g] = 0;
      last_edge[g] = 0;
      edge_count[g] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.673;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    noise = new(longint'(seed) * 7919 + 11);
    phase = new(longint'(seed) + 23);
    ring_phase_ns = 0.001 * phase.range(1, 9999);
    // The tasks are inlined into this block, which the simulator splits
    // into several functions when it is large. A fork that is joined loses
    // its join across that split, so the clocks start with join_none.
    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    run();
  end

endmodule

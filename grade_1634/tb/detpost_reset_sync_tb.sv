`timescale 1ns / 1ps

// Directed bench of the 1.634 GHz grade's second synchronizers (finding K1).
//
// The grade takes the root and unit gates' reset (rst_gates) and the root
// gate's ring request (req_gate) from two-flop synchronizers of their own,
// beside the logic's (rst, req_sync). Both chains of a pair sample the same
// input on the same edges, so in simulation they agree. In silicon a
// transition inside a first stage's window may be resolved one edge apart by
// the two chains. The bench emulates that by forcing one chain's first stage
// back to its old value for one edge, right after the edge that captured the
// transition, and checks the outcome that doc/interface.rst gives.
//
// Tests (+test=NAME):
//   reset_idle_lag_logic       2-cycle reset, idle; the logic chain sees fall and rise one edge after the gate chain
//   reset_idle_lag_gate        the same, the gate chain one edge after the logic chain
//   reset_idle_narrow_logic    the logic chain sees the fall late, the gate chain the rise late: one common edge, rst high one cycle
//   reset_idle_narrow_gate     the gate chain sees the fall late, the logic chain the rise late: rst_gates high one cycle
//   reset_output_lag_logic     the four cases again, in mid-traffic: NMS stalled on a full egress
//   reset_output_lag_gate
//   reset_output_narrow_logic
//   reset_output_narrow_gate
//   reset_ingress_narrow_logic the narrow cases in mid-traffic during ingress, beats arriving
//   reset_ingress_narrow_gate
//   ring_idle_lag_sync         ring transfer, idle core; req_sync one edge after req_gate at the rise and the fall
//   ring_idle_lag_gate         req_gate one edge after req_sync at the rise and the fall
//   ring_idle_narrow_sync      req_sync late at the rise, req_gate late at the fall
//   ring_idle_narrow_gate      req_gate late at the rise, req_sync late at the fall
//   short_pulse_logic_only     core_rst_n low for half a period; the logic chain resolves it as low, the gate chain as high
//   short_pulse_gate_only      the same pulse; the gate chain resolves it as low, the logic chain as high
//
// Bad inputs, to see that a test can fail:
//   +break=stuck    the forced chain is held for the whole event instead of one edge: it never sees the transition
//   +break=expect   one expectation is made deliberately wrong
//   +width=CYCLES   another reset width (core periods, real)
//
// Verdict: one line "RESET_SYNC PASS <test>" or "RESET_SYNC FAIL <test> ..." at the end.
//
// With +define+RELEASE_1_2 the bench compiles against the RTL of release 1.2,
// which has one synchronizer for each signal: the gate chain is the logic
// chain and the forces on the gate chain do nothing.

module detpost_reset_sync_tb;

  import detpost_ref_pkg::*;
  import detpost_stim_pkg::*;

  localparam real DELTA_NS = 0.020;      // transitions land this long before a core edge
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 2.345;

  // chains
  localparam int RST_LOGIC = 0;
  localparam int RST_GATE = 1;
  localparam int REQ_LOGIC = 2;
  localparam int REQ_GATE = 3;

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

  // Views of the two chains of each pair. In release 1.2 there is one chain.
  wire rst_logic = dut.rst;
  wire req_logic = dut.u_ring.req_sync;
`ifdef RELEASE_1_2
  wire rst_gate = dut.rst;
  wire req_gate = dut.u_ring.req_sync;
`else
  wire rst_gate = dut.u_clkrst.rst_gates;
  wire req_gate = dut.u_ring.req_gate;
`endif

  // RUN SETTINGS
  real period_ns;
  string test_name;
  string break_mode;
  int unsigned seed;
  real width_cycles;
  bit width_given;

  // BENCH STATE
  int errors = 0;
  int checks = 0;
  longint cyc = 0;                       // core_clk rising edges so far
  prng rng;
  frame_model model;
  cfg_t staged;                          // what the staging copy should hold
  bit model_blocked = 1;

  // ingress driver
  beat_t beat_q[$];
  bit offer = 0;                         // drive the head of beat_q
  longint beats_accepted = 0;
  longint last_accept_cycle = -1;        // edge that takes the last accepted beat

  // egress consumer
  bit consume = 1;
  longint records_taken = 0;
  longint records_unexpected = 0;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    cyc++;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("reset_sync: FAIL at %0.3f ns, edge %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void expect_bits(string name, logic [511:0] got, logic [511:0] want, int width = 1);
    logic [511:0] mask;
    mask = (width >= 512) ? '1 : ((512'(1) << width) - 1);
    checks++;
    if (((got ^ want) & mask) !== '0 || $isunknown(got & mask)) begin
      if (width <= 32)
        fail($sformatf("%s is %0h, expected %0h", name, got & mask, want & mask));
      else
        fail($sformatf("%s differs from its expected value (%0d bits; differing bits %0d)", name, width,
                       $countones((got ^ want) & mask)));
    end
  endfunction

  function automatic string describe(out_t record);
    if (record[128])
      return $sformatf("summary det %0d surv %0d drop %0d flags %b cand %0d first %b", record[15:0],
                       record[31:16], record[51:32], record[67:64], record[111:96], record[125]);
    return $sformatf("det x1 %0d y1 %0d x2 %0d y2 %0d score %0d class %0d pos %h ptr %0d first %b",
                     record[15:0], record[31:16], record[47:32], record[63:48], record[78:64],
                     record[82:80], record[104:84], record[116:105], record[125]);
  endfunction

  // PORT PROCESSES
  // Inputs change at the falling edge and are taken at the next rising edge.
  always @(negedge core_clk) begin
    // egress
    det_ready = consume;
    if (det_valid === 1'b1 && consume) begin
      out_t record;
      record = {det_last, det_data};
      records_taken++;
      if (model.expected.size() == 0) begin
        records_unexpected++;
        fail($sformatf("unexpected record: %s", describe(record)));
      end else begin
        out_t want;
        want = model.expected.pop_front();
        checks++;
        if (record !== want) begin
          fail("record differs from the reference model");
          $display("    got      %s", describe(record));
          $display("    expected %s", describe(want));
        end
      end
    end else if (det_valid !== 1'b1 && det_valid !== 1'b0 && cyc > 40) begin
      fail("det_valid unknown");
    end
    // ingress
    if (offer && beat_q.size() > 0) begin
      npu_valid = 1'b1;
      npu_data = beat_q[0].data;
      npu_sof = beat_q[0].sof;
      npu_eof = beat_q[0].eof;
      if (npu_ready === 1'b1) begin
        beat_t beat;
        beat = beat_q.pop_front();
        beats_accepted++;
        last_accept_cycle = cyc + 1;
        if (!model_blocked)
          void'(model.accept(beat.data, beat.sof, beat.eof, staged));
      end
    end else begin
      npu_valid = 1'b0;
      npu_sof = 1'b0;
      npu_eof = 1'b0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // FORCES ON THE FIRST STAGES
  // A force right after an edge puts the old value back into a first stage,
  // as if the flip-flop had resolved the other way on that edge. Released at
  // the falling edge, the stage keeps the value until the next rising edge
  // loads it again.
  task automatic force_stage(int chain, bit value);
    case (chain)
      RST_LOGIC: if (value) force dut.u_clkrst.u_rst_sync.first_stage = 1'b1;
                 else force dut.u_clkrst.u_rst_sync.first_stage = 1'b0;
      REQ_LOGIC: if (value) force dut.u_ring.u_req_sync.first_stage = 1'b1;
                 else force dut.u_ring.u_req_sync.first_stage = 1'b0;
`ifndef RELEASE_1_2
      RST_GATE: if (value) force dut.u_clkrst.u_rst_sync_gates.first_stage = 1'b1;
                else force dut.u_clkrst.u_rst_sync_gates.first_stage = 1'b0;
      REQ_GATE: if (value) force dut.u_ring.u_req_sync_gate.first_stage = 1'b1;
                else force dut.u_ring.u_req_sync_gate.first_stage = 1'b0;
`endif
      default: ;
    endcase
  endtask

  task automatic release_stage(int chain);
    case (chain)
      RST_LOGIC: release dut.u_clkrst.u_rst_sync.first_stage;
      REQ_LOGIC: release dut.u_ring.u_req_sync.first_stage;
`ifndef RELEASE_1_2
      RST_GATE: release dut.u_clkrst.u_rst_sync_gates.first_stage;
      REQ_GATE: release dut.u_ring.u_req_sync_gate.first_stage;
`endif
      default: ;
    endcase
  endtask

  function automatic logic stage_value(int chain);
    case (chain)
      RST_LOGIC: return dut.u_clkrst.u_rst_sync.first_stage;
      REQ_LOGIC: return dut.u_ring.u_req_sync.first_stage;
`ifndef RELEASE_1_2
      RST_GATE: return dut.u_clkrst.u_rst_sync_gates.first_stage;
      REQ_GATE: return dut.u_ring.u_req_sync_gate.first_stage;
`endif
      default: return 1'bx;
    endcase
  endfunction

  // HIGH CYCLES OF THE TWO RESETS
  // Each entry is the rising edge that samples the signal high.
  longint rst_edges[$];
  longint gate_edges[$];
  longint req_rise_logic = -1, req_rise_gate = -1, req_fall_logic = -1, req_fall_gate = -1;
  bit watch = 0;
  logic req_logic_seen = 1'b0, req_gate_seen = 1'b0;

  always @(negedge core_clk) begin
    if (watch) begin
      if (rst_logic === 1'b1)
        rst_edges.push_back(cyc + 1);
      if (rst_gate === 1'b1)
        gate_edges.push_back(cyc + 1);
    end
    if (req_logic === 1'b1 && req_logic_seen !== 1'b1)
      req_rise_logic = cyc;
    if (req_logic === 1'b0 && req_logic_seen === 1'b1)
      req_fall_logic = cyc;
    if (req_gate === 1'b1 && req_gate_seen !== 1'b1)
      req_rise_gate = cyc;
    if (req_gate === 1'b0 && req_gate_seen === 1'b1)
      req_fall_gate = cyc;
    req_logic_seen = req_logic;
    req_gate_seen = req_gate;
  end

  function automatic string edge_list(longint edges[$]);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", edges[i])};
    return text == "" ? "none" : text;
  endfunction

  function automatic int common_edges();
    int count;
    count = 0;
    foreach (rst_edges[i])
      foreach (gate_edges[j])
        if (rst_edges[i] == gate_edges[j])
          count++;
    return count;
  endfunction

  // TRANSFER COUNTS
  int ack_rises = 0, ack_falls = 0, stage_loads = 0, req_rises = 0, req_falls = 0;
  logic ack_prev = 1'b0, req_prev = 1'b0;

  always @(posedge dut.clk_core) begin
    if (dut.rst === 1'b0 && dut.u_ring.req_sync === 1'b1 && dut.u_ring.ack === 1'b0)
      stage_loads++;
  end

  always @(negedge core_clk) begin
    if (dut.u_ring.ack === 1'b1 && ack_prev === 1'b0)
      ack_rises++;
    if (dut.u_ring.ack === 1'b0 && ack_prev === 1'b1)
      ack_falls++;
    ack_prev = dut.u_ring.ack;
  end

  always @(negedge ring_clk) begin
    if (dut.u_ring.req === 1'b1 && req_prev === 1'b0)
      req_rises++;
    if (dut.u_ring.req === 1'b0 && req_prev === 1'b1)
      req_falls++;
    req_prev = dut.u_ring.req;
  end

  // RING DRIVER
  // Inputs change a nanosecond after the falling edge of ring_clk.
  task automatic ring_idle();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_exchange(chain_t word, output chain_t read);
    for (int i = 0; i < 432; i++) begin
      @(negedge ring_clk);
      #1.0;
      read[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = word[i];
    end
    @(negedge ring_clk);
    #1.0;
    ring_idle();
  endtask

  task automatic ring_command(bit capture, bit update);
    @(negedge ring_clk);
    #1.0;
    ring_capture = capture;
    ring_update = update;
    @(negedge ring_clk);
    #1.0;
    ring_idle();
  endtask

  task automatic ring_wait_idle(int limit_ring_cycles = 60);
    int n;
    n = 0;
    // req rises on the update edge, the core copies and acknowledges, req
    // falls, then ack falls and its synchronized copy returns low
    while (n < limit_ring_cycles && (dut.u_ring.req !== 1'b0 || dut.u_ring.ack !== 1'b0 ||
                                     dut.u_ring.ack_sync !== 1'b0 || req_logic !== 1'b0 || req_gate !== 1'b0)) begin
      @(negedge ring_clk);
      n++;
    end
    if (n >= limit_ring_cycles)
      fail($sformatf("ring handshake still busy after %0d ring cycles (req %b ack %b req_sync %b req_gate %b)",
                     limit_ring_cycles, dut.u_ring.req, dut.u_ring.ack, req_logic, req_gate));
  endtask

  task automatic ring_load(cfg_t cfg);
    chain_t unused;
    ring_exchange(cfg, unused);
  endtask

  task automatic ring_write(cfg_t cfg);
    ring_load(cfg);
    ring_command(0, 1);
    @(negedge ring_clk);
    ring_wait_idle();
    staged = cfg;
  endtask

  task automatic ring_check(cfg_t cfg, string label);
    chain_t read;
    ring_command(1, 0);
    ring_exchange('0, read);
    expect_bits({label, ": hold register read back"}, read[428:0], cfg[428:0], 429);
    expect_bits({label, ": nms_any_class read back"}, read[F_ANY_CLASS], cfg[F_ANY_CLASS]);
    expect_bits({label, ": busy and refused read back"}, read[F_BUSY:F_REFUSED], 2'b00, 2);
  endtask

  // FRAMES
  function automatic cfg_t small_cfg(int w0, int h0, int w1, int h1, int w2, int h2);
    cfg_t cfg;
    cfg = cfg_default();
    cfg = set_grid(cfg, 0, w0, h0);
    cfg = set_grid(cfg, 1, w1, h1);
    cfg = set_grid(cfg, 2, w2, h2);
    cfg = set_image(cfg, 8 * w0, 8 * h0);
    return cfg;
  endfunction

  function automatic cfg_t with_thresholds(cfg_t cfg, int low, int high);
    for (int c = 0; c < 8; c++)
      cfg = set_thr(cfg, c, rng.range(low, high));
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

  task automatic push_frame(scene frame, int beats);
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = frame.beat_data(b);
      beat.sof = b == 0;
      beat.eof = b == beats - 1;
      beat.gap = 0;
      beat_q.push_back(beat);
    end
  endtask

  task automatic wait_frame_done(string label, longint limit_cycles = 200000);
    longint limit;
    limit = cyc + limit_cycles;
    while ((beat_q.size() > 0 || model.open || model.expected.size() > 0 || npu_ready !== 1'b1) && cyc < limit)
      @(negedge core_clk);
    if (cyc >= limit)
      fail($sformatf("%s: frame not done after %0d cycles (%0d beats left, %0d records outstanding, npu_ready %b)",
                     label, limit_cycles, beat_q.size(), model.expected.size(), npu_ready));
    core_cycles(20);
    checks++;
  endtask

  task automatic run_frame(scene frame, string label);
    int closed;
    closed = model.frames_done;
    push_frame(frame, frame_beats(frame.cfg));
    offer = 1;
    wait_frame_done(label);
    checks++;
    if (model.frames_done != closed + 1)
      fail($sformatf("%s: the model closed %0d frames, expected 1", label, model.frames_done - closed));
    $display("reset_sync: %s: stored %0d candidates %0d detections %0d", label, model.last_stored,
             model.last_candidates, model.last_detections);
  endtask

  // RESET VALUES
  // A representative full set: configuration copies, egress state, the phase
  // and unit state machines, npu_ready and the input flags. Checked on the
  // first falling edge with rst low after the reset.
  function automatic void check_reset_values(string label);
    cfg_t reset_cfg;
    reset_cfg = cfg_default();
    // configuration
    expect_bits({label, ": u_ring.stage_cfg"}, dut.u_ring.stage_cfg, reset_cfg[428:0], 429);
    expect_bits({label, ": u_ring.stage_any_class"}, dut.u_ring.stage_any_class, 0);
    expect_bits({label, ": u_ctrl.active_cfg"}, dut.u_ctrl.active_cfg, reset_cfg[428:0], 429);
    expect_bits({label, ": u_ctrl.active_any_class"}, dut.u_ctrl.active_any_class, 0);
    expect_bits({label, ": u_ring.ack"}, dut.u_ring.ack, 0);
    // frame control
    expect_bits({label, ": u_ctrl.phase"}, dut.u_ctrl.phase, 0, 3);
    expect_bits({label, ": u_ctrl.core_busy"}, dut.u_ctrl.core_busy, 0);
    expect_bits({label, ": u_ctrl.sort_en"}, dut.u_ctrl.sort_en, 0);
    expect_bits({label, ": u_ctrl.merge_en"}, dut.u_ctrl.merge_en, 0);
    expect_bits({label, ": u_ctrl.post_en"}, dut.u_ctrl.post_en, 0);
    expect_bits({label, ": u_ctrl.merge_start"}, dut.u_ctrl.merge_start, 0);
    expect_bits({label, ": u_ctrl.post_start"}, dut.u_ctrl.post_start, 0);
    expect_bits({label, ": u_ctrl.frame_done"}, dut.u_ctrl.frame_done, 0);
    expect_bits({label, ": u_ctrl.cand_count"}, dut.u_ctrl.cand_count, 0, 11);
    expect_bits({label, ": u_ctrl.detection_count"}, dut.u_ctrl.detection_count, 0, 9);
    // ingress (clk_free and clk_core)
    expect_bits({label, ": npu_ready"}, npu_ready, break_mode == "expect" ? 1 : 0);
    expect_bits({label, ": u_ingress.frame_open"}, dut.u_ingress.frame_open, 0);
    expect_bits({label, ": u_ingress.in_valid"}, dut.u_ingress.in_valid, 0);
    expect_bits({label, ": u_ingress.in_first"}, dut.u_ingress.in_first, 0);
    expect_bits({label, ": u_ingress.in_eof"}, dut.u_ingress.in_eof, 0);
    expect_bits({label, ": u_ingress.in_sof_inside"}, dut.u_ingress.in_sof_inside, 0);
    expect_bits({label, ": u_ingress.rst_delayed"}, dut.u_ingress.rst_delayed, 1);
    expect_bits({label, ": u_ingress.s2_valid"}, dut.u_ingress.s2_valid, 0);
    expect_bits({label, ": u_ingress.s3_valid"}, dut.u_ingress.s3_valid, 0);
    expect_bits({label, ": u_ingress.s4_valid"}, dut.u_ingress.s4_valid, 0);
    expect_bits({label, ": u_ingress.key_count"}, dut.u_ingress.key_count, 0, 3);
    expect_bits({label, ": u_ingress.survivors"}, dut.u_ingress.survivors, 0, 13);
    expect_bits({label, ": u_ingress.dropped"}, dut.u_ingress.dropped, 0, 20);
    expect_bits({label, ": u_ingress.flags"}, dut.u_ingress.flags, 0, 4);
    expect_bits({label, ": u_ingress.ingress_done"}, dut.u_ingress.ingress_done, 0);
    expect_bits({label, ": u_ingress.u_position.cursor_level"}, dut.u_ingress.u_position.cursor_level, 3, 2);
    expect_bits({label, ": u_ingress.u_position.at_start"}, dut.u_ingress.u_position.at_start, 0);
    // sorter (clk_sort)
    expect_bits({label, ": u_sorter.fill"}, dut.u_sorter.fill, 0, $bits(dut.u_sorter.fill));
    expect_bits({label, ": u_sorter.flush"}, dut.u_sorter.flush, 0);
    expect_bits({label, ": u_sorter.net_valid"}, dut.u_sorter.net_valid, 0);
    expect_bits({label, ": u_sorter.sw_row"}, dut.u_sorter.sw_row, 0, 8);
    expect_bits({label, ": u_sorter.sort_done"}, dut.u_sorter.sort_done, 0);
    // merge (clk_merge)
    expect_bits({label, ": u_merge.state"}, dut.u_merge.state, 0, 2);
    expect_bits({label, ": u_merge.merge_done"}, dut.u_merge.merge_done, 0);
    expect_bits({label, ": u_merge.gen_valid"}, dut.u_merge.gen_valid, 0);
    expect_bits({label, ": u_merge.parity"}, dut.u_merge.parity, 0);
    // decode and NMS (clk_post)
    expect_bits({label, ": u_decode.running"}, dut.u_decode.running, 0);
    expect_bits({label, ": u_decode.count"}, dut.u_decode.count, 0, 11);
    expect_bits({label, ": u_decode.next_index"}, dut.u_decode.next_index, 0, 11);
    expect_bits({label, ": u_decode.cand_end"}, dut.u_decode.cand_end, 0);
    expect_bits({label, ": u_decode.valid"}, dut.u_decode.valid, 0, $bits(dut.u_decode.valid));
    expect_bits({label, ": u_decode.u_divider.busy"}, dut.u_decode.u_divider.busy, 0);
    expect_bits({label, ": u_decode.u_divider.step"}, dut.u_decode.u_divider.step, 0, 5);
    expect_bits({label, ": u_nms.cur_valid"}, dut.u_nms.cur_valid, 0);
    expect_bits({label, ": u_nms.tail_valid"}, dut.u_nms.tail_valid, 0, $bits(dut.u_nms.tail_valid));
    expect_bits({label, ": u_nms.kept"}, dut.u_nms.kept, 0, 9);
    expect_bits({label, ": u_nms.kept_small"}, dut.u_nms.kept_small, 1);
    expect_bits({label, ": u_nms.running"}, dut.u_nms.running, 0);
    expect_bits({label, ": u_nms.end_seen"}, dut.u_nms.end_seen, 0);
    expect_bits({label, ": u_nms.nms_done"}, dut.u_nms.nms_done, 0);
    expect_bits({label, ": u_nms.blocked"}, dut.u_nms.blocked, 0);
    // egress
    expect_bits({label, ": det_valid"}, det_valid, 0);
    expect_bits({label, ": det_last"}, det_last, 0);
    expect_bits({label, ": u_egress.first_pending"}, dut.u_egress.first_pending, 1);
    expect_bits({label, ": u_egress.write_ptr"}, dut.u_egress.write_ptr, 0, $bits(dut.u_egress.write_ptr));
    expect_bits({label, ": u_egress.read_ptr"}, dut.u_egress.read_ptr, 0, $bits(dut.u_egress.read_ptr));
    expect_bits({label, ": u_egress.egress_busy"}, dut.u_egress.egress_busy, 0);
`ifndef RELEASE_1_2
    expect_bits({label, ": u_egress.fifo_count"}, dut.u_egress.fifo_count, 0, 2);
    expect_bits({label, ": u_egress.fill_slot"}, dut.u_egress.fill_slot, 0);
    expect_bits({label, ": u_egress.port_select"}, dut.u_egress.port_select, 2'b01, 2);
    for (int g = 0; g < 8; g++)
      expect_bits($sformatf("%s: u_egress.group_select[%0d]", label, g), dut.u_egress.group_select[g], 2'b01, 2);
    expect_bits({label, ": u_egress.slot_valid"}, dut.u_egress.slot_valid, 0, 2);
    expect_bits({label, ": u_egress.slot_last"}, dut.u_egress.slot_last, 0, 2);
    // the root enable flip-flop holds the gate open while npu_ready is low
    expect_bits({label, ": u_clkrst.root_enable"}, dut.u_clkrst.root_enable, 1);
`endif
  endfunction

  // RESET PULSE
  // core_rst_n falls DELTA_NS before edge e0 and rises width periods later.
  // Both chains then load the fall on e0 and the rise on the first edge after
  // it. late_fall[c] puts chain c's first stage back high right after e0, so
  // that it sees the fall on the next edge; late_rise[c] puts it back low
  // right after the edge that loads the rise. With +break=stuck the chain
  // that should see the fall late is held high until after the rise.
  task automatic reset_pulse(real width, bit late_fall_logic, bit late_fall_gate, bit late_rise_logic, bit late_rise_gate);
    bit stuck;
    stuck = break_mode == "stuck";
    rst_edges.delete();
    gate_edges.delete();
    watch = 1;
    @(posedge core_clk);
    #(period_ns - DELTA_NS);
    core_rst_n = 1'b0;
    fork
      begin
        #(width * period_ns);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);              // e0
        #0.001;
        if (late_fall_logic)
          force_stage(RST_LOGIC, 1'b1);
        if (late_fall_gate)
          force_stage(RST_GATE, 1'b1);
        if (stuck) begin
          wait (core_rst_n === 1'b1);
          @(posedge core_clk);
        end
        @(negedge core_clk);
        if (late_fall_logic)
          release_stage(RST_LOGIC);
        if (late_fall_gate)
          release_stage(RST_GATE);
      end
      begin
        wait (core_rst_n === 1'b1);
        @(posedge core_clk);              // the edge that loads the rise
        #0.001;
        if (late_rise_logic && !(stuck && late_fall_logic))
          force_stage(RST_LOGIC, 1'b0);
        if (late_rise_gate && !(stuck && late_fall_gate))
          force_stage(RST_GATE, 1'b0);
        @(negedge core_clk);
        if (late_rise_logic && !(stuck && late_fall_logic))
          release_stage(RST_LOGIC);
        if (late_rise_gate && !(stuck && late_fall_gate))
          release_stage(RST_GATE);
      end
    join
  endtask

  task automatic reset_and_check(string label, real width, bit late_fall_logic, bit late_fall_gate,
                                 bit late_rise_logic, bit late_rise_gate, scene next_frame, int next_beats);
    longint rst_low_edge;
    longint ready_edge;
    longint accept_edge;
    int n;
    bit rose;
    fork
      reset_pulse(width, late_fall_logic, late_fall_gate, late_rise_logic, late_rise_gate);
      begin
        // follow rst at every falling edge
        n = 0;
        rose = 0;
        rst_low_edge = -1;
        while (n < 14) begin
          @(negedge core_clk);
          n++;
          if (rst_logic === 1'b1)
            rose = 1;
          // once npu_ready is low, the NPU holds the first beat of its next
          // frame at the port
          if (rose && npu_ready === 1'b0 && !offer) begin
            model.abort();
            model.flush();
            model_blocked = 0;
            staged = cfg_default();
            beat_q.delete();
            push_frame(next_frame, next_beats);
            offer = 1;
          end
          if (rose && rst_logic === 1'b0) begin
            rst_low_edge = cyc;
            break;
          end
        end
        checks++;
        if (!rose) begin
          fail($sformatf("%s: rst never rose", label));
          core_cycles(2);
        end
        // first falling edge with rst low: every register at its reset value
        check_reset_values(label);
        // npu_ready rises on the next edge, and the waiting beat is taken on the one after
        accept_edge = -1;
        ready_edge = -1;
        if (!offer) begin
          model.abort();
          model.flush();
          model_blocked = 0;
          staged = cfg_default();
          beat_q.delete();
          push_frame(next_frame, next_beats);
          offer = 1;
        end
        for (int i = 0; i < 6 && accept_edge < 0; i++) begin
          @(negedge core_clk);
          if (npu_ready === 1'b1 && ready_edge < 0)
            ready_edge = cyc;
          if (dut.u_ingress.in_valid === 1'b1 && dut.u_ingress.frame_start === 1'b1)
            accept_edge = cyc;
        end
        checks++;
        if (rst_low_edge >= 0 && ready_edge != rst_low_edge + 1)
          fail($sformatf("%s: npu_ready rose on edge %0d, expected %0d (rst low from edge %0d)", label,
                         ready_edge, rst_low_edge + 1, rst_low_edge));
        checks++;
        if (ready_edge < 0 || accept_edge != ready_edge + 1)
          fail($sformatf("%s: the waiting sof beat was taken on edge %0d, expected %0d, the first edge with npu_ready high",
                         label, accept_edge, ready_edge + 1));
      end
    join
    watch = 0;
    $display("reset_sync: %s: rst high on edges %s, rst_gates high on edges %s, %0d in common", label,
             edge_list(rst_edges), edge_list(gate_edges), common_edges());
  endtask

  // Checks that the emulation gave the intended pattern of reset edges.
  function automatic void check_pattern(string label, int logic_count, longint logic_first_offset,
                                        int gate_count, longint gate_first_offset);
    longint base;
    if (break_mode != "")
      return;
    base = rst_edges.size() > 0 ? rst_edges[0] : -1;
    if (gate_edges.size() > 0 && (base < 0 || gate_edges[0] < base))
      base = gate_edges[0];
    checks++;
    if (rst_edges.size() != logic_count || gate_edges.size() != gate_count ||
        (logic_count > 0 && rst_edges[0] - base != logic_first_offset) ||
        (gate_count > 0 && gate_edges[0] - base != gate_first_offset))
      fail($sformatf("%s: emulation gave rst on %s and rst_gates on %s, not the intended pattern", label,
                     edge_list(rst_edges), edge_list(gate_edges)));
  endfunction

  // TESTS
  cfg_t cfg_b;                           // small frame, agnostic NMS
  cfg_t cfg_c;                           // larger frame, many detections

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle();
    npu_valid = 1'b0;
    npu_sof = 1'b0;
    npu_eof = 1'b0;
    npu_data = '0;
    det_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (3) @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    core_cycles(10);
    core_rst_n = 1'b1;
    staged = cfg_default();
    model_blocked = 0;
    core_cycles(10);
    checks++;
    if (npu_ready !== 1'b1)
      fail("npu_ready not high after the first reset");
  endtask

  // A reset of the stated width with the chains one edge apart, idle or in
  // mid-traffic, then the frame whose sof beat waited during the reset (the
  // reset configuration) and a frame with the ring's configuration.
  task automatic test_reset(string where, string variant);
    bit lf_l, lf_g, lr_l, lr_g;
    scene next_frame;
    string label;
    label = {"reset_", where, "_", variant};
    case (variant)
      "lag_logic":    begin lf_l = 1; lf_g = 0; lr_l = 1; lr_g = 0; end
      "lag_gate":     begin lf_l = 0; lf_g = 1; lr_l = 0; lr_g = 1; end
      "narrow_logic": begin lf_l = 1; lf_g = 0; lr_l = 0; lr_g = 1; end
      "narrow_gate":  begin lf_l = 0; lf_g = 1; lr_l = 1; lr_g = 0; end
      default: begin fail({"unknown variant ", variant}); return; end
    endcase
    // before: a non-default configuration in both copies, records through
    // the egress
    ring_write(cfg_b);
    run_frame(busy_scene(cfg_b, 200, 3), "frame before the reset");
    if (where == "output") begin
      // NMS stalls on a full egress: four records wait behind the port
      ring_write(cfg_c);
      consume = 0;
      push_frame(busy_scene(cfg_c, 200, 30), frame_beats(cfg_c));
      offer = 1;
      for (int i = 0; i < 100000 && !(dut.u_ctrl.phase == 3'd4 && dut.u_egress.egress_busy === 1'b1 &&
`ifndef RELEASE_1_2
                                      dut.u_egress.fifo_count == 2'd3 && dut.u_egress.slot_valid == 2'b11 &&
`endif
                                      dut.u_nms.blocked === 1'b1); i++)
        @(negedge core_clk);
      core_cycles(20);
      checks++;
      if (dut.u_ctrl.phase != 3'd4 || dut.u_egress.egress_busy !== 1'b1)
        fail($sformatf("%s: the frame did not stall in POST with the egress full (phase %0d)", label, dut.u_ctrl.phase));
      $display("reset_sync: %s: reset in phase %0d with the egress busy, %0d records waiting in the model",
               label, dut.u_ctrl.phase, model.expected.size());
    end else if (where == "ingress") begin
      ring_write(cfg_c);
      push_frame(busy_scene(cfg_c, 200, 30), frame_beats(cfg_c));
      offer = 1;
      while (beat_q.size() > frame_beats(cfg_c) / 2)
        @(negedge core_clk);
      $display("reset_sync: %s: reset in phase %0d, %0d beats taken of the frame", label, dut.u_ctrl.phase,
               frame_beats(cfg_c) - beat_q.size());
    end
    // the NPU stops; the frame in flight is dropped
    @(negedge core_clk);
    offer = 0;
    beat_q.delete();
    model_blocked = 1;
    consume = 0;
    core_cycles(1);
    // the next frame, in the reset configuration, waits at the port
    next_frame = busy_scene(cfg_default(), 50, 3);
    reset_and_check(label, width_cycles, lf_l, lf_g, lr_l, lr_g, next_frame, 40);
    case (variant)
      "lag_logic":    check_pattern(label, 2, 1, 2, 0);
      "lag_gate":     check_pattern(label, 2, 0, 2, 1);
      "narrow_logic": check_pattern(label, 1, 1, 3, 0);
      "narrow_gate":  check_pattern(label, 3, 0, 1, 1);
      default: ;
    endcase
    consume = 1;
    wait_frame_done("frame after the reset");
    checks++;
    if (break_mode == "expect" && model.frames_done > 0)
      fail("deliberately wrong expectation: the frame after the reset should not have closed");
    // the ring's configuration after the reset
    ring_write(cfg_b);
    run_frame(busy_scene(cfg_b, 200, 3), "frame with the ring's configuration after the reset");
    ring_check(cfg_b, label);
  endtask

  bit stop_hold;

  // A ring transfer into an idle core with the two req chains one edge apart.
  task automatic test_ring(string variant);
    bit rise_late_logic, rise_late_gate, fall_late_logic, fall_late_gate;
    bit stuck;
    string label;
    label = {"ring_idle_", variant};
    case (variant)
      "lag_sync":    begin rise_late_logic = 1; rise_late_gate = 0; fall_late_logic = 1; fall_late_gate = 0; end
      "lag_gate":    begin rise_late_logic = 0; rise_late_gate = 1; fall_late_logic = 0; fall_late_gate = 1; end
      "narrow_sync": begin rise_late_logic = 1; rise_late_gate = 0; fall_late_logic = 0; fall_late_gate = 1; end
      "narrow_gate": begin rise_late_logic = 0; rise_late_gate = 1; fall_late_logic = 1; fall_late_gate = 0; end
      default: begin fail({"unknown variant ", variant}); return; end
    endcase
    // with +break=stuck the late chain at the rise never sees req
    stuck = break_mode == "stuck";
    stop_hold = 0;
    ring_write(cfg_c);
    run_frame(busy_scene(cfg_c, 200, 3), "frame before the transfer");
    core_cycles(50);
    checks++;
    if (dut.u_clkrst.u_gate_root.enable !== 1'b0)
      fail($sformatf("%s: the root gate is not closed before the transfer", label));
    ring_load(cfg_b);
    ack_rises = 0;
    ack_falls = 0;
    stage_loads = 0;
    req_rises = 0;
    req_falls = 0;
    req_rise_logic = -1;
    req_rise_gate = -1;
    req_fall_logic = -1;
    req_fall_gate = -1;
    fork
      ring_command(0, 1);
      begin
        // the edge on which both first stages load req high
        logic prior;
        prior = stage_value(REQ_LOGIC);
        while (!(prior === 1'b0 && stage_value(REQ_LOGIC) === 1'b1)) begin
          prior = stage_value(REQ_LOGIC);
          @(posedge core_clk);
          #0.001;
        end
        if (rise_late_logic)
          force_stage(REQ_LOGIC, 1'b0);
        if (rise_late_gate)
          force_stage(REQ_GATE, 1'b0);
        @(negedge core_clk);
        if (stuck)
          wait (stop_hold);               // the late chain never sees req
        if (rise_late_logic)
          release_stage(REQ_LOGIC);
        if (rise_late_gate)
          release_stage(REQ_GATE);
        if (!stuck) begin
          // the edge on which both first stages load req low
          prior = stage_value(REQ_LOGIC);
          while (!(prior === 1'b1 && stage_value(REQ_LOGIC) === 1'b0)) begin
            prior = stage_value(REQ_LOGIC);
            @(posedge core_clk);
            #0.001;
          end
          if (fall_late_logic)
            force_stage(REQ_LOGIC, 1'b1);
          if (fall_late_gate)
            force_stage(REQ_GATE, 1'b1);
          @(negedge core_clk);
          if (fall_late_logic)
            release_stage(REQ_LOGIC);
          if (fall_late_gate)
            release_stage(REQ_GATE);
        end
      end
    join_any
    @(negedge ring_clk);
    ring_wait_idle(stuck ? 100 : 60);
    stop_hold = 1;
    core_cycles(2);
    release_stage(REQ_LOGIC);
    release_stage(REQ_GATE);
    disable fork;
    $display("reset_sync: %s: req_sync rose on edge %0d and fell on %0d, req_gate rose on %0d and fell on %0d",
             label, req_rise_logic, req_fall_logic, req_rise_gate, req_fall_gate);
    if (break_mode == "") begin
      checks++;
      if (req_rise_logic - req_rise_gate != (rise_late_logic ? 1 : -1) ||
          req_fall_logic - req_fall_gate != (fall_late_logic ? 1 : -1))
        fail($sformatf("%s: emulation did not put the chains one edge apart as intended", label));
    end
    // exactly one transfer, with the ring's values
    expect_bits({label, ": req rises"}, req_rises, 1, 8);
    expect_bits({label, ": req falls"}, req_falls, 1, 8);
    expect_bits({label, ": ack rises"}, ack_rises, 1, 8);
    expect_bits({label, ": ack falls"}, ack_falls, 1, 8);
    expect_bits({label, ": staging loads"}, stage_loads, break_mode == "expect" ? 2 : 1, 8);
    expect_bits({label, ": u_ring.stage_cfg"}, dut.u_ring.stage_cfg, cfg_b[428:0], 429);
    expect_bits({label, ": u_ring.stage_any_class"}, dut.u_ring.stage_any_class, cfg_b[F_ANY_CLASS]);
    staged = cfg_b;
    ring_check(cfg_b, label);
    run_frame(busy_scene(cfg_b, 200, 3), "frame after the transfer");
    expect_bits({label, ": u_ctrl.active_cfg"}, dut.u_ctrl.active_cfg, cfg_b[428:0], 429);
  endtask

  // core_rst_n low for half a period across e0. Both first stages load it on
  // e0 in simulation; one of them is put back high, as if it had resolved the
  // short pulse as high. The outcome is checked as for any reset.
  task automatic test_short_pulse(string variant);
    scene next_frame;
    string label;
    label = {"short_pulse_", variant};
    ring_write(cfg_b);
    run_frame(busy_scene(cfg_b, 200, 3), "frame before the pulse");
    core_cycles(50);
    @(negedge core_clk);
    offer = 0;
    beat_q.delete();
    model_blocked = 1;
    consume = 0;
    core_cycles(1);
    next_frame = busy_scene(cfg_default(), 50, 3);
    if (variant == "logic_only") begin
      // the logic chain sees the pulse, the gate chain does not: rst for one
      // cycle. The outcome must be a full reset, as in release 1.2.
      reset_and_check(label, width_given ? width_cycles : 0.5, 0, break_mode == "stuck" ? 0 : 1, 0, 0, next_frame, 40);
      consume = 1;
      wait_frame_done("frame after the pulse");
      ring_write(cfg_b);
      run_frame(busy_scene(cfg_b, 200, 3), "frame with the ring's configuration after the pulse");
      ring_check(cfg_b, label);
    end else begin
      // only the gate chain sees the pulse: no reset at all. The block keeps
      // its configuration and takes the next frame in it.
      bit ready_fell;
      rst_edges.delete();
      gate_edges.delete();
      watch = 1;
      fork
        reset_pulse(width_given ? width_cycles : 0.5, break_mode == "stuck" ? 0 : 1, 0, 0, 0);
        begin
          ready_fell = 0;
          repeat (10) begin
            @(negedge core_clk);
            if (npu_ready !== 1'b1)
              ready_fell = 1;
          end
        end
      join
      watch = 0;
      $display("reset_sync: %s: rst high on edges %s, rst_gates high on edges %s, %0d in common", label,
               edge_list(rst_edges), edge_list(gate_edges), common_edges());
      checks++;
      if (ready_fell)
        fail($sformatf("%s: npu_ready fell although the logic saw no reset", label));
      expect_bits({label, ": u_ring.stage_cfg kept"}, dut.u_ring.stage_cfg, cfg_b[428:0], 429);
      expect_bits({label, ": u_ctrl.active_cfg kept"}, dut.u_ctrl.active_cfg, cfg_b[428:0], 429);
      expect_bits({label, ": u_ctrl.phase"}, dut.u_ctrl.phase, 0, 3);
      expect_bits({label, ": u_egress.egress_busy"}, dut.u_egress.egress_busy, 0);
      model_blocked = 0;
      consume = 1;
      staged = break_mode == "expect" ? cfg_default() : cfg_b;
      run_frame(busy_scene(cfg_b, 200, 3), "frame after the pulse, in the kept configuration");
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.612;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_idle_narrow_gate";
    if (!$value$plusargs("break=%s", break_mode))
      break_mode = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    width_given = $value$plusargs("width=%f", width_cycles);
    if (!width_given)
      width_cycles = 2.0;                // the stated minimum, in core periods
    rng = new(longint'(seed) * 1000003 + 11);
    model = new();
    cfg_b = set_topk(with_thresholds(small_cfg(12, 6, 6, 4, 3, 2), -20, 10), 50);
    cfg_b = set_any_class(cfg_b, 1);
    cfg_c = set_iou_thr(with_thresholds(small_cfg(20, 12, 10, 6, 5, 3), -10, 20), 200);
    $display("reset_sync: test %s, period %0.3f ns, reset width %0.2f periods%s", test_name, period_ns,
             test_name.substr(0, 10) == "short_pulse" && !width_given ? 0.5 : width_cycles,
             break_mode == "" ? "" : {", break=", break_mode});
    start_up();
    case (test_name)
      "reset_idle_lag_logic":       test_reset("idle", "lag_logic");
      "reset_idle_lag_gate":        test_reset("idle", "lag_gate");
      "reset_idle_narrow_logic":    test_reset("idle", "narrow_logic");
      "reset_idle_narrow_gate":     test_reset("idle", "narrow_gate");
      "reset_output_lag_logic":     test_reset("output", "lag_logic");
      "reset_output_lag_gate":      test_reset("output", "lag_gate");
      "reset_output_narrow_logic":  test_reset("output", "narrow_logic");
      "reset_output_narrow_gate":   test_reset("output", "narrow_gate");
      "reset_ingress_narrow_logic": test_reset("ingress", "narrow_logic");
      "reset_ingress_narrow_gate":  test_reset("ingress", "narrow_gate");
      "ring_idle_lag_sync":         test_ring("lag_sync");
      "ring_idle_lag_gate":         test_ring("lag_gate");
      "ring_idle_narrow_sync":      test_ring("narrow_sync");
      "ring_idle_narrow_gate":      test_ring("narrow_gate");
      "short_pulse_logic_only":     test_short_pulse("logic_only");
      "short_pulse_gate_only":      test_short_pulse("gate_only");
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(20);
    checks++;
    if (model.expected.size() != 0 || beat_q.size() != 0)
      fail($sformatf("work left at the end: %0d records, %0d beats", model.expected.size(), beat_q.size()));
    $display("reset_sync: %0d checks, %0d frames closed in the model, %0d beats, %0d records", checks,
             model.frames_done, beats_accepted, records_taken);
    if (errors == 0 && checks > 0)
      $display("RESET_SYNC PASS %s", test_name);
    else
      $display("RESET_SYNC FAIL %s %0d errors", test_name, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(2000000.0);
    $display("reset_sync: FAIL watchdog at %0.1f ns", $realtime);
    $display("RESET_SYNC FAIL %s watchdog", test_name);
    $finish;
  end

endmodule

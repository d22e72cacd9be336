// Self-checking bench of the frame control unit.
module ctrl_tb;
  import detpost_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic [CFG_BITS-1:0] stage_cfg;
  logic [CFG_BITS-1:0] active_cfg;
  logic in_valid = 0;
  logic npu_ready = 1;
  logic req_sync = 0;
  logic ack = 0;
  logic egress_busy = 0;
  logic frame_start = 0;
  logic ingress_done = 0;
  logic [12:0] survivors = 0;
  logic [19:0] dropped = 0;
  logic [3:0] flags = 0;
  logic sort_done = 0;
  logic merge_start;
  logic [12:0] n_keys;
  logic [10:0] topk;
  logic merge_done = 0;
  logic post_start;
  logic [10:0] cand_count;
  logic nms_done = 0;
  logic [8:0] detections = 0;
  logic sum_valid;
  logic sum_ready = 0;
  logic [127:0] sum_data;
  logic frame_done;
  logic root_en, sort_en, merge_en, post_en;
  int errors = 0;
  int merge_starts = 0;
  int post_starts = 0;
  int frame_dones = 0;

  always #5 clk = ~clk;

  detpost_ctrl u_ctrl (.*);

  always @(posedge clk) begin
    merge_starts += int'(merge_start);
    post_starts += int'(post_start);
    frame_dones += int'(frame_done);
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [CFG_BITS-1:0] random_cfg(input logic [10:0] k);
    logic [CFG_BITS-1:0] value;
    for (int i = 0; i < CFG_BITS; i += 32) value[i +: 32] = $urandom;
    value[CFG_TOPK +: 11] = k;
    return value;
  endfunction

  task automatic check_enables(input bit sort, input bit merge, input bit post, input string where);
    check(sort_en == sort && merge_en == merge && post_en == post, {"enables in ", where});
    check(root_en, {"root enable in ", where});
  endtask

  // one frame through every phase
  task automatic run_frame(input logic [10:0] k, input int count, input bit back_pressure);
    logic [CFG_BITS-1:0] cfg;
    int limit;
    int expected;
    int kept;
    cfg = random_cfg(k);
    stage_cfg = cfg;
    limit = (k > 1024) ? 1024 : int'(k);
    expected = (count < limit) ? count : limit;
    kept = (expected > 256) ? 256 : expected;
    kept = (kept == 0) ? 0 : $urandom_range(kept, 0);

    // INGRESS
    in_valid = 1;
    frame_start = 1;
    tick();
    frame_start = 0;
    stage_cfg = random_cfg(11'($urandom));
    check(active_cfg == cfg, "active copy not loaded on frame start");
    check_enables(1, 0, 0, "ingress");
    tick($urandom_range(20, 1));
    in_valid = 0;
    survivors = 13'(count);
    dropped = 20'($urandom);
    flags = 4'($urandom);
    ingress_done = 1;
    tick();
    ingress_done = 0;

    // SORT
    check_enables(1, 0, 0, "sort");
    tick($urandom_range(12, 0));
    merge_starts = 0;
    post_starts = 0;
    sort_done = 1;
    tick();
    sort_done = 0;
    check(active_cfg == cfg, "active copy changed in frame");
    if (expected == 0) begin
      tick();
      check(merge_starts == 0, "merge started with no candidates");
      check(sum_valid, "summary not offered without candidates");
    end else begin
      check(merge_start && n_keys == 13'(count) && topk == 11'(limit), "merge start");
      check_enables(0, 1, 0, "merge");
      tick($urandom_range(30, 1));
      check(merge_starts == 1, "merge start not one cycle");
      merge_done = 1;
      tick();
      merge_done = 0;

      // POST
      check(post_start && cand_count == 11'(expected), "post start");
      check_enables(0, 1, 1, "post");
      tick($urandom_range(30, 1));
      check(post_starts == 1, "post start not one cycle");
      detections = 9'(kept);
      nms_done = 1;
      tick();
      nms_done = 0;
      detections = 9'($urandom);
    end

    // SUMMARY
    check(sum_valid, "summary not offered");
    check_enables(0, 0, 1, "summary");
    if (back_pressure) begin
      tick($urandom_range(5, 1));
      check(sum_valid, "summary withdrawn");
    end
    check(sum_data[15:0] == 16'(kept), "summary detections");
    check(sum_data[31:16] == 16'(count), "summary survivors");
    check(sum_data[51:32] == dropped, "summary dropped");
    check(sum_data[67:64] == flags, "summary flags");
    check(sum_data[111:96] == 16'(expected), "summary candidates");
    check(sum_data[127:126] == 2'b10 && sum_data[125] == 1'b0, "summary type");
    check(sum_data[63:52] == '0 && sum_data[95:68] == '0 && sum_data[124:112] == '0, "summary zero bits");
    frame_dones = 0;
    egress_busy = 1;
    sum_ready = 1;
    tick();
    sum_ready = 0;
    check(!sum_valid && frame_done, "summary not taken");
    tick();
    check(!frame_done && frame_dones == 1, "frame done not one cycle");
    check(!sort_en && !merge_en && !post_en, "unit gates open in idle");
    egress_busy = 0;
    tick();
    check(!root_en, "root gate open in idle");
  endtask

  // reset in the middle of a phase
  task automatic reset_in_phase(input int phase_steps);
    stage_cfg = random_cfg(11'd100);
    in_valid = 1;
    frame_start = 1;
    tick();
    frame_start = 0;
    in_valid = 0;
    survivors = 13'd50;
    if (phase_steps > 0) begin
      ingress_done = 1;
      tick();
      ingress_done = 0;
    end
    if (phase_steps > 1) begin
      sort_done = 1;
      tick();
      sort_done = 0;
    end
    if (phase_steps > 2) begin
      merge_done = 1;
      tick();
      merge_done = 0;
    end
    if (phase_steps > 3) begin
      nms_done = 1;
      tick();
      nms_done = 0;
    end
    rst = 1;
    tick();
    rst = 0;
    check(active_cfg == cfg_reset(), "reset left the active copy");
    check(!sum_valid && !sort_en && !merge_en && !post_en && !merge_start && !post_start && !frame_done,
          "reset left a phase");
    check(!root_en, "root enable after reset");
  endtask

  initial begin
    stage_cfg = random_cfg(11'd1024);
    tick(3);
    rst = 0;
    tick();
    check(active_cfg == cfg_reset(), "active copy reset value");

    // ROOT ENABLE TERMS
    check(!root_en, "root enable while idle");
    in_valid = 1;
    tick();
    check(root_en, "in_valid term");
    in_valid = 0;
    egress_busy = 1;
    tick();
    check(root_en, "egress term");
    egress_busy = 0;
    req_sync = 1;
    tick();
    check(root_en, "req term");
    req_sync = 0;
    ack = 1;
    tick();
    check(root_en, "ack term");
    ack = 0;
    npu_ready = 0;
    tick();
    check(root_en, "npu_ready term");
    npu_ready = 1;
    tick();
    check(!root_en, "root enable after terms");
    check(active_cfg == cfg_reset(), "active copy loaded without frame start");

    // FRAMES
    run_frame(11'd1024, 4096, 0);
    run_frame(11'd0, 300, 1);
    run_frame(11'd5, 300, 1);
    run_frame(11'd1500, 3000, 0);
    run_frame(11'd2047, 7, 1);
    run_frame(11'd1024, 0, 0);
    run_frame(11'd1, 1, 1);
    repeat (40) run_frame(11'($urandom), $urandom_range(4096, 0), 1'($urandom));

    // RESETS
    for (int steps = 0; steps < 5; steps++) reset_in_phase(steps);
    run_frame(11'd300, 1000, 1);

    if (errors == 0) $display("ctrl_tb PASS");
    else $display("ctrl_tb FAIL %0d", errors);
    $finish;
  end

endmodule

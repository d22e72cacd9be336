// Self-checking bench of the candidate decoder against a reference model.
module decode_tb;
  import detpost_pkg::*;

  localparam int TIMEOUT = 200000;

  logic clk = 0;
  logic rst = 1;
  logic [CFG_BITS-1:0] cfg;
  logic post_start = 0;
  logic [10:0] cand_count = 0;
  logic kr_en;
  logic [7:0] kr_row;
  logic [319:0] kr_keys;
  logic rr_en;
  logic [1:0] rr_bank;
  logic [7:0] rr_row;
  logic [255:0] rr_data;
  logic cand_valid;
  logic cand_ready = 0;
  cand_t cand;
  logic cand_end;
  logic nms_stop = 0;

  always #5 clk = ~clk;

  // POST CLOCK
  // The decoder runs on clk_post, which is gated off between frames and
  // opens on the post_start edge, so cfg changes while it is stopped.
  logic post_en = 0;
  logic gate_open;
  logic post_clk;

  always_latch begin
    if (!clk) gate_open = post_en || rst;
  end

  assign post_clk = clk && gate_open;

  detpost_decode u_dut (.clk(post_clk), .*);

  // MEMORIES
  logic [19:0] run_keys [1024];
  logic [63:0] records [4096];

  always @(posedge clk) begin
    if (kr_en) begin
      for (int k = 0; k < 16; k++) kr_keys[20*k +: 20] <= run_keys[16 * int'(kr_row[5:0]) + k];
    end else begin
      kr_keys <= 'x;
    end
    if (rr_en) begin
      for (int s = 0; s < 4; s++) rr_data[64*s +: 64] <= records[{rr_bank, rr_row, 2'(s)}];
    end else begin
      rr_data <= 'x;
    end
  end

  // REFERENCE MODEL
  int sig [129];
  int exp_table [173];
  cand_t expected [1024];

  function automatic longint rne(input longint value, input int shift);
    longint quotient = value >>> shift;
    longint remainder = value - (quotient <<< shift);
    longint half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic longint ratio_of(input int iou_thr);
    longint numerator = 65536 * iou_thr;
    longint denominator = 256 + longint'(iou_thr);
    longint quotient = numerator / denominator;
    longint remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic int field(input int low, input int width);
    int value = 0;
    for (int b = 0; b < width; b++) value |= int'(cfg[low + b]) << b;
    return value;
  endfunction

  function automatic longint clamp(input longint value, input longint top);
    if (value < 0) return 0;
    if (value > top) return top;
    return value;
  endfunction

  function automatic longint score_of(input int logit);
    longint x = logit * field(CFG_LOGIT_SCALE, 12);
    int u = int'(x < 0 ? -x : x);
    int i;
    longint r;
    if (u > 2047) u = 2047;
    i = u >> 4;
    r = rne(16 * sig[i] + (u & 15) * (sig[i + 1] - sig[i]), 4);
    return x >= 0 ? r : 32768 - r;
  endfunction

  function automatic longint factor_of(input int offset);
    int v = offset * field(CFG_SIZE_SCALE, 8);
    int u;
    int j;
    if (v < -2048) v = -2048;
    if (v > 703) v = 703;
    u = v + 2048;
    j = u >> 4;
    return rne(16 * exp_table[j] + (u & 15) * (exp_table[j + 1] - exp_table[j]), 4);
  endfunction

  function automatic cand_t decode(input logic [11:0] pointer);
    logic [63:0] record = records[pointer];
    int level = int'(record[20:19]);
    int column = int'(record[18:10]);
    int row = int'(record[9:0]) / 3;
    int anchor = int'(record[9:0]) % 3;
    int n = 3 * level + anchor;
    longint stride = longint'(field(CFG_STRIDE + 8 * level, 8));
    longint cx = (256 * column + 128 + longint'($signed(record[39:32])) * field(CFG_CENTER_SCALE, 8)) * stride;
    longint cy = (256 * row + 128 + longint'($signed(record[47:40])) * field(CFG_CENTER_SCALE, 8)) * stride;
    longint hw = field(CFG_ANCHOR_W + 12 * n, 12) * factor_of(int'($signed(record[55:48])));
    longint hh = field(CFG_ANCHOR_H + 12 * n, 12) * factor_of(int'($signed(record[63:56])));
    longint x1 = clamp(rne(128 * cx - hw, 11), 16 * field(CFG_IMG_W, 12));
    longint x2 = clamp(rne(128 * cx + hw, 11), 16 * field(CFG_IMG_W, 12));
    longint y1 = clamp(rne(128 * cy - hh, 11), 16 * field(CFG_IMG_H, 12));
    longint y2 = clamp(rne(128 * cy + hh, 11), 16 * field(CFG_IMG_H, 12));
    longint area = (x2 - x1) * (y2 - y1);
    cand_t result;
    result.pointer = pointer;
    result.position = record[20:0];
    result.sarea = 31'(rne(area * ratio_of(field(CFG_IOU_THR, 8)), 16));
    result.cls = record[23:21];
    result.score = 15'(score_of(int'($signed(record[31:24]))));
    result.x1 = 16'(x1);
    result.y1 = 16'(y1);
    result.x2 = 16'(x2);
    result.y2 = 16'(y2);
    return result;
  endfunction

  // STIMULUS HELPERS
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Byte with the corner values weighted up.
  function automatic logic [7:0] corner_byte();
    case ($urandom_range(9, 0))
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'h00;
      3: return 8'hff;
      4: return 8'h01;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic int pick(input int low, input int high, input int other);
    case ($urandom_range(3, 0))
      0: return low;
      1: return high;
      default: return other;
    endcase
  endfunction

  task automatic random_cfg(input int profile);
    cfg = cfg_reset();
    if (profile == 0) return;
    for (int l = 0; l < 3; l++) cfg[CFG_STRIDE + 8 * l +: 8] = 8'(pick(1, 255, $urandom_range(64, 1)));
    for (int n = 0; n < 9; n++) begin
      cfg[CFG_ANCHOR_W + 12 * n +: 12] = 12'(pick(0, 4095, $urandom));
      cfg[CFG_ANCHOR_H + 12 * n +: 12] = 12'(pick(0, 4095, $urandom));
    end
    cfg[CFG_LOGIT_SCALE +: 12] = 12'(pick(0, 4095, $urandom_range(64, 0)));
    cfg[CFG_CENTER_SCALE +: 8] = 8'(pick(0, 255, $urandom));
    cfg[CFG_SIZE_SCALE +: 8] = 8'(pick(0, 255, $urandom));
    cfg[CFG_IMG_W +: 12] = 12'(pick(1, 4095, profile == 2 ? $urandom_range(200, 1) : $urandom));
    cfg[CFG_IMG_H +: 12] = 12'(pick(1, 4095, profile == 2 ? $urandom_range(200, 1) : $urandom));
    cfg[CFG_IOU_THR +: 8] = 8'(pick(0, 255, $urandom));
  endtask

  task automatic fill_records();
    for (int p = 0; p < 4096; p++) begin
      logic [1:0] level = 2'($urandom_range(2, 0));
      logic [8:0] column = 9'(pick(0, 511, $urandom));
      logic [9:0] row_anchor = 10'(pick(0, 1022, $urandom_range(1022, 0)));
      records[p] = {corner_byte(), corner_byte(), corner_byte(), corner_byte(), corner_byte(),
                    3'($urandom), level, column, row_anchor};
    end
  endtask

  // The run holds distinct pointers in descending key order, as the merge
  // leaves it.
  task automatic fill_run(input int count);
    logic [19:0] keys [$];
    int pointers [$];
    for (int p = 0; p < 4096; p++) pointers.push_back(p);
    pointers.shuffle();
    for (int n = 0; n < count; n++) begin
      keys.push_back({records[pointers[n]][31:24] ^ 8'h80, ~12'(pointers[n])});
    end
    keys.rsort();
    for (int n = 0; n < 1024; n++) run_keys[n] = n < count ? keys[n] : 20'($urandom);
    for (int n = 0; n < count; n++) expected[n] = decode(~run_keys[n][11:0]);
  endtask

  // NMS MODEL
  // mode 0 always ready, 1 random, 2 long stalls, 3 ready every fourth cycle
  int mode = 0;
  int stop_after = -1;
  int taken = 0;
  int ends = 0;
  int gaps = 0;
  int stall = 0;
  bit started = 0;

  always @(negedge clk) begin
    nms_stop <= stop_after >= 0 && taken >= stop_after;
    case (mode)
      0: cand_ready <= 1'b1;
      1: cand_ready <= 1'($urandom);
      2: begin
        if (stall > 0) begin
          stall--;
          cand_ready <= 1'b0;
        end else begin
          cand_ready <= 1'b1;
          if ($urandom_range(7, 0) == 0) stall = $urandom_range(80, 1);
        end
      end
      default: cand_ready <= ($urandom_range(3, 0) == 0);
    endcase
    if (stop_after >= 0 && taken >= stop_after) cand_ready <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (cand_valid) begin
        check(!$isunknown(cand), "candidate has unknown bits");
      end
      if (cand_valid && cand_ready) begin
        if (taken < 1024) begin
          check(cand == expected[taken], $sformatf("candidate %0d: got %p, expected %p", taken, cand, expected[taken]));
        end
        taken++;
        started = 1;
      end else if (started && !cand_valid && !cand_end && ends == 0) begin
        gaps++;
      end
      if (cand_end) ends++;
    end
  end

  // FRAME
  task automatic run_frame(input int count, input int frame_mode, input int stop);
    int cycles = 0;
    fill_run(count);
    mode = frame_mode;
    stop_after = -1;
    taken = 0;
    ends = 0;
    gaps = 0;
    started = 0;
    tick(3);
    post_start = 1;
    post_en = 1;
    cand_count = 11'(count);
    stop_after = stop;
    tick();
    post_start = 0;
    while (ends == 0 && cycles < TIMEOUT) begin
      tick();
      cycles++;
    end
    check(ends == 1, $sformatf("frame of %0d: no cand_end", count));
    if (stop < 0) begin
      check(taken == count, $sformatf("frame of %0d: %0d taken", count, taken));
    end else begin
      check(taken == (stop < count ? stop : count), $sformatf("frame of %0d stopped at %0d: %0d taken", count, stop, taken));
    end
    if (count == 0) check(cycles < 24, $sformatf("empty frame ended after %0d cycles", cycles));
    // gaps counts the last cycles between the final take and cand_end
    if (frame_mode == 0 && stop < 0 && count > 0) check(gaps <= 2, $sformatf("frame of %0d: %0d idle cycles", count, gaps));
    tick(2);
    check(ends == 1, "more than one cand_end");
    stop_after = -1;
    tick();
    post_en = 0;
  endtask

  // TESTS
  initial begin
    for (int i = 0; i <= 128; i++) sig[i] = int'(32768.0 / (1.0 + $exp(-i / 16.0)));
    for (int j = 0; j <= 172; j++) exp_table[j] = int'(4096.0 * $exp(j / 16.0 - 8.0));
    cfg = cfg_reset();
    fill_records();
    tick(4);
    rst = 0;
    tick(2);

    // DEFAULT CONFIGURATION
    run_frame(0, 0, -1);
    run_frame(1, 0, -1);
    run_frame(16, 0, -1);
    run_frame(17, 0, -1);
    run_frame(1024, 0, -1);
    run_frame(300, 1, -1);

    // EVERY IOU THRESHOLD
    // Each threshold follows a different one, as between frames at the top.
    for (int t = 0; t < 256; t++) begin
      cfg[CFG_IOU_THR +: 8] = 8'(t);
      run_frame(0, 0, -1);
      check(u_dut.u_divider.ratio == 15'(ratio_of(t)), $sformatf("iou_thr %0d: c = %0d", t, u_dut.u_divider.ratio));
      cfg[CFG_IOU_THR +: 8] = 8'(255 - t);
      run_frame(0, 0, -1);
      check(u_dut.u_divider.ratio == 15'(ratio_of(255 - t)), $sformatf("iou_thr %0d after %0d: c = %0d", 255 - t, t, u_dut.u_divider.ratio));
    end
    run_frame(40, 0, -1);

    // RANDOM CONFIGURATIONS AND BACK-PRESSURE
    for (int frame = 0; frame < 24; frame++) begin
      random_cfg(1 + frame % 2);
      fill_records();
      run_frame(pick(1, 1024, $urandom_range(200, 0)), frame % 4, -1);
    end

    // ROUNDING TIES AND CLAMP EDGES
    // With a unit factor the boxes are 4 aw by 4 ah in Q12.4, so an area of
    // 3 2^15 meets c = 21845 in a tie with an odd quotient. Offsets of 19
    // at size_scale 37 land on v = 703, and -128 at 16 on v = -2048.
    cfg = cfg_reset();
    for (int n = 0; n < 9; n++) begin
      cfg[CFG_ANCHOR_W + 12 * n +: 12] = 12'd64;
      cfg[CFG_ANCHOR_H + 12 * n +: 12] = (n % 2 == 1) ? 12'd96 : 12'd32;
    end
    fill_records();
    for (int p = 0; p < 4096; p++) records[p][63:32] = 32'd0;
    run_frame(300, 0, -1);
    cfg[CFG_SIZE_SCALE +: 8] = 8'd37;
    for (int p = 0; p < 4096; p++) records[p][63:48] = {8'(pick(19, 18, 20)), 8'(pick(19, -19, 0))};
    run_frame(200, 0, -1);
    cfg[CFG_SIZE_SCALE +: 8] = 8'd16;
    for (int p = 0; p < 4096; p++) records[p][63:48] = {8'(pick(-128, -127, 0)), 8'(pick(-128, 127, 1))};
    run_frame(200, 1, -1);

    // STOP FROM THE NMS
    random_cfg(1);
    run_frame(200, 0, 37);
    run_frame(200, 2, 5);
    run_frame(64, 1, 0);
    run_frame(20, 3, 20);

    // RESET IN A FRAME
    fill_run(500);
    mode = 1;
    taken = 0;
    post_start = 1;
    post_en = 1;
    cand_count = 11'd500;
    tick();
    post_start = 0;
    tick(60);
    rst = 1;
    tick(3);
    rst = 0;
    tick(2);
    check(!cand_valid && !cand_end, "outputs after reset");
    run_frame(100, 0, -1);

    if (errors == 0) $display("decode_tb PASS");
    else $display("decode_tb FAIL %0d", errors);
    $finish;
  end

endmodule

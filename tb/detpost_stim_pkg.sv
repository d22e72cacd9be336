`timescale 1ns / 1ps

package detpost_stim_pkg;

  import detpost_ref_pkg::*;

  typedef struct {
    logic [383:0] data;
    bit sof;
    bit eof;
    int gap;                             // idle cycles ahead of the beat
  } beat_t;

  // xorshift generator, kept apart from $urandom so that a run repeats
  // exactly whatever seed the simulator is given
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [383:0] wide();
      logic [383:0] value;
      for (int i = 0; i < 6; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  // SCENE
  // Background anchors pass with probability survive_permille. Objects are
  // blocks of anchors of one class with high logits, placed so that their
  // boxes overlap and NMS has work to do.
  class scene;
    prng rng;
    cfg_t cfg;
    int survive_permille;
    int bg_low;                          // logit range of background survivors
    int bg_high;
    int tie_percent;                     // second passing class with the same logit
    int offset_max;                      // |dx|, |dy|
    int size_low;                        // dw, dh range
    int size_high;
    logic [95:0] objects[int];
    int thresholds[8];

    function new(prng source, cfg_t frame_cfg);
      rng = source;
      cfg = frame_cfg;
      for (int c = 0; c < 8; c++)
        thresholds[c] = thr(cfg, c);
      survive_permille = 20;
      bg_low = -128;
      bg_high = 127;
      tie_percent = 10;
      offset_max = 127;
      size_low = -128;
      size_high = 127;
    endfunction

    function logic [95:0] offsets(logic [95:0] lane);
      logic [63:0] bits;
      bits = rng.next();
      lane[71:64] = 8'(int'(bits[15:0] % (2 * offset_max + 1)) - offset_max);
      lane[79:72] = 8'(int'(bits[31:16] % (2 * offset_max + 1)) - offset_max);
      lane[87:80] = 8'(int'(bits[47:32] % (size_high - size_low + 1)) + size_low);
      lane[95:88] = 8'(int'(bits[63:48] % (size_high - size_low + 1)) + size_low);
      return lane;
    endfunction

    // every logit below its threshold, where the threshold allows it
    function logic [95:0] quiet_lane();
      logic [95:0] lane;
      logic [63:0] bits;
      bits = rng.next();
      for (int c = 0; c < 8; c++)
        if (thresholds[c] <= -128)
          lane[8 * c +: 8] = bits[8 * c +: 8];
        else
          lane[8 * c +: 8] = 8'(int'(bits[8 * c +: 8]) % (thresholds[c] + 128) - 128);
      return offsets(lane);
    endfunction

    function logic [95:0] passing_lane();
      logic [95:0] lane;
      int c;
      int low;
      int logit;
      lane = quiet_lane();
      c = rng.range(0, 7);
      low = thresholds[c] > bg_low ? thresholds[c] : bg_low;
      logit = low > bg_high ? rng.range(low, 127) : rng.range(low, bg_high);
      lane[8 * c +: 8] = 8'(logit);
      if (rng.chance(tie_percent)) begin
        int other;
        other = rng.range(0, 7);
        if (logit >= thresholds[other])
          lane[8 * other +: 8] = 8'(logit);
      end else if (rng.chance(20)) begin
        int other;
        other = rng.range(0, 7);
        lane[8 * other +: 8] = 8'(rng.range(-128, 127));
      end
      return lane;
    endfunction

    function logic [95:0] lane(int anchor);
      if (objects.exists(anchor))
        return objects[anchor];
      if (rng.range(0, 999) < survive_permille)
        return passing_lane();
      return quiet_lane();
    endfunction

    function int anchor_of(int level, int x, int y, int a);
      int base;
      base = 0;
      for (int l = 0; l < level; l++)
        base += level_anchors(cfg, l);
      return base + 3 * (y * grid_w(cfg, level) + x) + a;
    endfunction

    // A block of cells, every anchor of class c with a logit near top.
    function void add_object(int level, int x0, int y0, int cells, int c, int top, int spread, int jitter);
      for (int y = y0; y < y0 + cells && y < grid_h(cfg, level); y++)
        for (int x = x0; x < x0 + cells && x < grid_w(cfg, level); x++)
          for (int a = 0; a < 3; a++) begin
            logic [95:0] lane;
            int logit;
            lane = quiet_lane();
            logit = top - rng.range(0, spread);
            if (logit < thresholds[c])
              logit = thresholds[c];
            if (logit > 127)
              logit = 127;
            lane[8 * c +: 8] = 8'(logit);
            for (int other = 0; other < 8; other++)
              if (other != c && int'($signed(lane[8 * other +: 8])) >= logit)
                lane[8 * other +: 8] = 8'(logit - 1 < -128 ? -128 : logit - 1);
            lane[71:64] = 8'(rng.range(-jitter, jitter));
            lane[79:72] = 8'(rng.range(-jitter, jitter));
            lane[87:80] = 8'(rng.range(-jitter, jitter));
            lane[95:88] = 8'(rng.range(-jitter, jitter));
            objects[anchor_of(level, x, y, a)] = lane;
          end
    endfunction

    // Random numbers are drawn one statement at a time, because the order in
    // which a call evaluates its arguments differs between simulators.
    function void add_objects(int count, int cells, int top, int spread, int jitter);
      for (int i = 0; i < count; i++) begin
        int level;
        int x;
        int y;
        int c;
        level = rng.range(0, 2);
        if (grid_w(cfg, level) == 0 || grid_h(cfg, level) == 0)
          continue;
        x = rng.range(0, grid_w(cfg, level) - 1);
        y = rng.range(0, grid_h(cfg, level) - 1);
        c = rng.range(0, 7);
        add_object(level, x, y, cells, c, top, spread, jitter);
      end
    endfunction

    // Beat b. Lanes past the last anchor carry a pattern that would pass
    // every threshold, so that the design must ignore them. The pattern
    // draws no random numbers, because one simulator was seen to call the
    // generator of both arms of the lane choice.
    function logic [383:0] beat_data(int b);
      logic [383:0] data;
      int anchors;
      anchors = frame_anchors(cfg);
      data = {12{b[15:0] ^ 16'h7f5a, 16'h7f7f}};
      for (int i = 0; i < 4; i++)
        if (4 * b + i < anchors)
          data[96 * i +: 96] = lane(4 * b + i);
      return data;
    endfunction
  endclass

  // RANDOM CONFIGURATION
  function automatic cfg_t random_cfg(prng rng, int max_anchors);
    cfg_t cfg;
    int width;
    int height;
    cfg = cfg_default();
    for (int c = 0; c < 8; c++)
      cfg = set_thr(cfg, c, rng.chance(5) ? -128 : rng.chance(5) ? 127 : rng.range(-30, 80));
    for (int l = 0; l < 3; l++) begin
      cfg = set_field(cfg, F_STRIDE + 8 * l, 8, rng.range(1, 255));
      for (int a = 0; a < 3; a++) begin
        cfg = set_field(cfg, F_ANCHOR_W + 12 * (3 * l + a), 12, rng.range(0, 4095));
        cfg = set_field(cfg, F_ANCHOR_H + 12 * (3 * l + a), 12, rng.range(0, 4095));
      end
    end
    do begin
      width = rng.chance(10) ? 511 : rng.range(0, 60);
      height = rng.chance(10) ? 341 : rng.range(0, 40);
      cfg = set_grid(cfg, 0, width, height);
      width = rng.range(0, 30);
      height = rng.range(0, 30);
      cfg = set_grid(cfg, 1, width, height);
      width = rng.range(0, 16);
      height = rng.range(0, 16);
      cfg = set_grid(cfg, 2, width, height);
    end while (frame_anchors(cfg) == 0 || frame_anchors(cfg) > max_anchors);
    cfg = set_field(cfg, F_LOGIT_SCALE, 12, rng.chance(50) ? rng.range(0, 64) : rng.range(0, 4095));
    cfg = set_field(cfg, F_CENTER_SCALE, 8, rng.range(0, 255));
    cfg = set_field(cfg, F_SIZE_SCALE, 8, rng.chance(50) ? rng.range(0, 16) : rng.range(0, 255));
    width = rng.chance(20) ? rng.range(0, 64) : rng.range(0, 4095);
    height = rng.chance(20) ? rng.range(0, 64) : rng.range(0, 4095);
    cfg = set_image(cfg, width, height);
    case (rng.range(0, 9))
      0: cfg = set_topk(cfg, 0);
      1: cfg = set_topk(cfg, 1);
      2, 3: cfg = set_topk(cfg, rng.range(2, 40));
      4, 5: cfg = set_topk(cfg, 1024);
      6: cfg = set_topk(cfg, rng.range(1025, 2047));
      default: cfg = set_topk(cfg, rng.range(41, 1023));
    endcase
    case (rng.range(0, 3))
      0: cfg = set_iou_thr(cfg, 0);
      1: cfg = set_iou_thr(cfg, 255);
      default: cfg = set_iou_thr(cfg, rng.range(0, 255));
    endcase
    return cfg;
  endfunction

endpackage

`timescale 1ns / 1ps

package detpost_ref_pkg;

  typedef logic [428:0] cfg_t;
  typedef logic [431:0] chain_t;
  typedef logic [128:0] out_t;           // {det_last, det_data}

  // REGISTER MAP
  localparam int F_THR = 0;
  localparam int F_STRIDE = 64;
  localparam int F_GRID_W = 88;
  localparam int F_GRID_H = 115;
  localparam int F_ANCHOR_W = 142;
  localparam int F_ANCHOR_H = 250;
  localparam int F_LOGIT_SCALE = 358;
  localparam int F_CENTER_SCALE = 370;
  localparam int F_SIZE_SCALE = 378;
  localparam int F_IMG_W = 386;
  localparam int F_IMG_H = 398;
  localparam int F_TOPK = 410;
  localparam int F_IOU_THR = 421;

  localparam int MAX_STORED = 4096;
  localparam int MAX_CAND = 1024;
  localparam int MAX_KEPT = 256;
  localparam int DROPPED_MAX = (1 << 20) - 1;

  // FIELD ACCESS
  function automatic int thr(cfg_t cfg, int c);
    return int'($signed(cfg[F_THR + 8 * c +: 8]));
  endfunction

  function automatic int stride(cfg_t cfg, int l);
    return int'(cfg[F_STRIDE + 8 * l +: 8]);
  endfunction

  function automatic int grid_w(cfg_t cfg, int l);
    return int'(cfg[F_GRID_W + 9 * l +: 9]);
  endfunction

  function automatic int grid_h(cfg_t cfg, int l);
    return int'(cfg[F_GRID_H + 9 * l +: 9]);
  endfunction

  function automatic int anchor_w(cfg_t cfg, int l, int a);
    return int'(cfg[F_ANCHOR_W + 12 * (3 * l + a) +: 12]);
  endfunction

  function automatic int anchor_h(cfg_t cfg, int l, int a);
    return int'(cfg[F_ANCHOR_H + 12 * (3 * l + a) +: 12]);
  endfunction

  function automatic int logit_scale(cfg_t cfg);
    return int'(cfg[F_LOGIT_SCALE +: 12]);
  endfunction

  function automatic int center_scale(cfg_t cfg);
    return int'(cfg[F_CENTER_SCALE +: 8]);
  endfunction

  function automatic int size_scale(cfg_t cfg);
    return int'(cfg[F_SIZE_SCALE +: 8]);
  endfunction

  function automatic int img_w(cfg_t cfg);
    return int'(cfg[F_IMG_W +: 12]);
  endfunction

  function automatic int img_h(cfg_t cfg);
    return int'(cfg[F_IMG_H +: 12]);
  endfunction

  function automatic int topk(cfg_t cfg);
    return int'(cfg[F_TOPK +: 11]);
  endfunction

  function automatic int iou_thr(cfg_t cfg);
    return int'(cfg[F_IOU_THR +: 8]);
  endfunction

  function automatic int level_anchors(cfg_t cfg, int l);
    return 3 * grid_w(cfg, l) * grid_h(cfg, l);
  endfunction

  function automatic int frame_anchors(cfg_t cfg);
    return level_anchors(cfg, 0) + level_anchors(cfg, 1) + level_anchors(cfg, 2);
  endfunction

  function automatic int frame_beats(cfg_t cfg);
    return (frame_anchors(cfg) + 3) / 4;
  endfunction

  // FIELD UPDATE
  function automatic cfg_t set_field(cfg_t cfg, int lsb, int width, int value);
    cfg_t mask;
    cfg_t field;
    mask = (cfg_t'(1) << width) - 1;
    field = cfg_t'(value) & mask;
    return (cfg & ~(mask << lsb)) | (field << lsb);
  endfunction

  function automatic cfg_t set_thr(cfg_t cfg, int c, int value);
    return set_field(cfg, F_THR + 8 * c, 8, value);
  endfunction

  function automatic cfg_t set_grid(cfg_t cfg, int l, int w, int h);
    cfg = set_field(cfg, F_GRID_W + 9 * l, 9, w);
    return set_field(cfg, F_GRID_H + 9 * l, 9, h);
  endfunction

  function automatic cfg_t set_topk(cfg_t cfg, int value);
    return set_field(cfg, F_TOPK, 11, value);
  endfunction

  function automatic cfg_t set_iou_thr(cfg_t cfg, int value);
    return set_field(cfg, F_IOU_THR, 8, value);
  endfunction

  function automatic cfg_t set_image(cfg_t cfg, int w, int h);
    cfg = set_field(cfg, F_IMG_W, 12, w);
    return set_field(cfg, F_IMG_H, 12, h);
  endfunction

  // RESET VALUES
  function automatic cfg_t cfg_default();
    cfg_t cfg;
    cfg = '0;
    for (int l = 0; l < 3; l++) begin
      int base;
      base = 4 * (32 << l);              // Q10.2
      cfg = set_field(cfg, F_STRIDE + 8 * l, 8, 8 << l);
      cfg = set_field(cfg, F_ANCHOR_W + 12 * (3 * l), 12, base);
      cfg = set_field(cfg, F_ANCHOR_H + 12 * (3 * l), 12, base);
      cfg = set_field(cfg, F_ANCHOR_W + 12 * (3 * l + 1), 12, base * 3 / 2);
      cfg = set_field(cfg, F_ANCHOR_H + 12 * (3 * l + 1), 12, base * 3 / 4);
      cfg = set_field(cfg, F_ANCHOR_W + 12 * (3 * l + 2), 12, base * 3 / 4);
      cfg = set_field(cfg, F_ANCHOR_H + 12 * (3 * l + 2), 12, base * 3 / 2);
    end
    cfg = set_grid(cfg, 0, 240, 135);
    cfg = set_grid(cfg, 1, 120, 68);
    cfg = set_grid(cfg, 2, 60, 34);
    cfg = set_field(cfg, F_LOGIT_SCALE, 12, 'h010);
    cfg = set_field(cfg, F_CENTER_SCALE, 8, 'h04);
    cfg = set_field(cfg, F_SIZE_SCALE, 8, 'h08);
    cfg = set_image(cfg, 1920, 1080);
    cfg = set_topk(cfg, 1024);
    cfg = set_iou_thr(cfg, 'h80);
    return cfg;
  endfunction

  // ARITHMETIC
  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint rest;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    rest = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (rest > half || (rest == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint round_real(real value);
    return longint'($floor(value + 0.5));
  endfunction

  // TABLES
  int sig_table[129];
  int exp_table[173];
  bit tables_built = 0;

  function automatic void build_tables();
    if (tables_built)
      return;
    for (int i = 0; i <= 128; i++)
      sig_table[i] = int'(round_real(32768.0 / (1.0 + $exp(-real'(i) / 16.0))));
    for (int j = 0; j <= 172; j++)
      exp_table[j] = int'(round_real(4096.0 * $exp(real'(j) / 16.0 - 8.0)));
    tables_built = 1;
  endfunction

  // DECODE
  function automatic int score_of(int logit, int scale);
    int x;
    int u;
    int i;
    int f;
    longint r;
    x = logit * scale;
    u = x < 0 ? -x : x;
    if (u > 2047)
      u = 2047;
    i = u >> 4;
    f = u & 15;
    r = rne(longint'(16 * sig_table[i] + f * (sig_table[i + 1] - sig_table[i])), 4);
    return x >= 0 ? int'(r) : 32768 - int'(r);
  endfunction

  function automatic int factor_of(int offset, int scale);
    longint v;
    int u;
    int j;
    int f;
    v = clamp(longint'(offset * scale), -2048, 703);
    u = int'(v) + 2048;
    j = u >> 4;
    f = u & 15;
    return int'(rne(longint'(16 * exp_table[j] + f * (exp_table[j + 1] - exp_table[j])), 4));
  endfunction

  function automatic longint iou_scale(int t);
    longint numerator;
    longint denominator;
    longint quotient;
    longint rest;
    numerator = longint'(65536) * t;
    denominator = 256 + t;
    quotient = numerator / denominator;
    rest = numerator - quotient * denominator;
    if (2 * rest > denominator || (2 * rest == denominator && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  // SURVIVOR RECORD
  typedef struct {
    int pointer;
    int position;
    int cls;
    int logit;
    int dx;
    int dy;
    int dw;
    int dh;
  } survivor_t;

  typedef struct {
    int x1;
    int y1;
    int x2;
    int y2;
    int score;
    int cls;
    longint area;
    longint sarea;
    int position;
    int pointer;
  } box_t;

  function automatic int position_of(cfg_t cfg, int anchor);
    int level;
    int rest;
    int a;
    int site;
    int x;
    int y;
    level = 0;
    rest = anchor;
    while (level < 2 && rest >= level_anchors(cfg, level)) begin
      rest -= level_anchors(cfg, level);
      level++;
    end
    a = rest % 3;
    site = rest / 3;
    y = site / grid_w(cfg, level);
    x = site % grid_w(cfg, level);
    return (level << 19) | ((x & 511) << 10) | ((3 * y + a) & 1023);
  endfunction

  function automatic box_t decode(cfg_t cfg, survivor_t s, longint c);
    box_t b;
    int level;
    int x;
    int ya;
    int y;
    int a;
    longint st;
    longint cx;
    longint cy;
    longint hw;
    longint hh;
    level = (s.position >> 19) & 3;
    x = (s.position >> 10) & 511;
    ya = s.position & 1023;
    y = ya / 3;
    a = ya % 3;
    st = stride(cfg, level);
    cx = (longint'(256 * x + 128) + longint'(s.dx * center_scale(cfg))) * st;
    cy = (longint'(256 * y + 128) + longint'(s.dy * center_scale(cfg))) * st;
    hw = longint'(anchor_w(cfg, level, a)) * factor_of(s.dw, size_scale(cfg));
    hh = longint'(anchor_h(cfg, level, a)) * factor_of(s.dh, size_scale(cfg));
    b.x1 = int'(clamp(rne(128 * cx - hw, 11), 0, 16 * img_w(cfg)));
    b.x2 = int'(clamp(rne(128 * cx + hw, 11), 0, 16 * img_w(cfg)));
    b.y1 = int'(clamp(rne(128 * cy - hh, 11), 0, 16 * img_h(cfg)));
    b.y2 = int'(clamp(rne(128 * cy + hh, 11), 0, 16 * img_h(cfg)));
    b.score = score_of(s.logit, logit_scale(cfg));
    b.cls = s.cls;
    b.area = longint'(b.x2 - b.x1) * longint'(b.y2 - b.y1);
    b.sarea = rne(b.area * c, 16);
    b.position = s.position;
    b.pointer = s.pointer;
    return b;
  endfunction

  function automatic bit suppresses(box_t kept, box_t cand);
    longint w;
    longint h;
    if (kept.cls != cand.cls)
      return 0;
    w = longint'(kept.x2 < cand.x2 ? kept.x2 : cand.x2) - longint'(kept.x1 > cand.x1 ? kept.x1 : cand.x1);
    h = longint'(kept.y2 < cand.y2 ? kept.y2 : cand.y2) - longint'(kept.y1 > cand.y1 ? kept.y1 : cand.y1);
    if (w <= 0 || h <= 0)
      return 0;
    return w * h > kept.sarea + cand.sarea;
  endfunction

  function automatic logic [127:0] detection_record(box_t b, bit first);
    logic [127:0] r;
    r = '0;
    r[15:0] = 16'(b.x1);
    r[31:16] = 16'(b.y1);
    r[47:32] = 16'(b.x2);
    r[63:48] = 16'(b.y2);
    r[78:64] = 15'(b.score);
    r[82:80] = 3'(b.cls);
    r[104:84] = 21'(b.position);
    r[116:105] = 12'(b.pointer);
    r[125] = first;
    r[127:126] = 2'b01;
    return r;
  endfunction

  // what the model decided for each survivor of one frame, for reports
  class frame_notes;
    string by_pointer[int];
  endclass

  // FRAME MODEL
  class frame_model;
    cfg_t active;
    bit open;
    int beat;
    int anchors;
    int beats;
    bit short_flag;
    bit long_flag;
    bit sof_flag;
    int seen;
    int dropped;
    int thresholds[8];
    survivor_t stored[$];

    out_t expected[$];
    frame_notes notes[$];                  // one entry a frame with records still expected
    int rate_cycles[$];                    // NMS rate sum of each of those frames

    // results of the last finished frame
    int frames_done;
    int last_stored;
    int last_dropped;
    int last_candidates;
    int last_detections;
    int last_examined;
    int last_rate_cycles;

    function new();
      build_tables();
      open = 0;
      frames_done = 0;
    endfunction

    function void abort();
      open = 0;
      stored.delete();
    endfunction

    function void flush();
      expected.delete();
      notes.delete();
      rate_cycles.delete();
    endfunction

    function string note(int pointer);
      if (notes.size() == 0 || !notes[0].by_pointer.exists(pointer))
        return "not a survivor of the frame in the model";
      return notes[0].by_pointer[pointer];
    endfunction

    function void summary_taken();
      if (notes.size() > 0)
        void'(notes.pop_front());
      if (rate_cycles.size() > 0)
        void'(rate_cycles.pop_front());
    endfunction

    function void start(cfg_t staging);
      active = staging;
      open = 1;
      beat = 0;
      anchors = frame_anchors(staging);
      beats = frame_beats(staging);
      short_flag = 0;
      long_flag = 0;
      sof_flag = 0;
      seen = 0;
      dropped = 0;
      stored.delete();
      for (int c = 0; c < 8; c++)
        thresholds[c] = thr(staging, c);
    endfunction

    function void judge(logic [95:0] lane, int anchor);
      int best;
      int best_logit;
      survivor_t s;
      best = -1;
      best_logit = -1000;
      for (int c = 0; c < 8; c++) begin
        int logit;
        logit = int'($signed(lane[8 * c +: 8]));
        if (logit >= thresholds[c] && logit > best_logit) begin
          best = c;
          best_logit = logit;
        end
      end
      if (best < 0)
        return;
      if (seen < MAX_STORED) begin
        s.pointer = seen;
        s.position = position_of(active, anchor);
        s.cls = best;
        s.logit = best_logit;
        s.dx = int'($signed(lane[71:64]));
        s.dy = int'($signed(lane[79:72]));
        s.dw = int'($signed(lane[87:80]));
        s.dh = int'($signed(lane[95:88]));
        stored.push_back(s);
      end else if (dropped < DROPPED_MAX) begin
        dropped++;
      end
      seen++;
    endfunction

    // one accepted beat; returns 1 when it closed a frame
    function bit accept(logic [383:0] data, bit sof, bit eof, cfg_t staging);
      if (!open) begin
        if (!sof)
          return 0;
        start(staging);
      end else if (sof) begin
        sof_flag = 1;
      end
      if (beat < beats) begin
        for (int i = 0; i < 4; i++)
          if (4 * beat + i < anchors)
            judge(data[96 * i +: 96], 4 * beat + i);
      end else begin
        long_flag = 1;
      end
      beat++;
      if (!eof)
        return 0;
      if (beat < beats)
        short_flag = 1;
      finish();
      return 1;
    endfunction

    function void finish();
      int keys[$];
      int limit;
      int candidates;
      longint c;
      box_t kept[$];
      int kept_index[$];
      int rate;
      logic [127:0] summary;
      frame_notes frame_note;

      foreach (stored[i])
        keys.push_back(((stored[i].logit ^ 'h80) & 'hff) << 12 | (~stored[i].pointer & 'hfff));
      keys.rsort();
      limit = topk(active) > MAX_CAND ? MAX_CAND : topk(active);
      candidates = limit < stored.size() ? limit : stored.size();
      c = iou_scale(iou_thr(active));

      frame_note = new();
      foreach (stored[i])
        frame_note.by_pointer[stored[i].pointer] = "survivor outside the candidates";
      rate = 0;
      last_examined = 0;
      for (int k = 0; k < candidates; k++) begin
        box_t b;
        int hit;
        int pointer;
        pointer = ~keys[k] & 'hfff;
        if (kept.size() >= MAX_KEPT) begin
          frame_note.by_pointer[pointer] = $sformatf("candidate %0d, dropped after 256 kept", k + 1);
          continue;
        end
        b = decode(active, stored[pointer], c);
        if (k > 0)
          rate += kept.size() <= 4 ? 1 : (kept.size() + 3) / 4;
        last_examined++;
        hit = -1;
        foreach (kept[j])
          if (suppresses(kept[j], b)) begin
            hit = j;
            break;
          end
        if (hit < 0) begin
          frame_note.by_pointer[pointer] = $sformatf("candidate %0d, kept as detection %0d", k + 1, kept.size() + 1);
          expected.push_back({1'b0, detection_record(b, kept.size() == 0)});
          kept.push_back(b);
          kept_index.push_back(k);
        end else begin
          frame_note.by_pointer[pointer] = $sformatf("candidate %0d, suppressed by detection %0d (candidate %0d, pointer %0d)",
                                                     k + 1, hit + 1, kept_index[hit] + 1, kept[hit].pointer);
        end
      end
      notes.push_back(frame_note);
      rate_cycles.push_back(rate);

      summary = '0;
      summary[15:0] = 16'(kept.size());
      summary[31:16] = 16'(stored.size());
      summary[51:32] = 20'(dropped);
      summary[64] = short_flag;
      summary[65] = long_flag;
      summary[66] = sof_flag;
      summary[67] = dropped != 0;
      summary[111:96] = 16'(candidates);
      summary[125] = kept.size() == 0;
      summary[127:126] = 2'b10;
      expected.push_back({1'b1, summary});

      last_stored = stored.size();
      last_dropped = dropped;
      last_candidates = candidates;
      last_detections = kept.size();
      last_rate_cycles = rate;
      frames_done++;
      open = 0;
      stored.delete();
    endfunction
  endclass

endpackage

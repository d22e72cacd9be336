// Self-checking bench of detpost_nms against a greedy reference.
module nms_tb;
  import detpost_pkg::*;

  localparam int MAX_CAND = 1024;
  localparam int FRAME_TIMEOUT = 100000;
  localparam int IMG_W = 1920;
  localparam int IMG_H = 1080;

  // DUT
  logic         clk = 1'b0;
  logic         rst;
  logic         post_start;
  logic         cand_valid;
  logic         cand_ready;
  cand_t        cand;
  logic         cand_end;
  logic         nms_stop;
  logic         ks_ce;
  logic         ks_we;
  logic [5:0]   ks_addr;
  logic [511:0] ks_wdata;
  logic [511:0] ks_rdata;
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         nms_done;
  logic [8:0]   detections;

  always #1 clk = ~clk;

  detpost_nms dut (
    .clk(clk),
    .rst(rst),
    .post_start(post_start),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand(cand),
    .cand_end(cand_end),
    .nms_stop(nms_stop),
    .ks_ce(ks_ce),
    .ks_we(ks_we),
    .ks_addr(ks_addr),
    .ks_wdata(ks_wdata),
    .ks_rdata(ks_rdata),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .nms_done(nms_done),
    .detections(detections)
  );

  kept_store u_kept (
    .clk(clk),
    .ce(ks_ce),
    .we(ks_we),
    .addr(ks_addr),
    .wdata(ks_wdata),
    .rdata(ks_rdata)
  );

  // FRAME UNDER TEST
  cand_t        cands [MAX_CAND];
  bit           expect_keep [MAX_CAND];
  int           kept_before [MAX_CAND];
  int           accept_time [MAX_CAND];
  logic [127:0] expect_rec [$];
  int           n_cand;
  int           expect_kept;
  int           gap_pct;
  int           ready_pct;
  bit           check_rate;
  bit           end_after_stop;
  int           grid_next;
  int           c_q16;

  // RESULTS
  int frames = 40;
  int errors = 0;
  int cycle = 0;
  int total_cand = 0;
  int total_kept = 0;
  int total_stop = 0;
  int total_discard = 0;
  int worst_latency = 0;
  int rate_cands = 0;
  int rate_cycles = 0;
  int rate_bound = 0;
  int flop_fetches = 0;
  int write_wait = 0;
  int worst_write_wait = 0;

  // REFERENCE
  function automatic longint overlap(cand_t a, cand_t b);
    longint left;
    longint right;
    longint top;
    longint bottom;
    left = (a.x1 > b.x1) ? longint'(a.x1) : longint'(b.x1);
    right = (a.x2 < b.x2) ? longint'(a.x2) : longint'(b.x2);
    top = (a.y1 > b.y1) ? longint'(a.y1) : longint'(b.y1);
    bottom = (a.y2 < b.y2) ? longint'(a.y2) : longint'(b.y2);
    if (right <= left || bottom <= top) begin
      return 0;
    end
    return (right - left) * (bottom - top);
  endfunction

  function automatic logic [127:0] record_of(cand_t c);
    return {2'b01, 1'b0, 8'd0, c.pointer, c.position, 1'b0, c.cls, 1'b0, c.score,
            c.y2, c.x2, c.y1, c.x1};
  endfunction

  task automatic reference();
    int kept_list [$];
    bit suppressed;
    expect_rec.delete();
    for (int i = 0; i < n_cand; i++) begin
      kept_before[i] = kept_list.size();
      expect_keep[i] = 1'b0;
      if (kept_list.size() < MAX_KEPT) begin
        suppressed = 1'b0;
        foreach (kept_list[k]) begin
          cand_t other;
          other = cands[kept_list[k]];
          if (other.cls == cands[i].cls
              && overlap(cands[i], other) > longint'(cands[i].sarea) + longint'(other.sarea)) begin
            suppressed = 1'b1;
          end
        end
        if (!suppressed) begin
          expect_keep[i] = 1'b1;
          kept_list.push_back(i);
          expect_rec.push_back(record_of(cands[i]));
        end
      end
    end
    expect_kept = kept_list.size();
  endtask

  // CANDIDATES
  function automatic int clamp(int v, int high);
    if (v < 0) begin
      return 0;
    end
    if (v > high) begin
      return high;
    end
    return v;
  endfunction

  // Centre and size in pixels, corners in Q12.4.
  function automatic cand_t make_cand(int cx, int cy, int w, int h, int cls);
    cand_t c;
    longint area;
    c.x1 = 16'(clamp(16 * cx - 8 * w, 16 * IMG_W));
    c.x2 = 16'(clamp(16 * cx + 8 * w, 16 * IMG_W));
    c.y1 = 16'(clamp(16 * cy - 8 * h, 16 * IMG_H));
    c.y2 = 16'(clamp(16 * cy + 8 * h, 16 * IMG_H));
    area = (longint'(c.x2) - longint'(c.x1)) * (longint'(c.y2) - longint'(c.y1));
    c.sarea = 31'((area * c_q16 + 32768) >>> 16);
    c.cls = 3'(cls);
    c.pointer = 12'($urandom);
    c.position = 21'($urandom);
    c.score = 15'($urandom);
    return c;
  endfunction

  // Boxes on a 60-pixel grid never overlap.
  function automatic cand_t grid_cand();
    cand_t c;
    int place;
    place = grid_next % 576;
    grid_next++;
    c = make_cand(30 + 60 * (place % 32), 30 + 60 * (place / 32), 40, 40, $urandom % 8);
    return c;
  endfunction

  task automatic cluster_cands(int first, int count, int objects, int classes, int size);
    int ox [64];
    int oy [64];
    int os [64];
    int class_of [4];
    for (int k = 0; k < 4; k++) begin
      class_of[k] = $urandom % 8;
    end
    for (int o = 0; o < objects; o++) begin
      ox[o] = 50 + $urandom % (IMG_W - 100);
      oy[o] = 50 + $urandom % (IMG_H - 100);
      os[o] = size / 2 + $urandom % size;
    end
    for (int i = first; i < first + count; i++) begin
      int o;
      int jitter;
      o = $urandom % objects;
      jitter = os[o] / 4 + 1;
      cands[i] = make_cand(ox[o] + int'($urandom % (2 * jitter)) - jitter,
                           oy[o] + int'($urandom % (2 * jitter)) - jitter,
                           os[o] + int'($urandom % jitter), os[o] + int'($urandom % jitter),
                           class_of[$urandom % classes]);
    end
  endtask

  function automatic int edge_place(int size);
    case ($urandom % 4)
      0: return -int'($urandom % 40);
      1: return int'($urandom % 40);
      2: return size - int'($urandom % 40);
      default: return size + int'($urandom % 40);
    endcase
  endfunction

  function automatic int edge_size();
    case ($urandom % 4)
      0: return 0;
      1: return 1 + $urandom % 3;
      default: return $urandom % 120;
    endcase
  endfunction

  task automatic edge_cands(int first, int count);
    int cls;
    cls = $urandom % 8;
    for (int i = first; i < first + count; i++) begin
      cands[i] = make_cand(edge_place(IMG_W), edge_place(IMG_H), edge_size(), edge_size(),
                           ($urandom % 4 == 0) ? $urandom % 8 : cls);
      if (i > first && $urandom % 8 == 0) begin
        cands[i] = cands[$urandom % i];
        cands[i].pointer = 12'($urandom);
      end
    end
  endtask

  task automatic build_frame(int kind);
    int iou_thr;
    int lead;
    int dup;
    int burst;
    iou_thr = ($urandom % 4 == 0) ? 0 : 16 + $urandom % 224;
    c_q16 = (65536 * iou_thr + (256 + iou_thr) / 2) / (256 + iou_thr);
    grid_next = $urandom % 576;
    case (kind)
      0: begin
        n_cand = 0;
      end
      1: begin
        n_cand = 1 + $urandom % 300;
        cluster_cands(0, n_cand, 1 + $urandom % 12, 1 + $urandom % 3, 40 + $urandom % 200);
      end
      2: begin
        n_cand = 1 + $urandom % 600;
        cluster_cands(0, n_cand, 16 + $urandom % 48, 1 + $urandom % 4, 20 + $urandom % 80);
      end
      3: begin
        // Mostly disjoint boxes, so 256 are kept.
        n_cand = 300 + $urandom % 725;
        for (int i = 0; i < n_cand; i++) begin
          cands[i] = (i > 0 && $urandom % 8 == 0) ? cands[$urandom % i] : grid_cand();
        end
      end
      5: begin
        // Pairs whose intersection equals the sum of the scaled areas or
        // exceeds it by one.
        n_cand = 2 * (1 + $urandom % 150);
        for (int i = 0; i < n_cand; i += 2) begin
          longint inter;
          int short_by;
          cands[i] = grid_cand();
          cands[i + 1] = cands[i];
          cands[i + 1].x1 = cands[i].x1 + 16'($urandom % 160);
          cands[i + 1].x2 = cands[i].x2 + 16'($urandom % 160);
          cands[i + 1].y1 = cands[i].y1 - 16'($urandom % 160);
          cands[i + 1].y2 = cands[i].y2 - 16'($urandom % 160);
          cands[i + 1].pointer = 12'($urandom);
          inter = overlap(cands[i], cands[i + 1]);
          cands[i].sarea = 31'(longint'($urandom) % inter);
          short_by = $urandom % 2;
          cands[i + 1].sarea = 31'(inter - longint'(cands[i].sarea) - longint'(short_by));
        end
      end
      6: begin
        // Boxes at the image edges and corners, clamped to zero or to the
        // image size, many of them without width or height.
        n_cand = 1 + $urandom % 400;
        edge_cands(0, n_cand);
      end
      default: begin
        // A few keeps, a run of suppressions, then a burst of keeps while
        // later candidates read the macros (the kept-store tail case).
        lead = $urandom % 6;
        dup = (lead == 0) ? 0 : $urandom % 13;
        burst = 4 + $urandom % 40;
        n_cand = lead + dup + burst + $urandom % 60;
        for (int i = 0; i < lead; i++) begin
          cands[i] = grid_cand();
        end
        for (int i = lead; i < lead + dup; i++) begin
          cands[i] = cands[$urandom % lead];
          cands[i].pointer = 12'($urandom);
        end
        for (int i = lead + dup; i < lead + dup + burst; i++) begin
          cands[i] = grid_cand();
        end
        for (int i = lead + dup + burst; i < n_cand; i++) begin
          cands[i] = ($urandom % 2 == 0) ? grid_cand() : cands[$urandom % i];
        end
      end
    endcase
  endtask

  // DECODER AND RESULT WRITER
  bit frame_active;
  bit frame_done;
  int offer;
  int issued [$];
  int decided;
  int received;
  int done_count;
  int end_wait;
  bit end_sent;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cand_end <= 1'b0;
    if (frame_active) begin
      // acceptance
      if (cand_valid && cand_ready) begin
        if (nms_stop) begin
          total_discard++;
        end else begin
          issued.push_back(offer);
          accept_time[offer] = cycle;
        end
        offer++;
      end

      // offer the next candidate
      if (!(cand_valid && !cand_ready)) begin
        if (offer < n_cand && !nms_stop && int'($urandom % 100) >= gap_pct) begin
          cand_valid <= 1'b1;
          cand <= cands[offer];
        end else begin
          cand_valid <= 1'b0;
          cand <= 'x;
        end
      end

      // end of candidates, pulsed once
      if (!end_sent && !(cand_valid && !cand_ready)
          && (offer == n_cand || (nms_stop && end_after_stop))) begin
        if (end_wait == 0) begin
          cand_end <= 1'b1;
          end_sent = 1'b1;
        end else begin
          end_wait--;
        end
      end
    end

    rec_ready <= int'($urandom % 100) < ready_pct;
  end

  // MONITORS
  always @(posedge clk) begin
    if (!rst && dut.tail_valid[3]) begin
      int idx;
      int bound;
      int latency;
      if (decided >= issued.size()) begin
        $error("decision without a candidate");
        errors++;
      end else begin
        idx = issued[decided];
        decided++;
        if (dut.keep !== expect_keep[idx]) begin
          $error("candidate %0d: keep %b, expected %b", idx, dut.keep, expect_keep[idx]);
          errors++;
        end
        bound = (kept_before[idx] + 3) / 4;
        if (bound < 1) begin
          bound = 1;
        end
        latency = cycle - accept_time[idx] - (bound - 1);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > 10) begin
          $error("candidate %0d: decided %0d cycles after issue", idx, latency);
          errors++;
        end
      end
    end

    if (!rst && rec_valid && rec_ready) begin
      if (received >= expect_rec.size()) begin
        $error("unexpected record %h", rec_data);
        errors++;
      end else if (rec_data !== expect_rec[received]) begin
        $error("record %0d: %h, expected %h", received, rec_data, expect_rec[received]);
        errors++;
      end
      received++;
    end

    if (!rst && dut.fetch.valid && !dut.fetch.macro && !dut.fetch.empty) begin
      flop_fetches++;
    end
    if (!rst && dut.write_due) begin
      write_wait++;
      if (write_wait > worst_write_wait) begin
        worst_write_wait = write_wait;
      end
    end else begin
      write_wait = 0;
    end

    if (!rst && nms_done) begin
      done_count++;
      frame_done <= 1'b1;
    end
  end

  // RUN
  task automatic run_frame(int frame, int kind);
    int start;
    build_frame(kind);
    reference();
    case ($urandom % 4)
      0, 1: begin
        gap_pct = 0;
        ready_pct = 100;
      end
      2: begin
        gap_pct = $urandom % 60;
        ready_pct = 100;
      end
      default: begin
        gap_pct = $urandom % 40;
        ready_pct = 10 + $urandom % 80;
      end
    endcase
    check_rate = gap_pct == 0 && ready_pct == 100;
    end_after_stop = $urandom % 2 == 1;

    offer = 0;
    issued.delete();
    decided = 0;
    received = 0;
    done_count = 0;
    end_wait = $urandom % 4;
    end_sent = 1'b0;

    // The initial process drives on the falling edge to stay clear of the DUT.
    frame_done = 1'b0;
    @(negedge clk);
    post_start = 1'b1;
    @(negedge clk);
    post_start = 1'b0;
    frame_active = 1'b1;
    start = cycle;
    while (!frame_done && cycle - start < FRAME_TIMEOUT) begin
      @(posedge clk);
    end
    @(negedge clk);
    frame_active = 1'b0;
    cand_valid = 1'b0;
    repeat (8) @(posedge clk);

    if (!frame_done) begin
      $error("frame %0d: no nms_done", frame);
      errors++;
    end
    if (done_count != 1) begin
      $error("frame %0d: %0d done pulses", frame, done_count);
      errors++;
    end
    if (detections != 9'(expect_kept) || received != expect_kept) begin
      $error("frame %0d: %0d detections, %0d records, expected %0d", frame, detections,
             received, expect_kept);
      errors++;
    end
    if (nms_stop != (expect_kept == MAX_KEPT)) begin
      $error("frame %0d: nms_stop %b with %0d kept", frame, nms_stop, expect_kept);
      errors++;
    end
    if (decided != issued.size()) begin
      $error("frame %0d: %0d of %0d candidates decided", frame, decided, issued.size());
      errors++;
    end

    // One cycle a candidate, or a cycle for every four boxes kept before it.
    if (check_rate) begin
      for (int i = 0; i + 1 < issued.size(); i++) begin
        int idx;
        int bound;
        int gap;
        idx = issued[i];
        bound = (kept_before[idx] + 3) / 4;
        if (bound < 1) begin
          bound = 1;
        end
        gap = accept_time[issued[i + 1]] - accept_time[idx];
        rate_cands++;
        rate_cycles += gap;
        rate_bound += bound;
        if (gap > bound) begin
          $error("frame %0d: candidate %0d took %0d cycles, bound %0d", frame, idx, gap, bound);
          errors++;
        end
      end
    end

    total_cand += n_cand;
    total_kept += expect_kept;
    if (expect_kept == MAX_KEPT) begin
      total_stop++;
    end
    $display("frame %0d kind %0d: %0d candidates, %0d kept, gap %0d%%, ready %0d%%", frame, kind,
             n_cand, expect_kept, gap_pct, ready_pct);
  endtask

  initial begin
    rst = 1'b1;
    post_start = 1'b0;
    cand_valid = 1'b0;
    cand = '0;
    cand_end = 1'b0;
    rec_ready = 1'b1;
    frame_active = 1'b0;
    frame_done = 1'b0;
    gap_pct = 0;
    ready_pct = 100;
    void'($value$plusargs("frames=%d", frames));
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      run_frame(frame, frame < 7 ? frame : int'($urandom % 7));
    end

    $display("nms_tb: %0d frames, %0d candidates, %0d kept, %0d frames at 256, %0d discarded",
             frames, total_cand, total_kept, total_stop, total_discard);
    $display("nms_tb: rate %0d cycles for %0d candidates against a bound of %0d",
             rate_cycles, rate_cands, rate_bound);
    $display("nms_tb: worst issue to decision %0d cycles, %0d row fetches from flops, full row waited up to %0d cycles",
             worst_latency, flop_fetches, worst_write_wait);
    if (errors != 0) begin
      $fatal(1, "nms_tb: %0d errors", errors);
    end
    $display("nms_tb: PASS");
    $finish;
  end

endmodule

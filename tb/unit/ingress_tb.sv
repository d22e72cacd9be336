// Self-checking testbench of detpost_ingress and record_store against a behavioural model.
module ingress_tb;
  import detpost_pkg::*;

  // CLOCKS AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic npu_valid = 1'b0;
  logic npu_sof = 1'b0;
  logic npu_eof = 1'b0;
  logic [383:0] npu_data = '0;
  logic frame_done = 1'b0;
  logic [CFG_BITS-1:0] cfg = cfg_reset();
  logic [CFG_BITS-1:0] stage_cfg = cfg_reset();
  logic rr_en = 1'b0;
  logic [1:0] rr_bank = '0;
  logic [7:0] rr_row = '0;

  logic npu_ready;
  logic in_load;
  logic in_valid;
  logic frame_start;
  logic rs_we;
  logic [1:0] rs_bank;
  logic [7:0] rs_row;
  logic [255:0] rs_wdata;
  logic [2:0] key_count;
  logic [79:0] key_data;
  logic ingress_done;
  logic [12:0] survivors;
  logic [19:0] dropped;
  logic [3:0] flags;
  logic [255:0] rr_data;
  logic clk_in;

  always #5 clk = ~clk;

  ICGx1_ASAP7_75t_L u_input_gate (
    .GCLK(clk_in),
    .ENA(in_load | rst),
    .SE(1'b0),
    .CLK(clk)
  );

  detpost_ingress dut (
    .clk_free(clk),
    .clk_in(clk_in),
    .clk_core(clk),
    .rst(rst),
    .npu_valid(npu_valid),
    .npu_ready(npu_ready),
    .npu_sof(npu_sof),
    .npu_eof(npu_eof),
    .npu_data(npu_data),
    .in_load(in_load),
    .in_valid(in_valid),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .cfg(cfg),
    .rs_we(rs_we),
    .rs_bank(rs_bank),
    .rs_row(rs_row),
    .rs_wdata(rs_wdata),
    .key_count(key_count),
    .key_data(key_data),
    .ingress_done(ingress_done),
    .survivors(survivors),
    .dropped(dropped),
    .flags(flags)
  );

  record_store u_store (
    .clk_core(clk),
    .rst(rst),
    .rs_we(rs_we),
    .rs_bank(rs_bank),
    .rs_row(rs_row),
    .rs_wdata(rs_wdata),
    .rr_en(rr_en),
    .rr_bank(rr_bank),
    .rr_row(rr_row),
    .rr_data(rr_data)
  );

  // u_ctrl takes the staging copy on the frame_start edge
  always @(posedge clk) begin
    if (rst) begin
      cfg <= cfg_reset();
    end else if (frame_start) begin
      cfg <= stage_cfg;
    end
  end

  // REFERENCE MODEL
  int errors = 0;
  int frames = 0;
  int total_survivors = 0;
  logic model_open = 1'b0;
  logic model_ready = 1'b0;
  logic rst_seen = 1'b1;
  int beat_index = 0;
  int anchors = 0;
  int stored = 0;
  int drops = 0;
  logic [3:0] model_flags = '0;
  logic [19:0] expect_keys [$];
  logic [63:0] expect_records [4096];
  int next_write_row = 0;
  logic frame_active = 1'b0;
  logic ended = 1'b0;
  logic [CFG_BITS-1:0] frame_cfg;

  function automatic int grid(logic [CFG_BITS-1:0] c, int base, int level);
    return int'(c[base + 9*level +: 9]);
  endfunction

  function automatic int anchor_count(logic [CFG_BITS-1:0] c);
    int n;
    n = 0;
    for (int l = 0; l < 3; l++) begin
      n += 3 * grid(c, CFG_GRID_W, l) * grid(c, CFG_GRID_H, l);
    end
    return n;
  endfunction

  function automatic logic [20:0] position_of(logic [CFG_BITS-1:0] c, int n);
    int cell_index;
    int a;
    cell_index = n / 3;
    a = n % 3;
    for (int l = 0; l < 3; l++) begin
      int w;
      int h;
      w = grid(c, CFG_GRID_W, l);
      h = grid(c, CFG_GRID_H, l);
      if (cell_index < w * h) begin
        return {2'(l), 9'(cell_index % w), 10'(3 * (cell_index / w) + a)};
      end
      cell_index -= w * h;
    end
    return 'x;
  endfunction

  task automatic model_beat(logic [383:0] data, logic sof_mark, logic eof_mark);
    for (int i = 0; i < 4; i++) begin
      int n;
      logic [95:0] lane;
      int best;
      n = 4 * beat_index + i;
      lane = data[96*i +: 96];
      if (n >= anchors) begin
        continue;
      end
      best = -1;
      for (int c = 0; c < 8; c++) begin
        if ($signed(lane[8*c +: 8]) >= $signed(frame_cfg[CFG_THR + 8*c +: 8])) begin
          if (best < 0 || $signed(lane[8*c +: 8]) > $signed(lane[8*best +: 8])) begin
            best = c;
          end
        end
      end
      if (best < 0) begin
        continue;
      end
      if (stored < MAX_SURVIVORS) begin
        expect_records[stored] = {lane[95:64], lane[8*best +: 8], 3'(best), position_of(frame_cfg, n)};
        expect_keys.push_back({lane[8*best +: 8] ^ 8'h80, ~12'(stored)});
        stored++;
      end else begin
        drops++;
      end
    end
    if (beat_index > 0 && sof_mark) begin
      model_flags[2] = 1'b1;
    end
    if (4 * beat_index >= anchors) begin
      model_flags[1] = 1'b1;
    end
    if (eof_mark && 4 * (beat_index + 1) < anchors) begin
      model_flags[0] = 1'b1;
    end
    if (drops > 0) begin
      model_flags[3] = 1'b1;
    end
    beat_index++;
  endtask

  task automatic fail(string what);
    errors++;
    if (errors < 4) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Acceptance, keys and record writes are judged at every edge.
  always @(posedge clk) begin
    logic accept;
    logic taken;
    accept = npu_valid & npu_ready;
    taken = accept & (npu_sof | model_open);

    if (rst) begin
      model_open = 1'b0;
      model_ready = 1'b0;
      rst_seen = 1'b1;
      frame_active = 1'b0;
      expect_keys.delete();
    end else begin
      if (npu_ready !== model_ready) begin
        fail($sformatf("npu_ready %b, expected %b", npu_ready, model_ready));
      end
      if (in_load !== taken) begin
        fail("in_load");
      end

      // keys
      for (int j = 0; j < int'(key_count); j++) begin
        if (expect_keys.size() == 0) begin
          fail("key with none expected");
        end else begin
          logic [19:0] want;
          want = expect_keys.pop_front();
          if (key_data[20*j +: 20] !== want) begin
            fail($sformatf("key %h, expected %h", key_data[20*j +: 20], want));
          end
        end
      end

      // record rows
      if (rs_we) begin
        int row;
        row = {rs_bank, rs_row};
        if (row != next_write_row) begin
          fail($sformatf("row %0d written, expected %0d", row, next_write_row));
        end
        for (int s = 0; s < 4; s++) begin
          if (4 * row + s < stored && rs_wdata[64*s +: 64] !== expect_records[4*row + s]) begin
            fail($sformatf("record %0d is %h, expected %h", 4 * row + s, rs_wdata[64*s +: 64],
                           expect_records[4*row + s]));
          end
        end
        if (4 * row + 4 > stored && !ingress_done) begin
          fail("partial row written before the frame end");
        end
        next_write_row = row + 1;
      end

      if (frame_start) begin
        if (!frame_active || beat_index != 1) begin
          fail("frame_start without a first beat");
        end
      end

      if (ingress_done) begin
        if (!ended) begin
          fail("ingress_done before the last beat");
        end
        if (int'(survivors) != stored || int'(dropped) != drops || flags !== model_flags) begin
          fail($sformatf("result %0d %0d %b, expected %0d %0d %b", survivors, dropped, flags,
                         stored, drops, model_flags));
        end
        if (expect_keys.size() != 0) begin
          fail($sformatf("%0d keys missing", expect_keys.size()));
        end
        if (next_write_row != (stored + 3) / 4) begin
          fail($sformatf("%0d rows written, expected %0d", next_write_row, (stored + 3) / 4));
        end
        frame_active = 1'b0;
        frames++;
        total_survivors += stored;
      end

      // the model takes the beat after the checks of this edge
      if (taken) begin
        if (!model_open) begin
          frame_cfg = stage_cfg;
          anchors = anchor_count(frame_cfg);
          beat_index = 0;
          stored = 0;
          drops = 0;
          model_flags = '0;
          next_write_row = 0;
          frame_active = 1'b1;
          ended = 1'b0;
        end
        model_beat(npu_data, npu_sof, npu_eof);
        model_open = ~npu_eof;
        if (npu_eof) begin
          ended = 1'b1;
        end
      end

      if (rst_seen) begin
        model_ready = 1'b1;
      end else if (taken && npu_eof) begin
        model_ready = 1'b0;
      end else if (frame_done) begin
        model_ready = 1'b1;
      end
      rst_seen = 1'b0;
    end
  end

  // STIMULUS
  int gap_percent = 0;
  int logit_span = 256;

  function automatic logic [383:0] random_beat();
    logic [383:0] data;
    for (int k = 0; k < 48; k++) begin
      if (logit_span >= 256) begin
        data[8*k +: 8] = 8'($urandom);
      end else begin
        data[8*k +: 8] = 8'(int'($urandom_range(logit_span - 1)) - logit_span / 2);
      end
    end
    return data;
  endfunction

  task automatic drive_beat(logic sof_mark, logic eof_mark);
    while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
      npu_valid <= 1'b0;
      npu_data <= random_beat();
      @(negedge clk);
    end
    npu_valid <= 1'b1;
    npu_sof <= sof_mark;
    npu_eof <= eof_mark;
    npu_data <= random_beat();
    @(negedge clk);
    npu_valid <= 1'b0;
    npu_sof <= 1'b0;
    npu_eof <= 1'b0;
  endtask

  // Sends one frame and plays u_ctrl until npu_ready is back. extra > 0 sends
  // beats past the last anchor, extra < 0 ends the frame early.
  task automatic send_frame(int extra, int sof_at);
    int beats;
    beats = (anchor_count(stage_cfg) + 3) / 4 + extra;
    if (beats < 1) begin
      beats = 1;
    end
    for (int b = 0; b < beats; b++) begin
      drive_beat(b == 0 || b == sof_at, b == beats - 1);
    end

    // offer beats while npu_ready is low: none may be taken
    repeat (3) begin
      npu_valid <= 1'b1;
      npu_sof <= 1'b1;
      npu_data <= random_beat();
      @(negedge clk);
    end
    npu_valid <= 1'b0;
    npu_sof <= 1'b0;
    while (frame_active) begin
      @(negedge clk);
    end
    read_back();
    repeat ($urandom_range(6)) begin
      @(negedge clk);
    end
    frame_done <= 1'b1;
    @(negedge clk);
    frame_done <= 1'b0;
    @(negedge clk);
  endtask

  task automatic read_back();
    for (int row = 0; row < (stored + 3) / 4; row++) begin
      rr_en <= 1'b1;
      {rr_bank, rr_row} <= 10'(row);
      @(negedge clk);
      rr_en <= 1'b0;
      @(negedge clk);
      for (int s = 0; s < 4; s++) begin
        if (4 * row + s < stored && rr_data[64*s +: 64] !== expect_records[4*row + s]) begin
          fail($sformatf("stored record %0d is %h", 4 * row + s, rr_data[64*s +: 64]));
        end
      end
    end
  endtask

  task automatic set_grid(int w0, int h0, int w1, int h1, int w2, int h2);
    stage_cfg[CFG_GRID_W +: 27] = {9'(w2), 9'(w1), 9'(w0)};
    stage_cfg[CFG_GRID_H +: 27] = {9'(h2), 9'(h1), 9'(h0)};
  endtask

  task automatic random_config();
    for (int l = 0; l < 3; l++) begin
      int w;
      int h;
      case ($urandom_range(5))
        0: w = 0;
        1: w = 1;
        2: w = 2;
        default: w = $urandom_range(3, 14);
      endcase
      case ($urandom_range(5))
        0: h = 1;
        1: h = 2;
        2: h = $urandom_range(3);
        default: h = $urandom_range(3, 12);
      endcase
      stage_cfg[CFG_GRID_W + 9*l +: 9] = 9'(w);
      stage_cfg[CFG_GRID_H + 9*l +: 9] = 9'(h);
    end
    for (int c = 0; c < 8; c++) begin
      stage_cfg[CFG_THR + 8*c +: 8] = 8'(int'($urandom_range(logit_span - 1)) - logit_span / 2);
    end
  endtask

  initial begin
    npu_data = random_beat();
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // beats without sof while idle are dropped
    repeat (3) begin
      drive_beat(1'b0, 1'b0);
    end
    if (frames != 0 || frame_active) begin
      fail("a beat without sof opened a frame");
    end

    // a single-beat frame, then the default grid with one busy class
    set_grid(1, 1, 0, 0, 0, 0);
    send_frame(0, -1);
    stage_cfg = cfg_reset();
    stage_cfg[CFG_THR +: 64] = {8'sd100, 8'sd127, 8'sd127, 8'sd127, 8'sd127, 8'sd127, 8'sd127, 8'sd127};
    send_frame(0, -1);

    // random grids, thresholds, gaps and error cases
    for (int f = 0; f < 60; f++) begin
      logit_span = (f % 3 == 0) ? 6 : 256;
      gap_percent = (f % 4 == 1) ? 30 : 0;
      random_config();
      case (f % 5)
        0: send_frame(0, -1);
        1: send_frame(-int'($urandom_range(1, 4)), -1);
        2: send_frame(int'($urandom_range(1, 3)), -1);
        3: send_frame(0, 1 + int'($urandom_range(2)));
        default: send_frame(0, -1);
      endcase
    end

    // overflow: about 5,500 survivors, so a beat straddles survivor 4,096
    logit_span = 256;
    gap_percent = 10;
    set_grid(60, 41, 1, 1, 0, 0);
    stage_cfg[CFG_THR +: 64] = {{7{8'sd127}}, -8'sd64};
    send_frame(0, -1);

    // a core reset in mid-frame, then a frame that starts while the NPU is mid-frame
    gap_percent = 0;
    random_config();
    drive_beat(1'b1, 1'b0);
    drive_beat(1'b0, 1'b0);
    rst <= 1'b1;
    @(negedge clk);
    @(negedge clk);
    rst <= 1'b0;
    drive_beat(1'b0, 1'b0);
    drive_beat(1'b0, 1'b0);
    send_frame(0, -1);

    repeat (20) @(negedge clk);
    $display("ingress_tb: %0d frames, %0d survivors", frames, total_survivors);
    if (errors != 0) begin
      $error("ingress_tb: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule

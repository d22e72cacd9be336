// NPU beat acceptance, anchor thresholds and survivor compaction into the record store.
module detpost_ingress
  import detpost_pkg::*;
(
  input  logic                clk_free,
  input  logic                clk_in,
  input  logic                clk_core,
  input  logic                rst,

  input  logic                npu_valid,
  output logic                npu_ready,
  input  logic                npu_sof,
  input  logic                npu_eof,
  input  logic [383:0]        npu_data,

  output logic                in_load,
  output logic                in_valid,
  output logic                frame_start,
  input  logic                frame_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CFG_BITS-1:0] cfg,  // thresholds and grid only
  // verilator lint_on UNUSEDSIGNAL

  output logic                rs_we,
  output logic [1:0]          rs_bank,
  output logic [7:0]          rs_row,
  output logic [255:0]        rs_wdata,

  output logic [2:0]          key_count,
  output logic [79:0]         key_data,

  output logic                ingress_done,
  output logic [12:0]         survivors,
  output logic [19:0]         dropped,
  output logic [3:0]          flags
);

  // ACCEPTANCE
  logic frame_open;
  logic rst_delayed;
  logic in_first;
  logic in_eof;
  logic in_sof_inside;
  logic [383:0] in_data;

  assign in_load = npu_valid & npu_ready & (npu_sof | frame_open);

  always_ff @(posedge clk_free) begin
    rst_delayed <= rst;
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      npu_ready <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      if (rst_delayed) begin
        npu_ready <= 1'b1;
      end else if (in_load & npu_eof) begin
        npu_ready <= 1'b0;
      end else if (frame_done) begin
        npu_ready <= 1'b1;
      end
      if (in_load) begin
        frame_open <= ~npu_eof;
      end
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk_free) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_eof <= 1'b0;
      in_sof_inside <= 1'b0;
    end else begin
      in_valid <= in_load;
      in_first <= ~frame_open;
      in_eof <= npu_eof;
      in_sof_inside <= npu_sof & frame_open;
    end
  end

  // Captures only while in_load opens the leaf gate.
  always_ff @(posedge clk_in) begin
    in_data <= npu_data;
  end

  assign frame_start = in_valid & in_first;

  // SECOND REGISTER
  // The active configuration loads on the frame_start edge, so beat 0 meets
  // the thresholds one stage later.
  logic s2_valid;
  logic s2_first;
  logic s2_eof;
  logic s2_sof_inside;
  logic [383:0] s2_data;
  logic s3_valid;
  logic s3_eof;
  logic s4_valid;
  logic s4_eof;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_eof <= 1'b0;
      s2_sof_inside <= 1'b0;
      s3_valid <= 1'b0;
      s3_eof <= 1'b0;
      s4_valid <= 1'b0;
      s4_eof <= 1'b0;
    end else begin
      s2_valid <= in_valid;
      s2_first <= in_first;
      s2_eof <= in_eof;
      s2_sof_inside <= in_sof_inside;
      s3_valid <= s2_valid;
      s3_eof <= s2_eof;
      s4_valid <= s3_valid;
      s4_eof <= s3_eof;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_data <= in_data;
  end

  // POSITIONS
  logic past_end;
  logic next_in_frame;
  logic [3:0] lane_in_frame;
  logic [83:0] lane_position;

  ingress_position u_position (
    .clk(clk_core),
    .rst(rst),
    .grid_w(cfg[CFG_GRID_W +: 27]),
    .grid_h(cfg[CFG_GRID_H +: 27]),
    .start(s2_valid & s2_first),
    .advance(s3_valid),
    .past_end(past_end),
    .next_in_frame(next_in_frame),
    .lane_in_frame(lane_in_frame),
    .lane_position(lane_position)
  );

  // CLASSIFY
  // A lane past the last anchor of the frame is dropped before the last
  // register, so the compactor starts from flip-flops.
  logic [3:0] lane_pass;
  logic [3:0] lane_pass_next;
  logic [2:0] lane_class [4];
  logic [7:0] lane_logit [4];
  logic [31:0] lane_offsets [4];

  for (genvar i = 0; i < 4; i++) begin : g_lane
    ingress_classify u_classify (
      .clk(clk_core),
      .anchor(s2_data[96*i +: 96]),
      .thr(cfg[CFG_THR +: 64]),
      .keep(s3_valid & lane_in_frame[i]),
      .pass(lane_pass[i]),
      .pass_next(lane_pass_next[i]),
      .cls(lane_class[i]),
      .logit(lane_logit[i]),
      .offsets(lane_offsets[i])
    );
  end

  // BEAT COUNTS
  // The lane prefixes and the beat total load from the inputs of the pass
  // bits, so the counters and the compactor start from small flip-flops
  // rather than from the heavily loaded pass bits.
  logic [1:0] prefix [4];
  logic [2:0] total;

  assign prefix[0] = '0;

  always_ff @(posedge clk_core) begin
    prefix[1] <= 2'(lane_pass_next[0]);
    prefix[2] <= 2'(lane_pass_next[0]) + 2'(lane_pass_next[1]);
    prefix[3] <= 2'(lane_pass_next[0]) + 2'(lane_pass_next[1]) + 2'(lane_pass_next[2]);
    total <= 3'(lane_pass_next[0]) + 3'(lane_pass_next[1]) + 3'(lane_pass_next[2]) + 3'(lane_pass_next[3]);
  end

  // COMPACTION
  // Survivor n goes to bank n[11:10], row n[9:2], slot n[1:0]. A beat fills
  // the open row from its slot onward and may start the next row.
  logic [63:0] record [4];
  logic [2:0] dest [4];
  logic [3:0] stored;
  logic [2:0] stored_count;
  logic [1:0] base_slot;
  logic full;
  logic near_full;
  logic [2:0] room;
  logic row_done;
  logic [3:0] slot_new;
  logic [63:0] slot_record [4];
  logic [63:0] row_buffer [4];

  assign base_slot = survivors[1:0];
  assign full = survivors[12];
  assign near_full = &survivors[11:2];

  // Only the open row can take survivors once 4,092 are stored.
  always_comb begin
    if (full) begin
      room = '0;
    end else if (near_full) begin
      room = 3'd4 - 3'(base_slot);
    end else begin
      room = 3'd4;
    end
  end

  assign stored_count = (total > room) ? room : total;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record[i] = {lane_offsets[i], lane_logit[i], lane_class[i], lane_position[21*i +: 21]};
    end

    row_done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      dest[i] = 3'(base_slot) + 3'(prefix[i]);
      stored[i] = lane_pass[i] & (3'(prefix[i]) < room);
      row_done = row_done | (stored[i] & (dest[i] == 3'd3));
    end

    for (int s = 0; s < 4; s++) begin
      slot_new[s] = 1'b0;
      slot_record[s] = '0;
      for (int i = 0; i < 4; i++) begin
        if (stored[i] && dest[i][1:0] == 2'(s)) begin
          slot_new[s] = 1'b1;
          slot_record[s] = slot_record[s] | record[i];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_new[s]) begin
        row_buffer[s] <= slot_record[s];
      end
    end
  end

  // RECORD STORE WRITE
  // A full row is written in the cycle its last survivor leaves the fourth
  // stage, and a partial row in the ingress_done cycle.
  always_comb begin
    rs_we = row_done | (ingress_done & (base_slot != 2'd0));
    rs_bank = survivors[11:10];
    rs_row = survivors[9:2];
    for (int s = 0; s < 4; s++) begin
      rs_wdata[64*s +: 64] = (row_done && 2'(s) >= base_slot) ? slot_record[s] : row_buffer[s];
    end
  end

  // KEYS
  logic [79:0] keys;
  logic [9:0] next_row;  // survivors[11:2] + 1, kept apart for the key pointers

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] logit;
      logic [2:0] slot;
      logic [11:0] pointer;

      logit = '0;
      for (int i = 0; i < 4; i++) begin
        if (stored[i] && prefix[i] == 2'(j)) begin
          logit = logit | lane_logit[i];
        end
      end
      slot = 3'(base_slot) + 3'(j);
      pointer = {slot[2] ? next_row : survivors[11:2], slot[1:0]};
      keys[20*j +: 20] = {logit ^ 8'h80, ~pointer};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      key_count <= '0;
    end else begin
      key_count <= stored_count;
    end
  end

  always_ff @(posedge clk_core) begin
    key_data <= keys;
  end

  // FRAME RESULT
  logic [2:0] drop_count;
  logic [20:0] dropped_sum;
  logic flag_short;
  logic flag_long;
  logic flag_sof;

  // Survivors are dropped only once 4,092 are stored, so the count is taken
  // from the beat total and the open slot rather than through stored_count.
  always_comb begin
    if (full) begin
      drop_count = total;
    end else if (near_full && total > 3'd4 - 3'(base_slot)) begin
      drop_count = total - (3'd4 - 3'(base_slot));
    end else begin
      drop_count = '0;
    end
  end

  assign dropped_sum = {1'b0, dropped} + 21'(drop_count);

  always_ff @(posedge clk_core) begin
    if (rst || frame_start) begin
      survivors <= '0;
      next_row <= 10'd1;
      dropped <= '0;
      flag_short <= 1'b0;
      flag_long <= 1'b0;
      flag_sof <= 1'b0;
    end else begin
      survivors <= survivors + 13'(stored_count);
      if (row_done) begin
        next_row <= next_row + 10'd1;
      end
      dropped <= dropped_sum[20] ? '1 : dropped_sum[19:0];
      if (s2_valid && s2_sof_inside) begin
        flag_sof <= 1'b1;
      end
      if (s3_valid && past_end) begin
        flag_long <= 1'b1;
      end
      if (s3_valid && s3_eof && next_in_frame) begin
        flag_short <= 1'b1;
      end
    end
  end

  assign flags = {|dropped, flag_sof, flag_long, flag_short};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ingress_done <= 1'b0;
    end else begin
      ingress_done <= s4_valid & s4_eof;
    end
  end

endmodule

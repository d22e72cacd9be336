// Decoder of the top-k candidates into scored, clamped boxes, one a cycle.
module detpost_decode
  import detpost_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CFG_BITS-1:0] cfg,           // thresholds, grid sizes and K are not used here
  // verilator lint_on UNUSEDSIGNAL
  input  logic                post_start,
  input  logic [10:0]         cand_count,
  output logic                kr_en,
  output logic [7:0]          kr_row,
  input  logic [319:0]        kr_keys,
  output logic                rr_en,
  output logic [1:0]          rr_bank,
  output logic [7:0]          rr_row,
  input  logic [255:0]        rr_data,
  output logic                cand_valid,
  input  logic                cand_ready,
  output cand_t               cand,
  output logic                cand_end,
  input  logic                nms_stop
);

  localparam int STAGES = 17;

  // CONFIGURATION COPIES
  // Local copies take the port out of the multiplier paths. They load only
  // on clk_post edges and are stale until the post_start edge, which is
  // harmless because the first candidate reaches them many cycles later.
  logic [11:0] logit_scale;
  logic [7:0]  center_scale;
  logic [7:0]  size_scale;
  logic [15:0] limit_x;
  logic [15:0] limit_y;

  always_ff @(posedge clk) begin
    logit_scale <= cfg[CFG_LOGIT_SCALE +: 12];
    center_scale <= cfg[CFG_CENTER_SCALE +: 8];
    size_scale <= cfg[CFG_SIZE_SCALE +: 8];
    limit_x <= {cfg[CFG_IMG_W +: 12], 4'b0};
    limit_y <= {cfg[CFG_IMG_H +: 12], 4'b0};
  end

  // SUPPRESSION SCALE
  // The divider takes the threshold straight from the port because it loads
  // its first remainder on the post_start edge, before any copy is current.
  logic [14:0] ratio;
  logic        ratio_ready;

  decode_divider u_divider (
    .clk     (clk),
    .rst     (rst),
    .start   (post_start),
    .iou_thr (cfg[CFG_IOU_THR +: 8]),
    .ratio   (ratio),
    .ready   (ratio_ready)
  );

  // ISSUE CONTROL
  logic              running;
  logic [10:0]       count;
  logic [10:0]       next_index;
  logic              issue_allowed;
  logic              issue;
  logic              advance;
  logic              advance_next;
  logic [STAGES:1]   valid;
  logic              queue_empty;
  logic              finished;
  logic              push;

  assign issue_allowed = running && ratio_ready && !nms_stop && next_index != count;
  assign issue = advance && issue_allowed;
  assign finished = running && ratio_ready && (next_index == count || nms_stop) && !(|valid) && queue_empty;
  assign push = advance && valid[STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
      next_index <= '0;
      cand_end <= 1'b0;
    end else begin
      cand_end <= finished;
      if (post_start) begin
        running <= 1'b1;
        count <= cand_count;
        next_index <= '0;
      end else begin
        if (finished) begin
          running <= 1'b0;
        end
        if (issue) begin
          next_index <= next_index + 11'd1;
        end
      end
    end
  end

  // PIPELINE VALIDS
  // Every stage moves together on advance. A stop from the NMS drops the
  // candidates in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || nms_stop) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1:1], issue};
    end
  end

  // KEY AND RECORD FETCH
  logic [11:0] pointer_4;
  logic [63:0] record_4;

  decode_fetch u_fetch (
    .clk           (clk),
    .advance       (advance),
    .advance_next  (advance_next),
    .issue_allowed (issue_allowed),
    .issue_index   (next_index[9:0]),
    .valid         (valid[3:1]),
    .kr_en         (kr_en),
    .kr_row        (kr_row),
    .kr_keys       (kr_keys),
    .rr_en         (rr_en),
    .rr_bank       (rr_bank),
    .rr_row        (rr_row),
    .rr_data       (rr_data),
    .pointer       (pointer_4),
    .record        (record_4)
  );

  // RECORD FIELDS
  logic [20:0] position_4;
  logic [2:0]  class_4;
  logic [7:0]  logit_4;
  logic [7:0]  dx_4;
  logic [7:0]  dy_4;
  logic [7:0]  dw_4;
  logic [7:0]  dh_4;

  assign position_4 = record_4[20:0];
  assign class_4 = record_4[23:21];
  assign logit_4 = record_4[31:24];
  assign dx_4 = record_4[39:32];
  assign dy_4 = record_4[47:40];
  assign dw_4 = record_4[55:48];
  assign dh_4 = record_4[63:56];

  // CARRIED FIELDS
  // meta is {pointer, position, class}.
  logic [35:0] meta_6;
  logic [35:0] meta_7;
  logic [35:0] meta_8;
  logic [35:0] meta_17;
  logic [7:0]  dx_6;
  logic [7:0]  dy_6;

  decode_delay #(.WIDTH(36), .STAGES(2)) u_meta_6 (
    .clk      (clk),
    .advance  (advance),
    .data_in  ({pointer_4, position_4, class_4}),
    .data_out (meta_6)
  );

  decode_delay #(.WIDTH(36), .STAGES(1)) u_meta_7 (
    .clk      (clk),
    .advance  (advance),
    .data_in  (meta_6),
    .data_out (meta_7)
  );

  decode_delay #(.WIDTH(36), .STAGES(1)) u_meta_8 (
    .clk      (clk),
    .advance  (advance),
    .data_in  (meta_7),
    .data_out (meta_8)
  );

  decode_delay #(.WIDTH(36), .STAGES(9)) u_meta_17 (
    .clk      (clk),
    .advance  (advance),
    .data_in  (meta_8),
    .data_out (meta_17)
  );

  decode_delay #(.WIDTH(16), .STAGES(2)) u_offset_6 (
    .clk      (clk),
    .advance  (advance),
    .data_in  ({dx_4, dy_4}),
    .data_out ({dx_6, dy_6})
  );

  // ROW AND ANCHOR
  // ya < 1024, where ya div 3 equals (683 ya) >> 11.
  logic [9:0]  row_anchor_4;
  logic [8:0]  row_4;
  logic [8:0]  row_5;
  logic [9:0]  row_anchor_5;
  logic [8:0]  row_6;
  logic [8:0]  row_7;
  logic [1:0]  anchor_6;
  logic [1:0]  anchor_7;
  logic [1:0]  anchor_8;
  logic [10:0] row_triple;

  assign row_anchor_4 = position_4[9:0];
  assign row_4 = 9'((20'(row_anchor_4) * 20'd683) >> 11);
  assign row_triple = 11'(row_5) * 11'd3;

  always_ff @(posedge clk) begin
    if (advance) begin
      row_5 <= row_4;
      row_anchor_5 <= row_anchor_4;
      row_6 <= row_5;
      row_7 <= row_6;
      anchor_6 <= 2'(11'(row_anchor_5) - row_triple);
      anchor_7 <= anchor_6;
      anchor_8 <= anchor_7;
    end
  end

  // LEVEL PARAMETERS
  logic [1:0]  level_7;
  logic [1:0]  level_8;
  logic [3:0]  size_index;
  logic [7:0]  stride_8;
  logic [11:0] anchor_w_9;
  logic [11:0] anchor_h_9;

  assign level_7 = meta_7[23:22];
  assign level_8 = meta_8[23:22];
  assign size_index = 4'(3 * level_8) + 4'(anchor_8);

  always_ff @(posedge clk) begin
    if (advance) begin
      case (level_7)
        2'd0: stride_8 <= cfg[CFG_STRIDE +: 8];
        2'd1: stride_8 <= cfg[CFG_STRIDE + 8 +: 8];
        default: stride_8 <= cfg[CFG_STRIDE + 16 +: 8];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      anchor_w_9 <= cfg[CFG_ANCHOR_W + 12 * 8 +: 12];
      anchor_h_9 <= cfg[CFG_ANCHOR_H + 12 * 8 +: 12];
      for (int n = 0; n < 8; n++) begin
        if (size_index == 4'(n)) begin
          anchor_w_9 <= cfg[CFG_ANCHOR_W + 12 * n +: 12];
          anchor_h_9 <= cfg[CFG_ANCHOR_H + 12 * n +: 12];
        end
      end
    end
  end

  // SCORE AND FACTORS
  logic [14:0] score_10;
  logic [14:0] score_17;
  logic [15:0] width_factor_9;
  logic [15:0] height_factor_9;

  decode_score u_score (
    .clk         (clk),
    .advance     (advance),
    .logit       (logit_4),
    .logit_scale (logit_scale),
    .score       (score_10)
  );

  decode_factor u_width_factor (
    .clk        (clk),
    .advance    (advance),
    .offset     (dw_4),
    .size_scale (size_scale),
    .factor     (width_factor_9)
  );

  decode_factor u_height_factor (
    .clk        (clk),
    .advance    (advance),
    .offset     (dh_4),
    .size_scale (size_scale),
    .factor     (height_factor_9)
  );

  decode_delay #(.WIDTH(15), .STAGES(7)) u_score_17 (
    .clk      (clk),
    .advance  (advance),
    .data_in  (score_10),
    .data_out (score_17)
  );

  // CORNERS
  logic [15:0] x1_13;
  logic [15:0] x2_13;
  logic [15:0] y1_13;
  logic [15:0] y2_13;
  logic [63:0] box_17;

  decode_axis u_axis_x (
    .clk          (clk),
    .advance      (advance),
    .offset       (dx_6),
    .grid         (meta_7[21:13]),
    .center_scale (center_scale),
    .stride       (stride_8),
    .size         (anchor_w_9),
    .factor       (width_factor_9),
    .limit        (limit_x),
    .low          (x1_13),
    .high         (x2_13)
  );

  decode_axis u_axis_y (
    .clk          (clk),
    .advance      (advance),
    .offset       (dy_6),
    .grid         (row_7),
    .center_scale (center_scale),
    .stride       (stride_8),
    .size         (anchor_h_9),
    .factor       (height_factor_9),
    .limit        (limit_y),
    .low          (y1_13),
    .high         (y2_13)
  );

  decode_delay #(.WIDTH(64), .STAGES(4)) u_box_17 (
    .clk      (clk),
    .advance  (advance),
    .data_in  ({y2_13, x2_13, y1_13, x1_13}),
    .data_out (box_17)
  );

  // AREAS
  logic [30:0] sarea_17;

  decode_area u_area (
    .clk     (clk),
    .advance (advance),
    .x1      (x1_13),
    .y1      (y1_13),
    .x2      (x2_13),
    .y2      (y2_13),
    .ratio   (ratio),
    .sarea   (sarea_17)
  );

  // OUTPUT QUEUE
  cand_t decoded;

  assign decoded.pointer = meta_17[35:24];
  assign decoded.position = meta_17[23:3];
  assign decoded.sarea = sarea_17;
  assign decoded.cls = meta_17[2:0];
  assign decoded.score = score_17;
  assign {decoded.y2, decoded.x2, decoded.y1, decoded.x1} = box_17;

  decode_fifo #(
    .WIDTH ($bits(cand_t)),
    .DEPTH (3)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .flush     (nms_stop),
    .push      (push),
    .data_in   (decoded),
    .valid     (cand_valid),
    .ready     (cand_ready),
    .data_out  (cand),
    .room_next (advance_next),
    .empty     (queue_empty)
  );

endmodule

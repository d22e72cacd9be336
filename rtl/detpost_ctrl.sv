// Frame phases, active configuration, summary record and gate enables.
module detpost_ctrl
  import detpost_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [CFG_BITS-1:0] stage_cfg,
  output logic [CFG_BITS-1:0] active_cfg,
  input  logic in_valid,
  input  logic npu_ready,
  input  logic req_sync,
  input  logic ack,
  input  logic egress_busy,
  input  logic frame_start,
  input  logic ingress_done,
  input  logic [12:0] survivors,
  input  logic [19:0] dropped,
  input  logic [3:0] flags,
  input  logic sort_done,
  output logic merge_start,
  output logic [12:0] n_keys,
  output logic [10:0] topk,
  input  logic merge_done,
  output logic post_start,
  output logic [10:0] cand_count,
  input  logic nms_done,
  input  logic [8:0] detections,
  output logic sum_valid,
  input  logic sum_ready,
  output logic [127:0] sum_data,
  output logic frame_done,
  output logic root_en,
  output logic sort_en,
  output logic merge_en,
  output logic post_en
);

  typedef enum logic [2:0] {
    IDLE,
    INGRESS,
    SORT,
    MERGE,
    POST,
    SUMMARY
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic [10:0] topk_field;
  logic [10:0] candidates;     // min(K, survivors), registered
  logic no_candidates;
  logic [8:0] detection_count;
  logic core_busy;

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      active_cfg <= cfg_reset();
    end else if (frame_start) begin
      active_cfg <= stage_cfg;
    end
  end

  // LIMITS
  assign topk_field = active_cfg[CFG_TOPK +: 11];
  assign topk = topk_field[10] ? 11'(MAX_TOPK) : topk_field;
  assign n_keys = survivors;

  // The survivor count is final in the ingress_done cycle and K does not
  // change within a frame. The SORT phase therefore decides from flip-flops
  // loaded a cycle earlier, which keeps the compare off the phase and gate
  // enable paths.
  always_ff @(posedge clk) begin
    candidates <= (survivors < 13'(topk)) ? survivors[10:0] : topk;
    no_candidates <= (survivors == '0) || (topk_field == '0);
  end

  // PHASES
  always_comb begin
    phase_next = phase;
    unique case (phase)
      IDLE: begin
        if (frame_start) begin
          phase_next = INGRESS;
        end
      end
      INGRESS: begin
        if (ingress_done) begin
          phase_next = SORT;
        end
      end
      // A frame with no candidates (K = 0 or no survivors) skips merge and decode.
      SORT: begin
        if (sort_done) begin
          phase_next = no_candidates ? SUMMARY : MERGE;
        end
      end
      MERGE: begin
        if (merge_done) begin
          phase_next = POST;
        end
      end
      POST: begin
        if (nms_done) begin
          phase_next = SUMMARY;
        end
      end
      SUMMARY: begin
        if (sum_ready) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // START PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_start <= 1'b0;
      post_start <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      merge_start <= (phase == SORT) && (phase_next == MERGE);
      post_start <= (phase == MERGE) && (phase_next == POST);
      frame_done <= (phase == SUMMARY) && (phase_next == IDLE);
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_count <= '0;
    end else if (phase == SORT && sort_done) begin
      cand_count <= candidates;
    end
  end

  // A frame with no candidates never runs NMS, so its count stays at zero.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      detection_count <= '0;
    end else if (phase == POST && nms_done) begin
      detection_count <= detections;
    end
  end

  // SUMMARY RECORD
  assign sum_valid = phase == SUMMARY;

  always_comb begin
    sum_data = '0;
    sum_data[15:0] = 16'(detection_count);
    sum_data[31:16] = 16'(survivors);
    sum_data[51:32] = dropped;
    sum_data[67:64] = flags;
    sum_data[111:96] = 16'(cand_count);
    sum_data[127:126] = 2'b10;
  end

  // GATE ENABLES
  // Each enable term is a flip-flop loaded from the next phase, so a gate's
  // enable pin sees a flip-flop and one OR gate. The gates are clocked near
  // the root, about one tree depth ahead of these flip-flops, which leaves
  // no room for decoding after them.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
      sort_en <= 1'b0;
      merge_en <= 1'b0;
      post_en <= 1'b0;
    end else begin
      core_busy <= phase_next != IDLE;
      sort_en <= (phase_next == INGRESS) | (phase_next == SORT);
      merge_en <= (phase_next == MERGE) | (phase_next == POST);
      post_en <= (phase_next == POST) | (phase_next == SUMMARY);
    end
  end

  // ack and npu_ready low keep the core clock running until the handshake
  // has returned to idle and until npu_ready has risen after a reset.
  assign root_en = in_valid | core_busy | egress_busy | req_sync | ack | ~npu_ready;

endmodule

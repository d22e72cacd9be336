// Top level of the detection post-processor.
module detpost
  import detpost_pkg::*;
#(
  parameter int SORT_WIDTH = 16
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic npu_valid,
  output logic npu_ready,
  input  logic npu_sof,
  input  logic npu_eof,
  input  logic [383:0] npu_data,
  output logic det_valid,
  input  logic det_ready,
  output logic det_last,
  output logic [127:0] det_data,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_capture,
  output logic ring_out,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in, // chains are stitched by the layout flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int ROW_BITS = SORT_WIDTH * KEY_BITS;

  // CLOCKS AND RESET
  logic clk_free;
  logic clk_in;
  logic clk_core;
  logic clk_sort;
  logic clk_merge;
  logic clk_post;
  logic clk_ring;
  logic rst;
  logic in_load;
  logic root_en;
  logic sort_en;
  logic merge_en;
  logic post_en;
  logic ring_en;

  // CONFIGURATION
  logic [CFG_BITS-1:0] stage_cfg;
  logic [CFG_BITS-1:0] active_cfg;
  logic req_sync;
  logic ack;

  // FRAME CONTROL
  logic in_valid;
  logic frame_start;
  logic frame_done;
  logic ingress_done;
  logic [12:0] survivors;
  logic [19:0] dropped;
  logic [3:0] flags;
  logic sort_done;
  logic merge_start;
  logic [12:0] n_keys;
  logic [10:0] topk;
  logic merge_done;
  // verilator lint_off UNUSEDSIGNAL
  logic result_buf; // the decoder reads the result through u_merge
  // verilator lint_on UNUSEDSIGNAL
  logic post_start;
  logic [10:0] cand_count;
  logic nms_done;
  logic [8:0] detections;
  logic egress_busy;

  // RECORD STORE
  logic rs_we;
  logic [1:0] rs_bank;
  logic [7:0] rs_row;
  logic [255:0] rs_wdata;
  logic rr_en;
  logic [1:0] rr_bank;
  logic [7:0] rr_row;
  logic [255:0] rr_data;

  // KEYS AND RUN BUFFERS
  logic [2:0] key_count;
  logic [79:0] key_data;
  logic sw_en;
  logic [7:0] sw_row;
  logic [ROW_BITS-1:0] sw_keys;
  logic kr_en;
  logic [7:0] kr_row;
  logic [ROW_BITS-1:0] kr_keys;
  logic a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [ROW_BITS-1:0] a_wdata;
  logic [ROW_BITS-1:0] a_rdata;
  logic b_ce;
  logic b_we;
  logic [7:0] b_addr;
  logic [ROW_BITS-1:0] b_wdata;
  logic [ROW_BITS-1:0] b_rdata;

  // CANDIDATES, KEPT BOXES AND RECORDS
  logic cand_valid;
  logic cand_ready;
  cand_t cand;
  logic cand_end;
  logic nms_stop;
  logic ks_ce;
  logic ks_we;
  logic [5:0] ks_addr;
  logic [511:0] ks_wdata;
  logic [511:0] ks_rdata;
  logic rec_valid;
  logic rec_ready;
  logic [127:0] rec_data;
  logic sum_valid;
  logic sum_ready;
  logic [127:0] sum_data;

  assign scan_out = '0;

  detpost_clkrst u_clkrst (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en   (scan_en),
    .in_load   (in_load),
    .root_en   (root_en),
    .sort_en   (sort_en),
    .merge_en  (merge_en),
    .post_en   (post_en),
    .ring_en   (ring_en),
    .clk_free  (clk_free),
    .clk_in    (clk_in),
    .clk_core  (clk_core),
    .clk_sort  (clk_sort),
    .clk_merge (clk_merge),
    .clk_post  (clk_post),
    .clk_ring  (clk_ring),
    .rst       (rst)
  );

  detpost_ring u_ring (
    .ring_clk    (ring_clk),
    .clk_ring    (clk_ring),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_capture(ring_capture),
    .ring_out    (ring_out),
    .ring_en     (ring_en),
    .clk_free    (clk_free),
    .clk_core    (clk_core),
    .rst         (rst),
    .stage_cfg   (stage_cfg),
    .req_sync    (req_sync),
    .ack         (ack)
  );

  detpost_ctrl u_ctrl (
    .clk         (clk_core),
    .rst         (rst),
    .stage_cfg   (stage_cfg),
    .active_cfg  (active_cfg),
    .in_valid    (in_valid),
    .npu_ready   (npu_ready),
    .req_sync    (req_sync),
    .ack         (ack),
    .egress_busy (egress_busy),
    .frame_start (frame_start),
    .ingress_done(ingress_done),
    .survivors   (survivors),
    .dropped     (dropped),
    .flags       (flags),
    .sort_done   (sort_done),
    .merge_start (merge_start),
    .n_keys      (n_keys),
    .topk        (topk),
    .merge_done  (merge_done),
    .post_start  (post_start),
    .cand_count  (cand_count),
    .nms_done    (nms_done),
    .detections  (detections),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_data    (sum_data),
    .frame_done  (frame_done),
    .root_en     (root_en),
    .sort_en     (sort_en),
    .merge_en    (merge_en),
    .post_en     (post_en)
  );

  detpost_ingress u_ingress (
    .clk_free    (clk_free),
    .clk_in      (clk_in),
    .clk_core    (clk_core),
    .rst         (rst),
    .npu_valid   (npu_valid),
    .npu_ready   (npu_ready),
    .npu_sof     (npu_sof),
    .npu_eof     (npu_eof),
    .npu_data    (npu_data),
    .in_load     (in_load),
    .in_valid    (in_valid),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .cfg         (active_cfg),
    .rs_we       (rs_we),
    .rs_bank     (rs_bank),
    .rs_row      (rs_row),
    .rs_wdata    (rs_wdata),
    .key_count   (key_count),
    .key_data    (key_data),
    .ingress_done(ingress_done),
    .survivors   (survivors),
    .dropped     (dropped),
    .flags       (flags)
  );

  record_store u_records (
    .clk_core(clk_core),
    .rst     (rst),
    .rs_we   (rs_we),
    .rs_bank (rs_bank),
    .rs_row  (rs_row),
    .rs_wdata(rs_wdata),
    .rr_en   (rr_en),
    .rr_bank (rr_bank),
    .rr_row  (rr_row),
    .rr_data (rr_data)
  );

  detpost_sorter #(
    .SORT_WIDTH(SORT_WIDTH)
  ) u_sorter (
    .clk_sort    (clk_sort),
    .rst         (rst),
    .key_count   (key_count),
    .key_data    (key_data),
    .ingress_done(ingress_done),
    .sw_en       (sw_en),
    .sw_row      (sw_row),
    .sw_keys     (sw_keys),
    .sort_done   (sort_done)
  );

  detpost_merge #(
    .SORT_WIDTH(SORT_WIDTH)
  ) u_merge (
    .clk        (clk_merge),
    .rst        (rst),
    .merge_start(merge_start),
    .n_keys     (n_keys),
    .topk       (topk),
    .merge_done (merge_done),
    .result_buf (result_buf),
    .sw_en      (sw_en),
    .sw_row     (sw_row),
    .sw_keys    (sw_keys),
    .kr_en      (kr_en),
    .kr_row     (kr_row),
    .kr_keys    (kr_keys),
    .a_ce       (a_ce),
    .a_we       (a_we),
    .a_addr     (a_addr),
    .a_wdata    (a_wdata),
    .a_rdata    (a_rdata),
    .b_ce       (b_ce),
    .b_we       (b_we),
    .b_addr     (b_addr),
    .b_wdata    (b_wdata),
    .b_rdata    (b_rdata)
  );

  run_buffer u_buf_a (
    .clk  (clk_core),
    .ce   (a_ce),
    .we   (a_we),
    .addr (a_addr),
    .wdata(a_wdata),
    .rdata(a_rdata)
  );

  run_buffer u_buf_b (
    .clk  (clk_core),
    .ce   (b_ce),
    .we   (b_we),
    .addr (b_addr),
    .wdata(b_wdata),
    .rdata(b_rdata)
  );

  detpost_decode u_decode (
    .clk       (clk_post),
    .rst       (rst),
    .cfg       (active_cfg),
    .post_start(post_start),
    .cand_count(cand_count),
    .kr_en     (kr_en),
    .kr_row    (kr_row),
    .kr_keys   (kr_keys),
    .rr_en     (rr_en),
    .rr_bank   (rr_bank),
    .rr_row    (rr_row),
    .rr_data   (rr_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand      (cand),
    .cand_end  (cand_end),
    .nms_stop  (nms_stop)
  );

  detpost_nms u_nms (
    .clk       (clk_post),
    .rst       (rst),
    .post_start(post_start),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand      (cand),
    .cand_end  (cand_end),
    .nms_stop  (nms_stop),
    .ks_ce     (ks_ce),
    .ks_we     (ks_we),
    .ks_addr   (ks_addr),
    .ks_wdata  (ks_wdata),
    .ks_rdata  (ks_rdata),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .nms_done  (nms_done),
    .detections(detections)
  );

  kept_store u_kept (
    .clk  (clk_core),
    .ce   (ks_ce),
    .we   (ks_we),
    .addr (ks_addr),
    .wdata(ks_wdata),
    .rdata(ks_rdata)
  );

  detpost_egress u_egress (
    .clk        (clk_core),
    .rst        (rst),
    .frame_start(frame_start),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .sum_valid  (sum_valid),
    .sum_ready  (sum_ready),
    .sum_data   (sum_data),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_last   (det_last),
    .det_data   (det_data),
    .egress_busy(egress_busy)
  );

endmodule

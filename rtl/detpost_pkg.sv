// Shared sizes, configuration fields and the candidate format of detpost.
package detpost_pkg;

  // SIZES
  localparam int KEY_BITS = 20;
  localparam int PTR_BITS = 12;
  localparam int MAX_SURVIVORS = 4096;
  localparam int MAX_TOPK = 1024;
  localparam int MAX_KEPT = 256;
  localparam int CFG_BITS = 429;
  localparam int CHAIN_BITS = 432;

  // CONFIGURATION FIELDS
  localparam int CFG_THR = 0;
  localparam int CFG_STRIDE = 64;
  localparam int CFG_GRID_W = 88;
  localparam int CFG_GRID_H = 115;
  localparam int CFG_ANCHOR_W = 142;
  localparam int CFG_ANCHOR_H = 250;
  localparam int CFG_LOGIT_SCALE = 358;
  localparam int CFG_CENTER_SCALE = 370;
  localparam int CFG_SIZE_SCALE = 378;
  localparam int CFG_IMG_W = 386;
  localparam int CFG_IMG_H = 398;
  localparam int CFG_TOPK = 410;
  localparam int CFG_IOU_THR = 421;

  function automatic logic [CFG_BITS-1:0] cfg_reset();
    logic [CFG_BITS-1:0] cfg;
    cfg = '0;
    cfg[CFG_STRIDE +: 8] = 8'd8;
    cfg[CFG_STRIDE + 8 +: 8] = 8'd16;
    cfg[CFG_STRIDE + 16 +: 8] = 8'd32;
    cfg[CFG_GRID_W +: 9] = 9'd240;
    cfg[CFG_GRID_W + 9 +: 9] = 9'd120;
    cfg[CFG_GRID_W + 18 +: 9] = 9'd60;
    cfg[CFG_GRID_H +: 9] = 9'd135;
    cfg[CFG_GRID_H + 9 +: 9] = 9'd68;
    cfg[CFG_GRID_H + 18 +: 9] = 9'd34;
    for (int level = 0; level < 3; level++) begin
      // anchor sizes in Q10.2: b by b, 1.5b by 0.75b, 0.75b by 1.5b
      cfg[CFG_ANCHOR_W + 12 * (3 * level) +: 12] = 12'(128 << level);
      cfg[CFG_ANCHOR_H + 12 * (3 * level) +: 12] = 12'(128 << level);
      cfg[CFG_ANCHOR_W + 12 * (3 * level + 1) +: 12] = 12'(192 << level);
      cfg[CFG_ANCHOR_H + 12 * (3 * level + 1) +: 12] = 12'(96 << level);
      cfg[CFG_ANCHOR_W + 12 * (3 * level + 2) +: 12] = 12'(96 << level);
      cfg[CFG_ANCHOR_H + 12 * (3 * level + 2) +: 12] = 12'(192 << level);
    end
    cfg[CFG_LOGIT_SCALE +: 12] = 12'h010;
    cfg[CFG_CENTER_SCALE +: 8] = 8'h04;
    cfg[CFG_SIZE_SCALE +: 8] = 8'h08;
    cfg[CFG_IMG_W +: 12] = 12'd1920;
    cfg[CFG_IMG_H +: 12] = 12'd1080;
    cfg[CFG_TOPK +: 11] = 11'd1024;
    cfg[CFG_IOU_THR +: 8] = 8'h80;
    return cfg;
  endfunction

  // DECODED CANDIDATE
  typedef struct packed {
    logic [11:0] pointer;
    logic [20:0] position;
    logic [30:0] sarea;
    logic [2:0] cls;
    logic [14:0] score;
    logic [15:0] y2;
    logic [15:0] x2;
    logic [15:0] y1;
    logic [15:0] x1;
  } cand_t;

endpackage

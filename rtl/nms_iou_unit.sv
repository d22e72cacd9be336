// Suppression test of one box pair: intersection against the sum of both scaled areas.
module nms_iou_unit (
  input  logic        clk,
  input  logic        valid,
  input  logic [97:0] a_slot,
  input  logic [97:0] b_slot,
  output logic        hit
);

  // SLOT FIELDS
  logic [15:0] a_x1;
  logic [15:0] a_y1;
  logic [15:0] a_x2;
  logic [15:0] a_y2;
  logic [15:0] b_x1;
  logic [15:0] b_y1;
  logic [15:0] b_x2;
  logic [15:0] b_y2;

  assign a_x1 = a_slot[15:0];
  assign a_y1 = a_slot[31:16];
  assign a_x2 = a_slot[47:32];
  assign a_y2 = a_slot[63:48];
  assign b_x1 = b_slot[15:0];
  assign b_y1 = b_slot[31:16];
  assign b_x2 = b_slot[47:32];
  assign b_y2 = b_slot[63:48];

  // OVERLAP
  // All four corner differences are formed beside the compares, which then
  // only pick one, to keep the subtractor off the compare's path.
  logic        a_left;
  logic        a_right;
  logic        a_top;
  logic        a_bottom;
  logic [16:0] width_raw;
  logic [16:0] height_raw;

  assign a_left = a_x1 > b_x1;
  assign a_right = a_x2 < b_x2;
  assign a_top = a_y1 > b_y1;
  assign a_bottom = a_y2 < b_y2;

  always_comb begin
    case ({a_right, a_left})
      2'b11: width_raw = {1'b0, a_x2} - {1'b0, a_x1};
      2'b10: width_raw = {1'b0, a_x2} - {1'b0, b_x1};
      2'b01: width_raw = {1'b0, b_x2} - {1'b0, a_x1};
      default: width_raw = {1'b0, b_x2} - {1'b0, b_x1};
    endcase
    case ({a_bottom, a_top})
      2'b11: height_raw = {1'b0, a_y2} - {1'b0, a_y1};
      2'b10: height_raw = {1'b0, a_y2} - {1'b0, b_y1};
      2'b01: height_raw = {1'b0, b_y2} - {1'b0, a_y1};
      default: height_raw = {1'b0, b_y2} - {1'b0, b_y1};
    endcase
  end

  // A negative width or height means no overlap, and the pair cannot hit
  // whatever the product, so the clamp to zero is left out.
  logic        match_q;
  logic [15:0] width_q;
  logic [15:0] height_q;
  logic [31:0] limit_q;

  always_ff @(posedge clk) begin
    match_q <= valid && (a_slot[66:64] == b_slot[66:64]) && !width_raw[16] && !height_raw[16];
    width_q <= width_raw[15:0];
    height_q <= height_raw[15:0];
    limit_q <= {1'b0, a_slot[97:67]} + {1'b0, b_slot[97:67]};
  end

  // PRODUCT IN CARRY-SAVE FORM
  // The rows are the partial products of width by height and the inverted
  // limit. Their sum modulo 2^33 is intersection - limit - 1, which is not
  // negative when the intersection exceeds the limit.
  localparam int WIDE = 33;
  localparam int LEVELS = 5;
  localparam int ROWS [LEVELS+1] = '{17, 12, 8, 6, 4, 3};

  logic [WIDE-1:0] tree [LEVELS+1][17];

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < 17; r++) begin
        tree[l][r] = '0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      tree[0][i] = height_q[i] ? (WIDE'(width_q) << i) : '0;
    end
    tree[0][16] = {1'b1, ~limit_q};
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < ROWS[l] / 3; g++) begin
        tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
        tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1]) | (tree[l][3*g] & tree[l][3*g+2])
                           | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
      end
      for (int r = 3 * (ROWS[l] / 3); r < ROWS[l]; r++) begin
        tree[l+1][r - ROWS[l] / 3] = tree[l][r];
      end
    end
  end

  logic            match_p;
  logic [WIDE-1:0] row_p [3];

  always_ff @(posedge clk) begin
    match_p <= match_q;
    for (int r = 0; r < 3; r++) begin
      row_p[r] <= tree[LEVELS][r];
    end
  end

  // SIGN OF THE DIFFERENCE
  logic [WIDE-1:0] sum;
  logic [WIDE-1:0] carry;
  logic [WIDE-1:0] difference;

  assign sum = row_p[0] ^ row_p[1] ^ row_p[2];
  assign carry = ((row_p[0] & row_p[1]) | (row_p[0] & row_p[2]) | (row_p[1] & row_p[2])) << 1;
  assign difference = sum + carry;
  assign hit = match_p && !difference[WIDE-1];

endmodule

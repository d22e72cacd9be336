// Box area and its threshold-scaled copy sarea = RNE(area c, 16).
module decode_area (
  input  logic        clk,
  input  logic        advance,
  input  logic [15:0] x1,            // stage 13
  input  logic [15:0] y1,
  input  logic [15:0] x2,
  input  logic [15:0] y2,
  input  logic [14:0] ratio,         // c in Q0.16
  output logic [30:0] sarea          // stage 17, from logic
);

  // SIDES
  // Clamping keeps x2 >= x1 and y2 >= y1.
  logic [15:0] width_14;
  logic [15:0] height_14;

  always_ff @(posedge clk) begin
    if (advance) begin
      width_14 <= x2 - x1;
      height_14 <= y2 - y1;
    end
  end

  // AREA
  logic [23:0] part_low_15;
  logic [23:0] part_high_15;
  logic [31:0] area_16;

  always_ff @(posedge clk) begin
    if (advance) begin
      part_low_15 <= width_14 * height_14[7:0];
      part_high_15 <= width_14 * height_14[15:8];
      area_16 <= {8'b0, part_low_15} + {part_high_15, 8'b0};
    end
  end

  // SCALED AREA PARTIAL PRODUCTS
  // area c = p0 + p1 2^8 + p2 2^16 + p3 2^24 with 16 by 8 bit products.
  logic [23:0] part_0_17;
  logic [22:0] part_1_17;
  logic [23:0] part_2_17;
  logic [22:0] part_3_17;

  always_ff @(posedge clk) begin
    if (advance) begin
      part_0_17 <= area_16[15:0] * ratio[7:0];
      part_1_17 <= area_16[15:0] * ratio[14:8];
      part_2_17 <= area_16[31:16] * ratio[7:0];
      part_3_17 <= area_16[31:16] * ratio[14:8];
    end
  end

  // ROUND HALF TO EVEN
  // RNE(p, 16) is bits 46:16 of p + 0x7fff + p[16], and p[16] comes from a
  // short sum of the low bits.
  logic parity;

  assign parity = 1'((part_0_17[16:0] + {part_1_17[8:0], 8'b0} + {part_2_17[0], 16'b0}) >> 16);
  assign sarea = 31'(({23'b0, part_0_17} + {16'b0, part_1_17, 8'b0} + {7'b0, part_2_17, 16'b0}
                      + {part_3_17, 24'b0} + 47'h7fff + 47'(parity)) >> 16);

endmodule

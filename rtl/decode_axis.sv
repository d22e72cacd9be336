// Corners of a box along one axis, from the grid cell, offsets and size factor.
module decode_axis (
  input  logic        clk,
  input  logic        advance,
  input  logic [7:0]  offset,        // dx or dy, stage 6
  input  logic [8:0]  grid,          // cell column or row, stage 7
  input  logic [7:0]  center_scale,
  input  logic [7:0]  stride,        // stage 8
  input  logic [11:0] size,          // anchor size in Q10.2, stage 9
  input  logic [15:0] factor,        // Q4.12, stage 9
  input  logic [15:0] limit,         // image size in Q12.4
  output logic [15:0] low,           // Q12.4, stage 13
  output logic [15:0] high
);

  // CENTRE OFFSET
  logic signed [7:0]  offset_signed;
  logic signed [8:0]  center_signed;
  logic [15:0]        shift_7;

  assign offset_signed = offset;
  assign center_signed = {1'b0, center_scale};

  always_ff @(posedge clk) begin
    if (advance) begin
      shift_7 <= 16'(offset_signed * center_signed);
    end
  end

  // CENTRE IN CELLS
  logic [18:0] cells_8;

  always_ff @(posedge clk) begin
    if (advance) begin
      cells_8 <= {2'b0, grid, 8'h80} + {{3{shift_7[15]}}, shift_7};
    end
  end

  // CENTRE IN PIXELS
  // Two partial products of the stride nibbles, summed in the next stage.
  logic signed [18:0] cells_signed;
  logic signed [4:0]  stride_low;
  logic signed [4:0]  stride_high;
  logic [22:0]        part_low_9;
  logic [22:0]        part_high_9;
  logic [26:0]        center_10;
  logic [26:0]        center_11;

  assign cells_signed = cells_8;
  assign stride_low = {1'b0, stride[3:0]};
  assign stride_high = {1'b0, stride[7:4]};

  always_ff @(posedge clk) begin
    if (advance) begin
      part_low_9 <= 23'(cells_signed * stride_low);
      part_high_9 <= 23'(cells_signed * stride_high);
      center_10 <= {{4{part_low_9[22]}}, part_low_9} + {part_high_9, 4'b0};
      center_11 <= center_10;
    end
  end

  // HALF SIZE
  logic [19:0] half_low_10;
  logic [19:0] half_high_10;
  logic [27:0] half_11;

  always_ff @(posedge clk) begin
    if (advance) begin
      half_low_10 <= size * factor[7:0];
      half_high_10 <= size * factor[15:8];
      half_11 <= {8'b0, half_low_10} + {half_high_10, 8'b0};
    end
  end

  // CORNERS
  // v = 128 c -/+ half is two's complement in 34 bits and never overflows.
  // RNE(v, 11) is bits 33:11 of v + 1023 + v[11], with v[11] taken from a
  // short sum of the low bits so that one carry chain does the rest.
  logic [33:0] scaled;
  logic [33:0] half_wide;
  logic        low_parity;
  logic        high_parity;
  logic [22:0] low_round;
  logic [22:0] high_round;
  logic [22:0] low_12;
  logic [22:0] high_12;

  assign scaled = {center_11, 7'b0};
  assign half_wide = {6'b0, half_11};
  assign low_parity = 1'((scaled[11:0] - half_11[11:0]) >> 11);
  assign high_parity = 1'((scaled[11:0] + half_11[11:0]) >> 11);
  assign low_round = 23'((scaled - half_wide + 34'd1023 + 34'(low_parity)) >> 11);
  assign high_round = 23'((scaled + half_wide + 34'd1023 + 34'(high_parity)) >> 11);

  always_ff @(posedge clk) begin
    if (advance) begin
      low_12 <= low_round;
      high_12 <= high_round;
    end
  end

  // CLAMP
  function automatic logic [15:0] clamp(input logic [22:0] value, input logic [15:0] top);
    if (value[22]) begin
      return 16'd0;
    end
    if (value[21:0] > {6'b0, top}) begin
      return top;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      low <= clamp(low_12, limit);
      high <= clamp(high_12, limit);
    end
  end

endmodule

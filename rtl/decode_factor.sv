// Width or height factor, the interpolated exponential of a size offset.
module decode_factor (
  input  logic        clk,
  input  logic        advance,
  input  logic [7:0]  offset,        // stage 4
  input  logic [7:0]  size_scale,
  output logic [15:0] factor         // Q4.12, stage 9
);

  // DEQUANTIZE
  logic signed [7:0]  offset_signed;
  logic signed [8:0]  scale_signed;
  logic signed [15:0] product;
  logic signed [15:0] product_5;

  assign offset_signed = offset;
  assign scale_signed = {1'b0, size_scale};
  assign product = 16'(offset_signed * scale_signed);

  always_ff @(posedge clk) begin
    if (advance) begin
      product_5 <= product;
    end
  end

  // CLAMP
  // Inside the range the table position v + 2048 is v with bit 11 flipped.
  logic [11:0] position_6;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (product_5 < -16'sd2048) begin
        position_6 <= 12'd0;
      end else if (product_5 > 16'sd703) begin
        position_6 <= 12'd2751;
      end else begin
        position_6 <= {~product_5[11], product_5[10:0]};
      end
    end
  end

  // TABLE LOOKUP
  logic [7:0]  index_low;
  logic [7:0]  index_high;
  logic [15:0] entry_low;
  logic [15:0] entry_high;
  logic [3:0]  fraction_7;
  logic [15:0] low_7;
  logic [15:0] high_7;

  assign index_low = position_6[11:4];
  assign index_high = index_low + 8'd1;

  decode_exp_table u_low (
    .index (index_low),
    .value (entry_low)
  );

  decode_exp_table u_high (
    .index (index_high),
    .value (entry_high)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      fraction_7 <= position_6[3:0];
      low_7 <= entry_low;
      high_7 <= entry_high;
    end
  end

  // INTERPOLATE AND ROUND
  logic [15:0] rounded;

  decode_interpolate #(
    .WIDTH (16)
  ) u_interpolate (
    .clk      (clk),
    .advance  (advance),
    .fraction (fraction_7),
    .low      (low_7),
    .high     (high_7),
    .value    (rounded)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      factor <= rounded;
    end
  end

endmodule

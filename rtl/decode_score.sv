// Score of a candidate, the interpolated sigmoid of its dequantized logit.
module decode_score (
  input  logic        clk,
  input  logic        advance,
  input  logic [7:0]  logit,         // stage 4
  input  logic [11:0] logit_scale,
  output logic [14:0] score          // stage 10
);

  // DEQUANTIZE
  logic signed [7:0]  logit_signed;
  logic signed [12:0] scale_signed;
  logic signed [19:0] product;
  logic [19:0]        product_5;

  assign logit_signed = logit;
  assign scale_signed = {1'b0, logit_scale};
  assign product = logit_signed * scale_signed;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_5 <= product;
    end
  end

  // MAGNITUDE
  // Only magnitudes under 2048 pass, so the negation needs 11 bits and an
  // overflow test on the product itself.
  logic        negative_5;
  logic        saturate;
  logic [10:0] magnitude;
  logic        negative_6;
  logic [10:0] position_6;

  assign negative_5 = product_5[19];
  assign magnitude = negative_5 ? 11'(-product_5[10:0]) : product_5[10:0];
  assign saturate = negative_5 ? (product_5 < 20'hff801) : (|product_5[18:11]);

  always_ff @(posedge clk) begin
    if (advance) begin
      negative_6 <= negative_5;
      position_6 <= saturate ? 11'd2047 : magnitude;
    end
  end

  // TABLE LOOKUP
  logic [7:0]  index_low;
  logic [7:0]  index_high;
  logic [14:0] entry_low;
  logic [14:0] entry_high;
  logic        negative_7;
  logic [3:0]  fraction_7;
  logic [14:0] low_7;
  logic [14:0] high_7;

  assign index_low = {1'b0, position_6[10:4]};
  assign index_high = index_low + 8'd1;

  decode_sigmoid_table u_low (
    .index (index_low),
    .value (entry_low)
  );

  decode_sigmoid_table u_high (
    .index (index_high),
    .value (entry_high)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      negative_7 <= negative_6;
      fraction_7 <= position_6[3:0];
      low_7 <= entry_low;
      high_7 <= entry_high;
    end
  end

  // INTERPOLATE AND ROUND
  logic        negative_8;
  logic        negative_9;
  logic [14:0] rounded;
  logic [14:0] rounded_9;

  decode_interpolate #(
    .WIDTH (15)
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
      negative_8 <= negative_7;
      negative_9 <= negative_8;
      rounded_9 <= rounded;
    end
  end

  // SIGN
  // The rounded value lies in 11..32757, so 32768 - r fits the 15 bits.
  always_ff @(posedge clk) begin
    if (advance) begin
      score <= negative_9 ? 15'(-rounded_9) : rounded_9;
    end
  end

endmodule

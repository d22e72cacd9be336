// Linear interpolation between two table entries, rounded to the entry format.
module decode_interpolate #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             advance,
  input  logic [3:0]       fraction,
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH-1:0] high,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH+3:0] weighted;
  logic [WIDTH+3:0] sum;

  // 16 low + f (high - low), written as one sum of products
  assign weighted = (WIDTH+4)'(5'd16 - {1'b0, fraction}) * low + (WIDTH+4)'(fraction) * high;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum <= weighted;
    end
  end

  // RNE(sum, 4)
  assign value = WIDTH'((sum + (WIDTH+4)'(7) + (WIDTH+4)'(sum[4])) >> 4);

endmodule

// One compare-exchange of two sort keys, larger key to the high output.
module key_compare_exchange #(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] key_a,
  input  logic [WIDTH-1:0] key_b,
  output logic [WIDTH-1:0] key_high,
  output logic [WIDTH-1:0] key_low
);

  logic a_wins;

  assign a_wins = key_a >= key_b;
  assign key_high = a_wins ? key_a : key_b;
  assign key_low = a_wins ? key_b : key_a;

endmodule

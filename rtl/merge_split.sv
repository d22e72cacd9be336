// First merge stage, which splits two sorted blocks into their upper and lower halves.
module merge_split
  import detpost_pkg::*;
#(
  parameter int SORT_WIDTH = 16
) (
  input  logic [SORT_WIDTH*(KEY_BITS+1)-1:0] block_a,
  input  logic [SORT_WIDTH*(KEY_BITS+1)-1:0] block_b,
  output logic [SORT_WIDTH*(KEY_BITS+1)-1:0] upper,
  output logic [SORT_WIDTH*(KEY_BITS+1)-1:0] lower
);

  localparam int ENTRY = KEY_BITS + 1;

  // block_b enters reversed, so both halves come out bitonic
  for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_pair
    key_compare_exchange #(
      .WIDTH(ENTRY)
    ) u_ce (
      .key_a(block_a[ENTRY*i +: ENTRY]),
      .key_b(block_b[ENTRY*(SORT_WIDTH-1-i) +: ENTRY]),
      .key_high(upper[ENTRY*i +: ENTRY]),
      .key_low(lower[ENTRY*i +: ENTRY])
    );
  end

endmodule

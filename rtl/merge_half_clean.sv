// One bitonic merge stage that orders key pairs a fixed stride apart.
module merge_half_clean
  import detpost_pkg::*;
#(
  parameter int SORT_WIDTH = 16,
  parameter int STRIDE = 8
) (
  input  logic [SORT_WIDTH*(KEY_BITS+1)-1:0] keys_in,
  output logic [SORT_WIDTH*(KEY_BITS+1)-1:0] keys_out
);

  localparam int ENTRY = KEY_BITS + 1;

  for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_pair
    if ((i & STRIDE) == 0) begin : g_ce
      key_compare_exchange #(
        .WIDTH(ENTRY)
      ) u_ce (
        .key_a(keys_in[ENTRY*i +: ENTRY]),
        .key_b(keys_in[ENTRY*(i+STRIDE) +: ENTRY]),
        .key_high(keys_out[ENTRY*i +: ENTRY]),
        .key_low(keys_out[ENTRY*(i+STRIDE) +: ENTRY])
      );
    end
  end

endmodule

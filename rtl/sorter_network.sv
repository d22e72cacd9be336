// Pipelined bitonic network that sorts a group of keys in descending order.
module sorter_network #(
  parameter int WIDTH = 16,
  parameter int KEY_WIDTH = 21
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic                       in_last,
  input  logic [WIDTH*KEY_WIDTH-1:0] in_keys,
  output logic                       out_valid,
  output logic                       out_last,
  output logic [WIDTH*KEY_WIDTH-1:0] out_keys
);

  localparam int LOG = $clog2(WIDTH);
  localparam int STAGES = LOG * (LOG + 1) / 2;

  logic [KEY_WIDTH-1:0] stage_key [STAGES+1][WIDTH];
  logic [STAGES:0] stage_valid;
  logic [STAGES:0] stage_last;

  for (genvar i = 0; i < WIDTH; i++) begin : g_in
    assign stage_key[0][i] = in_keys[KEY_WIDTH*i +: KEY_WIDTH];
    assign out_keys[KEY_WIDTH*i +: KEY_WIDTH] = stage_key[STAGES][i];
  end

  assign stage_valid[0] = in_valid;
  assign stage_last[0] = in_last;
  assign out_valid = stage_valid[STAGES];
  assign out_last = stage_last[STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[STAGES:1] <= '0;
      stage_last[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
      stage_last[STAGES:1] <= stage_last[STAGES-1:0];
    end
  end

  // COMPARE-EXCHANGE STAGES
  // Merge step p builds sorted blocks of 2^p keys. A block with bit p of its
  // index clear is sorted high first, the other low first, so each pair of
  // blocks is bitonic for the next step.
  for (genvar p = 1; p <= LOG; p++) begin : g_merge
    for (genvar r = 0; r < p; r++) begin : g_step
      localparam int S = p * (p - 1) / 2 + r;
      localparam int SPAN = 1 << (p - 1 - r);

      for (genvar i = 0; i < WIDTH; i++) begin : g_pair
        if ((i & SPAN) == 0) begin : g_exchange
          logic [KEY_WIDTH-1:0] key_high;
          logic [KEY_WIDTH-1:0] key_low;

          key_compare_exchange #(
            .WIDTH(KEY_WIDTH)
          ) u_cx (
            .key_a(stage_key[S][i]),
            .key_b(stage_key[S][i+SPAN]),
            .key_high(key_high),
            .key_low(key_low)
          );

          always_ff @(posedge clk) begin
            if (((i >> p) & 1) == 0) begin
              stage_key[S+1][i] <= key_high;
              stage_key[S+1][i+SPAN] <= key_low;
            end else begin
              stage_key[S+1][i] <= key_low;
              stage_key[S+1][i+SPAN] <= key_high;
            end
          end
        end
      end
    end
  end

endmodule

// Merger datapath with the read register, the four-lane feedback loop and the output stages.
module merge_core
  import detpost_pkg::*;
#(
  parameter int SORT_WIDTH = 16,
  parameter int ROW_BITS = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           load,
  input  logic [SORT_WIDTH*KEY_BITS-1:0] rd_keys,
  input  logic [SORT_WIDTH-1:0]          rd_valid,
  input  logic                           first,
  input  logic                           write,
  input  logic [ROW_BITS-1:0]            write_row,
  output logic [KEY_BITS-1:0]            last_key,
  output logic                           wr_en,
  output logic [ROW_BITS-1:0]            wr_row,
  output logic [SORT_WIDTH*KEY_BITS-1:0] wr_keys,
  output logic                           busy
);

  localparam int ENTRY = KEY_BITS + 1;
  localparam int BLOCK = SORT_WIDTH * ENTRY;
  localparam int STAGES = $clog2(2 * SORT_WIDTH);

  // READ REGISTER
  logic [SORT_WIDTH*KEY_BITS-1:0] block_keys;
  logic [SORT_WIDTH-1:0] block_valid;
  logic [BLOCK-1:0] block;
  logic [BLOCK-1:0] block_reversed;

  always_ff @(posedge clk) begin
    if (load) begin
      block_keys <= rd_keys;
      block_valid <= rd_valid;
    end
  end

  for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_block
    assign block[ENTRY*i +: ENTRY] = {block_valid[i], block_keys[KEY_BITS*i +: KEY_BITS]};
    assign block_reversed[ENTRY*i +: ENTRY] = {block_valid[SORT_WIDTH-1-i], block_keys[KEY_BITS*(SORT_WIDTH-1-i) +: KEY_BITS]};
  end

  assign last_key = block_keys[KEY_BITS*(SORT_WIDTH-1) +: KEY_BITS];

  // SPLIT
  logic [BLOCK-1:0] feedback;
  logic [BLOCK-1:0] upper;
  logic [BLOCK-1:0] lower;

  merge_split #(
    .SORT_WIDTH(SORT_WIDTH)
  ) u_split (
    .block_a(feedback),
    .block_b(block),
    .upper(upper),
    .lower(lower)
  );

  // FEEDBACK LOOP
  // The four registers of the loop hold one lane each. A lane's first block
  // bypasses the split, so the old feedback, unknown after reset, never
  // reaches the new pair.
  logic [BLOCK-1:0] loop_split;
  logic [BLOCK-1:0] loop_half;
  logic [BLOCK-1:0] loop_half_out;
  logic [BLOCK-1:0] loop_quarter;
  logic [BLOCK-1:0] loop_quarter_out;
  logic [BLOCK-1:0] loop_rest [STAGES-2];

  always_ff @(posedge clk) begin
    if (first) begin
      loop_split <= block_reversed;
    end else begin
      loop_split <= lower;
    end
    loop_half <= loop_half_out;
    loop_quarter <= loop_quarter_out;
    feedback <= loop_rest[STAGES-3];
  end

  merge_half_clean #(
    .SORT_WIDTH(SORT_WIDTH),
    .STRIDE(SORT_WIDTH / 2)
  ) u_loop_half (
    .keys_in(loop_split),
    .keys_out(loop_half_out)
  );

  merge_half_clean #(
    .SORT_WIDTH(SORT_WIDTH),
    .STRIDE(SORT_WIDTH / 4)
  ) u_loop_quarter (
    .keys_in(loop_half),
    .keys_out(loop_quarter_out)
  );

  // remaining short strides share the last loop cycle
  assign loop_rest[0] = loop_quarter;

  for (genvar s = 4; s <= STAGES; s++) begin : g_loop_rest
    merge_half_clean #(
      .SORT_WIDTH(SORT_WIDTH),
      .STRIDE(SORT_WIDTH >> (s - 1))
    ) u_stage (
      .keys_in(loop_rest[s-4]),
      .keys_out(loop_rest[s-3])
    );
  end

  // OUTPUT STAGES
  // A first block writes out the old feedback, which is the previous pair's
  // last row. It is already sorted and passes the stages unchanged.
  logic [BLOCK-1:0] out_keys [STAGES];
  logic [BLOCK-1:0] out_next [STAGES];
  logic [STAGES-1:0] out_valid;
  logic [ROW_BITS-1:0] out_row [STAGES];

  assign out_next[0] = first ? feedback : upper;

  for (genvar s = 1; s < STAGES; s++) begin : g_out_stage
    merge_half_clean #(
      .SORT_WIDTH(SORT_WIDTH),
      .STRIDE(SORT_WIDTH >> s)
    ) u_stage (
      .keys_in(out_keys[s-1]),
      .keys_out(out_next[s])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      out_keys[s] <= out_next[s];
    end
    out_row[0] <= write_row;
    for (int s = 1; s < STAGES; s++) begin
      out_row[s] <= out_row[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= {out_valid[STAGES-2:0], write};
    end
  end

  // WRITE PORT
  assign wr_en = out_valid[STAGES-1];
  assign wr_row = out_row[STAGES-1];

  for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_wr
    assign wr_keys[KEY_BITS*i +: KEY_BITS] = out_keys[STAGES-1][ENTRY*i +: KEY_BITS];
  end

  assign busy = |out_valid;

endmodule

// Row counts of one run pair and of its merged run, in four register stages.
module merge_pair_plan #(
  parameter int SORT_WIDTH = 16,
  parameter int LEN_BITS = 13,
  parameter int CNT_BITS = 7
) (
  input  logic                          clk,
  input  logic [LEN_BITS-1:0]           pair_keys,
  input  logic [LEN_BITS-1:0]           run_keys,
  input  logic [10:0]                   limit,
  output logic [CNT_BITS-1:0]           a_rows_m1,
  output logic [CNT_BITS-1:0]           b_rows,
  output logic [$clog2(SORT_WIDTH)-1:0] a_tail,
  output logic [$clog2(SORT_WIDTH)-1:0] b_tail,
  output logic [CNT_BITS-1:0]           reads_m1,
  output logic                          drain,
  output logic                          lone
);

  localparam int LOG_W = $clog2(SORT_WIDTH);

  // RUN LENGTHS
  logic [LEN_BITS-1:0] a_full;
  logic [LEN_BITS-1:0] b_full;
  logic [10:0] a_len;
  logic [10:0] b_len;

  always_comb begin
    if (pair_keys < run_keys) begin
      a_full = pair_keys;
      b_full = '0;
    end else begin
      a_full = run_keys;
      b_full = pair_keys - run_keys;
    end
  end

  always_ff @(posedge clk) begin
    a_len <= (a_full < LEN_BITS'(limit)) ? a_full[10:0] : limit;
    b_len <= (b_full < LEN_BITS'(limit)) ? b_full[10:0] : limit;
  end

  // ROWS OF EACH RUN
  logic [11:0] sum_len;
  logic [CNT_BITS-1:0] a_rows_early;
  logic [CNT_BITS-1:0] b_rows_early;
  logic [LOG_W-1:0] a_tail_early;
  logic [LOG_W-1:0] b_tail_early;

  always_ff @(posedge clk) begin
    sum_len <= a_len + b_len;
    a_rows_early <= CNT_BITS'((a_len - 1'b1) >> LOG_W);
    b_rows_early <= CNT_BITS'((b_len + 11'(SORT_WIDTH - 1)) >> LOG_W);
    a_tail_early <= a_len[LOG_W-1:0];
    b_tail_early <= b_len[LOG_W-1:0];
  end

  // MERGED LENGTH
  logic [10:0] out_len;
  logic [CNT_BITS:0] all_rows_m1;
  logic [CNT_BITS-1:0] a_rows_late;
  logic [CNT_BITS-1:0] b_rows_late;
  logic [LOG_W-1:0] a_tail_late;
  logic [LOG_W-1:0] b_tail_late;

  always_ff @(posedge clk) begin
    out_len <= (sum_len < 12'(limit)) ? sum_len[10:0] : limit;
    all_rows_m1 <= a_rows_early + b_rows_early;
    a_rows_late <= a_rows_early;
    b_rows_late <= b_rows_early;
    a_tail_late <= a_tail_early;
    b_tail_late <= b_tail_early;
  end

  // READS AND DRAIN
  // A pair reads at most one block more than it writes. When every block is
  // needed, the last row is still in the feedback and is drained afterwards.
  logic [CNT_BITS-1:0] out_rows_m1;
  logic all_needed;

  assign out_rows_m1 = CNT_BITS'((out_len - 1'b1) >> LOG_W);
  assign all_needed = all_rows_m1 == {1'b0, out_rows_m1};

  always_ff @(posedge clk) begin
    a_rows_m1 <= a_rows_late;
    b_rows <= b_rows_late;
    a_tail <= a_tail_late;
    b_tail <= b_tail_late;
    reads_m1 <= out_rows_m1 + CNT_BITS'(!all_needed);
    drain <= all_needed;
    lone <= all_rows_m1 == '0;
  end

endmodule

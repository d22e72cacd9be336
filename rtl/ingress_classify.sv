// Threshold test and best passing class of one anchor, over two register stages.
module ingress_classify (
  input  logic        clk,
  input  logic [95:0] anchor,
  input  logic [63:0] thr,
  input  logic        keep,
  output logic        pass,
  output logic        pass_next,  // input of the pass register
  output logic [2:0]  cls,
  output logic [7:0]  logit,
  output logic [31:0] offsets
);

  logic [3:0] pair_pass;
  logic [3:0] pair_upper;
  logic [7:0] pair_logit [4];
  logic [31:0] pair_offsets;

  // CLASS PAIRS
  // The upper class of a pair wins only on a strictly higher logit.
  for (genvar j = 0; j < 4; j++) begin : g_pair
    logic [7:0] lower_logit;
    logic [7:0] upper_logit;
    logic lower_pass;
    logic upper_pass;
    logic upper_wins;

    assign lower_logit = anchor[16*j +: 8];
    assign upper_logit = anchor[16*j+8 +: 8];
    assign lower_pass = $signed(lower_logit) >= $signed(thr[16*j +: 8]);
    assign upper_pass = $signed(upper_logit) >= $signed(thr[16*j+8 +: 8]);
    assign upper_wins = upper_pass & (~lower_pass | ($signed(upper_logit) > $signed(lower_logit)));

    always_ff @(posedge clk) begin
      pair_pass[j] <= lower_pass | upper_pass;
      pair_upper[j] <= upper_wins;
      pair_logit[j] <= upper_wins ? upper_logit : lower_logit;
    end
  end

  always_ff @(posedge clk) begin
    pair_offsets <= anchor[95:64];
  end

  // BEST PAIR
  // Every pair is compared with every other, so the winner is one gate level
  // behind the comparators. Ties go to the lower pair.
  logic [3:0] wins;
  logic [7:0] best_logit;
  logic [2:0] best_class;

  for (genvar j = 0; j < 4; j++) begin : g_best
    logic [3:0] beats;

    for (genvar m = 0; m < 4; m++) begin : g_other
      if (m < j) begin : g_lower
        assign beats[m] = ~pair_pass[m] | ($signed(pair_logit[j]) > $signed(pair_logit[m]));
      end else if (m > j) begin : g_higher
        assign beats[m] = ~pair_pass[m] | ($signed(pair_logit[j]) >= $signed(pair_logit[m]));
      end else begin : g_self
        assign beats[m] = pair_pass[m];
      end
    end

    assign wins[j] = &beats;
  end

  always_comb begin
    best_logit = '0;
    best_class = '0;
    for (int j = 0; j < 4; j++) begin
      best_logit = best_logit | ({8{wins[j]}} & pair_logit[j]);
      best_class = best_class | ({3{wins[j]}} & {2'(j), pair_upper[j]});
    end
  end

  assign pass_next = keep & (|pair_pass);

  always_ff @(posedge clk) begin
    pass <= pass_next;
    cls <= best_class;
    logit <= best_logit;
    offsets <= pair_offsets;
  end

endmodule

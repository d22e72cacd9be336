// Serial divider giving the suppression scale c = t/(1+t) in Q0.16.
module decode_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  iou_thr,
  output logic [14:0] ratio,
  output logic        ready
);

  localparam logic [4:0] LAST_BIT = 5'd14;
  localparam logic [4:0] ROUND = 5'd15;
  localparam logic [4:0] DONE = 5'd16;

  logic        busy;
  logic [4:0]  step;
  logic [8:0]  remainder;
  logic [14:0] quotient;
  logic        round_up;
  logic [8:0]  divisor;
  logic [9:0]  doubled;
  logic        take;

  // Quotient bit 15 of t 2^16 / (256 + t) is always zero, so the first
  // remainder is 2t and fifteen steps give the quotient.
  assign divisor = {1'b1, iou_thr};
  assign doubled = {remainder, 1'b0};
  assign take = doubled >= {1'b0, divisor};

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      ready <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      ready <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == DONE) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {iou_thr, 1'b0};
      quotient <= '0;
    end else if (busy) begin
      if (step <= LAST_BIT) begin
        remainder <= take ? 9'(doubled - {1'b0, divisor}) : doubled[8:0];
        quotient <= {quotient[13:0], take};
      end
      if (step == DONE) begin
        quotient <= quotient + 15'(round_up);
      end
    end
  end

  // ROUND HALF TO EVEN
  always_ff @(posedge clk) begin
    if (step == ROUND) begin
      round_up <= (doubled > {1'b0, divisor}) || (doubled == {1'b0, divisor} && quotient[0]);
    end
  end

  assign ratio = quotient;

endmodule

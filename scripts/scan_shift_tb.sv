`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real SHIFT_PERIOD_NS = 5.0;  // 200 MHz shift on both clocks
  localparam int PATTERN_BITS = 64;
  localparam int SHIFTS = LONGEST + PATTERN_BITS;

  logic clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic npu_ready;
  logic det_valid;
  logic det_last;
  logic [127:0] det_data;
  logic ring_out;

  detpost dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .npu_valid(1'b0),
    .npu_ready(npu_ready),
    .npu_sof(1'b0),
    .npu_eof(1'b0),
    .npu_data(384'd0),
    .det_valid(det_valid),
    .det_ready(1'b0),
    .det_last(det_last),
    .det_data(det_data),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FLOP STATES
  // The state of every listed flop is read from its QN pin over the last
  // PATTERN_BITS shifts, when every chain is full of pattern bits.
  wire [FLOPS-1:0] flop_qn;
  logic [FLOPS-1:0] held [PATTERN_BITS];

  scan_flops flops (.flop_qn(flop_qn));

  // PATTERNS
  // Each chain gets its own LFSR sequence, so a swapped pair of chains fails too.
  logic pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][shift] = lfsr[0];
      end
    end
  end

  // SHIFT
  initial begin
    int failed;
    bit bad [CHAINS];
    clock = 1'b0;
    scan_in = '0;
    failed = 0;
    #1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN_PORT[chain]] = pattern[chain][shift];
      #(SHIFT_PERIOD_NS / 2.0) clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][shift] = scan_out[CHAIN_PORT[chain]];
      if (shift >= SHIFTS - PATTERN_BITS)
        held[shift - (SHIFTS - PATTERN_BITS)] = flop_qn;
    end

    // CHECK
    // After shift s the last flop of a chain of length L holds the bit
    // applied before shift s - L + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      errors = 0;
      first_error = -1;
      for (int shift = LENGTH[chain] - 1; shift < LENGTH[chain] - 1 + PATTERN_BITS; shift++) begin
        if (seen[chain][shift] !== (pattern[chain][shift - LENGTH[chain] + 1] ^ INVERTED[chain])) begin
          if (first_error < 0)
            first_error = shift;
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_shift: chain %0d (scan_out[%0d]) length %0d inverted %0d: %0d bits back",
                 chain, CHAIN_PORT[chain], LENGTH[chain], INVERTED[chain], PATTERN_BITS);
      end else begin
        $display("scan_shift: chain %0d (scan_out[%0d]) length %0d inverted %0d: %0d of %0d bits wrong, first after shift %0d (seen %b)",
                 chain, CHAIN_PORT[chain], LENGTH[chain], INVERTED[chain], errors, PATTERN_BITS,
                 first_error, seen[chain][first_error]);
        report_actual(chain);
        bad[chain] = 1'b1;
      end
    end

    // ORDER
    // Each flop is also held to its listed position, because a swap of two
    // flops leaves the chain's length and polarity as they were.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misplaced;
      misplaced = 0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (!holds(chain, position, position)) begin
          if (misplaced < 4)
            report_position(chain, position);
          misplaced++;
        end
      end
      if (misplaced == 0) begin
        $display("scan_shift: chain %0d: %0d flops at their listed positions", chain, LENGTH[chain]);
      end else begin
        $display("scan_shift: chain %0d: %0d of %0d flops not at their listed positions",
                 chain, misplaced, LENGTH[chain]);
        bad[chain] = 1'b1;
      end
    end

    foreach (bad[chain])
      failed += bad[chain];

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d flops in order", CHAINS, FLOPS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Every flop drives the next scan input from QN, so the flop at position k
  // shows the bit applied k shifts earlier, inverted where k is even.
  function automatic bit holds(int chain, int position, int offset);
    for (int sample = 0; sample < PATTERN_BITS; sample++) begin
      int shift;
      shift = SHIFTS - PATTERN_BITS + sample;
      if (held[sample][CHAIN_START[chain] + position] !== (pattern[chain][shift - offset] ^ !offset[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // DIAGNOSIS
  // Look for the delay and polarity that the chain really has.
  task automatic report_actual(int chain);
    for (int length = 1; length <= SHIFTS - PATTERN_BITS / 2; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match;
        match = 1'b1;
        for (int shift = length - 1; shift < SHIFTS && match; shift++)
          match = (seen[chain][shift] === (pattern[chain][shift - length + 1] ^ inverted[0]));
        if (match) begin
          $display("scan_shift: chain %0d behaves as length %0d inverted %0d", chain, length, inverted);
          return;
        end
      end
    end
    $display("scan_shift: chain %0d matches no length up to %0d", chain, SHIFTS - PATTERN_BITS / 2);
  endtask

  task automatic report_position(int chain, int position);
    for (int offset = 0; offset < LENGTH[chain]; offset++) begin
      if (holds(chain, position, offset)) begin
        $display("scan_shift: chain %0d flop %0d (%s) holds the bit of flop %0d",
                 chain, position + 1, FLOP_NAME[CHAIN_START[chain] + position], offset + 1);
        return;
      end
    end
    $display("scan_shift: chain %0d flop %0d (%s) matches no flop of the chain",
             chain, position + 1, FLOP_NAME[CHAIN_START[chain] + position]);
  endtask

endmodule

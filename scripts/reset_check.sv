`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 0.673;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_SETTLE_CYCLES = 6;   // synchronizer and output register after the rise
  localparam int RING_SETTLE_CYCLES = 1;
  localparam int CORE_CYCLES = 3000;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic npu_ready;
  logic det_valid;
  logic det_last;
  logic [127:0] det_data;
  logic ring_out;
  logic [15:0] scan_out;

  detpost dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .npu_valid(1'b0),
    .npu_ready(npu_ready),
    .npu_sof(1'b0),
    .npu_eof(1'b0),
    .npu_data(384'd0),
    .det_valid(det_valid),
    .det_ready(1'b0),
    .det_last(det_last),
    .det_data(det_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The ring clock starts a third of a period late, so that no ring edge
  // falls on a core edge.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD_NS / 3.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CORE OUTPUTS
  // Sampled half a cycle after each rising edge.
  int core_cycle = 0;
  int errors = 0;
  int ready_cycle = -1;
  bit core_checking = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_rst_n && !core_checking && core_cycle >= CORE_RESET_CYCLES + CORE_SETTLE_CYCLES)
      core_checking = 1;
    if (core_checking) begin
      check_known("npu_ready", npu_ready, core_cycle);
      check_known("det_valid", det_valid, core_cycle);
      check_known("det_last", det_last, core_cycle);
      if (det_valid === 1'b1)
        report_error($sformatf("det_valid high at core cycle %0d with no frame", core_cycle));
    end
    if (core_rst_n && npu_ready === 1'b1 && ready_cycle < 0)
      ready_cycle = core_cycle;
  end

  // RING OUTPUT
  int ring_cycle = 0;
  bit ring_checking = 0;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n && !ring_checking && ring_cycle >= RING_RESET_CYCLES + RING_SETTLE_CYCLES)
      ring_checking = 1;
    if (ring_checking)
      check_known("ring_out", ring_out, ring_cycle);
  end

  // Unknown values are counted by output, and the first of each is printed.
  int unknown [string];
  int first_unknown [string];

  function automatic void check_known(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = cycle;
        $display("reset_check: %s is %b at %s cycle %0d", name, value, name == "ring_out" ? "ring" : "core", cycle);
      end
      unknown[name]++;
      errors++;
    end
  endfunction

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20)
      $display("reset_check: %s", message);
  endfunction

  // VERDICT
  initial begin
    repeat (CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (!ring_checking)
      report_error("ring_out was never checked");
    if (npu_ready !== 1'b1)
      report_error($sformatf("npu_ready is %b at the end", npu_ready));
    if (det_valid !== 1'b0)
      report_error($sformatf("det_valid is %b at the end", det_valid));
    $display("reset_check: checked core cycles %0d to %0d and ring cycles %0d to %0d",
             CORE_RESET_CYCLES + CORE_SETTLE_CYCLES, core_cycle, RING_RESET_CYCLES + RING_SETTLE_CYCLES, ring_cycle);
    foreach (unknown[name])
      $display("reset_check: %s unknown on %0d checked cycles from cycle %0d", name, unknown[name], first_unknown[name]);
    if (ready_cycle >= 0)
      $display("reset_check: npu_ready high from core cycle %0d (reset released after cycle %0d)",
               ready_cycle, CORE_RESET_CYCLES);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule

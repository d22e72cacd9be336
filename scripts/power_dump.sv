`timescale 1ns / 1ps

module power_dump;

  detpost_tb bench ();

  // TRACE
  // The ports are read at the design, which every bench has. The dump starts
  // at the edge that takes the frame's first beat. Two levels cover the
  // netlist's nets and the pins of its cells, which the power analysis
  // annotates.
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file))
      file = "power.vcd";
    @(posedge bench.dut.core_clk iff (bench.dut.npu_valid === 1'b1 && bench.dut.npu_ready === 1'b1 && bench.dut.npu_sof === 1'b1));
    $display("FIGURE busy_start_ps %0d", longint'($realtime * 1000.0));
    $dumpfile(file);
    $dumpvars(2, bench.dut);

    // A full dump of values 1 ps after the edge that takes the summary lets
    // the idle window start without a replay of the whole busy one. The bench
    // rounds that edge up to the next ns for busy_end_ns.
    @(posedge bench.dut.core_clk iff (bench.dut.det_valid === 1'b1 && bench.dut.det_ready === 1'b1 && bench.dut.det_last === 1'b1));
    #0.001;
    $dumpall;
  end

endmodule

// Run buffer of 256 rows of 16 sort keys, four keys to a macro.
module run_buffer
  import detpost_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [319:0] wdata,
  output logic [319:0] rdata
);

  localparam int COL_BITS = 4 * KEY_BITS;

  for (genvar c = 0; c < 4; c++) begin : g_col
    logic [127:0] col_wdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] col_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // upper 48 bits of each word are written as zero and never read
    assign col_wdata = {{(128 - COL_BITS){1'b0}}, wdata[COL_BITS*c +: COL_BITS]};
    assign rdata[COL_BITS*c +: COL_BITS] = col_rdata[COL_BITS-1:0];

    sram_256x128 u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(col_wdata),
      .rdata(col_rdata)
    );
  end

endmodule

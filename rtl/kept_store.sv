// Kept boxes of a frame, four 128-bit slots a row across two macros.
module kept_store (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  for (genvar h = 0; h < 2; h++) begin : g_half
    sram_64x256 u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata[256*h +: 256]),
      .rdata(rdata[256*h +: 256])
    );
  end

endmodule

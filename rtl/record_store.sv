// Four banks of survivor records, one row of four records per word.
module record_store (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         rs_we,
  input  logic [1:0]   rs_bank,
  input  logic [7:0]   rs_row,
  input  logic [255:0] rs_wdata,
  input  logic         rr_en,
  input  logic [1:0]   rr_bank,
  input  logic [7:0]   rr_row,
  output logic [255:0] rr_data
);

  logic [7:0] addr;
  logic [1:0] read_bank;
  logic [255:0] bank_rdata [4];

  // A read in a write cycle is dropped, so the write wins the shared address.
  assign addr = rs_we ? rs_row : rr_row;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write;
    logic read;

    assign write = rs_we & (rs_bank == 2'(b));
    assign read = rr_en & ~rs_we & (rr_bank == 2'(b));

    sram_256x256 u_sram (
      .clk(clk_core),
      .ce(write | read),
      .we(write),
      .addr(addr),
      .wdata(rs_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // READ DATA SELECT
  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_bank <= '0;
    end else begin
      read_bank <= rr_bank;
    end
  end

  assign rr_data = bank_rdata[read_bank];

endmodule

// Reads the result run a key row at a time and fetches each candidate's record.
module decode_fetch (
  input  logic         clk,
  input  logic         advance,
  input  logic         advance_next,
  input  logic         issue_allowed,
  input  logic [9:0]   issue_index,   // candidate number, stage 0
  input  logic [3:1]   valid,         // stage valid bits
  output logic         kr_en,
  output logic [7:0]   kr_row,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [319:0] kr_keys,       // logit bits are taken from the record
  // verilator lint_on UNUSEDSIGNAL
  output logic         rr_en,
  output logic [1:0]   rr_bank,
  output logic [7:0]   rr_row,
  input  logic [255:0] rr_data,
  output logic [11:0]  pointer,       // stage 4
  output logic [63:0]  record
);

  // A read is issued only in a cycle followed by an advance, for the
  // candidate that the next cycle holds in the read stage. Its data is
  // then taken on that advance, so a stall never loses read data.

  // KEY ROW READ
  logic [9:0] index_1;
  logic       row_start_0;
  logic       row_start_1;

  assign row_start_0 = issue_index[3:0] == 4'd0;
  assign row_start_1 = index_1[3:0] == 4'd0;
  assign kr_en = advance_next && (advance ? (issue_allowed && row_start_0) : (valid[1] && row_start_1));
  assign kr_row = {2'b0, advance ? issue_index[9:4] : index_1[9:4]};

  always_ff @(posedge clk) begin
    if (advance) begin
      index_1 <= issue_index;
    end
  end

  // KEY SELECT
  // Key 0 of a row is used straight from the read port, keys 1 to 15 are
  // kept for the rest of the row.
  logic [11:0] kept_keys [1:15];
  logic [11:0] row_keys [16];
  logic [11:0] pointer_2;
  logic [11:0] pointer_3;

  always_comb begin
    row_keys[0] = kr_keys[11:0];
    for (int k = 1; k < 16; k++) begin
      row_keys[k] = kept_keys[k];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid[1] && row_start_1) begin
      for (int k = 1; k < 16; k++) begin
        kept_keys[k] <= kr_keys[20*k +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pointer_2 <= ~row_keys[index_1[3:0]];
      pointer_3 <= pointer_2;
    end
  end

  // RECORD READ
  assign rr_en = advance_next && (advance ? valid[2] : valid[3]);
  assign {rr_bank, rr_row} = advance ? pointer_2[11:2] : pointer_3[11:2];

  always_ff @(posedge clk) begin
    if (advance) begin
      record <= rr_data[64*pointer_3[1:0] +: 64];
      pointer <= pointer_3;
    end
  end

endmodule

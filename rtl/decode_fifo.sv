// Output queue of decoded candidates, with the head always in entry 0.
module decode_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data_out,
  output logic             room_next,
  output logic             empty
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] full;           // thermometer code, entry k holds data when full[k]
  logic             pop;

  assign pop = full[0] && ready;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      full <= '0;
    end else if (push && !pop) begin
      full <= {full[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      full <= {1'b0, full[DEPTH-1:1]};
    end
  end

  // ENTRIES
  // An entry that holds nothing takes the input, so a push needs no decoder.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      if (pop) begin
        entry[k] <= full[k+1] ? entry[k+1] : data_in;
      end else if (!full[k]) begin
        entry[k] <= data_in;
      end
    end
    if (pop || !full[DEPTH-1]) begin
      entry[DEPTH-1] <= data_in;
    end
  end

  assign valid = full[0];
  assign data_out = entry[0];
  assign empty = !full[0];

  // The pipeline may push next cycle only if the queue cannot fill up
  // even without a pop, which keeps the ready input out of the stall path.
  assign room_next = flush || !(full[DEPTH-1] || (full[DEPTH-2] && push));

endmodule

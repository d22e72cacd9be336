// Output FIFO and registered detection port.
module detpost_egress (
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [127:0] rec_data,
  input  logic sum_valid,
  output logic sum_ready,
  input  logic [127:0] sum_data,
  output logic det_valid,
  input  logic det_ready,
  output logic det_last,
  output logic [127:0] det_data,
  output logic egress_busy
);

  localparam int FIRST_BIT = 125;

  logic [128:0] entries [4]; // {last, record}
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic first_pending;
  logic empty;
  logic full;
  logic push;
  logic output_free;
  logic [127:0] push_record;
  logic [2:0] write_ptr_next;
  logic [2:0] read_ptr_next;
  logic det_valid_next;
  logic pop;

  // FIFO STATE
  assign empty = write_ptr == read_ptr;
  assign full = (write_ptr[1:0] == read_ptr[1:0]) && (write_ptr[2] != read_ptr[2]);

  // WRITE SIDE
  // NMS records go ahead of the summary.
  assign rec_ready = ~full;
  assign sum_ready = ~full & ~rec_valid;
  assign push = (rec_valid | sum_valid) & ~full;

  always_comb begin
    push_record = rec_valid ? rec_data : sum_data;
    push_record[FIRST_BIT] = push_record[FIRST_BIT] | first_pending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
    end else if (frame_start) begin
      first_pending <= 1'b1;
    end else if (push) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr[1:0]] <= {~rec_valid, push_record};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  // READ SIDE
  // det_ready arrives late, so it only selects hold or load on the output
  // flops and steps the read pointer. The data loads even when the FIFO is
  // empty, because det_valid qualifies it.
  assign output_free = ~det_valid | det_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (output_free && !empty) begin
      read_ptr <= read_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else if (output_free) begin
      det_valid <= ~empty;
    end
  end

  // BUSY FLAG
  // egress_busy holds a record in the FIFO or the output register after this
  // edge. It is a flip-flop because it feeds the root clock gate's enable.
  assign pop = output_free & ~empty;
  assign write_ptr_next = write_ptr + {2'b0, push};
  assign read_ptr_next = read_ptr + {2'b0, pop};
  assign det_valid_next = output_free ? ~empty : det_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_busy <= 1'b0;
    end else begin
      egress_busy <= (write_ptr_next != read_ptr_next) | det_valid_next;
    end
  end

  // det_last is a control output, so it resets and is low with the FIFO
  // empty, unlike the data, which det_valid qualifies.
  always_ff @(posedge clk) begin
    if (rst) begin
      det_last <= 1'b0;
    end else if (output_free) begin
      det_last <= ~empty & entries[read_ptr[1:0]][128];
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      det_data <= entries[read_ptr[1:0]][127:0];
    end
  end

endmodule

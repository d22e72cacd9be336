// Gathers survivor keys into groups and writes each group sorted as one run row.
module detpost_sorter
  import detpost_pkg::*;
#(
  parameter int SORT_WIDTH = 16
) (
  input  logic                           clk_sort,
  input  logic                           rst,

  input  logic [2:0]                     key_count,
  input  logic [4*KEY_BITS-1:0]          key_data,
  input  logic                           ingress_done,

  output logic                           sw_en,
  output logic [7:0]                     sw_row,
  output logic [SORT_WIDTH*KEY_BITS-1:0] sw_keys,
  output logic                           sort_done
);

  localparam int FILL_BITS = $clog2(SORT_WIDTH);
  localparam int LANE_BITS = KEY_BITS + 1;

  // GATHER
  // Keys fill the group from slot fill onward. A group that completes goes
  // to the network with the keys of that cycle, and the keys past its end
  // open the next group.
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS:0] sum;
  logic complete;
  logic flush;
  logic launch;
  logic [KEY_BITS-1:0] group [SORT_WIDTH];
  logic [SORT_WIDTH-1:0] arriving;
  logic [KEY_BITS-1:0] arriving_key [SORT_WIDTH];
  logic [SORT_WIDTH*LANE_BITS-1:0] launch_keys;

  assign sum = (FILL_BITS+1)'(fill) + (FILL_BITS+1)'(key_count);
  assign complete = sum[FILL_BITS];
  assign launch = complete | (flush & (sum != '0));

  // The key for a slot is chosen by fill alone, and key_count, which comes
  // late, only marks whether it arrives.
  always_comb begin
    for (int p = 0; p < SORT_WIDTH; p++) begin
      logic [FILL_BITS-1:0] offset;

      offset = FILL_BITS'(p) - fill;
      arriving[p] = 1'b0;
      arriving_key[p] = '0;
      for (int j = 0; j < 4; j++) begin
        if (offset == FILL_BITS'(j)) begin
          arriving[p] = 3'(j) < key_count;
          arriving_key[p] = key_data[KEY_BITS*j +: KEY_BITS];
        end
      end
    end
  end

  // Slots at and past sum are marked invalid and sort last, whatever key
  // they carry.
  always_comb begin
    for (int p = 0; p < SORT_WIDTH; p++) begin
      launch_keys[LANE_BITS*p +: LANE_BITS] = {(FILL_BITS+1)'(p) < sum,
                                               (FILL_BITS'(p) < fill) ? group[p] : arriving_key[p]};
    end
  end

  always_ff @(posedge clk_sort) begin
    for (int p = 0; p < SORT_WIDTH; p++) begin
      if (arriving[p]) begin
        group[p] <= arriving_key[p];
      end
    end
  end

  always_ff @(posedge clk_sort) begin
    if (rst) begin
      fill <= '0;
      flush <= 1'b0;
    end else begin
      fill <= flush ? '0 : sum[FILL_BITS-1:0];
      flush <= ingress_done;
    end
  end

  // NETWORK
  logic net_valid;
  logic net_last;
  logic [SORT_WIDTH*LANE_BITS-1:0] net_keys;
  logic out_valid;
  logic out_last;
  // verilator lint_off UNUSEDSIGNAL
  logic [SORT_WIDTH*LANE_BITS-1:0] out_keys;  // lane valid bits are spent once sorted
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk_sort) begin
    if (rst) begin
      net_valid <= 1'b0;
      net_last <= 1'b0;
    end else begin
      net_valid <= launch;
      net_last <= flush;
    end
  end

  always_ff @(posedge clk_sort) begin
    net_keys <= launch_keys;
  end

  sorter_network #(
    .WIDTH(SORT_WIDTH),
    .KEY_WIDTH(LANE_BITS)
  ) u_network (
    .clk(clk_sort),
    .rst(rst),
    .in_valid(net_valid),
    .in_last(net_last),
    .in_keys(net_keys),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_keys(out_keys)
  );

  // RUN ROWS
  // The flush token leaves the network behind the last group of the frame.
  assign sw_en = out_valid;

  for (genvar k = 0; k < SORT_WIDTH; k++) begin : g_key
    assign sw_keys[KEY_BITS*k +: KEY_BITS] = out_keys[LANE_BITS*k +: KEY_BITS];
  end

  always_ff @(posedge clk_sort) begin
    if (rst || out_last) begin
      sw_row <= '0;
    end else if (out_valid) begin
      sw_row <= sw_row + 1'b1;
    end
  end

  always_ff @(posedge clk_sort) begin
    if (rst) begin
      sort_done <= 1'b0;
    end else begin
      sort_done <= out_last;
    end
  end

endmodule

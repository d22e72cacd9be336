// Self-checking testbench of detpost_sorter against sorted groups of the key stream.
module sorter_tb #(
  parameter int SORT_WIDTH = 16
);

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [2:0] key_count = '0;
  logic [79:0] key_data = '0;
  logic ingress_done = 1'b0;
  logic sw_en;
  logic [7:0] sw_row;
  logic [SORT_WIDTH*20-1:0] sw_keys;
  logic sort_done;

  always #5 clk = ~clk;

  detpost_sorter #(
    .SORT_WIDTH(SORT_WIDTH)
  ) dut (
    .clk_sort(clk),
    .rst(rst),
    .key_count(key_count),
    .key_data(key_data),
    .ingress_done(ingress_done),
    .sw_en(sw_en),
    .sw_row(sw_row),
    .sw_keys(sw_keys),
    .sort_done(sort_done)
  );

  // REFERENCE MODEL
  int errors = 0;
  int frames = 0;
  int rows_checked = 0;
  logic [19:0] sent [$];
  int rows_written = 0;
  int frame_keys = 0;
  logic done_expected = 1'b0;
  int since_done = 0;
  localparam int STAGES = $clog2(SORT_WIDTH) * ($clog2(SORT_WIDTH) + 1) / 2;

  task automatic fail(string what);
    errors++;
    if (errors < 10) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < int'(key_count); j++) begin
        sent.push_back(key_data[20*j +: 20]);
      end

      if (sw_en) begin
        int base;
        int length;
        logic [19:0] group [$];
        group.delete();
        base = rows_written * SORT_WIDTH;
        length = frame_keys - base;
        if (length > SORT_WIDTH) begin
          length = SORT_WIDTH;
        end
        if (length <= 0) begin
          fail("row written past the keys of the frame");
        end else begin
          for (int k = 0; k < length; k++) begin
            group.push_back(sent[base + k]);
          end
          group.rsort();
          if (sw_row !== 8'(rows_written)) begin
            fail($sformatf("row %0d, expected %0d", sw_row, rows_written));
          end
          for (int k = 0; k < length; k++) begin
            if (sw_keys[20*k +: 20] !== group[k]) begin
              fail($sformatf("row %0d key %0d is %h, expected %h", rows_written, k,
                             sw_keys[20*k +: 20], group[k]));
            end
          end
        end
        rows_written++;
        rows_checked++;
      end

      if (sort_done) begin
        if (!done_expected) begin
          fail("sort_done without ingress_done");
        end
        if (rows_written * SORT_WIDTH < frame_keys || (rows_written - 1) * SORT_WIDTH >= frame_keys
            && frame_keys > 0) begin
          fail($sformatf("sort_done after %0d rows for %0d keys", rows_written, frame_keys));
        end
        if (since_done > STAGES + 3) begin
          fail($sformatf("sort_done %0d cycles after ingress_done", since_done));
        end
        done_expected = 1'b0;
        frames++;
      end
      since_done = ingress_done ? 0 : since_done + 1;
    end
  end

  // STIMULUS
  task automatic send_frame(int keys, int gap_percent, logic done_with_keys);
    int left;
    sent.delete();
    rows_written = 0;
    frame_keys = keys;
    left = keys;
    while (left > 0) begin
      int count;
      count = $urandom_range(4);
      if (count > left) begin
        count = left;
      end
      if (int'($urandom_range(99)) < gap_percent) begin
        count = 0;
      end
      key_count <= 3'(count);
      for (int j = 0; j < 4; j++) begin
        key_data[20*j +: 20] <= 20'($urandom);
      end
      left -= count;
      if (left == 0 && done_with_keys) begin
        ingress_done <= 1'b1;
        done_expected = 1'b1;
      end
      @(negedge clk);
      ingress_done <= 1'b0;
    end
    key_count <= '0;
    if (!done_expected) begin
      repeat ($urandom_range(3)) begin
        @(negedge clk);
      end
      ingress_done <= 1'b1;
      done_expected = 1'b1;
      @(negedge clk);
      ingress_done <= 1'b0;
    end
    while (done_expected) begin
      @(negedge clk);
    end
    repeat ($urandom_range(4)) begin
      @(negedge clk);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    send_frame(0, 0, 1'b0);
    send_frame(1, 0, 1'b0);
    send_frame(SORT_WIDTH, 0, 1'b1);
    send_frame(SORT_WIDTH + 1, 50, 1'b1);
    for (int f = 0; f < 40; f++) begin
      send_frame($urandom_range(200), (f % 3) * 20, f[0]);
    end
    send_frame(4096, 0, 1'b1);

    // a reset in mid-frame leaves nothing behind
    send_frame_cut();
    send_frame(37, 10, 1'b0);

    repeat (20) @(negedge clk);
    $display("sorter_tb: width %0d, %0d frames, %0d rows", SORT_WIDTH, frames, rows_checked);
    if (errors != 0) begin
      $error("sorter_tb: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  task automatic send_frame_cut();
    sent.delete();
    rows_written = 0;
    frame_keys = 21;
    repeat (7) begin
      key_count <= 3'd3;
      key_data <= {4{20'($urandom)}};
      @(negedge clk);
    end
    key_count <= '0;
    rst <= 1'b1;
    @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    repeat (12) begin
      if (sw_en || sort_done) begin
        fail("output after reset");
      end
      @(negedge clk);
    end
  endtask

endmodule

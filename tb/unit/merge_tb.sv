// Self-checking unit testbench of the merge network against a reference sort.
module merge_tb
  import detpost_pkg::*;
#(
  parameter int W = 16
);

  localparam int ROW = W * KEY_BITS;
  localparam int MAX_KEYS = 256 * W;

  logic clk = 1'b0;
  logic rst;
  logic merge_start;
  logic [12:0] n_keys;
  logic [10:0] topk;
  logic merge_done;
  logic result_buf;
  logic sw_en;
  logic [7:0] sw_row;
  logic [ROW-1:0] sw_keys;
  logic kr_en;
  logic [7:0] kr_row;
  logic [ROW-1:0] kr_keys;
  logic a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [ROW-1:0] a_wdata;
  logic [ROW-1:0] a_rdata;
  logic b_ce;
  logic b_we;
  logic [7:0] b_addr;
  logic [ROW-1:0] b_wdata;
  logic [ROW-1:0] b_rdata;

  always #5 clk = ~clk;

  detpost_merge #(
    .SORT_WIDTH(W)
  ) dut (
    .clk(clk),
    .rst(rst),
    .merge_start(merge_start),
    .n_keys(n_keys),
    .topk(topk),
    .merge_done(merge_done),
    .result_buf(result_buf),
    .sw_en(sw_en),
    .sw_row(sw_row),
    .sw_keys(sw_keys),
    .kr_en(kr_en),
    .kr_row(kr_row),
    .kr_keys(kr_keys),
    .a_ce(a_ce),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_ce(b_ce),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wdata(b_wdata),
    .b_rdata(b_rdata)
  );

  // BUFFERS
  // The run buffers hold 16 keys a row; narrower widths use a plain model.
  if (W == 16) begin : g_macros
    run_buffer u_buf_a (
      .clk(clk),
      .ce(a_ce),
      .we(a_we),
      .addr(a_addr),
      .wdata(a_wdata),
      .rdata(a_rdata)
    );

    run_buffer u_buf_b (
      .clk(clk),
      .ce(b_ce),
      .we(b_we),
      .addr(b_addr),
      .wdata(b_wdata),
      .rdata(b_rdata)
    );
  end else begin : g_model
    logic [ROW-1:0] mem_a [256];
    logic [ROW-1:0] mem_b [256];

    always @(posedge clk) begin
      a_rdata <= 'x;
      b_rdata <= 'x;
      if (a_ce && a_we) begin
        mem_a[a_addr] <= a_wdata;
      end else if (a_ce) begin
        a_rdata <= mem_a[a_addr];
      end
      if (b_ce && b_we) begin
        mem_b[b_addr] <= b_wdata;
      end else if (b_ce) begin
        b_rdata <= mem_b[b_addr];
      end
    end
  end

  // CHECKS ON THE BUFFER PORTS
  always @(posedge clk) begin
    if (!rst) begin
      if (a_ce && $isunknown({a_we, a_addr})) begin
        $error("buffer A enabled with an unknown address");
      end
      if (b_ce && $isunknown({b_we, b_addr})) begin
        $error("buffer B enabled with an unknown address");
      end
      if (a_ce && a_we && $isunknown(a_wdata)) begin
        $error("unknown data written to buffer A row %0d", a_addr);
      end
      if (b_ce && b_we && $isunknown(b_wdata)) begin
        $error("unknown data written to buffer B row %0d", b_addr);
      end
    end
  end

  int errors = 0;
  int cycles = 0;
  int fill_value;

  // KEY MAKER
  function automatic logic [KEY_BITS-1:0] make_key(int mode, int index);
    logic [7:0] logit;
    case (mode)
      0: return KEY_BITS'($urandom);
      1: begin
        // few logits, unique pointers
        logit = 8'(8'h80 + $urandom_range(0, 3));
        return {logit, ~12'(index)};
      end
      2: begin
        case ($urandom_range(0, 6))
          0: return '0;
          1: return '1;
          2: return 20'h80000;
          3: return 20'h7ffff;
          default: return KEY_BITS'($urandom_range(0, 2));
        endcase
      end
      default: return KEY_BITS'(fill_value);
    endcase
  endfunction

  // ONE MERGE
  task automatic run_case(int n, int k, int mode, int max_cycles, output int took);
    logic [KEY_BITS-1:0] keys [$];
    logic [KEY_BITS-1:0] group [$];
    logic [KEY_BITS-1:0] expected [$];
    logic [KEY_BITS-1:0] got;
    int groups;
    int count;
    int rows;
    int case_errors;

    if (n > MAX_KEYS) begin
      n = MAX_KEYS;
    end
    case_errors = 0;
    fill_value = $urandom;
    for (int i = 0; i < n; i++) begin
      keys.push_back(make_key(mode, i));
    end

    // sorted groups through the sorter port, garbage past the last key
    groups = (n + W - 1) / W;
    for (int g = 0; g < groups; g++) begin
      group.delete();
      for (int i = g * W; i < n && i < (g + 1) * W; i++) begin
        group.push_back(keys[i]);
      end
      group.rsort();
      @(negedge clk);
      sw_en = 1'b1;
      sw_row = 8'(g);
      for (int i = 0; i < W; i++) begin
        sw_keys[KEY_BITS*i +: KEY_BITS] = (i < group.size()) ? group[i] : KEY_BITS'($urandom);
      end
    end
    @(negedge clk);
    sw_en = 1'b0;
    sw_keys = 'x;
    sw_row = 'x;

    // merge
    merge_start = 1'b1;
    n_keys = 13'(n);
    topk = 11'(k);
    @(negedge clk);
    merge_start = 1'b0;
    n_keys = 13'($urandom);
    topk = 11'($urandom);
    took = 1;
    while (!merge_done && took < max_cycles) begin
      @(negedge clk);
      took++;
    end
    if (!merge_done) begin
      $error("n=%0d K=%0d: no merge_done after %0d cycles", n, k, took);
      errors++;
      return;
    end
    @(negedge clk);
    if (merge_done) begin
      $error("n=%0d K=%0d: merge_done longer than one cycle", n, k);
      errors++;
    end

    // reference
    expected = keys;
    expected.rsort();
    count = (k < n) ? k : n;
    rows = (count + W - 1) / W;

    // read the result run through the decoder port
    for (int r = 0; r <= rows; r++) begin
      if (r < rows) begin
        kr_en = 1'b1;
        kr_row = 8'(r);
      end else begin
        kr_en = 1'b0;
        kr_row = 'x;
      end
      @(negedge clk);
      if (r < rows) begin
        for (int i = 0; i < W && r * W + i < count; i++) begin
          got = kr_keys[KEY_BITS*i +: KEY_BITS];
          if (got !== expected[r*W+i]) begin
            if (case_errors < 8) begin
              $error("n=%0d K=%0d mode=%0d: key %0d is %h, expected %h (buffer %0d)",
                     n, k, mode, r * W + i, got, expected[r*W+i], result_buf);
            end
            case_errors++;
          end
        end
      end
    end
    errors += case_errors;
    $display("case n=%0d K=%0d mode=%0d: %0d cycles, result in %s, %0d mismatches",
             n, k, mode, took, result_buf ? "B" : "A", case_errors);
  endtask

  // SEQUENCE
  int took;
  int plain_cycles;

  initial begin
    rst = 1'b1;
    merge_start = 1'b0;
    n_keys = '0;
    topk = '0;
    sw_en = 1'b0;
    sw_row = '0;
    sw_keys = '0;
    kr_en = 1'b0;
    kr_row = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // small and edge sizes
    run_case(0, 1, 0, 10, took);
    if (took > 2) begin
      $error("n=0 took %0d cycles", took);
      errors++;
    end
    run_case(1, 1, 0, 20000, took);
    run_case(1, 1024, 2, 20000, took);
    run_case(16, 16, 1, 20000, took);
    run_case(16, 1, 2, 20000, took);
    run_case(17, 1, 0, 20000, took);
    run_case(17, 16, 2, 20000, took);
    run_case(17, 1024, 1, 20000, took);
    run_case(32, 20, 3, 20000, took);
    run_case(33, 1024, 2, 20000, took);
    run_case(100, 1, 1, 20000, took);
    run_case(100, 16, 2, 20000, took);
    run_case(100, 100, 0, 20000, took);
    run_case(100, 1024, 3, 20000, took);
    run_case(257, 17, 1, 20000, took);
    run_case(1000, 1024, 2, 20000, took);
    run_case(2049, 999, 1, 20000, took);

    // full frame
    run_case(4096, 1024, 1, 20000, plain_cycles);
    $display("FIGURE merge_cycles %0d", plain_cycles);
    run_case(4096, 1024, 2, 20000, took);
    run_case(4096, 1, 0, 20000, took);
    run_case(4096, 16, 2, 20000, took);
    run_case(4096, 100, 1, 20000, took);

    // random sizes
    for (int t = 0; t < 6; t++) begin
      run_case($urandom_range(1, 4096), $urandom_range(1, 1024), $urandom_range(0, 3), 20000, took);
    end

    // reset in the middle of a merge, then a clean merge
    fork
      run_case(4096, 1024, 0, 20000, took);
    join_none
    repeat (4096 / W + 400) @(negedge clk);
    disable fork;
    rst = 1'b1;
    merge_start = 1'b0;
    sw_en = 1'b0;
    kr_en = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    run_case(300, 50, 2, 20000, took);

    if (errors != 0) begin
      $error("FAIL: %0d mismatches", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule

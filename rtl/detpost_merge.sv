// Top-k merge network that merges the sorted runs pass by pass between the two run buffers.
module detpost_merge
  import detpost_pkg::*;
#(
  parameter int SORT_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           merge_start,
  input  logic [12:0]                    n_keys,
  input  logic [10:0]                    topk,
  output logic                           merge_done,
  output logic                           result_buf,
  input  logic                           sw_en,
  input  logic [7:0]                     sw_row,
  input  logic [SORT_WIDTH*KEY_BITS-1:0] sw_keys,
  input  logic                           kr_en,
  input  logic [7:0]                     kr_row,
  output logic [SORT_WIDTH*KEY_BITS-1:0] kr_keys,
  output logic                           a_ce,
  output logic                           a_we,
  output logic [7:0]                     a_addr,
  output logic [SORT_WIDTH*KEY_BITS-1:0] a_wdata,
  input  logic [SORT_WIDTH*KEY_BITS-1:0] a_rdata,
  output logic                           b_ce,
  output logic                           b_we,
  output logic [7:0]                     b_addr,
  output logic [SORT_WIDTH*KEY_BITS-1:0] b_wdata,
  input  logic [SORT_WIDTH*KEY_BITS-1:0] b_rdata
);

  localparam int LOG_W = $clog2(SORT_WIDTH);
  localparam int ROW_BITS = 8;
  localparam int LEN_BITS = 13;
  localparam int CNT_BITS = $clog2(MAX_TOPK / SORT_WIDTH + 2);
  localparam int LANES = 4;

  // PASS CONTROL
  typedef enum logic [1:0] {
    IDLE,
    PLAN,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] plan_wait;
  logic parity;                          // buffer read by the pass, 0 for A
  logic quiet;
  logic last_pass;

  logic [LEN_BITS-1:0] key_count;
  logic [LEN_BITS-1:0] keys_m1;
  logic [10:0] limit;
  logic [$clog2(ROW_BITS)-1:0] pass;     // pass number, from 0
  logic [ROW_BITS-1:0] half_rows;        // rows of one input run
  logic [LEN_BITS-1:0] run_keys;         // keys of one input run before the cut
  logic [LEN_BITS-1:0] pair_keys;
  logic [ROW_BITS-1:0] pairs_m1;         // pairs of the pass, minus one
  logic [LEN_BITS-1:0] tail_keys;        // keys of the last pair

  logic [ROW_BITS-1:0] gen_left;         // pairs not yet taken
  logic gen_valid;
  logic gen_tail;                        // the next pair is the last
  logic [ROW_BITS-2:0] gen_pair_row;     // first row of the next pair, over two
  logic [ROW_BITS-1:0] gen_row;
  logic take;

  assign last_pass = pairs_m1 == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      plan_wait <= '0;
      parity <= 1'b0;
      merge_done <= 1'b0;
      gen_left <= '0;
      gen_valid <= 1'b0;
      gen_tail <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      if (take) begin
        gen_left <= gen_left - 1'b1;
        gen_valid <= gen_left != 8'd1;
        gen_tail <= gen_left == 8'd2;
      end
      case (state)
        IDLE: begin
          if (merge_start) begin
            if (n_keys <= 13'(SORT_WIDTH)) begin
              parity <= 1'b0;
              merge_done <= 1'b1;
            end else begin
              // opening the first pass flips this to A
              parity <= 1'b1;
              plan_wait <= 3'd5;
              state <= PLAN;
            end
          end
        end
        PLAN: begin
          if (plan_wait != '0) begin
            plan_wait <= plan_wait - 1'b1;
          end else if (quiet) begin
            gen_left <= pairs_m1 + 1'b1;
            gen_valid <= 1'b1;
            gen_tail <= last_pass;
            parity <= ~parity;
            state <= RUN;
          end
        end
        RUN: begin
          if (!gen_valid) begin
            if (last_pass) begin
              state <= FINISH;
            end else begin
              plan_wait <= 3'd5;
              state <= PLAN;
            end
          end
        end
        FINISH: begin
          if (quiet) begin
            parity <= ~parity;
            merge_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PASS SIZES
  // Sizes follow the pass number and settle while the pass is planned.
  always_ff @(posedge clk) begin
    if (state == IDLE && merge_start) begin
      key_count <= n_keys;
      limit <= topk;
      pass <= '0;
    end else if (state == RUN && !gen_valid && !last_pass) begin
      pass <= pass + 1'b1;
    end
    keys_m1 <= key_count - 1'b1;
    pairs_m1 <= ROW_BITS'(keys_m1 >> (LOG_W + 1 + int'(pass)));
    tail_keys <= (keys_m1 & (pair_keys - 1'b1)) + 1'b1;
  end

  assign half_rows = ROW_BITS'(1) << pass;
  assign run_keys = LEN_BITS'({half_rows, {LOG_W{1'b0}}});
  assign pair_keys = run_keys << 1;

  // PAIR PLANS
  // Every pair of a pass has full runs but the last, whose plan is made apart.
  logic [CNT_BITS-1:0] full_a_rows_m1;
  logic [CNT_BITS-1:0] full_b_rows;
  logic [LOG_W-1:0] full_a_tail;
  logic [LOG_W-1:0] full_b_tail;
  logic [CNT_BITS-1:0] full_reads_m1;
  logic full_drain;
  logic full_lone;
  logic [CNT_BITS-1:0] tail_a_rows_m1;
  logic [CNT_BITS-1:0] tail_b_rows;
  logic [LOG_W-1:0] tail_a_tail;
  logic [LOG_W-1:0] tail_b_tail;
  logic [CNT_BITS-1:0] tail_reads_m1;
  logic tail_drain;
  logic tail_lone;

  merge_pair_plan #(
    .SORT_WIDTH(SORT_WIDTH),
    .LEN_BITS(LEN_BITS),
    .CNT_BITS(CNT_BITS)
  ) u_full_plan (
    .clk(clk),
    .pair_keys(pair_keys),
    .run_keys(run_keys),
    .limit(limit),
    .a_rows_m1(full_a_rows_m1),
    .b_rows(full_b_rows),
    .a_tail(full_a_tail),
    .b_tail(full_b_tail),
    .reads_m1(full_reads_m1),
    .drain(full_drain),
    .lone(full_lone)
  );

  merge_pair_plan #(
    .SORT_WIDTH(SORT_WIDTH),
    .LEN_BITS(LEN_BITS),
    .CNT_BITS(CNT_BITS)
  ) u_tail_plan (
    .clk(clk),
    .pair_keys(tail_keys),
    .run_keys(run_keys),
    .limit(limit),
    .a_rows_m1(tail_a_rows_m1),
    .b_rows(tail_b_rows),
    .a_tail(tail_a_tail),
    .b_tail(tail_b_tail),
    .reads_m1(tail_reads_m1),
    .drain(tail_drain),
    .lone(tail_lone)
  );

  logic [CNT_BITS-1:0] pair_a_rows_m1;
  logic [CNT_BITS-1:0] pair_b_rows;
  logic [LOG_W-1:0] pair_a_tail;
  logic [LOG_W-1:0] pair_b_tail;
  logic [CNT_BITS-1:0] pair_reads_m1;
  logic pair_drain;
  logic pair_lone;

  assign pair_a_rows_m1 = gen_tail ? tail_a_rows_m1 : full_a_rows_m1;
  assign pair_b_rows = gen_tail ? tail_b_rows : full_b_rows;
  assign pair_a_tail = gen_tail ? tail_a_tail : full_a_tail;
  assign pair_b_tail = gen_tail ? tail_b_tail : full_b_tail;
  assign pair_reads_m1 = gen_tail ? tail_reads_m1 : full_reads_m1;
  assign pair_drain = gen_tail ? tail_drain : full_drain;
  assign pair_lone = gen_tail ? tail_lone : full_lone;

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      gen_pair_row <= '0;
    end else if (take) begin
      gen_pair_row <= gen_pair_row + half_rows[ROW_BITS-2:0];
    end
  end

  assign gen_row = {gen_pair_row, 1'b0};

  // LANE RING
  // Four lanes take turns, one a cycle. Position 0 issues a read, positions 1
  // and 2 wait for the buffer, and position 3 merges the block and picks the
  // run of the next read. That is the run whose last fetched key is larger,
  // because its keys in the loop run out first (ties may go either way).
  typedef struct packed {
    logic [CNT_BITS-1:0] reads_left;
    logic pend;                          // the last row is still in the loop
  } lane_ctrl_t;

  typedef struct packed {
    logic drain;
    logic take_b;
    logic [ROW_BITS-1:0] a_row;
    logic [ROW_BITS-1:0] b_row;
    logic [ROW_BITS-1:0] out_row;
    logic [CNT_BITS-1:0] a_left;
    logic [CNT_BITS-1:0] b_left;
    logic [LOG_W-1:0] a_tail;
    logic [LOG_W-1:0] b_tail;
    logic [KEY_BITS-1:0] a_last;
    logic [KEY_BITS-1:0] b_last;
  } lane_data_t;

  typedef struct packed {
    logic use_b;
    logic first;
    logic [ROW_BITS-1:0] write_row;
    logic last_block;
    logic [LOG_W-1:0] tail;
  } slot_t;

  lane_ctrl_t lane_ctrl [LANES];
  lane_data_t lane_data [LANES];
  lane_ctrl_t issue_ctrl;
  lane_data_t issue_data;
  lane_data_t pick_data;
  slot_t slot [1:LANES-1];
  slot_t issue_slot;
  logic [LANES-1:1] slot_read;
  logic [LANES-1:1] slot_write;
  logic issue_read;
  logic issue_write;
  logic [ROW_BITS-1:0] issue_row;
  logic [ROW_BITS-1:0] read_row;
  logic lane_busy;
  logic use_b;
  logic [KEY_BITS-1:0] last_key;

  // ISSUE
  always_comb begin
    lane_busy = lane_ctrl[0].reads_left != '0;
    use_b = lane_data[0].take_b;
    take = !lane_busy && gen_valid;
    issue_ctrl = lane_ctrl[0];
    issue_data = lane_data[0];
    issue_slot.write_row = lane_data[0].out_row;
    if (lane_busy) begin
      issue_read = 1'b1;
      issue_slot.use_b = use_b;
      issue_slot.first = 1'b0;
      issue_write = 1'b1;
      issue_slot.last_block = use_b ? lane_data[0].b_left == 1 : lane_data[0].a_left == 1;
      issue_slot.tail = use_b ? lane_data[0].b_tail : lane_data[0].a_tail;
      issue_row = use_b ? lane_data[0].b_row : lane_data[0].a_row;
      if (use_b) begin
        issue_data.b_row = lane_data[0].b_row + 1'b1;
        issue_data.b_left = lane_data[0].b_left - 1'b1;
      end else begin
        issue_data.a_row = lane_data[0].a_row + 1'b1;
        issue_data.a_left = lane_data[0].a_left - 1'b1;
      end
      issue_data.out_row = lane_data[0].out_row + 1'b1;
      issue_ctrl.reads_left = lane_ctrl[0].reads_left - 1'b1;
      issue_ctrl.pend = lane_ctrl[0].reads_left == 1 && lane_data[0].drain;
    end else begin
      // a new pair, a drain of the last row, or nothing
      issue_read = take;
      issue_slot.use_b = 1'b0;
      issue_slot.first = 1'b1;
      issue_write = lane_ctrl[0].pend;
      issue_slot.last_block = pair_a_rows_m1 == '0;
      issue_slot.tail = pair_a_tail;
      issue_row = gen_row;
      issue_ctrl.pend = 1'b0;
      if (take) begin
        issue_data.drain = pair_drain;
        issue_data.a_row = gen_row + 1'b1;
        issue_data.b_row = gen_row + half_rows;
        issue_data.out_row = gen_row;
        issue_data.a_left = pair_a_rows_m1;
        issue_data.b_left = pair_b_rows;
        issue_data.a_tail = pair_a_tail;
        issue_data.b_tail = pair_b_tail;
        issue_data.b_last = '1;
        issue_ctrl.reads_left = pair_reads_m1;
        issue_ctrl.pend = pair_lone;
      end
    end
  end

  // PICK
  // An unread run B counts as the largest, so a pair reads A then B first.
  always_comb begin
    pick_data = lane_data[LANES-1];
    if (slot_read[LANES-1]) begin
      if (slot[LANES-1].use_b) begin
        pick_data.b_last = last_key;
      end else begin
        pick_data.a_last = last_key;
      end
    end
    pick_data.take_b = pick_data.a_left == '0 || (pick_data.b_left != '0 && pick_data.b_last >= pick_data.a_last);
  end

  always_ff @(posedge clk) begin
    lane_data[0] <= pick_data;
    lane_data[1] <= issue_data;
    for (int p = 2; p < LANES; p++) begin
      lane_data[p] <= lane_data[p-1];
    end
    read_row <= issue_row;
    slot[1] <= issue_slot;
    for (int p = 2; p < LANES; p++) begin
      slot[p] <= slot[p-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LANES; p++) begin
        lane_ctrl[p] <= '0;
      end
      slot_read <= '0;
      slot_write <= '0;
    end else begin
      lane_ctrl[0] <= lane_ctrl[LANES-1];
      lane_ctrl[1] <= issue_ctrl;
      for (int p = 2; p < LANES; p++) begin
        lane_ctrl[p] <= lane_ctrl[p-1];
      end
      slot_read <= {slot_read[LANES-2:1], issue_read};
      slot_write <= {slot_write[LANES-2:1], issue_write};
    end
  end

  // VALID LANES
  // Keys past a run's length in its last row are marked invalid, so they sort last.
  logic [SORT_WIDTH-1:0] rd_valid;

  always_comb begin
    for (int i = 0; i < SORT_WIDTH; i++) begin
      rd_valid[i] = !slot[2].last_block || slot[2].tail == '0 || LOG_W'(i) < slot[2].tail;
    end
  end

  // MERGER
  logic [SORT_WIDTH*KEY_BITS-1:0] rd_keys;
  logic core_busy;
  logic wr_en;
  logic [ROW_BITS-1:0] wr_row;
  logic [SORT_WIDTH*KEY_BITS-1:0] wr_keys;

  merge_core #(
    .SORT_WIDTH(SORT_WIDTH),
    .ROW_BITS(ROW_BITS)
  ) u_core (
    .clk(clk),
    .rst(rst),
    .load(slot_read[2]),
    .rd_keys(rd_keys),
    .rd_valid(rd_valid),
    .first(slot[3].first),
    .write(slot_write[3]),
    .write_row(slot[3].write_row),
    .last_key(last_key),
    .wr_en(wr_en),
    .wr_row(wr_row),
    .wr_keys(wr_keys),
    .busy(core_busy)
  );

  // a pass ends when no lane holds work and the last write has landed
  always_comb begin
    quiet = !core_busy;
    for (int p = 0; p < LANES; p++) begin
      quiet = quiet && lane_ctrl[p].reads_left == '0 && !lane_ctrl[p].pend;
    end
    quiet = quiet && slot_write == '0;
  end

  // BUFFER PORTS
  // While no merge runs, the sorter writes A and the decoder reads the result buffer.
  logic merging;

  assign merging = state != IDLE;
  assign rd_keys = parity ? b_rdata : a_rdata;
  assign kr_keys = rd_keys;
  assign result_buf = parity;

  always_comb begin
    if (merging) begin
      a_ce = parity ? wr_en : slot_read[1];
      a_we = parity && wr_en;
      a_addr = parity ? wr_row : read_row;
      a_wdata = wr_keys;
      b_ce = parity ? slot_read[1] : wr_en;
      b_we = !parity && wr_en;
      b_addr = parity ? read_row : wr_row;
    end else begin
      a_ce = sw_en || (kr_en && !parity);
      a_we = sw_en;
      a_addr = sw_en ? sw_row : kr_row;
      a_wdata = sw_keys;
      b_ce = kr_en && parity;
      b_we = 1'b0;
      b_addr = kr_row;
    end
  end

  assign b_wdata = wr_keys;

endmodule

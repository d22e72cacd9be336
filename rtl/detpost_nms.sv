// Greedy class-aware suppression of the candidates against the boxes kept in the frame.
module detpost_nms
  import detpost_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         post_start,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  cand_t        cand,
  input  logic         cand_end,
  output logic         nms_stop,
  output logic         ks_ce,
  output logic         ks_we,
  output logic [5:0]   ks_addr,
  output logic [511:0] ks_wdata,
  input  logic [511:0] ks_rdata,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         nms_done,
  output logic [8:0]   detections
);

  localparam int SLOT_BITS = 98;
  localparam int TAIL = 4;

  // A kept-store slot is {sarea, class, y2, x2, y1, x1}, zero above bit 97.
  typedef logic [SLOT_BITS-1:0] slot_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       empty;
    logic       macro;
    logic [5:0] row;
  } token_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } stage_t;

  logic [8:0] kept;          // boxes kept in this frame
  logic       kept_small;    // at most four kept, a candidate a cycle
  logic [6:0] rows_written;  // kept-store rows written or under way
  logic       row_filled;    // the partial row filled on the last edge
  logic       write_due;     // the full-row flops wait for the macros
  logic [6:0] part_row;      // row held in the partial-row flops
  logic       stopped;
  logic       keep;

  assign stopped = kept[8];
  assign part_row = kept[8:2] - 7'(row_filled);

  // ISSUE
  slot_t      cur;
  logic       cur_valid;
  logic       cur_first;
  logic       cur_final;     // the next row is the last
  logic [5:0] cur_row;
  logic [5:0] cur_next_row;
  logic [5:0] rows_left;     // rows after the current one
  logic       scan_last;
  logic       accept;
  logic       queue_full;
  logic       queue_empty;

  // The row count, ceil(kept / 4), is taken in the first scan cycle.
  assign scan_last = stopped || (cur_first ? kept_small : cur_final);

  assign cand_ready = stopped || ((!cur_valid || scan_last) && !queue_full);
  assign accept = cand_valid && cand_ready && !stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_first <= 1'b0;
    end else begin
      cur_valid <= accept || (cur_valid && !scan_last);
      cur_first <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cur <= {cand.sarea, cand.cls, cand.y2, cand.x2, cand.y1, cand.x1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_row <= '0;
      cur_next_row <= '0;
      rows_left <= '0;
      cur_final <= 1'b0;
    end else begin
      if (accept) begin
        cur_row <= '0;
        cur_next_row <= 6'd1;
      end else if (cur_valid) begin
        cur_row <= cur_next_row;
        cur_next_row <= cur_next_row + 6'd1;
      end
      if (cur_first) begin
        rows_left <= kept[7:2] - 6'(kept[1:0] == 2'd0) - 6'd1;
        cur_final <= kept >= 9'd5 && kept <= 9'd8;
      end else begin
        rows_left <= rows_left - 6'd1;
        cur_final <= rows_left == 6'd1;
      end
    end
  end

  // DECISION TAIL
  slot_t           tail [TAIL];
  logic [TAIL-1:0] tail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[TAIL-2:0], cur_valid && scan_last};
    end
  end

  always_ff @(posedge clk) begin
    tail[0] <= cur;
    for (int i = 1; i < TAIL; i++) begin
      tail[i] <= tail[i-1];
    end
  end

  // KEPT-STORE ACCESS
  logic       read_next;
  logic       write_next;
  logic [5:0] read_row;

  always_comb begin
    if (cur_valid && !scan_last) begin
      read_row = cur_next_row;
      read_next = {1'b0, read_row} < rows_written;
    end else begin
      read_row = '0;
      read_next = accept && (rows_written != '0);
    end
  end

  // A full row goes to the macros in the first cycle without a read.
  assign write_next = write_due && !read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_ce <= 1'b0;
      ks_we <= 1'b0;
    end else begin
      ks_ce <= read_next || write_next;
      ks_we <= write_next;
    end
    ks_addr <= write_next ? rows_written[5:0] : read_row;
  end

  // KEPT ROWS IN FLOPS
  slot_t      part_slot [4];
  slot_t      full_slot [4];
  logic [3:0] part_mask;

  // Each decision writes the next free slot, and only a keep makes it valid.
  // The filled row moves to the full-row flops one cycle after its last keep.
  always_ff @(posedge clk) begin
    if (tail_valid[TAIL-1]) begin
      part_slot[kept[1:0]] <= tail[TAIL-1];
    end
    if (row_filled) begin
      full_slot <= part_slot;
    end
  end

  always_comb begin
    case (kept[1:0])
      2'd0: part_mask = 4'b0000;
      2'd1: part_mask = 4'b0001;
      2'd2: part_mask = 4'b0011;
      default: part_mask = 4'b0111;
    endcase
    if (row_filled) begin
      part_mask = 4'b1111;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_wdata
    assign ks_wdata[128*s +: 128] = {30'd0, full_slot[s]};
  end

  // ROW FETCH
  token_t     scan_token;
  token_t     fetch;
  logic       from_part;
  slot_t      fetched [4];
  logic [3:0] fetch_mask;

  assign scan_token = '{
    valid: cur_valid,
    first: cur_first,
    last: scan_last,
    empty: cur_first && kept == '0,
    macro: ks_ce && !ks_we,
    row: cur_row
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= '0;
    end else begin
      fetch <= scan_token;
    end
  end

  // A row outside the macros is either the partial row or the one below it.
  assign from_part = fetch.row[0] == part_row[0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (fetch.macro) begin
        fetched[s] = ks_rdata[128*s +: SLOT_BITS];
      end else if (from_part) begin
        fetched[s] = part_slot[s];
      end else begin
        fetched[s] = full_slot[s];
      end
    end
    if (!fetch.valid || fetch.empty) begin
      fetch_mask = 4'b0000;
    end else if (fetch.macro || !from_part) begin
      fetch_mask = 4'b1111;
    end else begin
      fetch_mask = part_mask;
    end
  end

  // MAIN BANK
  stage_t     bank;
  stage_t     product;
  stage_t     compare;
  slot_t      bank_cand;
  slot_t      bank_slot [4];
  logic [3:0] bank_mask;
  logic [3:0] main_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= '0;
      product <= '0;
      compare <= '0;
      bank_mask <= '0;
    end else begin
      bank <= '{valid: fetch.valid, first: fetch.first, last: fetch.last};
      product <= bank;
      compare <= product;
      bank_mask <= fetch_mask;
    end
  end

  // After its last row the candidate has moved on to the tail.
  always_ff @(posedge clk) begin
    bank_cand <= fetch.last ? tail[0] : cur;
    bank_slot <= fetched;
  end

  for (genvar s = 0; s < 4; s++) begin : g_main
    nms_iou_unit u_iou (
      .clk(clk),
      .valid(bank_mask[s]),
      .a_slot(bank_cand),
      .b_slot(bank_slot[s]),
      .hit(main_hit[s])
    );
  end

  // HAZARD BANK
  logic [TAIL-1:0] hazard_hit;
  logic [TAIL-1:0] hazard_q;
  logic [TAIL-1:0] hazard_d;
  logic [TAIL-1:0] recent_keep;

  // In its first scan cycle the candidate meets the undecided ones in the tail.
  for (genvar j = 0; j < TAIL; j++) begin : g_hazard
    nms_iou_unit u_iou (
      .clk(clk),
      .valid(cur_first && tail_valid[j]),
      .a_slot(cur),
      .b_slot(tail[j]),
      .hit(hazard_hit[j])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_q <= '0;
      hazard_d <= '0;
    end else begin
      hazard_q <= hazard_hit;
      hazard_d <= hazard_q;
    end
  end

  // Bit j holds the decision made j + 1 edges ago, which is that of tail
  // entry j when the hazard hits are read.
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_keep <= '0;
    end else begin
      recent_keep <= {recent_keep[TAIL-2:0], keep};
    end
  end

  // DECISION
  logic block;
  logic blocked;

  always_comb begin
    if (compare.first) begin
      block = (|main_hit) || (|(hazard_d & recent_keep));
    end else begin
      block = blocked || (|main_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked <= 1'b0;
    end else if (compare.valid) begin
      blocked <= block;
    end
  end

  assign keep = tail_valid[TAIL-1] && !stopped && !block;

  // RECORDS
  nms_record_queue u_queue (
    .clk(clk),
    .rst(rst),
    .load(accept),
    .record({cand.pointer, cand.position, cand.cls, cand.score, cand.y2, cand.x2, cand.y1, cand.x1}),
    .decide(tail_valid[TAIL-1]),
    .keep(keep),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .full(queue_full),
    .empty(queue_empty)
  );

  // FRAME
  logic running;
  logic end_seen;
  logic finish;

  // Every candidate in flight holds a queue entry.
  assign finish = running && (end_seen || stopped) && queue_empty && !write_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept <= '0;
      kept_small <= 1'b1;
      rows_written <= '0;
      row_filled <= 1'b0;
      write_due <= 1'b0;
      running <= 1'b0;
      end_seen <= 1'b0;
      nms_done <= 1'b0;
    end else if (post_start) begin
      kept <= '0;
      kept_small <= 1'b1;
      rows_written <= '0;
      row_filled <= 1'b0;
      write_due <= 1'b0;
      running <= 1'b1;
      end_seen <= cand_end;
      nms_done <= 1'b0;
    end else begin
      kept <= kept + 9'(keep);
      kept_small <= (kept <= 9'd3) || (kept == 9'd4 && !keep);
      if (write_next) begin
        rows_written <= rows_written + 7'd1;
      end
      row_filled <= keep && (kept[1:0] == 2'd3);
      write_due <= row_filled || (write_due && !write_next);
      if (cand_end) begin
        end_seen <= 1'b1;
      end
      if (finish) begin
        running <= 1'b0;
      end
      nms_done <= finish;
    end
  end

  assign nms_stop = stopped;
  assign detections = kept;

  // CHECKS
  // Two rows in flops are enough: the full row is in the macros before the
  // next filled row replaces it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) row_filled |-> !write_due);

  // Only the row below the partial one can wait for the macros.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rows_written + 7'(write_due) == part_row);

  // A row fetched from the flops is still there.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fetch.valid && !fetch.macro && !fetch.empty
    |-> ({1'b0, fetch.row} == part_row) || ({1'b0, fetch.row} + 7'd1 == part_row));

  // The last row of a candidate is compared while the candidate is decided.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (compare.valid && compare.last) == tail_valid[TAIL-1]);

endmodule

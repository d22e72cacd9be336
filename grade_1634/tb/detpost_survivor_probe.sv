`timescale 1ns / 1ps

// Each probe is bound into the grade's RTL beside the main bench and runs the
// mutant's own version of the signals it changes next to the original. It
// fails at the first cycle where the two could part at the ports, and fails
// a run in which the mutant's change never showed inside the block.

// VERDICT LINES
package detpost_survivor_pkg;

  function automatic string run_name();
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    return $sformatf("test=%s seed=%0d", test, seed);
  endfunction

  function automatic void verdict(string probe, bit exercised, string first, string counts);
    if (first != "")
      $display("SURVIVOR_PROBE FAIL %s %s %s first: %s", probe, run_name(), counts, first);
    else if (!exercised)
      $display("SURVIVOR_PROBE FAIL %s %s %s not exercised", probe, run_name(), counts);
    else
      $display("SURVIVOR_PROBE PASS %s %s %s", probe, run_name(), counts);
  endfunction

endpackage

// SORTER SLOT 15
// The mutant takes bit 2 of p - fill as 0 for slot 15. The probe builds the
// mutant's slot 15 and lane 15, and sorts, merges and buffers the mutant's
// rows in copies of the RTL's own network, merger and run buffers, driven by
// the block's control. The decoder takes only the pointer bits of a key, so
// the mutant is seen at the ports only if a candidate's pointer differs.
module detpost_sorter_probe
  import detpost_pkg::*;
  import detpost_survivor_pkg::*;
(
  input logic                   clk_sort,
  input logic                   clk_merge,
  input logic                   clk_core,
  input logic                   clk_post,
  input logic                   rst,

  input logic [3:0]             fill,
  input logic [4:0]             sum,
  input logic                   launch,
  input logic [2:0]             key_count,
  input logic [4*KEY_BITS-1:0]  key_data,
  input logic                   arriving_15,
  input logic [KEY_BITS-1:0]    arriving_key_15,
  input logic [16*21-1:0]       launch_keys,
  input logic                   net_valid,
  input logic                   net_last,
  input logic                   out_valid,
  input logic [16*21-1:0]       out_keys,
  input logic [7:0]             sw_row,

  input logic                   merge_start,
  input logic [12:0]            n_keys,
  input logic [10:0]            topk,
  input logic                   merge_done,
  input logic                   result_buf,
  input logic                   kr_en,
  input logic [7:0]             kr_row,
  input logic [16*KEY_BITS-1:0] kr_keys,

  input logic                   advance,
  input logic                   valid_1,
  input logic                   row_start_1,
  input logic [9:0]             index_1,
  input logic [11:0]            pointer_2
);

  localparam int WIDTH = 16;
  localparam int LANE_BITS = KEY_BITS + 1;

  longint unsigned slot_differ;          // sort edges where the mutant's slot 15 differs
  longint unsigned launches;
  longint unsigned lane_differ;          // launches with a different lane 15
  longint unsigned rows_differ;          // sorted rows with a different lane
  longint unsigned reads_differ;         // key rows read by the decoder that differ
  longint unsigned pointers;             // candidate pointers compared
  string first = "";

  function automatic void fail_first(string message);
    if (first == "")
      first = $sformatf("%s at %0.3f ns", message, $realtime);
  endfunction

  initial begin
    slot_differ = 0;
    launches = 0;
    lane_differ = 0;
    rows_differ = 0;
    reads_differ = 0;
    pointers = 0;
  end

  // MUTANT SLOT 15
  logic [3:0] offset;
  logic arriving;
  logic [KEY_BITS-1:0] arriving_key;
  logic [KEY_BITS-1:0] group_15;
  logic [LANE_BITS-1:0] lane_15;
  logic [LANE_BITS-1:0] lane_15_original;

  always_comb begin
    offset = (4'd15 - fill) & 4'b1011;
    arriving = 1'b0;
    arriving_key = '0;
    for (int j = 0; j < 4; j++) begin
      if (offset == 4'(j)) begin
        arriving = 3'(j) < key_count;
        arriving_key = key_data[KEY_BITS*j +: KEY_BITS];
      end
    end
    lane_15_original = launch_keys[LANE_BITS*15 +: LANE_BITS];
    lane_15 = {lane_15_original[KEY_BITS], (4'd15 < fill) ? group_15 : arriving_key};
  end

  always_ff @(posedge clk_sort) begin
    if (arriving) begin
      group_15 <= arriving_key;
    end
  end

  // MUTANT ROWS
  logic [WIDTH*LANE_BITS-1:0] net_keys;
  logic out_valid_mutant;
  logic [WIDTH*LANE_BITS-1:0] out_keys_mutant;
  logic [WIDTH*KEY_BITS-1:0] sw_keys_mutant;

  always_ff @(posedge clk_sort) begin
    net_keys <= {lane_15, launch_keys[LANE_BITS*15-1:0]};
  end

  sorter_network #(
    .WIDTH(WIDTH),
    .KEY_WIDTH(LANE_BITS)
  ) u_network (
    .clk(clk_sort),
    .rst(rst),
    .in_valid(net_valid),
    .in_last(net_last),
    .in_keys(net_keys),
    .out_valid(out_valid_mutant),
    .out_last(),
    .out_keys(out_keys_mutant)
  );

  for (genvar k = 0; k < WIDTH; k++) begin : g_key
    assign sw_keys_mutant[KEY_BITS*k +: KEY_BITS] = out_keys_mutant[LANE_BITS*k +: KEY_BITS];
  end

  always @(posedge clk_sort) begin
    if (arriving !== arriving_15 || arriving_key !== arriving_key_15)
      slot_differ++;
    if (launch) begin
      launches++;
      if (lane_15 !== lane_15_original) begin
        lane_differ++;
        if (lane_15[LANE_BITS-1] !== 1'b0 || lane_15_original[LANE_BITS-1] !== 1'b0)
          fail_first($sformatf("lane 15 differs while valid (fill %0d, sum %0d)", fill, sum));
      end
    end
    if (out_valid_mutant !== out_valid)
      fail_first("sorted row valid differs");
    if (out_valid && out_keys_mutant !== out_keys) begin
      rows_differ++;
      for (int k = 0; k < WIDTH; k++)
        if (out_keys_mutant[LANE_BITS*k +: LANE_BITS] !== out_keys[LANE_BITS*k +: LANE_BITS]
            && (out_keys_mutant[LANE_BITS*k+KEY_BITS] !== 1'b0 || out_keys[LANE_BITS*k+KEY_BITS] !== 1'b0))
          fail_first($sformatf("sorted row %0d lane %0d differs while valid", sw_row, k));
    end
  end

  // MUTANT MERGE AND RUN BUFFERS
  logic merge_done_mutant;
  logic result_buf_mutant;
  logic [WIDTH*KEY_BITS-1:0] kr_keys_mutant;
  logic a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [WIDTH*KEY_BITS-1:0] a_wdata;
  logic [WIDTH*KEY_BITS-1:0] a_rdata;
  logic b_ce;
  logic b_we;
  logic [7:0] b_addr;
  logic [WIDTH*KEY_BITS-1:0] b_wdata;
  logic [WIDTH*KEY_BITS-1:0] b_rdata;

  detpost_merge #(
    .SORT_WIDTH(WIDTH)
  ) u_merge (
    .clk(clk_merge),
    .rst(rst),
    .merge_start(merge_start),
    .n_keys(n_keys),
    .topk(topk),
    .merge_done(merge_done_mutant),
    .result_buf(result_buf_mutant),
    .sw_en(out_valid_mutant),
    .sw_row(sw_row),
    .sw_keys(sw_keys_mutant),
    .kr_en(kr_en),
    .kr_row(kr_row),
    .kr_keys(kr_keys_mutant),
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

  run_buffer u_buf_a (
    .clk(clk_core),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wdata(a_wdata),
    .rdata(a_rdata)
  );

  run_buffer u_buf_b (
    .clk(clk_core),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wdata(b_wdata),
    .rdata(b_rdata)
  );

  always @(posedge clk_core) begin
    if (merge_done_mutant !== merge_done || result_buf_mutant !== result_buf)
      fail_first("merge done or result buffer differs");
  end

  // CANDIDATE POINTERS
  // Key 0 of a row comes from the read port, keys 1 to 15 from a copy kept
  // at the row start, as in the decoder's fetch stage. The original's pointer
  // is checked against the decoder's own register one edge later.
  logic [11:0] kept [WIDTH];
  logic [11:0] kept_mutant [WIDTH];
  logic [11:0] key_original;
  logic [11:0] key_mutant;
  logic check_pointer;
  logic [11:0] expected_pointer;

  always_comb begin
    key_original = index_1[3:0] == 4'd0 ? kr_keys[11:0] : kept[index_1[3:0]];
    key_mutant = index_1[3:0] == 4'd0 ? kr_keys_mutant[11:0] : kept_mutant[index_1[3:0]];
  end

  always @(posedge clk_post) begin
    if (check_pointer && pointer_2 !== expected_pointer)
      fail_first("probe out of step with the decoder's key select");
    if (advance) begin
      check_pointer <= valid_1;
      expected_pointer <= ~key_original;
      if (valid_1) begin
        pointers++;
        if (key_mutant !== key_original)
          fail_first($sformatf("candidate %0d takes pointer %03h, the mutant's %03h", index_1, ~key_original,
                               ~key_mutant));
        if (row_start_1) begin
          reads_differ += kr_keys_mutant !== kr_keys;
          for (int k = 1; k < WIDTH; k++) begin
            kept[k] <= kr_keys[KEY_BITS*k +: 12];
            kept_mutant[k] <= kr_keys_mutant[KEY_BITS*k +: 12];
          end
        end
      end
    end
  end

  final
    verdict("sorter_slot15", slot_differ > 0 && pointers > 0, first,
            $sformatf("exercised=%0d launches=%0d lane_differ=%0d rows_differ=%0d reads_differ=%0d pointers=%0d",
                      slot_differ, launches, lane_differ, rows_differ, reads_differ, pointers));

endmodule

// DIVIDER QUOTIENT COPY
// The mutant loads quotient_high only on start and at DONE, so it holds zero
// while the divider shifts. A valid record loads its upper-half products from
// ratio_high on an advance while it is in stage 16.
module detpost_divider_probe
  import detpost_survivor_pkg::*;
(
  input logic        clk,
  input logic        start,
  input logic        busy,
  input logic [4:0]  step,
  input logic [14:0] quotient,
  input logic        round_up,
  input logic [14:0] quotient_high,
  input logic        advance,
  input logic        valid_16,
  input logic [15:0] area_high
);

  localparam logic [4:0] DONE = 5'd16;

  longint unsigned cycles;
  longint unsigned starts;
  longint unsigned busy_cycles;
  longint unsigned differ;               // edges where the mutant's copy differs
  longint unsigned loads;                // valid records loading the upper products
  longint unsigned closest;              // fewest edges from a difference to a valid load
  longint unsigned last_differ;
  bit seen_differ;
  bit seen_load;                         // a valid load after a difference
  string first = "";

  function automatic void fail_first(string message);
    if (first == "")
      first = $sformatf("%s at %0.3f ns", message, $realtime);
  endfunction

  initial begin
    cycles = 0;
    starts = 0;
    busy_cycles = 0;
    differ = 0;
    loads = 0;
    closest = 0;
    last_differ = 0;
    seen_differ = 0;
    seen_load = 0;
  end

  logic [14:0] quotient_high_mutant;

  always_ff @(posedge clk) begin
    if (start) begin
      quotient_high_mutant <= '0;
    end else if (busy && step == DONE) begin
      quotient_high_mutant <= quotient + 15'(round_up);
    end
  end

  always @(posedge clk) begin
    cycles++;
    starts += start === 1'b1;
    busy_cycles += busy === 1'b1;
    if (quotient_high_mutant !== quotient_high) begin
      differ++;
      last_differ = cycles;
      seen_differ = 1;
      if (!busy)
        fail_first($sformatf("quotient_high %04h, the mutant's %04h, while the divider is idle", quotient_high,
                             quotient_high_mutant));
    end
    if (advance && valid_16) begin
      loads++;
      if (seen_differ && (!seen_load || cycles - last_differ < closest))
        closest = cycles - last_differ;
      seen_load = seen_differ;
      if (quotient_high_mutant !== quotient_high)
        fail_first($sformatf("valid record takes ratio_high %04h, the mutant's %04h (area bits 31:16 %04h)",
                             quotient_high, quotient_high_mutant, area_high));
    end
  end

  final
    verdict("divider_busy_read", differ > 0 && loads > 0, first,
            $sformatf("exercised=%0d starts=%0d busy=%0d loads=%0d closest=%0d", differ, starts, busy_cycles,
                      loads, closest));

endmodule

// RECORD STORE READ AND WRITE
// The mutant opens bank 1 for a read in a write cycle, which differs from
// the original only when a read of bank 1 meets a write of another bank. The
// argument is that no read meets any write, so every meeting fails.
module detpost_store_probe
  import detpost_survivor_pkg::*;
(
  input logic       clk_core,
  input logic       rst,
  input logic       rs_we,
  input logic [1:0] rs_bank,
  input logic       rr_en,
  input logic [1:0] rr_bank
);

  longint unsigned cycles;
  longint unsigned writes;
  longint unsigned reads;
  longint unsigned bank_1_reads;
  longint unsigned meetings;
  longint unsigned bank_1_opened;        // meetings where the mutant's bank 1 differs
  longint unsigned handovers;            // reads that follow a write
  longint unsigned closest;              // fewest edges between a write and a read
  longint unsigned last_write;
  longint unsigned last_read;
  string first = "";

  initial begin
    cycles = 0;
    writes = 0;
    reads = 0;
    bank_1_reads = 0;
    meetings = 0;
    bank_1_opened = 0;
    handovers = 0;
    closest = 0;
    last_write = 0;
    last_read = 0;
  end

  function automatic void note_gap(longint unsigned gap);
    if (closest == 0 || gap < closest)
      closest = gap;
  endfunction

  always @(posedge clk_core) begin
    cycles++;
    if (!rst && rs_we === 1'b1) begin
      writes++;
      if (last_read != 0)
        note_gap(cycles - last_read);
      last_write = cycles;
    end
    if (!rst && rr_en === 1'b1) begin
      reads++;
      bank_1_reads += rr_bank === 2'd1;
      if (last_write > last_read)
        handovers++;
      if (last_write != 0 && last_write != cycles)
        note_gap(cycles - last_write);
      last_read = cycles;
    end
    if (rst === 1'b0 && $isunknown({rs_we, rr_en}) && first == "")
      first = $sformatf("write or read enable unknown at %0.3f ns", $realtime);
    if (rs_we === 1'b1 && rr_en === 1'b1) begin
      meetings++;
      if (rr_bank == 2'd1 && rs_bank != 2'd1)
        bank_1_opened++;
      if (first == "")
        first = $sformatf("read of bank %0d in a write of bank %0d at %0.3f ns", rr_bank, rs_bank, $realtime);
    end
  end

  final
    verdict("store_read_write", handovers > 0, first,
            $sformatf("exercised=%0d writes=%0d reads=%0d bank1_reads=%0d meetings=%0d bank1_opened=%0d closest=%0d",
                      handovers, writes, reads, bank_1_reads, meetings, bank_1_opened, closest));

endmodule

// BINDINGS
bind detpost detpost_sorter_probe u_sorter_probe (
  .clk_sort(clk_sort),
  .clk_merge(clk_merge),
  .clk_core(clk_core),
  .clk_post(clk_post),
  .rst(rst),
  .fill(u_sorter.fill),
  .sum(u_sorter.sum),
  .launch(u_sorter.launch),
  .key_count(key_count),
  .key_data(key_data),
  .arriving_15(u_sorter.arriving[15]),
  .arriving_key_15(u_sorter.arriving_key[15]),
  .launch_keys(u_sorter.launch_keys),
  .net_valid(u_sorter.net_valid),
  .net_last(u_sorter.net_last),
  .out_valid(u_sorter.out_valid),
  .out_keys(u_sorter.out_keys),
  .sw_row(sw_row),
  .merge_start(merge_start),
  .n_keys(n_keys),
  .topk(topk),
  .merge_done(merge_done),
  .result_buf(result_buf),
  .kr_en(kr_en),
  .kr_row(kr_row),
  .kr_keys(kr_keys),
  .advance(u_decode.advance),
  .valid_1(u_decode.valid[1]),
  .row_start_1(u_decode.u_fetch.row_start_1),
  .index_1(u_decode.u_fetch.index_1),
  .pointer_2(u_decode.u_fetch.pointer_2)
);

bind detpost_decode detpost_divider_probe u_divider_probe (
  .clk(clk),
  .start(u_divider.start),
  .busy(u_divider.busy),
  .step(u_divider.step),
  .quotient(u_divider.quotient),
  .round_up(u_divider.round_up),
  .quotient_high(u_divider.quotient_high),
  .advance(advance),
  .valid_16(valid[16]),
  .area_high(u_area.area_16[31:16])
);

bind record_store detpost_store_probe u_store_probe (
  .clk_core(clk_core),
  .rst(rst),
  .rs_we(rs_we),
  .rs_bank(rs_bank),
  .rr_en(rr_en),
  .rr_bank(rr_bank)
);

// Detection records of the candidates in flight, released in order once decided.
module nms_record_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic [114:0] record,
  input  logic         decide,
  input  logic         keep,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         full,
  output logic         empty
);

  localparam int DEPTH = 7;

  // Every candidate takes an entry when it is taken, and a suppressed one is
  // dropped unseen when it reaches the head.
  logic [114:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_decided;
  logic [DEPTH-1:0] entry_kept;
  logic [DEPTH-1:0] load_sel;    // one-hot
  logic [DEPTH-1:0] decide_sel;  // one-hot
  logic [DEPTH-1:0] read_sel;    // one-hot
  logic [2:0]       read_index;  // the same place, for the record select
  logic [2:0]       count;
  logic [114:0]     head;
  logic             head_decided;
  logic             head_kept;
  logic             pop;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load && load_sel[i]) begin
        entry[i] <= record;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_decided <= '0;
      entry_kept <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load && load_sel[i]) begin
          entry_decided[i] <= 1'b0;
        end else if (decide && decide_sel[i]) begin
          entry_decided[i] <= 1'b1;
          entry_kept[i] <= keep;
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      load_sel <= DEPTH'(1);
      decide_sel <= DEPTH'(1);
      read_sel <= DEPTH'(1);
      read_index <= '0;
      count <= '0;
    end else begin
      if (load) begin
        load_sel <= {load_sel[DEPTH-2:0], load_sel[DEPTH-1]};
      end
      if (decide) begin
        decide_sel <= {decide_sel[DEPTH-2:0], decide_sel[DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
        read_index <= (read_index == 3'(DEPTH - 1)) ? '0 : read_index + 3'd1;
      end
      count <= count + 3'(load) - 3'(pop);
    end
  end

  // HEAD
  // The one-hot pointer steers only the flags, which decide the pop, and the
  // binary copy steers the wide record select.
  always_comb begin
    head = entry[0];
    head_decided = 1'b0;
    head_kept = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == 3'(i)) begin
        head = entry[i];
      end
      head_decided = head_decided | (read_sel[i] && entry_decided[i]);
      head_kept = head_kept | (read_sel[i] && entry_kept[i]);
    end
  end

  assign empty = count == '0;
  assign full = count == 3'(DEPTH);
  assign rec_valid = !empty && head_decided && head_kept;
  assign pop = !empty && head_decided && (!head_kept || rec_ready);
  assign rec_data = {2'b01, 1'b0, 8'd0, head[114:103], head[102:82], 1'b0, head[81:79],
                     1'b0, head[78:64], head[63:0]};

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) load |-> !full);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) decide |-> (decide_sel & entry_decided) == '0);

endmodule

// Anchor position codes of the four lanes, walked along the configured grid.
module ingress_position (
  input  logic        clk,
  input  logic        rst,
  input  logic [26:0] grid_w,
  input  logic [26:0] grid_h,
  input  logic        start,
  input  logic        advance,
  output logic        past_end,
  output logic        next_in_frame,
  output logic [3:0]  lane_in_frame,
  output logic [83:0] lane_position
);

  // One grid cell holds three anchors. Level 3 marks the end of the frame.
  typedef struct packed {
    logic [1:0] level;
    logic [8:0] x;
    logic [8:0] x_rem;  // cells from this one to the end of the row
    logic [9:0] y3;     // three times the row
    logic [8:0] y_rem;  // rows from this one to the end of the level
  } cell_t;

  localparam cell_t END_CELL = '{level: 2'd3, default: '0};

  // LEVEL TABLES
  // The configuration holds still through a frame and the tables are first
  // read in the cycle after the start, so the derived values follow it one
  // cycle late.
  logic [8:0] width [3];
  logic [8:0] height [3];
  logic [8:0] width_m1 [3];
  logic [8:0] height_m1 [3];
  logic [2:0] empty;
  logic [2:1] single;
  logic [2:0] wide;
  cell_t first_cell [3];
  cell_t second_cell [3];
  cell_t entry_first [1:3];   // first cell at or after a level
  cell_t entry_second [1:3];  // second cell at or after a level
  cell_t start_cell;

  for (genvar l = 0; l < 3; l++) begin : g_level
    logic [8:0] grid_width;
    logic [8:0] grid_height;

    assign grid_width = grid_w[9*l +: 9];
    assign grid_height = grid_h[9*l +: 9];

    always_ff @(posedge clk) begin
      width[l] <= grid_width;
      height[l] <= grid_height;
      width_m1[l] <= grid_width - 9'd1;
      height_m1[l] <= grid_height - 9'd1;
      empty[l] <= (grid_width == '0) | (grid_height == '0);
      wide[l] <= |grid_width[8:1];
    end

    if (l > 0) begin : g_single
      always_ff @(posedge clk) begin
        single[l] <= (grid_width == 9'd1) & (grid_height == 9'd1);
      end
    end

    assign first_cell[l] = '{level: 2'(l), x: '0, x_rem: width[l], y3: '0, y_rem: height[l]};

    always_comb begin
      if (wide[l]) begin
        second_cell[l] = '{level: 2'(l), x: 9'd1, x_rem: width_m1[l], y3: '0, y_rem: height[l]};
      end else begin
        second_cell[l] = '{level: 2'(l), x: '0, x_rem: 9'd1, y3: 10'd3, y_rem: height_m1[l]};
      end
    end
  end

  assign entry_first[3] = END_CELL;
  assign entry_second[3] = END_CELL;

  for (genvar l = 1; l < 3; l++) begin : g_entry
    assign entry_first[l] = empty[l] ? entry_first[l+1] : first_cell[l];
    assign entry_second[l] = empty[l] ? entry_second[l+1] : (single[l] ? entry_first[l+1] : second_cell[l]);
  end

  assign start_cell = empty[0] ? entry_first[1] : first_cell[0];

  // CURSOR
  // The cursor is the cell of lane 0 in the third stage. Four anchors are one
  // cell and one anchor, so the cursor moves two cells on every third beat.
  // The tables are not ready on the start edge, so the first beat reads the
  // start cell from them in place of the cursor register.
  logic at_start;
  logic [1:0] cursor_level;
  logic [36:0] cursor_fields;
  cell_t cursor;
  logic [1:0] phase;  // anchor of lane 0
  cell_t step;
  cell_t step_one;
  cell_t step_two;
  cell_t next_first;
  cell_t next_second;
  logic [8:0] cur_width;
  logic [8:0] cur_width_m1;
  logic cur_wide;
  logic last_column;
  logic last_row;
  cell_t row_start;

  assign cursor = at_start ? start_cell : {cursor_level, cursor_fields};

  always_comb begin
    case (cursor.level)
      2'd0: begin
        next_first = entry_first[1];
        next_second = entry_second[1];
        cur_width = width[0];
        cur_width_m1 = width_m1[0];
        cur_wide = wide[0];
      end
      2'd1: begin
        next_first = entry_first[2];
        next_second = entry_second[2];
        cur_width = width[1];
        cur_width_m1 = width_m1[1];
        cur_wide = wide[1];
      end
      default: begin
        next_first = END_CELL;
        next_second = END_CELL;
        cur_width = width[2];
        cur_width_m1 = width_m1[2];
        cur_wide = wide[2];
      end
    endcase
  end

  assign last_column = cursor.x_rem == 9'd1;
  assign last_row = cursor.y_rem == 9'd1;
  assign row_start = '{level: cursor.level, x: '0, x_rem: cur_width,
                       y3: cursor.y3 + 10'd3, y_rem: cursor.y_rem - 9'd1};

  always_comb begin
    if (cursor.level == 2'd3) begin
      step_one = END_CELL;
    end else if (!last_column) begin
      step_one = cursor;
      step_one.x = cursor.x + 9'd1;
      step_one.x_rem = cursor.x_rem - 9'd1;
    end else if (!last_row) begin
      step_one = row_start;
    end else begin
      step_one = next_first;
    end
  end

  // Row codes of the lanes in the next cell, kept apart from step_one so the
  // adder starts from the cursor.
  logic one_same_row;
  logic one_next_row;
  logic [9:0] ya_here [3];
  logic [9:0] ya_below [3];

  assign one_same_row = !last_column;
  assign one_next_row = last_column & !last_row;

  for (genvar a = 0; a < 3; a++) begin : g_row_code
    assign ya_here[a] = cursor.y3 + 10'(a);
    assign ya_below[a] = cursor.y3 + 10'(a + 3);
  end

  always_comb begin
    step_two = cursor;
    if (cursor.level == 2'd3) begin
      step_two = END_CELL;
    end else if ((|cursor.x_rem[8:2]) || (&cursor.x_rem[1:0])) begin
      step_two.x = cursor.x + 9'd2;
      step_two.x_rem = cursor.x_rem - 9'd2;
    end else if (!last_column) begin
      step_two = last_row ? next_first : row_start;
    end else if (last_row) begin
      step_two = next_second;
    end else if (cur_wide) begin
      step_two = row_start;
      step_two.x = 9'd1;
      step_two.x_rem = cur_width_m1;
    end else if ((|cursor.y_rem[8:2]) || (&cursor.y_rem[1:0])) begin
      // one column: two rows down
      step_two.y3 = cursor.y3 + 10'd6;
      step_two.y_rem = cursor.y_rem - 9'd2;
    end else begin
      step_two = next_first;
    end
  end

  assign step = (phase == 2'd2) ? step_two : step_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_start <= 1'b0;
      cursor_level <= 2'd3;
      phase <= '0;
    end else if (start) begin
      at_start <= 1'b1;
      phase <= '0;
    end else if (advance) begin
      at_start <= 1'b0;
      cursor_level <= step.level;
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // The fields below the level are qualified by it and need no reset.
  always_ff @(posedge clk) begin
    if (advance) begin
      cursor_fields <= step[36:0];
    end
  end

  assign past_end = cursor.level == 2'd3;
  assign next_in_frame = step.level != 2'd3;

  // LANES
  // Lane i holds anchor phase + i, which lies in the cursor cell or the next.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [2:0] sum;
    logic in_next;
    logic [1:0] anchor;
    logic [1:0] level;
    logic [8:0] x;
    logic [9:0] ya;

    assign sum = 3'(phase) + 3'(i);
    assign in_next = sum >= 3'd3;
    assign anchor = in_next ? 2'(sum - 3'd3) : 2'(sum);
    assign level = in_next ? step_one.level : cursor.level;
    assign x = in_next ? step_one.x : cursor.x;
    assign lane_in_frame[i] = level != 2'd3;

    always_comb begin
      if (!in_next || one_same_row) begin
        ya = (anchor == 2'd0) ? ya_here[0] : ((anchor == 2'd1) ? ya_here[1] : ya_here[2]);
      end else if (one_next_row) begin
        ya = (anchor == 2'd0) ? ya_below[0] : ((anchor == 2'd1) ? ya_below[1] : ya_below[2]);
      end else begin
        ya = 10'(anchor);  // first row of the next level
      end
    end

    always_ff @(posedge clk) begin
      lane_position[21*i +: 21] <= {level, x, ya};
    end
  end

endmodule

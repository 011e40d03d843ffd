// One lane that walks the windows of a microtriangle's box, reads them and classifies the microtriangle.
module omb_lane #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // next microtriangle
  input  logic                         in_valid,
  input  logic [2:0][29:0]             in_edge,
  input  logic [5:0]                   in_x_low,
  input  logic [5:0]                   in_x_high,
  input  logic [5:0]                   in_y_low,
  input  logic [5:0]                   in_y_high,
  input  logic                         in_upright,
  input  logic                         in_empty,
  input  logic                         in_slot,
  input  logic [5:0]                   in_position,
  output logic                         take,

  // slot edge registers
  input  logic [1:0][2:0][16:0]        slot_step_x,
  input  logic [1:0][2:0][16:0]        slot_step_y,
  input  logic [1:0][2:0]              slot_negative_x,
  input  logic [1:0][2:0]              slot_negative_y,
  input  logic [1:0][2:0][18:0]        slot_step_x3,
  input  logic [1:0][2:0][19:0]        slot_step_x5,
  input  logic [1:0][2:0][19:0]        slot_step_x7,
  input  logic [1:0][2:0][18:0]        slot_step_y3,
  input  logic [1:0][2:0][21:0]        slot_step_diagonal,
  input  logic [1:0]                   slot_buffer,
  input  logic [1:0][7:0]              slot_cutoff,
  input  logic [1:0]                   slot_format,

  // bank arbiter
  output logic                         request,
  output logic [3:0]                   request_x,
  output logic [3:0]                   request_y,
  output logic                         request_buffer,
  input  logic                         grant,

  // crossbar
  output logic [1:0]                   crossbar_select,
  input  logic [WINDOW_TEXELS*8-1:0]   crossbar_data,

  // packer
  output logic                         state_valid,
  output logic                         state_slot,
  output logic [5:0]                   state_position,
  output logic [1:0]                   state
);

  localparam int WINDOW_WIDTH = (WINDOW_TEXELS == 32) ? 8 : 4;
  localparam int LOG_WIDTH = (WINDOW_TEXELS == 32) ? 3 : 2;
  localparam int TEXELS = WINDOW_WIDTH * 4;
  localparam int EDGE_BITS = 30;
  localparam int ROW_BITS = 23;
  // greater than (WINDOW_WIDTH - 1) |A| + 3 |B|, so every texel passes at or above it
  localparam logic [EDGE_BITS-1:0] EDGE_LIMIT = EDGE_BITS'(21'h1f_ffff);

  // value plus or minus step
  function automatic logic [EDGE_BITS-1:0] add_step(input logic [EDGE_BITS-1:0] m, input logic [EDGE_BITS-1:0] x,
                                            input logic neg);
    add_step = m + (x ^ {EDGE_BITS{neg}}) + EDGE_BITS'(neg);
  endfunction

  function automatic logic excluded(input logic [2:0][EDGE_BITS-1:0] m);
    excluded = m[0][EDGE_BITS-1] | m[1][EDGE_BITS-1] | m[2][EDGE_BITS-1];
  endfunction

  // WALKER
  // Edge value k of a window is the greatest value over the window of the edge function with the
  // texel corner terms added, and a window with a negative edge value is excluded whole. Window 1
  // is the current one and windows 2 and 3 the next two in raster order over the box. The walker
  // asks for the first of windows 1 and 2 that is not excluded and skips a following excluded one.
  logic               active;
  logic               walk_slot, walk_upright;
  logic [5:0]         walk_position, walk_x_low, walk_x_high, walk_y_low, walk_y_high;
  logic               valid1, excluded1;
  logic [3:0]         column1, row1;
  logic [2:0][EDGE_BITS-1:0] edge1, row_edge1;   // row_edge1 at the first window of the row

  logic [3:0] first_column, last_column, first_row, last_row;
  assign first_column = 4'(walk_x_low >> LOG_WIDTH);
  assign last_column = 4'(walk_x_high >> LOG_WIDTH);
  assign first_row = 4'(walk_y_low >> 2);
  assign last_row = 4'(walk_y_high >> 2);

  // steps
  logic [2:0][EDGE_BITS-1:0] right1, right2, down1, down2, down_right;
  for (genvar k = 0; k < 3; k++) begin : g_step
    logic          negative_x, negative_y;
    logic [EDGE_BITS-1:0] step_right, step_down, step_diagonal;
    assign negative_x = slot_negative_x[walk_slot][k] ^ ~walk_upright;
    assign negative_y = slot_negative_y[walk_slot][k] ^ ~walk_upright;
    assign step_right = EDGE_BITS'(slot_step_x[walk_slot][k]) << LOG_WIDTH;
    assign step_down = EDGE_BITS'(slot_step_y[walk_slot][k]) << 2;
    assign step_diagonal = EDGE_BITS'($signed(slot_step_diagonal[walk_slot][k]));
    assign right1[k]  = add_step(edge1[k], step_right, negative_x);
    assign right2[k] = add_step(edge1[k], step_right << 1, negative_x);
    assign down1[k]  = add_step(row_edge1[k], step_down, negative_y);
    assign down2[k] = add_step(row_edge1[k], step_down << 1, negative_y);
    assign down_right[k] = add_step(row_edge1[k], step_diagonal, ~walk_upright);
  end

  // windows 2 and 3
  logic               valid2, valid3, excluded2, excluded3, same_row2, same_row3, several_columns;
  logic [3:0]         column2, row2, column3, row3;
  logic [2:0][EDGE_BITS-1:0] edge2, edge3, row_edge2, row_edge3;

  assign same_row2 = (column1 != last_column);
  assign several_columns = (first_column != last_column);
  assign valid2 = valid1 & (same_row2 | (row1 != last_row));
  assign column2 = same_row2 ? column1 + 4'd1 : first_column;
  assign row2 = same_row2 ? row1 : row1 + 4'd1;
  assign edge2 = same_row2 ? right1 : down1;
  assign row_edge2 = same_row2 ? row_edge1 : down1;

  always_comb begin
    if (same_row2) begin
      same_row3 = (column2 != last_column);
      valid3 = valid2 & (same_row3 | (row1 != last_row));
      column3 = same_row3 ? column1 + 4'd2 : first_column;
      row3 = same_row3 ? row1 : row1 + 4'd1;
      edge3 = same_row3 ? right2 : down1;
      row_edge3 = same_row3 ? row_edge1 : down1;
    end else begin
      same_row3 = several_columns;
      valid3 = valid2 & (several_columns | (row2 != last_row));
      column3 = several_columns ? first_column + 4'd1 : first_column;
      row3 = several_columns ? row2 : row1 + 4'd2;
      edge3 = several_columns ? down_right : down2;
      row_edge3 = several_columns ? down1 : down2;
    end
  end

  assign excluded2 = excluded(edge2);
  assign excluded3 = excluded(edge3);

  // decision
  logic want1, want2, proceed, finished, issue2, token_valid;
  assign want1 = active & valid1 & ~excluded1;
  assign want2 = active & valid2 & ~excluded2;
  assign request = want1 | want2;
  assign request_x = want1 ? column1 : column2;
  assign request_y = want1 ? row1 : row2;
  assign request_buffer = slot_buffer[walk_slot];
  assign proceed = active & (~request | grant);
  assign finished = want1 ? (~valid2 | (excluded2 & ~valid3)) : ~valid3;
  assign issue2 = want1 & valid2 & ~excluded2;
  assign take = in_valid & (~active | (proceed & finished));
  assign token_valid = proceed & (request | finished);

  always_ff @(posedge clk) begin
    if (!rst_n) active <= 1'b0;
    else if (take) active <= 1'b1;
    else if (proceed & finished) active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_slot <= in_slot;
      walk_upright <= in_upright;
      walk_position <= in_position;
      walk_x_low <= in_x_low;
      walk_x_high <= in_x_high;
      walk_y_low <= in_y_low;
      walk_y_high <= in_y_high;
      valid1 <= ~in_empty;
      excluded1 <= excluded(in_edge);
      column1 <= 4'(in_x_low >> LOG_WIDTH);
      row1 <= 4'(in_y_low >> 2);
      edge1 <= in_edge;
      row_edge1 <= in_edge;
    end else if (proceed & ~finished) begin
      if (issue2) begin
        excluded1 <= 1'b0;
        column1 <= column2;
        row1 <= row2;
        edge1 <= edge2;
        row_edge1 <= row_edge2;
      end else begin
        excluded1 <= excluded3;
        column1 <= column3;
        row1 <= row3;
        edge1 <= edge3;
        row_edge1 <= row_edge3;
      end
    end
  end

  // CYCLE 1
  logic               stage1_valid, stage1_last, stage1_no_window, stage1_slot, stage1_upright;
  logic [5:0]         stage1_position;
  logic [1:0]         stage1_group;
  logic [2:0][EDGE_BITS-1:0] stage1_edge;
  logic [WINDOW_WIDTH-1:0]      stage1_column_mask;
  logic [3:0]         stage1_row_mask;

  logic [WINDOW_WIDTH-1:0] column_mask_next;
  logic [3:0]    row_mask_next;
  /* verilator lint_off CMPCONST */
  /* verilator lint_off UNSIGNED */
  for (genvar i = 0; i < WINDOW_WIDTH; i++) begin : g_colmask
    assign column_mask_next[i] = (request_x != first_column || LOG_WIDTH'(i) >= walk_x_low[LOG_WIDTH-1:0])
                   && (request_x != last_column || LOG_WIDTH'(i) <= walk_x_high[LOG_WIDTH-1:0]);
  end
  for (genvar j = 0; j < 4; j++) begin : g_rowmask
    assign row_mask_next[j] = (request_y != first_row || 2'(j) >= walk_y_low[1:0])
                   && (request_y != last_row || 2'(j) <= walk_y_high[1:0]);
  end
  /* verilator lint_on UNSIGNED */
  /* verilator lint_on CMPCONST */

  always_ff @(posedge clk) begin
    if (!rst_n) stage1_valid <= 1'b0;
    else        stage1_valid <= token_valid;
  end

  always_ff @(posedge clk) begin
    stage1_last <= finished;
    stage1_no_window <= ~request;
    stage1_slot <= walk_slot;
    stage1_upright <= walk_upright;
    stage1_position <= walk_position;
    stage1_group <= (WINDOW_WIDTH == 8) ? {1'b0, request_x[0] ^ request_y[0]} : {request_x[1] ^ request_y[0], request_x[0]};
    stage1_edge <= want1 ? edge1 : edge2;
    stage1_column_mask <= column_mask_next;
    stage1_row_mask <= row_mask_next;
  end

  // CYCLE 2 ROW VALUES
  // Texel (i, j) passes edge k when the edge value less dx(i) and dy(j) is not negative, with
  // dx(i) = (WINDOW_WIDTH - 1 - i) |A| for a positive A and i |A| otherwise, and dy(j) likewise.
  logic               stage2_valid, stage2_last, stage2_no_window, stage2_slot, stage2_upright;
  logic [5:0]         stage2_position;
  logic [1:0]         stage2_group;
  logic [WINDOW_WIDTH-1:0]      stage2_column_mask;
  logic [3:0]         stage2_row_mask;
  logic [2:0][3:0][ROW_BITS-1:0] stage2_row_value;

  logic [2:0][3:0][ROW_BITS-1:0] row_value_next;
  for (genvar k = 0; k < 3; k++) begin : g_rowval
    logic          negative_y;
    logic [ROW_BITS-1:0] clamped;
    logic [3:0][ROW_BITS-1:0] multiple_y;
    assign negative_y = slot_negative_y[stage1_slot][k] ^ ~stage1_upright;
    assign clamped = (stage1_edge[k] >= EDGE_LIMIT) ? ROW_BITS'(EDGE_LIMIT) : ROW_BITS'(stage1_edge[k]);
    assign multiple_y[0] = '0;
    assign multiple_y[1] = ROW_BITS'(slot_step_y[stage1_slot][k]);
    assign multiple_y[2] = ROW_BITS'(slot_step_y[stage1_slot][k]) << 1;
    assign multiple_y[3] = ROW_BITS'(slot_step_y3[stage1_slot][k]);
    for (genvar j = 0; j < 4; j++) begin : g_row
      assign row_value_next[k][j] = clamped - (negative_y ? multiple_y[j] : multiple_y[3-j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage2_valid <= 1'b0;
    else        stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_last <= stage1_last;
    stage2_no_window <= stage1_no_window;
    stage2_slot <= stage1_slot;
    stage2_upright <= stage1_upright;
    stage2_position <= stage1_position;
    stage2_group <= stage1_group;
    stage2_column_mask <= stage1_column_mask;
    stage2_row_mask <= stage1_row_mask;
    stage2_row_value <= row_value_next;
  end

  // CYCLE 3 COVERAGE MASK
  logic               stage3_valid, stage3_last, stage3_slot;
  logic [5:0]         stage3_position;
  logic [1:0]         stage3_group;
  logic [TEXELS-1:0]      stage3_mask;

  logic [2:0][TEXELS-1:0] passes;
  for (genvar k = 0; k < 3; k++) begin : g_pass
    logic          negative_x;
    logic [7:0][ROW_BITS-1:0] multiple_x;
    assign negative_x = slot_negative_x[stage2_slot][k] ^ ~stage2_upright;
    assign multiple_x[0] = '0;
    assign multiple_x[1] = ROW_BITS'(slot_step_x[stage2_slot][k]);
    assign multiple_x[2] = ROW_BITS'(slot_step_x[stage2_slot][k]) << 1;
    assign multiple_x[3] = ROW_BITS'(slot_step_x3[stage2_slot][k]);
    assign multiple_x[4] = ROW_BITS'(slot_step_x[stage2_slot][k]) << 2;
    assign multiple_x[5] = ROW_BITS'(slot_step_x5[stage2_slot][k]);
    assign multiple_x[6] = ROW_BITS'(slot_step_x3[stage2_slot][k]) << 1;
    assign multiple_x[7] = ROW_BITS'(slot_step_x7[stage2_slot][k]);
    for (genvar j = 0; j < 4; j++) begin : g_j
      for (genvar i = 0; i < WINDOW_WIDTH; i++) begin : g_i
        assign passes[k][j*WINDOW_WIDTH+i] = $signed(stage2_row_value[k][j]) >= $signed(negative_x ? multiple_x[i] : multiple_x[WINDOW_WIDTH-1-i]);
      end
    end
  end

  logic [TEXELS-1:0] mask_next;
  for (genvar j = 0; j < 4; j++) begin : g_mj
    for (genvar i = 0; i < WINDOW_WIDTH; i++) begin : g_mi
      assign mask_next[j*WINDOW_WIDTH+i] = passes[0][j*WINDOW_WIDTH+i] & passes[1][j*WINDOW_WIDTH+i] & passes[2][j*WINDOW_WIDTH+i]
                            & stage2_column_mask[i] & stage2_row_mask[j] & ~stage2_no_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage3_valid <= 1'b0;
    else        stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_last <= stage2_last;
    stage3_slot <= stage2_slot;
    stage3_position <= stage2_position;
    stage3_group <= stage2_group;
    stage3_mask <= mask_next;
  end

  // CYCLE 4 CROSSBAR
  logic               stage4_valid, stage4_last, stage4_slot;
  logic [5:0]         stage4_position;
  logic [TEXELS-1:0]      stage4_mask;
  logic [TEXELS*8-1:0]    stage4_data;

  assign crossbar_select = stage3_group;

  always_ff @(posedge clk) begin
    if (!rst_n) stage4_valid <= 1'b0;
    else        stage4_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    stage4_last <= stage3_last;
    stage4_slot <= stage3_slot;
    stage4_position <= stage3_position;
    stage4_mask <= stage3_mask;
    stage4_data <= crossbar_data;
  end

  // CYCLE 5 MASK AND FIRST REDUCTION
  localparam int GROUPS = TEXELS / 4;
  logic               stage5_valid, stage5_last, stage5_slot, stage5_any;
  logic [5:0]         stage5_position;
  logic [GROUPS-1:0][7:0] stage5_min, stage5_max;

  function automatic logic [7:0] min8(input logic [7:0] a, input logic [7:0] b);
    min8 = (a < b) ? a : b;
  endfunction
  function automatic logic [7:0] max8(input logic [7:0] a, input logic [7:0] b);
    max8 = (a > b) ? a : b;
  endfunction

  logic [GROUPS-1:0][7:0] min4_next, max4_next;
  for (genvar g = 0; g < GROUPS; g++) begin : g_red4
    logic [3:0][7:0] masked_min, masked_max;
    for (genvar t = 0; t < 4; t++) begin : g_t
      assign masked_min[t] = stage4_mask[4*g+t] ? stage4_data[(4*g+t)*8 +: 8] : 8'hff;
      assign masked_max[t] = stage4_mask[4*g+t] ? stage4_data[(4*g+t)*8 +: 8] : 8'h00;
    end
    assign min4_next[g] = min8(min8(masked_min[0], masked_min[1]), min8(masked_min[2], masked_min[3]));
    assign max4_next[g] = max8(max8(masked_max[0], masked_max[1]), max8(masked_max[2], masked_max[3]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage5_valid <= 1'b0;
    else        stage5_valid <= stage4_valid;
  end

  always_ff @(posedge clk) begin
    stage5_last <= stage4_last;
    stage5_slot <= stage4_slot;
    stage5_position <= stage4_position;
    stage5_any <= |stage4_mask;
    stage5_min <= min4_next;
    stage5_max <= max4_next;
  end

  // CYCLE 6 SECOND REDUCTION
  logic       stage6_valid, stage6_last, stage6_slot, stage6_any;
  logic [5:0] stage6_position;
  logic [7:0] stage6_min, stage6_max;
  logic [7:0] min_next, max_next;

  if (GROUPS == 4) begin : g_red1_4
    assign min_next = min8(min8(stage5_min[0], stage5_min[1]), min8(stage5_min[2], stage5_min[3]));
    assign max_next = max8(max8(stage5_max[0], stage5_max[1]), max8(stage5_max[2], stage5_max[3]));
  end else begin : g_red1_8
    assign min_next = min8(min8(min8(stage5_min[0], stage5_min[1]), min8(stage5_min[2], stage5_min[3])),
                       min8(min8(stage5_min[4], stage5_min[5]), min8(stage5_min[6], stage5_min[7])));
    assign max_next = max8(max8(max8(stage5_max[0], stage5_max[1]), max8(stage5_max[2], stage5_max[3])),
                       max8(max8(stage5_max[4], stage5_max[5]), max8(stage5_max[6], stage5_max[7])));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage6_valid <= 1'b0;
    else        stage6_valid <= stage5_valid;
  end

  always_ff @(posedge clk) begin
    stage6_last <= stage5_last;
    stage6_slot <= stage5_slot;
    stage6_position <= stage5_position;
    stage6_any <= stage5_any;
    stage6_min <= min_next;
    stage6_max <= max_next;
  end

  // CYCLE 7 ACCUMULATION
  logic       any_covered;
  logic [7:0] running_min, running_max;
  logic       stage7_valid, stage7_slot, stage7_any;
  logic [5:0] stage7_position;
  logic [7:0] stage7_min, stage7_max;
  logic [7:0] combined_min, combined_max;

  assign combined_min = min8(running_min, stage6_min);
  assign combined_max = max8(running_max, stage6_max);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_covered <= 1'b0;
      running_min <= 8'hff;
      running_max <= 8'h00;
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid & stage6_last;
      if (stage6_valid) begin
        any_covered <= stage6_last ? 1'b0 : (any_covered | stage6_any);
        running_min <= stage6_last ? 8'hff : combined_min;
        running_max <= stage6_last ? 8'h00 : combined_max;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage7_slot <= stage6_slot;
    stage7_position <= stage6_position;
    stage7_any <= any_covered | stage6_any;
    stage7_min <= combined_min;
    stage7_max <= combined_max;
  end

  // CYCLE 8 CLASSIFICATION
  logic [1:0] state_next;
  always_comb begin
    logic [7:0] cutoff;
    logic       format;
    cutoff = slot_cutoff[stage7_slot];
    format = slot_format[stage7_slot];
    if (!stage7_any)                                state_next = format ? 2'd3 : 2'd1;
    else if (stage7_min >= cutoff)                      state_next = 2'd1;
    else if (stage7_max < cutoff)                       state_next = 2'd0;
    else if (9'(stage7_min) + 9'(stage7_max) >= {cutoff, 1'b0}) state_next = format ? 2'd3 : 2'd1;
    else                                        state_next = format ? 2'd2 : 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) state_valid <= 1'b0;
    else        state_valid <= stage7_valid;
  end

  always_ff @(posedge clk) begin
    state_slot <= stage7_slot;
    state_position <= stage7_position;
    state <= state_next;
  end

endmodule

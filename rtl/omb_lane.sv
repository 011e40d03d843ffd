// One lane: walks the windows of a microtriangle's box, reads them and classifies it.
//
// Edge values. For edge k the lane keeps Mk, the greatest value over the current window of
// Vk + x alpha + y beta + pos(alpha) + pos(beta) (texel (x, y) passes edge k when that value is
// >= 0, see omb_mt_step). A window with Mk < 0 for some k is excluded whole and never read.
//
// Walker (cycle 1). c1 is the current window (registers x1, y1, m1, e1 = excluded), c2 and c3 the
// next two in raster order over the box. Each cycle the walker tests c1 and c2 and asks the bank
// arbiter for the first that is not excluded; granted, it issues that window and moves on past
// it and past a following excluded window. With both excluded it moves on by two. When no window
// is left it ends the microtriangle, and it takes the next one in the same cycle. A microtriangle
// with no window to read (empty, or all excluded) ends with a token that reads nothing.
//
// Pipeline after the issue: 2 row values, 3 coverage mask, 4 crossbar into the lane data
// registers, 5 mask applied and 16 to 4 min/max, 6 4 to 1, 7 accumulation, 8 classification.
module omb_lane #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  // next microtriangle from omb_mt_step
  input  logic                         in_valid,
  input  logic [2:0][29:0]             in_m0,
  input  logic [5:0]                   in_xlo,
  input  logic [5:0]                   in_xhi,
  input  logic [5:0]                   in_ylo,
  input  logic [5:0]                   in_yhi,
  input  logic                         in_up,
  input  logic                         in_empty,
  input  logic                         in_slot,
  input  logic [5:0]                   in_pos,
  output logic                         take,
  // slot edge registers
  input  logic [1:0][2:0][16:0]        slot_absa,
  input  logic [1:0][2:0][16:0]        slot_absb,
  input  logic [1:0][2:0]              slot_nega,
  input  logic [1:0][2:0]              slot_negb,
  input  logic [1:0][2:0][18:0]        slot_mul3a,
  input  logic [1:0][2:0][19:0]        slot_mul5a,
  input  logic [1:0][2:0][19:0]        slot_mul7a,
  input  logic [1:0][2:0][18:0]        slot_mul3b,
  input  logic [1:0][2:0][21:0]        slot_sxy,
  input  logic [1:0]                   slot_buffer,
  input  logic [1:0][7:0]              slot_cutoff,
  input  logic [1:0]                   slot_format,
  // bank arbiter
  output logic                         req,
  output logic [3:0]                   req_wx,
  output logic [3:0]                   req_wy,
  output logic                         req_buf,
  input  logic                         grant,
  // crossbar
  output logic [1:0]                   xsel,
  input  logic [WINDOW_TEXELS*8-1:0]   xdata,
  // to the packer
  output logic                         st_valid,
  output logic                         st_slot,
  output logic [5:0]                   st_pos,
  output logic [1:0]                   st_state
);

  localparam int WX = (WINDOW_TEXELS == 32) ? 8 : 4;
  localparam int LX = (WINDOW_TEXELS == 32) ? 3 : 2;
  localparam int NT = WX * 4;                    // texels in a window
  localparam int MB = 30;                        // edge value bits
  localparam int RB = 23;                        // row value bits in the mask stages
  localparam logic [MB-1:0] CAP = MB'(21'h1f_ffff);  // > (WX - 1) |alpha| + 3 |beta|

  // m + (x or -x)
  function automatic logic [MB-1:0] addstep(input logic [MB-1:0] m, input logic [MB-1:0] x,
                                            input logic neg);
    addstep = m + (x ^ {MB{neg}}) + MB'(neg);
  endfunction

  function automatic logic excl(input logic [2:0][MB-1:0] m);
    excl = m[0][MB-1] | m[1][MB-1] | m[2][MB-1];
  endfunction

  // ---------------------------------------------------------------- walker state
  logic               act;             // a microtriangle is loaded
  logic               w_slot, w_up;
  logic [5:0]         w_pos, w_xlo, w_xhi, w_ylo, w_yhi;
  logic               v1, e1;
  logic [3:0]         x1, y1;
  logic [2:0][MB-1:0] m1, rowm;        // rowm: value at the first window of c1's row

  logic [3:0] wxlo, wxhi, wylo, wyhi;
  assign wxlo = 4'(w_xlo >> LX);
  assign wxhi = 4'(w_xhi >> LX);
  assign wylo = 4'(w_ylo >> 2);
  assign wyhi = 4'(w_yhi >> 2);

  // steps of the current microtriangle
  logic [2:0][MB-1:0] a_sx, a_sx2, a_sy, a_sy2, a_sxy;
  for (genvar k = 0; k < 3; k++) begin : g_step
    logic          na, nb;
    logic [MB-1:0] sx, sy, sxy;
    assign na = slot_nega[w_slot][k] ^ ~w_up;
    assign nb = slot_negb[w_slot][k] ^ ~w_up;
    assign sx = MB'(slot_absa[w_slot][k]) << LX;
    assign sy = MB'(slot_absb[w_slot][k]) << 2;
    assign sxy = MB'($signed(slot_sxy[w_slot][k]));
    assign a_sx[k]  = addstep(m1[k], sx, na);
    assign a_sx2[k] = addstep(m1[k], sx << 1, na);
    assign a_sy[k]  = addstep(rowm[k], sy, nb);
    assign a_sy2[k] = addstep(rowm[k], sy << 1, nb);
    assign a_sxy[k] = addstep(rowm[k], sxy, ~w_up);
  end

  // c2 and c3
  logic               v2, v3, e2, e3, c2_same_row, c3_same_row, multi_col;
  logic [3:0]         x2, y2, x3, y3;
  logic [2:0][MB-1:0] m2, m3, row2, row3;

  assign c2_same_row = (x1 != wxhi);
  assign multi_col = (wxlo != wxhi);
  assign v2 = v1 & (c2_same_row | (y1 != wyhi));
  assign x2 = c2_same_row ? x1 + 4'd1 : wxlo;
  assign y2 = c2_same_row ? y1 : y1 + 4'd1;
  assign m2 = c2_same_row ? a_sx : a_sy;
  assign row2 = c2_same_row ? rowm : a_sy;

  always_comb begin
    if (c2_same_row) begin
      c3_same_row = (x2 != wxhi);
      v3 = v2 & (c3_same_row | (y1 != wyhi));
      x3 = c3_same_row ? x1 + 4'd2 : wxlo;
      y3 = c3_same_row ? y1 : y1 + 4'd1;
      m3 = c3_same_row ? a_sx2 : a_sy;
      row3 = c3_same_row ? rowm : a_sy;
    end else begin
      c3_same_row = multi_col;
      v3 = v2 & (multi_col | (y2 != wyhi));
      x3 = multi_col ? wxlo + 4'd1 : wxlo;
      y3 = multi_col ? y2 : y1 + 4'd2;
      m3 = multi_col ? a_sxy : a_sy2;
      row3 = multi_col ? a_sy : a_sy2;
    end
  end

  assign e2 = excl(m2);
  assign e3 = excl(m3);

  // decision
  logic w1, w2, proceed, next_none, go2, tok_v;
  assign w1 = act & v1 & ~e1;
  assign w2 = act & v2 & ~e2;
  assign req = w1 | w2;
  assign req_wx = w1 ? x1 : x2;
  assign req_wy = w1 ? y1 : y2;
  assign req_buf = slot_buffer[w_slot];
  assign proceed = act & (~req | grant);
  assign next_none = w1 ? (~v2 | (e2 & ~v3)) : ~v3;
  assign go2 = w1 & v2 & ~e2;
  assign take = in_valid & (~act | (proceed & next_none));
  assign tok_v = proceed & (req | next_none);

  always_ff @(posedge clk) begin
    if (!rst_n) act <= 1'b0;
    else if (take) act <= 1'b1;
    else if (proceed & next_none) act <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      w_slot <= in_slot;
      w_up <= in_up;
      w_pos <= in_pos;
      w_xlo <= in_xlo;
      w_xhi <= in_xhi;
      w_ylo <= in_ylo;
      w_yhi <= in_yhi;
      v1 <= ~in_empty;
      e1 <= excl(in_m0);
      x1 <= 4'(in_xlo >> LX);
      y1 <= 4'(in_ylo >> 2);
      m1 <= in_m0;
      rowm <= in_m0;
    end else if (proceed & ~next_none) begin
      if (go2) begin
        e1 <= 1'b0;
        x1 <= x2;
        y1 <= y2;
        m1 <= m2;
        rowm <= row2;
      end else begin
        e1 <= e3;
        x1 <= x3;
        y1 <= y3;
        m1 <= m3;
        rowm <= row3;
      end
    end
  end

  // ---------------------------------------------------------------- cycle 1 -> p1
  logic               p1_v, p1_last, p1_nowin, p1_slot, p1_up;
  logic [5:0]         p1_pos;
  logic [1:0]         p1_grp;
  logic [2:0][MB-1:0] p1_m;
  logic [WX-1:0]      p1_col;
  logic [3:0]         p1_row;

  logic [WX-1:0] col_d;
  logic [3:0]    row_d;
  /* verilator lint_off CMPCONST */
  /* verilator lint_off UNSIGNED */
  for (genvar i = 0; i < WX; i++) begin : g_colmask
    assign col_d[i] = (req_wx != wxlo || LX'(i) >= w_xlo[LX-1:0])
                   && (req_wx != wxhi || LX'(i) <= w_xhi[LX-1:0]);
  end
  for (genvar j = 0; j < 4; j++) begin : g_rowmask
    assign row_d[j] = (req_wy != wylo || 2'(j) >= w_ylo[1:0])
                   && (req_wy != wyhi || 2'(j) <= w_yhi[1:0]);
  end
  /* verilator lint_on UNSIGNED */
  /* verilator lint_on CMPCONST */

  always_ff @(posedge clk) begin
    if (!rst_n) p1_v <= 1'b0;
    else        p1_v <= tok_v;
  end

  always_ff @(posedge clk) begin
    p1_last <= next_none;
    p1_nowin <= ~req;
    p1_slot <= w_slot;
    p1_up <= w_up;
    p1_pos <= w_pos;
    p1_grp <= (WX == 8) ? {1'b0, req_wx[0] ^ req_wy[0]} : {req_wx[1] ^ req_wy[0], req_wx[0]};
    p1_m <= w1 ? m1 : m2;
    p1_col <= col_d;
    p1_row <= row_d;
  end

  // ---------------------------------------------------------------- cycle 2: row values
  // texel (i, j) of the window passes edge k when Mk - dxk(i) - dyk(j) >= 0, with
  // dx(i) = (WX - 1 - i) |alpha| for alpha > 0 and i |alpha| otherwise, dy(j) likewise.
  // M is clamped to CAP first: at or above it every texel of the window passes.
  logic               p2_v, p2_last, p2_nowin, p2_slot, p2_up;
  logic [5:0]         p2_pos;
  logic [1:0]         p2_grp;
  logic [WX-1:0]      p2_col;
  logic [3:0]         p2_row;
  logic [2:0][3:0][RB-1:0] p2_r;

  logic [2:0][3:0][RB-1:0] r_d;
  for (genvar k = 0; k < 3; k++) begin : g_rowval
    logic          nb;
    logic [RB-1:0] mc;
    logic [3:0][RB-1:0] mulb;
    assign nb = slot_negb[p1_slot][k] ^ ~p1_up;
    assign mc = (p1_m[k] >= CAP) ? RB'(CAP) : RB'(p1_m[k]);
    assign mulb[0] = '0;
    assign mulb[1] = RB'(slot_absb[p1_slot][k]);
    assign mulb[2] = RB'(slot_absb[p1_slot][k]) << 1;
    assign mulb[3] = RB'(slot_mul3b[p1_slot][k]);
    for (genvar j = 0; j < 4; j++) begin : g_row
      assign r_d[k][j] = mc - (nb ? mulb[j] : mulb[3-j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) p2_v <= 1'b0;
    else        p2_v <= p1_v;
  end

  always_ff @(posedge clk) begin
    p2_last <= p1_last;
    p2_nowin <= p1_nowin;
    p2_slot <= p1_slot;
    p2_up <= p1_up;
    p2_pos <= p1_pos;
    p2_grp <= p1_grp;
    p2_col <= p1_col;
    p2_row <= p1_row;
    p2_r <= r_d;
  end

  // ---------------------------------------------------------------- cycle 3: coverage mask
  logic               p3_v, p3_last, p3_slot;
  logic [5:0]         p3_pos;
  logic [1:0]         p3_grp;
  logic [NT-1:0]      p3_mask;

  logic [2:0][NT-1:0] pass;
  for (genvar k = 0; k < 3; k++) begin : g_pass
    logic          na;
    logic [7:0][RB-1:0] mula;
    assign na = slot_nega[p2_slot][k] ^ ~p2_up;
    assign mula[0] = '0;
    assign mula[1] = RB'(slot_absa[p2_slot][k]);
    assign mula[2] = RB'(slot_absa[p2_slot][k]) << 1;
    assign mula[3] = RB'(slot_mul3a[p2_slot][k]);
    assign mula[4] = RB'(slot_absa[p2_slot][k]) << 2;
    assign mula[5] = RB'(slot_mul5a[p2_slot][k]);
    assign mula[6] = RB'(slot_mul3a[p2_slot][k]) << 1;
    assign mula[7] = RB'(slot_mul7a[p2_slot][k]);
    for (genvar j = 0; j < 4; j++) begin : g_j
      for (genvar i = 0; i < WX; i++) begin : g_i
        assign pass[k][j*WX+i] = $signed(p2_r[k][j]) >= $signed(na ? mula[i] : mula[WX-1-i]);
      end
    end
  end

  logic [NT-1:0] mask_d;
  for (genvar j = 0; j < 4; j++) begin : g_mj
    for (genvar i = 0; i < WX; i++) begin : g_mi
      assign mask_d[j*WX+i] = pass[0][j*WX+i] & pass[1][j*WX+i] & pass[2][j*WX+i]
                            & p2_col[i] & p2_row[j] & ~p2_nowin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) p3_v <= 1'b0;
    else        p3_v <= p2_v;
  end

  always_ff @(posedge clk) begin
    p3_last <= p2_last;
    p3_slot <= p2_slot;
    p3_pos <= p2_pos;
    p3_grp <= p2_grp;
    p3_mask <= mask_d;
  end

  // ---------------------------------------------------------------- cycle 4: crossbar
  logic               p4_v, p4_last, p4_slot;
  logic [5:0]         p4_pos;
  logic [NT-1:0]      p4_mask;
  logic [NT*8-1:0]    p4_data;

  assign xsel = p3_grp;

  always_ff @(posedge clk) begin
    if (!rst_n) p4_v <= 1'b0;
    else        p4_v <= p3_v;
  end

  always_ff @(posedge clk) begin
    p4_last <= p3_last;
    p4_slot <= p3_slot;
    p4_pos <= p3_pos;
    p4_mask <= p3_mask;
    p4_data <= xdata;
  end

  // ---------------------------------------------------------------- cycle 5: mask, 16 to 4
  localparam int NG = NT / 4;
  logic               p5_v, p5_last, p5_slot, p5_any;
  logic [5:0]         p5_pos;
  logic [NG-1:0][7:0] p5_mn, p5_mx;

  function automatic logic [7:0] min8(input logic [7:0] a, input logic [7:0] b);
    min8 = (a < b) ? a : b;
  endfunction
  function automatic logic [7:0] max8(input logic [7:0] a, input logic [7:0] b);
    max8 = (a > b) ? a : b;
  endfunction

  logic [NG-1:0][7:0] mn4_d, mx4_d;
  for (genvar g = 0; g < NG; g++) begin : g_red4
    logic [3:0][7:0] vmn, vmx;
    for (genvar t = 0; t < 4; t++) begin : g_t
      assign vmn[t] = p4_mask[4*g+t] ? p4_data[(4*g+t)*8 +: 8] : 8'hff;
      assign vmx[t] = p4_mask[4*g+t] ? p4_data[(4*g+t)*8 +: 8] : 8'h00;
    end
    assign mn4_d[g] = min8(min8(vmn[0], vmn[1]), min8(vmn[2], vmn[3]));
    assign mx4_d[g] = max8(max8(vmx[0], vmx[1]), max8(vmx[2], vmx[3]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) p5_v <= 1'b0;
    else        p5_v <= p4_v;
  end

  always_ff @(posedge clk) begin
    p5_last <= p4_last;
    p5_slot <= p4_slot;
    p5_pos <= p4_pos;
    p5_any <= |p4_mask;
    p5_mn <= mn4_d;
    p5_mx <= mx4_d;
  end

  // ---------------------------------------------------------------- cycle 6: 4 to 1
  logic       p6_v, p6_last, p6_slot, p6_any;
  logic [5:0] p6_pos;
  logic [7:0] p6_mn, p6_mx;
  logic [7:0] mn_d, mx_d;

  if (NG == 4) begin : g_red1_4
    assign mn_d = min8(min8(p5_mn[0], p5_mn[1]), min8(p5_mn[2], p5_mn[3]));
    assign mx_d = max8(max8(p5_mx[0], p5_mx[1]), max8(p5_mx[2], p5_mx[3]));
  end else begin : g_red1_8
    assign mn_d = min8(min8(min8(p5_mn[0], p5_mn[1]), min8(p5_mn[2], p5_mn[3])),
                       min8(min8(p5_mn[4], p5_mn[5]), min8(p5_mn[6], p5_mn[7])));
    assign mx_d = max8(max8(max8(p5_mx[0], p5_mx[1]), max8(p5_mx[2], p5_mx[3])),
                       max8(max8(p5_mx[4], p5_mx[5]), max8(p5_mx[6], p5_mx[7])));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) p6_v <= 1'b0;
    else        p6_v <= p5_v;
  end

  always_ff @(posedge clk) begin
    p6_last <= p5_last;
    p6_slot <= p5_slot;
    p6_pos <= p5_pos;
    p6_any <= p5_any;
    p6_mn <= mn_d;
    p6_mx <= mx_d;
  end

  // ---------------------------------------------------------------- cycle 7: accumulation
  logic       acc_any;
  logic [7:0] acc_mn, acc_mx;
  logic       p7_v, p7_slot, p7_any;
  logic [5:0] p7_pos;
  logic [7:0] p7_mn, p7_mx;
  logic [7:0] cmn, cmx;

  assign cmn = min8(acc_mn, p6_mn);
  assign cmx = max8(acc_mx, p6_mx);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_any <= 1'b0;
      acc_mn <= 8'hff;
      acc_mx <= 8'h00;
      p7_v <= 1'b0;
    end else begin
      p7_v <= p6_v & p6_last;
      if (p6_v) begin
        acc_any <= p6_last ? 1'b0 : (acc_any | p6_any);
        acc_mn <= p6_last ? 8'hff : cmn;
        acc_mx <= p6_last ? 8'h00 : cmx;
      end
    end
  end

  always_ff @(posedge clk) begin
    p7_slot <= p6_slot;
    p7_pos <= p6_pos;
    p7_any <= acc_any | p6_any;
    p7_mn <= cmn;
    p7_mx <= cmx;
  end

  // ---------------------------------------------------------------- cycle 8: classification
  logic [1:0] state_d;
  always_comb begin
    logic [7:0] cut;
    logic       fmt;
    cut = slot_cutoff[p7_slot];
    fmt = slot_format[p7_slot];
    if (!p7_any)                                state_d = fmt ? 2'd3 : 2'd1;
    else if (p7_mn >= cut)                      state_d = 2'd1;
    else if (p7_mx < cut)                       state_d = 2'd0;
    else if (9'(p7_mn) + 9'(p7_mx) >= {cut, 1'b0}) state_d = fmt ? 2'd3 : 2'd1;
    else                                        state_d = fmt ? 2'd2 : 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) st_valid <= 1'b0;
    else        st_valid <= p7_v;
  end

  always_ff @(posedge clk) begin
    st_slot <= p7_slot;
    st_pos <= p7_pos;
    st_state <= state_d;
  end

endmodule

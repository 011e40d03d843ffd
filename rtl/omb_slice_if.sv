// Slice edge: registers every port, holds the eight-entry job FIFO (one entry per spine credit),
// moves the oldest job into a free job slot (returning a credit) and keeps the edge registers of the
// two slots, and drives the fill writes of the tile store.
//
// Edge registers of a slot, formed from the FIFO head in the cycle the job leaves the FIFO. With
// s = sign(D), (x, y) a texel corner in texels and Gk(x, y) = Gk(0, 0) + 256 (x Ak + y Bk):
//   A1 = s e2y, B1 = -s e2x, A2 = -s e1y, B2 = s e1x, A0 = -(A1 + A2), B0 = -(B1 + B2)
//   ng[k]      N Gk(0, 0) with G0 = |D| - G1 - G2, N = 2^L
//   absa, nega |Ak| and Ak < 0 (absb, negb for Bk); mul3a, mul5a, mul7a: 3, 5, 7 |Ak|; mul3b: 3 |Bk|
//   sxy[k]     WX Ak + 4 Bk, the step to the window one across and one down
//   bx[o]      corner offsets of the box in units of 1 / (256 N) texel, o = {hi, inverted}:
//              lo: N x0 - 1 + min over the microtriangle's corners of (i e1x + j e2x) relative to
//              its base corner, hi: N x0 + max; likewise by[o] for y.
module omb_slice_if #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic                         clk,
  input  logic                         scan_en,
  // slice ports
  input  logic                         rst_n,
  input  logic                         job_valid,
  input  logic [omb_pkg::JOB_BITS-1:0] job_data,
  output logic                         credit,
  input  logic                         fill_valid,
  input  logic                         fill_buffer,
  input  logic [6:0]                   fill_beat,
  input  logic [255:0]                 fill_data,
  output logic                         result_valid,
  output logic [4:0]                   result_tag,
  output logic [63:0]                  result_word,
  output logic [1:0]                   conflict,
  // inside the slice
  output logic                         rst_n_q,
  input  logic                         res_valid,
  input  logic [4:0]                   res_tag,
  input  logic [63:0]                  res_word,
  input  logic [1:0]                   lane_stall,
  input  logic [1:0]                   slot_free,
  output logic [1:0]                   slot_busy,
  output logic [1:0]                   slot_new,
  // slot edge registers
  output logic [1:0][2:0][41:0]        slot_ng,
  output logic [1:0][33:0]             slot_area,
  output logic [1:0][2:0]              slot_lvl,
  output logic [1:0][16:0]             slot_e1x,
  output logic [1:0][16:0]             slot_e1y,
  output logic [1:0][16:0]             slot_e2x,
  output logic [1:0][16:0]             slot_e2y,
  output logic [1:0][3:0][24:0]        slot_bx,
  output logic [1:0][3:0][24:0]        slot_by,
  output logic [1:0][2:0][16:0]        slot_absa,
  output logic [1:0][2:0][16:0]        slot_absb,
  output logic [1:0][2:0]              slot_nega,
  output logic [1:0][2:0]              slot_negb,
  output logic [1:0][2:0][18:0]        slot_mul3a,
  output logic [1:0][2:0][19:0]        slot_mul5a,
  output logic [1:0][2:0][19:0]        slot_mul7a,
  output logic [1:0][2:0][18:0]        slot_mul3b,
  output logic [1:0][2:0][21:0]        slot_sxy,
  output logic [1:0]                   slot_degen,
  output logic [1:0]                   slot_buffer,
  output logic [1:0][7:0]              slot_cutoff,
  output logic [1:0]                   slot_format,
  output logic [1:0][6:0]              slot_count,
  output logic [1:0][11:0]             slot_first,
  output logic [1:0][4:0]              slot_tag,
  // tile store writes
  output logic [7:0]                   wr_en,
  output logic [7:0][6:0]              wr_addr,
  output logic [7:0][63:0]             wr_data
);

  import omb_pkg::*;

  localparam int LX = (WINDOW_TEXELS == 32) ? 3 : 2;   // log2 of the window width

  // ---------------------------------------------------------------- port registers
  logic                job_valid_q;
  logic [JOB_BITS-1:0] job_q;
  logic                fill_valid_q;
  logic                fill_buffer_q;
  logic [6:0]          fill_beat_q;
  logic [255:0]        fill_data_q;
  logic                load_any;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    job_q <= job_data;
    fill_buffer_q <= fill_buffer;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
    result_tag <= res_tag;
    result_word <= res_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      job_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      credit <= 1'b0;
      result_valid <= 1'b0;
      conflict <= '0;
    end else begin
      job_valid_q <= job_valid;
      fill_valid_q <= fill_valid;
      credit <= load_any;
      result_valid <= res_valid;
      conflict <= lane_stall;
    end
  end

  // ---------------------------------------------------------------- job FIFO
  logic [7:0][JOB_BITS-1:0] fifo_q;
  logic [2:0]               wptr, rptr;
  logic [3:0]               fill_count;
  logic [7:0]               entry_gclk;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    omb_clock_gate u_cg (
      .clk         (clk),
      .enable      (job_valid_q && wptr == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk[e])
    );
    logic [JOB_BITS-1:0] entry_q;
    always_ff @(posedge entry_gclk[e]) entry_q <= job_q;
    assign fifo_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wptr <= '0;
      rptr <= '0;
      fill_count <= '0;
    end else begin
      wptr <= wptr + 3'(job_valid_q);
      rptr <= rptr + 3'(load_any);
      fill_count <= fill_count + 4'(job_valid_q) - 4'(load_any);
    end
  end

  // ---------------------------------------------------------------- slot load
  logic [1:0] load;

  assign load_any = (fill_count != 4'd0) && (slot_busy != 2'b11);
  assign load[0] = load_any && !slot_busy[0];
  assign load[1] = load_any && slot_busy[0];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_busy <= '0;
      slot_new <= '0;
    end else begin
      slot_busy <= (slot_busy & ~slot_free) | load;
      slot_new <= load;
    end
  end

  // ---------------------------------------------------------------- edge values of the FIFO head
  job_t h;
  assign h = job_t'(fifo_q[rptr]);

  logic                s;
  logic [2:0]          lvl;
  logic signed [35:0]  g0, g1, g2;
  logic [2:0][41:0]    d_ng;

  assign s = h.negative;
  assign lvl = (h.level == 3'd7) ? 3'd6 : h.level;
  assign g1 = 36'(h.g1_origin);
  assign g2 = 36'(h.g2_origin);
  assign g0 = $signed({2'b00, h.area}) - g1 - g2;
  assign d_ng[0] = 42'($signed(42'(g0)) <<< lvl);
  assign d_ng[1] = 42'($signed(42'(g1)) <<< lvl);
  assign d_ng[2] = 42'($signed(42'(g2)) <<< lvl);

  // m (u - v) as one sum of shifted terms, m in 1, 3, 5, 7
  function automatic logic signed [21:0] mdiff(input logic signed [21:0] u,
                                               input logic signed [21:0] v,
                                               input int m);
    case (m)
      3:       mdiff = (u <<< 1) + u - (v <<< 1) - v;
      5:       mdiff = (u <<< 2) + u - (v <<< 2) - v;
      7:       mdiff = (u <<< 3) - u - (v <<< 3) + v;
      default: mdiff = u - v;
    endcase
  endfunction

  // raw coefficient r = u - v before the sign s: A1 = e2y, B1 = -e2x, A2 = -e1y, B2 = e1x,
  // A0 = e1y - e2y, B0 = e2x - e1x
  logic signed [21:0] e1x, e1y, e2x, e2y;
  logic signed [2:0][1:0][21:0] cu, cv;   // [k][0: A, 1: B]
  assign e1x = 22'(h.e1x);
  assign e1y = 22'(h.e1y);
  assign e2x = 22'(h.e2x);
  assign e2y = 22'(h.e2y);
  assign cu[1][0] = e2y;  assign cv[1][0] = '0;
  assign cu[1][1] = '0;   assign cv[1][1] = e2x;
  assign cu[2][0] = '0;   assign cv[2][0] = e1y;
  assign cu[2][1] = e1x;  assign cv[2][1] = '0;
  assign cu[0][0] = e1y;  assign cv[0][0] = e2y;
  assign cu[0][1] = e2x;  assign cv[0][1] = e1x;

  logic [2:0][16:0] d_absa, d_absb;
  logic [2:0]       d_nega, d_negb;
  logic [2:0][18:0] d_mul3a, d_mul3b;
  logic [2:0][19:0] d_mul5a, d_mul7a;
  logic [2:0][21:0] d_sxy;

  for (genvar k = 0; k < 3; k++) begin : g_coef
    logic signed [21:0] ra, rb, sp, sn;
    logic               na, nb;
    assign ra = mdiff(cu[k][0], cv[k][0], 1);
    assign rb = mdiff(cu[k][1], cv[k][1], 1);
    assign na = ra[21];
    assign nb = rb[21];
    assign d_nega[k] = na ^ s;
    assign d_negb[k] = nb ^ s;
    assign d_absa[k] = 17'(na ? mdiff(cv[k][0], cu[k][0], 1) : ra);
    assign d_absb[k] = 17'(nb ? mdiff(cv[k][1], cu[k][1], 1) : rb);
    assign d_mul3a[k] = 19'(na ? mdiff(cv[k][0], cu[k][0], 3) : mdiff(cu[k][0], cv[k][0], 3));
    assign d_mul5a[k] = 20'(na ? mdiff(cv[k][0], cu[k][0], 5) : mdiff(cu[k][0], cv[k][0], 5));
    assign d_mul7a[k] = 20'(na ? mdiff(cv[k][0], cu[k][0], 7) : mdiff(cu[k][0], cv[k][0], 7));
    assign d_mul3b[k] = 19'(nb ? mdiff(cv[k][1], cu[k][1], 3) : mdiff(cu[k][1], cv[k][1], 3));
    // WX A + 4 B, both signs formed side by side
    assign sp = (cu[k][0] <<< LX) - (cv[k][0] <<< LX) + (cu[k][1] <<< 2) - (cv[k][1] <<< 2);
    assign sn = (cv[k][0] <<< LX) - (cu[k][0] <<< LX) + (cv[k][1] <<< 2) - (cu[k][1] <<< 2);
    assign d_sxy[k] = s ? sn : sp;
  end

  // box offsets: lo = N p0 - 1 + min, hi = N p0 + max over the three corner offsets
  // upright corners {0, e1, e2}, inverted corners {e1 + e2, e2, e1}
  function automatic logic [3:0][24:0] box_offsets(input logic signed [15:0] p0,
                                                   input logic signed [21:0] ea,
                                                   input logic signed [21:0] eb,
                                                   input logic [2:0] l);
    logic signed [24:0] np0, a, b;
    logic [3:0][24:0]   lo, hi;      // + {0, ea, eb, ea + eb}
    logic               ab_less;     // ea < eb
    logic [1:0]         mn_sel, mx_sel, loi_sel, hii_sel;
    np0 = 25'($signed(25'(p0)) <<< l);
    a = 25'(ea);
    b = 25'(eb);
    lo[0] = np0 - 25'sd1;
    lo[1] = np0 - 25'sd1 + a;
    lo[2] = np0 - 25'sd1 + b;
    lo[3] = np0 - 25'sd1 + a + b;
    hi[0] = np0;
    hi[1] = np0 + a;
    hi[2] = np0 + b;
    hi[3] = np0 + a + b;
    ab_less = (ea < eb);
    mn_sel = ab_less ? (ea < 0 ? 2'd1 : 2'd0) : (eb < 0 ? 2'd2 : 2'd0);
    mx_sel = ab_less ? (eb > 0 ? 2'd2 : 2'd0) : (ea > 0 ? 2'd1 : 2'd0);
    loi_sel = (mx_sel == 2'd0) ? 2'd3 : (mx_sel == 2'd1 ? 2'd2 : 2'd1);
    hii_sel = (mn_sel == 2'd0) ? 2'd3 : (mn_sel == 2'd1 ? 2'd2 : 2'd1);
    box_offsets[0] = lo[mn_sel];    // lo, upright
    box_offsets[1] = lo[loi_sel];   // lo, inverted
    box_offsets[2] = hi[mx_sel];    // hi, upright
    box_offsets[3] = hi[hii_sel];   // hi, inverted
  endfunction

  logic [3:0][24:0] d_bx, d_by;
  assign d_bx = box_offsets(h.x0, e1x, e2x, lvl);
  assign d_by = box_offsets(h.y0, e1y, e2y, lvl);

  // ---------------------------------------------------------------- slot edge registers
  typedef struct packed {
    logic [2:0][41:0] ng;
    logic [33:0]      area;
    logic [2:0]       lvl;
    logic [16:0]      e1x, e1y, e2x, e2y;
    logic [3:0][24:0] bx, by;
    logic [2:0][16:0] absa, absb;
    logic [2:0]       nega, negb;
    logic [2:0][18:0] mul3a;
    logic [2:0][19:0] mul5a, mul7a;
    logic [2:0][18:0] mul3b;
    logic [2:0][21:0] sxy;
    logic             degen, buffer;
    logic [7:0]       cutoff;
    logic             format;
    logic [6:0]       count;
    logic [11:0]      first;
    logic [4:0]       tag;
  } slot_t;

  slot_t d_slot;
  always_comb begin
    d_slot.ng = d_ng;
    d_slot.area = h.area;
    d_slot.lvl = lvl;
    d_slot.e1x = h.e1x;
    d_slot.e1y = h.e1y;
    d_slot.e2x = h.e2x;
    d_slot.e2y = h.e2y;
    d_slot.bx = d_bx;
    d_slot.by = d_by;
    d_slot.absa = d_absa;
    d_slot.absb = d_absb;
    d_slot.nega = d_nega;
    d_slot.negb = d_negb;
    d_slot.mul3a = d_mul3a;
    d_slot.mul5a = d_mul5a;
    d_slot.mul7a = d_mul7a;
    d_slot.mul3b = d_mul3b;
    d_slot.sxy = d_sxy;
    d_slot.degen = h.degenerate;
    d_slot.buffer = h.buffer;
    d_slot.cutoff = h.cutoff;
    d_slot.format = h.format;
    d_slot.count = h.count;
    d_slot.first = h.first;
    d_slot.tag = h.tag;
  end

  logic [1:0] slot_gclk;

  for (genvar sl = 0; sl < 2; sl++) begin : g_slot
    omb_clock_gate u_cg (
      .clk         (clk),
      .enable      (load[sl]),
      .test_enable (scan_en),
      .gated_clk   (slot_gclk[sl])
    );
    slot_t q;
    always_ff @(posedge slot_gclk[sl]) q <= d_slot;
    assign slot_ng[sl] = q.ng;
    assign slot_area[sl] = q.area;
    assign slot_lvl[sl] = q.lvl;
    assign slot_e1x[sl] = q.e1x;
    assign slot_e1y[sl] = q.e1y;
    assign slot_e2x[sl] = q.e2x;
    assign slot_e2y[sl] = q.e2y;
    assign slot_bx[sl] = q.bx;
    assign slot_by[sl] = q.by;
    assign slot_absa[sl] = q.absa;
    assign slot_absb[sl] = q.absb;
    assign slot_nega[sl] = q.nega;
    assign slot_negb[sl] = q.negb;
    assign slot_mul3a[sl] = q.mul3a;
    assign slot_mul5a[sl] = q.mul5a;
    assign slot_mul7a[sl] = q.mul7a;
    assign slot_mul3b[sl] = q.mul3b;
    assign slot_sxy[sl] = q.sxy;
    assign slot_degen[sl] = q.degen;
    assign slot_buffer[sl] = q.buffer;
    assign slot_cutoff[sl] = q.cutoff;
    assign slot_format[sl] = q.format;
    assign slot_count[sl] = q.count;
    assign slot_first[sl] = q.first;
    assign slot_tag[sl] = q.tag;
  end

  // ---------------------------------------------------------------- fill write path
  // Beat n is the 8x4 block at u = 8 n[2:0], v = 4 n[6:3]. Its word (u[2], v[1]) goes to row
  // {buffer, n[2:1], n[6:3]} of bank {n[0] ^ n[3], u[2], v[1]}; word byte 4 v[0] + u[1:0] is beat
  // byte 16 v[1] + 8 v[0] + 4 u[2] + u[1:0].
  for (genvar b = 0; b < 8; b++) begin : g_wr
    assign wr_en[b] = fill_valid_q && (fill_beat_q[0] ^ fill_beat_q[3]) == b[2];
    assign wr_addr[b] = {fill_buffer_q, fill_beat_q[2:1], fill_beat_q[6:3]};
    for (genvar by = 0; by < 8; by++) begin : g_byte
      localparam int SRC = 16 * (b % 2) + 8 * (by / 4) + 4 * ((b / 2) % 2) + (by % 4);
      assign wr_data[b][by*8 +: 8] = fill_data_q[SRC*8 +: 8];
    end
  end

endmodule

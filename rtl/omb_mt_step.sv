// Microtriangle stepper. Takes the microtriangles of the oldest job slot in index order and gives
// each lane one when that lane's stream can take one, two a cycle at most. Each lane has its own
// stream of five stages, which stall together when the lane's output is full (clock gated):
//   S0  slot and position j (index first + j)
//   S1  bird curve: discrete barycentrics a, b, c, upright; c'k = ck (upright) or ck + 1 (inverted)
//   S2  Ok = c'k |D| and a e1 + b e2 per axis, shift and add
//   S3  Tk = N Gk(0,0) - Ok (upright) or Ok - N Gk(0,0) (inverted), Vk = floor(Tk / (256 N));
//       box: floor of the corner extremes in texels, clamped to 0..63, empty token when outside
//   S4  M0k = Vk + WX pos(alpha) + 4 pos(beta) + xw alpha + yw beta, the greatest value over the
//       first window (xw, yw) of the edge function Vk + x alpha + y beta, alpha = +-Ak, beta = +-Bk
//       (minus for inverted); a texel (x, y) passes edge k when Vk + x alpha + y beta
//       + pos(alpha) + pos(beta) >= 0, which is the exact corner test of the interface
//       specification divided by 256 N and floored (all steps are multiples of 256 N).
//   out a skid register, so that the stall of the stream is a register.
module omb_mt_step #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // job slots
  input  logic [1:0]            slot_new,
  input  logic [1:0][2:0][41:0] slot_ng,
  input  logic [1:0][33:0]      slot_area,
  input  logic [1:0][2:0]       slot_lvl,
  input  logic [1:0][16:0]      slot_e1x,
  input  logic [1:0][16:0]      slot_e1y,
  input  logic [1:0][16:0]      slot_e2x,
  input  logic [1:0][16:0]      slot_e2y,
  input  logic [1:0][3:0][24:0] slot_bx,
  input  logic [1:0][3:0][24:0] slot_by,
  input  logic [1:0][2:0][16:0] slot_absa,
  input  logic [1:0][2:0][16:0] slot_absb,
  input  logic [1:0][2:0]       slot_nega,
  input  logic [1:0][2:0]       slot_negb,
  input  logic [1:0]            slot_degen,
  input  logic [1:0][6:0]       slot_count,
  input  logic [1:0][11:0]      slot_first,
  // one microtriangle per lane
  output logic [1:0]            out_valid,
  input  logic [1:0]            out_take,
  output logic [1:0][2:0][29:0] out_m0,
  output logic [1:0][5:0]       out_xlo,
  output logic [1:0][5:0]       out_xhi,
  output logic [1:0][5:0]       out_ylo,
  output logic [1:0][5:0]       out_yhi,
  output logic [1:0]            out_up,
  output logic [1:0]            out_empty,
  output logic [1:0]            out_slot,
  output logic [1:0][5:0]       out_pos
);

  localparam int LX = (WINDOW_TEXELS == 32) ? 3 : 2;
  localparam int MB = 30;

  // ---------------------------------------------------------------- allocation
  logic       cur;          // slot being stepped
  logic [1:0] pend;         // slot holds a job with microtriangles not yet given out
  logic [5:0] jptr;         // next position in the job of slot cur
  logic [1:0] adv;          // stream l advances this cycle
  logic [1:0] give;
  logic [1:0] give_slot;
  logic [1:0][5:0] give_j;
  logic       cur_d;
  logic [1:0] pend_d;
  logic [5:0] jptr_d;

  always_comb begin
    logic       c;
    logic [1:0] p;
    logic [5:0] j;
    c = cur;
    p = pend;
    j = jptr;
    for (int l = 0; l < 2; l++) begin
      give[l] = adv[l] & p[c];
      give_slot[l] = c;
      give_j[l] = j;
      if (give[l]) begin
        if (7'(j) == slot_count[c] - 7'd1) begin
          p[c] = 1'b0;
          if (p[~c]) c = ~c;
          j = '0;
        end else begin
          j = j + 6'd1;
        end
      end
    end
    p = p | slot_new;
    if (!p[c] && p[~c]) begin
      c = ~c;
      j = '0;
    end
    cur_d = c;
    pend_d = p;
    jptr_d = j;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur <= 1'b0;
      pend <= '0;
      jptr <= '0;
    end else begin
      cur <= cur_d;
      pend <= pend_d;
      jptr <= jptr_d;
    end
  end

  // ---------------------------------------------------------------- bird curve
  function automatic logic [5:0] pxor6(input logic [5:0] x);
    for (int i = 0; i < 6; i++) pxor6[i] = ^(x >> i);
  endfunction

  // returns {upright, c, b, a}
  function automatic logic [18:0] bird(input logic [11:0] k, input logic [2:0] l);
    logic [5:0] b0, b1, fx, fy, t, a, b, c, msk;
    for (int i = 0; i < 6; i++) begin
      b0[i] = k[2*i];
      b1[i] = k[2*i+1];
    end
    fx = pxor6(b0);
    fy = pxor6(b0 & ~b1);
    t = fy ^ b1;
    a = (fx & ~t) | (b0 & ~t) | (~b0 & ~fx & t);
    b = fy ^ b0;
    c = (~fx & ~t) | (b0 & ~t) | (~b0 & fx & t);
    msk = 6'((7'd1 << l) - 7'd1);
    a = a & msk;
    b = b & msk;
    c = c & msk;
    bird = {(l == 3'd0) | (a[0] ^ b[0] ^ c[0]), c, b, a};
  endfunction

  // ---------------------------------------------------------------- streams
  for (genvar l = 0; l < 2; l++) begin : g_stream
    logic            skid_full;
    logic [4:0]      gclk;
    // S0
    logic            s0_v, s0_slot;
    logic [5:0]      s0_j;
    // S1
    logic            s1_v, s1_slot, s1_up;
    logic [5:0]      s1_j, s1_a, s1_b;
    logic [2:0][6:0] s1_cp;
    // S2
    logic            s2_v, s2_slot, s2_up;
    logic [5:0]      s2_j;
    logic [2:0][40:0] s2_o;
    logic [24:0]     s2_abx, s2_aby;
    // S3
    logic            s3_v, s3_slot, s3_up, s3_empty;
    logic [5:0]      s3_j, s3_xlo, s3_xhi, s3_ylo, s3_yhi;
    logic [2:0][27:0] s3_t;
    // S4
    logic            s4_v, s4_slot, s4_up, s4_empty;
    logic [5:0]      s4_j, s4_xlo, s4_xhi, s4_ylo, s4_yhi;
    logic [2:0][MB-1:0] s4_m;
    // skid
    logic            sk_v, sk_slot, sk_up, sk_empty;
    logic [5:0]      sk_j, sk_xlo, sk_xhi, sk_ylo, sk_yhi;
    logic [2:0][MB-1:0] sk_m;

    assign adv[l] = ~skid_full;
    assign skid_full = sk_v;

    for (genvar g = 0; g < 5; g++) begin : g_cg
      omb_clock_gate u_cg (
        .clk         (clk),
        .enable      (adv[l]),
        .test_enable (scan_en),
        .gated_clk   (gclk[g])
      );
    end

    // valid bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s0_v <= 1'b0;
        s1_v <= 1'b0;
        s2_v <= 1'b0;
        s3_v <= 1'b0;
        s4_v <= 1'b0;
        sk_v <= 1'b0;
      end else begin
        if (adv[l]) begin
          s0_v <= give[l];
          s1_v <= s0_v;
          s2_v <= s1_v;
          s3_v <= s2_v;
          s4_v <= s3_v;
          sk_v <= s4_v & ~out_take[l];
        end else begin
          sk_v <= ~out_take[l];
        end
      end
    end

    // S0
    always_ff @(posedge gclk[0]) begin
      s0_slot <= give_slot[l];
      s0_j <= give_j[l];
    end

    // S1: bird curve
    logic [18:0] s1_d;
    assign s1_d = bird(slot_first[s0_slot] + 12'(s0_j), slot_lvl[s0_slot]);
    always_ff @(posedge gclk[1]) begin
      s1_slot <= s0_slot;
      s1_j <= s0_j;
      s1_a <= s1_d[5:0];
      s1_b <= s1_d[11:6];
      s1_up <= s1_d[18];
      s1_cp[0] <= 7'(s1_d[17:12]) + {6'd0, ~s1_d[18]};
      s1_cp[1] <= 7'(s1_d[5:0]) + {6'd0, ~s1_d[18]};
      s1_cp[2] <= 7'(s1_d[11:6]) + {6'd0, ~s1_d[18]};
    end

    // S2: products by shift and add
    logic [2:0][40:0] s2_od;
    logic [24:0]      s2_abxd, s2_abyd;
    always_comb begin
      logic [33:0] area;
      logic [24:0] e1x, e1y, e2x, e2y;
      area = slot_area[s1_slot];
      e1x = 25'($signed(slot_e1x[s1_slot]));
      e1y = 25'($signed(slot_e1y[s1_slot]));
      e2x = 25'($signed(slot_e2x[s1_slot]));
      e2y = 25'($signed(slot_e2y[s1_slot]));
      for (int k = 0; k < 3; k++) begin
        s2_od[k] = '0;
        for (int i = 0; i < 7; i++) s2_od[k] = s2_od[k] + (s1_cp[k][i] ? (41'(area) << i) : 41'd0);
      end
      s2_abxd = '0;
      s2_abyd = '0;
      for (int i = 0; i < 6; i++) begin
        s2_abxd = s2_abxd + (s1_a[i] ? (e1x << i) : 25'd0) + (s1_b[i] ? (e2x << i) : 25'd0);
        s2_abyd = s2_abyd + (s1_a[i] ? (e1y << i) : 25'd0) + (s1_b[i] ? (e2y << i) : 25'd0);
      end
    end
    always_ff @(posedge gclk[2]) begin
      s2_slot <= s1_slot;
      s2_j <= s1_j;
      s2_up <= s1_up;
      s2_o <= s2_od;
      s2_abx <= s2_abxd;
      s2_aby <= s2_abyd;
    end

    // S3: edge values at texel (0, 0) and the box
    logic [2:0][27:0] s3_td;
    logic [5:0]       xlo_d, xhi_d, ylo_d, yhi_d;
    logic             empty_d;
    always_comb begin
      logic [2:0]         lv;
      logic [3:0]         sh;
      logic signed [42:0] ng, o, t;
      logic signed [24:0] xl, xh, yl, yh;
      logic signed [16:0] xls, xhs, yls, yhs;
      lv = slot_lvl[s2_slot];
      sh = 4'd8 + 4'(lv);
      for (int k = 0; k < 3; k++) begin
        ng = 43'($signed(slot_ng[s2_slot][k]));
        o = 43'(s2_o[k]);
        t = (s2_up ? ng : o) - (s2_up ? o : ng);
        s3_td[k] = 28'(t >>> sh);
      end
      xl = $signed(slot_bx[s2_slot][{1'b0, ~s2_up}]) + $signed(s2_abx);
      xh = $signed(slot_bx[s2_slot][{1'b1, ~s2_up}]) + $signed(s2_abx);
      yl = $signed(slot_by[s2_slot][{1'b0, ~s2_up}]) + $signed(s2_aby);
      yh = $signed(slot_by[s2_slot][{1'b1, ~s2_up}]) + $signed(s2_aby);
      xls = 17'(xl >>> sh);
      xhs = 17'(xh >>> sh);
      yls = 17'(yl >>> sh);
      yhs = 17'(yh >>> sh);
      empty_d = slot_degen[s2_slot] | xhs[16] | yhs[16] | (!xls[16] && xls[15:6] != 0)
              | (!yls[16] && yls[15:6] != 0);
      xlo_d = xls[16] ? 6'd0 : xls[5:0];
      ylo_d = yls[16] ? 6'd0 : yls[5:0];
      xhi_d = (xhs[15:6] != 0) ? 6'd63 : xhs[5:0];
      yhi_d = (yhs[15:6] != 0) ? 6'd63 : yhs[5:0];
    end
    always_ff @(posedge gclk[3]) begin
      s3_slot <= s2_slot;
      s3_j <= s2_j;
      s3_up <= s2_up;
      s3_t <= s3_td;
      s3_empty <= empty_d;
      s3_xlo <= xlo_d;
      s3_xhi <= xhi_d;
      s3_ylo <= ylo_d;
      s3_yhi <= yhi_d;
    end

    // S4: edge values at the first window
    logic [2:0][MB-1:0] s4_md;
    always_comb begin
      logic [5:0]    xw, yw;
      logic          na, nb;
      logic [MB-1:0] absa, absb, sum;
      logic [3:0]    cor;
      xw = s3_xlo & ~6'((1 << LX) - 1);
      yw = s3_ylo & ~6'd3;
      for (int k = 0; k < 3; k++) begin
        na = slot_nega[s3_slot][k] ^ ~s3_up;
        nb = slot_negb[s3_slot][k] ^ ~s3_up;
        absa = MB'(slot_absa[s3_slot][k]);
        absb = MB'(slot_absb[s3_slot][k]);
        cor = '0;
        sum = MB'($signed(s3_t[k]));
        sum = sum + (na ? '0 : (absa << LX)) + (nb ? '0 : (absb << 2));
        for (int i = LX; i < 6; i++) begin
          sum = sum + (xw[i] ? ((absa << i) ^ {MB{na}}) : '0);
          cor = cor + 4'(xw[i] & na);
        end
        for (int i = 2; i < 6; i++) begin
          sum = sum + (yw[i] ? ((absb << i) ^ {MB{nb}}) : '0);
          cor = cor + 4'(yw[i] & nb);
        end
        s4_md[k] = sum + MB'(cor);
      end
    end
    always_ff @(posedge gclk[4]) begin
      s4_slot <= s3_slot;
      s4_j <= s3_j;
      s4_up <= s3_up;
      s4_m <= s4_md;
      s4_empty <= s3_empty;
      s4_xlo <= s3_xlo;
      s4_xhi <= s3_xhi;
      s4_ylo <= s3_ylo;
      s4_yhi <= s3_yhi;
    end

    // skid register: copy of S4 while the stream advances, used when the lane did not take S4
    logic sk_gclk;
    omb_clock_gate u_cg_skid (
      .clk         (clk),
      .enable      (adv[l]),
      .test_enable (scan_en),
      .gated_clk   (sk_gclk)
    );
    always_ff @(posedge sk_gclk) begin
      sk_slot <= s4_slot;
      sk_j <= s4_j;
      sk_up <= s4_up;
      sk_m <= s4_m;
      sk_empty <= s4_empty;
      sk_xlo <= s4_xlo;
      sk_xhi <= s4_xhi;
      sk_ylo <= s4_ylo;
      sk_yhi <= s4_yhi;
    end

    assign out_valid[l] = sk_v | s4_v;
    assign out_slot[l]  = sk_v ? sk_slot  : s4_slot;
    assign out_pos[l]   = sk_v ? sk_j     : s4_j;
    assign out_up[l]    = sk_v ? sk_up    : s4_up;
    assign out_m0[l]    = sk_v ? sk_m     : s4_m;
    assign out_empty[l] = sk_v ? sk_empty : s4_empty;
    assign out_xlo[l]   = sk_v ? sk_xlo   : s4_xlo;
    assign out_xhi[l]   = sk_v ? sk_xhi   : s4_xhi;
    assign out_ylo[l]   = sk_v ? sk_ylo   : s4_ylo;
    assign out_yhi[l]   = sk_v ? sk_yhi   : s4_yhi;
  end

endmodule

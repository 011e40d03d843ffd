// Bank arbiter: cycle 1 of both lanes. Each lane presents the window it wants to read.
// Bank of texel (u, v): {u[3] ^ v[2], u[2], v[1]}; row in buffer b: {b, u[5:4], v[5:2]}.
// WINDOW_TEXELS 16: window (wx, wy) is 4x4 and reads bank pair {wx[1] ^ wy[0], wx[0]}.
// WINDOW_TEXELS 32: window (wx, wy) is 8x4 and reads bank group wx[0] ^ wy[0].
// Two windows conflict when they need one bank at different rows; the same window is one shared
// read. On a conflict the lane with priority is granted, the other stalls and reports it, and the
// priority passes to the other lane.
module omb_bank_arb #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      req,
  input  logic [1:0][3:0] req_wx,
  input  logic [1:0][3:0] req_wy,
  input  logic [1:0]      req_buf,
  output logic [1:0]      grant,
  output logic [1:0]      stall,
  output logic [7:0]      bank_en,
  output logic [7:0][6:0] bank_addr
);

  localparam bit W32 = (WINDOW_TEXELS == 32);

  logic [1:0][1:0] grp;
  logic [1:0][6:0] row;
  logic            conflict;
  logic            prio;      // lane that wins the next conflict

  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (W32) begin : g_w32
      assign grp[l] = {1'b0, req_wx[l][0] ^ req_wy[l][0]};
      assign row[l] = {req_buf[l], req_wx[l][2:1], req_wy[l]};
    end else begin : g_w16
      assign grp[l] = {req_wx[l][1] ^ req_wy[l][0], req_wx[l][0]};
      assign row[l] = {req_buf[l], req_wx[l][3:2], req_wy[l]};
    end
  end

  assign conflict = req[0] & req[1] & (grp[0] == grp[1]) & (row[0] != row[1]);
  assign grant[0] = req[0] & (~conflict | ~prio);
  assign grant[1] = req[1] & (~conflict | prio);
  assign stall = req & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n)        prio <= 1'b0;
    else if (conflict) prio <= ~prio;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic hit0, hit1;
    if (W32) begin : g_w32
      assign hit0 = grant[0] & (grp[0][0] == b[2]);
      assign hit1 = grant[1] & (grp[1][0] == b[2]);
    end else begin : g_w16
      assign hit0 = grant[0] & (grp[0] == b[2:1]);
      assign hit1 = grant[1] & (grp[1] == b[2:1]);
    end
    assign bank_en[b] = hit0 | hit1;
    assign bank_addr[b] = hit0 ? row[0] : row[1];
  end

endmodule

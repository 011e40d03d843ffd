// Bank arbiter that grants the windows of both lanes in cycle 1 and drives the bank address registers.
module omb_bank_arb #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      request,
  input  logic [1:0][3:0] request_x,
  input  logic [1:0][3:0] request_y,
  input  logic [1:0]      request_buffer,
  output logic [1:0]      grant,
  output logic [1:0]      stall,
  output logic [7:0]      bank_enable,
  output logic [7:0][6:0] bank_address
);

  localparam bit WIDE = (WINDOW_TEXELS == 32);

  logic [1:0][1:0] group;
  logic [1:0][6:0] row;
  logic            conflict;
  logic            priority_lane;   // wins the next conflict

  // BANK GROUP AND ROW
  // A 4x4 window (x, y) reads bank pair {x[1] ^ y[0], x[0]} and an 8x4 window bank quad x[0] ^ y[0].
  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (WIDE) begin : g_wide
      assign group[l] = {1'b0, request_x[l][0] ^ request_y[l][0]};
      assign row[l] = {request_buffer[l], request_x[l][2:1], request_y[l]};
    end else begin : g_narrow
      assign group[l] = {request_x[l][1] ^ request_y[l][0], request_x[l][0]};
      assign row[l] = {request_buffer[l], request_x[l][3:2], request_y[l]};
    end
  end

  // GRANT
  // Two windows conflict when they need one bank at different rows. The same window is one read.
  assign conflict = request[0] & request[1] & (group[0] == group[1]) & (row[0] != row[1]);
  assign grant[0] = request[0] & (~conflict | ~priority_lane);
  assign grant[1] = request[1] & (~conflict | priority_lane);
  assign stall = request & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n)        priority_lane <= 1'b0;
    else if (conflict) priority_lane <= ~priority_lane;
  end

  // BANK ADDRESSES
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic hit0, hit1;
    if (WIDE) begin : g_wide
      assign hit0 = grant[0] & (group[0][0] == b[2]);
      assign hit1 = grant[1] & (group[1][0] == b[2]);
    end else begin : g_narrow
      assign hit0 = grant[0] & (group[0] == b[2:1]);
      assign hit1 = grant[1] & (group[1] == b[2:1]);
    end
    assign bank_enable[b] = hit0 | hit1;
    assign bank_address[b] = hit0 ? row[0] : row[1];
  end

endmodule

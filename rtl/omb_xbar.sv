// Crossbar from the eight bank output registers to the two lanes' data registers (cycle 4).
// Lane data byte (j * WX + i) is texel (i, j) of the lane's window, i across, j down.
// WINDOW_TEXELS 16: a 4x4 window is the two words of bank pair sel (banks {sel, v[1]}).
// WINDOW_TEXELS 32: an 8x4 window is the four words of bank group sel[0] (banks {sel[0], u[2], v[1]}).
// A bank word holds a 4x2 block, byte 4 v[0] + u[1:0].
module omb_xbar #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic [7:0][63:0]               bank_data,
  input  logic [1:0][1:0]                sel,
  output logic [1:0][WINDOW_TEXELS*8-1:0] lane_data
);

  localparam int WX = (WINDOW_TEXELS == 32) ? 8 : 4;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_row
      for (genvar i = 0; i < WX; i++) begin : g_col
        localparam int BYTE = 4 * (j % 2) + (i % 4);
        if (WX == 4) begin : g_w16
          assign lane_data[l][(j*WX+i)*8 +: 8] = bank_data[{sel[l], j[1]}][BYTE*8 +: 8];
        end else begin : g_w32
          assign lane_data[l][(j*WX+i)*8 +: 8] = bank_data[{sel[l][0], i[2], j[1]}][BYTE*8 +: 8];
        end
      end
    end
  end

endmodule

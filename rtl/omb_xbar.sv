// Crossbar from the eight bank output registers to the data registers of both lanes.
module omb_xbar #(
  parameter int WINDOW_TEXELS = 16
) (
  input  logic [7:0][63:0]                bank_data,
  input  logic [1:0][1:0]                 select,
  output logic [1:0][WINDOW_TEXELS*8-1:0] lane_data
);

  localparam int WINDOW_WIDTH = (WINDOW_TEXELS == 32) ? 8 : 4;

  // Lane byte j WINDOW_WIDTH + i is texel (i, j) of the window, taken from byte 4 v[0] + u[1:0] of
  // bank {select, v[1]} for a 4x4 window and of bank {select[0], u[2], v[1]} for an 8x4 window.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_row
      for (genvar i = 0; i < WINDOW_WIDTH; i++) begin : g_column
        localparam int BYTE = 4 * (j % 2) + (i % 4);
        if (WINDOW_WIDTH == 4) begin : g_narrow
          assign lane_data[l][(j*WINDOW_WIDTH+i)*8 +: 8] = bank_data[{select[l], j[1]}][BYTE*8 +: 8];
        end else begin : g_wide
          assign lane_data[l][(j*WINDOW_WIDTH+i)*8 +: 8] = bank_data[{select[l][0], i[2], j[1]}][BYTE*8 +: 8];
        end
      end
    end
  end

endmodule

// Tile store: eight banks of 128 x 64 bits. Rows 64b..64b+63 hold tile buffer b.
// Cycle 1 of the lane pipeline ends in the bank address registers, cycle 2 carries the address to
// the macro, which captures it, and cycle 3 ends in the bank output registers at the macro pins.
// Writes come from the fill path through the write ports, which reads never use.
module omb_tile_store (
  input  logic            clk,
  input  logic            rst_n,
  // read requests from the bank arbiter (cycle 1)
  input  logic [7:0]      rd_en,
  input  logic [7:0][6:0] rd_addr,
  // bank output registers (valid in cycle 4)
  output logic [7:0][63:0] rd_data_q,
  // fill writes
  input  logic [7:0]       wr_en,
  input  logic [7:0][6:0]  wr_addr,
  input  logic [7:0][63:0] wr_data
);

  logic [7:0]       rd_en_q;
  logic [7:0][6:0]  rd_addr_q;
  logic [7:0][63:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) rd_en_q <= '0;
    else        rd_en_q <= rd_en;
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
    rd_data_q <= macro_data;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    omb_sram_2p u_bank (
      .clk           (clk),
      .read_enable   (rd_en_q[b]),
      .read_address  (rd_addr_q[b]),
      .read_data     (macro_data[b]),
      .write_enable  (wr_en[b]),
      .write_address (wr_addr[b]),
      .write_data    (wr_data[b])
    );
  end

endmodule

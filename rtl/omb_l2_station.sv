// Register stage on the cluster L2 request bus.
module omb_l2_station (
  input  logic        clk,
  input  logic        l2_in_valid,
  input  logic [71:0] l2_in_data,
  output logic        l2_out_valid,
  output logic [71:0] l2_out_data
);

  always_ff @(posedge clk) begin
    l2_out_valid <= l2_in_valid;
    l2_out_data <= l2_in_data;
  end

endmodule

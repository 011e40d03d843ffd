// Packer that collects the states of each job slot into its word and sends the word when complete.
module omb_packer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      state_valid,
  input  logic [1:0]      state_slot,
  input  logic [1:0][5:0] state_position,
  input  logic [1:0][1:0] state,
  input  logic [1:0]      slot_busy,
  input  logic [1:0]      slot_format,
  input  logic [1:0][6:0] slot_count,
  input  logic [1:0][4:0] slot_tag,
  output logic            word_valid,
  output logic [4:0]      word_tag,
  output logic [63:0]     word_data,
  output logic [1:0]      slot_free
);

  logic [1:0][63:0] word;
  logic [1:0][6:0]  received;
  logic [1:0]       done;
  logic             pick;

  // WORD OUT
  for (genvar n = 0; n < 2; n++) begin : g_done
    assign done[n] = slot_busy[n] && received[n] == slot_count[n];
  end

  assign pick = ~done[0];
  assign word_valid = done[0] | done[1];
  assign word_tag = slot_tag[pick];
  assign word_data = word[pick];
  assign slot_free = {done[1] & ~done[0], done[0]};

  // STATE INSERTION
  for (genvar n = 0; n < 2; n++) begin : g_slot
    logic [1:0]       hit;
    logic [1:0][63:0] lane_bits;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [63:0] bits;
      assign hit[l] = state_valid[l] && state_slot[l] == 1'(n);
      assign bits = slot_format[n] ? (64'(state[l]) << {state_position[l][4:0], 1'b0})
                                   : (64'(state[l][0]) << state_position[l]);
      assign lane_bits[l] = hit[l] ? bits : 64'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || slot_free[n]) begin
        word[n] <= '0;
        received[n] <= '0;
      end else begin
        word[n] <= word[n] | lane_bits[0] | lane_bits[1];
        received[n] <= received[n] + 7'(hit[0]) + 7'(hit[1]);
      end
    end
  end

endmodule

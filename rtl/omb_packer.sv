// Packer: one word buffer per job slot. Each state is written at its position (2-state: bit j,
// 4-state: bits 2j+1:2j). When all count states of a slot's job are in, the word leaves with the
// job's tag, the buffer is cleared and the slot is freed. Both lanes may deliver in one cycle.
module omb_packer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           st_valid,
  input  logic [1:0]           st_slot,
  input  logic [1:0][5:0]      st_pos,
  input  logic [1:0][1:0]      st_state,
  input  logic [1:0]           slot_busy,
  input  logic [1:0]           slot_format,
  input  logic [1:0][6:0]      slot_count,
  input  logic [1:0][4:0]      slot_tag,
  output logic                 res_valid,
  output logic [4:0]           res_tag,
  output logic [63:0]          res_word,
  output logic [1:0]           slot_free
);

  logic [1:0][63:0] word;
  logic [1:0][6:0]  got;
  logic [1:0]       done;
  logic             pick;

  for (genvar s = 0; s < 2; s++) begin : g_done
    assign done[s] = slot_busy[s] && got[s] == slot_count[s];
  end
  assign pick = ~done[0];
  assign res_valid = done[0] | done[1];
  assign res_tag = slot_tag[pick];
  assign res_word = word[pick];
  assign slot_free = {done[1] & ~done[0], done[0]};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [63:0] set;
    logic [1:0]  hit;
    logic [1:0][63:0] set_l;
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [63:0] bits;
      assign hit[l] = st_valid[l] && st_slot[l] == 1'(s);
      assign bits = slot_format[s] ? (64'(st_state[l]) << {st_pos[l][4:0], 1'b0})
                                   : (64'(st_state[l][0]) << st_pos[l]);
      assign set_l[l] = hit[l] ? bits : 64'd0;
    end
    assign set = set_l[0] | set_l[1];

    always_ff @(posedge clk) begin
      if (!rst_n || slot_free[s]) begin
        word[s] <= '0;
        got[s] <= '0;
      end else begin
        word[s] <= word[s] | set;
        got[s] <= got[s] + 7'(hit[0]) + 7'(hit[1]);
      end
    end
  end

endmodule

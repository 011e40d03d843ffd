// Micromap output buffer of two entries, with omm_ready feeding only the read pointer.
module omb_omm_out
  import omb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_write,
  output logic         in_ready,
  input  logic [63:0]  in_word,
  input  logic [23:0]  in_id,
  input  logic [6:0]   in_word_index,
  input  logic         in_last,
  input  logic         in_format,
  input  logic [2:0]   in_level,
  input  logic [6:0]   in_count,
  input  logic         in_buffer,

  output logic         omm_valid,
  input  logic         omm_ready,
  output logic [127:0] omm_data,

  output logic         left_valid,     // a word left the port in the previous cycle
  output logic         left_last,
  output logic         left_buffer,
  output logic [6:0]   left_count
);

  typedef struct packed {
    logic [6:0]  count;
    logic [2:0]  level;
    logic        format;
    logic        last;
    logic [6:0]  word_index;
    logic [23:0] id;
    logic [63:0] word;
  } beat_t;

  // POINTERS
  // A transfer only toggles the read pointer. The entry it left is freed one cycle later
  // from the pointer's delayed copy, which also reports the word to the counters.
  logic       read_pointer;
  logic       read_seen;
  logic       write_pointer;
  logic [1:0] full;
  logic [1:0] written;
  logic [1:0] cleared;
  logic [1:0] free;
  logic       departed;

  assign departed = read_pointer ^ read_seen;
  assign cleared = {departed & read_seen, departed & ~read_seen};
  assign written = {in_write & write_pointer, in_write & ~write_pointer};
  assign free = ~full | cleared;
  assign in_ready = free[write_pointer];
  assign omm_valid = full[read_pointer] & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      read_seen <= 1'b0;
      write_pointer <= 1'b0;
      full <= 2'b00;
    end else begin
      read_pointer <= read_pointer ^ (omm_valid & omm_ready);
      read_seen <= read_pointer;
      write_pointer <= write_pointer ^ in_write;
      full <= (full & ~cleared) | written;
    end
  end

  // ENTRIES
  beat_t incoming;
  beat_t entries [2];
  logic  buffers [2];

  assign incoming = {in_count, in_level, in_format, in_last, in_word_index, in_id, in_word};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic  entry_clk;
    beat_t beat;
    logic  buffer;

    omb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= incoming;
      buffer <= in_buffer;
    end

    assign entries[i] = beat;
    assign buffers[i] = buffer;
  end

  // OUTPUT
  beat_t head;
  beat_t seen;

  assign head = entries[read_pointer];
  assign seen = entries[read_seen];

  always_comb begin
    omm_data = '0;
    omm_data[63:0] = head.word;
    omm_data[OMM_ID_LSB +: 24] = head.id;
    omm_data[OMM_INDEX_LSB +: 7] = head.word_index;
    omm_data[OMM_LAST_BIT] = head.last;
    omm_data[OMM_FORMAT_BIT] = head.format;
    omm_data[OMM_LEVEL_LSB +: 3] = head.level;
    omm_data[OMM_COUNT_LSB +: 7] = head.count;
  end
  assign left_valid = departed;
  assign left_last = seen.last;
  assign left_count = seen.count;
  assign left_buffer = buffers[read_seen];

endmodule

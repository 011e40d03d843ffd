// Job dealer that cuts each triangle into one job per output word and sends them to the slices.
module omb_dealer
  import omb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  output logic                          in_take,
  input  logic signed [COORD_BITS-1:0]  in_x0,
  input  logic signed [COORD_BITS-1:0]  in_y0,
  input  logic signed [EDGE_BITS-1:0]   in_e1x,
  input  logic signed [EDGE_BITS-1:0]   in_e1y,
  input  logic signed [EDGE_BITS-1:0]   in_e2x,
  input  logic signed [EDGE_BITS-1:0]   in_e2y,
  input  logic [AREA_BITS-1:0]          in_area,
  input  logic                          in_negative,
  input  logic                          in_degenerate,
  input  logic signed [GVALUE_BITS-1:0] in_g1,
  input  logic signed [GVALUE_BITS-1:0] in_g2,
  input  logic [23:0]                   in_id,
  input  logic [2:0]                    in_level,
  input  logic [7:0]                    in_cutoff,
  input  logic                          in_format,
  input  logic                          in_buffer,

  input  logic                          tag_available,
  input  logic [TAG_BITS-1:0]           tag,
  output logic                          allocate,

  input  logic [SLICES-1:0]             credit_return,

  output logic                          job_valid,
  output logic [1:0]                    job_slice,
  output job_t                          job,
  output logic [23:0]                   job_id,
  output logic                          job_last
);

  // WORDS OF THE TRIANGLE
  logic [6:0]  word_index;
  logic [6:0]  last_index;
  logic [6:0]  count;
  logic [11:0] first;
  logic        last;

  always_comb begin
    case ({in_format, in_level})
      {1'b0, 3'd4}: last_index = 7'd3;
      {1'b0, 3'd5}: last_index = 7'd15;
      {1'b0, 3'd6}: last_index = 7'd63;
      {1'b1, 3'd3}: last_index = 7'd1;
      {1'b1, 3'd4}: last_index = 7'd7;
      {1'b1, 3'd5}: last_index = 7'd31;
      {1'b1, 3'd6}: last_index = 7'd127;
      default:      last_index = 7'd0;
    endcase
  end

  always_comb begin
    case (in_level)
      3'd0:    count = 7'd1;
      3'd1:    count = 7'd4;
      3'd2:    count = 7'd16;
      default: count = in_format ? 7'd32 : 7'd64;
    endcase
  end

  assign first = in_format ? {word_index, 5'd0} : {word_index[5:0], 6'd0};
  assign last = (word_index == last_index);

  // SLICE CHOICE
  // Most credits wins, and a tie goes to the lower index.
  logic [SLICES-1:0][3:0] credits;
  logic [1:0]             pick_low;
  logic [1:0]             pick_high;
  logic [1:0]             best;
  logic                   credit_available;
  logic                   issue;
  logic [SLICES-1:0]      taken;

  assign pick_low = (credits[1] > credits[0]) ? 2'd1 : 2'd0;
  assign pick_high = (credits[3] > credits[2]) ? 2'd3 : 2'd2;
  assign best = (credits[pick_high] > credits[pick_low]) ? pick_high : pick_low;
  assign credit_available = |credits;

  assign issue = in_valid & tag_available & credit_available;
  assign allocate = issue;
  assign in_take = issue & last;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = issue & (best == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 7'd0;
      job_valid <= 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= 4'(CREDITS);
      end
    end else begin
      if (issue) begin
        word_index <= last ? 7'd0 : word_index + 7'd1;
      end
      job_valid <= issue;
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] - 4'(taken[s]) + 4'(credit_return[s]);
      end
    end
  end

  // JOB REGISTER
  job_t next_job;

  always_comb begin
    next_job.g2_origin = in_g2;
    next_job.g1_origin = in_g1;
    next_job.area = in_area;
    next_job.e2y = in_e2y;
    next_job.e2x = in_e2x;
    next_job.e1y = in_e1y;
    next_job.e1x = in_e1x;
    next_job.y0 = in_y0;
    next_job.x0 = in_x0;
    next_job.negative = in_negative;
    next_job.degenerate = in_degenerate;
    next_job.count = count;
    next_job.first = first;
    next_job.level = in_level;
    next_job.cutoff = in_cutoff;
    next_job.format = in_format;
    next_job.buffer = in_buffer;
    next_job.tag = tag;
  end

  logic job_clk;

  omb_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= next_job;
    job_id <= in_id;
    job_last <= last;
    job_slice <= best;
  end

endmodule

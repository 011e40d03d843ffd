// Opacity micromap builder with the spine and four slices.
module omb_top
  import omb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  input  logic                    tri_valid,
  output logic                    tri_ready,
  input  logic [127:0]            tri_data,

  input  logic                    tex_valid,
  output logic                    tex_ready,
  input  logic                    tex_last,
  input  logic [255:0]            tex_data,

  output logic                    omm_valid,
  input  logic                    omm_ready,
  output logic [127:0]            omm_data,

  input  logic                    csr_req,
  input  logic                    csr_we,
  input  logic [7:0]              csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic                    csr_ack,
  output logic [31:0]             csr_rdata,

  input  logic                    l2_in_valid,
  input  logic [71:0]             l2_in_data,
  output logic                    l2_out_valid,
  output logic [71:0]             l2_out_data,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // SLICE WIRES
  logic [SLICES-1:0]               slice_rst_n;
  logic [SLICES-1:0]               slice_job_valid;
  job_t [SLICES-1:0]               slice_job_data;
  logic [SLICES-1:0]               slice_credit;
  logic [SLICES-1:0]               slice_fill_valid;
  logic [SLICES-1:0]               slice_fill_buffer;
  logic [SLICES-1:0][6:0]          slice_fill_beat;
  logic [SLICES-1:0][255:0]        slice_fill_data;
  logic [SLICES-1:0]               slice_result_valid;
  logic [SLICES-1:0][TAG_BITS-1:0] slice_result_tag;
  logic [SLICES-1:0][63:0]         slice_result_word;
  logic [SLICES-1:0][1:0]          slice_conflict;

  // SPINE
  // The spine's chains are stitched in layout, so its scan bits are tied off here.
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  omb_spine u_spine (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .tri_valid          (tri_valid),
    .tri_ready          (tri_ready),
    .tri_data           (tri_data),
    .tex_valid          (tex_valid),
    .tex_ready          (tex_ready),
    .tex_last           (tex_last),
    .tex_data           (tex_data),
    .omm_valid          (omm_valid),
    .omm_ready          (omm_ready),
    .omm_data           (omm_data),
    .csr_req            (csr_req),
    .csr_we             (csr_we),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .l2_in_valid        (l2_in_valid),
    .l2_in_data         (l2_in_data),
    .l2_out_valid       (l2_out_valid),
    .l2_out_data        (l2_out_data),
    .slice_rst_n        (slice_rst_n),
    .slice_job_valid    (slice_job_valid),
    .slice_job_data     (slice_job_data),
    .slice_credit       (slice_credit),
    .slice_fill_valid   (slice_fill_valid),
    .slice_fill_buffer  (slice_fill_buffer),
    .slice_fill_beat    (slice_fill_beat),
    .slice_fill_data    (slice_fill_data),
    .slice_result_valid (slice_result_valid),
    .slice_result_tag   (slice_result_tag),
    .slice_result_word  (slice_result_word),
    .slice_conflict     (slice_conflict)
  );

  // SLICES
  omb_slice u_slice_nw (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .job_valid    (slice_job_valid[0]),
    .job_data     (slice_job_data[0]),
    .credit       (slice_credit[0]),
    .fill_valid   (slice_fill_valid[0]),
    .fill_buffer  (slice_fill_buffer[0]),
    .fill_beat    (slice_fill_beat[0]),
    .fill_data    (slice_fill_data[0]),
    .result_valid (slice_result_valid[0]),
    .result_tag   (slice_result_tag[0]),
    .result_word  (slice_result_word[0]),
    .conflict     (slice_conflict[0])
  );

  omb_slice u_slice_sw (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .job_valid    (slice_job_valid[1]),
    .job_data     (slice_job_data[1]),
    .credit       (slice_credit[1]),
    .fill_valid   (slice_fill_valid[1]),
    .fill_buffer  (slice_fill_buffer[1]),
    .fill_beat    (slice_fill_beat[1]),
    .fill_data    (slice_fill_data[1]),
    .result_valid (slice_result_valid[1]),
    .result_tag   (slice_result_tag[1]),
    .result_word  (slice_result_word[1]),
    .conflict     (slice_conflict[1])
  );

  omb_slice u_slice_ne (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .job_valid    (slice_job_valid[2]),
    .job_data     (slice_job_data[2]),
    .credit       (slice_credit[2]),
    .fill_valid   (slice_fill_valid[2]),
    .fill_buffer  (slice_fill_buffer[2]),
    .fill_beat    (slice_fill_beat[2]),
    .fill_data    (slice_fill_data[2]),
    .result_valid (slice_result_valid[2]),
    .result_tag   (slice_result_tag[2]),
    .result_word  (slice_result_word[2]),
    .conflict     (slice_conflict[2])
  );

  omb_slice u_slice_se (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .job_valid    (slice_job_valid[3]),
    .job_data     (slice_job_data[3]),
    .credit       (slice_credit[3]),
    .fill_valid   (slice_fill_valid[3]),
    .fill_buffer  (slice_fill_buffer[3]),
    .fill_beat    (slice_fill_beat[3]),
    .fill_data    (slice_fill_data[3]),
    .result_valid (slice_result_valid[3]),
    .result_tag   (slice_result_tag[3]),
    .result_word  (slice_result_word[3]),
    .conflict     (slice_conflict[3])
  );

endmodule

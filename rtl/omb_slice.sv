// Hardened slice of VAXJO-OMB: job FIFO and two job slots, microtriangle stepper, two lanes with
// bank arbiter, crossbar and eight-bank tile store, and the packer. Every port is registered in
// omb_slice_if. scan_out is 0 here; the chains are stitched in layout.
module omb_slice #(
  parameter int WINDOW_TEXELS = 16    // 16 (4x4 windows) or 32 (8x4 windows)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out,
  input  logic                         job_valid,
  input  logic [omb_pkg::JOB_BITS-1:0] job_data,
  output logic                         credit,
  input  logic                         fill_valid,
  input  logic                         fill_buffer,
  input  logic [6:0]                   fill_beat,
  input  logic [255:0]                 fill_data,
  output logic                         result_valid,
  output logic [4:0]                   result_tag,
  output logic [63:0]                  result_word,
  output logic [1:0]                   conflict
);

  localparam int NT = WINDOW_TEXELS;

  assign scan_out = '0;

  // test_mode and scan_in are used only by the scan chains that layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  logic rst_q;

  // slot edge registers
  logic [1:0]            slot_busy, slot_new, slot_free;
  logic [1:0][2:0][41:0] slot_ng;
  logic [1:0][33:0]      slot_area;
  logic [1:0][2:0]       slot_lvl;
  logic [1:0][16:0]      slot_e1x, slot_e1y, slot_e2x, slot_e2y;
  logic [1:0][3:0][24:0] slot_bx, slot_by;
  logic [1:0][2:0][16:0] slot_absa, slot_absb;
  logic [1:0][2:0]       slot_nega, slot_negb;
  logic [1:0][2:0][18:0] slot_mul3a, slot_mul3b;
  logic [1:0][2:0][19:0] slot_mul5a, slot_mul7a;
  logic [1:0][2:0][21:0] slot_sxy;
  logic [1:0]            slot_degen, slot_buffer, slot_format;
  logic [1:0][7:0]       slot_cutoff;
  logic [1:0][6:0]       slot_count;
  logic [1:0][11:0]      slot_first;
  logic [1:0][4:0]       slot_tag;

  // tile store
  logic [7:0]       wr_en, rd_en;
  logic [7:0][6:0]  wr_addr, rd_addr;
  logic [7:0][63:0] wr_data, bank_q;

  // packer
  logic        res_valid;
  logic [4:0]  res_tag;
  logic [63:0] res_word;

  // lanes
  logic [1:0]            mt_valid, mt_take, mt_up, mt_empty, mt_slot;
  logic [1:0][2:0][29:0] mt_m0;
  logic [1:0][5:0]       mt_xlo, mt_xhi, mt_ylo, mt_yhi, mt_pos;
  logic [1:0]            req, req_buf, grant, stall;
  logic [1:0][3:0]       req_wx, req_wy;
  logic [1:0][1:0]       xsel;
  logic [1:0][NT*8-1:0]  xdata;
  logic [1:0]            st_valid, st_slot;
  logic [1:0][5:0]       st_pos;
  logic [1:0][1:0]       st_state;

  omb_slice_if #(.WINDOW_TEXELS(WINDOW_TEXELS)) u_if (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .job_valid    (job_valid),
    .job_data     (job_data),
    .credit       (credit),
    .fill_valid   (fill_valid),
    .fill_buffer  (fill_buffer),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_word  (result_word),
    .conflict     (conflict),
    .rst_n_q      (rst_q),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_word     (res_word),
    .lane_stall   (stall),
    .slot_free    (slot_free),
    .slot_busy    (slot_busy),
    .slot_new     (slot_new),
    .slot_ng      (slot_ng),
    .slot_area    (slot_area),
    .slot_lvl     (slot_lvl),
    .slot_e1x     (slot_e1x),
    .slot_e1y     (slot_e1y),
    .slot_e2x     (slot_e2x),
    .slot_e2y     (slot_e2y),
    .slot_bx      (slot_bx),
    .slot_by      (slot_by),
    .slot_absa    (slot_absa),
    .slot_absb    (slot_absb),
    .slot_nega    (slot_nega),
    .slot_negb    (slot_negb),
    .slot_mul3a   (slot_mul3a),
    .slot_mul5a   (slot_mul5a),
    .slot_mul7a   (slot_mul7a),
    .slot_mul3b   (slot_mul3b),
    .slot_sxy     (slot_sxy),
    .slot_degen   (slot_degen),
    .slot_buffer  (slot_buffer),
    .slot_cutoff  (slot_cutoff),
    .slot_format  (slot_format),
    .slot_count   (slot_count),
    .slot_first   (slot_first),
    .slot_tag     (slot_tag),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  omb_mt_step #(.WINDOW_TEXELS(WINDOW_TEXELS)) u_step (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .slot_new   (slot_new),
    .slot_ng    (slot_ng),
    .slot_area  (slot_area),
    .slot_lvl   (slot_lvl),
    .slot_e1x   (slot_e1x),
    .slot_e1y   (slot_e1y),
    .slot_e2x   (slot_e2x),
    .slot_e2y   (slot_e2y),
    .slot_bx    (slot_bx),
    .slot_by    (slot_by),
    .slot_absa  (slot_absa),
    .slot_absb  (slot_absb),
    .slot_nega  (slot_nega),
    .slot_negb  (slot_negb),
    .slot_degen (slot_degen),
    .slot_count (slot_count),
    .slot_first (slot_first),
    .out_valid  (mt_valid),
    .out_take   (mt_take),
    .out_m0     (mt_m0),
    .out_xlo    (mt_xlo),
    .out_xhi    (mt_xhi),
    .out_ylo    (mt_ylo),
    .out_yhi    (mt_yhi),
    .out_up     (mt_up),
    .out_empty  (mt_empty),
    .out_slot   (mt_slot),
    .out_pos    (mt_pos)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    omb_lane #(.WINDOW_TEXELS(WINDOW_TEXELS)) u_lane (
      .clk         (clk),
      .rst_n       (rst_q),
      .in_valid    (mt_valid[l]),
      .in_m0       (mt_m0[l]),
      .in_xlo      (mt_xlo[l]),
      .in_xhi      (mt_xhi[l]),
      .in_ylo      (mt_ylo[l]),
      .in_yhi      (mt_yhi[l]),
      .in_up       (mt_up[l]),
      .in_empty    (mt_empty[l]),
      .in_slot     (mt_slot[l]),
      .in_pos      (mt_pos[l]),
      .take        (mt_take[l]),
      .slot_absa   (slot_absa),
      .slot_absb   (slot_absb),
      .slot_nega   (slot_nega),
      .slot_negb   (slot_negb),
      .slot_mul3a  (slot_mul3a),
      .slot_mul5a  (slot_mul5a),
      .slot_mul7a  (slot_mul7a),
      .slot_mul3b  (slot_mul3b),
      .slot_sxy    (slot_sxy),
      .slot_buffer (slot_buffer),
      .slot_cutoff (slot_cutoff),
      .slot_format (slot_format),
      .req         (req[l]),
      .req_wx      (req_wx[l]),
      .req_wy      (req_wy[l]),
      .req_buf     (req_buf[l]),
      .grant       (grant[l]),
      .xsel        (xsel[l]),
      .xdata       (xdata[l]),
      .st_valid    (st_valid[l]),
      .st_slot     (st_slot[l]),
      .st_pos      (st_pos[l]),
      .st_state    (st_state[l])
    );
  end

  omb_bank_arb #(.WINDOW_TEXELS(WINDOW_TEXELS)) u_arb (
    .clk       (clk),
    .rst_n     (rst_q),
    .req       (req),
    .req_wx    (req_wx),
    .req_wy    (req_wy),
    .req_buf   (req_buf),
    .grant     (grant),
    .stall     (stall),
    .bank_en   (rd_en),
    .bank_addr (rd_addr)
  );

  omb_tile_store u_store (
    .clk       (clk),
    .rst_n     (rst_q),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data_q (bank_q),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  omb_xbar #(.WINDOW_TEXELS(WINDOW_TEXELS)) u_xbar (
    .bank_data (bank_q),
    .sel       (xsel),
    .lane_data (xdata)
  );

  omb_packer u_pack (
    .clk         (clk),
    .rst_n       (rst_q),
    .st_valid    (st_valid),
    .st_slot     (st_slot),
    .st_pos      (st_pos),
    .st_state    (st_state),
    .slot_busy   (slot_busy),
    .slot_format (slot_format),
    .slot_count  (slot_count),
    .slot_tag    (slot_tag),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_word    (res_word),
    .slot_free   (slot_free)
  );

endmodule

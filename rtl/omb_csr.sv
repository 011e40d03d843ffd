// Register bridge from reg_clk and the core registers and counters.
module omb_csr
  import omb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,             // core reset, synchronized to clk
  input  logic         core_rst_n,        // core reset pin
  input  logic         reg_clk,
  input  logic         reg_rst_n,         // register reset pin
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic [7:0]   cutoff,
  output logic         format,

  input  logic         triangle_accepted,
  input  logic         word_left,
  input  logic [6:0]   word_count,
  input  logic         tile_loaded,
  input  logic         frame_error,
  input  logic [7:0]   conflict,

  input  logic [1:0]   buffer0_state,
  input  logic [1:0]   buffer1_state,
  input  logic         fill_target,
  input  logic         idle
);

  // REGISTER DOMAIN RESETS
  logic reg_reset_n;
  logic reg_core_reset_n;
  logic bridge_reset_n;

  omb_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  omb_reset_sync u_core_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_core_reset_n)
  );

  assign bridge_reset_n = reg_reset_n & reg_core_reset_n;

  // BRIDGE
  // A request is raised only while the answer is seen low, so neither side's reset can
  // leave a stale answer that would acknowledge a new access.
  logic        request;
  logic        acknowledge;
  logic        answer;
  logic        answer_synced;
  logic        answer_seen;
  logic        start;
  logic        finish;
  logic        payload_we;
  logic [5:0]  payload_addr;
  logic [31:0] payload_wdata;
  logic [31:0] core_rdata;

  omb_sync u_answer_sync (
    .clk      (reg_clk),
    .data_in  (answer),
    .data_out (answer_synced)
  );

  // The answer is masked while the core is in reset, so the bridge restarts from a cleared answer.
  assign answer_seen = answer_synced & reg_core_reset_n;
  assign start = csr_req & ~request & ~acknowledge & ~answer_seen;
  assign finish = request & answer_seen;

  always_ff @(posedge reg_clk) begin
    if (!bridge_reset_n) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= start | (request & ~answer_seen);
      acknowledge <= finish;
    end
  end

  logic payload_clk;
  logic rdata_clk;

  omb_clock_gate u_payload_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  omb_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_we <= csr_we;
    payload_addr <= csr_addr[7:2];
    payload_wdata <= csr_wdata;
  end

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= core_rdata;
  end

  assign csr_ack = acknowledge & reg_reset_n & reg_core_reset_n;

  // CORE HANDSHAKE
  // The answer follows the synchronized request one cycle later, so its rising edge marks
  // the single cycle in which the core performs the access.
  logic request_seen;
  logic perform;

  omb_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign perform = request_seen & ~answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= request_seen;
    end
  end

  // REGISTERS
  logic [31:0] triangles;
  logic [31:0] microtriangles;
  logic [31:0] words;
  logic [31:0] tiles;
  logic [31:0] conflict_stalls;
  logic [31:0] frame_errors;
  logic [3:0]  conflict_count;

  function automatic logic write_to(input logic [5:0] address);
    return perform & payload_we & (payload_addr == address);
  endfunction

  always_comb begin
    conflict_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      conflict_count = conflict_count + 4'(conflict[i]);
    end
  end

  // EVENTS
  // Port-driven events are registered before they are counted, so the counters do not sit on
  // the input budget of the triangle and texture ports. Each count lands one cycle later.
  logic triangle_event;
  logic tile_event;
  logic frame_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triangle_event <= 1'b0;
      tile_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      triangle_event <= triangle_accepted;
      tile_event <= tile_loaded;
      frame_event <= frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cutoff <= CUTOFF_RESET;
      format <= 1'b0;
      triangles <= '0;
      microtriangles <= '0;
      words <= '0;
      tiles <= '0;
      conflict_stalls <= '0;
      frame_errors <= '0;
    end else begin
      if (write_to(REG_CUTOFF)) begin
        cutoff <= payload_wdata[7:0];
      end
      if (write_to(REG_FORMAT)) begin
        format <= payload_wdata[0];
      end
      triangles <= write_to(REG_TRIANGLES) ? payload_wdata : triangles + 32'(triangle_event);
      microtriangles <= write_to(REG_MICROTRIANGLES) ? payload_wdata : microtriangles + (word_left ? 32'(word_count) : 32'd0);
      words <= write_to(REG_WORDS) ? payload_wdata : words + 32'(word_left);
      tiles <= write_to(REG_TILES) ? payload_wdata : tiles + 32'(tile_event);
      conflict_stalls <= write_to(REG_CONFLICT_STALLS) ? payload_wdata : conflict_stalls + 32'(conflict_count);
      frame_errors <= write_to(REG_FRAME_ERRORS) ? payload_wdata : frame_errors + 32'(frame_event);
    end
  end

  // READ DATA
  // The read data is loaded with the access and held while the answer is up.
  logic [31:0] read_value;
  logic        core_rdata_clk;

  always_comb begin
    case (payload_addr)
      REG_CUTOFF:          read_value = {24'd0, cutoff};
      REG_FORMAT:          read_value = {31'd0, format};
      REG_STATUS:          read_value = {26'd0, idle, fill_target, buffer1_state, buffer0_state};
      REG_IDENT:           read_value = IDENT_VALUE;
      REG_TRIANGLES:       read_value = triangles;
      REG_MICROTRIANGLES:  read_value = microtriangles;
      REG_WORDS:           read_value = words;
      REG_TILES:           read_value = tiles;
      REG_CONFLICT_STALLS: read_value = conflict_stalls;
      REG_FRAME_ERRORS:    read_value = frame_errors;
      default:             read_value = 32'd0;
    endcase
  end

  omb_clock_gate u_core_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= payload_we ? 32'd0 : read_value;
  end

endmodule

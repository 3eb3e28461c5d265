// Bank data path

module l2c_bank_data
  import l2c_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // stage 2 result
  input  data_request_t request,

  // line to be written by a fill
  input  logic [255:0] inbound_line,
  input  logic [1:0] inject_data,
  output logic in_free,

  // data macros, word k of a line in macro k
  output logic [3:0] data_cs,
  output logic [3:0] data_we,
  output logic [3:0][7:0] data_addr,
  output logic [3:0][63:0] data_wdata,
  input  logic [3:0][63:0] data_rdata,

  // check bit macro, word k in bits [8k+7:8k]
  output logic check_cs,
  output logic check_we,
  output logic [7:0] check_addr,
  output logic [31:0] check_wdata,
  input  logic [31:0] check_rdata,

  // stage 4 line after correction
  output line_meta_t line_meta,
  output logic [255:0] line_data,
  output logic line_corrected,
  output logic line_uncorrectable
);

  // write data beside the inbound line
  logic [31:0] check_q;
  logic [31:0] check_d;
  logic [1:0] inject_data_q;
  logic [1:0] injected_bits_q;

  // stages 3 and 4
  line_meta_t stage3_meta_q;
  line_meta_t stage4_meta_q;
  logic stage3_fill_q;
  logic in_free_q;

  // read words at the macro pins
  logic read_clk;
  logic [3:0][63:0] read_word_q;
  logic [31:0] read_check_q;
  logic [3:0] word_corrected;
  logic [3:0] word_uncorrectable;

  // Encode the inbound line every cycle. It is stable from the last beat until
  // in_free, so the value in these registers at the write edge is the fill's own.
  for (genvar word = 0; word < 4; word++) begin : g_encode
    l2c_ecc_encode u_encode (
      .data  (inbound_line[64 * word +: 64]),
      .check (check_d[8 * word +: 8])
    );
  end

  // register the injection setting
  // Bit 1 makes a double error on its own, so it flips data bit 0 as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_data_q <= 2'b00;
    end else begin
      inject_data_q[0] <= inject_data[0] | inject_data[1];
      inject_data_q[1] <= inject_data[1];
    end
  end

  // Give the check bits and data bits 0 and 1 registers of their own, so that an
  // injected flip follows the encoder and all write data comes from a flop.
  always_ff @(posedge clk) begin
    check_q <= check_d;
    injected_bits_q <= inbound_line[1:0] ^ inject_data_q;
  end

  // Drive the address from the stage 2 compare and the enables from the stage 2
  // decode, with no register in between, so that the access happens at the end of
  // stage 2 and the read words are at the pins in stage 3. This fits because the
  // macros' address setup is negative at the slow corner.
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      data_cs[word] = request.access;
      data_we[word] = request.write;
      data_addr[word] = {request.set, request.way};
      data_wdata[word] = inbound_line[64 * word +: 64];
    end
    data_wdata[0][1:0] = injected_bits_q;
  end

  assign check_cs = request.access;
  assign check_we = request.write;
  assign check_addr = {request.set, request.way};
  assign check_wdata = check_q;

  // carry the line record to stage 4
  // Stage 3 holds the victim way's tag, and the line's own tag is chosen from it
  // one stage later to keep the victim choice out of this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_meta_q <= '0;
      stage4_meta_q <= '0;
      stage3_fill_q <= 1'b0;
      in_free_q <= 1'b0;
    end else begin
      stage3_meta_q.line <= request.line;
      stage3_meta_q.victim <= request.victim;
      stage3_meta_q.tag_error <= request.tag_error;
      stage3_meta_q.txn <= request.txn;
      stage3_meta_q.set <= request.set;
      stage3_meta_q.op_tag <= request.op_tag;
      stage3_meta_q.line_tag <= request.victim_tag;
      stage4_meta_q <= stage3_meta_q;
      stage4_meta_q.line_tag <= stage3_meta_q.victim ? stage3_meta_q.line_tag : stage3_meta_q.op_tag;
      stage3_fill_q <= request.fill;
      in_free_q <= stage3_fill_q;
    end
  end

  assign in_free = in_free_q;

  // capture the read words at the pins
  l2c_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage3_meta_q.line),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= data_rdata;
    read_check_q <= check_rdata;
  end

  // correct each word in stage 4
  for (genvar word = 0; word < 4; word++) begin : g_decode
    l2c_ecc_decode u_decode (
      .data           (read_word_q[word]),
      .check          (read_check_q[8 * word +: 8]),
      .corrected_data (line_data[64 * word +: 64]),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  assign line_meta = stage4_meta_q;
  assign line_uncorrectable = word_uncorrectable != 4'd0;
  assign line_corrected = (word_corrected != 4'd0) & ~line_uncorrectable;

endmodule

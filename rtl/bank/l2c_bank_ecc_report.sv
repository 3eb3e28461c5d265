// ECC event report

module l2c_bank_ecc_report
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic line_valid,
  input  logic tag_error,
  input  logic [5:0] set,
  input  logic [19:0] op_tag,
  input  logic [19:0] line_tag,
  input  logic line_corrected,
  input  logic line_uncorrectable,
  output logic ecc_valid,
  output logic [1:0] ecc_kind,
  output logic [25:0] ecc_line
);

  logic line_valid_q;
  logic tag_error_q;
  logic [5:0] set_q;
  logic [19:0] op_tag_q;
  logic [19:0] line_tag_q;
  logic line_corrected_q;
  logic line_uncorrectable_q;
  logic data_event;
  logic ecc_valid_q;
  logic [1:0] ecc_kind_q;
  logic [25:0] ecc_line_q;
  logic event_clk;

  // Register the decoder flags before the event is chosen, because the syndrome
  // of four words leaves no time for the enable of the event register. Events
  // are reported one cycle after the line is pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      tag_error_q <= 1'b0;
      line_corrected_q <= 1'b0;
      line_uncorrectable_q <= 1'b0;
    end else begin
      line_valid_q <= line_valid;
      tag_error_q <= tag_error;
      line_corrected_q <= line_corrected;
      line_uncorrectable_q <= line_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    set_q <= set;
    op_tag_q <= op_tag;
    line_tag_q <= line_tag;
  end

  // An op reports one event, and a data error wins over a tag parity error.
  assign data_event = line_valid_q & (line_corrected_q | line_uncorrectable_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_valid_q <= 1'b0;
    end else begin
      ecc_valid_q <= data_event | tag_error_q;
    end
  end

  // gate the event fields
  l2c_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (data_event | tag_error_q),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_kind_q <= 2'd0;
      ecc_line_q <= 26'd0;
    end else begin
      if (data_event) begin
        ecc_kind_q <= line_uncorrectable_q ? ECC_UNCORRECTABLE : ECC_CORRECTED;
        ecc_line_q <= {line_tag_q, set_q};
      end else if (tag_error_q) begin
        ecc_kind_q <= ECC_TAG_PARITY;
        ecc_line_q <= {op_tag_q, set_q};
      end
    end
  end

  assign ecc_valid = ecc_valid_q;
  assign ecc_kind = ecc_kind_q;
  assign ecc_line = ecc_line_q;

endmodule

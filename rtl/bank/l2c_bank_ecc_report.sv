// ECC event report

module l2c_bank_ecc_report
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

  logic data_event;
  logic ecc_valid_q;
  logic [1:0] ecc_kind_q;
  logic [25:0] ecc_line_q;

  // An op reports one event, and a data error wins over a tag parity error.
  assign data_event = line_valid & (line_corrected | line_uncorrectable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_valid_q <= 1'b0;
      ecc_kind_q <= 2'd0;
      ecc_line_q <= 26'd0;
    end else begin
      ecc_valid_q <= data_event | tag_error;
      if (data_event) begin
        ecc_kind_q <= line_uncorrectable ? ECC_UNCORRECTABLE : ECC_CORRECTED;
        ecc_line_q <= {line_tag, set};
      end else if (tag_error) begin
        ecc_kind_q <= ECC_TAG_PARITY;
        ecc_line_q <= {op_tag, set};
      end
    end
  end

  assign ecc_valid = ecc_valid_q;
  assign ecc_kind = ecc_kind_q;
  assign ecc_line = ecc_line_q;

endmodule

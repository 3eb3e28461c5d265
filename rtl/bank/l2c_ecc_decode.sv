// SEC-DED (72,64) decoder

module l2c_ecc_decode
  import l2c_bank_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0] check,
  output logic [63:0] corrected_data,
  output logic corrected,
  output logic uncorrectable
);

  logic [7:0] expected;
  logic [7:0] syndrome;
  logic [63:0] flip;
  logic check_bit_error;

  l2c_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // locate a single data bit
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip[index] = syndrome == ecc_column(6'(index));
    end
  end

  assign corrected_data = data ^ flip;

  // single error in the check bits leaves the data intact
  assign check_bit_error = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);

  // classify
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule

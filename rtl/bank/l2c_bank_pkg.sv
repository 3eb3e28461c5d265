// Bank types and code tables

package l2c_bank_pkg;

  // op as it enters the bank
  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] txn;
    logic [5:0] set;
    logic [19:0] tag;
    logic [1:0] way;
    logic [2:0] state;
  } bank_op_t;

  // stage 2 result handed to the data path
  typedef struct packed {
    logic access;
    logic write;
    logic [5:0] set;
    logic [1:0] way;
    logic fill;
    logic line;
    logic victim;
    logic tag_error;
    logic [3:0] txn;
    logic [19:0] op_tag;
    logic [19:0] victim_tag;
  } data_request_t;

  // line and event record of stages 3 and 4
  typedef struct packed {
    logic line;
    logic victim;
    logic tag_error;
    logic [3:0] txn;
    logic [5:0] set;
    logic [19:0] op_tag;
    logic [19:0] line_tag;
  } line_meta_t;

  // Tag entry: tag [19:0], state [22:20], parity [23], bits [31:24] zero.
  // Parity makes the XOR of bits [23:0] zero, so an all-zero entry is a valid I.
  function automatic logic [31:0] tag_entry(logic [19:0] tag, logic [2:0] state, logic invert_parity);
    logic parity;
    parity = ^{state, tag} ^ invert_parity;
    return {8'd0, parity, state, tag};
  endfunction

  // Hsiao (72,64) rows: data bit i has column {ECC_ROWS[7][i], ..., ECC_ROWS[0][i]}.
  // Columns 0 to 55 are the weight-3 codes in rising order, 56 to 63 the rotations of 8'h1f.
  parameter logic [7:0][63:0] ECC_ROWS = {
    64'hf8fffff800000000,
    64'h7cfc0007fff00000,
    64'h3e83e007c00ffc00,
    64'h1f421e043c0f03f0,
    64'h8f2111c22388e38e,
    64'hc710893112649a6d,
    64'he30844a88952555b,
    64'hf104225844b12cb7
  };

  function automatic logic [7:0] ecc_column(logic [5:0] index);
    logic [7:0] column;
    for (int row = 0; row < 8; row++) begin
      column[row] = ECC_ROWS[row][index];
    end
    return column;
  endfunction

endpackage

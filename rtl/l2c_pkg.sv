// Tapaculo-L2C package

package l2c_pkg;

  // transfer width of the internal links
  // Use 128, because at 256 the links overfilled the top's band.
  parameter int TRANSFER_WIDTH = 128;
  parameter int LINE_BITS = 256;
  parameter int BEATS = LINE_BITS / TRANSFER_WIDTH;

  // address fields
  parameter int LINE_ADDR_BITS = 27;
  parameter int BANK_LINE_BITS = 26;
  parameter int TAG_BITS = 20;
  parameter int SET_BITS = 6;
  parameter int SETS = 64;
  parameter int WAYS = 4;

  // request link
  parameter int REQ_BITS = 40;
  parameter int ID_BITS = 12;

  // transaction and queue sizes
  parameter int TXN_BITS = 4;
  parameter int FETCH_ENTRIES = 8;
  parameter int LINE_BUFFERS = 4;

  // write-line buffers of a cluster port, one write-line credit each
  // Use two, because four took half of a port's area and overflowed the band's routing.
  parameter int WRITE_BUFFERS = 2;
  parameter int WRITE_BUFFER_BITS = 1;

  // outbound queue of a bank, in lines
  parameter int OUT_DEPTH = 8;

  typedef enum logic [2:0] {
    STATE_I = 3'd0,
    STATE_S = 3'd1,
    STATE_E = 3'd2,
    STATE_O = 3'd3,
    STATE_M = 3'd4
  } line_state_e;

  typedef enum logic [2:0] {
    OP_LOOKUP_READ = 3'd0,
    OP_LOOKUP_WRITE = 3'd1,
    OP_SNOOP_READ = 3'd2,
    OP_SNOOP_INVAL = 3'd3,
    OP_FILL = 3'd4
  } bank_op_e;

  typedef enum logic [1:0] {
    ECC_CORRECTED = 2'd0,
    ECC_UNCORRECTABLE = 2'd1,
    ECC_TAG_PARITY = 2'd2
  } ecc_kind_e;

endpackage

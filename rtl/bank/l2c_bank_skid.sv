// Bank input skid buffer

module l2c_bank_skid
  import l2c_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // bank input port
  input  logic port_valid,
  input  bank_op_t port_op,

  // stage 0 takes an op at the coming edge
  input  logic advance,

  // op entering stage 0
  output logic enter_valid,
  output bank_op_t enter_op,

  // occupancy
  output logic [1:0] count
);

  logic [1:0] count_q;
  logic [1:0] count_copy_q;
  logic [1:0] count_next;
  bank_op_t head_q;
  bank_op_t tail_q;
  logic stored;
  logic push;
  logic pop;
  logic head_load;
  logic tail_load;
  logic tail_clk;
  bank_op_t head_d;

  assign stored = count_q != 2'd0;

  // the oldest op enters first, so the port goes straight through only when empty
  assign enter_valid = advance & (stored | port_valid);
  assign enter_op = stored ? head_q : port_op;

  assign pop = advance & stored;
  assign push = port_valid & ~(advance & ~stored);
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // Give the ready lookahead its own copy of the count, so that its path does
  // not wait behind the buffer tree of the head and port selects.
  assign count = count_copy_q;

  // Refill head and tail whether or not an op arrives, because the count alone
  // marks them valid. This keeps op_valid off the register enables.
  assign head_load = (count_q == 2'd0) | pop;
  assign head_d = (count_q == 2'd2) ? tail_q : port_op;
  assign tail_load = ((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      count_copy_q <= 2'd0;
    end else begin
      count_q <= count_next;
      count_copy_q <= count_next;
    end
  end

  // The head loads in every cycle that the buffer is empty, so it stays on the
  // free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      if (head_load) begin
        head_q <= head_d;
      end
    end
  end

  // gate the tail entry
  l2c_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else begin
      if (tail_load) begin
        tail_q <= port_op;
      end
    end
  end

endmodule

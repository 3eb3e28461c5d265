// Copy of a bank's outbound queue

module l2c_line_copy #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  // a line announced by the bank's answer
  input  logic push,
  input  logic push_local,
  input  logic [11:0] push_id,

  // the head line has left the bank
  input  logic pop,

  output logic head_local,
  output logic [11:0] head_id
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] local_q;
  logic [11:0] id_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;

  // The pointers wrap on their own, so DEPTH is a power of two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      local_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      end
      if (push) begin
        local_q[write_pointer_q] <= push_local;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      id_q[write_pointer_q] <= push_id;
    end
  end

  assign head_local = local_q[read_pointer_q];
  assign head_id = id_q[read_pointer_q];

endmodule

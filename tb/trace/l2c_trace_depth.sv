// Queue depth monitors for traces

module l2c_trace_outbound_depth #(
  parameter int DEPTH = 8
) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic pop,
  input logic [$clog2(DEPTH + 1)-1:0] count_q
);

  int most = 0;
  int full_pushes = 0;

  // count lines in the queue, and pushes that meet a full one
  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (int'(count_q) > most)
        most = int'(count_q);
      if (push === 1'b1 && int'(count_q) == DEPTH)
        full_pushes++;
    end

  final
    $display("depth: %m holds %0d of %0d lines at most, %0d pushes into a full queue", most, DEPTH,
             full_pushes);

endmodule

module l2c_trace_copy_depth #(
  parameter int DEPTH = 16
) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic [$clog2(DEPTH)-1:0] write_pointer_q,
  input logic [$clog2(DEPTH)-1:0] read_pointer_q
);

  int most = 0;
  int deep_pushes = 0;

  // The copy has no count, so its lines are the distance between the pointers.
  always @(posedge clk)
    if (rst_n === 1'b1) begin
      int lines;
      lines = int'(write_pointer_q - read_pointer_q);
      if (lines > most)
        most = lines;
      if (push === 1'b1 && lines >= 8)
        deep_pushes++;
    end

  final
    $display("depth: %m holds %0d lines at most, %0d pushes onto 8 or more", most, deep_pushes);

endmodule

bind l2c_bank_outbound l2c_trace_outbound_depth #(.DEPTH (DEPTH)) u_depth (.*);
bind l2c_line_copy l2c_trace_copy_depth #(.DEPTH (DEPTH)) u_depth (.*);

// Bank ready

module l2c_bank_ready #(
  parameter int OUT_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic sweep_active,

  // skid buffer occupancy after the coming edge
  input  logic [1:0] skid_count_next,

  // snoops that could take the tag port at the next three edges
  input  logic snoop_in_stage1,
  input  logic snoop_in_stage0,
  input  logic snoop_entering,

  // lines that may still need an outbound entry
  input  logic line_accept,
  input  logic line_resolved_free,
  input  logic line_pop,

  output logic ready
);

  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 4) + 1;

  logic ready_q;
  logic ready_previous_q;
  logic [COUNT_BITS-1:0] lines_q;
  logic [COUNT_BITS-1:0] lines_d;
  logic [COUNT_BITS-1:0] lines_worst;
  logic line_room;
  logic [2:0] backlog_first;
  logic [2:0] backlog_second;
  logic [2:0] backlog_third;
  logic skid_room;
  logic ready_d;

  function automatic logic [2:0] backlog(logic [2:0] count, logic arrival, logic hold);
    logic [2:0] total;
    total = count + {2'd0, arrival};
    if (total != 3'd0 && !hold) begin
      total = total - 3'd1;
    end
    return total;
  endfunction

  // count lines from acceptance until their outbound entry is freed
  assign lines_d = lines_q + COUNT_BITS'(line_accept) - COUNT_BITS'(line_resolved_free) - COUNT_BITS'(line_pop);

  // Two ops can still arrive after ready falls, and a third if it stays high.
  // Each is counted as a line, and the queue is assumed not to drain.
  assign lines_worst = lines_d + COUNT_BITS'(ready_previous_q) + COUNT_BITS'(ready_q) + COUNT_BITS'(1);
  assign line_room = lines_worst <= COUNT_BITS'(OUT_DEPTH);

  // Step the skid buffer over the next three edges, taking a tag-write hold at
  // every edge where a snoop now in the pipeline could cause one.
  assign backlog_first = backlog({1'b0, skid_count_next}, ready_previous_q, snoop_in_stage1);
  assign backlog_second = backlog(backlog_first, ready_q, snoop_in_stage0);
  assign backlog_third = backlog(backlog_second, 1'b1, snoop_entering);
  assign skid_room = (backlog_first <= 3'd2) & (backlog_second <= 3'd2) & (backlog_third <= 3'd2);

  assign ready_d = ~sweep_active & line_room & skid_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_q <= '0;
      ready_q <= 1'b0;
      ready_previous_q <= 1'b0;
    end else begin
      lines_q <= lines_d;
      ready_q <= ready_d;
      ready_previous_q <= ready_q;
    end
  end

  assign ready = ready_q;

endmodule

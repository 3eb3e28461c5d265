// Bank ready

module l2c_bank_ready #(
  parameter int OUT_DEPTH = l2c_pkg::OUT_DEPTH
) (
  input  logic clk,
  input  logic rst_n,

  input  logic sweep_active,

  // skid buffer occupancy and a tag-write hold at the coming edge
  input  logic [1:0] skid_count,
  input  logic hold,

  // snoops that could take the tag port at the next three edges
  input  logic snoop_in_stage2,
  input  logic snoop_in_stage1,
  input  logic snoop_in_stage0,

  // outbound entries
  input  logic line_arrival,
  input  logic line_resolved_free,
  input  logic line_pop,

  output logic ready,
  output logic line_ready
);

  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);

  logic ready_q;
  logic [1:0] ready_history_q;
  logic [2:0] backlog_now;
  logic [2:0] backlog_first;
  logic [2:0] backlog_second;
  logic [2:0] backlog_third;
  logic skid_room;
  logic ready_d;

  logic line_ready_q;
  logic [2:0] line_ready_history_q;
  logic line_arrival_q;
  logic line_pop_q;
  logic grant_unused;
  logic [COUNT_BITS-1:0] reserved_q;
  logic [COUNT_BITS-1:0] reserved_kept;
  logic line_ready_d;

  function automatic logic [2:0] backlog(logic [2:0] count, logic arrival, logic held);
    logic [2:0] total;
    total = count + {2'd0, arrival};
    if (total != 3'd0 && !held) begin
      total = total - 3'd1;
    end
    return total;
  endfunction

  // Step the skid buffer over the next four edges, taking a tag-write hold at
  // every edge where a snoop now in stages 0 to 2 could cause one. An op is
  // assumed at the port whenever ready allowed it, so that op_valid stays out
  // of this path.
  assign backlog_now = backlog({1'b0, skid_count}, ready_history_q[1], hold);
  assign backlog_first = backlog(backlog_now, ready_history_q[0], snoop_in_stage2);
  assign backlog_second = backlog(backlog_first, ready_q, snoop_in_stage1);
  assign backlog_third = backlog(backlog_second, 1'b1, snoop_in_stage0);
  assign skid_room = (backlog_now <= 3'd2) & (backlog_first <= 3'd2) & (backlog_second <= 3'd2)
                     & (backlog_third <= 3'd2);

  assign ready_d = ~sweep_active & skid_room;

  // An outbound entry is reserved for every cycle that line_ready grants, three
  // cycles before the op can arrive. The entry is released when the slot passes
  // without a line op, when the compare finds no line, or after the line leaves.
  // Every release comes from a register, so the compare and out_ready stay out of
  // this path, and each release is one cycle later than it could be.
  assign grant_unused = line_ready_history_q[2] & ~line_arrival_q;
  assign reserved_kept = reserved_q - COUNT_BITS'(grant_unused) - COUNT_BITS'(line_resolved_free)
                         - COUNT_BITS'(line_pop_q);
  assign line_ready_d = ~sweep_active & (reserved_kept < COUNT_BITS'(OUT_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_history_q <= 2'd0;
      line_ready_q <= 1'b0;
      line_ready_history_q <= 3'd0;
      line_arrival_q <= 1'b0;
      line_pop_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      ready_q <= ready_d;
      ready_history_q <= {ready_history_q[0], ready_q};
      line_ready_q <= line_ready_d;
      line_ready_history_q <= {line_ready_history_q[1:0], line_ready_q};
      line_arrival_q <= line_arrival;
      line_pop_q <= line_pop;
      reserved_q <= reserved_kept + COUNT_BITS'(line_ready_d);
    end
  end

  assign ready = ready_q;
  assign line_ready = line_ready_q;

endmodule

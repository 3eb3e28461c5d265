// Copy of a bank's outbound queue

module l2c_line_copy #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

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

  // Each entry loads on a gated clock of its own, which Verilator reports as drivers with
  // different clocking. That costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [DEPTH-1:0] local_q;
  logic [DEPTH-1:0][11:0] id_q;
  // verilator lint_on MULTIDRIVEN
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;

  // The pointers wrap on their own, so DEPTH is a power of two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      end
    end
  end

  // Gate each entry while the write pointer rests on it. The push comes from the bank's
  // answer, too late for the gate, so it stays the load condition inside.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic selected;

    assign selected = write_pointer_q == POINTER_BITS'(entry);

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        local_q[entry] <= 1'b0;
      end else if (push & selected) begin
        local_q[entry] <= push_local;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (push & selected) begin
        id_q[entry] <= push_id;
      end
    end
  end

  assign head_local = local_q[read_pointer_q];
  assign head_id = id_q[read_pointer_q];

endmodule

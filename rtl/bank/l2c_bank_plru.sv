// Pseudo-LRU replacement state

module l2c_bank_plru (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // read in stage 1, registered for stage 2
  input  logic [5:0] read_set,
  output logic [2:0] read_bits,

  // update from the stage 3 registers
  input  logic update_valid,
  input  logic [5:0] update_set,
  input  logic [1:0] update_way,

  // FILL in stage 2, whose update follows in the next cycle
  input  logic fill_valid,
  input  logic [5:0] fill_set,
  input  logic [1:0] fill_way
);

  // Bit 0 points to the pair that is replaced next (1 = ways 2 and 3),
  // bit 1 to the way within ways 0 and 1, bit 2 to the way within ways 2 and 3.
  // Each set is written on the gated clock of its range, which Verilator reports
  // as drivers with different clocking. That costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [2:0] bits_q [64];
  // verilator lint_on MULTIDRIVEN
  logic [2:0] read_q;
  logic [2:0] read_next;

  function automatic logic [2:0] point_away(logic [2:0] bits, logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  // gate each eighth of the sets
  for (genvar index = 0; index < 8; index++) begin : g_range
    logic range_clk;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_valid & (update_set[5:3] == 3'(index))),
      .test_enable (scan_en),
      .gclk        (range_clk)
    );

    // point away from the way just used
    for (genvar set = 8 * index; set < 8 * index + 8; set++) begin : g_set
      always_ff @(posedge range_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits_q[set] <= 3'd0;
        end else if (update_valid && update_set == 6'(set)) begin
          bits_q[set][0] <= ~update_way[1];
          if (update_way[1]) begin
            bits_q[set][2] <= ~update_way[0];
          end else begin
            bits_q[set][1] <= ~update_way[0];
          end
        end
      end
    end
  end

  // apply the updates still in the pipeline
  // A FILL releases its set when it is sent, so the next op of the set can read
  // the bits while the FILL is in stage 2 or 3, before its update is written.
  always_comb begin
    read_next = bits_q[read_set];
    if (update_valid && update_set == read_set) begin
      read_next = point_away(read_next, update_way);
    end
    if (fill_valid && fill_set == read_set) begin
      read_next = point_away(read_next, fill_way);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 3'd0;
    end else begin
      read_q <= read_next;
    end
  end

  assign read_bits = read_q;

endmodule

// Pseudo-LRU replacement state

module l2c_bank_plru (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // read in stage 1, registered for stage 2
  input  logic [5:0] read_set,
  output logic [2:0] read_bits,

  // update at the end of stage 2
  input  logic update_valid,
  input  logic [5:0] update_set,
  input  logic [1:0] update_way
);

  // Bit 0 points to the pair that is replaced next (1 = ways 2 and 3),
  // bit 1 to the way within ways 0 and 1, bit 2 to the way within ways 2 and 3.
  // Each set is written on the gated clock of its range, which Verilator reports
  // as drivers with different clocking. That costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [2:0] bits_q [64];
  // verilator lint_on MULTIDRIVEN
  logic [2:0] read_q;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 3'd0;
    end else begin
      read_q <= bits_q[read_set];
    end
  end

  assign read_bits = read_q;

endmodule

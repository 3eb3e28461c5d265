// Pseudo-LRU replacement state

module l2c_bank_plru (
  input  logic clk,
  input  logic rst_n,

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
  logic [2:0] bits_q [64];
  logic [2:0] read_q;

  // point away from the way just used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < 64; set++) begin
        bits_q[set] <= 3'd0;
      end
    end else if (update_valid) begin
      bits_q[update_set][0] <= ~update_way[1];
      if (update_way[1]) begin
        bits_q[update_set][2] <= ~update_way[0];
      end else begin
        bits_q[update_set][1] <= ~update_way[0];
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

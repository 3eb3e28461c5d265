// Tag initialisation sweep

module l2c_bank_tag_init (
  input  logic clk,
  input  logic rst_n,
  output logic sweep_active,
  output logic [5:0] sweep_set,
  output logic init_done
);

  logic active_q;
  logic [5:0] set_q;
  logic done_q;

  // write one set a cycle from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b1;
      set_q <= 6'd0;
    end else if (active_q) begin
      set_q <= set_q + 6'd1;
      if (set_q == 6'd63) begin
        active_q <= 1'b0;
      end
    end
  end

  // The tag macros take the last write at the edge that raises init_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= ~active_q;
    end
  end

  assign sweep_active = active_q;
  assign sweep_set = set_q;
  assign init_done = done_q;

endmodule

// Two-flop synchronizer

module l2c_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= d;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign q = sync_stage2_q;

endmodule

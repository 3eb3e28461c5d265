// Victim way choice

module l2c_bank_victim (
  input  logic [3:0] way_valid,
  input  logic [3:0] way_enable,
  input  logic [2:0] plru_bits,
  output logic [1:0] victim_way,
  output logic victim_free,
  output logic [1:0] plru_way
);

  logic [3:0] enabled;
  logic [3:0] free;
  logic [1:0] free_way;
  logic left_allowed;
  logic right_allowed;
  logic go_right;

  // fall back to way 0 when every way is disabled
  assign enabled = (way_enable == 4'd0) ? 4'b0001 : way_enable;

  // take the lowest enabled way that holds nothing
  assign free = enabled & ~way_valid;

  always_comb begin
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // otherwise walk the tree, stepping over disabled ways
  assign left_allowed = enabled[0] | enabled[1];
  assign right_allowed = enabled[2] | enabled[3];
  assign go_right = ~left_allowed | (plru_bits[0] & right_allowed);

  always_comb begin
    if (go_right) begin
      plru_way = (enabled[3] & (plru_bits[2] | ~enabled[2])) ? 2'd3 : 2'd2;
    end else begin
      plru_way = (enabled[1] & (plru_bits[1] | ~enabled[0])) ? 2'd1 : 2'd0;
    end
  end

  assign victim_free = free != 4'd0;
  assign victim_way = victim_free ? free_way : plru_way;

endmodule

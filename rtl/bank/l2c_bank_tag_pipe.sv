// Bank tag pipeline

module l2c_bank_tag_pipe
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // op entering stage 0
  input  logic enter_valid,
  input  bank_op_t enter_op,
  output logic hold,

  // tag sweep after reset
  input  logic sweep_active,
  input  logic [5:0] sweep_set,

  // configuration
  input  logic [3:0] way_enable,
  input  logic inject_tag_parity,

  // tag macros, ways 2m and 2m+1 in macro m
  output logic [1:0] tag_cs,
  output logic [1:0] tag_we,
  output logic [1:0][5:0] tag_addr,
  output logic [1:0][63:0] tag_wdata,
  output logic [1:0][63:0] tag_wmask,
  input  logic [1:0][63:0] tag_rdata,

  // ready lookahead
  output logic snoop_in_stage0,
  output logic snoop_in_stage1,
  output logic snoop_in_stage2,
  output logic line_resolved_free,

  // stage 2 result for the data path
  output data_request_t request,

  // answer in stage 3
  output logic ans_valid,
  output logic [3:0] ans_txn,
  output logic [25:0] ans_line,
  output logic ans_kill,
  output logic ans_hit,
  output logic [2:0] ans_state,
  output logic [1:0] ans_way,
  output logic ans_victim,
  output logic [19:0] ans_victim_tag,
  output logic ans_data
);

  // stage registers
  logic stage0_valid_q;
  logic stage1_valid_q;
  logic stage2_valid_q;
  bank_op_t stage0_op_q;
  bank_op_t stage1_op_q;
  bank_op_t stage2_op_q;

  // stage 2 data access, decoded in stage 1
  logic stage2_access_q;
  logic stage2_write_q;
  logic stage2_tag_parity_q;

  // tag port registers
  logic [1:0] tag_cs_q;
  logic [1:0] tag_we_q;
  logic [1:0][5:0] tag_addr_q;
  logic [1:0][1:0] tag_half_q;
  logic [31:0] tag_entry_q;
  logic [1:0] tag_cs_d;
  logic [1:0] tag_we_d;
  logic [5:0] tag_set_d;
  logic [1:0] tag_half_d;
  logic [31:0] tag_entry_d;

  // tag words at the macro pins
  logic tag_read_stage1;
  logic tag_word_clk;
  logic [1:0][63:0] tag_word_q;

  // registered configuration
  logic [3:0] way_enable_q;
  logic inject_tag_parity_q;

  // stage 2 compare
  logic [2:0] plru_bits;
  logic [3:0][31:0] way_entry;
  logic [3:0] way_error;
  logic [3:0] way_tag_equal;
  logic [3:0] way_match_parity;
  logic [3:0] way_valid;
  logic [3:0] way_match;
  logic [1:0] hit_way;
  logic [2:0] hit_state;
  logic [1:0] victim_way;
  logic victim_free;
  logic [1:0] plru_way;
  logic any_match;
  logic [2:0] victim_state;
  logic [19:0] victim_tag;
  logic is_lookup;
  logic is_read;
  logic is_snoop_read;
  logic is_snoop_inval;
  logic is_fill;
  logic reads_tags;
  logic hit;
  logic owner;
  logic send_data;
  logic victim_dirty;
  logic line;
  logic state_change;
  logic [2:0] new_state;
  logic [1:0] access_way;
  logic tag_error;
  logic plru_update;
  logic unused_entry_bits;

  // stage 3 tag write and line release
  logic write_pending_q;
  logic [2:0] write_state_q;
  logic line_kind_q;
  logic plru_update_q;

  // answer registers
  logic ans_valid_q;
  logic [3:0] ans_txn_q;
  logic [25:0] ans_line_q;
  logic ans_kill_q;
  logic ans_hit_q;
  logic [2:0] ans_state_q;
  logic [1:0] ans_way_q;
  logic ans_victim_q;
  logic [19:0] ans_victim_tag_q;
  logic ans_data_q;

  // register configuration inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_enable_q <= 4'b1111;
      inject_tag_parity_q <= 1'b0;
    end else begin
      way_enable_q <= way_enable;
      inject_tag_parity_q <= inject_tag_parity;
    end
  end

  // advance stages 0 to 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage0_op_q <= '0;
      stage1_op_q <= '0;
      stage2_op_q <= '0;
    end else begin
      stage0_valid_q <= enter_valid;
      stage1_valid_q <= stage0_valid_q;
      stage2_valid_q <= stage1_valid_q;
      stage0_op_q <= enter_op;
      stage1_op_q <= stage0_op_q;
      stage2_op_q <= stage1_op_q;
    end
  end

  // decode the data access and the tag's parity one stage early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_access_q <= 1'b0;
      stage2_write_q <= 1'b0;
      stage2_tag_parity_q <= 1'b0;
    end else begin
      stage2_access_q <= stage1_valid_q & ((stage1_op_q.kind == OP_LOOKUP_READ) | (stage1_op_q.kind == OP_LOOKUP_WRITE)
                                           | (stage1_op_q.kind == OP_SNOOP_READ) | (stage1_op_q.kind == OP_FILL));
      stage2_write_q <= stage1_valid_q & (stage1_op_q.kind == OP_FILL);
      stage2_tag_parity_q <= ^stage1_op_q.tag;
    end
  end

  // choose the tag port access: sweep, then state change, then the entering op
  // The state change waits in stage 3 registers, so that no compare result
  // reaches the port registers or the skid buffer in the cycle of the compare.
  always_comb begin
    tag_cs_d = 2'b00;
    tag_we_d = 2'b00;
    tag_set_d = enter_op.set;
    tag_half_d = enter_op.way[0] ? 2'b10 : 2'b01;
    tag_entry_d = tag_entry(enter_op.tag, enter_op.state, inject_tag_parity_q);
    if (sweep_active) begin
      tag_cs_d = 2'b11;
      tag_we_d = 2'b11;
      tag_set_d = sweep_set;
      tag_half_d = 2'b11;
      tag_entry_d = 32'd0;
    end else if (write_pending_q) begin
      tag_cs_d = ans_way_q[1] ? 2'b10 : 2'b01;
      tag_we_d = tag_cs_d;
      tag_set_d = ans_line_q[5:0];
      tag_half_d = ans_way_q[0] ? 2'b10 : 2'b01;
      tag_entry_d = tag_entry(ans_line_q[25:6], write_state_q, 1'b0);
    end else if (enter_valid && enter_op.kind == OP_FILL) begin
      tag_cs_d = enter_op.way[1] ? 2'b10 : 2'b01;
      tag_we_d = tag_cs_d;
    end else if (enter_valid) begin
      tag_cs_d = 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_cs_q <= 2'b00;
      tag_we_q <= 2'b00;
      tag_addr_q <= '0;
      tag_half_q <= '0;
      tag_entry_q <= '0;
    end else begin
      tag_cs_q <= tag_cs_d;
      tag_we_q <= tag_we_d;
      tag_addr_q <= {tag_set_d, tag_set_d};
      tag_half_q <= {tag_half_d, tag_half_d};
      tag_entry_q <= tag_entry_d;
    end
  end

  // drive the macros from the port registers
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      tag_cs[macro] = tag_cs_q[macro];
      tag_we[macro] = tag_we_q[macro];
      tag_addr[macro] = tag_addr_q[macro];
      tag_wdata[macro] = {tag_entry_q, tag_entry_q};
      tag_wmask[macro] = {{32{tag_half_q[macro][1]}}, {32{tag_half_q[macro][0]}}};
    end
  end

  // capture the tag words at the pins after each read
  assign tag_read_stage1 = stage1_valid_q & (stage1_op_q.kind != OP_FILL);

  l2c_clock_gate u_tag_word_gate (
    .clk         (clk),
    .enable      (tag_read_stage1),
    .test_enable (scan_en),
    .gclk        (tag_word_clk)
  );

  always_ff @(posedge tag_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_word_q <= '0;
    end else begin
      tag_word_q <= tag_rdata;
    end
  end

  // The update is applied from the stage 3 registers. A FILL in stage 2 or 3
  // is passed on to a read of its set, which can follow one cycle behind it.
  l2c_bank_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_set     (stage1_op_q.set),
    .read_bits    (plru_bits),
    .update_valid (plru_update_q),
    .update_set   (ans_line_q[5:0]),
    .update_way   (ans_way_q),
    .fill_valid   (is_fill),
    .fill_set     (stage2_op_q.set),
    .fill_way     (stage2_op_q.way)
  );

  // Compare the four ways. A way with a parity error counts as I.
  // Where the tags are equal, the stored tag's parity is the op tag's, so a match
  // checks only the state and parity bits against the registered op tag parity.
  // This keeps the 24-bit parity tree off the path to the data address.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_entry[way] = tag_word_q[way / 2][32 * (way % 2) +: 32];
      way_error[way] = ^way_entry[way][23:0];
      way_valid[way] = (way_entry[way][22:20] != STATE_I) & ~way_error[way];
      way_tag_equal[way] = way_entry[way][19:0] == stage2_op_q.tag;
      way_match_parity[way] = ^way_entry[way][23:20] == stage2_tag_parity_q;
      way_match[way] = (way_entry[way][22:20] != STATE_I) & way_match_parity[way] & way_tag_equal[way];
    end
  end

  assign unused_entry_bits = ^{way_entry[0][31:24], way_entry[1][31:24], way_entry[2][31:24], way_entry[3][31:24]};

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_match[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  assign hit_state = way_entry[hit_way][22:20];

  l2c_bank_victim u_victim (
    .way_valid   (way_valid),
    .way_enable  (way_enable_q),
    .plru_bits   (plru_bits),
    .victim_way  (victim_way),
    .victim_free (victim_free),
    .plru_way    (plru_way)
  );

  assign victim_state = way_entry[victim_way][22:20];
  assign victim_tag = way_entry[victim_way][19:0];

  // decode the op in stage 2
  assign is_lookup = stage2_valid_q & ((stage2_op_q.kind == OP_LOOKUP_READ) | (stage2_op_q.kind == OP_LOOKUP_WRITE));
  assign is_read = stage2_valid_q & (stage2_op_q.kind == OP_LOOKUP_READ);
  assign is_snoop_read = stage2_valid_q & (stage2_op_q.kind == OP_SNOOP_READ);
  assign is_snoop_inval = stage2_valid_q & (stage2_op_q.kind == OP_SNOOP_INVAL);
  assign is_fill = stage2_valid_q & (stage2_op_q.kind == OP_FILL);
  assign reads_tags = is_lookup | is_snoop_read | is_snoop_inval;

  // hit, line and state change
  assign any_match = way_match != 4'd0;
  assign hit = reads_tags & any_match;
  assign owner = hit & ((hit_state == STATE_M) | (hit_state == STATE_O));
  assign send_data = (is_read & hit) | (is_snoop_read & owner);
  assign victim_dirty = is_lookup & ~hit & ~victim_free & ((victim_state == STATE_M) | (victim_state == STATE_O));
  assign line = send_data | victim_dirty;
  assign tag_error = reads_tags & (way_error != 4'd0);

  assign state_change = (is_snoop_read & hit & ((hit_state == STATE_M) | (hit_state == STATE_E))) | (is_snoop_inval & hit);
  assign new_state = is_snoop_inval ? STATE_I : ((hit_state == STATE_M) ? STATE_O : STATE_S);

  // The tag write takes the read slot of the op four behind, which waits one cycle.
  assign hold = write_pending_q;

  assign plru_update = (is_read & hit) | is_fill;

  // ready lookahead
  assign snoop_in_stage0 = stage0_valid_q & ((stage0_op_q.kind == OP_SNOOP_READ) | (stage0_op_q.kind == OP_SNOOP_INVAL));
  assign snoop_in_stage1 = stage1_valid_q & ((stage1_op_q.kind == OP_SNOOP_READ) | (stage1_op_q.kind == OP_SNOOP_INVAL));
  assign snoop_in_stage2 = stage2_valid_q & ((stage2_op_q.kind == OP_SNOOP_READ) | (stage2_op_q.kind == OP_SNOOP_INVAL));
  assign line_resolved_free = line_kind_q & ~ans_data_q & ~ans_victim_q;

  // register the state change and the line release for stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_state_q <= STATE_I;
      line_kind_q <= 1'b0;
      plru_update_q <= 1'b0;
    end else begin
      write_pending_q <= state_change;
      write_state_q <= new_state;
      line_kind_q <= is_lookup | is_snoop_read;
      plru_update_q <= plru_update;
    end
  end

  // choose the data way
  // The data macros take this way at the end of stage 2. A miss reads the PLRU
  // way, because a dirty victim exists only when no enabled way is free, and
  // this keeps the free-way search off the path to the address pins.
  assign access_way = stage2_write_q ? stage2_op_q.way : (any_match ? hit_way : plru_way);

  // hand the data access to the data path
  // Every lookup reads its way whether or not a line leaves, so that its macro
  // enables do not wait for the compare. A SNOOP_READ reads only when it hits an
  // owner's line, since most snoops miss and their reads drew half of the data
  // macros' power. Its way already waits for the compare.
  always_comb begin
    request.access = stage2_access_q & ~(is_snoop_read & ~owner);
    request.write = stage2_write_q;
    request.set = stage2_op_q.set;
    request.way = access_way;
    request.fill = is_fill;
    request.line = line;
    request.victim = victim_dirty;
    request.tag_error = tag_error;
    request.txn = stage2_op_q.txn;
    request.op_tag = stage2_op_q.tag;
    request.victim_tag = victim_tag;
  end

  // register the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ans_valid_q <= 1'b0;
      ans_txn_q <= 4'd0;
      ans_line_q <= 26'd0;
      ans_kill_q <= 1'b0;
      ans_hit_q <= 1'b0;
      ans_state_q <= STATE_I;
      ans_way_q <= 2'd0;
      ans_victim_q <= 1'b0;
      ans_victim_tag_q <= 20'd0;
      ans_data_q <= 1'b0;
    end else begin
      ans_valid_q <= stage2_valid_q;
      ans_txn_q <= stage2_op_q.txn;
      ans_line_q <= {stage2_op_q.tag, stage2_op_q.set};
      ans_kill_q <= (is_lookup & hit) | (is_snoop_read & owner);
      ans_hit_q <= hit;
      ans_state_q <= is_fill ? stage2_op_q.state : (hit ? hit_state : STATE_I);
      ans_way_q <= is_fill ? stage2_op_q.way : (hit ? hit_way : (is_lookup ? victim_way : 2'd0));
      ans_victim_q <= victim_dirty;
      ans_victim_tag_q <= victim_tag;
      ans_data_q <= send_data;
    end
  end

  assign ans_valid = ans_valid_q;
  assign ans_txn = ans_txn_q;
  assign ans_line = ans_line_q;
  assign ans_kill = ans_kill_q;
  assign ans_hit = ans_hit_q;
  assign ans_state = ans_state_q;
  assign ans_way = ans_way_q;
  assign ans_victim = ans_victim_q;
  assign ans_victim_tag = ans_victim_tag_q;
  assign ans_data = ans_data_q;

endmodule

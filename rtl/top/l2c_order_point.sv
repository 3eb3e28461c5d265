// Ordering point

module l2c_order_point
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic all_init_done,

  // queue heads, [cluster][pair][rank]
  input  logic [1:0][1:0][1:0] head_valid,
  input  logic [1:0][1:0][1:0] head_write,
  input  logic [1:0][1:0][1:0][25:0] head_line,

  // ops to the banks, [bank]
  output logic [3:0] op_valid,
  output logic [3:0][2:0] op_kind,
  output logic [3:0][3:0] op_txn,
  output logic [3:0][5:0] op_set,
  output logic [3:0][19:0] op_tag,
  output logic [3:0][1:0] op_way,
  output logic [3:0][2:0] op_state,
  input  logic [3:0] bank_ready,
  input  logic [3:0] bank_line_ready,
  input  logic [3:0] in_free,

  // answers of the banks, [bank]
  input  logic [3:0] ans_valid,
  input  logic [3:0][3:0] ans_txn,
  input  logic [3:0] ans_hit,
  input  logic [3:0][2:0] ans_state,
  input  logic [3:0][1:0] ans_way,
  input  logic [3:0] ans_victim,
  input  logic [3:0][19:0] ans_victim_tag,
  input  logic [3:0] ans_data,
  output logic [3:0] ans_fill,

  // cluster ports
  output logic [15:0] deliver,
  output logic [15:0] drop,
  output logic [3:0] cmd_valid,
  output logic [3:0][3:0] cmd_txn,
  input  logic [1:0][15:0] dropped,
  input  logic [3:0] in_done,

  // centre of the crossbar, [cluster]
  input  logic [1:0] intervention_done,
  input  logic [1:0][3:0] intervention_txn,
  input  logic [1:0] intervention_err,
  input  logic [1:0] victim_done,
  input  logic [1:0][3:0] victim_txn,
  input  logic [1:0][3:0] victim_lookup_txn,
  output logic [1:0][26:0] victim_lookup_line,
  output logic [1:0] fill_cmd_valid,
  output logic [1:0][1:0] fill_cmd_buffer,
  output logic [1:0][3:0] fill_cmd_txn,
  output logic [1:0] fill_cmd_pair,
  input  logic [1:0] fill_cmd_ready,

  // memory interface
  output logic [1:0] fetch_valid,
  output logic [1:0][26:0] fetch_line,
  output logic [1:0][3:0] fetch_txn,
  output logic [1:0] fetch_eligible,
  input  logic [3:0] fetch_free_count,
  input  logic [15:0] fill_present,
  input  logic [15:0] fill_error,
  input  logic [15:0][1:0] fill_buffer,
  input  logic [3:0] victim_hold,
  input  logic [3:0][26:0] victim_line
);

  localparam int ENTRIES = 16;
  localparam int LIMIT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int ORDER_DEPTH = 1 << $clog2(OUT_DEPTH + 2);
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  // in-flight table
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] cluster_q;
  logic [ENTRIES-1:0] pair_q;
  logic [ENTRIES-1:0] write_q;
  logic [25:0] line_q [ENTRIES];
  logic [ENTRIES-1:0] holds_set_q;
  logic [ENTRIES-1:0] own_pending_q;
  logic [ENTRIES-1:0] peer_pending_q;
  logic [ENTRIES-1:0] own_hit_q;
  logic [1:0] own_way_q [ENTRIES];
  logic [ENTRIES-1:0] peer_owner_q;
  logic [ENTRIES-1:0] peer_shared_q;
  logic [ENTRIES-1:0] victim_pending_q;
  logic [19:0] victim_tag_q [ENTRIES];
  logic [ENTRIES-1:0] peer_line_pending_q;
  logic [ENTRIES-1:0] has_fetch_q;
  logic [ENTRIES-1:0] got_inbound_q;
  logic [ENTRIES-1:0] line_err_q;
  logic [ENTRIES-1:0] fill_cmd_sent_q;
  logic [ENTRIES-1:0] fill_issued_q;
  logic [ENTRIES-1:0] fill_done_q;

  // entry classes once both answers are in
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] class_hit;
  logic [ENTRIES-1:0] class_intervention;
  logic [ENTRIES-1:0] class_memory;
  logic [ENTRIES-1:0] class_write;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0][1:0] own_bank;
  logic [ENTRIES-1:0][1:0] peer_bank;
  logic [ENTRIES-1:0] fill_match;
  logic [ENTRIES-1:0] deliver_q;
  logic [ENTRIES-1:0] drop_q;

  // inbound line register of each bank
  logic [3:0] inbound_busy_q;
  logic [3:0][3:0] inbound_txn_q;
  logic [3:0] inbound_line_in_q;
  logic [3:0] inbound_fill_issued_q;
  logic [3:0][3:0] inbound_turn_q;
  logic [3:0] in_free_q;
  logic [3:0] inbound_idle;
  logic [3:0] inbound_grant;
  logic [3:0][3:0] inbound_grant_txn;
  logic [ENTRIES-1:0] inbound_request;
  logic [3:0] order_skip;
  logic [3:0] order_grant;
  logic [3:0] order_pop;
  logic [3:0][ENTRIES-1:0] order_head_onehot;
  logic [3:0][ENTRIES-1:0] inbound_grant_onehot;
  logic [ENTRIES-1:0] in_order_q;
  logic [3:0] fill_go;
  logic [3:0][2:0] fill_state;

  // issue
  logic [3:0] ready_q;
  logic [3:0] line_ready_q;
  logic [3:0] bank_any_ok;
  logic [3:0] bank_line_ok;
  logic [3:0] limit_ok;
  logic [3:0] enable_count_q;
  logic issue_enable;
  logic [1:0][1:0] issued_last_q;
  logic [1:0] pair_turn_q;
  logic entry_turn_q;
  logic [1:0][1:0] candidate_valid;
  logic [1:0][1:0] candidate_write;
  logic [1:0][1:0][25:0] candidate_line;
  logic [1:0][1:0] candidate_ok;
  logic [1:0] pair_has;
  logic [1:0] pair_winner;
  logic entry_short;
  logic [1:0] issue_valid;
  logic [1:0] issue_cluster;
  logic [1:0] issue_write;
  logic [1:0][25:0] issue_line;
  logic [1:0][3:0] issue_txn;
  logic [ENTRIES-1:0] free_entries;
  logic free_none;
  logic free_short;
  logic [3:0] free_low;
  logic [3:0] free_high;
  logic [1:0][1:0] candidate_free;
  logic [1:0][1:0] blocked_q;

  // fetch allocation
  logic [ENTRIES-1:0] late_request;
  logic [1:0] late_valid;
  logic [1:0][3:0] late_txn;
  logic [1:0] fetch_slots;
  logic [1:0] issue_fetch;
  logic [1:0] fetch_valid_d;
  logic [1:0][26:0] fetch_line_d;
  logic [1:0][3:0] fetch_txn_d;
  logic [1:0] fetch_eligible_d;
  logic [1:0] fetch_valid_q;
  logic [1:0][26:0] fetch_line_q;
  logic [1:0][3:0] fetch_txn_q;
  logic [1:0] fetch_eligible_q;

  // memory line commands to the crossbar centre, [cluster]
  logic [1:0] fill_cmd_load;
  logic [1:0] fill_cmd_take;
  logic [1:0][3:0] fill_cmd_next_txn;

  // port commands
  logic [3:0] cmd_valid_q;
  logic [3:0][3:0] cmd_txn_q;

  // ops
  logic [3:0] op_valid_q;
  logic [3:0][2:0] op_kind_q;
  logic [3:0][3:0] op_txn_q;
  logic [3:0][5:0] op_set_q;
  logic [3:0][19:0] op_tag_q;
  logic [3:0][1:0] op_way_q;
  logic [3:0][2:0] op_state_q;
  logic [3:0] op_go;
  logic [3:0] op_load;
  logic [3:0][2:0] op_kind_d;
  logic [3:0][3:0] op_txn_d;
  logic [3:0][25:0] op_line_d;
  logic [3:0][1:0] op_way_d;
  logic [3:0][2:0] op_state_d;

  function automatic logic [3:0] lowest16(logic [15:0] vector);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] highest16(logic [15:0] vector);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (vector[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // round-robin pick: rotate so that turn comes first, then take the lowest
  function automatic logic [3:0] rotate_pick(logic [15:0] vector, logic [3:0] turn);
    logic [15:0] rotated;
    rotated = 16'({vector, vector} >> turn);
    return lowest16(rotated) + turn;
  endfunction

  // entry classes
  for (genvar e = 0; e < ENTRIES; e++) begin : g_class
    assign own_bank[e] = {cluster_q[e], pair_q[e]};
    assign peer_bank[e] = {~cluster_q[e], pair_q[e]};
    assign answered[e] = valid_q[e] & ~own_pending_q[e] & ~peer_pending_q[e];
    assign class_hit[e] = answered[e] & ~write_q[e] & own_hit_q[e];
    assign class_intervention[e] = answered[e] & ~write_q[e] & ~own_hit_q[e] & peer_owner_q[e];
    assign class_memory[e] = answered[e] & ~write_q[e] & ~own_hit_q[e] & ~peer_owner_q[e];
    assign class_write[e] = answered[e] & write_q[e];
    assign release_entry[e] = answered[e] & ~peer_line_pending_q[e] & ~victim_pending_q[e] & ~in_order_q[e] & (class_hit[e] | fill_done_q[e]);
    assign fill_match[e] = fill_present[e];

    assign inbound_request[e] = valid_q[e] & ~got_inbound_q[e] & (class_write[e] | (class_memory[e] & fill_match[e]));
    assign late_request[e] = class_memory[e] & ~has_fetch_q[e];
  end

  // inbound line register ownership
  assign inbound_idle = ~inbound_busy_q | in_free_q;

  // Interventions into a bank take its inbound register in the order of their lines
  // in the peer bank's outbound queue, or a later line could wait for it forever.
  for (genvar b = 0; b < 4; b++) begin : g_inbound
    localparam int PEER = b ^ 2;

    logic [ORDER_DEPTH-1:0][3:0] order_txn_q;
    logic [ORDER_BITS-1:0] order_write_q;
    logic [ORDER_BITS-1:0] order_read_q;
    logic [ORDER_BITS:0] order_count_q;
    logic order_push;
    logic [3:0] head;
    logic [ENTRIES-1:0] requests;
    logic [ORDER_BITS:0] order_kept;
    logic [3:0] head_d;
    logic [3:0] head_q;
    logic [ENTRIES-1:0] head_onehot_q;
    logic [3:0] pick;

    // only snoops of this bank's cluster, not the peer bank's own hits
    assign order_push = ans_valid[PEER] & ans_data[PEER] & (cluster_q[ans_txn[PEER]] == 1'(b / 2));
    assign head = head_q;

    // a dropped line needs no register, so its entry leaves the order at once
    assign order_skip[b] = |(head_onehot_q & class_hit);
    assign order_grant[b] = (|(head_onehot_q & class_intervention)) & inbound_idle[b];
    assign order_pop[b] = order_skip[b] | order_grant[b];
    assign order_head_onehot[b] = head_onehot_q;

    // Keep the head in a register of its own and one-hot, so that the grant needs no lookup.
    assign order_kept = order_count_q - (ORDER_BITS + 1)'(order_pop[b]);
    assign head_d = (order_kept == '0) ? ans_txn[PEER] : order_txn_q[order_read_q + ORDER_BITS'(order_pop[b])];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        head_onehot_q <= '0;
      end else begin
        head_q <= head_d;
        head_onehot_q <= '0;
        if ((order_kept != '0) | order_push) begin
          head_onehot_q[head_d] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_write_q <= '0;
        order_read_q <= '0;
        order_count_q <= '0;
      end else begin
        if (order_push) begin
          order_write_q <= order_write_q + ORDER_BITS'(1);
        end
        if (order_pop[b]) begin
          order_read_q <= order_read_q + ORDER_BITS'(1);
        end
        order_count_q <= order_count_q + (ORDER_BITS + 1)'(order_push) - (ORDER_BITS + 1)'(order_pop[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (order_push) begin
        order_txn_q[order_write_q] <= ans_txn[PEER];
      end
    end

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        requests[e] = inbound_request[e] & (own_bank[e] == 2'(b));
      end
    end

    assign pick = rotate_pick(requests, inbound_turn_q[b]);
    assign inbound_grant[b] = order_grant[b] | (inbound_idle[b] & (|requests));
    assign inbound_grant_txn[b] = order_grant[b] ? head : pick;

    always_comb begin
      inbound_grant_onehot[b] = '0;
      if (order_grant[b]) begin
        inbound_grant_onehot[b] = head_onehot_q;
      end else if (inbound_idle[b] & (|requests)) begin
        inbound_grant_onehot[b][pick] = 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inbound_busy_q[b] <= 1'b0;
        inbound_txn_q[b] <= '0;
        inbound_line_in_q[b] <= 1'b0;
        inbound_fill_issued_q[b] <= 1'b0;
        inbound_turn_q[b] <= '0;
        in_free_q[b] <= 1'b0;
      end else begin
        in_free_q[b] <= in_free[b];
        if (inbound_grant[b]) begin
          inbound_busy_q[b] <= 1'b1;
          inbound_txn_q[b] <= inbound_grant_txn[b];
          inbound_line_in_q[b] <= 1'b0;
          inbound_fill_issued_q[b] <= 1'b0;
          inbound_turn_q[b] <= inbound_grant_txn[b] + 4'd1;
        end else begin
          if (in_free_q[b]) begin
            inbound_busy_q[b] <= 1'b0;
          end
          if (in_done[b]) begin
            inbound_line_in_q[b] <= 1'b1;
          end
          if (fill_go[b]) begin
            inbound_fill_issued_q[b] <= 1'b1;
          end
        end
      end
    end

    // issue the fill op once the whole line is in the register
    assign fill_go[b] = inbound_busy_q[b] & inbound_line_in_q[b] & ~inbound_fill_issued_q[b] & ready_q[b];

    always_comb begin
      logic [3:0] txn;
      txn = inbound_txn_q[b];
      if (write_q[txn]) begin
        fill_state[b] = 3'(STATE_M);
      end else if (line_err_q[txn]) begin
        fill_state[b] = 3'(STATE_I);
      end else if (peer_owner_q[txn]) begin
        fill_state[b] = 3'(STATE_S);
      end else begin
        fill_state[b] = peer_shared_q[txn] ? 3'(STATE_S) : 3'(STATE_E);
      end
    end
  end

  // A fill's answer names its line, but must not count as a lookup answer for a new fetch.
  for (genvar b = 0; b < 4; b++) begin : g_fill_answer
    assign ans_fill[b] = inbound_busy_q[b] & inbound_fill_issued_q[b] & (ans_txn[b] == inbound_txn_q[b]);
  end

  // command the cluster port to move a write line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= '0;
      cmd_txn_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        cmd_valid_q[b] <= |(inbound_grant_onehot[b] & write_q);
        cmd_txn_q[b] <= inbound_grant_txn[b];
      end
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_txn = cmd_txn_q;

  // hand memory lines to the centre once the inbound register is owned
  for (genvar c = 0; c < 2; c++) begin : g_fill_cmd
    logic [ENTRIES-1:0] ready_to_send;
    logic [3:0] txn;
    logic send_valid_q;
    logic [3:0] send_txn_q;
    logic [1:0] send_buffer_q;
    logic send_pair_q;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        ready_to_send[e] = class_memory[e] & (cluster_q[e] == 1'(c)) & got_inbound_q[e] & ~fill_cmd_sent_q[e] & fill_match[e];
      end
    end

    assign txn = lowest16(ready_to_send);
    assign fill_cmd_load[c] = ~send_valid_q | fill_cmd_ready[c];
    assign fill_cmd_take[c] = fill_cmd_load[c] & (|ready_to_send);
    assign fill_cmd_next_txn[c] = txn;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_valid_q <= 1'b0;
        send_txn_q <= '0;
        send_buffer_q <= '0;
        send_pair_q <= 1'b0;
      end else if (fill_cmd_load[c]) begin
        send_valid_q <= |ready_to_send;
        send_txn_q <= txn;
        send_buffer_q <= fill_buffer[txn];
        send_pair_q <= pair_q[txn];
      end
    end

    assign fill_cmd_valid[c] = send_valid_q;
    assign fill_cmd_txn[c] = send_txn_q;
    assign fill_cmd_buffer[c] = send_buffer_q;
    assign fill_cmd_pair[c] = send_pair_q;
  end

  // look up the victim line address
  for (genvar c = 0; c < 2; c++) begin : g_victim_line
    assign victim_lookup_line[c] = {victim_tag_q[victim_lookup_txn[c]], line_q[victim_lookup_txn[c]][5:0], pair_q[victim_lookup_txn[c]]};
  end

  // bank ready and the line rate of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      line_ready_q <= '0;
    end else begin
      ready_q <= bank_ready;
      line_ready_q <= bank_line_ready;
    end
  end

  if (BEATS > 1) begin : g_limit
    logic [3:0][LIMIT_BITS-1:0] limit_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_q <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (op_go[b] & (op_kind_d[b] != 3'(OP_FILL)) & (op_kind_d[b] != 3'(OP_SNOOP_INVAL))) begin
            limit_q[b] <= LIMIT_BITS'(BEATS - 1);
          end else if (limit_q[b] != '0) begin
            limit_q[b] <= limit_q[b] - LIMIT_BITS'(1);
          end
        end
      end
    end
    assign limit_ok[0] = limit_q[0] == '0;
    assign limit_ok[1] = limit_q[1] == '0;
    assign limit_ok[2] = limit_q[2] == '0;
    assign limit_ok[3] = limit_q[3] == '0;
  end else begin : g_no_limit
    assign limit_ok = '1;
  end

  // Issue starts after the initial credits, so no returned credit can meet them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_count_q <= '0;
    end else if (all_init_done & ~issue_enable) begin
      enable_count_q <= enable_count_q + 4'd1;
    end
  end

  assign issue_enable = enable_count_q == 4'd6;

  // free entries
  assign free_entries = ~valid_q;
  assign free_low = lowest16(free_entries);
  assign free_high = highest16(free_entries);
  assign free_none = valid_q == '1;
  assign free_short = free_low == free_high;

  // A FILL or SNOOP_INVAL needs ready, and an op that can make a line also line_ready.
  assign bank_any_ok = ready_q & ~fill_go;
  assign bank_line_ok = bank_any_ok & line_ready_q & limit_ok;

  // The head issued last cycle is still shown, so take the one behind it.
  for (genvar c = 0; c < 2; c++) begin : g_candidate_cluster
    for (genvar p = 0; p < 2; p++) begin : g_candidate_pair
      logic [ENTRIES-1:0] entry_conflict;
      logic [3:0] buffer_conflict;
      logic banks_ok;
      logic rank;

      assign rank = issued_last_q[c][p];
      assign candidate_valid[c][p] = head_valid[c][p][rank];
      assign candidate_write[c][p] = head_write[c][p][rank];
      assign candidate_line[c][p] = head_line[c][p][rank];

      always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_conflict[e] = valid_q[e] & (pair_q[e] == 1'(p)) & (line_q[e][5:0] == candidate_line[c][p][5:0]) & (holds_set_q[e] | (~fill_issued_q[e] & (line_q[e][25:6] == candidate_line[c][p][25:6])));
        end
        for (int v = 0; v < 4; v++) begin
          buffer_conflict[v] = victim_hold[v] & (victim_line[v] == {candidate_line[c][p], 1'(p)});
        end
      end

      assign banks_ok = bank_line_ok[c * 2 + p] & (candidate_write[c][p] ? bank_any_ok[(1 - c) * 2 + p] : bank_line_ok[(1 - c) * 2 + p]);
      assign candidate_ok[c][p] = issue_enable & candidate_valid[c][p] & banks_ok & ~(|entry_conflict) & ~(|buffer_conflict);

      // a head that could not go last cycle is passed over by the early pick
      assign candidate_free[c][p] = candidate_valid[c][p] & ~blocked_q[c][p];
    end
  end

  // The cluster of each pair is picked before the compares are done, so that the op
  // and table registers load from a short path. The compares then only gate the valid.
  // With one entry free, only the pair whose turn it is may take it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (candidate_free[0][p] & candidate_free[1][p]) begin
        pair_winner[p] = pair_turn_q[p];
      end else if (candidate_free[0][p] | candidate_free[1][p]) begin
        pair_winner[p] = candidate_free[1][p];
      end else begin
        pair_winner[p] = pair_turn_q[p];
      end
      pair_has[p] = candidate_valid[0][p] | candidate_valid[1][p];
      issue_valid[p] = candidate_ok[pair_winner[p]][p] & ~free_none & ~(free_short & (entry_turn_q != 1'(p)));
    end
  end

  assign entry_short = free_short & (pair_has != 2'b00);

  for (genvar p = 0; p < 2; p++) begin : g_issue
    assign issue_cluster[p] = pair_winner[p];
    assign issue_write[p] = candidate_write[pair_winner[p]][p];
    assign issue_line[p] = candidate_line[pair_winner[p]][p];
  end

  // With one entry free both pairs point at it, and the pair whose turn it is fills it.
  assign issue_txn[0] = free_low;
  assign issue_txn[1] = free_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_last_q <= '0;
      blocked_q <= '0;
      pair_turn_q <= '0;
      entry_turn_q <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < 2; p++) begin
          issued_last_q[c][p] <= issue_valid[p] & (issue_cluster[p] == 1'(c));
          blocked_q[c][p] <= candidate_valid[c][p] & ~candidate_ok[c][p];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (issue_valid[p] & candidate_valid[0][p] & candidate_valid[1][p]) begin
          pair_turn_q[p] <= ~pair_winner[p];
        end
      end
      if (entry_short) begin
        entry_turn_q <= ~entry_turn_q;
      end
    end
  end

  // Needed fetches that found the queue full take free entries first.
  assign late_valid[0] = |late_request;
  assign late_txn[0] = lowest16(late_request);
  assign late_txn[1] = highest16(late_request);
  assign late_valid[1] = late_valid[0] & (late_txn[1] != late_txn[0]);

  // Allocation is registered, so the entries asked for last cycle are not yet counted.
  always_comb begin
    logic [3:0] free;
    logic [2:0] slots;
    logic [2:0] used;
    free = fetch_free_count - 4'(fetch_valid_q[0]) - 4'(fetch_valid_q[1]);
    slots = (free >= 4'd2) ? 3'd2 : 3'(free);
    used = 3'd0;
    fetch_valid_d = '0;
    fetch_line_d = '0;
    fetch_txn_d = '0;
    fetch_eligible_d = '0;
    fetch_slots = '0;
    issue_fetch = '0;
    for (int s = 0; s < 2; s++) begin
      if (late_valid[s] & (used < slots)) begin
        fetch_valid_d[used[0]] = 1'b1;
        fetch_line_d[used[0]] = {line_q[late_txn[s]], pair_q[late_txn[s]]};
        fetch_txn_d[used[0]] = late_txn[s];
        fetch_eligible_d[used[0]] = 1'b1;
        fetch_slots[s] = 1'b1;
        used = used + 3'd1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (issue_valid[p] & ~issue_write[p] & (used < slots)) begin
        fetch_valid_d[used[0]] = 1'b1;
        fetch_line_d[used[0]] = {issue_line[p], 1'(p)};
        fetch_txn_d[used[0]] = issue_txn[p];
        fetch_eligible_d[used[0]] = 1'b0;
        issue_fetch[p] = 1'b1;
        used = used + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= '0;
      fetch_line_q <= '0;
      fetch_txn_q <= '0;
      fetch_eligible_q <= '0;
    end else begin
      fetch_valid_q <= fetch_valid_d;
      fetch_line_q <= fetch_line_d;
      fetch_txn_q <= fetch_txn_d;
      fetch_eligible_q <= fetch_eligible_d;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_line = fetch_line_q;
  assign fetch_txn = fetch_txn_q;
  assign fetch_eligible = fetch_eligible_q;

  // Op fields load whether or not the op goes, so that only op_valid waits for the compares.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic p;
      p = 1'(b % 2);
      op_go[b] = fill_go[b] | issue_valid[p];
      op_load[b] = fill_go[b] | pair_has[p];
      if (fill_go[b]) begin
        op_kind_d[b] = 3'(OP_FILL);
        op_txn_d[b] = inbound_txn_q[b];
        op_line_d[b] = line_q[inbound_txn_q[b]];
      end else begin
        if (issue_cluster[p] == 1'(b / 2)) begin
          op_kind_d[b] = issue_write[p] ? 3'(OP_LOOKUP_WRITE) : 3'(OP_LOOKUP_READ);
        end else begin
          op_kind_d[b] = issue_write[p] ? 3'(OP_SNOOP_INVAL) : 3'(OP_SNOOP_READ);
        end
        op_txn_d[b] = issue_txn[p];
        op_line_d[b] = issue_line[p];
      end
      op_way_d[b] = own_way_q[inbound_txn_q[b]];
      op_state_d[b] = fill_state[b];
    end
  end

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= '0;
      op_kind_q <= '0;
      op_txn_q <= '0;
      op_set_q <= '0;
      op_tag_q <= '0;
      op_way_q <= '0;
      op_state_q <= '0;
    end else begin
      op_valid_q <= op_go;
      for (int b = 0; b < 4; b++) begin
        if (op_load[b]) begin
          op_kind_q[b] <= op_kind_d[b];
          op_txn_q[b] <= op_txn_d[b];
          op_set_q[b] <= op_line_d[b][5:0];
          op_tag_q[b] <= op_line_d[b][25:6];
          op_way_q[b] <= op_way_d[b];
          op_state_q[b] <= op_state_d[b];
        end
      end
    end
  end

  assign deliver = deliver_q;
  assign drop = drop_q;

  assign op_valid = op_valid_q;
  assign op_kind = op_kind_q;
  assign op_txn = op_txn_q;
  assign op_set = op_set_q;
  assign op_tag = op_tag_q;
  assign op_way = op_way_q;
  assign op_state = op_state_q;

  // in-flight entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate;
    logic allocate_pair;
    logic load_here;
    logic own_answer;
    logic peer_answer;
    logic lookup_answer;
    logic fill_answer;
    logic line_dropped;
    logic intervention_here;
    logic intervention_side;
    logic victim_here;
    logic granted;
    logic ordered;
    logic unordered;
    logic fill_sent;
    logic fill_issue;
    logic late_fetch;

    assign allocate = (issue_valid[0] & (issue_txn[0] == 4'(e))) | (issue_valid[1] & (issue_txn[1] == 4'(e)));
    assign allocate_pair = (issue_txn[1] == 4'(e)) & (~free_short | entry_turn_q);
    assign load_here = ~valid_q[e] & ((issue_txn[0] == 4'(e)) | (issue_txn[1] == 4'(e)));

    assign own_answer = ans_valid[own_bank[e]] & (ans_txn[own_bank[e]] == 4'(e));
    assign peer_answer = ans_valid[peer_bank[e]] & (ans_txn[peer_bank[e]] == 4'(e));
    assign lookup_answer = own_answer & own_pending_q[e];
    assign fill_answer = own_answer & ~own_pending_q[e];

    assign line_dropped = dropped[0][e] | dropped[1][e];
    assign intervention_side = cluster_q[e];
    assign intervention_here = intervention_done[intervention_side] & (intervention_txn[intervention_side] == 4'(e));
    assign victim_here = (victim_done[0] & (victim_txn[0] == 4'(e))) | (victim_done[1] & (victim_txn[1] == 4'(e)));
    assign granted = inbound_grant_onehot[own_bank[e]][e];
    assign fill_sent = fill_cmd_take[cluster_q[e]] & (fill_cmd_next_txn[cluster_q[e]] == 4'(e));
    assign ordered = peer_answer & ans_data[peer_bank[e]];
    assign unordered = order_pop[own_bank[e]] & order_head_onehot[own_bank[e]][e];
    assign fill_issue = fill_go[own_bank[e]] & (inbound_txn_q[own_bank[e]] == 4'(e));
    assign late_fetch = (fetch_slots[0] & (late_txn[0] == 4'(e))) | (fetch_slots[1] & (late_txn[1] == 4'(e)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
        holds_set_q[e] <= 1'b0;
        own_pending_q[e] <= 1'b0;
        peer_pending_q[e] <= 1'b0;
        victim_pending_q[e] <= 1'b0;
        peer_line_pending_q[e] <= 1'b0;
        got_inbound_q[e] <= 1'b0;
        fill_cmd_sent_q[e] <= 1'b0;
        fill_issued_q[e] <= 1'b0;
        fill_done_q[e] <= 1'b0;
        has_fetch_q[e] <= 1'b0;
        in_order_q[e] <= 1'b0;
      end else if (allocate) begin
        valid_q[e] <= 1'b1;
        holds_set_q[e] <= 1'b1;
        own_pending_q[e] <= 1'b1;
        peer_pending_q[e] <= 1'b1;
        victim_pending_q[e] <= 1'b0;
        peer_line_pending_q[e] <= 1'b0;
        got_inbound_q[e] <= 1'b0;
        fill_cmd_sent_q[e] <= 1'b0;
        fill_issued_q[e] <= 1'b0;
        fill_done_q[e] <= 1'b0;
        has_fetch_q[e] <= issue_fetch[allocate_pair];
        in_order_q[e] <= 1'b0;
      end else if (valid_q[e]) begin
        if (release_entry[e]) begin
          valid_q[e] <= 1'b0;
        end
        if (class_hit[e] | (fill_issued_q[e] & ~victim_pending_q[e])) begin
          holds_set_q[e] <= 1'b0;
        end
        if (lookup_answer) begin
          own_pending_q[e] <= 1'b0;
          victim_pending_q[e] <= ans_victim[own_bank[e]];
        end else if (victim_here) begin
          victim_pending_q[e] <= 1'b0;
        end
        if (peer_answer) begin
          peer_pending_q[e] <= 1'b0;
          peer_line_pending_q[e] <= ans_data[peer_bank[e]];
        end else if (line_dropped | intervention_here) begin
          peer_line_pending_q[e] <= 1'b0;
        end
        if (granted) begin
          got_inbound_q[e] <= 1'b1;
        end
        if (fill_sent) begin
          fill_cmd_sent_q[e] <= 1'b1;
        end
        if (fill_issue) begin
          fill_issued_q[e] <= 1'b1;
        end
        if (fill_answer) begin
          fill_done_q[e] <= 1'b1;
        end
        if (late_fetch) begin
          has_fetch_q[e] <= 1'b1;
        end
        if (ordered) begin
          in_order_q[e] <= 1'b1;
        end else if (unordered) begin
          in_order_q[e] <= 1'b0;
        end
      end
    end

    // Line routes are registered one cycle ahead, from the grant that sets got_inbound_q.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        deliver_q[e] <= 1'b0;
        drop_q[e] <= 1'b0;
      end else begin
        deliver_q[e] <= class_intervention[e] & (got_inbound_q[e] | granted) & ~release_entry[e];
        drop_q[e] <= class_hit[e] & ~release_entry[e];
      end
    end

    // fields without reset
    always_ff @(posedge clk) begin
      if (load_here) begin
        cluster_q[e] <= issue_cluster[allocate_pair];
        pair_q[e] <= allocate_pair;
        write_q[e] <= issue_write[allocate_pair];
        line_q[e] <= issue_line[allocate_pair];
      end
      if (allocate) begin
        line_err_q[e] <= 1'b0;
      end else begin
        if (lookup_answer) begin
          own_hit_q[e] <= ans_hit[own_bank[e]];
          own_way_q[e] <= ans_way[own_bank[e]];
          victim_tag_q[e] <= ans_victim_tag[own_bank[e]];
        end
        if (peer_answer) begin
          peer_owner_q[e] <= ans_data[peer_bank[e]];
          peer_shared_q[e] <= ans_state[peer_bank[e]] != 3'(STATE_I);
        end
        if (intervention_here) begin
          line_err_q[e] <= intervention_err[intervention_side];
        end
        if (fill_sent) begin
          line_err_q[e] <= fill_error[e];
        end
      end
    end
  end

endmodule

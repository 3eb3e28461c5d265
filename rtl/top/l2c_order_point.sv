// Ordering point

module l2c_order_point
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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

  // in-flight table
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] holds_set_q;
  logic [ENTRIES-1:0] own_pending_q;
  logic [ENTRIES-1:0] peer_pending_q;
  logic [ENTRIES-1:0] victim_pending_q;
  logic [ENTRIES-1:0] peer_line_pending_q;
  logic [ENTRIES-1:0] has_fetch_q;
  logic [ENTRIES-1:0] got_inbound_q;
  logic [ENTRIES-1:0] line_err_q;
  logic [ENTRIES-1:0] fill_cmd_sent_q;
  logic [ENTRIES-1:0] fill_issued_q;
  logic [ENTRIES-1:0] fill_done_q;
  logic [ENTRIES-1:0] in_order_q;

  // Each entry loads these fields on its own gated clock. Verilator reports that as drivers
  // with different clocking, which costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [ENTRIES-1:0] cluster_q;
  logic [ENTRIES-1:0] pair_q;
  logic [ENTRIES-1:0] write_q;
  logic [25:0] line_q [ENTRIES];
  logic [ENTRIES-1:0] own_hit_q;
  logic [ENTRIES-1:0][1:0] own_way_q;
  logic [ENTRIES-1:0] peer_owner_q;
  logic [ENTRIES-1:0] peer_shared_q;
  logic [ENTRIES-1:0][19:0] victim_tag_q;
  logic [ENTRIES-1:0][3:0] order_place_q;
  // verilator lint_on MULTIDRIVEN

  // entry classes once both answers are in
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] class_hit;
  logic [ENTRIES-1:0] class_intervention;
  logic [ENTRIES-1:0] class_memory;
  logic [ENTRIES-1:0] class_write;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0][1:0] own_bank;
  logic [ENTRIES-1:0][1:0] peer_bank;
  logic [ENTRIES-1:0] deliver_q;
  logic [ENTRIES-1:0] drop_q;

  // entries of each bank and txn decodes of each source, [source][entry]
  logic [3:0][ENTRIES-1:0] owned_by;
  logic [3:0][ENTRIES-1:0] answer_hot;
  logic [3:0][ENTRIES-1:0] answer_data_hot;
  logic [3:0][ENTRIES-1:0] inbound_hot;
  logic [3:0][ENTRIES-1:0] fill_hot;
  logic [1:0][ENTRIES-1:0] intervention_hot;
  logic [1:0][ENTRIES-1:0] victim_hot;
  logic [1:0][ENTRIES-1:0] send_hot;
  logic [3:0] answer_shared;

  // inbound line register of each bank
  logic [3:0] inbound_busy_q;
  logic [3:0][3:0] inbound_txn_q;
  logic [3:0] inbound_line_in_q;
  logic [3:0] inbound_fill_issued_q;
  logic [3:0] inbound_used_q;
  logic [3:0] in_free_q;
  logic [3:0] inbound_idle;
  logic [3:0] inbound_grant;
  logic [3:0][3:0] inbound_grant_txn;
  logic [ENTRIES-1:0] inbound_request;
  logic [3:0][ENTRIES-1:0] inbound_grant_onehot;
  logic [3:0] fill_go;
  logic [3:0][2:0] fill_state;

  // order of interventions into each bank
  logic [ENTRIES-1:0] ordered;
  logic [ENTRIES-1:0] order_first;
  logic [3:0][ENTRIES-1:0] order_head;
  logic [3:0] order_pop;
  logic [3:0][3:0] order_place;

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
  logic [ENTRIES-1:0] free_low;
  logic [ENTRIES-1:0] free_high;
  logic free_none;
  logic free_short;
  logic [1:0][1:0] candidate_free;
  logic [1:0][1:0] blocked_q;

  // fetch allocation
  logic [ENTRIES-1:0] late_request;
  logic [1:0][ENTRIES-1:0] late_hot;
  logic [1:0] late_valid;
  logic [1:0][3:0] late_txn;
  logic [1:0][26:0] late_line;
  logic [3:0] fetch_free;
  logic [1:0] fetch_room;
  logic [1:0] issue_room;
  logic [1:0] fetch_slots;
  logic [1:0] issue_fetch;
  logic [1:0][2:0] fetch_source;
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

  function automatic logic [15:0] decode16(logic [3:0] index);
    logic [15:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // An empty vector gives txn 0.
  function automatic logic [3:0] encode16(logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | (onehot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  function automatic logic [15:0] lowest_onehot(logic [15:0] vector);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i - 1] | vector[i - 1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [15:0] highest_onehot(logic [15:0] vector);
    logic [15:0] above;
    above[15] = 1'b0;
    for (int i = 14; i >= 0; i--) begin
      above[i] = above[i + 1] | vector[i + 1];
    end
    return vector & ~above;
  endfunction

  // take the lowest request above the last grant, else the lowest of all
  function automatic logic [15:0] turn_onehot(logic [15:0] vector, logic used, logic [3:0] last);
    logic [31:0] both;
    logic [31:0] below;
    for (int i = 0; i < 16; i++) begin
      both[i] = vector[i] & used & (4'(i) > last);
      both[i + 16] = vector[i];
    end
    below[0] = 1'b0;
    for (int i = 1; i < 32; i++) begin
      below[i] = below[i - 1] | both[i - 1];
    end
    both = both & ~below;
    return both[15:0] | both[31:16];
  endfunction

  function automatic logic [25:0] line_of(logic [15:0] onehot, logic [25:0] lines [ENTRIES]);
    logic [25:0] line;
    line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line = line | (lines[e] & {26{onehot[e]}});
    end
    return line;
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

    assign inbound_request[e] = valid_q[e] & ~got_inbound_q[e] & (class_write[e] | (class_memory[e] & fill_present[e]));
    assign late_request[e] = class_memory[e] & ~has_fetch_q[e];
  end

  // decode each txn source once for all entries
  for (genvar b = 0; b < 4; b++) begin : g_bank_decode
    assign owned_by[b] = (b / 2 == 1 ? cluster_q : ~cluster_q) & (b % 2 == 1 ? pair_q : ~pair_q);
    assign answer_hot[b] = ans_valid[b] ? decode16(ans_txn[b]) : '0;
    assign answer_data_hot[b] = ans_data[b] ? answer_hot[b] : '0;
    assign answer_shared[b] = ans_state[b] != 3'(STATE_I);
    assign inbound_hot[b] = decode16(inbound_txn_q[b]);
    assign fill_hot[b] = fill_go[b] ? inbound_hot[b] : '0;
  end

  for (genvar c = 0; c < 2; c++) begin : g_cluster_decode
    assign intervention_hot[c] = intervention_done[c] ? decode16(intervention_txn[c]) : '0;
    assign victim_hot[c] = victim_done[c] ? decode16(victim_txn[c]) : '0;
  end

  // inbound line register ownership
  assign inbound_idle = ~inbound_busy_q | in_free_q;

  // Interventions into a bank take its inbound register in the order of their lines
  // in the peer bank's outbound queue, or a later line could wait for it forever.
  // An entry keeps its place in that order, 0 at the head, and moves up when the head leaves.
  for (genvar b = 0; b < 4; b++) begin : g_inbound
    logic [4:0] order_count_q;
    logic order_push;
    logic order_skip;
    logic order_grant;
    logic [ENTRIES-1:0] requests;
    logic [ENTRIES-1:0] pick_onehot;
    logic [3:0] turn;
    logic [3:0] pick;

    assign order_head[b] = order_first & owned_by[b];
    assign order_push = |(ordered & owned_by[b]);

    // a dropped line needs no register, so its entry leaves the order at once
    assign order_skip = |(order_head[b] & class_hit);
    assign order_grant = (|(order_head[b] & class_intervention)) & inbound_idle[b];
    assign order_pop[b] = order_skip | order_grant;
    assign order_place[b] = 4'(order_count_q - 5'(order_pop[b]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_count_q <= '0;
      end else begin
        order_count_q <= order_count_q + 5'(order_push) - 5'(order_pop[b]);
      end
    end

    // pick the next request from the one after the last grant
    assign requests = inbound_request & owned_by[b];
    assign turn = inbound_used_q[b] ? inbound_txn_q[b] + 4'd1 : 4'd0;
    assign pick_onehot = turn_onehot(requests, inbound_used_q[b], inbound_txn_q[b]);
    assign pick = (requests != '0) ? encode16(pick_onehot) : turn;

    assign inbound_grant[b] = order_grant | (inbound_idle[b] & (requests != '0));
    assign inbound_grant_txn[b] = order_grant ? encode16(order_head[b]) : pick;
    assign inbound_grant_onehot[b] = order_grant ? order_head[b] : (inbound_idle[b] ? pick_onehot : '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inbound_busy_q[b] <= 1'b0;
        inbound_txn_q[b] <= '0;
        inbound_line_in_q[b] <= 1'b0;
        inbound_fill_issued_q[b] <= 1'b0;
        inbound_used_q[b] <= 1'b0;
        in_free_q[b] <= 1'b0;
      end else begin
        in_free_q[b] <= in_free[b];
        if (inbound_grant[b]) begin
          inbound_busy_q[b] <= 1'b1;
          inbound_txn_q[b] <= inbound_grant_txn[b];
          inbound_line_in_q[b] <= 1'b0;
          inbound_fill_issued_q[b] <= 1'b0;
          inbound_used_q[b] <= 1'b1;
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
      if (|(inbound_hot[b] & write_q)) begin
        fill_state[b] = 3'(STATE_M);
      end else if (|(inbound_hot[b] & line_err_q)) begin
        fill_state[b] = 3'(STATE_I);
      end else if (|(inbound_hot[b] & (peer_owner_q | peer_shared_q))) begin
        fill_state[b] = 3'(STATE_S);
      end else begin
        fill_state[b] = 3'(STATE_E);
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
    logic [ENTRIES-1:0] send_onehot;
    logic [ENTRIES-1:0] send_select;
    logic [1:0] buffer;
    logic send_valid_q;
    logic [3:0] send_txn_q;
    logic [1:0] send_buffer_q;
    logic send_pair_q;

    assign ready_to_send = class_memory & (c == 1 ? cluster_q : ~cluster_q) & got_inbound_q & ~fill_cmd_sent_q & fill_present;
    assign send_onehot = lowest_onehot(ready_to_send);
    assign fill_cmd_load[c] = ~send_valid_q | fill_cmd_ready[c];
    assign send_hot[c] = fill_cmd_load[c] ? send_onehot : '0;

    // read entry 0 when there is nothing to send
    always_comb begin
      send_select = send_onehot;
      send_select[0] = send_onehot[0] | (ready_to_send == '0);
      buffer = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        buffer = buffer | (fill_buffer[e] & {2{send_select[e]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_valid_q <= 1'b0;
        send_txn_q <= '0;
        send_buffer_q <= '0;
        send_pair_q <= 1'b0;
      end else if (fill_cmd_load[c]) begin
        send_valid_q <= ready_to_send != '0;
        send_txn_q <= encode16(send_onehot);
        send_buffer_q <= buffer;
        send_pair_q <= |(send_select & pair_q);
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

  // free entries, lowest for pair 0 and highest for pair 1
  assign free_entries = ~valid_q;
  assign free_low = lowest_onehot(free_entries);
  assign free_high = highest_onehot(free_entries);
  assign free_none = valid_q == '1;
  assign free_short = (free_entries & ~free_low) == '0;

  // A FILL or SNOOP_INVAL needs ready, and an op that can make a line also line_ready.
  assign bank_any_ok = ready_q & ~fill_go;
  assign bank_line_ok = bank_any_ok & line_ready_q & limit_ok;

  // The head issued last cycle is still shown, so take the one behind it.
  for (genvar c = 0; c < 2; c++) begin : g_candidate_cluster
    for (genvar p = 0; p < 2; p++) begin : g_candidate_pair
      logic [ENTRIES-1:0] watch_set;
      logic [ENTRIES-1:0] watch_line;
      logic [ENTRIES-1:0] entry_conflict;
      logic [3:0] buffer_conflict;
      logic banks_ok;
      logic rank;

      assign rank = issued_last_q[c][p];
      assign candidate_valid[c][p] = head_valid[c][p][rank];
      assign candidate_write[c][p] = head_write[c][p][rank];
      assign candidate_line[c][p] = head_line[c][p][rank];

      // entries of this pair that hold their set, or their line until the FILL
      assign watch_set = valid_q & (p == 1 ? pair_q : ~pair_q) & holds_set_q;
      assign watch_line = valid_q & (p == 1 ? pair_q : ~pair_q) & ~fill_issued_q;

      always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_conflict[e] = (line_q[e][5:0] == candidate_line[c][p][5:0])
                              & (watch_set[e] | (watch_line[e] & (line_q[e][25:6] == candidate_line[c][p][25:6])));
        end
        for (int v = 0; v < 4; v++) begin
          buffer_conflict[v] = victim_hold[v] & (victim_line[v] == {candidate_line[c][p], 1'(p)});
        end
      end

      assign banks_ok = bank_line_ok[c * 2 + p] & (candidate_write[c][p] ? bank_any_ok[(1 - c) * 2 + p] : bank_line_ok[(1 - c) * 2 + p]);
      assign candidate_ok[c][p] = issue_enable & candidate_valid[c][p] & banks_ok & (entry_conflict == '0) & (buffer_conflict == '0);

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
  assign issue_txn[0] = encode16(free_low);
  assign issue_txn[1] = encode16(free_high);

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
  assign late_hot[0] = lowest_onehot(late_request);
  assign late_hot[1] = highest_onehot(late_request);
  assign late_valid[0] = late_request != '0;
  assign late_valid[1] = (late_request & ~late_hot[0]) != '0;

  for (genvar s = 0; s < 2; s++) begin : g_late
    assign late_txn[s] = encode16(late_hot[s]);
    assign late_line[s] = {line_of(late_hot[s], line_q), |(late_hot[s] & pair_q)};
  end

  // Allocation is registered, so the entries asked for last cycle are not yet counted.
  assign fetch_free = fetch_free_count - 4'(fetch_valid_q[0]) - 4'(fetch_valid_q[1]);
  assign fetch_room[0] = fetch_free != 4'd0;
  assign fetch_room[1] = fetch_free >= 4'd2;

  // give the slots to the late fetches, then to the reads issued now
  assign fetch_slots[0] = late_valid[0] & fetch_room[0];
  assign fetch_slots[1] = late_valid[1] & fetch_room[1];
  assign issue_room[0] = fetch_room[1] ? ~fetch_slots[1] : (fetch_room[0] & ~fetch_slots[0]);
  assign issue_room[1] = fetch_room[1] & ~fetch_slots[0];
  assign issue_fetch[0] = issue_valid[0] & ~issue_write[0] & issue_room[0];
  assign issue_fetch[1] = issue_valid[1] & ~issue_write[1] & (issue_fetch[0] ? issue_room[1] : issue_room[0]);

  // fill slot 0 with the first of them and slot 1 with the second, [slot][late, pair 0, pair 1]
  assign fetch_source[0][0] = fetch_slots[0];
  assign fetch_source[0][1] = ~fetch_slots[0] & issue_fetch[0];
  assign fetch_source[0][2] = ~fetch_slots[0] & ~issue_fetch[0] & issue_fetch[1];
  assign fetch_source[1][0] = fetch_slots[1];
  assign fetch_source[1][1] = ~fetch_slots[1] & fetch_slots[0] & issue_fetch[0];
  assign fetch_source[1][2] = ~fetch_slots[1] & issue_fetch[1] & (fetch_slots[0] ? ~issue_fetch[0] : issue_fetch[0]);

  for (genvar s = 0; s < 2; s++) begin : g_fetch_slot
    assign fetch_valid_d[s] = fetch_source[s] != '0;
    assign fetch_eligible_d[s] = fetch_source[s][0];
    assign fetch_txn_d[s] = (late_txn[s] & {4{fetch_source[s][0]}})
                            | (issue_txn[0] & {4{fetch_source[s][1]}})
                            | (issue_txn[1] & {4{fetch_source[s][2]}});
    assign fetch_line_d[s] = (late_line[s] & {27{fetch_source[s][0]}})
                             | ({issue_line[0], 1'b0} & {27{fetch_source[s][1]}})
                             | ({issue_line[1], 1'b1} & {27{fetch_source[s][2]}});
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
      logic [1:0] way;
      p = 1'(b % 2);
      way = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        way = way | (own_way_q[e] & {2{inbound_hot[b][e]}});
      end
      op_go[b] = fill_go[b] | issue_valid[p];
      op_load[b] = fill_go[b] | pair_has[p];
      if (fill_go[b]) begin
        op_kind_d[b] = 3'(OP_FILL);
        op_txn_d[b] = inbound_txn_q[b];
        op_line_d[b] = line_of(inbound_hot[b], line_q);
      end else begin
        if (issue_cluster[p] == 1'(b / 2)) begin
          op_kind_d[b] = issue_write[p] ? 3'(OP_LOOKUP_WRITE) : 3'(OP_LOOKUP_READ);
        end else begin
          op_kind_d[b] = issue_write[p] ? 3'(OP_SNOOP_INVAL) : 3'(OP_SNOOP_READ);
        end
        op_txn_d[b] = issue_txn[p];
        op_line_d[b] = issue_line[p];
      end
      op_way_d[b] = way;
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
    logic [3:0] answer_at;
    logic [3:0] answer_data_at;
    logic [3:0] grant_at;
    logic [3:0] fill_at;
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
    logic order_moves;
    logic unordered;
    logic fill_sent;
    logic fill_issue;
    logic late_fetch;
    logic line_clk;
    logic answer_clk;

    // this entry's bit of each bank's decode
    for (genvar b = 0; b < 4; b++) begin : g_at
      assign answer_at[b] = answer_hot[b][e];
      assign answer_data_at[b] = answer_data_hot[b][e];
      assign grant_at[b] = inbound_grant_onehot[b][e];
      assign fill_at[b] = fill_hot[b][e];
    end

    assign allocate = (issue_valid[0] & free_low[e]) | (issue_valid[1] & free_high[e]);
    assign allocate_pair = free_high[e] & (~free_short | entry_turn_q);
    assign load_here = free_low[e] | free_high[e];

    assign own_answer = answer_at[own_bank[e]];
    assign peer_answer = answer_at[peer_bank[e]];
    assign lookup_answer = own_answer & own_pending_q[e];
    assign fill_answer = own_answer & ~own_pending_q[e];

    assign line_dropped = dropped[0][e] | dropped[1][e];
    assign intervention_side = cluster_q[e];
    assign intervention_here = intervention_hot[intervention_side][e];
    assign victim_here = victim_hot[0][e] | victim_hot[1][e];
    assign granted = grant_at[own_bank[e]];
    assign fill_sent = send_hot[0][e] | send_hot[1][e];
    assign fill_issue = fill_at[own_bank[e]];
    assign late_fetch = (fetch_slots[0] & late_hot[0][e]) | (fetch_slots[1] & late_hot[1][e]);

    // join the own bank's order on the peer's line, and leave it from the head
    assign ordered[e] = valid_q[e] & answer_data_at[peer_bank[e]];
    assign order_first[e] = in_order_q[e] & (order_place_q[e] == 4'd0);
    assign order_moves = in_order_q[e] & order_pop[own_bank[e]];
    assign unordered = order_moves & order_first[e];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
        own_pending_q[e] <= 1'b0;
        in_order_q[e] <= 1'b0;
      end else if (allocate) begin
        valid_q[e] <= 1'b1;
        own_pending_q[e] <= 1'b1;
        in_order_q[e] <= 1'b0;
      end else if (valid_q[e]) begin
        if (release_entry[e]) begin
          valid_q[e] <= 1'b0;
        end
        if (lookup_answer) begin
          own_pending_q[e] <= 1'b0;
        end
        if (ordered[e]) begin
          in_order_q[e] <= 1'b1;
        end else if (unordered) begin
          in_order_q[e] <= 1'b0;
        end
      end
    end

    // A free entry's flags are read by nothing, so they stand ready for its allocation.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        holds_set_q[e] <= 1'b0;
        peer_pending_q[e] <= 1'b0;
        victim_pending_q[e] <= 1'b0;
        peer_line_pending_q[e] <= 1'b0;
        got_inbound_q[e] <= 1'b0;
        fill_cmd_sent_q[e] <= 1'b0;
        fill_issued_q[e] <= 1'b0;
        fill_done_q[e] <= 1'b0;
        has_fetch_q[e] <= 1'b0;
      end else if (~valid_q[e]) begin
        holds_set_q[e] <= 1'b1;
        peer_pending_q[e] <= 1'b1;
        victim_pending_q[e] <= 1'b0;
        peer_line_pending_q[e] <= 1'b0;
        got_inbound_q[e] <= 1'b0;
        fill_cmd_sent_q[e] <= 1'b0;
        fill_issued_q[e] <= 1'b0;
        fill_done_q[e] <= 1'b0;
        has_fetch_q[e] <= issue_fetch[allocate_pair];
      end else begin
        if (class_hit[e] | (fill_issued_q[e] & ~victim_pending_q[e])) begin
          holds_set_q[e] <= 1'b0;
        end
        if (lookup_answer) begin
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

    // gate the line fields
    l2c_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (load_here) begin
        cluster_q[e] <= issue_cluster[allocate_pair];
        pair_q[e] <= allocate_pair;
        write_q[e] <= issue_write[allocate_pair];
        line_q[e] <= issue_line[allocate_pair];
      end
    end

    // gate the answer fields
    // The answers reach this module from the banks too late for a gate, so it stays open while
    // the entry waits for either answer or holds a place in an order.
    l2c_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (valid_q[e] & (own_pending_q[e] | peer_pending_q[e] | in_order_q[e])),
      .test_enable (scan_en),
      .gclk        (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      if (ordered[e]) begin
        order_place_q[e] <= order_place[own_bank[e]];
      end else if (order_moves) begin
        order_place_q[e] <= order_place_q[e] - 4'd1;
      end
      if (!allocate) begin
        if (lookup_answer) begin
          own_hit_q[e] <= ans_hit[own_bank[e]];
          own_way_q[e] <= ans_way[own_bank[e]];
          victim_tag_q[e] <= ans_victim_tag[own_bank[e]];
        end
        if (peer_answer) begin
          peer_owner_q[e] <= ans_data[peer_bank[e]];
          peer_shared_q[e] <= answer_shared[peer_bank[e]];
        end
      end
    end

    // line error
    always_ff @(posedge clk) begin
      if (allocate) begin
        line_err_q[e] <= 1'b0;
      end else begin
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

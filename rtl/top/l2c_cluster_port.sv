// Cluster port and local crossbar half

module l2c_cluster_port
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic all_init_done,

  // cluster link
  input  logic req_valid,
  input  logic [39:0] req,
  input  logic [255:0] req_wdata,
  output logic [1:0] req_credit,
  output logic wr_credit,
  output logic rd_valid,
  output logic [11:0] rd_id,
  output logic [255:0] rd_data,
  output logic rd_err,

  // queue heads to the ordering point, [pair][rank]
  output logic [1:0][1:0] head_valid,
  output logic [1:0][1:0] head_write,
  output logic [1:0][1:0][25:0] head_line,

  // ops and answers of the own banks, [pair]
  input  logic [1:0] op_valid,
  input  logic [1:0][2:0] op_kind,
  input  logic [1:0][3:0] op_txn,
  input  logic [1:0] ans_valid,
  input  logic [1:0][3:0] ans_txn,
  input  logic [1:0] ans_data,
  input  logic [1:0] ans_victim,

  // outbound links of the own banks
  input  logic [1:0] out_valid,
  input  logic [1:0][TRANSFER_WIDTH-1:0] out_data,
  input  logic [1:0][3:0] out_txn,
  input  logic [1:0] out_victim,
  input  logic [1:0] out_err,
  input  logic [1:0] out_last,
  output logic [1:0] out_ready,

  // inbound links of the own banks
  output logic [1:0] in_valid,
  output logic [1:0][TRANSFER_WIDTH-1:0] in_data,

  // line bus to the centre
  output logic tx_valid,
  output logic [TRANSFER_WIDTH-1:0] tx_data,
  output logic [3:0] tx_txn,
  output logic tx_last,
  output logic tx_err,
  output logic tx_victim,
  output logic tx_pair,

  // line bus from the centre
  input  logic rx_valid,
  input  logic [TRANSFER_WIDTH-1:0] rx_data,
  input  logic [3:0] rx_txn,
  input  logic rx_last,
  input  logic rx_err,
  input  logic rx_pair,

  // line routing from the centre
  input  logic intervention_ok,
  input  logic victim_ok,
  input  logic victim_seq,
  output logic victim_want,
  input  logic [15:0] deliver,
  input  logic [15:0] drop,

  // inbound line commands, [pair]
  input  logic [1:0] cmd_valid,
  input  logic [1:0][3:0] cmd_txn,

  // reports to the ordering point
  output logic [15:0] dropped,
  output logic [1:0] in_done
);

  localparam int W = TRANSFER_WIDTH;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int COPY_DEPTH = 1 << $clog2(OUT_DEPTH + 2);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // write-line buffers
  logic [WRITE_BUFFERS-1:0] buffer_busy_q;
  logic [WRITE_BUFFER_BITS-1:0] buffer_alloc_q;
  logic [255:0] buffer_data [WRITE_BUFFERS];
  logic buffer_capture;
  logic [WRITE_BUFFERS-1:0] buffer_freed;
  logic [WRITE_BUFFERS-1:0] buffer_busy_d;
  logic [WRITE_BUFFER_BITS-1:0] buffer_alloc_d;

  // request queue and issue
  logic [1:0] op_lookup;
  logic [1:0] pop;
  logic [1:0][11:0] pop_id;
  logic [1:0][WRITE_BUFFER_BITS-1:0] pop_buffer;

  // per-transaction tables
  // Each entry loads on a gated clock of its own, which Verilator reports as drivers with
  // different clocking. That costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [15:0][11:0] id_table_q;
  logic [15:0][WRITE_BUFFER_BITS-1:0] buffer_table_q;
  logic [15:0] mine_q;
  // verilator lint_on MULTIDRIVEN

  // outbound copies
  logic [1:0] copy_push;
  logic [1:0] copy_push_local;
  logic [1:0][11:0] copy_push_id;
  logic [1:0] copy_pop;
  logic [1:0] copy_local;
  logic [1:0][11:0] copy_id;

  // routing of each bank's head line
  logic [1:0] route_local;
  logic [1:0] route_victim;
  logic [1:0] route_deliver;
  logic [1:0] route_drop;

  // line bus to the centre
  logic tx_busy_q;
  logic tx_bank_q;
  logic tx_turn_q;
  logic [1:0] tx_want;
  logic tx_go;
  logic tx_bank;
  logic victim_used_q;
  logic victim_allowed;
  logic victim_want_q;
  logic victim_start;
  logic [4:0] victim_count_q;
  logic [4:0] victim_count_d;

  // read data path
  logic local_busy_q;
  logic local_bank_q;
  logic local_turn_q;
  logic local_err_q;
  logic centre_err_q;
  logic [1:0] local_want;
  logic local_bank;
  logic local_has;
  logic local_accept;
  logic local_deliver;
  logic centre_deliver;
  logic rd_load;
  logic [255:0] rd_data_d;
  logic [255:0] local_line;
  logic [255:0] centre_line;

  logic rd_valid_q;
  logic [11:0] rd_id_q;
  logic [255:0] rd_data_q;
  logic rd_err_q;
  logic rd_clk;

  // inbound engines, [pair]
  logic [1:0] engine_active_q;
  logic [1:0][BEAT_BITS-1:0] engine_beat_q;
  logic [1:0][WRITE_BUFFER_BITS-1:0] engine_buffer_q;
  logic [1:0] engine_last;
  logic [1:0] rx_to_bank;
  logic [1:0] in_done_q;
  logic [15:0] dropped_q;

  // credits
  logic [2:0] init_count_q;
  logic [1:0] req_credit_q;
  logic wr_credit_q;
  logic [1:0] wr_pending_q;
  logic init_active;
  logic init_write;

  // pick the lowest free write-line buffer
  function automatic logic [WRITE_BUFFER_BITS-1:0] lowest(logic [WRITE_BUFFERS-1:0] vector);
    logic [WRITE_BUFFER_BITS-1:0] index;
    index = '0;
    for (int i = WRITE_BUFFERS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = WRITE_BUFFER_BITS'(i);
      end
    end
    return index;
  endfunction

  // capture write data straight into its buffer
  assign buffer_capture = req_valid & req[39];

  for (genvar buffer = 0; buffer < WRITE_BUFFERS; buffer++) begin : g_buffer
    logic buffer_clk;
    logic [255:0] data_q;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_capture & (buffer_alloc_q == WRITE_BUFFER_BITS'(buffer))),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data_q <= req_wdata;
    end

    assign buffer_data[buffer] = data_q;
  end

  always_comb begin
    buffer_freed = '0;
    for (int pair = 0; pair < 2; pair++) begin
      if (engine_active_q[pair] & engine_last[pair]) begin
        buffer_freed[engine_buffer_q[pair]] = 1'b1;
      end
    end
  end

  always_comb begin
    buffer_busy_d = buffer_busy_q & ~buffer_freed;
    if (buffer_capture) begin
      buffer_busy_d[buffer_alloc_q] = 1'b1;
    end
  end

  assign buffer_alloc_d = lowest(~buffer_busy_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy_q <= '0;
      buffer_alloc_q <= '0;
    end else begin
      buffer_busy_q <= buffer_busy_d;
      buffer_alloc_q <= buffer_alloc_d;
    end
  end

  // request queue
  l2c_request_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req        (req),
    .req_buffer   (buffer_alloc_q),
    .head_valid (head_valid),
    .head_write (head_write),
    .head_line  (head_line),
    .pop        (pop),
    .pop_id     (pop_id),
    .pop_buffer   (pop_buffer)
  );

  // A lookup to an own bank is this cluster's request leaving the queue.
  assign op_lookup[0] = op_kind[0] <= 3'(OP_LOOKUP_WRITE);
  assign op_lookup[1] = op_kind[1] <= 3'(OP_LOOKUP_WRITE);
  assign pop[0] = op_valid[0] & op_lookup[0];
  assign pop[1] = op_valid[1] & op_lookup[1];

  // record requester, id and buffer of each transaction
  for (genvar txn = 0; txn < 16; txn++) begin : g_txn
    logic txn_clk;
    logic [1:0] op_here;

    assign op_here[0] = op_valid[0] & (op_kind[0] != 3'(OP_FILL)) & (op_txn[0] == 4'(txn));
    assign op_here[1] = op_valid[1] & (op_kind[1] != 3'(OP_FILL)) & (op_txn[1] == 4'(txn));

    // gate the transaction's entries
    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (|op_here),
      .test_enable (scan_en),
      .gclk        (txn_clk)
    );

    always_ff @(posedge txn_clk) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (pop[pair] & (op_txn[pair] == 4'(txn))) begin
          id_table_q[txn] <= pop_id[pair];
          buffer_table_q[txn] <= pop_buffer[pair];
        end
      end
    end

    always_ff @(posedge txn_clk or negedge rst_n) begin
      if (!rst_n) begin
        mine_q[txn] <= 1'b0;
      end else begin
        for (int pair = 0; pair < 2; pair++) begin
          if (op_here[pair]) begin
            mine_q[txn] <= op_lookup[pair];
          end
        end
      end
    end
  end

  // keep the line order of each own bank
  for (genvar pair = 0; pair < 2; pair++) begin : g_copy
    assign copy_push[pair] = ans_valid[pair] & (ans_data[pair] | ans_victim[pair]);
    assign copy_push_local[pair] = ans_data[pair] & mine_q[ans_txn[pair]];
    assign copy_push_id[pair] = id_table_q[ans_txn[pair]];
    assign copy_pop[pair] = out_valid[pair] & out_ready[pair] & out_last[pair];

    l2c_line_copy #(
      .DEPTH (COPY_DEPTH)
    ) u_copy (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (copy_push[pair]),
      .push_local (copy_push_local[pair]),
      .push_id    (copy_push_id[pair]),
      .pop        (copy_pop[pair]),
      .head_local (copy_local[pair]),
      .head_id    (copy_id[pair])
    );

    assign route_victim[pair] = out_victim[pair];
    assign route_local[pair] = ~out_victim[pair] & copy_local[pair];
    assign route_deliver[pair] = ~out_victim[pair] & ~copy_local[pair] & deliver[out_txn[pair]];
    assign route_drop[pair] = ~out_victim[pair] & ~copy_local[pair] & drop[out_txn[pair]];
  end

  // send victims and interventions to the centre, one line at a time
  // Every kept victim buffer comes with a new sequence bit, and a port sends one line for each.
  assign victim_allowed = victim_ok & (victim_seq != victim_used_q);
  assign tx_want[0] = out_valid[0] & ((route_victim[0] & victim_allowed) | (route_deliver[0] & intervention_ok));
  assign tx_want[1] = out_valid[1] & ((route_victim[1] & victim_allowed) | (route_deliver[1] & intervention_ok));

  always_comb begin
    if (tx_busy_q) begin
      tx_bank = tx_bank_q;
      tx_go = out_valid[tx_bank_q];
    end else begin
      tx_bank = (tx_want == 2'b11) ? tx_turn_q : tx_want[1];
      tx_go = |tx_want;
    end
  end

  // Ask for a victim buffer from the answer that announces a victim line until the line leaves,
  // so that the buffer is kept by the time the line reaches the head of its bank.
  assign victim_start = tx_go & ~tx_busy_q & out_victim[tx_bank];
  assign victim_count_d = victim_count_q + 5'(ans_valid[0] & ans_victim[0]) + 5'(ans_valid[1] & ans_victim[1]) - 5'(victim_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_count_q <= '0;
      victim_want_q <= 1'b0;
    end else begin
      victim_count_q <= victim_count_d;
      victim_want_q <= victim_count_d != '0;
    end
  end

  assign victim_want = victim_want_q;

  assign tx_valid = tx_go;
  assign tx_data = out_data[tx_bank];
  assign tx_txn = out_txn[tx_bank];
  assign tx_last = out_last[tx_bank];
  assign tx_err = out_err[tx_bank];
  assign tx_victim = out_victim[tx_bank];
  assign tx_pair = tx_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_busy_q <= 1'b0;
      tx_bank_q <= 1'b0;
      tx_turn_q <= 1'b0;
      victim_used_q <= 1'b0;
    end else if (tx_go) begin
      tx_busy_q <= ~out_last[tx_bank];
      tx_bank_q <= tx_bank;
      tx_turn_q <= ~tx_bank;
      if (victim_start) begin
        victim_used_q <= victim_seq;
      end
    end
  end

  // Lines from the centre cannot wait, so they take the output register first.
  assign centre_deliver = rx_valid & rx_last;
  assign local_want[0] = out_valid[0] & route_local[0];
  assign local_want[1] = out_valid[1] & route_local[1];

  always_comb begin
    if (local_busy_q) begin
      local_bank = local_bank_q;
      local_has = out_valid[local_bank_q];
    end else begin
      local_bank = (local_want == 2'b11) ? local_turn_q : local_want[1];
      local_has = |local_want;
    end
  end

  assign local_accept = local_has & ~(out_last[local_bank] & centre_deliver);
  assign local_deliver = local_accept & out_last[local_bank];
  assign rd_load = centre_deliver | local_deliver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_busy_q <= 1'b0;
      local_bank_q <= 1'b0;
      local_turn_q <= 1'b0;
    end else if (local_accept) begin
      local_busy_q <= ~out_last[local_bank];
      local_bank_q <= local_bank;
      local_turn_q <= ~local_bank;
    end
  end

  assign out_ready[0] = (local_accept & (local_bank == 1'b0)) | (tx_go & (tx_bank == 1'b0)) | route_drop[0];
  assign out_ready[1] = (local_accept & (local_bank == 1'b1)) | (tx_go & (tx_bank == 1'b1)) | route_drop[1];

  // assemble lines of more than one beat
  if (BEATS > 1) begin : g_assemble
    logic [BEAT_BITS-1:0] local_beat_q;
    logic [BEAT_BITS-1:0] centre_beat_q;
    logic [255-W:0] local_part;
    logic [255-W:0] centre_part;

    for (genvar beat = 0; beat < BEATS - 1; beat++) begin : g_beat
      logic local_clk;
      logic centre_clk;
      logic [W-1:0] local_q;
      logic [W-1:0] centre_q;

      l2c_clock_gate u_local_gate (
        .clk         (clk),
        .enable      (local_accept & (local_beat_q == BEAT_BITS'(beat))),
        .test_enable (scan_en),
        .gclk        (local_clk)
      );

      l2c_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (rx_valid & (centre_beat_q == BEAT_BITS'(beat))),
        .test_enable (scan_en),
        .gclk        (centre_clk)
      );

      always_ff @(posedge local_clk) begin
        local_q <= out_data[local_bank];
      end

      always_ff @(posedge centre_clk) begin
        centre_q <= rx_data;
      end

      assign local_part[W * beat +: W] = local_q;
      assign centre_part[W * beat +: W] = centre_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        local_beat_q <= '0;
        centre_beat_q <= '0;
      end else begin
        if (local_accept) begin
          local_beat_q <= out_last[local_bank] ? '0 : local_beat_q + BEAT_BITS'(1);
        end
        if (rx_valid) begin
          centre_beat_q <= rx_last ? '0 : centre_beat_q + BEAT_BITS'(1);
        end
      end
    end

    assign local_line = {out_data[local_bank], local_part};
    assign centre_line = {rx_data, centre_part};
  end else begin : g_single
    assign local_line = out_data[local_bank];
    assign centre_line = rx_data;
  end

  // collect error flags over the beats of a line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_err_q <= 1'b0;
      centre_err_q <= 1'b0;
    end else begin
      if (local_accept) begin
        local_err_q <= ~out_last[local_bank] & (local_err_q | out_err[local_bank]);
      end
      if (rx_valid) begin
        centre_err_q <= ~rx_last & (centre_err_q | rx_err);
      end
    end
  end

  // read data output register
  assign rd_data_d = centre_deliver ? centre_line : local_line;

  l2c_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gclk        (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data_q <= rd_data_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_id_q <= '0;
      rd_err_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_load;
      if (centre_deliver) begin
        rd_id_q <= id_table_q[rx_txn];
        rd_err_q <= rx_err | centre_err_q;
      end else if (local_deliver) begin
        rd_id_q <= copy_id[local_bank];
        rd_err_q <= out_err[local_bank] | local_err_q;
      end
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_id = rd_id_q;
  assign rd_data = rd_data_q;
  assign rd_err = rd_err_q;

  // Every line from the centre also fills an own bank, and an engine moves a write line.
  for (genvar pair = 0; pair < 2; pair++) begin : g_engine
    logic [255:0] engine_line;
    logic [W-1:0] engine_beat;

    assign engine_line = buffer_data[engine_buffer_q[pair]];

    if (BEATS > 1) begin : g_select
      assign engine_beat = engine_line[W * engine_beat_q[pair] +: W];
    end else begin : g_whole
      assign engine_beat = engine_line;
    end

    assign engine_last[pair] = engine_beat_q[pair] == LAST_BEAT;
    assign rx_to_bank[pair] = rx_valid & (rx_pair == 1'(pair));
    assign in_valid[pair] = engine_active_q[pair] | rx_to_bank[pair];
    assign in_data[pair] = engine_active_q[pair] ? engine_beat : rx_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_active_q[pair] <= 1'b0;
        engine_beat_q[pair] <= '0;
        engine_buffer_q[pair] <= '0;
      end else if (cmd_valid[pair]) begin
        engine_active_q[pair] <= 1'b1;
        engine_beat_q[pair] <= '0;
        engine_buffer_q[pair] <= buffer_table_q[cmd_txn[pair]];
      end else if (engine_active_q[pair]) begin
        engine_active_q[pair] <= ~engine_last[pair];
        engine_beat_q[pair] <= engine_last[pair] ? '0 : engine_beat_q[pair] + BEAT_BITS'(1);
      end
    end
  end

  // reports to the ordering point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_done_q <= '0;
      dropped_q <= '0;
    end else begin
      dropped_q <= '0;
      for (int pair = 0; pair < 2; pair++) begin
        in_done_q[pair] <= (engine_active_q[pair] & engine_last[pair]) | (rx_to_bank[pair] & rx_last);
        if (out_valid[pair] & route_drop[pair] & out_last[pair]) begin
          dropped_q[out_txn[pair]] <= 1'b1;
        end
      end
    end
  end

  // Dropped lines are sent as one bit for each txn, so that the ordering point needs no compare.
  assign in_done = in_done_q;
  assign dropped = dropped_q;

  // Return 8 request and 2 write-line credits once every bank has swept its tags.
  assign init_active = all_init_done & (init_count_q != 3'd4);
  assign init_write = init_active & (init_count_q < 3'(WRITE_BUFFERS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count_q <= '0;
      req_credit_q <= '0;
      wr_credit_q <= 1'b0;
      wr_pending_q <= '0;
    end else begin
      if (init_active) begin
        init_count_q <= init_count_q + 3'd1;
      end
      req_credit_q <= {init_active, init_active} | pop;
      wr_credit_q <= init_write | (wr_pending_q != 2'd0);
      wr_pending_q <= wr_pending_q + 2'(buffer_freed[0]) + 2'(buffer_freed[1]) - 2'(wr_pending_q != 2'd0);
    end
  end

  assign req_credit = req_credit_q;
  assign wr_credit = wr_credit_q;

endmodule

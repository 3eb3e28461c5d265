// Speculative fetch queue

module l2c_fetch_queue
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // allocation from the ordering point, [slot]
  input  logic [1:0] alloc_valid,
  input  logic [1:0][26:0] alloc_line,
  input  logic [1:0][3:0] alloc_txn,
  input  logic [1:0] alloc_eligible,
  output logic [3:0] free_count,

  // registered answers of the banks, [bank]
  input  logic [3:0] ans_valid,
  input  logic [3:0][25:0] ans_line,
  input  logic [3:0] ans_kill,
  input  logic [3:0] ans_fill,

  // read addresses to the pin slice
  output logic ar_push,
  output logic [26:0] ar_push_line,
  output logic [2:0] ar_push_id,
  input  logic ar_credit,

  // fill buffer reports and the buffers given back
  input  logic report_valid,
  input  logic [2:0] report_id,
  input  logic report_err,
  input  logic [1:0] report_buffer,
  output logic [3:0] release_buffers,

  // lines sent by the crossbar centre, [destination cluster]
  input  logic [1:0] fill_done,
  input  logic [1:0][1:0] fill_done_buffer,

  // lines waiting in a fill buffer, [txn]
  output logic [15:0] fill_present,
  output logic [15:0] fill_error,
  output logic [15:0][1:0] fill_buffer
);

  localparam int ENTRIES = FETCH_ENTRIES;

  typedef enum logic [2:0] {
    FETCH_FREE,
    FETCH_WAIT,
    FETCH_READY,
    FETCH_SENT,
    FETCH_DATA
  } fetch_state_e;

  // fetch entries
  fetch_state_e state_q [ENTRIES];
  fetch_state_e state_d [ENTRIES];
  logic [ENTRIES-1:0] killed_q;
  logic [ENTRIES-1:0] killed_d;
  logic [3:0] free_count_q;
  logic [3:0] free_count_d;

  // Each entry loads its line and txn on its own gated clock. Verilator reports that as drivers
  // with different clocking, which costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [ENTRIES-1:0][26:0] line_q;
  logic [ENTRIES-1:0][3:0] txn_q;
  // verilator lint_on MULTIDRIVEN

  // buffers holding a line for an entry
  logic [3:0] buffer_valid_q;
  logic [3:0] buffer_valid_d;
  logic [3:0][2:0] buffer_entry_q;
  logic [3:0][3:0] buffer_txn_q;
  logic [3:0] buffer_err_q;
  logic [3:0] release_d;
  logic [3:0] release_q;
  logic [15:0] present_q;
  logic [15:0] error_q;
  logic [15:0][1:0] buffer_q;
  logic report_drop;

  // kill compare and issue
  logic [ENTRIES-1:0] kill_now;
  logic [ENTRIES-1:0] answer_now;
  logic [ENTRIES-1:0] ready_entries;
  logic [1:0] credits_q;
  logic push;
  logic [2:0] ar_turn_q;
  logic [2:0] ar_pick;
  logic [7:0] ar_grant;
  logic [26:0] ar_line;
  logic push_q;
  logic [26:0] push_line_q;
  logic [2:0] push_id_q;
  logic push_clk;

  // allocation
  logic [ENTRIES-1:0] free_entries;
  logic [2:0] alloc_first;
  logic [2:0] alloc_second;
  logic [ENTRIES-1:0] alloc_onehot [2];
  logic report_clk;

  function automatic logic [2:0] lowest8(logic [7:0] vector);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // the two lowest free entries take the allocations
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries[e] = state_q[e] == FETCH_FREE;
    end
  end

  assign alloc_first = lowest8(free_entries);
  assign alloc_second = lowest8(free_entries & ~(8'd1 << alloc_first));

  always_comb begin
    alloc_onehot[0] = '0;
    alloc_onehot[1] = '0;
    alloc_onehot[0][alloc_first] = alloc_valid[0];
    alloc_onehot[1][alloc_second] = alloc_valid[1];
  end

  // Compare every entry with the answers of this cycle. This is the kill path.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      kill_now[e] = 1'b0;
      answer_now[e] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (ans_valid[b] & (ans_line[b] == line_q[e][26:1]) & (line_q[e][0] == 1'(b % 2))) begin
          answer_now[e] = answer_now[e] | ~ans_fill[b];
          kill_now[e] = kill_now[e] | ans_kill[b];
        end
      end
    end
  end

  // Send a fetch in the cycle after its first answer. The pick and the address come from
  // the entry states alone, and the kill compare of this cycle gates only the push.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready_entries[e] = state_q[e] == FETCH_READY;
    end
  end

  always_comb begin
    logic [7:0] rotated;
    logic [7:0] first;
    rotated = 8'({ready_entries, ready_entries} >> ar_turn_q);
    first = rotated & (~rotated + 8'd1);
    ar_grant = 8'({first, first} >> (4'd8 - 4'(ar_turn_q)));
    ar_pick = '0;
    ar_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (ar_grant[e]) begin
        ar_pick = ar_pick | 3'(e);
      end
      ar_line = ar_line | ({27{ar_grant[e]}} & line_q[e]);
    end
  end

  assign push = (credits_q != 2'd0) & (|(ar_grant & ~kill_now));

  // A line reported into a buffer is dropped when its fetch was killed.
  assign report_drop = killed_q[report_id] | kill_now[report_id];

  // next state of the fetch entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_d[e] = state_q[e];
      killed_d[e] = killed_q[e];
      case (state_q[e])
        FETCH_WAIT: begin
          if (kill_now[e]) begin
            state_d[e] = FETCH_FREE;
          end else if (answer_now[e]) begin
            state_d[e] = FETCH_READY;
          end
        end
        FETCH_READY: begin
          if (kill_now[e]) begin
            state_d[e] = FETCH_FREE;
          end
        end
        FETCH_SENT: begin
          if (kill_now[e]) begin
            killed_d[e] = 1'b1;
          end
        end
        FETCH_DATA: begin
          if (kill_now[e]) begin
            state_d[e] = FETCH_FREE;
          end
        end
        default: begin
        end
      endcase
      if (push & ar_grant[e]) begin
        state_d[e] = FETCH_SENT;
        killed_d[e] = 1'b0;
      end
      if (report_valid & (report_id == 3'(e))) begin
        state_d[e] = report_drop ? FETCH_FREE : FETCH_DATA;
      end
      for (int c = 0; c < 2; c++) begin
        if (fill_done[c] & buffer_valid_q[fill_done_buffer[c]] & (buffer_entry_q[fill_done_buffer[c]] == 3'(e))) begin
          state_d[e] = FETCH_FREE;
        end
      end
      if (alloc_onehot[0][e] | alloc_onehot[1][e]) begin
        state_d[e] = (alloc_onehot[0][e] ? alloc_eligible[0] : alloc_eligible[1]) ? FETCH_READY : FETCH_WAIT;
      end
    end
  end

  // next state of the buffers, and the buffers to give back
  always_comb begin
    buffer_valid_d = buffer_valid_q;
    release_d = '0;
    for (int f = 0; f < 4; f++) begin
      if (buffer_valid_q[f] & kill_now[buffer_entry_q[f]]) begin
        buffer_valid_d[f] = 1'b0;
        release_d[f] = 1'b1;
      end
      for (int c = 0; c < 2; c++) begin
        if (fill_done[c] & (fill_done_buffer[c] == 2'(f))) begin
          buffer_valid_d[f] = 1'b0;
          release_d[f] = 1'b1;
        end
      end
    end
    if (report_valid) begin
      buffer_valid_d[report_buffer] = ~report_drop;
      release_d[report_buffer] = report_drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e] <= FETCH_FREE;
      end
      killed_q <= '0;
      buffer_valid_q <= '0;
      release_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e] <= state_d[e];
      end
      killed_q <= killed_d;
      buffer_valid_q <= buffer_valid_d;
      release_q <= release_d;
    end
  end

  // gate the entry fields
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[0][e] | alloc_onehot[1][e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (alloc_onehot[0][e]) begin
        line_q[e] <= alloc_line[0];
        txn_q[e] <= alloc_txn[0];
      end else if (alloc_onehot[1][e]) begin
        line_q[e] <= alloc_line[1];
        txn_q[e] <= alloc_txn[1];
      end
    end
  end

  // gate the buffer reports
  l2c_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_valid),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (report_valid) begin
      buffer_entry_q[report_buffer] <= report_id;
      buffer_txn_q[report_buffer] <= txn_q[report_id];
      buffer_err_q[report_buffer] <= report_err;
    end
  end

  assign release_buffers = release_q;

  // Count the free entries after the coming edge from the present state, less the allocations.
  // Entries freed in this cycle show one cycle later, which keeps the kill compare off this count.
  always_comb begin
    free_count_d = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count_d = free_count_d + 4'(free_entries[e]);
    end
    free_count_d = free_count_d - 4'(alloc_valid[0]) - 4'(alloc_valid[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= 4'(ENTRIES);
    end else begin
      free_count_q <= free_count_d;
    end
  end

  assign free_count = free_count_q;

  // Show each waiting line under its txn, so that the ordering point needs no compare.
  // A buffer freed in this cycle still shows for one more, which no txn can use: a kill
  // comes with an answer that takes the txn out of the memory class first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= '0;
      error_q <= '0;
      buffer_q <= '0;
    end else begin
      present_q <= '0;
      error_q <= '0;
      buffer_q <= '0;
      for (int f = 0; f < 4; f++) begin
        if (buffer_valid_q[f]) begin
          present_q[buffer_txn_q[f]] <= 1'b1;
          error_q[buffer_txn_q[f]] <= buffer_err_q[f];
          buffer_q[buffer_txn_q[f]] <= 2'(f);
        end
      end
    end
  end

  assign fill_present = present_q;
  assign fill_error = error_q;
  assign fill_buffer = buffer_q;

  // read address handed to the pin slice against its two credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 2'd2;
      ar_turn_q <= '0;
      push_q <= 1'b0;
    end else begin
      credits_q <= credits_q - 2'(push) + 2'(ar_credit);
      push_q <= push;
      if (push) begin
        ar_turn_q <= ar_pick + 3'd1;
      end
    end
  end

  // gate the pushed address
  // The gate also opens in reset, so that the reset branch runs in simulations where rst_n
  // starts low and never falls.
  l2c_clock_gate u_push_gate (
    .clk         (clk),
    .enable      ((|ready_entries) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_line_q <= '0;
      push_id_q <= '0;
    end else begin
      if (|ready_entries) begin
        push_line_q <= ar_line;
        push_id_q <= ar_pick;
      end
    end
  end

  assign ar_push = push_q;
  assign ar_push_line = push_line_q;
  assign ar_push_id = push_id_q;

endmodule

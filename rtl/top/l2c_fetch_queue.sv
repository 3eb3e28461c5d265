// Speculative fetch queue and fill buffers

module l2c_fetch_queue
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_ready,
  input  logic axi_phase,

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

  // AXI4 read channels
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [31:0] axi_araddr,
  output logic [2:0] axi_arid,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [2:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,

  // fill buffers
  output logic [3:0] fill_valid,
  output logic [3:0][3:0] fill_txn,
  output logic [3:0] fill_err,
  output logic [3:0][255:0] fill_data,
  input  logic [1:0] fill_done,
  input  logic [1:0][1:0] fill_done_buffer
);

  localparam int ENTRIES = FETCH_ENTRIES;

  typedef enum logic [2:0] {
    FETCH_FREE,
    FETCH_WAIT,
    FETCH_READY,
    FETCH_SENT,
    FETCH_DATA
  } fetch_state_e;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_PENDING,
    BUFFER_VALID
  } buffer_state_e;

  // fetch entries
  fetch_state_e state_q [ENTRIES];
  logic [26:0] line_q [ENTRIES];
  logic [3:0] txn_q [ENTRIES];
  logic [ENTRIES-1:0] killed_q;
  fetch_state_e state_d [ENTRIES];
  logic [ENTRIES-1:0] killed_d;

  // fill buffers
  buffer_state_e buffer_state_q [4];
  logic [2:0] buffer_entry_q [4];
  logic [3:0] buffer_txn_q [4];
  logic [3:0] buffer_err_q;
  buffer_state_e buffer_state_d [4];
  logic [1:0] buffer_alloc_q;
  logic [1:0] buffer_alloc_d;
  logic buffer_any_free_d;

  // kill compare
  logic [ENTRIES-1:0] kill_now;
  logic [ENTRIES-1:0] answer_now;
  logic [ENTRIES-1:0] issue_go;

  // AR and R registers
  logic arvalid_q;
  logic [26:0] arline_q;
  logic [2:0] arid_q;
  logic [2:0] ar_turn_q;
  logic ar_free;
  logic ar_load;
  logic [2:0] ar_pick;
  logic [7:0] ar_grant;
  logic [26:0] ar_line;
  logic rready_q;
  logic r_capture;
  logic r_pending_q;
  logic [2:0] r_id_q;
  logic r_err_q;
  logic [1:0] r_buffer_q;
  logic r_drop;

  // allocation
  logic [ENTRIES-1:0] free_entries;
  logic [2:0] alloc_first;
  logic [2:0] alloc_second;
  logic [ENTRIES-1:0] alloc_onehot [2];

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

  // free entries and the two lowest for allocation
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries[e] = state_q[e] == FETCH_FREE;
      free_count = free_count + 4'(free_entries[e]);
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

  // send a fetch once its first answer is in, unless that answer kills it
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      issue_go[e] = ((state_q[e] == FETCH_READY) | ((state_q[e] == FETCH_WAIT) & answer_now[e])) & ~kill_now[e];
    end
  end

  // Pick one-hot, so that the address is an AND-OR of the entries on the kill path.
  always_comb begin
    logic [7:0] rotated;
    logic [7:0] first;
    rotated = 8'({issue_go, issue_go} >> ar_turn_q);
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

  assign ar_free = ~arvalid_q | axi_arready;
  assign ar_load = axi_phase & ar_free & (|issue_go);

  // capture R data straight into a free fill buffer
  assign r_capture = axi_phase & axi_rvalid & rready_q;
  assign r_drop = killed_q[r_id_q] | kill_now[r_id_q];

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
      if (ar_load & ar_grant[e]) begin
        state_d[e] = FETCH_SENT;
        killed_d[e] = 1'b0;
      end
      if (r_pending_q & (r_id_q == 3'(e))) begin
        state_d[e] = r_drop ? FETCH_FREE : FETCH_DATA;
      end
      for (int c = 0; c < 2; c++) begin
        if (fill_done[c] & (buffer_entry_q[fill_done_buffer[c]] == 3'(e)) & (buffer_state_q[fill_done_buffer[c]] == BUFFER_VALID)) begin
          state_d[e] = FETCH_FREE;
        end
      end
      if (alloc_onehot[0][e] | alloc_onehot[1][e]) begin
        state_d[e] = (alloc_onehot[0][e] ? alloc_eligible[0] : alloc_eligible[1]) ? FETCH_READY : FETCH_WAIT;
      end
    end
  end

  // next state of the fill buffers
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      buffer_state_d[f] = buffer_state_q[f];
      if (r_capture & (buffer_alloc_q == 2'(f))) begin
        buffer_state_d[f] = BUFFER_PENDING;
      end
      if (r_pending_q & (r_buffer_q == 2'(f))) begin
        buffer_state_d[f] = r_drop ? BUFFER_FREE : BUFFER_VALID;
      end
      if ((buffer_state_q[f] == BUFFER_VALID) & kill_now[buffer_entry_q[f]]) begin
        buffer_state_d[f] = BUFFER_FREE;
      end
      for (int c = 0; c < 2; c++) begin
        if (fill_done[c] & (fill_done_buffer[c] == 2'(f))) begin
          buffer_state_d[f] = BUFFER_FREE;
        end
      end
    end
  end

  always_comb begin
    buffer_alloc_d = 2'd0;
    buffer_any_free_d = 1'b0;
    for (int f = 3; f >= 0; f--) begin
      if (buffer_state_d[f] == BUFFER_FREE) begin
        buffer_alloc_d = 2'(f);
        buffer_any_free_d = 1'b1;
      end
    end
  end

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e] <= FETCH_FREE;
      end
      killed_q <= '0;
      for (int f = 0; f < 4; f++) begin
        buffer_state_q[f] <= BUFFER_FREE;
      end
      buffer_alloc_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e] <= state_d[e];
      end
      killed_q <= killed_d;
      for (int f = 0; f < 4; f++) begin
        buffer_state_q[f] <= buffer_state_d[f];
      end
      buffer_alloc_q <= buffer_alloc_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_onehot[0][e]) begin
        line_q[e] <= alloc_line[0];
        txn_q[e] <= alloc_txn[0];
      end else if (alloc_onehot[1][e]) begin
        line_q[e] <= alloc_line[1];
        txn_q[e] <= alloc_txn[1];
      end
    end
    for (int f = 0; f < 4; f++) begin
      if (r_pending_q & (r_buffer_q == 2'(f))) begin
        buffer_entry_q[f] <= r_id_q;
        buffer_txn_q[f] <= txn_q[r_id_q];
        buffer_err_q[f] <= r_err_q;
      end
    end
  end

  // AR register, changed only at memory clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      arline_q <= '0;
      arid_q <= '0;
      ar_turn_q <= '0;
    end else if (ar_load) begin
      arvalid_q <= 1'b1;
      arline_q <= ar_line;
      arid_q <= ar_pick;
      ar_turn_q <= ar_pick + 3'd1;
    end else if (axi_phase & axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {arline_q, 5'd0};
  assign axi_arid = arid_q;

  // R handshake and the line data into the fill buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_pending_q <= 1'b0;
      r_id_q <= '0;
      r_err_q <= 1'b0;
      r_buffer_q <= '0;
    end else begin
      if (axi_phase) begin
        rready_q <= core_ready & buffer_any_free_d;
      end
      r_pending_q <= r_capture;
      if (r_capture) begin
        r_id_q <= axi_rid;
        r_err_q <= axi_rresp[1];
        r_buffer_q <= buffer_alloc_q;
      end
    end
  end

  assign axi_rready = rready_q;

  for (genvar f = 0; f < 4; f++) begin : g_buffer
    logic buffer_clk;
    logic [255:0] data_q;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_capture & (buffer_alloc_q == 2'(f))),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data_q <= axi_rdata;
    end

    assign fill_data[f] = data_q;
    assign fill_valid[f] = buffer_state_q[f] == BUFFER_VALID;
    assign fill_txn[f] = buffer_txn_q[f];
    assign fill_err[f] = buffer_err_q[f];
  end

endmodule

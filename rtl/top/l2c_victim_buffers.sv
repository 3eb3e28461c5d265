// Victim buffers and write-back

module l2c_victim_buffers
  import l2c_pkg::*;
#(
  localparam int BEAT_BITS = (TRANSFER_WIDTH < 256) ? $clog2(256 / TRANSFER_WIDTH) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_ready,

  // victim beats from the crossbar centre, [source port]
  input  logic [1:0] victim_write,
  input  logic [1:0][BEAT_BITS-1:0] victim_beat,
  input  logic [1:0][TRANSFER_WIDTH-1:0] victim_data,
  input  logic [1:0] victim_last,
  input  logic [1:0][26:0] victim_line,

  // one buffer kept for the next victim line of each port that asks
  input  logic [1:0] victim_want,
  output logic [1:0] victim_ok,
  output logic [1:0] victim_seq,

  // lines held for the request compare
  output logic [3:0] hold,
  output logic [3:0][26:0] hold_line,

  // write-backs through the pin slice
  output logic w_offer,
  output logic [1:0] w_offer_id,
  output logic [26:0] w_offer_line,
  output logic [255:0] w_offer_data,
  input  logic w_taken,
  input  logic [1:0] w_taken_id,
  input  logic b_push,
  input  logic [1:0] b_push_id,
  input  logic b_push_err,
  output logic mem_write_error
);

  localparam int W = TRANSFER_WIDTH;

  typedef enum logic [2:0] {
    VICTIM_FREE,
    VICTIM_KEPT,
    VICTIM_FILLING,
    VICTIM_READY,
    VICTIM_SENT
  } victim_state_e;

  victim_state_e state_q [4];
  victim_state_e state_d [4];
  logic [3:0][26:0] line_q;
  logic [255:0] data [4];
  logic line_clk;

  // kept buffer of each port
  logic [1:0] kept_q;
  logic [1:0][1:0] kept_id_q;
  logic [1:0] seq_q;
  logic kept_turn_q;
  logic [1:0][1:0] current_q;
  logic [1:0][1:0] target;
  logic [1:0] first_beat;
  logic [3:0] free_buffers;
  logic [1:0] keep;
  logic [1:0][1:0] keep_id;

  // offer to the pin slice
  logic [3:0] ready_d;
  logic offer_q;
  logic [1:0] offer_id_q;
  logic [1:0] send_turn_q;
  logic [1:0] send_pick;
  logic write_error_q;

  function automatic logic [1:0] lowest4(logic [3:0] vector);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (vector[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // The first beat of a line goes to the port's kept buffer, the rest follow it.
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign first_beat[port] = victim_write[port] & (victim_beat[port] == '0);
    assign target[port] = (victim_beat[port] == '0) ? kept_id_q[port] : current_q[port];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_q[port] <= '0;
      end else if (first_beat[port]) begin
        current_q[port] <= kept_id_q[port];
      end
    end
  end

  // next state of the buffers
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      state_d[v] = state_q[v];
      for (int port = 0; port < 2; port++) begin
        if (keep[port] & (keep_id[port] == 2'(v))) begin
          state_d[v] = VICTIM_KEPT;
        end
        if (victim_write[port] & (target[port] == 2'(v))) begin
          state_d[v] = victim_last[port] ? VICTIM_READY : VICTIM_FILLING;
        end
      end
      if (w_taken & (w_taken_id == 2'(v))) begin
        state_d[v] = VICTIM_SENT;
      end
      if (b_push & (b_push_id == 2'(v))) begin
        state_d[v] = VICTIM_FREE;
      end
    end
  end

  // Keep a free buffer for each asking port that has none. With one free the ports take turns.
  always_comb begin
    logic [3:0] rest;
    for (int v = 0; v < 4; v++) begin
      free_buffers[v] = state_q[v] == VICTIM_FREE;
    end
    keep = '0;
    keep_id[0] = lowest4(free_buffers);
    rest = free_buffers & ~(4'd1 << keep_id[0]);
    keep_id[1] = (kept_q[0] | ~victim_want[0] | kept_turn_q) ? keep_id[0] : lowest4(rest);
    if (core_ready & victim_want[1] & ~kept_q[1] & (kept_q[0] | ~victim_want[0] | kept_turn_q)) begin
      keep[1] = |free_buffers;
    end else begin
      keep[0] = core_ready & victim_want[0] & ~kept_q[0] & (|free_buffers);
      keep[1] = core_ready & victim_want[1] & ~kept_q[1] & (|rest);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 4; v++) begin
        state_q[v] <= VICTIM_FREE;
      end
      kept_q <= '0;
      kept_id_q <= '0;
      seq_q <= '0;
      kept_turn_q <= 1'b0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        state_q[v] <= state_d[v];
      end
      for (int port = 0; port < 2; port++) begin
        if (keep[port]) begin
          kept_q[port] <= 1'b1;
          kept_id_q[port] <= keep_id[port];
          seq_q[port] <= ~seq_q[port];
        end else if (first_beat[port]) begin
          kept_q[port] <= 1'b0;
        end
      end
      if (keep != 2'b00) begin
        kept_turn_q <= ~kept_turn_q;
      end
    end
  end

  assign victim_ok = kept_q;
  assign victim_seq = seq_q;

  // gate the victim lines
  l2c_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (|first_beat),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (first_beat[port]) begin
        line_q[kept_id_q[port]] <= victim_line[port];
      end
    end
  end

  // line data, one clock gate for each beat of each buffer
  for (genvar v = 0; v < 4; v++) begin : g_buffer
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic beat_clk;
      logic from_second;
      logic enable;
      logic [W-1:0] slice_q;

      assign from_second = victim_write[1] & (target[1] == 2'(v)) & (victim_beat[1] == BEAT_BITS'(beat));
      assign enable = from_second | (victim_write[0] & (target[0] == 2'(v)) & (victim_beat[0] == BEAT_BITS'(beat)));

      l2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        slice_q <= from_second ? victim_data[1] : victim_data[0];
      end

      assign data[v][W * beat +: W] = slice_q;
    end

    assign hold[v] = (state_q[v] != VICTIM_FREE) & (state_q[v] != VICTIM_KEPT);
    assign hold_line[v] = line_q[v];
    assign ready_d[v] = state_d[v] == VICTIM_READY;
  end

  // offer ready buffers in turn
  always_comb begin
    logic [3:0] rotated;
    rotated = 4'({ready_d, ready_d} >> send_turn_q);
    send_pick = lowest4(rotated) + send_turn_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_q <= 1'b0;
      offer_id_q <= '0;
      send_turn_q <= '0;
      write_error_q <= 1'b0;
    end else begin
      offer_q <= |ready_d;
      offer_id_q <= send_pick;
      if (w_taken) begin
        send_turn_q <= w_taken_id + 2'd1;
      end
      write_error_q <= b_push & b_push_err;
    end
  end

  assign w_offer = offer_q;
  assign w_offer_id = offer_id_q;
  assign w_offer_line = line_q[offer_id_q];
  assign w_offer_data = data[offer_id_q];
  assign mem_write_error = write_error_q;

endmodule

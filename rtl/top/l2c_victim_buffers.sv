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
  input  logic axi_phase,

  // victim beats from the crossbar centre, [source port]
  input  logic [1:0] victim_write,
  input  logic [1:0][BEAT_BITS-1:0] victim_beat,
  input  logic [1:0][TRANSFER_WIDTH-1:0] victim_data,
  input  logic [1:0] victim_last,
  input  logic [1:0][26:0] victim_line,
  output logic [1:0] victim_ok,

  // lines held for the request compare
  output logic [3:0] hold,
  output logic [3:0][26:0] hold_line,

  // AXI4 write channels
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [31:0] axi_awaddr,
  output logic [1:0] axi_awid,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bid,
  input  logic [1:0] axi_bresp,
  output logic mem_write_error
);

  localparam int W = TRANSFER_WIDTH;

  typedef enum logic [1:0] {
    VICTIM_FREE,
    VICTIM_FILLING,
    VICTIM_READY,
    VICTIM_SENT
  } victim_state_e;

  victim_state_e state_q [4];
  victim_state_e state_d [4];
  logic [26:0] line_q [4];
  logic [255:0] data [4];

  // buffer offered to each port for its next victim line
  logic [1:0] offer_ok_q;
  logic [1:0][1:0] offer_q;
  logic offer_turn_q;
  logic [1:0][1:0] current_q;
  logic [1:0][1:0] target;
  logic [2:0] free_count_d;
  logic [1:0] free_low_d;
  logic [1:0] free_high_d;

  // AW, W and B registers
  logic awvalid_q;
  logic [26:0] awline_q;
  logic [1:0] awid_q;
  logic wvalid_q;
  logic [255:0] wdata_q;
  logic bready_q;
  logic write_error_q;
  logic [1:0] send_turn_q;
  logic [3:0] ready_buffers;
  logic [1:0] send_pick;
  logic send_load;
  logic b_done;
  logic w_clk;

  // point the first beat at the offered buffer and the rest at the same one
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign target[port] = (victim_beat[port] == '0) ? offer_q[port] : current_q[port];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_q[port] <= '0;
      end else if (victim_write[port] & (victim_beat[port] == '0)) begin
        current_q[port] <= offer_q[port];
      end
    end
  end

  assign victim_ok = offer_ok_q;

  // next state of the buffers
  assign b_done = axi_phase & axi_bvalid & bready_q;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      state_d[v] = state_q[v];
      for (int port = 0; port < 2; port++) begin
        if (victim_write[port] & (target[port] == 2'(v))) begin
          state_d[v] = victim_last[port] ? VICTIM_READY : VICTIM_FILLING;
        end
      end
      if (send_load & (send_pick == 2'(v))) begin
        state_d[v] = VICTIM_SENT;
      end
      if (b_done & (axi_bid == 2'(v))) begin
        state_d[v] = VICTIM_FREE;
      end
    end
  end

  // count the buffers that will be free after the coming edge
  always_comb begin
    free_count_d = '0;
    free_low_d = '0;
    free_high_d = '0;
    for (int v = 3; v >= 0; v--) begin
      if (state_d[v] == VICTIM_FREE) begin
        free_count_d = free_count_d + 3'd1;
        free_low_d = 2'(v);
      end
    end
    for (int v = 0; v < 4; v++) begin
      if (state_d[v] == VICTIM_FREE) begin
        free_high_d = 2'(v);
      end
    end
  end

  // With one buffer free the ports take turns, so neither waits for good.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 4; v++) begin
        state_q[v] <= VICTIM_FREE;
      end
      offer_ok_q <= '0;
      offer_q <= '0;
      offer_turn_q <= 1'b0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        state_q[v] <= state_d[v];
      end
      offer_turn_q <= ~offer_turn_q;
      offer_q[0] <= free_low_d;
      offer_q[1] <= (free_count_d >= 3'd2) ? free_high_d : free_low_d;
      offer_ok_q[0] <= core_ready & ((free_count_d >= 3'd2) | ((free_count_d == 3'd1) & ~offer_turn_q));
      offer_ok_q[1] <= core_ready & ((free_count_d >= 3'd2) | ((free_count_d == 3'd1) & offer_turn_q));
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (victim_write[port] & (victim_beat[port] == '0)) begin
        line_q[offer_q[port]] <= victim_line[port];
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

    assign hold[v] = state_q[v] != VICTIM_FREE;
    assign hold_line[v] = line_q[v];
    assign ready_buffers[v] = state_q[v] == VICTIM_READY;
  end

  // send AW and W together at a memory clock edge, ready buffers in turn
  always_comb begin
    logic [3:0] rotated;
    logic [1:0] lowest;
    rotated = 4'({ready_buffers, ready_buffers} >> send_turn_q);
    lowest = 2'd0;
    for (int v = 3; v >= 0; v--) begin
      if (rotated[v]) begin
        lowest = 2'(v);
      end
    end
    send_pick = lowest + send_turn_q;
  end

  assign send_load = axi_phase & (~awvalid_q | axi_awready) & (~wvalid_q | axi_wready) & (|ready_buffers);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      awline_q <= '0;
      awid_q <= '0;
      wvalid_q <= 1'b0;
      send_turn_q <= '0;
      bready_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      if (send_load) begin
        awvalid_q <= 1'b1;
        awline_q <= line_q[send_pick];
        awid_q <= send_pick;
        wvalid_q <= 1'b1;
        send_turn_q <= send_pick + 2'd1;
      end else if (axi_phase) begin
        awvalid_q <= awvalid_q & ~axi_awready;
        wvalid_q <= wvalid_q & ~axi_wready;
      end
      if (axi_phase) begin
        bready_q <= core_ready;
      end
      write_error_q <= b_done & axi_bresp[1];
    end
  end

  l2c_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= data[send_pick];
  end

  assign axi_awvalid = awvalid_q;
  assign axi_awaddr = {awline_q, 5'd0};
  assign axi_awid = awid_q;
  assign axi_wvalid = wvalid_q;
  assign axi_wdata = wdata_q;
  assign axi_bready = bready_q;
  assign mem_write_error = write_error_q;

endmodule

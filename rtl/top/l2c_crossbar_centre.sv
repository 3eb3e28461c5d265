// Crossbar centre

module l2c_crossbar_centre
  import l2c_pkg::*;
#(
  localparam int BEAT_BITS = (TRANSFER_WIDTH < 256) ? $clog2(256 / TRANSFER_WIDTH) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // line buses from the cluster ports, [port]
  input  logic [1:0] tx_valid,
  input  logic [1:0][TRANSFER_WIDTH-1:0] tx_data,
  input  logic [1:0][3:0] tx_txn,
  input  logic [1:0] tx_last,
  input  logic [1:0] tx_err,
  input  logic [1:0] tx_victim,
  input  logic [1:0] tx_pair,

  // line buses to the cluster ports, [port]
  output logic [1:0] rx_valid,
  output logic [1:0][TRANSFER_WIDTH-1:0] rx_data,
  output logic [1:0][3:0] rx_txn,
  output logic [1:0] rx_last,
  output logic [1:0] rx_err,
  output logic [1:0] rx_pair,

  // a port may start an intervention toward the other cluster, [port]
  output logic [1:0] intervention_ok,

  // ordering point, [destination cluster]
  output logic [1:0] intervention_done,
  output logic [1:0][3:0] intervention_txn,
  output logic [1:0] intervention_err,
  input  logic [1:0] fill_cmd_valid,
  input  logic [1:0][1:0] fill_cmd_buffer,
  input  logic [1:0][3:0] fill_cmd_txn,
  input  logic [1:0] fill_cmd_pair,
  output logic [1:0] fill_cmd_ready,

  // ordering point and victim buffers, [source port]
  output logic [1:0] victim_done,
  output logic [1:0][3:0] victim_txn,
  output logic [1:0][3:0] victim_lookup_txn,
  output logic [1:0] victim_write,
  output logic [1:0][BEAT_BITS-1:0] victim_beat,
  output logic [1:0][TRANSFER_WIDTH-1:0] victim_data,
  output logic [1:0] victim_last,

  // beat reads of the fill buffers, [destination cluster]
  output logic [1:0] read_valid,
  output logic [1:0][1:0] read_buffer,
  output logic [1:0][BEAT_BITS-1:0] read_beat,
  input  logic [1:0][TRANSFER_WIDTH-1:0] read_data,
  input  logic [1:0] read_err,
  output logic [1:0] fill_done,
  output logic [1:0][1:0] fill_done_buffer
);

  localparam int W = TRANSFER_WIDTH;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_DRAIN,
    SEND_LINE,
    SEND_FLUSH
  } send_state_e;

  // beat position of the line on each incoming bus
  logic [1:0][BEAT_BITS-1:0] source_beat_q;

  // reports
  logic [1:0] victim_done_q;
  logic [1:0][3:0] victim_txn_q;
  logic [1:0] intervention_done_q;
  logic [1:0][3:0] intervention_txn_q;
  logic [1:0] intervention_err_q;

  for (genvar port = 0; port < 2; port++) begin : g_source
    if (BEATS > 1) begin : g_count
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          source_beat_q[port] <= '0;
        end else if (tx_valid[port]) begin
          source_beat_q[port] <= tx_last[port] ? '0 : source_beat_q[port] + BEAT_BITS'(1);
        end
      end
    end else begin : g_single
      assign source_beat_q[port] = '0;
    end


    // Register victim beats here, because the victim buffers sit at the far end of the spine.
    logic victim_clk;
    logic victim_write_q;
    logic [BEAT_BITS-1:0] victim_beat_q;
    logic [W-1:0] victim_data_q;
    logic victim_last_q;
    logic [3:0] victim_stage_txn_q;
    logic victim_in;

    assign victim_in = tx_valid[port] & tx_victim[port];

    // The gate also opens in reset, so that the reset branch of the beat fields runs in
    // simulations where rst_n starts low and never falls.
    l2c_clock_gate u_victim_gate (
      .clk         (clk),
      .enable      (victim_in | ~rst_n),
      .test_enable (scan_en),
      .gclk        (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      victim_data_q <= tx_data[port];
    end

    always_ff @(posedge victim_clk or negedge rst_n) begin
      if (!rst_n) begin
        victim_beat_q <= '0;
        victim_last_q <= 1'b0;
        victim_stage_txn_q <= '0;
      end else begin
        if (victim_in) begin
          victim_beat_q <= source_beat_q[port];
          victim_last_q <= tx_last[port];
          victim_stage_txn_q <= tx_txn[port];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        victim_write_q <= 1'b0;
        victim_done_q[port] <= 1'b0;
        victim_txn_q[port] <= '0;
      end else begin
        victim_write_q <= victim_in;
        victim_done_q[port] <= victim_write_q & victim_last_q;
        victim_txn_q[port] <= victim_stage_txn_q;
      end
    end

    assign victim_write[port] = victim_write_q;
    assign victim_beat[port] = victim_beat_q;
    assign victim_data[port] = victim_data_q;
    assign victim_last[port] = victim_last_q;
    assign victim_lookup_txn[port] = victim_stage_txn_q;
  end

  assign victim_done = victim_done_q;
  assign victim_txn = victim_txn_q;

  // toward cluster c, from the port of the other cluster
  for (genvar c = 0; c < 2; c++) begin : g_direction
    localparam int SOURCE = 1 - c;

    send_state_e state_q;
    logic [1:0] buffer_q;
    logic [3:0] txn_q;
    logic pair_q;
    logic [BEAT_BITS-1:0] beat_q;
    logic allow_q;
    logic busy_q;
    logic err_q;

    logic beat_in;
    logic send_beat;
    logic send_last;
    logic read_valid_q;
    logic [BEAT_BITS-1:0] read_beat_q;
    logic read_last_q;
    logic data_valid_q;
    logic data_last_q;
    logic data_end;
    send_state_e state_d;
    logic send_clk;

    logic out_valid_q;
    logic [W-1:0] out_data_q;
    logic [3:0] out_txn_q;
    logic out_last_q;
    logic out_err_q;
    logic out_pair_q;
    logic out_intervention_q;
    logic out_clk;

    // intervention beats, which leave the peer bank of their own pair
    assign beat_in = tx_valid[SOURCE] & ~tx_victim[SOURCE];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
      end else if (beat_in) begin
        busy_q <= ~tx_last[SOURCE];
      end
    end

    // report the end of each intervention line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        err_q <= 1'b0;
        intervention_done_q[c] <= 1'b0;
        intervention_txn_q[c] <= '0;
        intervention_err_q[c] <= 1'b0;
      end else begin
        if (out_valid_q & out_intervention_q) begin
          err_q <= ~out_last_q & (err_q | out_err_q);
        end
        intervention_done_q[c] <= out_valid_q & out_intervention_q & out_last_q;
        intervention_txn_q[c] <= out_txn_q;
        intervention_err_q[c] <= err_q | out_err_q;
      end
    end

    // Before a memory line goes out, stop new interventions and let the last one finish.
    // Each beat is read from its fill buffer two cycles before it reaches the output register.
    assign fill_cmd_ready[c] = state_q == SEND_IDLE;
    assign send_beat = ((state_q == SEND_DRAIN) & ~busy_q & ~beat_in) | (state_q == SEND_LINE);
    assign send_last = send_beat & (beat_q == LAST_BEAT);
    assign data_end = data_valid_q & data_last_q;

    always_comb begin
      state_d = state_q;
      case (state_q)
        SEND_IDLE: begin
          if (fill_cmd_valid[c]) begin
            state_d = SEND_DRAIN;
          end
        end
        SEND_FLUSH: begin
          if (data_end) begin
            state_d = SEND_IDLE;
          end
        end
        default: begin
          if (send_last) begin
            state_d = SEND_FLUSH;
          end else if (send_beat) begin
            state_d = SEND_LINE;
          end
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= SEND_IDLE;
        allow_q <= 1'b1;
        read_valid_q <= 1'b0;
        data_valid_q <= 1'b0;
        data_last_q <= 1'b0;
      end else begin
        state_q <= state_d;
        allow_q <= state_d == SEND_IDLE;
        read_valid_q <= send_beat;
        data_valid_q <= read_valid_q;
        data_last_q <= read_last_q;
      end
    end

    // gate the line command fields
    // The gate stays open through the drain and the line, because send_beat waits on beat_in,
    // which comes from the banks' outbound queues through the port too late for a gate.
    l2c_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (((state_q == SEND_IDLE) & fill_cmd_valid[c]) | (state_q == SEND_DRAIN) | (state_q == SEND_LINE) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (send_clk)
    );

    always_ff @(posedge send_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_q <= '0;
        txn_q <= '0;
        pair_q <= 1'b0;
        beat_q <= '0;
        read_beat_q <= '0;
        read_last_q <= 1'b0;
      end else begin
        if ((state_q == SEND_IDLE) & fill_cmd_valid[c]) begin
          buffer_q <= fill_cmd_buffer[c];
          txn_q <= fill_cmd_txn[c];
          pair_q <= fill_cmd_pair[c];
          beat_q <= '0;
        end else if (send_beat) begin
          beat_q <= send_last ? '0 : beat_q + BEAT_BITS'(1);
        end
        if (send_beat) begin
          read_beat_q <= beat_q;
          read_last_q <= send_last;
        end
      end
    end

    assign intervention_ok[SOURCE] = allow_q;
    assign read_valid[c] = read_valid_q;
    assign read_buffer[c] = buffer_q;
    assign read_beat[c] = read_beat_q;
    assign fill_done[c] = data_end;
    assign fill_done_buffer[c] = buffer_q;

    // register the beat toward the port
    l2c_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (beat_in | data_valid_q | ~rst_n),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data_q <= beat_in ? tx_data[SOURCE] : read_data[c];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= beat_in | data_valid_q;
      end
    end

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_txn_q <= '0;
        out_last_q <= 1'b0;
        out_err_q <= 1'b0;
        out_pair_q <= 1'b0;
        out_intervention_q <= 1'b0;
      end else begin
        if (beat_in) begin
          out_txn_q <= tx_txn[SOURCE];
          out_last_q <= tx_last[SOURCE];
          out_err_q <= tx_err[SOURCE];
          out_pair_q <= tx_pair[SOURCE];
          out_intervention_q <= 1'b1;
        end else if (data_valid_q) begin
          out_txn_q <= txn_q;
          out_last_q <= data_last_q;
          out_err_q <= read_err[c];
          out_pair_q <= pair_q;
          out_intervention_q <= 1'b0;
        end
      end
    end

    assign rx_valid[c] = out_valid_q;
    assign rx_data[c] = out_data_q;
    assign rx_txn[c] = out_txn_q;
    assign rx_last[c] = out_last_q;
    assign rx_err[c] = out_err_q;
    assign rx_pair[c] = out_pair_q;
  end

  assign intervention_done = intervention_done_q;
  assign intervention_txn = intervention_txn_q;
  assign intervention_err = intervention_err_q;

endmodule

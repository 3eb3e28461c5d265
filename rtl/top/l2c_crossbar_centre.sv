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
  input  logic [15:0] txn_pair,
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

  // fill buffers
  input  logic [3:0][255:0] fill_data,
  input  logic [3:0] fill_err,
  output logic [1:0] fill_done,
  output logic [1:0][1:0] fill_done_buffer
);

  localparam int W = TRANSFER_WIDTH;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_DRAIN,
    SEND_LINE
  } send_state_e;

  // beat position of the line on each incoming bus
  logic [1:0][BEAT_BITS-1:0] source_beat_q;
  logic [1:0] source_first;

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

    assign source_first[port] = source_beat_q[port] == '0;

    // pass victims to the victim buffers
    assign victim_write[port] = tx_valid[port] & tx_victim[port];
    assign victim_beat[port] = source_beat_q[port];
    assign victim_data[port] = tx_data[port];
    assign victim_last[port] = tx_last[port];
    assign victim_lookup_txn[port] = tx_txn[port];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        victim_done_q[port] <= 1'b0;
        victim_txn_q[port] <= '0;
      end else begin
        victim_done_q[port] <= victim_write[port] & tx_last[port];
        victim_txn_q[port] <= tx_txn[port];
      end
    end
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
    logic line_pair_q;
    logic err_q;

    logic beat_in;
    logic line_pair;
    logic send_beat;
    logic send_last;
    logic [255:0] send_line;
    logic [W-1:0] send_beat_data;
    send_state_e state_d;

    logic out_valid_q;
    logic [W-1:0] out_data_q;
    logic [3:0] out_txn_q;
    logic out_last_q;
    logic out_err_q;
    logic out_pair_q;
    logic out_intervention_q;
    logic out_clk;

    // intervention beats
    assign beat_in = tx_valid[SOURCE] & ~tx_victim[SOURCE];
    assign line_pair = source_first[SOURCE] ? txn_pair[tx_txn[SOURCE]] : line_pair_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
        line_pair_q <= 1'b0;
      end else if (beat_in) begin
        busy_q <= ~tx_last[SOURCE];
        line_pair_q <= line_pair;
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
    assign fill_cmd_ready[c] = state_q == SEND_IDLE;
    assign send_beat = ((state_q == SEND_DRAIN) & ~busy_q & ~beat_in) | (state_q == SEND_LINE);
    assign send_last = send_beat & (beat_q == LAST_BEAT);
    assign send_line = fill_data[buffer_q];

    if (BEATS > 1) begin : g_select
      assign send_beat_data = send_line[W * beat_q +: W];
    end else begin : g_whole
      assign send_beat_data = send_line;
    end

    always_comb begin
      state_d = state_q;
      case (state_q)
        SEND_IDLE: begin
          if (fill_cmd_valid[c]) begin
            state_d = SEND_DRAIN;
          end
        end
        default: begin
          if (send_last) begin
            state_d = SEND_IDLE;
          end else if (send_beat) begin
            state_d = SEND_LINE;
          end
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= SEND_IDLE;
        buffer_q <= '0;
        txn_q <= '0;
        pair_q <= 1'b0;
        beat_q <= '0;
        allow_q <= 1'b1;
      end else begin
        state_q <= state_d;
        allow_q <= state_d == SEND_IDLE;
        if ((state_q == SEND_IDLE) & fill_cmd_valid[c]) begin
          buffer_q <= fill_cmd_buffer[c];
          txn_q <= fill_cmd_txn[c];
          pair_q <= fill_cmd_pair[c];
          beat_q <= '0;
        end else if (send_beat) begin
          beat_q <= send_last ? '0 : beat_q + BEAT_BITS'(1);
        end
      end
    end

    assign intervention_ok[SOURCE] = allow_q;
    assign fill_done[c] = send_last;
    assign fill_done_buffer[c] = buffer_q;

    // register the beat toward the port
    l2c_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (beat_in | send_beat),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data_q <= beat_in ? tx_data[SOURCE] : send_beat_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        out_txn_q <= '0;
        out_last_q <= 1'b0;
        out_err_q <= 1'b0;
        out_pair_q <= 1'b0;
        out_intervention_q <= 1'b0;
      end else begin
        out_valid_q <= beat_in | send_beat;
        if (beat_in) begin
          out_txn_q <= tx_txn[SOURCE];
          out_last_q <= tx_last[SOURCE];
          out_err_q <= tx_err[SOURCE];
          out_pair_q <= line_pair;
          out_intervention_q <= 1'b1;
        end else if (send_beat) begin
          out_txn_q <= txn_q;
          out_last_q <= beat_q == LAST_BEAT;
          out_err_q <= fill_err[buffer_q];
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

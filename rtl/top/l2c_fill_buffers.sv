// Fill buffers

module l2c_fill_buffers
  import l2c_pkg::*;
#(
  localparam int BEAT_BITS = (TRANSFER_WIDTH < 256) ? $clog2(256 / TRANSFER_WIDTH) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // read data from the pin slice
  input  logic r_push,
  input  logic [2:0] r_push_id,
  input  logic r_push_err,
  input  logic [255:0] r_push_data,
  output logic free_one,
  output logic free_two,

  // buffer reports to the fetch queue and buffers it gives back
  output logic report_valid,
  output logic [2:0] report_id,
  output logic report_err,
  output logic [1:0] report_buffer,
  input  logic [3:0] release_buffers,

  // beat reads of the crossbar centre, [destination cluster]
  input  logic [1:0] read_valid,
  input  logic [1:0][1:0] read_buffer,
  input  logic [1:0][BEAT_BITS-1:0] read_beat,
  output logic [1:0][TRANSFER_WIDTH-1:0] read_data,
  output logic [1:0] read_err
);

  localparam int W = TRANSFER_WIDTH;

  logic [3:0] busy_q;
  logic [3:0] busy_d;
  logic [1:0] alloc_q;
  logic [1:0] alloc_d;
  logic [2:0] free_count_d;
  logic free_one_q;
  logic free_two_q;
  logic [3:0] err_q;
  logic [255:0] data [4];

  logic report_valid_q;
  logic [2:0] report_id_q;
  logic report_err_q;
  logic [1:0] report_buffer_q;

  // next occupancy and the lowest free buffer
  always_comb begin
    busy_d = busy_q & ~release_buffers;
    if (r_push) begin
      busy_d[alloc_q] = 1'b1;
    end
    alloc_d = 2'd0;
    free_count_d = '0;
    for (int f = 3; f >= 0; f--) begin
      if (!busy_d[f]) begin
        alloc_d = 2'(f);
        free_count_d = free_count_d + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      alloc_q <= '0;
      free_one_q <= 1'b0;
      free_two_q <= 1'b0;
      report_valid_q <= 1'b0;
      report_id_q <= '0;
      report_err_q <= 1'b0;
      report_buffer_q <= '0;
    end else begin
      busy_q <= busy_d;
      alloc_q <= alloc_d;
      free_one_q <= free_count_d != 3'd0;
      free_two_q <= free_count_d >= 3'd2;
      report_valid_q <= r_push;
      if (r_push) begin
        report_id_q <= r_push_id;
        report_err_q <= r_push_err;
        report_buffer_q <= alloc_q;
      end
    end
  end

  assign free_one = free_one_q;
  assign free_two = free_two_q;
  assign report_valid = report_valid_q;
  assign report_id = report_id_q;
  assign report_err = report_err_q;
  assign report_buffer = report_buffer_q;

  // line data
  for (genvar f = 0; f < 4; f++) begin : g_buffer
    logic buffer_clk;
    logic [255:0] data_q;
    logic line_err_q;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_push & (alloc_q == 2'(f))),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data_q <= r_push_data;
    end

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_err_q <= 1'b0;
      end else begin
        line_err_q <= r_push_err;
      end
    end

    assign data[f] = data_q;
    assign err_q[f] = line_err_q;
  end

  // register the beat asked for by each direction
  for (genvar c = 0; c < 2; c++) begin : g_read
    logic read_clk;
    logic [W-1:0] beat_q;
    logic err_read_q;
    logic [255:0] line;
    logic [W-1:0] beat;

    assign line = data[read_buffer[c]];

    if (BEATS > 1) begin : g_select
      assign beat = line[W * read_beat[c] +: W];
    end else begin : g_whole
      logic unused_beat;
      assign unused_beat = read_beat[c];
      assign beat = line;
    end

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid[c]),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      beat_q <= beat;
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        err_read_q <= 1'b0;
      end else begin
        err_read_q <= err_q[read_buffer[c]];
      end
    end

    assign read_data[c] = beat_q;
    assign read_err[c] = err_read_q;
  end

endmodule

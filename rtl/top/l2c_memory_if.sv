// Memory interface

module l2c_memory_if
  import l2c_pkg::*;
#(
  localparam int BEAT_BITS = (TRANSFER_WIDTH < 256) ? $clog2(256 / TRANSFER_WIDTH) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_ready,
  input  logic axi_phase,

  // fetch allocation from the ordering point
  input  logic [1:0] fetch_valid,
  input  logic [1:0][26:0] fetch_line,
  input  logic [1:0][3:0] fetch_txn,
  input  logic [1:0] fetch_eligible,
  output logic [3:0] fetch_free_count,

  // registered answers of the banks
  input  logic [3:0] ans_valid,
  input  logic [3:0][25:0] ans_line,
  input  logic [3:0] ans_kill,
  input  logic [3:0] ans_fill,

  // lines waiting in a fill buffer, [txn]
  output logic [15:0] fill_present,
  output logic [15:0] fill_error,
  output logic [15:0][1:0] fill_buffer,

  // beat reads of the crossbar centre, [destination cluster]
  input  logic [1:0] read_valid,
  input  logic [1:0][1:0] read_buffer,
  input  logic [1:0][BEAT_BITS-1:0] read_beat,
  output logic [1:0][TRANSFER_WIDTH-1:0] read_data,
  output logic [1:0] read_err,
  input  logic [1:0] fill_done,
  input  logic [1:0][1:0] fill_done_buffer,

  // victim lines
  input  logic [1:0] victim_write,
  input  logic [1:0][BEAT_BITS-1:0] victim_beat,
  input  logic [1:0][TRANSFER_WIDTH-1:0] victim_data,
  input  logic [1:0] victim_last,
  input  logic [1:0][26:0] victim_line,
  input  logic [1:0] victim_want,
  output logic [1:0] victim_ok,
  output logic [1:0] victim_seq,
  output logic [3:0] victim_hold,
  output logic [3:0][26:0] victim_hold_line,
  output logic mem_write_error,

  // AXI4 manager
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [31:0] axi_araddr,
  output logic [2:0] axi_arid,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [2:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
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
  input  logic [1:0] axi_bresp
);

  // fetch queue and pin slice
  logic ar_push;
  logic [26:0] ar_push_line;
  logic [2:0] ar_push_id;
  logic ar_credit;

  // pin slice and fill buffers
  logic r_push;
  logic [2:0] r_push_id;
  logic r_push_err;
  logic [255:0] r_push_data;
  logic fill_free_one;
  logic fill_free_two;

  // fill buffers and fetch queue
  logic report_valid;
  logic [2:0] report_id;
  logic report_err;
  logic [1:0] report_buffer;
  logic [3:0] release_buffers;

  // victim buffers and pin slice
  logic w_offer;
  logic [1:0] w_offer_id;
  logic [26:0] w_offer_line;
  logic [255:0] w_offer_data;
  logic w_taken;
  logic [1:0] w_taken_id;
  logic b_push;
  logic [1:0] b_push_id;
  logic b_push_err;

  l2c_fetch_queue u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (fetch_valid),
    .alloc_line      (fetch_line),
    .alloc_txn       (fetch_txn),
    .alloc_eligible  (fetch_eligible),
    .free_count      (fetch_free_count),
    .ans_valid       (ans_valid),
    .ans_line        (ans_line),
    .ans_kill        (ans_kill),
    .ans_fill        (ans_fill),
    .ar_push         (ar_push),
    .ar_push_line    (ar_push_line),
    .ar_push_id      (ar_push_id),
    .ar_credit       (ar_credit),
    .report_valid    (report_valid),
    .report_id       (report_id),
    .report_err      (report_err),
    .report_buffer   (report_buffer),
    .release_buffers (release_buffers),
    .fill_done       (fill_done),
    .fill_done_buffer(fill_done_buffer),
    .fill_present    (fill_present),
    .fill_error      (fill_error),
    .fill_buffer     (fill_buffer)
  );

  l2c_fill_buffers u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .r_push          (r_push),
    .r_push_id       (r_push_id),
    .r_push_err      (r_push_err),
    .r_push_data     (r_push_data),
    .free_one        (fill_free_one),
    .free_two        (fill_free_two),
    .report_valid    (report_valid),
    .report_id       (report_id),
    .report_err      (report_err),
    .report_buffer   (report_buffer),
    .release_buffers (release_buffers),
    .read_valid      (read_valid),
    .read_buffer     (read_buffer),
    .read_beat       (read_beat),
    .read_data       (read_data),
    .read_err        (read_err)
  );

  l2c_victim_buffers u_victim (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .victim_write    (victim_write),
    .victim_beat     (victim_beat),
    .victim_data     (victim_data),
    .victim_last     (victim_last),
    .victim_line     (victim_line),
    .victim_want     (victim_want),
    .victim_ok       (victim_ok),
    .victim_seq      (victim_seq),
    .hold            (victim_hold),
    .hold_line       (victim_hold_line),
    .w_offer         (w_offer),
    .w_offer_id      (w_offer_id),
    .w_offer_line    (w_offer_line),
    .w_offer_data    (w_offer_data),
    .w_taken         (w_taken),
    .w_taken_id      (w_taken_id),
    .b_push          (b_push),
    .b_push_id       (b_push_id),
    .b_push_err      (b_push_err),
    .mem_write_error (mem_write_error)
  );

  l2c_axi_slice u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .axi_phase     (axi_phase),
    .ar_push       (ar_push),
    .ar_push_line  (ar_push_line),
    .ar_push_id    (ar_push_id),
    .ar_credit     (ar_credit),
    .r_push        (r_push),
    .r_push_id     (r_push_id),
    .r_push_err    (r_push_err),
    .r_push_data   (r_push_data),
    .fill_free_one (fill_free_one),
    .fill_free_two (fill_free_two),
    .w_offer       (w_offer),
    .w_offer_id    (w_offer_id),
    .w_offer_line  (w_offer_line),
    .w_offer_data  (w_offer_data),
    .w_taken       (w_taken),
    .w_taken_id    (w_taken_id),
    .b_push        (b_push),
    .b_push_id     (b_push_id),
    .b_push_err    (b_push_err),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp)
  );

endmodule

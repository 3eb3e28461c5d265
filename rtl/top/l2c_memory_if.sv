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

  // fill buffers
  output logic [3:0] fill_valid,
  output logic [3:0][3:0] fill_txn,
  output logic [3:0] fill_err,
  output logic [3:0][255:0] fill_data,
  input  logic [1:0] fill_done,
  input  logic [1:0][1:0] fill_done_buffer,

  // victim lines
  input  logic [1:0] victim_write,
  input  logic [1:0][BEAT_BITS-1:0] victim_beat,
  input  logic [1:0][TRANSFER_WIDTH-1:0] victim_data,
  input  logic [1:0] victim_last,
  input  logic [1:0][26:0] victim_line,
  output logic [1:0] victim_ok,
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

  l2c_fetch_queue u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .axi_phase        (axi_phase),
    .alloc_valid      (fetch_valid),
    .alloc_line       (fetch_line),
    .alloc_txn        (fetch_txn),
    .alloc_eligible   (fetch_eligible),
    .free_count       (fetch_free_count),
    .ans_valid        (ans_valid),
    .ans_line         (ans_line),
    .ans_kill         (ans_kill),
    .ans_fill         (ans_fill),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .fill_valid       (fill_valid),
    .fill_txn         (fill_txn),
    .fill_err         (fill_err),
    .fill_data        (fill_data),
    .fill_done        (fill_done),
    .fill_done_buffer (fill_done_buffer)
  );

  l2c_victim_buffers u_victim (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .axi_phase       (axi_phase),
    .victim_write    (victim_write),
    .victim_beat     (victim_beat),
    .victim_data     (victim_data),
    .victim_last     (victim_last),
    .victim_line     (victim_line),
    .victim_ok       (victim_ok),
    .hold            (victim_hold),
    .hold_line       (victim_hold_line),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awid        (axi_awid),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .mem_write_error (mem_write_error)
  );

endmodule

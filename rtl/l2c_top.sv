// Tapaculo-L2C top level

module l2c_top
  import l2c_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic pclk,
  input  logic rst_apb_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  // cluster 0 link
  input  logic c0_req_valid,
  input  logic [39:0] c0_req,
  input  logic [255:0] c0_req_wdata,
  output logic [1:0] c0_req_credit,
  output logic c0_wr_credit,
  output logic c0_rd_valid,
  output logic [11:0] c0_rd_id,
  output logic [255:0] c0_rd_data,
  output logic c0_rd_err,

  // cluster 1 link
  input  logic c1_req_valid,
  input  logic [39:0] c1_req,
  input  logic [255:0] c1_req_wdata,
  output logic [1:0] c1_req_credit,
  output logic c1_wr_credit,
  output logic c1_rd_valid,
  output logic [11:0] c1_rd_id,
  output logic [255:0] c1_rd_data,
  output logic c1_rd_err,

  // AXI4 manager
  input  logic axi_phase,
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
  input  logic [1:0] axi_bresp,

  // APB3 slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  localparam int W = TRANSFER_WIDTH;
  localparam int BEAT_BITS = (W < 256) ? $clog2(256 / W) : 1;
  // The banks are hardened with their default outbound depth, which this must equal.

  logic rst_n;
  logic all_init_done;
  logic core_ready_q;

  // bank boundary, [bank]
  logic [3:0][7:0] bank_scan_out;
  logic [3:0] bank_op_valid;
  logic [3:0][2:0] bank_op_kind;
  logic [3:0][3:0] bank_op_txn;
  logic [3:0][5:0] bank_op_set;
  logic [3:0][19:0] bank_op_tag;
  logic [3:0][1:0] bank_op_way;
  logic [3:0][2:0] bank_op_state;
  logic [3:0] bank_ready;
  logic [3:0] bank_line_ready;
  logic [3:0] bank_init_done;
  logic [3:0] bank_ans_valid;
  logic [3:0][3:0] bank_ans_txn;
  logic [3:0][25:0] bank_ans_line;
  logic [3:0] bank_ans_kill;
  logic [3:0] bank_ans_hit;
  logic [3:0][2:0] bank_ans_state;
  logic [3:0][1:0] bank_ans_way;
  logic [3:0] bank_ans_victim;
  logic [3:0][19:0] bank_ans_victim_tag;
  logic [3:0] bank_ans_data;
  logic [3:0] bank_ans_fill;
  logic [3:0] bank_out_valid;
  logic [3:0][W-1:0] bank_out_data;
  logic [3:0][3:0] bank_out_txn;
  logic [3:0] bank_out_victim;
  logic [3:0] bank_out_err;
  logic [3:0] bank_out_last;
  logic [3:0] bank_out_ready;
  logic [3:0] bank_in_valid;
  logic [3:0][W-1:0] bank_in_data;
  logic [3:0] bank_in_free;

  // registers
  logic [15:0] way_enable;
  logic [2:0] ecc_inject;
  logic [3:0] ecc_valid;
  logic [7:0] ecc_kind;
  logic [103:0] ecc_line;
  logic mem_write_error;

  // cluster ports and the ordering point
  logic [1:0][1:0][1:0] head_valid;
  logic [1:0][1:0][1:0] head_write;
  logic [1:0][1:0][1:0][25:0] head_line;
  logic [15:0] deliver;
  logic [15:0] drop;
  logic [3:0] cmd_valid;
  logic [3:0][3:0] cmd_txn;
  logic [1:0][15:0] dropped;
  logic [3:0] in_done;

  // line buses, [port]
  logic [1:0] tx_valid;
  logic [1:0][W-1:0] tx_data;
  logic [1:0][3:0] tx_txn;
  logic [1:0] tx_last;
  logic [1:0] tx_err;
  logic [1:0] tx_victim;
  logic [1:0] tx_pair;
  logic [1:0] rx_valid;
  logic [1:0][W-1:0] rx_data;
  logic [1:0][3:0] rx_txn;
  logic [1:0] rx_last;
  logic [1:0] rx_err;
  logic [1:0] rx_pair;
  logic [1:0] intervention_ok;
  logic [1:0] victim_ok;
  logic [1:0] victim_seq;
  logic [1:0] victim_want;

  // crossbar centre and the ordering point
  logic [1:0] intervention_done;
  logic [1:0][3:0] intervention_txn;
  logic [1:0] intervention_err;
  logic [1:0] victim_done;
  logic [1:0][3:0] victim_txn;
  logic [1:0][3:0] victim_lookup_txn;
  logic [1:0][26:0] victim_lookup_line;
  logic [1:0] fill_cmd_valid;
  logic [1:0][1:0] fill_cmd_buffer;
  logic [1:0][3:0] fill_cmd_txn;
  logic [1:0] fill_cmd_pair;
  logic [1:0] fill_cmd_ready;

  // memory interface
  logic [1:0] fetch_valid;
  logic [1:0][26:0] fetch_line;
  logic [1:0][3:0] fetch_txn;
  logic [1:0] fetch_eligible;
  logic [3:0] fetch_free_count;
  logic [15:0] fill_present;
  logic [15:0] fill_error;
  logic [15:0][1:0] fill_buffer;
  logic [1:0] fill_read_valid;
  logic [1:0][1:0] fill_read_buffer;
  logic [1:0][BEAT_BITS-1:0] fill_read_beat;
  logic [1:0][W-1:0] fill_read_data;
  logic [1:0] fill_read_err;
  logic [1:0] fill_done;
  logic [1:0][1:0] fill_done_buffer;
  logic [1:0] victim_write;
  logic [1:0][BEAT_BITS-1:0] victim_beat;
  logic [1:0][W-1:0] victim_data;
  logic [1:0] victim_last;
  logic [3:0] victim_hold;
  logic [3:0][26:0] victim_hold_line;

  l2c_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // The banks' chains and the top's own chains are stitched in layout.
  assign scan_out = {8'd0, bank_scan_out[3], bank_scan_out[2], bank_scan_out[1], bank_scan_out[0]};

  // every bank has swept its tags
  assign all_init_done = &bank_init_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= all_init_done;
    end
  end

  // banks
  l2c_bank u_bank0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (bank_scan_out[0]),
    .op_valid       (bank_op_valid[0]),
    .op_kind        (bank_op_kind[0]),
    .op_txn         (bank_op_txn[0]),
    .op_set         (bank_op_set[0]),
    .op_tag         (bank_op_tag[0]),
    .op_way         (bank_op_way[0]),
    .op_state       (bank_op_state[0]),
    .ready          (bank_ready[0]),
    .line_ready     (bank_line_ready[0]),
    .init_done      (bank_init_done[0]),
    .ans_valid      (bank_ans_valid[0]),
    .ans_txn        (bank_ans_txn[0]),
    .ans_line       (bank_ans_line[0]),
    .ans_kill       (bank_ans_kill[0]),
    .ans_hit        (bank_ans_hit[0]),
    .ans_state      (bank_ans_state[0]),
    .ans_way        (bank_ans_way[0]),
    .ans_victim     (bank_ans_victim[0]),
    .ans_victim_tag (bank_ans_victim_tag[0]),
    .ans_data       (bank_ans_data[0]),
    .out_valid      (bank_out_valid[0]),
    .out_data       (bank_out_data[0]),
    .out_txn        (bank_out_txn[0]),
    .out_victim     (bank_out_victim[0]),
    .out_err        (bank_out_err[0]),
    .out_last       (bank_out_last[0]),
    .out_ready      (bank_out_ready[0]),
    .in_valid       (bank_in_valid[0]),
    .in_data        (bank_in_data[0]),
    .in_free        (bank_in_free[0]),
    .way_enable     (way_enable[3:0]),
    .ecc_inject     (ecc_inject),
    .ecc_valid      (ecc_valid[0]),
    .ecc_kind       (ecc_kind[1:0]),
    .ecc_line       (ecc_line[25:0])
  );

  l2c_bank u_bank1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (bank_scan_out[1]),
    .op_valid       (bank_op_valid[1]),
    .op_kind        (bank_op_kind[1]),
    .op_txn         (bank_op_txn[1]),
    .op_set         (bank_op_set[1]),
    .op_tag         (bank_op_tag[1]),
    .op_way         (bank_op_way[1]),
    .op_state       (bank_op_state[1]),
    .ready          (bank_ready[1]),
    .line_ready     (bank_line_ready[1]),
    .init_done      (bank_init_done[1]),
    .ans_valid      (bank_ans_valid[1]),
    .ans_txn        (bank_ans_txn[1]),
    .ans_line       (bank_ans_line[1]),
    .ans_kill       (bank_ans_kill[1]),
    .ans_hit        (bank_ans_hit[1]),
    .ans_state      (bank_ans_state[1]),
    .ans_way        (bank_ans_way[1]),
    .ans_victim     (bank_ans_victim[1]),
    .ans_victim_tag (bank_ans_victim_tag[1]),
    .ans_data       (bank_ans_data[1]),
    .out_valid      (bank_out_valid[1]),
    .out_data       (bank_out_data[1]),
    .out_txn        (bank_out_txn[1]),
    .out_victim     (bank_out_victim[1]),
    .out_err        (bank_out_err[1]),
    .out_last       (bank_out_last[1]),
    .out_ready      (bank_out_ready[1]),
    .in_valid       (bank_in_valid[1]),
    .in_data        (bank_in_data[1]),
    .in_free        (bank_in_free[1]),
    .way_enable     (way_enable[7:4]),
    .ecc_inject     (ecc_inject),
    .ecc_valid      (ecc_valid[1]),
    .ecc_kind       (ecc_kind[3:2]),
    .ecc_line       (ecc_line[51:26])
  );

  l2c_bank u_bank2 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (bank_scan_out[2]),
    .op_valid       (bank_op_valid[2]),
    .op_kind        (bank_op_kind[2]),
    .op_txn         (bank_op_txn[2]),
    .op_set         (bank_op_set[2]),
    .op_tag         (bank_op_tag[2]),
    .op_way         (bank_op_way[2]),
    .op_state       (bank_op_state[2]),
    .ready          (bank_ready[2]),
    .line_ready     (bank_line_ready[2]),
    .init_done      (bank_init_done[2]),
    .ans_valid      (bank_ans_valid[2]),
    .ans_txn        (bank_ans_txn[2]),
    .ans_line       (bank_ans_line[2]),
    .ans_kill       (bank_ans_kill[2]),
    .ans_hit        (bank_ans_hit[2]),
    .ans_state      (bank_ans_state[2]),
    .ans_way        (bank_ans_way[2]),
    .ans_victim     (bank_ans_victim[2]),
    .ans_victim_tag (bank_ans_victim_tag[2]),
    .ans_data       (bank_ans_data[2]),
    .out_valid      (bank_out_valid[2]),
    .out_data       (bank_out_data[2]),
    .out_txn        (bank_out_txn[2]),
    .out_victim     (bank_out_victim[2]),
    .out_err        (bank_out_err[2]),
    .out_last       (bank_out_last[2]),
    .out_ready      (bank_out_ready[2]),
    .in_valid       (bank_in_valid[2]),
    .in_data        (bank_in_data[2]),
    .in_free        (bank_in_free[2]),
    .way_enable     (way_enable[11:8]),
    .ecc_inject     (ecc_inject),
    .ecc_valid      (ecc_valid[2]),
    .ecc_kind       (ecc_kind[5:4]),
    .ecc_line       (ecc_line[77:52])
  );

  l2c_bank u_bank3 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (bank_scan_out[3]),
    .op_valid       (bank_op_valid[3]),
    .op_kind        (bank_op_kind[3]),
    .op_txn         (bank_op_txn[3]),
    .op_set         (bank_op_set[3]),
    .op_tag         (bank_op_tag[3]),
    .op_way         (bank_op_way[3]),
    .op_state       (bank_op_state[3]),
    .ready          (bank_ready[3]),
    .line_ready     (bank_line_ready[3]),
    .init_done      (bank_init_done[3]),
    .ans_valid      (bank_ans_valid[3]),
    .ans_txn        (bank_ans_txn[3]),
    .ans_line       (bank_ans_line[3]),
    .ans_kill       (bank_ans_kill[3]),
    .ans_hit        (bank_ans_hit[3]),
    .ans_state      (bank_ans_state[3]),
    .ans_way        (bank_ans_way[3]),
    .ans_victim     (bank_ans_victim[3]),
    .ans_victim_tag (bank_ans_victim_tag[3]),
    .ans_data       (bank_ans_data[3]),
    .out_valid      (bank_out_valid[3]),
    .out_data       (bank_out_data[3]),
    .out_txn        (bank_out_txn[3]),
    .out_victim     (bank_out_victim[3]),
    .out_err        (bank_out_err[3]),
    .out_last       (bank_out_last[3]),
    .out_ready      (bank_out_ready[3]),
    .in_valid       (bank_in_valid[3]),
    .in_data        (bank_in_data[3]),
    .in_free        (bank_in_free[3]),
    .way_enable     (way_enable[15:12]),
    .ecc_inject     (ecc_inject),
    .ecc_valid      (ecc_valid[3]),
    .ecc_kind       (ecc_kind[7:6]),
    .ecc_line       (ecc_line[103:78])
  );

  // cluster ports
  l2c_cluster_port u_port0 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .all_init_done   (all_init_done),
    .req_valid       (c0_req_valid),
    .req             (c0_req),
    .req_wdata       (c0_req_wdata),
    .req_credit      (c0_req_credit),
    .wr_credit       (c0_wr_credit),
    .rd_valid        (c0_rd_valid),
    .rd_id           (c0_rd_id),
    .rd_data         (c0_rd_data),
    .rd_err          (c0_rd_err),
    .head_valid      (head_valid[0]),
    .head_write      (head_write[0]),
    .head_line       (head_line[0]),
    .op_valid        (bank_op_valid[1:0]),
    .op_kind         (bank_op_kind[1:0]),
    .op_txn          (bank_op_txn[1:0]),
    .ans_valid       (bank_ans_valid[1:0]),
    .ans_txn         (bank_ans_txn[1:0]),
    .ans_data        (bank_ans_data[1:0]),
    .ans_victim      (bank_ans_victim[1:0]),
    .out_valid       (bank_out_valid[1:0]),
    .out_data        (bank_out_data[1:0]),
    .out_txn         (bank_out_txn[1:0]),
    .out_victim      (bank_out_victim[1:0]),
    .out_err         (bank_out_err[1:0]),
    .out_last        (bank_out_last[1:0]),
    .out_ready       (bank_out_ready[1:0]),
    .in_valid        (bank_in_valid[1:0]),
    .in_data         (bank_in_data[1:0]),
    .tx_valid        (tx_valid[0]),
    .tx_data         (tx_data[0]),
    .tx_txn          (tx_txn[0]),
    .tx_last         (tx_last[0]),
    .tx_err          (tx_err[0]),
    .tx_victim       (tx_victim[0]),
    .tx_pair         (tx_pair[0]),
    .rx_valid        (rx_valid[0]),
    .rx_data         (rx_data[0]),
    .rx_txn          (rx_txn[0]),
    .rx_last         (rx_last[0]),
    .rx_err          (rx_err[0]),
    .rx_pair         (rx_pair[0]),
    .intervention_ok (intervention_ok[0]),
    .victim_ok       (victim_ok[0]),
    .victim_seq      (victim_seq[0]),
    .victim_want     (victim_want[0]),
    .deliver         (deliver),
    .drop            (drop),
    .cmd_valid       (cmd_valid[1:0]),
    .cmd_txn         (cmd_txn[1:0]),
    .dropped         (dropped[0]),
    .in_done         (in_done[1:0])
  );

  l2c_cluster_port u_port1 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .all_init_done   (all_init_done),
    .req_valid       (c1_req_valid),
    .req             (c1_req),
    .req_wdata       (c1_req_wdata),
    .req_credit      (c1_req_credit),
    .wr_credit       (c1_wr_credit),
    .rd_valid        (c1_rd_valid),
    .rd_id           (c1_rd_id),
    .rd_data         (c1_rd_data),
    .rd_err          (c1_rd_err),
    .head_valid      (head_valid[1]),
    .head_write      (head_write[1]),
    .head_line       (head_line[1]),
    .op_valid        (bank_op_valid[3:2]),
    .op_kind         (bank_op_kind[3:2]),
    .op_txn          (bank_op_txn[3:2]),
    .ans_valid       (bank_ans_valid[3:2]),
    .ans_txn         (bank_ans_txn[3:2]),
    .ans_data        (bank_ans_data[3:2]),
    .ans_victim      (bank_ans_victim[3:2]),
    .out_valid       (bank_out_valid[3:2]),
    .out_data        (bank_out_data[3:2]),
    .out_txn         (bank_out_txn[3:2]),
    .out_victim      (bank_out_victim[3:2]),
    .out_err         (bank_out_err[3:2]),
    .out_last        (bank_out_last[3:2]),
    .out_ready       (bank_out_ready[3:2]),
    .in_valid        (bank_in_valid[3:2]),
    .in_data         (bank_in_data[3:2]),
    .tx_valid        (tx_valid[1]),
    .tx_data         (tx_data[1]),
    .tx_txn          (tx_txn[1]),
    .tx_last         (tx_last[1]),
    .tx_err          (tx_err[1]),
    .tx_victim       (tx_victim[1]),
    .tx_pair         (tx_pair[1]),
    .rx_valid        (rx_valid[1]),
    .rx_data         (rx_data[1]),
    .rx_txn          (rx_txn[1]),
    .rx_last         (rx_last[1]),
    .rx_err          (rx_err[1]),
    .rx_pair         (rx_pair[1]),
    .intervention_ok (intervention_ok[1]),
    .victim_ok       (victim_ok[1]),
    .victim_seq      (victim_seq[1]),
    .victim_want     (victim_want[1]),
    .deliver         (deliver),
    .drop            (drop),
    .cmd_valid       (cmd_valid[3:2]),
    .cmd_txn         (cmd_txn[3:2]),
    .dropped         (dropped[1]),
    .in_done         (in_done[3:2])
  );

  // ordering point
  l2c_order_point u_order (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .all_init_done         (all_init_done),
    .head_valid            (head_valid),
    .head_write            (head_write),
    .head_line             (head_line),
    .op_valid              (bank_op_valid),
    .op_kind               (bank_op_kind),
    .op_txn                (bank_op_txn),
    .op_set                (bank_op_set),
    .op_tag                (bank_op_tag),
    .op_way                (bank_op_way),
    .op_state              (bank_op_state),
    .bank_ready            (bank_ready),
    .bank_line_ready       (bank_line_ready),
    .in_free               (bank_in_free),
    .ans_valid             (bank_ans_valid),
    .ans_txn               (bank_ans_txn),
    .ans_hit               (bank_ans_hit),
    .ans_state             (bank_ans_state),
    .ans_way               (bank_ans_way),
    .ans_victim            (bank_ans_victim),
    .ans_victim_tag        (bank_ans_victim_tag),
    .ans_data              (bank_ans_data),
    .ans_fill              (bank_ans_fill),
    .deliver               (deliver),
    .drop                  (drop),
    .cmd_valid             (cmd_valid),
    .cmd_txn               (cmd_txn),
    .dropped               (dropped),
    .in_done               (in_done),
    .intervention_done     (intervention_done),
    .intervention_txn      (intervention_txn),
    .intervention_err      (intervention_err),
    .victim_done           (victim_done),
    .victim_txn            (victim_txn),
    .victim_lookup_txn     (victim_lookup_txn),
    .victim_lookup_line    (victim_lookup_line),
    .fill_cmd_valid        (fill_cmd_valid),
    .fill_cmd_buffer       (fill_cmd_buffer),
    .fill_cmd_txn          (fill_cmd_txn),
    .fill_cmd_pair         (fill_cmd_pair),
    .fill_cmd_ready        (fill_cmd_ready),
    .fetch_valid           (fetch_valid),
    .fetch_line            (fetch_line),
    .fetch_txn             (fetch_txn),
    .fetch_eligible        (fetch_eligible),
    .fetch_free_count      (fetch_free_count),
    .fill_present          (fill_present),
    .fill_error            (fill_error),
    .fill_buffer           (fill_buffer),
    .victim_hold           (victim_hold),
    .victim_line           (victim_hold_line)
  );

  // crossbar centre
  l2c_crossbar_centre u_crossbar (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .tx_valid              (tx_valid),
    .tx_data               (tx_data),
    .tx_txn                (tx_txn),
    .tx_last               (tx_last),
    .tx_err                (tx_err),
    .tx_victim             (tx_victim),
    .tx_pair               (tx_pair),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .rx_txn                (rx_txn),
    .rx_last               (rx_last),
    .rx_err                (rx_err),
    .rx_pair               (rx_pair),
    .intervention_ok       (intervention_ok),
    .intervention_done     (intervention_done),
    .intervention_txn      (intervention_txn),
    .intervention_err      (intervention_err),
    .fill_cmd_valid        (fill_cmd_valid),
    .fill_cmd_buffer       (fill_cmd_buffer),
    .fill_cmd_txn          (fill_cmd_txn),
    .fill_cmd_pair         (fill_cmd_pair),
    .fill_cmd_ready        (fill_cmd_ready),
    .victim_done           (victim_done),
    .victim_txn            (victim_txn),
    .victim_lookup_txn     (victim_lookup_txn),
    .victim_write          (victim_write),
    .victim_beat           (victim_beat),
    .victim_data           (victim_data),
    .victim_last           (victim_last),
    .read_valid            (fill_read_valid),
    .read_buffer           (fill_read_buffer),
    .read_beat             (fill_read_beat),
    .read_data             (fill_read_data),
    .read_err              (fill_read_err),
    .fill_done             (fill_done),
    .fill_done_buffer      (fill_done_buffer)
  );

  // memory interface
  l2c_memory_if u_memory (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready_q),
    .axi_phase        (axi_phase),
    .fetch_valid      (fetch_valid),
    .fetch_line       (fetch_line),
    .fetch_txn        (fetch_txn),
    .fetch_eligible   (fetch_eligible),
    .fetch_free_count (fetch_free_count),
    .ans_valid        (bank_ans_valid),
    .ans_line         (bank_ans_line),
    .ans_kill         (bank_ans_kill),
    .ans_fill         (bank_ans_fill),
    .fill_present     (fill_present),
    .fill_error       (fill_error),
    .fill_buffer      (fill_buffer),
    .read_valid       (fill_read_valid),
    .read_buffer      (fill_read_buffer),
    .read_beat        (fill_read_beat),
    .read_data        (fill_read_data),
    .read_err         (fill_read_err),
    .fill_done        (fill_done),
    .fill_done_buffer (fill_done_buffer),
    .victim_write     (victim_write),
    .victim_beat      (victim_beat),
    .victim_data      (victim_data),
    .victim_last      (victim_last),
    .victim_line      (victim_lookup_line),
    .victim_ok        (victim_ok),
    .victim_want      (victim_want),
    .victim_seq       (victim_seq),
    .victim_hold      (victim_hold),
    .victim_hold_line (victim_hold_line),
    .mem_write_error  (mem_write_error),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awid         (axi_awid),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp)
  );

  // registers
  l2c_regs u_regs (
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_ready      (core_ready_q),
    .way_enable      (way_enable),
    .ecc_inject      (ecc_inject),
    .ecc_valid       (ecc_valid),
    .ecc_kind        (ecc_kind),
    .ecc_line        (ecc_line),
    .mem_write_error (mem_write_error)
  );

endmodule

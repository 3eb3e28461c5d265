// L2 cache bank

module l2c_bank
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // ops from the ordering point
  input  logic op_valid,
  input  logic [2:0] op_kind,
  input  logic [3:0] op_txn,
  input  logic [5:0] op_set,
  input  logic [19:0] op_tag,
  input  logic [1:0] op_way,
  input  logic [2:0] op_state,
  output logic ready,
  output logic line_ready,
  output logic init_done,

  // answers
  output logic ans_valid,
  output logic [3:0] ans_txn,
  output logic [25:0] ans_line,
  output logic ans_kill,
  output logic ans_hit,
  output logic [2:0] ans_state,
  output logic [1:0] ans_way,
  output logic ans_victim,
  output logic [19:0] ans_victim_tag,
  output logic ans_data,

  // outbound link
  output logic out_valid,
  output logic [TRANSFER_WIDTH-1:0] out_data,
  output logic [3:0] out_txn,
  output logic out_victim,
  output logic out_err,
  output logic out_last,
  input  logic out_ready,

  // inbound link
  input  logic in_valid,
  input  logic [TRANSFER_WIDTH-1:0] in_data,
  output logic in_free,

  // configuration and error report
  input  logic [3:0] way_enable,
  input  logic [2:0] ecc_inject,
  output logic ecc_valid,
  output logic [1:0] ecc_kind,
  output logic [25:0] ecc_line
);

  logic rst_n;
  logic unused_scan_in;

  bank_op_t port_op;
  logic advance;
  logic enter_valid;
  bank_op_t enter_op;
  logic [1:0] skid_count;
  logic hold;

  logic sweep_active;
  logic [5:0] sweep_set;

  logic snoop_in_stage0;
  logic snoop_in_stage1;
  logic snoop_in_stage2;
  logic line_arrival;
  logic line_resolved_free;
  logic line_pop;

  logic [1:0] tag_cs;
  logic [1:0] tag_we;
  logic [1:0][5:0] tag_addr;
  logic [1:0][63:0] tag_wdata;
  logic [1:0][63:0] tag_wmask;
  logic [1:0][63:0] tag_rdata;

  data_request_t request;
  logic [255:0] inbound_line;
  logic [3:0] data_cs;
  logic [3:0] data_we;
  logic [3:0][7:0] data_addr;
  logic [3:0][63:0] data_wdata;
  logic [3:0][63:0] data_rdata;
  logic check_cs;
  logic check_we;
  logic [7:0] check_addr;
  logic [31:0] check_wdata;
  logic [31:0] check_rdata;

  line_meta_t line_meta;
  logic [255:0] line_data;
  logic line_corrected;
  logic line_uncorrectable;

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;
  assign unused_scan_in = ^scan_in;

  l2c_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // input skid buffer
  assign port_op = '{kind: op_kind, txn: op_txn, set: op_set, tag: op_tag, way: op_way, state: op_state};
  assign advance = ~hold & ~sweep_active;

  l2c_bank_skid u_skid (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_valid  (op_valid),
    .port_op     (port_op),
    .advance     (advance),
    .enter_valid (enter_valid),
    .enter_op    (enter_op),
    .count       (skid_count)
  );

  l2c_bank_tag_init u_tag_init (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .init_done    (init_done)
  );

  // ready and line_ready
  // FILL and SNOOP_INVAL need skid room only, so a full outbound queue never
  // blocks the op that frees the inbound register.
  assign line_arrival = op_valid & ((op_kind == OP_LOOKUP_READ) | (op_kind == OP_LOOKUP_WRITE) | (op_kind == OP_SNOOP_READ));

  l2c_bank_ready #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_ready (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .sweep_active       (sweep_active),
    .skid_count         (skid_count),
    .hold               (hold),
    .snoop_in_stage2    (snoop_in_stage2),
    .snoop_in_stage1    (snoop_in_stage1),
    .snoop_in_stage0    (snoop_in_stage0),
    .line_arrival       (line_arrival),
    .line_resolved_free (line_resolved_free),
    .line_pop           (line_pop),
    .ready              (ready),
    .line_ready         (line_ready)
  );

  // tag pipeline
  l2c_bank_tag_pipe u_tag_pipe (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enter_valid        (enter_valid),
    .enter_op           (enter_op),
    .hold               (hold),
    .sweep_active       (sweep_active),
    .sweep_set          (sweep_set),
    .way_enable         (way_enable),
    .inject_tag_parity  (ecc_inject[2]),
    .tag_cs             (tag_cs),
    .tag_we             (tag_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag_wmask          (tag_wmask),
    .tag_rdata          (tag_rdata),
    .snoop_in_stage0    (snoop_in_stage0),
    .snoop_in_stage1    (snoop_in_stage1),
    .snoop_in_stage2    (snoop_in_stage2),
    .line_resolved_free (line_resolved_free),
    .request            (request),
    .ans_valid          (ans_valid),
    .ans_txn            (ans_txn),
    .ans_line           (ans_line),
    .ans_kill           (ans_kill),
    .ans_hit            (ans_hit),
    .ans_state          (ans_state),
    .ans_way            (ans_way),
    .ans_victim         (ans_victim),
    .ans_victim_tag     (ans_victim_tag),
    .ans_data           (ans_data)
  );

  // tag macros
  l2c_sram_64x64 u_tag0 (
    .clk   (clk_core),
    .cs    (tag_cs[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata[0]),
    .wmask (tag_wmask[0]),
    .rdata (tag_rdata[0])
  );

  l2c_sram_64x64 u_tag1 (
    .clk   (clk_core),
    .cs    (tag_cs[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata[1]),
    .wmask (tag_wmask[1]),
    .rdata (tag_rdata[1])
  );

  // inbound line
  l2c_bank_inbound #(
    .WIDTH (TRANSFER_WIDTH)
  ) u_inbound (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_data  (in_data),
    .line     (inbound_line)
  );

  // data path
  l2c_bank_data u_data_path (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .inbound_line       (inbound_line),
    .inject_data        (ecc_inject[1:0]),
    .in_free            (in_free),
    .data_cs            (data_cs),
    .data_we            (data_we),
    .data_addr          (data_addr),
    .data_wdata         (data_wdata),
    .data_rdata         (data_rdata),
    .check_cs           (check_cs),
    .check_we           (check_we),
    .check_addr         (check_addr),
    .check_wdata        (check_wdata),
    .check_rdata        (check_rdata),
    .line_meta          (line_meta),
    .line_data          (line_data),
    .line_corrected     (line_corrected),
    .line_uncorrectable (line_uncorrectable)
  );

  // data and check bit macros
  l2c_sram_256x64 u_data0 (
    .clk   (clk_core),
    .cs    (data_cs[0]),
    .we    (data_we[0]),
    .addr  (data_addr[0]),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0])
  );

  l2c_sram_256x64 u_data1 (
    .clk   (clk_core),
    .cs    (data_cs[1]),
    .we    (data_we[1]),
    .addr  (data_addr[1]),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[1])
  );

  l2c_sram_256x64 u_data2 (
    .clk   (clk_core),
    .cs    (data_cs[2]),
    .we    (data_we[2]),
    .addr  (data_addr[2]),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[2])
  );

  l2c_sram_256x64 u_data3 (
    .clk   (clk_core),
    .cs    (data_cs[3]),
    .we    (data_we[3]),
    .addr  (data_addr[3]),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[3])
  );

  l2c_sram_256x32 u_check (
    .clk   (clk_core),
    .cs    (check_cs),
    .we    (check_we),
    .addr  (check_addr),
    .wdata (check_wdata),
    .rdata (check_rdata)
  );

  // outbound queue
  l2c_bank_outbound #(
    .WIDTH (TRANSFER_WIDTH),
    .DEPTH (OUT_DEPTH)
  ) u_outbound (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (line_meta.line),
    .push_data   (line_data),
    .push_txn    (line_meta.txn),
    .push_victim (line_meta.victim),
    .push_err    (line_uncorrectable),
    .pop         (line_pop),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_txn     (out_txn),
    .out_victim  (out_victim),
    .out_err     (out_err),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

  l2c_bank_ecc_report u_ecc_report (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .line_valid         (line_meta.line),
    .tag_error          (line_meta.tag_error),
    .set                (line_meta.set),
    .op_tag             (line_meta.op_tag),
    .line_tag           (line_meta.line_tag),
    .line_corrected     (line_corrected),
    .line_uncorrectable (line_uncorrectable),
    .ecc_valid          (ecc_valid),
    .ecc_kind           (ecc_kind),
    .ecc_line           (ecc_line)
  );

endmodule

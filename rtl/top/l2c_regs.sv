// APB3 register block

module l2c_regs (
  input  logic         pclk,
  input  logic         rst_apb_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_ready,
  output logic [15:0]  way_enable,
  output logic [2:0]   ecc_inject,
  input  logic [3:0]   ecc_valid,
  input  logic [7:0]   ecc_kind,
  input  logic [103:0] ecc_line,
  input  logic         mem_write_error
);

  logic        apb_reset_n;
  logic        request;
  logic        acknowledge;
  logic        hold_write;
  logic [2:0]  hold_index;
  logic [15:0] hold_wdata;
  logic [31:0] read_data;

  l2c_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  l2c_apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst_n       (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (request),
    .acknowledge (acknowledge),
    .core_ready  (core_ready),
    .hold_write  (hold_write),
    .hold_index  (hold_index),
    .hold_wdata  (hold_wdata),
    .read_data   (read_data)
  );

  l2c_regs_core u_core (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .request         (request),
    .acknowledge     (acknowledge),
    .hold_write      (hold_write),
    .hold_index      (hold_index),
    .hold_wdata      (hold_wdata),
    .read_data       (read_data),
    .core_ready      (core_ready),
    .way_enable      (way_enable),
    .ecc_inject      (ecc_inject),
    .ecc_valid       (ecc_valid),
    .ecc_kind        (ecc_kind),
    .ecc_line        (ecc_line),
    .mem_write_error (mem_write_error)
  );

endmodule

// Output trace of the top

module l2c_trace_ports (
  input  logic         clk_core,
  input  logic         pclk,
  input  logic [39:0]  scan_out,
  input  logic [1:0]   c0_req_credit,
  input  logic         c0_wr_credit,
  input  logic         c0_rd_valid,
  input  logic [11:0]  c0_rd_id,
  input  logic [255:0] c0_rd_data,
  input  logic         c0_rd_err,
  input  logic [1:0]   c1_req_credit,
  input  logic         c1_wr_credit,
  input  logic         c1_rd_valid,
  input  logic [11:0]  c1_rd_id,
  input  logic [255:0] c1_rd_data,
  input  logic         c1_rd_err,
  input  logic         axi_arvalid,
  input  logic [31:0]  axi_araddr,
  input  logic [2:0]   axi_arid,
  input  logic         axi_rready,
  input  logic         axi_awvalid,
  input  logic [31:0]  axi_awaddr,
  input  logic [1:0]   axi_awid,
  input  logic         axi_wvalid,
  input  logic [255:0] axi_wdata,
  input  logic         axi_bready,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  localparam int CORE_PORTS = 23;
  localparam int CORE_BITS = 916;
  localparam int APB_PORTS = 3;
  localparam int APB_BITS = 34;

  // names and widths, most significant first as in the vectors below
  localparam string CORE_NAMES [CORE_PORTS] = '{
    "scan_out", "c0_req_credit", "c0_wr_credit", "c0_rd_valid", "c0_rd_id", "c0_rd_data", "c0_rd_err",
    "c1_req_credit", "c1_wr_credit", "c1_rd_valid", "c1_rd_id", "c1_rd_data", "c1_rd_err",
    "axi_arvalid", "axi_araddr", "axi_arid", "axi_rready", "axi_awvalid", "axi_awaddr", "axi_awid",
    "axi_wvalid", "axi_wdata", "axi_bready"};
  localparam int CORE_WIDTHS [CORE_PORTS] = '{
    40, 2, 1, 1, 12, 256, 1, 2, 1, 1, 12, 256, 1, 1, 32, 3, 1, 1, 32, 2, 1, 256, 1};
  localparam string APB_NAMES [APB_PORTS] = '{"apb_prdata", "apb_pready", "apb_pslverr"};
  localparam int APB_WIDTHS [APB_PORTS] = '{32, 1, 1};

  logic [CORE_BITS-1:0] core_now;
  logic [CORE_BITS-1:0] core_last;
  logic [APB_BITS-1:0] apb_now;
  logic [APB_BITS-1:0] apb_last;

  assign core_now = {scan_out, c0_req_credit, c0_wr_credit, c0_rd_valid, c0_rd_id, c0_rd_data, c0_rd_err,
                     c1_req_credit, c1_wr_credit, c1_rd_valid, c1_rd_id, c1_rd_data, c1_rd_err,
                     axi_arvalid, axi_araddr, axi_arid, axi_rready, axi_awvalid, axi_awaddr, axi_awid,
                     axi_wvalid, axi_wdata, axi_bready};
  assign apb_now = {apb_prdata, apb_pready, apb_pslverr};

  string path = "trace.log";
  int file = 0;
  longint core_cycle = 0;
  longint apb_cycle = 0;
  longint lines = 0;

  // open the trace named by +trace_log
  initial begin
    void'($value$plusargs("trace_log=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "trace: cannot open %s", path);
  end

  // Write each port whose value differs from the last cycle's, with x and z as they are.
  // The first cycle of each clock writes every port.
  function void note(string domain, longint cycle, string name, logic [255:0] now, logic [255:0] last,
                     int width, bit first);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 256'd1);
    if (first || (now & mask) !== (last & mask)) begin
      $fwrite(file, "%s %0d %s %0h\n", domain, cycle, name, now & mask);
      lines++;
    end
  endfunction

  // sample at the rising edge, before the output flops take their next values
  always @(posedge clk_core) begin
    int offset;
    if (core_cycle == 0 || core_now !== core_last) begin
      offset = CORE_BITS;
      for (int k = 0; k < CORE_PORTS; k++) begin
        offset -= CORE_WIDTHS[k];
        note("core", core_cycle, CORE_NAMES[k], 256'(core_now >> offset), 256'(core_last >> offset),
             CORE_WIDTHS[k], core_cycle == 0);
      end
    end
    core_last <= core_now;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge pclk) begin
    int offset;
    if (apb_cycle == 0 || apb_now !== apb_last) begin
      offset = APB_BITS;
      for (int k = 0; k < APB_PORTS; k++) begin
        offset -= APB_WIDTHS[k];
        note("apb", apb_cycle, APB_NAMES[k], 256'(apb_now >> offset), 256'(apb_last >> offset),
             APB_WIDTHS[k], apb_cycle == 0);
      end
    end
    apb_last <= apb_now;
    apb_cycle <= apb_cycle + 1;
  end

  final begin
    $display("trace: %0d lines, %0d core and %0d APB cycles in %s", lines, core_cycle, apb_cycle, path);
    $fclose(file);
  end

endmodule

bind l2c_top l2c_trace_ports u_trace_ports (.*);

// APB answer and scan_out log

module l2c_apb_answer_log (
  input logic        clk_core,
  input logic        pclk,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:2] apb_paddr,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [39:0] scan_out
);

  string port_path = "ports.log";
  string path = "";
  string scan_path = "";
  int file = 0;
  int scan_file = 0;
  longint pclk_cycle = 0;
  longint core_cycle = 0;
  longint lines = 0;
  longint scan_lines = 0;
  logic [31:0] held_prdata = 32'h0;
  logic [39:0] held_scan_out = '0;
  bit scan_first = 1;

  // open the answer log beside the port log, and the scan_out log if one is named
  initial begin
    void'($value$plusargs("port_log=%s", port_path));
    path = {port_path, ".apb"};
    void'($value$plusargs("apb_log=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "apb answer log: cannot open %s", path);
    if ($value$plusargs("scan_log=%s", scan_path)) begin
      scan_file = $fopen(scan_path, "w");
      if (scan_file == 0)
        $fatal(1, "scan_out log: cannot open %s", scan_path);
    end
  end

  // One line at each rising pclk edge where PREADY or PSLVERR is not 0, with the pclk cycle
  // (rising edges counted from 0), PSEL and PENABLE, PWRITE, the byte address, PREADY, PSLVERR
  // and PRDATA. At other edges a line is written only when PRDATA differs from the last edge.
  // The values are those before the slave's flops update at the edge. PSEL is not required,
  // so an answer outside an access phase and an unknown PREADY are logged too.
  always @(posedge pclk) begin
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      $fwrite(file, "%0d apb sel %b%b write %b addr %h ready %b error %b rdata %h\n", pclk_cycle, apb_psel,
              apb_penable, apb_pwrite, {apb_paddr, 2'b00}, apb_pready, apb_pslverr, apb_prdata);
      lines++;
    end else if (apb_prdata !== held_prdata) begin
      $fwrite(file, "%0d apb rdata %h\n", pclk_cycle, apb_prdata);
      lines++;
    end
    held_prdata = apb_prdata;
    pclk_cycle <= pclk_cycle + 1;
  end

  // log scan_out at the first edge and whenever it changes, in clk_core cycles as the port log
  always @(posedge clk_core) begin
    if (scan_file != 0 && (scan_first || scan_out !== held_scan_out)) begin
      $fwrite(scan_file, "%0d scan_out %h\n", core_cycle, scan_out);
      scan_lines++;
    end
    held_scan_out = scan_out;
    scan_first = 0;
    core_cycle <= core_cycle + 1;
  end

  final begin
    $display("apb answer log: %0d lines in %s", lines, path);
    $fclose(file);
    if (scan_file != 0) begin
      $display("scan_out log: %0d lines in %s", scan_lines, scan_path);
      $fclose(scan_file);
    end
  end

endmodule

bind l2c_top l2c_apb_answer_log u_apb_answer_log (.*);

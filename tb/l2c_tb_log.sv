// Port transaction log

module l2c_tb_log (
  input  logic         clk_core,
  input  logic         c0_req_valid,
  input  logic [39:0]  c0_req,
  input  logic [255:0] c0_req_wdata,
  input  logic [1:0]   c0_req_credit,
  input  logic         c0_wr_credit,
  input  logic         c0_rd_valid,
  input  logic [11:0]  c0_rd_id,
  input  logic [255:0] c0_rd_data,
  input  logic         c0_rd_err,
  input  logic         c1_req_valid,
  input  logic [39:0]  c1_req,
  input  logic [255:0] c1_req_wdata,
  input  logic [1:0]   c1_req_credit,
  input  logic         c1_wr_credit,
  input  logic         c1_rd_valid,
  input  logic [11:0]  c1_rd_id,
  input  logic [255:0] c1_rd_data,
  input  logic         c1_rd_err,
  input  logic         axi_phase,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [31:0]  axi_araddr,
  input  logic [2:0]   axi_arid,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [2:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [31:0]  axi_awaddr,
  input  logic [1:0]   axi_awid,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  string path = "ports.log";
  int file = 0;
  longint cycle = 0;
  longint lines = 0;

  // open the log named by +port_log
  initial begin
    void'($value$plusargs("port_log=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port log: cannot open %s", path);
  end

  function void put(string text);
    $fwrite(file, "%0d %s\n", cycle, text);
    lines++;
  endfunction

  // A control bit that is unknown is written as a line of its own, so that an X that one
  // kit's models let through shows up as a difference instead of being read as idle.
  function void control(string name, logic [1:0] value);
    if ($isunknown(value))
      put($sformatf("%s %b", name, value));
  endfunction

  // Sample at the rising edge, before the flops behind the ports have updated, so that
  // each line holds what the receiving side takes in that cycle.
  always @(posedge clk_core) begin
    // cluster 0
    control("c0 req_valid", {1'b0, c0_req_valid});
    control("c0 req_credit", c0_req_credit);
    control("c0 wr_credit", {1'b0, c0_wr_credit});
    control("c0 rd_valid", {1'b0, c0_rd_valid});
    if (c0_req_valid === 1'b1 && c0_req[39] === 1'b1)
      put($sformatf("c0 write line %h data %h", c0_req[26:0], c0_req_wdata));
    else if (c0_req_valid === 1'b1)
      put($sformatf("c0 read id %h line %h", c0_req[38:27], c0_req[26:0]));
    if (c0_req_credit !== 2'b00 && !$isunknown(c0_req_credit))
      put($sformatf("c0 credit %b", c0_req_credit));
    if (c0_wr_credit === 1'b1)
      put("c0 write credit");
    if (c0_rd_valid === 1'b1)
      put($sformatf("c0 data id %h err %b data %h", c0_rd_id, c0_rd_err, c0_rd_data));

    // cluster 1
    control("c1 req_valid", {1'b0, c1_req_valid});
    control("c1 req_credit", c1_req_credit);
    control("c1 wr_credit", {1'b0, c1_wr_credit});
    control("c1 rd_valid", {1'b0, c1_rd_valid});
    if (c1_req_valid === 1'b1 && c1_req[39] === 1'b1)
      put($sformatf("c1 write line %h data %h", c1_req[26:0], c1_req_wdata));
    else if (c1_req_valid === 1'b1)
      put($sformatf("c1 read id %h line %h", c1_req[38:27], c1_req[26:0]));
    if (c1_req_credit !== 2'b00 && !$isunknown(c1_req_credit))
      put($sformatf("c1 credit %b", c1_req_credit));
    if (c1_wr_credit === 1'b1)
      put("c1 write credit");
    if (c1_rd_valid === 1'b1)
      put($sformatf("c1 data id %h err %b data %h", c1_rd_id, c1_rd_err, c1_rd_data));

    // memory port, on the edges that end a phase-high cycle
    control("axi_phase", {1'b0, axi_phase});
    control("axi ar", {axi_arvalid, axi_arready});
    control("axi r", {axi_rvalid, axi_rready});
    control("axi aw", {axi_awvalid, axi_awready});
    control("axi w", {axi_wvalid, axi_wready});
    control("axi b", {axi_bvalid, axi_bready});
    if (axi_phase === 1'b1) begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        put($sformatf("ar id %h addr %h", axi_arid, axi_araddr));
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
        put($sformatf("r id %h resp %b data %h", axi_rid, axi_rresp, axi_rdata));
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        put($sformatf("aw id %h addr %h", axi_awid, axi_awaddr));
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        put($sformatf("w data %h", axi_wdata));
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        put($sformatf("b id %h resp %b", axi_bid, axi_bresp));
    end

    cycle <= cycle + 1;
  end

  final begin
    $display("port log: %0d lines in %s", lines, path);
    $fclose(file);
  end

endmodule

bind l2c_top l2c_tb_log u_port_log (.*);

// AXI4 pin register slice

module l2c_axi_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_ready,
  input  logic axi_phase,

  // read addresses from the fetch queue
  input  logic ar_push,
  input  logic [26:0] ar_push_line,
  input  logic [2:0] ar_push_id,
  output logic ar_credit,

  // read data to the fill buffers
  output logic r_push,
  output logic [2:0] r_push_id,
  output logic r_push_err,
  output logic [255:0] r_push_data,
  input  logic fill_free_one,
  input  logic fill_free_two,

  // write-backs from the victim buffers
  input  logic w_offer,
  input  logic [1:0] w_offer_id,
  input  logic [26:0] w_offer_line,
  input  logic [255:0] w_offer_data,
  output logic w_taken,
  output logic [1:0] w_taken_id,
  output logic b_push,
  output logic [1:0] b_push_id,
  output logic b_push_err,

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

  // read address queue, two entries, filled against credits
  logic [1:0] ar_count_q;
  logic ar_head_q;
  logic [1:0][26:0] ar_line_q;
  logic [1:0][2:0] ar_id_q;
  logic ar_load;
  logic ar_credit_q;
  logic ar_queue_clk;

  // AR register
  logic arvalid_q;
  logic [26:0] araddr_q;
  logic [2:0] arid_q;
  logic ar_clk;

  // R register
  logic rready_q;
  logic r_capture;
  logic r_valid_q;
  logic [2:0] r_id_q;
  logic r_err_q;
  logic [255:0] r_data_q;
  logic r_clk;

  // AW, W and B registers
  logic awvalid_q;
  logic [26:0] awaddr_q;
  logic [1:0] awid_q;
  logic aw_clk;
  logic wvalid_q;
  logic [255:0] wdata_q;
  logic w_load;
  logic w_taken_q;
  logic w_clk;
  logic bready_q;
  logic b_capture;
  logic b_valid_q;
  logic [1:0] b_id_q;
  logic b_err_q;

  // queue the pushed read addresses
  assign ar_load = axi_phase & (~arvalid_q | axi_arready) & (ar_count_q != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_count_q <= '0;
      ar_head_q <= 1'b0;
      ar_credit_q <= 1'b0;
    end else begin
      ar_count_q <= ar_count_q + 2'(ar_push) - 2'(ar_load);
      if (ar_load) begin
        ar_head_q <= ~ar_head_q;
      end
      ar_credit_q <= ar_load;
    end
  end

  // gate the read address queue
  l2c_clock_gate u_ar_queue_gate (
    .clk         (clk),
    .enable      (ar_push),
    .test_enable (scan_en),
    .gclk        (ar_queue_clk)
  );

  always_ff @(posedge ar_queue_clk) begin
    if (ar_push) begin
      ar_line_q[ar_head_q ^ ar_count_q[0]] <= ar_push_line;
      ar_id_q[ar_head_q ^ ar_count_q[0]] <= ar_push_id;
    end
  end

  assign ar_credit = ar_credit_q;

  // AR register, changed only at memory clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= 1'b1;
    end else if (axi_phase & axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  // gate the read address
  // The gate opens whenever an address is queued, because ar_load also waits on axi_phase and
  // axi_arready, which come from the pins too late for the gate. It also opens in reset, so
  // that the reset branch runs in simulations where rst_n starts low and never falls.
  l2c_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      ((ar_count_q != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      araddr_q <= '0;
      arid_q <= '0;
    end else if (ar_load) begin
      araddr_q <= ar_line_q[ar_head_q];
      arid_q <= ar_id_q[ar_head_q];
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {araddr_q, 5'd0};
  assign axi_arid = arid_q;

  // Raise RREADY only while a fill buffer stays free after a beat taken at this edge.
  assign r_capture = axi_phase & axi_rvalid & rready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_id_q <= '0;
      r_err_q <= 1'b0;
    end else begin
      if (axi_phase) begin
        rready_q <= core_ready & (fill_free_two | (fill_free_one & ~(axi_rvalid & rready_q)));
      end
      r_valid_q <= r_capture;
      if (r_capture) begin
        r_id_q <= axi_rid;
        r_err_q <= axi_rresp[1];
      end
    end
  end

  l2c_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_capture),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q <= axi_rdata;
  end

  assign axi_rready = rready_q;
  assign r_push = r_valid_q;
  assign r_push_id = r_id_q;
  assign r_push_err = r_err_q;
  assign r_push_data = r_data_q;

  // send AW and W together at a memory clock edge
  assign w_load = axi_phase & (~awvalid_q | axi_awready) & (~wvalid_q | axi_wready) & w_offer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      w_taken_q <= 1'b0;
    end else begin
      w_taken_q <= w_load;
      if (w_load) begin
        awvalid_q <= 1'b1;
        wvalid_q <= 1'b1;
      end else if (axi_phase) begin
        awvalid_q <= awvalid_q & ~axi_awready;
        wvalid_q <= wvalid_q & ~axi_wready;
      end
    end
  end

  // gate the write address
  // The gate opens for the whole offer, because w_load also waits on the pins, and in reset.
  l2c_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (w_offer | ~rst_n),
    .test_enable (scan_en),
    .gclk        (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      awaddr_q <= '0;
      awid_q <= '0;
    end else begin
      if (w_load) begin
        awaddr_q <= w_offer_line;
        awid_q <= w_offer_id;
      end
    end
  end

  l2c_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= w_offer_data;
  end

  assign axi_awvalid = awvalid_q;
  assign axi_awaddr = {awaddr_q, 5'd0};
  assign axi_awid = awid_q;
  assign axi_wvalid = wvalid_q;
  assign axi_wdata = wdata_q;
  assign w_taken = w_taken_q;
  assign w_taken_id = awid_q;

  // B responses
  assign b_capture = axi_phase & axi_bvalid & bready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_id_q <= '0;
      b_err_q <= 1'b0;
    end else begin
      if (axi_phase) begin
        bready_q <= core_ready;
      end
      b_valid_q <= b_capture;
      if (b_capture) begin
        b_id_q <= axi_bid;
        b_err_q <= axi_bresp[1];
      end
    end
  end

  assign axi_bready = bready_q;
  assign b_push = b_valid_q;
  assign b_push_id = b_id_q;
  assign b_push_err = b_err_q;

endmodule

// Tapaculo-L2C top-level testbench

module l2c_tb;
  import l2c_ref_pkg::*;

  localparam int W = l2c_pkg::TRANSFER_WIDTH;
  localparam int HIT_LATENCY = READ_HIT_LATENCY_256 + 256 / W - 1;

  // clocks and resets
  real period_ns = 6.666;
  real pclk_ns = 20.0;
  real pclk_offset_ns = 1.0;
  logic clk_core;
  logic pclk;
  logic rst_core_n;
  logic rst_apb_n;
  longint cycle = 0;
  string test = "random";
  int seed = 1;

  // cluster links
  logic         c0_req_valid;
  logic [39:0]  c0_req;
  logic [255:0] c0_req_wdata;
  logic [1:0]   c0_req_credit;
  logic         c0_wr_credit;
  logic         c0_rd_valid;
  logic [11:0]  c0_rd_id;
  logic [255:0] c0_rd_data;
  logic         c0_rd_err;
  logic         c1_req_valid;
  logic [39:0]  c1_req;
  logic [255:0] c1_req_wdata;
  logic [1:0]   c1_req_credit;
  logic         c1_wr_credit;
  logic         c1_rd_valid;
  logic [11:0]  c1_rd_id;
  logic [255:0] c1_rd_data;
  logic         c1_rd_err;

  // memory port
  logic         axi_phase;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [2:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [1:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;

  // registers and test
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:2]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  l2c_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .rst_apb_n     (rst_apb_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .c0_req_valid  (c0_req_valid),
    .c0_req        (c0_req),
    .c0_req_wdata  (c0_req_wdata),
    .c0_req_credit (c0_req_credit),
    .c0_wr_credit  (c0_wr_credit),
    .c0_rd_valid   (c0_rd_valid),
    .c0_rd_id      (c0_rd_id),
    .c0_rd_data    (c0_rd_data),
    .c0_rd_err     (c0_rd_err),
    .c1_req_valid  (c1_req_valid),
    .c1_req        (c1_req),
    .c1_req_wdata  (c1_req_wdata),
    .c1_req_credit (c1_req_credit),
    .c1_wr_credit  (c1_wr_credit),
    .c1_rd_valid   (c1_rd_valid),
    .c1_rd_id      (c1_rd_id),
    .c1_rd_data    (c1_rd_data),
    .c1_rd_err     (c1_rd_err),
    .axi_phase     (axi_phase),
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
    .axi_bresp     (axi_bresp),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  l2c_tb_cluster #(.CLUSTER(0)) u_cluster0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cycle     (cycle),
    .req_valid (c0_req_valid),
    .req       (c0_req),
    .req_wdata (c0_req_wdata),
    .req_credit(c0_req_credit),
    .wr_credit (c0_wr_credit),
    .rd_valid  (c0_rd_valid),
    .rd_id     (c0_rd_id),
    .rd_data   (c0_rd_data),
    .rd_err    (c0_rd_err)
  );

  l2c_tb_cluster #(.CLUSTER(1)) u_cluster1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cycle     (cycle),
    .req_valid (c1_req_valid),
    .req       (c1_req),
    .req_wdata (c1_req_wdata),
    .req_credit(c1_req_credit),
    .wr_credit (c1_wr_credit),
    .rd_valid  (c1_rd_valid),
    .rd_id     (c1_rd_id),
    .rd_data   (c1_rd_data),
    .rd_err    (c1_rd_err)
  );

  l2c_tb_memory u_memory (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .axi_phase (axi_phase),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .arid      (axi_arid),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rid       (axi_rid),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .awid      (axi_awid),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bid       (axi_bid),
    .bresp     (axi_bresp)
  );

  l2c_tb_apb u_apb (
    .pclk    (pclk),
    .rst_n   (rst_apb_n),
    .cycle   (cycle),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  l2c_tb_reset u_reset ();

`ifdef L2C_TRACE_CASES
  l2c_trace_cases u_trace ();
`endif

  // read the run's options, then start the clocks
  initial begin
    clk_core = 0;
    pclk = 0;
    rst_core_n = 1;
    rst_apb_n = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    pclk_offset_ns = 1.0 + real'(mix32(32'(seed)) % 1000) / 1000.0 * (pclk_ns - 2.0);
    model = new(64'(seed));
    regs = new();
    fork
      forever begin
        #(0.5 * period_ns * 1ns);
        clk_core = 1;
        #(0.5 * period_ns * 1ns);
        clk_core = 0;
      end
      begin
        #(pclk_offset_ns * 1ns);
        forever begin
          pclk = 1;
          #(0.5 * pclk_ns * 1ns);
          pclk = 0;
          #(0.5 * pclk_ns * 1ns);
        end
      end
    join_none
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    now = cycle;
  end

  // ------------------------------------------------------------------
  // port checks

  // The first reset is asserted at time zero, so nothing is judged before it has acted.
  bit reset_seen = 0;
  bit swept = 0;
  longint transfers = 0;

  function bit link_active();
    return (c0_req_credit !== 2'b00) || (c0_wr_credit !== 1'b0) || (c0_rd_valid !== 1'b0)
           || (c1_req_credit !== 2'b00) || (c1_wr_credit !== 1'b0) || (c1_rd_valid !== 1'b0)
           || (axi_arvalid !== 1'b0) || (axi_awvalid !== 1'b0) || (axi_wvalid !== 1'b0)
           || (axi_rready !== 1'b0) || (axi_bready !== 1'b0);
  endfunction

  function bit controls_unknown();
    return $isunknown({c0_req_credit, c0_wr_credit, c0_rd_valid, c1_req_credit, c1_wr_credit, c1_rd_valid,
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready});
  endfunction

  // Outputs are judged from the second clock edge of a reset on, so that flops that
  // clear at the clock edge are allowed.
  int reset_edges = 0;

  always @(posedge clk_core)
    reset_edges <= rst_core_n ? 0 : reset_edges + 1;

  always @(posedge clk_core) begin
    if (reset_seen && !rst_core_n && reset_edges >= 1 && link_active())
      fail($sformatf("a link or AXI4 output is active while rst_core_n is asserted: credits %b %b %b %b, rd_valid %b %b, AXI4 %b%b%b%b%b",
                     c0_req_credit, c0_wr_credit, c1_req_credit, c1_wr_credit, c0_rd_valid, c1_rd_valid,
                     axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
    if (reset_seen && rst_core_n && controls_unknown())
      fail($sformatf("a control output is unknown: credits %b %b %b %b, rd_valid %b %b, AXI4 %b%b%b%b%b",
                     c0_req_credit, c0_wr_credit, c1_req_credit, c1_wr_credit, c0_rd_valid, c1_rd_valid,
                     axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
  end

  // keep memory quiet until the banks are swept
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      swept <= 0;
    else begin
      if (!swept && reset_seen && (axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1))
        fail("AXI4 request before the initial credits");
      if (c0_req_credit !== 2'b00 || c1_req_credit !== 2'b00)
        swept <= 1;
    end

  always @(posedge pclk)
    if (reset_seen && rst_apb_n && $isunknown({apb_pready, apb_pslverr}))
      fail("PREADY or PSLVERR is unknown");

  // rst_apb_n clears the read data, judged from its second pclk edge on
  int apb_reset_edges = 0;

  always @(posedge pclk)
    apb_reset_edges <= rst_apb_n ? 0 : apb_reset_edges + 1;

  always @(posedge pclk)
    if (reset_seen && !rst_apb_n && apb_reset_edges >= 1 && apb_prdata !== 32'h0)
      fail($sformatf("PRDATA is %h while rst_apb_n is asserted, not 0", apb_prdata));

  // count port activity for the throughput figure
  longint read_transfers = 0;

  always @(posedge clk_core)
    if (rst_core_n) begin
      transfers <= transfers + longint'(c0_rd_valid === 1'b1) + longint'(c1_rd_valid === 1'b1)
                   + longint'(c0_req_valid && c0_req[39]) + longint'(c1_req_valid && c1_req[39]);
      read_transfers <= read_transfers + longint'(c0_rd_valid === 1'b1) + longint'(c1_rd_valid === 1'b1);
    end

  // count write responses with an error for STATUS
  always @(posedge clk_core)
    if (rst_core_n === 1'b1 && axi_phase === 1'b1 && axi_bvalid === 1'b1 && axi_bready === 1'b1
        && axi_bresp[1] === 1'b1)
      regs.write_error();

  // ------------------------------------------------------------------
  // resets

  // A plan asserts one or both resets together, either at a clock cycle or a delay after
  // an APB access has started.
  typedef struct {
    longint at;
    l2c_apb_access after;
    real delay_ns;
    real core_ns;
    real apb_ns;
  } reset_plan_t;

  reset_plan_t reset_plans[$];
  bit reset_busy = 0;
  longint core_release_cycle = 0;

  function void plan_reset(real core_ns, real apb_ns, real delay_ns = 0.0, l2c_apb_access after = null);
    reset_plan_t plan;
    plan.at = cycle + 1;
    plan.after = after;
    plan.delay_ns = delay_ns;
    plan.core_ns = core_ns;
    plan.apb_ns = apb_ns;
    reset_plans.push_back(plan);
  endfunction

  function void core_reset(real length_ns = RESET_MIN_NS);
    plan_reset(length_ns, 0.0, 0.3 * period_ns);
  endfunction

  function bit reset_due(reset_plan_t plan);
    if (plan.after != null)
      return plan.after.started;
    return cycle >= plan.at;
  endfunction

  // The bench's own models reset with rst_core_n.
  function void assert_resets(reset_plan_t plan);
    reset_count++;
    if (plan.core_ns > 0) begin
      rst_core_n = 0;
      model.core_reset();
      regs.core_reset();
    end
    if (plan.apb_ns > 0) begin
      rst_apb_n = 0;
    end
    reset_seen = 1;
  endfunction

  function void release_resets(reset_plan_t plan, real elapsed_ns);
    if (plan.core_ns > 0 && plan.core_ns <= elapsed_ns + 0.001 && !rst_core_n) begin
      rst_core_n = 1;
      core_release_cycle = cycle;
    end
    if (plan.apb_ns > 0 && plan.apb_ns <= elapsed_ns + 0.001)
      rst_apb_n = 1;
  endfunction

  initial begin : reset_driver
    forever begin
      @(posedge clk_core);
      if (reset_plans.size() > 0 && reset_due(reset_plans[0])) begin
        reset_plan_t plan;
        real start_ns;
        real first_ns;
        real last_ns;
        plan = reset_plans.pop_front();
        reset_busy = 1;
        start_ns = plan.delay_ns;
        if (plan.after != null)
          start_ns = plan.after.start_time / 1ns + plan.delay_ns - $realtime / 1ns;
        if (start_ns > 0)
          #(start_ns * 1ns);
        assert_resets(plan);
        first_ns = plan.core_ns;
        last_ns = plan.apb_ns;
        if (first_ns == 0 || (last_ns > 0 && last_ns < first_ns)) begin
          first_ns = plan.apb_ns;
          last_ns = plan.core_ns;
        end
        #(first_ns * 1ns);
        release_resets(plan, first_ns);
        if (last_ns > first_ns) begin
          #((last_ns - first_ns) * 1ns);
          release_resets(plan, last_ns);
        end
        reset_busy = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // stimulus

  int next_tag = 16;

  function int fresh_tag();
    next_tag++;
    return next_tag;
  endfunction

  function logic [26:0] fresh_line(int set, int pair);
    return make_line(fresh_tag(), set, pair);
  endfunction

  // a cycle a few cycles ahead, from which requests can be placed exactly
  function longint soon(int offset = 0);
    return cycle + longint'(offset) + 4;
  endfunction

  function int queue_depth(int c);
    return c == 0 ? u_cluster0.queue.size() : u_cluster1.queue.size();
  endfunction

  function l2c_request request(int c, bit write, logic [26:0] line, longint at = 0, bit fence = 0);
    l2c_request r;
    r = new();
    r.write = write;
    r.line = line;
    r.at = at;
    r.fence = fence;
    if (c == 0)
      u_cluster0.push(r);
    else
      u_cluster1.push(r);
    return r;
  endfunction

  function void read(int c, logic [26:0] line, longint at = 0);
    void'(request(c, 0, line, at));
  endfunction

  function void write(int c, logic [26:0] line, longint at = 0, bit fence = 0);
    void'(request(c, 1, line, at, fence));
  endfunction

  function l2c_request probe(int c, logic [26:0] line, longint at = 0);
    return request(c, 0, line, at);
  endfunction

  function l2c_apb_access apb(bit write, logic [11:0] address, logic [31:0] data, int expect_kind,
                              logic [31:0] expected = 0, logic [31:0] mask = 32'hFFFF_FFFF);
    l2c_apb_access a;
    a = new();
    a.write = write;
    a.address = address;
    a.data = data;
    a.expect_kind = expect_kind;
    a.expected = expected;
    a.mask = mask;
    u_apb.push(a);
    return a;
  endfunction

  function void reg_write(logic [11:0] address, logic [31:0] data);
    void'(apb(1, address, data, APB_OK));
    regs.written(address, data);
  endfunction

  function void reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    void'(apb(0, address, 0, APB_VALUE, expected, mask));
  endfunction

  function void set_ways(int bank, logic [3:0] ways);
    logic [31:0] value;
    value = regs.way_enable;
    value[4*bank +: 4] = ways;
    reg_write(REG_WAY_ENABLE, value);
  endfunction

  // ECC_STATUS holds the kind's flag, the bank and, unless count is negative, the count.
  function void check_ecc_log(int kind_bit, int bank, logic [26:0] line, int count);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = 0;
    mask = 32'h0000_FFF8;
    expected[kind_bit] = 1;
    mask[kind_bit] = 1;
    expected[5:4] = 2'(bank);
    if (count >= 0) begin
      expected[31:16] = 16'(count);
      mask[31:16] = 16'hFFFF;
    end
    reg_check(REG_ECC_STATUS, expected, mask);
    reg_check(REG_ECC_ADDR, {5'b0, line});
  endfunction

  function void check_ecc_model();
    reg_check(REG_ECC_STATUS, regs.ecc.status());
    reg_check(REG_ECC_ADDR, regs.ecc.address());
  endfunction

  function void ecc_clear(logic [2:0] mask);
    reg_write(REG_ECC_STATUS, {29'd0, mask});
    regs.ecc.clear(mask);
  endfunction

  // events that reads in flight will report, each in the cycle set by its read's issue
  l2c_ecc_event ecc_expected[$];
  l2c_request ecc_expected_reads[$];

  function void expect_ecc(l2c_request r, int flag, int bank, logic [26:0] line);
    l2c_ecc_event expected;
    expected = new(flag, bank, line);
    ecc_expected.push_back(expected);
    ecc_expected_reads.push_back(r);
  endfunction

  function void log_ecc_events();
    foreach (ecc_expected[k]) begin
      if (!ecc_expected_reads[k].issued)
        fail($sformatf("read of %h by cluster %0d, which makes an ECC event, was not issued",
                       ecc_expected_reads[k].line, ecc_expected_reads[k].cluster));
      ecc_expected[k].at = ecc_expected_reads[k].issue;
    end
    regs.ecc.report(ecc_expected);
    ecc_expected.delete();
    ecc_expected_reads.delete();
  endfunction

  function void memory_normal();
    u_memory.stall_percent = 0;
    u_memory.read_latency_min = 8;
    u_memory.read_latency_max = 8;
    u_memory.write_latency_min = 4;
    u_memory.write_latency_max = 4;
    u_memory.hold_reads = 0;
    u_memory.hold_responses = 0;
    u_memory.held_lines.delete();
    u_memory.read_errors.delete();
    u_memory.write_errors = 0;
  endfunction

  function void memory_random();
    u_memory.stall_percent = 20;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 16;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 10;
    u_memory.hold_reads = 0;
    u_memory.hold_responses = 0;
  endfunction

  function void check_hit(l2c_request r, string what);
    if (!r.returned)
      fail($sformatf("%s: read of %h by cluster %0d did not return", what, r.line, r.cluster));
    else if (r.latency() != HIT_LATENCY)
      fail($sformatf("%s: read of %h by cluster %0d took %0d cycles, a hit takes %0d", what, r.line,
                     r.cluster, r.latency(), HIT_LATENCY));
  endfunction

  function void check_miss(l2c_request r, string what);
    if (!r.returned)
      fail($sformatf("%s: read of %h by cluster %0d did not return", what, r.line, r.cluster));
    else if (r.latency() <= LATENCY_LIMIT)
      fail($sformatf("%s: read of %h by cluster %0d took %0d cycles, so it hit", what, r.line, r.cluster,
                     r.latency()));
  endfunction

  // ------------------------------------------------------------------
  // traffic feeders

  localparam int FEED_NONE = 0;
  localparam int FEED_RANDOM = 1;
  localparam int FEED_PATTERN = 2;
  localparam int FEED_CROSS = 3;

  int feed_kind = FEED_NONE;
  int feed_tags = 6;
  int feed_sets = 4;
  int feed_write_percent = 50;
  int feed_load_percent = 70;
  l2c_random traffic_rng;

  // random traffic over a small pool of lines, so that lines meet
  function logic [26:0] pool_line();
    int set;
    set = traffic_rng.range(0, feed_sets - 1);
    if (set >= 2)
      set = 60 + (set % 4);
    return make_line(1 + traffic_rng.range(0, feed_tags - 1), set, traffic_rng.range(0, 1));
  endfunction

  function void feed_random(int tags, int sets, int write_percent, int load_percent);
    feed_kind = FEED_RANDOM;
    feed_tags = tags;
    feed_sets = sets;
    feed_write_percent = write_percent;
    feed_load_percent = load_percent;
  endfunction

  function void feed_stop();
    feed_kind = FEED_NONE;
  endfunction

  // sustained workload regions
  function logic [26:0] private_line(int c, int h);
    return make_line(32'h100 + 32'h10 * c + (h / 96) % 4, (h / 2 + 24 * c) % 48, h % 2);
  endfunction

  function logic [26:0] shared_line(int c, int i);
    return make_line(32'h200 + 32'h10 * c + i / 16, 48 + (i / 2) % 8, i % 2);
  endfunction

  function logic [26:0] stream_line(int c, int t);
    return make_line(32'h10000 + 32'h8000 * c + t / 16, 56 + (t / 2 + 4 * c) % 8, (t + c) % 2);
  endfunction

  int pattern_n[2] = '{0, 0};
  int pattern_h[2] = '{0, 0};

  function void pattern_next(int c);
    int k;
    int r;
    k = pattern_n[c] % 40;
    r = pattern_n[c] / 40;
    pattern_n[c]++;
    case (k)
      9: write(c, shared_line(c, (r + c) % 32));
      19: read(c, shared_line(1 - c, (r + 8 + c) % 32));
      29: read(c, stream_line(c, 2 * r));
      39: write(c, stream_line(c, 2 * r + 1));
      default: begin
        read(c, private_line(c, pattern_h[c]));
        pattern_h[c]++;
      end
    endcase
  endfunction

  // Each cluster reads its own lines in pair 0, and in each round of eight requests reads a
  // line that the other cluster owns, reads the previous one again (own S, peer O) and
  // writes one of its own lines again, so that the next read of that line intervenes too.
  logic [26:0] cross_own[2][8];
  logic [26:0] cross_hits[2][8];
  int cross_n[2] = '{0, 0};

  function void cross_next(int c);
    int k;
    k = cross_n[c];
    cross_n[c]++;
    case (k % 8)
      1: read(c, cross_own[1 - c][(k / 8 + 7) % 8]);
      3: read(c, cross_own[1 - c][(k / 8) % 8]);
      7: write(c, cross_own[c][(k / 8 + 4) % 8]);
      default: read(c, cross_hits[c][k % 8]);
    endcase
  endfunction

  always @(negedge clk_core)
    for (int c = 0; c < 2; c++)
      case (feed_kind)
        FEED_RANDOM:
          if (queue_depth(c) < 4 && traffic_rng.chance(feed_load_percent))
            void'(request(c, traffic_rng.chance(feed_write_percent), pool_line()));
        FEED_PATTERN:
          while (queue_depth(c) < 3)
            pattern_next(c);
        FEED_CROSS:
          while (queue_depth(c) < 3)
            cross_next(c);
        default: ;
      endcase

  // most writes held in a cluster's write-line buffers since the case began
  int most_held[2] = '{0, 0};

  always @(negedge clk_core)
    for (int c = 0; c < 2; c++)
      if (model.writes_in_buffers(c) > most_held[c])
        most_held[c] = model.writes_in_buffers(c);

  // ------------------------------------------------------------------
  // step sequencer

  // After each step the sequencer waits, by default until the bench is quiet. Quiet means
  // that every queue is empty, every credit is home and no read, memory transfer, APB
  // access or reset is open.
  localparam int HOLD_QUIET = 0;
  localparam int HOLD_SETTLE = 1;
  localparam int HOLD_CYCLES = 2;
  localparam int HOLD_APB = 3;
  localparam int HOLD_RESET = 4;
  localparam int HOLD_RETURN = 5;

  int hold_kind = HOLD_QUIET;
  int hold_limit = 4000;
  longint hold_end = 0;
  int quiet_cycles = 0;
  l2c_request hold_request = null;
  int next_step = 0;

  function void drain(int limit = 4000);
    hold_kind = HOLD_QUIET;
    hold_limit = limit;
  endfunction

  // The APB side sees the end of the sweep through a synchronizer, so it gets time.
  function void settle();
    hold_kind = HOLD_SETTLE;
    hold_limit = 4000;
  endfunction

  function void pause(int cycles);
    hold_kind = HOLD_CYCLES;
    hold_end = cycle + longint'(cycles);
    hold_limit = cycles + 10;
  endfunction

  function void wait_apb();
    hold_kind = HOLD_APB;
    hold_limit = 4000;
  endfunction

  function void wait_reset();
    hold_kind = HOLD_RESET;
    hold_limit = 4000;
  endfunction

  function void wait_return(l2c_request r);
    hold_kind = HOLD_RETURN;
    hold_request = r;
    hold_limit = 2000;
  endfunction

  function void repeat_step();
    next_step--;
  endfunction

  function bit all_quiet();
    return u_cluster0.idle() && u_cluster1.idle() && model.reads_outstanding() == 0 && u_memory.idle()
           && u_apb.idle() && reset_plans.size() == 0 && !reset_busy && rst_core_n === 1'b1
           && rst_apb_n === 1'b1 && feed_kind == FEED_NONE;
  endfunction

  function bit hold_done();
    case (hold_kind)
      HOLD_CYCLES: return cycle >= hold_end;
      HOLD_APB: return u_apb.idle() && reset_plans.size() == 0 && !reset_busy;
      HOLD_RESET: return reset_plans.size() == 0 && !reset_busy;
      HOLD_RETURN: return hold_request.returned;
      default: begin
        quiet_cycles = all_quiet() ? quiet_cycles + 1 : 0;
        return quiet_cycles >= (hold_kind == HOLD_SETTLE ? 40 : 3);
      end
    endcase
  endfunction

  function void report_stuck();
    fail($sformatf("step of %s not done after %0d cycles (hold %0d): queues %0d/%0d, credits %0d+%0d/%0d+%0d, reads open %0d, memory idle %0d, APB idle %0d, resets %0d",
                   case_name, hold_limit, hold_kind, u_cluster0.queue.size(), u_cluster1.queue.size(),
                   u_cluster0.request_credits, u_cluster0.write_credits, u_cluster1.request_credits,
                   u_cluster1.write_credits, model.reads_outstanding(), u_memory.idle(), u_apb.idle(),
                   reset_plans.size()));
    $display("  memory: %0d reads, %0d addresses, %0d beats, %0d responses, R busy %0d, B busy %0d",
             u_memory.reads.size(), u_memory.addresses.size(), u_memory.beats.size(),
             u_memory.responses.size(), u_memory.r_busy, u_memory.b_busy);
  endfunction

  // Steps run at the falling edge, away from the edge where the drivers act.
  task automatic wait_hold(output bit stuck);
    longint start;
    start = cycle;
    quiet_cycles = 0;
    stuck = 0;
    forever begin
      @(negedge clk_core);
      if (hold_done())
        break;
      if (cycle - start > longint'(hold_limit)) begin
        stuck = 1;
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // case bookkeeping

  string case_name = "start";
  int case_errors = 0;
  int case_count = 0;
  int failed_cases = 0;

  function void case_begin(string name);
    case_name = name;
    case_errors = errors;
    most_held = '{0, 0};
    $display("PHASE %s (cycle %0d)", name, cycle);
  endfunction

  function void case_end();
    bit passed;
    passed = errors == case_errors;
    case_count++;
    if (!passed)
      failed_cases++;
    $display("CASE %s %s", case_name, passed ? "PASS" : "FAIL");
  endfunction

  function void restart(real length_ns = 200.0);
    feed_stop();
    memory_normal();
    core_reset(length_ns);
    settle();
  endfunction

  // ------------------------------------------------------------------
  // latency

  int hit_worst = 0;
  int intervention_worst = 0;

  function bit case_read_hit_latency(int step);
    logic [26:0] line;
    l2c_request r;
    int c;
    int p;
    c = (step / 3) / 2;
    p = (step / 3) % 2;
    if (step == 12) begin
      if (hit_worst > LATENCY_LIMIT)
        fail($sformatf("read hit latency %0d cycles, limit %0d", hit_worst, LATENCY_LIMIT));
      $display("FIGURE read_hit_latency_cycles %0d", hit_worst);
      return 0;
    end
    case (step % 3)
      0: begin
        line = fresh_line(5 + p, p);
        read(c, line);
      end
      1: r = probe(c, line);
      2: begin
        $display("  cluster %0d read hit in bank %0d: %0d cycles", c, own_bank(c, line), r.latency());
        check_hit(r, "read hit");
        if (r.returned && r.latency() > hit_worst)
          hit_worst = r.latency();
      end
    endcase
    return 1;
  endfunction

  // The requester's copy is then S and the owner's O, and both hit.
  function bit case_intervention_latency(int step);
    logic [26:0] line;
    l2c_request r;
    int c;
    int p;
    c = (step / 5) / 2;
    p = (step / 5) % 2;
    if (step == 20) begin
      if (intervention_worst > LATENCY_LIMIT)
        fail($sformatf("intervention latency %0d cycles, limit %0d", intervention_worst, LATENCY_LIMIT));
      $display("FIGURE intervention_latency_cycles %0d", intervention_worst);
      return 0;
    end
    case (step % 5)
      0: begin
        line = fresh_line(9 + p, p);
        write(1 - c, line);
      end
      1: r = probe(c, line);
      2: begin
        $display("  cluster %0d from bank %0d (M): %0d cycles", c, own_bank(1 - c, line), r.latency());
        if (!r.returned)
          fail("intervention read did not return");
        else if (r.latency() > intervention_worst)
          intervention_worst = r.latency();
        r = probe(c, line);
      end
      3: begin
        check_hit(r, "own copy after intervention");
        r = probe(1 - c, line);
      end
      4: check_hit(r, "owner's copy after intervention");
    endcase
    return 1;
  endfunction

  // The target's lookup is the third op behind a snoop that turns E into S in bank 0.
  function bit case_hold_unneeded_fetch(int step);
    logic [26:0] shared;
    logic [26:0] first;
    logic [26:0] second;
    logic [26:0] target;
    l2c_request r;
    longint t;
    int offset;
    offset = step / 5 - 1;
    if (step == 15)
      return 0;
    case (step % 5)
      0: begin
        shared = fresh_line(14, 0);
        first = fresh_line(15, 0);
        second = fresh_line(16, 0);
        target = fresh_line(17, 0);
        read(0, shared);
        read(0, first);
        read(0, second);
        read(0, target);
      end
      1: begin
        t = soon();
        read(1, shared, t);
        read(0, first, t + longint'(offset) + 1);
        read(0, second, t + longint'(offset) + 2);
        read(0, target, t + longint'(offset) + 3);
      end
      2: r = probe(0, target);
      3: begin
        check_hit(r, "line behind a held snoop");
        r = probe(1, shared);
      end
      4: check_hit(r, "snooped line");
    endcase
    return 1;
  endfunction

  // The held snoop puts the target's own hit a cycle or more behind the peer's miss, so
  // that the kill can meet the fetch before its AR. Misses whose data memory holds back
  // take the lowest fetch entries first, so that over the rounds the kill meets fetches in
  // every entry. Eight misses then take the target's txn again, and a fetch that a kill
  // left behind would hand one of them its line.
  localparam int KILL_ROUNDS = 21;

  function bit case_fetch_kill_reuse(int step);
    logic [26:0] shared;
    logic [26:0] first;
    logic [26:0] second;
    logic [26:0] target;
    logic [26:0] line;
    longint t;
    int round;
    int offset;
    round = step / 5;
    offset = round % 3 - 1;
    if (round == KILL_ROUNDS)
      return 0;
    case (step % 5)
      0: begin
        shared = fresh_line(14, 0);
        first = fresh_line(15, 0);
        second = fresh_line(16, 0);
        target = fresh_line(17, 0);
        read(0, shared);
        read(0, first);
        read(0, second);
        read(0, target);
      end
      1: begin
        for (int k = 0; k < round / 3; k++) begin
          line = fresh_line(30 + k, 0);
          u_memory.held_lines[line] = 1;
          read(0, line);
        end
        pause(40);
      end
      2: begin
        t = soon();
        read(1, shared, t);
        read(0, first, t + longint'(offset) + 1);
        read(0, second, t + longint'(offset) + 2);
        read(0, target, t + longint'(offset) + 3);
        pause(120);
      end
      3: u_memory.held_lines.delete();
      4: for (int k = 0; k < REQUEST_CREDITS; k++)
           read(0, fresh_line(20 + k, 0));
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // sustained workload

  function bit case_sustained(int step);
    longint window_start;
    longint window_reads;
    realtime window_time;
    longint count;
    case (step)
      0: begin
        for (int c = 0; c < 2; c++) begin
          for (int h = 0; h < 384; h++)
            write(c, private_line(c, h));
          for (int i = 0; i < 32; i++)
            write(c, shared_line(c, i));
        end
        drain(20000);
      end
      1: begin
        $display("  preload done at cycle %0d", cycle);
        pattern_n = '{0, 0};
        pattern_h = '{0, 0};
        feed_kind = FEED_PATTERN;
        pause(4000);
      end
      2: begin
        $display("  warm-up done at cycle %0d", cycle);
        window_start = transfers;
        window_reads = read_transfers;
        window_time = $realtime;
        pause(10000);
      end
      3: begin
        count = transfers - window_start;
        $display("FIGURE window_start_ns %0d", longint'(window_time / 1ns));
        $display("FIGURE window_end_ns %0d", longint'($realtime / 1ns));
        feed_stop();
        u_cluster0.queue.delete();
        u_cluster1.queue.delete();
        $display("  %0d line transfers in 10000 cycles (%0d reads), goal %0d", count,
                 read_transfers - window_reads, 3000 * W / 512 * 10);
        if (count * 512 < 30000 * W)
          fail($sformatf("sustained workload moved %0d lines in 10000 cycles, goal %0d", count,
                         3000 * W / 512 * 10));
        reg_check(REG_ECC_STATUS, 32'h0);
        $display("FIGURE transfer_width %0d", W);
        $display("FIGURE line_transfers_per_kcycle %0d", count / 10);
      end
      4: begin
        $display("  %0d reads checked, %0d of them from writes", model.reads_checked, model.reads_from_writes);
        $display("FIGURE cycles %0d", cycle);
        return 0;
      end
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // requests that meet

  localparam logic [26:0] LINE_V = 27'h0000_08A;
  localparam logic [26:0] LINE_A = 27'h0000_10A;
  localparam logic [26:0] LINE_B = 27'h0000_18A;

  function bit case_victim_race(int step);
    l2c_request r;
    longint t;
    int writebacks;
    case (step)
      0: begin
        writebacks = u_memory.writebacks_of(LINE_V);
        write(0, LINE_V);
      end
      1: set_ways(0, 4'b0001);
      2: begin
        t = soon();
        read(0, LINE_A, t);
        read(1, LINE_V, t + 1);
      end
      3: begin
        if (u_memory.writebacks_of(LINE_V) != writebacks + 1)
          fail($sformatf("victim written back %0d times", u_memory.writebacks_of(LINE_V) - writebacks));
        else if (u_memory.last_data_of(LINE_V) != model.line_writes[LINE_V][0].data)
          fail("victim written back with other data than cluster 0 wrote");
        r = probe(1, LINE_V);
      end
      4: begin
        check_hit(r, "victim read by cluster 1");
        read(0, LINE_A);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_write_clean_victim(int step);
    longint t;
    int writebacks;
    case (step)
      0: begin
        writebacks = u_memory.writebacks_of(LINE_V);
        read(0, LINE_V);
      end
      1: set_ways(0, 4'b0001);
      2: begin
        t = soon();
        read(0, LINE_A, t);
        write(1, LINE_V, t + 1);
      end
      3: begin
        read(0, LINE_V);
        read(1, LINE_V);
      end
      4: if (u_memory.writebacks_of(LINE_V) != writebacks)
        fail("a clean victim was written back");
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_fill_vs_state_change(int step);
    l2c_request r;
    longint t;
    case (step)
      0: write(0, LINE_B);
      1: begin
        t = soon();
        read(0, LINE_A, t);
        read(1, LINE_B, t + 1);
      end
      2: r = probe(0, LINE_A);
      3: begin
        check_hit(r, "filled line");
        r = probe(0, LINE_B);
      end
      4: begin
        check_hit(r, "line turned O");
        write(1, LINE_B);
      end
      5: read(0, LINE_B);
      default: return 0;
    endcase
    return 1;
  endfunction

  // Line 0's lookup is the third op behind the snoop that turns the owned line from M into O.
  function bit case_back_to_back_hits(int step);
    logic [26:0] line0;
    logic [26:0] line1;
    logic [26:0] owned;
    logic [26:0] other0;
    logic [26:0] other1;
    longint t;
    int offset;
    offset = step / 3 - 1;
    if (step == 9)
      return 0;
    case (step % 3)
      0: restart();
      1: begin
        line0 = 27'h000_080C;
        line1 = 27'h000_080D;
        owned = 27'h000_0892;
        other0 = fresh_line(7, 0);
        other1 = fresh_line(8, 0);
        read(0, line0);
        read(0, line1);
        read(0, other0);
        read(0, other1);
        write(0, owned);
      end
      2: begin
        t = soon();
        read(1, owned, t);
        read(0, other0, t + longint'(offset) + 1);
        read(0, other1, t + longint'(offset) + 2);
        read(0, line0, t + longint'(offset) + 3);
        read(0, line1, t + longint'(offset) + 4);
      end
    endcase
    return 1;
  endfunction

  function bit case_intervention_then_hit(int step);
    logic [26:0] line;
    l2c_request r;
    case (step)
      0: begin
        line = 27'h000_1018;
        write(1, line);
      end
      1: r = probe(0, line);
      2: begin
        if (!r.returned || r.latency() > LATENCY_LIMIT)
          fail($sformatf("intervention took %0d cycles", r.latency()));
        r = probe(0, line);
      end
      3: begin
        check_hit(r, "own copy after intervention");
        write(1, line);
      end
      4: r = probe(0, line);
      5: if (!r.returned || r.latency() > LATENCY_LIMIT)
        fail($sformatf("intervention of the new data took %0d cycles", r.latency()));
      default: return 0;
    endcase
    return 1;
  endfunction

  // A read whose peer copy is clean (E, then S) finds no owner, so it must read memory
  // once and return the line as a miss. Each bank is the peer in turn. For the S case the
  // requester's own copy is evicted through a single enabled way.
  function bit case_peer_clean_copy(int step);
    logic [26:0] line;
    logic [26:0] other;
    l2c_request r;
    int reads;
    int bank;
    int owner;
    int pair;
    bank = step / 9;
    if (bank == 4)
      return 0;
    owner = bank / 2;
    pair = bank % 2;
    case (step % 9)
      0: begin
        line = fresh_line(33 + bank, pair);
        other = fresh_line(33 + bank, pair);
        read(owner, line);
      end
      1: begin
        reads = u_memory.reads_of(line);
        r = probe(1 - owner, line);
      end
      2: begin
        check_miss(r, $sformatf("read with the line in E in bank %0d", bank));
        if (u_memory.reads_of(line) != reads + 1)
          fail($sformatf("a read with the line in E in bank %0d made %0d memory reads, expected 1", bank,
                         u_memory.reads_of(line) - reads));
        set_ways(2 * (1 - owner) + pair, 4'b0001);
      end
      3: read(1 - owner, other);
      4: begin
        reads = u_memory.reads_of(line);
        r = probe(1 - owner, line);
      end
      5: begin
        check_miss(r, $sformatf("read with the line in S in bank %0d", bank));
        if (u_memory.reads_of(line) != reads + 1)
          fail($sformatf("a read with the line in S in bank %0d made %0d memory reads, expected 1", bank,
                         u_memory.reads_of(line) - reads));
        set_ways(2 * (1 - owner) + pair, 4'b1111);
      end
      6: r = probe(owner, line);
      7: check_hit(r, $sformatf("shared copy in bank %0d", bank));
      8: $display("  bank %0d as a clean peer done at cycle %0d", bank, cycle);
    endcase
    return 1;
  endfunction

  // A read that misses while the peer holds the line in E leaves S in both banks, and a
  // SNOOP_READ that finds S changes no state, so it makes no tag-write hold (specification,
  // sections Protocol, Bank operations and Stalls). Cluster 0's reads right behind a snoop of
  // such a line must take as long as behind a snoop that finds I. Up to nine misses whose
  // data memory holds back are open while the line is read, so that over the rounds the
  // read takes a different entry of the ordering point's table in each pair.
  localparam int PEER_E_ROUNDS = 20;

  function bit case_peer_e_fill_entries(int step);
    logic [26:0] line;
    logic [26:0] alone;
    logic [26:0] behind[4];
    l2c_request after_alone[4];
    l2c_request after_shared[4];
    longint t;
    int round;
    int pair;
    int held;
    round = step / 7;
    pair = round / 10;
    held = round % 10;
    if (round == PEER_E_ROUNDS)
      return 0;
    case (step % 7)
      0: begin
        line = fresh_line(3, pair);
        alone = fresh_line(4, pair);
        read(1, line);
        read(1, alone);
        for (int k = 0; k < 4; k++) begin
          behind[k] = fresh_line(40 + k, pair);
          read(0, behind[k]);
        end
      end
      1: begin
        for (int k = 0; k < held; k++) begin
          logic [26:0] waiting;
          waiting = fresh_line(50 + k, pair);
          u_memory.held_lines[waiting] = 1;
          read(k % 2, waiting);
        end
        pause(60);
      end
      2: begin
        read(0, line);
        pause(60);
      end
      3: u_memory.held_lines.delete();

      // the same reads behind a snoop that finds I, then behind one that finds S
      4: begin
        t = soon();
        read(1, alone, t);
        for (int k = 0; k < 4; k++)
          after_alone[k] = request(0, 0, behind[k], t + longint'(k) + 1);
      end
      5: begin
        t = soon();
        read(1, line, t);
        for (int k = 0; k < 4; k++)
          after_shared[k] = request(0, 0, behind[k], t + longint'(k) + 1);
      end
      6: for (int k = 0; k < 4; k++)
        if (!after_shared[k].returned || after_shared[k].latency() != after_alone[k].latency())
          fail($sformatf("pair %0d, fill behind %0d held misses: read %0d behind a snoop that finds S took %0d cycles, behind one that finds I %0d",
                         pair, held, k, after_shared[k].latency(), after_alone[k].latency()));
    endcase
    return 1;
  endfunction

  // Cluster 0 reads a line that the peer holds in E, then in S, while the fetch queue is full.
  function bit case_fetch_full_peer_e(int step);
    logic [26:0] line;
    l2c_request r;
    bit peer_shared;
    peer_shared = step >= 10;
    if (step == 20)
      return 0;
    case (step % 10)
      0: begin
        line = 27'h000_1820;
        if (peer_shared)
          restart();
        else
          read(1, line);
      end
      1: if (peer_shared)
        set_ways(0, 4'b0001);
      2: if (peer_shared)
        read(1, line);
      3: if (peer_shared)
        read(0, line);
      4: if (peer_shared)
        read(0, fresh_line(16, 0));
      5: begin
        if (peer_shared)
          set_ways(0, 4'b1111);
        u_memory.hold_reads = 1;
        for (int k = 0; k < FETCH_ENTRIES; k++)
          read(1, fresh_line(40 + k, k % 2));
        pause(60);
      end
      6: begin
        if (u_memory.reads_open() != FETCH_ENTRIES)
          fail($sformatf("%0d memory reads open, expected %0d", u_memory.reads_open(), FETCH_ENTRIES));
        read(0, line);
        pause(200);
      end
      7: u_memory.hold_reads = 0;
      8: r = probe(1, line);
      9: check_hit(r, "peer copy after the fetch");
    endcase
    return 1;
  endfunction

  function bit case_eight_writes_head_held(int step);
    logic [26:0] head;
    logic [26:0] last;
    case (step)
      0: begin
        head = fresh_line(9, 0);
        u_memory.hold_reads = 1;
        read(1, head);
        pause(20);
      end
      1: begin
        most_held = '{0, 0};
        for (int k = 0; k < 8; k++) begin
          last = fresh_line(9, 0);
          write(0, last);
        end
        pause(100);
      end
      2: begin
        if (most_held[0] != WRITE_CREDITS)
          fail($sformatf("%0d writes in the write-line buffers while the head is held, expected %0d",
                         most_held[0], WRITE_CREDITS));
        u_memory.hold_reads = 0;
      end
      3: begin
        read(1, last);
        read(0, last);
        read(0, head);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // The owner writes eight new lines of a pair while the other cluster writes four lines
  // that the owner holds and then reads lines of its own. Each SNOOP_INVAL then finds a
  // valid line, and its tag write holds the ops behind it, while the owner's FILLs take
  // the cycles that the snoops leave free. The skid buffer fills to two ops, and ready
  // must keep it from overflowing. Each bank takes the snoops in turn, with the other
  // cluster's writes starting at stepped offsets.
  localparam int SKID_WRITES = 4;
  localparam int SKID_OFFSETS = 12;

  logic [26:0] skid_held[SKID_WRITES];
  logic [26:0] skid_own[2 * SKID_WRITES];
  logic [26:0] skid_hits[2 * SKID_WRITES];

  function bit case_skid_state_changes(int step);
    longint t;
    int round;
    int bank;
    int owner;
    int pair;
    int offset;
    round = step / 3;
    if (round == 4 * SKID_OFFSETS)
      return 0;
    bank = round / SKID_OFFSETS;
    offset = round % SKID_OFFSETS;
    owner = bank / 2;
    pair = bank % 2;
    case (step % 3)
      0: begin
        for (int k = 0; k < SKID_WRITES; k++) begin
          skid_held[k] = fresh_line(8 * k + offset, pair);
          read(owner, skid_held[k]);
        end
        for (int k = 0; k < 2 * SKID_WRITES; k++) begin
          skid_hits[k] = fresh_line(48 + k, pair);
          read(1 - owner, skid_hits[k]);
        end
      end
      1: begin
        t = soon();
        for (int k = 0; k < 2 * SKID_WRITES; k++) begin
          skid_own[k] = fresh_line(4 * k + 2 + offset, pair);
          write(owner, skid_own[k], k == 0 ? t : 0);
        end
        for (int k = 0; k < SKID_WRITES; k++)
          write(1 - owner, skid_held[k], k == 0 ? t + longint'(offset) : 0);
        for (int k = 0; k < 2 * SKID_WRITES; k++)
          read(1 - owner, skid_hits[k]);
      end
      2: begin
        for (int k = 0; k < SKID_WRITES; k++) begin
          read(owner, skid_held[k]);
          read(1 - owner, skid_own[k]);
        end
        if (offset == SKID_OFFSETS - 1)
          $display("  bank %0d done at cycle %0d", bank, cycle);
      end
    endcase
    return 1;
  endfunction

  // Bursts of mixed requests from both clusters meet on one pair, on lines that one
  // cluster holds in E or M, so that snoops change states in quick succession. The
  // draw has its own generator, so the bursts do not depend on the run's seed.
  localparam int STORM_ROUNDS = 24;
  localparam int STORM_LINES = 24;
  localparam int STORM_SEED = 76;

  logic [26:0] storm_lines[STORM_LINES];
  l2c_random storm_rng;

  function bit case_skid_storm(int step);
    longint t;
    int round;
    int bank;
    int owner;
    int c;
    round = step / 2;
    if (step == 0)
      storm_rng = new(64'(STORM_SEED));
    if (round == STORM_ROUNDS)
      return 0;
    bank = round % 4;
    owner = bank / 2;
    case (step % 2)
      0: for (int k = 0; k < STORM_LINES; k++) begin
        storm_lines[k] = fresh_line(k, bank % 2);
        void'(request(owner, storm_rng.chance(50), storm_lines[k]));
      end
      1: begin
        t = soon();
        for (int k = 0; k < STORM_LINES; k++) begin
          c = storm_rng.chance(50) ? 1 - owner : owner;
          void'(request(c, storm_rng.chance(50), storm_lines[k], t + longint'(storm_rng.range(0, 12))));
        end
        if (round % 4 == 3)
          $display("  storm round %0d sent at cycle %0d", round, cycle);
      end
    endcase
    return 1;
  endfunction

  // A train of cluster 1 reads on lines that bank 0 holds in E changes a state every
  // other cycle. A FILL and writes of both clusters then arrive back to back while the
  // last of those changes hold the skid buffer, and the buffer fills to its last entry.
  // Only a few write times line up exactly, so the rounds sweep them. A read queued
  // behind keeps the op fields moving, and an op lost at a full buffer then shows.
  localparam int TRAIN_LENGTHS = 3;
  localparam int TRAIN_FILL_OFFSETS = 3;
  localparam int TRAIN_WRITE_OFFSETS = 5;

  logic [26:0] train_lines[6];
  logic [26:0] train_invalidated[2];
  int train_length = 4;

  function bit case_skid_snoop_train(int step);
    longint t;
    int round;
    int fill_offset;
    int write_offset;
    round = step / 3;
    if (round == TRAIN_LENGTHS * TRAIN_FILL_OFFSETS * TRAIN_WRITE_OFFSETS)
      return 0;
    fill_offset = (round / TRAIN_WRITE_OFFSETS) % TRAIN_FILL_OFFSETS;
    write_offset = 9 + round % TRAIN_WRITE_OFFSETS;
    case (step % 3)
      // give bank 0 every line in E
      0: begin
        train_length = 4 + round / (TRAIN_FILL_OFFSETS * TRAIN_WRITE_OFFSETS);
        for (int k = 0; k < train_length; k++) begin
          train_lines[k] = fresh_line(k, 0);
          read(0, train_lines[k]);
        end
        for (int k = 0; k < 2; k++) begin
          train_invalidated[k] = fresh_line(8 + k, 0);
          read(0, train_invalidated[k]);
        end
      end

      // send the snoop train, then the writes of both clusters
      1: begin
        t = soon();
        for (int k = 0; k < train_length; k++)
          read(1, train_lines[k], k == 0 ? t : 0);
        for (int k = 0; k < 2; k++)
          write(1, train_invalidated[k]);
        read(1, fresh_line(18, 0));
        write(0, fresh_line(16, 0), t + longint'(fill_offset));
        write(0, fresh_line(17, 0), t + longint'(write_offset));
        if (round % (TRAIN_FILL_OFFSETS * TRAIN_WRITE_OFFSETS) == 0)
          $display("  trains of %0d reads from cycle %0d", train_length, t);
      end

      // read every line back from both sides
      2: begin
        for (int k = 0; k < 2; k++) begin
          read(0, train_invalidated[k]);
          read(1, train_invalidated[k]);
        end
        for (int k = 0; k < train_length; k++)
          read(0, train_lines[k]);
      end
    endcase
    return 1;
  endfunction

  function bit case_skid_back_to_back(int step);
    logic [26:0] owned[4];
    logic [26:0] hits[8];
    longint t;
    case (step)
      0: begin
        for (int k = 0; k < 4; k++) begin
          owned[k] = fresh_line(10 + k, 0);
          write(0, owned[k]);
        end
        for (int k = 0; k < 8; k++) begin
          hits[k] = fresh_line(14 + k, 0);
          read(0, hits[k]);
        end
      end
      1: begin
        t = soon();
        for (int k = 0; k < 4; k++)
          read(1, owned[k], t + longint'(k));
        for (int k = 0; k < 24; k++)
          read(0, hits[k % 8], k == 0 ? t : 0);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Each round fills the four ways of a fresh set in order, reads some of them again and
  // then a fifth line. The line evicted is the one in the way that the three-bit tree of
  // pseudo-LRU bits points at, and the others are probed one at a time to see them hit.
  function bit case_plru_victim(int step);
    logic [26:0] lines[5];
    l2c_request r;
    int order[4];
    int round;
    int phase;
    int c;
    int victim;
    int touched[$];
    round = step / 9;
    phase = step % 9;
    c = round % 2;
    case (round)
      0: begin
        touched = '{};
        victim = 0;
      end
      1: begin
        touched = '{0};
        victim = 2;
      end
      2: begin
        touched = '{2, 0};
        victim = 3;
      end
      3: begin
        touched = '{1, 3, 0};
        victim = 2;
      end
      default: return 0;
    endcase
    order = '{(victim + 1) % 4, (victim + 2) % 4, (victim + 3) % 4, victim};
    if (phase >= 5) begin
      if (order[phase - 5] == victim)
        check_miss(r, $sformatf("way %0d after touching %p", victim, touched));
      else if (!r.returned || r.latency() > LATENCY_LIMIT)
        fail($sformatf("way %0d was evicted after touching %p, expected way %0d", order[phase - 5],
                       touched, victim));
    end
    case (phase)
      0: for (int k = 0; k < 5; k++)
        lines[k] = fresh_line(28 + round, c);
      1: for (int k = 0; k < 4; k++)
        read(c, lines[k]);
      2: foreach (touched[k])
        read(c, lines[touched[k]]);
      3: read(c, lines[4]);
      4, 5, 6, 7: r = probe(c, lines[order[phase - 4]]);
    endcase
    return 1;
  endfunction

  // Pseudo-LRU tree of one set. Bit 0 points at the pair that is replaced next (1 = ways 2
  // and 3), bit 1 at the way within ways 0 and 1, and bit 2 within ways 2 and 3.
  function logic [2:0] plru_touch(logic [2:0] bits, int way);
    logic [2:0] next;
    next = bits;
    next[0] = way < 2;
    if (way < 2)
      next[1] = way == 0;
    else
      next[2] = way == 2;
    return next;
  endfunction

  function int plru_choice(logic [2:0] bits);
    return bits[0] ? 2 + int'(bits[2]) : int'(bits[1]);
  endfunction

  // victim of a set whose ways 0 to 3 were filled in order from reset, after a FILL of one way
  function int plru_victim_after(int touched);
    logic [2:0] bits;
    bits = 3'b000;
    for (int way = 0; way < 4; way++)
      bits = plru_touch(bits, way);
    return plru_choice(plru_touch(bits, touched));
  endfunction

  // Every set of every bank is filled with four dirty lines, ways 0 to 3 in order, and
  // four more writes then evict. With no read between them the pseudo-LRU tree picks
  // ways 0, 2, 1 and 3, which takes each of its three bits both ways, and the victim
  // written back names the way that was chosen.
  localparam int PLRU_ROUNDS = 8;

  int plru_tag = 0;
  int plru_marks[PLRU_ROUNDS];
  int plru_evicted[4] = '{0, 2, 1, 3};

  function logic [26:0] plru_line(int round, int set, int bank);
    return make_line(plru_tag + PLRU_ROUNDS * (bank / 2) + round, set, bank % 2);
  endfunction

  function void plru_check_round(int round);
    int found[logic [26:0]];
    int first;
    int count;
    int wrong;
    logic [26:0] expected;
    string example;
    first = plru_marks[round];
    count = u_memory.written_lines.size() - first;
    for (int k = first; k < u_memory.written_lines.size(); k++)
      found[u_memory.written_lines[k]] = found.exists(u_memory.written_lines[k])
                                         ? found[u_memory.written_lines[k]] + 1 : 1;
    if (round < 4) begin
      if (count != 0)
        fail($sformatf("plru round %0d: %0d write-backs while the sets still had free ways", round, count));
      return;
    end
    if (count != 4 * 64)
      fail($sformatf("plru round %0d: %0d write-backs, expected %0d", round, count, 4 * 64));
    wrong = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int set = 0; set < 64; set++) begin
        expected = plru_line(plru_evicted[round - 4], set, bank);
        if (!found.exists(expected) || found[expected] != 1) begin
          if (wrong == 0)
            example = $sformatf("bank %0d set %0d", bank, set);
          wrong++;
        end
      end
    if (wrong > 0)
      fail($sformatf("plru round %0d: %0d sets did not evict way %0d, the first %s", round, wrong,
                     plru_evicted[round - 4], example));
  endfunction

  // After the last round the sets of banks 0 and 2, one bank behind each cluster, are taken
  // again in eight passes, pass p holding sets p, 8 + p and so on to 56 + p. Each of these
  // sets is read in ways 3, 0 and 1, which sets all three bits of its tree, and then written
  // twice with new lines, and each write must evict the way that the tree gives. The bits
  // of a range of eight sets are clocked together whenever one of them is updated, so a
  // pass takes one set of each range. Updates of the other seven could otherwise hide a
  // bit that changes on those edges. The reads and the two writes are separate steps,
  // because an op that follows its set's update within two cycles takes the tree from the
  // pipeline and not from the stored bits.
  localparam int PLRU_PASSES = 8;

  int plru_touched[3] = '{3, 0, 1};
  int plru_pass_tag = 0;
  int plru_pass_victims[2];
  int plru_pass_mark;

  function logic [26:0] plru_pass_line(int second, int set, int bank);
    return make_line(plru_pass_tag + 2 * (bank / 2) + second, set, bank % 2);
  endfunction

  // line that a way of a pass's set holds before its first or second write
  function logic [26:0] plru_held(int way, int second, int set, int bank);
    logic [26:0] line;
    foreach (plru_evicted[k])
      if (plru_evicted[k] == way)
        line = plru_line(4 + k, set, bank);
    if (second && way == plru_pass_victims[0])
      line = plru_pass_line(0, set, bank);
    return line;
  endfunction

  function void plru_check_pass(int pass, int second);
    int found[logic [26:0]];
    int count;
    int wrong;
    logic [26:0] expected;
    string example;
    count = u_memory.written_lines.size() - plru_pass_mark;
    for (int k = plru_pass_mark; k < u_memory.written_lines.size(); k++)
      found[u_memory.written_lines[k]] = found.exists(u_memory.written_lines[k])
                                         ? found[u_memory.written_lines[k]] + 1 : 1;
    if (count != 2 * 8)
      fail($sformatf("plru pass %0d write %0d: %0d write-backs, expected %0d", pass, second, count, 2 * 8));
    wrong = 0;
    for (int bank = 0; bank < 4; bank += 2)
      for (int range = 0; range < 8; range++) begin
        expected = plru_held(plru_pass_victims[second], second, 8 * range + pass, bank);
        if (!found.exists(expected) || found[expected] != 1) begin
          if (wrong == 0)
            example = $sformatf("bank %0d set %0d", bank, 8 * range + pass);
          wrong++;
        end
      end
    if (wrong > 0)
      fail($sformatf("plru pass %0d write %0d: %0d sets did not evict way %0d, the first %s", pass, second,
                     wrong, plru_pass_victims[second], example));
  endfunction

  function bit case_plru_every_set(int step);
    int round;
    int pass;
    int phase;
    logic [2:0] bits;
    if (step == 0) begin
      plru_tag = next_tag + 1;
      next_tag += 2 * PLRU_ROUNDS;
      plru_pass_tag = next_tag + 1;
      next_tag += 4;
    end
    round = step;
    if (round > 0 && round <= PLRU_ROUNDS)
      plru_check_round(round - 1);
    if (round < PLRU_ROUNDS) begin
      $display("  plru round %0d at cycle %0d", round, cycle);
      plru_marks[round] = u_memory.written_lines.size();
      for (int set = 0; set < 64; set++)
        for (int bank = 0; bank < 4; bank++)
          write(bank / 2, plru_line(round, set, bank));
      return 1;
    end

    // passes of one set a range
    pass = (step - PLRU_ROUNDS) / 3;
    phase = (step - PLRU_ROUNDS) % 3;
    if (phase == 2)
      plru_check_pass(pass, 0);
    else if (phase == 0 && pass > 0)
      plru_check_pass(pass - 1, 1);
    if (pass == PLRU_PASSES)
      return 0;
    case (phase)
      0: begin
        bits = 3'b000;
        foreach (plru_touched[k])
          bits = plru_touch(bits, plru_touched[k]);
        plru_pass_victims[0] = plru_choice(bits);
        plru_pass_victims[1] = plru_choice(plru_touch(bits, plru_pass_victims[0]));
        $display("  plru pass %0d at cycle %0d: reads of ways %p, then writes that evict ways %0d and %0d",
                 pass, cycle, plru_touched, plru_pass_victims[0], plru_pass_victims[1]);
        foreach (plru_touched[k])
          for (int range = 0; range < 8; range++)
            for (int bank = 0; bank < 4; bank += 2)
              read(bank / 2, plru_held(plru_touched[k], 0, 8 * range + pass, bank));
      end
      1, 2: begin
        plru_pass_mark = u_memory.written_lines.size();
        for (int range = 0; range < 8; range++)
          for (int bank = 0; bank < 4; bank += 2)
            write(bank / 2, plru_pass_line(phase - 1, 8 * range + pass, bank));
      end
    endcase
    return 1;
  endfunction

  function bit case_write_miss_dirty_victim(int step);
    logic [26:0] lines[5];
    logic [26:0] victim;
    int reads;
    int writebacks;
    bit found;
    case (step)
      0: begin
        for (int k = 0; k < 5; k++)
          lines[k] = fresh_line(7, 0);
        for (int k = 0; k < 4; k++)
          write(0, lines[k]);
      end
      1: begin
        reads = u_memory.reads_accepted;
        writebacks = u_memory.written_lines.size();
        write(0, lines[4]);
      end
      2: begin
        if (u_memory.reads_accepted != reads)
          fail("a write miss read memory");
        if (u_memory.written_lines.size() != writebacks + 1) begin
          fail($sformatf("%0d write-backs for one dirty victim", u_memory.written_lines.size() - writebacks));
          return 0;
        end
        victim = u_memory.written_lines[writebacks];
        found = 0;
        for (int k = 0; k < 4; k++)
          if (lines[k] == victim)
            found = 1;
        if (!found)
          fail($sformatf("write-back of line %h, which is not in the set", victim));
        read(1, victim);
      end
      3: read(0, lines[4]);
      default: return 0;
    endcase
    return 1;
  endfunction

  function void check_victim_written(string what, int mark, logic [26:0] expected, int way);
    int count;
    count = u_memory.written_lines.size() - mark;
    if (count != 1)
      fail($sformatf("%s: %0d write-backs, expected one of line %h (way %0d)", what, count, expected, way));
    else if (u_memory.written_lines[mark] != expected)
      fail($sformatf("%s: AW wrote back line %h, expected line %h (way %0d)", what,
                     u_memory.written_lines[mark], expected, way));
    else
      $display("  %s: line %h of way %0d written back", what, expected, way);
  endfunction

  // Cluster 0 fills the four ways of set 40 in pair 0, writes way 0 again and sends a miss
  // to the set in the next cycle. The miss issues as soon as the write's FILL leaves, and
  // its victim must follow the tree as that FILL left it.
  localparam int BEHIND_TAG = 32'h40000;
  localparam int BEHIND_SET = 40;

  logic [26:0] behind_lines[5];
  int behind_mark;

  function bit case_plru_behind_fill(bit read_miss, int step);
    longint t;
    int victim;
    string miss;
    victim = plru_victim_after(0);
    miss = read_miss ? "read miss" : "write miss";
    case (step)
      0, 1, 2, 3: begin
        behind_lines[step] = make_line(BEHIND_TAG + step, BEHIND_SET, 0);
        write(0, behind_lines[step]);
      end
      4: begin
        behind_lines[4] = make_line(BEHIND_TAG + 4, BEHIND_SET, 0);
        behind_mark = u_memory.written_lines.size();
        t = soon();
        write(0, behind_lines[0], t);
        void'(request(0, !read_miss, behind_lines[4], t + 1));
        $display("  write of %h in cycle %0d, %s on %h in the next cycle", behind_lines[0], t, miss,
                 behind_lines[4]);
      end
      5: check_victim_written(miss, behind_mark, behind_lines[victim], victim);
      default: return 0;
    endcase
    return 1;
  endfunction

  // The same, with a tag-write hold on the FILL. Cluster 1 reads a line that bank 0 holds
  // in E, and when that SNOOP_READ is four ops ahead of the FILL, its state change takes
  // the FILL's tag slot. The FILL then waits a cycle in the skid buffer, and the miss
  // behind it reads the tree in the FILL's bank cycle 2. The rounds sweep the read's time
  // across the FILL, and with this bench's timing the hold falls on the FILL in round 7.
  localparam int HELD_ROUNDS = 15;

  logic [26:0] held_lines[5];
  logic [26:0] held_snooped;
  int held_mark;

  function bit case_plru_held_fill(int step);
    longint t;
    int round;
    int set;
    int victim;
    round = step / 6;
    set = 16 + round;
    victim = plru_victim_after(0);
    if (round == HELD_ROUNDS)
      return 0;
    case (step % 6)
      0: begin
        for (int k = 0; k < 5; k++)
          held_lines[k] = fresh_line(set, 0);
        held_snooped = fresh_line(48 + round, 0);
        read(0, held_snooped);
        write(0, held_lines[0]);
      end
      1, 2, 3: write(0, held_lines[step % 6]);
      4: begin
        held_mark = u_memory.written_lines.size();
        t = soon();
        write(0, held_lines[0], t);
        write(0, held_lines[4], t + 1);
        read(1, held_snooped, t + longint'(round));
      end
      5: check_victim_written($sformatf("round %0d", round), held_mark, held_lines[victim], victim);
    endcase
    return 1;
  endfunction

  // Every victim buffer waits for its write response, so the next victim stays in the
  // bank's outbound queue while cluster 1 reads its line. Cluster 0 alone must be able
  // to fill all four buffers, and a victim of cluster 1 takes any buffer still free.
  function bit case_victim_in_outbound(int step);
    int offsets[3];
    longint t;
    offsets = '{1, 12, 30};
    if (step == 24)
      return 0;
    case (step % 8)
      0: if (step > 0)
        restart();
      1: write(0, LINE_V);
      2: begin
        set_ways(1, 4'b0001);
        set_ways(0, 4'b0001);
        set_ways(3, 4'b0001);
      end
      3: begin
        u_memory.hold_responses = 1;
        for (int s = 0; s < VICTIM_BUFFERS; s++) begin
          write(0, fresh_line(20 + s, 1));
          write(0, fresh_line(20 + s, 1));
        end
        pause(150);
      end
      4: begin
        if (u_memory.writes_open() != VICTIM_BUFFERS)
          fail($sformatf("%0d write-backs of cluster 0 open, expected %0d", u_memory.writes_open(),
                         VICTIM_BUFFERS));
        write(1, fresh_line(24, 1));
        write(1, fresh_line(24, 1));
        pause(100);
      end
      5: begin
        if (u_memory.writes_open() != VICTIM_BUFFERS)
          fail($sformatf("%0d write-backs open, expected %0d", u_memory.writes_open(), VICTIM_BUFFERS));
        t = soon();
        write(0, LINE_A, t);
        read(1, LINE_V, t + longint'(offsets[step / 8]));
        pause(100);
      end
      6: u_memory.hold_responses = 0;
      7: begin
        read(1, LINE_V);
        read(0, LINE_V);
      end
    endcase
    return 1;
  endfunction

  // Cluster 0 writes data to a held set of pair 0 and then a flag in pair 1, first waiting
  // for the data's credit, and cluster 1 polls the flag before it reads the data.
  function bit case_cross_pair_order(int step);
    logic [26:0] held;
    logic [26:0] behind;
    logic [26:0] data_line;
    logic [26:0] flag;
    l2c_request flag_read;
    l2c_request data_read;
    l2c_request data_write;
    l2c_request flag_write;
    longint released;
    int polls;
    bit fence;
    fence = step < 6;
    if (step == 12)
      return 0;
    case (step % 6)
      0: begin
        held = fresh_line(0, 0);
        behind = fresh_line(0, 0);
        data_line = 27'h000_0080;
        flag = 27'h000_0081;
        if (!fence)
          restart();
      end
      1: begin
        u_memory.held_lines[held] = 1;
        read(1, held);
        pause(10);
      end
      2: begin
        read(0, behind);
        data_write = request(0, 1, data_line);
        flag_write = request(0, 1, flag, 0, fence);
        released = cycle + 100;
        polls = 0;
        flag_read = probe(1, flag);
        wait_return(flag_read);
      end
      3: begin
        if (cycle >= released)
          u_memory.held_lines.delete();
        if (!(flag_read.from_write && model.requests[flag_read.source_uid].cluster == 0)) begin
          polls++;
          if (polls > 60) begin
            fail("cluster 1 never saw the flag");
            return 0;
          end
          flag_read = probe(1, flag);
          wait_return(flag_read);
          repeat_step();
        end else begin
          data_read = probe(1, data_line);
          u_memory.held_lines.delete();
        end
      end
      4: begin
        if (!data_read.returned)
          fail("data read did not return");
        else if (fence && !(data_read.from_write && data_read.source_uid == data_write.uid))
          fail($sformatf("cluster 1 saw the flag (issued %0d) but read old data (data issued %0d, read %0d)",
                         flag_write.issue, data_write.issue, data_read.issue));
        else if (!fence && data_write.issue > flag_write.issue)
          $display("  without the wait the flag issued in %0d, the data in %0d", flag_write.issue,
                   data_write.issue);
      end
    endcase
    return 1;
  endfunction

  function bit case_outbound_burst(int step);
    logic [26:0] hits[8];
    logic [26:0] owned[4];
    case (step)
      0: begin
        for (int k = 0; k < 8; k++) begin
          hits[k] = fresh_line(24 + k, 0);
          read(0, hits[k]);
        end
        for (int k = 0; k < 4; k++) begin
          owned[k] = fresh_line(32 + k, 0);
          write(0, owned[k]);
        end
      end
      1: for (int k = 0; k < 4; k++)
        read(1, owned[k]);
      2: for (int k = 0; k < 160; k++) begin
        read(0, hits[k % 8]);
        if (k % 2 == 0)
          read(1, owned[(k / 2) % 4]);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Both clusters stream own hits into pair 0, so both banks' outbound queues fill, and
  // interventions run in both directions meanwhile.
  function bit case_cross_intervention_full(int step);
    int reads_before;
    case (step)
      0: for (int c = 0; c < 2; c++)
        for (int k = 0; k < 8; k++) begin
          cross_own[c][k] = fresh_line(36 + k, 0);
          cross_hits[c][k] = fresh_line(44 + k, 0);
          write(c, cross_own[c][k]);
          read(c, cross_hits[c][k]);
        end
      1: begin
        cross_n = '{0, 0};
        reads_before = model.reads_checked;
        feed_kind = FEED_CROSS;
        pause(1500);
      end
      2: begin
        feed_stop();
        drain(3000);
      end
      3: begin
        $display("  %0d reads returned in 1500 cycles", model.reads_checked - reads_before);
        if (model.reads_checked - reads_before < 300)
          fail($sformatf("only %0d reads returned under full outbound queues",
                         model.reads_checked - reads_before));
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 8; k++)
            read(c, cross_own[1 - c][k]);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_both_clusters_one_line(int step);
    logic [26:0] line;
    case (step)
      0: begin
        line = fresh_line(44, 1);
        for (int k = 0; k < 100; k++)
          for (int c = 0; c < 2; c++)
            void'(request(c, traffic_rng.chance(50), line));
      end
      1: begin
        read(0, line);
        read(1, line);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Two requests to one line or one set a cycle apart, in every order and kind.
  function bit case_cycle_apart(bit same_line, int step);
    logic [26:0] a;
    logic [26:0] b;
    int round;
    int first;
    int kind;
    int gap;
    int p;
    longint t;
    round = step / 3;
    if (round == 24)
      return 0;
    first = round / 12;
    kind = (round / 3) % 4;
    gap = round % 3;
    p = (kind + gap) % 2;
    case (step % 3)
      0: begin
        a = fresh_line(20 + kind, p);
        b = same_line ? a : fresh_line(20 + kind, p);
        if (gap == 2)
          write(1 - first, a);
      end
      1: begin
        t = soon();
        void'(request(first, kind >= 2, a, t));
        void'(request(1 - first, kind % 2 == 1, b, t + longint'(gap)));
      end
      2: for (int c = 0; c < 2; c++) begin
        read(c, a);
        read(c, b);
      end
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // ECC and error responses

  function bit case_ecc_inject(int step);
    logic [26:0] line;
    l2c_request r;
    int reads;
    case (step)
      // single error, corrected and counted
      0: reg_write(REG_ECC_INJECT, 32'h1);
      1: begin
        line = fresh_line(12, 0);
        write(0, line);
      end
      2: begin
        reg_write(REG_ECC_INJECT, 32'h0);
        reg_check(REG_ECC_STATUS, 32'h0);
      end
      3: read(0, line);
      4: check_ecc_log(0, 0, line, 1);
      5: read(0, line);
      6: begin
        check_ecc_log(0, 0, line, 2);
        reg_write(REG_ECC_STATUS, 32'h1);
        reg_check(REG_ECC_STATUS, 32'h0, 32'hFFFF_0007);
      end

      // the owner's line to the other cluster is corrected too
      7: read(1, line);
      8: begin
        check_ecc_log(0, 0, line, 1);
        reg_write(REG_ECC_STATUS, 32'h7);
      end

      // double error
      9: begin
        reg_write(REG_ECC_STATUS, 32'h7);
        reg_write(REG_ECC_INJECT, 32'h2);
      end
      10: begin
        line = fresh_line(13, 1);
        write(0, line);
      end
      11: reg_write(REG_ECC_INJECT, 32'h0);
      12: begin
        model.poison(line);
        read(0, line);
      end
      13: begin
        check_ecc_log(1, 1, line, 0);
        model.cure(line);
        write(0, line);
      end

      // a double error on the way to the other cluster, whose bank keeps no copy
      14: begin
        reg_write(REG_ECC_STATUS, 32'h7);
        reg_write(REG_ECC_INJECT, 32'h3);
      end
      15: begin
        line = fresh_line(13, 1);
        write(0, line);
      end
      16: begin
        reg_write(REG_ECC_INJECT, 32'h0);
        model.poison(line);
        r = probe(1, line);
      end
      17: begin
        if (!r.returned || r.latency() > LATENCY_LIMIT)
          fail($sformatf("intervention of a line with a double error took %0d cycles", r.latency()));
        r = probe(1, line);
      end
      18: begin
        if (!r.returned || r.latency() > LATENCY_LIMIT)
          fail("the line with a double error was not taken from the peer again");
        check_ecc_log(1, 1, line, 0);
      end
      19: begin
        model.cure(line);
        write(0, line);
      end
      20: begin
        read(0, line);
        read(1, line);
      end
      21: begin
        reg_write(REG_ECC_STATUS, 32'h2);
        reg_check(REG_ECC_STATUS, 32'h0, 32'h0000_0007);
      end

      // serve the line from memory after a tag parity error
      22: begin
        reg_write(REG_ECC_STATUS, 32'h7);
        reg_write(REG_ECC_INJECT, 32'h4);
      end
      23: begin
        line = fresh_line(14, 0);
        read(1, line);
      end
      24: reg_write(REG_ECC_INJECT, 32'h0);
      25: begin
        reads = u_memory.reads_of(line);
        r = probe(1, line);
      end
      26: begin
        check_miss(r, "read of a tag with bad parity");
        if (u_memory.reads_of(line) != reads + 1)
          fail("a tag with bad parity did not send its read to memory");
        check_ecc_log(2, 2, line, 0);
      end
      27: r = probe(1, line);
      28: begin
        check_hit(r, "refilled line");
        reg_write(REG_ECC_STATUS, 32'h4);
        reg_check(REG_ECC_STATUS, 32'h0, 32'h0000_0007);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Walking ones through every word, then all zeros and all ones, are written into each
  // bank and read back. Every check bit then takes both values in each encoder and
  // decoder, and clean lines must leave no ECC event.
  localparam int PATTERNS = 66;

  function logic [255:0] ecc_pattern(int k);
    logic [255:0] data;
    if (k == 64)
      return '0;
    if (k == 65)
      return '1;
    data = '0;
    for (int word = 0; word < 4; word++)
      data[64 * word + (k + 16 * word) % 64] = 1'b1;
    return data;
  endfunction

  logic [26:0] pattern_lines[4][PATTERNS];

  function bit case_ecc_patterns(int step);
    l2c_request r;
    case (step)
      0: for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < PATTERNS; k++) begin
          pattern_lines[bank][k] = make_line(fresh_tag(), k % 64, bank % 2);
          r = request(bank / 2, 1, pattern_lines[bank][k]);
          r.chosen = 1;
          r.data = ecc_pattern(k);
        end
      1: for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < PATTERNS; k++)
          read(bank / 2, pattern_lines[bank][k]);
      2: begin
        reg_check(REG_ECC_STATUS, 32'h0);
        reg_check(REG_ECC_ADDR, 32'h0);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // A line with a double error goes from its owner to the other cluster, which must get
  // it with rd_err and keep no copy, so that a second read takes it from the owner again.
  // Misses of pair 1 held at memory fill the in-flight entries from the top down, so
  // that each round gives the intervention the next lower entry, for each requester.
  localparam int TXN_ENTRIES = 16;

  logic [26:0] poisoned_line;
  logic [26:0] waiting_lines[$];

  function bit case_ecc_intervention_entries(int step);
    l2c_request r;
    int round;
    int waiting;
    int requester;
    round = step / 6;
    if (round == 2 * TXN_ENTRIES)
      return 0;
    requester = round / TXN_ENTRIES;
    waiting = TXN_ENTRIES - 1 - round % TXN_ENTRIES;
    case (step % 6)
      0: begin
        reg_write(REG_ECC_STATUS, 32'h7);
        reg_write(REG_ECC_INJECT, 32'h3);
      end
      1: begin
        poisoned_line = fresh_line(50, 1);
        write(1 - requester, poisoned_line);
      end
      2: begin
        reg_write(REG_ECC_INJECT, 32'h0);
        model.poison(poisoned_line);
        waiting_lines.delete();
        for (int k = 0; k < waiting; k++) begin
          waiting_lines.push_back(fresh_line(k, 1));
          u_memory.held_lines[waiting_lines[k]] = 1;
          read(k % 2, waiting_lines[k]);
        end
        pause(40 + 4 * waiting);
      end
      3: begin
        r = probe(requester, poisoned_line);
        wait_return(r);
      end
      4: begin
        if (!r.read_error)
          fail($sformatf("cluster %0d got a line with a double error without rd_err behind %0d waiting misses",
                         requester, waiting));
        r = probe(requester, poisoned_line);
        wait_return(r);
      end
      5: begin
        if (!r.read_error)
          fail($sformatf("cluster %0d kept a line with a double error behind %0d waiting misses", requester,
                         waiting));
        u_memory.held_lines.delete();
        model.cure(poisoned_line);
        write(1 - requester, poisoned_line);
        if (waiting % 4 == 0)
          $display("  cluster %0d intervention with %0d misses waiting done at cycle %0d", requester, waiting,
                   cycle);
      end
    endcase
    return 1;
  endfunction

  // A clear and a corrected event meet at stepped offsets.
  function bit case_ecc_log_clear(int step);
    logic [26:0] line;
    l2c_request r;
    l2c_apb_access clear;
    l2c_apb_access status;
    int offset;
    offset = -8 + 3 * ((step - 3) / 5);
    case (step)
      0: reg_write(REG_ECC_INJECT, 32'h1);
      1: begin
        line = fresh_line(18, 1);
        write(1, line);
      end
      2: reg_write(REG_ECC_INJECT, 32'h0);
      default: begin
        if (offset > 40)
          return 0;
        case ((step - 3) % 5)
          0: read(1, line);
          1: check_ecc_log(0, 3, line, -1);
          2: begin
            clear = apb(1, REG_ECC_STATUS, 32'h1, APB_OK);
            clear.start_after = soon(8);
            r = probe(1, line, soon(8 + offset));
          end
          3: status = apb(0, REG_ECC_STATUS, 0, APB_OK);
          4: begin
            if (status.read_data[0] != (status.read_data[31:16] != 0))
              fail($sformatf("ECC_STATUS %h: flag and count disagree", status.read_data));
            if (r.returned_at < clear.start_cycle && status.read_data[0])
              fail($sformatf("offset %0d: event before the clear survived it", offset));
            if (r.sent_at > clear.end_cycle && (!status.read_data[0] || status.read_data[31:16] != 1))
              fail($sformatf("offset %0d: event after the clear was lost (%h)", offset, status.read_data));
            if (status.read_data[0])
              check_ecc_log(0, 3, line, 1);
            reg_write(REG_ECC_STATUS, 32'h7);
          end
        endcase
      end
    endcase
    return 1;
  endfunction

  // Two banks that correct an error in one cycle both count, and the lower bank is logged.
  function bit case_ecc_two_banks(int step);
    logic [26:0] line[2];
    l2c_request r[2];
    int round;
    int bank[2];
    longint t;
    round = step / 5;
    if (round == 2)
      return 0;
    case (step % 5)
      0: begin
        ecc_clear(3'b111);
        reg_write(REG_ECC_INJECT, 32'h1);
      end
      1: for (int c = 0; c < 2; c++) begin
        line[c] = fresh_line(26, c ^ round);
        bank[c] = own_bank(c, line[c]);
        write(c, line[c]);
      end
      2: begin
        reg_write(REG_ECC_INJECT, 32'h0);
        ecc_clear(3'b111);
      end
      3: begin
        t = soon();
        for (int c = 0; c < 2; c++) begin
          r[c] = probe(c, line[c], t);
          expect_ecc(r[c], ECC_FLAG_CORRECTED, bank[c], line[c]);
        end
      end
      4: begin
        log_ecc_events();
        check_ecc_model();
      end
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // ECC log classes

  // Each bank gets lines that make one kind of event when their own cluster reads them.
  // A tag parity line is a clean line beside an entry filled with bad parity. A cross line
  // has a corrected error and sits in the set where the peer bank has its bad entry, so
  // that its read reports in both banks of the pair in one cycle. A mixed line has a
  // corrected error and sits beside its own bank's bad entry.
  localparam int SOURCE_CORRECTED = 0;
  localparam int SOURCE_UNCORRECTABLE = 1;
  localparam int SOURCE_PARITY = 2;
  localparam int SOURCE_CROSS = 3;
  localparam int SOURCE_MIXED = 4;
  localparam int SOURCE_STEPS = 10;

  logic [26:0] source_lines[4][5];

  function int source_set(int bank, int kind);
    case (kind)
      SOURCE_CORRECTED: return 40;
      SOURCE_UNCORRECTABLE: return 41;
      SOURCE_CROSS: return 44 + (bank ^ 2);
      default: return 44 + bank;
    endcase
  endfunction

  function logic [26:0] new_source(int bank, int kind);
    source_lines[bank][kind] = fresh_line(source_set(bank, kind), bank % 2);
    return source_lines[bank][kind];
  endfunction

  // The data lines are written before any bad entry exists, because the snoop of a write
  // reads the peer bank's set too.
  function bit ecc_sources(int step);
    case (step)
      0: reg_write(REG_ECC_INJECT, 32'h1);
      1: for (int bank = 0; bank < 4; bank++) begin
        write(bank / 2, new_source(bank, SOURCE_CORRECTED));
        write(bank / 2, new_source(bank, SOURCE_CROSS));
        write(bank / 2, new_source(bank, SOURCE_MIXED));
      end
      2: reg_write(REG_ECC_INJECT, 32'h2);
      3: for (int bank = 0; bank < 4; bank++)
        write(bank / 2, new_source(bank, SOURCE_UNCORRECTABLE));
      4: reg_write(REG_ECC_INJECT, 32'h0);
      5: for (int bank = 0; bank < 4; bank++) begin
        model.poison(source_lines[bank][SOURCE_UNCORRECTABLE]);
        read(bank / 2, new_source(bank, SOURCE_PARITY));
      end
      6: reg_write(REG_ECC_INJECT, 32'h4);
      7: for (int bank = 0; bank < 4; bank++)
        read(bank / 2, fresh_line(source_set(bank, SOURCE_PARITY), bank % 2));
      8: reg_write(REG_ECC_INJECT, 32'h0);
      9: check_ecc_model();
      default: return 0;
    endcase
    return 1;
  endfunction

  function l2c_request read_source(int bank, int kind, longint at = 0);
    l2c_request r;
    logic [26:0] line;
    line = source_lines[bank][kind];
    r = probe(bank / 2, line, at);
    case (kind)
      SOURCE_UNCORRECTABLE: expect_ecc(r, ECC_FLAG_UNCORRECTABLE, bank, line);
      SOURCE_PARITY: expect_ecc(r, ECC_FLAG_TAG_PARITY, bank, line);
      SOURCE_CROSS: begin
        expect_ecc(r, ECC_FLAG_CORRECTED, bank, line);
        expect_ecc(r, ECC_FLAG_TAG_PARITY, bank ^ 2, line);
      end
      default: expect_ecc(r, ECC_FLAG_CORRECTED, bank, line);
    endcase
    return r;
  endfunction

  function void settle_ecc();
    log_ecc_events();
    check_ecc_model();
  endfunction

  function void check_next_cycle(l2c_request first, l2c_request second);
    if (second.issue != first.issue + 1)
      fail($sformatf("reads issued in cycles %0d and %0d, not in consecutive cycles", first.issue,
                     second.issue));
  endfunction

  // A corrected error in the next cycle and later does not replace an uncorrectable one.
  // Clearing bit 1 alone leaves bit 0 paired with the uncorrectable line until the next
  // event loads the log.
  function bit case_ecc_keep_uncorrectable(int step);
    l2c_request first;
    l2c_request second;
    longint t;
    if (step < SOURCE_STEPS)
      return ecc_sources(step);
    case (step - SOURCE_STEPS)
      // corrected in the next cycle
      0: begin
        t = soon();
        first = read_source(0, SOURCE_UNCORRECTABLE, t);
        second = read_source(1, SOURCE_CORRECTED, t + 1);
      end
      1: begin
        check_next_cycle(first, second);
        settle_ecc();
      end

      // corrected later, then bit 1 cleared alone
      2: void'(read_source(2, SOURCE_CORRECTED));
      3: begin
        settle_ecc();
        ecc_clear(3'b010);
        check_ecc_model();
      end

      // the next event loads
      4: void'(read_source(3, SOURCE_CORRECTED));
      5: settle_ecc();
      default: return 0;
    endcase
    return 1;
  endfunction

  // A tag parity error is kept against corrected and tag parity errors and replaced by an
  // uncorrectable one, which then stays after bit 1 alone or bit 0 alone is cleared.
  function bit case_ecc_keep_tag_parity(int step);
    l2c_request first;
    l2c_request second;
    longint t;
    if (step < SOURCE_STEPS)
      return ecc_sources(step);
    case (step - SOURCE_STEPS)
      // corrected in the next cycle
      0: begin
        t = soon();
        first = read_source(0, SOURCE_PARITY, t);
        second = read_source(1, SOURCE_CORRECTED, t + 1);
      end
      1: begin
        check_next_cycle(first, second);
        settle_ecc();
      end

      // corrected and tag parity later
      2: void'(read_source(2, SOURCE_CORRECTED));
      3: settle_ecc();
      4: void'(read_source(3, SOURCE_PARITY));
      5: settle_ecc();

      // uncorrectable after tag parity
      6: void'(read_source(2, SOURCE_UNCORRECTABLE));
      7: settle_ecc();
      8: void'(read_source(0, SOURCE_CORRECTED));
      9: begin
        settle_ecc();
        ecc_clear(3'b010);
        check_ecc_model();
      end

      // bit 1 cleared with bit 2 held
      10: void'(read_source(1, SOURCE_PARITY));
      11: settle_ecc();
      12: void'(read_source(1, SOURCE_CORRECTED));
      13: begin
        settle_ecc();
        ecc_clear(3'b001);
        check_ecc_model();
      end

      // bit 0 cleared alone
      14: void'(read_source(3, SOURCE_CORRECTED));
      15: settle_ecc();
      16: void'(read_source(3, SOURCE_UNCORRECTABLE));
      17: begin
        settle_ecc();
        ecc_clear(3'b110);
        check_ecc_model();
      end

      // serious flags cleared
      18: void'(read_source(0, SOURCE_CORRECTED));
      19: settle_ecc();
      default: return 0;
    endcase
    return 1;
  endfunction

  // Events of two classes in one cycle, the more serious one in the lower bank and in the
  // higher. Both clusters read in one cycle on different pairs, or one read reports in
  // both banks of its pair.
  localparam int CLASS_ROUNDS = 15;

  function void class_round(int round, output int banks[2], output int kinds[2]);
    int rows[11][4];
    rows = '{
      '{0, SOURCE_CORRECTED, 3, SOURCE_UNCORRECTABLE},
      '{0, SOURCE_UNCORRECTABLE, 3, SOURCE_CORRECTED},
      '{0, SOURCE_PARITY, 3, SOURCE_UNCORRECTABLE},
      '{0, SOURCE_UNCORRECTABLE, 3, SOURCE_PARITY},
      '{0, SOURCE_CORRECTED, 3, SOURCE_PARITY},
      '{0, SOURCE_PARITY, 3, SOURCE_CORRECTED},
      '{0, SOURCE_PARITY, 3, SOURCE_PARITY},
      '{1, SOURCE_CORRECTED, 2, SOURCE_UNCORRECTABLE},
      '{1, SOURCE_UNCORRECTABLE, 2, SOURCE_PARITY},
      '{1, SOURCE_PARITY, 2, SOURCE_CORRECTED},
      '{1, SOURCE_UNCORRECTABLE, 2, SOURCE_UNCORRECTABLE}
    };
    if (round < 11) begin
      banks = '{rows[round][0], rows[round][2]};
      kinds = '{rows[round][1], rows[round][3]};
    end else begin
      banks = '{round - 11, -1};
      kinds = '{SOURCE_CROSS, -1};
    end
  endfunction

  function string source_name(int kind);
    case (kind)
      SOURCE_CORRECTED: return "corrected";
      SOURCE_UNCORRECTABLE: return "uncorrectable";
      SOURCE_PARITY: return "tag parity";
      SOURCE_CROSS: return "corrected with the peer's tag parity";
      default: return "mixed";
    endcase
  endfunction

  function bit case_ecc_two_banks_classes(int step);
    l2c_request r[2];
    int banks[2];
    int kinds[2];
    int round;
    longint t;
    if (step < SOURCE_STEPS)
      return ecc_sources(step);
    round = (step - SOURCE_STEPS) / 2;
    if (round == CLASS_ROUNDS)
      return 0;
    class_round(round, banks, kinds);
    case ((step - SOURCE_STEPS) % 2)
      0: begin
        t = soon();
        r[0] = read_source(banks[0], kinds[0], t);
        if (banks[1] >= 0)
          r[1] = read_source(banks[1], kinds[1], t);
      end
      1: begin
        if (banks[1] >= 0 && r[0].issue != r[1].issue)
          fail($sformatf("round %0d: reads of banks %0d and %0d issued in cycles %0d and %0d", round,
                         banks[0], banks[1], r[0].issue, r[1].issue));
        settle_ecc();
        if (banks[1] >= 0)
          $display("  bank %0d %s and bank %0d %s: bank %0d expected", banks[0], source_name(kinds[0]),
                   banks[1], source_name(kinds[1]), regs.ecc.bank);
        else
          $display("  bank %0d %s: bank %0d expected", banks[0], source_name(kinds[0]), regs.ecc.bank);
        ecc_clear(3'b111);
      end
    endcase
    return 1;
  endfunction

  // The data error of an op is reported and its tag parity error dropped, and the next op
  // that reads the faulty entry reports the parity error.
  function bit case_ecc_parity_same_op(int step);
    if (step < SOURCE_STEPS)
      return ecc_sources(step);
    case (step - SOURCE_STEPS)
      // corrected and tag parity in one op
      0: void'(read_source(0, SOURCE_MIXED));
      1: settle_ecc();

      // the next op on the faulty entry
      2: void'(read_source(0, SOURCE_PARITY));
      3: settle_ecc();
      4: void'(read_source(0, SOURCE_MIXED));
      5: settle_ecc();
      default: return 0;
    endcase
    return 1;
  endfunction

  // rst_core_n clears a held uncorrectable event, and the first event after it loads.
  function bit case_ecc_reset_held(int step);
    logic [26:0] line;
    l2c_request r;
    if (step < SOURCE_STEPS)
      return ecc_sources(step);
    case (step - SOURCE_STEPS)
      // uncorrectable held
      0: void'(read_source(1, SOURCE_UNCORRECTABLE));
      1: settle_ecc();
      2: void'(read_source(0, SOURCE_CORRECTED));
      3: settle_ecc();

      // rst_core_n
      4: begin
        core_reset();
        wait_reset();
      end
      5: settle();
      6: check_ecc_model();

      // a corrected error after the reset
      7: reg_write(REG_ECC_INJECT, 32'h1);
      8: begin
        line = fresh_line(source_set(0, SOURCE_CORRECTED), 0);
        write(0, line);
      end
      9: reg_write(REG_ECC_INJECT, 32'h0);
      10: begin
        r = probe(0, line);
        expect_ecc(r, ECC_FLAG_CORRECTED, 0, line);
      end
      11: settle_ecc();
      default: return 0;
    endcase
    return 1;
  endfunction

  // A corrected event in bank 3 is stepped one cycle at a time across a write of 7 to
  // ECC_STATUS, with an event of bank 0 held: uncorrectable in ecc_clear_stepped, tag parity
  // in ecc_clear_stepped_tag. The count read back shows on which side of the clear the event
  // fell, 0 before it and 1 in its cycle or after it. With tag parity held, bit 1 is clear,
  // so the write drops the held class to none in its own cycle and the corrected event loads
  // the log from that cycle on.
  // The APB driver starts an access only on a pclk edge, so the clear is planned for a
  // predicted edge and every offset is measured from the access's actual start.
  localparam int CLEAR_FIRST = -10;
  localparam int CLEAR_ROUNDS = 20;

  longint pclk_edge_cycle = 0;
  int clear_markers[int];

  always @(posedge pclk)
    pclk_edge_cycle = cycle;

  function longint apb_start_cycle(longint after);
    longint start;
    start = pclk_edge_cycle;
    while (start < after)
      start += longint'(pclk_ns / period_ns);
    return start;
  endfunction

  function void judge_clear_markers();
    int last_before;
    int first_after;
    bit ordered;
    last_before = -1000;
    first_after = 1000;
    ordered = 1;
    foreach (clear_markers[offset])
      if (clear_markers[offset] == 0) begin
        last_before = offset;
        if (first_after < offset)
          ordered = 0;
      end else if (first_after == 1000) begin
        first_after = offset;
      end
    if (!ordered)
      fail("events before and after the clear interleave over the offsets");
    else if (last_before == -1000 || first_after == 1000)
      fail($sformatf("the offsets never crossed the clear (%0d to %0d)", CLEAR_FIRST,
                     CLEAR_FIRST + CLEAR_ROUNDS - 1));
    else if (first_after != last_before + 1)
      fail($sformatf("no round put the event next to the clear: offsets %0d and %0d", last_before,
                     first_after));
    else
      $display("  the event at offset %0d from the clear's setup phase meets the clear in its cycle",
               first_after);
  endfunction

  function bit clear_stepped(int held, int step);
    l2c_apb_access clear;
    l2c_apb_access status;
    l2c_apb_access address;
    l2c_request r;
    longint start;
    int round;
    int offset;
    int marker;
    int flag;
    if (step < SOURCE_STEPS) begin
      clear_markers.delete();
      return ecc_sources(step);
    end

    // flags cleared before the first round
    if (step == SOURCE_STEPS) begin
      ecc_clear(3'b111);
      return 1;
    end

    round = (step - SOURCE_STEPS - 1) / 5;
    if (round == CLEAR_ROUNDS) begin
      judge_clear_markers();
      return 0;
    end
    case ((step - SOURCE_STEPS - 1) % 5)
      // held event
      0: void'(read_source(0, held));
      1: begin
        settle_ecc();
        flag = held == SOURCE_PARITY ? ECC_FLAG_TAG_PARITY : ECC_FLAG_UNCORRECTABLE;
        if (regs.ecc.flags != 3'b001 << flag || regs.ecc.line != source_lines[0][held])
          fail($sformatf("round %0d: flags %b and line %h held, not the %s event of bank 0 alone", round,
                         regs.ecc.flags, regs.ecc.line, source_name(held)));
      end

      // clear and corrected event
      2: begin
        start = apb_start_cycle(soon(24));
        clear = apb(1, REG_ECC_STATUS, 32'h7, APB_OK);
        clear.start_after = start;
        r = probe(1, source_lines[3][SOURCE_CORRECTED], start + longint'(CLEAR_FIRST + round));
      end
      3: begin
        status = apb(0, REG_ECC_STATUS, 0, APB_OK);
        address = apb(0, REG_ECC_ADDR, 0, APB_OK);
      end

      // side of the clear
      4: begin
        offset = int'(r.issue - clear.start_cycle);
        marker = int'(status.read_data[31:16]);
        if (marker == 0) begin
          regs.ecc.event_in(ECC_FLAG_CORRECTED, 3, r.line);
          regs.ecc.clear(3'b111);
        end else begin
          regs.ecc.clear(3'b111);
          regs.ecc.event_in(ECC_FLAG_CORRECTED, 3, r.line);
        end
        if (marker > 1)
          fail($sformatf("offset %0d: count %0d after one corrected event", offset, marker));
        if (status.read_data != regs.ecc.status() || address.read_data != regs.ecc.address())
          fail($sformatf("offset %0d: ECC_STATUS %h and ECC_ADDR %h, expected %h and %h", offset,
                         status.read_data, address.read_data, regs.ecc.status(), regs.ecc.address()));
        if (clear_markers.exists(offset) && clear_markers[offset] != marker)
          fail($sformatf("offset %0d gave counts %0d and %0d", offset, clear_markers[offset], marker));
        clear_markers[offset] = marker;
        $display("  offset %0d (clear started in %0d, planned %0d): count %0d, log of bank %0d", offset,
                 clear.start_cycle, clear.start_after, marker, status.read_data[5:4]);
        ecc_clear(3'b111);
      end
    endcase
    return 1;
  endfunction

  function bit case_ecc_clear_stepped(int step);
    return clear_stepped(SOURCE_UNCORRECTABLE, step);
  endfunction

  function bit case_ecc_clear_stepped_tag(int step);
    return clear_stepped(SOURCE_PARITY, step);
  endfunction

  // Every write-back with an error response counts, and the count stops at 255.
  function bit case_write_error_count(int step);
    case (step)
      0: reg_write(REG_WAY_ENABLE, 32'h0000_1111);
      1: begin
        u_memory.write_errors = 400;
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 40; k++)
            write(c, fresh_line(24 + (k / 2) % 8, k % 2));
      end
      2: begin
        reg_check(REG_STATUS, 32'h0000_3001, 32'h0000_FF01);
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 120; k++)
            write(c, fresh_line(24 + (k / 2) % 8, k % 2));
      end
      3: begin
        reg_check(REG_STATUS, 32'h0000_FF01, 32'hFFFF_FFFF);
        reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_memory_error(int step);
    logic [26:0] line;
    logic [26:0] dirty;
    l2c_request r;
    int reads;
    case (step)
      0: begin
        line = fresh_line(15, 1);
        u_memory.read_errors[line] = 1;
        model.expect_read_error(line, 1);
        read(0, line);
      end
      1: begin
        model.expect_read_error(line, 0);
        reads = u_memory.reads_of(line);
        r = probe(0, line);
      end
      2: begin
        check_miss(r, "read after a memory error");
        if (u_memory.reads_of(line) != reads + 1)
          fail("a line fetched with an error response was kept");
        set_ways(0, 4'b0001);
      end
      3: begin
        dirty = fresh_line(16, 0);
        write(0, dirty);
      end
      4: begin
        u_memory.write_errors = 1;
        write(0, fresh_line(16, 0));
      end
      5: begin
        reg_check(REG_STATUS, 32'h0000_0101, 32'h0000_FF01);
        set_ways(0, 4'b1111);
      end
      6: read(1, dirty);
      7: reg_check(REG_STATUS, 32'h0000_0101, 32'h0000_FF01);
      default: return 0;
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // registers

  function bit case_register_map(int step);
    logic [11:0] unused[4];
    unused = '{12'h014, 12'h100, 12'h7F0, 12'hFFC};
    if (step > 0)
      return 0;
    reg_check(REG_WAY_ENABLE, WAY_ENABLE_RESET);
    reg_check(REG_ECC_STATUS, 0);
    reg_check(REG_ECC_ADDR, 0);
    reg_check(REG_ECC_INJECT, 0);
    reg_check(REG_STATUS, 32'h1);
    reg_write(REG_WAY_ENABLE, 32'hFFFF_A5C3);
    reg_check(REG_WAY_ENABLE, 32'h0000_A5C3);
    reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
    reg_write(REG_ECC_INJECT, 32'hFFFF_FFF8);
    reg_check(REG_ECC_INJECT, 0);
    reg_write(REG_ECC_INJECT, 32'h0000_0005);
    reg_check(REG_ECC_INJECT, 32'h0000_0005);
    reg_write(REG_ECC_INJECT, 0);
    reg_write(REG_ECC_ADDR, 32'hFFFF_FFFF);
    reg_check(REG_ECC_ADDR, 0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h1);
    reg_write(REG_ECC_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_ECC_STATUS, 0);
    foreach (unused[k]) begin
      reg_write(unused[k], 32'hFFFF_FFFF);
      reg_check(unused[k], 0);
    end
    reg_check(REG_WAY_ENABLE, WAY_ENABLE_RESET);
    return 1;
  endfunction

  // Lines of set 20 in the ways that are disabled stay resident and hit twice.
  logic [26:0] way_lines[$];
  l2c_request way_probes[2][$];

  function int lines_kept();
    int kept;
    kept = 0;
    for (int k = 0; k < way_probes[0].size(); k++)
      if (way_probes[0][k].latency() <= LATENCY_LIMIT && way_probes[1][k].latency() <= LATENCY_LIMIT)
        kept++;
    return kept;
  endfunction

  // Read the next line of the set with no other traffic, while any is left.
  function bit probe_next(int pass);
    int index;
    index = way_probes[pass].size();
    if (index >= way_lines.size())
      return 0;
    way_probes[pass].push_back(probe(0, way_lines[index]));
    return 1;
  endfunction

  function bit case_way_enable_change(int step);
    logic [26:0] line;
    longint t;
    int kept;
    case (step)
      0: begin
        way_lines.delete();
        way_probes[0].delete();
        way_probes[1].delete();
        for (int k = 0; k < 4; k++) begin
          way_lines.push_back(fresh_line(20, 0));
          read(0, way_lines[k]);
        end
      end

      // misses stream into the set while only way 0 becomes enabled
      1: begin
        t = soon();
        for (int k = 0; k < 12; k++) begin
          line = fresh_line(20, 0);
          way_lines.push_back(line);
          read(0, line, t + 6 * k);
        end
        set_ways(0, 4'b0001);
      end
      2: for (int k = 0; k < 6; k++) begin
        line = fresh_line(20, 0);
        way_lines.push_back(line);
        read(0, line);
      end
      3: if (probe_next(0))
        repeat_step();
      4: if (probe_next(1))
        repeat_step();
      5: begin
        kept = lines_kept();
        if (kept < 3)
          fail($sformatf("%0d lines of set 20 stay resident with only way 0 enabled, expected 3", kept));
        set_ways(0, 4'b0000);
      end

      // with every way disabled, way 0 is still replaced
      6: begin
        for (int k = 0; k < 4; k++)
          read(0, fresh_line(20, 0));
        way_probes[1].delete();
      end
      7: if (probe_next(1))
        repeat_step();
      8: begin
        kept = lines_kept();
        if (kept < 3)
          fail($sformatf("%0d lines of set 20 stay resident with every way disabled, expected 3", kept));
        reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_way_enable_traffic(int step);
    logic [31:0] value;
    case (step)
      0: begin
        memory_random();
        feed_random(8, 4, 40, 60);
      end
      13: begin
        feed_stop();
        drain();
      end
      14: reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      15: return 0;
      default: ;
    endcase
    if (step < 13) begin
      value = traffic_rng.next() & WAY_ENABLE_MASK;
      if (traffic_rng.chance(30))
        value[4 * traffic_rng.range(0, 3) +: 4] = 0;
      reg_write(REG_WAY_ENABLE, value);
      reg_check(REG_WAY_ENABLE, value);
      pause(traffic_rng.range(150, 350));
    end
    return 1;
  endfunction

  function bit case_pslverr_in_reset(int step);
    l2c_apb_access during_read;
    l2c_apb_access during_write;
    l2c_apb_access sweep_read;
    l2c_apb_access sweep_write;
    case (step)
      0: reg_write(REG_WAY_ENABLE, 32'h0000_1234);
      1: begin
        core_reset(800.0);
        pause(3);
      end
      2: begin
        during_read = apb(0, REG_WAY_ENABLE, 0, APB_SLAVE_ERROR);
        during_write = apb(1, REG_WAY_ENABLE, 32'h0000_4321, APB_SLAVE_ERROR);
        wait_apb();
      end
      3: begin
        if (during_write.end_cycle >= core_release_cycle && core_release_cycle > during_read.start_cycle)
          fail("the accesses in core reset outlasted the reset");
        wait_reset();
      end

      // accesses while the banks sweep
      4: begin
        sweep_read = apb(0, REG_STATUS, 0, APB_ANY);
        sweep_write = apb(1, REG_WAY_ENABLE, 32'h0000_4321, APB_ANY);
        settle();
      end
      5: begin
        if (sweep_read.end_cycle < u_cluster0.first_credit && !(sweep_read.error && sweep_read.read_data == 0))
          fail($sformatf("read during the sweep: PSLVERR %0d, data %h", sweep_read.error, sweep_read.read_data));
        if (sweep_read.end_cycle >= u_cluster0.first_credit && sweep_read.error)
          $display("  the read after the sweep still failed");
        if (sweep_write.end_cycle < u_cluster0.first_credit && !sweep_write.error)
          fail("write during the sweep completed without PSLVERR");
        if (!sweep_write.error)
          regs.written(REG_WAY_ENABLE, 32'h0000_4321);
        reg_check(REG_WAY_ENABLE, regs.way_enable);
        reg_check(REG_STATUS, 32'h1);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Every register is read after each kind of update, each read followed by one outside
  // the map, so that a read there which returns the data of the read before it fails. The
  // eight outside addresses are taken in turn, five to a round, so over the case each
  // register's read is followed by each of them. 0x014 and 0x018 decode to unused register
  // indices, and the others to the index that the slave gives every address outside the map.
  // Checks Tapaculo-L2C interface, sections APB3 slave and registers (the map, reads and
  // writes outside it, no read changes a register, the register fields) and ECC log.
  localparam int OUTSIDE_COUNT = 8;
  logic [11:0] outside_addresses[OUTSIDE_COUNT] = '{12'h01C, 12'h014, 12'h020, 12'h018, 12'h0FC, 12'h100,
                                                    12'h800, 12'hFFC};
  int outside_next = 0;

  function void read_every_register(string after);
    logic [11:0] registers[5];
    registers = '{REG_WAY_ENABLE, REG_ECC_STATUS, REG_ECC_ADDR, REG_ECC_INJECT, REG_STATUS};
    log_ecc_events();
    foreach (registers[k]) begin
      reg_check(registers[k], regs.value(registers[k]));
      reg_check(outside_addresses[outside_next], 32'h0);
      outside_next = (outside_next + 1) % OUTSIDE_COUNT;
    end
    $display("  after %s: WAY_ENABLE %h, ECC_STATUS %h, ECC_ADDR %h, ECC_INJECT %h, STATUS %h expected", after,
             regs.value(REG_WAY_ENABLE), regs.value(REG_ECC_STATUS), regs.value(REG_ECC_ADDR),
             regs.value(REG_ECC_INJECT), regs.value(REG_STATUS));
  endfunction

  function bit case_reads_after_updates(int step);
    if (step == 0) begin
      restart();
      return 1;
    end
    if (step == 1) begin
      read_every_register("rst_core_n");
      return 1;
    end
    if (step < 2 + SOURCE_STEPS)
      return ecc_sources(step - 2);
    case (step - 2 - SOURCE_STEPS)
      // writable registers
      0: reg_write(REG_WAY_ENABLE, 32'hFFFF_5A3C);
      1: read_every_register("a write of WAY_ENABLE");
      2: reg_write(REG_ECC_INJECT, 32'hFFFF_FFFD);
      3: read_every_register("a write of ECC_INJECT");
      4: reg_write(REG_ECC_INJECT, 32'h0);
      5: read_every_register("a write of 0 to ECC_INJECT");

      // one event of each class, each loading the log
      6: void'(read_source(0, SOURCE_CORRECTED));
      7: read_every_register("a corrected error in bank 0");
      8: void'(read_source(1, SOURCE_PARITY));
      9: read_every_register("a tag parity error in bank 1");
      10: void'(read_source(2, SOURCE_UNCORRECTABLE));
      11: read_every_register("an uncorrectable error in bank 2");

      // writes that change nothing
      12: begin
        reg_write(REG_ECC_STATUS, 32'hFFFF_FFF8);
        reg_write(REG_ECC_ADDR, 32'hFFFF_FFFF);
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_write(12'h01C, 32'hFFFF_FFFF);
        reg_write(12'hFFC, 32'hFFFF_FFFF);
      end
      13: read_every_register("writes to read-only bits and outside the map");

      // clears
      14: ecc_clear(3'b001);
      15: read_every_register("a clear of ECC_STATUS bit 0");
      16: ecc_clear(3'b111);
      17: read_every_register("a clear of every flag");

      // a write-back with an error response
      18: set_ways(0, 4'b0001);
      19: write(0, fresh_line(16, 0));
      20: begin
        u_memory.write_errors = 1;
        write(0, fresh_line(16, 0));
      end
      21: begin
        if (u_memory.write_errors != 0)
          fail("no write-back took the error response");
        read_every_register("a write response with an error");
      end

      // rst_core_n with the log, the write error count and WAY_ENABLE changed
      22: restart();
      23: read_every_register("rst_core_n");
      default: return 0;
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // resets

  // The clusters send in the cycle after their first credit, and the APB side starts an
  // access in the first pclk cycle after the reset.
  function bit first_access_after_core_reset(int phase, string what);
    l2c_apb_access status;
    l2c_request first_read;
    l2c_request first_write;
    case (phase)
      0: begin
        first_read = probe(0, fresh_line(61, 0));
        first_write = request(1, 1, fresh_line(62, 1));
        status = apb(0, REG_STATUS, 0, APB_ANY);
        drain();
      end
      1: begin
        if (status.end_cycle < u_cluster0.first_credit && !(status.error && status.read_data == 0))
          fail($sformatf("%s: APB read during the sweep gave PSLVERR %0d, data %h", what, status.error,
                         status.read_data));
        if (!first_read.sent || first_read.sent_at != u_cluster0.first_credit + 1)
          fail($sformatf("%s: cluster 0 sent no request in the cycle after its first credit", what));
        if (!first_write.sent || first_write.sent_at != u_cluster1.first_credit + 1)
          fail($sformatf("%s: cluster 1 sent no write in the cycle after its first credit", what));
        settle();
      end
      2: begin
        reg_check(REG_STATUS, 32'h1, 32'hFFFF_FF01);
        reg_check(REG_WAY_ENABLE, WAY_ENABLE_RESET);
        reg_check(REG_ECC_STATUS, 32'h0);
        reg_check(REG_ECC_ADDR, 32'h0);
        reg_check(REG_ECC_INJECT, 32'h0);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  logic [26:0] logged_line;

  function bit case_reset_lengths(int step);
    l2c_apb_access after;
    case (step)
      // both together
      0: reg_write(REG_WAY_ENABLE, 32'h0000_7777);
      1: begin
        plan_reset(RESET_MIN_NS, RESET_MIN_NS, 0.37 * period_ns);
        wait_reset();
      end
      2, 3, 4: void'(first_access_after_core_reset(step - 2, "both resets"));

      // rst_core_n alone, over a logged ECC event and injection still on
      5: begin
        reg_write(REG_WAY_ENABLE, 32'h0000_7777);
        reg_write(REG_ECC_INJECT, 32'h1);
      end
      6: begin
        logged_line = fresh_line(13, 0);
        write(0, logged_line);
      end
      7: read(0, logged_line);
      8: check_ecc_log(0, 0, logged_line, 1);
      9: begin
        core_reset();
        wait_reset();
      end
      10, 11, 12: void'(first_access_after_core_reset(step - 10, "rst_core_n"));

      // rst_apb_n alone after a read, with an access in the first pclk cycle after it
      13: begin
        reg_write(REG_WAY_ENABLE, 32'h0000_6666);
        reg_check(REG_WAY_ENABLE, 32'h0000_6666);
      end
      14: begin
        plan_reset(0.0, RESET_MIN_NS, 3.3);
        wait_reset();
      end
      15: begin
        after = apb(0, REG_WAY_ENABLE, 0, APB_VALUE, 32'h0000_6666);
        reg_check(REG_STATUS, 32'h1, 32'h1);
        reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
        read(0, fresh_line(61, 1));
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_core_reset_axi(int step);
    logic [26:0] line;
    l2c_request r;
    int reads;
    case (step)
      0: set_ways(0, 4'b0001);
      1: begin
        u_memory.hold_reads = 1;
        u_memory.hold_responses = 1;
        read(0, fresh_line(3, 0));
        write(0, fresh_line(4, 0));
        write(0, fresh_line(4, 0));
        pause(80);
      end
      2: begin
        if (u_memory.reads_open() == 0 || u_memory.writes_open() == 0)
          fail($sformatf("%0d fetches and %0d write-backs open before the reset, expected both",
                         u_memory.reads_open(), u_memory.writes_open()));
        memory_normal();
        core_reset();
        settle();
      end
      3: begin
        line = fresh_line(3, 0);
        reads = u_memory.reads_accepted;
        read(0, line);
      end
      4: begin
        if (u_memory.reads_accepted != reads + 1)
          fail("the miss after the reset did not read memory once");
        r = probe(0, line);
      end
      5: check_hit(r, "line fetched after the reset");
      default: return 0;
    endcase
    return 1;
  endfunction

  function bit case_core_reset_mid_traffic(int step);
    case (step)
      0: begin
        memory_random();
        feed_random(6, 4, 50, 70);
        pause(600);
      end
      1: begin
        u_memory.hold_reads = 1;
        u_memory.hold_responses = 1;
        pause(200);
      end
      2: begin
        $display("  %0d fetches and %0d write-backs open at the reset", u_memory.reads_open(),
                 u_memory.writes_open());
        memory_random();
        core_reset();
        wait_reset();
      end
      3: pause(800);
      4: begin
        if (u_cluster0.first_sent != u_cluster0.first_credit + 1)
          fail($sformatf("cluster 0 had requests waiting but first sent in %0d, credits from %0d",
                         u_cluster0.first_sent, u_cluster0.first_credit));
        feed_stop();
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function string reset_name(bit core);
    if (core)
      return "core";
    return "APB";
  endfunction

  // Each reset in each clk_core cycle of an APB access, from its setup phase to its end
  int phase_span = 0;

  function bit case_apb_reset_phase(int step);
    logic [26:0] line;
    l2c_apb_access measured;
    l2c_apb_access access;
    l2c_apb_access after;
    int round;
    int offset;
    bit core;
    bit write_access;
    if (step == 0) begin
      line = fresh_line(11, 0);
      measured = apb(1, REG_WAY_ENABLE, WAY_ENABLE_RESET, APB_OK);
      return 1;
    end
    if (step == 1) begin
      phase_span = int'(measured.end_cycle - measured.start_cycle) + 4;
      $display("  an APB write takes %0d clk_core cycles", phase_span - 4);
      return 1;
    end
    round = (step - 2) / 8;
    if (round >= 4 * phase_span) begin
      read(0, fresh_line(7, 0));
      read(1, fresh_line(7, 1));
      return 0;
    end
    core = round / (2 * phase_span) == 1;
    write_access = (round / phase_span) % 2 == 0;
    offset = round % phase_span;
    case ((step - 2) % 8)
      // an ECC event gives ECC_ADDR a value to read
      0: if (!write_access && (core || offset == 0))
        reg_write(REG_ECC_INJECT, 32'h1);
      1: if (!write_access && (core || offset == 0))
        write(0, line);
      2: if (!write_access && (core || offset == 0))
        reg_write(REG_ECC_INJECT, 32'h0);
      3: begin
        if (!write_access && (core || offset == 0))
          read(0, line);
        reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      end
      4: begin
        access = apb(write_access, write_access ? REG_WAY_ENABLE : REG_ECC_ADDR, 32'h0000_5A5A, APB_ANY);
        access.may_abort = 1;
        plan_reset(core ? RESET_MIN_NS : 0.0, core ? 0.0 : RESET_MIN_NS, (1.1 + offset) * period_ns, access);
        wait_apb();
      end
      5: begin
        if (!write_access && !access.aborted
            && !(access.error ? access.read_data == 0 : access.read_data == {5'b0, line}))
          fail($sformatf("%s reset at step %0d: read of ECC_ADDR gave PSLVERR %0d, data %h",
                         reset_name(core), offset, access.error, access.read_data));
        after = apb(0, REG_WAY_ENABLE, 0, APB_ANY);
        wait_apb();
      end
      6: begin
        if (core) begin
          if (!after.error && after.end_cycle < u_cluster0.first_credit)
            fail($sformatf("core reset at step %0d: access during the sweep without PSLVERR", offset));
          settle();
        end else begin
          if (after.error)
            fail($sformatf("APB reset at step %0d: first access got PSLVERR", offset));
          if (after.read_data != WAY_ENABLE_RESET && !(write_access && after.read_data == 32'h0000_5A5A))
            fail($sformatf("APB reset at step %0d left WAY_ENABLE %h", offset, after.read_data));
          if (write_access && !access.aborted && !access.error && after.read_data != 32'h0000_5A5A)
            fail($sformatf("APB reset at step %0d: completed write did not take effect", offset));
          regs.way_enable = after.read_data;
        end
      end
      7: if (core)
        reg_check(REG_WAY_ENABLE, WAY_ENABLE_RESET);
    endcase
    return 1;
  endfunction

  function bit case_apb_reset_mid_traffic(int step);
    l2c_apb_access cut;
    case (step)
      0: begin
        memory_random();
        reg_write(REG_WAY_ENABLE, 32'h0000_3CF5);
        feed_random(6, 4, 50, 70);
        pause(300);
      end
      1: begin
        cut = apb(1, REG_ECC_INJECT, 32'h0, APB_ANY);
        cut.may_abort = 1;
        plan_reset(0.0, RESET_MIN_NS * 1.5, 7.0, cut);
        wait_reset();
      end
      2: begin
        reg_check(REG_WAY_ENABLE, 32'h0000_3CF5);
        reg_check(REG_STATUS, 32'h1, 32'h1);
        pause(1000);
      end
      3: feed_stop();
      4: reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      default: return 0;
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // random traffic

  // Each phase draws its own pool of lines, load, memory behaviour, way enables and
  // error injection. Lines written while single errors are injected are corrected on
  // every read and victim, so the model still holds.
  localparam int RANDOM_PHASES = 16;

  bit injected = 0;

  function bit case_random_traffic(int step);
    logic [31:0] value;
    int phase;
    phase = step / 3;
    if (phase == RANDOM_PHASES) begin
      if (injected)
        reg_check(REG_ECC_STATUS, 32'h1, 32'h0000_000F);
      else
        reg_check(REG_ECC_STATUS, 32'h0);
      reg_write(REG_ECC_INJECT, 32'h0);
      reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      return 0;
    end
    case (step % 3)
      0: begin
        value = WAY_ENABLE_RESET;
        if (phase >= 2 && traffic_rng.chance(50))
          value = traffic_rng.next() & WAY_ENABLE_MASK;
        reg_write(REG_WAY_ENABLE, value);
        reg_write(REG_ECC_INJECT, phase >= 4 && traffic_rng.chance(30) ? 32'h1 : 32'h0);
        injected = injected || regs.ecc_inject[0];
      end
      1: begin
        memory_random();
        u_memory.stall_percent = traffic_rng.range(0, 30);
        u_memory.read_latency_max = traffic_rng.range(2, 20);
        u_memory.write_latency_max = traffic_rng.range(1, 12);
        feed_random(traffic_rng.range(3, 14), traffic_rng.range(2, 6), traffic_rng.range(10, 60),
                    traffic_rng.range(40, 100));
        $display("  phase %0d: %0d tags, %0d sets, %0d%% writes, %0d%% load, WAY_ENABLE %h, ECC_INJECT %0d",
                 phase, feed_tags, feed_sets, feed_write_percent, feed_load_percent, regs.way_enable,
                 regs.ecc_inject);
        pause(4000);
      end
      2: begin
        feed_stop();
        drain(8000);
      end
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // cases and runs

  // Every case but the reset lengths starts from a fresh core reset.
  function bit run_case(string name, int step);
    if (u_reset.owns(name))
      return u_reset.run_case(name, step);
    if (step == 0) begin
      if (name != "reset_lengths")
        restart();
      return 1;
    end
    step--;
`ifdef L2C_TRACE_CASES
    if (u_trace.owns(name))
      return u_trace.run_case(name, step);
`endif
    case (name)
      "read_hit_latency": return case_read_hit_latency(step);
      "intervention_latency": return case_intervention_latency(step);
      "hold_unneeded_fetch": return case_hold_unneeded_fetch(step);
      "fetch_kill_reuse": return case_fetch_kill_reuse(step);
      "sustained": return case_sustained(step);
      "victim_race": return case_victim_race(step);
      "write_clean_victim": return case_write_clean_victim(step);
      "fill_vs_state_change": return case_fill_vs_state_change(step);
      "back_to_back_hits": return case_back_to_back_hits(step);
      "intervention_then_hit": return case_intervention_then_hit(step);
      "fetch_full_peer_e": return case_fetch_full_peer_e(step);
      "peer_clean_copy": return case_peer_clean_copy(step);
      "peer_e_fill_entries": return case_peer_e_fill_entries(step);
      "eight_writes_head_held": return case_eight_writes_head_held(step);
      "skid_back_to_back": return case_skid_back_to_back(step);
      "skid_state_changes": return case_skid_state_changes(step);
      "skid_storm": return case_skid_storm(step);
      "skid_snoop_train": return case_skid_snoop_train(step);
      "write_miss_dirty_victim": return case_write_miss_dirty_victim(step);
      "plru_victim": return case_plru_victim(step);
      "plru_every_set": return case_plru_every_set(step);
      "plru_write_behind_fill": return case_plru_behind_fill(0, step);
      "plru_read_behind_fill": return case_plru_behind_fill(1, step);
      "plru_held_fill": return case_plru_held_fill(step);
      "victim_in_outbound": return case_victim_in_outbound(step);
      "cross_pair_order": return case_cross_pair_order(step);
      "outbound_burst": return case_outbound_burst(step);
      "cross_intervention_full": return case_cross_intervention_full(step);
      "both_clusters_one_line": return case_both_clusters_one_line(step);
      "same_line_cycle_apart": return case_cycle_apart(1, step);
      "same_set_cycle_apart": return case_cycle_apart(0, step);
      "ecc_inject": return case_ecc_inject(step);
      "ecc_patterns": return case_ecc_patterns(step);
      "ecc_intervention_entries": return case_ecc_intervention_entries(step);
      "ecc_log_clear": return case_ecc_log_clear(step);
      "memory_error": return case_memory_error(step);
      "ecc_two_banks": return case_ecc_two_banks(step);
      "ecc_keep_uncorrectable": return case_ecc_keep_uncorrectable(step);
      "ecc_keep_tag_parity": return case_ecc_keep_tag_parity(step);
      "ecc_two_banks_classes": return case_ecc_two_banks_classes(step);
      "ecc_parity_same_op": return case_ecc_parity_same_op(step);
      "ecc_reset_held": return case_ecc_reset_held(step);
      "ecc_clear_stepped": return case_ecc_clear_stepped(step);
      "ecc_clear_stepped_tag": return case_ecc_clear_stepped_tag(step);
      "write_error_count": return case_write_error_count(step);
      "register_map": return case_register_map(step);
      "way_enable_change": return case_way_enable_change(step);
      "way_enable_traffic": return case_way_enable_traffic(step);
      "pslverr_in_reset": return case_pslverr_in_reset(step);
      "reads_after_updates": return case_reads_after_updates(step);
      "reset_lengths": return case_reset_lengths(step);
      "core_reset_axi": return case_core_reset_axi(step);
      "core_reset_mid_traffic": return case_core_reset_mid_traffic(step);
      "apb_reset_phase": return case_apb_reset_phase(step);
      "apb_reset_mid_traffic": return case_apb_reset_mid_traffic(step);
      "random_traffic": return case_random_traffic(step);
      default: fail($sformatf("unknown case %s", name));
    endcase
    return 0;
  endfunction

  function automatic void cases_of(string name, ref string names[$]);
    case (name)
      "sustained": names = '{"sustained"};
      "latency": names = '{"read_hit_latency", "intervention_latency", "hold_unneeded_fetch",
                           "fetch_kill_reuse", "peer_clean_copy", "peer_e_fill_entries"};
      "collide": names = '{"same_line_cycle_apart", "same_set_cycle_apart", "victim_race",
                           "write_clean_victim", "fill_vs_state_change", "back_to_back_hits",
                           "intervention_then_hit", "skid_back_to_back", "skid_state_changes",
                           "skid_storm", "skid_snoop_train", "outbound_burst",
                           "cross_intervention_full", "both_clusters_one_line", "cross_pair_order"};
      "buffers": names = '{"fetch_full_peer_e", "eight_writes_head_held", "write_miss_dirty_victim",
                           "plru_victim", "plru_every_set", "plru_write_behind_fill",
                           "plru_read_behind_fill", "plru_held_fill", "victim_in_outbound"};
      "ecc": names = '{"ecc_patterns", "ecc_inject", "ecc_intervention_entries", "ecc_two_banks",
                       "ecc_log_clear", "memory_error", "write_error_count", "ecc_keep_uncorrectable",
                       "ecc_keep_tag_parity", "ecc_two_banks_classes", "ecc_parity_same_op",
                       "ecc_reset_held", "ecc_clear_stepped", "ecc_clear_stepped_tag"};
      "regs": names = '{"register_map", "way_enable_change", "way_enable_traffic", "pslverr_in_reset",
                        "reads_after_updates"};
      "reset_core": names = '{"reset_lengths", "core_reset_axi", "core_reset_mid_traffic"};
      "reset_apb": names = '{"apb_reset_phase", "apb_reset_mid_traffic"};
      "reset_random": names = '{"random_start", "first_cycle_access", "ports_closed_in_reset",
                                "both_reset_phase"};
      "random": names = '{"random_traffic"};
      default: names = '{name};
    endcase
  endfunction

  // Bring the design back after a case that stopped making progress.
  function void recover();
    feed_stop();
    u_cluster0.queue.delete();
    u_cluster1.queue.delete();
    memory_normal();
    core_reset();
    settle();
  endfunction

  // ------------------------------------------------------------------
  // main sequence

  real watchdog_us = 1000.0;
  real start_skew = 0.41;

  initial begin : sequencer
    string names[$];
    bit stuck;
    #(1ns);
    traffic_rng = new(64'(seed) * 7 + 3);
    u_memory.seed(64'(seed));
    u_cluster0.seed(64'(seed));
    u_cluster1.seed(64'(seed));
    u_apb.seed(64'(seed));
    $display("PHASE start: test %s, seed %0d, W %0d, clk_core %0.3f ns, pclk %0.3f ns", test, seed, W,
             period_ns, pclk_ns);

    // both resets at their minimum length, from whatever state the design starts in
    rst_core_n = 0;
    rst_apb_n = 0;
    reset_seen = 1;
    #(RESET_MIN_NS * 1ns);
    rst_apb_n = 1;
    #(start_skew * period_ns * 1ns);
    rst_core_n = 1;
    u_memory.checks_on = 1;
    settle();
    wait_hold(stuck);
    if (stuck) begin
      report_stuck();
      $display("BENCH FAIL no start");
      $finish;
    end

    cases_of(test, names);
    foreach (names[k]) begin
      case_begin(names[k]);
      next_step = 0;
      forever begin
        int step;
        step = next_step;
        next_step = step + 1;
        drain();
        if (!run_case(names[k], step))
          break;
        wait_hold(stuck);
        if (stuck) begin
          report_stuck();
          recover();
          wait_hold(stuck);
          if (stuck) begin
            $display("BENCH FAIL %s did not recover", names[k]);
            $finish;
          end
          break;
        end
      end
      drain();
      wait_hold(stuck);
      if (stuck)
        report_stuck();
      case_end();
    end

    $display("PHASE end: %0d cases, %0d failed, %0d reads checked, %0d errors, cycle %0d", case_count,
             failed_cases, model.reads_checked, errors, cycle);
    $display("  clusters sent %0d+%0d reads and %0d+%0d writes, memory took %0d reads and %0d write-backs",
             u_cluster0.sent_reads, u_cluster1.sent_reads, u_cluster0.sent_writes, u_cluster1.sent_writes,
             u_memory.reads_accepted, u_memory.writes_accepted);
    $display("  %0d APB accesses, %0d with PSLVERR, %0d cut off by rst_apb_n", u_apb.accesses,
             u_apb.slave_errors, u_apb.aborts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    $display("ERROR watchdog: test %s still running at cycle %0d (%s)", test, cycle, case_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

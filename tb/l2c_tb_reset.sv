// Reset cases of the top-level testbench

module l2c_tb_reset;
  import l2c_ref_pkg::*;

  // ------------------------------------------------------------------
  // reset lengths

  // Every reset that the bench applies is measured, so that a case can show that it ran
  // at the minimum length and no shorter.
  realtime core_fell = -1.0;
  realtime apb_fell = -1.0;
  realtime core_rose = -1.0;
  realtime apb_rose = -1.0;
  real core_length_ns = 0.0;
  real apb_length_ns = 0.0;

  always @(negedge l2c_tb.rst_core_n)
    core_fell = $realtime;

  always @(negedge l2c_tb.rst_apb_n)
    apb_fell = $realtime;

  always @(posedge l2c_tb.rst_core_n)
    if (core_fell >= 0) begin
      core_rose = $realtime;
      core_length_ns = (core_rose - core_fell) / 1ns;
      if (core_length_ns < RESET_MIN_NS - 0.001)
        fail($sformatf("rst_core_n was held for %0.3f ns, below its minimum of %0.1f ns", core_length_ns,
                       RESET_MIN_NS));
    end

  always @(posedge l2c_tb.rst_apb_n)
    if (apb_fell >= 0) begin
      apb_rose = $realtime;
      apb_length_ns = (apb_rose - apb_fell) / 1ns;
      if (apb_length_ns < RESET_MIN_NS - 0.001)
        fail($sformatf("rst_apb_n was held for %0.3f ns, below its minimum of %0.1f ns", apb_length_ns,
                       RESET_MIN_NS));
    end

  // A case that tests the minimum must not have run a longer reset.
  function void check_minimum(string what, bit core, bit apb);
    if (core && (core_length_ns > RESET_MIN_NS + 0.001 || core_rose < core_fell))
      fail($sformatf("%s: rst_core_n was held for %0.3f ns, not the minimum", what, core_length_ns));
    if (apb && (apb_length_ns > RESET_MIN_NS + 0.001 || apb_rose < apb_fell))
      fail($sformatf("%s: rst_apb_n was held for %0.3f ns, not the minimum", what, apb_length_ns));
  endfunction

  // ------------------------------------------------------------------
  // outputs in reset

  // The core outputs that the specification names are low from the moment rst_core_n
  // falls, and no line leaves for a cluster before its initial credits. scan_out is left
  // out, because in the layout it carries the last flop of its chain in every mode.
  function void check_core_outputs(string when);
    if (l2c_tb.link_active())
      fail($sformatf("%s: credits %b %b %b %b, rd_valid %b %b, AXI4 %b%b%b%b%b, expected all low", when,
                     l2c_tb.c0_req_credit, l2c_tb.c0_wr_credit, l2c_tb.c1_req_credit, l2c_tb.c1_wr_credit,
                     l2c_tb.c0_rd_valid, l2c_tb.c1_rd_valid, l2c_tb.axi_arvalid, l2c_tb.axi_awvalid,
                     l2c_tb.axi_wvalid, l2c_tb.axi_rready, l2c_tb.axi_bready));
  endfunction

  function void check_apb_outputs(string when);
    if (l2c_tb.apb_pready !== 1'b0 || l2c_tb.apb_pslverr !== 1'b0 || l2c_tb.apb_prdata !== 32'h0)
      fail($sformatf("%s: PREADY %b, PSLVERR %b, PRDATA %h, expected all low", when, l2c_tb.apb_pready,
                     l2c_tb.apb_pslverr, l2c_tb.apb_prdata));
  endfunction

  // At power-up a reset synchronizer can start low, and then its flops see no falling edge
  // of their reset and are cleared at the first clock edge instead. The outputs are judged
  // as each reset falls only from the second reset on.
  always @(negedge l2c_tb.rst_core_n) begin
    #(0.01ns);
    if (l2c_tb.reset_seen && core_rose >= 0)
      check_core_outputs("as rst_core_n falls");
  end

  always @(negedge l2c_tb.clk_core)
    if (l2c_tb.reset_seen && l2c_tb.rst_core_n === 1'b0)
      check_core_outputs("while rst_core_n is asserted");

  always @(negedge l2c_tb.clk_core)
    if (l2c_tb.reset_seen && l2c_tb.rst_core_n === 1'b1 && !l2c_tb.swept
        && (l2c_tb.c0_rd_valid !== 1'b0 || l2c_tb.c1_rd_valid !== 1'b0))
      fail($sformatf("read data before the initial credits: rd_valid %b %b", l2c_tb.c0_rd_valid,
                     l2c_tb.c1_rd_valid));

  // pclk rising edges since rst_apb_n ended, up to 1000
  int apb_edges_after = 1000;

  always @(posedge l2c_tb.pclk or negedge l2c_tb.rst_apb_n)
    if (!l2c_tb.rst_apb_n)
      apb_edges_after <= 0;
    else if (apb_edges_after < 1000)
      apb_edges_after <= apb_edges_after + 1;

  always @(negedge l2c_tb.rst_apb_n) begin
    #(0.01ns);
    if (l2c_tb.reset_seen && apb_rose >= 0)
      check_apb_outputs("as rst_apb_n falls");
  end

  // PREADY stays low for two pclk cycles after the release, while the synchronizer lets go.
  always @(negedge l2c_tb.pclk)
    if (l2c_tb.reset_seen && l2c_tb.rst_apb_n === 1'b0)
      check_apb_outputs("while rst_apb_n is asserted");
    else if (l2c_tb.reset_seen && apb_edges_after <= 2 && l2c_tb.apb_pready !== 1'b0)
      fail($sformatf("PREADY is high %0d pclk edges after rst_apb_n ended", apb_edges_after));

  // ------------------------------------------------------------------
  // random start

  bit random_start = 0;
  bit random_seen = 0;
  int start_seed = 0;
  l2c_apb_access start_status;
  l2c_request start_read;
  l2c_request start_write;

  // The flops start at random values when the run asks the simulator for it. Both resets
  // then end together at their minimum, and the first accesses wait at the ports: an APB
  // read from the first pclk cycle after the resets and a request of each cluster in the
  // cycle after its first credit.
  initial begin
    int mode;
    logic [887:0] drawn;
    mode = 0;
    void'($value$plusargs("verilator+rand+reset+%d", mode));
    random_start = mode == 2;
    if (random_start) begin
      l2c_tb.start_skew = 0.0;

      // Print the seed that the simulator took. A run can be given several seed options,
      // and the last one counts.
      start_seed = $get_initial_random_seed();
      $display("PHASE random start: seed %0d", start_seed);

      // see that the flops were drawn before the reset reaches them
      #(0.5ns);
      drawn = {l2c_tb.c0_rd_data, l2c_tb.c1_rd_data, l2c_tb.axi_wdata, l2c_tb.c0_rd_id, l2c_tb.c1_rd_id,
               l2c_tb.axi_araddr, l2c_tb.axi_awaddr, l2c_tb.apb_prdata};
      random_seen = !$isunknown(drawn) && drawn != '0;
      if (!random_seen)
        fail("the flops did not start at random values");
      else
        $display("  outputs before reset: c0_rd_data %h..., axi_araddr %h, apb_prdata %h",
                 l2c_tb.c0_rd_data[255:224], l2c_tb.axi_araddr, l2c_tb.apb_prdata);

      @(negedge l2c_tb.rst_apb_n);
      start_status = l2c_tb.apb(0, REG_STATUS, 0, APB_SLAVE_ERROR);
      @(posedge l2c_tb.rst_core_n);
      @(negedge l2c_tb.clk_core);
      start_read = l2c_tb.probe(0, l2c_tb.fresh_line(61, 0));
      start_write = l2c_tb.request(1, 1, l2c_tb.fresh_line(62, 1));
    end
  end

  function void check_first_requests(string what, l2c_request first_read, l2c_request first_write);
    if (!first_read.sent || first_read.sent_at != l2c_tb.u_cluster0.first_credit + 1)
      fail($sformatf("%s: cluster 0 sent no read in the cycle after its first credit", what));
    if (!first_write.sent || first_write.sent_at != l2c_tb.u_cluster1.first_credit + 1)
      fail($sformatf("%s: cluster 1 sent no write in the cycle after its first credit", what));
  endfunction

  function void check_reset_values();
    l2c_tb.reg_check(REG_WAY_ENABLE, WAY_ENABLE_RESET);
    l2c_tb.reg_check(REG_ECC_STATUS, 32'h0);
    l2c_tb.reg_check(REG_ECC_ADDR, 32'h0);
    l2c_tb.reg_check(REG_ECC_INJECT, 32'h0);
    l2c_tb.reg_check(REG_STATUS, 32'h1);
  endfunction

  function bit case_random_start(int step);
    case (step)
      0: begin
        if (!random_start) begin
          fail("random_start needs a random start (+verilator+rand+reset+2 +verilator+seed+N)");
          return 0;
        end
        if (!random_seen)
          fail("the run did not start from random flop values");
        check_minimum("power-up", 1, 1);
        if (core_fell != apb_fell || core_rose != apb_rose)
          fail("the power-up resets were not asserted and released together");
        if (start_status.start_time / 1ns - apb_rose / 1ns > l2c_tb.pclk_ns)
          fail("the first APB access did not start in the first pclk cycle after the resets");
        check_first_requests("power-up", start_read, start_write);
        check_reset_values();
      end

      // traffic over few lines, so that they meet
      1: begin
        l2c_tb.memory_random();
        l2c_tb.feed_random(8, 6, 40, 80);
        l2c_tb.pause(3000);
      end
      2: begin
        l2c_tb.feed_stop();
        l2c_tb.drain(8000);
      end
      3: l2c_tb.reg_check(REG_STATUS, 32'h1);
      default: return 0;
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // first access after each reset

  // The waiting accesses are queued as the last reset ends, so the APB access starts in the
  // first pclk cycle after it. A cluster sends as soon as it holds a credit. In mid-traffic
  // the clusters' credits are in use, so only the APB access waits.
  bit first_armed = 0;
  bit first_core = 0;
  bit first_traffic = 0;
  realtime first_release = 0;
  longint first_cycle = 0;
  l2c_apb_access first_status;
  l2c_request first_read;
  l2c_request first_write;
  localparam logic [31:0] FIRST_WAYS = 32'h0000_2D2D;

  always @(posedge l2c_tb.rst_core_n or posedge l2c_tb.rst_apb_n)
    if (first_armed && l2c_tb.rst_core_n && l2c_tb.rst_apb_n) begin
      first_armed = 0;
      first_release = $realtime;
      first_cycle = l2c_tb.cycle;
      if (first_core)
        first_status = l2c_tb.apb(0, REG_WAY_ENABLE, 0, APB_SLAVE_ERROR);
      else
        first_status = l2c_tb.apb(0, REG_WAY_ENABLE, 0, APB_VALUE, FIRST_WAYS);
      if (!first_traffic) begin
        first_read = l2c_tb.probe(0, l2c_tb.fresh_line(58, int'(first_core)));
        first_write = l2c_tb.request(1, 1, l2c_tb.fresh_line(59, int'(!first_core)));
      end
    end

  // Rounds take rst_core_n alone, rst_apb_n alone, both together, and rst_apb_n alone in
  // mid-traffic.
  function bit case_first_cycle_access(int step);
    int round;
    bit core;
    bit apb;
    string what;
    round = step / 5;
    if (round == 4)
      return 0;
    core = round == 0 || round == 2;
    apb = round != 0;
    case (round)
      0: what = "rst_core_n";
      1: what = "rst_apb_n";
      2: what = "both resets";
      default: what = "rst_apb_n in mid-traffic";
    endcase
    case (step % 5)
      0: begin
        l2c_tb.reg_write(REG_WAY_ENABLE, FIRST_WAYS);
        if (round == 3) begin
          l2c_tb.memory_random();
          l2c_tb.feed_random(6, 4, 50, 70);
          l2c_tb.pause(300);
        end
      end
      1: begin
        first_core = core;
        first_traffic = round == 3;
        first_armed = 1;
        l2c_tb.plan_reset(core ? RESET_MIN_NS : 0.0, apb ? RESET_MIN_NS : 0.0, 0.3 * l2c_tb.period_ns);
        l2c_tb.wait_reset();
      end
      2: begin
        if (round == 3)
          l2c_tb.pause(300);
        else
          l2c_tb.wait_apb();
      end
      3: begin
        check_minimum(what, core, apb);
        if (first_status.start_time / 1ns - first_release / 1ns > l2c_tb.pclk_ns)
          fail($sformatf("%s: the APB access did not start in the first pclk cycle after the reset", what));
        l2c_tb.feed_stop();
        l2c_tb.settle();
      end
      4: begin
        if (core)
          check_first_requests(what, first_read, first_write);
        else if (round == 1 && (first_read.sent_at != first_cycle + 1 || first_write.sent_at != first_cycle + 1))
          fail($sformatf("%s: the clusters did not send in the first cycle after the reset", what));
        if (core)
          check_reset_values();
        else
          l2c_tb.reg_check(REG_WAY_ENABLE, FIRST_WAYS);
      end
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // ports closed in reset

  // While rst_core_n is asserted, both cluster links carry a request and memory offers an
  // R and a B beat. None may be taken, so the write must not reach the line, the read must
  // return no data and the error response must not count.
  bit link_armed = 0;
  logic [26:0] closed_line;
  localparam logic [11:0] CLOSED_ID = 12'h9A5;
  localparam logic [255:0] CLOSED_DATA = {8{32'hDEAD_0BAD}};

  always @(negedge l2c_tb.rst_core_n)
    if (link_armed) begin
      link_armed = 0;
      @(negedge l2c_tb.clk_core);
      force l2c_tb.c0_req_valid = 1'b1;
      force l2c_tb.c0_req = {1'b1, 12'h0, closed_line};
      force l2c_tb.c0_req_wdata = CLOSED_DATA;
      force l2c_tb.c1_req_valid = 1'b1;
      force l2c_tb.c1_req = {1'b0, CLOSED_ID, closed_line};
      force l2c_tb.axi_rvalid = 1'b1;
      force l2c_tb.axi_rid = 3'd0;
      force l2c_tb.axi_rdata = CLOSED_DATA;
      force l2c_tb.axi_rresp = 2'b00;
      force l2c_tb.axi_bvalid = 1'b1;
      force l2c_tb.axi_bid = 2'd0;
      force l2c_tb.axi_bresp = 2'b10;

      // hand the ports back to their models, which still hold them in reset
      repeat (int'(RESET_MIN_NS / l2c_tb.period_ns) - 3)
        @(negedge l2c_tb.clk_core);
      release l2c_tb.c0_req_valid;
      release l2c_tb.c0_req;
      release l2c_tb.c0_req_wdata;
      release l2c_tb.c1_req_valid;
      release l2c_tb.c1_req;
      release l2c_tb.axi_rvalid;
      release l2c_tb.axi_rid;
      release l2c_tb.axi_rdata;
      release l2c_tb.axi_rresp;
      release l2c_tb.axi_bvalid;
      release l2c_tb.axi_bid;
      release l2c_tb.axi_bresp;
      if (l2c_tb.rst_core_n !== 1'b0)
        fail("the forced link requests outlasted rst_core_n");
    end

  // While rst_apb_n is asserted, a master of its own starts an access on the APB port and
  // keeps it open. The port must not answer in reset or in the two pclk cycles after it,
  // and must then complete the access once. The master drives on the falling pclk edge,
  // away from the edge where the slave samples.
  bit live_armed = 0;
  bit live_write = 0;
  logic [31:0] live_value;
  bit live_done = 0;
  bit live_error = 0;
  logic [31:0] live_data;
  int live_edges = 0;

  always @(negedge l2c_tb.rst_apb_n)
    if (live_armed) begin
      live_armed = 0;
      live_done = 0;
      @(negedge l2c_tb.pclk);
      force l2c_tb.apb_psel = 1'b1;
      force l2c_tb.apb_penable = 1'b0;
      force l2c_tb.apb_pwrite = live_write;
      force l2c_tb.apb_paddr = REG_WAY_ENABLE[11:2];
      force l2c_tb.apb_pwdata = live_value;
      @(negedge l2c_tb.pclk);
      force l2c_tb.apb_penable = 1'b1;

      // wait for PREADY at a rising edge, with a bound
      for (int k = 0; k < APB_TIMEOUT_CYCLES && !live_done; k++) begin
        @(posedge l2c_tb.pclk);
        if (l2c_tb.apb_pready === 1'b1) begin
          live_done = 1;
          live_error = l2c_tb.apb_pslverr === 1'b1;
          live_data = l2c_tb.apb_prdata;
          live_edges = apb_edges_after;
          if (l2c_tb.rst_apb_n !== 1'b1)
            fail("the APB port completed an access while rst_apb_n was asserted");
        end
      end
      @(negedge l2c_tb.pclk);
      force l2c_tb.apb_psel = 1'b0;
      force l2c_tb.apb_penable = 1'b0;
      @(negedge l2c_tb.pclk);
      release l2c_tb.apb_psel;
      release l2c_tb.apb_penable;
      release l2c_tb.apb_pwrite;
      release l2c_tb.apb_paddr;
      release l2c_tb.apb_pwdata;
    end

  function void check_live(string what, logic [31:0] expected);
    if (!live_done) begin
      fail($sformatf("%s held open across rst_apb_n never completed", what));
      return;
    end
    $display("  %s held open across rst_apb_n completed at pclk edge %0d after the reset", what,
             live_edges);
    if (live_error)
      fail($sformatf("%s held open across rst_apb_n completed with PSLVERR", what));
    if (!live_write && live_data !== expected)
      fail($sformatf("%s held open across rst_apb_n read %h, expected %h", what, live_data, expected));
  endfunction

  function bit case_ports_closed_in_reset(int step);
    case (step)
      // cluster links and memory port in rst_core_n
      0: begin
        closed_line = l2c_tb.fresh_line(44, 0);
        link_armed = 1;
        l2c_tb.core_reset();
        l2c_tb.wait_reset();
      end
      1: begin
        check_minimum("closed links", 1, 0);
        l2c_tb.settle();
      end
      2: begin
        l2c_tb.read(0, closed_line);
        l2c_tb.read(1, closed_line);
        l2c_tb.reg_check(REG_STATUS, 32'h1);
      end

      // APB port in rst_apb_n, a write and then a read
      3: l2c_tb.reg_write(REG_WAY_ENABLE, 32'h0000_1E1E);
      4: begin
        live_write = 1;
        live_value = 32'h0000_0F0F;
        live_armed = 1;
        l2c_tb.plan_reset(0.0, RESET_MIN_NS, 0.3 * l2c_tb.period_ns);
        l2c_tb.pause(100);
      end
      5: begin
        check_minimum("APB write held open", 0, 1);
        check_live("APB write", 0);
        if (live_done && !live_error)
          regs.written(REG_WAY_ENABLE, live_value);
        l2c_tb.reg_check(REG_WAY_ENABLE, 32'h0000_0F0F);
      end
      6: begin
        live_write = 0;
        live_armed = 1;
        l2c_tb.plan_reset(0.0, RESET_MIN_NS, 0.3 * l2c_tb.period_ns);
        l2c_tb.pause(100);
      end
      7: begin
        check_minimum("APB read held open", 0, 1);
        check_live("APB read", 32'h0000_0F0F);
        l2c_tb.reg_write(REG_WAY_ENABLE, WAY_ENABLE_RESET);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // both resets in each cycle of an APB access

  // Both resets at their minimum fall in each clk_core cycle of an APB write or read, from
  // its setup phase to its end. The access after them must fail while the banks sweep,
  // and the interrupted write must not be replayed into the fresh registers.
  int both_span = 0;
  l2c_apb_access both_measured;
  l2c_apb_access both_access;
  l2c_apb_access both_after;

  function bit case_both_reset_phase(int step);
    int round;
    int offset;
    bit write_access;
    if (step == 0) begin
      both_measured = l2c_tb.apb(1, REG_WAY_ENABLE, 32'h0000_3C3C, APB_OK);
      return 1;
    end
    if (step == 1) begin
      both_span = int'(both_measured.end_cycle - both_measured.start_cycle) + 4;
      regs.written(REG_WAY_ENABLE, 32'h0000_3C3C);
      return 1;
    end
    round = (step - 2) / 4;
    if (round >= 2 * both_span)
      return 0;
    write_access = round < both_span;
    offset = round % both_span;
    case ((step - 2) % 4)
      0: begin
        if (offset > 0 || !write_access)
          l2c_tb.reg_write(REG_WAY_ENABLE, 32'h0000_3C3C);
        both_access = l2c_tb.apb(write_access, REG_WAY_ENABLE, 32'h0000_5A5A, APB_ANY);
        both_access.may_abort = 1;
        l2c_tb.plan_reset(RESET_MIN_NS, RESET_MIN_NS, (1.1 + offset) * l2c_tb.period_ns, both_access);
        l2c_tb.wait_apb();
      end
      1: begin
        check_minimum($sformatf("both resets at step %0d", offset), 1, 1);
        both_after = l2c_tb.apb(0, REG_WAY_ENABLE, 0, APB_ANY);
        l2c_tb.wait_apb();
      end
      2: begin
        if (!both_after.error && both_after.end_cycle < l2c_tb.u_cluster0.first_credit)
          fail($sformatf("both resets at step %0d: access during the sweep without PSLVERR", offset));
        l2c_tb.settle();
      end
      3: l2c_tb.reg_check(REG_WAY_ENABLE, WAY_ENABLE_RESET);
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // dispatch

  function bit owns(string name);
    return name inside {"random_start", "first_cycle_access", "ports_closed_in_reset", "both_reset_phase"};
  endfunction

  // The random start is judged as the power-up left it, and every other case starts from a
  // fresh core reset.
  function bit run_case(string name, int step);
    if (step == 0) begin
      if (name != "random_start")
        l2c_tb.restart();
      return 1;
    end
    case (name)
      "random_start": return case_random_start(step - 1);
      "first_cycle_access": return case_first_cycle_access(step - 1);
      "ports_closed_in_reset": return case_ports_closed_in_reset(step - 1);
      "both_reset_phase": return case_both_reset_phase(step - 1);
      default: fail($sformatf("unknown reset case %s", name));
    endcase
    return 0;
  endfunction

endmodule

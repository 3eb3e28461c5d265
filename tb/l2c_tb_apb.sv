// APB3 driver

module l2c_tb_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:2] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import l2c_ref_pkg::*;

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  l2c_apb_access queue[$];
  l2c_apb_access current = null;
  int state = IDLE;
  int waited = 0;
  int accesses = 0;
  int slave_errors = 0;
  int aborts = 0;

  // idle bus fields and the read data held between accesses
  l2c_random noise = new(64'hA9B_0000);
  logic [31:0] held_prdata = 0;
  bit judged = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  function void seed(logic [63:0] value);
    noise = new(value ^ 64'hA9B_0000);
  endfunction

  function void push(l2c_apb_access a);
    queue.push_back(a);
  endfunction

  function bit idle();
    return queue.size() == 0 && current == null;
  endfunction

  function void check(l2c_apb_access a);
    string what;
    what = $sformatf("APB read of %h", a.address);
    if (a.write)
      what = $sformatf("APB write of %h", a.address);
    if (a.aborted) begin
      if (!a.may_abort)
        fail($sformatf("%s was cut off by rst_apb_n", what));
      return;
    end
    case (a.expect_kind)
      APB_OK:
        if (a.error)
          fail($sformatf("%s: unexpected PSLVERR", what));
      APB_VALUE:
        if (a.error)
          fail($sformatf("%s: unexpected PSLVERR", what));
        else if ((a.read_data & a.mask) != (a.expected & a.mask))
          fail($sformatf("%s reads %h, expected %h (mask %h)", what, a.read_data, a.expected, a.mask));
      APB_SLAVE_ERROR:
        if (!a.error)
          fail($sformatf("%s completed without PSLVERR", what));
        else if (!a.write && a.read_data != 0)
          fail($sformatf("%s with PSLVERR reads %h, not 0", what, a.read_data));
      default: ;
    endcase
  endfunction

  function void start(l2c_apb_access a);
    current = a;
    a.started = 1;
    a.start_time = $realtime;
    a.start_cycle = cycle;
    a.start_resets = reset_count;
    waited = 0;
  endfunction

  function void finish(bit aborted);
    current.done = 1;
    current.aborted = aborted;
    current.end_cycle = cycle;
    current.pclk_cycles = waited + 2;
    if (!aborted && current.start_resets == reset_count && current.pclk_cycles > APB_ACCESS_CYCLES)
      fail($sformatf("APB access to %h took %0d pclk cycles with no reset", current.address,
                     current.pclk_cycles));
    if (!aborted) begin
      current.read_data = current.write ? 32'h0 : prdata;
      current.error = pslverr === 1'b1;
      if (^prdata === 1'bx && !current.write)
        fail($sformatf("APB read of %h returned unknown bits %h", current.address, prdata));
      if ((current.write || current.error) && prdata !== 32'h0)
        fail($sformatf("APB %s of %h completed with PRDATA %h, not 0", current.write ? "write" : "read",
                       current.address, prdata));
      if (current.write && current.error == 0)
        regs.written(current.address, current.data);
    end
    accesses++;
    slave_errors += int'(current.error);
    aborts += int'(aborted);
    check(current);
    current = null;
  endfunction

  // PREADY is high only in the cycle that completes an access, and PSLVERR only with it.
  // Between accesses PRDATA keeps the value of the last one.
  function void judge_outputs();
    if (!judged)
      return;
    // A reset case can hold an access open on the bus by force, so the phase is also read there.
    if (pready === 1'b1) begin
      if (state != ACCESS && !(l2c_tb.apb_psel === 1'b1 && l2c_tb.apb_penable === 1'b1))
        fail($sformatf("PREADY high outside an access phase (PRDATA %h)", prdata));
      return;
    end
    if (pslverr !== 1'b0)
      fail($sformatf("PSLVERR is %b with PREADY low", pslverr));
    if (prdata !== held_prdata)
      fail($sformatf("PRDATA is %h with PREADY low, expected the held %h", prdata, held_prdata));
  endfunction

  function void drive_idle();
    pwrite <= 1'(noise.next());
    paddr <= 10'(noise.next());
    pwdata <= noise.next();
  endfunction

  // An access that rst_apb_n cuts off is ended without a result.
  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel <= 0;
      penable <= 0;
      drive_idle();
      if (current != null)
        finish(1);
      state = IDLE;
      held_prdata = 0;
      judged = 1;
    end else begin
      judge_outputs();
      if (pready === 1'b1)
        held_prdata = prdata;
      if (state == ACCESS) begin
        if (pready === 1'b1) begin
          finish(0);
          psel <= 0;
          penable <= 0;
          state = IDLE;
        end else begin
          waited++;
          if (waited > APB_TIMEOUT_CYCLES) begin
            fail($sformatf("APB access to %h got no PREADY", current.address));
            finish(1);
            psel <= 0;
            penable <= 0;
            state = IDLE;
          end
        end
      end else if (state == SETUP) begin
        penable <= 1;
        state = ACCESS;
      end

      // start the next access, back to back after one that completed
      if (state == IDLE && queue.size() > 0 && cycle >= queue[0].start_after) begin
        l2c_apb_access a;
        a = queue.pop_front();
        start(a);
        psel <= 1;
        penable <= 0;
        pwrite <= a.write;
        paddr <= a.address[11:2];
        pwdata <= a.write ? a.data : noise.next();
        state = SETUP;
      end
      if (state == IDLE)
        drive_idle();
    end
  end

endmodule

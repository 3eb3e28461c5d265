// AXI4 memory model

module l2c_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  output logic         axi_phase,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [2:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [2:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [1:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp
);
  import l2c_ref_pkg::*;

  typedef struct {
    logic [2:0] id;
    logic [26:0] line;
    logic [255:0] data;
    longint due;
  } read_t;

  typedef struct {
    logic [1:0] id;
    logic [26:0] line;
  } address_t;

  typedef struct {
    logic [1:0] id;
    logic [26:0] line;
    logic [255:0] data;
    longint due;
  } response_t;

  // behaviour, set by the test
  int stall_percent;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  bit hold_reads;
  bit hold_responses;
  int read_errors[logic [26:0]];
  bit held_lines[logic [26:0]];
  int write_errors;

  // statistics
  int reads_accepted;
  int writes_accepted;
  int write_beats;
  logic [26:0] read_lines[$];
  logic [26:0] written_lines[$];
  logic [255:0] written_data[$];
  int open_writes[logic [26:0]];

  l2c_random rng;
  l2c_random noise;
  longint memory_cycle;
  read_t reads[$];
  address_t addresses[$];
  logic [255:0] beats[$];
  response_t responses[$];
  bit read_in_flight[8];
  bit write_in_flight[4];
  bit r_busy;
  bit b_busy;
  logic [2:0] r_id;
  logic [255:0] r_data;
  logic [1:0] r_resp;
  logic [1:0] b_id;
  logic [1:0] b_resp;
  logic [26:0] b_line;
  logic [255:0] b_data;

  // design outputs as seen at the last edges
  logic [30:0] last_ar;
  logic [29:0] last_aw;
  logic [256:0] last_w;
  logic last_rready;
  logic last_bready;
  bit phase_before;
  bit checks_on;
  bit ar_pending;
  bit aw_pending;
  bit w_pending;
  logic [34:0] held_ar;
  logic [33:0] held_aw;
  logic [255:0] held_w;

  initial begin
    axi_phase = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    stall_percent = 0;
    read_latency_min = 8;
    read_latency_max = 8;
    write_latency_min = 4;
    write_latency_max = 4;
    reads_accepted = 0;
    writes_accepted = 0;
    write_beats = 0;
    hold_reads = 0;
    hold_responses = 0;
    write_errors = 0;
    rng = new(64'h3E3);
    noise = new(64'h3E3_0001);
    checks_on = 0;
    phase_before = 0;
    last_ar = 0;
    last_aw = 0;
    last_w = 0;
    last_rready = 0;
    last_bready = 0;
    clear();
  end

  function void seed(logic [63:0] value);
    rng = new(value ^ 64'h3E3_0000);
    noise = new(value ^ 64'h3E3_0001);
  endfunction

  function logic [255:0] noise_line();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = noise.next();
    return value;
  endfunction

  // SLVERR or DECERR, which the design must treat alike
  function logic [1:0] error_response();
    return {1'b1, 1'(noise.next())};
  endfunction

  function void clear();
    reads.delete();
    addresses.delete();
    beats.delete();
    responses.delete();
    open_writes.delete();
    for (int k = 0; k < 8; k++)
      read_in_flight[k] = 0;
    for (int k = 0; k < 4; k++)
      write_in_flight[k] = 0;
    memory_cycle = 0;
    r_busy = 0;
    b_busy = 0;
    r_id = 0;
    r_data = 0;
    r_resp = 0;
    b_id = 0;
    b_resp = 0;
    ar_pending = 0;
    aw_pending = 0;
    w_pending = 0;
    held_ar = 0;
    held_aw = 0;
    held_w = 0;
  endfunction

  function bit idle();
    return reads.size() == 0 && addresses.size() == 0 && beats.size() == 0 && responses.size() == 0
           && !r_busy && !b_busy;
  endfunction

  function int reads_open();
    int count;
    count = 0;
    for (int k = 0; k < 8; k++)
      count += int'(read_in_flight[k]);
    return count;
  endfunction

  function int writes_open();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++)
      count += int'(write_in_flight[k]);
    return count;
  endfunction

  function longint read_due();
    return memory_cycle + longint'(rng.range(read_latency_min, read_latency_max));
  endfunction

  function longint write_due();
    return memory_cycle + longint'(rng.range(write_latency_min, write_latency_max));
  endfunction

  function int writebacks_of(logic [26:0] line);
    int count;
    count = 0;
    foreach (written_lines[k])
      if (written_lines[k] == line)
        count++;
    return count;
  endfunction

  function logic [255:0] last_data_of(logic [26:0] line);
    for (int k = written_lines.size() - 1; k >= 0; k--)
      if (written_lines[k] == line)
        return written_data[k];
    return 0;
  endfunction

  function int reads_of(logic [26:0] line);
    int count;
    count = 0;
    foreach (read_lines[k])
      if (read_lines[k] == line)
        count++;
    return count;
  endfunction

  // memory clock
  always @(posedge clk)
    axi_phase <= ~axi_phase;

  // design outputs change only on memory edges
  always @(posedge clk) begin
    if (checks_on && rst_n && !phase_before) begin
      if ({arvalid, arid, araddr[31:5]} != last_ar)
        fail("AR outputs changed on a clock edge that is no memory edge");
      if ({awvalid, awid, awaddr[31:5]} != last_aw)
        fail("AW outputs changed on a clock edge that is no memory edge");
      if ({wvalid, wdata} != last_w)
        fail("W outputs changed on a clock edge that is no memory edge");
      if (rready != last_rready || bready != last_bready)
        fail("RREADY or BREADY changed on a clock edge that is no memory edge");
    end
    last_ar <= {arvalid, arid, araddr[31:5]};
    last_aw <= {awvalid, awid, awaddr[31:5]};
    last_w <= {wvalid, wdata};
    last_rready <= rready;
    last_bready <= bready;
    phase_before <= axi_phase;
  end

  // Between transfers the address, id and data outputs keep the last values sent, and a
  // reset clears the addresses and ids. The write data has no reset, so every edge in reset
  // takes it as it is, and it is judged from the release on.
  logic [34:0] idle_ar;
  logic [33:0] idle_aw;
  logic [255:0] idle_w;
  bit in_reset = 0;
  bit judged = 0;

  function void judge_idle_outputs(bit with_data);
    if (arvalid === 1'b1)
      idle_ar = {arid, araddr};
    else if ({arid, araddr} !== idle_ar)
      fail($sformatf("ARID %h ARADDR %h with ARVALID low, expected the held %h %h", arid, araddr,
                     idle_ar[34:32], idle_ar[31:0]));
    if (awvalid === 1'b1)
      idle_aw = {awid, awaddr};
    else if ({awid, awaddr} !== idle_aw)
      fail($sformatf("AWID %h AWADDR %h with AWVALID low, expected the held %h %h", awid, awaddr,
                     idle_aw[33:32], idle_aw[31:0]));
    if (wvalid === 1'b1)
      idle_w = wdata;
    else if (with_data && wdata !== idle_w)
      fail($sformatf("WDATA changed with WVALID low (%h..., held %h...)", wdata[255:192], idle_w[255:192]));
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (in_reset)
        judge_idle_outputs(0);
      idle_w = wdata;
      idle_ar = 0;
      idle_aw = 0;
      in_reset = 1;
      judged = 1;
    end else begin
      in_reset = 0;
      if (judged)
        judge_idle_outputs(1);
    end
  end

  // memory edge, with noise on every R and B field while its valid is low
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear();
      arready <= 0;
      rvalid <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      if (axi_phase) begin
        rid <= 3'(noise.next());
        rdata <= noise_line();
        rresp <= 2'(noise.next());
        bid <= 2'(noise.next());
        bresp <= 2'(noise.next());
      end
    end else if (axi_phase) begin
      memory_cycle++;
      sample();
      choose();
      arready <= !rng.chance(stall_percent);
      awready <= !rng.chance(stall_percent);
      wready <= !rng.chance(stall_percent);
      rvalid <= r_busy;
      rid <= r_busy ? r_id : 3'(noise.next());
      rdata <= r_busy ? r_data : noise_line();
      rresp <= r_busy ? r_resp : 2'(noise.next());
      bvalid <= b_busy;
      bid <= b_busy ? b_id : 2'(noise.next());
      bresp <= b_busy ? b_resp : 2'(noise.next());
    end
  end

  function automatic void sample();
    // requests held until taken
    if (checks_on) begin
      if (ar_pending && (!arvalid || {arid, araddr} != held_ar))
        fail("AR request withdrawn or changed before ARREADY");
      if (aw_pending && (!awvalid || {awid, awaddr} != held_aw))
        fail("AW request withdrawn or changed before AWREADY");
      if (w_pending && (!wvalid || wdata != held_w))
        fail("W beat withdrawn or changed before WREADY");
    end

    // read address
    if (arvalid && arready) begin
      read_t r;
      if (araddr[4:0] != 0)
        fail($sformatf("ARADDR %h is not line aligned", araddr));
      if (read_in_flight[arid])
        fail($sformatf("ARID %0d reused while its read is in flight", arid));
      read_in_flight[arid] = 1;
      r.id = arid;
      r.line = araddr[31:5];
      r.data = model.memory_read(araddr[31:5]);
      r.due = read_due();
      if (open_writes.exists(araddr[31:5]))
        fail($sformatf("memory read of line %h while its write-back is open", araddr[31:5]));
      reads.push_back(r);
      reads_accepted++;
      note($sformatf("AR id %0d line %h", arid, araddr[31:5]));
      read_lines.push_back(araddr[31:5]);
    end

    // read data
    if (rvalid && rready) begin
      note($sformatf("R id %0d taken", rid));
      read_in_flight[rid] = 0;
      r_busy = 0;
    end

    // write address and data
    if (awvalid && awready) begin
      address_t a;
      if (awaddr[4:0] != 0)
        fail($sformatf("AWADDR %h is not line aligned", awaddr));
      if (write_in_flight[awid])
        fail($sformatf("AWID %0d reused before its write response", awid));
      write_in_flight[awid] = 1;
      a.id = awid;
      a.line = awaddr[31:5];
      addresses.push_back(a);
      if (open_writes.exists(a.line))
        open_writes[a.line]++;
      else
        open_writes[a.line] = 1;
      writes_accepted++;
      note($sformatf("AW id %0d line %h", awid, awaddr[31:5]));
    end
    if (wvalid && wready) begin
      beats.push_back(wdata);
      write_beats++;
      if (write_beats > writes_accepted + VICTIM_BUFFERS)
        fail("more W beats than write addresses can account for");
    end
    while (addresses.size() > 0 && beats.size() > 0) begin
      address_t a;
      response_t b;
      a = addresses.pop_front();
      b.id = a.id;
      b.line = a.line;
      b.data = beats.pop_front();
      b.due = write_due();
      written_lines.push_back(a.line);
      written_data.push_back(b.data);
      responses.push_back(b);
    end

    // write response
    if (bvalid && bready) begin
      note($sformatf("B id %0d line %h", bid, b_line));
      model.memory_write(b_line, b_data);
      if (open_writes.exists(b_line)) begin
        open_writes[b_line]--;
        if (open_writes[b_line] == 0)
          open_writes.delete(b_line);
      end
      write_in_flight[bid] = 0;
      b_busy = 0;
    end

    ar_pending = arvalid && !arready;
    aw_pending = awvalid && !awready;
    w_pending = wvalid && !wready;
    held_ar = {arid, araddr};
    held_aw = {awid, awaddr};
    held_w = wdata;
  endfunction

  // Pick a due response at random, so that reads complete out of order.
  function automatic void choose();
    if (!r_busy && !hold_reads) begin
      int pick;
      int due[$];
      foreach (reads[k])
        if (reads[k].due <= memory_cycle && !held_lines.exists(reads[k].line))
          due.push_back(k);
      if (due.size() > 0 && !rng.chance(stall_percent)) begin
        pick = due[rng.range(0, due.size() - 1)];
        r_busy = 1;
        r_id = reads[pick].id;
        r_data = reads[pick].data;
        r_resp = 2'b00;
        if (read_errors.exists(reads[pick].line) && read_errors[reads[pick].line] > 0) begin
          r_resp = error_response();
          read_errors[reads[pick].line]--;
        end
        reads.delete(pick);
      end
    end

    if (!b_busy && !hold_responses) begin
      int pick;
      int due[$];
      foreach (responses[k])
        if (responses[k].due <= memory_cycle)
          due.push_back(k);
      if (due.size() > 0 && !rng.chance(stall_percent)) begin
        pick = due[rng.range(0, due.size() - 1)];
        b_busy = 1;
        b_id = responses[pick].id;
        b_line = responses[pick].line;
        b_data = responses[pick].data;
        b_resp = write_errors > 0 ? error_response() : 2'b00;
        if (write_errors > 0)
          write_errors--;
        responses.delete(pick);
      end
    end
  endfunction

endmodule

// Tapaculo-L2C reference model

package l2c_ref_pkg;

  // link and latency figures
  localparam int REQUEST_CREDITS = 8;
  localparam int WRITE_CREDITS = 2;
  localparam int INITIAL_CREDIT_CYCLES = 4;
  localparam int INITIAL_CREDIT_LIMIT = 100;
  localparam int SWEEP_CYCLES = 64;
  localparam int CREDIT_DELAY = 2;
  localparam int READ_HIT_LATENCY_256 = 9;
  localparam int LATENCY_LIMIT = 11;
  localparam int FETCH_ENTRIES = 8;
  localparam int VICTIM_BUFFERS = 4;

  // reset lengths
  localparam real RESET_MIN_NS = 100.0;

  // register map
  localparam logic [11:0] REG_WAY_ENABLE = 12'h000;
  localparam logic [11:0] REG_ECC_STATUS = 12'h004;
  localparam logic [11:0] REG_ECC_ADDR = 12'h008;
  localparam logic [11:0] REG_ECC_INJECT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [31:0] WAY_ENABLE_RESET = 32'h0000_FFFF;
  localparam logic [31:0] WAY_ENABLE_MASK = 32'h0000_FFFF;
  localparam logic [31:0] ECC_INJECT_MASK = 32'h0000_0007;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int APB_ACCESS_CYCLES = 16;

  // data marks, so that every line value names its origin
  localparam logic [7:0] WRITE_MARK = 8'h5A;
  localparam logic [7:0] MEMORY_MARK = 8'hC3;

  // what an APB access must return
  localparam int APB_ANY = 0;
  localparam int APB_OK = 1;
  localparam int APB_VALUE = 2;
  localparam int APB_SLAVE_ERROR = 3;

  int errors = 0;
  int error_limit = 20;
  longint now = 0;
  bit trace = 0;
  int reset_count = 0;

  function automatic void note(string message);
    if (trace)
      $display("TRACE %0d: %s", now, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", now, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // memory content of a line that was never written back
  function automatic logic [255:0] memory_initial(logic [26:0] line, logic [31:0] salt);
    logic [255:0] data;
    for (int k = 0; k < 7; k++)
      data[32*k +: 32] = mix32({5'(k), line} ^ salt);
    data[255:224] = {MEMORY_MARK, 24'(mix32({5'd7, line} ^ salt))};
    return data;
  endfunction

  // line addresses
  function automatic logic [26:0] make_line(int tag, int set, int pair);
    return {20'(tag), 6'(set), 1'(pair)};
  endfunction

  function automatic int own_bank(int cluster, logic [26:0] line);
    return 2 * cluster + int'(line[0]);
  endfunction

  class l2c_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One request on a cluster link. The bench makes it when it queues the stimulus, and
  // the model fills in the rest as the request is sent, issued and answered.
  class l2c_request;
    int uid = -1;
    int epoch = 0;
    int cluster = 0;
    bit write = 0;
    logic [26:0] line = 0;
    int pair = 0;
    longint at = 0;
    bit fence = 0;
    logic [11:0] id = 0;
    bit chosen = 0;
    logic [255:0] data = 0;
    bit sent = 0;
    longint sent_at = 0;
    bit issued = 0;
    longint issue = 0;
    bit returned = 0;
    longint returned_at = 0;
    logic [255:0] read_data = 0;
    bit read_error = 0;
    bit expect_error = 0;
    bit from_write = 0;
    int source_uid = -1;

    function int latency();
      return int'(returned_at - sent_at);
    endfunction
  endclass

  class l2c_apb_access;
    bit write = 0;
    logic [11:0] address = 0;
    logic [31:0] data = 0;
    int expect_kind = APB_ANY;
    logic [31:0] expected = 0;
    logic [31:0] mask = 32'hFFFF_FFFF;
    bit may_abort = 0;
    longint start_after = 0;
    bit started = 0;
    realtime start_time = 0;
    longint start_cycle = 0;
    int start_resets = 0;
    int pclk_cycles = 0;
    bit done = 0;
    bit aborted = 0;
    logic [31:0] read_data = 0;
    bit error = 0;
    longint end_cycle = 0;
  endclass

  class l2c_ref;
    l2c_random rng;
    logic [31:0] salt;
    int epoch = 0;

    // every request sent, indexed by uid
    l2c_request requests[$];

    // sent requests whose credit has not returned, for each cluster and pair
    l2c_request awaiting[2][2][$];

    // writes of this epoch in issue order, for each line
    l2c_request line_writes[logic [26:0]][$];

    logic [255:0] memory[logic [26:0]];
    logic [255:0] base[logic [26:0]];
    bit poisoned[logic [26:0]];
    bit error_expected[logic [26:0]];
    l2c_request read_by_id[2][int];
    longint last_issue[2][2];
    int writes_sent[2];
    int write_credits_returned[2];

    // statistics
    int reads_checked = 0;
    int reads_from_writes = 0;

    function new(logic [63:0] seed);
      rng = new(seed ^ 64'h5EED_0000_0000_0001);
      salt = mix32(32'(seed) ^ 32'hA5A5_1234);
      start_epoch();
    endfunction

    function void start_epoch();
      line_writes.delete();
      poisoned.delete();
      error_expected.delete();
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < 2; p++) begin
          awaiting[c][p].delete();
          last_issue[c][p] = -10;
        end
        read_by_id[c].delete();
        writes_sent[c] = 0;
        write_credits_returned[c] = 0;
      end
    endfunction

    function logic [255:0] base_value(logic [26:0] line);
      if (base.exists(line))
        return base[line];
      return memory_initial(line, salt);
    endfunction

    function logic [255:0] memory_read(logic [26:0] line);
      if (memory.exists(line))
        return memory[line];
      return memory_initial(line, salt);
    endfunction

    // Take a write-back, which must carry a value that a write of this epoch gave the line.
    function void memory_write(logic [26:0] line, logic [255:0] data);
      bit known;
      known = data == base_value(line) || poisoned.exists(line);
      if (line_writes.exists(line))
        for (int k = 0; k < line_writes[line].size(); k++)
          if (line_writes[line][k].data == data)
            known = 1;
      if (!known)
        fail($sformatf("write-back of line %h carries data that no write gave it (%h...)", line,
                       data[255:192]));
      memory[line] = data;
    endfunction

    function void poison(logic [26:0] line);
      poisoned[line] = 1;
    endfunction

    function void cure(logic [26:0] line);
      poisoned.delete(line);
    endfunction

    function void expect_read_error(logic [26:0] line, bit on);
      if (on)
        error_expected[line] = 1;
      else
        error_expected.delete(line);
    endfunction

    function logic [255:0] write_value(int uid, int cluster, logic [26:0] line);
      logic [255:0] data;
      for (int k = 1; k < 7; k++)
        data[32*k +: 32] = rng.next();
      data[31:0] = {5'(cluster), line};
      data[255:224] = {WRITE_MARK, 24'(uid)};
      return data;
    endfunction

    // Record a request in the cycle in which it is on the link.
    function void sent(l2c_request r, longint cycle);
      r.uid = requests.size();
      r.epoch = epoch;
      r.pair = int'(r.line[0]);
      r.sent = 1;
      r.sent_at = cycle;
      if (r.write) begin
        if (!r.chosen)
          r.data = write_value(r.uid, r.cluster, r.line);
        writes_sent[r.cluster]++;
      end else begin
        if (read_by_id[r.cluster].exists(int'(r.id)))
          fail($sformatf("bench reused read id %h of cluster %0d", r.id, r.cluster));
        read_by_id[r.cluster][int'(r.id)] = r;
      end
      awaiting[r.cluster][r.pair].push_back(r);
      requests.push_back(r);
      if (r.write)
        note($sformatf("c%0d sends write %0d line %h", r.cluster, r.uid, r.line));
      else
        note($sformatf("c%0d sends read %0d line %h id %h", r.cluster, r.uid, r.line, r.id));
    endfunction

    // A credit on bit p belongs to the oldest request of that cluster and pair without one.
    function void credit(int cluster, int p, longint cycle);
      l2c_request r;
      if (awaiting[cluster][p].size() == 0) begin
        fail($sformatf("cluster %0d credit of pair %0d with no request of that pair outstanding",
                       cluster, p));
        return;
      end
      r = awaiting[cluster][p].pop_front();
      r.issued = 1;
      r.issue = cycle - longint'(CREDIT_DELAY);
      note($sformatf("c%0d credit p%0d: request %0d issued in %0d", cluster, p, r.uid, r.issue));
      if (r.issue <= r.sent_at)
        fail($sformatf("cluster %0d request %0d (line %h, sent in %0d) credited in %0d, before its issue could be",
                       cluster, r.uid, r.line, r.sent_at, cycle));
      if (last_issue[1 - cluster][p] == r.issue)
        fail($sformatf("two requests of pair %0d issued in cycle %0d", p, r.issue));
      last_issue[cluster][p] = r.issue;
      if (r.write)
        line_writes[r.line].push_back(r);
    endfunction

    function void write_credit(int cluster);
      write_credits_returned[cluster]++;
      if (write_credits_returned[cluster] > writes_sent[cluster])
        fail($sformatf("cluster %0d write-line credit %0d for %0d writes", cluster,
                       write_credits_returned[cluster], writes_sent[cluster]));
    endfunction

    function int unissued(int cluster);
      return awaiting[cluster][0].size() + awaiting[cluster][1].size();
    endfunction

    // The last write issued before the read, or null for memory content.
    function l2c_request source_of(l2c_request r);
      if (!line_writes.exists(r.line))
        return null;
      for (int k = line_writes[r.line].size() - 1; k >= 0; k--)
        if (line_writes[r.line][k].issue < r.issue)
          return line_writes[r.line][k];
      return null;
    endfunction

    function void read_return(int cluster, logic [11:0] id, logic [255:0] data, bit error, longint cycle);
      l2c_request r;
      l2c_request w;
      logic [255:0] expected;
      if (!read_by_id[cluster].exists(int'(id))) begin
        fail($sformatf("cluster %0d read data for id %h that has no read outstanding", cluster, id));
        return;
      end
      r = read_by_id[cluster][int'(id)];
      read_by_id[cluster].delete(int'(id));
      note($sformatf("c%0d read %0d returns, err %0d, %0d cycles", cluster, r.uid, error, cycle - r.sent_at));
      r.returned = 1;
      r.returned_at = cycle;
      r.read_data = data;
      r.read_error = error;
      reads_checked++;
      if (!r.issued) begin
        fail($sformatf("cluster %0d read id %h line %h returned before its credit", cluster, id, r.line));
        return;
      end
      r.expect_error = r.expect_error || error_expected.exists(r.line) || poisoned.exists(r.line);
      if (r.read_error || r.expect_error) begin
        if (r.read_error != r.expect_error)
          fail($sformatf("cluster %0d read id %h line %h: rd_err %0d, expected %0d", cluster, id,
                         r.line, r.read_error, r.expect_error));
        return;
      end
      w = source_of(r);
      expected = base_value(r.line);
      if (w != null) begin
        expected = w.data;
        r.from_write = 1;
        r.source_uid = w.uid;
        reads_from_writes++;
      end
      if (data != expected)
        fail($sformatf("cluster %0d read id %h line %h (issued %0d) returned %s, expected %s",
                       cluster, id, r.line, r.issue, describe(r.line, data),
                       expected_text(w)));
    endfunction

    function string expected_text(l2c_request w);
      if (w == null)
        return "memory content";
      return $sformatf("write %0d of cluster %0d (issued %0d)", w.uid, w.cluster, w.issue);
    endfunction

    // Name the origin of a line value for a message.
    function string describe(logic [26:0] line, logic [255:0] data);
      int uid;
      if (data == base_value(line))
        return "memory content";
      if (data[255:248] == WRITE_MARK) begin
        uid = int'(data[247:224]);
        if (uid < requests.size() && requests[uid].data == data)
          return $sformatf("write %0d of cluster %0d line %h (issued %0d)", uid, requests[uid].cluster,
                           requests[uid].line, requests[uid].issued ? requests[uid].issue : -1);
      end
      return $sformatf("unknown data %h...", data[255:192]);
    endfunction

    function int reads_outstanding();
      return read_by_id[0].size() + read_by_id[1].size();
    endfunction

    function int writes_in_buffers(int cluster);
      return writes_sent[cluster] - write_credits_returned[cluster];
    endfunction

    // rst_core_n empties the cache, so memory's content becomes the new image.
    function void core_reset();
      epoch++;
      base = memory;
      start_epoch();
    endfunction
  endclass

  // ECC_STATUS flag of each event class
  localparam int ECC_FLAG_CORRECTED = 0;
  localparam int ECC_FLAG_UNCORRECTABLE = 1;
  localparam int ECC_FLAG_TAG_PARITY = 2;

  class l2c_ecc_event;
    int flag;
    int bank;
    logic [26:0] line;
    longint at;

    function new(int flag, int bank, logic [26:0] line, longint at = 0);
      this.flag = flag;
      this.bank = bank;
      this.line = line;
      this.at = at;
    endfunction
  endclass

  // ECC_STATUS and ECC_ADDR. The log keeps the first event of the most serious class
  // seen since the flags were cleared, and a corrected error is the least serious.
  class l2c_ecc_log;
    logic [2:0] flags;
    int count;
    int bank;
    logic [26:0] line;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      flags = 0;
      count = 0;
      bank = 0;
      line = 0;
    endfunction

    function int rank(int flag);
      case (flag)
        ECC_FLAG_UNCORRECTABLE: return 2;
        ECC_FLAG_TAG_PARITY: return 1;
        default: return 0;
      endcase
    endfunction

    function int held_rank();
      if (flags[ECC_FLAG_UNCORRECTABLE])
        return 2;
      if (flags[ECC_FLAG_TAG_PARITY])
        return 1;
      return -1;
    endfunction

    // One clk_core cycle. The clear acts first, then the class held is read from the
    // flags, and the most serious event of the lowest bank may load the log.
    function void cycle(logic [2:0] clear, l2c_ecc_event events[$]);
      l2c_ecc_event chosen;
      flags = flags & ~clear;
      if (clear[ECC_FLAG_CORRECTED])
        count = 0;
      chosen = null;
      foreach (events[k])
        if (chosen == null || rank(events[k].flag) > rank(chosen.flag)
            || (rank(events[k].flag) == rank(chosen.flag) && events[k].bank < chosen.bank))
          chosen = events[k];
      if (chosen != null && rank(chosen.flag) > held_rank()) begin
        bank = chosen.bank;
        line = chosen.line;
      end
      foreach (events[k]) begin
        flags[events[k].flag] = 1'b1;
        if (events[k].flag == ECC_FLAG_CORRECTED && count < 32'hFFFF)
          count++;
      end
    endfunction

    function void clear(logic [2:0] mask);
      l2c_ecc_event none[$];
      cycle(mask, none);
    endfunction

    function void event_in(int flag, int bank, logic [26:0] line);
      l2c_ecc_event single;
      l2c_ecc_event events[$];
      single = new(flag, bank, line);
      events.push_back(single);
      cycle(3'b000, events);
    endfunction

    // Take events in the order of their cycles, those of one cycle together.
    function void report(l2c_ecc_event events[$]);
      l2c_ecc_event together[$];
      l2c_ecc_event later[$];
      longint first;
      while (events.size() > 0) begin
        first = events[0].at;
        foreach (events[k])
          if (events[k].at < first)
            first = events[k].at;
        together.delete();
        later.delete();
        foreach (events[k])
          if (events[k].at == first)
            together.push_back(events[k]);
          else
            later.push_back(events[k]);
        cycle(3'b000, together);
        events = later;
      end
    endfunction

    function logic [31:0] status();
      return {16'(count), 10'd0, 2'(bank), 1'b0, flags};
    endfunction

    function logic [31:0] address();
      return {5'd0, line};
    endfunction
  endclass

  class l2c_regs;
    logic [31:0] way_enable;
    logic [31:0] ecc_inject;
    int write_errors;
    l2c_ecc_log ecc;

    function new();
      ecc = new();
      core_reset();
    endfunction

    function void core_reset();
      way_enable = WAY_ENABLE_RESET;
      ecc_inject = 0;
      write_errors = 0;
      ecc.core_reset();
    endfunction

    function void written(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_WAY_ENABLE: way_enable = data & WAY_ENABLE_MASK;
        REG_ECC_INJECT: ecc_inject = data & ECC_INJECT_MASK;
        default: ;
      endcase
    endfunction

    // count a write response with an error, saturating
    function void write_error();
      if (write_errors < 255)
        write_errors++;
    endfunction

    // give the data of a read without PSLVERR, 0 outside the map
    function logic [31:0] value(logic [11:0] address);
      case ({address[11:2], 2'b00})
        REG_WAY_ENABLE: return way_enable;
        REG_ECC_STATUS: return ecc.status();
        REG_ECC_ADDR: return ecc.address();
        REG_ECC_INJECT: return ecc_inject;
        REG_STATUS: return {16'd0, 8'(write_errors), 7'd0, 1'b1};
        default: return 0;
      endcase
    endfunction
  endclass

  // the bench's shared model
  l2c_ref model;
  l2c_regs regs;

endpackage

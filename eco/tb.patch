--- a/tb/l2c_tb.sv
+++ b/tb/l2c_tb.sv
@@ -508,6 +508,39 @@
     reg_check(REG_ECC_ADDR, {5'b0, line});
   endfunction
 
+  function void check_ecc_model();
+    reg_check(REG_ECC_STATUS, regs.ecc.status());
+    reg_check(REG_ECC_ADDR, regs.ecc.address());
+  endfunction
+
+  function void ecc_clear(logic [2:0] mask);
+    reg_write(REG_ECC_STATUS, {29'd0, mask});
+    regs.ecc.clear(mask);
+  endfunction
+
+  // events that reads in flight will report, each in the cycle set by its read's issue
+  l2c_ecc_event ecc_expected[$];
+  l2c_request ecc_expected_reads[$];
+
+  function void expect_ecc(l2c_request r, int flag, int bank, logic [26:0] line);
+    l2c_ecc_event expected;
+    expected = new(flag, bank, line);
+    ecc_expected.push_back(expected);
+    ecc_expected_reads.push_back(r);
+  endfunction
+
+  function void log_ecc_events();
+    foreach (ecc_expected[k]) begin
+      if (!ecc_expected_reads[k].issued)
+        fail($sformatf("read of %h by cluster %0d, which makes an ECC event, was not issued",
+                       ecc_expected_reads[k].line, ecc_expected_reads[k].cluster));
+      ecc_expected[k].at = ecc_expected_reads[k].issue;
+    end
+    regs.ecc.report(ecc_expected);
+    ecc_expected.delete();
+    ecc_expected_reads.delete();
+  endfunction
+
   function void memory_normal();
     u_memory.stall_percent = 0;
     u_memory.read_latency_min = 8;
@@ -2172,14 +2205,13 @@
     l2c_request r[2];
     int round;
     int bank[2];
-    int logged;
     longint t;
     round = step / 5;
     if (round == 2)
       return 0;
     case (step % 5)
       0: begin
-        reg_write(REG_ECC_STATUS, 32'h7);
+        ecc_clear(3'b111);
         reg_write(REG_ECC_INJECT, 32'h1);
       end
       1: for (int c = 0; c < 2; c++) begin
@@ -2189,23 +2221,480 @@
       end
       2: begin
         reg_write(REG_ECC_INJECT, 32'h0);
-        reg_write(REG_ECC_STATUS, 32'h7);
+        ecc_clear(3'b111);
       end
       3: begin
         t = soon();
-        for (int c = 0; c < 2; c++)
+        for (int c = 0; c < 2; c++) begin
           r[c] = probe(c, line[c], t);
+          expect_ecc(r[c], ECC_FLAG_CORRECTED, bank[c], line[c]);
+        end
+      end
+      4: begin
+        log_ecc_events();
+        check_ecc_model();
+      end
+    endcase
+    return 1;
+  endfunction
+
+  // ------------------------------------------------------------------
+  // ECC log classes
+
+  // Each bank gets lines that make one kind of event when their own cluster reads them.
+  // A tag parity line is a clean line beside an entry filled with bad parity. A cross line
+  // has a corrected error and sits in the set where the peer bank has its bad entry, so
+  // that its read reports in both banks of the pair in one cycle. A mixed line has a
+  // corrected error and sits beside its own bank's bad entry.
+  localparam int SOURCE_CORRECTED = 0;
+  localparam int SOURCE_UNCORRECTABLE = 1;
+  localparam int SOURCE_PARITY = 2;
+  localparam int SOURCE_CROSS = 3;
+  localparam int SOURCE_MIXED = 4;
+  localparam int SOURCE_STEPS = 10;
+
+  logic [26:0] source_lines[4][5];
+
+  function int source_set(int bank, int kind);
+    case (kind)
+      SOURCE_CORRECTED: return 40;
+      SOURCE_UNCORRECTABLE: return 41;
+      SOURCE_CROSS: return 44 + (bank ^ 2);
+      default: return 44 + bank;
+    endcase
+  endfunction
+
+  function logic [26:0] new_source(int bank, int kind);
+    source_lines[bank][kind] = fresh_line(source_set(bank, kind), bank % 2);
+    return source_lines[bank][kind];
+  endfunction
+
+  // The data lines are written before any bad entry exists, because the snoop of a write
+  // reads the peer bank's set too.
+  function bit ecc_sources(int step);
+    case (step)
+      0: reg_write(REG_ECC_INJECT, 32'h1);
+      1: for (int bank = 0; bank < 4; bank++) begin
+        write(bank / 2, new_source(bank, SOURCE_CORRECTED));
+        write(bank / 2, new_source(bank, SOURCE_CROSS));
+        write(bank / 2, new_source(bank, SOURCE_MIXED));
+      end
+      2: reg_write(REG_ECC_INJECT, 32'h2);
+      3: for (int bank = 0; bank < 4; bank++)
+        write(bank / 2, new_source(bank, SOURCE_UNCORRECTABLE));
+      4: reg_write(REG_ECC_INJECT, 32'h0);
+      5: for (int bank = 0; bank < 4; bank++) begin
+        model.poison(source_lines[bank][SOURCE_UNCORRECTABLE]);
+        read(bank / 2, new_source(bank, SOURCE_PARITY));
+      end
+      6: reg_write(REG_ECC_INJECT, 32'h4);
+      7: for (int bank = 0; bank < 4; bank++)
+        read(bank / 2, fresh_line(source_set(bank, SOURCE_PARITY), bank % 2));
+      8: reg_write(REG_ECC_INJECT, 32'h0);
+      9: check_ecc_model();
+      default: return 0;
+    endcase
+    return 1;
+  endfunction
+
+  function l2c_request read_source(int bank, int kind, longint at = 0);
+    l2c_request r;
+    logic [26:0] line;
+    line = source_lines[bank][kind];
+    r = probe(bank / 2, line, at);
+    case (kind)
+      SOURCE_UNCORRECTABLE: expect_ecc(r, ECC_FLAG_UNCORRECTABLE, bank, line);
+      SOURCE_PARITY: expect_ecc(r, ECC_FLAG_TAG_PARITY, bank, line);
+      SOURCE_CROSS: begin
+        expect_ecc(r, ECC_FLAG_CORRECTED, bank, line);
+        expect_ecc(r, ECC_FLAG_TAG_PARITY, bank ^ 2, line);
+      end
+      default: expect_ecc(r, ECC_FLAG_CORRECTED, bank, line);
+    endcase
+    return r;
+  endfunction
+
+  function void settle_ecc();
+    log_ecc_events();
+    check_ecc_model();
+  endfunction
+
+  function void check_next_cycle(l2c_request first, l2c_request second);
+    if (second.issue != first.issue + 1)
+      fail($sformatf("reads issued in cycles %0d and %0d, not in consecutive cycles", first.issue,
+                     second.issue));
+  endfunction
+
+  // A corrected error in the next cycle and later does not replace an uncorrectable one.
+  // Clearing bit 1 alone leaves bit 0 paired with the uncorrectable line until the next
+  // event loads the log.
+  function bit case_ecc_keep_uncorrectable(int step);
+    l2c_request first;
+    l2c_request second;
+    longint t;
+    if (step < SOURCE_STEPS)
+      return ecc_sources(step);
+    case (step - SOURCE_STEPS)
+      // corrected in the next cycle
+      0: begin
+        t = soon();
+        first = read_source(0, SOURCE_UNCORRECTABLE, t);
+        second = read_source(1, SOURCE_CORRECTED, t + 1);
+      end
+      1: begin
+        check_next_cycle(first, second);
+        settle_ecc();
+      end
+
+      // corrected later, then bit 1 cleared alone
+      2: void'(read_source(2, SOURCE_CORRECTED));
+      3: begin
+        settle_ecc();
+        ecc_clear(3'b010);
+        check_ecc_model();
+      end
+
+      // the next event loads
+      4: void'(read_source(3, SOURCE_CORRECTED));
+      5: settle_ecc();
+      default: return 0;
+    endcase
+    return 1;
+  endfunction
+
+  // A tag parity error is kept against corrected and tag parity errors and replaced by an
+  // uncorrectable one, which then stays after bit 1 alone or bit 0 alone is cleared.
+  function bit case_ecc_keep_tag_parity(int step);
+    l2c_request first;
+    l2c_request second;
+    longint t;
+    if (step < SOURCE_STEPS)
+      return ecc_sources(step);
+    case (step - SOURCE_STEPS)
+      // corrected in the next cycle
+      0: begin
+        t = soon();
+        first = read_source(0, SOURCE_PARITY, t);
+        second = read_source(1, SOURCE_CORRECTED, t + 1);
+      end
+      1: begin
+        check_next_cycle(first, second);
+        settle_ecc();
+      end
+
+      // corrected and tag parity later
+      2: void'(read_source(2, SOURCE_CORRECTED));
+      3: settle_ecc();
+      4: void'(read_source(3, SOURCE_PARITY));
+      5: settle_ecc();
+
+      // uncorrectable after tag parity
+      6: void'(read_source(2, SOURCE_UNCORRECTABLE));
+      7: settle_ecc();
+      8: void'(read_source(0, SOURCE_CORRECTED));
+      9: begin
+        settle_ecc();
+        ecc_clear(3'b010);
+        check_ecc_model();
+      end
+
+      // bit 1 cleared with bit 2 held
+      10: void'(read_source(1, SOURCE_PARITY));
+      11: settle_ecc();
+      12: void'(read_source(1, SOURCE_CORRECTED));
+      13: begin
+        settle_ecc();
+        ecc_clear(3'b001);
+        check_ecc_model();
+      end
+
+      // bit 0 cleared alone
+      14: void'(read_source(3, SOURCE_CORRECTED));
+      15: settle_ecc();
+      16: void'(read_source(3, SOURCE_UNCORRECTABLE));
+      17: begin
+        settle_ecc();
+        ecc_clear(3'b110);
+        check_ecc_model();
+      end
+
+      // serious flags cleared
+      18: void'(read_source(0, SOURCE_CORRECTED));
+      19: settle_ecc();
+      default: return 0;
+    endcase
+    return 1;
+  endfunction
+
+  // Events of two classes in one cycle, the more serious one in the lower bank and in the
+  // higher. Both clusters read in one cycle on different pairs, or one read reports in
+  // both banks of its pair.
+  localparam int CLASS_ROUNDS = 15;
+
+  function void class_round(int round, output int banks[2], output int kinds[2]);
+    int rows[11][4];
+    rows = '{
+      '{0, SOURCE_CORRECTED, 3, SOURCE_UNCORRECTABLE},
+      '{0, SOURCE_UNCORRECTABLE, 3, SOURCE_CORRECTED},
+      '{0, SOURCE_PARITY, 3, SOURCE_UNCORRECTABLE},
+      '{0, SOURCE_UNCORRECTABLE, 3, SOURCE_PARITY},
+      '{0, SOURCE_CORRECTED, 3, SOURCE_PARITY},
+      '{0, SOURCE_PARITY, 3, SOURCE_CORRECTED},
+      '{0, SOURCE_PARITY, 3, SOURCE_PARITY},
+      '{1, SOURCE_CORRECTED, 2, SOURCE_UNCORRECTABLE},
+      '{1, SOURCE_UNCORRECTABLE, 2, SOURCE_PARITY},
+      '{1, SOURCE_PARITY, 2, SOURCE_CORRECTED},
+      '{1, SOURCE_UNCORRECTABLE, 2, SOURCE_UNCORRECTABLE}
+    };
+    if (round < 11) begin
+      banks = '{rows[round][0], rows[round][2]};
+      kinds = '{rows[round][1], rows[round][3]};
+    end else begin
+      banks = '{round - 11, -1};
+      kinds = '{SOURCE_CROSS, -1};
+    end
+  endfunction
+
+  function string source_name(int kind);
+    case (kind)
+      SOURCE_CORRECTED: return "corrected";
+      SOURCE_UNCORRECTABLE: return "uncorrectable";
+      SOURCE_PARITY: return "tag parity";
+      SOURCE_CROSS: return "corrected with the peer's tag parity";
+      default: return "mixed";
+    endcase
+  endfunction
+
+  function bit case_ecc_two_banks_classes(int step);
+    l2c_request r[2];
+    int banks[2];
+    int kinds[2];
+    int round;
+    longint t;
+    if (step < SOURCE_STEPS)
+      return ecc_sources(step);
+    round = (step - SOURCE_STEPS) / 2;
+    if (round == CLASS_ROUNDS)
+      return 0;
+    class_round(round, banks, kinds);
+    case ((step - SOURCE_STEPS) % 2)
+      0: begin
+        t = soon();
+        r[0] = read_source(banks[0], kinds[0], t);
+        if (banks[1] >= 0)
+          r[1] = read_source(banks[1], kinds[1], t);
       end
+      1: begin
+        if (banks[1] >= 0 && r[0].issue != r[1].issue)
+          fail($sformatf("round %0d: reads of banks %0d and %0d issued in cycles %0d and %0d", round,
+                         banks[0], banks[1], r[0].issue, r[1].issue));
+        settle_ecc();
+        if (banks[1] >= 0)
+          $display("  bank %0d %s and bank %0d %s: bank %0d expected", banks[0], source_name(kinds[0]),
+                   banks[1], source_name(kinds[1]), regs.ecc.bank);
+        else
+          $display("  bank %0d %s: bank %0d expected", banks[0], source_name(kinds[0]), regs.ecc.bank);
+        ecc_clear(3'b111);
+      end
+    endcase
+    return 1;
+  endfunction
+
+  // The data error of an op is reported and its tag parity error dropped, and the next op
+  // that reads the faulty entry reports the parity error.
+  function bit case_ecc_parity_same_op(int step);
+    if (step < SOURCE_STEPS)
+      return ecc_sources(step);
+    case (step - SOURCE_STEPS)
+      // corrected and tag parity in one op
+      0: void'(read_source(0, SOURCE_MIXED));
+      1: settle_ecc();
+
+      // the next op on the faulty entry
+      2: void'(read_source(0, SOURCE_PARITY));
+      3: settle_ecc();
+      4: void'(read_source(0, SOURCE_MIXED));
+      5: settle_ecc();
+      default: return 0;
+    endcase
+    return 1;
+  endfunction
+
+  // rst_core_n clears a held uncorrectable event, and the first event after it loads.
+  function bit case_ecc_reset_held(int step);
+    logic [26:0] line;
+    l2c_request r;
+    if (step < SOURCE_STEPS)
+      return ecc_sources(step);
+    case (step - SOURCE_STEPS)
+      // uncorrectable held
+      0: void'(read_source(1, SOURCE_UNCORRECTABLE));
+      1: settle_ecc();
+      2: void'(read_source(0, SOURCE_CORRECTED));
+      3: settle_ecc();
+
+      // rst_core_n
       4: begin
-        logged = bank[0] < bank[1] ? 0 : 1;
-        if (r[0].issue != r[1].issue)
-          logged = r[0].issue > r[1].issue ? 0 : 1;
-        check_ecc_log(0, bank[logged], line[logged], 2);
+        core_reset();
+        wait_reset();
+      end
+      5: settle();
+      6: check_ecc_model();
+
+      // a corrected error after the reset
+      7: reg_write(REG_ECC_INJECT, 32'h1);
+      8: begin
+        line = fresh_line(source_set(0, SOURCE_CORRECTED), 0);
+        write(0, line);
+      end
+      9: reg_write(REG_ECC_INJECT, 32'h0);
+      10: begin
+        r = probe(0, line);
+        expect_ecc(r, ECC_FLAG_CORRECTED, 0, line);
+      end
+      11: settle_ecc();
+      default: return 0;
+    endcase
+    return 1;
+  endfunction
+
+  // A corrected event in bank 3 is stepped one cycle at a time across a write of 7 to
+  // ECC_STATUS, with an event of bank 0 held: uncorrectable in ecc_clear_stepped, tag parity
+  // in ecc_clear_stepped_tag. The count read back shows on which side of the clear the event
+  // fell, 0 before it and 1 in its cycle or after it. With tag parity held, bit 1 is clear,
+  // so the write drops the held class to none in its own cycle and the corrected event loads
+  // the log from that cycle on.
+  // The APB driver starts an access only on a pclk edge, so the clear is planned for a
+  // predicted edge and every offset is measured from the access's actual start.
+  localparam int CLEAR_FIRST = -10;
+  localparam int CLEAR_ROUNDS = 20;
+
+  longint pclk_edge_cycle = 0;
+  int clear_markers[int];
+
+  always @(posedge pclk)
+    pclk_edge_cycle = cycle;
+
+  function longint apb_start_cycle(longint after);
+    longint start;
+    start = pclk_edge_cycle;
+    while (start < after)
+      start += longint'(pclk_ns / period_ns);
+    return start;
+  endfunction
+
+  function void judge_clear_markers();
+    int last_before;
+    int first_after;
+    bit ordered;
+    last_before = -1000;
+    first_after = 1000;
+    ordered = 1;
+    foreach (clear_markers[offset])
+      if (clear_markers[offset] == 0) begin
+        last_before = offset;
+        if (first_after < offset)
+          ordered = 0;
+      end else if (first_after == 1000) begin
+        first_after = offset;
+      end
+    if (!ordered)
+      fail("events before and after the clear interleave over the offsets");
+    else if (last_before == -1000 || first_after == 1000)
+      fail($sformatf("the offsets never crossed the clear (%0d to %0d)", CLEAR_FIRST,
+                     CLEAR_FIRST + CLEAR_ROUNDS - 1));
+    else if (first_after != last_before + 1)
+      fail($sformatf("no round put the event next to the clear: offsets %0d and %0d", last_before,
+                     first_after));
+    else
+      $display("  the event at offset %0d from the clear's setup phase meets the clear in its cycle",
+               first_after);
+  endfunction
+
+  function bit clear_stepped(int held, int step);
+    l2c_apb_access clear;
+    l2c_apb_access status;
+    l2c_apb_access address;
+    l2c_request r;
+    longint start;
+    int round;
+    int offset;
+    int marker;
+    int flag;
+    if (step < SOURCE_STEPS) begin
+      clear_markers.delete();
+      return ecc_sources(step);
+    end
+
+    // flags cleared before the first round
+    if (step == SOURCE_STEPS) begin
+      ecc_clear(3'b111);
+      return 1;
+    end
+
+    round = (step - SOURCE_STEPS - 1) / 5;
+    if (round == CLEAR_ROUNDS) begin
+      judge_clear_markers();
+      return 0;
+    end
+    case ((step - SOURCE_STEPS - 1) % 5)
+      // held event
+      0: void'(read_source(0, held));
+      1: begin
+        settle_ecc();
+        flag = held == SOURCE_PARITY ? ECC_FLAG_TAG_PARITY : ECC_FLAG_UNCORRECTABLE;
+        if (regs.ecc.flags != 3'b001 << flag || regs.ecc.line != source_lines[0][held])
+          fail($sformatf("round %0d: flags %b and line %h held, not the %s event of bank 0 alone", round,
+                         regs.ecc.flags, regs.ecc.line, source_name(held)));
+      end
+
+      // clear and corrected event
+      2: begin
+        start = apb_start_cycle(soon(24));
+        clear = apb(1, REG_ECC_STATUS, 32'h7, APB_OK);
+        clear.start_after = start;
+        r = probe(1, source_lines[3][SOURCE_CORRECTED], start + longint'(CLEAR_FIRST + round));
+      end
+      3: begin
+        status = apb(0, REG_ECC_STATUS, 0, APB_OK);
+        address = apb(0, REG_ECC_ADDR, 0, APB_OK);
+      end
+
+      // side of the clear
+      4: begin
+        offset = int'(r.issue - clear.start_cycle);
+        marker = int'(status.read_data[31:16]);
+        if (marker == 0) begin
+          regs.ecc.event_in(ECC_FLAG_CORRECTED, 3, r.line);
+          regs.ecc.clear(3'b111);
+        end else begin
+          regs.ecc.clear(3'b111);
+          regs.ecc.event_in(ECC_FLAG_CORRECTED, 3, r.line);
+        end
+        if (marker > 1)
+          fail($sformatf("offset %0d: count %0d after one corrected event", offset, marker));
+        if (status.read_data != regs.ecc.status() || address.read_data != regs.ecc.address())
+          fail($sformatf("offset %0d: ECC_STATUS %h and ECC_ADDR %h, expected %h and %h", offset,
+                         status.read_data, address.read_data, regs.ecc.status(), regs.ecc.address()));
+        if (clear_markers.exists(offset) && clear_markers[offset] != marker)
+          fail($sformatf("offset %0d gave counts %0d and %0d", offset, clear_markers[offset], marker));
+        clear_markers[offset] = marker;
+        $display("  offset %0d (clear started in %0d, planned %0d): count %0d, log of bank %0d", offset,
+                 clear.start_cycle, clear.start_after, marker, status.read_data[5:4]);
+        ecc_clear(3'b111);
       end
     endcase
     return 1;
   endfunction
 
+  function bit case_ecc_clear_stepped(int step);
+    return clear_stepped(SOURCE_UNCORRECTABLE, step);
+  endfunction
+
+  function bit case_ecc_clear_stepped_tag(int step);
+    return clear_stepped(SOURCE_PARITY, step);
+  endfunction
+
   // Every write-back with an error response counts, and the count stops at 255.
   function bit case_write_error_count(int step);
     case (step)
@@ -2830,6 +3319,13 @@
       "ecc_log_clear": return case_ecc_log_clear(step);
       "memory_error": return case_memory_error(step);
       "ecc_two_banks": return case_ecc_two_banks(step);
+      "ecc_keep_uncorrectable": return case_ecc_keep_uncorrectable(step);
+      "ecc_keep_tag_parity": return case_ecc_keep_tag_parity(step);
+      "ecc_two_banks_classes": return case_ecc_two_banks_classes(step);
+      "ecc_parity_same_op": return case_ecc_parity_same_op(step);
+      "ecc_reset_held": return case_ecc_reset_held(step);
+      "ecc_clear_stepped": return case_ecc_clear_stepped(step);
+      "ecc_clear_stepped_tag": return case_ecc_clear_stepped_tag(step);
       "write_error_count": return case_write_error_count(step);
       "register_map": return case_register_map(step);
       "way_enable_change": return case_way_enable_change(step);
@@ -2859,7 +3355,9 @@
       "buffers": names = '{"fetch_full_peer_e", "eight_writes_head_held", "write_miss_dirty_victim",
                            "plru_victim", "plru_every_set", "victim_in_outbound"};
       "ecc": names = '{"ecc_patterns", "ecc_inject", "ecc_intervention_entries", "ecc_two_banks",
-                       "ecc_log_clear", "memory_error", "write_error_count"};
+                       "ecc_log_clear", "memory_error", "write_error_count", "ecc_keep_uncorrectable",
+                       "ecc_keep_tag_parity", "ecc_two_banks_classes", "ecc_parity_same_op",
+                       "ecc_reset_held", "ecc_clear_stepped", "ecc_clear_stepped_tag"};
       "regs": names = '{"register_map", "way_enable_change", "way_enable_traffic", "pslverr_in_reset"};
       "reset_core": names = '{"reset_lengths", "core_reset_axi", "core_reset_mid_traffic"};
       "reset_apb": names = '{"apb_reset_phase", "apb_reset_mid_traffic"};
--- a/model/l2c_ref_pkg.sv
+++ b/model/l2c_ref_pkg.sv
@@ -407,17 +407,141 @@
     endfunction
   endclass
 
+  // ECC_STATUS flag of each event class
+  localparam int ECC_FLAG_CORRECTED = 0;
+  localparam int ECC_FLAG_UNCORRECTABLE = 1;
+  localparam int ECC_FLAG_TAG_PARITY = 2;
+
+  class l2c_ecc_event;
+    int flag;
+    int bank;
+    logic [26:0] line;
+    longint at;
+
+    function new(int flag, int bank, logic [26:0] line, longint at = 0);
+      this.flag = flag;
+      this.bank = bank;
+      this.line = line;
+      this.at = at;
+    endfunction
+  endclass
+
+  // ECC_STATUS and ECC_ADDR. The log keeps the first event of the most serious class
+  // seen since the flags were cleared, and a corrected error is the least serious.
+  class l2c_ecc_log;
+    logic [2:0] flags;
+    int count;
+    int bank;
+    logic [26:0] line;
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      flags = 0;
+      count = 0;
+      bank = 0;
+      line = 0;
+    endfunction
+
+    function int rank(int flag);
+      case (flag)
+        ECC_FLAG_UNCORRECTABLE: return 2;
+        ECC_FLAG_TAG_PARITY: return 1;
+        default: return 0;
+      endcase
+    endfunction
+
+    function int held_rank();
+      if (flags[ECC_FLAG_UNCORRECTABLE])
+        return 2;
+      if (flags[ECC_FLAG_TAG_PARITY])
+        return 1;
+      return -1;
+    endfunction
+
+    // One clk_core cycle. The clear acts first, then the class held is read from the
+    // flags, and the most serious event of the lowest bank may load the log.
+    function void cycle(logic [2:0] clear, l2c_ecc_event events[$]);
+      l2c_ecc_event chosen;
+      flags = flags & ~clear;
+      if (clear[ECC_FLAG_CORRECTED])
+        count = 0;
+      chosen = null;
+      foreach (events[k])
+        if (chosen == null || rank(events[k].flag) > rank(chosen.flag)
+            || (rank(events[k].flag) == rank(chosen.flag) && events[k].bank < chosen.bank))
+          chosen = events[k];
+      if (chosen != null && rank(chosen.flag) > held_rank()) begin
+        bank = chosen.bank;
+        line = chosen.line;
+      end
+      foreach (events[k]) begin
+        flags[events[k].flag] = 1'b1;
+        if (events[k].flag == ECC_FLAG_CORRECTED && count < 32'hFFFF)
+          count++;
+      end
+    endfunction
+
+    function void clear(logic [2:0] mask);
+      l2c_ecc_event none[$];
+      cycle(mask, none);
+    endfunction
+
+    function void event_in(int flag, int bank, logic [26:0] line);
+      l2c_ecc_event single;
+      l2c_ecc_event events[$];
+      single = new(flag, bank, line);
+      events.push_back(single);
+      cycle(3'b000, events);
+    endfunction
+
+    // Take events in the order of their cycles, those of one cycle together.
+    function void report(l2c_ecc_event events[$]);
+      l2c_ecc_event together[$];
+      l2c_ecc_event later[$];
+      longint first;
+      while (events.size() > 0) begin
+        first = events[0].at;
+        foreach (events[k])
+          if (events[k].at < first)
+            first = events[k].at;
+        together.delete();
+        later.delete();
+        foreach (events[k])
+          if (events[k].at == first)
+            together.push_back(events[k]);
+          else
+            later.push_back(events[k]);
+        cycle(3'b000, together);
+        events = later;
+      end
+    endfunction
+
+    function logic [31:0] status();
+      return {16'(count), 10'd0, 2'(bank), 1'b0, flags};
+    endfunction
+
+    function logic [31:0] address();
+      return {5'd0, line};
+    endfunction
+  endclass
+
   class l2c_regs;
     logic [31:0] way_enable;
     logic [31:0] ecc_inject;
+    l2c_ecc_log ecc;
 
     function new();
+      ecc = new();
       core_reset();
     endfunction
 
     function void core_reset();
       way_enable = WAY_ENABLE_RESET;
       ecc_inject = 0;
+      ecc.core_reset();
     endfunction
 
     function void written(logic [11:0] address, logic [31:0] data);

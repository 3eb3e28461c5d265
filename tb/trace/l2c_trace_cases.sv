// Trace-only cases

module l2c_trace_cases;
  import l2c_ref_pkg::*;

  function bit owns(string name);
    return name.substr(0, 5) == "trace_";
  endfunction

  function bit run_case(string name, int step);
    case (name)
      "trace_outbound_full": return case_outbound_full(step);
      "trace_reset_traffic": return case_reset_traffic(step);
      "trace_port_congestion": return case_port_congestion(step);
      "trace_copy_wrap": return case_copy_wrap(step);
      default: fail($sformatf("unknown trace case %s", name));
    endcase
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // full outbound queues

  // Bank 2 and bank 3, cluster 1's own banks, keep one way. Victims that wait for a victim
  // buffer hold the outbound head while own hits queue behind them. Each round first sends a
  // different number of lines through the queue, so that the waiting lines start at a
  // different entry.
  localparam int OUTBOUND_ROUNDS = 32;

  logic [26:0] outbound_hits[12];

  function bit case_outbound_full(int step);
    int round;
    int bank;
    int pair;
    round = step / 6;
    bank = 2 + round % 2;
    pair = bank % 2;
    if (round == OUTBOUND_ROUNDS)
      return 0;
    case (step % 6)
      0: begin
        if (round > 0)
          l2c_tb.restart();
      end
      1: begin
        l2c_tb.set_ways(bank, 4'b0001);
        for (int k = 0; k < 12; k++) begin
          outbound_hits[k] = l2c_tb.fresh_line(10 + k, pair);
          l2c_tb.write(1, outbound_hits[k]);
        end
        for (int k = 0; k < 8; k++)
          l2c_tb.write(1, l2c_tb.fresh_line(30 + k, pair));
      end
      2: for (int k = 0; k < round / 2; k++)
        l2c_tb.read(1, outbound_hits[k % 12]);
      3: begin
        l2c_tb.u_memory.hold_responses = 1;
        for (int k = 0; k < 8; k++)
          l2c_tb.write(1, l2c_tb.fresh_line(30 + k, pair));
        for (int k = 0; k < 24; k++)
          l2c_tb.read(1, outbound_hits[k % 12]);
        l2c_tb.pause(300);
      end
      4: begin
        l2c_tb.u_memory.hold_responses = 0;
        l2c_tb.drain();
      end
      5: for (int k = 0; k < 12; k++)
        l2c_tb.read(0, outbound_hits[k]);
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // one cluster port over its rate

  // Cluster 1 streams hits in both own banks, with misses and interventions mixed in that
  // bring lines through the crossbar centre. Each round first shifts the queue pointers by a
  // different number of lines.
  localparam int CONGESTION_ROUNDS = 16;

  logic [26:0] congestion_hits[2][8];
  logic [26:0] congestion_owned[16];

  function bit case_port_congestion(int step);
    int round;
    round = step / 4;
    if (round == CONGESTION_ROUNDS)
      return 0;
    case (step % 4)
      0: begin
        if (round > 0)
          l2c_tb.restart();
      end
      1: begin
        for (int p = 0; p < 2; p++)
          for (int k = 0; k < 8; k++) begin
            congestion_hits[p][k] = l2c_tb.fresh_line(10 + k, p);
            l2c_tb.read(1, congestion_hits[p][k]);
          end
        for (int k = 0; k < 16; k++) begin
          congestion_owned[k] = l2c_tb.fresh_line(20 + k, k % 2);
          l2c_tb.write(0, congestion_owned[k]);
        end
      end
      2: for (int k = 0; k < round; k++)
        l2c_tb.read(1, congestion_hits[k % 2][k % 8]);
      3: for (int k = 0; k < 64; k++) begin
        l2c_tb.read(1, congestion_hits[0][k % 8]);
        l2c_tb.read(1, congestion_hits[1][(k + 3) % 8]);
        if (k % 4 == 0)
          l2c_tb.read(1, congestion_owned[k / 4]);
        else if (k % 4 == 2)
          l2c_tb.read(1, l2c_tb.fresh_line(40 + k, k % 2));
      end
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // an intervention held at the head of bank 2

  // Memory lines for cluster 0 take the crossbar centre's path to port 0 while bank 2 sends
  // an intervention toward cluster 0 with cluster 1's own hits behind it. Ten hits first bring
  // port 1's copy of the queue to entry 10, so that the intervention takes entry 10 and the
  // eighth hit entry 2. Each round starts the intervention one cycle later.
  localparam int WRAP_ROUNDS = 24;

  logic [26:0] wrap_owned;
  logic [26:0] wrap_hits[8];
  l2c_request wrap_intervention;
  l2c_request wrap_last_hit;

  function bit case_copy_wrap(int step);
    int round;
    longint t;
    round = step / 6;
    if (round == WRAP_ROUNDS)
      return 0;
    case (step % 6)
      0: begin
        if (round > 0)
          l2c_tb.restart();
      end
      1: begin
        wrap_owned = l2c_tb.fresh_line(2, 0);
        l2c_tb.write(1, wrap_owned);
        for (int k = 0; k < 8; k++) begin
          wrap_hits[k] = l2c_tb.fresh_line(10 + k, 0);
          l2c_tb.read(1, wrap_hits[k]);
        end
      end
      2: for (int k = 0; k < 10; k++)
        l2c_tb.read(1, wrap_hits[k % 8]);
      3: begin
        l2c_tb.u_memory.hold_reads = 1;
        for (int k = 0; k < 12; k++)
          l2c_tb.read(0, l2c_tb.fresh_line(20 + k, 1));
        l2c_tb.pause(80);
      end
      4: begin
        l2c_tb.u_memory.hold_reads = 0;
        t = l2c_tb.soon(round);
        wrap_intervention = l2c_tb.request(0, 0, wrap_owned, t);
        for (int k = 0; k < 8; k++)
          wrap_last_hit = l2c_tb.request(1, 0, wrap_hits[k], t + 1 + longint'(k));
      end
      5: $display("  round %0d: intervention in %0d cycles, last hit behind it in %0d", round,
                  wrap_intervention.latency(), wrap_last_hit.latency());
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // traffic across core resets

  // Random traffic with random memory latency is cut by a core reset at a different cycle
  // and of a different length in each round, and requests wait for the first credits after it.
  localparam int RESET_ROUNDS = 12;

  function bit case_reset_traffic(int step);
    int round;
    round = step / 4;
    if (round == RESET_ROUNDS)
      return 0;
    case (step % 4)
      0: begin
        l2c_tb.memory_random();
        l2c_tb.feed_random(6, 4, 50, 90);
        l2c_tb.pause(150 + 7 * round);
      end
      1: begin
        l2c_tb.core_reset(100.0 + 3.3 * round);
        l2c_tb.wait_reset();
      end
      2: l2c_tb.pause(300);
      3: begin
        l2c_tb.feed_stop();
        l2c_tb.drain();
      end
    endcase
    return 1;
  endfunction

endmodule

// Cluster link driver

module l2c_tb_cluster #(
  parameter int CLUSTER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic         req_valid,
  output logic [39:0]  req,
  output logic [255:0] req_wdata,
  input  logic [1:0]   req_credit,
  input  logic         wr_credit,
  input  logic         rd_valid,
  input  logic [11:0]  rd_id,
  input  logic [255:0] rd_data,
  input  logic         rd_err
);
  import l2c_ref_pkg::*;

  l2c_request queue[$];
  int request_credits = 0;
  int write_credits = 0;
  int initial_cycles = 0;
  bit running = 0;
  bit late_reported = 0;
  longint release_cycle = 0;
  longint first_credit = -1;
  longint first_sent = -1;
  logic [11:0] next_id = 0;
  int sent_reads = 0;
  int sent_writes = 0;

  // idle link fields and the read data held between lines
  l2c_random noise = new(64'h0C1_0000 + 64'(CLUSTER));
  bit judged = 0;
  logic [11:0] held_id;
  logic [255:0] held_data;
  logic held_err;

  initial begin
    req_valid = 0;
    req = 0;
    req_wdata = 0;
  end

  function void seed(logic [63:0] value);
    noise = new(value ^ (64'h0C1_0000 + 64'(CLUSTER)));
  endfunction

  function logic [255:0] noise_line();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = noise.next();
    return value;
  endfunction

  function logic [39:0] noise_request();
    return {8'(noise.next()), noise.next()};
  endfunction

  function void clear();
    queue.delete();
    request_credits = 0;
    write_credits = 0;
    initial_cycles = 0;
    first_credit = -1;
    first_sent = -1;
    late_reported = 0;
    next_id = 12'(CLUSTER * 12'h800);
  endfunction

  function void push(l2c_request r);
    r.cluster = CLUSTER;
    queue.push_back(r);
  endfunction

  function bit credits_ready();
    return initial_cycles >= INITIAL_CREDIT_CYCLES;
  endfunction

  function bit idle();
    return queue.size() == 0 && request_credits == REQUEST_CREDITS && write_credits == WRITE_CREDITS
           && req_valid !== 1'b1;
  endfunction

  function bit can_send(l2c_request r, longint next_cycle);
    if (next_cycle < r.at || request_credits == 0)
      return 0;
    if (r.write && write_credits == 0)
      return 0;
    if (r.fence && model.unissued(CLUSTER) > 0)
      return 0;
    return 1;
  endfunction

  function logic [11:0] take_id();
    logic [11:0] id;
    id = next_id;
    while (model.read_by_id[CLUSTER].exists(int'(id)))
      id = id + 1;
    next_id = id + 1;
    return id;
  endfunction

  // The initial credits come as both request bits for exactly four cycles, with the
  // write-line credit in the first two of them. Every later request credit names the pair of
  // its request.
  function void count_credits();
    int pulses;
    pulses = int'(req_credit[0] === 1'b1) + int'(req_credit[1] === 1'b1);
    if (initial_cycles < INITIAL_CREDIT_CYCLES) begin
      if (initial_cycles == 0 && pulses == 0 && wr_credit !== 1'b1) begin
        if (!late_reported && cycle - release_cycle > longint'(INITIAL_CREDIT_LIMIT)) begin
          fail($sformatf("cluster %0d has no initial credit %0d cycles after rst_core_n", CLUSTER,
                         cycle - release_cycle));
          late_reported = 1;
        end
        return;
      end
      if (req_credit !== 2'b11 || wr_credit !== 1'(initial_cycles < WRITE_CREDITS))
        fail($sformatf("cluster %0d initial credit cycle %0d shows request credits %b and write credit %b",
                       CLUSTER, initial_cycles, req_credit, wr_credit));
      if (initial_cycles == 0) begin
        first_credit = cycle;
        if (cycle - release_cycle < longint'(SWEEP_CYCLES))
          fail($sformatf("cluster %0d got its initial credits %0d cycles after rst_core_n, before the tag sweep could end",
                         CLUSTER, cycle - release_cycle));
      end
      initial_cycles++;
      request_credits += pulses;
      write_credits += int'(wr_credit === 1'b1);
      return;
    end

    for (int p = 0; p < 2; p++)
      if (req_credit[p] === 1'b1)
        model.credit(CLUSTER, p, cycle);
    if (wr_credit === 1'b1)
      model.write_credit(CLUSTER);
    request_credits += pulses;
    write_credits += int'(wr_credit === 1'b1);
    if (request_credits > REQUEST_CREDITS)
      fail($sformatf("cluster %0d holds %0d request credits", CLUSTER, request_credits));
    if (write_credits > WRITE_CREDITS)
      fail($sformatf("cluster %0d holds %0d write-line credits", CLUSTER, write_credits));
  endfunction

  function void send(l2c_request r);
    r.id = r.write ? 12'h0 : take_id();
    model.sent(r, cycle + 1);
    if (first_sent < 0)
      first_sent = cycle + 1;
    request_credits--;
    if (r.write) begin
      write_credits--;
      sent_writes++;
    end else
      sent_reads++;
  endfunction

  // Between lines the read data outputs keep the last line returned. A reset clears the id
  // and the error flag. The data has no reset, and from a random start its register can still
  // load while the reset flushes the pipeline, so it is taken as it is on every edge in reset
  // and judged from the release on.
  function void judge_idle_outputs(bit with_data);
    if (rd_id !== held_id || rd_err !== held_err)
      fail($sformatf("cluster %0d rd_id %h rd_err %b with rd_valid low, expected the held %h %b", CLUSTER,
                     rd_id, rd_err, held_id, held_err));
    if (with_data && rd_data !== held_data)
      fail($sformatf("cluster %0d rd_data changed with rd_valid low (%h..., held %h...)", CLUSTER,
                     rd_data[255:192], held_data[255:192]));
  endfunction

  // Judging starts at the first edge of the first reset, and the cleared fields are judged
  // from the second edge of a reset on.
  bit in_reset = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (in_reset)
        judge_idle_outputs(0);
      held_data = rd_data;
      held_id = 0;
      held_err = 0;
      in_reset = 1;
      judged = 1;
    end else begin
      in_reset = 0;
      if (rd_valid === 1'b1) begin
        held_id = rd_id;
        held_data = rd_data;
        held_err = rd_err;
      end else if (judged) begin
        judge_idle_outputs(1);
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 0;
      req <= noise_request();
      req_wdata <= noise_line();
      running = 0;
      clear();
    end else begin
      if (!running) begin
        running = 1;
        release_cycle = cycle;
      end
      count_credits();

      if (rd_valid === 1'b1) begin
        model.read_return(CLUSTER, rd_id, rd_data, rd_err === 1'b1, cycle);
      end

      // drive the next request, and noise on every field that the link ignores
      req_valid <= 0;
      req <= noise_request();
      req_wdata <= noise_line();
      if (queue.size() > 0 && can_send(queue[0], cycle + 1)) begin
        l2c_request r;
        r = queue.pop_front();
        send(r);
        req_valid <= 1;
        if (r.write) begin
          req <= {1'b1, 12'(noise.next()), r.line};
          req_wdata <= r.data;
        end else begin
          req <= {1'b0, r.id, r.line};
        end
      end
    end
  end

endmodule

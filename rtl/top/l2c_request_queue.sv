// Cluster request queue

module l2c_request_queue
  import l2c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request link, registered here
  input  logic req_valid,
  input  logic [39:0] req,
  input  logic [WRITE_BUFFER_BITS-1:0] req_buffer,

  // the two oldest requests of each pair, [pair][rank]
  output logic [1:0][1:0] head_valid,
  output logic [1:0][1:0] head_write,
  output logic [1:0][1:0][25:0] head_line,

  // the oldest request of each pair with pop set leaves at the coming edge
  input  logic [1:0] pop,
  output logic [1:0][11:0] pop_id,
  output logic [1:0][WRITE_BUFFER_BITS-1:0] pop_buffer
);

  localparam int ENTRIES = 8;

  // request input register
  logic input_valid_q;
  logic input_write_q;
  logic [11:0] input_id_q;
  logic [26:0] input_line_q;
  logic [WRITE_BUFFER_BITS-1:0] input_buffer_q;

  // entries
  logic [ENTRIES-1:0] valid_q;

  // Each entry loads on a gated clock of its own, which Verilator reports as drivers with
  // different clocking. That costs only simulation speed.
  // verilator lint_off MULTIDRIVEN
  logic [ENTRIES-1:0] write_q;
  logic [ENTRIES-1:0][11:0] id_q;
  logic [ENTRIES-1:0][26:0] line_q;
  logic [ENTRIES-1:0][WRITE_BUFFER_BITS-1:0] buffer_q;
  // verilator lint_on MULTIDRIVEN

  // order of the entries of each pair, oldest first, [pair][position]
  logic [1:0][ENTRIES-1:0][2:0] order_q;
  logic [1:0][3:0] count_q;
  logic [1:0][ENTRIES-1:0][2:0] order_d;
  logic [1:0][3:0] count_d;

  // registered heads of each pair, [pair][rank]
  logic [1:0][1:0] rank_valid_q;
  logic [1:0][1:0][2:0] rank_slot_q;
  logic [1:0][1:0] rank_write_q;
  logic [1:0][1:0][25:0] rank_line_q;
  logic [1:0][1:0] rank_valid_d;
  logic [1:0][1:0][2:0] rank_slot_d;
  logic [1:0][1:0] rank_write_d;
  logic [1:0][1:0][25:0] rank_line_d;

  logic [ENTRIES-1:0] pop_onehot;
  logic [2:0] push_slot;
  logic [ENTRIES-1:0] push_onehot;

  // take the request link straight into the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_write_q <= 1'b0;
      input_id_q <= '0;
      input_line_q <= '0;
      input_buffer_q <= '0;
    end else begin
      input_valid_q <= req_valid;
      if (req_valid) begin
        input_write_q <= req[39];
        input_id_q <= req[38:27];
        input_line_q <= req[26:0];
        input_buffer_q <= req_buffer;
      end
    end
  end

  // popped entries
  always_comb begin
    pop_onehot = '0;
    for (int pair = 0; pair < 2; pair++) begin
      if (pop[pair]) begin
        pop_onehot[rank_slot_q[pair][0]] = 1'b1;
      end
    end
  end

  assign pop_id[0] = id_q[rank_slot_q[0][0]];
  assign pop_id[1] = id_q[rank_slot_q[1][0]];
  assign pop_buffer[0] = buffer_q[rank_slot_q[0][0]];
  assign pop_buffer[1] = buffer_q[rank_slot_q[1][0]];

  // pick the lowest free entry for the input register
  always_comb begin
    push_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        push_slot = 3'(i);
      end
    end
    push_onehot = '0;
    push_onehot[push_slot] = input_valid_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~pop_onehot) | push_onehot;
    end
  end

  // gate each entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_onehot[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_onehot[entry]) begin
        write_q[entry] <= input_write_q;
        id_q[entry] <= input_id_q;
        line_q[entry] <= input_line_q;
        buffer_q[entry] <= input_buffer_q;
      end
    end
  end

  // Each pair keeps its entries in arrival order. A pop shifts the order down by one and
  // a push joins at the end, so the next heads are a short choice.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic push_here;
      logic [3:0] kept;
      push_here = input_valid_q & (input_line_q[0] == pair[0]);
      kept = count_q[pair] - 4'(pop[pair]);
      for (int k = 0; k < ENTRIES; k++) begin
        if (pop[pair] & (k < ENTRIES - 1)) begin
          order_d[pair][k] = order_q[pair][(k + 1) % ENTRIES];
        end else begin
          order_d[pair][k] = order_q[pair][k];
        end
        if (push_here & (kept == 4'(k))) begin
          order_d[pair][k] = push_slot;
        end
      end
      count_d[pair] = kept + 4'(push_here);

      for (int rank = 0; rank < 2; rank++) begin
        rank_valid_d[pair][rank] = count_d[pair] > 4'(rank);
        rank_slot_d[pair][rank] = order_d[pair][rank];
        if (push_here & (kept == 4'(rank))) begin
          rank_write_d[pair][rank] = input_write_q;
          rank_line_d[pair][rank] = input_line_q[26:1];
        end else begin
          rank_write_d[pair][rank] = write_q[order_d[pair][rank]];
          rank_line_d[pair][rank] = line_q[order_d[pair][rank]][26:1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= '0;
      count_q <= '0;
      rank_valid_q <= '0;
      rank_slot_q <= '0;
      rank_write_q <= '0;
      rank_line_q <= '0;
    end else begin
      order_q <= order_d;
      count_q <= count_d;
      rank_valid_q <= rank_valid_d;
      rank_slot_q <= rank_slot_d;
      rank_write_q <= rank_write_d;
      rank_line_q <= rank_line_d;
    end
  end

  // The input register is the youngest request, so it follows the stored ones.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic input_here;
      input_here = input_valid_q & (input_line_q[0] == pair[0]);
      if (rank_valid_q[pair][0]) begin
        head_valid[pair][0] = 1'b1;
        head_write[pair][0] = rank_write_q[pair][0];
        head_line[pair][0] = rank_line_q[pair][0];
        if (rank_valid_q[pair][1]) begin
          head_valid[pair][1] = 1'b1;
          head_write[pair][1] = rank_write_q[pair][1];
          head_line[pair][1] = rank_line_q[pair][1];
        end else begin
          head_valid[pair][1] = input_here;
          head_write[pair][1] = input_write_q;
          head_line[pair][1] = input_line_q[26:1];
        end
      end else begin
        head_valid[pair][0] = input_here;
        head_write[pair][0] = input_write_q;
        head_line[pair][0] = input_line_q[26:1];
        head_valid[pair][1] = 1'b0;
        head_write[pair][1] = 1'b0;
        head_line[pair][1] = '0;
      end
    end
  end

endmodule

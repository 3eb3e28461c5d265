// Outbound line queue

module l2c_bank_outbound #(
  parameter int WIDTH = 256,
  parameter int DEPTH = l2c_pkg::OUT_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // corrected line from stage 4
  input  logic push,
  input  logic [255:0] push_data,
  input  logic [3:0] push_txn,
  input  logic push_victim,
  input  logic push_err,

  // entry freed, for the ready count
  output logic pop,

  // outbound link
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [3:0] out_txn,
  output logic out_victim,
  output logic out_err,
  output logic out_last,
  input  logic out_ready
);

  localparam int BEATS = 256 / WIDTH;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // line entries
  logic [255:0] entry_data [DEPTH];
  logic [3:0] entry_txn [DEPTH];
  logic [DEPTH-1:0] entry_victim;
  logic [DEPTH-1:0] entry_err;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [BEAT_BITS-1:0] beat_q;

  // output beat register
  logic out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [3:0] out_txn_q;
  logic out_victim_q;
  logic out_err_q;
  logic out_last_q;
  logic out_clk;

  logic stored;
  logic out_free;
  logic load;
  logic head_last;
  logic load_last;
  logic [WIDTH-1:0] head_beat;
  logic [WIDTH-1:0] load_data;
  logic [3:0] load_txn;
  logic load_victim;
  logic load_err;

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // write a pushed line into its entry through the entry's clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [255:0] data_q;
    logic [3:0] txn_q;
    logic victim_q;
    logic err_q;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        txn_q <= 4'd0;
        victim_q <= 1'b0;
        err_q <= 1'b0;
      end else begin
        txn_q <= push_txn;
        victim_q <= push_victim;
        err_q <= push_err;
      end
    end

    assign entry_data[entry] = data_q;
    assign entry_txn[entry] = txn_q;
    assign entry_victim[entry] = victim_q;
    assign entry_err[entry] = err_q;
  end

  // A line arriving at an empty queue also goes straight into the beat register.
  assign stored = count_q != '0;
  assign out_free = ~out_valid_q | out_ready;
  assign load = out_free & (stored | push);
  assign head_last = beat_q == BEAT_BITS'(BEATS - 1);
  assign load_last = stored ? head_last : (BEATS == 1);
  assign pop = load & load_last;

  // pick the next beat of the head entry
  if (BEATS > 1) begin : g_beats
    assign head_beat = entry_data[read_pointer_q][WIDTH * beat_q +: WIDTH];
  end else begin : g_line
    assign head_beat = entry_data[read_pointer_q];
  end

  always_comb begin
    if (stored) begin
      load_data = head_beat;
      load_txn = entry_txn[read_pointer_q];
      load_victim = entry_victim[read_pointer_q];
      load_err = entry_err[read_pointer_q];
    end else begin
      load_data = push_data[WIDTH-1:0];
      load_txn = push_txn;
      load_victim = push_victim;
      load_err = push_err;
    end
  end

  // advance pointers and the beat count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      beat_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (load) begin
        beat_q <= load_last ? '0 : beat_q + BEAT_BITS'(1);
      end
    end
  end

  // load the beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= load;
    end
  end

  l2c_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= load_data;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_txn_q <= 4'd0;
      out_victim_q <= 1'b0;
      out_err_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      out_txn_q <= load_txn;
      out_victim_q <= load_victim;
      out_err_q <= load_err;
      out_last_q <= load_last;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_txn = out_txn_q;
  assign out_victim = out_victim_q;
  assign out_err = out_err_q;
  assign out_last = out_last_q;

endmodule

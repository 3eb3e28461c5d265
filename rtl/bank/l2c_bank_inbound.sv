// Inbound line register

module l2c_bank_inbound #(
  parameter int WIDTH = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [255:0] line
);

  localparam int BEATS = 256 / WIDTH;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;

  logic [BEAT_BITS-1:0] beat_q;

  // count beats within the line
  if (BEATS > 1) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_q <= '0;
      end else if (in_valid) begin
        beat_q <= (beat_q == BEAT_BITS'(BEATS - 1)) ? '0 : beat_q + BEAT_BITS'(1);
      end
    end
  end else begin : g_single
    logic unused_reset;
    assign unused_reset = rst_n;
    assign beat_q = '0;
  end

  // write each beat through its own clock gate
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic beat_clk;
    logic [WIDTH-1:0] slice_q;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (beat_q == BEAT_BITS'(beat))),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      slice_q <= in_data;
    end

    assign line[WIDTH * beat +: WIDTH] = slice_q;
  end

endmodule

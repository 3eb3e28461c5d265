// Register file, clk_core half of the registers

module l2c_regs_core (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         request,
  output logic         acknowledge,
  input  logic         hold_write,
  input  logic [2:0]   hold_index,
  input  logic [15:0]  hold_wdata,
  output logic [31:0]  read_data,

  input  logic         core_ready,
  output logic [15:0]  way_enable,
  output logic [2:0]   ecc_inject,
  input  logic [3:0]   ecc_valid,
  input  logic [7:0]   ecc_kind,
  input  logic [103:0] ecc_line,
  input  logic         mem_write_error
);

  localparam logic [2:0] INDEX_WAY_ENABLE = 3'd0;
  localparam logic [2:0] INDEX_ECC_STATUS = 3'd1;
  localparam logic [2:0] INDEX_ECC_ADDR = 3'd2;
  localparam logic [2:0] INDEX_ECC_INJECT = 3'd3;
  localparam logic [2:0] INDEX_STATUS = 3'd4;

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_CORRECTED = 2'd1;
  localparam logic [1:0] CLASS_TAG_PARITY = 2'd2;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd3;

  logic        request_sync;
  logic [1:0]  settle_q;
  logic        settled;
  logic        request_seen_q;
  logic        access;
  logic        access_done_q;
  logic        acknowledge_q;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        access_clk;

  logic [15:0] way_enable_q;
  logic [2:0]  ecc_inject_q;
  logic [2:0]  ecc_seen_q;
  logic [1:0]  ecc_bank_q;
  logic [15:0] corrected_count_q;
  logic [26:0] ecc_address_q;
  logic [7:0]  write_error_count_q;

  logic [2:0]  ecc_clear;
  logic [2:0]  ecc_event_kind;
  logic [2:0]  corrected_events;
  logic [16:0] corrected_sum;
  logic        ecc_event;
  logic [1:0]  ecc_bank_class;
  logic [1:0]  ecc_event_class;
  logic [1:0]  ecc_event_bank;
  logic [26:0] ecc_event_address;
  logic [1:0]  ecc_held_class;
  logic        ecc_load;

  // synchronize the request
  l2c_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  // wait until the synchronizer holds a real value after reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // A request already high when the reset ends is never taken, because its address and
  // data may belong to a transfer that the reset interrupted.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen_q <= 1'b1;
    end else if (settled) begin
      request_seen_q <= request_sync;
    end
  end

  // act once on a new request, and only while the banks are ready
  assign access = settled && request_sync && !request_seen_q && core_ready;
  assign write_strobe = access && hold_write;
  assign read_strobe = access && !hold_write;

  // Raise the acknowledge one cycle after the access, so that the read data is stable
  // even if a reset cuts the acknowledge short.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_done_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      access_done_q <= access;
      if (access_done_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // select the register to read
  always_comb begin
    case (hold_index)
      INDEX_WAY_ENABLE: read_value = {16'd0, way_enable_q};
      INDEX_ECC_STATUS: read_value = {corrected_count_q, 10'd0, ecc_bank_q, 1'b0, ecc_seen_q};
      INDEX_ECC_ADDR: read_value = {5'd0, ecc_address_q};
      INDEX_ECC_INJECT: read_value = {29'd0, ecc_inject_q};
      INDEX_STATUS: read_value = {16'd0, write_error_count_q, 7'd0, core_ready};
      default: read_value = 32'd0;
    endcase
  end

  // gate accesses and error counts
  // The gate also opens in reset, so that the reset branch runs in simulations where
  // rst_core_n starts low and never falls.
  l2c_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (access | mem_write_error | ~rst_core_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // Keep the read data out of reset. It changes only in an access, before the
  // acknowledge rises, and the pclk half samples it only after seeing the acknowledge.
  always_ff @(posedge access_clk) begin
    if (read_strobe) begin
      read_data_q <= read_value;
    end
  end

  // write the control registers
  always_ff @(posedge access_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      way_enable_q <= 16'hFFFF;
      ecc_inject_q <= 3'd0;
    end else begin
      if (write_strobe && (hold_index == INDEX_WAY_ENABLE)) begin
        way_enable_q <= hold_wdata[15:0];
      end
      if (write_strobe && (hold_index == INDEX_ECC_INJECT)) begin
        ecc_inject_q <= hold_wdata[2:0];
      end
    end
  end

  // Collect this cycle's error events. The event of the highest class gives the address,
  // and the lowest bank among equals, because the loop ends at bank 0.
  always_comb begin
    ecc_event_kind = 3'd0;
    corrected_events = 3'd0;
    ecc_event = 1'b0;
    ecc_bank_class = CLASS_NONE;
    ecc_event_class = CLASS_NONE;
    ecc_event_bank = 2'd0;
    ecc_event_address = 27'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (ecc_valid[bank]) begin
        ecc_event = 1'b1;
        case (ecc_kind[2 * bank +: 2])
          2'd1: ecc_bank_class = CLASS_UNCORRECTABLE;
          2'd2: ecc_bank_class = CLASS_TAG_PARITY;
          default: ecc_bank_class = CLASS_CORRECTED;
        endcase
        if (ecc_bank_class >= ecc_event_class) begin
          ecc_event_class = ecc_bank_class;
          ecc_event_bank = 2'(bank);
          ecc_event_address = {ecc_line[26 * bank +: 26], 1'(bank)};
        end
        if (ecc_kind[2 * bank +: 2] == 2'd0) begin
          ecc_event_kind[0] = 1'b1;
          corrected_events = corrected_events + 3'd1;
        end
        if (ecc_kind[2 * bank +: 2] == 2'd1) begin
          ecc_event_kind[1] = 1'b1;
        end
        if (ecc_kind[2 * bank +: 2] == 2'd2) begin
          ecc_event_kind[2] = 1'b1;
        end
      end
    end
  end

  // clear by writing ones, a new event in the same cycle winning
  assign ecc_clear = (write_strobe && (hold_index == INDEX_ECC_STATUS)) ? hold_wdata[2:0] : 3'd0;

  // count corrected errors from zero after a clear, saturating
  assign corrected_sum = (ecc_clear[0] ? 17'd0 : {1'b0, corrected_count_q}) + {14'd0, corrected_events};

  // class of the event in the log, taken from the flags after this cycle's clear
  always_comb begin
    if (ecc_seen_q[1] && !ecc_clear[1]) begin
      ecc_held_class = CLASS_UNCORRECTABLE;
    end else if (ecc_seen_q[2] && !ecc_clear[2]) begin
      ecc_held_class = CLASS_TAG_PARITY;
    end else begin
      ecc_held_class = CLASS_NONE;
    end
  end

  // keep the first event of the most serious class
  assign ecc_load = ecc_event && (ecc_event_class > ecc_held_class);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ecc_seen_q <= 3'd0;
      ecc_bank_q <= 2'd0;
      ecc_address_q <= 27'd0;
      corrected_count_q <= 16'd0;
    end else begin
      ecc_seen_q <= (ecc_seen_q & ~ecc_clear) | ecc_event_kind;
      corrected_count_q <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      if (ecc_load) begin
        ecc_bank_q <= ecc_event_bank;
        ecc_address_q <= ecc_event_address;
      end
    end
  end

  // count memory write errors, saturating
  always_ff @(posedge access_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_error_count_q <= 8'd0;
    end else if (mem_write_error && (write_error_count_q != 8'hFF)) begin
      write_error_count_q <= write_error_count_q + 8'd1;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign way_enable = way_enable_q;
  assign ecc_inject = ecc_inject_q;

endmodule

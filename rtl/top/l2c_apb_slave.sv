// APB3 slave, pclk half of the registers

module l2c_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  input  logic        acknowledge,
  input  logic        core_ready,
  output logic        hold_write,
  output logic [2:0]  hold_index,
  output logic [15:0] hold_wdata,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    STATE_SETTLE,
    STATE_IDLE,
    STATE_LOADED,
    STATE_REQUEST,
    STATE_RELEASE
  } state_e;

  state_e      state_q;
  logic [1:0]  settle_q;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        hold_write_q;
  logic [2:0]  hold_index_q;
  logic [15:0] hold_wdata_q;

  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        transfer;
  logic        load;
  logic        respond;
  logic        respond_error;
  logic [2:0]  index;
  logic        unused_wdata;

  // synchronize the core side
  l2c_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  l2c_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // wait until both synchronizers hold real values after reset
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // decode the register index, 7 for an address outside the map
  assign index = (apb_paddr[11:5] == 7'd0) ? apb_paddr[4:2] : 3'd7;

  // find a transfer in setup, or in access and not yet answered
  assign transfer = apb_psel && !(apb_penable && pready_q);
  assign load = (state_q == STATE_IDLE) && transfer && core_ready_sync;
  assign respond = (state_q == STATE_REQUEST) && acknowledge_sync;

  // Refuse an access while the core is in reset or sweeping. A request already sent is
  // given up as well, because the core ignores a request while it is not ready.
  assign respond_error = transfer && !core_ready_sync && !respond &&
                         ((state_q == STATE_IDLE) || (state_q == STATE_REQUEST));

  // step the handshake
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_SETTLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_SETTLE: begin
          if (settle_q[1] && !acknowledge_sync) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (load) begin
            state_q <= STATE_LOADED;
          end
        end
        STATE_LOADED: begin
          state_q <= STATE_REQUEST;
          request_q <= 1'b1;
        end
        STATE_REQUEST: begin
          if (respond || respond_error) begin
            state_q <= STATE_RELEASE;
            request_q <= 1'b0;
          end
        end
        STATE_RELEASE: begin
          if (!acknowledge_sync) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_SETTLE;
          request_q <= 1'b0;
        end
      endcase
    end
  end

  // answer the bus
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= respond || respond_error;
      pslverr_q <= respond_error;
      if (respond && !hold_write_q) begin
        prdata_q <= read_data;
      end else if (respond || respond_error) begin
        prdata_q <= 32'd0;
      end
    end
  end

  // Keep the holding flops out of reset so that a reset of pclk in mid-write leaves the
  // core half a stable address and data. They load only while both sides are idle.
  always_ff @(posedge pclk) begin
    if (load) begin
      hold_write_q <= apb_pwrite;
      hold_index_q <= index;
      hold_wdata_q <= apb_pwdata[15:0];
    end
  end

  // No register has a writable bit above 15.
  assign unused_wdata = ^apb_pwdata[31:16];

  assign request = request_q;
  assign hold_write = hold_write_q;
  assign hold_index = hold_index_q;
  assign hold_wdata = hold_wdata_q;
  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule

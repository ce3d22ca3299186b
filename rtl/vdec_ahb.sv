// ==========================================================================
// vdec_ahb.sv: AHB-Lite slave and interrupt registers
// ==========================================================================

module vdec_ahb #(
  parameter int NUM_COLUMNS   = 4,
  parameter int FEATURE_WORDS = 256
) (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        req_toggle,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        core_rst,
  input  logic        done_toggle,
  input  logic        error_toggle,
  output logic        done_ack,
  output logic        error_ack
);

  // Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_LAYER      = 10'h004;
  localparam logic [9:0] ADDR_QUANT      = 10'h005;
  localparam logic [9:0] ADDR_SAT_COUNT  = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;

  // Bank depth code, revision and column count
  localparam logic [3:0]  BANK_DEPTH = (FEATURE_WORDS == 128) ? 4'd1 : 4'd0;
  localparam logic [31:0] ID_VALUE   = {16'h5644, BANK_DEPTH, 4'd3, 8'(NUM_COLUMNS)};

  // Data phase states
  localparam logic [2:0] STATE_STARTUP      = 3'd0;
  localparam logic [2:0] STATE_IDLE         = 3'd1;
  localparam logic [2:0] STATE_LOCAL        = 3'd2;
  localparam logic [2:0] STATE_CORE_SEND    = 3'd3;
  localparam logic [2:0] STATE_CORE_WAIT    = 3'd4;
  localparam logic [2:0] STATE_CORE_DONE    = 3'd5;
  localparam logic [2:0] STATE_ERROR_FIRST  = 3'd6;
  localparam logic [2:0] STATE_ERROR_SECOND = 3'd7;

  // ------------------------------------------------------------------------
  // Crossings from core_clk
  // ------------------------------------------------------------------------

  logic       core_rst_seen;
  logic       ack_level;
  logic [1:0] event_level;

  vdec_sync #(.WIDTH(1)) core_reset_sync (
    .clk (fab_clk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  vdec_sync #(.WIDTH(1)) ack_sync (
    .clk (fab_clk),
    .d   (ack_toggle),
    .q   (ack_level)
  );

  vdec_sync #(.WIDTH(2)) event_sync (
    .clk (fab_clk),
    .d   ({error_toggle, done_toggle}),
    .q   (event_level)
  );

  // Receivers take no toggle change as an event while either domain is in
  // reset and for two cycles after, because the sender's toggle may be
  // cleared by this side's reset flag in that time.
  logic [1:0] hold_count;
  logic       receive_hold;

  always_ff @(posedge fab_clk) begin
    if (fab_rst | core_rst_seen) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign receive_hold = fab_rst | core_rst_seen | (hold_count != 2'd0);

  // Last-seen registers, no reset
  logic       ack_seen;
  logic [1:0] event_seen;
  logic       ack_pulse;
  logic [1:0] event_pulse;

  always_ff @(posedge fab_clk) begin
    ack_seen <= ack_level;
    event_seen <= event_level;
  end

  assign ack_pulse = (ack_level ^ ack_seen) & ~receive_hold;
  assign event_pulse = (event_level ^ event_seen) & {2{~receive_hold}};

  // The last-seen registers are also the acknowledge toggles to the senders
  assign done_ack = event_seen[0];
  assign error_ack = event_seen[1];

  // ------------------------------------------------------------------------
  // Transfer decode
  // ------------------------------------------------------------------------

  logic [2:0] state;
  logic [2:0] state_next;
  logic [1:0] startup_count;
  logic       hreadyout_reg;
  logic       hresp_reg;
  logic       transfer;
  logic [9:0] transfer_addr;
  logic       core_register;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_reg & ~fab_rst;
  assign transfer_addr = ahb_haddr[11:2];
  assign core_register = (transfer_addr == ADDR_CTRL)
                       | (transfer_addr == ADDR_STATUS)
                       | (transfer_addr == ADDR_LAYER)
                       | (transfer_addr == ADDR_QUANT)
                       | (transfer_addr == ADDR_SAT_COUNT);

  always_comb begin
    state_next = state;
    case (state)
      STATE_STARTUP: begin
        if (startup_count == 2'd0) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_CORE_SEND: begin
        state_next = receive_hold ? STATE_ERROR_FIRST : STATE_CORE_WAIT;
      end
      STATE_CORE_WAIT: begin
        if (core_rst_seen) begin
          state_next = STATE_ERROR_FIRST;
        end else if (ack_pulse) begin
          state_next = STATE_CORE_DONE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
        if (!transfer) begin
          state_next = STATE_IDLE;
        end else if (!core_register) begin
          state_next = STATE_LOCAL;
        end else if (receive_hold) begin
          state_next = STATE_ERROR_FIRST;
        end else begin
          state_next = STATE_CORE_SEND;
        end
      end
    endcase
  end

  // Three further STARTUP cycles after the flag falls keep hreadyout low
  // for four cycles in all.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      state <= STATE_STARTUP;
      startup_count <= 2'd3;
      hreadyout_reg <= 1'b0;
      hresp_reg <= 1'b0;
    end else begin
      state <= state_next;
      if (startup_count != 2'd0) begin
        startup_count <= startup_count - 2'd1;
      end
      hreadyout_reg <= (state_next == STATE_IDLE)
                     | (state_next == STATE_LOCAL)
                     | (state_next == STATE_CORE_DONE)
                     | (state_next == STATE_ERROR_SECOND);
      hresp_reg <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_SECOND);
    end
  end

  assign ahb_hreadyout = hreadyout_reg & ~fab_rst;
  assign ahb_hresp = hresp_reg;

  // ------------------------------------------------------------------------
  // Request to core_clk
  // ------------------------------------------------------------------------

  // Address, direction and data have no reset and stay unchanged until the
  // acknowledge returns or the access ends with an error.
  always_ff @(posedge fab_clk) begin
    if (transfer) begin
      req_addr <= transfer_addr;
      req_write <= ahb_hwrite;
    end
    if (state == STATE_CORE_SEND) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // The toggle is cleared only while the core domain is in reset, when the
  // core side takes no change of it as a request.
  always_ff @(posedge fab_clk) begin
    if (core_rst_seen) begin
      req_toggle <= 1'b0;
    end else if ((state == STATE_CORE_SEND) & ~receive_hold) begin
      req_toggle <= ~req_toggle;
    end
  end

  logic [31:0] core_rdata;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      core_rdata <= 32'd0;
    end else if ((state == STATE_CORE_WAIT) & ack_pulse) begin
      core_rdata <= ack_rdata;
    end
  end

  // ------------------------------------------------------------------------
  // Interrupt registers
  // ------------------------------------------------------------------------

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic       irq_overrun;
  logic       local_write;
  logic [1:0] status_clear;
  logic       overrun_clear;
  logic       overrun_event;
  logic       irq_reg;

  assign local_write = (state == STATE_LOCAL) & req_write;
  assign status_clear = (local_write & (req_addr == ADDR_IRQ_STATUS)) ? ahb_hwdata[1:0] : 2'b00;
  assign overrun_clear = local_write & (req_addr == ADDR_IRQ_STATUS) & ahb_hwdata[2];

  // A DONE event that finds DONE still set and not cleared in the same
  // cycle is a second completion before service.
  assign overrun_event = event_pulse[0] & irq_status[0] & ~status_clear[0];

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq_overrun <= 1'b0;
      irq_reg <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | event_pulse;
      irq_overrun <= (irq_overrun & ~overrun_clear) | overrun_event;
      if (local_write & (req_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= ahb_hwdata[1:0];
      end
      irq_reg <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_reg;

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic [31:0] local_rdata;

  always_comb begin
    case (req_addr)
      ADDR_ID:         local_rdata = ID_VALUE;
      ADDR_IRQ_STATUS: local_rdata = {29'd0, irq_overrun, irq_status};
      ADDR_IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
      default:         local_rdata = 32'd0;
    endcase
  end

  always_comb begin
    if (state == STATE_CORE_DONE) begin
      ahb_hrdata = core_rdata;
    end else if ((state == STATE_LOCAL) & ~req_write) begin
      ahb_hrdata = local_rdata;
    end else begin
      ahb_hrdata = 32'd0;
    end
  end

endmodule

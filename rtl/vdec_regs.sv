// ==========================================================================
// vdec_regs.sv: command, layer and status registers
// ==========================================================================

module vdec_regs #(
  parameter int FEATURE_WORDS = 256
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fab_rst,
  input  logic        req_toggle,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        done_toggle,
  output logic        error_toggle,
  input  logic        done_ack,
  input  logic        error_ack,
  output logic        pass_start,
  output logic        pass_active,
  output logic        cfg_unpool,
  output logic        cfg_relu,
  output logic [8:0]  cfg_vertices,
  output logic [3:0]  cfg_neighbors,
  output logic [2:0]  cfg_chunks,
  output logic [5:0]  cfg_groups,
  output logic [5:0]  cfg_shift,
  input  logic        pass_done,
  input  logic        load_active,
  input  logic        load_block_busy,
  input  logic        err_load,
  input  logic        err_kind,
  input  logic [1:0]  wbuf_full,
  input  logic        quad_saturated,
  input  logic [3:0]  word_saturated
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_STATUS    = 10'h002;
  localparam logic [9:0] ADDR_LAYER     = 10'h004;
  localparam logic [9:0] ADDR_QUANT     = 10'h005;
  localparam logic [9:0] ADDR_SAT_COUNT = 10'h006;

  // Core cycles that events wait after either reset flag falls, long
  // enough for the fabric receivers to leave their own hold
  localparam logic [3:0] EVENT_TAIL = 4'd8;

  // ------------------------------------------------------------------------
  // Crossings from fab_clk
  // ------------------------------------------------------------------------

  logic       fab_rst_seen;
  logic       request_level;
  logic [1:0] event_ack_level;

  vdec_sync #(.WIDTH(1)) fab_reset_sync (
    .clk (core_clk),
    .d   (fab_rst),
    .q   (fab_rst_seen)
  );

  vdec_sync #(.WIDTH(1)) request_sync (
    .clk (core_clk),
    .d   (req_toggle),
    .q   (request_level)
  );

  vdec_sync #(.WIDTH(2)) event_ack_sync (
    .clk (core_clk),
    .d   ({error_ack, done_ack}),
    .q   (event_ack_level)
  );

  // ------------------------------------------------------------------------
  // Request receiver
  // ------------------------------------------------------------------------

  logic [1:0] hold_count;
  logic       request_hold;
  logic       request_seen;
  logic       request;

  always_ff @(posedge core_clk) begin
    if (core_rst | fab_rst_seen) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign request_hold = core_rst | fab_rst_seen | (hold_count != 2'd0);

  always_ff @(posedge core_clk) begin
    request_seen <= request_level;
  end

  assign request = (request_level ^ request_seen) & ~request_hold;

  logic register_write;

  assign register_write = request & req_write;

  // ------------------------------------------------------------------------
  // LAYER and QUANT
  // ------------------------------------------------------------------------

  logic       layer_unpool;
  logic       layer_relu;
  logic [5:0] layer_groups;
  logic [2:0] layer_chunks;
  logic [3:0] layer_neighbors;
  logic [8:0] layer_vertices;
  logic [5:0] quant_shift;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      layer_unpool <= 1'b0;
      layer_relu <= 1'b0;
      layer_groups <= 6'd0;
      layer_chunks <= 3'd0;
      layer_neighbors <= 4'd0;
      layer_vertices <= 9'd0;
      quant_shift <= 6'd0;
    end else begin
      if (register_write & (req_addr == ADDR_LAYER)) begin
        layer_unpool <= req_wdata[31];
        layer_relu <= req_wdata[30];
        layer_groups <= req_wdata[29:24];
        layer_chunks <= req_wdata[18:16];
        layer_neighbors <= req_wdata[15:12];
        layer_vertices <= req_wdata[8:0];
      end
      if (register_write & (req_addr == ADDR_QUANT)) begin
        quant_shift <= req_wdata[5:0];
      end
    end
  end

  // Bounds check
  logic [6:0]  weight_words;
  logic [7:0]  vertex_rows;
  logic [10:0] bank_words;
  logic        vertices_ok;
  logic        chunks_ok;
  logic        convolution_ok;
  logic        layer_ok;

  assign weight_words = layer_neighbors * layer_chunks;
  assign vertex_rows = 8'((10'(layer_vertices) + 10'd3) >> 2);
  assign bank_words = vertex_rows * layer_chunks;
  assign vertices_ok = (layer_vertices != 9'd0) & (layer_vertices <= 9'd256);
  assign chunks_ok = layer_chunks != 3'd0;
  assign convolution_ok = (layer_neighbors != 4'd0)
                        & (layer_neighbors <= 4'd9)
                        & (layer_groups != 6'd0)
                        & (weight_words <= 7'd63)
                        & (bank_words <= 11'(FEATURE_WORDS));

  // Registered, since a start request never follows a LAYER write in the
  // next cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      layer_ok <= 1'b0;
    end else begin
      layer_ok <= vertices_ok & chunks_ok & (layer_unpool | convolution_ok);
    end
  end

  // ------------------------------------------------------------------------
  // Start command
  // ------------------------------------------------------------------------

  logic start_command;
  logic start_busy;
  logic start_refused;
  logic start_accept;
  logic start_pending;

  assign start_command = register_write & (req_addr == ADDR_CTRL) & req_wdata[0];
  assign start_busy = start_command & pass_active;
  assign start_refused = start_command & ~pass_active & ~layer_ok;
  assign start_accept = start_command & ~pass_active & layer_ok;

  // The start waits for a feature or index block that was accepted before
  // it, while later ones are dropped by the loader.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pass_active <= 1'b0;
      start_pending <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      if (start_accept) begin
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end
      if (start_accept) begin
        start_pending <= 1'b1;
      end else if (~load_block_busy) begin
        start_pending <= 1'b0;
      end
      pass_start <= start_pending & ~load_block_busy;
    end
  end

  // Pass copies
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_unpool <= 1'b0;
      cfg_relu <= 1'b0;
      cfg_vertices <= 9'd0;
      cfg_neighbors <= 4'd0;
      cfg_chunks <= 3'd0;
      cfg_groups <= 6'd0;
      cfg_shift <= 6'd0;
    end else if (start_accept) begin
      cfg_unpool <= layer_unpool;
      cfg_relu <= layer_relu;
      cfg_vertices <= layer_vertices;
      cfg_neighbors <= layer_neighbors;
      cfg_chunks <= layer_chunks;
      cfg_groups <= layer_groups;
      cfg_shift <= quant_shift;
    end
  end

  // ------------------------------------------------------------------------
  // STATUS
  // ------------------------------------------------------------------------

  // Sticky flags, bit i is STATUS bit 8 + i
  logic [3:0] error_flags;
  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign error_set = {start_busy, err_kind, err_load, start_refused};
  assign error_clear = (register_write & (req_addr == ADDR_STATUS)) ? req_wdata[11:8] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_flags <= 4'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // ------------------------------------------------------------------------
  // SAT_COUNT
  // ------------------------------------------------------------------------

  // A pass gives at most 64,512 saturated outputs, so the count never wraps.
  logic [15:0] sat_count;
  logic [4:0]  sat_increment;

  assign sat_increment = {4'd0, quad_saturated} + {1'b0, word_saturated};

  always_ff @(posedge core_clk) begin
    if (core_rst | start_accept) begin
      sat_count <= 16'd0;
    end else if (sat_increment != 5'd0) begin
      sat_count <= sat_count + {11'd0, sat_increment};
    end
  end

  // ------------------------------------------------------------------------
  // Read data and acknowledge
  // ------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (req_addr)
      ADDR_STATUS:    read_data = {20'd0, error_flags, 4'd0, wbuf_full, load_active, pass_active};
      ADDR_LAYER:     read_data = {layer_unpool, layer_relu, layer_groups, 5'd0, layer_chunks,
                                   layer_neighbors, 3'd0, layer_vertices};
      ADDR_QUANT:     read_data = {26'd0, quant_shift};
      ADDR_SAT_COUNT: read_data = {16'd0, sat_count};
      default:        read_data = 32'd0;
    endcase
  end

  // Read data is held for the fabric side and has no reset
  always_ff @(posedge core_clk) begin
    if (request) begin
      ack_rdata <= read_data;
    end
  end

  // The acknowledge toggle is cleared only while the fabric domain is in
  // reset, when the fabric side takes no change of it as an acknowledge.
  always_ff @(posedge core_clk) begin
    if (fab_rst_seen) begin
      ack_toggle <= 1'b0;
    end else if (request) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Event senders
  // ------------------------------------------------------------------------

  // Bit 0 DONE, bit 1 ERROR
  logic [1:0] event_raise;
  logic [1:0] event_pending;
  logic [1:0] event_toggle;
  logic [1:0] event_send;
  logic [3:0] event_tail;
  logic       event_hold;

  assign event_raise = {|error_set, pass_done & pass_active};

  always_ff @(posedge core_clk) begin
    if (core_rst | fab_rst_seen) begin
      event_tail <= EVENT_TAIL;
    end else if (event_tail != 4'd0) begin
      event_tail <= event_tail - 4'd1;
    end
  end

  assign event_hold = core_rst | fab_rst_seen | (event_tail != 4'd0);

  // A toggle flips again only after the fabric side has acknowledged the
  // last flip, and events raised meanwhile merge into one.
  assign event_send = event_pending & ~(event_toggle ^ event_ack_level) & {2{~event_hold}};

  // Events raised while the fabric domain is in reset are dropped
  always_ff @(posedge core_clk) begin
    if (core_rst | fab_rst_seen) begin
      event_pending <= 2'b00;
    end else begin
      event_pending <= event_raise | (event_pending & ~event_send);
    end
  end

  always_ff @(posedge core_clk) begin
    if (fab_rst_seen) begin
      event_toggle <= 2'b00;
    end else begin
      event_toggle <= event_toggle ^ event_send;
    end
  end

  assign done_toggle = event_toggle[0];
  assign error_toggle = event_toggle[1];

endmodule

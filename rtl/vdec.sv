// ==========================================================================
// vdec.sv: mesh-convolution vertex decoder top
// ==========================================================================

module vdec #(
  parameter int NUM_COLUMNS   = 4,
  parameter int FEATURE_WORDS = 256
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // load stream
  input  logic         ld_valid,
  input  logic [127:0] ld_data,
  output logic         ld_ready,

  // result stream
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // scan
  input  logic         scan_en,
  // Chains are stitched during layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int RESULT_DEPTH = 16;

  // Feature bank words: 256 or 128, addressed by the low address bits
  localparam int FEATURE_ADDR_BITS = $clog2(FEATURE_WORDS);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic fab_rst;

  vdec_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  vdec_reset_sync u_fab_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .rst   (fab_rst)
  );

  // --------------------------------------------------------------------------
  // AHB slave and registers
  // --------------------------------------------------------------------------

  logic        req_toggle;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        done_toggle;
  logic        error_toggle;
  logic        done_ack;
  logic        error_ack;

  vdec_ahb #(
    .NUM_COLUMNS   (NUM_COLUMNS),
    .FEATURE_WORDS (FEATURE_WORDS)
  ) u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .core_rst      (core_rst),
    .done_toggle   (done_toggle),
    .error_toggle  (error_toggle),
    .done_ack      (done_ack),
    .error_ack     (error_ack)
  );

  logic       pass_start;
  logic       pass_active;
  logic       pass_done;
  logic       cfg_unpool;
  logic       cfg_relu;
  logic [8:0] cfg_vertices;
  logic [3:0] cfg_neighbors;
  logic [2:0] cfg_chunks;
  logic [5:0] cfg_groups;
  logic [5:0] cfg_shift;
  logic       load_active;
  logic       load_block_busy;
  logic       err_load;
  logic       err_kind;
  logic [1:0] wbuf_full;
  logic [1:0] wbuf_release;
  logic       quad_saturated;
  logic [3:0] word_saturated;

  vdec_regs #(
    .FEATURE_WORDS (FEATURE_WORDS)
  ) u_regs (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .fab_rst         (fab_rst),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .done_toggle     (done_toggle),
    .error_toggle    (error_toggle),
    .done_ack        (done_ack),
    .error_ack       (error_ack),
    .pass_start      (pass_start),
    .pass_active     (pass_active),
    .cfg_unpool      (cfg_unpool),
    .cfg_relu        (cfg_relu),
    .cfg_vertices    (cfg_vertices),
    .cfg_neighbors   (cfg_neighbors),
    .cfg_chunks      (cfg_chunks),
    .cfg_groups      (cfg_groups),
    .cfg_shift       (cfg_shift),
    .pass_done       (pass_done),
    .load_active     (load_active),
    .load_block_busy (load_block_busy),
    .err_load        (err_load),
    .err_kind        (err_kind),
    .wbuf_full       (wbuf_full),
    .quad_saturated  (quad_saturated),
    .word_saturated  (word_saturated)
  );

  // --------------------------------------------------------------------------
  // Load unit and memories
  // --------------------------------------------------------------------------

  logic [3:0]         feat_wr_en;
  logic [3:0][7:0]    feat_wr_addr;
  logic [3:0][63:0]   feat_wr_data;
  logic               index_wr_en;
  logic [7:0]         index_wr_addr;
  logic [127:0]       index_wr_data;
  logic [1:0]         weight_wr_en;
  logic [1:0][5:0]    weight_wr_addr;
  logic [1:0][255:0]  weight_wr_data;

  vdec_load u_load (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_ready        (ld_ready),
    .pass_active     (pass_active),
    .load_active     (load_active),
    .load_block_busy (load_block_busy),
    .err_load        (err_load),
    .err_kind        (err_kind),
    .wbuf_full       (wbuf_full),
    .wbuf_release    (wbuf_release),
    .feat_wr_en      (feat_wr_en),
    .feat_wr_addr    (feat_wr_addr),
    .feat_wr_data    (feat_wr_data),
    .index_wr_en     (index_wr_en),
    .index_wr_addr   (index_wr_addr),
    .index_wr_data   (index_wr_data),
    .weight_wr_en    (weight_wr_en),
    .weight_wr_addr  (weight_wr_addr),
    .weight_wr_data  (weight_wr_data)
  );

  logic [3:0]         bank_rd_en;
  logic [3:0][7:0]    bank_rd_addr;
  logic [3:0][63:0]   bank_rd_data;

  vdec_sram_feature #(
    .WORDS (FEATURE_WORDS)
  ) u_feature_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0][FEATURE_ADDR_BITS-1:0]),
    .rd_data (bank_rd_data[0]),
    .wr_en   (feat_wr_en[0]),
    .wr_addr (feat_wr_addr[0][FEATURE_ADDR_BITS-1:0]),
    .wr_data (feat_wr_data[0])
  );

  vdec_sram_feature #(
    .WORDS (FEATURE_WORDS)
  ) u_feature_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1][FEATURE_ADDR_BITS-1:0]),
    .rd_data (bank_rd_data[1]),
    .wr_en   (feat_wr_en[1]),
    .wr_addr (feat_wr_addr[1][FEATURE_ADDR_BITS-1:0]),
    .wr_data (feat_wr_data[1])
  );

  vdec_sram_feature #(
    .WORDS (FEATURE_WORDS)
  ) u_feature_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2][FEATURE_ADDR_BITS-1:0]),
    .rd_data (bank_rd_data[2]),
    .wr_en   (feat_wr_en[2]),
    .wr_addr (feat_wr_addr[2][FEATURE_ADDR_BITS-1:0]),
    .wr_data (feat_wr_data[2])
  );

  vdec_sram_feature #(
    .WORDS (FEATURE_WORDS)
  ) u_feature_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3][FEATURE_ADDR_BITS-1:0]),
    .rd_data (bank_rd_data[3]),
    .wr_en   (feat_wr_en[3]),
    .wr_addr (feat_wr_addr[3][FEATURE_ADDR_BITS-1:0]),
    .wr_data (feat_wr_data[3])
  );

  logic               index_rd_en;
  logic [7:0]         index_rd_addr;
  logic [127:0]       index_rd_data;

  vdec_sram_index u_index_table (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (index_rd_en),
    .rd_addr (index_rd_addr),
    .rd_data (index_rd_data),
    .wr_en   (index_wr_en),
    .wr_addr (index_wr_addr),
    .wr_data (index_wr_data)
  );

  logic [1:0]         weight_rd_en;
  logic [5:0]         weight_rd_addr;
  logic [1:0][255:0]  weight_rd_data;

  vdec_sram_weight u_weight_buffer0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (weight_rd_en[0]),
    .rd_addr (weight_rd_addr),
    .rd_data (weight_rd_data[0]),
    .wr_en   (weight_wr_en[0]),
    .wr_addr (weight_wr_addr[0]),
    .wr_data (weight_wr_data[0])
  );

  vdec_sram_weight u_weight_buffer1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (weight_rd_en[1]),
    .rd_addr (weight_rd_addr),
    .rd_data (weight_rd_data[1]),
    .wr_en   (weight_wr_en[1]),
    .wr_addr (weight_wr_addr[1]),
    .wr_data (weight_wr_data[1])
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                         port_a_valid;
  logic [1:0]                   port_a_bank;
  logic [7:0]                   port_a_base;
  logic                         port_a_quad;
  logic                         port_b_valid;
  logic [1:0]                   port_b_bank;
  logic [7:0]                   port_b_base;
  logic                         port_b_quad;
  logic [2:0]                   slot_chunk;
  logic [NUM_COLUMNS-1:0]       column_active;
  logic [NUM_COLUMNS-1:0]       column_valid;
  logic [NUM_COLUMNS-1:0]       column_clear;
  logic [NUM_COLUMNS-1:0][3:0]  weight_select;
  logic [NUM_COLUMNS-1:0]       accumulate_start;
  logic                         bias_load;
  logic                         acc_done;
  logic                         acc_last;
  logic                         requant_busy;
  logic                         unpool_valid;
  logic                         unpool_first;
  logic                         unpool_last;
  logic [7:0]                   unpool_weight_a;
  logic [7:0]                   unpool_weight_b;
  logic                         unpool_busy;
  logic                         credit_return;

  vdec_seq #(
    .NUM_COLUMNS (NUM_COLUMNS),
    .CREDITS     (RESULT_DEPTH)
  ) u_seq (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .pass_start       (pass_start),
    .cfg_unpool       (cfg_unpool),
    .cfg_vertices     (cfg_vertices),
    .cfg_neighbors    (cfg_neighbors),
    .cfg_chunks       (cfg_chunks),
    .cfg_groups       (cfg_groups),
    .pass_done        (pass_done),
    .index_rd_en      (index_rd_en),
    .index_rd_addr    (index_rd_addr),
    .index_rd_data    (index_rd_data),
    .wbuf_full        (wbuf_full),
    .wbuf_release     (wbuf_release),
    .weight_rd_en     (weight_rd_en),
    .weight_rd_addr   (weight_rd_addr),
    .port_a_valid     (port_a_valid),
    .port_a_bank      (port_a_bank),
    .port_a_base      (port_a_base),
    .port_a_quad      (port_a_quad),
    .port_b_valid     (port_b_valid),
    .port_b_bank      (port_b_bank),
    .port_b_base      (port_b_base),
    .port_b_quad      (port_b_quad),
    .slot_chunk       (slot_chunk),
    .column_active    (column_active),
    .column_valid     (column_valid),
    .column_clear     (column_clear),
    .weight_select    (weight_select),
    .accumulate_start (accumulate_start),
    .bias_load        (bias_load),
    .acc_done         (acc_done),
    .acc_last         (acc_last),
    .requant_busy     (requant_busy),
    .unpool_valid     (unpool_valid),
    .unpool_first     (unpool_first),
    .unpool_last      (unpool_last),
    .unpool_weight_a  (unpool_weight_a),
    .unpool_weight_b  (unpool_weight_b),
    .unpool_busy      (unpool_busy),
    .credit_return    (credit_return)
  );

  // --------------------------------------------------------------------------
  // Gather and MAC array
  // --------------------------------------------------------------------------

  logic [NUM_COLUMNS-1:0][31:0] operand_a;
  logic [NUM_COLUMNS-1:0][31:0] operand_b;
  logic [63:0]                  unpool_a;
  logic [63:0]                  unpool_b;

  vdec_gather #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_gather (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .cfg_unpool    (cfg_unpool),
    .port_a_valid  (port_a_valid),
    .port_a_bank   (port_a_bank),
    .port_a_base   (port_a_base),
    .port_a_quad   (port_a_quad),
    .port_b_valid  (port_b_valid),
    .port_b_bank   (port_b_bank),
    .port_b_base   (port_b_base),
    .port_b_quad   (port_b_quad),
    .slot_chunk    (slot_chunk),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .unpool_a      (unpool_a),
    .unpool_b      (unpool_b)
  );

  // Bits 255:192 of the bias word, held by column 3, are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_COLUMNS-1:0][63:0] column_weight;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_COLUMNS-1:0][31:0] acc_sum;

  for (genvar i = 0; i < NUM_COLUMNS; i++) begin : gen_column
    vdec_mac_column u_column (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .scan_en          (scan_en),
      .issue_active     (column_active[i]),
      .issue_valid      (column_valid[i]),
      .issue_clear      (column_clear[i]),
      .weight_select    (weight_select[i]),
      .weight_read0     (weight_rd_data[0][64*i +: 64]),
      .weight_read1     (weight_rd_data[1][64*i +: 64]),
      .operand_a        (operand_a[i]),
      .operand_b        (operand_b[i]),
      .weight_word      (column_weight[i]),
      .accumulate_start (accumulate_start[i]),
      .acc_sum          (acc_sum[i])
    );
  end

  // The bias and scale word passes through the weight registers of
  // columns 0 to 2 on its way to the requantizer.
  logic [191:0] bias_word;

  for (genvar i = 0; i < 3; i++) begin : gen_bias_word
    if (i < NUM_COLUMNS) begin : gen_column_part
      assign bias_word[64*i +: 64] = column_weight[i];
    end else begin : gen_zero_part
      assign bias_word[64*i +: 64] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Requantizer, interpolator and result queue
  // --------------------------------------------------------------------------

  logic        quad_valid;
  logic [31:0] quad_data;
  logic        quad_last;
  logic        word_valid;
  logic [63:0] word_data;

  vdec_requant #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_requant (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .cfg_relu       (cfg_relu),
    .cfg_shift      (cfg_shift),
    .bias_load      (bias_load),
    .bias_word      (bias_word),
    .acc_done       (acc_done),
    .acc_sum        (acc_sum),
    .acc_last       (acc_last),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_last      (quad_last),
    .quad_saturated (quad_saturated),
    .busy           (requant_busy)
  );

  vdec_unpool u_unpool (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .unpool_valid    (unpool_valid),
    .unpool_first    (unpool_first),
    .unpool_last     (unpool_last),
    .unpool_a        (unpool_a),
    .unpool_b        (unpool_b),
    .unpool_weight_a (unpool_weight_a),
    .unpool_weight_b (unpool_weight_b),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_saturated  (word_saturated),
    .busy            (unpool_busy)
  );

  vdec_result #(
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .credit_return (credit_return)
  );

endmodule

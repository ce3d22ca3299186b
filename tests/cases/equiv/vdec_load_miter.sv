// ==========================================================================
// vdec_load_miter.sv: load unit against release 3.0, formal miter
// ==========================================================================

module vdec_load_miter (
  input logic         core_clk,
  input logic         core_rst,
  input logic         ld_valid,
  input logic [127:0] ld_data,
  input logic         pass_active,
  input logic [1:0]   wbuf_release
);

  // ------------------------------------------------------------------------
  // Start-up reset
  // ------------------------------------------------------------------------

  // core_rst is held over the first three edges, then free
  logic [1:0] edges = 2'd0;
  logic       starting;

  assign starting = edges != 2'd3;

  always_ff @(posedge core_clk) begin
    if (starting) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (starting) begin
      assume (core_rst);
    end
  end

  // ------------------------------------------------------------------------
  // Both units, write buses seen with their enables
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic              ld_ready;
    logic              load_active;
    logic              load_block_busy;
    logic              err_load;
    logic              err_kind;
    logic [1:0]        wbuf_full;
    logic [3:0]        feat_wr_en;
    logic [3:0][7:0]   feat_wr_addr;
    logic [3:0][63:0]  feat_wr_data;
    logic              index_wr_en;
    logic [7:0]        index_wr_addr;
    logic [127:0]      index_wr_data;
    logic [1:0]        weight_wr_en;
    logic [1:0][5:0]   weight_wr_addr;
    logic [1:0][255:0] weight_wr_data;
  } outputs_t;

  outputs_t golden;
  outputs_t candidate;

  vdec_load_equiv_golden golden_unit (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_ready        (golden.ld_ready),
    .pass_active     (pass_active),
    .load_active     (golden.load_active),
    .load_block_busy (golden.load_block_busy),
    .err_load        (golden.err_load),
    .err_kind        (golden.err_kind),
    .wbuf_full       (golden.wbuf_full),
    .wbuf_release    (wbuf_release),
    .feat_wr_en      (golden.feat_wr_en),
    .feat_wr_addr    (golden.feat_wr_addr),
    .feat_wr_data    (golden.feat_wr_data),
    .index_wr_en     (golden.index_wr_en),
    .index_wr_addr   (golden.index_wr_addr),
    .index_wr_data   (golden.index_wr_data),
    .weight_wr_en    (golden.weight_wr_en),
    .weight_wr_addr  (golden.weight_wr_addr),
    .weight_wr_data  (golden.weight_wr_data)
  );

  vdec_load_equiv candidate_unit (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_ready        (candidate.ld_ready),
    .pass_active     (pass_active),
    .load_active     (candidate.load_active),
    .load_block_busy (candidate.load_block_busy),
    .err_load        (candidate.err_load),
    .err_kind        (candidate.err_kind),
    .wbuf_full       (candidate.wbuf_full),
    .wbuf_release    (wbuf_release),
    .feat_wr_en      (candidate.feat_wr_en),
    .feat_wr_addr    (candidate.feat_wr_addr),
    .feat_wr_data    (candidate.feat_wr_data),
    .index_wr_en     (candidate.index_wr_en),
    .index_wr_addr   (candidate.index_wr_addr),
    .index_wr_data   (candidate.index_wr_data),
    .weight_wr_en    (candidate.weight_wr_en),
    .weight_wr_addr  (candidate.weight_wr_addr),
    .weight_wr_data  (candidate.weight_wr_data)
  );

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always_comb begin
    if (!starting) begin
      assert (candidate == golden);
    end
  end

endmodule

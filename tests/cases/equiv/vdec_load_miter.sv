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
  // Relation between the two units
  // ------------------------------------------------------------------------

  // The state of the two units is related, so that an induction of two
  // cycles proves the outputs equal in every reachable state. Each line of
  // the relation is itself proved. Every register but the beat register
  // and the write address and data registers holds the same value. The
  // beat register holds the same beat while a beat is held, each write
  // register while its enable is set, and the low half of the weight word
  // while its high beat is awaited.
  localparam logic [2:0] MODE_HEADER = 3'd0;
  localparam logic [2:0] MODE_SETUP  = 3'd1;
  localparam logic [2:0] MODE_WEIGHT = 3'd4;
  localparam logic [2:0] MODE_DROP   = 3'd5;

  // The copies and flags that follow the mode within each unit, stated on
  // release 3.0's; the candidate's equal them below.
  always_comb begin
    if (!starting) begin
      assert (golden_unit.unit.mode <= MODE_DROP);
      assert (golden_unit.unit.setup_cycle == (golden_unit.unit.mode == MODE_SETUP));
      assert (golden_unit.unit.block_open == (golden_unit.unit.mode != MODE_HEADER));
      assert (golden_unit.unit.half_copy == {8{golden_unit.unit.half}});
      assert (golden_unit.unit.weight_low_copy
              == {16{golden_unit.unit.mode == MODE_WEIGHT && !golden_unit.unit.half}});
      assert (golden_unit.unit.ready_copy == {16{golden_unit.unit.ready_port}});
      assert (!golden_unit.unit.weight_last || golden_unit.unit.weight_enable != 2'b00);
    end
  end

  always_comb begin
    if (!starting) begin
      assert (golden_unit.unit.beat_valid == candidate_unit.unit.beat_valid);
      assert (golden_unit.unit.ready_port == candidate_unit.unit.ready_port);
      assert (golden_unit.unit.ready_copy == candidate_unit.unit.ready_copy);
      assert (golden_unit.unit.mode == candidate_unit.unit.mode);
      assert (golden_unit.unit.half == candidate_unit.unit.half);
      assert (golden_unit.unit.half_copy == candidate_unit.unit.half_copy);
      assert (golden_unit.unit.weight_low_copy == candidate_unit.unit.weight_low_copy);
      assert (golden_unit.unit.block_open == candidate_unit.unit.block_open);
      assert (golden_unit.unit.setup_cycle == candidate_unit.unit.setup_cycle);
      assert (golden_unit.unit.position == candidate_unit.unit.position);
      assert (golden_unit.unit.word == candidate_unit.unit.word);
      assert (golden_unit.unit.chunks_last == candidate_unit.unit.chunks_last);
      assert (golden_unit.unit.row_step == candidate_unit.unit.row_step);
      assert (golden_unit.unit.row_base == candidate_unit.unit.row_base);
      assert (golden_unit.unit.remaining == candidate_unit.unit.remaining);
      assert (golden_unit.unit.fill_select == candidate_unit.unit.fill_select);
      assert (golden_unit.unit.head_first == candidate_unit.unit.head_first);
      assert (golden_unit.unit.head_count == candidate_unit.unit.head_count);
      assert (golden_unit.unit.head_chunks == candidate_unit.unit.head_chunks);
      assert (golden_unit.unit.head_chunks_copy == candidate_unit.unit.head_chunks_copy);
      assert (golden_unit.unit.head_beats == candidate_unit.unit.head_beats);
      assert (golden_unit.unit.head_feature == candidate_unit.unit.head_feature);
      assert (golden_unit.unit.head_index == candidate_unit.unit.head_index);
      assert (golden_unit.unit.head_drop == candidate_unit.unit.head_drop);
      assert (golden_unit.unit.load_error == candidate_unit.unit.load_error);
      assert (golden_unit.unit.kind_error == candidate_unit.unit.kind_error);
      assert (golden_unit.unit.feature_enable == candidate_unit.unit.feature_enable);
      assert (golden_unit.unit.index_enable == candidate_unit.unit.index_enable);
      assert (golden_unit.unit.weight_enable == candidate_unit.unit.weight_enable);
      assert (golden_unit.unit.weight_last == candidate_unit.unit.weight_last);
      assert (golden_unit.unit.wbuf_full == candidate_unit.unit.wbuf_full);

      assert (!golden_unit.unit.beat_valid || golden_unit.unit.beat == candidate_unit.unit.beat);
      for (int bank = 0; bank < 4; bank++) begin
        if (golden_unit.unit.feature_enable[bank]) begin
          assert (golden_unit.unit.feature_addr[bank] == candidate_unit.unit.feature_addr[bank]);
          assert (golden_unit.unit.feature_data[bank] == candidate_unit.unit.feature_data[bank]);
        end
      end
      if (golden_unit.unit.index_enable) begin
        assert (golden_unit.unit.index_wr_addr == candidate_unit.unit.index_wr_addr);
        assert (golden_unit.unit.index_wr_data == candidate_unit.unit.index_wr_data);
      end
      if (golden_unit.unit.weight_enable != 2'b00) begin
        assert (golden_unit.unit.weight_wr_addr == candidate_unit.unit.weight_wr_addr);
        assert (golden_unit.unit.weight_data == candidate_unit.unit.weight_data);
      end
      if (golden_unit.unit.mode == MODE_WEIGHT && golden_unit.unit.half) begin
        assert (golden_unit.unit.weight_data[127:0] == candidate_unit.unit.weight_data[127:0]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always_comb begin
    if (!starting) begin
      assert (candidate == golden);
    end
  end

endmodule

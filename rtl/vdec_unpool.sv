// ==========================================================================
// vdec_unpool.sv: weighted blend of coarse feature words
// ==========================================================================

module vdec_unpool (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unpool_valid,
  input  logic        unpool_first,
  input  logic        unpool_last,
  input  logic [63:0] unpool_a,
  input  logic [63:0] unpool_b,
  input  logic [7:0]  unpool_weight_a,
  input  logic [7:0]  unpool_weight_b,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_saturated,
  output logic        busy
);

  localparam int LANES         = 8;
  localparam int SUM_WIDTH     = 18;
  localparam int WORD_COPIES   = 4;
  localparam int LANES_PER_COPY = LANES / WORD_COPIES;
  localparam int CLEAR_SPAN    = 9;
  localparam int TREE_LEVELS   = 6;
  localparam int TREE_ROWS [0:TREE_LEVELS] = '{16, 11, 8, 6, 4, 3, 2};

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  logic stage0_valid;
  logic stage1_valid;
  logic complete;
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = core_rst | unpool_valid | stage0_valid | stage1_valid | complete | word_valid;

  vdec_clock_gate pipe_gate (
    .clk       (core_clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // ------------------------------------------------------------------------
  // Stage 0: operand registers
  // ------------------------------------------------------------------------

  // Each weight bit reaches 64 partial-product gates, so the weights are
  // held in a copy per lane. A cycle without valid operands loads zero
  // weights. A separate valid register would be merged into every
  // partial-product gate by synthesis, far over the fan-out limit.
  logic [63:0]                    operand_a;
  logic [63:0]                    operand_b;
  logic [LANES-1:0][7:0]          weight_a_copy;
  logic [LANES-1:0][7:0]          weight_b_copy;
  logic                           stage0_first;
  logic                           stage0_last;
  logic                           word_open;

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      operand_a <= '0;
      operand_b <= '0;
      weight_a_copy <= '0;
      weight_b_copy <= '0;
      stage0_valid <= 1'b0;
      stage0_first <= 1'b0;
      stage0_last <= 1'b0;
      word_open <= 1'b0;
    end else begin
      operand_a <= unpool_a;
      operand_b <= unpool_b;
      weight_a_copy <= {LANES{unpool_weight_a & {8{unpool_valid}}}};
      weight_b_copy <= {LANES{unpool_weight_b & {8{unpool_valid}}}};
      stage0_valid <= unpool_valid;
      stage0_first <= unpool_valid & unpool_first;
      stage0_last <= unpool_valid & unpool_last;
      if (unpool_valid & unpool_last) begin
        word_open <= 1'b0;
      end else if (unpool_valid & unpool_first) begin
        word_open <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: partial products to carry-save form
  // ------------------------------------------------------------------------

  // A cycle without valid operands has zero weights, so its products are
  // zero and the accumulators can add on every edge. Rows use an inverted
  // sign bit, and each product folds its constant 2^17 + 2^16 + 2^15 + 2^7
  // into its first row in place of sign extension.
  logic [LANES-1:0][7:0]          sign_a;
  logic [LANES-1:0][7:0]          sign_b;
  logic [SUM_WIDTH-1:0]           tree [0:LANES-1][0:TREE_LEVELS][0:15];
  logic [LANES-1:0][SUM_WIDTH-1:0] product_sum;
  logic [LANES-1:0][SUM_WIDTH-1:0] product_carry;
  logic [LANES-1:0][1:0]          first_copy;
  logic                           stage1_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 0; level <= TREE_LEVELS; level++) begin
        for (int row = 0; row < 16; row++) begin
          tree[lane][level][row] = '0;
        end
      end

      for (int k = 0; k < 8; k++) begin
        sign_a[lane][k] = operand_a[8*lane + 7] & weight_a_copy[lane][k];
        sign_b[lane][k] = operand_b[8*lane + 7] & weight_b_copy[lane][k];
        for (int j = 0; j < 7; j++) begin
          tree[lane][0][k][j + k] = operand_a[8*lane + j] & weight_a_copy[lane][k];
          tree[lane][0][8 + k][j + k] = operand_b[8*lane + j] & weight_b_copy[lane][k];
        end
        tree[lane][0][k][7 + k] = ~sign_a[lane][k];
        tree[lane][0][8 + k][7 + k] = ~sign_b[lane][k];
      end
      tree[lane][0][0][8:7] = {~sign_a[lane][0], sign_a[lane][0]};
      tree[lane][0][0][SUM_WIDTH-1:15] = 3'b111;
      tree[lane][0][8][8:7] = {~sign_b[lane][0], sign_b[lane][0]};
      tree[lane][0][8][SUM_WIDTH-1:15] = 3'b111;

      for (int level = 1; level <= TREE_LEVELS; level++) begin
        for (int group = 0; group < TREE_ROWS[level-1] / 3; group++) begin
          tree[lane][level][2*group] = tree[lane][level-1][3*group]
                                     ^ tree[lane][level-1][3*group+1]
                                     ^ tree[lane][level-1][3*group+2];
          tree[lane][level][2*group+1] = ((tree[lane][level-1][3*group] & tree[lane][level-1][3*group+1])
                                       | (tree[lane][level-1][3*group] & tree[lane][level-1][3*group+2])
                                       | (tree[lane][level-1][3*group+1] & tree[lane][level-1][3*group+2])) << 1;
        end
        for (int rest = 0; rest < TREE_ROWS[level-1] % 3; rest++) begin
          tree[lane][level][2*(TREE_ROWS[level-1]/3) + rest] = tree[lane][level-1][3*(TREE_ROWS[level-1]/3) + rest];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      product_sum <= '0;
      product_carry <= '0;
      first_copy <= '0;
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        product_sum[lane] <= tree[lane][TREE_LEVELS][0];
        product_carry[lane] <= tree[lane][TREE_LEVELS][1];
      end
      first_copy <= {(2*LANES){stage0_first}};
      stage1_valid <= stage0_valid;
      stage1_last <= stage0_last;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: lane accumulators
  // ------------------------------------------------------------------------

  // A new word starts from 128 rather than 0, which adds the rounding half
  // before the final shift.
  logic [LANES-1:0][SUM_WIDTH-1:0] accumulator;
  logic [LANES-1:0][SUM_WIDTH-1:0] base;
  logic [WORD_COPIES-1:0]          complete_copy;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < SUM_WIDTH; i++) begin
        if (i == 7) begin
          base[lane][i] = accumulator[lane][i] | first_copy[lane][i / CLEAR_SPAN];
        end else begin
          base[lane][i] = accumulator[lane][i] & ~first_copy[lane][i / CLEAR_SPAN];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      accumulator <= '0;
      complete <= 1'b0;
      complete_copy <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        accumulator[lane] <= base[lane] + product_sum[lane] + product_carry[lane];
      end
      complete <= stage1_last;
      complete_copy <= {WORD_COPIES{stage1_last}};
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: shift and saturate
  // ------------------------------------------------------------------------

  logic [LANES-1:0][7:0] blended;
  logic [LANES-1:0]      lane_saturated;
  logic [3:0]            saturated_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_saturated[lane] = 1'b1;
      if (accumulator[lane][SUM_WIDTH-1:15] == 3'b000 || accumulator[lane][SUM_WIDTH-1:15] == 3'b111) begin
        blended[lane] = accumulator[lane][15:8];
        lane_saturated[lane] = 1'b0;
      end else if (accumulator[lane][SUM_WIDTH-1]) begin
        blended[lane] = 8'h80;
      end else begin
        blended[lane] = 8'h7f;
      end
    end
  end

  always_comb begin
    saturated_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      saturated_count = saturated_count + {3'd0, lane_saturated[lane]};
    end
  end

  // The word is zero outside its valid cycle, which lets the result packer
  // merge it without a select.
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      word_data <= '0;
      word_valid <= 1'b0;
      word_saturated <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_data[8*lane +: 8] <= blended[lane] & {8{complete_copy[lane / LANES_PER_COPY]}};
      end
      word_valid <= complete;
      word_saturated <= saturated_count & {4{complete}};
    end
  end

  // ------------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------------

  assign busy = unpool_valid | word_open | stage0_valid | stage1_valid | complete | word_valid;

endmodule

// ==========================================================================
// vdec_requant.sv: bias, scale, rounding and saturation of sums
// ==========================================================================

module vdec_requant #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         scan_en,
  input  logic                         cfg_relu,
  input  logic [5:0]                   cfg_shift,
  input  logic                         bias_load,
  input  logic [191:0]                 bias_word,
  input  logic                         acc_done,
  input  logic [NUM_COLUMNS-1:0][31:0] acc_sum,
  input  logic                         acc_last,
  output logic                         quad_valid,
  output logic [31:0]                  quad_data,
  output logic                         quad_last,
  output logic                         quad_saturated,
  output logic                         busy
);

  localparam int LAST          = NUM_COLUMNS - 1;
  localparam int SUM_WIDTH     = 33;
  localparam int SCALE_WIDTH   = 16;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + SCALE_WIDTH;
  localparam int SHIFT_WIDTH   = PRODUCT_WIDTH + 1;
  localparam int SCALE_COPIES  = 3;
  localparam int SCALE_SPAN    = 11;
  localparam int SHIFT_COPIES  = 8;
  localparam int SHIFT_SPAN    = 7;
  localparam int TREE_LEVELS   = 6;
  localparam int TREE_ROWS [0:TREE_LEVELS] = '{16, 11, 8, 6, 4, 3, 2};
  localparam int SHIFT_LEVELS  = 6;
  localparam int SHIFT_BIT [0:SHIFT_LEVELS-1] = '{5, 4, 3, 2, 1, 0};
  localparam int SHIFT_DISTANCE [0:SHIFT_LEVELS-1] = '{32, 16, 8, 4, 2, 1};

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  // The capture and bias registers load on every edge that their gate
  // passes, so acc_done and bias_load reach one gate each instead of a
  // select on every bit.
  logic pipe_enable;
  logic capture_enable;
  logic bias_enable;
  logic pipe_clk;
  logic capture_clk;
  logic bias_clk;

  assign capture_enable = core_rst | acc_done;
  assign bias_enable = core_rst | bias_load;
  assign pipe_enable = core_rst | busy;

  vdec_clock_gate pipe_gate (
    .clk       (core_clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  vdec_clock_gate capture_gate (
    .clk       (core_clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  vdec_clock_gate bias_gate (
    .clk       (core_clk),
    .enable    (bias_enable),
    .scan_en   (scan_en),
    .gated_clk (bias_clk)
  );

  // ------------------------------------------------------------------------
  // Bias and scale of the group
  // ------------------------------------------------------------------------

  logic [NUM_COLUMNS-1:0][31:0] bias;
  logic [NUM_COLUMNS-1:0][15:0] scale;

  always_ff @(posedge bias_clk) begin
    if (core_rst) begin
      bias <= '0;
      scale <= '0;
    end else begin
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        bias[c] <= bias_word[32*c +: 32];
        scale[c] <= bias_word[128 + 16*c +: 16];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sum capture
  // ------------------------------------------------------------------------

  logic [NUM_COLUMNS-1:0][31:0] capture_sum;
  logic                         capture_last;

  always_ff @(posedge capture_clk) begin
    if (core_rst) begin
      capture_sum <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_sum <= acc_sum;
      capture_last <= acc_last;
    end
  end

  // ------------------------------------------------------------------------
  // Channel sequence
  // ------------------------------------------------------------------------

  logic [NUM_COLUMNS-1:0]      channel_step;
  logic [NUM_COLUMNS-1:0]      step_next;
  logic [NUM_COLUMNS-1:0][3:0] select_acc;
  logic [NUM_COLUMNS-1:0][3:0] select_bias;
  logic [NUM_COLUMNS-1:0]      select_scale;

  assign step_next = {channel_step[NUM_COLUMNS-2:0], acc_done};

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      channel_step <= '0;
      select_acc <= '0;
      select_bias <= '0;
      select_scale <= '0;
    end else begin
      channel_step <= step_next;
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        select_acc[c] <= {4{step_next[c]}};
        select_bias[c] <= {4{step_next[c]}};
      end
      select_scale <= step_next;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: operand select and bias add
  // ------------------------------------------------------------------------

  logic [31:0]                                 chosen_acc;
  logic [31:0]                                 chosen_bias;
  logic [SUM_WIDTH-1:0]                        biased_next;
  logic [SCALE_WIDTH-1:0]                      chosen_scale;
  logic [1:0][SUM_WIDTH-1:0]                   biased;
  logic [SCALE_COPIES-1:0][SCALE_WIDTH-1:0]    scale_copy;
  logic [NUM_COLUMNS-1:0]                      stage1_channel;
  logic                                        stage1_last;

  always_comb begin
    chosen_acc = '0;
    chosen_bias = '0;
    chosen_scale = '0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      for (int part = 0; part < 4; part++) begin
        chosen_acc[8*part +: 8] = chosen_acc[8*part +: 8] | (capture_sum[c][8*part +: 8] & {8{select_acc[c][part]}});
        chosen_bias[8*part +: 8] = chosen_bias[8*part +: 8] | (bias[c][8*part +: 8] & {8{select_bias[c][part]}});
      end
      chosen_scale = chosen_scale | (scale[c] & {SCALE_WIDTH{select_scale[c]}});
    end
  end

  assign biased_next = {chosen_acc[31], chosen_acc} + {chosen_bias[31], chosen_bias};

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      biased <= '0;
      scale_copy <= '0;
      stage1_channel <= '0;
      stage1_last <= 1'b0;
    end else begin
      biased <= {2{biased_next}};
      scale_copy <= {SCALE_COPIES{chosen_scale}};
      stage1_channel <= channel_step;
      stage1_last <= capture_last;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: partial products to carry-save form
  // ------------------------------------------------------------------------

  // Each row is the 33-bit sum times one scale bit, taken from one of two
  // copies of the sum. The sign bit of a row is inverted and the constant
  // 2^48 + 2^32 is folded into row 0, which replaces the sign extension of
  // every row (mod 2^49).
  logic [SCALE_WIDTH-1:0]   sign_term;
  logic [PRODUCT_WIDTH-1:0] tree [0:TREE_LEVELS][0:15];
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [NUM_COLUMNS-1:0]   stage2_channel;
  logic                     stage2_last;

  always_comb begin
    for (int level = 0; level <= TREE_LEVELS; level++) begin
      for (int row = 0; row < 16; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int k = 0; k < SCALE_WIDTH; k++) begin
      sign_term[k] = biased[k / 8][SUM_WIDTH-1] & scale_copy[SCALE_COPIES-1][k];
      for (int j = 0; j < SUM_WIDTH - 1; j++) begin
        tree[0][k][j + k] = biased[k / 8][j] & scale_copy[j / SCALE_SPAN][k];
      end
      if (k == 0) begin
        tree[0][0][SUM_WIDTH-1] = sign_term[0];
        tree[0][0][SUM_WIDTH] = ~sign_term[0];
        tree[0][0][PRODUCT_WIDTH-1] = 1'b1;
      end else begin
        tree[0][k][SUM_WIDTH - 1 + k] = ~sign_term[k];
      end
    end

    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int group = 0; group < TREE_ROWS[level-1] / 3; group++) begin
        tree[level][2*group] = tree[level-1][3*group] ^ tree[level-1][3*group+1] ^ tree[level-1][3*group+2];
        tree[level][2*group+1] = ((tree[level-1][3*group] & tree[level-1][3*group+1])
                                | (tree[level-1][3*group] & tree[level-1][3*group+2])
                                | (tree[level-1][3*group+1] & tree[level-1][3*group+2])) << 1;
      end
      for (int rest = 0; rest < TREE_ROWS[level-1] % 3; rest++) begin
        tree[level][2*(TREE_ROWS[level-1]/3) + rest] = tree[level-1][3*(TREE_ROWS[level-1]/3) + rest];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      product_sum <= '0;
      product_carry <= '0;
      stage2_channel <= '0;
      stage2_last <= 1'b0;
    end else begin
      product_sum <= tree[TREE_LEVELS][0];
      product_carry <= tree[TREE_LEVELS][1];
      stage2_channel <= stage1_channel;
      stage2_last <= stage1_last;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: final product add
  // ------------------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0]                   product_next;
  logic [PRODUCT_WIDTH-1:0]                   product;
  logic [1:0]                                 product_sign;
  logic [NUM_COLUMNS-1:0]                     stage3_channel;
  logic                                       stage3_last;
  logic [SHIFT_LEVELS-1:0][SHIFT_COPIES-1:0]  shift_copy;
  logic                                       relu_copy;

  assign product_next = product_sum + product_carry;

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      product <= '0;
      product_sign <= '0;
      stage3_channel <= '0;
      stage3_last <= 1'b0;
      shift_copy <= '0;
      relu_copy <= 1'b0;
    end else begin
      product <= product_next;
      product_sign <= {2{product_next[PRODUCT_WIDTH-1]}};
      stage3_channel <= stage2_channel;
      stage3_last <= stage2_last;
      for (int b = 0; b < SHIFT_LEVELS; b++) begin
        shift_copy[b] <= {SHIFT_COPIES{cfg_shift[b]}};
      end
      relu_copy <= cfg_relu;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: arithmetic shift with guard and sticky bits
  // ------------------------------------------------------------------------

  // Bit 0 of the shifter is the guard bit. Bits that leave it are ORed
  // into the sticky bit at each level. The first level fills 32 bits with
  // the sign, so it takes the sign from two register copies.
  logic [SHIFT_WIDTH-1:0]   shifter [0:SHIFT_LEVELS];
  logic                     sticky_chain [0:SHIFT_LEVELS];
  logic                     dropped [0:SHIFT_LEVELS-1];
  logic [PRODUCT_WIDTH-1:0] floor_value;
  logic                     guard;
  logic [7:0]               floor_byte;
  logic                     overflow;
  logic                     underflow;
  logic                     round_up;
  logic                     upper_ones;
  logic [NUM_COLUMNS-1:0]   stage4_channel;
  logic [1:0]               stage4_final;
  logic                     stage4_last;

  always_comb begin
    shifter[0] = {product, 1'b0};
    sticky_chain[0] = 1'b0;
    for (int level = 0; level < SHIFT_LEVELS; level++) begin
      dropped[level] = 1'b0;
      for (int i = 0; i < SHIFT_WIDTH; i++) begin
        if (i < SHIFT_DISTANCE[level]) begin
          dropped[level] = dropped[level] | shifter[level][i];
        end
        if (i + SHIFT_DISTANCE[level] < SHIFT_WIDTH) begin
          shifter[level+1][i] = shift_copy[SHIFT_BIT[level]][i / SHIFT_SPAN]
                              ? shifter[level][i + SHIFT_DISTANCE[level]]
                              : shifter[level][i];
        end else if (level == 0) begin
          shifter[level+1][i] = shift_copy[SHIFT_BIT[level]][i / SHIFT_SPAN]
                              ? product_sign[(i + SHIFT_DISTANCE[level] - SHIFT_WIDTH) / 16]
                              : shifter[level][i];
        end else begin
          shifter[level+1][i] = shift_copy[SHIFT_BIT[level]][i / SHIFT_SPAN]
                              ? shifter[level][SHIFT_WIDTH-1]
                              : shifter[level][i];
        end
      end
      sticky_chain[level+1] = sticky_chain[level] | (dropped[level] & shift_copy[SHIFT_BIT[level]][SHIFT_COPIES-1]);
    end
  end

  assign floor_value = shifter[SHIFT_LEVELS][SHIFT_WIDTH-1:1];
  assign guard = shifter[SHIFT_LEVELS][0];

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      floor_byte <= '0;
      overflow <= 1'b0;
      underflow <= 1'b0;
      round_up <= 1'b0;
      upper_ones <= 1'b0;
      stage4_channel <= '0;
      stage4_final <= '0;
      stage4_last <= 1'b0;
    end else begin
      floor_byte <= floor_value[7:0];
      overflow <= ~floor_value[PRODUCT_WIDTH-1] & (|floor_value[PRODUCT_WIDTH-2:7]);
      underflow <= floor_value[PRODUCT_WIDTH-1] & ~(&floor_value[PRODUCT_WIDTH-2:7]);
      round_up <= guard & (sticky_chain[SHIFT_LEVELS] | floor_value[0]);
      upper_ones <= &floor_value[PRODUCT_WIDTH-2:8];
      stage4_channel <= stage3_channel;
      stage4_final <= {2{stage3_channel[LAST]}};
      stage4_last <= stage3_last;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5: round, saturate and ReLU
  // ------------------------------------------------------------------------

  logic [7:0]             rounded;
  logic [7:0]             result_byte;
  logic [31:0]            quad_next;
  logic [LAST-1:0][7:0]   assembled;
  logic                   saturated_high;
  logic                   saturated_low;

  assign rounded = floor_byte + {7'd0, round_up};

  always_comb begin
    if (underflow) begin
      result_byte = 8'h80;
    end else if (overflow | ((floor_byte == 8'h7f) & round_up)) begin
      result_byte = 8'h7f;
    end else begin
      result_byte = rounded;
    end
    if (relu_copy & result_byte[7]) begin
      result_byte = 8'h00;
    end
  end

  // A floor of -129 that rounds up gives -128, which saturation leaves as
  // it is, so that case is not counted as saturated.
  assign saturated_high = overflow | (~underflow & (floor_byte == 8'h7f) & round_up);
  assign saturated_low = underflow & ~relu_copy & ~(upper_ones & (floor_byte == 8'h7f) & round_up);

  always_comb begin
    quad_next = '0;
    for (int c = 0; c < LAST; c++) begin
      quad_next[8*c +: 8] = assembled[c];
    end
    quad_next[8*LAST +: 8] = result_byte;
  end

  // The quad is zero outside its valid cycle, which lets the result
  // packer merge it without a select.
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      assembled <= '0;
      quad_data <= '0;
      quad_valid <= 1'b0;
      quad_last <= 1'b0;
      quad_saturated <= 1'b0;
    end else begin
      for (int c = 0; c < LAST; c++) begin
        if (stage4_channel[c]) begin
          assembled[c] <= result_byte;
        end
      end
      quad_data[15:0] <= quad_next[15:0] & {16{stage4_final[0]}};
      quad_data[31:16] <= quad_next[31:16] & {16{stage4_final[1]}};
      quad_valid <= stage4_channel[LAST];
      quad_last <= stage4_channel[LAST] & stage4_last;
      quad_saturated <= (|stage4_channel) & (saturated_high | saturated_low);
    end
  end

  // ------------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------------

  assign busy = acc_done
              | (|channel_step)
              | (|stage1_channel)
              | (|stage2_channel)
              | (|stage3_channel)
              | (|stage4_channel)
              | quad_valid;

  // The sequencer keeps acc_done pulses at least four cycles apart.
  always_ff @(posedge core_clk) begin
    if (!core_rst && acc_done) begin
      assert (channel_step[LAST-1:0] == '0);
    end
  end

endmodule

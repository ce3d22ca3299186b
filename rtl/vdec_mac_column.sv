// ==========================================================================
// vdec_mac_column.sv: eight multipliers and accumulator of one column
// ==========================================================================

module vdec_mac_column (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // issue stage
  input  logic        issue_active,
  input  logic        issue_valid,
  input  logic        issue_clear,
  input  logic [3:0]  weight_select,
  input  logic [63:0] weight_read0,
  input  logic [63:0] weight_read1,

  // operand stage
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  output logic [63:0] weight_word,
  output logic        accumulate_start,
  output logic [31:0] acc_sum
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       column_clk;
  logic       gate_enable;
  logic       valid_operand;
  logic       clear_operand;
  logic       valid_product;
  logic       clear_product;
  logic [1:0] valid_tree;
  logic [1:0] clear_tree;

  assign gate_enable = core_rst || issue_active || valid_operand || valid_product || (valid_tree != 2'b00);

  vdec_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  // --------------------------------------------------------------------------
  // Weight register
  // --------------------------------------------------------------------------

  // Four select copies of 16 bits each
  always_ff @(posedge column_clk) begin
    if (core_rst) begin
      weight_word   <= '0;
      valid_operand <= 1'b0;
      clear_operand <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        weight_word[16*i +: 16] <= weight_select[i] ? weight_read1[16*i +: 16] : weight_read0[16*i +: 16];
      end
      valid_operand <= issue_valid;
      clear_operand <= issue_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  function automatic logic [31:0] compress16(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = x ^ y ^ z;
    carry = {(x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Lanes 0 to 3 take the port A features, lanes 4 to 7 port B. Each
  // feature arrives as four Booth digits, bit 2i + 1 the sign of digit i and
  // bit 2i set for a digit of +-1.
  logic [7:0][7:0] feature;
  logic [7:0][7:0] weight;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      feature[l]     = operand_a[8*l +: 8];
      feature[l + 4] = operand_b[8*l +: 8];
    end
    weight = weight_word;
  end

  // Digit selects
  logic [7:0][3:0] digit_negative;
  logic [7:0][3:0] digit_one;
  logic [7:0][3:0] digit_two;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 4; i++) begin
        digit_negative[l][i] = feature[l][2*i + 1];
        digit_one[l][i]      = feature[l][2*i];
      end
      digit_two[l][0] = !feature[l][0] && feature[l][1];
      for (int i = 1; i < 4; i++) begin
        digit_two[l][i] = !feature[l][2*i] && (feature[l][2*i + 1] ^ feature[l][2*i - 1]);
      end
    end
  end

  // Row i holds the multiple of the weight chosen by digit i, inverted for
  // a negative digit, with its sign bit inverted. The +1 of a negative digit
  // sits in a free bit of the next row, that of digit 3 in a fifth row. Row
  // 0 also holds the sign constants and 2^15, so the rows add up to the
  // signed product plus 2^15, which lies in 0 to 2^16 - 1. No carry leaves
  // bit 15 at any level, so each lane ends as an exact sum and carry pair.
  // Sum bit 15 and carry bits 1 and 0 are zero for every operand, and are
  // not stored.
  logic [7:0][3:0][8:0]  multiple;
  logic [7:0][4:0][15:0] product_row;
  logic [7:0][15:0]      product_sum_next;
  logic [7:0][15:1]      product_carry_next;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 4; i++) begin
        multiple[l][i] = (({9{digit_one[l][i]}} & {weight[l][7], weight[l]})
                       | ({9{digit_two[l][i]}} & {weight[l], 1'b0}))
                       ^ {9{digit_negative[l][i]}};
      end
      product_row[l][0] = {2'b00, 1'b1, 1'b0, 1'b1, ~multiple[l][0][8], multiple[l][0][8], multiple[l][0]};
      product_row[l][1] = {5'b00000, ~multiple[l][1][8], multiple[l][1][7:0], 1'b0, digit_negative[l][0]};
      product_row[l][2] = {3'b000, ~multiple[l][2][8], multiple[l][2][7:0], 1'b0, digit_negative[l][1], 2'b00};
      product_row[l][3] = {1'b0, ~multiple[l][3][8], multiple[l][3][7:0], 1'b0, digit_negative[l][2], 4'b0000};
      product_row[l][4] = {9'd0, digit_negative[l][3], 6'd0};
    end
  end

  logic [7:0][3:0][15:0] lane_level;
  logic [7:0][15:0]      lane_sum;
  logic [7:0][15:1]      lane_carry;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      {lane_level[l][1], lane_level[l][0]} = compress16(product_row[l][1], product_row[l][2], product_row[l][3]);
      {lane_level[l][3], lane_level[l][2]} = compress16(lane_level[l][0], lane_level[l][1], product_row[l][0]);

      lane_sum[l]   = lane_level[l][2] ^ lane_level[l][3] ^ product_row[l][4];
      lane_carry[l] = (lane_level[l][2][14:0] & lane_level[l][3][14:0])
                    | (lane_level[l][2][14:0] & product_row[l][4][14:0])
                    | (lane_level[l][3][14:0] & product_row[l][4][14:0]);
    end
  end

  // Lane pairs
  // Each pair of lanes adds the sum and carry of its even lane and the sum
  // of its odd lane in one more level, which takes that level out of the
  // column tree. The three rows add up to less than 2^17, so the pair ends
  // as an exact sum (bits 15 to 0) and carry (bits 15 to 1).
  logic [3:0][15:0] pair_sum_next;
  logic [3:0][15:0] pair_carry_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      {pair_carry_next[p], pair_sum_next[p]} = compress16({1'b0, lane_sum[2*p][14:0]},
                                                          {lane_carry[2*p][15:2], 2'b00},
                                                          {1'b0, lane_sum[2*p + 1][14:0]});
    end
  end

  // Entry 2p of product_carry holds the carry of pair p, entry 2p + 1 the
  // carry of odd lane 2p + 1. Bit 1 of an odd lane's carry is always zero,
  // is never read, and leaves no register after synthesis.
  logic [3:0][15:0] product_sum;
  logic [7:0][15:1] product_carry;

  always_ff @(posedge column_clk) begin
    if (core_rst) begin
      product_sum   <= '0;
      product_carry <= '0;
      valid_product <= 1'b0;
      clear_product <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        product_sum[p]         <= pair_sum_next[p];
        product_carry[2*p]     <= pair_carry_next[p][15:1];
        product_carry[2*p + 1] <= {lane_carry[2*p + 1][15:2], 1'b0};
      end
      valid_product <= valid_operand;
      clear_product <= clear_operand;
    end
  end

  // --------------------------------------------------------------------------
  // Column tree
  // --------------------------------------------------------------------------

  // Twelve rows reduce to two in five levels of 3:2 compressors. The rows
  // sum to the eight products plus 2^18, which is taken back at the
  // accumulator, and stay below 2^19. Carry bits 1 and 0 are always zero
  // and are not stored.
  function automatic logic [37:0] compress19(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [18:0] sum;
    logic [18:0] carry;
    sum   = x ^ y ^ z;
    carry = {(x[17:0] & y[17:0]) | (x[17:0] & z[17:0]) | (y[17:0] & z[17:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [11:0][18:0] tree_row;
  logic [7:0][18:0]  tree_level1;
  logic [5:0][18:0]  tree_level2;
  logic [3:0][18:0]  tree_level3;
  logic [2:0][18:0]  tree_level4;
  logic [18:0]       tree_sum_next;
  logic [18:2]       tree_carry_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tree_row[3*p]     = {3'b000, product_sum[p]};
      tree_row[3*p + 1] = {3'b000, product_carry[2*p], 1'b0};
      tree_row[3*p + 2] = {3'b000, product_carry[2*p + 1][15:2], 2'b00};
    end

    for (int g = 0; g < 4; g++) begin
      {tree_level1[2*g + 1], tree_level1[2*g]} = compress19(tree_row[3*g], tree_row[3*g + 1], tree_row[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {tree_level2[2*g + 1], tree_level2[2*g]} = compress19(tree_level1[3*g], tree_level1[3*g + 1], tree_level1[3*g + 2]);
    end
    tree_level2[4] = tree_level1[6];
    tree_level2[5] = tree_level1[7];

    for (int g = 0; g < 2; g++) begin
      {tree_level3[2*g + 1], tree_level3[2*g]} = compress19(tree_level2[3*g], tree_level2[3*g + 1], tree_level2[3*g + 2]);
    end

    {tree_level4[1], tree_level4[0]} = compress19(tree_level3[0], tree_level3[1], tree_level3[2]);
    tree_level4[2] = tree_level3[3];

    tree_sum_next   = tree_level4[0] ^ tree_level4[1] ^ tree_level4[2];
    tree_carry_next = (tree_level4[0][17:1] & tree_level4[1][17:1])
                    | (tree_level4[0][17:1] & tree_level4[2][17:1])
                    | (tree_level4[1][17:1] & tree_level4[2][17:1]);
  end

  logic [18:0] tree_sum;
  logic [18:2] tree_carry;

  always_ff @(posedge column_clk) begin
    if (core_rst) begin
      tree_sum   <= '0;
      tree_carry <= '0;
      valid_tree <= '0;
      clear_tree <= '0;
    end else begin
      tree_sum   <= tree_sum_next;
      tree_carry <= tree_carry_next;
      valid_tree <= {2{valid_product}};
      clear_tree <= {2{clear_product}};
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // The carry word minus 2^18, in 32 bits, is the carry with bit 18
  // cleared when it is set, or with bits 31 to 18 set when it is not.
  logic [31:0] carry_word;
  logic [31:0] acc_base;
  logic [31:0] acc_next;

  assign carry_word = {{14{~tree_carry[18]}}, tree_carry[17:2], 2'b00};
  assign acc_base   = {acc_sum[31:16] & {16{~clear_tree[1]}}, acc_sum[15:0] & {16{~clear_tree[0]}}};
  assign acc_next   = acc_base + {13'd0, tree_sum} + carry_word;

  always_ff @(posedge column_clk) begin
    if (core_rst) begin
      acc_sum <= '0;
    end else begin
      if (valid_tree[0]) begin
        acc_sum[15:0] <= acc_next[15:0];
      end
      if (valid_tree[1]) begin
        acc_sum[31:16] <= acc_next[31:16];
      end
    end
  end

  assign accumulate_start = valid_tree[0] && clear_tree[0];

endmodule

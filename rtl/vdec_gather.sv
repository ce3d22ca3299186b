// ==========================================================================
// vdec_gather.sv: feature bank reads and port crossbar
// ==========================================================================

module vdec_gather #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         cfg_unpool,

  // slot from the sequencer
  input  logic                         port_a_valid,
  input  logic [1:0]                   port_a_bank,
  input  logic [7:0]                   port_a_base,
  input  logic                         port_a_quad,
  input  logic                         port_b_valid,
  input  logic [1:0]                   port_b_bank,
  input  logic [7:0]                   port_b_base,
  input  logic                         port_b_quad,
  input  logic [2:0]                   slot_chunk,

  // feature banks
  output logic [3:0]                   bank_rd_en,
  output logic [3:0][7:0]              bank_rd_addr,
  input  logic [3:0][63:0]             bank_rd_data,

  // operand registers
  output logic [NUM_COLUMNS-1:0][31:0] operand_a,
  output logic [NUM_COLUMNS-1:0][31:0] operand_b,
  output logic [63:0]                  unpool_a,
  output logic [63:0]                  unpool_b
);

  // --------------------------------------------------------------------------
  // Layer copy
  // --------------------------------------------------------------------------

  logic unpool_mode;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      unpool_mode <= 1'b0;
    end else begin
      unpool_mode <= cfg_unpool;
    end
  end

  // --------------------------------------------------------------------------
  // Bank mapping
  // --------------------------------------------------------------------------

  logic [7:0] word_a;
  logic [7:0] word_b;
  logic [3:0] hit_a;
  logic [3:0] hit_b;

  // Vertex v sits in bank v mod 4 at word (v div 4) x CHUNKS + k, modulo
  // 256. The sequencer supplies the bank and the word of chunk 0.
  assign word_a = port_a_base + {5'b00000, slot_chunk};
  assign word_b = port_b_base + {5'b00000, slot_chunk};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hit_a[b]        = port_a_valid && (port_a_bank == 2'(b));
      hit_b[b]        = port_b_valid && (port_b_bank == 2'(b));
      bank_rd_en[b]   = hit_a[b] || hit_b[b];
      bank_rd_addr[b] = hit_a[b] ? word_a : word_b;
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar selects
  // --------------------------------------------------------------------------

  // Bank selects are one-hot and all zero for an idle or null port, which
  // masks the port. Copy i of a select drives bits 16i to 16i+15 of the
  // port word, and quad select copy q of a column drives its operand bits
  // 8q to 8q+7.
  logic [3:0][3:0]             select_a;
  logic [3:0][3:0]             select_b;
  logic [NUM_COLUMNS-1:0][3:0] quad_a;
  logic [NUM_COLUMNS-1:0][3:0] quad_b;

  // In an unpooling pass column copy 0 takes the low half and copy 1 the
  // high half of each port word, which together form the interpolator's
  // 64-bit words.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      select_a <= '0;
      select_b <= '0;
      quad_a   <= '0;
      quad_b   <= '0;
    end else begin
      select_a <= {4{hit_a}};
      select_b <= {4{hit_b}};
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        quad_a[c] <= {4{unpool_mode ? (c == 1) : port_a_quad}};
        quad_b[c] <= {4{unpool_mode ? (c == 1) : port_b_quad}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port words and operand copies
  // --------------------------------------------------------------------------

  logic [63:0] port_word_a;
  logic [63:0] port_word_b;

  always_comb begin
    port_word_a = '0;
    port_word_b = '0;
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 4; b++) begin
        port_word_a[16*i +: 16] = port_word_a[16*i +: 16] | ({16{select_a[i][b]}} & bank_rd_data[b][16*i +: 16]);
        port_word_b[16*i +: 16] = port_word_b[16*i +: 16] | ({16{select_b[i][b]}} & bank_rd_data[b][16*i +: 16]);
      end
    end
  end

  logic [NUM_COLUMNS-1:0][3:0][7:0] feature_a;
  logic [NUM_COLUMNS-1:0][3:0][7:0] feature_b;

  always_comb begin
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      for (int q = 0; q < 4; q++) begin
        feature_a[c][q] = quad_a[c][q] ? port_word_a[32+8*q +: 8] : port_word_a[8*q +: 8];
        feature_b[c][q] = quad_b[c][q] ? port_word_b[32+8*q +: 8] : port_word_b[8*q +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Booth recoding
  // --------------------------------------------------------------------------

  // Each feature is held as four radix-4 Booth digits of two bits. Bit
  // 2i + 1 is the digit's sign, feature bit 2i + 1 itself, and bit 2i is
  // feature bits 2i and 2i - 1 exclusive-ored, set for a digit of +-1. The
  // columns derive the +-2 case from the signs of digits i and i - 1.
  function automatic logic [7:0] booth_digits(input logic [7:0] feature);
    logic [7:0] digits;
    digits = feature;
    for (int i = 1; i < 4; i++) begin
      digits[2*i] = feature[2*i] ^ feature[2*i - 1];
    end
    return digits;
  endfunction

  function automatic logic [7:0] booth_feature(input logic [7:0] digits);
    logic [7:0] feature;
    feature = digits;
    for (int i = 1; i < 4; i++) begin
      feature[2*i] = digits[2*i] ^ digits[2*i - 1];
    end
    return feature;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        for (int q = 0; q < 4; q++) begin
          operand_a[c][8*q +: 8] <= booth_digits(feature_a[c][q]);
          operand_b[c][8*q +: 8] <= booth_digits(feature_b[c][q]);
        end
      end
    end
  end

  // Interpolator words, decoded back to plain features
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      unpool_a[8*q +: 8] = booth_feature(operand_a[q / 4][8*(q % 4) +: 8]);
      unpool_b[8*q +: 8] = booth_feature(operand_b[q / 4][8*(q % 4) +: 8]);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      for (int b = 0; b < 4; b++) begin
        one_word_per_bank : assert (!(hit_a[b] && hit_b[b]) || (word_a == word_b));
      end
    end
  end

endmodule

// ==========================================================================
// vdec_load_equiv.sv: load unit with write buses masked by enable
// ==========================================================================

module vdec_load_equiv (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              ld_valid,
  input  logic [127:0]      ld_data,
  output logic              ld_ready,
  input  logic              pass_active,
  output logic              load_active,
  output logic              load_block_busy,
  output logic              err_load,
  output logic              err_kind,
  output logic [1:0]        wbuf_full,
  input  logic [1:0]        wbuf_release,
  output logic [3:0]        feat_wr_en,
  output logic [3:0][7:0]   feat_wr_addr,
  output logic [3:0][63:0]  feat_wr_data,
  output logic              index_wr_en,
  output logic [7:0]        index_wr_addr,
  output logic [127:0]      index_wr_data,
  output logic [1:0]        weight_wr_en,
  output logic [1:0][5:0]   weight_wr_addr,
  output logic [1:0][255:0] weight_wr_data
);

  logic [3:0][7:0]   feature_addr;
  logic [3:0][63:0]  feature_data;
  logic [7:0]        index_addr;
  logic [127:0]      index_data;
  logic [1:0][5:0]   weight_addr;
  logic [1:0][255:0] weight_data;

  vdec_load unit (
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
    .feat_wr_addr    (feature_addr),
    .feat_wr_data    (feature_data),
    .index_wr_en     (index_wr_en),
    .index_wr_addr   (index_addr),
    .index_wr_data   (index_data),
    .weight_wr_en    (weight_wr_en),
    .weight_wr_addr  (weight_addr),
    .weight_wr_data  (weight_data)
  );

  // ------------------------------------------------------------------------
  // Write buses seen only with their enable
  // ------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      feat_wr_addr[bank] = feature_addr[bank] & {8{feat_wr_en[bank]}};
      feat_wr_data[bank] = feature_data[bank] & {64{feat_wr_en[bank]}};
    end
    index_wr_addr = index_addr & {8{index_wr_en}};
    index_wr_data = index_data & {128{index_wr_en}};
    for (int buffer = 0; buffer < 2; buffer++) begin
      weight_wr_addr[buffer] = weight_addr[buffer] & {6{weight_wr_en[buffer]}};
      weight_wr_data[buffer] = weight_data[buffer] & {256{weight_wr_en[buffer]}};
    end
  end

endmodule

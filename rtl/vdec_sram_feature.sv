// ==========================================================================
// vdec_sram_feature.sv: feature bank macro wrapper
// ==========================================================================

module vdec_sram_feature #(
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [63:0]              rd_data,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [63:0]              wr_data
);

  logic                     enable;
  logic                     gated_clk;
  logic [$clog2(WORDS)-1:0] address;

  assign enable = rd_en | wr_en;
  assign address = wr_en ? wr_addr : rd_addr;

  // The macro sees an edge only in a cycle that reads or writes it
  vdec_clock_gate clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Read data appears after the edge that samples rd_en and holds until
  // the next read. WORDS is 256 or 128.
  if (WORDS == 128) begin : g_ram
    fakeram7_128x64 macro (
      .clk     (gated_clk),
      .ce_in   (enable),
      .we_in   (wr_en),
      .addr_in (address),
      .wd_in   (wr_data),
      .rd_out  (rd_data)
    );
  end else begin : g_ram
    fakeram_256x64 macro (
      .clk     (gated_clk),
      .ce_in   (enable),
      .we_in   (wr_en),
      .addr_in (address),
      .wd_in   (wr_data),
      .rd_out  (rd_data)
    );
  end

  // Single port
  always @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1));
  end

endmodule

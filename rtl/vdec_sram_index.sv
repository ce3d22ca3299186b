// ==========================================================================
// vdec_sram_index.sv: index table macro wrapper
// ==========================================================================

module vdec_sram_index (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data
);

  logic         enable;
  logic         gated_clk;
  logic [7:0]   address;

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
  // the next read.
  fakeram_256x128 macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // Single port
  always @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1));
  end

endmodule

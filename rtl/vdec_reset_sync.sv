// ==========================================================================
// vdec_reset_sync.sv: reset port to synchronous reset flag
// ==========================================================================

module vdec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Both edges of the port are synchronized, so the flag rises on the
  // second clock edge after assertion and falls on the second after release.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  assign rst = second_stage;

endmodule

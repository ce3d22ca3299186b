// ==========================================================================
// vdec_result_equiv.sv: result queue under its input contract
// ==========================================================================

module vdec_result_equiv (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        quad_valid,
  input  logic [31:0] quad_data,
  input  logic        quad_last,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        credit_return
);

  // ------------------------------------------------------------------------
  // Credit-limited source
  // ------------------------------------------------------------------------

  logic [4:0] outstanding;
  logic       pending;
  logic       room;
  logic       word_take;
  logic       quad_take;
  logic       beat_taken;

  // A credit counts in the cycle of its pulse, which is earlier than the
  // sequencer can use it, so the source is never tighter than the design.
  assign room = (outstanding != 5'd16) | credit_return;

  // A word wins over a quad offered in the same cycle. A quad that only
  // parks opens no beat and needs no credit.
  assign word_take = word_valid & room;
  assign quad_take = quad_valid & ~word_valid & (room | (~pending & ~quad_last));
  assign beat_taken = word_take | (quad_take & (pending | quad_last));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outstanding <= 5'd0;
      pending <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(beat_taken) - 5'(credit_return);
      if (quad_take) begin
        pending <= ~pending & ~quad_last;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Unit
  // ------------------------------------------------------------------------

  vdec_result unit (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .quad_valid    (quad_take),
    .quad_data     (quad_data & {32{quad_take}}),
    .quad_last     (quad_last),
    .word_valid    (word_take),
    .word_data     (word_data & {64{word_take}}),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .credit_return (credit_return)
  );

endmodule

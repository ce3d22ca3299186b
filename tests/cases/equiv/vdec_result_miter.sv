// ==========================================================================
// vdec_result_miter.sv: result queue against release 3.0, formal miter
// ==========================================================================

module vdec_result_miter #(
  parameter int CHECK = -1
) (
  input logic        core_clk,
  input logic        core_rst,
  input logic        quad_valid,
  input logic [31:0] quad_data,
  input logic        quad_last,
  input logic        word_valid,
  input logic [63:0] word_data,
  input logic        res_ready
);

  // ------------------------------------------------------------------------
  // Start-up reset
  // ------------------------------------------------------------------------

  // core_rst is held over the first three edges. After that it is free, so
  // a core reset can come in any state.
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
  // Both units under the same contract
  // ------------------------------------------------------------------------

  logic        golden_valid;
  logic [63:0] golden_data;
  logic        golden_credit;
  logic        candidate_valid;
  logic [63:0] candidate_data;
  logic        candidate_credit;

  vdec_result_equiv_golden golden (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .res_valid     (golden_valid),
    .res_data      (golden_data),
    .res_ready     (res_ready),
    .credit_return (golden_credit)
  );

  vdec_result_equiv candidate (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .res_valid     (candidate_valid),
    .res_data      (candidate_data),
    .res_ready     (res_ready),
    .credit_return (candidate_credit)
  );

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  // ------------------------------------------------------------------------
  // Relation between the two queues
  // ------------------------------------------------------------------------

  // The state of the two queues is related, so that an induction of two
  // cycles proves the outputs equal in every reachable state. Each line of
  // the relation is itself proved. The beats in the candidate's
  // prefetch registers and then its array, oldest first, are those of
  // release 3.0's array, oldest first, and both queues hold as many.
  function automatic logic [4:0] position(input logic [15:0] one_hot);
    logic [4:0] found;
    found = 5'd0;
    for (int index = 0; index < 16; index++) begin
      if (one_hot[index]) begin
        found = 5'(index);
      end
    end
    return found;
  endfunction

  // Sum of two positions below size, taken modulo size without a divider
  function automatic logic [4:0] wrap(input logic [5:0] sum, input logic [4:0] size);
    return (sum >= 6'(size)) ? 5'(sum - 6'(size)) : 5'(sum);
  endfunction

  function automatic bit one_hot(input logic [15:0] select);
    return select != 16'd0 && (select & (select - 16'd1)) == 16'd0;
  endfunction

  localparam int OLD_ENTRIES = 15;
  localparam int NEW_ENTRIES = 13;

  logic [4:0] old_head;
  logic [4:0] old_tail;
  logic [4:0] old_count;
  logic [4:0] new_head;
  logic [4:0] new_tail;
  logic [4:0] new_count;
  logic [4:0] prefetch_count;
  logic       prefetch_head;
  logic [4:0] outstanding;

  // The data bits that a proof relates: all (CHECK -1), the one of CHECK
  // (0 to 63) and the quad bits that feed it, or none (64)
  logic [63:0] bits;

  always_comb begin
    bits = '1;
    if (CHECK >= 64) begin
      bits = '0;
    end else if (CHECK >= 0) begin
      bits = 64'd1 << CHECK;
      bits[CHECK % 32] = 1'b1;
      bits[CHECK % 16] = 1'b1;
      bits[16 + CHECK % 16] = 1'b1;
    end
  end

  always_comb begin
    old_head = position(16'(golden.unit.read_select));
    old_tail = position(16'(golden.unit.write_select));
    old_count = 5'(golden.unit.count);
    new_head = position(16'(candidate.unit.read_select));
    new_tail = position(16'(candidate.unit.write_select));
    new_count = 5'(candidate.unit.count);
    prefetch_count = 5'(candidate.unit.prefetch_count);
    prefetch_head = candidate.unit.prefetch_read_pointer;
    outstanding = golden.outstanding;
  end

  always_comb begin
    if (!starting) begin
      assert (one_hot(16'(golden.unit.read_select)) && one_hot(16'(golden.unit.write_select)));
      assert (one_hot(16'(candidate.unit.read_select)) && one_hot(16'(candidate.unit.write_select)));
      for (int index = 0; index < OLD_ENTRIES; index++) begin
        assert (golden.unit.read_copy[index] == {4{golden.unit.read_select[index]}});
      end
      for (int index = 0; index < NEW_ENTRIES; index++) begin
        assert (candidate.unit.read_copy[index] == {4{candidate.unit.read_select[index]}});
      end

      assert (golden.outstanding == candidate.outstanding && golden.pending == candidate.pending);
      assert (golden.pending == golden.unit.pending_valid);
      assert (outstanding == old_count + 5'(golden.unit.valid_register) + 5'(golden.unit.credit_return));
      assert (outstanding <= 5'd16 && old_count <= 5'(OLD_ENTRIES) && new_count <= 5'(NEW_ENTRIES));
      assert (old_tail == wrap(6'(old_head) + 6'(old_count), 5'(OLD_ENTRIES)) || old_count == 5'(OLD_ENTRIES) && old_tail == old_head);
      assert (new_tail == wrap(6'(new_head) + 6'(new_count), 5'(NEW_ENTRIES)) || new_count == 5'(NEW_ENTRIES) && new_tail == new_head);

      assert (golden.unit.pending_valid == candidate.unit.pending_valid);
      assert (golden.unit.pending_low == candidate.unit.pending_low);
      assert (golden.unit.pending_high == candidate.unit.pending_high);
      assert (((golden.unit.pending_data ^ candidate.unit.pending_data) & bits[31:0]) == 32'd0);
      assert (golden.unit.valid_register == candidate.unit.valid_register);
      assert (((golden.unit.res_data ^ candidate.unit.res_data) & bits) == 64'd0);
      assert (golden.unit.credit_return == candidate.unit.credit_return);

      assert (old_count == new_count + prefetch_count && prefetch_count <= 5'd2);
      assert (candidate.unit.prefetch_any == (prefetch_count != 5'd0));
      assert (candidate.unit.prefetch_write_pointer == (prefetch_head ^ prefetch_count[0]));
      assert (new_count == 5'd0 || prefetch_count != 5'd0);
      assert (candidate.unit.valid_register || prefetch_count <= 5'd1);
      assert (!candidate.unit.credit_return || prefetch_count <= 5'd1);
      assert (candidate.unit.valid_register || new_count == 5'd0);

      for (int index = 0; index < 2; index++) begin
        if (5'(index) < prefetch_count) begin
          assert (((candidate.unit.prefetch[prefetch_head ^ 1'(index)]
                    ^ golden.unit.entry[wrap(6'(old_head) + 6'(index), 5'(OLD_ENTRIES))]) & bits) == 64'd0);
        end
      end
      for (int index = 0; index < NEW_ENTRIES; index++) begin
        if (5'(index) < new_count) begin
          assert (((candidate.unit.entry[wrap(6'(new_head) + 6'(index), 5'(NEW_ENTRIES))]
                    ^ golden.unit.entry[wrap(6'(old_head) + 6'(prefetch_count) + 6'(index), 5'(OLD_ENTRIES))]) & bits) == 64'd0);
        end
      end
    end
  end

  // CHECK -1 takes every output, 0 to 63 one bit of res_data alone, so
  // that its proof holds only the registers that the bit depends on, and
  // 64 res_valid and credit_return.
  always_comb begin
    if (!starting) begin
      if (CHECK < 0 || CHECK >= 64) begin
        assert (candidate_valid == golden_valid);
        assert (candidate_credit == golden_credit);
      end
      if (CHECK < 0) begin
        assert (candidate_data == golden_data);
      end else if (CHECK < 64) begin
        assert (candidate_data[CHECK] == golden_data[CHECK]);
      end
    end
  end

endmodule

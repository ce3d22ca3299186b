// ==========================================================================
// vdec_result.sv: result beat packing and output queue
// ==========================================================================

module vdec_result #(
  parameter int DEPTH = 16
) (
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

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // The port register holds one beat, so the array holds one fewer.
  localparam int ENTRIES     = DEPTH - 1;
  localparam int COUNT_WIDTH = bits_for(ENTRIES);
  localparam int READ_COPIES = 4;

  // ------------------------------------------------------------------------
  // Packing
  // ------------------------------------------------------------------------

  logic        pending_valid;
  logic [3:0]  pending_low;
  logic [1:0]  pending_high;
  logic [31:0] pending_data;
  logic        pending_next;
  logic        pair_beat;
  logic        single_beat;
  logic        park;
  logic        beat_valid;
  logic [63:0] beat_data;

  assign pair_beat = quad_valid & pending_valid;
  assign single_beat = quad_valid & ~pending_valid & quad_last;
  assign park = quad_valid & ~pending_valid & ~quad_last;
  assign beat_valid = word_valid | pair_beat | single_beat;
  assign pending_next = park | (pending_valid & ~quad_valid);

  // Quads and words are zero outside their valid cycles and never arrive
  // together, so the beat is an OR of the two sources.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      beat_data[8*part +: 8] = word_data[8*part +: 8]
                             | (pending_low[part] ? pending_data[8*part +: 8] : quad_data[8*part +: 8]);
    end
    for (int half = 0; half < 2; half++) begin
      beat_data[32 + 16*half +: 16] = word_data[32 + 16*half +: 16]
                                    | (quad_data[16*half +: 16] & {16{pending_high[half]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
      pending_low <= '0;
      pending_high <= '0;
      pending_data <= '0;
    end else begin
      pending_valid <= pending_next;
      pending_low <= {4{pending_next}};
      pending_high <= {2{pending_next}};
      if (park) begin
        pending_data <= quad_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Beat array
  // ------------------------------------------------------------------------

  logic [ENTRIES-1:0][63:0]             entry;
  logic [ENTRIES-1:0]                   write_select;
  logic [ENTRIES-1:0]                   read_select;
  logic [ENTRIES-1:0][READ_COPIES-1:0]  read_copy;
  logic [COUNT_WIDTH-1:0]               count;
  logic [63:0]                          head;
  logic                                 take;
  logic                                 valid_register;
  logic                                 entry_enable;
  logic                                 entry_clk;

  assign take = (~valid_register | res_ready) & (count != '0);

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < READ_COPIES; k++) begin
        head[16*k +: 16] = head[16*k +: 16] | (entry[i][16*k +: 16] & {16{read_copy[i][k]}});
      end
    end
  end

  // Entries change only with a beat written
  assign entry_enable = core_rst | beat_valid;

  vdec_clock_gate entry_gate (
    .clk       (core_clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (core_rst) begin
      entry <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (beat_valid & write_select[i]) begin
          entry[i] <= beat_data;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      read_copy <= (ENTRIES * READ_COPIES)'({READ_COPIES{1'b1}});
      count <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (beat_valid) begin
          write_select[i] <= write_select[(i + ENTRIES - 1) % ENTRIES];
        end
        if (take) begin
          read_select[i] <= read_select[(i + ENTRIES - 1) % ENTRIES];
          read_copy[i] <= {READ_COPIES{read_select[(i + ENTRIES - 1) % ENTRIES]}};
        end else begin
          read_copy[i] <= {READ_COPIES{read_select[i]}};
        end
      end
      count <= count + COUNT_WIDTH'(beat_valid) - COUNT_WIDTH'(take);
    end
  end

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_register <= 1'b0;
      res_data <= '0;
      credit_return <= 1'b0;
    end else begin
      if (take) begin
        valid_register <= 1'b1;
        res_data <= head;
      end else if (res_ready) begin
        valid_register <= 1'b0;
      end
      credit_return <= res_valid & res_ready;
    end
  end

  // The reset flag masks the port one edge before the register clears, so
  // res_valid is low from the second edge after core_rst_n falls.
  assign res_valid = valid_register & ~core_rst;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(quad_valid && word_valid));
      assert (!(beat_valid && !take && count == COUNT_WIDTH'(ENTRIES)));
    end
  end

endmodule

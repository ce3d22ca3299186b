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

  // The port register and the two prefetch registers hold three beats, so
  // the array holds the rest.
  localparam int ENTRIES     = DEPTH - 3;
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

  // A beat goes straight to the prefetch registers when the array is empty
  // and they have room, and to the array otherwise. The array refills the
  // prefetch registers from its oldest entry, on registered state alone.
  logic [ENTRIES-1:0][63:0]             entry;
  logic [ENTRIES-1:0]                   write_select;
  logic [ENTRIES-1:0]                   read_select;
  logic [ENTRIES-1:0][READ_COPIES-1:0]  read_copy;
  logic [COUNT_WIDTH-1:0]               count;
  logic [63:0]                          head;
  logic                                 array_empty;
  logic                                 array_write;
  logic                                 refill;
  logic                                 bypass;
  logic                                 entry_enable;
  logic                                 entry_clk;
  logic [1:0]                           prefetch_count;

  assign array_empty = count == '0;
  assign bypass = beat_valid & array_empty & (prefetch_count != 2'd2);
  assign array_write = beat_valid & ~bypass;
  assign refill = ~array_empty & (prefetch_count != 2'd2);

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < READ_COPIES; k++) begin
        head[16*k +: 16] = head[16*k +: 16] | (entry[i][16*k +: 16] & {16{read_copy[i][k]}});
      end
    end
  end

  // Entries change only with a beat written
  assign entry_enable = core_rst | array_write;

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
        if (array_write & write_select[i]) begin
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
        if (array_write) begin
          write_select[i] <= write_select[(i + ENTRIES - 1) % ENTRIES];
        end
        if (refill) begin
          read_select[i] <= read_select[(i + ENTRIES - 1) % ENTRIES];
          read_copy[i] <= {READ_COPIES{read_select[(i + ENTRIES - 1) % ENTRIES]}};
        end else begin
          read_copy[i] <= {READ_COPIES{read_select[i]}};
        end
      end
      count <= count + COUNT_WIDTH'(array_write) - COUNT_WIDTH'(refill);
    end
  end

  // ------------------------------------------------------------------------
  // Prefetch registers
  // ------------------------------------------------------------------------

  // Two registers beside the pins hold the next beats for the port. Filled
  // from the array or by a bypassed beat, in order, with one write pointer.
  logic [1:0][63:0] prefetch;
  logic             prefetch_write_pointer;
  logic             prefetch_read_pointer;
  logic             prefetch_any;
  logic             fill;
  logic [63:0]      fill_data;
  logic             prefetch_enable;
  logic             prefetch_clk;
  logic [63:0]      prefetch_head;

  assign fill = bypass | refill;
  assign fill_data = refill ? head : beat_data;
  assign prefetch_enable = core_rst | fill;

  vdec_clock_gate prefetch_gate (
    .clk       (core_clk),
    .enable    (prefetch_enable),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (core_rst) begin
      prefetch <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fill & (prefetch_write_pointer == 1'(slot))) begin
          prefetch[slot] <= fill_data;
        end
      end
    end
  end

  assign prefetch_head = prefetch[prefetch_read_pointer];

  // ------------------------------------------------------------------------
  // Port stage
  // ------------------------------------------------------------------------

  // res_ready only selects between two next states of the port stage, each
  // worked out from registered state, so that it drives nothing else. The
  // two data words are kept as nets, so that synthesis leaves res_ready as
  // the last select in front of the port register.
  logic        valid_register;
  logic        take_idle;
  logic        take_ready;
  logic        take;
  (* keep *) logic [63:0] data_idle;
  (* keep *) logic [63:0] data_ready;
  logic [1:0]  count_idle;
  logic [1:0]  count_ready;

  assign take_idle = ~valid_register & prefetch_any;
  assign take_ready = prefetch_any;
  assign take = res_ready ? take_ready : take_idle;
  assign data_idle = take_idle ? prefetch_head : res_data;
  assign data_ready = take_ready ? prefetch_head : res_data;
  assign count_idle = prefetch_count + 2'(fill) - 2'(take_idle);
  assign count_ready = prefetch_count + 2'(fill) - 2'(take_ready);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      prefetch_write_pointer <= 1'b0;
      prefetch_read_pointer <= 1'b0;
      prefetch_count <= 2'd0;
      prefetch_any <= 1'b0;
      valid_register <= 1'b0;
      res_data <= '0;
      credit_return <= 1'b0;
    end else begin
      prefetch_write_pointer <= prefetch_write_pointer ^ fill;
      if (res_ready) begin
        prefetch_read_pointer <= prefetch_read_pointer ^ take_ready;
        prefetch_count <= count_ready;
        prefetch_any <= count_ready != 2'd0;
        valid_register <= take_ready;
        res_data <= data_ready;
      end else begin
        prefetch_read_pointer <= prefetch_read_pointer ^ take_idle;
        prefetch_count <= count_idle;
        prefetch_any <= count_idle != 2'd0;
        valid_register <= valid_register | take_idle;
        res_data <= data_idle;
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
      assert (!(array_write && !refill && count == COUNT_WIDTH'(ENTRIES)));
      assert (!(fill && !take && prefetch_count == 2'd2));
      assert (array_empty || prefetch_any);
    end
  end

endmodule

// ==========================================================================
// vdec_load.sv: load stream decode and memory writes
// ==========================================================================

module vdec_load (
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

  // Block decode modes
  localparam logic [2:0] MODE_HEADER  = 3'd0;
  localparam logic [2:0] MODE_SETUP   = 3'd1;
  localparam logic [2:0] MODE_FEATURE = 3'd2;
  localparam logic [2:0] MODE_INDEX   = 3'd3;
  localparam logic [2:0] MODE_WEIGHT  = 3'd4;
  localparam logic [2:0] MODE_DROP    = 3'd5;

  // Header kinds
  localparam logic [3:0] KIND_FEATURE = 4'd1;
  localparam logic [3:0] KIND_INDEX   = 4'd2;
  localparam logic [3:0] KIND_WEIGHT  = 4'd3;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  logic       load_clk;
  logic       gate_enable;
  logic       beat_valid;
  logic [2:0] mode;
  logic [3:0] feature_enable;
  logic       index_enable;
  logic [1:0] weight_enable;
  logic       load_error;
  logic       kind_error;
  logic       ready_port;
  logic       setup_cycle;

  // Every register of the unit behind the port register changes only with
  // a beat held, in the setup cycle, to raise ready, or to end a one-cycle
  // pulse. ld_valid stays out of the enable, because the gate's latch is
  // timed at the gate's clock pin, well ahead of the registers' edge, and
  // the load stream's input budget leaves no room for that.
  assign gate_enable = core_rst
                     | ~ready_port
                     | beat_valid
                     | setup_cycle
                     | (|feature_enable)
                     | index_enable
                     | (|weight_enable)
                     | load_error
                     | kind_error;

  vdec_clock_gate load_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------

  // The port register is clocked in every ready cycle and takes a byte
  // only with a beat accepted, so that ld_valid ends at its data select.
  logic [127:0] beat;
  logic [15:0]  ready_copy;
  logic         beat_enable;
  logic         beat_clk;

  assign beat_enable = core_rst | ready_port;

  vdec_clock_gate beat_gate (
    .clk       (core_clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // One copy of ready per byte of the beat register
  always_ff @(posedge beat_clk) begin
    if (core_rst) begin
      beat <= 128'd0;
    end else begin
      for (int part = 0; part < 16; part++) begin
        if (ld_valid & ready_copy[part]) begin
          beat[8*part +: 8] <= ld_data[8*part +: 8];
        end
      end
    end
  end

  assign ld_ready = ready_port & ~core_rst;

  // ------------------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------------------

  logic [3:0] beat_kind;
  logic       known_kind;
  logic       table_kind;

  assign beat_kind = beat[3:0];
  assign known_kind = (beat_kind == KIND_FEATURE) | (beat_kind == KIND_INDEX) | (beat_kind == KIND_WEIGHT);
  assign table_kind = (beat_kind == KIND_FEATURE) | (beat_kind == KIND_INDEX);

  logic [7:0] head_first;
  logic [8:0] head_count;
  logic [2:0] head_chunks;
  logic [2:0] head_chunks_copy;
  logic       head_feature;
  logic       head_index;
  logic       head_drop;

  // Data beats of a feature block, needed only to drop it. Taken with the
  // header to keep the multiplier out of the setup cycle.
  logic [11:0] feature_words;
  logic [10:0] feature_beats;
  logic [10:0] head_beats;

  assign feature_words = beat[24:16] * beat[30:28];
  assign feature_beats = 11'((13'(feature_words) + 13'd1) >> 1);

  // Setup values
  logic [10:0] setup_remaining;
  logic        setup_empty;
  logic [7:0]  setup_row_base;

  assign setup_remaining = (head_drop & head_feature) ? head_beats : 11'(head_count);
  assign setup_empty = (head_count == 9'd0) | (head_feature & (head_chunks == 3'd0));
  assign setup_row_base = 8'(head_first[7:2] * head_chunks_copy);

  // ------------------------------------------------------------------------
  // Block decode
  // ------------------------------------------------------------------------

  logic        half;
  logic [7:0]  half_copy;
  logic [15:0] weight_low_copy;
  logic [2:0]  row_step;
  logic        block_open;
  logic [7:0]  position;
  logic [2:0]  word;
  logic [2:0]  chunks_last;
  logic [7:0]  row_base;
  logic [10:0] remaining;
  logic        fill_select;

  logic [2:0]  mode_next;
  logic        half_next;
  logic [7:0]  position_next;
  logic [2:0]  word_next;
  logic [7:0]  row_base_next;
  logic [10:0] remaining_next;
  logic        fill_select_next;
  logic        consume;
  logic        header_take;
  logic        feature_write;
  logic        index_write;
  logic        weight_write;
  logic        vertex_last;
  logic        block_last;

  assign vertex_last = word == chunks_last;
  assign block_last = remaining == 11'd1;

  always_comb begin
    mode_next = mode;
    half_next = half;
    position_next = position;
    word_next = word;
    row_base_next = row_base;
    remaining_next = remaining;
    fill_select_next = fill_select;
    consume = 1'b0;
    header_take = 1'b0;
    feature_write = 1'b0;
    index_write = 1'b0;
    weight_write = 1'b0;

    case (mode)
      MODE_HEADER: begin
        // A weight header with data waits until its buffer is empty
        header_take = beat_valid & ((beat_kind != KIND_WEIGHT) | ~wbuf_full[fill_select] | (beat[24:16] == 9'd0));
        if (header_take) begin
          consume = 1'b1;
          mode_next = MODE_SETUP;
        end
      end

      MODE_SETUP: begin
        half_next = 1'b0;
        word_next = 3'd0;
        position_next = (head_feature | head_index) ? head_first : 8'd0;
        row_base_next = setup_row_base;
        remaining_next = setup_remaining;
        if (setup_empty) begin
          mode_next = MODE_HEADER;
        end else if (head_drop) begin
          mode_next = MODE_DROP;
        end else if (head_feature) begin
          mode_next = MODE_FEATURE;
        end else if (head_index) begin
          mode_next = MODE_INDEX;
        end else begin
          mode_next = MODE_WEIGHT;
        end
      end

      // One feature word per cycle, low half of the beat first
      MODE_FEATURE: begin
        if (beat_valid) begin
          feature_write = 1'b1;
          if (vertex_last) begin
            word_next = 3'd0;
            position_next = position + 8'd1;
            remaining_next = remaining - 11'd1;
            // Vertex numbers wrap at 256, and so does the row base
            if (position == 8'd255) begin
              row_base_next = 8'd0;
            end else if (position[1:0] == 2'd3) begin
              row_base_next = row_base + 8'(row_step);
            end
          end else begin
            word_next = word + 3'd1;
          end
          if (vertex_last & block_last) begin
            consume = 1'b1;
            half_next = 1'b0;
            mode_next = MODE_HEADER;
          end else if (half) begin
            consume = 1'b1;
            half_next = 1'b0;
          end else begin
            half_next = 1'b1;
          end
        end
      end

      MODE_INDEX: begin
        if (beat_valid) begin
          consume = 1'b1;
          index_write = 1'b1;
          position_next = position + 8'd1;
          remaining_next = remaining - 11'd1;
          if (block_last) begin
            mode_next = MODE_HEADER;
          end
        end
      end

      // Two beats per word, bits 127:0 first
      MODE_WEIGHT: begin
        if (beat_valid) begin
          consume = 1'b1;
          half_next = ~half;
          if (half) begin
            weight_write = 1'b1;
            position_next = position + 8'd1;
            remaining_next = remaining - 11'd1;
            if (block_last) begin
              mode_next = MODE_HEADER;
              fill_select_next = ~fill_select;
            end
          end
        end
      end

      MODE_DROP: begin
        if (beat_valid) begin
          consume = 1'b1;
          remaining_next = remaining - 11'd1;
          if (block_last) begin
            mode_next = MODE_HEADER;
          end
        end
      end

      default: begin
        mode_next = MODE_HEADER;
      end
    endcase
  end

  // Ready is registered, so it is raised only when the port register will
  // be empty in the next cycle or is sure to be consumed in it. Data beats
  // never stall, and a feature beat is consumed with its high word.
  logic beat_valid_next;
  logic consume_certain;
  logic ready_next;

  assign beat_valid_next = ready_port ? ld_valid : (beat_valid & ~consume);
  assign consume_certain = ((mode_next == MODE_FEATURE) & half_next)
                         | (mode_next == MODE_INDEX)
                         | (mode_next == MODE_WEIGHT)
                         | (mode_next == MODE_DROP);
  assign ready_next = ~beat_valid_next | consume_certain;

  // Ungated, because a beat can be offered in any ready cycle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
      ready_port <= 1'b0;
      ready_copy <= 16'd0;
    end else begin
      beat_valid <= beat_valid_next;
      ready_port <= ready_next;
      ready_copy <= {16{ready_next}};
    end
  end

  always_ff @(posedge load_clk) begin
    if (core_rst) begin
      mode <= MODE_HEADER;
      half <= 1'b0;
      half_copy <= 8'd0;
      weight_low_copy <= 16'd0;
      block_open <= 1'b0;
      setup_cycle <= 1'b0;
      position <= 8'd0;
      word <= 3'd0;
      chunks_last <= 3'd0;
      row_step <= 3'd0;
      row_base <= 8'd0;
      remaining <= 11'd0;
      fill_select <= 1'b0;
    end else begin
      mode <= mode_next;
      half <= half_next;
      half_copy <= {8{half_next}};
      weight_low_copy <= {16{(mode_next == MODE_WEIGHT) & ~half_next}};
      block_open <= mode_next != MODE_HEADER;
      setup_cycle <= mode_next == MODE_SETUP;
      position <= position_next;
      word <= word_next;
      if (mode == MODE_SETUP) begin
        chunks_last <= head_chunks - 3'd1;
        row_step <= head_chunks_copy;
      end
      row_base <= row_base_next;
      remaining <= remaining_next;
      fill_select <= fill_select_next;
    end
  end

  always_ff @(posedge load_clk) begin
    if (core_rst) begin
      head_first <= 8'd0;
      head_count <= 9'd0;
      head_chunks <= 3'd0;
      head_chunks_copy <= 3'd0;
      head_beats <= 11'd0;
      head_feature <= 1'b0;
      head_index <= 1'b0;
      head_drop <= 1'b0;
      load_error <= 1'b0;
      kind_error <= 1'b0;
    end else begin
      if (header_take) begin
        head_first <= beat[15:8];
        head_count <= beat[24:16];
        head_chunks <= beat[30:28];
        head_chunks_copy <= beat[30:28];
        head_beats <= feature_beats;
        head_feature <= beat_kind == KIND_FEATURE;
        head_index <= beat_kind == KIND_INDEX;
        head_drop <= ~known_kind | (table_kind & pass_active);
      end
      load_error <= header_take & table_kind & pass_active;
      kind_error <= header_take & ~known_kind;
    end
  end

  assign err_load = load_error;
  assign err_kind = kind_error;
  assign load_active = block_open;

  // ------------------------------------------------------------------------
  // Memory write registers
  // ------------------------------------------------------------------------

  // Each memory has its own copy of the write registers, placed beside its
  // pins, so that no register drives the pins of two macros.
  logic [3:0][7:0]  feature_addr;
  logic [3:0][63:0] feature_data;
  logic             weight_last;

  always_ff @(posedge load_clk) begin
    if (core_rst) begin
      feature_enable <= 4'd0;
      feature_addr <= '0;
      feature_data <= '0;
      index_enable <= 1'b0;
      index_wr_addr <= 8'd0;
      index_wr_data <= 128'd0;
      weight_enable <= 2'd0;
      weight_wr_addr <= '0;
      weight_last <= 1'b0;
    end else begin
      feature_enable <= feature_write ? 4'(1 << position[1:0]) : 4'd0;
      for (int bank = 0; bank < 4; bank++) begin
        feature_addr[bank] <= row_base + 8'(word);
        for (int part = 0; part < 8; part++) begin
          feature_data[bank][8*part +: 8] <= half_copy[part] ? beat[64 + 8*part +: 8] : beat[8*part +: 8];
        end
      end
      index_enable <= index_write;
      index_wr_addr <= position;
      index_wr_data <= beat;
      weight_enable <= weight_write ? (fill_select ? 2'b10 : 2'b01) : 2'b00;
      for (int buffer = 0; buffer < 2; buffer++) begin
        weight_wr_addr[buffer] <= position[5:0];
      end
      weight_last <= weight_write & block_last;
    end
  end

  // Low half is taken in the low phase whether or not a beat is present,
  // the high half on every edge. Only the beats that end a phase matter.
  // Both buffers share the data register, which drives their write data
  // pins alone and no read path.
  logic [255:0] weight_data;

  always_ff @(posedge load_clk) begin
    if (core_rst) begin
      weight_data <= '0;
    end else begin
      for (int part = 0; part < 16; part++) begin
        if (weight_low_copy[part]) begin
          weight_data[8*part +: 8] <= beat[8*part +: 8];
        end
      end
      weight_data[255:128] <= beat;
    end
  end

  assign weight_wr_data = {2{weight_data}};
  assign feat_wr_addr = feature_addr;
  assign feat_wr_data = feature_data;
  assign feat_wr_en = feature_enable;
  assign index_wr_en = index_enable;
  assign weight_wr_en = weight_enable;

  // Feature and index writes still in flight hold a pending start
  assign load_block_busy = (block_open & (head_feature | head_index) & ~head_drop)
                         | (|feature_enable)
                         | index_enable;

  // ------------------------------------------------------------------------
  // Weight buffer state
  // ------------------------------------------------------------------------

  // Ungated, because releases arrive at any time. A buffer is marked full
  // on the edge that writes its last word.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wbuf_full <= 2'b00;
    end else begin
      wbuf_full <= (wbuf_full | (weight_enable & {2{weight_last}})) & ~wbuf_release;
    end
  end

  // The port register is never overwritten while it holds a beat that is
  // not consumed.
  always @(posedge core_clk) begin
    if (~core_rst & ready_port & beat_valid) begin
      assert (consume);
    end
  end

endmodule

// ==========================================================================
// vdec_seq.sv: window sequencer and issue control
// ==========================================================================

module vdec_seq #(
  parameter int NUM_COLUMNS = 4,
  parameter int CREDITS     = 16
) (
  input  logic                        core_clk,
  input  logic                        core_rst,

  // pass control
  input  logic                        pass_start,
  input  logic                        cfg_unpool,
  input  logic [8:0]                  cfg_vertices,
  input  logic [3:0]                  cfg_neighbors,
  input  logic [2:0]                  cfg_chunks,
  input  logic [5:0]                  cfg_groups,
  output logic                        pass_done,

  // index table
  output logic                        index_rd_en,
  output logic [7:0]                  index_rd_addr,
  input  logic [127:0]                index_rd_data,

  // weight buffers
  input  logic [1:0]                  wbuf_full,
  output logic [1:0]                  wbuf_release,
  output logic [1:0]                  weight_rd_en,
  output logic [5:0]                  weight_rd_addr,

  // bank address stage
  output logic                        port_a_valid,
  output logic [1:0]                  port_a_bank,
  output logic [7:0]                  port_a_base,
  output logic                        port_a_quad,
  output logic                        port_b_valid,
  output logic [1:0]                  port_b_bank,
  output logic [7:0]                  port_b_base,
  output logic                        port_b_quad,
  output logic [2:0]                  slot_chunk,

  // MAC columns
  output logic [NUM_COLUMNS-1:0]      column_active,
  output logic [NUM_COLUMNS-1:0]      column_valid,
  output logic [NUM_COLUMNS-1:0]      column_clear,
  output logic [NUM_COLUMNS-1:0][3:0] weight_select,
  input  logic [NUM_COLUMNS-1:0]      accumulate_start,

  // requantizer
  output logic                        bias_load,
  output logic                        acc_done,
  output logic                        acc_last,
  input  logic                        requant_busy,

  // interpolator
  output logic                        unpool_valid,
  output logic                        unpool_first,
  output logic                        unpool_last,
  output logic [7:0]                  unpool_weight_a,
  output logic [7:0]                  unpool_weight_b,
  input  logic                        unpool_busy,

  // result credits
  input  logic                        credit_return
);

  // --------------------------------------------------------------------------
  // Layer copies
  // --------------------------------------------------------------------------

  // Local copies keep the load on the register block's pass copies low.
  // They follow the pass copies by one cycle, and nothing here reads them
  // before the cycle after pass_start. The unpooling bit has two copies,
  // one for the slot decode and one for pass control.
  logic       layer_unpool;
  logic       pass_unpool;
  logic [8:0] layer_vertices;
  logic [3:0] layer_neighbors;
  logic [2:0] layer_chunks;
  logic [5:0] layer_groups;
  logic [5:0] block_words;

  // The weight words per block are registered with the layer copies to keep
  // the multiply off the bias read address to the weight buffers.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      layer_unpool    <= 1'b0;
      pass_unpool     <= 1'b0;
      layer_vertices  <= '0;
      layer_neighbors <= '0;
      layer_chunks    <= '0;
      layer_groups    <= '0;
      block_words     <= '0;
    end else begin
      layer_unpool    <= cfg_unpool;
      pass_unpool     <= cfg_unpool;
      layer_vertices  <= cfg_vertices;
      layer_neighbors <= cfg_neighbors;
      layer_chunks    <= cfg_chunks;
      layer_groups    <= cfg_groups;
      block_words     <= {2'b00, cfg_neighbors} * {3'b000, cfg_chunks};
    end
  end

  logic [3:0] last_quad;
  logic [3:0] last_chunk;

  assign last_quad   = {layer_chunks, 1'b0} - 4'd1;
  assign last_chunk  = {1'b0, layer_chunks} - 4'd1;

  // --------------------------------------------------------------------------
  // Slot decode
  // --------------------------------------------------------------------------

  // Last slot of a vertex
  function automatic logic slot_final(
    input logic       unpool,
    input logic [3:0] neighbors,
    input logic [3:0] quad_end,
    input logic [3:0] chunk_end,
    input logic [3:0] conflicts,
    input logic [2:0] pair,
    input logic [3:0] quad,
    input logic       phase
  );
    logic single;
    logic conflict;
    logic last_item;
    single = ({pair, 1'b1} == neighbors);
    if (unpool) begin
      conflict  = !pair[0] && conflicts[0];
      last_item = pair[0] && (quad == chunk_end);
    end else begin
      conflict  = !single && !pair[2] && conflicts[pair[1:0]];
      last_item = single ? (quad == chunk_end)
                         : ((quad == quad_end) && ({pair + 3'd1, 1'b0} == neighbors));
    end
    return last_item && (!conflict || phase);
  endfunction

  // window register
  logic                 fetch_pending;
  logic                 fetch_last_pending;
  logic                 window_valid;
  logic                 window_last;
  logic [8:0]           entry_valid;
  logic [8:0][1:0]      entry_bank;
  logic [8:0][7:0]      entry_base;
  logic [3:0]           pair_conflict;
  logic [2:0][7:0]      entry_weight;

  // item state
  logic [2:0]           pair_index;
  logic [3:0]           quad_count;
  logic                 split_phase;
  logic                 slot_first;
  logic [5:0]           weight_address;

  logic                 single;
  logic                 conflict;
  logic                 last_issue;
  logic                 slot_issue;
  logic                 item_final;
  logic                 item_advance;
  logic [3:0]           entry_a_index;
  logic [3:0]           entry_b_index;
  logic                 entry_a_valid;
  logic                 entry_b_valid;
  logic [7:0]           entry_a_weight;

  // The pair index passes entry 8 only after the last pair of a window has
  // issued. Entries 9 to 15 read as null, so that no read of the window is
  // ever unknown.
  logic [15:0]          window_entry_valid;
  logic [15:0][1:0]     window_entry_bank;
  logic [15:0][7:0]     window_entry_base;

  assign window_entry_valid = {7'd0, entry_valid};
  assign window_entry_bank  = {{7{2'd0}}, entry_bank};
  assign window_entry_base  = {{7{8'd0}}, entry_base};

  // Pair p takes entries 2p and 2p + 1. An odd last neighbor takes both
  // ports, and unpooling uses pair 0 for entries 0 and 1, pair 1 for entry 2.
  assign single         = !layer_unpool && ({pair_index, 1'b1} == layer_neighbors);
  assign conflict       = layer_unpool ? (!pair_index[0] && pair_conflict[0])
                                       : (!single && !pair_index[2] && pair_conflict[pair_index[1:0]]);
  assign entry_a_index  = {pair_index, 1'b0};
  assign entry_b_index  = single ? entry_a_index : {pair_index, 1'b1};
  assign entry_a_valid  = window_entry_valid[entry_a_index];
  assign entry_b_valid  = window_entry_valid[entry_b_index];
  assign entry_a_weight = pair_index[0] ? entry_weight[2] : entry_weight[0];

  // A vertex never stalls once its window is in.
  assign last_issue   = slot_final(layer_unpool, layer_neighbors, last_quad, last_chunk, pair_conflict,
                                   pair_index, quad_count, split_phase);
  assign slot_issue   = window_valid;
  assign item_final   = slot_issue && last_issue;
  assign item_advance = slot_issue && (!conflict || split_phase);

  // port requests
  always_comb begin
    port_a_valid  = slot_issue && entry_a_valid && !(conflict && split_phase);
    port_b_valid  = slot_issue && entry_b_valid && !(conflict && !split_phase)
                    && !(layer_unpool && pair_index[0]);
    port_a_bank   = window_entry_bank[entry_a_index];
    port_a_base   = window_entry_base[entry_a_index];
    port_b_bank   = window_entry_bank[entry_b_index];
    port_b_base   = window_entry_base[entry_b_index];
    if (layer_unpool) begin
      slot_chunk  = quad_count[2:0];
      port_a_quad = 1'b0;
      port_b_quad = 1'b0;
    end else if (single) begin
      slot_chunk  = quad_count[2:0];
      port_a_quad = 1'b0;
      port_b_quad = 1'b1;
    end else begin
      slot_chunk  = quad_count[3:1];
      port_a_quad = quad_count[0];
      port_b_quad = quad_count[0];
    end
  end

  // next item
  logic [2:0] next_pair;
  logic [3:0] next_quad;
  logic       next_phase;
  logic       final_next;

  always_comb begin
    next_pair  = pair_index;
    next_quad  = quad_count;
    next_phase = split_phase;
    if (slot_issue) begin
      if (conflict && !split_phase) begin
        next_phase = 1'b1;
      end else begin
        next_phase = 1'b0;
        if (layer_unpool) begin
          next_pair = {2'b00, !pair_index[0]};
          if (pair_index[0]) begin
            next_quad = quad_count + 4'd1;
          end
        end else if (!single && (quad_count == last_quad)) begin
          next_pair = pair_index + 3'd1;
          next_quad = '0;
        end else begin
          next_quad = quad_count + 4'd1;
        end
      end
    end
  end

  assign final_next = slot_final(layer_unpool, layer_neighbors, last_quad, last_chunk, pair_conflict,
                                 next_pair, next_quad, next_phase);

  // --------------------------------------------------------------------------
  // Pass and group control
  // --------------------------------------------------------------------------

  logic       pass_running;
  logic       group_open;
  logic       issue_finished;
  logic [5:0] group_index;
  logic [8:0] fetch_count;
  logic [1:0] use_pointer;
  logic [5:0] credit_count;
  logic [5:0] credit_need;
  logic       credit_ok;
  logic       window_ready;
  logic       fetch;
  logic       drained;
  logic       group_start;
  logic       bias_read;
  logic       group_end;
  logic [5:0] track_active;

  assign drained      = !window_valid && !fetch_pending && (track_active == '0) && !requant_busy && !unpool_busy;
  assign group_start  = pass_running && !group_open && !issue_finished && drained
                        && (pass_unpool || wbuf_full[use_pointer[0]]);
  assign bias_read    = group_start && !pass_unpool;
  assign group_end    = item_final && window_last;

  // Final items of successive convolution vertices must be at least four
  // cycles apart, because the requantizer takes four cycles for a vertex.
  // A layer with fewer than four slots per vertex fetches the next window
  // later instead of holding items back, so the latency stays the same.
  logic [1:0] spacing;
  logic [1:0] spacing_wait;

  assign spacing = (pass_unpool || (block_words >= 6'd4)) ? 2'd0 : 2'(6'd4 - block_words);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      spacing_wait <= '0;
    end else if (item_final) begin
      spacing_wait <= (spacing >= 2'd2) ? spacing - 2'd2 : 2'd0;
    end else if (spacing_wait != 2'd0) begin
      spacing_wait <= spacing_wait - 2'd1;
    end
  end

  // One result beat is reserved for each even vertex of a group, and one for
  // each word of an unpooling vertex.
  assign credit_need  = pass_unpool ? {3'b000, layer_chunks} : {5'b00000, !fetch_count[0]};
  assign credit_ok    = credit_count >= credit_need;
  assign window_ready = !fetch_pending && ((!window_valid && (spacing_wait == 2'd0))
                                           || (item_final && (spacing <= 2'd1))
                                           || (final_next && (spacing == 2'd0)));
  assign fetch        = pass_running && group_open && (fetch_count != layer_vertices) && credit_ok && window_ready;

  assign index_rd_en   = fetch;
  assign index_rd_addr = fetch_count[7:0];

  // The credit of the last beat is counted in the cycle it returns.
  assign pass_done = pass_running && issue_finished && drained
                     && (credit_count + {5'd0, credit_return} == 6'(CREDITS));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pass_running   <= 1'b0;
      group_open     <= 1'b0;
      issue_finished <= 1'b0;
      group_index    <= '0;
      fetch_count    <= '0;
    end else begin
      if (pass_start) begin
        pass_running   <= 1'b1;
        group_open     <= 1'b0;
        issue_finished <= 1'b0;
        group_index    <= '0;
      end else if (pass_done) begin
        pass_running   <= 1'b0;
      end
      if (group_start) begin
        group_open  <= 1'b1;
        fetch_count <= '0;
      end else if (fetch) begin
        fetch_count <= fetch_count + 9'd1;
      end
      if (group_end) begin
        group_open  <= 1'b0;
        group_index <= group_index + 6'd1;
        if (pass_unpool || (group_index == layer_groups - 6'd1)) begin
          issue_finished <= 1'b1;
        end
      end
    end
  end

  // Use pointer, one copy per two columns
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      use_pointer  <= '0;
      wbuf_release <= '0;
    end else begin
      if (group_end && !pass_unpool) begin
        use_pointer <= ~use_pointer;
      end
      wbuf_release[0] <= group_end && !pass_unpool && !use_pointer[0];
      wbuf_release[1] <= group_end && !pass_unpool && use_pointer[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_count <= 6'(CREDITS);
    end else begin
      credit_count <= credit_count - (fetch ? credit_need : 6'd0) + {5'd0, credit_return};
    end
  end

  // --------------------------------------------------------------------------
  // Window and item registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fetch_pending      <= 1'b0;
      fetch_last_pending <= 1'b0;
      window_valid       <= 1'b0;
    end else begin
      fetch_pending      <= fetch;
      fetch_last_pending <= fetch && (fetch_count == layer_vertices - 9'd1);
      window_valid       <= fetch_pending || (window_valid && !item_final);
    end
  end

  // Each entry is kept as its bank and the bank word of its chunk 0,
  // (v div 4) x CHUNKS modulo 256, which keeps the multiply out of the
  // bank address stage.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_last   <= 1'b0;
      entry_valid   <= '0;
      entry_bank    <= '0;
      entry_base    <= '0;
      pair_conflict <= '0;
      entry_weight  <= '0;
    end else if (fetch_pending) begin
      window_last <= fetch_last_pending;
      for (int e = 0; e < 9; e++) begin
        entry_valid[e] <= index_rd_data[9*e+8];
        entry_bank[e]  <= index_rd_data[9*e +: 2];
        entry_base[e]  <= {2'b00, index_rd_data[9*e+2 +: 6]} * {5'b00000, layer_chunks};
      end
      for (int p = 0; p < 4; p++) begin
        pair_conflict[p] <= index_rd_data[18*p+8] && index_rd_data[18*p+17]
                            && (index_rd_data[18*p +: 2] == index_rd_data[18*p+9 +: 2])
                            && (index_rd_data[18*p+2 +: 6] != index_rd_data[18*p+11 +: 6]);
      end
      for (int w = 0; w < 3; w++) begin
        entry_weight[w] <= index_rd_data[96+8*w +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pair_index     <= '0;
      quad_count     <= '0;
      split_phase    <= 1'b0;
      slot_first     <= 1'b0;
      weight_address <= '0;
    end else if (fetch_pending) begin
      pair_index     <= '0;
      quad_count     <= '0;
      split_phase    <= 1'b0;
      slot_first     <= 1'b1;
      weight_address <= '0;
    end else if (window_valid) begin
      pair_index  <= next_pair;
      quad_count  <= next_quad;
      split_phase <= next_phase;
      slot_first  <= 1'b0;
      if (item_advance) begin
        weight_address <= weight_address + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Weight buffer reads
  // --------------------------------------------------------------------------

  logic weight_read;

  // A split pair reads the same weight word in both of its cycles.
  assign weight_read     = (slot_issue && !pass_unpool) || bias_read;
  assign weight_rd_en[0] = weight_read && !use_pointer[0];
  assign weight_rd_en[1] = weight_read && use_pointer[0];
  assign weight_rd_addr  = bias_read ? block_words : weight_address;

  // --------------------------------------------------------------------------
  // Issue stage registers
  // --------------------------------------------------------------------------

  logic conv_issue;

  assign conv_issue = slot_issue && !pass_unpool;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      column_active <= '0;
      column_valid  <= '0;
      column_clear  <= '0;
      weight_select <= '0;
    end else begin
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        column_active[c] <= conv_issue || bias_read;
        column_valid[c]  <= conv_issue;
        column_clear[c]  <= conv_issue && slot_first;
        weight_select[c] <= {4{use_pointer[c / 2 % 2]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline tracking
  // --------------------------------------------------------------------------

  // Bit i follows issue stage 2 + i. The done and last flags reach the
  // requantizer with the accumulator update of the vertex's final item.
  logic [4:0] track_done;
  logic [4:0] track_last;
  logic       bias_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      track_active <= '0;
      track_done   <= '0;
      track_last   <= '0;
      bias_pending <= 1'b0;
      bias_load    <= 1'b0;
    end else begin
      track_active <= {track_active[4:0], slot_issue || bias_read};
      track_done   <= {track_done[3:0], conv_issue && last_issue};
      track_last   <= {track_last[3:0], conv_issue && last_issue && window_last};
      bias_pending <= bias_read;
      bias_load    <= bias_pending;
    end
  end

  assign acc_done = track_done[4];
  assign acc_last = track_last[4];

  // --------------------------------------------------------------------------
  // Interpolator controls
  // --------------------------------------------------------------------------

  logic       unpool_issue;
  logic       unpool_valid_stage;
  logic       unpool_first_stage;
  logic       unpool_last_stage;
  logic [7:0] weight_a_stage;
  logic [7:0] weight_b_stage;

  assign unpool_issue = slot_issue && pass_unpool;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      unpool_valid_stage <= 1'b0;
      unpool_first_stage <= 1'b0;
      unpool_last_stage  <= 1'b0;
      weight_a_stage     <= '0;
      weight_b_stage     <= '0;
      unpool_valid       <= 1'b0;
      unpool_first       <= 1'b0;
      unpool_last        <= 1'b0;
      unpool_weight_a    <= '0;
      unpool_weight_b    <= '0;
    end else begin
      unpool_valid_stage <= unpool_issue;
      unpool_first_stage <= unpool_issue && !pair_index[0] && !split_phase;
      unpool_last_stage  <= unpool_issue && pair_index[0];
      weight_a_stage     <= (unpool_issue && port_a_valid) ? entry_a_weight : 8'd0;
      weight_b_stage     <= (unpool_issue && port_b_valid) ? entry_weight[1] : 8'd0;
      unpool_valid       <= unpool_valid_stage;
      unpool_first       <= unpool_first_stage;
      unpool_last        <= unpool_last_stage;
      unpool_weight_a    <= weight_a_stage;
      unpool_weight_b    <= weight_b_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Index read to first accumulator update, in core_clk edges. The stamp of
  // each convolution fetch is compared when its vertex starts to accumulate.
  localparam int LATENCY_LIMIT = 9;

  logic [7:0]      check_time;
  logic [3:0][7:0] check_stamp;
  logic [1:0]      check_write;
  logic [1:0]      check_read;
  logic [7:0]      check_latency;

  assign check_latency = check_time - check_stamp[check_read];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      check_time  <= '0;
      check_stamp <= '0;
      check_write <= '0;
      check_read  <= '0;
    end else begin
      check_time <= check_time + 8'd1;
      if (fetch && !pass_unpool) begin
        check_stamp[check_write] <= check_time;
        check_write              <= check_write + 2'd1;
      end
      if (accumulate_start[0]) begin
        check_read <= check_read + 2'd1;
      end
    end
  end

  // Cycles since the last vertex reached the requantizer, up to four
  logic [2:0] done_gap;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_gap <= 3'd4;
    end else if (acc_done) begin
      done_gap <= 3'd1;
    end else if (done_gap != 3'd4) begin
      done_gap <= done_gap + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      done_spacing : assert (!acc_done || done_gap == 3'd4);
      if (accumulate_start[0]) begin
        latency_limit : assert (check_write != check_read && check_latency <= 8'(LATENCY_LIMIT));
      end
      columns_aligned : assert (accumulate_start == {NUM_COLUMNS{accumulate_start[0]}});
      window_free : assert (!fetch_pending || !window_valid || item_final);
      credit_range : assert (credit_count <= 6'(CREDITS));
    end
  end

endmodule

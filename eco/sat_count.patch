diff --git a/rtl/vdec.sv b/rtl/vdec.sv
index 82f2b06..f891484 100644
--- a/rtl/vdec.sv
+++ b/rtl/vdec.sv
@@ -125,6 +125,8 @@ module vdec #(
   logic       err_kind;
   logic [1:0] wbuf_full;
   logic [1:0] wbuf_release;
+  logic       quad_saturated;
+  logic [3:0] word_saturated;
 
   vdec_regs u_regs (
     .core_clk        (core_clk),
@@ -154,7 +156,9 @@ module vdec #(
     .load_block_busy (load_block_busy),
     .err_load        (err_load),
     .err_kind        (err_kind),
-    .wbuf_full       (wbuf_full)
+    .wbuf_full       (wbuf_full),
+    .quad_saturated  (quad_saturated),
+    .word_saturated  (word_saturated)
   );
 
   // --------------------------------------------------------------------------
@@ -445,20 +449,21 @@ module vdec #(
   vdec_requant #(
     .NUM_COLUMNS (NUM_COLUMNS)
   ) u_requant (
-    .core_clk   (core_clk),
-    .core_rst   (core_rst),
-    .scan_en    (scan_en),
-    .cfg_relu   (cfg_relu),
-    .cfg_shift  (cfg_shift),
-    .bias_load  (bias_load),
-    .bias_word  (bias_word),
-    .acc_done   (acc_done),
-    .acc_sum    (acc_sum),
-    .acc_last   (acc_last),
-    .quad_valid (quad_valid),
-    .quad_data  (quad_data),
-    .quad_last  (quad_last),
-    .busy       (requant_busy)
+    .core_clk       (core_clk),
+    .core_rst       (core_rst),
+    .scan_en        (scan_en),
+    .cfg_relu       (cfg_relu),
+    .cfg_shift      (cfg_shift),
+    .bias_load      (bias_load),
+    .bias_word      (bias_word),
+    .acc_done       (acc_done),
+    .acc_sum        (acc_sum),
+    .acc_last       (acc_last),
+    .quad_valid     (quad_valid),
+    .quad_data      (quad_data),
+    .quad_last      (quad_last),
+    .quad_saturated (quad_saturated),
+    .busy           (requant_busy)
   );
 
   vdec_unpool u_unpool (
@@ -474,6 +479,7 @@ module vdec #(
     .unpool_weight_b (unpool_weight_b),
     .word_valid      (word_valid),
     .word_data       (word_data),
+    .word_saturated  (word_saturated),
     .busy            (unpool_busy)
   );
 
diff --git a/rtl/vdec_ahb.sv b/rtl/vdec_ahb.sv
index f6624b0..c4bc3d6 100644
--- a/rtl/vdec_ahb.sv
+++ b/rtl/vdec_ahb.sv
@@ -37,10 +37,11 @@ module vdec_ahb #(
   localparam logic [9:0] ADDR_STATUS     = 10'h002;
   localparam logic [9:0] ADDR_LAYER      = 10'h004;
   localparam logic [9:0] ADDR_QUANT      = 10'h005;
+  localparam logic [9:0] ADDR_SAT_COUNT  = 10'h006;
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h5644_0100 | 32'(NUM_COLUMNS);
+  localparam logic [31:0] ID_VALUE = 32'h5644_0200 | 32'(NUM_COLUMNS);
 
   // Data phase states
   localparam logic [2:0] STATE_STARTUP      = 3'd0;
@@ -130,7 +131,8 @@ module vdec_ahb #(
   assign core_register = (transfer_addr == ADDR_CTRL)
                        | (transfer_addr == ADDR_STATUS)
                        | (transfer_addr == ADDR_LAYER)
-                       | (transfer_addr == ADDR_QUANT);
+                       | (transfer_addr == ADDR_QUANT)
+                       | (transfer_addr == ADDR_SAT_COUNT);
 
   always_comb begin
     state_next = state;
diff --git a/rtl/vdec_regs.sv b/rtl/vdec_regs.sv
index 48a1099..55376c2 100644
--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -30,14 +30,17 @@ module vdec_regs (
   input  logic        load_block_busy,
   input  logic        err_load,
   input  logic        err_kind,
-  input  logic [1:0]  wbuf_full
+  input  logic [1:0]  wbuf_full,
+  input  logic        quad_saturated,
+  input  logic [3:0]  word_saturated
 );
 
   // Word addresses
-  localparam logic [9:0] ADDR_CTRL   = 10'h001;
-  localparam logic [9:0] ADDR_STATUS = 10'h002;
-  localparam logic [9:0] ADDR_LAYER  = 10'h004;
-  localparam logic [9:0] ADDR_QUANT  = 10'h005;
+  localparam logic [9:0] ADDR_CTRL      = 10'h001;
+  localparam logic [9:0] ADDR_STATUS    = 10'h002;
+  localparam logic [9:0] ADDR_LAYER     = 10'h004;
+  localparam logic [9:0] ADDR_QUANT     = 10'h005;
+  localparam logic [9:0] ADDR_SAT_COUNT = 10'h006;
 
   // Core cycles that events wait after either reset flag falls, long
   // enough for the fabric receivers to leave their own hold
@@ -242,6 +245,24 @@ module vdec_regs (
     end
   end
 
+  // ------------------------------------------------------------------------
+  // SAT_COUNT
+  // ------------------------------------------------------------------------
+
+  // A pass gives at most 64,512 saturated outputs, so the count never wraps.
+  logic [15:0] sat_count;
+  logic [4:0]  sat_increment;
+
+  assign sat_increment = {4'd0, quad_saturated} + {1'b0, word_saturated};
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst | start_accept) begin
+      sat_count <= 16'd0;
+    end else if (sat_increment != 5'd0) begin
+      sat_count <= sat_count + {11'd0, sat_increment};
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Read data and acknowledge
   // ------------------------------------------------------------------------
@@ -250,11 +271,12 @@ module vdec_regs (
 
   always_comb begin
     case (req_addr)
-      ADDR_STATUS: read_data = {20'd0, error_flags, 4'd0, wbuf_full, load_active, pass_active};
-      ADDR_LAYER:  read_data = {layer_unpool, layer_relu, layer_groups, 5'd0, layer_chunks,
-                                layer_neighbors, 3'd0, layer_vertices};
-      ADDR_QUANT:  read_data = {26'd0, quant_shift};
-      default:     read_data = 32'd0;
+      ADDR_STATUS:    read_data = {20'd0, error_flags, 4'd0, wbuf_full, load_active, pass_active};
+      ADDR_LAYER:     read_data = {layer_unpool, layer_relu, layer_groups, 5'd0, layer_chunks,
+                                   layer_neighbors, 3'd0, layer_vertices};
+      ADDR_QUANT:     read_data = {26'd0, quant_shift};
+      ADDR_SAT_COUNT: read_data = {16'd0, sat_count};
+      default:        read_data = 32'd0;
     endcase
   end
 
diff --git a/rtl/vdec_requant.sv b/rtl/vdec_requant.sv
index 4b855a0..120040b 100644
--- a/rtl/vdec_requant.sv
+++ b/rtl/vdec_requant.sv
@@ -18,6 +18,7 @@ module vdec_requant #(
   output logic                         quad_valid,
   output logic [31:0]                  quad_data,
   output logic                         quad_last,
+  output logic                         quad_saturated,
   output logic                         busy
 );
 
@@ -294,6 +295,7 @@ module vdec_requant #(
   logic                     overflow;
   logic                     underflow;
   logic                     round_up;
+  logic                     upper_ones;
   logic [NUM_COLUMNS-1:0]   stage4_channel;
   logic [1:0]               stage4_final;
   logic                     stage4_last;
@@ -334,6 +336,7 @@ module vdec_requant #(
       overflow <= 1'b0;
       underflow <= 1'b0;
       round_up <= 1'b0;
+      upper_ones <= 1'b0;
       stage4_channel <= '0;
       stage4_final <= '0;
       stage4_last <= 1'b0;
@@ -342,6 +345,7 @@ module vdec_requant #(
       overflow <= ~floor_value[PRODUCT_WIDTH-1] & (|floor_value[PRODUCT_WIDTH-2:7]);
       underflow <= floor_value[PRODUCT_WIDTH-1] & ~(&floor_value[PRODUCT_WIDTH-2:7]);
       round_up <= guard & (sticky_chain[SHIFT_LEVELS] | floor_value[0]);
+      upper_ones <= &floor_value[PRODUCT_WIDTH-2:8];
       stage4_channel <= stage3_channel;
       stage4_final <= {2{stage3_channel[LAST]}};
       stage4_last <= stage3_last;
@@ -356,6 +360,8 @@ module vdec_requant #(
   logic [7:0]             result_byte;
   logic [31:0]            quad_next;
   logic [LAST-1:0][7:0]   assembled;
+  logic                   saturated_high;
+  logic                   saturated_low;
 
   assign rounded = floor_byte + {7'd0, round_up};
 
@@ -372,6 +378,11 @@ module vdec_requant #(
     end
   end
 
+  // A floor of -129 that rounds up gives -128, which saturation leaves as
+  // it is, so that case is not counted as saturated.
+  assign saturated_high = overflow | (~underflow & (floor_byte == 8'h7f) & round_up);
+  assign saturated_low = underflow & ~relu_copy & ~(upper_ones & (floor_byte == 8'h7f) & round_up);
+
   always_comb begin
     quad_next = '0;
     for (int c = 0; c < LAST; c++) begin
@@ -388,6 +399,7 @@ module vdec_requant #(
       quad_data <= '0;
       quad_valid <= 1'b0;
       quad_last <= 1'b0;
+      quad_saturated <= 1'b0;
     end else begin
       for (int c = 0; c < LAST; c++) begin
         if (stage4_channel[c]) begin
@@ -398,6 +410,7 @@ module vdec_requant #(
       quad_data[31:16] <= quad_next[31:16] & {16{stage4_final[1]}};
       quad_valid <= stage4_channel[LAST];
       quad_last <= stage4_channel[LAST] & stage4_last;
+      quad_saturated <= (|stage4_channel) & (saturated_high | saturated_low);
     end
   end
 
diff --git a/rtl/vdec_unpool.sv b/rtl/vdec_unpool.sv
index f35c2de..b17b561 100644
--- a/rtl/vdec_unpool.sv
+++ b/rtl/vdec_unpool.sv
@@ -15,6 +15,7 @@ module vdec_unpool (
   input  logic [7:0]  unpool_weight_b,
   output logic        word_valid,
   output logic [63:0] word_data,
+  output logic [3:0]  word_saturated,
   output logic        busy
 );
 
@@ -201,11 +202,15 @@ module vdec_unpool (
   // ------------------------------------------------------------------------
 
   logic [LANES-1:0][7:0] blended;
+  logic [LANES-1:0]      lane_saturated;
+  logic [3:0]            saturated_count;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
+      lane_saturated[lane] = 1'b1;
       if (accumulator[lane][SUM_WIDTH-1:15] == 3'b000 || accumulator[lane][SUM_WIDTH-1:15] == 3'b111) begin
         blended[lane] = accumulator[lane][15:8];
+        lane_saturated[lane] = 1'b0;
       end else if (accumulator[lane][SUM_WIDTH-1]) begin
         blended[lane] = 8'h80;
       end else begin
@@ -214,17 +219,26 @@ module vdec_unpool (
     end
   end
 
+  always_comb begin
+    saturated_count = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      saturated_count = saturated_count + {3'd0, lane_saturated[lane]};
+    end
+  end
+
   // The word is zero outside its valid cycle, which lets the result packer
   // merge it without a select.
   always_ff @(posedge pipe_clk) begin
     if (core_rst) begin
       word_data <= '0;
       word_valid <= 1'b0;
+      word_saturated <= '0;
     end else begin
       for (int lane = 0; lane < LANES; lane++) begin
         word_data[8*lane +: 8] <= blended[lane] & {8{complete_copy[lane / LANES_PER_COPY]}};
       end
       word_valid <= complete;
+      word_saturated <= saturated_count & {4{complete}};
     end
   end
 
diff --git a/tb/vdec_model_pkg.sv b/tb/vdec_model_pkg.sv
index 6f5c7c8..8d62e96 100644
--- a/tb/vdec_model_pkg.sv
+++ b/tb/vdec_model_pkg.sv
@@ -34,6 +34,7 @@ package vdec_model_pkg;
   localparam logic [11:0] ADDR_STATUS     = 12'h008;
   localparam logic [11:0] ADDR_LAYER      = 12'h010;
   localparam logic [11:0] ADDR_QUANT      = 12'h014;
+  localparam logic [11:0] ADDR_SAT_COUNT  = 12'h018;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h020;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
 
@@ -111,14 +112,13 @@ package vdec_model_pkg;
   endfunction
 
   // (acc + bias) x scale, shifted right with round to nearest, ties to even
-  function automatic logic signed [7:0] requant(int acc, int bias, int unsigned scale, int shift, bit relu);
+  function automatic longint requant_rounded(int acc, int bias, int unsigned scale, int shift);
     longint sum;
     longint product;
     longint floor_value;
     longint remainder;
     longint half;
     longint rounded;
-    logic signed [7:0] result;
 
     sum = longint'(acc) + longint'(bias);
     product = sum * longint'(scale & 32'hFFFF);
@@ -132,17 +132,34 @@ package vdec_model_pkg;
       if (remainder > half || (remainder == half && floor_value[0]))
         rounded = floor_value + 1;
     end
-    result = sat8(rounded);
+    return rounded;
+  endfunction
+
+  function automatic logic signed [7:0] requant(int acc, int bias, int unsigned scale, int shift, bit relu);
+    logic signed [7:0] result;
+    result = sat8(requant_rounded(acc, bias, scale, shift));
     if (relu && result < 0)
       result = 0;
     return result;
   endfunction
 
+  // ReLU gives 0 for a value below -128 with or without saturation, so
+  // such a value is not counted with ReLU on.
+  function automatic bit requant_saturates(longint rounded, bit relu);
+    return rounded > 127 || (rounded < -128 && !relu);
+  endfunction
+
   // sum of feature x Q0.8 weight, plus one half, floored
   function automatic logic signed [7:0] blend(longint weighted_sum);
     return sat8((weighted_sum + 128) >>> 8);
   endfunction
 
+  function automatic bit blend_saturates(longint weighted_sum);
+    longint value;
+    value = (weighted_sum + 128) >>> 8;
+    return value > 127 || value < -128;
+  endfunction
+
   // ==========================================================================
   // Layer register
   // ==========================================================================
@@ -284,6 +301,8 @@ package vdec_model_pkg;
     wword_t      active_block[$];
     int          last_kind;
     int          dropped_blocks;
+    layer_t      pass_layer;
+    int          saturated;
 
     function new();
       for (int b = 0; b < 4; b++)
@@ -384,12 +403,18 @@ package vdec_model_pkg;
     function logic [31:0] conv_quad(layer_t layer, int vertex);
       logic [31:0] quad;
       wword_t bias_scale;
+      int acc;
+      int bias;
+      int unsigned scale;
       bias_scale = active_block[layer.neighbors * layer.chunks];
-      for (int i = 0; i < 4; i++)
-        quad[8 * i +: 8] = requant(accumulate(layer, vertex, i),
-                                   int'(bias_scale[32 * i +: 32]),
-                                   int'(bias_scale[128 + 16 * i +: 16]),
-                                   layer.shift, layer.relu);
+      for (int i = 0; i < 4; i++) begin
+        acc = accumulate(layer, vertex, i);
+        bias = int'(bias_scale[32 * i +: 32]);
+        scale = int'(bias_scale[128 + 16 * i +: 16]);
+        quad[8 * i +: 8] = requant(acc, bias, scale, layer.shift, layer.relu);
+        if (requant_saturates(requant_rounded(acc, bias, scale, layer.shift), layer.relu))
+          saturated++;
+      end
       return quad;
     endfunction
 
@@ -409,6 +434,8 @@ package vdec_model_pkg;
             sum += longint'(feature(int'(entry[9 * e +: 8]), 8 * word + l, layer.chunks))
                    * longint'({1'b0, entry[96 + 8 * e +: 8]});
         result[8 * l +: 8] = blend(sum);
+        if (blend_saturates(sum))
+          saturated++;
       end
       return result;
     endfunction
@@ -423,6 +450,8 @@ package vdec_model_pkg;
       word_q_t beats;
       logic [31:0] low;
       logic [31:0] high;
+      pass_layer = layer;
+      saturated = 0;
       if (layer.unpool) begin
         for (int v = 0; v < layer.vertices; v++)
           for (int k = 0; k < layer.chunks; k++)
diff --git a/tb/vdec_tb.sv b/tb/vdec_tb.sv
index f5b889b..0d65906 100644
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -407,7 +407,8 @@ module vdec_tb;
     function bit is_core_register(logic [11:0] addr);
       logic [11:0] word;
       word = {addr[11:2], 2'b00};
-      return word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_LAYER || word == ADDR_QUANT;
+      return word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_LAYER || word == ADDR_QUANT ||
+             word == ADDR_SAT_COUNT;
     endfunction
 
     function ahb_op_t op(bit write, logic [11:0] addr, logic [31:0] data = '0);
@@ -767,6 +768,8 @@ module vdec_tb;
       reg_read(ADDR_STATUS, status);
       if (status[STATUS_BUSY])
         fail($sformatf("STATUS.BUSY still set after the last result beat (STATUS %h)", status));
+      expect_sat_count(model.saturated, $sformatf("after pass %0s", layer_text(model.pass_layer)));
+      note($sformatf("%0d saturated outputs", model.saturated));
     endtask
 
     task run_pass(layer_t layer);
@@ -1094,6 +1097,7 @@ module vdec_tb;
       wait_load_drained();
       run_pass(conv);
       expect_status(32'h0, "after convolution");
+      sat_count_unpool();
     endtask
 
     // ==========================================================================
@@ -1316,6 +1320,8 @@ module vdec_tb;
       layer.vertices = 4;
       run_pass(layer);
       expect_status(32'h0000_0000, "after shapes");
+      sat_count_edges();
+      sat_count_largest();
     endtask
 
     // ==========================================================================
@@ -1429,7 +1435,7 @@ module vdec_tb;
       bit seen;
 
       // reset values
-      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0100 | columns, "ID");
+      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0200 | columns, "ID");
       expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads zero");
       expect_reg(ADDR_STATUS, 32'h0000_0F0F, 32'h0, "STATUS after reset");
       expect_reg(ADDR_LAYER, LAYER_FIELDS, 32'h0, "LAYER after reset");
@@ -1453,7 +1459,7 @@ module vdec_tb;
       end
       reg_write(ADDR_IRQ_ENABLE, 32'h0);
       reg_write(ADDR_ID, 32'h0);
-      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0100 | columns, "ID after a write");
+      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0200 | columns, "ID after a write");
       reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
       expect_reg(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS is not set by a write");
       reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
@@ -1461,7 +1467,7 @@ module vdec_tb;
       expect_reg(ADDR_STATUS, 32'h0000_0F0F, 32'h0, "CTRL without START");
 
       // wait states: none for fabric registers and unmapped words
-      unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h100, 12'h404, 12'h408,
+      unmapped = '{12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h100, 12'h404, 12'h408,
                    12'h410, 12'h800, 12'h820, 12'h824, 12'hFFC};
       reg_write(ADDR_LAYER, 32'h1234_5123);
       reg_write(ADDR_QUANT, 32'h15);
@@ -1516,7 +1522,7 @@ module vdec_tb;
         fail($sformatf("pipelined read of IRQ_ENABLE after a write gives %h", results[1].data));
       if (results[3].data !== 32'h2A)
         fail($sformatf("pipelined read of QUANT after a write gives %h", results[3].data));
-      if (results[5].data !== (32'h5644_0100 | columns))
+      if (results[5].data !== (32'h5644_0200 | columns))
         fail($sformatf("pipelined read of ID gives %h", results[5].data));
       if (results[6].data[1:0] !== 2'b00)
         fail($sformatf("pipelined read of IRQ_ENABLE after clearing gives %h", results[6].data));
@@ -1661,7 +1667,7 @@ module vdec_tb;
               fail($sformatf("access to %h in core reset ended OKAY", addr));
           end
           ahb_access(0, ADDR_ID, 0, result);
-          if (result.error || result.data !== (32'h5644_0100 | columns))
+          if (result.error || result.data !== (32'h5644_0200 | columns))
             fail("ID read in core reset failed");
           ahb_access(0, ADDR_IRQ_ENABLE, 0, result);
           if (result.error || result.data[1:0] !== 2'b11)
@@ -1674,6 +1680,7 @@ module vdec_tb;
       expect_reg(ADDR_IRQ_STATUS, 32'h3, 32'h0, "no event from core reset");
       tiny_pass();
       wait_irq_level(1, 20, "DONE after core reset");
+      sat_count_register();
     endtask
 
     // ==========================================================================
@@ -1854,6 +1861,7 @@ module vdec_tb;
       run_pass(layer);
       wait_load_drained();
       expect_status(32'h0, "after errors");
+      sat_count_refused();
     endtask
 
     // ==========================================================================
@@ -2060,6 +2068,7 @@ module vdec_tb;
       end
       reg_write(ADDR_IRQ_STATUS, 32'h3);
       tiny_pass();
+      sat_count_core_reset();
     endtask
 
     // ==========================================================================
@@ -2101,9 +2110,12 @@ module vdec_tb;
             wait_core(random.range(300, 2500));
             if (trial == 1)
               error_event();
+            // The poll stops before the reset asserts. A poll transfer started
+            // just before the reset ends would be taken first and hold back
+            // the judged read.
+            poll_stop = 1;
             fab_reset(8 + random.range(0, 4));
             release_cycle = bus.fab_cycle;
-            poll_stop = 1;
             read_after_fab_reset((trial == 0) ? ADDR_STATUS : ADDR_ID, release_cycle, result);
             if (trial == 0 && !result.data[STATUS_BUSY])
               fail("pass stopped by fabric reset");
@@ -2173,6 +2185,7 @@ module vdec_tb;
         expect_status(32'h0, "STATUS after fabric reset");
       end
       tiny_pass();
+      sat_count_fab_reset();
     endtask
 
     // ==========================================================================
@@ -2224,6 +2237,413 @@ module vdec_tb;
       reg_write(ADDR_IRQ_ENABLE, 32'h1);
       tiny_pass();
       wait_irq_level(1, 20, "DONE after the reset sweep");
+      sat_count_both_resets();
+    endtask
+
+    // ==========================================================================
+    // Saturation count
+    // ==========================================================================
+
+    task expect_sat_count(int want, string what);
+      logic [31:0] data;
+      reg_read(ADDR_SAT_COUNT, data);
+      if (data !== want)
+        fail($sformatf("SAT_COUNT %s: reads %0d (%h), expected %0d", what, data, data, want));
+    endtask
+
+    // Every product lies far outside INT8, above on even channels and below
+    // on odd ones, as long as the sums stay small against the bias.
+    task send_saturating_weights(layer_t layer);
+      group_weights_t weights;
+      wait_load_drained();
+      weights = new();
+      for (int g = 0; g < layer.groups; g++) begin
+        weights.randomize_all(random, 0, 1, 1);
+        weights.bias = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0000};
+        weights.scale = '{65535, 65535, 65535, 65535};
+        send(weights.block(layer.neighbors, layer.chunks, random));
+      end
+    endtask
+
+    // Convolution of one neighbor and eight channels in which every output saturates
+    task saturating_pass_setup(int vertices, int groups, output layer_t layer);
+      logic [127:0] windows[$];
+      layer = conv_layer(vertices, 1, 1, groups, 0);
+      tile.randomize_all(random);
+      send_features(0, 256, 1, 256);
+      make_windows(vertices, 1, 256, 10, 0, windows);
+      send_index(0, windows);
+      send_saturating_weights(layer);
+    endtask
+
+    // Reads SAT_COUNT until it is at least the given value, each read no
+    // lower than the last and no higher than the final count
+    task wait_sat_count(int least, inout int previous, input string what);
+      logic [31:0] data;
+      for (int i = 0; i < 4000; i++) begin
+        reg_read(ADDR_SAT_COUNT, data);
+        if (data < previous || data > model.saturated)
+          fail($sformatf("SAT_COUNT %s: reads %0d after %0d, final count %0d", what, data, previous,
+                         model.saturated));
+        previous = data;
+        if (data >= least)
+          return;
+      end
+      fail($sformatf("SAT_COUNT %s: never reached %0d, last read %0d", what, least, previous));
+    endtask
+
+    // Rounded values at both ends of the INT8 range, one value per pass.
+    // Every window entry is null, so the value is bias x scale / 2^shift.
+    task sat_count_edges();
+      logic [127:0] windows[$];
+      group_weights_t weights;
+      layer_t layer;
+      int floors[14];
+      int fractions[14];
+      int shifts[$];
+      longint biases[$];
+      int unsigned scales[$];
+      longint values[$];
+      string texts[$];
+      int scale_bits;
+      bit round_up;
+      int want;
+      int channel;
+
+      // floor + fraction / 256, at shift 8 with scale 1 and at shift 38 with scale 2^15
+      floors    = '{127, 127, 127, 127, 128, 126, 126, -128, -128, -129, -129, -129, -129, -130};
+      fractions = '{  0, 127, 128, 129,   0, 128, 129,    0,  127,  128,  129,  127,    0,  128};
+      for (int mode = 0; mode < 2; mode++)
+        foreach (floors[k]) begin
+          scale_bits = mode ? 15 : 0;
+          round_up = fractions[k] > 128 || (fractions[k] == 128 && floors[k] % 2 != 0);
+          shifts.push_back(mode ? 38 : 8);
+          scales.push_back(1 << scale_bits);
+          biases.push_back((longint'(floors[k]) <<< (shifts[$] - scale_bits)) +
+                           (longint'(fractions[k]) <<< (shifts[$] - scale_bits - 8)));
+          values.push_back(floors[k] + int'(round_up));
+          texts.push_back($sformatf("floor %0d + %0d/256 at shift %0d", floors[k], fractions[k], shifts[$]));
+        end
+
+      // exact products at shift 0, and the largest of either sign
+      foreach (floors[k])
+        if (fractions[k] == 0) begin
+          shifts.push_back(0);
+          scales.push_back(1);
+          biases.push_back(floors[k]);
+          values.push_back(floors[k]);
+          texts.push_back($sformatf("exact %0d at shift 0", floors[k]));
+        end
+      shifts.push_back(0);
+      scales.push_back(65535);
+      biases.push_back(32'sh7FFF_FFFF);
+      values.push_back(64'sh7FFF_FFFF * 65535);
+      texts.push_back("largest product");
+      shifts.push_back(0);
+      scales.push_back(65535);
+      biases.push_back(-64'sh8000_0000);
+      values.push_back(-64'sh8000_0000 * 65535);
+      texts.push_back("smallest product");
+
+      make_windows(3, 1, 256, 100, 0, windows);
+      send_index(0, windows);
+      wait_load_drained();
+      weights = new();
+      foreach (values[k])
+        for (int relu = 0; relu < 2; relu++) begin
+          channel = k % 4;
+          layer = conv_layer(3, 1, 1, 1, shifts[k], relu);
+          weights.randomize_all(random, 0, 0, 0);
+          weights.bias[channel] = int'(biases[k]);
+          weights.scale[channel] = scales[k];
+          send(weights.block(1, 1, random));
+          want = (values[k] > 127 || (values[k] < -128 && relu == 0)) ? 3 : 0;
+          run_pass(layer);
+          if (model.saturated != want)
+            fail($sformatf("bench: model counts %0d for %0s, relu %0d", model.saturated, texts[k], relu));
+          expect_sat_count(want, $sformatf("for %0s in channel %0d, relu %0d", texts[k], channel, relu));
+        end
+      note($sformatf("%0d passes at the saturation edges", 2 * values.size()));
+    endtask
+
+    // 256 vertices and 63 groups, every output saturated, read during the pass
+    task sat_count_largest();
+      layer_t layer;
+      real accept_time;
+      logic [31:0] data;
+      int previous;
+      int reads;
+      int between;
+
+      saturating_pass_setup(256, 63, layer);
+      start_pass(layer, accept_time);
+      if (model.saturated != 256 * 252)
+        fail($sformatf("bench: model counts %0d in the largest pass", model.saturated));
+      previous = 0;
+      reads = 0;
+      between = 0;
+      while (expect_q.size() > 0 && reads < 20000) begin
+        reg_read(ADDR_SAT_COUNT, data);
+        if (data < previous)
+          fail($sformatf("SAT_COUNT fell during the pass: %0d after %0d", data, previous));
+        if (data > model.saturated)
+          fail($sformatf("SAT_COUNT %0d during the pass is above the final count %0d", data, model.saturated));
+        if (data > 0 && data < model.saturated)
+          between++;
+        previous = data;
+        reads++;
+      end
+      finish_pass();
+      expect_sat_count(64512, "after the largest pass");
+      note($sformatf("%0d SAT_COUNT reads during the largest pass, %0d between zero and the final count",
+                     reads, between));
+      if (between < 100)
+        fail("too few SAT_COUNT reads during the largest pass: case not reached");
+    endtask
+
+    // Blends of features at the ends of the range. Every vertex that an entry
+    // names has the same eight values in each word.
+    task sat_count_unpool();
+      logic [127:0] triples[$];
+      layer_t layer;
+      int lane_values[8];
+      int case_weights[7][3];
+      int case_lanes[7];
+      bit valid[3];
+      int vertex[3];
+      int want;
+
+      lane_values = '{127, -128, 127, -128, 64, -64, 0, 1};
+
+      // weight sums 258, 257, 765, 256, 516, 514, and 765 with every entry null
+      case_weights = '{'{255, 3, 0}, '{128, 129, 0}, '{255, 255, 255}, '{128, 128, 0}, '{255, 255, 6},
+                       '{255, 255, 4}, '{255, 255, 255}};
+      case_lanes = '{4, 0, 6, 0, 6, 5, 0};
+      for (int v = 0; v < 4; v++)
+        for (int j = 0; j < 56; j++)
+          tile.value[v][j] = lane_values[j % 8];
+      send_features(0, 4, 7);
+      want = 0;
+      for (int v = 0; v < 70; v++) begin
+        for (int e = 0; e < 3; e++) begin
+          valid[e] = (v % 7 != 6);
+          vertex[e] = random.range(0, 3);
+        end
+        triples.push_back(unpool_entry_word(valid, vertex, case_weights[v % 7], random.beat()));
+        want += 7 * case_lanes[v % 7];
+      end
+      send_index(0, triples);
+      wait_load_drained();
+      layer = unpool_layer(70, 7);
+      run_pass(layer);
+      if (model.saturated != want)
+        fail($sformatf("bench: model counts %0d saturated blends, expected %0d", model.saturated, want));
+      expect_sat_count(want, "after unpooling with saturated blends");
+    endtask
+
+    // Refused starts leave the count, an accepted start clears it
+    task sat_count_refused();
+      layer_t layer;
+      layer_t quiet;
+      real accept_time;
+      int previous;
+
+      saturating_pass_setup(16, 2, layer);
+      run_pass(layer);
+      expect_sat_count(128, "after a saturated pass");
+      write_layer(conv_layer(0, 1, 1, 1));
+      reg_write(ADDR_CTRL, 32'h1);
+      expect_status(32'h1 << STATUS_ERR_LAYER, "start refused for SAT_COUNT");
+      expect_sat_count(128, "after a start refused by ERR_LAYER");
+      expect_error_irq(32'h1 << STATUS_ERR_LAYER, "ERR_LAYER event");
+
+      // starts while busy, with the layer in and out of bounds
+      saturating_pass_setup(256, 8, layer);
+      start_pass(layer, accept_time);
+      previous = 0;
+      wait_sat_count(1000, previous, "before a start while busy");
+      note($sformatf("SAT_COUNT %0d before the starts while busy", previous));
+      reg_write(ADDR_CTRL, 32'h1);
+      wait_sat_count(previous, previous, "after a start while busy");
+      write_layer(conv_layer(0, 0, 0, 0, 33, 1));
+      reg_write(ADDR_CTRL, 32'h1);
+      wait_sat_count(previous, previous, "after a start while busy with a layer out of bounds");
+      if (expect_q.size() == 0)
+        fail("pass over before the starts while busy: case not reached");
+      expect_error_irq(32'h1 << STATUS_ERR_BUSY, "ERR_BUSY event");
+      finish_pass();
+      expect_sat_count(8192, "after a pass with starts refused by ERR_BUSY");
+
+      // an accepted start clears the count before the pass's first output
+      quiet = conv_layer(64, 1, 1, 2, 0);
+      send_weights(quiet, 0, 0, 0);
+      start_pass(quiet, accept_time);
+      expect_sat_count(0, "right after an accepted start");
+      finish_pass();
+      expect_status(32'h0, "after the starts for SAT_COUNT");
+    endtask
+
+    // A core reset clears the count, after a pass and during one
+    task sat_count_core_reset();
+      layer_t layer;
+      real accept_time;
+      ahb_result_t result;
+      int attempts;
+      int previous;
+
+      for (int trial = 0; trial < 2; trial++) begin
+        saturating_pass_setup((trial == 0) ? 16 : 256, (trial == 0) ? 2 : 4, layer);
+        if (trial == 0) begin
+          run_pass(layer);
+        end else begin
+          start_pass(layer, accept_time);
+          previous = 0;
+          wait_sat_count(200, previous, "before a core reset");
+        end
+        core_reset(16);
+        access_after_reset(0, ADDR_SAT_COUNT, 0, result, attempts);
+        note($sformatf("SAT_COUNT read after core reset: OKAY on attempt %0d", attempts));
+        if (result.data !== 32'h0)
+          fail($sformatf("SAT_COUNT %0d after core reset %0s", result.data,
+                         (trial == 0) ? "after a pass" : "during a pass"));
+        wait_fab(10);
+        reg_write(ADDR_IRQ_STATUS, 32'h3);
+      end
+      tiny_pass();
+    endtask
+
+    // A fabric reset leaves the count, after a pass and during one
+    task sat_count_fab_reset();
+      layer_t layer;
+      real accept_time;
+      ahb_result_t result;
+      longint release_cycle;
+      int previous;
+
+      for (int trial = 0; trial < 2; trial++) begin
+        saturating_pass_setup((trial == 0) ? 16 : 256, (trial == 0) ? 2 : 4, layer);
+        previous = 0;
+        if (trial == 0) begin
+          run_pass(layer);
+          previous = model.saturated;
+        end else begin
+          start_pass(layer, accept_time);
+          wait_sat_count(200, previous, "before a fabric reset");
+        end
+        fab_reset(8);
+        release_cycle = bus.fab_cycle;
+        read_after_fab_reset(ADDR_SAT_COUNT, release_cycle, result);
+        if (result.data < previous || result.data > model.saturated)
+          fail($sformatf("SAT_COUNT %0d after fabric reset, %0d before it, final count %0d", result.data,
+                         previous, model.saturated));
+        if (trial == 1) begin
+          if (expect_q.size() == 0)
+            fail("pass over before the fabric reset ended: case not reached");
+          finish_pass();
+        end
+        expect_sat_count(model.saturated, "after fabric reset");
+        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+        reg_write(ADDR_IRQ_STATUS, 32'h3);
+      end
+    endtask
+
+    // Both resets together clear the count
+    task sat_count_both_resets();
+      layer_t layer;
+      ahb_result_t result;
+      int attempts;
+
+      saturating_pass_setup(16, 2, layer);
+      run_pass(layer);
+      both_resets();
+      access_after_reset(0, ADDR_SAT_COUNT, 0, result, attempts);
+      note($sformatf("SAT_COUNT read after both resets: OKAY on attempt %0d", attempts));
+      if (result.data !== 32'h0)
+        fail($sformatf("SAT_COUNT %0d after both resets", result.data));
+      tiny_pass();
+    endtask
+
+    // Core-register handling of SAT_COUNT: wait states, writes, reset
+    task sat_count_register();
+      layer_t layer;
+      ahb_result_t result;
+      logic [11:0] reads[4];
+      logic [11:0] writes[3];
+      logic [31:0] write_data[3];
+      ahb_result_t sat_reads[$];
+      ahb_result_t sat_writes[$];
+      int read_least;
+      int read_most;
+      int write_least;
+      int write_most;
+
+      saturating_pass_setup(16, 2, layer);
+      run_pass(layer);
+      expect_sat_count(128, "after a saturated pass");
+      reg_write(ADDR_LAYER, 32'h0102_1004);
+      reg_write(ADDR_QUANT, 32'h21);
+
+      // wait states against the other core registers, interleaved so that
+      // both see the same phases of the two clocks
+      reads = '{ADDR_STATUS, ADDR_LAYER, ADDR_QUANT, ADDR_CTRL};
+      writes = '{ADDR_LAYER, ADDR_QUANT, ADDR_STATUS};
+      write_data = '{32'h0102_1004, 32'h21, 32'h0};
+      read_least = AHB_WAIT_MAX;
+      read_most = 0;
+      write_least = AHB_WAIT_MAX;
+      write_most = 0;
+      for (int round = 0; round < 24; round++) begin
+        foreach (reads[i]) begin
+          ahb_access(0, reads[i], 0, result);
+          read_least = (result.waits < read_least) ? result.waits : read_least;
+          read_most = (result.waits > read_most) ? result.waits : read_most;
+        end
+        foreach (writes[i]) begin
+          ahb_access(1, writes[i], write_data[i], result);
+          write_least = (result.waits < write_least) ? result.waits : write_least;
+          write_most = (result.waits > write_most) ? result.waits : write_most;
+        end
+        ahb_access(0, ADDR_SAT_COUNT, 0, result);
+        sat_reads.push_back(result);
+        ahb_access(1, ADDR_SAT_COUNT, (round % 2) ? 32'h0 : 32'hFFFF_FFFF, result);
+        sat_writes.push_back(result);
+      end
+      note($sformatf("core registers: %0d to %0d wait states for reads, %0d to %0d for writes", read_least,
+                     read_most, write_least, write_most));
+
+      // one report for the first access that is wrong
+      foreach (sat_reads[i])
+        if (sat_reads[i].error || sat_reads[i].data !== 32'd128 || sat_writes[i].error ||
+            sat_reads[i].waits < read_least || sat_reads[i].waits > read_most ||
+            sat_writes[i].waits < write_least || sat_writes[i].waits > write_most) begin
+          fail($sformatf("SAT_COUNT access %0d: read %0d (%h), error %0d, %0d wait states; write error %0d, %0d wait states",
+                         i, sat_reads[i].data, sat_reads[i].data, sat_reads[i].error, sat_reads[i].waits,
+                         sat_writes[i].error, sat_writes[i].waits));
+          break;
+        end
+
+      // writes change nothing
+      expect_sat_count(128, "after writes to it");
+      expect_reg(ADDR_LAYER, LAYER_FIELDS, 32'h0102_1004, "LAYER after writes to SAT_COUNT");
+      expect_reg(ADDR_QUANT, 32'hFFFF_FFFF, 32'h21, "QUANT after writes to SAT_COUNT");
+      expect_status(32'h0, "no start from writes to SAT_COUNT");
+
+      // ERROR responses while the core domain is in reset
+      fork
+        core_reset(40);
+        begin
+          wait_fab(6);
+          ahb_access(0, ADDR_SAT_COUNT, 0, result);
+          if (!result.error)
+            fail("SAT_COUNT read in core reset ended OKAY");
+          ahb_access(1, ADDR_SAT_COUNT, 32'h1, result);
+          if (!result.error)
+            fail("SAT_COUNT write in core reset ended OKAY");
+        end
+      join
+      wait_fab(6);
+      expect_sat_count(0, "after core reset");
+      tiny_pass();
     endtask
 
     // ==========================================================================

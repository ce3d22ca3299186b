diff --git a/rtl/vdec_ahb.sv b/rtl/vdec_ahb.sv
index c4bc3d6..1afa0ef 100644
--- a/rtl/vdec_ahb.sv
+++ b/rtl/vdec_ahb.sv
@@ -41,7 +41,7 @@ module vdec_ahb #(
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h5644_0200 | 32'(NUM_COLUMNS);
+  localparam logic [31:0] ID_VALUE = 32'h5644_0300 | 32'(NUM_COLUMNS);
 
   // Data phase states
   localparam logic [2:0] STATE_STARTUP      = 3'd0;
@@ -235,20 +235,30 @@ module vdec_ahb #(
 
   logic [1:0] irq_status;
   logic [1:0] irq_enable;
+  logic       irq_overrun;
   logic       local_write;
   logic [1:0] status_clear;
+  logic       overrun_clear;
+  logic       overrun_event;
   logic       irq_reg;
 
   assign local_write = (state == STATE_LOCAL) & req_write;
   assign status_clear = (local_write & (req_addr == ADDR_IRQ_STATUS)) ? ahb_hwdata[1:0] : 2'b00;
+  assign overrun_clear = local_write & (req_addr == ADDR_IRQ_STATUS) & ahb_hwdata[2];
+
+  // A DONE event that finds DONE still set and not cleared in the same
+  // cycle is a second completion before service.
+  assign overrun_event = event_pulse[0] & irq_status[0] & ~status_clear[0];
 
   always_ff @(posedge fab_clk) begin
     if (fab_rst) begin
       irq_status <= 2'b00;
       irq_enable <= 2'b00;
+      irq_overrun <= 1'b0;
       irq_reg <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~status_clear) | event_pulse;
+      irq_overrun <= (irq_overrun & ~overrun_clear) | overrun_event;
       if (local_write & (req_addr == ADDR_IRQ_ENABLE)) begin
         irq_enable <= ahb_hwdata[1:0];
       end
@@ -267,7 +277,7 @@ module vdec_ahb #(
   always_comb begin
     case (req_addr)
       ADDR_ID:         local_rdata = ID_VALUE;
-      ADDR_IRQ_STATUS: local_rdata = {30'd0, irq_status};
+      ADDR_IRQ_STATUS: local_rdata = {29'd0, irq_overrun, irq_status};
       ADDR_IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
       default:         local_rdata = 32'd0;
     endcase
diff --git a/tb/vdec_model_pkg.sv b/tb/vdec_model_pkg.sv
index 8d62e96..7d9df91 100644
--- a/tb/vdec_model_pkg.sv
+++ b/tb/vdec_model_pkg.sv
@@ -29,6 +29,10 @@ package vdec_model_pkg;
   localparam int STATUS_ERR_KIND   = 10;
   localparam int STATUS_ERR_BUSY   = 11;
 
+  localparam int IRQ_DONE    = 0;
+  localparam int IRQ_ERROR   = 1;
+  localparam int IRQ_OVERRUN = 2;
+
   localparam logic [11:0] ADDR_ID         = 12'h000;
   localparam logic [11:0] ADDR_CTRL       = 12'h004;
   localparam logic [11:0] ADDR_STATUS     = 12'h008;
diff --git a/tb/vdec_tb.sv b/tb/vdec_tb.sv
index 0d65906..a51bd86 100644
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -218,6 +218,9 @@ module vdec_tb;
           fail($sformatf("irq=%b in fabric reset", bus.irq));
         if (bus.fab_rst_n && bus.fab_release_edges < 4 && bus.ahb_hreadyout !== 1'b0)
           fail($sformatf("ahb_hreadyout high %0d fab edges after fabric reset ended", bus.fab_release_edges));
+        if (bus.fab_rst_n && bus.fab_release_edges >= 4 && bus.fab_release_edges < 6 && bus.ahb_hreadyout !== 1'b0)
+          fail($sformatf("ahb_hreadyout high %0d fab edges after fabric reset ended, before the sixth",
+                         bus.fab_release_edges));
         if (init_done && bus.fab_rst_n && $isunknown({bus.ahb_hreadyout, bus.ahb_hresp, bus.irq}))
           fail("AHB outputs or irq unknown after reset");
 
@@ -228,6 +231,8 @@ module vdec_tb;
             fail("HRESP high outside a data phase");
           if (!in_data_phase && bus.fab_release_edges >= 7 && bus.ahb_hreadyout !== 1'b1)
             fail("HREADYOUT low outside a data phase");
+          if (!in_data_phase && bus.fab_release_edges == 6 && bus.ahb_hreadyout !== 1'b1)
+            fail("HREADYOUT low at the sixth fab edge after fabric reset, outside a data phase");
           in_data_phase = (in_data_phase && bus.ahb_hreadyout !== 1'b1) ||
                           (bus.ahb_hsel && bus.ahb_htrans[1] && bus.ahb_hreadyout === 1'b1 && !bus.other_wait);
         end
@@ -1435,7 +1440,7 @@ module vdec_tb;
       bit seen;
 
       // reset values
-      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0200 | columns, "ID");
+      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0300 | columns, "ID");
       expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads zero");
       expect_reg(ADDR_STATUS, 32'h0000_0F0F, 32'h0, "STATUS after reset");
       expect_reg(ADDR_LAYER, LAYER_FIELDS, 32'h0, "LAYER after reset");
@@ -1459,7 +1464,7 @@ module vdec_tb;
       end
       reg_write(ADDR_IRQ_ENABLE, 32'h0);
       reg_write(ADDR_ID, 32'h0);
-      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0200 | columns, "ID after a write");
+      expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5644_0300 | columns, "ID after a write");
       reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
       expect_reg(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS is not set by a write");
       reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
@@ -1522,7 +1527,7 @@ module vdec_tb;
         fail($sformatf("pipelined read of IRQ_ENABLE after a write gives %h", results[1].data));
       if (results[3].data !== 32'h2A)
         fail($sformatf("pipelined read of QUANT after a write gives %h", results[3].data));
-      if (results[5].data !== (32'h5644_0200 | columns))
+      if (results[5].data !== (32'h5644_0300 | columns))
         fail($sformatf("pipelined read of ID gives %h", results[5].data));
       if (results[6].data[1:0] !== 2'b00)
         fail($sformatf("pipelined read of IRQ_ENABLE after clearing gives %h", results[6].data));
@@ -1667,7 +1672,7 @@ module vdec_tb;
               fail($sformatf("access to %h in core reset ended OKAY", addr));
           end
           ahb_access(0, ADDR_ID, 0, result);
-          if (result.error || result.data !== (32'h5644_0200 | columns))
+          if (result.error || result.data !== (32'h5644_0300 | columns))
             fail("ID read in core reset failed");
           ahb_access(0, ADDR_IRQ_ENABLE, 0, result);
           if (result.error || result.data[1:0] !== 2'b11)
@@ -2068,9 +2073,107 @@ module vdec_tb;
       end
       reg_write(ADDR_IRQ_STATUS, 32'h3);
       tiny_pass();
+      core_reset_held_beat();
+      event_after_core_reset();
       sat_count_core_reset();
     endtask
 
+    // A beat waiting at the port through a core reset is abandoned
+    task core_reset_held_beat();
+      logic [127:0] windows[$];
+      layer_t layer;
+      real accept_time;
+      int ready_percent;
+
+      wait_fab(10);
+      reg_write(ADDR_IRQ_STATUS, 32'h3);
+      ready_percent = res_ready_percent;
+      layer = conv_layer(8, 1, 1, 1);
+      layer.shift = typical_shift(layer, 30000);
+      tile.randomize_all(random);
+      send_features(0, 16, 1);
+      make_windows(8, 1, 16, 0, 0, windows);
+      send_index(0, windows);
+      send_weights(layer, 5000, 20000, 40000);
+      res_ready_percent = 0;
+      start_pass(layer, accept_time);
+      for (int i = 0; i < 2000 && bus.res_valid !== 1'b1; i++)
+        @(posedge bus.core_tick);
+      if (bus.res_valid !== 1'b1)
+        fail("no result beat waiting before the core reset: case not reached");
+      wait_core(random.range(0, 30));
+      core_reset(16 + random.range(0, 8));
+
+      // res_ready stays low, then rises with no pass running
+      for (int i = 0; i < 40; i++) begin
+        @(posedge bus.core_tick);
+        if (bus.res_valid !== 1'b0) begin
+          fail($sformatf("res_valid=%b %0d core cycles after a core reset that abandoned a waiting beat",
+                         bus.res_valid, i + 1));
+          break;
+        end
+      end
+      res_ready_percent = 100;
+      wait_core(40);
+      expect_status(32'h0, "after a core reset with a beat waiting");
+      expect_reg(ADDR_IRQ_STATUS, 32'h3, 32'h0, "no event from a core reset with a beat waiting");
+      res_ready_percent = ready_percent;
+      tiny_pass();
+      wait_fab(10);
+      reg_write(ADDR_IRQ_STATUS, 32'h3);
+    endtask
+
+    // An event raised right after a core reset is held through the eight
+    // cycles after the reset flag clears, two edges after the port rises,
+    // and then sent like any other, so its toggle flips by core edge 12.
+    // irq follows on the fourth fab_clk edge after that: two synchronizer
+    // stages, IRQ_STATUS and irq. The simulator's synchronizers never take
+    // a third edge, so the bound has no slack for one.
+    task event_after_core_reset();
+      longint release_cycle;
+      int gap_percent;
+      int fab_edges;
+      int accept_edge;
+
+      gap_percent = ld_gap_percent;
+      ld_gap_percent = 0;
+      reg_write(ADDR_IRQ_ENABLE, 32'h2);
+      for (int trial = 0; trial < 6; trial++) begin
+        clear_flags();
+        wait_fab(4);
+        if (bus.irq !== 1'b0)
+          fail("irq high before the core reset with IRQ_STATUS clear");
+        core_reset(16 + random.range(0, 7));
+        release_cycle = bus.core_cycle;
+        send(unknown_block(random.chance(50) ? 0 : random.range(4, 15), 0, random));
+
+        // fab_clk edges from core edge 12 to irq
+        while (bus.core_cycle < release_cycle + 11)
+          @(posedge bus.core_tick);
+        @(posedge bus.core_clk);
+        fab_edges = 0;
+        do begin
+          @(posedge bus.fab_clk);
+          fab_edges++;
+          @(posedge bus.fab_tick);
+        end while (bus.irq !== 1'b1 && fab_edges < 8);
+        accept_edge = int'(ld_accept_cycle - release_cycle);
+        if (accept_edge > 4)
+          fail($sformatf("unknown header after core reset taken at edge %0d: case not reached", accept_edge));
+        note($sformatf("ERR_KIND event from a header taken at edge %0d after core reset: irq high %0d fab edges after core edge 12",
+                       accept_edge, fab_edges));
+        if (fab_edges > 4)
+          fail($sformatf("ERR_KIND event after core reset reached irq %0d fab edges after core edge 12, expected by edge 4",
+                         fab_edges));
+        wait_fab(6);
+        expect_reg(ADDR_IRQ_STATUS, 32'h7, 32'h2, "ERROR event after core reset");
+        expect_reg(ADDR_STATUS, 32'h0000_0F0F, 32'h1 << STATUS_ERR_KIND, "ERR_KIND after core reset");
+      end
+      clear_flags();
+      reg_write(ADDR_IRQ_ENABLE, 32'h3);
+      ld_gap_percent = gap_percent;
+    endtask
+
     // ==========================================================================
     // Fabric reset alone
     // ==========================================================================
@@ -2646,6 +2749,346 @@ module vdec_tb;
       tiny_pass();
     endtask
 
+    // ==========================================================================
+    // Overrun flag
+    // ==========================================================================
+
+    // The release point and the offset count put the DONE event on both
+    // sides of the IRQ_STATUS write for core periods from 0.83 to 1.25 ns.
+    localparam int SWEEP_RELEASE_FAB = 6;
+    localparam int SWEEP_OFFSETS     = 20;
+
+    layer_t short_layer;
+
+    // Features and windows of the short passes
+    task short_pass_load();
+      logic [127:0] windows[$];
+      short_layer = conv_layer(4, 1, 1, 1);
+      short_layer.shift = typical_shift(short_layer, 30000);
+      tile.randomize_all(random);
+      send_features(0, 16, 1);
+      make_windows(4, 1, 16, 0, 0, windows);
+      send_index(0, windows);
+    endtask
+
+    // One short pass and its DONE event
+    task complete_short_pass();
+      send_weights(short_layer, 5000, 20000, 40000);
+      run_pass(short_layer);
+      wait_fab(10);
+    endtask
+
+    // Starts a short pass whose result beats wait at the port
+    task start_held_pass();
+      real accept_time;
+      send_weights(short_layer, 5000, 20000, 40000);
+      res_ready_percent = 0;
+      start_pass(short_layer, accept_time);
+      for (int i = 0; i < 2000 && bus.res_valid !== 1'b1; i++)
+        @(posedge bus.core_tick);
+      wait_core(40);
+    endtask
+
+    // Brings IRQ_STATUS to DONE alone or to DONE and OVERRUN through completions
+    task overrun_prepare(logic [31:0] want);
+      logic [31:0] data;
+      reg_read(ADDR_IRQ_STATUS, data);
+      if (!data[IRQ_DONE]) begin
+        complete_short_pass();
+        reg_read(ADDR_IRQ_STATUS, data);
+      end
+      if (want[IRQ_OVERRUN] && !data[IRQ_OVERRUN])
+        complete_short_pass();
+      if (!want[IRQ_OVERRUN])
+        reg_write(ADDR_IRQ_STATUS, 32'h4);
+      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, want, "IRQ_STATUS before the case");
+    endtask
+
+    // Releases a held pass offset core cycles after a fixed fab cycle and
+    // writes IRQ_STATUS at another fixed fab cycle. Returns IRQ_STATUS read
+    // in the cycle after the write and once the event has settled.
+    task event_against_write(logic [31:0] clear, int offset, output logic [31:0] next,
+                             output logic [31:0] settled);
+      ahb_op_q_t ops;
+      ahb_result_q_t results;
+
+      start_held_pass();
+      ops.push_back(op(1, ADDR_IRQ_STATUS, clear));
+      ops.push_back(op(0, ADDR_IRQ_STATUS));
+      fork
+        begin
+          @(negedge bus.fab_clk);
+          wait_fab(SWEEP_RELEASE_FAB);
+          wait_core(offset);
+          res_ready_percent = 100;
+        end
+        begin
+          @(negedge bus.fab_clk);
+          wait_fab(12);
+          ahb_execute(ops, results);
+        end
+      join
+      if (results[0].error || results[0].waits != 0 || results[1].error || results[1].waits != 0)
+        fail($sformatf("write of %h to IRQ_STATUS and the read behind it: not OKAY without wait states", clear));
+
+      finish_pass();
+      wait_fab(10);
+      next = results[1].data;
+      reg_read(ADDR_IRQ_STATUS, settled);
+    endtask
+
+    function string outcome_text(int outcomes[$]);
+      string text;
+      text = "";
+      foreach (outcomes[i])
+        text = {text, $sformatf("%0d", outcomes[i])};
+      return text;
+    endfunction
+
+    // DONE cleared between completions
+    task overrun_serviced();
+      reg_write(ADDR_IRQ_ENABLE, 32'h1);
+      for (int i = 0; i < 3; i++) begin
+        complete_short_pass();
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, $sformatf("completion %0d after service", i));
+        check_irq_after_write(ADDR_IRQ_STATUS, 32'h1, 1, 0);
+      end
+    endtask
+
+    // Two or three completions before service, under each enable
+    task overrun_unserviced();
+      logic [31:0] enables[3];
+      longint rises;
+      bit level;
+
+      enables = '{32'h1, 32'h0, 32'h2};
+      foreach (enables[i]) begin
+        reg_write(ADDR_IRQ_STATUS, 32'h7);
+        reg_write(ADDR_IRQ_ENABLE, enables[i]);
+        level = enables[i][IRQ_DONE];
+        complete_short_pass();
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "DONE after one completion");
+        if (bus.irq !== level)
+          fail($sformatf("irq=%b after one completion with IRQ_ENABLE %h", bus.irq, enables[i]));
+
+        rises = irq_rises;
+        complete_short_pass();
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5,
+                   $sformatf("two completions before service, IRQ_ENABLE %h", enables[i]));
+        if (bus.irq !== level || irq_rises != rises)
+          fail($sformatf("irq=%b with %0d new rises after a second completion with IRQ_ENABLE %h", bus.irq,
+                         irq_rises - rises, enables[i]));
+        complete_short_pass();
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "third completion before service");
+
+        check_irq_after_write(ADDR_IRQ_STATUS, 32'h1, level, 0);
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "OVERRUN after the W1C of DONE");
+        check_irq_after_write(ADDR_IRQ_STATUS, 32'h4, 0, 0);
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "OVERRUN cleared");
+      end
+
+      // ERROR events neither set OVERRUN nor count as completions
+      reg_write(ADDR_IRQ_ENABLE, 32'h2);
+      complete_short_pass();
+      for (int i = 0; i < 2; i++) begin
+        error_event();
+        wait_fab(20);
+      end
+      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h3, "two ERROR events with DONE set");
+      reg_write(ADDR_STATUS, 32'h1 << STATUS_ERR_KIND);
+      reg_write(ADDR_IRQ_STATUS, 32'h7);
+    endtask
+
+    // DONE event against the W1C of DONE
+    task overrun_done_clear();
+      logic [31:0] next;
+      logic [31:0] settled;
+      int outcome;
+      int outcomes[$];
+      int same_cycle;
+
+      reg_write(ADDR_IRQ_ENABLE, 32'h1);
+      same_cycle = 0;
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        overrun_prepare(32'h1);
+        event_against_write(32'h1, offset, next, settled);
+
+        // 0 event before the write, 1 in its cycle, 2 after it
+        outcome = next[IRQ_DONE] ? 1 : (settled[IRQ_OVERRUN] ? 0 : 2);
+        if (outcome == 1 && (next !== 32'h1 || settled !== 32'h1))
+          fail($sformatf("DONE event in the cycle of the W1C of DONE at offset %0d: IRQ_STATUS %h, then %h, expected 1",
+                         offset, next, settled));
+        else if (settled !== 32'h1 && settled !== 32'h4)
+          fail($sformatf("DONE event at offset %0d against the W1C of DONE: IRQ_STATUS %h, expected 1 or 4",
+                         offset, settled));
+        if (bus.irq !== settled[IRQ_DONE])
+          fail("irq does not follow IRQ_STATUS.DONE");
+        if (outcomes.size() > 0 && outcome < outcomes[outcomes.size() - 1])
+          fail($sformatf("bench: DONE event at offset %0d earlier than at offset %0d", offset, offset - 1));
+        outcomes.push_back(outcome);
+        same_cycle += (outcome == 1);
+      end
+      note($sformatf("DONE event before, in or after the cycle of the W1C of DONE (0, 1, 2), by offset: %s",
+                     outcome_text(outcomes)));
+      if (outcomes[0] != 0 || outcomes[outcomes.size() - 1] != 2)
+        fail("DONE W1C sweep did not cross the event");
+      if (same_cycle == 0)
+        fail("no offset put the DONE event in the cycle of the W1C of DONE");
+      reg_write(ADDR_IRQ_STATUS, 32'h7);
+    endtask
+
+    // OVERRUN-setting event against the W1C of OVERRUN
+    task overrun_clear_sweep();
+      logic [31:0] next;
+      logic [31:0] settled;
+      int outcome;
+      int outcomes[$];
+      int same_cycle;
+
+      reg_write(ADDR_IRQ_ENABLE, 32'h1);
+      same_cycle = 0;
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        overrun_prepare(32'h5);
+        event_against_write(32'h4, offset, next, settled);
+
+        // 0 event before the write, 1 in its cycle, 2 after it
+        outcome = next[IRQ_OVERRUN] ? 1 : (settled[IRQ_OVERRUN] ? 2 : 0);
+        if (outcome == 1 && (next !== 32'h5 || settled !== 32'h5))
+          fail($sformatf("OVERRUN event in the cycle of the W1C of OVERRUN at offset %0d: IRQ_STATUS %h, then %h, expected 5",
+                         offset, next, settled));
+        else if (settled !== 32'h5 && settled !== 32'h1)
+          fail($sformatf("OVERRUN event at offset %0d against the W1C of OVERRUN: IRQ_STATUS %h, expected 5 or 1",
+                         offset, settled));
+        if (bus.irq !== 1'b1)
+          fail("irq low with DONE set and enabled");
+        if (outcomes.size() > 0 && outcome < outcomes[outcomes.size() - 1])
+          fail($sformatf("bench: OVERRUN event at offset %0d earlier than at offset %0d", offset, offset - 1));
+        outcomes.push_back(outcome);
+        same_cycle += (outcome == 1);
+      end
+      note($sformatf("OVERRUN event before, in or after the cycle of the W1C of OVERRUN (0, 1, 2), by offset: %s",
+                     outcome_text(outcomes)));
+      if (outcomes[0] != 0 || outcomes[outcomes.size() - 1] != 2)
+        fail("OVERRUN W1C sweep did not cross the event");
+
+      // The offsets step by one core cycle, less than a fab cycle, so one of
+      // them puts the event in the cycle of the write. If the clear won
+      // there, that offset reads like a later one.
+      if (same_cycle == 0)
+        fail("no offset kept OVERRUN set against a W1C of OVERRUN in the cycle of its event");
+      reg_write(ADDR_IRQ_STATUS, 32'h7);
+    endtask
+
+    // Fabric reset in traffic clears OVERRUN, core reset alone keeps it
+    task overrun_resets();
+      layer_t layer;
+      ahb_result_t result;
+      real accept_time;
+      longint release_cycle;
+
+      for (int trial = 0; trial < 2; trial++) begin
+        overrun_prepare(32'h5);
+        reg_write(ADDR_IRQ_ENABLE, 32'h1);
+        long_pass_setup(32, 2, layer);
+        send_weights(layer, 30000, 20000, 40000);
+        ld_gap_percent = 10;
+        res_ready_percent = 70;
+        start_pass(layer, accept_time);
+        poll_stop = 0;
+        fork
+          poll_status();
+          begin
+            wait_core(random.range(200, 800));
+            note($sformatf("%0s reset, %0d result beats outstanding", (trial == 0) ? "fabric" : "core",
+                           expect_q.size()));
+
+            // The poll stops first so that the judged read is the first transfer after the reset.
+            poll_stop = 1;
+            if (trial == 0) begin
+              fab_reset(8 + random.range(0, 4));
+              release_cycle = bus.fab_cycle;
+              read_after_fab_reset(ADDR_IRQ_STATUS, release_cycle, result);
+              if (result.data !== 32'h0)
+                fail($sformatf("IRQ_STATUS %h in the first read after fabric reset", result.data));
+            end else begin
+              fork
+                core_reset(16 + random.range(0, 8));
+                begin
+                  wait_fab(4);
+                  ahb_access(0, ADDR_IRQ_STATUS, 0, result);
+                  if (result.error || result.data !== 32'h5)
+                    fail($sformatf("IRQ_STATUS %h, error %0d, in core reset", result.data, result.error));
+                end
+              join
+              release_cycle = bus.fab_cycle;
+              ahb_access(0, ADDR_IRQ_STATUS, 0, result);
+              note($sformatf("first read of IRQ_STATUS after core reset accepted at edge %0d",
+                             result.accept_cycle - release_cycle));
+              if (result.accept_cycle - release_cycle > 2)
+                fail($sformatf("first read after core reset accepted at edge %0d, expected by edge 2",
+                               result.accept_cycle - release_cycle));
+              if (result.error || result.data !== 32'h5)
+                fail($sformatf("IRQ_STATUS %h, error %0d, in the first read after core reset", result.data,
+                               result.error));
+            end
+          end
+        join
+
+        if (trial == 0) begin
+          reg_write(ADDR_IRQ_ENABLE, 32'h1);
+          if (expect_q.size() == 0)
+            fail("pass over before fabric reset ended: case not reached");
+          finish_pass();
+          wait_irq_level(1, 20, "DONE after fabric reset");
+          expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "DONE alone after fabric reset");
+        end else begin
+          wait_fab(6);
+          wait_load_drained();
+          expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "no event and OVERRUN kept after core reset");
+        end
+        ld_gap_percent = 0;
+        res_ready_percent = 100;
+        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+
+        // short passes from a fresh memory image
+        short_pass_load();
+        complete_short_pass();
+        expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "completion after the reset");
+        reg_write(ADDR_IRQ_STATUS, 32'h5);
+      end
+      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the reset cases");
+    endtask
+
+    // Every enable bit written, then a clear of DONE and ERROR alone
+    task overrun_enable_ones();
+      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+      expect_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE written with all ones");
+      overrun_prepare(32'h5);
+      if (bus.irq !== 1'b1)
+        fail("irq low with DONE set and every enable written");
+      check_irq_after_write(ADDR_IRQ_STATUS, 32'h3, 1, 0);
+      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "OVERRUN after a clear of bits 1:0");
+      wait_fab(8);
+      if (bus.irq !== 1'b0)
+        fail("irq high with OVERRUN alone set and every enable written");
+      check_irq_after_write(ADDR_IRQ_STATUS, 32'h4, 0, 0);
+      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after every clear");
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    endtask
+
+    task test_overrun();
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      reg_write(ADDR_IRQ_STATUS, 32'h7);
+      expect_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after every clear");
+      short_pass_load();
+      overrun_serviced();
+      overrun_unserviced();
+      overrun_done_clear();
+      overrun_clear_sweep();
+      overrun_resets();
+      overrun_enable_ones();
+    endtask
+
     // ==========================================================================
     // Test dispatch
     // ==========================================================================
@@ -2658,7 +3101,10 @@ module vdec_tb;
         "unpool":      test_unpool();
         "shapes":      test_shapes();
         "chain":       test_chain();
-        "regs":        test_regs();
+        "regs":        begin
+                         test_regs();
+                         test_overrun();
+                       end
         "errors":      test_errors();
         "core_reset":  test_core_reset();
         "fab_reset":   test_fab_reset();

// ============================================================================
// vdec_sram_clock_pkg.sv: SRAM clock edges checked at the macro pins
// ============================================================================

`timescale 1ns/1ps

// Each macro model attaches at time zero and reports every rising edge of
// its clock pin. The bench arms the check outside the reset window and
// outside scan shift, and reads the counts at the end of a run.
package vdec_sram_clock_pkg;
  bit              armed = 1'b0;
  string           macro_name[$];
  string           macro_kind[$];
  longint unsigned checked_edges[$];
  int              misses = 0;

  function automatic int attach(string name, string kind);
    macro_name.push_back(name);
    macro_kind.push_back(kind);
    checked_edges.push_back(0);
    return macro_name.size() - 1;
  endfunction

  // An edge is allowed only with the chip enable high
  function automatic void clock_edge(int slot, logic ce_in);
    if (!armed)
      return;
    checked_edges[slot]++;
    if (ce_in !== 1'b1) begin
      misses++;
      $error("SRAM clock check: %0s clock edge with ce_in %b at %0.3f ns", macro_name[slot], ce_in, $realtime);
    end
  endfunction

  // One line for each macro, then one for each kind against the number
  // that the block holds. Returns the number of faults found.
  function automatic int report(string kinds[$], int wanted[$]);
    int faults;
    int found;
    int total;
    faults = misses;
    total = 0;
    foreach (macro_name[i]) begin
      $display("SRAM clock check: %0s (%0s) %0d edges checked", macro_name[i], macro_kind[i], checked_edges[i]);
      if (checked_edges[i] == 0) begin
        $display("ERROR SRAM clock check: no edge checked at %0s", macro_name[i]);
        faults++;
      end
    end
    foreach (kinds[k]) begin
      found = 0;
      foreach (macro_kind[i])
        if (macro_kind[i] == kinds[k])
          found++;
      total += wanted[k];
      $display("SRAM clock check: %0d of %0d %0s macros attached", found, wanted[k], kinds[k]);
      if (found != wanted[k]) begin
        $display("ERROR SRAM clock check: %0d %0s macros attached, the block holds %0d", found, kinds[k],
                 wanted[k]);
        faults++;
      end
    end
    if (macro_name.size() != total) begin
      $display("ERROR SRAM clock check: %0d macros attached, the block holds %0d", macro_name.size(), total);
      faults++;
    end
    return faults;
  endfunction
endpackage

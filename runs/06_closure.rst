.. ===========================================================================
.. 06_closure.rst: stage spread closed at its cause
.. ===========================================================================

===============================
Run 06: Closure of the Spread
===============================

Run 05 signed off with one miss among the project's own checks: the stage
spread at SS after routing was 66 ps against 60 ps. The column tree was the
slowest stage (239 ps), the bank read stage the fastest (305 ps), and the
bank address stage moved by 20 to 70 ps from run to run. This run closes the
spread at its causes. Every build below went from RTL to routing in a folder
of its own, at 4 threads, and was measured by ``scripts/check_stage_spread.tcl``
on the extracted parasitics. The final build (commit b89a140) was signed off
by ``make signoff SIGNOFF_ARGS=--record``.

1 Causes and fixes
==================

Bank address stage. Its worst paths end at SRAM address pins, where the read
address and the write address meet in the SRAM wrapper. Hold repair put up
to six buffers on those pins for the short write path, and with them up to
160 ps on the read path behind the same pin. The write registers also drove
all four banks from one copy. The RTL now has one copy of the write address
and data for each bank (and of the write address for each weight buffer),
each held in an 8 um apron beside its SRAM's pins by a region that the
floorplan script finds from the timing graph. Hold repair leaves the nets
inside the wrappers alone, so the hold delay lands on the write branch. An
SRAM whose clock leads its apron gets delay buffers, and the tree stage
checks every apron register against its SRAM clock (bound 30 ps, largest
17.2 ps). No address or enable pin has a hold buffer any more.

Column stages and repair. The setup repair with a 300 ps margin ran with
``scan_en`` free and spent its rounds on scan-enable paths that only the
100 MHz shift mode times, and it went by the worst end alone, so each stage
ended wherever the rounds stopped. Repair now runs in functional mode and
closes every end within reach of the margin (the layout setting is named in
the tool notes). One 3:2 level moved from the column tree into the products
stage, as tried after run 05.

Settings. The three settings that served the spread were taken out one at a
time. The setup margin and the synthesis derate were needed, and the bar on
the full-adder cell was not.

2 Results
=========

The frozen design and the closure run are compared in the following table.
Stage slacks are at SS after routing, in ps.

=============================== ============ ============
Figure                          Run 05       Run 06
=============================== ============ ============
Synthesized cells               33,063       29,908
Placed cells                    38,789       35,120
Cell area (um2)                 5,690        5,273
Power on the workload, TT (mW)  48.6         48.8
Bank address                    296.0        324.1
Bank read                       304.8        378.4
Products                        288.3        359.4
Tree                            239.1        333.5
Accumulate                      263.0        365.7
Stage spread                    66 (miss)    54 (pass)
SLVT share of cells             7.6%         22.3%
Worst register fanout           21           18
Hold buffers on SRAM pins       1,189        215
  of those on address, enable   66           0
Hold buffers ending at SRAMs    2,521        1,632
  of those from the read side   not counted  12
=============================== ============ ============

The builds that decided each step are listed in the following table. All
have the apron structure, the functional-mode repair and the tree level in
the products stage. Cells are synthesized cells. Power was measured by the
sign-off command for runs 05 and 06 only, not for these builds.

============================================ ======= ===== ===== ===== ===== ===== ======
Build                                        Cells   Addr  Read  Prod  Tree  Acc   Spread
============================================ ======= ===== ===== ===== ===== ===== ======
Full-adder barred, worst-end repair          33,445  238.9 309.7 257.9 243.9 246.5 71
As above, every reachable end closed         33,445  317.1 365.1 362.0 370.5 312.7 58
As above, no setup margin                    33,445   89.4 209.3 114.8 208.8 122.6 120
Full-adder free (adopted, run 06)            29,908  324.1 378.4 359.4 333.5 365.7 54
Full-adder free, no synthesis derate         26,920  289.2 375.8 374.1 360.1 298.7 87
============================================ ======= ===== ===== ===== ===== ===== ======

The worst path of each stage in run 06 is listed below.

::

    bank_address  324.1  u_seq.pair_conflict[0] -> u_feature_bank2.macro/ce_in
    bank_read     378.4  u_feature_bank3.macro/rd_out[29] -> u_gather.operand_b[62]
    products      359.4  gen_column[2].u_column.weight_word[30] -> gen_column[2].u_column.product_sum[26]
    tree          333.5  gen_column[3].u_column.product_sum[43] -> gen_column[3].u_column.tree_sum[11]
    accumulate    365.7  gen_column[3].u_column.clear_tree[0] -> gen_column[3].u_column.acc_sum[31]
    PASS    stage_spread: 54 ps against 60 ps after routing

The worst slack of each mode and corner of the sign-off run is listed in the
following table. No path failed, so every TNS was 0.

====== ====== ============ =========== ==================================================
Mode   Corner Setup (ps)   Hold (ps)   Worst hold path
====== ====== ============ =========== ==================================================
func   SS        140.0        16.8     ``scan_in[4]`` to a scan input (SI) of the interpolator
func   TT        239.0        10.5     the same
func   FF        294.6         5.1     ``ahb_haddr[11]`` to ``u_ahb.req_addr[9]``
shift  SS      5,559.1        16.8     ``scan_in[4]`` to a scan input (SI)
shift  TT      5,687.9        10.5     the same
shift  FF      5,757.8         5.1     ``ahb_haddr[11]`` to ``u_ahb.req_addr[9]``
====== ====== ============ =========== ==================================================

The worst hold paths lie at the ports (an AHB-Lite input, at its port budget)
and on scan paths, not at the SRAM pins. The hold margin of repair is 5 ps,
and FF hold stands at +5.1 ps against +5.7 ps in run 05. The worst setup path
(+140.0 ps) runs from ``ld_valid`` to the load unit's clock gate, a port path.

The sign-off command's verdict and the project's own checks of the run are
excerpted below from the log of ``make signoff``.

::

    PASS    fanout: worst register drives 18 loads, 0 of 5768 over 24
    PASS    stage_spread: 54 ps against 60 ps after routing
    PASS    vt_share: SLVT 22.3% of 35120 cells against 35%
    PASS    utilization: cells and macros fill 54.1% of the core (54.6% with taps) at floorplan, target 56%
    PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
    PASS    scan_shift: 9 chains of 5758 flip-flops shift from scan_in to scan_out in build/pnr/final.v
    PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 300 samples after both resets
    PASS    views: 0 of the view checks failed
    PASS  slack        36 of 36 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 119 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 435 s
    PASS  ir           2 of 2 items passed, 503 s
    SIGNOFF PASS vdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Faults met on the way
=======================

The faults that stopped a build or failed a check during this work are
listed by class in the following table, with their cause and fix.

=============== ============================================ ============================================= ==================
Class           Fault                                        Cause and fix                                 Before, after
=============== ============================================ ============================================= ==================
Floorplan fit   Netlist needed 454 rows, the outline has     All write register copies with the full-adder 454, 452 rows
                452                                          cell barred added 139 um2. The bar was taken
                                                             out (it no longer served the spread)
Clock tree      An SRAM 33.8 ps after the registers' mean,   The aprons hang on the load unit's gated      33.8 ps, check
                over the old 30 ps SRAM check                clock, a gate deeper. The SRAM is now held    replaced
                                                             to its apron, and its offset from the mean
                                                             is reported only
Clock tree      Apron check over 30 ps (36 ps, 75 ps)        Without the derate, and with 256 weight data  36 and 75 ps, not
                                                             copies. Neither build was adopted             adopted
Hold            -45.3 ps at FF after the tree stage, at      The tree stage's hold repair left it; repair  -45.3, +5.1 ps
                ``u_load.beat[67]`` behind ``ld_data``       on global routes closes it
Stage spread    66 ps                                        Section 1                                     66, 54 ps
=============== ============================================ ============================================= ==================

No slew, capacitance, fanout, router DRC, IR or LVS fault came up. The
flow's own timing after global routing reads -0.41 ns at SS with
``scan_en`` free, on scan-enable paths that repair no longer works on. These
paths are timed only in shift mode at 100 MHz, where sign-off gives
+5.56 ns of setup.

4 Not adopted, and not checked
==============================

A copy of the 256-bit weight write data register for each buffer was built
too. Its clock-tree stage failed the apron check, with 75 ps between the
index table's apron registers, and a tree built without skew on purpose
passed the check but gave a spread of 120 ps. The weight buffers therefore
share the data register, and their 215 hold buffers at the data pins are
the ones left at SRAM pins. Holding each SRAM clock 20 to 40 ps after the
registers' mean, to move slack from the read stage to the address stage,
raised the hold buffers into the SRAMs to 372 and gave 85 ps; it was not
adopted.

The spread passes with 6 ps to spare, and builds that differ only in layout
settings moved single stages by 20 to 40 ps, so a later change can miss it
again. The bank read stage stays the fastest, because it starts at the SRAM
clock-to-output. The SRAM figures rest on typical-only views and are
estimates. The assertion against the surviving mutant runs only in the
project's bench scripts, because the sign-off command's mutant run flattens
the design.

The pictures that ``make readme-picture`` drew from this run's DEF files
were redrawn with each later release, so ``doc/figures`` no longer holds
them, and they are not shown here.

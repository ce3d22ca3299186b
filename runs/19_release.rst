.. ===========================================================================
.. 19_release.rst: RTL catch-up, spare modules and hold margin
.. ===========================================================================

=====================================================================
Run 19: Saturation Count in the RTL, Spare Cells, Hold (Release 1.6)
=====================================================================

This run implemented the block again from RTL that holds release 1.5's
saturation count, with spare modules and a hold margin of 6 ps at FF
(Triglyph-VDEC Design Specification, sections 16 and 17), and signed it off
at both grades. The figures come from ``make signoff`` on commit b0f296c,
run with ``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``.

1 RTL and testbench
===================

The lock was copied in first. Its ``tb`` folder holds release 1.5's
testbench, and ``signoff lock`` passed. Release 1.5 (fa7f137) was then
exported with ``git archive`` into a scratch folder, where
``eco/copy_design.sh`` made the patched copy of the RTL and testbench. The
16 files of ``rtl/`` were copied from it, and ``diff -r`` found no
difference between the copy and the checkout, file for file.

.. code-block:: text

   $ git archive fa7f137 | tar -x -C fa7
   $ (cd fa7 && eco/copy_design.sh copy15 eco/sat_count.patch)
   patched copy in copy15
   $ diff -r copy15/rtl rtl && diff -r copy15/tb tb && echo SAME
   SAME

The first synthesis of the new RTL gave the lines below, against 29,281
cells, 5,768 registers and 11,448.4 um2 for release 1.4. The sign-off
command counts 29,289 cells in the netlist, 29,204 of them logic, as it
did for release 1.5's patched copy.

.. code-block:: text

   cells 29296
   registers 5790
   area 11461.895

2 Builds
========

The builds that decided something are listed in the following table. Each
ran the whole flow from synthesis, which takes about four minutes here.

==== ================================================ ==========================================
#    Result                                           Cause and fix
==== ================================================ ==========================================
1    Without spares: the tree stage stopped, the      The tree builder's spread over the
     index table's apron 34.2 ps after its SRAM       apron's 84 um, not a fault of the new
     at FF (bound 30 ps)                              RTL. Not pursued, the spares came next
2    With spares: the tree stage stopped, weight      A third whole lag buffer put that SRAM
     buffer 1's apron 35.0 ps before its SRAM at SS   47.7 ps after the mean. The weight
                                                      buffers are brought only to the mean
3    Both configurations passed but for the record    Section 3 below
     of release 1.5's figures. Hold +9.4 ps at FF.
     Own check: stage spread 72 ps at both grades
4    Stage spread 17 ps, SIGNOFF PASS at both         Routed hold margin 7 ps; the flow's
     grades, hold +8.4 ps                             extraction read -1.51 to +1.56 ps against
                                                      sign-off's, so the margin became 8 ps
5    The same layout; this run                        The ECO stage added no cell at 8 ps
==== ================================================ ==========================================

3 Stage spread
==============

Build 3 read these stage slacks at 1.0 GHz.

.. code-block:: text

   bank_address        297.3  u_seq.track_done[4]$_SDFF_PP0_/QN -> u_weight_buffer0.macro/addr_in[2]
   bank_read           369.2  u_feature_bank1.macro/rd_out[35] -> u_gather.operand_b[4]$_SDFF_PP0_/D
   products            321.5  u_gather.operand_b[1]$_SDFF_PP0_/QN -> gen_column[0].u_column.product_sum[38]$_SDFF_PP0_/D
   tree                304.5  gen_column[1].u_column.product_carry[58]$_SDFF_PP0_/QN -> gen_column[1].u_column.tree_sum[14]$_SDFF_PP0_/D
   accumulate          338.5  gen_column[1].u_column.tree_carry[2]$_SDFF_PP0_/QN -> gen_column[1].u_column.acc_sum[28]$_SDFFE_PP0P_/D
   FAIL    stage_spread: 72 ps against 60 ps after routing, core_clk at 1000 ps

The bank address path ended in two hold buffers of 44.9 and 44.4 ps at
the weight buffer's address pin, behind an inverter and an OAI21 that
setup repair had made from the wrapper's multiplexer. Those cells stand
outside the wrapper, so hold repair did not see their net as a wrapper
net, and the delay meant for the write branch landed on the read path.
The tree path launched at 229.2 ps and was captured at 185.4 ps, on two
leaves of the same column gate 43 ps apart, and the setup repair had
stopped at its margin of 300 ps. Two fixes followed, both in the flow:

* hold repair also leaves alone the last net into every SRAM input that a
  gate drives, so hold buffers go on the write branch ahead of the
  multiplexer (12 buffers drive SRAM pins in this run, against 104 in
  build 3),
* setup repair aims at the period less 670 ps, 330 ps at 1.0 GHz, 40 ps
  under the bank read stage, which repair cannot shorten.

This run reads the stages below at 1.0 GHz. At 833 ps each is 167 ps less
and the spread is the same.

.. code-block:: text

   bank_address        342.7  u_seq.track_done[4]$_SDFF_PP0_/QN -> u_weight_buffer0.macro/addr_in[3]
   bank_read           359.6  u_feature_bank3.macro/rd_out[13] -> u_gather.operand_a[78]$_SDFF_PP0_/D
   products            342.6  u_gather.operand_a[26]$_SDFF_PP0_/QN -> gen_column[0].u_column.product_sum[22]$_SDFF_PP0_/D
   tree                351.1  gen_column[1].u_column.product_sum[59]$_SDFF_PP0_/QN -> gen_column[1].u_column.tree_sum[11]$_SDFF_PP0_/D
   accumulate          353.0  gen_column[0].u_column.tree_sum[9]$_SDFF_PP0_/QN -> gen_column[0].u_column.acc_sum[31]$_SDFFE_PP0P_/D
   (gate enables)      348.7  u_seq.track_done[4]$_SDFF_PP0_/QN -> u_weight_buffer0.clock_gate.gate/ENA
   PASS    stage_spread: 17 ps against 60 ps after routing, core_clk at 1000 ps

4 Hold margin
=============

Release 1.5's least hold slack, +4.1 ps at FF, was
``u_load.weight_data[132]`` into ``u_weight_buffer1.macro/wd_in[132]``:
the register launched at 134.1 ps and the SRAM took its clock at 162.6 ps,
behind two lag buffers, so the path of 84.6 ps met the 50 ps hold of the
macro with 4.1 ps to spare and no hold buffer. The weight buffers' read
stage is not one of the stages of the spread, so their clocks are now
brought only up to the mean register arrival, 14.7 and 7.2 ps after it at
SS in this run. The rest of the margin is kept by the repairs: 11 ps on
estimated wires, 8 ps on extracted wires.

Its cost was measured against a build of the same commit with the former
margins (5 and 3 ps), which left +5.9 ps at FF, under the goal. The hold
buffers are the cells named ``hold*`` in the final database, and their
power is the sum of their rows in the sign-off command's power report on
the workload at TT.

=============================== ============== ============== ==============
Figure                          Release 1.5    Margins 5, 3   This run
=============================== ============== ============== ==============
Hold slack, func, FF            +4.1 ps        +5.9 ps        +8.4 ps
Hold buffers                    2,979          2,934          3,063
Their area                      247.7 um2      251.4 um2      262.9 um2
Their power, TT, 1.0 GHz        0.146 mW       0.168 mW       0.163 mW
Ending only at SRAM pins        1,782          1,305          1,327
Workload power, TT, 1.0 GHz     35.59 mW       35.90 mW       35.47 mW
=============================== ============== ============== ==============

The margin costs 129 hold buffers and 11.5 um2. Their power stays within
the variation between builds, which moves the block's total by 0.4 mW. The
worst hold end of this run is ``u_unpool.weight_a_copy[43]`` into
``u_unpool.weight_a_copy[47]``, a scan path, at +8.4 ps. The flow's
extraction reads hold -1.51 to +1.56 ps (mean +0.26) against the sign-off
command's at the 200 hold-critical ends.

5 Spare modules
===============

The spare stage placed 12 unit modules and 28 grid modules, 40 in all, and
1,040 cells. Eight of the grid modules stand in SRAM pin aprons and joined
their groups. The report on the final database gives these lines.

.. code-block:: text

   Cells in build/pnr/8_final.odb: 34453 functional, 1040 spare, 279170 taps, fillers and decap cells, 7 SRAMs
   Largest distance without one module: 37.2 um without grid00
   PASS    spare_cells: 40 of 40 modules whole, 1040 spare cells, largest distance from a row point to a whole module 18.2 um at 71.5 121.6 against 20 um
   PASS    spare_faults: the spare report failed on the layout without module grid00

The fault run removed the 26 cells of ``grid00`` in the south-west corner
and the report failed at 37.2 um. The spare cells are listed by function
in the following table.

======== ======= ============= ========
Function Cells   Cell          Flavor
======== ======= ============= ========
NAND2    160     NAND2x1       RVT
NOR2     160     NOR2x1        RVT
INV      160     INVx1         RVT
AOI21    80      AOI21x1       RVT
OAI21    80      OAI21x1       RVT
XOR2     80      XOR2x1        RVT
BUF      80      BUFx2         RVT
SDFH     160     SDFHx1        LVT
TIEHI    40      TIEHIx1       RVT
TIELO    40      TIELOx1       RVT
======== ======= ============= ========

They take 135.3 um2, 0.6% of the core, and 0.200 mW on the workload at TT,
most of it in the clock pins of the 160 flip-flops. The sign-off command
flagged no spare cell in any check. The floorplan check passed with the
spares apart and failed on the copy with a functional flip-flop of chain 0
bypassed:

.. code-block:: text

   FAIL    floorplan_scan: 5780 scan flops, chains 0 to 7 of 709 711 711 711 711 711 711 711, chain 8 of 93, 1 unchained ({u_result.res_data\[27\]$_SDFFE_PP0P_}), 160 spare flops apart, faults:
   PASS    floorplan_faults: the scan check failed on u_result.res_data[27]$_SDFFE_PP0P_ off chain 0

6 Before and after
==================

The main figures of release 1.5 (run 17) and of this run are listed in the
following table for each grade.

=============================== ============= ============= ============= =============
Figure                          1.5, 1.0 GHz  1.6, 1.0 GHz  1.5, 1.2 GHz  1.6, 1.2 GHz
=============================== ============= ============= ============= =============
Setup slack, func, SS           +166.0 ps     +127.8 ps     +82.5 ps      +44.3 ps
Hold slack, func, FF            +4.1 ps       +8.4 ps       +4.1 ps       +8.4 ps
Hold slack, func, SS            +13.8 ps      +22.1 ps      +13.8 ps      +22.1 ps
Workload power, TT              35.59 mW      35.47 mW      42.46 mW      42.33 mW
Static IR drop, worst rail      0.484%        0.480%        0.580%        0.575%
Functional placed cells         34,421        34,453        the same      the same
Spare cells                     0             1,040         the same      the same
Registers                       5,790         5,790 + 160   the same      the same
                                              spare
Cell area                       5,240.5 um2   5,338.9 um2   the same      the same
Wire length                     273,131 um    277,731 um    the same      the same
Clock skew at the registers, SS 48.7 ps       42.0 ps       the same      the same
Clock-pin slew, TT              39.1 ps       44.9 ps       the same      the same
Port-register skew, SS          26.4 ps       21.8 ps       26.4 ps       21.8 ps
Stage spread, SS                39 ps         17 ps         39 ps         17 ps
Register fanout, worst          22            18            the same      the same
SLVT share                      23.3%         11.9%         the same      the same
Coverage, lines                 99.826%       99.826%       the same      the same
Coverage, branches              99.451%       99.451%       the same      the same
Mutants caught                  29 of 30      29 of 30      the same      the same
=============================== ============= ============= ============= =============

The worst setup end is ``ld_valid`` at the load unit's gate in both
releases. Its slack fell by 38.2 ps because the load unit's gate took no
delay buffer in this run (one in release 1.5), since a buffer there no
longer lowered the largest apron difference (27.3 ps, at the index
table). The SLVT share fell from 23.3% to 11.9%, further from its limit of
35%. The difference arises in the route stage's repair: its DEF holds
7,975 SLVT cells against 2,709 after the tree in release 1.4, and 4,227
against 3,640 in this run. Why repair swapped fewer cells on this layout
was not analysed. The routed utilization is 56.9% of
the core (57.4% with taps) against 56.5% (57.0%), the spares included.
The LEF is byte for byte release 1.5's, because the abstract holds only the
outline, the pins, the supply straps and the obstructions over the whole
die, which the new layout keeps.

7 Sign-off
==========

Both configurations gave these lines. The record check is not applicable
in a run with ``--record``, which writes the figures it would compare.

.. code-block:: text

   figures: bench_vertex_cycles=288 synth_cells=29289 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5338.9 wire_length_um=2.7773e+05 power_mw=35.47 period_ns=1 setup_slack_ns=0.12776 hold_slack_ns=0.008408 timed_endpoints=25192 exceptions=14 excepted_endpoints=608 max_delays_ns=11
   SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_vertex_cycles=288 synth_cells=29289 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5338.9 wire_length_um=2.7773e+05 power_mw=42.332 period_ns=0.833 setup_slack_ns=0.044262 hold_slack_ns=0.008408 timed_endpoints=25192 exceptions=14 excepted_endpoints=608 max_delays_ns=10.833
   SIGNOFF PASS vdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed: fanout (18 loads, none of 5,950 registers over
24), stage spread at both grades, SLVT share, utilization, the spare report
and its fault run, latency (6 edges), SRAM gates, scan shift (9 chains of
5,780 flip-flops), the reset run, both view checks, the outline check and
its faults. The ``vdec_1200`` bench and gate-level runs took ``core_clk``
at 0.833 ns from ``design_1200.json``, and every run passed, the fabric
reset run among them (design review S3):

.. code-block:: text

   PASS  run/test=fab_reset,seed=10  BENCH PASS
   PASS  clock/core_clk              period_ns is 0.833; the runs applied 0.833 ns

8 What failed or went unchecked
===============================

* Builds 1 to 3 of section 2 failed as listed, and the stage spread of
  build 3 was mended in the flow, not waived.
* No script checks that the spare modules stay untouched by a later run of
  the flow beyond the report's own rules (mix, ties, open outputs, clock
  root, extent).
* The spare flip-flops and gates are not reached by any test. The test
  notes list them as untested until a change uses one.
* The margin cost was measured against one build at the former margins,
  so the power figures carry the variation between builds.
* The flat timing of four instances in the NPU was not run. The 6 ps rest
  on the plan's statement that flat timing of four instances can read a
  block's hold a few ps worse than the block alone.
* The 1.2 GHz grade's figures come from the same layout, as in every
  release from 1.3.

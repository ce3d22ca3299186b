.. ===========================================================================
.. 24_release.rst: release 2.0 sign-off and fresh-clone rebuild
.. ===========================================================================

=====================================================
Run 24: Release 2.0 in the 19,500 um2 Outline
=====================================================

This run signed off release 2.0 on commit 12923e9, whose layout ``make``
builds from synthesis to the views at 8 threads in about three minutes,
and then rebuilt it from a fresh clone of the release commit (section 7).
``make signoff`` ran every own check and both configurations. Both failed
only on the record check, since the outline, core area, wire length and
1.2 GHz setup slack had moved, and both were then run again with
``--record``, which wrote ``runs/signoff.csv`` and gave SIGNOFF PASS.

1 RTL and testbench
===================

``rtl/`` and ``tb/`` were replaced by release 1.7's patched copy in commit
f386284. The copy was made again for this run by release 1.7's
``eco/copy_design.sh`` from an archive of commit b6d0a64 with its patch,
and ``diff -r`` found no difference in any of the 16 RTL files and the
testbench files, the SRAM models included. ``ID`` reads 0x5644_0304. The
locked testbench, release 1.7's, passes ``signoff lock`` (10 locked files).

2 Layout
========

The layout is the one of the placement study (run 23): 170.91 x 113.94 um,
the bands of the Triglyph-VDEC Design Specification, section 13.2, and the
pins of section 13.5. The flow's stages gave the figures in the following
table.

=============================== ==================================================
Stage                           Figures
=============================== ==================================================
Floorplan                       62.6% of the die filled (cells with scan
                                flip-flops, spare estimate, macros), 65 result
                                port registers fixed beside their pins
Spare cells                     52 modules (12 beside units, 40 on the grid),
                                1,352 cells, Manhattan reach 17.9 um at the stage
Tree                            Two lag buffers at the index table and each
                                feature bank, ten tree buffers moved into their
                                region, largest apron difference 23.5 ps, port
                                registers within 17.3 ps of the mean (bound
                                41.65 ps)
Route                           0 router markers, 0 antenna nets, 0 wiring faults
Final                           Design area 12,837 um2, 66% of the core
=============================== ==================================================

3 Sign-off
==========

Both configurations gave these lines in the runs with ``--record``.

.. code-block:: text

   figures: bench_vertex_cycles=288 synth_cells=29071 die_area_um2=19473 core_area_um2=19381 cell_area_um2=5417.4 wire_length_um=2.8533e+05 power_mw=35.601 period_ns=1 setup_slack_ns=0.11017 hold_slack_ns=0.007957 timed_endpoints=25196 exceptions=14 excepted_endpoints=608 max_delays_ns=11
   SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_vertex_cycles=288 synth_cells=29071 die_area_um2=19473 core_area_um2=19381 cell_area_um2=5417.4 wire_length_um=2.8533e+05 power_mw=42.491 period_ns=0.833 setup_slack_ns=0.026672 hold_slack_ns=0.007957 timed_endpoints=25196 exceptions=14 excepted_endpoints=608 max_delays_ns=10.833
   SIGNOFF PASS vdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals held, among them die_area_um2 at most 19,500 (19,473), the die
width and height of the outline (170.91 and 113.94 um), hold at least 6 ps
(7.96 ps) and power at most 40.0 and 48.0 mW. The worst setup end at both
grades is ``res_ready`` into ``u_result.res_data[28]``: the result port
registers stand beside their pins, and the read side of the result queue,
which ``res_ready`` drives, lies below the banks. The worst hold end is the
input ``scan_in[0]``, and between registers hold keeps +8.9 ps at FF. IR
drop is 0.76% (VDD, at feature bank 3) and 0.64% (VSS) at 1.0 GHz, and
0.88% and 0.77% at 1.2 GHz. DRC ran on 44 of the 216 windows with no
marker beyond the stock rules, and the mutant check caught 29 of 30 (20 of
20 in control logic), with survivor 13 as before.

4 Own checks
============

Every own check of ``make signoff`` passed. Their verdicts are listed
below.

.. code-block:: text

   PASS    fanout: worst register drives 24 loads, 0 of 5999 over 24
   PASS    stage_spread: 49 ps against 60 ps after routing, core_clk at 1000 ps
   PASS    stage_spread_1200: 49 ps against 60 ps after routing, core_clk at 833 ps
   PASS    vt_share: SLVT 11.9% of 36512 cells against 35%
   PASS    utilization: cells, spare estimate 172.4 um2 and macros fill 62.6% of the die 19473.5 um2 at floorplan, target 65%
   PASS    spare_cells: 52 spare modules, 52 whole, 1352 spare cells, largest Manhattan distance from a row point to a whole module 19.7 um at 32.2 77.9 against 20 um
   PASS    spare_faults: the spare report failed on the layout without module grid16, reach 29.6 um against 20 um
   PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
   PASS    sram_gates: every SRAM clock edge in an access cycle, and a gate held open is seen
   PASS    scan_shift: 9 chains of 5781 flip-flops shift from scan_in to scan_out in build/pnr/final.v
   PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 300 samples after both resets
   PASS    views: 0 of the view checks failed at a core_clk period of 1000 ps
   PASS    views_1200: 0 of the view checks failed at a core_clk period of 833 ps
   PASS    outline: GDS 0 shapes, DEF 0 objects outside 170.910 x 113.940 um
   PASS    outline_faults: the check failed once more on both faulty copies
   INFO    hold_extraction: the flow's extraction reads hold -1.69 to +1.85 ps (mean +0.08) against sign-off's at 200 hold-critical ends, worst sign-off hold 7.26 ps

The floorplan check of CI passed on the placed layout, with every band
under 65% at global placement and every pin on the plan.

5 Bad-input runs
================

Each check that this release writes or changes was seen failing on a bad
input, as listed in the following table. None of the bad inputs is
committed.

=============================== ============================================================
Check                           Bad input and outcome
=============================== ============================================================
Floorplan pins                  ``ld_data[5]`` moved by three tracks in a copy of the placed
                                DEF: "1 off the plan", so the fault run passes
Floorplan scan                  ``u_result.res_data[10]`` bypassed on chain 0: "1 unchained"
Band density at global          A copy of the global placement's DEF with every cell of the
placement                       weight band moved 12 um west: the MAC band at 65.5%, FAIL
Spare report, Manhattan reach   The layout without module ``grid16``: 29.6 um against 20 um,
                                FAIL, so the fault run passes
Views                           A LEF without one pin and a Liberty view without one arc:
                                both fail, so ``make check-views-faults`` passes
Outline                         A shape moved past the north edge and a pin past the west edge
Tree stage apron check          Stopped the first full builds (run 23), at 31.2 ps and at
                                three aprons, before its fixes
Sign-off fault                  ``sram_gate_open``, in both configurations
=============================== ============================================================

6 Releases 1.7 and 2.0
======================

The figures of both releases at each grade are listed in the following
table (release 1.7 from runs 19 and 21, release 2.0 from this run). Band
densities are at global placement, and release 1.6's stream band was 10
um wide over the whole height.

=============================== ============= ============= ============= =============
Figure                          1.7, 1.0 GHz  2.0, 1.0 GHz  1.7, 1.2 GHz  2.0, 1.2 GHz
=============================== ============= ============= ============= =============
Die area                        22,341 um2    19,473.5 um2  the same      the same
Core area                       22,241.8 um2  19,381.2 um2  the same      the same
Utilization at the start        55.9%         62.6%         the same      the same
Utilization after routing       56.9%         65.7%         the same      the same
Band densities, stream, index,  30, 32, 33,   34, 40, 38,   the same      the same
feature, MAC, weight (%)        53, 8         62, 32
Setup slack, func, SS           +127.7 ps     +110.2 ps     +44.2 ps      +26.7 ps
Hold slack, func, FF            +8.4 ps       +8.0 ps       +8.4 ps       +8.0 ps
Hold slack, func, SS            +22.1 ps      +12.2 ps      +22.1 ps      +12.2 ps
Workload power, TT              35.47 mW      35.60 mW      42.33 mW      42.49 mW
Static IR drop, worst rail      0.48%         0.76%         0.58%         0.88%
Functional placed cells         34,453        35,160        the same      the same
Spare cells                     1,040         1,352         the same      the same
Registers (synthesis)           5,791         5,791         the same      the same
Cell area                       5,338.9 um2   5,417.4 um2   the same      the same
Wire length                     277,861 um    285,332 um    the same      the same
Clock skew at the registers, SS 42.0 ps       30.2 ps       the same      the same
Insertion at the registers, SS  195.4 to      197.1 to      the same      the same
                                237.4 ps      238.6 ps
Clock-pin slew, TT              44.9 ps       36.7 ps       the same      the same
Port-register skew, SS          21.8 ps       16.0 ps       21.8 ps       16.0 ps
Stage spread, SS                17 ps         49 ps         17 ps         49 ps
Register fanout, worst          18            24            the same      the same
SLVT share                      11.9%         11.9%         the same      the same
Spare reach                     18.2 um,      19.7 um,      the same      the same
                                straight line Manhattan
Coverage, lines and branches    99.83, 99.45% 99.83, 99.45% the same      the same
Mutants caught                  29 of 30      29 of 30      the same      the same
Flow, synthesis to views        about 4 min   about 3 min   the same      the same
=============================== ============= ============= ============= =============

Release 1.7's figures are release 1.6's except where its ECO changed them
(setup, wire length, and the spare cells, of which 13 were in use). The
functional cells grew by 707, mostly in repair, which took another course
on the new placement. The setup slack fell by 17.5 ps at both grades, at
the result port registers, which now stand beside their pins (run 23). The IR drop rose
with the smaller grid, 16 M9 pin straps against 18. The register fanout
reached its limit of 24, with none over it.

7 Fresh-clone rebuild
=====================

Release 2.0 is commit e0702d8. It was cloned into a new folder beside the
locked limits, with an empty home folder and an empty build folder, and
``make signoff`` ran with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``HOME`` set. It built the layout from synthesis to the views, ran every
own check and both configurations, and exited 0 ("Sign-off passed") after
25 min 8 s at 4 threads. The clone had no changed file afterwards, and the
final DEF and every view (GDS, LEF, netlist, both Liberty models, both
SPEF files and the four SDC files) are byte for byte those of this run's
build at 8 threads. Both configurations ended with these lines, the record
check now compared.

.. code-block:: text

   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run`` with an empty home folder, in a fresh clone of the same
commit) passed in 5 min 49 s: "ci: 7 passed, 0 failed". It no longer runs
the ECO configurations' checks, which left with the ECO.

8 What failed or went unchecked
===============================

* The first ``make signoff`` on the release layout failed the record check
  in both configurations, as expected after the outline changed. The runs
  with ``--record`` then passed.
* Run 23 lists the floorplan and tree stage faults found before this run.
* The register fanout (24) and the spare reach (19.7 um) end close to
  their limits, and the stage spread moved up to 85 ps per stage between
  two builds (T1).
* Carried from earlier releases and still open: the ``SAT_COUNT`` read
  that includes its own increment, surviving mutant 13, the four-instance
  NPU check (now at a pitch of 121.5 um with staggered M8 straps), the DRC
  windows, Liberty without a late derate, the empty SRAM cells in the GDS,
  SRAM IR at the view's power plus 2 mW, V1 and the untested spare cells.
* The items that belonged to the release 1.7 ECO alone, the second spare
  module by reach and the 33 nets rerouted against 32 that differ in the
  DEF, closed with that ECO, which left the repository.

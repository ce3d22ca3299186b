.. ===========================================================================
.. 26_release_3_0.rst: both blocks signed off, vdec against release 2.0
.. ===========================================================================

=======================================================================
Run 26: Release 3.0, vdec_small Signed Off and vdec against Release 2.0
=======================================================================

This run built both blocks from the shared RTL and signed off all four
configurations with every own check. ``vdec`` and ``vdec_small`` were
built side by side in ``build/vdec`` and ``build/vdec_small`` (``make
BLOCK=... block-signoff``, four layout threads each), and the figures are
those of commit 9ca8c57, whose code equals that of the builds. ``make
compare-base`` built release 2.0 from e0702d8 beside them. Run 27 rebuilt
the commit from a fresh clone.

1 vdec against release 2.0
==========================

The first synthesis of the new RTL with ``FEATURE_WORDS`` at its default
gave release 2.0's netlist but for four lines, the bank macros, which now
stand in the wrapper's generate block (``u_feature_bank0.g_ram.macro`` in
place of ``u_feature_bank0.macro``). The first layout build then stopped
in the tree stage, which took a macro's wrapper as the name before its
last dot. The wrapper, and the labels of the aprons, their regions and
the SRAM lag buffers, now leave ``g_ram`` out, so that every other name
stays as release 2.0 wrote it. The comparison of ``make compare-base``
reads as follows.

::

    file                         result
    synth/vdec.v                 differs only by the feature bank macro name (4 lines)
    pnr/final.v                  differs only by the feature bank macro name (4 lines)
    pnr/final.def                differs only by the feature bank macro name (560 lines)
    views/vdec.gds               same cells, shapes and placements; instance properties differ
    views/vdec.lef               identical
    views/vdec.v                 differs only by the feature bank macro name (4 lines)
    views/vdec_slow.lib          identical
    views/vdec_fast.lib          identical
    views/vdec_slow.spef         differs only by the feature bank macro name (4 lines)
    views/vdec_fast.spef         differs only by the feature bank macro name (4 lines)
    views/vdec_func.sdc          identical
    views/vdec_shift.sdc         identical
    views/vdec_1200_func.sdc     identical
    views/vdec_1200_shift.sdc    identical
    files identical: 7, differing only by the macro name: 7

The GDS comparison (``scripts/compare_gds.py``) was seen to fail on a bad
input: on ``vdec_small``'s GDS against ``vdec``'s it reported cells only
in one of them and exited 1. ``vdec`` was signed off again at both grades
on the new build, with every own check, and every figure equals release
2.0's (run 24), which ``runs/signoff.csv`` confirms row by row.

2 First builds of vdec_small
============================

Two own checks failed on the first routed builds, each fixed in the flow
for ``vdec_small`` alone.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Miss
     - Cause
     - Fix and result
   * - View check, ``slack_match_slow``
     - ``scan_out[0]``: the model read 14.7 ps more slack than the routed
       layout (10 ps allowed). Its buffer stood 23 um from the pin,
       beside the end of chain 0 east of the index table, and the model
       does not hold the wire to the pin
     - The buffer of ``scan_out[0]`` stands at its pin: largest difference
       2.7 ps, and 3.2 ps after the next fix
   * - Stage spread, both grades
     - 64 ps against 60. The products stage (171.8 ps at 833 ps) ended
       near the repair margin, its operand registers clocked 36 ps after
       the column registers, while the bank read stage kept 224 ps and
       accumulate 236 ps
     - Repair margin of period - 650 ps in place of period - 670, 20 ps
       nearer the faster bank read stage: 53 ps at both grades

The Liberty library and cell were named ``vdec`` in the small block's
timing views, which the view check found (``no single cell
vdec_small``); the views now take the block's name, and ``vdec``'s are
unchanged. The first build's sign-off slack and hold, before these fixes,
were +168.5 ps and +10.0 ps at 1.0 GHz. The stage slacks after the margin
change are listed below, at 833 ps.

::

    stage          slack (ps)  worst path
    bank_address        210.0  u_vdec.u_seq.pair_index[2] -> u_vdec.u_feature_bank0.g_ram.macro/addr_in[3]
    bank_read           242.7  u_vdec.u_feature_bank3.g_ram.macro/rd_out[21] -> u_vdec.u_gather.operand_b[86]
    products            189.9  u_vdec.u_gather.operand_a[26] -> u_vdec.gen_column[0].u_column.product_sum[22]
    tree                192.1  u_vdec.gen_column[3].u_column.product_carry[30] -> u_vdec.gen_column[3].u_column.tree_sum[1]
    accumulate          221.5  u_vdec.gen_column[0].u_column.acc_sum[15] -> u_vdec.gen_column[0].u_column.acc_sum[27]
    PASS    stage_spread_1200: 53 ps against 60 ps after routing, core_clk at 833 ps

3 Sign-off
==========

The last lines of the four sign-off reports read as follows.

::

    figures: ... die_area_um2=19473 ... setup_slack_ns=0.11017 hold_slack_ns=0.007957 ...
    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... period_ns=0.833 setup_slack_ns=0.026672 hold_slack_ns=0.007957 ...
    SIGNOFF PASS vdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... die_area_um2=16803 ... power_mw=35.827 period_ns=1 setup_slack_ns=0.19863 hold_slack_ns=0.006029 ...
    SIGNOFF PASS vdec_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=42.755 period_ns=0.833 setup_slack_ns=0.11513 hold_slack_ns=0.006029 ...
    SIGNOFF PASS vdec_small_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The runs wrote their figures to ``runs/signoff.csv`` (``--record``), so
the record check was not applicable here; run 27 compares against them.
Every own check of both blocks passed: fanout, stage spread at both
grades, SLVT share, utilization, spare report and its fault run, latency,
SRAM gates, scan shift, four-state reset run, views at both grades,
outline and its fault run.

4 Both blocks
=============

The figures of the two blocks are listed in the following table. Slacks
are at SS for setup and FF for hold unless stated.

=================================== ================ ================
Figure                              ``vdec``         ``vdec_small``
=================================== ================ ================
Die area                            19,473.5 um2     16,803.2 um2
Core area                           19,381.2 um2     16,717.4 um2
Filled at the start                 62.6%            64.3%
Filled after routing (cells, taps   66.2%            68.3%
and macros)
Highest area density at global      62.4% (MAC)      57.3% (feature)
placement
Setup, 1.0 GHz                      +110.2 ps        +198.6 ps
Setup, 1.2 GHz                      +26.7 ps         +115.1 ps
Hold at FF                          +8.0 ps          +6.0 ps
Hold at SS                          +12.2 ps         +19.9 ps
Power at TT, 1.0 GHz                35.60 mW         35.83 mW
Power at TT, 1.2 GHz                42.49 mW         42.75 mW
IR drop, worst rail, 1.0 GHz        0.76%            1.68%
IR drop, worst rail, 1.2 GHz        0.88%            1.92%
Placed cells, functional            35,160           34,232
Spare cells (modules)               1,352 (52)       1,196 (46)
Registers at synthesis              5,791            5,777
Cell area                           5,417.4 um2      5,379.5 um2
Wire length                         285,332 um       235,422 um
Clock skew at SS                    29.7 ps          42.9 ps
Clock insertion at SS (mean)        216.4 ps         190.9 ps
Clock-pin slew at TT                36.7 ps          37.7 ps
Port-register skew at SS            16.0 ps          22.7 ps
Stage spread                        49 ps            53 ps
Register fanout                     24               22
SLVT share                          11.9%            21.4%
Spare reach (Manhattan)             19.7 um          17.9 um
Coverage, lines and branches        99.826%, 99.451% 99.826%, 99.725%
Mutants, all and control            29/30, 20/20     30/30, 20/20
Flow, synthesis to views            3 min 56 s (4    3 min 3 s (8
                                    threads)         threads)
=================================== ================ ================

``vdec_small``'s IR drop rises with its grid of 7 VDD and 8 VSS pin
straps on M9 (8 each in ``vdec``) and its worst point at bank 3's VSS
pins. Its SLVT share rises with the repair aim of section 2.

5 Testbench
===========

``vdec``'s twelve runs were compared with release 2.0's bench built from
the same RTL: every log, but for the simulator's own report lines, and
every SRAM activity file are byte for byte equal. The changed lines of
``tb/`` against release 2.0 (e0702d8) are listed in the following table
with their reasons.

=============================== ==========================================================
Change                          Reason
=============================== ==========================================================
Model: ``layer_in_bounds`` and  The convolution bound is ceil(V/4) x CHUNKS <= W and the
``feature_address`` take the    feature word address is taken modulo W, the bank depth
bank depth (default 256); the   (interface specification, sections 5.2 and 6.3). At 256
model is built with it          every result is release 2.0's
Bench body becomes module       One body for two tops; each top instantiates its own
``vdec_bench #(BANK_WORDS)``;   design as ``dut``, so the bench overrides no parameter of
``vdec_tb`` and                 the design. The bus interface stays local to the body
``vdec_small_tb`` place it      because Verilator could not pass an interface port on to
beside their ``dut``            a virtual interface
Expected ``ID`` from the depth  ``ID`` bits 15:12 hold the depth code; for ``vdec`` the
(four places)                   value is release 2.0's
Random tiles of                 A tile that fits the banks; the same value for ``vdec``
4 x (bank words / CHUNKS)
``tile``: the full tile at 32   The derivative's full tiles and its address wrap. The
channels has bank-words         extra task runs only for 128-word banks
vertices; with 128-word banks
also 256 vertices at 16
channels and a block at 24
channels that wraps at word 128
``errors``: four refused layers The bound of the small banks, one word past it and beyond;
of 129 to 133 words and the     the accepted layer is (204, 5 chunks) for ``vdec`` as
accepted layer at 128 words     before
(V = 125, CHUNKS = 4) with
128-word banks
New run ``handover`` in the     The first mutant draw of ``vdec_small`` left four
small list only                 survivors (the index block's hold of ``load_block_busy``,
                                a DONE event after the fabric reset flag falls, and the
                                ERROR response after a core reset). The run checks those
                                three rules of the interface specification, and each
                                survivor fails it at both grades
=============================== ==========================================================

``vdec_small``'s runs are workload, random (seed 101), handover (102),
tile (103), unpool (104), shapes (105), chain (106), regs (107), errors
(108), core_reset (109), fab_reset (110) and both_resets (111), 7.4 s
together in the sign-off bench. A model that does not wrap at 128 words
makes tile, unpool and shapes fail. The sign-off fault now holds a
feature bank wrapper's clock gate open (the index table's in release
2.0), and the SRAM gate check fails on it in both blocks.

6 Bad-input runs
================

The project's checks were seen failing on bad inputs in this run. For
both blocks: the spare report without one module (``vdec`` without
grid16, 29.6 um; ``vdec_small`` without grid14, 29.8 um), the outline
check on a shape moved out and a pin moved out, the SRAM gate check on a
gate held open, and the sign-off fault ``sram_gate_open`` in all four
configurations. For ``vdec_small``: the floorplan check on a moved pin and
on a flip-flop off its chain, and the view check on a LEF without a pin
and a Liberty view without an arc. The GDS comparison failed on two
different layouts. CI runs the floorplan fault runs of both blocks.

7 Failed or unchecked
=====================

``vdec_small``'s hold at FF meets the goal by 0.03 ps at a port path
(``ld_data[66]``). The flow's hold report at the sign-off extraction
(``hold_extraction``) read 0.41 ps at the worst of its 200 ends with
``scan_en`` free, against 7.26 ps in ``vdec``; the sign-off command,
which holds ``scan_en`` low in the functional mode and times the shift
mode at 10 ns, read +6.0 ps. The four-instance NPU, flat timing, DRC
beyond the sign-off command's windows (36 of 176 for ``vdec_small``) and
the core_clk pin against the sink centre of ``vdec_small`` were not
checked.

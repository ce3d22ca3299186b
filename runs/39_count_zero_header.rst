.. ===========================================================================
.. 39_count_zero_header.rst: weight header fix and new layouts
.. ===========================================================================

==========================================================================
Run 39: The Weight Header of COUNT 0 and New Layouts of Both Blocks
==========================================================================

A weight header with COUNT 0 held the load stream while the weight buffer
at the fill pointer was full. This run mended the load unit, added the case
to the testbench, laid both blocks out again from the new RTL and signed
them off in the working build. Three stages of the flow failed on the way
and were mended (commits 5c30b30 to e7c570f).

1 The fault and its test
========================

The header decode of ``vdec_load`` took a weight header only while the
buffer at the fill pointer was empty, whatever its COUNT:

::

    header_take = beat_valid & ((beat_kind != KIND_WEIGHT) | ~wbuf_full[fill_select]);

With both buffers full and no pass running, a COUNT 0 header, which writes
nothing and has no data beat to wait for, stayed in the port register
until a pass released buffer 0, and the next block's header with it. The
condition now also takes a weight header whose COUNT is 0. The reference
model had queued an empty weight block for such a header, which the next
pass would have taken as its first group, and now queues nothing.

``test=errors`` gained the case (both buffers full, no pass, a COUNT 0
header, then a header of unknown kind, then a pass of two groups), a COUNT
0 header between two one-group blocks, and one with both buffers empty.
On the previous RTL the run fails:

::

    FAIL  test=errors,seed=8    2.32 s  ERROR t=32414.400 ns core cycle 32414 fab cycle 16208:
          header after a weight header with COUNT 0 not taken within 3000 cycles, both weight buffers full

On the new RTL the header is taken 2 cycles after the COUNT 0 header, and
all 12 runs pass on both blocks at 1.0 and 1.2 GHz. The previous condition
is the fault ``weight_header_wait`` of ``make check-bench-faults`` and of
the sign-off command's fault run.

The unit proofs and ``bench_equal`` hold the RTL to release 3.0's, which
has the same fault, so release 3.0's side now takes the same fix from
``tests/cases/release_3_0_count_zero.patch``. The ``vdec_load`` miter
proves the new RTL equal to the patched release 3.0 (1 of 1, 20 s) and
fails on the previous RTL (21 s). The equivalence checker gives no answer
on ``vdec_load``, as before (539 s).

2 Tree stage and scan chains
============================

The first build of ``vdec`` from the new netlist stopped in the tree
stage's apron check:

::

    u_feature_bank2.g_ram.macro slow   72   301.0   -30.7   18.7
        u_load.feature_data[163]$_SDFF_PP0_/CLK   -30.7 ps  clock net clknet_leaf_13_u_load__0247_
    Error: cts.tcl, 494 cts: 1 aprons have a launch register over 30 ps from its SRAM's clock

Most of bank 2's apron registers lay at 270 to 276 ps at SS, but four
``feature_addr`` registers on leaf 16 of the load unit's gate lay at
319.6 ps. That leaf buffer drove 21 registers in the aprons of banks 2 and
3 (y 54 to 82 um). Only a buffer whose loads all lay in one apron joined its
group, so legal placement put this one at the north end of the bank
channel (y 99.6 um), 85 um from its driver. Its input arrived 28 ps after
the other leaves', and the delay buffers ahead of the SRAM's gate could
only split the 49 ps spread. A buffer whose loads all lie in apron groups
now joins the group that holds most of them, at the centre of all of
them. On the same placement the largest apron difference fell from 30.7
to 14.5 ps.

The stage then stopped on the port register bound:

::

    cts: a port register lies 44.5 ps from the mean arrival, over 41.65 ps

The register was ``u_load.index_wr_data[2]``, the first flip-flop of chain
1: the serpentine order had started the chain in the index table's apron,
on the load unit's gate, which the stage sets about 30 ps after the mean
for the SRAM lag. The scan stitch now takes neither end of a chain from
that gate and moves the nearest other flip-flop of the order to the end.
The largest port register distance was then 17.9 ps (``vdec``) and 8.3 ps
(``vdec_small``).

3 First working sign-off
========================

``make signoff`` on the layouts of commit 1c1060a (103 min in the working
build) gave SIGNOFF PASS in ``vdec_small`` and ``vdec_small_1200`` and
failed:

::

    FAIL  record  15 of 16 items passed
            fail setup_slack_ns: 0.20297, recorded as 0.23029 (within 0.02)          (vdec)
            fail setup_slack_ns: 0.035975, recorded as 0.06329 (within 0.0167)       (vdec_1200)
    FAIL    spare_cells: 44 spare modules, 43 whole, ... 26.3 um at 24.5 87.1 against 20 um,
            {grid16: spread over 10.5 um}                                             (vdec_small)

The record failed because the new layout's slack moved, which a new
record settles. Spare module grid16 of ``vdec_small`` lay within 4 um
after detailed placement, 9 um after the tree stage and 10.5 um after the
route stage's repairs: its cells were movable, and the legal placements
around the new tree and repair buffers pushed them apart. The spare cells
are now set FIRM after detailed placement, as the port buffers are
(commit 2d13701). Both blocks were then laid out again from that stage.

4 Second working sign-off
=========================

Each block's ``make block-signoff`` ran with ``SIGNOFF_ARGS=--record``,
both blocks side by side, and renewed ``runs/signoff.csv`` (commit
e7c570f):

::

    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS vdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS vdec_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS vdec_small_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both blocks passed ("Sign-off passed"), the fault run
of each configuration 4 of 4, and the LEF views are byte for byte release
3.0's (``lef_equal``). The figures against release 3.3 (run 38) are listed
in the following table.

=============================== ====================== ======================
Figure                          ``vdec`` 3.3 / 3.4     ``vdec_small`` 3.3 / 3.4
=============================== ====================== ======================
Synthesized cells               29,071 / 29,501        28,758 / 28,260
Setup at SS, 1.0 GHz            +230.3 / +184.7 ps     +232.0 / +249.0 ps
Setup at SS, 1.2 GHz            +63.3 / +17.7 ps       +65.0 / +82.0 ps
Worst stream port group, 1.2    +63.3 / +19.1 ps       +64.6 / +81.6 ps
GHz (stream port report)        (``ld_valid`` /        (``ld_valid`` /
                                ``res_ready``)         ``ld_valid``)
Hold at FF                      +9.4 / +8.0 ps         +7.9 / +8.8 ps
Cell area                       5,417.4 / 5,340.3 um2  5,355.4 / 5,335.0 um2
Power, 1.0 / 1.2 GHz            35.39 / 42.24 ->       35.37 / 42.21 ->
                                35.29 / 42.12 mW       35.54 / 42.41 mW
Leakage at TT                   0.961 / 0.966 mW       n/a / 1.015 mW
SLVT share                      4.8% / 6.2%            13.2% / 15.6%
Stage spread                    11 / 32 ps             29 / 41 ps
Register fanout                 18 / 18                24 / 19
Port-register skew              13.5 / 15.4 ps         35.4 / 10.5 ps
Clock-pin slew at TT            41.1 / 38.4 ps         38.8 / 41.5 ps
IR drop, 1.0 / 1.2 GHz          0.75 / 0.86% ->        1.68 / 1.92% ->
                                0.76 / 0.87%           1.69 / 1.92%
Spare reach                     18.5 / 18.3 um         19.5 / 18.3 um
=============================== ====================== ======================

The stream port groups at 1.2 GHz read, from the stream port report on the
sign-off parasitics (setup at SS, hold at FF):

::

    vdec        res_ready +19.1 / +16.1   ld_valid +44.0 / +11.5   ld_data +61.2 / +11.3
                res_valid +201.0 / +40.6  res_data +142.8 / +46.6  ld_ready +164.0 / +57.8
    vdec_small  res_ready +99.4 / +15.9   ld_valid +81.6 / +11.7   ld_data +89.2 / +10.0
                res_valid +199.8 / +32.7  res_data +149.2 / +27.1  ld_ready +213.4 / +30.4

``vdec``'s ``res_ready`` group misses the +20 ps aim of the
Triglyph-VDEC Design Specification, section 21, by 0.9 ps (the sign-off
command reads +17.7 ps on its own reference register). Its worst path
runs from the input buffer through a hold cell (HB1xp67, 67.8 ps at SS) to
the result port stage:

::

    0.7317 ^ res_ready (in)
    0.7523 ^ input2937/Y (BUFx3_ASAP7_75t_SL)
    0.8202 ^ hold33606/Y (HB1xp67_ASAP7_75t_R)
    0.8333 v u_result._3017_/Y (INVx6_ASAP7_75t_SL)
    ...
    0.9582 v u_result.res_data[19]$_SDFF_PP0_/D
    0.0177   slack (MET)

Every internal stage keeps 160.8 ps or more at 833 ps. No further layout
was made for the aim in this run.

5 What was not checked
======================

The ``res_ready`` aim is not met in ``vdec`` at 1.2 GHz, as section 4
says. The first build of ``vdec_small`` from the new RTL passed the tree
stage before the two tree stage changes and was laid out again with them.
The equivalence checker's answer on ``vdec_load`` is still none; the miter
stands in. The remaining items of run 37, section 6, stand.

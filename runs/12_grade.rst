.. ===========================================================================
.. 12_grade.rst: the 1.2 GHz grade on release 1.2 and two trial builds
.. ===========================================================================

==============================================
Run 12: The 1.2 GHz Grade, First Readings
==============================================

This run decided how the layout meets a 1.2 GHz grade of ``core_clk``
(833 ps) beside the 1.0 GHz one (Triglyph-VDEC Design Specification,
section 15). The release 1.2 layout was first timed at 833 ps as it stands,
at placement, after the tree and after routing, before any setting of the
flow was changed. Two trial builds then closed synthesis and the layout at
833 ps, one with the clock tree of release 1.2 and one with a tree of SLVT
buffers. The RTL, the outline and the pin plan are those of release 1.2.
Every build ran at 4 threads.

1 Release 1.2 at 833 ps
=======================

The placed, tree and final databases of release 1.2 were timed in the
layout tool with the functional constraints at ``CORE_PERIOD=833``, and the
final one by the sign-off command in the 1.2 GHz configuration
(``--only timing``). The worst setup ends at SS are listed in the following
table.

=========================== ========== ===============================================================
Database                    Worst      End
=========================== ========== ===============================================================
Placed, ideal clocks        -124.9 ps  ``u_weight_buffer0.macro/addr_in[3]``, 14 more SRAM address pins
                                       under -80 ps (TNS -9,297 ps)
After the tree              -19.5 ps   ``ld_data[6]`` to ``u_load.beat[6]``, through five hold buffers.
                                       Next: weight buffer 0's gate enable +1.2 ps, the requantizer
                                       +13.1 ps
Routed, sign-off command    +32.0 ps   ``ld_valid`` to ``u_load.load_gate.gate/ENA``
=========================== ========== ===============================================================

The placed reading has ideal clocks, so the SRAM address pins there lack
the SRAM clock lag that the tree stage adds. With the lag and the repairs
that follow, the routed layout met setup and hold in both modes at every
corner at 833 ps (hold +1.3 ps at FF, port skew 40.4 ps against 41.65 ps).
The worst end of each group is listed in the specification, section 15.2.

The sign-off slack alone therefore does not limit the grade. The Liberty
models do: with the NPU's 5% derate their clock-to-output arcs leave
``res_valid`` at -44.9 ps, ``res_data`` at -44.4 ps, ``ld_ready`` at
-33.8 ps and ``scan_out[2]`` at -14.5 ps at 833 ps (period less budget
less the derated arc). In the layout session the ``res_data[8]`` path takes
511.8 ps at SS, 348.4 ps of it in the clock tree, whose buffers are RVT.

2 Trial builds
==============

Both trial builds synthesize at 833 ps (29,274 cells against 27,996 at
1,000 ps) and take the setup margin of the repairs as the period less
700 ps, which keeps the register stages at the same path length as in
release 1.2. They differ only in the cells of the clock tree.

=================================== ====================== ======================
Figure                              Trial A, RVT tree       Trial B, SLVT tree
=================================== ====================== ======================
Tree latency at SS, tree report     345.1 to 393.2 ps       230.4 to 264.1 ps
Clock buffers                       349                     224
``res_valid`` arc at SS             452.0 ps                316.9 ps
Worst output arc                    509.8 ps (res_data)     405.8 ps (scan_out)
View check at 1.0 GHz, worst        +14.8 ps                +173.9 ps
View check at 1.2 GHz, worst        -77.1 ps, 49 outputs    +73.7 ps
                                    short
=================================== ====================== ======================

Trial A shows that closing the layout at 833 ps does not mend the model's
reading, because the tree stays as long. Trial B takes about 115 ps out of
the tree and meets the reading at both grades. The flow takes trial B's
tree from here on.

The 1.0 GHz configuration signed off trial B with every check passing but
the record of figures, which moved: setup +164.0 ps, hold +4.0 ps at FF,
35.58 mW, IR drop 0.48%, port skew 26.4 ps at ``u_load.index_wr_data[2]``
(40.4 ps in run 10), clock-pin slew 37.3 ps, 34,254 placed cells, SLVT
23.3%. The 1.2 GHz configuration gave setup +80.5 ps and hold +4.0 ps, and
its power and IR checks could not run, because the workload ran at 1 ns
against the grade's 833 ps. Each configuration now passes its own period to
the workload run.

3 Other readings
================

The SS Liberty model of trial B was written at 1,000 ps and at 833 ps from
the same database. The two differ in three lines: the minimum period of
``core_clk`` (695.85089 and 695.85083 ps) and the leakage (137 pW in
1.686 mW). The models therefore serve both grades.

Hold at FF was timed on trial B with the flow's extraction and with the
sign-off command's, at the 200 hold-critical ends of the sign-off
extraction (``scripts/report_hold_extraction.tcl``). The flow's extraction
read hold -0.93 to +0.96 ps against sign-off's (mean +0.22 ps). The ECO
stage, which mended ends under 2 ps on its own extraction, now mends ends
under 3 ps, so that sign-off reads at least about 2 ps.

The testbench ran at ``PERIOD_NS=0.833`` (``scripts/run_bench.sh``). Eleven
of the twelve runs passed. ``test=workload`` failed its bound with 288.39
cycles per vertex. A probe bound into a scratch build of the testbench
counted 9,356 and 18,572 ``core_clk`` cycles from the accepted start to the
last beat of the two passes, at 1 ns and at 0.833 ns alike, and the AHB-Lite
start write ends about 9 cycles after the core takes it in every pass. The
clock generator of the testbench rounds each of its four delays per cycle
to the 1 ps precision of its time scale, so ``core_clk`` ran at 0.834 ns,
while the run divides by 0.833 ns: 9,216 cycles between the passes times
0.834 / 0.833 gives 288.35 per vertex, and the offsets the rest. Three
ways of running the grade's workload were tried: at 0.833 ns, at the exact
1.2 GHz (0.8333 ns, 288.29), and at 0.833 ns with every ``fab_clk`` phase
from 0 to 1,750 ps in steps of 250 ps (288.29 to 288.39). Every period
within 1% of 833 ps, in steps of 1 ps, read 288.00 to 288.40, and 288.00
also fails, because the run compares the ratio with 288 exactly; only 1 ns
passes of the periods tried. The testbench is frozen as released in 1.1, so the miss
stays listed, and
the 1.2 GHz sign-off cannot take its power from that run.

4 What was not run
==================

No trial was routed with a tree of LVT buffers, and no useful skew was
tried on the port registers. The absolute budgets of the requirements
(500 ps and 450 ps) were not timed at 833 ps as a mode of their own; the
integration notes derive them from the grade's reports.

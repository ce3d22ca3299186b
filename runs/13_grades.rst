.. ===========================================================================
.. 13_grades.rst: one layout signed off at 1.0 GHz and 1.2 GHz
.. ===========================================================================

==============================================
Run 13: One Layout at Two Speed Grades
==============================================

This run builds release 1.3: synthesis and the layout close at 833 ps with
the SLVT clock tree chosen in run 12, and ``make signoff
SIGNOFF_ARGS=--record`` signs the same final database off in both
configurations, ``signoff/vdec.toml`` (1.0 GHz) and
``signoff/vdec_1200.toml`` (1.2 GHz). It ran at commit 3098bfd, from an
empty build folder, at 4 threads. The RTL and the pin plan are those of
release 1.2.

1 Result
========

The 1.0 GHz configuration gave SIGNOFF PASS. The 1.2 GHz configuration
passed every check but power and IR drop, which could not run, and the
goals check, which then had no power figure:

.. code-block:: text

   SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ERROR power        0 of 1 items passed, 361 s
           error run: the workload test=workload +period_ns=0.833 fails on the final netlist:
           BENCH FAIL 1 errors, after: ERROR t=24238.171 ns core cycle 29063 fab cycle 12119:
           vertex_cycles 288.39 exceeds 288
   SIGNOFF FAIL vdec_1200 (not signed off): 26 passed; failed: power, ir, goals

Run 12 traced the failing bound to the testbench's clock generator, which
rounds its delays to 1 ps and runs ``core_clk`` at 834 ps while the run
divides by 833 ps. No period within 1% of 833 ps passes the run's exact
comparison with 288, and the testbench is frozen as released in 1.1, so
the three items stand in ``signoff/pending`` under ``vdec_1200`` with
estimates scaled from the 1.0 GHz figures (42.5 mW against 48.0, 0.58%
against 3%). The project's own checks all passed at both grades. The
difference between the flow's and the sign-off extraction at the
hold-critical ends was measured again:

.. code-block:: text

   PASS    views: 0 of the view checks failed at a core_clk period of 1000 ps
   PASS    views_1200: 0 of the view checks failed at a core_clk period of 833 ps
   PASS    stage_spread_1200: 39 ps against 60 ps after routing, core_clk at 833 ps
   INFO    hold_extraction: the flow's extraction reads hold -0.93 to +0.96 ps (mean +0.22)
           against sign-off's at 200 hold-critical ends, worst sign-off hold 4.01 ps

With its margin of 3 ps the ECO stage found no end to mend on its own
extraction, so the database is that of trial B in run 12, and the sign-off
hold is +4.0 ps.

2 Before and after
==================

The figures of release 1.2 (run 10) and of this run at each grade are
listed in the following table. Slacks are in ps.

======================================== ============== ============== ==============
Figure                                   Run 10,        Run 13,        Run 13,
                                         1.0 GHz        1.0 GHz        1.2 GHz
======================================== ============== ============== ==============
Setup, func SS / TT / FF                 +115.5 /       +164.0 /       +80.5 /
                                         +224.0 /       +245.7 /       +162.2 /
                                         +287.4         +290.4         +206.9
Hold, func SS / TT / FF                  +6.5 / +4.8 /  +10.9 / +8.7 / +10.9 / +8.7 /
                                         +1.3           +4.0           +4.0
Setup, shift SS / TT / FF                +5,477.6 /     +5,583.5 /     the same
                                         +5,630.1 /     +5,702.3 /
                                         +5,715.1       +5,766.8
Hold, shift SS / TT / FF                 as func        as func        as func
Port-register skew (bound)               40.4 (50)      26.4 (50)      26.4 (41.65)
Clock latency, mean at SS                332.3          219.1          219.1
Liberty output margin, worst             +46.9          +173.9         +73.7
Stage slacks: address, read, products,   307.9, 330.1,  334.4, 367.7,  167.4, 200.7,
tree, accumulate                         337.4, 307.8,  373.7, 360.0,  206.7, 193.0,
                                         345.1          370.5          203.5
Gate enables                             344.3          388.0          221.0
Stage spread (limit 60)                  37             39             39
Power on the workload at TT, mW          35.48          35.58          42.5 (est.)
IR drop, worst rail                      0.48%          0.48%          0.58% (est.)
Clock-pin slew at TT                     37.2           37.3           37.3
Register fanout, worst                   20             22             22
SLVT share                               12.7%          23.3%          23.3%
======================================== ============== ============== ==============

The worst paths of each mode and corner are listed in the following table.
Both grades have the same worst ends.

============ ======= =====================================================================
Mode, corner Check   Worst path
============ ======= =====================================================================
func, all    setup   ``ld_valid`` to ``u_load.load_gate.gate/ENA``
func, SS, TT hold    ``u_seq.track_last[3]`` to ``u_requant.underflow`` (SI)
func, FF     hold    ``u_load.weight_data[132]`` to ``u_weight_buffer1.macro/wd_in[132]``
shift, all   setup   ``ahb_haddr[6]`` (SS) or ``ahb_haddr[4]`` to ``u_ahb.hreadyout_reg``
shift        hold    as func
============ ======= =====================================================================

The port groups, worst setup at SS and worst hold at FF, are listed in the
following table (``scripts/report_port_groups.tcl`` on the hand-off
constraints of each grade).

======================= ============== ============== ============== =============
Group                   Setup, run 10  Setup, 1.0 GHz Setup, 1.2 GHz Hold, FF
======================= ============== ============== ============== =============
Load stream inputs      +122.3         +168.7         +85.2          +17.9
``ld_ready``            +334.6         +367.4         +275.5         +30.9
Result stream outputs   +317.3         +345.1         +253.3         +26.2
``res_ready``           +206.6         +211.6         +128.1         +16.9
AHB-Lite inputs         +672.4         +779.4         +779.4         +7.7
AHB-Lite outputs        +790.1         +829.2         +829.2         +39.4
``irq``                 +1,421.3       +1,420.9       +1,420.9       +40.6
======================= ============== ============== ============== =============

Hold at FF does not depend on the grade. In run 10 it was +9.8, +47.2,
+34.9, +3.7, +7.5, +38.0 and +38.9 ps for the same groups.

The layout itself is listed once, in the following table.

======================================== ============== ==============
Figure                                   Run 10         Run 13
======================================== ============== ==============
Cells, synthesized                       27,996         29,274
Cells, placed                            33,971         34,254
Cell area                                5,182.5 um2    5,219.0 um2
Wire length                              272,100 um     271,059 um
Global route overflow, first pass        21,613 tracks  25,502 tracks
Global route overflow, after iterations  0              0
Detailed-route violations before the ECO 0              0
Clock buffers of ``core_clk``            311            224
Hold buffers driving SRAM input pins     193            167
Hold buffers ending only at SRAM pins    1,409          1,782
Of those launched from the read side     73             38
======================================== ============== ==============

3 What moved, and why
=====================

The clock tree is the main change. Its SLVT buffers take about 113 ps out
of the mean insertion delay (332.3 to 219.1 ps at SS), which shortens every
clock-to-output arc of the models and moves the Liberty reading of the
outputs from +46.9 ps to +173.9 ps at 1.0 GHz. The skew between the
registers shrinks with the tree, so the port-register skew fell from 40.4
to 26.4 ps, at the same load unit registers, and the gap between the early
and late clocks that the derates open is smaller, which leaves more hold
margin at FF and fewer hold buffers on the read side of the SRAMs.

Synthesis at 833 ps gave 1,278 more cells. The repairs aim every register
stage at the same path length as before, and with the shorter tree each
stage keeps 25 to 52 ps more at 1.0 GHz than in run 10. At 1.2 GHz each
keeps exactly 167 ps less than at 1.0 GHz, so the spread is 39 ps at both
grades. The ``ld_valid`` path into the load
unit's gate enable stays the worst of the block, because the gate is
clocked ahead of the registers and its latch needs 75 ps of setup. The
SLVT share rose from 12.7% to 23.3%, as the repairs at the shorter period
kept the SLVT cells that synthesis gave, while the power at 1.0 GHz stayed
at 35.6 mW.

The paths that limit the 1.2 GHz grade are, in order: the Liberty reading
of the scan and stream outputs (+73.7 ps at ``scan_out[7]``, +87.6 ps at
``res_data[15]``), the ``ld_valid`` path into the load unit's gate enable
(+80.5 ps at SS), and ``res_ready`` into the result queue (+128.1 ps). The
register stages keep 167.4 ps or more, and the port-register skew 26.4 ps
of its 41.65 ps bound. None of them is short, so the grade's only open
items are the power and IR figures.

4 What failed or went unchecked
===============================

* The 1.2 GHz power, IR drop and power goal, as above. The estimates scale
  the 1.0 GHz figures and are not measurements.
* ``make bench`` at ``PERIOD_NS=0.833`` fails ``test=workload`` for the same
  reason (run 12).
* The NPU's reading of the 1.0 GHz stream budgets at 1.2 GHz was derived
  from the reports, not timed as a mode of its own (integration notes,
  section 4.2).
* The tree stage's reading of the port registers (36.3 ps on placement
  parasitics) lies 10 ps above the sign-off figure of the routed layout
  (26.4 ps), so its refusal of a delay buffer at 36.65 ps is conservative.
* Everything listed in the integration notes, section 11, for the hand-off.

5 Shortest period
=================

The open items of the 1.2 GHz grade are not timing. For the record, the
``vdec_1200`` configuration was run on this layout with the period set
from its variable (``-D core_period=P``, with the slack, clocks, sdc,
electrical, constrained and exceptions checks), and the view check was run
at the same periods on constraints written at that period. The results at
SS are listed in the following table.

========= ============ ========= ===================== ==============================
Period    Setup, SS    Hold, FF  Port skew (bound)     View check, worst output
========= ============ ========= ===================== ==============================
833 ps    +80.5 ps     +4.0 ps   26.4 ps (41.65 ps)    +73.7 ps at ``scan_out[7]``
711 ps    +18.9 ps     +4.0 ps   26.4 ps (35.55 ps)    +0.5 ps at ``scan_out[7]``
710 ps    not run      not run   not run               -0.1 ps at ``scan_out[7]``
700 ps    +7.9 ps      +4.0 ps   26.4 ps (35.0 ps)     -6.1 ps at ``scan_out[7]``
========= ============ ========= ===================== ==============================

Each sign-off run passed all six checks, its period check included, since
every period lies below the grade's 833 ps. The shortest period at which
the layout meets every timing target of the grade at SS is therefore
711 ps, set by the Liberty reading of ``scan_out[7]``, whose 405.8 ps arc
must fit 60% of the period. The sign-off timing alone still holds at
700 ps, where the interpolator's product registers
(``u_unpool.weight_a_copy[50]`` to ``u_unpool.product_sum[115]``) and the
``ld_valid`` gate enable are the worst ends. Power and IR drop were not
measured at any of these periods, for the reason of section 1.


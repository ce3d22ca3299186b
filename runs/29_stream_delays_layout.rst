.. ===========================================================================
.. 29_stream_delays_layout.rst: placement study and layout of release 3.1
.. ===========================================================================

=========================================================
Run 29: Placement Study and Layout Fixes of Release 3.1
=========================================================

This run took the RTL of commit 2356976 (result port stage, load gate
enabled from registered state) through both blocks' flows at 833 ps with
the stream delays of 500 ps and 450 ps, and recorded what each layout
stage showed until the flow of commit a35e89a. The figures of the final
flow come from ``make BLOCK=... placement-study``, the stream port report
on the placed and the tree stage databases, the stage-spread check on the
routed layout and the sign-off command's timing checks.

1 Synthesis
===========

Synthesis at SS against 833 ps gave 29,503 cells and 5,784 registers for
``vdec`` and 28,327 cells and 5,770 registers for ``vdec_small``, 7
registers fewer than release 3.0 in each (128 prefetch flip-flops added,
two array entries of 64 removed, 8 read copies and 4 pointer bits less, 5
bits of prefetch pointers, count and flag added).

2 The port stage at placement
=============================

In the first placement ``res_ready`` still read -59.1 ps at the result
port registers of ``vdec`` (estimated wires, ideal clocks). Synthesis had
folded the two next states back into the ``take`` gate and a slow OA332
cell (124.6 ps) in front of each port register. With the two next data
words kept as nets, ``res_ready`` became the last select, and the same
path read +65.8 ps. The stream port groups of the final flow are listed
in the following table, at placement (ideal clocks, before repair) and
after the tree stage (propagated clocks, before hold repair), at SS and
833 ps.

============== ============== ============ ============== ============
Group          vdec, placed   vdec, tree   small, placed  small, tree
============== ============== ============ ============== ============
``res_ready``  +65.7          +77.6        +14.1          +86.2
``ld_valid``   +66.0          +78.0        +87.3          +73.4
``ld_data``    +163.4         +85.4        +177.3         +119.2
``res_valid``  +123.2         +213.2       +59.3          +191.3
``res_data``   +63.4          +132.3       +101.5         +113.0
``ld_ready``   +101.2         +163.0       +100.6         +203.6
============== ============== ============ ============== ============

The global route of the placed layout has no overflow in either block
(tightest gcell 118% and 113% of what detailed routing can fill, over 2.1%
and 1.3% of the die). Timing by class at global route reads +22.6 ps
(``vdec``, class result) and +38.3 ps (``vdec_small``, class unpool) at
833 ps before repair. No region was added for the port stage: the result
port registers stay fixed beside their pins in the stream band, the
prefetch registers stand in the stream band and east of the index table,
and the queue's read side north-west of the table, as the picture of the
west edge shows (``make BLOCK=vdec west-picture``).

.. figure:: ../doc/figures/vdec_west.png
   :width: 30%

   West 45 um of the placed ``vdec``: result port registers (dark green),
   prefetch registers (light green), the queue's read side (gold) and
   entries (beige), the load beat register (blue) and its ready and valid
   flags (violet).

3 Tree stage
============

The load unit's gate drove its aprons without the beat register, which
moved to a gate of its own, and the tree stage stopped three times.

* The first buffer behind the load unit's gate stood 42 um north of the
  gate, at one end of its leaves, and one apron's registers came 61 ps
  apart (index table, -43.0 to +18.2 ps against its SRAM at SS). The
  buffer now moves to the middle of its leaves' bounding box.
* The SRAM lag was then set against the aprons before that move, and the
  bank 2 apron lay 35 to 39 ps ahead of its SRAM. The move now comes
  first.
* Without the beat register the aprons lay at the mean arrival, so the
  SRAM lag stopped at 14 to 23 ps of its 30 ps aim. The gate first takes
  delay buffers until its aprons lie near the aim (one buffer, aprons
  23.1 ps after the mean in ``vdec``).

4 Stage spread
==============

The routed stage spread of ``vdec`` at 833 ps went as in the following
table. Each run was judged from the stage table of the one before.

=============================================== ========= ==================================
Flow                                            Spread    Highest and lowest stage
=============================================== ========= ==================================
Repair aim 670 ps of path (release 3.0)         81 ps     bank read +223.3, tree +142.3
Aim 650 ps, apron delay buffers                 91 ps     bank read +258.6, tree +167.2
Aim 620 ps                                      93 ps     bank read +257.8, bank address +164.7
Aim 620 ps, each bank's lag by balance          77 ps     bank read +279.3, tree +202.2
Aim 590 ps, each bank's lag by balance          55 ps     bank read +278.0, bank address +223.2
=============================================== ========= ==================================

The last row named the products stage (+228.1 ps) as the lowest in
earlier copies of this record; the stage-spread check reads the bank
address stage lowest, at +223.2 ps: 278.0 - 223.2 = 54.8 ps, reported as 55 ps
(run 32, section 2).

The gather logic behind the banks came out faster than in release 3.0, so
the bank read stage kept about 260 to 280 ps while the logic stages kept
their aim. A higher aim lifts the logic stages, and a feature bank's lag
moves slack between its address and read stages, so each bank now takes
lag buffers while its read stage keeps more than 20 ps more slack than its
address stage at the tree stage. ``vdec_small`` keeps its aim of 650 ps
and reads 29 ps with the balanced lag (37 ps with the fixed aim).

5 Hold at the load port
=======================

The sign-off command counts the input budgets of each corner from the
register nearest that corner's mean, and read ``ld_data``'s hold at FF
below the ECO stage's repair. The first build's repair took the register
nearest the fast corner's mean as the reference and left 1.6 ps at
sign-off in ``vdec``. With the constraints' own reference and the inputs
launched 6 ps early for the repair, sign-off read 6.4 ps, and with 10 ps
early 7.3 ps (``vdec``) and 8.3 ps (``vdec_small``), against the goal of
6 ps.

6 Other fixes
=============

The check of the views read ``scan_out[0]`` of ``vdec`` 12.0 ps off the
routed slack, beyond its tolerance of 10 ps; its buffer now stands at the
pin, as in ``vdec_small``. The routing stages no longer repair the stream
outputs against the ``core_clk`` pin.

7 What was not run
==================

The intermediate flows were not signed off in full; each was judged by
its tree stage report, the stage-spread check and the timing checks.

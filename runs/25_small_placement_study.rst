.. ===========================================================================
.. 25_small_placement_study.rst: first synthesis and placement of vdec_small
.. ===========================================================================

==========================================================
Run 25: First Synthesis and Placement Study of vdec_small
==========================================================

This run took the derivative ``vdec_small`` (Triglyph-VDEC Design
Specification, section 20) through its first synthesis, the outline
derivation and the first floorplan, global placement and global route, at
the clock of the 1.2 GHz grade (833 ps), before its first detailed route.
The RTL is commit db2cad1 and the flow commit 98ba5f0. The figures below
come from ``make BLOCK=vdec_small placement-study`` and ``make
BLOCK=vdec_small check-floorplan`` on that commit. The release's later
change of the repair margin (run 26) acts from the tree stage on, so the
placed layout of the release is the one studied here.

1 Synthesis
===========

The first synthesis at SS against 833 ps gave the figures in the
following table, beside ``vdec``'s of the same RTL.

=================================== ================ ================
Figure                              ``vdec_small``   ``vdec``
=================================== ================ ================
Cells                               28,765           29,078
Registers                           5,777            5,791
Area with the macros                10,038.1 um2     11,433.0 um2
Cell area, flip-flops as mapped     4,076.8 um2      4,107.4 um2
Cell area, scan flip-flops counted  4,672.6 um2      4,692.5 um2
=================================== ================ ================

``vdec_small`` has 14 registers fewer: the top address bit of each bank's
write address and of the load unit's row base (5), and of the
sequencer's nine window entries (9). Nothing reads these bits once each
wrapper takes seven address bits, so synthesis removes them with the
logic behind them.

2 Outline
=========

Cells with scan flip-flops, 172.4 um2 of spare cells and 5,961.3 um2 of
macros fill 64.3% of the 392-row rectangle (158.76 x 105.84 um,
16,803.2 um2), the smallest candidate. Its areas at global placement all
stay under 65%, so the derivation ends there and the larger rectangles
were not built. The floorplan log reads as follows.

::

    Outline: cells 4672.6 um2, spares 172.4 um2, macros 5961.3 um2,
             die 158.760 x 105.840 um, utilization 64.3%

3 First placement
=================

The banks stand in one column with pins east, two mirrored pairs stacked
from the core's south edge (specification section 20.6). The first build
showed three faults of the flow, each fixed before the figures below.

* The lowest result pin fell at 0.012 um, under the first row, since 66
  pins at release 2.0's 16 tracks no longer fit below ``core_clk`` at
  mid-height. The result pins now take the widest of 16, 15 or 14 tracks
  that ends above the lowest row (15 here, and 16 in ``vdec``).
* The floorplan check held the lower bank to half an M4 pitch above the
  core, and the rotated bank 0 stands 0.042 um above it. The bound is one
  pitch for the bank stack.
* The tree stage found no clock gate for the banks, because it took the
  wrapper of a macro as the name before the last dot, which the generate
  block ``g_ram`` had lengthened. The wrapper and the labels of aprons,
  regions and lag buffers now leave ``g_ram`` out, which also keeps
  ``vdec``'s names as in release 2.0.

4 Study
=======

The densities by area at global placement are those of the
specification's section 20.6: stream 27.8%, north-west 55.8%, index
strip 50.0%, feature strip 57.3%, MAC 56.3% and weight 45.9%, with the
apron rows and their cells left out. Legal placement, with repair, spare
and port buffers, raises the north-west area to 59.8% and the MAC band to
57.5%. The picture of the placed layout is
``doc/figures/study_small_density.png``.

.. image:: ../doc/figures/study_small_density.png
   :width: 600

Global routing ended without overflow: 1,486 gcell edges were short of
tracks after the first routes and none after the extra passes, and the
layers are used from 9.5% (M5) to 24.6% (M4), 16.3% in all. The
congestion by region, with the bins over macros left out, is listed in the
following table, and the map is ``doc/figures/study_small_congestion.png``.

========== ================ ====== ======== ======== ==============
Region     x (um)           Bins   Mean     Worst    Bins over 90%
========== ================ ====== ======== ======== ==============
West edge  0 to 10          2,301  32.2%    87.9%    0
Stream     0 to 4           1,057  30.9%    83.3%    0
North-west 0 to 61.44       3,060  40.7%    75.0%    0
Index      4 to 32.72       3,287  34.2%    87.9%    0
Feature    32.72 to 61.44   3,992  44.0%    97.1%    2
MAC        61.44 to 115.51  17,575 38.4%    86.1%    0
Weight     115.51 to 158.76 4,363  38.7%    100.0%   43
========== ================ ====== ======== ======== ==============

The weight region's full bins lie over the weight buffers' pin edges,
where every M4 track of the pin columns is taken, as in release 2.0.

.. image:: ../doc/figures/study_small_congestion.png
   :width: 600

The worst setup slack of each class at SS on the global routes, with scan
flip-flops, clock gates, 5% OCV and the uncertainty, ideal clocks and
``scan_en`` held low, is listed in the following table for both grades.

=============== ========= ========== ========== ===============================================
Class           Endpoints 833 ps     1000 ps    Worst end
=============== ========= ========== ========== ===============================================
Index address   138       +192.9     +359.9     ``u_index_table.macro/ce_in``
Window          228       +132.2     +299.2     ``u_seq.entry_base[46]``
Bank address    827       +74.1      +241.1     ``u_feature_bank0.g_ram.macro/addr_in[5]``
Bank read       512       +107.8     +274.8     ``u_gather.operand_a[68]``
Weight read     512       +143.8     +310.8     ``gen_column[1].u_column.weight_word[45]``
Products        1,424     +73.5      +240.5     ``gen_column[1].u_column.product_carry[96]``
Tree            320       +129.2     +296.2     ``gen_column[1].u_column.tree_sum[3]``
Accumulate      256       +93.0      +260.0     ``gen_column[0].u_column.acc_sum[15]``
Requantizer     1,528     +79.7      +246.7     ``u_requant.overflow``
Interpolator    1,529     +30.2      +197.2     ``u_unpool.product_sum[79]``
Result          2,384     +63.2      +146.7     ``u_result.count[3]``
Load            1,900     +130.4     +215.3     ``u_load.head_beats[10]``
Sequencer       334       +99.3      +266.3     ``u_seq.credit_count[5]``
Registers       489       +156.8     +323.8     ``u_regs.layer_ok``
=============== ========= ========== ========== ===============================================

Every name lies under ``u_vdec``. The bank read stage of each bank, from
its clock pin to the operand registers, is listed in the following table.
The outer banks (0 at the south edge, 3 at the top of the stack) are not
the worst. Bank 3 and bank 2 read 24 ps less than banks 0 and 1, because
the crossbar stands at mid-height, below the upper pair's joint.

============== ========== ========== ================================
Bank           833 ps     1000 ps    Worst end
============== ========== ========== ================================
0 (outer)      +132.0     +299.0     ``u_gather.operand_a[66]``
1              +133.1     +300.1     ``u_gather.operand_a[6]``
2              +109.9     +276.9     ``u_gather.operand_a[68]``
3 (outer)      +107.8     +274.8     ``u_gather.operand_a[68]``
============== ========== ========== ================================

The study's bars held: every area under 65%, no overflow, and +30.2 ps at
833 ps against the bar of about -42 ps. The first detailed route followed
(run 26).

.. ===========================================================================
.. 23_placement_study.rst: placement study at the 19,500 um2 outline
.. ===========================================================================

=====================================================
Run 23: Placement Study at the Release 2.0 Outline
=====================================================

This run took release 1.7's function, now in ``rtl/`` and ``tb/`` (commit
f386284), through synthesis, the new floorplan, global placement and
global route, at the clock of the 1.2 GHz grade (833 ps), before the first
detailed route. It then followed the first full builds to the tree stage,
where the floorplan's faults showed. The first placement's floorplan was
the state of the working tree before commit 52e01d3 and was not committed
as such. Its changes against that commit are listed in section 3. The
final study is ``make placement-study`` on commit 12923e9, whose placed
layout is that of release 2.0 (run 24).

1 Synthesis
===========

The first synthesis of the new RTL, at SS against 833 ps, gave the figures
in the following table.

=================================== ========================================
Figure                              Value
=================================== ========================================
Cells                               29,078
Registers                           5,791
Area with the macros                11,433.0 um2
Cell area, flip-flops as mapped     4,107.4 um2
Cell area, scan flip-flops counted  4,692.5 um2 (each DFFHQN as its SDFH)
Synthesis estimate of the layout    Clock missed by 157 ps, on
                                    ``u_ahb.req_addr[1]`` to ``ahb_hrdata[1]``
=================================== ========================================

The estimate's worst path is a ``fab_clk`` output, timed by synthesis
against the core clock's estimate. It is met by 729 ps after placement.
The netlist fills 62.6% of the outline with the spare estimate, under the
65% of the derivation (Triglyph-VDEC Design Specification, section 13.1).

2 First placement
=================

The first placement used the new outline, a 4 um stream band and the
rules of release 1.6 otherwise. Its band densities at global placement,
with the stream band counted over the whole height as in release 1.6, are
listed in the following table.

========= ================ =========== ===========
Band      x (um)           Cells (um2) Density
========= ================ =========== ===========
Stream    0 to 4.00        279.0       61.6%
Index     4.00 to 32.72    558.7       38.1%
Feature   32.72 to 90.16   1,052.2     36.9%
MAC       90.16 to 127.66  2,586.6     60.8%
Weight    127.66 to 170.91 447.3       30.9%
========= ================ =========== ===========

Global routing ended without overflow (3,321 gcell edges short of tracks
after the first routes, none after two extra passes), and the worst setup
slack at SS on the global routes was +2.3 ps at 833 ps. Legal placement
read -27.7 ps on placement estimates, at four ends of the requantizer's
product and the result queue's count. Every class was above the study's
bar of -42 ps.

The picture and the cells by unit showed three faults of the floorplan.

* The sequencer filled the stream band. Of the 211 um2 of cells in the 4
  um rows beside the index table, 122 um2 (737 cells) were the
  sequencer's, which reads the table from its east side. The result port
  registers, which the plan puts beside their pins, sat 35 to 58 um east
  of them, at x 34 to 76 um.
* After legal placement, with repair, spare and port buffers, the stream
  band beside the table held 68.2% of its rows.
* The spare modules of 4.6 um did not fit the 4 um rows, so no module
  could reach the points of the stream band, and the spare stage stopped
  at 40 modules with a point 27.1 um away.

3 Fixes and trials
==================

The fixes were tried at placement and, where they touched the tree, in
full builds. The table lists each trial in order.

=============================================== ============================================================
Trial                                           Outcome
=============================================== ============================================================
Region over the whole stream band for the 66    Sequencer out of the band (13.4%), the port registers in it
registers behind the ``res_*`` outputs          but gathered at its north end, up to 45 um from their pins,
                                                and legal placement pushed the port buffers and the spare
                                                modules out of the region, 33 to 38 um from their pins
Placement blockage at 25% over the band,        Global placement kept the band at 19.1%, but the port
without the region                              registers left for x = 62 um, and legal placement's check
                                                failed on the end caps under the blockage
Placer density 0.55 in place of 0.60            The MAC band stayed at 63.4% at global placement, since its
                                                own logic fills it, and legal placement read +21.0 ps
                                                against -29.9 ps, within the variation between placements
Region over the rows beside the result pins,    Kept. The port registers sit beside their pins, and the
port registers fixed in their pins' rows,       band holds 34.0% at global placement
port buffers and spare modules joining the
region
Port buffers fixed once legal                   Kept. The improvement pass had pulled result port buffers
                                                up to 36 um towards the inverters that drive them
Spare modules of 3.6 um, four rows              Kept. They fit the stream band between its end caps
=============================================== ============================================================

Legal placement in the layout tool keeps every cell that belongs to no
group out of a region, where OpenROAD's inclusive region would let it in.
The floorplan's SRAM aprons already relied on this, and the new region
and the tree stage now do too.

4 Tree stage
============

The first full builds stopped in the tree stage's apron check. Two causes
were found in turn.

* The SRAM lag step added buffers until each bank was at least 30 ps
  after the mean arrival. A buffer adds 15 to 20 ps, so three banks ended
  44 to 46 ps after the mean and their apron registers 31 ps ahead of
  them, over the bound of 30 ps. The step now keeps a buffer only where
  it brings the lag nearer the aim and leaves the apron within the bound.
* The tree's leaf buffers of the bank channel's aprons were legalized out
  of the channel, one 35 um from its 28 registers at x = 91 um, which
  then came 40 ps after the rest of their apron. Each tree buffer whose
  loads all belong to one region's group now joins that group at the
  centre of its loads, before legal placement (seven to ten buffers).

With both, the apron differences stay within 23.5 ps. The first routed
build then missed the stage spread: 68 ps at both grades, with the bank
address stage (``u_seq`` to feature bank 3's address) at 169.1 ps and the
tree stage at 237.1 ps at 833 ps. The lag step had kept 3 ps of the apron
bound, which left feature banks 1 and 3 with one lag buffer, 14 and 15 ps
after the mean. With the bound of the final check itself they took a
second (34 and 35 ps), and the spread fell to 49 ps (commit 12923e9).
Between the two builds every stage moved: bank address +5.0 ps, bank read
-35.0, products -61.3, tree -84.8 and accumulate -48.5 ps, as the whole
repair took another course (design review T1).

5 Final study
=============

``make placement-study`` on the release placement gave the figures below.
The band densities at global placement are those of the specification's
section 13.3 (34.0%, 40.4%, 37.6%, 62.4% and 31.6%), and the picture of
the placed layout and its density is ``doc/figures/study_density.png``,
written by ``make study-pictures`` on commit 12923e9.

.. image:: ../doc/figures/study_density.png
   :width: 600

The row fragments under 14 um are listed in the following table. Each
holds the two end caps of the tap stage and counts as a row.

=============================== =========== ========= ====== ===== ===========
Fragments                       x (um)      Fragments Taps   Cells Density
=============================== =========== ========= ====== ===== ===========
Stream band                     0 to 4.00   319       638    694   34.7%
Index strip                     24.73 to    272       544    406   12.5%
                                32.67
=============================== =========== ========= ====== ===== ===========

Global routing ended without overflow: 2,057 gcell edges were short of
tracks after the first routes and none after the extra passes, and the
layers are used from 10.1% (M5) to 25.8% (M4), 17.1% in all. The
congestion by region, from the routing map of the placed layout with the
bins over macros left out, is listed in the following table. The map is
``doc/figures/study_congestion.png``, blue at 0%, green at 50% and red at
100% of a bin's tracks.

========== ============== ====== ======== ======== ===================
Region     x (um)         Bins   Mean     Worst    Bins over 90%
========== ============== ====== ======== ======== ===================
West edge  0 to 10        2,553  38.6%    91.7%    2
Channel    51.44 to 71.44 6,965  34.4%    97.1%    8
Stream     0 to 4         1,057  41.4%    91.7%    2
Index      4 to 32.72     6,023  37.5%    88.9%    0
Feature    32.72 to 90.16 11,367 39.4%    97.1%    17
MAC        90.16 to       13,134 40.1%    88.6%    0
           127.66
Weight     127.66 to      5,577  39.0%    91.7%    2
           170.91
========== ============== ====== ======== ======== ===================

.. image:: ../doc/figures/study_congestion.png
   :width: 600

The worst setup slack of each class at SS on the global routes, with scan
flip-flops, clock gates, 5% OCV and the uncertainty, ideal clocks and
``scan_en`` held low, is listed in the following table for both grades.

=============== ========= ========== ========== ===============================================
Class           Endpoints 833 ps     1000 ps    Worst end
=============== ========= ========== ========== ===============================================
Index address   138       +132.4     +299.4     ``u_index_table.macro/ce_in``
Window          246       +112.6     +279.6     ``u_seq.entry_base[15]``
Bank address    831       +58.0      +225.0     ``u_feature_bank3.macro/addr_in[7]``
Bank read       512       +163.2     +330.2     ``u_gather.operand_b[118]``
Weight read     512       +163.1     +330.1     ``gen_column[2].u_column.weight_word[33]``
Products        1,424     +72.1      +239.1     ``gen_column[1].u_column.product_sum[38]``
Tree            320       +119.9     +286.9     ``gen_column[1].u_column.tree_sum[3]``
Accumulate      256       +97.6      +264.6     ``gen_column[3].u_column.acc_sum[23]``
Requantizer     1,528     +51.2      +218.2     ``u_requant.product_sum[43]``
Interpolator    1,529     +20.8      +187.8     ``u_unpool.product_carry[60]``
Result          2,384     +50.6      +134.1     ``u_result.read_copy[5]``
Load            1,910     +38.0      +205.0     ``u_load.head_beats[9]``
Sequencer       334       +81.4      +248.4     ``u_seq.credit_count[4]``
Registers, AHB  489       +120.9     +287.9     ``u_regs.layer_ok``
=============== ========= ========== ========== ===============================================

The worst end at 833 ps is in the interpolator (+20.8 ps), the same
multiplier paths that bind after routing. The centre of the 5,903
``core_clk`` sinks lies at (83.07, 60.89) um, 3.9 um north of the clock
pin at mid-height.

6 What failed or went unchecked
===============================

* The first floorplan failed on the stream band (section 2) and the first
  full builds on the tree stage's apron check (section 4). Both are fixed.
* The first placement's floorplan and its pictures were not committed; its
  figures come from that build's logs.
* The congestion map comes from OpenROAD's global route of the placed DEF,
  the overflow and the timing from the layout tool's own, because the
  layout tool writes no picture or heat map and OpenROAD cannot read its
  database. The two routes are not the same run.
* The stage spread moved 84.8 ps in one stage between two builds that
  differ only in one lag buffer, so T1 stays listed.

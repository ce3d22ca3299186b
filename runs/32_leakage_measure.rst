.. ===========================================================================
.. 32_leakage_measure.rst: stage table and SLVT classes of release 3.1
.. ===========================================================================

==================================================================
Run 32: Stage Table and SLVT Cells of Release 3.1's ``vdec``
==================================================================

This run measured release 3.1's ``vdec`` before any change to its flow,
for the leakage recovery of release 3.2. The flow of commit 482e935 adds
the stage table to the logs of the tree, route and ECO stages, a reading
of the tree stage's database to the stage-spread check, and the SLVT
report (``make slvt-report``), and keeps release 3.1's settings. Built
from release 3.1's netlist at 833 ps with four threads, its ``vdec``
layout is byte for byte release 3.1's: the final database, DEF, netlist
and both SPEF files equal those of the working build of release 3.1 (runs
30 and 31). A second build of the same flow with the block-wide repair
aim at release 3.0's 670 ps of path, all else equal, shows what the aim
lifts. Every slack is setup at SS at 833 ps, in ps.

1 Stage table at three points
=============================

Each row gives the worst setup slack of each register stage between the
banks and the accumulators (Triglyph-VDEC Design Specification, section
12.3). The tree stage's table is read after its setup and hold repair with
propagated clocks on placement estimates, the route stage's after its
repairs on global routes, and the routed table by the stage-spread check
on the final slow-corner SPEF.

========================= ======= ======= ======== ======= ======= ======
Flow and point            Bank    Bank    Products Tree    Accu-   Spread
                          address read                     mulate
========================= ======= ======= ======== ======= ======= ======
Before the tree's repairs 83.7    102.0   55.0     73.0    119.8   64.8
590 ps, after the tree    183.7   247.8   153.0    109.8   197.6   138.0
590 ps, global routes     222.2   282.0   225.4    245.6   245.9   59.8
590 ps, routed            223.2   278.0   228.1    234.3   245.4   54.8
670 ps, after the tree    135.4   192.6   126.3    97.1    140.8   95.5
670 ps, global routes     188.9   212.2   155.8    171.8   187.3   56.4
670 ps, routed            198.0   211.0   155.7    171.7   196.8   55.4
========================= ======= ======= ======== ======= ======= ======

The tree stage's repair on placement estimates leaves every stage well
under the margin (243 ps at 590 ps of path, 163 ps at 670 ps), and the
route stage's repair on global routes brings them up: the stage table
read at the tree stage does not foretell the routed one. The bank read
stage is not fixed by the SRAM: with the 670 ps aim its gather logic is
repaired less and the stage keeps 211.0 ps, against 278.0 ps at 590 ps.
Both aims end at a spread of 55 ps; at 670 ps the products stage is the
lowest, 55.4 ps under the bank read stage.

2 Release 3.1's 55 ps
=====================

The stage-spread check reads the lowest stage of release 3.1 at the bank
address stage, 223.2 ps (``u_seq.pair_index[2]`` to bank 2's address pin),
so the spread is 278.0 - 223.2 = 54.8 ps, reported as 55 ps. Run 29's last
row named the products stage (228.1 ps) as the lowest and gave 49.9 ps;
that row was wrong and is corrected in run 29.

3 SLVT cells of release 3.1
===========================

``make slvt-report`` swaps each SLVT cell of the routed layout to its LVT
twin in one timing session on the slow-corner SPEF, reads the worst setup
slack through its pins, and swaps it back. The cell's stage is the stage
of the worst path through it, by the path's start and end registers or
macros. Its target is the highest stage's slack less the 55 ps spread aim
inside the stages (278.0 - 55 = 223.0 ps) and 0 ps outside them. A cell
is needed when its slack at LVT would fall below that target. The unit is
the cell's own; cells that repair added at the top level take the unit of
their worst path's end.

=============== ======= ====== ======== ===== ====== ======= ===== ======= =====
Unit            Bank    Bank   Products Tree  Accu-  Outside Clock Untimed Total
                address read                  mulate         tree
=============== ======= ====== ======== ===== ====== ======= ===== ======= =====
column          0       0      2,361    675   437    143     0     0       3,616
unpool          0       0      0        0     0      2,576   0     0       2,576
requant         0       0      0        0     0      1,778   0     0       1,778
gather          0       688    225      0     0      22      0     0       935
load            0       0      0        0     0      748     0     0       748
result          0       0      0        0     0      592     0     0       592
seq             12      0      0        0     0      577     0     0       589
clock tree      0       0      0        0     0      0       315   0       315
top level       0       0      0        0     0      164     0     36      200
regs            0       0      0        0     0      186     0     0       186
feature banks   179     0      0        0     0      4       0     0       183
other units     8       0      0        0     0      130     0     0       138
All             199     688    2,586    675   437    6,917   315   36      11,853
=============== ======= ====== ======== ===== ====== ======= ===== ======= =====

The other units are the weight buffers, the AHB-Lite slave, the index
table and the reset synchronizers. The untimed cells are tie cells and
spare cells on no timed path.

=============== ====== ======
Stage           Needed Free
=============== ====== ======
Bank address    32     167
Bank read       0      688
Products        8      2,578
Tree            9      666
Accumulate      0      437
Outside         0      6,917
=============== ====== ======

The 6,917 SLVT cells outside the stages (58%) would each keep positive
slack at LVT; the unpooling, requantization, load and result units hold
most of them. Inside the stages 49 cells are needed. A swap one cell at a
time does not show what many swaps together would cost, so the free count
is an upper bound of what a recovery can take.

4 The same at 670 ps
====================

The build at 670 ps holds 6,878 SLVT cells (18.3% of 37,608), of which
4,321 lie outside the stages and 2,207 inside; the stage target is
211.0 - 55 = 156.0 ps, and 6 cells (products) are needed. The share by
flow stage shows where it is decided:

================ ======= ========== ============= ======
Aim              Placed  After tree Global routes Routed
================ ======= ========== ============= ======
590 ps (3.1)     5.0%    13.4%      31.3%         31.2%
670 ps           5.0%    8.0%       18.3%         18.3%
================ ======= ========== ============= ======

The 5.0% after placement comes from synthesis. The route stage's repair on
global routes adds 10 to 18 points at either aim; the ECO stage adds none.
The 670 ps build has a cell area of 5,532.7 um2 (release 3.1: 5,645.7) and
reads 35.676 mW on the workload at 1.0 GHz (release 3.1: 36.77 mW).

5 What follows
==============

* The block-wide aim goes back to 670 ps, and the stages take a margin of
  their own on their end registers, since their routed spread at 670 ps
  alone is 55 ps with the products stage lowest.
* The SLVT cells that the route stage's repair leaves on paths above their
  margin are the ones to recover, so recovery follows that repair.
* A build's stage table at the tree stage is not the basis for judging a
  change; the route stage's table after its repairs and the routed table
  are.

6 What was not run
==================

The 670 ps build was not signed off. The power figure of the 670 ps build
comes from the sign-off command's power check alone (``signoff run
signoff/vdec.toml --only power``).

.. ===========================================================================
.. 34_release_3_2.rst: sign-off of release 3.2 in the working build
.. ===========================================================================

===================================================
Run 34: Release 3.2 Signed Off in the Working Build
===================================================

This run signed off the code of release 3.2 in the working build, in three
steps, each on the flow of the commit that it names; the fresh-clone
rebuild of the release commit is run 35.

1. ``make signoff`` of commit ffe8988 (attempt 9 of run 33, record renewed
   in 3a6b313), stopped after ``vdec``'s own checks: the view checks
   failed at both grades.
2. ``make signoff`` of commit 47b9a31 (the fix of 067c759 and its record):
   SIGNOFF PASS in all four configurations and every own check. Reading
   the fix afterwards showed that its hold repair held every cell of
   ``vdec``, not only the cells at the ports (section 1).
3. Commit 6a641fe (the fault mended in 61df669, the record renewed from
   its trial build): ``make BLOCK=vdec block-signoff`` in a separate
   checkout with its own build folder, on the trial build from which the
   record was renewed. ``vdec_small``'s flow is the same in steps 2 and 3,
   and its results are those of step 2.

1 Faults on the way
===================

The first build of the new flow failed the view check at both grades:

::

    FAIL    slack_match: scan_out[3] setup model 415.5, routed 402.2, off by +15.8 ps
    FAIL    views: 1 of the view checks failed at a core_clk period of 1000 ps

With the HB cells free, hold repair had sized the buffers of five scan
outputs and three scan inputs, which are left without dont_touch for the
shift paths' hold, down to HB1xp67 and HB2xp67, and the slow edge at the
pin (130.5 ps at ``scan_out[3]``) put the Liberty model off the routed
slack. Commit 067c759 held the cells at the ports during hold repair while
the HB cells are free. It gathered them over every block terminal, the
supply pins among them, so every cell of the block was held and hold
repair could only insert cells; step 2 passed all the same (cell area
5,408.6 um2, stage spread 16 ps, SLVT 5.4%, 35.40 / 42.25 mW). Commit
61df669 gathers the cells of signal and clock ports alone. No port cell is
an HB cell in either build, and the view checks pass at both grades.

2 Sign-off
==========

Step 3 (``vdec``) and step 2 (``vdec_small``) give:

::

    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check is not applicable in step 3's separate checkout, which
has no locked limits beside it; it passed in step 2 in all four
configurations, on the same limits files, and ``signoff lock`` passes in
the working checkout. Step 2 gave SIGNOFF PASS with 30 checks in ``vdec``
and ``vdec_1200`` too, on the flow that held every cell in hold repair.

3 ``vdec`` against releases 3.0 and 3.1
=======================================

Release 3.0's figures are runs 26's and 30's; its stage table is read from
release 2.0's layout, which ``make compare-base`` builds and which equals
release 3.0's but for four macro names. Release 3.1's are run 31's, release
3.2's those of step 3. Stage slacks are setup at SS at 833 ps in the order
bank address, bank read, products, tree, accumulate.

=============================== ==================== ==================== ====================
Figure                          Release 3.0          Release 3.1          Release 3.2
=============================== ==================== ==================== ====================
SLVT share                      11.9%                31.2%                4.8%
Cell area                       5,417.4 um2          5,645.7 um2          5,417.4 um2
Power, 1.0 / 1.2 GHz            35.60 / 42.49 mW     36.77 / 43.87 mW     35.39 / 42.24 mW
Leakage at TT, SRAM views too   n/a                  1.109 mW             0.961 mW
Setup at SS, 1.0 / 1.2 GHz      +110.2 / +26.7 ps    +236.5 / +69.5 ps    +230.3 / +63.3 ps
Hold at FF                      +8.0 ps              +7.5 ps              +9.4 ps
Stage spread                    49 ps                55 ps                11 ps
Stage slacks                    174.1 201.7 168.6    223.2 278.0 228.1    180.4 187.6 181.3
                                152.3 167.8          234.3 245.4          184.1 191.3
Register fanout                 24                   18                   18
Port-register skew              16.0 ps              13.9 ps              13.5 ps
Worst stream group, 1.2 GHz     ``res_ready``        ``ld_valid`` +78.9   ``ld_valid`` +51.1
                                -53.7 ps (run 28)    ps
IR drop, 1.0 / 1.2 GHz          0.76 / 0.88%         0.76 / 0.87%         0.75 / 0.86%
Spare reach                     19.7 um              18.5 um              18.5 um
Clock-pin slew at TT            n/a                  38.8 ps              41.1 ps
Placed cells (no taps or fill)  n/a                  38,047               37,105
Hold cells (um2)                n/a                  351.6                224.8
=============================== ==================== ==================== ====================

Release 3.0's setup at 1.2 GHz was signed off with the stream delays of
416.5 ps and 374.85 ps; at 500 ps and 450 ps its layout missed by 56.8 ps
at ``res_ready`` (run 28). Every aim of the release is met: SLVT share
4.8% (aim 15%), power 35.39 and 42.24 mW (35.6 and 42.5 mW), cell area
5,417.4 um2 (5,420 um2), stage spread 11 ps (55 ps). The cell area meets
its aim by 2.6 um2.

4 Stage tables of the release flow
==================================

========================================== ===== ===== ===== ===== ===== ======
Point                                      Addr. Read  Prod. Tree  Accu. Spread
========================================== ===== ===== ===== ===== ===== ======
After the tree, before repair              83.7  102.0 55.0  73.0  119.8 64.8
After the tree stage's setup and hold      219.8 199.9 173.5 173.7 217.1 46.3
repair
Global routes, before repair               228.1 207.0 177.8 185.0 217.7 50.3
Global routes, after setup and hold        191.5 192.1 192.7 193.1 193.4 1.9
repair and recovery
Routed, before the ECO's hold repair       180.5 187.7 181.3 184.1 191.3 10.8
Routed, after it                           180.4 187.6 181.3 184.1 191.3 10.9
========================================== ===== ===== ===== ===== ===== ======

The lowest stage after routing is the bank address stage, at
``u_seq.pair_index[2]`` into bank 3's clock gate enable (180.4 ps); it lost
11.1 ps from global routes to the routed wires. On global routes the area
recovery made 1,391 of 2,357 cells smaller (34.1 um2 less) and the
threshold recovery swapped 3,600 of 4,351 SLVT cells to LVT, in 17 s and
33 s. The hold cells of the three hold repairs take 224.8 um2 (3,341
cells).

5 SLVT cells
============

``make slvt-report`` on the routed layout, reported in ``make signoff``:

::

    slvt_summary: 1775 SLVT cells, 0 needed and 1374 free at LVT, 315 on the clock tree, 86 untimed

Of the 1,775 SLVT cells, 1,169 lie outside the stages, most on the load
unit's port paths (380) and in the unpooling unit (185), on paths under the
163 ps margin, where the recovery does not act; 315 are clock tree buffers
and 86 are untimed (tie and spare cells). Inside the stages 205 remain,
none needed against the stage target of 187.6 - 55 = 132.6 ps.

6 Stream port groups
====================

Each group's worst slack on the sign-off parasitics, setup at SS and hold
at FF, with release 3.1's (run 30) before the arrow:

============== ======================== ======================== ====================
Group          Setup at SS, 1.2 GHz     Setup at SS, 1.0 GHz     Hold at FF
============== ======================== ======================== ====================
``res_ready``  +110.2 -> +69.8 ps       +277.2 -> +236.8 ps      +7.8 -> +16.8 ps
``ld_valid``   +78.9 -> +51.1 ps        +245.9 -> +218.1 ps      +14.9 -> +28.6 ps
``ld_data``    +107.7 -> +86.7 ps       +274.7 -> +253.7 ps      +7.5 -> +17.5 ps
``res_valid``  +189.1 -> +208.1 ps      +356.1 -> +375.1 ps      +33.9 -> +29.5 ps
``res_data``   +100.8 -> +139.2 ps      +267.8 -> +306.2 ps      +47.0 -> +36.1 ps
``ld_ready``   +153.1 -> +197.4 ps      +320.1 -> +364.4 ps      +45.7 -> +33.0 ps
============== ======================== ======================== ====================

Every group keeps more than the +20 ps aim at 1.2 GHz. The input groups
read 20 to 28 ps less setup slack than in release 3.1; their paths lie
under both releases' repair margins, and the cause of the difference was
not traced. The port registers' clock arrivals against the mean register
arrival at SS are -0.45 to -0.10 ps (inputs) and -5.18 to +0.16 ps
(outputs) at the worst ends.

7 ``vdec_small`` and the LEF
============================

``vdec_small``'s synthesized netlist, placed database, final database,
DEF, netlist, both SPEF files and GDS, and its hand-off LEF, GDS, netlist
and both Liberty views in step 2 are byte for byte those of run 31
(release 3.1), so its figures are release 3.1's. ``vdec``'s LEF,
synthesized netlist and placed database are byte for byte release 3.1's
too (``lef_equal`` against the recorded sum, and a file comparison with
run 31's build).

8 Own checks
============

Every own check of both blocks passed in steps 2 and 3, among them the
view checks at both grades, the stream port report, ``bench_equal`` and
``lef_equal``. Step 3's lines for ``vdec``:

::

    PASS    fanout: worst register drives 18 loads, 0 of 6000 over 24
    PASS    stage_spread: 11 ps against 60 ps after routing, core_clk at 1000 ps
    PASS    stage_spread_1200: 11 ps against 60 ps after routing, core_clk at 833 ps
    PASS    vt_share: SLVT 4.8% of 37105 cells against 35%
    PASS    spare_cells: 54 spare modules, 54 whole, 1404 spare cells, largest Manhattan distance from a row point to a whol
    PASS    views: 0 of the view checks failed at a core_clk period of 1000 ps
    PASS    views_1200: 0 of the view checks failed at a core_clk period of 833 ps
    PASS    bench_equal: vdec, 12 runs, every log (less the simulator's report lines) and SRAM count file equal to the refer
    PASS    lef_equal: vdec.lef byte for byte the reference (c895fe2cd606fba31726f83bf0bdf53127855bcda9433051fe569d7aac91f5a

9 What failed or went unchecked
===============================

* The view checks of the first build, and the hold repair of the second
  that held every cell (section 1).
* The SLVT report classes cells one swap at a time; the cells that it
  calls free are not free together.
* The recovery acts on global-route estimates; the routed stages read up
  to 11 ps under the global-route ones.
* The mutant run keeps release 3.1's survivor (mutant 13, 29 of 30).

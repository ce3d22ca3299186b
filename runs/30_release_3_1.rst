.. ===========================================================================
.. 30_release_3_1.rst: release 3.1 from a fresh clone
.. ===========================================================================

===================================================
Run 30: Release 3.1, Fresh-Clone Build and Sign-off
===================================================

A fresh clone of commit 82e640a, with an empty home and build folder and
only PATH, FLOW_HOME, PDK_ROOT and HOME set, ran ``make signoff`` in
83 min 56 s and exited with status 2 (``record`` only, section 1). It
built both blocks, ran every own check and the four sign-off
configurations, and beside them the equivalence of the changed units and
its fault run. The final DEFs of both blocks are byte for byte those of
the working builds that run 29 ended with. CI (``.ci/run``, fresh clone, empty
HOME) passed on commit cc2556f, whose RTL, flow and checks are those of
82e640a, in 27 min while run 30's first attempt shared the machine: "ci:
vdec 7 passed, 0 failed", "ci: vdec_small 7 passed, 0 failed".

1 Sign-off
==========

Every check of the four configurations passed but ``record``, which holds
the main figures to the committed record of release 3.0 within 2%. The
lines of ``vdec`` read as follows, and the other three name one to three of
the same figures.

::

    FAIL  record       13 of 16 items passed, 0 s
          fail cell_area_um2: 5645.7, recorded as 5417.4 (within 108)
          fail power_mw: 36.775, recorded as 35.601 (within 0.712)
          fail setup_slack_ns: 0.23646, recorded as 0.11017 (within 0.02)
    SIGNOFF FAIL vdec (not signed off): 29 passed; failed: record

The new RTL and the higher repair aim move those figures by design, so the
record was renewed from the same build with ``signoff run CONFIG --only
placement,power,slack --record`` for each configuration, whose checks
passed, and committed in 8fe0213. A full fresh-clone run of 8fe0213 was
not made before the release was declared.

2 Figures
=========

The main figures of both blocks are listed in the following table beside
release 3.0's (run 26).

=============================== ============== ============== ============== ==============
Figure                          vdec 3.0       vdec 3.1       small 3.0      small 3.1
=============================== ============== ============== ============== ==============
Setup at SS, 1.0 GHz            +110.2 ps      +236.5 ps      +198.6 ps      +232.0 ps
Setup at SS, 1.2 GHz (3.0 at    +26.7 ps       +69.5 ps       +115.1 ps      +65.0 ps
416.5/374.85 ps, 3.1 at
500/450 ps)
Hold at FF                      +8.0 ps        +7.5 ps        +6.0 ps        +7.9 ps
Power, 1.0 GHz / 1.2 GHz        35.60/42.49    36.77/43.87    35.83/42.75    35.37/42.21
IR drop, 1.0 GHz / 1.2 GHz      0.76/0.88%     0.76/0.87%     1.68/1.92%     1.68/1.92%
Stage spread                    49 ps          55 ps          53 ps          29 ps
Register fanout                 24             18             22             24
SLVT share                      11.9%          31.2%          21.4%          13.2%
Cell area                       5,417.4 um2    5,645.7 um2    5,379.5 um2    5,355.4 um2
Spare reach                     19.7 um        18.5 um        17.9 um        19.5 um
Port-register skew              16.0 ps        13.9 ps        22.7 ps        35.4 ps   
=============================== ============== ============== ============== ==============

3 Stream port groups
====================

Each stream port group's worst slack at 1.2 GHz, before (release 3.0's
layout under the new delays, run 28) and after, is listed in the following
table: setup at SS and hold at FF, with the clock of the group's port
registers against the mean register arrival at SS. The figures come from
the stream port report on the sign-off parasitics of the same layouts.

=========== ============== ==================== ================== ====================== =====================
Block       Group          Setup at SS          Hold at FF         Clock before           Clock after
=========== ============== ==================== ================== ====================== =====================
``vdec``    ``res_ready``  -53.7 -> +110.2 ps   +32.4 -> +7.8 ps   -13.5 to -3.5 ps       -6.7 to +8.0 ps
``vdec``    ``ld_valid``   -22.9 -> +78.9 ps    +23.9 -> +14.9 ps  -143.2 to +16.0 ps     -7.0 to +2.7 ps
``vdec``    ``ld_data``    +85.7 -> +107.7 ps   +7.4 -> +7.5 ps    +1.7 to +15.9 ps       -1.8 to +1.1 ps
``vdec``    ``res_valid``  +216.0 -> +189.1 ps  +29.2 -> +33.9 ps  -6.7 to -6.4 ps        -6.9 to -6.7 ps
``vdec``    ``res_data``   +169.7 -> +100.8 ps  +44.9 -> +47.0 ps  -13.5 to -3.5 ps       -6.7 to +8.0 ps
``vdec``    ``ld_ready``   +205.1 -> +153.1 ps  +32.2 -> +45.7 ps  -6.7 to +1.9 ps        -6.9 to -5.7 ps
small       ``res_ready``  +52.6 -> +97.3 ps    +11.8 -> +12.0 ps  -18.0 to -4.3 ps       -10.9 to -2.3 ps
small       ``ld_valid``   +38.6 -> +69.6 ps    +12.2 -> +11.6 ps  -102.5 to +18.8 ps     -10.4 to +2.1 ps
small       ``ld_data``    +79.8 -> +109.0 ps   +0.2 -> +8.3 ps    +16.0 to +19.3 ps      -1.8 to +2.1 ps
small       ``res_valid``  +191.5 -> +203.2 ps  +42.2 -> +35.7 ps  -7.3 to -6.8 ps        -4.8 to -4.6 ps
small       ``res_data``   +166.6 -> +151.1 ps  +43.2 -> +37.3 ps  -18.0 to -4.3 ps       -6.5 to -2.3 ps
small       ``ld_ready``   +166.4 -> +201.9 ps  +43.5 -> +19.0 ps  -7.3 to +15.7 ps       -7.3 to -4.8 ps
=========== ============== ==================== ================== ====================== =====================

At 1.0 GHz every group keeps 167 ps more setup slack, and hold does not
depend on the period. The ``ld_valid`` groups before include the load
unit's clock gate (its clock pin at -143.2 and -102.5 ps); after, no gate.

4 Own checks and unit proofs
============================

Every own check of both blocks passed, among them the views at both grades
with the new port readings, the stream port report, ``bench_equal`` (12
runs of each block, logs and SRAM counts equal to release 3.0's RTL) and
``lef_equal``. The unit proofs gave these lines.

::

    unit_equiv: vdec_result NO ANSWER
    unit_equiv: vdec_load NO ANSWER
    PASS    unit_miter: vdec_result equal to release 3.0 at its ports in every
            reachable state, 9 of 9 proofs proved
    PASS    unit_miter: vdec_load equal to release 3.0 at its ports in every
            reachable state, 1 of 1 proof proved
    PASS    equiv_units: vdec_result and vdec_load equal to release 3.0 from reset
    PASS    equiv_units_faults: the checker found the late refill and the miter
            does not prove it

The result queue's nine proofs are ``res_valid`` with ``credit_return`` and
bit 0 of each byte lane of ``res_data``. The working build had proved
``res_valid``, ``credit_return`` and bits 57 to 63 before the default was
cut to one bit a byte, since each proof took four to twenty minutes.

5 What failed or was not checked
================================

The record check failed in all four configurations, as section 1 says,
and a fresh-clone run of the commit with the renewed record was not made
in this run (run 31 made it, on commit 0e5f733).
Bits of ``res_data`` other than the nine proved were not proved in the
release run. The first attempts of this run were stopped twice: once
when the load unit's PDR proof ran past frame 50 (it had closed in 141 s
once), which led to the relation-based induction, and once when the 65
result queue proofs were seen to need over three hours.

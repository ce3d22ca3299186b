.. ===========================================================================
.. 38_release_3_3.rst: fresh-clone rebuild of release 3.3
.. ===========================================================================

=============================================
Run 38: Fresh-Clone Rebuild of Release 3.3
=============================================

This run rebuilt commit 143ec7c, release 3.3, in a fresh clone with an empty
home and build folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``HOME`` set. ``make signoff`` ran for 75 min 3 s (4,503 s) and exited 0,
and no file of the clone changed. CI ran in a second fresh clone beside it.

1 Verdicts
==========

The sign-off command gave these verdicts:

::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS    equiv_units: vdec_result and vdec_load equal to release 3.0 from reset
    PASS    equiv_units_faults: the checker found the late refill and the miter does not prove it

Every own check passed, 18 lines for each block, the new ``bench_faults``
among them:

::

    PASS    bench_faults: vdec, the bench passes on the RTL and fails on each fault
    PASS    bench_faults: vdec_small, the bench passes on the RTL and fails on each fault
    PASS    bench_equal: vdec, 12 runs, every log (less the simulator's report lines) and SRAM count file equal to the reference
    PASS    sram_gates: every SRAM clock edge in an access cycle, and a gate held open is seen

The fault run of each configuration passed 3 of 3: ``sram_gate_open``,
``weight_gate_open`` (caught by ``test=workload``, "SRAM clock check:
...u_weight_buffer1.macro clock edge with ce_in 0") and
``sat_read_own_increment`` (caught by ``test=shapes``). The record check
passed 16 of 16 in each configuration.

2 Mutants, coverage and bench time
==================================

The figures of the four configurations are listed in the following table,
against run 36.

=================== ============== ============== ================== ================== ========
Configuration       Mutants, all   Mutants,       Lines (%)          Branches (%)       Bench
                    (run 36)       control                                              time (s)
=================== ============== ============== ================== ================== ========
``vdec``            30 of 30 (29)  20 of 20 (20)  99.83 (99.83)      99.469 (99.469)    7.0
``vdec_1200``       30 of 30 (29)  20 of 20 (20)  99.83 (99.83)      99.469 (99.469)    7.6
``vdec_small``      30 of 30 (30)  20 of 20 (20)  99.83 (99.83)      99.735 (99.735)    8.4
``vdec_small_1200`` 30 of 30 (30)  20 of 20 (20)  99.83 (99.83)      99.204 (99.204)    7.5
=================== ============== ============== ================== ================== ========

Mutant 13 of ``vdec`` was caught in ``test=unpool`` at 1.0 GHz and in
``test=both_resets`` at 1.2 GHz. The bench time is the sign-off command's
``rtl_simulation_s`` of all twelve runs, against 40 s (run 36: 7.7, 7.7,
6.3 and 6.1 s). The gate-level runs passed 24 of 24 in each
configuration.

3 New tests
===========

The read timing test and the SRAM clock check gave the same lines as in
run 37 in all four configurations: 86 reads compared exactly at 1.0 GHz
and 67 at 1.2 GHz, the aimed read taken at the last increment in each,
every macro attached in every run ("4 of 4", "1 of 1", "2 of 2"), and 19
edges at weight buffer 1 in ``test=both_resets`` as the least count.

4 Build products
================

Both blocks' synthesized netlists, the placed and final databases of every
layout stage, the final DEF, netlist, SPEF files, GDS and scan chain list,
and the hand-off GDS, LEF, netlist, both Liberty views, both SPEF files
and the eight SDC files are byte for byte those of run 36's release
build, 58 files in all (``cmp`` of each pair). ``lef_equal`` passed in
both blocks.

5 CI
====

``.ci/run`` in a fresh clone of 143ec7c, with an empty home, beside the
release run, passed in 693 s (11 min 33 s):

::

    ci: 105 GB free for the build folder
    ci: vdec 7 passed, 0 failed
    ci: vdec_small 7 passed, 0 failed

6 What was not checked
======================

The items of run 37, section 6, stand, except the last: this run gave the
1.2 GHz configurations' coverage, mutants, gate-level runs and fault run.

.. ===========================================================================
.. 31_release_3_1_rebuild.rst: fresh-clone rebuild of release 3.1
.. ===========================================================================

==========================================
Run 31: Fresh-Clone Rebuild of Release 3.1
==========================================

Commit 0e5f733 was cloned into an empty folder beside the locked limits,
and ``make signoff`` ran with an empty home and build folder and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``HOME`` set. 0e5f733 holds the
code and sign-off record of 8fe0213 and changes only documents after it.
The run built both blocks from the RTL to their views, ran every own check
of each, signed off all four configurations and, beside the blocks, ran
the equivalence of the two changed units and its fault run. It took
70 min 35 s, exited 0 and changed no file of the clone.

1 Sign-off
==========

The verdicts read as follows.

::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each configuration passed the lock, the goals, the fault run and the
record, now 16 of 16 items against the record renewed in 8fe0213 (run 30
failed on that check alone). The figures of the four reports are run 30's
to the last digit: setup at SS +236.5 / +69.5 ps (``vdec``, 1.0 / 1.2 GHz)
and +232.0 / +65.0 ps (``vdec_small``), hold at FF +7.5 and +7.9 ps, power
36.77 / 43.87 mW and 35.37 / 42.21 mW, cell area 5,645.7 and 5,355.4 um2.

2 Builds
========

The final DEF, the GDS, the LEF, both Liberty views and the netlist of
both blocks are byte for byte those of the working builds, which run 30
had also reproduced. Every own check of both blocks passed (17 lines
each), among them ``views`` and ``views_1200``, ``bench_equal`` (12 runs of each
block), ``lef_equal`` against release 3.0's recorded sha256, fanout (18
and 24 loads), stage spread (55 and 29 ps) and the spare report (18.5 and
19.5 um).

3 Unit proofs
=============

The equivalence checker and the miters gave the following lines.

::

    unit_equiv: vdec_result NO ANSWER (468 s)
    unit_equiv: vdec_load NO ANSWER (534 s)
    PASS    unit_miter: vdec_result equal to release 3.0 at its ports in every
            reachable state, 9 of 9 proofs proved (808 s)
    PASS    unit_miter: vdec_load equal to release 3.0 at its ports in every
            reachable state, 1 of 1 proof proved (29 s)
    unit_equiv: vdec_result DIFFERS from release 3.0 (42 s)   [late refill]
    FAIL    unit_miter: vdec_result ... not proved in proofs 64 (4 s)  [late refill]
    PASS    equiv_units: vdec_result and vdec_load equal to release 3.0 from reset
    PASS    equiv_units_faults: the checker found the late refill and the miter
            does not prove it

``make signoff`` proves ``res_valid`` with ``credit_return`` and bit 0 of
each byte lane of ``res_data``. The other bits were proved outside it,
with ``MITER_CHECKS`` naming them and sources byte for byte those of this
run (the two units, both harnesses, the miter and its script):

* in the working build of run 30, every bit was started; 58 proofs passed
  (``res_valid`` with ``credit_return``, bits 0 to 49 and 57 to 63, 4.5
  to 20 min each) before that run was stopped with bits 50 to 56 open,
* beside this run, bits 50 to 56 passed, three at a time, in 21 min (6 to
  12 min each).

So every bit of ``res_data`` has been proved once against release 3.0,
by SymbiYosys 0.68 with Z3 4.13.3, within the harness contract of the
specification, section 21. The release run itself proves nine of the 65.

4 CI
====

CI (``.ci/run`` in a fresh clone of 0e5f733 with an empty home, ``make
ci`` over both blocks) ran alone on the machine after this run and passed
in 12 min 16 s: "ci: vdec 7 passed, 0 failed" and "ci: vdec_small 7
passed, 0 failed". That is within the aim of 20 min; run 30's 27 min was
measured while a release run shared the machine.

.. ===========================================================================
.. 35_release_3_2_rebuild.rst: fresh-clone rebuild of release 3.2 and CI
.. ===========================================================================

===========================================================
Run 35: Fresh-Clone Rebuild of Release 3.2, and CI
===========================================================

This run cloned commit b25608b (release 3.2) into an empty folder, with an
empty build folder and an empty home, and ran ``make signoff`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``HOME`` set. CI ran
``.ci/run`` in a second fresh clone of the same commit, with an empty home
and the same variables, beside it.

1 Sign-off
==========

``make signoff`` ran for 71 min 50 s (4,310 s) and exited 0:

::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of both blocks passed (17 lines for each block),
and so did the unit proofs:

::

    PASS    equiv_units: vdec_result and vdec_load equal to release 3.0 from reset
    PASS    equiv_units_faults: the checker found the late refill and the miter does not prove it

2 Equal to the working builds
=============================

``vdec``'s final database, DEF, netlist, both SPEF files and GDS, and its
hand-off LEF, GDS, netlist and both Liberty views, are byte for byte those
of run 34's step 3, from which the record was renewed. ``vdec_small``'s
synthesized netlist, placed and final databases, DEF, netlist, both SPEF
files and GDS, and its hand-off LEF, GDS, netlist and both Liberty views
are byte for byte those of run 31 (release 3.1). No file of the clone
changed.

3 CI
====

``.ci/run`` passed in 861 s (14 min 21 s) while the release run shared the
machine:

::

    ci: vdec 7 passed, 0 failed
    ci: vdec_small 7 passed, 0 failed

A first CI run in a fresh clone with ``FLOW_HOME`` and ``PDK_ROOT`` left
out of the environment failed at synthesis (``can't read
"::env(FLOW_HOME)"``); CI reads the kit's place from the machine, as the
README states, and the run was repeated with both set.

4 Checks of new scripts on bad input
====================================

* ``make slvt-report SLVT_LAYOUT=/nonexistent.odb`` fails (make exits 2)
  with "FAIL slvt_report: no such file: /nonexistent.odb"; the report
  also fails on ``SLICE=5/4``.

5 What was not run
==================

The unit proofs of ``res_data`` cover bit 0 of each byte lane in ``make
signoff``, as in release 3.1; the other bits were not proved again.

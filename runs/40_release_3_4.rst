.. ===========================================================================
.. 40_release_3_4.rst: fresh-clone rebuild of release 3.4
.. ===========================================================================

=============================================
Run 40: Fresh-Clone Rebuild of Release 3.4
=============================================

This run rebuilt commit e7c570f, release 3.4, in a fresh clone with an empty
home and build folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``HOME`` set. ``make signoff`` ran for 117 min 2 s (7,022 s) and exited 0, and no file of the clone changed. CI
ran in a second fresh clone beside it.

1 Verdicts
==========

The sign-off command gave these verdicts:

::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS    equiv_units: vdec_result and vdec_load equal to release 3.0, with its later fixes, from reset
    PASS    equiv_units_faults: the checker found the late refill and the miter does not prove it

Every own check passed, 18 lines for each block (``Sign-off passed``).
The fault run of each configuration passed 4 of 4, ``weight_header_wait``
among them, and the record check passed 16 of 16 against the record of
run 39.

2 Build products
================

Both blocks' synthesized netlists, the databases of every layout stage,
the final DEF, netlist, SPEF files, GDS and scan chain list, and the
hand-off GDS, LEF, netlist, both Liberty views, both SPEF files and the
eight SDC files are byte for byte those of run 39's working build, 60
files in all (``cmp`` of each pair).

3 CI
====

``.ci/run`` in a fresh clone of e7c570f, with an empty home, beside the
release run, passed in 17 min 39 s:

::

    ci: 105 GB free for the build folder
    ci: vdec 7 passed, 0 failed
    ci: vdec_small 7 passed, 0 failed

4 What was not checked
======================

The items of run 39, section 5, stand: ``vdec``'s ``res_ready`` group
keeps +19.1 ps at 1.2 GHz against the aim of +20 ps, and the equivalence
checker gives no answer on ``vdec_load``, where the miter stands in.

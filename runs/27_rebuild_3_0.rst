.. ===========================================================================
.. 27_rebuild_3_0.rst: fresh-clone rebuild of release 3.0
.. ===========================================================================

==========================================
Run 27: Fresh-Clone Rebuild of Release 3.0
==========================================

Commit 9ca8c57 was cloned into an empty folder beside the locked limits,
the lock was copied in, and ``make signoff`` ran with an empty home and
build folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``HOME``
set. It built both blocks from the RTL to their views, ran every own check
of each, signed off all four configurations and ran ``make compare-base``,
in 57 min 42 s. It exited 0 and changed no file of the clone.

The verdicts read as follows.

::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each configuration passed the lock, the goals, the fault run and the
record of its 16 figures against ``runs/signoff.csv``. The final DEF, the
GDS, the LEF, both Liberty views, the netlist and the constraints of both
blocks are byte for byte those of run 26's build, and ``make
compare-base`` gave run 26's comparison: every file of ``vdec`` equal to
release 2.0's but for the names of the four bank macros, and the GDS equal
in cells, shapes and placements.

CI (``.ci/run`` in a fresh clone with an empty home, ``make ci`` over both
blocks) passed on the same commit in 13 min 8 s, while this run shared the
machine: "ci: vdec 7 passed, 0 failed" and "ci: vdec_small 7 passed, 0
failed".

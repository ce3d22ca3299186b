.. ===========================================================================
.. 14_release.rst: fresh-clone rebuild of release 1.3
.. ===========================================================================

==============================================
Run 14: Release 1.3 from a Fresh Clone
==============================================

Release 1.3 is commit 9fd3a6d. It was cloned into a new folder beside the
locked limits, with an empty home folder and an empty build folder, and
``make signoff`` rebuilt everything from synthesis to the views and ran the
project's own checks and both sign-off configurations. The run took 23 min
48 s at 4 threads.

The results are listed in the following table.

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
Own checks                      All passed: fanout, stage spread at both grades, SLVT
                                share, utilization, latency, SRAM gates, scan shift, reset
                                run, views at both grades, outline and its faults
``signoff/vdec.toml``           SIGNOFF PASS, 30 passed, lock and record (16 of 16
                                figures) included
``signoff/vdec_1200.toml``      SIGNOFF OPEN, 27 passed, lock and record (15 of 15)
                                included; power, IR drop and the power goal open, as
                                listed in ``signoff/pending``
``make signoff``                Failed, as it must while a configuration is not SIGNOFF
                                PASS
Views against run 13            Final DEF and GDS, LEF, netlist, both Liberty models,
                                SS SPEF and the functional constraints of both grades
                                byte for byte the same
=============================== ===========================================================

The last lines of the two sign-off reports were:

.. code-block:: text

   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN vdec_1200 (not signed off): 27 passed; open: power, ir, goals; not applicable:
   frozen, antenna, rebuilt, levels

CI (``.ci/run``, with an empty home folder) passed on the same commit in
5 min 7 s: "ci: 7 passed, 0 failed", the early sign-off of both grades on
the placed layout included.

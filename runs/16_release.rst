.. ===========================================================================
.. 16_release.rst: fresh-clone rebuild of release 1.4
.. ===========================================================================

==============================================
Run 16: Release 1.4 from a Fresh Clone
==============================================

Release 1.4 is commit 19d3476. It was cloned into a new folder beside the
locked limits, with an empty home folder and an empty build folder, and
``make signoff`` rebuilt everything from synthesis to the views and ran the
project's own checks and both sign-off configurations. The clone had no
changed file afterwards. The run took 28 min 51 s, the first 6 minutes
beside a CI run, at 4 threads and exited 0.

The results are listed in the following table.

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
Own checks                      All passed: fanout, stage spread at both grades, SLVT
                                share, utilization, latency, SRAM gates, scan shift, reset
                                run, views at both grades, outline and its faults
``signoff/vdec.toml``           SIGNOFF PASS, 30 passed, lock and record (16 of 16
                                items) included
``signoff/vdec_1200.toml``      SIGNOFF PASS, 30 passed, lock and record (16 of 16
                                items) included, power, IR drop and the power goal among
                                them
``make signoff``                Exit 0, "Sign-off passed"
Clock tree report               Written at SS (both periods), TT and FF, the same figures
                                as run 15
Views against run 13            Final DEF and GDS, netlist, LEF, both Liberty models, both
                                SPEF files and the constraints of both modes and grades
                                byte for byte the same
=============================== ===========================================================

The views are therefore those of release 1.3, and no stage of the layout
needed a change for release 1.4.

The last lines of the two sign-off reports were:

.. code-block:: text

   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run``, with an empty home folder) passed on the same commit in
5 min 55 s: "ci: 7 passed, 0 failed".

``make bench PERIOD_NS=0.833`` was not part of this run. It fails
``test=fab_reset +seed=10`` as recorded in run 15 (design review M2).

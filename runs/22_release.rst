.. ===========================================================================
.. 22_release.rst: fresh-clone rebuild of releases 1.6 and 1.7
.. ===========================================================================

==================================================
Run 22: Releases 1.6 and 1.7 from a Fresh Clone
==================================================

Release 1.7 is commit b6d0a64. It was cloned into a new folder beside the
locked limits, with an empty home folder and an empty build folder, and
``make signoff`` ran with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``HOME`` set. It rebuilt release 1.6 from synthesis to the views, ran its
own checks and both of its configurations, then applied the ECO, ran the
ECO's own checks and both ECO configurations, and exited 0 ("ECO sign-off
passed", "Sign-off passed") after 44 min 46 s at 4 threads. The clone had
no changed file afterwards.

The results are listed in the following table.

================================== ========================================================
Check                              Result
================================== ========================================================
Own checks of release 1.6          All passed, as in run 20
``signoff/vdec.toml``              SIGNOFF PASS, 30 passed, lock, goals, faults and record
``signoff/vdec_1200.toml``         SIGNOFF PASS, 30 passed, the same
Own checks of release 1.7          All passed: fanout, stage spread at both grades, SLVT
                                   share, the spare report on the binding list and its
                                   fault runs, the floorplan and scan check and its fault
                                   runs, latency, SRAM gates, scan shift, reset run, views
                                   at both grades, outline, GDS layers and its fault run
``signoff/vdec_eco.toml``          SIGNOFF PASS, 31 passed, lock, frozen, goals (cells
                                   added, removed, resized and moved at 0 among them),
                                   faults and record
``signoff/vdec_eco_1200.toml``     SIGNOFF PASS, 31 passed, the same
Views of release 1.6               GDS, LEF, netlist, both Liberty models, both SPEF files
                                   and the four SDC files byte for byte those of runs 19
                                   and 20
Views of release 1.7               The same files byte for byte those of run 21; the LEF
                                   and the SDC files byte for byte release 1.6's
================================== ========================================================

The sign-off reports end with these lines.

.. code-block:: text

   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... wire_length_um=2.7786e+05 power_mw=35.47 period_ns=1 setup_slack_ns=0.12771 hold_slack_ns=0.008408 ...
   SIGNOFF PASS vdec_eco: 31 passed; not applicable: antenna, rebuilt, levels
   figures: ... wire_length_um=2.7786e+05 power_mw=42.332 period_ns=0.833 setup_slack_ns=0.044214 hold_slack_ns=0.008408 ...
   SIGNOFF PASS vdec_eco_1200: 31 passed; not applicable: antenna, rebuilt, levels

CI (``.ci/run``, with an empty home folder, in a fresh clone) passed on the
same commit in 6 min 46 s, alone on the machine: "ci: 8 passed, 0 failed".
It adds the lock, design, bench and mutant checks of both ECO
configurations on the patched copy, which run side by side.

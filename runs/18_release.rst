.. ===========================================================================
.. 18_release.rst: fresh-clone rebuild of releases 1.4 and 1.5
.. ===========================================================================

==================================================
Run 18: Releases 1.4 and 1.5 from a Fresh Clone
==================================================

Release 1.5 is commit fa7f137. It was cloned into a new folder beside the
locked limits, with an empty home folder and an empty build folder, and
``make signoff`` rebuilt the release 1.4 database from synthesis to the
views, ran the project's own checks and both release 1.4 configurations,
then built the saturation count ECO on that database, its views, the same
own checks on it and both ECO configurations. The clone had no changed
file afterwards. The run took 40 min 30 s at 4 threads, beside a CI run for
its first 10 minutes, and exited 0 ("ECO sign-off passed", "Sign-off
passed").

The results are listed in the following table.

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
Own checks, release 1.4         All passed: fanout, stage spread at both grades, SLVT
                                share, utilization, latency, SRAM gates, scan shift, reset
                                run, views at both grades, outline and its faults
``signoff/vdec.toml``           SIGNOFF PASS, 30 passed, lock and record (16 of 16)
``signoff/vdec_1200.toml``      SIGNOFF PASS, 30 passed, lock and record (16 of 16)
Own checks, release 1.5         All passed on the ECO'd database and the patched copy:
                                fanout, stage spread at both grades, SLVT share, latency,
                                SRAM gates, scan shift, reset run, views at both grades,
                                outline, and the clock leaf fault run
``signoff/vdec_eco.toml``       SIGNOFF PASS, 30 passed, lock, frozen, goals and record
                                (16 of 16)
``signoff/vdec_eco_1200.toml``  SIGNOFF PASS, 30 passed, lock, frozen, goals and record
                                (16 of 16)
Clock tree reports              Written at SS (both periods), TT and FF for both databases.
                                The ECO'd tree keeps its 230 SLVT buffers and 13 delay
                                buffers (5.70 uW of leakage at TT)
Release 1.4 views               Byte for byte those of runs 13 and 16
Release 1.5 views               Byte for byte those of run 17. The LEF is byte for byte that
                                of release 1.4
=============================== ===========================================================

The last lines of the four sign-off reports were:

.. code-block:: text

   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdec_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``, with an empty home folder) passed on the same commit in
9 min 31 s, beside this run: "ci: 8 passed, 0 failed", the lock, design,
bench and mutants checks of both ECO configurations included.

``make bench PERIOD_NS=0.833`` on the release 1.4 testbench was not part of
this run. It fails ``test=fab_reset +seed=10`` as recorded in run 15
(design review M2), and the release 1.5 copy's bench passes it at 0.833 ns
in the sign-off command's bench of ``signoff/vdec_eco_1200.toml``.

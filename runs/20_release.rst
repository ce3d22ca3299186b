.. ===========================================================================
.. 20_release.rst: fresh-clone rebuild of release 1.6
.. ===========================================================================

=========================================
Run 20: Release 1.6 from a Fresh Clone
=========================================

Release 1.6 is commit 4674204. It was cloned into a new folder beside the
locked limits, with an empty home folder and an empty build folder, and
``make signoff`` ran with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``HOME`` set. It rebuilt the block from synthesis to the views, ran the
project's own checks and both configurations, and exited 0 ("Sign-off
passed") after 20 min 2 s at 4 threads, beside a CI run for its first
5 minutes. The clone had no changed file afterwards.

The results are listed in the following table.

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
Own checks                      All passed: fanout, stage spread at both grades, SLVT
                                share, utilization, the spare report and its fault run,
                                latency, SRAM gates, scan shift, reset run, views at both
                                grades, outline and its faults
``signoff/vdec.toml``           SIGNOFF PASS, 30 passed, lock, goals (hold at least
                                +6 ps among them), faults and record (16 of 16)
``signoff/vdec_1200.toml``      SIGNOFF PASS, 30 passed, the same
Hold on two extractions         -1.51 to +1.56 ps at 200 hold-critical ends, worst sign-off
                                hold 8.42 ps, as in run 19
Views                           GDS, LEF, netlist, both Liberty models, both SPEF files and
                                the four SDC files byte for byte those of run 19
LEF                             Byte for byte that of release 1.5
Spare module table              Byte for byte ``doc/spare_table.rst``
=============================== ===========================================================

The sign-off reports end with these lines.

.. code-block:: text

   figures: bench_vertex_cycles=288 synth_cells=29289 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5338.9 wire_length_um=2.7773e+05 power_mw=35.47 period_ns=1 setup_slack_ns=0.12776 hold_slack_ns=0.008408 timed_endpoints=25192 exceptions=14 excepted_endpoints=608 max_delays_ns=11
   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_vertex_cycles=288 synth_cells=29289 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5338.9 wire_length_um=2.7773e+05 power_mw=42.332 period_ns=0.833 setup_slack_ns=0.044262 hold_slack_ns=0.008408 timed_endpoints=25192 exceptions=14 excepted_endpoints=608 max_delays_ns=10.833
   SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run``, with an empty home folder) passed on the same commit in
4 min 27 s, beside this run: "ci: 7 passed, 0 failed". It no longer holds
the ECO steps of release 1.5 and keeps every other step. Its floorplan
fault run now also takes a functional flip-flop off chain 0.

Release 1.5 was not rebuilt in this run. Its commit, fa7f137, holds the
patch, the ECO scripts and both ECO configurations, and run 18 rebuilt it
from a fresh clone.

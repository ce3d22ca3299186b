.. ===========================================================================
.. 11_release.rst: fresh-clone rebuild of release 1.2
.. ===========================================================================

=====================================
Run 11: Release 1.2 Rebuild
=====================================

Release 1.2 is commit 0525666. For this run, ``make signoff`` was run once in
a fresh clone of that commit, with an empty home folder, an empty build
folder and only the tool paths in the environment, as a new user would run
it. The clone stood beside the locked limits, so the lock check ran too. The
build went from synthesis to GDS and the views at 4 threads and took
14 min 50 s in all, while the CI run of the same commit ran beside it.

1 Result
========

The verdict and the project's own checks are excerpted below from the log.

::

    PASS    fanout: worst register drives 20 loads, 0 of 5768 over 24
    PASS    stage_spread: 37 ps against 60 ps after routing
    PASS    vt_share: SLVT 12.7% of 33971 cells against 35%
    PASS    utilization: cells and macros fill 53.7% of the core (54.2% with taps) at floorplan, target 56%
    PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
    PASS    sram_gates: every SRAM clock edge in an access cycle, and a gate held open is seen
    PASS    scan_shift: 9 chains of 5758 flip-flops shift from scan_in to scan_out in build/pnr/final.v
    PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 300 samples after both resets
    PASS    views: 0 of the view checks failed
    PASS    outline: GDS 0 shapes, DEF 0 objects outside 183.060 x 122.040 um
    PASS    outline_faults: the check failed once more on both faulty copies
    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 13 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_vertex_cycles=288 synth_cells=27996 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5182.5 wire_length_um=2.721e+05 power_mw=35.48 period_ns=1 setup_slack_ns=0.11546 hold_slack_ns=0.001254 timed_endpoints=25104 exceptions=14 excepted_endpoints=544 max_delays_ns=11
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared all 16 recorded figures with those of run 10 and
found them equal. The final DEF, the GDS, the LEF, the netlist, both Liberty
models and the SS SPEF of this run are byte for byte those of run 10.
``signoff/pending`` stayed empty, and the clone had no changed file
afterwards. The CI run of the same commit (``.ci/run`` with an empty home)
ended with ``ci: 7 passed, 0 failed`` in 4 min 20 s.

2 Not checked
=============

The run used the installed tool versions of ``tools/README.rst`` on the same
machine as run 10, so it shows that the release rebuilds from its files, not
that it rebuilds elsewhere. Release 1.1 was not rebuilt in this session; its
commit is unchanged.

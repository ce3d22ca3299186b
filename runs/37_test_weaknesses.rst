.. ===========================================================================
.. 37_test_weaknesses.rst: the SRAM clock check and the read timing test
.. ===========================================================================

===========================================================================
Run 37: The SRAM Clock Check at the Macro Pins and the Read Timing Test
===========================================================================

This run closed the two test weaknesses that the README had listed since
release 1.6: the surviving mutant of weight buffer 1's clock gate in
``vdec`` and the ``SAT_COUNT`` read that includes its own cycle's
increment (Triglyph-VDEC Design Specification, section 23). Only the
testbench, its faults and their make target changed (commits 57a8cc6 and
143ec7c). The RTL, constraints, flow and layouts are release 3.2's, and
every check of this run read the release 3.2 build of run 36.

1 SRAM clock check
==================

The project's SRAM gate check binds to the SRAM wrappers. A first version
of the new check bound the same way to the macro models, and the sign-off
command's design check refused it:

::

    fail bench/inside: 4 places where the bench reaches inside the design:
        tb/vdec_sram_clock_check.sv:83 bind fakeram_256x64, ...

The check now lives in the macro models of the bench, which every
simulation of the sign-off command uses, and reports each rising clock
edge to the package ``vdec_sram_clock_pkg``. The bench arms it from the
third ``core_clk`` edge after each release of ``core_rst_n`` and while it
drives ``scan_en`` low. The reset X check of ``tools/`` compiles the
models too, and stopped on the missing package until it took it (commit
143ec7c).

The edges checked at each macro, in the sign-off command's bench runs of
this run (``signoff run CONFIG --only design,bench``), are listed in the
following table for ``vdec`` at 1.0 GHz. The columns are feature banks 0
to 3, the index table and weight buffers 0 and 1.

======================== ====== ====== ====== ====== ====== ====== ======
Run                      Bank 0 Bank 1 Bank 2 Bank 3 Index  Weight Weight
                                                            0      1
======================== ====== ====== ====== ====== ====== ====== ======
test=workload            14784  13632  11296  12768  832    14128  14128
test=random,seed=1       17016  17615  17263  16945  2464   21600  22306
test=random,seed=2       16715  16763  16136  17468  3294   20373  21518
test=tile,seed=3         16368  16816  16704  18000  1280   22284  22284
test=unpool,seed=4       2093   2083   2084   2077   1020   92     92
test=shapes,seed=5       11533  12153  11089  10850  18202  19428  18484
test=chain,seed=6        9342   8524   8950   9632   1072   12142  12142
test=regs,seed=7         1458   1809   1509   1740   536    2235   1695
test=errors,seed=8       10427  9795   9875   9979   3552   13651  12934
test=core_reset,seed=9   8125   7569   7529   8346   1121   10539  8630
test=fab_reset,seed=10   5018   5123   4770   5199   1744   6657   6649
test=both_resets,seed=11 81     77     76     84     64     33     19
======================== ====== ====== ====== ====== ====== ====== ======

The least count of each configuration is listed in the following table,
with the run that gives it. Every run of every configuration attached all
seven macros ("4 of 4 fakeram_256x64 macros attached", or
``fakeram7_128x64`` in ``vdec_small``, "1 of 1", "2 of 2").

=================== ============ ===========================
Configuration       Least count  Run and macro
=================== ============ ===========================
``vdec``            19           both_resets, weight 1
``vdec_1200``       19           both_resets, weight 1
``vdec_small``      19           both_resets, weight 1
``vdec_small_1200`` 19           both_resets, weight 1
=================== ============ ===========================

Two bad inputs were tried once by hand. A copy of the models in which
``fakeram7_128x64`` lacked the check, run as ``vdec_small``'s workload,
failed:

::

    SRAM clock check: 0 of 4 fakeram7_128x64 macros attached
    ERROR SRAM clock check: 0 fakeram7_128x64 macros attached, the block holds 4
    ERROR SRAM clock check: 3 macros attached, the block holds 7
    BENCH FAIL 1 errors

A copy of the bench that never armed the check failed ``test=unpool`` with
"ERROR SRAM clock check: no edge checked at" each of the seven macros.

2 Read timing
=============

The rule of the Triglyph-VDEC Interface Specification, section 4.5, was
taken from the RTL (the two-flop synchronizer of the request, the request
pulse in the cycle after it, the read data register at the next edge) and
from a probe of the RTL bench, not committed, that printed each increment
of the counter and each beat's transfer edge. With ``res_ready`` random the
transfer came 2 to 6 edges after the beat was formed, and with it high
always 2.

The guard comes from the routed layouts with the sign-off parasitics, read
in one timing session for each corner (``report_checks`` and the pins'
arrivals, 1.0 GHz constraints). The arrivals at the request's first
synchronizer stage are listed in the following table, in ps from the
launching ``fab_clk`` edge at the port.

============== ====== ============== ============== ============== ===== ==========================
Block          Corner fab_clk at     Data at D      core_clk at    Setup Undecided core edges
                      the toggle     (min to max)   CLK
============== ====== ============== ============== ============== ===== ==========================
``vdec``       SS     47.6 to 57.7   124.4 to 151.2 199.4 to 233.0 11.1  124 to 37 before
``vdec``       FF     30.5 to 36.0   70.2 to 83.8   131.3 to 151.6 4.1   97 to 43 before
``vdec_small`` SS     50.2 to 60.4   129.9 to 159.1 166.3 to 196.9 11.1  82 before to 4 after
``vdec_small`` FF     31.8 to 37.5   73.3 to 87.7   106.7 to 124.6 4.1   67 to 15 before
============== ====== ============== ============== ============== ===== ==========================

The last column allows a hold time of up to 15 ps, which was not read
from the Liberty model. G = 150 ps keeps every guarded core edge at least
26 ps outside these windows. The same layouts serve both grades.

The test (``test=shapes``) passed in all four configurations of the sign-off
command's bench. Its summary lines are listed in the following table. The
parity is that of the taking edge counted from the start's.

=================== ===== =============== =============== ============ ================
Configuration       Reads No increment    Increment       Last         Vertices met
                          (even, odd)     (even, odd)     increment    (even, odd)
=================== ===== =============== =============== ============ ================
``vdec``            86    75, 0           10, 0           1, 0         11, 6
``vdec_1200``       67    30, 25          2, 9            1, 0         8, 7
``vdec_small``      86    74, 0           11, 0           1, 0         4, 8
``vdec_small_1200`` 67    27, 28          5, 6            1, 0         3, 12
=================== ===== =============== =============== ============ ================

At 1.0 GHz every read is taken an even number of edges after the start,
because ``fab_clk`` is exactly two core periods and the start is taken
from a ``fab_clk`` edge as well. In every configuration the first layout
ended on channel 0, 443 edges after the start, and no start edge within 64
guarded ones could reach it ("no start edge reaches a read 443 edges
later"): at 1.0 GHz the distance is odd, and at 1.2 GHz the guard leaves
it out. The second layout ended one edge later, at 444, and its aimed read
was taken there. An earlier version of the test, which aimed from a fixed
start edge, missed at 1.2 GHz in eight passes, because repeated passes
started from the same phase of the two clocks.

The sign-off runs of this section and of sections 1 and 4 ran on the
working tree before its last change, which merged the two edge-time
functions of the bench into one. The project's runner gave the same
summary lines of ``test=shapes`` before and after that change at both
periods, and run 38 runs the committed bench.

The sign-off command's gate-level runs of ``vdec`` and ``vdec_small`` at
1.0 GHz (``--only coverage,mutants,gatesim``) passed every run on the
synthesized and the final netlist, from three random starts and from all
ones ("24 of 24 items passed"), ``test=shapes`` with its read timing test
among them. The 1.2 GHz configurations' gate-level runs were left to the
release run (run 38).

3 Faults
========

``make check-bench-faults`` builds the bench as the sign-off command does,
from the design file's RTL, macro models and bench files alone, so that no
check bound to a wrapper takes part. It runs every run on the RTL, then
every run on a copy with weight buffer 1's gate held open
(``tests/faults/weight_gate_open.patch``, its test enable tied high as
mutant 13 has it) and ``test=shapes`` on a copy whose ``SAT_COUNT`` read
adds its own cycle's increment
(``tests/faults/sat_read_own_increment.patch``), at both periods. For
``vdec``:

::

    design at 1.0 ns: 0 of 12 runs fail
    design at 0.833 ns: 0 of 12 runs fail
    weight_gate_open at 1.0 ns: 12 of 12 runs fail, 12 with "SRAM clock check"
      ... SRAM clock check: vdec_tb.dut.u_weight_buffer1.macro clock edge with ce_in 0 at 18.500 ns
    weight_gate_open at 0.833 ns: 12 of 12 runs fail, 12 with "SRAM clock check"
    sat_read_own_increment at 1.0 ns: 1 of 1 runs fail, 1 with "SAT_COUNT read taken at core edge"
      ... SAT_COUNT read taken at core edge 102194 (start taken at 102068): reads 12, expected 11, 1 increments at that edge
    sat_read_own_increment at 0.833 ns: 1 of 1 runs fail, 1 with "SAT_COUNT read taken at core edge"
    PASS    bench_faults: vdec, the bench passes on the RTL and fails on each fault

The same two patches are faults of the sign-off configurations of both
blocks with ``fails = "bench"``. The sign-off command's fault run of
``vdec`` (``--only faults``) passed 3 of 3 in 218 s:

::

    weight_gate_open: caught by bench:run/test=workload: ... SRAM clock check: vdec_tb.dut.u_weight_buffer1.macro clock edge with ce_in 0 at 18.500 ns
    sat_read_own_increment: caught by bench:run/test=shapes,seed=5: ... reads 12, expected 11, 1 increments at that edge

4 Mutants, coverage and bench time
==================================

The sign-off command's mutant run with the default draw now catches every
mutant of ``vdec``. Mutant 13, weight buffer 1's test enable stuck at 1,
is caught in ``test=both_resets``. The figures are listed in the following
table, before (run 36) and after (this run, at 1.0 GHz).

=============== ========================= ========================= ======================
Block           Mutants, all modules      Mutants, control logic    Lines / branches
=============== ========================= ========================= ======================
``vdec``        29 of 30 -> 30 of 30      20 of 20 -> 20 of 20      99.83 / 99.47% (equal)
``vdec_small``  30 of 30 -> 30 of 30      20 of 20 -> 20 of 20      99.83 / 99.73% (equal)
=============== ========================= ========================= ======================

The bench's twelve runs together took the following simulation times in
the sign-off command's bench check (``rtl_simulation_s``), against 40 s.

=================== ============= =============
Configuration       Run 36 (s)    This run (s)
=================== ============= =============
``vdec``            7.7           8.6
``vdec_1200``       7.7           8.6
``vdec_small``      6.3           7.4
``vdec_small_1200`` 6.1           7.9
=================== ============= =============

5 Other checks
==============

``make compare-bench`` (``vdec``) passed: every run's log, with the new
lines, and SRAM counts are equal on this RTL and on release 3.0's, so the
read timing test reads release 3.0's result path the same. The SRAM gate
check (``check_sram_gates.sh`` in the simulator), the latency check of
both blocks and the reset X check of both blocks passed. The lock was
copied in first and ``signoff lock`` passed (0 of 4 files changed).

6 What was not checked
======================

* The read timing test uses conflict-free windows, so the vertex time with
  bank conflicts in the increment rule is taken from the design
  specification and not exercised by it.
* At 1.0 GHz every read is taken at one parity of the core cycle from the
  start, by construction; the odd vertex time puts the increments of
  alternate vertices on that parity.
* The guard's windows allow a hold time of up to 15 ps that was not read
  from the Liberty model.
* The 1.2 GHz configurations' coverage, mutants, gate-level runs and fault
  run were left to the release run.

.. ===========================================================================
.. 15_measure.rst: workload measure in cycles, 1.2 GHz grade signed off
.. ===========================================================================

==================================================
Run 15: Workload Measure and the 1.2 GHz Sign-off
==================================================

The 1.2 GHz grade of release 1.3 passed every check except power, IR drop
and the power goal, which could not run: the testbench's workload run,
which gives the activity, failed its own throughput bound at 833 ps. This
run changed that measure, and only that, and signed off the release 1.3
database again at both grades. No RTL, constraint or flow setting changed,
and the layout stages were not redone.

1 Cause
=======

The workload run took each pass as elapsed time divided by the period,
from the end of the start command's AHB data phase to the last result
beat, and compared the difference of its 64- and 32-vertex passes, divided
by 32, with 288 as real numbers. Its clock generator rounded each of its
four delays to the 1 ps precision of the bench, so at 0.833 ns ``core_clk``
ran at 834 ps while the run divided by 833 ps, and it read 288.39 cycles
per vertex. At periods where the clock was exact, the quotient of two real
times failed the exact comparison with 288.

A first fix counted ``core_clk`` edges from the end of the start command's
data phase. Probed at every second picosecond from 0.700 to 1.200 ns, the
difference of the passes ranged from 9,213 to 9,219 cycles and failed the
bound at 49 of 251 periods, because the start is written to a core register
through the synchronizers in both directions, and the end of the data phase
moves by up to one ``fab_clk`` cycle against ``core_clk``.

2 Fix
=====

The run now counts ``core_clk`` edges from each pass's first result beat to
its last, in integers, and compares the difference of the passes with
288 x 32 = 9,216 cycles (commit dcf2c1c). The latency to the first beat is
the same in both passes, so the difference still holds only the 32 extra
vertices. The clock generator takes the period in whole picoseconds and
gives the last phase the rest, so every cycle lasts exactly the asked
period. The figure keeps its name, ``vertex_cycles``, and its message. The
commit message lists the purpose of every changed line.

The counts of the unchanged design and of a copy with one bubble per
vertex are listed in the following table. The bubble copy holds the
sequencer's issue for one cycle after every eighth window, one per output
vertex, and was not committed.

=============== ========= ================== ================== =========== ========
Design          Period    32-vertex pass     64-vertex pass     Figure      Run
=============== ========= ================== ================== =========== ========
RTL             1 ns      9,263 cycles       18,479 cycles      288         pass
RTL             0.833 ns  9,263 cycles       18,479 cycles      288         pass
RTL             0.8333 ns 9,263 cycles       18,479 cycles      288         pass
One bubble      1 ns      9,287 cycles       18,535 cycles      289         fail
One bubble      0.833 ns  9,287 cycles       18,535 cycles      289         fail
One bubble      0.8333 ns 9,287 cycles       18,535 cycles      289         fail
=============== ========= ================== ================== =========== ========

The failing runs ended with, at 1 ns:

.. code-block:: text

   FIGURE vertex_cycles 289
   ERROR t=29108.171 ns core cycle 29108 fab cycle 14554: vertex_cycles 289 exceeds 288
   BENCH FAIL 1 errors

A copy with one bubble every sixteenth window read ``vertex_cycles 288.50``
and failed the same way. The RTL gave the same two counts at every period
from 0.700 to 1.200 ns in 1 ps steps and at 286 phases of ``fab_clk`` at
0.833 ns.

3 Bench, coverage and mutants
=============================

``make bench`` passed all twelve runs at 1 ns. At ``PERIOD_NS=0.833`` it
passed eleven and failed ``test=fab_reset +seed=10``:

.. code-block:: text

   ERROR t=1378.171 ns core cycle 1654 fab cycle 689: first read after fabric reset accepted at edge 14, expected by edge 7

The testbench's own STATUS poll runs beside the reset in that test. A poll
started one ``fab_clk`` cycle before the reset ended (edge 670, reset ended
at 671) and was accepted at edge 678, the seventh after the reset, as the
interface specification allows. The judged read waited for it and was
accepted at edge 14. The same run fails at 22 of 51 periods from 0.70 to
1.20 ns in 10 ps steps with the new testbench, and failed at 23 of them
with that of release 1.3, where 0.833 ns happened to pass because the clock
ran at 834 ps. The fault lies in the testbench, which release 1.4 may change
only in its throughput measure, so the run stays a listed miss (design
review M2).

The sign-off command's bench, coverage and mutant checks on the new
testbench gave the figures of release 1.3: lines 99.823% (1,127 of 1,129),
branches 99.167% (357 of 360), mutants 96.667% (29 of 30) and control
mutants 100% (20 of 20), with the same survivor (weight buffer 1's gate SE
stuck at 1). ``make check-sram-gates`` passed in the simulator.

4 Sign-off
==========

``make signoff`` ran on the release 1.3 database with ``--record`` after
``signoff/pending`` was emptied, at 4 threads, and exited 0. The last lines
of the two sign-off reports were:

.. code-block:: text

   SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS vdec_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a recording run. Every own check
passed at both grades. The 1.0 GHz figures of the record are those of run
13 to the last digit. The power and IR lines of the 1.2 GHz report were:

.. code-block:: text

   power total pass 42.44 mW on the run test=workload +period_ns=0.833, mode func, corner TT
   ir drop/VDD pass 0.54357 % (at most 3), 3.8 mV at u_feature_bank1.macro (49.08, 82.272)
   ir drop/VSS pass 0.58029 % (at most 3), 4.06 mV at clkbuf_leaf_0_core_clk (96.768, 67.77)
   goals power_mw pass 42.444 (at most 48)

The figures before and after are listed in the following table.

=============================== ================== ================== ==================
Figure                          Run 13, 1.2 GHz    Run 15, 1.2 GHz    Run 15, 1.0 GHz
=============================== ================== ================== ==================
Workload run                    288.39, failed     288, passed        288, passed
Power at TT                     not measured       42.44 mW           35.58 mW
Estimate of run 13              42.5 mW            n/a                n/a
Static IR drop, worst rail      not measured       0.58% (VSS)        0.48% (VSS)
Power goal                      open               met (48.0)         met (40.0)
Verdict                         SIGNOFF OPEN       SIGNOFF PASS       SIGNOFF PASS
Setup, func, SS                 +80.5 ps           +80.5 ps           +164.0 ps
Hold, func, FF                  +4.0 ps            +4.0 ps            +4.0 ps
=============================== ================== ================== ==================

5 Clock tree report
===================

The new clock tree report of ``make signoff`` read the final database at
SS, TT and FF on the sign-off command's parasitics. Its lines for the load
stream's valid bit at 833 ps were:

.. code-block:: text

   # ld_valid at a period of 833 ps: end arrival required slack capture_clock setup (ps)
   u_load.load_gate.gate/ENA                 741.9    827.8     85.9     90.3     65.4
   u_load.ready_copy[13]$_SDFF_PP0_/D        796.1    985.8    189.7    215.4     32.6

Its lines for the tree at TT were:

.. code-block:: text

   # kind count leakage_uW percent_of_design percent_of_cells flavors
   tree_buffers     230      5.694    0.559    4.905  SL
   tree_total                5.705    0.560    4.915
   cells                   116.071   11.398  100.000
   design                 1018.371  100.000
   tree_as_rvt      230      0.057    0.006    0.049
   # clock sinks count early_min late_min late_mean late_max skew (ps)
   core_clk  registers   5670    151.8    159.4    170.6    194.9     35.5
   core_clk  srams          7    182.5    190.3    194.6    198.8      8.4

The gate's capture clock arrives 125.1 ps before that of the next end, and
its latch needs 32.8 ps more setup. Its slack in the layout session reads
5.4 ps above the sign-off command's +80.5 ps. The tree's leakage, insertion
delay and skew at each corner are in the design specification, section 9.4.

6 Not checked
=============

The fabric reset run at 0.833 ns fails as described above and was not
mended. The counts from the first beat leave out the start latency, which
the difference of the passes removed already, so a stall of the start
alone is not measured by this run. The power figures rest on the SRAMs'
configured power and typical views and are estimates, as before.

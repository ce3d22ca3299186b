.. ===========================================================================
.. 08_power.rst: SRAM clock gates and power recovery
.. ===========================================================================

=========================================
Run 08: SRAM Clock Gates and Power
=========================================

Release 1.0 took 48.8 mW on the workload run at TT. The SRAM views charge
their clock pins at every edge, 2.69 mW a macro and 18.8 mW for the seven,
while the workload run leaves each macro idle in 49 to 97% of its cycles,
and no SRAM clock was gated. This run adds a clock gate to each SRAM wrapper
and one to the entries of the result queue, the next consumer that the
workload shows spending while idle. Both are RTL changes after freeze, made
for the release 1.0 power report and the access counts below (commits
5826de5 and 7ef534a). The design was built from synthesis to GDS at 4
threads and signed off by ``make signoff SIGNOFF_ARGS=--record``.

1 Cause and fix
===============

Access counts. A counter bound into each SRAM wrapper counts the cycles in
which the macro is read, written or idle, and the clock edges that reach it
(``make sram-activity`` after ``make bench``). The workload run gives the
table below. The edge counts are those of the gated design, and each equals
the macro's reads plus writes.

================= ======== ======== ======== ========= ========
SRAM              Read     Written  Idle     Accessed  Edges
================= ======== ======== ======== ========= ========
Feature bank 0    14,656   128      14,307   50.8%     14,784
Feature bank 1    13,504   128      15,459   46.9%     13,632
Feature bank 2    11,168   128      17,795   38.8%     11,296
Feature bank 3    12,640   128      16,323   43.9%     12,768
Index table       768      64       28,259   2.9%      832
Weight buffer 0   13,832   296      14,963   48.6%     14,128
Weight buffer 1   13,832   296      14,963   48.6%     14,128
================= ======== ======== ======== ========= ========

SRAM clock gates. Each wrapper drives its macro's clock pin through a
``vdec_clock_gate`` enabled by the macro's chip enable and opened by
``scan_en``, and the chip enable stays on the macro. The floorplan fixes
each gate beside its macro's clock pin, the clock tree stage puts its apron
delay buffers at the gate's clock input and still checks every apron
register against the gated clock at the macro pin, and the stage-spread
check counts the gate enables among the ends of the bank address stage. A
bound check fails on a macro clock edge in a cycle without an access, or on
a missing one, and is seen to fail with a gate held open, both in
``make check-sram-gates`` and in the sign-off command's fault run.

Result queue. The fifteen 64-bit entries of the result beat array took
1.11 mW while a beat is written in 384 of the 29,091 cycles. They now hang
on a gate enabled by reset or a written beat.

2 Power
=======

The expected total, from the access counts and the release 1.0 report, was
48.8 - 11.3 - 1.1 = 36.4 mW (Triglyph-VDEC Design Specification, section
14). The sign-off command measured 35.5 mW. The parts of both runs are
listed in the following table, from the sign-off power report on the same
workload at TT. The SRAM rows hold the views' own power, and the 2 mW per
SRAM of the sign-off configuration is shown apart.

=============================================== ============ ============
Part (mW)                                       Release 1.0  Release 1.1
=============================================== ============ ============
SRAM views, seven macros                        19.9         8.6
  of which at the clock pins                    18.8         7.5
2 mW per SRAM added by the configuration        14.0         14.0
Clock tree                                      2.5          2.0
Registers                                       7.1          5.9
Combinational logic                             5.3          5.0
Total                                           48.8         35.5
Total without the configured 14.0 mW            34.8         21.5
=============================================== ============ ============

The measured figure lies 0.9 mW below the expected one, within the 1 mW
allowed. The clock buffers behind the SRAM gates and behind the result
queue's gate now switch only in enabled cycles (clock tree 0.46 mW lower),
and on the re-synthesized netlist the combinational logic and the gather
unit's registers take 0.31 mW and 0.22 mW less.

The power of each SRAM view and its clock activity are listed in the
following table. Every macro also carries the configured 2 mW.

================= ============ ============ ========== ==========
SRAM              View before  View after   Edges      Edges
                  (mW)         (mW)         before     after
================= ============ ============ ========== ==========
Feature bank 0    2.840        1.517        100%       50.8%
Feature bank 1    2.837        1.409        100%       46.9%
Feature bank 2    2.832        1.186        100%       38.8%
Feature bank 3    2.832        1.324        100%       43.9%
Index table       2.822        0.208        100%       2.9%
Weight buffer 0   2.902        1.511        100%       48.6%
Weight buffer 1   2.867        1.494        100%       48.6%
Total             19.93        8.65
================= ============ ============ ========== ==========

The clock-pin power of each macro equals 2.69 pJ times its edges, 7.55 mW
in all. The eight new gate cells take 0.4 to 1.3 uW each. The units that
moved most are listed below, from the per-instance report (mW, release 1.0
then 1.1).

::

    u_index_table (wrapper and macro)   2.830   0.216
    u_feature_bank0..3                 11.373   5.470
    u_weight_buffer0..1                 5.775   3.012
    clock tree buffers                  2.492   2.030
    u_result                            1.385   0.278
    u_gather                            1.618   1.415
    u_load                              0.950   0.949

3 Timing and layout
===================

The routed stage slacks at SS are listed in the following table, in ps.

=============================== ============ ============
Stage                           Run 06       Run 08
=============================== ============ ============
Bank address                    324.1        287.2
  SRAM gate enables alone       none         331.1
Bank read                       378.4        324.0
Products                        359.4        310.0
Tree                            333.5        317.6
Accumulate                      365.7        319.0
Spread                          54           37
=============================== ============ ============

The gate delay makes each macro's clock, and so the bank read stage, start
later, which took that stage from the fastest to the middle and brought the
spread to 37 ps, 23 ps inside the limit. The logic stages came out 15 to
50 ps lower than in run 06 on the new netlist, all above the 300 ps repair
margin. The gate enables kept more slack than the address pins, because the
gate's setup time is shorter than the macro's.

The worst slack of each mode and corner is listed in the following table.
No path failed, so every TNS was 0.

====== ====== ============ =========== ==================================================
Mode   Corner Setup (ps)   Hold (ps)   Worst hold path
====== ====== ============ =========== ==================================================
func   SS         96.6        15.3     ``u_gather.operand_b[91]`` to a requantizer SI
func   TT        210.6        11.9     ``u_requant.scale_copy[29]`` to a requantizer SI
func   FF        270.2         2.9     ``u_load.weight_data[212]`` to weight buffer 0
shift  SS      5,520.7        15.3     as in func
shift  TT      5,662.3        11.9     as in func
shift  FF      5,740.2         2.9     as in func
====== ====== ============ =========== ==================================================

The worst setup path (+96.6 ps, +140.0 in run 06) runs from ``ld_valid`` to
``u_load.ready_copy[1]``, inside its port budget. The worst hold path now
ends at a weight buffer's data pin behind the shared weight data register,
2.9 ps above zero (run 06: +5.1 ps at an AHB-Lite input).

Other figures of the two runs are listed in the following table.

=============================== ============ ============
Figure                          Run 06       Run 08
=============================== ============ ============
Synthesized cells               29,908       27,996
Placed cells                    35,120       34,152
Cell area (um2)                 5,273        5,198
Utilization at floorplan        54.1%        53.5%
SLVT share of cells             22.3%        18.2%
Worst register fanout           18           21
Static IR drop, worst rail      0.67%        0.53%
Clock-pin slew at TT            37.6 ps      37.2 ps
Wire length (um)                270,130      263,351
Mutants caught, all / control   96.7% / 100% 96.7% / 100%
=============================== ============ ============

4 Hold buffers and SRAM clocks
==============================

The hold buffers at the SRAMs, from the final stage report of each run, are
listed in the following table.

=============================================== ============ ============
Count                                           Run 06       Run 08
=============================================== ============ ============
Hold buffers driving an SRAM input pin          215          942
  on weight buffer data pins                    215          929
  on address and enable pins                    0            13
Hold buffers whose paths end only at SRAM pins  1,632        2,654
  of those launched from the read side          12           31
=============================================== ============ ============

The arrival differences of the apron registers against their SRAM's clock
pin, in ps, and the delay buffers at each SRAM clock are listed in the
following table (register minus SRAM, smallest and largest).

================= ============== ============== ============== ============== ===== =====
SRAM              Run 06 SS      Run 06 FF      Run 08 SS      Run 08 FF      Delay buffers
                                                                              06    08
================= ============== ============== ============== ============== ===== =====
Index table       -11.7, 1.4     -0.3, 12.3     -22.3, -2.5    -19.9, -0.2    1     0
Feature bank 0    -5.2, 5.2      3.5, 7.9       -7.9, 2.0      -3.8, 11.8     0     1
Feature bank 1    -12.6, -0.5    -8.0, 6.5      -8.5, -1.9     -1.3, 13.0     1     0
Feature bank 2    0.7, 15.5      6.7, 17.2      -8.4, 4.0      -4.6, 11.5     0     1
Feature bank 3    -15.8, -3.9    -0.0, 9.1      -4.0, 9.1      -5.7, 14.7     1     0
Weight buffer 0   9.4, 9.5       11.7, 11.8     7.6, 7.7       -2.7, -2.6     0     0
Weight buffer 1   1.6, 1.8       14.1, 14.3     -15.6, -15.5   -12.1, -12.0   0     0
================= ============== ============== ============== ============== ===== =====

The largest difference rose from 17.2 ps to 22.3 ps, inside the 30 ps bound.

Most of the added hold buffers stand at the weight buffers' data pins, which
the shared weight data register drives. That register hangs on the load
unit's gated clock but joins no apron, so no check holds its clock to the
weight buffers'. On sample paths at FF it launches 4 to 12 ps before the
weight buffer's clock pin in run 06 and 17 to 27 ps before it in run 08. The
tree reaches the load unit's gate 21 ps sooner than in run 06, through as
many buffers but more lightly loaded ones, and its registers launch about
25 ps earlier, while each macro clock now lies behind its own gate and the
tree's buffer that follows the gate (38 ps at FF).
The delay buffers of the apron check can only move an SRAM clock later, so
they cannot close that gap. Two builds tried to take the gate's delay out:

* The tree's buffer behind each gate taken out, with the wrapper's ICGx1
  driving the macro's 25 fF clock pin alone. The macro clocks came about
  100 ps late at SS, and the tree stage stopped at the apron check.
* Each SRAM gate sized up to ICGx4 in the floorplan and the tree's buffer
  taken out. The macro clocks came 20 to 40 ps earlier, but the build had
  974 hold buffers at SRAM pins, 20 of them on address pins, a hold miss of
  1.5 ps at FF before sign-off, and a spread of 94 ps.

Neither was adopted. The hold buffers cost area and power that the figures
above already include.

5 Sign-off
==========

The verdict and the project's own checks of the run are excerpted below
from the log of ``make signoff``.

::

    PASS    fanout: worst register drives 21 loads, 0 of 5768 over 24
    PASS    stage_spread: 37 ps against 60 ps after routing
    PASS    vt_share: SLVT 18.2% of 34152 cells against 35%
    PASS    utilization: cells and macros fill 53.5% of the core (53.9% with taps) at floorplan, target 56%
    PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
    PASS    sram_gates: every SRAM clock edge in an access cycle, and a gate held open is seen
    PASS    scan_shift: 9 chains of 5758 flip-flops shift from scan_in to scan_out in build/pnr/final.v
    PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 300 samples after both resets
    PASS    views: 0 of the view checks failed
    PASS  power        4 of 4 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 442 s
            note: survivor 13 (all): rtl/vdec_clock_gate.sv:12: gen_column[0].u_column.u_clock_gate.scan_en stuck at 1 at pin SE of u_weight_buffer1.clock_gate.gate
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 259 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A first run without ``--record`` failed only the record check, on the
figures that this change moves (power, setup slack, synthesized cells, wire
length), and passed every other check. The recorded run above wrote the new
figures to ``runs/signoff.csv``.

The sign-off command's mutant run drew one survivor among the new gates:
the SE pin of weight buffer 1's gate stuck at 1, which holds that gate open
and changes no output, since the chip enable stays on the macro. The
project's gate check fails on exactly that case, but it is bound into the
wrappers and runs only in the project's bench scripts. The interpolator's
gate held open, the survivor of run 06, was not drawn this time. Other
mutants of the gate enables (a write enable stuck at 0 in a bank's enable,
the index table's enable stuck at 0) were caught.

6 Not taken, and not checked
============================

The load unit keeps 0.95 mW, most of it in its write data and beat
registers, because its gate stays open while a beat waits for a free weight
buffer. Gating those registers apart would change the clock of the SRAM
aprons and the load unit's handshake, and the goal was met without it, so it
was not tried. The 300 ps repair margin and the synthesis derate stay. The
conflict split that reads a weight word again is not in the workload run,
which has no bank conflict. The random runs have conflicts, and one of them
(``test=random +seed=1``) runs under the gate check. Every SRAM figure
rests on typical-only views and is an estimate.

The pictures that ``make readme-picture`` drew from this run's DEF files
were redrawn with each later release, so ``doc/figures`` no longer holds
them, and they are not shown here.

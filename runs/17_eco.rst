.. ===========================================================================
.. 17_eco.rst: saturation count ECO on the release 1.4 database
.. ===========================================================================

=============================================
Run 17: Saturation Count ECO (Release 1.5)
=============================================

This run made the saturation count of release 1.5 as a functional ECO on
the routed database of release 1.4 (Triglyph-VDEC Design Specification,
section 16) and signed the ECO'd database off at both grades. The RTL and
test change is ``eco/sat_count.patch`` on a copy of the release 1.4 RTL and
testbench. ``make`` rebuilt the release 1.4 database unchanged from the
frozen files, synthesized the copy with the same script and ran the ECO
stages on ``8_final.odb``. The figures come from commit 80184da, which
recorded both ECO configurations.

1 Differing compare points
==========================

The comparison read the release 1.4 routed netlist (34,261 cells) and the
copy's netlist (29,296 cells) at every register, output port and SRAM
input. Its report gives these lines.

.. code-block:: text

   Compare points equal by structure 1833, differing by simulation 5, proved equal 4976, proved differing 17
   Differing compare points: 44
   New registers: 22
   Copied logic cells: 188

The differing points are listed in the following table.

============================================== ====== ============================================
Compare point                                  Kind   Cause
============================================== ====== ============================================
``u_regs.sat_count[0]`` to ``[15]``            new    The counter
``u_requant.upper_ones``                       new    Floor bits 47:8 all ones (the -129 edge)
``u_requant.quad_saturated``                   new    Saturation of the output of the cycle
``u_unpool.word_saturated[0]`` to ``[3]``      new    Saturated lanes of the word
``u_regs.ack_rdata[0]`` to ``[15]``            D      Read multiplexer with word 6
``u_ahb.state[0]``, ``u_ahb.state[2]``         D      Word 6 decoded as a core register
``u_ahb.hreadyout_reg``, ``u_ahb.hresp_reg``   D      The same decode
``ahb_hrdata[8]``, ``ahb_hrdata[9]``           output Revision 0x02, from the decode with no
                                                      register between
============================================== ====== ============================================

The 188 copied gates stop at nets proved equal to nets of the start
netlist, and at the port buffer of each input that they read. The first
trial read five address inputs straight from their ports, which the
sign-off command's electrical check failed ("5 ports meet logic with no
buffer or pad between"). No differing point lies in a unit other than
``vdec_ahb``, ``vdec_regs``, ``vdec_requant`` and ``vdec_unpool``.

2 ECO stage and its trials
==========================

The ECO stage (``eco/function_eco.tcl``) took out the fill, added 22 scan
flip-flops and 188 gates, rewired 20 D pins and 2 port buffers, and removed
46 cells that were left without a load. Legalization moved no start cell.
The flow's ECO stage then added 3 hold buffers, and its final stage put the
fill back. Each stage took seconds.

The new cells sit in three groups, drawn by ``make eco-picture`` in
``doc/figures/vdec_eco_cells.png``: the counter, the read multiplexer and
the AHB decode in the north-west corner, the requantizer's two registers
beside its fourth stage, and the interpolator's count beside its word
register in the south. One gate, which combines the requantizer's
``stage4_channel`` registers into the valid of ``quad_saturated``, sits
beside those registers east of the bank columns.

The trials before the recorded build are listed in the following table.

==== =============================================== ==========================================
Try  Seen                                            Fix
==== =============================================== ==========================================
1    ``frozen`` placement: 46 removed start cells    The 46 cells listed under ``except``
2    ``parasitics``: 58 nets with partial            New registers named with escaped brackets,
     parasitics, the nets of the new registers.      as the database holds the others, and new
     ``electrical``: 5 input ports meet logic.       nets named without brackets. Inputs read
     ``slack``: hold -11.3 ps at SS on a new scan    behind their port buffers. The hold miss
     path                                            went with the parasitics
3    Every layout check passed. The own stage-       Scan insertion after the nearest member of
     spread check read 96 ps against 60: a new       any ``core_clk`` chain, 5% at most above
     register 65.9 um after its chain member had     the shortest chain: 39 ps, every stage as
     loaded ``u_gather.operand_b[120]``, and the     in release 1.4
     product stage lost 99.3 ps
4    Every check passed, but the clock-pin slew at   Registers placed at their D input's driver,
     TT rose from 37.3 to 46.9 ps at an              leaves chosen by their sinks' centre with
     interpolator count register legalized 45 um     at most four new sinks each: 39.1 ps
     from its unit, and 13 counter bits shared one
     leaf
==== =============================================== ==========================================

The clock check of the ECO stage was run once with the first new register
on a leaf of another source (``make check-eco-clock-fault``). It stopped
the stage before routing with this line.

.. code-block:: text

   ECO: u_regs.sat_count[0]$_SDFFE_PP0P_ clocked from gate:u_load.load_gate.gate by clknet_leaf_8_u_load__0247_, expected port:core_clk
   ECO FAIL: 1 new registers on a wrong clock leaf

3 Frozen figures
================

The sign-off command's frozen check compared the ECO'd DEF with the release
1.4 DEF. Ports, placement (with the 46 listed removals), pins, pin order
and outline are unchanged. Its figures are listed in the following table.

=================== ======= ===============================================
Figure              Value   Target
=================== ======= ===============================================
cells_added         213     At most 420, twice the 210 cells of new logic
cells_removed       46      Listed under ``except`` with their reason
cells_resized       0
cells_moved         0       0
nets_rerouted       507
=================== ======= ===============================================

The new logic is the 22 registers and 188 gates that the comparison copies.
The other three added cells are hold buffers of the flow's ECO stage.

4 Before and after
==================

The main figures of release 1.4 (run 15, the same database as run 16) and
of release 1.5 (this run) are listed in the following table for each grade.

=============================== ============= ============= ============= =============
Figure                          1.4, 1.0 GHz  1.5, 1.0 GHz  1.4, 1.2 GHz  1.5, 1.2 GHz
=============================== ============= ============= ============= =============
Setup slack, func, SS           +164.0 ps     +166.0 ps     +80.5 ps      +82.5 ps
Hold slack, func, FF            +4.0 ps       +4.1 ps       +4.0 ps       +4.1 ps
Hold slack, func, SS            +10.9 ps      +13.8 ps      +10.9 ps      +13.8 ps
Workload power, TT              35.58 mW      35.59 mW      42.44 mW      42.46 mW
Static IR drop, worst rail      0.484%        0.484%        0.580%        0.580%
Placed cells                    34,254        34,421        34,254        34,421
Registers                       5,768         5,790         5,768         5,790
Cell area                       5,219.0 um2   5,240.5 um2   the same      the same
Wire length                     271,059 um    273,131 um    the same      the same
Clock skew, SS                  48.8 ps       48.7 ps       the same      the same
Clock-pin slew, TT              37.3 ps       39.1 ps       the same      the same
Port-register skew, SS          26.4 ps       26.4 ps       26.4 ps       26.4 ps
Stage spread, SS                39 ps         39 ps         39 ps         39 ps
Coverage, lines                 99.823%       99.826%       the same      the same
Coverage, branches              99.167%       99.451%       the same      the same
Mutants caught                  29 of 30      29 of 30      the same      the same
=============================== ============= ============= ============= =============

The worst setup end is ``ld_valid`` at the load unit's gate in both
releases. The routed utilization is 56.5% of the core (57.0% with taps)
against 56.4% (56.9%). The release 1.4 configurations gave these lines in
run 16.

.. code-block:: text

   figures: bench_vertex_cycles=288 synth_cells=29274 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5219 wire_length_um=2.7106e+05 power_mw=35.577 period_ns=1 setup_slack_ns=0.16398 hold_slack_ns=0.004044 timed_endpoints=25104 exceptions=14 excepted_endpoints=544 max_delays_ns=11
   SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_vertex_cycles=288 synth_cells=29274 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5219 wire_length_um=2.7106e+05 power_mw=42.444 period_ns=0.833 setup_slack_ns=0.080484 hold_slack_ns=0.004044 timed_endpoints=25104 exceptions=14 excepted_endpoints=544 max_delays_ns=10.833
   SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both configurations of the ECO give SIGNOFF PASS with these lines.

.. code-block:: text

   figures: bench_vertex_cycles=288 synth_cells=29289 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5240.5 wire_length_um=2.7313e+05 power_mw=35.586 period_ns=1 setup_slack_ns=0.16599 hold_slack_ns=0.004071 timed_endpoints=25192 exceptions=14 excepted_endpoints=608 max_delays_ns=11
   SIGNOFF PASS vdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_vertex_cycles=288 synth_cells=29289 die_area_um2=22341 core_area_um2=22242 cell_area_um2=5240.5 wire_length_um=2.7313e+05 power_mw=42.464 period_ns=0.833 setup_slack_ns=0.082494 hold_slack_ns=0.004071 timed_endpoints=25192 exceptions=14 excepted_endpoints=608 max_delays_ns=10.833
   SIGNOFF PASS vdec_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of release 1.4 passed on the ECO'd database: fanout (22
loads, none of 5,790 registers over 24), stage spread (39 ps at both
grades), SLVT share (23.3% of 34,421 cells), latency (6 edges), SRAM gates,
scan shift (9 chains of 5,780 flip-flops), the reset run, both view checks
and the outline check. The chains of ``core_clk`` hold 708 to 725
flip-flops, 2.4% apart against the balance rule of 10%, which the ECO
stage keeps by construction and no script checks on the ECO'd database. The LEF of release 1.5 is byte for byte that of
release 1.4. The SDC files differ only in the register that references the
mean clock arrival.

The crossing check lists 1,310 paths against 1,118. The 192 new ones run
from the held request address, direction and write data (``u_ahb.req_*``)
to the counter, whose clear follows from an accepted start, and take the
existing qualified entry of those held registers. No synchronizer, scheme
or clock was added.

5 Tests
=======

All 12 bench runs pass on the copy at 1.0 ns and at 0.833 ns, and
``test=fab_reset`` at each of the 51 periods from 0.70 to 1.20 ns (22
failed before the fix of design review M2). Each new check was seen
failing on a throwaway change of the copy's RTL, none committed, as listed
in the following table.

======================================== ============ ===============================================
Change                                   Runs failed  First check to fail
======================================== ============ ===============================================
Count not cleared at an accepted start   9 of 12      ``SAT_COUNT`` after a pass against the model
ReLU-zeroed negative counted             4 of 12      The same, and the edge passes with ReLU on
-129 rounding up counted                 6 of 12      The same, and the edge passes at -129
127 rounding up not counted              7 of 12      The same, and the edge passes at 127
Interpolator count stuck at 0            3 of 12      The same, and the saturating blends
One lane counted per word                3 of 12      The same, and the saturating blends
Cleared by a refused start               1 of 12      The count after ``ERR_LAYER`` (``test=errors``)
0x018 left unlisted in ``vdec_ahb``      12 of 12     Every pass, wait states, ERROR in core reset
Core reset leaves the count              3 of 12      The reset runs and ``test=regs``
Fabric reset clears the count            1 of 12      ``test=fab_reset``
A write clears the count                 1 of 12      The ignored write of ``test=regs``
Counter of 12 or 15 bits                 3, 1 of 12   The reads during the largest pass
Count jumps at 20,000                    1 of 12      A read above the final count
Read includes its cycle's increment      0 of 12      Not seen (listed below)
======================================== ============ ===============================================

6 Failed or unchecked
=====================

* A read that included the increment of its own cycle passed every run.
  Through the ports it cannot be told from a read taken one core cycle
  later, because the crossing takes two or three core cycles with the
  phase of the clocks. The rule holds by the RTL's structure, the read data
  being registered from the counter's output.
* The surviving mutant of release 1.4 (weight buffer 1's gate SE held at
  1) survives on the copy as well. No new survivor.
* The test patch's added reads draw random AHB write data from each run's
  generator, so the stimulus after the first added read differs from that
  of release 1.4 in every run, with the same seeds and checks.
* The sign-off fault ``sram_gate_open`` patches ``rtl/``, not the copy, so
  the ECO configurations list no fault. The own SRAM gate check ran on the
  copy with its held-open gate.
* The comparison proves each compare point only between the two netlists,
  with free register states. The whole result rests on the sign-off
  command's ``equiv`` and ``rtl`` checks, which passed.
* The four-instance NPU, flat timing and DRC across instances stay
  unchecked, as in release 1.4.

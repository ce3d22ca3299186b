.. ===========================================================================
.. 05_frozen_pass.rst: full pass of the frozen design
.. ===========================================================================

====================================
Run 05: Full Pass at RTL Freeze
====================================

The frozen RTL and outline (commit c569668) were rebuilt from synthesis to
GDS and signed off by ``make signoff SIGNOFF_ARGS=--record``, which runs the
sign-off command and the project's own checks. The sign-off command gave
SIGNOFF PASS: 28 checks passed and five did not apply (no frozen start, no
antenna rules in the kit, no rebuilt view, no hardened block, no planted
fault). The run took 10.6 minutes, and the figures it wrote are committed in
``runs/signoff.csv``.

The layout figures are listed in the following table.

========================== ===============================================
Figure                     Value
========================== ===============================================
Die and core               183.06 x 122.04 um, 22,341 um2
Synthesized cells          33,063 (5,750 registers)
Placed cells               38,789 (5,690 um2), utilization 58.7%
Global routing             no overflow, 12.5% of the tracks used
Router markers             0
DRC                        0 beyond the 40,786 stock markers, on 44 windows
Wire length                237,508 um
Clock latency, SS          305 ps (core_clk)
Clock skew, port skew      17.2 ps, 9.3 ps
Clock-pin slew, TT         33.1 ps (limit 60)
Power, workload at TT      48.6 mW (SRAMs 33.9 mW, clock 2.5 mW)
Static IR drop             0.66% (4.6 mV), limit 3%
Coverage                   99.8% of lines, 99.2% of branches
Mutants caught             96.7% (all), 100% (control)
========================== ===============================================

The worst slack of each mode and corner is listed in the following table. No
path failed, so every TNS was 0.

====== ====== ============ ===========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ===========
func   SS        158.0        12.4
func   TT        253.0        10.0
func   FF        302.7         5.7
shift  SS      5,514.3        12.4
shift  TT      5,657.5        10.0
shift  FF      5,736.1         5.7
====== ====== ============ ===========

The project's own checks of the same run are listed in the following table.

=============== =========================================================== ======
Check           Figure                                                      Result
=============== =========================================================== ======
fanout          worst register drives 21 loads, limit 24                    pass
stage_spread    66 ps between the stages' worst setup slacks, limit 60 ps   miss
vt_share        SLVT is 7.6% of 38,789 cells, limit 35%                     pass
utilization     55.9% of the core at the floorplan, target 56%              pass
latency         6 edges from index read to accumulator, limit 9             pass
scan_shift      9 chains of 5,740 flip-flops shift from scan_in to scan_out pass
reset_xcheck    no control output unknown after both resets                 pass
=============== =========================================================== ======

The stage spread stays open after the three attempts of run 04, so the block
is not signed off. Its row stands in ``signoff/pending``. The single
surviving mutant holds the interpolator's clock gate open in functional mode;
the gated registers then reload values that no output depends on, so no test
can catch it. A lock-step simulation of 6 million cycles found no difference,
and no proof was completed.

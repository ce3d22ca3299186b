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

The sign-off command's verdict lines and the project's own checks of this run
are excerpted below from the log of ``make signoff``.

::

    PASS    fanout: worst register drives 21 loads, 0 of 5750 over 24
    FAIL    stage_spread: 66 ps against 60 ps after routing
    PASS    vt_share: SLVT 7.6% of 38789 cells against 35%
    PASS    utilization: cells and macros fill 55.9% of the core (56.4% with taps) at floorplan, target 56%
    PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
    PASS    scan_shift: 9 chains of 5740 flip-flops shift from scan_in to scan_out in build/pnr/final.v
    PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 300 samples after both resets
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  macros       15 of 15 items passed, 145 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  corners      11 of 11 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  rtl          6 of 6 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  constrained  19 of 19 items passed, 357 s
    PASS  exceptions   3 of 3 items passed, 357 s
    PASS  sdc          21 of 21 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 420 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  drc          3 of 3 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  ir           2 of 2 items passed, 556 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pictures that ``make readme-picture`` drew from this run's DEF files
were redrawn with each later release, so ``doc/figures`` no longer holds
them, and they are not shown here.

The layout figures are listed in the following table.

========================== ===============================================
Figure                     Value
========================== ===============================================
Die and core               183.06 x 122.04 um, 22,341 um2
Synthesized cells          33,063 (5,750 registers)
Placed cells               38,789 (5,690 um2), utilization 58.7%
Global routing             no overflow, 12.5% of the tracks used
Router markers             0
DRC                        0 beyond the 40,786 stock markers, 50 windows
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

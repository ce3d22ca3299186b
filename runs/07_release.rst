.. ===========================================================================
.. 07_release.rst: hand-off views and the release 1.0 rebuild
.. ===========================================================================

==================================
Run 07: Hand-off Views and Release
==================================

The hand-off views of the routed block are built by ``make views`` (and by
``make`` alone) into ``build/views`` and checked against each other by
``scripts/check_views.py`` (``make check-views``), which is one of the
project's checks in ``make signoff``. For release 1.0, ``make signoff`` was
run once in a fresh clone of the release commit, with an empty home folder
and an empty build folder, as a new user would run it.

1 Views
=======

The LEF abstract has the die as its size, every signal pin on the layer,
edge and box of the DEF, and VDD and VSS as pins on the 18 M9 straps. M1 to
M7 are blocked over the whole block, M8 only by its 12 straps, and M9 is
left to the supply pins. Some pins of the LEF are listed below, each with
its first shape.

::

    ld_valid       INPUT   SIGNAL  M4   (0 98.4 0.084 98.424)
    ld_ready       OUTPUT  SIGNAL  M4   (0 96.576 0.084 96.6)
    res_data[63]   OUTPUT  SIGNAL  M4   (0 13.152 0.084 13.176)
    core_clk       INPUT   SIGNAL  M6   (0 33.664 0.069 33.696)
    ahb_hsel       INPUT   SIGNAL  M5   (17.664 121.956 17.688 122.04)
    irq            OUTPUT  SIGNAL  M5   (16.704 121.956 16.728 122.04)
    fab_clk        INPUT   SIGNAL  M7   (21.888 121.971 21.92 122.04)
    scan_en        INPUT   SIGNAL  M7   (65.536 0 65.568 0.069)
    scan_out[8]    OUTPUT  SIGNAL  M5   (110.592 0 110.616 0.084)
    VDD            INOUT   POWER   M9   (179.2 -0.009 180.8 122.049)  and 9 more straps

The Liberty models are written one corner to a session, from the routed
database with its parasitics and propagated clocks. The head of the SS
model is shown below.

::

    library (vdec_slow) {
      comment : "Routed vdec at SS. The SRAM macros are timed and their leakage counted from their typical view at every corner.";
      time_unit : "1ps";  capacitive_load_unit (1,fF);  leakage_power_unit : 1pW;
      nom_temperature : 100.0;  nom_voltage : 0.63;
      cell ("vdec") {
        area : 22340.642;
        cell_leakage_power : 1610284811;

The arcs of one input and one output at both corners are listed in the
following table, at the first slew of each table, in ps. The clock-to-output
arcs come in a late group and an early group (the one with an
``sdf_cond``).

=================================== ========================= =====================
Arc                                 SS, rise and fall          FF, rise and fall
=================================== ========================= =====================
``ld_valid`` setup to core_clk      -14.5, -20.1              -17.9, -16.8
``ld_valid`` hold to core_clk       220.9, 221.2              129.1, 136.8
``ld_ready`` from core_clk, late    456.4, 459.1              256.1, 256.4
``ld_ready`` from core_clk, early   427.9, 428.5              239.7, 241.5
=================================== ========================= =====================

The view check of the release run passed every item.

::

    PASS    lef_pin_boxes: 306 signal pins on the layer and box of the DEF
    PASS    lef_pin_edges: west 198, north 89, south 19
    PASS    lef_supply: VDD and VSS on 18 M9 straps, as in the DEF
    PASS    lef_obstructions: M1 to M7 over the die, 12 M8 straps, M9 left to the pins
    PASS    port_names: 306 ports alike in LEF, netlist and 2 Liberty views, 9 buses of equal range
    PASS    liberty_arcs_slow: 183 setup and 181 hold arcs, 110 outputs with clock-to-output, no arc and no timed path at 11 unread inputs
    PASS    liberty_corners: vdec_slow at 0.63 V and vdec_fast at 0.77 V, every clock-to-output faster in the fast view
    PASS    budget_slow: worst 36.2 ps at res_data[19] (period - budget - arc, outputs derated by 1.05)
    PASS    slack_match_slow: every port within 10 ps of the routed slack after the known offsets, largest +6.7 ps at res_data[9]
    PASS    views: 0 of the view checks failed

``make check-views-faults`` runs the check on a LEF without the ``irq`` pin
and on an SS model without the setup arc of ``ld_valid``, and passes only if
both runs fail. Its output on the run 06 views is shown below.

::

    FAIL    lef_pin_boxes: in one of LEF and DEF only: irq
    FAIL    lef_pin_edges: 88 pins on the north edge, planned 89
    FAIL    port_names: not in LEF: irq
    FAIL    views: 3 of the view checks failed
    FAIL    liberty_arcs_slow: ld_valid lacks setup_rising to core_clk
    FAIL    budget_coverage: arc or path missing: ld_valid (no setup arc)
    FAIL    views: 2 of the view checks failed
    PASS    view_faults: the check failed on both faulty copies

The model slack of a port (period, less the budget and the arc) is compared
with the routed slack after the offsets that the model does not carry: the
setup uncertainty, the budgets referenced to the mean clock arrival, the
shared clock path of outputs, the input drivers of the constraints and the
5% late derate, which the clock-to-output arcs lack and the check applies.
The tolerance is 10 ps. The NPU must derate the clock-to-output arcs
itself, as the integration notes say.

2 Release rebuild
=================

Release 1.0 is commit e128aaa. It was cloned into an empty folder, given an
empty home folder and an empty build folder, and built and signed off by
``make signoff`` alone, in 11.5 minutes. The sign-off command's record check
compared all 16 recorded figures of ``runs/signoff.csv`` and passed, so
every figure of the README came out the same. The verdict lines are excerpted
below.

::

    PASS    fanout: worst register drives 18 loads, 0 of 5768 over 24
    PASS    stage_spread: 54 ps against 60 ps after routing
    PASS    vt_share: SLVT 22.3% of 35120 cells against 35%
    PASS    utilization: cells and macros fill 54.1% of the core (54.6% with taps) at floorplan, target 56%
    PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
    PASS    scan_shift: 9 chains of 5758 flip-flops shift from scan_in to scan_out in build/pnr/final.v
    PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 300 samples after both resets
    PASS    views: 0 of the view checks failed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in a lone clone, which has no source of the
locked limits beside it to compare with. In run 06, in the working checkout,
the limits file matched that source (lock: 2 of 2 items passed).

A first fresh-clone rebuild, of commit c794215, gave the same verdict and
figures, and a final DEF byte for byte that of run 06, but its GDS differed
from the run 06 GDS in the header, which held the write time. The GDS is
now written without timestamps (commit 530b2f5). Between the two fresh-clone
rebuilds every hand-off view is now byte for byte the same: the final DEF,
the LEF, the netlist, both Liberty models, both SPEF files and both SDC
files, and the release GDS equals a second stream of the same DEF.

After the release, the clock tree's skew and slew bounds moved into the
layout tool's settings file (commits 946b7ef and 552ab03). Rebuilt from the
floorplan, the final DEF and GDS are byte for byte those of release 1.0.
CI (``.ci/run``) passed on the release commit in 3.7 minutes with
``ci: 5 passed, 0 failed``.

3 Not checked
=============

The views are checked against each other and against the routed timing at
SS. Hold arcs are checked for presence and for FF being faster than SS, not
against routed hold timing. The GDS is checked for its top cell and by the
sign-off command's DRC and LVS; the kit has no layout for the SRAMs, whose
cells stay empty. Flat timing of four instances in the NPU was not run.

.. ===========================================================================
.. integration.rst: hand-off views and integration rules for vdec
.. ===========================================================================

=================================
Triglyph-VDEC Integration Notes
=================================

1 Block
=======

``vdec`` is the mesh-convolution vertex decoder of the NPU, hardened in
ASAP7 as one flat macro with seven SRAM macros. The NPU carries four
instances, one for each decoded avatar stream, and all four use the same
views. The outline is a rectangle of 183.06 x 122.04 um, 1.5 times as wide
as it is high, fixed at RTL freeze (Triglyph-VDEC Design Specification,
section 13.1). The ports and registers are specified in the
Triglyph-VDEC Interface Specification.

2 Views
=======

Chip integration receives the views in the following table, all built from
the final routed database.

============== ================== ===========================================================
View           Corners or modes   Contents
============== ================== ===========================================================
GDS            none               Routed layout, merged with the cells and the SRAM macros
LEF            none               Outline, pins, obstructions, power pins on M9
Netlist        none               Final Verilog, scan chains stitched
Liberty        SS, FF             Timing model of the ports, clock insertion included
SPEF           SS, FF             Parasitics of the routed block, for flat timing
SDC            func, shift        Constraints the block was closed with
============== ================== ===========================================================

The SS corner is 0.63 V and 100 C. Hold is closed at FF as well as at SS.

3 Pins and placement
====================

The load and result streams, ``core_clk`` and ``core_rst_n`` are on the
west edge, where the NPU's shared memory is expected. AHB-Lite, ``irq``,
``fab_clk`` and ``fab_rst_n`` are on the north edge, and the scan ports on
the south edge. The east edge has no pins. West pins use M4 and M6, and north
and south pins M5 and M7. The pins are listed by edge in the Triglyph-VDEC
Design Specification, section 13.5. An instance that is mirrored has its pin
sides mirrored with it.

Signals inside the block use M1 to M7, and M8 and M9 carry its power straps
over the whole outline.

4 Timing at the ports
=====================

The block is closed in functional mode with the external delays in the
following table. The NPU must deliver each input within the input delay after
the clock edge at the block, and must take each output within the output
delay. Minimum delays are 0 ns. Every input is driven by
``BUFx2_ASAP7_75t_L`` in the model, and every output drives 4 fF.

=================================================== ========== ============ =============
Ports                                               Clock      Input delay  Output delay
=================================================== ========== ============ =============
``ld_valid``, ``ld_data``, ``res_ready``            core_clk   500 ps
``ld_ready``, ``res_valid``, ``res_data``           core_clk                450 ps
AHB-Lite inputs                                     fab_clk    800 ps
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``    fab_clk                 800 ps
``irq``                                             fab_clk                 400 ps
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    core_clk   400 ps       400 ps
``scan_in[8]``, ``scan_out[8]``                     fab_clk    800 ps       800 ps
=================================================== ========== ============ =============

``ld_ready`` and ``res_ready`` take the budget of their direction, not of
their stream. The scan ports have 40% of the period of their clock. In shift
mode both clocks run at 100 MHz and every port has 4 ns, 40% of the period.
``irq`` is registered and is a level.

5 Clocks and resets
===================

The NPU provides the clocks and resets in the following table.

=============== =============== =============================================================
Port            Rate or length  Requirement
=============== =============== =============================================================
``core_clk``    1.0 GHz         Functional mode. 100 MHz in shift mode
``fab_clk``     500 MHz         Asynchronous to core_clk. 100 MHz in shift mode
``core_rst_n``  16 core_clk     Active low, asserted asynchronously, at least 16 rising edges
                edges           of core_clk long
``fab_rst_n``   8 fab_clk       Active low, asserted asynchronously, at least 8 rising edges
                edges           of fab_clk long
=============== =============== =============================================================

Both clocks must run during either reset, because every reset inside the
block is synchronous and each domain must see the other's reset flag. The
two resets may be asserted together or alone. A reset of one domain alone
and the minimum lengths are specified in the Triglyph-VDEC Interface
Specification, sections 3.1 and 3.2. The reset ports are not timed against a
clock and need no release timing from the NPU.

Note that ``ahb_hreadyout`` is low during a fabric reset and for four
``fab_clk`` cycles after it. An interconnect that expects every slave to
drive HREADYOUT high during reset must not select the block in that time.

6 Power
=======

VDD and VSS are pins on the M9 straps of the block. The NPU's grid connects
to them on M9. The block's static IR drop is held within 3% of the supply on
each rail, measured from its M9 pins, so the NPU's own drop to those pins
adds to it and must be budgeted at the NPU level. Each SRAM is counted at
2 mW at 1 GHz in that analysis.

7 Scan
======

The block is fully scanned with nine chains. Chains 0 to 7 hold the
``core_clk`` flip-flops and are balanced within 10% of each other. Chain 8
holds the ``fab_clk`` flip-flops and is shorter. Shift mode has ``scan_en``
at 1 and both clocks at 100 MHz, and every clock gate is open while
``scan_en`` is high. ``scan_en`` must be 0 in functional operation. The first
stage of each synchronizer is on no chain.

8 Estimates
===========

The following figures are estimates:

* every timing figure that includes an SRAM, because the SRAM Liberty views
  are typical only and are derated by 10% for the slow and fast corners,
* the hold buffering at the SRAM inputs,
* the SRAM power of 2 mW each, and the IR drop computed from it.

Whether a set of views comes from a signed-off database is stated with the
hand-off.

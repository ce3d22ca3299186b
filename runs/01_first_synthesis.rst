.. ===========================================================================
.. 01_first_synthesis.rst: first synthesis and the column count
.. ===========================================================================

==========================================
Run 01: First Synthesis at NUM_COLUMNS = 4
==========================================

The first complete RTL (commit 56ac679, RTL of 43f3ad3) was synthesized at
the SS corner with register copies kept, by ``make synth``. Synthesis
reported 26,922 cells, 5,572 of them registers, and 11,140.6 um2 including
the seven SRAMs (3,815 um2 of standard cells). The clock of 1000 ps was met
with 99 ps to spare by its own layout estimate.

The cells of each unit are listed in the following table, against the plan's
first estimate.

======================= ====== ====== ====================================
Unit                    Cells  Plan   Note
======================= ====== ====== ====================================
``vdec_mac_column`` x 4 2,421  5,000  Products kept in carry-save form
``vdec_unpool``         4,889  4,500
``vdec_requant``        3,538  3,500
``vdec_result``         2,893  1,000  16-beat queue with synchronous reset
``vdec_load``           1,783  1,500
``vdec_seq``            1,125  1,500
``vdec_gather``         895    1,500
``vdec_regs``           390    800
``vdec_ahb``            225    1,200
SRAM wrappers           222
Reset synchronizers     8
Top level               1,226         Inverters behind QN-only flip-flops
Total                   26,922 36,000
======================= ====== ====== ====================================

The MAC columns came out at half the plan's estimate, so four columns, the
largest accepted count, give about 27,000 synthesized cells rather than
36,000. ``NUM_COLUMNS`` stays at 4, and the planned size is corrected: with
scan, hold buffers, repair and the clock tree the block places about 30,000
cells (run 03), not 50,000. No logic was added to reach a size.

The slowest path ran from ``res_ready`` into the result queue's count, at
-41 ps in a first synthesis before layout buffering. It closed once the
ports were buffered in layout (run 02).

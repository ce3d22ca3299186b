.. ===========================================================================
.. 02_first_placement.rst: first floorplan and placement
.. ===========================================================================

==============================
Run 02: First Placement at SS
==============================

The netlist of run 01 was taken through the floorplan, scan swap, global
placement, scan stitching and detailed placement by ``make place`` (commit
56ac679). The provisional outline follows from 4,384.1 um2 of cells (scan
flip-flops counted as SDFH) and 7,325.6 um2 of macros at 56% utilization:
177.39 x 118.26 um, 20,978 um2, exactly 1.5 to 1.

The cell density of each band after global placement is listed in the
following table. Every band is under the 65% limit.

======= ============== =========== =======
Band    x (um)         Cells (um2) Density
======= ============== =========== =======
stream  0 to 10        72.2        6.1%
index   10 to 38.7     572.7       35.5%
feature 38.7 to 96.2   1,527.0     48.7%
mac     96.2 to 134.1  2,128.6     47.4%
weight  134.1 to 177.4 288.7       17.4%
======= ============== =========== =======

After detailed placement, with ideal clocks, 5% OCV (10% on the SRAMs) and
the specification's uncertainty, core_clk had +69.0 ps of worst setup slack
and fab_clk +642.5 ps, with no failing endpoint. The worst slack of each
stage is listed in the following table.

=============== ========= ===========
Stage           Endpoints Slack (ps)
=============== ========= ===========
index_address   138       171.0
window          369       177.2
bank_address    296        69.0
bank_read       768       184.8
weight_read     768       177.8
products        2,496     149.1
tree            420       105.2
accumulate      384        82.1
=============== ========= ===========

The stage spread from the bank read to the accumulator was already 102.7 ps
at placement, against 60 ps after routing, with the bank read stage the
fastest. Run 04 follows this up.

Nine scan chains were stitched: 5,562 flip-flops, chains 0 to 7 on core_clk
with 683 or 684 each, chain 8 with the 93 fab_clk flip-flops. The ten
synchronizer first stages stay out of the chains.
The floorplan check in CI passed on this layout.

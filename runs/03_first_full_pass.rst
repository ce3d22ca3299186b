.. ===========================================================================
.. 03_first_full_pass.rst: first routed layout and full sign-off
.. ===========================================================================

========================================
Run 03: First Full Pass and Sign-off
========================================

The RTL of run 01 was taken to a routed GDS by ``make final gds`` (layout of
commit 1bf5ef0), and the full sign-off ran on it with the testbench of commit
e59c815: ``signoff run signoff/vdec.toml``. The verdict was SIGNOFF FAIL.
Twenty-four checks passed, five failed and five did not apply.

Global routing ended with no overflow (12.7% of the M2 to M7 tracks used,
tightest spot 121% of what detailed routing can fill, over the east bank
column). Detailed routing converged to no router marker. The layout figures
are listed in the following table.

======================== ================================
Figure                   Value
======================== ================================
Die                      177.39 x 118.26 um, 20,978 um2
Placed cells             30,273 (4,708.8 um2)
Utilization              57.8%
Wire length              218,838 um, 272,170 vias
Router and DRC markers   0 (40,388 stock markers, not judged)
Clock latency, SS        276 ps (core_clk), 82 ps (fab_clk)
Clock skew, port skew    22.8 ps, 12.6 ps
Clock-pin slew, TT       32.4 ps (limit 60)
Coverage                 99.8% of lines, 99.2% of branches
Mutants caught           93.3% (all), 100% (control)
======================== ================================

The worst slack of each mode and corner is listed in the following table. No
path failed, so every TNS was 0.

====== ====== ============ ===========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ===========
func   SS         49.2        23.1
func   TT        189.1        13.1
func   FF        256.4         5.6
shift  SS      5,405.3        23.1
shift  FF      5,681.6         5.6
====== ====== ============ ===========

The failing items, by class, with their cause and the fix that followed, are
listed in the following table.

=========== ================================================ ======================================
Check       Cause                                            Fix
=========== ================================================ ======================================
gatesim     From a random start state the netlist offered    The bench judges outputs only after
            a result beat before reset had acted, and        the power-up reset; ``res_valid`` is
            ``res_valid`` cleared one edge later than the    masked by the reset flag (ffbee44,
            interface specification allows                   05e906d)
structure   Eleven unread AHB inputs: size, byte address,    Listed under ``[[allow]]`` with the
            ``htrans[0]`` and write-data bits 23 to 19       reasons (ffbee44)
power, ir   The workload failed on the netlist: the bench    The check was removed and the
            checked ``scan_out`` low, which the stitched     interface specification updated
            chains drive                                     (05e906d)
record      ``runs/signoff.csv`` did not exist yet           Recorded with the final pass
=========== ================================================ ======================================

Power and IR drop were therefore not measured in this run. The project's own
checks on this layout gave a register fanout of 27 loads (limit 24) and a
stage spread of 208 ps (limit 60 ps), with the SLVT share at 2.6%: run 04
takes up both misses.

.. ===========================================================================
.. 21_eco.rst: overrun flag ECO in metal on the release 1.6 database
.. ===========================================================================

============================================================
Run 21: Interrupt Overrun Flag in Metal (Release 1.7)
============================================================

This run made ``IRQ_STATUS.OVERRUN`` and ``ID`` revision 0x03 as a
metal-only ECO on the routed database of release 1.6 (Triglyph-VDEC Design
Specification, section 18) and signed the ECO'd database off at both
grades. ``make`` rebuilt the release 1.6 database from the frozen files,
applied ``eco/irq_overrun.patch`` to a copy of the RTL and testbench,
synthesized the copy with the same script and ran ``eco/overrun_eco.tcl``
on ``8_final.odb``. The figures come from ``make signoff-eco`` on commit
ab8656e and from both ECO configurations run again on commit 8c76b19
(with the checks of the second mutant draw) with ``--record``, which wrote
``runs/signoff.csv``.

1 Patched copy and its tests
============================

The RTL change adds one flip-flop, ``irq_overrun``, to ``vdec_ahb`` with
its next-state logic, bit 2 of the read data of 0x020 and the ``ID``
constant 0x5644_03NN (14 lines changed). The test patch changes the four
full-width ``ID`` expectations of ``test=regs`` from 0x5644_02NN to
0x5644_03NN and touches no other existing check. Its new tasks run inside
``test=regs``, after the register test, and are listed in the following
table. Every completion comes from a real short pass.

======================= ==================================================================
Task                    What it checks
======================= ==================================================================
``overrun_serviced``    Three completions, each cleared with 0x1 before the next: never
                        ``OVERRUN``, and ``irq`` falls after each clear
``overrun_unserviced``  Two completions before service give 0x5, a third still 0x5, with
                        ``IRQ_ENABLE`` at 1, 0 and 2; ``irq`` keeps its level with no new
                        rise; a clear with 0x1 leaves 0x4 and one with 0x4 leaves 0. Two
                        ``ERROR`` events with ``DONE`` set give 0x3, not ``OVERRUN``
``overrun_done_clear``  A ``DONE`` event against a write of 0x1, over 20 offsets: before,
                        in and after the cycle of the write; in the same cycle ``DONE``
                        stays set and ``OVERRUN`` is not set
``overrun_clear_sweep`` With ``DONE`` and ``OVERRUN`` set, a second event against a write
                        of 0x4 over 20 offsets: in the same cycle ``OVERRUN`` stays set
``overrun_resets``      Fabric reset and core reset alone, each asserted mid-pass with the
                        status polled; a read in the first cycle after each reset ends.
                        Fabric reset clears ``OVERRUN``, core reset alone keeps 0x5
``overrun_enable_ones`` 0xFFFF_FFFF written to ``IRQ_ENABLE`` reads back 0x3; with 0x5
                        set, a clear with 0x3 drops ``irq`` and leaves 0x4
======================= ==================================================================

The tasks first stood in a run of their own, ``test=overrun``. The sign-off
command's design check then failed ("13 runs (at most 12)"), so they moved
into ``test=regs``, which now takes 0.46 s. The 12 runs pass on the
patched copy at 1.0 and 0.833 ns, in about 11 and 8 s. On the unpatched
RTL, ``test=regs`` fails at the four ``ID`` checks and at "two completions
before service ... reads 00000001, expected 00000005".

Each new check was seen failing once on a one-line change of the patched
RTL, which was not kept. The changes and the first failing check are
listed in the following table. All but the last were run while the tasks
stood in their own run, and the last again once they had moved into
``test=regs``.

========================================================= ==================================
RTL change                                                First failure
========================================================= ==================================
The clear wins over an event in the same cycle            ``overrun_clear_sweep``: no offset
                                                          kept ``OVERRUN`` set
Set even when ``DONE`` is cleared in the same cycle       ``overrun_done_clear`` at offset 7:
                                                          reads 0x5, expected 0x1
Core reset clears ``OVERRUN``                             ``overrun_resets``: 0x1 in core
                                                          reset, expected 0x5
No fabric reset of ``OVERRUN``                            ``overrun_resets``: 0x4 in the
                                                          first read after fabric reset
Not sticky                                                ``overrun_unserviced``: 0x1,
                                                          expected 0x5
Gated by ``IRQ_ENABLE[0]``                                ``overrun_unserviced``, enable 0
Cleared by writing bit 0                                  ``overrun_unserviced``: 0 after the
                                                          clear of ``DONE``, expected 0x4
Set without ``DONE`` set                                  ``overrun_serviced``: 0x5, expected
                                                          0x1
``OVERRUN`` raises ``irq``                                ``overrun_unserviced``: ``irq`` high
                                                          with ``IRQ_ENABLE`` 0
``OVERRUN`` raises ``irq`` under an all-ones enable       ``overrun_enable_ones``
``ERROR`` events set ``OVERRUN``                          ``overrun_unserviced``: 0x7,
                                                          expected 0x3
Bit 3 reads one                                           ``IRQ_STATUS`` after reset: 0x8
``ID`` left at revision 0x02                              ``test=regs``: ``ID`` reads
                                                          0x5644_0204
Set even when ``DONE`` is cleared in the same cycle       ``test=regs``, ``overrun_done_clear``
(again, inside ``test=regs``)                             at offset 7
========================================================= ==================================

The sign-off command's mutant check on the patched copy caught 29 of 30
mutants over all modules and 20 of 20 in control logic with its default
draw. Its survivor is release 1.6's mutant 13, weight buffer 1's clock
gate held open, and none of its mutants fell on the new logic. A second
draw (``--seed 2``, outside the verdict) put two on it, an inverted address
bit in the decode of ``overrun_clear`` and bit 8 of the ``ID`` read data
held at 1, both caught by ``test=regs``. That draw left nine survivors in
release 1.6's logic, which were each made by hand and run. Three are
caught by new checks of the test patch, and six change no port within the
specification, as listed in the following table.

================================================ ============================================
Survivor of the second draw                      Outcome
================================================ ============================================
``u_regs.event_tail[2]`` inverted                Caught: an ``ERR_KIND`` event raised in the
                                                 first cycle after a core reset reaches ``irq``
                                                 6 ``fab_clk`` edges after core edge 12,
                                                 expected by edge 4 (``test=core_reset``)
``u_result`` valid register without core reset   Caught: ``res_valid`` high 3 cycles after a
                                                 core reset that abandoned a waiting beat
``u_ahb.startup_count`` decrement bit 1 stuck 0  Caught: ``ahb_hreadyout`` high 4 ``fab_clk``
                                                 edges after fabric reset, before the sixth
Clock of the requantizer's bias gate inverted    Not observable: enable and data are constant
                                                 through the cycle, and the bias is read only
                                                 once the requantizer has drained
``u_regs.request_hold`` stuck at 0               Not observable with resets of the specified
                                                 minimum length
``!single`` stuck at 1 in ``u_seq.next_pair``    Not observable: the count never reaches the
                                                 last quad of an odd neighbour
``pass_running`` stuck at 1 in ``group_start``   Moves the first beat of the first pass after
                                                 a reset by 1 to 2 cycles, with the same data;
                                                 the specification bounds no start latency
``u_load.half`` without core reset               Not observable: every block passes the setup
                                                 state, which clears it
``u_load.load_error`` without core reset         Not observable: its loads are in reset while
                                                 it can pulse
================================================ ============================================

The three new checks were run on the unchanged RTL at both periods and on
their mutants, and the startup check stands as new lines beside the
existing ones, which the patch leaves as they were. With them, the second
draw catches 29 of 30 mutants over all modules and 15 of 20 in control
logic, against 27 and 14 before.

2 Binding
=========

The ECO stage found the signals of section 18.2 of the design
specification by query: the fabric reset ``_3490_``, the complement of the
``DONE`` event ``u_ahb._054_``, the status write select ``u_ahb._056_``,
the ``DONE`` complement ``_0001_`` (QN of ``u_ahb.irq_status[0]``), write
data bits 0 and 2 behind their port buffers (``net2446``, ``net2463``), the
``IRQ_STATUS`` and ``ID`` address decodes (``_2730_``, ``_2812_``), the
local read select ``_2792_`` and its complement ``_2799_``, and the inputs
of the port buffers of ``ahb_hrdata[2]`` and ``[8]`` (``net2637``,
``net2645``). The binding list that it wrote is listed in the following
table. Every cell is in module ``ahb``.

==================== ======= =================== ===========================================
Logic                Type    Spare               Inputs
==================== ======= =================== ===========================================
``done_clear_n``     NAND2   ``nand2_0``         status write, write data bit 0
``done_event``       NOR2    ``nor2_0``          no event, ``DONE`` complement
``overrun_set_n``    NAND2   ``nand2_1``         ``done_clear_n``, ``done_event``
``overrun_hold``     AOI21   ``aoi21_0``         status write, write data bit 2, ``overrun_n``
``overrun_hold_n``   INV     ``inv_0``           ``overrun_hold``
``overrun_next``     AOI21   ``aoi21_1``         ``overrun_set_n``, ``overrun_hold_n``, reset
``status_read_n``    NAND2   ``nand2_2``         ``IRQ_STATUS`` address, local read
``read_data2_n``     INV     ``inv_1``           old read data bit 2
``read_data2``       OAI21   ``oai21_0``         ``status_read_n``, ``overrun_n``,
                                                 ``read_data2_n``
``id_address_n``     INV     ``inv_2``           ``ID`` address
``read_data8_n``     INV     ``inv_3``           old read data bit 8
``read_data8``       OAI21   ``oai21_1``         ``id_address_n``, local read complement,
                                                 ``read_data8_n``
``OVERRUN``          SDFHx1  ``flop_0``          D ``overrun_next``, QN ``overrun_n``
==================== ======= =================== ===========================================

By type, module ``ahb`` gives 3 of its 4 NAND2, 1 of 4 NOR2, 4 of 4
inverters, 2 of 2 AOI21, 2 of 2 OAI21 and 1 of 4 flip-flops. The
flip-flop holds ``OVERRUN`` at D and its complement at QN, like every scan
flip-flop of the block. Its clock is ``clknet_leaf_2_fab_clk``, two buffers
from ``fab_clk`` and no gate, as for ``DONE`` (``clknet_leaf_1_fab_clk``).
The check before routing found every bound pin on its net and every other
spare input on its ties.

The flip-flop went into chain 8 between ``u_ahb.startup_count[1]`` (position
50) and ``u_ahb.req_addr[8]``, the link that it lengthens least (1.0 um),
with SE from the scan enable net ``net1802`` of ``u_ahb.req_addr[8]``.
Chain 8 holds 94 flip-flops, and ``scan_out[8]`` follows ``scan_in[8]``
without inversion.

3 Routing and its trials
========================

The first trial routed every changed net in one incremental session of the
router, with the 18 nets that lost a pin or are new kept to M2 to M4. The
router held every other net, but routed ``net2463`` (write data bit 2),
which had gained a pin, again as a whole: its M5 wire at x = 13.07 um went,
and a new one at x = 17.48 um came with a via to M6. Keeping that net to
M2 to M4 as well made the router take its whole wire down to M4, which
removes its M5 shapes just the same.

The second trial joined the new pin after the session, with the old wire
in place. The router kept the old wire but reached the new pin through a
jumper on M5 to M7 near (20.2, 109.5) um, where M3 and M4 are full, and a
layer setting on the net or on the design did not keep the branch lower.
Blockages on M5 to M7 over that area made the router take 112 nets again,
because existing wires lay under them.

The third trial held the old wire of each net that gained a pin as special
wiring of the net, took its old pins but the one nearest the new pins off
the net, and routed the branch on M2 to M4 from that pin. The router then
moved three neighbours to make way, and one of them, ``_3516_``, gained a
via to M5. The last trial held every net with wire on V4 or above as
special wiring too, and allowed the other nets to move on M2 to M4 only.
After the branches were joined to their old wires, the router's check found
no violation and no open.

The changed nets are listed in the following table.

=============================== ===== ====================================================
Nets                            Count How routed
=============================== ===== ====================================================
New outputs and ``overrun_n``   13    Anew, M2 to M4
Lost a pin                      5     Anew, M2 to M4: the two ties of module ``ahb``,
                                      the old read data bits 2 and 8, the chain link
Gained a pin                    11    Old wire kept, branch on M2 to M4
Moved to make way               3     Within M2 to M4: ``_3516_``, ``net2456`` and
                                      ``u_regs._0277_``
=============================== ===== ====================================================

That makes 32 nets whose wires differ in the DEF. The sign-off command
counts 33 nets rerouted.

4 Frozen layout and masks
=========================

Both ECO configurations give these lines from their ``frozen`` check.

.. code-block:: text

   PASS  frozen       18 of 18 items passed
           pass ports: 0 changes
           pass clock_tree: 0 changes
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass layer/V4: 0 changes
           pass layer/M5: 0 changes
           ...
           pass layer/Pad: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

The GDS comparison of releases 1.6 and 1.7 (``make check-eco-layers``) gives
the changed layers in the following table, in merged polygons. Every other
layer of the 42, base layers, M1 and V4 to M9 included, shows no shape
added or removed, and every top-level cell keeps its instance count.

======= ========= ===== ======= ============ ==============
Layer   Shapes    Added Removed Added (um2)  Removed (um2)
======= ========= ===== ======= ============ ==============
M2      456,367   53    25      0.488        0.069
V1      1,606,720 51    26      0.017        0.008
V2      204,011   75    18      0.024        0.006
M3      345,118   55    10      1.104        0.072
V3      84,346    46    1       0.020        0.000
M4      143,707   24    0       1.279        0
======= ========= ===== ======= ============ ==============

.. code-block:: text

   PASS    gds_layers: no base or held layer changed, 6 of 42 layers changed
           (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0)

The masks of the ECO are so M2, M3, M4, V1, V2 and V3. The comparison's
fault run moves one n-well box inside a cell placed once, and fails
("base layers changed: 1/0"), while the same layout against itself and
against a copy with one M2 box added passes.

5 Checks
========

The sign-off command gives these lines for the four configurations on the
two databases.

.. code-block:: text

   SIGNOFF PASS vdec: 30 passed; ...
   SIGNOFF PASS vdec_1200: 30 passed; ...
   SIGNOFF PASS vdec_eco: 30 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS vdec_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels

   vdec_eco   PASS  equiv   6 of 6 items passed
                      pass registers: 5798 of 5798 registers' next states proved equal
   vdec_eco   PASS  rtl     6 of 6 items passed
   vdec_eco   PASS  slack   36 of 36 items passed
                      pass setup/func/SS: 0.12771 ns, ld_valid to u_load.load_gate.gate/ENA
                      pass hold/func/FF: 0.008408 ns, u_unpool.weight_a_copy[43] to [47]/SI
   vdec_eco_1200 PASS slack
                      pass setup/func/SS: 0.044214 ns, ld_valid to u_load.load_gate.gate/ENA

The own checks of ``make signoff-eco`` give these lines.

.. code-block:: text

   PASS    fanout: worst register drives 18 loads, 0 of 5950 over 24
   PASS    stage_spread: 17 ps against 60 ps after routing, core_clk at 1000 ps
   PASS    stage_spread_1200: 17 ps against 60 ps after routing, core_clk at 833 ps
   PASS    vt_share: SLVT 11.9% of 35493 cells against 35%
   PASS    spare_binding: 13 spares in use in ahb, each as the binding list names it
   PASS    spare_cells: 39 of 40 modules whole, 1040 spare cells, 13 in use in ahb
   PASS    spare_reach: largest distance from a row point to a whole module 18.2 um
   PASS    floorplan: every floorplan and scan target met on the ECO'd cells
   PASS    floorplan_faults: the scan check failed on spare_ahb_flop_0 off its chain
   PASS    latency: 6 edges from index read to accumulator over 768 vertices, limit 9
   PASS    sram_gates: every SRAM clock edge in an access cycle, and a gate held open is seen
   PASS    scan_shift: 9 chains of 5781 flip-flops shift from scan_in to scan_out
   PASS    reset_xcheck: ld_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known
   PASS    views / views_1200 / outline / gds_layers / gds_layers_faults

The floorplan check reads the ECO'd cells without the fillers
(``scripts/write_cell_def.tcl``), whose band densities it would otherwise
count at 100%. The scan part gives "chain 8 of 94, 0 unchained, 159 spare
flops apart, 1 in use", and fails with "1 unchained (spare_ahb_flop_0)"
when the flip-flop is bypassed. The spare report fails on a binding list
without ``spare_ahb_nand2_0`` ("is in use ... and not in the binding list")
and on one that also names the tied ``spare_ahb_buf_0`` ("is listed but
still tied"), and its module fault still fails at 37.2 um without
``grid00``. Chain 8 shifts 745 bits with no mismatch in the scan shift
run.

The new paths keep the slacks in the following table, on the sign-off
command's parasitics with the functional constraints.

=================================== ========= ========= ================================
End                                 Setup SS  Hold FF   From
=================================== ========= ========= ================================
``spare_ahb_flop_0/D``              +1002.8   +19.1     ``ahb_hwdata[0]``, ``[2]``
``spare_ahb_flop_0/SI``             +1842.2   +15.2     ``u_ahb.startup_count[1]``
``u_ahb.req_addr[8]/SI``            +1829.5   +22.9     ``spare_ahb_flop_0``
``ahb_hrdata[2]``                   +789.9    +52.2     ``u_ahb.req_addr[0]``, the flop
``ahb_hrdata[8]``                   +812.8    +74.0     ``u_ahb.req_addr[0]``
=================================== ========= ========= ================================

6 Releases 1.6 and 1.7
======================

The figures of both releases at each grade are listed in the following
table (release 1.6 from run 19, release 1.7 from this run).

=========================== ============ ============ ============ ============
Figure                      1.6, 1.0 GHz 1.7, 1.0 GHz 1.6, 1.2 GHz 1.7, 1.2 GHz
=========================== ============ ============ ============ ============
Setup at SS                 +127.8 ps    +127.7 ps    +44.3 ps     +44.2 ps
Hold at FF                  +8.4 ps      +8.4 ps      +8.4 ps      +8.4 ps
Hold at SS                  +22.1 ps     +22.1 ps     +22.1 ps     +22.1 ps
Power on the workload, TT   35.47 mW     35.47 mW     42.33 mW     42.33 mW
IR drop, worst rail         0.48%        0.48%        0.58%        0.58%
Placed cells                35,493       35,493       35,493       35,493
Spare cells in use          0            13           0            13
Registers (synthesis)       5,790        5,791        5,790        5,791
Wire length                 277,731 um   277,861 um   277,731 um   277,861 um
Nets rerouted               n/a          33           n/a          33
Register fanout             18           18           18           18
Stage spread                17 ps        17 ps        17 ps        17 ps
SLVT share                  11.9%        11.9%        11.9%        11.9%
Lines, branches covered     99.83, 99.45 99.83, 99.45 99.83, 99.45 99.83, 99.45
Mutants caught              29 of 30     29 of 30     29 of 30     29 of 30
=========================== ============ ============ ============ ============

7 SLVT share of release 1.6
===========================

Release 1.6's SLVT share fell from release 1.5's 23.3% to 11.9%. The share
at each stage of the release 1.6 build and of a release 1.4 build (the
layout under release 1.5, rebuilt from fa7f137 for this run) is listed in
the following table, with run 19's build of the release 1.6 flow at the
former hold margins of 5 and 3 ps.

=================================== ========= ========= =========
Build                               Placement Tree      Route
=================================== ========= ========= =========
Release 1.4 flow (under 1.5)        7.0%      8.1%      23.3%
Release 1.6 flow, margins 5 and 3   n/a       10.6%     20.9%
Release 1.6 flow, margins 11 and 8  7.7%      10.6%     11.9%
=================================== ========= ========= =========

The share is set in the route stage, by the pass that sizes all cells
together for slack and area before detailed routing ("Resized 7920
instances: ... 5627 VT" for release 1.4's flow, "Resized 3858 instances:
... 2454 VT" for release 1.6's). The two release 1.6 builds differ only in
the hold margins and leave the tree at the same 10.6%, so the cause is the
hold margin of the route stage, 11 ps against 5. The pass keeps hold at
that margin, and a faster SLVT cell also shortens the early paths, so it
turns fewer cells to SLVT. The route stage of the release 1.4 flow, with
the former margin, also ended at 23.3%. No flow change follows from this,
since 11.9% is far under the 35% limit.

8 What failed or went unchecked
===============================

* The first sign-off run failed the design check with 13 bench runs; the
  new tasks then moved into ``test=regs`` (section 1).
* The first ECO netlist left the port buffers of ``ahb_hrdata[2]`` and
  ``[8]`` on their old nets, and ``equiv`` and ``rtl`` failed on those two
  outputs ("2 of 101 outputs differ"). The ECO script now moves both.
* The binding takes module ``ahb`` only and stops if it runs short; the
  choice of a second module by reach (design review O2) is not written,
  since this change did not need it.
* Three neighbours of the changed nets moved within M2 to M4, and no wire
  of another net changed. The sign-off command counts 33 nets rerouted
  against the 32 that differ in the DEF; the difference was not traced.
* The new logic got no mutant in the sign-off command's default draw. The
  other draw of section 1 is not part of the sign-off verdict.
* The GDS comparison counts merged shapes, so a shape moved onto shapes of
  the same layer that already cover the spot does not show, and a moved
  SRAM would not show since its cell is empty. Cells are also held by
  the sign-off command's base layer comparison, which found none moved.
* The floorplan check had stopped on any routed DEF, reading wire shapes
  through a call that the layout tool lacks. It ran only on placed DEFs
  before, where it found no wire, and now reads the shapes one by one.
* The check of section 1 for the event after a core reset bounds the
  delay to ``irq`` with no slack for a third synchronizer edge, which the
  simulator never takes.
* The items of release 1.6 stay listed: the ``SAT_COUNT`` read that
  includes its own increment, surviving mutant 13, the four-instance NPU
  check, DRC windows, Liberty without a late derate, empty SRAM cells in
  the GDS, SRAM IR at view power plus 2 mW, V1, spare cells untested
  until used (159 flip-flops and 1,014 gates and ties), and stage spread
  T1.

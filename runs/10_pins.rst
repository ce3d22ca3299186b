.. ===========================================================================
.. 10_pins.rst: fixed pin plan and a clean block boundary
.. ===========================================================================

==========================================
Run 10: Pin Plan and Block Boundary
==========================================

Release 1.1 let the layout tool's pin placer choose every signal pin inside
an edge region on each run. The pins moved between releases, the buses were
not in bit order, the two streams interleaved on the west edge, and the
layout crossed the outline by up to 0.023 um. This run places every signal
pin from a plan derived from the floorplan (Triglyph-VDEC Design
Specification, section 13.5), keeps every shape inside the outline, and
mends the clock and repair settings that the new pins disturbed. The RTL is
unchanged. The design was built from synthesis to GDS at 4 threads and
signed off by ``make signoff SIGNOFF_ARGS=--record`` at commit c670a4c.

1 Pin plan
==========

The plan was written into the specification and reviewed (findings P1 to P5
of the design review) before the layout change. In brief:

* West edge, M4: ``res_data[0..63]``, ``res_valid``, ``res_ready`` from
  8.124 to 58.044 um at 0.768 um beside the result queue, ``core_rst_n`` at
  60.060 um and ``core_clk`` at mid-height (61.020 um), the point of the
  edge nearest the centre of the clock sinks. ``ld_ready``, ``ld_valid``
  and ``ld_data[0..127]`` from 86.316 to 117.276 um at 0.24 um, above the
  index table's halo, so that no load wire passes the table.
* North edge, M5: the AHB-Lite group with ``fab_clk`` in its middle,
  ``irq`` and chain 8's scan pins, from 9.996 to 34.236 um over the index
  column, where the slave sits, at 0.24 um with each pin clear of the M5
  straps.
* South edge, M5: one ``scan_in``/``scan_out`` pair for each of chains 0
  to 7 (chain 0 in the stream band, chains 1 to 7 at the middles of seven
  equal columns east of the index table) and ``scan_en`` at the middle.

``flow/pin_plan.tcl`` computes every position from the die, the index table
and the straps of the floorplan, never from placed cells, and the floorplan
places the pins with ``place_pin``. The floorplan check holds the placed
pins to the plan (every port once, at its position and layer, none extra);
moved by three tracks, ``ld_data[5]`` makes it fail. ``make pin-table``
writes the pin table of the integration notes from the final DEF, and the
view check compares the LEF with it.

2 Boundary
==========

The outline check, run on the release 1.1 layout, found 31,052 GDS shapes
and 808 DEF objects outside the outline by up to 0.023 um, listed below.

================================ ============================================================
Shapes outside                   Cause
================================ ============================================================
Cell layers of the outermost     The rails, wells and implants of an ASAP7 cell reach 22 nm
rows (layers 7, 10, 16, 18, 19)  past its row, and the rows touched the die edge
M1 and M2 rails, V1 to V4 and    The grid's followpins and via stacks on the outermost rail,
M5 via stacks                    centred on the die edge
M9 supply pins                   The straps ran to the outer edge of that rail
================================ ============================================================

The rows now stop one row short of the north and south edges (450 rows in a
core from 0.27 to 121.77 um), and the index table stands on the core's south
edge at 0.288 um. The grid follows the rows. The outline check on the final
GDS and DEF now reads:

.. code-block:: text

   PASS    outline: GDS 0 shapes, DEF 0 objects outside 183.060 x 122.040 um
   PASS    outline_faults: the check failed once more on both faulty copies

3 What the new pins disturbed
=============================

The first builds with the new pins failed in the tree stage, and their
causes and fixes were as follows.

Load unit gate. With the load pins in the north-west, the placer put the
load unit's clock gate there, and its 954 registers, which stand in every
SRAM's apron, were clocked 70 to 100 ps after the rest of the tree. The
aprons broke the tree stage's 30 ps check, and once delayed to match, the
SRAMs took 1,000 hold buffers and the sign-off port skew check failed at
the ``ld_*`` registers. The floorplan now fixes the gate at the middle of
the bank channel and sizes it to ICGx5, and the SRAM gates to ICGx5 as
well, so that an SRAM and its apron see the same gate delay.

SRAM lag. Behind ICGx5 gates the bank read stage kept 380 ps against 302 ps
at the tree stage (spread 78 ps). The tree stage now sets each SRAM clock at
least 30 ps after the mean register arrival, and hold repair keeps 30 ps
above the setup margin, so that the hold buffers that the lag calls for at
the SRAM inputs go on short branches. Without that margin the gate enables
fell to 306 ps (spread 61 ps) and with it the spread was 35 ps.

Liberty reading of the ports. The view check then found ``ld_ready`` and
``res_valid`` 41 ps short of their budget in the model, because both are
gated by the core reset flag at the end of a five-level buffer tree, and
``scan_en`` 55 ps short. A second repair now times the stream outputs and
``scan_en`` against the ``core_clk`` pin, as the model reads them. It must
swap no threshold voltage: with swaps it moved 1,085 flip-flops to SLVT and
cost 1.9 mW. The port buffers of the streams and AHB-Lite stand at their
pins, because the result buffers sat up to 33 um away, which the model read
up to 19 ps optimistic against the routed slack.

ECO stage. On extracted wires a few ends missed hold by up to 3.7 ps and
the fanout of two result queue copies rose to 28. A new stage between
routing and fill mends only the ends under 2 ps and splits any register net
over 24 loads, and routes only the changed nets. A first version, with a
5 ps hold margin and a design-wide fanout limit, added 988 hold buffers and
227 buffers in 219 nets and cost the bank address stage 34 ps, so both were
narrowed.

4 Before and after
==================

The figures of release 1.1 (run 08) and of this run are compared in the
following table. Port group slacks come from ``scripts/report_port_groups.tcl``
on the hand-off constraints of the functional mode, setup at SS and hold at
FF.

========================================== ====================== ======================
Figure                                     Run 08 (release 1.1)   Run 10
========================================== ====================== ======================
Load stream inputs, setup / hold           +98.6 / +13.0 ps       +122.3 / +9.8 ps
``ld_ready``, setup / hold                 +284.3 / +59.8 ps      +334.6 / +47.2 ps
Result stream outputs, setup / hold        +316.9 / +25.4 ps      +317.3 / +34.9 ps
``res_ready``, setup / hold                +110.9 / +22.4 ps      +206.6 / +3.7 ps
AHB-Lite inputs, setup / hold              +716.6 / +9.2 ps       +672.4 / +7.5 ps
AHB-Lite outputs, setup / hold             +781.1 / +42.6 ps      +790.1 / +38.0 ps
``irq``, setup / hold                      +1,405.9 / +42.4 ps    +1,421.3 / +38.9 ps
Liberty output margin, worst               20.2 ps (``ld_ready``) 46.9 ps (``res_valid``)
Wire length (sign-off)                     263,350 um             272,100 um
Global route, first pass overflow          16,899 tracks          21,613 tracks
Global route, overflow after repair        1 track, then 0        4 tracks, then 0
Detailed route, violations before ECO      0                      0
Hold buffers driving SRAM pins             942                    193
Hold buffers ending only at SRAM pins      2,654                  1,409
Shapes outside the outline (GDS / DEF)     31,052 / 808           0 / 0
Stage spread                               37 ps                  37 ps
Power on the workload, TT                  35.53 mW               35.48 mW
Cells placed, cell area                    34,152, 5,198.2 um2    33,971, 5,182.5 um2
SLVT share                                 18.2%                  12.7%
========================================== ====================== ======================

The stage slacks at SS after routing are listed in the following table.

=============== ========== ========
Stage           Run 08     Run 10
=============== ========== ========
Bank address    287.2      307.9
Bank read       324.0      330.1
Products        310.0      337.4
Tree            317.6      307.8
Accumulate      319.0      345.1
Gate enables    331.1      344.3
Spread          37         37
=============== ========== ========

The worst setup and hold slack of each mode and corner from the sign-off
command are listed in the following table (ps).

======== ================= =================
Mode     Corner            Setup / hold
======== ================= =================
func     SS                +115.5 / +6.5
func     TT                +224.0 / +4.8
func     FF                +287.4 / +1.3
shift    SS                +5,477.6 / +6.5
shift    TT                +5,630.1 / +4.8
shift    FF                +5,715.1 / +1.3
======== ================= =================

Lines from the sign-off command's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/core_clk | 0.040431 ns (at most 0.05)
   hold/func/FF | 0.001254 ns, u_load.weight_wr_addr[5] to u_weight_buffer0.macro/addr_in[5]
   SIGNOFF PASS vdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The layout with its pins is in ``doc/figures/vdec_layout.png`` and the pin
groups, drawn from the final DEF, in ``doc/figures/vdec_pins.png``.

5 Failed or unchecked
=====================

* The worst hold slack is +1.3 ps at FF, at a weight buffer's address pin
  (release 1.1: +2.9 ps). The ECO stage aims at 2 ps on its own extraction,
  and the sign-off extraction reads about 1 ps less. ``res_ready`` keeps
  3.7 ps of hold.
* The port skew at the ``core_clk`` port registers is 40.4 ps against the
  50 ps bound, the load unit's index write data registers being latest.
* The SRAM clocks now lag the mean by 32 to 49 ps at SS, and the read side
  takes 73 hold buffers (31 in run 08). The stage spread passed in every
  build of the final settings, but single stages still moved by 20 to
  40 ps between builds with small changes (design review T1).
* The routed-versus-extracted hold difference, the SRAM lag and the apron
  balance rest on the typical-only SRAM views and are estimates.
* The four-instance arrangement, the 7.56 um gap and routing to the pins
  from the NPU were not checked at the NPU level, and no DRC was run across
  two instances.

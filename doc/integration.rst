.. ===========================================================================
.. integration.rst: hand-off views and integration rules for vdec
.. ===========================================================================

=================================
Triglyph-VDEC Integration Notes
=================================

1 Block
=======

``vdec`` is the mesh-convolution vertex decoder of the NPU, hardened in
ASAP7 as one flat macro that contains seven SRAM macros. The NPU carries
four instances, one for each decoded avatar stream, and all four use the
same views. The datapath runs on ``core_clk`` at 1.0 GHz, or at 1.2 GHz in
the faster grade, and the AHB-Lite slave on ``fab_clk`` at 500 MHz,
asynchronous to it. The ports and registers
are specified in the Triglyph-VDEC Interface Specification, and the
architecture and floorplan in the Triglyph-VDEC Design Specification.

These notes describe release 2.0, which implements the function of
release 1.7, overrun flag included, again in a smaller outline: 170.91 x
113.94 um (19,473.5 um2) against 183.06 x 122.04 um (22,341 um2) in
releases 1.0 to 1.7 (Triglyph-VDEC Design Specification, section 19). The
block is 12.8% smaller, which saves 2,867.5 um2 for each instance and
11,470 um2 for the four of the NPU. The function, register map (``ID``
revision 0x03), ports, modes and targets are those of release 1.7. The
outline and every pin position change, so the LEF changes and release 2.0
is a change of the block's interface (section 2.3).

Release 2.0 signs off one layout at two grades of ``core_clk``: 1.0 GHz,
the grade of the requirements, and 1.2 GHz (833 ps). The grades share the
GDS, the LEF, the netlist, the SPEF and the Liberty models, and differ only
in the constraints (section 4).

Section 12 describes ``vdec_small``, the derivative of release 3.0 with
128-word feature banks, where it differs from ``vdec``. Release 3.0 builds
``vdec`` from the same RTL, and its views equal release 2.0's but for the
names of the four bank macros (section 12.6).

Every figure in these notes comes from run 24 unless another run is named.
The main figures are listed in the following table. The figures of
releases 1.6 and 1.7 are kept in runs 19 and 21.

=================================== ========================== ==========================
Figure                              1.0 GHz                    1.2 GHz
=================================== ========================== ==========================
Outline                             170.91 x 113.94 um         The same layout
Setup slack, func, SS               +110.2 ps                  +26.7 ps
Hold slack, func, FF                +8.0 ps                    +8.0 ps
Setup slack, shift, SS              +5,501.5 ps                +5,501.5 ps
Workload power, TT                  35.6 mW (estimate,         42.5 mW (estimate,
                                    section 8)                 section 8)
Static IR drop, worst rail          0.76% (estimate), limit 3% 0.88% (estimate)
Scan                                9 chains, 5,781 flip-flops The same chains
Spare modules                       52, 1,352 cells            The same modules
=================================== ========================== ==========================

The worst setup end at both grades is the input ``res_ready`` at the
result port registers (``u_result.res_data``, section 4.2). The worst hold
end is the input ``scan_in[0]`` at the first flip-flop of chain 0, and
between registers hold keeps +8.9 ps. Release 1.6 read +127.8 and
+44.3 ps of setup and +8.4 ps of hold (run 19).

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). Setup is closed at SS and hold at SS and FF.

2 Views
=======

Chip integration receives the views in the following table, all built from
the final database of release 2.0 (run 24). One set serves both grades,
except the constraints, of which each grade has its own.

============== ==================== ============= =============================================
View           File                 Corners,      Contents
                                    modes
============== ==================== ============= =============================================
GDS            ``vdec.gds``         none          Routed layout, top cell ``vdec``, with the
                                                  standard-cell layouts of the kit merged. The
                                                  kit ships no layout for its SRAM macros, so
                                                  the three SRAM cells (``fakeram_256x64``,
                                                  ``fakeram_256x128``, ``fakeram7_64x256``)
                                                  are empty and placed seven times, and the
                                                  SRAM layouts must be merged at chip level
LEF            ``vdec.lef``         none          CLASS BLOCK abstract with the outline, 306
                                                  signal pins, VDD and VSS on 16 M9 straps and
                                                  the obstructions of section 3.4
Netlist        ``vdec.v``           none          Final Verilog with the clock tree, the hold
                                                  buffers, the stitched scan chains and the
                                                  spare modules. It holds no tap or fill cells
Liberty        ``vdec_slow.lib``,   SS, FF        Timing model of the ports with the clock
               ``vdec_fast.lib``                  insertion delay, the die area and the leakage.
                                                  The models do not depend on the grade
SPEF           ``vdec_slow.spef``,  SS, FF        Parasitics of the routed block for flat
               ``vdec_fast.spef``                 timing. Both files come from one extraction
                                                  and are identical, because one set of RC
                                                  rules serves both corners
SDC            ``vdec_func.sdc``,   func, shift   Constraints of the final layout at 1.0 GHz,
               ``vdec_shift.sdc``                 with propagated clocks, port delays
                                                  referenced to the mean clock arrival
                                                  (section 4.1) and ``scan_en`` held at 0 or 1
SDC            ``vdec_1200_func``   func, shift   The same at 1.2 GHz. The shift constraints
               ``.sdc``,                          are those of the 1.0 GHz grade
               ``vdec_1200_shift``
               ``.sdc``
============== ==================== ============= =============================================

Every shape of the GDS and every object of the DEF lies inside the outline.
In release 1.1 the rails, wells and via stacks of the outermost rows
reached 0.023 um past the north and south edges.

2.1 Release 1.6
---------------

Release 1.6 was implemented again from RTL that held release 1.5's
saturation count, in the outline and with the pins of release 1.2. It
added 40 spare modules for later metal-only changes and a hold margin of
at least 6 ps beyond the 8 ps uncertainty at FF for the NPU's flat timing
of four instances (+8.4 ps, run 19). Its LEF was byte for byte release
1.5's.

2.2 Release 1.7
---------------

Release 1.7 was release 1.6 with the overrun flag made in metal alone, on
13 spare cells of module ``ahb`` (Triglyph-VDEC Design Specification,
section 18). Only M2, M3, M4, V1, V2 and V3 changed, the LEF and the SDC
were byte for byte release 1.6's, and the spare flip-flop that holds
``OVERRUN`` joined chain 8 as its 94th stage (run 21). Release 1.7 remains
buildable from its commit (b6d0a64) in the outline of 183.06 x 122.04 um.
Release 2.0 takes its function into the RTL and replaces it.

2.3 Release 2.0
---------------

What release 2.0 changes for the NPU, against release 1.7, is listed in the
following table.

=================================== ==================================================
Item                                Release 2.0 against release 1.7
=================================== ==================================================
Boundary                            Changed: outline 170.91 x 113.94 um in place of
                                    183.06 x 122.04 um, and every pin moved (section
                                    3.3). Port names, edges, layers and pin order
                                    are unchanged
Abstract (LEF)                      Changed: outline, pin positions, the load pins at
                                    0.192 um, and 16 M9 and 11 M8 supply straps in
                                    place of 18 and 12 (sections 3.4 and 8)
Register map and function           Unchanged: ``IRQ_STATUS.OVERRUN`` and ``ID``
                                    revision 0x03, now from the RTL (section 6.2)
GDS, netlist, SPEF, Liberty, SDC    New layout of the same function. The port
                                    budgets of the SDC files are unchanged
                                    (section 4.2)
Hold margin                         At least 6 ps beyond the 8 ps uncertainty at FF at
                                    both grades (+8.0 ps)
Spare modules                       52 modules and 1,352 cells, all whole and free
                                    (section 2.4)
Scan                                Chains 0 to 7 of 710 or 711 flip-flops and chain
                                    8 of 94, with the output polarities of release
                                    1.7 (section 9)
=================================== ==================================================

The NPU floorplan must therefore change the following for release 2.0:

* the footprint of each instance (section 3.1),
* the pitch of the column, 121.5 um (section 3.2),
* every pin position, from the new LEF, the load pins at 0.192 um among
  them (section 3.3),
* the positions of its M8 and M9 straps over the block (sections 3.4 and
  8),
* the table of spare modules for any later metal-only change (section
  2.4).

2.4 Spare modules
-----------------

A later change of the function can be made in metal alone with the spare
modules in the following table, written by ``make spare-table`` from the
final database. The block holds 53 modules, 12 beside the registers of a
unit and 41 on a grid over the core or at row points that the grid leaves
too far from a module (Triglyph-VDEC Design Specification, section 17). Each module holds four NAND2, four NOR2, four inverters, two
AOI21, two OAI21, two XOR2, two buffers (all RVT, x1 or x2), four SDFHx1
scan flip-flops (LVT), a high and a low tie cell, under the instance
prefix ``spare_NAME_``, in a footprint of four rows by 3.6 um. Gate inputs
are tied and outputs open. The flip-flops have D, SI and SE tied and take
their clock from a leaf of the ungated tree of the listed clock. The
position is the mean of the module's cell centres. Release 2.0 uses no
spare cell, so every module is whole.

Distances are Manhattan (the sum of the distances in x and y), because
that is the wire a metal-only change pays. Every point of the rows lies
within 18.3 um of the centre of a whole module (limit 20 um, run 39), so a change
of about 20 gates and four flip-flops finds one module close by. Releases
1.6 and 1.7 measured 18.2 um in a straight line, which is 25.7 um as a
Manhattan distance.

.. include:: spare_table.rst

3 Placement and pins
====================

3.1 Outline and orientation
---------------------------

The outline is 170.91 x 113.94 um (19,473.5 um2, the height of 422 rows
and the width of 3,165 sites), with the origin at the lower left corner.
The core holds 420 rows from 0.27 to 113.67 um (19,381.2 um2) and reaches
the east and west edges, and the SRAMs lie inside it. Every shape of the
GDS and every object of the DEF lies inside the outline, pins included,
which the project's outline check confirms on each build. The outline is
derived in the Triglyph-VDEC Design Specification, section 13.1, its bands
in section 13.2 and their density in section 13.3.

The four instances are placed in R0, in one column along the NPU's shared
memory, west edges in line, at a pitch of 121.5 um (section 3.2). Every
instance then presents the same pins at the same offsets from its origin,
the streams face the memory on the west and AHB-Lite faces the fabric on
the north, as the NPU needs. The LEF carries no SYMMETRY statement. The
pins of the other orientations are listed in the following table for
reference only.

=========== =========== ==================================== =========== ====================
Orientation Stream pins AHB-Lite, ``irq``, ``fab_*`` pins    Scan pins   M9 pair, west to east
=========== =========== ==================================== =========== ====================
R0          West        North, near the west corner          South       VSS, VDD
MX          West        South, near the west corner          North       VSS, VDD
MY          East        North, near the east corner          South       VDD, VSS
R180        East        South, near the east corner          North       VDD, VSS
=========== =========== ==================================== =========== ====================

MX moves AHB-Lite and ``irq`` to the south edge. MY and R180 turn the
streams away from the memory and put the north and south pins off the M5
track grid, because the width is not a whole number of M5 pitches from the
first track. Rotated placements are not allowed.

3.2 Spacing between instances
-----------------------------

Nothing of the block crosses its outline, so two instances could abut
without shorts. They must not, because every signal pin touches an edge and
the block blocks M1 to M7 over its whole outline (section 3.4). An abutted
neighbour would cover the pins of that edge, and the NPU could not reach
them. The gap in the following table is recommended between the instances
of the column. It was derived from the pin layers and was not checked by
DRC or routing at the NPU level.

=========== ======== ==================================================================
Gap         Value    Derivation
=========== ======== ==================================================================
North-south 7.56 um  The instance pitch is 121.5 um, 113.94 um of block and the gap of
                     release 1.6's derivation. The gap holds 157 M4 and 118 M6 tracks
                     for the 91 north pins of the instance below and the 17 south pins
                     of the instance above, which leave on M5 and turn west to the
                     fabric and the scan controller
=========== ======== ==================================================================

The pitch of 121.5 um is not a multiple of the 21.6 um pitch of the
block's M8 straps (section 3.4). The M8 straps of successive instances are
therefore offset by 8.1 um from one another (6 x 21.6 = 129.6 = 121.5 +
8.1 um), and the NPU's M8 straps cannot run in one grid over all four.
They must stop at each instance, and the NPU reaches the block's supply
through the M9 pins (section 8). An NPU that needs one M8 grid over the
whole column must take a pitch of 129.6 um (gap 15.66 um), at 32.4 um more
column height. The columns are compared in the following table.

=================================== ============= ============= ===============
Column of four                      Release 2.0   Release 2.0   Releases 1.0
                                    at 121.5 um   at 129.6 um   to 1.7
=================================== ============= ============= ===============
Height, four pitches                486.0 um      518.4 um      518.4 um
Width                               170.91 um     170.91 um     183.06 um
One NPU M8 grid over the column     No            Yes           Yes
=================================== ============= ============= ===============

The M9 supply pins of the block end 0.26 um inside the north and south
edges, so the NPU's M9 straps connect to them over the block (section 8).

3.3 Pins
--------

Every signal pin has the fixed position of the pin plan (Triglyph-VDEC
Design Specification, section 13.5). Release 2.0 derives the plan again
from its outline by the rules of release 1.2, so every pin has moved
against release 1.7. The groups are summarized in the following table.
Positions are pin centres along the edge, counted from the south corner on
the west edge and from the west corner on the north and south edges. The
east edge has no pins.

======= ================================================ ===== =========== =================
Edge    Group, in order of position                      Layer Pitch (um)  Position (um)
======= ================================================ ===== =========== =================
West    ``res_data[0]`` to ``res_data[63]``,             M4    0.768       4.092 to 54.012
        ``res_valid``, ``res_ready``
West    ``core_rst_n``                                   M4                56.028
West    ``core_clk``                                     M4                56.988
West    ``ld_ready``, ``ld_valid``,                      M4    0.192       86.316 to 111.084
        ``ld_data[0]`` to ``ld_data[127]``
North   ``ahb_hwdata``, ``ahb_haddr``, ``ahb_htrans``,   M5    0.240, and  3.996 to 28.236
        ``ahb_hsize``, ``ahb_hwrite``, ``ahb_hsel``,           past straps
        ``ahb_hready``, ``fab_rst_n``, ``fab_clk``,
        ``ahb_hreadyout``, ``ahb_hresp``,
        ``ahb_hrdata``, ``irq``, ``scan_in[8]``,
        ``scan_out[8]``
South   ``scan_in[k]``, ``scan_out[k]`` for chains 0 to  M5    one pair a  1.884 to 160.572
        7                                                      column
South   ``scan_en``                                      M5                85.596
======= ================================================ ===== =========== =================

Each bus runs in bit order from bit 0 at the south or west end. Every pin
is 0.024 um wide and 0.084 um deep and touches the die edge. The west edge
holds 198 pins over 107.0 um, the north edge 91 over 24.2 um and the south
edge 17, 306 signal pins in all. Each pin is listed in the following
table, which is written from the final layout by ``make pin-table`` and
checked against the LEF by the view check.

.. include:: pin_table.rst

The edges, layers and order of the groups are those of release 1.2. In
release 1.7 the result pins ran from 8.124 to 58.044 um, ``core_clk``
stood at 61.020 um, the load pins ran at 0.240 um from 86.316 to
117.276 um, the north group from 9.996 to 34.236 um and the south pairs
from 4.860 to 172.284 um. The load pins now stand four tracks apart in
place of five, because five tracks no longer fit between the index
table's halo and the top row. ``core_clk`` stays at mid-height.

3.4 Routing over the block
--------------------------

The layers over the block are used as in the following table, as stated by
the LEF of run 24.

========== =================================================================================
Layer      Over the block
========== =================================================================================
M1 to M7   Blocked over the whole outline, and no further
M8         Blocked only by 11 horizontal straps of 1.6 um at 21.6 um pitch, VSS from
           y = 3.47 + 21.6 k um (k = 0 to 5) and VDD from y = 6.67 + 21.6 k um
           (k = 0 to 4). The channels between pairs are 16.8 um wide, and the
           northernmost VSS strap (111.47 um) has no VDD strap beside it
M9         Nothing but the 16 vertical VDD and VSS pin straps of section 8. The channels
           between pairs are 16.8 um wide
========== =================================================================================

The NPU may route on M8 and M9 in the channels between the strap pairs. Its
wires there lie over the block's M7 and M8 wiring, and their coupling is not
in the block's SPEF. At the pitch of 121.5 um the M8 channels of
neighbouring instances do not line up (section 3.2).

4 Clocks and port timing
========================

4.1 Clocks
----------

The block takes the clocks in the following table. Neither clock is divided
inside the block, and every register samples on the rising edge. The SRAM
macros take ``core_clk`` through clock gates (section 4.4).

=============== ========== ========== ================================================
Clock           Func       Shift      Requirement
=============== ========== ========== ================================================
``core_clk``    1.0 GHz,   100 MHz    Closed with 30 ps setup and 8 ps hold uncertainty
                or 1.2 GHz            (period 1,000 ps or 833 ps)
``fab_clk``     500 MHz    100 MHz    Asynchronous to ``core_clk`` in both modes.
                                      Closed with 60 ps setup and 8 ps hold uncertainty
=============== ========== ========== ================================================

The clock insertion delay of the Liberty models is listed in the following
table, for the rising edge at an input transition of 20 ps, read from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin. The assumed driver gives 22.7 ps at either clock port. The models
tabulate the delay from 0 to 319 ps of input transition.

=============== ======== ============== ============== ==================
Clock           Corner   Minimum (ps)   Maximum (ps)   Pin capacitance
=============== ======== ============== ============== ==================
``core_clk``    SS       187.5          250.6          3.00 fF
``core_clk``    FF       121.7          159.0          3.49 fF
``fab_clk``     SS       42.0           46.3           3.00 fF
``fab_clk``     FF       29.0           31.7           3.49 fF
=============== ======== ============== ============== ==================

The tree is built from SLVT buffers from release 1.3. Release 1.2 read
303.0 to 396.5 ps at ``core_clk`` at SS, and release 1.6 read 178.1 to
253.2 ps at SS and 110.4 to 155.6 ps at FF (run 19). The maximum is the
SRAM clocks, which the tree sets after the mean register arrival, with lag
buffers at the index table and the feature banks and none at the weight
buffers (Triglyph-VDEC Design Specification, section 13.7). The models are
the same for both grades.

The tree is shared by both grades. Its insertion delay in the final layout,
from the clock port without derates, and its skew, the spread of the
arrivals over the 5,896 ``core_clk`` registers, the 204 spare flip-flops
on ``core_clk`` included, are listed in the following table (run 24). The
SRAM clock pins arrive 239.6 to 260.7 ps at SS, 180.4 to 197.9 ps at TT
and 147.9 to 164.1 ps at FF, up to 37 ps after the mean register arrival
of 223.5 ps at SS.

======== =================== ================== ==============
Corner   ``core_clk``        Skew at the        ``fab_clk``
         registers           registers
======== =================== ================== ==============
SS       208.3 to 238.6 ps   30.2 ps            53.4 to 55.0 ps
TT       159.7 to 180.7 ps   21.1 ps            40.6 to 42.0 ps
FF       132.2 to 151.1 ps   18.9 ps            33.4 to 35.0 ps
======== =================== ================== ==============

The skew at SS fell from 42.0 ps in release 1.6 (run 19) to 30.2 ps. The
249 SLVT buffers of the tree leak 6.39 uW at TT and 4.07 uW at FF, which
is 8.3% and 8.5% of the standard cells' leakage and 0.65% and 0.43% of the
block's with the SRAM views (39.6 uW and 2.7% at SS). The same tree in
RVT buffers would leak 0.064 uW at TT, so the shared SLVT tree costs an
instance about 6.3 uW at TT, and in exchange shortens every clock-to-output
arc of the models. In release 1.6 (run 19) the 245 buffers leaked 5.97 uW
at TT.

The port budgets of section 4.2 are counted from the mean arrival of the
clock at the block's registers. The block's constraints take a register clock
pin at that mean arrival as the reference of every port delay; the
hand-off constraints name the register chosen on the routed parasitics of
the slow corner (section 14). When the NPU
balances the insertion delay of each instance like the clock of its own
registers, each budget is a time after the clock edge at the NPU's registers.

4.2 Port budgets
----------------

In functional mode the NPU must meet the port budgets in the following
table, at the grade at which it runs the block. Each input must arrive
within its input delay after the clock edge, and each output is available
to the NPU after its output delay. Minimum delays are 0 ps. Every input is
modelled as driven by ``BUFx2_ASAP7_75t_L`` and every output as loaded with
4 fF.

=================================================== ========== ============== ==============
Ports                                               Clock      1.0 GHz        1.2 GHz
=================================================== ========== ============== ==============
``ld_valid``, ``ld_data``, ``res_ready``, input     core_clk   500 ps         500 ps
``ld_ready``, ``res_valid``, ``res_data``, output   core_clk   450 ps         450 ps
``scan_en``, ``scan_in[7:0]``, input                core_clk   400 ps         333.2 ps
``scan_out[7:0]``, output                           core_clk   400 ps         333.2 ps
AHB-Lite inputs                                     fab_clk    800 ps         800 ps
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``    fab_clk    800 ps         800 ps
``irq``, output                                     fab_clk    400 ps         400 ps
``scan_in[8]``, ``scan_out[8]``                     fab_clk    800 ps         800 ps
=================================================== ========== ============== ==============

The stream delays are the same at both grades, as the NPU's end of each
stream is its shared memory, which does not get faster with ``core_clk``.
Releases 1.3 to 3.0 were signed off with 50% and 45% of the period at
1.2 GHz (416.5 ps and 374.85 ps). The scan budgets are 40% of the period,
and the ``fab_clk`` budgets stay. ``ld_ready`` and ``res_ready`` take the
budget of their direction, not of their stream. ``scan_en`` stays at 0 in
functional operation (section 9). In shift mode both clocks run at
100 MHz and every port has 4 ns, 40% of the period, at both grades.
Section 13 gives the slack of each stream port group and the window in
which its registers are clocked.

``core_rst_n`` and ``fab_rst_n`` are not timed against a clock. Inside the
block their wires are held to one ``core_clk`` period in functional mode,
and they have no hold requirement. Eleven inputs are not read and have no
arc: ``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[0]`` and
``ahb_hwdata[23:19]``.

4.3 Timing models
-----------------

The Liberty models of run 24 hold 183 setup arcs, 181 hold arcs and a
clock-to-output arc at each of the 110 outputs, as those of run 19. Each
clock-to-output arc appears twice, the early times in the group that
carries an ``sdf_cond`` and the late times in the other. The models
contain no combinational arc, so no path runs from an input port to an
output port without a register. They were written without driving cells,
so the NPU's own drivers and loads apply.

The clock-to-output arcs carry no late derate of the block. The NPU must
apply its own 5% late OCV derate to each instance, as the block was closed
with it. Releases 1.3 to 3.0 read each ``core_clk`` output as the period
less the budget less 1.05 times the arc at SS, before uncertainty, with
the margins in the following table. From release 3.1 that reading is
information only. It counts the whole insertion delay in each output arc
and leaves out the uncertainty, and on the same basis every input with a
0 ps minimum delay would need about the FF insertion delay (130 ps) of
delay to meet hold, so no NPU could meet the inputs on it. Section 13.2
gives the readings of release 3.1 on the basis of the mean register
arrival.

============== =============== ============= ============= ============= =============
Output         Worst arc at    Release 2.0,  Release 2.0,  Release 1.6,  Release 1.6,
               SS (2.0)        1.0 GHz       1.2 GHz       1.0 GHz       1.2 GHz
============== =============== ============= ============= ============= =============
``res_valid``  325.2 ps        +208.6 ps     +116.7 ps     +184.2 ps     +92.3 ps
``res_data``   368.5 ps, bit 3 +163.0 ps     +71.2 ps      +184.5 ps     +92.6 ps
``ld_ready``   327.8 ps        +205.8 ps     +113.9 ps     +185.5 ps     +93.7 ps
``scan_out``   398.5 ps, bit 0 +181.6 ps     +81.4 ps      +173.2 ps     +73.0 ps
============== =============== ============= ============= ============= =============

The arcs are read at the clock port's transition of the port slack report
(22.7 ps) and the 4 fF load of the constraints. The arcs of release 1.3
were 84 to 162 ps shorter than in release 1.2, mostly from the SLVT clock
tree. The input setup arcs grew as the tree shortened. In run 24 the worst
of a stream input is 136.9 ps at ``res_ready``, which leaves 279.6 ps of
the 416.5 ps budget at 1.2 GHz (release 1.6: 119.8 ps at ``ld_valid``,
run 19). Releases 1.3 to 3.0 repaired the stream outputs against the
``core_clk`` pin for this reading. The buffer of each stream and AHB-Lite
port stands at its pin. Every port of the SS model agrees with the
routed slack within 10 ps at both grades (largest difference 8.0 ps, at
``scan_out[0]``, run 24).

No data port reaches an SRAM without a register between, so the port arcs
contain no SRAM delay. Only ``core_clk`` reaches the SRAMs, through their
clock gates (section 4.4).

4.4 SRAM clock gates
--------------------

Each of the seven SRAM macros takes ``core_clk`` through a clock gate inside
the block. The gate is an ICGx5 cell in the macro's wrapper, placed beside
the macro's clock pin. It is enabled only in a cycle in which that macro is
read or written, so the macro sees no clock edge while it is idle, and it is
open whenever ``scan_en`` is high. The entries of the result queue's beat
array (13 from release 3.1, 15 before) hang on one more gate, which is
enabled by reset or by a beat written into the array, and its two
prefetch registers of release 3.1 on another.

Nothing at the ports changes. The gates add no port, mode, budget or reset
requirement, and the NPU drives ``core_clk`` and ``scan_en`` as before.

The power of the macros therefore follows their access rate. The share of
cycles in which each macro was read or written in the workload run of the
gate check is listed in the following table.

================= ====== =========================
SRAM              Count  Cycles accessed
================= ====== =========================
Index table       1      2.9%
Feature bank      4      38.8 to 50.8%
Weight buffer     2      48.5% each
================= ====== =========================

A workload that accesses the macros more often draws more power than
section 8 gives. A macro accessed in every cycle takes 2.69 mW at its clock
pin, as every macro did in release 1.0. In a scan capture cycle a macro is
clocked only if the captured state reads or writes it.

4.5 Speed grades
----------------

The NPU runs every instance at one of the grades in the following table and
sets what the table lists for it. Both grades use the same GDS, LEF,
netlist, SPEF and Liberty models.

=================================== ========================== ==========================
Item                                1.0 GHz                    1.2 GHz
=================================== ========================== ==========================
``core_clk`` period                 1,000 ps                   833 ps
Block constraints                   ``vdec_func.sdc``,         ``vdec_1200_func.sdc``,
                                    ``vdec_shift.sdc``         ``vdec_1200_shift.sdc``
Stream inputs, outputs              500 ps, 450 ps             500 ps, 450 ps (416.5 ps,
                                                               374.85 ps up to release 3.0)
Scan ports, functional mode         400 ps                     333.2 ps
AHB-Lite, ``irq``, shift mode       800 ps, 400 ps, 4 ns       800 ps, 400 ps, 4 ns
Minimum ``core_rst_n`` length       16 edges, 16 ns            16 edges, 13.3 ns
Workload power at TT                35.4 mW (goal 40.0)        42.2 mW (goal 48.0)
Static IR drop of the block         0.75% (estimate)           0.86% (estimate)
Sign-off                            SIGNOFF PASS, run 35       SIGNOFF PASS, run 35
=================================== ========================== ==========================

5 Resets
========

The NPU provides the resets in the following table. Both are active low, and
both edges of each are synchronized inside the block, so assertion and
release need no timing against a clock.

=============== ========================== ===================================================
Port            Minimum length             Behaviour
=============== ========================== ===================================================
``core_rst_n``  16 rising edges of         ``ld_ready`` and ``res_valid`` are low from the
                ``core_clk``               second ``core_clk`` edge after assertion until the
                                           reset ends. The first load beat can be accepted on
                                           the fourth ``core_clk`` edge after release
``fab_rst_n``   8 rising edges of          ``ahb_hreadyout`` is low from the second
                ``fab_clk``                ``fab_clk`` edge after assertion until the sixth
                                           edge after release. The first transfer can start
                                           on the seventh ``fab_clk`` edge after release
=============== ========================== ===================================================

Both clocks must run during either reset, because each domain must see the
other's reset flag. Either reset may come first, alone or together with the
other. A pulse shorter than the minimum length is outside the specification.
The effects of each reset alone are listed in the Triglyph-VDEC Interface
Specification, section 3.1, and the lengths are derived in the Triglyph-VDEC
Design Specification, section 10.2.

The ``ahb_hreadyout`` figures are those of the Triglyph-VDEC Interface
Specification, section 3.1, and agree with the RTL. The internal reset flag clears on the
second ``fab_clk`` edge after ``fab_rst_n`` rises, and ``ahb_hreadyout``
stays low for four more cycles, up to the sixth edge. An interconnect that
expects every slave to drive HREADYOUT high during reset must not select the
block in that time. The outputs are undefined until the first reset of their
domain has taken effect, because every reset inside the block is
synchronous.

A core register access ends with an ERROR response while the core domain is
in reset, and until the fabric domain has seen the end of the core reset (up
to three ``fab_clk`` cycles) and for two cycles after.

6 AHB-Lite slave
================

The AHB-Lite slave runs on ``fab_clk`` and takes every transfer as a 32-bit
access to the word at ``ahb_haddr[11:2]``. The responses are listed in the
following table.

=================================== ========================= ====================
Access                              Wait states (fab_clk)     Response
=================================== ========================= ====================
``ID``, ``IRQ_STATUS``,             0                         OKAY
``IRQ_ENABLE``
``CTRL``, ``STATUS``, ``LAYER``,    4 to 6                    OKAY, or ERROR
``QUANT``, ``SAT_COUNT`` (1.5)                                around a core reset
Unlisted addresses, IDLE and BUSY   0                         OKAY
=================================== ========================= ====================

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high and the second with both high. From release 1.5
``SAT_COUNT`` is a core register as well.

The core registers are reached across the clocks. The fabric side registers
and holds the address, direction and write data, and flips a request toggle
that a two-flop synchronizer carries into ``core_clk``. The core side
performs the access, holds the read data and returns an acknowledge toggle
through a two-flop synchronizer into ``fab_clk``. The wait states come from
these two synchronizers (Triglyph-VDEC Design Specification, section 9.1).
Every path between the domains is bounded to one ``core_clk`` period
(1.0 ns or 833 ps), and none is timed for hold. No combinational path crosses between the domains, and none runs from
an input port to an output port.

6.1 Saturation count and revision
---------------------------------

Release 1.5 changes the register map in two places, listed in the following
table. Every other register, field and response is that of release 1.4.

========= ============== ================================== ==================================
Offset    Register       Release 1.4                        Release 1.5
========= ============== ================================== ==================================
0x000     ``ID``         0x5644_0104                        0x5644_0204, revision 0x02 in bits
                                                            15:8
0x018     ``SAT_COUNT``  Unlisted: reads 0, no wait state   Read-only core register, bits 15:0
                                                            hold the count, writes are ignored
========= ============== ================================== ==================================

The NPU's software should read ``ID`` once and use ``SAT_COUNT`` only where
bits 15:8 read 0x02 or more. It reads ``SAT_COUNT`` after ``DONE``, when
``BUSY`` is clear, and gets the number of outputs of that pass that
saturation changed: convolution outputs above 127, or below -128 with
``RELU`` clear, and unpooling outputs outside -128 to 127 (Triglyph-VDEC
Interface Specification, section 4.4). The count holds until the next
accepted start, survives a fabric reset and a refused start, and is cleared
by a core reset. A read during a pass is allowed and returns the count so
far. The core edge that takes a read, and the edge at which each output is
counted from its result beat, are given in the Triglyph-VDEC Interface
Specification, section 4.5, and the testbench checks both from release
3.3. Dividing by the pass's output count (V x 4 x GROUPS for a
convolution, V x 8 x CHUNKS for unpooling) gives the clipping rate from
which the next layer's ``SHIFT`` can be tuned.

6.2 Overrun flag and revision 0x03
----------------------------------

Release 1.7 changes the register map in two places, listed in the
following table. Every other register, field and response is that of
release 1.6, and release 2.0 keeps this map.

========= ============== ================================== ==================================
Offset    Register       Release 1.6                        Release 1.7
========= ============== ================================== ==================================
0x000     ``ID``         0x5644_0204                        0x5644_0304, revision 0x03 in bits
                                                            15:8
0x020     ``IRQ_STATUS`` Bits 1:0, bit 2 reads 0            Bit 2 ``OVERRUN``, sticky, W1C
========= ============== ================================== ==================================

``OVERRUN`` tells the NPU's software that a second pass completed while
``DONE`` of the first was still set, so that one interrupt service may
stand for two completions. The software reads ``ID`` once and uses
``OVERRUN`` only where bits 15:8 read 0x03 or more. It clears ``DONE`` and
``OVERRUN`` together by writing 0x5, and should write 0 to the bits that
are not listed (Triglyph-VDEC Interface Specification, section 4.2).

7 Interrupt
===========

``irq`` is an active-high level, registered in the ``fab_clk`` domain. It is
high in the cycle after ``IRQ_STATUS & IRQ_ENABLE`` becomes non-zero and low
in the cycle after it becomes zero, so the NPU clears it by a W1C write of
``IRQ_STATUS`` or by clearing ``IRQ_ENABLE``. ``OVERRUN`` (release 1.7) has
no enable and does not raise ``irq``. Its output delay is 400 ps in
functional mode and 4 ns in shift mode. A fabric reset clears it, and a core
reset leaves it unchanged.

8 Power
=======

VDD and VSS are pins on the M9 straps in the following table. Each strap is
1.6 um wide and runs from 0.261 to 113.679 um, inside the outline, so the
NPU's M9 grid connects to it over the block. The positions are those of R0,
measured from the west edge to the west side of the strap. Release 1.7 had
nine straps of each net on the same pitch.

======= ===== ====== ==================================
Net     Layer Straps Position (um), k = 0 to 7
======= ===== ====== ==================================
VSS     M9    8      3.2 + 21.6 k
VDD     M9    8      6.4 + 21.6 k
======= ===== ====== ==================================

In MY and R180 the VDD strap of each pair lies west of the VSS strap, VDD at
11.71 + 21.6 k um and VSS at 14.91 + 21.6 k um, so the NPU grid over a
mirrored instance must follow that order. The M9 straps keep their pitch
from instance to instance, because every instance of the column stands at
the same x, while the M8 straps do not (section 3.2).

The power figures of run 24 at 1.0 GHz are listed in the following table,
beside the workload power of earlier releases. The sign-off command reports
power at TT only. Its configuration counts each SRAM at the power of the
macro's typical view plus 2 mW, 14.0 mW for the seven, so every figure here
that includes the SRAMs is an estimate.

=================================== ==================== ==========================================
Figure                              Value                Condition
=================================== ==================== ==========================================
Power on the workload               35.6 mW              TT, 0.70 V, functional mode, both clocks
                                                         at full rate. Release 1.0 (run 06)
                                                         took 48.8 mW, releases 1.1 and 1.2
                                                         (runs 08 and 10) 35.5 mW, releases 1.4
                                                         and 1.5 (runs 15 and 17) 35.6 mW and
                                                         release 1.6 (run 19) 35.5 mW
SRAMs, of that power                22.6 mW              The configured 14.0 mW included
SRAM views alone                    8.6 mW               The SRAMs without the configured 14.0 mW
Clock network, of that power        2.2 mW
Leakage, of that power              1.0 mW
Supply current                      50.9 mA              TT, the workload power at 0.70 V
Supply current at SS                56.5 mA (estimate)   The TT power at 0.63 V. No SS power
                                                         figure was reported
Leakage in the Liberty models       1.45 mW SS,          SRAMs counted at typical in both
                                    0.95 mW FF
Static IR drop, VDD                 0.76% (5.34 mV)      TT, limit 3% of the supply
Static IR drop, VSS                 0.64% (4.49 mV)      TT, limit 3% of the supply
=================================== ==================== ==========================================

At 1.2 GHz the workload takes 42.5 mW at TT, against the goal of 48.0 mW,
which counts each SRAM at 2.4 mW. That is 60.7 mA at 0.70 V. The static
drop is 0.88% on VDD (6.14 mV) and 0.77% on VSS (5.39 mV), where the worst
point of VSS moves to feature bank 1 near (43.1, 77.9) um. Release 1.6
took 42.3 mW at 1.2 GHz (run 19). Up to release 1.3 the figures at
1.2 GHz were estimates scaled from 1.0 GHz (42.5 mW and 0.58%), because
the testbench's workload run failed its throughput bound at 833 ps
(Triglyph-VDEC Design Specification, section 15.2).

The SRAM power depends on the workload through the clock gates of
section 4.4. The IR drop is measured from the block's M9 pins, with the
supply taken as ideal at those pins. At 1.0 GHz the worst point of VDD lies
at feature bank 3 (``u_feature_bank3.macro``) near (79.8, 78.2) um, and
that of VSS at the clock buffer ``clkbuf_leaf_0_core_clk`` near (90.9,
59.1) um. Release 1.6 dropped 0.46% on VDD and 0.48% on VSS at 1.0 GHz
over 18 M9 straps (run 19). The grid of release 2.0 keeps every layer's
width, pitch and offset in a smaller outline (Triglyph-VDEC Design
Specification, section 13.6). The NPU's own drop to the pins adds to the
block's and must be budgeted at the NPU level.

9 Scan
======

The block is fully scanned with the nine chains in the following table
(run 24). Chain 8 holds every functional ``fab_clk`` flip-flop, and no
chain mixes the clocks, so no lockup latch is needed. Each chain runs from
``scan_in[n]`` to ``scan_out[n]``.

======= ============== ============ =====================
Chain   Clock          Flip-flops   At ``scan_out[n]``
======= ============== ============ =====================
0       ``core_clk``   710          As shifted in
1       ``core_clk``   711          Complemented
2       ``core_clk``   711          Complemented
3       ``core_clk``   711          Complemented
4       ``core_clk``   711          Complemented
5       ``core_clk``   711          Complemented
6       ``core_clk``   711          Complemented
7       ``core_clk``   711          Complemented
8       ``fab_clk``    94           As shifted in
======= ============== ============ =====================

The chain lengths and polarities are those of release 1.7. The ``OVERRUN``
flip-flop (``u_ahb.irq_overrun``) is now a functional flip-flop of chain 8,
at position 19. Chain 8 had 93 flip-flops in release 1.6 and gave the
complement at ``scan_out[8]``. The 208 spare flip-flops (section 2.4) stand
on no chain and are untested until a change puts one to use.

The scan flip-flop of the kit (SDFH) has only an inverted output, QN, and
every stage takes SI from the QN of the stage before. Most links are a
direct wire or buffers, and the few that pass inverters pass an even number
of them, so no link adds an inversion. The ends of every chain reach their
pins through buffers alone. A chain of even length therefore delivers the
shifted pattern unchanged at ``scan_out``, and a chain of odd length
delivers its complement. The flip-flop at position k, counted from 0 next
to ``scan_in``, is loaded with the ``scan_in`` bit complemented k times,
and a value it captures leaves at ``scan_out`` complemented L - k times,
where L is the chain length. The tester patterns must be generated from the netlist of the release that is
taken (run 13 for release 1.4, run 17 for release 1.5, run 19 for release
1.6, run 21 for release 1.7, run 24 for release 2.0), which holds its
order. Chains 0 to 7 have their pins on the south edge and chain 8 on the
north edge beside the AHB-Lite pins (section 3.3).

Shift mode has ``scan_en`` at 1 and both clocks at 100 MHz, and every clock
gate is open while ``scan_en`` is high. ``scan_en`` must be held at 0 in
functional operation, where each ``scan_out`` follows the last flip-flop of
its chain and must be ignored. The ten first-stage flip-flops of the
synchronizers stay plain flip-flops on no chain, so no chain starts or ends
on one.

``scan_en`` has an input delay of 40% of the ``core_clk`` period in the
functional constraints (400 ps or 333.2 ps) and 4 ns in the shift
constraints. Both hand-off modes hold it constant, so its transitions are
timed in neither. Timed as a switching input, its paths inside the block
keep +17.2 ps at 1.0 GHz and miss the 333.2 ps budget by 83.0 ps at
1.2 GHz at SS (release 1.6: +13.2 and -87.0 ps, run 19), while its
Liberty arc of 324.7 ps fits the budget at both grades. It must therefore
change only while the clocks are stopped or run at the shift rate.

10 SRAM views
=============

The SRAM macros have typical Liberty views only. The same typical view serves
the SS and the FF sessions, and the constraints derate the SRAMs by 0.90 early
and 1.10 late, against 0.95 and 1.05 for the cells and nets. The port arcs of
the hand-off models contain no SRAM delay (section 4.3), but their leakage
counts the SRAMs at typical in both corners. Every figure that includes an
SRAM is an estimate. That covers the internal paths through the SRAMs, the
hold buffering at their inputs, the leakage of the models, the power and the
IR drop.

11 What was not checked
=======================

The following were not checked for the hand-off of release 1.4 (runs 13
and 15), nor for those of releases 1.5 (run 17), 1.6 (run 19), 1.7
(run 21) and 2.0 (run 24):

* flat timing of the four instances in the NPU, and timing between an
  instance and the NPU other than through the budgets of section 4.2, for
  hold as well as setup,
* the 5% late derate of the clock-to-output arcs inside the NPU, which the
  check of the views applied to the model only,
* the transitions of ``scan_en`` in either hand-off mode (section 9),
* antenna rules, which the kit does not have. The LEF carries no antenna
  data,
* LVS beyond the sign-off command's trace of the GDS's metal and vias to the
  cell pins, because ASAP7 has no LVS deck. The SRAMs were taken as their LEF
  pins,
* DRC beyond the 44 of the 216 windows of 10 um that the sign-off command
  ran. The 38,803 markers (44,999 in run 19) in 14 rules that stock blocks
  also break were not judged,
* DRC across the boundary of two instances, the spacing of section 3.2 and
  the routing from the NPU to the pins of four instances in one column,
* the NPU's column at the pitch of 121.5 um, the offset of 8.1 um between
  the M8 straps of successive instances and the NPU's routing and supply
  straps over that column (section 3.2),
* coupling between NPU wires on M8 and M9 and the block's wiring,
* power at SS and FF, glitch power, dynamic IR drop and electromigration,
* equivalence with ``scan_en`` at 1. The ``scan_out`` ports were not
  compared, and the chains were checked by a shift simulation of the final
  netlist instead,
* the spare flip-flops, which no scan pattern reaches, and the spare gates,
  whose outputs are open. A metal-only change that uses them must be
  checked as a new release.

12 vdec_small (release 3.0)
===========================

12.1 Block and views
--------------------

``vdec_small`` is ``vdec`` with four 128-word feature banks
(``fakeram7_128x64``) in place of the 256-word ones, for an NPU that
decodes tiles of at most 128 vertices at 32 input channels, or 256 at up
to 16 (Triglyph-VDEC Design Specification, section 20). Its ports, clocks,
resets, modes, port budgets, scan chains and supplies are those of
``vdec``, and sections 4 to 10 hold for it. Its views are named after the
block, ``vdec_small.gds``, ``vdec_small.lef`` (MACRO ``vdec_small``),
``vdec_small.v``, ``vdec_small_slow.lib`` and ``vdec_small_fast.lib``
(library ``vdec_small_slow`` and ``vdec_small_fast``, cell
``vdec_small``), ``vdec_small_slow.spef``, ``vdec_small_fast.spef`` and
the four constraint files ``vdec_small_func.sdc``,
``vdec_small_shift.sdc``, ``vdec_small_1200_func.sdc`` and
``vdec_small_1200_shift.sdc``. The macro name differs from ``vdec``'s, so
that an NPU library can never bind one block's views to the other.

12.2 Outline and spacing
------------------------

The outline is 158.76 x 105.84 um (16,803.2 um2, 392 rows of 2,940
sites), 13.7% smaller than ``vdec``'s 19,473.5 um2, which saves
2,670.3 um2 for each instance and 10,681.2 um2 for the four of the NPU. The
core holds 390 rows from 0.27 to 105.57 um. The instances are placed in R0
in one column, as ``vdec``'s (section 3.1), and the gap of 7.56 um of
section 3.2 holds for the same pins, which gives a pitch of 113.4 um. The
M8 straps of successive instances are then offset by 5.4 um (113.4 - 5 x
21.6), so the NPU's M8 straps must stop at each instance. One M8 grid over
the column needs a pitch of 129.6 um (gap 23.76 um). The columns are
compared in the following table.

=================================== ============= ============= =============
Column of four                      vdec_small at vdec_small at vdec at
                                    113.4 um      129.6 um      121.5 um
=================================== ============= ============= =============
Height, four pitches                453.6 um      518.4 um      486.0 um
Width                               158.76 um     158.76 um     170.91 um
One NPU M8 grid over the column     No            Yes           No
=================================== ============= ============= =============

The LEF blocks M1 to M7 over the whole outline and M8 under 10 horizontal
straps of 1.6 um at 21.6 um pitch, VSS from y = 3.47 + 21.6 k um and VDD
from y = 6.67 + 21.6 k um (k = 0 to 4). M9 holds only the 7 VDD and 8 VSS
pin straps, which end 0.26 um inside the north and south edges.

12.3 Pins
---------

The pins keep ``vdec``'s edges, layers, groups and order (section 3.3),
at positions derived from the new outline. Only the pitches of two groups
change, as the following table shows. Each pin is listed in the pin table
below, written from the final layout by ``make BLOCK=vdec_small
pin-table`` and checked against the LEF by the view check.

======= ======================================== ===== =========== =================
Edge    Group                                    Layer Pitch (um)  Position (um)
======= ======================================== ===== =========== =================
West    ``res_data[0]`` to ``res_data[63]``,     M4    0.720       3.132 to 49.932
        ``res_valid``, ``res_ready``
West    ``core_rst_n``                           M4                51.948
West    ``core_clk``                             M4                52.908
West    ``ld_ready``, ``ld_valid``,              M4    0.144       86.316 to 104.892
        ``ld_data[0]`` to ``ld_data[127]``
North   AHB-Lite, ``irq``, ``scan_in[8]``,       M5    0.240, and  3.996 to 28.236
        ``scan_out[8]``                                past straps
South   ``scan_in[k]``, ``scan_out[k]`` for      M5    one pair a  1.884 to 149.292
        chains 0 to 7                                  column
South   ``scan_en``                              M5                79.356
======= ======================================== ===== =========== =================

.. include:: pin_table_small.rst

12.4 Spare modules
------------------

The 44 spare modules keep ``vdec``'s mix of 26 cells (section 2.4), 12
beside the units' control registers and 32 on the offset grid, for a
Manhattan reach of at most 20 um from any row point. Their positions are
listed in the following table, written from the final database by ``make
BLOCK=vdec_small spare-table``.

.. include:: spare_table_small.rst

12.5 What software sees
-----------------------

Software tells the blocks apart by ``ID`` bits 15:12, 0 in ``vdec`` and 1
in ``vdec_small`` (0x5644_1304), and must keep within the smaller bank
bound. The differences are listed in the following table (Triglyph-VDEC
Interface Specification, sections 4.4, 5.2 and 6.3).

===================== =============================== ===============================
Item                  ``vdec``                        ``vdec_small``
===================== =============================== ===============================
``ID``                0x5644_0304                     0x5644_1304
Convolution bound     ceil(V/4) x CHUNKS <= 256       ceil(V/4) x CHUNKS <= 128
Largest tiles         256 vertices at 32 channels     256 vertices at 16 channels,
                                                      128 at 32
Feature word address  modulo 256                      modulo 128
===================== =============================== ===============================

A start past the bound sets ``ERR_LAYER`` and the ``ERROR`` event in
both blocks. Feature blocks written past word 127 of a bank wrap to word
0 in ``vdec_small``, where ``vdec`` would still hold them.

12.6 Figures
------------

The main figures of ``vdec_small`` at both grades, from run 26, are listed
in the following table.

=================================== ====================== ======================
Figure                              1.0 GHz                1.2 GHz
=================================== ====================== ======================
Setup at SS                         +198.6 ps              +115.1 ps
Hold at FF                          +6.0 ps                +6.0 ps
Liberty output margin, derated      +191.9 ps              +100.0 ps
Port-register skew                  22.7 ps                22.7 ps
Power on the workload at TT         35.83 mW               42.75 mW
IR drop, worst rail                 1.68%                  1.92%
Clock skew and insertion at SS      42.9 ps, 190.9 ps      the same
Placed cells                        35,428 (1,196 spare)   the same
=================================== ====================== ======================

Release 3.0's ``vdec`` views equal release 2.0's byte for byte in the LEF,
both Liberty views and the four constraint files. Its netlist and SPEF
name the bank macros ``u_feature_bankN.g_ram.macro`` in place of
``u_feature_bankN.macro``, and its GDS carries those names as instance
properties. An NPU netlist or script that names a bank macro of ``vdec``
must take the new name. The timing and the layout are unchanged.

12.7 What was not checked
-------------------------

Every item of section 11 holds for ``vdec_small`` too, at its pitch of
113.4 um and its offset of 5.4 um between the M8 straps of successive
instances, with DRC run on 36 of its 176 windows of 10 um (33,368 stock
markers not judged). Its hold at FF meets the goal of 6 ps by 0.03 ps,
which leaves the NPU's flat timing of four instances no more room than
the goal itself.

13 Stream delays at 1.2 GHz (release 3.1)
=========================================

13.1 Budgets
------------

From release 3.1 both blocks take the stream delays of the requirements at
both grades. The budgets of the stream ports are listed in the following
table. Releases 1.3 to 3.0 were signed off with 416.5 ps and 374.85 ps at
1.2 GHz, 50% and 45% of the period, and an NPU that kept 500 ps and 450 ps
at 1.2 GHz left ``vdec`` of release 3.0 56.8 ps short at ``res_ready`` and
22.9 ps short at ``ld_valid``. That case is closed by release 3.1.

=================================================== ========== ============ ============
Ports                                               Clock      1.0 GHz      1.2 GHz
=================================================== ========== ============ ============
``ld_valid``, ``ld_data``, ``res_ready``, input     core_clk   500 ps       500 ps
``ld_ready``, ``res_valid``, ``res_data``, output   core_clk   450 ps       450 ps
Minimum delay of every stream port                  core_clk   0 ps         0 ps
=================================================== ========== ============ ============

Nothing else at the ports changes. ``res_ready`` now drives only the result
port stage beside the pins, and ``ld_valid`` only registers beside the load
pins, so neither reaches a clock gate (Triglyph-VDEC Design Specification,
sections 21.3 and 21.4).

13.2 Insertion and port readings
--------------------------------

Every budget counts from the mean clock arrival at the block's registers,
which the NPU must balance like the clock of its own registers. That
insertion delay, measured from the ``core_clk`` pin on the routed layout,
is listed in the following table beside the models' clock tree paths (rising
edge, 20 ps of input transition, ``min_clock_tree_path`` and
``max_clock_tree_path``), both from release 3.4's views (run 39).

=========== ======== ================== ================== ==================
Block       Corner   Mean register      Model, minimum     Model, maximum
                     arrival
=========== ======== ================== ================== ==================
``vdec``    SS       205.1 ps           182.4 ps           249.3 ps
``vdec``    FF       131.5 ps           115.9 ps           160.1 ps
small       SS       190.4 ps           170.5 ps           259.2 ps
small       FF       119.0 ps           106.4 ps           156.0 ps
=========== ======== ================== ================== ==================

The models' readings of each stream port group at 1.2 GHz on that basis,
with 30 ps of setup uncertainty and 8 ps of hold uncertainty and the 6 ps
hold goal on the inputs, are listed in the following table (worst member,
run 39). Each agrees with the routed layout within 10 ps after the known
offsets, which the check of the views holds at both grades.

=========== ============== ============== ============= ================
Block       Group          Setup at SS    Hold at FF    Release 1.3
                                                        reading, SS
=========== ============== ============== ============= ================
``vdec``    ``ld_valid``   +63.4 ps       +15.4 ps
``vdec``    ``ld_data``    +79.6 ps       +15.2 ps
``vdec``    ``res_ready``  +36.9 ps       +21.6 ps
``vdec``    ``ld_ready``   +159.0 ps      +55.2 ps      -16.0 ps
``vdec``    ``res_valid``  +197.1 ps      +38.7 ps      +22.1 ps
``vdec``    ``res_data``   +139.5 ps      +45.7 ps      -35.6 ps
small       ``ld_valid``   +102.8 ps      +15.6 ps
small       ``ld_data``    +110.5 ps      +14.5 ps
small       ``res_ready``  +120.9 ps      +19.9 ps
small       ``ld_ready``   +220.4 ps      +36.3 ps      +60.1 ps
small       ``res_valid``  +206.6 ps      +38.4 ps      +46.3 ps
small       ``res_data``   +155.4 ps      +33.3 ps      -5.0 ps
=========== ============== ============== ============= ================

Release 1.3's reading (the period, less the budget, less 1.05 times the
whole arc, without uncertainty) is kept for information only. It counts the
insertion in each output arc but not in the inputs' hold, and on that basis
every input with a 0 ps minimum delay would need about the FF insertion
delay (130 ps) of delay to meet hold, so no NPU could meet the inputs on
it. Its negative figures at 450 ps are therefore no fault of the block.

13.3 Clock windows of the port registers
----------------------------------------

The clock of each stream port register group may arrive within the window
of the following table, against the mean register arrival, before a path
of the group misses. Inputs are bounded below by setup at SS and above by
hold at FF with the 6 ps goal, outputs above by setup at SS and below by
hold at FF, and every group by the sign-off command's 5% of the period.
The windows are those of release 3.4's layouts (run 39, ``make
signoff``'s port window report).

=========== ============== ================= =================
Block       Group          1.2 GHz           1.0 GHz
=========== ============== ================= =================
``vdec``    ``res_ready``  -24.2 to +7.4     -50.0 to +7.4
``vdec``    ``ld_valid``   -32.7 to +2.8     -50.0 to +2.8
``vdec``    ``ld_data``    -41.7 to +15.5    -50.0 to +15.5
``vdec``    outputs        -41.7 to +41.7    -41.8 to +50.0
small       ``res_ready``  -41.7 to +4.4     -50.0 to +4.4
small       ``ld_valid``   -41.7 to +9.2     -50.0 to +9.2
small       ``ld_data``    -41.7 to +7.4     -50.0 to +7.4
small       outputs        -32.8 to +41.7    -32.8 to +50.0
=========== ============== ================= =================

An NPU that clocks a block later than the mean by its own skew takes that
skew from the inputs' hold windows above, which are 2.8 ps (``vdec``,
``ld_valid``) and 4.4 ps (``vdec_small``, ``res_ready``) wide beyond the
6 ps hold goal. The hold goal is the room left for it. ``vdec``'s
``res_ready`` may also arrive no more than 24.2 ps early at 1.2 GHz.

14 Leakage recovery in ``vdec`` (release 3.2)
=============================================

Release 3.2 changes ``vdec``'s layout flow alone (Triglyph-VDEC Design
Specification, section 22). For the NPU:

* The LEF, the pin plan, the outline, the power grid and the spare grid
  are release 3.1's; ``vdec.lef`` is byte for byte release 3.1's.
* The GDS, netlist, SPEF and both Liberty models of ``vdec`` are new. The
  clock tree and its insertion are release 3.1's build of the tree; the
  clock arrivals of the port registers are read again in run 34.
* ``vdec``'s workload power is 35.4 mW at 1.0 GHz and 42.2 mW at
  1.2 GHz (release 3.1: 36.8 and 43.9 mW), and its leakage at TT with the
  SRAM views 0.961 mW (1.109 mW).
* The stream port groups keep more than the +20 ps aim at SS at 1.2 GHz;
  the worst is ``ld_valid`` at +63.3 ps (release 3.1: +67.5 ps), both
  read with the reference register chosen on the parasitics (run 36).
  Release 3.4 has new layouts (section 15).
* The hand-off constraints of both blocks take the reference register of
  the port delays on the routed parasitics (Triglyph-VDEC Design
  Specification, section 22.8). They differ from the earlier ones only in
  the reference pins: ``u_result.entry[729]`` for ``core_clk`` of
  ``vdec``, 0.0 ps from the mean register arrival at SS where
  ``u_load.feature_data[195]`` stood 10.5 ps after it, and
  ``u_load.beat[92]`` for ``vdec_small``, where the earlier register stood
  6.2 ps before it.
* ``vdec_small``'s LEF, GDS, netlist and Liberty views are byte for byte
  release 3.1's.

15 Weight header of COUNT 0 (release 3.4)
=========================================

Release 3.4 mends the load unit and lays both blocks out again
(Triglyph-VDEC Interface Specification, section 5.4, and Triglyph-VDEC
Design Specification, sections 11.2, 13.7 and 17.2). For the NPU:

* A weight header with COUNT 0 is taken at once, also while both weight
  buffers are full, so a host that sends one ahead of the next pass's
  feature and index blocks no longer stalls the load stream. It writes
  nothing and leaves the buffers and the fill pointer as they were. The
  registers, their reset values and ``ID`` are release 3.3's.
* The LEF, the pin plan, the outline, the power grid and the spare grid
  are release 3.3's; both LEF views are byte for byte release 3.0's.
* The GDS, netlist, SPEF, both Liberty models and the hand-off
  constraints of both blocks are new. The ``core_clk`` reference pins of
  the port delays are ``u_result.pending_data[10]`` (``vdec``) and
  ``u_vdec.gen_column[2].u_column.product_carry[61]`` (``vdec_small``).
  Sections 13.2 and 13.3 give the new insertion, readings and windows.
* The workload power is 35.3 mW at 1.0 GHz and 42.1 mW at 1.2 GHz for
  ``vdec`` (release 3.3: 35.4 and 42.2 mW) and 35.5 and 42.4 mW for
  ``vdec_small`` (35.4 and 42.2 mW), and the leakage at TT with the SRAM
  views 0.966 and 1.015 mW.
* The stream port groups of ``vdec_small`` keep +81.6 ps or more at SS at
  1.2 GHz. ``vdec``'s ``res_ready`` group keeps +19.1 ps (+17.7 ps on the
  sign-off command's reference register), 0.9 ps under the aim of +20 ps,
  and its window allows that clock to arrive at most 24.2 ps early.

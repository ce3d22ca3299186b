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

These notes describe release 1.6, which signs off one layout at two grades
of ``core_clk``: 1.0 GHz, the grade of the requirements, and 1.2 GHz (833
ps). The grades share the GDS, the LEF, the netlist, the SPEF and the
Liberty models, and differ only in the constraints (section 4). Release 1.6
is implemented again from RTL that holds release 1.5's saturation count
(section 6.1), with spare modules for later metal-only changes and a hold
margin for the NPU's flat timing (section 2.1). The ports, pins, pin order,
outline, modes, register map and function are those of release 1.5, and
the LEF is byte for byte release 1.5's.

Every figure in these notes comes from run 19 unless another run is named.
The main figures are listed in the following table. The figures of
releases 1.4 and 1.5 are kept in runs 13, 15 and 17.

=================================== ========================== ==========================
Figure                              1.0 GHz                    1.2 GHz
=================================== ========================== ==========================
Outline                             183.06 x 122.04 um         The same layout
Setup slack, func, SS               +127.8 ps                  +44.3 ps
Hold slack, func, FF                +8.4 ps                    +8.4 ps
Setup slack, shift, SS              +5,479.8 ps                +5,479.8 ps
Workload power, TT                  35.5 mW (estimate,         42.3 mW (estimate,
                                    section 8)                 section 8)
Static IR drop, worst rail          0.48% (estimate), limit 3% 0.58% (estimate)
Scan                                9 chains, 5,780 flip-flops The same chains
Spare modules                       40, 1,040 cells            The same modules
=================================== ========================== ==========================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). Setup is closed at SS and hold at SS and FF.

2 Views
=======

Chip integration receives the views in the following table, all built from
the final database of the release: for release 1.7 the ECO'd database of
run 21. One set serves both grades, except the constraints, of which each
grade has its own.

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
                                                  signal pins, VDD and VSS on 18 M9 straps and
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

What release 1.6 changes for the NPU, against release 1.5, is listed in the
following table.

=================================== ==================================================
Item                                Release 1.6 against release 1.5
=================================== ==================================================
Boundary                            Unchanged: ports, pins, pin order, layers and
                                    outline of release 1.2
Abstract (LEF)                      Byte for byte release 1.5's, because it holds only
                                    the outline, the pins, the supply straps and the
                                    obstructions over the whole die (section 3.4)
Register map and function           Unchanged, now from the RTL (section 6.1)
GDS, netlist, SPEF, Liberty, SDC    New layout from the same RTL function. The SDC
                                    files change only in the register that references
                                    the mean clock arrival (section 4.1)
Hold margin                         At least 6 ps beyond the 8 ps uncertainty at FF at
                                    both grades (+8.4 ps), for flat timing of four
                                    instances
Spare modules                       40 modules of 20 gates, four scan flip-flops and
                                    two ties, for a later metal-only change
Scan                                The chain lengths and output polarities of
                                    section 9; spare flip-flops on no chain
=================================== ==================================================

A later change of the function can be made in metal alone with the spare
modules in the following table, written by ``make spare-table`` from the
final database. Each module holds four NAND2, four NOR2, four inverters,
two AOI21, two OAI21, two XOR2, two buffers (all RVT, x1 or x2), four
SDFHx1 scan flip-flops (LVT), a high and a low tie cell, under the instance
prefix ``spare_NAME_``. Gate inputs are tied and outputs open. The
flip-flops have D, SI and SE tied and take their clock from a leaf of the
ungated tree of the listed clock. The position is the mean of the module's
cell centres. Every point of the rows lies within 18.2 um of a whole
module (limit 20 um), so a change of about 20 gates and four flip-flops
finds one module close by.

.. include:: spare_table.rst

2.2 Release 1.7
---------------

Release 1.7 is release 1.6 with the overrun flag made in metal alone
(Triglyph-VDEC Design Specification, section 18). What it changes for the
NPU is listed in the following table.

=================================== ==================================================
Item                                Release 1.7 against release 1.6
=================================== ==================================================
Boundary                            Unchanged: ports, pins, pin order, layers and
                                    outline
Abstract (LEF)                      Byte for byte release 1.6's, because the ECO moves
                                    no pin, supply strap or cell and changes no wire
                                    above M4
Register map                        ``IRQ_STATUS.OVERRUN`` and ``ID`` revision 0x03
                                    (section 6.2)
Masks                               M2, M3, M4, V1, V2 and V3 change. Every base
                                    layer, M1 and every layer from V4 up are those of
                                    release 1.6, and every cell keeps its master and
                                    place (run 21)
GDS, netlist, SPEF                  From the ECO'd database. The netlist binds 13
                                    spare cells of module ``ahb``
Liberty                             Clock to ``ahb_hrdata[2]`` and ``ahb_hrdata[8]``
                                    73.5 and 67.0 ps longer at SS, through the new
                                    read data gates, and to ``ahb_hrdata[0]``, ``[1]``
                                    and ``[30]`` up to 18.8 ps longer, whose select
                                    nets gained loads. The setup and hold constraints
                                    of ``ahb_hwdata[0]`` and ``ahb_hwdata[2]`` move by
                                    up to 15.3 ps. Every other table moves by less
                                    than 1.5 ps (run 21)
SDC                                 Byte for byte release 1.6's
Scan                                Chain 8 holds 94 flip-flops and its output is no
                                    longer complemented (section 9)
=================================== ==================================================

The spare cells that release 1.7 uses, and those left free, are listed in
the following tables, written by ``make eco-spare-table`` from the ECO'd
database and its binding list. Module ``ahb`` is no longer whole, and every
point of the rows still lies within 18.2 um of a whole module.

.. include:: spare_use_table.rst

3 Placement and pins
====================

3.1 Outline and orientation
---------------------------

The outline is 183.06 x 122.04 um (22,341 um2, the height of 452 rows of
3,390 sites), with the origin at the lower left corner. The core holds 450
rows from 0.27 to 121.77 um and reaches the east and west edges, and the
SRAMs lie inside it. Every shape of the GDS and every object of the DEF lies
inside the outline, pins included, which the project's outline check
confirms on each build.

The four instances are placed in R0, in one column along the NPU's shared
memory, west edges in line, at a pitch of 129.6 um. Every instance then
presents the same pins at the same offsets from its origin, the streams
face the memory on the west and AHB-Lite faces the fabric on the north, as
the NPU needs. The LEF carries no SYMMETRY statement. The pins of the other
orientations are listed in the following table for reference only.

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
of the column. It was derived from the pin layers and the strap pitch and
was not checked by DRC or routing at the NPU level.

=========== ======== ==================================================================
Gap         Value    Derivation
=========== ======== ==================================================================
North-south 7.56 um  The instance pitch is 129.6 um (6 x 21.6 um), which keeps the M8
                     straps of all four in step with one NPU grid. The gap holds 157 M4
                     and 118 M6 tracks for the 91 north pins of the instance below and
                     the 17 south pins of the instance above, which leave on M5 and turn
                     west to the fabric and the scan controller
=========== ======== ==================================================================

The M9 supply pins of the block end 0.26 um inside the north and south
edges, so the NPU's M9 straps connect to them over the block (section 8).

3.3 Pins
--------

Every signal pin has the fixed position of the pin plan (Triglyph-VDEC
Design Specification, section 13.5). The plan holds from release 1.2 on, and
any later change to it is a change of the block's interface that these
notes will state. The groups are summarized in the following table.
Positions are pin centres along the edge, counted from the south corner on
the west edge and from the west corner on the north and south edges. The
east edge has no pins.

======= ================================================ ===== =========== =================
Edge    Group, in order of position                      Layer Pitch (um)  Position (um)
======= ================================================ ===== =========== =================
West    ``res_data[0]`` to ``res_data[63]``,             M4    0.768       8.124 to 58.044
        ``res_valid``, ``res_ready``
West    ``core_rst_n``                                   M4                60.060
West    ``core_clk``                                     M4                61.020
West    ``ld_ready``, ``ld_valid``,                      M4    0.240       86.316 to 117.276
        ``ld_data[0]`` to ``ld_data[127]``
North   ``ahb_hwdata``, ``ahb_haddr``, ``ahb_htrans``,   M5    0.240, and  9.996 to 34.236
        ``ahb_hsize``, ``ahb_hwrite``, ``ahb_hsel``,           past straps
        ``ahb_hready``, ``fab_rst_n``, ``fab_clk``,
        ``ahb_hreadyout``, ``ahb_hresp``,
        ``ahb_hrdata``, ``irq``, ``scan_in[8]``,
        ``scan_out[8]``
South   ``scan_in[k]``, ``scan_out[k]`` for chains 0 to  M5    one pair a  4.860 to 172.284
        7, and ``scan_en``                                     column
======= ================================================ ===== =========== =================

Each bus runs in bit order from bit 0 at the south or west end. Every pin
is 0.024 um wide and 0.084 um deep and touches the die edge. The west edge
holds 198 pins, the north edge 91 and the south edge 17. Each pin is listed
in the following table, which is written from the final layout by
``make pin-table`` and checked against the LEF by the view check.

.. include:: pin_table.rst

Against release 1.1 every pin has moved, ``scan_in[8]`` and ``scan_out[8]``
have moved from the south to the north edge, and the west pins use M4
alone, the north and south pins M5 alone. This is the last interface change
of the pin positions.

3.4 Routing over the block
--------------------------

The layers over the block are used as in the following table, as stated by
the LEF of run 13.

========== =================================================================================
Layer      Over the block
========== =================================================================================
M1 to M7   Blocked over the whole outline, and no further
M8         Blocked only by 12 horizontal straps of 1.6 um in VSS and VDD pairs at 21.6 um
           pitch, VSS from y = 3.47 + 21.6 k and VDD from y = 6.67 + 21.6 k um (k = 0 to 5).
           The channels between pairs are 16.8 um wide
M9         Nothing but the 18 vertical VDD and VSS pin straps of section 8. The channels
           between pairs are 16.8 um wide
========== =================================================================================

The NPU may route on M8 and M9 in the channels between the strap pairs. Its
wires there lie over the block's M7 and M8 wiring, and their coupling is not
in the block's SPEF.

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
table, for the rising edge at an input transition of 20 ps. The assumed
driver gives 18 ps at ``core_clk`` and 23 ps at ``fab_clk``. The models
tabulate the delay from 0 to 320 ps of input transition.

=============== ======== ============== ============== ==================
Clock           Corner   Minimum (ps)   Maximum (ps)   Pin capacitance
=============== ======== ============== ============== ==================
``core_clk``    SS       178.1          253.2          2.37 fF
``core_clk``    FF       110.4          155.6          2.86 fF
``fab_clk``     SS       43.5           47.1           3.78 fF
``fab_clk``     FF       30.2           32.6           4.27 fF
=============== ======== ============== ============== ==================

The tree is built from SLVT buffers from release 1.3, and the insertion
delay at ``core_clk`` is 111 to 144 ps below that of release 1.2 (303.0 to
396.5 ps at SS). Release 1.4 read 191.7 to 252.8 ps at SS and 120.8 to
157.8 ps at FF (run 13). The maximum is the SRAM clocks: the feature banks
and the index table lag the mean register arrival by 30 to 49 ps at SS
(Triglyph-VDEC Design Specification, section 12.3), the weight buffers by
7 and 15 ps. The models are the same for both grades.

The tree is shared by both grades. Its insertion delay in the final layout,
from the clock port without derates, and its skew, the spread of the
arrivals over the 5,848 ``core_clk`` registers, the 160 spare flip-flops
included, are listed in the following table (run 19). The SRAM clock pins
arrive 225.6 to 262.8 ps at SS, 170.4 to 195.4 ps at TT and 139.7 to
158.0 ps at FF.

======== =================== ================== ==============
Corner   ``core_clk``        Skew at the        ``fab_clk``
         registers           registers
======== =================== ================== ==============
SS       195.4 to 237.4 ps   42.0 ps            57.4 to 58.1 ps
TT       147.0 to 186.9 ps   40.0 ps            43.6 to 44.3 ps
FF       118.5 to 160.1 ps   41.6 ps            36.1 to 36.9 ps
======== =================== ================== ==============

The 245 SLVT buffers of the tree leak 5.97 uW at TT and 3.80 uW at FF,
which is 8.0% and 8.2% of the standard cells' leakage and 0.61% and 0.40%
of the block's with the SRAM views (37.0 uW and 2.6% at SS). The same tree
in RVT buffers would leak 0.060 uW at TT, so the shared SLVT tree costs an
instance at 1.0 GHz about 5.9 uW at TT, and in exchange shortens every
clock-to-output arc of the models by 111 to 144 ps. In release 1.4 (run
15) the 230 buffers leaked 5.69 uW at TT, 4.9% of a larger cell leakage,
because the block then held more SLVT cells (23.3% against 11.9%).

The port budgets of section 4.2 are counted from the mean arrival of the
clock at the block's registers. The block's constraints take a register clock
pin at that mean arrival as the reference of every port delay. When the NPU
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
``ld_valid``, ``ld_data``, ``res_ready``, input     core_clk   500 ps         416.5 ps
``ld_ready``, ``res_valid``, ``res_data``, output   core_clk   450 ps         374.85 ps
``scan_en``, ``scan_in[7:0]``, input                core_clk   400 ps         333.2 ps
``scan_out[7:0]``, output                           core_clk   400 ps         333.2 ps
AHB-Lite inputs                                     fab_clk    800 ps         800 ps
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``    fab_clk    800 ps         800 ps
``irq``, output                                     fab_clk    400 ps         400 ps
``scan_in[8]``, ``scan_out[8]``                     fab_clk    800 ps         800 ps
=================================================== ========== ============== ==============

The stream and scan budgets are the same shares of the ``core_clk`` period
at both grades (50%, 45% and 40%), and the ``fab_clk`` budgets stay.
``ld_ready`` and ``res_ready`` take the budget of their direction, not of
their stream. ``scan_en`` stays at 0 in functional operation (section 9). In
shift mode both clocks run at 100 MHz and every port has 4 ns, 40% of the
period, at both grades.

An NPU that keeps the 1.0 GHz stream budgets (500 ps and 450 ps) at 1.2 GHz
gives the block 83.5 ps less on each stream input and 75.15 ps less on each
stream output. The layout of run 13 then kept +178.2 ps on the result
outputs and +44.6 ps on ``res_ready`` at SS, and the Liberty reading of the
outputs kept +12.5 ps at ``res_data[15]``, but ``ld_valid`` missed the
enable of the load unit's clock gate by 3.0 ps (+80.5 ps less 83.5 ps). In
release 1.6 (run 19) the load unit's gate takes no delay buffer, and
``ld_valid`` misses that enable by 39.2 ps (+44.3 ps less 83.5 ps). Such an
NPU must deliver ``ld_valid`` within 460.8 ps.

The enable is checked at the gate's own clock pin, which the clock reaches
125.1 ps before the ``ready_copy`` registers that also take ``ld_valid``
(SS, derated, run 15), and the gate's latch needs 65.4 ps of setup against
32.6 ps at those registers. The early clock and the latch cost the path
157.9 ps against a register of the load unit. Taking the enable from a
register instead would add a cycle between ``ld_valid`` and the gate, and
is not needed under the grade's budgets.

``core_rst_n`` and ``fab_rst_n`` are not timed against a clock. Inside the
block their wires are held to one ``core_clk`` period in functional mode,
and they have no hold requirement. Eleven inputs are not read and have no
arc: ``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[0]`` and
``ahb_hwdata[23:19]``.

4.3 Timing models
-----------------

The Liberty models of run 19 hold 183 setup arcs, 181 hold arcs and a
clock-to-output arc at each of the 110 outputs, as those of run 13. Each clock-to-output arc
appears twice, the early times in the group that carries an ``sdf_cond`` and
the late times in the other. The models contain no combinational arc, so no
path runs from an input port to an output port without a register. They were
written without driving cells, so the NPU's own drivers and loads apply.

The clock-to-output arcs carry no late derate of the block. The NPU must
apply its own 5% late OCV derate to each instance, as the block was closed
with it. With that derate each ``core_clk`` output leaves the margin in the
following table after its budget, before uncertainty (period less budget
less 1.05 times the arc at SS).

============== =========== ============= ============= ============= =============
Output         Arc at SS   Release 1.3,  Release 1.3,  Release 1.6,  Release 1.6,
               (1.6)       1.0 GHz       1.2 GHz       1.0 GHz       1.2 GHz
============== =========== ============= ============= ============= =============
``res_valid``  348.4 ps    +217.2 ps     +125.4 ps     +184.2 ps     +92.3 ps
``res_data``   348.1 ps    +179.4 ps     +87.6 ps      +184.5 ps     +92.6 ps
``ld_ready``   347.1 ps    +204.0 ps     +112.1 ps     +185.5 ps     +93.7 ps
``scan_out``   406.5 ps    +173.9 ps     +73.7 ps      +173.2 ps     +73.0 ps
============== =========== ============= ============= ============= =============

The arcs of release 1.3 were 84 to 162 ps shorter than in release 1.2,
mostly from the SLVT clock tree (release 1.2 margins at 1.0 GHz: +46.9,
+47.5, +58.0 and +85.7 ps). The input setup arcs grew as the tree
shortened. In release 1.6 the worst is 119.8 ps at ``ld_valid``, which
leaves 296.7 ps of the 416.5 ps budget at 1.2 GHz (68.7 ps in release 1.3,
because the load unit's gate then took a delay buffer). The routing stages repair the stream outputs against the
``core_clk`` pin for this reading, and the buffer of each stream and
AHB-Lite port stands at its pin. Every port of the SS model agrees with the
routed slack within 10 ps at both grades (largest difference 7.3 ps, at
``res_data[60]``, run 19).

No data port reaches an SRAM without a register between, so the port arcs
contain no SRAM delay. Only ``core_clk`` reaches the SRAMs, through their
clock gates (section 4.4).

4.4 SRAM clock gates
--------------------

Each of the seven SRAM macros takes ``core_clk`` through a clock gate inside
the block. The gate is an ICGx5 cell in the macro's wrapper, placed beside
the macro's clock pin. It is enabled only in a cycle in which that macro is
read or written, so the macro sees no clock edge while it is idle, and it is
open whenever ``scan_en`` is high. The fifteen entries of the result queue's
beat array hang on one more gate, which is enabled by reset or by a written
beat.

Nothing at the ports changes. The gates add no port, mode, budget or reset
requirement, and the NPU drives ``core_clk`` and ``scan_en`` as before.

The power of the macros therefore follows their access rate. The share of
cycles in which each macro was read or written in the workload run is listed
in the following table.

================= ====== =========================
SRAM              Count  Cycles accessed
================= ====== =========================
Index table       1      2.9%
Feature bank      4      39 to 51%
Weight buffer     2      48.6% each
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
Stream inputs, outputs              500 ps, 450 ps             416.5 ps, 374.85 ps
Scan ports, functional mode         400 ps                     333.2 ps
AHB-Lite, ``irq``, shift mode       800 ps, 400 ps, 4 ns       800 ps, 400 ps, 4 ns
Minimum ``core_rst_n`` length       16 edges, 16 ns            16 edges, 13.3 ns
Workload power at TT                35.5 mW (goal 40.0)        42.3 mW (goal 48.0)
Static IR drop of the block         0.48% (estimate)           0.58% (estimate)
Sign-off                            SIGNOFF PASS               SIGNOFF PASS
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
``CTRL``, ``STATUS``, ``LAYER``,    Typically 4 to 6          OKAY, or ERROR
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
far. Dividing by the pass's output count (V x 4 x GROUPS for a
convolution, V x 8 x CHUNKS for unpooling) gives the clipping rate from
which the next layer's ``SHIFT`` can be tuned.

6.2 Overrun flag and revision 0x03
----------------------------------

Release 1.7 changes the register map in two places, listed in the
following table. Every other register, field and response is that of
release 1.6.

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
1.6 um wide and runs from 0.261 to 121.779 um, inside the outline, so the
NPU's M9 grid connects to it over the block. The positions are those of R0,
measured from the west edge to the west side of the strap.

======= ===== ====== ==================================
Net     Layer Straps Position (um), k = 0 to 8
======= ===== ====== ==================================
VSS     M9    9      3.2 + 21.6 k
VDD     M9    9      6.4 + 21.6 k
======= ===== ====== ==================================

In MY and R180 the VDD strap of each pair lies west of the VSS strap, VDD at
2.26 + 21.6 k um and VSS at 5.46 + 21.6 k um, so the NPU grid over a mirrored
instance must follow that order.

The power figures of run 19 at 1.0 GHz are listed in the following table,
beside the workload power of earlier releases. The sign-off command reports
power at TT only. Its configuration counts each SRAM at the power of the
macro's typical view plus 2 mW, 14.0 mW for the seven, so every figure here
that includes the SRAMs is an estimate.

=================================== ==================== ==========================================
Figure                              Value                Condition
=================================== ==================== ==========================================
Power on the workload               35.5 mW              TT, 0.70 V, functional mode, both clocks
                                                         at full rate. Release 1.0 (run 06)
                                                         took 48.8 mW, releases 1.1 and 1.2
                                                         (runs 08 and 10) 35.5 mW, releases 1.4
                                                         and 1.5 (runs 15 and 17) 35.6 mW
SRAMs, of that power                22.6 mW              2.2 to 3.5 mW for each SRAM, of which
                                                         2 mW is the configured figure
SRAM views alone                    8.6 mW               The SRAMs without the configured 14.0 mW
Clock network, of that power        2.1 mW
Leakage, of that power              1.0 mW
Spare cells, of that power          0.20 mW              Mostly the clock pins of the 160 spare
                                                         flip-flops
Supply current                      50.7 mA              TT, the workload power at 0.70 V
Supply current at SS                56.3 mA (estimate)   The TT power at 0.63 V. No SS power
                                                         figure was reported
Leakage in the Liberty models       1.45 mW SS,          SRAMs counted at typical in both
                                    0.95 mW FF
Static IR drop, VDD                 0.46% (3.24 mV)      TT, limit 3% of the supply
Static IR drop, VSS                 0.48% (3.36 mV)      TT, limit 3% of the supply
=================================== ==================== ==========================================

At 1.2 GHz the workload takes 42.3 mW at TT (run 19; 42.4 mW in run 15),
against the goal of 48.0 mW, which counts each SRAM at 2.4 mW. That is
60.5 mA at 0.70 V. The static drop is 0.54% on VDD (3.81 mV) and 0.58% on
VSS (4.03 mV). Up to
release 1.3 these figures were estimates scaled from 1.0 GHz (42.5 mW and
0.58%), because the testbench's workload run failed its throughput bound
at 833 ps (Triglyph-VDEC Design Specification, section 15.2).

The SRAM power depends on the workload through the clock gates of
section 4.4. The IR drop is measured from the block's M9 pins, with the
supply taken as ideal at those pins. The worst point lies at the clock buffer
``clkbuf_leaf_0_core_clk`` near (96.9, 57.0) um. The NPU's own drop to the
pins adds to the block's and must be budgeted at the NPU level.

9 Scan
======

The block is fully scanned with the nine chains of release 1.7 (run 21) in
the following table. Chain 8 holds every functional ``fab_clk`` flip-flop,
and no chain mixes the clocks, so no lockup latch is needed. Each chain runs
from ``scan_in[n]`` to ``scan_out[n]``.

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

Release 1.7 puts the spare flip-flop ``spare_ahb_flop_0`` into chain 8, at
position 51 between ``u_ahb.startup_count[1]`` and ``u_ahb.req_addr[8]``.
Chain 8 had 93 flip-flops in release 1.6 and gave the complement at
``scan_out[8]``. The other 159 spare flip-flops (section 2.1) stand on no
chain and are untested until a change puts one to use.

The scan flip-flop of the kit (SDFH) has only an inverted output, QN, and
every stage takes SI from the QN of the stage before, with no inverter added.
A chain of even length therefore delivers the shifted pattern unchanged at
``scan_out``, and a chain of odd length delivers its complement. The
flip-flop at position k, counted from 0 next to ``scan_in``, is loaded with
the ``scan_in`` bit complemented k times, and a value it captures leaves at
``scan_out`` complemented L - k times, where L is the chain length. The
tester patterns must be generated from the netlist of the release that is
taken (run 13 for release 1.4, run 17 for release 1.5, run 19 for release
1.6, run 21 for release 1.7), which holds its order. Chains 0 to 7 have their pins on the south edge and chain 8 on
the north edge beside the AHB-Lite pins (section 3.3).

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
keep +13.2 ps at 1.0 GHz and miss the 333.2 ps budget by 87.0 ps at
1.2 GHz at SS in release 1.6 (release 1.4: +31.5 and -68.7 ps; release 1.2:
-30.4 ps at 1.0 GHz), while its Liberty arc of 331.7 ps fits the budget at
both grades. It must therefore change only
while the clocks are stopped or run at the shift rate.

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
and 15), nor for those of releases 1.5 (run 17), 1.6 (run 19) and 1.7
(run 21):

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
* DRC beyond the 50 of the 247 windows of 10 um that the sign-off command ran.
  The 43,593 markers (44,999 in run 19) in 14 rules that stock blocks also break were not
  judged,
* DRC across the boundary of two instances, the spacing of section 3.2 and
  the routing from the NPU to the pins of four instances in one column,
* coupling between NPU wires on M8 and M9 and the block's wiring,
* power at SS and FF, glitch power, dynamic IR drop and electromigration,
* equivalence with ``scan_en`` at 1. The ``scan_out`` ports were not
  compared, and the chains were checked by a shift simulation of the final
  netlist instead,
* from release 1.5, that a ``SAT_COUNT`` read leaves out the increment of
  its own core cycle, which the ports cannot show (run 17),
* the spare flip-flops, which no scan pattern reaches, and the spare gates,
  whose outputs are open. A metal-only change that uses them must be
  checked as a new release.

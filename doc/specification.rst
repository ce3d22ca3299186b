.. ===========================================================================
.. specification.rst: architecture, clocking and floorplan of vdec
.. ===========================================================================

====================================
Triglyph-VDEC Design Specification
====================================

1 Design
========

Triglyph-VDEC is the mesh-convolution vertex decoder of the headset
codec-avatar NPU. Each pass computes one spiral graph-convolution layer over
a mesh tile of up to 256 vertices, halo included, or one unpooling step to
the next finer mesh level. The block is hardened in ASAP7 as one flat macro,
``vdec``, which contains seven SRAM macros and about 34,000 placed functional
cells (34,254 in run 13, 34,453 in run 19, 35,160 in run 24). From release
1.6 it also carries spare cells for later metal-only changes (section 17),
1,352 in release 2.0, which the planned size does not count. Release 2.0
implements the function of release 1.7 again in an outline 12.8% smaller
(section 19). ``core_clk`` closes at 1.0 GHz at SS (0.63 V, 100 C),
and hold is met at FF as well. From release 1.3 the same layout is also
signed off at a 1.2 GHz grade of ``core_clk`` (section 15). The NPU carries four instances, one for each decoded
avatar stream, so the area of the block is paid four times.

The block is not divided into partitions. Its cells and macros fit one flat
run, and the fixed-latency path from the feature banks to the accumulators
must not cross a partition boundary.

The ports, registers, stream formats, layer bounds and reset behaviour are
specified in the Triglyph-VDEC Interface Specification. The figures in this
document are plan values derived before synthesis. The runs that measure
them are listed in the Triglyph-VDEC Design Review.

2 Function
==========

2.1 Convolution
---------------

A convolution pass works through the output channels in groups of four, one
channel for each MAC column. The weights of a group stay in one of the two
weight buffers while every output vertex of the tile is computed, and the
block of the next group is loaded into the other buffer meanwhile.

For each output vertex the window sequencer reads the vertex's window from
the index table. The window is an ordered list of up to nine neighbor
entries, each holding a valid flag and a vertex index, and a null entry
contributes zero. The gather stage reads the neighbors' features from the
four feature banks and delivers eight INT8 features per cycle, four on
port A and four on port B. Each MAC column multiplies these eight features by
eight INT8 weights of its own and adds the products to an INT32 accumulator.
After the last product of the vertex, the four sums pass to the requantizer.
It adds the INT32 bias, multiplies by the unsigned 16-bit scale, shifts
right, rounds to nearest with ties to even and saturates to INT8, with
optional ReLU. The formula is given in the Triglyph-VDEC Interface
Specification, section 6.1. Results are bit-exact against the reference
model.

2.2 Unpooling
-------------

An unpooling pass computes each vertex of the finer level from up to three
coarse vertices, which its index word names together with unsigned Q0.8
weights. The interpolator forms the weighted sum for eight channels at a
time, rounds half up and saturates to INT8 (Triglyph-VDEC Interface
Specification, section 6.4). An unpooling pass uses neither the weight
buffers, the MAC columns nor the requantizer.

2.3 Number ranges
-----------------

The widths inside the datapath follow from the layer bounds. At most 9
neighbors and 56 input channels give 504 products for each output value. The
resulting ranges are listed in the following table.

================================== ============================ ===========
Value                              Range                        Bits needed
================================== ============================ ===========
Product of feature and weight      -16,256 to 16,384            16
Column sum of eight products       -130,048 to 131,072          19
Accumulated sum, 504 products      -8,193,024 to 8,257,536      24
Accumulated sum plus bias          INT32 plus INT32             33
Scaled sum                         33 bits by 16 bits unsigned  49
Unpooling sum, with rounding half  -97,792 to 97,283            18
================================== ============================ ===========

Note that the accumulated sum cannot overflow at any layer that passes the
bounds check, so the 32-bit accumulator needs no saturation.

3 Architecture
==============

The block is built from the units in the following table, each a module in a
file of its own. The cell counts are the first estimates of synthesized cells
at ``NUM_COLUMNS`` = 4, before scan, hold buffers and the clock tree, beside
the counts of the frozen RTL's synthesis.

==================== ================================================================= ========== ==========
Unit                 Function                                                          Estimate   Frozen
==================== ================================================================= ========== ==========
``vdec_ahb``         AHB-Lite slave, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``        1,200      244
                     in fab_clk, request handshake to core_clk
``vdec_regs``        Command, layer and status registers in core_clk, start checks,    800        408
                     event toggles
``vdec_load``        Header decode, address counters, weight word assembly, writes to  1,500      1,775
                     all seven SRAMs
``vdec_seq``         Pass, group, vertex and item counters, window register, pair      1,500      1,324
                     selection, weight buffer use, result credits
``vdec_gather``      Bank mapping, conflict check and bubbles, 4x2 crossbar, null      1,500      1,304
                     masking, Booth recoding, operand copies
``vdec_mac_column``  Eight 8x8 signed multipliers, column adder tree, INT32            5,000 each 2,909 each
                     accumulator (four instances)
``vdec_requant``     Bias, scale, shift, rounding, saturation and ReLU, one channel    3,500      4,541
                     per cycle, shared by the columns
``vdec_unpool``      Eight lanes of two Q0.8 by INT8 multipliers, round half up,       4,500      6,782
                     saturation
``vdec_result``      Beat packing, 16-beat output queue, credit return                 2,000      3,394
``vdec_sync``        Two-flop synchronizer wrapper                                     small      9
``vdec_reset_sync``  Reset synchronizer wrapper                                        small      8
``vdec_clock_gate``  ICG wrapper (nine instances at freeze, seventeen in release 1.1)  small      26
``vdec_sram_*``      Wrappers of the feature, index and weight macros, each with the   macros     210
                     clock gate of its macro
Top level            Inverters behind the flip-flops' inverted outputs                            1,395
Total                                                                                  36,500     33,070
==================== ================================================================= ========== ==========

Register copies are written in the RTL and kept by synthesis (section 5.3).
Scan, hold buffers at the SRAM inputs, timing repair and the clock tree bring
the frozen design to 38,789 placed cells, so the planned size of about 50,000
placed cells is corrected to about 39,000. The MAC columns came out smaller
than estimated, and four columns are the most that are accepted.

The number of MAC columns moves the size most. It is planned at 4 and
accepted from 2 to 4, at 8 MACs per column per cycle. The first synthesis
decides it, and the estimate is then corrected rather than met by padding or
cutting logic. Note that only four columns give the 288-cycle vertex of
section 5.2, because the vertex time grows in inverse proportion to the
column count (576 cycles at two columns).

4 Memories
==========

The seven SRAM macros are listed in the following table.

=============== ===== =================== ========== ============= ===============================================
Role            Count Macro               Words      Size (um)     Contents
=============== ===== =================== ========== ============= ===============================================
Feature bank    4     ``fakeram_256x64``  256 x 64   16.72 x 42.0  Feature words of eight INT8 channels
Index table     1     ``fakeram_256x128`` 256 x 128  16.72 x 84.0  One window or unpooling word per output vertex
Weight buffer   2     ``fakeram7_64x256`` 64 x 256   33.25 x 46.8  One group block and its bias and scale word
=============== ===== =================== ========== ============= ===============================================

Each macro has one read-write port and registered read data, valid in the
cycle after the read. Its Liberty view is typical only, with 218 ps from
clock to output and 50 ps of setup and hold. Sign-off derates the macros by
10%, and every timing figure in this document that includes an SRAM is an
estimate for that reason. The signal pins lie on M4 along the left edge in
R0, with read data lowest and address and control highest. The power pins are
on M4 as well. The simulator uses the project's own model of each macro, with
plain write semantics.

The macro's clock pin is driven by a clock gate in its wrapper (section
11.3), so the macro sees a rising edge only in a cycle in which it is read
or written. A view charges its clock pin at every edge, whether or not the
chip enable is high, and the gate removes that charge in the idle cycles. The
chip enable stays connected as before. Read data are held while the clock
is stopped, as they are over an ungated cycle without a read, so the
operand stage sees the same values as without the gate.

4.1 Bank interleaving
---------------------

Vertex v is stored in bank v mod 4, and its word k at address
(v div 4) x CHUNKS + k (Triglyph-VDEC Interface Specification, section 5.2).
Four consecutive vertex numbers therefore lie in four different banks. Two
neighbors that are read in one cycle collide only when their numbers are
equal modulo 4 and differ (section 6.2).

A weight word holds 256 bits, which are the 8 weights of each of the four
columns for one issue cycle. The bias and scale word follows the group's
N x CHUNKS weight words in the same buffer.

4.2 Capacity
------------

The capacity of each memory gives one of the layer bounds, as shown in the
following table. The bounds are checked when a pass is started
(Triglyph-VDEC Interface Specification, section 6.3).

=============== ================================ =================================================
Memory          Bound                            Derivation
=============== ================================ =================================================
Feature banks   ceil(V / 4) x CHUNKS <= 256      Each bank holds ceil(V / 4) vertices of CHUNKS
                                                 words. 256 vertices at 32 channels fill the banks
                                                 exactly, and 56 channels allow 144 vertices
Index table     V <= 256                         One word for each output vertex
Weight buffer   N x CHUNKS + 1 <= 64             N x CHUNKS weight words and one bias word. Nine
                                                 neighbors at 56 channels fill it exactly (63 + 1)
=============== ================================ =================================================

5 Pipeline
==========

5.1 Stages and latency
----------------------

The convolution datapath is divided into the stages in the following table.
Edges are rising edges of ``core_clk``, counted from the edge at which the
index table samples the vertex address to the edge at which the accumulator
takes the products of the vertex's first issue cycle.

==== ============= ===========================================================================
Edge Stage         Work
==== ============= ===========================================================================
0    Index read    The index table samples the vertex address
1    Window        The window word, valid 240 ps after edge 0 (estimate), is registered
2    Bank address  Pair selection, bank mapping and conflict check. The banks and the weight
                   buffer sample their addresses
3    Operand       Bank data pass the crossbar and the null masks into one operand register
                   per column. The weight word is selected and registered
4    Products      Partial products, compression of each lane and one 3:2 level across
                   each pair of lanes
5    Tree          Column tree of twelve rows to carry-save form
6    Accumulate    The accumulator takes acc + sum + carry, with clear and valid
==== ============= ===========================================================================

The latency is 6 edges, against at most 9 allowed. It is the same for every
vertex because the sequencer starts a vertex's index read only when its issue
can run without a stall, that is, when the group's weight buffer is full and
the result queue has a credit for the vertex. The read is timed so that the
window is registered in the cycle in which the vertex's first item issues.
Nothing behind the issue point stalls. An assertion checks the latency on
every vertex.

The three spare edges stay unused, because a stage that holds only wire
would widen the stage spread (section 12.3). An edge is added only together
with a new cut of every stage.

5.2 Throughput
--------------

Each issue cycle delivers eight features to each of the four columns, which
is 32 MACs. Without bank conflicts a vertex takes N x CHUNKS issue cycles per
output group (section 6). With 9 neighbors, 32 input and 32 output channels
this is 9 x 4 = 36 cycles per group, and 8 groups x 36 = 288 cycles per
vertex, which equals 9 x 32 x 32 products at 32 per cycle.

A vertex takes at least 4 cycles per group even when N x CHUNKS is smaller.
The requantizer is shared by the columns and handles one channel per cycle,
so it needs 4 cycles for the four channels of a vertex. The sequencer keeps
the last issue cycles of successive vertices at least 4 cycles apart. Four
requantizers would cost about 10,000 more cells (estimate) and would only
speed up layers with N x CHUNKS below 4, which have windows of at most three
neighbors.

Each group also has a fixed cost that does not depend on V. At the start of a
group the sequencer reads the bias and scale word and waits until the
previous group's results have left the requantizer, because the requantizer
holds the bias and scale of one group at a time. The workload run measures
the vertex time as the difference between passes of 64 and 32 vertices, which
removes this cost. Each pass is counted in rising edges of ``core_clk`` from
its first result beat to its last, and the difference of the two counts must
not exceed 288 x 32 = 9,216 cycles. The count does not start at the end of
the start command's AHB data phase, because that end moves by up to three
``core_clk`` cycles with the phase of ``fab_clk``. The figure is therefore
the same at every period.

The load stream keeps the weight buffers ahead of the pass for tiles of three
vertices or more. A group block is one header and 2 x (N x CHUNKS + 1) data
beats, while a group lasts at least V x max(4, N x CHUNKS) cycles. At one beat
per cycle the next block therefore arrives within one group.

5.3 Register copies
-------------------

After routing, no datapath or pipeline-control register may drive more than
24 loads. Each such register is copied in the RTL so that one copy drives at
most 16 loads at synthesis, which leaves room for repair. Synthesis keeps
the copies. The registers with more than 16 loads are listed in the
following table.

========================== ======================= =================== ==============
Register                   Loads without copies    Copies              Loads per copy
========================== ======================= =================== ==============
Feature write data,        4 macros                4, one per bank     1 macro pin
address
Feature operand, per bit   32, 8 in each column    4, one per column   8
Valid and clear            32 in each column       2 per column        16
Weight-buffer select       256 mux selects         16                  16
Crossbar select            32                      2                   16
Null mask                  32                      2                   16
========================== ======================= =================== ==============

The weight word is not held on a split pair but read again (section 6.2),
because a hold enable would reach all 256 bits of the weight register.

The feature write registers have one copy for each bank and the weight write
address one for each buffer, so that every register that launches into an
SRAM drives that SRAM alone and can stand beside its pins (section 13.7). The
256-bit weight write data register is shared by both buffers. Its pins take
no read path, and 256 copies would cost about 80 um2.

6 Issue order and conflicts
===========================

6.1 Pairs and the split neighbor
--------------------------------

Neighbors are issued in pairs, (0, 1), (2, 3), (4, 5) and (6, 7). The first
neighbor of a pair goes to port A and the second to port B, and the pair
takes 2 x CHUNKS cycles with one quad of each neighbor per cycle. With an odd
N the last neighbor is split over both ports. Each of its words is read once,
its low quad goes to port A and its high quad to port B, and it takes CHUNKS
cycles. Both ports of an issue cycle share one weight word, whose address in
the weight buffer is the number of the issue cycle within the vertex
(Triglyph-VDEC Interface Specification, section 6.2).

6.2 Conflicts
-------------

The four banks serve the two ports through the 4x2 crossbar. Two valid
entries of one issue cycle in one bank with the same vertex number share a
single read, whose data go to both ports. Two valid entries in one bank with
different vertex numbers conflict. The issue cycle is then split in two, port A first with port B's
lane masked, then port B with port A's lane masked, and the sequencer holds
its next issue for one cycle. The weight buffer is read again at the same
address in the second cycle. Each conflicting pair adds 2 x CHUNKS cycles to
the vertex. A conflict changes timing only, never a result.

6.3 Null entries
----------------

A null entry reads no bank and masks its lane to zero. It keeps its issue
cycles, so the vertex time does not depend on the number of null entries, and
it never conflicts.

6.4 Unpooling
-------------

An unpooling pass reads one index word per output vertex. For each output
word k it reads word k of coarse entries 0 and 1 on ports A and B in one
cycle, then word k of entry 2 on port A in the next. Each port takes the full
64-bit bank word. Each of the eight interpolator lanes has two Q0.8 by INT8
multipliers, which gives one output word every two cycles. Entries 0 and 1 in
one bank with different vertex numbers conflict as in a convolution and add
one cycle.

7 Result path and credits
=========================

The requantizer delivers one quad for each vertex and group. The result unit
packs the quads of vertices 2p and 2p + 1 of a group into one beat, starts
each group on a new beat and leaves the high half zero after the last quad of
an odd V. An unpooling word is one beat. The beat formats are given in the
Triglyph-VDEC Interface Specification, section 6.5. They let the NPU's
writer place every quad by vertex and group, so that the next layer loads the
results as feature words.

Beats wait in a queue of 16 beats, the output register included. From
release 3.1 two prefetch registers beside the pins stand between the beat
array and the output register, so that ``res_ready`` drives only the port
stage (section 21.3). ``res_data`` comes straight from flip-flops, and ``res_valid`` from a
flip-flop through a gate that holds it low while the core reset flag is set
(section 10.1), as ``ld_ready`` is held. The sequencer holds one credit for each queue
entry. It takes a credit for each even vertex of a group, which opens a beat,
and for each word of an unpooling vertex. A credit returns when a beat
transfers on the result stream. The sequencer starts no vertex without a
credit, so the queue cannot overflow, and a low ``res_ready`` stops only the
issue point. Sixteen credits cover a round trip of 32 cycles at the fastest
beat rate, one unpooling beat every two cycles, which is longer than the
path from the issue point to the result port and back. With ``res_ready``
high the queue does not limit the rate.

A pass ends when all work has been issued and every credit has returned.
``BUSY`` clears, and the ``DONE`` event is raised, in the cycle after the
last beat transfers.

8 Errors and interrupt
======================

Four conditions set a sticky error flag in ``STATUS`` and raise the
``ERROR`` event:

* a start with the layer out of bounds (``ERR_LAYER``), after which no pass
  starts,
* a start while ``BUSY`` is set (``ERR_BUSY``), which is ignored,
* a feature or index header during a pass (``ERR_LOAD``),
* a header of unknown kind (``ERR_KIND``).

A dropped block is consumed for its declared length without writing, so the
load stream does not stall on it and the later weight blocks of the pass
still arrive. The end of a pass raises the ``DONE`` event.

Events cross to the fabric domain as toggles (section 9.2) and set the
``DONE`` and ``ERROR`` bits of ``IRQ_STATUS``. ``irq`` is registered and is
high while any set bit of ``IRQ_STATUS`` is enabled. Events of one kind that
come faster than the crossing merge into one bit, and none is lost. The
fields and the order between events and W1C writes are given in the
Triglyph-VDEC Interface Specification, sections 4.2 and 7.

9 Clocks and crossings
======================

Two clocks enter the block. ``core_clk`` runs at 1.0 GHz, or at 1.2 GHz in
the faster grade of section 15, and clocks the
datapath, the SRAMs, both streams and the core registers. ``fab_clk`` runs at
500 MHz, asynchronous to ``core_clk``, and clocks only the AHB-Lite slave,
``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``. Neither clock is divided inside
the block. The SRAMs and the units that idle take ``core_clk`` through
clock gates (section 11.3).

Every signal that crosses between the domains passes through ``vdec_sync``,
a two-flop synchronizer without reset. The crossings are listed in the
following table.

====================== ============ ==========================================================
Crossing               Direction    Form
====================== ============ ==========================================================
AHB request            fab to core  ``req_toggle``, with address, direction and write data held
AHB acknowledge        core to fab  ``ack_toggle``, with read data held
Events                 core to fab  ``done_toggle`` and ``error_toggle``
Event acknowledges     fab to core  ``done_ack`` and ``error_ack``
Core reset flag        core to fab  Level
Fabric reset flag      fab to core  Level
====================== ============ ==========================================================

9.1 Register access
-------------------

For an access to a core register the fabric side registers the address,
direction and write data, holds them, and flips ``req_toggle``. The core side
sees the change on its synchronized copy, performs the access, holds the
read data and flips ``ack_toggle``. The fabric side then ends the
transfer. The request needs up to three ``core_clk`` edges to be seen and the
acknowledge up to three ``fab_clk`` edges, which gives the 4 to 6 wait states
stated in the Triglyph-VDEC Interface Specification, section 4.1.

9.2 Events
----------

Each event kind has a toggle in the core domain and an acknowledge toggle
back from the fabric domain. An event sets a pending bit. The toggle flips
when the pending bit is set and the synchronized acknowledge equals the
toggle, and the pending bit then clears. The fabric side sets the
``IRQ_STATUS`` bit on each change and flips its acknowledge. An event that
arrives while a flip is unacknowledged stays pending, and further events of
the same kind merge into it.

9.3 Bound on the crossings
--------------------------

Every crossing path, toggles and held words alike, is constrained to one
``core_clk`` period (1.0 ns, or 833 ps in the 1.2 GHz grade) with
``set_max_delay``. A held word is launched no later than its toggle and
reaches every receiving flip-flop within that period.
The receiver uses it no earlier than one of its own periods after the toggle
was first captured, so the word has settled when it is used. No other path
between the clocks is timed.

9.4 Clock tree
--------------

``core_clk`` reaches 5,670 registers and the seven SRAMs through 230 SLVT
buffers placed by the tree builder, 17 clock gates (section 11.3) and 13
RVT delay buffers. The delay buffers set the SRAM clock lag and the
clock of the load unit's gate (section 13.7). The tree is built of SLVT
buffers at both grades from release 1.3, because the clock-to-output arcs
of the Liberty models hold the insertion delay (section 15.3).

The insertion delay of the final layout is listed in the following table,
from the clock port to the clock pins, without the derates of the
constraints and with the constraints' driver at the port (run 15). The
skew is the spread of the arrivals over the registers. The SRAMs lag the
registers on purpose and are listed apart.

====== ============================= ================ ============ ===============
Corner ``core_clk`` registers (mean) ``core_clk``     Skew at the  ``fab_clk``
                                     SRAMs            registers    registers
====== ============================= ================ ============ ===============
SS     210.0 to 258.8 ps (226.5)     252.4 to 262.8   48.8 ps      56.2 to 57.6
TT     159.4 to 194.9 ps (170.6)     190.3 to 198.8   35.5 ps      42.4 to 43.6
FF     130.8 to 161.5 ps (140.7)     154.9 to 163.1   30.8 ps      34.6 to 35.9
====== ============================= ================ ============ ===============

The leakage of the tree buffers is listed in the following table against
the standard cells and against the whole block, SRAM views included. The
gates and delay buffers add less than 0.1 uW at every corner. The kit's
FF library is characterized at 0 C and its TT library at 25 C, so the
leakage at FF is below that at TT. The same tree in RVT buffers of the same
sizes would leak 0.057 uW at TT.

====== ============ ============== ============== ============= =============
Corner Tree buffers Standard cells Block          Share of the  Share of the
                                                  cells         block
====== ============ ============== ============== ============= =============
SS     35.30 uW     783.7 uW       1,686.0 uW     4.5%          2.1%
TT     5.69 uW      116.1 uW       1,018.4 uW     4.9%          0.56%
FF     3.63 uW      72.7 uW        975.0 uW       5.0%          0.37%
====== ============ ============== ============== ============= =============

At 1.0 GHz the SLVT tree therefore costs about 5.6 uW of leakage at TT
against an RVT tree of the same sizes, under 0.02% of the workload's
power. The RVT tree of release 1.2 had 303.0 to 396.5 ps of insertion in
the SS model, against 191.7 to 252.8 ps, and every clock-to-output arc of
the models would grow by that difference (section 15.3).

Release 3.2 moves no clock of ``vdec``: its stages are balanced by margins
of their own in the repairs, not by useful skew (section 22.6).

10 Resets
=========

10.1 Reset of one domain
------------------------

Each reset port passes through ``vdec_reset_sync`` in its own domain, which
sets the reset flag two edges after the port falls and clears it two edges
after the port rises. The other flip-flops of the domain reset synchronously
on the flag, except those in section 10.3. Each flag is also carried into
the other domain. The effect of each reset alone is given in the
Triglyph-VDEC Interface Specification, section 3.1. A core reset abandons the
pass and keeps the memory contents, and a fabric reset lets a pass run on.

No port accepts a transfer while the logic behind it is in reset.
``ld_ready`` and ``res_valid`` stay low during a core reset, an AHB access to
a core register during a core reset ends with an ERROR response, and
``ahb_hreadyout`` stays low during a fabric reset.

The handshakes are kept safe through a reset on either side by these rules:

* While either flag is set, and for two cycles after it clears, every toggle
  receiver ignores changes of the synchronized toggle and keeps its last-seen
  register equal to it. Neither entering nor leaving reset is then taken as a
  request or an event.
* A toggle is cleared only while the domain that receives it is in reset,
  when its changes are ignored, and never by its own domain's reset. The
  toggles thus start from a known value after power-up, and a reset of the
  sending domain alone leaves them unchanged.
* When the core flag rises, the fabric side ends a pending core access with
  an ERROR response.
* The core side ignores requests while the fabric flag is set. A core access
  that was in flight may or may not have taken place.
* After a fabric reset ``ahb_hreadyout`` stays low for four more ``fab_clk``
  cycles. The core sees the fabric flag clear within three ``core_clk`` edges
  and copies for two more cycles, about 5 ns in all, while the four cycles
  last 8 ns. A new request cannot then arrive inside the core's copy window.
* Core events that arise while the synchronized fabric flag is set are
  dropped. An event that arises after it clears is held pending until the
  fabric side's copy window has ended, so that the window cannot absorb it.

10.2 Minimum reset length
-------------------------

The reset ports must stay low for at least 16 ``core_clk`` edges and 8
``fab_clk`` edges, 16 ns in either case at 1.0 GHz (13.3 ns for
``core_rst_n`` at 1.2 GHz, section 15.2), with both clocks running
(Triglyph-VDEC Interface Specification, section 3.2). The needs that set
these lengths are listed in the following table.

=============================================== ==================== ====================
Need                                            ``core_rst_n``       ``fab_rst_n``
=============================================== ==================== ====================
Own reset synchronizer sets the flag            2 core_clk edges     2 fab_clk edges
Synchronous reset acts, gated registers too     1 core_clk edge      1 fab_clk edge
Other domain sees the flag (phase, two stages)  3 fab_clk edges      3 core_clk edges
                                                (6 ns)               (3 ns)
Required length                                 16 core_clk edges    8 fab_clk edges
=============================================== ==================== ====================

The flag is set for as long as the port is low, delayed by the two
synchronizer edges. The longest need is therefore the 6 ns that the fabric
domain takes to see the core flag, and the required 16 ns is more than twice
that. Every register of a domain, the pipeline stages, the result queue and
the registers behind clock gates included, is cleared by the first edge of
its flag, because the resets are synchronous and the gate enables include
the reset. The synchronizer stages, which have no reset, settle to the other
domain's values within the same time.

10.3 State without reset
------------------------

The state in the following table has no reset.

================================= =============================================================
State                             Reason
================================= =============================================================
``vdec_reset_sync`` stages        They produce the reset flag
``vdec_sync`` stages              They carry the other domain's settled value through a reset,
                                  so that it can be copied when the reset ends
Last-seen registers of receivers  They follow the synchronized toggle in every cycle
Handshake and event toggles       Cleared only by the receiving domain's reset (section 10.1).
                                  A toggle changed by its own domain's reset could be taken as a
                                  request or an event before the other domain sees the flag
Held AHB address and write data   A fabric reset must not change them under the core's capture
SRAM contents                     Kept through a core reset. The weight buffers are marked
                                  empty instead
================================= =============================================================

11 Modes, scan and clock gating
===============================

11.1 Modes
----------

The block has the two modes in the following table.

========= =========== =========== =========== ============================================
Mode      ``scan_en`` core_clk    fab_clk     Port timing
========= =========== =========== =========== ============================================
func      0           1.0 GHz     500 MHz     Budgets in sections 12.1 and 15.1
                      or 1.2 GHz
shift     1           100 MHz     100 MHz     40% of the period on every port
========= =========== =========== =========== ============================================

11.2 Scan
---------

Full scan replaces every flip-flop with a scan flip-flop (SDFH) after the
floorplan, except the first stage of each synchronizer, which stays a plain
flip-flop on no chain. The chains are stitched by location after the first
global placement. Chains 0 to 7 hold the ``core_clk`` flip-flops, about 700
each in the frozen design, and their lengths lie within 10% of each other.
Chain 8 holds every ``fab_clk`` flip-flop, 93 of them, and is shorter. No
chain mixes the two clocks, so no lockup latch is needed. The ports of
chains 0 to 7 lie on the south edge and those of chain 8 on the north edge
above the AHB-Lite slave (section 13.5). The chains are cut by count, so a
chain's column need not lie exactly above its pins. Each chain walks its
column in an even number of lanes, up and down in turn, so that it starts
and ends at the edge of its pins. From release 1.6 the spare flip-flops of
section 17 stand on no chain, and chain 8 holds every functional
``fab_clk`` flip-flop. The first and last flip-flops of a chain are port
registers, held within 5% of the period of the mean clock arrival, so
neither is taken from the load unit's gate, which is set about 30 ps after
the mean (section 13.7).

11.3 Clock gating
-----------------

Each unit that idles has clock gates of its own, each a ``vdec_clock_gate``
with an ICGx1 cell whose SE pin is tied to ``scan_en``. The floorplan sizes
the load unit's gate and the seven SRAM gates up to ICGx5 (section 13.7).
The nineteen gates of release 3.1 are listed in the following table. The enable of each register gate
includes the domain's reset, so that the gated registers see their
synchronous reset, and every enable is computed from ungated signals. In
shift mode every gate is open.

======================= ===== ===================================================================
Gate                    Count Enable
======================= ===== ===================================================================
MAC column              4     Reset, an issue cycle of the column or a valid product, tree or sum
Interpolator            1     Reset or any stage of the interpolator holding a valid word
Load unit               1     Reset, ready low, a beat held, the setup cycle, a write to an SRAM
                              or an error pulse (from release 3.1 no longer a beat offered)
Load beat register      1     Reset or ``ld_ready`` (release 3.1)
Requantizer pipeline    1     Reset or a channel in the pipeline
Requantizer capture     1     Reset or the accumulators' last sum of a vertex
Requantizer bias        1     Reset or the read of the group's bias and scale word
Result queue            1     Reset or a result beat written into the beat array
Result prefetch         1     Reset or a fill of the prefetch registers (release 3.1)
SRAM macro              7     A read or a write of that macro in this cycle
======================= ===== ===================================================================

The result queue's gate covers the 64-bit entries of its beat array (13
from release 3.1, 15 before), which change only when a beat is written
into the array. The two prefetch registers of release 3.1 have a gate of
their own. The pointers, the counts and the port register stay on the
free clock.

The gate of an SRAM lies in the macro's wrapper, between ``core_clk`` and
the macro's clock pin, and its enable is the wrapper's own chip enable (the
OR of the read and write enables). The gate's latch samples the enable while
the clock is low, so the macro sees the edge at which it samples its address
exactly when its chip enable is high at that edge. The macros have no reset,
so the SRAM enables do not include it. The first edge of the core reset flag
clears the registers that drive the read and write enables, and a write
already under way completes at that edge as it did without the gate. After
it the macros see no edge until the reset ends. From the assertion of
``core_rst_n`` to the second ``core_clk`` edge after its release, counted at
the port, the macro clocks are not specified further, because before the
first reset the gate enables are unknown and the flag follows the port by
two edges. From the third edge after the release until the next assertion,
a macro sees a rising clock edge only in a cycle in which its chip enable is
high at that edge. Scan capture uses the functional
enables, so a macro clocks in a capture cycle only if the captured state reads
or writes it. In shift mode the gate is open and the macro sees every edge,
as it did without the gate.

12 Timing budgets
=================

12.1 Targets
------------

The block is closed against the targets in the following table.

============================================= ==================================
Target                                        Value
============================================= ==================================
core_clk setup uncertainty                    30 ps
fab_clk setup uncertainty                     60 ps
Hold uncertainty, at SS and at FF             8 ps
Derating of cells and nets                    5% early and late
Derating of the SRAMs                         10%
SLVT cells                                    at most 35%, LVT unrestricted
Index read to accumulator                     at most 9 edges
Loads per register after routing              at most 24
Stage spread, banks to accumulators           60 ps, at SS after routing
============================================= ==================================

The port budgets are given in the Triglyph-VDEC Integration Notes, section 4.
They leave the following times inside the block, after uncertainty.

==================================== ========== ================================
Ports                                Outside    Inside
==================================== ========== ================================
Load and result stream inputs        500 ps     470 ps to the first register
Load and result stream outputs       450 ps     520 ps from the last register
AHB-Lite inputs and outputs          800 ps     1,140 ps
``irq``                              400 ps     1,540 ps
==================================== ========== ================================

The stream ports therefore have their registers near the pins: the result
queue's port register in the stream band beside the ``res_*`` pins, and
the load unit's beat register and ready copies in the index band above
the index table, beside the ``ld_*`` pins (section 13.5). The buffer of
each stream and AHB-Lite port is placed at its pin and kept there, so that
every wire of a port path lies behind the buffer. For the AHB paths the
time inside is 2000 - 800 - 60 = 1,140 ps.

The NPU reads the ports through the Liberty models, whose arcs start at
the ``core_clk`` pin and contain the whole clock insertion delay. Releases
1.3 to 3.0 repaired the stream outputs and ``scan_en`` once more against
the ``core_clk`` pin for that reading. From release 3.1 every port reading
counts from the mean register arrival, which the NPU balances, and that
repair is gone (section 21.5).

12.2 Bank read stage
--------------------

The bank read stage runs from the edge at which the banks sample their
address to the operand registers of the columns. Its budget is derived in
the following table.

============================================= ============
Item                                          Time (ps)
============================================= ============
Clock period                                  1,000
Setup uncertainty                             -30
SRAM clock to output, 218 ps derated by 10%   -240
Operand register setup                        about -25
Left for crossbar, masking and wire           about 700
============================================= ============

The 240 ps rests on the typical-only SRAM view and is an estimate. Cut to the
same 600 to 650 ps as the other stages (section 12.3), the stage gives 305 to
355 ps of the 700 ps to the crossbar, the null masking and the wire to the
four column copies.

12.3 Accumulate loop and stage spread
-------------------------------------

The accumulate loop holds the clock-to-output of the accumulator, the clear,
the carry-save add of acc, sum and carry, a 32-bit prefix adder, the valid
select and the setup, with uncertainty and derating. It takes about 650 ps
(estimate) and leaves about 350 ps of slack. The loop stays one cycle, because
the next issue cycle of the same vertex needs the sum at the following edge.

Every stage from the bank read to the accumulator is cut to use 600 to
650 ps at SS, uncertainty and derating included, to match the loop. The
column tree holds twelve rows in five 3:2 levels, one level having moved into
the products stage, because the tree was the slowest stage of the frozen
design (run 04). Setup repair after the clock tree and after global routing
runs in functional mode with a margin of 300 ps and closes every end that
can reach it, which lifts the logic stages toward the bank read stage. That
stage starts at the SRAM clock-to-output and cannot be slowed, so it stays
the fastest. The routed stage slacks of run 06 lie between 324 and 378 ps, a
spread of 54 ps against the 60 ps allowed.

The bank address stage ends at the SRAM pins, where the read address and
the write address meet in the wrapper. Hold buffers at those pins lay on the
read path too and moved that stage by 20 to 70 ps from run to run. The
write registers now stand beside the pins, hold repair leaves the wrapper's
nets alone so that the hold delay lands on the short write branch ahead of
the wrapper (section 12.5), and each SRAM clock is balanced with its write
registers (section 13.7). No stage holds only wire.

The enable of each SRAM's clock gate is the same chip enable that the
macro samples, computed in the bank address stage from the sequencer's
registers, and it ends at the gate's latch in the same cycle. The gates
therefore count among the ends of the bank address stage in the
stage-spread check, beside the macros, and the check also reports them on
their own. In run 08 the gate enables kept 331 ps and the address pins
287 ps. The ICGx1 gate delay also made the bank read stage start later,
which brought its slack from 378 ps to 324 ps and the spread from 54 ps to
37 ps.

From release 1.6 the repairs' setup margin is 330 ps at 1,000 ps (the
period less 670 ps), 40 ps under the bank read stage, because at 300 ps a
tree stage that the clock tree gave 44 ps of skew ended at the margin and
the spread reached 72 ps in a trial build (run 19). The routed stage slacks
of run 19 lie between 342.6 and 359.6 ps, a spread of 17 ps.

From release 1.2 the SRAM gates are ICGx5 cells (section 13.7), whose
shorter delay left the bank read stage 80 ps above the logic stages. The
tree stage therefore sets each SRAM clock at least 30 ps after the mean
arrival at the registers at SS, with delay buffers ahead of the gate. A
later SRAM clock gives the enable and address paths into the SRAMs hold
misses at FF, and hold buffers there cost the bank address stage its setup
slack (306 ps in a trial build). Hold repair therefore keeps 30 ps more
setup slack than the setup margin, so that its buffers go on the short
branches, which brought the bank address stage back to 337 ps in that
build.

Release 3.1 aimed ``vdec``'s repairs at 590 ps of path (section 21.7).
From release 3.2 ``vdec``'s block-wide margin is the period less 670 ps,
and the ends of the bank address, products, tree and accumulate stages
take 30 ps more in every repair, set as extra setup uncertainty on their
clock pins (section 22.3). ``vdec_small`` keeps the period less 650 ps.

12.4 Exceptions
---------------

The constraints hold two exceptions. The crossings between the clocks are
bounded at one ``core_clk`` period for setup, and their hold check is
removed, because every
receiving flip-flop is either a synchronizer stage or samples a word that has
been stable for two synchronizer cycles (section 9.3). The reset ports are
bounded at one ``core_clk`` period and have no hold check, because each
feeds only the first
stage of its own reset synchronizer.

12.5 Hold at the SRAM inputs
----------------------------

The macros need 50 ps of hold, 55 ps with the 10% derating, and the hold
uncertainty adds 8 ps. The clock-to-output of a flip-flop at FF covers only
part of this, so the short paths into the macros need hold buffers. The
write registers launch straight into the pins and take most of them. Hold
repair runs with the nets inside the SRAM wrappers set dont_touch, so that
these buffers stand on the write branch ahead of the wrapper's choice of
read or write address and never on the read path behind it. Short read
paths still take a few hold buffers of their own ahead of the wrapper.

The hold buffers of the frozen design, of run 06, of run 08, the first
with SRAM clock gates, and of run 10 are counted in the following table.

=============================================== =========== ========== ========== ==========
Count                                           Run 05      Run 06     Run 08     Run 10
=============================================== =========== ========== ========== ==========
Hold buffers driving an SRAM input pin          1,189       215        942        193
Of those on address and enable pins             66          0          13         11
Hold buffers whose paths end only at SRAM pins  2,521       1,632      2,654      1,409
Of those launched from the read side            not counted 12         31         73
=============================================== =========== ========== ========== ==========

The gates put each macro's clock pin later against the registers that
launch into it, and the delay buffers of section 13.7 can only move an SRAM
clock later, so run 08 takes more hold buffers, most of them at the weight
buffers' data pins behind the shared weight data register. In run 10 the
load unit's gate and the SRAM gates are balanced against each other
(section 13.7), so the weight data register launches with the weight
buffers' clocks and their data pins took 182 buffers against 929. The
SRAM lag of section 12.3 puts more hold buffers on the read side (73), and
hold repair keeps them off the setup-critical address paths. The figures
rest on the typical-only SRAM views and are estimates.

Hold repair estimates the routed wires, and in a trial build hold on the
extracted wires missed by up to 3.7 ps at a few ends. An ECO stage on the
routed database therefore extracts the layout, mends only the ends under
its margin, with the setup margin kept, and routes the changed nets again.
In run 10 four ends lay under 2 ps, the worst at +0.3 ps, and took four
hold buffers. The stage's extraction and the sign-off command's differ by
-0.93 to +0.96 ps at the hold-critical ends of a trial build (run 12), so
from release 1.3 the margin is 3 ps, which leaves about 2 ps at sign-off. The same stage puts the farther half of the loads of any register
that drives more than 24 behind a buffer, because repair can merge loads
back onto a register that the RTL copied. Run 10 needed none, a trial build
two.

From release 1.6 the repairs keep the hold margin of section 17.4, 11 ps
on estimated wires and 8 ps in the ECO stage. Repair may rebuild a
wrapper's multiplexer outside the wrapper, so hold repair also leaves
alone the last net into every SRAM input that a gate drives. In a trial
build two hold buffers behind a rebuilt multiplexer put 89 ps on a weight
buffer's read address. Run 19 has 12 hold buffers that drive an SRAM pin
and 1,297 whose paths end only at SRAM pins, 30 of them on the read side.

13 Floorplan
============

13.1 Outline
------------

The outline is a rectangle 1.5 times as wide as it is high, with an even
number of 0.27 um rows so that the width is a whole number of 0.054 um
sites. It is set before the first placement and does not grow afterwards.
Releases 1.0 to 1.7 keep the outline set at RTL freeze, where the
synthesized cells with their scan flip-flops and the macros fill 56% of it.
Release 2.0 recovers area in a smaller outline of at most 19,500 um2
(section 19). Both derivations are listed in the following table.

=============================================== =============== ===============
Item                                            Releases 1.0 to Release 2.0
                                                1.7 (um2)       (um2)
=============================================== =============== ===============
Feature banks, 4 x 16.72 x 42.0                 2,809.0         2,809.0
Index table, 16.72 x 84.0                       1,404.5         1,404.5
Weight buffers, 2 x 33.25 x 46.8                3,112.2         3,112.2
Synthesized cells, scan flip-flops counted      5,164.9         4,692.5
                                                (33,070 cells)  (29,078 cells)
Spare cells                                     none planned    172.4
Total                                           12,490.5        12,190.5
Starting utilization                            56%             at most 65%
Outline                                         22,341          19,473.5
                                                (183.06 x       (170.91 x
                                                122.04)         113.94)
Rows x sites                                    452 x 3,390     422 x 3,165
Filled at the start                             55.9%           62.6%
=============================================== =============== ===============

The release 2.0 outline is the largest 1.5:1 rectangle of even rows and
whole sites within the locked 19,500 um2, and it is 12.8% smaller than
22,341 um2. At exactly 65% the netlist would ask for 414 rows (167.67 x
111.78 um, 18,742 um2), but the MAC band would then be 34.3 um wide and
hold its 2,651 um2 of cells at 69.5% of its rows, over the band limit of
section 13.3, and the 130 load pins would need 25.0 um of the 25.2 um
left above the index table. The spare cells are counted at 51 modules of
3.38 um2, the count of the first placement (52 in the release). The flow
takes every outline figure from ``flow/outline.tcl``, and the floorplan,
utilization and view checks take theirs from there too.

The rails, wells and implants of a standard cell reach 22 nm past the edges
of its row. From release 1.2 the rows therefore stop one row short of the
north and south edges, so the release 2.0 core holds 420 rows (0.27 to
113.67 um, 19,381.2 um2) and no shape of the layout crosses the outline.
The core reaches the east and west edges, where no cell shape passes the
end of its row.

13.2 Bands
----------

The floorplan follows the data flow from west to east in the bands of the
following table. The widths follow from the macro sizes, the 2 um halos and
an 8 um strip of logic beside the pins of the index table and of the weight
buffers. The MAC array takes what remains. Release 1.6's widths are given
for comparison.

========= ========== ========== ========================================= ===================================================
Band      Width (um) Release    Derivation                                Contents
                     1.6 (um)
========= ========== ========== ========================================= ===================================================
Stream    4.0        10.0       Rows of two register columns beside the   The result port registers and valid beside the
                                ``res_*`` pins                            ``res_*`` pins, west of the index table. The
                                                                          ``ld_*`` wires pass north of the table
Index     28.7       28.7       2 + 16.72 + 2 halo and pins, 8 strip      Index table, on the south edge of the core, pins east,
                                                                          and its apron in the strip beside its pins. Above
                                                                          the table, from the west edge, the AHB slave, the
                                                                          registers, the interrupt logic and the load unit
Feature   57.4       57.4       2 + 16.72 + 20 channel + 16.72 + 2        Two columns of two banks facing a 20 um channel
                                                                          that holds the banks' aprons. The sequencer and
                                                                          the result queue fill the rows below the bank
                                                                          columns, the requantizer the rows above them
MAC       37.5       43.7       170.91 - 4.0 - 28.7 - 57.4 - 43.3         Four column strips, features entering from the
                                                                          west and weights from the east, and the gather
                                                                          crossbar at their west side. The interpolator
                                                                          fills the south of the MAC and weight bands
Weight    43.3       43.3       8 strip, 2 halo, 33.25, flush east        Both weight buffers, pins west. The weight select
                                                                          and the weight register sit in the strip at
                                                                          mid-height, where the read data of both buffers
                                                                          meet
========= ========== ========== ========================================= ===================================================

The stream band is counted west of the index table and its halo (0.27 to
86.29 um). North of the table the rows run on from the west edge and
belong to the index band. The channel between the bank columns leaves
16 um of rows between the halos, above the 14 um that a row beside a macro
needs for tap cells. For the same reason the weight buffers abut the east
edge and the index table the south edge of the core.

The result registers are held to the stream band by a region over its
rows from the core's south edge to 2 um above the highest result pin
(0.27 to 56.16 um), and each output's port register is fixed in its pin's
row, 0.65 um from the west edge, which leaves the end cap and the port
buffer room at the pin. The port buffers of every stream and AHB-Lite pin
are fixed once they are legal. Without the region the placer filled the
stream band with the sequencer, 122 um2 of its 211 um2 at the first
placement, and placed the result port registers 35 to 58 um east of their
pins (run 23).

13.3 Density
------------

No band may exceed 65% cell density at global placement. The density of
each band at the global placement of release 2.0 is listed in the
following table, beside release 1.6's (run 19, whose stream band was 10 um
wide over the whole height). Hold buffers, the clock tree, the spare cells
and the port buffers come after global placement and are left out.

========= ================ =========== =========== ======== ============
Band      x (um)            Rows (um2) Cells (um2)  Density  Release 1.6
========= ================ =========== =========== ======== ============
Stream    0 to 4.00              343.7       116.8    34.0%        30.4%
Index     4.00 to 32.72        1,576.3       636.9    40.4%        31.6%
Feature   32.72 to 90.16       2,848.8     1,071.0    37.6%        32.9%
MAC       90.16 to 127.66      4,250.7     2,650.7    62.4%        52.8%
Weight    127.66 to 170.91     1,448.5       457.2    31.6%         8.4%
========= ================ =========== =========== ======== ============

A row fragment under 14 um between a macro halo and the die edge or
another halo gets taps only as the end caps that the tap stage puts at
both of its ends, and it counts as a placeable row only where it holds
them. The two such groups of fragments are listed in the following table,
at the placement study's legal placement (run 23). Every fragment holds
its two end caps, so every one is counted.

=============================== =========== ========= ===== =========== =======
Fragments                       x (um)      Count     Taps  Cells       Density
=============================== =========== ========= ===== =========== =======
Stream band, west of the index  0 to 4.00   319       638   694         34.7%
table                                                       (119.5 um2)
Index strip, between the index  24.73 to    272       544   406         12.5%
table's and the banks' halos    32.67                       (72.7 um2)
=============================== =========== ========= ===== =========== =======

The placer spreads the interpolator into the MAC and weight bands and part
of the MAC columns into the weight band, so the bands hold more mixed
logic than the plan, while every band stays under the limit. The floorplan check reads the band densities from the global
placement's DEF. After legal placement, with repair, spare and port
buffers, the MAC band holds 64.2% (run 24).

13.4 Macro placement
--------------------

The macros are placed and oriented as in the following table. Each pair of
banks is mirrored so that the read data pins of both banks meet at the
pair's centre height, and the weight buffers likewise meet at mid-height.

================ ======================== =========== =====================================
Macro            Position                 Orientation Pins
================ ======================== =========== =====================================
Index table      Index band, core south   MY          East, read data lowest
Feature bank     West column, upper       MY          East, read data lowest
Feature bank     West column, lower       R180        East, read data highest
Feature bank     East column, upper       R0          West, read data lowest
Feature bank     East column, lower       MX          West, read data highest
Weight buffer    Flush east, upper        R0          West, read data lowest
Weight buffer    Flush east, lower        MX          West, read data highest
================ ======================== =========== =====================================

Every macro keeps a 2 um halo. The scripts find the macros and pins by query
and place them from these tables.

13.5 Pins
---------

Every signal pin has a fixed position, derived in this section from the
outline, the index table, the supply straps and the registers behind the
pins. The floorplan script computes the positions from these alone, finds
the ports by name and places each pin, so no netlist change can move a pin.
The rules hold from release 1.2 on. Release 2.0 derives the positions
again from its outline by the same rules, which changes the block's
interface (Triglyph-VDEC Integration Notes, section 3).

Each pin is 0.024 um wide and 0.084 um deep and touches the die edge. Pins
on the west edge use M4, which runs across that edge, and pins on the north
and south edges use M5. M4 carries no supply strap. M5 holds a VDD and a VSS
strap in every 2.16 um, and a pin keeps 0.048 um clear of each, so a pin
that would land on a strap moves to the next free track and the group goes
on from there. The east edge has no pins, because the weight buffers fill
it. Positions are the pin centres, measured from the south corner on the
west edge and from the west corner on the north and south edges. Each group
is listed in the following table with its layer, its pitch in tracks of
0.048 um and the position of its ends.

======= ================================================ ===== ===== =================
Edge    Group, in order of position                      Layer Pitch Position (um)
======= ================================================ ===== ===== =================
West    ``res_data[0]`` to ``res_data[63]``,             M4    16    4.092 to 54.012
        ``res_valid``, ``res_ready``
West    ``core_rst_n``                                   M4          56.028
West    ``core_clk``                                     M4          56.988
West    ``ld_ready``, ``ld_valid``,                      M4    4     86.316 to 111.084
        ``ld_data[0]`` to ``ld_data[127]``
North   ``ahb_hwdata[31:0]``, ``ahb_haddr[11:0]``,       M5    5     3.996 to 28.236
        ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``, each
        from bit 0, then ``ahb_hwrite``, ``ahb_hsel``,
        ``ahb_hready``, ``fab_rst_n``, ``fab_clk``,
        ``ahb_hreadyout``, ``ahb_hresp``,
        ``ahb_hrdata[31:0]`` from bit 0, ``irq``,
        ``scan_in[8]``, ``scan_out[8]``
South   ``scan_in[k]``, ``scan_out[k]`` for chains 0 to  M5    5     1.884 to 160.572
        7, one pair for each chain
South   ``scan_en``                                      M5          85.596
======= ================================================ ===== ===== =================

Every bus runs in bit order with bit 0 at the south end on the west edge and
at the west end on the north edge, and each stream's handshake pins stand at
the end of its bus nearest ``core_clk``. The groups lie where they are for
the following reasons.

* ``core_clk`` is the root of the clock tree. It lies at mid-height (56.99
  um), where the two bank pairs and the two weight buffers meet, so the
  macros' clock pins are balanced about it. The centre of the 5,903
  ``core_clk`` sinks of the placement study lies at (83.07, 60.89) um, 3.9
  um north of it, because the load unit and the requantizer fill the rows
  above the banks (run 23). ``core_rst_n`` lies beside it, 0.96 um to the
  south.
* The result pins spread at 0.768 um over 50 um of the stream band, south
  of the clock pin, and end 2.0 um south of ``core_rst_n``. Each output's
  port register is fixed in its pin's row and its port buffer stands at
  the pin (section 13.2), so every ``res_*`` pin faces a row of the stream
  band and none faces the index table's edge.
* The load stream enters above the index table, from the track at or above
  the table's halo (86.29 um) northwards, at the widest pitch of five,
  four or three tracks that ends below the top row (113.67 um). Five
  tracks (0.24 um, 31.0 um for the group) do not fit, so the pins stand at
  four (0.192 um, 24.8 um). Each ``ld_data`` wire runs straight east on M4
  into the index column, where the load unit and its beat register sit
  above the table, and none has to pass the table.
* The AHB-Lite slave, the register file, the reset synchronizer of
  ``fab_clk`` and the interrupt logic sit above the index table under the
  north edge. Their pins start at the west end of the index column (4.0
  um) and run east at 0.24 um, with write data and address first, the
  control inputs, then ``fab_clk`` at the middle of the group, the
  response and the read data. ``fab_clk`` roots the tree of the slave.
  Chain 8 holds only ``fab_clk`` flip-flops, so its two pins join this
  group.
* Chains 0 to 7 are cut from the ``core_clk`` flip-flops by position in x
  into columns of equal count (section 11.2). The pins cannot follow the
  placed flip-flops, so they stand at fixed points of the floorplan: chain
  0 in the stream band (pair at 2.0 um) and chains 1 to 7 at the middles of
  seven equal columns from the east side of the index table's halo to the
  east edge (35.1 to 160.6 um). No pin lies under the index table or the
  weight buffers. ``scan_en`` lies at the middle of the south edge, where
  the buffer tree that reaches every flip-flop starts.

The port registers behind the pins are listed in the following table.

=============================== ========================================== =========================
Pins                            Register                                   Band
=============================== ========================================== =========================
``ld_data``                     Load beat register, by byte                Index, above the table
``ld_valid``, ``ld_ready``      Ready copies and the ready port register   Index, above the table
``res_data``, ``res_valid``     Result queue port register and valid,      Stream
                                fixed in the pin's row
``res_ready``                   Result queue read side                     Feature, below the banks
AHB-Lite inputs and outputs     Slave's request and response registers     Index, under north edge
``scan_in``, ``scan_out``       First and last flip-flop of each chain     Chain's column
=============================== ========================================== =========================

The west edge holds 198 pins over 107.0 um, the north edge 91 over 24.2 um
and the south edge 17 pins. The pairs of the south edge are listed in the
following table.

======= =========== ============
Chain   ``scan_in`` ``scan_out``
======= =========== ============
0       1.884       2.124
1       35.052      35.292
2       55.932      56.172
3       76.956      77.196
4       97.692      97.932
5       118.572     118.812
6       139.596     139.836
7       160.332     160.572
======= =========== ============

The Triglyph-VDEC Integration Notes list the position of every pin, written
from the final layout, and the project's floorplan check holds every placed
pin to this plan.

In the NPU the four instances stand in one column along the shared memory,
all in R0, west edges in line, so that every instance presents the same
pins at the same offsets from its origin. From release 2.0 the pitch is
121.5 um (Triglyph-VDEC Integration Notes, section 3.2). Only
R0 puts the streams on the west and AHB-Lite on the north edge, as the NPU
needs. MX would move AHB-Lite and ``irq`` to the south edge, and MY and
R180 would turn the streams away from the memory and put the north and
south pins off the M5 track grid, because the width is not a whole number
of M5 pitches from the first track.

13.6 Power grid and IR drop
---------------------------

The power grid uses the layers in the following table. No signal rises above
M7. The router takes M2 to M7 for signals, M1 holding the rails and the cell
pins, and M8 and M9 carry only power.

=========== ================================================================
Layers      Use
=========== ================================================================
M1, M2      Standard-cell rails
M5, M6      Straps over the core and over each macro, where they reach the
            SRAM power pins on M4
M7          Straps between the M6 and M8 straps
M8, M9      Straps. The block's VDD and VSS pins are on M9
=========== ================================================================

The straps end with the rows at the core's north and south edges, 0.27 um
inside the outline, as do the M9 supply pins. Each layer keeps its width,
pitch and offset from the core's origin in every release, so the grid of
release 2.0 follows its outline: 16 M9 straps in 8 VSS and VDD pairs
(18 in release 1.6) and 11 M8 straps (12). On M5 each 2.16 um holds a
VSS strap from 0.94 to 1.06 um and a VDD strap from 1.132 to 1.252 um,
counted from the west edge, and the signal pins of the north and south
edges keep clear of both (section 13.5).

The static IR drop must stay within 3% of the supply on each rail, about
19 mV at 0.63 V, measured from the block's M9 pins. For this analysis the
sign-off configuration gives each SRAM 2 mW at 1 GHz, 14 mW for the seven,
and 2.4 mW at 1.2 GHz.
The sign-off command adds that figure to the power of the macro's view, in
the IR analysis and in the power figure alike, so each SRAM is counted at its
view's power plus 2 mW (4.8 to 4.9 mW in release 1.0), which makes the drop
conservative. The logic power comes from the activity of the workload run.
The IR figures rest on these counts and are estimates.

13.7 SRAM pin aprons
--------------------

Every register that launches into one SRAM alone is held to a strip 8 um wide
beside that SRAM's pins, after its 2 um halo. The floorplan script finds the
registers from the timing graph (the fan-in of the macro's input pins whose
fan-out reaches that macro alone) and puts them in an inclusive region and
group, so other logic may share the strip. The aprons are listed in the
following table.

================= ======= ================ ================================
SRAM              Side    Registers        Contents
================= ======= ================ ================================
Index table       East    136              Write address and data
Feature bank (4)  Facing  72 each          Write address and data copies
                  channel
Weight buffer (2) West    6 each           Write address copies
================= ======= ================ ================================

Each SRAM's clock gate is placed beside the macro's clock pin, just outside
its halo, where the script finds the pin by query. The gate is fixed before
global placement, so the placer builds the aprons around it.

The write enables (``feature_enable``, ``index_enable``, ``weight_enable``)
also feed the load unit's own state, and the weight write data register
feeds both weight buffers, so these registers join no apron and no clock
check. Most hold buffers at the weight buffers' data pins stand behind that
shared register.

The apron registers hang on the load unit's gated clock, while the tree
builder gives each SRAM's clock gate a leaf buffer of its own on the free
clock. The load unit's gate clocks 954 registers from the index table's
apron to the weight buffers, so the floorplan fixes it at the middle of
the bank channel at mid-height, the centre of its registers, where the
script finds it as the gate that drives the apron registers. With the new
pins the placer had moved it to the load control in the north-west, and
the load registers then arrived 70 to 100 ps after the rest of the tree,
which broke the sign-off port skew check at the ``ld_*`` registers. The
floorplan also sizes that gate and the seven SRAM gates to ICGx5, because
an ICGx1 at the root of a subtree over the whole die added 60 to 80 ps at
SS, and an SRAM behind an ICGx1 came out up to 48 ps after its apron.

After the tree is built, the tree stage sets the SRAM clocks in three
steps, all with delay buffers at the clock input of a gate. The buffers
stand ahead of the gate rather than behind it, so that they delay the
gate's latch together with the macro and leave the enable's setup time
unchanged.

1. Each SRAM clock is set about 30 ps after the mean arrival at the
   registers at SS (section 12.3). Run 10 took one or two buffers for each
   SRAM, which put them 32 to 49 ps after the mean at SS. From release 1.6
   the weight buffers are only brought up to the mean (section 17.4), and
   run 19 put them 7 and 15 ps after it. From release 2.0 a buffer (about
   15 to 20 ps) is kept only where it brings the lag nearer the aim than
   it was without it and leaves the SRAM's apron registers within the
   tree's skew bound of 30 ps. Run 24 took two buffers for the index table
   and each feature bank (26 to 35 ps after the mean on the tree stage's
   estimates) and none for the weight buffers.
2. The load unit's gate takes buffers one at a time, as long as each
   lowers the largest arrival difference between an apron and its SRAM
   over all aprons and both corners. Run 10 took one.
3. Each SRAM whose apron is still clocked after it takes buffers in the
   same way, one SRAM at a time. Run 10 took one at the index table and one
   at feature bank 0.

A buffer that lowers nothing is taken out again. The tree stage then checks
the arrival difference of every apron register and its SRAM's gated clock
pin at both corners against the tree's skew bound of 30 ps, and stops over
it. The largest difference was 17.2 ps in run 06, without the gates,
22.3 ps in run 08, 24.8 ps in run 10 and 23.5 ps in run 24.

Legal placement keeps every cell that belongs to no group out of a region,
an apron included. Before the three steps, each buffer of the tree whose
loads all belong to region groups therefore joins the group that holds
most of its loads, at the centre of its loads (15 in ``vdec`` and 8 in
``vdec_small``, seven and three of them with loads in two aprons, run 39). A
leaf buffer left outside the channel stood up to 85 um from its driver
and 35 um from its registers, which then came 40 to 45 ps after the rest
of their apron (runs 23 and 39).

14 Power
========

14.1 SRAM clocks
----------------

The SRAM views charge 2.69 pJ at every rising edge of the clock pin, which
is 2.69 mW for each macro clocked at every cycle, and 18.8 mW for the seven.
The workload run of the testbench (two passes of 32 and 64 vertices, nine
neighbors, 32 input and 32 output channels, with their loads) lasts 29,091
core cycles. The cycles in which each macro is read, written or idle in that
run are counted in the following table, together with the clock-pin power
without and with the SRAM clock gates.

================= ======== ======== ======== ======== ========= ========= ========
SRAM              Read     Written  Idle     Accessed Ungated   Gated     Saving
                                                      (mW)      (mW)      (mW)
================= ======== ======== ======== ======== ========= ========= ========
Feature bank 0    14,656   128      14,307   50.8%    2.69      1.37      1.32
Feature bank 1    13,504   128      15,459   46.9%    2.69      1.26      1.43
Feature bank 2    11,168   128      17,795   38.8%    2.69      1.04      1.65
Feature bank 3    12,640   128      16,323   43.9%    2.69      1.18      1.51
Index table       768      64       28,259   2.9%     2.69      0.08      2.61
Weight buffer 0   13,832   296      14,963   48.6%    2.69      1.31      1.38
Weight buffer 1   13,832   296      14,963   48.6%    2.69      1.31      1.38
Total                                                 18.83     7.54      11.29
================= ======== ======== ======== ======== ========= ========= ========

The feature banks serve two reads in each issue cycle between them, so each
is idle in about half of the cycles. The index table is read once for each
output vertex of each group, and the loading weight buffer is written 37
times a group while the other one is read in every issue cycle.

14.2 Result queue
-----------------

The fifteen entries of the result queue's beat array take 1.11 mW in the release 1.0
power report on the same run, nearly all of it at their clock pins, while
the queue takes a beat in only 384 of the 29,091 cycles (1.3%). Gating the
entries on a written beat saves about 1.1 mW.

14.3 Expected total
-------------------

Release 1.0 takes 48.8 mW on the workload at TT, made up as in the following
table. The sign-off command adds the 2 mW per SRAM of its configuration to
the power of each macro's view (section 13.6), so 14.0 mW of the total is
that figure and not a power that the views give.

=============================================== ==========
Part                                            mW
=============================================== ==========
SRAM views, of which 18.8 at the clock pins     19.9
2 mW per SRAM added by the configuration        14.0
Clock tree                                      2.5
Registers                                       7.1
Combinational logic                             5.3
Total                                           48.8
=============================================== ==========

The SRAM clock gates remove about 11.3 mW of the views' clock-pin power and
the result queue's gate about 1.1 mW of register power, which gives about
36.4 mW, of which 14.0 mW is still the configured figure. The eight new gate
cells take a few microwatts each. Release 1.1 is held to at most 40.0 mW on
this workload at TT, the configured 14.0 mW included, and the 1.2 GHz grade
to at most 48.0 mW, the same goal scaled with the clock (section 15.1). The
requirements set no power target, so these figures are goals of the
project.

15 Speed grades
===============

From release 1.3 one layout, one netlist and one set of hand-off views are
signed off at two grades of ``core_clk``. The 1.0 GHz grade is the one of
the requirements, with every target of section 12.1 unchanged. The 1.2 GHz
grade runs ``core_clk`` at 833 ps, 1.2 GHz taken to the picosecond below.
Synthesis and the layout close against 833 ps, and the 1.0 GHz grade is
then met with the 167 ps of period that it adds. The RTL, the outline and
the pin plan of release 1.2 are the same at both grades.

15.1 Grade targets
------------------

The targets that differ between the grades are listed in the following
table. Every other target holds at both grades, among them hold at FF in
both modes, the stage spread of 60 ps at SS after routing, latency, fanout,
SLVT share, IR drop, clock-pin slew and the signal layers.

============================================ ================ ================
Item                                         1.0 GHz          1.2 GHz
============================================ ================ ================
``core_clk`` period, functional mode         1,000 ps         833 ps
Stream input delay                           500 ps           500 ps
Stream output delay                          450 ps           450 ps
Scan port delays, 40% of the period          400 ps           333.2 ps
Port-register skew, 5% of the period         50.0 ps          41.65 ps
Crossing and reset port bound, one period    1,000 ps         833 ps
Minimum reset length, 16 ``core_clk`` edges  16 ns            13.3 ns
Each SRAM in the IR analysis                 2.0 mW           2.4 mW
Power on the workload at TT                  at most 40.0 mW  at most 48.0 mW
============================================ ================ ================

The setup uncertainty of 30 ps and the hold uncertainty of 8 ps stay. So do
``fab_clk`` at 500 MHz, the AHB-Lite budgets of 800 ps, the 400 ps of
``irq``, scan shift at 100 MHz and the throughput of 288 cycles per vertex,
which is 240 ns at 1.2 GHz. Both power goals use the same workload and the
same 2 mW at 1 GHz for each SRAM, scaled with the clock.

Releases 1.3 to 3.0 took the stream delays at 1.2 GHz as 50% and 45% of
the period (416.5 ps and 374.85 ps), on the reading that the NPU's end of
each stream runs on the same ``core_clk``. That end is the NPU's shared
memory, which does not get faster with the clock, so from release 3.1
both grades take 500 ps and 450 ps (section 21).

The functional constraints take the ``core_clk`` period from one variable
(``CORE_PERIOD``), and the scan budgets, the reset bound and the crossing
bounds follow it. The stream delays are numbers. Each grade has its own sign-off
configuration, which sets that variable, and both read the same layout.

15.2 What moves with the period
-------------------------------

Setup repair aims every register stage at the same path length at both
grades (section 12.3), with a margin of the period less 700 ps, which is
300 ps at 1,000 ps and 133 ps at 833 ps (from release 1.6 the period less
670 ps, 330 and 163 ps; in ``vdec`` 590 ps in release 3.1, and from
release 3.2 670 ps with 30 ps more on the stage ends, section 22.3). Each
register-to-register slack is
therefore the 1.0 GHz slack less 167 ps, and the spread between the stages
is the same at both grades. From the stage slacks of run 10 (307.8 to
345.1 ps) the stages keep about 141 to 178 ps at 833 ps.

The bank read stage leaves 833 - 30 - 240 - 25 = 538 ps to the crossbar,
the null masks and the wire, against 705 ps at 1.0 GHz. In run 10 the stage
kept 330.1 ps, with the SRAM clock lag of 32 to 49 ps at SS already in its
path, so it keeps about 163 ps at 833 ps. The lag is set in picoseconds,
not as a share of the period, so the bank address stage gains it and the
bank read stage loses it alike at both grades. Both stages rest on the
typical-only SRAM views with a 10% derate and are estimates.

The accumulate loop takes about 650 ps (estimate) and keeps about 180 ps
at 833 ps. It stays one cycle, as in section 12.3.

Up to release 3.0 ``ld_valid`` reached the enable of the load unit's
clock gate and the ``ready_copy`` registers in the cycle in which it
arrived (from release 3.1 it ends at registers alone, section 21.4). The gate is
clocked ahead of the registers and its latch needs more setup than a
flip-flop, so that enable is the tightest input path. The enable is checked
at the gate's clock pin, which the clock reaches 100.1 ps after the port at
SS, while the 954 registers of the load unit are reached at 245.2 ps on
average (run 15, without derates). With the derates, the capture clock of
the enable arrives 125.1 ps before that of ``ready_copy[13]``, the next end
of ``ld_valid``, and the latch takes 65.4 ps of setup against the
flip-flop's 32.6 ps. The early clock and the latch thus cost the path
157.9 ps against a register of the load unit. At 833 ps the sign-off
command gives the enable +80.5 ps under the grade's 416.5 ps budget. An
NPU that keeps 500 ps at 1.2 GHz leaves it -3.0 ps, so the NPU would have
to deliver ``ld_valid`` within 497.0 ps of its clock edge, or the block
would have to take the enable from a register, which adds a cycle between
``ld_valid`` and the gate. Neither is needed under the grade's budgets.

Up to release 3.0 the stream budgets fell by 83.5 ps (inputs) and
75.15 ps (outputs) with the period. From release 3.1 they do not move, so
every stream path loses the full 167 ps against the 1.0 GHz grade, as a
path between registers does. The scan ports keep 40% of the period and
lose 100.2 ps. Every path between
registers loses the full 167 ps, so a path under 167 ps of slack at
1.0 GHz would fail the faster grade.

The release 1.2 layout (run 10) was timed by the sign-off command at
833 ps in both modes and met setup and hold at every corner. The worst end
of each group at SS is listed in the following table.

============================================ ==========================================
Group                                        Worst setup slack at 833 ps, SS
============================================ ==========================================
``ld_valid`` to the load unit's gate enable  +32.0 ps
``ld_data`` to the beat registers            +66.6 ps
``res_ready`` to the result queue            +113.4 ps
Sequencer to the index table's chip enable   +129.3 ps
Core reset flag to the requantizer's gate    +140.2 ps
Products to the column tree, any column      +149.0 ps
Sequencer to a feature bank's address        +156.1 ps
Weight buffer address                        +178.3 ps
``scan_in`` in functional mode               +238.8 ps
Crossings, AHB-Lite and reset ports          +529.6 ps or more
============================================ ==========================================

Hold at FF does not depend on the period and stayed at +1.3 ps.

The port-register skew of the sign-off command, 5% of the period, is
41.65 ps at 833 ps. Run 10 measured 40.4 ps at the load unit's index write
data registers, the latest of the registers on port paths. These hang on
the load unit's gate, which the tree stage delays to follow the SRAM
clocks (section 13.7), and the SRAM lag is set in picoseconds, so a
shorter tree does not by itself bring them closer to the mean. The tree
stage therefore measures every register on a port path at SS and FF,
refuses a delay buffer at the load unit's gate that would move one past
the bound less 5 ps, and stops the flow if one lies past the bound.

Every crossing path is bounded to one ``core_clk`` period, 833 ps at
1.2 GHz. The argument of section 9.3 holds at either period, because the
held words are sampled one receiving period or more after their toggle is
captured. The crossing paths take about 500 ps at SS.

The minimum reset length stays 16 ``core_clk`` edges and 8 ``fab_clk``
edges (section 10.2). The longest need is the 6 ns of three ``fab_clk``
edges, which 16 ``core_clk`` edges cover at 13.3 ns. After a fabric reset
the core's copy window ends within five ``core_clk`` cycles, 4.2 ns, which
is still inside the four ``fab_clk`` cycles (8 ns) for which
``ahb_hreadyout`` stays low.

The first stage of each synchronizer in the core domain has one
``core_clk`` period, less clock-to-output and setup, to resolve. That time
falls from about 890 ps to about 720 ps at SS. The kit gives no
metastability constants, so no failure rate is computed for either grade.

The sequencer's rate does not depend on the period, so a vertex takes 288
cycles at either grade. The workload run counts ``core_clk`` edges from each
pass's first result beat to its last (section 5.2). Its two passes take
9,263 and 18,479 cycles at every period from 0.700 to 1.200 ns, which is
288 cycles per vertex. Up to release 1.3 the run divided elapsed time by
the period, and its clock generator rounded each delay to 1 ps, so at
833 ps it ran ``core_clk`` at 834 ps, read 288.39 cycles per vertex and
failed its bound. The grade's power and IR drop are measured on that run
from release 1.4 (section 15.4).

The dynamic power follows the clock, and the IR analysis counts 2.4 mW
per SRAM at 1.2 GHz (section 15.4).

15.3 Output timing in the Liberty model
---------------------------------------

This section gives the output reading of releases 1.3 to 3.0. From
release 3.1 it is information only, and every port reading counts from
the mean register arrival (section 21.5).

The NPU times the block through its Liberty models. A clock-to-output arc
starts at the ``core_clk`` pin, so it holds the clock insertion delay as
well as the register and the path to the port. With the 5% late derate
that the NPU applies (Triglyph-VDEC Integration Notes, section 4.3), an
output fits its budget when

   period - output delay - 1.05 x arc >= 0,

which at 833 ps allows an arc of at most 436.3 ps at SS on a stream output
and 476.0 ps on a scan output. The arcs of run 10 are listed in the
following table against both grades.

============== =========== ================== ==================
Output         Arc at SS   Margin at 1.0 GHz  Margin at 1.2 GHz
============== =========== ================== ==================
``res_valid``  479.1 ps    +46.9 ps           -44.9 ps
``res_data``   478.6 ps    +47.5 ps           -44.4 ps
``ld_ready``   468.5 ps    +58.0 ps           -33.8 ps
``scan_out``   489.8 ps    +85.7 ps           -14.5 ps
============== =========== ================== ==================

The sign-off slack of the same paths, counted from the mean register
arrival, stays near +225 ps at 833 ps, so only the model's reading limits
the grade. The arcs must come down by 42.8 ps (``res_valid``, to 436.3 ps)
or more. Timed in the layout session at SS, with the 5% derate, the path of
``res_data[8]`` in run 10 takes 511.8 ps: 348.4 ps of clock insertion,
57.5 ps of clock-to-output, 19.0 ps in an inverter, 61.1 ps in two hold
buffers and 25.8 ps in the port buffer and its wire. Without the derate
that is 487.4 ps, about 9 ps more than the model's arc, which is read at
the model's own input slew and load. ``res_valid`` starts at the core
reset flag, with 355.0 ps of insertion and 67.9 ps in the reset gate.
About 70% of each arc is the tree, so the cut must come from the tree.

The tree of run 10 is built from RVT buffers in seven to nine levels of
about 40 to 50 ps each at SS, with 303.0 to 396.5 ps of insertion in the SS
model. From release 1.3 the tree builder takes SLVT buffers only, whose
delay is about a third shorter. The shorter tree also narrows the gap
between the early and late arrivals that the derates open, so the output
paths need fewer hold buffers. The aim is the one of the port repair in
section 12.1, which times the stream outputs against the ``core_clk`` pin
with the 30 ps setup uncertainty and 30 ps to spare. At 833 ps that allows
833 - 374.85 - 60 = 398.2 ps of derated path, an arc of 379.2 ps, against
the bound of 436.3 ps. The port registers are not clocked early on
purpose, since the skew bound leaves less than 42 ps for that, and the tree
stage holds every register on a port path within that bound at both
corners. In run 13 the SS model has 191.7 to 252.8 ps of insertion, the
worst stream output arc is 352.9 ps (``res_data[15]``), and at 833 ps the
outputs keep +87.6 ps on the streams and +73.7 ps at ``scan_out[7]``.

A shorter tree raises the setup arcs of the inputs and lowers their hold
arcs by the same amount. At 833 ps the inputs have 416.5 ps for their setup
arcs, against about 70 ps needed by the worst of them with the SLVT tree.
The scan enable, which the NPU holds constant in functional operation, is
read as in the Triglyph-VDEC Integration Notes, section 9.

The models do not depend on the grade. Written at 1,000 ps and at 833 ps
from the same database, their arcs differ by less than 0.001 ps, so one
pair of models (SS and FF) serves both grades, and only the constraints
differ.

15.4 Power at the faster grade
------------------------------

The cells switch the same number of times in each cycle at either period,
because the design counts cycles and the workload runs the same cycles. The
dynamic power of the workload therefore scales with the clock, and the
leakage does not. The sign-off command measures the power on the workload
run at each grade's period, at TT, and the static IR drop at that power,
with each SRAM at 2 mW at 1.0 GHz and 2.4 mW at 1.2 GHz. The figures of
the final layout are listed in the following table (run 15).

================================= ============== ==============
Figure                            1.0 GHz        1.2 GHz
================================= ============== ==============
Workload power at TT              35.58 mW       42.44 mW
Goal                              at most 40.0   at most 48.0
SRAMs, configured and view        22.64 mW       26.98 mW
Sequential cells                  5.78 mW        6.91 mW
Combinational cells               5.19 mW        6.20 mW
Clock tree                        1.96 mW        2.35 mW
Leakage                           1.04 mW        1.04 mW
Energy of the workload run        1,035 nJ       1,030 nJ
Static IR drop, VDD               0.46%          0.54%
Static IR drop, VSS               0.48%          0.58%
================================= ============== ==============

Before release 1.4 the 1.2 GHz figures were estimated from those at
1.0 GHz as 42.5 mW and 0.58%, because the workload run failed at 833 ps
(section 15.2). The ``fab_clk`` domain keeps its rate at both grades. The
SRAM figures rest on the configured power and the typical-only views and
are estimates.

16 Saturation count (releases 1.5 and 1.6)
==========================================

16.1 Function and RTL change
----------------------------

Quantization of the next layer is tuned from how often the requantizer
clips, so the block counts the saturated outputs of each pass in
``SAT_COUNT`` and reads revision 0x02 in ``ID`` (Triglyph-VDEC Interface
Specification, section 4.4). This function is the reason for the change to
the RTL after freeze. It entered the block twice. Release 1.5 made it as a
functional ECO on the routed database of release 1.4 (section 16.2).
Release 1.6 takes it into the RTL: ``rtl/`` and ``tb/`` are the patched
copy of release 1.5 file for file, and the block is implemented again from
them, so that the sign-off ``rtl`` check compares the new layout with the
very RTL that release 1.5 signed off.

The RTL change is listed in the following table.

================== =====================================================================
Unit               Change
================== =====================================================================
``vdec_requant``   Stage 4 registers whether floor bits 47:8 are all ones, which marks a
                   floor of -129. Stage 5 registers ``quad_saturated`` on ``pipe_clk``
                   with each output channel
``vdec_unpool``    Stage 3 registers ``word_saturated``, the count of saturated lanes
                   (0 to 8), beside ``word_valid`` on ``pipe_clk``
``vdec_regs``      A 16-bit counter on ungated ``core_clk`` adds both one cycle later. It
                   is cleared by core reset and by an accepted start, and is read at word 6
``vdec_ahb``       Word 6 (0x018) is decoded as a core register, and ``ID`` carries
                   revision 0x02
================== =====================================================================

Each unit's count bit is high for one cycle for each saturated output,
because the clock gate of the unit stays open for the cycle after every
output. No crossing, port, macro or clock gate is added. The read data of
``SAT_COUNT`` takes the existing held read data and acknowledge toggle to
``fab_clk``. The testbench is release 1.5's, with the ``SAT_COUNT`` checks
and the fabric reset fix of design review M2.

16.2 Release 1.5 as a functional ECO
------------------------------------

Release 1.5 kept the RTL, testbench, flow, constraints and both
configurations of release 1.4, which was signed off at both grades, and
made the change on its routed database. ``make`` rebuilt the release 1.4
database, applied the patch ``eco/sat_count.patch`` to a copy of the RTL
and testbench, and synthesized the copy with the same script. A comparison
of the two netlists at every register, output port and SRAM input, by
structure, biased random simulation and SAT, found 44 differing compare
points, whose 22 registers and 188 gates were copied into the routed
database with every start cell locked. New registers took the nearest clock
leaf of their own source and the nearest chain member, and the changed nets
were routed again before the flow's ECO and final stages. Two ECO
configurations held the locked limits and a ``[frozen]`` layout: no start
cell moved, 213 cells added against at most 420, 46 removed. The figures
are given in runs 17 and 18.

The patch, the comparison, the ECO stage and both ECO configurations are
not in the repository from release 1.6 on. Release 1.5 is rebuilt from its
commit, fa7f137, where ``make signoff`` rebuilds the release 1.4 database,
the ECO and all four configurations.

17 Spare cells and hold margin (release 1.6)
============================================

17.1 Spare modules
------------------

A block going into production carries spare cells, so that a late fix made
after its base layers are fixed can be made in metal alone. The spare cells
serve such later changes of the function and no other purpose, and they are
reported apart from the functional cells. The planned size of section 1
counts functional cells only.

Each spare module holds the cells in the following table, all under the
instance prefix ``spare_`` with the module's name, so that it serves a
change of about 20 gates and four flip-flops.

=========================== ===== =========================================
Cell                        Count Connection
=========================== ===== =========================================
``NAND2x1`` (RVT)           4     Inputs on the high tie, output open
``NOR2x1`` (RVT)            4     Inputs on the low tie, output open
``INVx1`` (RVT)             4     Input on the low tie, output open
``AOI21x1`` (RVT)           2     Inputs on the high tie, output open
``OAI21x1`` (RVT)           2     Inputs on the high tie, output open
``XOR2x1`` (RVT)            2     Inputs on the low tie, output open
``BUFx2`` (RVT)             2     Input on the low tie, output open
``SDFHx1`` (LVT)            4     D, SI and SE on the low tie, QN open
``TIEHIx1``, ``TIELOx1``    1, 1  The module's own ties
=========================== ===== =========================================

No spare cell is SLVT. The gates and tie cells are set dont_touch, so that
repair and sizing leave them as they are. The flip-flops take their clock
from the ungated net of the clock of their area, ``fab_clk`` in the module
beside the AHB-Lite slave and ``core_clk`` elsewhere, before the clock tree
is built, so that the tree builder puts them on a leaf of the ungated tree.
They stay free for the tree builder and off the scan chains, and they are
untested until a change puts one to use. The spare cells count in the
SLVT share, the utilization and the power, where they take 0.20 mW on the
workload at TT, mostly in the flip-flops' clock pins (run 19). The floorplan check leaves the
prefix out of its scan check and still fails on any other flip-flop off a
chain.

17.2 Placement
--------------

The stage ``flow/spare_cells.tcl`` adds the modules after scan stitching
and before detailed placement, and finds every site by query from the
globally placed design.

1. One module goes beside the registers of each unit: ``vdec_ahb``,
   ``vdec_regs``, ``vdec_load``, ``vdec_seq``, ``vdec_gather``,
   ``vdec_result``, ``vdec_requant``, ``vdec_unpool`` and each MAC column,
   at the nearest site to the median of the unit's flip-flop positions.
2. A grid covers the core. A grid point gets a module where one fits
   within a quarter of the row pitch of it and no unit's module lies within
   a row pitch.
3. While a point of the rows lies farther from a module than the aim, a
   module goes to the nearest site to that point.

The reach of a module is the wire that a metal-only change pays, so every
distance is Manhattan (the sum of the distances in x and y), with a limit
of 20 um from any point of the rows to a whole module. From release 2.0
the grid's rows stand 18 um apart and its points 36 um apart along a row,
with alternate rows offset by 18 um. Every point of the plane then lies
within 18 um of a grid point, 2 um under the limit, which is left for the
moves of legal placement. Releases 1.6 and 1.7 used a square grid of 24
um and measured the reach in a straight line, 18.2 um, which is 25.7 um
as Manhattan distance.

A site takes a footprint of four rows by 3.6 um on rows, clear of the
macro halos, of 2 um around every port register of both streams east of
the stream band and around the SRAM and load unit clock gates placed by
the floorplan. Four rows of 3.6 um hold the module's 12.5 um of cells and
fit the 4 um rows of the stream band between their end caps, where no
module outside the band could reach the rows beside the index table. The
SRAM pin aprons (section 13.7) cover the whole bank channel and the stream
band holds a region too, so a module may stand in a region, wholly inside
it, and then joins the region's group. The tree stage's apron checks leave
spare flip-flops out. Once detailed placement has made them legal, the
spare cells are fixed, because later legal placements around the tree and
repair buffers spread one module over 10.5 um, beyond the 10 um within
which the spare report counts a module as whole (run 39).

Release 2.0 takes 12 unit modules and 40 grid modules, 52 modules and
1,352 cells (175.9 um2, 0.9% of the core area). That is more than release
1.6's 40 in a larger core, because the Manhattan reach asks for about
twice the modules of a straight-line reach of the same length. After
routing, the farthest row point lies 19.7 um from the centre of a whole
module, against the limit of 20 um (run 24).

17.3 Report
-----------

``scripts/report_spare_cells.tcl`` reads the final routed database and
gives the functional and spare cells apart, each module's cells by type,
its site and extent, the root of its flip-flops' clock, the module count,
and the largest Manhattan distance from a point of the rows (every row,
each micron) to the nearest whole module, also with each module left out. A module is whole when it holds its full mix, none of it
SLVT, every input on its own ties, every gate output open, its flip-flops
on the ungated tree of its clock and all of it within 10 um. The report
fails above 20 um. ``scripts/check_spare_faults.sh`` removes the module
whose loss leaves the farthest point and must see the report fail. The
module table of the integration notes comes from this report.

17.4 Hold margin
----------------

The NPU times its four instances flat, which can read a block's hold a few
ps worse than the block alone. Hold at FF therefore keeps at least 6 ps
beyond the 8 ps uncertainty at both grades, held as a goal on
``hold_slack_ns`` by the sign-off configurations.

The hold-critical end of release 1.5 was weight buffer 1's write data, at
+4.1 ps, because the SRAM clock lag of section 12.3 put the weight buffers'
clocks 34 to 43 ps after the weight data registers. The weight buffers'
read stage is not one of the stages held within 60 ps of each other, so
their clocks are now only brought up to the mean register arrival
(section 13.7), and their data pins gain that lag in hold slack. The
repairs keep the rest of the margin: 11 ps on estimated wires in the tree
and route stages, and 8 ps on extracted wires in the ECO stage, which is
the goal plus 2 ps, above the -1.51 to +1.56 ps by which the flow's
extraction read hold against the sign-off command's at the 200
hold-critical ends of run 19.

Run 19 measures the cost of the margin against the same flow at the former
margins of 5 and 3 ps: 3,063 hold buffers against 2,934 (129 more,
11.5 um2), which draw 0.163 and 0.168 mW on the workload at TT, within
the variation between builds. The former margins left +5.9 ps, under the
goal, and run 19 holds +8.4 ps at both grades.

18 Interrupt overrun flag (release 1.7)
=======================================

18.1 Function and change after freeze
-------------------------------------

A host that queues passes and services ``irq`` late cannot tell one
completion from two, because a second ``DONE`` event merges into a
``DONE`` bit that is still set. Release 1.7 adds ``IRQ_STATUS.OVERRUN``
(bit 2), set by a ``DONE`` event that finds ``DONE`` set and not cleared
in the same cycle, and reads revision 0x03 in ``ID`` (Triglyph-VDEC
Interface Specification, sections 4.2 and 4.4). This function is the
reason for the change after freeze.

Release 1.7 made this change in metal alone on the routed database of
release 1.6, as a block owner makes a change once the base layers are
fixed. The RTL and test change was a patch that ``make`` applied to a copy
of ``rtl/`` and ``tb/``. An ECO script bound the new logic to 13 spare
cells of the module beside the AHB-Lite slave (three NAND2, one NOR2, four
inverters, two AOI21, two OAI21 and one SDFHx1, which holds ``OVERRUN``
and joined chain 8 as its 94th flip-flop), and routed the changed nets on
M2 to M4 alone. Every cell kept its master, place and orientation, and
only M2, M3, M4, V1, V2 and V3 changed. Its own sign-off configurations
held the frozen items of release 1.6 and passed at both grades (run 21).

Release 1.7 stays buildable from its commit (b6d0a64): ``make signoff``
there rebuilds release 1.6, applies the ECO and signs both off in the
outline of that time, 183.06 x 122.04 um. From release 2.0 the function
is part of ``rtl/`` and ``tb/`` (section 19), and the patch, the ECO
script and the ECO configurations leave the repository.

The RTL change is listed in the following table.

============ ===========================================================================
Unit         Change
============ ===========================================================================
``vdec_ahb`` ``irq_overrun``, one flip-flop on ungated ``fab_clk`` with synchronous
             fabric reset. Next state ``(irq_overrun & ~overrun_clear) |
             overrun_event``, with ``overrun_event`` the ``DONE`` event while ``DONE``
             is set and not cleared by the cycle's write, and ``overrun_clear`` a
             write of 1 to bit 2 of ``IRQ_STATUS``
``vdec_ahb`` Bit 2 of the read data of 0x020, and ``ID`` revision 0x03
============ ===========================================================================

Nothing changes in the core domain, at a port, in a crossing or in a clock
gate. ``IRQ_ENABLE`` and ``irq`` keep their rules, so ``OVERRUN`` has no
enable bit.

19 Area recovery (release 2.0)
==============================

19.1 Reason and RTL
-------------------

The NPU carries four instances, so the block's area is paid four times on
the die. Release 1.6 filled its core to 56.9% after routing, with its
bands at 8% to 53% cell density at global placement and 127.8 ps of setup
slack at 1.0 GHz and 44.3 ps at 1.2 GHz. Release 2.0 implements release
1.7's function again in an outline of at most 19,500 um2, 12.8% smaller,
with every target held at both grades. The outline still never grows:
releases 1.0 to 1.7 keep the outline of RTL freeze, and release 2.0 is a
new implementation of the same function in a smaller one.

``rtl/`` and ``tb/`` become release 1.7's patched copy, file for file, so
that the sign-off ``rtl`` check compares the new layout with the RTL that
release 1.7 signed off. The reason for this change of the RTL after freeze
is release 1.7's function (section 18). ``ID`` keeps revision 0x03,
because software sees no difference. Run 24 shows that every file equals
the copy that release 1.7's ``eco/copy_design.sh`` makes at its commit.

The first synthesis of this RTL, at SS against 833 ps, gives the figures
in the following table (run 23).

====================================== ==============
Figure                                 Value
====================================== ==============
Cells                                  29,078
Registers                              5,791
Cell area, flip-flops as synthesized   4,107.4 um2
Cell area, scan flip-flops counted     4,692.5 um2
Macro area                             7,325.6 um2
====================================== ==============

19.2 Layout
-----------

The outline, the bands, the pins, the power grid and the spare grid are
derived again from the new outline by the rules of release 1.2 to 1.6
(sections 13 and 17), with the changes in the following table.

=========================== =================================================================
Item                        Release 2.0
=========================== =================================================================
Outline                     170.91 x 113.94 um, 62.6% filled at the start (section 13.1)
Stream band                 4 um, with the result port registers fixed beside their pins
                            in a region of its rows (section 13.2)
MAC band                    37.5 um, 62.4% at global placement (section 13.3)
Load pins                   Four tracks (0.192 um) in place of five (section 13.5)
Power grid                  The same layers, widths, pitches and offsets, 16 M9 and 11 M8
                            straps (section 13.6)
Spare grid                  Offset rows for a Manhattan reach of 20 um, 52 modules
                            (section 17.2)
Tree stage                  Tree buffers join the region of their loads, and the SRAM lag
                            stays within the apron bound (section 13.7)
=========================== =================================================================

A placement study took the new outline through global placement and
global route before the first detailed route: band densities, the
congestion map at the west edge, the bank channel and the MAC band, and
the timing of the placed layout at SS at both grades (run 23). The stages
keep their margins, and the tree stage changes as the table states.

19.3 Results
------------

Every locked limit and own check holds at both grades on the new layout
(run 24). The main figures are listed in the following table beside
release 1.7's (run 21).

=============================== ============ ============ ============ ============
Figure                          1.7, 1.0 GHz 2.0, 1.0 GHz 1.7, 1.2 GHz 2.0, 1.2 GHz
=============================== ============ ============ ============ ============
Die area                        22,341 um2   19,473.5 um2 the same     the same
Setup at SS                     +127.7 ps    +110.2 ps    +44.2 ps     +26.7 ps
Hold at FF                      +8.4 ps      +8.0 ps      +8.4 ps      +8.0 ps
Power on the workload, TT       35.47 mW     35.60 mW     42.33 mW     42.49 mW
IR drop, worst rail             0.48%        0.76%        0.58%        0.88%
Stage spread                    17 ps        49 ps        17 ps        49 ps
Register fanout                 18           24           18           24
=============================== ============ ============ ============ ============

The worst setup end at both grades is ``res_ready`` into the result port
registers, which stand beside their pins while the result queue's read
side lies below the banks. The IR drop rises with the smaller grid of 8
M9 pin pairs, and stays far under 3%.


20 Derivative with 128-word feature banks (release 3.0)
========================================================

20.1 Purpose and names
----------------------

A lower-tier headset decodes mesh tiles of at most 128 vertices at 32
input channels, or 256 vertices at up to 16 channels, and its NPU also
carries four instances. The derivative ``vdec_small`` serves it. It is the
same block with the four feature banks taken down from ``fakeram_256x64``
(16.72 x 42.0 um) to ``fakeram7_128x64`` (16.72 x 21.6 um), which saves
1,364.4 um2 of macro area per instance. The index table and the weight
buffers stay, because a tile still has up to 256 output vertices and a
group block still needs 64 words. Release 2.0 of ``vdec`` stays as it is,
and one RTL builds both blocks. The names are listed in the following
table.

================================= ==========================================================
Item                              Name
================================= ==========================================================
Level, top module and LEF macro   ``vdec_small``
Sign-off configurations           ``signoff/vdec_small.toml`` (1.0 GHz) and
                                  ``signoff/vdec_small_1200.toml`` (1.2 GHz)
Parameter                         ``FEATURE_WORDS`` of ``vdec`` and of the feature bank
                                  wrapper: 256 (default, ``vdec``) or 128 (``vdec_small``)
Ports, clocks, resets, modes,     as ``vdec``
port prefixes, scan chains
================================= ==========================================================

``rtl/vdec_small.sv`` holds the top module ``vdec_small``, with the ports
of ``vdec``, which instantiates ``vdec`` as ``u_vdec`` with
``FEATURE_WORDS`` = 128. The macro name differs from ``vdec`` so that an
NPU library can never bind one block's views to the other.

20.2 Function
-------------

The register map, the stream formats, the pipeline, the latency of six
edges and the throughput of 288 cycles for a 9 x 32 x 32 vertex are those
of ``vdec``. The differences are listed in the following table.

===================== ================================= =====================================
Item                  ``vdec``                          ``vdec_small``
===================== ================================= =====================================
Bank word address     8 bits, (v div 4) x CHUNKS + k    7 bits, the same address modulo 128
                      modulo 256
Convolution bound     ceil(V/4) x CHUNKS <= 256         ceil(V/4) x CHUNKS <= 128, so 128
                                                        vertices at 32 channels or 256 at 16
Unpooling bound       1 <= V <= 256, 1 <= CHUNKS <= 7   the same, and coarse indices address
                                                        the banks modulo 128 words
``ID``                0x5644_0304                       0x5644_1304
===================== ================================= =====================================

``ID`` bits 15:12 give the bank depth (0 for 256 words, 1 for 128), bits
11:8 the revision (3) and bits 7:0 NUM_COLUMNS. A convolution start at the
bound is accepted. One word past it, for example V = 172 at CHUNKS = 3
(43 x 3 = 129), is refused with ``ERR_LAYER``. The workload's passes of 32
and 64 vertices at 32 channels take 32 and 64 words of each bank, so they
fit the small banks.

20.3 RTL
--------

``FEATURE_WORDS`` enters four places: the bound of the layer check in
``vdec_regs``, the bank depth field of ``ID`` in ``vdec_ahb``, the macro of
the feature bank wrapper, and the width of the bank address at the
wrapper's ports. The load unit and the sequencer keep their 8-bit word
address, and each wrapper takes its low ``log2(FEATURE_WORDS)`` bits, which
is the address modulo the bank depth. In ``vdec_small`` synthesis removes
the unread top bit of each address register.

The wrapper chooses its macro in a generate block named ``g_ram``, so the
macro instance of bank 0 is ``u_feature_bank0.g_ram.macro`` in both
blocks (``u_vdec.u_feature_bank0.g_ram.macro`` in ``vdec_small``).
Release 2.0 named it ``u_feature_bank0.macro``. Every other instance, net,
width and constant of ``vdec`` elaborates as in release 2.0. Section 20.7
gives the comparison of both builds.

20.4 Starting utilization
-------------------------

The requirements set a block's outline at RTL freeze from a starting
utilization of 56%. At 56% ``vdec_small`` would need (5,961.3 + 4,692.5) /
0.56 = 19,024 um2, or 418 rows (169.29 x 112.86 um, 19,106 um2), only 1.9%
under release 2.0 although its macros are 1,364 um2 smaller. The
derivative is therefore derived at release 2.0's density rules (at most
65% of the outline filled at the start and every area under 65% at global
placement, section 13.3), which departs from the requirements' 56%
starting utilization. No requirement is eased by this, because the
outline is smaller than the 56% rule gives, never larger, and it never
grows past the specification's limit of 17,400 um2.

20.5 Outline
------------

The outline of ``vdec_small`` is derived from its first synthesis as
section 13.1 derives release 2.0's, at the same row height, site width and
aspect ratio. The first synthesis at SS against 833 ps gives the figures
in the following table (run 25).

====================================== ==============
Figure                                 Value
====================================== ==============
Cells                                  28,765
Registers                              5,777
Cell area, flip-flops as synthesized   4,076.8 um2
Cell area, scan flip-flops counted     4,672.6 um2
Macro area                             5,961.3 um2
====================================== ==============

Macros, cells with scan flip-flops and 172.4 um2 of spare cells come to
10,806.3 um2. The candidate rectangles are listed in the following table,
each with the share of its area that this fills at the start.

=========== ========= =========================== ============ ==========
Rows        Sites     Outline (um)                Area (um2)   Filled
=========== ========= =========================== ============ ==========
392         2,940     158.76 x 105.84             16,803.2     64.3%
394         2,955     159.57 x 106.38             16,975.1     63.7%
396         2,970     160.38 x 106.92             17,147.8     63.0%
398         2,985     161.19 x 107.46             17,321.5     62.4%
=========== ========= =========================== ============ ==========

The outline is the smallest of these whose areas all stay under 65% at
global placement, counted over the rows that their cells may use
(section 20.6). The 392-row rectangle meets that at the placement study
(run 25), so ``vdec_small`` takes 158.76 x 105.84 um, 16,803.2 um2, 13.7%
under release 2.0's 19,473.5 um2 and 3.4% under the specification's limit
of 17,400 um2. Its core holds 390 rows (0.27 to 105.57 um, 16,717.4 um2).
``flow/outline.tcl`` holds both blocks' outlines, and every check that
holds an outline or utilization figure takes the one of the block that it
checks from there.

20.6 Floorplan
--------------

The data flow and the band order of release 2.0 stay. The four small banks
stand in one column east of the index table, pins east, because two facing
columns would keep the 57.4 um feature band and leave the MAC band about
25 um wide, too narrow for its cells. Each pair is abutted and mirrored as
in release 2.0, so that its read data meet at the pair's centre, and the
stack stands on the core's south edge with two halos between the pairs.
The macros are placed as in the following table (run 25).

=================== ================= ================ ============ =================
Macro               Master            Lower left (um)  Orientation  Pins
=================== ================= ================ ============ =================
Index table         fakeram_256x128   6.000, 0.288     MY           East
Feature bank 0      fakeram7_128x64   34.720, 0.312    R180         East
Feature bank 1      fakeram7_128x64   34.720, 21.984   MY           East
Feature bank 2      fakeram7_128x64   34.720, 47.592   R180         East
Feature bank 3      fakeram7_128x64   34.720, 69.264   MY           East
Weight buffer 0     fakeram7_64x256   125.510, 6.120   MX           West
Weight buffer 1     fakeram7_64x256   125.510, 52.992  R0           West
=================== ================= ================ ============ =================

The stack ends at 90.86 um, and 12.7 um of rows remain above its halo. The
gather crossbar and the MAC columns fill the band from the banks' apron
strip (61.44 um) to the weight buffers' strip (115.51 um), 54.1 um wide.

In release 2.0 each SRAM pin apron (section 13.7) runs along its whole
macro. In ``vdec_small`` an apron covers only the span of the macro pins
that its registers drive, with 2 um beyond each end, and the rest of the
strip is open to other logic. The spans are listed in the following table.

=================== =================== =============== ===========
Apron               x (um)              y (um)          Registers
=================== =================== =============== ===========
Index table         24.72 to 32.72      37.26 to 82.89  136
Feature bank 0      53.44 to 61.44      0.27 to 14.31   71
Feature bank 1      53.44 to 61.44      29.70 to 43.74  71
Feature bank 2      53.44 to 61.44      47.52 to 61.56  71
Feature bank 3      53.44 to 61.44      76.95 to 90.99  71
Weight buffer 0     115.51 to 123.51    11.61 to 15.93  6
Weight buffer 1     115.51 to 123.51    89.91 to 94.50  6
=================== =================== =============== ===========

Apron rows hold only their members, so every area is counted without
them, cells and rows alike. The north-west area joins the rows above the
index table to those above the bank stack and holds the AHB-Lite slave,
the registers, the interrupt logic and the load unit. The density of each
area at the global placement of the release is listed in the following
table (run 25). The middle, the MAC band with the open rows of the bank
and weight strips, holds 54.8%. Every area stays under 65%, so the
AHB-Lite pins and their logic stay over the index column.

========== ============================ =========== =========== ========
Area       x (um)                       Rows (um2)  Cells (um2) Density
========== ============================ =========== =========== ========
Stream     0 to 4.00, below 88.29       343.7       95.6        27.8%
North-west 0 to 61.44, above the table  992.8       554.0       55.8%
           and the stack
Index      4.00 to 32.72                320.6       160.3       50.0%
Feature    32.72 to 61.44, to 92.86     290.7       166.6       57.3%
MAC        61.44 to 115.51              5,693.6     3,205.5     56.3%
Weight     115.51 to 158.76             1,027.0     471.4       45.9%
========== ============================ =========== =========== ========

The pin plan, the power grid and the spare grid follow the rules of
sections 13.5, 13.6 and 17 from the new outline. The result pins take the
widest pitch of 16, 15 or 14 tracks at which the group ends above the
lowest row (15 tracks, 0.72 um), and the load pins the widest of five,
four or three above the index table (three tracks, 0.144 um). The grid
keeps its layers, widths, pitches and offsets, which gives 7 VDD and 8 VSS
straps on M9 and 10 straps on M8. Spare modules keep their mix and the
offset grid for a Manhattan reach of 20 um: 46 modules. The buffer of
``scan_out[0]`` stands at its pin, because the end of chain 0 lies 23 um
away, east of the index table, and the timing model read that wire
14.7 ps short of the routed slack.

20.7 The base block
-------------------

``vdec`` must elaborate from the shared RTL with release 2.0's names,
widths and constants, because its margins leave no room for a moved
placement (register fanout 24 of 24, stage spread 49 of 60 ps, +26.7 ps
at 1.2 GHz). ``make compare-base`` of release 3.0 built release 2.0 from
its commit (e0702d8) in a folder of its own beside ``vdec`` of the
checkout and compared the files of the following table (run 26). Release
3.1 changes the RTL of both blocks and retires that comparison, which
stays runnable from commit 9ca8c57.

=================================== ==================================================
Files                               Result
=================================== ==================================================
Synthesized netlist, final netlist, Equal but for the four feature bank macros,
hand-off netlist                    ``u_feature_bankN.g_ram.macro`` for
                                    ``u_feature_bankN.macro`` (4 lines each)
Final DEF                           Equal but for the same four names (560 lines that
                                    name them)
SPEF at SS and FF                   Equal but for the same four names
GDS                                 Equal in cells, shapes and placements. The stream
                                    carries instance names as properties, which differ
LEF, Liberty at SS and FF, the four Equal byte for byte
constraint files
=================================== ==================================================

The only difference is the generate block that holds the macro, which a
wrapper with a choice of two macros cannot avoid. The layout does not
move, and ``vdec`` is signed off again at both grades on the new build
with every own check, with the figures of release 2.0 (section 19.3).

20.8 Results
------------

Every locked limit and own check holds at both grades on ``vdec_small``
(run 26). Its main figures are listed in the following table beside
``vdec``'s.

=============================== ============== ============== ============== ==============
Figure                          vdec, 1.0 GHz  small, 1.0 GHz vdec, 1.2 GHz  small, 1.2 GHz
=============================== ============== ============== ============== ==============
Die area                        19,473.5 um2   16,803.2 um2   the same       the same
Setup at SS                     +110.2 ps      +198.6 ps      +26.7 ps       +115.1 ps
Hold at FF                      +8.0 ps        +6.0 ps        +8.0 ps        +6.0 ps
Power on the workload, TT       35.60 mW       35.83 mW       42.49 mW       42.75 mW
IR drop, worst rail             0.76%          1.68%          0.88%          1.92%
Stage spread                    49 ps          53 ps          49 ps          53 ps
Register fanout                 24             22             24             22
=============================== ============== ============== ============== ==============

The worst setup end of ``vdec_small`` at both grades is ``ld_valid``
into the enable of the load unit's clock gate, where ``vdec``'s is
``res_ready`` into the result port registers. With 500 ps on
``ld_valid`` at 1.2 GHz it would still keep +31.6 ps. Its hold at FF meets
the goal of 6 ps by 0.03 ps, at ``ld_data[66]`` into the load unit's beat
register, a port path whose input delay is zero. The IR drop rises
with the smaller grid of 7 VDD and 8 VSS pin straps on M9 and stays
under 3%.

21 Stream delays in picoseconds at 1.2 GHz (release 3.1)
=========================================================

21.1 Targets
------------

The NPU's end of both streams is its shared memory, whose clock-to-output
and wires do not get faster with ``core_clk``. From release 3.1 the
1.2 GHz grade of both blocks therefore takes the stream delays of the
requirements as they stand, and not as shares of the period. Releases 1.3
to 3.0 were signed off with 50% and 45% of the period (416.5 ps and
374.85 ps at 833 ps). The delays of each grade are listed in the following
table. ``ld_ready`` and ``res_ready`` take the delay of their direction.

=================================== ============ ============ ===============
Ports                               1.0 GHz      1.2 GHz      Minimum delay
=================================== ============ ============ ===============
``ld_valid``, ``ld_data``,          500 ps       500 ps       0 ps
``res_ready`` (inputs)
``ld_ready``, ``res_valid``,        450 ps       450 ps       0 ps
``res_data`` (outputs)
Scan ports                          400 ps       333.2 ps     0 ps
=================================== ============ ============ ===============

The AHB-Lite budgets, ``irq``, the uncertainties, the 6 ps hold goal and
every other target of sections 12.1 and 15.1 stay. The functional
constraints set the stream delays as numbers, so the placement, the clock
tree, the repairs and the hand-off SDC files of the 1.2 GHz grade all work
against 500 ps and 450 ps.

21.2 Where release 3.0 stood
----------------------------

Under these delays the release 3.0 layouts miss two input paths of
``vdec`` at SS and 1.2 GHz (run 28): ``res_ready`` into the result port
registers by 56.8 ps and ``ld_valid`` into the enable of the load unit's
clock gate by 22.9 ps. ``vdec_small`` keeps +52.6 ps and +38.6 ps on the
same two paths, and every stream output of both blocks keeps +166 ps or
more. The causes lie in the RTL, as follows.

* ``res_ready`` selects the next state of the 64 result port registers and
  also advances the result queue's read side (read select, four read
  copies of it and the count), 145 flip-flops in all. In ``vdec`` the read
  side stands below the banks, so the net crossed the block behind a chain
  of buffers.
* ``ld_valid`` was a term of the load unit's gate enable. The gate's latch
  is checked at the gate's clock pin, which the tree reached 143 ps before
  the mean register arrival at SS, and the latch takes 65 ps of setup
  against 33 ps for a flip-flop.

21.3 Result queue with a port stage
-----------------------------------

The queue still holds 16 beats, and the sequencer's 16 credits, the
latency of six edges and the 288 cycles per vertex are unchanged. It now
has three parts: the beat array of 13 entries, two prefetch registers and
the port register. The prefetch registers hold the next beats for the
port in order. A beat goes straight into them when the array is empty and
they hold fewer than two beats, and into the array otherwise. The array
refills them from its oldest entry whenever they hold fewer than two
beats, on registered state alone, so they are never empty while the array
holds a beat.

The port register takes the oldest prefetched beat when it is empty or
when its beat transfers, exactly as the port register of release 3.0 took
the head of its array. Its next state, and the next state of the prefetch
count and read pointer, are each worked out twice from registered state,
once for ``res_ready`` low and once for ``res_ready`` high, and
``res_ready`` selects between the two. It thus drives only the 64 port
registers, the valid register, the prefetch count, pointer and flag and
the credit register, 70 flip-flops beside the ``res_*`` pins. The two
next data words are kept as nets in synthesis, so that ``res_ready`` stays
the last select in front of the port registers.

The array's gate opens only for a beat written into the array, and the
prefetch registers have a gate of their own that opens for a fill. The
prefetch registers add 128 flip-flops and the two array entries fewer
remove 128. With the shorter selects and read copies and the new pointers,
count and flag, each block holds 7 registers fewer than in release 3.0.

21.4 Load unit gate
-------------------

``ld_valid`` no longer reaches a gate enable. The load unit's gate is
enabled from registered state alone: the core reset flag, ready low, a beat
held, the setup cycle, a write to an SRAM or an error pulse. The beat
register has a gate of its own, enabled by the core reset flag or
``ld_ready``, and takes each byte only with ``ld_valid`` and its ready copy
high, so ``ld_valid`` ends at the hold select of its data input. The beat
valid flag, ready and the 16 ready copies run on the free clock, since a
beat can be offered in any ready cycle.

The beat register now keeps the last beat in the cycles after it in which
no beat is offered, where release 3.0 took the idle bus when its gate was
open. The write address and data registers of the SRAMs, which load from
the beat register and the counters, now change only at the edges of the
load unit's gate, so in cycles without a write they can hold other values
than in release 3.0. The SRAM wrappers use write address and data only with
the write enable high, and every write enable, every port and every other
output of the unit is equal cycle for cycle (section 21.6). The 128 beat
flip-flops are now clocked in every ready cycle, which costs power that
section 21.7 gives.

21.5 Port readings and windows
------------------------------

Every port reading of the project counts the budgets from the mean
register arrival, which the NPU balances (Triglyph-VDEC Integration Notes,
section 4.1), and carries the uncertainty: 30 ps for setup at SS, and 8 ps
for hold at FF with the 6 ps hold goal on the inputs. The check of the
views reads the Liberty models at SS and FF on that basis, inputs and
outputs, setup and hold, and fails on a negative reading or where a model
and the routed sign-off layout differ by more than 10 ps. Release 1.3's
output reading (the period, less the delay, less 1.05 times the whole arc,
without uncertainty) stays in the integration notes for information only.
On its basis every input with a 0 ps minimum delay would need about the
FF insertion delay (130 ps) of delay, so no NPU could meet the inputs'
hold.

A port register group's clock may arrive, against the mean register
arrival, between two bounds. For an input group the lower bound is set by
setup at SS (500 ps delay, 30 ps uncertainty) and the upper by hold at FF
(0 ps delay, 8 ps uncertainty, 6 ps goal). For an output group the upper
bound is set by setup at SS (450 ps delay, 30 ps uncertainty) and the lower
by hold at FF (0 ps delay, 8 ps uncertainty). The sign-off command holds
every register on a port path within 5% of the period of the mean, which
is 41.65 ps at 1.2 GHz and 50 ps at 1.0 GHz. The windows of release 3.2
(run 36) are listed in the following table, each bound taken from the worst
path of the group and the clock of its port register, with the clock
arrivals measured at SS. ``scripts/port_windows.py`` derives them from the
stream port reports of both grades, and ``make signoff`` prints them.

============ ============== ================ ================= ===================
Block        Group          1.2 GHz window   1.0 GHz window    Clock at SS (run 36)
============ ============== ================ ================= ===================
``vdec``     ``res_ready``  -41.7 to +7.1    -50.0 to +7.1     -5.0 to +9.7 ps
``vdec``     ``ld_valid``   -41.7 to +10.7   -50.0 to +10.7    -7.4 to +3.4 ps
``vdec``     ``ld_data``    -41.7 to +0.2    -50.0 to +0.2     -1.9 to +0.2 ps
``vdec``     ``res_valid``  -35.9 to +41.7   -35.9 to +50.0    -5.2 to -5.0 ps
``vdec``     ``res_data``   -41.7 to +41.7   -42.2 to +50.0    -5.0 to +9.7 ps
``vdec``     ``ld_ready``   -41.7 to +41.7   -43.4 to +50.0    -6.4 to -5.2 ps
small        ``res_ready``  -41.7 to +8.8    -50.0 to +8.8     -10.9 to -2.3 ps
small        ``ld_valid``   -41.7 to +6.7    -50.0 to +6.7     -10.4 to +2.1 ps
small        ``ld_data``    -41.7 to +2.8    -50.0 to +2.8     -1.8 to +2.1 ps
small        ``res_valid``  -35.4 to +41.7   -35.4 to +50.0    -4.8 to -4.6 ps
small        ``res_data``   -36.9 to +41.7   -36.9 to +50.0    -6.6 to -2.3 ps
small        ``ld_ready``   -21.0 to +41.7   -21.0 to +50.0    -7.4 to -4.8 ps
============ ============== ================ ================= ===================

The upper bounds of the input groups are set by hold at FF, with the
clock of the register at FF, and so lie near the arrivals at FF: the hold
repair of the ECO stage puts its delay on these paths up to the goal. The
bounds are taken from the stream port report, which takes one reference
register for all corners where the sign-off command takes one for each;
the two read the inputs within 2.5 ps of each other (run 36). Run 30's
windows of release 3.1 took the reference register that the constraints
chose before the parasitics were read, which read the inputs' hold up to
9 ps high, so their upper bounds were as much too wide (section 22.8).

21.6 Evidence of equal behaviour
--------------------------------

The locked testbench checks each stream's data and handshake under random
backpressure, not the cycle of each beat, so it would pass a prefetch stage
that refills a cycle late. Each changed unit is therefore compared with
release 3.0's unit from reset, and every run of the locked testbench must
give the same log and SRAM counts as release 3.0.

The equivalence checker compared each unit with release 3.0's from reset,
with registers free, the clock gates as cells and ``scan_en`` at 0, and
gave no answer on either: no relation between the two units' registers
was found within its budget. A formal miter of the two units therefore
stands in (``make equiv-units``). Both units sit inside a harness that
applies the unit's input contract, the same for both: for the result
queue a source that takes words and quads one at a time, zero outside
their valid cycles, and never more than 16 beats without a returned
credit (counted from ``credit_return``, which is looser than the
sequencer); for the load unit the write address and data of each SRAM
seen only with its write enable, every other output in every cycle. The
units' clock gates become the enables of their registers, which is their
function when the enable is stable while the clock is high, as it is
(the enables come from registers and the units' inputs). A core reset can
come in any cycle after the first three.

* The load unit's miter states the relation between the two units: every
  register equal but the beat register, equal while a beat is held, and
  the write address and data registers, equal while their enable is set
  (the low half of the weight word while its high beat is awaited), with
  the copies and flags that follow the mode. Each line of the relation and
  every output is proved by an induction of two cycles, for every
  reachable state.
* The result queue's miter states the relation between the two queues:
  counts, one-hot pointers and read copies, the prefetch count, flag and
  pointers, the outstanding beats of the source, and the beats of the
  prefetch registers and then the array, oldest first, equal to release
  3.0's array from its head. Each line of the relation and each output is
  proved by an induction of two cycles, in separate proofs: one for
  ``res_valid`` and ``credit_return`` with no data related, and one for
  a bit of ``res_data`` with the bits that feed it. Each proof holds for
  every reachable state and is not bounded. A data proof takes four to
  twenty minutes, so ``make signoff`` proves bit 0 of each of the eight
  byte lanes (bits 0, 8 to 56). Every statement of both queues moves whole
  bytes, half words or words under the same selects and enables, so the
  bits of one byte differ only in their data, and that reduction rests on
  reading the RTL, not on a proof in that run. ``MITER_CHECKS`` makes the
  script prove any set of bits; every bit was proved once that way, in
  two runs on the release sources (runs 30 and 31).

Both checks were seen failing on a copy whose prefetch registers refill a
cycle late (``tests/faults/late_refill.patch``): the equivalence checker
finds a difference at ``res_data[15]``, and the miter's relation does not
hold. The locked testbench fails on that copy too, but only through the
unit's own assertion that the prefetch registers are never empty while
the array holds beats, not through a port check.

Every run of the locked testbench gives, for both blocks, the same log,
less the simulator's report lines, and the same SRAM counts as release
3.0's RTL (``bench_equal``, twelve runs for each block).

21.7 Layout
-----------

The outline, macro placement, pin plan and power grid stay, and each
block's LEF is byte for byte release 3.0's (``lef_equal``). The result
port registers stay fixed beside their pins in the stream band, and the
placer puts the prefetch registers in and beside the stream band. The
placement study showed no need of a region for the port stage or the
queue's read side (run 29). Four steps of the flow changed, each for a
cause that run 29 records.

* The tree stage moves the first buffer behind the load unit's gate to the
  middle of its leaves, and gives the gate delay buffers until its aprons
  lie near the SRAM lag aim, because without the beat register its aprons
  came out at the mean arrival.
* Each feature bank takes lag buffers while its read stage keeps more
  than 20 ps more slack than its address stage, in place of the fixed aim
  of 30 ps, because the faster gather logic of release 3.1 left the bank
  read stage of ``vdec`` 93 ps above its lowest stage.
* The repairs aim every stage of ``vdec`` at 590 ps of path (243 ps of
  slack at 833 ps), and of ``vdec_small`` at 650 ps as before.
* The ECO stage launches the port inputs 10 ps early for its hold repair,
  because the sign-off command's reference register of each corner read
  ``ld_data``'s hold up to 8 ps below the flow's. The flow's reference is
  chosen when its constraints are read, before the wires are estimated,
  and so lies off the mean on the routed layout (section 22.8).

The routing stages no longer repair the outputs against the ``core_clk``
pin (section 21.5), and ``scan_out[0]``'s buffer stands at its pin in both
blocks.

21.8 Results
------------

Both blocks meet every target at both grades in run 30, with the main
figures of the following table. The sign-off command's record of release
3.0's figures was renewed for them (run 30, section 1), and the fresh-clone
rebuild of run 31 gave SIGNOFF PASS in all four configurations with the
same figures.

=============================== ============== ============== ============== ==============
Figure                          vdec, 1.0 GHz  small, 1.0 GHz vdec, 1.2 GHz  small, 1.2 GHz
=============================== ============== ============== ============== ==============
Setup at SS                     +236.5 ps      +232.0 ps      +69.5 ps       +65.0 ps
Worst stream port group at SS   +245.9 ps      +236.6 ps      +78.9 ps       +69.6 ps
Hold at FF                      +7.5 ps        +7.9 ps        +7.5 ps        +7.9 ps
Power on the workload, TT       36.77 mW       35.37 mW       43.87 mW       42.21 mW
IR drop, worst rail             0.76%          1.68%          0.87%          1.92%
Stage spread                    55 ps          29 ps          55 ps          29 ps
Register fanout                 18             24             18             24
SLVT share                      31.2%          13.2%          31.2%          13.2%
=============================== ============== ============== ============== ==============

The worst stream port group of both blocks is ``ld_valid`` into the load
unit's beat register. With its higher repair aim (run 29) ``vdec`` takes
1.2 mW more at 1.0 GHz and 1.4 mW more at 1.2 GHz than in release 3.0, and
its SLVT share is 31.2% against 11.9%. ``vdec_small`` takes 0.5 mW less
at both grades.

22 Leakage recovery in ``vdec`` (release 3.2)
=============================================

22.1 Purpose and scope
----------------------

Release 3.1 balanced ``vdec``'s stages by raising the block-wide repair
aim from 670 ps to 590 ps of path (run 29). Against release 3.0 its SLVT
share went from 11.9% to 31.2%, its cell area from 5,417.4 to 5,645.7 um2
and its power from 35.60 / 42.49 mW to 36.77 / 43.87 mW, and its stage
spread was 55 ps. Release 3.2 gives the margin to the stages that need it,
at those stages, and returns the leakage, area and power. The aims are
release 3.0's figures: SLVT share at most 15%, power at most 35.6 mW at
1.0 GHz and 42.5 mW at 1.2 GHz, cell area at most 5,420 um2, and a stage
spread of at most 55 ps, with every target of release 3.1 held.

The change is to the layout flow alone. The RTL, testbench, constraints,
outline, macro placement, pin plan, power grid and spare grid are release
3.1's, and so is ``vdec``'s LEF (``lef_equal``). ``vdec_small`` keeps its
settings, and its layout is byte for byte release 3.1's.

22.2 Measurement
----------------

The flow prints the stage table (the worst setup slack of each stage from
the banks to the accumulators, section 12.3) before and after the repairs
of the tree, route and ECO stages, and the stage-spread check also reads
the tree stage's database with propagated clocks on placement estimates.
Run 32 read release 3.1's ``vdec`` at three points at 833 ps: after the
tree stage 109.8 to 247.8 ps (138 ps apart), on global routes after the
route stage's repairs 222.2 to 282.0 ps, and routed 223.2 to 278.0 ps.
The routed lowest stage is the bank address stage, so the spread is
54.8 ps; run 29's last row had named the products stage and is corrected.
The repair on placement estimates leaves every stage far under its
margin, and the route stage's repair on global routes decides both the
stage table and the SLVT share (13.4% after the tree, 31.3% on global
routes, 31.2% routed).

Each SLVT cell was swapped to LVT in one timing session, its worst slack
read against its path's own target, the highest stage less the spread aim
inside the stages and 0 ps at 833 ps outside them, and swapped back
(``make slvt-report``). Of release 3.1's 11,853 SLVT cells, 6,917 lay on
paths outside the stages, most in the unpooling, requantization, load and
result units, and each would have kept positive slack at LVT; 315 were
clock tree buffers, and 49 of those inside the stages were needed. At the
670 ps aim alone the routed stages kept 155.7 to 211.0 ps (55.4 ps apart,
products lowest), and the share was 18.3%.

From run 36 the report then swaps every cell that it classed free to LVT
at once, reads the targets again, and puts the swapped cells of each path
that misses back to SLVT until every target holds, so that the cells left
at LVT are free together. On release 3.2's ``vdec`` 1,310 of the 1,374
free cells are free together (an SLVT share of 1.3% with them at LVT), on
``vdec_small`` 4,234 of 4,429.

22.3 Stage margins
------------------

The block-wide repair margin returns to the period less 670 ps, 163 ps at
833 ps. The ends of the bank address, products, tree and accumulate
stages take a margin of their own, 30 ps over it (193 ps at 833 ps), as
extra setup uncertainty on the clock pins of their end registers, SRAMs
and SRAM clock gates, during the setup and hold repairs of the tree, route
and ECO stages. Hold repair, which keeps setup slack down to its own setup
margin, thus keeps those ends at their target too. The accumulate loop,
which launches and captures on the same registers, is lifted by its own
ends' margin, with every move of the repair, threshold swaps included.

The bank read stage takes no margin of its own. It starts at the SRAM
clock-to-output, and its gather logic is repaired only to the block-wide
margin; at 670 ps it keeps about 180 to 215 ps, 278 ps at release 3.1's
590 ps. The margin of 30 ps brings the logic stages to 193 ps on global
routes, beside it. Smaller margins left room for too little: with 15 ps,
one tree path lost 37 ps between global routes and the routed wires and
the spread reached 63 ps; with 30 ps only on the products and tree
stages, the bank address and accumulate stages ended lowest (run 33).
Each stage's worst path is read before and after the margins are set and
must lose exactly its margin, or the stage stops.

22.4 Hold cells
---------------

Hold repair in ``vdec`` may use the kit's hold buffers HB1xp67 to
HB4xp67 (RVT), which the rule against weak cells bars from every other
repair. The hold repairs' cells took 225 um2 in place of 328 to 359 um2
of buffers, at the same hold goal (run 33). The scan shift paths, which
end at the scan inputs of neighbouring flip-flops, hold most of them.

22.5 Area and threshold recovery
--------------------------------

The route stage's repairs on global routes leave many paths above their
margin, because the estimates read worse than the routed wires and each
swap is chosen for the worst path through its cell. After those repairs,
with the stage margins still set, two recoveries run on the cells of
paths above their margin, from the most slack to the least:

1. A combinational cell that repair sized up goes to the smallest size of
   the same function and threshold flavor at which the worst setup slack
   through it stays at or above its margin and the slew on its output net
   stays at or under the larger of 100 ps and its value before.
2. An SLVT cell goes to its LVT twin where the worst setup slack through
   it stays at or above its margin.

Registers, clock tree and hold cells, spare cells and the port buffers
stay as they are. The LVT twin has the same footprint and pins, and the
smaller cells stay where they stand until the stage's placement legalizes
them. The repair tool's own power recovery changed no cell in this flow
(run 33). Recovery is part of the route stage, where the share is decided;
the ECO stage repairs hold only.

22.6 Clock tree and skew
------------------------

The clock tree, the SRAM lag set by balance, the apron delays and the
port-register window are release 3.1's (section 9.4): release 3.2 moves no
clock. Useful skew on a stage's registers was not needed, because the
margins balanced the stages to within a few picoseconds, and it cannot
lift the accumulate loop. The tree's skew bound of 30 ps, the apron bound
and the 5% port-register window stand as before.

22.7 Results
------------

``vdec``'s figures before and after are listed in the following table
(release 3.0: runs 26 and 30; release 3.1: run 31; release 3.2: run 34).
``vdec_small``'s build is byte for byte release 3.1's, and its figures are
those of section 21.8.

=============================== ==================== ==================== ====================
Figure of ``vdec``              Release 3.0          Release 3.1          Release 3.2
=============================== ==================== ==================== ====================
SLVT share (aim 15%)            11.9%                31.2%                4.8%
Cell area (aim 5,420 um2)       5,417.4 um2          5,645.7 um2          5,417.4 um2
Power, 1.0 GHz (aim 35.6 mW)    35.60 mW             36.77 mW             35.39 mW
Power, 1.2 GHz (aim 42.5 mW)    42.49 mW             43.87 mW             42.24 mW
Stage spread (aim 55 ps)        49 ps                55 ps                11 ps
Setup at SS, 1.0 / 1.2 GHz      +110.2 / +26.7 ps    +236.5 / +69.5 ps    +230.3 / +63.3 ps
Hold at FF                      +8.0 ps              +7.5 ps              +9.4 ps
Worst stream group, 1.2 GHz     n/a                  +67.5 ps             +63.3 ps
Register fanout                 24                   18                   18
Port-register skew              16.0 ps              13.9 ps              13.5 ps
=============================== ==================== ==================== ====================

Release 3.0's setup at 1.2 GHz was signed off with stream delays of
416.5 ps and 374.85 ps. The stages end within 11 ps of each other, from
180.4 ps (bank address) to 191.3 ps (accumulate) at 833 ps; the leakage
at TT with the SRAM views fell from 1.109 to 0.961 mW, and the internal
power of the cells by about 1 mW with the smaller and slower cells.
The fresh-clone rebuild of release 3.2 (run 35) gave SIGNOFF PASS in all
four configurations with the same figures.
The worst stream group is ``ld_valid`` in both releases, read with the
reference register chosen on the parasitics (run 36): release 3.1's from
a rebuild of its layout stages with the flow's parasitics, release 3.2's
from the stream port report on the sign-off parasitics. Run 34 read
+78.9 and +51.1 ps with a reference chosen before the parasitics.

22.8 Reference register of the port budgets
-------------------------------------------

The constraints take the register clock pin nearest the mean clock arrival
as the reference of every port delay, and choose it when they are read.
The hand-off constraints, the stream port report and the clock tree report
read them when they loaded a layout, before its parasitics, so the
reference was chosen on arrivals without wires. On release 3.2's routed
``vdec`` the hand-off constraints' ``core_clk`` reference,
``u_load.feature_data[195]``, arrived 10.5 ps after the mean at SS and
4.4 ps after it at FF, midway between early and late; ``vdec_small``'s
arrived 6.2 ps before it at SS. The stream port report launched the inputs
12 ps late at SS and read their hold 9 ps high at FF (run 36).

From run 36 each of the three reads the constraints again once the
parasitics are in. The hand-off constraints change only in their
reference pins, now 0.0 ps from the mean at SS in both blocks (at FF
2.3 ps after it in ``vdec`` and 0.8 ps before it in ``vdec_small``), the
view checks pass at both grades, and the stream port
report reads ``vdec``'s ``ld_valid`` at +63.3 ps at 1.2 GHz, as the
sign-off command does. Counted so, ``vdec``'s stream input groups stand
within 4.1 ps of release 3.1 at ``ld_valid`` and ``ld_data``, and
``res_ready`` is 17.5 ps lower, through a hold buffer of release 3.2's
hold repair on its worst setup path.

The flow's own stages read their constraints in the same way before they
estimate the wires, so their repairs time the ports against a reference
off the mean. The ECO stage's early launch of the port inputs for hold
repair makes up for it (section 21.7). Changing the flow changes both
layouts, and it is left for the next layout change.

23 Test weaknesses closed (release 3.3)
=======================================

23.1 Purpose and scope
----------------------

Two weaknesses of the testbench had stood since release 1.6. The sign-off
command's mutant run kept one survivor in ``vdec``, weight buffer 1's clock
gate held open in functional mode (its test enable stuck at 1), which
changes no output. The project's SRAM gate check found it, but that check
binds to the SRAM wrappers, whose names do not hold in the RTL as the
synthesis front end reads it, and it is not part of the sign-off bench. A
``SAT_COUNT`` read that wrongly included the increment of its own core cycle
also passed every run. At the ports it looks like a correct read taken one
cycle later, and the bench did not know which cycle takes a read.

Release 3.3 changes tests only. The RTL, constraints, flow, outlines, pin
plans, grids and layouts of both blocks are release 3.2's, and every build
product is compared byte for byte with run 36.

23.2 SRAM clock check at the macro pins
---------------------------------------

The macro models of the bench, which every simulation of the sign-off
command uses and which keep the macros' pin names, report each rising edge
of their clock pin to a check package of the bench. The bench arms the
check from the third ``core_clk`` edge after each release of ``core_rst_n``
until its next assertion, and never while it drives ``scan_en`` high
(section 11.3). An armed edge with ``ce_in`` low is an error. At the end of
each run the bench prints the edges checked at each of the seven macros and
fails where a macro has none, where fewer macros of a kind are attached
than the block holds, or where the total is not seven. The wrapper checks
of the project's own target stay as they were.

23.3 Read timing test
---------------------

The run ``test=shapes`` starts ``fab_clk`` in the middle of the first
``core_clk`` period. The other runs keep their phase. The bench records the
time of every edge that it generates of both clocks and counts the core
edges from them. The test issues its core register accesses only from
``fab_clk`` edges at least 150 ps from every ``core_clk`` edge, holds
``res_ready`` high, and compares every read exactly with the count that the
rules of the Triglyph-VDEC Interface Specification, section 4.5, give from
the transfer edges of the beats and the saturated outputs of the model.

Its convolution has five neighbors and one word, a vertex time of five
cycles, so that the increments of successive vertices fall on both
parities of the core cycle. Channels up to a chosen one are biased to the
edge of the INT8 range and saturate about half the time. The last vertex has
null entries alone, so the pass ends on that channel. A first pass is read
back to back. The same pass is then run again with one read aimed at its
last increment, from a start edge whose distance to it can be reached from
a guarded edge. Where no start edge can reach it (at 1.0 GHz every odd
distance), the next layout moves the last increment by one edge. An
unpooling pass of 64 vertices and two words follows, read back to back.
The test fails unless reads met cycles without an increment, with one and
at the last increment, and increments of even and of odd vertices.


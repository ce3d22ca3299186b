.. ===========================================================================
.. interface.rst: ports, registers and stream formats of vdec
.. ===========================================================================

========================================
Triglyph-VDEC Interface Specification
========================================

1 Overview
==========

The ``vdec`` block computes one spiral graph-convolution layer, or one
unpooling step, over a mesh tile of up to 256 vertices in each pass. Feature
words, neighbor windows and weights arrive on a 128-bit load stream. Results
leave on a 64-bit result stream. A 32-bit AHB-Lite slave in its own clock
domain holds the command, layer and interrupt registers. This document
specifies what is seen at the ports and registers. The internal pipeline,
clocking and floorplan are described in the Triglyph-VDEC Design
Specification.

Every number in this document is binding for verification. The block is
specified with NUM_COLUMNS = 4 (four output channels per group); other values
of the parameter are outside this document. Where two
requests can meet on one register, memory or port, the outcome is given, or
the order is stated to be free.

2 Ports
=======

The ports are listed by interface in the following table. Every input is
sampled on the rising edge of its clock.

=================== ===== ======= ========== ==========================================
Port                Dir   Width   Clock      Function
=================== ===== ======= ========== ==========================================
``core_clk``        in    1                  Datapath clock, 1.0 GHz or 1.2 GHz
``core_rst_n``      in    1       async      Core domain reset, active low
``fab_clk``         in    1                  AHB clock, 500 MHz, asynchronous to core_clk
``fab_rst_n``       in    1       async      Fabric domain reset, active low
``ld_valid``        in    1       core_clk   Load beat valid
``ld_data``         in    128     core_clk   Load beat
``ld_ready``        out   1       core_clk   Load beat accepted when high with ``ld_valid``
``res_valid``       out   1       core_clk   Result beat valid
``res_data``        out   64      core_clk   Result beat
``res_ready``       in    1       core_clk   Result beat accepted when high with ``res_valid``
``ahb_hsel``        in    1       fab_clk    Slave select
``ahb_haddr``       in    12      fab_clk    Byte address
``ahb_htrans``      in    2       fab_clk    Transfer type
``ahb_hwrite``      in    1       fab_clk    Write when high
``ahb_hsize``       in    3       fab_clk    Transfer size (ignored, see 4.1)
``ahb_hwdata``      in    32      fab_clk    Write data
``ahb_hready``      in    1       fab_clk    Previous transfer complete
``ahb_hreadyout``   out   1       fab_clk    Transfer done
``ahb_hresp``       out   1       fab_clk    0 OKAY, 1 ERROR
``ahb_hrdata``      out   32      fab_clk    Read data
``irq``             out   1       fab_clk    Interrupt, level, active high, registered
``scan_en``         in    1                  Scan shift enable, 0 in functional mode
``scan_in``         in    9                  Scan chain inputs
``scan_out``        out   9                  Scan chain outputs
=================== ===== ======= ========== ==========================================

Both streams use a valid/ready handshake. A beat transfers on a rising edge of
``core_clk`` at which valid and ready are both high. Once ``res_valid`` is
high it stays high, with ``res_data`` unchanged, until the beat transfers.
The block never waits for ``ld_valid`` before it raises ``ld_ready``, and the
stream source may hold ``ld_valid`` low between any two beats. It may also
lower ``ld_valid`` before its beat transfers.

The scan ports are present in the RTL with ``scan_out`` driven low. The chains
are stitched during layout, after which each ``scan_out`` bit follows the last
flip-flop of its chain in functional operation too, so its value must be
ignored there. ``scan_en`` must be 0 in functional operation.

3 Clocks and resets
===================

3.1 Reset behaviour
-------------------

Each reset port is synchronized in its own domain. Every flip-flop of that
domain then resets synchronously, except the synchronizer flip-flops and the
held AHB address and data, which have no reset. The toggles of the handshakes
between the clocks are not reset by their own domain. Each toggle is cleared
while the receiving domain's reset flag, synchronized into the sending
domain, is set, because the receiver then takes no change of it as a request
or event. A toggle cleared by its own domain's reset could be taken as a
request or event by the other domain before that domain sees the reset flag.
A reset of one domain alone has the effects listed in the following table.

============================= ============================================================
Reset                         Effect
============================= ============================================================
``core_rst_n`` alone          Any pass is abandoned with no further result beat.
                              ``ld_ready`` and ``res_valid`` are low from the second
                              ``core_clk`` edge after assertion until reset ends. Both
                              weight buffers are marked empty, the fill and use pointers
                              return to buffer 0, a load block in progress is abandoned,
                              and core registers take their reset values (``SAT_COUNT`` reads
                              0). Feature, index
                              and weight memory contents are kept. An AHB access to a core
                              register that is pending, or that starts while the core
                              domain is in reset, ends with an ERROR response. The
                              interrupt registers keep their values, and no interrupt
                              event is raised by entering or leaving reset.
``fab_rst_n`` alone           The AHB slave, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``
                              reset. ``ahb_hreadyout`` is low from the second ``fab_clk``
                              edge after ``fab_rst_n`` falls until the sixth edge after it
                              rises, and no transfer is accepted then. A pass in progress
                              continues, and ``SAT_COUNT`` keeps counting. Core events that
                              occur while the fabric reset
                              flag, synchronized into ``core_clk``, is set are dropped.
                              Events raised in the eight ``core_clk`` cycles after either
                              reset ends are held and then raised. A request in flight to
                              the core domain is discarded by the core side.
============================= ============================================================

3.2 Minimum reset length
------------------------

``core_rst_n`` must stay low for at least 16 rising edges of ``core_clk`` and
``fab_rst_n`` for at least 8 rising edges of ``fab_clk``. Both clocks must run
during either reset. These lengths let the two-stage reset synchronizer
assert, let the synchronous reset act on every register behind a clock gate,
and let the other domain's two-stage synchronizer see the reset flag before it
falls (16 ns in either case at 1.0 GHz, and 13.3 ns for ``core_rst_n`` at
1.2 GHz, against about 6 ns needed).

After ``core_rst_n`` rises, the first load beat can be accepted on the fourth
rising edge of ``core_clk``. After ``fab_rst_n`` rises, the first AHB transfer
can start on the seventh rising edge of ``fab_clk``. A transfer whose address
phase falls earlier is not taken: a master that waits on ``ahb_hreadyout``
sees it end with OKAY and no effect. A core register access ends with an
ERROR response until the fabric domain has seen the end of a core reset,
which takes up to three ``fab_clk`` cycles, and for two cycles after.

4 AHB-Lite slave
================

4.1 Transfers
-------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high on a rising edge of ``fab_clk``. IDLE and BUSY transfers get a zero-wait
OKAY response. Every transfer is taken as a 32-bit access to the word at
``ahb_haddr[11:2]``. ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored.

Registers in the fabric domain (``ID``, ``IRQ_STATUS``, ``IRQ_ENABLE``)
respond with no wait state. A read returns the value that the register holds
after the edge that takes the address phase. Registers in the core domain are
reached through a request and acknowledge handshake between the clocks, and
the data phase is extended by wait states (4 to 6 ``fab_clk`` cycles outside
resets). Addresses that
are not listed read as zero, ignore writes, and respond OKAY with no wait
state. An ERROR response takes two cycles, as AHB-Lite requires: the first
with ``ahb_hreadyout`` low and ``ahb_hresp`` high, the second with both high.

4.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.

======= ============== ====== ======= ================================================
Offset  Name           Access Domain  Function
======= ============== ====== ======= ================================================
0x000   ``ID``         RO     fab     Block identifier, 0x5644_DRNN (section 4.4)
0x004   ``CTRL``       WO     core    Bit 0 START: writing 1 requests a pass. Reads 0
0x008   ``STATUS``     RO/W1C core    Pass state and sticky error flags
0x010   ``LAYER``      RW     core    Layer shape
0x014   ``QUANT``      RW     core    Requantization shift
0x018   ``SAT_COUNT``  RO     core    Saturated outputs of the current or last pass
0x020   ``IRQ_STATUS`` RO/W1C fab     Interrupt flags
0x024   ``IRQ_ENABLE`` RW     fab     Interrupt enables
======= ============== ====== ======= ================================================

The ``STATUS`` fields are listed in the following table. The error flags are
sticky and are cleared by writing 1 to them. A flag that is set and cleared in
the same cycle stays set.

===== ================ ====================================================
Bits  Field            Meaning
===== ================ ====================================================
0     ``BUSY``         A pass has been accepted and has not finished
1     ``LOADING``      A load block is being received. It reads 0 while a
                       weight header waits for a full buffer (section 5.4)
2     ``WBUF0_FULL``   Weight buffer 0 holds a group block
3     ``WBUF1_FULL``   Weight buffer 1 holds a group block
8     ``ERR_LAYER``    A start was refused because the layer is out of bounds
9     ``ERR_LOAD``     A feature or index block arrived during a pass and was dropped
10    ``ERR_KIND``     A load header of unknown kind was dropped
11    ``ERR_BUSY``     A start was written while ``BUSY`` was set, and was ignored
===== ================ ====================================================

The ``LAYER`` fields are listed in the following table. Reset value 0.

======= ================ ====================================================
Bits    Field            Meaning
======= ================ ====================================================
8:0     ``VERTICES``     Output vertices V, 1 to 256
15:12   ``NEIGHBORS``    Window length N, 1 to 9 (convolution only)
18:16   ``CHUNKS``       Input channels C_in / 8, 1 to 7
29:24   ``GROUPS``       Output channel groups C_out / 4, 1 to 63 (convolution only)
30      ``RELU``         Apply ReLU after requantization (convolution only)
31      ``UNPOOL``       0 convolution pass, 1 unpooling pass
======= ================ ====================================================

Bits of ``LAYER`` not listed read as zero. ``QUANT`` bits 5:0 hold
``SHIFT``, 0 to 63. Other bits read as zero. Reset value 0.

The ``IRQ_STATUS`` fields are listed in the following table. Every field is
sticky and is cleared by writing 1 to it, and an event and a W1C write of
the same bit in one cycle leave the bit set. Bits 31:3 read as zero. Bits
that are not listed must be written 0.

===== ================ ==================================================================
Bits  Field            Meaning
===== ================ ==================================================================
0     ``DONE``         A pass finished
1     ``ERROR``        An error flag of ``STATUS`` was set
2     ``OVERRUN``      A ``DONE`` event found ``DONE`` still set (release 1.7 and later)
===== ================ ==================================================================

``IRQ_ENABLE`` bits 1:0 enable ``DONE`` and ``ERROR``. Its bits 31:2 are
ignored on write and read as zero. ``irq`` is high in the cycle after
``IRQ_STATUS[1:0] & IRQ_ENABLE`` becomes non-zero, and low in the cycle
after it becomes zero.

``OVERRUN`` is set by a ``DONE`` event in a ``fab_clk`` cycle in which
``DONE`` reads 1 and the cycle's write to ``IRQ_STATUS``, if any, does not
clear ``DONE``. A host that services ``irq`` late can so tell two
completions from one. ``OVERRUN`` is a status flag only and has no enable:
it can be set only while ``DONE`` is pending, so ``irq`` is already high
wherever ``DONE`` is enabled. A driver that clears with 0x3 leaves
``OVERRUN`` set and ``irq`` low. Fabric reset clears ``OVERRUN``, and core
reset alone leaves it. Releases before 1.7 read bit 2 as zero.

4.3 Start command
-----------------

A write of 1 to ``CTRL.START`` is handled as follows, in this order:

1. With ``BUSY`` set, the start is ignored and ``ERR_BUSY`` is set.
2. With the layer out of bounds (section 6.3), no pass starts and
   ``ERR_LAYER`` is set.
3. Otherwise ``BUSY`` is set and ``LAYER`` and ``QUANT`` are copied for the
   pass. Later writes to them take effect at the next start.

A pass that is accepted while a feature or index block is still being written
waits until that block is complete before it reads any memory. A feature or
index block whose header is taken (``ld_valid`` and ``ld_ready`` high) after
the start was accepted is dropped (section 5.4). The load stream carries no completion signal, so this order lets the
host write ``CTRL`` as soon as the last beat of a block has been offered.

``BUSY`` clears, and the ``DONE`` event is raised, within four ``core_clk``
cycles after the last result beat of the pass transfers, and no later beat
of that pass follows.

4.4 Identifier and saturation count
-----------------------------------

``ID`` reads 0x5644_DRNN. Bits 15:12 (D) give the depth of the feature
banks, 0 for 256 words (``vdec``) and 1 for 128 words (``vdec_small``,
section 11), bits 11:8 (R) the revision and bits 7:0 (NN) NUM_COLUMNS. The
revisions are listed in the following table, for the blocks with
NUM_COLUMNS = 4.

========= =========== =========== ==================================================
Releases  ``vdec``    ``vdec_     Difference
                      small``
========= =========== =========== ==================================================
1.0-1.4   0x5644_0104             No ``SAT_COUNT``, which reads as an unlisted address
1.5, 1.6  0x5644_0204             ``SAT_COUNT`` at 0x018
1.7, 2.0  0x5644_0304             ``IRQ_STATUS.OVERRUN``. Release 2.0 has the function
                                  of 1.7 in a smaller outline, which software does not
                                  see
3.0       0x5644_0304 0x5644_1304 ``vdec_small`` with 128-word feature banks. ``vdec``
                                  is unchanged
========= =========== =========== ==================================================

Up to release 2.0 the same 16 bits were read as a revision field (bits
15:8) and NUM_COLUMNS. Bits 15:12 were 0 in every one of those releases,
so their values read the same under both splits.


``SAT_COUNT`` bits 15:0 (``COUNT``) hold the number of INT8 outputs of the
current or last pass whose value was changed by saturation. Bits 31:16 read
as zero, and a write is ignored. The outputs that count are listed in the
following table.

=============== ==================================================================
Pass            Output counted
=============== ==================================================================
Convolution     A rounded value above 127 (section 6.1), with or without ``RELU``
Convolution     A rounded value below -128 with ``RELU`` clear. With ``RELU`` set
                the output is 0 either way and is not counted
Unpooling       An interpolated value outside -128 to 127 (section 6.4), each
                channel of each word
=============== ==================================================================

Note that the rounded value decides. A floor of 127 that rounds up gives 128
and counts, and a floor of -129 that rounds up gives -128 and does not count.

``SAT_COUNT`` is cleared by core reset and in the ``core_clk`` cycle that
accepts a start (the one that sets ``BUSY``). A refused start (``ERR_BUSY`` or
``ERR_LAYER``) and fabric reset leave it unchanged. It holds its value after
the pass until the next accepted start, and is final when ``BUSY`` clears.
A read returns the count at the ``core_clk`` edge that takes the read
(section 4.5), so reads during a pass never decrease and never exceed the
final count. The largest pass gives 256 x 252 = 64,512 convolution outputs or
256 x 56 = 14,336 interpolated ones, so the count never wraps.

4.5 Register read timing
------------------------

A request to a core register is launched at the first ``fab_clk`` rising
edge after the one that takes its address phase. Let E1 be the first
``core_clk`` rising edge that reaches the port at least G = 150 ps after the
launching edge. Where no ``core_clk`` edge reaches the port within G before
the launching edge either, the register is read at E3, the second core edge
after E1, and the read returns its value as it stands just before E3. A
write takes effect at E3, so an accepted start clears ``SAT_COUNT`` at E3.
Where a ``core_clk`` edge lies within G of the launching edge, E1 is that
edge or the next one. The rule holds at both grades.

The guard covers the clock insertion difference between the domains and the
setup of the first synchronizer stage. On the routed layouts of release 3.2,
with the sign-off parasitics, a ``core_clk`` edge leaves the capture of the
request undecided only where it reaches the port between 124 ps before and
4 ps after the launching edge (``vdec`` 124 to 37 ps before at SS and 97 to
43 ps before at FF, ``vdec_small`` 82 ps before to 4 ps after at SS and 67
to 15 ps before at FF). These bounds take the earliest and latest clock and
data arrivals, the setup time and a hold time of at most 15 ps. Netlist
simulations without cell delays leave undecided only a core edge that
coincides with the launching edge.

``SAT_COUNT`` counts each saturated output at one ``core_clk`` edge, which
follows from the transfer edge of its result beat. The edges below hold
while ``res_ready`` stays high, so that every beat transfers in its first
``res_valid`` cycle. X is the ``core_clk`` edge at which the beat transfers,
and channel i is byte i of a quad (output channel 4g + i). An output counted
at edge n is included in every read taken at n + 1 or later. The edges are
listed in the following table.

=============================================== =================== ==========================
Outputs                                         Beat                Counted at
=============================================== =================== ==========================
Quad in bits 63:32 (vertex 2p + 1), channel i   Convolution         X - 5 + i
Quad in bits 31:0 (vertex 2p), channel i        Convolution, two    X - 5 + i - T
                                                quads
Quad in bits 31:0, channel i                    Last beat of a      X - 5 + i
                                                group with odd V
Every channel of the word                       Unpooling           X - 2
=============================================== =================== ==========================

T is the vertex time of vertex 2p + 1, N x CHUNKS cycles or 4 when that is
smaller (section 6.6), with the cycles that its bank conflicts add
(Triglyph-VDEC Design Specification, section 6.2).

5 Load stream
=============

5.1 Blocks
----------

The load stream carries blocks. Each block is one header beat followed by its
data beats. The header fields are listed in the following table.

======== ========== ==========================================================
Bits     Field      Meaning
======== ========== ==========================================================
3:0      ``KIND``   1 feature, 2 index, 3 weight; any other value is unknown
15:8     ``FIRST``  First vertex (feature) or first word (index)
24:16    ``COUNT``  Vertices (feature), words (index or weight), or data beats (unknown kind)
30:28    ``CHUNKS`` Words per vertex, C_in / 8 (feature only)
======== ========== ==========================================================

All other header bits are ignored. The number of data beats that follow is
given in the following table. A block with no data beat is a header alone.

======== ================================== =========================================
Kind     Data beats                         Contents
======== ================================== =========================================
feature  ceil(COUNT x CHUNKS / 2)           Feature words, two per beat, low half first
index    COUNT                              One index word per beat
weight   2 x COUNT                          One weight word per two beats, low half first
unknown  COUNT                              Dropped
======== ================================== =========================================

5.2 Feature blocks
------------------

A feature word holds eight INT8 channels of one vertex: byte j (bits 8j+7 to
8j) is channel 8k + j of word k. The words of a block are in vertex-major
order: vertex FIRST, words 0 to CHUNKS - 1, then vertex FIRST + 1, and so on.
Vertex v, word k, is written to bank v mod 4 at address
(v div 4) x CHUNKS + k, taken modulo the bank depth (256 words in ``vdec``,
128 in ``vdec_small``). With an odd word count the upper half of the last
beat is ignored. Vertex numbers wrap modulo 256 in both blocks.

5.3 Index blocks
----------------

Index word w (FIRST + i for the i-th data beat, modulo 256) belongs to output
vertex w. For a convolution it holds the window: entry e, for e from 0 to 8,
is bits 9e+8 to 9e, with bit 9e+8 the valid flag and bits 9e+7 to 9e the
neighbor's vertex index. For unpooling, entries 0 to 2 hold the three coarse
vertices in the same form, and bits 103:96, 111:104 and 119:112 hold their
unsigned Q0.8 weights. Entries 3 to 8 of an unpooling word are ignored,
including their valid flags. Unused bits are ignored. An entry whose valid flag is
0 is a null entry and contributes zero.

5.4 Weight blocks and double buffering
---------------------------------------

A weight word has 256 bits, assembled from two beats (bits 127:0 first). A
group block holds N x CHUNKS weight words in issue order (section 6.2),
followed by one word of bias and scale: bits 32c+31 to 32c hold the INT32 bias
of output channel 4g + c, and bits 128 + 16c + 15 to 128 + 16c hold its
unsigned 16-bit scale, for c from 0 to 3. Bits 255:192 are ignored. A weight
block with COUNT above 64 writes word w to word w mod 64 of its buffer.

Weight blocks fill the two weight buffers alternately, starting with buffer 0
after a core reset. A weight header is taken at once. While the buffer to be
filled is still full, ``ld_ready`` then stays low and the block's first data
beat waits. The header itself cannot be held, because ``ld_ready`` comes from
a flip-flop and is never formed from ``ld_data`` in the same cycle.
A weight header with COUNT 0 writes nothing, marks no buffer full, leaves the
fill pointer unchanged and never waits, so the next block's header is taken
as after any other header alone.
When the last word of a block is written, that buffer is marked full. A
convolution pass uses the buffers in the same alternating order, one group
block per output group, and marks each buffer empty once the group's last
weight read has been issued. A pass waits for a buffer that is not yet full.

During a pass only weight blocks are written. A feature or index header that
arrives during a pass is accepted, its data beats are consumed without
writing, ``ERR_LOAD`` is set and the ``ERROR`` event is raised. The flag
(``ERR_LOAD``, or ``ERR_KIND`` for a header of unknown kind) is set, and the
event raised, at the second ``core_clk`` edge after the header transfers. The
stream does not stall on such a block. A header of unknown kind is handled the same
way at any time, with ``ERR_KIND``.

The loader accepts at least one feature word per cycle on average. Its
``ld_ready`` may fall for a cycle between two beats of one block.

6 Passes
========

6.1 Convolution
---------------

For output channel group g, output vertex v and output channel c = 4g + i:

``acc = sum over window entries e < N, valid, and channels j < 8 x CHUNKS of f[n_e][j] x w_g[e][j][i]``

where f is INT8 feature data, w is INT8 weight data, and acc is an INT32 sum.
The requantized value is

``q = sat8(round_ne(((acc + bias_i) x scale_i) / 2^SHIFT))``,

with acc + bias formed without overflow (33 bits), the product exact, round
to nearest with ties to even, and saturation to -128 to 127. With ``RELU``
set, ReLU is applied after saturation, so q lies in 0 to 127.

6.2 Issue order and weight words
--------------------------------

Each output vertex takes N x CHUNKS issue cycles without bank conflicts. In
each cycle port A and port B each deliver four channels (one quad) of one
neighbor. Neighbors are taken in pairs (0, 1), (2, 3) and so on. For a pair,
cycle t (0 to 2 x CHUNKS - 1) delivers quad t of the first neighbor on port A
and quad t of the second on port B. With an odd N, the last neighbor takes
CHUNKS cycles, in which cycle k delivers channels 8k to 8k+3 on port A and
8k+4 to 8k+7 on port B.

Weight word s of a group block belongs to issue cycle s of each vertex. Byte
8i + l of the word (bits 64i + 8l + 7 to 64i + 8l) is the weight of output
channel 4g + i for lane l, where lanes 0 to 3 are the four channels on port A
and lanes 4 to 7 the four channels on port B.

Two valid entries of a pair in one bank with different vertex numbers
conflict, also where both name one word. The pair
then takes two cycles for each of its issue cycles, port A first and port B
second, with the idle port's lane masked. Two entries of one vertex share one
read. Conflicts change timing only, never results.

6.3 Layer bounds
----------------

A convolution start is accepted only when all of these hold: 1 <= V <= 256,
1 <= N <= 9, 1 <= CHUNKS <= 7, GROUPS >= 1, N x CHUNKS + 1 <= 64 and
ceil(V / 4) x CHUNKS <= W, where W is the bank depth. An unpooling start
needs 1 <= V <= 256 and 1 <= CHUNKS <= 7. Any other start sets
``ERR_LAYER`` and the ``ERROR`` event. The bank bound of each block is
listed in the following table.

============== ===== ========================================================
Block          W     Largest tiles at the bound
============== ===== ========================================================
``vdec``       256   256 vertices at 32 channels, 144 at 56
``vdec_small`` 128   256 vertices at 16 channels, 128 at 32, 72 at 56.
                     V = 172 at CHUNKS = 3 (129 words) is refused
============== ===== ========================================================

The coarse indices of an unpooling pass address the banks as a
convolution's neighbours do, so in ``vdec_small`` coarse vertex n reads
word (n div 4) x CHUNKS + k modulo 128.

6.4 Unpooling
-------------

For output vertex v and channel j, with coarse entries (n_e, w_e) for e from
0 to 2:

``u = sat8(floor((sum over valid e of f[n_e][j] x w_e + 128) / 256))``

which rounds half up. Weights are unsigned Q0.8 (0 to 255/256). Feature
words of coarse vertices are read from the feature banks as for a
convolution. An unpooling pass reads no weight buffer.

6.5 Result beats
----------------

A convolution pass sends its results in group-major order. For group g it
sends ceil(V / 2) beats. Beat p carries the quad of vertex 2p in bits 31:0 and
of vertex 2p + 1 in bits 63:32, where byte i of a quad is output channel
4g + i. With an odd V the last beat of each group has bits 63:32 zero, and
the writer must ignore them. Each group starts on a new beat.

An unpooling pass sends one beat for each vertex and word, vertex-major:
beat v x CHUNKS + k carries channels 8k to 8k+7 of output vertex v, byte j
being channel 8k + j. A beat of either kind is loadable as a feature word.

6.6 Throughput
--------------

A conflict-free convolution vertex takes N x CHUNKS cycles per group, or 4
cycles when N x CHUNKS is smaller, because the requantizer takes four cycles
for the four channels of a vertex. The sequencer stops issuing when the
result queue has no room for every result in flight, and resumes without
loss. An unpooling word takes two cycles, or three when entries 0 and 1 are
valid, in one bank, with different vertex numbers. Each unpooling beat follows
the one before by the time of its own word. The result queue holds 16 beats,
and while ``res_ready`` is high it sends a waiting beat in every cycle.

7 Order between requests
========================

The outcomes where requests meet are listed in the following table.

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
Start while ``BUSY``                            Ignored, ``ERR_BUSY`` and ``ERROR`` event
Start while a feature or index block loads      Pass waits for the block to complete
Feature or index header during a pass           Block dropped, ``ERR_LOAD`` and ``ERROR``
Weight header while the target buffer is full   Header taken, data waits (``ld_ready`` low)
``LAYER`` or ``QUANT`` write during a pass      Register changes, the pass is unaffected
``STATUS`` flag set and W1C in one cycle        Flag stays set
``IRQ_STATUS`` event and W1C in one cycle       Bit stays set
Two events of one kind in quick succession      Merged into one ``IRQ_STATUS`` bit; none lost
Second completion before service                ``DONE`` stays set and ``OVERRUN`` is set.
                                                ``irq`` is unchanged
``DONE`` event and W1C of ``DONE`` in one cycle ``DONE`` stays set, ``OVERRUN`` is not set
``DONE`` event that sets ``OVERRUN`` and W1C    ``OVERRUN`` stays set
of ``OVERRUN`` in one cycle
AHB access to a core register in core reset     ERROR response
``SAT_COUNT`` read in a cycle with an increment Returns the count before that increment
Start and ``SAT_COUNT`` read                    Cannot meet: AHB-Lite carries one transfer
                                                at a time, so they reach the core in the
                                                order of their transfers. A read before an
                                                accepted start returns the last pass's
                                                count, one after it 0 or the new pass's
                                                count so far
Start refused (``ERR_BUSY`` or ``ERR_LAYER``)   ``SAT_COUNT`` unchanged
Core reset during a pending core access         ERROR response
Fabric reset during a pending core access       The core access may or may not take place
Loader write and pass read on one memory        Cannot occur: writes to banks and the
                                                index table stop during a pass, and the
                                                weight buffer being filled is never read
=============================================== ===========================================

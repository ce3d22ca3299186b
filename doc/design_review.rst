.. ===========================================================================
.. design_review.rst: review findings on the plan and their cover
.. ===========================================================================

==============================
Triglyph-VDEC Design Review
==============================

1 Findings
==========

The plan in the Triglyph-VDEC Design Specification was reviewed twice, each
time against the requirements and the plan alone. The reviewers worked
concrete cases through the plan and reported the faults that they could
show. Findings R1 to R11 come from the first review and S1 to S6 from the
second. T1 to T3 come from a third review, of the changes made after RTL
freeze for the stage spread (Triglyph-VDEC Design Specification, sections
5.1, 5.3, 12.3, 12.5 and 13.7). U1 to U4 come from a fourth review, of the
clock gates of the SRAMs and the result queue added for release 1.1
(sections 4, 11.3, 12.3, 13.6, 13.7 and 14). P1 to P5 come from a fifth
review, of the fixed pin plan and the rows inside the outline of release
1.2 (sections 11.2, 13.1, 13.5 and 13.6). G1 to G5 come from the review of
the release plan for the 1.2 GHz grade of release 1.3, against the
requirements, both limits files and the release 1.2 constraints, views and
integration notes. V1 to V7 come from a sixth review, of the speed grades
as specified for release 1.3 (sections 1, 7, 9.3, 10.2, 12.4, 13.6, 14.3
and 15), before the layout was changed for them. M1 and M2 are faults of
the testbench's runs at 833 ps, found by the runs of releases 1.3 and 1.4
and not by a review. E1 to E5 come from a seventh review, of the saturation
count ECO of release 1.5 (section 16 and the Triglyph-VDEC Interface
Specification, section 4.4), against the requirements, the release 1.4 RTL,
specifications and sign-off configurations and the sign-off command's rules
for a frozen layout and an ECO. Sections 2 to 7 hold the reviews of
releases 1.6, 1.7, 2.0, 3.0, 3.1 and 3.2. Each fix is now part of the Triglyph-VDEC Design
Specification or the Triglyph-VDEC Interface Specification, and no target
was relaxed.

The findings are listed in the following table. A name of the form
``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With pairs (0, 1) to (6, 7) on ports A and B, neighbor 8 ran alone
       with port B idle, or on both ports from one bank, which counted as a
       conflict. A group took 40 cycles and a 9-neighbor, 32-channel vertex
       320 cycles against 288.
     - high
     - One read of one bank word serves both ports. Neighbor 8 sends the low
       quad of each word to port A and the high quad to port B, CHUNKS
       cycles in all. Only entries in one bank with different vertex
       numbers conflict.
     - ``test=workload`` (vertex time at most 288), ``test=random`` (odd N,
       pairs that name one vertex twice)
   * - R2
     - A synchronous reset forced a toggle from 1 to 0. A core reset in
       mid-access gave the fabric side a matching acknowledge, so a write
       ended OKAY without taking place, and a core reset after an odd number
       of DONE events raised ``irq`` for an aborted pass. A fabric reset in
       mid-access changed the held address and data under the core's
       capture.
     - high
     - Each reset flag is carried into the other domain. Receivers ignore
       toggle changes while either flag is set and for two cycles after. A
       pending access ends with ERROR when the core flag rises, and the core
       ignores requests while the fabric flag is set. Toggles are not cleared
       by their own domain's reset, and the held address and data have no
       reset.
     - ``test=core_reset`` and ``test=fab_reset`` (reset in each cycle of a
       core-register access, after odd and even event counts)
   * - R3
     - A clock gate enabled only by its unit's busy signal gave the gated
       registers no edge during reset. Stale valid and last bits survived
       into the next pass, and control outputs stayed unknown in a
       four-state run.
     - high
     - The enable of every gate includes the domain's reset, and the minimum
       reset lengths are counted in ungated edges.
     - ``test=both_resets`` (minimum lengths from the power-up state), the
       four-state reset simulation
   * - R4
     - With 8 output groups, blocks 2 to 7 arrive during the pass. A feature
       header sent after block 1 either stalled the stream, so that the pass
       waited for block 2 forever, or wrote a bank that the pipeline was
       reading.
     - high
     - During a pass only the idle weight buffer is loaded. A feature or
       index header is consumed without writing, sets ``ERR_LOAD`` and
       raises the ``ERROR`` event.
     - ``test=errors`` (feature and index blocks during a pass, flags,
       ``irq`` and the pass's results)
   * - R5
     - The weight-buffer select drove 256 mux selects, a weight hold enable
       256, the crossbar selects and null masks 32 each, and single copies of
       valid and clear 32 accumulator bits each, since SDFH has no enable
       pin. All exceed the 24 loads allowed after routing.
     - high
     - Every datapath and pipeline-control register is copied in the RTL to
       at most 16 loads at synthesis, and synthesis keeps the copies. A split
       pair reads the weight word again instead of holding it.
     - Fanout report on the routed database (worst 21 loads). At synthesis
       20 registers still exceed the 16-load guide, by up to 8 loads
   * - R6
     - Clocking the SRAMs about 70 ps early to save hold buffers added that
       much slack to the bank stage, and a spare stage of wire only would
       have about 700 ps of slack against about 350 ps in the accumulate
       loop. The spreads were 176 ps and 367 ps against 60 ps.
     - medium
     - The SRAM clocks are balanced with the register tree, with about two
       hold buffers per SRAM input in the cell budget. Every stage is cut to
       600 to 650 ps, and no stage holds only wire.
     - Stage-spread report at SS after routing (still 66 ps against 60 ps
       after three attempts, listed as open), latency assertion
       (``latency_limit``) in the sequencer
   * - R7
     - With bands of 24, 20.7, 57.4 and 35.3 um, the 58.6 um MAC band held
       28,000 of the 36,000 cells at 72% before growth, against 68% taken
       as routable.
     - medium
     - A 10 um stream band, the load unpacker with the control logic, the
       interpolator and requantizer beside the bank columns, and a limit of
       65% per band at global placement.
     - Floorplan check in CI, placement density map
   * - R8
     - The bound V x C_in / 8 <= 256 rejected the required tile of 256
       vertices at 32 channels.
     - medium
     - The bound is ceil(V / 4) x C_in / 8 <= 256. A start out of bounds is
       refused with ``ERR_LAYER``.
     - ``test=tile`` (256 vertices, 32 channels), ``test=errors`` (starts
       at and beyond the bounds)
   * - R9
     - One unpooling word needs 24 features and 24 products. Four features
       per port per cycle and eight multipliers could not give one word in
       two cycles.
     - medium
     - Unpooling takes the full 64-bit word on each port and reads the three
       coarse words in two cycles, with two multipliers in each of the eight
       lanes.
     - ``test=unpool`` (results against the model, cycles for 256 words)
   * - R10
     - Convolution results left as one quad per vertex and group, and the
       banks have no write mask, so a layer's results could not be loaded
       back as 8-channel feature words.
     - medium
     - A beat holds quad g of vertices v and v + 1, group-major, and the
       NPU's writer places each quad by vertex and group.
     - ``test=chain`` (results loaded as the next layer's features)
   * - R11
     - The fab_clk chain holds about 110 to 240 flip-flops against about 500
       in each core_clk chain, so a 10% balance over all nine chains could
       not be met without added logic.
     - medium
     - The balance rule covers chains 0 to 7. Chain 8 holds every fab_clk
       flip-flop.
     - Scan check in CI, scan shift simulation
   * - S1
     - The host writes ``CTRL.START`` once the last beat of a feature block
       has been offered. The loader can still be writing the block when the
       first bank read of the pass is due, so the pass reads old features or
       meets a write on a single-port bank.
     - high
     - The start is accepted and ``BUSY`` set, and the pass waits until the
       block is complete before it reads any memory. Later feature and index
       headers are dropped as in R4.
     - ``test=tile`` (start written during the feature block)
   * - S2
     - A layer with N x CHUNKS below 4, such as one neighbor at 8 channels,
       finishes a vertex every cycle, while the shared requantizer takes 4
       cycles per vertex. Three sums out of four were overwritten.
     - high
     - The sequencer keeps the last issue cycles of successive vertices at
       least 4 cycles apart, which sets a floor of 4 cycles per vertex and
       group.
     - ``test=shapes`` (short layers against the model)
   * - S3
     - After a fabric reset, a request sent at once reached the core while it
       still ignored toggle changes, so the transfer waited forever. A core
       event flipped in the same window was absorbed by the fabric side, and
       ``DONE`` was lost.
     - high
     - ``ahb_hreadyout`` stays low during a fabric reset and for four
       fab_clk cycles after it. Core events are held pending until the
       fabric side's window has ended.
     - ``test=fab_reset`` (access in the first cycle allowed after the
       reset, pass that ends around the reset)
   * - S4
     - With an odd V, the last quad of group g was packed with the first quad
       of group g + 1, so every later beat crossed a group and the writer
       placed quads at the wrong vertices.
     - medium
     - Each group starts on a new beat, and the last beat of an odd V has a
       zero high half, ceil(V / 2) beats per group.
     - ``test=shapes`` (33 vertices), ``test=random``
   * - S5
     - A synchronizer stage cleared by its own domain's reset shows 0 during
       the reset and the other domain's toggle two cycles after it ends. A
       toggle at 1 then appears to change as the receiver's window closes and
       is taken as a request or event.
     - high
     - Synchronizer stages and last-seen registers have no reset. A toggle
       is cleared only while its receiving domain is in reset. The minimum
       reset lengths let every stage settle before the reset ends.
     - ``test=core_reset``, ``test=fab_reset`` and ``test=both_resets`` at
       the minimum lengths with toggles at 1, the crossing check of sign-off
   * - S6
     - Two events of one kind less than two fab_clk cycles apart, such as
       two unknown headers without data beats, flipped the toggle twice
       before the fabric side sampled it. The event was lost and ``irq``
       never rose.
     - high
     - Each event kind has an acknowledge toggle back to the core. A toggle
       flips again only after the last flip is acknowledged, and events
       raised meanwhile merge into one.
     - ``test=errors`` (two headers back to back and two cycles apart),
       ``test=regs`` (event against W1C)
   * - T1
     - The spread depends on where each SRAM clock lands, and the apron
       rule leaves a window of about 20 ps. If the apron middles of the two
       banks that took a delay buffer in run 06 came a few ps closer to
       their SRAM clocks, neither would get one, the latest SRAM clock would
       be 9.7 ps earlier, and the read stage would gain about 10 ps: a
       spread of about 64 ps.
     - medium
     - Open. A fixed SRAM clock target 20 to 40 ps after the registers' mean
       was built and gave 85 ps with 372 hold buffers into the SRAMs, and a
       tree without skew on purpose gave 120 ps. The spread passes with
       6 ps to spare, and the check stays in every sign-off run.
     - ``stage_spread`` in ``make signoff``, run 06
   * - T2
     - The count of hold buffers on SRAM address and enable pins is zero by
       construction, since repair may not touch the wrapper nets. A hold
       buffer on the read side ahead of the wrapper would be counted like a
       write-side one.
     - low
     - The tree and final stages report hold buffers into the SRAMs by the
       side that launches them. Run 06 has 12 on the read side (3 into one
       feature bank, 9 into the index table) against 1,620 on the write
       side.
     - Final stage report, run 06
   * - T3
     - The write enables and the shared 256-bit weight write data register
       launch into SRAMs but join no apron and no clock check, so their
       placement and clock against the SRAM are not held.
     - low
     - Stated in the specification, section 13.7. The enables also feed the
       load unit's own state, and the weight data feeds both buffers. A copy
       of the weight data for each buffer was built and failed the clock
       check of the apron structure.
     - Run 06, section 4
   * - U1
     - The gate enables count among the ends of the bank address stage and
       see the gate's clock, one gate delay ahead of the macro's. With the
       run 06 slacks (324 ps at the bank address stage, 378 ps at the bank
       read stage) any gate delay over 6 ps puts the spread over 60 ps, and
       setup repair at a 300 ps margin would not lift those ends.
     - high
     - Measured rather than assumed. The gate's setup time is shorter than
       the macro's, so the gate enables keep more slack than the address
       pins (331 ps against 287 ps in run 08), and the gate delay makes the
       bank read stage start later (324 ps). The spread is 37 ps. The
       stage-spread check reports the gate enables on their own.
     - ``stage_spread`` in ``make signoff``, run 08
   * - U2
     - The expected total of 36.4 mW subtracts view clock-pin power from a
       total that, by the wording of section 13.6, held the 2 mW per SRAM in
       place of the views' power. Read so, the expected figure is 41.2 mW,
       over the 40.0 mW goal, and the goal has no source.
     - medium
     - The sign-off command adds the configured 2 mW to each view's power.
       Section 13.6 now says so, section 14.3 breaks the 48.8 mW down by
       part, and the goal is stated as the project's own. Run 08 measures
       35.5 mW against the expected 36.4 mW.
     - Sign-off power check and goal, run 08
   * - U3
     - Sixteen gated entries and a free-running port register make 17 beats
       against the 16 of section 7. A gated port register would send a beat
       twice.
     - low
     - The beat array has fifteen entries, all behind the gate, and the port
       register holds the sixteenth beat on the free clock. Sections 11.3 and
       14.2 now say so. The 1.11 mW counted covers the fifteen entries only.
     - ``test=random`` (random ``res_ready``), ``test=core_reset``
   * - U4
     - The chip enable stays on the macro, so a gate enable that is high too
       often gives the same results, and no test would see it.
     - low
     - A bound check counts the clock edges of each macro against its reads
       and writes and fails on an edge in a cycle without either. It is seen
       to fail with a feature bank's gate held open, and the sign-off
       command's fault run holds the index table's gate open.
     - ``make check-sram-gates``, fault ``sram_gate_open``
   * - P1
     - With 450 rows the core is 22,241.8 um2, but section 13.1 derived the
       outline as the core at 56% (22,304 um2). The frozen cells and macros
       fill 56.2% of the new core, and the text still spoke of the core.
     - medium
     - The 56% is stated against the outline, as the requirements set it,
       and section 13.1 gives the 56.2% of the core as a derived figure. The
       utilization check reads the placed cells over the core against the
       56% target.
     - ``utilization`` in ``make signoff``, run 10
   * - P2
     - The M5 strap edges were not given, so the frozen pin positions could
       be read two ways. Under one reading 12 north pins stand 0.032 um
       from a strap against the 0.048 um rule, and the south pairs of
       chains 3 to 6 land on straps and move.
     - medium
     - Section 13.6 gives the strap edges measured on the floorplan (VSS
       0.94 to 1.06 um, VDD 1.132 to 1.252 um in each 2.16 um), and section
       13.5 lists every south pair. The plan is computed from the straps the
       floorplan built, the integration notes carry every pin, and the
       floorplan check holds each placed pin to the plan and fails on a
       moved pin.
     - ``make check-floorplan``, ``make check-floorplan-faults``, pin
       table check in ``make check-views``
   * - P3
     - The scan pins sit below columns of equal width, while the chains are
       cut by equal count. Chain 7's planned column cannot hold its share,
       so real columns shift west and a chain's pins can lie about 16 um
       outside its column. A chain stitched from south to north would end
       121 um from its ``scan_out``.
     - low
     - Accepted at 100 MHz shift: section 13.5 states that a column may lie
       up to about 20 um beside its pins. The stitch walks each chain in an
       even number of lanes, so both ends reach the edge of its pins, and
       chain 8 starts from the north.
     - Scan shift simulation in ``make signoff``, shift-mode timing
   * - P4
     - Only R0 keeps the streams on the west and AHB-Lite on the north edge.
       MX moves AHB-Lite and ``irq`` south, MY and R180 turn the streams away
       from the memory and put the north and south pins off the M5 grid.
     - low
     - Section 13.5 and the integration notes place all four instances in
       R0, in one column at 129.6 um.
     - Integration notes, section 3
   * - P5
     - Sections 12.1 and 13.2 still put the load port registers in the
       stream band, while section 13.5 puts them above the index table, and
       the result pins did not span the height that the text gave.
     - low
     - Sections 12.1, 13.2 and 13.5 agree: the beat register and the ready
       copies sit above the index table, the result queue and its port
       register in the stream band, with the result pins over 50 um of it.
     - Port budget paths in the sign-off slack check, run 10
   * - G1
     - The timing model counts each output from the ``core_clk`` pin, so
       the tree's insertion delay is in its clock-to-output arc.
       ``res_valid``'s 479.1 ps arc at SS, 503.1 ps derated, leaves
       +46.9 ps after its budget at 1.0 GHz and -44.9 ps at 833 ps, while
       its sign-off slack from the mean arrival stays near +225 ps. Rating
       the grade by sign-off slack alone hides this.
     - high
     - Section 15.3 finds the 92 ps in the tree and builds it from SLVT
       buffers. The view check reads the model at the budgets of each
       grade.
     - ``make check-views``, ``make check-views-1200``, run 12
   * - G2
     - The 48.0 mW goal of the faster grade was locked as the 40.0 mW goal
       scaled with the clock, while the 40.0 mW goal stood only in the
       project's configuration, where it could move.
     - medium
     - The 40.0 mW goal is in the locked limits of the 1.0 GHz grade too,
       and both configurations read their own.
     - Goals check of both sign-off configurations
   * - G3
     - ``cells = 100000`` is read by the sign-off command as the planned
       size, which bounds the synthesized cells at 150,000 against about
       29,000, and the planned size stood as about 39,000 in one document
       and about 34,000 in another.
     - low
     - The setting stays a ceiling at twice the requirements' estimate,
       with a comment that says what it bounds. Section 1 states the
       planned size once, with the run that gives it.
     - Size check of the sign-off command, run 13
   * - G4
     - A fallback sign-off at the shortest period that meets the grade
       cannot pass the locked 833 ps period.
     - low
     - The configuration of the grade takes the period from a variable
       (``core_period``), so such a run sets it from the command line, and
       its period check fails by design while its other figures are read.
     - ``signoff/vdec_1200.toml``
   * - G5
     - An SDC period of 833.33 ps fails the locked 0.833 ns.
     - low
     - The grade's period is 833 ps, in the constraints and in the
       configuration.
     - SDC check of ``vdec_1200``
   * - V1
     - The requirements give the stream delays as 500 ps and 450 ps, and
       the faster grade's limits keep them as 50% and 45% of the period.
       An NPU that keeps 500 ps at 833 ps leaves the ``ld_valid`` path
       into the load unit's gate enable at 38.8 - 83.5 = -44.7 ps on the
       release 1.2 layout, and allows an output arc of only 364.8 ps.
     - high
     - Releases 1.3 to 3.0 kept the shares, as the release plan defined
       the grade, and the integration notes gave what the layout kept if
       the NPU held the 1.0 GHz delays at 1.2 GHz. From release 3.1 the
       1.2 GHz grade takes 500 ps and 450 ps on every stream port of both
       blocks, and the result queue and the load unit were changed at
       their causes (section 21).
     - Sign-off of ``vdec_1200`` and ``vdec_small_1200`` under the new
       limits, run 28 (before) and run 30 (after)
   * - V2
     - The port-register skew was 40.4 ps in run 10 against 41.65 ps at
       833 ps. The latest registers hang on the load unit's gate, which
       the tree stage delays to follow the SRAM clocks, whose lag is set
       in picoseconds, so a shorter tree need not bring them closer, and
       no step of the tree stage checked this bound.
     - high
     - The tree stage measures every register on a port path at SS and
       FF, refuses a delay buffer at the load unit's gate that would move
       one past the bound less 5 ps, and stops the flow if one lies past
       the bound (sections 13.7 and 15.2).
     - Tree stage report, port skew in the sign-off clocks check of both
       grades, run 13
   * - V3
     - Section 15.3 split the ``res_data[8]`` arc into parts that add up
       to 512 ps against 478.6 ps in its table, and took the 92 ps cut
       from a derated path against a target without derate.
     - low
     - The breakdown is given as the derated path of the layout session
       (511.8 ps, 487.4 ps without derate) beside the model's arc, and
       the cut as the arc reduction that the bound needs.
     - Liberty model reading in ``make check-views-1200``
   * - V4
     - Section 12.1 repairs the stream outputs to fit their budgets with
       30 ps to spare, which allows an arc of about 379 ps at 833 ps,
       while section 15.3 aimed at 420 ps.
     - low
     - Section 15.3 takes the aim of section 12.1 (379.2 ps at 833 ps)
       and gives the bound of 436.3 ps beside it.
     - ``make check-views-1200``
   * - V5
     - Section 15.2's bank read figures (538 ps available, about 370 ps
       of logic, 32 to 49 ps of lag lost) left 119 to 136 ps at 833 ps and
       286 to 303 ps at 1.0 GHz, below run 10's lowest stage slack.
     - low
     - The 370 ps already held the lag. Section 15.2 gives the stage's own
       slack of run 10 (330.1 ps) and about 163 ps at 833 ps.
     - ``stage_spread_1200`` in ``make signoff``
   * - V6
     - Section 15.2 said that every input loses 83.5 ps, while the scan
       ports lose 100.2 ps, and gave no figure at 833 ps for ``scan_en``,
       ``res_ready`` or the register paths outside the stages from the
       banks to the accumulators.
     - low
     - Section 15.2 separates stream, scan and register paths and lists
       the worst end of each group of the release 1.2 layout as the
       sign-off command timed it at 833 ps. Every group met setup and
       hold, the tightest at +32.0 ps (``ld_valid``).
     - Sign-off timing of the release 1.2 layout at 833 ps, run 12
   * - V7
     - Section 7 said that ``res_valid`` comes straight from a flip-flop,
       while its path holds the gate of the core reset flag, which the
       interface needs so that ``res_valid`` falls at the second edge of
       a core reset.
     - low
     - Section 7 names the gate, and its delay stays in the arc of
       section 15.3.
     - ``test=core_reset``
   * - M1
     - ``test=workload`` at 833 ps read 288.39 cycles per vertex and
       failed its bound of 288, so the 1.2 GHz grade had no power or IR
       figure. The run divided elapsed time by the period, and its clock
       generator rounded each delay to 1 ps, which ran ``core_clk`` at
       834 ps. With an exact clock, the quotient of two times failed the
       exact comparison with 288.
     - high
     - The run counts ``core_clk`` edges from each pass's first result
       beat to its last and compares the difference of the passes with
       288 x 32 cycles in integers, and the clock generator gives the
       asked period to 1 ps (section 5.2). Counting from the end of the
       start command's data phase was tried and moved by up to three
       cycles with the phase of ``fab_clk``.
     - ``test=workload`` at 1 ns, 0.833 ns and 0.8333 ns, and with one
       bubble per vertex added to the sequencer (fails at 289), run 15
   * - M2
     - ``test=fab_reset +seed=10`` at an exact 833 ps reports the first
       read after a fabric reset at edge 14, against edge 7. The
       testbench's own STATUS poll starts a transfer inside the reset,
       which the block accepts at edge 7 as specified, and the judged
       read follows it. The same run fails at 22 of 51 periods from 0.70
       to 1.20 ns, and at 23 with the testbench of release 1.3.
     - low
     - None in release 1.4, in which the testbench changes only in its
       throughput measure and clock generator. The fix is to stop the
       poll before the reset, or to judge the first transfer after it.
     - ``make bench PERIOD_NS=0.833`` (fails), run 15. Fixed in the
       testbench of the release 1.5 patch, which stops the poll before the
       reset asserts: ``test=fab_reset`` passes at each of the 51 periods,
       run 17. From release 1.6 that testbench is the one in ``tb/``, and
       the ``vdec_1200`` bench runs it at 0.833 ns, run 19. The miss stays
       listed for release 1.4
   * - E1
     - ``vdec_ahb`` sent only words 1, 2, 4 and 5 to the core and answered
       word 6 (0x018) itself as an unlisted address, with zero and no wait
       state, so a read of ``SAT_COUNT`` never reached the read multiplexer
       of ``vdec_regs``.
     - high
     - Word 6 is decoded as a core register in ``vdec_ahb``. The changed
       fabric-side cones (state bits 0 and 2, ``hreadyout``, ``hresp``)
       are part of the ECO and of its ``fab_clk`` timing.
     - ``test=regs`` (wait states, ignored write, ERROR in core reset)
       and the ``SAT_COUNT`` read after every pass, on RTL and on both
       ECO netlists, run 17
   * - E2
     - ``ahb_hrdata`` is combinational from the ``ID`` constant, so a copy
       of the fan-in cones of changed registers alone would leave bits 8
       and 9 at revision 0x01, and equivalence would fail at those outputs.
     - high
     - The comparison of the two netlists covers every compare point,
       output ports included, and finds ``ahb_hrdata`` bits 8 and 9. Their
       port buffers take the new logic.
     - ``equiv`` and ``rtl`` of both ECO configurations, and the ``ID``
       read of ``test=regs`` on the ECO's netlists, run 17
   * - E3
     - The register test expected ``ID`` 0x5644_01NN and listed 0x018
       among the unlisted words, so it would fail on the ECO'd design.
     - high
     - The test patch changes exactly these two expectations and adds
       ``SAT_COUNT`` to the core-register checks. No other existing check
       changes.
     - The bench of both ECO configurations, run 17
   * - E4
     - The plan edited ``rtl/`` in place and committed the release 1.4
       netlist, against the rules for an ECO, and the two release 1.4
       configurations would have signed off a different database.
     - high
     - The RTL, testbench, flow, constraints and both release 1.4
       configurations stay. ``make`` rebuilds the release 1.4 database,
       applies the patch to a copy, synthesizes it and runs the ECO stages,
       and two ECO configurations hold the same limits and ``[frozen]``.
     - ``make signoff`` from a fresh clone, all four configurations,
       run 18
   * - E5
     - Near ``vdec_regs`` the nearest clock leaf can be ``fab_clk``'s or
       the load unit's gated clock, and beside the requantizer and
       interpolator another gate's, so a new register on the nearest leaf
       could take the wrong clock.
     - medium
     - Each new register takes the nearest leaf of its own source in the
       new netlist (``core_clk`` or the unit's ``pipe_clk`` gate), and the
       ECO stage traces every such leaf back to its source before routing.
       Hold repair follows in the flow's ECO stage.
     - ``make check-eco-clock-fault`` (a register on the load unit's gated
       leaf stops the stage), ``equiv`` and ``crossings`` of both ECO
       configurations, run 17

2 Findings on release 1.6
=========================

An eighth review, of the RTL catch-up and the spare cells of release 1.6
(Triglyph-VDEC Design Specification, sections 16 and 17), read the
requirements, the plan, the release 1.5 RTL, flow, scan and floorplan
checks, sign-off configurations and ECO scripts, and the sign-off command's
rules for equivalence, crossings, ECOs and spare cells. Its findings are
listed in the following table. They are named S1 to S4 within this section
only, apart from the second review's S1 to S6 of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The floorplan check counted every SDFH instance as a scan
       flip-flop and failed on any that was on no chain, and on a
       ``fab_clk`` flip-flop outside chain 8. Spare flip-flops added
       before stitching would also stop the stitch stage, which takes only
       flip-flops made by the scan swap. ``make ci`` would fail from the
       first spare on.
     - high
     - Spares are added after stitching under the prefix ``spare_``. The
       floorplan check leaves that prefix out and still fails on any other
       flip-flop off a chain. Chain 8 holds every functional ``fab_clk``
       flip-flop.
     - ``make check-floorplan`` (passes with 160 spare flip-flops apart)
       and ``make check-floorplan-faults`` (fails on a functional
       flip-flop bypassed on chain 0), run 19
   * - S2
     - With one flip-flop a module, a change that needs four flip-flops
       needs four modules within 20 um. Over the 13,437 um2 of rows, 36
       such modules give 3.4 modules within 20 um on average, and the
       fourth nearest lies 26 to 50 um away.
     - medium
     - Each module holds 20 gates and four scan flip-flops with its tie
       cells, about 24 of them on a grid near 24 um pitch, so that no row
       point lies more than about 20 um from a whole module.
     - ``spare_cells`` (largest distance to a whole module at most 20 um)
       and ``spare_faults`` (the report fails on the layout without one
       module), run 19
   * - S3
     - ``vdec_1200.toml`` took ``design.json`` from the common
       configuration, with ``core_clk`` at 1.0 ns, so once release 1.5's
       ECO configurations left the tree every bench and gate-level run of the
       1.2 GHz grade would run at 1.0 ns, where release 1.4's fabric reset
       fault hid.
     - medium
     - Each grade's configuration names its own design file, and
       ``design_1200.json`` gives ``core_clk`` 0.833 ns.
     - The ``vdec_1200`` bench and gate-level checks at 0.833 ns,
       ``test=fab_reset`` among them, run 19
   * - S4
     - The requirements ask that every cell serve the function, and spare
       cells have open outputs.
     - low
     - The spare cells serve later function changes made in metal alone
       (section 17). They are reported apart from the functional cells,
       and the planned size compares functional cells only. Their number
       follows from the reach of S2.
     - Cell report of ``spare_cells``, run 19

3 Findings on release 1.7
=========================

A ninth review, of the interrupt overrun flag made as a metal-only ECO
(Triglyph-VDEC Design Specification, section 18), read the requirements,
the plan, the release 1.6 AHB-Lite slave, interface specification, spare
stage and table, scan checks and sign-off configurations, and the sign-off
command's rules for frozen layouts, equivalence and metal-only changes.
Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The scan check left every ``spare_`` flip-flop out of the expected
       set but counted every flip-flop that the chain walk reached, so with
       the new flip-flop on chain 8 it read 94 against 93 and failed. The
       scan shift run read the chain file written at stitching and would
       mismatch on chain 8. Renaming the spare is no way out, since the
       frozen placement and base layers compare cells by instance.
     - medium
     - The scan checks take a spare flip-flop whose D, SI, SE or QN has
       left its module's ties as functional and require it on the chain of
       its clock. The ECO writes the chain file again from its database.
       Chain 8 is 94 long, and every stage is QN, so its output now follows
       its input without inversion (integration notes, section 9).
     - ``floorplan`` and ``floorplan_faults`` of ``make signoff-eco``
       (the scan check fails with ``spare_ahb_flop_0`` bypassed), and
       ``scan_shift`` through every chain on the ECO'd netlist, run 21
   * - O2
     - The spare report failed as soon as one input of a module left its
       ties. The plan's first version (two flip-flops, an enable bit,
       about 17 to 23 gates against a module's 18 logic gates of a fixed
       mix) needed a second module, which left 20.5 um (with ``regs``) to
       29.7 um to the nearest whole module.
     - medium
     - The function shrinks to one flip-flop (O3), and the binding takes
       the AHB-Lite slave's module, which holds all 13 cells. The report
       lists used spares by module and type from the ECO's binding list
       and free spares by type, fails on a used spare that the list does
       not name or a listed one still tied, and gives the reach of whole
       modules against 20 um.
     - ``spare_cells`` and ``spare_faults`` of ``make signoff-eco`` (the
       report fails on a list without one used spare and on a list naming
       a tied one), run 21
   * - O3
     - Release 1.6 ignores ``IRQ_ENABLE`` bits 31:2 and the testbench
       writes all ones there. With an enable bit for ``OVERRUN``, a driver
       that writes 0xFFFF_FFFF to ``IRQ_ENABLE`` and clears with 0x3 would
       leave ``OVERRUN`` set and ``irq`` high after every service.
     - low
     - ``OVERRUN`` is a status flag only, with no enable. It can be set
       only while ``DONE`` is pending, so ``DONE`` already raises ``irq``.
       ``IRQ_ENABLE`` and ``irq`` are unchanged, and the interface asks
       that bits not listed be written 0.
     - The existing ``IRQ_ENABLE`` checks of ``test=regs``, unchanged, and
       its new check that writes all ones to ``IRQ_ENABLE``, sets
       ``OVERRUN``, clears with 0x3 and sees ``irq`` fall, run 21

4 Findings on release 2.0
=========================

A tenth review, of the area recovery in a smaller outline (Triglyph-VDEC
Design Specification, sections 13, 17 and 19), read the requirements and
the plan, and recomputed the outline, the band widths and densities, the
macro fit, the pins per edge, the power grid and the spare reach. Its
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - With the stream band removed, the index table would run from the
       west edge to 86 um with its halo. The 66 result pins, ``core_clk``
       and ``core_rst_n`` would face the table's blocked M4 edge,
       ``core_clk`` could not stand at mid-height, and the 198 west pins
       at 0.192 um need 38.0 um against the 27.9 um of edge above the
       halo.
     - high
     - A stream band of 4 um stays west of the table, with the result
       port registers fixed beside their pins in a region of its rows.
       Only the 130 load pins stand above the table, at the widest pitch
       that ends below the top row, four tracks (0.192 um, 24.8 um of the
       27.4 um). The floorplan computes every position from the outline,
       the macros and the straps (section 13.5).
     - ``make check-floorplan`` (every pin on the plan) and
       ``make check-floorplan-faults`` (fails on a pin moved by three
       tracks), the congestion at the west edge in ``make
       placement-study``, run 23 and run 24
   * - A2
     - The 8 um index strip lies between the index table's halo and the
       banks' halo. A row under 14 um beside a macro gets no taps, and
       without those rows (about 584 um2) the index band's cells would sit
       at about 72% of the rest. The 4 um stream band beside the table is
       such a fragment too.
     - medium
     - A fragment under 14 um counts as a row only where the tap stage
       has put taps in it. The tap stage puts an end cap at both ends of
       every fragment, so all 319 fragments of the stream band and all
       272 of the index strip hold taps and count (section 13.3). The band
       limit of 65% applies to the rows so counted.
     - The band table and the count of taps and cells per fragment in
       ``make placement-study``, and the floorplan check's band densities
       at global placement, run 23 and run 24
   * - A3
     - (5,200 + 135 + 7,325.6) / 19,473.5 = 65.0%, against the
       requirements' outline set from 56% at RTL freeze. A project check
       that holds a fixed 56% would fail.
     - medium
     - No requirement is eased. Releases 1.0 to 1.7 keep the outline of
       RTL freeze, and release 1.7 stays buildable from its commit.
       Release 2.0 is an area recovery in a smaller outline, so the
       outline still never grows. The specification derives both
       outlines (section 13.1), and the floorplan, utilization and view
       checks take their figures from the derivation in use.
     - The locked ``die_area_um2`` goal of 19,500 um2 and the die width
       and height goals at both grades, the floorplan and utilization
       checks, and the README's table of both outlines, run 24
   * - A4
     - On a square grid of 24 um, a row point at the centre of a square
       is 24 um of routed wire from the nearest module, though only
       17.0 um in a straight line, so a reach of 20 um measured in a
       straight line does not bound the wire of a metal-only change.
     - low
     - The spare report measures Manhattan distance, at most 20 um. The
       grid's rows stand 18 um apart with points 36 um apart, alternate
       rows offset by 18 um, which puts every point within 18 um of a
       grid point (section 17.2).
     - ``spare_cells`` (Manhattan reach and module count) and
       ``spare_faults`` (the report fails on the layout without the
       module whose loss leaves the farthest point), run 24

5 Findings on release 3.0
=========================

An eleventh review, of the derivative ``vdec_small`` with 128-word feature
banks (Triglyph-VDEC Design Specification, section 20), read the
requirements and the plan, and recomputed the outlines, the stack heights,
the band widths and densities, the pins above the index table, the bounds
and the bank read stage. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The AHB-Lite slave, registers, interrupt logic and load unit (about
       564 um2) sit above the index table. At 392 rows only 19.3 um remain
       there, and a bank stack of 102.4 um leaves 2.9 um above the banks,
       so the same logic would fill 87% to 89% of those rows.
     - high
     - Each bank pair abutted and mirrored, the stack on the core's south
       edge, which leaves 12.7 um of rows above the banks. They join the
       rows above the table as the north-west area, whose density is
       stated on its own (55.8% at global placement). The AHB-Lite pins
       would move east along the north edge if it were over 65%.
     - The area table of ``make placement-study`` and the floorplan
       check's densities at global placement, run 25 and run 26
   * - D2
     - The middle's cells counted over the apron rows of the bank and
       weight strips: the aprons take 691 of the bank strip's 842 um2 and
       749 of the weight strip's 973 um2, so over the rows that the cells
       may use the middle comes to 66.4% at 392 rows.
     - high
     - Apron rows are not counted as room for other logic, and each
       apron covers only the pin span that its registers drive, 2 um
       beyond each end. The outline is the smallest of 392 to 398 rows
       with every area under 65%: 392 rows, with the MAC band at 56.3%
       and the middle at 54.8%.
     - The outline derivation of section 20.5, the area table of section
       20.6 and the floorplan check, run 25 and run 26
   * - D3
     - ``FEATURE_WORDS`` enters ``vdec``'s bank wrapper, address widths,
       bound check and ``ID``. A renamed generate scope or another
       synthesis result would move the placement, and release 2.0 has no
       room for that (register fanout 24 of 24, stage spread 49 of 60 ps,
       +26.7 ps at 1.2 GHz).
     - medium
     - ``vdec`` elaborates with release 2.0's names, widths and constants
       but for the four bank macros, which stand in the wrapper's generate
       block ``g_ram``. Apron, region and lag buffer names leave that
       block out. The release run builds release 2.0 from its commit
       beside the new RTL and compares the netlists, the final DEF and
       the views, and ``vdec`` is signed off again at both grades.
     - ``make compare-base`` in ``make signoff`` (every file equal but
       for the four macro names, the GDS in cells, shapes and
       placements), and SIGNOFF PASS of ``vdec`` and ``vdec_1200``, run 26
   * - D4
     - At 56%, (5,961.3 + 4,692.5) / 0.56 asks for 418 rows (19,106 um2),
       only 1.9% under release 2.0, against a goal of 17,400 um2.
     - medium
     - No requirement is eased, since the outline is smaller than the 56%
       rule gives, never larger. The derivative is derived at release
       2.0's density rules, and the specification states the departure
       from the 56% starting utilization with its reason (section 20.4).
     - The locked ``die_area_um2`` goal of 17,400 um2, the die width and
       height goals at both grades and the outline derivation, run 25
       and run 26

6 Findings on release 3.1
=========================

A twelfth review, of the stream delays in picoseconds at 1.2 GHz
(Triglyph-VDEC Design Specification, section 21), read the requirements
and the plan, and recomputed the output arc at 833 ps, the sum of the
input and output slack at the result port registers, the load gate's
penalty, the prefetch stage against 16 beats of credit, and the
constraints of the grade. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The Liberty output reading of release 1.3 leaves out the 30 ps
       setup uncertainty. With it ``res_data[3]`` (arc 368.6 ps) reads
       -34.0 ps at 833 ps, not -4.0 ps, and with ``res_ready`` on the
       same registers the two together read -90.8 ps.
     - high
     - Every port reading carries the uncertainty, 30 ps for setup and
       8 ps for hold, at both grades, in the check of the views and in
       the project's port reports.
     - ``make check-views`` and ``make check-views-1200`` of both blocks,
       the stream port report in ``make signoff``, run 30
   * - B2
     - The Liberty reading counts the whole insertion in each output arc,
       while sign-off counts the budgets from the mean register arrival.
       On the first basis an input register at FF with a 0 ps minimum
       delay reads about -140 ps of hold, against +6 ps on the second, so
       no window exists on mixed bases.
     - high
     - One basis for every reading: the mean register arrival that the
       NPU balances. The check of the views reads both Liberty models,
       inputs and outputs, setup and hold, on it, and holds them to the
       routed sign-off layout within 10 ps. The integration notes give
       the insertion at SS and FF. Release 1.3's reading stays there for
       information only, and the routing stages no longer repair the
       outputs against the clock pin.
     - ``make check-views`` and ``make check-views-1200`` (readings and
       their agreement), with its fault run on a shifted hold report,
       run 30
   * - B3
     - A weight word takes two beats, and the NPU may leave a bubble
       between them. With the load gate enabled from registered state
       alone, the beat register would take the idle bus and lose the low
       half, and 128 flip-flops would be clocked in every ready cycle.
     - medium
     - The beat register takes a byte only with ``ld_valid`` and its
       ready copy high, as the hold select of its data input, and only
       the gates' enables come from registered state. Power was measured
       again at both grades.
     - Equivalence of the load unit with release 3.0's, the workload's
       power at both grades, run 30
   * - B4
     - The locked testbench checks data and handshake, not the cycle of
       each beat, so a prefetch stage that refills a cycle late can pass
       every locked run. The pending row ``*`` of the bench could also
       let a failing bench land.
     - medium
     - Each changed unit is compared with release 3.0's from reset, and
       the comparison is seen failing on a variant that refills a cycle
       late. Every locked run's log and SRAM counts equal release 3.0's.
       The lock, design, bench, coverage, mutant and equivalence checks
       never go pending.
     - ``make equiv-units`` and its fault run, ``bench_equal`` of both
       blocks in ``make signoff``, run 30
   * - B5
     - Changing only the limits would leave placement, clock tree and
       repair working against 416.5 ps and 374.85 ps, and the 1.2 GHz
       hand-off SDC files with the old delays.
     - low
     - The functional constraints set 500 ps and 450 ps as numbers at
       both grades, and the hand-off SDC files follow them.
     - SDC check of the sign-off command at both grades, the budget check
       of the views on each SDC file, run 30

7 Findings on release 3.2
=========================

A thirteenth review, of the leakage recovery in ``vdec`` (Triglyph-VDEC
Design Specification, section 22), read the requirements and the plan,
and worked through the flow's repair margins at each stage, the stage
table's clock modes, the accumulate loop's slack and the recorded SLVT
counts of earlier releases. Its findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The route stage repairs setup and hold again on global routes at
       the block-wide margin, and decides the SLVT share: release 1.4's
       flow read 8.1% after the tree and 23.3% after routing. A fix judged
       at the tree stage can end anywhere in that range, and a stage
       margin set in the tree stage alone is not applied at routing.
     - high
     - Each flow is judged on the route stage's stage table after its
       repairs and confirmed on the routed layout, with the SLVT share at
       the tree, global-route and routed points. The stage margins are set
       in the tree, route and ECO stages alike.
     - Runs 32 and 33 (SLVT after the tree, on global routes and routed
       for each flow), the stage table in each stage's log
   * - L2
     - Hold repair keeps setup only down to its own setup margin, so a
       capture clock moved later and the hold buffers that follow can take
       a lifted stage back below its target (run 19 failed the spread at
       72 ps in this way).
     - high
     - The stage margins are extra setup uncertainty on the stage ends'
       clock pins and stay set through the hold repair of the tree, route
       and ECO stages, so hold repair keeps those ends at their own
       target. The stage table is printed after each hold repair. No
       clock was moved.
     - The tables after each hold repair in each stage's log and in run
       33, ``stage_spread`` and ``stage_spread_1200``, run 34
   * - L3
     - A count of SLVT cells within 100 ps of their stage's worst slack
       cannot fail, because a repair leaves every path that it touched at
       its margin, inside the stages or not.
     - medium
     - Each SLVT cell is swapped to LVT in one timing session, its worst
       slack read against its path's own target (the highest stage less
       the spread aim inside the stages, 0 ps outside them) and swapped
       back; the cells are counted by unit and stage.
     - ``make slvt-report`` (reported in ``make signoff``), runs 32 and 34
   * - L4
     - The stage-spread check read a placed database with ideal clocks or
       a routed one, so the SRAM lag, the apron delay buffers and any skew
       read as zero before routing; run 29's last row gave 49.9 ps against
       the 55 ps reported.
     - medium
     - The check reads the tree stage's database with propagated clocks on
       placement estimates, and the flow prints the table at the tree,
       route and ECO stages. Run 29's row named the wrong lowest stage: the
       bank address stage (+223.2 ps) is the lowest, and 278.0 - 223.2 =
       54.8 ps.
     - Run 32 (table at three points, reconciliation), run 29 corrected
   * - L5
     - The accumulate loop launches and captures on the same registers, so
       skew cannot lift it, and a rule against swaps on stages with
       positive slack would block its own repair. Only lifting low stages
       also misses the fix of lowering the highest.
     - medium
     - The stage margins repair each stage's own ends, the accumulate loop
       included, with every move that repair has, threshold swaps among
       them. The highest stage, bank read, is lowered by repairing it
       only to the block-wide margin and by the recovery, which takes its
       gather logic back to that margin; no clock was moved.
     - Stage tables of runs 33 and 34, ``stage_spread`` and
       ``stage_spread_1200``

8 Findings on release 3.3
=========================

A fourteenth review, of the two test weaknesses closed in release 3.3
(Triglyph-VDEC Design Specification, section 23, and Triglyph-VDEC
Interface Specification, section 4.5), read the requirements and the plan
and worked through the crossing of a register read at both grades, the
phases of the two clocks and the bench's reset sequence. Its findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - A read that includes its own cycle's increment returns a correct
       count one cycle later, so fixing only the read's core cycle cannot
       tell it from a design whose increments come a cycle earlier. The
       result queue lies between the rounding stage and ``res_valid``.
     - high
     - The interface specification gives the edge at which each output is
       counted from its beat's transfer edge with ``res_ready`` held high,
       for each half of a convolution beat and for an unpooling beat, and
       the test holds ``res_ready`` high.
     - The read timing test in ``test=shapes``; fault
       ``sat_read_own_increment`` in ``make check-bench-faults`` and the
       sign-off fault run
   * - K2
     - At 833 ps the ``fab_clk`` edges fall at five phases that drift, so
       the crossing takes two core cycles for some reads and three for
       others, and one stated cycle fails the correct design at 1.2 GHz.
     - high
     - The taking edge is a rule on the launching ``fab_clk`` edge with a
       guard of 150 ps. The bench records the edges that it generates,
       counts the core edges from them, and issues the test's accesses only
       from ``fab_clk`` edges at least the guard from every core edge.
     - The read timing test passing in all four configurations (run 38)
   * - K3
     - With coincident edges at 1.0 GHz an exact compare depends on the
       order of events in netlist runs.
     - high
     - The run with the test starts ``fab_clk`` in the middle of a
       ``core_clk`` period. The guard covers the insertion difference and
       setup of both routed layouts at SS and FF, and the sign-off
       command's netlist runs have no cell delay.
     - The sign-off command's gate-level runs of ``test=shapes`` on both
       netlists (runs 37 and 38), the crossing figures of run 37
   * - K4
     - At 1.0 GHz every read and the start are taken on one core parity,
       so with an even vertex time no read need meet an increment.
     - medium
     - The test's convolution has a vertex time of five cycles, and the
       test fails unless its reads met increments of even and of odd
       vertices, cycles without one and the pass's last increment. The
       parities reached are printed. At 1.0 GHz every read is taken an
       even number of edges after the start by construction.
     - The read timing test's summary lines in each configuration
       (runs 37 and 38)
   * - K5
     - The gate enables are unknown until the first reset acts, so a check
       at the macro pins without a reset window fails on a correct design,
       and one that attached to only some macros would still pass the
       weight buffer fault and the mutant count.
     - medium
     - The specification states the macro clocks up to the second core
       edge after each release of ``core_rst_n``, and the check is armed
       from the third. It prints the edges checked at each of the seven
       macros and fails on a macro with none, on a missing macro of a
       kind, and on a total other than seven.
     - The counts in every bench run; fault ``weight_gate_open``; the
       check without the model of the 128-word bank, tried once (run 37)

9 Runs
======

This table names the runs and does not record their results, which are kept
with the run records. The fanout and stage-spread reports read the routed
database, and the density map the placed one, so they cover a finding only
once the layout flow has reached that stage.

================================ ==============================================================
Run                              What it is
================================ ==============================================================
``test=NAME``                    A run of the top-level testbench, in ``make bench`` and in the
                                 sign-off command's bench, gate-level and mutant checks
``stage_spread``                 Own check on the routed database in ``make signoff``
``make check-sram-gates``        Gate check on four bench runs and on a copy of the RTL with a
                                 feature bank's clock gate held open, in CI and ``make signoff``
``make check-floorplan``         Floorplan, pin plan and scan targets on the placed layout, in CI
``make check-floorplan-faults``  The floorplan check on a copy with one pin moved and on a copy
                                 with one functional flip-flop off its chain, in CI
``spare_cells``                  Spare report on the routed database in ``make signoff``
``spare_faults``                 The spare report on a copy of the routed database without one
                                 module, in ``make signoff``
``make check-views``             View check with the pin table at the 1.0 GHz budgets, in
                                 ``make signoff``
``make check-views-1200``        The same at the 1.2 GHz budgets, in ``make signoff``
``stage_spread_1200``            Stage-spread check at 833 ps, in ``make signoff``
Fault ``sram_gate_open``         Sign-off fault run with the index table's clock gate held open
SRAM clock check                 Edges checked at each macro's clock pin in every bench run, from
                                 release 3.3
Read timing test                 The ``SAT_COUNT`` reads of ``test=shapes`` at known core edges,
                                 from release 3.3
``make check-bench-faults``      The sign-off bench on the RTL and on copies with weight buffer
                                 1's gate held open and with a read that includes its own
                                 increment, in ``make signoff`` from release 3.3
Faults ``weight_gate_open``,     The same two copies in the sign-off command's fault run, from
``sat_read_own_increment``       release 3.3
Final stage report               Hold buffer and SRAM clock tables of the layout flow's last stage
``make check-eco-clock-fault``   The ECO stage run with one new register on a leaf of another
                                 clock, which must stop it, in ``make signoff`` of release 1.5
``make signoff-eco``             The own checks of release 1.6 on the ECO'd database and the
                                 patched copy, with the spare report on the binding list, the
                                 scan check with its bypassed spare flip-flop and the GDS layer
                                 comparison with its fault run, then both ECO configurations,
                                 in ``make signoff`` of release 1.7
``make placement-study``         Global route, congestion by region, taps and cells per narrow
                                 row fragment and timing by class at both grades of the placed
                                 layout, from release 2.0, and the bank read stage of each bank,
                                 from release 3.0
``make compare-base``            Release 2.0 built from its commit beside ``vdec`` of this
                                 checkout, netlists, final DEF and views compared, in
                                 ``make signoff`` of release 3.0
``make equiv-units``             The changed units of release 3.1 against release 3.0's, from
                                 reset, and the same on a variant that refills a cycle late,
                                 in ``make signoff`` from release 3.1
``bench_equal``                  Every bench run's log and SRAM counts against release 3.0's
                                 RTL, own check in ``make signoff`` from release 3.1
``lef_equal``                    Each block's LEF against release 3.0's recorded sum, own
                                 check in ``make signoff`` from release 3.1
``make slvt-report``             Every SLVT cell of the routed layout classed by a what-if swap
                                 to LVT against its path's target, by unit and stage, reported
                                 in ``make signoff`` from release 3.2
Stage table                      Worst setup slack of each stage before and after each repair,
                                 in the logs of the tree, route and ECO stages, from release 3.2
``stage_spread``, tree reading   The stage-spread check on the tree stage's database with
                                 propagated clocks (``CHECK_STAGE=tree``), from release 3.2
Run NN                           A run record, with its commit and figures
================================ ==============================================================

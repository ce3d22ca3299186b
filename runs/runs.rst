.. ===========================================================================
.. runs.rst: table of the layout runs
.. ===========================================================================

=======================
Triglyph-VDEC Run Table
=======================

Each run that decided something is listed in the following table, with its
record. A slack marked (s) is the lowest stage of the stage-spread check. Slacks are at SS for setup and FF for hold, in ps, from the flow's
own timing unless the stage is the sign-off command's. Cells are placed
standard cells without taps and fill. Area is the flow's design area of
cells, taps and macros, or the synthesized area for run 01.

=== ========================== ======== ========== ===== ===== ======== ======== ===== ========
Run Commit                     Stage    WNS        TNS   Hold  Overflow DRC      Cells Area
                                                                                       (um2)
=== ========================== ======== ========== ===== ===== ======== ======== ===== ========
01  56ac679                    synth    +99 (est.) 0     n/a   n/a      n/a      26922 11,141
02  56ac679                    place    +69.0      0     n/a   n/a      n/a      28199 11,915
03  1bf5ef0 (e59c815 bench)    signoff  +49.2      0     +5.6  0        0        30273 12,132
04  a597a7f, 9e93c38           route    +104.3     0     +5.4  0        0        40772 13,242
04  e4ca603 (derate 0.9)       route    +72.3      0     +2.4  0        0        37355 13,026
05  c569668                    signoff  +158.0     0     +5.7  0        0        38789 13,121
06  b89a140                    signoff  +140.0     0     +5.1  0        0        35120 12,703
07  e128aaa (release 1.0)      signoff  +140.0     0     +5.1  0        0        35120 12,703
08  9423e15                    signoff  +96.6      0     +2.9  0        0        34152 12,629
09  aabd322 (release 1.1)      signoff  +96.6      0     +2.9  0        0        34152 12,629
10  c670a4c                    signoff  +115.5     0     +1.3  0        0        33971 12,613
11  0525666 (release 1.2)      signoff  +115.5     0     +1.3  0        0        33971 12,613
12  trial A, 833 ps, RVT tree  final    n/a        n/a   n/a   0        0        34963 12,690
12  trial B, 833 ps, SLVT tree signoff  +80.5      0     +4.0  0        0        34254 12,649
13  3098bfd, 1.0 GHz           signoff  +164.0     0     +4.0  0        0        34254 12,649
13  3098bfd, 1.2 GHz           signoff  +80.5      0     +4.0  0        0        34254 12,649
14  9fd3a6d (release 1.3)      signoff  +164.0     0     +4.0  0        0        34254 12,649
15  65f5da2, 1.0 GHz           signoff  +164.0     0     +4.0  0        0        34254 12,649
15  65f5da2, 1.2 GHz           signoff  +80.5      0     +4.0  0        0        34254 12,649
16  19d3476 (release 1.4)      signoff  +164.0     0     +4.0  0        0        34254 12,649
17  80184da, ECO, 1.0 GHz      signoff  +166.0     0     +4.1  0        0        34421 12,671
17  80184da, ECO, 1.2 GHz      signoff  +82.5      0     +4.1  0        0        34421 12,671
18  fa7f137 (release 1.5)      signoff  +166.0     0     +4.1  0        0        34421 12,671
19  build 3, 1.0 GHz           signoff  +140.6     0     +9.4  0        0        35599 12,786
19  b0f296c, 1.0 GHz           signoff  +127.8     0     +8.4  0        0        35493 12,769
19  b0f296c, 1.2 GHz           signoff  +44.3      0     +8.4  0        0        35493 12,769
20  4674204 (release 1.6)      signoff  +127.8     0     +8.4  0        0        35493 12,769
21  8c76b19, ECO, 1.0 GHz      signoff  +127.7     0     +8.4  0        0        35493 12,769
21  8c76b19, ECO, 1.2 GHz      signoff  +44.2      0     +8.4  0        0        35493 12,769
22  b6d0a64 (release 1.7)      signoff  +127.7     0     +8.4  0        0        35493 12,769
23  first placement, 833 ps    groute   +2.3       0     n/a   0        n/a      n/a   n/a
23  12923e9, study, 833 ps     groute   +20.8      0     n/a   0        n/a      32515 12,465
24  12923e9, 1.0 GHz           signoff  +110.2     0     +8.0  0        0        36512 12,837
24  12923e9, 1.2 GHz           signoff  +26.7      0     +8.0  0        0        36512 12,837
24  e0702d8 (release 2.0)      signoff  +110.2     0     +8.0  0        0        36512 12,837
25  98ba5f0, small, 833 ps     groute   +30.2      0     n/a   0        n/a      n/a   10,993
26  98ba5f0, small, 1.0 GHz    slack    +168.5     0     +10.0 0        0        35138 n/a
26  9ca8c57, vdec, 1.0 GHz     signoff  +110.2     0     +8.0  0        0        36512 12,837
26  9ca8c57, vdec, 1.2 GHz     signoff  +26.7      0     +8.0  0        0        36512 12,837
26  9ca8c57, small, 1.0 GHz    signoff  +198.6     0     +6.0  0        0        35428 11,416
26  9ca8c57, small, 1.2 GHz    signoff  +115.1     0     +6.0  0        0        35428 11,416
27  9ca8c57 (release 3.0)      signoff  +198.6     0     +6.0  0        0        35428 11,416
28  9ca8c57, vdec, 1.2 GHz     slack    -56.8      -1633 n/a   n/a      n/a      36512 n/a
28  9ca8c57, small, 1.2 GHz    slack    +31.6      0     n/a   n/a      n/a      35428 n/a
29  2356976, vdec, 833 ps      groute   +22.6      0     n/a   0        n/a      n/a   n/a
29  2356976, small, 833 ps     groute   +38.3      0     n/a   0        n/a      n/a   n/a
30  82e640a, vdec, 1.0 GHz     signoff  +236.5     0     +7.5  0        0        n/a   n/a
30  82e640a, vdec, 1.2 GHz     signoff  +69.5      0     +7.5  0        0        n/a   n/a
30  82e640a, small, 1.0 GHz    signoff  +232.0     0     +7.9  0        0        n/a   n/a
30  82e640a, small, 1.2 GHz    signoff  +65.0      0     +7.9  0        0        n/a   n/a
31  0e5f733, vdec, 1.0 GHz     signoff  +236.5     0     +7.5  0        0        n/a   n/a
31  0e5f733, vdec, 1.2 GHz     signoff  +69.5      0     +7.5  0        0        n/a   n/a
31  0e5f733, small, 1.0 GHz    signoff  +232.0     0     +7.9  0        0        n/a   n/a
31  0e5f733, small, 1.2 GHz    signoff  +65.0      0     +7.9  0        0        n/a   n/a
32  482e935, vdec, 833 ps      routed   +223.2 (s) n/a   n/a   0        n/a      38047 n/a
32  482e935, 670 ps, 833 ps    routed   +155.7 (s) n/a   n/a   0        n/a      37608 n/a
33  ffe8988, vdec, 833 ps      routed   +181.1 (s) n/a   n/a   0        n/a      37115 n/a
34  6a641fe, vdec, 1.0 GHz     signoff  +230.3     0     +9.4  0        0        37105 n/a
34  6a641fe, vdec, 1.2 GHz     signoff  +63.3      0     +9.4  0        0        37105 n/a
34  47b9a31, small, 1.0 GHz    signoff  +232.0     0     +7.9  0        0        n/a   n/a
34  47b9a31, small, 1.2 GHz    signoff  +65.0      0     +7.9  0        0        n/a   n/a
35  b25608b, vdec, 1.0 GHz     signoff  +230.3     0     +9.4  0        0        37105 n/a
35  b25608b, vdec, 1.2 GHz     signoff  +63.3      0     +9.4  0        0        37105 n/a
35  b25608b, small, 1.0 GHz    signoff  +232.0     0     +7.9  0        0        n/a   n/a
35  b25608b, small, 1.2 GHz    signoff  +65.0      0     +7.9  0        0        n/a   n/a
36  36949a7, vdec, 1.0 GHz     signoff  +230.3     0     +9.4  0        0        37105 n/a
36  36949a7, vdec, 1.2 GHz     signoff  +63.3      0     +9.4  0        0        37105 n/a
36  36949a7, small, 1.0 GHz    signoff  +232.0     0     +7.9  0        0        n/a   n/a
36  36949a7, small, 1.2 GHz    signoff  +65.0      0     +7.9  0        0        n/a   n/a
38  143ec7c, vdec, 1.0 GHz     signoff  +230.3     0     +9.4  0        0        37105 n/a
38  143ec7c, vdec, 1.2 GHz     signoff  +63.3      0     +9.4  0        0        37105 n/a
38  143ec7c, small, 1.0 GHz    signoff  +232.0     0     +7.9  0        0        n/a   n/a
38  143ec7c, small, 1.2 GHz    signoff  +65.0      0     +7.9  0        0        n/a   n/a
39  1c1060a, vdec, 1.0 GHz     signoff  +203.0     0     +9.1  0        0        37187 n/a
39  1c1060a, vdec, 1.2 GHz     signoff  +36.0      0     +9.1  0        0        37187 n/a
39  1c1060a, small, 1.0 GHz    signoff  +230.6     0     +8.3  0        0        n/a   n/a
39  1c1060a, small, 1.2 GHz    signoff  +63.6      0     +8.3  0        0        n/a   n/a
39  e7c570f, vdec, 1.0 GHz     signoff  +184.7     0     +8.0  0        0        36581 n/a
39  e7c570f, vdec, 1.2 GHz     signoff  +17.7      0     +8.0  0        0        36581 n/a
39  e7c570f, small, 1.0 GHz    signoff  +249.0     0     +8.8  0        0        35065 n/a
39  e7c570f, small, 1.2 GHz    signoff  +82.0      0     +8.8  0        0        35065 n/a
40  e7c570f, vdec, 1.0 GHz     signoff  +184.7     0     +8.0  0        0        36581 n/a
40  e7c570f, vdec, 1.2 GHz     signoff  +17.7      0     +8.0  0        0        36581 n/a
40  e7c570f, small, 1.0 GHz    signoff  +249.0     0     +8.8  0        0        35065 n/a
40  e7c570f, small, 1.2 GHz    signoff  +82.0      0     +8.8  0        0        35065 n/a
=== ========================== ======== ========== ===== ===== ======== ======== ===== ========

Records:

- Run 01, first synthesis and the column count
- Run 02, first placement
- Run 03, first full pass and sign-off
- Run 04, stage spread and fanout (three attempts, ten routed runs)
- Run 05, full pass at RTL freeze
- Run 06, closure of the stage spread (aprons, hold on the write branch,
  repair of every reachable end, one tree level moved, settings taken out one
  at a time, about twenty routed builds)
- Run 07, hand-off views and the fresh-clone rebuild of release 1.0
- Run 08, SRAM clock gates and power recovery (release 1.1): access counts,
  power before and after, stage slacks, hold buffers and SRAM clocks
- Run 09, fresh-clone rebuild of release 1.1
- Run 10, fixed pin plan and a clean block boundary (release 1.2): pin plan,
  outline check, load unit and SRAM gate balance, port repair as the
  Liberty model reads it, ECO stage, port groups before and after
- Run 11, fresh-clone rebuild of release 1.2
- Run 12, the 1.2 GHz grade on the release 1.2 layout at placement, after
  the tree and after routing, two trial builds at 833 ps (RVT and SLVT
  tree), the timing models at both periods, the two extractions at the
  hold-critical ends, and the testbench's workload run at 833 ps
- Run 13, one layout signed off at 1.0 GHz (SIGNOFF PASS) and 1.2 GHz
  (power and IR open) (release 1.3): worst paths, port groups, stage
  slacks and the layout figures against run 10, and the shortest period
  that meets the grade's timing targets (711 ps)
- Run 14, fresh-clone rebuild of release 1.3
- Run 15, the workload run counted in clock cycles, its bad-input runs, and
  the release 1.3 database signed off at both grades (SIGNOFF PASS), with
  the 1.2 GHz power and IR drop and the clock tree report
- Run 16, fresh-clone rebuild of release 1.4 (SIGNOFF PASS at both grades)
- Run 17, the saturation count ECO of release 1.5 on the release 1.4
  database: the differing compare points, four trials of the ECO stage,
  the frozen figures, both ECO configurations signed off (SIGNOFF PASS),
  the figures of releases 1.4 and 1.5 at both grades, and the failing runs
  of the new checks on changed RTL
- Run 18, fresh-clone rebuild of releases 1.4 and 1.5 (SIGNOFF PASS in
  all four configurations)
- Run 19, the saturation count in the RTL, spare modules and the hold
  margin (release 1.6): the file comparison with release 1.5's copy, five
  builds, the stage spread before and after its fix, the margin's cost,
  the spare report and its fault runs, and the figures of releases 1.5 and
  1.6 at both grades
- Run 20, fresh-clone rebuild of release 1.6 (SIGNOFF PASS at both grades)
- Run 21, the interrupt overrun flag made in metal on the release 1.6
  database (release 1.7): the test patch and its failing changes, two
  mutant draws, the binding list, four routing trials, the frozen layout
  and the GDS layer comparison, the checks at both grades, releases 1.6
  and 1.7 side by side, and the cause of release 1.6's SLVT share
- Run 22, fresh-clone rebuild of releases 1.6 and 1.7 (SIGNOFF PASS in all
  four configurations)
- Run 23, placement study at the release 2.0 outline: first synthesis of
  the new RTL, the first placement and its faults (the sequencer in the
  stream band, the result port registers away from their pins), the trials
  that fixed them, the tree stage's apron check and stage spread, and the
  band densities, narrow row fragments, congestion by region and timing by
  class of the release placement
- Run 24, release 2.0: the RTL and testbench against release 1.7's patched
  copy, the sign-off of both grades with the figures recorded, the own
  checks and bad-input runs, releases 1.7 and 2.0 side by side, and the
  fresh-clone rebuild of release 2.0 (SIGNOFF PASS at both grades)
- Run 25, first synthesis and placement study of ``vdec_small``: the
  outline derivation, the stacked bank column, the faults of the first
  build (result pins under the first row, the bank stack check, the
  wrapper names in the tree stage), densities by area, congestion by
  region, timing by class and the bank read stage of each bank
- Run 26, release 3.0 before its rebuild: ``vdec`` against release 2.0,
  the sign-off of all four configurations with every own check, the
  stage spread and view check misses of the first ``vdec_small`` builds
  and their fixes, the testbench's changes, both blocks side by side, and
  the bad-input runs
- Run 27, fresh-clone rebuild of release 3.0 (SIGNOFF PASS in all four
  configurations) and CI on the same commit
- Run 28, release 3.0's layouts timed at 1.2 GHz with 500 ps and 450 ps:
  ``vdec`` misses at ``res_ready`` and ``ld_valid``, the stream port
  groups of both blocks, the causes and the models' readings on the mean
  arrival
- Run 29, placement study and layout fixes of release 3.1: the port stage
  at placement, the stream port groups after placement and the tree, the
  tree stage's three stops, five stage-spread trials and the hold of the
  load port
- Run 30, release 3.1 from a fresh clone: the sign-off with its stale
  record, the renewed record, both blocks beside release 3.0, every stream
  port group before and after, the unit proofs and what was not checked
- Run 31, fresh-clone rebuild of release 3.1 (SIGNOFF PASS in all four
  configurations), the result queue's remaining data bits proved, and CI
  on the same commit
- Run 32, release 3.1's ``vdec`` measured for the leakage recovery: the
  stage table at the tree, on global routes and routed, the 55 ps
  reconciled with run 29, the SLVT cells by unit and stage classed by a
  what-if swap, and the same on a build at 670 ps
- Run 33, nine flows tried for the leakage recovery: stage tables at three
  points, SLVT share, cell area, hold cells, power and the worst path of
  the lowest stage of each, and the faults seen
- Run 34, release 3.2 signed off in the working build (SIGNOFF PASS in all
  four configurations), the faults on the way, ``vdec`` against releases
  3.0 and 3.1, the stream port groups and ``vdec_small``'s byte comparison
- Run 35, fresh-clone rebuild of release 3.2 (SIGNOFF PASS in all four
  configurations) and CI on the same commit
- Run 36, the CI run of release 3.2's first commit stopped on a full
  disk and CI's free-space check, the port budgets' reference register
  chosen before the parasitics in the hand-off constraints and the
  stream port report, the stream input groups traced against release
  3.1's layout, the clock windows read again, the SLVT cells free
  together, ``vdec_small``'s clock sink centre, and the fresh-clone
  rebuilds of commits 9257c86 and 36949a7 (release 3.2) with CI
- Run 37, the SRAM clock check at the macro pins and the ``SAT_COUNT``
  read timing test: edges checked at each macro, the read timing summaries
  of all four configurations, the guard's crossing arrivals, both new
  faults failing, the mutants (``vdec`` 30 of 30), coverage and bench time
- Run 38, fresh-clone rebuild of release 3.3 (SIGNOFF PASS in all four
  configurations), its build products against run 36's, and CI on the
  same commit
- Run 39, the weight header of COUNT 0 mended and tested, the tree stage's
  apron and port register stops on the new layouts and their fixes, the
  spare module spread by later legal placements, and the working sign-off
  of both blocks with the new record (SIGNOFF PASS in all four
  configurations; ``vdec``'s ``res_ready`` group 0.9 ps under its aim)
- Run 40, fresh-clone rebuild of release 3.4 (SIGNOFF PASS in all four
  configurations), its build products against run 39's, and CI on the
  same commit

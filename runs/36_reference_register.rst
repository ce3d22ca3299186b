.. ===========================================================================
.. 36_reference_register.rst: the port budgets' reference register, the
.. stream input groups traced, and the release rebuilt
.. ===========================================================================

==========================================================================
Run 36: The Port Budgets' Reference Register and the Stream Input Groups
==========================================================================

This run mended the CI run of release 3.2's first commit, traced the lower
setup slack of ``vdec``'s stream input groups that the README listed as
open (run 34, section 6), corrected the reference register of the port
budgets in the hand-off constraints and in two reports, measured the clock
windows of the stream port registers again, showed which SLVT cells are
free together, measured ``vdec_small``'s clock sink centre, and rebuilt the
release from a fresh clone twice. The layouts of both blocks are those of
run 35.

1 CI on a full disk
===================

The CI run of commit b25608b stopped after 652 s in the sign-off command's
early run of ``vdec_small_1200``:

::

    ERROR placement    0 of 1 items passed, 3 s
            error run: openroad exited with 1: Error: close for final.def failed: basic_ios::clear: iostream error
    OSError: [Errno 28] No space left on device

Scratch builds of earlier runs, outside the project, had filled the
machine's disk; 31 MB were free. They were removed. ``.ci/run`` now reads
the free space of its build folder first and stops with the figure when it
is under ``CI_MIN_FREE_GB`` (8 GB unless set); CI needs about 2 GB. With
``CI_MIN_FREE_GB=100000`` it stopped as it should:

::

    ci: 93039 MB free for the build folder, 100000 GB needed

CI then passed on commit fb63e6e in 776 s (12 min 56 s) in a fresh clone
with an empty home: "ci: vdec 7 passed, 0 failed" and "ci: vdec_small 7
passed, 0 failed".

2 The reference register of the port budgets
============================================

The constraints count every port budget from the mean clock arrival at the
block's registers: when they are read, they take the register clock pin
nearest that mean as the reference of the port delays. The flow's scripts
read the constraints when they load a layout, before its parasitics, so
the register was chosen on clock arrivals without wires. Three places used
the reference so chosen against a routed layout:

* the hand-off constraints of each mode and grade
  (``flow/mode_constraints.tcl``);
* the stream port report, from which the README's stream port figures and
  the clock windows come (``scripts/report_stream_ports.tcl``);
* the ``ld_valid`` section of the clock tree report
  (``scripts/report_clock_tree.tcl``).

Each now reads the constraints again once the parasitics are in (commit
9257c86). The reference registers of the hand-off constraints before and
after, with their arrival midway between early and late against the mean
register arrival on the flow's routed parasitics, are listed in the
following table.

=========== ========== ======================================= =============== ===============
Block       Clock      Reference register (before -> after)    SS              FF
=========== ========== ======================================= =============== ===============
``vdec``    core_clk   ``u_load.feature_data[195]`` ->         +10.5 -> +0.0   +4.4 -> +2.3
                       ``u_result.entry[729]``
``vdec``    fab_clk    ``u_ahb.event_sync.second_stage[1]`` -> -0.1 -> +0.0    -0.1 -> +0.3
                       ``u_ahb.event_sync.first_stage[0]``
small       core_clk   ``gen_column[0].u_column.               -6.2 -> -0.0    -4.3 -> -0.8
                       product_carry[0]`` ->
                       ``u_load.beat[92]``
small       fab_clk    ``u_ahb.ack_seen`` ->                   +0.1 -> -0.0    +0.0 -> -0.1
                       ``u_ahb.event_seen[1]``
=========== ========== ======================================= =============== ===============

The eight hand-off constraint files (two modes at two grades for each
block) differ from release 3.2's first build only in these reference pins:
written once before and once after the second read in the same session,
the 604 lines that change are the port delays' ``-reference_pin``, and
every other line is equal. The view checks of both blocks pass at both
grades on the new files (section 5).

The stream port report loads the three corners and takes the register
nearest the mean at all of them. Before the parasitics it took
``u_load.feature_data[0]`` in ``vdec``, whose late arrival at SS is
250.5 ps; on the parasitics it takes ``u_requant.capture_sum[116]``, late
at 238.5 ps, against a mean of 218.8 ps. It therefore launched the inputs
12 ps late at SS and read their hold 9 ps high at FF. Its readings of
``vdec`` at 1.2 GHz before and after, beside the sign-off command's own
(its timing tables of run 35, one reference register for each corner), are
listed in the following table.

============== ===================== ===================== =====================
Group          Report before         Report after          Sign-off command
============== ===================== ===================== =====================
``ld_valid``   +51.1 ps setup        +63.3 ps setup        +63.3 ps setup
``res_ready``  +69.8 ps setup        +82.0 ps setup        +82.2 ps setup
``ld_valid``   +28.6 ps hold at FF   +19.5 ps hold at FF   +19.6 ps hold at FF
``ld_data``    +17.5 ps hold at FF   +8.4 ps hold at FF    +10.3 ps hold at FF
``res_ready``  +16.8 ps hold at FF   +7.7 ps hold at FF    +10.2 ps hold at FF
============== ===================== ===================== =====================

On these five readings the report now agrees with the sign-off command
within 2.5 ps, on the safe side where they differ. (The sign-off command's
tables hold the worst path of each end; at ``u_load.beat[38]``, the end
of ``ld_data``'s worst path in the report, that path starts at
``ld_valid``, so ``ld_data``'s worst setup is not among them.) Before, it read the inputs' hold up to 9 ps above
the sign-off command's, and the clock windows that rest on it (run 30 and
the integration notes, section 13.3) were as much too wide at their upper
bound.

The flow itself still reads its constraints before it estimates the
wires, so its repairs time the ports against a reference chosen without
them. It is the cause of the difference that the ECO stage's early launch
of the port inputs for hold repair makes up for (Triglyph-VDEC Design
Specification, section 21.7). Changing it changes both layouts, and it is
listed as open.

3 The stream input groups traced
================================

Run 34 read ``vdec``'s stream input groups 20 to 40 ps below release 3.1
(``res_ready`` +110.2 -> +69.8 ps, ``ld_valid`` +78.9 -> +51.1 ps,
``ld_data`` +107.7 -> +86.7 ps at 1.2 GHz); the README gave "20 to 28 ps",
which left out ``res_ready``. The layouts were compared with the new
``scripts/report_input_paths.tcl``, which lists each group's worst path
cell by cell and counts the hold repair's cells on it and in the group's
fan-out, at 833 ps, one corner a session, with the flow's parasitics of
each corner and the reference chosen on them. Release 3.1's layout is a
rebuild of its layout stages from commit 0e5f733 on the placed database
that release 3.2 shares byte for byte; it gives release 3.1's SLVT share
(31.2%) and stage spread (55 ps). The results are listed in the following
table.

============== ================= ================= ============================== ================================
Group          Setup at SS,      Hold at FF        Hold cell on the worst setup   Hold repair's cells in the
               3.1 -> 3.2        3.1 -> 3.2        path, 3.1 -> 3.2               fan-out, 3.1 -> 3.2
============== ================= ================= ============================== ================================
``res_ready``  +100.3 -> +82.8   +12.4 -> +9.4     none -> BUFx4 (R), 45.7 ps     5 (4 BUFx2, 1 BUFx4) -> 12
                                                                                  (8 BUFx2, 2 BUFx4, 2 HB)
``ld_valid``   +68.5 -> +64.4    +18.5 -> +19.0    BUFx2 (R) 45.9 ps ->           81 BUFx2 -> 91 HB (90
                                                   HB2xp67 53.5 ps                HB1xp67, 1 HB2xp67)
``ld_data``    +96.5 -> +97.9    +11.0 -> +8.8     BUFx2 (R) 45.9 ps ->           187 (121 BUFx2, 66 BUFx4) ->
                                                   HB1xp67 46.5 ps                192 (172 HB, 10 BUFx2, 10 BUFx4)
============== ================= ================= ============================== ================================

Counted from the register chosen on the parasitics, ``ld_valid`` lost
4.1 ps and ``ld_data`` gained 1.4 ps; about 12 ps of run 34's difference
was the stream port report's reference register, not the layout.
``ld_valid``'s worst path carries an HB2xp67 hold cell of 53.5 ps at SS
where release 3.1 had a BUFx2 of 45.9 ps, since release 3.2's hold repair
may use the kit's hold cells (specification section 22). ``res_ready``
lost 17.5 ps: release 3.2's repair at the 670 ps aim left its paths
shorter (104.7 ps of cells on the worst path against 128.5 ps), hold
repair then put 12 cells on its fan-out against 5, and one of them, a
BUFx4 of 45.7 ps at SS, lies on the worst setup path. Every group keeps
more than the +20 ps aim.

4 Stream port groups and clock windows
======================================

The stream port report of release 3.2's layout with the corrected
reference (``make signoff``, section 5; the same figures as the working
build) gives the following worst slacks, with the report's reading of run
34 (``vdec``) and run 31 (``vdec_small``) before the arrow.

=========== ============== ======================== ======================== =====================
Block       Group          Setup at SS, 1.2 GHz     Setup at SS, 1.0 GHz     Hold at FF
=========== ============== ======================== ======================== =====================
``vdec``    ``res_ready``  +69.8 -> +82.0 ps        +236.8 -> +249.0 ps      +16.8 -> +7.7 ps
``vdec``    ``ld_valid``   +51.1 -> +63.3 ps        +218.1 -> +230.3 ps      +28.6 -> +19.5 ps
``vdec``    ``ld_data``    +86.7 -> +98.9 ps        +253.7 -> +265.9 ps      +17.5 -> +8.4 ps
``vdec``    ``res_valid``  +208.1 -> +191.2 ps      +375.1 -> +358.2 ps      +29.5 -> +37.3 ps
``vdec``    ``res_data``   +139.2 -> +122.3 ps      +306.2 -> +289.3 ps      +36.1 -> +43.8 ps
``vdec``    ``ld_ready``   +197.4 -> +180.5 ps      +364.4 -> +347.5 ps      +33.0 -> +40.7 ps
small       ``res_ready``  +97.3 -> +92.2 ps        +264.3 -> +259.2 ps      +12.0 -> +14.2 ps
small       ``ld_valid``   +69.6 -> +64.6 ps        +236.6 -> +231.6 ps      +11.6 -> +13.8 ps
small       ``ld_data``    +109.0 -> +104.0 ps      +276.0 -> +271.0 ps      +8.3 -> +10.6 ps
small       ``res_valid``  +203.2 -> +212.5 ps      +370.2 -> +379.5 ps      +35.7 -> +35.8 ps
small       ``res_data``   +151.1 -> +160.5 ps      +318.1 -> +327.5 ps      +37.3 -> +37.3 ps
small       ``ld_ready``   +201.9 -> +211.3 ps      +368.9 -> +378.3 ps      +19.0 -> +19.1 ps
=========== ============== ======================== ======================== =====================

The worst group of each block at 1.2 GHz is ``ld_valid``: +63.3 ps in
``vdec`` and +64.6 ps in ``vdec_small``, against the +20 ps aim.

The clock window of each group, from ``scripts/port_windows.py`` on the
reports of both grades (specification section 21.5), is listed in the
following table with the clock arrivals of the group's registers at SS.
On run 31's reports of ``vdec_small`` the script gives run 30's table
exactly, so the method is the one of run 30.

=========== ============== ================= ================= ====================
Block       Group          1.2 GHz           1.0 GHz           Clock at SS
=========== ============== ================= ================= ====================
``vdec``    ``res_ready``  -41.7 to +7.1     -50.0 to +7.1     -5.0 to +9.7 ps
``vdec``    ``ld_valid``   -41.7 to +10.7    -50.0 to +10.7    -7.4 to +3.4 ps
``vdec``    ``ld_data``    -41.7 to +0.2     -50.0 to +0.2     -1.9 to +0.2 ps
``vdec``    ``res_valid``  -35.9 to +41.7    -35.9 to +50.0    -5.2 to -5.0 ps
``vdec``    ``res_data``   -41.7 to +41.7    -42.2 to +50.0    -5.0 to +9.7 ps
``vdec``    ``ld_ready``   -41.7 to +41.7    -43.4 to +50.0    -6.4 to -5.2 ps
small       ``res_ready``  -41.7 to +8.8     -50.0 to +8.8     -10.9 to -2.3 ps
small       ``ld_valid``   -41.7 to +6.7     -50.0 to +6.7     -10.4 to +2.1 ps
small       ``ld_data``    -41.7 to +2.8     -50.0 to +2.8     -1.8 to +2.1 ps
small       ``res_valid``  -35.4 to +41.7    -35.4 to +50.0    -4.8 to -4.6 ps
small       ``res_data``   -36.9 to +41.7    -36.9 to +50.0    -6.6 to -2.3 ps
small       ``ld_ready``   -21.0 to +41.7    -21.0 to +50.0    -7.4 to -4.8 ps
=========== ============== ================= ================= ====================

The inputs' upper bounds are the hold room at FF that an NPU's own skew
may take: 0.2 ps for ``vdec``'s ``ld_data`` (run 30's reading, -0.3 ps,
rested on the old reference), 2.8 ps for ``vdec_small``'s.
``port_windows.py`` stopped with a FAIL line on a report without its end
line, and with "no room for the clock of ld_data at 833 ps" on a report
whose ``ld_data`` setup and hold slacks were set to 0.

5 SLVT cells free together
==========================

The SLVT report classed each cell by its own what-if swap, so the cells
that it called free were not shown free together (README, run 34). After
its slices the report now swaps every cell that it classed free to LVT in
one session, reads each stage against the stage target and every other
end against 0 ps at 833 ps, puts the swapped cells of each path that
misses back to SLVT, and repeats until every target holds
(``scripts/slvt_joint.tcl``, commit 36949a7). The report also reads the
constraints again after the parasitics (section 2); its per-cell classes
are the same as before in both blocks. ``make slvt-report`` gives:

::

    vdec:
    slvt_summary: 1775 SLVT cells, 0 needed and 1374 free at LVT, 315 on the clock tree, 86 untimed
    slvt_joint: 1310 of 1374 cells classed free stay free together (64 restored in 4 rounds), SLVT 1.3%
      of 37105 cells with them at LVT; stages 138.8/187.5/154.2/163.6/161.2 ps against 136.3, worst slack 34.2 ps
    vdec_small:
    slvt_summary: 4725 SLVT cells, 2 needed and 4429 free at LVT, 245 on the clock tree, 49 untimed
    slvt_joint: 4234 of 4429 cells classed free stay free together (195 restored in 16 rounds), SLVT 1.4%
      of 35719 cells with them at LVT; stages 164.2/168.5/163.7/162.3/164.5 ps against 162.1, worst slack 37.2 ps

With the free cells of ``vdec`` at LVT together, its stages would spread
over 48.7 ps at 833 ps, within the 55 ps aim; the bank address stage
falls to 138.8 ps, 2.5 ps above its target. The swap is a question to the
timer and changes no layout. It stopped with a FAIL line on a row file
that names an instance missing from the layout and on a row file with a
line that does not parse.

6 ``vdec_small``'s clock pin and sink centre
============================================

``make BLOCK=vdec_small placement-study`` on the placed layout gives:

::

    core_clk sinks: 5842, centre at 76.97 54.07 um, clock pin at 0.04 52.91 um

The centre of the placed clock sinks lies 1.2 um north of the
``core_clk`` pin (``vdec``: 3.9 um, run 23).

7 Release rebuild
=================

Two fresh clones ran ``make signoff``, each with an empty home and build
folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``HOME`` set:
first commit 9257c86 (the reference register), then commit 36949a7 (the
SLVT report's joint swap as well), the release. Both exited 0:

============================== ======================== ========================
Figure                         Commit 9257c86           Commit 36949a7
============================== ======================== ========================
``make signoff`` time          73 min 13 s (4,393 s)    69 min 19 s (4,159 s)
Verdicts                       SIGNOFF PASS, all four   SIGNOFF PASS, all four
Own check lines passed         17 of 17 a block         17 of 17 a block
Unit proofs                    passed                   passed
CI beside it                   871 s (14 min 31 s)      797 s (13 min 17 s)
============================== ======================== ========================

The verdicts of commit 36949a7:

::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS vdec_small_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS    equiv_units: vdec_result and vdec_load equal to release 3.0 from reset
    PASS    equiv_units_faults: the checker found the late refill and the miter does not prove it

Each run also printed the clock windows of section 4 for both blocks, and
the run of commit 36949a7 the SLVT lines of section 5; the stream port
reports and windows of the two runs are equal. In both runs, both blocks'
synthesized netlists, placed and final databases, DEF, netlists, SPEF
files and GDS, and their hand-off LEF, GDS, netlist, SPEF and both Liberty
views, are byte for byte those of run 35. The eight hand-off constraint
files differ from run 35's in the reference pins alone (section 2). The
sign-off command's parasitics differ from run 35's only in the date line.

CI ran ``.ci/run`` in a second fresh clone of each commit, with an empty
home, beside the release run, and passed both times; on commit 36949a7:

::

    ci: 98 GB free for the build folder
    ci: vdec 7 passed, 0 failed
    ci: vdec_small 7 passed, 0 failed

8 What failed or was not checked
================================

* CI's first run of release 3.2 failed on a full disk (section 1).
* The flow's repairs still take the port budgets' reference register as
  chosen before the wires (section 2); not changed, because it changes
  both layouts.
* Release 3.1's input paths in section 3 come from a rebuild of its
  layout stages with the flow's parasitics, not from its sign-off
  parasitics, which were not kept. That rebuild's SLVT share and stage
  spread equal release 3.1's; its files were not compared byte for byte
  with release 3.1's, which were not kept either.
* The SLVT report's joint swap puts a whole missing path back at a time,
  so the cells that it leaves free together are a lower bound, not the
  largest such set.
* The stream port report keeps one reference register for all corners,
  where the sign-off command takes one for each; they differ by up to
  2.5 ps (section 2).

.. ===========================================================================
.. 28_stream_delays_measure.rst: release 3.0 under the picosecond delays
.. ===========================================================================

=============================================================
Run 28: Release 3.0 Timed with 500 ps and 450 ps at 1.2 GHz
=============================================================

This run timed the release 3.0 layouts of both blocks (commit 9ca8c57,
run 27) at the 1.2 GHz grade under the new limits and constraints
(commit 2dd47b5), before any change to the RTL or the flow. The sign-off
command ran its timing checks alone (``signoff run
signoff/BLOCK_1200.toml --only timing``), and the stream port report
(``scripts/report_stream_ports.tcl``) read the groups on the command's
own parasitics.

1 Sign-off
==========

``vdec_1200`` fails and ``vdec_small_1200`` passes, with these lines.

::

    vdec_1200:
    FAIL  slack   35 of 36 items passed
          fail setup/func/SS: -0.056828 ns (at least 0), res_ready to
          u_result.res_data[28]$_SDFFE_PP0P_/D; 59 of 12488 endpoints
          miss, by 1.633 ns in all
    vdec_small_1200:
    PASS  slack   36 of 36 items passed (worst setup +31.6 ps, ld_valid
                  into the load unit's gate enable)

2 Stream port groups
====================

The worst slack of each group is listed in the following table, setup at
SS and hold at FF at 833 ps, with the setup slack at 1,000 ps and the
clock arrival of the group's port registers against the mean register
arrival at SS. The report takes the reference register nearest the mean
over all three corners, where the sign-off command takes one for each
corner, so its figures differ from the command's by up to 6 ps
(``res_ready`` of ``vdec``: -53.7 ps here, -56.8 ps at sign-off).

========== ============== ======== ======== ======= ====================== =========================
Block      Group          1.0 GHz  1.2 GHz  Hold FF Clock at SS            Registers (gates)
========== ============== ======== ======== ======= ====================== =========================
vdec       ``res_ready``  +113.3   -53.7    +32.4   -13.5 to -3.5 ps       145
vdec       ``ld_valid``   +144.1   -22.9    +23.9   -143.2 to +16.0 ps     18 (1, the load gate)
vdec       ``ld_data``    +252.7   +85.7    +7.4    +1.7 to +15.9 ps       128
vdec       ``res_valid``  +383.0   +216.0   +29.2   -6.7 to -6.4 ps        2
vdec       ``res_data``   +336.7   +169.7   +44.9   -13.5 to -3.5 ps       64
vdec       ``ld_ready``   +372.1   +205.1   +32.2   -6.7 to +1.9 ps        2
small      ``res_ready``  +219.6   +52.6    +11.8   -18.0 to -4.3 ps       145
small      ``ld_valid``   +205.6   +38.6    +12.2   -102.5 to +18.8 ps     18 (1, the load gate)
small      ``ld_data``    +246.8   +79.8    +0.2    +16.0 to +19.3 ps      128
small      ``res_valid``  +358.5   +191.5   +42.2   -7.3 to -6.8 ps        2
small      ``res_data``   +333.6   +166.6   +43.2   -18.0 to -4.3 ps       64
small      ``ld_ready``   +333.4   +166.4   +43.5   -7.3 to +15.7 ps       2
========== ============== ======== ======== ======= ====================== =========================

The hold figure of ``vdec_small``'s ``ld_data`` is the report's; the
sign-off command reads +6.0 ps at FF there, as in run 26.

3 Causes
========

``res_ready`` of ``vdec``. The path runs from the input buffer through a
hold buffer and three rebuffers to the ``take`` gate of the result queue,
then through an inverter that drives 41 loads to the data select of each
port register: 287 ps from the pin, against 268 ps after uncertainty and
setup. ``res_ready`` reached 145 flip-flops, 64 port registers beside the
pins and the read select, its four copies and the count of the beat array,
which stands below the banks. The rebuffers serve the far loads.

``ld_valid``. The enable of the load unit's clock gate is checked at the
gate's clock pin, which the tree reached 143.2 ps before the mean register
arrival at SS in ``vdec`` and 102.5 ps before it in ``vdec_small``, and the
gate's latch takes about 65 ps of setup.

Every output group keeps +166 ps or more, and every group meets hold.

4 Port readings of the models
=============================

The check of the views, changed to read every port on the basis of the
mean register arrival with the uncertainties (specification section
21.5), read the release 3.0 models at 833 ps as follows: ``res_ready`` of
``vdec`` -41.7 ps (routed -60.0 ps), ``ld_valid`` -5.7 ps (routed
-24.5 ps), every other stream port of both blocks positive, and every model
reading within 10 ps of the routed slack after the known offsets (largest
+8.0 ps at ``scan_out[0]`` of ``vdec``). ``scan_en``, which changes only
with the clocks stopped or at the shift rate, read -62.7 ps at the
functional budget and is read at the shift period from this release. The
insertion delay that the NPU balances, the mean register arrival from the
clock pin, is 207.8 ps at SS and 131.2 ps at FF in ``vdec``, and 184.5 ps
and 115.8 ps in ``vdec_small``. At 1,000 ps every reading of both blocks
is positive.

5 What was not run
==================

The 1.0 GHz configurations, whose constraints do not change, were not run
again here. Nothing but timing was run.

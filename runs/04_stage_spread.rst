.. ===========================================================================
.. 04_stage_spread.rst: three attempts at the stage spread
.. ===========================================================================

=====================================
Run 04: Stage Spread and Fanout
=====================================

Run 03 missed two of the specification's targets that the project's own
scripts measure on the routed database: the register fanout (27 loads on
``u_unpool.valid_copy[2]``, limit 24) and the stage spread (208 ps, limit
60 ps). Both were worked on before RTL freeze in three attempts. Every run
below went from RTL to routing in a build of its own and was measured by
``scripts/check_stage_spread.tcl`` at SS with the extracted parasitics.

Attempt 1: synthesis aim and mapping
------------------------------------

Synthesis recovers area on every path that meets its aim, so each stage
that can be slowed was slowed toward it, while the bank read stage, which
starts at the SRAM's 240 ps clock-to-output, could not be. A tighter aim
changed nothing, because synthesis caps the aim at what the slowest port
path can reach. A derate of register-to-register paths did move the logic
stages. The column tree then showed about 120 ps per compression level
after routing with the full-adder cell, which was barred (commit a597a7f).

Attempt 2: layout repair with a setup margin
--------------------------------------------

Setup repair after the clock tree runs with a 300 ps margin, so that no
stage is left far below the others (commit 9e93c38). Repair after global
routing could not use the margin, because the scan-enable and port paths
cannot reach it. The interpolator's valid bit was folded into one weight
register per lane, which cleared the fanout miss (17 loads routed).

Attempt 3: Booth operands in the bank read stage
------------------------------------------------

The operand registers take the features as radix-4 Booth digits, which
moves logic from the products stage into the short bank read stage, and the
sequencer registers the window's word count instead of multiplying in the
address stage (commit e4ca603). The synthesis derate was then set again.

Results
-------

The routed slack of each stage, in ps at SS, is listed in the following
table for the run of each step that decided something.

=============================== ======= ====== ======== ===== ===== ====== ======== =====
Run                             Address Read   Products Tree  Acc   Spread WNS (ps) Cells
=============================== ======= ====== ======== ===== ===== ====== ======== =====
Run 03 (1bf5ef0)                  167.7  262.4    156.7  76.0  54.1    208     41.1 30273
Derate 0.25, valid per lane       117.4  272.5    140.3  67.1 121.2    205     11.5 31025
Setup margin 200 after the tree   198.4  307.5    243.1 147.1 189.2    160    100.7 31292
Full-adder cell barred            200.3  362.3    234.9 234.2 166.1    196     63.1 38504
Derate 0.9 (a597a7f, 9e93c38)     258.4  370.7    280.8 278.1 285.0    112    104.3 40772
Booth, derate 0.9                 238.8  321.2    288.2 245.0 251.6     82     72.3 37355
Booth, derate 0.8                 223.5  318.8    286.7 229.3 265.3     95    109.0
Booth, derate 0.7 (fe13700)       296.0  304.8    288.3 239.1 263.0     66     86.4
Booth, derate 0.5                 192.4  308.2    305.9 246.3 269.8    116
Booth, no derate                  233.6  323.1    296.8 241.2 232.2     91
=============================== ======= ====== ======== ===== ===== ====== ======== =====

After RTL freeze one more change was tried in a build of its own, for the
stage-spread miss: one 3:2 level moved from the tree into the products stage
(12 rows handed over instead of 16). The tree gained 52 ps and products lost
16 ps, but the bank address stage fell by 68 ps to 227.5 ps, because the
clock of the sequencer register that launches its worst path arrived 39 ps
after the SRAM's, and the routed spread came out at 75 ps. The change was not
adopted, and the frozen RTL stands.

The best spread is 66 ps, with the bank read stage still the fastest and the
tree the slowest. The spread moves by 20 to 40 ps a stage between runs for
small netlist changes, mostly in the address stage, whose paths end at the
SRAM pins behind hold buffers. The target stays open after three attempts,
listed in ``signoff/pending`` with the final pass's figure. Barring the
full-adder cell raised the cell count by about a quarter, which brings the
placed size near 40,000 cells.

Synthesis now reports that the derated estimate misses the period, and
relaxes its own aim. The routed design meets setup by 86 ps. At synthesis
20 registers drive more than 16 loads (the plan's guide, worst 24:
``u_requant.scale_copy``, ``u_seq.weight_select``), while after routing the
worst drives 21, within the specification's 24.

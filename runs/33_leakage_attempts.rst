.. ===========================================================================
.. 33_leakage_attempts.rst: flows tried for the leakage recovery of vdec
.. ===========================================================================

=====================================================
Run 33: Flows Tried for the Leakage Recovery of vdec
=====================================================

Each flow below was built for ``vdec`` from release 3.1's netlist at
833 ps with four threads, from the floorplan to the routed layout, on the
flow of commit 482e935 with the settings that its row names, and judged by
the route stage's stage table after its repairs on global routes, then
confirmed on the routed layout. The flow that was kept is attempt 9
(commit ffe8988), with the cells at the signal ports held during hold
repair (commits 067c759 and 61df669, run 34). Slacks are setup at SS at 833 ps, in ps, in the order bank
address, bank read, products, tree, accumulate; the routed ones come from
the stage-spread check on the final slow-corner SPEF. Power is the
sign-off command's power check on the workload at 1.0 GHz (``signoff run
signoff/vdec.toml --only power``), cell area that of the standard cells
without taps and fill, hold cells the hold buffers and delay cells that
the three hold repairs added.

1 Attempts
==========

===== =============================================== ========================================
No.   Flow                                            Reason
===== =============================================== ========================================
1     Aim 670 ps; stage margin 80 ps on the bank      The stage ends alone at release 3.1's
      address, products, tree and accumulate ends     243 ps (run 32)
2     Aim 670 ps; 30 ps on the products and tree      The two lowest stages at 670 ps alone
      ends                                            (run 32), lifted by the least that
                                                      the spread aim asks
3     Attempt 2 and recovery to LVT after the route   6,917 of release 3.1's SLVT cells, and
      stage's repairs                                 4,321 at 670 ps, lay outside the stages,
                                                      each free at LVT (run 32)
4     Aim 670 ps and recovery, no stage margin        What recovery alone gives
5     Attempt 2 with the repair tool's own power      The tool's own command, tried before
      recovery in place of the project's              the project's
6     Attempt 3 and the kit's hold cells (HB*) in     Cell area: hold buffers took 328 um2
      hold repair                                     of cells at 670 ps, 1,029 of them on
                                                      scan shift ends
7     Attempt 6 with margins of 20 ps on the bank     The lowest stages of attempt 6, each by
      address and 15 ps on the other logic ends       what it missed of the bank read stage
8     Attempt 6 with 30 ps on every logic stage's     The bank address and accumulate stages
      ends                                            under the others in attempts 3 and 6
9     Attempt 8 and area recovery ahead of the        Cell area 27 um2 over the aim in
      threshold recovery (kept)                       attempt 8; 1,390 cells ended with
                                                      slack to spare after upsizing
===== =============================================== ========================================

2 Stage tables
==============

===== ================================ ================================ ================================ ======
No.   After the tree                   Global routes, after repairs     Routed                           Spread
===== ================================ ================================ ================================ ======
1     233.4 226.3 189.8 161.6 193.2    266.1 233.0 249.0 243.5 242.8    271.8 229.6 246.3 236.4 244.9    42.2
2     134.2 190.7 124.5 124.9 133.0    186.5 200.7 201.1 188.4 169.7    203.2 200.4 197.5 188.9 168.9    34.3
3     134.2 190.7 124.5 124.9 133.0    164.0 187.2 193.1 189.9 163.8    152.9 180.8 186.1 185.9 159.3    33.2
4     135.4 192.6 126.3 97.1 140.8     163.4 206.8 156.1 164.8 163.2    169.8 210.8 156.7 167.4 154.7    56.1
5     134.2 190.7 124.5 124.9 133.0    186.5 200.7 201.1 188.4 169.7    196.9 201.0 197.5 188.9 168.9    32.1
6     133.6 189.4 124.5 124.9 133.0    164.1 211.0 193.1 194.4 163.3    150.5 214.5 194.0 194.2 158.5    64.0
7     186.7 210.5 180.5 185.3 181.6    183.2 199.1 178.6 178.4 178.3    177.0 204.8 174.9 141.7 178.9    63.1
8     219.8 199.9 173.5 173.7 217.1    193.2 197.0 193.1 193.2 193.1    192.5 194.4 188.0 190.8 189.6    6.4
9     219.8 199.9 173.5 173.7 217.1    193.7 191.9 193.1 193.4 193.9    181.1 189.6 186.1 190.5 189.0    9.4
===== ================================ ================================ ================================ ======

The ECO stage's tables before and after its hold repair are equal in every
attempt: it added no hold cell on a stage path.

3 Figures
=========

===== ========== ============= ====== ========= ========== ======== ==============================================
No.   SLVT after SLVT after    SLVT   Cell area Hold cells Power    Worst path of the lowest stage (routed)
      the tree   global routes routed (um2)     (um2)      (mW)
===== ========== ============= ====== ========= ========== ======== ==============================================
1     14.5%      20.7%         20.7%  5,591.9   351.1      36.124   ``u_feature_bank2...rd_out[36]`` to
                                                                    ``u_gather.operand_a[4]``
2     8.4%       15.6%         15.6%  5,596.6   359.3      36.238   ``gen_column[0]...clear_tree[0]`` to
                                                                    ``acc_sum[27]``
3     8.4%       4.0%          4.0%   5,596.6   359.3      35.787   ``u_seq.layer_unpool`` to bank 2's
                                                                    ``addr_in[6]``
4     8.0%       3.9%          3.9%   5,533.3   328.4      35.395   ``gen_column[1]...clear_tree[0]`` to
                                                                    ``acc_sum[23]``
5     8.4%       15.6%         15.6%  5,596.7   n/a        n/a      as attempt 2
6     8.7%       3.3%          3.3%   5,446.4   229.0      35.409   ``u_seq.pair_index[0]`` to bank 2's
                                                                    ``addr_in[4]``
7     12.4%      3.7%          3.6%   5,430.7   228.8      35.278   ``gen_column[0]...product_sum[3]`` to
                                                                    ``tree_sum[3]``
8     13.3%      3.7%          3.6%   5,447.2   225.4      35.386   ``u_gather.operand_a[54]`` to
                                                                    ``gen_column[1]...product_sum[23]``
9     13.3%      4.5%          4.8%   5,417.3   225.2      35.389   ``u_seq.pair_index[2]`` to bank 3's gate
                                                                    enable
===== ========== ============= ====== ========= ========== ======== ==============================================

Release 3.1 (run 32, the same flow with release 3.1's settings) reads
13.4%, 31.3% and 31.2% SLVT, 5,645.7 um2, 351.6 um2 of hold cells and
36.77 mW; the 670 ps build 8.0%, 18.3% and 18.3%, 5,532.7 um2, 327.8 um2
and 35.676 mW. Attempt 9 reads 42.24 mW at 1.2 GHz.

4 What each attempt showed
==========================

* Attempt 1 lifted the stages above the bank read stage, which then was
  the lowest: the bank read stage is repaired only to the block-wide
  margin, and at 670 ps it keeps about 200 to 230 ps, so 243 ps on the
  others is more than the spread needs. SLVT 20.7%.
* Attempt 2 balanced products and tree, and left the accumulate stage
  lowest (168.9 ps), 34 ps under the bank address stage; SLVT 15.6%.
* Attempt 3: 4,405 of 5,002 SLVT cells at or above the 163 ps margin went
  back to LVT in 34 s, and the share fell to 4.0% at the same area.
  Power fell by 0.45 mW against attempt 2, of which 0.05 mW is leakage at
  TT (0.110 mW in the 670 ps build, 0.061 mW here); the rest is the
  internal power of the slower edges.
* Attempt 4 shows that recovery alone leaves the stage spread at 56 ps:
  the margins are needed for the spread, and the recovery for the share.
* Attempt 5: ``repair_timing -recover_power 100`` with the same setup
  margin changed no cell (0 resized, 0 buffers, in its table). Its table
  counted 246 ends under the margin, the worst ``u_load.beat[40]`` behind
  the load port at +69.1 ps; the flow leaves the port paths under the
  margin. The project's recovery stands in for it.
* Attempt 6: the HB cells took the hold cells from 359.3 to 229.0 um2 and
  the cell area to 5,446.4 um2, but the bank address stage fell to
  150.5 ps after routing (164.1 ps on global routes) against a bank read
  stage of 214.5 ps: 64.0 ps, over the 60 ps limit.
* Attempt 7 missed by the same cause on another path: the tree path of
  ``gen_column[0]`` lost 36.7 ps from global routes (178.4 ps) to the
  routed wires (141.7 ps), and margins of 15 ps left no room for it.
* Attempt 8 gave every logic stage 193 ps on global routes and 188.0 to
  194.4 ps routed, a spread of 6.4 ps, and 5,447.2 um2.
* Attempt 9 made 1,390 of 2,356 cells with slack at or above the margin
  smaller (34.0 um2 less, 18 s), ahead of the threshold recovery (3,598 of
  4,341 SLVT cells, 34 s). The routed spread is 9.4 ps, the cell area
  5,417.3 um2 and the SLVT share 4.8%, and every aim of the release is met.

5 Faults seen
=============

* A stage margin that does not take hold stops the stage: each stage's
  worst path is read before and after the margins are set and must lose
  exactly its margin. In a session on attempt 9's tree stage database with
  the constraints' setup uncertainty given to the procedure as 25 ps in
  place of 30 ps, setting 30 ps on the products stage stopped with "stage
  margins: products lost 25.0 ps of slack, not its margin of 30 ps".
* The stage-spread check fails on the routed layouts of attempts 6 and 7
  (64 ps and 63 ps) and on release 3.1's tree stage database (138 ps in
  its new tree reading), and on a reading that it does not know
  (``CHECK_STAGE=early``).
* The SLVT summary fails on a missing row file, on a line that does not
  parse and on a row count that differs from the layout's SLVT count
  (2,964 rows of one slice against 11,853 cells).

6 What was not run
==================

Attempts 1 to 8 were not signed off beyond their power checks; attempt 5
had none, its layout being that of attempt 2 but for its ECO stage. Hold,
the stream ports and the rest of the held targets were judged on the
kept flow alone (run 34).

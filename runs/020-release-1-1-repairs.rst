Run 020: where release 1.0's cells went, and the trials of release 1.1's flow
=============================================================================

Release 1.0's layout closes at 1.44 GHz, but the flow adds 51,426 cells to the 130,416 synthesized ones. This run read
release 1.0's flow again on this checkout (commit 0586cc3 with one line more in ``flow/cts.tcl`` that saves the tree before
repair), which rebuilt run 014's layout with its 181,842 cells, and then tried changes of the flow one at a time or two at a
time, each trial a whole layout from placement to the ECO (about 10 minutes at 4 and 8 threads), several side by side. The
trials ran on copies of the working tree with their own build folders; the flow of trial R is, comments aside, the one that
commits 05ab64b and 574183d hold. Figures are the flow's own reports after the ECO at SS with the derates (setup, hold at SS and FF) and the
clock report without them (skew); cells are counted without taps, end caps, fillers, SRAMs and spare cells.

Release 1.0's cells and hold ends
---------------------------------

``flow/cell_origin.py`` on release 1.0's stage DEFs (rows that add nothing left out; the ECO column holds both rounds):

.. list-table::
   :header-rows: 1

   * - Kind
     - Placement
     - Tree
     - Global route
     - ECO
     - Final database
   * - hold buffers
     - 3
     - 23,230
     - 5,054
     - 16
     - 28,303
   * - setup buffers and inverters
     - 17,253
     - 5,099
     - 1,719
     - 0
     - 18,258
   * - rebuilt logic
     - 4,536
     - 2,235
     - 9,461
     - 0
     - 14,273
   * - clock tree buffers, the tree's gate copies and their enable buffers
     - 0
     - 1,499
     - 0
     - 0
     - 1,499
   * - copies of logic gates
     - 0
     - 90
     - 0
     - 0
     - 90
   * - design repair (slew, capacitance, fanout)
     - 152
     - 4
     - 1
     - 0
     - 126
   * - tie cells, the lockup latch, a port buffer
     - 131
     - 0
     - 0
     - 1
     - 132
   * - removed cells (synthesized or added earlier)
     - -4,761
     - -5,132
     - -9,165
     - 0
     -
   * - synthesized cells that the final database no longer holds
     -
     -
     -
     -
     - -11,255

So 130,416 - 11,255 + 62,681 = 181,842. The placement's setup buffers come from the timing-driven global placement, which
buffered and sized while the cells were spreading and kept it (``-keep_resize_below_overflow`` at its default); a trial
placement of the stitched database alone added 17,425 cells named so. The stitch's 16 trunk and 976 leaf buffers of the scan
enable were taken apart there and rebuilt as such buffers. On global routes 395 ends that missed took 4,744 buffers, as the
repair padded the ends that met its 5 ps narrowly too.

``flow/report_hold_ends.tcl`` on release 1.0's tree before repair, at FF with the 10 ps margin, summed by ``flow/hold_ends.py``::

    22882 ends
      scan input (SI)     12676 ends,   5094 under 0 ps, median slack    1.5 ps, median clock offset   30.2 ps
      data input (D)       9689 ends,   2507 under 0 ps, median slack    3.9 ps, median clock offset   30.7 ps
      SRAM pin              517 ends,    383 under 0 ps, median slack   -5.8 ps, median clock offset   41.2 ps
       19313  u_resid.bank[].held[]$_DFF_P_ -> u_resid.bank[].held[]$_DFF_P_

The clock offset is the capture register's late arrival less the launch register's early one, derates included. A scan hop
whose two flops share a leaf has 33 ps of clock-to-QN against 7.5 ps of SI hold time and 8 ps of uncertainty (a path read by
``report_checks``), about 17 ps in hand, so the offset made the misses. 19,313 of the ends ran between two context banks, whose
seven gates each clocked 2,600 to 4,600 registers spread over the loop region, with a tree of their own below each gate. The
same tree with its chains stitched again by leaf (``flow/scan_reorder.tcl``) read 519 scan inputs under the margin instead of
12,676, and 1,248 changes of leaf along the chains instead of 21,791.

The gap between each stage's estimate and the routed extraction, per end at FF (``flow/hold_ends.py gap``), release 1.0's
layout and trial O's:

.. list-table::
   :header-rows: 1

   * - Estimate against the routed extraction
     - Release 1.0: median / 95th percentile
     - Trial O: median / 95th percentile
   * - after the tree, ends under 15 ps at the estimate
     - -4.1 / +3.2 ps (10,357 ends)
     - -0.1 / +3.9 ps (1,959 ends)
   * - on global routes, ends under 15 ps at the estimate
     - -1.0 / +4.1 ps (5,711 ends)
     - -0.6 / +2.2 ps (2,231 ends)
   * - after the tree, all ends under 40 ps
     - -0.2 / +5.4 ps
     - +0.4 / +2.9 ps

Release 1.0's routed slack includes the 5,054 buffers of global route, so its gap after the tree reads low. Release 1.1's
margins are 5 ps (the ECO's aim on the extraction) plus trial O's 95th percentiles, rounded up: 9 ps after the tree and 8 ps
on global routes.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, against the trial before it unless named
     - Cells
     - Hold buffers
     - Setup (ps)
     - Hold SS / FF (ps)
     - Skew SS (ps)
   * - A
     - chains stitched again after the tree, each keeping its flops; placement keeps no buffering of its own
     - 168,366
     - 20,294
     - -8.46
     - 25.5 / 5.6
     - 53.8
   * - C
     - chains stitched again across all chains by leaf in serpentine bands; spares; hold repair on missed ends only
     - 162,536
     - 12,863
     - -10.97
     - 24.2 / 4.6
     - 49.4
   * - B
     - C with the bank gates copied by region (ICGx1, 25 um tiles) and the tree builder copying too
     - stopped: skew 61.5 ps at SS after routing; 155,109 cells routed, 1,579 gate copies of the builder's
     -
     -
     -
     -
   * - D
     - B without the builder's copies, tree skew aim 25 ps
     - 154,587
     - 4,253
     - -9.13
     - 15.8 / 5.3
     - 48.9
   * - E
     - D with setup repair after the tree cut to few cells
     - stopped: -397 ps after the tree's repair (the copies' unbuffered enables read -3.2 ns before it)
     -
     -
     -
     -
   * - F
     - D with the copies' enables buffered before the tree, the port-clock report, spares that cover the SRAM channels
     - 154,609
     - 4,664
     - +5.50
     - 20.1 / 5.2
     - 52.4
   * - G
     - F with 35 um tiles and setup repair on global routes cut to few cells
     - 155,809
     - 6,328
     - +0.04
     - 16.2 / 5.1
     - 53.4
   * - H
     - F with delay cells for hold repair, the ECO's hold target at SS, distinct scan-enable net names
     - 154,533
     - 3,300
     - +6.79
     - 24.7 / 5.1
     - 52.4
   * - I
     - H with the copies as ICGx4 that drive their tiles' registers, tiles of 16 registers at least
     - 153,501
     - 3,570
     - +2.43
     - 23.7 / 5.1
     - 46.0
   * - J
     - I with the ECO's setup aim at 15 ps and a clock buffer for port registers of input paths under 40 ps
     - 153,624
     - 3,588
     - +9.93
     - 25.2 / 5.2
     - 44.3
   * - K
     - J with setup repair on global routes cut to few cells
     - 152,174
     - 3,607
     - +7.46
     - 26.1 / 5.1
     - 46.7
   * - M
     - J at placement density 0.70 (a BUFx2 as the port-clock buffer)
     - 148,317
     - 2,690
     - -0.42
     - 23.2 / 4.95
     - 49.8
   * - L
     - M at density 0.60 with a load-sized tree (BUFx4f, BUFx6f, BUFx12f)
     - stopped: skew 66.3 ps at SS after routing, a register behind a BUFx2 the latest
     -
     -
     -
     -
   * - O
     - load-sized tree, density 0.70, port-clock buffers (BUFx4f again) in a row up to 15 ps after the mean
     - 151,572
     - 2,304
     - +14.65
     - 24.1 / 5.1
     - 58.7
   * - N
     - O at density 0.65
     - stopped: -52.9 ps routed and skew 64.5 ps at SS
     -
     -
     -
     -
   * - P
     - O with 64 flops on each scan-enable leaf
     - stopped: -90.7 ps routed, the enable pins being timed in the flow
     -
     -
     -
     -
   * - R
     - O with the hold margins of 9 and 8 ps: the committed flow
     - 151,652
     - 2,296
     - +16.30
     - 24.7 / 5.12
     - 59.8
   * - S
     - R with setup repair on global routes cut to few cells
     - stopped: skew 67.0 ps at SS after routing
     -
     -
     -
     -
   * - T
     - R with BUFx12f alone in the tree
     - 147,800
     - 3,026
     - -3.66
     - 23.6 / 5.2
     - 56.4
   * - V, W, X, Y
     - T with a 20 ps skew aim; T with 10 ps of setup margin after the tree; R with BUFx6f and BUFx12f; R with a 20 ps
       skew aim
     - stopped at routing: V as T (-18.3 ps routed), W -24.7 ps, X -60.2 ps, Y as R
     -
     -
     -
     -

Sign-off's power check on three of them, at TT on the workload (``signoff run --only power``, 14 to 45 minutes each beside
other runs): trial F 316.65 mW, of which the clock tree's buffers 39.9 mW (2,761 BUFx12f, each gate copy with a tree of its
own); trial I 302.4 mW (1,497 clock buffers, 27.1 mW); trial O 303.6 mW (3,007 sized clock buffers, 28.2 mW; hold buffers
0.2 mW, repair buffers 16.6 mW, flops 69.4 mW, SRAMs 64.2 mW of Liberty power and the 76 mW of estimates). On trial I the same
run's ``structure`` and ``crossings`` passed with the spare cells in the netlist. On trial O the equivalence of the placed
netlist with the RTL (the equivalence checker, 46 s), the scan shift through all 16 chains of the ECO database, the proof of the final netlist
against the placed one with ``scan_en`` held low (53 s) and its broken case, and the shift-mode hold exceptions passed.

Findings
--------

* Each of the three causes of hold padding had its remedy: hold buffers fell from 28,303 to 2,296 (trial R).
* The gate copies cost clock power while each had a buffer tree of its own (trial F); as ICGx4 that drive their tiles'
  registers they cost none beyond release 1.0 (trials I and O, 27 to 28 mW of clock buffers against 28.7 mW of clock power in
  release 1.0).
* Without the placer's kept buffering, density decided most of the rest: 0.70 took 4,000 to 5,800 cells off, and 0.65 missed
  setup by 52.9 ps and the skew limit after routing (trial N).
* The loop from bank 7 to bank 1 and the input path from ``smp_tone`` to ``smp_ready`` bind setup. With BUFx12f alone at 0.70
  the loop stayed at -3.7 ps after the ECO (trial T, 147,800 cells); the load-sized tree met it with 16.3 ps (trial R) for
  about 3,900 more cells, most of them clock buffers.
* Trial R misses the cell target of 150,000 by 1,652 (1.1%), and its skew at SS (59.8 ps) and SLVT share (34.7%) lie just
  under their limits of 60 ps and 35%.

Weaknesses and what was not run
-------------------------------

* The trials differ by chance as much as by their changes: one setting can move routed setup by 20 ps and the cell count by
  1,000. No trial was repeated with another seed.
* No whole sign-off run was made on a trial; the power figures above are from sign-off's power check alone.
* The tree's report reads the earliest and latest register over both edges without derates; sign-off's port budgets take the
  midpoint of early and late, by which trial R's registers spread over 45.4 ps at SS.

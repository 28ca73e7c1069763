Run 006: ECO on the routed database
===================================

The routed database of run 005 missed setup at SS by 33.5 ps and hold at FF by 9.0 ps. A scripted ECO stage (``flow/eco.tcl``,
``make eco eco-report``) now follows routing. It reads the extracted parasitics at all three corners, repairs hold first with a 5 ps
margin on the failing endpoints only, then setup with a 10 ps margin, first by sizing, threshold and pin swaps and then in full.
Unchanged cells are locked around detailed placement, the wires of every net whose pins changed are removed, and incremental global
and detailed routing finish the round.

The first trial repaired hold on every endpoint within the margin. It padded 18,467 endpoints that already met hold, added 9,489
cells and ended at -6.7 ps of setup, because the new buffers lengthened the stage-7 paths. Limiting hold repair to failing
endpoints cut the buffers to 335. The 10 ps setup margin covers the 7 ps that rerouted nets lost after extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (run 005)
     - After the ECO
   * - setup WNS at SS
     - -33.46 ps
     - +5.91 ps
   * - setup TNS at SS
     - -3.69 ns
     - 0
   * - hold WNS at SS
     - +8.74 ps
     - +8.51 ps
   * - hold WNS at FF
     - -9.01 ps
     - +4.26 ps
   * - router violations
     - 0
     - 0
   * - cells (no taps or SRAMs)
     - 173,864
     - 174,199
   * - SLVT share
     - 21.0%
     - 21.4%
   * - core_clk insertion and skew at SS
     - 332.9 and 55.9 ps
     - 333.0 and 55.9 ps

The ECO took about 2 minutes at 8 threads and 4.9 GB. It resized 1,519 cells (923 of them threshold swaps), added 335 hold buffers
and rewired 5,573 nets, and the floorplan check on its DEF found no miss. The margins are small (+5.9 ps and +4.3 ps), and these
figures come from the flow's own extraction and timer, not from the sign-off run. The critical path is still stage 7 of the loop,
through full-adder carry cells that repair cannot resize.

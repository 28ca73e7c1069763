Run 013: whole sign-off on the layout of run 011
================================================

``signoff run signoff/mdet.toml -j 8 --record`` on the finished layout of run 011 (commit d6635c6, the output slew limit on the
flow of run 010), from a clean clone of that commit whose build held the layout of run 011 byte for byte. It started with the
benches' assertion guard for the first reset in place and ran beside the pair's checks and a CI trial. It took 3 hours 56 minutes, most of it in the constraint audits (one session of 35 minutes for the functional mode at SS
alone), the drop analysis and the routing trace, and its own process peaked at 25.7 GB. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, design, bench, structure, coverage, placement, equiv, mutants, gatesim, rtl, drc, lvs, crossings,
         electrical, parasitics, slack, corners, power, grid, exceptions, constrained, clocks, sdc, macros, ir, routing, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record (15 figures written)
   SIGNOFF PASS mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (layout of run 006)
     - Run 013 (layout of run 011)
   * - setup slack at SS, TT, FF (functional)
     - +9.1, +102.6, +148.1 ps
     - +10.7, +106.4, +153.5 ps
   * - hold slack at SS, TT, FF (functional)
     - +6.5, +6.7, -1.8 ps
     - +15.6, +9.4, +5.1 ps
   * - hold slack at SS, TT, FF (shift)
     - +6.5, +0.4, -6.6 ps
     - +15.6, +9.4, +5.1 ps
   * - power at TT on the workload
     - 312.9 mW (140.2 mW of it the SRAMs)
     - 315.5 mW (140.2 mW of it the SRAMs)
   * - static drop, VDD and VSS
     - 1.33% and 1.74% (limit 2.0%)
     - 1.31% and 1.34%
   * - DRC
     - 0 violations on 212 windows
     - 0 violations on 212 windows, 125,462 markers in 14 rules that stock blocks break too
   * - mean clock arrival at SS, slew at the registers
     - 308 ps, 32.8 ps
     - 295 ps mean, 37.5 ps
   * - wire length, vias
     - 1.506 m, 1,830,810
     - 1.495 m, 1,773,694
   * - placed cells, cell area
     - 174,199, 26,065 um2
     - 176,690, 26,352 um2

Every check that run 009 failed passes here. Hold at FF, which missed by 1.8 ps in functional mode and 6.6 ps in shift mode,
meets by 5.1 ps in both (``u_resid.bank[3].held[2081]`` into ``bank[4]`` through SI), and the extraction with via resistance
in the flow (run 010) read the same figure, so the ECO's hold target holds at sign-off. The slew and port buffer items of the
electrical check pass (13 of 13). Setup at SS meets by 10.7 ps. The drop on VSS fell from 1.74% to 1.34%. Flat timing of the
pair reads the same hold inside each macro (run pair-flat-001, and ``make pair-flat`` on this macro), so the macro's ECO keeps its
5 ps target.

The pair's levels check, run alone against this run's report on the same GDS and RTL, passes (run pair-004). The layout that
the flow now builds (run 012) has had no sign-off run, so the sign-off holds for commit d6635c6 and the layout of run 011.

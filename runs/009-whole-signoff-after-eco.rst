Run 009: whole sign-off on the ECO layout
=========================================

The first whole run that finished: ``signoff run signoff/mdet.toml -j 4 --record`` on the finished layout of run 006 (the ECO
database with fillers, its final DEF and the GDS). It took 4 hours 3 minutes, most of it in the DRC deck (212 windows of 10 um,
one core each) and in the constraint audits of each mode, and its own process peaked at 15 GB. ``patience = 3`` in the
configuration triples the tools' time-outs for the million filler cells. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, crossings, gatesim, lvs, rtl, mutants, power, drc, grid,
         placement, parasitics, corners, ir, macros, exceptions, constrained, clocks, sdc, routing, goals
   FAIL  electrical   10 of 13 items passed, 8014 s
           fail slew/func/SS: 1 pins over; worst hold60088/Y 0.3205 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold60088/Y 0.3205 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: r_valid, smp_valid
   FAIL  slack        34 of 36 items passed, 8041 s
           fail hold/func/FF -0.001809 ns (at least 0), u_resid.bank[6].held[593]$_DFF_P_/QN to u_resid.bank[7].held[593]$_DFF_P_/D; 13 of 65479 endpoints miss
           fail hold/shift/FF -0.006562 ns (at least 0), scan_in[11] to u_resid.u_bm.clipped[1095]$_DFF_P_/SI; 14 of 65125 endpoints miss
   N/A   levels, faults, record (15 figures written), frozen, antenna, rebuilt
   SIGNOFF FAIL mdet (not signed off): 26 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT, FF (functional)
     - +9.1, +102.6, +148.1 ps
   * - hold slack at SS, TT, FF (functional)
     - +6.5, +6.7, -1.8 ps
   * - hold slack at SS, TT, FF (shift)
     - +6.5, +0.4, -6.6 ps
   * - power at TT on the workload
     - 312.9 mW (140.2 mW of it the SRAMs' stated estimate)
   * - static drop, VDD and VSS
     - 1.33% and 1.74% (limit 2.0%)
   * - DRC
     - 0 violations on 212 of 1,058 windows; 136,496 markers in 14 rules that stock blocks break too
   * - clock latency at SS, slew at the registers
     - 308 ps mean, 32.8 ps
   * - wire length, vias
     - 1.506 m, 1,830,810
   * - cell area, die area
     - 26,065 um2, 104,351 um2

Every check that earlier runs had not reached passed here: DRC, LVS, the routing trace, power, IR drop, the clock tree and the
constraint audits. The exceptions check notes the four hold exceptions of the crossings that fall inside one clock in shift
mode. ``make shift-holds`` now proves them (60 endpoints, every one the D pin of a scan flop that takes SI in shift mode).

The misses are all in the ECO of run 006. Its hold repair read the router's own extraction, which read 6 ps more hold at FF
than the sign-off extraction. It repaired only in functional mode, where the scan input ports count from a different mean clock
arrival. A hold buffer it placed drives 0.5 ps more slew than its limit, and two inputs reach logic straight from the pin. Run
010 answers each of these in the flow, and the ECO layout of run 010 has not yet had a whole run.

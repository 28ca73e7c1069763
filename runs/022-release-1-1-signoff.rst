Run 022: release 1.1's whole sign-off
=====================================

``make signoff`` ran on a clean clone of commit 437e299 under ``/var/cache``, with nothing else on the machine. The layout
flow repeated run 021 figure for figure (151,652 cells, 2,296 hold buffers, +16.30 ps setup, +5.12 ps hold at FF).

The macro's lane had been given ``--release`` beside ``--record``, which sign-off refuses ("CI and releases compare figures
with the record; write it in a run of your own"), so that step failed at once. The macro's whole run was then started by hand
in the same clone with the lane's command at ``-j 10``, while the side lane went on. The last lane (the pair's
``levels``, ``power`` and ``ir``) ran before the macro's run had finished and failed ``levels`` ("no run of its own has judged
this GDS"). It was run again after the macro's run, and once more with ``--record`` so that the pair's power in
``runs/signoff.csv`` is that of this layout.

Verdicts
--------

``mdet``: SIGNOFF PASS, 27 passed, not applicable: lock (the clone has no locked copy beside it), frozen, antenna, rebuilt,
levels, faults, record. Excerpt::

    PASS  equiv        6 of 6 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 1507 s
    PASS  power        4 of 4 items passed, 2470 s
    PASS  slack        36 of 36 items passed, 3467 s
    PASS  ir           2 of 2 items passed, 3679 s
    PASS  routing      6 of 6 items passed, 6272 s
    SIGNOFF PASS mdet: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``mdet_pair``, every check but ``levels``, ``power`` and ``ir``: SIGNOFF FAIL, 23 passed, failed: crossings::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_east.scan_out[15] (ring_clk) to east_scan_out[15]
    (core_clk), u_west.scan_out[15] (ring_clk) to west_scan_out[15] (core_clk)
    fail other/u_west.scan_out[14]: ... matches no crossing that an earlier entry has not taken

The scan stitch hangs the ring_clk flops behind the lockup latch at the end of the chain that passes nearest to the first of
them. On release 1.1's placement that is chain 15, where it was chain 14 on release 1.0's, so the pair's crossing entry named
the wrong port. The entry now names ``scan_out[15]`` (commit 8af24fc), and the pair's ``crossings`` check alone then passed on
the same build (``--only crossings``). The macro's own entry names the ring register and ``scan_out`` as a whole and passed.

The pair's ``levels``, ``power`` and ``ir`` after the macro's run: ``levels`` and ``power`` pass, each macro counted with the
304 mW of its own run, 608.2 mW in all. ``ir`` stays open on its ``tool:`` row at 1.84% on VDD and 1.27% on VSS (release
1.0: 1.91% and 1.32% at 316.4 mW a macro).

The project's scripts in the side lane passed: the clock report, four-state reset, scan shift through the 16 chains on the
ECO database, the shift-mode hold proof and its broken case, equivalence of the placed netlist with the RTL and of the final
netlist with the placed one.

Targets of release 1.1
----------------------

============================================== ============================= ==========================================
Figure                                         Release 1.0 (run 014)         Release 1.1 (run 022)
============================================== ============================= ==========================================
cells after the ECO, no taps, fillers, SRAMs,  181,842                       151,652 (target at most 150,000, missed)
spares
power at TT on the workload (sign-off)         316.4 mW, 140.2 mW SRAMs      304.0 mW, 140.2 mW SRAMs (target 305)
hold buffers in the final database             28,303                        2,296: 1,234 D, 827 SRAM pins, 207 SI, 28
                                                                             other
SLVT share                                     27.7%                         34.7% (limit 35%)
setup at SS (sign-off)                         +12.3 ps                      +16.4 ps
hold at SS / TT / FF (sign-off)                +22.3 / +14.2 / +5.1 ps       +24.7 / +14.9 / +5.1 ps, the same in shift
                                                                             mode
skew at SS / TT / FF, rising edge (flow)       56.9 / 47.1 / 45.3 ps         59.8 / 47.8 / 48.3 ps
insertion at SS (flow)                         328.6 ps                      315.8 ps
static drop VDD / VSS (sign-off)               1.30% / 1.70%                 0.83% / 1.45%
cell area                                      26,820.9 um2                  24,786.4 um2
wire length                                    1.503 m                       1.402 m
spare cells                                    none                          1,875 in 75 groups
============================================== ============================= ==========================================

Power by kind at TT (sign-off's instance list): registers 69.3 mW, SRAM Liberty power 64.2 mW (with the specification's
76 mW of estimates, 140.2 mW), logic 47.3 mW, clock buffers 28.2 mW, buffers from the repairs 17.2 mW, clock gates 1.6 mW,
hold buffers 0.2 mW. Leakage is 2.7 mW of the total.

Duration
--------

======================================================================= ===================
Step                                                                    Time
======================================================================= ===================
layout flow, views, pair layout and GDS (``make ci-flow gds``)          about 20 min
``mdet`` whole sign-off (``-j 10 --record``), beside the side lane      6,298 s (1 h 45 min)
side lane: the pair's checks but ``levels``, ``power``, ``ir``          3,238 s
side lane: the project's scripts                                        124 s
the pair's ``levels``, ``power`` and ``ir`` (``--record``)              242 s
======================================================================= ===================

Not met or not checked
----------------------

* The cell target is missed by 1,652 cells (``signoff/pending``, row ``release_cells``).
* The falling-edge skew of core_clk reads 64.0 ps at SS and 59.5 ps at TT (``u_seq.pointer_tone[4]``, a port register behind
  the port-clock buffers). Every register samples on the rising edge, whose skew the flow's clock report judges.
* The SS model's minimum period arc reads 694.0 ps, where the timer's minimum period of the registers on the same database,
  parasitics and constraints is 677.7 ps (``report_clock_min_period``, the period less the +16.3 ps of setup slack). Its source
  was not found (Chamois-MDET hand-off views, section Comparison with flat timing).
* The pair's own drop check (``make pair-ir``, 0.26% and 0.32%) still took release 1.0's 316.4 mW a macro. With 304.0 mW it
  reads 0.26% and 0.31% (run 023).

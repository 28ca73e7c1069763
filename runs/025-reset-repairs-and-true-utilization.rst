Run 025: the reset repairs and the outline at a true 62% starting utilization
==============================================================================

The RTL changed for three faults at core reset (design review, rows F2 to F4), each with a testbench case that failed on the RTL
before the change (commit 6cd928c) and passes after it (commit 2cfa7e6):

* The four core control outputs were still open at the edge where the logic takes the reset, and ``ring_out_frame`` at the
  ring's. Each output is now its register ANDed with the domain's synchronized reset. Old RTL, run ``core_reset``::

      BENCH FAIL core_reset at 12317113 ns, core cycle 17748: core port open at the reset edge: r_ready 1 smp_ready 1 llr_valid 0 strobe_out 0

* ``read_to_injection`` looked back three cycles across a reset of one to three cycles. Its antecedent now requires no reset in
  those cycles. Old RTL, the pulse sweep of run ``core_reset``::

      %Error: mdet_seq.sv:198: Assertion failed in mdet_tb.dut.u_seq.read_to_injection: 'assert' failed.

* The core copied the configuration in every cycle of its reset, so a write in the last cycle could reach a packet torn or, in
  a simulation without delays, early. The copy in reset is now taken only while the ring is held at its reset values. Old RTL,
  run ``copy_window``, with W in the last cycle of the reset::

      BENCH FAIL copy_window at 16111905 ns, core cycle 23216: LLR word of modulations packet 1 symbol 0 tone 0: expected ...1047, got ...11c0

The layout flow also changed for two figures that had been met only on a softer measure:

* The outline was sized from the cells with a growth allowance of a tenth, so the floorplan check held a padded 61.9% while the
  cells and SRAMs filled 59.5% of the notched core. The allowance is gone, and the check holds the plain figure.
* The SLVT share was divided by a count that held the 1,875 spare cells, all RVT: 34.7% of 153,527 cells is 35.1% of the
  151,652 design cells. The share now counts the design's cells only, and the ECO returns SLVT cells with at least 40 ps of
  setup slack to LVT above 34.5%. On this layout it had nothing to return.

A trial of the flow on the smaller outline with the old RTL routed with 0 violations and closed the ECO at +17.3 ps setup and
+5.2 ps hold, so the outline went into the same run as the RTL.

Layout
------

============================================== ============================= ==========================================
Figure                                         Release 1.1 (run 022)         Run 025
============================================== ============================= ==========================================
synthesized cells                              130,416 (19,957 um2)          130,477 (19,995 um2)
outline                                        456.84 x 228.42 um            448.20 x 224.10 um
notch                                          114.21 x 76.14 um             112.05 x 74.79 um
starting utilization, cells and SRAMs over     59.5% (61.9% with the         61.9%
the notched core                               allowance)
cells after the ECO, no taps, fillers, SRAMs,  151,652                       150,837 (target at most 150,000, missed)
spares
spare cells                                    1,875 in 75 groups            1,825 in 73 groups
hold buffers in the final database             2,296                         2,746: 1,296 D, 1,041 SRAM pins, 277 SI,
                                                                             132 other
SLVT share of the design's cells               35.1%                         30.8% (46,479 of 150,837)
setup / hold at the ECO (flow, SS / FF)        +16.30 / +5.12 ps             +15.01 / +5.13 ps
hold before the ECO (routed, FF)               -3.37 ps                      -0.63 ps
skew / insertion at SS (flow, rising edge)     59.8 / 315.8 ps               51.1 / 298.5 ps
models against flat timing (SS / TT / FF)      5.2 / 2.3 / 1.8 ps            3.5 / 1.9 / 1.6 ps
pair die                                       917.136 x 234.900 um          899.856 x 230.580 um
============================================== ============================= ==========================================

Placement with ideal clocks misses hold by 1.13 ps at the pin register of ``smp_data[37]`` (three more ``smp_data`` pins
under 0.4 ps). The input delay's minimum of 0 meets a register placed next to its pin, and hold is met after the tree and the
ECO, so the stage check's miss is listed in ``signoff/pending`` (``place_hold_slack``).

Sign-off
--------

``make signoff`` on a clean clone of commit 49aed95: ``mdet`` SIGNOFF FAIL, 25 passed, failed crossings and electrical::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset_sync.stage2_q (ring_clk) to scan_out[14] (core_clk)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_ready

Figures: +15.0 ps setup at SS, +5.1 ps hold, 302.5 mW at TT, static drop 1.12% VDD and 1.47% VSS, 90.06 M tones/s. The
scan stitch now ends chain 14 on the ring reset synchroniser, so the macro's and the pair's crossing entries were corrected
(commits 2d124fa, 3967bb1); ``--only crossings`` then passed at both levels on the same build. The ECO now buffers an output
that a gate drives (run 026, +1 cell, the same ECO figures); on that layout ``--only
electrical,slack,parasitics,corners,clocks,routing`` passed. The pair's run passed all but crossings; its levels, power and ir
were not read. Not run: a whole sign-off of run 026, ``--release``. ``.ci/run`` on a clean clone of commit 2d124fa with an empty
HOME passed in 1 h 9 min beside the sign-off run.

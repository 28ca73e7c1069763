Run 007: first whole sign-off run
=================================

The first whole run of the sign-off command (``signoff run signoff/mdet.toml -j 4``) was started on the finished layout of run 005,
before the ECO existed: fillers in every row gap (1,073,962 cells, the rows fully covered, taps kept), the final database and a GDS
streamed with the kit's cell layouts, in which the SRAMs are black boxes. The run ended after 80 minutes, when the session that
had started it stopped, with the DRC deck at 74 of its 212 windows. The checks that had reported by then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  size         2 of 2 items passed, 160 s
   FAIL  structure    5 of 6 items passed, 247 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_14
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 564 s
   PASS  equiv        6 of 6 items passed, 920 s
   PASS  placement    4 of 4 items passed, 928 s
   PASS  grid         7 of 7 items passed, 1659 s
   PASS  gatesim      22 of 22 items passed, 3043 s
   FAIL  rtl          5 of 6 items passed, 3106 s
           fail registers: 9 of 31102 registers' next states differ from the RTL: u_llr.pair_index[0], ...
           note: 2 registers of the RTL have no partner: u_llr.half_index[3], u_llr.half_index[0]
           note: 3 registers of the final netlist have no partner: scan_lockup_14, u_llr.half_index[0][0], u_llr.half_index[1][0]
   PASS  lvs          7 of 7 items passed, 3178 s
   PASS  macros       11 of 11 items passed, 3525 s

The structure failure is the scan lockup latch, which the configuration now allows with its reason. The rtl failure sits only in
the LLR unit's unpacked arrays ``pair_index`` and ``half_index``, whose bits the check pairs by name and evidently in another order
than synthesis named them: the equivalence checker proves the synthesized netlist equal to the RTL, the check ``equiv`` proves the
final netlist equal to the synthesized one, and every gate-level simulation passes. Those registers are now listed as paired by
behaviour (``[[retimed]]``). Neither answer has been through a whole run yet.

The raw timing reports of the unfinished run gave, on this pre-ECO layout, -21.5 ps of setup and +6.7 ps of hold at SS, -11.8 ps
of hold at FF, and one slew 0.5 ps over its 320 ps limit. The DRC, routing, timing, power and IR drop checks gave no verdict. The
run's own process peaked at 14.9 GB.

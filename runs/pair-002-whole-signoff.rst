Run pair-002: whole sign-off of the pair
=========================================

``signoff run signoff/mdet_pair.toml -j 8 --record`` on the layout of run pair-001, whose two macros are the layout of run 006
with its views. It took 60 minutes. The DRC deck drew 442 windows of 10 um over the pair and both macros and found no violation
(352,838 markers in 16 rules that stock blocks break too). The run added the pair's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, placement, corners, size, structure, equiv, clocks, constrained, exceptions, rtl, sdc, design, grid, macros,
         bench, routing, power, coverage, mutants, lvs, drc
   OPEN  slack        30 of 36 items passed (the port budgets, listed since run pair-001)
   FAIL  levels       fail mdet: no run of its own has judged this GDS
   FAIL  parasitics   0 of 3 items passed
           fail SS: 10 of 1265 loaded nets have no or partial parasitics (unrouted or open?): _0001_, _0002_, ...
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 26 pins over; worst u_west/scan_out[0] 0.5193 ns (at most 0.32)
           fail port_buffers: 1204 ports meet logic with no buffer or pad between: east_llr_data[0], ...
   FAIL  crossings    3 of 6 items passed
           fail unlisted/func: u_east.scan_out[14] (ring_clk) to east_scan_out[14] (core_clk), and the same for u_west
           fail unlisted/shift: 740 crossings with no [[crossing]] entry: east_llr_ready (asynchronous) to u_east.llr_ready ...
   FAIL  gatesim      0 of 6 items passed
           fail synth/test=workload: fails from seed2, seed3: mdet_seq.sv:202: Assertion failed in ... u_seq.credit_range
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.4756 % (at most 1), 17.3 mV at u_east (682.542, 125.283)
           fail drop/VSS: 1.9243 % (at most 1), 13.5 mV at u_east (681.454, 125.283)
   SIGNOFF FAIL mdet_pair (not signed off): 21 passed; failed: gatesim, crossings, ir, parasitics, electrical, levels; open: slack

The links need no wire: the routing trace and LVS both pass with each ring and strobe pin of ``u_west`` abutting its partner on
``u_east``. The misses and what answers them:

* **crossings.** Three faults of the configuration. Chain 14 of each macro ends on a ``ring_clk`` flop that drives
  ``scan_out[14]``, as in the macro's own entry. In shift mode the functional inputs are taken off timing, so the check read
  them as asynchronous. The reset entry named the macro pins as synchronisers, which sit inside each macro. All three are now
  listed, and a crossings run of its own passes 8 of 8.
* **parasitics.** The ten link nets join by abutment and have no wire, so extraction gives them nothing. A stub of wire over
  each abutting pin pair would answer it; it is listed.
* **electrical.** The models' ``scan_out`` arcs give 519 ps of slew into the pair's port, from a port that the functional
  constraints take off timing; the macro's own sign-off sees no slew over its limit there. A buffer at each of the 1,204 ports
  would break the specification's 200 cells for this level. Both are listed.
* **gatesim.** With random power-up states (seeds 2 and 3) the macro's RTL assertion ``credit_range`` fails at time 0, before
  the reset has passed the synchroniser. The assertions need a guard for the first reset. Listed.
* **ir.** 2.48% and 1.92% against the level's 1.0%, at the bumps of the configuration with 250 mW a macro, where the flow's own
  analysis of the same grid read 0.92%. Listed, with a denser M8/M9 grid or more feed points as the next step.

* **levels.** The macro's own whole run (009) failed, so no run of its own has passed its GDS. Listed until the macro passes.

Three mutant survivors of the pair's draw are listed in the verification plan. The port budgets stay open as in run pair-001:
-416 ps of output setup and -429 ps of input hold at SS.

Run 002: first placement
========================

The 147,679-cell netlist of run 001 was placed on the notched floorplan (``make place check-floorplan``, about 2.5 minutes) to
judge the floorplan and the loop's timing before the RTL was cut. The outline came from the measured cell area at 62% utilization:
461.7 x 230.85 um with a 115.4 x 76.95 um notch, the SRAM block 242.5 um wide and the loop region 216.5 x 151.2 um at 44.3%
density. The floorplan check passed with no miss, and failed as it should on a copy of the DEF with ``strobe_out`` moved by
1.968 um.

Timing at SS was read with ideal clocks, 5% derates and 21 ps of uncertainty, before any timing repair.

.. code-block:: text

   worst slack max -248.05
   tns max -253139.36
   worst slack min -3.53
       -248.1  u_resid.bank.held
       -204.5  u_resid.entry_low_q
       -155.9  u_resid.u_bm.clipped
       -128.5  u_resid.ps_q

The worst path runs from one slot-context stage to the next through a full-adder cell whose sum output alone takes 167 ps. Global
routing had no overflow after its extra iterations, with 17.3% of the resources used and 1.7% of the die above 100% at the pin
edge of the second R pair. The loop timing needs repair at placement and a look at the RTL of stage 7 and the entry registers
(run 004). Clock tree, routing and hold at FF were not run.

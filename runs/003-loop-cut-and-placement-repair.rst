Run 003: loop cut and timing repair at placement
================================================

Two changes answered runs 001 and 002. The loop RTL was cut, and the placement stage gained timing repair.

**Loop cut.** Odd stage banks of the rotating slot context now store the complement, so a bit that only passes through a stage
goes from one flop's inverted output into the next flop with no inverter. The samples and the final bundle were taken out of the
rotating context, and the 16:1 source multiplexer of stage 7 was written as a decoded AND-OR. Three other changes were measured
and rejected: squarers from symmetric partial products (larger than the plain signed product by 1,100 to 6,000 cells once the
absolute value is counted), complemented pipeline registers in the branch metric unit (larger), and finalizing each pass's eight
destinations in its own stage 7 (2,200 cells fewer but 5,640 flops more and more area).

.. code-block:: text

   loop, flat       cells     flops    inverters after a flop in mdet_resid
   before         129,871    27,014    19,006
   after          110,590    25,722     2,743

The whole design went from 147,679 to 130,416 cells, still above the ceiling of 100,000.

**Timing repair at placement.** Timing-driven placement and ``repair_design`` were followed by ``repair_timing`` for setup, a
legalization, a second repair and a final legalization, with a fanout limit of 32 and the full-adder cell FAx1 barred during
repair (its sum output alone took 167 ps on the worst path). Two constraint faults had stopped the repair early. A ring_clk flop
at the end of chain 14 was timed against core_clk to ``scan_out[14]`` at -413 ps, and the chain ends' 40% budget pulled repair onto
scan ports that matter only in shift mode; the flow's own SDC now leaves out setup at the chain ends. In functional mode, the flop
behind the lockup latch has SI setup and hold arcs with no SE condition, which case analysis leaves on, so those arcs are
disabled on that one cell.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flow
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Placed cells
     - SLVT
   * - 147,679
     - no repair (run 002)
     - -248.1
     - -253.1
     - -3.5
     - 162,531
     - 14.8%
   * - 147,679
     - with ``repair_timing``
     - -151.8
     - -112.4
     - -3.6
     - 163,087
     - 11.9%
   * - 148,996
     - and the chain-end constraints fixed
     - -34.7
     - -3.9
     - -4.2
     - 164,661
     - 14.2%
   * - 130,416
     - the same flow on the cut loop
     - +18.9
     - 0
     - -3.8
     - 147,682
     - 29.6%

Utilization was 61.9% at the floorplan and 61.4% placed, and the loop region 44.3% dense. The placed timing uses ideal clocks and
placement parasitics, so it is an estimate ahead of the clock tree. Not checked here: the tree, routing, hold after the tree, and
the unconstrained endpoints that ``check_setup`` still reported in functional mode (the first flop of each chain behind a false
path, and the reset synchronizers' first stages), which run 004 addresses.

Run 004: second attempt at the cell count
=========================================

A second, independent attempt at the 100,000-cell ceiling tried four levers on the loop and the LLR unit, each synthesized at SS
against the 694 ps clock, checked against the reference model and, where kept, by the whole testbench.

.. list-table::
   :header-rows: 1

   * - Lever
     - Variant
     - Cells
     - Result
   * - complemented copies, LLR unit
     - output register, distances and scaled halves stored inverted
     - 12,907 to 12,321
     - kept in trial
   * - complemented copies, loop
     - stage-5 compare results inverted
     - -509
     - kept in trial
   * - complemented copies, loop
     - clipped, square and pair registers too
     - +2,170
     - rejected: the inverters there sit inside the adders, not behind the flops
   * - operand register
     - stage 1's operands chosen on the way into C1
     - +1,804
     - rejected: stage 1 shrank by 3,500 cells, the squarer stage grew by 2,500 and stage 3 took the rest
   * - stage balance
     - clamp as a flag in stage 1, the clamp after the square, the metric add in stage 2, a raw compare in stage 3
     - -221 to +3,900
     - rejected
   * - stage 7 control
     - per-destination copies of pass, layer and modulation
     - -318 to +1,300
     - rejected, one variant missed timing

The whole design moved from 130,416 to 129,759 cells. With the loop RTL unchanged, an edit in the LLR unit alone moved the loop by
513 cells between synthesis runs, so differences below about 1,000 cells are within the tool's swing, and the kept changes were
not taken into the design: they cost 6 ps of estimated margin for 0.5% of the cells and rename the LLR output registers.

At a relaxed 1,000 ps clock the loop alone is still 96,358 cells, so about 14,000 cells are timing-driven sizing and the rest is
structure: 18,158 context flops, 128 squarers and the 16 x 102-bit 16:1 multiplexer of stage 7 (about 24,000 gates). With the
first cut (run 003), the three attempts at the ceiling are: the complemented context banks and the context trimmed (kept,
-19,000 cells), squarer and stage-7 restructurings (rejected, larger), and this run. The ceiling is missed by 30% and stays listed
with that figure. A cut of that size needs an architecture change, for example R re-read from the SRAM instead of carried in the
context, or a smaller residual multiplexer.

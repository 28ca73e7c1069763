Run pair-005: the pair's drop with the macro's current drawn at its V6 vias
===========================================================================

The layout is that of pair-004 (the views of run 011). Sign-off's ``ir`` check read 1.89% on VDD and 1.31% on VSS there, its
worst node at ``u_east`` (683.406, 127.443). Its script and the solver's current report (``ir/VDD.tcl``,
``ir/VDD.current.csv`` of that run) were read: the macro's power is set on the instance, and the solver draws it from one node at
the centre of each supply pin shape. The ten M7 segments that carry most current are each the first step out of such a
midpoint, at y = 118.5 to 119.6 um on the full-height straps and 156.0 to 157.4 um on those that start above the deinterleaver
SRAM, 7 to 10 mA each, about one strap's share of the macro's 447 mA.

Sign-off's script was then run again with one layer's or cut's resistance set to 0.0001 ohm at a time, to find where the drop
is taken (VDD, 312.9 mW a macro, the same 1,040 feed points):

=================== ===========
Resistance removed  VDD drop
=================== ===========
none                1.89%
M7                  0.45%
M9                  1.25%
M8                  1.34%
V7                  1.71%
V8                  1.76%
=================== ===========

Most of the drop is M7 next to the midpoints, which the macro's own V6 vias, every 5.4 um along each strap, bypass in the
layout. The flow's drop analysis (``flow/pair_report_ir.tcl``, the same solver, resistances and feed points) was then run from
the pair's DEF twice: once with the delivered abstract, and once with the run-time copy that ``flow/segment_supply_pins.py``
writes, whose 42 M7 straps a net are cut into 1,624 pieces, one at each V6 via of the net, so that the solver draws the current
where the macro's grid delivers it.

.. code-block:: text

   delivered abstract          VDD 1.34e-02 V  1.92 %    VSS 9.33e-03 V  1.33 %    pair: FAIL (1 unlisted)
   straps cut at the V6 vias   VDD 1.70e-03 V  0.24 %    VSS 2.15e-03 V  0.31 %    pair: PASS (0 unlisted)

The gate (``scripts/stage_gate.py --stage pair --figures ir_drop_pct``) failed on the first and passed on the second, and the
copy's writer stopped with an error on a DEF without V6 vias. ``make pair-ir`` now analyses the copy, so its
``pair_ir_drop_pct`` row is gone from ``signoff/pending``; sign-off's ``ir`` check of the pair stays open there, as a fault of
the sign-off tool's macro model, with this own check standing in. With the macro's own 1.31% and 1.34% (run 013), which holds
every M7 strap at its supply, the levels add to 1.55% and 1.65% against the specification's 3%. The check spreads the macro's
current evenly over its straps; how the current is spread over the macro's area is left out.

Run 012: clock tree and repairs on the extraction's wire values
=================================================================

Run 010 left two routed misses. The core_clk skew read 62.1 ps at SS after routing and 61.1 ps after the ECO, against the
plan's 60 ps, and the routed layout missed setup by 24.8 ps at SS and hold by 11.8 ps at FF before the ECO mended them.

Diagnosis
---------

The worst routed setup path of run 010 runs from ``u_resid.bank[7].held[4]`` into ``u_resid.bank[1].held[816]`` (stage 7 of
the loop). Its wires are not the cause, since they add 14 ps to 610 ps of data path. The clock is: the launch register
sits on the latest branch of the tree and the capture register on an early one.

.. code-block:: text

   341.58  clock network delay (propagated)      launch, u_resid.bank[7]
   278.24  clock network delay (propagated)      capture, u_resid.bank[1]
    10.82  clock reconvergence pessimism
   -24.78  slack (VIOLATED)

The loop's placement was therefore left as it was. Timing the routed database of run 010 with each estimate in turn and
with its extraction, register by register, showed three faults in what the tree and the repairs saw:

* ``set_wire_rc -clock -layer M5`` in the tree stage changed nothing. The router's estimates price every clock net by its
  routing layers and their cuts, and a trial at twice the value gave the same arrival at all 31,017 registers.
* The double-width rule on the 212 trunk nets was never built: every segment of those nets in the routed DEF is ``TAPER``,
  at the default width. Estimates after the rule counted half the trunk resistance, so the trunk wires read 5.4 ps each
  against 7.9 ps extracted, and the tree's insertion read 15 ps early. With the rule taken off, the estimate reads 4.5 ps
  late on average, with the same spread of 5.6 ps from register to register.
* The platform's layer values are a fit to other designs. A fit to run 010's extraction, net by net from the routed length
  on each layer (``flow/fit_wire_rc.py``), gives M2 31 ohm/um against the platform's 46, M3 32 against 36 and M4 0.162 fF/um
  against 0.189. Cuts carry 48% of the signal nets' resistance. The repair before routing ran on placement estimates only,
  and nothing was repaired at global route, whose estimate read -40.6 ps.

Of the 62.1 ps routed skew, about 25 ps is the gap between the early and the late arrival at the earliest register, even
with the derates removed: the timer gives each clock net less capacitance for the early arrival than for the late one (46
against 67 fF on the net into the copied clock gates above that register). The tree's own spread
was 34.5 ps (CTS-0901), so the tree itself had to become tighter. Aiming the leaves at a 45 ps slew, in place of 60 ps, gave
22.2 ps of own skew for 42 more buffers, and 38 ps gave 20.8 ps for 215 more. Building the tree without looking at the data
paths (``-no_timing``) gave 39.2 ps.

Changes
-------

* The tree aims at a 45 ps slew at the registers. The ineffective clock wire setting and the trunk rule are gone.
* Repair after the tree, repair at global route and the ECO's estimates use the fitted layer values
  (``set_extracted_wire_rc`` in the settings). The cuts keep the platform's resistances, which are those of the extraction.
* The routing stage loads the three corners and repairs design, setup and hold (5 ps margin) on the global routes, then
  legalizes and routes the changed nets again before detailed routing.

Results
-------

The placement is that of run 010 (same figures). Tree figures are estimates, global-route figures are global-route
estimates, and the routed and ECO figures use the extraction with via resistance. Slacks are at SS for setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 012
   * - setup WNS after the tree
     - +0.2 ps (trunk rule counted)
     - -2.4 ps (port path ``smp_tone`` to ``smp_ready``)
   * - hold WNS after the tree, SS / FF
     - +12.4 / -0.5 ps
     - +19.1 / +10.0 ps
   * - setup WNS at global route, before / after repair
     - -40.6 ps, no repair
     - -46.9 / +1.8 ps
   * - hold WNS at global route, SS / FF
     - +11.0 ps (SS only)
     - +18.6 / +5.1 ps
   * - routed setup WNS
     - -24.8 ps
     - +11.4 ps
   * - routed hold WNS, SS / FF
     - +6.7 / -11.8 ps
     - +16.8 / -1.1 ps
   * - setup WNS after the ECO
     - +3.0 ps
     - +10.6 ps
   * - hold WNS after the ECO, SS / FF
     - +7.6 / +5.1 ps
     - +16.8 / +5.1 ps
   * - core_clk skew routed, SS / TT / FF
     - 62.1 / 51.6 / 52.4 ps
     - 47.9 / 39.4 / 37.1 ps
   * - core_clk skew after the ECO, SS / TT / FF
     - 61.1 / 50.6 / 50.8 ps
     - 47.9 / 39.4 / 37.1 ps
   * - core_clk insertion after the ECO, SS
     - 339.3 ps
     - 338.8 ps
   * - clock buffers
     - 1,548
     - 1,599
   * - hold buffers: tree, global route, ECO
     - 22,571, none, 907
     - 23,931, 5,049, 39
   * - ECO cells added
     - 910
     - 41 (2 port buffers)
   * - cells (no taps or SRAMs), SLVT share
     - 174,774, 21.1%
     - 180,906, 30.4%
   * - router violations after the ECO
     - 0
     - 0

.. code-block:: text

   [WARNING CTS-0912] The tree of core_clk has a skew of 22.2 ps, and routing may add 26.8 ps. That passes -max_skew.
   [INFO RSZ-0032] Inserted 4786 hold buffers.                  (global route)
   worst slack max 11.37                                          (routed)
   eco cells: 40 added, 9 resized, 0 removed
   worst slack max 10.62                                          (after the ECO)
   worst slack min 5.13

The stage gates pass at placement, routing and the ECO with ``signoff/pending`` updated (routed setup and both skew rows
are met and taken off, routed hold is now -1.1 ps on one scan shift end), and the floorplan check passes on the ECO
layout (loop region density 49.1%, SLVT 30.4% of 180,776).

Weaknesses and what was not run
-------------------------------

* The repair at global route pads every end under its 5 ps hold margin, so it added 4,786 hold buffers for 389 failing
  ends, and its sizing raised the SLVT share from 21.1% to 30.4% (limit 35%). Cells rose by 3.5%.
* The global-route estimate still reads pessimistic: its wires are 22% longer and have 24% fewer cuts than the detailed
  route, so it gave -46.9 ps where the routed layout met, and its clock report reads 64.6 ps of skew and 381.3 ps of
  insertion at SS where the extraction reads 47.9 and 338.8. It is no judge of the routed tree.
* The per-register gap between estimate and extraction (5 ps standard deviation) is not closed by layer values, so the
  margin at routed SS (12 ps) rests on the tighter tree, not on a better estimate.
* The fit was made on run 010's layout and is not refitted on this one.
* Not run on this layout: a whole sign-off run, the hand-off views and the pair, which were built from the macro of run 010.

With the output slew limit of run 011
-------------------------------------

The same flow with the slew limit at the output ports of run 011 (the layout that the flow now builds) gave a different
placement, and with it different figures. Routing now meets setup and hold before the ECO, and the ECO adds 16 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012 with the limit
   * - setup at SS: routed, after the ECO
     - +0.02, +10.4 ps
     - +11.8, +11.8 ps
   * - hold at FF: routed, after the ECO
     - -7.2, +5.1 ps
     - +2.8, +5.1 ps
   * - core_clk skew after the ECO, SS / TT / FF
     - 57.1 / 51.4 / 51.4 ps
     - 56.9 / 47.1 / 45.3 ps
   * - ECO: cells added
     - 1,217
     - 16
   * - cells after the ECO, SLVT share
     - 176,690, 27.0%
     - 181,842, 27.7%

The skew at SS is 56.9 ps here against 47.9 ps without the limit, so the tree change alone does not hold the 12 ps margin.
The spread follows the placement of the few far registers more than the estimate, and the margin at SS is 3.1 ps. The routed
hold row leaves the pending list. This combined layout has not had a sign-off run of any kind.

Run 021: release 1.1's layout on a clean clone
==============================================

The flow of commits 05ab64b to 2f9310b was run from a clean clone under ``make signoff`` with ``/usr/bin/time -v``, beside a
``.ci/run`` in a second clone. Synthesis gave the 130,416 cells of release 1.0 again, and the layout repeated run 020's
trial R figure for figure.

What ran
--------

* The layout flow to the ECO and its stage checks: placement meets (+12.84 ps setup, +0.38 ps hold with ideal clocks), so the
  two placement rows of ``signoff/pending`` went. Routing left -3.37 ps of hold at FF before the ECO, which the route stage
  gate failed in the first attempt of both runs; that miss is left to the ECO by design, and commit 3d5ba1e lists it.
* The floorplan check on the placed DEF: 75 spare groups of 25 cells with the planned mix, 1,875 spare cells, all fixed, every
  register within 24.3 um of a group, loop region density 45.9%, SLVT 26.2% of the placed cells. On the ECO's DEF with
  ``--spares-reference`` the check passed with no spare moved, and it failed as it should on a copy of that DEF with one spare
  moved by one site.
* The views and their comparison with flat timing: worst 5.2 ps at SS, 2.3 ps at TT and 1.8 ps at FF over 3,340 arcs a
  corner, none over 10 ps and 3%. The pair's layout on the new views and its flat timing of every endpoint passed
  (``pair_flat: PASS``); the strobe link meets hold at FF by 131.1 ps flat against 130.6 ps from the models.
* The pictures in ``doc/images`` (``make doc-picture doc-picture-routed``).

Figures after the ECO (the flow's reports)
------------------------------------------

======================================== ==========================================================
Figure                                   Value
======================================== ==========================================================
cells, no taps, fillers, SRAMs, spares   151,652 (153,527 with the spares)
hold buffers                             2,296: 1,467 after the tree, 782 on global routes, 47 in the ECO; by the pin
                                         delayed, 1,234 data inputs, 827 SRAM pins, 207 scan inputs, 28 other
setup at SS                              +16.30 ps
hold at SS / FF                          +24.70 / +5.12 ps (``core_clk``), +59.70 / +20.17 ps (``ring_clk``)
skew at SS / TT / FF                     59.8 / 47.8 / 48.3 ps, insertion 315.8 ps at SS
SLVT share                               34.7%
gate copies                              398 of 9 gates; 9 port-clock buffers on 5 registers
router violations                        0
======================================== ==========================================================

What did not finish
-------------------

The machine's disk filled while this run, the CI run and the 23 trial folders of run 020 (83 GB) stood side by side, and both
runs stopped: ``make signoff`` inside the side lane's equivalence step, after the macro's whole sign-off had started, and the
CI run in its last steps. Neither gave a verdict, so no sign-off figure of this layout exists: not its power, drop, DRC, LVS or
slack in sign-off. The trial folders were removed. A new ``.ci/run`` on a clean clone of 3d5ba1e was started after that.

Run 011: slew limit at the output ports
======================================

The pair's whole run (pair-002) read up to 519 ps of slew at the macro's ``scan_out`` pins against the top's 320 ps. The
macro's models carried that figure faithfully. The last buffer of ``scan_out[0]`` stood at x = 121.6 um and its pin at
x = 439.4 um, and the 318 um wire between them (6.9 kOhm, 37 fF) gave 479 ps at the 5 fF load at SS in flat timing of the
routed macro. Seven ``ring_out`` pins read 322 to 419 ps. Neither the flow nor the macro's own sign-off saw it, because the
macro's constraints set no transition limit on its outputs, so repair had no target at a port. The placement log of run 010
already said so::

   [INFO RSZ-9982] 196 output port(s) have no buffer and no limit of slew; the slowest is strobe_out at 324.024.

The fix is one line in the shared margins of every mode, ``set_max_transition 320 [all_outputs]``. The synthesized netlist
is unchanged (the same 130,416 cells, byte for byte), and placement's repair found 35 slew violations instead of 34 and buffered
them. Every later stage follows from that placement, so the whole layout differs from run 010. The tree and the repairs are
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - worst output slew at SS (flat, routed macro)
     - 479 ps (``scan_out[0]``)
     - 178 ps (``llr_data[82]``)
   * - setup slack at SS: placement, routed, after the ECO
     - +18.9, -24.8, +3.0 ps
     - +18.9, +0.02, +10.4 ps
   * - hold slack at FF: routed, after the ECO
     - -11.8, +5.1 ps
     - -7.2, +5.1 ps
   * - core_clk skew at SS: tree, routed, after the ECO
     - 55.9, 62.1, 61.1 ps
     - 55.6, 57.1, 57.1 ps
   * - core_clk skew at TT and FF after the ECO
     - 50.6, 50.8 ps
     - 51.4, 51.4 ps
   * - cells after the ECO, SLVT share
     - 174,774, 21.1%
     - 176,690, 27.0%
   * - ECO: cells added, port buffers, hold delay cells
     - not recorded
     - 1,217, 2, 0
   * - models against flat timing, worst at SS, TT, FF
     - 3.5, 1.6, 1.3 ps (functional arcs only)
     - 6.5, 4.4, 3.1 ps (3,340 arcs, transitions and scan arcs included)

Skew now meets the plan's 60 ps at every corner, but no change to the tree made it so. The spread follows the placement, and
the tree is still balanced on estimates without via resistance, so the margin of 2.9 ps at SS is not designed in. The routed
setup slack also follows the placement. Hold at FF after routing is still repaired in the ECO, and that row stays in the pending
list. The models' worst difference grew because transitions are now compared too; every arc stays within 10 ps and 3%.

Not run on this layout in this record: sign-off (a whole run of it follows), the pair flow, the scan shift simulation and the
equivalence proofs, which CI runs on every layout.

Run 010: extraction with via resistance and a second ECO round
================================================================

The whole sign-off run 009 on the layout of run 006 failed on hold at FF (-1.8 ps in functional mode, -6.6 ps in shift mode),
on one slew 0.5 ps over its 320 ps limit at the output of a hold buffer, and on two inputs (``r_valid``, ``smp_valid``) that
reach logic with no buffer. The flow's own report of the same database had read +4.3 ps of hold at FF. Timing one failing path
(``u_resid.bank[6].held[593]`` into ``bank[7]``) on the ECO database with each extraction in turn gave +6.09 ps with the
router's SPEF and -1.90 ps with the sign-off SPEF, so the gap lies in the parasitics: the router's extractor gives the cuts no
resistance, and the router's SPEF also carried about 5% more capacitance on the net compared.

Changes:

* Every routed layout (``5_route``, ``6_1_eco``, ``6_eco``) is extracted in OpenROAD from its DEF, with the platform's via
  resistances set on the cut layers, and the routed report, both ECO rounds and the ECO report read that SPEF.
* The ECO runs in two rounds. The functional round, with the flow's constraints and ``scan_en`` free, buffers any input that
  reaches logic straight from its pin, repairs hold on failing ends, then setup, then slew, capacitance and fanout
  (``repair_design``), then hold again. The shift round reads the scan shift constraints, whose mean clock arrival and so port
  budgets differ, and repairs hold alone.
* The clock report takes the pending list, since the new extraction reads the tree's skew at SS just over the plan's 60 ps.

The flow repeats at a fixed thread count: the ECO on the routed database of run 006 and a build from a clean checkout gave the
same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (router's extraction)
     - Run 010 (extraction with via resistance)
   * - routed setup WNS at SS
     - -33.5 ps
     - -24.8 ps
   * - routed hold WNS at FF
     - -9.0 ps
     - -11.8 ps
   * - setup WNS at SS after the ECO
     - +5.9 ps
     - +3.0 ps
   * - hold WNS at SS / FF after the ECO
     - +8.5 / +4.3 ps
     - +7.6 / +5.1 ps
   * - ECO cells added (functional, shift)
     - 335
     - 888, 22 (3 of them port buffers)
   * - cells (no taps or SRAMs), SLVT share
     - 174,199, 21.4%
     - 174,774, 21.1%
   * - router violations after the ECO
     - 0
     - 0
   * - core_clk insertion and skew at SS
     - 333.0 and 55.9 ps
     - 339.3 and 61.1 ps
   * - core_clk insertion and skew at TT / FF
     - 262 and 47.8 / 227 and 47.4 ps
     - 266.4 and 50.6 / 233.1 and 50.8 ps

.. code-block:: text

   port buffers: 3
   [INFO RSZ-0032] Inserted 885 hold buffers.
   [INFO RSZ-0051] Resized 769 instances: 224 up, 0 up match, 129 down, 416 VT
   [INFO RSZ-0034] Found 1 slew violations.
   eco cells: 888 added, 791 resized, 0 removed
   eco cells: 22 added, 2 resized, 0 removed          (shift round)
   worst slack max 3.04
   worst slack min 5.11

The skew at SS now reads 61.1 ps after the ECO and 62.1 ps after routing, against the plan's 60 ps, because the via resistance
lengthens the longest branches of a tree that was built on estimates. Both are listed in ``signoff/pending``. Extraction takes
about 2.5 minutes a layout and 0.7 GB.

The sign-off command's timing checks on this layout, from a clean checkout's build
(``signoff run signoff/mdet.toml --only slack,electrical,clocks``), agree with the flow within 0.2 ps and pass every item that
run 009 failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3546 s
   PASS  slack        36 of 36 items passed, 3550 s

============ ============== ============== ============== ==============
Mode         Setup at SS    Hold at SS     Hold at TT     Hold at FF
============ ============== ============== ============== ==============
functional   +3.2 ps        +7.6 ps        +9.0 ps        +5.1 ps
shift        +404.5 ps      +7.6 ps        +9.0 ps        +5.1 ps
============ ============== ============== ============== ==============

The worst slew is now 313.8 ps against 320 ps. Not run on this layout: a whole sign-off run. The pair (run pair-001) and its
whole run (pair-002) were built from the macro of run 006.

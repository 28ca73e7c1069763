Run 014: release sign-off on a clean checkout
=============================================

``make signoff`` on a clean clone of commit 461c3a0, with an empty ``build/``, under ``/usr/bin/time -v``. The flow rebuilt the
layout of run 012 (the clock tree and the repairs on the extraction's wire values) from the RTL, then ran the macro's whole
sign-off (``signoff run signoff/mdet.toml -j 8 --record``) beside the pair's run of every check but ``levels`` (``-j 4 --record``)
and the project's own scripts, and last the pair's ``levels`` check. ``runs/signoff.csv`` holds its figures.

Duration and memory
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and the layout flow (placement 68 s, clock tree 61 s, routing 54 s, ECO and three extractions 4 min)
     - 8 min
   * - macro lane: the whole sign-off of ``mdet``
     - 7,034 s (1 h 57 min)
   * - side lane: the pair's checks but ``levels``
     - 3,100 s
   * - side lane: clock report, four-state, scan shift, shift holds and their broken case, equivalence of the placed and the final netlist
     - 104 s
   * - last lane: the pair's ``levels``
     - 2 s
   * - whole ``make signoff``
     - 2 h 10 min 52 s, peak resident memory 27.2 GB

Verdicts
--------

``mdet``: SIGNOFF PASS, 27 passed, not applicable: lock, frozen, antenna, rebuilt, levels, faults, record. Excerpt::

    PASS  drc          3 of 3 items passed, 1583 s
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 669 s
    PASS  ir           2 of 2 items passed, 3755 s
    PASS  slack        36 of 36 items passed, 4200 s
    PASS  clocks       13 of 13 items passed, 6894 s
    PASS  routing      6 of 6 items passed, 7010 s
    SIGNOFF PASS mdet: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``mdet_pair``: SIGNOFF PARTIAL, 25 passed and ``ir`` open (the listed ``tool:`` row), ``levels`` passed in the last lane. Excerpt::

    OPEN  ir           0 of 2 items passed, 812 s
            fail drop/VDD: 1.8906 % (at most 1), 13.2 mV at u_east (683.406, 127.443) [open: tool: ...]
            fail drop/VSS: 1.3079 % (at most 1), 9.15 mV at u_east (682.318, 127.443) [open: tool: ...]
    PASS  slack        36 of 36 items passed, 52 s
    PASS  drc          3 of 3 items passed, 3097 s
    SIGNOFF PARTIAL mdet_pair (not signed off): 25 passed; open: ir; ...; not run: levels
    PASS  levels       1 of 1 items passed, 1 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdet``
     - ``mdet_pair``
   * - setup slack, functional mode, SS / TT / FF (ps)
     - +12.3 / +103.6 / +150.3
     - +9.6 / +102.9 / +150.4
   * - hold slack, functional mode, SS / TT / FF (ps)
     - +22.3 / +14.2 / +5.1
     - +75.8 / +52.2 / +33.6
   * - setup slack, shift mode, SS (ps)
     - +504.1
     - +504.7
   * - static drop, VDD / VSS
     - 1.30% / 1.70% (at most 2%)
     - 1.89% / 1.31% (at most 1%, open as a ``tool:`` row)
   * - power on the workload, TT
     - 316.4 mW (140.2 mW of it the SRAMs)
     - 625.9 mW
   * - cells placed / cell area
     - 181,842 / 26,821 um2
     - 1,250 / 93.1 um2
   * - die area
     - 104,351 um2
     - 215,435 um2
   * - wire length, vias
     - 1,502,590 um, 1,792,799
     - 5,842 um, 10,041
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - mean clock arrival at the port registers, core_clk, SS / TT / FF (ps)
     - 295.9 / 230.0 / 195.6
     -
   * - mutants caught, all / control
     - 96.7% / 95.0%
     - 90.0% / 75.0%

The flow's own reports of the same build: after the ECO +11.84 ps setup at SS and +5.13 ps hold at FF, 0 router violations;
clock insertion and skew 328.6 ps and 56.9 ps at SS, 257.4 and 47.1 ps at TT, 222.3 and 45.3 ps at FF; ``make views-check``
worst 7.1, 4.9 and 3.4 ps at SS, TT and FF over 3,340 arcs a corner, 0 over 10 ps and 3%; ``make pair-ir`` 0.24% on VDD and
0.31% on VSS; the pair's flat timing of every endpoint (``make pair-flat``) worst +10.2 ps setup at SS (an input of
``u_east``) and +5.1 ps hold at FF, the strobe link +161.9 ps hold at FF flat against 161.3 ps from the models.

What it decided
---------------

The layout of run 012 is signed off at the macro level on a clean checkout, and ``make signoff`` fits well inside one session.
The pair stays open on the static drop only, whose cause is the sign-off's solver (``signoff/pending``). A ``signoff run
--release`` of each level was started after this run; its verdict is in the release notes (Chamois-MDET release 1.0).

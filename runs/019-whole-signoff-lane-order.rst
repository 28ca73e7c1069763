Run 019: whole sign-off with the pair's drop after the macro's lane
===================================================================

``make signoff`` had not yet run as a whole since it runs the pair's ``power`` and ``ir`` checks in the last lane, after the
macro's run, with ``levels`` (Chamois-MDET pair, section Power grid). It was run on a clean clone of commit 7b21b70 under
``/usr/bin/time -v`` with an empty ``HOME``, right after ``.ci/run`` in the same clone. That CI run passed in 30 min 4 s (peak
resident memory 5.2 GB) and built the layout from the RTL; ``make signoff`` found every layout stage's inputs unchanged and
redid none of them. ``runs/signoff.csv`` as the ``--record`` run wrote it is byte for byte the one of run 014.

Duration and memory
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - macro lane: the whole sign-off of ``mdet`` (``-j 8 --record``)
     - 6,793 s (1 h 53 min)
   * - side lane: the pair's checks but ``levels``, ``power`` and ``ir`` (``-j 4 --record``)
     - 3,203 s
   * - side lane: clock report, four-state, scan shift, shift holds and their broken case, equivalence of the placed and the
       final netlist
     - 91 s
   * - last lane: the pair's ``levels``, ``power`` and ``ir``
     - 202 s
   * - whole ``make signoff``
     - 1 h 57 min 9 s, peak resident memory 26.5 GB

Verdicts
--------

``mdet``: SIGNOFF PASS, 27 passed, not applicable: lock, frozen, antenna, rebuilt, levels, faults, record. Excerpt::

    PASS  mutants      2 of 2 items passed, 772 s
            note: survivor 98 (control): rtl/mdet_rbuf.sv:120: '!core_reset' stuck at 1, in the logic of u_rbuf.capture_high
    PASS  drc          3 of 3 items passed, 1742 s
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 3077 s
    PASS  ir           2 of 2 items passed, 6224 s
    PASS  routing      6 of 6 items passed, 6767 s
    SIGNOFF PASS mdet: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``mdet_pair``: 24 checks passed in the side lane; in the last lane ``power`` and ``levels`` passed and ``ir`` stayed open on
its ``tool:`` row, so the pair is SIGNOFF PARTIAL. Excerpt of the last lane::

    PASS  power        4 of 4 items passed, 50 s
            note: each mdet counts with the 316.4 mW of its own run
    OPEN  ir           0 of 2 items passed, 200 s
            fail drop/VDD: 1.9114 % (at most 1), 13.4 mV at u_east (683.406, 127.443) [open: tool: ...]
            fail drop/VSS: 1.3223 % (at most 1), 9.26 mV at u_east (682.318, 127.443) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL mdet_pair (not signed off): 2 passed; open: ir; ...

The target exits 0: each lane's steps end without a failed check, and the open row is the listed one.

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
   * - static drop, VDD / VSS
     - 1.30% / 1.70% (at most 2%)
     - 1.91% / 1.32% (at most 1%, open as a ``tool:`` row)
   * - power on the workload, TT
     - 316.4 mW (140.2 mW of it the SRAMs)
     - 632.9 mW (316.4 mW a macro, from the macro's run)
   * - mutants, all / control
     - 30 of 30 (100%) / 19 of 20 (95.0%)
     - 28 of 30 (93.3%, one more proved equivalent) / 18 of 20 (90.0%)
   * - lines / branches covered
     - 100% / 100%
     - 100% / 99.563%
   * - sign-off's ``rtl_simulation_s``
     - 2.0 s
     - 7.5 s
   * - DRC windows drawn, violations
     - 212 of 1,058, 0
     - 442 of 2,208, 0
   * - router violations
     - 0
     - 0

The boundary models agree with the routed macro's flat timing within 7.1 ps at SS, 4.9 ps at TT and 3.4 ps at FF over 3,340
arcs a corner (``make views-check`` in the same run). The layout, its figures and the views are those of run 014; the bench,
coverage and mutant figures are those of run 018.

Run 024: release 1.1 rebuilt on a new machine, and the pair's drop tried again
===============================================================================

The machine was replaced after run 023, with nothing kept under ``/var/cache``. Release 1.1 was rebuilt from commit 9a2263a
(release 1.1's layout of commit 437e299; the commits between change comments, the sign-off configuration's crossing entry and
reasons, the power that the pair's own drop check assumes, and documents) in two
clean clones under ``/var/cache``, on the same sign-off version (1.6d), 15 cores and 47 GB:

* ``.ci/run`` with an empty HOME: "ci: every check passed" in 32 min 52 s, while ``make signoff`` ran beside it for its first
  25 minutes;
* ``make signoff`` with ``--record``: 2 h 22 min in all.

Verdicts
--------

The layout flow repeated run 022 figure for figure: 153,527 cells after the ECO with the 1,875 spare cells (151,652 without),
SLVT 34.7%, +16.30 ps setup and +5.12 ps hold at FF in the flow's ECO report, and every row of the floorplan check met.

``mdet``: SIGNOFF PASS, 27 passed, not applicable: lock (the clone has no locked copy beside it), frozen, antenna, rebuilt,
levels, faults, record. ``--record`` wrote the same 15 figures as run 022, so ``runs/signoff.csv`` is unchanged (304.03 mW,
+16.40 ps setup, +5.07 ps hold). Excerpt::

    PASS  equiv        6 of 6 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  power        4 of 4 items passed, 3434 s
    PASS  slack        36 of 36 items passed, 3915 s
    PASS  ir           2 of 2 items passed, 6758 s
    PASS  routing      6 of 6 items passed, 7014 s
    SIGNOFF PASS mdet: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``mdet_pair``, every check but ``levels``, ``power`` and ``ir``: 24 passed, ``crossings`` among them with the entry of commit
8af24fc (``PASS crossings 9 of 9 items passed``), not applicable: lock, frozen, antenna, rebuilt, goals, faults, record.

The project's scripts in the side lane passed: the clock report, four-state reset, scan shift through the 16 chains on the ECO
database, the shift-mode hold proof and its broken case, and both equivalence steps.

The pair's drop, tried again
----------------------------

The pair's ``levels``, ``power`` and ``ir`` ran after the macro's run, as the last lane of ``make signoff``::

    PASS  power        4 of 4 items passed, 48 s
    OPEN  ir           0 of 2 items passed, 185 s
            fail drop/VDD: 1.837 % (at most 1), 12.9 mV at u_east (683.406, 127.443) [open: tool: ...]
            fail drop/VSS: 1.2709 % (at most 1), 8.9 mV at u_east (682.318, 127.443) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=608.2

These are run 022's figures. The worst node lies at the same place on a macro strap, so the ``tool:`` row stays open with its
cause (Chamois-MDET pair, section Power grid). ``make pair-ir`` was not rerun.

The minimum period probe
------------------------

``make views-min-period`` (commit 1589962) ran on the CI clone's build, whose layout has the figures above. It gave the table
in the hand-off views' document (section Comparison with flat timing): at TT and FF the model's core_clk minimum period arc
equals the timer's minimum period of the registers (503.7 and 463.9 ps) at every period from 650 to 1,000 ps; at SS the arc
follows the constrained period between 677.7 and 738.2 ps and stays at 738.2 ps above it. Its source is still not found.

Duration
--------

======================================================================= ===================
Step                                                                    Time
======================================================================= ===================
layout flow, views, pair layout and GDS (``make ci-flow gds``)          about 25 min
``mdet`` whole sign-off (``-j 8 --record``), beside the side lane        7,038 s (1 h 57 min)
side lane: the pair's checks but ``levels``, ``power``, ``ir``          3,505 s
side lane: the project's scripts                                        158 s
the pair's ``levels``, ``power`` and ``ir``                             187 s
``.ci/run`` from a clean clone, empty HOME                              32 min 52 s
======================================================================= ===================

The hand-off
------------

``make handoff`` on the same build (3 s, the views being built by the flow) wrote a manifest at commit 9a2263a whose checksums
equal those of release 1.1's notes for the LEF, the three Liberty models, the pin order, the clock arrival file, the netlist
and both SDC files. The GDS and the SPEF hold the date they were written and differ, as the notes say.

``.ci/run`` on a clean clone of commit a9c7420 (this record's first commit and the probe included), run alone with an empty
HOME, passed in 27 min 8 s ("ci: every check passed").

Not run here: ``signoff run --release`` at either level (run 023 holds them for this layout).

Run pair-006: the pair's power and drop at the macro's own run
==============================================================

Until now the pair's configuration named 312.9 mW for each macro instance (``macro_mw.mdet``, the figure of run 009), because
sign-off had given both instances 0 mW without it (run pair-003), when no whole run of the macro on its present GDS existed.
The release layout's macro draws 316.4 mW (runs 014 and 015), so the pair's drop was judged about 1% low.

The entry is removed, and ``make signoff`` now runs the pair's ``power`` and ``ir`` checks after the macro's lane, together
with ``levels``, so that they read the macro's run of the same GDS. The run here is that step, made after run 015 (the macro's
release run, SIGNOFF PASS, in ``build/signoff/mdet``) on the same build::

    signoff run signoff/mdet_pair.toml --only levels,power,ir -j 4 --out build/signoff/mdet_pair_levels

The pair's layout was rebuilt first with the bench entries of run 017 in its design file and the flow's drop analysis set to
316.4 mW a macro. Its DEF is byte-identical to the one before; its GDS differs only by the date it holds.

Result
------

Sign-off now takes each instance's power from the macro's run (6 min, 1.4 GB)::

    PASS  power        4 of 4 items passed, 88 s
            pass total: 632.9 mW on the run test=workload, mode func, corner TT
            note: each mdet counts with the 316.4 mW of its own run
    OPEN  ir           0 of 2 items passed, 354 s
            fail drop/VDD: 1.9114 % (at most 1), 13.4 mV at u_east (683.406, 127.443) [open: tool: ...]
            fail drop/VSS: 1.3223 % (at most 1), 9.26 mV at u_east (682.318, 127.443) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
            pass mdet: build/signoff/mdet/report.json says PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 312.9 mW a macro (run 014)
     - 316.4 mW a macro (this run)
   * - the pair's power on the workload, TT
     - 625.9 mW
     - 632.9 mW
   * - sign-off's drop, VDD / VSS
     - 1.89% / 1.31%
     - 1.91% (13.4 mV) / 1.32% (9.26 mV)
   * - ``make pair-ir``, VDD / VSS
     - 0.24% / 0.31%
     - 0.25% (1.72 mV) / 0.31% (2.16 mV)
   * - the macro's drop, VDD / VSS (runs 014 and 015)
     - 1.30% / 1.70%
     - 1.30% / 1.70%
   * - levels added with sign-off's pair figure, VDD / VSS
     - 3.19% / 3.01%
     - 3.21% / 3.02%
   * - levels added with the own check, VDD / VSS
     - 1.54% / 2.01%
     - 1.55% / 2.01%

The specification allows 3% a rail over both levels. With the own check the sum is 1.55% and 2.01%. With sign-off's pair
figure it is above 3% on both rails, and the pair stays open on the ``tool:`` row in ``signoff/pending``, tried again here.

Note that the flow's drop analysis takes the macro's power from ``flow/pair_settings.tcl``, which must follow the macro's run.
Sign-off's figure follows it by itself. The other pair checks were not rerun on this build; their last whole run is run 014.

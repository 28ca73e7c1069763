Run pair-007: the pair's drop tried again
=========================================

The pair's ``ir`` check is open on a ``tool:`` row (run pair-006). It was run again on the same build and sign-off version
(1.6d), after run 018, with the macro's release run (run 015) in ``build/signoff/mdet``::

    signoff run signoff/mdet_pair.toml --only levels,power,ir -j 4 -v --out build/signoff/pair_ir_018

It took 237 s and gave the figures of run pair-006::

    PASS  power        4 of 4 items passed, 60 s
            pass total: 632.9 mW on the run test=workload, mode func, corner TT
    OPEN  ir           0 of 2 items passed, 234 s
            fail drop/VDD: 1.9114 % (at most 1), 13.4 mV at u_east (683.406, 127.443) [open: tool: ...]
            fail drop/VSS: 1.3223 % (at most 1), 9.26 mV at u_east (682.318, 127.443) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
            pass mdet: build/signoff/mdet/report.json says PASS

The row stays open with its cause (Chamois-MDET pair, section Power grid). The layout and ``make pair-ir`` were not rerun.

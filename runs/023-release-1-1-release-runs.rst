Run 023: release 1.1's release runs
===================================

``signoff run --release`` ran at both levels on the build of run 022, in a clone beside the locked copy, with ``build/``
linked to run 022's build folder. The macro's run started at commit 229f22b, and the clone moved to b72a19d while it ran, which
changes only the pair's power row in ``runs/signoff.csv``. The pair's run and ``make handoff`` ran at b72a19d. The commits after 437e299 change the pair's crossing entry, the sign-off record
and documents, so the layout is run 022's. Each run had a folder of its own, so that run 022's macro run, which the pair's
``levels`` and ``power`` read, stayed in place. ``make handoff`` in the same clone wrote the views with the checksums that the
release notes list.

Macro
-----

``signoff run signoff/mdet.toml --release -j 11``: SIGNOFF PASS, 29 passed, ``lock`` and ``record`` among them (``record``
finds every main figure within 2% of run 022's in ``runs/signoff.csv``), not applicable: frozen, antenna, rebuilt, levels,
faults. Excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  power        4 of 4 items passed, 3371 s
    PASS  drc          3 of 3 items passed, 4060 s
    PASS  lvs          7 of 7 items passed, 4113 s
    PASS  ir           2 of 2 items passed, 6464 s
    PASS  routing      6 of 6 items passed, 7355 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are run 022's (304.03 mW, +16.4 ps setup at SS, +5.07 ps hold at FF). Wall time 2 h 3 min 5 s, peak resident
memory 26.3 GB (``/usr/bin/time -v``), with the pair's run beside it for the first 76 min.

Pair
----

``signoff run signoff/mdet_pair.toml --release -j 3``: SIGNOFF FAIL, 28 passed, failed: ir, not applicable: frozen, antenna,
rebuilt, goals, faults. ``lock``, ``crossings`` (with the entry for chain 15), ``levels`` and ``record`` pass. Excerpt::

    FAIL  ir           0 of 2 items passed, 944 s
    PASS  mutants      2 of 2 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 4550 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL mdet_pair (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults

The release bars let no open item pass, so the drop stays a failure at 1.84% on VDD and 1.27% on VSS, on its ``tool:`` row.
Wall time 1 h 15 min 53 s, peak resident memory 13.1 GB, beside the macro's run.

The pair's own drop check
-------------------------

``flow/pair_settings.tcl`` took release 1.0's 316.4 mW a macro. With the 304.0 mW of run 022 (the setting of commit b05bb16),
``make pair-ir`` in the same clone re-ran the pair's stages in 97 s and read 0.26% (1.81 mV) on VDD and 0.31% (2.20 mV) on VSS against the
pair's 1.0%, 0.26% and 0.32% before. With the macro's 0.83% and 1.45% the levels add to 1.09% and 1.76% against 3%.

CI
--

``.ci/run`` on a clean clone of commit b05bb16, which carries that setting and the crossing entry, with an empty ``HOME``,
passed ("ci: every check passed") in 29 min 15 s with a peak resident memory of 5.0 GB, beside the macro's release run.

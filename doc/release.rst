Chamois-MDET release 1.1 (in progress)
======================================

Release 1.1 lays the base again at release 1.0's frequency, outline, pins and function, with fewer cells, hold repaired at its
causes and spare cells for metal-only changes (Chamois-MDET plan, section Layout repairs). Release 1.0 stays buildable from
commit 461c3a0.

Done: the flow (commits 05ab64b to 3d5ba1e) and its layout on a clean clone (run 021), with the flow's figures 151,652 cells,
2,296 hold buffers, +16.3 ps setup and +24.7 / +5.1 ps hold at SS / FF, 59.8 ps of skew at SS, SLVT 34.7% and 75 spare
groups; the views within 5.2 ps of flat timing; the pair re-laid on them with flat timing met; the analysis and trials of
run 020.

Open:

- No sign-off run on release 1.1's layout: ``make signoff --record`` (run 021) stopped when the disk filled, so power, drop,
  DRC, LVS and sign-off slack of this layout are not measured; sign-off's power check read 303.6 mW on run 020's trial O.
- The release runs (``signoff run --release`` at both levels), ``make handoff``'s checksums and ``runs/signoff.csv`` of
  release 1.1.
- The cell target (at most 150,000) is missed by 1,652 cells after three attempts (``signoff/pending``, row
  ``release_cells``); skew at SS (59.8 ps of 60) and the SLVT share (34.7% of 35%) lie just under their limits.
- The views and pair documents still give release 1.0's figures.

Chamois-MDET release 1.0
========================

Release 1.0 of the ``mdet`` macro is built from commit 461c3a0. Its record is run 014 (``make signoff`` on a clean checkout of
that commit, Chamois-MDET runs, run 014); the figures are in ``runs/signoff.csv``.

Views delivered
---------------

``make handoff`` writes them to ``build/mdet/handoff/`` with ``manifest.toml``, which names the commit and each file's SHA-256.
Checksums of the release build (run 014; the manifest marks ``runs/signoff.csv`` as changed, which is that run's own record):

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - SHA-256
   * - ``mdet.gds``
     - merged GDS of the final layout
     - ``fc701eaba06f9f7ab38ec91b758831a57fd4e00aee14a864b7b54cf3515e1e33``
   * - ``mdet.lef``
     - LEF abstract, notch free, M8 and up open
     - ``a30ff2b9165f457c3167ba126de1e37a274d15d73865a305e82eb67ad830e3f6``
   * - ``mdet_ss.lib``
     - Liberty model, SS
     - ``86fb887314438ecb2ccf5b71328105fdd93ceb8edac09665f5e893c6f9e34f19``
   * - ``mdet_tt.lib``
     - Liberty model, TT
     - ``9acebcce69ff748992b367b8dc1402a21aba8eb171761aa85be90d0db4afc3f1``
   * - ``mdet_ff.lib``
     - Liberty model, FF
     - ``2e3d2c74bd6bd7709beaab43fd6576be32cdd048395d91e58f5510de473a67db``
   * - ``mdet_pin_order.txt``
     - pin order
     - ``2a12afd7a052ff665750365b4be4805ab04c1d1a7d91e386dfc34cfef45ce8a4``
   * - ``mdet_clock.toml``
     - clock arrival at the registers by corner
     - ``9f232c8473d8d6c5253651d46e67bbaea9ebab22cc73b2dc423755aa11a9daf9``
   * - ``mdet.v``
     - final netlist
     - ``46b1a5d7ca72540c31d0dd845d2947d49315b8bc4a15d69f7ab64fd88c97f332``
   * - ``mdet.spef``
     - parasitics of the final layout
     - ``27f6a2ba4acb27b12fcfd7df545f30a01404163cb441e42345f001fbebd3789b``
   * - ``mdet_func.sdc``
     - constraints, functional mode
     - ``55700c31d3a9380711b117073d8f933692ff1d811b839ae9044d02fc5998880e``
   * - ``mdet_shift.sdc``
     - constraints, shift mode
     - ``78548a6cee4fb72866b24341b646d7831f7ce26458170bf236f8e633a2d74d8c``

The models' boundary arcs agree with the routed macro's flat timing within 7.1 ps at SS, 4.9 ps at TT and 3.4 ps at FF over
3,340 arcs a corner, scan arcs included (``make views-check``, run 014). Integration is described in Chamois-MDET integration
notes.

Closed
------

- ``mdet``: SIGNOFF PASS in the whole run of run 014, 27 checks passed: +12.3 ps setup at SS and +5.1 ps hold at FF, 0 DRC and
  router violations, LVS traced, static drop 1.30% VDD and 1.70% VSS against 2%, skew 56.9 ps at SS against 60 ps.
- ``mdet`` release bars: ``signoff run signoff/mdet.toml --release`` gave SIGNOFF PASS with 29 checks, ``lock`` and ``record``
  among them, in 3 h 37 min on the release layout rebuilt from the sources (run 015), with the figures of run 014.
- ``mdet_pair``: 25 checks passed in run 014 and ``levels`` passed against the macro's run; the pair's ports meet setup by
  +9.6 ps at SS and hold by +33.6 ps at FF; flat timing of every endpoint of the pair meets in both modes at SS and FF.
- The pair's power reads the macro's own run: sign-off gives each instance the 316.4 mW of run 015, and the pair draws 632.9 mW
  (run pair-006). ``make signoff`` runs the pair's ``power`` and ``ir`` checks after the macro's run for this.
- ``make signoff`` as a whole with that order (run 019, on a clean clone of commit 7b21b70, 1 h 57 min after the CI run that
  built the layout): ``mdet`` SIGNOFF PASS with 27 checks and the figures of run 014, the pair's 24 other checks, ``power`` at
  632.9 mW and ``levels`` pass, and the pair's ``ir`` stays open on its row at 1.91% and 1.32%.
- The project's scripts passed in run 014: four-state reset, scan shift on the final database, the shift mode's hold proof and
  its broken case, equivalence of the placed and of the final netlist.
- DRC on four further seeds at each level (run 016): every run passes with 0 violations. At the macro, with the draw of run
  015, the five runs checked 499 different windows of the die's 1,058 that could be placed on its grid, and 5 that could not.
  At the pair the four runs checked 1,083 different windows of the die's 2,208, and 127 that could not be placed.
- Mutants (run 017): every survivor of run 014's draws was read. The macro's draw is caught to 100% and 95.0%, the pair's to
  93.3% and 85.0%, with an issue-slot check, the keys case and the pair's runs ``restart`` and ``tag_gap``. The phase of the
  16-cycle issue grid after the core reset is stated in the interface specification, section Operation.
- The configuration copy's window (run 018): the interface specification states when a configuration write reaches a packet
  whose first R word comes just after it (section Register ring), and run ``copy_window`` of both benches tests it at core_clk
  edges 2, 3 and 5. It catches the pair's survivor 106, so the pair's control draw is caught to 90.0%. Bench, coverage,
  mutants and the gate-level runs pass at both levels with it.

Open
----

- ``mdet_pair`` static drop, 1.91% VDD and 1.32% VSS against 1.0% (run pair-006, a ``tool:`` row in ``signoff/pending``, tried
  again there and in run pair-007 with the same figures): sign-off's solver draws each supply pin shape's current at the shape's centre, so each macro strap carries its
  whole current to one point. The own check (``make pair-ir``, the straps cut at the macro's V6 vias) reads 0.25% and 0.31%,
  and the levels add to 1.55% and 2.01% against the specification's 3%. The pair is therefore SIGNOFF PARTIAL and not signed
  off, and its ``signoff run --release`` gave SIGNOFF FAIL (27 passed, failed: ir, 54 min, on the build of run 014).
- Mutants: four survivors are answered by a reason why no port can see them, which the mutant made by hand agrees with but which
  is not proved. The pair's fill-tag bit 15 is caught only by run ``fill_tags``, started by hand, because it takes longer than
  sign-off gives a run.
- The project's stage checks at placement with ideal clocks read -2.0 ps setup and -3.8 ps hold (``signoff/pending``); the
  repairs after the clock tree meet both.
- Paths through the SRAMs rest on typical-only timing views, so those figures are estimates. SRAM power is the SRAMs' Liberty
  power (64.2 mW in all) with the specification's estimates (76 mW) added, so power and drop are estimates too.
- The GDS and the SPEF of the rebuilt layout in run 015 differ from the checksums above. Each holds the date it was written (the
  GDS in its library and structure records, the SPEF in its ``*DATE`` line), and the other views match the checksums byte for
  byte, but the two files were not compared with run 014's beyond that, since those are not on the machine any more.

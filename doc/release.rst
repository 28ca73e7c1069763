Chamois-MDET release 1.1
========================

Release 1.1 lays the base again at release 1.0's frequency, outline, pins and function, with fewer cells, hold repaired at its
causes and spare cells for metal-only changes (Chamois-MDET plan, section Layout repairs). It is built from commit b72a19d.
Its layout is that of run 022, built on a clean clone of commit 437e299. The commits between the two change the pair's crossing
entry for the scan chain that hosts the ring_clk flops, the sign-off record and documents, and none of them is an input of the
layout flow. Commit b05bb16 then gives the pair's drop analysis release 1.1's macro power, which changes only the pair's own
drop check. Release 1.0 stays buildable from commit 461c3a0.

Targets
-------

============================================== ============================= ==========================================
Figure                                         Release 1.0 (run 014)         Release 1.1 (run 022)
============================================== ============================= ==========================================
cells after the ECO, no taps, fillers, SRAMs,  181,842                       151,652 (target at most 150,000, missed)
spares
power at TT on the workload (sign-off)         316.4 mW, 140.2 mW SRAMs      304.0 mW, 140.2 mW SRAMs (target 305)
hold buffers in the final database             28,303                        2,296: 1,234 D, 827 SRAM pins, 207 SI, 28
                                                                             other
SLVT share                                     27.7%                         34.7% (limit 35%)
setup at SS (sign-off)                         +12.3 ps                      +16.4 ps
hold at SS / TT / FF (sign-off, both modes)    +22.3 / +14.2 / +5.1 ps       +24.7 / +14.9 / +5.1 ps
skew at SS / TT / FF, rising edge (flow)       56.9 / 47.1 / 45.3 ps         59.8 / 47.8 / 48.3 ps
insertion at SS (flow)                         328.6 ps                      315.8 ps
static drop VDD / VSS (sign-off)               1.30% / 1.70%                 0.83% / 1.45%
models against flat timing, SS / TT / FF       7.1 / 4.9 / 3.4 ps            5.2 / 2.3 / 1.8 ps
spare cells                                    none                          1,875 in 75 groups
============================================== ============================= ==========================================

The hold buffers are counted by the pin that they delay (``make cell-report``). Of the 1,234 on data inputs, 677 delay the
residual banks' held registers and 453 the input registers behind ``r_data`` and ``smp_data``.

Views delivered
---------------

``make handoff`` on the build of run 022 at commit b72a19d wrote the manifest with ``uncommitted_changes = false``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``mdet.gds``
     - ``a4c19e7f541bb8ffd2b1f9a8f706b47550566e16cff76b70f5b31b5864d2095a``
   * - ``mdet.lef``
     - ``a30ff2b9165f457c3167ba126de1e37a274d15d73865a305e82eb67ad830e3f6``
   * - ``mdet_ss.lib``
     - ``7eb69fd7053209547feaf1050c7dcf672fdd1bf536f79c9b2e21a0eab453db73``
   * - ``mdet_tt.lib``
     - ``30297c03cd69d84ce87ac0496ad51bfb08964f5f953cdf4cdc4d6ff952b98f1e``
   * - ``mdet_ff.lib``
     - ``362c8ef9f4f99c76d5febc88f14ff18c70eb888b3f566e66fc039ceec53074ac``
   * - ``mdet_pin_order.txt``
     - ``2a12afd7a052ff665750365b4be4805ab04c1d1a7d91e386dfc34cfef45ce8a4``
   * - ``mdet_clock.toml``
     - ``7b01c66ee86a07f3b0e10f183d958a013b7ed77f8cdd74dc2ac1e1810d902c3e``
   * - ``mdet.v``
     - ``35ce5231dc4b1607f910eba53ad6bf010ace749c0056f463f3b13a78c163e527``
   * - ``mdet.spef``
     - ``e6a837acf6424d2e6cfb05edcd915b7ee37c02f2962698ed79bdc89a45b98f79``
   * - ``mdet_func.sdc``
     - ``153061f8aebddcc512b087a41bc728292259b940bedfc6787a59b0359ebe5dee``
   * - ``mdet_shift.sdc``
     - ``6abc85d736820c6d0903df3a8e131f1788ae467de3eb5eab282964da76b7aea2``

The abstract and the pin order are byte for byte those of release 1.0, so the outline, the pins and the supply straps are
unchanged. The GDS and the SPEF hold the date they were written, so a rebuild gives other checksums for those two.

Closed
------

- ``mdet``: SIGNOFF PASS in ``make signoff`` (run 022), 27 checks passed, with the figures above, 0 DRC and router violations
  and LVS traced.
- ``mdet`` release bars: ``signoff run signoff/mdet.toml --release`` gave SIGNOFF PASS with 29 checks, ``lock`` and ``record``
  among them, in 2 h 3 min on the layout of run 022 (run 023).
- ``mdet_pair``: 23 checks passed in run 022, ``crossings`` failed on the entry for the scan chain that hosts the ring_clk flops
  (chain 14 on release 1.0's placement, chain 15 on release 1.1's) and passed once the entry named chain 15. ``levels`` and
  ``power`` pass against the macro's run, 608.2 mW for the pair. The pair's ports meet setup by +15.5 ps at SS and hold by
  +21.6 ps at FF, and flat timing of every endpoint of the pair meets in both modes at SS and FF.
- ``mdet_pair`` release bars: 28 checks pass, ``lock``, ``crossings``, ``levels`` and ``record`` among them, and ``ir``
  fails on its open row, so the run gives SIGNOFF FAIL (run 023), as at release 1.0.
- The project's scripts passed in run 022: four-state reset, scan shift through the 16 chains on the ECO database, the shift
  mode's hold proof and its broken case, equivalence of the placed netlist with the RTL and of the final netlist with the placed
  one (scan_en held at 0, the lockup latch taken as scan-only).
- The spare cells: 75 groups of 25 cells, every register within 24.3 um of a group, all fixed, none moved, resized or removed
  by the ECO (the floorplan check on the placed and on the ECO's DEF).
- ``.ci/run`` on a clean clone of commit b05bb16 passed in 29 min 15 s (run 023).

Open
----

- The cell target of at most 150,000 is missed by 1,652 cells after three attempts (``signoff/pending``, row
  ``release_cells``). Skew at SS (59.8 ps of 60) and the SLVT share (34.7% of 35%) lie just under their limits.
- The falling-edge skew of core_clk reads 64.0 ps at SS. Every register samples on the rising edge, which the flow's clock
  report judges.
- The SS model's minimum period arc reads 694.0 ps, where the registers' minimum period in flat timing is 677.7 ps. A probe
  (``make views-min-period``, run 024) shows the SS arc following the constrained period between 677.7 and 738.2 ps, and the
  TT and FF arcs equal to the timer's figure; the path that sets the SS arc was not found (Chamois-MDET hand-off views,
  section Comparison with flat timing).
- ``mdet_pair`` static drop, 1.84% VDD and 1.27% VSS against 1.0% (run 022, again in run 024 on a new machine, the ``tool:``
  row in ``signoff/pending``), for the cause given at release 1.0 below. The own check reads 0.26% and 0.31% at 304.0 mW a
  macro (run 023), so the levels add to 1.09% and 1.76% against the specification's 3%.
- The routed hold before the ECO (-3.37 ps at FF) is left to the ECO by release 1.1's margins (``signoff/pending``, row
  ``route_hold_slack``).
- Mutants, SRAM timing and power estimates as at release 1.0 below.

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

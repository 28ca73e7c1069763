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
- ``mdet_pair``: 25 checks passed in run 014 and ``levels`` passed against the macro's run; the pair's ports meet setup by
  +9.6 ps at SS and hold by +33.6 ps at FF; flat timing of every endpoint of the pair meets in both modes at SS and FF.
- The project's scripts passed in the same run: four-state reset, scan shift on the final database, the shift mode's hold proof
  and its broken case, equivalence of the placed and of the final netlist.

Open
----

- ``mdet_pair`` static drop, 1.89% VDD and 1.31% VSS against 1.0% (a ``tool:`` row in ``signoff/pending``): sign-off's solver
  draws each supply pin shape's current at the shape's centre, so each macro strap carries its whole current to one point. The
  own check (``make pair-ir``, the straps cut at the macro's V6 vias) reads 0.24% and 0.31% (run 014). The pair is therefore
  SIGNOFF PARTIAL and not signed off.
- ``signoff run --release``: at ``mdet_pair`` it gave SIGNOFF FAIL (27 passed, failed: ir), 54 min, on the build of run 014.
  At ``mdet`` it was started after run 014 and had not finished when release 1.0 was handed in: 25 checks had passed and none had
  failed. Its verdict is not known.
- The project's stage checks at placement with ideal clocks read -2.0 ps setup and -3.8 ps hold (``signoff/pending``); the
  repairs after the clock tree meet both.
- Paths through the SRAMs rest on typical-only timing views, so those figures are estimates; SRAM power is the Liberty figure and
  the stated estimate.
- Mutants: eight survivors of the pair's draw and two of the macro's in run 014 were not read further in this release.

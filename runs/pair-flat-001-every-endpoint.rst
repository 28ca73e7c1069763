Run pair-flat-001: flat timing of every endpoint of the pair
============================================================

``make pair-flat`` timed the pair flat in four sessions, functional and shift mode at SS and FF. Each session reads both copies
of the macro's final netlist with its ECO parasitics (run 010) and the pair's own netlist and parasitics from a pair layout
built by the flow of run pair-001 on the views of run 010. Until now only the links were timed flat. Each session took 32 to
40 s and 2.2 GB, and the four took 2.5 minutes.

Every path is sorted into a class by the level where it starts and ends (Chamois-MDET pair, section Flat timing). The figures
are the worst slack of each class. ``u_east`` reads exactly as ``u_west`` inside the macro and is left out of the table.

================ ====== ============ ============ ============ ============
Class            Check  func SS      shift SS     func FF      shift FF
================ ====== ============ ============ ============ ============
inside a macro   setup  +3.04 ps     +404.65 ps   +223.11 ps   +531.89 ps
inside a macro   hold   +7.59 ps     +7.59 ps     +5.11 ps     +5.11 ps
link             setup  +146.88 ps   +4,302.52 ps +379.84 ps   +4,603.76 ps
link             hold   +297.38 ps   +297.38 ps   +166.14 ps   +166.14 ps
input ports      setup  -10.38 ps    +436.32 ps   +135.84 ps   +549.20 ps
input ports      hold   +18.25 ps    +24.46 ps    -3.12 ps     -1.90 ps
output ports     setup  +41.82 ps    +2,114.89 ps +187.85 ps   +2,533.24 ps
output ports     hold   +26.76 ps    +114.77 ps   -2.26 ps     +16.84 ps
================ ====== ============ ============ ============ ============

No path runs from ``u_east`` into ``u_west``. Functional mode leaves no endpoint untimed. Shift mode leaves 733, the data
inputs of the port registers that only the functional inputs reach. The macro alone leaves 371 in shift mode, and the ring
link times 9 of them in ``u_east``.

**Inside the macros.** The flat figures equal the macro's own on the same paths, to the last digit that the reports give. The
macro's ECO report of run 010 reads +3.04 ps setup at SS and +7.59 and +5.11 ps hold at SS and FF, and its sign-off run reads
+3.2, +7.6 and +5.1 ps, with +404.5 ps setup in shift mode. Hold inside a macro does not read worse flat. The pair's clock
chains add about 177 ps at SS and 95 ps at FF in front of the macro's tree. Both clock paths of an inner path share that part,
so the reconvergence credit takes its derates off again (19.9 ps flat against 9.5 ps alone on the worst hold path at FF).

**Links.** The links agree with the models of the same layout within 0.7 ps:

.. code-block:: text

   flat func ss link setup: 146.88 ps from u_west/u_sbuf.strobe_out$_DFF_P_/QN to u_east/u_sbuf.strobe_held$_DFF_P_/D, models 146.7 ps, +0.2 ps
   flat func ss link hold: 297.38 ps from u_west/u_sbuf.strobe_out$_DFF_P_/QN to u_east/u_sbuf.strobe_held$_DFF_P_/D, models 297.2 ps, +0.2 ps
   flat func ff link hold: 166.14 ps from u_west/u_sbuf.strobe_out$_DFF_P_/QN to u_east/u_sbuf.strobe_held$_DFF_P_/D, models 165.4 ps, +0.7 ps

The pair of run pair-001 was built on the macro of run 006, so its link figures in the pair's documents (+154.7 ps setup at SS)
differ from these by the macro's change, not by the flat timing.

**Ports.** Four port figures miss, and the gate fails on them, since ``signoff/pending`` does not list them:

.. code-block:: text

   flat func ss input setup: -10.38 ps from west_r_valid to u_west/u_sbuf.smp_ready$_DFF_P_/D
   flat func ff input hold: -3.12 ps from east_r_data[10] to u_east/u_rbuf.input_data[10]$_DFF_P_/D
   flat func ff output hold: -2.26 ps from u_west/u_llr.llr_data[1]$_DFF_P_/QN to west_llr_data[1]
   flat shift ff input hold: -1.90 ps from east_scan_in[8] to u_east/u_resid.bank[1].held[2471]$_DFF_P_/SI
   pair_flat: FAIL (4 faults)

Flat, the pair's port delays count from the clock pin of a macro register near the mean arrival of both macros, so the
budgets are those that the macro meets alone. A delay that counts from a reference pin gets little reconvergence credit,
none on the input paths and on the output paths only the 5.9 ps at SS and 2.6 ps at FF of the pair's root buffer, as on the
links. The derates on the rest of the pair's chains and on the macro's tree, which the inner paths get back, therefore count
against the ports. A session of the macro alone with its own constraints, on the same netlist and
parasitics, met the same paths by +10.5 ps (setup at SS), +6.5 ps and +11.9 ps (input and output hold at FF) and +8.1 ps (shift
hold at FF). In a trial that took the derates off the 18 buffers of the pair's clock chains at FF, input hold rose from -3.12 to
+4.56 ps and output hold from -2.26 to +3.69 ps, while hold inside the macros stayed at +5.11 ps. The port constraints of the
pair are being reworked, and these four figures follow them. Neither trial is part of the flow.

**The gate.** ``scripts/flat_gate.py`` was seen to fail on each bad input below, and to pass on the four reports with the
four port keys listed in a copy of the pending list:

========================================================= ====================================================================
Input                                                      Result
========================================================= ====================================================================
the reports as made                                        FAIL, four unlisted port misses
one class line deleted                                     FAIL, ``no line for class west hold``
a slack written as ``5.11ps``                              FAIL, unparsed line and no line for class west hold
a report missing                                           FAIL, ``no report``
a pending row that every report meets                      FAIL, ``listed in pending but met in every report``
a cell name in the crossings that the copy lacks           the session stops (exit 1), ``get_cells finds nothing``
one crossing's exceptions left out                         STA-1010 in the log, the recipe fails; hold there read -198.32 ps
the four port keys listed                                  PASS
========================================================= ====================================================================

Not run: the TT corner, the sign-off command on the pair, and the flat timing in CI. The build's RTL stamps came from another
checkout, so ``make pair-flat`` was run with ``-o`` on the two layouts' netlists, parasitics and reports, to keep both layouts as
they were.

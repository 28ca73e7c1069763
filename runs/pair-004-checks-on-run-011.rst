Run pair-004: the pair's checks on the macro of run 011
=======================================================

The pair was rebuilt (``make pair-layout pair-flat``) on the views of the macro of run 011, whose outputs meet the top's 320 ps
slew limit, and checked with ``signoff run signoff/mdet_pair.toml --only ... -j 6`` on every check but ``levels``, which needs
the macro's whole run in the same build. The run took 85 minutes, most of it the DRC deck on 442 windows, beside the macro's
whole run 013 and a CI trial.

.. code-block:: text

   PASS  lock, placement, parasitics, slack, electrical, size, structure, corners, equiv, clocks, constrained, rtl,
         exceptions, design, sdc, grid, routing, power, macros, bench, gatesim, coverage, mutants, lvs, drc
   FAIL  crossings    7 of 8 items passed
           fail unlisted/func: 32 crossings with no [[crossing]] entry: east_scan_in[15] (asynchronous) to u_east.scan_in[15]
   OPEN  ir
           fail drop/VDD: 1.8906 % (at most 1), 13.2 mV at u_east (683.406, 127.443)
           fail drop/VSS: 1.3079 % (at most 1), 9.15 mV at u_east (682.318, 127.443)
   N/A   goals

Two changes came from this layout. With real scan arcs in the models, functional mode timed ``scan_in`` into the chain heads
and missed setup by 204 ps at SS, so the functional constraints now take ``scan_in`` off timing as they did ``scan_out``,
since no flop shifts while ``scan_en`` is low. Scan shift missed hold by 393 ps at SS from ``east_scan_in[8]``, for the cause
that functional mode had in pair-002, so its scan ports now count from one register clock a macro as well. The crossings
check then asked for an entry for the untimed scan inputs in functional mode, which the configuration now gives: a check of its
own afterwards passed 9 of 9. The flat session sets the register clocks once the macros' crossings are in, since the search
that the latencies need otherwise met those crossings untimed.

============================================ ======================== ========================
Figure                                       pair-003 (macro of 010)  pair-004 (macro of 011)
============================================ ======================== ========================
port setup at SS (sign-off)                  +7.7 ps                  +7.6 ps
port hold at FF (sign-off)                   +21.3 ps                 +22.6 ps
strobe link setup at SS, hold at FF (flow)   +149.6, +163.6 ps        +175.5, +155.9 ps
models' worst output slew at SS              444 ps (``scan_out[0]``) within 320 ps (electrical passes)
flat timing, every endpoint, SS and FF       not run                  every class meets in both modes
static drop, VDD and VSS                     1.89%, 1.31%             1.89%, 1.31%
DRC                                          not finished             0 violations on 442 windows
============================================ ======================== ========================

Still open: the drop of the pair's grid (listed, with its cause in the pair documents, section Power grid). Once the macro's
whole run 013 had passed, ``levels`` was run alone against its report on the same GDS and RTL and passed; its pending row is
gone. No whole run of the pair was made on this layout.

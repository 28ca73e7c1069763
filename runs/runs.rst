Runs
====

Every layout run of ``mdet`` that decided something is listed here, with a record of its own. Slacks are at SS with 5% derates
and the specification's uncertainty. WNS and TNS are setup figures, hold is the worst hold slack, and overflow is the global
router's final count. Area is standard-cell area without the 33,580 um2 of SRAM.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - first full RTL
     - synthesis
     - 147,679
     - -279 (estimate)
     - -403
     - 
     - 
     - 
     - 21,117
     - 001-first-synthesis.rst
   * - 002
     - first full RTL
     - placement, no repair
     - 147,679
     - -248.1
     - -253.1
     - -3.5
     - 0
     - not run
     - 23,478 (with scan)
     - 002-first-placement.rst
   * - 003
     - loop cut
     - placement with repair
     - 130,416
     - +18.9
     - 0
     - -3.8
     - 0
     - not run
     - 19,957 (synthesized)
     - 003-loop-cut-and-placement-repair.rst
   * - 004
     - size trials
     - synthesis
     - 129,759 (not taken)
     - estimate +5
     - 
     - 
     - 
     - 
     - 
     - 004-second-size-attempt.rst
   * - 005
     - loop cut
     - detailed route
     - 130,416
     - -33.5
     - -3.7
     - -9.0 (FF)
     - 0
     - 0
     - 
     - 005-first-route.rst
   * - 006
     - loop cut
     - ECO after routing
     - 130,416
     - +5.9
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 
     - 006-eco.rst
   * - 007
     - loop cut
     - whole sign-off, pre-ECO, unfinished
     - 130,416
     - -21.5 (sign-off)
     - 
     - -11.8 (FF)
     - 0
     - not reached
     - 
     - 007-first-whole-signoff.rst
   * - 008
     - loop cut
     - partial sign-off on the ECO layout
     - 130,416
     - not reported
     - 
     - 
     - 0
     - not run
     - 
     - 008-partial-signoff-after-eco.rst
   * - 009
     - loop cut
     - whole sign-off on the ECO layout of 006
     - 130,416
     - +9.1 (sign-off)
     - 0
     - -6.6 (FF, shift)
     - 0
     - 0
     - 26,065
     - 009-whole-signoff-after-eco.rst
   * - 010
     - loop cut
     - ECO in two rounds, extraction with via resistance
     - 130,416
     - +3.0
     - 0
     - +5.1 (FF)
     - 0
     - not run
     - 
     - 010-extraction-and-eco-rounds.rst
   * - 011
     - loop cut
     - ECO, slew limit at the output ports
     - 130,416
     - +10.4
     - 0
     - +5.1 (FF)
     - 0
     - not run
     - 
     - 011-output-slew-limit.rst
   * - 012
     - loop cut
     - ECO after routing, tree and repairs on the extraction's wire values, with the output slew limit
     - 130,416
     - +11.8
     - 0
     - +5.1 (FF)
     - 0
     - not run
     - 
     - 012-tree-and-repairs-on-extracted-rc.rst
   * - 013
     - loop cut, layout of run 011
     - whole sign-off, SIGNOFF PASS
     - 130,416
     - +10.7 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 
     - 013-whole-signoff-run-011.rst
   * - 014
     - loop cut, layout of run 012, clean checkout of 461c3a0
     - make signoff: SIGNOFF PASS; the pair open on ir (tool row)
     - 130,416
     - +12.3 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 
     - 014-release-signoff.rst
   * - 015
     - layout of run 014, rebuilt at 93ff199
     - signoff run --release: SIGNOFF PASS, 29 checks
     - 130,416
     - +12.3 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 
     - 015-macro-release-run.rst
   * - 016
     - layout of run 015
     - sign-off's DRC on four further seeds at each level
     - 
     - 
     - 
     - 
     - 
     - 0 (four seeds at each level)
     - 
     - 016-drc-seeds.rst
   * - 017
     - RTL of release 1.0
     - mutant draws before and after the survivor tests
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 017-mutant-survivors.rst
   * - 018
     - RTL of release 1.0, benches with run copy_window
     - function checks at both levels (bench, coverage, mutants, gate-level runs): all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 018-config-copy-window.rst
   * - 019
     - layout of run 014, rebuilt at 7b21b70
     - make signoff with the pair's power and drop after the macro's lane: mdet SIGNOFF PASS, pair open on ir only
     - 130,416
     - +12.3 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 
     - 019-whole-signoff-lane-order.rst
   * - 020
     - frozen RTL; release 1.0's flow read again, 23 trials of release 1.1's flow
     - ECO, each trial
     - 181,842 (release 1.0) to 147,800
     - -10.97 to +16.30 after the ECO
     - 
     - +4.6 to +5.6 at FF
     - 0
     - 
     - 
     - 020-release-1-1-repairs.rst
   * - 021
     - frozen RTL, release 1.1's flow
     - ECO, views, pair; sign-off cut short (disk full)
     - 151,652
     - +16.30
     - 0
     - +5.12 at FF
     - 0
     - 
     - 
     - 021-release-1-1-layout.rst
   * - 022
     - frozen RTL, release 1.1's flow
     - whole sign-off, SIGNOFF PASS
     - 151,652
     - +16.4 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,786
     - 022-release-1-1-signoff.rst
   * - 023
     - frozen RTL, release 1.1's flow
     - release runs on run 022's layout: macro SIGNOFF PASS, pair FAIL on its drop row
     - 151,652
     - +16.4 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,786
     - 023-release-1-1-release-runs.rst
   * - 024
     - frozen RTL, release 1.1's flow
     - rebuild on a new machine: whole sign-off, SIGNOFF PASS; the pair's drop tried again (tool row)
     - 151,652
     - +16.4 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,786
     - 024-rebuild-on-a-new-machine.rst
   * - 025
     - reset repairs (F2 to F4)
     - outline at a true 62%, whole sign-off: SIGNOFF FAIL (crossings entries, smp_ready unbuffered), both mended; run 026 buffers smp_ready
     - 150,837
     - +15.0 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,979
     - 025-reset-repairs-and-true-utilization.rst
   * - 026
     - reset repairs (F2 to F4)
     - the ECO buffers smp_ready; whole sign-off from a clean clone, SIGNOFF PASS (the pair's ir open, tool row)
     - 150,838
     - +15.0 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,681
     - 026-whole-signoff-run-026.rst
   * - 027
     - ring and strobe outputs from their pin registers
     - new layout, the ECO times the core outputs for the pair; whole sign-off in the working build: crossings failed on a stale entry (mended, passed alone), clocks failed on the shift-mode port register skew (270.2 ps against 250, open)
     - 152,022
     - +2.1 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - 0
     - 0
     - 24,666
     - 027-ring-and-strobe-outputs-registered-at-the-pin.rst
   * - 028
     - ring and strobe outputs from their pin registers
     - run 027's placement with a delay at the ring_clk tree's root; whole sign-off in the working build: SIGNOFF PASS for the macro (shift-mode port register skew 195.2 ps), the pair's ir open (tool row)
     - 153,510
     - +1.7 (sign-off)
     - 0
     - +5.3 (FF, sign-off)
     - 0
     - 0
     - 24,901
     - 028-ring-clock-root-delay-for-the-shift-window.rst

Pair runs
---------

Runs of ``mdet_pair`` use the same columns. Its slacks are those of the pair's ports, timed from the macro's models, and area is
that of the pair's own cells without taps and fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - pair-001
     - pair synthesis, two macro instances
     - GDS, drop analysis, flat link timing
     - 46
     - -402.6 (ports; links +154.7)
     - -95.5
     - -415.2 (ports; links +160.9 at FF)
     - 0
     - 0
     - 5.4
     - pair-001-first-layout.rst
   * - pair-002
     - pair synthesis, two macro instances
     - whole sign-off
     - 46
     - -416.2 (ports, sign-off)
     - 
     - -428.9 (ports, sign-off)
     - 0
     - 0
     - 5.4
     - pair-002-whole-signoff.rst
   * - pair-flat-001
     - pair layout on the views of run 010, both macros flat
     - flat timing of every endpoint, functional and shift at SS and FF
     - 349,628 (flat)
     - -10.38 (input port; inside the macros +3.04, links +146.88)
     - not reported
     - -3.12 (input port at FF; inside the macros +5.11 at FF)
     - not run
     - not run
     - 
     - pair-flat-001-every-endpoint.rst
   * - pair-003
     - pair synthesis, two macro instances
     - GDS, drop analysis, flat link timing, sign-off checks
     - 1,250
     - +7.7 (ports, sign-off; links +149.6)
     - 0
     - +21.3 (ports at FF, sign-off; links +163.6)
     - 0
     - 0
     - 93.1
     - pair-003-register-clocks-and-port-buffers.rst
   * - pair-004
     - pair synthesis, two macro instances, on the macro of run 011
     - GDS, flat timing of every endpoint, sign-off checks but levels
     - 1,250
     - +7.6 (ports, sign-off; links +175.5)
     - 0
     - +22.6 (ports at FF, sign-off; links +155.9)
     - 0
     - 0
     - 93.1
     - pair-004-checks-on-run-011.rst
   * - pair-005
     - layout of pair-004
     - drop analysis, the macro's current at its V6 vias
     - 1,250
     - 
     - 
     - 
     - 
     - 
     - 93.1
     - pair-005-drop-at-the-v6-vias.rst
   * - pair-006
     - pair synthesis, two macro instances, on the macro of run 015
     - power, drop and levels at the macro's own run (632.9 mW; drop open, tool row)
     - 1,250
     - 
     - 
     - 
     - 
     - 
     - 93.1
     - pair-006-drop-at-the-macro-power.rst
   * - pair-007
     - layout of pair-006
     - power, drop and levels tried again: the same figures (1.91% / 1.32%, tool row)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - pair-007-drop-tried-again.rst

Durations
---------

Measured on this machine (15 cores, 47 GB). Most ran while other jobs ran beside them, so they are upper figures.

================================================ ============ ===============================================================
Step                                             Time         Run
================================================ ============ ===============================================================
macro flow, synthesis to GDS                     8 minutes    run 014
``make ci-flow gds``, the views, their checks    30 minutes   the rebuild of run 015
and the pair's layout included
CI (``.ci/run``) from a clean clone              28 minutes   the landing of release 1.0, with an empty HOME
CI (``.ci/run``) from a clean clone              33 minutes   run 024, with an empty HOME, ``make signoff`` beside it
CI (``.ci/run``) from a clean clone              66 minutes   run 027, with an empty HOME, ``make signoff`` beside it; it failed
                                                              its last step, the final netlist's equivalence, which passed
                                                              after commit 31d3529 (``make ci-gates`` again, 8 minutes)
``make signoff`` from a clean clone              131 minutes  run 014, peak 27.2 GB
``make signoff`` from a clean clone              318 minutes  run 026 (macro's whole run 266 minutes with 8 jobs, the pair's
                                                              checks beside it 128 minutes with 4)
``make signoff`` in the working build            about 270    run 027 (macro's whole run 254 minutes with 10 jobs, the pair's
                                                 minutes      checks beside it 116 minutes with 4)
``make signoff`` in the working build            about 250    run 028 (macro's whole run 242 minutes with 10 jobs, the pair's
                                                 minutes      checks beside it 92 minutes with 4, its last three 8 minutes)
macro whole sign-off (8 jobs)                    117 minutes  run 014, beside the pair's checks
macro ``--release`` run (8 jobs)                 217 minutes  run 015, beside DRC runs of other seeds, peak 25.5 GB
pair sign-off, every check but levels (4 jobs)   52 minutes   run 014
pair ``levels``, ``power`` and ``ir`` (4 jobs)   6 minutes    run pair-006
sign-off's DRC alone, one seed                   84 to 125    run 016, the macro at 3 and 2 jobs (the pair 164 minutes at 2
                                                 minutes      jobs, 61 minutes at 10 jobs)
================================================ ============ ===============================================================

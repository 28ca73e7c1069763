Run 026: whole sign-off of the layout with the smp_ready buffer
================================================================

Run 026 is the flow of run 025 with one change in the ECO: an output port whose driver or load is a logic gate gets a buffer
(``flow/eco.tcl``, port buffers), so the gate that ANDs ``smp_ready``'s register with the synchronized reset no longer drives the
pin. Run 025's electrical check had failed on it::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_ready

The buffer is the only difference between the two layouts. The ECO's own figures are unchanged (+15.01 ps setup at SS, +5.13 ps
hold at FF), and the final DEF of a clean clone is identical to the one built in the working build.

Sign-off
--------

``make signoff`` on a clean clone of commit 6fbdfb7 (flow, the macro's whole run with 8 jobs, beside it the pair's run of every
check but levels, power and ir with 4 jobs and the project's own checks, then the pair's last three checks):

::

    SIGNOFF PASS mdet: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL mdet_pair (not signed off): 24 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record; not run: power, ir, levels
    SIGNOFF PARTIAL mdet_pair (not signed off): 2 passed; open: ir
    OPEN  ir           0 of 2 items passed, 490 s
            fail drop/VDD: 1.51 % (at most 1), 10.6 mV at u_east (674.766, 125.997) [open: tool: ...]
            fail drop/VSS: 1.6639 % (at most 1), 11.6 mV at u_east (673.678, 125.997) [open: tool: ...]

The macro is signed off on this layout. The pair passes every check but ``ir``, which stays open on its ``tool:`` row. The
project's own steps of the run (clock report, four-state reset check, scan shift simulation, shift-mode hold proof and its broken
case, the equivalence of the placed and the final netlist) passed, and ``make signoff`` exited with success after 318 minutes
(the macro's run 266 minutes with 8 jobs, the pair's run beside it 128 minutes with 4, the pair's last three checks 8 minutes).

Figures
-------

================================================ ============================= =============================
Figure                                           Run 025                       Run 026
================================================ ============================= =============================
cells after the ECO, no taps, fillers, SRAMs,    150,837                       150,838
spares
setup at SS / hold at FF (sign-off)              +15.0 / +5.1 ps               +15.0 / +5.1 ps
hold at SS / TT (sign-off, both modes)           not read                      +24.3 / +13.3 ps
power at TT (sign-off)                           302.5 mW                      302.5 mW (pair 605.1 mW)
static drop, VDD / VSS (sign-off)                1.12% / 1.47%                 1.12% / 1.47%
pair port budgets, setup SS / hold FF            +12.5 / +22.2 ps              +12.5 / +22.2 ps
pair drop in sign-off, VDD / VSS                 not read                      1.51% / 1.66% (tool row)
pair drop, own check, VDD / VSS                  not read                      0.22% / 0.28% at 302.5 mW
models against flat timing, SS / TT / FF         3.5 / 1.9 / 1.6 ps            3.0 / 1.9 / 1.6 ps
``smp_ready`` late transition at SS              124.8 ps                      45.2 ps
coverage, lines / branches (macro; pair)         not read                      100 / 100% ; 100 / 99.6%
mutants, all / control (macro; pair)             not read                      100 / 95.0% ; 93.3 / 95.0%
bench time, macro / pair (``rtl_simulation_s``)  not read                      8.1 / 14.9 s
================================================ ============================= =============================

On the RTL of the reset repairs the mutant draw numbers the same survivors differently: the macro's survivor 100 is the plan's 98
(``capture_high``), and the pair's 7, 11 and 104 are the plan's 6, 11 and 104, each answered there.

The pair's drop (``ir``) stays open on its ``tool:`` row. The own check (``make pair-ir``), with the macro's 302.5 mW of this
run an instance, reads 0.22% on VDD and 0.28% on VSS (1.57 and 1.98 mV), the same as with release 1.1's 304.0 mW on this
layout (0.26% and 0.31% on release 1.1's layout, run 023).
Not run: ``--release``.

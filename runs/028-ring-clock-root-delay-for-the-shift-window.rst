Run 028: ring clock root delay for the shift-mode window
========================================================

Run 027's layout failed sign-off's ``clocks`` check in scan shift, where one tester clock drives both clock ports. The first
and last flops of every chain are the shift mode's port registers and must lie within 250 ps of their mean arrival. Chain 14
hosts the 112 ``ring_clk`` flops behind its lockup latch and ends on one of them, ``u_ring.in_data_q[0]``, which the two-level
ring tree reached 270.2 ps before that mean at SS::

    fail port_skew/shift/SS/shift_clk: 0.2702 ns (at most 0.25), u_ring.in_data_q[0]$_DFF_P_/CLK at 0.06931, mean 0.3395; 1 of 32 port registers over

Run 028 keeps run 027's netlist, placement and core tree. Five BUFx4f buffers now stand in front of the ring tree's root, added
by the clock tree stage until the ring registers' mean arrival lies within 215 ps of the core registers' at SS (flow/cts.tcl,
"ring_clk root delay"). The log of the stage::

    ring root delay: 5 buffers, ring registers at 162.6 ps and core registers at 364.6 ps on mean at SS

Those are the stage's estimates with the flow's derates. The ring ports are timed from the ring registers' own mean arrival
and every crossing is bounded with ``-ignore_clock_latency``, so neither the ring's port budgets nor the crossings move with
the delay. A reading of the ECO's layout under the shift constraints without derates (the first and last flop of each chain,
the project's own probe, not sign-off's check) put ``u_ring.in_data_q[0]`` 195.9 ps before the mean of the 32, where the same
reading gave 269.1 ps on run 027.

Trial not taken
---------------

A shorter core tree was tried first. With ``-tree_buf BUFx12f_ASAP7_75t_SL`` the builder's estimate fell from 336.1-355.6 ps to
299.2-319.1 ps on the same placement, but the routed tree's skew at SS grew to 61.2 ps (limit 60) and setup before the ECO to
-28.46 ps in the loop from ``u_resid.bank[7]`` to ``bank[1]``, whose capture clock came 61.5 ps before its launch. That tree was
not carried on to the ECO.

Layout
------

============================================== ============================= ==========================================
Figure                                         Run 027                       Run 028
============================================== ============================= ==========================================
cells after the ECO, no taps, fillers, SRAMs,  152,022                       153,510 (target at most 150,000, missed)
spares
SLVT share of the design's cells               30.3%                         31.8%
setup / hold at the ECO (flow, SS / FF)        +1.51 / +5.21 ps              +1.75 / +5.34 ps
setup / hold before the ECO (routed)           -9.26 / -0.27 ps              +4.22 / +1.60 ps
core_clk insertion at SS (ECO, rising edge)    314.9 to 368.6 ps             309.4 to 361.8 ps
core_clk skew at SS / TT / FF (ECO)            53.7 / 39.4 / 36.9 ps         52.4 / 36.3 / 33.7 ps
ring_clk insertion at SS (ECO)                 65.7 to 72.8 ps               133.5 to 142.1 ps
pair ports at route, setup SS / hold FF        +2.87 / +24.72 ps             +4.10 / +23.19 ps
============================================== ============================= ==========================================

The routed layout now meets setup and hold before the ECO, so the two stage rows ``route_setup_slack`` and
``route_hold_slack`` are gone from ``signoff/pending``. The cells after the ECO grew by 1,488 on the same placement and stay
listed (``release_cells``).

Sign-off
--------

``make signoff`` in the working build of run 028 (the macro's whole run with 10 jobs, beside it the pair's run of every check but
levels, power and ir with 4 jobs and the project's own checks, then the pair's last three checks)::

    SIGNOFF PASS mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL mdet_pair (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record; not run: power, ir, levels
    PASS  clocks       13 of 13 items passed, 13041 s
    port_skew/shift/SS/shift_clk: 0.19517 ns (at most 0.25), u_ring.in_data_q[0]$_DFF_P_/CLK at 0.1374, mean 0.3326; 0 of 32 port registers over

The macro is signed off on this layout. Its whole run took 242 minutes with 10 jobs, and the pair's run beside it 92 minutes with
4. The project's own steps (clock report, four-state reset check, pin register check and its broken case, scan shift simulation
on the ECO database, shift-mode hold proof and its broken case, the equivalence of the placed netlist with the RTL and of the
final netlist with the placed one) passed. The pair's last three checks gave ``power`` passed (610.3 mW, each macro
at the 305.1 mW of its run), ``levels`` passed and ``ir`` open on its ``tool:`` row (1.52% VDD, 1.68% VSS), so the pair is not
signed off. The own check (``make pair-ir``, with 305.1 mW a macro) reads 0.25% and 0.32%.

================================================ ============================= =============================
Figure                                           Run 027                       Run 028
================================================ ============================= =============================
setup at SS / hold at FF (sign-off)              +2.1 / +5.2 ps                +1.7 / +5.3 ps
hold at SS / TT (sign-off, both modes)           +24.7 / +12.4 ps              +24.6 / +11.6 ps
shift-mode port register skew at SS              270.2 ps (limit 250, failed)  195.2 ps
pair port budgets, setup SS / hold FF            +2.6 / +24.5 ps               +3.8 / +23.0 ps
static drop, VDD / VSS (sign-off)                1.15% / 1.52%                 1.14% / 1.49%
power at TT (sign-off)                           302.8 mW                      305.1 mW
bench time, macro / pair (``rtl_simulation_s``)  8.3 / 14.9 s                  6.9 / 13.8 s
coverage, lines / branches (macro; pair)         100 / 100% ; 100 / 99.6%      100 / 100% ; 100 / 99.6%
mutants, all / control (macro; pair)             100 / 95.0% ; 93.3 / 95.0%    100 / 95.0% ; 93.3 / 95.0%
================================================ ============================= =============================

Power at TT is 305.1 mW, 0.1 mW over release 1.1's own target of at most 305 mW (no limit of the specification). It rose by
2.3 mW on run 027, with 1,488 more cells on the same placement, and was not broken down further. Setup at SS is met by 1.7 ps
only.

Not run on this layout: ``make signoff`` on a clean clone, ``--release``, the minimum period probe of the views (its figures stay
run 027's).

Run 027: ring and strobe outputs registered at the pin
======================================================

The requirements have ring and strobe ports registered at the pin. In the layout of run 026 two of them were not:
``strobe_out`` and ``ring_out_frame`` were each their pin register ANDed with the domain's synchronized reset, and synthesis
kept the gate. A new check (``make pin-registers``) follows every ring and strobe output of a netlist back through buffers
and inverters to a flop. On run 026's netlists it failed both ports::

    FAIL ring_out_frame: NOR2x1_ASAP7_75t_R _145519_.Y
    FAIL strobe_out: NOR2x1_ASAP7_75t_L _170601_.Y
    pin registers: 10 ports, 2 not driven by a register at the pin (synthesized netlist)
    FAIL ring_out_frame: BUFx12f_ASAP7_75t_R load_slew46958.Y <- BUFx12f_ASAP7_75t_R load_slew46957.Y <- NOR2x2_ASAP7_75t_R _145519_.Y
    FAIL strobe_out: BUFx2_ASAP7_75t_SL rebuffer58898.Y <- BUFx3_ASAP7_75t_SL rebuffer69756.Y <- AND2x2_ASAP7_75t_SL remap61554.Y
    pin registers: 10 ports, 2 not driven by a register at the pin (final netlist)

The gates are gone from the RTL (commit 6fb9b42). Neither output carries a handshake, so each is now low from the edge after
the one at which its logic takes the reset and no transfer depends on the edge between. ``r_ready``, ``smp_ready`` and
``llr_valid`` keep their gates. The testbenches' reset-edge checks follow the new rule and were seen to fail on an RTL that holds
either output one edge too long (verification plan, section Testbench). On the new netlists the check passes::

    pass ring_out_frame: BUFx4f_ASAP7_75t_R load_slew40783.Y <- BUFx4_ASAP7_75t_R load_slew40782.Y <- INVx1_ASAP7_75t_R _166401_.Y <- SDFHx1_ASAP7_75t_R \u_ring.out_frame_q$_SDFF_PP0_.QN
    pass strobe_out: BUFx5_ASAP7_75t_SL load_slew40785.Y <- BUFx3_ASAP7_75t_SL load_slew40784.Y <- INVx1_ASAP7_75t_SL _164858_.Y <- SDFHx1_ASAP7_75t_R \u_sbuf.strobe_out_q$_DFF_P_.QN
    pin registers: 10 ports, 0 not driven by a register at the pin (build/mdet/6_final.v)

This is a new run of the whole flow, not an ECO on run 026's database, so no ECO or metal-change script is kept for it. Run
026's layout stays buildable from commit 3b322dc.

Flow changes
------------

The new netlist placed and routed differently from run 026, and three changes to the flow and its checks followed from it:

* The placer buffered the output of the ring chain's lockup latch. The functional constraints took the loads of the latch's
  net for the flops behind it and disabled an SI check on the buffer, which the timer refused, since a buffer has no clock
  pin. The flops are now found through buffers, as the
  chain heads were (commit 390c80c), in the pair's flat timing as well.
* The same cell, an inverter, stopped the equivalence check of the final netlist against the placed one, which requires a
  lockup latch to be read by scan inputs only (``scan_lockup_14 is read by pins other than scan inputs: ['A']``). The check
  now follows buffers and inverters to the scan input (commit 31d3529). It passes in 128 s, and a copy of the placed netlist
  with that cell made a NAND2 still fails (``['A', 'B']``).
* The gated outputs take their reset from the synchronizer's second stage through the reset's buffer tree, five cells and
  122 ps deep on this layout. The macro met its own budgets there (+7.1 ps at ``smp_ready``, +9.2 ps at ``r_ready``), but the
  pair, which adds its port buffer and sees its macros' clock pins over a spread, missed by 14.3 ps::

      pair_route_setup_slack: -14.294 (MISS)       east_smp_ready, launch u_east/smp_ready 609.81 ps at SS

  The ECO's functional round now times the core outputs 25 ps tighter than the macro's budgets (commit 737db16). The ECO
  then closed ``smp_ready`` at +33.0 ps and ``r_ready`` at +35.0 ps in the macro, and the pair's routed ports at +9.0 ps for
  outputs and +2.9 ps for inputs.

Before the ECO the routed layout missed setup by 9.26 ps in the loop from ``u_resid.bank[7]`` to ``bank[1]``, whose select net
crosses the R SRAM columns, with a capture clock 49.6 ps earlier than the launch. Run 026 had routed at +11.80 ps. The ECO
repairs it on the extraction, and the miss is listed in ``signoff/pending`` (``route_setup_slack``) with the hold misses before
the tree and before the ECO.

Layout
------

============================================== ============================= ==========================================
Figure                                         Run 026                       Run 027
============================================== ============================= ==========================================
synthesized cells                              130,477 (19,995 um2)          131,818 (20,113 um2)
cells after the ECO, no taps, fillers, SRAMs,  150,838                       152,022 (target at most 150,000, missed)
spares
SLVT share of the design's cells               30.8%                         30.3%
setup / hold at the ECO (flow, SS / FF)        +15.01 / +5.13 ps             +1.51 / +5.21 ps
setup / hold before the ECO (routed)           +11.80 / -0.63 ps             -9.26 / -0.27 ps
clock insertion, rising edge at SS (ECO)       247.4 to 298.5 ps             314.9 to 368.6 ps
skew at SS (ECO, rising edge)                  51.1 ps                       53.7 ps
mean register arrival of core_clk, SS          256.2 ps                      315.4 ps
pair ports at route, setup SS / hold FF        not read                      +2.87 / +24.72 ps
============================================== ============================= ==========================================

The synthesized netlist grew by 1,341 cells although the RTL lost two gates, and the layout's cells follow it. The target of
release 1.1 stays missed and listed (``release_cells``).

Sign-off
--------

``make signoff`` in the working build of run 027 (the macro's whole run with 10 jobs, beside it the pair's run of every check but
levels, power and ir with 4 jobs and the project's own checks, then the pair's last three checks):

::

    SIGNOFF FAIL mdet (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL mdet_pair (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record; not run: power, ir, levels
    SIGNOFF FAIL mdet_pair (not signed off): 1 passed; failed: levels; open: ir
    OPEN  ir           0 of 2 items passed, 430 s
            fail drop/VDD: 1.5114 % (at most 1), 10.6 mV at u_east (674.766, 125.997) [open: tool: ...]
            fail drop/VSS: 1.6654 % (at most 1), 11.7 mV at u_east (673.678, 125.997) [open: tool: ...]
    FAIL  clocks       12 of 13 items passed, 13133 s
            fail port_skew/shift/SS/shift_clk: 0.2702 ns (at most 0.25), u_ring.in_data_q[0]$_DFF_P_/CLK at 0.06931, mean 0.3395; 1 of 32 port registers over

The macro's whole run failed ``crossings`` and ``clocks``. The scan chain that hosts the ``ring_clk`` flops ends on a flop that the stitch
picks by placement, the ring reset synchronizer's second stage on run 026 and ``u_ring.in_data_q[0]`` on run 027, and the entry
for its ``scan_out`` still named the old one::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.in_data_q[0] (ring_clk) to scan_out[14] (core_clk)
    fail other/u_ring_reset_sync.stage2_q: u_ring_reset_sync.stage2_q, scan_out: matches no crossing that an earlier entry has not taken

With the entry naming the new flop (commit 7b6cfba), ``--only crossings`` passed on the same build (7 of 7 items, 592 s).
``clocks`` failed on the skew of the port registers in shift mode, where one clock reaches both clock pins. The same flop at
the end of the chain drives ``scan_out[14]`` and is clocked through the short ``ring_clk`` tree, 270.2 ps before the mean of the
32 port registers at SS against the limit of 250 ps. On run 026 the chain also ended on a ``ring_clk`` flop and the check passed,
but this layout's core tree is about 60 ps longer (clock insertion 314.9 to 368.6 ps at SS against 247.4 to 298.5 ps), which
moves the mean away from the ring flops. The miss needs a layout change: a shorter core tree, or a chain end on a
``core_clk`` flop behind the ring part. It is open, and not listed in ``signoff/pending``. The macro is
therefore not signed off on this layout. Its whole run took 254 minutes with 10 jobs, and the pair's run beside it 116 minutes
with 4. The pair's last three checks gave ``power`` passed (605.7 mW, each macro at the 302.8 mW of its run), ``ir`` open on its
``tool:`` row and ``levels`` failed because the macro's report says FAIL. The project's own steps of the run (clock report, four-state
reset check, pin register check and its broken case, scan shift simulation, shift-mode hold proof and its broken case, the
equivalence of the placed netlist with the RTL) passed, and the equivalence of the final netlist with the placed one failed on
the lockup latch's inverter and passed after its mend (above). The early runs of both levels and the equivalence check of the
synthesized netlist against the RTL passed beside it.

================================================ ============================= =============================
Figure                                           Run 026                       Run 027
================================================ ============================= =============================
setup at SS / hold at FF (sign-off)              +15.0 / +5.1 ps               +2.1 / +5.2 ps
hold at SS / TT (sign-off, both modes)           +24.3 / +13.3 ps              +24.7 / +12.4 ps
pair port budgets, setup SS / hold FF            +12.5 / +22.2 ps              +2.6 / +24.5 ps
static drop, VDD / VSS (sign-off)                1.12% / 1.47%                 1.15% / 1.52%
power at TT (sign-off)                           302.5 mW                      302.8 mW
bench time, macro / pair (``rtl_simulation_s``)  8.1 / 14.9 s                  8.3 / 14.9 s
coverage, lines / branches (macro; pair)         100 / 100% ; 100 / 99.6%      100 / 100% ; 100 / 99.6%
mutants, all / control (macro; pair)             100 / 95.0% ; 93.3 / 95.0%    100 / 95.0% ; 93.3 / 95.0%
================================================ ============================= =============================

Not run on this layout: ``make signoff`` on a clean clone, ``--release``.

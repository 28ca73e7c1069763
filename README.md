# Chamois-MDET

Chamois-MDET is a 4x4 soft-output trellis MIMO detector for Wi-Fi 7 receive, hardened as a flat ASAP7 macro (`mdet`) at
1.44 GHz. It searches the eight real layers of a QR-decomposed tone as a trellis of up to 16 PAM states, keeps the best path into
every state, and turns the 16 final candidates into 32 max-log LLRs of 6 bits, one tone every 16 cycles. Sixteen SRAMs hold the R
matrices of a packet and a ping-pong of received vectors. Instances are abutted in a row (`mdet_pair` is the two-instance top),
chained by a register ring and a symbol strobe.

![Placed mdet, run 027](doc/images/mdet_placed.png)

The picture is the placed macro of run 027, whose placement run 028 keeps (`make doc-picture`): the R SRAM column pairs in the west, the sample pairs east of
them, the loop datapath east of the SRAMs at a placement density of 0.70, and the south-east notch left free for the top level's
deinterleaver SRAM. The small marks in the empty rows are the spare-cell groups.

![Routed mdet, run 028](doc/images/mdet_routed.png)

The routed macro of run 028 after the ECO (`make doc-picture-routed`), with signal and clock wires on M2 to M7.

**Status.** The layout of run 028 is the one that main builds. Its RTL carries the repairs of three faults at core reset (rows F2
to F4 of the design review) and drives `strobe_out` and `ring_out_frame` straight from their pin registers, as the requirements
have ring and strobe ports; `make pin-registers` checks this on the synthesized and the final netlist. Run 028 keeps the netlist
and placement of run 027, a new run of the whole flow on the outline of run 025 (448.20 x 224.10 um with a 112.05 x 74.79 um
notch), and puts five buffers in front of the `ring_clk` tree's root, so that in scan shift the `ring_clk` flop that ends chain 14
lies within the shift mode's port-register window (section Clocks and modes of the plan). No ECO or metal-change script is kept,
and run 026's layout stays buildable from commit 3b322dc. `make signoff` in the working build of run 028 gave **SIGNOFF PASS for
the macro** with 28 checks (242 minutes with 10 jobs): setup +1.7 ps at SS, hold +5.3 ps at FF, shift-mode port register skew
195.2 ps against 250 ps, static drop 1.14% VDD and 1.49% VSS, power 305.1 mW at TT. The pair passed 25 checks, `power`
(610.3 mW) and `levels`. The margins are thin: +1.7 ps of setup inside the macro and +3.8 ps at the pair's ports. Power is 0.1 mW
over release 1.1's own target of 305 mW, and the cells after the ECO are 153,510 against its target of 150,000, which stays
missed and listed in `signoff/pending`. **The pair is not signed off**: its `ir` stays open on a `tool:` row (1.52% VDD, 1.68%
VSS), with the own check standing in for it. A clean clone's `make signoff` has not been run on this layout.

**Release 1.1** (`doc/release.rst`) stays buildable from commit 9a2263a, with its outline of 456.84 x 228.42 um and the RTL
before the reset repairs. Its `make signoff` gave SIGNOFF PASS with 27 checks (runs 022 and 024) and its `--release` run SIGNOFF
PASS with 29 (run 023). **Release 1.0** stays buildable from commit 461c3a0 (runs 014 and 015).

**RTL freeze.** The RTL was frozen at release 1.0 and has changed twice since: for the reset faults F2 to F4, each shown by a
testbench case that failed before the change, and to drive `strobe_out` and `ring_out_frame` straight from their pin registers,
shown by the pin register check that failed on the netlists of run 026. The synthesized netlist has 131,818 cells (20,113 um2)
beside 16 SRAMs of 33,580 um2 in total, and the outline at 62% starting utilization (the synthesized cells with the scan swap and
the SRAMs over the notched core) is 448.20 x 224.10 um with a 112.05 x 74.79 um notch (section RTL freeze of the plan). A later
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk | 1.44 GHz (0.694 ns) at SS, 5% OCV | sign-off +1.7 ps at SS (pair ports +3.8 ps) | run 028, working build |
| hold | met at SS and FF | sign-off +24.6 ps at SS, +11.6 ps at TT, +5.3 ps at FF in both modes | run 028, working build |
| router violations | none | 0 after the ECO in the macro and 0 in the pair; 0 DRC violations in the deck's windows of the macro and the pair, and the sign-off routing trace passes (release 1.0: also in 499 of the 1,058 windows over five seeds, run 016) | run 028, ECO and pair route reports, sign-off `drc` and `routing` |
| throughput | at least 90.0 M tones/s | 90.06 M tones/s (one word every 16.000 cycles) | sign-off bench, run `workload` |
| two instances | 180 M tones/s | 180.12 M tones/s | pair bench, run `workload` |
| latency, R read to LLR | at most 128 cycles | 128 by construction, asserted in the RTL; 146 of 150 cycles from a half's close | bench |
| results | bit-exact to the reference model | every LLR word of the 12 runs of the macro bench and the 7 of the pair bench matches | sign-off bench, run 018 |
| cells | planned 130,416 (the plan's measured size), at most 160,000 synthesized; release 1.1 at most 150,000 after the ECO | 131,818 synthesized; 153,510 after the ECO without taps, fillers, SRAMs and 1,800 spare cells, missed by 3,510 (run 027: 152,022; release 1.1: 151,652; release 1.0: 181,842) | run 028, the scripts of `make cell-report` |
| hold buffers | stated by cause | 2,956 in the final database: 1,538 on data inputs, 924 on SRAM pins, 289 on scan inputs, 1 on an output port, 204 other (run 027: 2,756; release 1.1: 2,296; release 1.0: 28,303) | run 028, the scripts of `make cell-report` |
| spare cells | about 1% of the cells, every register within about 25 um of a group | 1,800 in 72 groups of 25 (1.2%), every register within 23.2 um, all fixed and unchanged by the ECO | run 028, floorplan check, and the final database's spares compared with the placed ones |
| die area | at most 104,352 um2 (release 1.0's frozen outline) | 100,442 um2, 448.20 x 224.10 um (release 1.1: 104,351 um2) | run 028, floorplan check |
| SLVT share | at most 35% of cells | 31.8% of the 153,380 design cells after the ECO (48,764; spares, tie cells, taps, fillers and SRAMs left out). Release 1.1 reported 34.7% with the 1,875 spare cells in the count, which is 35.1% of its design cells, a miss | run 028, the ECO database counted as the floorplan check counts |
| starting utilization | 62% sets the outline | 62.0%: the synthesized cells with the scan swap (22,380 um2) and the SRAMs (33,580 um2) over the notched core of 90,253 um2; 64.9% after the ECO. Release 1.1 was at 59.5%, met only with a growth allowance of 10% on the cells | run 027, floorplan check and the ECO database |
| clock insertion and skew | at most 380 ps and 60 ps | 361.8 ps and 52.4 ps at SS, 36.3 ps at TT, 33.7 ps at FF (rising edge) | run 028, clock report after the ECO |
| output slew at the macro's pins | at most 320 ps (the top's limit) | 181.4 ps at SS at `llr_data[131]`, 126.8 ps at `scan_out[0]` among the scan outputs (479 ps before run 011) | run 028, flat timing at SS at a 5 fF load |
| static IR drop | at most 2.0% a rail in the macro, 1.0% in the pair, 3% in all | macro 1.14% VDD, 1.49% VSS; the pair 1.52% and 1.68% (open, tool row; own check 0.25% and 0.32% at 305.1 mW a macro, so 1.39% and 1.81% in all with the macro's figures) | run 028, working build |
| power | estimated on the workload; release 1.1 at most 305 mW | 305.1 mW at TT, 0.1 mW over release 1.1's target (140.2 mW of it the SRAMs: 64.2 mW Liberty power and the specification's 76 mW of estimates; run 027: 302.8 mW, release 1.1: 304.0 mW, release 1.0: 316.4 mW); the pair 610.3 mW | run 028, working build |
| Liberty models against flat timing | within 10 ps or 3% | worst 4.1 ps at SS, 2.5 ps at TT, 2.1 ps at FF over 3,340 arcs a corner, scan arcs included | run 028, `make views-check` |
| abutted pair on ring and strobe | setup and hold met at SS and FF | strobe +186.2 ps setup at SS and +158.3 ps hold at FF, ring +148.7 ps hold at FF from the models; flat timing of every endpoint of the pair meets at SS and FF in both modes (links +148.9 ps hold at FF, on the ring) | run 028, `make pair-flat` |
| pair port budgets | the macro's, from its register arrival | +3.8 ps setup at SS, +23.0 ps hold at FF in sign-off | run 028, working build |
| equivalence with the RTL | proved | synthesized and placed netlists proved by the equivalence checker, the final netlist proved equal to the placed one in the open tools | CI |
| whole sign-off of the macro | SIGNOFF PASS | SIGNOFF PASS, 28 checks, in the working build (242 minutes with 10 jobs); not yet from a clean clone on this layout (run 026, previous layout: SIGNOFF PASS from a clean clone; `--release` not run since release 1.1's 29 checks, run 023) | run 028, working build |
| sign-off of the pair | SIGNOFF PASS | 25 checks, `power` and `levels` pass; `ir` open (tool row), so not signed off | run 028, working build |
| coverage | 90% of lines and branches | 100% of lines and branches at the macro (no point left uncovered), 100% and 99.6% at the pair | run 028 |
| mutants | 85% and 70% caught | macro 100% and 95.0%, pair 93.3% and 95.0% (96.7%/95.0% and 90.0%/75.0% before the survivor tests); each survivor answered in the verification plan by a catching run or a written reason | run 028; survivor tests in runs 017 and 018 |

Runs are recorded in `runs/`, with a table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutants checks at both levels,
synthesis, the macro's layout flow through placement, the clock tree, routing and the ECO, with the floorplan and scan check on the
placed and the final DEF, the hand-off views and their comparison with flat timing, the pair's layout flow to GDS with its drop
analysis and flat timing of every endpoint of the pair, the early sign-off runs of both levels, the equivalence checks of the
synthesized and the placed netlist against the RTL and of the final netlist against the placed one, the check that every ring and strobe output is driven by its pin register (`make pin-registers`, with a gated netlist that must fail), the four-state reset check, the scan shift simulation on the final database and the proof of the
shift mode's hold exceptions. On a machine of 15 cores and 47 GB, `.ci/run` on a clean clone of commit 2d124fa passed in
1 h 9 min with an empty HOME, beside a whole sign-off run (run 025), against the aim of 30 minutes; release 1.1's clean clone
of commit a9c7420 passed in 27 min 8 s alone (run 024). A clean clone's `make signoff` took 318 minutes (run 026). It fails on negative slack or router violations that `signoff/pending` does not list. `make signoff` adds the GDS, the macro's whole sign-off run, beside it the pair's run of every check but `levels`, `power` and `ir` and then the project's own checks, and last those three pair checks, which read the macro's run of the same GDS (each instance draws the power that run reports); it keeps each step's time in
`build/signoff/duration.txt`.

Other targets: `make synth`, `make place`, `make bench` (the testbench on the RTL, every run), `make four-state`,
`make scan-shift`, `make equivalence-synth`, `make check-floorplan`, `make cts route eco gds`, `make hold-ends` (hold ends of the
tree before repair, by cause), `make cell-report` (the cells each stage adds, and the hold buffers by the pins they delay),
`make views` (the LEF abstract,
Liberty models, netlist, SPEF, SDC and pin order for the top), `make views-check` (the models against flat timing), `make views-min-period` (the models' minimum period arc against the timer's, at periods from 650 to 1,000 ps), `make handoff` (the views, GDS, netlist, SPEF and SDC
by mode for the chip's top, with a manifest of checksums), and for the pair `make pair-layout pair-flat`. Outputs go to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (its configurations are in `signoff/`; only SIGNOFF PASS is signed
off) and the tools that `tools/README.rst` lists with their versions and the step each runs. Everything that names a tool is in
`tools/`.

## Contents

| Folder | Content |
| --- | --- |
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the integration notes for the chip's top (`integration.rst`), the hand-off views (`views.rst`), the pair (`pair.rst`), the review table, the verification plan |
| `rtl/` | SystemVerilog, one module per file; `mdet.sv` is the macro, `mdet_pair.sv` the two-instance top |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tb/`, `tests/` | the testbenches, the SRAM models for simulation, the generated cases, the four-state and scan checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | the layout scripts by stage, the floorplan check |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

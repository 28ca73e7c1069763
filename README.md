# Chamois-MDET

Chamois-MDET is a 4x4 soft-output trellis MIMO detector for Wi-Fi 7 receive, hardened as a flat ASAP7 macro (`mdet`) at
1.44 GHz. It searches the eight real layers of a QR-decomposed tone as a trellis of up to 16 PAM states, keeps the best path into
every state, and turns the 16 final candidates into 32 max-log LLRs of 6 bits, one tone every 16 cycles. Sixteen SRAMs hold the R
matrices of a packet and a ping-pong of received vectors. Instances are abutted in a row (`mdet_pair` is the two-instance top),
chained by a register ring and a symbol strobe.

![Placed mdet, run 021](doc/images/mdet_placed.png)

The picture is the placed macro of release 1.1's layout (run 021, `make doc-picture`): the R SRAM column pairs in the west, the
sample pairs east of them, the loop datapath east of the SRAMs at a placement density of 0.70, and the south-east notch left free
for the top level's deinterleaver SRAM. The small marks in the empty rows are the spare-cell groups.

![Routed mdet, run 021](doc/images/mdet_routed.png)

The routed macro of release 1.1's layout after the ECO (run 021, drawn by `flow/picture.tcl`), with signal and clock wires on M2
to M7.

**Release 1.1 status.** The macro is signed off again on a new base at the same frequency, outline, pins and function (Chamois-MDET
plan, section Layout repairs; `doc/release.rst`). `make signoff` on a clean clone of commit 437e299 gave SIGNOFF PASS with 27
checks (run 022), and `signoff run --release` on that layout gave SIGNOFF PASS with 29 checks (run 023). On a new machine, `make signoff` on a clean clone of commit 9a2263a gave the same figures and SIGNOFF PASS again (run 024). The layout has 151,652 cells after
the ECO against release 1.0's 181,842 (the target of 150,000 is missed by 1,652 and listed in `signoff/pending`), 2,296 hold
buffers against 28,303, 304.0 mW on the workload at TT against 316.4 mW, and 75 spare-cell groups for metal-only changes.
**The pair is not signed off**: its 28 other checks pass at the release bars, and the static drop stays open at 1.84% VDD and
1.27% VSS against 1.0% (run 022), a `tool:` row in `signoff/pending`. The sign-off solver draws each macro strap's current at
its centre, and the own check `make pair-ir` reads 0.26% and 0.31% (run 023).

**Release 1.0 status.** Release 1.0 stays buildable from commit 461c3a0. Its `make signoff` gave SIGNOFF PASS with 27 checks
(run 014) and its `--release` run SIGNOFF PASS with 29 (run 015), with 181,842 cells and 316.4 mW.

**RTL freeze.** The RTL is frozen. The synthesized netlist has 130,416 cells (19,957 um2), the database after the ECO 151,652
cells (run 022) beside 16 SRAMs of 33,580 um2 in total, and the outline at 62% planned utilization is 456.84 x 228.42 um with a
114.21 x 76.14 um notch (section RTL freeze of the plan). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk | 1.44 GHz (0.694 ns) at SS, 5% OCV | sign-off +16.4 ps at SS (pair ports +15.5 ps) | run 022, commit 437e299 |
| hold | met at SS and FF | sign-off +24.7 ps at SS, +14.9 ps at TT, +5.1 ps at FF in both modes | run 022, commit 437e299 |
| router violations | none | 0, and 0 DRC violations in the deck's windows; the sign-off routing trace passes (release 1.0: also in 499 of the 1,058 windows over five seeds, run 016) | run 022, commit 437e299 |
| throughput | at least 90.0 M tones/s | 90.06 M tones/s (one word every 16.000 cycles) | sign-off bench, run `workload` |
| two instances | 180 M tones/s | 180.12 M tones/s | pair bench, run `workload` |
| latency, R read to LLR | at most 128 cycles | 128 by construction, asserted in the RTL; 146 of 150 cycles from a half's close | bench |
| results | bit-exact to the reference model | every LLR word of the 12 runs of the macro bench and the 7 of the pair bench matches | sign-off bench, run 018 |
| cells | planned 130,416 (the plan's measured size), at most 160,000 synthesized; release 1.1 at most 150,000 after the ECO | 130,416 synthesized; 151,652 after the ECO without taps, fillers, SRAMs and 1,875 spare cells (24,786 um2), missed by 1,652 (release 1.0: 181,842) | run 022, `make cell-report` |
| hold buffers | stated by cause | 2,296 in the final database: 1,234 on data inputs, 827 on SRAM pins, 207 on scan inputs, 28 other (release 1.0: 28,303) | run 022, `make cell-report` |
| spare cells | about 1% of the cells, every register within about 25 um of a group | 1,875 in 75 groups of 25, every register within 24.3 um, all fixed and unchanged by the ECO | run 022, floorplan check |
| die area | at most 104,352 um2 (the frozen outline) | 104,351 um2, 456.84 x 228.42 um | run 022, commit 437e299 |
| SLVT share | at most 35% | 34.7% of the 153,527 cells after the ECO (27.7% in release 1.0) | run 022, ECO report |
| utilization | 62% at the floorplan | 61.9% | run 003 |
| clock insertion and skew | at most 380 ps and 60 ps | 315.8 ps and 59.8 ps at SS, 47.8 ps at TT, 48.3 ps at FF (rising edge) | run 022, clock report after the ECO |
| output slew at the macro's pins | at most 320 ps (the top's limit) | 138.6 ps at SS at `smp_ready` (479 ps before run 011) | run 022, `make views-check` |
| static IR drop | at most 2.0% a rail in the macro, 1.0% in the pair, 3% in all | macro 0.83% VDD, 1.45% VSS; the pair 1.84% and 1.27% (open, tool row; own check 0.26% and 0.31%, so 1.09% and 1.76% in all) | run 022; run 023 |
| power | estimated on the workload; release 1.1 at most 305 mW | 304.0 mW at TT (140.2 mW of it the SRAMs: 64.2 mW Liberty power and the specification's 76 mW of estimates; release 1.0: 316.4 mW); the pair 608.2 mW | run 022 |
| Liberty models against flat timing | within 10 ps or 3% | worst 5.2 ps at SS, 2.3 ps at TT, 1.8 ps at FF over 3,340 arcs a corner, scan arcs included | run 022, `make views-check` |
| abutted pair on ring and strobe | setup and hold met at SS and FF | strobe +227.3 ps setup at SS and +130.6 ps hold at FF from the models; flat timing of every endpoint of the pair meets at SS and FF in both modes (strobe +131.1 ps hold at FF) | run 022, `make pair-flat` |
| pair port budgets | the macro's, from its register arrival | +15.5 ps setup at SS, +21.6 ps hold at FF in sign-off | run 022 |
| equivalence with the RTL | proved | synthesized and placed netlists proved by the equivalence checker, the final netlist proved equal to the placed one in the open tools | CI |
| whole sign-off of the macro | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 29 checks | run 022, commit 437e299; run 023 |
| sign-off of the pair | SIGNOFF PASS | 28 checks pass at the release bars, ir open (tool row), so `--release` FAIL on ir | runs 022 and 023 |
| coverage | 90% of lines and branches | 100% of lines and branches at the macro, 100% and 99.6% at the pair | run 022 |
| mutants | 85% and 70% caught | macro 100% and 95.0%, pair 93.3% and 90.0% with the survivor tests and run `copy_window` (96.7%/95.0% and 90.0%/75.0% before); each survivor answered in the verification plan by a catching run or a written reason | runs 017 and 018; the same in run 022 |

Runs are recorded in `runs/`, with a table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutants checks at both levels,
synthesis, the macro's layout flow through placement, the clock tree, routing and the ECO, with the floorplan and scan check on the
placed and the final DEF, the hand-off views and their comparison with flat timing, the pair's layout flow to GDS with its drop
analysis and flat timing of every endpoint of the pair, the early sign-off runs of both levels, the equivalence checks of the
synthesized and the placed netlist against the RTL and of the final netlist against the placed one, the four-state reset check, the scan shift simulation on the final database and the proof of the
shift mode's hold exceptions. On a clean clone of commit b05bb16 on a machine of 15 cores and 47 GB, `.ci/run` passed in
29 min 15 s with a peak resident memory of 5.0 GB (run 023). On a new machine, a clean clone of commit a9c7420 passed in 27 min 8 s with an empty HOME (run 024). It fails on negative slack or router violations that `signoff/pending` does not list. `make signoff` adds the GDS, the macro's whole sign-off run, beside it the pair's run of every check but `levels`, `power` and `ir` and then the project's own checks, and last those three pair checks, which read the macro's run of the same GDS (each instance draws the power that run reports); it keeps each step's time in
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

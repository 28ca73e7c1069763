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

**Release 1.1 status (in progress).** The committed flow lays the base again at the same frequency, outline, pins and function
(Chamois-MDET plan, section Layout repairs; runs 020 and 021). On a clean clone it gives 151,652 cells after the ECO (181,842 in
release 1.0; the target of 150,000 is missed and listed in `signoff/pending`), 2,296 hold buffers (28,303), +16.3 ps setup and
+24.7 / +5.1 ps hold at SS / FF in the flow's own reports, 59.8 ps of skew at SS and 75 spare-cell groups. Sign-off has not yet
run on this layout: the whole `make signoff` of run 021 was cut short when the machine's disk filled, and the release runs at
both levels are still to come. The figures in the table below are release 1.0's until then.

**Release 1.0 status.** The macro is signed off. `make signoff` on a clean checkout of commit 461c3a0 gave SIGNOFF PASS with
27 checks (run 014, 2 h 11 min), DRC, LVS, crossings, slack, electrical, power, IR drop, the routing trace and the constraint
audits among them, and `signoff run --release` on the same layout, rebuilt, gave SIGNOFF PASS with 29 checks (run 015). `make signoff` on a clean checkout of
commit 7b21b70, with the pair's drop read after the macro's lane, gave the same verdicts and figures (run 019, 1 h 57 min).
**The pair is not signed off**: its other checks and `levels` pass, and the static drop is open at 1.91% VDD and 1.32% VSS
against 1.0% (run pair-006, at the 316.4 mW that the macro's run reports), a `tool:` row in `signoff/pending`. The sign-off
solver draws each macro strap's current at its centre, and the own check `make pair-ir` reads 0.25% and 0.31%. The pair's
`--release` run gave FAIL on that row. See `doc/release.rst`.

**RTL freeze.** The RTL is frozen. The synthesized netlist has 130,416 cells (19,957 um2), the database after the ECO 181,842
cells (run 014) beside 16 SRAMs of 33,580 um2 in total, and the outline at 62% planned utilization is 456.84 x 228.42 um with a
114.21 x 76.14 um notch (section RTL freeze of the plan). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk | 1.44 GHz (0.694 ns) at SS, 5% OCV | sign-off +12.3 ps at SS (pair ports +9.6 ps) | run 014, commit 461c3a0 |
| hold | met at SS and FF | sign-off +22.3 ps at SS, +14.2 ps at TT, +5.1 ps at FF in both modes | run 014, commit 461c3a0 |
| router violations | none | 0, and 0 DRC violations, also in 499 of the 1,058 windows over five seeds (the pair: 1,083 of 2,208 over four); the sign-off routing trace passes | run 014, commit 461c3a0; run 016 |
| throughput | at least 90.0 M tones/s | 90.06 M tones/s (one word every 16.000 cycles) | sign-off bench, run `workload` |
| two instances | 180 M tones/s | 180.12 M tones/s | pair bench, run `workload` |
| latency, R read to LLR | at most 128 cycles | 128 by construction, asserted in the RTL; 146 of 150 cycles from a half's close | bench |
| results | bit-exact to the reference model | every LLR word of the 12 runs of the macro bench and the 7 of the pair bench matches | sign-off bench, run 018 |
| cells | planned 130,416 (the plan's measured size), at most 160,000 synthesized | 130,416 synthesized; 181,842 placed after the ECO (26,821 um2) | run 014, commit 461c3a0 |
| die area | at most 104,352 um2 (the frozen outline) | 104,351 um2, 456.84 x 228.42 um | run 014, commit 461c3a0 |
| SLVT share | at most 35% | 27.7% of the 181,842 cells after the ECO | release build (run 014's layout, rebuilt), ECO report |
| utilization | 62% at the floorplan | 61.9% | run 003 |
| clock insertion and skew | at most 380 ps and 60 ps | 328.6 ps and 56.9 ps at SS, 47.1 ps at TT, 45.3 ps at FF | run 014, commit 461c3a0 |
| output slew at the macro's pins | at most 320 ps (the top's limit) | 166.7 ps at SS at `llr_data[73]` (479 ps before run 011) | release build (run 014's layout, rebuilt), `make views-check` |
| static IR drop | at most 2.0% a rail in the macro, 1.0% in the pair, 3% in all | macro 1.30% VDD, 1.70% VSS; the pair 1.91% and 1.32% (open, tool row; own check 0.25% and 0.31%, so 1.55% and 2.01% in all) | runs 014 and 015; run pair-006 |
| power | estimated on the workload | 316.4 mW at TT (140.2 mW of it the SRAMs: 64.2 mW Liberty power and the specification's 76 mW of estimates); the pair 632.9 mW | runs 014 and 015; run pair-006 |
| Liberty models against flat timing | within 10 ps or 3% | worst 7.1 ps at SS, 4.9 ps at TT, 3.4 ps at FF over 3,340 arcs a corner, scan arcs included | run 014, `make views-check` |
| abutted pair on ring and strobe | setup and hold met at SS and FF | strobe +155.3 ps setup at SS and +161.3 ps hold at FF from the models; flat timing of every endpoint of the pair meets at SS and FF in both modes (strobe +161.9 ps hold at FF) | run 014, `make pair-flat`; setup from the models read in the release build |
| pair port budgets | the macro's, from its register arrival | +9.6 ps setup at SS, +33.6 ps hold at FF in sign-off | run 014, commit 461c3a0 |
| equivalence with the RTL | proved | synthesized and placed netlists proved by the equivalence checker, the final netlist proved equal to the placed one in the open tools | CI |
| whole sign-off of the macro | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 29 checks | run 014, commit 461c3a0; run 015 |
| sign-off of the pair | SIGNOFF PASS | SIGNOFF PARTIAL: 25 checks and levels pass, ir open (tool row); `--release` FAIL on ir | run 014, commit 461c3a0 |
| coverage | 90% of lines and branches | 100% of lines and branches at the macro | runs 014 and 015 |
| mutants | 85% and 70% caught | macro 100% and 95.0%, pair 93.3% and 90.0% with the survivor tests and run `copy_window` (96.7%/95.0% and 90.0%/75.0% before); each survivor answered in the verification plan by a catching run or a written reason | runs 017 and 018 |

Runs are recorded in `runs/`, with a table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutants checks at both levels,
synthesis, the macro's layout flow through placement, the clock tree, routing and the ECO, with the floorplan and scan check on the
placed and the final DEF, the hand-off views and their comparison with flat timing, the pair's layout flow to GDS with its drop
analysis and flat timing of every endpoint of the pair, the early sign-off runs of both levels, the equivalence checks of the
synthesized and the placed netlist against the RTL and of the final netlist against the placed one, the four-state reset check, the scan shift simulation on the final database and the proof of the
shift mode's hold exceptions. On a clean clone of commit 7b21b70 on a machine of 15 cores and 47 GB, `.ci/run` passed in
30 min 4 s with a peak resident memory of 5.2 GB (run 019). It fails on negative slack or router violations that `signoff/pending` does not list. `make signoff` adds the GDS, the macro's whole sign-off run, beside it the pair's run of every check but `levels`, `power` and `ir` and then the project's own checks, and last those three pair checks, which read the macro's run of the same GDS (each instance draws the power that run reports); it keeps each step's time in
`build/signoff/duration.txt`.

Other targets: `make synth`, `make place`, `make bench` (the testbench on the RTL, every run), `make four-state`,
`make scan-shift`, `make equivalence-synth`, `make check-floorplan`, `make cts route eco gds`, `make hold-ends` (hold ends of the
tree before repair, by cause), `make cell-report` (the cells each stage adds, and the hold buffers by the pins they delay),
`make views` (the LEF abstract,
Liberty models, netlist, SPEF, SDC and pin order for the top), `make views-check` (the models against flat timing), `make handoff` (the views, GDS, netlist, SPEF and SDC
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

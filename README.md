# Chamois-MDET

Chamois-MDET is a 4x4 soft-output trellis MIMO detector for Wi-Fi 7 receive, hardened as a flat ASAP7 macro (`mdet`) at
1.44 GHz. It searches the eight real layers of a QR-decomposed tone as a trellis of up to 16 PAM states, keeps the best path into
every state, and turns the 16 final candidates into 32 max-log LLRs of 6 bits, one tone every 16 cycles. Sixteen SRAMs hold the R
matrices of a packet and a ping-pong of received vectors. Instances are abutted in a row (`mdet_pair` is the two-instance top),
chained by a register ring and a symbol strobe.

![Placed mdet, run 003](doc/images/mdet_placed.png)

The picture is the placed macro of run 003 (`make doc-picture`): the R SRAM column pairs in the west, the sample pairs east of
them, the loop datapath east of the SRAMs and the south-east notch left free for the top level's deinterleaver SRAM.

![Routed mdet, run 011](doc/images/mdet_routed.png)

The routed macro after the ECO of run 011 (the layout of the whole sign-off run 013, drawn by `flow/picture.tcl` as `make doc-picture-routed` does), with signal and clock wires on M2 to M7.

**Sign-off status.** The macro is signed off on the layout of run 011: its whole sign-off run 013 (commit d6635c6) gave
SIGNOFF PASS, 28 checks with DRC, LVS, crossings, slack, electrical, power, IR drop, the routing trace and the constraint audits
among them, and 6 not applicable. It reads +10.7 ps of setup at SS and +5.1 ps of hold at FF in both modes, where run 009 had
failed on hold, one slew and two unbuffered inputs. **The pair is not signed off**, and neither is the layout that this
checkout's flow now builds (run 012), which has had no sign-off run.

The pair's checks were run on the same macro (run pair-004, every check but `levels`, which needs the macro's whole run in the
same build): 25 pass, DRC and LVS among them, and `levels` passes in a run of its own against run 013. Crossings missed one entry for the scan inputs in functional mode, which the
configuration now gives (9 of 9 in a run of its own), and the static drop of the pair's own grid (1.89% on VDD, 1.31% on VSS
against its 1.0% share) stays open with its cause in `signoff/pending`. The flow of this checkout builds run 012, which adds a clock tree and
repairs on the extraction's own wire values. It meets setup and hold after routing, and it has had no sign-off run yet. Every known
miss is listed in `signoff/pending`.

**RTL freeze.** The RTL is frozen. The synthesized netlist has 130,416 cells (19,957 um2), the database after the ECO 181,842
cells (run 012) beside 16 SRAMs of 33,580 um2 in total, and the outline at 62% planned utilization is 456.84 x 228.42 um with a
114.21 x 76.14 um notch (section RTL freeze of the plan). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk | 1.44 GHz (0.694 ns) at SS, 5% OCV | sign-off +10.7 ps at SS on the layout of run 011; the flow reads +11.8 ps on run 012 | runs 013, 012 |
| hold | met at SS and FF | sign-off +15.6 ps at SS, +9.4 ps at TT, +5.1 ps at FF in both modes on run 011 | run 013 |
| router violations | none | 0; the sign-off routing trace passes | runs 011, 012, 013 |
| throughput | at least 90.0 M tones/s | 90.06 M tones/s (one word every 16.000 cycles) | sign-off bench, run `workload` |
| two instances | 180 M tones/s | 180.12 M tones/s | pair bench, run `workload` |
| latency, R read to LLR | at most 128 cycles | 128 by construction, asserted in the RTL; 146 of 150 cycles from a half's close | bench |
| results | bit-exact to the reference model | every LLR word of 11 runs matches | sign-off bench |
| cells | planned 130,416 (the plan's measured size), at most 160,000 synthesized | 130,416 synthesized; 176,690 after the ECO (run 011), 181,842 (run 012) | runs 003, 011, 012 |
| die area | at most 104,352 um2 (the frozen outline) | 104,351 um2, 456.84 x 228.42 um | run 013 |
| SLVT share | at most 35% | 27.0% (run 011), 27.7% (run 012) of the routed cells | runs 011, 012 |
| utilization | 62% at the floorplan | 61.9% | run 003 |
| clock insertion and skew | at most 380 ps and 60 ps | 325 ps and 57.1 ps at SS, 51.4 ps at TT and FF (run 011); 329 ps and 56.9 ps at SS (run 012) | runs 011, 012 |
| output slew at the macro's pins | at most 320 ps (the top's limit) | 178 ps at SS (479 ps before run 011) | run 011, `make views-check` |
| static IR drop | at most 2.0% a rail in the macro, 1.0% in the pair | macro 1.31% VDD, 1.34% VSS; the pair 1.89% and 1.31% (listed) | runs 013, pair-004 |
| power | estimated on the workload | 315.5 mW at TT (140.2 mW of it the SRAMs' Liberty power and stated estimate) | run 013 |
| Liberty models against flat timing | within 10 ps or 3% | worst 6.5 ps at SS, 4.4 ps at TT, 3.1 ps at FF over 3,340 arcs a corner, transitions and scan arcs included | run 011, `make views-check` |
| abutted pair on ring and strobe | setup and hold met at SS and FF | strobe +175.5 ps setup at SS and +155.9 ps hold at FF from the models; flat timing of every endpoint of the pair meets at SS and FF in both modes | run pair-004, `make pair-flat` |
| pair port budgets | the macro's, from its register arrival | +7.6 ps setup at SS, +22.6 ps hold at FF | run pair-004 |
| equivalence with the RTL | proved | synthesized and placed netlists proved by the equivalence checker, the final netlist proved equal to the placed one in the open tools | CI |
| whole sign-off of the macro | SIGNOFF PASS | SIGNOFF PASS on the layout of run 011 (commit d6635c6), 28 checks | run 013 |
| sign-off of the pair | SIGNOFF PASS | no whole run on this macro; every check but levels run: 25 pass, DRC and LVS among them; crossings failed on one missing entry, since given (9 of 9 in a run of its own); the drop is open (listed) | run pair-004 |
| coverage | 90% of lines and branches | 100% of lines and branches at the macro | run 013 |
| mutants | 85% and 70% caught | passed at both levels; the pair's survivors are explained in the verification plan | runs 013, pair-004 |

Runs are recorded in `runs/`, with a table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutants checks at both levels,
synthesis, the macro's layout flow through placement, the clock tree, routing and the ECO, with the floorplan and scan check on the
placed and the final DEF, the hand-off views and their comparison with flat timing, the pair's layout flow to GDS with its drop
analysis and flat timing of every endpoint of the pair, the early sign-off runs of both levels, the equivalence checks of the
synthesized and the placed netlist against the RTL and of the final netlist against the placed one, the four-state reset check, the scan shift simulation on the final database and the proof of the
shift mode's hold exceptions. It fails on negative slack or router violations that `signoff/pending` does not list. `make signoff` adds the GDS, the macro's whole sign-off run, beside it the pair's run of every check but `levels` and then the project's own checks, and last the pair's `levels` check against the macro's run; it keeps each step's time in
`build/signoff/duration.txt`.

Other targets: `make synth`, `make place`, `make bench` (the testbench on the RTL, every run), `make four-state`,
`make scan-shift`, `make equivalence-synth`, `make check-floorplan`, `make cts route eco gds`, `make views` (the LEF abstract,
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

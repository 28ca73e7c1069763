# Chamois-MDET

Chamois-MDET is a 4x4 soft-output trellis MIMO detector for Wi-Fi 7 receive, hardened as a flat ASAP7 macro (`mdet`) at
1.44 GHz. It searches the eight real layers of a QR-decomposed tone as a trellis of up to 16 PAM states, keeps the best path into
every state, and turns the 16 final candidates into 32 max-log LLRs of 6 bits, one tone every 16 cycles. Sixteen SRAMs hold the R
matrices of a packet and a ping-pong of received vectors. Instances are abutted in a row (`mdet_pair` is the two-instance top),
chained by a register ring and a symbol strobe.

![Placed mdet, run 003](doc/images/mdet_placed.png)

The picture is the placed macro of run 003 (`make doc-picture`): the R SRAM column pairs in the west, the sample pairs east of
them, the loop datapath east of the SRAMs and the south-east notch left free for the top level's deinterleaver SRAM.

![Routed mdet, run 010](doc/images/mdet_routed.png)

The routed macro after the ECO of run 010 (`make doc-picture-routed`), with signal and clock wires on M2 to M7.

**The design is not signed off.** The first whole sign-off run finished on the ECO layout of run 006 (run 009): 26 checks
passed, DRC, LVS, the routing trace, power and IR drop among them, and it failed on hold at FF (-1.8 ps functional, -6.6 ps in
shift mode), one slew 0.5 ps over its limit and two unbuffered inputs. The flow now extracts with via resistance, as sign-off
does, and repairs hold in both modes, slew and port buffers in its ECO (run 010). On that layout sign-off's slack and
electrical checks pass when run alone, and no whole run has been made yet. The pair is routed to GDS from the macro's views
(run pair-001), and its whole run (pair-002) passes 21 checks, DRC and LVS among them; its port budgets, drop, link
parasitics, port buffers and a power-up assertion are open. Every known miss is listed in `signoff/pending`.

**RTL freeze.** The RTL is frozen. The synthesized netlist has 130,416 cells (19,957 um2, run 003), the database after the ECO
174,199 cells (26,065 um2, run 006) beside 16 SRAMs of 33,580 um2 in total, and the outline at 62% planned utilization is
456.84 x 228.42 um with a 114.21 x 76.14 um notch (section RTL freeze of the plan). A later RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk | 1.44 GHz (0.694 ns) at SS, 5% OCV | sign-off +9.1 ps on the layout of run 006, +3.2 ps on that of run 010 (slack check alone) | runs 009, 010 |
| hold | met at SS and FF | sign-off -1.8 ps at FF (functional), -6.6 ps (shift) on run 006; +7.6 ps at SS and +5.1 ps at FF in both modes on run 010 | runs 009, 010 |
| router violations | none | 0; the sign-off routing trace passes | runs 009, 010 |
| throughput | at least 90.0 M tones/s | 90.06 M tones/s (one word every 16.000 cycles) | sign-off bench, run `workload` |
| two instances | 180 M tones/s | 180.12 M tones/s | pair bench, run `workload` |
| latency, R read to LLR | at most 128 cycles | 128 by construction, asserted in the RTL; 146 of 150 cycles from a half's close | bench |
| results | bit-exact to the reference model | every LLR word of 11 runs matches | sign-off bench |
| cells | about 80,000 planned, at most 100,000 | 130,416 synthesized (over the plan, under the 160,000 limit); 174,774 after the ECO | runs 003, 010 |
| SLVT share | at most 35% | 21.1% of the routed cells | run 010 |
| utilization | 62% at the floorplan | 61.9% | run 003 |
| loop region density | at most 65% | 44.3% | run 003 |
| clock insertion and skew | at most 380 ps and 60 ps | 339 ps and 61.1 ps at SS (skew listed), 266 and 50.6 at TT, 233 and 50.8 at FF | run 010 |
| static IR drop | at most 2.0% a rail in the macro, 1.0% in the pair | 1.33% VDD, 1.74% VSS in the macro; the pair 2.48% and 1.92% (listed) | runs 009, pair-002 |
| power | estimated on the workload | 312.9 mW at TT (140.2 mW of it the SRAMs' stated estimate) | run 009 |
| Liberty models against flat timing | within 10 ps or 3% | worst 3.3 ps at SS, 1.8 ps at TT, 1.5 ps at FF, 2,320 arcs a corner | `make views-check` |
| abutted pair on ring and strobe | setup and hold met at SS and FF | from the models +154.7 ps setup at SS, +160.9 ps hold at FF; flat within 0.6 ps | run pair-001 |
| equivalence with the RTL | proved | synthesized and placed netlists proved; the netlist after the tree gave no answer (listed) | CI |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, slack and electrical fail (run 006 layout) | run 009 |
| whole sign-off of the pair | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, DRC and LVS among them; parasitics, electrical, crossings (since listed), gatesim, IR drop and levels fail, the port budgets are open, each listed | run pair-002 |
| coverage | 90% of lines and branches | passed | sign-off `coverage` |
| mutants | 85% and 70% caught | passed, 3 survivors explained | sign-off `mutants`, doc/verification.rst |

Runs are recorded in `runs/`, with a table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutants checks at both levels,
synthesis, the macro's layout flow through placement, the clock tree, routing and the ECO, with the floorplan and scan check on the
placed and the final DEF, the hand-off views and their comparison with flat timing, the pair's layout flow to GDS with its drop
analysis and flat timing of the links, the early sign-off runs of both levels, the equivalence checks of the synthesized and the
placed netlist against the RTL, the four-state reset check, the scan shift simulation on the final database and the proof of the
shift mode's hold exceptions. It fails on negative slack or router violations that `signoff/pending` does not list. `make signoff` adds the GDS and the whole sign-off run of every level.

Other targets: `make synth`, `make place`, `make bench` (the testbench on the RTL, every run), `make four-state`,
`make scan-shift`, `make equivalence-synth`, `make check-floorplan`, `make cts route eco gds`, `make views` (the LEF abstract,
Liberty models, netlist, SPEF, SDC and pin order for the top), `make views-check` (the models against flat timing), and for the
pair `make pair-layout pair-flat`. Outputs go to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (its configurations are in `signoff/`; only SIGNOFF PASS is signed
off) and the tools that `tools/README.rst` lists with their versions and the step each runs. Everything that names a tool is in
`tools/`.

## Contents

| Folder | Content |
| --- | --- |
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the verification plan |
| `rtl/` | SystemVerilog, one module per file; `mdet.sv` is the macro, `mdet_pair.sv` the two-instance top |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tb/`, `tests/` | the testbenches, the SRAM models for simulation, the generated cases, the four-state and scan checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | the layout scripts by stage, the floorplan check |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

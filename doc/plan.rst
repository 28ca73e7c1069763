Chamois-MDET plan
=================

Chamois-MDET is a soft-output trellis detector for 4x4 spatial multiplexing in a Wi-Fi 7 receiver. It is hardened as a flat ASAP7
macro (``mdet``) that closes at 1.44 GHz and is arrayed in a row by the baseband: four instances in the access-point SoC and two in
the handset combo chip. Each instance detects its share of a 320 MHz channel's 3,920 data tones, so four instances must carry
3,920 tones in a 13.6 us symbol, 72 million tones a second each. At one tone every 16 cycles an instance carries 90 million.

The ports, registers and every behaviour seen outside the macro are specified in the interface specification. This plan gives the
algorithm, the schedule, the floorplan, the clocking and the budgets behind them.

Algorithm
---------

The detector follows "Suboptimal MIMO Detector based on Viterbi Algorithm" (Lee and Park), Section 3. The upstream QR block gives,
for every tone, a real-valued 8x8 upper-triangular R and the rotated received vector, so the four complex streams become eight real
layers of PAM symbols. The layers are searched from layer 8 down to layer 1. The candidate symbols of a layer are trellis states, and
every state keeps its lowest path metric and its survivor (equations (6) to (8)). The 16 final states form the list for the
max-log LLRs of equation (5).

Three changes make the recursion fit the clock without a multiplier.

* R is diagonal-normalized. Row k is divided by its diagonal element, and the weight ``d[k]`` is carried in the diagonal slot. Once
  per tone, outside the recursion, the off-diagonal entries are rescaled to ``p[m][k] = d[m] r[m][k]`` and the initial residuals
  to ``Z[m] = d[m] y[m]``. Each state keeps the residuals of its undecided layers in this scaled form.
* The branch metric of level s at layer k, from a state with residual ``Z[k]``, is ``(Z[k] - d[k] s)^2``. The 16 products
  ``d[k] s`` are formed once a layer and shared by every source state.
* PAM levels are odd multiples of a power-of-two step, so the products ``d[k] s`` and ``p[m][k] s`` are shifts and adds. The
  product with the level's magnitude is rounded down and the level's sign applied afterwards, so that the residual update is one
  add or subtract.

Widths follow the reference model, which fixes every rounding and saturation.

=================== ======= =============================================================
Quantity            Bits    Rule
=================== ======= =============================================================
R, d, samples       12      signed, 8 fraction bits
p[m][k]             12      ``floor(d r / 256)``, saturated
residual Z          14      ``floor(d y / 256)`` at the start, saturated after each update
branch difference   12      ``Z - d s`` limited to +-2047
branch metric       16      ``c^2 / 64`` rounded down, at most 65,472
path metric         16      unsigned, saturating at 65,535
LLR                 6       ``(min0 - min1) NW / 1024`` truncated toward zero, limited to +-31
=================== ======= =============================================================

For lower modulations the unused states are masked. They carry the saturated metric, and a compare keeps the lower source on a tie,
so a masked state never wins.

Schedule
--------

The add-compare-select width W (``ACS_WIDTH``) sets how many of the 256 source-to-destination branches of a layer are evaluated in a
cycle: 16 W. A layer takes 16/W passes and a tone 128/W passes. The first plan evaluated W sources against all 16 destinations and
merged each destination's best with the best of the earlier pass. The design evaluates all 16 sources against W destinations
instead, so that each pass completes W destinations in one compare tree and no merge with a running best is needed. The number
of branches a cycle, the passes and the schedule are the same. The recursion is a loop of seven pipeline stages that holds seven tones, one in
each slot, and a slot issues one pass every seven cycles.

=== ================= ======================= ============= =======================
W   passes a layer    cycles of a tone        tone interval tones a second
=== ================= ======================= ============= =======================
4   4                 224                     32            45 M
8   2                 112                     16            90 M
16  1                 56                      8             180 M
=== ================= ======================= ============= =======================

W is 8. W = 4 cannot carry 72 M tones a second, and W = 16 doubles the branch-metric and compare-select logic beyond the size at
which one sign-off run fits the machine.

A tone may enter the loop only on a 16-cycle issue slot. Because 16 and 7 have no common factor, seven consecutive tones occupy
seven different slots, and tone i + 7 enters a slot in the cycle that tone i leaves it. The slot contexts rotate through the seven
stage registers, so no stage needs a read multiplexer for its slot.

======= ================================================================================================
Stage   Work at W = 8
======= ================================================================================================
1       subtract the pass's 8 products ``d[k] s`` from the 16 source residuals, limit to +-2047
2       128 squares
3       source metric added with saturation, compare-select 16 candidates to 8 for each destination
4       compare-select, 8 to 4
5       compare-select, 4 to 2
6       compare-select, 2 to 1; products ``p[m][k] s`` and the next layer's ``d[k] s`` formed
7       on a layer's last pass: residual multiplexer by predecessor, residual update, survivor update, masking
======= ================================================================================================

The multiplies for the initial residuals and the rescaled R run in stages 3 to 5 of a pass that does not yet need them (the first
pass of layer 8 forms ``d[m] y[m]``, every last pass the next column's ``d[m] r[m][k]``), so no multiplier is on the recursion.
The eight results of a layer's first pass are held in the context until stage 7 of the second pass updates all 16 states.

ASAP7's flops that have a scan twin offer only an inverted output. Alternate stage banks of the rotating context therefore store the
complement of their content, so that a bit that only passes through a stage goes from one flop's output straight into the next
flop, and the one inversion left at the wrap from stage 7 to stage 1 is taken inside the injection multiplexer.

**Latency.** The budget from a tone's first R read to its LLR word is 128 cycles:

=============================================== ======
Step                                            Cycles
=============================================== ======
two R words and the sample read, set-up         4
loop, 16 passes of 7 cycles                     112
LLR unit                                        10
output registers                                2
total                                           128
=============================================== ======

**Output buffer.** A tone is issued only when an output-buffer entry is reserved for it. The credit returns one or two cycles after the
LLR handshake, so a tone holds its entry for about 130 cycles from issue. At one tone every 16 cycles that needs 9 entries, and the
buffer has 10.

Memories
--------

================ ===================== ===== ================ ==============================================================
Memory           Macro                 Count Size (um)        Mapping
================ ===================== ===== ================ ==============================================================
R                fakeram7_256x256      8     33.25 x 84       tone t in bank t mod 8, words 2(t div 8) and 2(t div 8) + 1
samples          fakeram_256x128       8     16.72 x 84       half h in banks 4h to 4h + 3, tone t in bank t mod 4, address
                                                              t div 4
================ ===================== ===== ================ ==============================================================

The R memory holds one packet of up to 1,024 tones. The sample memory is a ping-pong of two halves, and a sample word holds 96 bits
of data and a 16-bit fill tag. A write and a read never meet in one bank, because the detector reads the half that is not being
filled and R is written only when the detector is idle. Both macros have a single port and a typical-only Liberty view, so their
timing figures are estimates, derated by 10%.

Size
----

The slot context holds, for each of the seven slots, 16 states of metric (16 bits) and a 102-bit word that packs the residuals still
needed (14 bits each, the current layer's first) with the survivor fields of the decided layers, the first pass's eight results,
the tone's R and weights and the products of the current layer. The residual multiplexer is 16 destinations of 102 bits, each
16 to 1.

The planned size at W = 8 is the measured size of the frozen RTL's netlist, 130,416 synthesized cells of 19,957 um2 with 31,097
flops and 63 clock gates (run 003). The cell report of the current synthesis of the frozen RTL, which gives the same count,
splits it by unit and counts each gate with the unit of the register or SRAM that it feeds.

=============================================================== ======== ======== ===========
Unit                                                            Cells    Flops    Area (um2)
=============================================================== ======== ======== ===========
loop (``u_resid``)                                              111,179  25,722   16,949.7
LLR unit and output buffer (``u_llr``)                          12,848   3,329    2,007.7
R buffer (``u_rbuf``), with 8 SRAMs                             3,188    1,235    544.7
sample buffer (``u_sbuf``), with 8 SRAMs                        2,079    560      314.5
register-ring slave (``u_ring``)                                527      173      79.4
sequencer (``u_seq``)                                           368      74       49.6
reset synchronizers                                             8        4        1.4
output ports (202 inverters, 16 buffers, a tie)                 219      0        10.0
total                                                           130,416  31,097   19,957.0
=============================================================== ======== ======== ===========

Within the loop, the same report taken two levels deep gives:

=============================================================== ======== ======== ===========
Part of the loop                                                Cells    Flops    Area (um2)
=============================================================== ======== ======== ===========
branch metrics (``u_bm``), 128 squares and their pipeline       50,628   4,672    6,401.2
compare-select (``u_acs``)                                      4,693    1,040    625.6
context bank 1, with the stage-7 multiplexer and update         29,989   2,593    3,936.5
context banks 2 to 7                                            16,134   15,558   4,591.7
entry, products and control, outside the banks                  9,735    1,859    1,394.8
=============================================================== ======== ======== ===========

The large parts are fixed by the exact arithmetic: 128 branch metrics of about 400 cells each, 18,151 flops of slot context, and
the 16-wide residual multiplexer and update. Scan, the clock tree, repair and the ECO take the layout to 181,842 cells (run 014).

Before synthesis the size was an estimate of 90,000 cells, with a ceiling of 100,000 synthesized cells because scan, the clock
tree and repair add to it and the layout had to fit one sign-off run. Three recorded attempts missed that ceiling:

* complemented context banks, the samples and final bundle taken out of the rotating context and a decoded source
  multiplexer, found from the count of the first full synthesis (147,679 cells, run 001), which cut it to 130,416 (run 003)
* squarers from shared partial products and a stage 7 that finalizes each pass's destinations, also proposed from run 001,
  which were measured and rejected (run 003)
* four further levers on the loop and the LLR unit, which reached 129,759 at best, within the swing of about 1,000 cells
  between synthesis runs, and were not taken (run 004)

The ceiling is therefore replaced by the measured size, with nothing padded and no function cut. W stays 8, because W = 4 would
carry 45 M tones a second, half the specification's goal of 90 M tones a second. At this size the macro's whole sign-off run
took 1 hour 57 minutes beside the pair's checks, and the whole ``make signoff`` 2 hours 11 minutes with a peak of 27.2 GB of
resident memory (run 014), so the macro fits one run on the machine.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. It has changed twice since: for the three reset faults F2 to F4 of
*Chamois-MDET design review*, which added five gates, a synchronizer and the checks of the configuration copy, and for finding F5,
which took the gates off ``strobe_out`` and ``ring_out_frame`` again. The figures below are from the synthesized netlist and the
database after the ECO of run 027, on that RTL.

=================================== ======================================================
Figure                              Value
=================================== ======================================================
synthesized cells                   131,818 (20,113 um2), 31,099 flops
cells after scan, tree, repair, ECO 152,022 without taps, fillers, SRAMs and the 1,800 spare cells
SRAMs                               16 macros, 33,580 um2
outline at 62% utilization          448.20 x 224.10 um, notch 112.05 x 74.79 um at the south-east corner
notched core                        90,253 um2, 62.0% at the floorplan, 64.9% after the ECO
line and branch coverage            100% (638 lines, 229 branches), sign-off ``coverage``, run in CI
=================================== ======================================================

A later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded with that reason in
*Chamois-MDET design review*.

Floorplan
---------

The outline is a rectangle of 2:1 with its south-east corner notched by a quarter of the width and a third of the height, where the
top level places its deinterleaver SRAM. Utilization is the area of standard cells and SRAMs over the notched core, and starts at
62%. The notched core is 11/12 of the rectangle, so for cell area A and SRAM area 33,580 um2 the height is
``H = sqrt((A + 33,580) / 0.62 * 6 / 11)`` and the width 2H. With the estimate of 20,200 um2 of cells this gives 435 x 218 um and a
109 x 73 um notch.

The floorplan script sizes the outline from the synthesized cell area and the exact area of the scan flops that replace the plain
ones, with no allowance for the clock tree and repair, which fill the core from 62% at the floorplan to about 65% after the ECO.
With the netlist of run 027 (20,113 um2 of cells, 2,267 um2 added by the scan swap on 31,099 flops, 33,580 um2 of SRAM) the die is
448.20 x 224.10 um with a 112.05 x 74.79 um notch, and the notched core of 90,253 um2 is at 62.0% after the rows are rounded. The
SRAM block is 242.5 um wide, the bands above and below it are 26.7 um, and the loop region is 203.0 x 146.6 um.

* The 16 SRAMs stand in four column pairs on the west side, two macros high (168 um), with a band of about 25 um above and below. In
  each pair one column is mirrored so that both columns' pin edges face a shared channel of about 10 um (R) or 8 um (samples). The
  macros block only M1 to M4, so buses leave the channels over them on M5 to M7. The R pairs lie west of the sample pairs.
* R write data runs from the north pins down the channels, with input registers at the pins and a second register stage at each
  channel. Read data leaves the channels and runs east to the datapath. Its first registers sit east of the SRAM block, so that no
  flop lies in the far south-west corner of the clock tree.
* The loop datapath fills the region east of the SRAMs and north of the notch, held to at most 65% density. The LLR unit lies west
  of the notch near the south pins.
* R pins stand above the R pairs and sample pins above the sample pairs. Clocks and resets are at the middle of the north edge and
  scan at its east end. LLR pins lie on the south edge west of the notch. Ring and strobe pins are in the upper two-thirds of the
  west and east edges, each east pin at the height and on the layer of its west partner, so that abutted instances connect without
  top-level wires.
* The notch holds no cells, rows, pins, wires or straps.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps across the whole block. The M7 straps are the supply pins, on which
the chip's M8/M9 grid lands. SRAM supply pins on M4 are joined by M5 straps over the macros. For IR analysis each fakeram7_256x256 is
counted at 6 mW and each fakeram_256x128 at 3.5 mW (estimates). The static drop limit of 3% a rail is shared between the levels:
2.0% inside the macro and 1.0% in the pair's grid above it.

Sign-off counts both the SRAMs' Liberty power and these estimates. The specification's limits give the estimates as SRAM power
for sign-off, which adds them to every instance of each SRAM on top of the power that the SRAM's Liberty view gives on the
workload. The macro's own configuration sets no SRAM power, and its SRAM entries name only the simulation models, so the Liberty
views are the platform's ``fakeram7_256x256.lib`` and ``fakeram_256x128.lib``. Both carry the same power for either size:
1.345 pJ on each clock edge, 0.013 pJ on each transition of the enable, write enable, address and write data pins, and 128.9 uW
of leakage. The SRAM clocks are not gated, so on the workload each SRAM clock pin switches 2.88 x 10^9 times a second and draws
3.88 mW. Sign-off's list of instances (run 015) gives each SRAM 4.01 mW of Liberty power and the 16 SRAMs 64.2 mW, which
with the estimates' 76 mW (8 x 6 mW and 8 x 3.5 mW) makes the 140.2 mW that sign-off reports for the SRAMs (runs 014 and 015).
The rest of the macro draws 176.2 mW, for 316.4 mW in all. The SRAMs' share of the
macro's power and static drop therefore lies above the specification's estimates, and remains an estimate.

Clocks and modes
----------------

=========== ===================== =================== =======================================================
Clock       Functional mode       Scan shift mode     Notes
=========== ===================== =================== =======================================================
core_clk    0.694 ns (1.44 GHz)   5.0 ns              4.5 times the 320 MHz sample clock
ring_clk    10 ns (100 MHz)       5.0 ns              asynchronous to core_clk
=========== ===================== =================== =======================================================

Setup uncertainty is 21 ps and hold uncertainty 8 ps. Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, with 5% on-chip variation on cells and nets, and 10% on the SRAMs' typical-only view.

**Stage budget.** Of the 694 ps period, clock-to-output (about 45 ps at SS), setup (about 25 ps), the 21 ps of uncertainty and the
5% derate on the data path (about 30 ps) leave about 570 ps of logic in every loop stage before wire delay, and about 480 ps
after it.

**Clock tree.** ``core_clk`` enters at the middle of the north edge. A trunk on M6 and M7 runs to the datapath with at most two levels
of buffering below it, and the SRAM clock pins hang on the register tree rather than a separate macro tree. Insertion must stay at
or under 380 ps and skew at or under 60 ps at every corner, so that the array balances. The tree is built by the tool's own builder
with SLVT BUFx12f buffers, aimed at a 45 ps slew at the registers. Every slot bank's registers spread over nearly the whole core, so
each clock gate is first moved to the middle of its registers and copied where the builder needs it. The SRAM clock pins stay on the
register tree, where the builder clocks them inside the registers' window. After the ECO the tree measures 361.8 ps of insertion
and 52.4 ps of skew at SS, 36.3 ps at TT and 33.7 ps at FF (run 028). The farthest registers from the pin would be
those in the south-west corner, about 375 um away, so the first read registers are kept east of the SRAM block.

**ring_clk tree.** The ring's 112 registers need only a two-level tree, which alone reaches them about 70 ps after the pin at
SS. In scan shift one tester clock drives both clock ports, and the first and last flops of every chain must lie within 250 ps
of their mean arrival, while the chain that hosts the ring flops ends on one of them. Buffers in front of the ring tree's root
therefore bring the ring registers' mean arrival to within 215 ps of the core registers' at SS, which takes five BUFx4f
(run 028). The ring ports are timed from the ring registers' own mean arrival and every crossing is bounded without clock
latency, so neither the ring's port budgets nor the crossings move with this delay.

**Port budgets.** Inputs and outputs are timed from the mean clock arrival at the registers.

============================= ============================================== ==========
Ports                         Budget outside the macro                       Delay
============================= ============================================== ==========
``r_*``, ``smp_*``            50% of the core period (the QR block is far)   347 ps
``llr_*``                     35% of the core period (deinterleaver in the   243 ps
                              notch)
``strobe_*``                  40% of the core period, registered at the pin  278 ps
                              with no gate after the register
``ring_*``                    40% of the ring period, registered at the pin  4,000 ps
                              with no gate after the register
``scan_*`` (shift mode)       40% of the shift period                        2,000 ps
============================= ============================================== ==========

**Resets and crossings.** ASAP7 scan flops have no asynchronous reset, so every reset is synchronous, and each reset pin passes a
two-flop synchronizer in its own domain. The synchronized reset is ORed into every clock-gate enable that feeds a reset flop, and
it gates ``r_ready``, ``smp_ready`` and ``llr_valid``, whose registers fall one edge after the logic has taken the reset.
``strobe_out`` and ``ring_out_frame`` stay registered at the pin and fall one edge later than the logic.
Configuration crosses from ``ring_clk`` to ``core_clk`` as held data qualified by a toggle through a two-flop synchronizer, and in
core reset also while the ring's running flag, through a synchronizer of its own, shows the ring held at its reset values. Status
crosses back by request and acknowledge into shadow registers. Every crossing is bounded by a maximum delay of one core period with
the hold check removed.

**Test.** The design is full scan with 16 chains shifted at 200 MHz. Flops are swapped for scan flops after the floorplan and the
chains are stitched by location after the first global placement. The ``ring_clk`` flops sit in their own part of a chain behind a
lockup latch. Clock gates are used throughout, each with its test enable tied to ``scan_en``.

Layout repairs
--------------

Release 1.1 keeps the RTL, the outline, the pins and the frequency of release 1.0 and lays the base again with fewer cells.
Release 1.0's figures here are from its flow rebuilt on this checkout, which gives run 014's 181,842 cells, and from the
hold-end report (``flow/report_hold_ends.tcl``, ``make hold-ends``) on its tree before any repair. The analysis and the
trials of the new flow are recorded in run 020.

**Where release 1.0's cells went.** ``flow/cell_origin.py`` (``make cell-report``) sorts every cell that a stage adds by the
name that its step gives it. Of release 1.0's 51,426 added cells, 28,303 were hold buffers (23,230 after the tree, 5,054 on
global routes, 16 in the ECO), 18,258 setup buffers and inverters (17,253 of them kept by the timing-driven global placement,
which buffered and sized while the cells were still spreading), 14,273 cells of logic cones that repair rebuilt, 1,499 clock
buffers, gate copies and their enable buffers, 90 copies of logic gates, 126 buffers of design repair and 132 tie cells, the
lockup latch and a port buffer; the final database no longer held 11,255 of the synthesized cells. The stitch's scan enable
tree was taken apart by the placement and counted among the setup buffers. On global routes 395 missing ends took 4,744
buffers, since the repair padded every end that met its margin narrowly as well.

**Hold at its cause.** On release 1.0's tree before repair, 22,882 ends read under the 10 ps margin at FF: 12,676 scan inputs
(5,094 under 0 ps), 9,689 data inputs (2,507 under 0 ps) and 517 SRAM pins. Their median clock offset, late capture against
early launch with the derates, was 30 ps, and 19,313 of them ran from one context bank's register to the next one's. A scan hop
has 33 ps of clock-to-QN against 7.5 ps of SI hold time and 8 ps of uncertainty, so it needs no padding where its two flops
share a leaf of the tree. The three causes and their remedies:

* The chains were stitched in bands after the first placement, before the tree. ``flow/scan_reorder.tcl`` stitches them again
  after the tree, leaf net by leaf net, the leaves in serpentine bands of 10 um over their centroids and the flops of a leaf
  nearest first. The chains keep their lengths, inputs, last flops, lockup latch and ``ring_clk`` part. On release 1.0's own
  tree this took the scan inputs under the margin from 12,676 to 519.
* Each of the seven bank gates clocked 2,600 to 4,600 registers over the loop region with a tree of its own, so a bit passing
  from one bank to the next crossed two trees that share only the root. ``flow/gate_clone.tcl`` copies every gate with more than
  400 registers into tiles of 25 um before the tree (398 copies of 9 gates in run 021), each an ICGx4 that drives its tile's
  registers itself; the copies of the seven banks in a tile stand together, so that the tree reaches them from one buffer.
* Hold repair padded each end with buffers. It may now take the kit's delay cells, one cell an end, after the tree and on
  global routes, and it pads only ends that miss its margin.

On the tree of run 021 before repair, the hold-end report reads 4,222 ends under the 10 ps margin at FF: 2,511 scan
inputs (166 under 0 ps), 1,000 data inputs (371 under 0 ps) and 711 SRAM pins (637 under 0 ps). Of the final database's
2,296 hold buffers (``flow/hold_causes.py``, which follows each chain of them to the pin that it delays), 1,234 delay data
inputs (677 of them between banks, 453 behind the ``r_data`` and ``smp_data`` inputs, whose budget counts from the mean clock
arrival), 827 SRAM write-data pins, 207 scan inputs and 28 other pins; release 1.0's 28,303 delayed 14,206 scan inputs, 12,727
data inputs (21,623 of both between banks), 898 SRAM pins and 472 other pins.

**Repair margins.** The ECO repairs hold on the routed extraction and brings every end to 5 ps, which gave release 1.0 its
5.1 ps at FF in sign-off. Each earlier stage's margin is that aim plus the 95th percentile of the amount by which its estimate
read hold better than the routed extraction, over the ends that the estimate put under 15 ps, rounded up to whole picoseconds
(``flow/hold_ends.py gap``, on the layout of run 020's trial O):

=========================== ======================= =========================== ==========
Stage                       Ends under 15 ps        Estimate minus routed,      Margin
                            at the estimate         median / 95th percentile
=========================== ======================= =========================== ==========
after the tree (placement   1,959                   -0.1 / +3.9 ps              9 ps
estimate)
global route                2,231                   -0.6 / +2.2 ps              8 ps
ECO (routed extraction)     --                      --                          5 ps
=========================== ======================= =========================== ==========

Release 1.0's flow read +3.2 and +4.1 ps for the same percentiles. Setup keeps no margin of the flow's own before routing, as the
repair aims 1 to 1.5% of the period further on placements by itself, and the ECO aims 15 ps: the rerouted nets cost about
7 ps after extraction (run 006), and the release keeps release 1.0's 12.3 ps.

**Placement and setup repair.** Global placement keeps no buffering or sizing of its own (``-keep_resize_below_overflow 0``):
design repair and setup repair run once the cells stand. The target density is 0.70 where it was 0.60, which with the shorter
wires took 4,000 to 5,800 cells off in run 020's trials. The tree sizes its SLVT buffers by load from BUFx4f, BUFx6f and BUFx12f,
which met the loop from bank 7 to bank 1 where BUFx12f alone left it at -3.7 ps. The registers at the end of input paths with
under 40 ps of setup slack after the tree, which sign-off holds within 30 ps of the mean clock arrival, get one to three clock
buffers that put them about 15 ps after the mean (``flow/port_clocks.tcl``; 5 registers and 9 buffers in run 021).

**Spare cells.** ``flow/spares.tcl`` places a group of 23 spare gates and 2 tie cells at each point of a grid of 13 x 7 over the
core (34.9 x 32.2 um) after global placement, a point on an SRAM, its halo or the notch taking the nearest free place within
half a pitch, and adds groups where registers lie farther than 25 um from any group, by a greedy cover on 5 um bins (70 groups
on the grid and 5 added, 1,875 cells, in run 021). A group holds three INVx2, two each of BUFx2, NAND2x1, NOR2x1, AND2x2,
OR2x2 and AO22x1, one each of XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1 and OAI22x1, and two DFFHQNx1, all RVT; the kit has
no two-input multiplexer, and an AO22x1 with an inverter of the group serves as one. Groups in the SRAM channels take a
narrower footprint of 2.7 or 2.16 um. Every input is tied low through the group's two TIELOx1, every output is open, the cells
and tie nets are dont_touch, and the cells are fixed once legal. Names are ``spare_X_Y_KIND_N`` and ``spare_X_Y_tie_N``, so that
``spare_*`` finds them. The floorplan check counts the groups, their mix, their share, their fixed status and the registers out
of their reach, and on the final database that no spare moved, changed or went.

**Release 1.1 against release 1.0.** The flow's own figures on the layout of run 021 (the committed flow
rebuilt on a clean clone, which gave trial R of run 020 again), and sign-off's on the same layout rebuilt in run 022.

================================================ ======================== ==================================================
Figure                                           Release 1.0 (run 014)    Release 1.1 layout (run 021, flow figures)
================================================ ======================== ==================================================
cells after the ECO, no taps, fillers, SRAMs     181,842                  151,652 (target at most 150,000: missed by 1,652,
or spare cells                                                            listed in ``signoff/pending``)
hold buffers in the final database               28,303                   2,296: 1,467 after the tree, 782 on global routes,
                                                                          47 in the ECO
SLVT share                                       27.7%                    34.7% (limit 35%)
setup at SS after the ECO                        +11.8 (sign-off 12.3) ps +16.3 ps
hold at SS and FF after the ECO                  +22.3 / +5.1 ps sign-off +24.7 / +5.1 ps
skew at SS, TT and FF; insertion at SS           56.9, 47.1, 45.3; 328.6  59.8, 47.8, 48.3; 315.8 ps
power on the workload at TT (sign-off's check)   316.4 mW                 304.0 mW (run 022; 303.6 mW on run 020's trial
                                                                          O, which differs in its hold margins)
setup at SS, hold at FF in sign-off              +12.3 / +5.1 ps          +16.4 / +5.1 ps (run 022)
spare cells                                      none                     75 groups, 1,875 cells
models against flat timing (SS, TT, FF)          7.1, 4.9, 3.4 ps         5.2, 2.3, 1.8 ps
================================================ ======================== ==================================================

Levels
------

============ =============================================================== ===============
Level        Content                                                         IR drop limit
============ =============================================================== ===============
mdet         the macro, flat, with its own testbench                         2.0% a rail
mdet_pair    two instances abutted, timed from mdet's SS, TT and FF models   1.0% a rail
============ =============================================================== ===============

Signals route on M1 to M7 at both levels, and the pair's grid uses M8 and M9. The pair is the abutted-pair check of the hand-off: its
ring and strobe paths must meet setup at SS and hold at SS and FF from the Liberty models. The pair's floorplan, grid and figures are given in the
Chamois-MDET pair document.

Risks
-----

================================================================ ===================================================================
Risk                                                             Plan
================================================================ ===================================================================
the compare-select recursion and residual multiplexer must close  the loop RTL first, placed timing at the slow corner before the rest
in seven stages                                                  is final
the 256-bit R bus fans out to eight banks, the sample bus to     input registers at the pins, a second register stage at each channel
eight more
the notch squeezes the LLR pins and unit into the L              the LLR unit west of the notch, its latency counted in the budget
a cell count above about 110,000 does not fit one sign-off run   W = 8, rotating slot contexts, widths at what the model needs, and
                                                                 the whole run at 130,416 cells passed (run 014)
================================================================ ===================================================================

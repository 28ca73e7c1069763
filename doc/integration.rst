Chamois-MDET integration notes
==============================

``mdet`` is a hard ASAP7 macro of 448.20 x 224.10 um with a notch of 112.05 x 74.79 um at its south-east corner. It runs on one
supply (VDD, VSS), on ``core_clk`` at 1.44 GHz and on ``ring_clk`` at 100 MHz, and is arrayed in a row of abutted instances that
pass the symbol strobe and the register ring from west to east. The chip places it from its LEF abstract, times it from its
Liberty models at SS, TT and FF, and lays its supply grid on the macro's M7 straps. The views and their checks are described in
*Chamois-MDET hand-off views*, and the behaviour at the ports in *Chamois-MDET interface specification*.

The figures below name the run that made them. The hand-off views are made from the layout of run 028, which keeps the netlist
and placement of run 027, on the RTL in which ``strobe_out`` and ``ring_out_frame`` come straight from their pin registers, and
builds a new clock tree. Run 028 built the flow from the clock tree through the views and their checks, the GDS, and the layout
and flat timing of the two-instance top ``mdet_pair`` on those views. Its sign-off has not been read, so the figures that only
sign-off gives (slack in sign-off, power and static drop), like those that only an older run measured, name the earlier run that
made them. The SRAMs have a typical-only timing view, and their power is the Liberty view's with the specification's estimate
added, so every figure that involves them (paths through an SRAM, power and IR drop) is an estimate.

Placement in a row
------------------

Every instance is placed in orientation R0, as both instances of the pair are. No other orientation has been tried. Instances
abut along their west and east edges, so the row pitch is the macro width.

================================== ==========================================================================================
Item                               Value
================================== ==========================================================================================
outline (LEF ``SIZE``)             448.20 x 224.10 um, ``CLASS BLOCK``
notch                              x 336.15 to 448.20 um, y 0 to 74.79 um from the macro's origin
row pitch                          448.20 um (instance k at k x 448.20 um from the first)
origin in y                        the same for every instance, on a 2.16 um grid (rows and M4 tracks) in the pair
width on the M5 tracks             9,337.5 pitches of 0.048 um
================================== ==========================================================================================

Because the width is an odd number of half M5 pitches, the north and south pins of every second instance lie half a pitch off
the M5 tracks of its neighbour. The top therefore needs an M5 track pattern of its own over each instance, as the pair has
(run pair-001). The west and east pins are on M4 and abut at equal heights. The router gives the ten link nets no wire, so
the pair draws one M4 wire over each abutting pin pair, which extraction then annotates (pair-003).

**Notch.** The notch holds the top's deinterleaver SRAM that the instance feeds. The macro has no cells, rows, pins, wires or
supply straps in it, and the abstract's obstructions, from the implants up to M7, are cut so that the notch is free on every
layer. The LEF ``SIZE`` is still the whole rectangle. No run has yet placed a macro inside the notch. The pair leaves both
notches empty and blocked on M1 to M9. The LLR pins lie on the south edge west of the notch, and their output budget of 35% of
the period covers the wire to that SRAM.

**Keep-outs.** Outside the notch the abstract blocks every layer up to M7, so top signals reach the macro only at its edge pins.
M8 and M9 over the macro are left to the chip's supply grid, and the pair routes its signals no higher than M7. In the pair, every
port has a buffer in line with its pin, in a strip of four rows in the north margin of 2.16 um, in strips under the LLR pins in
a south margin of 4.32 um and in rows of side margins of 1.728 um, so each port net and pin net is a short straight wire (runs
pair-003 and pair-004).

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, centred on the tracks of the macro's own grid. No pin lies on the edges of the
notch. The positions below are those of the abstract of run 028.

====== ====== ========================================================================== ========================
Edge   Layer  Pins                                                                       Span (um)
====== ====== ========================================================================== ========================
north  M5     ``r_data[0]`` to ``r_data[255]``, ``r_ready``, ``r_valid``                 x 1.644 to 156.252
north  M5     ``smp_data``, ``smp_ready``, ``smp_tone``, ``smp_valid``                   x 159.036 to 243.420
north  M5     ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``                 x 221.100 to 227.100
north  M5     ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``       x 413.724 to 445.692
south  M5     ``llr_data[0]`` to ``llr_data[191]``, ``llr_ready``, ``llr_valid``         x 180.348 to 319.644
west   M4     ``strobe_in``, ``ring_in_frame``, ``ring_in_data[7]`` to ``[0]``           y 200.556 to 218.556
east   M4     ``strobe_out``, ``ring_out_frame``, ``ring_out_data[7]`` to ``[0]``        y 200.556 to 218.556
====== ====== ========================================================================== ========================

The R pins stand above the R SRAM pairs and the sample pins above the sample pairs, with the clock and reset pins at the middle
of the edge inside the sample group. In all there are 403 pins on the north edge, 194 on the south edge and 10 on each side,
617 signal pins and the two supplies. The ten pins of each side edge are about 2 um apart, from the strobe at the south end to
bit 0 of the ring data at the north end, and each east pin is at the height of its west partner.

**Pin-order file.** ``mdet_pin_order.txt`` is written by ``flow/pin_order.py`` from the abstract and the final DEF's outline. A
pin line gives the edge, the index along it, the pin, its direction and layer, and the offset, width and depth of its shape in
um. Offsets are pin centres from the macro's origin, along x on the north and south edges (west to east) and along y on the west
and east edges (south to north). A strap line gives the supply net, the layer and the strap's rectangle.

Clocks
------

To balance with its own registers, the top's tree must reach each instance's ``core_clk`` pin earlier by the macro's insertion
delay, which the models give as their clock tree path arcs. The tree inside the macro has a limit of 380 ps of insertion and
60 ps of skew at every corner.

======= ====================== ====================== ===================== ======================
Corner  core_clk tree path     ring_clk tree path     core_clk insertion    core_clk skew inside
======= ====================== ====================== ===================== ======================
SS      285.3 to 335.9 ps      110.1 to 117.8 ps      361.8 ps              52.4 ps
TT      217.5 to 252.7 ps      84.8 to 90.6 ps        268.9 ps              36.3 ps
FF      178.0 to 211.1 ps      71.2 to 75.9 ps        222.2 ps              33.7 ps
======= ====================== ====================== ===================== ======================

The tree path arcs are those of the models of run 028 for a rising edge at zero input transition. Insertion and skew are the
routed tree's after the ECO, read from the extraction with via resistance (run 028), and all are within the limits, with 18.2 ps
left to the insertion limit at SS. The ``ring_clk`` tree has a delay of five BUFx4f buffers at its root, so that in scan shift,
where one clock drives both clock ports, the ring registers lie within the shift mode's window for the port registers around
their mean arrival. The mean clock arrival at the registers, from which the port budgets count, is 308.2 ps at SS, 233.8 ps at
TT and 193.9 ps at FF for ``core_clk`` and 114.0, 87.8 and 73.7 ps for ``ring_clk``, midway between early and late. The
``core_clk`` registers lie between 291.0 and 329.1 ps at SS. These figures are measured without the outside driving cell on the
clock port and are carried by the views in ``mdet_clock.toml`` (run 028),
described in *Chamois-MDET hand-off views*, section Clock arrival. Sign-off's own figure, the mean arrival at the port registers
under the functional constraints, is 333.3, 249.4 and 204.7 ps (run 028).

Between instances, a clock that reaches the receiving instance later than the sending one takes the same amount off the hold
slack of the link between them. With the pair's balanced buffer chains, the two ``core_clk`` pins are reached after 173.4 and
179.4 ps at SS, 6.0 ps apart, and 2.4 ps apart at FF (run 028). The links then meet hold by 158.3 ps (strobe) and 148.7 ps
(ring) at FF.

``ring_clk`` is asynchronous to ``core_clk`` and needs no phase relation with it, because every crossing inside the macro passes
a synchronizer or is qualified by one. The ring links between instances are timed as synchronous paths, so one ``ring_clk``
serves the whole row, as in the pair. In scan shift both clock ports are driven from one tester clock at 200 MHz.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a two-flop synchronizer in its own domain, after
which it acts synchronously. The clock of a domain must therefore run while its reset is low. A pin that is low at one rising edge
is a full reset. The domain's logic takes the reset at the third or fourth of its rising edges after the pin falls. ``r_ready``,
``smp_ready`` and ``llr_valid`` are low from that edge, and ``strobe_out`` and ``ring_out_frame``, which come straight from their
pin registers, from the next one. After the pin rises the logic takes the reset for the last time at the second edge, so no transfer
may be offered before the third edge, and ``r_ready`` is first high at the fourth.

=============== ========================================================== ==========================================================
Reset alone     While in reset                                             After it ends
=============== ========================================================== ==========================================================
``core_rst_n``  ``r_ready``, ``smp_ready``, ``llr_valid`` and              ``r_ready`` is first high at the fourth edge after the pin
                ``strobe_out`` are low, and no transfer is taken. Every    rises. ``smp_ready`` stays low for 256 cycles while the
                half is emptied, the R load returns to IDLE and every tone fill tags are cleared. The next packet takes the
                in flight is dropped. The ring keeps running, and the      configuration that the ring reads back.
                status registers read 0.
``ring_rst_n``  ``ring_out_frame`` is low. The ring registers return to    Every ring port works in the first cycle. The core takes
                their reset values, and the rest of a cut frame leaves     the reset values once, for the next packet. A packet in
                with ``ring_out_frame`` low. The core keeps detecting.     progress keeps the configuration it sampled.
=============== ========================================================== ==========================================================

The full effects are given in the interface specification, section Resets.

**Power-up.** Both resets are held low from power-up, with both clocks running. The order that the testbenches exercise with
traffic releases ``ring_rst_n`` first, after four ``ring_clk`` cycles, and ``core_rst_n`` 20 ``core_clk`` cycles later. In its
own reset the core copies the ring registers while the ring is held in reset, so the first packet then starts with the ring's
reset values. If ``core_rst_n`` is released before the ring's reset has acted (three ``ring_clk`` edges after ``ring_rst_n``
falls), the core's copy of the configuration is undefined until the ring's reset ends and its configuration event crosses into
``core_clk``, so no R word should be offered before then. The four-state simulation releases ``core_rst_n`` first and finds all
six control outputs known after reset.

At the top the reset pins are timed as asynchronous inputs, as in the pair's constraints. The wire from the top's reset source to
each macro pin is bounded by one ``core_clk`` period (694 ps), without a hold check. The setup and hold arcs that the models carry
at the reset pins are not used, because the macro bounds its own path from the pin to the synchronizer.

Strobe and register ring
------------------------

The strobe and the ring enter the row at the west edge of instance 0 and leave at the east edge of the last instance. Each
instance repeats ``strobe_in`` on ``strobe_out`` two ``core_clk`` cycles later, so instance k sees the row's strobe 2k cycles
after the row input. A strobe only closes a half whose samples did not all arrive, and a strobe into an empty half does nothing.

The row's strobe must rise no earlier than one cycle before the last sample of the old symbol is accepted at any instance, and
early enough before each instance's first sample of the new symbol:

======== ============================ =================================================
Instance Strobe delay after row input Strobe at least this long before the first sample
======== ============================ =================================================
0        0 cycles                     2 cycles
1        2 cycles                     4 cycles
2        4 cycles                     6 cycles
3        6 cycles                     8 cycles
======== ============================ =================================================

The rule is that of the interface specification, section Strobe. The bench of the macro tests the earliest and latest strobe
at one instance, and the pair's bench at both instances of a row of two (run ``strobe_window``). Rows of three or four have not
been simulated.

The register ring is clocked by ``ring_clk``. A frame holds ``ring_in_frame`` high for four or more cycles and is followed by at
least one cycle with the frame marker low.

==== ==================================================================================================
Byte Content
==== ==================================================================================================
1    hop count (0 addresses the receiving instance, 1 to 0x7F pass on decremented, 0x80 and above were served)
2    command (bit 7 is 1 for a write, bits 6 to 0 give the register address)
3    data, high byte, replaced by the register's value on a read
4    data, low byte, replaced on a read (a write takes effect when this byte arrives)
==== ==================================================================================================

Instances are counted from the ring input, so hop count k addresses instance k of the row, and every instance is identical.
Each instance repeats the ring two ``ring_clk`` cycles later, so a frame leaves a row of n instances 2n cycles after it
enters. A hop count of 0x80 at the row's output shows that an instance served the frame. A configuration write applies from
the next packet's first R word. The registers are listed in the interface specification, section Register ring, and the pair's
bench run ``ring`` addresses both instances of a row of two.

Scan
----

The macro is full scan with 16 chains, shifted at 200 MHz (5.0 ns) with ``scan_en`` high. In shift mode both clock ports carry
the tester's clock, and ``scan_en`` holds every clock gate open. ``scan_en`` drives one BUFx12f trunk buffer for each chain and
BUFx4f leaf buffers of up to 32 flops each. The scan ports have a budget of 40% of the shift period (2,000 ps) outside the macro.

============== ========================= ====================== =================================
Chains         Flops                     Clock                  Output after the chain
============== ========================= ====================== =================================
0 to 10        1,944 each                ``core_clk``           the shifted value
11 to 13, 15   1,943 each                ``core_clk``           its complement
14             1,831, a lockup latch,    ``core_clk``, then     its complement
               then 112                  ``ring_clk``
============== ========================= ====================== =================================

The chains hold 31,099 flops (run 028). A scan flop passes on its inverted output, so a chain of an odd number of flops returns
the complement of what was shifted in. The ``ring_clk`` flops are placed behind the lockup latch at the end of the chain that
passes nearest to the first of them, so the chain that hosts them follows the placement. It is chain 14 on the layout of run 028
(chain 15 in release 1.1), which ends on a ring register and drives ``scan_out[14]``, and in the models only the host chain's
``scan_out`` has its arcs from ``ring_clk``. The chains are stitched after the first placement and stitched again after the
clock tree, leaf net by leaf net (release 1.1), with the same lengths, inputs, last flops and lockup latch. The final order of
every chain is written to ``scan_chains_tree.txt`` beside the layout (the stitch's first order to ``scan_chains.txt``), and that
list is not yet among the hand-off views. The scan shift simulation runs through every chain on the ECO database, and passed on
the layout of run 028 in its ``make signoff``.

Inside the macro, shift mode meets setup by 494.0 ps at SS (run 028, flat timing of the pair). Flat timing of the pair, which
gives the macro's own figures on its inner paths, reads hold in shift mode met by 24.57 ps at SS and 5.34 ps at FF (run 028). No
shift-mode figure at TT is recorded. Capture cycles are functional mode with ``scan_en`` low, and the flow makes no test
patterns.

The models carry shift timing. ``scan_in`` has setup and hold arcs to ``core_clk``, ``scan_en`` to both clocks, and ``scan_out``
has clock-to-output arcs from ``core_clk`` (from ``ring_clk`` for ``scan_out[14]``). In shift mode the top applies the shift
clock at both clock pins. A model cannot make these arcs depend on ``scan_en``, so in functional mode the top holds ``scan_en``
at 0 and takes ``scan_in`` and ``scan_out`` off timing. Since the slew limit of run 011 the late transition at ``scan_out`` is
at most 127 ps at SS at a 5 fF load (run 028), where it was 479 ps in run 010. Every output of the models stays below the top's
320 ps at every corner. In flat timing at SS the slowest output transition is 181.4 ps at ``llr_data[131]``, and the slowest at
a scan output is 126.8 ps at ``scan_out[0]`` (run 028). The ECO's buffers on ``r_ready`` and ``smp_ready`` keep their
transitions at 44.9 and 44.5 ps (run 028), where ``smp_ready`` reached 124.8 ps without a buffer in run 025.

Spare cells
-----------

From release 1.1 the macro carries spare gates for a later metal-only change. Each group holds 25 cells: three INVx2, two each
of BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2 and AO22x1, one each of XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1 and OAI22x1, two
DFFHQNx1 and two TIELOx1, all RVT. The kit has no two-input multiplexer, so an AO22x1 with one of the group's inverters stands
in for one. The groups stand on a grid of 13 x 7 points over the core, 34.3 um apart in x and 31.6 um in y, each moved to the
nearest free place where its point falls on an SRAM, its halo or the notch, and further groups stand where registers lay farther
than 25 um from the grid's; the floorplan check reports how many registers are left farther than that. The layout of run 028 has
70 groups on the grid and 2 added ones (1,800 cells), and no register lies farther than 25 um from a group (the farthest is at
23.2 um). Every input is tied low through the group's two tie cells, every output is open, and the cells, the tie cells and
their nets are dont_touch and fixed, so no repair, ECO or fill moved or resized them (the floorplan check compares them on the
final database with the placed one).

Instances are named ``spare_X_Y_KIND_N`` and ``spare_X_Y_tie_N``, with X and Y the group's column and row (rows from 7 up are
the added groups), and the tie nets ``spare_X_Y_tie_net_N``; a query for ``spare_*`` finds all of them, and
``build/mdet/spare_groups.txt`` lists each group's centre. A metal-only change takes a spare's inputs off its tie net and wires
its output; the spare flip-flops' clock pins are tied low as well, and one that is used needs a clock wire from the nearest
leaf of the tree and a new timing run. The spares are not counted in the macro's cell figures.

Power
-----

The macro's supply pins are its M7 straps, and the chip's M8/M9 grid lands on them with V7 vias. There are 42 VDD and 42 VSS
straps, 0.544 um wide and running north to south, in pairs every 10.8 um. The VSS strap of pair n starts at x = 2.078 + 10.8n um
and its VDD strap at x = 3.166 + 10.8n um. The 31 pairs west of the notch span y 1.341 to 222.759 um, and the 11 pairs above the
notch start at y 74.862 um (run 028). The pin-order file lists every strap.

The macro's drop was analysed with every M7 strap held at its supply, so the top must connect every strap. The pair does so with
1.6 um M8 straps every 5.4 um over the macros and V7 vias at a 78 nm pitch. Its M9 straps are 3.2 um wide every 8.64 um, fed
from a bump grid of 30 um pitch with 16 um bumps (pair-004).

========================================= ====================================================================== =========
Figure                                    Value                                                                  Run
========================================= ====================================================================== =========
supply at SS, TT, FF                      0.63 V, 0.70 V, 0.77 V
power on the workload at TT               305.1 mW, of which 140.2 mW in the SRAMs (an estimate)                  028
mean current at TT                        about 436 mA (305.1 mW at 0.70 V)                                      028
power taken for the pair's drop analysis  305.1 mW an instance, from the macro's run on the same GDS             028
========================================= ====================================================================== =========

The power is the average over the workload run, with activity from a simulation without cell delays, so glitch power is left
out. It was measured by sign-off on the layout of run 028. How the SRAM power is made up is given in *Chamois-MDET
plan*, section Power. No dynamic drop has been analysed.

The static drop limit of 3% a rail is shared between the levels: 2.0% inside the macro and 1.0% for the top's grid above it.

======== ========== =============== =============== ================== ==================================================
Level    Share      VDD             VSS             Run                Note
======== ========== =============== =============== ================== ==================================================
macro    2.0%       1.14%           1.49%           028, sign-off      every M7 strap held at its supply
pair     1.0%       0.25% (1.76 mV) 0.32% (2.26 mV) 028 own check      305.1 mW an instance, fed at the bumps, each
                                                                       strap's current drawn at the macro's V6 vias
pair     1.0%       1.52% (10.7 mV) 1.68% (11.7 mV) 028, sign-off      305.1 mW an instance, fed at the bumps, each
                                                                       strap's current drawn at its centre, open
======== ========== =============== =============== ================== ==================================================

Every figure in the table is an estimate, because the SRAM power is partly the specification's estimate (*Chamois-MDET plan*,
section Power). Sign-off's solver draws a macro's current at the centre of each of its supply pin shapes, one node a shape. Each
M7 strap of the abstract is one shape, so it takes its whole share of the macro's current at its midpoint and carries it along
M7 to the pair's vias, while in the layout the macro's V6 vias take it from the strap every 5.4 um. Sign-off's ``ir`` check of
the pair therefore stays open as a fault of the tool, and the own check (``make pair-ir``) stands in for it. That check runs
the same solver with the same resistances and feed points on a copy of the abstract in which each strap is cut at the V6 vias,
as described in *Chamois-MDET pair*, section Power grid. With the own check and the macro's sign-off figures of run 028 the
levels add to 1.39% on VDD and 1.81% on VSS, within the specification's 3%, and the split of 2.0% and 1.0% holds.

Port budgets
------------

Every port except the clocks is sampled or launched by a register next to its pin. ``r_ready``, ``smp_ready`` and ``llr_valid``
are that register gated by the core's synchronized reset, while the strobe and ring outputs come straight from their register
through inverters and buffers only. The budgets below are the share of the period left to the logic and wires outside the macro.
They count from the mean clock arrival at the macro's registers, given under Clocks.

================================== ========== ============================ ============
Ports                              Clock      Budget outside the macro     Delay
================================== ========== ============================ ============
``r_*``, ``smp_*``                 core_clk   50% of the period            347.0 ps
``llr_*``                          core_clk   35% of the period            242.9 ps
``strobe_*``                       core_clk   40% of the period            277.6 ps
``ring_*``                         ring_clk   40% of the period            4,000 ps
``scan_*`` (shift mode)            shift      40% of the period            2,000 ps
``core_rst_n``, ``ring_rst_n``     none       asynchronous                 at most 694 ps
================================== ========== ============================ ============

The macro was timed with a BUFx2_ASAP7_75t_R driving every input and 5 fF on every output, and with 5% derates on cells and nets
early and late. Sign-off's slack check judges these budgets in both modes at every corner and passes on the layout of run 028.

The models' arcs carry the macro's own tree, while the budgets count from the mean register arrival. A top with no registers of
its own therefore times each macro's ports from a virtual clock for each clock and macro, whose latency is the arrival of the
clock at the macro's clock pin through the top's tree plus the macro's mean register arrival from ``mdet_clock.toml`` (308.2 ps
for ``core_clk`` at SS). The pair does so, and its port and link figures on the views of run 028 are:

=================== ======= ====== ============ ===============================
Path                Check   Corner Slack        Worst
=================== ======= ====== ============ ===============================
input ports         setup   SS     +4.10 ps     ``west_smp_tone[5]``
input ports         hold    FF     +23.18 ps    ``west_smp_tone[9]``
output ports        setup   SS     +22.98 ps    ``east_r_ready``
output ports        hold    FF     +31.67 ps    ``east_llr_data[39]``
strobe link         setup   SS     +186.2 ps
strobe link         hold    FF     +158.3 ps
ring link           setup   SS     +9,218.3 ps
ring link           hold    FF     +148.7 ps
=================== ======= ====== ============ ===============================

These are the flow's figures on the pair's layout of run 028, from the models with the pair's extracted parasitics, where every
link net has a wire. Sign-off's slack check of the pair passed on the pair's layout of run 028 (+3.8 ps setup at SS, +23.0 ps
hold at FF). Flat timing of the pair, with both macros as their routed netlists, meets at every endpoint in functional and shift
mode at SS and FF, and agrees with the models within 0.7 ps on the links (run 028, +0.4 ps on the strobe's setup and +0.7 ps on
its hold at SS, +0.2 ps on the ring's hold at FF).

Arcs of the models of run 028 at zero input transition and 5 fF beyond the pin, without derates (ps):

===================== ================= ================== =========================================
Port                  Setup at SS       Hold at FF         Clock
===================== ================= ================== =========================================
``r_data``            -186.8 to -146.8  154.2 to 173.0     core_clk
``r_valid``           -35.5 to -31.4    149.2 to 156.2     core_clk
``smp_data``          -170.2 to -95.2   142.3 to 168.6     core_clk
``smp_tone``          -100.2 to -23.0   136.3 to 171.8     core_clk
``smp_valid``         -90.9 to -76.9    162.6 to 164.9     core_clk
``llr_ready``         -4.5 to 8.4       149.3 to 161.1     core_clk
``strobe_in``         -170.2 to -159.2  157.3 to 164.4     core_clk
``scan_in``           -202.0 to 245.0   -74.9 to 181.0     core_clk (shift)
``scan_en``           1487.7 to 1548.5  147.4 to 155.9     core_clk (shift)
``scan_en``           1365.3 to 1421.6  -518.5 to -516.8   ring_clk (shift)
``ring_in_data``      -28.0 to 5.4      28.7 to 51.1       ring_clk
``ring_in_frame``     187.8 to 188.4    -6.1 to 6.5        ring_clk
===================== ================= ================== =========================================

===================== =========================== ============================ ==========
Port                  Clock to output, late at SS Clock to output, early at FF Clock
===================== =========================== ============================ ==========
``r_ready``           546.0 to 548.2              288.8 to 292.7               core_clk
``smp_ready``         534.9 to 543.0              298.0 to 302.4               core_clk
``llr_data``          441.4 to 549.7              245.0 to 287.0               core_clk
``llr_valid``         573.4 to 575.1              293.4 to 296.8               core_clk
``strobe_out``        582.4 to 587.0              343.8 to 349.5               core_clk
``scan_out``          546.8 to 886.1              300.2 to 477.9               core_clk (shift)
``scan_out[14]``      492.1 to 499.5              248.1 to 250.4               ring_clk (shift)
``ring_out_data``     388.2 to 515.1              208.7 to 250.3               ring_clk
``ring_out_frame``    484.1 to 507.0              255.0 to 255.8               ring_clk
===================== =========================== ============================ ==========

Models
------

The three models are written from the routed layout with its extracted parasitics, one corner a session. Each contains:

* setup and hold arcs at every input against the clock of the registers behind it, ``scan_in`` and ``scan_en`` included
* late and early clock-to-output arcs at every output, ``scan_out`` included (the early ones in the timing groups that carry an
  ``sdf_cond``)
* clock tree path arcs, the minimum period (690.0 ps for ``core_clk`` at SS, 538.1 ps at TT and 469.3 ps at FF on run 027)
  and the minimum pulse width at both clock pins
* pin capacitances and the maximum transition at every pin
* setup and hold arcs at the reset pins, which the top does not use

They leave out:

* power, since the models have no internal or leakage power, so the top takes the macro's figure under Power
* the dependence of the scan arcs on ``scan_en``, so the top takes the scan ports off timing in functional mode
* the derates, which the delay arcs are written without, so the top must set the same 5% derates on cells and nets as the macro
* port delays and the outside driving cell, since each arc is measured from the pin
* exceptions that name ``-to`` or ``-through`` points, which the model writer ignores
* corner data for the SRAMs, whose typical view serves every corner, so arcs through them at SS and FF are estimates

Compared with flat timing of the routed netlist, the models of run 028 agree within 4.1 ps at SS, 2.5 ps at TT and 2.1 ps at
FF over 3,340 arcs a corner (functional and scan arcs and output transitions), against the limit of 10 ps or 3%. The scan arcs
also agree with a flat session of shift mode within 1.8 ps. The 4 reset hold arcs of each model without a flat path and the 4
reset setup arcs that the constraints bound by a maximum delay are not compared. The LEF abstract of run 028 has 619 pins and 34
obstruction shapes, and leaves M8, M9 and the pad layer free.

Chamois-MDET hand-off views
===========================

The top level places ``mdet`` as a hard macro and times it from its own models. ``make views`` writes these views from the final
layout into ``build/mdet/views/``, ``make views-check`` compares the models with flat timing of the routed netlist, and
``make handoff`` collects what the top reads into ``build/mdet/handoff/`` with a manifest. The figures below are read from the
views of the layout of run 028 and from their comparison with flat timing. Run 028 keeps the netlist and placement of run
027, on the RTL in which ``strobe_out`` and ``ring_out_frame`` come straight from their pin registers, and builds the clock tree
with a delay at the root of the ``ring_clk`` tree (*Chamois-MDET integration notes*, section Clocks). Its ECO buffers
``r_valid``, ``smp_tone[0]``, ``smp_valid``, ``r_ready`` and ``smp_ready`` at their pins, and times the core outputs 25 ps
tighter than the macro's budgets.

Views
-----

======================== ============================================================================================
File                     Content and origin
======================== ============================================================================================
``mdet.lef``             abstract of the final database, with the notch cut out of every obstruction
``mdet_ss.lib``          timing model at SS (0.63 V, 100 C)
``mdet_tt.lib``          timing model at TT
``mdet_ff.lib``          timing model at FF
``mdet_clock.toml``      clock arrival at the registers at each corner, measured in the model sessions
``mdet.v``               the final netlist, written without fillers and taps (a copy of ``6_final.v``)
``mdet.spef``            parasitics extracted after the ECO (a copy of ``6_eco.spef``)
``mdet_func.sdc``        the functional-mode constraints as sign-off reads them, written out flat
``mdet_shift.sdc``       the scan shift constraints, written out flat in the same way
``mdet_pin_order.txt``   every pin by edge and in order along it, with layer, offset and width, and the supply straps
======================== ============================================================================================

Every view is first written under a temporary name and takes its own name only once it is complete and, for the abstract, checked.
The flat SDC files resolve each port budget to a ``-reference_pin`` at the register nearest the mean clock arrival of the routed
tree, at SS.

Hand-off
--------

``build/mdet/handoff/`` holds the merged GDS of the finishing stage (``build/mdet/6_final.gds``, as ``mdet.gds``), the abstract,
the three models, the clock arrival file, the pin-order file, the final netlist, the SPEF and the flat SDC of both modes. Every
file is a copy, so that a later rewrite of its source cannot change a file whose checksum is recorded. ``manifest.toml`` beside
them contains:

=========================== =========================================================================================
Key                         Content
=========================== =========================================================================================
``commit``                  the commit of the checkout that wrote the manifest
``uncommitted_changes``     ``true`` when that checkout had changes that were not committed
``changed``                 the paths of those changes, present only when there are any
``layout``, ``parasitics``  the database and SPEF that the views were made from
``[[file]]``                one table a file, with ``name``, ``sha256`` and ``bytes``
=========================== =========================================================================================

``make handoff`` copies a file again only when its view is newer, and the views themselves are remade only when their layout,
scripts or constraints change. The manifest is rewritten when any file, the commit or the set of uncommitted changes differs.
It depends on a passing ``make views-check``, so models that disagree with flat timing never reach the folder.

Abstract
--------

The abstract is 448.20 x 224.10 um, the final layout's outline, with the south-east notch of 112.05 x 74.79 um (x from 336.15 um,
y up to 74.79 um) that holds the top's deinterleaver SRAM. The router's abstract writer blocks every layer in use over the whole
bounding box, so ``flow/mend_abstract.py`` rewrites each obstruction as two rectangles that leave the notch free, from the implants
and wells up to M7. The writer also blocks M8, M9 and the pad layer, on which the macro has no shapes. Those obstructions are
removed, because the top's supply grid runs on M8 and M9 over the macro and lands on its M7 straps. The script takes the notch
from the final DEF's outline and refuses to write the file if a pin or obstruction would remain inside the notch.

The abstract is then read in OpenROAD with the kit's technology LEF by ``flow/check_abstract.tcl``. It must match the die size,
have no obstruction reaching into the notch or lying above M7, no pin inside the notch, the 42 VDD and 42 VSS straps on M7, and as
many pins as the final DEF (619). ``make views-check`` also runs the check on the writer's unmended abstract, which it must refuse.

Pins: 403 on the north edge (M5), 194 on the south edge west of the notch (M5) and 10 on each of the west and east edges (M4), at
equal heights on both sides. No pin lies on the notch's edges. In ``mdet_pin_order.txt``, pins on the north and south edges are
listed west to east with their x offset, pins on the east and west edges south to north with their y offset, all in um from the
macro's origin.

Timing models
-------------

Each model is written in a session of its own with only its corner's libraries loaded, because with several corners loaded the
fast model would receive the slow corner's clock-to-output times. The SRAMs have a typical view only, which every corner uses.
Parasitics come from the one extraction after the ECO, since the kit has a single RC set, and the fillers of the final database
add no nets to it.

The models are made from ``constraints/mdet_views.sdc``. It reads the functional constraints without the outside driving cell,
because the model writer would count its delay into every arc. It then gives the scan ports the arcs that shift mode uses. The
functional constraints hold ``scan_en`` at 0 and switch off the SI checks of the chain heads, so both are undone, and the scan
ports take budgets against core_clk. ``scan_en`` drives only SE pins and the clock gates' test enables, so the functional arcs
are the same as without these lines (no arc differs). The port budgets are resolved against the extracted tree as at sign-off,
but port delays do not enter the arcs, which are measured from each port at zero delay.

Every signal port carries arcs to the clock of the registers behind it. The chain heads are all clocked by core_clk. The ring_clk
registers are stitched behind the lockup latch at the end of the chain that passes nearest to the first of them, which on the
layout of run 028 is chain 14, so ``scan_out[14]`` is timed from ring_clk and the other outputs from core_clk. ``scan_en`` has setup
and hold arcs to both clocks. In shift mode both clock ports carry the shift clock, and a timer at the top applies it to each arc
through the port that the arc names. A model cannot make its scan arcs depend on ``scan_en``, so in functional mode the top must
hold ``scan_en`` at 0 and take the paths into ``scan_in`` off timing, as the macro's own functional constraints do.

The models keep the functional derates. Setup and hold arcs carry them (late data, early clock for setup and the reverse for
hold), while the delay arcs from the clock to each output are written without them. A timer at the top applies its own cell derate
to those delay arcs, so the top must set the same 5% derates as the macro, which ``constraints/mdet_pair_margins.sdc`` does.
The early times of each output stand in the timing group that carries an ``sdf_cond``.

Without the driving cell the ports switch ideally, which takes some delay off the input paths. The models' own sessions report
the scan ports in path groups of their own, because they are timed at the functional period there, where their setup slack
means nothing. The worst slacks of run 028 are:

======= ================ =============== ==========================
Corner  core_clk setup   core_clk hold   Hold of the scan inputs
======= ================ =============== ==========================
SS      +10.17 ps        +14.68 ps       -6.09 ps
TT      +101.96 ps       +3.97 ps        -6.28 ps
FF      +147.37 ps       -1.16 ps        -9.16 ps
======= ================ =============== ==========================

Hold is missed at the scan inputs at every corner and at the functional inputs at FF, where the ports switch ideally. With the
outside driving cell in place, the flow's hold report after the ECO reads +24.16 ps at SS and +5.34 ps at FF (run 028).
Sign-off's slack check, with the driving cell of the specification, passed in both modes on run 028 (+1.7 ps setup at
SS, +5.3 ps hold at FF). Flat timing of the pair, through its port buffers, reads +22.1 ps of hold at its inputs at FF in
functional mode and +28.2 ps at its scan inputs in shift mode (run 028). At the top these inputs are timed against the model's
hold arcs and their real drivers.

The model writer ignores exceptions that name ``-to`` or ``-through`` points. Hold at ``core_rst_n`` and ``ring_rst_n``, which
the macro's constraints remove, is therefore in the models but has no flat counterpart. Setup at the two reset pins is bounded by
a maximum delay of one core period inside the macro, so the top must time the reset pins as asynchronous inputs.

Clock arrival
-------------

Each model session also measures the clock arrival at the macro's registers and writes it to ``mdet_clock.toml``, which the
top's constraints and the integration notes quote. A table ``[CORNER.CLOCK]`` (for example ``[ss.core_clk]``) holds, in ps from
the clock port's edge with the views' constraints:

==================== ==========================================================================================
Key                  Value
==================== ==========================================================================================
``registers``        rising-edge registers counted, without the SRAMs
``mean_arrival_ps``  mean of the arrival midway between early and late, as the port budgets count it
``arrival_min_ps``   the same midway arrival at the earliest register
``arrival_max_ps``   the same at the latest register
``early_min_ps``     the earliest early arrival, with the 0.95 derate
``late_max_ps``      the latest late arrival, with the 1.05 derate
==================== ==========================================================================================

======= ========= ================= =============== ========= =================
Corner  core_clk  core_clk range    early to late   ring_clk  ring_clk range
        mean                                        mean
======= ========= ================= =============== ========= =================
SS      308.2     291.0 to 329.1    271.1 to 352.7  114.0     112.6 to 114.9
TT      233.8     222.4 to 248.2    206.6 to 265.3  87.8      86.7 to 88.6
FF      193.9     182.1 to 206.9    169.1 to 221.2  73.7      72.5 to 74.5
======= ========= ================= =============== ========= =================

These are the figures of run 028, with 30,987 core_clk and 112 ring_clk registers. Sign-off, which puts the specification's
driving cell on the clock port too, was not read for its mean arrival on run 025 or run 026.

Comparison with flat timing
---------------------------

``flow/boundary_timing.tcl`` times ``6_final.v`` with the same SPEF and constraints at one corner a session, with every input at a
transition of zero, as the model's tables are read. For every input it takes, at each data edge, the worst setup (data arrival
less capture clock latency plus the library's setup time) and the worst hold (capture latency plus hold time less the early
arrival), and for every output the late and early arrival from the clock port's edge and the late and early transition at the
output's load (5 fF). Arrivals are taken along the path's points, since a path between the two clocks is launched at an edge far
from time zero.

``flow/compare_models.py`` reads each model's tables at the same transitions and at the output's pin capacitance plus its load,
applies the cell derates of 0.95 and 1.05 to the delay arcs as the top's timer does, and fails when any arc differs by more than
10 ps and more than 3%. It compares the scan arcs a second time against a flat session of shift mode alone
(``constraints/mdet_views_shift.sdc``, the shift constraints without the driving cell), matched by port, arc and edge because that
mode has one clock on both ports. It also fails when a corner's model or flat table is missing, when a group below has no arc,
or when a flat arc has no model arc. A model with one scan setup arc or one output transition raised by 20 ps
fails, as does the SS model given as the TT and FF ones.

======= ============================ ============================ ============================ ============================
Corner  Functional ports (2,320)     Scan ports (136)             Transitions (884)            Shift mode (192)
======= ============================ ============================ ============================ ============================
SS      1.1 ps, ``llr_ready`` setup  1.1 ps, ``scan_out[1]``      4.1 ps, ``llr_data[163]``    1.8 ps, ``scan_out[3]``
        fall                         late rise                    late fall                    transition, late fall
TT      0.7 ps, ``llr_data[190]``    0.7 ps, ``scan_out[11]``     2.5 ps, ``llr_data[160]``    1.1 ps, ``scan_out[3]``
        early rise                   late fall                    late fall                    transition, late fall
FF      0.5 ps, ``smp_ready`` late   0.5 ps, ``scan_out[11]``     2.1 ps, ``llr_data[160]``    0.8 ps, ``scan_out[3]``
        rise                         late fall                    late fall                    transition, late fall
======= ============================ ============================ ============================ ============================

Each entry is the worst difference of its group on run 028. At the setup of ``smp_valid``, where the models of run 025
differed most among the functional ports (3.5 ps at SS), the model and flat timing of run 028 agree within 0.01 ps. At each
corner the 4 reset hold arcs have no flat path and the 4 reset setup arcs are bounded by the maximum delay. None of these is
compared. The flat arcs of the functional ports are the same as with ``scan_en`` held at 0.

Arc ranges of the models of run 028, in ps, without derates on the delay arcs, at zero transition and the pin capacitance plus a
5 fF load. The reset pins are left out, and the minimum period row is run 027's (see below).

================================== ============== ============== ==============
Arc                                SS             TT             FF
================================== ============== ============== ==============
core_clk to output, late           441 to 587     321 to 439     256 to 359
core_clk to output, early          419 to 569     307 to 426     245 to 350
ring_clk to output, late           388 to 515     280 to 350     216 to 262
setup to core_clk                  -187 to 8      -150 to -6     -128 to -13
hold to core_clk                   189 to 263     158 to 205     136 to 173
setup to ring_clk                  -28 to 188     -22 to 122     -22 to 81
hold to ring_clk                   -42 to 80      -19 to 59      -6 to 51
output transition, late            35 to 181      23 to 114      17 to 79
``scan_in`` setup to core_clk      -202 to 245    -156 to 194    -132 to 158
``scan_in`` hold to core_clk       -120 to 284    -96 to 215     -75 to 181
``scan_en`` setup to core_clk      1488 to 1549   1032 to 1044   758 to 790
``scan_en`` hold to core_clk       204 to 225     168 to 180     147 to 156
``scan_en`` setup to ring_clk      1365 to 1422   952 to 955     691 to 713
``scan_en`` hold to ring_clk       -1062 to -990  -711 to -695   -519 to -517
core_clk to ``scan_out``, late     547 to 886     394 to 631     310 to 491
core_clk to ``scan_out``, early    525 to 858     380 to 612     300 to 478
ring_clk to ``scan_out[14]``, late 492 to 500     345 to 345     257 to 260
``scan_out`` transition, late      26 to 127      17 to 80       13 to 70
core_clk tree path, late, rising   336            253            211
ring_clk tree path, late, rising   118            91             76
core_clk minimum period (run 027)  690.0          538.1          469.3
================================== ============== ============== ==============

The latest functional output at every corner is ``strobe_out``, the latest core_clk setup is at ``llr_ready`` and the latest
scan output is ``scan_out[1]``. The largest core_clk hold is at ``smp_tone[9]`` at SS and TT and at ``r_data[234]`` at FF.
``scan_en`` reaches the SE pins through a buffer tree, and its setup of up to 1.55 ns at SS fits in the shift period of 5 ns.

The minimum period arcs are the model writer's own figure. ``make views-min-period`` (``flow/probe_min_period.tcl``) sets up
each corner's model session, redefines core_clk at periods from 650 to 1,000 ps, and prints the writer's arc beside the timer's
minimum period of the registers (``report_clock_min_period``) at each. On the layout of run 027 the two are equal at every
period and corner: 690.0 ps at SS (the period less the worst core_clk setup slack of its model session, +4.05 ps), 538.1 ps at
TT and 469.3 ps at FF. The probe has not been run on the layout of run 028.

On release 1.1's layout (runs 022 and 024) the SS arc did not: it followed the constrained period between 677.7 and 738.2 ps
and stayed at 738.2 ps above it, and read 694.0 ps at the constrained period against the timer's 677.7 ps, while TT and FF
agreed. One-off probe sessions on that build, not kept as scripts, ruled out the lockup latch, the crossings' maximum delays,
the clock relation, the port delays, the model's constraints and the hold checks, and the path that set it was not found. It
does not appear on the layout of run 025, and the cause stays unknown.

Transitions at the outputs
--------------------------

The models of run 010 gave a late transition above the pins' limit of 320 ps on 8 outputs at SS, 4 at TT and 2 at FF.
``scan_out[0]`` reached 479 ps at SS, because its last buffer stood at x = 121.6 um and the pin at x = 439.4 um, with 6.9 kOhm
and 37 fF between them, and ``ring_out_data[2]`` to ``[7]`` and ``ring_out_frame`` reached 322 to 419 ps. The macro's
constraints now hold every output port to 320 ps, so the flow buffers such wires (run 011). The slowest output transition of
the models of run 028 is 181.4 ps at SS (``llr_data[131]``), and none is over the limit. ``make views-check`` lists
any transition over the limit without failing, because it belongs to the layout and the comparison with flat timing still
holds.

Not checked here
----------------

Sign-off's macro check, which compares the LEF with the layout and the Liberty pins with the LEF, runs only in a whole sign-off
run. The netlist, SPEF, GDS and flat SDC files are copies or a rewrite of
the final layout's files and are not compared with anything further. Figures that involve the SRAMs rest on their typical-only
view and are estimates at SS and FF.

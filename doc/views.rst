Chamois-MDET hand-off views
===========================

The top level places ``mdet`` as a hard macro and times it from its own models. ``make views`` writes these views from the final
layout into ``build/mdet/views/``, ``make views-check`` compares the models with flat timing of the routed netlist, and
``make handoff`` collects what the top reads into ``build/mdet/handoff/`` with a manifest. The figures below are those of the
release views (run 014). The comparison's worst difference at each corner is run 014's. Everything else is read from the
release build (run 014's layout, rebuilt), whose abstract, models, clock arrival file, netlist and constraints carry the
checksums of release 1.0.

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

The abstract is 456.84 x 228.42 um, the final layout's outline, with the south-east notch of 114.21 x 76.14 um (x from 342.63 um,
y up to 76.14 um) that holds the top's deinterleaver SRAM. The router's abstract writer blocks every layer in use over the whole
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

Every signal port carries arcs to the clock of the registers behind it. The chain heads are all clocked by core_clk, and chain 14
ends on a ring_clk register, so ``scan_out[14]`` is timed from ring_clk and the other outputs from core_clk. ``scan_en`` has setup
and hold arcs to both clocks. In shift mode both clock ports carry the shift clock, and a timer at the top applies it to each arc
through the port that the arc names. A model cannot make its scan arcs depend on ``scan_en``, so in functional mode the top must
hold ``scan_en`` at 0 and take the paths into ``scan_in`` off timing, as the macro's own functional constraints do.

The models keep the functional derates. Setup and hold arcs carry them (late data, early clock for setup and the reverse for
hold), while the delay arcs from the clock to each output are written without them. A timer at the top applies its own cell derate
to those delay arcs, so the top must set the same 5% derates as the macro, which ``constraints/mdet_pair_margins.sdc`` does.
The early times of each output stand in the timing group that carries an ``sdf_cond``.

Without the driving cell the ports switch ideally, which takes some delay off the input paths. The models' own sessions report
the scan ports in path groups of their own, because they are timed at the functional period there, where their setup slack
means nothing. The worst slacks are:

======= ================ =============== ==========================
Corner  core_clk setup   core_clk hold   Hold of the scan inputs
======= ================ =============== ==========================
SS      +12.3 ps         +22.3 ps        +15.7 ps
TT      +115.9 ps        +14.2 ps        +0.7 ps
FF      +159.4 ps        +4.3 ps         -10.3 ps
======= ================ =============== ==========================

The one miss is hold at the scan inputs at FF, where the ports switch ideally. With a real driver the chain heads meet hold.
Sign-off's slack check, with the driving cell of the specification, passes in both modes (run 014), and flat timing of the pair,
through its port buffers, reads +33.6 ps of hold at its scan inputs at FF in shift mode (release build). At the top these inputs are timed against the model's hold arcs and
their real drivers.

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
SS      282.9     269.0 to 307.0    247.7 to 330.1  65.7      63.0 to 66.4
TT      221.3     207.0 to 243.0    192.2 to 260.5  52.3      49.7 to 52.9
FF      189.4     174.6 to 210.5    162.7 to 225.2  45.3      42.7 to 46.0
======= ========= ================= =============== ========= =================

There are 30,985 core_clk and 112 ring_clk registers. Sign-off, which puts the specification's driving cell on the clock port
too, reports a mean arrival of 295.9 ps at the port registers at SS (run 014).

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
SS      6.1 ps, ``smp_valid`` setup  1.3 ps, ``scan_out[1]``      7.1 ps, ``llr_data[186]``    1.8 ps, ``scan_out[1]``
                                     late                         late fall                    transition, late fall
TT      2.9 ps, ``smp_valid`` setup  1.0 ps, ``scan_out[1]``      4.9 ps, ``llr_data[186]``    1.2 ps, ``scan_out[1]``
                                     late                         late fall                    transition, late fall
FF      2.1 ps, ``smp_valid`` setup  0.5 ps, ``scan_out[1]``      3.4 ps, ``llr_data[186]``    1.0 ps, ``scan_out[1]``
                                     late                         late fall                    transition, late fall
======= ============================ ============================ ============================ ============================

Each entry is the worst difference of its group. At each corner the 4 reset hold arcs have no flat path and the 4 reset setup
arcs are bounded by the maximum delay. None of these is compared. The flat arcs of the functional ports are the same as with
``scan_en`` held at 0.

Arc ranges of the release models, in ps, without derates on the delay arcs, at zero transition and the pin capacitance plus a
5 fF load (release build). The reset pins are left out.

================================== ============= ============= =============
Arc                                SS            TT            FF
================================== ============= ============= =============
core_clk to output, late           422 to 568    317 to 435    261 to 362
core_clk to output, early          393 to 549    299 to 421    247 to 351
ring_clk to output, late           453 to 525    315 to 358    236 to 264
setup to core_clk                  -137 to 95    -120 to 38    -114 to 14
hold to core_clk                   166 to 218    145 to 181    135 to 163
setup to ring_clk                  39 to 173     22 to 109     11 to 74
hold to ring_clk                   -46 to 10     -25 to 12     -13 to 16
output transition, late            50 to 167     36 to 105     27 to 73
``scan_in`` setup to core_clk      -140 to 299   -122 to 186   -113 to 117
``scan_in`` hold to core_clk       -141 to 230   -77 to 186    -35 to 167
``scan_en`` setup to core_clk      2376 to 2405  1617 to 1630  1179 to 1187
``scan_en`` hold to core_clk       213 to 237    181 to 195    167 to 178
``scan_en`` setup to ring_clk      1305 to 1331  878 to 890    634 to 640
``scan_en`` hold to ring_clk       -728 to -719  -493 to -482  -357 to -345
core_clk to ``scan_out``, late     514 to 957    379 to 682    305 to 525
core_clk to ``scan_out``, early    486 to 915    360 to 653    291 to 503
ring_clk to ``scan_out[14]``, late 541 to 553    374 to 377    277 to 279
``scan_out`` transition, late      54 to 137     39 to 94      30 to 72
core_clk tree path, late, rising   314           248           216
core_clk minimum period            681.7         497.9         455.7
================================== ============= ============= =============

The latest functional output at every corner is ``strobe_out`` and the latest core_clk setup is at ``llr_ready``. The largest
core_clk hold is at ``strobe_in`` at SS and at ``r_data[0]`` at TT and FF. The latest scan output is ``scan_out[1]``, and
``scan_en`` reaches the SE pins through a buffer tree about 2.4 ns deep at SS, which the shift period of 5 ns allows.

Transitions at the outputs
--------------------------

The models of run 010 gave a late transition above the pins' limit of 320 ps on 8 outputs at SS, 4 at TT and 2 at FF.
``scan_out[0]`` reached 479 ps at SS, because its last buffer stood at x = 121.6 um and the pin at x = 439.4 um, with 6.9 kOhm
and 37 fF between them, and ``ring_out_data[2]`` to ``[7]`` and ``ring_out_frame`` reached 322 to 419 ps. The macro's
constraints now hold every output port to 320 ps, so the flow buffers such wires (run 011). The slowest output transition of
the release models is 166.7 ps at SS (``llr_data[73]``), and none is over the limit (release build). ``make views-check`` lists
any transition over the limit without failing, because it belongs to the layout and the comparison with flat timing still
holds.

Not checked here
----------------

Sign-off's macro check, which compares the LEF with the layout and the Liberty pins with the LEF, runs only in a whole sign-off
run. The netlist, SPEF, GDS and flat SDC files are copies or a rewrite of
the final layout's files and are not compared with anything further. Figures that involve the SRAMs rest on their typical-only
view and are estimates at SS and FF.

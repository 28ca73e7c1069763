Chamois-MDET hand-off views
===========================

The top level places ``mdet`` as a hard macro and times it from its own models. ``make views`` writes these views from the final
layout into ``build/mdet/views/``, and ``make views-check`` compares the models with flat timing of the routed netlist. The GDS is
the finishing stage's ``build/mdet/6_final.gds``.

Views
-----

======================== ============================================================================================
File                     Content and origin
======================== ============================================================================================
``mdet.lef``             abstract of the final database, with the notch cut out of every obstruction
``mdet_ss.lib``          timing model at SS (0.63 V, 100 C)
``mdet_tt.lib``          timing model at TT
``mdet_ff.lib``          timing model at FF
``mdet.v``               the final netlist, written without fillers and taps (a copy of ``6_final.v``)
``mdet.spef``            parasitics extracted after the ECO (a copy of ``6_eco.spef``)
``mdet.sdc``             the functional-mode constraints as sign-off reads them, written out flat
``mdet_pin_order.txt``   every pin by edge and in order along it, with layer, offset and width, and the supply straps
======================== ============================================================================================

Every view is first written under a temporary name and takes its own name only once it is complete and, for the abstract, checked.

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

The models are made from ``constraints/mdet_views.sdc``, which reads the functional constraints without the outside driving
cell, because the model writer would count its delay into every arc. The port budgets are resolved against the extracted tree as
at sign-off, but port delays do not enter the arcs, which are measured from each port at zero delay.

The models keep the functional derates. Setup and hold arcs carry them (late data, early clock for setup and the reverse for
hold), while the delay arcs from the clock to each output are written without them. A timer at the top applies its own cell derate
to those delay arcs, so the top must set the same 5% derates as the macro, which ``constraints/mdet_pair_margins.sdc`` does.
The early times of each output stand in the timing group that carries an ``sdf_cond``.

Without the driving cell the ports switch ideally, which takes some delay off the input paths. In the models' own sessions the
worst setup slack is +5.9 ps at SS, and hold is +8.5 ps at SS, +4.6 ps at TT and -4.4 ps at FF. The FF misses are the
``r_data`` input registers, which meet hold (+4.3 ps) with the driving cell of the functional constraints. At the top these
inputs are timed against the model's hold arcs and the real drivers.

The model writer ignores exceptions that name ``-to`` or ``-through`` points. Two kinds of arc are therefore in the models but
have no flat counterpart: clock-to-output at ``scan_out``, whose paths are false in functional mode, and hold at ``core_rst_n``
and ``ring_rst_n``, which the macro's constraints remove. Setup at the two reset pins is bounded by a maximum delay of one core
period inside the macro, so the top must time the reset pins as asynchronous inputs. ``scan_en`` carries no arcs because it is
held at 0.

Comparison with flat timing
---------------------------

``flow/boundary_timing.tcl`` times ``6_final.v`` with the same SPEF and constraints at one corner a session, with every input at a
transition of zero, as the model's tables are read. For every input it takes, at each data edge, the worst setup (data arrival
less capture clock latency plus the library's setup time) and the worst hold (capture latency plus hold time less the early
arrival), and for every output the late and early arrival from the clock port's edge at the output's load (5 fF).
``flow/compare_models.py`` reads each model's tables at the same transitions and at the output's pin capacitance plus its load,
applies the cell derates of 0.95 and 1.05 to the delay arcs as the top's timer does, and fails when any arc differs by more than
10 ps and more than 3%. It also fails when a corner's model or flat table is missing, when no arc was compared, or when a flat arc
has no model arc.

======= ======== ================== =====================================
Corner  Compared Worst difference   Where
======= ======== ================== =====================================
SS      2,320    3.3 ps             ``smp_valid`` setup, rising
TT      2,320    1.8 ps             ``smp_valid`` setup, falling
FF      2,320    1.5 ps             ``smp_valid`` setup, rising
======= ======== ================== =====================================

At each corner 68 model arcs have no flat path (the ``scan_out`` and reset hold arcs above) and the 4 reset setup arcs are
bounded by the maximum delay. None of these is compared. A model with one setup arc raised by 20 ps fails the comparison, as
does the SS model given as the FF one.

Arc ranges of the models, in ps, without derates on the delay arcs, at zero transition and a 5 fF load (functional ports only):

============================= ============= ============= =============
Arc                           SS            TT            FF
============================= ============= ============= =============
core_clk to output, late      416 to 580    307 to 436    249 to 358
core_clk to output, early     386 to 557    288 to 420    235 to 345
ring_clk to output, late      320 to 392    239 to 300    192 to 250
setup to core_clk             -152 to 41    -134 to 4     -125 to -15
hold to core_clk              196 to 239    165 to 197    148 to 175
setup to ring_clk             33 to 146     18 to 94      9 to 65
hold to ring_clk              -31 to 15     -16 to 15     -7 to 16
core_clk insertion, late      319           252           221
core_clk minimum period       688.1         521.6         467.1
============================= ============= ============= =============

The latest output at every corner is ``strobe_out``, the latest core_clk setup is at ``llr_ready`` and the largest hold at
``r_data[0]``.

Not checked here
----------------

The pair has not yet been timed from these models, and sign-off's macro check, which compares the LEF with the layout and the
Liberty pins with the LEF, runs only in a whole sign-off run. The netlist, SPEF and flat SDC are copies or a rewrite of the final
layout's files and are not compared with anything further. Figures that involve the SRAMs rest on their typical-only view and
are estimates at SS and FF.

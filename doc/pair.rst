Chamois-MDET pair
=================

``mdet_pair`` is two ``mdet`` macros abutted in a row, ``u_west`` and ``u_east``, both in orientation R0. The ring and the strobe
leave ``u_west`` on its east edge and enter ``u_east`` on its west edge, every other port of the pair is a port of one macro, and
the pair's own cells are only the buffers of the inputs that both macros share. It is the abutted-pair check of the hand-off: its
links are timed from the macro's SS, TT and FF models, and once more flat from the macro's routed netlist.

Floorplan
---------

``u_east`` stands directly east of ``u_west``, so the macros touch along the whole height of ``u_east``'s west edge. Each east pin
of the macro lies at the height and on the layer of its west partner, so the ten link pins of the two macros (``strobe_*``,
``ring_*``) abut on M4 and their nets have no wire at all.

The macros block M1 to M7 over their whole area and the pair routes no higher than M7, so every port of the pair must stand
outside the macros, on the die edge facing its macro pin. Each such port is placed exactly in line with its pin, on the pin's layer
and at the pin's size, and its net is one straight wire across the margin. The margins therefore only have to hold that wire,
except in the north, where the shared inputs need cells:

* The macro corners are placed on a common grid of the sites and the M5 tracks in x (0.432 um) and of the rows and the M4 tracks
  in y (2.16 um), which sets the west and east margins to 0.864 um and the south margin to 2.16 um.
* The north margin of 2.16 um holds a strip of four rows, 0.54 um above the macros and 0.54 um below the die edge. The strip runs
  from 10.8 um west of the westernmost shared macro pin to 10.8 um east of the easternmost one. No other rows exist.
* The macro is 9,517.5 M5 pitches wide, so a single M5 track pattern would put every north and south pin of ``u_east`` half a
  pitch off the tracks. Each macro has an M5 pattern of its own, the west one ending a pitch short of the abutment.

The die must be a rectangle, because each macro's bounding box includes its notch and has to lie inside the die. Both notches
(114.21 x 76.14 um, with the south margin below them) hold no rows, cells, pins, wires or supply straps, and routing blockages on
M1 to M9 keep them free for the top level's deinterleaver SRAMs.

=================== ================================ =========================================
Item                Size                             Note
=================== ================================ =========================================
die                 915.408 x 232.740 um             two macros of 456.84 x 228.42 um
``u_west``          at (0.864, 2.160) um, R0
``u_east``          at (457.704, 2.160) um, R0       abuts ``u_west``
row strip           4 rows, 215.460 to 890.892 um    231.120 to 232.200 um high
notches             at x 343.494 and 800.334 um      free, blocked on M1 to M9
=================== ================================ =========================================

Ports
-----

Of the 1,209 signal ports, 801 stand on the north edge, 388 on the south edge and 10 on each side edge. The five shared ports
(``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``) stand 0.576 um apart in the 4.15 um gap of the north
edge between ``u_west``'s last scan pin and ``u_east``'s first R pin, the middle of the pair. All other ports are in line with
their macro pins.

Shared inputs
-------------

Each shared input drives a root buffer in the strip, and the root drives one chain of BUFx4f_ASAP7_75t_L buffers to each macro
pin, spaced evenly and at most 60 um apart, the last one above its pin. The clocks are rooted halfway between their two macro
pins, so that both chains are mirror images and the macros are clocked together. The resets and ``scan_en`` are rooted at their
ports, since they only need their slew kept. The 46 buffers are the pair's only logic cells. The clock chains route on M4 to M7.

Power grid
----------

The pair's grid lands on the macros' M7 supply straps, which are the macros' only supply pins.

========== =================================================== ==============================================
Layer      Shapes                                               Joins
========== =================================================== ==============================================
M9         1.6 um straps, one VDD and one VSS every 5.4 um      the pair's supply pins; V8 at 114 nm pitch
M8         1.6 um straps, one VDD and one VSS every 5.4 um,     V7 at 78 nm pitch onto the macros' M7 straps
           over the macros
M8         two 0.288 um straps over the row strip               the strip's M7 straps
M7         0.16 um straps every 21.6 um, in the strip only      stacked vias to the M2 rails, cuts 78 nm apart
M1, M2     rails of the strip rows
========== =================================================== ==============================================

The wide M8 straps stop 1 um short of the strip's narrow ones, the spacing that the kit asks of wide metal. The static drop limit
of the pair's own grid is 1.0% a rail, its share of the 3%. It is analysed with the macro's power as an estimate of 250 mW an
instance at TT (175 mW of cells from the macro's final netlist, routed parasitics and the activity of its workload run, and the
plan's 76 mW for the SRAMs), fed by 16 um bumps on a 36 um grid, VDD and VSS in a checkerboard. Each bump feeds every M9 strap of
its net that it overlaps, at the bump's centre, and the sign-off configuration takes the same points.

Timing
------

Ports and the links are timed with 5% derates, the specification's uncertainty and parasitics extracted from the routed pair, and
each macro from its own model of the corner.

=================== ======= ====== ============ =================================
Path                Check   Corner Slack        Run
=================== ======= ====== ============ =================================
strobe link         setup   SS     +154.7 ps    pair-001; flat +154.8 ps
strobe link         hold    SS     +290.9 ps    pair-001; flat +291.1 ps
strobe link         hold    FF     +160.9 ps    pair-001; flat +161.3 ps
ring link           setup   SS     +9,301.9 ps  pair-001; flat +9,301.7 ps
ring link           hold    SS     +344.9 ps    pair-001; flat +345.5 ps
ring link           hold    FF     +190.5 ps    pair-001; flat +190.9 ps
port budgets        setup   SS     -402.6 ps    pair-001, into ``strobe_out``
port budgets        hold    SS     -415.2 ps    pair-001, from ``east_r_data[120]``
=================== ======= ====== ============ =================================

The flat timing reads both copies of the macro's routed netlist with its ECO parasitics and agrees with the models within 0.6 ps
on every link. The port budgets miss because the pair has no registers of its own: its budgets count from the clock at the port,
while the models' arcs carry the macro's own clock tree of about 330 ps at SS on top of the pair's. The macro's own sign-off judges
the same budgets against its register arrival.

Counting the pair's port delays from the macros' registers instead (the clock at each macro's pin plus the macro's mean register
arrival of 291.6 ps at SS, 226.4 ps at TT and 192.4 ps at FF, measured in the model sessions) met setup by 18.2 ps and hold by
8.5 ps in a trial, but the sign-off command reads such delays against the clock at the macro pins, where they are easier than the
budgets, and fails them. The budgets at this level therefore need the macro's ports timed against its clock pin: its input and
output registers on a short early branch of the tree, so that the models' hold and clock-to-output arcs no longer carry the full
insertion delay. That is macro-level work and is not done.

Flat timing
-----------

The pair is also timed flat. Both instances are read as the macro's final netlist, each with the macro's ECO parasitics under
its own path, together with the pair's routed netlist and parasitics. Each mode (functional and shift) and corner (SS and FF) is
a session of its own with the pair's constraints of that mode. The macro's crossing constraints are read once for each instance,
with their cell and pin names taken under the instance path, and in functional mode the SI checks at the chain heads and behind
the lockup latch are disabled as in the macro's own functional constraints. The pair's own reset exceptions end at the macro
pins, where no path of the flat netlist ends, so there the macro's exceptions bound the resets at their synchronisers.

Every path starts and ends in a macro or at a port, and is reported in one class:

======= =================================================
Class   Paths
======= =================================================
west    from ``u_west`` to ``u_west``
east    from ``u_east`` to ``u_east``
link    from ``u_west`` to ``u_east`` (ring and strobe)
back    from ``u_east`` to ``u_west``, of which none exist
input   from an input port of the pair
output  to an output port of the pair
======= =================================================

Only the input and output classes depend on the port budgets. ``make pair-flat`` fails on negative slack in a class that
``signoff/pending`` does not list under ``pair_flat_CLASS_CHECK`` (``pair_flat_input_hold``, for example), on a listed key that
every report meets, on a report line that it cannot read, on a class without a line, and where the worst of all paths is not the
worst class. A warning that two clocks have no common period also fails the session, because the timer leaves such a path
untimed, which is how a crossing that has lost its bound shows.

============== ====== ========== ========== ========== ==========
Class          Check  func SS    shift SS   func FF    shift FF
============== ====== ========== ========== ========== ==========
west and east  setup  +3.0 ps    +404.6 ps  +223.1 ps  +531.9 ps
west and east  hold   +7.6 ps    +7.6 ps    +5.1 ps    +5.1 ps
link           setup  +146.9 ps  +4,302 ps  +379.8 ps  +4,604 ps
link           hold   +297.4 ps  +297.4 ps  +166.1 ps  +166.1 ps
input          setup  -10.4 ps   +436.3 ps  +135.8 ps  +549.2 ps
input          hold   +18.3 ps   +24.5 ps   -3.1 ps    -1.9 ps
output         setup  +41.8 ps   +2,115 ps  +187.9 ps  +2,533 ps
output         hold   +26.8 ps   +114.8 ps  -2.3 ps    +16.8 ps
============== ====== ========== ========== ========== ==========

These are the figures of run pair-flat-001, on the macro of run 010. Inside each macro they equal the macro's own figures on the
same paths, because both clock paths of an inner path share the pair's chains and the reconvergence credit takes their derates
off again. The links agree with the models of the same layout within 0.7 ps. A port delay counts from the clock pin of one macro
register near the mean arrival of both macros, and earns no reconvergence credit on an input path and only that of the pair's
root buffer on an output path. The ports therefore carry the derates of the pair's chains and read 10 to 21 ps below the same
paths in the macro alone.

Results
-------

=================================== ================================= ==========
Figure                              Value                             Run
=================================== ================================= ==========
clock at the macro pins, SS         176.5 ps, 6.7 ps between macros   pair-001
clock at the macro pins, FF         95.4 ps, 3.0 ps between macros    pair-001
global route overflow               0                                 pair-001
router violations                   0                                 pair-001
signal wire                         4,906 um, none on the links       pair-001
port nets of one straight wire      1,194 of 1,204                    pair-001
static drop, VDD and VSS            0.92% and 0.74% (estimate)        pair-001
cells besides taps and fillers      46                                pair-001
=================================== ================================= ==========

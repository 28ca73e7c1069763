Run pair-003: register clocks, port buffers, link wires and a new grid
======================================================================

The pair was taken through its whole layout again (``make pair-layout pair-flat``) on the macro of run 010 and its views, and
checked with ``signoff run signoff/mdet_pair.toml --only ... -j 4`` (slack, electrical, parasitics, placement, routing, clocks,
sdc, constrained, exceptions, macros, grid, size, then power and ir) and with the early run on the placed DEF. Every layout stage
took under 5 s, each arrival session 18 s and 1.9 GB, and the flow's drop analysis 2.5 minutes.

**Port timing.** The ports missed by 416 ps of setup and 429 ps of hold because their budgets counted from the clock at the port,
while the models' arcs carry the macro's own tree. The functional constraints now time every port from a virtual clock for each
clock and macro, whose latency is the pair's chain to the macro pin plus the macro's mean register arrival. The arrival is
measured on the macro's routed layout, one corner a session: 295.1, 230.1 and 196.3 ps for ``core_clk`` at SS, TT and FF (the
model sessions of the views had read 291.6, 226.4 and 192.4 ps on an earlier layout). The register clock of ``core_clk`` at
``u_west`` then stands at 465.7 ps at SS and 288.8 ps at FF. The budgets stay in the sign-off configuration: without them the sdc
check fails every port with "no [[timing.port]] gives input_ns", and with them it passes 23 of 23, reading the delays against the
register clocks.

.. code-block:: text

   slack  max setup   0.007712  u_east/r_valid         east_r_valid      (SS)
   slack  max output  0.030682  strobe_out             u_east/strobe_out (SS)
   slack  min output  0.021267  east_llr_data[1]       u_east/llr_data[1] (FF)

**Port buffers.** Each of the 1,204 ports that meet one macro pin now has a BUFx2_ASAP7_75t_L in line with that pin: north ports in
a strip of four rows over the whole north margin, south ports in strips under each macro's LLR pins, and the ring and strobe ports
in rows of each side margin, each row with its own tap. The south margin grew from 2.16 to 4.32 um and the side margins from 0.864
to 1.728 um, so the die is 917.136 x 234.900 um. The pair has 1,250 cells besides taps and fillers (93.1 um2). The buffers cost
about 19 ps of setup on the worst input, which still meets by 7.7 ps.

**Links.** Each of the ten abutted links gets an M4 wire over its two pins after detailed routing. Extraction now annotates every
loaded net (parasitics 4 of 4, where pair-002 had 10 nets without parasitics), and the link slacks from the models are unchanged:
strobe setup +149.6 ps at SS and hold +163.6 ps at FF in sign-off. Flat timing agrees with the flow's timing from the models
within 0.8 ps on every link.

**Drop.** The flow's analysis had read 0.92% where sign-off read 2.48%, for two reasons. It took the platform's per-micron wire
values and the router's own solver, which on the same grid and the same 312.9 mW a macro read 1.31% where sign-off's solver read
3.22%; it now runs in sign-off's solver from the DEF with sign-off's sheet and cut resistances. That solver draws each macro's whole
current from one node at the macro's centre, so the drop is set by the metal around that node. From that
analysis M9 went to 3.2 um straps every 8.64 um, the bumps to a 30 um grid, and each bump feeds five points along each strap under
it.

============================================= ============ ============
Grid (flow's analysis, sign-off's solver)     VDD          VSS
============================================= ============ ============
pair-002 grid, 36 um bumps, one point a strap 3.22%        2.51%
five points a strap                           2.08%        1.75%
M9 3.2 um every 8.64 um                       1.92%        1.58%
and 30 um bumps (this run)                    1.92%        1.33%
24 um bumps of 12 um (trial only)             1.73%        1.12%
M8 2.0 um every 6.48 um (trial only)          1.18%        2.14%
============================================= ============ ============

The last trial put a VDD strap over the macros' VDD node and a VSS strap 3.2 um from theirs, which shows how much the figure
follows the strap positions near that node. It was not taken. Sign-off read the taken grid at 1.89% and 1.31% with 625.9 mW in
all. It gave both macros 0 mW once ``macro_mw.mdet`` was gone, also with the macro's run 009 report named, so the configuration
now names the 312.9 mW of that run:

.. code-block:: text

   fail drop/VDD: 1.8906 % (at most 1), 13.2 mV at u_east (683.406, 127.443)
   fail drop/VSS: 1.3079 % (at most 1), 9.15 mV at u_east (682.318, 127.443)

With the macro's own 1.33% and 1.74% (run 009) the levels add to 3.22% and 3.05%.

============================ =================== ===================
Figure                       pair-002            pair-003
============================ =================== ===================
port setup, SS               -416.2 ps           +7.7 ps
port hold                    -428.9 ps (SS)      +21.3 ps (FF)
strobe link setup, SS        +159.2 ps           +149.6 ps
strobe link hold, FF         +160.9 ps (flow)    +163.6 ps
ports without a buffer       1,204               0
nets without parasitics      10                  0
static drop, VDD and VSS     2.48%, 1.92%        1.89%, 1.31%
cells besides taps, fillers  46                  1,250
die                          915.408 x 232.740   917.136 x 234.900
============================ =================== ===================

Still failing: the drop against the pair's 1.0%, and the slew at the macros' ``scan_out[0]`` (444 ps) and ``ring_out`` pins (up to
431 ps) against 320 ps, which is the models' own output transition into a single buffer or the abutting pin. Not run: the whole
sign-off, LVS of the new GDS, antennas, crossings, equivalence, structure and the gate-level benches. A DRC run
(``--only drc``) was stopped after 32 of its 442 windows, for time, so the side rows and the new grid have passed the router's
checker and sign-off's routing trace but not the kit's DRC deck. Those 32 windows held 15,982 markers, nearly all of the via
enclosure rules (``V7.M8.AUX.2``, ``V4.M5.AUX.2`` and others) that stock blocks break too, and ``M8.S.8`` along the north strip's narrow M8 strap, which run pair-002 showed at the same
place under a passing deck.

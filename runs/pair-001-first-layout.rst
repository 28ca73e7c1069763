Run pair-001: first pair layout to GDS
======================================

The pair was taken from its synthesized netlist through the floorplan, pins, power grid, shared-input trees, routing, model-based
timing, fill, the GDS merge and the drop analysis (``make pair-layout``), then timed flat (``make pair-flat``), on the macro's
views, final netlist and ECO parasitics. Every layout stage took under 5 s and 0.8 GB, the GDS merge 32 s and 1.3 GB, and each
flat corner 20 s and 2.0 GB.

**Links.** The ten ring and strobe nets need no wire: each pin of ``u_west``'s east edge abuts its partner on ``u_east``'s west
edge, on M4 and over the same 24 nm. Timed from the models, the strobe meets setup at SS by 154.7 ps and hold by 160.9 ps at FF,
and the ring by 9,301.9 ps and 190.5 ps. Flat timing of both copies of the routed macro agrees within 0.6 ps:

.. code-block:: text

   flat link strobe setup ss: 154.8 ps flat, 154.7 ps from the models, +0.1 ps
   flat link strobe hold ss: 291.1 ps flat, 290.9 ps from the models, +0.2 ps
   flat link strobe hold ff: 161.3 ps flat, 160.9 ps from the models, +0.4 ps
   flat link ring hold ff: 190.9 ps flat, 190.5 ps from the models, +0.4 ps

**Routing.** Global routing used 1.3% of the resources with no overflow, and detailed routing ended with no violation. Of the
1,204 port nets 1,194 are one straight wire across the margin, and 10 step aside around the strip's supply vias.

**Port budgets.** Every output misses setup and every input misses hold, by up to 402.6 ps and 415.2 ps at SS:

.. code-block:: text

   worst slack max -402.61
   worst slack min -415.23
   fail output_setup/func/SS: -0.41623 ns (at least 0), u_east/strobe_out to strobe_out
   fail hold/func/SS: -0.42887 ns (at least 0), east_r_data[120] to u_east/r_data[120]

The pair has no registers, so the mean clock arrival from which its port budgets count is empty and the budgets count from the
clock at the port. The models' arcs include the macro's own tree, about 330 ps at SS, and the pair's chains add 177 ps, while the
budgets were set at the macro against its own register arrival. Nothing in the pair's layout can close this, so both figures are
listed as open with their cause, for the constraints of the pair to settle.

**Drop.** The first grid, with M8 straps every 10.8 um and M9 every 21.6 um, dropped 4.7% on VDD and 7.2% on VSS with a first
power estimate of 650 mW a macro, from the timer's default activity. The estimate from the activity of the macro's workload run is
250 mW. Denser straps and a finer bump grid then took the drop under the 1.0% of the pair's level.

============== ========== ======= =========================== ======= =======
M8 / M9 pitch  Macro      Bumps   Feed points                 VDD     VSS
============== ========== ======= =========================== ======= =======
10.8 / 21.6 um 650 mW     43.2 um three on the nearest strap  4.71%   7.24%
5.4 / 10.8 um  250 mW     43.2 um every 2 um under the bump   1.31%   1.55%
5.4 / 5.4 um   250 mW     36 um   one on each strap, centre   0.92%   0.74%
============== ========== ======= =========================== ======= =======

Early sign-off on the placed DEF passed its four checks (taps, sdc, constrained, exceptions). The sign-off slack check on the
routed DEF failed on the port budgets alone, and is open once they are listed. Not run: the whole sign-off, its drop analysis,
routing trace, DRC and LVS, so it is not checked whether sign-off's trace counts the abutting link pins as joined. The merged GDS
carries the kit's cells twice, once under their own names for the pair and once renamed with a ``$1`` suffix inside the macro.

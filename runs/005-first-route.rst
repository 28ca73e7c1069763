Run 005: first clock tree and routing
=====================================

The placed design of run 003 was taken through the clock tree, timing repair after the tree, global and detailed routing, and
extraction (``make place cts route route-report``, 7.5 minutes at 8 threads, at most 3.6 GB). It is the first run that reached a
routed database.

**Clock tree.** The tree builder ran with SLVT BUFx12f buffers, the clock wires estimated on M5, a skew target of 32 ps and a slew
limit of 60 ps. Every slot bank's registers spread over nearly the whole core, so each clock gate is first moved to the middle of
its registers and copied where the builder needs it. The SRAM clock pins stayed on the register tree, because only 18 ungated
leaves exist and the nearest lies up to 117 um from a macro (taking them off gave 365 to 581 ps of insertion at SS).

.. code-block:: text

   corner   clock       earliest  insertion    skew  result
   ss       core_clk       277.0      332.9    55.9  met
   tt       core_clk       213.7      261.5    47.8  met
   ff       core_clk       179.9      227.3    47.4  met

**Routing.** Global routing ended with no overflow at 18.5% usage. Detailed routing finished with no violation, no wiring fault and
no antenna violation (the ASAP7 LEFs state no antenna rules, so that last figure is only a record).

**Timing, routed and extracted.**

.. code-block:: text

   worst slack max -33.46
   tns max -3693.19
   worst slack min -9.01
   tns min -110.98
   router violations: 0

The worst setup paths run from one slot-context bank to the next through stage 7: the predecessor decode, the 16:1 residual
multiplexer, the residual add, whose carry uses a full-adder cell chosen by synthesis, and the saturation. The worst hold paths are
at FF, from the sample write registers into the sample SRAMs, whose inputs need about 50 ps of hold. The first routed run of the
previous constraints had read -231.5 ps: the chain heads were timed from ``scan_in`` in functional mode once their false path had
gone, so those SI checks are now disabled in functional mode and timed in shift mode only.

Hold repair after the tree inserted about 22,000 buffers, most of them on scan paths between neighbouring flops, which raises the
placed cell count well above the synthesized one. Not checked in this run: the whole sign-off, IR drop, DRC and LVS.

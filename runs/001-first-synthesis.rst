Run 001: first full synthesis
=============================

The full RTL at W = 8 was synthesized at SS with LVT, SLVT and RVT cells (``make synth``, netlist of 12:36). It gave 147,679
cells against the plan's estimate of 90,000 and the ceiling of 100,000, which decided the next work: the loop had to be cut
before the floorplan could be trusted.

.. code-block:: text

   unit            cells   flops  gates   area um2  SLVT %   LVT %   RVT %  SRAMs
   u_llr           13188    3329     43     2028.3    22.3    18.4    59.3      0
   u_rbuf           3180    1235      5      548.9     1.4     5.3    93.3      8
   u_resid        128119   27014      9    18091.6    24.4    21.5    54.1      0
   u_sbuf           2048     551      4      305.5     9.2     9.4    81.4      8
   total          147679   32381     63    21116.9    23.4    20.6    56.1     16

Of the 128,119 cells in ``u_resid``, the branch metric unit holds 50,432 and stage 7 about 25,000. A count of the netlist showed
26,129 inverters directly after a flop output, 16,572 of which drive only other flops. ASAP7's flops with a scan twin have only an
inverted output, and synthesis keeps every register's stored value equal to the RTL's, so each pass-through bit of the rotating
slot context costs an inverter. The squares (128 signed 12 x 12 products of a value with itself, about 176 cells each) and a
16-wide residual multiplexer and update that are used only on a layer's second pass make up most of the rest.

The fix that followed stores alternate stages of the slot context inverted in the RTL, squares the 11-bit magnitude with shared
partial products, and finalizes each pass's eight destinations in its own stage 7 (run 003).

Not checked in this run: placed timing, which run 002 gives.

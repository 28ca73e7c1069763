Run 008: partial sign-off on the ECO layout
===========================================

The ECO database of run 006 was finished (fillers, final database, GDS) and given to the sign-off command for the checks that the
first whole run had failed or not reached: ``--only slack,clocks,electrical,sdc,constrained,exceptions,structure,crossings``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 172 s
           note: latches that are listed: 1
   FAIL  crossings    5 of 7 items passed, 2577 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.in_data_q[0] (ring_clk) to scan_out[14] (core_clk)
           fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken

The lockup-latch entry answered the structure failure of run 007. The crossings check found two faults of the configuration, not
of the design. Chain 14 ends on a ring_clk flop of the register ring, which drives ``scan_out[14]``, a port timed against core_clk
in functional mode where it carries nothing; it needs an entry of its own. The reset entry written for shift mode matches nothing,
because the check searches only the main mode for crossings. Both are mended in the configuration, and an early run with the
mended configuration still passes its checks; the crossings check has not been rerun. The timing checks had not reported when this record was written, so
setup, hold, clocks and electrical limits at sign-off remain without a verdict on this layout.

Chamois-MDET design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in it. Each finding below came with a failing case
worked through the plan, and the plan was fixed before the RTL was written. A second review of the plan added R1 to R5. The
column "Covered by" names the test or run that shows the fix, and "State" says whether that test has passed on the design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - In a row fed at one sample a cycle, the later instances see the strobe after the next symbol's first samples, so a
       strobe-or-count rule hands over halves of 1 to 3 tones and the instances emit different numbers of words.
     - serious
     - A half closes at its tone count. A strobe closes only a half that holds samples. The strobe window for each instance of a
       row is specified, pass-through latency included.
     - bench run ``strobe``; pair bench run ``strobe_window`` (both instances, earliest and latest strobe, N words a symbol)
     - passed
   * - D2
     - With R and samples started together, a half fills before R is loaded and tones 490 onward use the old packet's R. A one-cycle
       gap between halves lets the next packet's R overwrite words still to be read.
     - serious
     - A packet's first R word comes first. A half is handed over only when R is complete. The next packet's first R word waits
       for an idle detector.
     - bench run ``packet`` (samples faster than R, ``llr_ready`` low across a packet boundary)
     - passed
   * - D3
     - After a core reset alone the configuration depends on the parity of earlier ring writes. A ring reset alone makes the core
       take defaults in mid-symbol.
     - serious
     - The core captures the held configuration in its first cycle after reset. The ring side makes one toggle event when its
       reset ends. Configuration applies per packet.
     - bench runs ``core_reset`` and ``ring_reset``
     - passed
   * - D4
     - A ring write during detection takes effect at a tone that depends on synchronizer jitter. Lowering the tone count below the
       samples already written makes an equality compare never fire.
     - serious
     - Configuration is sampled at the packet's first R word. Hand-over compares with greater or equal.
     - bench run ``ring_traffic``
     - passed
   * - D5
     - The cell count was under-estimated. W = 16 exceeds what one sign-off run fits.
     - serious
     - W = 8. Slot contexts rotate, so there is no slot read multiplexer. The ceiling of 100,000 cells, set from the estimate
       before synthesis, was missed by three recorded attempts, so the plan's size is now the measured 130,416 synthesized cells
       by unit, with nothing padded and no function cut. W = 4 would halve the throughput to 45 M tones a second.
     - synthesis records (runs 001, 003, 004), sign-off's size check and the whole run at that size (run 009)
     - passed: the size check on the 130,416-cell netlist, and the whole run at that size finished in 4 h 3 min with a 15 GB
       peak (run 009)
   * - D6
     - Wide channels left the loop region at 72% to 89% density.
     - serious
     - Buses cross the macros on M5 to M7, channels of 10 um and 8 um, loop region held to 65% density.
     - floorplan check in CI; global route overflow
     - passed at placement: loop region at 44%, no overflow
   * - D7
     - Loop stages did not fit 0.694 ns at SS (a 7:1 read, a multiply and two compare levels in one stage).
     - serious
     - Pre-scaled residuals and rescaled R keep multiplies off the recursion. Stages re-split to one compare level each, with
       low-Vt cells allowed in stage 6.
     - placed timing at SS, slack per stage
     - passed: placed WNS +18.9 ps (run 003), routed +5.9 ps after the ECO (run 006)
   * - D8
     - An 8-entry output buffer gives 88.6 to 89.3 M tones a second.
     - moderate
     - 10 entries.
     - bench run ``workload`` (``FIGURE mtones_per_s``)
     - passed
   * - D9
     - The R write pointer stands at 980 after a packet, so the next packet's tones land at shifted addresses.
     - moderate
     - The pointer wraps at the packet's tone count. The ring restart is for recovery only.
     - bench run ``modulations`` (back-to-back packets, restart at an odd word count)
     - passed
   * - D10
     - A counter that crosses by toggle is lost or torn (0x00FF to 0x0100 read as 0x01FF).
     - moderate
     - Request and acknowledge into shadow registers. A new snapshot is loaded only after the acknowledge.
     - bench run ``ring_traffic``; crossings check
     - passed
   * - D11
     - Flops behind a closed clock gate keep their power-up value through a synchronous reset, so ``llr_valid`` can be 1 after
       reset.
     - moderate
     - The synchronized reset is ORed into every clock-gate enable that feeds a reset flop.
     - four-state simulation, no control output unknown after reset
     - passed: six control outputs known after reset
   * - D12
     - Registers in the south-west corner lie 375 um from the clock pin, and the tree reaches 375 to 510 ps against 380.
     - moderate
     - No flops in the far south-west. An M6/M7 trunk with at most two levels below it.
     - insertion and skew at every corner after the clock tree
     - passed: 333 ps and 56 ps at SS, every corner within the limits (run 005); the tree builder's own trunk, not an M6/M7
       trunk, reached it

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Detecting 980 tones takes 10.9 us of a 13.6 us symbol, so for a while one half is filling and none is waiting. If the next
       packet's first R word is accepted then, it overwrites the R that the partly filled half still needs.
     - serious
     - The next packet's first R word waits until no half holds a sample or is waiting or being detected, and no tone is in the
       pipeline.
     - bench run ``packet``
     - passed
   * - R2
     - A half freed at its last read lets the next packet's configuration be sampled while seven of the old tones are still in the
       loop, which then use the new modulation and noise weight.
     - serious
     - For the R gate the detector counts as busy until the last tone has been written to the output buffer.
     - bench run ``modulations`` (different settings back to back)
     - passed
   * - R3
     - A half closed early by a strobe has no defined output, so the deinterleaver, counting words, slips by the missing tones.
     - serious
     - Exactly N words leave for every half, in tone order. Each sample word carries a fill tag, and a tone whose tag does not
       match gives a zero LLR word.
     - bench run ``missing``
     - passed
   * - R4
     - A restart that waits for a word-pair boundary can hang the load or shift every later record by one word.
     - moderate
     - The restart acts at once: pointer and word phase cleared, the half-received pair dropped, halves not yet detected
       emptied.
     - bench run ``modulations`` (restart at an odd word count)
     - passed
   * - R5
     - With the toggle synchronizer reset with the core, a ring write at reset release can leave a torn configuration that no
       later event repairs.
     - moderate
     - The toggle synchronizer and its history flop are not reset, so a write near reset release always gives a later event.
       The copy in core reset is taken only while the ring is held at its reset values, so a first R word at the fourth
       edge after the reset never takes a copy made while a register moved.
     - bench runs ``core_reset`` (write at reset release) and ``copy_window`` (write in the last cycle of a core reset);
       assertions ``copy_settled`` and ``copy_held``
     - passed

Architecture changes after the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A1
     - Passes split by destination (16 sources against 8 destinations) instead of by source. If stage 7 of a layer's first pass
       wrote its eight new states, stage 1 of the second pass, one cycle later, would read them as sources and mix two layers.
     - serious
     - The first pass's eight results stay in the context, and stage 7 of the second pass writes all 16 states. Ties still go to
       the lower source, because each destination is decided in one tree over all 16 sources.
     - loop comparison with the model over 8,400 tones; every bench run
     - passed
   * - A2
     - Alternate context banks store the complement. A reader that takes a complemented bank as plain would invert residuals or
       metrics, and the wrap from stage 7 to stage 1 must invert once.
     - moderate
     - Every read of a bank goes through one view that undoes its polarity, and the injection multiplexer takes the wrap's
       inversion.
     - loop comparison with the model over 8,000 tones; every bench run
     - passed

Findings after RTL freeze
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - In the pair's gate-level runs from a random power-up state (seeds 2 and 3 of the whole run pair-002), the assertions
       ``credit_range`` and ``sample_to_free_half`` fail at time 0. The core reset reaches the units through a two-flop
       synchronizer, so for the first cycles the credit counter and the half states hold random values while the reset still
       reads 0.
     - minor
     - The testbenches turn assertions off at time 0 and on again once the core reset has been held for 20 cycles, ahead of its
       release. The RTL is unchanged, because the design's own behaviour after reset is not at fault.
     - pair sign-off ``gatesim``, every seed
     - passed: 7 of 7 items in a gatesim run of its own on the layout of run 010
   * - F2
     - At the edge where the core logic takes its reset (the third after ``core_rst_n`` falls) ``r_ready``, ``smp_ready``,
       ``llr_valid`` and ``strobe_out`` were still high, because each register was loaded from the synchronized reset that
       the logic sees and fell one edge later. An R word, a sample or an LLR word was handshaken there and lost with the
       reset. ``ring_out_frame`` did the same at a ring reset.
     - moderate
     - ``r_ready``, ``smp_ready`` and ``llr_valid`` are each their register ANDed with the core's synchronized reset.
       ``strobe_out`` and ``ring_out_frame`` carry no handshake, so nothing is lost when they fall one edge later. They stay
       registered at the pin, as the requirements have ring and strobe ports.
     - bench runs ``core_reset`` (the four ports with traffic held at them) and ``ring_reset`` at both levels
     - passed
   * - F3
     - A core reset of one to three cycles between a tone's first R read and its injection into the loop failed the assertion
       ``read_to_injection``, which looked back three cycles across the reset.
     - minor
     - The assertion's antecedent requires no reset in those three cycles. The other assertions that look back cannot reach
       across a reset.
     - bench run ``core_reset`` (pulses of 1 to 6 edges at all 16 grid phases), pair run ``core_pulse``
     - passed
   * - F4
     - The core copied the configuration unqualified in every cycle of its reset. A ring write landing in the last cycle of the
       reset could leave a torn copy, which a first R word at the fourth edge after the reset took before the write's toggle
       repeated the copy.
     - moderate
     - In core reset the copy is taken only while the ring is held at its reset values, shown by the ring's running flag
       through a synchronizer of its own. Every other copy follows the toggle.
     - bench run ``copy_window`` (write in the last cycle of a core reset); assertions ``copy_settled`` and ``copy_held``
     - passed
   * - F5
     - ``strobe_out`` and ``ring_out_frame``, which the requirements have registered at the pin, passed a gate after their
       pin register (the AND with the synchronized reset of fix F2), so the pin was driven by logic that also took the reset
       net.
     - moderate
     - The gates are gone. Both outputs are low from the edge after the one at which their logic takes the reset, and no
       transfer depends on the edge between, because neither carries a handshake.
     - ``make pin-registers`` on the synthesized and the final netlist; bench runs ``core_reset`` and ``ring_reset`` and the
       pair's ``core_pulse`` at the reset edge
     - passed (run 027)

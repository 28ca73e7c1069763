Chamois-MDET verification
=========================

The macro is verified against the interface specification and the reference model (``model/mdet_model.py``), which fixes every
width, rounding and table. The model is checked first, then the RTL by a self-checking testbench that drives only the ports,
then the netlists by the sign-off command and the project's own checks listed below.

Reference model
---------------

``model/test_model.py`` checks the model against hand-worked QPSK cases and the tie-break to the lower source, replays every
survivor's path metric, compares LLR signs with the transmitted bits at high SNR for all four modulations, checks missing,
repeated and out-of-range tones at half and packet level, replays every case file, and confirms that a corrupted expected word is
caught. ``model/gen_cases.py`` writes the cases in ``tests/cases/``, and the self-test checks that two runs give the same bytes.

======================= ======= ========== ===================================================================
Case                    Packets LLR words  Content
======================= ======= ========== ===================================================================
workload                1       2,940      256-QAM, N = 980, three symbols, 25 dB
modulations             4       192        QPSK, 16-, 64- and 256-QAM back to back, N of 37, 24, 19 and 16
missing                 1       120        64-QAM, N = 40, a half closed by a strobe, a repeated tone, a tone of N or more
extremes                2       72         full-scale and saturating values, negative and zero weights, NW of 255 and 0
short                   1       72         16-QAM, N = 12, six symbols
======================= ======= ========== ===================================================================

The channels are random 4x4 complex Gaussian matrices, decomposed by QR and put into real-valued form with layer 2a-1 the real
part and layer 2a the imaginary part of stream a. The weights are scaled per case so that they use the 12-bit range, as the QR
block is expected to do.

Testbench
---------

``tb/mdet_tb.sv`` instantiates the macro once and checks every LLR word in order against the case files. It writes each packet's
configuration through the register ring before the packet's first R word, unless a run tests otherwise. Each run has a watchdog
and fails if no LLR word arrives for 20,000 cycles while words are expected. The runs below are the ones the sign-off command
executes.

=============== ========================================================================================= =============
Run             What it shows                                                                             Findings
=============== ========================================================================================= =============
workload        full rate with ``llr_ready`` high; prints ``FIGURE mtones_per_s``; activity for power     D8
modulations     four modulations back to back, a restart at an odd R word count and a resend              D9, R2, R4
packet          samples faster than R, ``llr_ready`` low across a packet boundary, the next packet's      D2, R1
                first R word offered while a half is partly filled
strobe          the strobe at the earliest and latest cycle of its window                                 D1
ring_traffic    ring reads and writes at random phases during detection, status read back             D4, D10
core_reset      core reset alone in mid-traffic after odd and even configuration writes, a ring write at  D3, R5
                reset release, an access in the first cycle after reset
ring_reset      ring reset alone in mid-traffic, a frame cut by the reset, an access right after it       D3
backpressure    random ``llr_ready`` and gaps on ``r_valid`` and ``smp_valid``
missing         missing, repeated and out-of-range tones, exactly N words a half, MISSING_TONES           R3
extremes        saturation of residuals and metrics, extreme weights, the latency bound on every half
short           a plain run of a small packet
=============== ========================================================================================= =============

After a reset the bench checks that no port accepts a transfer, drops the expectations of the words lost in flight, and resends
the packet from its first R word. Every half's first LLR word must come within 150 cycles of the handshake that closes the half
(the worst seen was 146 cycles). The bench was seen to catch six deliberate faults at the ports (an LLR bit, ``strobe_out`` late,
``r_ready`` open in reset, idle ring data, ``ring_out_frame`` late, ``smp_ready`` low after a strobe).

Assertions in the RTL check the loop latency of 112 cycles, the LLR unit's latency of 10, the read-to-injection timing, the
credit range, that a tone enters only a free slot, and that no SRAM bank is written and read in one cycle.

Project checks
--------------

=============================== ============================================= ==============================================
Check                           Command                                       Seen to fail on
=============================== ============================================= ==============================================
four-state reset check          ``make four-state``                           a copy of the RTL with a reset removed
equivalence, netlist to RTL     ``make equivalence-synth``                    a netlist with one gate changed
equivalence, final to placed    ``make equivalence-final``                    a final netlist with one gate changed
scan shift through every chain  ``make scan-shift``                           a netlist with two scan inputs swapped
floorplan and scan targets      ``make check-floorplan``                      a DEF with ``strobe_out`` moved by 1.968 um
slack and routing gate          ``scripts/stage_gate.py``                     a pending list without the placed slack row
shift-mode hold exceptions      ``make shift-holds``                          the shift constraints with ``scan_en`` held low
=============================== ============================================= ==============================================

Equivalence
-----------

The final netlist is proved equal to the RTL in two steps. The equivalence checker proves the placed netlist equal to the RTL,
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. The clock tree and the ECO keep every register and its name, and
only add buffers, resize cells, change threshold flavours and copy clock gates, so ``scripts/netlist_equivalence.py`` then proves
the final netlist (``6_final.v``, as the flow writes it without fillers and taps) equal to the placed one. Every flop, latch and
SRAM pin is a cut point matched by name, and ABC's ``cec`` proves each register's next state and clock, each SRAM input and each
output port equal. The next state contains the scan multiplexer, so the scan chains are proved as well, with ``scan_en`` free.

A clock gate is modelled as its clock ANDed with the OR of its enable and test pins. The copies of one gate share its enable and
clock source, so they give every register the same clock function that the original gate gave, and no pairing of gates by name is
needed. This model would also accept a gate rebuilt from plain logic, so the script also requires every clock pin to be reached
from a clock port through buffers, inverters and library clock gates alone. An output that ABC leaves undecided fails the proof.

============================== ======================== =========== =======
Step                           Tool                     Result      Time
============================== ======================== =========== =======
RTL to placed netlist          the equivalence checker  equivalent  109 s
placed to final netlist        ABC                      equivalent  79 s
============================== ======================== =========== =======

Both steps were run on the layout of run 010, in the way CI runs them. The second compared 65,665 points at 31,097 flops, one
latch and 16 SRAMs, with 63 clock gates in the placed netlist and 226 in the final one. Before, the equivalence checker had given
no answer on the netlist after the tree and the ECO in four trials of 1,800 s each. The proof was seen to fail on two bad final
netlists: with its first AND2 made an OR2 (``make equivalence-final-broken``, the next state of ``u_ring.out_data_q[0]`` differs)
and with the enable of one copied gate in the LLR unit moved to its neighbour's (the clocks of ten registers differ). Because the
first step holds ``scan_en`` at 0, the chain proves the final netlist equal to the RTL in functional mode. The shift path is
covered by the scan shift simulation.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 85% and 70% of
them. The run of the first RTL caught enough of both draws. Three mutants survived, and each was read to see whether a test could
reach it.

=========================================================== ====================================================================
Survivor                                                    Reason
=========================================================== ====================================================================
``mdet_seq``: bit 1 of ``phase + 1`` inverted               The tick still repeats every 16 cycles and the issue and bundle
                                                            phases stay 4 cycles apart, so only the tick's phase after reset
                                                            moves. The specification bounds the latency, not that phase.
``mdet_ring``: the configuration write select stuck at 1    Every write then also recaptures the configuration, whose value
                                                            has not changed, so no port can see it.
``mdet_rbuf``: ``!core_reset`` stuck at 1 on the capture     The R read register then loads during reset, but nothing reads it
                                                            until a tone is issued after reset.
=========================================================== ====================================================================

Pair
~~~~

The pair's draw (run pair-002) left ten survivors, four of the 30 over all modules and six of the 20 in control logic, so both
bars were met with no mutant to spare. The three below, and a fourth, have been read against the pair's bench.

=========================================================== ====================================================================
Survivor                                                    Answer
=========================================================== ====================================================================
``u_east`` LLR unit: clock inverted at ``u_best_gray_gate`` No port can see it while ``scan_en`` is low. The gate then loads
                                                            ``best_gray_fields`` at the falling edge inside the cycle in which
                                                            it is enabled (step 3 of a tone) instead of at the rising edge that
                                                            ends it, and the value is the same. Its only reader is the select
                                                            register, whose gate opens in steps 4 to 7 and never in step 3, so
                                                            the early value is never sampled. With ``scan_en`` high every gate
                                                            is open and the select register sees the value a cycle early, but
                                                            the outputs in scan shift are not specified. Every run of the pair's
                                                            bench passes with this mutant made by hand.
``u_west`` ring unit: ``ring_running_q`` inverted           Caught by run ``ring_reset``. The configuration toggle then flips in
                                                            every ``ring_clk`` cycle from the second one after a ring reset,
                                                            instead of once in the first, so when it is low as the reset begins
                                                            the core copy keeps the old configuration until about 11 ns after
                                                            the first edge of working ring logic. The run offers each next
                                                            packet's first R word 5 ns after that edge, and reads STATUS after
                                                            24 R words and again after 1,960, which must find the load LOADING
                                                            and then COMPLETE under the reset tone count of 980. The reset pin
                                                            falls an even and an odd number of ``ring_clk`` cycles after the
                                                            previous release, so one of the rounds finds the toggle low. With
                                                            the mutant made by hand STATUS still reads 0 after 1,960 words in
                                                            the second round.
``u_west`` sample bank 2: bit 111 of the write data stuck   Caught only by run ``fill_tags``, which is not among the sign-off
at 0                                                        runs. The bit is bit 15 of the stored fill tag, which differs from
                                                            the half's tag only once 32,768 halves have been filled since the
                                                            core reset. Every fill needs a detected tone, one every 16 cycles,
                                                            so the run takes about 520,000 cycles with packets of one tone
                                                            before it plays whole symbols in both halves, ten times the
                                                            workload run and most of the 40 s that all runs together may take.
                                                            With the mutant made by hand the run fails on the zero words of
                                                            tones 2, 6 and 10 in the first half.
=========================================================== ====================================================================

The bench takes the specification's 5 ns for a configuration write to reach the core copy also for the copy that follows a ring
reset, counted from the first ``ring_clk`` edge at which the ring logic works again.

A fourth, ``first_accept && !restart`` stuck at 1 as the condition that samples ``packet_tones`` in ``u_west``'s sequencer, lets
a change of the core copy reach the packet in progress. Run ``ring_reset`` changes the copy during the packet that it resets,
by a TONE_COUNT write to both instances and, in half of its rounds, by the reset values that the copy takes as the reset
begins. With this mutant made by hand the packet's LLR words come out as zeros.

The other six survivors have not yet been read against the pair's bench:

* ``u_east`` LLR unit: bit 1 of a counter-hypothesis key stuck at 1 in ``smaller`` (``next_tree_high``).
* ``u_east`` sequencer: ``!core_reset`` stuck at 1 in ``read_word1``.
* ``u_west`` sample buffer: ``first_sample`` stuck at 1 as the condition that advances ``fill_tag``.
* ``u_west`` sample buffer: ``half_state[h] != DETECTING`` inverted in the restart of ``half_state_next``.
* ``u_east`` sequencer: ``!restart`` stuck at 1 where ``packet_mod`` is sampled.
* ``u_east`` ring unit: ``config_toggle_seen_q`` stuck at 0 in ``config_capture``.

Two of them (``half_state[h] != DETECTING`` and ``!restart``) act only on a restart, which the pair's bench never writes.

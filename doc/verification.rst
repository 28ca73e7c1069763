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
core_reset      core reset alone in mid-traffic after odd and even configuration writes, a ring write at  D3, R5, F2,
                reset release, an access in the first cycle after reset; ``r_ready``, ``smp_ready`` and   F3
                ``llr_valid`` closed at the edge where the logic takes the reset and ``strobe_out`` from
                the next, with an R word and a sample held at them or LLR words waiting and
                ``strobe_in`` high; pulses of 1 to 6 edges at all 16 issue-grid
                phases during 256-QAM detection at full rate, each followed by a packet offered at once
ring_reset      ring reset alone in mid-traffic, a frame cut by the reset, an access right after it;      D3, F2
                ``ring_out_frame`` equal to its pin register at the edge where the ring logic takes the
                reset and low from the next
backpressure    random ``llr_ready`` and gaps on ``r_valid`` and ``smp_valid``
missing         missing, repeated and out-of-range tones, exactly N words a half, MISSING_TONES           R3
extremes        saturation of residuals and metrics, extreme weights, the latency bound on every half
short           a plain run of a small packet
copy_window     a configuration write with the next packet's first R word at core_clk edges 2 and 3 after  F4
                the register takes it (previous value) and at edge 5 (new value), in both directions of
                the configuration toggle; TONE_COUNT written in core reset with edge W from eight cycles
                before its end to two after it, and the next packet's first R word at edge 4
=============== ========================================================================================= =============

After a reset the bench checks that no port accepts a transfer, drops the expectations of the words lost in flight, and resends
the packet from its first R word. Every half's first LLR word must come within 150 cycles of the handshake that closes the half
(the worst seen was 146 cycles). In every run ``llr_valid`` may rise only on the issue grid that the interface specification
gives in section Operation, counted from the last core reset release. The bench was seen to catch six deliberate faults at the
ports (an LLR bit, ``strobe_out`` late, ``r_ready`` open in reset, idle ring data, ``ring_out_frame`` late, ``smp_ready`` low
after a strobe).

Assertions in the RTL check the loop latency of 112 cycles, the LLR unit's latency of 10, the read-to-injection timing, the
credit range, that a tone enters only a free slot, that no SRAM bank is written and read in one cycle, and that no copy of the
configuration is taken within a core cycle of a change of its source or used by a packet when it was (``copy_held``,
``copy_settled``).

The reset runs were seen to fail on the RTL before the repairs F2 to F4 of the design review: ``core_reset`` with a port open at
the reset edge and with ``read_to_injection`` failed after a pulse of 1 to 3 edges at grid phases 11 to 13, and ``copy_window``
with the wrong LLR words of a packet that took the tone count written in the last cycle of the reset. The check that ``r_ready``
is high while the R load is LOADING leaves out the edge where the logic takes the reset, and the watchdog of run ``core_reset``
allows 120,000 cycles for its longer traffic.

``strobe_out`` and ``ring_out_frame`` follow their pin registers at the reset edge and are low from the next. The strobe model
and the ring frame model check every cycle of the reset entry, and the pair's run ``core_pulse`` offers a strobe one and two
cycles before the pin falls on alternate pulses. These checks were seen to fail on a copy of the RTL that holds either output
high one edge too long:

::

    BENCH FAIL core_reset at 14626051 ns, core cycle 21075: core port open during core reset: r_ready 0 smp_ready 0 llr_valid 0 strobe_out 1
    BENCH FAIL ring_reset at 570001 ns, core cycle 821: ring_out_frame is high during ring reset
    BENCH FAIL core_pulse at 1065985 ns, core cycle 1536: strobe_out is high for a strobe that the core reset should have stopped

and, on the RTL that gated both outputs with the reset, at the reset edge (``strobe_out is 0 at the reset edge, its pin register
held 1``, and the same of ``ring_out_frame`` in run ``ring_reset`` at both levels).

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
ring and strobe outputs         ``make pin-registers``                        the synthesized and final netlists of run 026
registered at the pin                                                         (``ring_out_frame`` behind a NOR2,
                                                                              ``strobe_out`` behind an AND2), and a netlist
                                                                              written with an AND2 after the register
                                                                              (``make pin-registers-broken``)
=============================== ============================================= ==============================================

The pin register check follows each ring and strobe output port of the synthesized and the final netlist back through buffers
and inverters, and fails the port on any other cell ahead of a flop. The inverter is there because the kit's flops give only an
inverted output. ``r_ready``, ``smp_ready`` and ``llr_valid`` are not checked, since they are gated by the core's reset.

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
them. The draw depends only on the RTL's text and the default seed, so the release sign-off (run 014) and the survivor runs below (run 017)
drew the same mutants at both levels. A survivor is answered by a run that catches it or by the reason why no port can see it
in any cycle, since the command counts every output in every cycle, valid or not.

=============== ==================== ==================== ==================== ====================
Level           All, before          Control, before      All, after           Control, after
=============== ==================== ==================== ==================== ====================
``mdet``        29 of 30 (96.7%)     19 of 20 (95.0%)     30 of 30 (100%)      19 of 20 (95.0%)
``mdet_pair``   27 of 30 (90.0%)     15 of 20 (75.0%)     28 of 30 (93.3%)     17 of 20 (85.0%)
=============== ==================== ==================== ==================== ====================

The survivor runs were made with the commands below from the project's root, the first two on the RTL and benches of run 014
(commit 93ff199) and the last two with the tests described here (commit 1d38954).

.. code-block:: sh

   signoff run signoff/mdet.toml --only mutants -j 3 --out build/signoff/mutants_mdet_before
   signoff run signoff/mdet_pair.toml --only mutants -j 3 --out build/signoff/mutants_pair_before
   signoff run signoff/mdet.toml --only mutants -j 3 --out build/signoff/mutants_mdet_after
   signoff run signoff/mdet_pair.toml --only mutants -j 3 --out build/signoff/mutants_pair_after

The function checks that CI runs (``--only lock,design,bench,coverage,mutants``, out folders ``build/signoff/function_mdet`` and
``build/signoff/function_pair``) pass at both levels with these tests, with the same mutant figures as the later survivor runs.
All runs of the bench took 8.1 s together for the macro and 14.9 s for the pair (``rtl_simulation_s``, run 026; 8.3 s and 14.9 s on run 027), against the
40 s that the command allows. The pair's runs ``restart`` and ``tag_gap`` take 0.3 s and 1.9 s of that.

Run 018 added run ``copy_window`` to both benches and ran ``--only lock,design,bench,coverage,mutants,gatesim`` at both levels
(commit 8b45bd7). Every check passed. The draws were unchanged: the macro's bench catches 30 of 30 and 19 of 20 (95.0%), as
before, and the pair's 28 of 30 (93.3%) and now 18 of 20 (90.0%) in control logic, with survivor 106 caught. The benches took
6.3 s and 13.0 s of simulation there, beside other runs on the machine.

Macro
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor before
     - Answer
   * - 11 (all), ``mdet_seq``: bit 1 of ``phase + 1`` inverted
     - Caught by the issue-slot check in every run (the draw names ``extremes``). The tick still repeats every 16 cycles and
       the issue and bundle phases stay 4 cycles apart, so the whole grid moves 4 cycles earlier and ``llr_valid`` rises at
       edges 16k + 10 after the core reset release. The specification bounded the latency but left the phase of the grid
       unstated. The phase that the design has (edge 16k + 14) is now stated in the interface specification, section
       Operation, because it fixes the cycle of every LLR word.
   * - 98 (control), ``mdet_rbuf``: ``!core_reset`` stuck at 1 in ``capture_high``
     - No port can see it. ``capture_high`` then also rises in the second cycle of a core reset when ``read_word1`` was high
       in the first, and the upper record register loads a word read during the reset. Its only reader is the loop's entry
       register, which loads with ``tone_valid``, and the first tone issued after the reset reloads the record register one
       cycle before its ``tone_valid``. ``capture_high`` drives nothing else.

Pair
~~~~

The pair's bench drives both instances and checks every port of the pair. The runs are listed below. All of them check the
issue grid on both instances.

=============== ===================================================================================================================
Run             What it shows
=============== ===================================================================================================================
strobe_window   the row's strobe at the earliest and latest allowed cycle, with the east instance 0 or 2 cycles behind
ring            reset values, frames for later instances, different configurations in the two instances, east taking words at
                half rate
ring_reset      ring reset alone during a packet, with a frame cut by it and a whole frame in it, and the next packets at the
                specification's bound for the core copy
workload        both instances at full rate, prints ``FIGURE mtones_per_s``, activity for power
restart         a restart in each instance while one half is detected and the next fills, then the keys case in both
tag_gap         tone 0 left out of a fill that starts 65,535 cycles after the fill of the same half that wrote it
copy_window     in each instance, a configuration write with the next packet's first R word at core_clk edges 2 and 3 after the
                register takes it (previous value) and at edge 5 (new value), in both directions of the configuration toggle
core_pulse      core reset pulses of 1 to 3 edges at all 16 issue-grid phases and of 4 to 6 edges at every fourth, on both instances
                during 256-QAM detection at full rate
fill_tags       32,768 fills of one tone each, then whole symbols in both halves (started by hand, not a sign-off run)
=============== ===================================================================================================================

The keys case (``tests/cases/keys.hex``, written by ``tests/keys/gen_keys.py`` with the reference model) is a 256-QAM packet of
32 tones with random records and samples. Its tones are chosen so that neighbouring states of the LLR unit's trees get keys one
apart where one of them is the smallest on the far side of a bit. It exposes 975 of the 1,150 faults of a first-level compare
(one key bit of either operand forced to 0 or 1) that 6,000 random tones reach.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor before
     - Answer
   * - 6 (all), ``u_east`` LLR unit: clock inverted at ``u_best_gray_gate``
     - No port can see it while ``scan_en`` is low. The gate then loads ``best_gray_fields`` at the falling edge inside the
       cycle in which it is enabled (step 3 of a tone) instead of at the rising edge that ends it. The value is the same,
       because ``gray_fields`` and ``best_state`` change only at the rising edges that end the capture and step 2. Its only
       reader is the select register, whose gate opens in steps 4 to 7 and never in step 3. With ``scan_en`` high every gate
       is open, but the outputs in scan shift are not specified.
   * - 11 (all), ``u_west`` sample bank 2: bit 111 of the write data stuck at 0
     - Caught only by run ``fill_tags``, which is not a sign-off run. The bit is bit 15 of the stored fill tag, which differs
       from the half's tag only once 32,768 halves have been filled since the core reset. Every fill needs a detected tone,
       one every 16 cycles, so the run takes about 527,000 cycles and 28 s in the command's build, more than the 25 s of processor time that the
       command gives each run and most of the 40 s that all runs together may take. With the mutant made by hand the run fails on the zero words of tones 2, 6 and 10 of the first half after the fills.
   * - 18 (all), ``u_east`` LLR unit: bit 1 of key 14 stuck at 1 in its compare with key 15 (``next_tree_high``)
     - Caught by run ``restart``. The compare of keys 14 and 15 of tree 1 then picks key 15 where it is one larger than key
       14, which changes the LLR only when key 14 is the smallest on the far side of the bit. Two tones of the keys case (10
       and 17) meet that, and with the mutant made by hand their LLRs 17, 9 and 25 come out one too large in magnitude.
   * - 90 (control), ``u_east`` sequencer: ``!core_reset`` stuck at 1 in ``read_word1``
     - No port can see it. ``read_word1`` is then also high in the second cycle of a core reset that takes effect in the
       cycle after an issue. In that cycle the R bank of the tone is read again and the lower record register reloads, the
       sample bank takes the tag clear, whose write wins, and every other reader of ``read_word1`` is held by the reset. The
       next tone reads both banks and both record registers again before its ``tone_valid``.
   * - 94 (control), ``u_west`` sample buffer: ``first_sample`` stuck at 1 as the condition that advances ``fill_tag``
     - Caught by run ``tag_gap``. The fill tag then counts cycles instead of fills, so a fill that starts exactly 65,535
       cycles after another fill of the same half takes the same tag, and a tone left out of the later fill reads the
       earlier sample. With the mutant made by hand tone 0 of the later fill comes out with the earlier fill's word instead
       of zeros.
   * - 98 (control), ``u_west`` sample buffer: ``half_state[h] != DETECTING`` inverted in the restart
     - Caught by run ``restart``. A restart then empties the half being detected and keeps the half that fills, so
       ``r_ready`` never rises again. With the mutant made by hand the run finds ``r_ready`` low with the detector idle in R
       state IDLE, and then stops at its watchdog.
   * - 104 (control), ``u_east`` sequencer: ``!restart`` stuck at 1 where ``packet_mod`` is sampled
     - No port can see it. ``packet_mod`` then also loads with a first R word accepted in the cycle in which a restart acts,
       which the restart drops. ``r_ready`` is high for a first word only with both halves empty and no tone in flight. A
       tone is issued only once the load is COMPLETE again, which needs a first word accepted without a restart, and that
       word samples ``packet_mod`` anew. ``packet_mod`` reaches only the loop's entry register, together with a tone.
   * - 106 (control), ``u_east`` ring unit: ``config_toggle_seen_q`` stuck at 0 in ``config_capture``
     - Caught by run ``copy_window``. The core copy then reloads in every cycle while the synchronized toggle is high,
       instead of once per toggle change. The ring registers change only together with the toggle, so the copy differs only
       in the two to three ``core_clk`` cycles after the ``ring_clk`` edge at which a write turns the toggle from high to
       low, where it takes the new value early. The specification bounded only the latest time of a write's arrival (5 ns),
       so no run offered a first R word in that window. The interface specification now states the window (section Register
       ring): a first R word accepted at core_clk edges 1 to 3 after the register takes the write gets the previous value,
       one at edge 5 or later the new value. With the mutant made by hand in ``u_east`` the run fails in east's second round,
       whose first R word comes at edge 2 after a write that turns the toggle low: every LLR word of the packet carries the
       new noise weight.

On the RTL of run 027 the macro's bench catches 30 of 30 and 19 of 20 in control logic, and the pair's 28 of 30 and 19 of 20.
The draw numbers the macro's survivor 98 above as 100 (``capture_high``), and the pair's survivors are 6, 11 and 104 as above.

The six survivors that this plan listed as not yet read (18, 90, 94, 98, 104 and 106) are six of the eight above.

Two mutants of the pair's earlier draws are caught by run ``ring_reset`` (7 and 95 in the survivor runs). With
``ring_running_q`` inverted in ``u_west`` the configuration toggle flips in every ``ring_clk`` cycle from the second one after a
ring reset, instead of once in the first, so when it is low as the reset begins the core copy keeps the old configuration until
about 11 ns after the first edge of working ring logic. The run offers each next packet's first R word 5 ns after that edge, and
reads STATUS after 24 R words and again after 1,960, which must find the load LOADING and then COMPLETE under the reset tone count
of 980. The reset pin falls an even and an odd number of ``ring_clk`` cycles after the previous release, so one of the rounds
finds the toggle low. With ``first_accept && !restart`` stuck at 1 as the condition that samples ``packet_tones`` in ``u_west``,
a change of the core copy reaches the packet in progress. The run changes the copy during the packet that it resets, by a
TONE_COUNT write to both instances and, in half of its rounds, by the reset values that the copy takes as the reset begins. The
bench takes the specification's 5 ns for a configuration write to reach the core copy also for the copy that follows a ring
reset, counted from the first ``ring_clk`` edge at which the ring logic works again.

Mutants made by hand
~~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on its survivor, made by hand in a scratch copy of the RTL that was not kept. In the pair the
change was made only in the instance that the draw names. The bench's earlier runs all pass with each of these mutants.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Mutant made by hand
     - Result
   * - issue-slot check, macro bench
     - bit 1 of ``phase + 1`` inverted
     - runs ``short``, ``workload`` and ``core_reset`` fail at their first word, whose ``llr_valid`` rises at edge 570 after
       the release (10 mod 16)
   * - issue-slot check, pair bench
     - ``u_east``: bit 1 of ``phase + 1`` inverted
     - every run fails at east's first word, whose ``llr_valid`` rises 4 cycles early
   * - run ``restart``, keys case
     - ``u_east``: bit 1 of key 14 forced in its compare with key 15 in tree 1
     - tones 10 and 17 of the keys case differ in east
   * - run ``restart``
     - ``u_west``: the restart condition of the half state inverted
     - ``r_ready`` stays low after the restart, then the watchdog ends the run
   * - run ``tag_gap``
     - ``u_west``: ``fill_tag`` advanced in every cycle
     - tone 0 of the later fill is not zero in west
   * - run ``copy_window``, pair bench
     - ``u_east``: ``config_toggle_seen_q`` stuck at 0 in ``config_capture``
     - east's packet whose first R word comes at edge 2 in the second round carries the new noise weight
   * - run ``copy_window``, macro bench
     - ``config_toggle_seen_q`` stuck at 0 in ``config_capture``
     - the packet whose first R word comes at edge 2 in the second round carries the new noise weight
   * - run ``copy_window``, macro bench
     - two more flops between the synchronizer and ``config_capture``, so the copy arrives two cycles late
     - the packet whose first R word comes at edge 5 in the first round carries the previous noise weight

The survivors answered by a reason were made by hand in the same way (98 of the macro, 90 and 104 of the pair), and every
run of the bench, the new ones included, passes with each of them. That supports the reasons but does not prove them. Mutant 11
of the pair was made by hand as well, and run ``fill_tags`` fails on it as stated above.


Chamois-MDET interface specification
====================================

Chamois-MDET (``mdet``) detects one tone of a 4x4 spatial-multiplexing signal every 16 cycles of ``core_clk``. For each tone it takes
a real-valued upper-triangular R record from the R memory and a received vector from the sample memory, runs the trellis search of
"Suboptimal MIMO Detector based on Viterbi Algorithm" (Lee and Park), Section 3, over eight real layers, and returns 32 max-log LLRs
of 6 bits. This document states what is seen at the ports and in the registers, fully enough to verify the macro from. The
arithmetic is defined by the reference model (``model/mdet_model.py``) and summarized in the plan.

Ports
-----

Every port except the clocks is sampled or launched by a register next to its pin. The control outputs ``r_ready``,
``smp_ready`` and ``llr_valid`` are that register gated by the core's synchronized reset. ``strobe_out`` and every ring output
come straight from their register.

=================== ===== ====== ========== ======================================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== ======================================================
core_clk            in    1                 detector clock, 1.44 GHz
ring_clk            in    1                 register-ring clock, 100 MHz, asynchronous to core_clk
core_rst_n          in    1      async      reset of the core_clk domain, active low
ring_rst_n          in    1      async      reset of the ring_clk domain, active low
r_valid             in    1      core_clk   R word offered
r_ready             out   1      core_clk   R word accepted when both are high
r_data              in    256    core_clk   R word
smp_valid           in    1      core_clk   sample offered
smp_ready           out   1      core_clk   sample accepted when both are high
smp_data            in    96     core_clk   received vector of one tone
smp_tone            in    10     core_clk   tone index of the sample
llr_valid           out   1      core_clk   LLR word presented
llr_ready           in    1      core_clk   LLR word taken when both are high
llr_data            out   192    core_clk   32 LLRs of 6 bits
strobe_in           in    1      core_clk   symbol-start strobe from the previous instance or the row input
strobe_out          out   1      core_clk   strobe_in delayed by two cycles, to the next instance
ring_in_data        in    8      ring_clk   register ring, from the previous instance
ring_in_frame       in    1      ring_clk   frame marker of ring_in_data
ring_out_data       out   8      ring_clk   register ring, to the next instance
ring_out_frame      out   1      ring_clk   frame marker of ring_out_data
scan_en             in    1      both       scan shift enable (0 in functional mode)
scan_in             in    16     both       scan chain inputs
scan_out            out   16     both       scan chain outputs
=================== ===== ====== ========== ======================================================

The three core_clk streams use a valid/ready handshake. A transfer happens on a rising edge of ``core_clk`` when valid and ready are
both high. ``llr_valid`` and ``llr_data`` stay stable until the transfer. The macro's ``r_ready`` and ``smp_ready`` never depend
combinationally on ``r_valid`` or ``smp_valid``, and ``llr_valid`` never depends on ``llr_ready``.

Formats
-------

R, weights and samples are signed two's-complement numbers of 12 bits with 8 fraction bits. The tone's R is diagonal-normalized:
row k of the real-valued R is divided by its diagonal element, whose value is carried in the diagonal slot as the weight ``d[k]``.
The received vector is divided by the same elements. Layers are numbered 1 to 8, and layer 8 is detected first.

**R record.** One tone takes two 256-bit words, word 0 first. The record has 36 entries of 12 bits. Entries 0 to 7 are ``d[1]`` to
``d[8]``. The remaining 28 entries are the off-diagonal elements ``r[m][k]`` by column, from column 8 down to column 2, each column
from row 1 down to row k-1.

======= ============================== ===========================================
Word    Bits                           Entries
======= ============================== ===========================================
0       ``[12i+11:12i]``, i = 0 to 20  e0 to e7 (d), e8 to e14 (column 8),
                                       e15 to e20 (column 7)
0       ``[255:252]``                  ignored
1       ``[12i+11:12i]``, i = 0 to 14  e21 to e25 (column 6), e26 to e29 (column 5),
                                       e30 to e32 (column 4), e33 to e34 (column 3),
                                       e35 (column 2)
1       ``[255:180]``                  ignored
======= ============================== ===========================================

**Sample.** ``smp_data[12(m-1)+11 : 12(m-1)]`` holds ``y[m]`` for m = 1 to 8.

**Modulation.** The MODULATION register selects the PAM alphabet of every real layer.

====== ========== ================= ================ ================
Code   Modulation Bits a layer (q)  States (M = 2^q) Level step
====== ========== ================= ================ ================
0      QPSK       1                 2                1/2
1      16-QAM     2                 4                1/4
2      64-QAM     3                 8                1/8
3      256-QAM    4                 16               1/16
====== ========== ================= ================ ================

State i (0 to M-1) stands for the level (2i - M + 1) times the step. Its label is the Gray code ``i xor (i >> 1)`` of q bits.

**LLR word.** ``llr_data[6n+5 : 6n]`` holds LLR n as a signed 6-bit number from -31 to +31. For layer k and label bit b (b = 0 is the
most significant label bit), n = q(k-1) + b. Entries n of 8q and above are 0. A positive LLR favours a 1. The LLR is the
difference of the smallest path metrics with the bit at 0 and at 1, multiplied by NOISE_WEIGHT, divided by 1024 and truncated toward
zero, then limited to +-31. A bit whose value is the same in every final candidate takes +31 or -31 toward that value.

Operation
---------

A packet is one R load followed by any number of OFDM symbols that use it. Each symbol delivers the samples of N tones
(TONE_COUNT), which fill one half of the sample memory. The detector works through the other half meanwhile, so a symbol's LLRs
leave while the next symbol's samples arrive.

**Configuration.** A packet's modulation, tone count and noise weight are taken from the configuration registers when its first R
word is accepted, and they hold for the whole packet. A ring write therefore takes effect from the next packet.

**R load.** The R words of a packet arrive in tone order, two words a tone, for tones 0 to N-1. Tone t is stored in R bank t mod 8 at
addresses 2(t div 8) and 2(t div 8) + 1. The load has three states.

=========== ============================================= ==================================================
State       Meaning                                       r_ready
=========== ============================================= ==================================================
IDLE        after core reset or a restart                 high only when the detector is idle
LOADING     words of the current packet are arriving      high
COMPLETE    all 2N words stored                           high only when the detector is idle
=========== ============================================= ==================================================

Outside LOADING, ``r_ready`` is high by the third cycle after the last LLR word of the packet is presented, when no half holds a
sample.

A word accepted in IDLE or COMPLETE is the first word of a new packet: the configuration is sampled and the state becomes LOADING.
When word 1 of tone N-1 is accepted the state becomes COMPLETE and the write pointer returns to tone 0. The detector is idle when
no half of the sample memory holds a sample, waits or is being detected, and no tone is in the read pipeline, the loop or the LLR
unit. A next packet's R can therefore never overwrite words that the current packet still needs, and a new configuration never
reaches an old packet's tones. The current packet's own load is never stalled.

**Restart.** Writing 1 to CONTROL bit 0 restarts the R load. The restart acts at the fourth or fifth ``core_clk`` rising edge after
W (edge W as in section Register ring). The write pointer returns to tone 0 word 0, a half-received
pair is dropped, the state becomes IDLE, and every half that is filling or waiting is emptied. An R word or a sample accepted in
the cycle in which the restart acts is dropped. A half that is already being detected finishes all N of its tones with the R that
it reads, and ``r_ready`` stays low until it has. The QR block resends the R load from its first word and goes on with new
symbols. The samples of emptied halves are lost, and each half that finishes gives its N words. A restart that acts at edge E+2
or earlier, where E is the edge of a strobe as in section Strobe, empties the half before the strobe closes it, so its missing
tones are not counted.

**Samples.** A sample is accepted into the half being filled, at tone ``smp_tone``. ``smp_ready`` is low in reset, in R state IDLE
(a packet's first R word must come before its first sample), and while the half to be filled is not yet empty. A sample with
``smp_tone`` of N or more is accepted and dropped. Every other accepted sample is counted in its half, and two samples for one tone
both count, the later one standing. Each half takes a fill tag from one 16-bit counter, shared by both halves, when its first sample is accepted, and stores
it with every sample. A sample accepted in the same cycle as a packet's first R word belongs to the new packet.

A half closes when its count reaches N, or when a strobe arrives while it holds at least one sample. A strobe has no effect when no
sample is accepted into the filling half by edge E+1 (section Strobe). The tones missing from a half closed by a strobe (N minus
its count) are added to MISSING_TONES. After a half closes the other half is filled next.

**Detection.** A closed half is handed to the detector when the R load is COMPLETE and the previous half has been read, halves in
the order they were filled. The detector reads the half's tones 0 to N-1 in order, one every 16 cycles. A tone whose stored fill
tag differs from the half's tag was not written in this fill, and its LLR word is all zeros. Exactly N LLR words leave for every
half, in tone order. A half is empty again once its last tone has been read, so the next half follows on the next 16-cycle slot
with no gap. With ``llr_ready`` held high the macro delivers one LLR word every 16 cycles, 90.0 million words a second.

**Issue slots.** Tones are issued on a fixed grid of 16 cycles that the core reset sets. Counting as edge 1 the first rising
edge of ``core_clk`` at which the reset synchronizer takes ``core_rst_n`` high, ``llr_valid`` rises from low only at edges 16k + 14.
A word that waits behind another for ``llr_ready`` leaves with the handshake, while ``llr_valid`` stays high. The grid makes the
cycle of every word a fixed function of the input timing, so a top can predict when each instance's words arrive. Because
``core_rst_n`` is asynchronous, a release close to an edge can move edge 1, and with it the grid, by one cycle.

**Latency.** From the cycle in which a tone's first R word is read to the cycle in which its LLR word is presented on an idle output
takes at most 128 cycles. From the handshake that closes a half to the first LLR word of that half, with the detector idle before,
takes at most 150 cycles. For a half closed by a strobe the bound counts from edge E+1, and for a half that waits for R from the
handshake of the last R word. The cycles are up to 16 to reach the next issue slot, 4 of read and set-up, 112 in the loop, 10 in the LLR unit and 2
output registers, plus 6 cycles of hand-over.

**Back-pressure.** The output buffer holds 10 words. A tone is issued only when a buffer entry is reserved for it, so a low
``llr_ready`` stops the issue of tones and never the loop. The samples of the next symbol keep arriving until both halves are full.

Strobe
------

The strobe marks the start of an OFDM symbol and is passed along a row of instances. ``strobe_in`` is registered at the pin and
``strobe_out`` repeats it two cycles later. A strobe serves only to close a half whose samples did not all arrive.

If ``strobe_in`` is high in the cycle before rising edge E, samples accepted at edges up to E+1 belong to the closing half, and
samples accepted at edge E+2 or later belong to the next one. In a row, instance k (k = 0 at the row input) sees the strobe 2k
cycles after the row input does. The QR block must therefore raise the row's strobe no earlier than one cycle before instance k's last
sample of the old symbol is accepted, and at least 2k + 2 cycles before instance k's first sample of the new symbol, for every k of
the row. A strobe has no effect when no sample is accepted into the filling half by edge E+1, as when every sample arrived.

Register ring
-------------

The register ring is a daisy chain of 8-bit data with a frame marker, clocked by ``ring_clk``. Each instance repeats
``ring_in_data`` and ``ring_in_frame`` on ``ring_out_data`` and ``ring_out_frame`` exactly two cycles later, changing only the bytes
named below. Because addressing counts hops, every instance of a row is identical.

A frame is ``ring_in_frame`` high for four or more consecutive cycles. Its bytes are the hop count, the command, the data high byte
and the data low byte. Further bytes pass unchanged. Frames are separated by at least one cycle with the frame marker low.

============ ====================================================================================
Hop count    Action of the instance
============ ====================================================================================
0            the frame is addressed here: the command is carried out and the hop count leaves as 0x80
1 to 0x7F    the hop count leaves decremented by one
0x80 to 0xFF the frame was already served and passes unchanged
============ ====================================================================================

Command bit 7 is 1 for a write and 0 for a read, and bits 6 to 0 give the register address. A read replaces the two data bytes
with the register's value. A write takes effect at the ring_clk edge after the one that takes the fourth byte (edge W below).
A frame shorter than four bytes writes no register. Its hop count and a read's data bytes are still replaced. At the end of the row a hop count of 0x80 shows that an instance served the
frame.

=========== ================ ====== ========= ================================================================
Address     Register         Access Reset     Content
=========== ================ ====== ========= ================================================================
0x00        ID               RO     0x4D44    identification
0x01        MODULATION       RW     3         bits 1:0, modulation code
0x02        TONE_COUNT       RW     980       bits 9:0, tones a symbol (N); 0 means 1024
0x03        NOISE_WEIGHT     RW     64        bits 7:0, LLR scale NW
0x04        CONTROL          WO     0         bit 0: write 1 to restart the R load; reads 0
0x05        MISSING_TONES    RO     0         tones missing from halves closed by a strobe, saturating at 0xFFFF
0x06        HALVES_DONE      RO     0         halves whose last tone has been read, wrapping
0x07        STATUS           RO     0         bit 0: R load COMPLETE (set when the last R word is accepted)
other       none             RO     0         reads 0, writes are ignored
=========== ================ ====== ========= ================================================================

Unused bits read 0. A read takes all 16 bits of the register at once, when the command byte passes. The status registers are
snapshots of core counters and are answered at once from the ring side. Every value read is one that the counter held, at most
0.5 us old.

**Configuration writes and the core.** The core takes a packet's configuration from a copy of the three configuration
registers, which follows each write through a two-flop synchronizer. Edge W is the ring_clk rising edge at which a register
takes a write: the one after the edge that samples the write's fourth byte on ``ring_in_data``. A packet whose first R word is
accepted at one of the first three core_clk rising edges after W takes the register's previous value. One accepted at the
fifth or a later edge takes the new value, and one accepted at the fourth takes either, as the synchronizer resolves. A
core_clk edge at the same instant as W counts as before it. The fifth edge comes within 5 ns of W (3.5 ns at 1.44 GHz), so
software that writes the next packet's configuration lets 5 ns pass after W before that packet's first R word, and a write
whose edge W falls less than three core_clk cycles before a packet's first R word is accepted does not reach that packet.

Resets
------

Each reset is synchronized in its own domain and acts synchronously. A pin that is low at one rising edge of its clock is a full
reset. While a domain is in reset its ports accept nothing: ``r_ready``, ``smp_ready`` and ``llr_valid`` are low from the edge
at which the core logic takes the reset, and a word waiting on ``llr_valid`` is withdrawn at that edge. ``strobe_out`` is low from
the edge after it, and ``ring_out_frame`` from the edge after the one at which the ring logic takes the reset. At the reset edge
itself each of the two still shows its register, which no transfer depends on, because neither carries a handshake.

=============== ==============================================================================================================
Reset           Effect
=============== ==============================================================================================================
core alone      Every half is emptied, the R load returns to IDLE, tones in the loop, the LLR unit and the output buffer are
                dropped, and the core's counters (MISSING_TONES, HALVES_DONE) return to 0. The ring registers and the core's
                copy of the configuration keep their values, so the next packet takes what the ring reads back. A write whose
                edge W falls in or near the reset reaches it by the rule of section Register ring. The status registers read 0
                from at most 0.5 us after the core enters reset, for as long as it stays in reset. After the reset the fill tags
                of all 1,024 sample entries are cleared, which takes 256 cycles, and ``smp_ready`` is low up to edge 258. Fill
                tags start again at 1, so no entry written before the reset can match a new tag.
ring alone      The ring registers return to their reset values and a frame in progress is cut. The rest of a cut frame leaves
                with ``ring_out_frame`` low, and so does a frame that began during the reset. The core copy follows once after
                the reset ends, so the next packet uses the reset values. A packet in progress keeps the configuration
                it sampled. The core keeps detecting.
both            While the core is in reset and the ring is held in reset, the core copies the ring's reset values, so a core
                released after the ring's reset has acted starts its first packet with them.
=============== ==============================================================================================================

Edges are counted as in section Issue slots. After a core reset ``r_ready`` is first high at edge 4, so an R word offered from the
end of the reset is taken at edge 4. After the pin rises, no transfer may be offered before the third rising edge: after a pin
that was low at one edge the ports are still open at edge 1, and the logic takes the reset at edge 2, so a transfer taken at edge
1 is lost. The ring ports work in the first cycle after a ring reset ends.

Cases where requests meet
-------------------------

=================================================== ==========================================================================
Case                                                Outcome
=================================================== ==========================================================================
next packet's first R word during detection         ``r_ready`` stays low until the detector is idle
next packet's first R word while a half fills       ``r_ready`` stays low; the half must complete or be closed by a strobe and
                                                    be detected first
samples of a new packet before its first R word     ``smp_ready`` is low in IDLE; in COMPLETE the samples belong to the current
                                                    packet
samples faster than R on a packet's first symbol    the half waits, closed, until the R load is COMPLETE
two samples for one tone in one half                both count, the later data stands, and the half closes at N with a tone
                                                    missing, which gives a zero LLR word
sample with ``smp_tone`` of N or more               accepted and dropped
strobe to an empty half                             no effect
strobe to a half with fewer than N samples          the half closes; each missing tone gives a zero LLR word and counts in
                                                    MISSING_TONES
ring write of configuration during a packet         takes effect from the next packet's first R word
configuration write just before a first R word      edges 1 to 3 after W: the previous value; edge 5 on: the new value; edge
                                                    4: either (section Register ring)
TONE_COUNT written during a packet                  no effect on that packet; its halves keep comparing their counts with
                                                    the N it sampled
restart during the R load                           the load starts again from tone 0 and the halves that were filling or
                                                    waiting are emptied
restart while a half is being detected              that half finishes all its tones; halves that were filling or waiting
                                                    are emptied
=================================================== ==========================================================================

Note that one 16-bit counter, skipping 0, serves both halves. A tone missing from a fill is taken as present only if that half
last wrote it in a fill with the same tag, a multiple of 65,535 fills earlier counting both halves, with no core reset between.

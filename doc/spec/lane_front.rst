.. ==========================================================================
.. lane_front.rst : lane receive front specification
.. ==========================================================================

========================
Lane Receive Front
========================

1. Design
=========

The lane receive front ``bbrx_lane_front`` takes the lane's 16 MS/s complex
samples from the crossbar and turns them into an 8 MS/s sample stream for the
sample history, a detected access code with its timing and frequency offset,
and the GFSK bits that follow it. It runs on clk_lane (64 MHz) and contains,
in data-flow order:

* ``bbrx_channel_filter``, a decimating complex FIR from 16 to 8 MS/s,
* ``bbrx_lane_gain``, a digital gain with its own level loop,
* ``bbrx_gfsk_discriminator``, a pipelined CORDIC (``bbrx_cordic``) and a
  phase difference per sample,
* ``bbrx_access_correlator``, the sync word search at eight sample phases,
  the offset estimate and tracking, and the GFSK bit decisions.

Coefficients come from the package ``bbrx_channel_coefficients``, which is
generated with every even tap count from 8 to 40. The correlator has its own
clock gate (``u_correlator_gate``), so it stops while the lane is disabled.

Phase is given in units of 1/4096 turn. Frequency is given in phase units per
8 MS/s sample, so one unit is 1953.125 Hz and the nominal GFSK deviation of
160 kHz is 82 units per sample.

2. Ports
========

The ports are listed in the following table. Every input must be driven from
a register of the lane top. Every output comes from a register.

================ ===== ====== ================================================================
Port             Dir   Width  Function
================ ===== ====== ================================================================
clk              in    1      clk_lane
rst_n            in    1      asynchronous reset, active low, synchronized by the lane top
test_mode        in    1      test enable of the correlator's clock gate
sample_i         in    12     in-phase sample, two's complement
sample_q         in    12     quadrature sample, two's complement
sample_valid     in    1      one cycle in every four (16 MS/s)
sample_gain      in    6      ``rf_gain`` code of the sample, from ``smp_gain``
lane_enable      in    1      1 lets the correlator search and keeps its clock running
sync_word        in    64     sync word, bit 0 is the first sync bit on air
corr_threshold   in    7      sync bits that must match for a detection, 0 to 64
rx_active        in    1      decoder busy with a packet, from sync_found to the packet's end
hold_gain        in    1      1 freezes the lane gain
hist_valid       out   1      one cycle per 8 MS/s sample
hist_i           out   8      history sample, in-phase, two's complement
hist_q           out   8      history sample, quadrature, two's complement
hist_index       out   9      history write address of this sample, wraps at 512
gain_code        out   8      lane gain code in force (section 4)
sync_found       out   1      one-cycle pulse at a detection
sync_index       out   9      history index of the centre of the last sync symbol
corr_peak        out   7      sync bits matched at the chosen timing phase
freq_offset      out   12     frequency offset, two's complement, units per sample
gfsk_bit_valid   out   1      one-cycle pulse per received symbol after a detection
gfsk_bit         out   1      received bit, 1 for a positive frequency deviation
================ ===== ====== ================================================================

``sync_index``, ``corr_peak`` and ``freq_offset`` change only at
``sync_found`` and, for ``freq_offset``, during tracking (section 6.4). They
hold their values otherwise.

3. Channel Filter
=================

The filter is a symmetric real FIR of ``CHANNEL_TAPS`` taps (even, 8 to 40
in this unit, 36 in the lane) applied to I and Q, computed on every second input sample. Each tap pair is
pre-added and multiplied by its constant coefficient, one multiplier per
pair, which serves I in one cycle and Q in the next. The products are summed
by a tree with registers after its second and fourth levels. The latency does
not depend on the tap count.

The coefficients are 12-bit two's complement. One half of each set sums to
4096, so the DC gain of the whole set is 2^13. The output is the sum divided
by 2^10, rounded half up and saturated to 16 bits, so it is eight times the
input at DC. A full-scale input therefore gives about 16,376 at the output.

The coefficient sets are weighted least-squares low-pass designs at 16 MS/s
(stop band weighted 8 to 1), passing to 0.55 MHz. Each set takes the lowest
stop-band edge, in steps of 50 kHz from 1.2 MHz, at which the pass band stays
within 2 dB and the stop band reaches 30 dB. Rejection at 1 MHz, the adjacent
channel, sets the tap count. Below 12 taps no edge up to 3 MHz reaches 30 dB,
and the edge with the deepest stop band is taken. A steeper set for 32 taps
(edge at 1.3 MHz) lost the sync words of the project's cases with a carrier
offset of 75 kHz, so the pass-band limit stays at 2 dB. The lane is built
and accepted at 36 taps only. It is the smallest count that passes every
interference case of section 8, and more taps bring the early record later
than the Interface Description allows (BBRX Receive Baseband Datasheet,
section 7). The responses at the sizes that the unit benches build are given
in the following table, with 34 taps beside them.

====== ============ =============== ================ ===========
Taps   Pass ripple  Stop band from  Stop attenuation At 1 MHz
====== ============ =============== ================ ===========
8      0.59 dB      3.00 MHz        25.2 dB          2.0 dB
32     1.78 dB      1.35 MHz        32.3 dB          10.6 dB
34     1.44 dB      1.30 MHz        32.2 dB          11.3 dB
36     1.79 dB      1.20 MHz        30.6 dB          14.3 dB
40     1.21 dB      1.20 MHz        34.8 dB          15.0 dB
====== ============ =============== ================ ===========

4. Lane Gain
============

4.1 Stage code
--------------

The lane gain scales the filter output so that the 8-bit history sits near
-12 dBFS whatever level the lane receives, and it undoes the radio's gain
steps. It applies the stage code

  stage = clamp(code + 2 x (32 - rf), 0, 127)

where ``code`` is the loop's gain code and ``rf`` is the sample's
``rf_gain`` code (section 4.2). Two stage steps are one ``rf_gain`` step,
so for a held gain code the product of the radio's gain and the stage's
gain stays constant. The gain in force is

  gain = (8 + stage[2:0]) x 2^stage[6:3] / 2^11

from -48 dB at stage 0 to +47.6 dB at stage 127, about 0.75 dB per step.
A step of 16 in ``rf`` moves the stage by 32 codes, four octaves, and is
undone exactly. Other steps are undone within 0.51 dB, the largest
difference between the mantissa and 2^(stage[2:0]/8).

The gain code ranges from 0 to 189 and is the stage code that applies at
``rf`` = 32. After reset it is 64 (0 dB at ``rf`` = 32). A packet at L dBFS
at the ADC while ``rf_gain`` is g settles at a gain code of about
32 - 1.329 L + 2 (g - 32), and this is what ``gain_code`` and LANE_GAIN in
the trailer report. A packet that would be at L dBFS with ``rf_gain`` at 32
therefore reports about 32 - 1.329 L whatever ``rf_gain`` the AGC has
chosen, as long as the radio follows the BBRX Interface Description,
section 1.1. The code cannot go below 0, so with ``rf`` under 32
the stage cannot go below 2 x (32 - ``rf``). At ``rf`` = 0 that is stage 64
(0 dB), which leaves a channel at -20 dBFS at the ADC 4 dB over the
history target and clear of clipping.

The gained sample goes out twice, both rounded half up and saturated:

* to the discriminator as 12 bits (the product divided by 2^11),
* to the history as 8 bits (the product divided by 2^15).

4.2 Alignment with the filter
-----------------------------

``smp_gain`` is registered at the lane port with the sample. The lane front
carries it beside the filter's delay line in a line of CHANNEL_TAPS/2
registers, and the filter output whose newest input is sample k is gained
with the ``rf`` code of sample k - CHANNEL_TAPS/2, the older of its two
centre taps. The stage therefore changes at the first output whose centre
lies at or after the first sample with the new code. The line is set to 32
by reset.

A step disturbs only the history samples whose filter window holds one of
the five channelizer outputs that mix both gains (Front End, Channelizer
and Crossbar, section 6.4), at most CHANNEL_TAPS/2 + 3 history samples (19
at 32 taps, 2.4 symbols). The history samples before and after them stay
at one level, within 0.51 dB, and exactly for a step of 16.

4.3 Level loop
--------------

The level loop sums ``|I| + |Q|`` of the 12-bit output over blocks of 64
samples, so it measures the signal with the radio's steps already undone.
At the end of each block it takes the base-2 logarithm of the sum in eighth
octaves (the position of the leading one and the three bits after it) and
adds the difference from the target, 122, to the stage code of the latest
sample. The result is clamped to 0 to 127, and the new gain code is that
stage code less 2 x (32 - ``rf``), not below 0. Working on the stage code
keeps the gain code from running on while the stage is clamped. The target
is the block sum of a constant envelope of 512 at 12 bits, which is 32 at 8
bits (-12 dBFS). A signal change is therefore corrected within two blocks
(16 symbols), with at most one step of error.

A strong signal that arrives at a high gain is clipped, and the block sum then
understates how far the level is over. The loop therefore also sums every
group of eight samples (one symbol). When such a sum reaches 20,864, four
times its target (12 dB over), the stage code drops by 16 steps (12 dB), not
below 0, at once and a new block starts. A signal 48 dB over the target is
thus brought within 12 dB in four symbols, before the sync word.

While ``hold_gain`` is 1, and from the correlator's detection until it
resumes its search, the gain code is frozen and the block sum is cleared,
so the first block after the hold is a whole one. The stage still follows
``rf`` during the hold.

5. Phase and Discriminator
==========================

``bbrx_cordic`` is a vectoring CORDIC with a parameter ``WIDTH`` for its
inputs. It first rotates the input into the right half-plane, then runs 12
iterations, two per register stage, and rounds the angle to 12 bits. The
latency is 8 cycles for any ``WIDTH`` and it takes one sample per cycle. Its
ports are listed in the following table.

============ ===== ========= =================================================
Port         Dir   Width     Function
============ ===== ========= =================================================
clk          in    1         clock
rst_n        in    1         asynchronous reset of the valid pipeline
test_mode    in    1         test enable of the stage clock gates
clear        in    1         empties the valid pipeline at the next edge
in_valid     in    1         input sample valid
in_i, in_q   in    WIDTH     input sample, two's complement
out_valid    out   1         8 cycles after in_valid
phase        out   12        atan2(q, i), unsigned, 4096 is one turn
magnitude    out   WIDTH+1   1.6468 x sqrt(i^2 + q^2), rounded, not corrected
============ ===== ========= =================================================

Guard bits carry every input to at least 16 internal bits, so the phase
error is at most one unit for any input of magnitude 256 or more at 12 bits,
or 16 or more at 8 bits.

The discriminator ties ``clear`` low. The EDR demodulator raises it at its
start (Lane Back End and Decoder, section 3).

The discriminator feeds the 12-bit gained sample to the CORDIC and outputs
the difference between consecutive phases, wrapping as a 12-bit two's
complement number. It also counts its outputs from reset, which gives every
frequency sample the history index of the sample that it came from.

6. Access-Code Correlator
=========================

6.1 Decisions
-------------

For every 8 MS/s sample n the correlator forms the phase advance over the
last eight samples (one symbol), s(n) = sum of the frequency over samples
n-7 to n, from an unwrapped 16-bit phase. The hard decision is 1 when s(n)
is greater than a threshold of 128 units (31.25 kHz) on the side of the
previous decision of the same sample phase, taken at sample n-8: +128 after
a 1 and -128 after a 0. The first eight samples of a search decide against
0, so no decision from before the search is fed back. The last 505
decisions are kept in one shift register, so that the decisions of each
sample phase, one symbol apart, form the eight 64-bit sync registers, and
bit 7 of that register holds the previous decision of the current phase.

The Gaussian pulse and the channel filter spread each bit into its
neighbours, so a bit that differs from the one before it is pulled towards
the previous value. At the core specification's transmitter limits this
decides the count. At modulation index 0.28 an isolated bit advances the
phase by about two thirds of the nominal 573 units, and a 75 kHz offset
adds 307 units per symbol, which leaves such a bit about 75 units from 0
when it opposes the offset. The threshold that follows the previous
decision takes the previous bit's share off, which gives that bit about
200 units, while a run of bits against the offset keeps about 140. Every
phase decides by the same rule, so the count at each phase depends on the
signal alone and no sample phase is favoured.

6.2 Detection
-------------

At every sample the decisions of the current phase are compared with the
sync word, the oldest with bit 0, and the agreeing bits are counted (0 to
64). A count at or above ``corr_threshold`` opens a window of nine samples.
Over its first eight samples the highest count is kept, with the first and
the last sample that reach it. The threshold's feedback extends each bit's
decisions into the transition from the previous bit and ends them early at
the transition to the next, so the run of samples at the top count lies
about one sample before the symbol centre. The chosen sample is therefore
the one after the sample midway between the first and the last (rounded
down). The ninth sample is counted only so that the chosen one has been
counted before the detection. At the end of the window the correlator:

* asserts ``sync_found`` for one cycle,
* sets ``sync_index`` to the chosen sample's history index minus 4, the
  centre of the last sync symbol,
* sets ``corr_peak`` to the highest count,
* sets ``freq_offset`` to the estimate of section 6.3,
* locks its timing phase to the chosen sample's phase.

The search needs 528 samples (66 symbols) of decisions after it starts or
restarts before any detection, so that no decision from before the restart
can be counted. It searches only while ``lane_enable`` is 1, it is not
locked, and ``rx_active`` is 0. A commit that leaves ENABLE at 1 does not
restart the search.

6.3 Offset estimate
-------------------

The estimate is the phase advance over the 512 samples that end at the
sample midway between the first and the last at the top count, one before
the chosen sample, divided by 512. The phase is taken from snapshots kept
once per symbol (bits 15:8 of the unwrapped phase, rounded), so the window
starts at the nearest snapshot and is up to four samples longer or three
shorter than the sync word. The sync word's excess of ones over zeros,
multiplied by the nominal phase advance of one symbol (656 units,
modulation index 0.32), is taken off within the 16-bit window, which then
holds the offset alone. The estimate therefore covers offsets up to about
+/-120 kHz for every sync word.

The excess is taken off at the nominal deviation, so at another modulation
index the estimate can move by the excess times the difference in advance
per symbol, divided by 512. The bench of section 8 allows for that.

6.4 Bits and tracking
---------------------

From the first sample after detection whose phase equals the locked phase,
which ends the first trailer symbol, the correlator outputs one bit per
symbol. The bit is 1 when s(n) less eight times the offset is greater than
0. The offset is then tracked once per symbol, in units of 1/16 per sample:

  offset = offset + (2 x (s(n) - b x 656) - offset) / 64

with b = +1 for a 1 and -1 for a 0, which follows a slow drift with a time
constant of 64 symbols. ``freq_offset`` is the tracked offset rounded to
whole units.

6.5 End of packet and clock gating
----------------------------------

The correlator stays locked until ``rx_active`` falls, then searches again
with no decision from before the fall. If ``rx_active`` has not risen within
127 cycles of ``sync_found`` the correlator unlocks by itself. Clearing
``lane_enable`` unlocks it and clears its search in the next two cycles.
The clock gate's enable is ``lane_enable`` or any state of the correlator
that is not idle, so the clock stops only after that state is cleared and
restarts in the cycle after ``lane_enable`` rises.

7. Timing at the Ports
======================

The port timing is given in the following table, in clk_lane cycles. The
filter computes on every second input sample.

=============================================== =============================================
Event                                           Timing
=============================================== =============================================
``hist_valid``                                  8 cycles after the ``sample_valid`` of every
                                                second input sample
frequency sample of history sample k            9 cycles after the ``hist_valid`` of sample k
``sync_found``                                  5 to 61 cycles after the frequency sample of
                                                history sample ``sync_index`` + 4
first ``gfsk_bit_valid``                        11 cycles after the ``hist_valid`` of sample
                                                ``sync_index`` + 12
later ``gfsk_bit_valid``                        every 64 cycles (8 samples)
=============================================== =============================================

Every history sample up to ``sync_index`` + 4 has been output before
``sync_found``. The correlator needs its samples at least eight cycles
apart, which the filter guarantees.

8. Verification
===============

The unit benches are run by the lane front's unit test script, which builds
each bench with Verilator, drives it and checks its output against a numpy
model. The benches and their results are listed in the following table.

=============================== =============================================== =========================
Bench                           Check                                           Result
=============================== =============================================== =========================
CORDIC, 4,000 vectors           phase error at most 1 unit at 12 and 8 bits,    0.99 and 0.85 units,
                                magnitude within 2, latency 8                   0.81, 8 cycles
Filter at 8, 32, 36 and 40 taps every output equal to the bit-true model,       pass at all four
                                impulse response equal to the coefficients,
                                0.3 MHz tone gain within 0.1 dB of the set,
                                pass ripple within 2 dB, stop band at least
                                25 dB (8 taps) or 30 dB
GFSK packets at -6, -20, -35    one detection, ``sync_index`` within one sample 18 of 18 pass
and -50 dBFS at the ADC,        of the centre of the last sync symbol,
offsets of 0 and +/-50 kHz      ``freq_offset`` within 2 units at detection and
                                after 100 bits, 100 bits without error, history
                                level -14 to -10 dBFS, port timing of section 7
Two packets, ``rx_active``      two detections, both bit streams                3 of 3 pass
falling between them
Lane disabled over one packet   one detection (the second packet), no           3 of 3 pass, no edge in
                                correlator clock edge while disabled            14,589 disabled cycles
2,000-bit packet, carrier       no bit error, tracked offset within 2 units of  3 of 3 pass, 1 unit off
drifting by 20 kHz              the carrier at the end
1,000-bit packet at -30 dBFS,   one detection within one sample, at most one    3 of 3 pass, no error
noise 8 dB below it over 16 MHz bit error
(about 20 dB in the channel)
Packet with another sync word   no detection                                    3 of 3 pass
Transmitter limits at           one detection within one sample, every bit      28 of 28 pass at each of
CORR_THRESHOLD 54: five sync    right, ``freq_offset`` within 2 units plus the  8, 32, 36 and 40 taps,
words at index 0.28 and         sync word's excess times the difference         every CORR_PEAK 64,
+/-75 kHz, two at 0.30 and      between 2048 x index and 656, over 512, and     offsets within 1.8 units
0.35, a word of 44 ones at      tracked within 2 units plus an eighth of that   at index 0.32
+65, +70, +75 kHz and its       difference. Noise alone at -38 dBFS, 24,000
complement of 20 ones at        samples, four sync words: no detection
-65, -70, -75 kHz
Tone at -12 dBFS in the         gain code unchanged, history level after each   3 of 3 pass, levels
history, gain held, smp_gain    step within 0.75 dB of the level before it,     within 0.17 dB, 3, 10
stepping 32, 16, 32, 48, 32     every sample outside the steps' filter windows  and 11 samples off per
with the signal scaled by       within 0.75 dB, at most CHANNEL_TAPS/2 + 3      step, single sample at
2^((smp_gain - 32) / 4), then   samples off per step, the single sample gained  the centre
one sample at smp_gain 16       only at the output centred on it
Interferer at -6 dBFS at the    one detection within one sample, at most one    36 and 40 taps: 6 of 6
ADC, 1 MHz away at C/I 0 dB,    bit error in 1,000 (0.1%)                       pass. 32 taps: 5 of 6,
2 MHz at -30 dB, 3 MHz at                                                       misses +1 MHz with 4
-40 dB, each side                                                               errors. 8 taps: misses
                                                                                all 6
Sync timing at 36 taps: 100     one detection per packet, ``sync_index`` no     10 of 10 pass, means
packets in each of ten          later than the centre of the last sync symbol   -0.26 to -0.60 samples
conditions (index 0.32 and      and at most one sample before it
0.28, offsets 0, +/-31.25 and
+/-75 kHz), random sync word,
lead and start, Eb/N0 30 dB,
CORR_THRESHOLD 54
Adjacent channel at 36 taps:    one detection per packet, at most 2 wrong bits  fails, listed miss: 13
48 DH5 packets of 339 bytes at  of the 2,802 after the sync word in every       packets with errors, 4
-40 dBFS from the reference     packet, BER at most 0.1% over the run           with 3 to 5, BER 0.019%
model through the channelizer
stand-in, random channel and
sync word, a GFSK interferer of
DH1 packets 1 MHz above or
below at C/I 0 dB,
CORR_THRESHOLD 56
Five project cases (basic,      every packet detected on its lane, sync end     20 of 20 pass, 30 packets
edr_mix, r3_levels,             within 6 ADC samples of the transmitted one,    each, sync end -3 to +1
r7_image_iq_corrected,          trailer correct, header passes its HEC with no  ADC samples
workload) at 8, 32, 36, 40      triplet corrected (access codes alone only
                                detected)
=============================== =============================================== =========================

Every bench after the first two runs at 8, 32, 36 and 40 taps. Each check was
also seen to fail on a copy of the RTL with one constant changed (a CORDIC
angle, the filter's output shift, the gain's rounding shift). The radio step
bench fails on a copy whose stage ignores ``smp_gain``, which is the lane
before the compensation (the level moves by 24 dB at the steps to and from
16 and by 14 dB, clipped, at the step to 48), and on a copy that applies the
code without the centre delay (single sample one or two history samples
early). A four-state
simulation of one packet at 32 taps gave the same detection, offset and gain
as the two-state run, with no unknown value at any output that was printed.
The timing group fails 7 of its 10 conditions on a copy of the RTL that
decides even sample phases against +128 and odd ones against -128, where up
to 17 of 100 packets at +/-75 kHz were timed half a sample after the centre,
and 3 on a copy that decides every bit against 0 (two packets half a sample
late, 15 not detected at index 0.28 and 75 kHz). On those two copies the
adjacent group's worst packet has 32 and 11 wrong bits and its BER is
0.057% and 0.020%. The adjacent miss therefore does not come from the
search's timing alone, and the interference cases through the channelizer's
RTL are run at the top (BBRX Top-Level Verification Plan). The limits group fails 12 of its 28 cases at 36 taps on a copy of the RTL
that decides every bit against 0, with counts of 47 to 53 at index 0.28 and
0.30. The noise check was seen to fail at a threshold of 40, where noise
alone reached counts of up to 43. The interference misses stand as measured. At 32 taps the filter gives
10.6 dB at 1 MHz, where about 15 dB is needed, and 8 taps cannot reject a
neighbouring channel at all. A run of the interference cases alone at 34 and
38 taps passed all six at 38 and four at 34, where the interferer at +1 MHz
and at -3 MHz moved the detection two samples early (history index 354
against 356). Not run yet: the cases through the channelizer's RTL, and any
bench of the netlist.

The group ``sensitivity`` (``--only sensitivity``, outside the default run)
measures the search in noise at 36 taps and CORR_THRESHOLD 54. Each packet
has a random sync word, a carrier offset drawn within +/-75 kHz, a lead of
40 to 47 symbols and a start anywhere within one symbol, at -20 dBFS at the
ADC with index 0.32. Eb/N0 is the SNR in 1 MHz, with the noise spread over
the lane's 16 MHz. Every point sends the same packets and noise, scaled,
and so does the run on another RTL (``--rtl``). A hit is judged as in
``limits``. The group fails when a packet at the highest point is not
detected within a symbol. The results at commit 5e28fb9, 400 packets a
point, are given in the following table beside those of a copy of the RTL
that decides every bit against 0. Each cell gives the hits, the detections
1.5 to 8 samples off and the packets not detected.

====== ============== ==================
Eb/N0  Design         Decisions against 0
====== ============== ==================
2 dB   13, 5, 382     12, 9, 379
4 dB   77, 33, 290    89, 48, 263
6 dB   217, 73, 110   220, 92, 88
8 dB   302, 79, 19    299, 83, 18
10 dB  332, 66, 2     330, 64, 6
12 dB  347, 53, 0     348, 51, 1
14 dB  367, 33, 0     361, 39, 0
====== ============== ==================

From 8 dB up the search finds as many packets as decisions against 0 or
more, with fewer detections off the centre, and its mean CORR_PEAK at
14 dB is 62.92 against 62.27. At 4 and 6 dB it misses 27 and 22 more
packets of 400. A wrong decision there moves the next threshold of its
phase the wrong way, so errors come in pairs, and the search loses about
half a decibel. No detection fell more than 8 samples from a packet.

Noise alone was run as 1,000 runs of 65,536 lane samples, each with its own
random sync word, 4.1 s of search in all. The search compared 32.2 million
counts with the threshold and detected none. The binomial tail of 64 fair
bits gives 9.98e-9 a count at 54 and more, that is 0.32 detections. The
counts had a mean of 32.000 and a deviation of 3.999, and their tail stayed
within 20% of the binomial one up to a count of 51. Eleven counts reached
52 and none 53. Carried to 54, the fitted tail gives 0.083 false
detections per second of search in one lane. The group fails when noise
alone gives more detections than the binomial figure allows at odds of
0.1%, which is three here.

The packets are generated at 16 MS/s with BT 0.5 and modulation index 0.32,
with noise 40 dB below the signal, and two sync words, one balanced and one
with 40 ones. Levels are given at the ADC. The channelizer gives two 12-bit
LSBs per ADC LSB, so ADC full scale is -6.02 dBFS at the lane input. The
project cases are the reference model's 32 MS/s ADC streams, taken to 16 MS/s
by a floating-point stand-in for the channelizer (DC and I/Q correction, the
NCO, the project's half-band coefficients and the channelizer's gain).

9. Sizes
========

The cell counts below come from synthesis of each unit alone at the slow
corner with a 15.625 ns clock and no clock gating. Synthesis with inferred
clock gates takes about 5,000 cells off the whole front at 32 taps, most of
them the enable multiplexers of the filter's delay line and of the
correlator's decision and snapshot registers.

======================== ======== ========== ===================
Unit                     Cells    Registers  Slack at 15.625 ns
======================== ======== ========== ===================
channel filter, 8 taps   1,982    318        7.28 ns
channel filter, 32 taps  7,147    1,126      6.45 ns
channel filter, 40 taps  8,738    1,425      5.72 ns
lane gain                1,864    181        6.56 ns
discriminator            2,622    324        1.45 ns
access correlator        5,885    1,386      6.32 ns
whole front, 8 taps      12,478   2,209      2.80 ns
whole front, 32 taps     17,637   3,017      2.74 ns
whole front, 40 taps     19,269   3,316      0.80 ns
======================== ======== ========== ===================

With inferred clock gates the whole front comes to 8,962 cells at 8 taps,
12,896 at 32 and 14,039 at 40.

The decision feedback of section 6.1 adds no register. A second register of
505 decisions, which would let the count be taken against two thresholds,
brings the synthesized lane to 34,196 cells and 6,351 registers and its
outline to 1.444 mm2, over the goal of 1.37 mm2.

The rows above do not include the radio gain compensation. Synthesized the
same way with and without it, the lane gain grows from 1,855 to 1,938 cells
and from 181 to 189 registers (3.88 ns to spare), and the whole front at 32
taps from 17,581 to 18,091 cells and from 3,017 to 3,127 registers, most of
it the code line of section 4.2. The front's latest path stays in the CORDIC.

The latest path is two CORDIC iterations within one register stage. The
slack figures are synthesis estimates, with area preferred to speed, and
include no scan flops or derates. The whole front at 32 taps also meets an
11 ns clock (0.10 ns to spare, 17,538 cells), which leaves about 4.6 ns of
the clk_lane period for scan flops, uncertainty, derates and placement.

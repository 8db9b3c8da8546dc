.. ==========================================================================
.. frontend.rst : ADC front end, channelizer and crossbar
.. ==========================================================================

=====================================
Front End, Channelizer and Crossbar
=====================================

1. Design
=========

The front end takes the radio's 10-bit I/Q samples on clk_adc, removes the
DC offset of each rail, corrects I/Q gain and phase imbalance and measures
the signal level for the radio's gain word. The corrected sample is passed
to the clk_rf domain, where the channelizer mixes it down for four lane
contexts and decimates each context by two. The crossbar then hands every
lane the context named by its crossbar entry.

The main figures are listed in the following table.

=================================== ============================= ===========================================
Figure                              Value                         Note
=================================== ============================= ===========================================
ADC sample rate                     32 MS/s                       one sample per clk_adc cycle
Corrected sample                    12-bit I/Q                    a quarter ADC LSB per unit
Contexts                            4                             one 24-bit phase accumulator each
Context output rate                 16 MS/s                       one sample per eight clk_rf cycles
Half-band decimator                 11 taps, 7 non-zero           at least 77 dB from 14 to 18 MHz
Passband flatness                   within 0.001 dB to 2 MHz      from the taps
Gain, ADC to channelizer output     +6.02 dB in LSBs              a full-scale ADC tone leaves at -6.02 dBFS
Channelizer output to lane input    3 clk_rf cycles               every lane and every crossbar setting
Gain code, ``rf_gain`` to lane      76 + 2c or 80 + 2c clk_rf     context c, section 6.4
First valid output after reset      58 to 65 clk_rf cycles        eight frame boundaries
=================================== ============================= ===========================================

2. Units and Ports
==================

The units and their clocks are given in the following table. The top
instantiates each of them once.

======================== ========= ==================================================================
Module                   Clock     Function
======================== ========= ==================================================================
``bbrx_adc_capture``     clk_adc   input register of ``adc_i`` and ``adc_q``
``bbrx_dc_remove``       clk_adc   DC estimate and subtraction, one ``bbrx_dc_remove_rail`` per rail
``bbrx_iq_correct``      clk_adc   gain and phase correction of Q, corrected sample register
``bbrx_agc``             clk_adc   level measurement and ``rf_gain`` register
``bbrx_channelizer``     clk_rf    sample capture, ``bbrx_nco``, ``bbrx_sincos_table``,
                                   ``bbrx_mixer``, ``bbrx_halfband`` and the output register
``bbrx_crossbar``        clk_rf    common bus register and one ``bbrx_crossbar_port`` per lane
======================== ========= ==================================================================

The ports of the clk_adc units are given in the following table. The
settings come from the front-end registers of the BBRX Interface
Description, section 4.1, and every unit copies them into its own clk_adc
registers.

==================== ======================================= ===== ======= ==========================================
Module               Port                                    Dir   Width   Function
==================== ======================================= ===== ======= ==========================================
bbrx_adc_capture     ``adc_i``, ``adc_q``                    in    10      ADC ports
bbrx_adc_capture     ``sample_i``, ``sample_q``              out   10      captured sample
bbrx_dc_remove       ``rst_n``                               in    1       family reset, synchronized
bbrx_dc_remove       ``dc_shift``                            in    4       DC_SHIFT
bbrx_dc_remove       ``sample_i``, ``sample_q``              in    10      captured sample
bbrx_dc_remove       ``out_i``, ``out_q``                    out   12      DC-removed sample, registered
bbrx_dc_remove       ``in_gain``                             in    6       gain code of the input sample
bbrx_dc_remove       ``out_gain``                            out   6       gain code of the output sample
bbrx_iq_correct      ``iq_gain``, ``iq_phase``               in    16      G and P of IQ_CORR
bbrx_iq_correct      ``sample_i``, ``sample_q``              in    12      DC-removed sample
bbrx_iq_correct      ``out_i``, ``out_q``                    out   12      corrected sample, registered
bbrx_iq_correct      ``in_gain``                             in    6       gain code of the input sample
bbrx_iq_correct      ``out_gain``                            out   6       gain code of the output sample
bbrx_agc             ``rst_n``                               in    1       family reset, synchronized
bbrx_agc             ``sample_i``, ``sample_q``              in    12      DC-removed sample
bbrx_agc             ``agc_window``, ``agc_target``          in    4, 8    AGC_WINDOW, AGC_TARGET
bbrx_agc             ``agc_enable``, ``agc_manual``          in    1, 6    AGC_ENABLE, AGC_MANUAL
bbrx_agc             ``rf_gain``                             out   6       radio gain word, registered
bbrx_agc             ``radio_gain``                          out   6       code in force for the captured sample
==================== ======================================= ===== ======= ==========================================

Every clk_adc unit also has the clock port ``clk_adc``. The ports of the
clk_rf units are given in the following table. Both also have ``clk_rf``,
``rst_n`` (the synchronized family reset) and ``frame_cycle[2:0]``.

==================== ======================================= ===== ========== ==========================================
Module               Port                                    Dir   Width      Function
==================== ======================================= ===== ========== ==========================================
bbrx_channelizer     ``adc_sample_i``, ``adc_sample_q``      in    12         corrected sample from the clk_adc register
bbrx_channelizer     ``adc_gain``                            in    6          code of the corrected sample
bbrx_channelizer     ``tuning_word``                         in    4 x 24     TUNING_WORD of each context, clk_rf
bbrx_channelizer     ``out_context``                         out   2          context in the output register
bbrx_channelizer     ``out_i``, ``out_q``                    out   12         context sample
bbrx_channelizer     ``out_valid``                           out   1          output register holds a sample
bbrx_channelizer     ``out_gain``                            out   6          code at the centre of the output's response
bbrx_crossbar        ``in_context``, ``in_i``, ``in_q``      in    2, 12      channelizer output register
bbrx_crossbar        ``in_valid``                            in    1          channelizer output valid
bbrx_crossbar        ``in_gain``                             in    6          channelizer output code
bbrx_crossbar        ``xbar_entry``                          in    4 x 2      XBAR_ENTRY of each lane, clk_rf
bbrx_crossbar        ``smp_i``, ``smp_q``                    out   4 x 12     to each lane's sample port
bbrx_crossbar        ``smp_valid``                           out   4          to each lane's ``smp_valid``
bbrx_crossbar        ``smp_gain``                            out   4 x 6      to each lane's ``smp_gain``
==================== ======================================= ===== ========== ==========================================

3. ADC Path
===========

3.1 Capture
-----------

``adc_i`` and ``adc_q`` are registered on clk_adc. The register has no reset,
because clk_adc keeps running through a reset and loads it before the logic
behind it is released. DC removal, I/Q correction and the AGC follow, each
one clk_adc stage, so the corrected sample of ADC sample n is registered two
clk_adc edges after the capture of n.

3.2 DC removal
--------------

Each rail keeps a DC estimate ``d`` in ADC LSBs with 16 fractional bits (26
bits signed), cleared by reset. For every sample ``x`` the error is
``e = x - d``, the output is ``e`` rounded to a quarter LSB and the estimate
moves by ``e`` shifted right by DC_SHIFT, rounded down to its 2^-16 step::

    d   <= d + floor(2^16 e / 2^DC_SHIFT) / 2^16
    out  = saturate12(floor(4 e + 1/2))

The time constant is 2^DC_SHIFT samples (8 us at the reset value 8). With
DC_SHIFT = 0 the estimate follows every sample and the output is the
difference of successive samples. The output saturates to -2048 and 2047
when the input and the estimate are far apart, as after a step of more than
half the ADC range.

3.3 I/Q correction
------------------

The corrected sample is ``I' = I`` and
``Q' = saturate12(floor((G Q + P I) / 2^14 + 1/2))``, with G and P two's
complement Q2.14 and all products exact. The register is the corrected
sample that the channelizer captures on clk_rf.

3.4 AGC
-------

The AGC adds ``abs(I) + abs(Q)`` of the DC-removed samples over a window of
2^AGC_WINDOW samples (sum ``S``, 28 bits). At the last sample of each window
it compares the mean divided by four with AGC_TARGET, with the thresholds
181/128 and 91/128 (within 0.3% of 1.41 and 0.71), and steps the gain word
by one within 0 to 63. The rules are given in the following table.

=================================================== ====================================
Condition at the end of a window                    rf_gain
=================================================== ====================================
AGC_ENABLE = 0 (any cycle)                          AGC_MANUAL
32 S > 181 AGC_TARGET 2^AGC_WINDOW                  decreased by 1, not below 0
32 S < 91 AGC_TARGET 2^AGC_WINDOW                   increased by 1, not above 63
otherwise                                           unchanged
=================================================== ====================================

Reset sets the gain word to 32 and starts a window. The window runs on while
AGC_ENABLE is 0, and the first step after AGC_ENABLE returns to 1 comes at
the end of the window under way, from the gain word in force while it was
0. A smaller AGC_WINDOW written in the
middle of a window ends that window at the new length, or at once if the
window has already passed it.

4. Channelizer
==============

4.1 Frame schedule
------------------

The channelizer works in the eight-cycle frame of ``frame_cycle``. Two ADC
samples arrive in each frame, an even sample (captured at the edge after
which frame_cycle is 1) and an odd one (at the edge to 5). The even sample
is copied into a pair register with the odd one, and the mixer then takes
one context per clk_rf cycle, even sample first, so each context's pair
passes in two adjacent cycles. The schedule is given in the following
table, with c the context and all cycles modulo 8.

================================== ==================== ========================
Step                               Even sample of c     Odd sample of c
================================== ==================== ========================
Phase register of the oscillator   2c+4                 2c+5
Cosine and sine registers          2c+6                 2c+7
Mixer input register               2c+6                 2c+7
Mixer output register              2c+1                 2c+2
Half-band output                   2c                   (from the pair)
Channelizer output register        2c+1
================================== ==================== ========================

4.2 Oscillator
--------------

Each context has a 24-bit phase accumulator ``a``, cleared by reset, in a
ring of four registers that turns once per context pair. The even sample of
a pair is mixed at phase ``a``, the odd one at ``a + w``, and ``a + 2w`` is
written back, where ``w`` is the context's TUNING_WORD. A new word therefore
takes effect at a sample boundary with the phase continuous. The mixer uses
the upper 12 bits of the phase (truncation), which puts the phase spurs
near -72 dBc.

4.3 Cosine and sine table
-------------------------

The two upper phase bits select the quadrant and the lower ten address a
quarter-wave table of 1024 entries, ``round(2047 sin(2 pi (a + 0.5) / 4096))``.
The half-step offset makes the table symmetric, so an inverted address reads
the second quadrant, and it adds a fixed rotation of pi/4096 to every
context. The lookup and the quadrant negation are separate stages. The
results are 12-bit two's complement with 2048 standing for 1.0. The table is
written by the generator ``model/gen_sincos_table.py``.

4.4 Mixer
---------

The mixer forms ``(I + jQ)(cos - j sin)`` as
``floor((I cos + Q sin) / 2048 + 1/2)`` and
``floor((Q cos - I sin) / 2048 + 1/2)`` in three stages. Each product is
split on the cosine or sine operand into its signed upper six bits and
unsigned lower six bits, equal weights are added in the second stage and the
third adds the two halves with the rounding constant. The output is 13 bits,
because ``(I, Q)`` can be longer than full scale (up to 2896) at a corner of
the 12-bit range.

4.5 Half-band decimator
-----------------------

Each context is filtered by an 11-tap half-band filter and decimated by two.
The taps over 1024 are 7, 0, -53, 0, 302, 512, 302, 0, -53, 0, 7, chosen by
``model/gen_halfband.py`` to minimise the gain from 14 to 18 MHz, where a
signal folds onto the band within 2 MHz of DC after decimation. The newest
odd sample of a pair is tap 0, so the centre tap meets the even sample two
pairs back. The response is given in the following table.

========================= ===========================
Offset from the context   Gain
========================= ===========================
0 to 2 MHz                within 0.001 dB of 0 dB
3 MHz                     -0.024 dB
14 MHz                    -80.1 dB
15 MHz                    -89.0 dB
14 to 18 MHz, worst       -77.1 dB
========================= ===========================

Two interleaved delay lines per rail hold the odd samples (20 positions) and
the even samples (9 positions) of all four contexts. Each line advances once
per context pair, so position 4k-1 of the odd line holds the current
context's odd sample k pairs back and position 4k of the even line its even
sample k pairs back. One arithmetic pipeline per rail serves all contexts in
six stages: symmetric pre-add, constant products, two additions, rounding
and a register that aligns the result with the output slot. The result is
``floor(sum / 2048 + 1/2)``, the filter output halved. A mixer output of at
most 2896 and a tap magnitude sum of 1236/1024 keep it within 1748, so it
needs no saturation.

4.6 Output register and start-up
--------------------------------

The output register holds context c with ``out_valid`` high in the frame
cycle 2c+1 and ``out_valid`` low in the even cycles. After reset the
oscillator restarts at phase 0, and ``out_valid`` stays low until eight
frames have ended (58 to 65 clk_rf cycles), so that the delay lines hold
only samples mixed since the restart. The data registers of the channelizer
have no reset. They fill during the 250 ns minimum reset and the eight
frames after it.

5. Crossbar
===========

The crossbar has two clk_rf register stages between the channelizer output
register and each lane's input register. Stage 1 is one register of the
whole bus (context, I, Q and valid), carried west along the strip. Stage 2
is one ``bbrx_crossbar_port`` per lane at the lane's north edge. It updates
only at the edges that end the even frame cycles, when stage 1 holds a
slot, and it loads the slot whose context equals the lane's entry. A sample
and its ``smp_valid`` are therefore held for two clk_rf cycles, which is one
clk_lane period. The path of context c is given in the following table.

====================================== ====================================
Register                               Loaded at the edge to frame cycle
====================================== ====================================
Channelizer output register            2c+1
Stage 1 (common bus)                   2c+2
Stage 2 (lane port), valid set         2c+3
Lane input register (clk_lane)         2c+4
Stage 2 valid cleared                  2c+5
====================================== ====================================

The lane input register is thus loaded three clk_rf cycles after the
channelizer output register, for every lane and every crossbar setting. Two
lanes may take the same context. Each port samples its XBAR_ENTRY once per
frame, at the edge to frame cycle 1, so a new entry takes effect at a frame
boundary and every lane receives exactly one sample per frame. Only the
spacing between the last sample of the old context and the first of the
new one differs from eight cycles. An assertion in each port checks that
the port changes only at slot edges.

6. Gain Code Path
=================

Every lane sample carries the ``rf_gain`` code in force for the ADC sample
at the centre of its half-band response, so that the lane can undo each
radio gain step (BBRX Interface Description, sections 1.1 and 2). The code
travels beside the data in registers of its own and is never taken from
``rf_gain`` further down the path. With AGC_ENABLE at 0 a new AGC_MANUAL
takes the same path.

6.1 Radio and ADC path
----------------------

The AGC keeps a delay line of eight clk_adc registers behind ``rf_gain``,
set to 32 by reset like the gain word. Its last register, ``radio_gain``,
is the code in force for the sample in the capture register, because the
radio applies a new word from the eighth clk_adc edge after the word
changed. DC removal and I/Q correction each carry the code in one register
beside the sample. The corrected sample that is first at the new gain and
its code are therefore registered together ten clk_adc edges (40 clk_rf
cycles) after the edge at which ``rf_gain`` changed.

6.2 Channelizer
---------------

The half-band output of pair p is centred on the even sample of pair p-2
(section 4.5), and the four contexts mix the same ADC samples, so one code
per pair serves every context. The even sample's code is taken with the
even sample and passes through three more registers, all of them loaded
once per frame at the edge to frame cycle 1. The output code register
loads from the last of them at the same edge and holds the code for the
four output slots of the frame. The registers are listed in the following
table, for the pair p whose even sample is registered at the edge to frame
cycle 1 of frame F.

=============================== ==================== =============================
Register                        Loaded at            Holds the code of
=============================== ==================== =============================
Even sample code                F, frame cycle 1     even sample of pair p
Centre delay 1 to 3             F+1 to F+3           even sample of pair p
Output code (``out_gain``)      F+4, frame cycle 1   even sample of pair p
Output slots of that frame      F+4, cycles 1 to 7   pair p+2, centred on pair p
=============================== ==================== =============================

The outputs leave 33 + 2c clk_rf cycles after their centre sample was
registered, which is the same delay as that of the code.

6.3 Crossbar
------------

Stage 1 carries the code in the common bus register, and each port loads it
with its slot, so ``smp_gain`` changes only together with ``smp_i`` and
``smp_q`` and keeps the three-cycle latency of section 5. The code of a
slot does not depend on the context or on the lane's crossbar entry.

6.4 Latency
-----------

The latency from a change of ``rf_gain`` to the first lane sample that
carries the new code is given in the following table for context c. It
depends on whether the first ADC sample at the new gain is even or odd,
which is fixed by the frame cycle at which ``rf_gain`` changed. A change in
frame cycle 0 puts the first new sample at an even position, which is a
filter centre. After a change in frame cycle 4 the first new sample is
odd, and the first centre at or after it is the next even sample.

=========================== =========================== =========================== ===========================
Change of ``rf_gain``       Radio and ADC path          Channelizer output          Lane input register
=========================== =========================== =========================== ===========================
edge to frame cycle 0       10 clk_adc (40 clk_rf)      73 + 2c clk_rf              76 + 2c clk_rf
edge to frame cycle 4       10 clk_adc (40 clk_rf)      77 + 2c clk_rf              80 + 2c clk_rf
=========================== =========================== =========================== ===========================

The half-band filter spans 11 ADC samples, so five consecutive outputs of a
context mix samples at both gains. With the first new sample even, the code
changes at the third of them, and with it odd, at the fourth. Every output
before them carries the old code and only old-gain samples, and every
output after them the new code and only new-gain samples.

After reset the delay line holds 32 and the channelizer's code registers
fill during the eight frames before ``out_valid`` rises, so every valid
output carries a defined code.

7. Gain and Number Formats
==========================

The number formats along the path are given in the following table. One
unit of the corrected sample is a quarter ADC LSB.

=========================== ======= ============================ =========================== ====================
Signal                      Bits    Unit                         Rounding                    Saturation
=========================== ======= ============================ =========================== ====================
ADC sample                  10      ADC LSB                      --                          --
DC estimate                 26      2^-16 ADC LSB                floor                       none needed
DC-removed sample           12      1/4 ADC LSB                  half up                     -2048, 2047
Corrected sample            12      1/4 ADC LSB                  half up                     -2048, 2047
Cosine, sine                12      1/2048                       table rounding              none needed
Mixer output                13      1/4 ADC LSB                  half up                     none needed
Channelizer output          12      1/2 ADC LSB                  half up                     none needed
=========================== ======= ============================ =========================== ====================

The gain from the corrected sample to the channelizer output is
0.5 x 2047/2048 (-6.03 dB). One ADC LSB becomes two output LSBs, so a
full-scale ADC tone (amplitude 512 LSB) leaves the channelizer with an
amplitude of 1023 (-6.02 dBFS) and cannot overflow.

8. Timing and Size
==================

Each unit was synthesized alone at the slow corner (1.08 V, 125 C) with a
7.8125 ns clk_rf or a 31.25 ns clk_adc. The channelizer also meets a 6.5 ns
clock, the logic budget per clk_rf stage. The results are given in the
following table. They are synthesis estimates without scan flops, clock
tree or layout. The first four units are parts of the channelizer, and the
sum counts them once.

======================= ========= ============ ==================================================
Unit                    Cells     Registers    Longest stage, fastest build (synthesis estimate)
======================= ========= ============ ==================================================
bbrx_nco                630       132          4.7 ns, phase word through the accumulator add
bbrx_sincos_table       1,590     48           2.4 ns, address fold and table lookup
bbrx_mixer              2,754     232          3.7 ns, partial products
bbrx_halfband           4,625     1,166        3.6 ns, constant products and sums
bbrx_channelizer        10,324    1,705        4.8 ns, meets a 6.5 ns clock
bbrx_crossbar           401       135          1.2 ns
bbrx_adc_capture        21        20           no logic
bbrx_dc_remove          849       80           clk_adc, 6.4 ns
bbrx_iq_correct         1,513     56           clk_adc, 5.8 ns
bbrx_agc                936       68           clk_adc, 5.4 ns
Sum                     14,044    2,064
======================= ========= ============ ==================================================

The front-end settings and the tuning words come from clk_rf registers. The
clk_adc units copy their settings on clk_adc, so the multiply of the I/Q
correction and the AGC thresholds are never timed from a clk_rf edge one
period before a clk_adc edge. The crossbar's stage 1 to stage 2 paths span
the strip from the northeast corner to the lane furthest west. Their logic
takes about 1.2 ns, so nearly the whole clk_rf period is left to wires and
buffers.

The table does not include the gain code path of section 6, which adds 120
registers to the top: 48 in the AGC's delay line, 12 in DC removal and I/Q
correction, 30 in the channelizer and 30 in the crossbar. The top's
synthesis grows from 19,967 to 20,198 cells with it.

9. Verification
===============

The unit benches in ``tests/unit/frontend`` run in Verilator and are
checked against an integer model of this section
(``tests/unit/frontend/frontend_model.py``). The tests are listed in the
following table.

==================== ===================================================================================
Test                 Check
==================== ===================================================================================
table_current        the committed cosine and sine table equals its generator's output
channelizer_exact    two tones with noise, four tuning words, every output equal to the model
tone_to_dc           a tone at +6.5 MHz leaves context 0 at DC (spread under 1%) and context 1 at 3 MHz
retune               a new tuning word for one context in mid-stream, every output equal to the
                     phase-continuous model
reset_mid_traffic    a 32-cycle reset in mid-stream, first output 57 to 66 bench cycles after the release,
                     every output before and after equal to the model with the phase restarted at 0
halfband_response    passband gain -6.02 dB within 0.1 dB and flat to 2 MHz, taps from the impulse
                     response, at least 60 dB of attenuation from 14 to 18 MHz
adc_path_exact       DC removal, I/Q correction and gain word equal to the model for four settings
agc_steps            gain steps down and up with the level, AGC_MANUAL holds the gain word
crossbar_latency     all 256 crossbar settings, changed at random cycles, three-cycle latency to the
                     lane input register of the sample and its gain code, one sample per lane per frame
gain_code_open       AGC_MANUAL steps of -8, +16, -16, +8 and single steps, at frame cycles 0 and 4, with
                     the bench's radio applying each word from the eighth clk_adc edge: every channelizer
                     output and lane sample equal to the model and carrying the code of the ADC sample
                     at its filter centre, the tone level scaled back by the codes within 0.2 dB
gain_code_closed     the AGC in a closed loop with the bench's radio over a 26 dB level step and back:
                     every output carrying the code of the ADC sample at its filter centre
==================== ===================================================================================

``python3 tests/unit/frontend/run_tests.py`` runs them all, and with
``--perturb`` it checks each against a wrong expectation, where every test
must fail. ``FRONTEND_RTL`` names another RTL folder, so that a broken copy
can be run. Both gain code tests fail on a copy whose code leaves the
channelizer one frame early (28 and 148 outputs wrong), and the open-loop
test on a copy with a radio latency of seven edges (12 outputs wrong).

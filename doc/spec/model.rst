.. ==========================================================================
.. model.rst : reference model and generated test cases
.. ==========================================================================

==========================
Reference Model and Cases
==========================

1. Model
========

The reference model is a Python 3 package (``model/bbrx_model``, NumPy only)
that describes a radio scenario and produces three things from it: the ADC
samples that the radio delivers, the configuration words for ``lc_in``, and
the words that each lane must deliver on ``lc_out`` with a compare mask per
word. The expected words follow from the transmitted packets and the
interface description, on the assumption that every packet marked for a lane
is received. The model does not reproduce the RTL's arithmetic.

A floating-point behavioural receiver (channel selection, GFSK
discrimination, sync word correlation, DPSK demodulation and the packet
decoding) reads the committed case files back and shows that every expected
packet can be received from them and that no other packet is found. The
modules are listed in the following table.

======================== ==========================================================
File                     Content
======================== ==========================================================
bbrx_model/coding.py     access code, header, HEC, CRC, whitening, FEC, EDR mapping
bbrx_model/modulation.py GFSK and DPSK burst waveforms at 32 MS/s
bbrx_model/radio.py      sum of bursts, noise, I/Q error, DC offset, ADC quantization
bbrx_model/packet.py     bits on air, expected ``lc_out`` words, configuration words
bbrx_model/scenario.py   case assembly and the case files
bbrx_model/agc.py        radio gain and wideband AGC in a closed loop (section 6)
bbrx_model/receiver.py   behavioural receiver
make_cases.py            the case list, generation and ``--check``
receive_cases.py         decodes every committed case and compares it with expect.hex
======================== ==========================================================

2. Baseband Coding
==================

Coding follows the Bluetooth Core Specification, Volume 2, Part B, sections 6
and 7, and Part A, section 4. Every field is sent bit 0 first, and every
register value in the model has the first bit on air in bit 0.

2.1 Access code
---------------

A sync word is derived from a LAP as the core specification gives it: the
Barker extension, the (64,30) expurgated BCH code with generator 260534236651
(octal) and the PN overlay p0..p63 = 0x83848D96BBCC54FC (p0 in bit 0). The
preamble is 1010 (first bit on air on the left) when sync bit 0 is 1, else
0101. The trailer is 0101 when sync bit 63 is 1, else 1010. An ID packet is
preamble and sync word alone, 68 bits.

Note that the sample data of the core specification (Volume 2, Part G) prints
a sync word with the first bit on air as the most significant bit, so SYNC_HI
and SYNC_LO hold its bit reversal. For the general inquiry LAP 0x9E8B33 the
printed value is 0x475C58CC73345E72 and the register value is
0x4E7A2CCE331A3AE2.

2.2 Header and checks
---------------------

The header is LT_ADDR, TYPE, FLOW, ARQN, SEQN and the HEC, 18 bits, whitened
and then sent three times per bit (FEC 1/3). The two checks use the registers
in the following table. Position k holds the coefficient of D^k, the input bit
is added to the top position, and the check is sent from the top position
down.

===== ================================ ============================= ==========
Check Generator                        Initial value                 Covers
===== ================================ ============================= ==========
HEC   D^8 + D^7 + D^5 + D^2 + D + 1    UAP bit k in position k       10 header bits
CRC   D^16 + D^12 + D^5 + 1            UAP bit k in position k, 0    payload header and body
                                       in positions 8 to 15
===== ================================ ============================= ==========

2.3 Whitening
-------------

The whitening register s[6:0] holds positions 6 to 0 of the core
specification's generator x^7 + x^4 + 1. Each bit is XORed with s[6], and
the state then advances as::

    s <= {s[5], s[4], s[3] ^ s[6], s[2], s[1], s[0], s[6]}

The link controller loads {1, CLK[6:1]} as WHITEN_INIT. Whitening covers the
18 header bits and continues through the payload header, body and CRC. From
WHITEN_INIT = 0x7F the first output bits are 1110 0011 1011 0001, as in the
sample data.

Note that the shift form ``s <= {s[5:0], s[6] ^ s[3]}`` produces the
reversed sequence (x^7 + x^3 + 1) and matches the sample data for no initial
value.

2.4 Payload
-----------

DM1 and DH1 have a one-byte payload header (LLID, FLOW, 5-bit LENGTH), HV1
has none, and every other type has two bytes (LLID, FLOW, 10-bit LENGTH,
three zero bits). The CRC is appended, the whole payload is whitened, and
the FEC follows. FEC 2/3 is the (15,10) shortened Hamming code with
generator D^5 + D^4 + D^2 + 1, ten data bits then five parity bits, and the
data is padded with zeros to a multiple of ten. HV1 carries 10 bytes at FEC
1/3 without CRC.

FEC_FIXED in the model counts one for every FEC 1/3 triplet that holds one
wrong bit (header and HV1 payload) and one for every FEC 2/3 code word with
a corrected bit, saturating at 255.

2.5 EDR
-------

An EDR packet sends access code and header in GFSK, then a guard time of
5 us, measured from the end of the last header bit to the start of the
reference symbol. The reference symbol is followed by the ten symbols of the
sync sequence, the payload symbols and two trailer symbols of all-zero bits.
The last payload symbol is padded with zero bits. Each symbol is the previous
one turned by the phase change of its bit group, with the first bit on air on
the left in the tables below.

The pi/4-DQPSK mapping is given in the following table.

====== ===============
Bits   Phase change
====== ===============
00     +pi/4
01     +3pi/4
11     -3pi/4
10     -pi/4
====== ===============

The 8DPSK mapping is given in the following table.

====== ===============
Bits   Phase change
====== ===============
000    0
001    +pi/4
011    +pi/2
010    +3pi/4
110    pi
111    -3pi/4
101    -pi/2
100    -pi/4
====== ===============

The sync sequence turns the phase by the steps in the following table after
the reference symbol, whose phase is free. The bits are those that the two
mappings give for the same steps.

======= ============ ========= =========
Symbol  Phase change 2 Mb/s    3 Mb/s
======= ============ ========= =========
1       +3pi/4       01        010
2       -3pi/4       11        111
3       +3pi/4       01        010
4       -3pi/4       11        111
5       +3pi/4       01        010
6       -3pi/4       11        111
7       -3pi/4       11        111
8       +3pi/4       01        010
9       +3pi/4       01        010
10      +3pi/4       01        010
======= ============ ========= =========

The trailer symbols turn the phase by +pi/4 (DQPSK) or 0 (8DPSK).

3. Waveforms and Radio Window
=============================

The signal parameters are listed in the following table.

=========================== ===================================================
Parameter                   Value
=========================== ===================================================
Sample rate                 32 MS/s complex, 32 samples per symbol
Symbol rate                 1 Msym/s for GFSK and DPSK
GFSK                        BT 0.5, modulation index 0.32 (+/-160 kHz), 1 is a
                            positive frequency
DPSK pulse                  root raised cosine, roll-off 0.4, +/-6 symbols
Power                       GFSK envelope and DPSK mean power equal
Ramps                       2 us raised cosine, starting 4 us before the preamble
                            and 2 us after the last GFSK bit (BR)
EDR guard                   GFSK falls from 0.5 us after the header, reference
                            symbol phase equal to the GFSK carrier phase there
Level                       0 dBFS is a complex tone of amplitude 512 codes
Noise                       complex white, power given over the 32 MHz band
Carrier offset              within +/-75 kHz, with a random start phase per burst
=========================== ===================================================

Each burst is shifted to its channel offset plus its carrier offset, and the
bursts are added. Noise is added, then the radio's quadrature error
(gain g, phase phi) and the DC offset are applied::

    I_rx = I + DC_I
    Q_rx = g (Q cos(phi) + I sin(phi)) + DC_Q

Both rails are rounded and clipped to 10-bit two's complement (-512 to 511).
The tuning word of a channel at offset f is round(f / 32 MHz x 2^24), two's
complement in 24 bits, so 1 MHz is 0x080000.

The front-end correction Q' = (G Q + P I) / 2^14 cancels the error with
G = round(2^14 / (g cos(phi))) and P = round(-2^14 tan(phi)). For 0.5 dB and
3 degrees this gives G = 15489 and P = -859. The image rejection without
correction is 28.2 dB.

4. Case Files
=============

Every case is a folder in ``tests/cases`` with the files in the following
table. All numbers in the .hex files are hexadecimal without prefix, one per
line.

=========== ================================================================
File        Content
=========== ================================================================
sizes.hex   line 0: ADC samples, line 1: lc_in words, line 2: expect lines
adc.hex     one ADC sample per line, 5 digits: bits 19:10 adc_i, 9:0 adc_q.
            The radio launches sample n at clk_adc cycle n of the case
lc_in.hex   configuration words in order, 8 digits
expect.hex  one expected lc_out word per line, 17 digits: bits 65:64 lane,
            63:32 mask (1 is compared), 31:0 data. Each lane's words are in
            that lane's order, the order across lanes is free
timing.hex  one line per expected packet, 9 digits: bits 33:32 lane, 31:0 ADC
            sample index of the end of the sync word, in each lane's order
case.txt    lanes, packets on air with start times, expected packets, notes
gain.hex    closed-loop cases only, one gain check per line, 20 digits: bits
            79:48 first ADC sample, 47:16 last ADC sample, 15:8 expected
            rf_gain step (two's complement), 7:0 tolerance in steps
=========== ================================================================

The masks follow three rules. The timestamp word is not compared. LANE_GAIN
and CORR_PEAK are not compared. FEC_FIXED is compared only in a case without
noise (basic, r8_hv1, dm1_fec). Everything else is exact, with the
exceptions given in section 5.

The first packet starts 50 us into a case, and its ramp 4 us earlier. The
``lc_in`` words are meant to be sent from the start as fast as
``lc_in_ready`` allows. The testbench's radio applies ``rf_gain`` to the
ADC samples in every case (section 6). The end of the sync word of a packet that
starts at time t (first preamble bit) is t + 68 us.

The cases are regenerated with ``python3 model/make_cases.py`` (fixed seeds)
and ``python3 model/make_cases.py --check`` compares the committed files with
a fresh generation and exits 1 on any difference. ``python3
model/receive_cases.py`` runs the behavioural receiver on every committed
case, and ``--channel-taps N`` replaces its channel selection by the
project's half-band and N-tap channel filter coefficients at 8 MS/s. The coding unit tests run with ``python3 -m unittest discover -s
tests/unit/model``.

5. Case List
============

The cases are listed in the following table. Each case is played by the
run of the Verification Plan that names it in its run table. A reset run
reuses the workload case.

===================== ======== ===================================================== ========
Case                  Length   Content                                               Covers
===================== ======== ===================================================== ========
basic                 0.48 ms  one DH1 on lane 0 at -20 dBFS, no noise               smoke
workload              1.59 ms  all lanes: links (DH1, DM1, DH3 / 2-DH1, 3-DH1,       rate
                               DM1), relay (DH3, HV1, POLL), page scan (six ID
                               packets), -14 to -30 dBFS, 150 us gaps
r1_3dh5               6.06 ms  two 3-DH5 of 1,021 body bytes per lane on all         R1
                               lanes, the last one on lane 3 with LENGTH 1,023
r3_levels             1.64 ms  3-DH1 on lane 0 at -6 dBFS and lane 2 at -46 dBFS,    R3
                               strong signal off for the second weak packet
r7_image_iq_reset     1.23 ms  0.5 dB, 3 degrees, -20 dBFS at lane 2's mirror,       R7
                               lane 2 at -50 dBFS, front end at reset
r7_image_iq_corrected 1.23 ms  the same ADC samples, G and P written first           R7
r8_hv1                1.01 ms  HV1 with one wrong bit in each of 80 triplets, then   R8
                               a clean HV1, no noise; a clean HV1 and DM1 on
                               lane 0, an EDR link
edr_mix               1.10 ms  2-DH1, 3-DH1, 2-DH3 on lanes 0 to 2 with offsets up   EDR
                               to 75 kHz, lane 3 on lane 1's context
dm1_fec               2.02 ms  DM1 with 5 corrected code words, then with 16, then   FEC 2/3
                               a header that fails its HEC (LENGTH 0), then a
                               clean HV1
edr_guard             3.12 ms  six 3-DH1 on lane 0 at -40 dBFS, start times          EDR
                               stepped by a quarter lane sample, EDR guard of        timing
                               5.1875 us
r6_commit             0.55 ms  back-to-back commits, next hop written behind         R6
                               lane 0's commit, one packet per lane on hop n
agc_step_down         0.36 ms  weak 3-DH1 on lane 0, strong DH1 on lane 1 from       AGC step
                               its header on, rf_gain falls by 16 steps
agc_step_up           0.37 ms  strong DH1 on lane 1 ending in the 8DPSK payload      AGC step
                               of a weak 3-DH1 on lane 0, rf_gain rises by 16
                               steps
commit_mid_packet     1.17 ms  2-DH5 of 122 bytes on lane 0 that the bench's         S1
                               commit ends, then a 2-DH1 on the next hop
id_age                1.77 ms  3-DH3 of 554 bytes on lanes 0 to 2, then an ID        S3
                               packet on lane 3 whose record waits behind them
cut_readout           3.52 ms  3-DH5 of 1,023 bytes on lane 0 (buffer 0) and,        S4
                               after a POLL, on lane 1 (buffer 1), then a 2-DH1
                               of 17 bytes on each
===================== ======== ===================================================== ========

In r1_3dh5 the LENGTH_ERROR packet was sent with a CRC computed for 1,021
body bytes and is followed on air by four more bytes. Its expected trailer
has LENGTH_ERROR = 1 and CRC_OK = 0, and CRC_PRESENT is not compared, since
the interface leaves open whether a CRC counts as checked after storage
stopped at the limit. Its header word carries LENGTH 1,023 and all 256
payload words are compared.

In dm1_fec the third packet has two of the three copies of its SEQN bit
inverted, so its header decodes with the wrong SEQN and fails the HEC. It is
expected with HEC_OK = 0, LENGTH 0, the decoded fields and CRC_OK = 0, and
FEC_FIXED and CRC_PRESENT are not compared for it.

In edr_guard the transmitter's guard time is 5.1875 us, within the 4.75 to
5.25 us that the Bluetooth Core Specification (Volume 2, Part B, EDR guard
time) allows. The EDR symbols are therefore centred one and a half lane
samples after the centre that the lane derives from the sync word, and a
demodulator that keeps its on-time phase loses payload bits in some of the
six packets. The model's
guard time is a single constant, so the case sets it only while its own
samples are made, and the end times in its description assume 5 us.

In r7_image_iq_reset lane 2 has no expected packet. The behavioural receiver
finds at most 43 of 64 sync bits there, against 64 once G and P are applied
to the same samples. A lane 2 packet with HEC_OK = 0 or CRC_OK = 0 is also a
correct outcome, and one with CRC_OK = 1 is a failure.

In r6_commit the next hop differs from hop n in the sync word, UAP,
WHITEN_INIT, EDR, tuning word and crossbar entry, and a packet with the next
hop's access code is sent on the next hop's channel, which no lane may
deliver.

6. Closed-Loop Radio
====================

The testbench's radio follows ``rf_gain`` in every case, because the lanes
undo the radio's gain steps and would otherwise see steps that the radio
never made. The case samples are the radio's output at code 32, and the
radio scales every
sample, the noise before and after the case included, by

   2^((rf_gain - 32) / 4)

which is 1.505 dB per step, a larger code giving more gain. The result is
rounded half up and saturated to 10-bit two's complement (-512 to 511).
The radio reads ``rf_gain`` 1 ns after each launching edge, which is a
clk_adc edge. A code that changes at clk_adc edge E is first applied to the
sample launched at edge E+7, which BBRX captures at edge E+8, as the
interface description requires of the radio.

The two cases below are the closed-loop cases, built around an AGC step.
In the other cases the AGC runs at its reset settings, or is held at code
32 where the case says so, and the bench does not check its steps. The
radio's ``+closed_loop`` plusarg adds the step checks for a whole run, and
the testbench's sequence for the cases below adds them for those cases
alone. A closed-loop case must carry
``gain.hex``, and a case without it fails as a missing case. Each line
compares the code in force at its last ADC sample with that at its first,
so a run in which the AGC does not move fails even when every packet
arrives.

The AGC settings of both cases are given in the following table.

============ ======= ================================================================
Register     Value   Reason
============ ======= ================================================================
AGC_WINDOW   5       32 samples, one step per microsecond, 16 steps in about 16 us
AGC_TARGET   200     a -8 dBFS GFSK signal (mean abs(I) + abs(Q) of 259) settles at
                     code 32, where the case samples apply
DC_SHIFT     8       reset value, the cases have no DC offset
AGC_ENABLE   1       the loop is closed
============ ======= ================================================================

The AGC changes the code only outside its dead band of 91/128 to 181/128
of the target, which is 6 dB wide. A falling gain stops near the top of the
band and a rising one near the bottom. In ``agc_step_down`` the AGC falls
to the weak signal from the noise and later to the strong one, so a 24 dB
step gives 16 codes. In ``agc_step_up`` it falls to the strong signal and
then rises to the weak one, so the weak packet is 28 dB below the strong one
to give 16 codes. The cases are listed in the following table. Levels are at
code 32.

=============== ======================================================================
Case            Content
=============== ======================================================================
agc_step_down   lane 0 receives a 3-DH1 of 27 bytes at -32 dBFS from 50 us. Lane 1's
                DH1 at -8 dBFS starts at 128 us, in lane 0's header, after lane 0
                has held its gain. rf_gain falls from 48 to 32 while lane 0's whole
                8DPSK payload is still to come
agc_step_up     lane 1 receives a DH1 at -8 dBFS from 50 to 240 us, and lane 0 a
                3-DH1 of 27 bytes at -36 dBFS from 84 us. The strong packet ends in
                lane 0's 8DPSK payload, and rf_gain rises from 32 to 48 there
=============== ======================================================================

The channels are 3 MHz (lane 0) and -4 MHz (lane 1). The odd harmonics of a
clipped tone at -4 MHz fold to -4 and 12 MHz, so the clipping before the
AGC has settled leaves lane 0's channel clear. The strong packet's change
of level is placed where lane 0's own EDR guard time is covered by it,
because a weak signal alone would let the AGC rise in the guard time.

``bbrx_model/agc.py`` simulates the loop on the generated samples and the
generator writes its step into ``gain.hex`` with a tolerance of 2 codes.
The model starts its windows at case sample 0, leaves out the DC estimate
and puts 10 samples between the end of a window and the first sample at the
new code. These can move the step by about one code. The generator refuses
a case whose modelled step is not 14 to 18 codes. It also refuses one in
which the behavioural receiver misses an expected packet in the closed-loop
samples divided by their gain, which is what a lane that undoes the radio's
gain receives. On the testbench the RTL's AGC moved by -16 and +17 codes,
within one code of the model.

7. Limits
=========

The model was checked as follows. The coding functions match the sample
data of the core specification (Volume 2, Part G) for access codes, HEC, CRC,
whitening and the FEC 2/3 code words. The EDR mapping tables and the sync
sequence have no sample data there, so their tests check only Gray coding
and a round trip. The behavioural receiver decodes every committed case as
expected, but with floating-point filters and ideal timing, not the RTL's
word widths. With the project's half-band and channel filter coefficients
(still in floating point) every case decodes at 12, 16, 24 and 32 taps, and
at 8 taps 5 of the 12 cases fail (agc_step_up, r1_3dh5, r6_commit,
r7_image_iq_corrected, workload). The waveform in the EDR guard time is the model's own choice.

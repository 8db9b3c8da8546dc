.. ==========================================================================
.. decoder.rst : lane back end, history, demodulator and decoder
.. ==========================================================================

==============================
Lane Back End and Decoder
==============================

1. Design
=========

The lane back end ``bbrx_lane_back`` turns a detected access code into one
received packet for the payload buffer. It contains the sample history, the
EDR demodulator and the packet decoder. The history keeps the last 512
samples of the lane front's 8 MS/s stream (64 symbols of 8-bit I and Q). The
decoder takes the GFSK bits that follow the sync word, removes FEC and
whitening, checks the header and payload, and packs the payload into 32-bit
words. For EDR packets the demodulator reads one history sample per symbol,
takes its phase with a CORDIC and decides each symbol from the phase change
to the one before.

The units are listed in the following table, in data-flow order.

============================ ============ ===================================================
Module                       Clock        Function
============================ ============ ===================================================
``bbrx_sample_history``      clk_lane     512x16 SRAM, write priority, registered read data
``bbrx_dpsk_demod``          gated        symbol timing, ``bbrx_cordic``, differential phase,
                                          sync sequence check, Gray mapping
``bbrx_packet_decoder``      gated        packet sequence, bit sources, header, payload
                                          length, word packing, output words
``bbrx_fec13``               gated        rate 1/3 majority decoder
``bbrx_fec23``               gated        (15,10) shortened Hamming decoder
``bbrx_whitening``           gated        whitening register
``bbrx_hec``                 gated        header error check register
``bbrx_crc16``               gated        payload CRC register
``bbrx_record_output``       clk_lane,    early record hold and crossing, sample time
                             clk_lc       crossing, record order, AGE, ``pay`` port queue
============================ ============ ===================================================

Coding, header, HEC, CRC, whitening, the EDR guard and sync sequence and the
symbol mapping follow the Bluetooth Core Specification, Volume 2, Part B,
sections 6 and 7, and Part A, section 4. The packet types and output words
are those of the BBRX Interface Description, section 5.

2. Ports
========

The ports of ``bbrx_lane_back`` are given in the following table. The set in
force comes from the lane configuration and is sampled once per packet, at
``sync_found``.

================== ===== ====== =============================================================
Port               Dir   Width  Function
================== ===== ====== =============================================================
clk_lane           in    1      lane clock, history SRAM
clk_decode         in    1      clk_lane through a clock gate, demodulator and decoder
rst_n              in    1      clk_lane reset, synchronized, active low
uap                in    8      UAP, start value of HEC and CRC
whiten_init        in    7      whitening register at the first header bit
id_mode            in    1      a detected access code alone is a packet
edr                in    1      packet types follow the EDR ACL table
sample_count       in    32     lane input sample count, latched as the timestamp
hist_valid         in    1      history sample write, one cycle in eight at most
hist_i, hist_q     in    8      history sample, two's complement
hist_index         in    9      history address of the sample
gain_code          in    8      lane gain code, reported in the trailer
sync_found         in    1      access code detected, one-cycle pulse
sync_index         in    9      history index of the centre of the last sync symbol
corr_peak          in    7      sync bits matched, reported in the trailer
freq_offset        in    12     frequency offset, two's complement, 4096 units per turn per sample
gfsk_bit_valid     in    1      one pulse per symbol from the first trailer symbol on
gfsk_bit           in    1      GFSK decision
rx_active          out   1      1 from the cycle after ``sync_found`` until the packet is done
hold_gain          out   1      equal to ``rx_active``, freezes the lane gain
dec_start          out   1      pulse, a packet begins
dec_word_valid     out   1      pulse, one payload word
dec_word           out   32     payload word, first received bit in bit 0
dec_done           out   1      pulse, the packet is complete
dec_header         out   32     header word, LANE bits 0
dec_timestamp      out   32     ``sample_count`` at ``sync_found``
dec_status         out   32     trailer word, OVERRUN and CUT bits 0
abort              in    1      a commit is taken into force in this cycle
early_valid        out   1      pulse, a header with a payload passed its HEC
early_header       out   32     early record header word, LANE bits 0
early_timestamp    out   32     ``sample_count`` at ``sync_found``
early_status       out   32     early record trailer word
================== ===== ====== =============================================================

The three early words are set with ``early_valid`` and held until the next
one.

3. Clocks and Gating
====================

The history SRAM is written on every history sample and stays on clk_lane.
The demodulator and the decoder may run on a gated copy of clk_lane whose
enable is ``sync_found`` or ``rx_active``. Nothing in them has to survive
between packets: every register that a packet uses is loaded at
``sync_found``, and the held output words change only when a packet ends.
A packet that ends through ``abort`` can stop the gate with history reads
still in the demodulator's CORDIC. The demodulator clears the CORDIC's valid
pipeline at ``start``, so those samples never reach the next packet.
``rx_active`` falls one cycle after ``dec_done``, so the gate still passes
the edge that clears the pulse. With no gate, ``clk_decode`` is tied to
``clk_lane``. Both clocks are one tree for timing, because the demodulator
reads the history SRAM and takes its read data in the same cycle as an
ungated register would.

4. Packet Sequence
==================

4.1 Normal operation
--------------------

The decoder waits for ``sync_found`` and then:

1. latches the set in force, ``sample_count``, ``corr_peak``, and loads the
   whitening register with WHITEN_INIT and the HEC register with UAP,
2. pulses ``dec_start`` and raises ``rx_active``,
3. drops the four trailer bits,
4. takes 54 header bits through the FEC 1/3 decoder, dewhitens the 18
   decoded bits, shifts all of them into the HEC register and keeps the
   first ten as the header fields,
5. looks the type up in the table of section 4.2, pulses ``early_valid``
   if the HEC passed and the type is supported and carries a payload, and
   decodes the payload with its coding,
6. flushes a partly filled last word, sets the output words and pulses
   ``dec_done``, and drops ``rx_active`` in the next cycle.

An ID packet (``id_mode`` = 1) goes from step 2 straight to step 6 with the
header word 0x00020000 and a trailer that holds only LANE_GAIN and
CORR_PEAK, so the ID record already leaves at the hit. The early record's
header has EARLY (bit 16) and HEC_OK set, the decoded fields and LENGTH 0.
Its trailer holds LANE_GAIN and CORR_PEAK and is otherwise 0.

The whitening register holds s[6:0]. Every decoded bit is XORed with s[6],
and the register then advances as
s <= {s[5], s[4], s[3] ^ s[6], s[2], s[1], s[0], s[6]}, which is the
register drawn in the core specification with its output fed back into
positions 0 and 4. The register runs on from the header through the payload
and its CRC, and skips the EDR guard and sync sequence. This form
reproduces the sample data of the core specification, Volume 2, Part G.

HEC and CRC registers are Galois registers with the data bit added at the
top position and fed back into every tap. Position k holds bit k of the
start value (UAP in positions 0 to 7, and 0 in positions 8 to 15 of the CRC).
The received check bits are shifted in after the data, top position first,
so a correct header or payload leaves the register at 0.

4.2 Payload types
-----------------

The payload decoding of each type is given in the following table. The
storage limit is the LENGTH limit of the BBRX Interface Description,
section 5.1. The payload header's LENGTH field is bits 7:3 of a one-byte
payload header and bits 12:3 of a two-byte one.

====== ====== ======== ============== ============ ======== ===== =========
EDR    TYPE   Packet   Coding         Payload      LENGTH   CRC   Limit
                                      header       field
====== ====== ======== ============== ============ ======== ===== =========
either 0, 1   NULL,    none           none         --       no    0
              POLL
either 3      DM1      FEC 2/3        1 byte       5 bits   yes   18
either 5      HV1      FEC 1/3        none         --       no    10
0      4      DH1      none           1 byte       5 bits   yes   28
0      11     DH3      none           2 bytes      10 bits  yes   185
0      15     DH5      none           2 bytes      10 bits  yes   341
1      4      2-DH1    DQPSK          2 bytes      10 bits  yes   56
1      8      3-DH1    8DPSK          2 bytes      10 bits  yes   85
1      10     2-DH3    DQPSK          2 bytes      10 bits  yes   369
1      11     3-DH3    8DPSK          2 bytes      10 bits  yes   554
1      14     2-DH5    DQPSK          2 bytes      10 bits  yes   681
1      15     3-DH5    8DPSK          2 bytes      10 bits  yes   1023
====== ====== ======== ============== ============ ======== ===== =========

The stored length is the payload header bytes plus the LENGTH field, and
HV1 always stores 10 bytes. The decoder takes exactly the stored bytes
and then the 16 CRC bits, and ignores the rest of the packet (FEC padding,
EDR trailer symbols). Payload words go out every 32 stored bits and a last
partial word at the end, with its unused bytes 0.

FEC 2/3 runs the received 15 bits of each code word through the generator
register. A remainder that equals the remainder of a single error corrects
that bit and counts one correction. Any other non-zero remainder leaves the
code word as received and is not counted. FEC 1/3 counts every triplet
that is not unanimous. FEC_FIXED counts the header's triplets, HV1's
triplets and DM1's code words, and stops at 255.

4.3 Special cases
-----------------

The outcome of every case that ends a packet early, or stores less than it
carries, is given in the following table.

=========================== ===================================== ====================================
Case                        Header word                           Trailer word
=========================== ===================================== ====================================
HEC fails                   fields as received, HEC_OK 0,         FEC_FIXED of the header, CRC bits 0
                            LENGTH 0
Type not in the table       HEC_OK 1, LENGTH 0                    UNSUPPORTED
NULL, POLL                  HEC_OK 1, LENGTH 0                    CRC_PRESENT 0
LENGTH field over the limit LENGTH = limit                        LENGTH_ERROR, CRC_PRESENT 1, CRC
                                                                  checked over the limit bytes and the
                                                                  16 bits that follow them
EDR sync sequence wrong     HEC_OK 1, LENGTH 0                    EDR_SYNC_ERR, CRC bits 0
Bits stop in the header     fields as received so far, the rest   CRC bits 0
                            0, HEC_OK 0, LENGTH 0
Bits stop in the payload    LENGTH = whole bytes received         CRC_PRESENT as the type gives it,
                                                                  CRC_OK 0
``abort`` in the header     fields as received so far, HEC_OK 0,  ABORTED, CRC bits 0
                            LENGTH 0
``abort`` in the payload    LENGTH = whole bytes received         ABORTED, CRC_PRESENT as the type
                                                                  gives it, CRC_OK 0
=========================== ===================================== ====================================

A packet with a length error therefore takes the same time on air as a
packet of the limit length, and never waits for bits that a corrupted
LENGTH field promises.

``abort`` is the lane configuration's load pulse. It ends a packet from the
cycle of ``sync_found`` (when ``id_mode`` is 0) up to the last cycle before
the flush, and it is ignored at other times. The decoder goes straight to
the flush, the demodulator is stopped, and a partly received byte is not
delivered. A header that ends in the same cycle as ``abort`` gives no early
record.

A commit that disables the lane in mid-packet ends the packet through
``abort`` like any other commit. A watchdog also ends a packet after 2,047
cycles (32 symbols) without a GFSK bit or a DPSK symbol, with the words
received so far. Bits of a byte
that was not completed are not delivered.

5. EDR Demodulator
==================

5.1 Symbol timing
-----------------

The EDR reference symbol is centred 64 symbols after the last sync symbol:
4 trailer symbols, 54 header symbols, the guard of 5 us and half a symbol
from the end of the guard. At 8 samples per symbol that is 512 samples, so
the reference symbol's sample lands on the history address ``sync_index``
itself. Symbol n after the reference is centred at t(n) = ``sync_index`` +
8n, modulo 512.

The reference symbol and the ten sync symbols are each read at seven timing
phases, t(n) - 3 to t(n) + 3, and every phase keeps its own previous phase,
magnitude sum and count of wrong sync steps. The magnitude is the CORDIC's,
and the sum runs over the reference and the ten sync symbols. After the
tenth sync symbol the phase with the fewest wrong sync steps is chosen,
among those the one with the largest magnitude sum (on a tie the phase
nearest t(n), the early one before the late one), and every payload symbol
is read at that phase alone. The sync sequence fails only when the chosen
phase has a wrong step, that is when no phase decodes it.

The core specification allows an EDR guard of 4.75 to 5.25 us, which puts
the symbol centres up to two samples before or after t(n). The seven phases
cover that with one sample to spare for the error of ``sync_index`` (at most
one sample in the benches of Lane Receive Front, section 8), so some phase
lies within half a sample of the true centre.

The lane has no filter matched to the transmit pulse, so the symbols reach
the history with intersymbol interference of about 0.2 of the symbol
amplitude (sum of magnitudes) at the best timing, more away from it. The
magnitude sum peaks near the pulse centre whatever the symbols are. A fit of
the phase error to the expected sync steps does not, because the
interference on the alternating 3pi/4 steps of the sync sequence depends on
the timing in the same way as the fit, and it chose a phase one sample away
from the best in the EDR packets of the top-level bench (section 8.3).
The magnitude alone is not enough either. With the 36-tap channel filter,
the 2-DH1 that follows a commit in the ``r6_commit`` run gave the early
phase the largest sum (668 against 552 and 648) with 7 of 10 sync steps
wrong, while the other two phases had none, and the packet was lost with
EDR_SYNC_ERR. The count of wrong steps therefore ranks the phases first.

The demodulator starts at ``sync_found`` of a packet on an EDR link and is
stopped by the decoder when the header does not name a DQPSK or 8DPSK type.
It watches the history writes and requests its reads in the cycle after the
sample at t(n) + 3 has been written, for the payload symbols too. A read is
granted in any cycle without a write. The symbol's decision follows 12 cycles after the
grant: two for the SRAM and its output register, eight for the CORDIC, and
one each for the differential phase and the decision.

5.2 Decision
------------

The differential phase of symbol n is

  d(n) = phase(n) - phase(n - 1) - 8 x F   (modulo 4096)

in units of 4096 per turn, where F is ``freq_offset`` at ``sync_found``,
held for the whole packet. The lane front tracks its offset from GFSK
decisions, which carry no information in the DPSK part, and in the lane
bench of section 8 that tracking had pulled a 25 kHz offset (12.8 units)
from 14 to between -1 and 4 units by the reference symbol. Subtracting the
tracked value cost the 3-DH1 and 3-DH3 packets 30 to 40 wrong payload
words, and the held value none. The decisions and bit mappings are given in the
following table. The first bit on air is the leftmost.

========== ========================================= ============================================
Mode       Decision                                  Bits for k = 0, 1, 2, 3, 4, 5, 6, 7
========== ========================================= ============================================
8DPSK      k = floor((d + 256) / 512) mod 8          000, 001, 011, 010, 110, 111, 101, 100
DQPSK      q = floor(d / 1024), k = 2q + 1           k = 1: 00, 3: 01, 5: 11, 7: 10
Sync check k = floor((d + 256) / 512) mod 8          expected 3, 5, 3, 5, 3, 5, 5, 3, 3, 3
========== ========================================= ============================================

The ten sync steps of the chosen phase must all match. A single wrong step
ends the packet with EDR_SYNC_ERR. The first payload symbol follows the
tenth sync step.

6. Output Timing
================

The timing of the outputs is given in the following table, in clk_decode
cycles.

================================ ===============================================
Event                            Timing
================================ ===============================================
``dec_start``, ``rx_active`` = 1 1 cycle after ``sync_found``
``early_valid``                  1 cycle after the 18th header bit
``dec_word_valid``               at least 8 cycles apart
``dec_done``                     at least 1 cycle after the last word
``rx_active`` = 0                1 cycle after ``dec_done``
``dec_header``, ``dec_status``,  set with ``dec_done``, held until the end of
``dec_timestamp``                the next packet
================================ ===============================================

A ``sync_found`` while ``rx_active`` is 1 is ignored.

7. Record Output
================

7.1 Normal operation
--------------------

``bbrx_record_output`` stands between the payload buffers' stream and the
lane's ``pay`` port. It adds the AGE word to every record, and sends early
records ahead of buffered records that have not started. Its output queue is
a second ``bbrx_pay_output`` with two slots, so the port pins are flops as
before. Two slots keep up with the output merge, which takes at most one
word in two cycles from a lane, and keep the number of words past the
payload buffers small (Interface Description, section 8.1).

Early records cross from clk_lane to clk_lc as a held set of three words and
a four-phase handshake. An ``early_valid`` pulse loads the header, timestamp
and trailer into clk_lane registers and raises the request, if the request
and the synchronized acknowledge are both 0 (nothing held). Otherwise the
pulse is dropped. The request reaches clk_lc through a two-stage
synchronizer. The lane side lowers the request once it sees the
acknowledge, and the clk_lc side lowers the acknowledge once the request
has fallen. The held words have no reset and change only while both levels
are 0.

The clk_lc side works record by record. Between records it starts an early
record if the synchronized request is 1 and its acknowledge is 0, and
otherwise a full record if the buffers' stream offers a header. Starting an
early record pushes its header word, copies its timestamp and trailer into
clk_lc registers and raises the acknowledge, so the hold is given back
without waiting for the record to leave the port. A full record passes word by word from
the buffers' stream, and its timestamp word is copied on the way. After the
timestamp the AGE word is inserted.

The lane's time base is its sample count. A Gray-coded copy of it, on
clk_lane, crosses to clk_lc through a two-stage synchronizer per bit and is
decoded into a binary time register. The count steps once per lane sample
(62.5 ns, three units of AGE), and a Gray code changes one bit per step, so
the decoded time is never off by more than one step. At the clk_lc edge
where the record's header word is taken at the ``pay`` port, the time is
captured one cycle later (the pop is registered, so that ``pay_ready``
reaches only the queue and one flop), and the AGE word is

  AGE = 3 x (time - timestamp) + 5, saturating at 2^32 - 1.

The constant holds the delay of the time through its synchronizer and
registers (three to four clk_lc cycles, less the cycle of the registered
pop), half a lane sample for the rounding of the count, and the output
merge's fixed cycle from taking a header word
to presenting it (section 6 of the top logic specification). It was set so
that the error in the record bench of section 8 is centred. The AGE word is
pushed only after the header has been taken, which costs about four idle
cycles per record at the port. Within a record the port moves one word per
cycle.

7.2 Resets
----------

The request and the Gray copy of the sample count are on the clk_lane side
and are cleared by the family reset, and the request also by
``link_clear_lane``, as the payload buffers' write side is. The acknowledge, the record sequence and the
output queue are on the clk_lc side and are cleared with the read side, the
acknowledge also by ``family_clear_lc``. A reset only lowers a level, so it
never starts a transfer, and a record that has started is completed through
a family reset, as the buffers complete a cut packet. The sample count
restarts at a family reset. ``family_clear_lc`` marks the record under way,
whose AGE word is then all ones, and a later record whose timestamp is older
than the restart saturates. The AGE word is formed in the cycle after the
header word is taken at the ``pay`` port, so a record whose header word was
taken before the reset is seen keeps its measured AGE.

7.3 Crossings
-------------

The crossings of the record output are listed in the following table. They
are entered in the lane's sign-off configuration with the existing ones.

=============================== =============== ============================================
Signal                          Scheme          Receiving side
=============================== =============== ============================================
``early_request``               synchronizer    clk_lc, two stages
``early_acknowledge``           synchronizer    clk_lane, two stages
``time_gray``                   synchronizer    clk_lc, two stages per bit, Gray code
``early_header``,               qualified       read on clk_lc only at the start of an early
``early_timestamp``,                            record, after the synchronized request
``early_trailer``
=============================== =============== ============================================

8. Verification
===============

The unit benches are run by ``tests/unit/decoder/run_units.py``, which
writes vectors from the reference model, builds each bench with Verilator,
runs it, and then runs it again on a copy of the vectors with one expected
value inverted. The script passes only when every bench passes on the
vectors and fails on the altered copy. The benches and their results are
listed in the following table.

=================== ========================================================== ==========
Bench               Check                                                      Result
=================== ========================================================== ==========
``coding_tb``       whitening from 64 seeds, HEC and CRC on 64 vectors each    pass
                    (half with one wrong bit), FEC 1/3 on 64 triplets, FEC
                    2/3 on 64 code words with 0, 1 and 2 errors
``lane_back_tb``    35 packets from the model's bit streams and, for EDR,      pass,
                    history samples made from its waveform, the early record   35 of 35
                    of each packet and ``abort`` in the payload, in the
                    header and before every packet while idle
``lane_back_tb``    the same with the decoder clock gated by ``sync_found``    pass,
+gated              or ``rx_active``                                           35 of 35
``front_back_tb``   ``bbrx_lane_front`` (32 taps) and ``bbrx_lane_back``       pass,
                    together on 16 MS/s samples of the model's waveforms:      7 of 7
                    DM1, 2-DH1, 3-DH1, HV1, 2-DH3, NULL and 3-DH3 on one
                    EDR link at -20 dBFS, 25 kHz carrier offset, noise at
                    -55 dBFS over 32 MHz, and the time from the end of each
                    header on air to its early record
``front_back_tb``   the same pair on four sets of 13 packets (3-DH3 of 100 to  pass,
guard               140 bytes, 3-DH1, 2-DH3, and a NULL first) with the EDR    52 of 52
                    guard at 4.75 and at 5.25 us, no carrier offset, the
                    burst start stepped by 1/64 us over one lane sample;
                    every payload as sent with CRC_OK 1
``lane_back_tb``    a 2-DH5 ended by ``abort`` at each of the 128 clk_lane     pass,
+gated, abort       cycles after its reference symbol's trigger sample (the    128 of 128
                    reference and first sync symbol's read bursts), then a
                    clean 2-DH1 and 3-DH1 on the same link, each word as sent
=================== ========================================================== ==========

For every packet ``lane_back_tb`` requires one early record exactly when the
model's header has HEC_OK set, ID clear and a type with a payload, with the
header, timestamp and trailer of section 4.1, and at most 8 cycles after the
last header bit. The two aborted packets are a DH3 stopped 5 bits into its
24th byte (23 bytes, CRC_PRESENT and ABORTED) and a DH1 stopped after 5
header bits (HEC_OK 0, ABORTED alone). In ``front_back_tb`` the early
records came at most 1,438 ns after the end of the header on air, against
a limit of 1,700 ns in the bench. The bench holds the lane front and back
end alone, so neither the channelizer at the top nor the record output
(section 7) is in that figure. The bound at ``lc_out`` is derived in the
BBRX Receive Baseband Datasheet, section 4.4.

The set ``abort`` sweeps the cycles of the reference symbol and the first
sync symbol. The other nine of the eleven symbols that the search reads are
not swept.

Each new check was seen to fail on a changed copy of the decoder: an early
record for NULL and POLL, no ABORTED bit, ``abort`` ignored, the early
timestamp taken live instead of latched, and the early record sent at the
flush. The set ``abort`` failed at 13 of its 128 abort cycles (+4 to +9
and +67 to +73) on a demodulator that did not clear the CORDIC's valid
pipeline at its start. The gate had then stopped with read answers in the
CORDIC, and the 2-DH1 that followed came out with every payload word wrong,
LENGTH_ERROR set and CRC_OK 0. The guard sets failed on a demodulator that
read three timing phases, t(n) - 1 to t(n) + 1. Those at 4.75 us passed,
those at 5.25 us had 12 and 53 wrong words, 3-DH3 and 3-DH1 packets that
started 2/64 to 5/64 us into a lane sample ended with CRC_OK 0, and the
three packets that started at 6/64 us ended with EDR_SYNC_ERR. The early
timing check of ``front_back_tb`` failed with the header ends moved 1 us
earlier.

8.2 Record output
-----------------

``bbrx_record_output`` is tested with the output merge in the ``record_age``
bench of the top logic units (``tests/unit/toplogic``). Four record outputs
take sample counts from a 64 MHz clk_lane and records from stand-ins of the
payload buffers, and clk_lc runs 100 ppm fast for the first half of the run
and 100 ppm slow for the second. The bench checks every record on
``lc_out``: the words, the order rules of the Interface Description,
section 6, and AGE against the simulated time from 22 units before the sample count's edge
to the rise of ``lc_out_valid``. The results are given in the following
table.

=================================== ======== ================ ==========
Run                                 Records  AGE error        Result
=================================== ======== ================ ==========
single records, port free           16       -2 to 1          pass
ID record behind three 1,023-byte   4        -2 to 1          pass
records of other lanes
``lc_out_ready`` at 0 for 3 ms      5        -2 to 1          pass
``lc_out_ready`` at 0 for 10 ms     5        -2 to 1          pass
three early records into a stalled  5        -2 to 1          pass, the
port                                                          third dropped
early record with a full record     4        -2 to 1          pass, order
started and one waiting                                       F E F F
400 random packets, 70% ready,      533      -2 to 1          pass
clk_lc slow
``lc_out_ready`` at 0 for 5 ms,     5        -2 to 1          pass
clk_lc slow
=================================== ======== ================ ==========

AGE errors are in units of 1/48 MHz against the Interface Description's
limit of 24. An early record's header reached the lane port at most 83 ns
after the decoder's pulse. The bench failed on a changed copy of each of
these: a merge that lets headers wait inside it (224 errors), the time
taken when the header enters the queue rather than when it leaves the port,
AGE_OFFSET 30 units high, a hold that never drops, and full records
preferred over a held early record.

The packets of ``lane_back_tb`` are DH1, DM1 with nine single errors in
nine code words, a short DM1, HV1 with one wrong bit in every triplet, DH3,
DH5 with a LENGTH field of 400, NULL, POLL, ID, DH1 with one wrong bit in
nine header triplets, a header whose LT_ADDR bit is outvoted (HEC fails),
FHS (unsupported), DH3 whose bits stop 5 bits into its 24th byte, DH1 whose
bits stop after 5 header bits, 2-DH1, 3-DH1, 3-DH1 with a LENGTH field of 100, 2-DH3,
DM1 on an EDR link, 2-DH3 with noise 20 dB below the symbol amplitude,
3-DH3 at 26 dB, 3-DH5 with a LENGTH field of 1023 (1,023 bytes stored in
256 words), DH3 with ``rst_n`` asserted 40 symbols after detection followed
by the same DH3 again, and 2-DH1 with a wrong fourth sync step. Six BR
packets follow, a DH3 and a DH5 with each of the LENGTH fields 512, 517
and 552, and each must store the type's limit with LENGTH_ERROR and
CRC_PRESENT set and CRC_OK clear. A decoder that read the field from bits
11:3 stored 2, 7 and 42 bytes without LENGTH_ERROR. The EDR
samples are the model's burst through a matched root-raised-cosine filter,
picked at 8 MS/s on the symbol centres, scaled to 44 units, with a random
carrier phase and a frequency offset of 10 units per sample. The bench compares
every word under the model's masks, the timestamp exactly, word spacing and
``rx_active`` after each packet.

Two packets (3-DH1 and 2-DH1) are given a ``sync_index`` two samples early
and two samples late, which the timing search must correct. Without the
search these two failed the sync check, and one sample decoded. The samples
of ``lane_back_tb`` do not pass through the lane's own filter and gain,
which ``front_back_tb`` adds. ``lane_back_tb`` was also run with four-state
simulation from three seeds, with the same result.

The 8DPSK margin through the lane front is small. In the passing run the
largest phase error of the 811 symbols of the 3-DH3 packet was 96 units
against a decision distance of 256. The waveforms of this bench gave the
same timing phase with either choice of section 5.1, so the bench does not
show the difference between them. Builds with and without monitors, the
SRAM model in both its forms and the four-state simulator all give the
result in the table. The history reads were also checked against a copy of
the written samples (2,023 reads, no mismatch).

8.3 Top-level bench
-------------------

The top-level bench of the Verification Plan checks the record format of
the Interface Description with the AGE word, early records and ABORTED, and
its results on this design are given in the Verification Plan.

The top-level bench (Verification Plan) runs the lane on the channelizer's
output with the reference model's transmit pulse and carrier offsets of up
to 75 kHz. With the timing phase chosen by the phase-error fit, three of its
twelve runs lost single payload bits in 3-DH1 and 3-DH5 packets. A debug
build that logged the lane's history samples showed that the held offset
was correct within one unit per sample and that the gain code held through
every 8DPSK packet. The timing phase was the fault. In all 24 EDR packets of
five runs the fit had chosen a phase other than the one with the smallest
payload error, while the magnitude sum chooses that phase in 23 and one of
equal error in the last.

The per-symbol phase error of every payload symbol, measured from the
nearest decision point, is summarized in the following table.

===================================== =============== ===============
8DPSK payload symbols                 Phase-error fit Magnitude sum
===================================== =============== ===============
3-DH1, lane 1, ``edr_mix``: rms, max  104, 255        58, 162
3-DH5, lane 1, ``r1_3dh5``: rms, max  96, 256         61, 185
worst symbol of all 8DPSK packets     256             208
runs passing                          9 of 12         12 of 12
===================================== =============== ===============

The units are 4096 per turn against a decision distance of 256. The
remaining error is mostly the intersymbol interference of section 5.1, and
the sample timing quantized to one eighth of a symbol adds to it. A
matched filter or a short equalizer ahead of the decision would widen the
margin, and none is built. Applied offline to the logged samples, a
five-tap symbol-spaced equalizer lowered the worst error to about 160
units. The same taps would add interference to samples that are already
matched-filtered, such as those of ``lane_back_tb``.

9. Size and Timing
==================

Trial synthesis of each unit alone, at the slow corner (1.08 V, 125 C) for a
15.625 ns clock with 0.47 ns uncertainty, gave the figures in the following
table. They are estimates before placement and scan, and the spare time is
the synthesis estimate of the layout.

======================== ======= ========== ================
Unit                     Cells   Registers  Spare time (ns)
======================== ======= ========== ================
``bbrx_lane_back``       5,957   889        1.20
``bbrx_dpsk_demod``      3,862   496        1.12
of which ``bbrx_cordic`` 2,953   364        0.69
``bbrx_packet_decoder``  1,899   375        5.86
``bbrx_fec23``           183     34         12.55
``bbrx_sample_history``  71      18         8.46
``bbrx_crc16``           69      16         13.94
``bbrx_hec``             40      8          13.85
``bbrx_whitening``       32      7          14.23
``bbrx_fec13``           25      7          14.03
======================== ======= ========== ================

The CORDIC takes half of the back end for one phase per symbol. Its two
iterations per stage at 18 bits make the longest path, which synthesis
builds for area because the clock is loose by its estimate. The timing
search adds about 700 cells.

The magnitude sums of section 5.1 replaced the error sums after the figures
above were taken. With only the clock constraint, the demodulator alone went
from 3,220 to 3,339 cells and from 421 to 445 registers, with its clock met.
Synthesis of the whole lane with the flow's settings gave 27,666 cells
(4,873 registers) against 27,597 before, and the clock met by the estimate.

The early records, ABORTED and the record output with its AGE word were
added after that. The project's synthesis of each level, with the flow's
settings, gave the figures in the following table. Spare time is the
synthesis estimate of the layout, and the longest lane path stayed in the
lane front's CORDIC.

============= ========================== ========================== ==============
Level         Cells (registers) before   Cells (registers) after    Spare time (ns)
============= ========================== ========================== ==============
``bbrx_lane`` 27,666 (4,873)             29,630 (5,409)             0.18, 0.24
``bbrx_top``  19,967 (3,567)             19,998 (3,571)             0.19, 0.14
============= ========================== ========================== ==============

The lane's area went from 692,355 to 731,928 um2 (5.7%). Most of the added
registers are the record output's: the Gray copy of the sample count and its
two synchronizer stages (96), the held early words and their clk_lc copies
(160), the header time and AGE word (64) and the two-slot queue.

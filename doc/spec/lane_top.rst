.. ==========================================================================
.. lane_top.rst : lane integration, configuration port and payload buffers
.. ==========================================================================

===================================================
Lane Integration, Configuration and Payload Buffers
===================================================

1. Design
=========

The lane partition ``bbrx_lane`` joins the lane front, the lane back end and
the two clk_lc interfaces of the lane. It registers every port at the pin,
synchronizes both raw resets, counts the input samples for the packet
timestamp, gates the decoder clock, and holds the configuration set in force,
the two payload buffers and the record output. The ports are those of the BBRX Interface
Description, section 2.

The lane top contains the units in the following table.

=========================== ================ ===========================================================
Module                      Clock            Function
=========================== ================ ===========================================================
``bbrx_reset_sync`` (x2)    clk_lane, clk_lc family and link controller resets, each in its own domain
``bbrx_reset_clear`` (x2)   clk_lane, clk_lc each reset as a synchronous clear of the other domain
``bbrx_lane_config``        clk_lc, clk_lane ``cfg`` port, holding registers, set transfer, set in force
``bbrx_lane_front``         clk_lane         channel filter, lane gain, discriminator, correlator
``bbrx_clock_gate``         clk_lane         ``clk_decode`` for the demodulator and decoder
``bbrx_lane_back``          clk_lane, gated  sample history, demodulator, packet decoder
``bbrx_payload_buffer``     clk_lane, clk_lc two payload RAMs, side registers, handoff, word sequence
``bbrx_pay_output``         clk_lc           the buffers' four-word queue
``bbrx_record_output``      clk_lane, clk_lc early records, AGE word, two-word queue whose head is the
                                             ``pay`` port register
=========================== ================ ===========================================================

2. Resets and Clocks
====================

Each raw reset is synchronized in its own domain, where it acts through the
registers' asynchronous reset pins. Where it must also clear handshake or
ownership state of the other domain, it is passed through a two-stage
``bbrx_reset_clear`` on the other domain's clock and acts as a synchronous
clear. With ``test_mode`` = 1 each ``bbrx_reset_sync`` passes its raw input.
A ``bbrx_reset_clear`` has no bypass, because its output reaches only data
inputs, which ``scan_en`` overrides in shift, and the raw port must reach
nothing but its first stage.

The reset signals are listed in the following table.

=================== ========== ============== ==============================================================
Signal              Clock      Raw input      Clears
=================== ========== ============== ==============================================================
``rst_lane_n``      clk_lane   ``rst_rf_n``   lane front, back end, set in force, sample count, buffer write
                                              side, lane half of the set transfer, early record request
                                              and the Gray copy of the sample count (asynchronous)
``rst_lc_sync_n``   clk_lc     ``rst_lc_n``   ``cfg`` port, clk_lc half of the set transfer, buffer read
                                              side and ownership, both queues, record sequence and
                                              early record acknowledge (asynchronous)
``link_clear_lane`` clk_lane   ``rst_lc_n``   buffer write side, lane half of the set transfer and early
                                              record request (synchronous)
``family_clear_lc`` clk_lc     ``rst_rf_n``   ``cfg`` port, clk_lc half of the set transfer and early record
                                              acknowledge (synchronous), marks a packet being read as cut
                                              and the AGE of a record under way as all ones
=================== ========== ============== ==============================================================

The demodulator and decoder run on ``clk_decode``, which is clk_lane through
``u_decode_gate``. Its enable is ``sync_found`` OR ``rx_active`` OR the
asserted family reset, all register outputs. The edge that samples
``sync_found`` is therefore passed, and ``rx_active`` keeps the gate open
until the cycle after ``dec_done``, so every pulse towards the payload
buffer lasts exactly one clk_lane cycle. The reset term clocks the decoder
during the reset, so its registers are cleared in a simulation from a random
start in which the synchronized reset never falls. The correlator's own gate
is inside the lane front.

The sample count is a 32-bit register on clk_lane, cleared by the family
reset. It counts each valid sample one cycle after the port register takes
it, and the decoder latches it at ``sync_found`` as the timestamp. The fixed
latency between the port and the detection does not change the difference
between two timestamps, which is what the rate measurement uses.

At the top level the timestamp of a packet is 31 lane samples, within 5 either
way, after its sync word ends at the ADC pins. The end is counted as half the
ADC samples launched since ``rst_rf_n`` was released. The offset holds the
channelizer, the filter, the discriminator and the eight-sample detection
window. The filter's share is half its length, so the offset was 29 with the
32-tap filter and is 31 with the 36 taps built. The spread comes from where
the correlation count first reaches the threshold, which moves with the
carrier offset.

3. Configuration Port
=====================

``bbrx_lane_config`` registers ``cfg_valid`` AND ``cfg_ready``, the address,
the data and ``cfg_last`` at the port. An accepted word at address 0, 1 or 2
is written one cycle later into the holding register of SYNC_LO, SYNC_HI or
LINK (bits 24:0). Words at addresses 3 to 7 are accepted and discarded. The
holding registers have no reset, because the lane side may load them while
the clk_lc side is in reset.

An accepted word with ``cfg_last`` commits the set. The set crosses by a
four-phase handshake. The clk_lc side raises ``request`` one cycle after the
holding register of the last word is written, so that a ``rst_lc_n`` that
meets the write edge reaches every register of that side before
``request`` could rise. The lane side synchronizes it in two clk_lane
stages. In the first cycle in which the synchronized request is 1 and the
acknowledge register is 0, the whole set
is loaded into the registers in force in one clk_lane cycle, and the
acknowledge register follows the synchronized request. The clk_lc side
synchronizes the acknowledge back in two stages and lowers the request when
it sees it, and the lane side then lowers the acknowledge. A commit that
arrives before the previous return phase has ended waits until both are 0.
The cycle that loads the set also drives the decoder's ``abort`` input, so a
packet in progress ends with ABORTED (Interface Description, section 5.5).

``cfg_ready`` is a register. It falls on the clk_lc edge that takes the last
word, because the ``cfg_valid`` and ``cfg_last`` pins reach it through one
gate. It stays 0 while the last word is in the port register and until the
acknowledge of its set is seen, so the holding registers never change while
the lane side can load them. It is 0 while ``rst_lc_sync_n`` is asserted,
and from the clk_lc edge after ``family_clear_lc`` asserts. From the last
word to ``cfg_ready`` = 1 took 115 to 135 ns in the bench.

The registers in force are cleared by the family reset alone. The handshake
state of each side is cleared by its own reset at once and by the other
domain's reset as a synchronous clear. A reset only ever lowers the request
or the acknowledge, and the lane side loads only while the synchronized
request is 1 and the acknowledge 0. A set is therefore loaded whole, from
holding registers that hold exactly the committed words, or not at all.

4. Payload Buffers
==================

4.1 Normal operation
--------------------

The two buffers work as the two-clock line buffers of the Lancelot VGA
controller datasheet (section 1). One is written on clk_lane while the other
is read on clk_lc, and they are swapped when the written one is complete and
the read one is empty. Each buffer is one 256x32 RAM
(``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``bbrx_sram_payload``) and three
side registers for the header, timestamp and trailer status. The RAM holds
only the payload words, so a 1,023-byte packet fills words 0 to 255 and
nothing else is written to the RAM.

Ownership is kept by one level per buffer on each side, each reaching the
other side through a two-stage synchronizer. The write side raises ``full``
when it hands a buffer over and lowers it once it sees ``taken``. The read
side raises ``taken`` when it starts the packet and lowers it once the
trailer has entered the queue and ``full`` has fallen. A buffer is free to
the write side while both are 0, and waiting on the read side while
``full`` is 1 and ``taken`` is 0. This plays the part of the datasheet's
buffer full and empty status bits. Both sides take the buffers in turn from
buffer 0, so packets leave in the order in which they were written. Each
side takes the other buffer only where the one in turn is not available,
which happens only after a reset of one side.

The decoder interface is given in the following table. All signals are on
clk_lane, and the pulses last one cycle.

================== ===== ====== ==========================================================
Signal             Dir   Width  Function
================== ===== ====== ==========================================================
dec_start          in    1      a packet begins
dec_word_valid     in    1      one payload word, in order, at most 256 per packet
dec_word           in    32     payload word
dec_done           in    1      the packet is complete
dec_header         in    32     header word, bits 31:30 are not stored and read as 0
dec_timestamp      in    32     timestamp word
dec_status         in    32     trailer word without OVERRUN
================== ===== ====== ==========================================================

At ``dec_start`` the write side claims the next buffer if it is free, or
else the other buffer if that one is free. If neither is, the packet is
dropped and the sticky OVERRUN flag is set, as the datasheet's Frame Missed
bit is. Payload words are written from address 0
while the buffer is claimed, and writing stops after 256 words. At
``dec_done`` the header, the timestamp and the status with OVERRUN in bit 29
go into the buffer's side registers, OVERRUN is cleared and the buffer is
handed over. ``dec_header``, ``dec_timestamp`` and ``dec_status`` are
sampled only at ``dec_done``. The decoder's early record words bypass the
buffers and go to the record output (Lane Back End and Decoder specification,
section 7).

The read side starts a packet when a buffer is waiting, and launches one
word per clk_lc cycle while the queue has room: header, timestamp,
ceil(LENGTH / 4) payload words and trailer. The RAM read enable is set only
for payload words. Every word passes two pipeline stages, the RAM access and
the read data register at the RAM, so header and payload words keep their
order. The queue reserves a slot when a word is launched and frees it when the
record output takes a word, so four slots sustain one word per cycle. The buffer is
given back once its trailer has entered the queue. From ``dec_done`` the header
reached the buffers' output in 114 to 134 ns in the payload bench, six clk_lc
cycles or so. The record output then adds at least one clk_lc cycle through
its own queue before the header reaches ``pay_data``, and more while an early
record is sent ahead of it. That path was not measured in the payload bench.

The buffers' stream feeds the record output, which inserts the AGE word
after the timestamp and sends early records between buffered records. Its
queue is the ``pay`` port (Lane Back End and Decoder specification, section 7).

4.2 Resets
----------

A reset of one domain alone behaves as the BBRX Interface Description,
section 8, requires. The cases are listed in the following table.

======================================= ===================================================================
Case                                    Outcome
======================================= ===================================================================
``rst_rf_n`` while a packet is read     completed from its own buffer to its stated length, CUT set
``rst_rf_n`` while a packet waits       discarded, unless the read side takes it within the three clk_lc
                                        edges before the fall of ``full`` has crossed (then read with CUT)
``rst_rf_n`` while a packet is written  discarded with the decoder's own reset
``rst_lc_n`` at any time                ``pay_valid`` is 0 from the assertion, every waiting and written
                                        packet is discarded, packets starting after the release arrive
Both resets                             as ``rst_lc_n``
======================================= ===================================================================

Only ``rst_lc_n`` clears the word sequence and the read side's ``taken``
flags. A buffer being read therefore stays owned by the read side through
``rst_rf_n`` until its trailer has been sent. The packet is finished from its
own RAM and side registers, which the write side cannot claim, and its
trailer is the stored status with CUT (bit 27) set. ``family_clear_lc`` marks
a packet as cut when it is seen while the packet is being read. Words
already in either queue are unchanged.

The write side's ``taken`` synchronizers have no reset, so the write side
sees the read side's ownership in its first cycle after the release. After
``rst_rf_n`` alone the next packet therefore goes to the other buffer while
the cut packet is still stalled at the port, and follows it intact. If both
buffers are owned, it is dropped and the next delivered packet carries
OVERRUN. The minimum reset length covers the read side taking a waiting
buffer in the cycles before the fall of ``full`` reaches it (section 3.1 of
the specification).

After ``rst_lc_n`` alone the write side is cleared by ``link_clear_lane``
within four clk_lane edges, long before the read side leaves its reset, so
no packet written before the reset is delivered.

4.3 Decisions
-------------

The interface description leaves the points in the following table open.
The lane decides them as stated.

============================================= =============================================================
Point                                         Decision
============================================= =============================================================
``pay_ready`` at the port                     selects the inputs of the queue registers through one gate
                                              level. A registered ``pay_ready`` cannot keep an offered
                                              word unchanged until it moves
``cfg_valid``, ``cfg_last`` at the port       also reach the ``cfg_ready`` register through one gate,
                                              so that ready is 0 in the cycle after the last word
Content of a cut packet                       see section 4.2
``dec_start`` while a packet is open          the packet restarts in the same buffer
OVERRUN on a reset                            cleared by either reset with the rest of the write side
Claim after a reset of one side               the buffer in turn if free, else the other one
More than 256 payload words                   words past 255 are dropped, and an assertion reports it
LENGTH over 1,024 at ``dec_done``             an assertion reports it
============================================= =============================================================

5. Verification
===============

Three unit benches in ``tests/unit/lanetop`` run in Verilator with the
kit's functional SRAM models. The payload buffer bench drives a behavioural decoder
stub whose packets carry their number in the header, so the checker can
recompute every word of any packet that arrives. It checks the valid/ready
rule, the word count, the order of packets, and every word and trailer,
including those of a cut packet, whose trailer must be the stored status
with CUT set. The
configuration bench checks the ``cfg_ready`` timing, that the set in force
is at every clk_lane edge one of the allowed sets, and the outcome of a
reset at each of 160 offsets, 1.3 ns apart, from the last word through the
whole transfer. After each reset a word waits at the port and is taken in
the first cycle in which ``cfg_ready`` returns. The lane bench runs the whole
lane on small noise. It checks that no control output is unknown after
reset, the ``cfg_ready`` timing and the set in force through the lane's
port, that the decoder clock runs during the family reset and stops while
the lane is idle, and that the sample count follows the samples driven,
survives ``rst_lc_n`` and is cleared by ``rst_rf_n``.

The runs and their results are given in the following table.

====================================== =========================================================== ==========
Run                                    Stimulus                                                    Result
====================================== =========================================================== ==========
payload ``back_to_back``               24 packets of 0 to 1,023 bytes, 80% ready                   pass
payload ``overrun``                    third packet while both buffers wait, OVERRUN on the next   pass
payload ``full_buffers``               two 1,023-byte packets in a row, then a 1,021-byte one      pass
payload ``family_reset``               ``rst_rf_n`` while one packet waits at the port and one     pass
                                       in the other buffer, then a new packet
payload ``stalled_cut_buffer0``        a 1,023-byte packet in buffer 0 stalls after 100 words,     pass
                                       ``rst_rf_n`` alone for 250 ns, 135 ns for the new commit,
                                       then a 17-byte packet. The cut packet keeps its length
                                       and stored words, the new one follows intact
payload ``stalled_cut_buffer1``        the same with the cut packet in buffer 1                    pass
payload ``link_reset``                 ``rst_lc_n`` while one packet waits and the next is         pass
                                       written, and while both buffers wait
payload ``handoff_sweep``              a reset (family, link controller or both in turn) at        pass
                                       240 offsets 1.7 ns apart from ``dec_done`` through the
                                       readout and the return. The packet arrived whole 117
                                       times, cut 24 and was discarded 99. Each time two
                                       packets then wait and a third gets OVERRUN
payload ``random_resets`` (3 seeds)    30 resets of one domain or both at random times             pass
payload ``too_many_words``             the stub offers 258 words                                   fails, as
                                                                                                   it must
config ``basic``                       two sets, words without ``cfg_last``, unmapped addresses    pass
config ``link_reset``                  ``rst_lc_n`` at 160 offsets (46 keep the old set, 114       pass
                                       take the new one)
config ``family_reset``                ``rst_rf_n`` at 160 offsets                                 pass
config ``both_resets``                 both resets at 40 offsets                                   pass
lane                                   reset, commit, 400 idle cycles, each reset alone            pass
====================================== =========================================================== ==========

Each bench is also run on copies of the RTL with one seeded fault each
(a cut packet giving its buffer back at the family reset, a cut packet
without CUT, a write side that claims only the buffer in turn, OVERRUN
never set, the write side ignoring ``rst_lc_n``, a queue one slot short,
the decoder gate shut during the family reset, the sample count cleared by
``rst_lc_n``, ``cfg_ready`` high after the last word, the set in force
cleared by the link controller clear, a lane side that loads on either edge
of the request, and a port side that ignores the family reset). Each of the
twelve faults fails at least one run. ``run_units.py`` runs all of it.

The two ``stalled_cut`` runs fail on the buffer as it was before ownership
was kept through ``rst_rf_n``. There the cut packet carried zeros from
payload word 102 on and a trailer of CUT alone, because its buffer could be
claimed again once the family reset was released.

Synthesis of the units alone at the slow corner, with no clock constraint,
gives the cell counts in the following table. The whole lane, with the
lane's functional constraints, gave 25,020 cells (4,484 registers), two
clock gates and an estimated 1.35 ns of spare time at 15.625 ns before the
record output and ``smp_gain`` were added. The routed lane of the signed-off
layout has 30,137 cells (run table, runs 13 and 17).

======================== ======= ========= ============================
Unit                     Cells   Registers Note
======================== ======= ========= ============================
``bbrx_payload_buffer``  1,858   418       with both RAMs and the queue
``bbrx_pay_output``      560     139       queue alone
``bbrx_lane_config``     650     222
======================== ======= ========= ============================

All three benches also pass in the four-state simulator, and the payload
bench from two random register states of the buffer. The top's smoke bench, which
commits a set through each lane's ``cfg`` port, passes with this lane from
four random starts. The synthesized netlists of ``bbrx_payload_buffer`` and
``bbrx_lane_config`` were proved equivalent to their RTL, with the RAMs
compared at their pins and glitches on clocks and resets not examined.
Every run of the payload and configuration benches also passes on those
netlists, with cell models read from the slow Liberty file and registers
starting from random values. The lane netlist has not been simulated.

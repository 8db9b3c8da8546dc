.. ==========================================================================
.. verification.rst : top-level testbench and verification plan
.. ==========================================================================

================================
BBRX Top-Level Verification Plan
================================

1. Testbench
============

The self-checking testbench ``bbrx_tb`` places ``bbrx_top`` once, as
``dut``, and drives it only through its ports. It is written from the BBRX
Interface Description and the specification, not from the RTL. Every run
plays one or two cases from ``tests/cases`` through the radio and link
controller models and compares what arrives on ``lc_out`` with the model's
expected words. The bench writes no files, uses no DPI, overrides no
parameter and names nothing inside ``dut``.

The bench is built from the components in the following table.

========================= ====================================================
File                      Function
========================= ====================================================
tb/bbrx_tb.sv             clocks, resets, case loading, run sequences, verdict
tb/bbrx_tb_radio.sv       ADC samples and sample strobe
tb/bbrx_tb_lc_source.sv   configuration words on ``lc_in``
tb/bbrx_tb_monitor.sv     ``lc_out`` back-pressure, packet collection, scoreboard
tb/bbrx_tb_checks.sv      stream, reset and unknown-value assertions
tb/bbrx_tb_agc_ref.sv     DC removal and AGC reference for ``rf_gain``
tb/bbrx_tb_sample_ref.sv  reference of every lane input sample (section 3.9)
tb/bbrx_tb_sample_bind.sv binds the sample reference beside the lanes
tb/bbrx_tb.f              file list from the repository root
========================= ====================================================

The probes of section 3.10 are kept apart from these components in
``tests/probes``, with their own bind file.

1.1 Clocks and stimulus
-----------------------

The stimulus timing is listed in the following table. Edges are placed at
absolute times, so the 1 ps resolution does not add up over a run.

===================== ========================================================
Signal                Stimulus
===================== ========================================================
clk_rf                period from ``+period_ns`` (7.8125 ns)
clk_lc                20.833 ns, first edge 3.271 ns after time zero
scan_clk              held at 0
test_mode, scan_en    0
scan_in               0
adc_strobe            high from 1 ns after each fourth clk_rf edge for one cycle
adc_i, adc_q          change 2 ns after the launching clk_rf edge
lc_in_valid, data     change 1 ns after a clk_lc edge or at a reset's release
lc_out_ready          drawn every clk_lc cycle with the run's ready percentage
rst_rf_n, rst_lc_n    fall 1 ns after time zero, 400 ns long at the start
===================== ========================================================

A word on ``lc_in`` stays valid and unchanged until it is taken. The ADC
input delay is 2 ns against the radio's launching edge, inside the
specification's 1.0 to 11.0 ns window. The radio runs from time
zero, so every reset contains strobes. Before a case starts and after it ends
the radio repeats the first 1,024 samples of the case, which are noise. In
every case the radio scales its samples by the gain word ``rf_gain`` as the
Reference Model and Cases specification, section 6, describes, and in the
closed-loop cases it also checks the word's steps against ``gain.hex``.

A run resets both domains, sends the case's configuration words as fast as
``lc_in_ready`` allows, and then starts the case at the next launching edge.
Scenario sample n is the n-th sample launched from then on. The run waits
until every expected packet has arrived (at most 200 us after the last
sample), then 10 us more for extra packets, and prints its verdict. A
watchdog ends the run with ``BENCH FAIL`` when the case has not finished
within its length plus 310 us and an allowance for its reset sequence.

2. Case Files
=============

Each case is a folder of ``tests/cases`` written by the reference model
(Reference Model and Cases, section 1). The bench reads ``sizes.hex``,
``adc.hex``, ``lc_in.hex``, ``expect.hex`` and ``timing.hex`` with
``$readmemh``. ``timing.hex`` gives, for every expected packet in each
lane's order, the scenario sample at which its sync word ends. From
``case.txt`` the bench reads the noise line, each lane's CORR_THRESHOLD
(the THR column) and each packet's level and sync end. A run whose case
folder is missing, or whose files hold fewer lines than ``sizes.hex``
states, or whose ``case.txt`` has no lane or packet table, prints
``BENCH FAIL: missing case`` and fails.

3. Checking
===========

3.1 Packets
-----------

The monitor collects ``lc_out`` words into records, using the header's
LENGTH to find the trailer (Interface Description, section 5.2). A record is
a header word, a timestamp word, an AGE word, ceil(LENGTH / 4) payload words
and a trailer word. The monitor takes the AGE word out and checks it on its
own (section 3.5), and compares the rest with the expected packets of the
lane named in the header, under the model's mask. The plusarg
``+old_format`` selects the format without early records and AGE word, in
which the design before those records was built, and turns off the checks
of sections 3.5 and 3.6. The header's LANE bits are excluded from the comparison
because the lane already selects the expected sequence. Packets of one lane
must arrive in the order of the case, and the order across lanes is free.

A packet is taken as the next expected packet of its lane whose words match
and whose sync word has already been launched. Where several packets of a
lane are identical (ID packets), the one whose sync time fits the
timestamp best is taken. A packet that matches none is reported as wrong and
charged to the expected packet with the same header, or else to the next one
on air, so that one bad decode is reported once. A packet with no expected
packet left on air is reported as extra. An expected packet that is passed
over, or that has not arrived at the end, is reported as missing.

Every packet is also held to the framing rules of the Interface Description,
sections 5.1 and 5.2:

* header bits 15:11 and trailer bit 7 are 0
* trailer bit 24 (ABORTED) is set only in the packet during which the bench
  commits its lane (section 3.3)
* an ID packet has TYPE, LT_ADDR, FLOW, ARQN, SEQN and LENGTH 0
* a packet whose HEC fails, or that is UNSUPPORTED, has LENGTH 0
* LENGTH is within the type's limit, and a type that is not decoded is UNSUPPORTED
* unused bytes of the last payload word are 0
* each lane's timestamp advances from one packet to the next, except across a family reset

3.2 Trailer and timestamp
-------------------------

Every packet that is not cut is held to the ranges in the following table.
L is the packet's level at the ADC in dBFS and T is its lane's
CORR_THRESHOLD, both read from the case's ``case.txt`` (the packet is found
there by its sync end). S is the packet's sync end and R the scenario sample
at which ``rst_rf_n`` was last released, negative when the release came
before the case.

=========== ====================================================================
Field       Range
=========== ====================================================================
CORR_PEAK   T to 64, and exactly 64 in a case without noise
LANE_GAIN   32 - 1.329 L, within 3 codes
timestamp   (S - R) / 2 + 29, within 5 lane samples
=========== ====================================================================

The gain range follows from the Lane Receive Front specification, sections 3
and 4. A signal at L dBFS leaves the channelizer with an envelope of
1024 x 10^(L/20) at 12 bits and the channel filter with eight times that.
The loop brings the envelope to 512, so the gain is 2^-4 x 10^(-L/20), and at
eight codes per octave from code 64 (unity gain) the code is 32 - 1.329 L.
The window of 3 codes (2.3 dB) covers the filter's pass-band ripple of 1.78 dB
and the loop's one step of error. The offset of 29 lane samples is given in
the Lane Integration specification, section 2. A packet detected before the
last family reset and delivered whole is compared against the release before
that reset.

3.3 Stimulus changes within a case
----------------------------------

The ``basic`` run plays its case five times. After the plain case, four
parts change the stimulus or the configuration of lane 0, and each part
ends once its packet has been checked.

1. Lane 0 loses ENABLE 3,200 ADC samples after the sync end, in the payload
   of the DH1. The commit that clears ENABLE ends the packet at once
   (Lane Back End and Decoder, section 4.3). The packet must have the
   expected header apart from LENGTH, a LENGTH from 1 to 27, payload bytes
   equal to the first LENGTH bytes of the expected packet, CRC_PRESENT 1,
   CRC_OK 0 and ABORTED 1.
2. Lane 0 takes the DH1 with its EDR bit set, so the type reads as 2-DH1 and
   the GFSK payload fails the EDR sync sequence. The packet must have the
   expected header with EDR 1 and LENGTH 0, and a trailer with EDR_SYNC_ERR 1,
   both CRC bits 0 and UNSUPPORTED 0.
3. Lane 0's sync word has bits 5 and 44 inverted, and both ADC rails are
   halved from 1,200 samples after the sync end, in the packet header. The
   packet must arrive exact, with CORR_PEAK 62 and the LANE_GAIN of the level
   before the drop, since the gain is held from the detection on.
4. Lane 0 is committed again with the set already in force 992 ADC samples
   (31 us) after the sync end, halfway through the header of the DH1. The
   commit ends the packet in its header (Interface Description, section
   5.5), so its full record must have HEC_OK 0, ID 0, LENGTH 0, ABORTED 1 and
   CRC_OK 0, and its header word must be presented within 5 us of the
   COMMIT. No early record may come for the packet, since its HEC was never
   checked. Timestamp, CORR_PEAK, LANE_GAIN and AGE are checked as for any
   packet, and the other header fields are not.

In ``r3_levels`` the radio sends one ADC sample six extra times in the EDR
guard of lane 2's second packet, which is alone on air. Its EDR symbols then
come three lane samples later than the access code predicts. The
demodulator searches one sample either side of the predicted centre and
accepts a centre up to two samples away (Lane Back End and Decoder,
section 5.1), so the packet must arrive exact. Later packets are three lane
samples late, which the timestamp window allows.

The directed parts in the following table play cases of their own after
the run's first case.

================= ===================== =====================================================
Run               Case                  Stimulus and checks
================= ===================== =====================================================
r6_commit         commit_mid_packet     lane 0 receives a 2-DH5 of 122 bytes, and the bench
                                        sends a COMMIT of the next hop to lane 0 when 60
                                        payload bytes are on air
r1_3dh5           id_age                lanes 0 to 2 each deliver a 3-DH3 record of 143
                                        words, and lc_out_ready is held low from 80 us
                                        before lane 3's second ID packet ends its sync word
                                        until 20 us after
r2                cut_readout, twice    lc_out_ready falls after 100 payload words of
                                        lane 0's 3-DH5 (buffer 0), and the second time of
                                        lane 1's (buffer 1, after a POLL). rst_rf_n is
                                        pulsed for 250 ns, every lane is committed again,
                                        and the port stays stalled until both lanes have
                                        received a 2-DH1 with LENGTH 17
reset_min         cut_boundary, twice   lc_out_ready falls when 12 words of lane 0's first
                                        record (a 2-DH1 of 17 words) are still to come, and
                                        the second time when 11 are. rst_rf_n is pulsed for
                                        250 ns and the lanes are committed again. The record
                                        must carry CUT the first time and may arrive whole
                                        the second, and the next 2-DH1 must arrive exact
reset_lc          r8_hv1                after the case's configuration, rst_lc_n is pulsed
                                        for 400 ns, and lane 1 is written from SYNC_HI to
                                        TUNE and committed, so its SYNC_LO in force is the
                                        reset value 0 (Interface Description, section 4).
                                        Lane 1 must deliver no record, since its access code
                                        then matches at most 45 of 64 bits. Lane 0, not
                                        written again, must receive its HV1 and DM1
================= ===================== =====================================================

In ``commit_mid_packet`` the packet must arrive with the expected header
apart from LENGTH, a LENGTH of 56 to 61 bytes, payload bytes equal to the
first LENGTH bytes of the expected packet, ABORTED 1 and CRC_OK 0. Its header
must be presented within 5 us of the COMMIT. The payload of a 2-DH5 starts
16 us after the header (guard, reference symbol and EDR sync sequence) and
each byte takes 4 us, so 60 bytes are on air at the COMMIT. The window
allows four bytes (16 us) for the decoder's pipeline and one for the commit
handshake.
The next-hop 2-DH1, on another channel and access code, must then arrive.
The behavioural receiver of the reference model applies one set per lane to
the whole case, so it reports this packet as missing.

In ``id_age`` an earlier ID packet of lane 3 is the last record served
before the stall, so the merge serves lanes 0, 1 and 2 before the second ID
record. The stall gives about 18 us from the hit and each long record 3 us
more, so the bench requires the ID record's header to be presented at least
26 us after its hit.

In ``cut_readout`` the stalled packet must end with CUT and its stated
length, its words must follow section 3.4, and each lane's 2-DH1 must
arrive exact and without CUT.

A packet of these parts that does not arrive by the end of the drain fails
the run.

3.4 Packets around a reset
--------------------------

A reset in mid-traffic may lose packets, as sections 8.1 and 8.2 of the
Interface Description state. When a reset is asserted, every packet of every
lane not yet received whose sync word ends before a recovery point becomes
optional. It may be missing, but if it arrives it must match exactly and in
order. The recovery points are derived in the following table. The access
code takes 68 symbols, or 2,176 ADC samples, from the start of a packet to
the end of its sync word.

=============== =========================================== =================
Reset           Recovery after the reset is asserted        ADC samples
=============== =========================================== =================
rst_lc_n        access code, plus 13 us for the lane         2,600 (81 us)
                pipeline and the reset itself
rst_rf_n        access code, plus 57 us for the commits,     4,000 (125 us)
                the AGC window of 32 us and the pipeline
=============== =========================================== =================

After ``rst_rf_n`` the packet that is on ``lc_out`` with 12 or more words
still to come must end with CUT set, and one with fewer may also arrive
whole without CUT (Interface Description, section 8.1). Either way it must
arrive. The first packet of each lane after the
reset may also carry CUT, because its read may have begun inside the block.
A packet with CUT is compared by its header, and every one of its payload
words must be the stored word, since the buffer being read keeps its
ownership through ``rst_rf_n`` (Lane Integration specification, section
4.2). Its trailer must be the stored trailer with CUT set and CRC_OK either
way. The bench prints how many payload words matched. Every packet without
CUT must match its expected packet word by word, so a CRC-good header can
never carry another packet's words. A packet that arrives with CUT at any
other time fails. After ``rst_lc_n`` the monitor discards the packet it was
collecting, as a link controller in reset would.

The run sequences restore the configuration as the Interface Description
allows. After ``rst_rf_n`` they send a COMMIT to each lane and the case's
front-end packets again, and after ``rst_lc_n`` they write the shadow
registers again without a commit, since the lanes keep their sets in force.

3.5 AGE word
------------

The bench measures the age of every record that is not cut and compares it
with the AGE word. The hit is the lane sample that the timestamp T counts.
Lane samples are taken every eight clk_rf cycles from the release of
``rst_rf_n``, so the hit is at

   t_hit = t_release + 40 ns + T x 8 x clk_rf period

where 40 ns stands for the reset synchronizer and the port register (the
uncertainty is about 3 clk_lc cycles). This is the hit of the Interface
Description, section 5.4. The lane's sample count starts with the first
sample, 58 to 65 clk_rf cycles after the release, so the lane adds 22 units
to the age that it measures from its count. The presentation time is the
clk_lc
edge at which ``lc_out_valid`` rose with the header word. The AGE word must
be within 24 cycles of (presentation - t_hit) / 20.8333 ns. The timestamp
itself is checked against the case timing (section 3.2), so the detection
jitter of the access code does not widen this window. A record whose hit
came before the latest release of ``rst_rf_n`` and that is presented after
it must instead carry an AGE of all ones (Interface Description, section
5.4).

3.6 Early records
-----------------

Every expected packet whose HEC passes and whose type carries a payload has
an early record: the header with EARLY (bit 16) set and LENGTH 0, the
timestamp, the AGE word and a trailer with bits 31:16 and 7 at 0. The
monitor checks the following rules.

* an early record matches the next expected packets of its lane in header
  fields apart from LENGTH, and arrives before that packet's full record
* early records of a lane come in the order of their packets, and an early
  record may overtake the full record of an earlier packet
* the full record has the early record's header fields, timestamp,
  LANE_GAIN and CORR_PEAK
* a full record without an early record fails, unless the packet was
  optional or the lane's previous early record had not yet reached
  ``lc_out`` when this header ended on air (the lane holds one early record)
* the early record's header is presented within 2 us, plus 4 clk_lc cycles
  for the output merge, of the end of the packet header on air, less every
  clk_lc cycle in which ``lc_out_valid`` was 1 with another word, the port
  was stalled, or another record was under way on ``lc_out``

The header ends on air 58 symbols (1,856 ADC samples) after the sync end of
``timing.hex``. The radio launches scenario sample n at the clk_rf edge
4 (s + n) - 3 of the run, where s is the launch count at the start of the
case, so the bench knows the air time to one clk_rf period. The bench's
limit is tighter than the 2.4 us plus eight clk_lc cycles that the BBRX
Interface Description, section 3.1, gives from the worst case of the path
(BBRX Receive Baseband Datasheet, section 4.4), which assumes a timing up to
half a symbol late. The lane's ``pay`` port, where the record is first
offered, cannot be seen by the bench, so time that ``lc_out`` spent on other
lanes' records is not charged.

3.7 Assertions
--------------

The assertions in the following table run in every run. Each one ends the
run with an error.

=========================================== ==================================
Rule                                        Checked
=========================================== ==================================
lc_out word held until taken                valid stays 1 and data unchanged
                                            while ready is 0, outside rst_lc_n
no lc_in or lc_out transfer in rst_lc_n     from the second clk_lc edge of
                                            the reset
no lc_in_ready in rst_rf_n                  from the third clk_lc edge of the
                                            reset, after the synchronizer
no unknown value after reset                lc_out_valid, lc_in_ready, and
                                            lc_out_data while valid, at every
                                            clk_lc edge, rf_gain at every
                                            clk_rf edge
=========================================== ==================================

The first clk_lc edge in ``rst_lc_n`` is let pass because a register
started from a random state, whose reset fell at time zero, meets the reset
only at its clock edge in simulation.

3.8 Radio gain word
-------------------

``bbrx_tb_agc_ref`` predicts ``rf_gain`` from what the bench drives at the
top's ports. It takes each ADC sample at the third clk_rf edge after the
edge that samples ``adc_strobe`` high, which is the clk_adc edge that
captures it (Interface Description, section 1.1), and it keeps its own copy
of the front-end shadow registers from the WRITE packets taken on ``lc_in``
(sections 3.2 and 4.1). The DC removal and AGC arithmetic follows the Front
End, Channelizer and Crossbar specification, sections 3.2 and 3.4, bit for
bit. ``rf_gain`` must also hold its reset value of 32 from the third clk_rf
edge of ``rst_rf_n`` on (Interface Description, section 8.1). Because only
the ports are watched, the check is the same whether or not the radio model
applies the gain word to its samples.

The specification does not give the timings in the following table. The
reference follows every candidate within these bounds and drops a candidate
at the first clk_adc cycle in which ``rf_gain`` differs from it. A run fails
with ``BENCH FAIL`` when no candidate is left, and candidates that reach the
same state are merged.

=============================================== ======================================== ==========
Timing                                          Bound taken by the reference             Candidates
=============================================== ======================================== ==========
first sample of the DC estimate after the       from the capture before the release to   6
release of ``rst_rf_n``                         the fourth capture after it
first sample of the first AGC window            one sample before the DC estimate (its   4
                                                output cleared or not), with it, or one
                                                sample after it
ADC capture to ``rf_gain``                      1 to 3 clk_adc cycles (the stages of     3
                                                section 3.1 give 2)
front-end set in force after the last word of   0 to 32 ADC samples (1 us)               one per
its packet is taken                                                                      sample
=============================================== ======================================== ==========

Over the twelve runs of section 5 ``rf_gain`` changed 347 times before the
front-end sets were added, and in every run five to nine candidates remain
after its first step. They differ by a sample in the window's position and
predict the same steps. When AGC_ENABLE returns to 1 the reference lets the
window either continue or restart, since the specification leaves that
open.

``reset_rf`` ends with nine front-end sets written in the radio's noise
after its case has drained, each held for 1,200 to 9,000 ADC samples. They
set DC_SHIFT to 0, 2, 3, 9, 11, 8 and 4, AGC_WINDOW from 8 to 12, AGC_TARGET
from 16 to 120, clear AGC_ENABLE with AGC_MANUAL 10 and then 21, set it
again, and write two I/Q corrections (G 0x3e00 with P 0x0300, and G 0x4180
with P -640). No packet is expected. ``rf_gain`` must match the reference
throughout, take both AGC_MANUAL values, and change at least 8 times. In
the run of section 6.2 it changed 26 times.

``reset_rf`` sends AGC_TARGET 5 with its configuration and the reset value 64
again from scenario sample 1,024, before the first packet. Over the first
window the lead-in noise and DC offset of the workload case sum to about
10,500 with DC_SHIFT 8, below the lower threshold of 14,560, so the gain word
rises to 33. An estimate 16 times slower leaves about 36,000, above the upper
threshold of 28,960, and the gain word falls instead. The radio applies
that step to the case samples, and the lanes undo it through the gain code
on ``smp_gain``.

3.9 Lane input samples
----------------------

The sample-level bench is the top-level bench with ``bbrx_tb_sample_ref``
bound into ``bbrx_top`` beside the four lanes. It watches the top's ports
and each lane instance's ``clk_lane``, ``smp_i``, ``smp_q``, ``smp_valid``
and ``smp_gain``. ``make sample-bench`` plays ``workload``, ``reset_rf``,
``r7_image`` and ``reset_min`` in it with Verilator, and
``make sample-bench-four-state`` plays one of them in the four-state simulator.

The sign-off cannot run this bench. Its bench check rejects a bench that
reaches inside the design (``bench/inside`` for the bind), and its mutant
check builds every bench, including a second one of the top, on a
flattened netlist in which the lane instances no longer exist
(``Can't find definition of scope/variable: 'u_lane3'``). The sample-level
check therefore counts for none of the sign-off's mutants.

The reference follows the Front End, Channelizer and Crossbar specification
bit for bit: ADC capture as in section 3.8, DC removal and I/Q correction
(sections 3.2 and 3.3), the oscillator's phase with every tuning word taking
effect at a pair boundary with the phase continuous (section 4.2), the
table of section 4.3 computed from its formula, the mixer of section 4.4
and the half-band filter of section 4.5. It keeps its own copies of the
front-end registers and of each lane's TUNE register from the packets taken
on ``lc_in``. At every rising edge of a lane's ``clk_lane`` with
``smp_valid`` at 1 the sample must equal the filter output centred on ADC
sample n of the context in the lane's crossbar entry, where n was captured
44 + 2c clk_rf edges earlier (two clk_adc stages, 33 + 2c through the
channelizer and three through the crossbar, sections 4.1, 6.2 and 5). The
timing rules are given in the following table.

=========================================== ==============================================
Rule                                        Checked
=========================================== ==============================================
latency to the lane input register          n is a captured sample for the context taken
one sample per frame                        each valid sample is centred two ADC samples
                                            after the lane's previous one
gain code                                   ``smp_gain`` is the ``rf_gain`` word after the
                                            clk_adc edge eight captures before n
first sample after ``rst_rf_n``             within 320 clk_rf cycles of the release
``smp_valid`` in ``rst_rf_n``               0 from the third clk_rf edge of the reset
=========================================== ==============================================

The specification leaves some timings open. The reference follows every
candidate within the bounds in the following table and drops a candidate
at the first lane sample that it does not give. A sample that no candidate
gives fails the run.

=============================================== =============================================
Timing                                          Bound taken by the reference
=============================================== =============================================
first sample of the DC estimate after the       from the capture before the release to the
release of ``rst_rf_n``                         fourth after it, with the DC register cleared
                                                or passing the raw sample before that
front-end set in force, DC and I/Q parts apart  0 to 32 ADC samples after its last word
tuning word of a COMMIT in force                any pair from 4 ADC samples before the COMMIT
                                                header is taken to 64 after it
crossbar entry of a COMMIT                      the old or the new context until the new one
                                                is seen, at most 64 ADC samples
=============================================== =============================================

Candidates whose states agree are merged, so after each change one
candidate is normally left. With ``+sample_ref_perturb=N`` the reference
adds N to two half-band taps, and ``make sample-check-perturbed`` requires
the run ``basic`` to fail on it. With N = 1 it failed on the first valid
sample of lane 0 (``sample 4 46 ... matches no candidate: context_id 0:
4 47``), in Verilator and in the four-state simulator
(``make sample-check-perturbed-four-state``). Unperturbed, ``make sample-bench``
passed all four runs, and ``make sample-bench-four-state`` passed ``reset_rf``
in the four-state simulator.

``make sample-copies`` builds the bench on copies of the RTL, each with one
of the channelizer's low-bit survivors of the top's sign-off, and plays
``basic`` on each. A copy must fail on a lane sample that no candidate
gives, and the unchanged RTL must pass. At commit 1313db6 the three copies
failed on lane 0's samples 29, 1,511 and 1,553 ADC samples after the family
reset, as listed in the following table. ``make sample-copies-broken`` plays
a copy whose change keeps every value, and the target then fails, as it
must.

==== ======================================================= ==================================
No.  Change                                                  First lane sample that differs
==== ======================================================= ==================================
10   bit 1 of the Q half-band centre tap register stuck at 1 ADC sample 29
14   bit 11 of the mixer's I x low-sine product stuck at 0   ADC sample 1,511
17   bit 2 of the cosine address under its inversion stuck   ADC sample 1,553
     at 1
==== ======================================================= ==================================

3.10 Survivor probes
--------------------

The probe bench is the top-level bench with probes bound into ``bbrx_top``
beside the channelizer and the lanes. Each probe reads internal signals,
keeps the register that one surviving mutant would hold, and
counts where the mutant would differ from the RTL. A probe drives nothing,
so every run must still pass. ``make probe-bench`` builds the bench with
Verilator, plays the twelve runs of section 5 four at a time and prints each
figure for each run with its total (``build/probe_bench/figures.txt``). The
target fails when a run does not pass, when a figure is missing from a
run's log, when a figure exceeds its bound in any run, or when a probe saw
no pair load, filter output, set load, payload symbol or detection in the
twelve runs. The probes are listed in the following table.

======================== ======= ==================================== ======================================
Probe                    Mutant  Register kept beside the RTL         Bound in every run
======================== ======= ==================================== ======================================
bbrx_probe_even_sample   7, 100  ``even_i`` loaded at frame cycle 2,  no channelizer output within six pair
                                 ``even_q`` at every cycle but 0      loads after a differing pair load
bbrx_probe_gain_line     32      lane 0 gain line from entry 7 on,    entry 8 wrong only at the first
                                 bit 3 of entry 7 inverted at its     sample after a release of the lane
                                 output                               reset, and then 40 for 32; no filter
                                                                      output with a different code
bbrx_probe_filtered_gain 108     lane 1 filtered gain loaded in       a difference while lane 1 holds its
                                 every cycle                          gain is one code at most
bbrx_probe_link_hold     96      lane 0 LINK holding register loaded  equal to ``hold_link`` at every load
                                 in every clk_lc cycle
bbrx_probe_symbol_load   101     lane 0 DPSK symbol registers loaded  no symbol outside PAYLOAD and no
                                 in any decoder state                 payload bit different
bbrx_probe_lock_timer    106     none, lane 0's lock timer is read    timer below 8, so bit 3 is never set
bbrx_probe_sample_valid  14      none, each lane's ``smp_valid`` is   ``smp_valid`` at 0 at every clk_lane
                                 read at the clk_lane edges of its    edge of a lane reset
                                 reset
gain line reset probe    g32     lane 2 gain line without reset,      a different code only in the first
                                 from all ones, and the filtered      nine filter outputs after a release
                                 gain that it feeds                   of the lane reset
======================== ======= ==================================== ======================================

Mutants 7 to 108 are those of the top's draw with the 36-tap filter
(section 6.3), mutant 14 is the lane's and g32 the top's mutant 32 of
the gated draw (section 6.4). The gain line reset probe is
``bbrx_probe_gain_line_reset``. It also prints the fewest filter
outputs from a release to the lane's first detection after it.

An even sample reaches the half-band output only at its centre tap, two
pair loads after its own, so the bound of six pair loads leaves a margin
for the pipeline. With ``+probe_perturb`` the channelizer probe loads its I
register at frame cycle 5, with the odd sample, and ``make
probe-check-perturbed`` requires ``basic`` to fail on it. It failed with
``PROBE FAIL: basic: mutant 7 outputs_reached is 76881, over 0``. From a
clean build folder ``make probe-bench`` took 100 s of wall time, of which
the twelve runs took 33 s. Both targets are a step of CI. The sign-off
cannot run this bench, for the reasons given in section 3.9.

3.11 Lane port bench
--------------------

``bbrx_lane_ports_tb`` (``tests/lane_ports``) places ``bbrx_lane`` alone as
``dut``, with its own parameters, and drives and checks only the lane's
ports. It was written from the BBRX Interface Description (sections 2, 4, 5
and 8) and from the specifications Lane Integration, Configuration and
Payload Buffers, Lane Receive Front, and Lane Back End and Decoder. It makes its own stimulus: a GFSK stream at
16 MS/s (BT 0.5, index 0.32, amplitude 200 at 12 bits) whose period of 1,408
samples holds 16 PN9 symbols and an access code, the set on ``cfg`` with
ID_MODE, ENABLE and CORR_THRESHOLD 56, and ``pay_ready``. In the reset and
stall runs every record is an ID record, checked for its four words,
header 0x00020000, ``pay_last`` on the trailer alone, trailer bits 31:16
and 7 at 0, CORR_PEAK from 56 to 64 and AGE within 24 units. An offered
``pay`` word must stay unchanged until it moves, and ``cfg_ready`` must be
0 in the cycle after the last word, during ``rst_lc_n`` and once
``rst_rf_n`` has been seen in clk_lc.
The lane's sign-off takes the bench as an extra bench, which counts for its
coverage and mutant checks but not at a release.

The bench rests on the readings of the port contract in the following
table.

===================================== ===================================================================
Point                                 Reading
===================================== ===================================================================
``smp_valid`` during ``rst_rf_n``     keeps its one-in-four cadence while the reset is low and through
                                      its release, since the lane port table gives it no exception. At
                                      the top the channelizer's own reset holds it at 0
First counted sample                  the first one offered at or after the third clk_lane edge after a
                                      release placed between clock edges: the lane's reset leaves its
                                      two-stage synchronizer at the second edge, and the port register
                                      takes samples from the next one
clk_lc                                exactly 4/3 of the clk_lane period, a legal choice for an
                                      asynchronous clock, so that every run after a release meets the
                                      same clk_lc phase against its samples
End of AGE                            one clk_lc cycle after the header word moves at the lane port,
                                      the output merge's fixed cycle
Repeated stream                       identical access codes with identical surroundings, after the
                                      same events, give timestamps exactly one period apart
===================================== ===================================================================

The runs are given in the following table. The sign-off appends
``+period_ns=15.625``, which sets clk_lane.

====================== ================================================================== ======== ========
Run                    Stimulus and checks                                                Sim time Wall time
====================== ================================================================== ======== ========
test=reset_phase       rst_rf_n for 312.5 ns while samples keep coming, released at each   685 us   0.60 s
                       of the four sample phases, the set committed, one ID record.
                       The stream starts at the first counted sample, so all four
                       timestamps must be equal. The same again with the stream one
                       sample later, which changes the filter's decimation phase
test=stall +seed=1     pay_ready at 0 until two ID records wait in the lane, then a        350 us   0.29 s
                       seeded pattern. Four whole records, and from the second on each
                       timestamp 1,408 samples after the one before
test=stall +seed=2     the same with another pattern                                      350 us   0.33 s
test=drop_early        DH1 of 28 bytes, POLL, DM1 of 10 bytes and DH1 of 10 bytes at      1,461 us 0.72 s
                       amplitude 300 with gaps of 30, 30 and 300 us, and pay_ready at 0
                       from 6.25 us before the first DH1 ends until 18.75 us after the
                       DM1 ends. Exactly five records: the first DH1's early and full
                       records, the POLL's record, and the last DH1's early and full
                       records with OVERRUN
====================== ================================================================== ======== ========

The ``drop_early`` run codes its own packets (header with HEC and FEC 1/3,
payload header, body and CRC, whitening, and FEC 2/3 for the DM1) and
commits the lane without ID_MODE. The first DH1's full record waits at the
port and holds one payload buffer, and the POLL holds the other, so the
DM1 starts while neither buffer is free and is dropped although its header
passes (BBRX Interface Description, section 7). Each record is compared
with its packet in header, payload words and trailer bits 31:16, and
CORR_PEAK, AGE and the detection delay after the sync word are checked as
well. In every run the monitor also keeps each early record open until a
full record with its timestamp arrives, and fails on an early record that
follows its own full record or is still open when the run ends (sections
5.3 and 6). A lane that passes on the early record of a dropped packet
fails the run with the following lines.

.. code-block:: text

   BENCH ERROR 1460761.7 ns: record 3: early record of packet 2, which the lane dropped for want of a buffer
   BENCH ERROR 1460761.7 ns: early record with timestamp 10749 has no full record by the end of the run

The run's other checks were each seen to fail on a copy
of the bench with a wrong expectation: a header bit, a payload byte,
OVERRUN, the detection delay, AGE shifted by 30 units, and the DM1
expected whole.

``make lane-ports`` runs the bench's runs on the RTL of the lane's design
file, where all must pass, and on a copy of the RTL for each survivor of
the lane's last mutant draw, made by one textual replacement. A copy is
caught when a run fails or hangs. The target fails when a run fails on the
RTL, when a replacement does not apply, or when a copy that the bench is
written to catch survives. The results at commit 1794b6a are given in the
following table.

===== ============================================== ====== ======================================================
Copy  Change                                         Must   Result
===== ============================================== ====== ======================================================
RTL   none                                           pass   3 runs pass
14    ``sample_valid`` never reset                   catch  caught by ``reset_phase``: timestamp 1359 after the
                                                            release at phase 2, 1357 at phase 0
9.0   ``u_record.u_queue`` entry 0 written on every  catch  caught by ``stall +seed=1``: ``offered word changed
      push                                                  from 00020000 to 0000054d before it moved``
9.1   the same for entry 1                           --     survived
6     ``measured_sum`` bit 6 stuck at 0              --     survived
2     CORDIC stage 3 ``y_next`` bit 2 stuck at 0     --     survived
29    decoder ``quiet_cycles`` never counts          --     survived
===== ============================================== ====== ======================================================

Mutant 14 counts the sample offered at the edge at which the lane's reset
is released, which happens at release phase 2 alone. With the stream one
sample later it was not seen, because the extra sample also moves the
decimation phase and the detection one sample earlier, which cancels the
extra count. The two stream positions together see it in every case.

The survivors that the bench does not catch are left for these reasons.

* 9.1: the record queue has two entries, and entry 1 holds a word only
  while the queue is full, when a push comes with a pop and lands in
  entry 1 anyway. The copy changes entry 1 only while it is empty, which
  reaches ``pay_data`` only while ``pay_valid`` is 0, where the interface
  gives no value.
* 6: clearing bit 6 of the block sum changes the level loop's logarithm
  (leading one and three bits) only for sums below 1,024, 32 dB under the
  target. Away from stage 127, where both copies clamp, such a sum occurs
  only in the first block after a large drop, and the loop is back at its
  target after the next block. LANE_GAIN is
  taken at a detection, at least eight whole blocks after the search
  starts, so the drop would have to fall in the block just before it. The
  expected code there depends on the channel filter's step response,
  which the specification does not give.
* 2: the specification bounds the CORDIC phase only to within one unit,
  so there is no exact phase to compare at the ports, and no decision
  changed in these runs.
* 29: the correlator gives a GFSK bit every 64 cycles while it is locked,
  and it stays locked until the packet ends, so the watchdog's 2,047
  quiet cycles need ``smp_valid`` to stop for 32 symbols, which the port
  contract excludes.

On the lane's RTL the four runs took 1.5 to 2.1 s of wall time together,
and the whole target took 91 to 117 s with its seven builds at four
threads. The
target was also seen to fail, on a copy of its list in which mutant 6 had
to be caught (``survived, but the bench must catch it``) and on a
replacement that matches nothing (``patch of bbrx_lane.sv does not apply``).

The lane's sign-off with ``--only bench,coverage`` passed both checks. Its
bench check plays the design's own bench alone (16 of 16 items). Its
coverage check also built this bench with the sign-off's own cell and SRAM
models and passed all three runs, in 1.2 s of wall time with coverage
counters. Lines (98.6%) and branches (95.6%) are the same as with the
design's own bench alone, so the bench adds no coverage. The sign-off's
mutant check with this bench is given in section 6.4.

3.12 Lane pair bench
--------------------

``bbrx_lane_pairs_tb`` (``tests/lane_pairs``) places ``bbrx_top`` alone and
drives and checks only its ports, with the radio and configuration source
of the top-level bench. Lanes 0 and 2 take context 0 through the crossbar,
and lanes 1 and 3 take context 1, each pair with one set of link settings.
Two lanes on one context receive every sample of it, so they must deliver
the same records. The bench compares the records of each pair word for word,
except the LANE field and AGE, whose hit times must agree within 5 units.
It also requires the record count that the case gives. Its three cases are
written from the reference model by ``make_pair_cases.py`` and committed
with it. They are given in the following table.

=============== ==================================================================== ======== =========
Run             Stimulus                                                             Sim time Wall time
=============== ==================================================================== ======== =========
``edr_pairs``   three 3-DH3 on context 0 and two 3-DH5 on context 1, all at -44      5.41 ms  22.6 s
                dBFS, where most 8DPSK payloads fail their CRC
``reset_pairs`` eight pulses of ``rst_rf_n``, each while rf_gain is 0 inside a       3.21 ms  19.0 s
                strong burst, each followed by a weak POLL on both contexts
``gfsk_pairs``  eight DM1 on each context with EDR clear, from -44 to -51 dBFS, so    4.12 ms  22.1 s
                that a changed GFSK sample phase shows in FEC_FIXED
=============== ==================================================================== ======== =========

Two lanes with the same samples behave the same only if they are enabled
at moments between which the discriminator gives only zeros, because the
access correlator accumulates phase only while its lane is enabled, and the
discriminator gives one nonzero output (0x470) about 0.85 us after a
release of ``rst_rf_n`` even for zero input. The discriminator's last
phase is reset to 0, so its first output after a reset is the first
sample's own phase, and a zero sample has the phase 0x470, the sum of the
CORDIC's twelve arctangents (read from the RTL). The bench enables every lane
before the first lane sample after each release. This rests on commit times
measured on the RTL (0.23 to 0.44 us after the release) and not on the
specification, so a change of the reset or commit latency makes the RTL
run fail.

The top's sign-off takes the bench as an extra bench, which counts for its
coverage and mutant checks but not at a release. ``make lane-pairs`` runs
every case on the RTL and on hand-made copies of the top's survivors, each
change guarded by its instance path so that it reaches one lane alone. The
results at commit 362c340 are given in the following table, with the wall
times above from the same run beside a sign-off of the top.

====== ================================================ ====== =================================================
Copy   Change                                           Must   Result
====== ================================================ ====== =================================================
RTL    none                                             pass   every run passes
0      lane 1's history ``read_i[0]`` stuck at 0        catch  caught by ``edr_pairs``: an 8DPSK payload word
                                                               differs from lane 3's
32     lane 2's ``gain_line`` never reset               --     caught by ``reset_pairs``: LANE_GAIN 0x5b against
                                                               0x5a in one record
34     bit 0 of lane 1's tuning word in force stuck     --     survived
       at 0
97     lane 1's correlator never moves its last index   catch  caught by ``gfsk_pairs``: FEC_FIXED 1 in lane 1
       at an equal count                                       against 0 in lane 3 in the first DM1
all0   ``read_i[0]`` stuck at 0 in every lane           pass   survived, as a pair check must
crc3   lane 3's CRC zero flag inverted                  catch  caught by ``edr_pairs``
====== ================================================ ====== =================================================

Copy 32 is caught by a narrow margin. Lane 2's gain code meets lane 0's
again before most detections, and it differed at 2 of the 8 detections of
``reset_pairs`` in probes at commit d71640f, so the target does not require
it. Copy 97 takes the GFSK decisions at the first sample phase that reaches
the top count instead of midway between the first and the last (Lane
Receive Front, section 6.2). The EDR cases do not show it, because the
demodulator searches three samples either side of the sync index that it is
given. Copy 34 cannot be seen
by lanes on one context, since both take the changed word, and lanes on two
contexts are never paired because each context's NCO phase grows from its
own commit. The bench's own page (``tests/lane_pairs/README.rst``) gives the
checks, the bad inputs on which each was seen to fail and the figures.

3.13 Adjacent-channel cases
---------------------------

``make adjacent`` (``tests/adjacent``, outside CI and the sign-off) plays
GFSK packets beside a GFSK interferer one channel away at C/I 0 dB through
the whole top with this bench, unchanged, and a module bound into
``bbrx_top`` that prints every word on ``lc_out``. The cases are written
from the reference model into the build folder: the DH5 of 339 bytes on
lane 3 at -40 dBFS whose settings a measurement named, and seeded cases of
two DH5 each with the interferer above or below. The runner keeps the
bench's failures, except an early record within the bound of the BBRX
Interface Description, section 3.1, and a packet whose wrong payload bits
stay within 0.1% of its bits. The bench's own early limit (section 3.6) is
tighter, and it requires every bit. The measured case and 180 seeded ones
all pass on commit 5e28fb9 and fail 9 on the RTL of commit fd5db76, with
up to 62 wrong bits in a packet. The cases, checks and results are given in
the folder's README.

4. Rate Measurement
===================

The workload run prints ``FIGURE rf_cycles_per_lane_sample``, the clk_rf
cycles that the slowest lane spends per sample taken. It is read from each
lane's own sample count. Every record that carries an AGE word gives the
count at the clk_lc edge where its header word was taken:

   C = T + (AGE - 5) / 3

where T is the record's timestamp (Lane Back End and Decoder, section 7.1).
The header word is presented on ``lc_out`` a fixed number of clk_lc cycles
after that edge, so the presentation time t of each record, in clk_rf
periods, stands against C with a constant offset. For each lane the pairs
(C, t) of every record since the lane's last release of ``rst_rf_n`` are
fitted by least squares, and the slope dt/dC is the lane's rate. The figure
is the largest rate over the lanes, with three decimals. The specification's
goal is at most 8.0, one lane sample per eight clk_rf cycles.

A reading of C lags the lane's true count by the count's rounding (under
one sample) and the synchronizer's two or three clk_lc cycles (up to one
third of a sample of variation), so its error lies within a band under 1.4
lane samples wide, whatever the packet or the moment of sync detection. In
``workload`` the readings span 17,000 to 21,600 lane samples per lane, and
their spread about each fitted line is 0.29 to 0.63 samples. A lane that
lost one sample in 2,000 would read 8.004, which ``make
rate-check-perturbed`` shows by scaling the readings by that amount before
the fit.

The figure was first the ratio of the first and last matched packets'
sync ends (from ``timing.hex``, four clk_rf cycles per ADC sample) to the
difference of their timestamps. Sync detection moves a timestamp by a
sample or two against the scenario, and ``workload`` has only three to six
packets per lane, so that ratio resolves the rate to about 0.001. With the
36-tap channel filter it read 8.00095 on lane 1 (run 30), whose last packet
was detected two samples earlier against its prediction than the first.
The ratio is still printed for each lane beside the fitted rate. The
following table gives both on the RTL of commit 0204da0.

====== =========== ================== ================= ==================
Lane   Readings    Span, samples      Fitted rate       First/last packets
====== =========== ================== ================= ==================
0      6           21,634             7.99999           8.00000
1      6           19,716             8.00008           8.00095
2      5           17,028             7.99994           8.00000
3      6           17,443             8.00009           8.00000
====== =========== ================== ================= ==================

5. Runs
=======

The bench has the twelve runs in the following table, which is as many as
the sign-off bench check takes, so the directed parts of section 3.3 are
played within existing runs. A run is named by its
plusargs, and ``+period_ns`` is added to each.

================== ======================== ===================================================== =========
Run                Case                     Stimulus and checks                                   Finding
================== ======================== ===================================================== =========
test=workload      workload                 four lanes, 70% ready, the rate figure, activity      --
                                            for power
test=basic         basic                    one DH1 on lane 0, no back-pressure, then the         --
                                            four parts of section 3.3
test=reset_rf      workload                 rst_rf_n for 400 ns on a packet in mid-read at        R2
                                            one quarter of the case, 60% ready, lc_in gaps,
                                            commits from the first clk_lc cycle after the
                                            reset, CUT and recovery checked, AGC_TARGET 5
                                            over the first AGC window, then nine front-end
                                            sets in noise (section 3.8)
test=reset_lc      workload                 rst_lc_n for 400 ns on a packet in mid-read,          R2
                                            a reserved-target packet from the first clk_lc
                                            cycle after the reset, recovery checked
test=reset_min     basic, cut_boundary,     rst_rf_n, rst_lc_n and both at 250 ns, each at        R2
+seed=3            twice                    every clk_rf offset over a commit handshake
                                            (section 5.2), then the case; rst_rf_n with 12
                                            and with 11 words of a record to come (section 3.3)
test=r1_3dh5       r1_3dh5, id_age          back-to-back 3-DH5 on four lanes word by word, a      R1
                                            1,023-byte length with bad CRC, 80% ready; an ID
                                            record behind three long records (section 3.3)
test=r2            workload, cut_readout    (B) rst_lc_n at every clk_rf offset over a            R2
                                            commit to lane 0, then every lane-0 packet
                                            required; (A) rst_lc_n, then rst_rf_n, each while
                                            packets wait on lc_out_ready = 0; rst_rf_n during
                                            a stalled 3-DH5 read-out from each buffer
test=r3_levels     r3_levels,               lane 0 at -6 dBFS, lane 2 at -46 dBFS, the EDR        R3
                   agc_step_down,           timing step of section 3.3, and two closed-loop AGC
                   agc_step_up              steps of 16 codes during a weak 3-DH1 on lane 0
test=r6_commit     r6_commit,               commits back to back and the next hop's writes        R6
                   commit_mid_packet        with no gap, no back-pressure; a commit during a
                                            2-DH5 (section 3.3)
test=r7_image      r7_image_iq_reset,       image 2 dB over lane 2's signal, at reset values      R7
                   r7_image_iq_corrected    (a lane-2 packet without good CRC tolerated) and
                                            with the model's G and P
test=r8_hv1        r8_hv1                   HV1 with one bit flipped in every triplet,            R8
                                            FEC_FIXED exact, lc_in gaps; HV1 and DM1 on an
                                            EDR link on lane 0
test=edr_mix       edr_mix, dm1_fec,        2-DH1, 3-DH1, 2-DH3 with offsets, 75% ready;          --
                   edr_guard                DM1 with FEC 2/3 corrections and a basic-rate
                                            HV1; 3-DH1 with a 5.1875 us EDR guard
================== ======================== ===================================================== =========

In ``r2`` part B the commit carries the set already in force, so a lane that
keeps either the old or the new set receives every packet, and a cleared or
mixed set loses them. The windows of part A hold the workload's first round
of packets (16% to 34% of the case) for ``rst_lc_n`` and its second round
(44% to 63%) for ``rst_rf_n``, and each leaves later packets that must
arrive.

5.1 Random start state
----------------------

``reset_min`` starts every register of the design from the simulator's
initial state. With the default build that state is 0. On the RTL at commit
307f0dc the run was also made with random register values (Verilator's ``+verilator+rand+reset+2`` with
seeds 4, 8 and 11, and the four-state simulator's random two-state start for
``bbrx_top`` with seeds 5, 9 and 12), and passed in each. The bench cannot
randomize the design itself, since it may not reach inside ``dut``.

5.2 Commit handshake
--------------------

A packet to a lane whose commit is pending has its header taken and is then
held until the commit is acknowledged (Interface Description, section 3.1).
``reset_min`` and ``r2`` use this to measure the handshake at ``lc_in``. They
send a COMMIT to lane 0 followed by the lane's own first write, and count
the clk_rf cycles from the COMMIT being taken to the first data word being
taken. The resets are then stepped over that count plus 8 cycles, at one
clk_rf cycle per iteration. The RTL at commit b18537f held ``lc_in`` for 56
cycles in ``basic`` and 37 in ``workload``, so ``reset_min`` makes 192
resets and ``r2`` part B 45. A count over 120 cycles fails the run.

6. Results
==========

All twelve runs pass on the RTL of the signed-off layouts, in the
sign-off of both levels of run 33 (commit d87a7aa) and again in the release
run 34, where the top's twelve runs took 90.2 s of RTL simulation together.
In the same sign-offs every run also passes on the synthesized and the
final netlist from four start states (three seeds and all ones). The
workload's figure is 8.000 clk_rf cycles per lane sample (section 4),
which meets the specification's goal of 8.0.

The times per run in the following table are older. They are from the RTL
of commit 1b7fa90, before the early records, the AGE word and ``smp_gain``,
on Verilator 5.046 (built with ``--binary --timing``), four runs at a time
on a busy machine. Times are processor seconds. The four-state simulator
was not run on this bench.

============== ========= =======
Run            Verilator Time
============== ========= =======
workload       PASS      3.9 s
basic          PASS      3.5 s
reset_rf       PASS      4.1 s
reset_lc       PASS      3.9 s
reset_min      PASS      1.6 s
r1_3dh5        PASS      13.8 s
r2             PASS      5.1 s
r3_levels      PASS      4.3 s
r6_commit      PASS      1.6 s
r7_image       PASS      7.4 s
r8_hv1         PASS      2.2 s
edr_mix        PASS      8.3 s
Total                    59.5 s
============== ========= =======

The twelve runs are over the 40 s that the bench is allowed, then as now.
``r1_3dh5`` alone, with 6.1 ms of air time, took 13.8 s. On that commit
every timestamp fell within 4 of its prediction and every LANE_GAIN within
1 code of its level.

6.1 Directed parts and record format
------------------------------------

The directed parts of section 3.3 and the checks of sections 3.5 and 3.6
were run on the RTL of commit d1fae2b, which builds records without early
records and AGE word. The results are listed in the following table.

================ ======================= ======================= ========
Run              Record format of        Default record format   Time
                 ``+old_format``
================ ======================= ======================= ========
workload         PASS                    FAIL                    2.8 s
basic            PASS                    FAIL                    2.5 s
reset_rf         PASS                    FAIL                    2.8 s
reset_lc         PASS                    FAIL                    3.0 s
reset_min        PASS                    FAIL                    1.1 s
r1_3dh5          PASS                    FAIL                    15.3 s
r2               PASS                    FAIL                    15.4 s
r3_levels        PASS                    FAIL                    2.9 s
r6_commit        FAIL                    FAIL                    3.1 s
r7_image         PASS                    FAIL                    4.2 s
r8_hv1           PASS                    FAIL                    1.8 s
edr_mix          PASS                    FAIL                    4.6 s
Total                                                            59.5 s
================ ======================= ======================= ========

Times are processor seconds of the ``+old_format`` runs on Verilator 5.046,
three runs at a time on a busy machine, where the runs before the directed
parts took 40.3 s. The directed parts add about 10 s to ``r2``, 4 s to
``r1_3dh5`` and 2 s to ``r6_commit``, so the bench is over the 40 s that it
is allowed. On a busier machine the same runs took up to 72 s. In the
default format every run fails, because the design's records have no AGE
word and the monitor frames them one word off.

The outcome of each directed part with ``+old_format`` is given in the
following table.

================== ============================================================
Part               Outcome on commit d1fae2b
================== ============================================================
commit_mid_packet  fails: the 2-DH5 runs on to its LENGTH of 122 without
                   ABORTED (trailer 0x4000_3840, CRC_OK 0), its words from
                   payload word 15 on are not the packet's, and it is
                   presented 252 us after the 5 us deadline. The next-hop
                   2-DH1 arrives exact.
id_age             passes the ``+old_format`` checks. The ID record was
                   presented 35.9 us after its hit, behind the three 3-DH3
                   records, and the record carries no AGE word to check.
cut_readout,       passes: the cut packet keeps LENGTH 1,023 and CUT, 106 of
buffer 0           its 256 payload words are the stored words and the other
                   150 are 0, its trailer is 0x0800_0000, and the 2-DH1 of
                   each lane follows exact
cut_readout,       passes, with the same figures
buffer 1
================== ============================================================

The twelve ``+old_format`` runs were repeated in the four-state simulator
(without timing checks in the SRAM models). Every run had the same outcome,
with the same cut packet and ID record figures.

On that commit the cut packets ended in zero words after the stored ones,
with a trailer of CUT alone, which the bench accepted at the time. The bench
now requires the stored words and the stored trailer (section 3.4), which
the design gives since its buffers keep their ownership through
``rst_rf_n``.

6.2 Mutants
-----------

The lane's sign-off draws 30 mutants over all modules and 20 in control
logic, of which 26 and 14 must be caught. The bench of section 3.1 alone
caught 21 and 16. With the checks of sections 3.2 and 3.3 it catches 26 and
17. The survivors that the new checks caught are listed in the following
table.

=================================================== ============= =====================================
Survivor                                            Caught by     Failure
=================================================== ============= =====================================
lane sample count never reset                       reset_min     timestamp 2879 where 1921 +/- 5
lane gain hold inverted                             basic         LANE_GAIN 66 outside 58.6 +/- 3
correlator group count, bit 2 stuck at 0            basic         CORR_PEAK 58 where 62 is expected
decoder watchdog count always restarted             basic         packet not ended after the disable,
                                                                  before a commit ended packets at once
EDR sync error not recorded (control)               basic         wrong trailer and payload bytes
DPSK magnitude sums all accumulated                 r3_levels     wrong payload word in lane 2
=================================================== ============= =====================================

The top's sign-off draws its own 30 and 20 mutants against the same bars.
The bench caught 18 and 16 of them before the reference of section 3.8, and
20 and 17 with it. The survivors that the reference caught are listed in the
following table.

=================================================== ============= =====================================
Survivor                                            Caught by     Failure
=================================================== ============= =====================================
AGC window end, count bit 10 stuck at 1             reset_min     rf_gain 33 two samples after the
                                                                  release, where 32 is expected
AGC gain decrement, bit 0 stuck at 0 (control)      reset_min     rf_gain 32 at the first window end,
                                                                  where 33 is expected
DC_SHIFT bit 2 stuck at 1                           reset_rf      rf_gain 31 at the first window end,
                                                                  where 33 is expected
=================================================== ============= =====================================

Ten survivors over all modules and three in control logic remained at the top
after that. The cases and parts added since are listed in the following
table, with the survivors that they were written for.

=================================================== ================= =====================================
Survivor                                            Caught by         Failure
=================================================== ================= =====================================
DPSK magnitude sums all accumulated, lane 0         edr_mix           wrong payload words in
                                                    (edr_guard)       ``edr_guard`` packets
type check of HV1 on a basic-rate link, lane 0      edr_mix           ``lane 0 unsupported packet has
                                                    (dm1_fec)         LENGTH 10``
shadow SYNC_LO of lane 1 never reset                reset_lc          ``lane 1 early record 55510000
                                                                      matches no expected packet``
=================================================== ================= =====================================

The DPSK survivor needs EDR symbols away from the centre that the sync word
gives, which no transmitter of the other cases produces on lane 0. With four
packets and a guard time of 5.125 us it was caught when the case was played
first and missed when it followed ``edr_mix`` and ``dm1_fec``, so
``edr_guard`` uses 5.1875 us and six packets. The counts before
and after are given in the following table. Each run drew the same mutants.

=========== ========= ================ ================
Level       Draw      Before           After
=========== ========= ================ ================
lane        all       25 of 30         26 of 30
lane        control   16 of 20         16 of 20
top         all       19 of 30         21 of 30
top         control   18 of 20         18 of 20
=========== ========= ================ ================

The lane meets both bars. The top is still five short of 26 over all
modules. The survivors left at both levels are listed in the following
table.

=================================================== =====================================================
Survivor                                            Status
=================================================== =====================================================
CORDIC stage 3, low bit of y (lane)                 no effect at the ports: under one unit of phase,
                                                    and CORR_PEAK is compared by range
lane gain block sum, bit 6 (lane)                   moves the settled gain by one code at most, and
                                                    LANE_GAIN is compared by range
``pay`` queue entry written on every push (lane)    survives every run, including the stalled
                                                    read-outs of ``r2``, and no stimulus was found
decoder watchdog never counting (lane)              not reachable from the ports: a disable is a
                                                    commit and ends the packet at once, and samples
                                                    never stop while clk_rf runs
lane 1 history read, bit 0 of I (top)               3-DH1 on lane 1 at -40 and -46 dBFS with the
                                                    ``edr_guard`` timing gave the same outcome with
                                                    and without it, so no case was added
bit 0 of lane 1's tuning word in clk_rf (top)       a 1.9 Hz tuning error, far below any packet
                                                    effect
channelizer: even-sample frame cycle (two, one in   seen only at sample level; the bench has no
control), half-band and mixer low bits, cosine      sample-level reference of the channelizer
address bit 2 (top)
lane 1 channel filter issue register never reset,   section 6.3
lane 0 gain line bit inverted, lane 1 filtered
gain loaded every sample (control) (top)
four in the decoder's states, the LINK holding      section 6.3
register and the correlator's lock timer (control,
lane)
=================================================== =====================================================

6.3 Mutants with the 36-tap channel filter
------------------------------------------

With the 36-tap channel filter the run ``r6_commit`` first failed, because
the DPSK demodulator took the timing phase with the largest magnitude sum
for the next-hop 2-DH1 of ``commit_mid_packet`` although that phase missed
7 of its 10 sync steps (Lane Back End and Decoder, section 5.1). While a run
fails with no mutant on, the sign-off gives no mutant or coverage figure, so
the top's function checks were first run on a copy without ``r6_commit``.
Once the demodulator ranked the phases by wrong sync steps first (commit
64ce996), the twelve runs passed and the function checks were run again. The
results are given in the following table.

=========================== ============================================= ==========================================
Run                         Configuration                                 Result
=========================== ============================================= ==========================================
``function_top``            RTL before 64ce996, twelve runs               bench open on ``r6_commit``, coverage and
                                                                          mutants without a figure
``function_top_without_r6`` the same without ``r6_commit``, not committed bench and coverage pass, mutants 26 of 30
                                                                          and 18 of 20 in control logic
run 27 (commit 3477f34)     twelve runs with the sample-level reference   bench (17 items) and coverage pass,
                            outside the sign-off                          mutants 26 of 30 and 18 of 20 in control
run 26 (commit 64ce996)     the lane's twelve runs                        mutants 26 of 30 and 17 of 20 in control
run 33 (commit d87a7aa)     both levels, with the case for the lane's     top: 26 of 30 and 18 of 20 in control;
                            mutant 93 in ``basic``                        lane: 26 of 30 and 18 of 20 in control
=========================== ============================================= ==========================================

Both bars are met at both levels with checks at the ports alone. The
sample-level bench of section 3.9 is not among the sign-off's runs, because
the mutant check builds each bench on a flattened netlist in which the lane
instances that it watches no longer exist. Run 30 (commit 702b5e9) left the
same six survivors at the top as run 27. They are listed in the following
table by their number in that draw.

=== =============================================== =====================================================
No. Survivor                                        Status
=== =============================================== =====================================================
0   lane 1 history read, bit 0 of I stuck at 0      as in section 6.2, no case found. The history sample
                                                    has an envelope of about 32 units, so the bit turns
                                                    its phase by 1.8 degrees at most, against a decision
                                                    margin of 22.5 degrees at 8DPSK
7   even sample taken when frame_cycle is 2         no effect at the ports: the corrected-sample register
    instead of 0 (I rail)                           holds the even sample from the edge to frame cycle 0
                                                    to the edge to frame cycle 4, and the even register is
                                                    read only at the edge that ends frame cycle 4, so it
                                                    holds the same sample outside ``rst_rf_n`` (see below)
100 even sample taken at every cycle but 0 (Q       as for 7
    rail, control)
34  bit 0 of lane 1's tuning word in clk_rf stuck   the LSB of lane 1's tuning word, a 1.9 Hz tuning
    at 0                                            error. No case writes an odd tuning word, so no run
                                                    changes at all
32  lane 0 gain line, entry 7 of 18, bit 3 of its   no effect at the ports: the entry is wrong only
    output inverted                                 after an odd gap between lane samples, which no case
                                                    gives where the entry is read (see below)
108 lane 1 filtered gain loaded in every cycle      one filter output per ``rf_gain`` step is scaled
    (control)                                       with the next code. Every step that falls in a
                                                    lane 1 packet is one code (see below)
=== =============================================== =====================================================

The probe of mutants 7 and 100 (section 3.10) compares the register that
each mutant would hold with ``even_i`` and ``even_q`` at every pair load. In
the twelve runs of ``make probe-bench`` the mutant's register differed at 229
of 655,943 pair loads for mutant 7 and at 221 for mutant 100. Of these, 210
and 202 fell in ``rst_rf_n``, where the frame realigns to every ADC strobe
and can skip frame cycle 0, and the rest at the first pair load after the
release. No channelizer output followed within six pair loads of a
differing load. The nearest came seven loads later, because ``out_valid``
stays low for eight frames after the release. These figures replace an
earlier one from a mutant model of the channelizer in the sample-level
bench (every lane input sample equal to the reference in ``workload``,
``reset_rf``, ``r7_image`` and ``reset_min``), which is not kept. The
earlier reason also held that the even register always holds the same
sample at the pair load, which the probe shows to be untrue in ``rst_rf_n``.

Mutant 32 inverts the output of bit 3 of gain line entry 7. The entry holds
its value through a multiplexer from that output, so in every clk_lane cycle
without a lane sample the entry is written back inverted. A lane sample
comes every fourth clk_lane cycle, and after the three cycles between two
samples entry 8 takes the true code. It takes a wrong code only after an
even number of idle cycles. That happens at the first sample after the
lane's reset and at a change of the lane's crossbar entry by an odd number
of contexts. The filtered gain loads entry 17 at every second sample only,
from the second sample after the reset on, so a code that entry 8 takes at
the first sample is never read. No case moves lane 0 from crossbar entry 0.
The probe of mutant 32 (section 3.10) keeps the mutant's line from entry 7
on beside the RTL's. In the twelve runs of ``make probe-bench`` lane 0's
reset was released 162 times. Entry 8 took a wrong code at 65 of the first
samples after a release and at no other sample, always 40 for 32, and none
of 326,577 filter outputs had a different code. This confirms the earlier
finding, which came from a mutant model of the lane front that is not kept. The earlier statement that the mutant moves the code that undoes the
radio gain by 8 was therefore wrong.

At a crossbar change by an odd number of contexts, half the time the wrong
code is read, and one filter output is then scaled by 12 dB. That change
needs a commit to the lane, which ends any packet in it. A packet detected
later reads its first DPSK symbol 64 symbols after its sync word, so the
scaled output is never among the samples that a symbol reads. In the level
loop it moves one block sum by under 5%, about one code at most, which the
LANE_GAIN range of 3 codes does not resolve. With the code forced wrong at
one filter output in every 64 of lane 0, far more often than the mutant can
make it, ``r2`` failed on lane 0's 3-DH5 (``255 words where 259 are
expected``) and the other eleven runs passed. The bench therefore sees the
fault where it reaches a DPSK payload, which the mutant cannot do.

Mutant 108 gives each filter output the newer of its two centre codes
instead of the older. They differ only at a step of ``rf_gain``. The probe
of mutant 108 (section 3.10) found such outputs in every run of ``make
probe-bench``, 575 of 326,570 in all, and 49 of them while lane 1 held its
gain for a packet (in ``workload``, ``reset_rf``, ``reset_lc``,
``r1_3dh5``, ``r2``, ``r6_commit``, ``r8_hv1`` and ``edr_mix``). The 49
were one code apart, 19% in amplitude on one output of eight per symbol,
which moves no GFSK or DPSK decision of these packets. The largest step, 32
codes, was in ``reset_rf``, whose front-end sets are played in noise. The held
outputs, their runs and their step agree with the figures of an earlier
monitor that is not kept. The earlier statement that no case steps
``rf_gain`` during a lane 1 packet was wrong.

The survivor ``issue_q`` of the lane 1 channel filter never reset, listed
in section 6.2 as not analysed, was set aside by the sign-off's rule in
this draw and replaced.

In the lane's draw of run 30 the survivors over all modules are the CORDIC
stage 3 low bit (3), the lane gain block sum bit 6 (7), the ``pay`` queue
entry written on every push (10) and the decoder watchdog never counting
(29), with the reasons of section 6.2. The decoder's states and the LINK
holding register of section 6.2 are in that draw as its three control
survivors. The correlator's lock timer was a survivor of the lane's draw
with the 32-tap filter, and run 30 proved the same mutant (also 106) to
change no output. These four are listed in the following table.

=== =============================================== =====================================================
No. Survivor                                        Status
=== =============================================== =====================================================
93  ``receiving`` without the TRAILER and HEADER    caught by ``basic`` with the commit in the header
    states (control)                                (section 3.3, part 4): the DH1 arrived whole with
                                                    HEC_OK, CRC_OK and an early record
96  LINK holding register loaded in every clk_lc    no effect at the ports (see below)
    cycle (control)
101 DPSK symbol loaded in every decoder state, not  no effect at the ports (see below)
    only in PAYLOAD (control)
106 correlator lock timer, bit 3 of its next value  no effect at the ports (see below)
    held at 0 (control, 32-tap draw)
=== =============================================== =====================================================

Mutant 96 lets the holding register take ``word_data`` in every clk_lc cycle
instead of with the LINK word. The two differ only after SYNC_LO or SYNC_HI
has passed on ``cfg`` and before the LINK word follows. A set is loaded into
force only on the request that follows the LINK word, and by then both
registers hold LINK. The top keeps LINK on ``cfg_data`` until its next
commit to the lane, which waits for the lane's acknowledge of the load. The
probe of mutant 96 (section 3.10) found the mutant's register equal to the
holding register at every load in the twelve runs of ``make probe-bench``
(259 loads, 182 of them in ``reset_min``). An earlier monitor, which is not
kept, counted 257 loads, with 5 in ``basic`` where the probe counts 7.

Mutant 101 lets a DPSK symbol be loaded in any decoder state. The
demodulator gives a symbol only after its sync decision for the current
packet, no earlier than the cycle after the decoder has entered PAYLOAD, and
it stops one cycle after FLUSH. The coding is DPSK only from HEADER_CHECK of
an EDR packet until the next detection, which clears the symbol count before
the next PAYLOAD. A symbol loaded outside PAYLOAD would not be stored, since
the coded stream and the whitening advance only in PAYLOAD. The probe of
mutant 101 (section 3.10) saw no symbol outside PAYLOAD and no payload bit
different in the twelve runs of ``make probe-bench``, over 15,907 symbols
and 46,251 payload bits of lane 0, as an earlier monitor that is not kept
had found.

Mutant 106 keeps the lock timer below 8, so it never reaches the timeout
of 127. The timer counts while the correlator holds a detection that the
decoder has not taken. The correlator searches only while ``rx_active`` is
0, when the decoder is in IDLE and takes the detection at once, so
``rx_active`` follows within two cycles and the timeout is never reached. The
probe of mutant 106 (section 3.10) found lane 0's timer at 2 or less over
54 detections in the twelve runs of ``make probe-bench``, as an earlier
monitor that is not kept had found. Run 30's lane draw proved the same
mutant to change no output and replaced it.

The part of ``basic`` that catches mutant 93 adds about 160 us of simulated
time (0.3 s). The mutant check was not run again, so the lane's control
figure with it is not measured. Mutant 93 was played in ``basic`` on run
30's mutated lane and failed. Mutants 96 and 101 were played in all twelve
runs on run 30's mutated lane, and 32 on run 30's mutated top, and passed.
Mutant 106 was repeated in ``r2`` with the 32-tap draw's own bench and
passed. These plays used the mutated netlists of the sign-off's mutant
check, and the code of mutant 32 was forced in a copy of the lane front.
Neither is kept in the repository. The figures of the survivor reasons come
from the committed probes of section 3.10, as the following table shows.

=========== ===================================== ==========================================
Mutant      Evidence of the reason                Against the earlier figures
=========== ===================================== ==========================================
7, 100      committed probe, ``make probe-bench`` new figures, even register not always
                                                  equal in ``rst_rf_n``
32          committed probe, ``make probe-bench`` confirmed
108         committed probe, ``make probe-bench`` confirmed, 575 differing outputs in all
96          committed probe, ``make probe-bench`` 259 loads against 257
101         committed probe, ``make probe-bench`` confirmed
106         committed probe, ``make probe-bench`` confirmed
=========== ===================================== ==========================================

With the new part, the sign-off's bench check passed all twelve runs at both
levels on the RTL (``--only design,bench``, four runs at a time). The wall
times of its runs are given in the following table. Both totals are over
the 40 s that the bench is allowed.

============== ========= =========
Run            Top       Lane
============== ========= =========
workload       3.2 s     3.3 s
basic          2.7 s     3.2 s
reset_rf       6.6 s     7.5 s
reset_lc       5.3 s     5.6 s
reset_min      4.4 s     4.6 s
r1_3dh5        17.3 s    20.0 s
r2             18.1 s    18.1 s
r3_levels      4.8 s     5.2 s
r6_commit      3.1 s     3.2 s
r7_image       5.4 s     4.8 s
r8_hv1         2.6 s     2.0 s
edr_mix        12.4 s    12.7 s
Total          85.7 s    90.3 s
============== ========= =========

6.4 Mutants of the gated RTL
----------------------------

The bank clock gates of release 1.3 change the RTL's text, and the
sign-off's draw follows the text, so run 42 drew again at both levels with
the bench as released. The top caught its bar (26 or more of 30 over all
modules). The lane's draw was caught 25 of 30 against 26 by that bench,
and 26 of 30 once the lane port bench of section 3.11 joined it (run 46).
Four of the lane's five survivors over all modules are release
1.2's, renumbered (the CORDIC stage 3 low bit, 2, was 3; the lane gain block
sum bit 6, 6, was 7; the ``pay`` queue entry, 9, was 10; the decoder
watchdog, 29), with the reasons of section 6.2. Its control survivors are
the LINK holding register (96) and the DPSK symbol load (102, was 101), with
the reasons and probes of section 6.3. The new survivors are listed in the
following table.

===== ======= ============================================ ==============================================
Level No.     Survivor                                     Status
===== ======= ============================================ ==============================================
lane  14      ``sample_valid`` never reset                 caught by the lane port bench (section 3.11).
                                                           The top-level bench cannot show it: probe 14
                                                           of section 3.10 found ``smp_valid`` low at all
                                                           12,404 clk_lane edges of a reset in the twelve
                                                           runs, four lanes
top   28      lane 3's decode gate enable stuck at 1       no output differed within 20 cycles of reset
                                                           with free inputs (``make survivor-checks``,
                                                           bounded). Later runs showed that the gate
                                                           itself was at fault, mended in release 1.6
                                                           (see below)
top   32      lane 2's ``gain_line`` never reset           probe g32 of section 3.10: a different gain
                                                           code only in the first nine filter outputs
                                                           after a release, see below
top   34      bit 0 of lane 1's tuning word in force       the same bit as mutant 34 of section 6.3, a
              stuck at 0                                   1.9 Hz tuning error
top   108     the filtered gain loaded in every cycle      the same change as mutant 108 of section 6.3,
              (control)                                    with the figures of probe 108
===== ======= ============================================ ==============================================

Mutant 14 is new because the sample count moved onto its own gate, which
left ``sample_valid`` alone in a block whose reset can be lost. In release
1.2's draw that place held a mutant that the bench caught. A gate's test
enable held at 1 (lane 12) and the history SRAM's read enable (lane 24,
top 33) were set aside by the sign-off's rule. No survivor is a new gate's
enable held at 0: the one in the lane's draw, the filter line gate's
enable stuck at 0 (control, 97), was caught by ``r8_hv1``.

The lane port bench of section 3.11 was written for the lane's five
survivors over all modules of run 42 (14, 9, 6, 2 and 29). On hand-made
copies of the RTL it catches 14 and the record queue's entry 0 of 9, and
leaves entry 1 of 9, 6, 2 and 29 for the reasons given there. The
sign-off's mutant check of the lane with the bench as an extra bench (run
46, commit 1f30ea1, the same RTL and draw) caught 26 of 30 over all modules
and 18 of 20 in control logic. The sign-off notes 25 of 30 by the design's
own bench alone, which is what binds at a release, since an extra bench does
not count there. Mutant 14 was caught, and the draw's mutant 9 survived, so
it is not the entry 0 copy that the bench catches. The lane's pending row
was removed, because the sign-off fails a row under which nothing fails.
The release miss (25 of 30, runs 48 and 53) is listed in the testbench's
pending list under the project's own key ``release-bbrx_lane``, which the
sign-off does not judge.

Mutant 32 leaves lane 2's gain line holding the codes of the time before a
reset, so after a release the filtered gain takes stale codes until the
line has been refilled. In the twelve runs of ``make probe-bench`` lane
2's reset was released 162 times, and the filtered gain of the mutant
differed at 276 of 326,565 filter outputs, always among the first nine
after a release. The level loop sums blocks of 64 filter outputs, so only
its first block after a release reads a wrong output, which the loop
corrects at its next block, as for mutant 6 of the lane (section 6.2). The
first detection after a release came 1,125 filter outputs after it at the
earliest, so no correlator decision or history sample that a packet reads
is taken from those outputs.

Mutant 28 clocks lane 3's demodulator and decoder in every cycle. The gate
opens on ``sync_found``, on ``rx_active`` and during the lane reset, and the
registers behind it keep their own load conditions. ``make
survivor-checks`` (``tests/survivors``) holds both units behind the gate and
on the free clock under the same free inputs, with every register starting
at 0 and the reset asserted first. No output differed within 20 clock
cycles, and a copy whose gate misses ``sync_found`` failed in the second
cycle. This is a bounded check and no proof. Unbounded attempts on the
same miter ended without a proof (record of runs 49 and 50).

The bound hid a fault of the design, not of the mutant. In release 1.5 a
commit that ended an EDR packet during its sync search stopped the gate
with up to four history reads in the demodulator's CORDIC, whose valid
pipeline then held them until the next packet opened the gate. They came
out at that packet's sync search as new samples and moved its timing phase
labels, so the next EDR packet was read at a wrong phase. With the gate held
open, as in mutant 28, they drained while the demodulator was idle. A probe
of the top bench, not kept, moved the commit of ``commit_mid_packet`` over
361 ADC samples: at 30 of them the following 2-DH1 came out with 17 words
and CRC_OK 0 where 11 words were sent, and the same runs with every decode
gate held open gave the record as sent. Release 1.6 clears the CORDIC's
valid pipeline at the demodulator's start (Lane Back End and Decoder,
section 3). The decoder bench's set ``abort`` fails on release 1.5 at 13 of
its 128 abort cycles and passes on release 1.6 (same document, section 8).

The registers on the decode clock that can load while the gate is shut were
read one by one in the RTL of release 1.5. They are given in the following
table. With release 1.6's clear, none of them carries a value into a later
packet, so mutant 28 is again expected to change no output. This rests on
reading and on the runs named here, not on a proof.

========================================== ===============================================================
Registers                                  Why a value taken while the gate is shut goes nowhere
========================================== ===============================================================
pulses to the buffer and the demodulator   they load 0 in every cycle, as on the edge that closed the gate
(``dec_start``, ``dec_done``,
``early_valid``, ``difference_valid``,
``symbol_valid`` and others)
FEC 1/3 output bit                         read only with its valid, which loads in the same cycle
FEC 2/3 ``remaining`` and ``corrected``    cleared at the next packet's start, read only in the header and
                                           payload states
decoder ``quiet_cycles``                   cleared at the next packet's start
demodulator ``running``, ``reads_left``    already 0 on the edge that closes the gate
demodulator ``decided``                    cleared by ``start`` on the next packet's first edges
CORDIC valid pipeline                      cleared by ``start`` (release 1.6)
========================================== ===============================================================

The top meets its bar by one mutant. Its mutant 13 holds bit 0 of
``u_lane0.u_record.state`` at 0 after ``state <= IDLE``, which changes no
output, and the sign-off replaces it by a new draw only when its proof
finishes within the sign-off's limit. The proof finished in runs 43 and 47
and in the CI runs of commits 390f3ac and 98f148a, where mutant 35 took its
place and was caught. It did not finish in the CI run of commit 1e15797 or
in run 48, which ran side by side, so those runs caught 25 of 30 and
failed. Run alone on the same layouts, the top's release bars (runs 49
and 53) proved it again and passed the mutant check, but in run 55, also
alone, the proof did not finish, and the top's release bars caught 25 of
30. The sign-off limits each proof to 20 s of CPU time, so whether it
finishes does not depend on the machine's load alone.
Run 44 set the same mutant aside by rule. No test can catch an equivalent
mutant, so the margin at the top rests on the other survivors. The lane
pair bench of section 3.12 joined the top's sign-off as an extra bench and
caught survivor 0, lane 1's history read bit 0, in ``edr_pairs`` (run 51),
which gave 27 of 30 with mutant 13 proved and leaves 26 without that proof.
This holds for the normal sign-off and CI. At a release only the bench as
released counts, so the top's release bars still need the proof of mutant
13. Mutant 32 survived the pair bench in the sign-off, as its narrow margin
on the hand-made copy allowed.

The mends of release 1.4 changed the RTL's text again, and run 57 drew at
both levels. The survivors are the same mutants: in the lane 2, 6, 9 and
29 over all modules and 96 and 102 in control, with 14 caught by the lane
port bench, and at the top 13, 28, 32 and 34 over all modules and the
filtered gain in control, now numbered 109. In run 57 the proof of mutant
13 did not finish, so the top caught 26 of 30 with the lane pair bench and
25 by the bench as released.

Release 1.5 (run 61) drew the same mutants at the top as run 57. The
lane's survivors are 2, 7, 9 and 30 over all modules and 96 and 102 in
control (26 of 30 and 18 of 20). At the top, mutants 10, 14 and 17, which change low bits of the
channelizer's half-band centre tap, mixer product and cosine address, now
survive. Release 1.4's bench caught each of them only in ``reset_rf``,
where it moved lane 3's ID record 5 to AGE 23 against the bench's
measurement of 47.9 +/- 24, and with release 1.5's detection timing that
run prints the same lines with each of them as without. The sample-level
bench of section 3.9 checks those bits, but the sign-off cannot count it.
The top caught 24 of 30 in run 61, where mutant 13 was set aside, and 23 in
the CI of commit edff7e3. In control, mutant 97, which stops the correlator
from moving the last index of its top count, survives beside 109 (18 of
20). The miss is listed in ``tb/pending``, and the top's sign-off of the
same layouts then gave SIGNOFF OPEN (run 62).

Mutant 97 moves only the GFSK sample phase, to the first phase at the top
count, and the sync index given to the EDR demodulator, whose search of
three samples either side covers it. The lane pair bench's run
``gfsk_pairs`` (section 3.12), with DM1 payloads whose FEC 2/3 shows a
changed phase in FEC_FIXED, catches it. Release 1.6 (run 65, commit
cb47465, the RTL of runs 67 and 69) drew the same mutants. The lane caught 26 of 30
over all modules, with the same survivors as run 61, and 17 of 20 in
control, where 106 (bit 3 of the correlator's lock timer after a
detection) joins 96 and 102. The lock timer's reason is that of section
6.3. The top caught 23 of 30, the proof of mutant 13 not finishing, and 19
of 20 in control, with 109 the only survivor there.

The search's decision feedback and the AGE offset (run 71, commit a35a0b0)
drew again. The lane caught 26 of 30 over all modules, with 2, 7, 9 and 30
surviving as before, and 17 of 20 in control. There 96 (the LINK holding
register) and 103 (the DPSK symbol load, the mutant of the probe
``bbrx_probe_symbol_load``) keep their reasons, and 101 lets the window's
ninth count into the top-count run, which no run of the bench reaches: the
ninth count meets the top count only when the run ends eight samples after
the count that opened the window. No reason was written for it and no test
catches it yet. The top caught 24 of 30 over all modules, with 10, 14, 17, 28, 32 and
34 surviving and 13 set aside by the analysis, and 19 of 20 in control,
with 109 the only survivor there.

7. Checks Seen to Fail
======================

Each check of the bench was seen to fail on a bad input before it was relied
on. The cases are listed in the following table.

=================================== ==========================================================
Check                               Bad input and result
=================================== ==========================================================
missing case                        every run before the cases existed: ``BENCH FAIL: missing case``
packet comparison                   an expected word changed by one bit: wrong packet reported
packet comparison                   RTL payload bit errors in 8DPSK packets: wrong packet reported
lc_out word held until taken        a stand-in whose timestamp word changed while held: assertion
CUT after rst_rf_n                  a stand-in without CUT: ``packet read across a family reset has no CUT``
no lc_in_ready in rst_rf_n          a stand-in with ready high in rst_rf_n: assertion
unknown value after reset           the port shell in four states: rf_gain, lc_out_valid and lc_in_ready unknown
watchdog                            configuration stalled on lc_in_ready: ``BENCH FAIL: watchdog``
timestamp, LANE_GAIN, CORR_PEAK     the lane mutants of section 6.2
packets ended early                 the lane mutants of section 6.2
commit in a header                  the lane mutant 93 of section 6.3 in ``basic``:
                                    ``lane 0 early record 14350000 matches no expected
                                    packet`` and ``packet with a commit in its header has
                                    trailer c0003a40 (ABORTED 0, CRC_OK 1)``
AGE word                            a stand-in that added 30 to every AGE word:
                                    ``AGE 14353 where the bench measures 14323.2 +/- 24``
rate figure                         count readings scaled by 1 - 1/2000 (``make
                                    rate-check-perturbed``): ``FIGURE
                                    rf_cycles_per_lane_sample 8.004``
early record missing                a stand-in without lane 2's early records:
                                    ``lane 2 packet 0 arrived without its early record``
early record against full record    a stand-in whose early timestamp was one higher:
                                    ``timestamp 0000077f differs from its early record's``
early record timing                 a stand-in that sent each early record just ahead of
                                    its full record: ``presented 242056 ns after the header``
ID record behind long records       the stall started at the ID sync end, after the long
                                    records had left: ``the ID record did not wait``
ABORTED, LENGTH and deadline        commit d1fae2b in ``commit_mid_packet`` (section 6.1)
cut packet words                    an expected payload word inverted: ``payload word 48
                                    is 28bdc2fe, neither the stored d7423d01 nor 0``
rf_gain reference                   a high threshold of 120/128 (``+agc_high_ratio=120``) in
                                    ``workload``: ``rf_gain 33 at ADC sample 2049 after the
                                    family reset, where the reference expects 32``
rf_gain reference                   the top mutants of section 6.2
lane input samples                  two half-band taps of the reference changed by one
                                    (``make sample-check-perturbed``): ``lane 0 sample 4 46
                                    ... matches no candidate``
survivor probes                     the channelizer probe loading the odd sample (``make
                                    probe-check-perturbed``): ``PROBE FAIL: basic: mutant 7
                                    outputs_reached is 76881, over 0``
lane port timestamps                the copy of ``bbrx_lane`` whose ``sample_valid`` has no
                                    reset (section 3.11): ``timestamp 1359 after a release at
                                    phase 2, 1357 at phase 0``
lane port word held until taken     the copy whose record queue writes entry 0 on every push
                                    (section 3.11): ``offered word changed from 00020000 to
                                    0000054d before it moved``
gain line reset probe bound         the log of ``basic`` with the figure raised from 9 to 10:
                                    ``PROBE FAIL: basic: mutant g32 largest_index_different is
                                    10, over 9``
decode gate check                   a gate whose enable misses ``sync_found``
                                    (``make survivor-check-decode-gate-broken``): a failed
                                    output assertion in the second cycle
lane pair records                   the top copy whose lane 3 inverts its CRC zero flag
                                    (section 3.12): ``full record 0 word 229: lane 3 has
                                    c0005a40, lane 1 has 40005a40``
lane pair record count              a pairs file expecting four full records where three
                                    arrive: ``lane 0 delivered 3 full records, the case
                                    expects 4``
=================================== ==========================================================

The stand-ins were replay models of the ports, kept outside the repository.
The last one rebuilt the records of commit d1fae2b in the default format. It
sent each early record 1.5 us after its header ended on air, with the
expected header and the predicted timestamp, which it also wrote into the
full record, and it took each record whole from the design before sending
it. With it ``workload``, ``r1_3dh5``, ``edr_mix``, ``r3_levels``,
``r7_image``, ``r8_hv1``, ``reset_lc`` and ``reset_min`` passed, with every
AGE word within one cycle of the bench's measurement and every early record
1.52 us or less after its header. The other runs failed only where the
stand-in departs from the design: it never stalls the design's port, so no
packet is cut, it takes the hit of a record detected before a family reset
from the new release, and its early record in the EDR sync error part
carries the basic-rate header. The stand-in also showed that a second case
in one run saw every header of the case at once, from the last case's
scenario position, which the monitor now clears when it loads a case.

8. Not Covered
==============

* The write address of a payload buffer is inside ``dut``, so the bench does
  not assert that it never wraps. The word-by-word comparison of the
  1,023-byte packets in ``r1_3dh5`` would show an overwritten payload header.
* A packet that was waiting in a buffer at ``rst_rf_n`` is accepted when it
  arrives complete and exact, because the ports cannot tell it from a packet
  whose read had begun inside the block.
* The 36-tap channel filter was not run through the bench without the DPSK
  phase ranking of commit 64ce996 beyond ``r6_commit``, ``edr_mix`` and
  ``r1_3dh5``, and the ranking was not run at 32 taps.
* Scan shift and test mode are covered by the scan shift simulation, not by
  this bench.
* The early record's limit is checked at ``lc_out``, where another
  lane's record can stand ahead of it. Cycles in which the port carried
  other words are not charged, so a lane that holds its early record while
  the merge serves other lanes is not caught.
* An early record that a reset cuts is not expected by any rule and would
  fail on its status bits.
* The lane input samples are compared only in the sample-level bench
  (section 3.9), which plays four of the twelve runs outside the sign-off.
  The sign-off's bench sees the DC removal through ``rf_gain`` and the I/Q
  correction through the lanes' packets alone, so its mutants in the
  channelizer, DC removal and I/Q correction are counted without the
  sample-level check.
* The sample-level bench was not run on a synthesized netlist.
* The probes of section 3.10 run on the RTL outside the sign-off. They show
  where a survivor's register would differ from the RTL's, and no run plays
  the mutant itself.
* The front-end sets of ``reset_rf`` are played in noise, because at
  DC_SHIFT 0 and 2 the lanes lose enough signal to fail their packet checks.
* Four lane mutants change nothing that the ports show at the levels of the
  cases: a low bit of the discriminator's CORDIC, a bit of the lane gain's
  block sum (under one code of gain), a bit of the correlator's offset
  correction that moves no decision of these packets, and the first stage of
  a reset synchronizer, which only releases one cycle sooner.

9. Clock Gating Proofs
======================

Every module whose RTL changed between release 1.2 (commit 1a13f57) and the
clock-gated RTL of release 1.3 (commit 98f148a) is proved against its
release 1.2 RTL, unit by unit, with ``test_mode`` and ``scan_en`` held at 0.
The proofs read release 1.3's RTL, since the later changes are functional
mends that leave every gate as it was. ``make gating-equivalence`` first
requires every clock gate instance, gate enable and register header on a
gated clock in ``rtl/`` to equal release 1.3's, then runs all proofs in turn
and prints one line for each unit with its method, verdict and time. It
fails unless every unit ends as PROVED within 30 minutes, and it also fails
when the two releases differ in a module that is not on its list. The
release files are taken from the repository's history
and written into the build folder with every module name given the suffix
``_r12``, so that both versions can be read together. Where a unit gained
``test_mode``, an unused input of that name is added to the release copy.
The tool of each step is given in tools/README.rst.

9.1 Register pairing
--------------------

A value-preserving bank keeps its release 1.2 load condition inside its
gate, so each of its registers must have exactly the release's next-state
function once the gate is read as an enable. These units are synthesized,
and the netlist is proved against the release RTL with every register paired
by name and every clock gate read as the enable of its registers. A second
check proves the same netlist against the current RTL with the gates as
cells, so that synthesis cannot hide a difference. A child with its own proof
is a box in its parent and is compared at its pins, with its ``test_mode``
pin tied to 0 in the release copy. Unchanged children whose logic synthesis
trims (the half-band rails, and the lane's and the top's other blocks) are
boxes as well. Their files are identical in both versions.

The units proved in this way are listed in the following table.

====================== ======================================================== ===============================================
Unit                   Banks behind a gate                                      Boxes
====================== ======================================================== ===============================================
bbrx_nco               ring, odd_phase                                          none
bbrx_halfband          odd_line_i/q, even_line_i/q                              rails
bbrx_channelizer       even_*, pair_*, centre_line, out_gain, NCO, half-band    rails
bbrx_config_decode     front_end_shadow, shadow sets, commit_*, cfg_data        none
bbrx_access_correlator phase line and sums, decisions, snapshot, counts, peak   none
bbrx_lane_gain         product_*, out_*, hist_i, hist_q                         none
bbrx_lane_front        gain_line                                                its four units
bbrx_lane_back         none, ``test_mode`` to the demodulator only              demodulator, decoder, sample history
bbrx_lane              sample_count                                             front, back, payload, record, configuration
bbrx_top               none, ``test_mode`` to two children only                 every child
====================== ======================================================== ===============================================

Registers that reset to 1 are built from clear flops with an inverter,
because the kit has no set flop. In the configuration decode, the lane gain
and the lane front a paired register may therefore hold the complement of
its partner. A gate whose enable also takes the inverted reset is accepted
as an enable only with the check for added clock and reset pulses turned
off. This applies to the NCO, the channelizer, the correlator, the lane
front and the lane, and to every unit with two clocks. The reset in such an
enable leaves a synchronizer of the gate's own clock, so it is timed like
any other enable.

9.2 Miters
----------

The channel filter's pre-add and adder-tree stages and every stage and the
output of the CORDIC loaded in every cycle in release 1.2. They now load
only in the cycles that carry a sample, so their contents differ in idle
cycles and cannot be paired. Each of these units is proved on a miter
(``tests/gating``) that holds the release copy and the current unit under
the same inputs, which are free in every step. The reset is asserted in the
first step and free afterwards. The clock toggles in every step, and each
clock gate is the latch and AND of the kit cell's plain model. The following
are asserted:

* The ports are equal at all times, for the channel filter, the GFSK
  discriminator and the DPSK demodulator.
* The CORDIC's phase and magnitude are equal whenever ``out_valid`` is 1,
  and ``out_valid`` at all times. Its readers take the outputs only then.
* Every register that loads as in release 1.2 is equal at all times, and
  each stage is equal while its valid bit marks it.

The last group makes every stage inductive, so k-induction closes at a
depth of 4 steps (two clock cycles). At 20 steps the CORDIC did not finish
within 30 minutes. A difference that needs more than two cycles from reset
to reach an assertion therefore ends as a failed induction, which is
reported as NO ANSWER and fails. Registers without a reset that load alike
in both versions (the filter's ``out_i`` and ``out_q``, the DPSK
demodulator's ``previous_phase`` and ``difference`` registers) start from a
common power-up value.

In the channel filter the solver did not prove two copies of the products
equal from equal inputs within 10 minutes. The miter therefore cuts the
sums after the pre-add (``g_level[2].node``), after the second register
(``g_level[4].node``) and after saturation, and assumes that equal stage
contents give equal sums in both copies. That assumption is checked first,
with every one of the 6,064 bits of products, adder tree, rounding and
saturation proved equal between the two filters while the stage registers
are shared inputs. A changed rounding constant was seen to leave 27 bits
unproved.

9.3 Results
-----------

The results of one run of ``make gating-equivalence`` at three threads, at
commit d81a621, whose gate line check passed, on the RTL of release 1.3,
are listed in the following table.

======================= =========================== ======== =======
Unit                    Method                      Verdict  Time
======================= =========================== ======== =======
bbrx_nco                register pairing            PROVED   4 s
bbrx_halfband           register pairing            PROVED   4 s
bbrx_channelizer        register pairing            PROVED   38 s
bbrx_config_decode      register pairing            PROVED   32 s
bbrx_access_correlator  register pairing            PROVED   21 s
bbrx_lane_gain          register pairing            PROVED   7 s
bbrx_lane_front         register pairing            PROVED   3 s
bbrx_lane_back          register pairing            PROVED   3 s
bbrx_lane               register pairing            PROVED   3 s
bbrx_top                register pairing            PROVED   3 s
bbrx_channel_filter     miter induction, cut sums   PROVED   290 s
bbrx_cordic_12          miter induction             PROVED   63 s
bbrx_cordic_8           miter induction             PROVED   65 s
bbrx_gfsk_discriminator miter induction             PROVED   48 s
bbrx_dpsk_demod         miter induction             PROVED   78 s
======================= =========================== ======== =======

No bank rests on the bench alone. ``make gating-equivalence-broken`` applies
one wrong enable for each method to a copy of the RTL and passes only if
both proofs end in a counterexample. The half-band's odd line gated by
``even_sample`` fails the release check, and the CORDIC's input stage gated
by the first valid bit, one cycle late, fails a stage assertion within two
cycles of reset. A run of the channelizer with a 5-second limit reported
TIME-OUT and failed. The
correlator's snapshot gate enabled by ``symbol_valid`` alone was still
proved equal, because the snapshot keeps its own load condition and a gate
that opens too often changes no register.

The proofs do not cover test mode, where every gate is held open, nor
pulses on the gated clocks, which the formal model excludes by its latch
and the release check by its setting. The clock tree and the timing of the
enables are checked on the layout.

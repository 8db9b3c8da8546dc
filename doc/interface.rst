.. ==========================================================================
.. interface.rst : BBRX ports, registers and packet formats
.. ==========================================================================

==========================
BBRX Interface Description
==========================

BBRX receives Bluetooth BR/EDR packets on four lanes from one 24 MHz ADC
window and hands them to the link controller as 32-bit words. This document
gives everything that is visible at the ports: signals, timing relations,
the configuration packets and registers, the output packets, and the outcome
wherever two requests meet on one register, buffer or lane. Internal
arithmetic is described in the specification.

1. Top-Level Ports
==================

The top ``bbrx_top`` has the ports in the table below. Directions are seen
from BBRX. Every data port is registered inside the block.

============== ===== ======== ===========================================================
Port           Dir   Width    Function
============== ===== ======== ===========================================================
clk_rf         in    1        128 MHz clock from the radio synthesizer, root of the family
clk_lc         in    1        48 MHz clock of the link controller, asynchronous
scan_clk       in    1        25 MHz shift clock, used only with ``test_mode`` = 1
rst_rf_n       in    1        asynchronous reset of the clk_rf family, active low
rst_lc_n       in    1        asynchronous reset of the clk_lc logic, active low
adc_i          in    10       ADC in-phase sample, two's complement, on clk_adc
adc_q          in    10       ADC quadrature sample, two's complement, on clk_adc
adc_strobe     in    1        radio sample strobe, on clk_rf
rf_gain        out   6        radio gain word, on clk_adc
lc_in_data     in    32       configuration stream word, on clk_lc
lc_in_valid    in    1        configuration word valid
lc_in_ready    out   1        configuration word accepted when valid and ready are 1
lc_out_data    out   32       received packet stream word, on clk_lc
lc_out_valid   out   1        received packet word valid
lc_out_ready   in    1        received packet word taken when valid and ready are 1
test_mode      in    1        1 selects scan_clk and bypasses dividers and reset synchronizers
scan_en        in    1        1 shifts the scan chains
scan_in        in    10       scan chain inputs (see section 9)
scan_out       out   10       scan chain outputs
============== ===== ======== ===========================================================

1.1 ADC and strobe timing
-------------------------

The radio launches a new ADC sample on every fourth rising edge of clk_rf
and marks that edge with ``adc_strobe``, which is high for exactly the one
clk_rf cycle that follows the launching edge. BBRX divides clk_rf by four to
form clk_adc and aligns it to the strobe while ``rst_rf_n`` is asserted.
When the strobe is sampled high at clk_rf edge S, clk_adc rises at edges
S+3, S+7 and so on, which are the radio's launching edges. ADC data is
therefore captured one clk_adc period after it was launched. The divider
keeps running after reset is released and ignores the strobe until the next
reset. A reset must contain at least one strobe (section 8).

``rf_gain`` is updated on clk_adc. Each step of the code is a factor of
2^(1/4) in amplitude (1.505 dB), and a larger code means more gain. The
radio must apply a new word to the ADC samples from the eighth clk_adc edge
after the edge at which the word changed, so the sample that BBRX captures
at that eighth edge is the first one at the new gain. The lanes undo the
radio's gain relative to code 32 with this step size and this latency, and
a radio that differs in either leaves a level error or a transient in every
lane (see section 2).

1.2 Valid/ready streams
-----------------------

``lc_in`` and ``lc_out`` are valid/ready streams on clk_lc. A word moves on a
rising edge of clk_lc where valid and ready are both 1. Once valid is 1 it
stays 1, with the word unchanged, until the word moves. Ready may change at
any cycle and does not depend combinationally on valid. Both streams move at
most one word per clk_lc cycle.

2. Lane Ports
=============

The lane partition ``bbrx_lane`` has the ports below. All lane ports except
clocks and resets are registered at the port.

============== ===== ======== ===========================================================
Port           Dir   Width    Function
============== ===== ======== ===========================================================
clk_lane       in    1        64 MHz lane clock, clk_rf gated every second cycle
clk_lc         in    1        link controller clock
rst_rf_n       in    1        raw family reset, synchronized inside the lane
rst_lc_n       in    1        raw link controller reset, synchronized inside the lane
smp_i, smp_q   in    12       channelized sample, two's complement, on clk_lane
smp_valid      in    1        sample valid, high at one clk_lane edge in every four
smp_gain       in    6        ``rf_gain`` code in force for the sample, on clk_lane
cfg_valid      in    1        configuration word valid, on clk_lc
cfg_ready      out   1        configuration word accepted
cfg_addr       in    3        lane register address (section 5.1)
cfg_data       in    32       lane register value
cfg_last       in    1        last word of a committed set
pay_valid      out   1        payload stream word valid, on clk_lc
pay_ready      in    1        payload stream word taken
pay_data       out   32       payload stream word
pay_last       out   1        marks the trailer word of a packet
test_mode      in    1        as at the top
scan_en        in    1        as at the top
scan_in        in    2        chain 0 on the clk_lane tree, chain 1 on the clk_lc tree
scan_out       out   2        chain outputs
============== ===== ======== ===========================================================

``smp_gain`` is valid with ``smp_valid``. It is the ``rf_gain`` code in force
for the ADC sample at the centre of the sample's channelizer response, so a
gain step reaches the lane at the first sample whose response is centred at
or after the first ADC sample at the new gain. The lane scales each sample
by 2^((32 - smp_gain) / 4) before its history and discriminator see it, and
its gain loop and LANE_GAIN are therefore independent of ``rf_gain``.

The ``cfg`` port carries one committed set as a burst of words in address
order, the last one marked with ``cfg_last``. ``cfg_ready`` is 0 in the
clk_lc cycle after the last word has been accepted and stays 0 until the new
set is in force on clk_lane. The set is taken in force in one clk_lane cycle,
so the lane works either with the old set or with the new one. Words without
a following ``cfg_last`` are held and never take effect alone.

The ``pay`` port carries records in the format of section 5.2 (header,
timestamp, AGE, payload words, trailer), with ``pay_last`` on the trailer.
Bits 31:30 of the header word are 0 at the lane port and are replaced by the
lane number in the output merge. The AGE word at the lane port already holds
the full age as it will appear on ``lc_out`` (section 5.4).

3. Configuration Packets
========================

The link controller configures BBRX through packets on ``lc_in``. A packet
is one header word followed by COUNT data words. The header word is shown in
the following table.

======= ========= ========================================================
Bits    Field     Meaning
======= ========= ========================================================
31:28   TARGET    0 to 3: lane 0 to 3. 4: front end. Other values reserved
27:24   OP        1: WRITE. 2: COMMIT (lane targets only). Others reserved
23:16   --        reserved, write 0
15:8    ADDR      first register address written
7:0     COUNT     number of data words that follow
======= ========= ========================================================

A WRITE stores its data words into consecutive registers starting at ADDR.
Words addressed beyond a target's register map are accepted and discarded. A
COMMIT normally has COUNT = 0. Any data words that it carries are accepted
and discarded. A packet with a reserved TARGET or OP, or a COMMIT to the
front end, is accepted in full and has no effect.

3.1 Lane writes and commits
---------------------------

A WRITE to a lane lands in that lane's shadow registers. A COMMIT copies the
lane's whole shadow set into its commit register in one clk_lc cycle. From
the commit register the set is transferred two ways at once: the tuning word
and crossbar entry into the clk_rf domain, and the other registers into the
lane through its ``cfg`` port. The commit is pending until both transfers are
acknowledged. While a commit to lane k is pending, BBRX accepts the header
word of the next packet to lane k and then holds ``lc_in_ready`` at 0 until
the commit is acknowledged. Packets to other lanes and to the front end are
not held. A lane therefore works with the old set or the new one, never a
mix, and the next hop's values can follow a commit without a gap.

A commit that is taken into force in a lane while that lane is receiving a
packet ends the packet at once (section 5.5). To keep a packet whose early
record it has seen, the link controller must not commit to that lane before
the packet's full record has arrived. After either reset the full record of
an early record delivered before it arrives only as section 8 allows, so the
link controller need not wait for it. A lane that has delivered no
early record on ``lc_out`` within 2.4 us plus eight clk_lc cycles of the end
of the packet header at the ADC pins can be committed at once (BBRX Receive
Baseband Datasheet, section 4.4). The header ends at the ADC pins when the
radio launches the sample taken at the end of the header's last symbol.
Cycles in which ``lc_out`` carries or holds a record of another lane, or
``lc_out_ready`` is 0, are not counted in that time.

3.2 Front-end writes
--------------------

A WRITE to the front end lands in the front-end shadow registers, and at the
end of the packet the whole front-end group is transferred into the clk_rf
family as one set. While that transfer is pending, the header word of the
next front-end packet is accepted and ``lc_in_ready`` is then held at 0
until it completes.

4. Lane Register Map
====================

Each lane has the registers below in its shadow set. Reset values apply to
the shadow registers on ``rst_lc_n`` and to the registers in force on
``rst_rf_n``.

===== ========= ======= ========== ========================================================
Addr  Name      Bits    Reset      Function
===== ========= ======= ========== ========================================================
0     SYNC_LO   31:0    0          sync word bits 31:0. Bit 0 is the first sync bit on air
1     SYNC_HI   31:0    0          sync word bits 63:32
2     LINK      7:0     0          UAP, initial value of HEC and CRC
2     LINK      14:8    0          WHITEN_INIT, whitening register at the first header bit
2     LINK      15      0          ID_MODE: a detected access code alone is a packet
2     LINK      16      0          EDR: packet types follow the EDR ACL table
2     LINK      17      0          ENABLE: the lane searches for its access code
2     LINK      24:18   0          CORR_THRESHOLD: sync bits that must match, 0 to 64
3     TUNE      23:0    0          TUNING_WORD of NCO context k (the lane's own number)
3     TUNE      25:24   k          XBAR_ENTRY: context whose samples lane k takes
===== ========= ======= ========== ========================================================

Unused bits read as 0 and are ignored. TUNING_WORD is two's complement. The
context is mixed down by exp(-j 2 pi n TUNING_WORD / 2^24) at ADC sample n,
so a signal at offset f from the window centre comes to DC with TUNING_WORD
= round(f / 32 MHz x 2^24). The NCO phase is continuous when the word
changes. LINK and the sync word go to the lane on a COMMIT. TUNE stays at the
top. Two lanes may name the same context, and then both take its samples.
Sync words from a transmitter at the core specification's limits
(modulation index 0.28 to 0.35, carrier offset up to 75 kHz) are found with
CORR_THRESHOLD at most 54.

The whitening register is the 7-bit state s[6:0] of the polynomial
x^7 + x^4 + 1, in the form of the core specification's whitening circuit.
Each whitened bit is XORed with s[6], and the state then advances as
s <= {s[5:4], s[3] ^ s[6], s[2:0], s[6]}. WHITEN_INIT is the state for the
first header bit, normally {1, CLK[6:1]} of the master clock. It runs on
through the payload.

4.1 Front-end registers
-----------------------

The front-end group holds the registers below. Reset values apply to the
shadow on ``rst_lc_n`` and to the registers in force on ``rst_rf_n``.

===== ========= ======= ========== ========================================================
Addr  Name      Bits    Reset      Function
===== ========= ======= ========== ========================================================
0     IQ_CORR   15:0    0x4000     G, Q gain correction, two's complement Q2.14
0     IQ_CORR   31:16   0          P, I-into-Q phase correction, two's complement Q2.14
1     DC_AGC    3:0     8          DC_SHIFT, DC estimate time constant in samples, 2^n
1     DC_AGC    15:8    64         AGC_TARGET, target of mean(abs(I) + abs(Q)) / 4
1     DC_AGC    19:16   10         AGC_WINDOW, AGC measurement window, 2^n samples
1     DC_AGC    20      1          AGC_ENABLE, 0 holds rf_gain at AGC_MANUAL
1     DC_AGC    29:24   32         AGC_MANUAL, gain word used while AGC_ENABLE is 0
===== ========= ======= ========== ========================================================

The corrected sample is I' = I and Q' = (G x Q + P x I) / 2^14.
A lane tuned within 0.5 MHz of the window centre needs DC_SHIFT 15.

5. Received Packets
===================

5.1 Packet types
----------------

Each lane decodes the packet types below from its 4-bit TYPE field. The
LENGTH column is the largest number of payload bytes that BBRX stores for
the type (payload header and body, no CRC). Other types are delivered with
their header only and the UNSUPPORTED status bit.

====== ====== ============ ========= ====== ====== =====================================
EDR    TYPE   Packet       Payload   FEC    CRC    LENGTH
====== ====== ============ ========= ====== ====== =====================================
either 0      NULL         none      --     --     0
either 1      POLL         none      --     --     0
either 3      DM1          GFSK      2/3    yes    18
either 5      HV1          GFSK      1/3    no     10 (no payload header)
0      4      DH1          GFSK      --     yes    28
0      11     DH3          GFSK      --     yes    185
0      15     DH5          GFSK      --     yes    341
1      4      2-DH1        DQPSK     --     yes    56
1      8      3-DH1        8DPSK     --     yes    85
1      10     2-DH3        DQPSK     --     yes    369
1      11     3-DH3        8DPSK     --     yes    554
1      14     2-DH5        DQPSK     --     yes    681
1      15     3-DH5        8DPSK     --     yes    1023
====== ====== ============ ========= ====== ====== =====================================

Access code, header, FEC, HEC, CRC, whitening, the EDR guard and sync
sequence and the symbol mapping follow the Bluetooth Core Specification,
Volume 2, Part B, sections 6 and 7, and Part A, section 4, with the
whitening register defined in section 4. A payload LENGTH field above the
type's limit stops storage at the limit and sets LENGTH_ERROR, so the
buffer address never wraps.

5.2 Output records
------------------

Every packet is delivered on ``lc_out`` as a record of 32-bit words, in the
order below. ``lc_out_valid`` rises with the header word.

===== ============================ ==========================================
Word  Content                      Present in
===== ============================ ==========================================
0     header                       every record
1     timestamp                    every record
2     AGE                          every record
3 on  ceil(LENGTH / 4) payload     full records with LENGTH above 0
last  trailer                      every record
===== ============================ ==========================================

A lane delivers three kinds of record, told apart by the header word:

- A full record is delivered once a packet and its status are complete.
  EARLY and ID are 0.
- An early record is delivered as soon as a header that announces a payload
  has passed its HEC (section 5.3). EARLY is 1 and LENGTH is 0.
- An ID record is delivered at the correlator hit on a lane with ID_MODE set.
  ID is 1 and every other header field is 0.

The header word is shown in the following table.

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
31:30   LANE       lane that received the packet
29      EDR        1 when the lane's EDR bit was set
28      HEC_OK     header error check passed
27:24   TYPE       packet type
23:21   LT_ADDR    logical transport address
20      FLOW       header FLOW bit
19      ARQN       header ARQN bit
18      SEQN       header SEQN bit
17      ID         1 for an access code alone (ID_MODE), all other fields 0
16      EARLY      1 for an early record
15:11   --         0
10:0    LENGTH     payload bytes that follow in the payload words
======= ========== ===========================================================

Payload byte j is in bits 8(j mod 4)+7 to 8(j mod 4) of payload word
floor(j / 4). Bytes are in the order received, with bit 0 of each byte
received first. Unused bytes of the last word are 0. A packet whose HEC
fails has LENGTH 0.

The timestamp word is the number of samples that the lane has taken on
``smp_*`` since ``rst_rf_n`` was last released, counted modulo 2^32, at the
sample that completed the detection of the sync word. The link controller
uses it to track the timing of the remote device. The testbench uses the
difference between two timestamps of one lane, against the air-time
difference of the two packets, to measure the lane's sample rate. The early
record and the full record of one packet carry the same timestamp.

The trailer word is shown in the following table.

======= ============== =======================================================
Bits    Field          Meaning
======= ============== =======================================================
31      CRC_OK         CRC present and correct
30      CRC_PRESENT    the type carries a CRC and it was checked
29      OVERRUN        a packet on this lane was dropped since the last one
28      LENGTH_ERROR   the payload length field exceeded the type's limit
27      CUT            the write side was reset while the packet was read
26      EDR_SYNC_ERR   the EDR sync sequence failed, payload not decoded
25      UNSUPPORTED    type not decoded, header only
24      ABORTED        a commit ended the packet (section 5.5)
23:16   FEC_FIXED      FEC 1/3 triplets and FEC 2/3 code words corrected, saturating
15:8    LANE_GAIN      lane gain code held during the packet
7       --             0
6:0     CORR_PEAK      sync bits matched at detection
======= ============== =======================================================

A verifying testbench compares LANE_GAIN and CORR_PEAK against ranges only,
and FEC_FIXED exactly only for a stimulus without noise. The trailer of an
early record and of an ID record carries LANE_GAIN and CORR_PEAK as at
detection, and bits 31:16 are 0.

5.3 Early records
-----------------

An early record is delivered for every packet whose HEC passes, whose type
carries a payload and that finds a payload buffer (section 7). The types
with a payload are DM1, HV1, DH1, DH3, DH5, 2-DH1, 2-DH3, 2-DH5, 3-DH1,
3-DH3 and 3-DH5. NULL, POLL, ID packets, unsupported types and
headers that fail the HEC give none. The early record has EARLY = 1,
LENGTH = 0, HEC_OK = 1, and EDR, TYPE, LT_ADDR, FLOW, ARQN and SEQN as
decoded. It tells the link controller that a payload follows, so that an
occupied slot is not taken for an empty one.

With clk_lc running and ``pay_ready`` at 1, the header word of an early
record is offered at the lane's ``pay`` port within 2.4 us plus four clk_lc
cycles of the end of the packet header at the ADC pins (section 3.1). It
goes ahead of every buffered record that has not started. A record whose
header word has already been offered at the port is finished first, and
that time then counts from the cycle after its trailer is taken.

A lane holds one early record that has not started. A header that passes
while one is held gives no early record of its own. Its full record follows
as usual, and nothing else changes. The packet's full record follows later
with EARLY = 0 and the same timestamp.

5.4 AGE
-------

AGE is the time from the hit to the clk_lc edge at which ``lc_out_valid``
rises with the record's header word. The hit of a timestamp n is the time
at which a count of lane sample periods (62.5 ns) from the release of
``rst_rf_n`` would take the value n. The lane's sample count starts only
with the first sample, 58 to 65 clk_rf cycles after the release, so the hit
lies 22 units (458 ns, within 1.3 units for every crossbar context) before
the clk_lane edge at which the count takes the timestamp's value, and that
edge is within one lane sample of the sample that completed the detection.
The unit
is 1/48 MHz (20.833 ns), and the count saturates at 2^32 - 1. AGE is
measured against the clk_rf family, so it does not follow the frequency error
of clk_lc. For ages up to 10 ms and clk_lc within 100 ppm of 48 MHz, AGE is
within 24 units of the true age. A link controller that times a response to
an ID packet 625 us after its arrival therefore needs no knowledge of how
long the record waited in BBRX, whether behind records of other lanes or
behind ``lc_out_ready`` at 0.

Ages above 2^32 lane samples (268 s) wrap before they reach the saturation
value and are not valid. The lane's sample count restarts at a family reset.
AGE is 2^32 - 1 for a record whose header word is taken at the ``pay`` port
after the family reset is seen on clk_lc and whose hit came before the
release. A record whose header word was taken earlier keeps its measured
AGE.

5.5 Commit during a packet
--------------------------

A commit that is taken into force in a lane between the cycle that detects
a packet's sync word and the end of that packet ends the packet in that
cycle. The new set is in force from the same cycle, and the tuning word at
the top changes with the same commit. The packet's full record is delivered
with the payload bytes received so far (LENGTH counts them), CRC_OK = 0 and
ABORTED = 1. A commit that ends the header leaves HEC_OK at 0 and LENGTH at
0. An ID packet is complete at its hit and is never aborted.

6. Order and Conflicts
======================

The table below gives the outcome wherever two requests meet on one
register, buffer or lane.

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
Two lanes take one context                       Both receive every sample of that context
Packet to lane k while its commit is pending     Header accepted, then lc_in_ready held at 0 until acknowledged
Second COMMIT to lane k before the first ends    Held as above, then commits the shadow set as it stands
Commit taken into force during a packet          The packet ends with ABORTED (section 5.5)
Front-end packet while a front-end set is moving Header accepted, then held until the set is in force
Packet on lc_in while either reset is asserted   lc_in_ready is 0 while either reset is seen in clk_lc
Both payload buffers of a lane hold packets      The next packet is dropped with no early record, OVERRUN is set
Second early record while one is held            The newer early record is dropped, its full record follows
Records of several lanes complete together       Round robin between whole records, order across lanes free
Full records of one lane                         Delivered in the order received
Early records of one lane                        Delivered in the order received
Early record and full record of one packet       The early record comes first
Early record and an earlier full record          The early record may overtake it
================================================ ==============================================================

7. Lane Payload Buffers
=======================

Each lane has two payload buffers. One is written while the other is read.
A buffer passes to the read side when its packet and status are complete,
and back to the write side when it has been read out. A packet that starts
while neither buffer is free is dropped, and a sticky OVERRUN flag is set.
The flag goes out in the trailer of the next packet delivered by that lane
and is then cleared. Header fields and the trailer status of each buffer are
held in registers beside it.

8. Resets
=========

Both resets are asynchronous and active low. Each one is released through a
synchronizer in every domain that it clears. The minimum length of each
reset is 250 ns. That covers one radio strobe, the synchronizers of both
domains and the longest handshake that a reset clears, the payload buffers'
ownership exchange (BBRX Receive Baseband Datasheet, section 3.1).

8.1 rst_rf_n alone
------------------

The clk_rf family returns to its reset state: ADC front end, AGC (rf_gain
returns to its reset value), channelizer, crossbar, every lane's receive
pipeline and the registers in force (every lane disabled, tuning words 0,
crossbar entries k). The clock divider keeps running and is realigned to
the strobe. On the clk_lc side the reset is seen through a synchronizer.
Pending commits and front-end transfers are cancelled, and ``lc_in_ready``
is 0 until the reset has been released in clk_lc. The shadow registers keep
their values, so a COMMIT restores a lane. In each lane, a packet that is
being read out on ``pay`` keeps its buffer and is completed from it to its
stated length, with its stored words and status and CUT set. A packet with
fewer than 12 words still to come on ``lc_out`` at the assertion of
``rst_rf_n`` may arrive whole without CUT. Packets waiting in a buffer are
discarded, except one that the read side takes while the reset crosses into
clk_lc, which arrives whole with CUT set. An early record that is held and
has not started is discarded, and one that has started is completed. AGE is
2^32 - 1 for a record whose header word is taken at the ``pay`` port after
the reset is seen on clk_lc and whose hit came before the release. A record
whose header word was taken earlier keeps its measured AGE (section 5.4).

8.2 rst_lc_n alone
------------------

The clk_lc logic returns to its reset state: configuration decode, shadow
registers, output merge, and the read side of every payload buffer.
``lc_out_valid`` is 0 and ``lc_in_ready`` is 0 until the reset has been
released. The lanes keep receiving with the set in force. A packet waiting
in a buffer or being written is discarded, and so is a held early record.
Packets that start after the reset has been released are delivered.

9. Test Mode
============

With ``test_mode`` = 1 both clock inputs are replaced by ``scan_clk``, both
dividers are transparent and every reset synchronizer passes its raw port.
With ``scan_en`` = 1 as well, every chain shifts one bit per scan_clk cycle
from ``scan_in`` to ``scan_out``. Chains 1:0 are the top's own (0 on the
clk_rf tree, 1 on the clk_lc tree). Chains 2k+3:2k+2 are lane k's, in the
lane's order.

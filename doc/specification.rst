.. ==========================================================================
.. specification.rst : BBRX receive baseband specification
.. ==========================================================================

===============================
BBRX Receive Baseband Datasheet
===============================

1. Design
=========

BBRX is the receive baseband of a true-wireless earbud for Bluetooth BR/EDR.
It takes 10-bit I/Q samples at 32 MS/s from the radio's ADC, covering a
24 MHz window that holds the AFH maps of both piconets, and delivers decoded
packets to the link controller over a 32-bit valid/ready stream. Four
identical receive lanes work at once. Lanes 0 and 1 follow the two links,
lane 2 follows the sibling relay and lane 3 runs page scan. The roles are
configuration only.

The block is built on IHP SG13G2 in two levels. The lane partition
``bbrx_lane`` is hardened once and placed four times, as ``u_lane0`` to
``u_lane3`` from west to east, under the top ``bbrx_top``. The top holds the
shared front end, the channelizer, the lane crossbar, clock and reset
generation, configuration decode and the output merge. Ports, registers and
packet formats are given in the BBRX Interface Description. This document
gives the structure, clocking, timing budgets, floorplan and sizes, and each
unit's function with its widths and rounding.

The main figures are listed in the following table.

=============================== ======================== =====================================
Figure                          Value                    Note
=============================== ======================== =====================================
ADC input                       10-bit I/Q, 32 MS/s      24 MHz window
Lanes                           4                        one hardened partition, placed 4 times
Lane input rate                 16 MS/s                  one sample per 8 clk_rf cycles
Lane processing rate            8 MS/s                   8 samples per symbol
Channelizer to lane latency     3 clk_rf cycles          every lane, every crossbar setting
Packet types                    BR and EDR ACL, DM1, HV1 see the Interface Description, 5.1
Largest stored payload          1,023 bytes (3-DH5)      256 words of 32 bits
SRAM macros                     12                       3 per lane
Cells, estimate                 24,000 top, 25,000 lane  about 124,000 in all
=============================== ======================== =====================================

2. Clocks and Modes
===================

2.1 Clocks
----------

The clocks are listed below. Their SDC names are the names in the first
column.

========== ====================================== ============ ==================================================
Clock      Source                                 Period       Logic
========== ====================================== ============ ==================================================
clk_rf     port, northeast corner                 7.8125 ns    channelizer, crossbar, clock and reset generation
clk_lane   clk_rf gated every second cycle        15.625 ns    every lane's receive pipeline, payload SRAM writes
clk_adc    clk_rf gated every fourth cycle        31.25 ns     ADC capture, DC and I/Q correction, AGC
clk_lc     port, west edge, asynchronous          20.833 ns    configuration decode, output merge, SRAM reads
scan_clk   port, middle of the north edge         40 ns        every register, shift mode only
========== ====================================== ============ ==================================================

Both dividers are integrated clock gates (``sg13g2_slgcp_1`` behind the
clock-gate wrapper). clk_lane is high for half a clk_rf period once in every
two periods (SDC ``-edges {1 2 5}``) and clk_adc once in every four
(``-edges {1 2 9}``). A gate adds no clock-to-output delay of a divider flop,
so clk_rf, clk_lane and clk_adc are balanced as one tree and timed against
each other through generated clocks with no exception. There is one clk_adc
gate at the root and one clk_lane gate for each lane, placed by the top at
the lane's clock entry. The four clk_lane gates share one enable, and the
generated clock clk_lane is defined once on their four outputs.

2.2 Phase counter
-----------------

A 3-bit counter ``frame_cycle`` on clk_rf gives the position in the
channelizer's eight-cycle frame. Its two low bits enable the gates. The
clk_adc gate is enabled in the cycle in which frame_cycle[1:0] is 3, and the
clk_lane gates in the cycles in which frame_cycle[0] is 1. clk_adc therefore
rises at the edges after which frame_cycle is 0 or 4, and clk_lane at the
edges after which it is 0, 2, 4 or 6.

The counter has no reset and keeps counting through a reset, so the dividers
keep running. While the family reset is asserted, a registered ``adc_strobe``
loads the counter with 2. The radio launches a sample and its strobe at clk_rf
edge L, the strobe register is 1 after edge L+1, the load at edge L+2 gives
frame_cycle 2, and clk_adc rises at L+4, the radio's next launching edge.
ADC data is then captured one clk_adc period after launch, against the
specification's 11.0 ns input delay.

2.3 Modes
---------

The two modes are ``func`` and ``shift``. In shift, ``test_mode`` and
``scan_en`` are 1. Two clock multiplexers select scan_clk in place of
clk_rf and clk_lc, and the gates' test enable makes both dividers
transparent, so every register is clocked by scan_clk through its
functional tree. The multiplexers stand side by side under the scan_clk
pin, midway along the north edge, and one buffer at that pin drives both,
so that scan_clk reaches them with equal delay. The clk_lc tree is
built to the insertion delay of the synchronous family, so scan_clk's spread
over both trees stays within the skew limit. The two chains of each level
hold equal numbers of flops (within 10%). Each chain starts and ends on the
tree that its scan ports are timed against, and a chain that borrows flops
of the other tree to reach its length passes a lockup latch
(``sg13g2_dllrq_1``) wherever it changes tree or gated branch (BBRX Scan
Chains). The shift SDC defines only scan_clk. At the lane level scan_clk
is created on both clock ports, with each port's arrival at the top given as
its latency.

3. Resets
=========

There are two resets, ``rst_rf_n`` for the synchronous family and
``rst_lc_n`` for the clk_lc logic, at both levels. In its own domain each
reset is asserted asynchronously and released through a two-stage
synchronizer (``bbrx_reset_sync``). Each lane receives both raw resets and
synchronizes them itself.

Every crossing between clk_lc and the family is a handshake or an ownership
exchange whose two halves must restart together. These are the
configuration commit at the top and in each lane, each lane's payload
buffers, and the early record handshake of each lane's record output. A reset also clears the state of the other domain's half, but never
through an asynchronous reset pin. It is passed through a two-stage
synchronizer (``bbrx_reset_clear``) on the free-running clock of that domain
(clk_lc, clk_rf, or clk_lane in a lane), for assertion and release alike,
and the result is used as a synchronous clear. A clear therefore never
lands inside a setup window of logic that keeps running. The synchronizers
are listed in the following table.

================================ ===== ======== ============ ===============================================
Instance                         Level Clock    Input        Use
================================ ===== ======== ============ ===============================================
``u_clock_reset.u_rf_reset``     top   clk_rf   ``rst_rf_n`` asynchronous reset of the family
``u_clock_reset.u_lc_reset``     top   clk_lc   ``rst_lc_n`` asynchronous reset of the clk_lc logic
``u_clock_reset.u_link_clear``   top   clk_rf   ``rst_lc_n`` clear of the clk_rf handshake halves
``u_clock_reset.u_family_clear`` top   clk_lc   ``rst_rf_n`` clear of the clk_lc handshake halves
``u_lane_reset``                 lane  clk_lane ``rst_rf_n`` asynchronous reset of the lane
``u_lc_reset``                   lane  clk_lc   ``rst_lc_n`` asynchronous reset of the lane's clk_lc logic
``u_link_clear``                 lane  clk_lane ``rst_lc_n`` clear of the buffer write side, set transfer and
                                                             early record request
``u_family_clear``               lane  clk_lc   ``rst_rf_n`` clear of the ``cfg`` port and early record
                                                             acknowledge, CUT mark, AGE of all ones
================================ ===== ======== ============ ===============================================

Data registers held across a crossing have no reset. The read side's
ownership of a payload buffer is cleared by ``rst_lc_n`` alone, so a packet
being read when ``rst_rf_n`` arrives is completed from its own buffer.

With ``test_mode`` at 1 every reset synchronizer passes its raw input, and
both of its flops stay off the scan chains. A clear synchronizer has no
bypass, because its output reaches only data inputs, which ``scan_en``
overrides in shift. Only its first stage stays off the chains, as in every
data synchronizer. The shift SDC holds both reset ports inactive by case
analysis.

Every asynchronous reset pin of a synthesized level must trace back, through
combinational cells only, to its own domain's reset port or to a
synchronizer clocked in its own domain. ``scripts/check_reset_domains.py``
checks this on both netlists (``make check-reset-domains``). A register's
domain is found by tracing its clock pin back through buffers, the test
clock multiplexers and clock gates to clk_rf, clk_lane or clk_lc.

3.1 Minimum reset length
------------------------

Each reset must be asserted for at least 250 ns. The longest chain that a
reset must complete while it is asserted is the payload buffer ownership
after ``rst_rf_n``. The buffer's write side drops its ``full`` flags at the
assertion, the read side can still take a buffer until the fall has passed
its synchronizer, and the write side must see that read ownership before it
leaves reset. The chains are derived in the following table, counting three
edges for each two-stage synchronizer because its input is asynchronous.

======================================================= ==========
Item                                                    Time
======================================================= ==========
One radio strobe seen while the family is in reset      31.3 ns
Family clear in clk_lc, three clk_lc edges, then one    83.3 ns
edge to act
Link controller clear in clk_lane, three edges, then    62.5 ns
one edge to act (clk_rf at the top, 31.3 ns)
``full`` fall into clk_lc, three clk_lc edges           62.5 ns
Read ownership into clk_lane, three clk_lane edges      46.9 ns
Ownership chain, the sum of the two rows above          109.4 ns
Margin for the asynchronous clk_lc phase, one period    20.8 ns
Longest chain with margin                               130.2 ns
Specified minimum                                       250 ns
======================================================= ==========

The release takes two more clock edges in each domain. A synchronous clear
is released up to three edges of its clock after the port, so the other
domain's half of a handshake may restart up to 62.5 ns after the own half.
Neither half starts a transfer in that time, because the clk_lc side waits
for its own ``cfg_ready`` or ``busy`` and the family side waits for a
request.

What a reset of each domain alone does is given in the Interface
Description, section 8.

4. Timing Budgets
=================

Every budget holds at the slow corner (1.08 V, 125 C) with 5% OCV derates on
cells and nets, and hold also at the fast corner. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps. Every port is driven by an
``sg13g2_buf_4`` and loaded with 10 fF. Port budgets count from the mean
clock arrival at the port registers.

4.1 Top ports
-------------

The port budgets of the top are given in the following table. The first
three rows are the specification's limits. The strobe and scan budgets are
set here.

================================ ========== ============= ============= ===========================================
Ports                            Clock      Input max/min Output max    Reason
================================ ========== ============= ============= ===========================================
adc_i, adc_q                     clk_adc    11.0 / 1.0    --            the specification's limit
rf_gain                          clk_adc    --            11.0          the specification's limit
lc_in_*, lc_out_*                clk_lc     10.4 / 0      10.4          the specification's limit
adc_strobe                       clk_rf     2.7 / 1.0     --            the radio's strobe flop sits by the ADC
                                                                        pins on the same synthesizer clock
scan_in                          scan_clk   16.0 / 1.0    --            tester strobes at 40% of the shift period
scan_out                         scan_clk   --            16.0          tester strobes at 40% of the shift period
================================ ========== ============= ============= ===========================================

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no
budget applies to them. In the functional mode ``scan_in`` is still timed, at
40% of the period of its own chain's clock, so that no path is left free.

4.2 Lane boundary
-----------------

The lane is timed alone with the budgets below, derived from the top's
share of each path. The crossbar's last stage launches on clk_rf and the
lane captures on the next clk_lane edge, one clk_rf period later, so the
input delay on ``smp_*`` is that period plus 2.0 ns for the stage's
clock-to-output and the wire to the lane pin. The clk_lc ports are
registered on both sides and share the 20.833 ns period, with 11.6 ns given
to the outside.

================================= ============== ============== ===============
Ports                             Input max/min  Output max/min Clock
================================= ============== ============== ===============
smp_i, smp_q, smp_gain, smp_valid 9.8125 / 7.4   --             clk_lane
cfg_*, pay_ready                  11.6 / 0.3     --             clk_lc
cfg_ready, pay_*                  --             11.6 / 0       clk_lc
scan ports (shift)                16.0 / 1.0     16.0 / 0       scan_clk
rst_rf_n, rst_lc_n                max delay 5.0  --             asynchronous
================================= ============== ============== ===============

4.3 Crossings
-------------

Paths among clk_rf, clk_lane and clk_adc are timed through the generated
clocks with no exception. The crossbar's last stage launches on clk_rf one
clk_rf period before the lane captures on clk_lane, and the corrected ADC
sample is launched on clk_adc and captured on clk_rf at the next clk_rf
edge. Crossings to and from clk_lc are four-phase handshakes with held data,
apart from the lane's sample count, which crosses to the record output in
Gray code with one synchronizer per bit. Each crossing carries a
set_max_delay of one clk_rf period (7.8125 ns) at the top and one clk_lane
period (15.625 ns) in the lane, with set_false_path -hold, because the held
data is stable for at least two synchronizer periods before the request is
seen, and a Gray code changes one bit at a time.

4.4 Early record latency
------------------------

The Interface Description, section 3.1, bounds the time from the end of a
packet header at the ADC pins to the rise of ``lc_out_valid`` with the
header word of its early record. The bound is the sum of the worst case of
each part of the path, given in the following table for the lane's 36 taps,
with ``lc_out_ready`` at 1 and no record of another lane on ``lc_out``.

================================================================ ================== ===========
Part                                                             Worst case         Time
================================================================ ================== ===========
Last header bit decided past the end of its symbol               4 lane samples     500 ns
Channel filter, newest input past the centre of its response     17.5 input samples 1,093.75 ns
Half-band decimator, newest ADC sample past its centre tap       5 ADC samples      156.25 ns
ADC pins to the lane input register: capture, DC removal, I/Q    34 clk_rf          265.625 ns
correction, channelizer at context 3, crossbar
Lane input register to the early record request: filter 6, lane  23 clk_lane        359.375 ns
gain 2, CORDIC 8, discriminator 1, correlator 2, decoder 3,
record output 1
Sum of the rows above                                                               2,375 ns
Request into clk_lc through a two-stage synchronizer             3 clk_lc
Header word pushed into the ``pay`` port queue                   1 clk_lc
Output merge: grant, ``pay_ready``, take, ``lc_out`` register    4 clk_lc
Bound, with the sum rounded up                                   2.4 us + 8 clk_lc  2.567 us
================================================================ ================== ===========

The first three rows find the last ADC sample that the decision needs. The
last header bit is decided from a filtered sample whose response is centred
at most 500 ns after the end of the header, and that sample takes in ADC
samples up to 1,250 ns past its centre. The next two rows carry that ADC
sample from the pins to the early record request. The rows rest on the clock
periods of section 2.1 (7.8125 ns, 15.625 ns and 20.833 ns), on three clk_lc
edges for the request synchronizer because its input is asynchronous, on the
early record's header being the first word that the record output pushes, so
that no word stands ahead of it in the lane's two-slot queue, and on the
four cycles in which the merge grants the lane and takes the header (Clock
and Reset Generation, Configuration and Output Merge, section 6). The sum is
rounded up to 2.4 us to cover the clock insertion delays and the port
delays, which the cycle counts leave out. A lane's own earlier record has
left ``lc_out`` long before, because the next header of a lane ends at least
126 us after its last packet (access code and header), and the longest
record takes about 11 us at the merge's rate of one word in two clk_lc
cycles.

The last header bit is the 58th bit after the sync word. It is decided at
the sample whose eight-sample phase advance ends at the correlator's chosen
timing phase, one symbol after the bit before it (Lane Receive Front,
section 6). The chosen sample is the one after the middle of the run of
phases at the top count, and that run lies within the first eight counts of
the detection window. The window therefore lets the chosen sample fall as
late as the sample of the ninth count, eight samples after the count that
opened the window, wherever that count falls against the symbol, and it
gives no bound of its own. The bound comes from the symbol instead. A phase whose window lies
more than half a symbol from the symbol that it should decide takes most
of its phase advance from the neighbouring symbol and decides that
symbol's bits, so the header would be read one bit out of place. The table
assumes that the chosen sample ends its window at most half a symbol (four
lane samples) after the end of the last sync symbol, so that every header
is decided from its own symbols.

5. Floorplan
============

The die is 1.6:1 with its long side east-west and under 7 mm2. Utilization
is standard-cell area on the routed database (scan flops, clock tree and
repair buffers included, fill and decap excluded) over the core area less the
macros and lanes with their halos. The target is 62% in the lane and 64% at
the top.

The four lanes stand in a row along the south edge with channels under 30 um
between them. The top's logic fills a strip along the north edge. From west
to east the strip holds the link controller interface, configuration decode
and output merge (at the ``lc_*`` pins), the crossbar stages above each lane,
and the channelizer, clock and reset generation and ADC front end at the
northeast corner by ``clk_rf``, ``adc_*`` and ``rf_gain``.

Every lane pin is on the lane's north edge. The SRAMs' pins all lie on their
bottom edge and their obstructions cover Metal1 to Metal4. Each 256x32
two-port SRAM is 702.83 x 136.97 um and must keep its R0 or MX orientation,
because its supply pins run north-south on Metal4. In each lane the two
payload SRAMs are stacked at the south with their pin edges facing across one
routing channel that holds the buffer logic, the lower one mirrored. The
512x16 sample history SRAM (236.8 x 191.34 um) sits mid-lane with its pins
towards the demodulator.

The outline is derived by the floorplan script from the synthesized cell
area. The lane's cell area after scan insertion, plus 6.1% for the tree,
repair, hold and antenna cells, at 62% of the free area sets the lane's
area. The routed lane grows by about 7.0%, but at that figure the outline
would exceed the lane's area goal of 1.37 mm2, and 6.1% still puts the
routed utilization inside its band. The free area is the core less the SRAMs
and their 10 um halos. The channel between the payload SRAMs counts as free,
because its buffers are placed there. The lane's width is then chosen so
that the die comes to 1.6:1. It may not fall below the payload SRAMs' width
plus a 10 um halo and 16 um of routing room at each side, because every net
of the payload channel must pass the SRAMs' sides on Metal2 or Metal4. The
top's strip is sized at 64% from its own cell area plus 7.1% growth, as
measured on the routed top. The strip's height comes in whole rows, each
almost 2% of its area, so the channels between lanes are trimmed in steps of
one site until the strip's area matches, with the die kept within 1% of
1.6:1. The floorplan check requires the routed utilization to lie within
half a point of each target. The sizes of the current layout (run 71) are
listed in the following table. The top's routed utilization was read in the
CI of the same layouts.

======================== ====================== ===========================================
Item                     Size                   Note
======================== ====================== ===========================================
Lane outline             780.0 x 1,753.9 um     1.368 mm2, routed utilization 62.1%
Top outline              3,199.2 x 2,014.7 um   6.45 mm2, 1.588:1, routed utilization 63.9%
Channels between lanes   12.96 um               limit 30 um
Payload channel          52.92 um               between the payload SRAMs, 14 rows
======================== ====================== ===========================================

Lane routing uses Metal1 to Metal5, and the lane's grid uses TopMetal1 with
Metal5 straps across the SRAMs' Metal4 supply pins. The top routes signals on
Metal1 to Metal5 and adds TopMetal2 straps over the lanes' TopMetal1 supply
pins. Static IR drop is shared as 1.5% per rail (18 mV at 1.2 V) in the lane
and 1.5% at the top, since the drops of the two levels add.

6. Clock Tree
=============

Every register of the synchronous family, in the top and in the lanes, is
balanced to one insertion delay from the clk_rf pin. A lane's clk_lane pin is
an early sink, ahead by the lane's own insertion delay from its timing view.
A trunk runs from the clk_rf pin to the root multiplexer at the centre of
the strip. The plan has one tap per lane. The tree builder made two: in the
released layout (run 36) a west branch feeds the gates of lanes 0 and 1
from one tap and also carries the clk_adc gate and 1,164 of the top's
clk_rf leaves, and an east branch feeds the gates of lanes 2 and 3 and 928
leaves from the other. clk_lc reaches the four lanes from three taps. Lane
0, the farthest from the root, meets the crossing alignment at its input
registers, where the clk_rf to clk_lane pairs read 0.159 ns at the slow
corner and 0.048 ns at the fast corner against 0.5 ns, and its registers
arrive by 2.961 ns, within 0.04 ns of the other lanes (BBRX Clock Tree
Figures, sections 3.1 and 4). The
slow-corner budget is given in the following table. The measured figures are given in BBRX Clock Tree
Figures.

============================== ==========
Segment                        Delay
============================== ==========
Trunk and root multiplexer     0.3 ns
Branch to a tap                1.5 ns
clk_lane gate                  0.3 ns
Tree inside the lane           1.4 ns
Bank gate and its branch       0.3 ns
Sum                            3.8 ns
The specification's limit      5.1 ns
============================== ==========

The same balance gives the 0.8 ns skew per clock and the 0.5 ns alignment of
related clocks at the clk_adc to clk_rf crossing (northeast) and at the
clk_rf to clk_lane crossing (each lane's north edge). clk_lc has its own tree
from the west edge to the top's clk_lc registers and each lane's clk_lc pin,
built to the family's insertion delay, which keeps scan_clk's spread within
0.8 ns in shift.

7. Sizes
========

The estimates are 25,000 cells per lane and 24,000 at the top, about 124,000
in all, and the locked limits give each level twice its estimate. The
channel filter's tap count ``CHANNEL_TAPS`` moves the lane's size most. It
was planned at 32, nearest the estimate, but at 32 taps the lane misses the
adjacent-channel test at +1 MHz and 0 dB C/I (4 errors in 1,004 bits), and 8
taps misses all six interference cases. 34 taps misses the detection time
with the interferer at +1 MHz and at -3 MHz, and 36 is the smallest count
that passes all six (Lane Receive Front, section 7). Every two taps more
delay the early record by one lane input sample (62.5 ns), past the bound of
the Interface Description, section 3.1, which is derived for 36 taps
(section 4.4). The lane is therefore accepted at 36 taps only, and its RTL
stops elaboration at any other count. The channel filter and the lane front
still build at 8 to 40 taps for their unit benches. The measured sizes are
listed in the following table, in standard cells without fill, decap and
antenna diodes.

================================== ========== ========= ====================
Build                              Lane       Top       Source
================================== ========== ========= ====================
Estimate                           25,000     24,000
First synthesis, 32 taps           27,594     19,963    run 1
Frozen RTL, 32 taps                30,137     20,250    run 13
36 taps                            30,975     20,250    run 23
36 taps, DPSK phase ranking        31,019     20,250    run 25
Routed, after the ECO              35,427     22,781    run 33
================================== ========== ========= ====================

The whole block comes to 144,000 cells synthesized and 164,000 routed. The
corrected planned size is therefore 31,000 cells per lane and 20,300 at the
top as synthesized, and 35,500 and 22,800 as routed. The lane estimate left
out the buffers that synthesis adds (1,478 at the first synthesis), the
registers kept for the sign-off's RTL comparison, the second review's
additions (early records, AGE, the record output, the reset clears and the
gain code carried with each sample), 838 cells for 36 taps against 32, and
the clock tree, hold and repair buffers of the layout (14% of the cells,
5.9% of the area, the hold cells of the ECO's shift pass included). The top's estimate was high by a sixth, and its layout
adds 12% of the cells, with 372 antenna diodes beside. The planned SRAM
area is 0.84 mm2. The kit's macros are 0.045 mm2 (512x16) and 0.096 mm2
(256x32), so the real SRAM area is 0.95 mm2.

8. Unit Sections
================

The function, widths, rounding and timing of each unit are given in the
companion sections listed below, each a document of its own.

=========================================================== =====================================
Section                                                     Units
=========================================================== =====================================
Front End, Channelizer and Crossbar                         ADC capture, DC and I/Q correction,
                                                            AGC, NCO, mixer, half-band, crossbar
Clock and Reset Generation, Configuration and Output Merge  clock multiplexers, phase counter,
                                                            resets, handshakes, decode, merge
Lane Receive Front                                          channel filter, lane gain, CORDIC,
                                                            discriminator, correlator
Lane Back End and Decoder                                   sample history, DPSK demodulator,
                                                            packet decoder, record output
Lane Integration, Configuration and Payload Buffers         lane ports, configuration transfer,
                                                            payload buffers
Reference Model and Cases                                   the Python model and the test cases
=========================================================== =====================================

9. RTL Freeze
=============

The RTL is frozen at commit 9ccf547, which holds the fixes of the plan's
second review and is the RTL of the signed-off layouts. A later change to a
file under rtl/ needs a reason from a sign-off report, a review finding or a
failing test, and its commit message names that reason.

10. Power
=========

The power goals are 14.6 mW for the lane and 85.0 mW for the top, the four
lanes included, on the bench's workload run at the typical corner. Without
gates most of the power is clock. A lane register that is clocked in every
clk_lane cycle takes about 2.3 uW whatever its data do, while the lane takes
one sample in four clk_lane cycles. Both goals are therefore met by clock
gates on the register banks that load in few cycles.

10.1 Gated banks
----------------

Every gate is a ``bbrx_clock_gate`` (``sg13g2_slgcp_1``) placed in the RTL
beside its bank, with ``test_mode`` as its test enable. Its enable is the OR
of the load conditions of every register behind it, formed from registers
of the same clock through a small decode (at most a compare of frame_cycle
or a few gates). The enable must reach the gate's latch before the gate's
own clock rises, and that clock leads the bank by the gate and the subtree
behind it, so the budget is the period less that lead, its OCV, the
uncertainty and the gate's setup time. At the top's 7.8125 ns with a lead
of up to 0.8 ns this leaves about 5 ns for the decode. A bank that has an
asynchronous reset also has the inverted synchronized reset in its enable.
The gate is then open during reset, which clears the bank in a simulation
that starts from random values and sees no reset edge. In silicon the reset
clears the bank whether the gate is open or not.

Each register behind a gate keeps its own load condition as a multiplexer.
A gate that opens in a cycle in which the bank should hold therefore changes
no register, and the gates add no cells beyond themselves. Only a gate that
stays shut when its bank should load can change the function. The
exceptions are the channel filter's pre-add and adder-tree stages and the
CORDIC stages, which have no load condition of their own. Their gates open
only in the cycles that carry a sample into the stage: the CORDIC's first
stage on its input valid and stage k on ``valid_pipe[k]``, the valid of the
sample that stage k holds, so a sample still moves one stage per clk_lane
cycle. Between samples these stages hold the last sample, and no reader
takes a stage outside its valid cycles.

The correlator's banks also sit behind the correlator gate, which the
workload keeps open in 99.98% of clk_lane cycles, and the demodulator's
behind the decode gate, open in 60.8% (make load-fractions). Their savings
below are priced from those shares.

The lane's gated banks are listed in the following table. Open is the share
of clk_lane cycles in which the gate is open, by the schedule. Changes is the
share of cycles in which the bank's value changes on the workload run,
measured by make load-fractions on the RTL without bank gates (run 38), so a
bank whose data rarely move changes less often than its gate opens. The
saving is the expected drop in power on the workload, estimated from the
register and tree power per register of that run.

================================ =============================================== ==== ================ =================================== =========== ============== ===========
Unit                             Bank                                            Bits Gate             Enable                              Open        Changes        Saving (mW)
================================ =============================================== ==== ================ =================================== =========== ============== ===========
u_front.u_channel_filter         line_i, line_q                                  864  u_line_gate      in_valid                            1/4         0.250          1.9
u_front.u_channel_filter         preadd                                          234  u_preadd_gate    issue_i | issue_q                   1/4         0.500          0.5
u_front.u_channel_filter         held (g_level[2], g_level[4])                   270  u_held_gate      tag_pipe[0], tag_pipe[1]            1/4         0.500          0.6
u_front.u_channel_filter         out_i, out_q                                    32   u_output_gate    tag_pipe[2]                         1/4         0.107          0.1
u_front                          gain_line                                       108  u_gain_line_gate sample_valid                        1/4         0.004          0.2
u_front.u_lane_gain              product_*                                       44   u_product_gate   in_valid                            1/8         0.107          0.1
u_front.u_lane_gain              out_*, hist_i, hist_q                           40   u_output_gate    product_valid                       1/8         0.105          0.1
u_front.u_discriminator.u_cordic stages, phase, magnitude                        335  one per stage    in_valid, valid_pipe[k]             1/8         0.523 to 0.667 0.7
u_front.u_discriminator          last_phase, frequency, index                    42   u_phase_gate     phase_valid                         1/8         0.112          0.1
u_front.u_access_correlator      phase_sum, phase_line, symbol_sum, sample_index 169  u_sample_gate    in_valid                            1/8         0.124          0.4
u_front.u_access_correlator      decisions                                       505  u_decision_gate  symbol_valid & searching            1/8 at most 0.049          1.1
u_front.u_access_correlator      snapshot                                        520  u_snapshot_gate  symbol_valid, sample phase 0        1/64        0.016          1.2
u_front.u_access_correlator      counts, peak, window, tracking                  124  u_count_gate     symbol, partial or count valid      3/8 at most 0.112          0.2
u_back.u_demod.u_cordic          stages, phase, magnitude                        364  one per stage    read_valid & running, valid_pipe[k] 1/8 at most 0              0.5
(lane)                           sample_count                                    32   u_count_gate     sample_valid                        1/4         0.250          0.1
================================ =============================================== ==== ================ =================================== =========== ============== ===========

The top's gated banks are listed in the following table, in shares of
clk_rf cycles for the channelizer and of clk_lc cycles for the configuration
decode.

=========================== ============================= ======= ======================= ============================== ========== ======= ===========
Unit                        Bank                          Bits    Gate                    Enable                         Open       Changes Saving (mW)
=========================== ============================= ======= ======================= ============================== ========== ======= ===========
u_channelizer.u_halfband    odd_line_i, odd_line_q        520     u_odd_gate              ~even_sample                   1/2        0.496   1.2
u_channelizer.u_halfband    even_line_i, even_line_q      234     u_even_gate             even_sample                    1/2        0.493   0.5
u_channelizer.u_nco         ring                          96      u_ring_gate             second_half                    1/2        0.500   0.2
u_channelizer.u_nco         odd_phase                     24      u_odd_gate              ~second_half                   1/2        0.500   0.05
u_channelizer               even_*, centre_line, out_gain 54      u_even_gate             frame_cycle == 0               1/8        0.115   0.2
u_channelizer               pair_*                        48      u_pair_gate             frame_cycle == 4               1/8        0.115   0.2
u_config_decode.gen_lane[n] sync_lo, sync_hi, link, tune  4 x 115 u_shadow_gate           lane_write                     per word   0.00001 0.8
u_config_decode.gen_lane[n] commit_sync_hi, commit_link   4 x 57  u_commit_gate           commit                         per commit 0.00001 0.4
u_config_decode.gen_lane[n] cfg_data                      4 x 32  u_cfg_data_gate         commit | cfg_valid & cfg_ready per commit 0.0002  0.2
u_config_decode             front_end_shadow              55      u_front_end_shadow_gate front_end_write                per word   0       0.1
=========================== ============================= ======= ======================= ============================== ========== ======= ===========

The savings add up to about 8 mW in the lane and 4 mW in the top's own
logic.

10.2 Ungated registers
----------------------

The following registers keep a free-running clock.

* The lane's input registers (``sample_*``) and the crossbar ports' output
  registers (``u_crossbar.g_lane[n].u_port``) are the clk_rf to clk_lane
  crossing's registers. They stay on the balanced trees, so that no gate
  delay enters the 0.5 ns alignment at the corner entry.
* The handshake, synchronizer and held-word registers of every crossing
  (``u_config``, ``u_payload``, ``u_record`` in the lane, the handshake
  sources and sinks in ``u_config_decode``) keep their plain load
  conditions, which the crossing check reads as the qualifier.
* The decoder and the DPSK demodulator's control are already behind the
  decode gate, and the correlator's control behind the correlator gate.
* The mixer and the half-band rails compute one context in every clk_rf
  cycle, and ADC capture, DC and I/Q correction and AGC load in every
  clk_adc cycle.
* Control registers, valid pipes and counters of a few bits each, where a
  gate would take as much power as it saves.

10.3 Clock tree and shift
-------------------------

A gate stands in the tree as one more stage ahead of its bank, and the tree
builder balances the gated branches against the free ones. The lane's gates
are left where the placer puts them, between the clock entry and their
banks. Placing each gate at the centre of its bank and cloning the gates of
banks over 600 um across (11 clones) drew 0.07 mW less but delayed every
register's clock by 0.35 ns, since the free tree then reaches each gate
inside its bank, so it was not taken. The top's gates are placed at the
centre of their banks ahead of the tree. The insertion delay, the skew, the
crossing alignment and the lane's clock window in shift are measured on the
layout (BBRX Clock Tree Figures).

In shift and in capture ``test_mode`` is 1 and holds every gate open, so
every gated register is clocked by scan_clk through its gate. Each scan
chain passes a lockup latch wherever it changes gated branch, as for the
existing gates, and starts and ends on its tree's ungated branch, because
the scan ports are timed against scan_clk's mean arrival, which a gated
branch may lead. Capture with every gate open observes no gate's enable, so
a gate stuck shut is not covered by scan. Driving the bank gates' test
enable from scan_en would cover it, at the cost of a second test enable net
across each level. The project has no ATPG run, so it keeps ``test_mode``,
and the loss is listed.

10.4 Measured power
-------------------

The lane draws 10.64 mW against its goal of 14.6 mW, and the top 66.38 mW
against 85.0 mW with the four lanes counted at 10.64 mW each (run 71, the
sign-off's power check on the bench's workload run at the typical corner).
The split by class was tabulated by ``make power-table`` on run 42, which
has the same bank gates, and is given in the following table in mW.

=============== ======= =======
Class           Lane    Top
=============== ======= =======
registers       6.32    13.61
clock tree      2.73    4.51
clock gates     0.05    0.08
logic           1.07    5.81
SRAM            0.17    --
hardened blocks --      41.36
total           10.34   65.37
=============== ======= =======

In that run the lane's largest parts were the flow's clock tree, repair and
tap cells (3.22 mW) and the channel filter (2.12 mW). The top's own largest
units were the half-band decimator (7.52 mW) and the mixer (3.45 mW), whose
arithmetic computes one context in every clk_rf cycle (section 10.2).

.. ==========================================================================
.. top_logic.rst : clocks, resets, configuration decode and output merge
.. ==========================================================================

==========================================================
Clock and Reset Generation, Configuration and Output Merge
==========================================================

1. Design
=========

The top's own logic makes the three clocks of the synchronous family from
clk_rf, synchronizes both resets into every domain that they clear, turns the
link controller's configuration packets into the lanes' and the front end's
registers, and merges the four lanes' packet streams onto ``lc_out``. The top
module ``bbrx_top`` connects these units to the front end, the channelizer,
the crossbar and the four lanes. Ports, registers and packet formats are those
of the BBRX Interface Description, and the clocks, phase counter and reset
lengths are those of the BBRX Receive Baseband Datasheet, sections 2 and 3.

The units are listed in the following table.

============================ =============== ===========================================================
Module                       Clock           Function
============================ =============== ===========================================================
``bbrx_clock_reset``         clk_rf, clk_lc  clock multiplexers, phase counter, dividers, reset synchronizers
``bbrx_handshake_source``    any             sending half of a four-phase crossing with a held word
``bbrx_handshake_sink``      any             receiving half, with the register in force
``bbrx_config_decode``       clk_lc, clk_rf  packet parser, shadow and commit registers, lane cfg bursts,
                                             transfers into clk_rf and the registers in force there
``bbrx_output_merge``        clk_lc          lane input registers, packet round robin, ``lc_out`` register
``bbrx_top``                 --              integration of every unit and the four lanes
============================ =============== ===========================================================

2. Clocks
=========

2.1 Clock selection and dividers
--------------------------------

The clock multiplexers select ``scan_clk`` in place of ``clk_rf`` and
``clk_lc`` when ``test_mode`` is 1. Their outputs are the roots of the two
trees. The dividers are clock gates on the clk_rf root, each enabled by a
flop on clk_rf, so the enable is stable through the low phase in which the
gate's latch is open. ``adc_enable`` is set in the cycle in which
frame_cycle[1:0] is 3, and frame_cycle[0] itself serves the lane gates. The gate instances are listed
in the following table, because the constraints and the floorplan find them
by name.

=============================== ============ ================================= ==========================
Instance                        Clock out    Enable flop                       Rises where frame_cycle
=============================== ============ ================================= ==========================
``u_clock_reset/u_adc_gate``    clk_adc      ``adc_enable``                    becomes 0 or 4
``u_clock_reset/u_lane_gate0``  clk_lane     ``frame_cycle[0]``                becomes 0, 2, 4 or 6
``u_clock_reset/u_lane_gate1``  clk_lane     ``frame_cycle[0]``                becomes 0, 2, 4 or 6
``u_clock_reset/u_lane_gate2``  clk_lane     ``frame_cycle[0]``                becomes 0, 2, 4 or 6
``u_clock_reset/u_lane_gate3``  clk_lane     ``frame_cycle[0]``                becomes 0, 2, 4 or 6
=============================== ============ ================================= ==========================

Each gate's test enable is ``test_mode``, so both dividers are transparent in
shift. The four lane gates are placed at their lanes' clock entries.

2.2 Phase counter
-----------------

``frame_cycle`` counts on the clk_rf root and is loaded with 2 whenever the
family reset, as seen on clk_rf, is asserted and the registered strobe
(``strobe_reg``) is 1. The counter, ``strobe_reg`` and ``adc_enable`` have no
reset, because the dividers must run through a reset and the strobe must be
sampled during one. Until the first strobe inside a reset the counter is
unknown in a four-state simulation. The counter goes to the channelizer and
the crossbar as their frame position.

3. Resets
=========

Each reset acts in its own domain through the registers' asynchronous reset
pins, from a ``bbrx_reset_sync`` that asserts at once and releases on the
domain's clock. Where it also clears the other domain's half of a
handshake, it reaches that domain through a ``bbrx_reset_clear``, a
two-stage synchronizer for assertion and release alike, and acts there as a
synchronous clear. A ``bbrx_reset_sync`` passes its raw input when
``test_mode`` is 1, and a ``bbrx_reset_clear`` has no bypass. The
four signals are given in the following table.

======================= ========= ============== ================================================
Signal                  Domain    Input          Clears
======================= ========= ============== ================================================
``rst_rf_sync_n``       clk_rf    ``rst_rf_n``   front end, channelizer, crossbar, registers in
                                                 force and the clk_rf handshake halves, and
                                                 selects the counter load (asynchronous)
``rst_lc_sync_n``       clk_lc    ``rst_lc_n``   parser, shadow registers, output merge, the
                                                 clk_lc handshake halves, the lane cfg senders
                                                 and ``lc_in_ready`` (asynchronous)
``link_clear_rf``       clk_rf    ``rst_lc_n``   clk_rf handshake halves (synchronous)
``family_clear_lc``     clk_lc    ``rst_rf_n``   clk_lc handshake halves, the lane cfg senders
                                                 and ``lc_in_ready`` (synchronous)
======================= ========= ============== ================================================

Both clears run on the free-running roots, clk_rf and clk_lc, never on a
gated branch. A clear asserts on the second edge of its clock after the
port, or the third where the first edge meets the first stage's setup
window, and the registers take it on the next edge. ``lc_in_ready`` is the
parser's ready register AND NOT ``family_clear_lc``, so it is 0 from the
clear's own edge, within three clk_lc edges (62.5 ns) of ``rst_rf_n``. The
clk_rf halves are cleared within four clk_rf edges (31.3 ns) of
``rst_lc_n``. The clk_adc registers
use ``rst_rf_sync_n``, whose release is a timed clk_rf to clk_adc path. The
lanes receive the raw ports and synchronize them themselves.

4. Handshake Crossing
=====================

A word crosses between clk_lc and clk_rf through a four-phase handshake. The
caller loads the word into the source's held register at least one cycle
before it sends, so that a reset that meets the load edge reaches every
register of the source and of the caller before ``request`` could rise. On
the send the source raises ``request``. The sink synchronizes the request,
loads the held word into its register in force in the cycle in which the
synchronized request is first seen, and raises ``acknowledge``. The source lowers the request when it sees the
acknowledge, and the sink lowers the acknowledge in turn. The source is busy
from the send until it sees the acknowledge low again. The ports are given in
the following table.

============ ====================== ===== ======= ===============================================================
Module       Port                   Dir   Width   Function
============ ====================== ===== ======= ===============================================================
source       ``clk``, ``rst_n``     in    1       source clock, own-domain reset
source       ``clear``              in    1       synchronous clear from the other domain's reset
source       ``load``               in    1       capture ``send_data``; ignored while the sink may be loading
source       ``send``               in    1       raise ``request``, a cycle or more after a load; ignored while ``busy``
source       ``send_data``          in    WIDTH   word to send
source       ``busy``               out   1       request or acknowledge still high
source       ``request``            out   1       to the sink
source       ``acknowledge``        in    1       from the sink, synchronized inside
source       ``held_data``          out   WIDTH   held word, no reset, to the sink
sink         ``clk``, ``rst_n``     in    1       sink clock, own-domain reset
sink         ``clear``              in    1       synchronous clear from the other domain's reset
sink         ``data_rst_n``         in    1       own-domain reset of the register in force
sink         ``request``            in    1       from the source, synchronized inside
sink         ``acknowledge``        out   1       to the source
sink         ``held_data``          in    WIDTH   from the source
sink         ``load``               out   1       one-cycle pulse as the word is taken
sink         ``data_out``           out   WIDTH   register in force, reset to ``RESET_VALUE``
============ ====================== ===== ======= ===============================================================

The held register has no reset, so a reset that meets a sink in the act of
loading never changes the word under it. A reset only lowers ``request`` or
``acknowledge``, and the sink loads only on a synchronized request of 1, so
a reset of the source can at most let the sink load the complete held word.
The register in force is cleared only by its own domain's reset, so a clear
from the other domain cancels the handshake and leaves the word in force.
The path from ``held_data`` to ``data_out`` is held to one clk_rf period by
the crossing constraint of the Datasheet, section 4.3. The word is stable for at least two sink cycles
before the sink's synchronized request rises. The register in force loads on
the third sink edge after the request rises, and the source is free again
about 5 source cycles and 3 sink cycles after that.

5. Configuration Decode
=======================

5.1 Parser
----------

``lc_in_data`` is registered on every accepted word. The parser knows from
its word count whether the next word is a header, so ``lc_in_ready`` comes
from registers alone and never depends on the incoming word. After every header
``lc_in_ready`` is 0 for at least two cycles, one to decode the header and one
to check its target. If the target is busy, the header is held and
``lc_in_ready`` stays 0 until the target is free. A WRITE of N words
therefore takes at least N + 3 clk_lc cycles. The register address is counted
in 9 bits, so ADDR plus COUNT never wraps back into a register map.

The packets that are held are given in the following table. A held packet
resumes in the cycle after its target becomes free.

================================= =================================================================
Packet                            Held while
================================= =================================================================
any packet to lane k (any OP)     lane k's clk_rf transfer or cfg burst is still running
any packet to the front end       the front-end transfer is still running
reserved target (5 to 15)         never held, accepted in full with no effect
================================= =================================================================

5.2 Lane commit
---------------

A COMMIT to lane k takes effect when its header is released. In that one
clk_lc cycle the shadow set is copied as follows: SYNC_LO into the lane's
``cfg_data`` register and SYNC_HI and LINK into the commit register. TUNE
is already in the held word of the lane's clk_rf handshake, loaded while the
COMMIT header was decoded and while it waited for its lane, when no write
can reach the shadow. Both transfers then run at once:

- TUNE crosses into clk_rf and becomes the lane's ``tuning_word`` and
  ``xbar_entry`` in force (reset values 0 and k).
- The cfg sender offers three words on the lane's ``cfg`` port with
  ``cfg_addr`` 0, 1 and 2 and ``cfg_last`` on the third, then waits until
  ``cfg_ready`` returns to 1, which the lane holds at 0 until the set is in
  force.

The commit is acknowledged when both have finished. Data words carried by a
COMMIT are accepted after the commit has started and are discarded.

5.3 Front-end group
-------------------

A WRITE to the front end ends with a transfer of the whole group into clk_rf.
The held word is loaded with the group as the packet's last write leaves it,
in the cycle of that write, and the request follows one cycle later. A
WRITE with COUNT 0 transfers the group unchanged. The 55-bit group in force
feeds ``bbrx_dc_remove``, ``bbrx_iq_correct`` and ``bbrx_agc``, and its
reset values are those of the Interface Description, section 4.1.

5.4 Resets during a transfer
----------------------------

A reset of either domain cancels every pending commit and front-end transfer
and clears the cfg senders, at once in its own domain and through the
synchronous clear in the other. A lane's three cfg words and its clk_rf word are
each taken in one cycle, so each holds the old value or the new one. A reset
that arrives between the two parts of one commit can leave the lane's TUNE
new and its cfg set old, or the reverse. The link controller should repeat
its COMMITs after any reset. After ``rst_rf_n`` alone the shadows keep their
values, so one COMMIT per lane and one front-end WRITE with COUNT 0 restore
every register in force.

6. Output Merge
===============

Each lane's ``pay`` stream enters a one-word input register whose
``pay_ready`` is a flop, cleared by the clk_lc reset. A lane can therefore
deliver at most one word every second clk_lc cycle (24 Mwords/s), far above
a lane's packet rate. The arbiter grants one lane at a time, from the header
word to the word with ``pay_last``, and then searches from the lane after the
last one served, so four waiting lanes are served in turn 0, 1, 2, 3. The
LANE field (bits 31:30) of each header word is replaced by the granted lane's
number, and every other word passes unchanged. ``lc_out_valid`` and
``lc_out_data`` come from the output register, which holds its word until
``lc_out_ready`` is 1.

The merge knows which word of a lane is a header, since a header follows
every word with ``pay_last`` and the first word after a reset. A header word
is left waiting at the lane's port until its lane holds the grant and the
output register is empty or is being emptied. ``pay_ready`` then rises for
one cycle, and the header reaches ``lc_out`` exactly one clk_lc cycle after
the edge that takes it: it is taken at edge n, moved into the output register
at edge n + 1, and ``lc_out_valid`` is 1 from edge n + 1. A header therefore
never waits inside the merge, and the lane, which measures AGE up to the
edge that takes the header, adds the cycle as a constant. The cost is three
idle cycles between two records with ``lc_out_ready`` at 1, against one
without this rule. Payload words move as before.

A clk_lc reset clears the input registers, the grant and ``lc_out_valid``,
and marks every lane's next word as a header. A reset of the family alone
does not touch the merge, because each lane completes the record being read.

7. Top Integration
==================

The connections made by ``bbrx_top`` are listed in the following table.

========================== ================================= =================================================
Instance                   Clock                             Reset
========================== ================================= =================================================
``u_clock_reset``          clk_rf, clk_lc, scan_clk          raw ports
``u_config_decode``        clk_lc root, clk_rf root          ``rst_lc_sync_n``, ``rst_rf_sync_n``, both clears
``u_adc_capture``          clk_adc                           none (data register)
``u_dc_remove``            clk_adc                           ``rst_rf_sync_n``
``u_iq_correct``           clk_adc                           none (data registers)
``u_agc``                  clk_adc                           ``rst_rf_sync_n``
``u_channelizer``          clk_rf root                       ``rst_rf_sync_n``
``u_crossbar``             clk_rf root                       ``rst_rf_sync_n``
``u_lane0`` to ``u_lane3`` clk_lane from gate k, clk_lc root raw ``rst_rf_n`` and ``rst_lc_n``
``u_output_merge``         clk_lc root                       ``rst_lc_sync_n``
========================== ================================= =================================================

The AGC measures the DC-corrected sample, and the channelizer takes the
I/Q-corrected one. Lane k's ``scan_in`` and ``scan_out`` are bits 2k+3 and
2k+2 of the top's ports. The top's own chains, bits 1 and 0, are stitched
after synthesis, and ``scan_out[1:0]`` is tied to 0 in the RTL.

8. Verification
===============

The unit benches stand in ``tests/unit/toplogic`` and are run by its
``run_tests.sh``, which builds each with Verilator and fails on a build error,
a crash, an ERROR line or a missing TEST PASS line. They use behavioural
models of the two kit cells. The benches and their checks are given in the
following table.

=================== ==============================================================================
Bench               Checks
=================== ==============================================================================
``handshake``       300 back-to-back transfers between unrelated clocks, then a reset of both
                    sides, of the source alone and of the sink alone (the other side taking it
                    as a synchronous clear) in each of 24 sink cycles of a transfer: the word
                    in force is always the old word or the new one, and the first transfer
                    after each reset arrives
``clock_reset``     clk_adc captures the word launched one clk_adc period earlier for all four
                    radio phases, clk_lane registers see odd frame_cycle values, the divider
                    ignores a strobe shift outside reset, each reset alone asserts its own
                    synchronized reset at once and the other domain's clear within 250 ns,
                    and both clears release, test mode passes scan_clk and the raw resets
``config_decode``   writes and commits to every lane and the front end, a commit with the next
                    hop's packet behind it and a second commit while pending, reserved targets
                    and ops, writes beyond the map (ADDR 255), ``rst_rf_n``, ``rst_lc_n`` and
                    both at 128 offsets 3.9 ns apart from the COMMIT header on (the longest
                    commit took 354 ns), ``lc_in_ready`` low from the edge after each reset or
                    clear is seen, the first word taken within four cycles of each release,
                    400 random packets, and every lane set and clk_rf word equal to a
                    committed set
``output_merge``    strict rotation with four lanes waiting, 300 random packets under 70%
                    back-pressure, 12 resets in mid-traffic, words never withdrawn, every
                    header on ``lc_out`` one cycle after the edge that took it
``record_age``      four lane record outputs and the merge: AGE within 24 units with
                    ``lc_out_ready`` at 0 for up to 10 ms and clk_lc 100 ppm off, early
                    record order and the one held early record (Lane Back End and
                    Decoder, section 8.2)
``top_smoke``       the whole top elaborates, the front-end group and a tuning word reach the
                    front end and the channelizer, every lane sees ``smp_valid`` at exactly one
                    clk_lane edge in four
=================== ==============================================================================

Each bench was seen to fail on a changed copy of its unit: a sink loading on
every cycle of the request, the registers in force cleared by the other
domain's reset, a wrong counter load value, a wrong clk_adc enable phase, no
header hold, ``lc_in_ready`` high during a hold, an 8-bit address counter,
no LANE insertion, a grant released on every word, fixed priority, a word
dropped under back-pressure, ``pay_ready`` high in reset, and a swapped
crossbar entry at the top. The one-cycle header check failed on the merge
as it was before headers were held at the lane port (248 headers late by up
to 52 cycles). The smoke bench reaches each lane's cfg port and
waits for the lane to acknowledge a commit, but sends no packet through the
lanes, so the merge is covered by its unit bench alone. Every bench starts
from random register values. The unit benches and the smoke bench also pass
in a four-state simulation, in which no control output of the top is unknown
after reset. No bench has been run on a netlist, but the synthesized
netlists of the configuration decode and the output merge were proven equal
to their RTL by the equivalence check.

The cell counts of a first synthesis at the slow corner are given in the
following table. The units were built alone for area, with the handshakes
counted in the configuration decode. The top was built with the functional
constraints and the lanes as black boxes, and met clk_rf by 0.12 ns on the
synthesis estimate, on a channelizer path from ``frame_cycle``.

============================ ======= ==========
Module                       Cells   Registers
============================ ======= ==========
bbrx_config_decode           4,509   1,305
bbrx_output_merge            706     177
bbrx_clock_reset             35      13
bbrx_top without its lanes   19,912  3,559
============================ ======= ==========

Synthesis builds the test-mode selection inside ``bbrx_reset_sync`` from
gates. It can glitch only when ``test_mode`` changes together with a reset,
and ``test_mode`` is static in both modes.

.. ==========================================================================
.. clocks.rst : measured clock insertion delay, skew and alignment
.. ==========================================================================

==========================
BBRX Clock Tree Figures
==========================

1. Design
=========

Every register of the synchronous family (clk_rf, clk_lane and clk_adc) is
balanced to one insertion delay from the ``clk_rf`` pin, across the top and
the four lanes. clk_lc has a tree of its own, built to the same insertion
delay, so scan_clk reaches every register through the functional trees with
a small spread in shift mode. Release 1.3 adds bank clock gates at both
levels, each one more stage of the tree ahead of its bank. The
specification's limits are listed in the following table.

================================================ ======
Figure                                           Limit
================================================ ======
Insertion delay of the family, dividers included 5.1 ns
Skew within one clock                            0.8 ns
Alignment of related clocks at a crossing        0.5 ns
Spread of scan_clk over every register           0.8 ns
================================================ ======

Both clock muxes stand side by side in the lowest row of the strip, under
the ``scan_clk`` pin in the middle of the north edge, and are fixed there
before the tree is built (``flow/clock_entry.tcl``). One buffer at the
``scan_clk`` pin drives both muxes, so scan_clk reaches them with equal
delay. Each functional clock runs from its own pin to its mux on a trunk of
two inverters. The plan drew one tap per lane. For clk_rf the tree builder
made two: after the mux and one buffer the tree splits into a west branch,
whose tap feeds the gates of lanes 0 and 1 and 433 of the top's clk_rf
leaves, and an east branch, whose tap feeds the gates of lanes 2 and 3 and
also carries the clk_adc gate and 1,666 leaves. Each lane gate drives its
lane's ``clk_lane`` pin through two inverters. The parts of the family's
tree are listed in the following table, with their positions and late
arrivals at the slow corner in the routed top of run 42 (commit da4edfd),
as ``make clock-tree`` measures them.

==================== ============================================= =============================== ==============
Part                 Cells                                         Position (um)                   Arrival (ns)
==================== ============================================= =============================== ==============
Trunk to the mux     2 inverters from the ``clk_rf`` pin           x 2780.2 and 2196.5             0.208, 0.308
Root mux             ``u_rf_mux``                                  x 1605.1, y 1761.5              0.541
Root buffer          ``sg13g2_buf_16``, fan-out to both branches   x 1617.1                        0.707
West branch          1 inverter                                    x 1480.8                        0.807
Tap of lanes 0 and 1 ``sg13g2_inv_16``                             x 936.5                         0.934
East branch          1 inverter                                    x 2116.3                        0.793
Tap of lanes 2 and 3 ``sg13g2_inv_16``, also 1,666 top leaves      x 2649.6                        0.894
clk_adc gate         ``u_adc_gate``, 10 cells after the east tap   x 1604.2, y 1863.5              2.363
Lane gates           ``u_lane_gate0`` to ``u_lane_gate3``          x 571.2, 1364.6, 2158.1, 2951.5 1.070 to 1.116
Lane pins            2 inverters after each gate                   at each lane                    1.218 to 1.294
==================== ============================================= =============================== ==============

clk_lc runs from its mux to the top's 1,316 clk_lc registers and to the
four lanes' clk_lc pins from three taps. The last cell that each lane's pin
shares with another lane or with the top's registers is listed in the
following table for both trees.

====== ========================= ================= ============== ============ ======= ==================================
Clock  Tap                       Cell              Position (um)  Arrival (ns) Lanes   Also feeds
====== ========================= ================= ============== ============ ======= ==================================
clk_rf ``clkbuf_leaf_0__00179_`` ``sg13g2_inv_16`` 936.5, 1761.5  0.934        0 and 1 433 leaves
clk_rf ``clkbuf_leaf_1__00179_`` ``sg13g2_inv_16`` 2649.6, 1761.5 0.894        2 and 3 clk_adc, 1,666 leaves
clk_lc ``clkbuf_2_0__f__00180_`` ``sg13g2_inv_4``  1084.3, 1761.5 1.018        0       1,330 top leaves
clk_lc ``clkbuf_0__00180_``      ``sg13g2_inv_8``  1659.4, 1761.5 0.791        1       lanes 0, 2 and 3, 1,330 top leaves
clk_lc ``clkbuf_leaf_2__00180_`` ``sg13g2_buf_16`` 2494.1, 1761.5 1.133        2 and 3 --
====== ========================= ================= ============== ============ ======= ==================================

A lane's ``clk_lane`` and ``clk_lc`` pins are early sinks of the top's
trees. The tree builder reads each pin's insertion delay from the lane's
timing view and reaches the pin that much ahead of the top's own
registers. Inside the lane the tree is built with buffers at most 600 um
apart and with inverters allowed. After the tree, ``flow/post_cts.tcl``
adds buffers behind each level's clk_lc mux or port until the mean clk_lc
arrival is within 0.1 ns of the family's. In run 42 it put eight buffers
at the lane's clk_lc root and none at the top.

The bank gates are placed differently at the two levels. The lane's gates
stay where the placer puts them, between the clock entry and their banks.
At the top, the clock entry step moves each gate that drives no lane to the
centre of its registers before the tree is built (BBRX Layout Flow,
section 1).

2. Method
=========

The figures are measured flat by ``make flat-timing``, which runs
``scripts/flat_timing.tcl`` in the router once for each corner and mode on
one thread. The script reads each level's final netlist, links ``bbrx_top``
with ``bbrx_lane`` placed as ``u_lane0`` to ``u_lane3``, reads the top's
SPEF and each lane's SPEF under its instance path, and times with
propagated clocks and the 5% derates of the SDC. Each of the four runs
takes under half a minute. The script is set up by the environment
variables in the following table, and writes its figures as tab-separated
lines with a verdict for each.

============== ==================================================
Variable       Value
============== ==================================================
FLAT_CORNER    ``slow`` or ``fast``
FLAT_MODE      ``func`` or ``shift``
FLAT_TOP       folder of the top's ``6_final.v`` and ``6_final.spef``
FLAT_LANE      folder of the lane's ``6_final.v`` and ``6_final.spef``
FLAT_TOP_SPEF  optional, the top's SPEF in place of ``6_final.spef``
FLAT_LANE_SPEF optional, the lane's SPEF in place of ``6_final.spef``
FLAT_REPORT    report file, under ``build/clocks/``
============== ==================================================

The top's SDC searches every level for the gate cell and keeps the
``u_adc_gate`` and ``u_lane_gate`` cells of the clock and reset unit as the
dividers. The script reads a copy whose search also leaves out everything
under ``u_lane0`` to ``u_lane3``, as it had to while the SDC took every gate
that it found. The copy is otherwise unchanged.

Arrivals are the late (derated) rise arrivals at the clock pin of every
edge-triggered register that the timer lists. A pin is counted under a
clock only if that clock reaches it. Each payload SRAM has a clk_lane and
a clk_lc pin, and the timer lists both pins under either clock, which made
the earlier figures read 0.881 ns of skew on clk_lane and 0.973 ns on
clk_lc where the registers of each clock spread by 0.531 and 0.215 ns.
Skew is the largest minus the smallest arrival of one clock. clk_rf also
reaches every register behind the dividers, so a pin is counted under
clk_rf only where no generated clock reaches it. The script ends with exit
status 1 when any figure misses its limit, when a clock has no registers or
a crossing no pairs, or when an input cannot be read.

``make clock-tree`` reads the same flat design at the slow corner in
functional mode, traces both trees from their pins to the lane gates, the
lane pins and the top's leaf clusters, and takes the positions from the
top's DEF. ``make clock-window`` reads it in shift mode at both corners and
gives the arrival at the first cell behind each lane clock pin (section
3.2). ``make clock-gates`` times each level alone at the slow corner in
functional mode with its own SDC and SPEF, the top with each lane as its
timing view, and reports every ``sg13g2_slgcp_1`` against the registers
behind it (section 3.5). A gate that stands behind another gate counts as
one of that gate's registers. The report fails when a gate drives no
register or its enable is not timed, and ``make clock-gates-broken`` must
see it fail on an SDC without clocks, which it did on run 42.

The layout measured in sections 3 to 6 is that of run 42 (commit da4edfd), built from a clean
checkout by ``make signoff`` at eight threads, with the bank gates and with
each CORDIC stage's registers in a stage of their own. Its lane was
repaired by the ECO for the lane's clock window of 0.35 ns (BBRX Layout
Flow, section 2.1), and its top was built on that lane's views. Every table below is from that layout
unless it names release 1.2, whose figures are those of run 36 (commit
1a13f57). The figures of earlier layouts are given in the run 12 record,
Clock Tree Insertion and Skew, and in the Runs table.

3. Insertion Delay and Skew
===========================

3.1 Functional mode
-------------------

The arrivals at the register clock pins in the functional mode are listed
in the following table for each lane and for the top's own registers, at
both corners. Each entry gives the smallest and the largest arrival from
the clock's pin, in ns. The arrivals of clk_lane are those of each lane's
registers and SRAMs behind its ``clk_lane`` pin, which the top's lane gate
drives, gated banks included.

======== ======= ===== ============ ============
Clock    Part    Pins  Slow         Fast
======== ======= ===== ============ ============
clk_rf   top     2,091 2.736, 2.916 1.215, 1.279
clk_lane u_lane0 5,013 2.574, 2.977 1.128, 1.294
clk_lane u_lane1 5,013 2.575, 2.978 1.127, 1.294
clk_lane u_lane2 5,013 2.509, 2.912 1.116, 1.283
clk_lane u_lane3 5,013 2.496, 2.899 1.105, 1.271
clk_adc  top     284   2.789, 2.815 1.240, 1.265
clk_lc   top     1,316 2.958, 3.089 1.272, 1.332
clk_lc   u_lane0 657   2.939, 2.989 1.285, 1.304
clk_lc   u_lane1 657   2.883, 2.934 1.254, 1.273
clk_lc   u_lane2 657   2.863, 2.913 1.250, 1.269
clk_lc   u_lane3 657   2.862, 2.913 1.250, 1.269
======== ======= ===== ============ ============

The insertion delay of the family (clk_rf, clk_lane and clk_adc, dividers
included) is 2.978 ns at the slow corner and 1.294 ns at the fast corner,
against the 5.1 ns limit. Lanes 0 and 1, on the west tap, reach 2.977 and
2.978 ns, up to 0.079 ns later than lanes 2 and 3 on the east tap. The tree
reaches the SRAMs' clock pins early, by the insertion delay of their own
models. clk_lc has no insertion delay limit of its own.

The skew of each clock over all its registers is given in the following
table, in ns.

======== ===== ===== =====
Clock    Slow  Fast  Limit
======== ===== ===== =====
clk_rf   0.180 0.064 0.8
clk_lane 0.482 0.189 0.8
clk_adc  0.026 0.024 0.8
clk_lc   0.227 0.082 0.8
======== ===== ===== =====

3.2 Shift clocks at the lane pins
---------------------------------

In shift one buffer at the ``scan_clk`` pin drives both clock muxes, and
scan_clk reaches each lane's ``clk_lane`` pin through the family's tree and
the lane's gate in bypass, and its ``clk_lc`` pin through the clk_lc tree.
The following table gives, for lane 0 at the slow corner with the flow's
SPEF, the late arrival after each part of both paths, in ns.

====================================== ============= ===========
Cell                                   clk_lane path clk_lc path
====================================== ============= ===========
``scan_clk`` pin buffer                0.191         0.191
Clock mux (``u_rf_mux``, ``u_lc_mux``) 0.426         0.455
Tree cells after the mux               3, to 0.819   3, to 1.047
Lane gate ``u_lane_gate0``, in bypass  1.000         --
2 inverters after the gate             1.080, 1.172  --
First cell inside the lane             1.177         1.047
====================================== ============= ===========

The top's tree builder balances the lane's registers, not its pins. It
reads each pin's insertion delay from the lane's timing view, where the
clock tree paths from the pin to the registers are listed in the following
table, in ns.

======== ========= ========= ========= =========
Lane pin Slow, min Slow, max Fast, min Fast, max
======== ========= ========= ========= =========
clk_lane 1.176     1.560     0.510     0.669
clk_lc   1.610     1.658     0.711     0.729
======== ========= ========= ========= =========

The clk_lc tree inside the lane is longer than the clk_lane tree by 0.05
to 0.48 ns at the slow corner. The lane's tree matching put eight buffers
at its clk_lc root, which brought the mean clk_lc arrival to 0.008 ns
before clk_lane's with the placement's estimates (section 1), and the
clk_lane paths include the SRAMs, which the tree reaches early. The
difference is close to that of release 1.2 (0.13 to 0.47 ns), and the
lane's clk_lc paths are 0.02 to 0.03 ns longer than there. The top
therefore reaches clk_lc first at every lane, as in release 1.2. The lead of
clk_lc at each lane (the clk_lane arrival less the clk_lc arrival) is given
in the following table as measured by ``make clock-window``, early and
late, in ns, with the flow's SPEF and with the hand-off's SPEF at maximum
RC (slow) and minimum RC (fast). The clk_lane column gives the flow's early
and late arrival at the slow corner.

======= ============== =============== ================== =============== ==================
Lane    clk_lane, slow Lead, slow      Lead, slow, max RC Lead, fast      Lead, fast, min RC
======= ============== =============== ================== =============== ==================
u_lane0 1.065 / 1.177  0.118 / 0.130   0.127 / 0.141      0.060 / 0.067   0.080 / 0.088
u_lane1 1.067 / 1.179  0.165 / 0.183   0.186 / 0.206      0.086 / 0.096   0.113 / 0.125
u_lane2 1.008 / 1.115  0.126 / 0.139   0.174 / 0.193      0.081 / 0.090   0.127 / 0.140
u_lane3 0.998 / 1.103  0.116 / 0.128   0.151 / 0.167      0.072 / 0.079   0.109 / 0.121
======= ============== =============== ================== =============== ==================

Every lane is inside the lane's clock window of 0.35 ns. The largest lead
is 0.206 ns (lane 1, slow corner, maximum RC), within the window by 0.144
ns, and at the fast corner, where the lane's shift hold is smallest, it is
0.140 ns (lane 2, minimum RC). clk_lc arrives first at every lane. Lane 1
leads most because its clk_lc pin has a branch of its own from the cell
behind the mux (section 1), which reaches the pin 0.051 ns before lane 0's.
In release 1.2 the leads were 0.100 to 0.254 ns at the slow corner and
0.059 to 0.112 ns at the fast corner, all with clk_lc first.

3.3 Shift mode
--------------

In shift mode scan_clk reaches every register through the functional trees
and every bank gate, which ``test_mode`` holds open. Its arrivals are
listed in the following table for each part, in ns.

======== ======= ===== ============ ============
Clock    Part    Pins  Slow         Fast
======== ======= ===== ============ ============
scan_clk top     3,691 2.620, 2.926 1.148, 1.253
scan_clk u_lane0 5,670 2.459, 2.861 1.061, 1.227
scan_clk u_lane1 5,670 2.460, 2.863 1.060, 1.227
scan_clk u_lane2 5,670 2.394, 2.797 1.049, 1.216
scan_clk u_lane3 5,670 2.380, 2.783 1.038, 1.204
======== ======= ===== ============ ============

The spread of scan_clk over all 26,371 register clock pins is 0.546 ns at
the slow corner and 0.215 ns at the fast corner, against the 0.8 ns limit.
In release 1.2 it was 0.464 and 0.188 ns.

3.4 Division of the insertion delay
-----------------------------------

The insertion delay at the slow corner is divided among the segments of
the specification's Clock Tree budget in the following table. Ranges run
over the four lanes for the lane segments and over the gates for the bank
gate segment. The trunk is measured from the ``clk_rf`` pin to the mux
output, the branch from there to the lane gate's clock pin, the lane gate
from its clock pin to the lane's ``clk_lane`` pin, and a bank gate from its
clock pin to the last register behind it (section 3.5).

============================ ============== ============== ====== ========
Segment                      Release 1.2    Run 42         Budget Exceeded
============================ ============== ============== ====== ========
Trunk and root mux           0.562          0.541          0.3    yes
Of which the mux             0.218          0.220          --     --
Branch to the lane gate      0.463 to 0.496 0.358 to 0.410 1.5    no
clk_lane gate                0.337 to 0.353 0.319 to 0.345 0.3    yes
Tree inside the lane         1.242 to 1.562 1.278 to 1.684 1.4    yes
Lane bank gate and branch    not measured   0.353 to 1.215 0.3    yes
Top bank gate and branch     --             0.423 to 0.679 0.3    yes
Top's clk_rf registers       2.862 to 3.070 2.736 to 2.916 --     --
Largest register arrival     3.070          2.978          3.8    no
============================ ============== ============== ====== ========

Four segments exceed their budget. The trunk and the mux take 0.541 ns
against 0.3 ns, while the branch to the lane gates takes 0.410 ns at most
of its 1.5 ns, so the pin reaches the lane gates within 0.951 ns against
the 1.8 ns of the two segments. The lane gate with its two inverters
exceeds its budget by up to 0.045 ns. The tree inside the lane, measured
flat from the lane pin and gated banks included, exceeds the 1.4 ns of its
own segment by up to 0.284 ns, and stays within the 1.7 ns of that segment
and the bank gate's. Every bank gate exceeds the 0.3 ns of its segment,
because the tree builder places each gate higher in the tree than the plan
drew and builds a deeper subtree behind it, which it balances against the
free branches. The new gates of the lane take 0.353 to 0.865 ns, and the
gates of release 1.2 (``u_correlator_gate``, ``u_decode_gate``) take 1.215
and 1.164 ns with gates of their own behind them. ``make clock-gates`` did
not exist for release 1.2, so their branches there were not measured. The
largest register arrival stays 0.822 ns inside the 3.8 ns sum of
the budgets and 2.122 ns inside the 5.1 ns limit.

3.5 Bank clock gates
--------------------

The gates of the lane are listed in the following table as ``make
clock-gates`` reports them on the lane alone, with arrivals counted from
the lane's ``clk_lane`` pin. Registers is the number of register clock pins
behind the gate, offset is the Manhattan distance from the gate to the
centre of those registers, and the branch is the largest register arrival
less the arrival at the gate's clock pin. The slack is the setup slack of
the enable at the gate's latch. ``u_correlator_gate`` and ``u_decode_gate``
are the gates of release 1.2. Some of the new gates stand behind these
two and count among their registers.

================================ ===================================== ========= =========== ========= ============== =========== ==========
Unit                             Gate                                  Registers Offset (um) Gate (ns) Registers (ns) Branch (ns) Slack (ns)
================================ ===================================== ========= =========== ========= ============== =========== ==========
u_back.u_demod.u_cordic          ``g_stage[0].u_stage_gate``           53        6.7         1.171     1.629 to 1.677 0.506       13.965
u_back.u_demod.u_cordic          ``g_stage[1].u_stage_gate``           53        10.8        1.171     1.648 to 1.678 0.507       14.044
u_back.u_demod.u_cordic          ``g_stage[2].u_stage_gate``           53        2.8         1.172     1.656 to 1.661 0.489       13.974
u_back.u_demod.u_cordic          ``g_stage[3].u_stage_gate``           53        4.0         1.159     1.653 to 1.692 0.533       13.956
u_back.u_demod.u_cordic          ``g_stage[4].u_stage_gate``           53        2.3         1.173     1.649 to 1.664 0.491       14.014
u_back.u_demod.u_cordic          ``g_stage[5].u_stage_gate``           24        19.4        1.285     1.667 to 1.677 0.392       14.169
u_back.u_demod.u_cordic          ``u_input_gate``                      53        10.7        1.182     1.639 to 1.659 0.477       13.529
u_back.u_demod.u_cordic          ``u_output_gate``                     22        11.5        1.285     1.664 to 1.683 0.398       14.193
(lane)                           ``u_count_gate``                      33        67.9        1.102     1.628 to 1.676 0.574       9.795
(lane)                           ``u_decode_gate``                     645       275.4       0.510     1.159 to 1.674 1.164       11.174
u_front.u_access_correlator      ``u_count_gate``                      125       112.3       1.152     1.710 to 1.744 0.592       13.297
u_front.u_access_correlator      ``u_decision_gate``                   506       15.1        1.003     1.698 to 1.729 0.726       11.293
u_front.u_access_correlator      ``u_sample_gate``                     170       14.3        1.155     1.699 to 1.725 0.570       11.632
u_front.u_access_correlator      ``u_snapshot_gate``                   522       13.0        1.002     1.691 to 1.724 0.722       12.518
u_front.u_channel_filter         ``g_level[2].g_register.u_held_gate`` 217       256.5       0.980     1.628 to 1.661 0.681       13.876
u_front.u_channel_filter         ``g_level[4].g_register.u_held_gate`` 55        221.2       1.078     1.649 to 1.665 0.587       13.945
u_front.u_channel_filter         ``u_line_gate``                       866       20.8        0.828     1.629 to 1.693 0.865       9.552
u_front.u_channel_filter         ``u_output_gate``                     33        3.8         1.225     1.646 to 1.660 0.435       14.053
u_front.u_channel_filter         ``u_preadd_gate``                     235       26.7        0.980     1.658 to 1.687 0.707       12.204
u_front                          ``u_correlator_gate``                 97        15.7        0.509     1.002 to 1.724 1.215       11.836
u_front.u_discriminator.u_cordic ``g_stage[0].u_stage_gate``           53        5.8         1.192     1.684 to 1.718 0.526       13.959
u_front.u_discriminator.u_cordic ``g_stage[1].u_stage_gate``           53        7.6         1.138     1.682 to 1.701 0.563       13.940
u_front.u_discriminator.u_cordic ``g_stage[2].u_stage_gate``           53        5.8         1.138     1.689 to 1.713 0.575       13.867
u_front.u_discriminator.u_cordic ``g_stage[3].u_stage_gate``           53        17.2        1.138     1.666 to 1.697 0.559       13.932
u_front.u_discriminator.u_cordic ``g_stage[4].u_stage_gate``           43        38.2        1.108     1.631 to 1.655 0.547       13.855
u_front.u_discriminator.u_cordic ``g_stage[5].u_stage_gate``           14        5.6         1.335     1.671 to 1.688 0.353       14.221
u_front.u_discriminator.u_cordic ``u_input_gate``                      53        23.4        1.138     1.672 to 1.696 0.558       13.407
u_front.u_discriminator.u_cordic ``u_output_gate``                     13        4.2         1.335     1.678 to 1.688 0.353       14.276
u_front.u_discriminator          ``u_phase_gate``                      43        15.3        1.192     1.686 to 1.723 0.531       11.150
u_front                          ``u_gain_line_gate``                  109       35.8        1.067     1.648 to 1.673 0.606       9.779
u_front.u_lane_gain              ``u_output_gate``                     41        16.1        1.215     1.637 to 1.658 0.443       13.298
u_front.u_lane_gain              ``u_product_gate``                    45        12.9        1.112     1.657 to 1.676 0.564       13.304
================================ ===================================== ========= =========== ========= ============== =========== ==========

Every enable meets setup with 9.552 ns or more. The offset is 2.3 to 38.2
um for 27 of the 32 gates. The placer left the filter's two held gates
256.5 and 221.2 um from the centre of their banks, the correlator's count
gate 112.3 um and the lane's own count gate 67.9 um away, and the gates of
release 1.2 15.7 and 275.4 um away. The filter's line gate has the longest
branch of the new gates, 0.865 ns.

The bank gates of the top are listed in the following table in the same
way, with arrivals counted from the ``clk_rf`` pin for the channelizer and
from the ``clk_lc`` pin for the configuration decode.

======================== =============================== ========= =========== ========= ============== =========== ==========
Unit                     Gate                            Registers Offset (um) Gate (ns) Registers (ns) Branch (ns) Slack (ns)
======================== =============================== ========= =========== ========= ============== =========== ==========
u_channelizer            ``u_even_gate``                 55        6.0         2.384     2.873 to 2.896 0.512       4.206
u_channelizer.u_halfband ``u_even_gate``                 235       3.3         2.157     2.736 to 2.776 0.619       3.371
u_channelizer.u_halfband ``u_odd_gate``                  521       5.0         2.113     2.751 to 2.792 0.679       3.776
u_channelizer.u_nco      ``u_odd_gate``                  25        2.5         2.432     2.900 to 2.916 0.484       5.425
u_channelizer.u_nco      ``u_ring_gate``                 97        2.5         2.327     2.870 to 2.888 0.561       3.954
u_channelizer            ``u_pair_gate``                 49        7.6         2.286     2.768 to 2.796 0.510       4.142
u_config_decode          ``gen_lane[0].u_cfg_data_gate`` 33        7.2         2.629     3.035 to 3.055 0.426       15.838
u_config_decode          ``gen_lane[0].u_commit_gate``   58        4.4         2.569     3.018 to 3.047 0.478       14.492
u_config_decode          ``gen_lane[0].u_shadow_gate``   116       7.5         2.468     2.990 to 3.030 0.562       15.713
u_config_decode          ``gen_lane[1].u_cfg_data_gate`` 33        8.5         2.628     3.049 to 3.064 0.436       15.835
u_config_decode          ``gen_lane[1].u_commit_gate``   58        5.4         2.574     3.029 to 3.062 0.488       14.834
u_config_decode          ``gen_lane[1].u_shadow_gate``   116       8.1         2.574     3.060 to 3.079 0.505       16.276
u_config_decode          ``gen_lane[2].u_cfg_data_gate`` 33        13.0        2.634     3.042 to 3.057 0.423       14.595
u_config_decode          ``gen_lane[2].u_commit_gate``   58        9.6         2.552     3.049 to 3.071 0.519       15.711
u_config_decode          ``gen_lane[2].u_shadow_gate``   116       10.0        2.451     2.988 to 3.003 0.552       16.888
u_config_decode          ``gen_lane[3].u_cfg_data_gate`` 33        10.4        2.624     3.054 to 3.065 0.441       14.931
u_config_decode          ``gen_lane[3].u_commit_gate``   58        5.6         2.587     3.073 to 3.089 0.502       14.517
u_config_decode          ``gen_lane[3].u_shadow_gate``   116       1.8         2.455     3.046 to 3.069 0.614       15.537
u_config_decode          ``u_front_end_shadow_gate``     56        12.8        2.522     3.051 to 3.078 0.556       16.596
======================== =============================== ========= =========== ========= ============== =========== ==========

The clock entry step placed every bank gate of the top within 13.0 um of
the centre of its registers. The smallest enable slack is 3.371 ns, at the
half-band's even gate on clk_rf. The clock and reset unit's dividers are
listed in the following table, also from the top alone. A lane gate's
output is the lane's ``clk_lane`` pin.

================ ============== ========= =========== ==========
Gate             Drives         Gate (ns) Output (ns) Slack (ns)
================ ============== ========= =========== ==========
``u_adc_gate``   285 registers  2.165     2.815       5.605
``u_lane_gate0`` lane 0 pin     0.951     1.292       4.581
``u_lane_gate1`` lane 1 pin     0.950     1.293       4.051
``u_lane_gate2`` lane 2 pin     0.908     1.229       2.669
``u_lane_gate3`` lane 3 pin     0.899     1.217       2.432
================ ============== ========= =========== ==========

Note that the level-alone arrivals of the lane differ from the flat ones of
section 3.1. The lane alone counts from its own pin with its own SDC, and
reaches its registers by 1.744 ns at the latest, where the flat design
reaches them 1.684 ns after the pin.

3.6 Against release 1.2
-----------------------

The figures that the gates changed are compared with release 1.2 in the
following table, all at the slow corner unless marked, in ns.

===================================== ============== ==============
Figure                                Release 1.2    Run 42
===================================== ============== ==============
Insertion delay of the family         3.070          2.978
Insertion delay of the family, fast   1.320          1.294
Pin to the lane gates                 1.025 to 1.058 0.899 to 0.951
Lane pin to lane registers, flat      1.242 to 1.562 1.278 to 1.684
Lane view, clk_lane tree paths        1.158 to 1.461 1.176 to 1.560
Lane view, clk_lc tree paths          1.595 to 1.625 1.610 to 1.658
Skew of clk_lane                      0.362          0.482
Skew of clk_rf                        0.208          0.180
Spread of scan_clk                    0.464          0.546
Worst clk_rf to lane alignment        0.159          0.099
Largest clk_lc lead at a lane pin     0.254          0.206
===================================== ============== ==============

The lane's own tree is longer and spreads wider with the gates. Its
earliest registers arrive 0.036 ns later and its latest 0.122 ns later, so
the skew of clk_lane grows by 0.120 ns and the spread of scan_clk by 0.082
ns, both well inside 0.8 ns. The family's insertion delay still falls by
0.092 ns, because the top reaches its lane gates 0.07 to 0.13 ns sooner and
its own clk_rf registers by 2.916 ns where release 1.2 took 3.070 ns.

4. Crossing Alignment
=====================

Each timed path of a crossing gives one pair of launch and capture
registers, and the figure is the capture clock arrival minus the launch
clock arrival. The clk_adc to clk_rf crossing takes the corrected sample
into the clk_rf domain, and its pairs are the paths that end in
``u_channelizer`` or ``u_adc_capture``. The clk_rf to clk_lane crossing of
each lane, lane 0 included, runs from the crossbar's second stage
(``u_crossbar``) to the lane's input registers on ``smp_*``. The results
are listed in the following table, in ns.

================= ===== ============== ============== =====
Crossing          Pairs Slow min, max  Fast min, max  Worst
================= ===== ============== ============== =====
clk_adc to clk_rf 54    -0.017, 0.099  -0.002, 0.033  0.099
clk_rf to u_lane0 31    -0.008, 0.046  -0.018, 0.003  0.046
clk_rf to u_lane1 31    -0.011, 0.099  -0.018, 0.016  0.099
clk_rf to u_lane2 31    0.017, 0.082   -0.007, 0.019  0.082
clk_rf to u_lane3 31    0.006, 0.049   0.000, 0.016   0.049
================= ===== ============== ============== =====

The worst figure is taken over both corners. Every crossing is within
0.5 ns at both corners. Lane 1 has the largest lane figure, 0.099 ns at
the slow corner, and lane 0, the farthest from the root, reads 0.046 ns.
The worst lane figure of release 1.2 was 0.159 ns.

5. Slack
========

The worst slack of the flat design is listed in the following table. In
shift mode only scan_clk is defined. The lane hold figure is the worst hold
slack over the 45,184 endpoints inside the lanes, which include every chain
link.

========================= ====== ======
Check                     Slow   Fast
========================= ====== ======
Setup, functional         1.633  2.508
Hold, functional          0.245  0.084
Setup, shift              16.933 18.050
Hold, shift               0.245  0.084
Hold, shift, inside lanes 0.245  0.084
Spread of scan_clk        0.546  0.215
========================= ====== ======

All values are in ns. Each of the four runs ends with no figure missing its
limit.

The top times each lane through its timing view, where the mean clk_lc
arrival that the port budgets count from lay about 0.1 ns earlier than in
the flat design of commit 8779906. The top's repair after the tree
therefore lowers the minimum output delay of ``lc_in_ready``,
``lc_out_valid`` and ``lc_out_data`` by 0.1 ns (``OUTPUT_HOLD`` in
``flow/bbrx_top.mk``), which repaired 34 outputs in run 42. The flat runs
do not report the output hold of these ports.

6. Extraction Corners
=====================

6.1 Figures
-----------

``make flat-timing`` reads the layout flow's single-model extraction of
each level. ``make flat-timing-rc`` repeats its four runs with the
hand-off's SPEF, maximum RC at the slow corner and minimum RC at the fast
corner, into ``build/clocks_rc/``. The hand-off extracts with the flow's
rules and scales the capacitance by 1.12 and 0.88, as the sign-off reads its
RC corners (BBRX Integration Notes, section 2). ``make flat-timing-kit-rc``
repeats them with SPEF from the kit's own min and max rules files into
``build/clocks_kit_rc/``. The following table compares the three on the
layout of run 42, in ns.

========================= ========== ============ =================== ========== ============ ===================
Figure                    Slow, flow Slow, max RC Slow, kit max rules Fast, flow Fast, min RC Fast, kit min rules
========================= ========== ============ =================== ========== ============ ===================
Setup, functional         1.633      1.560        -7.031              2.508      2.552        2.459
Hold, functional          0.245      0.260        0.038               0.084      0.074        0.015
Setup, shift              16.933     16.859       14.737              18.050     18.028       17.352
Hold, shift, inside lanes 0.245      0.279        0.172               0.084      0.074        0.074
Insertion delay, family   2.978      3.241        4.664               1.294      1.416        1.894
Skew, clk_rf              0.180      0.156        0.425               0.064      0.077        0.148
Skew, clk_lane            0.482      0.493        0.827               0.189      0.200        0.271
Skew, clk_lc              0.227      0.222        0.629               0.082      0.075        0.206
clk_adc to clk_rf         0.099      0.057        0.125               0.033      0.034        0.050
clk_rf to a lane, worst   0.099      0.103        0.361               0.019      0.053        0.107
Spread of scan_clk        0.546      0.512        0.929               0.215      0.200        0.311
========================= ========== ============ =================== ========== ============ ===================

With the flow's rules at both RC corners every figure meets its limit, and
``make flat-timing-rc`` passes. The shift hold inside the lanes, which the
lane's clock window guards, is +0.279 ns at maximum RC and +0.074 ns at
minimum RC.

6.2 The kit's rules files
-------------------------

With the kit's min and max rules files ``make flat-timing-kit-rc`` fails on
the layout of run 42, in two of its four runs. The slow functional run
misses setup on clk_rf at maximum RC by 7.031 ns (6.426 ns in release 1.2),
and now also the skew of clk_lane, 0.827 ns against 0.8 ns. The slow shift
run misses the spread of scan_clk, 0.929 ns against 0.8 ns, where release
1.2 read 0.625 ns. Every hold figure is met, where release 1.2 missed hold
by up to 0.022 ns on two chain links of the top's half-band filter. The
setup miss was analysed on the layouts of run 30, where it was 5.109 ns at
179 endpoints, all on clk_rf in the top: 87 crossbar port registers, 33
registers of the NCO, 22 of the sine and cosine table, 22 of the mixer and
15 other channelizer registers. Its worst path ran from
``u_channelizer.u_nco.phase[0]`` to
``u_channelizer.u_table.cosine_magnitude[2]``, with 4.16 ns in one
``sg13g2_nor2_1`` and the inverter behind it driving 0.207 and 0.169 pF. On
the layout of run 42 a path report of the same flat design gave the worst
path from ``u_crossbar.bus_i[9]`` to the crossbar port register
``u_crossbar.g_lane[0].u_port.smp_i[9]``, with 3.76 and 4.42 ns in two
``sg13g2_inv_1`` added by the repair. The endpoints of runs 36, 41 and 42
were not counted.

The two rule sets differ in capacitance, as the following table of the total
net capacitance of each SPEF on the layout of run 42 shows. The sign-off
column is the sign-off command's own wire capacitance at the slow corner,
from the sign-off of each level in run 42.

========= ============ ============== ============== ==============
Level     Flow's rules Kit, min rules Kit, max rules Sign-off, slow
========= ============ ============== ============== ==============
bbrx_top  215.6 pF     517.8 pF       646.8 pF       234.5 pF
bbrx_lane 182.9 pF     383.1 pF       486.3 pF       194.5 pF
========= ============ ============== ============== ==============

On the layouts of run 30 one bus net of the crossbar (``net6662``, 659 um,
542 um on Metal5) read 0.152 pF with the flow's rules and 0.561 pF with the
kit's max rules. The flow's rules carry a coupling term only at minimum
spacing, and the kit's at every spacing. The sign-off extracts with the
flow's rules about 11% either side of nominal, so the layouts were repaired
and signed off against that model. The kit's own configuration for the
LibreLane flow extracts with ``IHP_rcx_patterns.rules`` by default, noted
there as generated with a reference extractor, and leaves the min, nom and
max files, noted as made with open-source tools, commented out as an
alternative to try. Which model is closer to silicon was not measured, and
the misses under the kit's min and max files stay open.

7. Release 1.4
==============

The tables above are of run 42. The layout of release 1.4 (run 57, commit
ecc01d7) has the same lane tree and outline, and a top whose clk_lc root
carries two more buffers from the lane pin matching (BBRX Layout Flow,
section 1). Its flat figures are listed in the following table, from
``make flat-timing`` and ``make clock-window``, in ns.

====================================== =============== =============== ======
Figure                                 Slow            Fast            Limit
====================================== =============== =============== ======
Insertion delay of the family, largest 3.244           1.395           5.1
Skew: clk_rf, clk_lane, clk_adc        0.259, 0.554,   0.070, 0.203,   0.8
                                       0.070           0.032
Skew: clk_lc                           0.224           0.068           0.8
Alignment, clk_adc to clk_rf           0.047           0.028           0.5
Alignment, clk_rf to clk_lane          0.118 to 0.322  0.066 to 0.093  0.5
scan_clk spread in shift               0.624           0.224           0.8
Lead of clk_lc at the lane pins, flow  0.028 to 0.110  0.042 to 0.060  0.35
Lead at maximum (slow) or minimum RC   0.065 to 0.110  0.020 to 0.092  0.35
Flat setup slack, functional           +1.295          +2.517          >= 0
Flat hold slack, functional            +0.275          +0.095          >= 0
====================================== =============== =============== ======

The family's insertion delay is 0.27 ns longer than in run 42, and the
largest clk_rf to clk_lane alignment, 0.322 ns at lane 1, is 0.223 ns
larger. clk_lc now reaches its registers 0.108 ns after clk_rf's mean at
the slow corner with the placement's estimates, where it came first
before.

8. Release 1.5
==============

The layout of release 1.5 (run 61, commit edff7e3) has lanes of 777.6 x
1,750.1 um, and the top's post-tree steps (BBRX Layout Flow, section 1)
added no buffer to it. Its flat figures are listed in the following table,
from ``make flat-timing``, ``make flat-timing-rc`` and ``make
clock-window``, in ns.

====================================== =============== =============== ======
Figure                                 Slow            Fast            Limit
====================================== =============== =============== ======
Insertion delay of the family, largest 2.911           1.257           5.1
Skew: clk_rf, clk_lane, clk_adc        0.237, 0.436,   0.080, 0.194,   0.8
                                       0.015           0.014
Skew: clk_lc                           0.378           0.135           0.8
Alignment, clk_adc to clk_rf           0.092           0.030           0.5
Alignment, clk_rf to clk_lane          0.153 to 0.179  0.043 to 0.073  0.5
scan_clk spread in shift               0.729           0.300           0.8
scan_clk spread, maximum or minimum RC 0.774           0.338           0.8
Lead of clk_lc at the lane pins, flow  0.083 to 0.140  0.039 to 0.061  0.35
Lead at maximum (slow) or minimum RC   0.083 to 0.115  0.028 to 0.065  0.35
Flat setup slack, functional           +1.693          +2.582          >= 0
Flat hold slack, functional            +0.254          +0.068          >= 0
====================================== =============== =============== ======

The family's insertion delay is 0.33 ns shorter than in run 57. The
scan_clk spread grew by 0.105 ns, to 0.026 ns under its limit at maximum
RC, and is the figure with the least margin.

9. Current Layout
=================

The current layout (run 71, commit a35a0b0) has lanes of 780.0 x 1,753.9
um. Its flat figures are listed in the following table, from ``make
flat-timing``, ``make flat-timing-rc`` and ``make clock-window``, in ns. A
positive lead means that clk_lc arrives before clk_lane.

====================================== =============== =============== ======
Figure                                 Slow            Fast            Limit
====================================== =============== =============== ======
Insertion delay of the family, largest 3.127           1.387           5.1
Insertion delay at maximum or min. RC  3.404           1.508           5.1
Skew: clk_rf, clk_lane, clk_adc        0.135, 0.493,   0.072, 0.230,   0.8
                                       0.020           0.014
Skew: clk_lc                           0.221           0.074           0.8
Skew of clk_lane at maximum or min. RC 0.517           0.244           0.8
Alignment, clk_adc to clk_rf           0.035           0.022           0.5
Alignment, clk_rf to clk_lane          0.075 to 0.129  0.020 to 0.061  0.5
scan_clk spread in shift               0.690           0.281           0.8
scan_clk spread, maximum or minimum RC 0.678           0.267           0.8
Lead of clk_lc at the lane pins, flow  0.013 to 0.084  0.017 to 0.065  0.35
Lead at maximum (slow) or minimum RC   0.007 to 0.087  0.032 to 0.084  0.35
Flat setup slack, functional           +1.352          +2.525          >= 0
Flat hold slack, functional            +0.248          +0.088          >= 0
====================================== =============== =============== ======

The scan_clk spread in shift, 0.110 ns under its limit, and the lane's
clock window, with 0.263 ns of margin at lane 0 at maximum RC, keep the
least margin.

10. Not Measured
================

The following were not measured:

* Arrivals without the 5% derates.
* The clocks of the lockup latches. The clock gates are measured level by
  level (section 3.5), not flat.
* The branches of the two gates of release 1.2 on the release 1.2 layout.
* The typical corner, and any corner beyond slow and fast. The RC corners
  of section 6 are read only with the slow and fast cells.
* The load of the antenna diodes. The final netlists do not list them, so
  the timer drops them from the SPEF with 437 warnings in each run (393 at
  the top and 44 in the lane).

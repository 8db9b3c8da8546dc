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
whose tap feeds the gates of lanes 0 and 1 and which also carries the
clk_adc gate and 434 of the top's clk_rf leaves, and an east branch, whose
tap feeds the gates of lanes 2 and 3 and 1,665 leaves. Each lane gate
drives its lane's ``clk_lane`` pin through two inverters. The parts of the
family's tree are listed in the following table, with their positions and
late arrivals at the slow corner in the routed top of run 41 (commit
7101c7d), as ``make clock-tree`` measures them.

==================== ============================================= =============================== ==============
Part                 Cells                                         Position (um)                   Arrival (ns)
==================== ============================================= =============================== ==============
Trunk to the mux     2 inverters from the ``clk_rf`` pin           x 2743.2 and 2168.6             0.226, 0.327
Root mux             ``u_rf_mux``                                  x 1605.1, y 1761.5              0.577
Root buffer          ``sg13g2_buf_16``, fan-out to both branches   x 1629.1                        0.742
West branch          1 inverter                                    x 1542.7                        0.805
Tap of lanes 0 and 1 ``sg13g2_inv_8``                              x 964.3                         0.922
East branch          1 inverter                                    x 1823.5                        0.833
Tap of lanes 2 and 3 ``sg13g2_inv_16``, also 1,665 top leaves      x 2376.0                        0.945
clk_adc gate         ``u_adc_gate``, 8 cells after the west tap    x 1676.6, y 1897.6              2.417
Lane gates           ``u_lane_gate0`` to ``u_lane_gate3``          x 571.2, 1364.6, 2158.1, 2951.5 1.112 to 1.129
Lane pins            2 inverters after each gate                   at each lane                    1.280 to 1.297
==================== ============================================= =============================== ==============

clk_lc runs from its mux to the top's 1,316 clk_lc registers and to the
four lanes' clk_lc pins from two taps. The last cell that each lane's pin
shares with another lane or with the top's registers is listed in the
following table for both trees.

====== ========================= ================= ============== ============ ======= =====================
Clock  Tap                       Cell              Position (um)  Arrival (ns) Lanes   Also feeds
====== ========================= ================= ============== ============ ======= =====================
clk_rf ``clkbuf_leaf_0__00179_`` ``sg13g2_inv_8``  964.3, 1761.5  0.922        0 and 1 clk_adc, 434 leaves
clk_rf ``clkbuf_leaf_1__00179_`` ``sg13g2_inv_16`` 2376.0, 1761.5 0.945        2 and 3 1,665 top leaves
clk_lc ``clkbuf_3_0__f__00180_`` ``sg13g2_buf_8``  781.9, 1776.6  1.122        0 and 1 1,330 top leaves
clk_lc ``clkbuf_leaf_0__00180_`` ``sg13g2_buf_16`` 2497.0, 1761.5 1.188        2 and 3 --
====== ========================= ================= ============== ============ ======= =====================

A lane's ``clk_lane`` and ``clk_lc`` pins are early sinks of the top's
trees. The tree builder reads each pin's insertion delay from the lane's
timing view and reaches the pin that much ahead of the top's own
registers. Inside the lane the tree is built with buffers at most 600 um
apart and with inverters allowed. After the tree, ``flow/post_cts.tcl``
adds buffers behind each level's clk_lc mux or port until the mean clk_lc
arrival is within 0.1 ns of the family's. In run 41 it put seven buffers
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
see it fail on an SDC without clocks, which it did on run 41.

The layout measured is that of run 41 (commit 7101c7d), built from a clean
checkout by ``make signoff`` at eight threads, the first layout of both
levels with the bank gates. Its lane was repaired by the ECO for the
lane's clock window of 0.35 ns (BBRX Layout Flow, section 2.1), and its
top was built on that lane's views. Every table below is from that layout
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
clk_rf   top     2,091 2.753, 2.892 1.208, 1.261
clk_lane u_lane0 5,013 2.453, 2.863 1.083, 1.252
clk_lane u_lane1 5,013 2.446, 2.856 1.080, 1.249
clk_lane u_lane2 5,013 2.450, 2.860 1.083, 1.252
clk_lane u_lane3 5,013 2.464, 2.874 1.096, 1.265
clk_adc  top     284   2.846, 2.885 1.244, 1.269
clk_lc   top     1,316 2.957, 3.035 1.278, 1.315
clk_lc   u_lane0 657   2.872, 2.926 1.259, 1.301
clk_lc   u_lane1 657   2.915, 2.968 1.282, 1.323
clk_lc   u_lane2 657   2.808, 2.861 1.217, 1.259
clk_lc   u_lane3 657   2.804, 2.858 1.214, 1.255
======== ======= ===== ============ ============

The insertion delay of the family (clk_rf, clk_lane and clk_adc, dividers
included) is 2.892 ns at the slow corner and 1.269 ns at the fast corner,
against the 5.1 ns limit. Lane 0, farthest from the ``clk_rf`` pin, reaches
2.863 ns, within 0.011 ns of the other lanes. The tree reaches the SRAMs'
clock pins early, by the insertion delay of their own models. clk_lc has no
insertion delay limit of its own.

The skew of each clock over all its registers is given in the following
table, in ns.

======== ===== ===== =====
Clock    Slow  Fast  Limit
======== ===== ===== =====
clk_rf   0.139 0.053 0.8
clk_lane 0.428 0.185 0.8
clk_adc  0.040 0.025 0.8
clk_lc   0.231 0.109 0.8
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
``scan_clk`` pin buffer                0.179         0.179
Clock mux (``u_rf_mux``, ``u_lc_mux``) 0.423         0.468
Tree cells after the mux               3, to 0.769   4, to 1.117
Lane gate ``u_lane_gate0``, in bypass  0.962         --
2 inverters after the gate             1.049, 1.123  --
First cell inside the lane             1.133         1.117
====================================== ============= ===========

The top's tree builder balances the lane's registers, not its pins. It
reads each pin's insertion delay from the lane's timing view, where the
clock tree paths from the pin to the registers are listed in the following
table, in ns.

======== ========= ========= ========= =========
Lane pin Slow, min Slow, max Fast, min Fast, max
======== ========= ========= ========= =========
clk_lane 1.085     1.475     0.481     0.642
clk_lc   1.496     1.547     0.653     0.693
======== ========= ========= ========= =========

The clk_lc tree inside the lane is longer than the clk_lane tree by 0.02
to 0.46 ns at the slow corner. The lane's tree matching put seven buffers
at its clk_lc root, which brought the mean clk_lc arrival to 0.116 ns
before clk_lane's with the placement's estimates (section 1), and the
clk_lane paths include the SRAMs, which the tree reaches early. The
difference is smaller than in release 1.2 (0.13 to 0.47 ns), mostly
because the lane's clk_lc paths are 0.08 to 0.10 ns shorter. The top
therefore reaches the two pins of each lane nearly together. The lead of
clk_lc at each lane (the clk_lane arrival less the clk_lc arrival) is given
in the following table as measured by ``make clock-window``, early and
late, in ns, with the flow's SPEF and with the hand-off's SPEF at maximum
RC (slow) and minimum RC (fast). The clk_lane column gives the flow's early
and late arrival at the slow corner.

======= ============== =============== ================== =============== ==================
Lane    clk_lane, slow Lead, slow      Lead, slow, max RC Lead, fast      Lead, fast, min RC
======= ============== =============== ================== =============== ==================
u_lane0 1.025 / 1.133  0.015 / 0.016   0.014 / 0.015      0.008 / 0.009   0.020 / 0.022
u_lane1 1.019 / 1.127  -0.013 / -0.014 -0.043 / -0.047    -0.009 / -0.010 -0.016 / -0.017
u_lane2 1.022 / 1.130  0.090 / 0.100   0.089 / 0.098      0.054 / 0.060   0.080 / 0.088
u_lane3 1.035 / 1.144  0.106 / 0.117   0.123 / 0.136      0.068 / 0.075   0.106 / 0.117
======= ============== =============== ================== =============== ==================

Every lane is inside the lane's clock window of 0.35 ns. The largest lead
is 0.136 ns (lane 3, slow corner, maximum RC), within the window by 0.214
ns, and at the fast corner, where the lane's shift hold is smallest, it is
0.117 ns. Lane 1 is the only lane at which clk_lc arrives after clk_lane,
by up to 0.047 ns, because its clk_lc branch ends on one ``sg13g2_buf_1``
(``clkbuf_leaf_2__00180_``), which reaches the pin 0.023 ns after lane 0's.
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
scan_clk top     3,691 2.599, 2.869 1.125, 1.231
scan_clk u_lane0 5,670 2.299, 2.760 1.000, 1.217
scan_clk u_lane1 5,670 2.293, 2.802 0.997, 1.239
scan_clk u_lane2 5,670 2.296, 2.706 1.000, 1.175
scan_clk u_lane3 5,670 2.310, 2.720 1.013, 1.182
======== ======= ===== ============ ============

The spread of scan_clk over all 26,371 register clock pins is 0.576 ns at
the slow corner and 0.242 ns at the fast corner, against the 0.8 ns limit.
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
Segment                      Release 1.2    Run 41         Budget Exceeded
============================ ============== ============== ====== ========
Trunk and root mux           0.562          0.577          0.3    yes
Of which the mux             0.218          0.234          --     --
Branch to the lane gate      0.463 to 0.496 0.352 to 0.381 1.5    no
clk_lane gate                0.337 to 0.353 0.335 to 0.357 0.3    yes
Tree inside the lane         1.242 to 1.562 1.166 to 1.576 1.4    yes
Lane bank gate and branch    not measured   0.362 to 1.195 0.3    yes
Top bank gate and branch     --             0.387 to 0.745 0.3    yes
Top's clk_rf registers       2.862 to 3.070 2.753 to 2.892 --     --
Largest register arrival     3.070          2.892          3.8    no
============================ ============== ============== ====== ========

Four segments exceed their budget. The trunk and the mux take 0.577 ns
against 0.3 ns, while the branch to the lane gates takes 0.381 ns at most
of its 1.5 ns, so the pin reaches the lane gates within 0.958 ns against
the 1.8 ns of the two segments. The lane gate with its two inverters
exceeds its budget by up to 0.057 ns. The tree inside the lane, measured
flat from the lane pin and gated banks included, exceeds the 1.4 ns of its
own segment by up to 0.176 ns, and stays within the 1.7 ns of that segment
and the bank gate's. Every bank gate exceeds the 0.3 ns of its segment,
because the tree builder places each gate higher in the tree than the plan
drew and builds a deeper subtree behind it, which it balances against the
free branches. The new gates of the lane take 0.362 to 0.842 ns, and the
gates of release 1.2 (``u_correlator_gate``, ``u_decode_gate``) take 1.195
and 1.059 ns with gates of their own behind them. ``make clock-gates`` did
not exist for release 1.2, so their branches there were not measured. The
largest register arrival stays 0.908 ns inside the 3.8 ns sum of
the budgets and 2.208 ns inside the 5.1 ns limit.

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
u_back.u_demod.u_cordic          ``g_stage[0].u_stage_gate``           53        6.7         1.195     1.671 to 1.680 0.485       14.037
u_back.u_demod.u_cordic          ``g_stage[1].u_stage_gate``           53        16.1        1.186     1.644 to 1.684 0.498       14.023
u_back.u_demod.u_cordic          ``g_stage[2].u_stage_gate``           53        7.8         1.186     1.634 to 1.671 0.485       13.991
u_back.u_demod.u_cordic          ``g_stage[3].u_stage_gate``           53        6.3         1.185     1.661 to 1.674 0.489       13.926
u_back.u_demod.u_cordic          ``g_stage[4].u_stage_gate``           53        9.0         1.184     1.652 to 1.667 0.483       13.955
u_back.u_demod.u_cordic          ``g_stage[5].u_stage_gate``           24        11.1        1.186     1.605 to 1.617 0.431       14.007
u_back.u_demod.u_cordic          ``u_input_gate``                      53        27.8        1.195     1.672 to 1.687 0.492       13.272
u_back.u_demod.u_cordic          ``u_output_gate``                     22        10.3        1.323     1.667 to 1.685 0.362       14.048
(lane)                           ``u_count_gate``                      33        8.7         1.195     1.665 to 1.679 0.484       9.478
(lane)                           ``u_decode_gate``                     645       173.7       0.592     1.184 to 1.651 1.059       8.700
u_front.u_access_correlator      ``u_count_gate``                      125       31.1        1.069     1.624 to 1.640 0.571       12.252
u_front.u_access_correlator      ``u_decision_gate``                   506       18.7        0.900     1.604 to 1.649 0.749       10.816
u_front.u_access_correlator      ``u_sample_gate``                     170       100.6       1.047     1.627 to 1.643 0.596       9.454
u_front.u_access_correlator      ``u_snapshot_gate``                   522       28.9        0.897     1.588 to 1.626 0.729       12.458
u_front.u_channel_filter         ``g_level[2].g_register.u_held_gate`` 217       9.9         0.884     1.608 to 1.668 0.784       13.619
u_front.u_channel_filter         ``g_level[4].g_register.u_held_gate`` 55        29.7        1.061     1.591 to 1.614 0.553       13.849
u_front.u_channel_filter         ``u_line_gate``                       866       335.5       0.757     1.541 to 1.599 0.842       9.098
u_front.u_channel_filter         ``u_output_gate``                     33        5.3         1.151     1.573 to 1.596 0.445       14.012
u_front.u_channel_filter         ``u_preadd_gate``                     235       211.2       0.905     1.557 to 1.589 0.684       12.100
u_front                          ``u_correlator_gate``                 97        97.2        0.456     0.897 to 1.651 1.195       11.093
u_front.u_discriminator.u_cordic ``g_stage[0].u_stage_gate``           53        5.9         1.109     1.627 to 1.640 0.531       14.016
u_front.u_discriminator.u_cordic ``g_stage[1].u_stage_gate``           53        7.8         1.109     1.627 to 1.639 0.530       14.010
u_front.u_discriminator.u_cordic ``g_stage[2].u_stage_gate``           53        22.1        1.109     1.597 to 1.625 0.516       13.995
u_front.u_discriminator.u_cordic ``g_stage[3].u_stage_gate``           53        13.0        1.109     1.600 to 1.652 0.543       13.940
u_front.u_discriminator.u_cordic ``g_stage[4].u_stage_gate``           43        16.0        1.151     1.606 to 1.610 0.459       14.007
u_front.u_discriminator.u_cordic ``g_stage[5].u_stage_gate``           14        10.9        1.254     1.617 to 1.629 0.375       14.237
u_front.u_discriminator.u_cordic ``u_input_gate``                      53        7.8         1.140     1.612 to 1.640 0.500       13.149
u_front.u_discriminator.u_cordic ``u_output_gate``                     13        14.7        1.254     1.610 to 1.622 0.368       14.211
u_front.u_discriminator          ``u_phase_gate``                      43        14.5        1.113     1.609 to 1.633 0.520       9.298
u_front                          ``u_gain_line_gate``                  109       15.3        1.060     1.608 to 1.641 0.581       9.417
u_front.u_lane_gain              ``u_output_gate``                     41        101.1       1.140     1.619 to 1.643 0.503       13.976
u_front.u_lane_gain              ``u_product_gate``                    45        10.5        1.140     1.605 to 1.637 0.497       13.271
================================ ===================================== ========= =========== ========= ============== =========== ==========

Every enable meets setup with 8.700 ns or more. The offset is 5.3 to 31.1
um for 26 of the 32 gates. The placer left the filter's line and pre-add
gates 335.5 and 211.2 um from the centre of their banks, the correlator's
sample gate and the lane gain's output gate about 100 um away, and the
gates of release 1.2 97.2 and 173.7 um away. The line gate also has the
longest branch of the new gates, 0.842 ns.

The bank gates of the top are listed in the following table in the same
way, with arrivals counted from the ``clk_rf`` pin for the channelizer and
from the ``clk_lc`` pin for the configuration decode.

======================== =============================== ========= =========== ========= ============== =========== ==========
Unit                     Gate                            Registers Offset (um) Gate (ns) Registers (ns) Branch (ns) Slack (ns)
======================== =============================== ========= =========== ========= ============== =========== ==========
u_channelizer            ``u_even_gate``                 55        5.4         2.351     2.827 to 2.864 0.513       4.114
u_channelizer.u_halfband ``u_even_gate``                 235       5.3         2.224     2.805 to 2.826 0.602       4.591
u_channelizer.u_halfband ``u_odd_gate``                  521       10.1        2.109     2.802 to 2.854 0.745       3.333
u_channelizer.u_nco      ``u_odd_gate``                  25        3.3         2.421     2.871 to 2.884 0.463       5.696
u_channelizer.u_nco      ``u_ring_gate``                 97        9.8         2.353     2.856 to 2.869 0.516       4.632
u_channelizer            ``u_pair_gate``                 49        6.6         2.342     2.852 to 2.865 0.523       4.450
u_config_decode          ``gen_lane[0].u_cfg_data_gate`` 33        5.8         2.604     2.968 to 2.991 0.387       14.945
u_config_decode          ``gen_lane[0].u_commit_gate``   58        4.9         2.482     2.955 to 2.971 0.489       14.589
u_config_decode          ``gen_lane[0].u_shadow_gate``   116       7.0         2.481     2.986 to 3.002 0.521       17.194
u_config_decode          ``gen_lane[1].u_cfg_data_gate`` 33        3.6         2.600     2.993 to 3.016 0.416       13.770
u_config_decode          ``gen_lane[1].u_commit_gate``   58        5.3         2.481     2.975 to 2.994 0.513       14.305
u_config_decode          ``gen_lane[1].u_shadow_gate``   116       3.1         2.481     2.980 to 3.001 0.520       17.379
u_config_decode          ``gen_lane[2].u_cfg_data_gate`` 33        6.2         2.592     3.005 to 3.025 0.433       13.368
u_config_decode          ``gen_lane[2].u_commit_gate``   58        10.3        2.472     2.983 to 3.012 0.540       13.643
u_config_decode          ``gen_lane[2].u_shadow_gate``   116       2.7         2.473     2.982 to 3.006 0.533       17.084
u_config_decode          ``gen_lane[3].u_cfg_data_gate`` 33        3.3         2.600     2.997 to 3.013 0.413       13.896
u_config_decode          ``gen_lane[3].u_commit_gate``   58        9.8         2.472     2.972 to 3.000 0.528       14.015
u_config_decode          ``gen_lane[3].u_shadow_gate``   116       4.3         2.450     3.002 to 3.035 0.585       16.817
u_config_decode          ``u_front_end_shadow_gate``     56        6.1         2.473     2.986 to 3.024 0.551       16.731
======================== =============================== ========= =========== ========= ============== =========== ==========

The clock entry step placed every bank gate of the top within 10.3 um of
the centre of its registers. The smallest enable slack is 3.333 ns, at the
half-band's odd gate on clk_rf. The clock and reset unit's dividers are
listed in the following table, also from the top alone. A lane gate's
output is the lane's ``clk_lane`` pin.

================ ============== ========= =========== ==========
Gate             Drives         Gate (ns) Output (ns) Slack (ns)
================ ============== ========= =========== ==========
``u_adc_gate``   285 registers  2.232     2.885       5.664
``u_lane_gate0`` lane 0 pin     0.930     1.281       4.100
``u_lane_gate1`` lane 1 pin     0.929     1.275       4.085
``u_lane_gate2`` lane 2 pin     0.948     1.278       3.648
``u_lane_gate3`` lane 3 pin     0.958     1.292       2.574
================ ============== ========= =========== ==========

Note that the level-alone arrivals of the lane differ from the flat ones of
section 3.1. The lane alone counts from its own pin with its own SDC, and
reaches its registers by 1.687 ns at the latest, where the flat design
reaches them 1.576 ns after the pin.

3.6 Against release 1.2
-----------------------

The figures that the gates changed are compared with release 1.2 in the
following table, all at the slow corner unless marked, in ns.

===================================== ============== ==============
Figure                                Release 1.2    Run 41
===================================== ============== ==============
Insertion delay of the family         3.070          2.892
Insertion delay of the family, fast   1.320          1.269
Pin to the lane gates                 1.025 to 1.058 0.929 to 0.958
Lane pin to lane registers, flat      1.242 to 1.562 1.166 to 1.576
Lane view, clk_lane tree paths        1.158 to 1.461 1.085 to 1.475
Lane view, clk_lc tree paths          1.595 to 1.625 1.496 to 1.547
Skew of clk_lane                      0.362          0.428
Skew of clk_rf                        0.208          0.139
Spread of scan_clk                    0.464          0.576
Worst clk_rf to lane alignment        0.159          0.072
Largest clk_lc lead at a lane pin     0.254          0.136
===================================== ============== ==============

The lane's own tree spreads wider with the gates. Its earliest registers
arrive 0.076 ns sooner and its latest 0.014 ns later, so the skew of
clk_lane grows by 0.066 ns and the spread of scan_clk by 0.112 ns, both
well inside 0.8 ns. The family's insertion delay falls by 0.178 ns,
because the top reaches its lane gates about 0.1 ns sooner and its own
clk_rf registers by 2.892 ns where release 1.2 took 3.070 ns.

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
clk_adc to clk_rf 54    -0.038, 0.003  -0.005, 0.012  0.038
clk_rf to u_lane0 31    -0.072, -0.014 -0.014, -0.003 0.072
clk_rf to u_lane1 31    -0.053, 0.026  -0.020, 0.006  0.053
clk_rf to u_lane2 31    -0.033, 0.032  -0.022, 0.010  0.033
clk_rf to u_lane3 31    0.017, 0.048   0.013, 0.024   0.048
================= ===== ============== ============== =====

The worst figure is taken over both corners. Every crossing is within
0.5 ns at both corners. Lane 0, the farthest from the root, has the
largest figure, 0.072 ns at the slow corner, where release 1.2 read
0.159 ns.

5. Slack
========

The worst slack of the flat design is listed in the following table. In
shift mode only scan_clk is defined. The lane hold figure is the worst hold
slack over the 45,184 endpoints inside the lanes, which include every chain
link.

========================= ====== ======
Check                     Slow   Fast
========================= ====== ======
Setup, functional         1.584  2.584
Hold, functional          0.254  0.070
Setup, shift              16.877 18.020
Hold, shift               0.271  0.096
Hold, shift, inside lanes 0.271  0.096
Spread of scan_clk        0.576  0.242
========================= ====== ======

All values are in ns. Each of the four runs ends with no figure missing its
limit.

The top times each lane through its timing view, where the mean clk_lc
arrival that the port budgets count from lay about 0.1 ns earlier than in
the flat design of commit 8779906. The top's repair after the tree
therefore lowers the minimum output delay of ``lc_in_ready``,
``lc_out_valid`` and ``lc_out_data`` by 0.1 ns (``OUTPUT_HOLD`` in
``flow/bbrx_top.mk``), which repaired 34 outputs in run 41. The flat runs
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
layout of run 41, in ns.

========================= ========== ============ =================== ========== ============ ===================
Figure                    Slow, flow Slow, max RC Slow, kit max rules Fast, flow Fast, min RC Fast, kit min rules
========================= ========== ============ =================== ========== ============ ===================
Setup, functional         1.584      1.289        -5.699              2.584      2.588        2.284
Hold, functional          0.254      0.255        0.142               0.070      0.073        0.048
Setup, shift              16.877     16.723       13.878              18.020     18.025       17.421
Hold, shift, inside lanes 0.271      0.302        0.293               0.096      0.073        0.076
Insertion delay, family   2.892      3.166        4.634               1.269      1.404        1.966
Skew, clk_rf              0.139      0.179        0.593               0.053      0.080        0.247
Skew, clk_lane            0.428      0.458        0.653               0.185      0.208        0.260
Skew, clk_lc              0.231      0.237        0.514               0.109      0.171        0.257
clk_adc to clk_rf         0.038      0.058        0.251               0.012      0.026        0.120
clk_rf to a lane, worst   0.072      0.090        0.354               0.024      0.052        0.156
Spread of scan_clk        0.576      0.575        0.961               0.242      0.282        0.414
========================= ========== ============ =================== ========== ============ ===================

With the flow's rules at both RC corners every figure meets its limit, and
``make flat-timing-rc`` passes. The shift hold inside the lanes, which the
lane's clock window guards, is +0.302 ns at maximum RC and +0.073 ns at
minimum RC.

6.2 The kit's rules files
-------------------------

With the kit's min and max rules files ``make flat-timing-kit-rc`` fails
on the layout of run 41, in two of its four runs. The slow functional run
misses setup on clk_rf at maximum RC by 5.699 ns (6.426 ns in release 1.2).
The slow shift run now also misses the spread of scan_clk, 0.961 ns against
0.8 ns, where release 1.2 read 0.625 ns. Every hold figure is met, where
release 1.2 missed hold by up to 0.022 ns on two chain links of the top's
half-band filter. The setup miss was analysed on the layouts of run 30,
where it was 5.109 ns at 179 endpoints, all on clk_rf in the top: 87
crossbar port registers, 33 registers of the NCO, 22 of the sine and cosine
table, 22 of the mixer and 15 other channelizer registers. Its worst path
ran from ``u_channelizer.u_nco.phase[0]`` to
``u_channelizer.u_table.cosine_magnitude[2]``, with 4.16 ns in one
``sg13g2_nor2_1`` and the inverter behind it driving 0.207 and 0.169 pF.
The endpoints of runs 36 and 41 were not listed again.

The two rule sets differ in capacitance, as the following table of the total
net capacitance of each SPEF on the layout of run 41 shows. The sign-off
column is the sign-off command's own wire capacitance at the slow corner,
from the lane's sign-off of run 41 and from a run of the top's
``parasitics`` check alone on the same layout.

========= ============ ============== ============== ==============
Level     Flow's rules Kit, min rules Kit, max rules Sign-off, slow
========= ============ ============== ============== ==============
bbrx_top  221.3 pF     537.6 pF       670.7 pF       240.7 pF
bbrx_lane 180.6 pF     376.6 pF       478.2 pF       191.8 pF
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

7. Not Measured
===============

The following were not measured:

* Arrivals without the 5% derates.
* The clocks of the lockup latches. The clock gates are measured level by
  level (section 3.5), not flat.
* The branches of the two gates of release 1.2 on the release 1.2 layout.
* The typical corner, and any corner beyond slow and fast. The RC corners
  of section 6 are read only with the slow and fast cells.
* The load of the antenna diodes. The final netlists do not list them, so
  the timer drops them from the SPEF with 404 warnings in each run (364 at
  the top and 40 in the lane).

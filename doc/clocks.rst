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
a small spread in shift mode. The specification's limits are listed in the
following table.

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
clk_adc gate and 1,164 of the top's clk_rf leaves, and an east branch,
whose tap feeds the gates of lanes 2 and 3 and 928 leaves. Each lane gate
drives its lane's ``clk_lane`` pin through two inverters. The parts of the
family's tree are listed in the following table, with their positions and
late arrivals at the slow corner in the routed top of run 36 (commit
1a13f57), as ``make clock-tree`` measures them.

==================== ============================================= =============================== ==============
Part                 Cells                                         Position (um)                   Arrival (ns)
==================== ============================================= =============================== ==============
Trunk to the mux     2 inverters from the ``clk_rf`` pin           x 2755.7 and 2175.4             0.207, 0.327
Root mux             ``u_rf_mux``                                  x 1589.3, y 1757.7              0.562
Root buffer          ``sg13g2_buf_8``, fan-out to both branches    x 1614.2                        0.705
West branch          2 inverters                                   x 1620.5, 1154.9                0.786, 0.883
Tap of lanes 0 and 1 ``sg13g2_buf_8``                              x 1060.3                        1.050
East branch          2 inverters                                   x 1640.2, 2026.6                0.780, 0.858
Tap of lanes 2 and 3 ``sg13g2_buf_16``, also 928 top leaves        x 2562.7                        1.018
clk_adc gate         ``u_adc_gate``, 11 cells down the west branch x 1749.6, y 1890.0              2.443
Lane gates           ``u_lane_gate0`` to ``u_lane_gate3``          x 569.8, 1353.6, 2137.4, 2921.3 1.197 to 1.240
Lane pins            2 inverters after each gate                   at each lane                    1.363 to 1.406
==================== ============================================= =============================== ==============

clk_lc runs from its mux to the top's 1,316 clk_lc registers and to the
four lanes' clk_lc pins from three taps. The last cell that each lane's pin
shares with another lane or with the top's registers is listed in the
following table for both trees.

====== ========================= ================= ============== ============ ======= ======================
Clock  Tap                       Cell              Position (um)  Arrival (ns) Lanes   Also feeds
====== ========================= ================= ============== ============ ======= ======================
clk_rf ``clkbuf_leaf_0__00179_`` ``sg13g2_buf_8``  1060.3, 1757.7 1.050        0 and 1 --
clk_rf ``clkbuf_leaf_1__00179_`` ``sg13g2_buf_16`` 2562.7, 1757.7 1.018        2 and 3 928 top leaves
clk_lc ``clkbuf_4_0__f__00180_`` ``sg13g2_inv_8``  838.1, 1761.5  1.250        0 and 1 1,316 top leaves
clk_lc ``clkbuf_2_0_0__00180_``  ``sg13g2_inv_16`` 1666.1, 1799.3 1.009        2       lanes 0 and 1, the top
clk_lc ``clkbuf_3_2_0__00180_``  ``sg13g2_inv_4``  2284.8, 1765.3 1.243        3       1 top leaf
====== ========================= ================= ============== ============ ======= ======================

A lane's ``clk_lane`` and ``clk_lc`` pins are early sinks of the top's
trees. The tree builder reads each pin's insertion delay from the lane's
timing view and reaches the pin that much ahead of the top's own
registers. Inside the lane the tree is built with buffers at most 600 um
apart and with inverters allowed. After the tree, ``flow/post_cts.tcl``
adds buffers behind each level's clk_lc mux or port until the mean clk_lc
arrival is within 0.1 ns of the family's.

2. Method
=========

The figures are measured flat by ``make flat-timing``, which runs
``scripts/flat_timing.tcl`` in the router once for each corner and mode on
one thread. The script reads each level's final netlist, links ``bbrx_top``
with ``bbrx_lane`` placed as ``u_lane0`` to ``u_lane3``, reads the top's
SPEF and each lane's SPEF under its instance path, and times with
propagated clocks and the 5% derates of the SDC. The four runs take about a
minute. The script is set up by the environment variables in the
following table, and writes its figures as tab-separated lines with a
verdict for each.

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

The top's SDC finds the dividers by searching every level for the gate
cell. In a flat design that search also finds the lanes' own clock gates,
so the script reads a copy whose search leaves out everything under
``u_lane0`` to ``u_lane3``. The copy is otherwise unchanged.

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
3.2). Both are among the checks of ``make signoff``.

The layout measured is that of run 36 (commit 1a13f57), built from a clean
checkout by ``make signoff`` at eight threads, the release layout. Its lane
was repaired by the ECO for the lane's clock window of 0.35 ns (BBRX Layout
Flow, section 2.1), and its top was built on that lane's views. Every table
below is from that layout. The figures of the earlier layouts are given in
the run 12 record, Clock Tree Insertion and Skew, and in the Runs table.

3. Insertion Delay and Skew
===========================

3.1 Functional mode
-------------------

The arrivals at the register clock pins in the functional mode are listed
in the following table for each lane and for the top's own registers, at
both corners. Each entry gives the smallest and the largest arrival from
the clock's pin, in ns. The arrivals of clk_lane are those of each lane's
registers and SRAMs behind its ``clk_lane`` pin, which the top's lane gate
drives.

======== ======= ===== ============ ============
Clock    Part    Pins  Slow         Fast
======== ======= ===== ============ ============
clk_rf   top     2,091 2.862, 3.070 1.234, 1.320
clk_lane u_lane0 5,013 2.643, 2.961 1.140, 1.291
clk_lane u_lane1 5,013 2.649, 2.968 1.139, 1.290
clk_lane u_lane2 5,013 2.606, 2.925 1.133, 1.284
clk_lane u_lane3 5,013 2.608, 2.926 1.133, 1.284
clk_adc  top     284   2.981, 3.024 1.293, 1.312
clk_lc   top     1,316 3.075, 3.141 1.309, 1.351
clk_lc   u_lane0 657   3.022, 3.053 1.326, 1.350
clk_lc   u_lane1 657   3.025, 3.056 1.330, 1.354
clk_lc   u_lane2 657   2.972, 3.003 1.303, 1.327
clk_lc   u_lane3 657   3.118, 3.149 1.338, 1.362
======== ======= ===== ============ ============

The insertion delay of the family (clk_rf, clk_lane and clk_adc, dividers
included) is 3.070 ns at the slow corner and 1.320 ns at the fast corner,
against the 5.1 ns limit. Lane 0, farthest from the ``clk_rf`` pin, reaches
2.961 ns, within 0.04 ns of the other lanes. The smallest clk_lane arrivals
are the SRAMs' clock pins, which the tree reaches early by the insertion
delay of their own models. clk_lc has no insertion delay limit of its own.

The skew of each clock over all its registers is given in the following
table, in ns.

======== ===== ===== =====
Clock    Slow  Fast  Limit
======== ===== ===== =====
clk_rf   0.208 0.086 0.8
clk_lane 0.362 0.158 0.8
clk_adc  0.044 0.019 0.8
clk_lc   0.177 0.060 0.8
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
``scan_clk`` pin buffer                0.197         0.197
Clock mux (``u_rf_mux``, ``u_lc_mux``) 0.414         0.481
Tree cells after the mux               4, to 0.902   5, to 1.022
Lane gate ``u_lane_gate0``, in bypass  1.091         --
2 inverters after the gate             1.175, 1.245  --
First cell inside the lane             1.252         1.026
====================================== ============= ===========

clk_lc reaches the pins of every lane first, because the top's tree
builder balances the lane's registers, not its pins. It reads each pin's
insertion delay from the lane's timing view, where the clock tree paths
from the pin to the registers are listed in the following table, in ns.

======== ========= ========= ========= =========
Lane pin Slow, min Slow, max Fast, min Fast, max
======== ========= ========= ========= =========
clk_lane 1.158     1.461     0.498     0.642
clk_lc   1.595     1.625     0.698     0.721
======== ========= ========= ========= =========

The clk_lc tree inside the lane is longer than the clk_lane tree by 0.13
to 0.47 ns at the slow corner. The lane's tree matching put eight buffers
at its clk_lc root, which brought the mean clk_lc arrival to 0.117 ns
before clk_lane's with the placement's estimates (section 1), and the
clk_lane paths include the SRAMs, which the tree reaches early. The top
therefore reaches the clk_lc pin earlier, without the lane gate and the
two inverters behind it, and the registers of both trees inside each lane
arrive within each other's range (section 3.1). The lead of clk_lc at each
lane is given in the following table as measured by ``make
clock-window``, early and late, in ns, with the flow's SPEF and with the
hand-off's SPEF at maximum RC (slow) and minimum RC (fast). The clk_lane
column gives the flow's early and late arrival at the slow corner.

======= ============== ============= ================== ============= ==================
Lane    clk_lane, slow Lead, slow    Lead, slow, max RC Lead, fast    Lead, fast, min RC
======= ============== ============= ================== ============= ==================
u_lane0 1.133 / 1.252  0.205 / 0.227 0.208 / 0.230      0.072 / 0.080 0.074 / 0.081
u_lane1 1.139 / 1.259  0.208 / 0.230 0.207 / 0.228      0.068 / 0.075 0.064 / 0.070
u_lane2 1.100 / 1.216  0.220 / 0.243 0.230 / 0.254      0.088 / 0.097 0.102 / 0.112
u_lane3 1.101 / 1.217  0.100 / 0.111 0.116 / 0.128      0.059 / 0.065 0.097 / 0.107
======= ============== ============= ================== ============= ==================

clk_lc never arrives after clk_lane. The largest lead is 0.254 ns (lane
2, slow corner, maximum RC), within the lane's clock window of 0.35 ns by
0.096 ns, and at the fast corner, where the lane's shift hold is smallest,
it is 0.112 ns. Lane 3 leads least at the slow corner, because its clk_lc
branch ends on two small inverters (``sg13g2_inv_2``, ``sg13g2_inv_1``).
On the top of run 33 the leads were 0.132 to 0.236 ns at the slow corner
and 0.027 to 0.092 ns at the fast corner (BBRX Integration Notes,
section 9.3).

3.3 Shift mode
--------------

In shift mode scan_clk reaches every register through the functional trees.
Its arrivals are listed in the following table for each part, in ns.

======== ======= ===== ============ ============
Clock    Part    Pins  Slow         Fast
======== ======= ===== ============ ============
scan_clk top     3,691 2.714, 2.922 1.158, 1.244
scan_clk u_lane0 5,670 2.495, 2.814 1.064, 1.223
scan_clk u_lane1 5,670 2.502, 2.820 1.063, 1.227
scan_clk u_lane2 5,670 2.458, 2.777 1.057, 1.208
scan_clk u_lane3 5,670 2.460, 2.855 1.057, 1.236
======== ======= ===== ============ ============

The spread of scan_clk over all 26,371 register clock pins is 0.464 ns at
the slow corner and 0.188 ns at the fast corner, against the 0.8 ns limit.

3.4 Division of the insertion delay
-----------------------------------

The insertion delay at the slow corner is divided among the parts of the
tree as listed in the following table, beside the budget of the
specification's Clock Tree section. Ranges run over the four lanes. The
lane gate with its two inverters and the tree inside the lane each exceed
their budget, by up to 0.053 ns and 0.162 ns, while the largest register
arrival stays 0.43 ns inside the sum of the budgets.

======================== ============== ======
Part                     Run 36         Budget
======================== ============== ======
Pin to the lane gates    1.025 to 1.058 1.8
Of which the mux         0.218          0.3
Gate to the lane's pin   0.337 to 0.353 0.3
Inside the lane          1.242 to 1.562 1.4
Top's clk_rf registers   2.862 to 3.070 --
Largest register arrival 3.070          3.5
======================== ============== ======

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
clk_adc to clk_rf 54    -0.029, 0.028  -0.022, 0.002  0.029
clk_rf to u_lane0 31    -0.159, -0.078 -0.048, -0.015 0.159
clk_rf to u_lane1 31    -0.093, -0.060 -0.026, -0.013 0.093
clk_rf to u_lane2 31    -0.132, -0.074 -0.032, -0.006 0.132
clk_rf to u_lane3 31    -0.040, -0.016 0.005, 0.013   0.040
================= ===== ============== ============== =====

The worst figure is taken over both corners. Every crossing is within
0.5 ns at both corners. Lane 0, the farthest from the root, has the
largest figure, 0.159 ns at the slow corner.

5. Slack
========

The worst slack of the flat design is listed in the following table. In
shift mode only scan_clk is defined. The lane hold figure is the worst hold
slack over the 44,932 endpoints inside the lanes, which include every chain
link.

========================= ====== ======
Check                     Slow   Fast
========================= ====== ======
Setup, functional         1.643  2.804
Hold, functional          0.174  0.062
Setup, shift              16.871 18.031
Hold, shift               0.174  0.062
Hold, shift, inside lanes 0.174  0.062
Spread of scan_clk        0.464  0.188
========================= ====== ======

All values are in ns. Each of the four runs ends with no figure missing its
limit.

The top times each lane through its timing view, where the mean clk_lc
arrival that the port budgets count from lay about 0.1 ns earlier than in
the flat design of commit 8779906. The top's repair after the tree therefore lowers the
minimum output delay of ``lc_in_ready``, ``lc_out_valid`` and
``lc_out_data`` by 0.1 ns (``OUTPUT_HOLD`` in ``flow/bbrx_top.mk``). The
flat runs do not report the output hold of these ports.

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
layout of run 36, in ns.

========================= ========== ============ =================== ========== ============ ===================
Figure                    Slow, flow Slow, max RC Slow, kit max rules Fast, flow Fast, min RC Fast, kit min rules
========================= ========== ============ =================== ========== ============ ===================
Setup, functional         1.643      1.403        -6.426              2.804      2.806        2.766
Hold, functional          0.174      0.224        -0.022              0.062      0.067        -0.021
Setup, shift              16.871     16.736       15.494              18.031     18.042       17.587
Hold, shift, inside lanes 0.174      0.229        0.206               0.062      0.067        0.038
Insertion delay, family   3.070      3.294        4.660               1.320      1.405        1.941
Skew, clk_rf              0.208      0.224        0.576               0.086      0.069        0.195
Skew, clk_lane            0.362      0.386        0.562               0.158      0.193        0.231
Skew, clk_lc              0.177      0.179        0.405               0.060      0.141        0.215
clk_adc to clk_rf         0.029      0.044        0.122               0.022      0.034        0.058
clk_rf to a lane, worst   0.159      0.121        0.301               0.048      0.040        0.133
Spread of scan_clk        0.464      0.454        0.625               0.188      0.221        0.259
========================= ========== ============ =================== ========== ============ ===================

With the flow's rules at both RC corners every figure meets its limit, and
``make flat-timing-rc`` passes. The shift hold inside the lanes, which the
lane's clock window guards, is +0.229 ns at maximum RC and +0.067 ns at
minimum RC.

6.2 The kit's rules files
-------------------------

With the kit's min and max rules files ``make flat-timing-kit-rc`` fails
on the layout of run 36. The slow functional run misses setup on clk_rf at
maximum RC by 6.426 ns (5.356 ns on the layout of run 33). Three runs also
miss hold, by up to 0.022 ns, on two chain links of the top's half-band
filter (the scan inputs of ``u_channelizer.u_halfband.u_rail_q.middle_product[4]``
and ``u_channelizer.u_halfband.odd_line_q[183]``), which the flow's rules
and the sign-off time with +0.062 ns or more. The setup miss was analysed
on the layouts of run 30, where it was 5.109 ns at 179 endpoints, all on
clk_rf in the top: 87 crossbar port registers, 33 registers of the NCO, 22
of the sine and cosine table, 22 of the mixer and 15 other channelizer
registers. Its worst path ran from ``u_channelizer.u_nco.phase[0]`` to
``u_channelizer.u_table.cosine_magnitude[2]``, with 4.16 ns in one
``sg13g2_nor2_1`` and the inverter behind it driving 0.207 and 0.169 pF.
The endpoints of run 36 were not listed again. Every clock figure stays
within its limit with the kit's files too.

The two rule sets differ in capacitance, as the following table of the total
net capacitance of each SPEF on the layout of run 36 shows.

========= ============ ============== ============== ==============
Level     Flow's rules Kit, min rules Kit, max rules Sign-off, slow
========= ============ ============== ============== ==============
bbrx_top  221.2 pF     536.6 pF       669.5 pF       241.0 pF
bbrx_lane 176.2 pF     367.4 pF       466.7 pF       --
========= ============ ============== ============== ==============

On the layouts of run 30 one bus net of the crossbar (``net6662``, 659 um,
542 um on Metal5) read 0.152 pF with the flow's rules and 0.561 pF with the
kit's max rules. The
flow's rules carry a coupling term only at minimum spacing, and the kit's
at every spacing. The sign-off extracts with the flow's rules about 11%
either side of nominal, so the layouts were repaired and signed off against
that model. The kit's own configuration for the LibreLane flow extracts
with ``IHP_rcx_patterns.rules`` by default, noted there as generated with a
reference extractor, and leaves the min, nom and max files, noted as made
with open-source tools, commented out as an alternative to try. Which model
is closer to silicon was not measured, and the miss under the kit's min and
max files stays open.

7. Not Measured
===============

The following were not measured:

* Arrivals without the 5% derates.
* The clocks of latches (the lockup latches and the clock gates) are not
  among the register clock pins.
* The typical corner, and any corner beyond slow and fast. The RC corners
  of section 6 are read only with the slow and fast cells.
* The load of the top's antenna diodes. The final netlist does not list
  them, so the timer drops them from the top's SPEF with 385 warnings in
  each run.

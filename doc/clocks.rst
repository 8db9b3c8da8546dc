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
delay. With a mux at each clock entry instead, scan_clk would need a
balanced route of about 1.5 mm to each. Each functional clock runs from its
own pin to its mux on a trunk of two inverters. After the clk_rf mux and one
root buffer the tree splits into two branches. The first feeds lane 0's gate
through one inverter, and lanes 1 and 2 and all of the top's clk_rf leaves
through a second. The other branch feeds lane 3's gate. The clk_adc gate is
placed at the middle of its registers. The parts of the family's tree are
listed in the following table, with their positions in the routed top of
run 16. The positions were not measured again on the layouts of run 29.

===================== ========================================= =================
Part                  Cells                                     Position (um)
===================== ========================================= =================
Trunk to the mux      2 inverters from the ``clk_rf`` pin       x 3181 to 1600
Root mux              ``u_rf_mux``                              x 1600, y 1769
Root buffer           1 buffer                                  x 1590
Branches              1 inverter each                           x 1437 and 1799
Lane 0 tap            inverter, lane 0                          x 1128
Middle tap            inverter, lanes 1 and 2, the top's leaves x 1667
Lane 3 tap            inverter, lane 3                          x 2354
clk_adc gate          ``u_adc_gate``                            x 1450, y 1916
Lane gates            ``u_lane_gate0`` to ``u_lane_gate3``      at each lane's pin
===================== ========================================= =================

A lane's ``clk_lane`` pin is an early sink of the top's tree. The tree
builder reads the lane's insertion delay from its timing view and reaches
the pin that much ahead of the top's own registers. Inside the lane the
tree is built with buffers at most 600 um apart and with inverters allowed,
which keeps it far shorter than the 22 to 27 cells that the least buffer
distance gave. After the tree, ``flow/post_cts.tcl`` adds buffers behind
each level's clk_lc mux or port until the mean clk_lc arrival is within
0.1 ns of the family's.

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

The layout measured is that of run 33 (commit d87a7aa), built from a clean
checkout by ``make signoff`` at eight threads, with the lanes and the top of
the same build. Its lane has the same DEF as that of runs 29 and 30, and its
top was rebuilt on the lane's views without derates. Every figure below is
from ``make flat-timing`` on that layout, except the division of the
insertion delay in section 3.3, which is older. The figures of the earlier layouts are given in the run 12 record,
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
drives.

======== ======= ====== ============= =============
Clock    Part    Pins   Slow          Fast
======== ======= ====== ============= =============
clk_rf   top     2,091  2.772, 2.862  1.197, 1.241
clk_lane u_lane0 5,013  2.521, 2.839  1.085, 1.236
clk_lane u_lane1 5,013  2.516, 2.834  1.081, 1.232
clk_lane u_lane2 5,013  2.500, 2.818  1.074, 1.225
clk_lane u_lane3 5,013  2.482, 2.801  1.075, 1.226
clk_adc  top     284    2.820, 2.838  1.226, 1.237
clk_lc   top     1,316  2.823, 2.884  1.230, 1.254
clk_lc   u_lane0 657    2.747, 2.779  1.209, 1.233
clk_lc   u_lane1 657    2.764, 2.795  1.225, 1.249
clk_lc   u_lane2 657    2.715, 2.747  1.209, 1.233
clk_lc   u_lane3 657    2.710, 2.742  1.204, 1.228
======== ======= ====== ============= =============

The insertion delay of the family (clk_rf, clk_lane and clk_adc, dividers
included) is 2.862 ns at the slow corner and 1.241 ns at the fast corner,
against the 5.1 ns limit. Lane 0, farthest from the ``clk_rf`` pin, reaches
2.839 ns, within 0.04 ns of the other lanes. The smallest clk_lane arrivals
are the SRAMs' clock pins, which the tree reaches early by the insertion
delay of their own models. clk_lc has no insertion delay limit of its own.

The skew of each clock over all its registers is given in the following
table, in ns.

======== ====== ====== =====
Clock    Slow   Fast   Limit
======== ====== ====== =====
clk_rf   0.091  0.044  0.8
clk_lane 0.357  0.162  0.8
clk_adc  0.018  0.011  0.8
clk_lc   0.174  0.050  0.8
======== ====== ====== =====

3.2 Shift mode
--------------

In shift mode scan_clk reaches every register through the functional trees.
Its arrivals are listed in the following table for each part, in ns.

======== ======= ====== ============= =============
Clock    Part    Pins   Slow          Fast
======== ======= ====== ============= =============
scan_clk top     3,691  2.621, 2.740  1.124, 1.179
scan_clk u_lane0 5,670  2.370, 2.688  1.012, 1.163
scan_clk u_lane1 5,670  2.365, 2.684  1.008, 1.175
scan_clk u_lane2 5,670  2.349, 2.667  1.001, 1.159
scan_clk u_lane3 5,670  2.331, 2.650  1.002, 1.154
======== ======= ====== ============= =============

The spread of scan_clk over all 26,371 register clock pins is 0.409 ns at
the slow corner and 0.178 ns at the fast corner, against the 0.8 ns limit.
The top reaches a lane's ``clk_lc`` pin from 0.11 ns before to 0.15 ns
after its ``clk_lane`` pin at the slow corner (run 28), which the lane's
shift SDC covers with a clk_lc latency 0.2 ns either side (BBRX Layout
Flow, section 2.1).

3.3 Division of the insertion delay
-----------------------------------

The insertion delay at the slow corner was divided among the parts of the
tree as listed in the following table, beside the budget of the
specification's Clock Tree section. These figures were measured on the
layout of commit 8779906, where the family's insertion delay was 2.603 ns,
and were not measured again. Ranges run over the four lanes.

============================== ============== ======
Part                           Commit 8779906 Budget
============================== ============== ======
Pin to the lane gates          0.95 to 1.01   1.8
Of which the mux               0.29           0.3
Gate to the lane's pin         0.31           0.3
Inside the lane                0.92 to 1.29   1.4
Top's clk_rf registers         2.44 to 2.59   --
Largest register arrival       2.603          3.5
============================== ============== ======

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

=================== ===== ============== ============== =====
Crossing            Pairs Slow min, max  Fast min, max  Worst
=================== ===== ============== ============== =====
clk_adc to clk_rf   54    -0.031, -0.001 -0.022, -0.005 0.031
clk_rf to u_lane0   31    -0.073, -0.043 -0.023, -0.011 0.073
clk_rf to u_lane1   31    -0.040, -0.021 -0.013, -0.005 0.040
clk_rf to u_lane2   31    -0.045, -0.028 -0.014, 0.001  0.045
clk_rf to u_lane3   31    -0.039, -0.026 0.004, 0.009   0.039
=================== ===== ============== ============== =====

The worst figure is taken over both corners. Every crossing is within
0.5 ns at both corners.

5. Slack
========

The worst slack of the flat design is listed in the following table. In
shift mode only scan_clk is defined. The lane hold figure is the worst hold
slack over the 44,932 endpoints inside the lanes, which include every chain
link.

================================ ======== ========
Check                            Slow     Fast
================================ ======== ========
Setup, functional                1.670    2.802
Hold, functional                 0.209    0.087
Setup, shift                     16.823   18.013
Hold, shift                      0.209    0.087
Hold, shift, inside lanes        0.209    0.087
Spread of scan_clk               0.409    0.178
================================ ======== ========

All values are in ns. Each of the four runs ends with no figure missing its
limit. On the layout of run 28, built before the ECO repaired shift mode,
the fast corner's shift hold was -0.027 ns inside lane 0 (BBRX Layout Flow,
section 2.1).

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
layout of run 33, in ns.

========================= ======== ========= ========= ======== ========= =========
Figure                    Slow,    Slow,     Slow, kit Fast,    Fast,     Fast, kit
                          flow     max RC    max rules flow     min RC    min rules
========================= ======== ========= ========= ======== ========= =========
Setup, functional         1.670    1.335     -5.356    2.802    2.805     2.781
Hold, functional          0.209    0.272     0.196     0.087    0.089     0.058
Setup, shift              16.823   16.710    15.269    18.013   18.039    17.572
Hold, shift, inside lanes 0.209    0.272     0.255     0.087    0.089     0.098
Insertion delay, family   2.862    3.110     4.505     1.241    1.344     1.857
Skew, clk_rf              0.091    0.134     0.414     0.044    0.076     0.178
Skew, clk_lane            0.357    0.387     0.635     0.162    0.190     0.255
Skew, clk_lc              0.174    0.170     0.596     0.050    0.093     0.197
clk_adc to clk_rf         0.031    0.037     0.103     0.022    0.037     0.036
clk_rf to a lane, worst   0.073    0.066     0.155     0.023    0.036     0.085
Spread of scan_clk        0.409    0.438     0.669     0.178    0.260     0.307
========================= ======== ========= ========= ======== ========= =========

With the flow's rules at both RC corners every figure meets its limit, and
``make flat-timing-rc`` passes. The shift hold inside the lanes, which the
ECO's clk_lc window of 0.2 ns guards (BBRX Layout Flow, section 2.1), is
+0.272 ns at maximum RC and +0.089 ns at minimum RC.

6.2 The kit's rules files
-------------------------

With the kit's min and max rules files the slow functional run misses setup
on clk_rf at maximum RC, by 5.356 ns on the layout of run 33, and
``make flat-timing-kit-rc`` fails. The same run on the layouts of run 30
missed by 5.109 ns at 179 endpoints, all on clk_rf in the top: 87 crossbar
port registers, 33 registers of the NCO, 22 of the sine and cosine table,
22 of the mixer and 15 other channelizer registers. Its worst path ran from
``u_channelizer.u_nco.phase[0]`` to
``u_channelizer.u_table.cosine_magnitude[2]``, with 4.16 ns in one
``sg13g2_nor2_1`` and the inverter behind it driving 0.207 and 0.169 pF.
Every clock figure stays within its limit there too.

The two rule sets differ in capacitance, as the following table of the total
net capacitance of each SPEF shows (layouts of run 30).

========= ============= ============== ============== =============
Level     Flow's rules  Kit, min rules Kit, max rules Sign-off, slow
========= ============= ============== ============== =============
bbrx_top  219.5 pF      530.8 pF       662.3 pF       239.0 pF
bbrx_lane 176.1 pF      367.0 pF       466.3 pF       --
========= ============= ============== ============== =============

One bus net of the crossbar (``net6662``, 659 um, 542 um on Metal5) reads
0.152 pF with the flow's rules and 0.561 pF with the kit's max rules. The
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
  them, so the timer drops them from the top's SPEF with 395 warnings in
  each run.

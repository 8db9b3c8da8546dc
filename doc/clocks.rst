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
balanced route of about 1.5 mm to each. Each functional clock runs from its own pin to its mux on a trunk
of two inverters. From the clk_rf mux the tree splits into a west and an east
branch of equal length, and each branch ends in a tap that drives two lane
gates and the clk_rf leaves of its half of the strip. The clk_adc gate is
placed at the middle of its registers. The parts of the family's tree are
listed in the following table, with their positions in the routed top.

===================== ===================================== =================
Part                  Cells                                 Position (um)
===================== ===================================== =================
Trunk to the mux      2 inverters from the ``clk_rf`` pin   x 3163 to 1591
Root mux              ``u_rf_mux``                          x 1591, y 1758
Root buffer           1 buffer                              x 1798
West and east branch  1 inverter each                       x 1757 and 1928
West tap              inverter, lanes 0 and 1, west leaves  x 1158
East tap              inverter, lanes 2 and 3, east leaves  x 2379
Lane gates            ``u_lane_gate0`` to ``u_lane_gate3``  at each lane's pin
===================== ===================================== =================

A lane's ``clk_lane`` pin is an early sink of the top's tree. The tree
builder reads the lane's insertion delay from its timing view and reaches
the pin that much ahead of the top's own registers. Inside the lane the
tree is built with buffers at most 600 um apart and with inverters allowed,
which takes it from 22 to 27 cells deep to 5 to 9. After the tree,
``flow/post_cts.tcl`` adds buffers behind each level's clk_lc mux or port
until the mean clk_lc arrival is within 0.1 ns of the family's.

2. Method
=========

The figures are measured flat by ``make flat-timing``, which runs
``scripts/flat_timing.tcl`` in the router once for each corner and mode on
one thread. The script reads each level's final netlist, links ``bbrx_top``
with ``bbrx_lane`` placed as ``u_lane0`` to ``u_lane3``, reads the top's
SPEF and each lane's SPEF under its instance path, and times with
propagated clocks and the 5% derates of the SDC. Each run takes 10 to 45
seconds. The script is set up by the environment variables in the
following table, and writes its figures as tab-separated lines with a
verdict for each.

=========== ==================================================
Variable    Value
=========== ==================================================
FLAT_CORNER ``slow`` or ``fast``
FLAT_MODE   ``func`` or ``shift``
FLAT_TOP    folder of the top's ``6_final.v`` and ``6_final.spef``
FLAT_LANE   folder of the lane's ``6_final.v`` and ``6_final.spef``
FLAT_REPORT report file, under ``build/clocks/``
=========== ==================================================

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

The layout measured was built by ``make layout FLOW_THREADS=4`` from the
files of commit 8779906. A second build from synthesis into an empty folder,
with the files of commit f5abce4, which differ only in a comment, gave the
same final netlists of both levels. The same figures measured on the earlier layout
(commit 87e9078) with this script are given beside them.

3. Insertion Delay and Skew
===========================

The arrivals per clock in the functional mode are listed in the following
table for both corners. Insertion delay is checked against the largest
arrival of the family clocks. clk_lc has no insertion delay limit of its
own.

======== ====== ================ ========= ================ =========
Clock    Pins   Slow min, max    Slow skew Fast min, max    Fast skew
======== ====== ================ ========= ================ =========
clk_rf   2,031  2.436, 2.590     0.155     1.085, 1.151     0.066
clk_lane 18,120 2.181, 2.603     0.422     0.973, 1.169     0.196
clk_adc  224    2.539, 2.554     0.015     1.120, 1.132     0.012
clk_lc   2,704  2.322, 2.541     0.219     1.034, 1.108     0.074
======== ====== ================ ========= ================ =========

All values are in ns. The family's insertion delay is 2.603 ns at the slow
corner against the 5.1 ns limit, and every skew is within 0.8 ns. The
smallest clk_lane arrivals are the SRAMs' clock pins, which the tree
reaches early by the insertion delay of their own models.

The insertion delay at the slow corner is divided among the parts of the
tree as listed in the following table, for the earlier layout and for this
one, beside the budget of the specification's Clock Tree section. Ranges
run over the four lanes.

============================== ============= ============= ======
Part                           Earlier (ns)  This one (ns) Budget
============================== ============= ============= ======
Pin to the lane gates          2.32 to 2.41  0.95 to 1.01  1.8
Of which the mux               0.17          0.29          0.3
Gate to the lane's pin         0.30          0.31          0.3
Inside the lane                2.37 to 2.81  0.92 to 1.29  1.4
Top's clk_rf registers         5.77 to 6.15  2.44 to 2.59  --
Largest register arrival       6.149         2.603         3.5
============================== ============= ============= ======

In the earlier layout the placer had put the clk_rf mux 2.5 mm west of its
pin, the tree builder carried the clock there through 14 buffers in series
and copied the mux for each branch, and the lane's tree was 22 to 27 cells
deep. The top's registers were then delayed to the lanes' late insertion,
up to 6.149 ns. The lane's timing view gives a clk_lane insertion delay of
1.18 ns at the slow corner and 0.52 ns at the fast corner (2.63 and 1.13
ns before).

4. Crossing Alignment
=====================

Each timed path of a crossing gives one pair of launch and capture
registers, and the figure is the capture clock arrival minus the launch
clock arrival. The clk_adc to clk_rf crossing takes the corrected sample
into the clk_rf domain, and its pairs are the paths that end in
``u_channelizer`` or ``u_adc_capture``. The clk_rf to clk_lane crossing of
each lane runs from the crossbar's second stage (``u_crossbar``) to the
lane's input registers on ``smp_*``. The results are listed in the
following table.

=================== ===== ============== ============== ===== =======
Crossing            Pairs Slow min, max  Fast min, max  Worst Earlier
=================== ===== ============== ============== ===== =======
clk_adc to clk_rf   48    -0.030, 0.014  -0.012, 0.002  0.030 0.076
clk_rf to u_lane0   25    0.035, 0.056   0.030, 0.039   0.056 0.630
clk_rf to u_lane1   25    -0.007, 0.044  0.011, 0.031   0.044 0.622
clk_rf to u_lane2   25    0.076, 0.107   0.021, 0.032   0.107 0.590
clk_rf to u_lane3   25    0.075, 0.105   0.028, 0.042   0.105 0.511
=================== ===== ============== ============== ===== =======

All values are in ns, and the worst figure is taken over both corners.
Every crossing is within 0.5 ns at both corners.

5. Slack
========

The worst slack of the flat design is listed in the following table. In
shift mode only scan_clk is defined. The lane hold figure is the worst hold
slack over the 38,740 endpoints inside the lanes, which include every chain
link.

================================ ======== ======== ==============
Check                            Slow     Fast     Fast, earlier
================================ ======== ======== ==============
Setup, functional                1.592    2.447    2.293
Hold, functional                 0.207    0.078    -0.017
Setup, shift                     17.339   18.211   18.097
Hold, shift                      0.207    0.078    -0.037
Hold, shift, inside lanes        0.207    0.078    0.038
Output hold, functional          0.492    0.165    -0.017
Output hold, shift               0.308    0.080    -0.037
Spread of scan_clk               0.422    0.196    0.482
================================ ======== ======== ==============

All values are in ns. Output hold is the worst over ``lc_in_ready``,
``lc_out_valid`` and ``lc_out_data``, where the earlier layout missed. The top times each lane through its timing view, where the
mean clk_lc arrival that the port budgets count from lay about 0.1 ns
earlier than in the flat design. The top's repair after the tree therefore
lowers the minimum output delay of ``lc_in_ready``, ``lc_out_valid`` and
``lc_out_data`` by 0.1 ns (``OUTPUT_HOLD`` in ``flow/bbrx_top.mk``). The
spread of scan_clk, 2.077 to 2.499 ns over 23,079 register clock pins at
the slow corner, was 1.130 ns before.

6. Not Measured
===============

The following were not measured:

* Arrivals without the 5% derates.
* The clocks of latches (the lockup latches and the clock gates) are not
  among the register clock pins.
* The typical corner, and any corner beyond slow and fast.
* The layout after the other branches' changes to the lane's ports and the
  top's output merge. The flow finds every clock cell by query and does not
  depend on the netlist, but the figures must be measured again.

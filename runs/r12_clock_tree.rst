.. ==========================================================================
.. r12_clock_tree.rst : record of the clock tree rebuild
.. ==========================================================================

=====================================
Run 12: Clock Tree Insertion and Skew
=====================================

1. Symptom
==========

Flat timing of the run 7 layout (commit 87e9078) at the slow corner gave a family insertion
delay of 6.149 ns against the 5.1 ns limit, each lane's input registers
clocked 0.51 to 0.63 ns before the crossbar registers that feed them, and
a scan_clk spread of 1.130 ns in shift. At the fast corner ``lc_out_data``
missed output hold by 0.017 ns in the functional mode and 0.037 ns in
shift. The flat skew of clk_lane (0.881 ns) and clk_lc (0.973 ns) also read
as misses.

2. Cause
========

The clock path to the latest clk_rf register of the top showed where the
time went, as in these lines of the flat report (slow corner, arrival in
ns, cell, fanout):

::

    0.151 clkbuf_1_0_0_clk_rf/A        sg13g2_buf_16  fo=1
    ...   (13 more buf_16 stages, 0.11 ns each)
    2.248 clone_2_u_clock_reset_u_rf_mux_u_mux/A0  sg13g2_mux2_2
    2.417 clkbuf_3_1_0__00167_/A       sg13g2_buf_4   fo=1
    ...   (25 more stages of fanout one)
    6.149 u_config_decode.gen_lane[1].u_rf_sink.data_out[5]$_DFFE_PP0P_/CLK

The placer had put the clk_rf mux at x 600, 2.5 mm west of the ``clk_rf``
pin, so the tree builder carried the clock across the die before the mux
and then copied the mux for each branch. The lane's own tree was 22 to 27
cells deep, because the builder spaced its buffers at its least distance
of 151 um, and took 2.37 to 2.81 ns from the lane's pin. The top's
registers were then delayed to meet the lanes' late insertion. The
crossbar registers sat later than the lanes' input registers by the rest
of that padding.

The two skew misses came from the measurement. The timer lists both clock
pins of a payload SRAM under either of its clocks, so each SRAM's clk_lc
pin was counted under clk_lane and its clk_lane pin under clk_lc. Counted
only under the clock that reaches them, the registers spread by 0.531 ns
on clk_lane and 0.215 ns on clk_lc.

3. Fix
======

The flat timing script counts a pin only under the clocks that reach it,
and ``make flat-timing`` runs it at both corners and modes. The tree is
built with buffers at most 600 um apart, inverters allowed and a skew bound
of 0.3 ns at both levels. At the top a step before the tree fixes both
clock muxes side by side under the ``scan_clk`` pin, with one buffer at
that pin driving both, places the clk_adc gate at the middle of its
registers, and bars the builder from copying the muxes. The top's repair
after the tree holds ``lc_in_ready``, ``lc_out_valid`` and ``lc_out_data``
to 0.1 ns more hold, the gap between the mean clk_lc arrival seen through
the lane views and the flat one. The lane's shift constraints now give
scan_clk the 1.2 ns source latency measured at the lanes' clk_lane pins in
place of the 2.1 ns planned. The figures before and after are listed
below. Runs 7 and 12 are measured with the corrected script, and run 12 is
the layout of commit 8779906, built with ``make layout FLOW_THREADS=4``. A
second build from synthesis into an empty folder gave the same final
netlists of both levels.

=================================== ============== ==============
Figure                              Run 7          Run 12
=================================== ============== ==============
Family insertion, slow              6.149 ns       2.603 ns
Family insertion, fast              2.608 ns       1.169 ns
clk_lane skew, slow                 0.531 ns       0.422 ns
clk_lc skew, slow                   0.215 ns       0.219 ns
Worst lane crossing, slow           0.630 ns       0.107 ns
Worst lane crossing, fast           0.241 ns       0.042 ns
clk_adc to clk_rf crossing, slow    0.076 ns       0.030 ns
scan_clk spread, slow shift         1.130 ns       0.422 ns
scan_clk spread, fast shift         0.482 ns       0.196 ns
Flat hold, fast functional          -0.017 ns      +0.078 ns
Flat hold, fast shift               -0.037 ns      +0.078 ns
Flat setup, slow functional         +1.090 ns      +1.592 ns
Lane view clk_lane insertion, slow  2.63 ns        1.18 ns
Top global route overflow           79             18
Lane global route overflow          7              1
Router violations, both levels      0              0
=================================== ============== ==============

Both levels' own checks on the final databases pass: the top's worst setup
slack is 1.592 ns and hold 0.101 ns, the lane's 4.321 ns and 0.078 ns.
Sign-off's slack, clocks, electrical, constrained, placement, routing and
antenna groups pass at both levels. The first top built with the muxes at
the strip's centre (commit 35d11b4) failed sign-off's port buffer check on
``scan_clk``, which the buffer at that pin cured.

4. Not Checked
==============

The whole sign-off of either level was not run on this layout, nor DRC and
LVS by the kit's decks. The layout is that of the current RTL, without the
lane's ``smp_gain`` port and the top's output merge changes that are being
made on other branches, so the flat figures must be measured again once
those land.
